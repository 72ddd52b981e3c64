module out_stage (
    input            clk,
    input            rst,

    input            ro_valid,
    output           ro_ready,
    input      [7:0] ro_data,
    input      [2:0] ro_chan,
    input            ro_last,
    input            ro_burst_end,
    input      [4:0] ro_corrected,
    input            ro_uncorrectable,

    input            lost_valid,
    input      [2:0] lost_chan,
    output           lost_ready,

    output reg       out_valid,
    input            out_ready,
    output reg [7:0] out_data,
    output reg [2:0] out_chan,
    output reg       out_last,
    output reg       out_burst_end,
    output reg [4:0] out_corrected,
    output reg       out_uncorrectable,

    output reg       ev_codeword,
    output reg       ev_corrected,
    output reg       ev_uncorrectable
);

    reg       skid_valid;
    reg [7:0] skid_data;
    reg [2:0] skid_chan;
    reg       skid_last;
    reg       skid_burst_end;
    reg [4:0] skid_corrected;
    reg       skid_uncorrectable;
    reg       skid_lost;
    reg       out_lost;
    reg       in_codeword;

    // input choice
    // the lost-burst byte goes in only between codewords and only when the
    // decoder offers nothing, so it never splits a codeword or passes the
    // byte on offer.
    assign ro_ready = ~skid_valid;
    assign lost_ready = ~skid_valid & ~ro_valid & ~in_codeword;

    wire take_ro = ro_valid & ~skid_valid;
    wire take_lost = lost_valid & lost_ready;
    wire take = take_ro | take_lost;

    wire [7:0] in_data = ro_valid ? ro_data : 8'd0;
    wire [2:0] in_chan = ro_valid ? ro_chan : lost_chan;
    wire       in_last = ro_valid ? ro_last : 1'b1;
    wire       in_burst_end = ro_valid ? (ro_last & ro_burst_end) : 1'b1;
    wire [4:0] in_corrected = (ro_valid & ro_last) ? ro_corrected : 5'd0;
        wire       in_uncorrectable = ro_valid ? (ro_last & ro_uncorrectable) : 1'b1;
    wire       in_lost = ~ro_valid;

    // skid buffer
    wire out_free = ~out_valid | out_ready;

    always @(posedge clk) begin
        if (rst) begin
            out_valid <= 1'b0;
            skid_valid <= 1'b0;
            in_codeword <= 1'b0;
        end else begin
            if (out_free)
                out_valid <= skid_valid | take;
            if (out_free)
                skid_valid <= 1'b0;
            else if (take)
                skid_valid <= 1'b1;
            if (take_ro)
                in_codeword <= ~ro_last;
        end
    end

        always @(posedge clk) begin
        if (out_free & skid_valid) begin
            out_data <= skid_data;
            out_chan <= skid_chan;
            out_corrected <= skid_corrected;
            out_lost <= skid_lost;
        end else if (out_free & take) begin
            out_data <= in_data;
            out_chan <= in_chan;
            out_corrected <= in_corrected;
            out_lost <= in_lost;
        end
    end

    // the one-bit flags are reset, so no control output is unknown after reset
    always @(posedge clk) begin
        if (rst) begin
            out_last <= 1'b0;
            out_burst_end <= 1'b0;
            out_uncorrectable <= 1'b0;
        end else if (out_free & skid_valid) begin
            out_last <= skid_last;
            out_burst_end <= skid_burst_end;
            out_uncorrectable <= skid_uncorrectable;
        end else if (out_free & take) begin
            out_last <= in_last;
            out_burst_end <= in_burst_end;
            out_uncorrectable <= in_uncorrectable;
        end
    end

    always @(posedge clk) begin
        if (~out_free & take) begin
            skid_data <= in_data;
            skid_chan <= in_chan;
            skid_last <= in_last;
            skid_burst_end <= in_burst_end;
            skid_corrected <= in_corrected;
                        skid_uncorrectable <= in_uncorrectable;
            skid_lost <= in_lost;
        end
    end

        // codeword events
    // the lost-burst byte closes a burst but is not a codeword
    wire out_end = out_valid & out_ready & out_last & ~out_lost;

    always @(posedge clk) begin
        if (rst) begin
            ev_codeword <= 1'b0;
            ev_corrected <= 1'b0;
            ev_uncorrectable <= 1'b0;
        end else begin
            ev_codeword <= out_end;
            ev_corrected <= out_end & (out_corrected != 5'd0);
            ev_uncorrectable <= out_end & out_uncorrectable;
        end
    end

endmodule
