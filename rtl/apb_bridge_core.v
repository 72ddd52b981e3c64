module apb_bridge_core (
    input             clk,
    input             rst,

    input             br_req,
    input             br_write,
    input      [12:0] br_addr,
    input      [31:0] br_wdata,
    input             br_flag_ack,
    output reg        br_ack,
    output     [31:0] br_rdata,
    output            br_err,
    output reg        br_flag,
    output reg        br_flag_phase,

    output reg        csr_req,
    output reg        csr_write,
    output reg [12:0] csr_addr,
    output reg [31:0] csr_wdata,
    input             csr_ack,
    input      [31:0] csr_rdata,
    input             csr_err
);

    localparam WAIT_LOW = 2'd0;
    localparam IDLE     = 2'd1;
    localparam BUSY     = 2'd2;
    localparam DONE     = 2'd3;

    // synchronizers
    wire req_sync;
    wire flag_ack_sync;

    sync_bit u_sync_req (
        .clk (clk),
        .d   (br_req),
        .q   (req_sync)
    );

    sync_bit u_sync_flag_ack (
        .clk (clk),
        .d   (br_flag_ack),
        .q   (flag_ack_sync)
    );

    // reset flag
    // a reset sets the phase opposite to the acknowledge, and only the pclk
    // half returning that phase clears the flag, so an acknowledge given
    // before the flag rose never clears it, however short the reset.
    always @(posedge clk) begin
        if (rst) begin
            br_flag <= 1'b1;
            br_flag_phase <= ~flag_ack_sync;
        end else if (flag_ack_sync == br_flag_phase) begin
            br_flag <= 1'b0;
        end
    end

    // access sequence
    reg [1:0] state;
    reg       pending;
    reg       aborted;

    wire take = (state == IDLE) & req_sync;
    wire finish = pending & csr_ack;

    always @(posedge clk) begin
        if (rst) begin
            state <= WAIT_LOW;
            csr_req <= 1'b0;
        end else begin
            case (state)
                WAIT_LOW: begin
                    if (~br_flag & ~req_sync)
                        state <= IDLE;
                end

                IDLE: begin
                    if (req_sync) begin
                        csr_req <= 1'b1;
                        state <= BUSY;
                    end
                end

                // a request dropped by an APB reset runs to its end unanswered
                BUSY: begin
                    if (csr_ack) begin
                        csr_req <= 1'b0;
                        if (aborted | ~req_sync)
                            state <= IDLE;
                        else
                            state <= DONE;
                    end
                end

                default: begin
                    if (~req_sync)
                        state <= IDLE;
                end
            endcase
        end
    end

    // the completion of an access is followed outside the core reset, so an
    // access that ends in the first cycle of a reset is still answered.
    always @(posedge clk) begin
        if (take) begin
            pending <= 1'b1;
            aborted <= 1'b0;
        end else if (finish) begin
            pending <= 1'b0;
        end else if (~req_sync) begin
            aborted <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            csr_write <= br_write;
            csr_addr <= br_addr;
            csr_wdata <= br_wdata;
        end
    end

    // acknowledge and result
    always @(posedge clk) begin
        if (~req_sync)
            br_ack <= 1'b0;
        else if (finish & ~aborted)
            br_ack <= 1'b1;
    end

    // the block's result holds until the next request is taken
    assign br_rdata = csr_rdata;
    assign br_err = csr_err;

endmodule
