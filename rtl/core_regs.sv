// Register map in the core domain. A host write arrives from the bus-side
// slave as a request held for one bus cycle, and we catch its rising edge and
// apply it two cycles later. The slave holds a read request until we raise
// done, so the returned word stays put until the request falls. History and
// log words are read through the measurement store.

module core_regs #(
    parameter int NUM_LANES = 3,
    localparam int NUM_CHANNELS = 3 * NUM_LANES
) (
    input  logic                               core_clk,
    input  logic                               core_rst_n,
    input  logic                               test_mode,

    // Bus side
    input  logic                               write_request,
    input  logic [13:2]                        write_addr,
    input  logic [31:0]                        write_data,
    input  logic [3:0]                         write_strobe,
    input  logic                               read_request,
    input  logic [13:2]                        read_addr,
    output logic                               read_done,
    output logic [31:0]                        read_data,
    output logic                               core_up,
    output logic                               irq_level,

    // Front end configuration
    output logic [15:0]                        epoch_len,
    output logic [NUM_CHANNELS-1:0]            chan_enable,
    output logic [NUM_CHANNELS-1:0][31:0]      carrier_rate,
    output logic [NUM_CHANNELS-1:0][31:0]      code_rate,
    output logic [NUM_CHANNELS-1:0][31:0]      code_start,
    output logic [NUM_CHANNELS-1:0]            restart_request,
    output logic [NUM_CHANNELS-1:0]            valid_set,
    output logic                               counter_clear,

    // Front end status
    input  logic [NUM_CHANNELS-1:0]            chan_valid,
    input  logic [NUM_CHANNELS-1:0]            restart_busy,
    input  logic [NUM_CHANNELS-1:0]            underrun_event,
    input  logic [NUM_CHANNELS-1:0][5:0][19:0] dump,
    input  logic                               dump_event,
    input  logic                               ring_overflow_event,
    input  logic                               smp_lost_event,
    input  logic                               link_ready,
    input  logic [31:0]                        ks_dropped,
    input  logic [8:0]                         ring_peak,
    input  logic [31:0]                        busy_cycles,
    input  logic [31:0]                        wait_cycles,
    input  logic [31:0]                        samples,

    // Filter configuration
    output logic [NUM_CHANNELS-1:0][47:0]      pred_phase,
    output logic [NUM_CHANNELS-1:0][31:0]      pred_rate,
    output logic [31:0]                        pred_ref_sec,
    output logic [31:0]                        pred_ref_ns,
    output logic [3:0]                         min_channels,
    output logic [31:0]                        gate_base,
    output logic [31:0]                        gate_step,
    output logic [31:0]                        gate_max,
    output logic [4:0]                         kp_shift,
    output logic [4:0]                         ki_shift,
    output logic                               reseed_pending,
    input  logic                               reseed_taken,

    // Filter status
    input  logic [31:0]                        integrator,
    input  logic [31:0]                        centre,
    input  logic [31:0]                        gate,
    input  logic [31:0]                        mean,
    input  logic [31:0]                        epoch_count,
    input  logic [3:0]                         hist_index,
    input  logic [31:0]                        hold_count,
    input  logic                               holdover,
    input  logic [4:0]                         accepted_count,
    input  logic [NUM_CHANNELS-1:0][31:0]      residual,
    input  logic                               walk_done,
    input  logic                               holdover_enter,
    input  logic                               holdover_exit,

    // Time scale
    output logic                               tod_load,
    output logic [31:0]                        tod_load_sec,
    output logic [29:0]                        tod_load_ns,
    input  logic [31:0]                        tod_sec,
    input  logic [29:0]                        tod_ns,
    input  logic [31:0]                        steer,

    // Measurement store
    output logic                               store_read_request,
    output logic                               store_read_log,
    output logic [7:0]                         store_read_entry,
    input  logic                               store_read_done,
    input  logic [63:0]                        store_read_data
);

    // Global register words
    localparam logic [7:0] REG_ID            = 8'd0;
    localparam logic [7:0] REG_CTRL          = 8'd1;
    localparam logic [7:0] REG_STATUS        = 8'd2;
    localparam logic [7:0] REG_IRQ_STATUS    = 8'd3;
    localparam logic [7:0] REG_IRQ_ENABLE    = 8'd4;
    localparam logic [7:0] REG_EPOCH_LEN     = 8'd5;
    localparam logic [7:0] REG_CHAN_ENABLE   = 8'd6;
    localparam logic [7:0] REG_CHAN_VALID    = 8'd7;
    localparam logic [7:0] REG_CHAN_RESTART  = 8'd8;
    localparam logic [7:0] REG_CHAN_UNDERRUN = 8'd9;
    localparam logic [7:0] REG_KS_DROPPED    = 8'd10;
    localparam logic [7:0] REG_RING_PEAK     = 8'd11;
    localparam logic [7:0] REG_BUSY_CYCLES   = 8'd12;
    localparam logic [7:0] REG_WAIT_CYCLES   = 8'd13;
    localparam logic [7:0] REG_SAMPLES       = 8'd14;
    localparam logic [7:0] REG_MIN_CHANNELS  = 8'd16;
    localparam logic [7:0] REG_GATE_BASE     = 8'd17;
    localparam logic [7:0] REG_GATE_STEP     = 8'd18;
    localparam logic [7:0] REG_GATE_MAX      = 8'd19;
    localparam logic [7:0] REG_GAINS         = 8'd20;
    localparam logic [7:0] REG_PRED_REF_SEC  = 8'd21;
    localparam logic [7:0] REG_PRED_REF_NS   = 8'd22;
    localparam logic [7:0] REG_TOD_SET_SEC   = 8'd24;
    localparam logic [7:0] REG_TOD_SET_NS    = 8'd25;
    localparam logic [7:0] REG_TOD_SEC       = 8'd26;
    localparam logic [7:0] REG_TOD_NS        = 8'd27;
    localparam logic [7:0] REG_STEER         = 8'd28;
    localparam logic [7:0] REG_INTEGRATOR    = 8'd29;
    localparam logic [7:0] REG_CENTRE        = 8'd30;
    localparam logic [7:0] REG_GATE          = 8'd31;
    localparam logic [7:0] REG_MEAN          = 8'd32;
    localparam logic [7:0] REG_EPOCH_COUNT   = 8'd33;
    localparam logic [7:0] REG_HIST_INDEX    = 8'd34;
    localparam logic [7:0] REG_HOLD_COUNT    = 8'd35;

    // Channel register words
    localparam logic [3:0] CH_CARRIER_RATE  = 4'd0;
    localparam logic [3:0] CH_CODE_RATE     = 4'd1;
    localparam logic [3:0] CH_CODE_START    = 4'd2;
    localparam logic [3:0] CH_PRED_PHASE_LO = 4'd4;
    localparam logic [3:0] CH_PRED_PHASE_HI = 4'd5;
    localparam logic [3:0] CH_PRED_RATE     = 4'd6;
    localparam logic [3:0] CH_DUMP_IE       = 4'd8;
    localparam logic [3:0] CH_DUMP_QE       = 4'd9;
    localparam logic [3:0] CH_DUMP_IP       = 4'd10;
    localparam logic [3:0] CH_DUMP_QP       = 4'd11;
    localparam logic [3:0] CH_DUMP_IL       = 4'd12;
    localparam logic [3:0] CH_DUMP_QL       = 4'd13;
    localparam logic [3:0] CH_RESIDUAL      = 4'd14;

    localparam logic [31:0] ID_VALUE = {16'h4154, 8'h01, 8'(NUM_LANES)};
    localparam logic [15:0] EPOCH_LEN_MIN = 16'd1024;
    localparam logic [15:0] EPOCH_LEN_MAX = 16'd40920;
    localparam logic [31:0] NS_LAST = 32'd999_999_999;

    // Channel words written byte by byte: carrier rate, code rate, code start, staged phase, prediction rate
    function automatic logic [3:0] channel_word_offset(input int word);
        case (word)
            0:       return CH_CARRIER_RATE;
            1:       return CH_CODE_RATE;
            2:       return CH_CODE_START;
            3:       return CH_PRED_PHASE_LO;
            default: return CH_PRED_RATE;
        endcase
    endfunction

    function automatic logic [31:0] channel_word_reset(input int word);
        return (word == 1) ? 32'h0200_0000 : 32'd0;
    endfunction

    function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] new_value, input logic [31:0] mask);
        return (old_value & ~mask) | (new_value & mask);
    endfunction

    function automatic logic [15:0] clamp_epoch_len(input logic [31:0] value);
        if (value > {16'd0, EPOCH_LEN_MAX}) begin
            return EPOCH_LEN_MAX;
        end
        if (value < {16'd0, EPOCH_LEN_MIN}) begin
            return EPOCH_LEN_MIN;
        end
        return {value[15:3], 3'b000};
    endfunction

    typedef enum logic [2:0] {
        READ_IDLE,
        READ_SELECT,
        READ_COMBINE,
        READ_MEMORY,
        READ_HOLD
    } read_state_t;

    logic                          write_request_seen;
    logic                          write_edge;
    logic                          write_valid;
    logic [13:2]                   write_address;
    logic [31:0]                   write_value;
    logic [3:0]                    write_bytes;
    logic [31:0]                   byte_mask;
    logic [NUM_CHANNELS-1:0]       masked_value;
    logic                          write_global;
    logic [7:0]                    write_index;
    logic                          write_channel_region;
    logic [3:0]                    write_offset;
    logic [NUM_CHANNELS-1:0]       channel_write;

    logic                          config_clk;
    logic [6:0]                    irq_enable;
    logic [31:0]                   tod_set_sec;
    logic [31:0]                   tod_set_ns;

    logic [6:0]                    irq_status;
    logic [6:0]                    irq_events;
    logic [6:0]                    irq_clear;
    logic                          irq_pending;
    logic                          irq_hold;
    logic [NUM_CHANNELS-1:0]       chan_underrun;
    logic [NUM_CHANNELS-1:0]       underrun_clear;
    logic [NUM_CHANNELS-1:0][31:0] pred_phase_low;

    read_state_t                   read_state;
    logic                          read_request_seen;
    logic [13:2]                   read_address;
    logic                          read_window;
    logic                          read_global;
    logic                          read_channel_region;
    logic [3:0]                    read_channel;
    logic [31:0]                   global_word;
    logic [NUM_CHANNELS-1:0][15:0] pred_phase_high;
    logic [NUM_CHANNELS-1:0][31:0] field_word;
    logic [NUM_CHANNELS-1:0][31:0] field_word_held;
    logic [31:0]                   channel_word;
    logic                          read_tod_time;
    logic [31:0]                   global_word_held;
    logic [31:0]                   read_word;
    logic [31:0]                   tod_ns_captured;
    logic [31:0]                   history_high;
    logic [31:0]                   log_high;

    // Write capture
    assign write_edge = write_request & ~write_request_seen;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_request_seen <= 1'b0;
            write_valid        <= 1'b0;
            write_address      <= '0;
            write_value        <= '0;
            write_bytes        <= '0;
            core_up            <= 1'b0;
        end else begin
            write_request_seen <= write_request;
            write_valid        <= write_edge;
            core_up            <= 1'b1;
            if (write_edge) begin
                write_address <= write_addr;
                write_value   <= write_data;
                write_bytes   <= write_strobe;
            end
        end
    end

    // Write decode
    assign byte_mask = {{8{write_bytes[3]}}, {8{write_bytes[2]}}, {8{write_bytes[1]}}, {8{write_bytes[0]}}};
    assign masked_value = write_value[NUM_CHANNELS-1:0] & byte_mask[NUM_CHANNELS-1:0];
    assign write_global = write_valid & (write_address[13:10] == 4'd0);
    assign write_index = write_address[9:2];
    assign write_channel_region = write_valid & (write_address[13:10] == 4'd1);
    assign write_offset = write_address[5:2];

    // Global configuration group
    clock_gate u_config_gate (
        .clk       (core_clk),
        .enable    (write_global),
        .test_mode (test_mode),
        .gated_clk (config_clk)
    );

    always_ff @(posedge config_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            irq_enable   <= '0;
            epoch_len    <= EPOCH_LEN_MAX;
            chan_enable  <= '0;
            min_channels <= 4'd4;
            gate_base    <= 32'h0010_0000;
            gate_step    <= 32'h0001_0000;
            gate_max     <= 32'h0800_0000;
            kp_shift     <= 5'd8;
            ki_shift     <= 5'd12;
            pred_ref_sec <= '0;
            pred_ref_ns  <= '0;
            tod_set_sec  <= '0;
            tod_set_ns   <= '0;
        end else if (write_global) begin
            case (write_index)
                REG_IRQ_ENABLE: begin
                    irq_enable <= 7'(merge({25'd0, irq_enable}, write_value, byte_mask));
                end
                REG_EPOCH_LEN: begin
                    epoch_len <= clamp_epoch_len(merge({16'd0, epoch_len}, write_value, byte_mask));
                end
                REG_CHAN_ENABLE: begin
                    chan_enable <= NUM_CHANNELS'(merge(32'(chan_enable), write_value, byte_mask));
                end
                REG_MIN_CHANNELS: begin
                    if (write_bytes[0]) begin
                        min_channels <= (write_value[3:0] == 4'd0) ? 4'd1 : write_value[3:0];
                    end
                end
                REG_GATE_BASE: begin
                    gate_base <= merge(gate_base, write_value, byte_mask);
                end
                REG_GATE_STEP: begin
                    gate_step <= merge(gate_step, write_value, byte_mask);
                end
                REG_GATE_MAX: begin
                    gate_max <= merge(gate_max, write_value, byte_mask);
                end
                REG_GAINS: begin
                    if (write_bytes[0]) begin
                        kp_shift <= write_value[4:0];
                    end
                    if (write_bytes[1]) begin
                        ki_shift <= write_value[12:8];
                    end
                end
                REG_PRED_REF_SEC: begin
                    pred_ref_sec <= merge(pred_ref_sec, write_value, byte_mask);
                end
                REG_PRED_REF_NS: begin
                    pred_ref_ns <= merge(pred_ref_ns, write_value, byte_mask);
                end
                REG_TOD_SET_SEC: begin
                    tod_set_sec <= merge(tod_set_sec, write_value, byte_mask);
                end
                REG_TOD_SET_NS: begin
                    tod_set_ns <= merge(tod_set_ns, write_value, byte_mask);
                end
                default: begin
                end
            endcase
        end
    end

    // Channel configuration, one clock gate per written byte, so no flop needs a hold multiplexer
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_channel
        logic [4:0][31:0] word_value;
        logic [4:0]       word_write;
        logic             commit_write;
        logic             commit_clk;
        logic [31:0]      commit_low;
        logic [15:0]      commit_high;

        assign channel_write[c] = write_channel_region & (write_address[9:6] == 4'(c));

        for (genvar k = 0; k < 5; k++) begin : g_word
            assign word_write[k] = channel_write[c] & (write_offset == channel_word_offset(k));

            for (genvar b = 0; b < 4; b++) begin : g_byte
                localparam logic [31:0] WORD_RESET = channel_word_reset(k);
                localparam logic [7:0] BYTE_RESET = WORD_RESET[8 * b +: 8];

                logic       byte_clk;
                logic [7:0] byte_value;

                clock_gate u_byte_gate (
                    .clk       (core_clk),
                    .enable    (word_write[k] & write_bytes[b]),
                    .test_mode (test_mode),
                    .gated_clk (byte_clk)
                );

                always_ff @(posedge byte_clk or negedge core_rst_n) begin
                    if (!core_rst_n) begin
                        byte_value <= BYTE_RESET;
                    end else begin
                        byte_value <= write_value[8 * b +: 8];
                    end
                end

                assign word_value[k][8 * b +: 8] = byte_value;
            end
        end

        // A PRED_PHASE_HI write commits the staged low word with it
        assign commit_write = channel_write[c] & (write_offset == CH_PRED_PHASE_HI);

        clock_gate u_commit_gate (
            .clk       (core_clk),
            .enable    (commit_write),
            .test_mode (test_mode),
            .gated_clk (commit_clk)
        );

        always_ff @(posedge commit_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                commit_low <= '0;
            end else begin
                commit_low <= word_value[3];
            end
        end

        for (genvar b = 0; b < 2; b++) begin : g_high_byte
            logic       byte_clk;
            logic [7:0] byte_value;

            clock_gate u_byte_gate (
                .clk       (core_clk),
                .enable    (commit_write & write_bytes[b]),
                .test_mode (test_mode),
                .gated_clk (byte_clk)
            );

            always_ff @(posedge byte_clk or negedge core_rst_n) begin
                if (!core_rst_n) begin
                    byte_value <= '0;
                end else begin
                    byte_value <= write_value[8 * b +: 8];
                end
            end

            assign commit_high[8 * b +: 8] = byte_value;
        end

        assign carrier_rate[c] = word_value[0];
        assign code_rate[c] = word_value[1];
        assign code_start[c] = word_value[2];
        assign pred_phase_low[c] = word_value[3];
        assign pred_rate[c] = word_value[4];
        assign pred_phase[c] = {commit_high, commit_low};
        assign pred_phase_high[c] = commit_high;
    end

    // Actions, sticky status and interrupt
    assign irq_events = {smp_lost_event, |underrun_event, ring_overflow_event, holdover_exit, holdover_enter, dump_event, walk_done};
    assign irq_clear = (write_global && write_index == REG_IRQ_STATUS) ? masked_value[6:0] : 7'd0;
    assign underrun_clear = (write_global && write_index == REG_CHAN_UNDERRUN) ? masked_value[NUM_CHANNELS-1:0] : '0;
    assign irq_pending = |(irq_status & irq_enable);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tod_load        <= 1'b0;
            counter_clear   <= 1'b0;
            reseed_pending  <= 1'b0;
            valid_set       <= '0;
            restart_request <= '0;
            irq_status      <= '0;
            chan_underrun   <= '0;
            irq_level       <= 1'b0;
            irq_hold        <= 1'b0;
        end else begin
            tod_load        <= 1'b0;
            counter_clear   <= 1'b0;
            valid_set       <= '0;
            restart_request <= '0;
            if (reseed_taken) begin
                reseed_pending <= 1'b0;
            end
            if (write_global) begin
                case (write_index)
                    REG_CTRL: begin
                        tod_load      <= masked_value[0];
                        counter_clear <= masked_value[2];
                        if (masked_value[1]) begin
                            reseed_pending <= 1'b1;
                        end
                    end
                    REG_CHAN_VALID: begin
                        valid_set <= masked_value[NUM_CHANNELS-1:0];
                    end
                    REG_CHAN_RESTART: begin
                        restart_request <= masked_value[NUM_CHANNELS-1:0];
                    end
                    default: begin
                    end
                endcase
            end
            irq_status    <= (irq_status & ~irq_clear) | irq_events;
            chan_underrun <= (chan_underrun & ~underrun_clear) | underrun_event;

            // Hold each irq change for two cycles so that bus_clk always samples it
            if (irq_hold) begin
                irq_hold <= 1'b0;
            end else if (irq_pending != irq_level) begin
                irq_level <= irq_pending;
                irq_hold  <= 1'b1;
            end
        end
    end

    assign tod_load_sec = tod_set_sec;
    assign tod_load_ns = (tod_set_ns > NS_LAST) ? NS_LAST[29:0] : tod_set_ns[29:0];

    // Read select
    assign read_window = read_addr[13:12] == 2'b01;
    assign read_global = read_address[13:10] == 4'd0;
    assign read_channel_region = (read_address[13:10] == 4'd1) & (read_address[9:6] < 4'(NUM_CHANNELS));
    assign read_channel = read_address[9:6];

    always_comb begin
        global_word = '0;
        case (read_address[9:2])
            REG_ID:            global_word = ID_VALUE;
            REG_STATUS:        global_word = {19'd0, accepted_count, 6'd0, link_ready, holdover};
            REG_IRQ_STATUS:    global_word = {25'd0, irq_status};
            REG_IRQ_ENABLE:    global_word = {25'd0, irq_enable};
            REG_EPOCH_LEN:     global_word = {16'd0, epoch_len};
            REG_CHAN_ENABLE:   global_word = 32'(chan_enable);
            REG_CHAN_VALID:    global_word = 32'(chan_valid);
            REG_CHAN_RESTART:  global_word = 32'(restart_busy);
            REG_CHAN_UNDERRUN: global_word = 32'(chan_underrun);
            REG_KS_DROPPED:    global_word = ks_dropped;
            REG_RING_PEAK:     global_word = {23'd0, ring_peak};
            REG_BUSY_CYCLES:   global_word = busy_cycles;
            REG_WAIT_CYCLES:   global_word = wait_cycles;
            REG_SAMPLES:       global_word = samples;
            REG_MIN_CHANNELS:  global_word = {28'd0, min_channels};
            REG_GATE_BASE:     global_word = gate_base;
            REG_GATE_STEP:     global_word = gate_step;
            REG_GATE_MAX:      global_word = gate_max;
            REG_GAINS:         global_word = {19'd0, ki_shift, 3'd0, kp_shift};
            REG_PRED_REF_SEC:  global_word = pred_ref_sec;
            REG_PRED_REF_NS:   global_word = pred_ref_ns;
            REG_TOD_SET_SEC:   global_word = tod_set_sec;
            REG_TOD_SET_NS:    global_word = tod_set_ns;
            REG_TOD_SEC:       global_word = tod_sec;
            REG_TOD_NS:        global_word = tod_ns_captured;
            REG_STEER:         global_word = steer;
            REG_INTEGRATOR:    global_word = integrator;
            REG_CENTRE:        global_word = centre;
            REG_GATE:          global_word = gate;
            REG_MEAN:          global_word = mean;
            REG_EPOCH_COUNT:   global_word = epoch_count;
            REG_HIST_INDEX:    global_word = {28'd0, hist_index};
            REG_HOLD_COUNT:    global_word = hold_count;
            default:           global_word = '0;
        endcase
    end

    // Field select within each channel, next to that channel's registers
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_field
        always_comb begin
            field_word[c] = '0;
            case (read_address[5:2])
                CH_CARRIER_RATE:  field_word[c] = carrier_rate[c];
                CH_CODE_RATE:     field_word[c] = code_rate[c];
                CH_CODE_START:    field_word[c] = code_start[c];
                CH_PRED_PHASE_LO: field_word[c] = pred_phase_low[c];
                CH_PRED_PHASE_HI: field_word[c] = {16'd0, pred_phase_high[c]};
                CH_PRED_RATE:     field_word[c] = pred_rate[c];
                CH_DUMP_IE:       field_word[c] = 32'($signed(dump[c][0]));
                CH_DUMP_QE:       field_word[c] = 32'($signed(dump[c][1]));
                CH_DUMP_IP:       field_word[c] = 32'($signed(dump[c][2]));
                CH_DUMP_QP:       field_word[c] = 32'($signed(dump[c][3]));
                CH_DUMP_IL:       field_word[c] = 32'($signed(dump[c][4]));
                CH_DUMP_QL:       field_word[c] = 32'($signed(dump[c][5]));
                CH_RESIDUAL:      field_word[c] = residual[c];
                default:          field_word[c] = '0;
            endcase
        end
    end

    assign channel_word = read_channel_region ? field_word_held[read_channel] : 32'd0;

    // The register map is too wide to select in one cycle, so the global word and each channel's field are held first
    always_comb begin
        read_word = channel_word;
        if (read_global) begin
            read_word = global_word_held;
        end else if (read_address[13:11] == 3'b010) begin
            read_word = history_high;
        end else if (read_address[13:11] == 3'b011) begin
            read_word = log_high;
        end
    end

    // Read sequence, abandoned whenever the request falls
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_state         <= READ_IDLE;
            read_request_seen  <= 1'b0;
            read_address       <= '0;
            read_done          <= 1'b0;
            read_data          <= '0;
            store_read_request <= 1'b0;
            store_read_log     <= 1'b0;
            store_read_entry   <= '0;
            tod_ns_captured    <= '0;
            read_tod_time      <= 1'b0;
            global_word_held   <= '0;
            field_word_held    <= '0;
            history_high       <= '0;
            log_high           <= '0;
        end else begin
            read_request_seen  <= read_request;
            store_read_request <= 1'b0;
            if (!read_request_seen) begin
                read_state <= READ_IDLE;
                read_done  <= 1'b0;
            end else begin
                case (read_state)
                    READ_IDLE: begin
                        read_address  <= read_addr;
                        read_tod_time <= (read_addr[13:10] == 4'd0) & (read_addr[9:2] == REG_TOD_SEC);
                        if (read_window & ~read_addr[2]) begin
                            store_read_request <= 1'b1;
                            store_read_log     <= read_addr[11];
                            store_read_entry   <= read_addr[10:3];
                            read_state         <= READ_MEMORY;
                        end else begin
                            read_state <= READ_SELECT;
                        end
                    end
                    READ_SELECT: begin
                        global_word_held <= global_word;
                        field_word_held  <= field_word;
                        read_state        <= READ_COMBINE;
                        if (read_tod_time) begin
                            tod_ns_captured <= {2'd0, tod_ns};
                        end
                    end
                    READ_COMBINE: begin
                        read_data  <= read_word;
                        read_done  <= 1'b1;
                        read_state <= READ_HOLD;
                    end
                    READ_MEMORY: begin
                        // A done in the request cycle belongs to a read abandoned earlier
                        if (store_read_done & ~store_read_request) begin
                            read_data  <= store_read_data[31:0];
                            read_done  <= 1'b1;
                            read_state <= READ_HOLD;
                            if (read_address[11]) begin
                                log_high <= store_read_data[63:32];
                            end else begin
                                history_high <= store_read_data[63:32];
                            end
                        end
                    end
                    default: begin
                    end
                endcase
            end
        end
    end

endmodule
