Arran-TTR integration notes
===========================

The chip sees Arran-TTR as one hard macro, ``arran_ttr``, on IHP SG13G2. Its
outline is 2,081.35 x 1,610.27 um, with the core set in by 20.16 um on the west
and east and by 22.68 um on the south and 22.67 um on the north. It has 254
signal pins on Metal2 (north and south edges) and Metal3 (west and east edges),
and its ``VDD`` and ``VSS`` pins are TopMetal2 straps across the whole core.
Inside are six SRAM macros and four clock trees. A 380 x 300 um keep-out at the
south-west corner of the core is left for the security module's key-fuse bank.
The block is built with three lanes, so it has nine channels and ``ks_room`` is
nine bits wide. Ports and registers are specified in the Arran-TTR
interface.

The resets described below are those of the functional ECO on release 1.4
(``eco/reset_crossings.patch``): every reset is asserted, as it is released,
through its own domain's synchroniser, so every port changes only on its own
clock's edge. No layout of the ECO has yet both signed off and passed the
project's own checks but for listed misses (run m3 signed off and failed two
of them, whose causes are since mended; run m4 has not yet reached
sign-off), so
the delivered block is release 1.4 without it. In release 1.4 the AXI ready outputs,
``ks_ready`` and ``ks_room`` fall at once, between clock edges, when
``core_rst_n`` is asserted; a ring overflow, two epoch ticks or more than 15
dropped keystream words while core_clk is stopped can go unreported; and the
clock filter's walk restart can widen the gate or run a holdover walk where
none is due (design review, rows C1 to C6). The ECO's layout holds the die,
the core and the pin placement of the base flow rebuilt from the frozen RTL;
its pins have not been compared with release 1.4's own views.

Release 1.4 (release run release4, commit ``1d8f302``) passes sign-off:
setup, hold, slew and capacitance are met in both modes at every corner
(setup +0.062 ns, hold +0.002 ns at worst). The specification's clock
insertion delay and skew targets are still missed at the slow corner, as
the figures below show. The clock, port and crossing figures below come
from release run release0 (commit ``421d53d``): run F8's routed layout taken
to GDS without the ECO stage, and the whole sign-off run on it (record "Release
1.0 and the ECO stage on F8"). That run left setup (-0.872 ns in the clock
filter), hold (-0.160 ns at the slow corner, lane 1's keystream buffer address
pins and register-block scan hops), slew and capacitance on a few long nets,
clock slew at the typical corner, and every tree's insertion delay and
core_clk's skew at the slow corner open. Release 1.1 (release run release1,
commit ``85b402b``, the same layout after the ECO stage) changes these
figures only a little: core_clk 2.270 to 3.337 ns, bus_clk 2.932 to 3.055 ns
and smp_clk 2.638 to 2.791 ns at the slow corner as before, but sec_clk 2.328
to 3.051 ns (fast 1.033 to 1.392 ns), since its ECO stage put a buffer before
eleven registers of lane 0's keystream buffer; the core_clk to bus_clk
difference reads 0.190 ns slow and 0.035 ns fast. Releases 1.2 (release
run release2, commit ``62c4bc5``, with the ECO stage's second round), 1.3
(release3, ``20d3016``) and 1.4 (release4, ``1d8f302``, with the ECO
finishing round) read the same clock figures within 5 ps (release4:
core_clk 2.270 to 3.342 ns at the slow corner and 1.007 to 1.452 ns at the
fast; core_clk to bus_clk 0.188 ns slow and 0.034 ns fast). The tables below keep
release0's figures. Figures that name run F2 (commit
``73f1636``) come from the earlier routed layout and were not measured again.
The clock figures in particular will move with any later layout; the
Liberty views of a release carry that release's own figures.

Pins
----

