First placement
===============

This is the first placement of the whole design at 16 lanes, made with ``make place`` on
the netlist of commit 3b8ad35 (136,503 cells, 21,686 flip-flops). The floorplan step sized
the die from the netlist's cell area with every flip-flop counted as its scan twin, swapped
the scan flops in, and built the grid. Placement stitched the eight chains by location
after a first global placement, then placed again, buffered the ports, repaired the
electrical limits and legalized.

Floorplan
---------

The die is 3039.36 by 2026.08 um (ratio 1.500), 6.16 mm2, with a core of 3016.32 by
2003.40 um. Cells entering placement (2.48 mm2 with scan flops) and the ten macros
(0.75 mm2) fill 53.1% of the core, and 54% after repair. The plan expected 3.3 to
3.7 mm2 of die, so the outline is 70% larger than planned, because the cell area is about
twice the plan's (see the first synthesis record). ``scripts/check_floorplan.py`` passed
every check on this layout: macro edges, R0 and MX orientations with pins facing the
logic, keep-outs, pin edges, supply pins on TopMetal1, eight chains (3,089 or 3,090
flip-flops on each ``clk`` chain, 59 on the ``fe_clk`` chain) and the routing layers.

Timing
------

Timed at the slow corner with ideal clocks, 5% OCV and 260 ps setup uncertainty, the worst
setup slack is +0.71 ns and the total negative slack is 0, against a target of no worse
than -0.43 ns. The worst paths run from the sequencer's dispatch slot into every lane's
code register, and from the residual broadcast into the lanes' despread products::

  u_sequencer.pipe_slot[6] -> g_lane[3].u_lane.code[0]            slack 0.707
  u_regen.residual[4]      -> g_lane[0].u_lane.product_i[12]      slack 0.763

Hold is -0.66 ns at the finger table's data inputs and -0.32 ns at the antenna buffers,
as the plan expects for SRAM input hold. The clock tree and hold repair are later steps.

Congestion
----------

A global route made for this report only (not kept) finds 1,478 gcell edges over the
adjusted capacity by 1,777 tracks in total, all with free tracks left, so there is no
overflow. The hot spots are horizontal, in the east half around the code history
chain, whose 1,024 outputs reach every lane.

Not checked
-----------

The clock tree, routing, parasitic extraction, IR drop and the whole sign-off were not
run on this layout.

Synthesis of this commit timed -1.05 ns worst and -212 ns total by ideal clocks and fan-out
wires before repair, where the first synthesis had -1.27 ns and -302 ns. Those figures are
the synthesis row of the run table; placement repairs them.

Placement of f0272fa
--------------------

The CI run on a clean clone of f0272fa, whose RTL counts missing estimates once, placed
136,124 cells at 53.0% start utilization on the same die. Its worst setup slack is
+0.29 ns, on an antenna buffer's read data into the register at its pin, then the
regeneration's residual registers::

  u_sample_writer.g_buffer[0].u_buffer.u_macro -> u_sample_writer.buffer_data[0][9]   slack 0.291
  u_regen.pipe_mode[7][1]                       -> u_regen.residual[5]                  slack 0.334

Hold before the tree is -0.69 ns at the SRAM inputs.
