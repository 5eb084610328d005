// Scan shift through every chain of the arran_ttr gate netlist

`timescale 1ns/10ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int MAX_BITS = 8192;
    localparam real TEST_PERIOD = 40.0;

    // Ports

    logic        test_clk = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    arran_ttr dut (
        .core_clk      (test_clk),
        .bus_clk       (test_clk),
        .smp_clk       (test_clk),
        .sec_clk       (test_clk),
        .core_rst_n    (1'b1),
        .bus_rst_n     (1'b1),
        .smp_rst_n     (1'b1),
        .sec_rst_n     (1'b1),
        .scan_en       (1'b1),
        .test_mode     (1'b1),
        .scan_in       (scan_in),
        .scan_out      (scan_out),
        .s_axi_awaddr  (14'd0),
        .s_axi_awvalid (1'b0),
        .s_axi_awready (),
        .s_axi_wdata   (32'd0),
        .s_axi_wstrb   (4'd0),
        .s_axi_wvalid  (1'b0),
        .s_axi_wready  (),
        .s_axi_bresp   (),
        .s_axi_bvalid  (),
        .s_axi_bready  (1'b0),
        .s_axi_araddr  (14'd0),
        .s_axi_arvalid (1'b0),
        .s_axi_arready (),
        .s_axi_rdata   (),
        .s_axi_rresp   (),
        .s_axi_rvalid  (),
        .s_axi_rready  (1'b0),
        .irq           (),
        .smp_i         (2'd0),
        .smp_q         (2'd0),
        .ks_valid      (1'b0),
        .ks_chan       (4'd0),
        .ks_data       (32'd0),
        .ks_ready      (),
        .ks_room       (),
        .ts_tod        (),
        .ts_pps        (),
        .ts_steer      ()
    );

    // Chain lengths from the netlist trace

    int length [CHAINS];
    int window = 256;
    int cycles;

    // Pattern, one 32-bit LFSR per chain

    logic [31:0] lfsr [CHAINS];
    logic        sent [CHAINS][MAX_BITS];
    int          errors [CHAINS];
    int          unknown [CHAINS];
    int          checked [CHAINS];
    string       first_error [CHAINS];

    function automatic logic [31:0] lfsr_next(logic [31:0] state);
        return {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    endfunction

    initial begin
        int longest;
        int value;

        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", c), value))
                value = 0;
            length[c] = value;
            longest = (length[c] > longest) ? length[c] : longest;
            lfsr[c] = 32'h1234_5678 ^ (32'h9E37_79B9 * (c + 1));
            errors[c] = 0;
            unknown[c] = 0;
            checked[c] = 0;
            first_error[c] = "";
        end
        void'($value$plusargs("window=%d", window));
        cycles = longest + window;
        if (cycles > MAX_BITS) begin
            $display("SHIFT error: %0d cycles exceed the bench's %0d", cycles, MAX_BITS);
            $finish;
        end
        $display("SHIFT start: %0d cycles of %0.1f ns, longest chain %0d", cycles, TEST_PERIOD, longest);

        // Shift: drive and sample with the clock low, then one rising edge
        for (int cycle = 0; cycle < cycles; cycle++) begin
            for (int c = 0; c < CHAINS; c++) begin
                if (length[c] > 0 && cycle >= length[c]) begin
                    logic expected;
                    expected = sent[c][cycle - length[c]];
                    checked[c]++;
                    if (scan_out[c] !== 1'b0 && scan_out[c] !== 1'b1) begin
                        unknown[c]++;
                        if (first_error[c] == "")
                            first_error[c] = $sformatf("cycle %0d gave %b for bit %0d", cycle, scan_out[c],
                                                       cycle - length[c]);
                    end else if (scan_out[c] !== expected) begin
                        errors[c]++;
                        if (first_error[c] == "")
                            first_error[c] = $sformatf("cycle %0d gave %b for bit %0d (%b)", cycle, scan_out[c],
                                                       cycle - length[c], expected);
                    end
                end
                sent[c][cycle] = lfsr[c][0];
                scan_in[c] = lfsr[c][0];
                lfsr[c] = lfsr_next(lfsr[c]);
            end
            #(TEST_PERIOD / 4.0);
            test_clk = 1'b1;
            #(TEST_PERIOD / 2.0);
            test_clk = 1'b0;
            #(TEST_PERIOD / 4.0);
        end

        // Verdict per chain
        for (int c = 0; c < CHAINS; c++) begin
            if (length[c] == 0)
                $display("SHIFT chain %0d FAIL not shifted, since the trace did not reach its scan_out", c);
            else if (errors[c] == 0 && unknown[c] == 0 && checked[c] == cycles - length[c])
                $display("SHIFT chain %0d PASS %0d bits after %0d cycles", c, checked[c], length[c]);
            else
                $display("SHIFT chain %0d FAIL %0d wrong and %0d unknown of %0d bits, first at %s", c, errors[c],
                         unknown[c], checked[c], first_error[c]);
        end
        $display("SHIFT done");
        $finish;
    end

endmodule
