// Clock filter. On each epoch strobe it walks every channel slot, one per
// cycle in channel order, through a fixed pipeline that extrapolates the
// latched phases, forms the residual against the host's prediction at the
// epoch time, gates it and sums the accepted ones. The mean then goes through
// the prediction multiplier, left idle after the last channel, and drives the
// PI update, so every walk takes the same number of cycles. A timer walk makes
// the holdover update when no strobe comes in time.

module clock_filter #(
    parameter int NUM_LANES = 3,
    localparam int NUM_CHANNELS = 3 * NUM_LANES
) (
    input  logic                          core_clk,
    input  logic                          core_rst_n,
    input  logic                          test_mode,

    // Epoch measurement
    input  logic                          epoch_strobe,
    output logic                          walk_busy,
    input  logic [NUM_CHANNELS-1:0][47:0] latched_code_phase,
    input  logic [NUM_CHANNELS-1:0][31:0] latched_carrier_phase,
    input  logic [NUM_CHANNELS-1:0][31:0] latched_code_rate,
    input  logic [NUM_CHANNELS-1:0][31:0] latched_carrier_rate,
    input  logic [NUM_CHANNELS-1:0][10:0] latched_behind,
    input  logic [NUM_CHANNELS-1:0]       latched_usable,
    input  logic [31:0]                   tod_sec,
    input  logic [29:0]                   tod_ns,

    // Configuration
    input  logic [15:0]                   epoch_len,
    input  logic [NUM_CHANNELS-1:0][47:0] pred_phase,
    input  logic [NUM_CHANNELS-1:0][31:0] pred_rate,
    input  logic [31:0]                   pred_ref_sec,
    input  logic [31:0]                   pred_ref_ns,
    input  logic [3:0]                    min_channels,
    input  logic [31:0]                   gate_base,
    input  logic [31:0]                   gate_step,
    input  logic [31:0]                   gate_max,
    input  logic [4:0]                    kp_shift,
    input  logic [4:0]                    ki_shift,
    input  logic                          reseed_pending,
    output logic                          reseed_taken,

    // Steering
    output logic                          steer_load,
    output logic [31:0]                   steer_value,

    // Status
    output logic [31:0]                   integrator,
    output logic [31:0]                   centre,
    output logic [31:0]                   gate,
    output logic [31:0]                   mean,
    output logic [31:0]                   epoch_count,
    output logic [3:0]                    hist_index,
    output logic [31:0]                   hold_count,
    output logic                          holdover,
    output logic [4:0]                    accepted_count,
    output logic [NUM_CHANNELS-1:0][31:0] residual,
    output logic                          walk_done,
    output logic                          holdover_enter,
    output logic                          holdover_exit,

    // Records
    output logic                          history_write,
    output logic [7:0]                    history_addr,
    output logic [63:0]                   history_data,
    output logic                          log_write,
    output logic [7:0]                    log_addr,
    output logic [63:0]                   log_data
);

    // Walk cycles, counted from the strobe cycle
    localparam int DT_CYCLE = 1;
    localparam int MEAN_SELECT_CYCLE = NUM_CHANNELS + 7;
    localparam int MEAN_RAW_CYCLE = MEAN_SELECT_CYCLE + 3;
    localparam int MEAN_CYCLE = MEAN_RAW_CYCLE + 1;
    localparam int UPDATE_CYCLE = MEAN_CYCLE + 1;
    localparam int STEER_CYCLE = UPDATE_CYCLE + 1;
    localparam int LAST_CYCLE = STEER_CYCLE + 1;

    localparam logic [31:0] GATE_MAX_RESET = 32'h0800_0000;
    localparam logic [17:0] TIMER_LIMIT_RESET = 18'd143_220;
    localparam logic [15:0] EPOCH_LEN_RESET = 16'd40_920;

    function automatic logic [31:0] saturate_48(input logic [47:0] value);
        if (value[47:31] == {17{value[47]}}) begin
            return value[31:0];
        end
        return value[47] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    endfunction

    function automatic logic [31:0] saturate_33(input logic [32:0] value);
        if (value[32] == value[31]) begin
            return value[31:0];
        end
        return value[32] ? 32'h8000_0000 : 32'h7FFF_FFFF;
    endfunction

    // Whole seconds of the time difference in ns, less the 26 ns tag offset, as a table so that it stays a few gates deep
    function automatic logic [33:0] seconds_in_ns(input logic [3:0] seconds);
        case (seconds)
            4'd1:    return 34'sd999_999_974;
            4'd2:    return 34'sd1_999_999_974;
            4'd3:    return 34'sd2_999_999_974;
            4'd4:    return 34'sd3_999_999_974;
            4'd5:    return 34'sd4_999_999_974;
            4'd6:    return 34'sd5_999_999_974;
            4'd7:    return 34'sd6_999_999_974;
            4'd9:    return -34'sd7_000_000_026;
            4'd10:   return -34'sd6_000_000_026;
            4'd11:   return -34'sd5_000_000_026;
            4'd12:   return -34'sd4_000_000_026;
            4'd13:   return -34'sd3_000_000_026;
            4'd14:   return -34'sd2_000_000_026;
            4'd15:   return -34'sd1_000_000_026;
            default: return -34'sd26;
        endcase
    endfunction

    // Reciprocal of the accepted count, round(65536 / n)
    function automatic logic [16:0] reciprocal(input logic [4:0] count);
        case (count)
            5'd1:    return 17'd65536;
            5'd2:    return 17'd32768;
            5'd3:    return 17'd21845;
            5'd4:    return 17'd16384;
            5'd5:    return 17'd13107;
            5'd6:    return 17'd10923;
            5'd7:    return 17'd9362;
            5'd8:    return 17'd8192;
            5'd9:    return 17'd7282;
            5'd10:   return 17'd6554;
            5'd11:   return 17'd5958;
            5'd12:   return 17'd5461;
            5'd13:   return 17'd5041;
            5'd14:   return 17'd4681;
            5'd15:   return 17'd4369;
            default: return 17'd0;
        endcase
    endfunction

    logic                          filter_clk;
    logic                          walk_start;
    logic                          timer_fire;
    logic [17:0]                   timer_count;
    logic [17:0]                   timer_limit;

    logic                          walk_active;
    logic [5:0]                    walk_cycle;
    logic                          timer_walk;
    logic [15:0]                   timer_len;
    logic [15:0]                   walk_epoch_len;
    logic [15:0]                   previous_epoch_len;
    logic [15:0]                   walk_len_longer;
    logic [3:0]                    block;
    logic [31:0]                   gate_walk;
    logic [29:0]                   latched_ns;

    logic signed [32:0]            sec_diff;
    logic signed [3:0]             sec_small;
    logic                          dt_over;
    logic                          dt_under;
    logic signed [33:0]            ns_diff;
    logic signed [33:0]            sec_in_ns;
    logic signed [34:0]            dt_sum;
    logic signed [31:0]            dt;

    logic                          select_valid;
    logic [3:0]                    select_channel;
    logic                          partial_valid;
    logic [3:0]                    partial_channel;
    logic [31:0]                   partial_code_rate;
    logic [31:0]                   partial_carrier_rate;
    logic [10:0]                   partial_behind;
    logic                          partial_usable;
    logic signed [35:0]            partial_multiplicand;

    logic                          product_valid;
    logic [3:0]                    product_channel;
    logic [47:0]                   product_code_phase;
    logic [31:0]                   product_carrier_phase;
    logic [37:0]                   product_code_low;
    logic [36:0]                   product_code_high;
    logic [31:0]                   product_carrier_low;
    logic [25:0]                   product_carrier_high;
    logic signed [42:0]            product_rate_0;
    logic signed [42:0]            product_rate_1;
    logic signed [40:0]            product_rate_2;
    logic signed [34:0]            product_rate_3;
    logic signed [28:0]            product_rate_4;
    logic signed [22:0]            product_rate_5;
    logic                          product_usable;

    logic                          extrapolated_valid;
    logic [3:0]                    extrapolated_channel;
    logic [31:0]                   carrier_sum;
    logic [15:0]                   unused_carrier_fraction;
    logic [47:0]                   extrapolated_code;
    logic [15:0]                   extrapolated_carrier;
    logic [47:0]                   prediction_low;
    logic [47:0]                   prediction_high;
    logic [47:0]                   extrapolated_pred_phase;
    logic                          extrapolated_usable;

    logic                          raw_valid;
    logic [3:0]                    raw_channel;
    logic [47:0]                   raw_residual;
    logic                          raw_usable;

    logic [31:0]                   saturated_residual;
    logic                          offset_valid;
    logic [3:0]                    offset_channel;
    logic [31:0]                   offset_residual;
    logic [32:0]                   offset_up;
    logic [31:0]                   offset_down;
    logic                          offset_usable;

    logic [31:0]                   offset_magnitude;
    logic                          gate_valid;
    logic [3:0]                    gate_channel;
    logic [31:0]                   gate_residual;
    logic                          gate_accept;

    logic signed [35:0]            sum;
    logic [4:0]                    count;
    logic [4:0]                    count_next;
    logic [16:0]                   count_reciprocal;
    logic [NUM_CHANNELS-1:0]       accepted;

    logic                          lock;
    logic [47:0]                   mean_scaled;
    logic [31:0]                   mean_saturated;
    logic [31:0]                   mean_result;
    logic [31:0]                   ki_term;
    logic [31:0]                   kp_term;
    logic [32:0]                   gate_sum;
    logic [31:0]                   gate_widened;

    logic                          summary_cycle;
    logic [3:0]                    record_channel;
    logic [14:0]                   accepted_field;
    logic [31:0]                   summary_mean;

    // Walk start and the filter's clock
    // A strobe that comes during a timer walk restarts the walk as a strobe walk, so no epoch is lost
    assign timer_fire = ~walk_active & ~epoch_strobe & (timer_count >= timer_limit);
    assign walk_start = (epoch_strobe & (~walk_active | timer_walk)) | timer_fire;

    clock_gate u_filter_gate (
        .clk       (core_clk),
        .enable    (walk_start | walk_active | walk_done),
        .test_mode (test_mode),
        .gated_clk (filter_clk)
    );

    // Timer walk after 3.5 epoch lengths of core cycles without a walk
    // A new length reaches the sample counter only at the next boundary, so the timer takes the longer of the two.
    // A write that lands between a boundary and its walk shows at the walk after next, so two walks' lengths are kept.
    assign walk_len_longer = (walk_epoch_len > previous_epoch_len) ? walk_epoch_len : previous_epoch_len;
    assign timer_len = (epoch_len > walk_len_longer) ? epoch_len : walk_len_longer;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            walk_epoch_len     <= EPOCH_LEN_RESET;
            previous_epoch_len <= EPOCH_LEN_RESET;
        end else if (walk_start) begin
            walk_epoch_len     <= epoch_len;
            previous_epoch_len <= walk_epoch_len;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            timer_count <= '0;
            timer_limit <= TIMER_LIMIT_RESET;
        end else begin
            timer_limit <= {1'b0, timer_len, 1'b0} + {2'd0, timer_len} + {3'd0, timer_len[15:1]};
            // Counting from one makes the walk start exactly 3.5 epoch lengths after the last
            if (walk_start) begin
                timer_count <= 18'd1;
            end else begin
                timer_count <= timer_count + 18'd1;
            end
        end
    end

    // Walk sequence
    always_ff @(posedge filter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            walk_active  <= 1'b0;
            walk_cycle   <= '0;
            walk_done    <= 1'b0;
            timer_walk   <= 1'b0;
            block        <= '0;
            gate_walk    <= GATE_MAX_RESET;
            epoch_count  <= '0;
            reseed_taken <= 1'b0;
        end else begin
            walk_done    <= 1'b0;
            reseed_taken <= 1'b0;
            if (walk_start) begin
                walk_active <= 1'b1;
                walk_cycle  <= 6'd1;
                timer_walk  <= ~epoch_strobe;
                if (epoch_strobe) begin
                    block        <= epoch_count[3:0];
                    epoch_count  <= epoch_count + 32'd1;
                    reseed_taken <= reseed_pending;
                end
                if (epoch_strobe & reseed_pending) begin
                    gate_walk <= gate_max;
                end else begin
                    gate_walk <= gate;
                end
            end else if (walk_active) begin
                walk_cycle <= walk_cycle + 6'd1;
                if (walk_cycle == 6'(LAST_CYCLE)) begin
                    walk_active <= 1'b0;
                    walk_done   <= 1'b1;
                end
            end
        end
    end

    assign walk_busy = walk_active & ~timer_walk;

    // Epoch time less the prediction reference, in ns, taken from the time of day in the strobe cycle
    assign sec_diff = $signed({1'b0, tod_sec}) - $signed({1'b0, pred_ref_sec});
    assign sec_in_ns = $signed(seconds_in_ns(sec_small));
    assign dt_sum = 35'(sec_in_ns) + 35'(ns_diff);

    always_ff @(posedge filter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            latched_ns <= '0;
            sec_small  <= '0;
            dt_over    <= 1'b0;
            dt_under   <= 1'b0;
            ns_diff    <= '0;
            dt         <= '0;
        end else begin
            if (walk_start) begin
                latched_ns <= tod_ns;
                sec_small  <= sec_diff[3:0];
                dt_over    <= sec_diff > 33'sd7;
                dt_under   <= sec_diff < -33'sd7;
                ns_diff    <= $signed({4'd0, tod_ns}) - $signed({2'd0, pred_ref_ns});
            end
            // After the last channel's products the multiplier takes the reciprocal for the mean
            if (walk_cycle == 6'(MEAN_SELECT_CYCLE)) begin
                dt <= $signed({15'd0, count_reciprocal});
            end else if (walk_cycle == 6'(DT_CYCLE)) begin
                if (dt_over) begin
                    dt <= 32'sh7FFF_FFFF;
                end else if (dt_under) begin
                    dt <= {1'b1, 31'd0};
                end else begin
                    dt <= $signed(saturate_48(48'(dt_sum)));
                end
            end
        end
    end

    // Channel select, the rates here and the phases and prediction in the stages that use them
    always_ff @(posedge filter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            select_valid   <= 1'b0;
            select_channel <= '0;
        end else if (walk_start) begin
            select_valid   <= 1'b1;
            select_channel <= '0;
        end else if (select_channel == 4'(NUM_CHANNELS - 1)) begin
            select_valid <= 1'b0;
        end else if (select_valid) begin
            select_channel <= select_channel + 4'd1;
        end
    end

    always_ff @(posedge filter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            partial_valid        <= 1'b0;
            partial_channel      <= '0;
            partial_code_rate    <= '0;
            partial_carrier_rate <= '0;
            partial_behind       <= '0;
            partial_usable       <= 1'b0;
            partial_multiplicand <= '0;
        end else begin
            partial_valid        <= select_valid & ~walk_start;
            partial_channel      <= select_channel;
            partial_code_rate    <= latched_code_rate[select_channel];
            partial_carrier_rate <= latched_carrier_rate[select_channel];
            partial_behind       <= latched_behind[select_channel];
            partial_usable       <= latched_usable[select_channel] & ~timer_walk;
            if (walk_cycle == 6'(MEAN_SELECT_CYCLE)) begin
                partial_multiplicand <= sum;
            end else begin
                partial_multiplicand <= 36'($signed(pred_rate[select_channel]));
            end
        end
    end

    // Partial products of behind with both rates in two digits, and of the prediction rate with dt in six.
    // Each dt digit's product keeps only the bits that reach bit 47 of the shifted sum.
    always_ff @(posedge filter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            product_valid         <= 1'b0;
            product_channel       <= '0;
            product_code_phase    <= '0;
            product_carrier_phase <= '0;
            product_code_low      <= '0;
            product_code_high     <= '0;
            product_carrier_low   <= '0;
            product_carrier_high  <= '0;
            product_rate_0        <= '0;
            product_rate_1        <= '0;
            product_rate_2        <= '0;
            product_rate_3        <= '0;
            product_rate_4        <= '0;
            product_rate_5        <= '0;
            product_usable        <= 1'b0;
        end else begin
            product_valid         <= partial_valid & ~walk_start;
            product_channel       <= partial_channel;
            product_code_phase    <= latched_code_phase[partial_channel];
            product_carrier_phase <= latched_carrier_phase[partial_channel];
            product_code_low      <= 38'(partial_code_rate) * 38'(partial_behind[5:0]);
            product_code_high     <= 37'(partial_code_rate) * 37'(partial_behind[10:6]);
            product_carrier_low   <= partial_carrier_rate * 32'(partial_behind[5:0]);
            product_carrier_high  <= 26'(partial_carrier_rate) * 26'(partial_behind[10:6]);
            product_rate_0        <= partial_multiplicand * $signed({1'b0, dt[5:0]});
            product_rate_1        <= partial_multiplicand * $signed({1'b0, dt[11:6]});
            product_rate_2        <= 41'(partial_multiplicand * $signed({1'b0, dt[17:12]}));
            product_rate_3        <= 35'(partial_multiplicand * $signed({1'b0, dt[23:18]}));
            product_rate_4        <= 29'(partial_multiplicand * $signed({1'b0, dt[29:24]}));
            product_rate_5        <= 23'(partial_multiplicand * $signed(dt[31:30]));
            product_usable        <= partial_usable;
        end
    end

    // Extrapolated phases, and the prediction's rate term as two partial sums
    assign carrier_sum = product_carrier_phase + product_carrier_low + {product_carrier_high, 6'd0};
    assign unused_carrier_fraction = carrier_sum[15:0];

    always_ff @(posedge filter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            extrapolated_valid      <= 1'b0;
            extrapolated_channel    <= '0;
            extrapolated_code       <= '0;
            extrapolated_carrier    <= '0;
            prediction_low          <= '0;
            prediction_high         <= '0;
            extrapolated_pred_phase <= '0;
            extrapolated_usable     <= 1'b0;
        end else begin
            extrapolated_valid      <= product_valid & ~walk_start;
            extrapolated_channel    <= product_channel;
            extrapolated_code       <= product_code_phase + 48'(product_code_low) + {5'd0, product_code_high, 6'd0};
            extrapolated_carrier    <= carrier_sum[31:16];
            prediction_low          <= 48'(product_rate_0 >>> 5) + (48'(product_rate_1) <<< 1) + (48'(product_rate_2) <<< 7);
            prediction_high         <= (48'(product_rate_3) <<< 13) + (48'(product_rate_4) <<< 19) + (48'(product_rate_5) <<< 25);
            extrapolated_pred_phase <= pred_phase[product_channel];
            extrapolated_usable     <= product_usable;
        end
    end

    // Raw residual, 48-bit, or in the mean pass (sum * reciprocal) >>> 5
    always_ff @(posedge filter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            raw_valid    <= 1'b0;
            raw_channel  <= '0;
            raw_residual <= '0;
            raw_usable   <= 1'b0;
        end else begin
            raw_valid    <= extrapolated_valid & ~walk_start;
            raw_channel  <= extrapolated_channel;
            if (walk_cycle == 6'(MEAN_RAW_CYCLE)) begin
                raw_residual <= prediction_low + prediction_high;
            end else begin
                raw_residual <= extrapolated_code - extrapolated_pred_phase - prediction_low - prediction_high;
            end
            raw_usable   <= extrapolated_usable;
        end
    end

    // Saturated residual and its offset from the centre, both ways
    assign saturated_residual = saturate_48(raw_residual);

    always_ff @(posedge filter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            offset_valid    <= 1'b0;
            offset_channel  <= '0;
            offset_residual <= '0;
            offset_up       <= '0;
            offset_down     <= '0;
            offset_usable   <= 1'b0;
        end else begin
            offset_valid    <= raw_valid & ~walk_start;
            offset_channel  <= raw_channel;
            offset_residual <= saturated_residual;
            offset_up       <= {saturated_residual[31], saturated_residual} - {centre[31], centre};
            offset_down     <= centre - saturated_residual;
            offset_usable   <= raw_usable;
        end
    end

    // Gate test
    // When the residual lies below the centre, the 32-bit difference the other way is its exact magnitude
    assign offset_magnitude = offset_up[32] ? offset_down : offset_up[31:0];

    always_ff @(posedge filter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            gate_valid    <= 1'b0;
            gate_channel  <= '0;
            gate_residual <= '0;
            gate_accept   <= 1'b0;
        end else begin
            gate_valid    <= offset_valid & ~walk_start;
            gate_channel  <= offset_channel;
            gate_residual <= offset_residual;
            gate_accept   <= offset_valid & offset_usable & (offset_magnitude <= gate_walk);
        end
    end

    // Residual registers, each on its own clock gate
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_residual
        logic        residual_write;
        logic        residual_clk;
        logic [31:0] residual_value;

        assign residual_write = offset_valid & ~timer_walk & (offset_channel == 4'(c));

        clock_gate u_residual_gate (
            .clk       (core_clk),
            .enable    (residual_write),
            .test_mode (test_mode),
            .gated_clk (residual_clk)
        );

        always_ff @(posedge residual_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                residual_value <= '0;
            end else begin
                residual_value <= offset_residual;
            end
        end

        assign residual[c] = residual_value;
    end

    // Sum and count of accepted residuals
    assign count_next = count + 5'(gate_accept);

    always_ff @(posedge filter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            sum              <= '0;
            count            <= '0;
            count_reciprocal <= '0;
            accepted         <= '0;
        end else if (walk_start) begin
            sum              <= '0;
            count            <= '0;
            count_reciprocal <= '0;
            accepted         <= '0;
        end else if (gate_valid) begin
            count            <= count_next;
            count_reciprocal <= reciprocal(count_next);
            if (gate_accept) begin
                sum                    <= sum + 36'($signed(gate_residual));
                accepted[gate_channel] <= 1'b1;
            end
        end
    end

    // Mean = (sum * reciprocal) >>> 16, from the mean pass
    assign mean_scaled = $signed(raw_residual) >>> 11;
    assign mean_saturated = saturate_48(mean_scaled);

    always_ff @(posedge filter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            lock         <= 1'b0;
            gate_sum     <= '0;
            mean_result  <= '0;
            ki_term      <= '0;
            kp_term      <= '0;
            gate_widened <= GATE_MAX_RESET;
        end else begin
            lock         <= count >= {1'b0, min_channels};
            gate_sum     <= {1'b0, gate} + {1'b0, gate_step};
            gate_widened <= (gate_sum > {1'b0, gate_max}) ? gate_max : gate_sum[31:0];
            if (walk_cycle == 6'(MEAN_CYCLE)) begin
                mean_result <= mean_saturated;
                ki_term     <= $signed(mean_saturated) >>> ki_shift;
                kp_term     <= $signed(mean_saturated) >>> kp_shift;
            end
        end
    end

    // PI and holdover update
    always_ff @(posedge filter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            integrator     <= '0;
            centre         <= '0;
            mean           <= '0;
            gate           <= GATE_MAX_RESET;
            holdover       <= 1'b1;
            holdover_enter <= 1'b0;
            holdover_exit  <= 1'b0;
            accepted_count <= '0;
            steer_load     <= 1'b0;
            steer_value    <= '0;
        end else begin
            holdover_enter <= 1'b0;
            holdover_exit  <= 1'b0;
            steer_load     <= 1'b0;
            if (walk_cycle == 6'(UPDATE_CYCLE)) begin
                accepted_count <= count;
                holdover       <= ~lock;
                holdover_enter <= ~lock & ~holdover;
                holdover_exit  <= lock & holdover;
                if (lock) begin
                    integrator <= saturate_33({integrator[31], integrator} + {ki_term[31], ki_term});
                    centre     <= mean_result;
                    mean       <= mean_result;
                    gate       <= gate_base;
                end else begin
                    gate <= gate_widened;
                end
            end
            if (walk_cycle == 6'(STEER_CYCLE)) begin
                steer_load <= 1'b1;
                if (lock) begin
                    steer_value <= saturate_33({kp_term[31], kp_term} + {integrator[31], integrator});
                end else begin
                    steer_value <= integrator;
                end
            end
        end
    end

    // History and holdover log records, driven straight from the walk's registers
    assign summary_cycle = walk_cycle == 6'(STEER_CYCLE);
    assign accepted_field = 15'(accepted);
    assign summary_mean = lock ? mean_result : 32'd0;
    assign record_channel = summary_cycle ? 4'hF : extrapolated_channel;

    assign history_write = ~timer_walk & (extrapolated_valid | summary_cycle);
    assign history_addr = {block, record_channel};
    assign history_data = summary_cycle ? {epoch_count[15:0], ~lock, accepted_field, summary_mean} : {extrapolated_carrier, extrapolated_code};
    assign log_write = summary_cycle & ~lock;
    assign log_addr = hold_count[7:0];
    assign log_data = {timer_walk, 1'b0, latched_ns, gate};

    always_ff @(posedge filter_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            hold_count <= '0;
            hist_index <= '0;
        end else begin
            if (summary_cycle & ~timer_walk) begin
                hist_index <= block;
            end
            if (log_write) begin
                hold_count <= hold_count + 32'd1;
            end
        end
    end

endmodule
