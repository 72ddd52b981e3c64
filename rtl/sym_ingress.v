module sym_ingress (
    input             clk,
    input             rst,

    input             sym_valid,
    output reg        sym_ready,
    input      [7:0]  sym_i,
    input      [7:0]  sym_q,
    input      [2:0]  sym_chan,
    input      [6:0]  sym_code,
    input      [4:0]  sym_si,

    output reg        wr_valid,
    output reg [6:0]  wr_page,
    output reg [6:0]  wr_word,
    output reg [1:0]  wr_lane,
    output reg [15:0] wr_data,
    input             wr_stall,

    input             alloc_avail,
    input      [6:0]  alloc_page,
    output            alloc_take,

    output            done_valid,
    output     [2:0]  done_chan,
    output     [3:0]  done_frame,
    output     [4:0]  done_k1,
    output     [2:0]  done_cm,
    output     [55:0] done_pages,
    output            done_gap,
    input             done_ready,

    output reg        rej_valid,
    output reg [55:0] rej_pages,
    output reg [3:0]  rej_count,

    input      [7:0]  cfg_en,
    input      [39:0] cfg_k1,
    input      [23:0] cfg_cm,
    input      [7:0]  fn_load,
    input      [3:0]  fn_value,
    output     [31:0] fn_count,

    output reg        ev_sym_drop,
    output reg        ev_frame_drop
);

    // pin registers
    // the west inputs reach these flops with no logic in front; in_open is a
    // copy of sym_ready, so the take is qualified after the register
    reg        in_valid;
    reg        in_open;
    reg [7:0]  in_i;
    reg [7:0]  in_q;
    reg [2:0]  in_chan;
    reg [6:0]  in_code;
    reg [4:0]  in_si;

    always @(posedge clk) begin
        in_valid <= sym_valid;
        in_i <= sym_i;
        in_q <= sym_q;
        in_chan <= sym_chan;
        in_code <= sym_code;
        in_si <= sym_si;
    end

    always @(posedge clk) begin
        if (rst)
            in_open <= 1'b0;
        else
            in_open <= sym_ready;
    end

    wire        in_take = in_valid & in_open;
    wire [30:0] in_entry = {in_chan, in_code, in_si, in_i, in_q};

    // skid buffer and head register
    reg [30:0] skid [0:1];
    reg        skid_wp;
    reg        skid_rp;
    reg [1:0]  skid_count;
    reg        head_valid;
    reg [30:0] head;
    reg [7:0]  head_sel;
    wire       pop;

    wire        skid_empty = skid_count == 2'd0;
    wire        head_free = ~head_valid | pop;
    wire        skid_pop = head_free & ~skid_empty;
    wire        skid_push = in_take & ~(head_free & skid_empty);
    wire [1:0]  skid_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};
    wire        head_next = ~head_free | ~skid_empty | in_take;
    wire [2:0]  held_next = {1'b0, skid_next} + {2'd0, head_next};
    wire [30:0] skid_head = skid[skid_rp];
    wire [30:0] head_load = skid_empty ? in_entry : skid_head;

    // a symbol that goes straight to the head also lands in the free slot,
    // which keeps the write enable off the framing path; the write pointer
    // does not move, so the copy is never read
    always @(posedge clk) begin
        if (in_take)
            skid[skid_wp] <= in_entry;
    end

    always @(posedge clk) begin
        if (head_free) begin
            head <= head_load;
            head_sel <= 8'd1 << head_load[30:28];
        end
    end

    // ready looks one take ahead: a symbol may already sit in the pin
    // register when sym_ready falls, and it must still find a place
    always @(posedge clk) begin
        if (rst) begin
            skid_wp <= 1'b0;
            skid_rp <= 1'b0;
            skid_count <= 2'd0;
            head_valid <= 1'b0;
            sym_ready <= 1'b0;
        end else begin
            if (skid_push)
                skid_wp <= ~skid_wp;
            if (skid_pop)
                skid_rp <= ~skid_rp;
            skid_count <= skid_next;
            head_valid <= head_next;
            sym_ready <= (held_next + {2'd0, sym_ready}) < 3'd3;
        end
    end

    wire [2:0] head_chan = head[30:28];
    wire [6:0] head_code = head[27:21];
    wire [4:0] head_si = head[20:16];
    wire [7:0] head_i = head[15:8];
    wire [7:0] head_q = head[7:0];

    // channel state, gathered by channel
    wire [7:0]   fill_all;
    wire [7:0]   last_nz_all;
    wire [7:0]   page_start_all;
    wire [7:0]   frame_end_all;
    wire [95:0]  count_all;
    wire [447:0] pages_all;
    wire [39:0]  k1_all;
    wire [23:0]  cm_all;
    wire [31:0]  frame_all;
    wire [7:0]   gap_all;

    // decision inputs through the one-hot select
    reg       ch_en;
    reg       ch_fill;
    reg       ch_last_nz;
    reg       ch_page_start;
    reg       ch_frame_end;
    reg [4:0] ch_interval;
    integer   h;

    always @* begin
        ch_en = 1'b0;
        ch_fill = 1'b0;
        ch_last_nz = 1'b0;
        ch_page_start = 1'b0;
        ch_frame_end = 1'b0;
        ch_interval = 5'd0;
        for (h = 0; h < 8; h = h + 1) begin
            ch_en = ch_en | (head_sel[h] & cfg_en[h]);
            ch_fill = ch_fill | (head_sel[h] & fill_all[h]);
            ch_last_nz = ch_last_nz | (head_sel[h] & last_nz_all[h]);
            ch_page_start = ch_page_start | (head_sel[h] & page_start_all[h]);
            ch_frame_end = ch_frame_end | (head_sel[h] & frame_end_all[h]);
            ch_interval = ch_interval | ({5{head_sel[h]}} & count_all[h*12+7 +: 5]);
        end
    end

    wire [11:0] ch_count = count_all[head_chan*12 +: 12];
    wire [55:0] ch_pages = pages_all[head_chan*56 +: 56];
    wire [4:0]  ch_k1 = k1_all[head_chan*5 +: 5];
    wire [3:0]  ch_fn = fn_count[head_chan*4 +: 4];
    wire [2:0]  ch_slot = ch_count[11:9];
    wire [6:0]  ch_page = ch_pages[ch_slot*7 +: 7];

    // framing decision
    wire wrap = (head_si == 5'd0) & ch_last_nz;
    wire opening = ~ch_fill & ch_en & wrap;
    wire in_step = ch_fill & ch_en & (head_si == ch_interval);
    wire written = opening | in_step;
    wire rejecting = ch_fill & ~in_step;
    wire needs_page = opening | (in_step & ch_page_start);
    wire completing = in_step & ch_frame_end;
    wire blocked = (needs_page & ~alloc_avail) | (completing & ~done_ready) | wr_stall;

    assign pop = head_valid & ~blocked;
    assign alloc_take = pop & needs_page;

    wire [11:0] ch_count_next = ch_count + 12'd1;
    wire        next_page_start = ch_count_next[8:0] == 9'd0;
    wire        next_frame_end = (ch_count_next[6:0] == 7'd127) & (ch_count_next[11:7] == ch_k1);
    wire [3:0]  ch_fn_next = ch_fn + 4'd1;

    // completion
    assign done_valid = head_valid & completing & ~wr_stall;
    assign done_chan = head_chan;
    assign done_frame = frame_all[head_chan*4 +: 4];
    assign done_k1 = ch_k1;
    assign done_cm = cm_all[head_chan*3 +: 3];
    assign done_pages = ch_pages;
    assign done_gap = gap_all[head_chan];

    // rejections
    // a rejecting symbol waits only for the registered write stall, so its
    // rejection does not depend on the page or queue state; in a cycle
    // without one, the lowest filling channel whose enable was cleared is
    // rejected
    wire [7:0] stale = fill_all & ~cfg_en;
    reg  [2:0] stale_chan;
    integer s;

    always @* begin
        stale_chan = 3'd0;
        for (s = 7; s >= 0; s = s - 1)
            if (stale[s])
                stale_chan = s[2:0];
    end

    wire        sym_reject = head_valid & rejecting & ~wr_stall;
    wire        stale_reject = (stale != 8'd0) & ~sym_reject;
    wire        rejected = sym_reject | stale_reject;
    wire [2:0]  rej_chan = sym_reject ? head_chan : stale_chan;
    wire [11:0] rej_written = count_all[rej_chan*12 +: 12];

    // pages return a cycle after the rejection, which keeps the pool's free
    // set off the framing path
    always @(posedge clk) begin
        if (rst)
            rej_valid <= 1'b0;
        else
            rej_valid <= rejected;
    end

    always @(posedge clk) begin
        rej_pages <= pages_all[rej_chan*56 +: 56];
        rej_count <= {1'b0, rej_written[11:9]} + {3'd0, rej_written[8:0] != 9'd0};
    end

    // per-channel registers
    genvar c;
    generate
        for (c = 0; c < 8; c = c + 1) begin : chan
            reg        fill;
            reg        last_nz;
            reg        page_start;
            reg        frame_end;
            reg [11:0] count;
            reg [55:0] pages;
            reg [4:0]  k1;
            reg [2:0]  cm;
            reg [3:0]  frame;
                        reg [3:0]  fn;
            reg        gap;
            integer    slot;


            wire mine = pop & head_sel[c];
            wire dropped = stale_reject & (stale_chan == c);

            always @(posedge clk) begin
                if (rst) begin
                    fill <= 1'b0;
                    last_nz <= 1'b0;
                    page_start <= 1'b0;
                    frame_end <= 1'b0;
                    count <= 12'd0;
                    pages <= 56'd0;
                    k1 <= 5'd0;
                    cm <= 3'd0;
                    frame <= 4'd0;
                end else begin
                    if (mine)
                        last_nz <= head_si != 5'd0;
                    if (mine & opening) begin
                        fill <= 1'b1;
                        page_start <= 1'b0;
                        frame_end <= 1'b0;
                        count <= 12'd1;
                        pages[6:0] <= alloc_page;
                        k1 <= cfg_k1[c*5 +: 5];
                        cm <= cfg_cm[c*3 +: 3];
                        frame <= fn + 4'd1;
                    end
                    if (mine & in_step) begin
                        page_start <= next_page_start;
                        frame_end <= next_frame_end;
                        count <= ch_count_next;
                    end
                                        if (mine & in_step & needs_page) begin
                        for (slot = 0; slot < 8; slot = slot + 1) begin
                            if (ch_slot == slot)
                                pages[slot*7 +: 7] <= alloc_page;
                        end
                    end
                    if (mine & (completing | rejecting))
                        fill <= 1'b0;
                    if (dropped)
                        fill <= 1'b0;
                end
            end

            // frame count, a write before a wrap
            always @(posedge clk) begin
                if (rst)
                    fn <= 4'd0;
                else if (fn_load[c])
                    fn <= fn_value;
                else if (mine & ch_en & wrap)
                    fn <= ch_fn_next;
            end

            // frame lost since the last completion, which the frame number
            // alone cannot tell, since it repeats every 16 frames; a period
            // that lost its first spreading interval opens no frame, and only
            // its symbols dropped in hunt show it
            always @(posedge clk) begin
                if (rst)
                    gap <= 1'b1;
                else if (mine & completing)
                    gap <= 1'b0;
                else if (~cfg_en[c] | (mine & ~written))
                    gap <= 1'b1;
            end

            assign fill_all[c] = fill;
            assign last_nz_all[c] = last_nz;
            assign page_start_all[c] = page_start;
            assign frame_end_all[c] = frame_end;
            assign count_all[c*12 +: 12] = count;
            assign pages_all[c*56 +: 56] = pages;
            assign k1_all[c*5 +: 5] = k1;
            assign cm_all[c*3 +: 3] = cm;
            assign frame_all[c*4 +: 4] = frame;
            assign fn_count[c*4 +: 4] = fn;
            assign gap_all[c] = gap;
        end
    endgenerate

    // pool write
    always @(posedge clk) begin
        if (rst)
            wr_valid <= 1'b0;
        else
            wr_valid <= pop & written;
    end

    always @(posedge clk) begin
        wr_page <= needs_page ? alloc_page : ch_page;
        wr_word <= {head_si[1:0], head_code[6:2]};
        wr_lane <= head_code[1:0];
        wr_data <= {head_i, head_q};
    end

    // events
    always @(posedge clk) begin
        if (rst) begin
            ev_sym_drop <= 1'b0;
            ev_frame_drop <= 1'b0;
        end else begin
            ev_sym_drop <= pop & ~written;
            ev_frame_drop <= rejected;
        end
    end

endmodule
