# VIEWS_DEF: routed layout of the stepping
# VIEWS_DIR: folder of the stepping's views
# VIEWS_WORK: folder for the nominal parasitics
# NUM_CORES: threads, 4 if not given
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(VIEWS_DIR)
set work_dir $::env(VIEWS_WORK)
file mkdir $out_dir $work_dir
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# layout
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# parasitics at each corner
# The sign-off extracts once with the kit's nominal rules and scales the capacitance through the
# unit line of each corner's file. The views do the same, so that the chip times the block on the
# wires that signed it off.
set EXTRACTION_RULES $PLATFORM_DIR/rcx_patterns.rules
set CORNER_CAPACITANCE {slow_1p08V_125C 1.12 typ_1p20V_25C 1.0 fast_1p32V_m40C 0.88}
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $EXTRACTION_RULES
set nominal $work_dir/nominal.spef
write_spef $nominal
dict for {corner factor} $CORNER_CAPACITANCE {
  set in [open $nominal]
  set out [open $out_dir/${DESIGN_NAME}_$corner.spef w]
  set scaled 0
  while {!$scaled && [gets $in line] >= 0} {
    if {[regexp {^\*C_UNIT\s+([0-9.eE+-]+)\s+(\S+)} $line -> value unit]} {
      set line "*C_UNIT [expr {$value * $factor}] $unit"
      set scaled 1
    }
    puts $out $line
  }
  fcopy $in $out
  close $in
  close $out
  if {!$scaled} {
    error "$nominal has no *C_UNIT line"
  }
}
file delete $nominal
