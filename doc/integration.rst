Arran-TTR integration notes
===========================

Arran-TTR reaches the chip as one hard macro, ``arran_ttr``, on IHP SG13G2. It
has four clock pins, four resets, the AXI4-Lite host port on the north edge, the
sample port on the west edge, the keystream link on the south edge and the time
outputs on the east edge. Its ports and registers are specified in the Arran-TTR
interface. These notes say what the chip team needs to place, clock, reset and
supply it.

No sign-off run of the block has been made yet. Where a rule below depends on a
figure from the layout, the figure is taken from the block's sign-off report
and quoted here with the name of its run.

Views
-----

The Makefile builds every view from the block's routed database.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - contents
   * - GDS
     - the full layout, SRAM macros included
   * - LEF
     - outline, signal pins, TopMetal2 supply pins and obstructions
   * - Liberty
     - timing model at the slow corner (1.08 V, 125 C) and the fast corner
       (1.32 V, -40 C), one corner per file
   * - netlist
     - scan-inserted gate-level Verilog with all eight chains stitched
   * - SDC
     - the block's constraints for ``func`` and for ``shift``
   * - hold-buffer report
     - hold buffers and delay cells by cause (domain crossings, macro pins,
       scan hops, ports)

The SRAM macros' fast view is characterised at 1.32 V and -55 C. The block's
fast Liberty uses it together with the standard cells at -40 C.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - pin
     - period (ns)
     - source and relation
   * - ``core_clk``
     - 7.2727
     - chip clock controller
   * - ``bus_clk``
     - 14.5454
     - the same controller, ``core_clk`` divided by two, rising edges aligned
       at the pins
   * - ``smp_clk``
     - 24.4379
     - RF front end, asynchronous to the others
   * - ``sec_clk``
     - 20.0
     - security module's oscillator, asynchronous to the others

Paths between ``core_clk`` and ``bus_clk`` inside the block are timed as
synchronous, with both clocks rising together at the pins. Skew that the chip
adds between the two pins comes out of the block's core-to-bus and bus-to-core
setup and hold slack, which the sign-off report gives at each corner. The chip
must keep its pin-to-pin skew below the smaller of the two.

In scan shift one 25 MHz test clock drives all four clock pins. The block's
lockup latches and its tree skew are timed with the four pins arriving
together, so the chip's skew between them is limited in the same way by the
block's hold slack at the scan hops in ``shift``.

Resets
------

``core_rst_n``, ``bus_rst_n``, ``smp_rst_n`` and ``sec_rst_n`` are active low
and asserted asynchronously. Each is released inside the block through a
two-flop synchroniser of its own clock. Each reset must be held for at least
100 ns, which is four ``smp_clk`` periods (97.75 ns) rounded up. The resets may
be asserted alone or together, in any order, and the chip need not sequence
them.
What each reset does alone is given in the Arran-TTR interface, section Resets.

With ``test_mode`` at 1 the reset ports reach the flops directly, bypassing the
synchronisers, so the chip must hold all resets high during scan shift.

Port timing
-----------

The block's port budgets are those of the Port budgets table in the Arran-TTR
interface, section Ports. They count from the mean clock arrival at the block's
port registers, with a ``sg13g2_buf_2`` driver and a 20 fF load on each port.
The Liberty views give the arcs that the chip times against.

Pins stand on the edges listed below. Their positions are in the LEF.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - edge
     - pins
   * - north
     - ``s_axi_*``, ``irq``, ``core_clk``, ``core_rst_n``, ``bus_clk``,
       ``bus_rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
   * - west
     - ``smp_clk``, ``smp_rst_n``, ``smp_i``, ``smp_q``
   * - south, east of x = 400 um
     - ``sec_clk``, ``sec_rst_n``, ``ks_valid``, ``ks_chan``, ``ks_data``,
       ``ks_ready``, ``ks_room``
   * - east
     - ``ts_tod``, ``ts_pps``, ``ts_steer``

Supply
------

The block's ``VDD`` and ``VSS`` pins are horizontal TopMetal2 straps that run
across the whole block. Inside, TopMetal1 vertical straps, Metal5 horizontal
stripes and Metal1 rails carry the supply down to the cells and to the SRAM
macros' Metal4 pins. TopMetal2 is the top layer, so the chip cannot drop vias
onto the block from above. The chip's TopMetal2 straps land on the block's pin
straps at its east and west edges instead, each at the same height and width
as the pin strap that it meets. Over the block the chip uses no other
TopMetal2, since the block's straps and their spacing take that layer.

Where a chip TopMetal2 line runs beside a block strap, or beside another chip
line, for over 50 um and either is wider than 5 um, the two must be at least
5 um apart (the kit's TM2.bR). This applies along the block's edges too, where
the chip's straps meet the block.

Static IR drop inside the block is held to 3% on each rail at the workload's
power, measured from the block's TopMetal2 pins. The chip's own drop from its
supply to those pins adds to it. The chip's budget for its own grid is
therefore its total target less the block's measured drop on the same rail.
In run F1 the sign-off run measured 0.09% on VDD and 0.09% on VSS (about
1.1 mV), fed over the block's TopMetal2 pins, at the power of the workload
run. F1 is not signed off, so the figure will be quoted again from the signed
layout.

Keep-out
--------

The security module's key-fuse bank needs a 380 x 300 um keep-out at the
south-west corner of the block. The block places no cells there and no Metal1
to Metal5 shapes, signal or supply. The keystream pins start east of
x = 400 um, so the link's wires to the security module pass east of the
keep-out.
