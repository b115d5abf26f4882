# DEF: layout to draw
# PICTURE: PNG to write
# PICTURE_WIDTH: width in pixels, 1200 if not given
# PLAN: the floorplan's plan (floorplan_plan.tcl), whose room regions are drawn if given
# UNIT_TABLE: text file for the cell count, area and spread of each unit, if given
# Run in the GUI (openroad -gui, QT_QPA_PLATFORM=offscreen), since highlights exist only there.
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unit bits: lanes 0 to 15, then the other units, then the top level and its ports.
set lane_count 16
set units {sample_writer code_gen symbol_unit regen sequencer top}
set unit_patterns {
  sample_writer {^u_sample_writer\.}
  code_gen {^u_code_(gen|gate)\.}
  symbol_unit {^u_symbol_(unit|gate)\.}
  regen {^u_regen\.}
  sequencer {^u_sequencer\.}
  top {^u_(core|front_end|hold)_reset\.}
}
set bit_of [dict create]
set bit $lane_count
foreach unit $units {
  dict set bit_of $unit $bit
  incr bit
}
set top_bit [dict get $bit_of top]

# Registers, clock gates and SRAMs keep their unit's name in the flat netlist.
set work {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set id [$inst getId]
  if {[regexp {^g_lane\\\[([0-9]+)\\\]\.} $name -> lane]} {
    set mask($id) [expr {1 << $lane}]
  } else {
    foreach {unit pattern} $unit_patterns {
      if {[regexp $pattern $name]} {
        set mask($id) [expr {1 << [dict get $bit_of $unit]}]
        break
      }
    }
  }
  if {[info exists mask($id)]} {
    set anchor($id) 1
    lappend work $inst
  }
}

# the cell that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Cells that drive output ports belong to the top level.
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver ne "" && ![info exists anchor([$driver getId])]} {
    set mask([$driver getId]) [expr {1 << $top_bit}]
    lappend work $driver
  }
}

# Every other cell belongs to the units that its outputs reach through logic. Clock, reset and
# scan pins are left out, so that the reset and scan-enable trees join no unit.
set skipped_pins {CLK RESET_B SCD SCE}
while {[llength $work] > 0} {
  set inst [lindex $work end]
  set work [lreplace $work end end]
  set own $mask([$inst getId])
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in $skipped_pins} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      continue
    }
    set id [$driver getId]
    if {[info exists anchor($id)]} {
      continue
    }
    set old [expr {[info exists mask($id)] ? $mask($id) : 0}]
    set new [expr {$old | $own}]
    if {$new != $old} {
      set mask($id) $new
      lappend work $driver
    }
  }
}

