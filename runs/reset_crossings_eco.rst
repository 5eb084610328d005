The reset and crossing ECO
==========================

A review of the signed-off block (rows C1 to C4 of the design review) found
that an event crossing could lose events while its receiver's clock was
stopped, and that a raw reset reached registers and ports of other domains
between clock edges. The block is laid out, so the mend is a functional ECO:
``eco/reset_crossings.patch`` changes the RTL, the bench and the constraints'
comments in a copy (``make eco-src``), the copy is synthesised with the
base's settings (``make eco-synth``), and ``make eco-functional`` copies the
changed logic into the base's routed layout before the base's repair rounds
run on it as the ``eco`` variant. This record covers the mend and its checks
on the synthesised netlists and on the base's tree database, and the
functional stage on the routed base (run eco7). The repair rounds, GDS and the
ECO's sign-off run have not been made.

The mend
--------

Resets are asserted as they are released, through the two-flop synchroniser
of the domain's own clock, so no register changes between its clock's edges.
The AXI readies become plain registers, and the two extra synchronisers that
gated the readies and the link's outputs with the raw core reset are gone.
The overflow and lost-tick toggles change again only after the core returns
the value that it took, and events in between are held; the tick waits for
its own acknowledge and a tick that finds it missing is reported as lost.
The link takes no keystream word while 12 dropped words are uncounted by the
core. In the clock filter, an epoch strobe that restarts a timer walk in the
walk's update cycle now also cancels that update (review row C5): before, the
update stood, so the strobe walk widened GATE a second time and HOLD_COUNT grew
with no record of the timer walk. A strobe that cancels a timer walk, up to
its update cycle, also keeps the length at the walk before it among the two
that the holdover timer keeps (row C6): before, the cancelled timer walk
shifted them, and after ``EPOCH_LEN`` was shortened just after a walk the timer
walked on the shorter length in the next epoch. The patched synthesis has 12,803 flip-flops against the base's 12,786
(25 new, 8 removed).

Checks that fail before the mend and pass after it
--------------------------------------------------

Sign-off's crossings check, with the configuration's reset entry narrowed to
the four reset synchronisers' first stages, run on each synthesised netlist
(``signoff run --only crossings`` on ``1_synth.odb``):

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - netlist
     - result
   * - frozen RTL (base synthesis)
     - FAIL, 9 crossings with no entry: each raw reset to its own
       synchroniser's second stage (an asynchronous clear), and
       ``core_rst_n`` to ``u_core_reset_link`` and
       ``u_reg_axi.u_core_reset``
   * - patched RTL (eco synthesis)
     - PASS, 10 of 10 items, 87 s

