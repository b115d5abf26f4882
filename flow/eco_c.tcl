# ECO_START_DB: stepping B's routed database with the spares
# ECO_START_SPEF: its parasitics at the slow corner, for the clock arrivals
# ECO_PATCH: the patch of scripts/eco_c_patch.py
# SPARE_ACCESS: table of the spares' input pins under another net's wire, which the spares keep free of
# SDC_FUNC_B: stepping-B functional constraints
# RESULTS_DIR: folder that gets the edited layout, the list of changed nets and the reports
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
source $::env(ECO_PATCH)
set out_dir $::env(RESULTS_DIR)
set reports $out_dir/reports
file mkdir $reports
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

foreach lib $SLOW_LIB_FILES {
  read_liberty $lib
}
read_db $::env(ECO_START_DB)
source $PLATFORM_DIR/setRC.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC_B)
read_spef $::env(ECO_START_SPEF)
set choices [open $reports/choices.rpt w]

set SPARE_PREFIX spare_
set REGISTER_PATTERN {^sg13g2_s?df}
set BUFFER_PATTERN {^sg13g2_(buf|inv)_}
# A leaf takes the new sink only where its latest sink is this much ahead of the tree's latest one.
set LATE_MARGIN 0.1
# fanout limit of the kit, less the new pin
set LEAF_LOADS 7

proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}
proc um {value} {
  format %.1f [expr {$value / double($::dbu)}]
}
proc loads {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}
# distance from a point to the nearest pin of a net
proc net_reach {net point} {
  set best {}
  foreach iterm [$net getITerms] {
    set d [distance [center $iterm] $point]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  return $best
}
proc driver_input {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return NULL
  }
  foreach iterm [[$driver getInst] getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}
# every net of a buffered tree below its root, the root included
proc tree_nets {root} {
  set queue [list $root]
  for {set index 0} {$index < [llength $queue]} {incr index} {
    foreach iterm [loads [lindex $queue $index]] {
      set inst [$iterm getInst]
      if {[regexp $::BUFFER_PATTERN [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $queue
}
proc tree_root {net} {
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![regexp $::BUFFER_PATTERN [[[$driver getInst] getMaster] getName]]} {
      return $net
    }
    set net [driver_input $net]
  }
}
proc pin_net {inst pin} {
  [$inst findITerm $pin] getNet
}
# Names from the netlist find their objects with the brackets of escaped names escaped, as the
# database keeps them, or as they stand for bus bits.
proc find_object {kind name} {
  foreach candidate [list [string map {[ \\[ ] \\]} $name] $name] {
    set object [$::block find$kind $candidate]
    if {$object ne "NULL"} {
      return $object
    }
  }
  return NULL
}

# the register block
set anchors {}
foreach name $eco_changed_registers {
  set inst [find_object Inst $name]
  if {$inst eq "NULL"} {
    error "no register $name in stepping B"
  }
  lappend anchors [center $inst]
}
set anchor [list [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 0}]] / [llength $anchors]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $anchors {lindex $point 1}]] / [llength $anchors]}]]
set first_register [find_object Inst [lindex $eco_changed_registers 0]]
puts $choices "register block at ([um [lindex $anchor 0]], [um [lindex $anchor 1]]) um, centre of $eco_changed_registers"

# clock arrivals at every sink of clk, slow corner
set latest 0.0
set arrival [dict create]
foreach pin [all_registers -clock [get_clocks clk] -clock_pins] {
  set value [get_property $pin arrival_max_rise]
  set iterm [sta::sta_to_db_pin $pin]
  dict set arrival [[$iterm getInst] getName]/[[$iterm getMTerm] getName] $value
  set latest [expr {max($latest, $value)}]
}
puts $choices "clk sinks [dict size $arrival], latest arrival [format %.3f $latest] ns (slow)"

