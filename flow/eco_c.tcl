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
# An existing net whose nearest pin lies far from the spare that it feeds gets a spare buffer in the
# first half of the way, since its driver was sized for its old loads alone and a long new branch
# would break the transition limit. Every load of the patch on that net shares the buffer, whose
# output net is named after the gate pin that asked first, since one gate can need two.
set REPEAT_REACH [expr {200 * $dbu}]
set repeats [dict create]
proc repeated {net point label} {
  set key [$net getName]
  if {[dict exists $::repeats $key]} {
    return [dict get $::repeats $key]
  }
  set reach [net_reach $net $point]
  if {$reach <= $::REPEAT_REACH} {
    return $net
  }
  set nearest {}
  foreach iterm [$net getITerms] {
    if {$nearest eq "" || [distance [center $iterm] $point] < [distance $nearest $point]} {
      set nearest [center $iterm]
    }
  }
  # a spare buffer, or else two spare inverters, in the first half of the way
  set stages {}
  foreach {kinds count} [list {buf} 1 [lmap form [dict get $::SPARE_FORMS inv] {lindex $form 0}] 2] {
    set found {}
    foreach kind $kinds {
      if {![dict exists $::spares $kind]} {
        continue
      }
      set map [expr {$kind eq "buf" ? {A A} : [lindex [lsearch -inline -index 0 [dict get $::SPARE_FORMS inv] $kind] 1]}]
      set used [lsort -unique [lmap {pin spare_pin} $map {set spare_pin}]]
      foreach inst [dict get $::spares $kind] {
        set far [distance [center $inst] $nearest]
        if {![dict exists $::taken [$inst getName]] && [clear_pins $inst $used] && 2 * $far <= $reach &&
            [distance [center $inst] $point] < $reach} {
          lappend found [list $far $inst $map]
        }
      }
    }
    set found [lrange [lsort -integer -index 0 $found] 0 [expr {$count - 1}]]
    if {[llength $found] == $count} {
      set stages $found
      break
    }
  }
  if {[llength $stages] == 0} {
    return $net
  }
  set in $net
  set index 0
  foreach stage $stages {
    lassign $stage far inst map
    dict set ::taken [$inst getName] 1
    set out [new_net eco_c_${label}_repeat[expr {$index ? "_$index" : ""}]]
    foreach {pin spare_pin} $map {
      rewire [$inst findITerm $spare_pin] $in
    }
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        rewire $iterm $out
      }
    }
    puts $::choices "  repeater [$inst getName] on [$in getName], [um $reach] um from the load, [um $far] um from the net"
    set in $out
    incr index
  }
  dict set ::repeats $key $in
  return $in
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
  set best {}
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
      set reach [distance [center $inst] $target]
      if {$best eq "" || $reach < [lindex $best 0]} {
        set best [list $reach $inst $kind $map]
      }
    }
  }
  if {$best eq ""} {
    error "no free spare for $function"
  }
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
        set net [repeated $net $spare_point ${name}_[string tolower $pin]]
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
  puts $table "$name\t[join $gained { }]\t[join $lost { }]"
}
close $table
puts $choices "changed nets [dict size $before]"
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
