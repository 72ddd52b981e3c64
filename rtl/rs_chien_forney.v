module rs_chien_forney (
    input              clk,
    input              rst,
    output             free,
    output     [8:0]   left,
    input              start,
    input      [135:0] locator,
    input      [5:0]   length,
    input      [4:0]   t,
    input      [7:0]   n,
    input      [2:0]   chan,
    input              burst_end,
    input      [127:0] omega,
    input              rd_valid,
    input      [7:0]   rd_data,
    output             rd_take,
    output             ro_valid,
    input              ro_ready,
    output reg [7:0]   ro_data,
    output reg [2:0]   ro_chan,
    output reg         ro_last,
    output reg         ro_burst_end,
    output reg [4:0]   ro_corrected,
    output reg         ro_uncorrectable,
    output reg         ro_first,
    output             first_load
);

    // alpha^e in GF(256)
    function [7:0] alpha_pow;
        input integer e;
        integer k;
        reg [7:0] v;
        begin
            v = 8'h01;
            for (k = 0; k < e; k = k + 1)
                v = {v[6:0], 1'b0} ^ (v[7] ? 8'h1d : 8'h00);
            alpha_pow = v;
        end
    endfunction

    // multiplicative inverse, 0 maps to 0
    function [7:0] gf_inv;
        input [7:0] v;
        begin
            case (v)
                8'h00: gf_inv = 8'h00;
                8'h01: gf_inv = 8'h01;
                8'h02: gf_inv = 8'h8e;
                8'h03: gf_inv = 8'hf4;
                8'h04: gf_inv = 8'h47;
                8'h05: gf_inv = 8'ha7;
                8'h06: gf_inv = 8'h7a;
                8'h07: gf_inv = 8'hba;
                8'h08: gf_inv = 8'had;
                8'h09: gf_inv = 8'h9d;
                8'h0a: gf_inv = 8'hdd;
                8'h0b: gf_inv = 8'h98;
                8'h0c: gf_inv = 8'h3d;
                8'h0d: gf_inv = 8'haa;
                8'h0e: gf_inv = 8'h5d;
                8'h0f: gf_inv = 8'h96;
                8'h10: gf_inv = 8'hd8;
                8'h11: gf_inv = 8'h72;
                8'h12: gf_inv = 8'hc0;
                8'h13: gf_inv = 8'h58;
                8'h14: gf_inv = 8'he0;
                8'h15: gf_inv = 8'h3e;
                8'h16: gf_inv = 8'h4c;
                8'h17: gf_inv = 8'h66;
                8'h18: gf_inv = 8'h90;
                8'h19: gf_inv = 8'hde;
                8'h1a: gf_inv = 8'h55;
                8'h1b: gf_inv = 8'h80;
                8'h1c: gf_inv = 8'ha0;
                8'h1d: gf_inv = 8'h83;
                8'h1e: gf_inv = 8'h4b;
                8'h1f: gf_inv = 8'h2a;
                8'h20: gf_inv = 8'h6c;
                8'h21: gf_inv = 8'hed;
                8'h22: gf_inv = 8'h39;
                8'h23: gf_inv = 8'h51;
                8'h24: gf_inv = 8'h60;
                8'h25: gf_inv = 8'h56;
                8'h26: gf_inv = 8'h2c;
                8'h27: gf_inv = 8'h8a;
                8'h28: gf_inv = 8'h70;
                8'h29: gf_inv = 8'hd0;
                8'h2a: gf_inv = 8'h1f;
                8'h2b: gf_inv = 8'h4a;
                8'h2c: gf_inv = 8'h26;
                8'h2d: gf_inv = 8'h8b;
                8'h2e: gf_inv = 8'h33;
                8'h2f: gf_inv = 8'h6e;
                8'h30: gf_inv = 8'h48;
                8'h31: gf_inv = 8'h89;
                8'h32: gf_inv = 8'h6f;
                8'h33: gf_inv = 8'h2e;
                8'h34: gf_inv = 8'ha4;
                8'h35: gf_inv = 8'hc3;
                8'h36: gf_inv = 8'h40;
                8'h37: gf_inv = 8'h5e;
                8'h38: gf_inv = 8'h50;
                8'h39: gf_inv = 8'h22;
                8'h3a: gf_inv = 8'hcf;
                8'h3b: gf_inv = 8'ha9;
                8'h3c: gf_inv = 8'hab;
                8'h3d: gf_inv = 8'h0c;
                8'h3e: gf_inv = 8'h15;
                8'h3f: gf_inv = 8'he1;
                8'h40: gf_inv = 8'h36;
                8'h41: gf_inv = 8'h5f;
                8'h42: gf_inv = 8'hf8;
                8'h43: gf_inv = 8'hd5;
                8'h44: gf_inv = 8'h92;
                8'h45: gf_inv = 8'h4e;
                8'h46: gf_inv = 8'ha6;
                8'h47: gf_inv = 8'h04;
                8'h48: gf_inv = 8'h30;
                8'h49: gf_inv = 8'h88;
                8'h4a: gf_inv = 8'h2b;
                8'h4b: gf_inv = 8'h1e;
                8'h4c: gf_inv = 8'h16;
                8'h4d: gf_inv = 8'h67;
                8'h4e: gf_inv = 8'h45;
                8'h4f: gf_inv = 8'h93;
                8'h50: gf_inv = 8'h38;
                8'h51: gf_inv = 8'h23;
                8'h52: gf_inv = 8'h68;
                8'h53: gf_inv = 8'h8c;
                8'h54: gf_inv = 8'h81;
                8'h55: gf_inv = 8'h1a;
                8'h56: gf_inv = 8'h25;
                8'h57: gf_inv = 8'h61;
                8'h58: gf_inv = 8'h13;
                8'h59: gf_inv = 8'hc1;
                8'h5a: gf_inv = 8'hcb;
                8'h5b: gf_inv = 8'h63;
                8'h5c: gf_inv = 8'h97;
                8'h5d: gf_inv = 8'h0e;
                8'h5e: gf_inv = 8'h37;
                8'h5f: gf_inv = 8'h41;
                8'h60: gf_inv = 8'h24;
                8'h61: gf_inv = 8'h57;
                8'h62: gf_inv = 8'hca;
                8'h63: gf_inv = 8'h5b;
                8'h64: gf_inv = 8'hb9;
                8'h65: gf_inv = 8'hc4;
                8'h66: gf_inv = 8'h17;
                8'h67: gf_inv = 8'h4d;
                8'h68: gf_inv = 8'h52;
                8'h69: gf_inv = 8'h8d;
                8'h6a: gf_inv = 8'hef;
                8'h6b: gf_inv = 8'hb3;
                8'h6c: gf_inv = 8'h20;
                8'h6d: gf_inv = 8'hec;
                8'h6e: gf_inv = 8'h2f;
                8'h6f: gf_inv = 8'h32;
                8'h70: gf_inv = 8'h28;
                8'h71: gf_inv = 8'hd1;
                8'h72: gf_inv = 8'h11;
                8'h73: gf_inv = 8'hd9;
                8'h74: gf_inv = 8'he9;
                8'h75: gf_inv = 8'hfb;
                8'h76: gf_inv = 8'hda;
                8'h77: gf_inv = 8'h79;
                8'h78: gf_inv = 8'hdb;
                8'h79: gf_inv = 8'h77;
                8'h7a: gf_inv = 8'h06;
                8'h7b: gf_inv = 8'hbb;
                8'h7c: gf_inv = 8'h84;
                8'h7d: gf_inv = 8'hcd;
                8'h7e: gf_inv = 8'hfe;
                8'h7f: gf_inv = 8'hfc;
                8'h80: gf_inv = 8'h1b;
                8'h81: gf_inv = 8'h54;
                8'h82: gf_inv = 8'ha1;
                8'h83: gf_inv = 8'h1d;
                8'h84: gf_inv = 8'h7c;
                8'h85: gf_inv = 8'hcc;
                8'h86: gf_inv = 8'he4;
                8'h87: gf_inv = 8'hb0;
                8'h88: gf_inv = 8'h49;
                8'h89: gf_inv = 8'h31;
                8'h8a: gf_inv = 8'h27;
                8'h8b: gf_inv = 8'h2d;
                8'h8c: gf_inv = 8'h53;
                8'h8d: gf_inv = 8'h69;
                8'h8e: gf_inv = 8'h02;
                8'h8f: gf_inv = 8'hf5;
                8'h90: gf_inv = 8'h18;
                8'h91: gf_inv = 8'hdf;
                8'h92: gf_inv = 8'h44;
                8'h93: gf_inv = 8'h4f;
                8'h94: gf_inv = 8'h9b;
                8'h95: gf_inv = 8'hbc;
                8'h96: gf_inv = 8'h0f;
                8'h97: gf_inv = 8'h5c;
                8'h98: gf_inv = 8'h0b;
                8'h99: gf_inv = 8'hdc;
                8'h9a: gf_inv = 8'hbd;
                8'h9b: gf_inv = 8'h94;
                8'h9c: gf_inv = 8'hac;
                8'h9d: gf_inv = 8'h09;
                8'h9e: gf_inv = 8'hc7;
                8'h9f: gf_inv = 8'ha2;
                8'ha0: gf_inv = 8'h1c;
                8'ha1: gf_inv = 8'h82;
                8'ha2: gf_inv = 8'h9f;
                8'ha3: gf_inv = 8'hc6;
                8'ha4: gf_inv = 8'h34;
                8'ha5: gf_inv = 8'hc2;
                8'ha6: gf_inv = 8'h46;
                8'ha7: gf_inv = 8'h05;
                8'ha8: gf_inv = 8'hce;
                8'ha9: gf_inv = 8'h3b;
                8'haa: gf_inv = 8'h0d;
                8'hab: gf_inv = 8'h3c;
                8'hac: gf_inv = 8'h9c;
                8'had: gf_inv = 8'h08;
                8'hae: gf_inv = 8'hbe;
                8'haf: gf_inv = 8'hb7;
                8'hb0: gf_inv = 8'h87;
                8'hb1: gf_inv = 8'he5;
                8'hb2: gf_inv = 8'hee;
                8'hb3: gf_inv = 8'h6b;
                8'hb4: gf_inv = 8'heb;
                8'hb5: gf_inv = 8'hf2;
                8'hb6: gf_inv = 8'hbf;
                8'hb7: gf_inv = 8'haf;
                8'hb8: gf_inv = 8'hc5;
                8'hb9: gf_inv = 8'h64;
                8'hba: gf_inv = 8'h07;
                8'hbb: gf_inv = 8'h7b;
                8'hbc: gf_inv = 8'h95;
                8'hbd: gf_inv = 8'h9a;
                8'hbe: gf_inv = 8'hae;
                8'hbf: gf_inv = 8'hb6;
                8'hc0: gf_inv = 8'h12;
                8'hc1: gf_inv = 8'h59;
                8'hc2: gf_inv = 8'ha5;
                8'hc3: gf_inv = 8'h35;
                8'hc4: gf_inv = 8'h65;
                8'hc5: gf_inv = 8'hb8;
                8'hc6: gf_inv = 8'ha3;
                8'hc7: gf_inv = 8'h9e;
                8'hc8: gf_inv = 8'hd2;
                8'hc9: gf_inv = 8'hf7;
                8'hca: gf_inv = 8'h62;
                8'hcb: gf_inv = 8'h5a;
                8'hcc: gf_inv = 8'h85;
                8'hcd: gf_inv = 8'h7d;
                8'hce: gf_inv = 8'ha8;
                8'hcf: gf_inv = 8'h3a;
                8'hd0: gf_inv = 8'h29;
                8'hd1: gf_inv = 8'h71;
                8'hd2: gf_inv = 8'hc8;
                8'hd3: gf_inv = 8'hf6;
                8'hd4: gf_inv = 8'hf9;
                8'hd5: gf_inv = 8'h43;
                8'hd6: gf_inv = 8'hd7;
                8'hd7: gf_inv = 8'hd6;
                8'hd8: gf_inv = 8'h10;
                8'hd9: gf_inv = 8'h73;
                8'hda: gf_inv = 8'h76;
                8'hdb: gf_inv = 8'h78;
                8'hdc: gf_inv = 8'h99;
                8'hdd: gf_inv = 8'h0a;
                8'hde: gf_inv = 8'h19;
                8'hdf: gf_inv = 8'h91;
                8'he0: gf_inv = 8'h14;
                8'he1: gf_inv = 8'h3f;
                8'he2: gf_inv = 8'he6;
                8'he3: gf_inv = 8'hf0;
                8'he4: gf_inv = 8'h86;
                8'he5: gf_inv = 8'hb1;
                8'he6: gf_inv = 8'he2;
                8'he7: gf_inv = 8'hf1;
                8'he8: gf_inv = 8'hfa;
                8'he9: gf_inv = 8'h74;
                8'hea: gf_inv = 8'hf3;
                8'heb: gf_inv = 8'hb4;
                8'hec: gf_inv = 8'h6d;
                8'hed: gf_inv = 8'h21;
                8'hee: gf_inv = 8'hb2;
                8'hef: gf_inv = 8'h6a;
                8'hf0: gf_inv = 8'he3;
                8'hf1: gf_inv = 8'he7;
                8'hf2: gf_inv = 8'hb5;
                8'hf3: gf_inv = 8'hea;
                8'hf4: gf_inv = 8'h03;
                8'hf5: gf_inv = 8'h8f;
                8'hf6: gf_inv = 8'hd3;
                8'hf7: gf_inv = 8'hc9;
                8'hf8: gf_inv = 8'h42;
                8'hf9: gf_inv = 8'hd4;
                8'hfa: gf_inv = 8'he8;
                8'hfb: gf_inv = 8'h75;
                8'hfc: gf_inv = 8'h7f;
                8'hfd: gf_inv = 8'hff;
                8'hfe: gf_inv = 8'h7e;
                8'hff: gf_inv = 8'hfd;
                default: gf_inv = 8'h00;
            endcase
        end
    endfunction

    localparam IDLE   = 1'b0;
    localparam SEARCH = 1'b1;

    reg         state;
    reg [7:0]   pos;
    reg         fresh;

    // codeword under search
    reg [5:0]   cw_len;
    reg [4:0]   cw_t;
    reg [7:0]   cw_n;
    reg [2:0]   cw_chan;
    reg         cw_burst_end;

    // codeword leaving the pipeline
    reg [5:0]   out_len;
    reg         out_apply;
    reg [2:0]   out_chan;
    reg         out_burst_end;

    reg [135:0] lam;
    reg [127:0] omg;

    // pipeline
    reg         v1;
    reg         v2;
    reg         v3;
    reg [5:0]   flags1;
    reg [3:0]   flags2;
    reg [3:0]   flags3;
    reg [7:0]   data1;
    reg [7:0]   data2;
    reg [7:0]   data3;
    reg [7:0]   lam_sum;
    reg [7:0]   pair_sum;
    reg [7:0]   odd_sum;
    reg [7:0]   omg_sum;
    reg         root2;
    reg         root3;
    reg         pair2;
    reg         pair3;
    reg [7:0]   inv2;
    reg [7:0]   omg2;
    reg [7:0]   err3;
    reg [5:0]   roots;

    reg         out_full;
    reg         out_hold;

    // token flags: roots allowed, parity pair, last info, final position,
    // first position, info
    // the first is taken at issue because a hand-over replaces cw_t while an
    // earlier codeword's positions are still held in the stages
    wire [7:0] parity    = {2'b00, cw_t, 1'b0};
    wire       pos_info  = pos >= parity;
    wire       pos_final = pos == 8'd0 || (pos == 8'd1 && !pos_info);
    wire [5:0] pos_flags = {cw_t != 5'd0, !pos_info, pos == cw_n - 8'd1, pos_final, pos == parity, pos_info};

    wire out_free   = !out_full || (ro_valid && ro_ready);
    wire advance    = !(v3 && flags3[0] && !out_free);
    wire pipe_empty = !v1 && !v2 && !v3;
    wire issue      = state == SEARCH && advance && (!pos_info || rd_valid) && (!fresh || pipe_empty);

    assign rd_take = issue && pos_info;
    assign free = state == IDLE;
    // Cycles until the search is free, parity positions going two a cycle.
    // A codeword's first position waits up to two cycles for the pipeline
    // to empty, and the cycle of a start already counts the whole codeword.
    wire [8:0] info_left = {1'b0, pos} - {1'b0, parity} + {4'd0, cw_t} + 9'd1;

    assign left = state == SEARCH && pos_info ? info_left + {7'd0, fresh, 1'b0}
                : state == SEARCH ? {2'b00, pos[7:1]} + 9'd1
                : start ? {1'b0, n} - {4'd0, t} + 9'd3
                : 9'd0;

    // control
    always @(posedge clk) begin
        if (rst)
            state <= IDLE;
        else if (start)
            state <= SEARCH;
        else if (issue && pos_final)
            state <= IDLE;
    end

    always @(posedge clk) begin
        if (start) begin
            cw_len <= length;
            cw_t <= t;
            cw_n <= n;
            cw_chan <= chan;
            cw_burst_end <= burst_end;
        end
    end

    always @(posedge clk) begin
        if (start) begin
            pos <= n - 8'd1;
            fresh <= 1'b1;
        end else if (issue) begin
            pos <= pos - (pos_info ? 8'd1 : 8'd2);
            fresh <= 1'b0;
        end
    end

    // search step: coefficient j times alpha^j, twice over parity positions
    wire [135:0] lam_step;
    wire [135:0] lam_pair;
    wire [127:0] omg_step;

    genvar i;
    generate
        for (i = 0; i <= 16; i = i + 1) begin : gen_lam
            localparam [7:0] POWER = alpha_pow(i);

            gf_mul u_step (
                .a (lam[8*i +: 8]),
                .b (POWER),
                .p (lam_step[8*i +: 8])
            );

            gf_mul u_pair (
                .a (lam_step[8*i +: 8]),
                .b (POWER),
                .p (lam_pair[8*i +: 8])
            );
        end
        for (i = 0; i < 16; i = i + 1) begin : gen_omg
            localparam [7:0] POWER = alpha_pow(i);

            gf_mul u_step (
                .a (omg[8*i +: 8]),
                .b (POWER),
                .p (omg_step[8*i +: 8])
            );
        end
    endgenerate

    // The load selects on the state alone, since a start comes only in
    // IDLE, to keep the hand-over off the select of every coefficient bit.
    always @(posedge clk) begin
        if (start || issue) begin
            lam <= state == IDLE ? locator : pos_info ? lam_step : lam_pair;
            omg <= state == IDLE ? omega : omg_step;
        end
    end

    // sums at the current position
    reg [7:0] lam_all;
    reg [7:0] lam_next;
    reg [7:0] lam_odd;
    reg [7:0] omg_all;
    integer   s;

    always @* begin
        lam_all = 8'h00;
        lam_next = 8'h00;
        lam_odd = 8'h00;
        omg_all = 8'h00;
        for (s = 0; s <= 16; s = s + 1)
            lam_all = lam_all ^ lam[8*s +: 8];
        for (s = 0; s <= 16; s = s + 1)
            lam_next = lam_next ^ lam_step[8*s +: 8];
        for (s = 1; s <= 16; s = s + 2)
            lam_odd = lam_odd ^ lam[8*s +: 8];
        for (s = 0; s < 16; s = s + 1)
            omg_all = omg_all ^ omg[8*s +: 8];
    end

    // stage 1: evaluations
    always @(posedge clk) begin
        if (rst)
            v1 <= 1'b0;
        else if (advance)
            v1 <= issue;
    end

    always @(posedge clk) begin
        if (issue) begin
            flags1 <= pos_flags;
            data1 <= rd_data;
            lam_sum <= lam_all;
            pair_sum <= lam_next;
            odd_sum <= lam_odd;
            omg_sum <= omg_all;
        end
    end

    // stage 2: root test and inverse of the odd part
    always @(posedge clk) begin
        if (rst)
            v2 <= 1'b0;
        else if (advance)
            v2 <= v1;
    end

    always @(posedge clk) begin
        if (advance) begin
            flags2 <= flags1[3:0];
            data2 <= data1;
            root2 <= lam_sum == 8'h00 && flags1[5];
            pair2 <= flags1[4] && pair_sum == 8'h00;
            inv2 <= gf_inv(odd_sum);
            omg2 <= omg_sum;
        end
    end

    // stage 3: error value
    wire [7:0] err;

    gf_mul u_forney (
        .a (omg2),
        .b (inv2),
        .p (err)
    );

    always @(posedge clk) begin
        if (rst)
            v3 <= 1'b0;
        else if (advance)
            v3 <= v2;
    end

    always @(posedge clk) begin
        if (advance) begin
            flags3 <= flags2[3:0];
            data3 <= data2;
            root3 <= root2;
            pair3 <= pair2;
            err3 <= err;
        end
    end

    // codeword context for the output side, taken with the first position
    always @(posedge clk) begin
        if (issue && fresh) begin
            out_len <= cw_len;
            out_apply <= cw_len <= {1'b0, cw_t};
            out_chan <= cw_chan;
            out_burst_end <= cw_burst_end;
        end
    end

    // root count and decision
    wire [5:0] roots_total = (flags3[3] ? 6'd0 : roots) + {5'd0, root3} + {5'd0, pair3};
    wire       failed      = !out_apply || roots_total != out_len;
    wire       take3       = advance && v3;
    wire       load3       = take3 && flags3[0];
    wire       close3      = take3 && flags3[2];

    always @(posedge clk) begin
        if (take3)
            roots <= roots_total;
    end

    // output register; the last byte waits for the decision
    always @(posedge clk) begin
        if (rst) begin
            out_full <= 1'b0;
            out_hold <= 1'b0;
        end else begin
            if (load3) begin
                out_full <= 1'b1;
                out_hold <= flags3[1] && !flags3[2];
            end else if (ro_valid && ro_ready) begin
                out_full <= 1'b0;
            end
            if (close3 && !flags3[0])
                out_hold <= 1'b0;
        end
    end

    always @(posedge clk) begin
        if (load3) begin
            ro_data <= data3 ^ (out_apply && root3 ? err3 : 8'h00);
            ro_chan <= out_chan;
            ro_last <= flags3[1];
            ro_first <= flags3[3];
        end
        if (load3 || close3) begin
            ro_burst_end <= close3 && out_burst_end;
            ro_corrected <= close3 && !failed ? out_len[4:0] : 5'd0;
            ro_uncorrectable <= close3 && failed;
        end
    end

    assign ro_valid = out_full && !out_hold;
    assign first_load = load3 && flags3[3];

endmodule
