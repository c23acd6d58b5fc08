# Frozen outlines, read by the floorplan and by the floorplan check

# Core of each lane count as width and height in um, and the margin from the
# core to the die on every side. Two lanes were frozen from 4,762 um2 of cells
# and 22,408 um2 of macros, one lane from 3,249 um2 and 16,790 um2.
set frozen_cores {
  2 {465.264 114.480}
  1 {395.280 99.360}
}
set margin 2.16
