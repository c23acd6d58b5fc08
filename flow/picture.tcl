# Layout picture from a stage's DEF, drawn by openroad without a display

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
foreach master {fakeram7_256x256 fakeram_256x128} {
  read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

# Cells and macros only
# The display controls exist only once the viewer runs, so the drawing is
# handed to it. Rows, tracks, grids, heat maps, straps and wires would hide
# the placement.
proc draw_picture {} {
  gui::set_display_controls "*" visible true
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Layers/*" visible false
  gui::set_display_controls "Shape Types/Routing/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Rows/*" visible false
  gui::set_display_controls "Tracks/*" visible false
  gui::set_display_controls "Heat Maps/*" visible false
  gui::set_display_controls "Misc/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Misc/Detailed view" visible true

  # Spare cells stand out in the first highlight colour
  select -type Inst -name spare_* -highlight 0

  # A patch's nets and new cells in two more, with the wires shown
  if {[info exists ::env(PICTURE_PATCH)]} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    set file [open $::env(PICTURE_PATCH)]
    foreach name [split [read $file] "\n"] {
      if {$name ne "" && ![string match "#*" $name]} {
        select -type Net -name $name -highlight 1
      }
    }
    close $file
    select -type Inst -name patch_* -highlight 2
  }
  # A designed clock distribution's cells and the wires between them
  if {[info exists ::env(PICTURE_CLOCK)]} {
    gui::set_display_controls "Layers/*" visible true
    gui::set_display_controls "Shape Types/Routing/*" visible true
    select -type Net -name clock_*_out -highlight 1
    select -type Inst -name clock_* -highlight 2
  }
  save_image -width 1200 $::env(PICTURE_PNG)
}
gui::show draw_picture false
