Release 1.3, the capacitance splits and release 1.4
===================================================

This record follows "Release 1.2 and the ECO finishing round". Release 1.3
is the release run of the flow with the finishing round (f8f's layout).
The finishing round's capacitance splits are then mended (trial fin5), and
release 1.4 is the release run of that flow.

Release run release3: F8 with the finishing round (f8f)
-------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of
``20d3016``, whose build folder held copies of the base build's stage
results and checksums through the finishing round (run fin4's). Those
were taken by their input checksums, so the run went from GDS through
the whole ``signoff`` run, our own checks and the views, in 96 minutes
(03:54 to 05:30, with trial fin5 beside it on 6 threads).

Its verdict is SIGNOFF OPEN: 29 checks pass, and only electrical is open,
under its pending row. Its timing equals f8f's within 1 ps:

- setup, func: +0.062 ns slow, +2.761 typical, +3.086 fast; shift
  +10.81, +12.47, +13.37 ns;
- hold, func: +0.047, +0.022, +0.002 ns; shift +0.047, +0.022, +0.002 ns
  (fast corner: ``offset_residual[31]`` to a filter residual register);
- electrical: no slew miss; 3 capacitance pins at the slow corner
  (``place28734/X`` 379.2 fF, a register-block output 321.0 fF,
  ``place30756/X`` 305.3 fF) and ``place28734/X`` at typical (340.6 fF)
  and fast (302.1 fF);
- IR drop 0.066% (VSS) and 0.061% (VDD) at 111.0 mW;
- the clocks check, DRC, LVS, routing, antennas, the gate-level bench,
  equivalence and the rest pass.

Own checks: 6 passed, 1 failed, the clock targets at the slow corner as
before (core_clk 2.269 to 3.340 ns, skew 1.071 ns; bus_clk 3.055 ns;
sec_clk 2.330 to 3.051 ns, skew 0.721 ns; smp_clk 2.791 ns; core_clk to
bus_clk 0.189 ns slow and 0.035 ns fast). Hold buffers 1.56% (1,635
cells): crossings 0.18%, macro pins 0.62%, scan hops 0.62%, ports 0.07%,
other 0.08%. The views passed, the Liberty comparison with 0 failures over
10,812 figures.

Why the splits left three capacitance pins
------------------------------------------

The record of release 1.2 put ``place28734``'s worse figure after its
split (355.3 to 379.2 fF) down to the driver still seeing half the wire.
That reading was wrong. Read on fin4's database, each of the three nets
still ran to the far end of the block part that it serves, because of an
antenna diode:

- ``net28734`` (``place28734``, an sg13g2_buf_1 at x 814, y 1,045 um):
  its loads were an sg13g2_nand3_1 57 um away and
  ``u_rx_front.enable_to_link[4]`` at y 395 um, with ``ANTENNA_236``
  beside that register. The split moved the register to the new buffer
  and left the diode on the driver's net, 635 um away;
- ``carrier_rate[6]`` (a register-block byte register): ``ANTENNA_158``
  at y 1,049 um stood beside an sg13g2_a22oi_1 that the split moved, and
  stayed on the register's net;
- ``net30756`` (``place30756``, an sg13g2_buf_1 north of the history
  macro): five of its eight loads lie within 100 um of the driver and
  three south of the macro, 236 to 278 um away; the net was left unsplit,
  since it is at the macro's west end.

The split code left every antenna diode on the driver's net, so the
driver's wire stayed as long as before.

The finishing round from ``1d8f302`` mends both:

- each antenna diode goes with the load nearest to it;
- a net at the history macro's west end whose driver stands outside that
  corner has the loads within half the farthest load's distance moved to
  a buffer beside the driver. The new buffer then stands where the driver
  does, not at the corner.

Trial fin5 ran that script (``make eco-finish NUM_CORES=6`` and ``make
gds``, in a copy of the base build, 04:00 to 05:13). It made the same
slew, setup and hold edits as fin4. The counter now reads 11 nets with a
miss, 11 edited, 0 left. The round's capacitance edits were:

- ``net28734``: the register and its diode moved to a buffer at x 797,
  y 720 um. The driver's net went from 311.3 to 184.4 fF of extracted
  capacitance, and the buffer's net is 75.1 fF;
- ``carrier_rate[6]``: two loads and ``ANTENNA_158`` moved to a buffer;
- ``code_rate[35]``: split as in fin4;
- ``net30756``: its five near loads moved to a buffer beside the driver.
  The driver's net went from 253.8 to 233.2 fF of extracted capacitance.

168 nets were routed again. Markers after passes 0 to 6 were 721, 144,
140, 11, 10, 10 and 0 (detailed routing 37 min on 6 threads), with no
antenna violation. The stage's own
report on its extraction: setup +0.062 ns, hold +0.002 ns, and no slew or
capacitance miss.

``signoff run --only slack,electrical,clocks -j 6 --out
build/signoff_fin5`` on its GDS (8 min), not a release run:

.. list-table:: The capacitance splits on F8, sign-off's timing checks
   :header-rows: 1

   * - figure
     - release3 (fin4)
     - fin5
   * - setup, func (slow, typical, fast)
     - +0.062, +2.761, +3.086 ns
     - +0.062, +2.760, +3.087 ns
   * - setup, shift
     - +10.81, +12.47, +13.37 ns
     - +10.81, +12.47, +13.37 ns
   * - hold, func and shift (slow, typical, fast)
     - +0.047, +0.022, +0.002 ns
     - +0.047, +0.022, +0.002 ns
   * - slew, slow corner
     - none over (worst 2.497 ns of 2.507)
     - none over (worst 2.497 ns of 2.507)
   * - capacitance
     - 3 pins slow (worst 379.2 fF), 1 typical, 1 fast
     - none over; worst 297.3 fF at the slow corner (a register-block byte
       register's output)
   * - clocks check
     - pass
     - pass, 19 of 19 items

The electrical check's only failed item was "nothing fails under the
pending row arran_ttr:electrical: remove the row", so the row is gone.
The margins are thin: 2.7 fF on capacitance, 10 ps on slew and 1.7 ps on
hold at the fast corner.

The comment at the head of ``flow/eco_finish.tcl`` still says that a net
at the history macro's corner "is not split either". It was left as fin5
ran it, since editing it would change the stage's input checksum, and the
stage would have to run again. The comment on the capacitance edits gives
the rule as it now stands.

Release run release4: F8 with the mended finishing round (fin5)
---------------------------------------------------------------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` from a clean clone of
``1d8f302``, whose build folder held copies of the base build's stage
results and checksums through the finishing round (trial fin5's, copied
into the base build, since its script is the one committed). Those were
taken by their input checksums, so the run went from GDS through the whole
``signoff`` run (about 50 min on 8 threads), our own checks and the
views, in 99 minutes (05:24 to 07:03).

Its verdict is ``SIGNOFF PASS arran_ttr: 30 passed; not applicable:
frozen, rebuilt, levels, record``. Its timing equals fin5's:

- setup, func: +0.062 ns slow (``u_core_regs.write_bytes[1]`` to the
  clock gate copy of a register-block byte), +2.760 typical, +3.087 fast;
  shift +10.81, +12.47, +13.37 ns;
- hold, func: +0.047, +0.022, +0.002 ns; shift +0.047, +0.022, +0.002 ns;
- electrical: no pin over its limit at any corner (worst capacitance
  297.3 fF of 300, worst slew 2.497 ns of 2.507 at the slow corner);
- clocks: 19 of 19 items, register clock pins at 129.2 ps at worst at the
  typical corner;
- IR drop 0.066% (VSS) and 0.061% (VDD) at 111.0 mW;
- DRC (without the kit's extra rules, which the configuration leaves out
  above 10,000 cells, and without the density rules), LVS, routing,
  antennas, the gate-level bench, equivalence, the RTL comparison,
  mutants, coverage, faults and goals pass.

The bench's figure ``rtl_simulation_s``, which adds up the runs' CPU
time, read 39.76 s in this run and 36.7 s in release3, each with other runs
beside it (here the view faults of release3 on two threads; there trial
fin5). It stays under 40 s, but only just. CI runs the bench alone; the
whole bench step took 28 s in its last rehearsal.

Own checks: 6 passed, 1 failed, the clock targets at the slow corner
(core_clk 2.270 to 3.342 ns, skew 1.072 ns; bus_clk 3.055 ns; sec_clk
2.330 to 3.051 ns, skew 0.721 ns; smp_clk 2.791 ns; skew across the four
trees in shift 1.072 ns), which stay pending; the fast corner meets every
target (core_clk 1.007 to 1.452 ns, skew 0.445 ns), and core_clk and
bus_clk lie 0.188 ns apart at the slow corner and 0.034 ns at the fast.
TopMetal2 spacing, the plan check (with its listed band misses), the scan
shift through all 8 chains and the four-state check pass. Hold buffers
1.56% (1,635 cells): crossings 0.18%, macro pins 0.62%, scan hops 0.62%,
ports 0.07%, other 0.08%; none on an SRAM read path or the lane
accumulator loop (excerpt ``runs/hold_buffers_release4.txt``). The views
passed, the Liberty comparison with 0 failures over 10,812 figures.

``runs/signoff.csv`` is from this run.

The release bars: ``signoff run signoff/arran_ttr.toml --release -j 6
--out build/signoff_release`` in the same clone and build folder, after
the run above had written ``runs/signoff.csv`` and beside its own checks
and views (06:31 to 07:36), ended ``SIGNOFF PASS arran_ttr: 31 passed;
not applicable: frozen, rebuilt, levels``; its record check compared 17
figures with ``runs/signoff.csv`` and passed. Its bench note read 46 s of
runs in all, with our own checks and the views beside it.

Where the finishing round's time goes
-------------------------------------

Read from fin5's log (6 threads, about 60 minutes from the shift list to
the last report):

- pin access over the whole design (46,999 pin groups) took 10.5 minutes
  before the router's first pass, though only 168 nets were to be routed;
- detailed routing took 36.6 minutes. Passes 0 and 1 took 6.8 and
  7.5 minutes, passes 2 to 5 about 6 minutes together, and pass 6, which
  cleared the last 10 markers, 16.5 minutes;
- the rest was reading the database and extraction, the edits, fill, the
  extraction after and the two reports.

The repair rounds pay the same pin access and first passes each time. A
shorter stage therefore needs fewer router sessions, or fewer passes
spent on the last markers, more than fewer edits. This has not been
tried.
