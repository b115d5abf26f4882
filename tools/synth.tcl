# Synthesis of pic at the slow corner: gatesyn tools/synth.tcl OUT_DIR SDC SOURCES..
lassign $argv out_dir sdc
set sources [lrange $argv 2 end]
file mkdir $out_dir

# libraries, macros last
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_2P_512x16 RM_IHPSG13_1P_512x32 RM_IHPSG13_1P_256x16 RM_IHPSG13_1P_64x64}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_c2_bm_bist_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef
foreach macro $macros {
  read_lef $kit/sg13g2_sram/lef/${macro}_c2_bm_bist.lef
}
set_thread_count 4

# design
# Bits of unpacked arrays are named as Yosys names them (carry2_valid[37] for user 2, slot 5), as the
# sign-off's register comparison reads the RTL, so that every register pairs by name.
read_rtl -top pic -arrays bits $sources

# Registers keep their names and stay even where constant or equal, so that the
# equivalence check and the sign-off's register comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

set_reset_inputs {rst_n fe_rst_n}

# Scan flops are swapped in after the floorplan.
set_dont_use {sg13g2_sdf*}

# constraints
read_sdc -read_dir /opt/signoff $sdc

# Clock gates stay as instantiated, also one whose enable is constant.
set gates [get_cells -hierarchical *u_gate]
if {[llength $gates]} {
  set_dont_touch $gates
}

# The design is built flat. Kept lane borders cost 0.6 ns on the residual broadcast by the
# layout estimate, so the counts per unit come from the netlist's connections instead.
synthesize -stages $out_dir/stages

# results
write_netlist $out_dir/pic.v
write_register_record $out_dir/registers.tsv
report_results > $out_dir/results.rpt
report_cell_usage > $out_dir/cells.rpt
report_checks -path_count 20 > $out_dir/paths.rpt
report_checks -path_count 20 -format end > $out_dir/endpoints.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_check_types -violators > $out_dir/electrical.rpt
report_self_check > $out_dir/self_check.rpt
