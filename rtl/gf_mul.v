module gf_mul (
    input  [7:0] a,
    input  [7:0] b,
    output [7:0] p
);

    // a times x^i, reduced by x^8 + x^4 + x^3 + x^2 + 1
    wire [7:0] ax [0:7];

    assign ax[0] = a;

    genvar i;
    generate
        for (i = 1; i < 8; i = i + 1) begin : gen_shift
            assign ax[i] = {ax[i-1][6:0], 1'b0} ^ (ax[i-1][7] ? 8'h1d : 8'h00);
        end
    endgenerate

    assign p = (ax[0] & {8{b[0]}})
             ^ (ax[1] & {8{b[1]}})
             ^ (ax[2] & {8{b[2]}})
             ^ (ax[3] & {8{b[3]}})
             ^ (ax[4] & {8{b[4]}})
             ^ (ax[5] & {8{b[5]}})
             ^ (ax[6] & {8{b[6]}})
             ^ (ax[7] & {8{b[7]}});

endmodule
