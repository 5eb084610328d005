Arran-TTR verification
======================

We verify ``arran_ttr`` with one self-checking testbench, ``arran_ttr_tb``, and
a reference model, ``arran_model_pkg``. Both are written from the interface
specification alone, without looking at the RTL, so a fault in the RTL and a
misreading of the specification show up as a disagreement that someone has to
resolve. The testbench builds with Verilator (``--binary --timing``) and runs
once for each entry of ``bench.plusargs`` in ``design.json``. A run ends with
``BENCH PASS`` or with ``BENCH FAIL`` followed by the name of the failed check.
The bench described here is the functional ECO's, which
``eco/reset_crossings.patch`` makes from ``tb/arran_ttr_tb.sv``; the file as
committed is release 1.4's bench.

How the testbench works
-----------------------

The testbench drives all four clocks at their nominal periods, with
``bus_clk`` at half the ``core_clk`` rate and its rising edges on those of
``core_clk``. Its own inputs reach the DUT half a nanosecond after the edge
that the testbench drives them on, so that no clock edge sees a race between
testbench and RTL. The time scale is 1 ns with a 1 fs precision, because the
steering run offsets ``core_clk`` by a fraction of a per cent.

Every run starts with all four resets high and the clocks running for 150 ns,
which is more than five periods of the slowest clock. Only then are the resets
asserted together, held for at least 100 ns and released. The first assertion
is then a falling edge at every reset synchroniser, which the registers behind
clock gates need to take their reset values. No output is judged before that
first assertion.

The stimulus has three parts:

* A sample generator that sums, for every enabled channel, the code chips of
  that channel's keystream and a carrier, adds noise and quantises the result
  to the 2-bit sample code. Once a channel's first record is read, the
  generator lines its signal up one eighth of a chip behind the channel, so
  prompt correlations are large. Every sample is logged with the time of the
  ``smp_clk`` edge that registers it.
* A keystream source that feeds each channel from a word sequence of its own,
  either to the channels that show ``ks_room`` or round robin regardless of
  room. It can also send words for disabled and absent channels.
* An AXI4-Lite master with one request queue, used by every host action.

The checks compare the DUT against the model at every epoch. After each walk
the testbench reads the interrupt status, the dumps and residuals of every
channel, the walk's history block, the filter registers and any new holdover
log records. The model then does the following:

* Runs each channel over the logged samples of the epoch and compares the six
  dumps, the code phase and the carrier phase of the history record. After a
  restart it works out from the recorded phase how many samples the channel
  has run, and checks that the first dump covers only those samples.
* Finds, at the first epoch, which ``smp_clk`` edge is sample 0 of the epoch
  grid. The specification leaves this to the reset synchroniser, so the
  testbench tries the few possible edges and keeps the one for which every
  channel matches. From then on the grid is fixed until ``smp_rst_n``.
* Recomputes every residual from the recorded phase and the predictions it
  wrote, for the time of day latched in the strobe cycle, and checks the gate,
  the accepted channels, the mean, the PI update, holdover and the gate
  widening against the filter table of the specification. Once the epoch grid
  is known, the latched time of day must be one loaded by a ``core_clk`` edge
  26 ns after the ``smp_clk`` edge that registers the first sample of the next
  epoch, give or take half a ``core_clk`` period and 1.5 ns.
* Counts walks against the epochs that ended, so that a spurious or lost epoch
  record fails the run.

Two further checks run in the background. The time scale is checked in every
``core_clk`` cycle: ``ts_tod`` must follow the nominal increment plus the
steering word, wrap its nanoseconds at 10\ :sup:`9` and agree with
``ts_pps``. Each ``ts_steer`` pulse must belong to a walk, and the new
steering word takes effect from that pulse. The ready outputs of the AXI slave
and of the keystream link are checked against the resets: each must be low
from the fifth edge of its own clock after a reset is asserted, and in the
reset runs every AXI ready and valid, ``ks_ready`` and ``ks_room`` must
change only at a rising edge of its own clock. After every reset,
``ks_ready`` must not rise more than 300 ns before ``STATUS`` shows the link
restart done, since the link accepts nothing while it restarts.

Every run prints ``FIGURE steer_latency_ns``, the worst time from the
``smp_clk`` edge that registers an epoch's last sample to ``ts_steer``. The
workload run also prints ``FIGURE core_cycles_per_sample``, which is
``BUSY_CYCLES`` over ``SAMPLES`` across two full 1 ms epochs. The counters are
cleared before those epochs. After them the testbench stops ``smp_clk``, which
it drives itself, waits until two successive reads of ``SAMPLES`` and
``BUSY_CYCLES`` agree, and only then takes the figure. Counters read while
samples flow come from different cycles, and their ratio then reads slightly
above the true one. The run fails when the figure is above 3.0 (R8), and also
when it is below 3.0, since each lane serves its three channels one per
cycle. ``SAMPLES`` must be within 24 of the samples registered since the
clear, and ``BUSY_CYCLES`` plus ``WAIT_CYCLES`` must account for every core
cycle since the clear to within 64.

Runs
----

