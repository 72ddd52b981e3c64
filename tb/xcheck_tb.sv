`timescale 1ns/1ps

module xcheck_tb;

    localparam realtime CLK_PERIOD = 9.43;
    localparam realtime PCLK_PERIOD = 20.0;
    localparam realtime PCLK_OFFSET = 3.7;
    localparam int RESET_CYCLES = 8;
    localparam int RUN_CYCLES = 400;

    logic clk = 1'b0;
    logic pclk = 1'b0;
    logic rst_n = 1'b0;
    logic presetn = 1'b0;

    wire        sym_ready;
    wire        desc_req_valid;
    wire        desc_ready;
    wire        out_valid;
    wire        out_last;
    wire        out_burst_end;
    wire        out_uncorrectable;
    wire        apb_pready;
    wire        apb_pslverr;
    wire        irq;

    int clk_edges = 0;
    int pclk_edges = 0;
    int unknown [string];
    realtime first_unknown [string];
    int core_samples = 0;
    int apb_samples = 0;

    always #(CLK_PERIOD / 2) clk = ~clk;

    initial begin
        #(PCLK_OFFSET);
        forever #(PCLK_PERIOD / 2) pclk = ~pclk;
    end

    scdma_fec u_dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .pclk              (pclk),
        .presetn           (presetn),
        .sym_valid         (1'b0),
        .sym_ready         (sym_ready),
        .sym_i             (8'd0),
        .sym_q             (8'd0),
        .sym_chan          (3'd0),
        .sym_code          (7'd0),
        .sym_si            (5'd0),
        .desc_req_valid    (desc_req_valid),
        .desc_req_ready    (1'b1),
        .desc_req_chan     (),
        .desc_req_frame    (),
        .desc_valid        (1'b0),
        .desc_ready        (desc_ready),
        .desc_data         (32'd0),
        .out_valid         (out_valid),
        .out_ready         (1'b1),
        .out_data          (),
        .out_chan          (),
        .out_last          (out_last),
        .out_burst_end     (out_burst_end),
        .out_corrected     (),
        .out_uncorrectable (out_uncorrectable),
        .apb_psel          (1'b0),
        .apb_penable       (1'b0),
        .apb_pwrite        (1'b0),
        .apb_paddr         (13'd0),
        .apb_pwdata        (32'd0),
        .apb_pstrb         (4'd0),
        .apb_pprot         (3'd0),
        .apb_prdata        (),
        .apb_pready        (apb_pready),
        .apb_pslverr       (apb_pslverr),
        .irq               (irq),
        .scan_en           (1'b0),
        .scan_in           (8'd0),
        .scan_out          ()
    );

    // each reset acts on the third rising edge of its clock, two for the synchronizer and one for the registers
    always @(posedge clk)
        clk_edges <= clk_edges + 1;

    always @(posedge pclk)
        pclk_edges <= pclk_edges + 1;

    task automatic report(string name, logic value);
        if ($isunknown(value)) begin
            if (!unknown.exists(name)) begin
                unknown[name] = 0;
                first_unknown[name] = $realtime;
            end
            unknown[name]++;
        end
    endtask

    // core outputs
    always @(negedge clk) begin
        if (clk_edges >= 3) begin
            report("sym_ready", sym_ready);
            report("desc_ready", desc_ready);
            report("desc_req_valid", desc_req_valid);
            report("out_valid", out_valid);
            report("out_last", out_last);
            report("out_burst_end", out_burst_end);
            report("out_uncorrectable", out_uncorrectable);
            core_samples++;
        end
    end

    // apb outputs
    always @(negedge pclk) begin
        if (pclk_edges >= 3) begin
            report("apb_pready", apb_pready);
            report("apb_pslverr", apb_pslverr);
            report("irq", irq);
            apb_samples++;
        end
    end

    initial begin
        $timeformat(-9, 2, " ns", 12);
        fork
            begin
                repeat (RESET_CYCLES) @(negedge clk);
                rst_n = 1'b1;
            end
            begin
                repeat (RESET_CYCLES) @(negedge pclk);
                presetn = 1'b1;
            end
        join
        repeat (RUN_CYCLES) @(negedge clk);

        $display("%0d core and %0d apb samples", core_samples, apb_samples);
        foreach (unknown[name])
            $display("%s unknown in %0d samples, first at %t", name, unknown[name], first_unknown[name]);
        if (unknown.size() != 0)
            $fatal(1, "XCHECK FAIL: %0d outputs unknown after reset", unknown.size());
        $display("XCHECK PASS");
        $finish;
    end

endmodule
