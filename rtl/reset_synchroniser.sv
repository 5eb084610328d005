// Asynchronous assert, synchronous release; bypassed in test mode

module reset_synchroniser (
    input  logic clk,
    input  logic rst_n,
    input  logic test_mode,
    output logic rst_sync_n
);

    logic stage1;
    logic stage2;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1 <= 1'b0;
            stage2 <= 1'b0;
        end else begin
            stage1 <= 1'b1;
            stage2 <= stage1;
        end
    end

    // Scan must control every reset pin directly, so test mode routes the port around the flops
    assign rst_sync_n = test_mode ? rst_n : stage2;

endmodule
