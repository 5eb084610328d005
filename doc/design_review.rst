Design review
=============

The plan was reviewed before design work by readers who had no part in it and
had only the requirements and the plan. They worked concrete cases through it
and recomputed its budgets, and reported only faults that they could show with
a failing case. Every fix below is in the specification or the interface.

The last column says whether the covering test or run has been made and what
it gave. Bench figures are from ``signoff run --only lock,design,bench`` at
commit ``0a2344f``, where all twelve runs pass, and the CI runs since. Layout
figures are from the whole sign-off run on run F2's routed layout (record
"Sign-off run on F2, and the ECO stage") unless another run is named.

.. list-table:: Review of the plan
   :header-rows: 1
   :widths: 5 7 30 30 18 10

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - R1
     - high
     - The residual was the measured phase less the prediction, with no time
       of day in it, so the steering word never reached the measurement. With
       core_clk 1 ppm slow and smp_clk exact, every residual stays at zero
       while the time of day loses 1 us per second.
     - The time of day and its fraction are latched on the epoch strobe and
       referred back to the epoch sample by the fixed latency, and the host's
       prediction is evaluated at that time. The 7.27 ns synchroniser spread
       is carried in the time-error budget.
     - bench run ``test=steering``, with core_clk offset against the model
     - passes (``test=steering``: 500 ppm offset, mean error -0.25 ns)
   * - R2
     - high
     - Keystream region counts cannot be Gray and wrap at 80. A reflected Gray
       count modulo 160 changes three bits from 159 to 0. Modulo 256 with the
       address as the count modulo 80, counts 240 to 255 alias words 0 to 15
       and overwrite unread words about 550 us into a run.
     - Free-running eight-bit Gray counts measure occupancy only, and each side
       keeps a binary address that wraps at 80.
     - bench run ``test=keystream``, a region kept full across many address
       wraps with every chip checked
     - passes
   * - R3
     - high
     - The outlier gate is centred on the filter's prediction, which holdover
       freezes. After an outage (1e-10 for 1,000 s gives 100 ns) or after a
       core reset, every good residual falls outside the gate and holdover
       never ends.
     - In holdover the gate widens by a host-set step per epoch up to a
       maximum. On exit the prediction is re-seeded from the accepted mean.
       The core leaves reset in holdover at the widest gate, and the host can
       force a re-seed.
     - bench run ``test=holdover``, with outage, drift beyond the gate and
       reacquisition, and first lock after a core reset
     - passes
   * - R4
     - high
     - One region that cannot take a word stops the whole link. A disabled
       channel's region fills, its next word waits in the skid buffer with
       ``ks_ready`` low, and the other eleven regions run dry within 250 us.
       A word for an absent channel (12 to 15 at four lanes) does the same.
     - Words for disabled or absent channels are accepted, counted and
       dropped. A lane never reads past the synchronised write count and
       flags an underrun. A per-channel restart clears a region through a
       crossing handshake.
     - bench runs ``test=keystream`` (disable mid-stream, absent channel,
       starved channel) and ``test=restart``
     - passes
   * - R5
     - high
     - The epoch toggle makes false strobes on resets. A core reset alone with
       the smp toggle at 1 fires a strobe after release. An smp reset clears
       the toggle, which is an edge. An smp reset one cycle after a tick makes
       a 24 ns pulse that is seen as two strobes within one walk.
     - The receiver's edge register is loaded from the synchroniser when
       either side leaves reset, and edges are ignored while the smp side is
       in reset and while a walk runs. Every toggle crossing follows the same
       rule.
     - bench runs ``test=epoch_resets``, ``test=resets_alone`` and
       ``test=resets_min`` (seeds 1 and 2), each reset alone in mid-traffic
       and in each cycle of the tick crossing
     - passes
   * - R6
     - medium
     - The epoch length register drove an smp_clk counter with no crossing and
       took effect mid-epoch. A change from 40,920 to 4,096 at count 10,000
       runs 69,632 samples and overflows the 20-bit accumulators. A length
       that is not a multiple of 8 breaks word alignment.
     - The length crosses as held data with a synchronised toggle and takes
       effect at the next epoch boundary. Writes are clamped to multiples of 8
       from 1,024 to 40,920.
     - bench run ``test=epoch_len``, with changes mid-epoch and at a boundary
       and out-of-range writes
     - passes
   * - R7
     - medium
     - Chains stitched by placement let a synchroniser's first stage drive a
       neighbour's scan input or a ``scan_out``, which fails the crossings
       check after layout. There are about 215 first stages at four lanes.
     - Each synchroniser is stitched as one unit in stage order, and no chain
       or hop ends on a stage other than the last.
     - signoff crossings check on the routed netlist, and the scan-plan check
       in CI (``scripts/check_plan.tcl``)
     - passes: crossings passed on F2's routed netlist, and the chain order
       passes the plan check in every CI run
   * - R8
     - medium
     - The throughput figure taken as core cycles over samples is always
       137.5 / 40.92 = 3.36 and cannot show the lanes' cost.
     - Busy and waiting cycles are counted apart. The figure is busy cycles
       per sample, with a limit of 3.0, and the ring's peak fill is reported.
     - ``FIGURE core_cycles_per_sample`` from the ``test=workload`` run,
       against the locked goal
     - passes: 3.0 busy cycles per sample
   * - R9
     - high
     - The floorplan had no place for a fifth lane, though the lane count may
       be 3 to 5. The west column leaves about 200 um per lane band, and a
       fifth lane needs about 420 um more height.
     - At five lanes a row with KS4 over lane 4 is added to the top of the
       west column. At three lanes KS3 and lane 3 are dropped. The outline is
       derived only after the lane count is fixed.
     - cell count of the first synthesis and the floorplan run record in
       ``runs/``
     - done: three lanes, KS3 and lane 3 dropped (runs, lane count record)
   * - R10
     - medium
     - Utilisation was taken over the core less the keep-out, while the flow
       and signoff divide by the whole core. The outline then read 51.3% in
       signoff, and the CI check and signoff disagreed.
     - Utilisation is counted as signoff counts it, over the whole core. A
       54% core is near 1,690 x 1,300 um, and the middle column's vertical
       tracks are recounted.
     - floorplan check in CI and the signoff placement figures
     - done: 54.20% over the whole core in run P6, counted as signoff counts it
   * - R11
     - medium
     - The block is a level of the chip, so a 3% drop in the block leaves
       nothing for the chip's grid.
     - None in the limit. The repository has one level and the requirement
       states 3% for this block. The integration notes give the block's
       measured drop and the strap landing rule, so that the chip can budget
       its share.
     - signoff ir figure, quoted in the integration notes
     - measured: 0.086% (1.04 mV) at 113.9 mW in run F2, quoted in the
       integration notes
   * - R12
     - medium
     - Routing could start at -0.36 ns placed slack. On this kit setup reads
       about 0.6 ns worse at global routing, so the design would reach
       detailed routing near -1 ns.
     - The -5% gate is for RTL fixes at placement only. Detailed routing
       starts when the repaired post-tree setup slack is non-negative with
       about 0.3 ns in hand and global routing has no overflow.
     - the runs table and run records in ``runs/``
     - not met in F2: detailed routing started at -0.59 ns after global
       routing's repair; F3 met setup after the tree (2 endpoints short of the
       0.3 ns) but global routing overflowed, and F4b read +0.11 ns after the
       tree with units out of their bands

