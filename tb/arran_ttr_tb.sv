// Self-checking top-level testbench of arran_ttr

module arran_ttr_tb;

    import arran_model_pkg::*;

    localparam int MAX_CHANNELS = 15;
    localparam real SMP_PERIOD = 24.4379;
    localparam real SEC_PERIOD = 20.0;
    localparam real LATENCY_LIMIT = 417.75;
    localparam int SAMPLE_LOG = 1 << 19;
    localparam int CYCLE_LOG = 1 << 18;
    localparam int OFFSET_RANGE = 9;
    localparam logic [47:0] TRACK_DELAY = 48'h0100_0000;
    localparam real POWER_UP_NS = 150.0;
    localparam real STEERING_PPM = 500.0;
    localparam int STEERING_EPOCHS = 10;
    localparam real STROBE_DELAY = 26.0;

    // Register map
    localparam logic [13:0] REG_ID = 14'h000;
    localparam logic [13:0] REG_CTRL = 14'h004;
    localparam logic [13:0] REG_STATUS = 14'h008;
    localparam logic [13:0] REG_IRQ_STATUS = 14'h00C;
    localparam logic [13:0] REG_IRQ_ENABLE = 14'h010;
    localparam logic [13:0] REG_EPOCH_LEN = 14'h014;
    localparam logic [13:0] REG_CHAN_ENABLE = 14'h018;
    localparam logic [13:0] REG_CHAN_VALID = 14'h01C;
    localparam logic [13:0] REG_CHAN_RESTART = 14'h020;
    localparam logic [13:0] REG_CHAN_UNDERRUN = 14'h024;
    localparam logic [13:0] REG_KS_DROPPED = 14'h028;
    localparam logic [13:0] REG_RING_PEAK = 14'h02C;
    localparam logic [13:0] REG_BUSY_CYCLES = 14'h030;
    localparam logic [13:0] REG_WAIT_CYCLES = 14'h034;
    localparam logic [13:0] REG_SAMPLES = 14'h038;
    localparam logic [13:0] REG_MIN_CHANNELS = 14'h040;
    localparam logic [13:0] REG_GATE_BASE = 14'h044;
    localparam logic [13:0] REG_GATE_STEP = 14'h048;
    localparam logic [13:0] REG_GATE_MAX = 14'h04C;
    localparam logic [13:0] REG_GAINS = 14'h050;
    localparam logic [13:0] REG_PRED_REF_SEC = 14'h054;
    localparam logic [13:0] REG_PRED_REF_NS = 14'h058;
    localparam logic [13:0] REG_TOD_SET_SEC = 14'h060;
    localparam logic [13:0] REG_TOD_SET_NS = 14'h064;
    localparam logic [13:0] REG_TOD_SEC = 14'h068;
    localparam logic [13:0] REG_TOD_NS = 14'h06C;
    localparam logic [13:0] REG_STEER = 14'h070;
    localparam logic [13:0] REG_INTEGRATOR = 14'h074;
    localparam logic [13:0] REG_CENTRE = 14'h078;
    localparam logic [13:0] REG_GATE = 14'h07C;
    localparam logic [13:0] REG_MEAN = 14'h080;
    localparam logic [13:0] REG_EPOCH_COUNT = 14'h084;
    localparam logic [13:0] REG_HIST_INDEX = 14'h088;
    localparam logic [13:0] REG_HOLD_COUNT = 14'h08C;
    localparam logic [13:0] CHANNEL_BASE = 14'h400;
    localparam logic [13:0] CH_CARRIER_RATE = 14'h00;
    localparam logic [13:0] CH_CODE_RATE = 14'h04;
    localparam logic [13:0] CH_CODE_START = 14'h08;
    localparam logic [13:0] CH_PRED_PHASE_LO = 14'h10;
    localparam logic [13:0] CH_PRED_PHASE_HI = 14'h14;
    localparam logic [13:0] CH_PRED_RATE = 14'h18;
    localparam logic [13:0] CH_DUMP = 14'h20;
    localparam logic [13:0] CH_RESIDUAL = 14'h38;
    localparam logic [13:0] HISTORY_BASE = 14'h1000;
    localparam logic [13:0] HOLD_LOG_BASE = 14'h1800;

    localparam int IRQ_EPOCH = 0;
    localparam int IRQ_DUMP = 1;
    localparam int IRQ_HOLD_ENTER = 2;
    localparam int IRQ_HOLD_EXIT = 3;
    localparam int IRQ_RING_OVERFLOW = 4;
    localparam int IRQ_UNDERRUN = 5;
    localparam int IRQ_SMP_LOST = 6;

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_ABANDONED = 2'b11;

    // Ports

    logic        core_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        bus_clk = 1'b0;
    logic        bus_rst_n = 1'b1;
    logic [13:0] s_axi_awaddr = '0;
    logic        s_axi_awvalid = 1'b0;
    logic        s_axi_awready;
    logic [31:0] s_axi_wdata = '0;
    logic [3:0]  s_axi_wstrb = '0;
    logic        s_axi_wvalid = 1'b0;
    logic        s_axi_wready;
    logic [1:0]  s_axi_bresp;
    logic        s_axi_bvalid;
    logic        s_axi_bready = 1'b0;
    logic [13:0] s_axi_araddr = '0;
    logic        s_axi_arvalid = 1'b0;
    logic        s_axi_arready;
    logic [31:0] s_axi_rdata;
    logic [1:0]  s_axi_rresp;
    logic        s_axi_rvalid;
    logic        s_axi_rready = 1'b0;
    logic        irq;
    logic        smp_clk = 1'b0;
    logic        smp_rst_n = 1'b1;
    logic [1:0]  smp_i = '0;
    logic [1:0]  smp_q = '0;
    logic        sec_clk = 1'b0;
    logic        sec_rst_n = 1'b1;
    logic        ks_valid = 1'b0;
    logic [3:0]  ks_chan = '0;
    logic [31:0] ks_data = '0;
    logic        ks_ready;
    logic [MAX_CHANNELS-1:0] ks_room;
    logic [63:0] ts_tod;
    logic        ts_pps;
    logic        ts_steer;
    logic        scan_en = 1'b0;
    logic        test_mode = 1'b0;
    logic [7:0]  scan_in = '0;
    logic [7:0]  scan_out;

    // Inputs reach the DUT a little after the edge that the bench drives them on, so no edge sees a race
    logic [13:0] dut_s_axi_awaddr;
    logic dut_s_axi_awvalid;
    logic [31:0] dut_s_axi_wdata;
    logic [3:0] dut_s_axi_wstrb;
    logic dut_s_axi_wvalid;
    logic dut_s_axi_bready;
    logic [13:0] dut_s_axi_araddr;
    logic dut_s_axi_arvalid;
    logic dut_s_axi_rready;
    logic [1:0] dut_smp_i;
    logic [1:0] dut_smp_q;
    logic dut_ks_valid;
    logic [3:0] dut_ks_chan;
    logic [31:0] dut_ks_data;
    assign #0.5 dut_s_axi_awaddr = s_axi_awaddr;
    assign #0.5 dut_s_axi_awvalid = s_axi_awvalid;
    assign #0.5 dut_s_axi_wdata = s_axi_wdata;
    assign #0.5 dut_s_axi_wstrb = s_axi_wstrb;
    assign #0.5 dut_s_axi_wvalid = s_axi_wvalid;
    assign #0.5 dut_s_axi_bready = s_axi_bready;
    assign #0.5 dut_s_axi_araddr = s_axi_araddr;
    assign #0.5 dut_s_axi_arvalid = s_axi_arvalid;
    assign #0.5 dut_s_axi_rready = s_axi_rready;
    assign #0.5 dut_smp_i = smp_i;
    assign #0.5 dut_smp_q = smp_q;
    assign #0.5 dut_ks_valid = ks_valid;
    assign #0.5 dut_ks_chan = ks_chan;
    assign #0.5 dut_ks_data = ks_data;

    arran_ttr dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .bus_clk       (bus_clk),
        .bus_rst_n     (bus_rst_n),
        .s_axi_awaddr  (dut_s_axi_awaddr),
        .s_axi_awvalid (dut_s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (dut_s_axi_wdata),
        .s_axi_wstrb   (dut_s_axi_wstrb),
        .s_axi_wvalid  (dut_s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (dut_s_axi_bready),
        .s_axi_araddr  (dut_s_axi_araddr),
        .s_axi_arvalid (dut_s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (dut_s_axi_rready),
        .irq           (irq),
        .smp_clk       (smp_clk),
        .smp_rst_n     (smp_rst_n),
        .smp_i         (dut_smp_i),
        .smp_q         (dut_smp_q),
        .sec_clk       (sec_clk),
        .sec_rst_n     (sec_rst_n),
        .ks_valid      (dut_ks_valid),
        .ks_chan       (dut_ks_chan),
        .ks_data       (dut_ks_data),
        .ks_ready      (ks_ready),
        .ks_room       (ks_room),
        .ts_tod        (ts_tod),
        .ts_pps        (ts_pps),
        .ts_steer      (ts_steer),
        .scan_en       (scan_en),
        .test_mode     (test_mode),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Run settings

    string test_name = "workload";
    int num_lanes = 3;
    int num_channels = 9;
    int seed = 1;
    real core_period = 7.2727;
    real core_ppm = 0.0;
    real watchdog_us = 2500.0;

    // Failure reporting

    bit failed = 1'b0;

    function automatic void fail(string check, string detail);
        if (failed)
            return;
        failed = 1'b1;
        $display("BENCH FAIL %s: %s (at %0.3f ns)", check, detail, $realtime);
        $finish;
    endfunction

    initial begin : watchdog
        #1;
        #(watchdog_us * 1000.0);
        fail("watchdog", $sformatf("test %s did not finish within %0.0f us", test_name, watchdog_us));
    end

    // Clocks

    bit core_clock_run = 1'b1;
    bit smp_clock_run = 1'b1;
    longint core_edges = 0;

    initial begin : core_clock
        realtime next_edge;
        #0.5;
        next_edge = $realtime;
        forever begin
            real half;
            half = core_period * (1.0 + core_ppm * 1.0e-6) / 2.0;
            if (!core_clock_run) begin
                wait (core_clock_run);
                next_edge = $realtime;
            end
            next_edge = next_edge + half;
            #(next_edge - $realtime);
            core_clk = 1'b1;
            if (core_edges % 2 == 0)
                bus_clk = 1'b1;
            else
                bus_clk = 1'b0;
            core_edges++;
            next_edge = next_edge + half;
            #(next_edge - $realtime);
            core_clk = 1'b0;
        end
    end

    initial begin : smp_clock
        realtime next_edge;
        #1.3;
        next_edge = $realtime;
        forever begin
            if (!smp_clock_run) begin
                wait (smp_clock_run);
                next_edge = $realtime;
            end
            next_edge = next_edge + SMP_PERIOD / 2.0;
            #(next_edge - $realtime);
            smp_clk = ~smp_clk;
        end
    end

    initial begin : sec_clock
        #2.1;
        forever begin
            #(SEC_PERIOD / 2.0);
            sec_clk = ~sec_clk;
        end
    end

    // Reset bookkeeping

    bit judging = 1'b0;
    longint first_judged_cycle = 0;

    realtime smp_release_time = 0.0;
    realtime core_reset_start = -1.0e9;
    realtime core_reset_end = -1.0e9;
    realtime smp_reset_start = -1.0e9;
    int smp_release_edge = 0;
    bit smp_release_pending = 1'b0;
    int core_reset_count = 0;
    int smp_reset_count = 0;
    int sec_reset_count = 0;

    // Sample generator and log

    logic [3:0] sample_log [SAMPLE_LOG];
    realtime edge_time [SAMPLE_LOG];
    int smp_edges = 0;

    bit tx_on [MAX_CHANNELS];
    int tx_generation [MAX_CHANNELS];
    logic [47:0] tx_phase [MAX_CHANNELS];
    logic [31:0] tx_carrier [MAX_CHANNELS];
    logic [31:0] tx_code_rate [MAX_CHANNELS];
    logic [31:0] tx_carrier_rate [MAX_CHANNELS];
    int noise_level = 4;

    function automatic logic [1:0] quantise(int value);
        int magnitude;
        bit negative;
        negative = (value < 0) || (value == 0 && $urandom_range(0, 1) == 1);
        magnitude = (value < 0) ? -value : value;
        return {negative, magnitude >= 5};
    endfunction

    function automatic logic [3:0] next_sample();
        int sum_i;
        int sum_q;
        sum_i = $urandom_range(0, 2 * noise_level) - noise_level;
        sum_q = $urandom_range(0, 2 * noise_level) - noise_level;
        for (int c = 0; c < num_channels; c++) begin
            if (tx_on[c]) begin
                if (!tx_phase[c][47]) begin
                    logic [31:0] word;
                    int chip;
                    word = keystream_word(seed, c, tx_generation[c], int'(tx_phase[c][47:32]));
                    chip = chip_value(word[tx_phase[c][31:27]]);
                    sum_i += chip * cosine(tx_carrier[c]);
                    sum_q += chip * sine(tx_carrier[c]);
                end
                tx_phase[c] = tx_phase[c] + {16'd0, tx_code_rate[c]};
                tx_carrier[c] = tx_carrier[c] + tx_carrier_rate[c];
            end
        end
        return {quantise(sum_i), quantise(sum_q)};
    endfunction

    initial begin : sample_source
        logic [3:0] nibble;
        forever begin
            @(posedge smp_clk);
            if (smp_edges >= SAMPLE_LOG)
                fail("bench", "sample log full");
            sample_log[smp_edges] = {smp_i, smp_q};
            edge_time[smp_edges] = $realtime;
            if (smp_release_pending && smp_rst_n && $realtime > smp_release_time) begin
                smp_release_edge = smp_edges;
                smp_release_pending = 1'b0;
            end
            smp_edges++;
            nibble = next_sample();
            smp_i <= nibble[3:2];
            smp_q <= nibble[1:0];
        end
    end

    // Keystream source

    localparam int SOURCE_OFF = 0;
    localparam int SOURCE_BY_ROOM = 1;
    localparam int SOURCE_ROUND_ROBIN = 2;

    int source_mode = SOURCE_BY_ROOM;
    bit source_by_room [16];
    bit source_ignore_room [16];
    bit source_enable [16];
    int source_generation [16];
    int source_index [16];
    int source_limit [16];
    int source_accepted [16];
    int source_absent_pending = 0;
    int source_extra_pending [MAX_CHANNELS];
    int source_dropped_sent = 0;
    int source_last = 0;
    int source_accepted_total = 0;
    int source_stall_cycles = 0;
    int source_stall_worst = 0;
    bit source_word_is_extra = 1'b0;
    int source_last_accept_in_reset = 0;
    realtime ks_ready_open = -1.0;

    function automatic logic [MAX_CHANNELS-1:0] all_channels();
        return MAX_CHANNELS'((1 << num_channels) - 1);
    endfunction

    function automatic bit source_wants(int c);
        if (c >= num_channels)
            return 1'b0;
        if (source_extra_pending[c] > 0)
            return 1'b1;
        if (!source_enable[c] || source_index[c] >= source_limit[c])
            return 1'b0;
        if (source_ignore_room[c])
            return 1'b1;
        if (source_mode == SOURCE_BY_ROOM || source_by_room[c])
            return ks_room[c];
        return 1'b1;
    endfunction

    initial begin : keystream_source
        bit accepted;
        forever begin
            @(posedge sec_clk);
            accepted = ks_valid && ks_ready;

            if (judging && (!sec_rst_n || !core_rst_n)) begin
                if (ks_ready)
                    fail("resets: no transfer in reset", "ks_ready high while the link or the core is in reset");
                if ((ks_room & all_channels()) != '0)
                    fail("resets: no transfer in reset", $sformatf("ks_room %03h while the link or the core is in reset", ks_room));
            end

            if (!sec_rst_n || !core_rst_n)
                ks_ready_open = -1.0;
            else if (ks_ready && ks_ready_open < 0.0)
                ks_ready_open = $realtime;

            if (ks_valid && !ks_ready)
                source_stall_cycles++;
            else
                source_stall_cycles = 0;
            if (source_stall_cycles > source_stall_worst)
                source_stall_worst = source_stall_cycles;

            if (accepted) begin
                int c;
                c = int'(ks_chan);
                source_accepted_total++;
                if (c < num_channels) begin
                    if (source_word_is_extra) begin
                        source_extra_pending[c]--;
                        source_dropped_sent++;
                    end else begin
                        source_accepted[c]++;
                        source_index[c]++;
                    end
                end else begin
                    source_absent_pending--;
                    source_dropped_sent++;
                end
            end

            if (!sec_rst_n) begin
                ks_valid <= 1'b0;
            end else if (!ks_valid || accepted) begin
                int chosen;
                chosen = -1;
                if (source_absent_pending > 0 && $urandom_range(0, 2) == 0) begin
                    chosen = num_channels + $urandom_range(0, 15 - num_channels);
                end else if (source_mode != SOURCE_OFF) begin
                    for (int k = 1; k <= num_channels; k++) begin
                        int c;
                        c = (source_last + k) % num_channels;
                        if (chosen < 0 && source_wants(c))
                            chosen = c;
                    end
                end
                if (chosen < 0 && source_absent_pending > 0)
                    chosen = num_channels + $urandom_range(0, 15 - num_channels);
                if (chosen < 0) begin
                    ks_valid <= 1'b0;
                end else begin
                    ks_valid <= 1'b1;
                    ks_chan <= 4'(chosen);
                    if (chosen >= num_channels) begin
                        source_word_is_extra = 1'b1;
                        ks_data <= $urandom;
                    end else if (source_extra_pending[chosen] > 0) begin
                        source_word_is_extra = 1'b1;
                        ks_data <= $urandom;
                        source_last = chosen;
                    end else begin
                        source_word_is_extra = 1'b0;
                        ks_data <= keystream_word(seed, chosen, source_generation[chosen], source_index[chosen]);
                        source_last = chosen;
                    end
                end
            end
        end
    end

    // Time outputs, logged every core cycle

    logic [63:0] tod_log [CYCLE_LOG];
    bit steer_log [CYCLE_LOG];
    bit pps_log [CYCLE_LOG];
    bit reset_window_log [CYCLE_LOG];
    longint last_core_reset_cycle = 0;
    realtime cycle_time [CYCLE_LOG];
    longint cycles_logged = 0;
    realtime steer_pulses [$];

    initial begin : time_monitor
        int slot;
        forever begin
            @(posedge core_clk);
            slot = int'(cycles_logged % CYCLE_LOG);
            tod_log[slot] = ts_tod;
            steer_log[slot] = ts_steer;
            pps_log[slot] = ts_pps;
            if (!core_rst_n)
                last_core_reset_cycle = cycles_logged;
            reset_window_log[slot] = (cycles_logged - last_core_reset_cycle <= 3);
            cycle_time[slot] = $realtime;
            if (ts_steer === 1'b1 && judging)
                steer_pulses.push_back($realtime);
            cycles_logged++;
        end
    end

    // Walks whose steering word the time scale check applies

    typedef struct {
        bit timer;
        int steer;
        realtime earliest;
        realtime latest;
        longint tod_ns;
    } walk_entry_t;

    walk_entry_t walk_queue [$];
    realtime walk_watermark = 0.0;
    bit tod_load_pending = 1'b0;
    logic [31:0] tod_set_seconds = '0;
    logic [29:0] tod_set_nanoseconds = '0;

    // Time scale check, in arrears, under four alignments of the new steering word
    time_scale_model tod_models [4];
    bit tod_alive [4];
    int tod_steer [4];
    int tod_pointer [4];
    bit tod_synced = 1'b0;
    longint tod_checked = 0;
    longint resolved_cycle [$];
    int resolved_value [$];
    int current_steer_hint = 0;
    int tod_resyncs = 0;

    function automatic longint tod_ns_of(logic [63:0] value);
        return longint'(value[29:0]);
    endfunction

    task automatic resolve_pulse(longint cycle);
        int slot;
        realtime when;
        longint pulse_ns;
        int value;
        slot = int'(cycle % CYCLE_LOG);
        when = cycle_time[slot];
        pulse_ns = tod_ns_of(tod_log[slot]);
        wait (walk_watermark >= when);
        forever begin
            if (walk_queue.size() == 0)
                fail("time scale: ts_steer", $sformatf("ts_steer at %0.3f ns without a walk", when));
            if (walk_queue[0].timer) begin
                longint distance;
                distance = walk_queue[0].tod_ns - pulse_ns;
                if (distance < 0)
                    distance = -distance;
                if (distance > 500_000_000)
                    distance = 1_000_000_000 - distance;
                if (distance <= 2000)
                    break;
                if (walk_queue[0].steer != current_steer_hint)
                    fail("time scale: ts_steer", $sformatf("a timer walk changed the steering word to %0d without ts_steer", walk_queue[0].steer));
                void'(walk_queue.pop_front());
            end else begin
                if (when < walk_queue[0].earliest)
                    fail("time scale: ts_steer", $sformatf("ts_steer at %0.3f ns before the walk's epoch ended", when));
                if (when > walk_queue[0].latest) begin
                    fail("R5: epoch walk without ts_steer", $sformatf("no ts_steer between %0.3f and %0.3f ns", walk_queue[0].earliest, walk_queue[0].latest));
                end
                break;
            end
        end
        value = walk_queue[0].steer;
        void'(walk_queue.pop_front());
        current_steer_hint = value;
        resolved_cycle.push_back(cycle);
        resolved_value.push_back(value);
    endtask

    task automatic tod_resync_all(logic [63:0] value, bit steer_reset);
        for (int h = 0; h < 4; h++) begin
            tod_models[h].load(longint'(value[63:32]), longint'(value[29:0]));
            tod_alive[h] = 1'b1;
            if (steer_reset) begin
                tod_steer[h] = 0;
                tod_pointer[h] = 0;
            end
        end
        if (steer_reset) begin
            resolved_cycle.delete();
            resolved_value.delete();
            current_steer_hint = 0;
        end
        tod_synced = 1'b1;
        tod_resyncs++;
    endtask

    task automatic check_tod_cycle(longint cycle);
        int slot;
        logic [63:0] observed;
        bit any_alive;
        slot = int'(cycle % CYCLE_LOG);
        observed = tod_log[slot];
        if (!judging || cycle < first_judged_cycle) begin
            tod_checked++;
            return;
        end

        if (steer_log[int'((cycle + 1) % CYCLE_LOG)] === 1'b1 && tod_synced)
            resolve_pulse(cycle + 1);

        if (observed === 64'd0) begin
            tod_resync_all(observed, 1'b1);
        end else if (tod_load_pending && observed[63:32] == tod_set_seconds && observed[29:0] == tod_set_nanoseconds) begin
            tod_resync_all(observed, 1'b0);
            tod_load_pending = 1'b0;
        end

        if (!tod_synced)
            return;

        if ((^observed) === 1'bx)
            fail("time scale", "ts_tod unknown after reset");
        if (!reset_window_log[slot] && pps_log[slot] !== (observed[29:0] < 30'd100_000_000))
            fail("time scale: ts_pps", $sformatf("ts_pps %b with nanoseconds %0d", pps_log[slot], observed[29:0]));
        if (observed[31:30] != 2'b00)
            fail("time scale", "ts_tod bits 31:30 not zero");

        any_alive = 1'b0;
        for (int h = 0; h < 4; h++) begin
            if (tod_alive[h] && tod_models[h].tod() != observed)
                tod_alive[h] = 1'b0;
            any_alive |= tod_alive[h];
        end
        if (!any_alive)
            fail("R1: time scale increment", $sformatf("ts_tod %0d s %0d ns, model %0d s %0d ns (steer %0d)",
                 observed[63:32], observed[29:0], tod_models[1].seconds, tod_models[1].nanoseconds, tod_steer[1]));

        for (int h = 0; h < 4; h++) begin
            while (tod_pointer[h] < resolved_cycle.size() && resolved_cycle[tod_pointer[h]] + longint'(h - 1) <= cycle) begin
                tod_steer[h] = resolved_value[tod_pointer[h]];
                tod_pointer[h]++;
            end
            tod_models[h].step(tod_steer[h]);
        end
        tod_checked++;
    endtask

    initial begin : time_scale_check
        for (int h = 0; h < 4; h++) begin
            tod_models[h] = new();
            tod_alive[h] = 1'b0;
            tod_steer[h] = 0;
            tod_pointer[h] = 0;
        end

        // Checked in batches, since every cycle is logged anyway
        forever begin
            #2000.0;
            while (tod_checked + 3 < cycles_logged) begin
                if (cycles_logged - tod_checked > CYCLE_LOG - 16)
                    fail("bench", "time scale check fell behind the cycle log");
                check_tod_cycle(tod_checked);
            end
        end
    end

    // AXI4-Lite master

    bit axi_busy = 1'b0;
    int axi_reads = 0;
    int axi_writes = 0;
    realtime write_taken_time = -1.0;

    bit trace_axi = 1'b0;

    initial begin : axi_trace
        #0.1;
        if (trace_axi)
            forever begin
                @(posedge bus_clk);
                $display("axi %0.3f aw %b%b %03h w %b%b %08h b %b%b %0d ar %b%b %03h r %b%b %08h %0d", $realtime,
                         s_axi_awvalid, s_axi_awready, s_axi_awaddr, s_axi_wvalid, s_axi_wready, s_axi_wdata, s_axi_bvalid, s_axi_bready, s_axi_bresp,
                         s_axi_arvalid, s_axi_arready, s_axi_araddr, s_axi_rvalid, s_axi_rready, s_axi_rdata, s_axi_rresp);
            end
    end

    // Slave outputs checked at the first edge after each change that matters
    initial begin : axi_reset_check
        forever begin
            @(posedge s_axi_awready or posedge s_axi_wready or posedge s_axi_arready or posedge s_axi_rvalid
              or posedge s_axi_bvalid or negedge s_axi_rready or negedge s_axi_bready or negedge bus_rst_n or negedge core_rst_n);
            #1.0;
            @(posedge bus_clk);
            if (!judging)
                continue;
            if ((!bus_rst_n || !core_rst_n) && (s_axi_awready === 1'b1 || s_axi_wready === 1'b1 || s_axi_arready === 1'b1))
                fail("resets: no transfer in reset", "an AXI ready output is high while bus_rst_n or core_rst_n is asserted");
            if (!bus_rst_n && (s_axi_bvalid === 1'b1 || s_axi_rvalid === 1'b1))
                fail("resets: bus_rst_n", "an AXI response is valid while bus_rst_n is asserted");
            if (bus_rst_n && s_axi_rvalid === 1'b1 && !dut_s_axi_rready)
                fail("AXI", "read data valid with no read outstanding");
            if (bus_rst_n && s_axi_bvalid === 1'b1 && !dut_s_axi_bready)
                fail("AXI", "write response valid with no write outstanding");
        end
    end

    task automatic axi_lock();
        while (axi_busy)
            @(posedge bus_clk);
        axi_busy = 1'b1;
    endtask

    task automatic engine_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobes, output logic [1:0] response);
        bit address_done;
        bit data_done;
        bit taken;
        int waited;
        s_axi_awaddr <= address;
        s_axi_awvalid <= 1'b1;
        s_axi_wdata <= data;
        s_axi_wstrb <= strobes;
        s_axi_wvalid <= 1'b1;
        s_axi_bready <= 1'b1;
        address_done = 1'b0;
        data_done = 1'b0;
        taken = 1'b0;
        waited = 0;
        response = RESP_ABANDONED;
        forever begin
            @(posedge bus_clk);
            if (!bus_rst_n) begin
                s_axi_awvalid <= 1'b0;
                s_axi_wvalid <= 1'b0;
                s_axi_bready <= 1'b0;
                break;
            end
            if (s_axi_awvalid && s_axi_awready) begin
                address_done = 1'b1;
                s_axi_awvalid <= 1'b0;
            end
            if (s_axi_wvalid && s_axi_wready) begin
                data_done = 1'b1;
                s_axi_wvalid <= 1'b0;
            end
            if (address_done && data_done && !taken) begin
                taken = 1'b1;
                write_taken_time = $realtime;
            end
            if (s_axi_bvalid === 1'b1) begin
                if (!address_done || !data_done)
                    fail("AXI", $sformatf("write response to %03h before address and data were taken", address));
                response = s_axi_bresp;
                s_axi_bready <= 1'b0;
                break;
            end
            waited++;
            if (waited > 20000)
                fail("AXI", $sformatf("write to %03h never completed", address));
        end
        axi_writes++;
    endtask

    task automatic engine_read(logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
        bit address_done;
        int waited;
        s_axi_araddr <= address;
        s_axi_arvalid <= 1'b1;
        s_axi_rready <= 1'b1;
        address_done = 1'b0;
        waited = 0;
        response = RESP_ABANDONED;
        data = '0;
        forever begin
            @(posedge bus_clk);
            if (!bus_rst_n) begin
                s_axi_arvalid <= 1'b0;
                s_axi_rready <= 1'b0;
                break;
            end
            if (s_axi_arvalid && s_axi_arready) begin
                address_done = 1'b1;
                s_axi_arvalid <= 1'b0;
            end
            if (s_axi_rvalid === 1'b1) begin
                if (!address_done)
                    fail("AXI", $sformatf("read data from %03h before the address was taken", address));
                data = s_axi_rdata;
                response = s_axi_rresp;
                s_axi_rready <= 1'b0;
                break;
            end
            waited++;
            if (waited > 20000)
                fail("AXI", $sformatf("read of %03h never completed", address));
        end
        axi_reads++;
    endtask

    // Requests from every thread go through one engine, in order

    typedef struct {
        bit write;
        logic [13:0] address;
        logic [31:0] data;
        logic [3:0] strobes;
    } axi_request_t;

    axi_request_t axi_requests [$];
    int axi_issued = 0;
    int axi_completed = 0;
    logic [31:0] axi_result_data [64];
    logic [1:0] axi_result_response [64];

    initial begin : axi_engine
        forever begin
            wait (axi_issued > axi_completed);
            @(posedge bus_clk);
            if (axi_requests.size() != 0 && !axi_busy) begin
                axi_request_t request;
                logic [31:0] data;
                logic [1:0] response;
                axi_busy = 1'b1;
                request = axi_requests.pop_front();
                if (request.write) begin
                    engine_write(request.address, request.data, request.strobes, response);
                    data = '0;
                end else begin
                    engine_read(request.address, data, response);
                end
                axi_result_data[axi_completed % 64] = data;
                axi_result_response[axi_completed % 64] = response;
                axi_completed++;
                axi_busy = 1'b0;
            end
        end
    end

    // Host view of the registers the model depends on

    logic [31:0] epoch_len_register = 32'd40920;
    logic [MAX_CHANNELS-1:0] chan_enable_register = '0;
    logic [31:0] code_rate_register [MAX_CHANNELS];
    logic [31:0] carrier_rate_register [MAX_CHANNELS];
    logic [31:0] code_start_register [MAX_CHANNELS];
    logic [47:0] pred_phase_register [MAX_CHANNELS];
    logic [31:0] pred_phase_low_held [MAX_CHANNELS];
    logic [31:0] pred_rate_register [MAX_CHANNELS];
    logic [31:0] pred_ref_seconds = '0;
    logic [31:0] pred_ref_nanoseconds = '0;
    bit reseed_pending = 1'b0;

    // From the bus_clk edge that takes a register write to the core_clk edge at which the core acts on it
    realtime write_to_action = -1.0;

    // Epoch length history in the core domain: time of change and value
    realtime length_change_time [$];
    int length_change_value [$];

    filter_model filter;
    channel_model channels [MAX_CHANNELS];

    // Channel tracking state

    localparam int MODE_OFF = 0;
    localparam int MODE_AWAIT = 1;
    localparam int MODE_TRACK = 2;
    localparam int MODE_RESYNC = 3;

    int channel_mode [MAX_CHANNELS];
    int channel_next_sample [MAX_CHANNELS];
    int channel_restart_edge [MAX_CHANNELS];
    int resync_skip [MAX_CHANNELS];
    bit valid_expected [MAX_CHANNELS];
    bit valid_uncertain [MAX_CHANNELS];
    int residual_target [MAX_CHANNELS];
    int dumps_checked = 0;
    int first_dumps_checked = 0;
    int prompt_large = 0;

    // Epoch grid in sample indices of the DUT, mapped to bench edges by an offset

    int grid_base_edge = 0;
    int offset_candidates [$];
    bit grid_locked = 1'b0;
    int grid_offset = 0;
    int epoch_start [$];
    int epoch_length [$];
    int epochs_done = 0;
    longint epoch_count_seen = 0;
    int hist_block_offset = -1;
    real worst_latency = 0.0;
    int latency_samples = 0;
    bit allow_missed_walks = 1'b0;
    int walk_loss_allowed = 0;
    logic [MAX_CHANNELS-1:0] underrun_allowed = '0;
    logic [31:0] irq_status_carry = '0;
    bit allow_timer_walks = 1'b1;
    int irq_history = 0;
    bit filter_synced = 1'b1;
    int walks_checked = 0;
    int timer_walks_seen = 0;
    int strobe_walks_in_holdover = 0;
    int hold_count_seen = 0;

    // Walk service: read everything the walk produced and check it against the model

    logic [31:0] dump_read [MAX_CHANNELS][6];
    logic [31:0] residual_read [MAX_CHANNELS];
    logic [63:0] history_read [16];
    int walk_irq_status = 0;

    // Strobe of the last walk: the core_clk edge that ends the strobe cycle, known when one time of day
    // alone fits every residual, and the smp_clk edge at which the epoch's tick left the packer
    realtime walk_strobe_edge = -1.0;
    realtime walk_tick_edge = -1.0;
    bit walk_gate_ok [MAX_CHANNELS];

    // One process runs every walk service, so the service is built once

    bit service_pending = 1'b0;
    bit service_dumps = 1'b1;

    // Bring-up: core, bus and link out of reset, configuration, then samples

    int planned_code_rate [MAX_CHANNELS];

    // Tests

    // Test procedures

    bit traffic_on = 1'b0;
    bit traffic_running = 1'b0;
    int traffic_reads = 0;

    // Tests

    // Bench procedures, kept in a class so that the simulator builds each one once
    class bench_procedures;

        task automatic axi_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobes, output logic [1:0] response);
            axi_request_t request;
            int id;
            request.write = 1'b1;
            request.address = address;
            request.data = data;
            request.strobes = strobes;
            id = axi_issued;
            axi_issued++;
            axi_requests.push_back(request);
            wait (axi_completed > id);
            response = axi_result_response[id % 64];
        endtask

        task automatic axi_read(logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
            axi_request_t request;
            int id;
            request.write = 1'b0;
            request.address = address;
            request.data = '0;
            request.strobes = '0;
            id = axi_issued;
            axi_issued++;
            axi_requests.push_back(request);
            wait (axi_completed > id);
            data = axi_result_data[id % 64];
            response = axi_result_response[id % 64];
        endtask

        task automatic write_register(logic [13:0] address, logic [31:0] data);
            logic [1:0] response;
            axi_write(address, data, 4'hF, response);
            if (response != RESP_OKAY)
                fail("registers: response", $sformatf("write to %03h answered %0d", address, response));
            note_register_write(address, data, 4'hF);
        endtask

        task automatic read_register(logic [13:0] address, output logic [31:0] data);
            logic [1:0] response;
            axi_read(address, data, response);
            if (response != RESP_OKAY)
                fail("registers: response", $sformatf("read of %03h answered %0d", address, response));
            if ((^data) === 1'bx)
                fail("registers: reset values", $sformatf("read of %03h returned unknown bits %08h", address, data));
        endtask

        function automatic logic [13:0] channel_register(int c, logic [13:0] offset);
            return CHANNEL_BASE + 14'(c * 'h40) + offset;
        endfunction

        function automatic logic [31:0] merge_bytes(logic [31:0] old_value, logic [31:0] data, logic [3:0] strobes);
            logic [31:0] merged;
            merged = old_value;
            for (int b = 0; b < 4; b++)
                if (strobes[b])
                    merged[8*b +: 8] = data[8*b +: 8];
            return merged;
        endfunction

        function automatic logic [31:0] strobe_mask(logic [3:0] strobes);
            logic [31:0] mask;
            for (int b = 0; b < 4; b++)
                mask[8*b +: 8] = {8{strobes[b]}};
            return mask;
        endfunction

        function automatic void note_register_write(logic [13:0] address, logic [31:0] data, logic [3:0] strobes);
            logic [31:0] mask;
            mask = strobe_mask(strobes);
            case (address)
                REG_EPOCH_LEN: begin
                    epoch_len_register = 32'(clamp_epoch_len(merge_bytes(epoch_len_register, data, strobes)));
                    length_change_time.push_back($realtime);
                    length_change_value.push_back(int'(epoch_len_register));
                end
                REG_CHAN_ENABLE: chan_enable_register = MAX_CHANNELS'(merge_bytes(32'(chan_enable_register), data, strobes));
                REG_MIN_CHANNELS: filter.min_channels = int'(merge_bytes(32'(filter.min_channels), data, strobes) & 32'hF);
                REG_GATE_BASE: filter.gate_base = merge_bytes(filter.gate_base, data, strobes);
                REG_GATE_STEP: filter.gate_step = merge_bytes(filter.gate_step, data, strobes);
                REG_GATE_MAX: filter.gate_max = merge_bytes(filter.gate_max, data, strobes);
                REG_GAINS: begin
                    logic [31:0] gains;
                    gains = merge_bytes({19'd0, 5'(filter.ki_shift), 3'd0, 5'(filter.kp_shift)}, data, strobes);
                    filter.kp_shift = int'(gains[4:0]);
                    filter.ki_shift = int'(gains[12:8]);
                end
                REG_PRED_REF_SEC: pred_ref_seconds = merge_bytes(pred_ref_seconds, data, strobes);
                REG_PRED_REF_NS: pred_ref_nanoseconds = merge_bytes(pred_ref_nanoseconds, data, strobes);
                REG_CTRL: if ((data & mask) & 32'h2) reseed_pending = 1'b1;
                default: ;
            endcase
            if (address >= CHANNEL_BASE && address < CHANNEL_BASE + 14'(num_channels * 'h40)) begin
                int c;
                logic [13:0] offset;
                c = int'((address - CHANNEL_BASE) >> 6);
                offset = address & 14'h3F;
                case (offset)
                    CH_CARRIER_RATE: carrier_rate_register[c] = merge_bytes(carrier_rate_register[c], data, strobes);
                    CH_CODE_RATE: code_rate_register[c] = merge_bytes(code_rate_register[c], data, strobes);
                    CH_CODE_START: code_start_register[c] = merge_bytes(code_start_register[c], data, strobes);
                    CH_PRED_PHASE_LO: pred_phase_low_held[c] = merge_bytes(pred_phase_low_held[c], data, strobes);
                    CH_PRED_PHASE_HI: begin
                        logic [31:0] high;
                        high = merge_bytes({16'd0, pred_phase_register[c][47:32]}, data, strobes);
                        pred_phase_register[c] = {high[15:0], pred_phase_low_held[c]};
                    end
                    CH_PRED_RATE: pred_rate_register[c] = merge_bytes(pred_rate_register[c], data, strobes);
                    default: ;
                endcase
            end
        endfunction

        function automatic void model_core_reset();
            epoch_len_register = 32'd40920;
            length_change_time.push_back($realtime);
            length_change_value.push_back(40920);
            chan_enable_register = '0;
            for (int c = 0; c < num_channels; c++) begin
                code_rate_register[c] = 32'h0200_0000;
                carrier_rate_register[c] = '0;
                code_start_register[c] = '0;
                pred_phase_register[c] = '0;
                pred_phase_low_held[c] = '0;
                pred_rate_register[c] = '0;
            end
            pred_ref_seconds = '0;
            pred_ref_nanoseconds = '0;
            reseed_pending = 1'b0;
            filter.gate_base = 32'h0010_0000;
            filter.gate_step = 32'h0001_0000;
            filter.gate_max = 32'h0800_0000;
            filter.kp_shift = 8;
            filter.ki_shift = 12;
            filter.min_channels = 4;
            filter.reset();
        endfunction

        function automatic void grid_restart();
            grid_base_edge = smp_release_edge;
            offset_candidates.delete();
            for (int d = 0; d < OFFSET_RANGE; d++)
                offset_candidates.push_back(d);
            grid_locked = 1'b0;
            epoch_start.delete();
            epoch_length.delete();
            epochs_done = 0;
        endfunction

        function automatic int offset_guess();
            if (grid_locked)
                return grid_offset;
            return OFFSET_RANGE / 2;
        endfunction

        function automatic int bench_edge(int dut_sample, int offset);
            return grid_base_edge + offset + dut_sample;
        endfunction

        function automatic realtime sample_time(int dut_sample);
            int sample_edge;
            sample_edge = bench_edge(dut_sample, offset_guess());
            if (sample_edge < smp_edges)
                return edge_time[sample_edge];
            return edge_time[smp_edges - 1] + real'(sample_edge - smp_edges + 1) * SMP_PERIOD;
        endfunction

        // Length in effect at a boundary, with the alternative when a change lies close to it
        function automatic void length_at(realtime boundary, output int length, output int alternative);
            length = 40920;
            alternative = -1;
            for (int k = 0; k < length_change_time.size(); k++) begin
                if (length_change_time[k] <= boundary - 400.0)
                    length = length_change_value[k];
                else if (length_change_time[k] <= boundary + 100.0)
                    alternative = length_change_value[k];
            end
            if (alternative == length)
                alternative = -1;
        endfunction

        function automatic bit pulse_after(realtime from, realtime upto);
            foreach (steer_pulses[k])
                if (steer_pulses[k] > from && steer_pulses[k] <= upto)
                    return 1'b1;
            return 1'b0;
        endfunction

        // Adds the next epoch to the grid; returns 0 when its end is still open
        function automatic bit grid_extend();
            int start;
            int length;
            int alternative;
            realtime boundary;
            realtime end_time;
            start = (epoch_start.size() == 0) ? 0 : epoch_start[$] + epoch_length[$];
            boundary = sample_time(start);
            length_at(boundary, length, alternative);
            end_time = sample_time(start + length - 1);
            if (alternative >= 0) begin
                realtime alternative_end;
                alternative_end = sample_time(start + alternative - 1);
                if (alternative_end + 1000.0 > $realtime && end_time + 1000.0 > $realtime)
                    return 1'b0;
                if (alternative_end + 1000.0 <= $realtime && pulse_after(alternative_end - 100.0, alternative_end + 600.0)
                    && !(end_time + 1000.0 <= $realtime && end_time < alternative_end && pulse_after(end_time - 100.0, end_time + 600.0)))
                    length = alternative;
            end
            end_time = sample_time(start + length - 1);
            if (end_time + 1000.0 > $realtime)
                return 1'b0;
            epoch_start.push_back(start);
            epoch_length.push_back(length);
            return 1'b1;
        endfunction

        // Channel model over one span of samples for one offset
        function automatic void run_channel(channel_model model, int first, int last, int offset);
            for (int n = first; n <= last; n++)
                model.step(sample_log[bench_edge(n, offset)]);
        endfunction

        function automatic channel_model copy_channel(channel_model source);
            channel_model copy;
            copy = new(source.seed, source.channel);
            copy.generation = source.generation;
            copy.code_phase = source.code_phase;
            copy.carrier_phase = source.carrier_phase;
            copy.code_rate = source.code_rate;
            copy.carrier_rate = source.carrier_rate;
            foreach (copy.accumulator[k])
                copy.accumulator[k] = source.accumulator[k];
            return copy;
        endfunction

        function automatic void align_transmitter(int c, channel_model state, int dut_sample, int offset);
            int sample_edge;
            int ahead;
            sample_edge = bench_edge(dut_sample, offset);
            ahead = smp_edges + 1 - sample_edge;
            tx_generation[c] = state.generation;
            tx_code_rate[c] = state.code_rate;
            tx_carrier_rate[c] = state.carrier_rate;
            tx_phase[c] = state.code_phase + 48'(ahead) * {16'd0, state.code_rate} - TRACK_DELAY;
            tx_carrier[c] = state.carrier_phase + 32'(ahead) * state.carrier_rate;
            tx_on[c] = 1'b1;
        endfunction

        // Each logged time of day was loaded at the edge before the one that logged it
        function automatic real tod_real_at(realtime when);
            for (longint cycle = cycles_logged - 1; cycle > 0 && cycle > cycles_logged - CYCLE_LOG + 16; cycle--) begin
                int slot;
                realtime loaded;
                slot = int'(cycle % CYCLE_LOG);
                loaded = cycle_time[int'((cycle - 1) % CYCLE_LOG)];
                if (loaded <= when)
                    return real'(tod_log[slot][63:32]) * 1.0e9 + real'(tod_log[slot][29:0]) + (when - loaded) * (1.0 - core_ppm * 1.0e-6);
            end
            fail("bench", "no time of day logged before the requested time");
            return 0.0;
        endfunction

        task automatic read_pair(logic [13:0] base, int entry, output logic [63:0] value);
            logic [31:0] low;
            logic [31:0] high;
            read_register(base + 14'(8 * entry), low);
            read_register(base + 14'(8 * entry + 4), high);
            value = {high, low};
        endtask

        task automatic check_register(logic [13:0] address, logic [31:0] expected, string check);
            logic [31:0] value;
            read_register(address, value);
            if (value != expected)
                fail(check, $sformatf("register %03h reads %08h, model %08h", address, value, expected));
        endtask

        task automatic wait_walk(realtime timeout_ns);
            realtime limit;
            limit = $realtime + timeout_ns;
            while (irq !== 1'b1) begin
                #200.0;
                if ($realtime > limit)
                    fail("R5: lost epoch", $sformatf("no walk interrupt within %0.0f ns", timeout_ns));
            end
        endtask

        // Holdover log records since the last service, timer records applied to the filter model
        task automatic service_holdover_log(output logic [63:0] strobe_record, output bit strobe_record_seen);
            logic [31:0] count;
            strobe_record_seen = 1'b0;
            strobe_record = '0;
            read_register(REG_HOLD_COUNT, count);
            if (int'(count) - hold_count_seen > 250)
                fail("holdover: log", $sformatf("HOLD_COUNT jumped from %0d to %0d", hold_count_seen, count));
            while (hold_count_seen < int'(count)) begin
                logic [63:0] record;
                read_pair(HOLD_LOG_BASE, hold_count_seen % 256, record);
                hold_count_seen++;
                if (record[62] != 1'b0)
                    fail("holdover: log record", $sformatf("bit 62 set in record %016h", record));
                if (record[63]) begin
                    walk_entry_t entry;
                    if (!allow_timer_walks)
                        fail("holdover: timer walk", $sformatf("unexpected timer walk, record %016h", record));
                    timer_walks_seen++;
                    filter.holdover_update();
                    if (filter_synced && record[31:0] != filter.gate)
                        fail("R3: gate widening", $sformatf("timer record gate %08h, model %08h", record[31:0], filter.gate));
                    entry.timer = 1'b1;
                    entry.steer = filter.steer;
                    entry.earliest = 0.0;
                    entry.latest = 0.0;
                    entry.tod_ns = longint'(record[61:32]);
                    walk_queue.push_back(entry);
                end else begin
                    if (strobe_record_seen)
                        fail("holdover: log", "two strobe records in one walk interval");
                    strobe_record = record;
                    strobe_record_seen = 1'b1;
                end
            end
        endtask

        function automatic void resync_filter_note(string why);
            $display("note: filter model reloaded from the registers (%s)", why);
        endfunction

        task automatic service_walk(bit check_dumps = 1'b1);
            logic [31:0] irq_status;
            logic [31:0] epoch_count;
            logic [31:0] value;
            logic [31:0] status;
            logic [31:0] valid_read;
            logic [31:0] underrun_read;
            logic [31:0] hist_index;
            logic [63:0] strobe_record;
            bit strobe_record_seen;
            int new_walks;
            int timers_before;
            int ended;
            int block;
            int k;
            int first;
            int last;
            realtime service_time;
            int dt_candidates [$];
            realtime candidate_edges [$];
            longint candidate_ns [$];
            int chosen_dt;
            logic [14:0] accepted_expected;
            logic [14:0] accepted_read;
            int accepted_count;
            longint residual_sum;
            bit was_holdover;
            logic [31:0] walk_gate;
            int match_count [OFFSET_RANGE];
            int checked_channels;
            channel_model result [MAX_CHANNELS][OFFSET_RANGE];
            bit checkable [MAX_CHANNELS];
            int chosen_offset;

            // Let the grid see the epoch end settle before counting
            #1000.0;
            service_time = $realtime;
            read_register(REG_IRQ_STATUS, irq_status);
            irq_status |= irq_status_carry;
            irq_status_carry = 0;
            read_register(REG_EPOCH_COUNT, epoch_count);
            if (check_dumps && epoch_count != 32'(epoch_count_seen) && !irq_status[IRQ_DUMP]) begin
                realtime limit;
                logic [31:0] more;
                limit = $realtime + 100_000.0;
                while (!irq_status[IRQ_DUMP]) begin
                    read_register(REG_IRQ_STATUS, more);
                    irq_status |= more;
                    if ($realtime > limit)
                        fail("interrupts: DUMP", "walk done but the lanes never passed the epoch sample");
                end
            end
            if (irq_status != 0)
                write_register(REG_IRQ_STATUS, irq_status);
            irq_history |= int'(irq_status);
            walk_irq_status = int'(irq_status);
            new_walks = int'(epoch_count) - int'(epoch_count_seen);

            // Epochs that ended since the last service
            ended = 0;
            while (grid_extend())
                ended++;

            timers_before = timer_walks_seen;
            service_holdover_log(strobe_record, strobe_record_seen);

            if (new_walks == 0) begin
                if (irq_status[IRQ_EPOCH] && timer_walks_seen == timers_before) begin
                    foreach (steer_pulses[i])
                        $display("note: ts_steer at %0.1f ns", steer_pulses[i]);
                    $display("note: HOLD_COUNT %0d, smp_rst_n %b", hold_count_seen, smp_rst_n);
                end
                if (irq_status[IRQ_EPOCH] && timer_walks_seen == timers_before)
                    fail("interrupts: EPOCH", $sformatf("EPOCH interrupt (IRQ_STATUS %02h) with no walk", irq_status));
                walk_watermark = service_time - 1000.0;
                return;
            end
            if (new_walks < 0)
                fail("R5: spurious or lost epoch record", $sformatf("EPOCH_COUNT went from %0d to %0d", epoch_count_seen, epoch_count));
            if (new_walks > ended) begin
                int length;
                int alternative;
                int start;
                start = (epoch_start.size() == 0) ? 0 : epoch_start[$] + epoch_length[$];
                length_at(sample_time(start), length, alternative);
                $display("note: grid base %0d, %0d epochs, next start %0d length %0d or %0d ends %0.1f ns, %0d pulses, last %0.1f ns, %0d length changes",
                         grid_base_edge, epoch_start.size(), start, length, alternative, sample_time(start + length - 1),
                         steer_pulses.size(), steer_pulses.size() ? steer_pulses[$] : 0.0, length_change_time.size());
                foreach (steer_pulses[i])
                    $display("note: ts_steer at %0.1f ns", steer_pulses[i]);
                $display("note: release edge at %0.1f, release %0.1f, service %0.1f", edge_time[grid_base_edge], smp_release_time, service_time);
            end
            if (new_walks > ended)
                fail("R5: spurious epoch record", $sformatf("%0d walks for %0d epochs ended since the last service (EPOCH_COUNT %0d)", new_walks, ended, epoch_count));
            if (new_walks < ended - walk_loss_allowed)
                fail("R5: lost epoch record", $sformatf("%0d walks for %0d epochs ended since the last service (EPOCH_COUNT %0d)", new_walks, ended, epoch_count));
            walk_loss_allowed = 0;
            if (new_walks > 1) begin
                if (!allow_missed_walks)
                    fail("bench", "a walk went unserviced");
                filter_synced = 1'b0;
                tod_synced = 1'b0;
            end
            epoch_count_seen = longint'(epoch_count);
            if (check_dumps && !irq_status[IRQ_DUMP])
                fail("interrupts: DUMP", "walk done without the DUMP interrupt");
            if (irq_status[IRQ_UNDERRUN] && underrun_allowed == 0)
                fail("R4: underrun", "UNDERRUN interrupt with every channel supplied");

            // Registers of the walk
            read_register(REG_HIST_INDEX, hist_index);
            block = int'(hist_index[3:0]);
            if (hist_block_offset < 0)
                hist_block_offset = (block - int'(epoch_count)) & 15;
            else if (block != ((int'(epoch_count) + hist_block_offset) & 15))
                fail("records: history block", $sformatf("HIST_INDEX %0d after walk %0d", block, epoch_count));
            if (hist_block_offset != 0 && hist_block_offset != 15)
                fail("records: history block", $sformatf("HIST_INDEX %0d after walk %0d", block, epoch_count));

            for (int c = 0; c < num_channels; c++) begin
                for (int a = 0; a < 6; a++)
                    read_register(channel_register(c, CH_DUMP + 14'(4 * a)), dump_read[c][a]);
                read_register(channel_register(c, CH_RESIDUAL), residual_read[c]);
                read_pair(HISTORY_BASE, 16 * block + c, history_read[c]);
            end
            read_pair(HISTORY_BASE, 16 * block + 15, history_read[15]);
            read_register(REG_STATUS, status);
            read_register(REG_CHAN_VALID, valid_read);
            read_register(REG_CHAN_UNDERRUN, underrun_read);
            if ((underrun_read & ~32'(underrun_allowed)) != 0)
                fail("R4: underrun", $sformatf("CHAN_UNDERRUN %03h with those channels supplied", underrun_read));

            // Epoch of this walk
            k = epoch_start.size() - 1;
            first = epoch_start[k];
            last = first + epoch_length[k] - 1;

            // Channel records and dumps, over every offset still possible
            foreach (match_count[d])
                match_count[d] = 0;
            checked_channels = 0;
            for (int c = 0; c < num_channels; c++) begin
                logic [47:0] phase;
                checkable[c] = 1'b0;
                phase = history_read[c][47:0];
                if (!chan_enable_register[c] || underrun_read[c])
                    continue;
                if (!check_dumps) begin
                    if (channel_mode[c] == MODE_TRACK)
                        channel_mode[c] = MODE_RESYNC;
                end else if (channel_mode[c] == MODE_TRACK && channel_next_sample[c] <= first) begin
                    checkable[c] = 1'b1;
                    foreach (offset_candidates[i]) begin
                        int d;
                        d = offset_candidates[i];
                        result[c][d] = copy_channel(channels[c]);
                        run_channel(result[c][d], channel_next_sample[c], first - 1, d);
                        result[c][d].clear();
                        run_channel(result[c][d], first, last, d);
                    end
                end else if (channel_mode[c] == MODE_AWAIT && code_rate_register[c] != 0 && chan_enable_register[c]) begin
                    logic [47:0] advance;
                    longint run_length;
                    advance = phase - {16'd0, code_start_register[c]};
                    if (advance % {16'd0, code_rate_register[c]} != 0)
                        fail("channel restart: code phase", $sformatf("channel %0d phase %012h is not CODE_START plus a whole number of samples", c, phase));
                    run_length = longint'(advance / {16'd0, code_rate_register[c]});
                    if (run_length > 0) begin
                        checkable[c] = 1'b1;
                        first_dumps_checked++;
                        foreach (offset_candidates[i]) begin
                            int d;
                            d = offset_candidates[i];
                            if (bench_edge(last + 1 - int'(run_length), d) < channel_restart_edge[c])
                                continue;
                            result[c][d] = new(seed, c);
                            result[c][d].code_rate = code_rate_register[c];
                            result[c][d].carrier_rate = carrier_rate_register[c];
                            result[c][d].start(channels[c].generation, code_start_register[c]);
                            if (last + 1 - int'(run_length) < first) begin
                                run_channel(result[c][d], last + 1 - int'(run_length), first - 1, d);
                                result[c][d].clear();
                                run_channel(result[c][d], first, last, d);
                            end else begin
                                run_channel(result[c][d], last + 1 - int'(run_length), last, d);
                            end
                        end
                    end

                    // A channel whose restart had not yet begun at the strobe still shows its old run
                    if (checkable[c]) begin
                        bit started;
                        started = 1'b0;
                        foreach (offset_candidates[i])
                            started |= (result[c][offset_candidates[i]] != null);
                        if (!started) begin
                            checkable[c] = 1'b0;
                            first_dumps_checked--;
                        end
                    end
                end
                if (!checkable[c])
                    continue;
                checked_channels++;
                foreach (offset_candidates[i]) begin
                    int d;
                    bit same;
                    d = offset_candidates[i];
                    if (result[c][d] == null)
                        continue;
                    same = (result[c][d].code_phase == phase) && (result[c][d].carrier_phase[31:16] == history_read[c][63:48]);
                    for (int a = 0; a < 6; a++)
                        same &= (dump_read[c][a] == 32'(result[c][d].accumulator[a]));
                    if (same)
                        match_count[d]++;
                end
            end

            if (checked_channels > 0) begin
                int survivors [$];
                foreach (offset_candidates[i])
                    if (match_count[offset_candidates[i]] == checked_channels)
                        survivors.push_back(offset_candidates[i]);
                if (survivors.size() == 0) begin
                    int d;
                    d = offset_guess();
                    for (int c = 0; c < num_channels; c++) begin
                        if (checkable[c] && result[c][d] == null)
                            $display("note: channel %0d has no model run at alignment %0d (start before its restart)", c, d);
                        if (checkable[c] && result[c][d] != null)
                            fail("channel processing: dump and phase",
                                 $sformatf("epoch %0d channel %0d: dump %0d %0d %0d %0d %0d %0d phase %012h carrier %04h, model %0d %0d %0d %0d %0d %0d phase %012h carrier %04h",
                                           k, c, $signed(dump_read[c][0]), $signed(dump_read[c][1]), $signed(dump_read[c][2]), $signed(dump_read[c][3]),
                                           $signed(dump_read[c][4]), $signed(dump_read[c][5]), history_read[c][47:0], history_read[c][63:48],
                                           result[c][d].accumulator[0], result[c][d].accumulator[1], result[c][d].accumulator[2],
                                           result[c][d].accumulator[3], result[c][d].accumulator[4], result[c][d].accumulator[5],
                                           result[c][d].code_phase, result[c][d].carrier_phase[31:16]));
                    end
                    fail("channel processing: dump and phase", $sformatf("epoch %0d: no sample alignment matches every channel", k));
                    return;
                end
                if (!grid_locked && survivors.size() > 1)
                    $display("note: epoch %0d leaves %0d sample alignments open", k, survivors.size());
                offset_candidates = survivors;
                if (survivors.size() == 1 && !grid_locked) begin
                    grid_locked = 1'b1;
                    grid_offset = survivors[0];
                    $display("note: first sample of the epoch grid is bench sample_edge %0d plus %0d", grid_base_edge, grid_offset);
                end
                dumps_checked += checked_channels;
            end
            chosen_offset = offset_candidates[0];

            // Advance the channel models to the next epoch
            for (int c = 0; c < num_channels; c++) begin
                if (!chan_enable_register[c]) begin
                    channel_mode[c] = MODE_OFF;
                    continue;
                end
                if (underrun_read[c]) begin
                    if (channel_mode[c] != MODE_OFF)
                        $display("note: channel %0d underran, no longer modelled", c);
                    channel_mode[c] = MODE_OFF;
                    continue;
                end
                if (checkable[c]) begin
                    channels[c] = result[c][chosen_offset];
                    channels[c].clear();
                    channel_next_sample[c] = last + 1;
                    channel_mode[c] = MODE_TRACK;
                    if (dump_read[c][2] != 0 && grid_locked) begin
                        int prompt;
                        prompt = $signed(dump_read[c][2][19:0]);
                        if (prompt > 4 * epoch_length[k] / 10 || prompt < -4 * epoch_length[k] / 10)
                            prompt_large++;
                    end
                    align_transmitter(c, channels[c], last + 1, chosen_offset);
                end else if (channel_mode[c] == MODE_RESYNC && resync_skip[c] > 0) begin
                    resync_skip[c]--;
                end else if (channel_mode[c] == MODE_RESYNC) begin
                    channels[c].code_phase = history_read[c][47:0];
                    channels[c].carrier_phase = {history_read[c][63:48], 16'd0};
                    channels[c].code_rate = code_rate_register[c];
                    channels[c].carrier_rate = carrier_rate_register[c];
                    channels[c].clear();
                    channel_next_sample[c] = last + 1;
                    channel_mode[c] = MODE_TRACK;
                    if (grid_locked)
                        align_transmitter(c, channels[c], last + 1, chosen_offset);
                end
            end

            // Steering latency, from the sample_edge that registered the epoch's last sample
            if (grid_locked) begin
                realtime sample_edge;
                bit found;
                sample_edge = edge_time[bench_edge(last, grid_offset)];
                found = 1'b0;
                foreach (steer_pulses[p]) begin
                    if (!found && steer_pulses[p] > sample_edge) begin
                        real latency;
                        latency = steer_pulses[p] - sample_edge;
                        found = 1'b1;
                        if (latency > worst_latency)
                            worst_latency = latency;
                        latency_samples++;
                        if (latency > LATENCY_LIMIT + 0.001)
                            fail("steering latency", $sformatf("epoch %0d: %0.3f ns from the last sample's sample_edge to ts_steer", k, latency));
                    end
                end
                if (!found)
                    fail("R5: lost epoch", $sformatf("no ts_steer after epoch %0d", k));
            end

            // Residuals against the predictions, for the time of day latched in the window
            begin
                realtime sample_edge;
                int slot;
                realtime next_edge;
                realtime spread;
                sample_edge = sample_time(last);
                next_edge = sample_time(last + 1);
                spread = core_period / 2.0 + 1.5;
                for (longint cycle = cycles_logged - 1; cycle > 0 && cycle > cycles_logged - CYCLE_LOG + 16; cycle--) begin
                    realtime loaded;
                    bit in_window;
                    slot = int'(cycle % CYCLE_LOG);
                    loaded = cycle_time[int'((cycle - 1) % CYCLE_LOG)];
                    if (cycle_time[slot] < sample_edge - 2.0 * SMP_PERIOD)
                        break;
                    if (grid_locked)
                        in_window = (loaded >= next_edge + STROBE_DELAY - spread) && (loaded <= next_edge + STROBE_DELAY + spread);
                    else
                        in_window = (cycle_time[slot] <= sample_edge + LATENCY_LIMIT + 2.0 * SMP_PERIOD);
                    if (in_window) begin
                        int dt;
                        dt = epoch_dt(longint'(tod_log[slot][63:32]), longint'(tod_log[slot][29:0]),
                                      longint'(pred_ref_seconds), longint'(pred_ref_nanoseconds));
                        candidate_ns.push_back(longint'(tod_log[slot][29:0]));
                        if (!(dt inside {dt_candidates})) begin
                            dt_candidates.push_back(dt);
                            candidate_edges.push_back(cycle_time[slot]);
                        end
                    end
                end
                walk_tick_edge = grid_locked ? next_edge : -1.0;
            end
            chosen_dt = 0;
            walk_strobe_edge = -1.0;
            begin
                bit matched;
                int best;
                int best_hits;
                int fits;
                matched = 1'b0;
                best = 0;
                best_hits = -1;
                fits = 0;
                foreach (dt_candidates[i]) begin
                    int hits;
                    hits = 0;
                    for (int c = 0; c < num_channels; c++) begin
                        int expected;
                        expected = residual(history_read[c][47:0], prediction(pred_phase_register[c], int'(pred_rate_register[c]), dt_candidates[i]));
                        if (expected == int'(residual_read[c]))
                            hits++;
                    end
                    if (hits > best_hits) begin
                        best_hits = hits;
                        best = i;
                    end
                    if (hits == num_channels && !matched) begin
                        matched = 1'b1;
                        chosen_dt = dt_candidates[i];
                    end
                    if (hits == num_channels) begin
                        fits++;
                        walk_strobe_edge = candidate_edges[i];
                    end
                end
                if (fits != 1 || !grid_locked)
                    walk_strobe_edge = -1.0;
                if (dt_candidates.size() == 0)
                    fail("bench", "no time of day logged around the epoch end");
                if (!matched) begin
                    for (int c = 0; c < num_channels; c++) begin
                        int expected;
                        expected = residual(history_read[c][47:0], prediction(pred_phase_register[c], int'(pred_rate_register[c]), dt_candidates[best]));
                        if (expected != int'(residual_read[c]))
                            fail("R1: residual", $sformatf("epoch %0d channel %0d: RESIDUAL %0d, model %0d (phase %012h, prediction %012h rate %0d, dt %0d)",
                                 k, c, int'(residual_read[c]), expected, history_read[c][47:0], pred_phase_register[c], int'(pred_rate_register[c]), dt_candidates[best]));
                    end
                end
            end

            // Gate and acceptance
            walk_gate = filter.walk_gate(reseed_pending);
            accepted_read = history_read[15][46:32];
            accepted_expected = '0;
            accepted_count = 0;
            residual_sum = 0;
            for (int c = 0; c < num_channels; c++) begin
                bit gate_ok;
                bit sure;
                bit possible;
                gate_ok = gate_pass(int'(residual_read[c]), filter.centre, walk_gate);
                walk_gate_ok[c] = gate_ok;
                possible = chan_enable_register[c] && (valid_expected[c] || valid_uncertain[c]);
                sure = chan_enable_register[c] && valid_expected[c] && !valid_uncertain[c] && !underrun_read[c];
                if (accepted_read[c] && !(gate_ok && possible))
                    fail(gate_ok ? "valid bits: acceptance" : "R3: outlier gate",
                         $sformatf("epoch %0d channel %0d accepted with residual %0d, centre %0d, gate %08h, valid %b", k, c, int'(residual_read[c]), filter.centre, walk_gate, valid_expected[c]));
                if (!accepted_read[c] && gate_ok && sure && filter_synced)
                    fail("R3: outlier gate", $sformatf("epoch %0d channel %0d rejected with residual %0d, centre %0d, gate %08h", k, c, int'(residual_read[c]), filter.centre, walk_gate));
                if (accepted_read[c]) begin
                    accepted_count++;
                    residual_sum += longint'(int'(residual_read[c]));
                end
            end
            if ((accepted_read >> num_channels) != 0)
                fail("records: history summary", "an absent channel is marked accepted");
            reseed_pending = 1'b0;

            // Filter update
            was_holdover = filter.holdover;
            void'(filter.walk(accepted_count, residual_sum));
            walks_checked++;
            if (filter.holdover)
                strobe_walks_in_holdover++;
            begin
                walk_entry_t entry;
                entry.timer = 1'b0;
                entry.steer = filter.steer;
                entry.earliest = sample_time(last) - 3.0 * SMP_PERIOD;
                entry.latest = sample_time(last) + LATENCY_LIMIT + 3.0 * SMP_PERIOD;
                entry.tod_ns = 0;
                walk_queue.push_back(entry);
            end
            if (filter.holdover) begin
                if (!strobe_record_seen)
                    fail("holdover: log record", $sformatf("epoch %0d walk in holdover wrote no holdover record (STATUS %08h, summary %016h, %0d accepted, minimum %0d)", k, status, history_read[15], accepted_count, filter.effective_min_channels()));
                if (filter_synced && strobe_record[31:0] != filter.gate)
                    fail("R3: gate widening", $sformatf("holdover record gate %08h, model %08h", strobe_record[31:0], filter.gate));
                if (!(longint'(strobe_record[61:32]) inside {candidate_ns}))
                    fail("holdover: log record", $sformatf("holdover record time %0d ns is not a time of day near the epoch end", strobe_record[61:32]));
            end else if (strobe_record_seen) begin
                fail("holdover: log record", $sformatf("epoch %0d walk in lock wrote a holdover record", k));
            end

            if (!filter_synced) begin
                logic [31:0] integrator_read;
                logic [31:0] centre_read;
                logic [31:0] gate_read;
                logic [31:0] steer_read;
                logic [31:0] mean_read;
                read_register(REG_INTEGRATOR, integrator_read);
                read_register(REG_CENTRE, centre_read);
                read_register(REG_GATE, gate_read);
                read_register(REG_STEER, steer_read);
                read_register(REG_MEAN, mean_read);
                filter.integrator = int'(integrator_read);
                filter.centre = int'(centre_read);
                filter.gate = gate_read;
                filter.steer = int'(steer_read);
                filter.mean = int'(mean_read);
                filter.holdover = status[0];
                walk_queue[$].steer = filter.steer;
                filter_synced = 1'b1;
                resync_filter_note("after a reset");
            end else begin
                check_register(REG_STEER, filter.steer, "filter update: STEER");
                check_register(REG_INTEGRATOR, filter.integrator, "filter update: INTEGRATOR");
                check_register(REG_CENTRE, filter.centre, "filter update: CENTRE");
                check_register(REG_GATE, filter.gate, "R3: gate widening");
                check_register(REG_MEAN, filter.mean, "filter update: MEAN");
                if (status[0] != filter.holdover)
                    fail("holdover: STATUS", $sformatf("epoch %0d STATUS holdover %b, model %b (%0d accepted, minimum %0d)", k, status[0], filter.holdover, accepted_count, filter.effective_min_channels()));
                if (was_holdover && !filter.holdover && !irq_status[IRQ_HOLD_EXIT])
                    fail("interrupts: HOLDOVER_EXIT", $sformatf("epoch %0d left holdover without the interrupt", k));
                if (!was_holdover && filter.holdover && !irq_status[IRQ_HOLD_ENTER])
                    fail("interrupts: HOLDOVER_ENTER", $sformatf("epoch %0d entered holdover without the interrupt", k));
            end
            if (int'(status[12:8]) != accepted_count)
                fail("filter update: STATUS", $sformatf("STATUS accepted %0d, summary record %0d", status[12:8], accepted_count));
            begin
                logic [63:0] summary;
                summary = history_summary_record(filter.mean, accepted_read, filter.holdover, int'(epoch_count));
                if (history_read[15] != summary)
                    fail("records: history summary", $sformatf("epoch %0d entry %0d reads %016h, model %016h", k, 16 * block + 15, history_read[15], summary));
            end
            if (hold_count_seen != filter.hold_count && filter_synced)
                fail("holdover: HOLD_COUNT", $sformatf("%0d records, model %0d", hold_count_seen, filter.hold_count));

            // Valid bits as the host expects them after this walk
            for (int c = 0; c < num_channels; c++) begin
                if (underrun_read[c])
                    valid_expected[c] = 1'b0;
                if (!valid_uncertain[c] && valid_read[c] != valid_expected[c])
                    fail("valid bits", $sformatf("channel %0d CHAN_VALID %b, expected %b", c, valid_read[c], valid_expected[c]));
                valid_expected[c] = valid_read[c];
                valid_uncertain[c] = 1'b0;
            end
            if ((valid_read >> num_channels) != 0 || (underrun_read >> num_channels) != 0)
                fail("registers: reserved bits", "CHAN_VALID or CHAN_UNDERRUN has bits above the channels");

            epochs_done = epoch_start.size();
            walk_watermark = service_time - 1000.0;
        endtask

        // Predictions that put each tracked channel's next residual at its target
        task automatic write_predictions();
            int k;
            int next_length;
            int alternative;
            realtime boundary;
            k = epoch_start.size() - 1;
            if (k < 0)
                return;
            boundary = sample_time(epoch_start[k] + epoch_length[k]);
            length_at(boundary, next_length, alternative);
            for (int c = 0; c < num_channels; c++) begin
                logic [47:0] next_phase;
                logic [47:0] target;
                if (channel_mode[c] != MODE_TRACK)
                    continue;
                next_phase = channels[c].code_phase + 48'(next_length) * {16'd0, channels[c].code_rate};
                target = next_phase - 48'(residual_target[c]);
                if (pred_rate_register[c] != 0)
                    continue;
                if (target != pred_phase_register[c]) begin
                    write_register(channel_register(c, CH_PRED_PHASE_LO), target[31:0]);
                    write_register(channel_register(c, CH_PRED_PHASE_HI), {16'd0, target[47:32]});
                end
            end
        endtask

        task automatic serve(bit check_dumps);
            service_dumps = check_dumps;
            service_pending = 1'b1;
            wait (!service_pending);
        endtask

        task automatic run_epochs(int count);
            for (int n = 0; n < count; n++) begin
                int longest;
                longest = int'(epoch_len_register);
                if (epoch_length.size() != 0 && epoch_length[$] > longest)
                    longest = epoch_length[$];
                wait_walk(real'(longest) * SMP_PERIOD * 2.5 + 50_000.0);
                serve(1'b1);
            end
        endtask

        task automatic hold_reset(string which, realtime length_ns);
            $display("note: %s reset for %0.1f ns at %0.1f ns", which, length_ns, $realtime);
            case (which)
                "core": begin
                    core_rst_n = 1'b0;
                    core_reset_start = $realtime;
                    core_reset_count++;
                    model_core_reset();
                    #(length_ns);
                    core_rst_n = 1'b1;
                    core_reset_end = $realtime;
                end
                "bus": begin
                    bus_rst_n = 1'b0;
                    #(length_ns);
                    bus_rst_n = 1'b1;
                end
                "smp": begin
                    smp_rst_n = 1'b0;
                    smp_reset_start = $realtime;
                    smp_reset_count++;
                    #(length_ns);
                    smp_rst_n = 1'b1;
                    smp_release_time = $realtime;
                    smp_release_pending = 1'b1;
                end
                "sec": begin
                    sec_rst_n = 1'b0;
                    sec_reset_count++;
                    #(length_ns);
                    sec_rst_n = 1'b1;
                end
                default: fail("bench", {"unknown reset ", which});
            endcase
        endtask

        task automatic configure_channel(int c, logic [31:0] code_rate, logic [31:0] carrier_rate, logic [31:0] code_start);
            write_register(channel_register(c, CH_CODE_RATE), code_rate);
            write_register(channel_register(c, CH_CARRIER_RATE), carrier_rate);
            write_register(channel_register(c, CH_CODE_START), code_start);
        endtask

        // Restart a set of channels and feed them from word 0 of a new generation
        task automatic restart_channels(logic [MAX_CHANNELS-1:0] mask, realtime taken_at = -1.0);
            logic [31:0] busy;
            int polls;
            for (int c = 0; c < num_channels; c++)
                if (mask[c])
                    source_enable[c] = 1'b0;
            repeat (4) @(posedge sec_clk);
            if ((chan_enable_register & mask) != mask)
                write_register(REG_CHAN_ENABLE, 32'(chan_enable_register | mask));
            if (taken_at > 0.0)
                write_register_at(REG_CHAN_RESTART, 32'(mask), taken_at);
            else
                write_register(REG_CHAN_RESTART, 32'(mask));
            for (int c = 0; c < num_channels; c++) begin
                if (mask[c]) begin
                    valid_expected[c] = 1'b0;
                    valid_uncertain[c] = 1'b1;
                    channel_mode[c] = MODE_AWAIT;
                    channel_restart_edge[c] = smp_edges;
                end
            end
            polls = 0;
            do begin
                read_register(REG_CHAN_RESTART, busy);
                polls++;
                if (polls > 2000)
                    fail("channel restart", $sformatf("CHAN_RESTART busy %03h never clears", busy));
            end while ((busy & 32'(mask)) != 0);
            for (int c = 0; c < num_channels; c++) begin
                if (mask[c]) begin
                    source_generation[c]++;
                    source_index[c] = 0;
                    channels[c].generation = source_generation[c];
                    channels[c].code_rate = code_rate_register[c];
                    channels[c].carrier_rate = carrier_rate_register[c];
                    tx_generation[c] = source_generation[c];
                    tx_code_rate[c] = code_rate_register[c];
                    tx_carrier_rate[c] = carrier_rate_register[c];
                    tx_carrier[c] = '0;
                    tx_phase[c] = {16'd0, code_start_register[c]} - 48'(40) * {16'd0, code_rate_register[c]} - TRACK_DELAY;
                    tx_on[c] = 1'b1;
                    source_enable[c] = 1'b1;
                end
            end
        endtask

        task automatic set_valid(logic [MAX_CHANNELS-1:0] mask);
            write_register(REG_CHAN_VALID, 32'(mask));
            for (int c = 0; c < num_channels; c++)
                if (mask[c])
                    valid_expected[c] = 1'b1;
        endtask

        function automatic logic [MAX_CHANNELS-1:0] tracking_mask();
            logic [MAX_CHANNELS-1:0] mask;
            for (int c = 0; c < num_channels; c++)
                mask[c] = (channel_mode[c] == MODE_TRACK);
            return mask;
        endfunction

        function automatic void clear_all_channel_state();
            for (int c = 0; c < num_channels; c++) begin
                channel_mode[c] = MODE_OFF;
                valid_expected[c] = 1'b0;
                valid_uncertain[c] = 1'b1;
                source_enable[c] = 1'b0;
                source_extra_pending[c] = 0;
            end
        endfunction

        // The first record after a sample loss may be extrapolated from a stale sample index, so it is skipped.
        // A channel still awaiting its first record may have run across the loss, so it resynchronises too.
        function automatic void mark_samples_lost();
            for (int c = 0; c < num_channels; c++) begin
                valid_expected[c] = 1'b0;
                valid_uncertain[c] = 1'b1;
                resync_skip[c] = 1;
                if (channel_mode[c] == MODE_TRACK || channel_mode[c] == MODE_AWAIT)
                    channel_mode[c] = MODE_RESYNC;
            end
        endfunction

        task automatic wait_link_ready();
            logic [31:0] status;
            int polls;
            realtime asked;
            polls = 0;
            do begin
                asked = $realtime;
                read_register(REG_STATUS, status);
                polls++;
                if (polls > 500)
                    fail("keystream: link restart", "STATUS link ready never set after reset");
                // The link's view of the restart reaches STATUS a few cycles after ks_ready, so a margin is left
                if (!status[1] && ks_ready_open >= 0.0 && asked > ks_ready_open + 300.0)
                    fail("keystream: link restart", $sformatf("ks_ready high from %0.1f ns while STATUS shows the restart running at %0.1f ns", ks_ready_open, asked));
            end while (!status[1]);
        endtask

        task automatic configure_after_reset(int epoch_length_value, logic [MAX_CHANNELS-1:0] channels_on);
            logic [31:0] id;
            read_register(REG_ID, id);
            if (id[31:8] != {16'h4154, 8'h01} || id[7:0] < 3 || id[7:0] > 5)
                fail("registers: reset values", $sformatf("ID reads %08h", id));
            if (num_lanes != int'(id[7:0])) begin
                num_lanes = int'(id[7:0]);
                num_channels = 3 * num_lanes;
                $display("note: %0d lanes, %0d channels", num_lanes, num_channels);
            end
            write_register(REG_EPOCH_LEN, 32'(epoch_length_value));
            write_register(REG_IRQ_STATUS, 32'h7F);
            write_register(REG_IRQ_ENABLE, 32'h1);
            for (int c = 0; c < num_channels; c++)
                if (channels_on[c])
                    configure_channel(c, 32'(planned_code_rate[c]), 32'((c + 1) * 32'h0021_0000),
                                      32'h2000_0000 + 32'(c * 32'h0100_0000));
            wait_link_ready();
        endtask

        // Resets start high so that every synchroniser settles and the first assertion is a falling edge
        task automatic release_core_side();
            if (!judging) begin
                #(POWER_UP_NS);
                judging = 1'b1;
                first_judged_cycle = cycles_logged;
            end
            core_rst_n = 1'b0;
            bus_rst_n = 1'b0;
            smp_rst_n = 1'b0;
            sec_rst_n = 1'b0;
            #(150.0 + real'($urandom_range(0, 400)) / 10.0);
            core_rst_n = 1'b1;
            core_reset_end = $realtime;
            #(real'($urandom_range(0, 100)) / 10.0);
            bus_rst_n = 1'b1;
            #(real'($urandom_range(0, 100)) / 10.0);
            sec_rst_n = 1'b1;
        endtask

        task automatic release_samples();
            smp_reset_count++;
            smp_rst_n = 1'b1;
            smp_release_time = $realtime;
            smp_release_pending = 1'b1;
            wait (!smp_release_pending);
            grid_restart();
        endtask

        task automatic bring_up(int epoch_length_value, logic [MAX_CHANNELS-1:0] channels_on);
            release_core_side();
            configure_after_reset(epoch_length_value, channels_on);
            release_samples();
            if (channels_on != 0)
                restart_channels(channels_on);
        endtask

        // Marks tracked channels valid after their first record, within the given number of epochs
        task automatic acquire(logic [MAX_CHANNELS-1:0] mask, int epochs);
            int done;
            done = 0;
            do begin
                run_epochs(1);
                done++;
            end while (done < epochs && ((tracking_mask() & mask) != mask || !grid_locked));
            for (int c = 0; c < num_channels; c++)
                if (mask[c] && channel_mode[c] != MODE_TRACK)
                    fail("channel start", $sformatf("channel %0d not tracking after %0d epochs", c, epochs));
            if (!grid_locked)
                fail("channel processing: alignment", "the epoch grid did not lock");
            set_valid(mask);
        endtask

        task automatic wait_until(realtime when);
            if (when > $realtime)
                #(when - $realtime);
        endtask

        function automatic realtime core_cycle();
            return core_period * (1.0 + core_ppm * 1.0e-6);
        endfunction

        // Whole cycles of the given period from a reference edge
        function automatic bit on_grid(realtime when, realtime reference, realtime period);
            real cycles;
            real error;
            cycles = (when - reference) / period;
            error = cycles - real'(longint'(cycles));
            return error < 0.01 && error > -0.01;
        endfunction

        // A write whose address and data the slave takes at the bus_clk edge at the given time
        task automatic write_register_at(logic [13:0] address, logic [31:0] data, realtime taken_at);
            logic [1:0] response;
            axi_lock();
            if (taken_at - 2.0 * core_cycle() - 1.0 < $realtime)
                fail("bench", $sformatf("write to %03h planned at %0.3f ns comes too late", address, taken_at));
            wait_until(taken_at - 2.0 * core_cycle() - 1.0);
            @(posedge bus_clk);
            engine_write(address, data, 4'hF, response);
            axi_busy = 1'b0;
            if (response != RESP_OKAY)
                fail("registers: response", $sformatf("write to %03h answered %0d", address, response));
            note_register_write(address, data, 4'hF);
            if (write_taken_time < taken_at - 0.5 || write_taken_time > taken_at + 0.5)
                fail("bench", $sformatf("write to %03h taken at %0.3f ns, planned at %0.3f ns", address, write_taken_time, taken_at));
        endtask

        // The core acts on every register write at the same point, which a TOD_LOAD shows on ts_tod
        task automatic measure_write_action();
            logic [31:0] seconds;
            logic [31:0] nanoseconds;
            realtime reference;
            realtime taken;
            realtime loaded;
            read_register(REG_TOD_SEC, seconds);
            read_register(REG_TOD_NS, nanoseconds);
            nanoseconds += 100_000;
            if (nanoseconds >= 1_000_000_000) begin
                nanoseconds -= 1_000_000_000;
                seconds++;
            end
            write_register(REG_TOD_SET_SEC, seconds);
            write_register(REG_TOD_SET_NS, nanoseconds);
            tod_set_seconds = seconds;
            tod_set_nanoseconds = nanoseconds[29:0];
            tod_load_pending = 1'b1;
            @(posedge bus_clk);
            reference = $realtime;
            write_register_at(REG_CTRL, 32'h1, reference + 8.0 * core_cycle());
            taken = write_taken_time;
            #500.0;
            loaded = -1.0;
            for (longint cycle = cycles_logged - 1; cycle > 0 && cycle_time[int'(cycle % CYCLE_LOG)] > taken; cycle--) begin
                int slot;
                slot = int'(cycle % CYCLE_LOG);
                if (tod_log[slot][63:32] == seconds && tod_log[slot][29:0] == nanoseconds[29:0])
                    loaded = cycle_time[int'((cycle - 1) % CYCLE_LOG)];
            end
            if (loaded < 0.0)
                fail("registers: TOD_LOAD", "the time of day was not loaded within 500 ns");
            write_to_action = loaded - taken;
            $display("note: the core acts on a register write %0.0f core cycles after the edge that takes it", write_to_action / core_cycle());
        endtask

        function automatic int current_epoch_end();
            int start;
            int length;
            int alternative;
            start = epoch_start[$] + epoch_length[$];
            length_at(sample_time(start), length, alternative);
            return start + length - 1;
        endfunction

        task automatic expect_read(logic [13:0] address, logic [31:0] expected, logic [31:0] mask, string check);
            logic [31:0] value;
            read_register(address, value);
            if ((value & mask) != (expected & mask))
                fail(check, $sformatf("register %03h reads %08h, expected %08h under mask %08h", address, value, expected, mask));
        endtask

        task automatic expect_slverr(logic [13:0] address);
            logic [31:0] value;
            logic [1:0] response;
            axi_read(address, value, response);
            if (response != RESP_SLVERR || value != 0)
                fail("registers: unmapped address", $sformatf("read of %04h answered %0d with %08h", address, response, value));
            axi_write(address, 32'hFFFF_FFFF, 4'hF, response);
            if (response != RESP_SLVERR)
                fail("registers: unmapped address", $sformatf("write to %04h answered %0d", address, response));
        endtask

        task automatic check_rw(logic [13:0] address, logic [31:0] mask, logic [31:0] restore);
            logic [1:0] response;
            logic [31:0] pattern;
            logic [31:0] expected;
            pattern = 32'hA5C3_5A3C & mask;
            write_register(address, pattern);
            expect_read(address, pattern, 32'hFFFF_FFFF, "registers: RW");
            write_register(address, ~pattern & mask);
            expect_read(address, ~pattern & mask, 32'hFFFF_FFFF, "registers: RW");
            axi_write(address, 32'hFFFF_FFFF, 4'b0010, response);
            if (response != RESP_OKAY)
                fail("registers: byte strobes", $sformatf("write to %03h answered %0d", address, response));
            note_register_write(address, 32'hFFFF_FFFF, 4'b0010);
            expected = ((~pattern & mask) & ~32'h0000_FF00) | (32'h0000_FF00 & mask);
            expect_read(address, expected, 32'hFFFF_FFFF, "registers: byte strobes");
            write_register(address, restore);
        endtask

        task automatic check_read_only(logic [13:0] address);
            logic [31:0] previous;
            logic [1:0] response;
            read_register(address, previous);
            axi_write(address, ~previous, 4'hF, response);
            if (response != RESP_OKAY)
                fail("registers: RO", $sformatf("write to %03h answered %0d", address, response));
            expect_read(address, previous, 32'hFFFF_FFFF, "registers: RO");
        endtask

        task automatic check_tod_read();
            realtime started;
            realtime finished;
            logic [31:0] seconds;
            logic [31:0] nanoseconds;
            bit found;
            started = $realtime;
            read_register(REG_TOD_SEC, seconds);
            finished = $realtime;
            read_register(REG_TOD_NS, nanoseconds);
            found = 1'b0;
            for (longint cycle = cycles_logged - 1; cycle >= 0 && cycle > cycles_logged - 2000; cycle--) begin
                int slot;
                slot = int'(cycle % CYCLE_LOG);
                if (cycle_time[slot] < started - 20.0)
                    break;
                if (cycle_time[slot] <= finished && tod_log[slot][63:32] == seconds && 32'(tod_log[slot][29:0]) == nanoseconds)
                    found = 1'b1;
            end
            if (!found)
                fail("registers: TOD_SEC and TOD_NS", $sformatf("read %0d s %0d ns, not a time of day of the read", seconds, nanoseconds));
        endtask

        task automatic axi_traffic();
            logic [31:0] value;
            logic [1:0] response;
            traffic_running = 1'b1;
            while (traffic_on) begin
                axi_read(REG_ID, value, response);
                // A read taken just before core_rst_n may end in SLVERR, since the specification leaves it open
                if ((response == RESP_SLVERR && value != 0) || (response == RESP_OKAY && value != {16'h4154, 8'h01, 8'(num_lanes)}))
                    fail("resets: AXI", $sformatf("read across a reset answered %0d with %08h", response, value));
                traffic_reads++;
                repeat (2) @(posedge bus_clk);
            end
            traffic_running = 1'b0;
        endtask

        task automatic stop_traffic();
            traffic_on = 1'b0;
            while (traffic_running)
                @(posedge bus_clk);
        endtask

        // A read presented in the first bus cycle after the resets end
        task automatic read_across_release(logic [13:0] address, output logic [31:0] data, output logic [1:0] response);
            bit address_done;
            int waited;
            wait (bus_rst_n && core_rst_n);
            axi_lock();
            s_axi_araddr <= address;
            s_axi_arvalid <= 1'b1;
            s_axi_rready <= 1'b1;
            address_done = 1'b0;
            waited = 0;
            response = RESP_ABANDONED;
            forever begin
                @(posedge bus_clk);
                if (s_axi_arvalid && s_axi_arready) begin
                    address_done = 1'b1;
                    s_axi_arvalid <= 1'b0;
                end
                if (s_axi_rvalid === 1'b1) begin
                    data = s_axi_rdata;
                    response = s_axi_rresp;
                    s_axi_rready <= 1'b0;
                    break;
                end
                waited++;
                if (waited > 2000)
                    fail("resets: first access", $sformatf("read of %03h presented at release never completed", address));
            end
            axi_busy = 1'b0;
        endtask

        // A keystream word for an absent channel presented in the first link cycle after release
        task automatic keystream_across_release();
            wait (sec_rst_n && core_rst_n);
            ks_valid <= 1'b1;
            ks_chan <= 4'(num_channels + 1);
            ks_data <= $urandom;
            source_word_is_extra = 1'b1;
            source_absent_pending++;
        endtask

        task automatic wait_source_idle();
            int polls;
            polls = 0;
            while (source_absent_pending > 0 || (ks_valid && source_word_is_extra)) begin
                @(posedge sec_clk);
                polls++;
                if (polls > 100000)
                    fail("R4: link blocked", "words for absent channels were never accepted");
            end
            foreach (source_extra_pending[c])
                while (source_extra_pending[c] > 0) begin
                    @(posedge sec_clk);
                    polls++;
                    if (polls > 100000)
                        fail("R4: link blocked", $sformatf("words for disabled channel %0d were never accepted", c));
                end
            repeat (8) @(posedge sec_clk);
        endtask

        // Restart every enabled channel's feed once the link is ready again
        task automatic regenerate_after_link_reset(logic [MAX_CHANNELS-1:0] mask);
            wait_link_ready();
            for (int c = 0; c < num_channels; c++) begin
                if (mask[c]) begin
                    source_generation[c]++;
                    source_index[c] = 0;
                    channels[c].generation = source_generation[c];
                    channels[c].code_rate = code_rate_register[c];
                    channels[c].carrier_rate = carrier_rate_register[c];
                    channel_mode[c] = MODE_AWAIT;
                    channel_restart_edge[c] = smp_edges - 400;
                    tx_generation[c] = source_generation[c];
                    tx_carrier[c] = '0;
                    tx_phase[c] = {16'd0, code_start_register[c]} - 48'(40) * {16'd0, code_rate_register[c]} - TRACK_DELAY;
                    source_enable[c] = 1'b1;
                end
            end
        endtask

        function automatic void lose_link_state();
            for (int c = 0; c < num_channels; c++) begin
                source_enable[c] = 1'b0;
                valid_expected[c] = 1'b0;
                valid_uncertain[c] = 1'b1;
                if (chan_enable_register[c])
                    channel_mode[c] = MODE_AWAIT;
            end
        endfunction

        function automatic void lose_core_state();
            clear_all_channel_state();
            epoch_count_seen = 0;
            hold_count_seen = 0;
            reseed_pending = 1'b0;
            walk_loss_allowed = 1;
        endfunction

        // Grid restart after an smp_rst_n; a walk for the epoch cut by the reset may or may not come
        task automatic smp_reset_settle(bit walk_may_come, bit walk_must_come);
            logic [31:0] count;
            wait (!smp_release_pending);
            #1500.0;
            read_register(REG_EPOCH_COUNT, count);
            if (int'(count) > int'(epoch_count_seen) + 1 || (int'(count) == int'(epoch_count_seen) + 1 && !walk_may_come))
                fail("R5: spurious epoch record", $sformatf("EPOCH_COUNT %0d after smp_rst_n, %0d before", count, epoch_count_seen));
            if (int'(count) == int'(epoch_count_seen) && walk_must_come)
                fail("R5: lost epoch record", $sformatf("EPOCH_COUNT still %0d after smp_rst_n", count));
            if (int'(count) == int'(epoch_count_seen) + 1) begin
                walk_loss_allowed = 1;
                serve(1'b0);
            end
            grid_restart();
            epochs_done = 0;
        endtask

        // After a sample reset, restarted channels give first records that fix the epoch grid again
        task automatic relock_after_smp_reset(logic [MAX_CHANNELS-1:0] mask, bit walk_may_come, bit walk_must_come);
            smp_reset_settle(walk_may_come, walk_must_come);
            restart_channels(mask);
            run_epochs(1);
            if (!grid_locked)
                run_epochs(1);
            if (!grid_locked)
                fail("channel processing: alignment", "the epoch grid did not lock again after smp_rst_n");
        endtask

        task automatic reacquire(logic [MAX_CHANNELS-1:0] mask);
            int tries;
            tries = 0;
            while ((tracking_mask() & mask) != mask || !grid_locked) begin
                run_epochs(1);
                tries++;
                if (tries > 5)
                    fail("channel start", $sformatf("channels %03h not tracking again (tracking %03h, grid locked %b)", mask, tracking_mask(), grid_locked));
            end
            set_valid(mask);
            run_epochs(1);
        endtask

        task automatic standard_start(int length, logic [MAX_CHANNELS-1:0] mask);
            bring_up(length, mask);
            acquire(mask, 3);
            run_epochs(1);
            if (filter.holdover && $countones(mask) >= filter.effective_min_channels())
                fail("holdover: lock", "the filter did not lock with every channel accepted");
        endtask

        // One reset alone, in mid-traffic, with an access in the first cycle after it ends
        task automatic reset_alone(string which, realtime length);
            logic [31:0] value;
            logic [1:0] response;
            logic [31:0] dropped_before;
            logic [MAX_CHANNELS-1:0] mask;
            int length_before;
            mask = chan_enable_register;
            length_before = int'(epoch_len_register);
            read_register(REG_KS_DROPPED, dropped_before);
            traffic_on = 1'b1;
            fork
                axi_traffic();
            join_none
            #(300.0 + real'($urandom_range(0, 30000)) / 10.0);
            case (which)
                "bus": begin
                    fork
                        hold_reset("bus", length);
                    join_none
                    #1.0;
                    traffic_on = 1'b0;
                    read_across_release(REG_CHAN_ENABLE, value, response);
                    if (response != RESP_OKAY || value != 32'(chan_enable_register))
                        fail("resets: bus_rst_n", $sformatf("first read after bus_rst_n answered %0d with %08h", response, value));
                    stop_traffic();
                    expect_read(REG_EPOCH_LEN, epoch_len_register, 32'hFFFF_FFFF, "resets: bus_rst_n keeps the core");
                    run_epochs(1);
                end
                "sec": begin
                    fork
                        hold_reset("sec", length);
                    join_none
                    #1.0;
                    stop_traffic();
                    lose_link_state();
                    keystream_across_release();
                    regenerate_after_link_reset(mask);
                    wait_source_idle();
                    expect_read(REG_KS_DROPPED, dropped_before + 1, 32'hFFFF_FFFF, "resets: sec_rst_n first word");
                    expect_read(REG_CHAN_VALID, 0, 32'hFFFF_FFFF, "valid bits: sec_rst_n");
                    reacquire(mask);
                end
                "smp": begin
                    fork
                        hold_reset("smp", length);
                    join_none
                    #1.0;
                    stop_traffic();
                    mark_samples_lost();
                    smp_reset_settle(1'b0, 1'b0);
                    read_register(REG_IRQ_STATUS, value);
                    if (!value[IRQ_SMP_LOST])
                        fail("resets: smp_rst_n", "SMP_LOST not raised");
                    irq_status_carry |= value;
                    expect_read(REG_CHAN_VALID, 0, 32'hFFFF_FFFF, "valid bits: smp_rst_n");
                    reacquire(mask);
                end
                "core": begin
                    fork
                        hold_reset("core", length);
                    join_none
                    #1.0;
                    lose_core_state();
                    wait (core_rst_n);
                    stop_traffic();
                    expect_read(REG_CHAN_ENABLE, 0, 32'hFFFF_FFFF, "resets: core_rst_n clears registers");
                    expect_read(REG_EPOCH_LEN, 40920, 32'hFFFF_FFFF, "resets: core_rst_n clears registers");
                    expect_read(REG_GATE, 32'h0800_0000, 32'hFFFF_FFFF, "R3: core leaves reset at GATE_MAX");
                    expect_read(REG_STATUS, 32'h1, 32'h1, "R3: core leaves reset in holdover");
                    expect_read(REG_STEER, 0, 32'hFFFF_FFFF, "resets: core_rst_n clears registers");
                    configure_after_reset(length_before, mask);
                    restart_channels(mask);
                    reacquire(mask);
                end
                default: fail("bench", {"unknown reset ", which});
            endcase
        endtask

        // Every reset together at the given length, released together
        task automatic resets_together(realtime length, logic [MAX_CHANNELS-1:0] mask);
            int length_before;
            length_before = int'(epoch_len_register);
            core_rst_n = 1'b0;
            core_reset_start = $realtime;
            core_reset_count++;
            model_core_reset();
            lose_core_state();
            #(real'($urandom_range(0, 50)) / 10.0);
            bus_rst_n = 1'b0;
            smp_rst_n = 1'b0;
            smp_reset_start = $realtime;
            sec_rst_n = 1'b0;
            mark_samples_lost();
            lose_link_state();
            #(length);
            core_rst_n = 1'b1;
            core_reset_end = $realtime;
            bus_rst_n = 1'b1;
            sec_rst_n = 1'b1;
            smp_rst_n = 1'b1;
            smp_release_time = $realtime;
            smp_release_pending = 1'b1;
            configure_after_reset(length_before, mask);
            wait (!smp_release_pending);
            grid_restart();

            // The first epoch after a full reset has the reset length, so restart samples at the configured one
            hold_reset("smp", length);
            mark_samples_lost();
            wait (!smp_release_pending);
            grid_restart();
            epoch_count_seen = 0;
            restart_channels(mask);
            reacquire(mask);
        endtask

        task automatic test_workload();
            logic [31:0] busy;
            logic [31:0] waiting;
            logic [31:0] samples;
            logic [31:0] previous_samples;
            logic [31:0] previous_busy;
            longint edges_at_clear;
            int samples_at_clear;
            int samples_registered;
            int polls;
            bring_up(1024, all_channels());
            acquire(all_channels(), 3);
            write_register(REG_EPOCH_LEN, 40920);
            run_epochs(1);
            if (filter.holdover)
                fail("holdover: lock", "the filter did not lock with every channel accepted");
            write_register(REG_CTRL, 32'h4);
            edges_at_clear = core_edges;
            samples_at_clear = smp_edges;
            run_epochs(2);

            // Stop smp_clk and let the ring drain before reading the counters, because reads taken while samples
            // flow come from different cycles. The bench drives every clock, so the pause is its own choice.
            smp_clock_run = 1'b0;
            samples_registered = smp_edges - samples_at_clear;
            polls = 0;
            do begin
                previous_samples = samples;
                previous_busy = busy;
                read_register(REG_SAMPLES, samples);
                read_register(REG_BUSY_CYCLES, busy);
                polls++;
                if (polls > 20)
                    fail("R8: status counters", "SAMPLES and BUSY_CYCLES still change with smp_clk stopped");
            end while (polls < 2 || samples != previous_samples || busy != previous_busy);
            read_register(REG_WAIT_CYCLES, waiting);
            smp_clock_run = 1'b1;
            if (int'(samples) > samples_registered + 24 || int'(samples) < samples_registered - 24)
                fail("R8: status counters", $sformatf("SAMPLES %0d with %0d samples registered since the clear", samples, samples_registered));
            if (longint'(busy) > 3 * longint'(samples))
                fail("R8: core cycles per sample", $sformatf("BUSY_CYCLES %0d for %0d samples, more than 3.0 per sample", busy, samples));
            // Three channels share each lane, one per cycle, so fewer than three busy cycles per sample miss slot cycles
            if (longint'(busy) < 3 * longint'(samples))
                fail("R8: status counters", $sformatf("BUSY_CYCLES %0d for %0d samples, fewer than the three slot cycles per sample", busy, samples));
            // Every cycle since the clear either issued a slot or waited for the ring
            if (longint'(busy) + longint'(waiting) > core_edges - edges_at_clear + 8)
                fail("R8: status counters", $sformatf("BUSY_CYCLES %0d plus WAIT_CYCLES %0d exceed %0d core cycles", busy, waiting, core_edges - edges_at_clear));
            if (longint'(busy) + longint'(waiting) < core_edges - edges_at_clear - 64)
                fail("R8: status counters", $sformatf("BUSY_CYCLES %0d plus WAIT_CYCLES %0d leave out cycles of %0d", busy, waiting, core_edges - edges_at_clear));
            if (prompt_large < num_channels)
                fail("channel processing: tracking", $sformatf("only %0d channel epochs had a large prompt correlation", prompt_large));
            $display("note: %0d samples (%0d registered), %0d busy and %0d waiting of %0d core cycles", samples, samples_registered, busy, waiting, core_edges - edges_at_clear);
            $display("FIGURE core_cycles_per_sample %0.4f", real'(busy) / real'(samples));
        endtask

        task automatic check_reset_values();
            logic [31:0] value;
            release_core_side();
            expect_read(REG_ID, {16'h4154, 8'h01, 8'(num_lanes)}, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_CTRL, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_STATUS, 32'h1, 32'hFFFF_FFFD, "registers: reset values");
            expect_read(REG_IRQ_ENABLE, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_EPOCH_LEN, 40920, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_CHAN_ENABLE, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_CHAN_VALID, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_CHAN_UNDERRUN, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_KS_DROPPED, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_RING_PEAK, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_BUSY_CYCLES, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_SAMPLES, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_MIN_CHANNELS, 4, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_GATE_BASE, 32'h0010_0000, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_GATE_STEP, 32'h0001_0000, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_GATE_MAX, 32'h0800_0000, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_GAINS, 32'h0000_0C08, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_PRED_REF_SEC, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_PRED_REF_NS, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_TOD_SET_SEC, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_TOD_SET_NS, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_TOD_SEC, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_STEER, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_INTEGRATOR, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_CENTRE, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_GATE, 32'h0800_0000, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_MEAN, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_EPOCH_COUNT, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_HIST_INDEX, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_HOLD_COUNT, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_IRQ_STATUS, 0, 32'hFFFF_FFFF, "registers: reset values");
            expect_read(REG_CHAN_RESTART, 0, 32'hFFFF_FFFF, "registers: reset values");
            for (int c = 0; c < num_channels; c++) begin
                expect_read(channel_register(c, CH_CARRIER_RATE), 0, 32'hFFFF_FFFF, "registers: reset values");
                expect_read(channel_register(c, CH_CODE_RATE), 32'h0200_0000, 32'hFFFF_FFFF, "registers: reset values");
                expect_read(channel_register(c, CH_CODE_START), 0, 32'hFFFF_FFFF, "registers: reset values");
                expect_read(channel_register(c, CH_PRED_PHASE_LO), 0, 32'hFFFF_FFFF, "registers: reset values");
                expect_read(channel_register(c, CH_PRED_PHASE_HI), 0, 32'hFFFF_FFFF, "registers: reset values");
                expect_read(channel_register(c, CH_PRED_RATE), 0, 32'hFFFF_FFFF, "registers: reset values");
                for (int a = 0; a < 7; a++)
                    expect_read(channel_register(c, CH_DUMP + 14'(4 * a)), 0, 32'hFFFF_FFFF, "registers: reset values");
            end
            read_register(REG_TOD_NS, value);
            if (value == 0 || value > 100_000)
                fail("registers: reset values", $sformatf("TOD_NS %0d shortly after reset", value));
        endtask

        // AXI write and read of one register presented in the same cycle
        task automatic same_cycle_write_read(logic [13:0] address, logic [31:0] data, output logic [31:0] read_value);
            bit write_done;
            bit read_done;
            int waited;
            axi_lock();
            @(posedge bus_clk);
            s_axi_awaddr <= address;
            s_axi_awvalid <= 1'b1;
            s_axi_wdata <= data;
            s_axi_wstrb <= 4'hF;
            s_axi_wvalid <= 1'b1;
            s_axi_bready <= 1'b1;
            s_axi_araddr <= address;
            s_axi_arvalid <= 1'b1;
            s_axi_rready <= 1'b1;
            write_done = 1'b0;
            read_done = 1'b0;
            waited = 0;
            while (!(write_done && read_done)) begin
                @(posedge bus_clk);
                if (s_axi_awvalid && s_axi_awready)
                    s_axi_awvalid <= 1'b0;
                if (s_axi_wvalid && s_axi_wready)
                    s_axi_wvalid <= 1'b0;
                if (s_axi_arvalid && s_axi_arready)
                    s_axi_arvalid <= 1'b0;
                if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
                    if (s_axi_bresp != RESP_OKAY)
                        fail("where requests meet: write and read", "write answered an error");
                    s_axi_bready <= 1'b0;
                    write_done = 1'b1;
                end
                if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
                    read_value = s_axi_rdata;
                    s_axi_rready <= 1'b0;
                    read_done = 1'b1;
                end
                waited++;
                if (waited > 200)
                    fail("where requests meet: write and read", "the pair never completed");
            end
            note_register_write(address, data, 4'hF);
            axi_busy = 1'b0;
        endtask

        // Write address and data apart, with a read of the same register presented between them
        task automatic split_write(logic [13:0] address, logic [31:0] data, bit data_first, output logic [31:0] read_value);
            bit read_done;
            bit write_done;
            int cycle;
            axi_lock();
            @(posedge bus_clk);
            if (data_first) begin
                s_axi_wdata <= data;
                s_axi_wstrb <= 4'hF;
                s_axi_wvalid <= 1'b1;
            end else begin
                s_axi_awaddr <= address;
                s_axi_awvalid <= 1'b1;
            end
            s_axi_bready <= 1'b1;
            read_done = 1'b0;
            write_done = 1'b0;
            cycle = 0;
            while (!(read_done && write_done)) begin
                @(posedge bus_clk);
                cycle++;
                if (s_axi_awvalid && s_axi_awready)
                    s_axi_awvalid <= 1'b0;
                if (s_axi_wvalid && s_axi_wready)
                    s_axi_wvalid <= 1'b0;
                if (s_axi_arvalid && s_axi_arready)
                    s_axi_arvalid <= 1'b0;
                if (cycle == 2) begin
                    s_axi_araddr <= address;
                    s_axi_arvalid <= 1'b1;
                    s_axi_rready <= 1'b1;
                end
                if (cycle == 12) begin
                    if (data_first) begin
                        s_axi_awaddr <= address;
                        s_axi_awvalid <= 1'b1;
                    end else begin
                        s_axi_wdata <= data;
                        s_axi_wstrb <= 4'hF;
                        s_axi_wvalid <= 1'b1;
                    end
                end
                if (s_axi_rvalid === 1'b1 && s_axi_rready) begin
                    read_value = s_axi_rdata;
                    s_axi_rready <= 1'b0;
                    read_done = 1'b1;
                    if (write_done)
                        fail("where requests meet: split write", "the read was served after the write");
                end
                if (s_axi_bvalid === 1'b1 && s_axi_bready) begin
                    if (cycle < 12)
                        fail("where requests meet: split write", "write answered before its second half was sent");
                    s_axi_bready <= 1'b0;
                    write_done = 1'b1;
                end
                if (cycle > 300)
                    fail("where requests meet: split write", "the write or read never completed");
            end
            note_register_write(address, data, 4'hF);
            axi_busy = 1'b0;
        endtask

        task automatic test_registers();
            logic [31:0] value;
            logic [31:0] old_value;
            logic [1:0] response;
            logic [63:0] record;
            logic [31:0] low;
            logic [31:0] high;
            logic [31:0] kept_high;
            int block;
            int spare;

            check_reset_values();
            standard_start(1024, MAX_CHANNELS'('h00F));

            // One long epoch for the register checks, so that no walk comes between them
            $display("note: One long epoch for the register checks");
            write_register(REG_EPOCH_LEN, 4096);
            run_epochs(1);

            // RW registers and byte strobes
            $display("note: RW registers and byte strobes");
            check_rw(REG_IRQ_ENABLE, 32'h7F, 32'h1);
            check_rw(REG_MIN_CHANNELS, 32'hF, 32'd4);
            write_register(REG_MIN_CHANNELS, 0);
            expect_read(REG_MIN_CHANNELS, 1, 32'hFFFF_FFFF, "registers: MIN_CHANNELS 0 reads as 1");
            write_register(REG_MIN_CHANNELS, 4);
            check_rw(REG_GATE_BASE, 32'hFFFF_FFFF, filter.gate_base);
            check_rw(REG_GATE_STEP, 32'hFFFF_FFFF, filter.gate_step);
            check_rw(REG_GATE_MAX, 32'hFFFF_FFFF, filter.gate_max);
            check_rw(REG_GAINS, 32'h1F1F, {19'd0, 5'(filter.ki_shift), 3'd0, 5'(filter.kp_shift)});
            check_rw(REG_PRED_REF_SEC, 32'hFFFF_FFFF, pred_ref_seconds);
            check_rw(REG_TOD_SET_SEC, 32'hFFFF_FFFF, 0);
            write_register(REG_PRED_REF_NS, 999_999_999);
            expect_read(REG_PRED_REF_NS, 999_999_999, 32'hFFFF_FFFF, "registers: RW");
            write_register(REG_PRED_REF_NS, pred_ref_nanoseconds);
            write_register(REG_TOD_SET_NS, 123_456_789);
            expect_read(REG_TOD_SET_NS, 123_456_789, 32'hFFFF_FFFF, "registers: RW");
            for (int c = 5; c < num_channels; c += 3) begin
                check_rw(channel_register(c, CH_CARRIER_RATE), 32'hFFFF_FFFF, 0);
                check_rw(channel_register(c, CH_CODE_RATE), 32'hFFFF_FFFF, 32'h0200_0000);
                check_rw(channel_register(c, CH_CODE_START), 32'hFFFF_FFFF, 0);
                check_rw(channel_register(c, CH_PRED_PHASE_LO), 32'hFFFF_FFFF, 0);
                check_rw(channel_register(c, CH_PRED_PHASE_HI), 32'hFFFF, 0);
                check_rw(channel_register(c, CH_PRED_RATE), 32'hFFFF_FFFF, 0);
            end
            // Channels 0 to 3 stay enabled through the enable register checks
            write_register(REG_CHAN_ENABLE, (32'hA5A & 32'(all_channels())) | 32'h00F);
            expect_read(REG_CHAN_ENABLE, (32'hA5A & 32'(all_channels())) | 32'h00F, 32'hFFFF_FFFF, "registers: RW");
            axi_write(REG_CHAN_ENABLE, 32'hFFFF_F0FF, 4'b0001, response);
            note_register_write(REG_CHAN_ENABLE, 32'hFFFF_F0FF, 4'b0001);
            expect_read(REG_CHAN_ENABLE, (32'hAFF & 32'(all_channels())), 32'hFFFF_FFFF, "registers: byte strobes");
            write_register(REG_CHAN_ENABLE, 32'h00F);
            expect_read(REG_CHAN_ENABLE, 32'h00F, 32'hFFFF_FFFF, "registers: RW");

            // EPOCH_LEN rounding and clamping
            $display("note: EPOCH_LEN rounding and clamping");
            write_register(REG_EPOCH_LEN, 100);
            expect_read(REG_EPOCH_LEN, 1024, 32'hFFFF_FFFF, "R6: EPOCH_LEN clamp");
            write_register(REG_EPOCH_LEN, 50000);
            expect_read(REG_EPOCH_LEN, 40920, 32'hFFFF_FFFF, "R6: EPOCH_LEN clamp");
            write_register(REG_EPOCH_LEN, 2047);
            expect_read(REG_EPOCH_LEN, 2040, 32'hFFFF_FFFF, "R6: EPOCH_LEN multiple of 8");
            axi_write(REG_EPOCH_LEN, 32'h0000_1000, 4'b0010, response);
            note_register_write(REG_EPOCH_LEN, 32'h0000_1000, 4'b0010);
            expect_read(REG_EPOCH_LEN, epoch_len_register, 32'hFFFF_FFFF, "registers: byte strobes");
            write_register(REG_EPOCH_LEN, 4096);

            // Read-only registers and the record windows ignore writes
            $display("note: Read-only registers and the record windows ignore writes");
            check_read_only(REG_ID);
            check_read_only(REG_STEER);
            check_read_only(REG_INTEGRATOR);
            check_read_only(REG_CENTRE);
            check_read_only(REG_GATE);
            check_read_only(REG_MEAN);
            check_read_only(REG_EPOCH_COUNT);
            check_read_only(REG_HIST_INDEX);
            check_read_only(REG_HOLD_COUNT);
            check_read_only(channel_register(0, CH_DUMP));
            check_read_only(channel_register(3, CH_RESIDUAL));
            check_read_only(HISTORY_BASE + 14'h10);
            check_read_only(HOLD_LOG_BASE + 14'h4);
            check_read_only(REG_RING_PEAK);

            // Unmapped addresses
            $display("note: Unmapped addresses");
            expect_slverr(14'h03C);
            expect_slverr(14'h05C);
            expect_slverr(14'h090);
            expect_slverr(14'h3FC);
            expect_slverr(channel_register(2, 14'h0C));
            expect_slverr(channel_register(5, 14'h1C));
            expect_slverr(channel_register(11, 14'h3C));
            expect_slverr(channel_register(num_channels, 14'h00));
            expect_slverr(14'h0FFC);
            expect_slverr(14'h2000);
            expect_slverr(14'h3FFC);

            // Same-cycle write and read, and a write whose halves arrive apart
            $display("note: Same-cycle write and read, and a write whose halves arrive apart");
            read_register(REG_GATE_STEP, old_value);
            same_cycle_write_read(REG_GATE_STEP, old_value ^ 32'h0000_0F00, value);
            if (value != old_value)
                fail("where requests meet: write and read", $sformatf("read in the write's cycle returned %08h, old value %08h", value, old_value));
            expect_read(REG_GATE_STEP, old_value ^ 32'h0000_0F00, 32'hFFFF_FFFF, "where requests meet: write and read");
            split_write(REG_GATE_STEP, old_value, 1'b0, value);
            if (value != (old_value ^ 32'h0000_0F00))
                fail("where requests meet: split write", $sformatf("read between address and data returned %08h", value));
            split_write(REG_GATE_STEP, old_value ^ 32'h0000_0F00, 1'b1, value);
            if (value != old_value)
                fail("where requests meet: split write", $sformatf("read between data and address returned %08h", value));
            write_register(REG_GATE_STEP, old_value);

            // Self-clearing counter clear
            $display("note: Self-clearing counter clear");
            write_register(REG_CTRL, 32'h4);
            expect_read(REG_CTRL, 0, 32'hFFFF_FFFF, "registers: CTRL self-clearing");
            read_register(REG_SAMPLES, value);
            if (value > 40)
                fail("registers: COUNTER_CLEAR", $sformatf("SAMPLES %0d just after the clear", value));
            expect_read(REG_KS_DROPPED, 0, 32'hFFFF_FFFF, "registers: COUNTER_CLEAR");

            // Time of day load across a second boundary
            $display("note: Time of day load across a second boundary");
            write_register(REG_TOD_SET_SEC, 7);
            write_register(REG_TOD_SET_NS, 999_999_000);
            tod_set_seconds = 7;
            tod_set_nanoseconds = 999_999_000;
            tod_load_pending = 1'b1;
            write_register(REG_CTRL, 32'h1);
            #2000.0;
            if (tod_load_pending && tod_checked + 400 < cycles_logged)
                ;
            check_tod_read();
            read_register(REG_TOD_SEC, value);
            if (value != 8)
                fail("time scale: second wrap", $sformatf("TOD_SEC %0d one microsecond after loading 7 s 999,999,000 ns", value));

            // Channel underrun, W1C and the UNDERRUN interrupt
            $display("note: Channel underrun, W1C and the UNDERRUN interrupt");
            spare = num_channels - 1;
            underrun_allowed = MAX_CHANNELS'(1 << spare);
            source_limit[spare] = 3;
            configure_channel(spare, 32'h0800_0000, 0, 32'h2000_0000);
            restart_channels(MAX_CHANNELS'(1 << spare));
            #10000.0;
            expect_read(REG_CHAN_UNDERRUN, 32'(1 << spare), 32'hFFFF_FFFF, "R4: starved channel underruns");
            read_register(REG_IRQ_STATUS, value);
            if (!value[IRQ_UNDERRUN])
                fail("interrupts: UNDERRUN", "underrun without the interrupt");
            write_register(REG_CHAN_ENABLE, 32'h00F);
            channel_mode[spare] = MODE_OFF;
            #1000.0;
            write_register(REG_CHAN_UNDERRUN, 0);
            expect_read(REG_CHAN_UNDERRUN, 32'(1 << spare), 32'hFFFF_FFFF, "registers: W1C");
            axi_write(REG_CHAN_UNDERRUN, 32'hFFFF_FFFF, 4'b0001, response);
            expect_read(REG_CHAN_UNDERRUN, 32'(1 << spare), 32'hFFFF_FFFF, "registers: W1C byte strobes");
            axi_write(REG_CHAN_UNDERRUN, 32'(1 << spare), 4'(1 << (spare / 8)), response);
            expect_read(REG_CHAN_UNDERRUN, 0, 32'hFFFF_FFFF, "registers: W1C");
            write_register(REG_CHAN_ENABLE, 32'h00F);
            channel_mode[spare] = MODE_OFF;
            source_enable[spare] = 1'b0;
            source_limit[spare] = 32'h7FFF_FFFF;

            // W1S valid bits ignore zeros and masked bytes
            $display("note: W1S valid bits ignore zeros and masked bytes");
            write_register(REG_CHAN_VALID, 0);
            expect_read(REG_CHAN_VALID, 32'h00F, 32'hFFFF_FFFF, "registers: W1S");
            axi_write(REG_CHAN_VALID, 32'h0000_0F00, 4'b0001, response);
            expect_read(REG_CHAN_VALID, 32'h00F, 32'hFFFF_FFFF, "registers: W1S byte strobes");
            write_register(REG_IRQ_STATUS, 32'h7F);
            underrun_allowed = '0;

            // Interrupt status W1C against the next walk, after which epochs are short again
            $display("note: Interrupt status W1C against the next walk");
            write_register(REG_EPOCH_LEN, 1024);
            wait_walk(real'(epoch_len_register) * SMP_PERIOD * 2.0 + 50_000.0);
            read_register(REG_IRQ_STATUS, value);
            if (!value[IRQ_EPOCH])
                fail("interrupts: EPOCH", "irq high without EPOCH");
            old_value = value;
            while (!old_value[IRQ_DUMP]) begin
                read_register(REG_IRQ_STATUS, value);
                old_value |= value;
            end
            write_register(REG_IRQ_STATUS, 0);
            axi_write(REG_IRQ_STATUS, 32'hFFFF_FFFF, 4'b0000, response);
            expect_read(REG_IRQ_STATUS, 32'h3, 32'h3, "registers: W1C");
            write_register(REG_IRQ_STATUS, 32'h2);
            expect_read(REG_IRQ_STATUS, 32'h1, 32'h3, "registers: W1C");
            if (irq !== 1'b1)
                fail("interrupts: irq", "irq low with EPOCH pending and enabled");
            write_register(REG_IRQ_STATUS, 32'h1);
            repeat (3) @(posedge bus_clk);
            if (irq !== 1'b0)
                fail("interrupts: irq", "irq high after EPOCH was cleared");
            irq_status_carry = old_value;
            serve(1'b1);

            // Record windows: the high word is the one kept by the last low-word read of that memory
            $display("note: Record windows: the high word is the one kept by the last low-word read of that memory");
            read_register(REG_HIST_INDEX, value);
            block = int'(value[3:0]);
            read_pair(HISTORY_BASE, 16 * block + 15, record);
            read_register(HISTORY_BASE + 14'(8 * (16 * block + 15)), low);
            read_register(HOLD_LOG_BASE + 14'(8 * 1), value);
            read_register(HISTORY_BASE + 14'(8 * (16 * block + 2) + 4), kept_high);
            if (kept_high != record[63:32])
                fail("records: window high word", $sformatf("high word %08h, kept %08h", kept_high, record[63:32]));
            block = (block + 1) % 16;
            read_register(HISTORY_BASE + 14'(8 * (16 * block + 15)), low);
            read_register(HISTORY_BASE + 14'(8 * (16 * block + 15) + 4), kept_high);
            read_register(HISTORY_BASE + 14'(8 * (16 * block + 15)), low);
            wait_walk(real'(epoch_len_register) * SMP_PERIOD * 2.0 + 50_000.0);
            read_register(HISTORY_BASE + 14'(8 * (16 * block + 15) + 4), high);
            if (high != kept_high)
                fail("records: window atomicity", $sformatf("high word %08h after the writer changed the entry, kept %08h", high, kept_high));
            serve(1'b1);
            read_pair(HISTORY_BASE, 16 * block + 15, record);
            if (record[63:48] != 16'(epoch_count_seen))
                fail("records: window atomicity", $sformatf("entry %0d holds walk %0d after walk %0d", 16 * block + 15, record[63:48], epoch_count_seen));

            run_epochs(1);
            check_tod_read();
        endtask

        // bus_rst_n in each bus cycle of a read and of a write; the slave must answer nothing that was abandoned
        task automatic bus_reset_in_transfers();
            for (int write = 0; write < 2; write++) begin
                for (int step = 0; step < 7; step++) begin
                    logic [31:0] value;
                    fork
                        begin
                            logic [31:0] data;
                            logic [1:0] response;
                            if (write)
                                axi_write(REG_IRQ_ENABLE, 32'h1, 4'hF, response);
                            else
                                axi_read(REG_ID, data, response);
                        end
                    join_none
                    if (write)
                        wait (s_axi_awvalid);
                    else
                        wait (s_axi_arvalid);
                    repeat (step) @(posedge bus_clk);
                    #1.0;
                    hold_reset("bus", 100.0);
                    wait (axi_completed == axi_issued);
                    repeat (4) @(posedge bus_clk);
                    read_register(REG_ID, value);
                    if (value != {16'h4154, 8'h01, 8'(num_lanes)})
                        fail("resets: bus_rst_n", $sformatf("first read after bus_rst_n in a transfer returned %08h", value));
                end
            end
            expect_read(REG_IRQ_ENABLE, 32'h1, 32'hFFFF_FFFF, "resets: bus_rst_n keeps the core");
        endtask

        task automatic test_resets_alone();
            standard_start(1024, MAX_CHANNELS'('h0FF));
            bus_reset_in_transfers();
            reset_alone("bus", 100.0);
            reset_alone("sec", 100.0);
            reset_alone("smp", 100.0);
            reset_alone("core", 100.0);
            reset_alone("core", 100.0);
        endtask

        // Reset start swept over the cycles after the sample_edge that registers an epoch's last sample
        task automatic sweep_epoch_crossing(string which, int first_step, int last_step, int stride, logic [MAX_CHANNELS-1:0] mask);
            for (int step = first_step; step <= last_step; step += stride) begin
                int end_sample;
                realtime end_time;
                realtime start;
                end_sample = current_epoch_end();
                end_time = sample_time(end_sample);
                start = end_time + real'(step) * core_period;
                wait_until(start);
                case (which)
                    "core": begin
                        walk_loss_allowed = 1;
                        hold_reset("core", 100.0);
                        lose_core_state();
                        configure_after_reset(int'(1024), '0);
                        #3000.0;
                        if (irq === 1'b1 || $realtime > end_time + 2000.0)
                            ;
                        run_epochs(1);
                    end
                    "smp": begin
                        bit may;
                        bit must;
                        may = (start >= end_time - 0.5);
                        must = (start >= end_time + 3.0 * SMP_PERIOD);
                        hold_reset("smp", 100.0);
                        mark_samples_lost();
                        relock_after_smp_reset(mask & chan_enable_register, may, must);
                    end
                    "sec": begin
                        hold_reset("sec", 100.0);
                        lose_link_state();
                        regenerate_after_link_reset(mask & chan_enable_register);
                        run_epochs(1);
                    end
                    "bus": begin
                        hold_reset("bus", 100.0);
                        run_epochs(1);
                    end
                    default: fail("bench", {"unknown reset ", which});
                endcase
            end
        endtask

        // Resets in each cycle of a channel restart handshake
        task automatic sweep_restart_handshake(string which, int first_step, int last_step, int stride, logic [MAX_CHANNELS-1:0] mask);
            for (int step = first_step; step <= last_step; step += stride) begin
                int c;
                logic [31:0] busy;
                int polls;
                c = $urandom_range(0, num_channels - 1);
                while (!mask[c])
                    c = (c + 1) % num_channels;
                run_epochs(1);
                source_enable[c] = 1'b0;
                write_register(REG_CHAN_RESTART, 32'(1 << c));
                channel_mode[c] = MODE_AWAIT;
                valid_expected[c] = 1'b0;
                valid_uncertain[c] = 1'b1;
                repeat (step) @(posedge core_clk);
                if (which == "core") begin
                    hold_reset("core", 100.0);
                    lose_core_state();
                    configure_after_reset(int'(1024), mask);
                    restart_channels(mask);
                end else begin
                    hold_reset("sec", 100.0);
                    lose_link_state();
                    regenerate_after_link_reset(mask);
                    polls = 0;
                    do begin
                        read_register(REG_CHAN_RESTART, busy);
                        polls++;
                        if (polls > 500)
                            fail("channel restart", $sformatf("restart busy %03h never clears after sec_rst_n", busy));
                    end while (busy != 0);
                end
            end
        endtask

        // Resets in each cycle around a ring word write or a keystream count update
        task automatic sweep_gray_pointers(string which, int first_step, int last_step, int stride, logic [MAX_CHANNELS-1:0] mask);
            for (int step = first_step; step <= last_step; step += stride) begin
                int word_end;
                word_end = ((smp_edges - grid_base_edge - grid_offset + 24) / 8) * 8 + 7;
                case (which)
                    "smp": begin
                        wait_until(sample_time(word_end) + real'(step) * core_period + 1.0);
                        hold_reset("smp", 100.0);
                        mark_samples_lost();
                        relock_after_smp_reset(mask, 1'b0, 1'b0);
                    end
                    "core": begin
                        wait_until(sample_time(word_end) + real'(step) * core_period + 1.0);
                        hold_reset("core", 100.0);
                        lose_core_state();
                        configure_after_reset(int'(1024), mask);
                        restart_channels(mask);
                        run_epochs(1);
                    end
                    "sec": begin
                        do
                            @(posedge sec_clk);
                        while (!(ks_valid && ks_ready));
                        repeat (step) @(posedge sec_clk);
                        #1.0;
                        hold_reset("sec", 100.0);
                        lose_link_state();
                        regenerate_after_link_reset(mask);
                        run_epochs(1);
                    end
                    default: fail("bench", {"unknown reset ", which});
                endcase
            end
        endtask

        task automatic test_resets_min();
            logic [MAX_CHANNELS-1:0] mask;
            int parity;
            parity = (seed % 2 == 0) ? 1 : 0;
            mask = MAX_CHANNELS'($urandom | 32'h0F1) & all_channels();
            for (int c = 0; c < num_channels; c++)
                residual_target[c] = int'($urandom_range(0, 40000)) - 20000;
            noise_level = $urandom_range(2, 6);
            #(real'($urandom_range(0, 2000)) / 10.0);
            standard_start(1024, mask);
            resets_together(100.0, mask);

            sweep_restart_handshake("sec", parity, 9, 2, mask);
            sweep_restart_handshake("core", parity, 9, 2, mask);
            sweep_gray_pointers("smp", parity, 3, 2, mask);
            sweep_gray_pointers("sec", parity, 3, 2, mask);
            sweep_gray_pointers("core", parity, 5, 2, mask);
            reacquire(mask);
        endtask

        task automatic test_keystream();
            logic [31:0] dropped;
            logic [31:0] value;
            int idle;
            int disabled;
            int starved;
            idle = 0;
            disabled = 0;
            starved = 4;
            for (int c = 0; c < MAX_CHANNELS; c++)
                planned_code_rate[c] = (c < 4) ? 32'h2000_0000 : 32'h0200_0000;
            planned_code_rate[4] = 32'h1000_0000;
            planned_code_rate[5] = 32'h0020_0000;
            planned_code_rate[6] = 32'h0300_0000;
            planned_code_rate[7] = 32'h0040_0000;

            // Very different rates, each served by room
            $display("note: Very different rates, each served by room");
            source_mode = SOURCE_BY_ROOM;
            idle = 8;
            disabled = 7;
            bring_up(1024, MAX_CHANNELS'('hFF));
            idle = num_channels - 1;
            acquire(MAX_CHANNELS'('hFF), 3);
            run_epochs(1);

            // Regions of channels 0 to 3 kept full round robin across many address wraps
            $display("note: Regions of channels 0 to 3 kept full round robin across many address wraps");
            for (int c = 4; c < MAX_CHANNELS; c++)
                source_by_room[c] = 1'b1;
            source_mode = SOURCE_ROUND_ROBIN;
            value = 32'(source_index[0]);
            run_epochs(3);
            source_mode = SOURCE_BY_ROOM;
            if (source_index[0] - int'(value) < 256 + 80)
                fail("R2: region wraps", $sformatf("only %0d words reached channel 0 with its region kept full", source_index[0] - int'(value)));

            // A disabled channel and absent channels do not block the link
            $display("note: A disabled channel and absent channels do not block the link");
            read_register(REG_KS_DROPPED, dropped);
            write_register(REG_CHAN_ENABLE, 32'(chan_enable_register & ~MAX_CHANNELS'(1 << disabled)));
            source_enable[disabled] = 1'b0;
            valid_expected[disabled] = 1'b0;
            valid_uncertain[disabled] = 1'b1;
            #1000.0;
            source_stall_worst = 0;
            source_extra_pending[disabled] = 200;
            source_absent_pending += 150;
            run_epochs(1);
            wait_source_idle();
            if (source_stall_worst > 40)
                fail("R4: link blocked", $sformatf("ks_ready low for %0d cycles with words for a disabled or absent channel", source_stall_worst));
            expect_read(REG_KS_DROPPED, dropped + 350, 32'hFFFF_FFFF, "R4: dropped words counted");

            // Room falls at 77 words: a channel that consumes nothing
            $display("note: Room falls at 77 words: a channel that consumes nothing");
            configure_channel(idle, 0, 0, 32'h2000_0000);
            source_limit[idle] = 2;
            restart_channels(MAX_CHANNELS'(1 << idle));
            #2000.0;
            for (int words = 1; words <= 80; words++) begin
                source_limit[idle] = 2 + words;
                source_ignore_room[idle] = (words > 77);
                if (irq === 1'b1)
                    serve(1'b1);
                for (int wait_cycles = 0; source_index[idle] < 2 + words; wait_cycles++) begin
                    @(posedge sec_clk);
                    if (wait_cycles > 2000)
                        fail("keystream: ks_room", $sformatf("word %0d for channel %0d never taken (ks_room %03h, ks_ready %b)",
                             words + 2, idle, ks_room, ks_ready));
                end
                repeat (16) @(posedge sec_clk);
                if (ks_room[idle] !== (words <= 76))
                    fail("keystream: ks_room", $sformatf("ks_room %b with %0d words held", ks_room[idle], words));
            end

            // The 81st word waits in the skid buffer and the link waits for the lane
            $display("note: The 81st word waits in the skid buffer and the link waits for the lane");
            source_limit[idle] = 2 + 84;
            repeat (40) @(posedge sec_clk);
            if (ks_ready !== 1'b0 || ks_valid !== 1'b1)
                fail("keystream: full region", "ks_ready high with a word waiting for a full region");
            if (source_index[idle] != 2 + 81 && source_index[idle] != 2 + 82)
                fail("keystream: full region", $sformatf("%0d words taken for a region of 80 and a skid buffer of 2", source_index[idle] - 2));
            if (irq === 1'b1)
                serve(1'b1);
            write_register(channel_register(idle, CH_CODE_RATE), 32'h0200_0000);
            channel_mode[idle] = MODE_RESYNC;
            repeat (400) @(posedge sec_clk);
            source_ignore_room[idle] = 1'b0;
            source_limit[idle] = 32'h7FFF_FFFF;
            if (source_index[idle] <= 2 + 80)
                fail("keystream: full region", "the link never resumed after the lane freed a word");
            run_epochs(1);

            // A starved channel underruns, loses its valid bit and nothing else stops
            $display("note: A starved channel underruns, loses its valid bit and nothing else stops");
            underrun_allowed = MAX_CHANNELS'(1 << starved);
            source_enable[starved] = 1'b0;
            run_epochs(3);
            read_register(REG_CHAN_UNDERRUN, value);
            if (value != 32'(1 << starved))
                fail("R4: starved channel", $sformatf("CHAN_UNDERRUN %03h with channel %0d starved", value, starved));
            read_register(REG_CHAN_VALID, value);
            if (value[starved])
                fail("valid bits: underrun", $sformatf("channel %0d kept its valid bit after an underrun", starved));
            if (!irq_history[IRQ_UNDERRUN])
                fail("interrupts: UNDERRUN", "no UNDERRUN interrupt");
            run_epochs(1);
        endtask

        // From the first core_clk edge after the tick's smp_clk edge to the edge that ends the strobe cycle, or -1 when unclear
        function automatic realtime strobe_after_tick();
            realtime first;
            if (walk_strobe_edge < 0.0 || walk_tick_edge < 0.0)
                return -1.0;
            first = -1.0;
            for (longint cycle = cycles_logged - 1; cycle > 0 && cycle_time[int'(cycle % CYCLE_LOG)] > walk_tick_edge; cycle--)
                first = cycle_time[int'(cycle % CYCLE_LOG)];
            if (first < 0.0 || first - walk_tick_edge < 0.5 || first - walk_tick_edge > core_cycle() - 0.5)
                return -1.0;
            return walk_strobe_edge - first;
        endfunction

        // A restart that the core acts on at the edge before the one that ends the strobe cycle, or at that edge.
        // The tick's smp_clk edge is moved later, to the middle of a core cycle that allows this.
        task automatic restart_at_strobe(logic [MAX_CHANNELS-1:0] mask, realtime strobe_delay, bit at_strobe_edge);
            int end_sample;
            realtime last_edge;
            realtime reference;
            realtime core_edge;
            realtime strobe_edge;
            realtime taken_at;
            realtime acted;
            logic [MAX_CHANNELS-1:0] was_valid;
            end_sample = current_epoch_end();
            while (sample_time(end_sample) < $realtime + 1500.0)
                end_sample += int'(epoch_len_register);
            last_edge = sample_time(end_sample);
            wait_until(last_edge - 1000.0);

            // First core_clk edge after the moved tick, and the bus_clk edge that takes the write
            @(posedge bus_clk);
            reference = $realtime;
            core_edge = reference;
            while (core_edge < last_edge + SMP_PERIOD + core_cycle() / 2.0)
                core_edge += core_cycle();
            for (int tries = 0; tries < 3; tries++) begin
                strobe_edge = core_edge + strobe_delay;
                acted = at_strobe_edge ? strobe_edge : strobe_edge - core_cycle();
                taken_at = acted - write_to_action;
                if (on_grid(taken_at, reference, 2.0 * core_cycle()))
                    break;
                core_edge += core_cycle();
            end
            if (!on_grid(taken_at, reference, 2.0 * core_cycle()))
                fail("bench", "no bus_clk edge puts the restart next to the strobe");

            for (int c = 0; c < num_channels; c++)
                was_valid[c] = valid_expected[c] && !valid_uncertain[c];
            fork
                begin
                    wait_until(last_edge + 1.0);
                    smp_clock_run = 1'b0;
                    wait_until(core_edge - core_cycle() / 2.0 - SMP_PERIOD / 2.0);
                    smp_clock_run = 1'b1;
                end
                restart_channels(mask, taken_at);
            join
            run_epochs(1);
            if (walk_strobe_edge < strobe_edge - 0.5 || walk_strobe_edge > strobe_edge + 0.5)
                fail("bench", $sformatf("strobe cycle ended at %0.3f ns, planned at %0.3f ns", walk_strobe_edge, strobe_edge));

            // Valid bits of the strobe cycle
            for (int c = 0; c < num_channels; c++) begin
                bit kept;
                if (!mask[c])
                    continue;
                kept = history_read[15][32 + c];
                if (kept && acted < walk_strobe_edge - 0.5)
                    fail("channel restart: valid bit at the strobe", $sformatf("channel %0d accepted by a walk whose strobe cycle came after its restart acted", c));
                if (!kept && acted > walk_strobe_edge - 0.5 && was_valid[c] && walk_gate_ok[c])
                    fail("channel restart: valid bit at the strobe", $sformatf("channel %0d left out of a walk whose strobe cycle ended as its restart acted", c));
            end
        endtask

        task automatic test_restart();
            realtime strobe_delay;
            logic [MAX_CHANNELS-1:0] restarted;
            standard_start(1024, all_channels());

            // Every channel restarted once, one slot of every lane at a time
            for (int n = 0; n < 3; n++) begin
                logic [MAX_CHANNELS-1:0] mask;
                mask = '0;
                for (int c = n; c < num_channels; c += 3)
                    mask[c] = 1'b1;
                wait_until(sample_time(epoch_start[$] + epoch_length[$] + 300 + 150 * n));
                source_stall_worst = 0;
                restart_channels(mask);
                run_epochs(1);
                for (int c = n; c < num_channels; c += 3)
                    if (channel_mode[c] != MODE_TRACK)
                        fail("channel restart", $sformatf("channel %0d not tracking after its restart", c));
                set_valid(mask);
                if (source_stall_worst > 40)
                    fail("R4: link blocked", $sformatf("ks_ready low for %0d cycles during a restart", source_stall_worst));
            end
            run_epochs(1);
            if (first_dumps_checked < 2 * num_channels)
                fail("channel restart", "too few first dumps after a restart were checked");

            // Restarts that act next to the epoch strobe. Channel 0 gets a predicted rate, so its residual
            // fixes the time of day that each walk latched, and with it the strobe cycle.
            $display("note: Restarts that act next to the epoch strobe");
            write_register(channel_register(0, CH_PRED_RATE), 32'h0000_0400);
            measure_write_action();
            strobe_delay = -1.0;
            for (int tries = 0; tries < 3 && strobe_delay < 0.0; tries++) begin
                run_epochs(1);
                strobe_delay = strobe_after_tick();
            end
            if (strobe_delay < 0.0)
                fail("bench", "no walk showed the cycle of its strobe");
            restarted = all_channels() & ~MAX_CHANNELS'(1);
            restart_at_strobe(restarted, strobe_delay, 1'b0);
            run_epochs(1);
            set_valid(restarted);
            restart_at_strobe(restarted, strobe_delay, 1'b1);
        endtask

        task automatic test_overflow();
            logic [31:0] value;
            logic [MAX_CHANNELS-1:0] mask;
            int polls;
            mask = MAX_CHANNELS'('h0FF);
            standard_start(1024, mask);
            expect_read(REG_RING_PEAK, 0, 32'hFFFF_FE00, "overflow: RING_PEAK");

            // Stop the core long enough for the ring to overflow
            $display("note: Stop the core long enough for the ring to overflow");
            walk_loss_allowed = 3;
            core_clock_run = 1'b0;
            #56000.0;
            core_clock_run = 1'b1;
            mark_samples_lost();
            polls = 0;
            value = 0;
            while (!(value[IRQ_RING_OVERFLOW] && value[IRQ_SMP_LOST])) begin
                logic [31:0] more;
                read_register(REG_IRQ_STATUS, more);
                value |= more;
                polls++;
                if (polls > 100) begin
                    read_register(REG_RING_PEAK, more);
                    fail("overflow: interrupts", $sformatf("IRQ_STATUS %02h and RING_PEAK %0d after the ring overflowed", value, more));
                end
            end
            irq_status_carry |= value & ~32'h3;
            expect_read(REG_CHAN_VALID, 0, 32'hFFFF_FFFF, "valid bits: ring overflow");
            read_register(REG_RING_PEAK, value);
            if (value != 256 && value != 255)
                fail("overflow: RING_PEAK", $sformatf("RING_PEAK %0d after the ring overflowed", value));
            $display("note: RING_PEAK %0d after the overflow", value);
            if (irq === 1'b1)
                serve(1'b0);

            // Flush the backlog with a sample reset, then track again
            $display("note: Flush the backlog with a sample reset, then track again");
            hold_reset("smp", 100.0);
            mark_samples_lost();
            smp_reset_settle(1'b1, 1'b0);
            reacquire(mask);
            write_register(REG_CTRL, 32'h4);
            expect_read(REG_RING_PEAK, 0, 32'hFFFF_FF00, "overflow: RING_PEAK after COUNTER_CLEAR");
        endtask

        task automatic poll_timer_walks(realtime duration);
            realtime limit;
            limit = $realtime + duration;
            while ($realtime < limit) begin
                logic [63:0] record;
                bit seen;
                logic [31:0] value;
                #5000.0;
                service_holdover_log(record, seen);
                if (seen)
                    fail("holdover: timer walk", "a strobe walk while epoch ticks were stopped");
                walk_watermark = $realtime - 1000.0;
                read_register(REG_IRQ_STATUS, value);
                if (value != 0)
                    write_register(REG_IRQ_STATUS, value & 32'h1);
            end
        endtask

        task automatic test_holdover();
            logic [MAX_CHANNELS-1:0] mask;
            logic [31:0] value;
            logic [31:0] integrator;
            int timer_before;
            mask = MAX_CHANNELS'('h0FF);
            for (int c = 0; c < num_channels; c++)
                residual_target[c] = (c - 4) * 2000;
            bring_up(1024, mask);
            write_register(REG_GATE_STEP, 32'h0010_0000);
            acquire(mask, 3);
            run_epochs(1);

            // Epoch strobes a few cycles into a timer walk cancel it and leave the filter in lock
            $display("note: Epoch strobes a few cycles into a timer walk cancel it and leave the filter in lock");
            allow_timer_walks = 1'b0;
            for (int n = 0; n < 3; n++) begin
                int end_sample;
                realtime pause_edge;
                realtime pause;
                end_sample = current_epoch_end();
                if (sample_time(end_sample - 100) < $realtime + 200.0)
                    fail("bench", "no time left to stretch the epoch");
                pause_edge = sample_time(end_sample - 100);
                pause = 3.5 * real'(epoch_len_register) * core_period - real'(epoch_len_register) * SMP_PERIOD + 20.0 + 25.0 * real'(n);
                wait_until(pause_edge + 1.0);
                smp_clock_run = 1'b0;
                #(SMP_PERIOD / 2.0 - 1.0 + pause);
                smp_clock_run = 1'b1;
                run_epochs(1);
                if (filter.holdover)
                    fail("where requests meet: strobe in a timer walk", "the filter left lock");
            end
            allow_timer_walks = 1'b1;

            // Outliers are rejected by the gate and the filter stays in lock
            $display("note: Outliers are rejected by the gate and the filter stays in lock");
            residual_target[1] = 32'h0020_0000;
            residual_target[6] = -32'h0030_0000;
            run_epochs(2);
            if (filter.holdover)
                fail("R3: outlier gate", "two outliers put the filter into holdover");

            // Too few channels agree: holdover, gate widening, records; a common drift beyond the gate, then reacquisition
            $display("note: Too few channels agree: holdover, gate widening, records; a common drift beyond the gate, then reacquisition");
            for (int c = 0; c < num_channels; c++)
                residual_target[c] = 32'h0030_0000 + (c - 4) * 2000;
            run_epochs(2);
            if (!filter.holdover)
                fail("R3: drift beyond the gate", "residuals beyond the gate did not start holdover");
            integrator = filter.integrator;
            run_epochs(3);
            if (filter.holdover)
                fail("R3: reacquisition", "the widening gate never took back the drifted channels");
            if (filter.centre < 32'h0028_0000)
                fail("R3: re-seed", $sformatf("CENTRE %08h after reacquisition", filter.centre));

            // Host-forced re-seed after a jump far beyond the widening
            $display("note: Host-forced re-seed after a jump far beyond the widening");
            for (int c = 0; c < num_channels; c++)
                residual_target[c] = 32'h0400_0000 + (c - 4) * 2000;
            run_epochs(2);
            if (!filter.holdover)
                fail("R3: drift beyond the gate", "a jump did not start holdover");
            write_register(REG_CTRL, 32'h2);
            run_epochs(1);
            if (filter.holdover)
                fail("R3: RESEED", "a walk gated with GATE_MAX did not end holdover");

            // After smp_rst_n alone channels stay out until the host sets them valid
            $display("note: After smp_rst_n alone channels stay out until the host sets them valid");
            hold_reset("smp", 200.0);
            mark_samples_lost();
            smp_reset_settle(1'b0, 1'b0);
            run_epochs(1);
            if (!filter.holdover)
                fail("valid bits: smp_rst_n", "channels counted before the host set them valid");
            reacquire(mask);
            if (filter.holdover)
                fail("valid bits: smp_rst_n", "no lock after the host set the channels valid");

            // Epoch ticks stopped: timer walks in holdover, steering equals the integrator
            $display("note: Epoch ticks stopped: timer walks in holdover, steering equals the integrator");
            allow_timer_walks = 1'b1;
            timer_before = timer_walks_seen;
            smp_clock_run = 1'b0;
            poll_timer_walks(85_000.0);
            if (timer_walks_seen - timer_before < 3)
                fail("holdover: timer walk", $sformatf("%0d timer walks in 120 us without epoch ticks", timer_walks_seen - timer_before));
            check_register(REG_STEER, filter.steer, "holdover: timer walk STEER");
            check_register(REG_INTEGRATOR, filter.integrator, "holdover: timer walk INTEGRATOR");
            check_register(REG_GATE, filter.gate, "R3: gate widening");
            if (filter.steer != filter.integrator)
                fail("holdover: timer walk", "steering differs from the integrator");
            smp_clock_run = 1'b1;
            run_epochs(2);
            if (filter.holdover)
                fail("holdover: exit", "no lock once epoch ticks came back");

            // First lock after a core reset, from the widest gate
            $display("note: First lock after a core reset, from the widest gate");
            for (int c = 0; c < num_channels; c++)
                residual_target[c] = 32'h0200_0000 + (c - 4) * 2000;
            reset_alone("core", 200.0);
            if (filter.holdover)
                fail("R3: first lock after core reset", "no lock from GATE_MAX");
        endtask

        task automatic test_steering();
            logic [MAX_CHANNELS-1:0] mask;
            realtime reference_time;
            real reference_tod;
            int next_length;
            int alternative;
            real errors [$];
            real steers [$];
            real mean_error;
            real mean_steer;
            real expected_steer;
            longint reference_ns;
            mask = MAX_CHANNELS'('h0FF);
            core_ppm = STEERING_PPM;
            for (int c = 0; c < num_channels; c++)
                planned_code_rate[c] = 32'h0200_0000;
            for (int c = 0; c < num_channels; c++)
                residual_target[c] = 0;
            bring_up(1024, mask);
            write_register(REG_GATE_BASE, 32'h0800_0000);
            write_register(REG_GAINS, 32'h0000_0201);
            acquire(mask, 2);
            run_epochs(1);

            // Predictions in time of day, referred to the first sample of the next epoch
            $display("note: Predictions in time of day, referred to the first sample of the next epoch");
            reference_time = sample_time(current_epoch_end() + 1);
            reference_tod = tod_real_at(reference_time);
            reference_ns = longint'(reference_tod);
            write_register(REG_PRED_REF_SEC, 32'(reference_ns / 1_000_000_000));
            write_register(REG_PRED_REF_NS, 32'(reference_ns % 1_000_000_000));
            length_at(sample_time(epoch_start[$] + epoch_length[$]), next_length, alternative);
            for (int c = 0; c < num_channels; c++) begin
                logic [47:0] phase;
                if (!mask[c])
                    continue;
                phase = channels[c].code_phase + 48'(next_length) * {16'd0, channels[c].code_rate};
                write_register(channel_register(c, CH_PRED_RATE), 32'd43937565);
                write_register(channel_register(c, CH_PRED_PHASE_LO), phase[31:0]);
                write_register(channel_register(c, CH_PRED_PHASE_HI), {16'd0, phase[47:32]});
            end

            // Let the loop pull the time of day in, and record its error at each epoch sample
            $display("note: Let the loop pull the time of day in, and record its error at each epoch sample");
            for (int n = 0; n < STEERING_EPOCHS; n++) begin
                realtime sample_edge;
                run_epochs(1);
                sample_edge = sample_time(epoch_start[$] + epoch_length[$]);
                errors.push_back(tod_real_at(sample_edge) - reference_tod - (sample_edge - reference_time));
                steers.push_back(real'(filter.steer));
            end
            if (filter.holdover)
                fail("R1: steering", "the filter lost lock while steering");
            mean_error = 0.0;
            mean_steer = 0.0;
            for (int n = STEERING_EPOCHS - 5; n < STEERING_EPOCHS; n++) begin
                mean_error += errors[n] / 5.0;
                mean_steer += steers[n] / 5.0;
            end
            expected_steer = core_period * core_ppm * 1.0e-6 * 4294967296.0;
            $display("note: time of day error %0.2f ns after the first epoch, %0.2f ns over the last five, free running %0.2f ns; steering %0.0f, expected %0.0f",
                     errors[0], mean_error, -(edge_time[smp_edges - 1] - reference_time) * core_ppm * 1.0e-6, mean_steer, expected_steer);
            if (mean_error > 8.0 || mean_error < -8.0)
                fail("R1: steering pulls the time of day in", $sformatf("mean error %0.2f ns over the last five epochs", mean_error));
            if (mean_steer < 0.7 * expected_steer || mean_steer > 1.3 * expected_steer)
                fail("R1: steering pulls the time of day in", $sformatf("steering word %0.0f, a %0.0f ppm offset needs %0.0f", mean_steer, core_ppm, expected_steer));
        endtask

        task automatic test_epoch_len();
            logic [MAX_CHANNELS-1:0] mask;
            int end_sample;
            mask = MAX_CHANNELS'('h03F);
            standard_start(1024, mask);

            // The timer takes the longest of the lengths now and at the last two walks, so no change below makes a timer walk
            allow_timer_walks = 1'b0;

            // Change mid-epoch: the epoch in progress keeps its length
            $display("note: Change mid-epoch: the epoch in progress keeps its length");
            wait_until(sample_time(epoch_start[$] + epoch_length[$] + 400));
            write_register(REG_EPOCH_LEN, 2048);
            run_epochs(2);
            if (epoch_length[$] != 2048 || epoch_length[$ - 1] != 1024)
                fail("R6: EPOCH_LEN at the next boundary", "lengths did not follow the register");

            // Long to short at count 1,500: no epoch runs past the old length
            $display("note: Long to short at count 1,500: no epoch runs past the old length");
            wait_until(sample_time(epoch_start[$] + epoch_length[$] + 1500));
            write_register(REG_EPOCH_LEN, 1024);
            run_epochs(2);
            if (epoch_length[$] != 1024 || epoch_length[$ - 1] != 2048)
                fail("R6: EPOCH_LEN at the next boundary", "a shorter length cut the epoch in progress");

            // Writes that land at a boundary, just before and just after it. The core acts on the first less than two
            // smp_clk periods before the edge that registers the epoch's last sample, too late for it to cross by then.
            $display("note: Writes that land at a boundary, just before and just after it");
            measure_write_action();
            begin
                realtime reference;
                realtime last_edge;
                realtime taken_at;
                realtime acted;
                int crossed;
                int next_epoch;
                end_sample = current_epoch_end();
                while (sample_time(end_sample) < $realtime + 1500.0)
                    end_sample += int'(epoch_len_register);
                last_edge = sample_time(end_sample);
                wait_until(last_edge - 1000.0);
                @(posedge bus_clk);
                reference = $realtime;
                taken_at = last_edge - 1.5 * SMP_PERIOD - write_to_action;
                taken_at = reference + real'(longint'((taken_at - reference) / (2.0 * core_cycle()))) * 2.0 * core_cycle();
                write_register_at(REG_EPOCH_LEN, 1536, taken_at);
                acted = taken_at + write_to_action;
                run_epochs(3);
                last_edge = edge_time[bench_edge(end_sample, grid_offset)];
                crossed = 0;
                for (int e = smp_edges - 1; e > 0 && edge_time[e] > acted; e--)
                    if (edge_time[e] <= last_edge + 0.1)
                        crossed++;
                if (crossed != 2)
                    fail("bench", $sformatf("EPOCH_LEN write acted on %0d smp_clk edges before the epoch's last sample, planned 2", crossed));
                next_epoch = -1;
                foreach (epoch_start[k])
                    if (epoch_start[k] == end_sample + 1)
                        next_epoch = k;
                if (next_epoch < 0)
                    fail("bench", "the epoch after the boundary is not on the grid");

                // The length crosses as a toggle through a two-flop synchroniser and is then registered by the packer
                if (epoch_length[next_epoch] == 1536)
                    fail("R6: EPOCH_LEN crossing", $sformatf("a length that the core acted on %0d smp_clk edges before the epoch's last sample ran in the next epoch", crossed));
                if (epoch_length[$] != 1536)
                    fail("R6: EPOCH_LEN at the next boundary", $sformatf("epoch of %0d samples after writing 1536", epoch_length[$]));
            end
            end_sample = current_epoch_end();
            wait_until(sample_time(end_sample) + SMP_PERIOD - 60.0);
            write_register(REG_EPOCH_LEN, 1024);
            run_epochs(3);
            if (epoch_length[$] != 1024)
                fail("R6: EPOCH_LEN at the next boundary", $sformatf("epoch of %0d samples after writing 1024", epoch_length[$]));

            // Out-of-range and unaligned writes take effect clamped and rounded
            $display("note: Out-of-range and unaligned writes take effect clamped and rounded");
            write_register(REG_EPOCH_LEN, 60000);
            expect_read(REG_EPOCH_LEN, 40920, 32'hFFFF_FFFF, "R6: EPOCH_LEN clamp");
            write_register(REG_EPOCH_LEN, 1029);
            expect_read(REG_EPOCH_LEN, 1024, 32'hFFFF_FFFF, "R6: EPOCH_LEN multiple of 8");
            write_register(REG_EPOCH_LEN, 1100);
            expect_read(REG_EPOCH_LEN, 1096, 32'hFFFF_FFFF, "R6: EPOCH_LEN multiple of 8");
            run_epochs(2);
            if (epoch_length[$] != 1096)
                fail("R6: EPOCH_LEN multiple of 8", "an unaligned length was not rounded down");
            write_register(REG_EPOCH_LEN, 12);
            expect_read(REG_EPOCH_LEN, 1024, 32'hFFFF_FFFF, "R6: EPOCH_LEN clamp");
            run_epochs(1);

            // A core reset mid-epoch does not move the epoch grid
            $display("note: A core reset mid-epoch does not move the epoch grid");
            begin
                int offset_before;
                offset_before = grid_offset;
                reset_alone("core", 150.0);
                if (!grid_locked || grid_offset != offset_before)
                    fail("epoch grid: core_rst_n", "dumps after a core reset match a shifted epoch grid");
            end
            allow_timer_walks = 1'b1;
        endtask

        task automatic test_epoch_resets();
            logic [MAX_CHANNELS-1:0] mask;
            mask = MAX_CHANNELS'('h0FF);
            standard_start(1024, mask);
            sweep_epoch_crossing("bus", -1, 5, 6, mask);
            sweep_epoch_crossing("sec", 0, 6, 6, mask);
            sweep_epoch_crossing("smp", -1, 8, 3, mask);
            sweep_epoch_crossing("core", -1, 8, 1, mask);
            configure_after_reset(1024, mask);
            restart_channels(mask);
            reacquire(mask);
        endtask

        task automatic run_test();
            case (test_name)
                "workload": test_workload();
                "registers": test_registers();
                "resets_alone": test_resets_alone();
                "resets_min": test_resets_min();
                "keystream": test_keystream();
                "restart": test_restart();
                "overflow": test_overflow();
                "holdover": test_holdover();
                "steering": test_steering();
                "epoch_len": test_epoch_len();
                "epoch_resets": test_epoch_resets();
                default: fail("bench", {"unknown test ", test_name});
            endcase
        endtask

        task automatic finish_run();
            int polls;
            walk_watermark = $realtime;
            polls = 0;
            while (tod_checked + 8 < cycles_logged && polls < 100000) begin
                @(posedge core_clk);
                polls++;
            end
            if (!tod_synced || tod_checked < 1000)
                fail("time scale", "the time of day was never checked");
            if (latency_samples == 0)
                fail("steering latency", "no epoch was measured");
            $display("FIGURE steer_latency_ns %0.3f", worst_latency);
            $display("note: %0d walks, %0d timer walks, %0d dumps (%0d first dumps after a restart), %0d cycles of ts_tod checked, %0d AXI reads, %0d writes",
                     walks_checked, timer_walks_seen, dumps_checked, first_dumps_checked, tod_checked, axi_reads, axi_writes);
            $display("BENCH PASS");
            $finish;
        endtask

    endclass

    bench_procedures bench;

    initial begin : walk_server
        forever begin
            wait (service_pending);
            bench.service_walk(service_dumps);
            bench.write_predictions();
            service_pending = 1'b0;
        end
    end

    initial begin : main
        real period_value;
        int seed_value;
        if ($value$plusargs("test=%s", test_name))
            ;
        watchdog_us = (test_name == "workload") ? 4000.0 : 2500.0;
        if ($value$plusargs("seed=%d", seed_value))
            seed = seed_value;
        if ($test$plusargs("trace_axi"))
            trace_axi = 1'b1;
        if ($value$plusargs("period_ns=%f", period_value))
            core_period = period_value;
        void'($urandom(seed));
        bench = new();
        filter = new();
        for (int c = 0; c < MAX_CHANNELS; c++) begin
            channels[c] = new(seed, c);
            code_rate_register[c] = 32'h0200_0000;
            carrier_rate_register[c] = '0;
            code_start_register[c] = '0;
            pred_phase_register[c] = '0;
            pred_phase_low_held[c] = '0;
            pred_rate_register[c] = '0;
            residual_target[c] = (c - 5) * 3000;
            tx_on[c] = 1'b0;
            source_generation[c] = 0;
            source_index[c] = 0;
            source_extra_pending[c] = 0;
            planned_code_rate[c] = 32'h0200_0000 + 32'(c + 1) * 32'h0001_2345;
        end
        for (int c = 0; c < 16; c++)
            source_limit[c] = 32'h7FFF_FFFF;
        bench.clear_all_channel_state();
        $display("note: test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, core_period);
        bench.run_test();
        bench.finish_run();
    end

endmodule
