module frame_pool (
    input              clk,
    input              rst,

    input              wr_valid,
    input      [6:0]   wr_page,
    input      [6:0]   wr_word,
    input      [1:0]   wr_lane,
    input      [15:0]  wr_data,
    output reg         wr_stall,

    output             alloc_avail,
    output     [6:0]   alloc_page,
    input              alloc_take,

    input              done_valid,
    input      [2:0]   done_chan,
    input      [3:0]   done_frame,
    input      [4:0]   done_k1,
    input      [2:0]   done_cm,
    input      [55:0]  done_pages,
    input              done_gap,
    output             done_ready,

    input              rej_valid,
    input      [55:0]  rej_pages,
    input      [3:0]   rej_count,
    input              ret_valid,
    input      [55:0]  ret_pages,
    input      [3:0]   ret_count,

    output             cq_valid,
    output     [2:0]   cq_chan,
    output     [3:0]   cq_frame,
    output     [4:0]   cq_k1,
    output     [2:0]   cq_cm,
    output     [55:0]  cq_pages,
    output             cq_gap,
    output             cq1_valid,
    output     [2:0]   cq1_chan,
    output     [3:0]   cq1_frame,
    input              cq_pop,

    input              dr_valid,
    output             dr_ready,
    input              dr_urgent,
    input              dr_we,
    input      [6:0]   dr_page,
    input      [6:0]   dr_word,
    input      [63:0]  dr_wdata,
    output reg         dr_rvalid,
    output reg [63:0]  dr_rdata,

    output     [9:0]   fb_men,
    output     [9:0]   fb_wen,
    output     [9:0]   fb_ren,
    output     [99:0]  fb_addr,
    output     [639:0] fb_din,
    output     [639:0] fb_bm,
    input      [639:0] fb_dout,

    output reg [6:0]   free_pages,
    output reg [4:0]   queued
);

    // free set, one bit per frame page
    reg [76:0] free;

    wire [79:0] free_all = {3'b000, free};

    // lowest free page
    reg [9:0] group_any;
    reg [3:0] group_low;
    reg [2:0] bit_low;
    integer g;
    integer p;

    always @* begin
        for (g = 0; g < 10; g = g + 1)
            group_any[g] = free_all[g*8 +: 8] != 8'd0;
    end

    always @* begin
        group_low = 4'd0;
        for (g = 9; g >= 0; g = g - 1)
            if (group_any[g])
                group_low = g[3:0];
    end

    wire [7:0] group_bits = free_all[group_low*8 +: 8];

    always @* begin
        bit_low = 3'd0;
        for (p = 7; p >= 0; p = p - 1)
            if (group_bits[p])
                bit_low = p[2:0];
    end

    assign alloc_avail = group_any != 10'd0;
    assign alloc_page = {group_low, bit_low};

    // returns and takes
    function [76:0] page_mask;
        input [55:0] pages;
        input [3:0]  count;
        integer e;
        begin
            page_mask = 77'd0;
            for (e = 0; e < 8; e = e + 1)
                if (e < count)
                    page_mask = page_mask | (77'd1 << pages[e*7 +: 7]);
        end
    endfunction

    wire [76:0] rej_mask = rej_valid ? page_mask(rej_pages, rej_count) : 77'd0;
    wire [76:0] ret_mask = ret_valid ? page_mask(ret_pages, ret_count) : 77'd0;
    wire [76:0] take_mask = {76'd0, alloc_take} << alloc_page;
    wire [6:0]  rej_added = rej_valid ? {3'd0, rej_count} : 7'd0;
    wire [6:0]  ret_added = ret_valid ? {3'd0, ret_count} : 7'd0;

    always @(posedge clk) begin
        if (rst) begin
            free <= {77{1'b1}};
            free_pages <= 7'd77;
        end else begin
            free <= (free & ~take_mask) | rej_mask | ret_mask;
            free_pages <= free_pages + rej_added + ret_added - {6'd0, alloc_take};
        end
    end

    // completion queue
    reg [71:0] cq_mem [0:15];
    reg [3:0]  cq_wp;
    reg [3:0]  cq_rp;

    wire cq_push = done_valid & done_ready;
    wire cq_take = cq_pop & cq_valid;

    always @(posedge clk) begin
        if (cq_push)
            cq_mem[cq_wp] <= {done_gap, done_chan, done_frame, done_k1, done_cm, done_pages};
    end

    always @(posedge clk) begin
        if (rst) begin
            cq_wp <= 4'd0;
            cq_rp <= 4'd0;
            queued <= 5'd0;
        end else begin
            if (cq_push)
                cq_wp <= cq_wp + 4'd1;
            if (cq_take)
                cq_rp <= cq_rp + 4'd1;
            queued <= queued + {4'd0, cq_push} - {4'd0, cq_take};
        end
    end

    wire [71:0] cq_head = cq_mem[cq_rp];
    wire [3:0]  cq_rp_next = cq_rp + 4'd1;
    wire [6:0]  cq_next = cq_mem[cq_rp_next][70:64];

    assign done_ready = ~queued[4];
    assign cq_valid = queued != 5'd0;
    assign cq_chan = cq_head[70:68];
    assign cq_frame = cq_head[67:64];
    assign cq_k1 = cq_head[63:59];
    assign cq_cm = cq_head[58:56];
    assign cq_pages = cq_head[55:0];
    assign cq_gap = cq_head[71];
    assign cq1_valid = queued > 5'd1;
    assign cq1_chan = cq_next[6:4];
    assign cq1_frame = cq_next[3:0];

    // held ingress write
    reg         held_valid;
    reg  [27:0] held;
    reg  [9:0]  held_here;
    reg         write_waited;

    wire [27:0] write_entry = {wr_page[2:0], wr_word, wr_lane, wr_data};
    wire [27:0] write_next = held_valid ? held : write_entry;

    // buffer ports, the ingress write first unless the reader runs short
    // an urgent read takes the buffer, but never twice in a row against the
    // same write, so a write is held at most one cycle, far fewer than a
    // completed frame takes to reach the reader; the urgency is the
    // reader's alone, so the sequencer's moves still wait for a write
    wire [3:0]  dr_buf = dr_page[6:3];
    wire [9:0]  write_addr = write_next[27:18];
    wire [9:0]  dr_addr = {dr_page[2:0], dr_word};
    wire [1:0]  write_lane = write_next[17:16];
    wire [15:0] write_data = write_next[15:0];
    wire [3:0]  write_lanes;

    assign write_lanes[0] = write_lane == 2'd0;
    assign write_lanes[1] = write_lane == 2'd1;
    assign write_lanes[2] = write_lane == 2'd2;
    assign write_lanes[3] = write_lane == 2'd3;

    // the buffers decoded on each side, the held write's when it is loaded,
    // so that the hold adds one gate ahead of the wires across the bank
    wire [9:0]  entry_here;
    wire [9:0]  dr_here;
    wire [9:0]  read_here;
    wire [9:0]  write_here = held_valid ? held_here : entry_here;

    wire reader_first = dr_urgent & ~dr_we & ~write_waited;
    wire meet = (write_here & dr_here) != 10'd0;
    wire refused = meet & dr_valid & reader_first;

    assign dr_ready = ~meet | reader_first;

    wire dr_go = dr_valid & dr_ready;

    // holding register and ingress stall
    // the stall is registered, so a write can still arrive in the cycle after
    // it rises; that write always finds the held one leaving, since a write
    // that lost its buffer takes it in the next cycle, so one entry is enough
    wire hold = wr_valid & (held_valid | refused);
    wire held_valid_next = hold | (held_valid & refused);

    always @(posedge clk) begin
        if (rst) begin
            held_valid <= 1'b0;
            write_waited <= 1'b0;
            wr_stall <= 1'b0;
        end else begin
            held_valid <= held_valid_next;
            write_waited <= refused;
            wr_stall <= held_valid_next & ~wr_stall;
        end
    end

    // every arriving write is copied, which keeps the arbitration off the
    // register's enable; held_valid says whether the copy is still owed
    always @(posedge clk) begin
        if (wr_valid) begin
            held <= write_entry;
            held_here <= entry_here;
        end
    end

    wire [639:0] capture_all;

    genvar b;
    generate
        for (b = 0; b < 10; b = b + 1) begin : buffer
            assign entry_here[b] = wr_valid & (wr_page[6:3] == b);
            assign dr_here[b] = dr_buf == b;
            assign read_here[b] = dr_valid & dr_here[b];

            wire reader_takes = read_here[b] & reader_first;
            wire wsel = write_here[b] & ~reader_takes;
            wire dsel = read_here[b] & (~write_here[b] | reader_first);

            // macro inputs, registered at the macro
            // the ingress and the reader sit on opposite sides of the bank, so
            // their wires end in these flops rather than at the macro pins
            reg        men;
            reg        wen;
            reg        ren;
                        reg [9:0]  addr;


            always @(posedge clk) begin
                if (rst) begin
                    men <= 1'b0;
                    wen <= 1'b0;
                    ren <= 1'b0;
                end else begin
                    men <= write_here[b] | read_here[b];
                    ren <= dsel & ~dr_we;
                    if (b == 9)
                        wen <= wsel | (dsel & dr_we);
                    else
                        wen <= wsel;
                end
            end

            always @(posedge clk) begin
                addr <= wsel ? write_addr : dr_addr;
            end

            assign fb_men[b] = men;
            assign fb_wen[b] = wen;
            assign fb_ren[b] = ren;
                        assign fb_addr[b*10 +: 10] = addr;


            // drain-side writes reach only the last buffer, which holds pages
            // 77 to 79; the other buffers take one symbol from ingress alone,
            // and the last takes the ingress data whenever a write is here,
            // since a drain-side write never goes before one
                        if (b == 9) begin : shared
                reg [63:0] word;
                reg [3:0]  lanes;

                always @(posedge clk) begin
                    word <= write_here[b] ? {4{write_data}} : dr_wdata;
                    lanes <= write_here[b] ? write_lanes : 4'hf;
                end

                assign fb_din[b*64 +: 64] = word;
                assign fb_bm[b*64 +: 64] = {{16{lanes[3]}}, {16{lanes[2]}}, {16{lanes[1]}}, {16{lanes[0]}}};
            end else begin : ingress_only
                reg [15:0] symbol;
                reg [3:0]  lanes;

                always @(posedge clk) begin
                    symbol <= write_data;
                    lanes <= write_lanes;
                end

                assign fb_din[b*64 +: 64] = {4{symbol}};
                assign fb_bm[b*64 +: 64] = {{16{lanes[3]}}, {16{lanes[2]}}, {16{lanes[1]}}, {16{lanes[0]}}};
            end

            // read capture at the macro
            reg [63:0] capture;

            always @(posedge clk) begin
                capture <= fb_dout[b*64 +: 64];
            end

            assign capture_all[b*64 +: 64] = capture;
        end
    endgenerate

        // read return
    // each column of a channel merges its two facing buffers, and only the
    // merged 64-bit words travel east along the channel, so no wide bus
    // crosses a buffer
    reg        s0_valid;
    reg [3:0]  s0_buf;
    reg        s1_valid;
    reg [3:0]  s1_buf;
    reg        s2_valid;
    reg [3:0]  s2_buf;
    reg        s3_valid;
    reg [3:0]  s3_buf;
    reg        s4_valid;
    reg [1:0]  s4_group;
    reg [63:0] pair0_west;
    reg [63:0] pair0_east;
    reg [63:0] pair1_west;
    reg [63:0] pair1_east;
    reg [63:0] pair2_west;
    reg [63:0] pair2_east;
        reg [63:0] group0_word;
    reg [63:0] group1_word;
    reg [63:0] group2_word;

    // selects, one copy beside each multiplexer
    // the merge registers lie up to 2 mm apart, so each gets its own select
    // flop instead of one select spread over a long buffer tree
    reg        pair0_west_select;
    reg        pair0_east_select;
    reg        pair1_west_select;
    reg        pair1_east_select;
    reg        group0_select;
    reg        group1_select;
    reg        group2_select;

    always @(posedge clk) begin
        pair0_west_select <= s1_buf[1];
        pair0_east_select <= s1_buf[1];
        pair1_west_select <= s1_buf[1];
        pair1_east_select <= s1_buf[1];
        group0_select <= s2_buf[0];
        group1_select <= s2_buf[0];
        group2_select <= s2_buf[0];
    end


    always @(posedge clk) begin
        if (rst) begin
            s0_valid <= 1'b0;
            s1_valid <= 1'b0;
            s2_valid <= 1'b0;
            s3_valid <= 1'b0;
            s4_valid <= 1'b0;
            dr_rvalid <= 1'b0;
        end else begin
            s0_valid <= dr_go & ~dr_we;
            s1_valid <= s0_valid;
            s2_valid <= s1_valid;
            s3_valid <= s2_valid;
            s4_valid <= s3_valid;
            dr_rvalid <= s4_valid;
        end
    end

    always @(posedge clk) begin
        s0_buf <= dr_buf;
        s1_buf <= s0_buf;
        s2_buf <= s1_buf;
        s3_buf <= s2_buf;
        s4_group <= s3_buf[3:2];
    end

    // column merge, buffers b and b + 2 face each other in one column
    always @(posedge clk) begin
                pair0_west <= pair0_west_select ? capture_all[2*64 +: 64] : capture_all[0*64 +: 64];
        pair0_east <= pair0_east_select ? capture_all[3*64 +: 64] : capture_all[1*64 +: 64];
        pair1_west <= pair1_west_select ? capture_all[6*64 +: 64] : capture_all[4*64 +: 64];
        pair1_east <= pair1_east_select ? capture_all[7*64 +: 64] : capture_all[5*64 +: 64];
        pair2_west <= capture_all[8*64 +: 64];
        pair2_east <= capture_all[9*64 +: 64];
    end

    // channel merge at the east mouth
    always @(posedge clk) begin
                group0_word <= group0_select ? pair0_east : pair0_west;
        group1_word <= group1_select ? pair1_east : pair1_west;
        group2_word <= group2_select ? pair2_east : pair2_west;
    end

    always @(posedge clk) begin
        if (s4_group[1])
            dr_rdata <= group2_word;
        else if (s4_group[0])
            dr_rdata <= group1_word;
        else
            dr_rdata <= group0_word;
    end

endmodule