A later review of the plan found five more cases. Their fixes are in the
specification and the interface.

.. list-table:: Later review of the plan
   :header-rows: 1
   :widths: 5 7 30 30 18 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - 1
     - high
     - One common ``ks_ready`` starves the fastest channel. A word for a full
       region holds the link, so a source that serves the channels in turn
       can send no faster than the slowest channel frees words. A channel 1%
       faster than the slowest uses up its 80-word region after about 8,000
       of its words (25 ms) and underruns.
     - Registered per-channel ``ks_room`` outputs, high while a region holds
       at most 76 of its 80 words, which leaves a 4-word margin. The security
       module sends only to channels that show room.
     - bench run ``test=keystream``
     - passes
   * - 2
     - high
     - Channels that lost the signal still steer the time scale. After a ring
       overflow, an smp reset or an underrun a channel's NCOs run on without
       its samples or chips, and its residual can still fall inside the gate,
       most easily at the widest gate in holdover.
     - A per-channel valid bit, cleared by a ring flush, any sample loss, an
       underrun, a restart or a disable, and set by the host after it has
       reacquired the channel. Only valid channels are accepted.
     - bench runs ``test=overflow``, ``test=restart`` and
       ``test=resets_alone``
     - passes
   * - 3
     - high
     - Holdover never starts when epoch ticks stop. With ``smp_clk`` stopped
       no walk runs, ``STEER`` keeps its last value with its proportional
       term, nothing is logged and ``STATUS`` still shows lock.
     - A core_clk timer of 3.5 x ``EPOCH_LEN`` cycles since the last walk or
       reset runs the holdover update and logs a record with bit 63 set, and
       repeats at that interval while no strobe arrives.
     - bench run ``test=holdover``
     - passes
   * - 4
     - high
     - The core cannot tell which sample ends the epoch. The tick crosses
       alone while the ring holds a varying number of words, so the lanes
       would dump at a sample that is off by the ring's fill, up to 2,048
       samples.
     - The packer holds the ring address of the word that holds the epoch's
       last sample in smp_clk and crosses it with the tick toggle as held
       data. The reader marks that word, and the lanes dump after its last
       sample.
     - bench runs ``test=steering`` and ``test=epoch_len``
     - passes
   * - 5
     - high
     - A keystream restart clears the two counts at different times. While
       one side has cleared and the other has not, the occupancy reads as a
       wrong value, so the link can write into unread words or the lane can
       read words that were never written.
     - A handshake in which each side stops, clears and acknowledges before
       either resumes, and neither side uses the other's count while a clear
       is in flight. It serves host restarts and the restart of every region
       after a core reset or a sec reset alone.
     - bench runs ``test=restart``, ``test=resets_alone`` and
       ``test=resets_min`` (seeds 1 and 2)
     - passes