Every run except the workload uses short epochs of 1,024 samples and the
fewest epochs that show its checks, because the sign-off checks repeat the
runs many times and the twelve together must stay within 40 s.

.. list-table::
   :header-rows: 1
   :widths: 18 60 22

   * - run
     - what it checks
     - findings covered
   * - ``workload``
     - every channel tracking over two full epochs of 40,920 samples after a
       short start, all dumps and records against the model, status counters
       read with ``smp_clk`` stopped, large prompt correlations; gives the
       activity for power
     - R8
   * - ``registers``
     - within one epoch of 4,096 samples, reset values of every register, RW registers and byte strobes,
       read-only registers, W1C, W1S, self-clearing ``CTRL``, ``SLVERR`` on
       unmapped addresses, ``EPOCH_LEN`` rounding and clamping, a write and a
       read of one register in the same cycle, write address and data apart
       with a read between them, ``TOD_LOAD`` across a second boundary, the
       high word kept by the last low-word read of a record window
     - R6
   * - ``resets_alone``
     - each of ``bus_rst_n``, ``sec_rst_n``, ``smp_rst_n`` and ``core_rst_n``
       alone for the minimum 100 ns in mid-traffic, an AXI read or keystream word presented in the
       first cycle after the reset ends, what each reset clears, ready outputs
       low during reset, two ``core_rst_n`` pulses on successive epochs, and
       ``bus_rst_n`` in each of the first seven bus cycles of a read and of a
       write with no response to the abandoned transfer afterwards, and 16
       ``core_rst_n`` pulses 3 or 10 ns after a bus edge during a write or a
       read, every beat taken answered
     - R5, second review case 4
   * - ``resets_min`` (seeds 1 and 2)
     - every reset together for 100 ns from a random channel set, noise and
       residuals, then 100 ns resets in the cycles of a channel restart
       handshake (``sec_rst_n`` and ``core_rst_n``, 0 to 9 core cycles after
       the write), of a ring word write (``smp_rst_n`` 0 to 3 and
       ``core_rst_n`` 0 to 5 core cycles after the word's last sample) and of
       a keystream count update (``sec_rst_n`` 0 to 3 link cycles after a
       word); seed 1 takes the even cycles and seed 2 the odd ones
     - R2, R4, R5
   * - ``keystream``
     - channels with code rates from 1/64 to 4 chips per sample served by
       room with no underrun, four regions kept full round robin for at least
       336 words (four region wraps and a wrap of the 8-bit count) with every
       chip checked, words for a disabled channel and
       for absent channels accepted and counted, ``ks_room`` falling at 77
       words, a word for a full region held with ``ks_ready`` low, a starved
       channel underrunning and losing its valid bit, 24 words for a disabled
       channel during a 3 us stop of ``core_clk``, every one counted
     - R2, R4, second review case 1
   * - ``restart``
     - host restarts of every channel mid-epoch, one slot of every lane at a
       time, with the link busy, no underrun elsewhere, each restarted
       channel tracking again and its next dump covering only the samples
       since it ran again. Restarts timed to act one core edge before the end
       of an epoch strobe cycle, and at that edge, check which walk still
       takes the channel's valid bit, with the time of day of each walk read
       from a channel's residual
     - R4, second review case 5
   * - ``overflow``
     - ``core_clk`` stopped until the sample ring overflows, ``RING_OVERFLOW``,
       ``SMP_LOST``, valid bits cleared, ``RING_PEAK``, recovery; stalls that
       drop an odd and an even number of words (15 and 16), each with both
       bits set and no valid bit, and a stall over two epoch ends that the
       ring holds, with ``SMP_LOST`` and no ``RING_OVERFLOW``
     - R8
   * - ``holdover``
     - epoch strobes 20 to 70 ns into a timer walk, which cancel it with no
       record and leave the filter in lock, outliers rejected by the gate,
       holdover with the integrator held and
       the gate widening per epoch, a drift beyond the gate and reacquisition,
       a forced re-seed, channels left out after ``smp_rst_n`` until the host
       sets them valid, timer walks with bit 63 set while ``smp_clk`` is
       stopped and steering equal to the integrator, first lock after
       ``core_rst_n`` from ``GATE_MAX``; in holdover below ``GATE_MAX``, an
       epoch strobe in each cycle from one before a timer walk to its end,
       each just after ``EPOCH_LEN`` is shortened from 1,152 to 1,024, and
       each leaving ``GATE`` one step wider and one record where it cancels the
       walk, and two of each where it follows the walk's record; the next
       epoch stretched to 3,850 core cycles, past 3.5 x 1,024, with no timer
       walk before its strobe where the strobe cancelled the timer walk (the
       timer keeps 1,152) and one where the timer walk completed
     - R3, second review cases 2 and 3, review rows C5 and C6
   * - ``steering``
     - ``core_clk`` 500 ppm slow, predictions written as a code rate in time
       of day, the PI loop pulling the time of day in against the model: over
       the last five of ten epochs the mean time error is within 8 ns and the
       steering word within 30% of what the offset needs
     - R1
   * - ``epoch_len``
     - ``EPOCH_LEN`` changed mid-epoch, from long to short, just before and
       just after a boundary, out of range and not a multiple of 8; a
       ``core_rst_n`` pulse mid-epoch leaves the epoch grid where it was.
       After the start no timer walk is allowed, because the timer takes the
       longest of the lengths now and at the last two walks. The write just
       after a boundary lands before that boundary's walk, which an older
       timer that kept only the last walk's length turned into a timer walk.
       The write just before a boundary acts between the second and the first
       ``smp_clk`` edge before the epoch's last sample, too late to cross, so
       the next epoch keeps the old length
     - R6, second review case 4
   * - ``epoch_resets``
     - 100 ns resets in the epoch tick crossing, counted in ``core_clk``
       cycles from the edge of an epoch's last sample: ``core_rst_n`` in every
       cycle from -1 to 8, ``smp_rst_n`` at -1, 2, 5 and 8 (one in each
       ``smp_clk`` cycle around the tick), ``bus_rst_n`` at -1 and 5 and
       ``sec_rst_n`` at 0 and 6; no spurious or lost epoch record
     - R5

A failure message starts with the requirement or finding it checks, for
example ``R5: spurious epoch record`` or ``R4: link blocked``.

Running the testbench
---------------------

The sign-off run uses the file lists in ``design.json``::

    signoff run signoff/arran_ttr.toml --only lock,design,bench

For a local run, compile the RTL files, then the model and the testbench, with
``+define+FUNCTIONAL``, the kit's behavioural SRAM models, a behavioural model
of ``sg13g2_slgcp_1`` and ``--timescale 1ns/1fs``, and start the binary from
the repository root with ``+test=NAME`` (and ``+seed=N``). ``+trace_axi``
prints the AXI signals at every ``bus_clk`` edge.

What is not covered
-------------------

* Scan shift and ``test_mode``: ``scan_en``, ``test_mode`` and ``scan_in`` are
  held low in every run. Shifting is covered on the gate netlist by
  ``scripts/scan_shift.sh``, which ``make signoff`` runs: it traces every
  chain from ``scan_in`` to ``scan_out`` (length, a lockup latch at each hop
  between trees, no inversion, every scan flop on a chain) and shifts a
  pseudo-random pattern through all eight chains in Icarus with the kit's cell
  models. Capture in ``test_mode`` is not simulated. R7 is also left to the
  crossings check and the scan-plan check, and R9 to R12 to the physical flow.
* Four-state behaviour: Verilator simulates two states, so unknown outputs
  after reset are left to ``scripts/four_state.sh``. It runs the RTL, and the
  final netlist in ``make signoff``, in Icarus from all four resets with idle
  inputs, and fails if any control output (``ks_ready``, ``ks_room``, the AXI
  ready and valid outputs, ``irq``, ``ts_pps``, ``ts_steer`` and ``ts_tod``) is
  unknown after reset release. Response fields are judged only while their
  valid is high, which idle inputs never raise.
* Saturation corners of the filter (32-bit saturation of the integrator and
  steering word, a mean of many channels near the 32-bit limits) are in the
  model but no run drives residuals that large.
* A host write of a prediction in the cycle the walk reads it, and a host
  read of a record window in a cycle the writer uses, happen only by chance.
* Carrier rates are multiples of 2\ :sup:`16`, so the carrier phase of a
  history record is the whole phase. Code rates in the runs are at most 4
  chips per sample. Outside the keystream and steering runs each channel's
  code rate is 0.25 chip per sample raised by 0.2% to 2.7%, with low
  bits set, so the carries of the fraction adders are used.
* After a sample reset in the sweeps, the channels are restarted so that
  their first records fix the epoch grid again at the next walk. Channels
  that run on across a sample loss are covered by ``resets_alone`` and
  ``holdover``.
* The nanosecond wrap into seconds is reached only through ``TOD_LOAD``,
  since no run lasts a second.
* ``CHAN_VALID`` writes are made only for channels that are enabled and
  running.

Mutants
-------

The sign-off mutants check draws mutants of the RTL and runs the bench on
each. In the run after the ``restart`` and ``epoch_len`` checks above were
added (``signoff --only mutants``, four jobs), 29 of 30 mutants of the whole
design and 17 of 20 of the control logic were caught. Four survive:

* A first synchroniser stage on the keystream side that is never reset, a
  lane's ``lane_active`` that is never reset, and a lane's
  ``s2_code_high_generate`` that is never reset. By our reading of the RTL
  each differs only inside a reset or for one cycle after it, while the
  link is closed or the value is not used, so no port can show it. This is
  reasoning, backed by runs of ``resets_alone``, ``epoch_resets``,
  ``registers`` and ``resets_min`` on hand-made copies of each mutant, which
  passed; it is not a proof.
* ``u_meas_store.pending`` inverted: the store reads the history or the
  holdover log one core cycle late, which differs only when the walk writes
  the entry being read in that cycle. The specification does not say in
  which cycle a window read is taken, so no check was written; it is the
  host read listed above as covered only by chance.
