# Utrera-CBD functional mode

set core_period 1000
set scan_mode 0

# Port budgets (ps)
set budget(code) 450
set budget(fill) 500
set budget(weights) 350
set budget(ring) 4000
set budget(other) 500

source [file join [file dirname [info script]] utrera_cbd_common.sdc]
