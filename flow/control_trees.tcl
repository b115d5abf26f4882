# Buffer trees of the test controls and of the reset synchronizers' outputs
# Each tree is built from its placed loads upward. The loads are halved along the longer side until
# a group has at most eight, a buffer goes to the middle of each group, and the buffers are grouped
# the same way, level by level, until one root buffer beside the driver is left. Each buffer is sized
# by the load that it sees, and a wire longer than TREE_MAX_WIRE gets repeaters, so fanout and slew
# are bounded by construction. The trees are then kept from repair.
set TREE_FANOUT 8
set TREE_MAX_WIRE 500
# wire capacitance in pF per um: the kit's 0.18 at nominal, with the sign-off's 1.12 and some room
set TREE_WIRE_CAPACITANCE 0.00025
# input capacitance of a load that is not one of the tree's buffers, in pF
set TREE_LOAD_CAPACITANCE 0.005
# buffers by size, with the largest load each takes for a slew of about 0.4 ns at the slow corner,
# and its input capacitance, both in pF
set TREE_BUFFERS {
  sg13g2_buf_2 0.12 0.003
  sg13g2_buf_4 0.24 0.005
  sg13g2_buf_8 0.48 0.009
  sg13g2_buf_16 0.96 0.018
}
set TREE_REPEATER sg13g2_buf_8

proc tree_bisect {points} {
  global TREE_FANOUT
  if {[llength $points] <= $TREE_FANOUT} {
    return [list $points]
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  set axis [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs])
                  >= ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) ? 0 : 1}]
  set points [lsort -integer -index $axis $points]
  set half [expr {[llength $points] / 2}]
  return [concat [tree_bisect [lrange $points 0 $half-1]] [tree_bisect [lrange $points $half end]]]
}

# smallest buffer that drives the load, in pF
proc tree_buffer {load} {
  global TREE_BUFFERS
  foreach {cell most input} $TREE_BUFFERS {
    if {$load <= $most} {
      return $cell
    }
  }
  return $cell
}

proc tree_input_capacitance {cell} {
  global TREE_BUFFERS TREE_LOAD_CAPACITANCE
  foreach {name most input} $TREE_BUFFERS {
    if {$name eq $cell} {
      return $input
    }
  }
  return $TREE_LOAD_CAPACITANCE
}

proc tree_instance {prefix cell x y} {
  global tree_count
  set block [ord::get_db_block]
  set name ${prefix}_$tree_count
  incr tree_count
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm X] connect $net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::tree_instances $inst
  return $inst
}

# A point is {x y iterm cell}. The driver at (x, y) gets the points on its output net; a point further
# than TREE_MAX_WIRE gets repeaters on the straight way to it.
proc tree_connect {prefix net x y points} {
  global TREE_MAX_WIRE TREE_REPEATER
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set reach [expr {$TREE_MAX_WIRE * $dbu}]
  foreach point $points {
    lassign $point px py iterm
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    set steps [expr {int(ceil(double($distance) / $reach)) - 1}]
    set from_net $net
    for {set step 1} {$step <= $steps} {incr step} {
      set share [expr {double($step) / ($steps + 1)}]
      set repeater [tree_instance $prefix $TREE_REPEATER \
        [expr {int($x + $share * ($px - $x))}] [expr {int($y + $share * ($py - $y))}]]
      [$repeater findITerm A] connect $from_net
      incr ::tree_repeaters
      set from_net [[$repeater findITerm X] getNet]
    }
    $iterm disconnect
    $iterm connect $from_net
  }
}

proc build_tree {net prefix} {
  global TREE_FANOUT TREE_WIRE_CAPACITANCE TREE_LOAD_CAPACITANCE tree_count
  set tree_count 0
  set ::tree_instances {}
  set ::tree_repeaters 0
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  $net setDoNotTouch 0
  set driver [$net getFirstOutput]
  set points {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend points [list $x $y $iterm $TREE_LOAD_CAPACITANCE]
  }
  set level 0
  while {1} {
    set groups [expr {[llength $points] > $TREE_FANOUT ? [tree_bisect $points] : [list $points]}]
    set next {}
    foreach group $groups {
      set xs [lmap point $group {lindex $point 0}]
      set ys [lmap point $group {lindex $point 1}]
      set x [expr {int(([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2)}]
      set y [expr {int(([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2)}]
      if {[llength $groups] == 1} {
        # the root sits beside the driver
        if {$driver ne "NULL"} {
          lassign [[$driver getInst] getLocation] x y
        } else {
          set box [[lindex [$net getBTerms] 0] getBBox]
          set x [$box xMin]
          set y [$box yMin]
        }
      }
      # The wire is counted as a star from the buffer to each point, up to TREE_MAX_WIRE each since
      # repeaters cut longer ones. The group's bounding box alone read a root net that fans out over
      # 1,000 um as 500 um of wire, and its buffer gave a 1.12 ns slew.
      set load 0.0
      foreach point $group {
        lassign $point px py
        set reach [expr {(abs($px - $x) + abs($py - $y)) / double($dbu)}]
        set load [expr {$load + [tcl::mathfunc::min $reach $::TREE_MAX_WIRE] * $TREE_WIRE_CAPACITANCE + [lindex $point 3]}]
      }
      set cell [tree_buffer $load]
      set buffer [tree_instance $prefix $cell $x $y]
      tree_connect $prefix [[$buffer findITerm X] getNet] $x $y $group
      lappend next [list $x $y [$buffer findITerm A] [tree_input_capacitance $cell]]
    }
    set points $next
    incr level
    if {[llength $groups] == 1} {
      break
    }
  }
  # the root buffer is the driver's only load
  [lindex $points 0 2] connect $net
  $net setDoNotTouch 1
  foreach inst $::tree_instances {
    $inst setDoNotTouch 1
    [[$inst findITerm X] getNet] setDoNotTouch 1
  }
  puts "tree $prefix: $tree_count buffers, $::tree_repeaters of them repeaters, in $level levels on [$net getName]"
}

# the output net of a reset synchronizer: the bypass multiplexer behind its second flop, which
# timing-driven placement may have put behind a buffer
proc reset_net {synchronizer} {
  set block [ord::get_db_block]
  foreach inst [$block getInsts] {
    if {[string match "${synchronizer}.second*" [$inst getName]]} {
      set nets [list [[$inst findITerm Q] getNet]]
      while {[llength $nets]} {
        set output [lindex $nets end]
        set nets [lrange $nets 0 end-1]
        foreach iterm [$output getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set master [[[$iterm getInst] getMaster] getName]
          if {[string match sg13g2_mux2* $master]} {
            return [[[$iterm getInst] findITerm X] getNet]
          }
          if {[string match sg13g2_buf* $master]} {
            lappend nets [[[$iterm getInst] findITerm X] getNet]
          }
        }
      }
    }
  }
  error "no output net found for the reset synchronizer $synchronizer"
}

# the nets that get trees, by the name of their tree
proc control_nets {} {
  set block [ord::get_db_block]
  return [list \
    scan_en_tree [[$block findBTerm scan_en] getNet] \
    test_mode_tree [[$block findBTerm test_mode] getNet] \
    core_reset_tree [reset_net u_core_reset] \
    front_end_reset_tree [reset_net u_front_end_reset] \
    hold_reset_tree [reset_net u_hold_reset]]
}
