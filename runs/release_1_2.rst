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
