// Toggle from another clock domain, turned into a one-cycle change pulse

module front_toggle_receiver (
    input  logic clk,
    input  logic rst_n,
    input  logic toggle,
    input  logic source_settled,
    output logic change
);

    logic synced;
    logic delayed;
    logic seen;

    synchroniser #(
        .WIDTH (1)
    ) u_sync (
        .clk   (clk),
        .rst_n (rst_n),
        .d     (toggle),
        .q     (synced)
    );

    // The toggle passes one register more than the source's reset status, so
    // a toggle cleared by that reset is seen no earlier than the status. The
    // edge register follows every cycle, so a change that arrives while the
    // source is not settled is absorbed and never reported later.
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            delayed <= 1'b0;
            seen    <= 1'b0;
        end else begin
            delayed <= synced;
            seen    <= delayed;
        end
    end

    assign change = (delayed ^ seen) & source_settled;

endmodule
