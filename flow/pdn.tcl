# Power grid: M1 and M2 rails, M9 straps over the core, M8 straps over the macros

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M9 straps are the block's supply pins. The rails reach them by via
# stacks no wider than two cuts, which keeps the stacks out of most of the M3,
# M5 and M7 tracks under the straps, and the cuts stand 0.08 um apart for the
# 45 nm spacing of V6. The rails in the 14 um pin channels are fed only by
# the straps that cross the channel, so a VDD and a VSS strap run every
# 5.4 um, and at least two of each cross every channel and every macro.
define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.0 -pitch 5.4 -offset 2.7

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2 -cut_pitch 0.08

# Macro grid
# The macros' supply pins are M4 strips every 0.384 um over their whole
# height, VDD and VSS in turn. M5 straps every 2.4 um pick the strips up
# across the macro's width, and M8 straps every 2.304 um tie the M5 straps to
# every M9 strap that crosses the macro. The M8 straps stay under 0.5 um wide,
# where M8 needs only its narrow spacing. The stacks from M5 to M8 are one cut
# high, so that each takes only one or two of the M6 tracks that the buses
# use over the macro row.
define_pdn_grid -name macros -voltage_domains CORE -macro \
  -cells $macro_masters -halo $halo -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width 0.12 -pitch 2.4 -offset 0.6
add_pdn_stripe -grid macros -layer M8 -width 0.48 -pitch 2.304 -offset 0.96
add_pdn_connect -grid macros -layers {M4 M5} -cut_pitch 0.08
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.08 -max_rows 1
add_pdn_connect -grid macros -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $build/reports/pdn_failed_vias.rpt
