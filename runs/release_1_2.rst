Release 1.2 and the ECO finishing round
=======================================

This record follows "Release 1.0 and the ECO stage on F8". Release 1.2 is
the release run of the two-round ECO stage (run e5) on F8's routed
layout. The finishing round is a third ECO step, made for what the two
repair rounds left.

Release run release2: F8 with the two-round ECO stage (e5)
----------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of
``62c4bc5``, whose build folder held copies of the base build's stage
results and checksums through the ECO stage (run e5's). Those were taken
by their input checksums, so the run went straight to GDS, the whole
``signoff`` run (49 min on 8 threads), our own checks and the views, in
105 minutes.

Its verdict is SIGNOFF OPEN: 28 checks pass, and slack and electrical are
open under their pending rows. Every figure of sign-off's timing equals
that of f8e5, which ran the same database through ``signoff --only
slack,electrical,clocks``:

.. list-table:: Release runs on F8
   :header-rows: 1

   * - figure
     - release1 (e3, one round)
     - release2 (e5, two rounds)
   * - setup, func (slow, typical, fast)
     - -0.313 (17 endpoints), +2.688, +3.086 ns
     - -0.104 (3 endpoints), +2.634, +3.087 ns
   * - setup, shift
     - +10.81, +12.47, +13.37 ns
     - +10.81, +12.47, +13.37 ns
   * - hold, func
     - +0.001, -0.003, -0.016 ns
     - -0.002, -0.005, -0.013 ns
   * - hold, shift
     - -0.015, -0.003, -0.032 ns
     - -0.014, -0.005, -0.031 ns
   * - slew and capacitance, slow corner
     - 20 and 4 pins
     - 20 and 4 pins (worst ``_169885_``'s net, 3.311 ns)
   * - hold buffers
     - 1.52% (1,560 cells)
     - 1.52% (1,563 cells)
   * - clock insertion, slow corner
     - core_clk 3.337 ns (skew 1.067), sec_clk 3.051 (skew 0.723)
     - core_clk 3.341 ns (skew 1.071), sec_clk 3.051 (skew 0.721)
   * - IR drop, power
     - 0.066%, 111.0 mW
     - 0.066%, 111.0 mW

The worst setup path runs from lane 2's reader channel register
``lane_channel[0]`` to ``s2_carrier_low[15]`` through a fanout tree whose
buffers drive up to 309 fF (``fanout35230``, an sg13g2_buf_2, at a
0.572 ns slew, and ``place23995``, an sg13g2_buf_4). Its nets lie inside
the history macro's kept corner, so the second round did not size them.

Own checks: 6 passed, 1 failed (the clock targets, every tree over 2.7 ns
at the slow corner as before; core_clk and bus_clk 0.188 ns apart). The
views passed, the Liberty comparison with 0 failures over 10,812 figures.
``runs/signoff.csv`` is from this run, and the hold-buffer excerpt is
``runs/hold_buffers_release2.txt``.

Why repair left the electrical misses
-------------------------------------

The filter net of ``_169885_`` was released from the keep in round 2 and
still kept its 3.31 ns. Read on round 2's result with its extraction: the
driver is an sg13g2_o21ai_1, of which the kit has no larger size, and the
net carries 219.8 fF to one sg13g2_a22oi_1 430 um away and an antenna
diode. ``repair_design`` found 9 slew violations and inserted 3 buffers,
none on this net: it buffers by the Steiner estimate of the net, which
misses the routed detour and the diode, and by that estimate the net
meets its limit. The other misses are alike: single-drive complex gates
(sg13g2_a22oi_1, sg13g2_nand4_1) on long nets, an sg13g2_buf_1 driving
seven fanout buffers, and two register outputs and two sg13g2_buf_1 over
300 fF.

The ECO finishing round
-----------------------

The finishing round (``make eco-finish``, ``flow/eco_finish.tcl`` with
``flow/eco_lib.tcl``) runs after the two repair rounds, on the second
round's database and extraction, and makes a few edits by rule instead of
another repair:

- slew: a weak sg13g2_buf or sg13g2_inv is sized to its _8 form; any other
  driver gets an sg13g2_buf_8 beside it that takes all its loads;
- capacitance: the farther half of the loads moves to an sg13g2_buf_8
  halfway between the driver and their centre, which halves the wire that
  the driver sees;
- setup: ``repair_timing -sequence sizeup`` with a 0.05 ns margin;
- hold: every endpoint under 0.03 ns, in ``func`` by the session's own
  timing and in ``shift`` from a list that a session with the ``shift``
  SDC writes first, gets one delay cell before its pin (sg13g2_buf_1 up to
  0.05 ns wanted, then sg13g2_dlygate4sd1_1, sd2 and sd3), where func setup
  at that pin has four times the added delay to spare. This is the form
  of the ``shift`` hold repair that the sh1 trial asked for: it adds
  delay at the failing pins alone and checks each against func setup.

Nets that cross the history macro's row or reach within 80 um of its west
end are edited only for a miss: setup sizing leaves them alone, and a hold
endpoint there gets a cell only if it fails. The first run without that
rule (6 threads beside release2, stopped) routed 210 nets again, and its
markers stalled at 123 after pass 7 (1,771, 354, 324, 189, 158, 137, 123,
123), most of them at that corner, where the repair rounds had ended
clean.

The second run, with the rule, made the same electrical and setup edits
and 72 of the 80 hold cells (8 endpoints at the corner met and were left):

- 11 nets with a slew or capacitance miss: six buffers beside their
  drivers (``_169885_``'s sg13g2_o21ai_1 among them), one sg13g2_buf_1
  sized to sg13g2_buf_8, and four nets split;
- setup: -0.104 to +0.072 ns by the session's estimates, with one resize;
- hold: +0.024 ns in func by the session's estimates after the cells;
- 168 nets routed again. Markers 955, 175, 149, 25, 23, 23, 3, 3, 2 after
  passes 0 to 8, and 2 from there to pass 16: two shorts between
  ``_120698_``, an unchanged filter net that crosses the history macro,
  and the macro's VDD pin on Metal4 at its north edge. The stage stopped
  there, without a database.

From there the route step gives markers that stay to the last pass one
more try: their signal nets lose their wires, get new guides from an
incremental global route, and are routed again. The third run (8 threads)
repeated the second one's edits and markers to pass 16, then routed
``_120698_`` again: 21 markers, then 4 from the second pass, now shorts to
the macro's VSS pin at x 1,287 um. It was stopped. The net runs straight across the macro's row (an
sg13g2_nand4_1 at y 637 um to an sg13g2_mux2_1 at y 795 um, x 1,340 um),
and both sets of shorts lie on Metal4 inside the macro's north edge, where
its supply pins stand. The markers of passes 2 to 4 at that corner were
on the net of ``place30756``'s split (an sg13g2_buf_1 at 305 fF), whose
new buffer stood there. So from the fourth run a net near the corner is
not split, and that run's routing ended clean.

The fourth run (``dda1299``'s script, ``make eco-finish NUM_CORES=14``,
38 minutes) left ``place30756``'s net unsplit and made the other edits:
five buffers beside their drivers and one resize for slew, three splits
for capacitance, one setup resize, and 72 hold cells. Its counter reads 11
nets edited, the one left among them. 166 nets were routed again, with
markers 782, 136, 133, 11, 10, 10 and 0 after passes 0 to 6, and no
antenna violation. The stage's own report on its extraction: setup
+0.062 ns in func, hold +0.002 ns in both modes, no slew miss, and 3
capacitance pins.

Sign-off's timing on it (f8f): ``make gds`` in the base build (10 min) and
``signoff run --only slack,electrical,clocks -j 14`` (7 min). It is not a
release run and is not recorded in ``runs/signoff.csv``.

.. list-table:: The finishing round on F8, sign-off's timing checks
   :header-rows: 1

   * - figure
     - release2 (e5)
     - f8f (e5 and the finishing round)
   * - setup, func (slow, typical, fast)
     - -0.104 (3 endpoints), +2.634, +3.087 ns
     - +0.062, +2.761, +3.086 ns
   * - setup, shift
     - +10.81, +12.47, +13.37 ns
     - +10.81, +12.47, +13.37 ns
   * - hold, func
     - -0.002, -0.005, -0.013 ns
     - +0.047, +0.022, +0.002 ns
   * - hold, shift
     - -0.014, -0.005, -0.031 ns
     - +0.047, +0.022, +0.002 ns
   * - slew, slow corner
     - 20 pins (worst 3.311 ns)
     - none
   * - capacitance over 300 fF
     - 4 pins slow, 1 typical
     - 3 pins slow (``place28734/X`` 379.2 fF, a register output 321.0 fF,
       ``place30756/X`` 305.3 fF), 1 typical (340.6 fF), 1 fast (302.1 fF)
   * - clocks check
     - pass
     - pass, 19 of 19 items

``scripts/check_hold_buffers.tcl``, which now also counts the finishing
round's cells (named ``arran_finish_hold_N``, most of them sg13g2_buf_1 or
sg13g2_dlygate4sd1_1), reads 1.56% of standard-cell area on f8f's final
database: 1,635 cells, crossings 0.18%, macro pins 0.62%, scan hops
0.62%, ports 0.07%, other 0.08%. The targets script's clock checks and the
views were not run on f8f.

The slack check's one failed item is "nothing fails under the pending row
arran_ttr:slack: remove the row", so the row is gone and the finishing
round is in the flow by default (``ECO_FINISH ?= 1``).

The split of ``place28734``'s net made its capacitance worse, 355.3 to
379.2 fF: the net has two loads, so the far one moved to an sg13g2_buf_8
halfway along, and the driver still sees half the wire, the near load's
branch and a larger input. Cutting such a net needs the buffer nearer the
driver, or the driver itself moved; that is the next step for the three
pins.

``flow/eco.tcl`` keeps its own copies of the reading and routing steps
that ``flow/eco_lib.tcl`` now holds. Merging them changes the ECO stage's
inputs, and with them its 112-minute run, so it waits for that stage's
next run.
