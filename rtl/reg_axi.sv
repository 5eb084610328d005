// AXI4-Lite slave on bus_clk. It holds one read address, one write address
// and one write data word, and runs one transfer at a time into the core
// domain, a held read ahead of a complete write. A write goes over as a
// request held for one bus cycle, and a read request is held until the core
// answers. Ready outputs stay low while either domain is in reset.

module reg_axi #(
    parameter int NUM_LANES = 3
) (
    input  logic        bus_clk,
    input  logic        bus_rst_n,
    input  logic        core_rst_n,
    input  logic        test_mode,

    // AXI4-Lite
    input  logic [13:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [13:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic        irq,

    // Core side
    input  logic        core_up,
    input  logic        core_irq,
    output logic        write_request,
    output logic [13:2] write_addr,
    output logic [31:0] write_data,
    output logic [3:0]  write_strobe,
    output logic        read_request,
    output logic [13:2] read_addr,
    input  logic        read_done,
    input  logic [31:0] read_data
);

    localparam int NUM_CHANNELS = 3 * NUM_LANES;
    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;

    // Words of the global block that hold a register
    localparam logic [63:0] GLOBAL_WORDS = 64'h0000_000F_FF7F_7FFF;

    // Words of a channel block that hold a register
    localparam logic [15:0] CHANNEL_WORDS = 16'h7F77;

    function automatic logic mapped(input logic [13:2] address);
        if (address[13:12] == 2'b01) begin
            return 1'b1;
        end
        if (address[13:10] == 4'd1) begin
            return (address[9:6] < 4'(NUM_CHANNELS)) & CHANNEL_WORDS[address[5:2]];
        end
        if (address[13:8] == 6'd0) begin
            return GLOBAL_WORDS[address[7:2]];
        end
        return 1'b0;
    endfunction

    typedef enum logic [2:0] {
        IDLE,
        READ_WAIT,
        READ_RESPONSE,
        WRITE_ISSUE,
        WRITE_RESPONSE
    } state_t;

    state_t      state;
    logic        core_up_sync;
    logic        read_held;
    logic        write_addr_held;
    logic        write_data_held;
    logic        read_held_next;
    logic        write_addr_held_next;
    logic        write_data_held_next;
    logic        read_finish;
    logic        write_finish;
    logic        core_alive;
    logic        arready_held;
    logic        awready_held;
    logic        wready_held;
    logic [1:0]  unused_address_bits;

    // The raw core reset clears the ready outputs at once, before the core's own state reaches this side
    reset_synchroniser u_core_reset (
        .clk        (bus_clk),
        .rst_n      (core_rst_n),
        .test_mode  (test_mode),
        .rst_sync_n (core_alive)
    );

    assign s_axi_arready = arready_held & core_alive;
    assign s_axi_awready = awready_held & core_alive;
    assign s_axi_wready  = wready_held & core_alive;

    // The core's reset is asserted asynchronously, so its state is synchronised here
    synchroniser #(
        .WIDTH (1)
    ) u_core_up (
        .clk   (bus_clk),
        .rst_n (bus_rst_n),
        .d     (core_up),
        .q     (core_up_sync)
    );

    // Address and data holding
    assign read_finish = (state == READ_RESPONSE) & s_axi_rready;
    assign write_finish = (state == WRITE_RESPONSE) & s_axi_bready;
    assign read_held_next = (read_held & ~read_finish) | (s_axi_arvalid & s_axi_arready);
    assign write_addr_held_next = (write_addr_held & ~write_finish) | (s_axi_awvalid & s_axi_awready);
    assign write_data_held_next = (write_data_held & ~write_finish) | (s_axi_wvalid & s_axi_wready);

    always_ff @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            read_held       <= 1'b0;
            write_addr_held <= 1'b0;
            write_data_held <= 1'b0;
            read_addr       <= '0;
            write_addr      <= '0;
            write_data      <= '0;
            write_strobe    <= '0;
            arready_held    <= 1'b0;
            awready_held    <= 1'b0;
            wready_held     <= 1'b0;
        end else begin
            read_held       <= read_held_next;
            write_addr_held <= write_addr_held_next;
            write_data_held <= write_data_held_next;
            arready_held    <= core_up_sync & ~read_held_next;
            awready_held    <= core_up_sync & ~write_addr_held_next;
            wready_held     <= core_up_sync & ~write_data_held_next;
            if (s_axi_arvalid & s_axi_arready) begin
                read_addr <= s_axi_araddr[13:2];
            end
            if (s_axi_awvalid & s_axi_awready) begin
                write_addr <= s_axi_awaddr[13:2];
            end
            if (s_axi_wvalid & s_axi_wready) begin
                write_data   <= s_axi_wdata;
                write_strobe <= s_axi_wstrb;
            end
        end
    end

    // Byte lanes come from the strobes, so the low address bits are not used
    assign unused_address_bits = s_axi_awaddr[1:0] ^ s_axi_araddr[1:0];

    // Transfers into the core
    always_ff @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            state         <= IDLE;
            read_request  <= 1'b0;
            write_request <= 1'b0;
            s_axi_rvalid  <= 1'b0;
            s_axi_rdata   <= '0;
            s_axi_rresp   <= RESP_OKAY;
            s_axi_bvalid  <= 1'b0;
            s_axi_bresp   <= RESP_OKAY;
        end else begin
            case (state)
                IDLE: begin
                    if (read_held) begin
                        if (core_up_sync & mapped(read_addr)) begin
                            read_request <= 1'b1;
                            state        <= READ_WAIT;
                        end else begin
                            s_axi_rvalid <= 1'b1;
                            s_axi_rdata  <= '0;
                            s_axi_rresp  <= RESP_SLVERR;
                            state        <= READ_RESPONSE;
                        end
                    end else if (write_addr_held & write_data_held) begin
                        if (core_up_sync & mapped(write_addr)) begin
                            write_request <= 1'b1;
                            state         <= WRITE_ISSUE;
                        end else begin
                            s_axi_bvalid <= 1'b1;
                            s_axi_bresp  <= RESP_SLVERR;
                            state        <= WRITE_RESPONSE;
                        end
                    end
                end
                READ_WAIT: begin
                    if (read_done) begin
                        read_request <= 1'b0;
                        s_axi_rvalid <= 1'b1;
                        s_axi_rdata  <= read_data;
                        s_axi_rresp  <= RESP_OKAY;
                        state        <= READ_RESPONSE;
                    end else if (!core_up_sync) begin
                        read_request <= 1'b0;
                        s_axi_rvalid <= 1'b1;
                        s_axi_rdata  <= '0;
                        s_axi_rresp  <= RESP_SLVERR;
                        state        <= READ_RESPONSE;
                    end
                end
                READ_RESPONSE: begin
                    if (s_axi_rready) begin
                        s_axi_rvalid <= 1'b0;
                        state        <= IDLE;
                    end
                end
                WRITE_ISSUE: begin
                    write_request <= 1'b0;
                    s_axi_bvalid  <= 1'b1;
                    s_axi_bresp   <= RESP_OKAY;
                    state         <= WRITE_RESPONSE;
                end
                WRITE_RESPONSE: begin
                    if (s_axi_bready) begin
                        s_axi_bvalid <= 1'b0;
                        state        <= IDLE;
                    end
                end
                default: begin
                    state <= IDLE;
                end
            endcase
        end
    end

    // Interrupt level
    always_ff @(posedge bus_clk or negedge bus_rst_n) begin
        if (!bus_rst_n) begin
            irq <= 1'b0;
        end else begin
            irq <= core_irq;
        end
    end

endmodule
