module reset_sync (
    input      clk,
    input      rst_n,
    output reg rst
);

    reg meta;

    always @(posedge clk) begin
        meta <= ~rst_n;
        rst <= meta;
    end

endmodule
