module frame_reader (
    input             clk,
    input             rst,

    input             frm_load,
    input      [55:0] frm_pages,
    input      [4:0]  frm_k1,
    input      [2:0]  frm_cm,

    input             ms_valid,
    output            ms_ready,
    input      [5:0]  ms_index,
    input             ms_first,
    input             ms_last,

    output reg        dr_valid,
    input             dr_ready,
    output reg [6:0]  dr_page,
    output reg [6:0]  dr_word,
    output reg [1:0]  dr_lane,
    input      [15:0] dr_rsym,

    output reg        rd_valid,
    input             rd_ready,
    output     [7:0]  rd_i,
    output     [7:0]  rd_q,
    output reg        rd_first,
    output reg        rd_last,

    output            idle
);

    // every symbol holds a credit from its request until it leaves on rd_*;
    // eight credits cover the seven cycles of that loop, so the reader keeps
    // one read a cycle without looking at the release in the same cycle
    localparam CREDITS = 4'd8;

    // frame
    reg [55:0] pages;
    reg [4:0]  k1;
    reg [2:0]  cm;

    always @(posedge clk) begin
        if (frm_load) begin
            pages <= frm_pages;
            k1 <= frm_k1;
            cm <= frm_cm;
        end
    end

    wire [4:0] code_last = ~(5'h1f << cm);

    // waiting command
    reg       pend_valid;
    reg [5:0] pend_index;
    reg       pend_first;
    reg       pend_last;

    // command under way
    reg       cur_valid;
    reg [5:0] cur_index;
    reg       cur_first;
    reg       cur_last;
    reg [4:0] cur_si;
    reg [4:0] cur_off;

    reg [3:0] credits;
    reg       req_first;
    reg       req_last;

    wire req_free = ~dr_valid | dr_ready;
    wire advance = cur_valid & req_free & (credits != CREDITS);
    wire cur_end = (cur_si == k1) & (cur_off == code_last);
    wire cur_free = ~cur_valid | (advance & cur_end);
    wire pend_move = pend_valid & cur_free;
    wire ms_take = ms_valid & ~pend_valid;

    assign ms_ready = ~pend_valid;

    always @(posedge clk) begin
        if (rst)
            pend_valid <= 1'b0;
        else if (ms_take)
            pend_valid <= 1'b1;
        else if (pend_move)
            pend_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (ms_take) begin
            pend_index <= ms_index;
            pend_first <= ms_first;
            pend_last <= ms_last;
        end
    end

    always @(posedge clk) begin
        if (rst)
            cur_valid <= 1'b0;
        else if (pend_move)
            cur_valid <= 1'b1;
        else if (advance & cur_end)
            cur_valid <= 1'b0;
    end

    // code first, then spreading interval
    always @(posedge clk) begin
        if (pend_move) begin
            cur_index <= pend_index;
            cur_first <= pend_first;
            cur_last <= pend_last;
            cur_si <= 5'd0;
            cur_off <= 5'd0;
        end else if (advance) begin
            if (cur_off == code_last) begin
                cur_off <= 5'd0;
                cur_si <= cur_si + 5'd1;
            end else begin
                cur_off <= cur_off + 5'd1;
            end
        end
    end

    // read request
    wire [6:0] code_base = {1'b0, cur_index} << cm;
    wire [6:0] code = code_base | {2'd0, cur_off};

    always @(posedge clk) begin
        if (rst)
            dr_valid <= 1'b0;
        else if (req_free)
            dr_valid <= advance;
    end

    always @(posedge clk) begin
        if (advance) begin
            dr_page <= pages[cur_si[4:2]*7 +: 7];
            dr_word <= {cur_si[1:0], code[6:2]};
            dr_lane <= code[1:0];
            req_first <= cur_first & (cur_si == 5'd0) & (cur_off == 5'd0);
            req_last <= cur_last & cur_end;
        end
    end

    // reads in flight, four cycles
    wire       accepted = dr_valid & dr_ready;
    reg  [3:0] flight_valid;
    reg  [3:0] flight_first;
    reg  [3:0] flight_last;

    always @(posedge clk) begin
        if (rst)
            flight_valid <= 4'd0;
        else
            flight_valid <= {flight_valid[2:0], accepted};
    end

    always @(posedge clk) begin
        flight_first <= {flight_first[2:0], req_first};
        flight_last <= {flight_last[2:0], req_last};
    end

    // read-ahead queue
    reg [17:0] queue [0:7];
    reg [2:0]  queue_wp;
    reg [2:0]  queue_rp;
    reg [3:0]  queue_count;

    wire queue_push = flight_valid[3];
    wire out_load = (queue_count != 4'd0) & (~rd_valid | rd_ready);
    wire out_take = rd_valid & rd_ready;

    always @(posedge clk) begin
        if (queue_push)
            queue[queue_wp] <= {flight_first[3], flight_last[3], dr_rsym};
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_wp <= 3'd0;
            queue_rp <= 3'd0;
            queue_count <= 4'd0;
            credits <= 4'd0;
        end else begin
            if (queue_push)
                queue_wp <= queue_wp + 3'd1;
            if (out_load)
                queue_rp <= queue_rp + 3'd1;
            queue_count <= queue_count + {3'd0, queue_push} - {3'd0, out_load};
            credits <= credits + {3'd0, advance} - {3'd0, out_take};
        end
    end

    // symbol out
    reg [15:0] out_sym;
    wire [17:0] queue_head = queue[queue_rp];

    always @(posedge clk) begin
        if (rst)
            rd_valid <= 1'b0;
        else if (~rd_valid | rd_ready)
            rd_valid <= queue_count != 4'd0;
    end

    always @(posedge clk) begin
        if (out_load) begin
            rd_first <= queue_head[17];
            rd_last <= queue_head[16];
            out_sym <= queue_head[15:0];
        end
    end

    assign rd_i = out_sym[15:8];
    assign rd_q = out_sym[7:0];
    assign idle = ~pend_valid & ~cur_valid & (credits == 4'd0);

endmodule
