// Time of day in seconds, nanoseconds and a 32-bit fraction of a nanosecond.
// Every core cycle it adds the nominal 7.272727 ns plus the signed steering
// word. The nanosecond wrap and the 1PPS edge are found without a compare on
// the sum: both boundaries sit 64 ns above a base whose low six bits are zero,
// so inside that window the carry out of the sum's nanosecond bit 5 marks the
// crossing.

module time_scale (
    input  logic        core_clk,
    input  logic        core_rst_n,

    // Load and steering
    input  logic        tod_load,
    input  logic [31:0] tod_set_sec,
    input  logic [29:0] tod_set_ns,
    input  logic        steer_load,
    input  logic [31:0] steer_value,

    // Core side
    output logic [31:0] tod_sec,
    output logic [29:0] tod_ns,
    output logic [31:0] steer,

    // Time outputs
    output logic [63:0] ts_tod,
    output logic        ts_pps,
    output logic        ts_steer
);

    localparam logic [34:0] NOMINAL_INCREMENT = 35'h7_45D1_745D;
    localparam logic [29:0] WRAP_WINDOW = 30'd999_999_936;
    localparam logic [29:0] PPS_END = 30'd100_000_000;
    localparam logic [29:0] PPS_WINDOW = 30'd99_999_936;

    logic [31:0] fraction;
    logic [34:0] increment;
    logic [61:0] sum;
    logic        bit5_carry;
    logic        wrap;
    logic        pps_end_crossed;

    // Next time
    assign sum = {tod_ns, fraction} + {27'd0, increment};

    // The increment has no bit at position 38, so the sum bit there differs from ns[6] exactly when bit 5 carries
    assign bit5_carry = sum[38] ^ tod_ns[6];
    assign wrap = (tod_ns >= WRAP_WINDOW) & bit5_carry;
    assign pps_end_crossed = (tod_ns >= PPS_WINDOW) & (tod_ns < PPS_END) & bit5_carry;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            tod_sec  <= '0;
            tod_ns   <= '0;
            fraction <= '0;
            ts_pps   <= 1'b1;
        end else if (tod_load) begin
            tod_sec  <= tod_set_sec;
            tod_ns   <= tod_set_ns;
            fraction <= '0;
            ts_pps   <= tod_set_ns < PPS_END;
        end else begin
            fraction <= sum[31:0];
            if (wrap) begin
                tod_sec <= tod_sec + 32'd1;
                tod_ns  <= {24'd0, sum[37:32]};
                ts_pps  <= 1'b1;
            end else begin
                tod_ns <= sum[61:32];
                if (pps_end_crossed) begin
                    ts_pps <= 1'b0;
                end
            end
        end
    end

    // Steering word
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            steer     <= '0;
            increment <= NOMINAL_INCREMENT;
            ts_steer  <= 1'b0;
        end else begin
            ts_steer <= steer_load;
            if (steer_load) begin
                steer     <= steer_value;
                increment <= NOMINAL_INCREMENT + {{3{steer_value[31]}}, steer_value};
            end
        end
    end

    assign ts_tod = {tod_sec, 2'b00, tod_ns};

endmodule