Pin shapes are 0.20 x 0.72 um on Metal2 and 0.72 x 0.20 um on Metal3. Positions
are in um from the south-west corner of the outline, as read from the final
database of F2.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 12 10 46 32

   * - edge
     - layer
     - pins
     - position along the edge (um)
   * - north
     - Metal2
     - ``core_rst_n``, ``core_clk``, ``bus_clk``, ``bus_rst_n``, side by side
       in that order
     - x 1,115.9 to 1,119.0
   * -
     -
     - ``s_axi_*`` (110 pins)
     - x 588.9 to 2,079.0
   * -
     -
     - ``irq``, ``test_mode``, ``scan_en``
     - x 852.9, 1,489.3, 2,045.2
   * -
     -
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - x 2,068.2 to 2,075.1, x 589.8 to 596.7
   * - south
     - Metal2
     - ``ks_valid``, ``ks_chan[3:0]``, ``ks_data[31:0]``, ``ks_ready``,
       ``ks_room[8:0]``, ``sec_clk``, ``sec_rst_n``
     - x 400.7 to 639.9 (``sec_clk`` at 419.9, ``sec_rst_n`` at 544.7)
   * - west
     - Metal3
     - ``smp_i[1:0]``, ``smp_q[1:0]``
     - y 1,015.0 to 1,027.8
   * -
     -
     - ``smp_rst_n``, ``smp_clk``
     - y 1,297.3, 1,577.8
   * - east
     - Metal3
     - ``ts_tod[63:0]``, ``ts_pps``, ``ts_steer``
     - y 32.2 to 1,569.6, 1,518.2, 1,582.0
   * - top
     - TopMetal2
     - ``VDD`` and ``VSS``, 31 straps each (see Supply)
     - x 20.16 to 2,061.12

Port timing
-----------

Both modes' constraints drive every input, the clock pins included, with a
``sg13g2_buf_2`` and put 20 fF on every signal port, inputs as well as outputs.
Cell and net delays carry derates of 0.95 early and 1.05 late. Setup
uncertainty is 3% of each period (0.218 ns on core_clk, 0.436 ns on bus_clk,
0.733 ns on smp_clk, 0.600 ns on sec_clk and 1.2 ns on the test clock), and
hold uncertainty is 0.05 ns.

An input budget is the time the chip may take from its launching edge to the
pin. An output budget is the time the chip needs from the pin to its capturing
edge, setup included. Both count from the mean clock arrival at the registers
inside the block (the last column of the clock table below), so a chip tree
that delivers its own edges at that arrival has exactly these budgets. The
minimum of 0 ns in every row means that the shortest path on the chip side must
cover any skew between the chip's clock and the block's.

.. list-table:: Port budgets (ns, maximum and minimum)
   :header-rows: 1
   :widths: 34 14 18 16 18

   * - ports
     - clock
     - func input
     - func output
     - shift, against the test clock
   * - ``smp_i``, ``smp_q``
     - smp_clk
     - 10.0, 0
     -
     - 12.0, 0
   * - ``ks_valid``, ``ks_chan``, ``ks_data``
     - sec_clk
     - 10.0, 0
     -
     - 12.0, 0
   * - ``ks_ready``, ``ks_room``
     - sec_clk
     -
     - 9.0, 0
     - 12.0, 0
   * - ``s_axi_*``, ``irq``
     - bus_clk
     - 8.0, 0
     - 8.0, 0
     - 12.0, 0
   * - ``ts_tod``, ``ts_pps``, ``ts_steer``
     - core_clk
     -
     - 3.5, 0
     - 12.0, 0
   * - ``scan_in``, ``scan_out``
     - bus_clk
     - 8.0, 0
     - 8.0, 0
     - 12.0, 0
   * - ``core_rst_n``, ``bus_rst_n``, ``smp_rst_n``, ``sec_rst_n``
     - none
     - asynchronous
     -
     - 12.0, 0
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     -
     - held at 1

In ``func`` the resets have no relation to any clock. Inside the block each
reset pin reaches its flops within 7.0 ns, and its hold check is dropped
because assertion is asynchronous. ``scan_en`` and ``test_mode`` are constants
in both modes, so their own paths into the block are not timed.

