Arran-TTR specification
=======================

Arran-TTR is the keyed-code time-transfer receiver of our secure timing
reference. It takes 2-bit I and Q samples from the RF front end at 40.92 MS/s
and correlates them against an encrypted keystream from the security module,
in lanes that each serve three channels in turn. It measures the code and
carrier phase of each channel at each 1 ms epoch and steers a 64-bit time of
day with a PI loop. We build it as one flat block, ``arran_ttr``, on IHP
SG13G2 at 137.5 MHz, and hand it to the chip as a hard macro. What the chip
and the host see at the ports and registers is given in the Arran-TTR
interface. This document describes how the block is built to meet that
contract.

The figures in this document are either limits from the requirements or plan
figures derived from them, the interface and the macro data. Plan figures that
later runs will measure are marked "plan". No figure here has been measured
yet, and a measured figure is added with the name of the run that produced it.

Data flow
---------

Samples enter on the west edge. The packer registers ``smp_i`` and ``smp_q``
on ``smp_clk``, counts samples, and writes eight 4-bit samples per word into
the sample ring. The sample reader in the core domain follows the ring's write
pointer, reads one word per eight samples and broadcasts each sample to all
lanes, together with its slot and epoch marks. Each lane serves three channels.
It wipes off the carrier and correlates against chips from its own keystream
buffer, which the security module fills over the south edge.

When the packer has counted the last sample of an epoch, it raises the epoch
tick. The core latches the phases of all channels and the time of day in one
cycle. The clock filter then walks the channels, and the PI loop's new steering
word goes to the time scale, which drives ``ts_tod``, ``ts_pps`` and
``ts_steer`` on the east edge. The same walk writes the measurement history,
and in holdover the holdover log. The host reaches the registers and both
memories over AXI4-Lite on the north edge.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - clock
     - contents
   * - sample capture and packer
     - smp_clk
     - input registers, sample and epoch counters, ring write side, epoch
       tick and epoch word address
   * - sample reader
     - core_clk
     - ring read side with one word prefetched, one 3-cycle slot per sample,
       broadcast through one register stage per lane, busy and wait counters
   * - correlator lane (``NUM_LANES``)
     - core_clk
     - three channels, each with a carrier NCO, a code NCO, the current and
       next keystream words and six 20-bit accumulators
   * - keystream link
     - sec_clk
     - south-edge receiver, registered ``ks_ready`` and ``ks_room``, two-entry
       skid buffer, write side of all keystream buffers
   * - epoch strobe
     - core_clk
     - tick synchroniser, epoch word address, phase latch
   * - clock filter
     - core_clk
     - walk over the channel slots, residuals, outlier gate, mean, PI loop,
       holdover, holdover timer and reacquisition
   * - time scale
     - core_clk
     - 64-bit time of day with a 32-bit fraction, 1PPS, steering strobe
   * - register block
     - bus_clk, core_clk
     - AXI4-Lite slave and ``irq`` on bus_clk, the registers themselves on
       core_clk
   * - measurement store
     - core_clk
     - measurement history and holdover log, host reads in free cycles

The lane count ``NUM_LANES`` is the block's sizing parameter. Four lanes were
planned, and three to five are accepted. It is set after the first synthesis to
bring the placed cell count nearest 31,000, and channels per lane stay at three.
The first synthesis gave 56,766 cells at three lanes, 67,404 at four and 78,602
at five (the lane count record in runs), so the block is built with three
lanes. Where this document describes the plan at four lanes it says so, and
the three-lane floorplan drops KS3 and lane 3.

Lane pipeline
-------------

A lane serves channels 0, 1 and 2 in three successive core cycles for each
sample. The reader keeps the next ring word prefetched, so the sustained cost
is 3.0 core cycles per sample against the 3.36 that arrive (24.4379 ns over
7.2727 ns). The remaining 11% absorbs refills and restarts, and shows in
``WAIT_CYCLES``.

.. list-table:: Lane stages
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - 1
     - read the channel's state, use the NCO phases and write back the phases
       plus the rates
   * - 2
     - wipe off the carrier with the quantised cosine and sine of the phase's
       octant
   * - 3
     - apply the early, prompt and late chips from the current and next words
   * - 4
     - accumulator loop, a 3:1 channel select and a 20-bit add in one cycle

The accumulator loop and the keystream read are the two paths that set the
period. No hold buffer may sit in either, since each costs setup at 7.27 ns.

A channel needs a new 32-bit keystream word every 32 chips, which is 3.13 us
at 10.23 Mcps or 128 samples, so one buffer read per sample slot is ample.

The workload run of the testbench prints ``FIGURE core_cycles_per_sample``,
which is ``BUSY_CYCLES`` over ``SAMPLES``. Its limit is 3.0. We count busy and
waiting cycles apart because all cycles over all samples is always 3.36 and
would show nothing.

Memories
--------

.. list-table:: Memories
   :header-rows: 1
   :widths: 22 30 16 16 16

   * - memory
     - macro
     - wrapper
     - port A
     - port B
   * - sample ring
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``ram_2p_256x32``
     - write, smp_clk
     - read, core_clk
   * - keystream buffer, one per lane
     - ``RM_IHPSG13_2P_256x32_c2_bm_bist``
     - ``ram_2p_256x32``
     - write, sec_clk
     - read, core_clk
   * - measurement history
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``ram_1p_256x64``
     - read and write, core_clk
     -
   * - holdover log
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``ram_1p_256x64``
     - read and write, core_clk
     -

