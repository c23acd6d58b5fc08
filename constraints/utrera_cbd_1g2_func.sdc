# Utrera-CBD functional mode at the 1.2 GHz speed grade

set core_period 833
set scan_mode 0

# Port budgets (ps)
# These are the tile's own paths, which a faster block clock does not shorten.
set budget(code) 450
set budget(fill) 500
set budget(weights) 350
set budget(ring) 4000
set budget(other) 500

source [file join [file dirname [info script]] utrera_cbd_common.sdc]
