module apb_slave (
    input             pclk,
    input             prst,

    input             apb_psel,
    input             apb_penable,
    input             apb_pwrite,
    input      [12:0] apb_paddr,
    input      [31:0] apb_pwdata,
    input      [3:0]  apb_pstrb,
    output reg [31:0] apb_prdata,
    output reg        apb_pready,
    output reg        apb_pslverr,
    output reg        irq,

    output reg        br_req,
    output reg        br_write,
    output reg [12:0] br_addr,
    output reg [31:0] br_wdata,
    output reg        br_flag_ack,
    input             br_ack,
    input      [31:0] br_rdata,
    input             br_err,
    input             br_flag,
    input             br_flag_phase,
    input             core_rst,
    input             irq_level
);

    localparam ID = 32'h5cdf_0100;

    // a request waits four cycles before it goes out, so that the flag of a
    // core reset that began before the access has crossed by then.
    localparam ISSUE_WAIT = 3'd4;

    localparam IDLE  = 3'd0;
    localparam LOCAL = 3'd1;
    localparam ISSUE = 3'd2;
    localparam WAIT  = 3'd3;
    localparam GRACE = 3'd4;
    localparam DONE  = 3'd5;

    // synchronizers
    wire ack_sync;
    wire flag_sync;
    wire phase_sync;
    wire core_rst_sync;
    wire irq_sync;

    sync_bit u_sync_ack (
        .clk (pclk),
        .d   (br_ack),
        .q   (ack_sync)
    );

    sync_bit u_sync_flag (
        .clk (pclk),
        .d   (br_flag),
        .q   (flag_sync)
    );

    sync_bit u_sync_phase (
        .clk (pclk),
        .d   (br_flag_phase),
        .q   (phase_sync)
    );

    sync_bit u_sync_core_rst (
        .clk (pclk),
        .d   (core_rst),
        .q   (core_rst_sync)
    );

    sync_bit u_sync_irq (
        .clk (pclk),
        .d   (irq_level),
        .q   (irq_sync)
    );

    wire in_reset = flag_sync | core_rst_sync;

    // access sequence
    reg [2:0] state;
    reg [2:0] count;
    reg       local_err;
    reg       reset_seen;

        wire strobe_bad = apb_pwrite & (apb_pstrb != 4'hf);
    wire access = apb_psel & apb_penable;

    always @(posedge pclk) begin
        if (prst) begin
            state <= IDLE;
            count <= 3'd0;
                        local_err <= 1'b0;
            reset_seen <= 1'b0;
            br_req <= 1'b0;
            apb_pready <= 1'b0;
            apb_pslverr <= 1'b0;
            apb_prdata <= 32'd0;
        end else begin
            case (state)
                                IDLE: begin
                    count <= 3'd0;
                    local_err <= strobe_bad;
                    reset_seen <= in_reset;
                                        // a transfer is taken in its access phase, so that one
                    // whose setup cycle fell in an APB reset is still answered
                    if (access) begin
                        if (strobe_bad | (apb_paddr == 13'd0))
                            state <= LOCAL;
                        else
                            state <= ISSUE;
                    end
                end

                LOCAL: begin
                    count <= count + 3'd1;
                    if (count == 3'd1) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= local_err;
                        if (~local_err & ~br_write)
                            apb_prdata <= ID;
                        state <= DONE;
                    end
                end

                // an access taken with the reset flag up, or that sees it
                // at any time before its request goes out, ends unperformed
                ISSUE: begin
                    reset_seen <= reset_seen | in_reset;
                    if (count != ISSUE_WAIT) begin
                        count <= count + 3'd1;
                    end else if (reset_seen | in_reset) begin
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state <= DONE;
                    end else if (~ack_sync) begin
                        br_req <= 1'b1;
                        state <= WAIT;
                    end
                end

                // an access that ends in the first cycle of a core reset
                // raises its acknowledge a cycle after the flag, and either
                // may resolve late, so the flag waits two cycles for it.
                WAIT,
                GRACE: begin
                    if (state == GRACE)
                        count <= count + 3'd1;
                    else
                        count <= 3'd0;
                    if (ack_sync) begin
                        br_req <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= br_err;
                        if (~br_err & ~br_write)
                            apb_prdata <= br_rdata;
                        state <= DONE;
                    end else if ((state == GRACE) & (count == 3'd1)) begin
                        br_req <= 1'b0;
                        apb_pready <= 1'b1;
                        apb_pslverr <= 1'b1;
                        state <= DONE;
                    end else if (flag_sync) begin
                        state <= GRACE;
                    end
                end

                default: begin
                    apb_pready <= 1'b0;
                    apb_pslverr <= 1'b0;
                    apb_prdata <= 32'd0;
                    state <= IDLE;
                end
            endcase
        end
    end

    // held request fields
    always @(posedge pclk) begin
                if ((state == IDLE) & access) begin
            br_write <= apb_pwrite;
            br_addr <= apb_paddr;
            br_wdata <= apb_pwdata;
        end
    end

    // reset flag acknowledge
    // the phase of a raised flag is returned only with no request out and
    // after the core reset, since the core picks a new phase in each reset
    // cycle that finds it returned.
    always @(posedge pclk) begin
        if (prst)
            br_flag_ack <= 1'b0;
        else if (flag_sync & ~core_rst_sync & ~br_req)
            br_flag_ack <= phase_sync;
    end

    always @(posedge pclk) begin
        if (prst)
            irq <= 1'b0;
        else
            irq <= irq_sync;
    end

endmodule
