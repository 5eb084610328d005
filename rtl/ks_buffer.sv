// Keystream buffer of one lane: three regions of 80 words in one two-port
// macro, written on sec_clk and read by the lane on core_clk. Each region has
// a free-running Gray write count and read count, which cross only to measure
// occupancy, and a binary address on each side that wraps at 80. A restart
// clears one region through a request, acknowledge and resume sequence, in
// which neither side trusts the other's count until the clear has been seen.

module ks_buffer (
    // Link side
    input  logic            sec_clk,
    input  logic            sec_rst_n,
    input  logic            core_settled,
    input  logic            write_request,
    input  logic [1:0]      write_slot,
    input  logic [31:0]     write_data,
    output logic [2:0]      write_blocked,
    output logic            write_pause,
    output logic [2:0][7:0] write_fill,

    // Lane side
    input  logic            core_clk,
    input  logic            core_rst_n,
    input  logic            sec_settled,
    input  logic [2:0]      restart_request,
    output logic [2:0]      restart_busy,
    input  logic            fetch_request,
    input  logic [1:0]      fetch_channel,
    output logic [31:0]     fetch_data,
    output logic            fetch_data_valid,
    output logic [1:0]      fetch_data_channel,
    output logic [2:0][7:0] word_count
);

    localparam int REGION_WORDS = 80;

    localparam logic [1:0] CORE_IDLE   = 2'd0;
    localparam logic [1:0] CORE_CLEAR  = 2'd1;
    localparam logic [1:0] CORE_ZERO   = 2'd2;
    localparam logic [1:0] CORE_RESUME = 2'd3;

    localparam logic [1:0] SEC_IDLE   = 2'd0;
    localparam logic [1:0] SEC_CLEAR  = 2'd1;
    localparam logic [1:0] SEC_READ   = 2'd2;
    localparam logic [1:0] SEC_RESUME = 2'd3;

    // Crossing registers
    logic [2:0][7:0] read_gray;
    logic [2:0][7:0] write_gray;
    logic            request_toggle;
    logic [1:0]      request_channel;
    logic            resume_toggle;
    logic            ack_toggle;

    // Core side
    logic [1:0]      core_state;
    logic            ack_change;
    logic [2:0][7:0] write_sync;
    logic [2:0][7:0] read_count;
    logic [2:0][7:0] read_count_next;
    logic [2:0][7:0] read_addr;
    logic [2:0]      busy;
    logic [2:0]      accept;
    logic [2:0]      read_clear;
    logic            send;
    logic [1:0]      send_channel;
    logic            release_channel;
    logic [7:0]      macro_read_addr;
    logic [31:0]     macro_read_data;
    logic [31:0]     read_data_q;
    logic            returning;
    logic [1:0]      returning_channel;

    // Sec side
    logic [1:0]      sec_state;
    logic            request_change;
    logic            resume_change;
    logic [1:0]      restart_slot;
    logic [2:0]      stopped;
    logic [2:0][7:0] read_sync;
    logic [2:0][7:0] write_count;
    logic [2:0][7:0] write_addr;
    logic [2:0]      write_clear;
    logic [2:0]      write_take;
    logic            read_cleared;
    logic            macro_write_enable;
    logic [7:0]      macro_write_addr;
    logic [31:0]     macro_write_data;

    // Macro
    ram_2p_256x32 u_ram (
        .write_clk    (sec_clk),
        .write_enable (macro_write_enable),
        .write_addr   (macro_write_addr),
        .write_data   (macro_write_data),
        .read_clk     (core_clk),
        .read_enable  (fetch_request),
        .read_addr    (macro_read_addr),
        .read_data    (macro_read_data)
    );

    // Core side: count crossings
    for (genvar c = 0; c < 3; c++) begin : g_write_sync
        front_gray_receiver #(
            .WIDTH (8)
        ) u_write_sync (
            .clk        (core_clk),
            .rst_n      (core_rst_n),
            .count_gray (write_gray[c]),
            .count      (write_sync[c])
        );
    end

    front_toggle_receiver u_ack_receiver (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .toggle         (ack_toggle),
        .source_settled (sec_settled),
        .change         (ack_change)
    );

    // Core side: restart sequence
    // One region of the lane restarts at a time. A new request for the same
    // lane waits until the sec side has taken the last resume.
    assign send            = (core_state == CORE_IDLE) & sec_settled & (|busy);
    assign send_channel    = busy[0] ? 2'd0 : (busy[1] ? 2'd1 : 2'd2);
    assign release_channel = (core_state == CORE_ZERO) & sec_settled & (write_sync[request_channel] == 8'd0);

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_state      <= CORE_IDLE;
            request_toggle  <= 1'b0;
            request_channel <= '0;
            resume_toggle   <= 1'b0;
        end else begin
            if (!sec_settled) begin
                core_state <= CORE_IDLE;
            end else begin
                case (core_state)
                    CORE_IDLE: begin
                        if (send) begin
                            core_state <= CORE_CLEAR;
                        end
                    end
                    CORE_CLEAR: begin
                        if (ack_change) begin
                            core_state <= CORE_ZERO;
                        end
                    end
                    CORE_ZERO: begin
                        if (release_channel) begin
                            core_state <= CORE_RESUME;
                        end
                    end
                    default: begin
                        if (ack_change) begin
                            core_state <= CORE_IDLE;
                        end
                    end
                endcase
            end
            if (send) begin
                request_toggle  <= !request_toggle;
                request_channel <= send_channel;
            end
            if (release_channel) begin
                resume_toggle <= !resume_toggle;
            end
        end
    end

    // Every region restarts after a reset of either side.
    for (genvar c = 0; c < 3; c++) begin : g_busy
        always_ff @(posedge core_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                busy[c] <= 1'b1;
            end else if (!sec_settled | restart_request[c]) begin
                busy[c] <= 1'b1;
            end else if (release_channel & (request_channel == 2'(c))) begin
                busy[c] <= 1'b0;
            end
        end
    end

    assign restart_busy = busy;

    // Core side: read counts and addresses
    // A request for a restarting region still returns a word, so the lane
    // sees every request answered, but it moves no count.
    for (genvar c = 0; c < 3; c++) begin : g_read
        localparam logic [7:0] FIRST = 8'(REGION_WORDS * c);
        localparam logic [7:0] LAST  = 8'(REGION_WORDS * c + REGION_WORDS - 1);

        assign accept[c]     = fetch_request & (fetch_channel == 2'(c)) & !busy[c];
        assign read_clear[c] = send & (send_channel == 2'(c));

        always_comb begin
            if (read_clear[c]) begin
                read_count_next[c] = '0;
            end else if (accept[c]) begin
                read_count_next[c] = read_count[c] + 8'd1;
            end else begin
                read_count_next[c] = read_count[c];
            end
        end

        always_ff @(posedge core_clk or negedge core_rst_n) begin
            if (!core_rst_n) begin
                read_count[c] <= '0;
                read_gray[c]  <= '0;
                read_addr[c]  <= FIRST;
                word_count[c] <= '0;
            end else begin
                read_count[c] <= read_count_next[c];
                read_gray[c]  <= read_count[c] ^ (read_count[c] >> 1);
                if (read_clear[c]) begin
                    read_addr[c] <= FIRST;
                end else if (accept[c]) begin
                    read_addr[c] <= (read_addr[c] == LAST) ? FIRST : read_addr[c] + 8'd1;
                end
                if (busy[c] | !sec_settled) begin
                    word_count[c] <= '0;
                end else begin
                    word_count[c] <= write_sync[c] - read_count_next[c];
                end
            end
        end
    end

    // Core side: read port
    always_comb begin
        case (fetch_channel)
            2'd1:    macro_read_addr = read_addr[1];
            2'd2:    macro_read_addr = read_addr[2];
            default: macro_read_addr = read_addr[0];
        endcase
    end

    // The macro's read path leaves no time for logic, so its data is
    // registered at the pins every cycle.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            read_data_q <= '0;
        end else begin
            read_data_q <= macro_read_data;
        end
    end

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            returning          <= 1'b0;
            returning_channel  <= '0;
            fetch_data_valid   <= 1'b0;
            fetch_data_channel <= '0;
        end else begin
            returning          <= fetch_request;
            returning_channel  <= fetch_channel;
            fetch_data_valid   <= returning;
            fetch_data_channel <= returning_channel;
        end
    end

    assign fetch_data = read_data_q;

    // Sec side: crossings
    for (genvar c = 0; c < 3; c++) begin : g_read_sync
        front_gray_receiver #(
            .WIDTH (8)
        ) u_read_sync (
            .clk        (sec_clk),
            .rst_n      (sec_rst_n),
            .count_gray (read_gray[c]),
            .count      (read_sync[c])
        );
    end

    front_toggle_receiver u_request_receiver (
        .clk            (sec_clk),
        .rst_n          (sec_rst_n),
        .toggle         (request_toggle),
        .source_settled (core_settled),
        .change         (request_change)
    );

    front_toggle_receiver u_resume_receiver (
        .clk            (sec_clk),
        .rst_n          (sec_rst_n),
        .toggle         (resume_toggle),
        .source_settled (core_settled),
        .change         (resume_change)
    );

    // Sec side: restart sequence
    // The requested region is cleared the cycle after the request, which the
    // link spends waiting, and is acknowledged once the core's read count and
    // the own write count both read zero.
    assign read_cleared = (read_sync[restart_slot] == 8'd0) & (write_gray[restart_slot] == 8'd0);

    always_ff @(posedge sec_clk or negedge sec_rst_n) begin
        if (!sec_rst_n) begin
            sec_state    <= SEC_IDLE;
            restart_slot <= '0;
            ack_toggle   <= 1'b0;
        end else begin
            if (!core_settled) begin
                sec_state <= SEC_IDLE;
            end else if (request_change) begin
                sec_state <= SEC_CLEAR;
            end else begin
                case (sec_state)
                    SEC_CLEAR: begin
                        sec_state <= SEC_READ;
                    end
                    SEC_READ: begin
                        if (read_cleared) begin
                            sec_state  <= SEC_RESUME;
                            ack_toggle <= !ack_toggle;
                        end
                    end
                    SEC_RESUME: begin
                        if (resume_change) begin
                            sec_state  <= SEC_IDLE;
                            ack_toggle <= !ack_toggle;
                        end
                    end
                    default: begin
                        sec_state <= SEC_IDLE;
                    end
                endcase
            end
            if (request_change) begin
                restart_slot <= request_channel;
            end
        end
    end

    for (genvar c = 0; c < 3; c++) begin : g_stopped
        assign write_clear[c] = (sec_state == SEC_CLEAR) & (restart_slot == 2'(c));

        always_ff @(posedge sec_clk or negedge sec_rst_n) begin
            if (!sec_rst_n) begin
                stopped[c] <= 1'b1;
            end else if (!core_settled | write_clear[c]) begin
                stopped[c] <= 1'b1;
            end else if ((sec_state == SEC_RESUME) & resume_change & (restart_slot == 2'(c))) begin
                stopped[c] <= 1'b0;
            end
        end
    end

    assign write_blocked = stopped | write_clear;
    assign write_pause   = request_change;

    // Sec side: write counts and addresses
    // The Gray count is one register behind the binary count, so it steps on
    // the edge that writes the macro.
    for (genvar c = 0; c < 3; c++) begin : g_write
        localparam logic [7:0] FIRST = 8'(REGION_WORDS * c);
        localparam logic [7:0] LAST  = 8'(REGION_WORDS * c + REGION_WORDS - 1);

        assign write_take[c] = write_request & (write_slot == 2'(c));

        always_ff @(posedge sec_clk or negedge sec_rst_n) begin
            if (!sec_rst_n) begin
                write_count[c] <= '0;
                write_gray[c]  <= '0;
                write_addr[c]  <= FIRST;
            end else begin
                if (write_clear[c]) begin
                    write_count[c] <= '0;
                    write_addr[c]  <= FIRST;
                end else if (write_take[c]) begin
                    write_count[c] <= write_count[c] + 8'd1;
                    write_addr[c]  <= (write_addr[c] == LAST) ? FIRST : write_addr[c] + 8'd1;
                end
                write_gray[c] <= write_count[c] ^ (write_count[c] >> 1);
            end
        end

        assign write_fill[c] = write_count[c] - read_sync[c];
    end

    // Sec side: write port
    always_ff @(posedge sec_clk or negedge sec_rst_n) begin
        if (!sec_rst_n) begin
            macro_write_enable <= 1'b0;
            macro_write_addr   <= '0;
            macro_write_data   <= '0;
        end else begin
            macro_write_enable <= write_request;
            if (write_request) begin
                macro_write_addr <= write_addr[write_slot];
                macro_write_data <= write_data;
            end
        end
    end

endmodule
