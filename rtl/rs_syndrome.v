module rs_syndrome (
    input              clk,
    input              in_valid,
    input              in_first,
    input      [7:0]   in_data,
    output reg [255:0] syndromes,
    output reg [7:0]   shorten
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

    // horner step per root
    genvar i;
    generate
        for (i = 0; i < 32; i = i + 1) begin : gen_root
            localparam [7:0] ROOT = alpha_pow(i);
            wire [7:0] scaled;

            gf_mul u_scale (
                .a (syndromes[8*i +: 8]),
                .b (ROOT),
                .p (scaled)
            );

            always @(posedge clk) begin
                if (in_valid)
                    syndromes[8*i +: 8] <= (in_first ? 8'h00 : scaled) ^ in_data;
            end
        end
    endgenerate

    // alpha^-(bytes - 1), the start of the shortened search
    wire [7:0] shorten_next;

    gf_mul u_shorten (
        .a (shorten),
        .b (8'h8e),
        .p (shorten_next)
    );

    always @(posedge clk) begin
        if (in_valid)
            shorten <= in_first ? 8'h01 : shorten_next;
    end

endmodule
