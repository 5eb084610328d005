// Keystream link receiver on sec_clk. Words enter a two-entry skid buffer
// behind a registered ks_ready, and the word at its head is written to its
// lane's buffer, dropped and counted, or held while its region is full.
// Words for a disabled, restarting or absent channel are dropped, so one
// channel can never stop the others. The link stays closed while the core
// side is not running and until every region has restarted after a reset.

module ks_link #(
    parameter  int NUM_LANES    = 3,
    localparam int NUM_CHANNELS = 3 * NUM_LANES
) (
    input  logic                            sec_clk,
    input  logic                            sec_rst_n,
    input  logic                            core_settled,

    // Port
    input  logic                            ks_valid,
    input  logic [3:0]                      ks_chan,
    input  logic [31:0]                     ks_data,
    output logic                            ks_ready,
    output logic [NUM_CHANNELS-1:0]         ks_room,

    // Channel enables from the core
    input  logic [NUM_CHANNELS-1:0]         chan_enable,

    // Keystream buffers
    input  logic [NUM_LANES-1:0][2:0]       region_blocked,
    input  logic [NUM_LANES-1:0]            region_pause,
    input  logic [NUM_LANES-1:0][2:0][7:0]  region_fill,
    output logic [NUM_LANES-1:0]            write_request,
    output logic [1:0]                      write_slot,
    output logic [31:0]                     write_data,

    // Dropped words, Gray count
    output logic [3:0]                      dropped_gray
);

    localparam int ROOM_LIMIT = 76;
    localparam int REGION_WORDS = 80;

    logic [NUM_CHANNELS-1:0]        enable_sync;
    logic                           recovering;
    logic                           link_up;

    logic [1:0][3:0]                entry_chan;
    logic [1:0][31:0]               entry_data;
    logic [1:0]                     entry_valid;
    logic                           write_index;
    logic                           read_index;
    logic [1:0]                     fill_count;
    logic [1:0]                     fill_next;
    logic                           accept;

    logic [3:0]                     head_chan;
    logic [31:0]                    head_data;
    logic                           head_valid;
    logic [2:0]                     head_lane;
    logic [1:0]                     head_slot;
    logic [15:0]                    channel_enabled;
    logic [15:0]                    channel_blocked;
    logic [15:0]                    channel_paused;
    logic [15:0]                    channel_free;
    logic                           head_enabled;
    logic                           head_blocked;
    logic                           head_paused;
    logic                           head_free;
    logic                           drop;
    logic                           write;
    logic                           pop;

    logic [NUM_CHANNELS-1:0][1:0]   skid_words;
    logic [NUM_CHANNELS-1:0][8:0]   room_need;
    logic [NUM_CHANNELS-1:0]        room_next;

    logic [3:0]                     dropped_count;
    logic [3:0]                     dropped_next;

    // Channel enables
    // Each bit is quasi-static and acts alone on its own channel's words, so
    // a per-bit synchroniser carries them.
    synchroniser #(
        .WIDTH (NUM_CHANNELS)
    ) u_enable_sync (
        .clk   (sec_clk),
        .rst_n (sec_rst_n),
        .d     (chan_enable),
        .q     (enable_sync)
    );

    // Link state
    // Every region is blocked from a reset until its restart is done, so the
    // link opens when the last region has restarted.
    always_ff @(posedge sec_clk or negedge sec_rst_n) begin
        if (!sec_rst_n) begin
            recovering <= 1'b1;
        end else if (!core_settled) begin
            recovering <= 1'b1;
        end else if (!(|region_blocked)) begin
            recovering <= 1'b0;
        end
    end

    assign link_up = core_settled & !recovering;

    // Skid buffer
    assign accept = ks_valid & ks_ready;

    always_ff @(posedge sec_clk or negedge sec_rst_n) begin
        if (!sec_rst_n) begin
            entry_chan  <= '0;
            entry_data  <= '0;
            entry_valid <= '0;
            write_index <= 1'b0;
            read_index  <= 1'b0;
        end else begin
            if (accept) begin
                entry_chan[write_index] <= ks_chan;
                entry_data[write_index] <= ks_data;
                write_index             <= !write_index;
            end
            if (pop) begin
                read_index <= !read_index;
            end
            for (int e = 0; e < 2; e++) begin
                if (accept & (write_index == 1'(e))) begin
                    entry_valid[e] <= 1'b1;
                end else if (pop & (read_index == 1'(e))) begin
                    entry_valid[e] <= 1'b0;
                end
            end
        end
    end

    assign fill_count = {1'b0, entry_valid[0]} + {1'b0, entry_valid[1]};
    assign fill_next  = fill_count + {1'b0, accept} - {1'b0, pop};

    // The port sees a registered ready, high when a word sent in the next
    // cycle has an entry.
    always_ff @(posedge sec_clk or negedge sec_rst_n) begin
        if (!sec_rst_n) begin
            ks_ready <= 1'b0;
        end else begin
            ks_ready <= link_up & (fill_next < 2'd2);
        end
    end

    // Head decode
    assign head_chan    = entry_chan[read_index];
    assign head_data    = entry_data[read_index];
    assign head_valid   = entry_valid[read_index];
    assign head_lane    = 3'(head_chan / 4'd3);
    assign head_slot    = 2'(head_chan % 4'd3);

    // Channel status, padded to every ks_chan value
    for (genvar c = 0; c < 16; c++) begin : g_channel
        if (c < NUM_CHANNELS) begin : g_present
            assign channel_enabled[c] = enable_sync[c];
            assign channel_blocked[c] = region_blocked[c / 3][c % 3];
            assign channel_paused[c]  = region_pause[c / 3];
            assign channel_free[c]    = (region_fill[c / 3][c % 3] < 8'(REGION_WORDS));
        end else begin : g_absent
            assign channel_enabled[c] = 1'b0;
            assign channel_blocked[c] = 1'b1;
            assign channel_paused[c]  = 1'b0;
            assign channel_free[c]    = 1'b0;
        end
    end

    assign head_enabled = channel_enabled[head_chan];
    assign head_blocked = channel_blocked[head_chan];
    assign head_paused  = channel_paused[head_chan];
    assign head_free    = channel_free[head_chan];

    // Head outcome
    assign drop  = !head_enabled | head_blocked | !link_up;
    assign write = !drop & head_free & !head_paused;
    assign pop   = head_valid & (drop | write);

    for (genvar l = 0; l < NUM_LANES; l++) begin : g_request
        assign write_request[l] = head_valid & write & (head_lane == 3'(l));
    end

    assign write_slot = head_slot;
    assign write_data = head_data;

    // Dropped words
    assign dropped_next = dropped_count + {3'd0, head_valid & drop};

    always_ff @(posedge sec_clk or negedge sec_rst_n) begin
        if (!sec_rst_n) begin
            dropped_count <= '0;
            dropped_gray  <= '0;
        end else begin
            dropped_count <= dropped_next;
            dropped_gray  <= dropped_next ^ (dropped_next >> 1);
        end
    end

    // Room per channel
    // Words already accepted and still in the skid buffer count against the
    // region, so a source that sends only on room never fills it.
    for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_room
        assign skid_words[c] = {1'b0, entry_valid[0] & (entry_chan[0] == 4'(c))} + {1'b0, entry_valid[1] & (entry_chan[1] == 4'(c))};
        assign room_need[c]  = {1'b0, region_fill[c / 3][c % 3]} + {7'd0, skid_words[c]};
        assign room_next[c]  = link_up & enable_sync[c] & !region_blocked[c / 3][c % 3] & (room_need[c] <= 9'(ROOM_LIMIT));
    end

    always_ff @(posedge sec_clk or negedge sec_rst_n) begin
        if (!sec_rst_n) begin
            ks_room <= '0;
        end else begin
            ks_room <= room_next;
        end
    end

endmodule