# ungated leaves of clk: clock nets of flip-flop clock pins whose tree reaches the port clk
# through buffers alone, with room for one more sink and no late sink
set clock_root [$block findNet clk]
set leaves [dict create]
foreach net [tree_nets $clock_root] {
  set sinks [loads $net]
  if {[llength $sinks] == 0 || [llength $sinks] > $LEAF_LOADS} {
    continue
  }
  set registers 0
  set leaf_latest 0.0
  foreach iterm $sinks {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    if {![dict exists $arrival $name]} {
      continue
    }
    incr registers
    set leaf_latest [expr {max($leaf_latest, [dict get $arrival $name])}]
  }
  if {$registers == [llength $sinks] && $leaf_latest <= $latest - $LATE_MARGIN} {
    dict set leaves [$net getName] $leaf_latest
  }
}
puts $choices "ungated clk leaves with at most $LEAF_LOADS sinks and no sink within $LATE_MARGIN ns of the latest: [dict size $leaves]"

# Spare pins that another net's wire covers on Metal1 or Metal2 may leave the router no way in, so a
# spare is taken only where the pins that the patch uses are clear.
set blocked [dict create]
set handle [open $::env(SPARE_ACCESS)]
while {[gets $handle line] >= 0} {
  lassign [split $line \t] inst_name pin_name
  dict set blocked $inst_name/$pin_name 1
}
close $handle
proc clear_pins {inst pins} {
  foreach pin $pins {
    if {[dict exists $::blocked [$inst getName]/$pin]} {
      return 0
    }
  }
  return 1
}

# spares by kind, free while their output is open
set spares [dict create]
foreach inst [$block getInsts] {
  if {[regexp "^${SPARE_PREFIX}c\\d+_(\\w+)_\\d+\$" [$inst getName] -> kind]} {
    set open 1
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set open 0
      }
    }
    if {$open} {
      dict lappend spares $kind $inst
    }
  }
}
puts $choices "free spares: [join [lmap {kind insts} $spares {string cat $kind " " [llength $insts]}] {, }]"

# the spare flip-flop near the register block with the nearest such leaf
set flops {}
foreach inst [dict get $spares $eco_flop_kind] {
  if {[clear_pins $inst {D CLK RESET_B SCD SCE}]} {
    lappend flops [list [distance [center $inst] $anchor] $inst]
  }
}
set best {}
foreach item [lrange [lsort -integer -index 0 $flops] 0 9] {
  lassign $item reach inst
  foreach name [dict keys $leaves] {
    set leaf_reach [net_reach [$block findNet $name] [center $inst]]
    set cost [expr {$reach + $leaf_reach}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $inst $name $reach $leaf_reach]
    }
  }
}
if {$best eq ""} {
  error "no free spare flip-flop with an ungated clk leaf within reach"
}
lassign $best - flop leaf_name flop_reach leaf_reach
set flop_point [center $flop]
set leaf [$block findNet $leaf_name]
puts $choices "new register $eco_new_register on spare [$flop getName] at ([um [lindex $flop_point 0]], [um [lindex $flop_point 1]]) um, [um $flop_reach] um from the register block"
puts $choices "clock leaf $leaf_name, [llength [loads $leaf]] sinks, [um $leaf_reach] um away, latest sink [format %.3f [dict get $leaves $leaf_name]] ns"
foreach iterm [loads $leaf] {
  set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  puts $choices "  sink $name [format %.3f [dict get $arrival $name]] ns"
}