At four lanes that is five two-port and two single-port macros. The wrappers
tie the BIST inputs off, hold the byte masks at all ones and tie ``A_DLY`` and
``B_DLY`` to 1. Read data is registered at the macro pins with no logic and no
hold buffer in between, because the two-port read alone takes 5.25 ns at the
slow corner.

Sample ring
~~~~~~~~~~~

The ring holds 256 words of eight samples. Sample *k* of a word sits in
nibble *k*, and sample 0 of every epoch is nibble 0, since the epoch length is
a multiple of eight. Each side keeps a nine-bit Gray pointer, the low eight
bits of which are the address, and passes it to the other side through a
synchroniser. The reader uses the synchronised write pointer to see how many
words are ready, and the packer uses the synchronised read pointer to see
whether the ring is full. The reader's peak fill goes to ``RING_PEAK``.

When the ring is full the packer drops the word it cannot store and raises
RING_OVERFLOW and SMP_LOST, and the core clears all valid bits.
This happens only when the core stalls, since the reader drains 8 samples in
24 of the 26.9 core cycles that they take to arrive. The core stalls only when
core_clk, and with it bus_clk, stops while smp_clk runs, and the ring is full
50 us later.

A reset of either side flushes the ring. The side in reset returns its pointer
to zero. The other side sees the reset through its synchroniser, stops (the
packer drops samples, the reader stops reading), sets its pointer to zero
and holds it until the reset side has left reset. Both then start from an empty
ring. The packer restarts at a word boundary of its epoch count, so sample 0
of an epoch still lands in nibble 0.

Keystream buffers
~~~~~~~~~~~~~~~~~

Each lane has one buffer with three regions of 80 words, one per channel, at
word 0, 80 and 160. The top 16 words are not used. A region is a ring with a
write count on the sec_clk side and a read count on the core_clk side.

The counts are free-running eight-bit Gray counters. They cross through
synchronisers and serve only to measure occupancy, which is the write count
less the read count and at most 80. Each side keeps a binary
address, which wraps at 80. We keep the two apart because a reflected Gray
count modulo 80 or 160 changes three bits at its wrap, and an address taken as
a count of 256 modulo 80 would jump from word 15 back to word 0 when the count
wraps and overwrite unread words. A lane does not advance its read count past
the synchronised write count. It flags an underrun instead, as the interface
describes.

The link computes the occupancy of each region from its write count,
including words that it has accepted and not yet written, less the synchronised
read count. Because the synchronised read count lags, the link can only
underestimate the room. ``ks_room[c]`` is a register
output, high while channel *c*'s region holds at most 76 words. At most two
words for a channel can be in flight when its room bit falls, so a region that
showed room is not full when a word for it arrives, and the remaining two
words are margin. The security module sends only to channels that show room,
so each channel is supplied at its rate and no channel waits for another.

``ks_ready`` is high when the two-entry skid buffer can take a word in the
next cycle. Words for disabled, restarting or absent channels are accepted,
counted in ``KS_DROPPED`` and dropped, so a channel that takes no words does
not block the link.

Restart handshake
~~~~~~~~~~~~~~~~~

A restart clears both counts and both addresses of one region. Clearing a
Gray count changes several bits at once, and the two sides clear at different
times, so neither side may trust its synchronised copy of the other's count
while a clear is in flight. The core always starts the handshake, with a
request toggle to the link and an acknowledge toggle back:

1. The core stops the channel and flips the request toggle. ``CHAN_RESTART``
   reads busy from here.
2. The link sees the request, stops writing the region and drops words for
   the channel, clears its write count and address, and then flips the
   acknowledge toggle.
3. The core sees the acknowledge, clears its read count and address, and then
   flips the request toggle a second time. The lane then waits for two words
   in the region and runs the channel from ``CODE_START``.
4. The link sees the second flip and accepts words for the channel again.

The core ignores the write count from step 1 to step 3 and the link ignores the
read count from step 2 to step 4. Each toggle flips only after the count that
it follows has been stable for longer than the 7.0 ns crossing bound (two
core_clk cycles or one sec_clk cycle), so a side that sees a flip already sees
the cleared count. Both sides have stopped and cleared before either resumes.

The core runs the handshake for a host write to ``CHAN_RESTART``, and for every
region after a core reset or a sec reset, once both sides are out of reset. A
reset that meets a handshake in flight loses its toggle edges like any other
crossing, and the restart of every region that follows starts it again. While
the link's regions restart after a reset, ``ks_ready`` and every ``ks_room``
bit stay low, and ``STATUS`` shows the link ready when they are done.

Measurement history and holdover log
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each strobe walk writes one 16-entry block of the history, one write per
cycle, so the history keeps the last 16 epochs. Entries 0 to 14 of a block
hold the channels (15 channels at five lanes), and entry 15 holds the summary.
The holdover log takes one record per holdover update and wraps at 256
entries. Host reads use the cycles that the writer leaves free. The entry
layouts and the read order are given in the Arran-TTR interface, section
Records.

