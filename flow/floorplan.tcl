# SYNTH_NETLIST: synthesized netlist
# SDC_FUNC: functional constraints
# RESULTS_DIR: floorplan folder
# NUM_CORES: threads, 4 if not given
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(RESULTS_DIR)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# outline and macro slots from the netlist's area
exec python3 $flow_dir/floorplan.py --netlist $::env(SYNTH_NETLIST) --out $out_dir >@ stdout
source $out_dir/floorplan_plan.tcl

# libraries and design
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $DESIGN_NAME
set_dont_use $DONT_USE_CELLS
source $PLATFORM_DIR/setRC.tcl

# die, core and rows
initialize_floorplan -die_area $die_area -core_area $core_area -site $PLACE_SITE

# Signal layers take the site pitch across and a ninth of the row height down, since the platform's
# own tracks miss the cells' pins.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
}
make_tracks TopMetal1
make_tracks TopMetal2

# macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set halo [expr {round($macro_halo * $dbu)}]
foreach {master slots} $macro_slots {
  set instances {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend instances [$inst getName]
    }
  }
  set instances [lsort -dictionary $instances]
  if {[llength $instances] != [llength $slots]} {
    error "[llength $instances] instances of $master for [llength $slots] slots"
  }
  foreach name $instances slot $slots {
    lassign $slot x y orientation
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    set inst [$block findInst $name]
    $inst setPlacementStatus FIRM
    odb::dbBox_create $inst $halo $halo $halo $halo
    puts "macro $name $master at $x $y $orientation"
  }
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# Scan flops go in before the grid. The swap makes new instances, so the constraints, which name
# register pins, are read behind it.
source $flow_dir/scan_swap.tcl
set ::clock_tree_built 0
read_sdc $::env(SDC_FUNC)

# Pins at their pin table's positions where the settings name a table, else by edge. A table must
# place every signal port and name no other.
if {$PIN_TABLE ne ""} {
  set table_pins {}
  set table [open $PIN_TABLE]
  while {[gets $table line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 6} {
      error "pin table $PIN_TABLE: six fields expected in '$line'"
    }
    lassign $line name layer x y width height
    if {[$block findBTerm $name] eq "NULL"} {
      error "pin table $PIN_TABLE: no port $name"
    }
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height]
    dict set table_pins $name 1
  }
  close $table
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && ![dict exists $table_pins [$bterm getName]]} {
      error "pin table $PIN_TABLE: no position for port [$bterm getName]"
    }
  }
  puts "pins: [dict size $table_pins] placed from $PIN_TABLE"
} else {
foreach region $pin_regions {
  lassign $region patterns edge
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  set_io_pin_constraint -pin_names $names -region $edge
}
set exclusions {}
foreach span $pin_exclusions {
  lappend exclusions -exclude $span
}
place_pins -hor_layers $IO_PLACER_H -ver_layers $IO_PLACER_V -corner_avoidance 10 {*}$exclusions
}

# power grid
source $PDN_TCL
check_power_grid -net VDD
check_power_grid -net VSS

# routing layers
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# room for stepping B
foreach box $room_regions {
  lassign [lmap value $box {expr {round($value * $dbu)}}] x0 y0 x1 y1
  set blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
  $blockage setMaxDensity $STEPPING_B_ROOM_DENSITY
}

# results
report_design_area
write_db $out_dir/floorplan.odb
write_def $out_dir/floorplan.def