# core reset and scan enable from the nearest leaves of the register block's trees
proc nearest_leaf {root point} {
  set best {}
  foreach net [tree_nets $root] {
    set count [llength [loads $net]]
    if {$count == 0 || $count > $::LEAF_LOADS || [$net getFirstOutput] eq "NULL"} {
      continue
    }
    set reach [net_reach $net $point]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $net]
    }
  }
  return $best
}
set reset_root [tree_root [pin_net $first_register RESET_B]]
lassign [nearest_leaf $reset_root $flop_point] reset_reach reset_leaf
puts $choices "core reset leaf [$reset_leaf getName] of the tree from [$reset_root getName], [llength [loads $reset_leaf]] loads, [um $reset_reach] um away"
set enable_root [tree_root [pin_net $first_register SCE]]
lassign [nearest_leaf $enable_root $flop_point] enable_reach enable_leaf
puts $choices "scan enable leaf [$enable_leaf getName] of the tree from [$enable_root getName], [llength [loads $enable_leaf]] loads, [um $enable_reach] um away"

# scan hop: a flop whose scan input comes straight from another flop, both on the leaf or on a
# leaf of the same parent
set parent [driver_input $leaf]
set sibling_leaves [dict create]
foreach iterm [loads $parent] {
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      dict set sibling_leaves [[$output getNet] getName] 1
    }
  }
}
proc on_leaves {inst} {
  set clock [$inst findITerm CLK]
  expr {$clock ne "NULL" && [$clock getNet] ne "NULL" && [dict exists $::sibling_leaves [[$clock getNet] getName]]}
}
set best {}
foreach leaf_name [dict keys $sibling_leaves] {
  foreach iterm [loads [$block findNet $leaf_name]] {
    set next [$iterm getInst]
    set scan_in [$next findITerm SCD]
    if {$scan_in eq "NULL" || [$scan_in getNet] eq "NULL"} {
      continue
    }
    set driver [[$scan_in getNet] getFirstOutput]
    if {$driver eq "NULL" || ![regexp $REGISTER_PATTERN [[[$driver getInst] getMaster] getName]] ||
        ![on_leaves [$driver getInst]]} {
      continue
    }
    set cost [expr {[distance [center $next] $flop_point] + [distance [center [$driver getInst]] $flop_point]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost [$driver getInst] $next]
    }
  }
}
if {$best eq ""} {
  error "no scan hop on leaf $leaf_name or its siblings"
}
lassign $best - previous next
set hop_net [pin_net $next SCD]

# chain of the hop, traced back to its scan input port
set chain ""
set length 0
set net $hop_net
while {$chain eq ""} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    foreach bterm [$net getBTerms] {
      regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> chain
    }
    if {$chain eq ""} {
      error "the scan path from [$next getName] ends at [$net getName], not at a scan input"
    }
    break
  }
  set inst [$driver getInst]
  if {[regexp $REGISTER_PATTERN [[$inst getMaster] getName]]} {
    incr length
    set net [pin_net $inst SCD]
  } else {
    set net [driver_input $net]
  }
}
if {$chain eq "" || $chain > 6} {
  error "the hop lies on chain $chain, not on a clk chain 0 to 6"
}
puts $choices "scan hop [$previous getName] -> [$next getName] on chain $chain (the new flop follows $length flops of it)"
puts $choices "  [$previous getName] clock [[pin_net $previous CLK] getName], [$next getName] clock [[pin_net $next CLK] getName]"