Epoch and steering
------------------

The packer counts samples and marks the last sample of each epoch. An epoch of
40,920 samples is 5,115 words, and every epoch length is a multiple of eight,
so an epoch always ends on a ring word boundary. When the packer writes the
word that holds the epoch's last sample, it holds that word's ring address in
an smp_clk register and flips the tick toggle. The address crosses to the core
as held data qualified by the toggle. The core captures it on the toggle's
edge, and the reader marks that word when it reads it, so the lanes dump their
accumulators after the last sample of the epoch.

On the synchronised strobe each channel's code phase, carrier phase, rates and
the index of its last applied sample, and the time of day with its fraction,
are copied into shadow registers in one cycle. The lanes lag the pins by the
ring's contents, so the filter refers each phase forward by the samples still
behind it. The lanes cannot have passed the epoch's last sample when the
strobe latches them. The next word is written eight smp_clk cycles (195.5 ns)
later, and the strobe arrives within 2 smp_clk and 4 core_clk cycles (78 ns).
The synchroniser leaves a spread of one core period (7.27 ns) in each epoch's
time tag, which the time-error budget carries.

The filter then walks every channel slot, enabled or not, one per cycle, so
its latency depends only on ``NUM_LANES``. The extrapolation, the residual,
the gate, the mean and the PI update are specified in the Arran-TTR interface,
sections Epoch walk and Filter update, and are not repeated here.

.. list-table:: Steering latency (plan)
   :header-rows: 1
   :widths: 60 16 24

   * - step
     - clock
     - cycles
   * - sample register, counter, tick toggle
     - smp_clk
     - 2
   * - synchroniser into core_clk
     - core_clk
     - 3 at most
   * - latch all channels
     - core_clk
     - 1
   * - walk of 3 x ``NUM_LANES`` slots (extrapolate, residual, gate, sum)
     - core_clk
     - 15 at five lanes
   * - pipeline depth of the walk
     - core_clk
     - 6
   * - average, PI update, steering register
     - core_clk
     - 8
   * - total
     -
     - 2 smp + 33 core

At five lanes the plan gives 2 x 24.4379 + 33 x 7.2727 = 288.9 ns, and at four
lanes 267.1 ns. The limit is 4 smp_clk plus 44 core_clk cycles, which is
97.75 + 320.00 = 417.75 ns, so the plan holds 2 smp_clk and 11 core_clk cycles
in hand at five lanes. The latency is fixed in core cycles after the
synchroniser, because the host's time-error budget counts it as fixed. Every
bench run prints ``FIGURE steer_latency_ns``, its worst epoch from the smp_clk
edge of the epoch's last sample to the ``ts_steer`` pulse.

The epoch length register lives in the core domain. It crosses to smp_clk as
held data with a toggle and takes effect at the next epoch boundary, except
in the first epoch after smp_rst_n, which takes a new length that arrives
before its count reaches it. Writes
are rounded down to a multiple of 8 and clamped to 1,024 to 40,920 samples.

Channel valid bit
~~~~~~~~~~~~~~~~~

A channel that has lost samples or chips must not steer the time scale, even if
its residual happens to fall inside the gate. Each channel has a valid bit,
and the filter accepts a channel only when it is enabled, valid and running.
The bit is cleared by a ring flush or any other sample loss, an underrun, a
restart and a disable. Only the host sets it, through ``CHAN_VALID``, once it
has reacquired the channel.

Holdover timer
~~~~~~~~~~~~~~

If the epoch ticks stop, for example because ``smp_clk`` has failed, no walk
would ever run and holdover would never start. The clock filter therefore
counts core cycles since the last walk or reset. At 3.5 x ``EPOCH_LEN`` core
cycles it starts a timer walk, which runs the holdover update and logs a record
with bit 63 set, and it repeats this at the same interval while no strobe
arrives. A new epoch length reaches the sample counter only at the next epoch
boundary, so the timer takes the largest of the length now and the lengths at
the last two walks. A strobe that arrives during a timer walk, up to the cycle of
its update, cancels it with no change and no record, so no epoch is lost; the
cancelled timer walk is not one of the last two walks. An epoch takes 3.36 x ``EPOCH_LEN`` core cycles, so the timer fires
when a tick is 4.2% of an epoch late (143,220 cycles or 1.042 ms at 40,920
samples).

Clocks, crossings and modes
---------------------------

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 34 12 38

   * - clock
     - source
     - period (ns)
     - contents
   * - core_clk
     - chip clock controller
     - 7.2727
     - reader, lanes, epoch strobe, filter, time scale, registers, memories'
       core ports
   * - bus_clk
     - same controller, core_clk divided by 2, rising edges aligned
     - 14.5454
     - AXI4-Lite slave, ``irq``
   * - smp_clk
     - RF front end, asynchronous
     - 24.4379
     - capture, packer, ring write side
   * - sec_clk
     - security module oscillator, asynchronous
     - 20.0
     - keystream link, buffer write sides
   * - test_clk (shift only)
     - all four clock ports
     - 40.0
     - every register

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. bus_clk is
timed with core_clk. Bus-to-core and core-to-bus paths are single core periods
with no multicycle exception, and a core-side signal that bus_clk samples is
held for two core cycles.

