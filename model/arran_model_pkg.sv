// Reference model of the Arran-TTR datapath, filter and time scale

package arran_model_pkg;

    localparam longint NS_PER_SECOND = 64'd1_000_000_000;
    localparam longint NOMINAL_INCREMENT = 64'h7_45D1_745D;
    localparam int TOD_LATENCY_NS = 26;
    localparam int EPOCH_LEN_MIN = 1024;
    localparam int EPOCH_LEN_MAX = 40920;

    // Saturation and wrapping

    function automatic int saturate32(longint value);
        if (value > 64'sd2147483647)
            return 32'sh7FFF_FFFF;
        if (value < -64'sd2147483648)
            return 32'sh8000_0000;
        return int'(value);
    endfunction

    function automatic longint signed48(logic [47:0] value);
        return longint'({{16{value[47]}}, value});
    endfunction

    function automatic int wrap20(int value);
        logic [19:0] bits;
        bits = value[19:0];
        return int'({{12{bits[19]}}, bits});
    endfunction

    // Samples and wipe-off

    function automatic int sample_value(logic [1:0] code);
        case (code)
            2'b00: return 1;
            2'b01: return 3;
            2'b10: return -1;
            default: return -3;
        endcase
    endfunction

    function automatic int cosine(logic [31:0] carrier_phase);
        case (carrier_phase[31:29])
            3'd0: return 2;
            3'd1: return 1;
            3'd2: return -1;
            3'd3: return -2;
            3'd4: return -2;
            3'd5: return -1;
            3'd6: return 1;
            default: return 2;
        endcase
    endfunction

    function automatic int sine(logic [31:0] carrier_phase);
        case (carrier_phase[31:29])
            3'd0: return 1;
            3'd1: return 2;
            3'd2: return 2;
            3'd3: return 1;
            3'd4: return -1;
            3'd5: return -2;
            3'd6: return -2;
            default: return -1;
        endcase
    endfunction

    function automatic void wipe_off(logic [3:0] nibble, logic [31:0] carrier_phase,
                                     output int i_wiped, output int q_wiped);
        int i_value;
        int q_value;
        i_value = sample_value(nibble[3:2]);
        q_value = sample_value(nibble[1:0]);
        i_wiped = i_value * cosine(carrier_phase) + q_value * sine(carrier_phase);
        q_wiped = q_value * cosine(carrier_phase) - i_value * sine(carrier_phase);
    endfunction

    function automatic int chip_value(logic chip);
        return chip ? -1 : 1;
    endfunction

    // Keystream words, the same for the source and the channel model
    function automatic logic [31:0] keystream_word(int seed, int channel, int generation, int index);
        logic [31:0] x;
        x = 32'h9E37_79B9 ^ seed ^ (channel * 32'h85EB_CA6B) ^ (generation * 32'hC2B2_AE35) ^ (index * 32'h27D4_EB2F);
        x = x ^ (x >> 15);
        x = x * 32'h2C1B_3C6D;
        x = x ^ (x >> 12);
        x = x * 32'h297A_2D39;
        x = x ^ (x >> 15);
        return x;
    endfunction

    // Chip selection, early half a chip ahead and late half a chip behind
    function automatic void select_chips(logic [31:0] code_fraction, logic [31:0] current_word,
                                         logic [31:0] next_word, logic previous_last_chip,
                                         output logic early, output logic prompt, output logic late);
        logic [32:0] ahead;
        logic [32:0] behind;
        ahead = {1'b0, code_fraction} + 33'h0400_0000;
        behind = {1'b0, code_fraction} - 33'h0400_0000;
        prompt = current_word[code_fraction[31:27]];
        if (ahead[32])
            early = next_word[ahead[31:27]];
        else
            early = current_word[ahead[31:27]];
        if (behind[32])
            late = previous_last_chip;
        else
            late = current_word[behind[31:27]];
    endfunction

    // NCO steps

    function automatic logic [47:0] code_step(logic [47:0] phase, logic [31:0] rate);
        return phase + {16'd0, rate};
    endfunction

    function automatic logic [31:0] carrier_step(logic [31:0] phase, logic [31:0] rate);
        return phase + rate;
    endfunction

    // Epoch walk arithmetic

    function automatic logic [47:0] extrapolate(logic [47:0] latched_phase, int behind, logic [31:0] rate);
        return latched_phase + 48'(behind) * {16'd0, rate};
    endfunction

    function automatic int epoch_dt(longint tod_sec, longint tod_ns, longint ref_sec, longint ref_ns);
        return saturate32((tod_sec - ref_sec) * NS_PER_SECOND + tod_ns - TOD_LATENCY_NS - ref_ns);
    endfunction

    function automatic logic [47:0] prediction(logic [47:0] pred_phase, int pred_rate, int dt);
        longint product;
        product = longint'(pred_rate) * longint'(dt);
        return pred_phase + 48'(product >>> 5);
    endfunction

    function automatic int residual(logic [47:0] phase, logic [47:0] predicted);
        return saturate32(signed48(phase - predicted));
    endfunction

    function automatic bit gate_pass(int residual_value, int centre, logic [31:0] gate);
        longint difference;
        difference = longint'(residual_value) - longint'(centre);
        if (difference < 0)
            difference = -difference;
        return difference <= longint'({32'd0, gate});
    endfunction

    function automatic longint reciprocal(int count);
        return (64'd65536 + count / 2) / count;
    endfunction

    function automatic int mean_residual(longint sum, int count);
        return saturate32((sum * reciprocal(count)) >>> 16);
    endfunction

    function automatic int clamp_epoch_len(logic [31:0] value);
        logic [31:0] rounded;
        rounded = value & ~32'd7;
        if (rounded < EPOCH_LEN_MIN)
            return EPOCH_LEN_MIN;
        if (rounded > EPOCH_LEN_MAX)
            return EPOCH_LEN_MAX;
        return int'(rounded);
    endfunction

    // Records

    function automatic logic [63:0] history_channel_record(logic [47:0] phase, logic [31:0] carrier);
        return {carrier[31:16], phase};
    endfunction

    function automatic logic [63:0] history_summary_record(int mean, logic [14:0] accepted,
                                                           bit holdover, int epoch_count);
        logic [31:0] mean_field;
        mean_field = holdover ? 32'd0 : mean;
        return {epoch_count[15:0], holdover, accepted, mean_field};
    endfunction

    function automatic logic [63:0] holdover_record(logic [31:0] gate, int tod_ns, bit timer_walk);
        return {timer_walk, 1'b0, tod_ns[29:0], gate};
    endfunction

    // One correlator channel

    class channel_model;
        int seed;
        int channel;
        int generation;
        logic [47:0] code_phase;
        logic [31:0] carrier_phase;
        logic [31:0] code_rate;
        logic [31:0] carrier_rate;
        int accumulator[6];

        function new(int seed_value, int channel_number);
            seed = seed_value;
            channel = channel_number;
            generation = 0;
            code_phase = '0;
            carrier_phase = '0;
            code_rate = 32'h0200_0000;
            carrier_rate = '0;
            foreach (accumulator[k])
                accumulator[k] = 0;
        endfunction

        function logic [31:0] word(int index);
            return keystream_word(seed, channel, generation, index);
        endfunction

        function void start(int generation_value, logic [31:0] code_start);
            generation = generation_value;
            code_phase = {16'd0, code_start};
            carrier_phase = '0;
            clear();
        endfunction

        function void load(logic [47:0] phase, logic [31:0] carrier);
            code_phase = phase;
            carrier_phase = carrier;
            clear();
        endfunction

        function void clear();
            foreach (accumulator[k])
                accumulator[k] = 0;
        endfunction

        function void step(logic [3:0] nibble);
            int i_wiped;
            int q_wiped;
            int word_index;
            logic previous_last_chip;
            logic early;
            logic prompt;
            logic late;
            int chips[3];

            wipe_off(nibble, carrier_phase, i_wiped, q_wiped);
            word_index = int'(code_phase[47:32]);
            if (word_index == 0)
                previous_last_chip = 1'b0;
            else
                previous_last_chip = word(word_index - 1) >> 31;
            select_chips(code_phase[31:0], word(word_index), word(word_index + 1), previous_last_chip,
                         early, prompt, late);
            chips[0] = chip_value(early);
            chips[1] = chip_value(prompt);
            chips[2] = chip_value(late);
            for (int k = 0; k < 3; k++) begin
                accumulator[2 * k] = wrap20(accumulator[2 * k] + i_wiped * chips[k]);
                accumulator[2 * k + 1] = wrap20(accumulator[2 * k + 1] + q_wiped * chips[k]);
            end

            code_phase = code_step(code_phase, code_rate);
            carrier_phase = carrier_step(carrier_phase, carrier_rate);
        endfunction
    endclass

    // Clock filter state and update

    class filter_model;
        int integrator;
        int centre;
        logic [31:0] gate;
        int steer;
        int mean;
        bit holdover;
        int hold_count;
        logic [31:0] gate_base;
        logic [31:0] gate_step;
        logic [31:0] gate_max;
        int kp_shift;
        int ki_shift;
        int min_channels;

        function new();
            gate_base = 32'h0010_0000;
            gate_step = 32'h0001_0000;
            gate_max = 32'h0800_0000;
            kp_shift = 8;
            ki_shift = 12;
            min_channels = 4;
            reset();
        endfunction

        function void reset();
            integrator = 0;
            centre = 0;
            gate = gate_max;
            steer = 0;
            mean = 0;
            holdover = 1;
            hold_count = 0;
        endfunction

        function logic [31:0] walk_gate(bit reseed);
            return reseed ? gate_max : gate;
        endfunction

        function int effective_min_channels();
            return (min_channels == 0) ? 1 : min_channels;
        endfunction

        function void lock_update(int mean_value);
            mean = mean_value;
            centre = mean_value;
            integrator = saturate32(longint'(integrator) + longint'(mean_value >>> ki_shift));
            steer = saturate32(longint'(mean_value >>> kp_shift) + longint'(integrator));
            gate = gate_base;
            holdover = 0;
        endfunction

        function void holdover_update();
            longint widened;
            steer = integrator;
            widened = longint'({32'd0, gate}) + longint'({32'd0, gate_step});
            if (widened > longint'({32'd0, gate_max}))
                widened = longint'({32'd0, gate_max});
            gate = widened[31:0];
            holdover = 1;
            hold_count++;
        endfunction

        // Returns 1 when the walk leaves the filter in lock
        function bit walk(int count, longint sum);
            if (count >= effective_min_channels()) begin
                lock_update(mean_residual(sum, count));
                return 1;
            end
            holdover_update();
            return 0;
        endfunction
    endclass

    // Time scale

    class time_scale_model;
        longint seconds;
        longint nanoseconds;
        logic [31:0] fraction;

        function new();
            clear();
        endfunction

        function void clear();
            seconds = 0;
            nanoseconds = 0;
            fraction = '0;
        endfunction

        function void load(longint seconds_value, longint nanoseconds_value);
            seconds = seconds_value;
            nanoseconds = nanoseconds_value;
            fraction = '0;
        endfunction

        function void step(int steer);
            longint total;
            total = (nanoseconds <<< 32) + longint'({32'd0, fraction}) + NOMINAL_INCREMENT + longint'(steer);
            nanoseconds = total >>> 32;
            fraction = total[31:0];
            if (nanoseconds >= NS_PER_SECOND) begin
                nanoseconds = nanoseconds - NS_PER_SECOND;
                seconds = (seconds + 1) & 64'hFFFF_FFFF;
            end
        endfunction

        function logic [63:0] tod();
            return {seconds[31:0], 2'b00, nanoseconds[29:0]};
        endfunction

        function bit pps();
            return nanoseconds < 100_000_000;
        endfunction
    endclass

endpackage
