# DEF: layout to draw
# PICTURE: PNG to write
# PICTURE_WIDTH: width in pixels, 900 if not given (below about 800 the cells are too small to be drawn)
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(DEF)

set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 900}]

# cells and macros, without tracks, names or the power grid
set options {}
foreach control {Tracks/Pref {Tracks/Non Pref} Misc/Instances/Names Nets/Power Nets/Ground} {
  lappend options -display_option [list $control false]
}
save_image -width $width {*}$options $::env(PICTURE)
