// Measurement history and holdover log, each a 256x64 single-port macro.
// The filter's writes always go to the macro in the cycle they arrive, and a
// host read waits for the next cycle its macro is free. Read data is captured
// straight from the macro pins and then selected.

module meas_store (
    input  logic        core_clk,
    input  logic        core_rst_n,

    // Writer
    input  logic        history_write,
    input  logic [7:0]  history_addr,
    input  logic [63:0] history_data,
    input  logic        log_write,
    input  logic [7:0]  log_addr,
    input  logic [63:0] log_data,

    // Host reads
    input  logic        read_request,
    input  logic        read_log,
    input  logic [7:0]  read_entry,
    output logic        read_done,
    output logic [63:0] read_data
);

    logic        pending;
    logic        pending_log;
    logic [7:0]  pending_entry;
    logic        history_read;
    logic        log_read;
    logic        issued;
    logic        issued_log;
    logic        captured_log;
    logic        history_enable;
    logic [7:0]  history_macro_addr;
    logic        log_enable;
    logic [7:0]  log_macro_addr;
    logic [63:0] history_dout;
    logic [63:0] log_dout;
    logic [63:0] history_captured;
    logic [63:0] log_captured;

    // Host read in a free cycle
    assign history_read = pending & ~pending_log & ~history_write;
    assign log_read = pending & pending_log & ~log_write;

    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            pending       <= 1'b0;
            pending_log   <= 1'b0;
            pending_entry <= '0;
            issued        <= 1'b0;
            issued_log    <= 1'b0;
            read_done     <= 1'b0;
            captured_log  <= 1'b0;
        end else begin
            // A new request replaces one still in flight, whose data is then dropped
            if (read_request) begin
                pending       <= 1'b1;
                pending_log   <= read_log;
                pending_entry <= read_entry;
                issued        <= 1'b0;
                read_done     <= 1'b0;
            end else begin
                if (history_read | log_read) begin
                    pending <= 1'b0;
                end
                issued    <= history_read | log_read;
                read_done <= issued;
            end
            issued_log   <= pending_log;
            captured_log <= issued_log;
        end
    end

    // Macro ports
    assign history_enable = history_write | history_read;
    assign history_macro_addr = history_write ? history_addr : pending_entry;
    assign log_enable = log_write | log_read;
    assign log_macro_addr = log_write ? log_addr : pending_entry;

    ram_1p_256x64 u_history (
        .clk        (core_clk),
        .enable     (history_enable),
        .write      (history_write),
        .addr       (history_macro_addr),
        .write_data (history_data),
        .read_data  (history_dout)
    );

    ram_1p_256x64 u_log (
        .clk        (core_clk),
        .enable     (log_enable),
        .write      (log_write),
        .addr       (log_macro_addr),
        .write_data (log_data),
        .read_data  (log_dout)
    );

    // Read capture at the macro pins
    always_ff @(posedge core_clk or negedge core_rst_n) begin
        if (!core_rst_n) begin
            history_captured <= '0;
            log_captured     <= '0;
        end else begin
            history_captured <= history_dout;
            log_captured     <= log_dout;
        end
    end

    assign read_data = captured_log ? log_captured : history_captured;

endmodule
