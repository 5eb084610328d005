// Epoch strobe on core_clk. The packer's tick toggle is synchronised and each
// change makes one strobe exactly two core cycles after the synchroniser
// output changes, with the epoch's ring word address taken from the held
// data. Changes are ignored while the sample side is not settled, which also
// covers either side leaving reset, and while a walk is in progress. The
// reader gets the marked word until it reports the mark taken.

module epoch_strobe (
    input  logic        core_clk,
    input  logic        core_rst_n,
    input  logic        smp_settled,
    input  logic        walk_busy,

    // Tick from the packer
    input  logic        tick_toggle,
    input  logic [7:0]  tick_word_addr,
    input  logic        tick_word_stored,

    // Strobe to the lanes
    output logic        epoch_strobe,
    output logic [10:0] epoch_last_index,

    // Mark to the reader
    output logic        epoch_pending,
    output logic [7:0]  epoch_word_addr,
    input  logic        epoch_mark_taken
);

    logic       tick_change;
    logic       accept;
    logic [7:0] strobe_word_addr;
    logic       strobe_word_stored;

    front_toggle_receiver u_tick_receiver (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .toggle         (tick_toggle),
        .source_settled (smp_settled),
        .change         (tick_change)
    );

    assign accept = tick_change & !walk_busy;

    // Strobe and held word address
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            epoch_strobe       <= 1'b0;
            strobe_word_addr   <= '0;
            strobe_word_stored <= 1'b0;
        end else begin
            epoch_strobe <= accept;
            if (accept) begin
                strobe_word_addr   <= tick_word_addr;
                strobe_word_stored <= tick_word_stored;
            end
        end
    end

    assign epoch_last_index = {strobe_word_addr, 3'd7};

    // Reader mark
    // A word the packer dropped never reaches the reader, so its epoch gets
    // a strobe but no mark.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            epoch_pending   <= 1'b0;
            epoch_word_addr <= '0;
        end else begin
            if (!smp_settled) begin
                epoch_pending <= 1'b0;
            end else if (epoch_strobe & strobe_word_stored) begin
                epoch_pending <= 1'b1;
            end else if (epoch_mark_taken) begin
                epoch_pending <= 1'b0;
            end
            if (epoch_strobe & strobe_word_stored) begin
                epoch_word_addr <= strobe_word_addr;
            end
        end
    end

endmodule