# classes and their highlight groups: lanes in two greens, the rest one colour each
set groups {lanes_even 0 code_gen 1 symbol_unit 2 regen 3 sequencer 4 lanes_odd 5 sample_writer 6 between 7}
set unit_mask [expr {(1 << $top_bit) - 1}]
foreach class {lanes_even lanes_odd sample_writer code_gen symbol_unit regen sequencer between top other} {
  set count($class) 0
  set area($class) 0.0
}
set places {}
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lappend places "lane $lane"
}
lappend places {*}[lrange $units 0 end-1] between
foreach place $places {
  foreach key {count sum_x sum_y sum_xx sum_yy} {
    set stat($place,$key) 0.0
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE" && [$master getType] ne "BLOCK"} {
    continue
  }
  set id [$inst getId]
  set bits [expr {[info exists mask($id)] ? $mask($id) & $unit_mask : 0}]
  set class other
  set lane -1
  if {$bits == 0} {
    set class [expr {[info exists mask($id)] ? "top" : "other"}]
  } elseif {($bits & ($bits - 1)) != 0} {
    set class between
  } else {
    set position [expr {int(log($bits) / log(2) + 0.5)}]
    if {$position < $lane_count} {
      set lane $position
      set class [expr {$lane % 2 ? "lanes_odd" : "lanes_even"}]
    } else {
      set class [lindex $units [expr {$position - $lane_count}]]
    }
  }
  incr count($class)
  set width [expr {[$master getWidth] / double($dbu)}]
  set height [expr {[$master getHeight] / double($dbu)}]
  set area($class) [expr {$area($class) + $width * $height}]
  if {[dict exists $groups $class]} {
    gui::highlight_inst [$inst getName] [dict get $groups $class]
  }

  # centroid and spread, for the labels and the table
  if {$lane >= 0} {
    set index "lane $lane"
  } elseif {$class in $places} {
    set index $class
  } else {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set stat($index,count) [expr {$stat($index,count) + 1}]
  set stat($index,sum_x) [expr {$stat($index,sum_x) + $x}]
  set stat($index,sum_y) [expr {$stat($index,sum_y) + $y}]
  set stat($index,sum_xx) [expr {$stat($index,sum_xx) + $x * $x}]
  set stat($index,sum_yy) [expr {$stat($index,sum_yy) + $y * $y}]
}

# centroid x, y and root-mean-square distance from it, in um
proc spread {index} {
  global stat
  set n $stat($index,count)
  if {$n == 0} {
    return {0 0 0}
  }
  set x [expr {$stat($index,sum_x) / $n}]
  set y [expr {$stat($index,sum_y) / $n}]
  set variance [expr {$stat($index,sum_xx) / $n - $x * $x + $stat($index,sum_yy) / $n - $y * $y}]
  return [list $x $y [expr {sqrt(max($variance, 0.0))}]]
}

# labels at the centroids, one for all lanes since they share a centroid
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set label_size [expr {max(8, $width / 110)}]
set label_text {sample_writer {sample writer} code_gen {code generators} symbol_unit {symbol unit}
  regen {regeneration} sequencer {sequencer}}
foreach {unit text} $label_text {
  lassign [spread $unit] x y
  gui::add_label $x $y $text "" white $label_size
}
set lane_x 0.0
set lane_y 0.0
for {set lane 0} {$lane < $lane_count} {incr lane} {
  lassign [spread "lane $lane"] x y
  set lane_x [expr {$lane_x + $x / $lane_count}]
  set lane_y [expr {$lane_y + $y / $lane_count}]
}
gui::add_label $lane_x $lane_y "lanes 0 to [expr {$lane_count - 1}]" "" white $label_size

# SRAMs by the name of their wrapper's instance, with the name's escapes taken out
set macro_names {
  {u_sample_writer.g_buffer\[0\]*} {antenna a0p0}
  {u_sample_writer.g_buffer\[1\]*} {antenna a0p1}
  {u_sample_writer.g_buffer\[2\]*} {antenna a1p0}
  {u_sample_writer.g_buffer\[3\]*} {antenna a1p1}
  {u_regen.g_bank\[0\]*} {residual a0 even}
  {u_regen.g_bank\[1\]*} {residual a0 odd}
  {u_regen.g_bank\[2\]*} {residual a1 even}
  {u_regen.g_bank\[3\]*} {residual a1 odd}
  {u_code_gen.*} {code RAM}
  {u_sequencer.*} {finger table}
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  foreach {pattern label} $macro_names {
    if {[string match $pattern [string map {\\ {}} [$inst getName]]]} {
      gui::add_label $x $y $label "" white $label_size
      break
    }
  }
}

# Regions are outlined by two rulers each, which also give their sizes in um. The room for
# stepping B is read from the plan, since placement removes its blockages.
proc outline {x0 y0 x1 y1 text} {
  gui::add_ruler $x0 $y0 $x1 $y1 "" "" 0
  gui::add_ruler $x1 $y1 $x0 $y0 "" "" 0
  gui::add_label [expr {($x0 + $x1) / 2.0}] [expr {$y0 - 15}] $text "" white $::label_size
}
if {[info exists ::env(PLAN)]} {
  source $::env(PLAN)
  foreach box $room_regions {
    outline {*}$box "room for stepping B"
  }
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    outline {*}[lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {expr {$value / double($dbu)}}] \
      [$region getName]
  }
}

# legend under the die, in the colours of the highlight groups
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set legend {
  {lanes 0, 2, .. 14} #00ff00
  {lanes 1, 3, .. 15} #008000
  {code generators} #ffff00
  {symbol unit} #00ffff
  {regeneration} #ff00ff
  {sequencer} #ff0000
  {sample writer} #800080
  {between units} #0000ff
}
set step [expr {$die_width / 4.0}]
set index 0
foreach {text colour} $legend {
  set x [expr {($index % 4 + 0.5) * $step}]
  set y [expr {-(0.035 + 0.045 * ($index / 4)) * $die_height}]
  gui::add_label $x $y $text "" $colour $label_size
  incr index
}

# table of the units
if {[info exists ::env(UNIT_TABLE)]} {
  set table [open $::env(UNIT_TABLE) w]
  puts $table [format "%-14s %8s %12s %8s %8s %8s" class cells area_um2 x_um y_um rms_um]
  foreach class {lanes_even lanes_odd sample_writer code_gen symbol_unit regen sequencer between top other} {
    set place {- - -}
    if {$class in $places} {
      set place [lmap value [spread $class] {format %.0f $value}]
    }
    puts $table [format "%-14s %8d %12.0f %8s %8s %8s" $class $count($class) $area($class) {*}$place]
  }
  for {set lane 0} {$lane < $lane_count} {incr lane} {
    lassign [spread "lane $lane"] x y rms
    puts $table [format "%-14s %8d %12s %8.0f %8.0f %8.0f" "lane $lane" [expr {int($stat(lane $lane,count))}] - $x $y $rms]
  }
  close $table
}

# Cells are drawn only as highlights, which keeps the picture small. Tracks, names, the grid and the
# nets are left out.
set options {}
foreach control {Tracks/Pref {Tracks/Non Pref} Misc/Instances/Names Misc/Instances/Pins Nets/Power Nets/Ground
    Nets/Signal Nets/Clock Instances/StdCells/Combinational Instances/StdCells/Sequential} {
  lappend options -display_option [list $control false]
}
set margin [expr {0.1 * $die_height}]
save_image -area [list 0 [expr {-$margin}] $die_width $die_height] -width $width {*}$options \
  [file normalize $::env(PICTURE)]