Every crossing between core, smp and sec takes one of three forms: a Gray
count, a toggle, or held data qualified by a synchronised toggle. Each is
bounded by ``set_max_delay -ignore_clock_latency`` of at most 7.0 ns, with a
false path for hold.

.. list-table:: Crossings
   :header-rows: 1
   :widths: 44 18 38

   * - signal
     - direction
     - form
   * - ring write pointer
     - smp to core
     - nine-bit Gray count
   * - ring read pointer
     - core to smp
     - nine-bit Gray count
   * - epoch tick and epoch word address
     - smp to core
     - held data with a toggle that changes again only after the core's
       acknowledge
   * - ring overflow and lost-tick events
     - smp to core
     - toggle that changes again only after the core's acknowledge; events
       in between are held and sent after it
   * - acknowledges of the tick, overflow and lost-tick toggles
     - core to smp
     - the toggle value that the core has taken
   * - epoch length
     - core to smp
     - held data with toggle
   * - region write counts, one per channel
     - sec to core
     - eight-bit Gray count
   * - region read counts, one per channel
     - core to sec
     - eight-bit Gray count
   * - restart request and acknowledge, one pair per channel
     - both ways
     - toggle
   * - channel enable for the link's drop rule
     - core to sec
     - held data with toggle
   * - dropped-word count
     - sec to core
     - four-bit Gray count
   * - dropped words counted by the core
     - core to sec
     - the same count as the core has synchronised it
   * - reset state of the other side
     - between core, smp and sec, each way
     - one bit through a two-flop synchroniser, changing once on entry and
       once on exit

No event is lost while its receiver's clock is stopped. An event toggle
changes again only once the receiver has returned the value that it took, so
two changes can never cancel, and the packer holds an overflow that comes
meanwhile and sends it after the acknowledge. An epoch tick that finds the
last one unacknowledged is lost, and the packer reports it as a lost tick,
which raises SMP_LOST and clears every valid bit. The link takes no keystream
word while 12 dropped words are uncounted by the core, so the four-bit count
never runs a whole wrap ahead. With core_clk running, every acknowledge is
back within about 100 ns, long before the next tick or overflow.

A receiver's edge register is loaded from its synchroniser output when either
side leaves reset. Edges are ignored while the sending side is in reset, and
the epoch strobe also ignores edges while a walk runs. A reset therefore
neither makes nor loses an event.

There are two modes, ``func`` and ``shift``. In ``func`` the four clocks above
run. In ``shift``, ``scan_en`` and ``test_mode`` are 1, and one clock named
``test_clk`` is created on all four clock ports. There is no capture mode in
the constraints.

Resets
------

Each domain has an active-low reset (``core_rst_n``, ``bus_rst_n``,
``smp_rst_n``, ``sec_rst_n``), asserted and released through a two-flop
synchroniser of its own clock. The raw reset is the synchroniser's data, so
every register changes only on its own clock's edge, and no register can take
a value from another domain's register in the middle of that register's
reset. Each clock must run while its reset is asserted. What each reset clears, what the other
domains do meanwhile, and how the ports behave are given in the Arran-TTR
interface, section Resets. ``test_mode`` bypasses the reset synchronisers.

Every reset has a minimum length of 100 ns. The domain's own synchroniser
needs the reset for two of its clock's edges, so the length is set by the
other domains, which learn of the reset through two-flop synchronisers of
their own clocks. We require each
domain to have registered a reset before it ends, so that each domain sees one
clean interval that overlaps the real one and does not see a reset start after
it has ended. The slowest clock is smp_clk.

.. list-table:: Minimum reset length
   :header-rows: 1
   :widths: 76 24

   * - step
     - smp_clk periods
   * - wait for the first edge after assertion
     - up to 1
   * - that edge may meet the first stage's setup window and resolve to the
       old value
     - 1
   * - first stage to second stage
     - 1
   * - second stage to the register that acts on it (pointer hold, sample drop)
     - 1
   * - total
     - 4, which is 97.75 ns

We round 97.75 ns up to 100 ns. The other clocks need less for the same four
edges (sec_clk 80.0 ns, bus_clk 58.2 ns and core_clk 29.1 ns). The testbench
applies each reset at this length, alone and together.

Scan and clock gates
--------------------

Full scan uses eight chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, ordered
by domain and then by placement. In shift mode all four trees run on
``test_clk``, but their depths differ, so a lockup latch is placed at each hop
from one tree to another. Each synchroniser is stitched as one unit in stage
order. Its first stage then drives only its second stage, and no chain or hop
ends on a stage other than the last. Stitching by placement alone would let
about 215 first stages drive a neighbour's scan input or a ``scan_out`` at
four lanes, which the crossings check fails. The chain order is checked by the
project's scan-plan check in CI.

In ``func`` mode ``scan_en`` is held at 0, so every scan flop takes its D
input. The scan ports keep the north edge's 8 ns budget, counted from the
``bus_clk`` tree, because every chain starts and ends among the ``bus_clk``
flops beside those pins. A path through a lockup latch ends on a scan input
that ``func`` mode never selects, so the functional constraints set those
paths false, with that reason beside the exception. In ``shift`` mode one test
clock drives all four trees, and paths between trees (synchroniser first
stages, lockup hops and the reset bypasses) get a hold check that the
functional constraints leave out. The flow repairs them in a session of its
own with the ``shift`` constraints after the tree (``flow/shift_hold.tcl``).

