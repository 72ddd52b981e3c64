module tcm_viterbi (
    input  wire         clk,
    input  wire         rst,
    input  wire         scan_en,

    input  wire         rd_valid,
    output wire         rd_ready,
    input  wire [7:0]   rd_i,
    input  wire [7:0]   rd_q,
    input  wire         rd_first,
    input  wire         rd_last,

    input  wire         hdr_valid,
    output wire         hdr_ready,
    input  wire [2:0]   hdr_chan,
    input  wire [2:0]   hdr_const,
    input  wire [4:0]   hdr_t,
    input  wire [7:0]   hdr_k,
    input  wire         hdr_shorten,
    input  wire [14:0]  hdr_seed,
    input  wire         hdr_scramble,
    input  wire [17:0]  hdr_bytes,

    output wire         vit_idle,
    output wire [63:0]  vit_pm,
    output wire [4:0]   vit_v,
    output wire [2:0]   vit_const,
    input  wire [3:0]   vit_surv_sel,
    output wire [63:0]  vit_surv_rdata,
    input  wire         vit_load,
    input  wire [63:0]  vit_pm_in,
    input  wire [4:0]   vit_v_in,
    input  wire [2:0]   vit_const_in,
    input  wire         vit_surv_we,
    input  wire [63:0]  vit_surv_wdata,

    output wire         vo_valid,
    input  wire         vo_ready,
    output wire [5:0]   vo_bits,
    output wire [2:0]   vo_nbits,
    output wire         vo_first,
    output wire [2:0]   vo_chan,
    output wire [4:0]   vo_t,
    output wire [7:0]   vo_k,
    output wire         vo_shorten,
    output wire [14:0]  vo_seed,
    output wire         vo_scramble,
    output wire [17:0]  vo_bytes,
    output wire         vo_last
);

    // A survivor entry holds the symbol's bits in release order, first bit in
    // bit 5 and unused low bits 0, so it leaves as vo_bits unchanged.
    // State s = 4a + 2b + c keeps entry e (0 newest, 15 oldest) in bits
    // 6e+5 .. 6e of its 96-bit survivor. Context word w < 8 is bits 63..0 of
    // state w. Word 8 + p holds bits 95..64 of state 2p + 1 in its upper half
    // and bits 95..64 of state 2p in its lower half.

    // A burst's header leaves with vo_first on its first released symbol, or
    // alone with vo_nbits = 0 when the output would otherwise idle. The second
    // case lets a burst that has released nothing yet reach vit_idle at a frame
    // end, so the descrambler already holds the header when it is saved.

    genvar g;
    integer s;
    integer h;

    // parameters of the constellation

    function [1:0] half_log_i;
        input [2:0] code;
        case (code)
            3'd0: half_log_i = 2'd0;
            3'd1: half_log_i = 2'd0;
            3'd2: half_log_i = 2'd1;
            3'd3: half_log_i = 2'd1;
            default: half_log_i = 2'd2;
        endcase
    endfunction

    function [1:0] half_log_q;
        input [2:0] code;
        case (code)
            3'd0: half_log_q = 2'd0;
            3'd1: half_log_q = 2'd1;
            3'd2: half_log_q = 2'd1;
            3'd3: half_log_q = 2'd2;
            3'd4: half_log_q = 2'd2;
            default: half_log_q = 2'd3;
        endcase
    endfunction

    function [2:0] d_log;
        input [2:0] code;
        case (code)
            3'd0: d_log = 3'd6;
            3'd1: d_log = 3'd5;
            3'd2: d_log = 3'd5;
            3'd3: d_log = 3'd4;
            3'd4: d_log = 3'd4;
            default: d_log = 3'd3;
        endcase
    endfunction

    function lt;
        input [7:0] a;
        input [7:0] b;
        reg   [7:0] diff;
        begin
            diff = a - b;
            lt = diff[7];
        end
    endfunction

    // header queue

    reg  [50:0] hq_mem [0:3];
    reg  [1:0]  hq_wr;
    reg  [1:0]  hq_rd;
    reg  [2:0]  hq_count;
    wire        hq_full = hq_count[2];
    wire        hq_push;
    wire        hq_pop;
    wire [50:0] hq_head = hq_mem[hq_rd];

    always @(posedge clk) begin
        if (hq_push)
            hq_mem[hq_wr] <= {hdr_chan, hdr_t, hdr_k, hdr_shorten, hdr_seed, hdr_scramble, hdr_bytes};
    end

    always @(posedge clk) begin
        if (rst) begin
            hq_wr <= 2'd0;
            hq_rd <= 2'd0;
            hq_count <= 3'd0;
        end else begin
            if (hq_push)
                hq_wr <= hq_wr + 2'd1;
            if (hq_pop)
                hq_rd <= hq_rd + 2'd1;
            if (hq_push & ~hq_pop)
                hq_count <= hq_count + 3'd1;
            else if (hq_pop & ~hq_push)
                hq_count <= hq_count - 3'd1;
        end
    end

    assign vo_chan = hq_head[50:48];
    assign vo_t = hq_head[47:43];
    assign vo_k = hq_head[42:35];
    assign vo_shorten = hq_head[34];
    assign vo_seed = hq_head[33:19];
    assign vo_scramble = hq_head[18];
    assign vo_bytes = hq_head[17:0];

    // input stage

    reg         in_valid;
    reg  [7:0]  in_i;
    reg  [7:0]  in_q;
    reg         in_first;
    reg         in_last;
    reg  [2:0]  in_const;
    reg  [2:0]  burst_const;
    wire        in_ready;
    wire        ax_ready;
    wire [2:0]  hdr_code = (hdr_const > 3'd5) ? 3'd5 : hdr_const;
    wire        take;

    assign rd_ready = in_ready & (~rd_first | (hdr_valid & ~hq_full));
    assign hdr_ready = in_ready & rd_valid & rd_first & ~hq_full;
    assign take = rd_valid & rd_ready;
    assign hq_push = take & rd_first;
    assign in_ready = ~in_valid | ax_ready;

    always @(posedge clk) begin
        if (rst)
            in_valid <= 1'b0;
        else if (in_ready)
            in_valid <= take;
    end

    always @(posedge clk) begin
        if (take) begin
            in_i <= rd_i;
            in_q <= rd_q;
            in_first <= rd_first;
            in_last <= rd_last;
            in_const <= rd_first ? hdr_code : burst_const;
        end
    end

    always @(posedge clk) begin
        if (rst)
            burst_const <= 3'd0;
        else if (vit_load)
            burst_const <= vit_const_in;
        else if (take & rd_first)
            burst_const <= hdr_code;
    end

    // axis stage: nearest candidate and its neighbour for each axis and parity

    reg         ax_valid;
    reg         ax_first;
    reg         ax_last;
    reg  [2:0]  ax_const;
    reg  [11:0] ax_k;
    reg  [39:0] ax_e;
    reg  [3:0]  ax_up;
    reg  [3:0]  ax_nb;
    wire        sub_ready;
    wire [2:0]  in_dlog = d_log(in_const);
    wire [11:0] ax_k_next;
    wire [39:0] ax_e_next;
    wire [3:0]  ax_up_next;
    wire [3:0]  ax_nb_next;

    assign ax_ready = ~ax_valid | sub_ready;

    generate
        for (g = 0; g < 4; g = g + 1) begin : axis
            localparam [1:0] COMBO = g;
            localparam PAR = COMBO[0];
            wire        [1:0] half_log = COMBO[1] ? half_log_q(in_const) : half_log_i(in_const);
            wire        [2:0] last_k = (3'd1 << half_log) - 3'd1;
            wire signed [9:0] x = COMBO[1] ? {{2{in_q[7]}}, in_q} : {{2{in_i[7]}}, in_i};
            wire signed [9:0] span = (COMBO[1] | ~in_const[0]) ? 10'sd128 : 10'sd64;
            wire signed [9:0] first_pos = (10'sd1 + 10'sd2 * PAR) <<< in_dlog;
            wire signed [9:0] u = x + span - first_pos;
            wire signed [9:0] half_step = (10'sd2 <<< in_dlog) - 10'sd1;
            wire signed [9:0] t = u + half_step;
            wire signed [9:0] k_raw = t >>> (in_dlog + 3'd2);
            wire        [2:0] k = t[9] ? 3'd0 : (k_raw > $signed({7'd0, last_k})) ? last_k : k_raw[2:0];
            wire signed [9:0] e = u - ($signed({7'd0, k}) <<< (in_dlog + 3'd2));
            wire              down_ok = k != 3'd0;
            wire              up_ok = k != last_k;
            assign ax_k_next[3*g +: 3] = k;
            assign ax_e_next[10*g +: 10] = e;
            assign ax_up_next[g] = up_ok & ((~e[9] & (e != 10'sd0)) | ~down_ok);
            assign ax_nb_next[g] = up_ok | down_ok;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            ax_valid <= 1'b0;
        else if (ax_ready)
            ax_valid <= in_valid;
    end

    always @(posedge clk) begin
        if (ax_ready & in_valid) begin
            ax_first <= in_first;
            ax_last <= in_last;
            ax_const <= in_const;
            ax_k <= ax_k_next;
            ax_e <= ax_e_next;
            ax_up <= ax_up_next;
            ax_nb <= ax_nb_next;
        end
    end

    // subset stage: pick each subset's point, saturated axis errors and uncoded bits

    reg         sub_valid;
    reg         sub_first;
    reg         sub_last;
    reg  [2:0]  sub_const;
    reg  [31:0] sub_ex;
    reg  [31:0] sub_ey;
    reg  [7:0]  sub_empty;
    reg  [31:0] sub_unc;
    wire        br_ready;
    wire [2:0]  ax_dlog = d_log(ax_const);
    wire [1:0]  ax_rbits = (half_log_q(ax_const) == 2'd0) ? 2'd0 : half_log_q(ax_const) - 2'd1;
    wire [31:0] sub_ex_next;
    wire [31:0] sub_ey_next;
    wire [7:0]  sub_empty_next;
    wire [31:0] sub_unc_next;

    assign sub_ready = ~sub_valid | br_ready;

    function [3:0] axis_error;
        input [9:0] distance;
        input [2:0] dlog;
        reg   [9:0] scaled;
        begin
            scaled = distance >> (dlog - 3'd2);
            axis_error = (scaled > 10'd15) ? 4'd15 : scaled[3:0];
        end
    endfunction

    generate
        for (g = 0; g < 4; g = g + 1) begin : pair
            localparam Z1 = g / 2;
            localparam Z0 = g % 2;
            localparam CI = Z1;
            localparam CQ = 2 + (Z0 ^ Z1);
            wire        [2:0] ki = ax_k[3*CI +: 3];
            wire        [2:0] kq = ax_k[3*CQ +: 3];
            wire signed [9:0] ei = ax_e[10*CI +: 10];
            wire signed [9:0] eq = ax_e[10*CQ +: 10];
            wire              upi = ax_up[CI];
            wire              upq = ax_up[CQ];
            wire              nbi = ax_nb[CI];
            wire              nbq = ax_nb[CQ];
            wire signed [9:0] oxi = upi ? ei : -ei;
            wire signed [9:0] oxq = upq ? eq : -eq;
            wire signed [9:0] far = 10'sd4 <<< ax_dlog;
            wire        [9:0] ai = ei[9] ? -ei : ei;
            wire        [9:0] aq = eq[9] ? -eq : eq;
            wire        [9:0] bi = far - oxi;
            wire        [9:0] bq = far - oxq;
            wire        [2:0] kbi = upi ? ki + 3'd1 : ki - 3'd1;
            wire        [2:0] kbq = upq ? kq + 3'd1 : kq - 3'd1;
            wire              near_z2 = ki[0] ^ kq[0];
            wire              use_i = nbi & (~nbq | (oxi >= oxq));
            wire        [3:0] near_ex = axis_error(ai, ax_dlog);
            wire        [3:0] near_ey = axis_error(aq, ax_dlog);
            wire        [3:0] alt_ex = axis_error(use_i ? bi : ai, ax_dlog);
            wire        [3:0] alt_ey = axis_error(use_i ? aq : bq, ax_dlog);
            wire        [2:0] alt_p = use_i ? kbi : ki;
            wire        [2:0] alt_r = use_i ? kq : kbq;
            wire        [3:0] near_unc = ({1'b0, ki} << ax_rbits) | {2'd0, kq[2:1]};
            wire        [3:0] alt_unc = ({1'b0, alt_p} << ax_rbits) | {2'd0, alt_r[2:1]};
            assign sub_ex_next[4*g +: 4] = near_z2 ? alt_ex : near_ex;
            assign sub_ey_next[4*g +: 4] = near_z2 ? alt_ey : near_ey;
            assign sub_unc_next[4*g +: 4] = near_z2 ? alt_unc : near_unc;
            assign sub_empty_next[g] = near_z2 & ~nbi & ~nbq;
            assign sub_ex_next[4*g+16 +: 4] = near_z2 ? near_ex : alt_ex;
            assign sub_ey_next[4*g+16 +: 4] = near_z2 ? near_ey : alt_ey;
            assign sub_unc_next[4*g+16 +: 4] = near_z2 ? near_unc : alt_unc;
            assign sub_empty_next[g+4] = ~near_z2 & ~nbi & ~nbq;
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            sub_valid <= 1'b0;
        else if (sub_ready)
            sub_valid <= ax_valid;
    end

    always @(posedge clk) begin
        if (sub_ready & ax_valid) begin
            sub_first <= ax_first;
            sub_last <= ax_last;
            sub_const <= ax_const;
            sub_ex <= sub_ex_next;
            sub_ey <= sub_ey_next;
            sub_empty <= sub_empty_next;
            sub_unc <= sub_unc_next;
        end
    end

    // branch stage: branch metrics and survivor entries

    reg         br_valid;
    reg         br_first;
    reg         br_last;
    reg  [2:0]  br_const;
    reg  [39:0] br_bm;
    reg  [47:0] br_ent;
    wire        fire;
    wire [39:0] br_bm_next;
    wire [47:0] br_ent_next;

    assign br_ready = ~br_valid | fire;

    generate
        for (g = 0; g < 8; g = g + 1) begin : branch
            wire [3:0] ex = sub_ex[4*g +: 4];
            wire [3:0] ey = sub_ey[4*g +: 4];
            wire [3:0] unc = sub_unc[4*g +: 4];
            wire [7:0] ex2 = ex * ex;
            wire [7:0] ey2 = ey * ey;
            wire [8:0] sum = ex2 + ey2;
            localparam [2:0] SUBSET = g;
            reg  [5:0] ent;
            assign br_bm_next[5*g +: 5] = (sub_empty[g] | (sum[8:2] > 7'd31)) ? 5'd31 : sum[6:2];
            assign br_ent_next[6*g +: 6] = ent;
            always @(*) begin
                case (sub_const)
                    3'd0: ent = {SUBSET[1], 5'd0};
                    3'd1: ent = {SUBSET[2:1], 4'd0};
                    3'd2: ent = {unc[0], SUBSET[2:1], 3'd0};
                    3'd3: ent = {unc[1:0], SUBSET[2:1], 2'd0};
                    3'd4: ent = {unc[2:0], SUBSET[2:1], 1'b0};
                    default: ent = {unc, SUBSET[2:1]};
                endcase
            end
        end
    endgenerate

    always @(posedge clk) begin
        if (rst)
            br_valid <= 1'b0;
        else if (br_ready)
            br_valid <= sub_valid;
    end

    always @(posedge clk) begin
        if (br_ready & sub_valid) begin
            br_first <= sub_first;
            br_last <= sub_last;
            br_const <= sub_const;
            br_bm <= br_bm_next;
            br_ent <= br_ent_next;
        end
    end

    // add-compare-select

    reg  [63:0]  pm;
    wire [767:0] surv;
    reg          pend;
    reg          pend_last;
    reg  [4:0]   v;
    reg  [2:0]   acs_const;
    wire         qpsk = br_const == 3'd0;
    wire [63:0]  pm_start;
    wire [63:0]  pm_next;
    wire [767:0] surv_next;
    wire [4:0]   v_next = br_first ? 5'd1 : (v[4] ? 5'd16 : v + 5'd1);

    generate
        for (g = 0; g < 8; g = g + 1) begin : start
            if (g == 0) begin : zero
                assign pm_start[7:0] = br_first ? 8'd0 : pm[7:0];
            end else begin : other
                assign pm_start[8*g +: 8] = br_first ? 8'd64 : pm[8*g +: 8];
            end
        end
    endgenerate

    generate
        for (g = 0; g < 8; g = g + 1) begin : acs
            localparam A = g / 4;
            localparam B = (g / 2) % 2;
            localparam C = g % 2;
            localparam P0 = 4 * B + 2 * C + A;
            localparam P1 = 4 * B + 2 * (1 - C) + A;
            localparam P2 = 4 * (1 - B) + 2 * C + A;
            localparam P3 = 4 * (1 - B) + 2 * (1 - C) + A;
            wire [7:0] c0 = pm_start[8*P0 +: 8] + {3'd0, br_bm[5*A +: 5]};
            wire [7:0] c1 = pm_start[8*P1 +: 8] + {3'd0, br_bm[5*(2+A) +: 5]};
            wire [7:0] c2 = pm_start[8*P2 +: 8] + {3'd0, br_bm[5*(4+A) +: 5]};
            wire [7:0] c3 = pm_start[8*P3 +: 8] + {3'd0, br_bm[5*(6+A) +: 5]};
            wire       l10 = lt(c1, c0);
            wire       l20 = lt(c2, c0) & ~qpsk;
            wire       l21 = lt(c2, c1) & ~qpsk;
            wire       l30 = lt(c3, c0) & ~qpsk;
            wire       l31 = lt(c3, c1) & ~qpsk;
            wire       l32 = lt(c3, c2);
            wire       w1 = l10 & ~l21 & ~l31;
            wire       w2 = l20 & l21 & ~l32;
            wire       w3 = l30 & l31 & l32;
            wire [95:0] s0 = {surv[96*P0 +: 90], br_ent[6*A +: 6]};
            wire [95:0] s1 = {surv[96*P1 +: 90], br_ent[6*(2+A) +: 6]};
            wire [95:0] s2 = {surv[96*P2 +: 90], br_ent[6*(4+A) +: 6]};
            wire [95:0] s3 = {surv[96*P3 +: 90], br_ent[6*(6+A) +: 6]};
            wire [1:0] pick = {w2 | w3, w1 | w3};
            assign pm_next[8*g +: 8] = pick[1] ? (pick[0] ? c3 : c2) : (pick[0] ? c1 : c0);
            assign surv_next[96*g +: 96] = pick[1] ? (pick[0] ? s3 : s2) : (pick[0] ? s1 : s0);
        end
    endgenerate

    always @(posedge clk) begin
        if (vit_load)
            pm <= vit_pm_in;
        else if (fire)
            pm <= pm_next;
    end

    always @(posedge clk) begin
        if (rst) begin
            v <= 5'd0;
            acs_const <= 3'd0;
        end else if (vit_load) begin
            v <= vit_v_in;
            acs_const <= vit_const_in;
        end else if (fire) begin
            v <= v_next;
            acs_const <= br_const;
        end
    end

    // survivor registers, one clock gate per context word, clocked when a
    // symbol is decided or the word is restored

    generate
        for (g = 0; g < 12; g = g + 1) begin : surv_store
            localparam [3:0] WORD = g;
            localparam LOW = 96 * (2 * g - 16) + 64;
            localparam HIGH = 96 * (2 * g - 15) + 64;
            wire word_clk;
            clock_gate u_gate (
                .clk         (clk),
                .enable      (fire | (vit_surv_we & (vit_surv_sel == WORD))),
                .test_enable (scan_en),
                .gclk        (word_clk)
            );
            reg  [63:0] word;
            if (g < 8) begin : low_bits
                always @(posedge word_clk) begin
                    word <= vit_surv_we ? vit_surv_wdata : surv_next[96*g +: 64];
                end
                assign surv[96*g +: 64] = word;
            end else begin : high_bits
                always @(posedge word_clk) begin
                    word <= vit_surv_we ? vit_surv_wdata : {surv_next[HIGH +: 32], surv_next[LOW +: 32]};
                end
                assign surv[LOW +: 32] = word[31:0];
                assign surv[HIGH +: 32] = word[63:32];
            end
        end
    endgenerate

    // context reads share the best-state multiplexer, which is free while no release is pending

    reg  [2:0]  best_state;
    wire [2:0]  view_state = pend ? best_state : vit_surv_sel[2:0];
    wire [95:0] best_surv = surv[96*view_state +: 96];
    wire [63:0] surv_word;
    wire [1:0]  word_pair = vit_surv_sel[1:0];

    assign surv_word = vit_surv_sel[3] ? {surv[96*(2*word_pair+1)+64 +: 32], surv[96*(2*word_pair)+64 +: 32]} : best_surv[63:0];
    assign vit_surv_rdata = surv_word;
    assign vit_pm = pm;
    assign vit_v = v;
    assign vit_const = acs_const;

    // best state on the registered metrics, lowest index among equals

    reg  [7:0]  best;

    always @(*) begin
        for (s = 0; s < 8; s = s + 1) begin
            best[s] = 1'b1;
            for (h = 0; h < 8; h = h + 1) begin
                if (h < s)
                    best[s] = best[s] & lt(pm[8*s +: 8], pm[8*h +: 8]);
                if (h > s)
                    best[s] = best[s] & ~lt(pm[8*h +: 8], pm[8*s +: 8]);
            end
        end
    end

    always @(*) begin
        best_state = 3'd0;
        for (s = 1; s < 8; s = s + 1) begin
            if (best[s])
                best_state = best_state | s[2:0];
        end
    end

    // release

    reg         acs_due;
    reg  [95:0] rel;
    reg  [4:0]  rel_count;
    reg         rel_due;
    reg  [2:0]  rel_const;
    reg  [5:0]  rel_entry;
    wire        out_room;
    wire        rel_empty = rel_count == 5'd0;
    wire        rel_send = ~rel_empty & out_room;
    wire        pend_full = v[4];
    wire        pend_send = pend & pend_full & rel_empty & out_room;
    wire        pend_copy = pend & pend_last & (pend_full ? rel_empty & out_room : rel_empty | (rel_count == 5'd1 & out_room));
    wire        pend_go = pend & (pend_last ? pend_copy : pend_send);
    wire        hdr_send = ~pend & acs_due & rel_empty & out_room;

    assign fire = br_valid & (~pend | pend_go);

    always @(*) begin
        rel_entry = 6'd0;
        for (h = 0; h < 16; h = h + 1) begin
            if (rel_count == h[4:0] + 5'd1)
                rel_entry = rel[6*h +: 6];
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            pend <= 1'b0;
            pend_last <= 1'b0;
        end else if (fire) begin
            pend <= v_next[4] | br_last;
            pend_last <= br_last;
        end else if (pend_go) begin
            pend <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst)
            acs_due <= 1'b0;
        else if (vit_load)
            acs_due <= 1'b0;
        else if (fire & br_first)
            acs_due <= 1'b1;
        else if (pend_go | hdr_send)
            acs_due <= 1'b0;
    end

    always @(posedge clk) begin
        if (rst) begin
            rel_count <= 5'd0;
            rel_due <= 1'b0;
        end else if (pend_copy) begin
            rel_count <= pend_full ? 5'd15 : v;
            rel_due <= acs_due & ~pend_full;
        end else if (rel_send) begin
            rel_count <= rel_count - 5'd1;
            rel_due <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (pend_copy) begin
            rel <= best_surv;
            rel_const <= acs_const;
        end
    end

    // output skid buffer

    reg         out_valid;
    reg  [5:0]  out_bits;
    reg  [2:0]  out_nbits;
    reg         out_first;
    reg         out_last;
    reg         skid_valid;
    reg  [5:0]  skid_bits;
    reg  [2:0]  skid_nbits;
    reg         skid_first;
    reg         skid_last;
    reg         push;
    reg  [5:0]  push_bits;
    reg  [2:0]  push_nbits;
    reg         push_first;
    reg         push_last;
    wire        pop = out_valid & vo_ready;

    assign out_room = ~skid_valid;

    always @(*) begin
        push = 1'b1;
        push_bits = best_surv[95:90];
        push_nbits = acs_const + 3'd1;
        push_first = acs_due;
        push_last = 1'b0;
        if (rel_send) begin
            push_bits = rel_entry;
            push_nbits = rel_const + 3'd1;
            push_first = rel_due;
            push_last = rel_count == 5'd1;
        end else if (hdr_send) begin
            push_bits = 6'd0;
            push_nbits = 3'd0;
            push_first = 1'b1;
        end else if (~pend_send) begin
            push = 1'b0;
        end
    end

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            if (pop) begin
                skid_valid <= 1'b0;
            end
        end else if (push) begin
            if (out_valid & ~pop)
                skid_valid <= 1'b1;
            else
                out_valid <= 1'b1;
        end else if (pop) begin
            out_valid <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (skid_valid) begin
            if (pop) begin
                out_bits <= skid_bits;
                out_nbits <= skid_nbits;
                out_first <= skid_first;
                out_last <= skid_last;
            end
        end else if (push) begin
            if (out_valid & ~pop) begin
                skid_bits <= push_bits;
                skid_nbits <= push_nbits;
                skid_first <= push_first;
                skid_last <= push_last;
            end else begin
                out_bits <= push_bits;
                out_nbits <= push_nbits;
                out_first <= push_first;
                out_last <= push_last;
            end
        end
    end

    assign vo_valid = out_valid;
    assign vo_bits = out_bits;
    assign vo_nbits = out_nbits;
    assign vo_first = out_first;
    assign vo_last = out_last;
    assign hq_pop = pop & out_first;

    assign vit_idle = ~in_valid & ~ax_valid & ~sub_valid & ~br_valid & ~pend & rel_empty & ~acs_due & ~out_valid;

endmodule
