// Control outputs of arran_ttr after a reset of every domain, in four-state simulation

`timescale 1ns/1ps

`ifndef KS_ROOM_WIDTH
`define KS_ROOM_WIDTH 9
`endif

module four_state_tb;

    localparam real CORE_PERIOD = 7.2727;
    localparam real SMP_PERIOD = 24.4379;
    localparam real SEC_PERIOD = 20.0;
    localparam real RESET_START = 50.0;
    localparam int OUTPUTS = 14;

    // Ports

    logic        core_clk = 1'b0;
    logic        bus_clk = 1'b0;
    logic        smp_clk = 1'b0;
    logic        sec_clk = 1'b0;
    logic        core_rst_n = 1'b1;
    logic        bus_rst_n = 1'b1;
    logic        smp_rst_n = 1'b1;
    logic        sec_rst_n = 1'b1;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire  [1:0]  s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire  [31:0] s_axi_rdata;
    wire  [1:0]  s_axi_rresp;
    wire         s_axi_rvalid;
    wire         irq;
    wire         ks_ready;
    wire  [`KS_ROOM_WIDTH-1:0] ks_room;
    wire  [63:0] ts_tod;
    wire         ts_pps;
    wire         ts_steer;
    wire  [7:0]  scan_out;

    arran_ttr dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .bus_clk       (bus_clk),
        .bus_rst_n     (bus_rst_n),
        .s_axi_awaddr  (14'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (14'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (1'b0),
        .irq           (irq),
        .smp_clk       (smp_clk),
        .smp_rst_n     (smp_rst_n),
        .smp_i         (2'd0),
        .smp_q         (2'd0),
        .sec_clk       (sec_clk),
        .sec_rst_n     (sec_rst_n),
        .ks_valid      (1'b0),
        .ks_chan       (4'd0),
        .ks_data       (32'd0),
        .ks_ready      (ks_ready),
        .ks_room       (ks_room),
        .ts_tod        (ts_tod),
        .ts_pps        (ts_pps),
        .ts_steer      (ts_steer),
        .scan_en       (1'b0),
        .test_mode     (1'b0),
        .scan_in       (8'd0),
        .scan_out      (scan_out)
    );

    // Clocks, bus_clk at half the core rate with rising edges aligned

    initial begin
        #0.5;
        forever begin
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b1;
            bus_clk = ~bus_clk;
            #(CORE_PERIOD / 2.0);
            core_clk = 1'b0;
        end
    end

    initial begin
        #1.3;
        forever #(SMP_PERIOD / 2.0) smp_clk = ~smp_clk;
    end

    initial begin
        #2.1;
        forever #(SEC_PERIOD / 2.0) sec_clk = ~sec_clk;
    end

    // Watched outputs; response fields count only while their valid is high

    string names [OUTPUTS] = '{"ks_ready", "ks_room", "s_axi_awready", "s_axi_wready", "s_axi_bvalid",
                               "s_axi_arready", "s_axi_rvalid", "irq", "ts_pps", "ts_steer", "ts_tod",
                               "s_axi_bresp", "s_axi_rresp", "s_axi_rdata"};
    int widths [OUTPUTS] = '{1, `KS_ROOM_WIDTH, 1, 1, 1, 1, 1, 1, 1, 1, 64, 2, 2, 32};
    wire [OUTPUTS-1:0] known;

    assign known[0] = (^ks_ready) !== 1'bx;
    assign known[1] = (^ks_room) !== 1'bx;
    assign known[2] = (^s_axi_awready) !== 1'bx;
    assign known[3] = (^s_axi_wready) !== 1'bx;
    assign known[4] = (^s_axi_bvalid) !== 1'bx;
    assign known[5] = (^s_axi_arready) !== 1'bx;
    assign known[6] = (^s_axi_rvalid) !== 1'bx;
    assign known[7] = (^irq) !== 1'bx;
    assign known[8] = (^ts_pps) !== 1'bx;
    assign known[9] = (^ts_steer) !== 1'bx;
    assign known[10] = (^ts_tod) !== 1'bx;
    assign known[11] = (s_axi_bvalid !== 1'b1) || ((^s_axi_bresp) !== 1'bx);
    assign known[12] = (s_axi_rvalid !== 1'b1) || ((^s_axi_rresp) !== 1'bx);
    assign known[13] = (s_axi_rvalid !== 1'b1) || ((^s_axi_rdata) !== 1'bx);

    // Unknown spells after the stated point, and when each output last became known

    bit     judging = 1'b0;
    int     unknown_count [OUTPUTS];
    realtime first_unknown [OUTPUTS];
    realtime known_since [OUTPUTS];

    initial begin
        for (int i = 0; i < OUTPUTS; i++) begin
            unknown_count[i] = 0;
            first_unknown[i] = -1.0;
            known_since[i] = -1.0;
        end
    end

    always @(known or judging) begin
        for (int i = 0; i < OUTPUTS; i++) begin
            if (known[i] && known_since[i] < 0.0)
                known_since[i] = $realtime;
            if (!known[i]) begin
                known_since[i] = -1.0;
                if (judging) begin
                    if (unknown_count[i] == 0)
                        first_unknown[i] = $realtime;
                    unknown_count[i]++;
                end
            end
        end
    end

    // Reset of every domain with the clocks running, then idle inputs

    initial begin
        real reset_ns;
        int cycles;
        realtime release_time;
        int failures;

        reset_ns = 200.0;
        cycles = 1000;
        void'($value$plusargs("reset_ns=%f", reset_ns));
        void'($value$plusargs("cycles=%d", cycles));

        #(RESET_START);
        core_rst_n = 1'b0;
        bus_rst_n = 1'b0;
        smp_rst_n = 1'b0;
        sec_rst_n = 1'b0;
        #(reset_ns);
        core_rst_n = 1'b1;
        bus_rst_n = 1'b1;
        smp_rst_n = 1'b1;
        sec_rst_n = 1'b1;
        release_time = $realtime;
        judging = 1'b1;

        repeat (cycles) @(posedge core_clk);
        #(CORE_PERIOD / 2.0);
        judging = 1'b0;

        failures = 0;
        for (int i = 0; i < OUTPUTS; i++) begin
            if (unknown_count[i] == 0 && i >= OUTPUTS - 3) begin
                $display("FOUR STATE output %-14s %2d bits: known whenever its valid was high, PASS", names[i],
                         widths[i]);
            end else if (unknown_count[i] == 0) begin
                $display("FOUR STATE output %-14s %2d bits: known since %9.3f ns, PASS", names[i], widths[i],
                         known_since[i]);
            end else begin
                failures++;
                $display("FOUR STATE output %-14s %2d bits: unknown from %0.3f ns%s, FAIL", names[i], widths[i],
                         first_unknown[i], known[i] ? "" : " to the end");
            end
        end
        $display("FOUR STATE %s: %0d outputs checked from reset release at %0.3f ns (resets %0.1f ns long)",
                 failures == 0 ? "PASS" : "FAIL", OUTPUTS, release_time, reset_ns);
        $display("FOUR STATE over %0d core cycles to %0.3f ns, %0d failing", cycles, $realtime, failures);
        $finish;
    end

endmodule