Clock gates are ``sg13g2_slgcp_1`` cells behind the ``clock_gate`` wrapper.
There is one per lane, one per channel's accumulator bank, one for the filter
and one per register group. ``test_mode`` drives the cell's scan enable, so it
opens every gate in test.

Sizes and margins
-----------------

These are plan figures, derived from the requirements, the interface and the
macro data.

.. list-table:: Derived sizes
   :header-rows: 1
   :widths: 24 56 20

   * - quantity
     - derivation
     - result
   * - accumulator width
     - With I and Q in {1, 3} in magnitude and the interface's cosine and
       sine table, \|I'\| is at most 3 x 2 + 3 x 1 = 9. An epoch of 40,920
       samples sums at most 40,920 x 9 = 368,280, under 2\ :sup:`19` =
       524,288.
     - 20-bit signed
   * - accumulator, general bound
     - At a looser bound of 12 per product (3 x 2 + 3 x 2), 40,920 x 12 =
       491,040 still fits. The longest epoch at that bound is 524,287 / 12.
     - 43,690 samples
   * - sample ring
     - 256 words x 8 samples = 2,048 samples at 40.92 MS/s
     - 50 us
   * - keystream region
     - 80 words x 32 chips = 2,560 chips at 10.23 Mcps
     - 250 us
   * - ``ks_room`` threshold
     - room while at most 76 of 80 words are held, two words in flight at
       most, two left over
     - 4 words of margin
   * - lane time
     - 3.0 of 24.4379 / 7.2727 = 3.36 core cycles per sample
     - 11% spare
   * - steering latency
     - 2 smp + 33 core (five lanes) against 4 smp + 44 core
     - 288.9 of 417.75 ns
   * - holdover timer
     - 3.5 x ``EPOCH_LEN`` core cycles against 3.36 x ``EPOCH_LEN`` per epoch
     - 4.2% late

Floorplan
---------

The outline is 1.3:1, wider than tall, at 54% starting utilisation. We count
utilisation as the flow and signoff do, as synthesised cells plus macros over
the whole core with the keep-out included.

.. list-table:: Outline (plan)
   :header-rows: 1
   :widths: 60 40

   * - item
     - area (um\ :sup:`2`)
   * - five two-port macros, 5 x 702.83 x 136.97
     - 481,333
   * - two single-port macros, 2 x 784.48 x 118.78
     - 186,361
   * - macros
     - 667,700
   * - standard cells
     - about 520,000
   * - core at 54%, (520,000 + 667,700) / 0.54
     - 2,199,000, near 1,690 x 1,300 um

The outline is recomputed from the first synthesis, once that has fixed the
lane count, and is fixed at RTL freeze. At three lanes the flow's synthesis
gave 1,159,834 um2 of cells and the six macros take 571,428 um2, so the core is
2,041.0 x 1,564.9 um at 54.20% starting utilisation (placement run P6, as the
plan check counts it). The
figures above are the plan's and are kept to show how the outline was first
sized.

The key-fuse bank of the security module takes a 380 x 300 um keep-out at the
south-west corner. It carries a placement blockage and routing blockages on
Metal1 to Metal5, and no supply metal below TopMetal1 enters it.

Macros are never rotated, because their pins are on Metal2 along one long edge
(the bottom edge in R0). They stand in two columns, each macro's pin edge
facing the logic band that uses it.

::

    north: s_axi_*, irq, scan_*, test_mode, core and bus clocks and resets
   +--------------------------------------------------------------+
   | KS2 (R0, pins down)      registers   KS3 (R0, pins down)     |
   |   lane 2                               lane 3                |
   |   packer, reader                     HOLD (R0, pins down)    |
   | RING (MX, pins up)          filter     time scale            | east: ts_*
   |   lane 0                             HIST (MX, pins up)      |
   | KS0 (MX, pins up)                      lane 1                |
   | KEEP-OUT    keystream link           KS1 (MX, pins up)       |
   +--------------------------------------------------------------+
    south: ks_*, sec_clk, sec_rst_n, east of x = 400 um
    west: smp_clk, smp_rst_n, smp_i, smp_q

The west column is 702.83 um wide. From the bottom it holds the keep-out, KS0
facing up into lane 0, the sample ring facing up into the packer and reader
band, then lane 2 and KS2 facing down into it. The keep-out pushes lane 0 above
it, so lane 0 has the shortest band. The east column is 784.48 um wide. From
the bottom it holds KS1 facing up into lane 1, the measurement history facing
up and the holdover log facing down into the filter and time scale band, then
lane 3 and KS3 facing down into it. The packer sits next to the west-edge
sample pins and the time scale next to the east-edge time pins.

.. list-table:: Column heights at 1,300 um (plan)
   :header-rows: 1
   :widths: 20 50 30

   * - column
     - fixed height
     - left for three bands
   * - west
     - keep-out 300 + 3 x 136.97
     - 589 um
   * - east
     - 2 x 136.97 + 2 x 118.78
     - 788 um