In release0's sign-off run every port path met its budget at all three
corners in both modes. The least slack listed at a port was 2.353 ns of setup
on ``ts_tod[63]`` at the slow corner and 0.057 ns of hold on ``s_axi_wstrb[1]``
at the fast corner, both in ``func`` (F2: 2.287 ns and 0.074 ns).

Clocks
------

.. list-table:: Clocks and their insertion delay in release0 (ns)
   :header-rows: 1
   :widths: 16 12 20 20 32

   * - clock
     - period
     - slow, earliest to latest sink
     - fast, earliest to latest sink
     - mean arrival, slow, typical and fast
   * - ``core_clk``
     - 7.2727
     - 2.270 to 3.335
     - 1.007 to 1.449
     - 2.598, 1.673, 1.147
   * - ``bus_clk``
     - 14.5454
     - 2.932 to 3.055
     - 1.233 to 1.295
     - 2.845, 1.775, 1.198
   * - ``smp_clk``
     - 24.4379
     - 2.638 to 2.791
     - 1.135 to 1.208
     - 2.532, 1.604, 1.095
   * - ``sec_clk``
     - 20.0
     - 2.326 to 2.870
     - 1.032 to 1.314
     - 2.445, 1.575, 1.089
   * - ``test_clk`` (shift, on all four pins)
     - 40.0
     - 2.270 to 3.335
     - 1.007 to 1.449
     - 2.591, 1.668, 1.143

The earliest and latest sinks come from ``scripts/check_clocks.tcl`` on
release0's final database, run by ``scripts/targets.sh`` with sign-off's
capacitance factors (1.12 at the slow corner, 0.88 at the fast). They include
the SRAM clock pins and the lockup latches, and carry the constraints' 1.05
late derate. The earliest and latest sinks at the typical corner have not been
measured. F2's trees were shallower (core_clk 2.064 to 2.860 ns at the slow
corner); from run F7 every clock pin sits on a tree of its own region between
the macros, which adds a level.

The mean arrival is sign-off's own figure for the same layout, taken midway
between early and late over the registers, without the SRAM macros. The port
budgets count from it, and the chip's tree should balance to it, treating each
clock pin as a sink with that insertion delay. All these figures assume a
``sg13g2_buf_2`` driving each clock pin, as the constraints do, so a weaker
driver makes them later.

At the slow corner every tree's latest sink is over the specification's
2.7 ns (core_clk 3.335 ns, bus_clk 3.055, sec_clk 2.870, smp_clk 2.791), and
core_clk's skew is 1.066 ns against 0.6 ns, as is the skew over all four trees
in shift. All are open. The fast corner meets every target.

The block times ``core_clk`` and ``bus_clk`` as one synchronous pair.
``bus_clk`` must be ``core_clk`` divided by two, with each of its rising edges
on a rising edge of ``core_clk`` at the pins. Inside the block the two trees'
mid-points are 0.191 ns apart at the slow corner and 0.035 ns at the fast
corner, within the 0.3 ns that the specification allows. Skew that the chip
adds between the two pins comes straight out of the hold slack of the paths
between the two domains. In release0's sign-off run the least hold slack listed
on those paths, leaving out the scan inputs and lockup latches, was 0.018 ns
from core_clk to bus_clk at the slow corner (``u_core_regs.irq_level`` to
``u_reg_axi.irq``; 0.056 ns at the fast corner) and 0.251 ns from bus_clk to
core_clk at the fast corner. The chip must therefore not let ``bus_clk`` arrive
later than ``core_clk`` at the pins by more than 0.018 ns, and not earlier by
more than 0.25 ns (F2: 0.14 ns either way). Sign-off lists only the worst path
at each endpoint, so the real margin may be smaller, and it has not been
measured with a skew applied. These figures were read from sign-off's timing
tables by the endpoint and start point names of the two domains
(``u_reg_axi`` and ``u_bus_reset`` for ``bus_clk``).

``smp_clk`` and ``sec_clk`` are asynchronous to the others and to each other,
and every crossing between them is synchronised inside the block. The chip
balances each of them only against its own registers that talk to the block.

