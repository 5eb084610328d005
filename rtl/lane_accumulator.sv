// Accumulator and dump bank of one lane channel, on its own clock gate

module lane_accumulator (
    input  logic               core_clk,
    input  logic               core_rst_n,
    input  logic               test_mode,
    input  logic               selected,
    input  logic               add,
    input  logic               dump,
    input  logic               clear,
    input  logic [5:0][19:0]   sum,
    output logic [5:0][19:0]   total,
    output logic [5:0][19:0]   dump_value
);

    logic bank_enable;
    logic bank_clk;

    assign bank_enable = clear | (selected & (add | dump));

    clock_gate u_gate (
        .clk       (core_clk),
        .enable    (bank_enable),
        .test_mode (test_mode),
        .gated_clk (bank_clk)
    );

    // A dump that meets a clear reports zero, since the channel restarted
    // during the epoch and no sample of the new run has been added yet.
    always_ff @(posedge bank_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            total <= '0;
        end else if (clear | (selected & dump)) begin
            total <= '0;
        end else if (selected & add) begin
            total <= sum;
        end
    end

    always_ff @(posedge bank_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dump_value <= '0;
        end else if (selected & dump & clear) begin
            dump_value <= '0;
        end else if (selected & dump) begin
            dump_value <= sum;
        end
    end

endmodule