A review of the layouts of runs F2 and F3 found six more cases. Their fixes
are in the flow, the plan check and the specification.

.. list-table:: Review of the layout
   :header-rows: 1
   :widths: 5 7 30 30 18 10

   * - id
     - severity
     - failing case
     - fix, or reason for none
     - covered by
     - status
   * - L1
     - high
     - The bands were sized evenly before synthesis. The filter holds 27,972
       cells (357,580 um2) but its band held 0.31 mm2, so in run F2 the placer
       spread it over three east bands and the middle column, and its worst
       path ran round the 784 um holdover log (-2.62 ns).
     - Each band's height is derived from the synthesised area of the units
       that it holds at one density (specification, section Bands), and
       global placement holds each unit to its band as a region. The host's
       channel registers, the reader's lane stages and each unit's part of
       the host's read multiplexer go with their units; the register block
       takes a strip of the middle column; the bands are cut round the
       macros, and every cell is moved into its band before legalisation.
     - runs F4, F5 and F6 and their records in ``runs/``
     - answered, not met: held in their bands (F4, F5), the units could not
       be routed, since the 1,510 nets between the filter and the lanes and
       the 1,013 between the filter and the register block crossed a macro
       row (placed wire 6.96 m in f5f against 4.53 m without bands; trial
       global route overflow 20,887 against none). From run F6 placement
       does not hold the units to their bands (specification, section
       Placement without the bands); the bands still set the macros' places
       and pin edges. f6a met setup after the tree (+0.27 ns at the slow
       corner, flow estimate), where F2's filter path had missed by
       2.62 ns, and its routed layout (f6r, whole sign-off run) missed
       setup by 0.563 ns at 32 endpoints against F2's 2.624 ns at 266; run
       F8's (f8r, ``1b6771c``) by 0.872 ns at 31, through one weak gate on
       a long net in the filter, which the ECO stage's repair met by its own
       timing (+0.054 ns) before its routing was stopped. Release run
       release1 (``85b402b``, ECO run e3 on F8) misses by 0.313 ns at 17
       endpoints, the worst now at a register-block clock gate copy's
       enable; the filter path (``product_code_phase[30]``) misses by
       0.008 ns. Release run release2 (``62c4bc5``, the two-round ECO
       stage of run e5) misses by 0.104 ns at 3 endpoints, through a lane 2
       fanout tree in the history macro's kept corner. The ECO finishing
       round (``make eco-finish``) on that layout meets setup (+0.062 ns)
       and hold (+0.002 ns): release run release3 (``20d3016``) reads
       these figures with 3 capacitance pins open, and release run
       release4 (``1d8f302``, the finishing round's capacitance splits
       mended) ends SIGNOFF PASS with setup +0.062 ns and hold +0.002 ns in
       both modes at every corner. No register stage was added.
   * - L2
     - medium
     - The plan check did not see which unit sits where.
     - ``scripts/check_plan.tcl`` holds at least 95% of each unit's
       synthesised cell area within 20 um of its band, in CI. A planted
       fault (lane 1 moved 900 um west) fails it, and is one of sign-off's
       faults.
     - CI, and signoff's ``faults`` check
     - check done, target not met: on F6's placement every unit misses the
       95% target (16.6% to 69.1%), which stays open in ``signoff/pending``
       (row ``plan_bands``) and is printed by the check as a listed miss. The
       check holds each unit to its F6 share less 5 points; the planted
       fault (lane 1 moved 900 um west) takes lane 1 to 27.4% and fails it.
       A weakness found in F5: the 20 um allowance hid 1,310 of the filter's
       cells in the rows under the history macro in f5e. A weakness found in
       f6r's sign-off run: the fault's entry looked for "cells outside",
       which the listed misses print too, so the faults step stopped on the
       clean database; it now looks for the floor that the fault breaks
       (``44f50d6``, faults 3 of 3)
   * - L3
     - high
     - Global routing of run F3 overflowed at 32 places within 40 um of the
       macros' inner ends, and 24 um blockages there (F3B) moved the crowding
       to 432 places.
     - Read by layer: the overflowing cells lie over the macros' last
       10 to 25 um, where Metal2 to Metal4 are blocked by the macro and
       Metal5 by the SRAM grid's stripes and their vias to the macros'
       Metal4 supply pins, so no horizontal track is left. The nets there
       were lane rate buses and filter nets that had to cross the macro ends
       because their units spread over several bands. Holding the units to
       bands (F4, F5) made the crossings worse, not better, and was dropped
       in F6. The route stage now lets detailed routing clear up to 100
       overflow left after its 30 extra passes, and stops above that.
     - trial global routes on the placed databases of F3 to F6 (records
       "Run F5: the banded floorplan's global route" and "Run F6: placement
       without the bands"), and f6a's route stage
     - met in F6: f6a's trial global route on its placement had no
       overflow (6.65 m); after the tree its route stage left 7 (F3: 32),
       and detailed routing cleared them: no marker after pass 16, and none
       after the antenna round (``029b8cb``, 3 h 07 min). Its last markers,
       from pass 10 on, sat in three spots of 10 to 20 um at the sample
       ring's inner corners and the history macro's west corner, and took
       the last 40 minutes of each round. F8 (``1b6771c``) routed the same
       way: no marker after pass 16 (1 h 43 min), then two antenna rounds,
       the first of which spent about 80 minutes on its last 1 to 7 markers
       at the east column's inner edge (x 1,275 to 1,285 um). The ECO
       stage's second run on F8 stopped at 316 markers after pass 10, 311 of
       them at the history macro's west end; 77 of the 109 nets in its
       markers after pass 5 have pins on both sides of that macro's row and
       go round its end (801 signal nets of F8 cross a macro row). From
       ``7fe4760`` the ECO stage keeps its repair off those nets and off the
       nets of cells within 60 um of a macro's inner end (record "Release
       1.0 and the ECO stage on F8"). From ``85b402b`` it keeps only the
       history macro's row and an 80 um box round its west end (1,574 nets
       against 9,039): ECO run e3 on F8 routed its 573 changed nets with no
       marker after pass 6 and one antenna round, 66 minutes on 8 threads,
       and release run release1 on it is DRC and LVS clean. Trial h1 (a
       60 um channel at the history macro's east end) left the west-end box
       as full as before (1,259 nets with route guides there against
       1,241), so the corner's load is the middle column's own traffic. On
       the trial, F4's banded placement had overflowed by 69,869 and f5f's
       by 20,887
   * - L4
     - high
     - core_clk's skew (0.796 ns) and insertion delay (2.860 ns) at the slow
       corner came from the gated subtrees.
     - The tree's structure is written in the specification (section Clock
       trees): gates at the centre of their registers, the builder's delay
       buffers balancing ungated registers against gated subtrees, leaf
       fanout split at eight, far sinks moved to leaf buffers, strong port
       buffers and root delay for the small trees.
     - ``scripts/check_clocks.tcl`` on each run's tree
     - not met: f6a's routed layout (f6r) reads core_clk 2.111 to
       4.157 ns, skew 2.046 ns, at the slow corner with sign-off's factor
       and 0.917 ns at the fast corner (F2 2.860 ns and 0.796 ns). Read on
       it: the tree's nets cross the macro rows (buffers 144 um apart across
       the history macro took 0.41 pF and 0.52 ns at the fast corner), which
       the tree stage's estimates draw straight; that also broke hold by up
       to 1.143 ns. Two trials on its placement (gates cloned by place, f6b;
       leaf registers shared out, f6c) made global route's hold worse. Run
       F7 (``7835bc8``) gives each clock pin a tree inside its region
       between the macros (specification, section Clock trees): its trial
       (f6d) read hold -0.06 ns in a global route where f6a read -0.55 ns,
       with core_clk 2.38 to 3.34 ns at the slow corner by estimate, so the
       insertion target is further off (record "Run F6"). F8's routed layout
       (f8r, ``1b6771c``): hold -0.160 ns against f6r's -1.143 ns, typical
       clock slew 162.8 ps at 8 pins against 438.8 ps at 32, shift port
       skew 0.586 ns (met), sign-off's clock skew figure 1.015 ns against
       1.949 ns; ``scripts/check_clocks.tcl`` on it reads core_clk 2.270 to
       3.335 ns (skew 1.066 ns) at the slow corner, every tree over 2.7 ns,
       and meets every target at the fast corner (core_clk skew 0.442 ns).
       The release run release0 (``421d53d``, the same layout) reads the
       same. Its 8 register clock pins over 150 ps at the typical corner
       sit on two leaf nets (read on release0's typical sign-off
       parasitics): ``partial_behind[1]`` (162.8 ps) on a leaf of region
       M's filter gate copy, whose sg13g2_buf_16 drives it 504 um away
       through six antenna diodes, and seven registers of lane 0's
       keystream buffer (159.6 to 161.7 ps) on a sec_clk leaf of region L0,
       whose buffer stands north of the first keystream buffer while they
       sit south of it, 208 to 243 um away round the macro's east end.
       From ``85b402b`` the ECO stage gives every register clock pin over
       180 ps at the slow corner a buffer beside it: release1 (``85b402b``,
       ECO run e3) meets the clock slew limit at every register clock pin,
       and sign-off's clocks check passes all its items; the buffers raised
       sec_clk's skew at the slow corner from 0.544 to 0.723 ns (insertion
       3.051 ns), and core_clk reads 3.337 ns (skew 1.067 ns). Release
       runs release2 (``62c4bc5``), release3 (``20d3016``) and release4
       (``1d8f302``) read the same within 5 ps (release4: core_clk 2.270 to
       3.342 ns, skew 1.072 ns; sec_clk skew 0.721 ns; clock slew 129.2 ps
       at worst at the typical corner)
   * - L5
     - low
     - This document showed stale states (R7 "planned", R12 "not met in F1").
     - Every row now gives its state on the latest run that covers it.
     - this document
     - done
   * - L6
     - low
     - CI took about 38 minutes in a clean-clone rehearsal, against an aim of
       20 minutes.
     - The testbench runs alone, then coverage and mutants beside placement,
       then the three placed-design checks side by side. Global placement,
       without its timing-driven passes, takes about 4 minutes instead of 9.
     - clean-clone rehearsal of the landed commit
     - partly met: a clean-clone rehearsal of ``d1430a8`` passed 6 of 6 in
       28 min 32 s, with another flow run of 8 threads beside it (placement
       step 25.7 min), against about 36 min before. From F6 placement is
       timing-driven again: a rehearsal of ``834e73a``, at lower priority
       beside a 12-thread route run, passed 6 of 6 with a placement step of
       29.3 min (steps 47 s, 29.3 min and 106 s in series, about 32 min);
       a rehearsal of ``6f3b9c2`` beside a detailed routing run passed 6 of
       6 (placement step 27.4 min, about 30 min in all), and one of
       ``07653f4`` (port buffers restored) beside a global route run passed
       6 of 6 (placement step 25.6 min, about 28 min in all); the landing CI
       of ``dbba258`` took 1,825 s (30.4 min), that of ``1b6771c`` 1,532 s,
       that of ``30baf9f`` 1,953 s and that of ``20d3016`` 1,553 s; a
       clean-clone rehearsal of ``ef789b0`` passed 6 of 6 in 23.3 min
       (placement step 1,286 s), and one of ``8797ceb`` on an otherwise
       idle machine passed 6 of 6 in 36.4 min (placement step 2,004 s),
       with every step slower. Synthesis of the same netlist took 182.9 s
       of user CPU time there against 138.7 s in the earlier rehearsal, so
       the machine itself ran slower; placement is about 23 of those
       minutes (global placement 8.9 min of it, detailed placement with its
       improvement passes 6.2 min in a contended run); 20 min is not reached
   * - L7
     - medium
     - Found in F6's whole sign-off run (f6r): 105 ports met logic with no
       buffer. The placement hook buffered the ports and barred the stage
       from doing it again, and the stage's timing-driven mode then removed
       every buffer before placing, so from F6 on 213 port buffers were
       gone.
     - The stage buffers the ports itself after its buffer removal; the
       hook buffers them only with the bands, and bars the stage from it
       only without the timing-driven mode (``07653f4``).
     - CI's placement of ``07653f4``: 18 ports meet logic unbuffered, the
       clock ports and tied outputs, as in F3 and f5f
     - fixed: F8's routed layout (f8r, ``1b6771c``, whole sign-off run)
       has no unbuffered port