The SRAM macros' fast timing view is characterised at 1.32 V and -55 C, and the
block's fast corner uses it with the standard cells at -40 C. The macros'
timing at every corner rests on the kit's models.

Resets
------

The four resets are active low, and each is asserted and released through a
two-flop synchroniser of its own clock, so every port changes only on its own
clock's edge. Any low pulse on a reset pin is a reset and must last at least
100 ns, which is four ``smp_clk`` periods rounded up. A domain takes its reset
only on its clock's edges, and the other domains learn of it through
synchronisers of their own clocks, so the 100 ns holds only while all four
clocks run. The resets may be
asserted alone or together and released in any order, so the chip needs no
sequencer. At power-up it can hold all four low until the clocks are stable and
then release them.

.. list-table:: One reset alone, as the chip sees it
   :header-rows: 1
   :widths: 16 14 70

   * - reset
     - released on
     - what the ports do
   * - ``core_rst_n``
     - core_clk
     - The AXI ready outputs fall at the fourth ``bus_clk`` edge after the
       reset pin falls and stay low; a beat taken before then is answered.
       ``ks_ready`` and every ``ks_room`` bit fall a few ``sec_clk`` edges
       later and stay low until the link has restarted every region, and
       samples are dropped. ``ts_tod`` restarts from zero, so ``ts_pps`` is high for the
       first 100 ms unless the host loads the time first.
   * - ``bus_rst_n``
     - bus_clk
     - The AXI slave and ``irq`` are reset and a transfer in progress is
       abandoned. The core and the time outputs run on.
   * - ``smp_rst_n``
     - smp_clk
     - Samples are dropped. The ring is emptied, every channel loses its
       valid bit and SMP_LOST is raised.
   * - ``sec_rst_n``
     - sec_clk
     - ``ks_ready`` and every ``ks_room`` bit stay low. Every channel loses its
       valid bit, and each region is restarted after release.

The Arran-TTR interface, section Resets, gives the full effect of each reset.

Keystream link
--------------

The security module feeds the keystream buffers over the south-edge link on its
own 50 MHz ``sec_clk``. A word moves on a rising ``sec_clk`` edge with
``ks_valid`` and ``ks_ready`` both high. ``ks_chan`` selects the channel (0 to
8), and values 9 to 15 are absent channels whose words are accepted, counted
and dropped. Chip *n* of a word is bit *n* of ``ks_data``, and a 0 bit means
+1.

``ks_ready`` and ``ks_room`` come from ``sec_clk`` registers. ``ks_room[c]`` is
high while channel *c* is enabled and its 80-word region holds at most 76
words, counting words accepted and not yet written. At most two words for one
channel can be in flight when its bit falls, so the rule for the security
module is to send only to channels whose ``ks_room`` bit is high. It must also
serve every channel that shows room, for example round robin, so that each
channel gets words at its own rate and none waits for another. A word sent to a
full region stalls the link. It waits in the skid buffer, ``ks_ready`` falls,
and no channel gets a word until the lane frees one.

The link has plenty in hand. At the nominal code rate a channel uses one word
every 3.13 us, so nine channels need about 2.9 million words a second, and a
region holds 250 us of chips. After either reset of the link, and while its
regions restart, ``ks_ready`` and every ``ks_room`` bit are low, and the
security module simply waits for them. Its wires to the block reach the pins at
x 400.7 to 639.9 um on the south edge, east of the keep-out.

Supply
------

The supply pins are 31 ``VDD`` and 31 ``VSS`` TopMetal2 straps. Each is 5.0 um
wide and runs horizontally across the core from x = 20.16 to 2,061.12 um. The
``VSS`` straps have their lower edges at y = 40.18 + 50k um and the ``VDD``
straps at y = 50.18 + 50k um (k = 0 to 30), so each pair is 5 um apart and the
next pair starts 35 um higher. Below them, 41 vertical TopMetal1 straps per net
(4 um wide, 50 um pitch), Metal5 stripes and Metal1 rails carry the supply to
the cells, and Metal5 stripes cross the SRAM macros' Metal4 pins.

