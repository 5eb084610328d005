// One channel's state in a correlator lane. It holds the carrier and code
// NCOs, the current and next keystream words with the previous word's last
// chip, and the fill control. After a restart or an enable the channel waits
// for two words in its region, loads them and runs from the start phase.

module lane_channel (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        enable,
    input  logic        hold,
    input  logic        have_one_word,
    input  logic        have_two_words,
    input  logic [31:0] code_start,

    // NCO step from the pipeline
    input  logic        step,
    input  logic [47:0] step_code_phase,
    input  logic [31:0] step_carrier_phase,
    input  logic        step_carry,
    input  logic [10:0] step_index,

    // Keystream words
    input  logic        grant,
    input  logic        word_arrival,
    input  logic [31:0] word_data,
    output logic        word_wanted,

    // State
    output logic        running,
    output logic        stopping,
    output logic        starting,
    output logic [47:0] code_phase,
    output logic [31:0] carrier_phase,
    output logic [31:0] current_word,
    output logic [31:0] next_word,
    output logic        next_valid,
    output logic        previous_chip,
    output logic [10:0] last_index
);

    localparam logic [1:0] IDLE = 2'd0;
    localparam logic [1:0] FILL = 2'd1;
    localparam logic [1:0] RUN  = 2'd2;

    logic [1:0] state;
    logic       current_valid;
    logic [1:0] outstanding;
    logic [1:0] fill_requests;
    logic       stop;
    logic       accept;
    logic       fill_done;
    logic       fill_first;
    logic       fill_second;
    logic       refill;

    // Control decode
    assign stop      = hold | !enable;
    assign running   = (state == RUN);
    assign stopping  = stop & (state != IDLE);
    assign starting  = !stop & (state == IDLE);
    assign accept    = !stop & (running | ((state == FILL) & (fill_requests != 2'd0)));
    assign fill_done = word_arrival & accept & (state == FILL) & current_valid;

    // Word requests
    // The first fill request waits for every earlier request to return, so
    // a word fetched before a stop is dropped instead of being taken as new.
    assign fill_first  = (state == FILL) & (fill_requests == 2'd0) & (outstanding == 2'd0) & have_two_words;
    assign fill_second = (state == FILL) & (fill_requests == 2'd1);
    assign refill      = running & !next_valid & (outstanding == 2'd0) & have_one_word;
    assign word_wanted = !stop & (fill_first | fill_second | refill);

    // Channel state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (stop) begin
            state <= IDLE;
        end else if (state == IDLE) begin
            state <= FILL;
        end else if (fill_done) begin
            state <= RUN;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fill_requests <= 2'd0;
        end else if (state != FILL) begin
            fill_requests <= 2'd0;
        end else if (grant) begin
            fill_requests <= fill_requests + 2'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            outstanding <= 2'd0;
        end else if (grant & !word_arrival) begin
            outstanding <= outstanding + 2'd1;
        end else if (word_arrival & !grant) begin
            outstanding <= outstanding - 2'd1;
        end
    end

    // Keystream words
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
        end else if (stop | starting) begin
            current_valid <= 1'b0;
        end else if (word_arrival & accept) begin
            current_valid <= 1'b1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_word <= '0;
        end else if (word_arrival & accept & !current_valid) begin
            current_word <= word_data;
        end else if (step & step_carry & next_valid) begin
            current_word <= next_word;
        end
    end

    // A word that arrives in the cycle of an underrun becomes the next word.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_valid <= 1'b0;
        end else if (stop | starting) begin
            next_valid <= 1'b0;
        end else if (word_arrival & accept & current_valid) begin
            next_valid <= 1'b1;
        end else if (step & step_carry) begin
            next_valid <= 1'b0;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            next_word <= '0;
        end else if (word_arrival & accept & current_valid) begin
            next_word <= word_data;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            previous_chip <= 1'b0;
        end else if (fill_done) begin
            previous_chip <= 1'b0;
        end else if (step & step_carry) begin
            previous_chip <= current_word[31];
        end
    end

    // NCOs
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            code_phase    <= '0;
            carrier_phase <= '0;
        end else if (fill_done) begin
            code_phase    <= {16'd0, code_start};
            carrier_phase <= '0;
        end else if (step) begin
            code_phase    <= step_code_phase;
            carrier_phase <= step_carrier_phase;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            last_index <= '0;
        end else if (step) begin
            last_index <= step_index;
        end
    end

endmodule
