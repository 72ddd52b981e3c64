module rs_decoder #(
    parameter ELEMENTS = 11
) (
    input             clk,
    input             rst,
    input             scan_en,

    input             do_valid,
    output            do_ready,
    input      [7:0]  do_data,
    input             do_first,
    input      [2:0]  do_chan,
    input      [7:0]  do_n,
    input      [4:0]  do_t,
    input             do_last,
    input             do_burst_end,

    input             park_req,
    output reg        park_valid,
    input             park_ready,
    output reg [63:0] park_data,
    output reg        park_done,
    output reg [7:0]  park_count,
    input             unpark_req,
    input      [7:0]  unpark_count,
    input      [7:0]  unpark_n,
    input      [4:0]  unpark_t,
    input      [2:0]  unpark_chan,
    input             unpark_valid,
    output            unpark_ready,
    input      [63:0] unpark_data,
    output            rs_in_idle,
    output            rs_idle,

    output reg        cw_wr_en,
    output reg [8:0]  cw_wr_addr,
    output reg [31:0] cw_wr_data,
    output reg [31:0] cw_wr_mask,
    output            cw_rd_en,
    output     [8:0]  cw_rd_addr,
    input      [31:0] cw_rd_data,

    output            ro_valid,
    input             ro_ready,
    output     [7:0]  ro_data,
    output     [2:0]  ro_chan,
    output            ro_last,
    output            ro_burst_end,
    output     [4:0]  ro_corrected,
    output            ro_uncorrectable,

    output reg [15:0] perf_rs_latency,
    output reg        perf_rs_latency_valid
);

    // A codeword's last byte enters the syndrome unit only while the search
    // ahead needs at most this many cycles, so that its first byte leaves
    // within 150 cycles. A single information byte also waits for the parity
    // positions.
    localparam [8:0] LEFT_LIMIT = 9'd143;
    localparam       LATENCY_MAX = 150;

    localparam [1:0] NORMAL = 2'd0;
    localparam [1:0] PARK   = 2'd1;
    localparam [1:0] UNPARK = 2'd2;

    localparam [1:0] FROM_READOUT  = 2'd0;
    localparam [1:0] FROM_PARK     = 2'd1;
    localparam [1:0] FROM_SYNDROME = 2'd2;

    reg  [1:0]  mode;

    // byte pointers with a wrap bit
    reg  [11:0] wr_ptr;
    reg  [11:0] cm_ptr;
    reg  [11:0] free_ptr;
    reg  [11:0] open_start;
    reg         open;

    wire [11:0] used = wr_ptr - free_ptr;

    // codeword headers: n, T, channel, burst end
    reg  [63:0] hq_n;
    reg  [39:0] hq_t;
    reg  [23:0] hq_chan;
    reg  [7:0]  hq_burst_end;
    reg  [3:0]  hq_head;
    reg  [3:0]  hq_syn;
    reg  [3:0]  hq_tail;

    wire [3:0]  hq_count = hq_tail - hq_head;
    wire [3:0]  hq_open  = hq_tail - 4'd1;

    wire [7:0]  head_n = hq_n[8*hq_head[2:0] +: 8];
    wire [4:0]  head_t = hq_t[5*hq_head[2:0] +: 5];
    wire [7:0]  syn_n  = hq_n[8*hq_syn[2:0] +: 8];
    wire [4:0]  syn_t  = hq_t[5*hq_syn[2:0] +: 5];

    // park and unpark requests
    reg         park_pend;
    reg         unpark_pend;
    reg  [7:0]  unpark_left;
    reg  [7:0]  unpark_n_q;
    reg  [4:0]  unpark_t_q;
    reg  [2:0]  unpark_chan_q;
    reg  [7:0]  unpark_untaken;
    reg  [95:0] unpark_stage;
    reg  [3:0]  unpark_held;

    // input
    reg         room;

    assign do_ready = room && mode == NORMAL && !park_pend && !unpark_pend;

    wire do_take = do_valid && do_ready;

    always @(posedge clk) begin
        if (rst)
            room <= 1'b0;
        else
            room <= used <= 12'd2045 && hq_count <= 4'd6;
    end

    // unpark chunk: staged bytes up to the end of the buffer word; the next
    // word is taken while at most four bytes stay, so a chunk is written
    // in every cycle
    wire [1:0]  wr_lane     = wr_ptr[1:0];
    wire [2:0]  lane_room   = 3'd4 - {1'b0, wr_lane};
    wire [2:0]  chunk       = unpark_held < {1'b0, lane_room} ? unpark_held[2:0] : lane_room;
    wire        chunk_write = mode == UNPARK && unpark_held != 4'd0 && used <= 12'd2044;
    wire [3:0]  held_after  = chunk_write ? unpark_held - {1'b0, chunk} : unpark_held;
    wire [3:0]  take_bytes  = unpark_untaken < 8'd8 ? unpark_untaken[3:0] : 4'd8;
    wire        unpark_start = unpark_pend && mode == NORMAL && !park_pend && hq_count != 4'd8;

    assign unpark_ready = mode == UNPARK && unpark_untaken != 8'd0 && held_after <= 4'd4;

    wire unpark_take = unpark_valid && unpark_ready;

    // park
    reg  [7:0]  park_rest;
    reg  [1:0]  park_skew;
    reg  [8:0]  park_words;
    reg  [8:0]  park_fetched;
    reg  [8:0]  park_popped;
    reg  [8:0]  park_addr;
    reg  [191:0] park_queue;
    reg  [2:0]  park_queue_cnt;
    reg  [2:0]  park_occ;

    wire        park_start  = park_pend && mode == NORMAL && !cw_wr_en;
    wire [7:0]  open_bytes  = wr_ptr[7:0] - open_start[7:0];
    wire [8:0]  open_words  = wr_ptr[10:2] - open_start[10:2] + {8'd0, wr_ptr[1:0] != 2'd0};
    wire [8:0]  park_remain = park_words - park_popped;
    wire [2:0]  park_span   = park_skew == 2'd0 ? 3'd2 : 3'd3;
    wire [2:0]  park_need   = park_remain < {6'd0, park_span} ? park_remain[2:0] : park_span;
    wire [2:0]  park_pops   = park_remain < 9'd2 ? park_remain[2:0] : 3'd2;
    wire        park_emit   = mode == PARK && park_rest != 8'd0 && park_queue_cnt >= park_need
                           && (!park_valid || park_ready);
    wire        park_finish = mode == PARK && park_rest == 8'd0 && (!park_valid || park_ready);

    // An open codeword with no bytes is dropped at once with its header.
    wire        park_quick  = park_start && (!open || wr_ptr == open_start);

    // syndrome fetch and readout fetch state
    reg  [11:0] sf_ptr;
    reg  [11:0] sc_ptr;
    reg         epoch;
    reg  [1:0]  sq_cnt;
    reg  [1:0]  sq_occ;
    reg  [35:0] sq0;
    reg  [35:0] sq1;

    reg         rf_busy;
    reg  [11:0] rf_ptr;
    reg  [7:0]  rf_left;
    reg  [1:0]  rq_cnt;
    reg  [1:0]  rq_occ;
    reg  [35:0] rq0;
    reg  [35:0] rq1;

    // A fetch never reads the word written in the same cycle, because the
    // macro leaves such read data undefined. The syndrome fetch takes what is
    // committed up to the end of the word and fetches a partial word again.
    wire [11:0] sf_avail = cm_ptr - sf_ptr;
    wire [2:0]  sf_room  = 3'd4 - {1'b0, sf_ptr[1:0]};
    wire [2:0]  sf_take  = sf_avail < {9'd0, sf_room} ? sf_avail[2:0] : sf_room;
    wire        sf_req   = sf_avail != 12'd0 && sq_occ != 2'd2
                        && !(cw_wr_en && cw_wr_addr == sf_ptr[10:2]);

    // readout fetch: information bytes of the head codeword
    wire [2:0]  rf_room = 3'd4 - {1'b0, rf_ptr[1:0]};
    wire [2:0]  rf_take = {1'b0, rf_left} < {6'd0, rf_room} ? rf_left[2:0] : rf_room;
    wire        rf_req  = rf_busy && rq_occ != 2'd2
                       && !(cw_wr_en && cw_wr_addr == rf_ptr[10:2]);
    wire        rf_open = !rf_busy && hq_head != hq_syn;

    // six words cover the three-cycle read loop and a window over three
    // words, so a skewed park still reads in every cycle
    wire        pk_req  = mode == PARK && park_fetched != park_words && park_occ != 3'd6;

    // read port, readout first
    wire grant_rf = rf_req;
    wire grant_pk = pk_req && !rf_req;
    wire grant_sf = sf_req && !rf_req && !pk_req;

    assign cw_rd_en = grant_rf || grant_pk || grant_sf;
    assign cw_rd_addr = grant_rf ? rf_ptr[10:2] : grant_pk ? park_addr : sf_ptr[10:2];

    wire [1:0] grant_lo = grant_rf ? rf_ptr[1:0] : sf_ptr[1:0];
    wire [1:0] grant_hi = grant_lo + (grant_rf ? rf_take[1:0] : sf_take[1:0]) - 2'd1;

    // read returns: tag with the address cycle, data registered at the macro
    reg        tag1_valid;
    reg [1:0]  tag1_from;
    reg        tag1_epoch;
    reg [3:0]  tag1_lanes;
    reg        tag2_valid;
    reg [1:0]  tag2_from;
    reg        tag2_epoch;
    reg [3:0]  tag2_lanes;
    reg [31:0] rd_q;

    always @(posedge clk) begin
        if (rst) begin
            tag1_valid <= 1'b0;
            tag2_valid <= 1'b0;
        end else begin
            tag1_valid <= cw_rd_en;
            tag2_valid <= tag1_valid;
        end
    end

    always @(posedge clk) begin
        tag1_from <= grant_rf ? FROM_READOUT : grant_pk ? FROM_PARK : FROM_SYNDROME;
        tag1_epoch <= epoch;
        tag1_lanes <= {grant_hi, grant_lo};
        tag2_from <= tag1_from;
        tag2_epoch <= tag1_epoch;
        tag2_lanes <= tag1_lanes;
        if (tag1_valid)
            rd_q <= cw_rd_data;
    end

    wire push_rq = tag2_valid && tag2_from == FROM_READOUT;
    wire push_pk = tag2_valid && tag2_from == FROM_PARK;
    wire push_sq = tag2_valid && tag2_from == FROM_SYNDROME && tag2_epoch == epoch;
    wire [35:0] pushed = {tag2_lanes, rd_q};

    // abandoning the open codeword at park
    wire        syn_on_open = open && hq_syn == hq_open;
    wire        flush = park_finish || park_quick;
    wire        abandon = flush && open;

    // syndrome unit and admission
    reg  [7:0]  syn_cnt;
    reg         load_q;
    reg         search_near;
    wire        solver_idle;
    wire        solved;
    wire        search_free;
    wire        handoff = solved && search_free;
    wire [8:0]  search_left;
    wire [4:0]  parity_wait = syn_n == {2'b00, syn_t, 1'b0} + 8'd1 ? syn_t : 5'd0;
    wire        admit_ok = (solver_idle || handoff) && !load_q && search_near;

    wire        syn_has  = hq_syn != hq_tail;
    wire        syn_last = syn_cnt == syn_n - 8'd1;
    wire        syn_take = syn_has && sq_cnt != 2'd0 && (!syn_last || admit_ok) && !abandon;
    wire        admit    = syn_take && syn_last;
    wire        sq_pop   = syn_take && sq0[33:32] == sq0[35:34];
    wire [7:0]  syn_byte = sq0[31 - 8*sq0[33:32] -: 8];

    // readout
    wire        rd_take;
    wire        rq_pop = rd_take && rq0[33:32] == rq0[35:34];
    wire [7:0]  rd_byte = rq0[31 - 8*rq0[33:32] -: 8];

    // write port, pointers and open codeword
    always @(posedge clk) begin
        if (rst) begin
            cw_wr_en <= 1'b0;
            wr_ptr <= 12'd0;
            cm_ptr <= 12'd0;
            open <= 1'b0;
        end else begin
            cw_wr_en <= do_take || chunk_write;
            cm_ptr <= wr_ptr;
            if (do_take) begin
                wr_ptr <= wr_ptr + 12'd1;
                if (do_first)
                    open <= 1'b1;
                if (do_last)
                    open <= 1'b0;
            end else if (chunk_write) begin
                wr_ptr <= wr_ptr + {9'd0, chunk};
            end else if (unpark_start) begin
                open <= 1'b1;
            end else if (abandon) begin
                wr_ptr <= open_start;
                cm_ptr <= open_start;
                open <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if ((do_take && do_first) || unpark_start)
            open_start <= wr_ptr;
        cw_wr_addr <= wr_ptr[10:2];
        if (mode == UNPARK) begin
            cw_wr_data <= unpark_stage[95:64] >> {wr_lane, 3'd0};
            cw_wr_mask <= ~(32'hffffffff >> {chunk, 3'd0}) >> {wr_lane, 3'd0};
        end else begin
            cw_wr_data <= {4{do_data}};
            cw_wr_mask <= 32'hff000000 >> {wr_lane, 3'd0};
        end
    end

    // header queue
    wire [2:0] hdr_slot = do_first ? hq_tail[2:0] : hq_open[2:0];

    always @(posedge clk) begin
        if (rst) begin
            hq_head <= 4'd0;
            hq_syn <= 4'd0;
            hq_tail <= 4'd0;
        end else begin
            if (do_take && do_first)
                hq_tail <= hq_tail + 4'd1;
            else if (unpark_start)
                hq_tail <= hq_tail + 4'd1;
            else if (abandon)
                hq_tail <= hq_tail - 4'd1;
            if (admit)
                hq_syn <= hq_syn + 4'd1;
            if (rf_busy && grant_rf && rf_left == {5'd0, rf_take})
                hq_head <= hq_head + 4'd1;
        end
    end

        // header fields are written under a constant index, since some
    // simulators misread a variable part-select on the left of an assignment
    integer slot;

    always @(posedge clk) begin
        for (slot = 0; slot < 8; slot = slot + 1) begin
            if (hq_tail[2:0] == slot) begin
                if (do_take && do_first) begin
                    hq_n[8*slot +: 8] <= do_n;
                    hq_t[5*slot +: 5] <= do_t;
                    hq_chan[3*slot +: 3] <= do_chan;
                end else if (unpark_start) begin
                    hq_n[8*slot +: 8] <= unpark_n_q;
                    hq_t[5*slot +: 5] <= unpark_t_q;
                    hq_chan[3*slot +: 3] <= unpark_chan_q;
                end
            end
            if (do_take && (do_first || do_last)) begin
                if (hdr_slot == slot)
                    hq_burst_end[slot] <= do_last && do_burst_end;
            end else if (unpark_start) begin
                if (hq_tail[2:0] == slot)
                    hq_burst_end[slot] <= 1'b0;
            end
        end
    end

    // mode, park and unpark
    always @(posedge clk) begin
        if (rst) begin
            mode <= NORMAL;
            park_pend <= 1'b0;
            unpark_pend <= 1'b0;
            park_done <= 1'b0;
            park_valid <= 1'b0;
        end else begin
            park_done <= 1'b0;
            if (park_req)
                park_pend <= 1'b1;
            if (unpark_req)
                unpark_pend <= 1'b1;
            if (park_emit)
                park_valid <= 1'b1;
            else if (park_ready)
                park_valid <= 1'b0;
            case (mode)
                NORMAL: begin
                    if (park_quick) begin
                        park_pend <= 1'b0;
                        park_done <= 1'b1;
                    end else if (park_start) begin
                        mode <= PARK;
                    end else if (unpark_start) begin
                        unpark_pend <= 1'b0;
                        if (unpark_left != 8'd0)
                            mode <= UNPARK;
                    end
                end
                PARK: begin
                    if (park_finish) begin
                        park_pend <= 1'b0;
                        park_done <= 1'b1;
                        mode <= NORMAL;
                    end
                end
                UNPARK: begin
                    if (unpark_left == 8'd0)
                        mode <= NORMAL;
                end
                default: mode <= NORMAL;
            endcase
        end
    end

    always @(posedge clk) begin
        if (park_start)
            park_count <= open ? open_bytes : 8'd0;
    end

    always @(posedge clk) begin
        if (unpark_req) begin
            unpark_left <= unpark_count;
            unpark_n_q <= unpark_n;
            unpark_t_q <= unpark_t;
            unpark_chan_q <= unpark_chan;
        end else if (chunk_write) begin
            unpark_left <= unpark_left - {5'd0, chunk};
        end
        if (unpark_req)
            unpark_untaken <= unpark_count;
        else if (unpark_take)
            unpark_untaken <= unpark_untaken - {4'd0, take_bytes};
        if (rst || mode != UNPARK)
            unpark_held <= 4'd0;
        else
            unpark_held <= held_after + (unpark_take ? take_bytes : 4'd0);
    end

        reg  [95:0] stage_next;
    integer     held;

    always @* begin
        stage_next = unpark_stage;
        if (chunk_write)
            stage_next = unpark_stage << {chunk, 3'd0};
        if (unpark_take) begin
            for (held = 0; held < 5; held = held + 1) begin
                if (held_after == held)
                    stage_next[95 - 8*held -: 64] = unpark_data;
            end
        end
    end

    always @(posedge clk) begin
        unpark_stage <= stage_next;
    end

    // park reads and the 64-bit words
    wire [63:0]  park_window  = park_queue[191 - 8*park_skew -: 64];
    wire [3:0]   park_valid_bytes = park_rest < 8'd8 ? park_rest[3:0] : 4'd8;
    wire [63:0]  park_mask    = ~(64'hffffffffffffffff >> {park_valid_bytes, 3'd0});
        reg  [191:0] park_shifted;
    reg  [2:0]   park_kept;
    integer      kept;

    always @* begin
        park_shifted = park_queue;
        park_kept = park_queue_cnt;
        if (park_emit) begin
            park_shifted = park_queue << {park_pops, 5'd0};
            park_kept = park_queue_cnt - park_pops;
        end
                if (push_pk) begin
            for (kept = 0; kept < 6; kept = kept + 1) begin
                if (park_kept == kept)
                    park_shifted[191 - 32*kept -: 32] = rd_q;
            end
        end
    end

    always @(posedge clk) begin
        if (rst || mode != PARK) begin
            park_queue_cnt <= 3'd0;
            park_occ <= 3'd0;
        end else begin
            park_queue_cnt <= park_kept + {2'd0, push_pk};
            park_occ <= park_occ + {2'd0, grant_pk} - (park_emit ? park_pops : 3'd0);
        end
        park_queue <= park_shifted;
        if (park_start) begin
            park_rest <= open_bytes;
            park_skew <= open_start[1:0];
            park_words <= open_words;
            park_fetched <= 9'd0;
            park_popped <= 9'd0;
            park_addr <= open_start[10:2];
        end else begin
            if (grant_pk) begin
                park_fetched <= park_fetched + 9'd1;
                park_addr <= park_addr + 9'd1;
            end
            if (park_emit) begin
                park_popped <= park_popped + {6'd0, park_pops};
                park_rest <= park_rest - {4'd0, park_valid_bytes};
            end
        end
        if (park_emit)
            park_data <= park_window & park_mask;
    end

    // syndrome prefetch
    always @(posedge clk) begin
        if (rst) begin
            sf_ptr <= 12'd0;
            sc_ptr <= 12'd0;
            syn_cnt <= 8'd0;
            epoch <= 1'b0;
            sq_cnt <= 2'd0;
            sq_occ <= 2'd0;
        end else if (abandon) begin
            epoch <= !epoch;
            sq_cnt <= 2'd0;
            sq_occ <= 2'd0;
            if (syn_on_open) begin
                sc_ptr <= open_start;
                sf_ptr <= open_start;
                syn_cnt <= 8'd0;
            end else begin
                sf_ptr <= sc_ptr;
            end
        end else begin
            if (grant_sf)
                sf_ptr <= sf_ptr + {9'd0, sf_take};
            if (syn_take) begin
                sc_ptr <= sc_ptr + 12'd1;
                syn_cnt <= syn_last ? 8'd0 : syn_cnt + 8'd1;
            end
            sq_occ <= sq_occ + {1'b0, grant_sf} - {1'b0, sq_pop};
            sq_cnt <= sq_cnt + {1'b0, push_sq} - {1'b0, sq_pop};
        end
    end

    always @(posedge clk) begin
        if (sq_pop) begin
            sq0 <= sq_cnt == 2'd2 ? sq1 : pushed;
            if (push_sq && sq_cnt == 2'd2)
                sq1 <= pushed;
        end else begin
            if (syn_take)
                sq0[33:32] <= sq0[33:32] + 2'd1;
            if (push_sq && sq_cnt == 2'd0)
                sq0 <= pushed;
            if (push_sq && sq_cnt == 2'd1)
                sq1 <= pushed;
        end
    end

    // readout prefetch
    always @(posedge clk) begin
        if (rst) begin
            rf_busy <= 1'b0;
            free_ptr <= 12'd0;
            rq_cnt <= 2'd0;
            rq_occ <= 2'd0;
        end else begin
            if (rf_open) begin
                rf_busy <= 1'b1;
                rf_ptr <= free_ptr;
                rf_left <= head_n - {2'd0, head_t, 1'b0};
            end else if (grant_rf) begin
                rf_ptr <= rf_ptr + {9'd0, rf_take};
                rf_left <= rf_left - {5'd0, rf_take};
                if (rf_left == {5'd0, rf_take}) begin
                    rf_busy <= 1'b0;
                    free_ptr <= free_ptr + {4'd0, head_n};
                end
            end
            rq_occ <= rq_occ + {1'b0, grant_rf} - {1'b0, rq_pop};
            rq_cnt <= rq_cnt + {1'b0, push_rq} - {1'b0, rq_pop};
        end
    end

    always @(posedge clk) begin
        if (rq_pop) begin
            rq0 <= rq_cnt == 2'd2 ? rq1 : pushed;
            if (push_rq && rq_cnt == 2'd2)
                rq1 <= pushed;
        end else begin
            if (rd_take)
                rq0[33:32] <= rq0[33:32] + 2'd1;
            if (push_rq && rq_cnt == 2'd0)
                rq0 <= pushed;
            if (push_rq && rq_cnt == 2'd1)
                rq1 <= pushed;
        end
    end

    // syndromes
    wire [255:0] syndromes;
    wire [7:0]   shorten;

    rs_syndrome u_syndrome (
        .clk       (clk),
        .in_valid  (syn_take),
        .in_first  (syn_cnt == 8'd0),
        .in_data   (syn_byte),
        .syndromes (syndromes),
        .shorten   (shorten)
    );

    // codeword at the solver
    reg  [7:0]  s_n;
    reg  [4:0]  s_t;
    reg  [2:0]  s_chan;
    reg         s_burst_end;
    reg  [15:0] s_stamp;
    reg         s_stall;
    reg  [15:0] now;

    always @(posedge clk) begin
        if (rst)
            load_q <= 1'b0;
        else
            load_q <= admit;
    end

    // A codeword in the solver, from its load to its hand-over, adds its own
    // search to the one under way. The search counts down once started and
    // counts its whole codeword in the cycle in which it starts, so a
    // one-cycle-old comparison is safe.
    wire        solver_held = (!solver_idle || load_q) && !handoff;
    wire [8:0]  solver_left = solver_held ? {1'b0, s_n} - {4'd0, s_t} + 9'd3 : 9'd0;

    always @(posedge clk) begin
        if (rst)
            search_near <= 1'b0;
        else
            search_near <= search_left + solver_left + {4'd0, parity_wait} <= LEFT_LIMIT;
    end

    always @(posedge clk) begin
        if (admit) begin
            s_n <= syn_n;
            s_t <= syn_t;
            s_chan <= hq_chan[3*hq_syn[2:0] +: 3];
            s_burst_end <= hq_burst_end[hq_syn[2:0]];
        end
    end

    // solver
    wire [135:0] locator;
    wire [127:0] omega;
    wire [5:0]   length;

    rs_solver #(
        .ELEMENTS (ELEMENTS)
    ) u_solver (
        .clk       (clk),
        .rst       (rst),
        .scan_en   (scan_en),
        .load      (load_q),
        .syndromes (syndromes),
        .shorten   (shorten),
        .t         (s_t),
        .idle      (solver_idle),
        .solved    (solved),
        .start     (handoff),
        .locator   (locator),
        .omega     (omega),
        .length    (length)
    );

    // search, Forney and readout
    wire ro_first;
    wire first_load;

    rs_chien_forney u_chien_forney (
        .clk              (clk),
        .rst              (rst),
        .free             (search_free),
        .left             (search_left),
        .start            (handoff),
        .locator          (locator),
        .length           (length),
        .t                (s_t),
        .n                (s_n),
        .chan             (s_chan),
        .burst_end        (s_burst_end),
        .omega            (omega),
        .rd_valid         (rq_cnt != 2'd0),
        .rd_data          (rd_byte),
        .rd_take          (rd_take),
        .ro_valid         (ro_valid),
        .ro_ready         (ro_ready),
        .ro_data          (ro_data),
        .ro_chan          (ro_chan),
        .ro_last          (ro_last),
        .ro_burst_end     (ro_burst_end),
        .ro_corrected     (ro_corrected),
        .ro_uncorrectable (ro_uncorrectable),
        .ro_first         (ro_first),
        .first_load       (first_load)
    );

    // latency from the last byte into the syndrome unit to the first byte out
    reg  [15:0] c_stamp;
    reg         c_stall;
    reg  [15:0] o_stamp;
    reg         o_stall;

    wire        stall = ro_valid && !ro_ready;
    wire        first_out = ro_valid && ro_ready && ro_first;
    wire [15:0] latency = now - o_stamp + 16'd1;

    always @(posedge clk) begin
        if (rst)
            now <= 16'd0;
        else
            now <= now + 16'd1;
    end

    always @(posedge clk) begin
        if (admit) begin
            s_stamp <= now;
            s_stall <= 1'b0;
        end else if (stall) begin
            s_stall <= 1'b1;
        end
        if (handoff) begin
            c_stamp <= s_stamp;
            c_stall <= s_stall || stall;
        end else if (stall) begin
            c_stall <= 1'b1;
        end
        if (first_load) begin
            o_stamp <= c_stamp;
            o_stall <= c_stall || stall;
        end else if (stall) begin
            o_stall <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            perf_rs_latency_valid <= 1'b0;
        end else begin
            perf_rs_latency_valid <= first_out;
        end
        if (first_out)
            perf_rs_latency <= latency;
    end

    // Only a codeword that met no output stall is held to the limit.
    always @(posedge clk) begin
        if (!rst && first_out && !o_stall)
            assert (latency <= LATENCY_MAX);
    end

    assign rs_in_idle = !cw_wr_en && mode == NORMAL && !unpark_pend;

    // codewords past the syndrome unit whose last byte has not left
    reg  [3:0]  cw_busy;

    wire        cw_leave = ro_valid && ro_ready && ro_last;

    always @(posedge clk) begin
        if (rst)
            cw_busy <= 4'd0;
        else
            cw_busy <= cw_busy + {3'd0, admit} - {3'd0, cw_leave};
    end

    assign rs_idle = rs_in_idle && !park_pend && hq_syn == hq_tail && cw_busy == 4'd0;

endmodule