# changed nets, with their pins before the edits
set before [dict create]
proc note {net} {
  if {$net eq "NULL" || [dict exists $::before [$net getName]]} {
    return
  }
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  dict set ::before [$net getName] $pins
}
# Spares, registers and clock nets carry dont_touch from stepping B, which is lifted for the edit
# alone.
proc rewire {iterm net} {
  note [$iterm getNet]
  note $net
  set marked {}
  foreach object [list [$iterm getInst] $net [$iterm getNet]] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend marked $object
    }
  }
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  foreach object $marked {
    $object setDoNotTouch 1
  }
}
# an output pin of a spare left open again, as rewire lifts dont_touch for the edit alone
proc unwire {iterm} {
  note [$iterm getNet]
  set inst [$iterm getInst]
  set marked [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  $iterm disconnect
  $inst setDoNotTouch $marked
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType SIGNAL
  dict set ::before $name {}
  return $net
}

# spare gates for the patch, consumers first
# Each function may also be taken by a spare of another kind with some inputs left on its tie
# cell: an AND-OR-invert with B1 low is a NAND, with A1 and A2 low an inverter, and a MUX2 with A1
# low clears its A0 where S is 1. A flip of a read-data bit (clear or set) is an XOR or a MUX2.
set SPARE_FORMS {
  nand2 {{nand2 {A A B B}} {a21oi {A A1 B A2}}}
  nor2 {{nor2 {A A B B}} {a21oi {A A1 A A2 B B1}}}
  inv {{inv {A A}} {a21oi {A B1}} {nand2 {A A A B}} {nor2 {A A A B}}}
  a21oi {{a21oi {A1 A1 A2 A2 B1 B1}}}
  mux2 {{mux2 {A0 A0 A1 A1 S S}}}
  xor2 {{xor2 {A A B B}}}
  clear {{xor2 {A A B B}} {mux2 {A A0 B S}}}
  set {{xor2 {A A B B}} {mux2 {A A0 B A1 B S}}}
}
set register_net [new_net [regsub {\$.*$} $eco_new_register ""]]
set outputs [dict create]
set consumers [dict create]
foreach gate $eco_gates {
  lassign $gate name function pins
  dict set outputs $name [new_net eco_c_$name]
  foreach {pin source} $pins {
    if {[lindex $source 0] eq "gate"} {
      dict lappend consumers [lindex $source 1] $name
    }
  }
}
set placed [dict create]
foreach rewire_item $eco_rewires {
  lassign $rewire_item register pin source
  set point [expr {$register eq "new" ? $flop_point : [center [find_object Inst $register]]}]
  dict lappend consumers [lindex $source 1] [list point $point]
}
set taken [dict create]
# An existing net takes the new load only below the kit's fanout limit.
set FANOUT_LIMIT 8
proc pick_net {nets point} {
  set best {}
  foreach name $nets {
    set net [find_object Net $name]
    if {$net eq "NULL"} {
      error "no net $name in stepping B"
    }
    if {[llength [loads $net]] >= $::FANOUT_LIMIT} {
      continue
    }
    set reach [net_reach $net $point]
    if {$best eq "" || $reach < [lindex $best 0]} {
      set best [list $reach $net]
    }
  }
  if {$best eq ""} {
    error "every net of [lindex $nets 0] and its copies has $::FANOUT_LIMIT loads"
  }
  return [lindex $best 1]
}
# An existing net's driver was sized for its old loads alone, so a branch to a spare can break the
# transition limit. The timing engine judges each branch at the slow corner on wires estimated from
# the placement. Where the net would pass SLEW_AIM with the branch, the branch gets a repeater: a
# spare that passes its input, or two spare inverters. The REPEAT_TRIES candidates nearest the net
# are tried, each lying nearer the net than the load does and with the way through it at most
# twice the branch, and the one that gives the lowest estimate over the net and the repeater's own
# nets is taken, if it is lower than the branch's own; the record lists every try. A load that
# joins a net with a repeater joins the repeater's output, which is judged in its turn. The aim
# lies a quarter below the 1.0 ns limit, since on long branches the extracted transition can read
# a third above this estimate; the final stage's check of the extracted layout decides, and stops
# before writing a layout where a pin is over its limit.
set SLEW_AIM 0.75
# Spares that pass their input, the others on their tie cells (low): a buffer, an XOR with B low
# and a multiplexer with S low.
set BUFFER_FORMS {{buf {A A}} {xor2 {A A}} {mux2 {A A0}}}
set REPEAT_TRIES 10
set repeats [dict create]

# the greatest transition, slow corner, at the pins of the given nets, on estimated wires
proc estimated_slew {nets} {
  estimate_parasitics -placement
  set worst 0.0
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set value [get_property [sta::db_to_sta_pin $iterm] slew_max]
      if {$value ne "" && $value > $worst} {
        set worst $value
      }
    }
  }
  return $worst
}