The check does not trace through a register's asynchronous clear, so it does
not see C4's paths (a core register sampling a bus register that the bus
reset clears). ``scripts/check_resets.tcl`` stands for that: each raw reset
may reach only the data input of its own domain's first synchroniser stage.
On the base synthesis it reports 16 failures (for example ``core_rst_n
reaches u_reg_axi.u_core_reset.stage1$_DFF_PN0_/RESET_B``); on the patched
synthesis it passes. It runs in ``make signoff``, and a planted fault (the raw
core reset on ``u_reg_axi.awready_held``'s clear) is listed under
``[[fault]]``.

The bench's new checks, in existing runs (12 runs, the limit):

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - run
     - check
     - on the frozen RTL
   * - overflow
     - stalls of core_clk and bus_clk that drop 15 and 16 words: RING_OVERFLOW
       and SMP_LOST set, CHAN_VALID 0; a 28 us stall over two epoch ends at
       EPOCH_LEN 1,024: SMP_LOST, no RING_OVERFLOW, CHAN_VALID 0
     - ``R1: overflow while core_clk is stopped: IRQ_STATUS 00 after a stall
       that dropped 16 words (RING_PEAK 256)``; with the R1 stalls left out,
       ``IRQ_STATUS 01 after a stall over two epoch ends``
   * - keystream
     - 24 words for a disabled channel during a 3 us stall, all counted
     - ``register 028 reads 00000166, expected 00000176``
   * - resets_alone, resets_min, epoch_resets
     - every AXI ready and valid, ``ks_ready`` and ``ks_room`` change only at
       their clock's rising edge; 16 core resets 3 or 10 ns after a bus_clk
       edge during a write or read, every beat taken answered
     - ``AXI ready or valid output changed 1.000 ns after a bus_clk edge``,
       ``ks_ready ... changed 15.431 ns after a sec_clk edge``
   * - holdover
     - in holdover below GATE_MAX (MIN_CHANNELS 15, EPOCH_LEN 1,024), an
       epoch strobe placed by a pause of smp_clk in each cycle from one
       before a timer walk to its end; after each walk GATE, HOLD_COUNT, the
       records and STATUS. Strobes in cycles 1 to 21 cancel the timer walk,
       those in 22 to 24 follow its record
     - without the clock filter's mend: ``R3: gate widening: holdover record
       gate 00280000, model 00270000`` at cycle 21 (the sweep's own check,
       with that one switched off in a scratch copy: ``cycle 21: GATE
       00280000 after 00260000 with 0 timer records``)

All twelve runs pass on the patched RTL (``make bench`` at ``d1bdd77``: 18 of
18 items, ``rtl_simulation_s`` 33.4 s beside a 12-thread routing run; the
holdover run takes 6.0 s, about 2 s more than without the strobe sweep). The "no transfer in reset" checks
now allow a port four edges of its own clock to close, since the readies fall
at the fourth ``bus_clk`` edge. Two faults of the bench showed on the way:
the time-scale check looped without advancing time when the first judged
cycles were not yet in reset (it now counts such a cycle), and Verilator
5.046 folded a counter read after nested loops that hold a ``fork ...
join_none`` to its value before the loops (the task now keeps a queue).

Mutants on the patched RTL (``signoff run --only coverage,mutants`` at
``d1bdd77``): 29 of 30 caught, 17 of 20 in control, lines 99.5% and branches
97.9%. The survivors are a missing reset on a keystream read-count
synchroniser's first stage, on a sample reader lane flag and on a lane's
code-phase carry flag, and an inverted ``pending`` in the measurement store,
the four that the verification plan lists; none is in the mended logic, but
few of the sampled mutants touch it.

The engine on the base's tree database
--------------------------------------

``eco/cones.py`` compares the patched synthesis with a netlist written from a
layout database at 27,960 sinks (register data and clear pins, clock gate
inputs, macro inputs, output ports), by 2,048 random vectors and, where a
cone has at most 16 inputs, every input pattern; a sink whose cone reads other
boundary signals counts as changed too. On ``4_cts.odb``:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - step
     - result
   * - comparison (44 s)
     - 183 sinks differ; 25 new, 8 removed and 46 renamed registers
   * - edits (``eco/apply.tcl``, 10 s)
     - 436 cells added (8 ties), 244 removed (236 swept), 208 pins
       reconnected; 25 registers clocked from the nearest leaf of their
       tree and stitched into the chains, 13 flops moved between chains;
       chains of 1,600 to 1,602 flops
   * - legalisation (5 s)
     - new cells moved 4.4 um on average; no cell that was there before
       moved
   * - nets that the routing would take again
     - 1,047
   * - re-comparison (``--expect-none``)
     - no sink differs
   * - planted faults
     - a data pin left unconnected: reported (exit 1); an output port left
       unconnected: the edits stop on the register that still drives it

The base was rebuilt from an empty build folder with the landed scripts, at
the thread counts of run F8's stages: floorplan 1.6 min, global placement
9.3 min, detailed placement 4.6 min, clock tree 13.5 min (12 threads), global
route and its repair 26.7 min (12 threads), detailed routing with two antenna
rounds 4 h 3 min (14 threads), ending with no marker and no antenna
violation. Whether that layout equals F8's was not checked, since F8's
database was not at hand.

``make eco-functional NUM_CORES=14`` then ran on that routed layout (run
eco1). The comparison found the same 183 sinks, and the edits added 436
cells and removed 254 (among them 10 antenna diodes left on dead nets), with
the chains at 1,600 to 1,602 flops; legalisation changed no wire length to
speak of (delta HPWL 0%). Detailed routing of the 1,047 changed nets left
5,644, 1,560, 1,581, 542 and 466 markers after passes 0 to 4, about two
minutes a pass, and was stopped in pass 5 at the end of the session.

Routing the changed nets on the routed base
-------------------------------------------

Run eco2 repeated eco1 at ``3beddd1`` on the same build (14 threads) and
gave the same markers pass for pass, down to 457 after pass 16. All of them
lay over a macro: 184 over lane 0's keystream buffer, 158 over the sample
ring and 85 over the holdover log in the report written after pass 16,
nearly all shorts between a signal wire
on Metal4 and the macro's Metal4 supply pins, on 17 nets. Routing those 17
nets again (the stage's last try) made it worse, 895 markers after its
sixteen passes, and the run was stopped.

Probes on the same edits, each a copy of the stage up to its global route,
found the cause:

- the 17 nets are existing nets to which the edits added a pin on the far
  side of a macro (for example a new NAND above lane 0's buffer, whose other
  pins are 270 um below it);
- the stage marks an existing changed net by taking one pin off and putting
  it back inside the incremental global route. That route re-routed only
  the 436 nets made by the edits (``rerouting 436 nets``); the 611 existing
  ones kept their old guides, which do not reach the added pins, so detailed
  routing went straight across the macro;
- a routing adjustment or a Metal4 obstruction over the macros changed
  nothing in that route, since those nets were not routed at all;
- making every changed net again, as the stage already did for new nets,
  had the route take all 1,047 (``rerouting 1047 nets``, 1,314 routed with
  the unchanged nets it moved), and their guides reach every pin.

The base was routed by a full global route, which drew no Metal4 wire
across any macro (a count over the base's 42,632 Metal4 segments found
none). The repair rounds kept their old marking then, since their edits add
pins beside the old ones and release 1.4's rounds ended with no marker; run
eco8 showed that they too can add a pin far from a net's guides (section "The
repair rounds on the ECO layout").

Run eco3 (``fa2c3cd``: the stage makes every changed net again, 14
threads) routed the 1,047 changed nets and 267 unchanged nets that the
global route moved. Detailed routing left 10,582, 2,690, 2,512, 1,330,
1,214, 1,159, 1,027, 1,025, 991, 987, 915 and 876 markers after passes 0 to
11, with nothing left over the macros' middles: the markers in the report written after pass 6 lie at
the ring's east end (x 700 to 750 um, 628 of the report's 1,027) and the
history macro's west end (x 1,200 to 1,300 um, 378), where vertical wires go round the macro
rows, the channels that were already the fullest in the base's routing.
The passes took 7 to 9 minutes on about two busy threads, since the markers
sit in few places. The run was stopped in pass 12 at the end of the session,
so the stage still has no result.

A trial (side1, not routed) placed each new cell at whichever of its mean
and the points it connects to gives the shortest wire once a vertical wire
has to go round a macro: it moved 317 of the 436 cells off their mean and cut
the half-perimeter wire of the 908 nets with a new cell from 108.3 to
97.0 mm. The stage now places new cells that way.

With the clock filter's mend in the patch, the comparison first listed 414
changed sinks and 2,151 cells to copy. Synthesis had merged the filter's
``centre`` and ``mean`` registers, under ``mean`` in the base and under
``centre`` in the patched netlist, and since the mend changes their D input
the comparison no longer paired them by function: 32 registers came out as
new, 32 as removed, and every adder reading them was copied. The comparison
now pairs registers that are left over by clock, scope and bit index where
that is unique on both sides, which gives 285 changed sinks and 798 cells
(310 sinks and 806 cells in the stage's own count).

Runs on that patch (``make eco-functional``):

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - run
     - change
     - result
   * - eco4
     - ``608059c``, ``4300019``: changed nets made again only where a pin
       lies outside their old guides (1,501 of 1,792, against all 1,047 in
       eco3), new cells placed as in side1; 12 threads
     - global route moved 108 unchanged nets (267 in eco3); markers 9,023,
       2,842, 2,635, 680, 525, 472, 466, 461, 447 after passes 0 to 8, 459
       of the 466 after pass 6 at four macro corners (the ring's south-east
       and north-east, the history macro's north-west and south-west);
       stopped, since a stopped run kept nothing
   * - cornerA (trial)
     - those four corners given half their global-route capacity on Metal2
       to Metal5
     - global route failed, ``GRT-0232 Routing congestion too high``: the
       existing wires already fill more than that
   * - eco5
     - ``4a9f9b4``: the stage keeps its database after global route and
       after each call of eight passes, and resumes from it
     - first call as eco4 (447); the second call started its passes afresh
       and stood at 895, 895, 894, 883; stopped
   * - cornerB (trial)
     - the four corners given 30% less capacity, and the incremental global
       route allowed to leave overflow rather than move unchanged nets
       (6 threads)
     - no unchanged net moved; markers 5,724, 1,857, 1,825, 120, 16, 6, 6, 0
       after passes 0 to 7, 32 minutes of detailed routing
   * - eco6
     - ``04c1791``: cornerB's settings in the stage, 6 threads
     - stopped in its first call once cornerB's antenna round had failed:
       ``repair_antennas`` inserted diodes and routed their nets again with
       the global router's own setting, which marked the guides congested,
       and detailed routing refused them (``DRT-0352 Input route guides are
       congested``)
   * - antB (trial)
     - ``06e1d24``: the router's setting follows the option; the stage run
       on a copy of cornerB's kept database, so it resumed there
     - the resumed call found no marker; 4 antenna violations, 7 diodes,
       then 28, 1, 0 markers; the stage ended and wrote its database
   * - eco7
     - ``06e1d24``, 6 threads
     - markers as cornerB's, none after pass 7 (1 h 12 min from the start);
       the antenna round in the same session stopped again on
       ``DRT-0352``. ``make eco-functional`` run again resumed from the kept
       database in a new session (``6254c51`` makes the stage do this
       itself): no marker, 7 diodes, markers 28, 1, 0. The comparison of the routed netlist with the patched
       synthesis: 27,960 sinks, 0 differ (``cones: EQUIVALENT``)

The corners are where the macros' supply via stacks block most tracks at
their ends, which the global route does not model. The base met the same
at its first full pass, whose detailed routing started from 57,727 markers,
mostly Metal2 shorts by those via stacks (record "First full pass").

Weaknesses: a change behind a rare condition in a cone of more than 16 inputs
that reads the same signals as before could be missed by the comparison (sign-
off's equivalence check would still see it); about 28 unchanged sinks are
rebuilt because synthesis took their inputs from other copies of a register;
the scan order changes, so the ECO's scan description comes from its own
database; the bench checks no walk that spans several epochs after a lost
tick, since a sample reset follows that stall; a strobe in the last two
cycles of a timer walk restarts the walk before the timer walk's end, so
that walk raises no EPOCH interrupt of its own (the strobe walk raises one),
which the bench does not check. The bench is built with the default three
lanes: a copy of the patched sources with ``NUM_LANES`` set to 5 fails its
holdover run at 681.8 us on a channel restart's code phase ("channel 0 phase
00011ea2b38b is not CODE_START plus a whole number of samples"), before the
timer walk sweep, and so does the same copy without the C6 mend. The fault is
in the run, not in the design. The check (``tb/arran_ttr_tb.sv``, the branch
for a channel in ``MODE_AWAIT``) expects a channel that has already started,
whose phase is ``CODE_START`` plus a whole number of code-rate steps. The
record that it reads was written while the channel was still waiting for its
first two words, so its phase is the cleared phase carried forward by the
interface's formula. That reading of the record was not confirmed by a run
here. The run stays as it is, a listed miss at five lanes. With five lanes the
sweep would also need about 0.37 ms more than three lanes, past the run's
2,500 us watchdog.

The repair rounds on the ECO layout
-----------------------------------

``make eco-layout`` runs the base's two repair rounds (``make eco``), the
finishing round (``make eco-finish``) and GDS on the functional stage's
result, as the ``eco`` variant, here on 12 threads. Before repair, the
first round read a worst setup slack of -14.378 ns at the slow corner
(total -893.1 ns) and slews up to 6.42 ns: the ECO's new cells keep
synthesis's sizes and several drive nets that go round a macro. Its repair
left -0.631 ns by its own estimates (109 cells sized up, 107 buffers, 209
hold buffers).

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - run
     - change
     - result
   * - eco8
     - ``0f8cf84``; 762 nets routed again, 69 unchanged nets moved by the
       global route
     - markers 5,683, 890, 837, 134, 82, 56, 56, 26, 26, 26, 26, then 25
       after passes 0 to 15, all Metal4 shorts between net ``_025857_`` and
       the VDD and VSS pins of lane 0's keystream buffer; the round stopped
       on its marker check
   * - eco9
     - ``4038803``: no Metal4 capacity over the SRAMs in the rounds' global
       route
     - the same markers pass for pass. A copy of the round up to its
       detailed routing found no Metal4 guide over a macro: ``_025857_``
       kept the functional stage's guides, which go round the macro's west
       end to a new cell south of it, while repair had connected the net to
       a wire buffer at (284.2, 530.9) um, north of the macro. Detailed
       routing reached that pin straight across the macro: the cause found
       for run eco2, now in the repair rounds. Reverted (``de03202``)
   * - eco10
     - ``d562bf2``: the rounds make again each changed net with a pin
       outside its old guides
     - 227 nets to be made again; global route stopped on ``GRT-0042`` at a
       pin with no name, a port that destroying its net had freed
   * - eco11
     - ``8be6b8c``: nets with a routing rule, dont-touch or ports are marked,
       never made again
     - 225 nets made again, 637 unchanged nets moved by the global route;
       markers 15,402, 3,369, 2,947, 1,761, 1,554, 1,450, 1,333, 1,272,
       1,102, 1,033 and 926 after passes 0 to 10, 2 h 40 min into detailed
       routing; stopped
   * - eco12
     - ``1757dde``: only nets with a pin more than 10 um from their old
       guides are made again
     - 27 nets made again, 144 unchanged nets moved; markers 7,524, 1,074,
       956, 157, 95, 83, 80, 76 and 76 after passes 0 to 8, in clusters
       among the functional stage's new cells in the clock filter (near
       (1,500, 1,270) um) and in four smaller spots, where run eco8 had
       none; stopped

Making again a net that repair changed routes it whole, and the global router
then moves unchanged nets out of its way; the more nets are made again, the
more markers detailed routing starts from in the dense ECO logic. A copy of
run eco9's round, stopped before detailed routing, was searched for the nets
to route that have a pin whose straight join to the nearest of its guides
crosses a macro: there is one, ``_025857_``, the net of run eco8's shorts.
From ``58cf4f4`` the rounds make again only such nets and mark the others as
run eco8 did. That rule has not been run on this layout: the C6 mend changed
the patch, so the functional stage runs again first (next section).


The C6 mend and the functional stage again
------------------------------------------

The C6 mend (``ab2be85``) changes the clock filter in the patch, so the patched
copy, its synthesis and the functional stage run again, here in a build
folder that holds the base's stage results. The patched synthesis still has
12,803 flip-flops. On it, sign-off's crossings check with the narrowed reset
entry passes (``signoff run --only crossings`` on ``1_synth.odb``), and so
does ``scripts/check_resets.tcl``. ``eco/cones.py`` finds 296 sinks that
differ from the base layout (285 before the C6 mend), and the stage changes
321 sinks, adds 847 cells and removes 664.

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - run
     - change
     - result
   * - eco13
     - ``58cf4f4``, ``make eco-functional NUM_CORES=12``
     - 1,866 nets to route, 1,545 made again, none moved; markers 5,302,
       1,762, 1,778, 47, 5, 5, 2, 2 and 2 in call 1's passes 0 to 8, both
       Metal4 shorts of ``u_rx_front.u_dropped_sync.synced_gray[2]`` with
       the VDD pins at the north edge of the history macro near its west end
       (x 1,293.5 and 1,314.6 um); call 2 left four and stopped the stage,
       and a resumed call 3 still had two after four passes, when it was
       stopped
   * - eco14
     - ``4a92c37``: a call that leaves no fewer markers than the one before
       routes their signal nets again on new guides once
     - calls 1 and 2 as in run eco13 (the same markers pass for pass); the
       second try made ``synced_gray[2]`` again and its routing had 92, 20
       and 11 markers after passes 0 to 2, then OpenROAD stopped on signal
       11 at pass 2's report
   * - eco15
     - ``843acf4``: the marker categories dropped before a net is made
       again (reverted)
     - the same markers pass for pass and the same crash at pass 2 of the
       second try, so the categories were not the cause; the cause has not
       been found. The stage's database after call 2 is kept, and a run on
       the same inputs resumes from it

The functional stage set aside
------------------------------

The functional stage needs the routed base layout. From an empty build folder
the base takes about 6.5 hours to detailed routing (run F8's stage times
above), and the stage, the repair rounds, GDS and the sign-off run about 5.5
hours more, longer than a working day. Laying the patched RTL out from
synthesis needs no base layout beyond the base's placement, which gives the
pin places, so the mends are laid out that way from ``5c4d707`` (record "The
mends laid out from the RTL"). The functional stage's scripts
(``eco/cones.py``, ``eco/apply.tcl``, ``eco/functional.tcl``,
``eco/netlist.tcl``) stay in ``eco/`` and run at ``cfa699c``; the crash of
runs eco14 and eco15 was not looked into further.
