# VIEWS_DEF: routed layout of the stepping
# VIEWS_DIR: folder of the stepping's views
# NUM_CORES: threads, 4 if not given
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl
set out_dir $::env(VIEWS_DIR)
file mkdir $out_dir
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

# layout
read_lef $TECH_LEF
read_lef $SC_LEF
foreach lef $ADDITIONAL_LEFS {
  read_lef $lef
}
read_def $::env(VIEWS_DEF)

# abstract
# Every layer that the block uses, Metal1 to TopMetal1, is blocked over the whole outline, so the
# chip routes over the block on TopMetal2 alone.
write_abstract_lef -bloat_occupied_layers $out_dir/$DESIGN_NAME.lef

# netlists, without fill
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach term [$master getMTerms] {
      if {[$term getSigType] ni {POWER GROUND}} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $out_dir/$DESIGN_NAME.v
write_verilog -include_pwr_gnd -remove_cells $physical $out_dir/${DESIGN_NAME}_power.v
