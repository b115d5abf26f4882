# Fence of the code history and the lanes' tap multiplexers
# Every history bit feeds the tap multiplexer of each lane, so these cells carry the densest wiring of
# the block. Left to the placer they pack into a corner at the full placement density and overflow its
# tracks. They are held below the code RAM, which loads the history, at a lower density, in a box sized
# from their own area. The fence and its partial blockage end with global placement.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc fence_inputs {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# the history registers and the fan-in cone of every lane's code register
set members [dict create]
set queue {}
# The database keeps the brackets of the names escaped.
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match {u_code_gen.g_chain\[*} $name]} {
    dict set members $name $inst
  } elseif {[regexp {^g_lane\[\d+\]\.u_lane\.code\[\d+\]} $name]} {
    lappend queue [[$inst findITerm D] getNet]
  }
}
set history_registers [dict size $members]
set seen [dict create]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  set name [string map {\\ {}} [$inst getName]]
  if {[$master isSequential] || [$master isBlock] || [dict exists $members $name]} {
    continue
  }
  dict set members $name $inst
  lappend queue {*}[fence_inputs $inst]
}
if {$history_registers < 1024 || [dict size $members] < 2 * $history_registers} {
  error "history fence: $history_registers history registers and [dict size $members] cells in all"
}

# area with the placer's padding
set pad [expr {$CELL_PAD_IN_SITES_GLOBAL_PLACEMENT * 0.48 * $dbu}]
set area 0.0
dict for {name inst} $members {
  set master [$inst getMaster]
  set area [expr {$area + ([$master getWidth] + 2 * $pad) * [$master getHeight]}]
}

# box below the code RAM, out to the east edge of the core
set core [$block getCoreArea]
set code_ram {}
set east_top 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match RM_IHPSG13_1P_256x16* $master]} {
    set code_ram [$inst getBBox]
  } elseif {[string match RM_IHPSG13_1P_512x32* $master]} {
    set east_top [expr {max($east_top, [[$inst getBBox] yMax])}]
  }
}
set halo [expr {round($macro_halo * $dbu)}]
set x0 [$code_ram xMin]
set x1 [$core xMax]
set y1 [expr {[$code_ram yMin] - 2 * $halo}]
# The placer fills what a partial blockage leaves up to its own target density, so the blockage's
# share is the fence density over that target. The box keeps 5% over the cells' area.
set blockage_density [expr {min(100, round($HISTORY_FENCE_DENSITY / $PLACE_DENSITY))}]
set height [expr {round(1.05 * $area / ($HISTORY_FENCE_DENSITY / 100.0) / ($x1 - $x0))}]
set y0 [expr {$y1 - $height}]
if {$y0 < $east_top + 2 * $halo} {
  error "history fence: a box of [expr {$height / $dbu}] um does not fit above the east column"
}
puts [format "history fence: %d cells, %.0f um2 with padding, box %.1f %.1f %.1f %.1f at %d%%, blockage %d%%" \
  [dict size $members] [expr {$area / $dbu / $dbu}] [expr {$x0 / double($dbu)}] [expr {$y0 / double($dbu)}] \
  [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] $HISTORY_FENCE_DENSITY $blockage_density]

set history_region [odb::dbRegion_create $block history_fence]
odb::dbBox_create $history_region $x0 $y0 $x1 $y1
$history_region setRegionType INCLUSIVE
set history_group [odb::dbGroup_create $history_region history_fence]
dict for {name inst} $members {
  $history_group addInst $inst
}
set history_blockage [odb::dbBlockage_create $block $x0 $y0 $x1 $y1]
$history_blockage setMaxDensity $blockage_density