The middle column, about 200 um wide (plan), carries the vertical routes,
because the macros block Metal2 to Metal4 and Metal5 runs horizontally. It
holds about 480 tracks on each of Metal2 and Metal4 at 0.42 um pitch (plan).
Horizontal routes cross macros on Metal5 only. The keystream link sits in the
pocket east of the keep-out, next to its pins, and the register block sits
under the north edge (between KS2 and KS3 at four lanes). Channels in front of a pin edge are
at least 60 um deep.

.. list-table:: Pins by edge
   :header-rows: 1
   :widths: 14 86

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

At five lanes a row with KS4 over lane 4 is added to the top of the west
column, about 420 um of height, and the outline is recomputed. At three lanes
KS3 and lane 3 are dropped from the top of the east column. The register block
stays under the north edge in both cases.

Bands
~~~~~

The first layouts sized the bands evenly, before synthesis, and the filter
did not fit its band. In run F2 the filter held 27,972 cells (357,580 um2)
but its band between the history and the holdover log held 0.31 mm2, so the
placer spread it over three east bands and the middle column, and its worst
path ran round the 784 um holdover log. From run F4 on, each band is sized
from the synthesised area of the units that it holds. In runs F4 and F5 each
unit was held to its band during global placement; from run F6 it is not (see
"Placement without the bands" below).

Synthesis is flat, so a unit is found from the names of its registers, which
keep their RTL path (``u_clock_filter.*``, ``u_rx_front.g_lane[1].*`` and so
on), and from their fan-in cones: a gate belongs to a unit when all its loads
lie in that unit's cones. ``flow/units.tcl`` lists the paths of each unit.

