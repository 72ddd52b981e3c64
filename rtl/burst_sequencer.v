module burst_sequencer (
    input  wire         clk,
    input  wire         rst,

    // completion queue
    input  wire         cq_valid,
    input  wire [2:0]   cq_chan,
    input  wire [3:0]   cq_frame,
    input  wire [4:0]   cq_k1,
    input  wire [2:0]   cq_cm,
    input  wire [55:0]  cq_pages,
    input  wire         cq_gap,
    input  wire         cq1_valid,
    input  wire [2:0]   cq1_chan,
    input  wire [3:0]   cq1_frame,
    output wire         cq_pop,

    // page return
    output reg          ret_valid,
    output wire [55:0]  ret_pages,
    output reg  [3:0]   ret_count,

    // north port
    output reg          desc_req_valid,
    input  wire         desc_req_ready,
    output reg  [2:0]   desc_req_chan,
    output reg  [3:0]   desc_req_frame,
    input  wire         desc_valid,
    output reg          desc_ready,
    input  wire [31:0]  desc_data,

    // frame reader
    output reg          frm_load,
    output reg  [55:0]  frm_pages,
    output reg  [4:0]   frm_k1,
    output reg  [2:0]   frm_cm,
    output reg          ms_valid,
    input  wire         ms_ready,
    output reg  [5:0]   ms_index,
    output reg          ms_first,
    output reg          ms_last,
    input  wire         reader_idle,
    input  wire         rd_valid,
    input  wire         rd_ready,
    input  wire         rd_first,
    input  wire         rd_last,

    // drain-side port, shared with the reader
    input  wire         reader_dr_valid,
    output wire         reader_dr_ready,
    input  wire [6:0]   reader_dr_page,
    input  wire [6:0]   reader_dr_word,
    output wire         dr_valid,
    input  wire         dr_ready,
    output wire         dr_we,
    output wire [6:0]   dr_page,
    output wire [6:0]   dr_word,
    output wire [63:0]  dr_wdata,
    input  wire         dr_rvalid,
    input  wire [63:0]  dr_rdata,

    // profile table, register side
    input  wire         prof_req,
    input  wire         prof_we,
    input  wire [8:0]   prof_addr,
    input  wire [63:0]  prof_wdata,
    output reg          prof_ack,
    output wire [63:0]  prof_rdata,

    // profile table
    output wire         profile_men,
    output wire         profile_wen,
    output wire         profile_ren,
    output wire [8:0]   profile_addr,
    output wire [63:0]  profile_din,
    output wire [63:0]  profile_bm,
    input  wire [63:0]  profile_dout,

    // context store
    output wire         context_men,
    output wire         context_wen,
    output wire         context_ren,
    output wire [5:0]   context_addr,
    output reg  [63:0]  context_din,
    output wire [63:0]  context_bm,
    input  wire [63:0]  context_dout,

    // burst headers
    output wire         hdr_valid,
    input  wire         hdr_ready,
    output wire [2:0]   hdr_chan,
    output wire [2:0]   hdr_const,
    output wire [4:0]   hdr_t,
    output wire [7:0]   hdr_k,
    output wire         hdr_shorten,
    output wire [14:0]  hdr_seed,
    output wire         hdr_scramble,
    output wire [17:0]  hdr_bytes,

    // decoder context
    input  wire         vit_idle,
    input  wire [63:0]  vit_pm,
    input  wire [4:0]   vit_v,
    output reg  [3:0]   vit_surv_sel,
    input  wire [63:0]  vit_surv_rdata,
    output reg          vit_load,
    output wire [63:0]  vit_pm_in,
    output wire [4:0]   vit_v_in,
    output wire [2:0]   vit_const_in,
    output wire         vit_surv_we,
    output wire [63:0]  vit_surv_wdata,

    // descrambler context
    input  wire         dsc_idle,
    input  wire [127:0] dsc_state,
    output reg          dsc_load,
    output wire [127:0] dsc_state_in,

    // park and unpark
    input  wire         rs_in_idle,
    input  wire         rs_idle,
    output reg          park_req,
    input  wire         park_valid,
    output wire         park_ready,
    input  wire [63:0]  park_data,
    input  wire         park_done,
    input  wire [7:0]   park_count,
    output reg          unpark_req,
    output reg  [7:0]   unpark_count,
    output reg  [7:0]   unpark_n,
    output reg  [4:0]   unpark_t,
    output reg  [2:0]   unpark_chan,
    output wire         unpark_valid,
    input  wire         unpark_ready,
    output wire [63:0]  unpark_data,

    // lost burst
    output reg          lost_valid,
    output reg  [2:0]   lost_chan,
    input  wire         lost_ready,

    // events and samples
    output reg          ev_desc_discard,
    output reg          ev_ctx_drop,
    output wire         draining,
    output reg  [15:0]  perf_drain,
    output reg          perf_drain_valid,
    output reg  [15:0]  perf_boundary,
    output reg          perf_boundary_valid
);

    localparam [3:0] IDLE              = 4'd0;
    localparam [3:0] OPEN              = 4'd1;
    localparam [3:0] CHECK             = 4'd2;
    localparam [3:0] DROP              = 4'd3;
    localparam [3:0] RESTORE_WAIT      = 4'd4;
    localparam [3:0] RESTORE_CONTEXT   = 4'd5;
    localparam [3:0] RESTORE_SURVIVORS = 4'd6;
    localparam [3:0] UNPARK            = 4'd7;
    localparam [3:0] RESUME            = 4'd8;
    localparam [3:0] WALK              = 4'd9;
    localparam [3:0] SAVE_WAIT         = 4'd10;
    localparam [3:0] SAVE_CONTEXT      = 4'd11;
    localparam [3:0] SAVE_SURVIVORS    = 4'd12;
    localparam [3:0] PARK              = 4'd13;
    localparam [3:0] PARK_DRAIN        = 4'd14;
    localparam [3:0] RETURN            = 4'd15;

    localparam [6:0] SURVIVOR_PAGE = 7'd77;
    localparam [6:0] PARK_PAGE     = 7'd78;

    reg  [3:0]  phase;
    reg  [3:0]  step;

    reg  [2:0]  cur_chan;
    reg  [3:0]  cur_frame;
    reg         cur_gap;
    reg  [4:0]  cur_k1;
    reg  [2:0]  cur_cm;
    reg  [6:0]  minislots;
    reg  [8:0]  position;
    reg         desc_done;

    reg         pause;
    reg  [7:0]  pause_rem;
    reg  [41:0] pause_prof;

    reg  [7:0]  ctx_valid;
    reg  [63:0] ctx_q;
    reg  [53:0] ctx_word1;
    reg  [9:0]  ctx_word7;
    reg  [7:0]  park_bytes;
    reg         save_open;

    // frame selection

    reg  [1:0]  req_done;

    wire [1:0]  outstanding = req_done + {1'b0, draining};
    wire        req_next_valid = (req_done == 2'd0) ? cq_valid : cq1_valid;
    wire [2:0]  req_next_chan = (req_done == 2'd0) ? cq_chan : cq1_chan;
    wire [3:0]  req_next_frame = (req_done == 2'd0) ? cq_frame : cq1_frame;
    wire        req_issue = !desc_req_valid && outstanding != 2'd2 && req_next_valid;
    wire        req_accept = desc_req_valid && desc_req_ready;

    assign cq_pop = phase == IDLE && cq_valid && req_done != 2'd0;
    assign draining = phase != IDLE;

    always @(posedge clk) begin
        if (rst) begin
            desc_req_valid <= 1'b0;
            req_done <= 2'd0;
        end else begin
            if (req_issue) begin
                desc_req_valid <= 1'b1;
            end else if (req_accept) begin
                desc_req_valid <= 1'b0;
            end
            req_done <= req_done + {1'b0, req_accept} - {1'b0, cq_pop};
        end
    end

    always @(posedge clk) begin
        if (req_issue) begin
            desc_req_chan <= req_next_chan;
            desc_req_frame <= req_next_frame;
        end
    end

    // descriptor queue

    reg  [31:0] dq_entry [0:15];
    reg  [3:0]  dq_wr_ptr;
    reg  [3:0]  dq_rd_ptr;
    reg  [4:0]  dq_count;

    wire        dq_push = desc_valid && desc_ready;
    wire        dq_pop;
    wire [4:0]  dq_count_next = dq_count + {4'd0, dq_push} - {4'd0, dq_pop};

    always @(posedge clk) begin
        if (rst) begin
            dq_wr_ptr <= 4'd0;
            dq_rd_ptr <= 4'd0;
            dq_count <= 5'd0;
            desc_ready <= 1'b0;
        end else begin
            if (dq_push) begin
                dq_wr_ptr <= dq_wr_ptr + 4'd1;
            end
            if (dq_pop) begin
                dq_rd_ptr <= dq_rd_ptr + 4'd1;
            end
            dq_count <= dq_count_next;
            desc_ready <= dq_count_next != 5'd16;
        end
    end

    always @(posedge clk) begin
        if (dq_push) begin
            dq_entry[dq_wr_ptr] <= desc_data;
        end
    end

    // descriptor check

    wire [31:0] head = dq_entry[dq_rd_ptr];
    wire [1:0]  head_kind = head[31:30];
    wire        head_ours = head[29:27] == cur_chan && head[26:23] == cur_frame;
    wire [8:0]  head_profile = head[22:14];
    wire [5:0]  head_start = head[13:8];
    wire [7:0]  head_length = head[7:0];
    wire [8:0]  head_stop = {3'd0, head_start} + {1'b0, head_length};
    wire        head_fits = head_stop <= {2'd0, minislots};
    wire [7:0]  head_over = head_stop[7:0] - {1'b0, minislots};

    wire        head_eof = head_kind == 2'd1 && head_ours;
    wire        head_burst = head_kind == 2'd0 && head_ours && head_length != 8'd0 && {3'd0, head_start} >= position && {1'b0, head_start} < minislots;

    reg         v_valid;
    reg         d_valid;
    reg         r_valid;
    reg         s_valid;
    reg  [2:0]  hq_count;
    reg  [2:0]  cmd_count;

    wire [2:0]  in_flight = {2'd0, v_valid} + {2'd0, d_valid} + {2'd0, r_valid} + {2'd0, s_valid};
    wire [3:0]  hq_claimed = {1'b0, in_flight} + {1'b0, hq_count};
    wire        burst_room = hq_claimed < 4'd4 && cmd_count != 3'd4;

    wire        walk_head = phase == WALK && !desc_done && dq_count != 5'd0;
    wire        take_eof = walk_head && head_eof;
    wire        take_burst = walk_head && !head_eof && head_burst && burst_room;
    wire        take_discard = walk_head && !head_eof && !head_burst;

    assign dq_pop = take_eof || take_burst || take_discard;

    // header pipeline: profile read, fields and L x K, bytes

    reg  [8:0]  v_profile;
    reg  [7:0]  v_length;
    reg         v_pause;
    reg  [8:0]  d_profile;
    reg  [7:0]  d_length;
    reg         d_pause;
    reg  [8:0]  r_profile;
    reg  [7:0]  r_length;
    reg         r_pause;

    reg  [2:0]  s_const;
    reg  [4:0]  s_t;
    reg  [7:0]  s_k;
    reg         s_shorten;
    reg  [14:0] s_seed;
    reg         s_scramble;
    reg  [2:0]  s_b;
    reg  [13:0] s_lk;

    always @(posedge clk) begin
        if (rst) begin
            v_valid <= 1'b0;
            d_valid <= 1'b0;
            r_valid <= 1'b0;
            s_valid <= 1'b0;
        end else begin
            v_valid <= take_burst;
            d_valid <= v_valid;
            r_valid <= d_valid;
            s_valid <= r_valid;
        end
    end

    always @(posedge clk) begin
        v_profile <= head_profile;
        v_length <= head_length;
        v_pause <= !head_fits;
        d_profile <= v_profile;
        d_length <= v_length;
        d_pause <= v_pause;
        r_profile <= d_profile;
        r_length <= d_length;
        r_pause <= d_pause;
    end

    // profile table, sequencer first

    reg         prof_busy;
    reg         prof_read_pending;

    wire        prof_grant = prof_req && !prof_busy && !v_valid;

    assign profile_men = v_valid || prof_grant;
    assign profile_ren = v_valid || (prof_grant && !prof_we);
    assign profile_wen = prof_grant && prof_we;
    assign profile_addr = v_valid ? v_profile : prof_addr;
    assign profile_din = prof_wdata;
    assign profile_bm = {64{1'b1}};

    always @(posedge clk) begin
        if (rst) begin
            prof_busy <= 1'b0;
            prof_read_pending <= 1'b0;
            prof_ack <= 1'b0;
        end else begin
            prof_ack <= (prof_grant && prof_we) || prof_read_pending;
            prof_read_pending <= prof_grant && !prof_we;
            if (prof_grant) begin
                prof_busy <= 1'b1;
            end else if (prof_ack) begin
                prof_busy <= 1'b0;
            end
        end
    end

    reg  [63:0] profile_q;

    always @(posedge clk) begin
        profile_q <= profile_dout;
    end

    assign prof_rdata = profile_q;

    wire [32:0] r_prof = profile_q[32:0];
    wire [2:0]  r_const = (r_prof[2:0] > 3'd5) ? 3'd5 : r_prof[2:0];
    wire [4:0]  r_t = (r_prof[7:3] > 5'd16) ? 5'd16 : r_prof[7:3];
    wire [7:0]  r_k_min = (r_prof[15:8] == 8'd0) ? 8'd1 : r_prof[15:8];
    wire        r_long = {1'b0, r_k_min} + {3'd0, r_t, 1'b0} > 9'd255;
    wire [7:0]  r_k = r_long ? 8'd255 - {2'd0, r_t, 1'b0} : r_k_min;
    wire [2:0]  r_b = r_const + 3'd1;
    wire [5:0]  frame_k = {1'b0, cur_k1} + 6'd1;

    always @(posedge clk) begin
        s_const <= r_const;
        s_t <= r_t;
        s_k <= r_k;
        s_shorten <= r_prof[16];
        s_seed <= r_prof[31:17];
        s_scramble <= r_prof[32];
        s_b <= r_b;
        s_lk <= {6'd0, r_length} * {8'd0, frame_k};
    end

    wire [16:0] s_lkb = {3'd0, s_lk} * {14'd0, s_b};
    reg  [17:0] s_bytes;

    // bytes = L x K x b x Cm / 8
    always @(*) begin
        case (cur_cm)
            3'd1: s_bytes = {1'b0, s_lkb} >> 2;
            3'd2: s_bytes = {1'b0, s_lkb} >> 1;
            3'd3: s_bytes = {1'b0, s_lkb};
            3'd4: s_bytes = {s_lkb, 1'b0};
            default: s_bytes = {s_lkb[15:0], 2'd0};
        endcase
    end

    // header queue

    reg  [53:0] hq_entry [0:3];
    reg  [1:0]  hq_wr_ptr;
    reg  [1:0]  hq_rd_ptr;

    wire        hq_pop = hdr_valid && hdr_ready;
    wire [53:0] hq_head = hq_entry[hq_rd_ptr];

    always @(posedge clk) begin
        if (rst) begin
            hq_wr_ptr <= 2'd0;
            hq_rd_ptr <= 2'd0;
            hq_count <= 3'd0;
        end else begin
            if (s_valid) begin
                hq_wr_ptr <= hq_wr_ptr + 2'd1;
            end
            if (hq_pop) begin
                hq_rd_ptr <= hq_rd_ptr + 2'd1;
            end
            hq_count <= hq_count + {2'd0, s_valid} - {2'd0, hq_pop};
        end
    end

    always @(posedge clk) begin
        if (s_valid) begin
            hq_entry[hq_wr_ptr] <= {cur_chan, s_const, s_t, s_k, s_shorten, s_seed, s_scramble, s_bytes};
        end
    end

    assign hdr_valid = hq_count != 3'd0;
    assign hdr_chan = hq_head[53:51];
    assign hdr_const = hq_head[50:48];
    assign hdr_t = hq_head[47:43];
    assign hdr_k = hq_head[42:35];
    assign hdr_shorten = hq_head[34];
    assign hdr_seed = hq_head[33:19];
    assign hdr_scramble = hq_head[18];
    assign hdr_bytes = hq_head[17:0];

    // mini-slot commands

    reg  [14:0] cmd_entry [0:3];
    reg  [1:0]  cmd_wr_ptr;
    reg  [1:0]  cmd_rd_ptr;

    wire [8:0]  resume_rem = {1'b0, ctx_word1[48:41]};
    wire        resume_fits = resume_rem <= {2'd0, minislots};
    wire [6:0]  resume_end = resume_fits ? resume_rem[6:0] : minislots;
    wire [6:0]  head_end = head_fits ? head_stop[6:0] : minislots;

    wire        cmd_push_resume = phase == RESUME;
    wire        cmd_push = take_burst || cmd_push_resume;
    wire [14:0] cmd_push_data = cmd_push_resume ? {6'd0, resume_end, 1'b0, resume_fits} : {head_start, head_end, 1'b1, head_fits};

    wire [14:0] cmd_head = cmd_entry[cmd_rd_ptr];
    wire [6:0]  cmd_head_start = {1'b0, cmd_head[14:9]};
    wire [6:0]  cmd_head_end = cmd_head[8:2];
    wire        cmd_head_first = cmd_head[1];
    wire        cmd_head_last = cmd_head[0];

    reg         seg_active;
    reg  [6:0]  seg_index;
    reg  [6:0]  seg_end;
    reg         seg_last;

    wire        ms_free = !ms_valid || ms_ready;
    wire        cmd_pop = ms_free && !seg_active && cmd_count != 3'd0;
    wire [6:0]  seg_next = seg_index + 7'd1;
    wire [6:0]  cmd_head_next = cmd_head_start + 7'd1;

    always @(posedge clk) begin
        if (rst) begin
            cmd_wr_ptr <= 2'd0;
            cmd_rd_ptr <= 2'd0;
            cmd_count <= 3'd0;
        end else begin
            if (cmd_push) begin
                cmd_wr_ptr <= cmd_wr_ptr + 2'd1;
            end
            if (cmd_pop) begin
                cmd_rd_ptr <= cmd_rd_ptr + 2'd1;
            end
            cmd_count <= cmd_count + {2'd0, cmd_push} - {2'd0, cmd_pop};
        end
    end

    always @(posedge clk) begin
        if (cmd_push) begin
            cmd_entry[cmd_wr_ptr] <= cmd_push_data;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            ms_valid <= 1'b0;
            seg_active <= 1'b0;
        end else if (ms_free) begin
            if (seg_active) begin
                ms_valid <= 1'b1;
                ms_index <= seg_index[5:0];
                ms_first <= 1'b0;
                ms_last <= seg_last && seg_next == seg_end;
                seg_index <= seg_next;
                seg_active <= seg_next != seg_end;
            end else if (cmd_count != 3'd0) begin
                ms_valid <= 1'b1;
                ms_index <= cmd_head_start[5:0];
                ms_first <= cmd_head_first;
                ms_last <= cmd_head_last && cmd_head_next == cmd_head_end;
                seg_index <= cmd_head_next;
                seg_end <= cmd_head_end;
                seg_last <= cmd_head_last;
                seg_active <= cmd_head_next != cmd_head_end;
            end else begin
                ms_valid <= 1'b0;
            end
        end
    end

    // context moves through the drain-side port

    reg  [77:0] mv_entry [0:3];
    reg  [1:0]  mv_wr_ptr;
    reg  [1:0]  mv_rd_ptr;
    reg  [2:0]  mv_count;
    reg  [5:0]  mv_issued;
    reg  [5:0]  mv_returned;
    reg  [4:0]  park_words;

    wire [77:0] mv_head = mv_entry[mv_rd_ptr];
    wire [5:0]  mv_pending = mv_issued - mv_returned;
    wire [5:0]  unpark_words = {1'b0, park_bytes[7:3]} + {5'd0, park_bytes[2:0] != 3'd0};
    wire [6:0]  park_page = PARK_PAGE + {6'd0, cur_chan[2]};

    // take the port only while the reader is idle, since the reader counts its returns by latency alone
    wire        port_owned = phase == RESTORE_SURVIVORS || phase == UNPARK || phase == SAVE_SURVIVORS || phase == PARK || phase == PARK_DRAIN;
    wire        port_write = phase == SAVE_SURVIVORS || phase == PARK || phase == PARK_DRAIN;
    wire        survivor_fetch = phase == RESTORE_SURVIVORS && mv_issued != 6'd12;
    wire        unpark_fetch = phase == UNPARK && mv_issued != unpark_words && {3'd0, mv_count} + mv_pending < 6'd4;

    wire        seq_dr_valid = port_write ? mv_count != 3'd0 : survivor_fetch || unpark_fetch;
    reg  [6:0]  seq_dr_page;
    reg  [6:0]  seq_dr_word;

    always @(*) begin
        if (port_write) begin
            seq_dr_page = mv_head[77:71];
            seq_dr_word = mv_head[70:64];
        end else if (phase == RESTORE_SURVIVORS) begin
            seq_dr_page = SURVIVOR_PAGE;
            seq_dr_word = {cur_chan, mv_issued[3:0]};
        end else begin
            seq_dr_page = park_page;
            seq_dr_word = {cur_chan[1:0], mv_issued[4:0]};
        end
    end

    assign dr_valid = port_owned ? seq_dr_valid : reader_dr_valid;
    assign dr_we = port_owned && port_write;
    assign dr_page = port_owned ? seq_dr_page : reader_dr_page;
    assign dr_word = port_owned ? seq_dr_word : reader_dr_word;
    assign dr_wdata = mv_head[63:0];
    assign reader_dr_ready = dr_ready && !port_owned;

    wire        seq_dr_accept = port_owned && seq_dr_valid && dr_ready;
    wire        seq_dr_return = port_owned && dr_rvalid;

    assign vit_surv_we = phase == RESTORE_SURVIVORS && dr_rvalid;
    assign vit_surv_wdata = dr_rdata;

    wire        surv_push = phase == SAVE_SURVIVORS && mv_count != 3'd4;
    wire        park_push = park_valid && park_ready;
    wire        unpark_push = phase == UNPARK && dr_rvalid;
    wire        mv_push = surv_push || park_push || unpark_push;
    wire        mv_pop = port_write ? seq_dr_accept : unpark_valid && unpark_ready;

    reg  [77:0] mv_push_data;

    always @(*) begin
        if (phase == SAVE_SURVIVORS) begin
            mv_push_data = {SURVIVOR_PAGE, cur_chan, vit_surv_sel, vit_surv_rdata};
        end else if (phase == PARK) begin
            mv_push_data = {park_page, cur_chan[1:0], park_words, park_data};
        end else begin
            mv_push_data = {14'd0, dr_rdata};
        end
    end

    assign park_ready = phase == PARK && mv_count != 3'd4;
    assign unpark_valid = phase == UNPARK && mv_count != 3'd0;
    assign unpark_data = mv_head[63:0];

    always @(posedge clk) begin
        if (rst) begin
            mv_wr_ptr <= 2'd0;
            mv_rd_ptr <= 2'd0;
            mv_count <= 3'd0;
        end else begin
            if (mv_push) begin
                mv_wr_ptr <= mv_wr_ptr + 2'd1;
            end
            if (mv_pop) begin
                mv_rd_ptr <= mv_rd_ptr + 2'd1;
            end
            mv_count <= mv_count + {2'd0, mv_push} - {2'd0, mv_pop};
        end
    end

    always @(posedge clk) begin
        if (mv_push) begin
            mv_entry[mv_wr_ptr] <= mv_push_data;
        end
    end

    // context store

    reg  [2:0]  context_word;
    reg         context_read;
    reg         context_write;

    always @(*) begin
        context_read = 1'b0;
        context_write = 1'b0;
        context_word = 3'd0;
        case (phase)
            OPEN: begin
                context_read = ctx_valid[cur_chan];
                context_word = 3'd6;
            end
            RESTORE_CONTEXT: begin
                context_read = step < 4'd4;
                case (step[1:0])
                    2'd0: context_word = 3'd1;
                    2'd1: context_word = 3'd7;
                    2'd2: context_word = 3'd2;
                    default: context_word = 3'd0;
                endcase
            end
            SAVE_CONTEXT: begin
                context_write = step[2:0] != 3'd2;
                context_word = step[2:0];
            end
            PARK_DRAIN: begin
                context_write = mv_count == 3'd0;
                context_word = 3'd2;
            end
            default: begin
                context_read = 1'b0;
            end
        endcase
    end

    wire [53:0] save_word1 = {vit_v, pause_rem, dsc_state[40:0]};
    wire [9:0]  save_word7 = dsc_state[50:41];

    always @(*) begin
        if (phase == PARK_DRAIN) begin
            context_din = {56'd0, park_bytes};
        end else begin
            case (step[2:0])
                3'd0: context_din = vit_pm;
                3'd1: context_din = {10'd0, save_word1};
                3'd6: context_din = {17'd0, save_open, cur_frame, pause_prof};
                3'd7: context_din = {54'd0, save_word7};
                default: context_din = 64'd0;
            endcase
        end
    end

    assign context_men = context_read || context_write;
    assign context_wen = context_write;
    assign context_ren = context_read;
    assign context_addr = {cur_chan, context_word};
    assign context_bm = {64{1'b1}};

    always @(posedge clk) begin
        ctx_q <= context_dout;
    end

    // restored state to the decoder and descrambler

    wire [2:0]  resume_const = (pause_prof[2:0] > 3'd5) ? 3'd5 : pause_prof[2:0];
    wire [4:0]  resume_t = (pause_prof[7:3] > 5'd16) ? 5'd16 : pause_prof[7:3];
    wire [7:0]  resume_k_min = (pause_prof[15:8] == 8'd0) ? 8'd1 : pause_prof[15:8];
    wire [8:0]  resume_sum = {1'b0, resume_k_min} + {3'd0, resume_t, 1'b0};
    wire        resume_long = resume_sum[8];
    wire [7:0]  resume_k = resume_long ? 8'd255 - {2'd0, resume_t, 1'b0} : resume_k_min;
    wire [7:0]  resume_n = resume_long ? 8'd255 : resume_sum[7:0];

    // codeword still owed at the save, open or yet to start
    wire [17:0] save_remain = dsc_state[32:15];
    wire        save_full = save_remain >= {10'd0, resume_n};
    wire        save_short = pause_prof[16] && save_remain > {12'd0, resume_t, 1'b0};

    always @(posedge clk) begin
        save_open <= dsc_state[40:33] != 8'd0 || save_full || save_short;
    end

    assign vit_pm_in = ctx_q;
    assign vit_v_in = ctx_word1[53:49];
    assign vit_const_in = resume_const;
    assign dsc_state_in = {59'd0, pause_prof[32], pause_prof[16], resume_k, resume_t, cur_chan, ctx_word7, ctx_word1[40:0]};

    // frame control

    assign ret_pages = frm_pages;

    wire        walk_done = desc_done && in_flight == 3'd0 && cmd_count == 3'd0 && !seg_active && !ms_valid;
    wire        back_end_idle = vit_idle && dsc_idle && rs_in_idle;
    wire        reader_drained = reader_idle && !rd_valid;
    wire        frame_end = phase == RETURN && reader_drained;
    wire [2:0]  cq_cm_limited = (cq_cm == 3'd0) ? 3'd1 : (cq_cm > 3'd5) ? 3'd5 : cq_cm;

    reg  [15:0] drain_count;

    always @(posedge clk) begin
        if (rst) begin
            phase <= IDLE;
            step <= 4'd0;
            ctx_valid <= 8'd0;
            frm_load <= 1'b0;
            vit_load <= 1'b0;
            dsc_load <= 1'b0;
            park_req <= 1'b0;
            unpark_req <= 1'b0;
            lost_valid <= 1'b0;
            ev_ctx_drop <= 1'b0;
            ev_desc_discard <= 1'b0;
            ret_valid <= 1'b0;
            perf_drain_valid <= 1'b0;
            desc_done <= 1'b0;
            pause <= 1'b0;
            drain_count <= 16'd0;
        end else begin
            frm_load <= 1'b0;
            vit_load <= 1'b0;
            dsc_load <= 1'b0;
            park_req <= 1'b0;
            unpark_req <= 1'b0;
            ev_ctx_drop <= 1'b0;
            ev_desc_discard <= take_discard;
            ret_valid <= 1'b0;
            perf_drain_valid <= 1'b0;
            step <= step + 4'd1;

            if (lost_valid && lost_ready) begin
                lost_valid <= 1'b0;
            end

            // start at 2 so that the sample below, one cycle ahead of ret_valid, ends on the return
            if (cq_pop) begin
                drain_count <= 16'd2;
            end else if (drain_count != 16'hffff) begin
                drain_count <= drain_count + 16'd1;
            end

            if (take_eof) begin
                desc_done <= 1'b1;
            end

            if (take_burst && !head_fits) begin
                pause <= 1'b1;
                pause_rem <= head_over;
            end

            if (r_valid && r_pause) begin
                pause_prof <= {r_profile, r_prof};
            end

            case (phase)
                IDLE: begin
                    if (cq_pop) begin
                        cur_chan <= cq_chan;
                        cur_frame <= cq_frame;
                        cur_gap <= cq_gap;
                        cur_k1 <= cq_k1;
                        cur_cm <= cq_cm_limited;
                        minislots <= 7'd64 >> (cq_cm_limited - 3'd1);
                        frm_load <= 1'b1;
                        frm_pages <= cq_pages;
                        frm_k1 <= cq_k1;
                        frm_cm <= cq_cm_limited;
                        desc_done <= 1'b0;
                        pause <= 1'b0;
                        phase <= OPEN;
                    end
                end

                OPEN: begin
                    step <= 4'd0;
                    position <= 9'd0;
                    phase <= ctx_valid[cur_chan] ? CHECK : WALK;
                end

                // a burst that owes no codeword is dropped without a lost-burst byte
                CHECK: begin
                    if (step == 4'd1) begin
                        pause_prof <= ctx_q[41:0];
                        if (!cur_gap && ctx_q[45:42] + 4'd1 == cur_frame) begin
                            phase <= RESTORE_WAIT;
                        end else if (ctx_q[46]) begin
                            phase <= DROP;
                        end else begin
                            ctx_valid[cur_chan] <= 1'b0;
                            phase <= WALK;
                        end
                    end
                end

                // the lost-burst byte waits until every byte of earlier frames has left the
                // decoder, and the frame waits for the byte, so that it leaves between them
                DROP: begin
                    if (lost_valid) begin
                        if (lost_ready) begin
                            phase <= WALK;
                        end
                    end else if (vit_idle && dsc_idle && rs_idle) begin
                        lost_valid <= 1'b1;
                        lost_chan <= cur_chan;
                        ev_ctx_drop <= 1'b1;
                        ctx_valid[cur_chan] <= 1'b0;
                    end
                end

                // wait for the tail of the previous frame to leave, or it would run on the restored state
                RESTORE_WAIT: begin
                    step <= 4'd0;
                    if (back_end_idle) begin
                        phase <= RESTORE_CONTEXT;
                    end
                end

                RESTORE_CONTEXT: begin
                    if (step == 4'd2) begin
                        ctx_word1 <= ctx_q[53:0];
                    end
                    if (step == 4'd3) begin
                        ctx_word7 <= ctx_q[9:0];
                    end
                    if (step == 4'd4) begin
                        park_bytes <= ctx_q[7:0];
                        vit_load <= 1'b1;
                        dsc_load <= 1'b1;
                    end
                    if (step == 4'd5) begin
                        mv_issued <= 6'd0;
                        vit_surv_sel <= 4'd0;
                        phase <= RESTORE_SURVIVORS;
                    end
                end

                RESTORE_SURVIVORS: begin
                    if (seq_dr_accept) begin
                        mv_issued <= mv_issued + 6'd1;
                    end
                    if (seq_dr_return) begin
                        vit_surv_sel <= vit_surv_sel + 4'd1;
                    end
                    if (vit_surv_sel == 4'd12) begin
                        mv_issued <= 6'd0;
                        mv_returned <= 6'd0;
                        unpark_req <= park_bytes != 8'd0;
                        unpark_count <= park_bytes;
                        // n from the parked and the missing bytes, so a shortened last codeword keeps its length
                        unpark_n <= park_bytes + ctx_word1[40:33];
                        unpark_t <= resume_t;
                        unpark_chan <= cur_chan;
                        phase <= (park_bytes != 8'd0) ? UNPARK : RESUME;
                    end
                end

                UNPARK: begin
                    if (seq_dr_accept) begin
                        mv_issued <= mv_issued + 6'd1;
                    end
                    if (seq_dr_return) begin
                        mv_returned <= mv_returned + 6'd1;
                    end
                    if (mv_returned == unpark_words && mv_count == 3'd0) begin
                        phase <= RESUME;
                    end
                end

                RESUME: begin
                    ctx_valid[cur_chan] <= 1'b0;
                    position <= resume_rem;
                    if (!resume_fits) begin
                        pause <= 1'b1;
                        pause_rem <= ctx_word1[48:41] - {1'b0, minislots};
                    end
                    phase <= WALK;
                end

                WALK: begin
                    if (take_burst) begin
                        position <= head_stop;
                    end
                    if (walk_done) begin
                        phase <= pause ? SAVE_WAIT : RETURN;
                    end
                end

                SAVE_WAIT: begin
                    step <= 4'd0;
                    if (reader_drained && back_end_idle) begin
                        phase <= SAVE_CONTEXT;
                    end
                end

                SAVE_CONTEXT: begin
                    if (step == 4'd7) begin
                        vit_surv_sel <= 4'd0;
                        phase <= SAVE_SURVIVORS;
                    end
                end

                SAVE_SURVIVORS: begin
                    if (surv_push) begin
                        vit_surv_sel <= vit_surv_sel + 4'd1;
                        if (vit_surv_sel == 4'd11) begin
                            park_req <= 1'b1;
                            park_words <= 5'd0;
                            phase <= PARK;
                        end
                    end
                end

                PARK: begin
                    if (park_push) begin
                        park_words <= park_words + 5'd1;
                    end
                    if (park_done) begin
                        park_bytes <= park_count;
                        phase <= PARK_DRAIN;
                    end
                end

                PARK_DRAIN: begin
                    if (mv_count == 3'd0) begin
                        ctx_valid[cur_chan] <= 1'b1;
                        phase <= RETURN;
                    end
                end

                RETURN: begin
                    if (reader_drained) begin
                        ret_valid <= 1'b1;
                        ret_count <= {1'b0, cur_k1[4:2]} + 4'd1;
                        perf_drain <= drain_count;
                        perf_drain_valid <= cur_k1 == 5'd31;
                        phase <= IDLE;
                    end
                end

                default: begin
                    phase <= IDLE;
                end
            endcase
        end
    end

    // boundary idle cycles

    reg         boundary_armed;
    reg         boundary_queued;
    reg  [15:0] boundary_count;
    reg  [15:0] boundary_wait;
    reg  [15:0] boundary_refused;

    wire        rd_fire = rd_valid && rd_ready;
    wire        decoder_open = rd_ready || (rd_valid && rd_first && hdr_ready);
    wire        reader_refused = reader_dr_valid && !dr_ready;

    always @(posedge clk) begin
        if (rst) begin
            boundary_armed <= 1'b0;
            perf_boundary_valid <= 1'b0;
        end else begin
            perf_boundary_valid <= 1'b0;
            if (frame_end) begin
                boundary_armed <= 1'b0;
            end else if (rd_fire) begin
                if (rd_first && boundary_armed) begin
                    perf_boundary <= boundary_count;
                    perf_boundary_valid <= 1'b1;
                    boundary_armed <= 1'b0;
                end
                if (rd_last) begin
                    boundary_armed <= 1'b1;
                    boundary_count <= 16'd0;
                    boundary_queued <= hq_count != 3'd0;
                end
            end else if (boundary_armed && boundary_count != 16'hffff) begin
                boundary_count <= boundary_count + 16'd1;
            end
        end
    end

    // the check counts only cycles in which the decoder would take a symbol,
    // less one for each read that an ingress write put off; a header still in
    // the profile pipeline at the last symbol can legally cost 12 cycles, so
    // only a queued header is held to 8
    always @(posedge clk) begin
        if (rd_fire && rd_last) begin
            boundary_wait <= 16'd0;
            boundary_refused <= {15'd0, reader_refused};
        end else begin
            if (!rd_fire && decoder_open && boundary_wait != 16'hffff) begin
                boundary_wait <= boundary_wait + 16'd1;
            end
            if (reader_refused && boundary_refused != 16'hffff) begin
                boundary_refused <= boundary_refused + 16'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (!rst && rd_fire && rd_first && boundary_armed && boundary_queued) begin
            assert ({1'b0, boundary_wait} <= {1'b0, boundary_refused} + 17'd8);
        end
    end

endmodule
