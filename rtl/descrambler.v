module descrambler (
    input  wire         clk,
    input  wire         rst,

    input  wire         vo_valid,
    output wire         vo_ready,
    input  wire [5:0]   vo_bits,
    input  wire [2:0]   vo_nbits,
    input  wire         vo_first,
    input  wire [2:0]   vo_chan,
    input  wire [4:0]   vo_t,
    input  wire [7:0]   vo_k,
    input  wire         vo_shorten,
    input  wire [14:0]  vo_seed,
    input  wire         vo_scramble,
    input  wire [17:0]  vo_bytes,
    input  wire         vo_last,

    output wire         dsc_idle,
    output wire [127:0] dsc_state,
    input  wire         dsc_load,
    input  wire [127:0] dsc_state_in,

    output wire         do_valid,
    input  wire         do_ready,
    output wire [7:0]   do_data,
    output wire         do_first,
    output wire [2:0]   do_chan,
    output wire [7:0]   do_n,
    output wire [4:0]   do_t,
    output wire         do_last,
    output wire         do_burst_end
);

    // dsc_state layout, bits 50..0 as context words 1 and 7:
    //   14..0    scrambler register
    //   32..15   burst bytes still to be framed
    //   40..33   bytes still to come in the current codeword (0: none open)
    //   47..41   packer residue, right-aligned, newest bit in bit 41
    //   50..48   residue count
    //   53..51   channel
    //   58..54   T
    //   66..59   k
    //   67       shorten
    //   68       scrambler enable
    //   127..69  zero
    // T and k may be given raw or already limited; they are limited again here.

    reg  [14:0] scr;
    reg  [17:0] remain;
    reg  [7:0]  cw_left;
    reg  [6:0]  res;
    reg  [2:0]  res_count;
    reg  [2:0]  chan;
    reg  [4:0]  t_field;
    reg  [7:0]  k_field;
    reg         shorten;
    reg         scramble;
    wire        out_room;
    wire        take = vo_valid & out_room;

    assign vo_ready = out_room;

    // state seen by this transfer: a new header replaces the registers

    wire [14:0] cur_scr = vo_first ? vo_seed : scr;
    wire [17:0] cur_remain = vo_first ? vo_bytes : remain;
    wire [7:0]  cur_cw_left = vo_first ? 8'd0 : cw_left;
    wire [6:0]  cur_res = vo_first ? 7'd0 : res;
    wire [2:0]  cur_res_count = vo_first ? 3'd0 : res_count;
    wire [2:0]  cur_chan = vo_first ? vo_chan : chan;
    wire [4:0]  cur_t_field = vo_first ? vo_t : t_field;
    wire [7:0]  cur_k_field = vo_first ? vo_k : k_field;
    wire        cur_shorten = vo_first ? vo_shorten : shorten;
    wire        cur_scramble = vo_first ? vo_scramble : scramble;

    // codeword size with the profile limits

    wire [4:0]  t_lim = (cur_t_field > 5'd16) ? 5'd16 : cur_t_field;
    wire [7:0]  k_lim = (cur_k_field == 8'd0) ? 8'd1 : cur_k_field;
    wire [8:0]  n_sum = {1'b0, k_lim} + {3'd0, t_lim, 1'b0};
    wire [7:0]  n_lim = n_sum[8] ? 8'd255 : n_sum[7:0];
    wire [5:0]  parity = {t_lim, 1'b0};

    // descramble up to six bits, first bit in bit 5

    reg  [5:0]  pattern;
    reg  [5:0]  clear;
    reg  [14:0] scr_next;
    integer     b;

    always @(*) begin
        for (b = 0; b < 6; b = b + 1) begin
            pattern[5 - b] = cur_scr[14 - b] ^ cur_scr[13 - b];
        end
    end

    always @(*) begin
        clear = vo_bits;
        if (cur_scramble)
            clear = vo_bits ^ pattern;
    end

    always @(*) begin
        case (vo_nbits)
            3'd0: scr_next = cur_scr;
            3'd1: scr_next = {cur_scr[13:0], pattern[5]};
            3'd2: scr_next = {cur_scr[12:0], pattern[5:4]};
            3'd3: scr_next = {cur_scr[11:0], pattern[5:3]};
            3'd4: scr_next = {cur_scr[10:0], pattern[5:2]};
            3'd5: scr_next = {cur_scr[9:0], pattern[5:1]};
            default: scr_next = {cur_scr[8:0], pattern};
        endcase
        if (~cur_scramble)
            scr_next = cur_scr;
    end

    // byte packer

    wire [2:0]  nbits = (vo_nbits > 3'd6) ? 3'd6 : vo_nbits;
    wire [3:0]  fill = {1'b0, cur_res_count} + {1'b0, nbits};
    wire [12:0] acc = ({6'd0, cur_res} << nbits) | ({7'd0, clear} >> (3'd6 - nbits));
    wire        byte_done = fill[3];
    wire [2:0]  spill = fill[2:0];
    wire [12:0] aligned = acc >> spill;
    wire [7:0]  packed_byte = aligned[7:0];
    wire [6:0]  spill_mask = (7'd1 << spill) - 7'd1;
    wire [6:0]  res_next = byte_done ? acc[6:0] & spill_mask : acc[6:0];
    wire [2:0]  res_count_next = vo_last ? 3'd0 : (byte_done ? spill : fill[2:0]);

    // codeword framer

    wire [17:0] remain_after = cur_remain - 18'd1;
    wire        more = (remain_after >= {10'd0, n_lim}) | (cur_shorten & (remain_after > {12'd0, parity}));
    wire        full_cw = cur_remain >= {10'd0, n_lim};
    wire        short_cw = cur_shorten & (cur_remain > {12'd0, parity});
    wire [7:0]  open_len = full_cw ? n_lim : cur_remain[7:0];
    wire        in_burst = cur_remain != 18'd0;
    wire        opening = cur_cw_left == 8'd0;
    wire        keep = in_burst & (~opening | full_cw | short_cw);
    wire [7:0]  left = opening ? open_len : cur_cw_left;
    wire        closing = left == 8'd1;
    wire        emit = take & byte_done & keep;

    always @(posedge clk) begin
        if (rst) begin
            remain <= 18'd0;
            cw_left <= 8'd0;
            res_count <= 3'd0;
        end else if (dsc_load) begin
            remain <= dsc_state_in[32:15];
            cw_left <= dsc_state_in[40:33];
            res_count <= dsc_state_in[50:48];
        end else if (take) begin
            remain <= (byte_done & in_burst) ? remain_after : cur_remain;
            cw_left <= (byte_done & keep) ? left - 8'd1 : cur_cw_left;
            res_count <= res_count_next;
        end
    end

    always @(posedge clk) begin
        if (dsc_load) begin
            scr <= dsc_state_in[14:0];
            res <= dsc_state_in[47:41];
            chan <= dsc_state_in[53:51];
            t_field <= dsc_state_in[58:54];
            k_field <= dsc_state_in[66:59];
            shorten <= dsc_state_in[67];
            scramble <= dsc_state_in[68];
        end else if (take) begin
            scr <= scr_next;
            res <= res_next;
            chan <= cur_chan;
            t_field <= cur_t_field;
            k_field <= cur_k_field;
            shorten <= cur_shorten;
            scramble <= cur_scramble;
        end
    end

    assign dsc_state = {59'd0, scramble, shorten, k_field, t_field, chan, res_count, res, cw_left, remain, scr};

    // output skid buffer

    reg         out_valid;
    reg  [26:0] out_word;
    reg         skid_valid;
    reg  [26:0] skid_word;
    wire [26:0] push_word = {packed_byte, opening, cur_chan, open_len, t_lim, closing, closing & ~more};
    wire        pop = out_valid & do_ready;

    assign out_room = ~skid_valid;

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            if (pop)
                skid_valid <= 1'b0;
        end else if (emit) begin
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
            if (pop)
                out_word <= skid_word;
        end else if (emit) begin
            if (out_valid & ~pop)
                skid_word <= push_word;
            else
                out_word <= push_word;
        end
    end

    assign do_valid = out_valid;
    assign do_data = out_word[26:19];
    assign do_first = out_word[18];
    assign do_chan = out_word[17:15];
    assign do_n = out_word[14:7];
    assign do_t = out_word[6:2];
    assign do_last = out_word[1];
    assign do_burst_end = out_word[0];
    assign dsc_idle = ~out_valid;

endmodule