.. list-table:: Units and their bands (run F5's floorplan, scan flops in)
   :header-rows: 1
   :widths: 18 42 20 20

   * - unit
     - RTL paths
     - cells
     - area (um2)
   * - lane 0, 1, 2
     - ``u_rx_front.g_lane[n]`` (lane and keystream buffer), the reader's
       stage for lane n, the host's registers of channels 3n to 3n + 2, and
       the lane's part of the host's read multiplexer
     - 11,746 to 11,809
     - 267,510 to 268,159
   * - filter
     - ``u_clock_filter``, ``u_time_scale``, ``u_meas_store``, and the
       filter's part of the read multiplexer
     - 28,476
     - 379,843
   * - registers
     - the rest of ``u_core_regs``, ``u_reg_axi``, bus and core reset
       synchronisers
     - 4,227
     - 91,816
   * - packer and reader
     - the rest of ``u_rx_front``, sample reset synchroniser
     - 2,683
     - 57,598
   * - link
     - ``u_link``, its synchronisers, sec reset synchroniser
     - 451
     - 11,536

The host's read multiplexer lies in the fan-in cone of the read data
register, so by cones alone it all belongs to the register block, and every
readable bit of the lanes and the filter would run to the register band on a
wire of its own. A gate of the register block whose registers come, apart from
the register block's own (the read address), from one other unit alone joins
that unit instead (2,319 gates in F5's floorplan), so that each unit's part of
the multiplexer sits with its sources.

About 0.8% of the area (gates that feed two units) belongs to no unit. The
macros keep their columns and order. Each band runs from its column's outer
edge into the middle column. The west half holds lanes 0 and 2 and the packer
and reader above the keep-out, with the link in a 100 um deep band east of the
keep-out. The east half holds lane 1 and the filter, between the history and
the holdover log, which stands under the north edge. The register block takes
a strip of the middle column over the whole height, beside every unit that it
reads and writes, with the host's pins above it on the north edge. In run F4
it sat in a band over the holdover log, and the lanes' and filter's register
traffic had only the 210 um gap between the middle column and the macro to
cross the macro row: trial f5a's placement had 1,749 nets across that row,
and its global route overflowed there (record "Run F5: the banded floorplan's
global route"). Every route between the halves crosses the strip, so it holds
its cells at three quarters of the density of the other bands. We choose the
split between the halves and the strip's width so that every other unit sees
the same density, which is the cell area over its band less the macros in it:

.. math::

   d = \frac{A_\text{lane 0} + A_\text{front} + A_\text{lane 2}}{R_\text{west}}
     = \frac{A_\text{lane 1} + A_\text{filter}}{R_\text{east}}
     = \frac{4}{3} \, \frac{A_\text{registers}}{R_\text{strip}}

With the areas above this gives the split at x = 1,020.5 um and 1,156.8 um
(a strip 136.3 um wide) and d = 0.572. Each band's height is then its unit's
area over d, plus its macros, over the band's width; the packer and reader's
band keeps at least the 60 um channel over the ring's pins. Lane 0 takes the
pocket east of the keep-out only beyond KS0's east end, since cells under KS0
reach the rest of the lane only round the macro; the rest of the pocket is in
no band. Each band is cut round the macros in it, since global placement put
cells over a macro inside a band and legalisation then moved them off the
macro's far edge. In run F5 the bands are:

.. list-table:: Bands at d = 0.572 (run F5)
   :header-rows: 1
   :widths: 22 38 40

   * - band
     - extent (um)
     - macros in it
   * - link
     - x 400.2 to 1,020.5, y 22.7 to 122.7
     - none
   * - lane 0
     - x 20.2 to 1,020.5, y 322.7 to 831.6, and from x 723.0 down to y 122.7
     - KS0
   * - packer and reader
     - x 20.2 to 1,020.5, y 831.6 to 1,031.9
     - RING
   * - lane 2
     - x 20.2 to 1,020.5, y 1,031.9 to the north edge
     - KS2
   * - registers
     - x 1,020.5 to 1,156.8, y 22.7 to the north edge
     - none
   * - lane 1
     - x 1,156.8 to 2,061.1, y 22.7 to 650.2
     - KS1
   * - filter
     - x 1,156.8 to 2,061.1, y 650.2 to the north edge
     - HIST, HOLD (under the north edge)

The filter's band had 0.31 mm2 of free room in F2 and has 0.66 mm2 in F5,
and it holds both macros that the filter uses. The host's channel registers sit with
the lane that they feed: in F4's first placement they were in the register
band, and the lanes' rate buses ran across the block. ``flow/macro_place.tcl``
derives the bands from the synthesised netlist at each run and keeps them on
the block. ``flow/place_bands.tcl`` turns them into placement regions for
global placement only, with every remaining cell given to the unit of most of
its neighbours, because the legaliser treats a region as a fence that keeps
every other cell out, buffers included. Global placement stops at 10%
overflow and leaves some cells outside their regions (in trial f5e, 2,108 of
the filter's cells lay more than 60 um out, most of them over the history
macro), so ``flow/global_place_check.tcl`` moves each cell still outside its
band to the nearest place inside it before the bands are released. The plan
check in CI held at least 95% of each unit's synthesised cell area within
20 um of its band.

Placement without the bands
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Held to their bands, the units could not be routed. The lanes, the filter and
the register block share about 1,500 nets between the filter and the lanes
and 1,000 between the filter and the register block (each lane's measurement
results, the filter's part of the host's read multiplexer and the host's
channel registers). With a macro row between the bands, those nets averaged
260 to 740 um by unit pair in f5f, against 50 to 80 um without the bands, and
the placement's half-perimeter wire rose from 4.53 m (F3) to 6.96 m. The trial
global route of the best banded placement, f5f, overflowed by 20,887, and
that of F5's floorplan placed without the bands (f6a) by none (record "Run
F6: placement without the bands").

From run F6 global placement runs without the regions, timing-driven, at a
target density of 0.55 (``ARRAN_BANDS = 0`` in ``flow/config.mk``;
``ARRAN_BANDS = 1`` restores the banded placement for a trial). The bands
stay on the block, since they set the macros' places and the pin edges, and
the plan check still measures each unit's share of its cell area within 20 um
of its band. In f6a those shares are 16.6% (register block) to 69.1%
(filter). The 95% target of the plan check is not met and stays open
(``signoff/pending``, row ``plan_bands``); the check holds each unit to its
F6 share less 5 points, so that a placement that moves a unit away from its
macros still fails.

The routing blockage of the keep-out reaches the die's west and south edges.
In F2, 26 of the block's nets ran in the margin strips round the keep-out,
which would have closed the fuse bank's routes to the chip. The sample pins
stay north of the keep-out for the same reason.

Power grid
----------

The grid uses four layers:

* Metal1 follow-pin rails along the standard-cell rows
* Metal5 horizontal stripes, which also cross the macros' Metal4 supply pins
* TopMetal1 vertical straps
* TopMetal2 horizontal straps, which are the block's supply pins

TopMetal2 lines wider than 5 um keep 5 um from any neighbour that runs beside
them for over 50 um (the kit's TM2.bR), in straps and at the block edge alike.
A script of the project measures this on the final layout. No Metal1 to Metal5
supply metal enters the keep-out.

Static IR drop is at most 3% on each rail at the workload's power, measured
from the block's TopMetal2 pins. The chip's own drop to those pins adds to it,
so the integration notes give the chip team the block's measured drop and the
rule for landing its straps.

Clock trees
-----------

The four trees are built to one insertion target of about 2.0 ns at the slow
corner (plan), under the 2.7 ns limit. Skew is at most 0.6 ns in each domain.
The small trees (bus_clk, smp_clk and sec_clk) get their delay at the root.
That keeps core_clk and bus_clk within 0.3 ns of each other, and the skew
across all four trees in shift mode within 0.6 ns. Macro clock pins may be
scheduled up to 0.3 ns early, which helps both the read path and the macro
input hold, and they stay inside the 0.6 ns window. Leaves drive at most eight
sinks, as the kit's Liberty requires.

core_clk's tree is the deep one, and it sets the insertion target of the
others. It is built in this order, in ``flow/pre_cts.tcl`` and
``flow/cts.tcl``:

#. Each clock pin is given its region (``flow/clock_regions.tcl``): the
   middle column between the two macro columns, with the pockets beside the
   macros' inner ends, or one of the gaps between two macros of a column.
   Each clock port feeds one ``sg13g2_buf_16`` for each region, in the middle
   column at the region's inner edge and level with its registers; each clock
   gate stays in the region that holds most of its registers and gets a copy
   for each other region that its registers lie in, fed from that region.
   No clock net then has to cross a macro row: on f6a's routed layout, which
   had no regions, tree nets joined buffers on both sides of the history
   macro, the route went round its inner end, and hold missed by up to
   1.143 ns where the tree stage's estimates had read +0.06 ns.
#. Each clock gate is placed at the centre of the registers that it clocks.
   The placer weighs neither the gate's clock input nor its wide output, so a
   lane's gate could sit at the edge of its band.
#. The tree builder makes an H-tree of ``sg13g2_buf_16`` with buffers at most
   400 um apart, from the port to every clock gate and ungated register, and
   a subtree behind each gate. It treats each gate as a sink whose insertion
   is that of its subtree and delays the ungated registers to match (F4: ten
   delay buffers, 1.0 ns, before core_clk's register tree).
#. Tree buffers with more than eight loads have their loads split by place,
   and sinks that hang on a branch net more than 80 um from its driver move to
   the nearest leaf buffer with room or get one of their own, which keeps
   clock-pin slew within 150 ps at the typical corner.
#. A strong buffer at each clock port takes over the port's wire, and the
   small trees get delay buffers at the root until their mid-point arrival
   is within half a buffer of core_clk's.

There are three kinds of gated subtree. A lane's gate (1,175 registers) and
each bank's gate (240) sit behind one gate level, the filter's behind one, and
the host's byte registers behind three in series (configuration, channel
commit and byte gates, eight registers each). The latest sinks are the byte
registers (3.16 ns in a trial on F4's placement, before the port buffer) and
the earliest a lane's (2.38 ns). Without the builder's delay buffers the
ungated registers arrived at 1.65 ns and a lane's gated registers at 3.12 ns,
so the gated subtrees set the insertion delay, and the delay buffers, in
steps of about 0.1 ns, lift the ungated registers up to them.

.. list-table:: core_clk at the slow corner by run (the flow's estimates, without sign-off's capacitance factor unless named)
   :header-rows: 1
   :widths: 12 44 22 22

   * - run
     - tree change
     - insertion (ns)
     - skew (ns)
   * - F1
     - first tree, root buffers untrimmed
     - 3.008 (bus_clk)
     - 0.687
   * - F2
     - root buffers trimmed, fanout split
     - 2.860 with the factor
     - 0.796 with the factor
   * - F3
     - corner factors on every estimate
     - 2.94
     - 0.86
   * - F4
     - bands, gates at the centre of their registers, far sinks moved
     - 2.97
     - 0.71
   * - f5f
     - F5's floorplan (register block in the middle column), same tree
     - 2.64
     - 0.74
   * - f6a
     - F5's floorplan placed without the bands, same tree
     - 2.93
     - 0.88
   * - f6r
     - f6a routed and extracted, with the factor
     - 4.157
     - 2.046
   * - f6d, F7
     - clock regions bounded by the macros
     - 3.34
     - 0.96
   * - f8r
     - F8 (regions, port buffers) routed and extracted, with the factor
     - 3.335
     - 1.066

Neither target is met at the slow corner. f6a is the first run after F2
to be routed, and its routed tree (f6r) reads far worse than its estimate:
nets that join buffers across a macro row go round the macro's inner end, a
detour that the placement estimates do not see, and the channel 5 commit
gate (``sg13g2_slgcp_1``) drives such a net at a 0.86 ns slew. The regions
(f6d, F7) keep every tree net inside one region; by estimate they add the
region buffer's level (about 0.35 ns) and change no skew, but on global-route
parasitics they took hold from -0.55 ns to -0.06 ns. At the fast corner the
estimates meet both targets (f6a 0.99 to 1.43 ns) and the routed f6a does
not (skew 0.917 ns). Routed with the regions (f8r), core_clk reads 3.335 ns
and 1.066 ns at the slow corner, close to its estimate, and meets both
targets at the fast corner (1.449 ns, 0.442 ns); hold fell from f6r's
-1.143 ns to -0.160 ns. The next steps are a shallower trunk in the middle
column, which would give back the region buffer's level, and the gated
subtrees inside each region.

Timing budget
-------------

.. list-table:: Core path at the slow corner (plan)
   :header-rows: 1
   :widths: 70 30

   * - item
     - ns
   * - core_clk period
     - 7.2727
   * - setup uncertainty, 3%
     - -0.218
   * - late derate, 5% of the period
     - -0.364
   * - left for a core path
     - 6.69
   * - two-port macro read, ``B_CLK`` to ``B_DOUT``
     - -5.25
   * - left for wire and the capture register's setup
     - 1.44, about 1.2 after setup

Long paths are fixed in the RTL until placed timing at the slow corner, with
scan flops, clock gates, OCV and uncertainty in, is within 5% of the period
(-0.36 ns). That gate is for RTL fixes only. Detailed routing starts when the
repaired slow-corner setup slack after the tree is non-negative with about
0.3 ns in hand and global routing has no overflow, because setup on this kit
reads about 0.6 ns worse after global routing than at placement.

Hold buffers and delay cells stay within 8% of the standard-cell area, about
41,600 um\ :sup:`2` at the plan's cell area. They are reported by cause:
domain crossings, macro pins, scan hops and ports.

The block has one hardened level, so there is no hierarchy to time across. The
flat timing of the block is its sign-off timing.
