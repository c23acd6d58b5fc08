# Utrera-CBD scan shift mode

set core_period 10000
set scan_mode 1

# Port budgets (ps), 40% of the shift period everywhere
set budget(code) 4000
set budget(fill) 4000
set budget(weights) 4000
set budget(ring) 4000
set budget(other) 4000

source [file join [file dirname [info script]] utrera_cbd_common.sdc]