TopMetal2 is the kit's top layer, so nothing can reach the block from above.
The chip's horizontal TopMetal2 straps land on the block's straps at the west
and east edges. Each continues one block strap at the same height and 5.0 um
width across the 20.16 um between the outline and the strap's end. Over the
block the chip uses no TopMetal1 or TopMetal2 of its own.

The kit's TM2.bR rule keeps TopMetal2 lines 5 um apart where either is wider
than 5 um and they run side by side for over 50 um. The straps of the block are
exactly 5.0 um wide, so the rule does not bind them, and our TopMetal2 check
found no miss among the 124 shapes of F2. A chip strap that lands at 5.0 um
keeps the rule too. If the chip widens a strap beside the block, it must widen
it away from its partner, since the pair is only 5 um apart. For example, a
chip ``VDD`` strap may grow upwards into the 35 um gap, to at most 35 um wide,
so that it stays 5 um from the next ``VSS`` strap.

The limit on static IR drop is 3% on each rail from the chip's supply to any
cell, and the drop of the chip's grid adds to the block's. In the sign-off run
on F2 the worst static drop inside the block was 0.086% (1.04 mV) on ``VDD``
and 0.066% (0.79 mV) on ``VSS``, at the workload's 113.9 mW, with ideal
supplies on the 31 pin straps of each net. That leaves 2.91% (35.0 mV at 1.20
V) on ``VDD`` and 2.93% on ``VSS`` to the chip's grid, up to the block's
straps. release0's sign-off run read 0.066% (0.80 mV) at 110.9 mW.

The sign-off figure holds each strap ideal along its whole length, while the
chip can feed the straps only at their ends. Our estimate from the kit's 0.0145
ohm per square is 5.9 ohm for one strap end to end and 0.19 ohm for the 31
straps of a net. With the workload's 95 mA drawn evenly along them, that gives
about 2.3 mV (0.19%) at the middle when the straps are fed from both ends, and
about 9 mV (0.75%) when they are fed from one end. This drop has not been
measured, and it falls in neither share, so the drop analysis of the chip
should take the block's straps in as part of its own grid.

The 113.9 mW is itself an estimate. It is the typical corner's power (1.20 V,
25 C) on the workload bench run, from activity without cell delays, so glitch
power is left out. The six SRAM macros add only 0.05 mW to it, from the kit's
scalar power tables.

Key-fuse keep-out
-----------------

The security module's key-fuse bank sits in the keep-out at the south-west
corner of the core, from (20.16, 22.68) to (400.16, 322.68) um. In F2 the block
has nothing there on Metal1 to Metal5: no cells, not even fill, no signal wires
and no supply metal. A placement blockage and routing obstructions on Metal1 to
Metal5 cover exactly that area. The block's grid crosses it only on TopMetal1
(8 straps per net) and TopMetal2 (6 straps per net), with the vias between
those two layers. The chip may therefore route Metal1 to Metal5 inside the
keep-out, and must keep off TopMetal1 and TopMetal2 there. Everywhere else over
the block every layer belongs to the block.

The keep-out is enclosed by the block's own wires, though. The router used the
strips between the core and the outline, and 26 of the block's nets run round
the keep-out in them. They run on Metal3 and Metal5 along the south edge (y
below 22.68 um) and on Metal2 and Metal4 along the west edge (x below 20.16
um). The fuse bank's wires can leave the keep-out only across those strips, on
vertical Metal2 or Metal4 to the south or horizontal Metal3 or Metal5 to the
west, where the LEF abstract leaves a track free. The floorplan did not reserve
the strips, so their use may change from one layout to the next.

Scan
----

Full scan uses eight chains, from ``scan_in[n]`` to ``scan_out[n]``. Each chain
starts and ends among the ``bus_clk`` flops beside the scan pins, and every
synchroniser is stitched as one unit in stage order. Wherever a chain passes
from one clock tree to another there is a lockup latch (``sg13g2_dllrq_1``),
open while the launching tree's clock is low.

