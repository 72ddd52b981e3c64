module rs_solver #(
    parameter ELEMENTS = 11
) (
    input              clk,
    input              rst,
    input              scan_en,
    input              load,
    input      [255:0] syndromes,
    input      [4:0]   t,
    output             idle,
    output             solved,
    input              start,
    output reg         om_valid,
    output reg [7:0]   om_data,
    output     [135:0] locator,
    output     [5:0]   length
);

    localparam       GROUPS      = (17 + ELEMENTS - 1) / ELEMENTS;
    localparam [1:0] LAST_PHASE  = GROUPS[1:0];
    localparam [5:0] GROUP_WIDTH = ELEMENTS;

    localparam [2:0] IDLE  = 3'd0;
    localparam [2:0] ITER  = 3'd1;
    localparam [2:0] ALIGN = 3'd2;
    localparam [2:0] WAIT  = 3'd3;
    localparam [2:0] OMEGA = 3'd4;

    reg [2:0]   state;
    reg [4:0]   t_q;
    reg [5:0]   iter;
    reg [1:0]   phase;
    reg [4:0]   align_left;
    reg [4:0]   step;
    reg [1:0]   omega_group;

    reg [135:0] lam;
    reg [127:0] aux;
    reg [255:0] window;
    reg [7:0]   gamma;
    reg [7:0]   delta;
    reg [7:0]   acc;
    reg [5:0]   len;

    // iteration schedule: high group first, products one cycle behind
    wire       last_phase   = phase == LAST_PHASE;
    wire       update_cycle = state == ITER && !last_phase;
    wire [1:0] update_group = LAST_PHASE - 2'd1 - phase;
    wire [1:0] iter_group   = LAST_PHASE - phase;
    wire [1:0] prod_group   = state == OMEGA ? omega_group : iter_group;
    wire       swap         = delta != 8'h00 && {len, 1'b0} <= {1'b0, iter};
    wire       last_iter    = iter == {t_q, 1'b0} - 6'd1;

    // omega steps past T send zeros
    wire [5:0] omega_end    = ({4'd0, omega_group} + 6'd1) * GROUP_WIDTH;
    wire       omega_live   = step < t_q;
    wire       omega_close  = !omega_live || {1'b0, step} < omega_end;

    // elements
    wire [8*ELEMENTS-1:0] upd_lam;
    wire [8*ELEMENTS-1:0] upd_aux;
    wire [8*ELEMENTS-1:0] prods;

    genvar e;
    generate
        for (e = 0; e < ELEMENTS; e = e + 1) begin : gen_element
            reg [7:0] lam_u;
            reg [7:0] aux_prev;
            reg [7:0] lam_p;
            reg [7:0] win_p;
            reg       live;
            integer   g;
            integer   j;

            always @* begin
                lam_u = 8'h00;
                aux_prev = 8'h00;
                lam_p = 8'h00;
                win_p = 8'h00;
                live = 1'b0;
                for (g = 0; g < GROUPS; g = g + 1) begin
                    j = g * ELEMENTS + e;
                    if (update_group == g[1:0] && j <= 16)
                        lam_u = lam[8*(j > 16 ? 16 : j) +: 8];
                    if (update_group == g[1:0] && j >= 1 && j <= 16)
                        aux_prev = aux[8*(j < 1 ? 0 : j > 16 ? 15 : j - 1) +: 8];
                    if (prod_group == g[1:0] && j <= 16) begin
                        lam_p = lam[8*(j > 16 ? 16 : j) +: 8];
                        win_p = window[8*(j > 16 ? 16 : j) +: 8];
                        live = state != OMEGA || j <= step;
                    end
                end
            end

            wire [7:0] keep_term;
            wire [7:0] aux_term;
            wire [7:0] prod;

            gf_mul u_keep (
                .a (lam_u),
                .b (gamma),
                .p (keep_term)
            );

            gf_mul u_aux (
                .a (aux_prev),
                .b (delta),
                .p (aux_term)
            );

            gf_mul u_prod (
                .a (lam_p),
                .b (win_p),
                .p (prod)
            );

            assign upd_lam[8*e +: 8] = keep_term ^ aux_term;
            assign upd_aux[8*e +: 8] = swap ? lam_u : aux_prev;
            assign prods[8*e +: 8] = live ? prod : 8'h00;
        end
    endgenerate

    // discrepancy sum over all elements
    reg [7:0] prod_sum;
    integer   s;

    always @* begin
        prod_sum = 8'h00;
        for (s = 0; s < ELEMENTS; s = s + 1)
            prod_sum = prod_sum ^ prods[8*s +: 8];
    end

    // control
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
            om_valid <= 1'b0;
        end else begin
            om_valid <= 1'b0;
            case (state)
                IDLE: begin
                    if (load)
                        state <= t == 5'd0 ? WAIT : ITER;
                end
                ITER: begin
                    if (last_phase && last_iter)
                        state <= align_left == 5'd0 ? WAIT : ALIGN;
                end
                ALIGN: begin
                    if (align_left == 5'd1)
                        state <= WAIT;
                end
                WAIT: begin
                    if (start)
                        state <= OMEGA;
                end
                OMEGA: begin
                    if (omega_close) begin
                        om_valid <= 1'b1;
                        if (step == 5'd16)
                            state <= IDLE;
                    end
                end
                default: state <= IDLE;
            endcase
        end
    end

    // counters
    always @(posedge clk) begin
        case (state)
            IDLE: begin
                t_q <= t;
                iter <= 6'd0;
                phase <= 2'd0;
                align_left <= 5'd0 - {t[3:0], 1'b0};
            end
            ITER: begin
                phase <= last_phase ? 2'd0 : phase + 2'd1;
                if (last_phase)
                    iter <= iter + 6'd1;
            end
            ALIGN: begin
                align_left <= align_left - 5'd1;
            end
            default: ;
        endcase
        if (state != OMEGA) begin
            step <= 5'd0;
            omega_group <= 2'd0;
        end else if (omega_close) begin
            step <= step + 5'd1;
            omega_group <= 2'd0;
        end else begin
            omega_group <= omega_group + 2'd1;
        end
    end

    // The syndrome window rotates once per iteration and once per omega
    // step. Below T = 16 it turns 32 - 2T more times before omega, so that
    // position j again holds S(-j mod 32).
    wire fresh  = state == IDLE && load;
    wire rotate = (state == ITER && phase == 2'd0)
               || state == ALIGN
               || (state == OMEGA && omega_live && omega_close);
    wire window_clk;
    integer w;

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (fresh || rotate),
        .test_enable (scan_en),
        .gclk        (window_clk)
    );

    always @(posedge window_clk) begin
        if (fresh) begin
            window[7:0] <= syndromes[7:0];
            for (w = 1; w < 32; w = w + 1)
                window[8*w +: 8] <= syndromes[8*(32-w) +: 8];
        end else begin
            window <= {window[247:0], window[255:248]};
        end
    end

    // The locator keeps degree 16 and the auxiliary polynomial degree 15.
    // A coefficient lost to this would need L > 16, which fails anyway.
    wire poly_clk;
    integer k;

    clock_gate u_poly_gate (
        .clk         (clk),
        .enable      (fresh || update_cycle),
        .test_enable (scan_en),
        .gclk        (poly_clk)
    );

    always @(posedge poly_clk) begin
        if (fresh) begin
            lam <= 136'd1;
            aux <= 128'd1;
        end else begin
            for (k = 0; k <= 16; k = k + 1) begin
                if ({30'd0, update_group} == k / ELEMENTS)
                    lam[8*k +: 8] <= upd_lam[8*(k % ELEMENTS) +: 8];
                if (k <= 15 && {30'd0, update_group} == k / ELEMENTS)
                    aux[8*(k > 15 ? 15 : k) +: 8] <= upd_aux[8*(k % ELEMENTS) +: 8];
            end
        end
    end

    // discrepancy, scale and length
    always @(posedge clk) begin
        if (fresh) begin
            gamma <= 8'h01;
            delta <= syndromes[7:0];
            acc <= 8'h00;
            len <= 6'd0;
        end else if (state == ITER && phase != 2'd0) begin
            if (last_phase) begin
                delta <= acc ^ prod_sum;
                acc <= 8'h00;
                if (swap) begin
                    gamma <= delta;
                    len <= iter + 6'd1 - len;
                end
            end else begin
                acc <= acc ^ prod_sum;
            end
        end else if (state == OMEGA && omega_live) begin
            acc <= omega_close ? 8'h00 : acc ^ prod_sum;
        end
    end

    always @(posedge clk) begin
        if (state == OMEGA && omega_close)
            om_data <= omega_live ? acc ^ prod_sum : 8'h00;
    end

    assign idle = state == IDLE;
    assign solved = state == WAIT;
    assign locator = lam;
    assign length = len;

endmodule