# The inverter forms of the spares, as kind and pin map.
proc inverter_forms {} {
  lmap form [dict get $::SPARE_FORMS inv] {
    list [lindex $form 0] [lindex $form 1]
  }
}
proc free_spares {forms} {
  set found {}
  foreach form $forms {
    lassign $form kind map
    if {![dict exists $::spares $kind]} {
      continue
    }
    set used [lsort -unique [lmap {pin spare_pin} $map {set spare_pin}]]
    foreach inst [dict get $::spares $kind] {
      if {![dict exists $::taken [$inst getName]] && [clear_pins $inst $used]} {
        lappend found [list $inst $map]
      }
    }
  }
  return $found
}

# Wires the stages of a repeater between a net and a load pin; returns what undo_stages needs.
proc wire_stages {net stages label load} {
  set in $net
  set index 0
  set undo {}
  foreach stage $stages {
    lassign $stage inst map
    set out [new_net eco_c_${label}_repeat[expr {$index ? "_$index" : ""}]]
    set pins {}
    foreach {pin spare_pin} $map {
      set iterm [$inst findITerm $spare_pin]
      lappend pins $iterm [$iterm getNet]
      rewire $iterm $in
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend pins $iterm [$iterm getNet]
        rewire $iterm $out
      }
    }
    lappend undo [list $pins $out]
    set in $out
    incr index
  }
  rewire $load $in
  return [list $undo $in]
}
proc undo_stages {undo net load} {
  rewire $load $net
  foreach stage [lreverse $undo] {
    lassign $stage pins out
    foreach {iterm old} $pins {
      if {$old eq "NULL"} {
        unwire $iterm
      } else {
        rewire $iterm $old
      }
    }
    dict unset ::before [$out getName]
    odb::dbNet_destroy $out
  }
}

proc repeated {net point label load} {
  # a net with a repeater passes the load on to the repeater's output, which is judged in its turn
  set key [$net getName]
  if {[dict exists $::repeats $key]} {
    return [repeated [dict get $::repeats $key] $point $label $load]
  }
  set reach [net_reach $net $point]
  rewire $load $net
  set direct [estimated_slew [list $net]]
  if {$direct <= $::SLEW_AIM} {
    return $net
  }
  set nearest {}
  foreach iterm [$net getITerms] {
    if {$iterm ne $load && ($nearest eq "" || [distance [center $iterm] $point] < [distance $nearest $point])} {
      set nearest [center $iterm]
    }
  }
  # a spare that passes its input, or two spare inverters, the second the one nearest the first
  set candidates {}
  set inverters [free_spares [inverter_forms]]
  set buffers [free_spares $::BUFFER_FORMS]
  foreach item [concat $buffers $inverters] {
    lassign $item inst map
    set far [distance [center $inst] $nearest]
    set stages [list $item]
    set last $inst
    if {$item ni $buffers} {
      set second {}
      foreach other $inverters {
        set gap [distance [center [lindex $other 0]] [center $inst]]
        if {[lindex $other 0] ne $inst && ($second eq "" || $gap < [lindex $second 0])} {
          set second [list $gap $other]
        }
      }
      if {$second eq ""} {
        continue
      }
      lappend stages [lindex $second 1]
      set last [lindex [lindex $second 1] 0]
    }
    set rest [distance [center $last] $point]
    if {$far < $reach && $far + $rest <= 2 * $reach} {
      lappend candidates [list $far [llength $stages] $stages $rest]
    }
  }
  set candidates [lrange [lsort -index 0 -integer [lsort -index 1 -integer $candidates]] 0 [expr {$::REPEAT_TRIES - 1}]]
  set best [list $direct {} 0 0]
  set tried {}
  foreach candidate $candidates {
    lassign $candidate far count stages rest
    lassign [wire_stages $net $stages $label $load] undo out
    set slew [estimated_slew [concat [list $net] [lmap stage $undo {lindex $stage 1}]]]
    undo_stages $undo $net $load
    lappend tried "[join [lmap stage $stages {[lindex $stage 0] getName}] +] [format %.3f $slew]"
    if {$slew < [lindex $best 0]} {
      set best [list $slew $stages $far $rest]
    }
  }
  lassign $best slew stages far rest
  if {[llength $tried]} {
    puts $::choices "  tried on [$net getName] (ns estimated): [join $tried {, }]"
  }
  if {[llength $stages] == 0} {
    puts $::choices "  no repeater on [$net getName], [um $reach] um from the load: [format %.3f $direct] ns estimated[expr {$direct > $::SLEW_AIM ? ", over the aim of $::SLEW_AIM ns, no better repeater among [llength $candidates]" : ""}]"
    return $net
  }
  lassign [wire_stages $net $stages $label $load] undo out
  foreach stage $stages {
    set inst [lindex $stage 0]
    dict set ::taken [$inst getName] 1
    puts $::choices "  repeater [$inst getName] on [$net getName], [um $reach] um from the load, [um [distance [center $inst] $nearest]] um from the net"
  }
  puts $::choices "  repeated [$net getName]: [format %.3f $slew] ns estimated with the repeater, the lowest of [llength $candidates] tried, [format %.3f $direct] ns without[expr {$slew > $::SLEW_AIM ? ", over the aim of $::SLEW_AIM ns" : ""}]"
  dict set ::repeats $key $out
  return $out
}

