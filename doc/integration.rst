Voltri-PIC integration notes
============================

Voltri-PIC is one hard block, placed three times in the ASIC, once per
sector. Each placement takes the same views. These notes give what the chip
needs to place, clock, power and time it. The ports and their rules are in the
Voltri-PIC interface, and the floorplan and clocking in the Voltri-PIC plan.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 14 20 22 44

   * - clock
     - frequency
     - pin
     - note
   * - ``clk``
     - 115.2 MHz
     - south edge, at the west corner
     - insertion delay within 3.0 ns, so that the chip can balance it
       against the rake bank on the same spine
   * - ``fe_clk``
     - 30.72 MHz
     - west edge
     - asynchronous to ``clk``, small tree in the west column

In scan shift both clocks run at 40 ns. The block's Liberty views give the
insertion delay of each instance as built.

Resets
------

``rst_n`` and ``fe_rst_n`` are active low and may be asserted at any time
without regard to the clocks. The block releases them inside on the clock of
their own domain, so the chip needs no reset synchronizer for them. They may
be driven apart or together. The minimum lengths, and the rule that
``fe_valid`` stays low for 8 ``fe_clk`` cycles after the front-end reset, are
in the Voltri-PIC interface (section Clocks and resets).

Port budgets
------------

The block is built for these external delays, counted from the mean clock
arrival at its port registers:

.. list-table::
   :header-rows: 1
   :widths: 26 18 18 38

   * - interface
     - budget
     - clock
     - edge
   * - ``fe_valid``, ``fe_data``
     - input 14.6 ns
     - ``fe_clk``
     - west
   * - ``est_*``
     - 3.5 ns
     - ``clk``
     - north
   * - ``res_*``
     - 4.3 ns
     - ``clk``
     - east
   * - ``sym_*``
     - 3.9 ns
     - ``clk``
     - east
   * - ``reg_*``
     - 4.7 ns
     - ``clk``
     - south, at the west corner
   * - ``scan_in``, ``scan_out``
     - 4.0 ns in scan shift
     - ``clk``, ``fe_clk`` (chain 7)
     - south
   * - ``scan_en``, ``test_mode``
     - held at 0 in functional mode, 1 in scan shift
     -
     - south

Every input goes to a register, and every output comes from a register except
``est_ready``, which is a few gates on flip-flops. No path runs through the
block from port to port.

Power
-----

The block's supply pins are its TopMetal1 straps, which run vertically over
the whole core. TopMetal2 belongs to the chip. The chip's horizontal TopMetal2
straps connect to our TopMetal1 straps by vias wherever they cross, and the
block draws nothing on TopMetal2. The block holds its own static drop to 3% of
each rail, and the chip's drop down to the TopMetal2 straps comes on top of
that.

The drop analysis assumes the chip's TopMetal2 straps run east to west over
the block at a pitch of 180 um, one VDD and one VSS strap in each pitch. The
first VDD strap lies 30 um above the block's south edge, and each VSS strap
lies 90 um above its VDD strap. The block is fed at every point where such a
strap crosses one of its own TopMetal1 straps of the same net. The block's
TopMetal1 straps come in VDD and VSS pairs every 72 um, so each rail has 42
straps and 504 (VDD) or 462 (VSS) feed points. A chip grid with a wider pitch
gives the block fewer feed points and more drop.

Hand-off views
--------------

Each stepping is delivered as a set of its own.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - view
     - contents
   * - GDS
     - the routed block, SRAMs merged
   * - LEF
     - abstract with pins, obstructions on Metal1 to Metal5 and TopMetal1,
       supply pins on TopMetal1
   * - Liberty
     - timing model at the slow, typical and fast corners, each written
       alone
   * - netlist
     - routed Verilog netlist, with and without supply connections
   * - SPEF
     - extracted parasitics at each corner
   * - SDC
     - constraints for ``func`` and ``shift``
