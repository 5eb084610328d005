// Parallel prefix adder for the wide lane adds

module lane_adder #(
    parameter int WIDTH = 32
) (
    input  logic [WIDTH-1:0] a,
    input  logic [WIDTH-1:0] b,
    input  logic             carry_in,
    output logic [WIDTH-1:0] sum,
    output logic             carry_out
);

    function automatic int prefix_levels(input int width);
        int levels;
        levels = 0;
        while ((1 << levels) < width) begin
            levels++;
        end
        return levels;
    endfunction

    localparam int LEVELS = prefix_levels(WIDTH);

    logic [WIDTH-1:0] half_sum;
    logic [WIDTH-1:0] generate_level  [LEVELS + 1];
    logic [WIDTH-1:0] propagate_level [LEVELS + 1];
    logic [WIDTH:0]   carry;

    // Bit generate and propagate, with the carry in folded into bit 0
    assign half_sum              = a ^ b;
    assign propagate_level[0]    = half_sum;
    assign generate_level[0][0]  = (a[0] & b[0]) | (half_sum[0] & carry_in);

    if (WIDTH > 1) begin : g_upper
        assign generate_level[0][WIDTH-1:1] = a[WIDTH-1:1] & b[WIDTH-1:1];
    end

    // Kogge-Stone prefix tree
    for (genvar level = 1; level <= LEVELS; level++) begin : g_level
        localparam int SPAN = 1 << (level - 1);
        for (genvar i = 0; i < WIDTH; i++) begin : g_bit
            if (i >= SPAN) begin : g_combine
                assign generate_level[level][i]  = generate_level[level-1][i] | (propagate_level[level-1][i] & generate_level[level-1][i-SPAN]);
                assign propagate_level[level][i] = propagate_level[level-1][i] & propagate_level[level-1][i-SPAN];
            end else begin : g_pass
                assign generate_level[level][i]  = generate_level[level-1][i];
                assign propagate_level[level][i] = propagate_level[level-1][i];
            end
        end
    end

    // Sum
    assign carry     = {generate_level[LEVELS], carry_in};
    assign sum       = half_sum ^ carry[WIDTH-1:0];
    assign carry_out = carry[WIDTH];

endmodule