foreach gate [lreverse $eco_gates] {
  lassign $gate name function pins
  set points {}
  foreach consumer [dict get $consumers $name] {
    if {[lindex $consumer 0] eq "point"} {
      lappend points [lindex $consumer 1]
    } else {
      lappend points [dict get $placed $consumer]
    }
  }
  set sink [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  lappend points $sink
  foreach {pin source} $pins {
    if {[lindex $source 0] eq "net"} {
      set net [pick_net [lindex $source 1] $sink]
      set nearest {}
      foreach iterm [$net getITerms] {
        if {$nearest eq "" || [distance [center $iterm] $sink] < [distance $nearest $sink]} {
          set nearest [center $iterm]
        }
      }
      lappend points $nearest
    }
  }
  set target [list [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 0}]] / [llength $points]}] \
    [expr {[tcl::mathop::+ {*}[lmap p $points {lindex $p 1}]] / [llength $points]}]]
  set options {}
  foreach form [dict get $SPARE_FORMS $function] {
    lassign $form kind map
    if {![dict exists $spares $kind]} {
      continue
    }
    set used_pins [lsort -unique [lmap {pin spare_pin} $map {set spare_pin}]]
    foreach inst [dict get $spares $kind] {
      if {[dict exists $taken [$inst getName]] || ![clear_pins $inst $used_pins]} {
        continue
      }
      lappend options [list [distance [center $inst] $target] $inst $kind $map]
    }
  }
  if {[llength $options] == 0} {
    error "no free spare for $function"
  }
  set best [lindex [lsort -integer -index 0 $options] 0]
  lassign $best reach spare kind map
  dict set taken [$spare getName] 1
  dict set placed $name [center $spare]
  set spare_point [center $spare]
  set wiring {}
  foreach {pin spare_pin} $map {
    set source [dict get $pins $pin]
    switch [lindex $source 0] {
      net {
        set net [pick_net [lindex $source 1] $spare_point]
        set net [repeated $net $spare_point ${name}_[string tolower $pin] [$spare findITerm $spare_pin]]
      }
      gate {set net [dict get $outputs [lindex $source 1]]}
      register {set net $register_net}
      default {continue}
    }
    rewire [$spare findITerm $spare_pin] $net
    lappend wiring "$spare_pin=[$net getName]"
  }
  foreach iterm [$spare getITerms] {
    if {[$iterm isOutputSignal]} {
      rewire $iterm [dict get $outputs $name]
      lappend wiring "[[$iterm getMTerm] getName]=[[dict get $outputs $name] getName]"
    }
  }
  puts $choices "gate $name ($function) on [$spare getName] ($kind) at ([um [lindex $spare_point 0]], [um [lindex $spare_point 1]]) um, [um $reach] um from its target: [join $wiring {, }]"
}

