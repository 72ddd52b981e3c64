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
    output reg        dr_urgent,
    output reg [6:0]  dr_page,
    output reg [6:0]  dr_word,
    input      [63:0] dr_rdata,

    output reg        rd_valid,
    input             rd_ready,
    output     [7:0]  rd_i,
    output     [7:0]  rd_q,
    output reg        rd_first,
    output reg        rd_last,

    output            idle
);

    // one read fetches a whole word, four codes of one spreading interval, so
    // the reader needs the port for at most half of its cycles and makes up
    // the cycles that ingress writes take from it; a word holds a credit from
    // its request until it leaves the queue, and seven credits over the
    // nine-cycle loop give 1.5 symbols a cycle even at two symbols a word
    localparam CREDITS = 3'd7;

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

    // words per spreading interval less one, and the lanes of a 2-code mini-slot
    wire       pair = cm == 3'd1;
    wire [2:0] word_last = pair ? 3'd0 : ~(3'b111 << (cm - 3'd2));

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
    reg [2:0] cur_off;

    reg [2:0] credits;
    reg       req_first;
    reg       req_last;
    reg       req_pair;
    reg       req_high;

    reg [2:0] queue_count;
    wire      queue_pop;

    wire req_free = ~dr_valid | dr_ready;
    wire advance = cur_valid & req_free & (credits != CREDITS);
    wire cur_end = (cur_si == k1) & (cur_off == word_last);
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

    // word first, then spreading interval
    always @(posedge clk) begin
        if (pend_move) begin
            cur_index <= pend_index;
            cur_first <= pend_first;
            cur_last <= pend_last;
            cur_si <= 5'd0;
            cur_off <= 3'd0;
        end else if (advance) begin
            if (cur_off == word_last) begin
                cur_off <= 3'd0;
                cur_si <= cur_si + 5'd1;
            end else begin
                cur_off <= cur_off + 3'd1;
            end
        end
    end

    // read request
    wire [6:0] code_base = {1'b0, cur_index} << cm;
    wire [4:0] word = code_base[6:2] | {2'd0, cur_off};

    always @(posedge clk) begin
        if (rst)
            dr_valid <= 1'b0;
        else if (req_free)
            dr_valid <= advance;
    end

    always @(posedge clk) begin
        if (advance) begin
            dr_page <= pages[cur_si[4:2]*7 +: 7];
            dr_word <= {cur_si[1:0], word};
            req_first <= cur_first & (cur_si == 5'd0) & (cur_off == 3'd0);
            req_last <= cur_last & cur_end;
            req_pair <= pair;
            req_high <= code_base[1];
        end
    end

        // reads in flight, six cycles
    wire       accepted = dr_valid & dr_ready;
    reg  [5:0] flight_valid;
    reg  [5:0] flight_first;
    reg  [5:0] flight_last;
    reg  [5:0] flight_pair;
    reg  [5:0] flight_high;

    always @(posedge clk) begin
        if (rst)
            flight_valid <= 6'd0;
        else
            flight_valid <= {flight_valid[4:0], accepted};
    end

    always @(posedge clk) begin
        flight_first <= {flight_first[4:0], req_first};
        flight_last <= {flight_last[4:0], req_last};
        flight_pair <= {flight_pair[4:0], req_pair};
        flight_high <= {flight_high[4:0], req_high};
    end

    // word queue: first and last flags, first lane, last lane, word
    reg [69:0] queue [0:6];
    reg [2:0]  queue_wp;
    reg [2:0]  queue_rp;

    wire       queue_push = flight_valid[5];
    wire [1:0] push_lane = {flight_high[5], 1'b0};
    wire [1:0] push_end = flight_pair[5] ? {flight_high[5], 1'b1} : 2'd3;

    always @(posedge clk) begin
        if (queue_push)
            queue[queue_wp] <= {flight_first[5], flight_last[5], push_lane, push_end, dr_rdata};
    end

    always @(posedge clk) begin
        if (rst) begin
            queue_wp <= 3'd0;
            queue_rp <= 3'd0;
            queue_count <= 3'd0;
            credits <= 3'd0;
        end else begin
            if (queue_push)
                queue_wp <= (queue_wp == 3'd6) ? 3'd0 : queue_wp + 3'd1;
            if (queue_pop)
                queue_rp <= (queue_rp == 3'd6) ? 3'd0 : queue_rp + 3'd1;
            queue_count <= queue_count + {2'd0, queue_push} - {2'd0, queue_pop};
            credits <= credits + {2'd0, advance} - {2'd0, queue_pop};
        end
    end

    // urgent request
    // a request is urgent once the words ahead of it hold no more symbols
    // than the eight cycles of a read, a cycle lost to a waiting write and
    // the cycle by which this flag lags the credits; the pool then serves it
    // before an ingress write
    wire       request_next = req_free ? advance : dr_valid;
    wire [2:0] urgent_limit = pair ? 3'd6 : 3'd4;

    always @(posedge clk) begin
        if (rst)
            dr_urgent <= 1'b0;
        else
            dr_urgent <= request_next & (credits <= urgent_limit);
    end

    // word being emitted, one lane a cycle
    reg        w_valid;
    reg [63:0] w_data;
    reg [1:0]  w_lane;
    reg [1:0]  w_end;
    reg        w_first;
    reg        w_last;

    wire [69:0] queue_head = queue[queue_rp];
    wire        emit = w_valid & (~rd_valid | rd_ready);
    wire        w_done = emit & (w_lane == w_end);

    assign queue_pop = (queue_count != 3'd0) & (~w_valid | w_done);

    always @(posedge clk) begin
        if (rst)
            w_valid <= 1'b0;
        else if (queue_pop)
            w_valid <= 1'b1;
        else if (w_done)
            w_valid <= 1'b0;
    end

    always @(posedge clk) begin
        if (queue_pop) begin
            w_first <= queue_head[69];
            w_last <= queue_head[68];
            w_lane <= queue_head[67:66];
            w_end <= queue_head[65:64];
            w_data <= queue_head[63:0];
        end else if (emit) begin
            w_first <= 1'b0;
            w_lane <= w_lane + 2'd1;
        end
    end

    // symbol out
    reg [15:0] out_sym;

    always @(posedge clk) begin
        if (rst)
            rd_valid <= 1'b0;
        else if (~rd_valid | rd_ready)
            rd_valid <= w_valid;
    end

    always @(posedge clk) begin
        if (emit) begin
            rd_first <= w_first;
            rd_last <= w_last & (w_lane == w_end);
            out_sym <= w_data[w_lane*16 +: 16];
        end
    end

    assign rd_i = out_sym[15:8];
    assign rd_q = out_sym[7:0];
    assign idle = ~pend_valid & ~cur_valid & (credits == 3'd0) & ~w_valid;

endmodule