A review of the signed-off block's resets and crossings found four more cases,
and a fifth and a sixth were found in the clock filter's walk restart. Their fixes are the
functional ECO (``eco/reset_crossings.patch``), described in the specification
(Holdover timer; Clocks, crossings and modes; Resets) and the interface (Where
requests meet; Resets).

.. list-table:: Review of resets, crossings and the walk restart
   :header-rows: 1
   :widths: 5 7 30 30 18 10

   * - id
     - severity
     - failing case
     - fix
     - covered by
     - status
   * - C1
     - high
     - A ring overflow while core_clk is stopped is lost when an even number
       of words is dropped. The packer flipped its overflow toggle once per
       dropped word, and flips made while the core's clock was stopped
       cancelled in pairs, so RING_OVERFLOW and SMP_LOST stayed clear and
       channels that lost samples stayed valid and steered.
     - The overflow toggle changes again only after the core has returned
       the value it took; overflows in between are held and sent after the
       acknowledge.
     - bench run ``test=overflow``: stalls that drop an odd and an even
       number of words
     - mended in the patched RTL, where the run passes; on the frozen RTL
       it reads IRQ_STATUS 00 after the 16-word stall. Open in release 1.4 as delivered: no layout of the patched RTL has yet both signed off and passed the project's own checks but for listed misses (record "The mends laid out from the RTL")
   * - C2
     - high
     - The same loss for the other events that can change more than once
       while the receiver's clock is stopped: two epoch ticks in one stall of
       core_clk cancel, and more than 15 keystream words dropped in one stall
       wrap the four-bit dropped-word count.
     - The tick changes again only after the core's acknowledge; a tick that
       finds the last one unacknowledged is lost and reported as a lost tick
       (SMP_LOST, valid bits cleared). The link takes no word while 12 drops
       are uncounted by the core.
     - bench runs ``test=overflow`` (two epoch ends in one stall) and
       ``test=keystream`` (24 words dropped in one stall)
     - mended in the patched RTL, where both runs pass; on the frozen RTL
       IRQ_STATUS reads 01 after the two epoch ends and KS_DROPPED 16 short.
       Open in release 1.4 as delivered: no layout of the patched RTL has yet both signed off and passed the project's own checks but for listed misses (record "The mends laid out from the RTL")
   * - C3
     - high
     - The AXI ready outputs, ``ks_ready`` and ``ks_room`` fell between clock
       edges when core_rst_n was asserted, through synchronisers that the
       raw reset cleared at once. A host that sampled READY high at that edge
       retired a beat that the slave never took, and its bus hung.
     - Every reset is asserted, as it is released, through the two-flop
       synchroniser of its own domain's clock, so every output changes only
       on its own clock's edge; the readies are plain registers and fall at
       the fourth bus_clk edge, and a beat taken before then is answered.
     - sign-off's crossings check with the reset entry narrowed to the reset
       synchronisers' first stages; bench run ``test=resets_alone``
     - the crossings check passes on the patched synthesis and fails on
       the frozen one (9 crossings with no entry); the bench's edge monitor
       fails on the frozen RTL. Open in release 1.4 as delivered: no layout of the patched RTL has yet both signed off and passed the project's own checks but for listed misses (record "The mends laid out from the RTL")
   * - C4
     - high
     - Registers of one domain sampled registers that another domain's raw
       reset cleared between edges: a bus reset during a write could leave
       the core with a whole write edge but part of its address, and a core
       reset during a read could answer with part-cleared data.
     - The same synchronous assertion: a reset reaches every register at its
       own clock's edge, and core_clk and bus_clk are timed together, so no
       register samples another in the middle of its reset.
     - ``scripts/check_resets.tcl`` (each raw reset reaches only its own
       synchroniser's first stage) in ``make signoff``; sign-off's crossings
       check does not trace through a register's asynchronous clear
     - passes on the patched synthesis, 16 failures on the frozen one.
       Open in release 1.4 as delivered: no layout of the patched RTL has yet both signed off and passed the project's own checks but for listed misses (record "The mends laid out from the RTL")
   * - C5
     - medium
     - An epoch strobe in the update cycle of a timer walk restarted the walk
       after the timer walk's holdover update had taken effect, so the strobe
       walk widened GATE a second time and HOLD_COUNT grew with no record of
       the timer walk. From lock, the same cycle also raised HOLDOVER_ENTER
       with no record.
     - The update is skipped in the cycle in which a strobe restarts the
       walk, so a cancelled timer walk changes nothing.
     - bench run ``test=holdover``: a strobe in each cycle of a timer walk in
       holdover below GATE_MAX
     - mended in the patched RTL, where the run passes; on the frozen RTL
       the strobe in cycle 21 leaves the gate one step too wide. Open in release 1.4 as delivered: no layout of the patched RTL has yet both signed off and passed the project's own checks but for listed misses (record "The mends laid out from the RTL")
   * - C6
     - medium
     - A timer walk that a strobe cancelled still shifted the lengths of the
       last two walks that the holdover timer keeps, so the length at the
       walk before it was lost. After ``EPOCH_LEN`` was shortened just after
       a walk, the timer then walked on the shorter length 3.5 times it after
       the strobe walk, in the middle of an epoch that still had the longer
       length or was stretched.
     - A strobe that cancels a timer walk, up to its update cycle, takes the
       new length into the last walk's place and keeps the one before, so a
       cancelled timer walk is not one of the last two walks.
     - bench run ``test=holdover``: each round shortens ``EPOCH_LEN`` from
       1,152 to 1,024 just after a walk, places the strobe in one cycle of
       the timer walk and stretches the next epoch to 3,850 core cycles
     - mended in the patched RTL, where the run passes; without the mend the
       run fails at cycle 1 with a timer walk before the next strobe. Open in release 1.4 as delivered: no layout of the patched RTL has yet both signed off and passed the project's own checks but for listed misses (record "The mends laid out from the RTL")