# The changed registers take their new D once the gates are placed. Until then an old D net still
# shows the register's pin, where its wire ends and where a patch gate that reads it joins that wire.
foreach rewire_item $eco_rewires {
  lassign $rewire_item register pin source
  if {$register ne "new"} {
    rewire [[find_object Inst $register] findITerm $pin] [dict get $outputs [lindex $source 1]]
    puts $choices "$register/$pin <- [[dict get $outputs [lindex $source 1]] getName]"
  }
}

# the new register
foreach {pin net} [list D [dict get $outputs [lindex [lindex [lsearch -inline -index 0 $eco_rewires new] 2] 1]] \
                     CLK $leaf RESET_B $reset_leaf SCE $enable_leaf SCD $hop_net] {
  rewire [$flop findITerm $pin] $net
}
foreach iterm [$flop getITerms] {
  if {[$iterm isOutputSignal] && [[$iterm getMTerm] getName] eq "Q"} {
    rewire $iterm $register_net
  }
}
rewire [$next findITerm SCD] $register_net
puts $choices "new register pins: D=eco_c_next CLK=[$leaf getName] RESET_B=[$reset_leaf getName] SCE=[$enable_leaf getName] SCD=[$hop_net getName] Q=[$register_net getName]"


# changed nets: the pins each gained and lost
set table [open $out_dir/changed_nets.tsv w]
puts $table "net\tgained\tlost"
set changed 0
dict for {name pins} $before {
  set net [$block findNet $name]
  set now {}
  foreach iterm [$net getITerms] {
    lappend now [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  set gained {}
  foreach pin $now {
    if {$pin ni $pins} {
      lappend gained $pin
    }
  }
  set lost {}
  foreach pin $pins {
    if {$pin ni $now} {
      lappend lost $pin
    }
  }
  # a net that a tried repeater touched and that ends as it began is left out
  if {[llength $gained] || [llength $lost]} {
    incr changed
    puts $table "$name\t[join $gained { }]\t[join $lost { }]"
  }
}
close $table
puts $choices "changed nets $changed"

# the estimated transitions of every changed net, for the record; the final stage judges the
# extracted ones
set worst {0.0 none}
set over {}
foreach name [dict keys $before] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getFirstOutput] eq "NULL"} {
    continue
  }
  set slew [estimated_slew [list $net]]
  if {$slew > [lindex $worst 0]} {
    set worst [list $slew $name]
  }
  if {$slew > $SLEW_AIM} {
    lappend over "$name [format %.3f $slew] ns"
  }
}
puts $choices "estimated transition of the changed nets: worst [format %.3f [lindex $worst 0]] ns on [lindex $worst 1]; over the aim of $SLEW_AIM ns: [expr {[llength $over] ? [join $over {, }] : {none}}]"
close $choices

# the choices for the checks that follow
set facts [open $out_dir/choices.tsv w]
foreach {key value} [list register [$flop getName] clock_leaf [$leaf getName] reset_leaf [$reset_leaf getName] \
                       enable_leaf [$enable_leaf getName] hop_previous [$previous getName] hop_next [$next getName] \
                       chain $chain chain_position [expr {$length + 1}]] {
  puts $facts "$key\t$value"
}
foreach rewire_item $eco_rewires {
  if {[lindex $rewire_item 0] ne "new"} {
    puts $facts "changed_register\t[[find_object Inst [lindex $rewire_item 0]] getName]"
  }
}
close $facts

write_def $out_dir/edited.def
write_db $out_dir/edited.odb
