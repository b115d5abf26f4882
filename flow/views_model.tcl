# VIEWS_DEF: routed layout of the stepping
# VIEWS_DIR: folder of the stepping's views, which holds the corner's parasitics
# VIEWS_WORK: folder for the constraints as read
# VIEWS_STEPPING: the view set's name in the library's name (a, b, or compact for the derivative)
# VIEWS_TITLE: the view set in the library's comment (Voltri-PIC stepping A)
# VIEWS_MODE, VIEWS_CORNER: the mode and the corner of this model
# VIEWS_LIBS: the corner's Liberty files
# VIEWS_SDC: the mode's constraints, copied without their set_driving_cell lines
# NUM_CORES: threads, 4 if not given
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
set mode $::env(VIEWS_MODE)
set corner $::env(VIEWS_CORNER)
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# One corner a session, because with several corners loaded every model gets the slow corner's
# clock-to-output delays.
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)
read_spef $out_dir/${DESIGN_NAME}_$corner.spef

# The constraints' copy has no set_driving_cell lines. The model would otherwise count the driving
# buffer into every arc from an input, and the chip, which drives the inputs itself, would count it
# a second time.
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# timing model
set model $out_dir/${DESIGN_NAME}_${mode}_$corner.lib
write_timing_model -library_name ${DESIGN_NAME}_$::env(VIEWS_STEPPING)_${mode}_$corner $model
write_sdc -no_timestamp $work_dir/${DESIGN_NAME}_${mode}_$corner.sdc

# The supplies must stand in the model as pg_pin groups at the corner's voltage, so that the chip's
# tools see the same supplies as in the abstract. A model that lists them as plain inputs gets
# them turned into pg_pin groups here.
set handle [open $model]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+)} $text -> voltage]} {
  error "$model has no nom_voltage"
}
set voltage_maps ""
foreach net [[ord::get_db_block] getNets] {
  set use [$net getSigType]
  if {$use ni {POWER GROUND} || ![llength [$net getBTerms]]} {
    continue
  }
  set name [$net getName]
  set kind [expr {$use eq "POWER" ? "primary_power" : "primary_ground"}]
  set level [expr {$use eq "POWER" ? $voltage : 0.0}]
  set supply [string cat {pg_pin\("} $name {"\)\s*\{[^\}]*pg_type\s*:\s*} $kind {\s*;}]
  set plain [string cat {pin\("} $name {"\) \{\s*direction : input;\s*capacitance : [0-9.]+;\s*\}}]
  set replacement "pg_pin(\"$name\") {\n      voltage_name : $name;\n      pg_type : $kind;\n    }"
  if {![regexp $supply $text] && ![regsub $plain $text $replacement text]} {
    error "$model has neither a plain pin nor a $kind pg_pin $name"
  }
  set map [string cat {voltage_map\s*\(\s*"?} $name {"?\s*,\s*([0-9.eE+-]+)\s*\)}]
  if {![regexp $map $text -> mapped]} {
    append voltage_maps "  voltage_map ($name, $level);\n"
  } elseif {abs($mapped - $level) > 1e-6} {
    error "$model maps $name to $mapped V, not to $level V"
  }
}
regsub {(\n\s*nom_voltage\s*:[^\n]*\n)} $text "\\1$voltage_maps" text
set title "$::env(VIEWS_TITLE), $mode mode, $corner"
if {![regsub {comment\s*:\s*"[^"]*";} $text "comment : \"$title\";" text]} {
  error "$model has no library comment"
}
set handle [open $model w]
puts -nonewline $handle $text
close $handle
