module csr_block (
    input             clk,
    input             rst,

    input             req,
    input             write,
    input      [12:0] addr,
    input      [31:0] wdata,
    output reg        ack,
    output reg [31:0] rdata,
    output reg        err,

    output reg [7:0]  cfg_en,
    output reg [39:0] cfg_k1,
    output reg [23:0] cfg_cm,
    output reg [7:0]  fn_load,
    output reg [3:0]  fn_value,
    input      [31:0] fn_count,

    output reg        prof_req,
    output            prof_we,
    output     [8:0]  prof_addr,
    output     [63:0] prof_wdata,
    input             prof_ack,
    input      [63:0] prof_rdata,

    input             ev_sym_drop,
    input             ev_frame_drop,
    input             ev_desc_discard,
    input             ev_ctx_drop,
    input             ev_codeword,
    input             ev_corrected,
    input             ev_uncorrectable,

    input      [6:0]  free_pages,
    input      [4:0]  queued,
    input             draining,
    input      [15:0] perf_drain,
    input             perf_drain_valid,
    input      [15:0] perf_boundary,
    input             perf_boundary_valid,
    input      [15:0] perf_rs_latency,
    input             perf_rs_latency_valid,

    output reg        irq_level
);

    // address decode
    wire       access = req & ~ack & ~prof_req;
    wire       wr = access & write;
    wire       chan_sel = (addr[12:5] == 8'h08) & (addr[1:0] == 2'd0);
    wire       prof_sel = addr[12] & (addr[1:0] == 2'd0);
    wire [2:0] chan = addr[4:2];
    wire       prof_hi = addr[2];
    wire       cnt_sel = (addr[12:6] == 7'd0) & (addr[1:0] == 2'd0) & (addr[5:2] >= 4'd4) & (addr[5:2] <= 4'd9);
    wire [3:0] cnt_index = addr[5:2] - 4'd4;
    wire       perf_sel = (addr[12:4] == 9'h003) & (addr[1:0] == 2'd0) & (addr[3:2] != 2'd3);
    wire [1:0] perf_index = addr[3:2];
    wire       status_sel = addr == 13'h004;
    wire       irq_status_sel = addr == 13'h008;
    wire       irq_enable_sel = addr == 13'h00c;

    // a PROFILE_LO write only fills the staging register; every other
    // profile access goes to the table through the sequencer.
    wire prof_stage = ~rst & access & prof_sel & write & ~prof_hi;
    wire prof_start = access & prof_sel & ~(write & ~prof_hi);

    // counters and maxima
    reg [95:0] counts;
    reg [47:0] maxima;
    reg [4:0]  irq_status;
    reg [4:0]  irq_enable;
    reg [31:0] staged;

    wire [5:0] count_events = {
        ev_codeword & ev_uncorrectable,
        ev_codeword & ev_corrected,
        ev_codeword,
        ev_desc_discard,
        ev_frame_drop,
        ev_sym_drop
    };

    wire [47:0] samples = {perf_boundary, perf_rs_latency, perf_drain};
    wire [2:0]  sample_valid = {perf_boundary_valid, perf_rs_latency_valid, perf_drain_valid};

    wire [5:0] cnt_clear = (wr & cnt_sel) ? (6'd1 << cnt_index) : 6'd0;
    wire [2:0] perf_clear = (wr & perf_sel) ? (3'd1 << perf_index) : 3'd0;

    genvar g;

    generate
        for (g = 0; g < 6; g = g + 1) begin : g_count
            always @(posedge clk) begin
                if (rst | cnt_clear[g])
                    counts[16*g +: 16] <= 16'd0;
                else if (count_events[g] & (counts[16*g +: 16] != 16'hffff))
                    counts[16*g +: 16] <= counts[16*g +: 16] + 16'd1;
            end
        end

        for (g = 0; g < 3; g = g + 1) begin : g_max
            always @(posedge clk) begin
                if (rst | perf_clear[g])
                    maxima[16*g +: 16] <= 16'd0;
                else if (sample_valid[g] & (samples[16*g +: 16] > maxima[16*g +: 16]))
                    maxima[16*g +: 16] <= samples[16*g +: 16];
            end
        end
    endgenerate

    // interrupt status
    wire [4:0] irq_set = {
        ev_ctx_drop,
        ev_codeword & ev_uncorrectable,
        ev_desc_discard,
        ev_sym_drop,
        ev_frame_drop
    };

    wire [4:0] irq_clear = (wr & irq_status_sel) ? wdata[4:0] : 5'd0;

    always @(posedge clk) begin
        if (rst) begin
            irq_status <= 5'd0;
            irq_enable <= 5'd0;
            irq_level <= 1'b0;
        end else begin
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            if (wr & irq_enable_sel)
                irq_enable <= wdata[4:0];
            irq_level <= |(irq_status & irq_enable);
        end
    end

        // channel settings
    // each channel's field is written under a constant index, since some
    // simulators misread a variable part-select on the left of an assignment
    integer channel;

    always @(posedge clk) begin
        if (rst) begin
            cfg_en <= 8'd0;
            cfg_k1 <= 40'd0;
            cfg_cm <= 24'd0;
            fn_load <= 8'd0;
            fn_value <= 4'd0;
        end else begin
            fn_load <= 8'd0;
                        if (wr & chan_sel) begin
                for (channel = 0; channel < 8; channel = channel + 1) begin
                    if (chan == channel) begin
                        cfg_en[channel] <= wdata[0];
                        cfg_k1[5*channel +: 5] <= wdata[5:1];
                        cfg_cm[3*channel +: 3] <= wdata[8:6];
                        fn_load[channel] <= 1'b1;
                    end
                end
                fn_value <= wdata[15:12];
            end
        end
    end

    // profile port
    always @(posedge clk) begin
        if (rst)
            prof_req <= 1'b0;
        else if (prof_start)
            prof_req <= 1'b1;
        else if (prof_ack)
            prof_req <= 1'b0;
    end

    // the bridge holds the access fields until the answer
    assign prof_we = write;
    assign prof_addr = addr[11:3];
    assign prof_wdata = {wdata, staged};

    always @(posedge clk) begin
        if (prof_stage)
            staged <= wdata;
    end

    // read data
    reg        listed;
    reg [31:0] read_value;

    always @(*) begin
        listed = 1'b1;
        read_value = 32'd0;
        if (status_sel)
            read_value = {15'd0, draining, 3'd0, queued, 1'b0, free_pages};
        else if (irq_status_sel)
            read_value = {27'd0, irq_status};
        else if (irq_enable_sel)
            read_value = {27'd0, irq_enable};
        else if (cnt_sel)
            read_value = {16'd0, counts[16*cnt_index +: 16]};
        else if (perf_sel)
            read_value = {16'd0, maxima[16*perf_index +: 16]};
        else if (chan_sel)
            read_value = {16'd0, fn_count[4*chan +: 4], 3'd0, cfg_cm[3*chan +: 3], cfg_k1[5*chan +: 5], cfg_en[chan]};
        else if (~prof_sel)
            listed = 1'b0;
    end

    // answer
    // a table access that ends in the first cycle of a core reset is still
    // answered, since the table keeps what was written.
    always @(posedge clk) begin
        ack <= (~rst & access & ~prof_start) | (prof_req & prof_ack);
    end

    // the result holds until the next access
    always @(posedge clk) begin
        if (access) begin
            rdata <= read_value;
            err <= ~listed;
        end else if (prof_req & prof_ack) begin
            rdata <= prof_hi ? prof_rdata[63:32] : prof_rdata[31:0];
        end
    end

endmodule
