# The compact derivative, read over settings.tcl when the build gives LAYOUT=pic_compact

# floorplan
# The tallest die on the row grid whose width nearest 3:2 stays within 85% of the main design's
# 6,157,987 um2 (5,229,990 um2). Its start utilization follows from it, 62.6%.
set DIE_AREA {0 0 2800.80 1867.32}
set DIE_AREA_MAX 5234000
set START_UTILIZATION_RANGE {62 64}
# The derivative is closed at stepping B's limits directly, so it needs no room for an ECO.
set STEPPING_B_ROOMS 0
# The residual banks stand on the south edge beside the regeneration, which leaves the north-east
# corner below the code RAM to the code history.
set EAST_COLUMN south
# the derivative's pins, taken from its routed layout of release 1.2
set PIN_TABLE [file join [file dirname [file normalize [info script]]] pins pic_compact.pins]

# placement
# The cells with the placer's padding fill 0.69 of the placeable area. The history fence holds its
# cells at 55%, which leaves 0.72 for the rest, and the placer raises its target to 0.79 as it sizes
# cells, so the rest is placed at up to 0.80.
set PLACE_DENSITY 0.80
# one more incremental placement before the scan chains are chosen, and the control trees built
# after the last placement
set PLACE_SETTLE 1
set CONTROL_TREES_AFTER_PLACEMENT 1
# code history and tap multiplexers at 55% in a fence below the code RAM
set HISTORY_FENCE_DENSITY 55
# cells on paths with over 0.3 ns of setup slack are sized down after the electrical repair
set AREA_RECOVERY_PERCENT 100
set AREA_RECOVERY_SETUP_MARGIN 0.3
# The tree stage's setup repair took out the buffer at two estimate inputs (est_data[5], est_data[6])
# that the placer's timing repair had put in place of the ports' own, and the sign-off wants one at
# every port.
set KEEP_PORT_BUFFERS 1

# clock trees
# The skew aim is 0.54 ns with the 5% derates, which alone take a tenth of the insertion delay. With
# the main design's tree the derivative's layouts read 0.58 to 0.59 ns. Its tree starts from the
# four-drive buffer and has every level on a double-width rule, which sharpens the clock's edges
# and keeps its insertion under 2.6 ns.
set CLOCK_TREE_BUFFERS {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set CLOCK_TREE_NDR full

# routing
# The routed tree is then evened out towards 0.15 ns by its arrivals alone. Judged by the data paths'
# slack, the same step spent latency on them and raised the insertion by up to 0.45 ns.
set CLOCK_TREE_ROUTED_SKEW 0.15
set CLOCK_TREE_ROUTED_BY_ARRIVALS 1