.. list-table:: Scan chains in release0's final netlist
   :header-rows: 1
   :widths: 14 14 16 56

   * - chains
     - flops each
     - lockup latches each
     - trees in shift order
   * - 0
     - 1,599
     - 4
     - bus_clk, smp_clk, sec_clk, core_clk, bus_clk
   * - 1
     - 1,597
     - 2
     - bus_clk, core_clk, bus_clk
   * - 2, 4, 5, 6
     - 1,598
     - 2
     - bus_clk, core_clk, bus_clk
   * - 3, 7
     - 1,599
     - 2
     - bus_clk, core_clk, bus_clk

That is 12,786 scan flops and 18 lockup latches, so a load takes 1,599 shift
cycles. ``scripts/scan_shift.sh`` traced every chain in release0's final
netlist and shifted it bit-exact in simulation; the stitching follows the
placement, so the chain lengths move by a flop from one layout to the next
(F2: 1,598 and 1,599).

.. list-table:: Test settings
   :header-rows: 1
   :widths: 22 39 39

   * - pin
     - shift
     - capture
   * - ``scan_en``
     - 1
     - 0
   * - ``test_mode``
     - 1, which opens every clock gate and takes the resets past their
       synchronisers
     - 1
   * - four clock pins
     - one 25 MHz test clock (40 ns) on all four
     - the same test clock
   * - four resets
     - held high, since they reach the flops directly
     - driven by the patterns like any input

In ``func`` both ``scan_en`` and ``test_mode`` are held at 0. Since both are
constants in the constraints, the delay from ``scan_en`` to the flops is not
timed, and the test program should let it settle with the clock stopped before
the first edge after each change.

The shift constraints time the four clock pins in phase. Every hop between
trees passes a lockup latch and had over 16 ns of setup and 20 ns of hold slack
at every corner in F2, so skew between the pins does not disturb shifting.
Capture has no constraints of its own and was not timed. In the shift timing
the functional paths between trees, which a capture uses, had as little as
0.023 ns of hold slack at the fast corner (from ``smp_clk`` into a ``core_clk``
synchroniser). Captures into the synchronisers' first stages should therefore
be masked in the patterns unless the chip's skew between the clock pins is
known to stay below that (this paragraph's figures are F2's). One open item
touches shift. In release0, 21, 18 and 63 endpoints miss hold in shift at the
slow, typical and fast corners, by up to 0.160 ns: lane 1's keystream buffer
address pins and register-block scan inputs.

SRAM test pins
--------------

The SRAM wrappers tie every BIST input of the six macros off, so no BIST or
memory test pin reaches the block's ports.

.. list-table:: SRAM pins tied in the wrappers
   :header-rows: 1
   :widths: 34 33 33

   * - pins
     - two-port macros (sample ring, keystream buffers)
     - single-port macros (history, holdover log)
   * - ``A_BIST_*``, ``B_BIST_*`` (enable, clock, selects, address, data,
       mask)
     - 0
     - 0 (port A only)
   * - ``A_DLY``, ``B_DLY``
     - 1, as the macro's datasheet asks
     - 1 (port A only)
   * - ``A_BM``
     - all ones
     - all ones
   * - port A read enable, port B write enable, ``B_DIN``, ``B_BM``
     - 0, since port A only writes and port B only reads
     -

The memory test of the chip therefore cannot reach these macros. The host can
read the measurement history and the holdover log over AXI (Arran-TTR
interface, section Register map) but cannot write them, and it cannot read the
sample ring or the keystream buffers, so those four macros are exercised only
through the block's function. The macros are not in any scan chain. Sign-off's
DRC and LVS treat them as the kit's black boxes and do not check inside them.

Views
-----

``make views`` writes the hand-off views from the final database into
``build/views``. Their scripts are new, and no set of views has yet been built
from a signed-off layout.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - view
     - one for each
   * - GDS
     - block
   * - gate-level netlist, with a scan description beside it
     - block
   * - SDC
     - mode (``func``, ``shift``)
   * - SPEF
     - corner (slow, typical, fast)
   * - LEF abstract
     - block
   * - Liberty
     - corner (slow, typical, fast)
   * - hold-buffer report
     - block
