// Sample capture and packer on smp_clk. Each sample is registered, counted
// within the epoch and packed eight to a word, and each whole word is written
// to the sample ring unless the ring is full or the core side is not running.
// At the epoch's last sample, always nibble 7 of a word, the tick toggles and
// the word's ring address is held with it for the core. A new epoch length
// from the core takes effect at the next epoch boundary.

module smp_packer (
    input  logic        smp_clk,
    input  logic        smp_rst_n,
    input  logic [1:0]  smp_i,
    input  logic [1:0]  smp_q,
    input  logic        core_settled,

    // Epoch length from the core
    input  logic [15:0] length_held,
    input  logic        length_toggle,
    output logic        length_ack_toggle,

    // Ring write port
    output logic        ring_write_enable,
    output logic [7:0]  ring_write_addr,
    output logic [31:0] ring_write_data,
    output logic [8:0]  write_pointer_gray,
    input  logic [8:0]  read_pointer_gray,

    // Epoch tick and ring overflow
    output logic        tick_toggle,
    output logic [7:0]  tick_word_addr,
    output logic        tick_word_stored,
    output logic        overflow_toggle
);

    localparam logic [15:0] RESET_LAST = 16'd40919;

    logic [3:0]  sample;
    logic        sample_live;
    logic [15:0] sample_count;
    logic [27:0] word_low;
    logic        word_end;
    logic        epoch_end;

    logic        length_change;
    logic        received;
    logic [15:0] received_length;
    logic [15:0] received_last;
    logic [15:0] epoch_last;
    logic [15:0] pending_last;
    logic        pending_valid;
    logic        first_epoch;
    logic        apply_now;

    logic [8:0]  write_pointer;
    logic [8:0]  write_pointer_next;
    logic [8:0]  read_pointer;
    logic        ring_full;
    logic        word_stored;

    // Capture
    // The first sample registered after reset is sample 0 of the next epoch.
    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            sample      <= '0;
            sample_live <= 1'b0;
        end else begin
            sample      <= {smp_i, smp_q};
            sample_live <= 1'b1;
        end
    end

    // Epoch length from the core
    front_toggle_receiver u_length_receiver (
        .clk            (smp_clk),
        .rst_n          (smp_rst_n),
        .toggle         (length_toggle),
        .source_settled (core_settled),
        .change         (length_change)
    );

    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            received          <= 1'b0;
            received_length   <= '0;
            length_ack_toggle <= 1'b0;
        end else begin
            received <= length_change;
            if (length_change) begin
                received_length   <= length_held;
                length_ack_toggle <= !length_ack_toggle;
            end
        end
    end

    // Epoch count
    assign epoch_end = sample_live & (sample_count == epoch_last);
    assign word_end  = sample_live & (sample_count[2:0] == 3'd7);

    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            sample_count <= '0;
            word_low     <= '0;
        end else if (sample_live) begin
            sample_count <= epoch_end ? 16'd0 : sample_count + 16'd1;
            word_low     <= {sample, word_low[27:4]};
        end
    end

    // Epoch length change
    // After reset the first epoch still takes a length at once while its
    // count is below the new last sample. The core resends its length
    // whenever this side leaves reset, so the first epoch already has it.
    assign received_last = received_length - 16'd1;
    assign apply_now     = received & first_epoch & !epoch_end & (sample_count < received_last);

    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            epoch_last    <= RESET_LAST;
            pending_last  <= RESET_LAST;
            pending_valid <= 1'b0;
            first_epoch   <= 1'b1;
        end else begin
            if (epoch_end) begin
                if (received) begin
                    epoch_last <= received_last;
                end else if (pending_valid) begin
                    epoch_last <= pending_last;
                end
            end else if (apply_now) begin
                epoch_last <= received_last;
            end
            if (received) begin
                pending_last <= received_last;
            end
            if (epoch_end | apply_now) begin
                pending_valid <= 1'b0;
            end else if (received) begin
                pending_valid <= 1'b1;
            end
            if (epoch_end) begin
                first_epoch <= 1'b0;
            end
        end
    end

    // Ring full
    front_gray_receiver #(
        .WIDTH (9)
    ) u_read_pointer (
        .clk        (smp_clk),
        .rst_n      (smp_rst_n),
        .count_gray (read_pointer_gray),
        .count      (read_pointer)
    );

    assign ring_full   = (write_pointer[8] != read_pointer[8]) & (write_pointer[7:0] == read_pointer[7:0]);
    assign word_stored = core_settled & !ring_full;

    // Ring write
    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            ring_write_enable <= 1'b0;
            ring_write_addr   <= '0;
            ring_write_data   <= '0;
        end else begin
            ring_write_enable <= word_end & word_stored;
            if (word_end) begin
                ring_write_addr <= write_pointer[7:0];
                ring_write_data <= {sample, word_low};
            end
        end
    end

    // Write pointer
    // The pointer steps on the edge that writes the macro, and stays at zero
    // while the core side is not running so that both sides restart empty.
    always_comb begin
        if (!core_settled) begin
            write_pointer_next = '0;
        end else if (ring_write_enable) begin
            write_pointer_next = write_pointer + 9'd1;
        end else begin
            write_pointer_next = write_pointer;
        end
    end

    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            write_pointer      <= '0;
            write_pointer_gray <= '0;
        end else begin
            write_pointer      <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // Overflow and epoch tick
    // The tick's word address and stored flag change only with the tick, so
    // they are steady whenever the core can see the tick change.
    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            overflow_toggle  <= 1'b0;
            tick_toggle      <= 1'b0;
            tick_word_addr   <= '0;
            tick_word_stored <= 1'b0;
        end else begin
            if (word_end & core_settled & ring_full) begin
                overflow_toggle <= !overflow_toggle;
            end
            if (epoch_end) begin
                tick_toggle      <= !tick_toggle;
                tick_word_addr   <= write_pointer[7:0];
                tick_word_stored <= word_stored;
            end
        end
    end

endmodule
