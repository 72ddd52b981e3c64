`timescale 1ns/1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam realtime PERIOD = 40.0;

    logic        clock = 1'b0;
    logic [7:0]  scan_in = '0;
    wire  [7:0]  scan_out;

    int          length [CHAINS];
    bit          inverted [CHAINS];
    int          longest;
    int          shifts;
    bit          pattern [CHAINS][$];
    int          errors = 0;
    int          compared [CHAINS];

    always #(PERIOD / 2) clock = ~clock;

    // clk and pclk share one waveform in shift, so the lockup latches hold across the crossing
    scdma_fec u_dut (
        .clk               (clock),
        .rst_n             (1'b1),
        .pclk              (clock),
        .presetn           (1'b1),
        .sym_valid         (1'b0),
        .sym_ready         (),
        .sym_i             (8'd0),
        .sym_q             (8'd0),
        .sym_chan          (3'd0),
        .sym_code          (7'd0),
        .sym_si            (5'd0),
        .desc_req_valid    (),
        .desc_req_ready    (1'b0),
        .desc_req_chan     (),
        .desc_req_frame    (),
        .desc_valid        (1'b0),
        .desc_ready        (),
        .desc_data         (32'd0),
        .out_valid         (),
        .out_ready         (1'b0),
        .out_data          (),
        .out_chan          (),
        .out_last          (),
        .out_burst_end     (),
        .out_corrected     (),
        .out_uncorrectable (),
        .apb_psel          (1'b0),
        .apb_penable       (1'b0),
        .apb_pwrite        (1'b0),
        .apb_paddr         (13'd0),
        .apb_pwdata        (32'd0),
        .apb_pstrb         (4'd0),
        .apb_pprot         (3'd0),
        .apb_prdata        (),
        .apb_pready        (),
        .apb_pslverr       (),
        .irq               (),
        .scan_en           (1'b1),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // chain lengths as counted in the netlist
    initial begin
        longest = 0;
        for (int c = 0; c < CHAINS; c++) begin
            int flag;
            if (!$value$plusargs($sformatf("length%0d=%%d", c), length[c]) || length[c] < 1)
                $fatal(1, "no length for chain %0d", c);
            flag = 0;
            void'($value$plusargs($sformatf("inverted%0d=%%d", c), flag));
            inverted[c] = flag[0];
            longest = (length[c] > longest) ? length[c] : longest;
        end
    end

    // a different pseudo-random sequence for each chain
    function automatic void make_patterns(int count);
        for (int c = 0; c < CHAINS; c++) begin
            logic [31:0] state = 32'h9e3779b9 * (c + 1) ^ 32'h5bd1e995;
            pattern[c] = {};
            for (int n = 0; n < count; n++) begin
                state ^= state << 13;
                state ^= state >> 17;
                state ^= state << 5;
                pattern[c].push_back(state[31]);
            end
        end
    endfunction

    // drive on the falling edge, compare what the last rising edge shifted out
    initial begin
        $timeformat(-9, 2, " ns", 12);
        #1;
        shifts = 2 * longest + 16;
        make_patterns(shifts);
        foreach (compared[c])
            compared[c] = 0;
        $display("shifting %0d bits through chains of %0d to %0d flops", shifts, length.min()[0], longest);

        @(negedge clock);
        for (int n = 0; n < shifts; n++) begin
            for (int c = 0; c < CHAINS; c++) begin
                if (n >= length[c]) begin
                    logic expected;
                    expected = pattern[c][n - length[c]] ^ inverted[c];
                    if (scan_out[c] !== expected) begin
                        errors++;
                        if (errors <= 20)
                            $display("%t chain %0d shift %0d: scan_out %b, expected %b", $realtime, c, n, scan_out[c], expected);
                    end
                    compared[c]++;
                end
            end
            for (int c = 0; c < CHAINS; c++)
                scan_in[c] = pattern[c][n];
            @(negedge clock);
        end

        for (int c = 0; c < CHAINS; c++)
            $display("chain %0d: %0d flops, %0d bits compared", c, length[c], compared[c]);
        if (errors != 0)
            $fatal(1, "SCAN FAIL: %0d mismatches", errors);
        $display("SCAN PASS");
        $finish;
    end

endmodule
