# Layout settings by flow stage, sourced by the flow scripts and read by the floorplan check

# design and kit, where the build does not give them
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set MACRO_NAMES {RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x16_c2_bm_bist RM_IHPSG13_1P_64x64_c2_bm_bist}
set defaults [list \
  DESIGN_NAME pic \
  TECH_LEF $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef \
  SC_LEF $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef \
  ADDITIONAL_LEFS [lmap macro $MACRO_NAMES {string cat $kit/sg13g2_sram/lef/$macro.lef}] \
  SLOW_LIB_FILES [concat $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    [lmap macro $MACRO_NAMES {string cat $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib}]]]
foreach {name value} $defaults {
  set $name [expr {[info exists ::env($name)] ? $::env($name) : $value}]
}
set PLATFORM_DIR $::env(FLOW_HOME)/platforms/ihp-sg13g2

# floorplan
set CORE_UTILIZATION 53
set DIE_RATIO 1.5
set CORE_MARGIN 11.34
set PLACE_SITE CoreSite
set MACRO_PLACE_HALO 10
set MACRO_CHANNEL 100
set SOUTHWEST_PIN_SPAN 320
set IO_PLACER_H Metal3
set IO_PLACER_V Metal2
# Every signal pin at its position in the pin table, taken from the routed layout of release 1.1
# (scripts/pin_table.py), so that a layout of new RTL keeps the pins that the chip has routed to.
# Left empty, the pin placer chooses them within each group's edge.
set PIN_TABLE [file join [file dirname [file normalize [info script]]] pins pic.pins]

# the outline of the frozen RTL, which 53% start utilization gave: {0 0 width height} in um
set DIE_AREA {0 0 3039.36 2026.08}

# scan flops of the kit
set SCAN_FLOP_MAP {
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
  sg13g2_dfrbp_2 sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}
set SCAN_CHAIN_CLOCKS {clk clk clk clk clk clk clk fe_clk}

# power grid
set PDN_TCL [file dirname [info script]]/pdn.tcl

# placement
set DONT_USE_CELLS {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2 sg13g2_antennanp sg13g2_decap_4 sg13g2_decap_8}
set PLACE_DENSITY 0.65
set CELL_PAD_IN_SITES_GLOBAL_PLACEMENT 1
set CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0
set STEPPING_B_ROOM_DENSITY 40
set STEPPING_B_BROADCAST_WIDTH 150
set STEPPING_B_HISTORY_DEPTH 150
set TIMING_DERATE_EARLY 0.95
set TIMING_DERATE_LATE 1.05

# routing
set MIN_ROUTING_LAYER Metal1
set MAX_ROUTING_LAYER Metal5
set ROUTING_LAYER_ADJUSTMENTS {Metal1 0.9 Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}

# A derivative layout names a file of its own settings, read over these.
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}
