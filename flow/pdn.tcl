# Power grid: Metal1 rails, Metal5 and TopMetal1 straps, supply pins on TopMetal1, TopMetal2 left to the chip

# supply connections
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Metal5 straps run in the middle of a row, so their pitch and spacing are whole rows. Wider than 1.2 um
# they crowd the rail via stacks up to TopMetal1, and pdngen leaves those rails unconnected (PDN-0179).
set row_height 3.78
set strap_width 1.2
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing [expr {$row_height - $strap_width}] \
  -pitch [expr {20 * $row_height}] -offset [expr {($row_height - $strap_width) / 2}]
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 4.0 -pitch 72.0 -offset 12.0
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# The SRAMs bring VDD!, VDDARRAY! and VSS! up on Metal4 columns; Metal5 straps cross them with a pair every four rows.
# The grid's halo stays inside the placement keep-out, so the last rail beside a macro still gets its vias.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -grid_over_boundary -halo 5
add_pdn_stripe -grid sram -layer Metal5 -width 1.8 -spacing [expr {$row_height - 1.8}] \
  -pitch [expr {4 * $row_height}] -offset 2.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen
