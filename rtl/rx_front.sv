// Receiver front end: sample capture and ring, reader, correlator lanes,
// keystream link and buffers, and the epoch strobe. It latches every
// channel's measurement on the strobe and holds it for the clock filter.

module rx_front #(
    parameter int NUM_LANES = 4,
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

endmodule
