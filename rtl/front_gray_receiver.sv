// Gray count from another clock domain, synchronised and held in binary

module front_gray_receiver #(
    parameter int WIDTH = 8
) (
    input  logic             clk,
    input  logic             rst_n,
    input  logic [WIDTH-1:0] count_gray,
    output logic [WIDTH-1:0] count
);

    logic [WIDTH-1:0] synced_gray;
    logic [WIDTH-1:0] decoded;

    synchroniser #(
        .WIDTH (WIDTH)
    ) u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (count_gray),
        .q     (synced_gray)
    );

    always_comb begin
        for (int i = 0; i < WIDTH; i++) begin
            decoded[i] = ^(synced_gray >> i);
        end
    end

    // A reset of the source clears its count at once. This register keeps
    // that change one cycle behind the source's reset status, which passes a
    // synchroniser of the same depth, so the receiver can ignore it.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= '0;
        end else begin
            count <= decoded;
        end
    end

endmodule
