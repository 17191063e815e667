# =============================================================================
# picture.tcl    Layout picture of a stage's DEF
# =============================================================================
# Runs in the open layout tool, off screen.

source [file join [file dirname [info script]] platform.tcl]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Cells, macros and the clock nets, without the signal wires and the grid
set options {}
foreach control {Nets/Signal Nets/Power Nets/Ground Nets/Reset Nets/Analog Nets/Scan Shape\ Types/Pins} {
  lappend options -display_option [list $control false]
}
foreach layer {M1 M2 M3 M4 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8 Pad} {
  lappend options -display_option [list Layers/$layer false]
}

save_image {*}$options -resolution $::env(PICTURE_RESOLUTION) $::env(PICTURE_PNG)
