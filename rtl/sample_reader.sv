// Sample reader. It follows the ring's write pointer, reads one word per
// eight samples while the word before it is still being issued, and issues
// each sample as a three-cycle slot (channel 0, 1 and 2) to every lane
// through its own register stage. While the sample side is in reset it
// empties the ring and issues nothing after the slot in progress.

module sample_reader #(
    parameter int NUM_LANES = 3
) (
    input  logic                      core_clk,
    input  logic                      core_rst_n,
    input  logic                      smp_in_reset,
    input  logic [8:0]                write_pointer_gray,
    output logic [8:0]                read_pointer_gray,
    output logic                      ring_read_enable,
    output logic [7:0]                ring_read_addr,
    input  logic [31:0]               ring_read_data,
    input  logic                      epoch_pending,
    input  logic [7:0]                epoch_word_addr,
    output logic                      epoch_mark_taken,
    output logic [NUM_LANES-1:0]      slot_active,
    output logic [NUM_LANES-1:0][1:0] slot_channel,
    output logic [NUM_LANES-1:0][3:0] slot_sample,
    output logic [NUM_LANES-1:0][10:0] slot_index,
    output logic [NUM_LANES-1:0]      slot_epoch_last,
    input  logic                      counter_clear,
    output logic [31:0]               busy_cycles,
    output logic [31:0]               wait_cycles,
    output logic [31:0]               samples,
    output logic [8:0]                ring_peak
);

    logic [8:0]  write_pointer_sync;
    logic [8:0]  write_pointer_decoded;
    logic [8:0]  write_pointer;
    logic [8:0]  read_pointer;
    logic [8:0]  occupancy;
    logic        ring_empty;
    logic        read_issue;

    logic        read_returning;
    logic [7:0]  returning_addr;
    logic [31:0] capture_data;
    logic        capture_valid;
    logic [7:0]  capture_addr;

    logic [31:0] next_word;
    logic [7:0]  next_addr;
    logic        next_valid;

    logic [31:0] current_word;
    logic [7:0]  current_addr;
    logic        current_valid;
    logic [2:0]  nibble;
    logic [1:0]  phase;
    logic        issuing;
    logic        slot_end;
    logic        word_end;
    logic        epoch_hit;
    logic        epoch_flag;
    logic        slot_mark;
    logic [3:0]  sample;

    // Write pointer crossing
    synchroniser #(
        .WIDTH (9)
    ) u_write_pointer_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (write_pointer_gray),
        .q     (write_pointer_sync)
    );

    always_comb begin
        for (int i = 0; i < 9; i++) begin
            write_pointer_decoded[i] = ^(write_pointer_sync >> i);
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            write_pointer <= '0;
        end else begin
            write_pointer <= write_pointer_decoded;
        end
    end

    // Ring reads
    // A read is issued only when the next-word buffer and the read path are
    // both empty, so the captured word always has room.
    assign ring_empty = (write_pointer == read_pointer);
    assign read_issue = !smp_in_reset & !ring_empty & !next_valid & !ring_read_enable & !read_returning & !capture_valid;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_pointer      <= '0;
            read_pointer_gray <= '0;
            ring_read_enable  <= 1'b0;
            ring_read_addr    <= '0;
        end else begin
            if (smp_in_reset) begin
                read_pointer <= '0;
            end else if (read_issue) begin
                read_pointer <= read_pointer + 9'd1;
            end
            read_pointer_gray <= read_pointer ^ (read_pointer >> 1);
            ring_read_enable  <= read_issue;
            ring_read_addr    <= read_pointer[7:0];
        end
    end

    // The macro's read path leaves no time for logic, so its data is
    // captured every cycle and qualified afterwards.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            capture_data <= '0;
        end else begin
            capture_data <= ring_read_data;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_returning <= 1'b0;
            returning_addr <= '0;
            capture_valid  <= 1'b0;
            capture_addr   <= '0;
        end else begin
            read_returning <= ring_read_enable & !smp_in_reset;
            returning_addr <= ring_read_addr;
            capture_valid  <= read_returning & !smp_in_reset;
            capture_addr   <= returning_addr;
        end
    end

    // Next word
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            next_valid <= 1'b0;
            next_word  <= '0;
            next_addr  <= '0;
        end else begin
            if (capture_valid) begin
                next_valid <= 1'b1;
            end else if (word_end | !current_valid) begin
                next_valid <= 1'b0;
            end
            if (capture_valid) begin
                next_word <= capture_data;
                next_addr <= capture_addr;
            end
        end
    end

    // Slot sequence
    // A slot that has started is finished even if the sample side enters
    // reset, so every lane sees all three channels of each sample.
    assign issuing  = current_valid & !(smp_in_reset & (phase == 2'd0));
    assign slot_end = issuing & (phase == 2'd2);
    assign word_end = slot_end & (nibble == 3'd7);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            current_valid <= 1'b0;
            current_word  <= '0;
            current_addr  <= '0;
            nibble        <= '0;
            phase         <= '0;
        end else begin
            if (smp_in_reset & ((phase == 2'd0) | slot_end)) begin
                current_valid <= 1'b0;
            end else if (word_end | !current_valid) begin
                current_valid <= next_valid;
            end
            if (word_end | !current_valid) begin
                current_word <= next_word;
                current_addr <= next_addr;
            end
            if (slot_end) begin
                phase  <= 2'd0;
                nibble <= nibble + 3'd1;
            end else if (issuing) begin
                phase  <= phase + 2'd1;
            end else begin
                phase  <= 2'd0;
                nibble <= 3'd0;
            end
        end
    end

    // Epoch mark
    assign epoch_hit = issuing & (phase == 2'd0) & (nibble == 3'd7) & epoch_pending & (current_addr == epoch_word_addr);
    assign slot_mark = (phase == 2'd0) ? epoch_hit : epoch_flag;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            epoch_flag       <= 1'b0;
            epoch_mark_taken <= 1'b0;
        end else begin
            epoch_flag       <= slot_mark & issuing;
            epoch_mark_taken <= epoch_hit;
        end
    end

    // Broadcast, one register stage per lane
    assign sample = current_word[4 * nibble +: 4];

    // The copies are marked keep, since synthesis would merge identical
    // registers and each copy is meant to be placed beside its own lane.
    for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
        logic        lane_active;
        logic [1:0]  lane_channel;
        logic [3:0]  lane_sample;
        logic [10:0] lane_index;
        logic        lane_epoch_last;

        (* keep *)
        always_ff @(posedge core_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                lane_active     <= 1'b0;
                lane_channel    <= '0;
                lane_sample     <= '0;
                lane_index      <= '0;
                lane_epoch_last <= 1'b0;
            end else begin
                lane_active     <= issuing;
                lane_channel    <= phase;
                lane_sample     <= sample;
                lane_index      <= {current_addr, nibble};
                lane_epoch_last <= slot_mark & issuing;
            end
        end

        assign slot_active[lane]     = lane_active;
        assign slot_channel[lane]    = lane_channel;
        assign slot_sample[lane]     = lane_sample;
        assign slot_index[lane]      = lane_index;
        assign slot_epoch_last[lane] = lane_epoch_last;
    end

    // Status counters
    // A slot's three busy cycles are counted when it starts, so a clear or a
    // read in mid-slot still finds exactly three busy cycles per sample.
    assign occupancy = write_pointer - read_pointer;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            busy_cycles <= '0;
            wait_cycles <= '0;
            samples     <= '0;
            ring_peak   <= '0;
        end else if (counter_clear) begin
            busy_cycles <= '0;
            wait_cycles <= '0;
            samples     <= '0;
            ring_peak   <= '0;
        end else begin
            if (issuing & (phase == 2'd0)) begin
                busy_cycles <= busy_cycles + 32'd3;
                samples     <= samples + 32'd1;
            end
            if (!issuing & !smp_in_reset) begin
                wait_cycles <= wait_cycles + 32'd1;
            end
            if (occupancy > ring_peak) begin
                ring_peak <= occupancy;
            end
        end
    end

endmodule
