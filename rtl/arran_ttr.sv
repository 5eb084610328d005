// Arran-TTR keyed-code time-transfer receiver

module arran_ttr #(
    parameter int NUM_LANES = 3,
    localparam int NUM_CHANNELS = 3 * NUM_LANES
) (
    // Core and bus clocks
    input  logic                    core_clk,
    input  logic                    core_rst_n,
    input  logic                    bus_clk,
    input  logic                    bus_rst_n,

    // AXI4-Lite
    input  logic [13:0]             s_axi_awaddr,
    input  logic                    s_axi_awvalid,
    output logic                    s_axi_awready,
    input  logic [31:0]             s_axi_wdata,
    input  logic [3:0]              s_axi_wstrb,
    input  logic                    s_axi_wvalid,
    output logic                    s_axi_wready,
    output logic [1:0]              s_axi_bresp,
    output logic                    s_axi_bvalid,
    input  logic                    s_axi_bready,
    input  logic [13:0]             s_axi_araddr,
    input  logic                    s_axi_arvalid,
    output logic                    s_axi_arready,
    output logic [31:0]             s_axi_rdata,
    output logic [1:0]              s_axi_rresp,
    output logic                    s_axi_rvalid,
    input  logic                    s_axi_rready,
    output logic                    irq,

    // Samples
    input  logic                    smp_clk,
    input  logic                    smp_rst_n,
    input  logic [1:0]              smp_i,
    input  logic [1:0]              smp_q,

    // Keystream link
    input  logic                    sec_clk,
    input  logic                    sec_rst_n,
    input  logic                    ks_valid,
    input  logic [3:0]              ks_chan,
    input  logic [31:0]             ks_data,
    output logic                    ks_ready,
    output logic [NUM_CHANNELS-1:0] ks_room,

    // Time outputs
    output logic [63:0]             ts_tod,
    output logic                    ts_pps,
    output logic                    ts_steer,

    // Test
    input  logic                    scan_en,
    input  logic                    test_mode,
    input  logic [7:0]              scan_in,
    output logic [7:0]              scan_out
);

    // Synchronised resets
    logic core_rst_sync_n;
    logic bus_rst_sync_n;
    logic smp_rst_sync_n;
    logic sec_rst_sync_n;
    logic core_alive_sec;
    logic                    front_ks_ready;
    logic [NUM_CHANNELS-1:0] front_ks_room;

    // Front end configuration and status
    logic [15:0]                        epoch_len;
    logic [NUM_CHANNELS-1:0]            chan_enable;
    logic [NUM_CHANNELS-1:0][31:0]      carrier_rate;
    logic [NUM_CHANNELS-1:0][31:0]      code_rate;
    logic [NUM_CHANNELS-1:0][31:0]      code_start;
    logic [NUM_CHANNELS-1:0]            restart_request;
    logic [NUM_CHANNELS-1:0]            valid_set;
    logic                               counter_clear;
    logic [NUM_CHANNELS-1:0]            chan_valid;
    logic [NUM_CHANNELS-1:0]            restart_busy;
    logic [NUM_CHANNELS-1:0]            underrun_event;
    logic [NUM_CHANNELS-1:0][5:0][19:0] dump;
    logic                               dump_event;
    logic                               ring_overflow_event;
    logic                               smp_lost_event;
    logic                               link_ready;
    logic [31:0]                        ks_dropped;
    logic [8:0]                         ring_peak;
    logic [31:0]                        busy_cycles;
    logic [31:0]                        wait_cycles;
    logic [31:0]                        samples;

    // Epoch measurement
    logic                               walk_busy;
    logic                               epoch_strobe;
    logic [NUM_CHANNELS-1:0][47:0]      latched_code_phase;
    logic [NUM_CHANNELS-1:0][31:0]      latched_carrier_phase;
    logic [NUM_CHANNELS-1:0][31:0]      latched_code_rate;
    logic [NUM_CHANNELS-1:0][31:0]      latched_carrier_rate;
    logic [NUM_CHANNELS-1:0][10:0]      latched_behind;
    logic [NUM_CHANNELS-1:0]            latched_usable;

    // Filter configuration and status
    logic [NUM_CHANNELS-1:0][47:0]      pred_phase;
    logic [NUM_CHANNELS-1:0][31:0]      pred_rate;
    logic [31:0]                        pred_ref_sec;
    logic [31:0]                        pred_ref_ns;
    logic [3:0]                         min_channels;
    logic [31:0]                        gate_base;
    logic [31:0]                        gate_step;
    logic [31:0]                        gate_max;
    logic [4:0]                         kp_shift;
    logic [4:0]                         ki_shift;
    logic                               reseed_pending;
    logic                               reseed_taken;
    logic [31:0]                        integrator;
    logic [31:0]                        centre;
    logic [31:0]                        gate;
    logic [31:0]                        mean;
    logic [31:0]                        epoch_count;
    logic [3:0]                         hist_index;
    logic [31:0]                        hold_count;
    logic                               holdover;
    logic [4:0]                         accepted_count;
    logic [NUM_CHANNELS-1:0][31:0]      residual;
    logic                               walk_done;
    logic                               holdover_enter;
    logic                               holdover_exit;

    // Time scale
    logic                               steer_load;
    logic [31:0]                        steer_value;
    logic                               tod_load;
    logic [31:0]                        tod_load_sec;
    logic [29:0]                        tod_load_ns;
    logic [31:0]                        tod_sec;
    logic [29:0]                        tod_ns;
    logic [31:0]                        steer;

    // Records
    logic                               history_write;
    logic [7:0]                         history_addr;
    logic [63:0]                        history_data;
    logic                               log_write;
    logic [7:0]                         log_addr;
    logic [63:0]                        log_data;
    logic                               store_read_request;
    logic                               store_read_log;
    logic [7:0]                         store_read_entry;
    logic                               store_read_done;
    logic [63:0]                        store_read_data;

    // Bus to core ports
    logic                               core_up;
    logic                               core_irq;
    logic                               write_request;
    logic [13:2]                        write_addr;
    logic [31:0]                        write_data;
    logic [3:0]                         write_strobe;
    logic                               read_request;
    logic [13:2]                        read_addr;
    logic                               read_done;
    logic [31:0]                        read_data;

    logic                               unused_scan;

    // Resets
    reset_synchroniser u_core_reset (
        .clk        (core_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_rst_sync_n)
    );

    reset_synchroniser u_bus_reset (
        .clk        (bus_clk),
        .rst_n      (bus_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (bus_rst_sync_n)
    );

    reset_synchroniser u_smp_reset (
        .clk        (smp_clk),
        .rst_n      (smp_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (smp_rst_sync_n)
    );

    reset_synchroniser u_sec_reset (
        .clk        (sec_clk),
        .rst_n      (sec_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (sec_rst_sync_n)
    );

    // The raw core reset closes the link at once, since the link's own view of the core arrives a few sec_clk cycles later
    reset_synchroniser u_core_reset_link (
        .clk        (sec_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_alive_sec)
    );

    assign ks_ready = front_ks_ready & core_alive_sec;
    assign ks_room = front_ks_room & {NUM_CHANNELS{core_alive_sec}};

    // Front end
    rx_front #(
        .NUM_LANES (NUM_LANES)
    ) u_rx_front (
        .test_mode             (test_mode),
        .smp_clk               (smp_clk),
        .smp_rst_n             (smp_rst_sync_n),
        .smp_i                 (smp_i),
        .smp_q                 (smp_q),
        .sec_clk               (sec_clk),
        .sec_rst_n             (sec_rst_sync_n),
        .ks_valid              (ks_valid),
        .ks_chan               (ks_chan),
        .ks_data               (ks_data),
        .ks_ready              (front_ks_ready),
        .ks_room               (front_ks_room),
        .core_clk              (core_clk),
        .core_rst_n            (core_rst_sync_n),
        .epoch_len             (epoch_len),
        .chan_enable           (chan_enable),
        .carrier_rate          (carrier_rate),
        .code_rate             (code_rate),
        .code_start            (code_start),
        .restart_request       (restart_request),
        .valid_set             (valid_set),
        .counter_clear         (counter_clear),
        .chan_valid            (chan_valid),
        .restart_busy          (restart_busy),
        .underrun_event        (underrun_event),
        .dump                  (dump),
        .dump_event            (dump_event),
        .ring_overflow_event   (ring_overflow_event),
        .smp_lost_event        (smp_lost_event),
        .link_ready            (link_ready),
        .ks_dropped            (ks_dropped),
        .ring_peak             (ring_peak),
        .busy_cycles           (busy_cycles),
        .wait_cycles           (wait_cycles),
        .samples               (samples),
        .walk_busy             (walk_busy),
        .epoch_strobe          (epoch_strobe),
        .latched_code_phase    (latched_code_phase),
        .latched_carrier_phase (latched_carrier_phase),
        .latched_code_rate     (latched_code_rate),
        .latched_carrier_rate  (latched_carrier_rate),
        .latched_behind        (latched_behind),
        .latched_usable        (latched_usable)
    );

    // Clock filter
    clock_filter #(
        .NUM_LANES (NUM_LANES)
    ) u_clock_filter (
        .core_clk              (core_clk),
        .core_rst_n            (core_rst_sync_n),
        .test_mode             (test_mode),
        .epoch_strobe          (epoch_strobe),
        .walk_busy             (walk_busy),
        .latched_code_phase    (latched_code_phase),
        .latched_carrier_phase (latched_carrier_phase),
        .latched_code_rate     (latched_code_rate),
        .latched_carrier_rate  (latched_carrier_rate),
        .latched_behind        (latched_behind),
        .latched_usable        (latched_usable),
        .tod_sec               (tod_sec),
        .tod_ns                (tod_ns),
        .epoch_len             (epoch_len),
        .pred_phase            (pred_phase),
        .pred_rate             (pred_rate),
        .pred_ref_sec          (pred_ref_sec),
        .pred_ref_ns           (pred_ref_ns),
        .min_channels          (min_channels),
        .gate_base             (gate_base),
        .gate_step             (gate_step),
        .gate_max              (gate_max),
        .kp_shift              (kp_shift),
        .ki_shift              (ki_shift),
        .reseed_pending        (reseed_pending),
        .reseed_taken          (reseed_taken),
        .steer_load            (steer_load),
        .steer_value           (steer_value),
        .integrator            (integrator),
        .centre                (centre),
        .gate                  (gate),
        .mean                  (mean),
        .epoch_count           (epoch_count),
        .hist_index            (hist_index),
        .hold_count            (hold_count),
        .holdover              (holdover),
        .accepted_count        (accepted_count),
        .residual              (residual),
        .walk_done             (walk_done),
        .holdover_enter        (holdover_enter),
        .holdover_exit         (holdover_exit),
        .history_write         (history_write),
        .history_addr          (history_addr),
        .history_data          (history_data),
        .log_write             (log_write),
        .log_addr              (log_addr),
        .log_data              (log_data)
    );

    // Time scale
    time_scale u_time_scale (
        .core_clk    (core_clk),
        .core_rst_n  (core_rst_sync_n),
        .tod_load    (tod_load),
        .tod_set_sec (tod_load_sec),
        .tod_set_ns  (tod_load_ns),
        .steer_load  (steer_load),
        .steer_value (steer_value),
        .tod_sec     (tod_sec),
        .tod_ns      (tod_ns),
        .steer       (steer),
        .ts_tod      (ts_tod),
        .ts_pps      (ts_pps),
        .ts_steer    (ts_steer)
    );

    // Measurement history and holdover log
    meas_store u_meas_store (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_sync_n),
        .history_write (history_write),
        .history_addr  (history_addr),
        .history_data  (history_data),
        .log_write     (log_write),
        .log_addr      (log_addr),
        .log_data      (log_data),
        .read_request  (store_read_request),
        .read_log      (store_read_log),
        .read_entry    (store_read_entry),
        .read_done     (store_read_done),
        .read_data     (store_read_data)
    );

    // Register map
    core_regs #(
        .NUM_LANES (NUM_LANES)
    ) u_core_regs (
        .core_clk            (core_clk),
        .core_rst_n          (core_rst_sync_n),
        .test_mode           (test_mode),
        .write_request       (write_request),
        .write_addr          (write_addr),
        .write_data          (write_data),
        .write_strobe        (write_strobe),
        .read_request        (read_request),
        .read_addr           (read_addr),
        .read_done           (read_done),
        .read_data           (read_data),
        .core_up             (core_up),
        .irq_level           (core_irq),
        .epoch_len           (epoch_len),
        .chan_enable         (chan_enable),
        .carrier_rate        (carrier_rate),
        .code_rate           (code_rate),
        .code_start          (code_start),
        .restart_request     (restart_request),
        .valid_set           (valid_set),
        .counter_clear       (counter_clear),
        .chan_valid          (chan_valid),
        .restart_busy        (restart_busy),
        .underrun_event      (underrun_event),
        .dump                (dump),
        .dump_event          (dump_event),
        .ring_overflow_event (ring_overflow_event),
        .smp_lost_event      (smp_lost_event),
        .link_ready          (link_ready),
        .ks_dropped          (ks_dropped),
        .ring_peak           (ring_peak),
        .busy_cycles         (busy_cycles),
        .wait_cycles         (wait_cycles),
        .samples             (samples),
        .pred_phase          (pred_phase),
        .pred_rate           (pred_rate),
        .pred_ref_sec        (pred_ref_sec),
        .pred_ref_ns         (pred_ref_ns),
        .min_channels        (min_channels),
        .gate_base           (gate_base),
        .gate_step           (gate_step),
        .gate_max            (gate_max),
        .kp_shift            (kp_shift),
        .ki_shift            (ki_shift),
        .reseed_pending      (reseed_pending),
        .reseed_taken        (reseed_taken),
        .integrator          (integrator),
        .centre              (centre),
        .gate                (gate),
        .mean                (mean),
        .epoch_count         (epoch_count),
        .hist_index          (hist_index),
        .hold_count          (hold_count),
        .holdover            (holdover),
        .accepted_count      (accepted_count),
        .residual            (residual),
        .walk_done           (walk_done),
        .holdover_enter      (holdover_enter),
        .holdover_exit       (holdover_exit),
        .tod_load            (tod_load),
        .tod_load_sec        (tod_load_sec),
        .tod_load_ns         (tod_load_ns),
        .tod_sec             (tod_sec),
        .tod_ns              (tod_ns),
        .steer               (steer),
        .store_read_request  (store_read_request),
        .store_read_log      (store_read_log),
        .store_read_entry    (store_read_entry),
        .store_read_done     (store_read_done),
        .store_read_data     (store_read_data)
    );

    // AXI4-Lite slave
    reg_axi #(
        .NUM_LANES (NUM_LANES)
    ) u_reg_axi (
        .bus_clk       (bus_clk),
        .bus_rst_n     (bus_rst_sync_n),
        .core_rst_n    (core_rst_n),
        .test_mode     (test_mode),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .irq           (irq),
        .core_up       (core_up),
        .core_irq      (core_irq),
        .write_request (write_request),
        .write_addr    (write_addr),
        .write_data    (write_data),
        .write_strobe  (write_strobe),
        .read_request  (read_request),
        .read_addr     (read_addr),
        .read_done     (read_done),
        .read_data     (read_data)
    );

    // Scan chains are stitched in the flow
    assign scan_out = 8'd0;
    assign unused_scan = scan_en ^ (^scan_in);

endmodule
