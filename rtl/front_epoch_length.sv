// Epoch length from core_clk to the packer, as held data and a toggle

module front_epoch_length (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        smp_settled,
    input  logic [15:0] epoch_len,
    output logic [15:0] length_held,
    output logic        length_toggle,
    input  logic        length_ack_toggle
);

    logic ack_change;
    logic resend;
    logic busy;
    logic send;

    front_toggle_receiver u_ack_receiver (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .toggle         (length_ack_toggle),
        .source_settled (smp_settled),
        .change         (ack_change)
    );

    // A new value waits for the packer's acknowledge of the last one, so the
    // held value never changes while the packer may take it. The value is
    // sent again after the sample side was not settled, which restores it
    // after a reset of either side.
    assign send = smp_settled & !busy & (resend | (epoch_len != length_held));

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            length_held   <= 16'd40920;
            length_toggle <= 1'b0;
            resend        <= 1'b1;
            busy          <= 1'b0;
        end else begin
            if (send) begin
                length_held   <= epoch_len;
                length_toggle <= !length_toggle;
            end
            if (!smp_settled) begin
                resend <= 1'b1;
            end else if (send) begin
                resend <= 1'b0;
            end
            if (!smp_settled) begin
                busy <= 1'b0;
            end else if (send) begin
                busy <= 1'b1;
            end else if (ack_change) begin
                busy <= 1'b0;
            end
        end
    end

endmodule
