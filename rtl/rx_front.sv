// Receiver front end: sample capture and ring, reader, correlator lanes,
// keystream link and buffers, and the epoch strobe. It latches every
// channel's measurement on the strobe and holds it for the clock filter.

module rx_front #(
    parameter int NUM_LANES = 3,
    localparam int NUM_CHANNELS = 3 * NUM_LANES
) (
    input  logic                               test_mode,

    // Sample domain
    input  logic                               smp_clk,
    input  logic                               smp_rst_n,
    input  logic [1:0]                         smp_i,
    input  logic [1:0]                         smp_q,

    // Keystream link domain
    input  logic                               sec_clk,
    input  logic                               sec_rst_n,
    input  logic                               ks_valid,
    input  logic [3:0]                         ks_chan,
    input  logic [31:0]                        ks_data,
    output logic                               ks_ready,
    output logic [NUM_CHANNELS-1:0]            ks_room,

    // Core domain
    input  logic                               core_clk,
    input  logic                               core_rst_n,

    // Configuration
    input  logic [15:0]                        epoch_len,
    input  logic [NUM_CHANNELS-1:0]            chan_enable,
    input  logic [NUM_CHANNELS-1:0][31:0]      carrier_rate,
    input  logic [NUM_CHANNELS-1:0][31:0]      code_rate,
    input  logic [NUM_CHANNELS-1:0][31:0]      code_start,
    input  logic [NUM_CHANNELS-1:0]            restart_request,
    input  logic [NUM_CHANNELS-1:0]            valid_set,
    input  logic                               counter_clear,

    // Status
    output logic [NUM_CHANNELS-1:0]            chan_valid,
    output logic [NUM_CHANNELS-1:0]            restart_busy,
    output logic [NUM_CHANNELS-1:0]            underrun_event,
    output logic [NUM_CHANNELS-1:0][5:0][19:0] dump,
    output logic                               dump_event,
    output logic                               ring_overflow_event,
    output logic                               smp_lost_event,
    output logic                               link_ready,
    output logic [31:0]                        ks_dropped,
    output logic [8:0]                         ring_peak,
    output logic [31:0]                        busy_cycles,
    output logic [31:0]                        wait_cycles,
    output logic [31:0]                        samples,

    // Epoch measurement
    input  logic                               walk_busy,
    output logic                               epoch_strobe,
    output logic [NUM_CHANNELS-1:0][47:0]      latched_code_phase,
    output logic [NUM_CHANNELS-1:0][31:0]      latched_carrier_phase,
    output logic [NUM_CHANNELS-1:0][31:0]      latched_code_rate,
    output logic [NUM_CHANNELS-1:0][31:0]      latched_carrier_rate,
    output logic [NUM_CHANNELS-1:0][10:0]      latched_behind,
    output logic [NUM_CHANNELS-1:0]            latched_usable
);

    // Domain status
    logic [3:0]                         core_ready_chain;
    logic [3:0]                         smp_ready_chain;
    logic [3:0]                         sec_ready_chain;
    logic                               core_ready;
    logic                               smp_ready;
    logic                               sec_ready;

    logic                               smp_alive_core;
    logic                               sec_alive_core;
    logic                               core_alive_smp;
    logic                               core_alive_sec;
    logic                               smp_settled;
    logic                               sec_settled;
    logic                               core_settled_smp;
    logic                               core_settled_sec;

    // Sample ring
    logic                               ring_write_enable;
    logic [7:0]                         ring_write_addr;
    logic [31:0]                        ring_write_data;
    logic                               ring_read_enable;
    logic [7:0]                         ring_read_addr;
    logic [31:0]                        ring_read_data;
    logic [8:0]                         write_pointer_gray;
    logic [8:0]                         read_pointer_gray;

    // Epoch
    logic [15:0]                        length_held;
    logic                               length_toggle;
    logic                               length_ack_toggle;
    logic                               tick_toggle;
    logic [7:0]                         tick_word_addr;
    logic                               tick_word_stored;
    logic                               overflow_toggle;
    logic                               overflow_change;
    logic [10:0]                        epoch_last_index;
    logic                               epoch_pending;
    logic [7:0]                         epoch_word_addr;
    logic                               epoch_mark_taken;

    // Sample broadcast
    logic [NUM_LANES-1:0]               slot_active;
    logic [NUM_LANES-1:0][1:0]          slot_channel;
    logic [NUM_LANES-1:0][3:0]          slot_sample;
    logic [NUM_LANES-1:0][10:0]         slot_index;
    logic [NUM_LANES-1:0]               slot_epoch_last;

    // Keystream
    logic [NUM_CHANNELS-1:0]            enable_to_link;
    logic [NUM_LANES-1:0][2:0]          region_blocked;
    logic [NUM_LANES-1:0]               region_pause;
    logic [NUM_LANES-1:0][2:0][7:0]     region_fill;
    logic [NUM_LANES-1:0]               write_request;
    logic [1:0]                         write_slot;
    logic [31:0]                        write_data;
    logic [3:0]                         dropped_gray;
    logic [3:0]                         dropped_sync;
    logic [3:0]                         dropped_seen;
    logic [3:0]                         dropped_step;

    logic [NUM_LANES-1:0]               fetch_request;
    logic [NUM_LANES-1:0][1:0]          fetch_channel;
    logic [NUM_LANES-1:0][31:0]         fetch_data;
    logic [NUM_LANES-1:0]               fetch_data_valid;
    logic [NUM_LANES-1:0][1:0]          fetch_data_channel;
    logic [NUM_CHANNELS-1:0][7:0]       word_count;

    // Lane results
    logic [NUM_LANES-1:0]               lane_dump_event;
    logic [NUM_CHANNELS-1:0]            unused_running;
    logic [NUM_CHANNELS-1:0]            latched_running;
    logic [NUM_CHANNELS-1:0]            usable_at_latch;

    // Status
    logic                               smp_settled_q;
    logic                               smp_loss;
    logic                               link_recovering;

    // Domain ready
    // Each domain reports itself ready four cycles after its reset ends, once
    // its own receivers have loaded their edge registers. The other domains
    // see that level through a synchroniser and treat the domain as settled
    // only while both it and they are ready. A domain sends a toggle only
    // while its peer is settled, so no toggle is lost to a receiver that is
    // still loading.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            core_ready_chain <= '0;
        end else begin
            core_ready_chain <= {core_ready_chain[2:0], 1'b1};
        end
    end

    always_ff @(posedge smp_clk or negedge smp_rst_n) begin
        if (!smp_rst_n) begin
            smp_ready_chain <= '0;
        end else begin
            smp_ready_chain <= {smp_ready_chain[2:0], 1'b1};
        end
    end

    always_ff @(posedge sec_clk or negedge sec_rst_n) begin
        if (!sec_rst_n) begin
            sec_ready_chain <= '0;
        end else begin
            sec_ready_chain <= {sec_ready_chain[2:0], 1'b1};
        end
    end

    assign core_ready = core_ready_chain[3];
    assign smp_ready  = smp_ready_chain[3];
    assign sec_ready  = sec_ready_chain[3];

    // Reset status between domains
    synchroniser #(
        .WIDTH (1)
    ) u_smp_status_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (smp_ready),
        .q     (smp_alive_core)
    );

    synchroniser #(
        .WIDTH (1)
    ) u_sec_status_sync (
        .clk   (core_clk),
        .rst_n (core_rst_n),
        .d     (sec_ready),
        .q     (sec_alive_core)
    );

    synchroniser #(
        .WIDTH (1)
    ) u_core_status_smp_sync (
        .clk   (smp_clk),
        .rst_n (smp_rst_n),
        .d     (core_ready),
        .q     (core_alive_smp)
    );

    synchroniser #(
        .WIDTH (1)
    ) u_core_status_sec_sync (
        .clk   (sec_clk),
        .rst_n (sec_rst_n),
        .d     (core_ready),
        .q     (core_alive_sec)
    );

    assign smp_settled      = smp_alive_core & core_ready;
    assign sec_settled      = sec_alive_core & core_ready;
    assign core_settled_smp = core_alive_smp & smp_ready;
    assign core_settled_sec = core_alive_sec & sec_ready;

    // Sample ring
    ram_2p_256x32 u_ring (
        .write_clk    (smp_clk),
        .write_enable (ring_write_enable),
        .write_addr   (ring_write_addr),
        .write_data   (ring_write_data),
        .read_clk     (core_clk),
        .read_enable  (ring_read_enable),
        .read_addr    (ring_read_addr),
        .read_data    (ring_read_data)
    );

    smp_packer u_packer (
        .smp_clk            (smp_clk),
        .smp_rst_n          (smp_rst_n),
        .smp_i              (smp_i),
        .smp_q              (smp_q),
        .core_settled       (core_settled_smp),
        .length_held        (length_held),
        .length_toggle      (length_toggle),
        .length_ack_toggle  (length_ack_toggle),
        .ring_write_enable  (ring_write_enable),
        .ring_write_addr    (ring_write_addr),
        .ring_write_data    (ring_write_data),
        .write_pointer_gray (write_pointer_gray),
        .read_pointer_gray  (read_pointer_gray),
        .tick_toggle        (tick_toggle),
        .tick_word_addr     (tick_word_addr),
        .tick_word_stored   (tick_word_stored),
        .overflow_toggle    (overflow_toggle)
    );

    sample_reader #(
        .NUM_LANES (NUM_LANES)
    ) u_reader (
        .core_clk           (core_clk),
        .core_rst_n         (core_rst_n),
        .smp_in_reset       (!smp_settled),
        .write_pointer_gray (write_pointer_gray),
        .read_pointer_gray  (read_pointer_gray),
        .ring_read_enable   (ring_read_enable),
        .ring_read_addr     (ring_read_addr),
        .ring_read_data     (ring_read_data),
        .epoch_pending      (epoch_pending),
        .epoch_word_addr    (epoch_word_addr),
        .epoch_mark_taken   (epoch_mark_taken),
        .slot_active        (slot_active),
        .slot_channel       (slot_channel),
        .slot_sample        (slot_sample),
        .slot_index         (slot_index),
        .slot_epoch_last    (slot_epoch_last),
        .counter_clear      (counter_clear),
        .busy_cycles        (busy_cycles),
        .wait_cycles        (wait_cycles),
        .samples            (samples),
        .ring_peak          (ring_peak)
    );

    // Epoch
    front_epoch_length u_epoch_length (
        .core_clk          (core_clk),
        .core_rst_n        (core_rst_n),
        .smp_settled       (smp_settled),
        .epoch_len         (epoch_len),
        .length_held       (length_held),
        .length_toggle     (length_toggle),
        .length_ack_toggle (length_ack_toggle)
    );

    epoch_strobe u_epoch_strobe (
        .core_clk         (core_clk),
        .core_rst_n       (core_rst_n),
        .smp_settled      (smp_settled),
        .walk_busy        (walk_busy),
        .tick_toggle      (tick_toggle),
        .tick_word_addr   (tick_word_addr),
        .tick_word_stored (tick_word_stored),
        .epoch_strobe     (epoch_strobe),
        .epoch_last_index (epoch_last_index),
        .epoch_pending    (epoch_pending),
        .epoch_word_addr  (epoch_word_addr),
        .epoch_mark_taken (epoch_mark_taken)
    );

    // Lanes and keystream buffers
    for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
        ks_buffer u_buffer (
            .sec_clk            (sec_clk),
            .sec_rst_n          (sec_rst_n),
            .core_settled       (core_settled_sec),
            .write_request      (write_request[l]),
            .write_slot         (write_slot),
            .write_data         (write_data),
            .write_blocked      (region_blocked[l]),
            .write_pause        (region_pause[l]),
            .write_fill         (region_fill[l]),
            .core_clk           (core_clk),
            .core_rst_n         (core_rst_n),
            .sec_settled        (sec_settled),
            .restart_request    (restart_request[3 * l +: 3]),
            .restart_busy       (restart_busy[3 * l +: 3]),
            .fetch_request      (fetch_request[l]),
            .fetch_channel      (fetch_channel[l]),
            .fetch_data         (fetch_data[l]),
            .fetch_data_valid   (fetch_data_valid[l]),
            .fetch_data_channel (fetch_data_channel[l]),
            .word_count         (word_count[3 * l +: 3])
        );

        corr_lane u_lane (
            .core_clk              (core_clk),
            .core_rst_n            (core_rst_n),
            .test_mode             (test_mode),
            .slot_active           (slot_active[l]),
            .slot_channel          (slot_channel[l]),
            .slot_sample           (slot_sample[l]),
            .slot_index            (slot_index[l]),
            .slot_epoch_last       (slot_epoch_last[l]),
            .chan_enable           (chan_enable[3 * l +: 3]),
            .chan_hold             (restart_busy[3 * l +: 3]),
            .carrier_rate          (carrier_rate[3 * l +: 3]),
            .code_rate             (code_rate[3 * l +: 3]),
            .code_start            (code_start[3 * l +: 3]),
            .fetch_request         (fetch_request[l]),
            .fetch_channel         (fetch_channel[l]),
            .fetch_data            (fetch_data[l]),
            .fetch_data_valid      (fetch_data_valid[l]),
            .fetch_data_channel    (fetch_data_channel[l]),
            .word_count            (word_count[3 * l +: 3]),
            .dump                  (dump[3 * l +: 3]),
            .dump_event            (lane_dump_event[l]),
            .underrun_event        (underrun_event[3 * l +: 3]),
            .running               (unused_running[3 * l +: 3]),
            .latch                 (epoch_strobe),
            .epoch_last_index      (epoch_last_index),
            .latched_code_phase    (latched_code_phase[3 * l +: 3]),
            .latched_carrier_phase (latched_carrier_phase[3 * l +: 3]),
            .latched_code_rate     (latched_code_rate[3 * l +: 3]),
            .latched_carrier_rate  (latched_carrier_rate[3 * l +: 3]),
            .latched_behind        (latched_behind[3 * l +: 3]),
            .latched_running       (latched_running[3 * l +: 3])
        );
    end

    // Keystream link
    // The enables leave from a register of their own, so each synchroniser
    // input has one driver and no logic.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            enable_to_link <= '0;
        end else begin
            enable_to_link <= chan_enable;
        end
    end

    ks_link #(
        .NUM_LANES (NUM_LANES)
    ) u_link (
        .sec_clk        (sec_clk),
        .sec_rst_n      (sec_rst_n),
        .core_settled   (core_settled_sec),
        .ks_valid       (ks_valid),
        .ks_chan        (ks_chan),
        .ks_data        (ks_data),
        .ks_ready       (ks_ready),
        .ks_room        (ks_room),
        .chan_enable    (enable_to_link),
        .region_blocked (region_blocked),
        .region_pause   (region_pause),
        .region_fill    (region_fill),
        .write_request  (write_request),
        .write_slot     (write_slot),
        .write_data     (write_data),
        .dropped_gray   (dropped_gray)
    );

    // Dropped keystream words
    front_gray_receiver #(
        .WIDTH (4)
    ) u_dropped_sync (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .count_gray (dropped_gray),
        .count      (dropped_sync)
    );

    assign dropped_step = sec_settled ? dropped_sync - dropped_seen : 4'd0;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            dropped_seen <= '0;
            ks_dropped   <= '0;
        end else begin
            dropped_seen <= dropped_sync;
            if (counter_clear) begin
                ks_dropped <= '0;
            end else begin
                ks_dropped <= ks_dropped + {28'd0, dropped_step};
            end
        end
    end

    // Link status
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            link_recovering <= 1'b1;
        end else if (!sec_settled) begin
            link_recovering <= 1'b1;
        end else if (!(|restart_busy)) begin
            link_recovering <= 1'b0;
        end
    end

    assign link_ready = !link_recovering;

    // Sample loss events
    front_toggle_receiver u_overflow_receiver (
        .clk            (core_clk),
        .rst_n          (core_rst_n),
        .toggle         (overflow_toggle),
        .source_settled (smp_settled),
        .change         (overflow_change)
    );

    assign smp_loss = smp_settled_q & !smp_settled;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            smp_settled_q       <= 1'b0;
            ring_overflow_event <= 1'b0;
            smp_lost_event      <= 1'b0;
            dump_event          <= 1'b0;
        end else begin
            smp_settled_q       <= smp_settled;
            ring_overflow_event <= overflow_change;
            smp_lost_event      <= overflow_change | smp_loss;
            dump_event          <= |lane_dump_event;
        end
    end

    // Channel valid bits
    // Only the host sets a valid bit, and any loss of samples or keystream
    // clears it before the set can take effect.
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            chan_valid <= '0;
        end else if (overflow_change | !smp_settled | !sec_settled) begin
            chan_valid <= '0;
        end else begin
            chan_valid <= (chan_valid | valid_set) & chan_enable & ~restart_busy & ~restart_request & ~underrun_event;
        end
    end

    // Epoch latch
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            usable_at_latch <= '0;
        end else if (epoch_strobe) begin
            usable_at_latch <= chan_enable & chan_valid;
        end
    end

    assign latched_usable = usable_at_latch & latched_running;

endmodule
