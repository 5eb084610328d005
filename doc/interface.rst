Arran-TTR interface
===================

Arran-TTR is seen from outside through five groups of ports, one AXI4-Lite
register map and two memories that the host reads through that map. This
document gives every port, register and record field, and the outcome wherever
two requests can meet on one address or resource. ``NUM_LANES`` is the number
of correlator lanes (3 to 5) and ``NUM_CHANNELS`` is ``3 * NUM_LANES``. A
channel is numbered ``lane * 3 + slot``. The examples below use the built
configuration of three lanes (nine channels).

Ports
-----

All ports are single-bit or packed vectors. Budgets count from the mean clock
arrival at the port registers, and every port is specified with a
``sg13g2_buf_2`` driver and a 20 fF load.

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 10 52

   * - port
     - dir
     - edge
     - clock
     - function
   * - ``core_clk``
     - in
     - north
     - 
     - 137.5 MHz core clock
   * - ``core_rst_n``
     - in
     - north
     - async
     - core domain reset, active low
   * - ``bus_clk``
     - in
     - north
     - 
     - 68.75 MHz, ``core_clk`` divided by two, rising edges aligned
   * - ``bus_rst_n``
     - in
     - north
     - async
     - register block reset, active low
   * - ``s_axi_awaddr[13:0]``, ``s_axi_awvalid``, ``s_axi_awready``
     - in/in/out
     - north
     - bus_clk
     - AXI4-Lite write address
   * - ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``, ``s_axi_wvalid``, ``s_axi_wready``
     - in/in/in/out
     - north
     - bus_clk
     - AXI4-Lite write data
   * - ``s_axi_bresp[1:0]``, ``s_axi_bvalid``, ``s_axi_bready``
     - out/out/in
     - north
     - bus_clk
     - AXI4-Lite write response
   * - ``s_axi_araddr[13:0]``, ``s_axi_arvalid``, ``s_axi_arready``
     - in/in/out
     - north
     - bus_clk
     - AXI4-Lite read address
   * - ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``, ``s_axi_rvalid``, ``s_axi_rready``
     - out/out/out/in
     - north
     - bus_clk
     - AXI4-Lite read data
   * - ``irq``
     - out
     - north
     - bus_clk
     - interrupt, active high, level
   * - ``smp_clk``
     - in
     - west
     - 
     - 40.92 MHz sample clock from the RF front end
   * - ``smp_rst_n``
     - in
     - west
     - async
     - sample domain reset, active low
   * - ``smp_i[1:0]``, ``smp_q[1:0]``
     - in
     - west
     - smp_clk
     - one I and Q sample per ``smp_clk`` cycle
   * - ``sec_clk``
     - in
     - south
     - 
     - 50 MHz keystream link clock
   * - ``sec_rst_n``
     - in
     - south
     - async
     - keystream link reset, active low
   * - ``ks_valid``, ``ks_chan[3:0]``, ``ks_data[31:0]``
     - in
     - south
     - sec_clk
     - keystream word and its channel
   * - ``ks_ready``
     - out
     - south
     - sec_clk
     - link accepts a word in this cycle
   * - ``ks_room[NUM_CHANNELS-1:0]``
     - out
     - south
     - sec_clk
     - channel has room for at least four more words
   * - ``ts_tod[63:0]``
     - out
     - east
     - core_clk
     - time of day, ``{seconds[31:0], 2'b00, nanoseconds[29:0]}``
   * - ``ts_pps``
     - out
     - east
     - core_clk
     - one pulse per second, high while nanoseconds are below 100,000,000
   * - ``ts_steer``
     - out
     - east
     - core_clk
     - high for one cycle when a new steering word takes effect
   * - ``scan_en``
     - in
     - north
     - test_clk
     - scan shift enable
   * - ``test_mode``
     - in
     - north
     - static
     - bypasses reset synchronisers and opens every clock gate
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - north
     - test_clk
     - eight scan chains; ``scan_out`` is driven low until the chains are stitched

.. list-table:: Port budgets
   :header-rows: 1

   * - group
     - input delay (ns)
     - output delay (ns)
   * - ``smp_i``, ``smp_q``
     - 0 to 10
     - 
   * - ``ks_valid``, ``ks_chan``, ``ks_data``
     - 0 to 10
     - 
   * - ``ks_ready``, ``ks_room``
     - 
     - 0 to 9
   * - ``s_axi_*``, ``irq``
     - 0 to 8
     - 0 to 8
   * - ``ts_*``
     - 
     - 0 to 3.5
   * - scan ports in shift mode
     - 0 to 12
     - 0 to 12

Samples
-------

Each ``smp_clk`` cycle carries one sample. Each 2-bit component is sign and
magnitude: bit 1 set means negative, and bit 0 set means magnitude 3, else 1.

.. list-table::
   :header-rows: 1

   * - code
     - 00
     - 01
     - 10
     - 11
   * - value
     - +1
     - +3
     - -1
     - -3

The packer stores sample *k* of a word (0 is the oldest) as the nibble
``{smp_i, smp_q}`` in bits ``[4k+3:4k]``. Sample 0 of every epoch is nibble 0 of
a ring word, because the epoch length is a multiple of eight.

Keystream link
--------------

A word is transferred on a rising ``sec_clk`` edge with ``ks_valid`` and
``ks_ready`` both high. ``ks_chan`` selects the channel. Chip *n* of a word
(0 first) is bit *n* of ``ks_data``, and chip bit 0 means +1, 1 means -1.

``ks_ready`` is driven from registers alone. It is high when the two-entry skid buffer
can take a word in the next cycle, so a source that sees it high may send one
word in that cycle.

``ks_room[c]`` is driven from registers alone, high when channel *c* is enabled and its
region holds at most 76 of its 80 words, counting words already accepted for it and not yet
written. A source that sends only to channels that show room never blocks the
link, since at most two words for one channel can be in flight when its room
bit falls. The security module is expected to serve every channel that shows
room, so each channel is supplied at its own rate.

``ks_room[c]`` is low while the link holds the region stopped for a restart.
Words for a channel sent between the ``CHAN_RESTART`` write and the end of its
restart are lost, and those taken before the link stops the region are not
counted in ``KS_DROPPED``. The security module starts the channel's new stream
once the host has seen ``CHAN_RESTART`` clear.

.. list-table:: Outcome of a keystream word
   :header-rows: 1

   * - channel state
     - outcome
   * - enabled, region has a free word
     - written to the region
   * - enabled, region full
     - held in the skid buffer, ``ks_ready`` falls, and the link waits until
       the lane frees a word
   * - disabled, restarting, or absent (``ks_chan`` at or above ``NUM_CHANNELS``)
     - accepted, counted in ``KS_DROPPED`` and dropped
   * - any, while ``sec_rst_n`` or ``core_rst_n`` is asserted, or while the
       link restart after a reset runs
     - not accepted, ``ks_ready`` and every ``ks_room`` bit are low
   * - any, while 12 dropped words are still to be counted by the core (which
       happens only while ``core_clk`` is stopped)
     - not accepted, ``ks_ready`` is low until the core has counted them, so
       ``KS_DROPPED`` counts every dropped word

Time outputs
------------

The time scale counts ``{seconds, nanoseconds, fraction}`` with a 32-bit
fraction of a nanosecond. Every ``core_clk`` cycle it adds the nominal
increment of 7.272727 ns (``0x7_45D1745D`` in units of 2\ :sup:`-32` ns) plus the
signed 32-bit steering word in the same units. Nanoseconds wrap at
1,000,000,000 into the seconds. ``ts_tod`` and ``ts_pps`` are register outputs
and change only on ``core_clk``.

Register map
------------

Registers are 32 bits wide at word-aligned byte addresses. The low two address
bits are ignored. Byte strobes are honoured: a byte whose strobe is low keeps its value, and on action and
write-one registers the bits of that byte do nothing. Reserved bits read zero.
An access to an address that is not listed completes with ``SLVERR`` and reads
zero. A write to a read-only register completes with ``OKAY`` and changes
nothing. Every register below belongs to the core domain and returns to its
reset value on ``core_rst_n``.

.. list-table:: Global registers
   :header-rows: 1
   :widths: 10 18 8 14 50

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4154_01\ *NN*
     - ``[31:16]`` 0x4154, ``[15:8]`` version 1, ``[7:0]`` ``NUM_LANES``
   * - 0x004
     - ``CTRL``
     - W, self-clearing
     - 0
     - ``[0]`` TOD_LOAD: load ``TOD_SET_*`` into the time scale;
       ``[1]`` RESEED: the next walk gates with ``GATE_MAX``;
       ``[2]`` COUNTER_CLEAR: clears ``BUSY_CYCLES``, ``WAIT_CYCLES``,
       ``SAMPLES``, ``KS_DROPPED`` and ``RING_PEAK``
   * - 0x008
     - ``STATUS``
     - RO
     - 0x1
     - ``[0]`` holdover; ``[1]`` link ready (restart after reset done);
       ``[12:8]`` channels accepted at the last walk
   * - 0x00C
     - ``IRQ_STATUS``
     - W1C
     - 0
     - ``[0]`` EPOCH, walk done; ``[1]`` DUMP, lanes passed an epoch sample;
       ``[2]`` HOLDOVER_ENTER; ``[3]`` HOLDOVER_EXIT; ``[4]`` RING_OVERFLOW;
       ``[5]`` UNDERRUN, any channel; ``[6]`` SMP_LOST, samples or an epoch
       tick lost to a reset, an overflow or a stopped ``core_clk``
   * - 0x010
     - ``IRQ_ENABLE``
     - RW
     - 0
     - same bits; ``irq`` is high while ``IRQ_STATUS & IRQ_ENABLE`` is not zero
   * - 0x014
     - ``EPOCH_LEN``
     - RW
     - 40,920
     - samples per epoch; a write is rounded down to a multiple of 8 and
       clamped to 1,024 to 40,920, and reads return the stored value
   * - 0x018
     - ``CHAN_ENABLE``
     - RW
     - 0
     - one bit per channel
   * - 0x01C
     - ``CHAN_VALID``
     - RO, W1S
     - 0
     - one bit per channel; a write of 1 marks the channel reacquired
   * - 0x020
     - ``CHAN_RESTART``
     - W1S, RO busy
     - 0
     - a write of 1 restarts the channel; reads show restarts in progress
   * - 0x024
     - ``CHAN_UNDERRUN``
     - W1C
     - 0
     - sticky, one bit per channel
   * - 0x028
     - ``KS_DROPPED``
     - RO
     - 0
     - keystream words dropped, wraps
   * - 0x02C
     - ``RING_PEAK``
     - RO
     - 0
     - ``[8:0]`` most words held in the sample ring
   * - 0x030
     - ``BUSY_CYCLES``
     - RO
     - 0
     - core cycles spent issuing sample slots
   * - 0x034
     - ``WAIT_CYCLES``
     - RO
     - 0
     - core cycles the reader waited for the ring
   * - 0x038
     - ``SAMPLES``
     - RO
     - 0
     - samples broadcast to the lanes
   * - 0x040
     - ``MIN_CHANNELS``
     - RW
     - 4
     - ``[3:0]`` fewest accepted channels that avoid holdover (0 reads as 1)
   * - 0x044
     - ``GATE_BASE``
     - RW
     - 0x0010_0000
     - outlier gate in lock, residual units
   * - 0x048
     - ``GATE_STEP``
     - RW
     - 0x0001_0000
     - gate growth per holdover epoch
   * - 0x04C
     - ``GATE_MAX``
     - RW
     - 0x0800_0000
     - widest gate
   * - 0x050
     - ``GAINS``
     - RW
     - 0x0000_0C08
     - ``[4:0]`` KP_SHIFT, ``[12:8]`` KI_SHIFT
   * - 0x054
     - ``PRED_REF_SEC``
     - RW
     - 0
     - time of day at which the predictions hold, seconds
   * - 0x058
     - ``PRED_REF_NS``
     - RW
     - 0
     - the same, nanoseconds
   * - 0x060
     - ``TOD_SET_SEC``
     - RW
     - 0
     - seconds loaded by TOD_LOAD
   * - 0x064
     - ``TOD_SET_NS``
     - RW
     - 0
     - nanoseconds loaded by TOD_LOAD; a value above 999,999,999 loads as
       999,999,999
   * - 0x068
     - ``TOD_SEC``
     - RO
     - 0
     - seconds; a read also captures the nanoseconds for ``TOD_NS``
   * - 0x06C
     - ``TOD_NS``
     - RO
     - 0
     - nanoseconds captured by the last ``TOD_SEC`` read
   * - 0x070
     - ``STEER``
     - RO
     - 0
     - steering word in effect
   * - 0x074
     - ``INTEGRATOR``
     - RO
     - 0
     - PI integrator
   * - 0x078
     - ``CENTRE``
     - RO
     - 0
     - gate centre
   * - 0x07C
     - ``GATE``
     - RO
     - ``GATE_MAX``
     - gate width in effect
   * - 0x080
     - ``MEAN``
     - RO
     - 0
     - mean residual of the last walk that left holdover or stayed out of it
   * - 0x084
     - ``EPOCH_COUNT``
     - RO
     - 0
     - walks started by an epoch strobe
   * - 0x088
     - ``HIST_INDEX``
     - RO
     - 0
     - ``[3:0]`` history block written by the last strobe walk
   * - 0x08C
     - ``HOLD_COUNT``
     - RO
     - 0
     - holdover records written; the next goes to entry ``HOLD_COUNT mod 256``

Channel *c* has sixteen registers at ``0x400 + 0x40 * c``.

.. list-table:: Channel registers
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - offset
     - name
     - access
     - reset
     - fields
   * - 0x00
     - ``CARRIER_RATE``
     - RW
     - 0
     - signed carrier NCO increment per sample, cycles times 2\ :sup:`32`
   * - 0x04
     - ``CODE_RATE``
     - RW
     - 0x0200_0000
     - code NCO increment per sample, chips times 2\ :sup:`27` (0.25 chip)
   * - 0x08
     - ``CODE_START``
     - RW
     - 0
     - code phase loaded at restart, ``[31:27]`` chip, ``[26:0]`` fraction
   * - 0x10
     - ``PRED_PHASE_LO``
     - RW
     - 0
     - predicted code phase ``[31:0]``, held until ``PRED_PHASE_HI`` is written
   * - 0x14
     - ``PRED_PHASE_HI``
     - RW
     - 0
     - predicted code phase ``[47:32]``; the write commits both halves at once
   * - 0x18
     - ``PRED_RATE``
     - RW
     - 0
     - signed predicted code rate, chips per ns times 2\ :sup:`32`
   * - 0x20 to 0x34
     - ``DUMP_IE``, ``DUMP_QE``, ``DUMP_IP``, ``DUMP_QP``, ``DUMP_IL``, ``DUMP_QL``
     - RO
     - 0
     - accumulators at the last epoch sample, sign-extended from 20 bits
   * - 0x38
     - ``RESIDUAL``
     - RO
     - 0
     - residual of the last strobe walk, signed

The measurement history lies at 0x1000 to 0x17FF and the holdover log at 0x1800
to 0x1FFF. Entry *e* of either is read at ``base + 8e`` (bits ``[31:0]``) and
``base + 8e + 4`` (bits ``[63:32]``). A read of the low word reads the memory
and keeps the high word, and a read of the high word returns what the last
low-word read of the same memory kept, so a low then high read pair is one
record even if the writer changes the entry between them. ``core_rst_n`` clears
both kept high words, and a low-word read cut off by ``bus_rst_n`` may still
have replaced one. Writes to both windows complete with ``OKAY`` and change
nothing.

Channel processing
------------------

Each channel has a carrier NCO (32-bit phase, turns times 2\ :sup:`32`) and a
code NCO (48-bit phase in chips times 2\ :sup:`27`, with the keystream word
count in ``[47:32]``, the chip in ``[31:27]`` and the fraction below). For each
sample the lane uses the phases as they stand and then adds the rates. The
octant ``k = carrier_phase[31:29]`` selects a quantised cosine and sine.

.. list-table::
   :header-rows: 1

   * - k
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - cos
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1
     - 1
     - 2
   * - sin
     - 1
     - 2
     - 2
     - 1
     - -1
     - -2
     - -2
     - -1

The wiped-off sample is ``I' = I cos + Q sin`` and ``Q' = Q cos - I sin``. The
prompt chip is the chip at the code phase. The early chip is the chip at the
code phase plus half a chip (2\ :sup:`26`), taken from the next word when that
sum passes the word's end, and the late chip is the chip at the code phase less
half a chip, taken from the last chip of the previous word when that difference
falls below the word's start. The six 20-bit accumulators add ``I'`` and ``Q'``
times each chip value. A carry out of bit 31 of the code phase moves the next
word into the current one and fetches a new next word.

At the epoch's last sample each channel's accumulators are copied into its
``DUMP_*`` registers and cleared, after that sample has been added.

A channel is enabled by ``CHAN_ENABLE``. After a restart or whenever it is
enabled, it clears its accumulators, waits until its region holds two words,
loads them as current and next, and then runs from ``CODE_START`` with the
carrier phase at zero and the previous word's last chip taken as +1. A running
channel whose next word has not arrived when its code phase carries out of bit
31 keeps its current word as both
current and next, lets its code phase run on, sets its ``CHAN_UNDERRUN`` bit and
loses its valid bit. A disabled channel holds its NCOs, accumulators and dumps
and does not dump. A disable leaves the words in the region, and an enable
without a restart takes them. A restarting channel dumps zeros. Refilling the next word
takes about four core cycles, so a sustained code rate of 16 chips per sample
or more underruns. The nominal rate is 0.25 chip per sample.

After a sample loss the next dump covers an unknown number of samples and may
have wrapped. The channel is no longer valid by then, so the host discards it.

The valid bit of a channel is set only by the host, through ``CHAN_VALID``,
after it has reacquired the channel. It is cleared by a restart, an underrun, a
disable, by any sample loss (a ring overflow or an ``smp_rst_n``), and by a
keystream loss (a ``sec_rst_n``), and every valid bit is cleared by
``core_rst_n``.

Epoch walk
----------

On each epoch strobe every channel's code phase, carrier phase, rates and the
index of the last sample applied to it, and the time of day, are latched in the
same cycle. The filter then takes one channel per cycle, enabled or not, in
channel order.

1. The code phase is extrapolated to the first sample of the next epoch,
   ``P = latched_phase + behind * CODE_RATE`` (48-bit, wrapping), where
   ``behind`` is the epoch's last sample index less the last applied index,
   modulo 2,048. The carrier phase is extrapolated the same way.
2. The epoch time is ``t = latched_tod - 26 ns``, the time of the ``smp_clk``
   edge that registers the first sample of the next epoch, so that ``t`` and
   ``P`` refer to the same sample. The latched time of day is the one in the
   strobe cycle, and 26 ns is the mean delay from that ``smp_clk`` edge, at
   which the tick toggles, to the ``core_clk`` edge that raises the strobe.
   The synchroniser spreads single epochs by one ``core_clk`` period around
   that mean.
   ``dt = t - PRED_REF`` in nanoseconds, saturated to a signed 32-bit value.
3. The prediction is ``PRED_PHASE + ((PRED_RATE * dt) >>> 5)`` (48-bit,
   wrapping), and the residual is ``P`` less the prediction, taken as a signed
   48-bit value and saturated to 32 bits.
4. A channel is accepted when it is enabled, valid and running, and
   ``|residual - CENTRE|`` is at most the gate (``GATE_MAX`` on a RESEED walk,
   else ``GATE``). Gates and ``|residual - CENTRE|`` are unsigned, and
   ``GATE + GATE_STEP`` does not wrap.

With *n* accepted channels and their residual sum *S*, the mean is
``(S * R[n]) >>> 16``, saturated to 32 bits, with ``R[n] = round(65536 / n)``.

.. list-table:: Filter update
   :header-rows: 1

   * - case
     - update
   * - *n* at least ``MIN_CHANNELS``
     - ``CENTRE = MEAN = mean``; ``INTEGRATOR += mean >>> KI_SHIFT``;
       ``STEER = (mean >>> KP_SHIFT) + INTEGRATOR`` (new value), both saturated
       to 32 bits; ``GATE = GATE_BASE``; holdover ends
   * - fewer
     - holdover: ``CENTRE`` and ``INTEGRATOR`` held; ``STEER = INTEGRATOR``;
       ``GATE = min(GATE + GATE_STEP, GATE_MAX)``, unsigned and without wrap;
       one holdover record
   * - no strobe for ``3.5 * L`` core cycles since the last walk or reset, where
       ``L`` is the largest of ``EPOCH_LEN`` now and at the last two walks
     - a timer walk: the holdover update without history records, repeated at
       that interval. A timer walk accepts no channel, so ``STATUS[12:8]`` then
       reads 0. A timer walk that a strobe cancels is not one of the last two
       walks. After ``core_rst_n`` both lengths of the last two walks count
       as 40,920

The core leaves reset in holdover with ``GATE = GATE_MAX``. The steering word
takes effect, and ``ts_steer`` pulses, at most 44 core cycles plus 4 ``smp_clk``
cycles after the ``smp_clk`` edge that registers the epoch's last sample.

Records
-------

Each strobe walk writes one 16-entry block of the measurement history, block
``EPOCH_COUNT mod 16`` (entries ``16b`` to ``16b + 15``).

.. list-table:: Measurement history entry
   :header-rows: 1

   * - entry
     - bits
     - content
   * - ``16b + c`` for each channel *c*
     - ``[47:0]``
     - extrapolated code phase ``P``
   * - 
     - ``[63:48]``
     - extrapolated carrier phase ``[31:16]``
   * - ``16b + 15``
     - ``[31:0]``
     - mean residual, or 0 in holdover
   * - 
     - ``[46:32]``
     - accepted channels, one bit each
   * - 
     - ``[47]``
     - holdover after this walk
   * - 
     - ``[63:48]``
     - ``EPOCH_COUNT [15:0]`` after this walk

Entries of absent channels are not written.

.. list-table:: Holdover log entry
   :header-rows: 1

   * - bits
     - content
   * - ``[31:0]``
     - ``GATE`` after widening
   * - ``[61:32]``
     - nanoseconds of the latched time of day (current time for a timer walk)
   * - ``[62]``
     - 0
   * - ``[63]``
     - 1 for a timer walk

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - requests
     - outcome
   * - AXI write and read of one register in the same cycle
     - the read is served first and returns the old value
   * - AXI write address and write data in different cycles
     - the write waits for both; a read arriving meanwhile is served first
   * - host read of the history or holdover log in a cycle the writer uses
     - the writer goes first; the read takes the next free cycle and returns
       the entry as it then stands
   * - host write of ``PRED_*`` or ``PRED_REF_*`` during a walk
     - the walk reads each channel's prediction in that channel's walk cycle;
       a write that lands before it is used now, else at the next walk. The
       host writes predictions after the EPOCH interrupt.
   * - host write of a rate during an epoch
     - used from the channel's next sample
   * - host write of ``EPOCH_LEN`` during an epoch
     - carried to the sample domain and applied at the next epoch boundary,
       except in the first epoch after ``smp_rst_n``, which takes a new length
       that arrives before its count reaches it.
       Two writes in one epoch, a longer one and then a shorter one between
       the boundary and its walk, can leave the timer on the shorter length
       for one epoch, which then gives one timer walk.
   * - host restart of a running channel during an epoch
     - the channel stops at once and its accumulators are cleared; its next
       dump covers only the samples since it ran again
   * - keystream word for a full, disabled, restarting or absent channel
     - see the keystream link table
   * - sample ring full
     - the packer drops each word it cannot store, RING_OVERFLOW and SMP_LOST
       are raised and every valid bit is cleared, however many words a stall
       of ``core_clk`` drops
   * - epoch tick while the core has not taken the last one (``core_clk``
       stopped across an epoch end)
     - the tick is lost, SMP_LOST is raised and every valid bit is cleared;
       RING_OVERFLOW is raised only if words were dropped too
   * - sample ring empty
     - the reader waits and counts ``WAIT_CYCLES``
   * - epoch strobe while a strobe walk runs
     - cannot happen at the minimum epoch length; a tick edge seen during a
       strobe walk is ignored, and no strobe is made or lost by a reset
   * - epoch strobe while a timer walk runs
     - the timer walk is cancelled before its update and leaves no record, and
       the strobe walk starts at once

Resets
------

Each domain has an active-low reset, which enters a two-flop synchroniser of
its own clock and is asserted and released from there, so every register and
output of the domain changes only on its own clock's rising edge. Each clock
must run while its reset is asserted. ``test_mode`` bypasses the
synchronisers. The minimum length of every reset is 100 ns, four ``smp_clk``
periods, which lets the slowest domain see it through its own two-flop
synchroniser.

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - reset
     - clears
     - what the other domains do
   * - ``core_rst_n``
     - reader, lanes, filter (into holdover at ``GATE_MAX``), time scale to
       zero, every register of the map, history and log pointers
     - the AXI slave holds its ready outputs low; the packer drops samples and
       holds its pointer, and keeps its own epoch length, and the core's length
       (40,920 after the reset) takes effect at the first boundary after it
       arrives; the link holds ``ks_ready`` low and restarts every
       region once the core is out of reset
   * - ``bus_rst_n``
     - AXI slave, ``irq``
     - the core runs on and no core register changes; a transfer in progress
       is abandoned, and a write that the core took before the reset reached
       the slave is complete
   * - ``smp_rst_n``
     - capture, packer, sample and epoch counters
     - the reader empties the ring, every valid bit is cleared and SMP_LOST is
       raised; no epoch strobe is made or lost; the next epoch starts at the
       first sample after release
   * - ``sec_rst_n``
     - link, skid buffer, write counts
     - every channel stops fetching and loses its valid bit; each region is
       restarted once the link is out of reset

No port takes a transfer that it does not answer. The AXI ready outputs are
registers, low while ``bus_rst_n`` holds the slave in reset and while the core
is in reset. The core enters reset at the second ``core_clk`` rising edge after
``core_rst_n`` falls, and the ready outputs fall at the fourth ``bus_clk``
rising edge after it (the fifth where the fall meets the synchroniser's setup
window), since the slave sees the core's state through two registers of its
own. A write whose address and data beats are both taken in between is
answered with ``OKAY`` or ``SLVERR`` and has no effect. A write with one beat
taken in between takes effect once its other beat is taken after the core has
left reset. A read taken in between is answered with ``SLVERR`` unless the
core answered it first. ``ks_ready`` and ``ks_room`` are registers, low while
either side of the link is in reset or restarting; after ``core_rst_n`` they
fall at the third ``sec_clk`` rising edge after the core has entered reset, and
a word taken before then is dropped with the buffers' contents. Samples are
dropped while either side of the ring is in reset. The first transfer after a
reset is accepted once the synchroniser has released the domain.
