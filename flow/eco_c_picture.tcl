# DEF: stepping C's routed layout
# CHANGED_NETS: the ECO's table of changed nets (net, pins gained, pins lost)
# CHOICES: the ECO's record of its choices, which names the spares it used
# PICTURE: PNG to write
# PICTURE_WIDTH: width in pixels, 1200 if not given
# Draws the part of the layout that the metal-only change touches: the changed nets that existed in
# stepping B, the nets that the change adds, and the spares that it uses, each in a colour of its
# own. Run in the GUI (openroad -gui, QT_QPA_PLATFORM=offscreen), since highlights exist only there.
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

# Cells are drawn only as highlights; tracks, names, the grid and the other nets are left out.
# highlight groups: existing nets, new nets, used spares
set OLD_NETS 1
set NEW_NETS 3
set SPARES 0

set box {}
proc grow {rect} {
  if {$::box eq ""} {
    set ::box $rect
  } else {
    lassign $::box x0 y0 x1 y1
    lassign $rect a0 b0 a1 b1
    set ::box [list [expr {min($x0, $a0)}] [expr {min($y0, $b0)}] [expr {max($x1, $a1)}] [expr {max($y1, $b1)}]]
  }
}

set handle [open $::env(CHANGED_NETS)]
gets $handle
set counts {0 0}
while {[gets $handle line] >= 0} {
  set name [lindex [split $line \t] 0]
  set net [$block findNet $name]
  if {$net eq "NULL" || [string match *_tied $name]} {
    continue
  }
  set group [expr {[string match eco_c_* $name] || $name eq "u_sequencer.status_error" ? $NEW_NETS : $OLD_NETS}]
  gui::highlight_net $name $group
  lset counts [expr {$group == $NEW_NETS}] [expr {[lindex $counts [expr {$group == $NEW_NETS}]] + 1}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match spare_* [$inst getName]]} {
      set cell [$inst getBBox]
      grow [list [$cell xMin] [$cell yMin] [$cell xMax] [$cell yMax]]
    }
  }
}
close $handle

# the spares that the ECO's record names as used, with their cluster numbers
set clusters [dict create]
set handle [open $::env(CHOICES)]
set text [read $handle]
close $handle
foreach {- name} [regexp -all -inline {(?:on|repeater|spare) (spare_c[0-9]+_[a-z0-9]+_[0-9]+)} $text] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "no spare $name in the layout"
  }
  gui::highlight_inst $name $SPARES
  regexp {^spare_c([0-9]+)_} $name -> cluster
  set cell [$inst getBBox]
  dict set clusters $cluster [list [$cell xMin] [$cell yMax]]
}
if {$box eq ""} {
  error "no used spare on a changed net"
}
dict for {cluster point} $clusters {
  lassign $point x y
  gui::add_label [expr {$x / double($dbu)}] [expr {$y / double($dbu) + 6}] "c$cluster" "" white 14
}

# the used spares with a margin of 120 um, squared up to the picture's shape
lassign $box x0 y0 x1 y1
set margin [expr {120 * $dbu}]
set area [list [expr {($x0 - $margin) / double($dbu)}] [expr {($y0 - $margin) / double($dbu)}] \
  [expr {($x1 + $margin) / double($dbu)}] [expr {($y1 + $margin) / double($dbu)}]]
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1200}]
set options {}
foreach control {Tracks/Pref {Tracks/Non Pref} Misc/Instances/Names Misc/Instances/Pins Nets/Power Nets/Ground
    Nets/Signal Nets/Clock} {
  lappend options -display_option [list $control false]
}
foreach group {Instances/StdCells/* Instances/Physical/*} {
  gui::set_display_controls $group visible false
}
set legend_x [expr {([lindex $area 0] + [lindex $area 2]) / 2.0}]
set legend_y [expr {[lindex $area 3] - 14}]
foreach {colour text} {yellow "nets of stepping B that the change extends or routes again"
    magenta "nets that the change adds" green "spares that it uses"} {
  gui::add_label $legend_x $legend_y $text "" $colour 14
  set legend_y [expr {$legend_y - 14}]
}
save_image -area $area -width $width {*}$options $::env(PICTURE)
puts "drawn: [lindex $counts 0] changed nets of stepping B, [lindex $counts 1] new nets, [dict size $clusters] clusters, area $area um"
