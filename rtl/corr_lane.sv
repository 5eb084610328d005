// Correlator lane serving three channels, one per core cycle of each sample
// slot. Stage 1 reads the channel's state, picks its early, prompt and late
// chips and steps both NCOs, stage 2 wipes off the carrier, stage 3 applies
// the chips, and stage 4 adds into the channel's accumulators, dumping them
// at the epoch's last sample. The NCO step is split into 16-bit halves, the
// upper one added in stage 2, where the whole channel state is written back
// in one cycle. Keystream words are fetched one per cycle at most, round
// robin between the channels that want one.

module corr_lane (
    input  logic                  core_clk,
    input  logic                  core_rst_n,
    input  logic                  test_mode,

    // Sample broadcast
    input  logic                  slot_active,
    input  logic [1:0]            slot_channel,
    input  logic [3:0]            slot_sample,
    input  logic [10:0]           slot_index,
    input  logic                  slot_epoch_last,

    // Channel configuration
    input  logic [2:0]            chan_enable,
    input  logic [2:0]            chan_hold,
    input  logic [2:0][31:0]      carrier_rate,
    input  logic [2:0][31:0]      code_rate,
    input  logic [2:0][31:0]      code_start,

    // Keystream buffer
    output logic                  fetch_request,
    output logic [1:0]            fetch_channel,
    input  logic [31:0]           fetch_data,
    input  logic                  fetch_data_valid,
    input  logic [1:0]            fetch_data_channel,
    input  logic [2:0][7:0]       word_count,

    // Results
    output logic [2:0][5:0][19:0] dump,
    output logic                  dump_event,
    output logic [2:0]            underrun_event,
    output logic [2:0]            running,

    // Epoch latch
    input  logic                  latch,
    input  logic [10:0]           epoch_last_index,
    output logic [2:0][47:0]      latched_code_phase,
    output logic [2:0][31:0]      latched_carrier_phase,
    output logic [2:0][31:0]      latched_code_rate,
    output logic [2:0][31:0]      latched_carrier_rate,
    output logic [2:0][10:0]      latched_behind,
    output logic [2:0]            latched_running
);

    logic [2:0]            enable_q;
    logic [2:0]            hold_q;
    logic [2:0]            have_one_word;
    logic [2:0]            have_two_words;

    logic                  lane_enable;
    logic                  lane_clk;

    logic [2:0]            step;
    logic [2:0]            word_arrival;
    logic [2:0]            word_wanted;
    logic [2:0]            grant;
    logic [2:0]            stopping;
    logic [2:0]            starting;
    logic [2:0]            clear;
    logic [2:0][47:0]      code_phase;
    logic [2:0][31:0]      carrier_phase;
    logic [2:0][31:0]      current_word;
    logic [2:0][31:0]      next_word;
    logic [2:0]            next_valid;
    logic [2:0]            previous_chip;
    logic [2:0][10:0]      last_index;

    logic [15:0]           sel_code_phase;
    logic [31:26]          sel_code_chip;
    logic [15:0]           sel_code_word;
    logic [15:0]           sel_code_high;
    logic [15:0]           sel_carrier_high;
    logic [15:0]           s2_code_word_held;
    logic [15:0]           s2_code_high_held;
    logic [15:0]           s2_carrier_high_held;
    logic                  code_high_generate;
    logic                  code_high_propagate;
    logic [15:0]           unused_code_high_sum;
    logic                  s2_code_high_generate;
    logic                  s2_code_high_propagate;
    logic                  unused_code_high_carry;
    logic [15:0]           sel_carrier_phase;
    logic [31:29]          sel_octant;
    logic [31:0]           sel_code_rate;
    logic [31:0]           sel_carrier_rate;
    logic [31:0]           sel_current_word;
    logic                  sel_next_chip;
    logic                  sel_previous_chip;
    logic                  sel_run;
    logic                  sel_enable;

    logic                  apply;
    logic [15:0]           code_low_sum;
    logic [15:0]           code_word_next;
    logic                  unused_code_word_carry;
    logic                  code_low_carry;
    logic [15:0]           carrier_low_sum;
    logic                  carrier_low_carry;
    logic [33:0]           chip_window;
    logic [31:0]           early_chips;
    logic [31:0]           late_chips;
    logic [4:0]            chip;

    logic                  s2_valid;
    logic [1:0]            s2_channel;
    logic                  s2_apply;
    logic                  s2_dump;
    logic                  s2_last;
    logic [3:0]            s2_sample;
    logic [2:0]            s2_octant;
    logic                  s2_early;
    logic                  s2_prompt;
    logic                  s2_late;
    logic [10:0]           s2_index;
    logic [15:0]           s2_code_low;
    logic                  s2_code_carry;
    logic [15:0]           s2_code_rate;
    logic [15:0]           s2_code_word_next;
    logic [15:0]           s2_carrier_low;
    logic                  s2_carrier_carry;
    logic [15:0]           s2_carrier_rate;
    logic [47:16]          s2_code_phase;
    logic [31:16]          s2_carrier_phase;
    logic                  s2_next_valid;
    logic [15:0]           code_high_sum;
    logic [15:0]           carrier_high_sum;
    logic [47:0]           step_code_phase;
    logic [31:0]           step_carrier_phase;
    logic                  step_carry;
    logic                  unused_carrier_carry;
    logic signed [4:0]     wiped_i;
    logic signed [4:0]     wiped_q;

    logic                  s3_valid;
    logic [1:0]            s3_channel;
    logic                  s3_apply;
    logic                  s3_dump;
    logic                  s3_last;
    logic signed [4:0]     s3_i;
    logic signed [4:0]     s3_q;
    logic                  s3_early;
    logic                  s3_prompt;
    logic                  s3_late;
    logic                  s3_keep;

    logic [2:0]            s4_select;
    logic                  s4_apply;
    logic                  s4_dump;
    logic                  s4_last;
    logic [5:0][4:0]       s4_value;
    logic [2:0][5:0][19:0] total;
    logic [5:0][19:0]      sel_total;
    logic [5:0][19:0]      sum;
    logic [5:0]            unused_sum_carry;

    logic [1:0]            fetch_pointer;
    logic [1:0]            grant_channel;

    // Configuration and region status
    // These few registers stay on the free-running clock, because the lane
    // clock gate is enabled from them.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable_q       <= '0;
            hold_q         <= '0;
            have_one_word  <= '0;
            have_two_words <= '0;
        end else begin
            enable_q       <= chan_enable;
            hold_q         <= chan_hold;
            have_one_word  <= {|word_count[2], |word_count[1], |word_count[0]};
            have_two_words <= {|word_count[2][7:1], |word_count[1][7:1], |word_count[0][7:1]};
        end
    end

    // Lane clock gate
    assign lane_enable = slot_active
                       | s2_valid
                       | s3_valid
                       | (|s4_select)
                       | latch
                       | fetch_request
                       | fetch_data_valid
                       | dump_event
                       | (|underrun_event)
                       | (|word_wanted)
                       | (|stopping)
                       | (|starting);

    clock_gate u_lane_gate (
        .clk       (core_clk),
        .enable    (lane_enable),
        .test_mode (test_mode),
        .gated_clk (lane_clk)
    );

    // Channel state
    for (genvar c = 0; c < 3; c++) begin : g_channel
        assign step[c]         = s2_apply & (s2_channel == 2'(c));
        assign word_arrival[c] = fetch_data_valid & (fetch_data_channel == 2'(c));
        assign clear[c]        = hold_q[c] | starting[c];

        lane_channel u_channel (
            .clk                (lane_clk),
            .rst_n              (core_rst_n),
            .enable             (enable_q[c]),
            .hold               (hold_q[c]),
            .have_one_word      (have_one_word[c]),
            .have_two_words     (have_two_words[c]),
            .code_start         (code_start[c]),
            .step               (step[c]),
            .step_code_phase    (step_code_phase),
            .step_carrier_phase (step_carrier_phase),
            .step_carry         (step_carry),
            .step_index         (s2_index),
            .grant              (grant[c]),
            .word_arrival       (word_arrival[c]),
            .word_data          (fetch_data),
            .word_wanted        (word_wanted[c]),
            .running            (running[c]),
            .stopping           (stopping[c]),
            .starting           (starting[c]),
            .code_phase         (code_phase[c]),
            .carrier_phase      (carrier_phase[c]),
            .current_word       (current_word[c]),
            .next_word          (next_word[c]),
            .next_valid         (next_valid[c]),
            .previous_chip      (previous_chip[c]),
            .last_index         (last_index[c])
        );
    end

    // Stage 1 channel select
    always_comb begin
        case (slot_channel)
            2'd1: begin
                sel_code_phase    = code_phase[1][15:0];
                sel_code_chip     = code_phase[1][31:26];
                sel_code_word     = code_phase[1][47:32];
                sel_code_high     = code_phase[1][31:16];
                sel_carrier_phase = carrier_phase[1][15:0];
                sel_octant        = carrier_phase[1][31:29];
                sel_carrier_high  = carrier_phase[1][31:16];
                sel_code_rate     = code_rate[1];
                sel_carrier_rate  = carrier_rate[1];
                sel_current_word  = current_word[1];
                sel_next_chip     = next_word[1][0];
                sel_previous_chip = previous_chip[1];
                sel_run           = running[1] & enable_q[1] & !hold_q[1];
                sel_enable        = enable_q[1];
            end
            2'd2: begin
                sel_code_phase    = code_phase[2][15:0];
                sel_code_chip     = code_phase[2][31:26];
                sel_code_word     = code_phase[2][47:32];
                sel_code_high     = code_phase[2][31:16];
                sel_carrier_phase = carrier_phase[2][15:0];
                sel_octant        = carrier_phase[2][31:29];
                sel_carrier_high  = carrier_phase[2][31:16];
                sel_code_rate     = code_rate[2];
                sel_carrier_rate  = carrier_rate[2];
                sel_current_word  = current_word[2];
                sel_next_chip     = next_word[2][0];
                sel_previous_chip = previous_chip[2];
                sel_run           = running[2] & enable_q[2] & !hold_q[2];
                sel_enable        = enable_q[2];
            end
            default: begin
                sel_code_phase    = code_phase[0][15:0];
                sel_code_chip     = code_phase[0][31:26];
                sel_code_word     = code_phase[0][47:32];
                sel_code_high     = code_phase[0][31:16];
                sel_carrier_phase = carrier_phase[0][15:0];
                sel_octant        = carrier_phase[0][31:29];
                sel_carrier_high  = carrier_phase[0][31:16];
                sel_code_rate     = code_rate[0];
                sel_carrier_rate  = carrier_rate[0];
                sel_current_word  = current_word[0];
                sel_next_chip     = next_word[0][0];
                sel_previous_chip = previous_chip[0];
                sel_run           = running[0] & enable_q[0] & !hold_q[0];
                sel_enable        = enable_q[0];
            end
        endcase
    end

    assign apply = slot_active & sel_run;

    // Stage 1 NCO low halves
    lane_adder #(
        .WIDTH (16)
    ) u_code_low (
        .a         (sel_code_phase),
        .b         (sel_code_rate[15:0]),
        .carry_in  (1'b0),
        .sum       (code_low_sum),
        .carry_out (code_low_carry)
    );

    // The upper half's carry out is found here as generate and propagate, so
    // that the word move in stage 2 waits for no adder.
    lane_adder #(
        .WIDTH (16)
    ) u_code_high_carry (
        .a         (sel_code_high),
        .b         (sel_code_rate[31:16]),
        .carry_in  (1'b0),
        .sum       (unused_code_high_sum),
        .carry_out (code_high_generate)
    );

    assign code_high_propagate = &(sel_code_high ^ sel_code_rate[31:16]);

    // The incremented word count is registered, so that stage 2 only selects
    // it with the fraction's carry.
    lane_adder #(
        .WIDTH (16)
    ) u_code_word (
        .a         (sel_code_word),
        .b         (16'd0),
        .carry_in  (1'b1),
        .sum       (code_word_next),
        .carry_out (unused_code_word_carry)
    );

    lane_adder #(
        .WIDTH (16)
    ) u_carrier_low (
        .a         (sel_carrier_phase),
        .b         (sel_carrier_rate[15:0]),
        .carry_in  (1'b0),
        .sum       (carrier_low_sum),
        .carry_out (carrier_low_carry)
    );

    // Stage 1 chips
    // The window holds the previous word's last chip, the current word and
    // the next word's first chip. Early is half a chip on, late half a chip
    // back, so each is the prompt chip or its neighbour.
    assign chip_window = {sel_next_chip, sel_current_word, sel_previous_chip};
    assign chip        = sel_code_chip[31:27];

    always_comb begin
        for (int i = 0; i < 32; i++) begin
            early_chips[i] = sel_code_chip[26] ? chip_window[i + 2] : chip_window[i + 1];
            late_chips[i]  = sel_code_chip[26] ? chip_window[i + 1] : chip_window[i];
        end
    end

    always_ff @(posedge lane_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s2_valid          <= 1'b0;
            s2_channel        <= '0;
            s2_apply          <= 1'b0;
            s2_dump           <= 1'b0;
            s2_last           <= 1'b0;
            s2_sample         <= '0;
            s2_octant         <= '0;
            s2_early          <= 1'b0;
            s2_prompt         <= 1'b0;
            s2_late           <= 1'b0;
            s2_index          <= '0;
            s2_code_low       <= '0;
            s2_code_carry     <= 1'b0;
            s2_code_high_generate  <= 1'b0;
            s2_code_high_propagate <= 1'b0;
            s2_code_word_held      <= '0;
            s2_code_high_held      <= '0;
            s2_carrier_high_held   <= '0;
            s2_code_rate      <= '0;
            s2_code_word_next <= '0;
            s2_carrier_low    <= '0;
            s2_carrier_carry  <= 1'b0;
            s2_carrier_rate   <= '0;
        end else begin
            s2_valid          <= slot_active;
            s2_channel        <= slot_channel;
            s2_apply          <= apply;
            s2_dump           <= slot_active & slot_epoch_last & sel_enable;
            s2_last           <= slot_active & slot_epoch_last;
            s2_sample         <= slot_sample;
            s2_octant         <= sel_octant;
            s2_early          <= early_chips[chip];
            s2_prompt         <= sel_current_word[chip];
            s2_late           <= late_chips[chip];
            s2_index          <= slot_index;
            s2_code_low       <= code_low_sum;
            s2_code_carry     <= code_low_carry;
            s2_code_high_generate  <= code_high_generate;
            s2_code_high_propagate <= code_high_propagate;
            s2_code_word_held      <= sel_code_word;
            s2_code_high_held      <= sel_code_high;
            s2_carrier_high_held   <= sel_carrier_high;
            s2_code_rate      <= sel_code_rate[31:16];
            s2_code_word_next <= code_word_next;
            s2_carrier_low    <= carrier_low_sum;
            s2_carrier_carry  <= carrier_low_carry;
            s2_carrier_rate   <= sel_carrier_rate[31:16];
        end
    end

    // Stage 2 NCO high halves
    // The next word can arrive between the stages, so its valid flag is read here.
    assign s2_code_phase    = {s2_code_word_held, s2_code_high_held};
    assign s2_carrier_phase = s2_carrier_high_held;

    always_comb begin
        case (s2_channel)
            2'd1: begin
                s2_next_valid = next_valid[1];
            end
            2'd2: begin
                s2_next_valid = next_valid[2];
            end
            default: begin
                s2_next_valid = next_valid[0];
            end
        endcase
    end

    lane_adder #(
        .WIDTH (16)
    ) u_code_high (
        .a         (s2_code_phase[31:16]),
        .b         (s2_code_rate),
        .carry_in  (s2_code_carry),
        .sum       (code_high_sum),
        .carry_out (unused_code_high_carry)
    );

    assign step_carry = s2_code_high_generate | (s2_code_carry & s2_code_high_propagate);

    lane_adder #(
        .WIDTH (16)
    ) u_carrier_high (
        .a         (s2_carrier_phase),
        .b         (s2_carrier_rate),
        .carry_in  (s2_carrier_carry),
        .sum       (carrier_high_sum),
        .carry_out (unused_carrier_carry)
    );

    assign step_code_phase    = {step_carry ? s2_code_word_next : s2_code_phase[47:32], code_high_sum, s2_code_low};
    assign step_carrier_phase = {carrier_high_sum, s2_carrier_low};

    // Stage 2 carrier wipe-off
    lane_wipeoff u_wipeoff (
        .sample  (s2_sample),
        .octant  (s2_octant),
        .wiped_i (wiped_i),
        .wiped_q (wiped_q)
    );

    always_ff @(posedge lane_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s3_valid   <= 1'b0;
            s3_channel <= '0;
            s3_apply   <= 1'b0;
            s3_dump    <= 1'b0;
            s3_last    <= 1'b0;
            s3_i       <= '0;
            s3_q       <= '0;
            s3_early   <= 1'b0;
            s3_prompt  <= 1'b0;
            s3_late    <= 1'b0;
        end else begin
            s3_valid   <= s2_valid;
            s3_channel <= s2_channel;
            s3_apply   <= s2_apply;
            s3_dump    <= s2_dump;
            s3_last    <= s2_last;
            s3_i       <= wiped_i;
            s3_q       <= wiped_q;
            s3_early   <= s2_early;
            s3_prompt  <= s2_prompt;
            s3_late    <= s2_late;
        end
    end

    // Stage 3 chip products
    // A sample of a channel that stopped since stage 1 is dropped here. The
    // clear lasts two cycles at least (hold, then the restart), so every
    // sample in flight meets it in stage 3 or in its bank.
    assign s3_keep = s3_apply & !clear[s3_channel];

    always_ff @(posedge lane_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            s4_select   <= '0;
            s4_apply    <= 1'b0;
            s4_dump     <= 1'b0;
            s4_last     <= 1'b0;
            s4_value    <= '0;
        end else begin
            s4_select   <= {3{s3_valid}} & (3'b001 << s3_channel);
            s4_apply    <= s3_keep;
            s4_dump     <= s3_dump;
            s4_last     <= s3_last;
            s4_value[0] <= !s3_keep ? 5'sd0 : s3_early ? -s3_i : s3_i;
            s4_value[1] <= !s3_keep ? 5'sd0 : s3_early ? -s3_q : s3_q;
            s4_value[2] <= !s3_keep ? 5'sd0 : s3_prompt ? -s3_i : s3_i;
            s4_value[3] <= !s3_keep ? 5'sd0 : s3_prompt ? -s3_q : s3_q;
            s4_value[4] <= !s3_keep ? 5'sd0 : s3_late ? -s3_i : s3_i;
            s4_value[5] <= !s3_keep ? 5'sd0 : s3_late ? -s3_q : s3_q;
        end
    end

    // Stage 4 accumulate
    // The channel select is one-hot from stage 3, so the 3:1 select is a
    // single AND-OR level.
    always_comb begin
        for (int k = 0; k < 6; k++) begin
            sel_total[k] = ({20{s4_select[0]}} & total[0][k])
                         | ({20{s4_select[1]}} & total[1][k])
                         | ({20{s4_select[2]}} & total[2][k]);
        end
    end

    for (genvar k = 0; k < 6; k++) begin : g_sum
        lane_adder #(
            .WIDTH (20)
        ) u_sum (
            .a         (sel_total[k]),
            .b         ({{15{s4_value[k][4]}}, s4_value[k]}),
            .carry_in  (1'b0),
            .sum       (sum[k]),
            .carry_out (unused_sum_carry[k])
        );
    end

    for (genvar c = 0; c < 3; c++) begin : g_bank
        lane_accumulator u_bank (
            .core_clk   (core_clk),
            .core_rst_n (core_rst_n),
            .test_mode  (test_mode),
            .selected   (s4_select[c]),
            .add        (s4_apply),
            .dump       (s4_dump),
            .clear      (clear[c]),
            .sum        (sum),
            .total      (total[c]),
            .dump_value (dump[c])
        );
    end

    // Events
    always_ff @(posedge lane_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dump_event     <= 1'b0;
            underrun_event <= '0;
        end else begin
            dump_event     <= s4_select[2] & s4_last;
            underrun_event <= step & {3{step_carry & !s2_next_valid}};
        end
    end

    // Keystream fetch, round robin
    always_comb begin
        grant = '0;
        case (fetch_pointer)
            2'd1: begin
                if (word_wanted[1]) begin
                    grant[1] = 1'b1;
                end else if (word_wanted[2]) begin
                    grant[2] = 1'b1;
                end else if (word_wanted[0]) begin
                    grant[0] = 1'b1;
                end
            end
            2'd2: begin
                if (word_wanted[2]) begin
                    grant[2] = 1'b1;
                end else if (word_wanted[0]) begin
                    grant[0] = 1'b1;
                end else if (word_wanted[1]) begin
                    grant[1] = 1'b1;
                end
            end
            default: begin
                if (word_wanted[0]) begin
                    grant[0] = 1'b1;
                end else if (word_wanted[1]) begin
                    grant[1] = 1'b1;
                end else if (word_wanted[2]) begin
                    grant[2] = 1'b1;
                end
            end
        endcase
    end

    assign grant_channel = {grant[2], grant[1]};

    always_ff @(posedge lane_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            fetch_request <= 1'b0;
            fetch_channel <= '0;
            fetch_pointer <= '0;
        end else begin
            fetch_request <= |grant;
            fetch_channel <= grant_channel;
            if (|grant) begin
                fetch_pointer <= grant[2] ? 2'd0 : grant_channel + 2'd1;
            end
        end
    end

    // Epoch latch
    always_ff @(posedge lane_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            latched_code_phase    <= '0;
            latched_carrier_phase <= '0;
            latched_code_rate     <= '0;
            latched_carrier_rate  <= '0;
            latched_behind        <= '0;
            latched_running       <= '0;
        end else if (latch) begin
            latched_code_phase    <= code_phase;
            latched_carrier_phase <= carrier_phase;
            latched_code_rate     <= code_rate;
            latched_carrier_rate  <= carrier_rate;
            for (int c = 0; c < 3; c++) begin
                latched_behind[c] <= epoch_last_index - last_index[c];
            end
            latched_running       <= running;
        end
    end

endmodule
