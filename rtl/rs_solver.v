module rs_solver #(
    parameter ELEMENTS = 11
) (
    input              clk,
    input              rst,
    input              scan_en,
    input              load,
    input      [255:0] syndromes,
    input      [7:0]   shorten,
    input      [4:0]   t,
    output             idle,
    output             solved,
    input              start,
    output     [135:0] locator,
    output     [127:0] omega,
    output     [5:0]   length
);

    localparam       PHASES     = (33 + ELEMENTS - 1) / ELEMENTS;
    localparam [1:0] LAST_PHASE = PHASES - 1;

    // The first phase of the first iteration changes nothing while it holds
    // only locator coefficients above x^1, so a load then starts at phase 1
    // with the window turned once.
    localparam [1:0] FIRST_PHASE = ELEMENTS <= 15 ? 2'd1 : 2'd0;

    localparam [1:0] IDLE = 2'd0;
    localparam [1:0] ITER = 2'd1;
    localparam [1:0] WAIT = 2'd2;

    localparam STAGE = 8 * ELEMENTS;

    reg [1:0]   state;
    reg [4:0]   t_q;
    reg [5:0]   iter;
    reg [1:0]   phase;
    reg         first_iter;

    reg [STAGE*PHASES-1:0] coef;
    reg [STAGE*PHASES-1:0] aux;
    reg [255:0] window;
    reg [7:0]   gamma;
    reg [7:0]   delta;
    reg [7:0]   acc;
    reg [5:0]   len;
    reg [7:0]   shorten_q;
    reg [7:0]   power;

    wire fresh      = state == IDLE && load;
    wire last_phase = phase == LAST_PHASE;
    wire last_iter  = iter == {t_q, 1'b0} - 6'd1;
    wire swap       = delta != 8'h00 && {len, 1'b0} <= {1'b0, iter};

    // Slot s of an iteration is element s mod ELEMENTS in phase s / ELEMENTS.
    // Slots 0 to 16 update the locator from its top coefficient down and
    // slots 17 to 32 the evaluator, which follows the same recursion from
    // other starting values, each with its auxiliary polynomial. An element
    // keeps its slots in a ring of PHASES stages that turns every phase, so
    // it takes stage 0 and writes the last stage. The auxiliary coefficient
    // one below is stage 0 of the next element, or stage 1 of element 0 for
    // the last element.
    wire [STAGE-1:0] upd_coef;
    wire [STAGE-1:0] upd_aux;
    wire [STAGE-1:0] prods;

    genvar e;
    generate
        for (e = 0; e < ELEMENTS; e = e + 1) begin : gen_element
            wire [7:0] own  = coef[8*e +: 8];
            wire [7:0] last = coef[STAGE*(PHASES-1) + 8*e +: 8];
            wire [7:0] below;

            if (e + 1 < ELEMENTS) begin : gen_inner
                assign below = aux[8*(e+1) +: 8];
            end else begin : gen_wrap
                assign below = aux[STAGE +: 8];
            end

            reg [7:0] coef_in;
            reg [7:0] aux_in;
            reg [7:0] lam_p;
            reg [7:0] win_p;
            integer   p;
            integer   s;
            integer   q;
            integer   r;

            // The first iteration takes the starting polynomials as
            // constants in place of a load: locator and auxiliary 1,
            // evaluator 0 and its auxiliary x^-1.
            always @* begin
                coef_in = first_iter ? 8'h00 : own;
                aux_in = first_iter ? 8'h00 : below;
                for (p = 0; p < PHASES; p = p + 1) begin
                    s = p * ELEMENTS + e;
                    if (phase == p && s == 15 && first_iter)
                        aux_in = 8'h01;
                    if (phase == p && s == 16) begin
                        coef_in = first_iter ? 8'h01 : own;
                        aux_in = 8'h00;
                    end
                    if (phase == p && s == 32)
                        aux_in = {7'd0, first_iter};
                end
            end

            // products of the locator slot updated in the phase before
            always @* begin
                lam_p = last;
                win_p = window[8*(e > 16 ? 0 : 16 - e) +: 8];
                for (q = 1; q < PHASES; q = q + 1) begin
                    r = (q - 1) * ELEMENTS + e;
                    if (phase == q && r <= 16)
                        win_p = window[8*(r > 16 ? 0 : 16 - r) +: 8];
                    if (phase == q && r > 16)
                        lam_p = 8'h00;
                end
            end

            wire [7:0] keep_term;
            wire [7:0] aux_term;

            gf_mul u_keep (
                .a (coef_in),
                .b (gamma),
                .p (keep_term)
            );

            gf_mul u_aux (
                .a (aux_in),
                .b (delta),
                .p (aux_term)
            );

            gf_mul u_prod (
                .a (lam_p),
                .b (win_p),
                .p (prods[8*e +: 8])
            );

            assign upd_coef[8*e +: 8] = keep_term ^ aux_term;
            assign upd_aux[8*e +: 8] = swap ? coef_in : aux_in;
        end
    endgenerate

    // discrepancy sum over all elements
    reg [7:0] prod_sum;
    integer   i;

    always @* begin
        prod_sum = 8'h00;
        for (i = 0; i < ELEMENTS; i = i + 1)
            prod_sum = prod_sum ^ prods[8*i +: 8];
    end

    // control
    always @(posedge clk) begin
        if (rst) begin
            state <= IDLE;
        end else begin
            case (state)
                IDLE: begin
                    if (load)
                        state <= t == 5'd0 ? WAIT : ITER;
                end
                ITER: begin
                    if (last_phase && last_iter)
                        state <= WAIT;
                end
                WAIT: begin
                    if (start)
                        state <= IDLE;
                end
                default: state <= IDLE;
            endcase
        end
    end

    // counters
    always @(posedge clk) begin
        if (fresh)
            phase <= FIRST_PHASE;
        else if (state == ITER)
            phase <= last_phase ? 2'd0 : phase + 2'd1;
        else
            phase <= 2'd0;
        if (state == ITER) begin
            if (last_phase) begin
                iter <= iter + 6'd1;
                first_iter <= 1'b0;
            end
        end else begin
            t_q <= t;
            iter <= 6'd0;
            first_iter <= 1'b1;
        end
    end

    // The window turns as iteration r starts, so that position j then holds
    // S(r + 1 - j). Each syndrome S(i) is scaled by shorten^i as it comes
    // round to position 0, which gives the locator and evaluator of a search
    // that starts at the first received byte.
    wire       rotate = state == ITER && phase == 2'd0;
    wire [7:0] scale_in = fresh ? syndromes[15:8] : phase == 2'd0 ? window[255:248] : shorten_q;
    wire [7:0] scale_by = fresh ? shorten : power;
    wire [7:0] scaled;
    wire       window_clk;
    integer    w;

    gf_mul u_scale (
        .a (scale_in),
        .b (scale_by),
        .p (scaled)
    );

    clock_gate u_window_gate (
        .clk         (clk),
        .enable      (fresh || rotate),
        .test_enable (scan_en),
        .gclk        (window_clk)
    );

    always @(posedge window_clk) begin
        if (fresh) begin
            for (w = 0; w < 32; w = w + 1)
                window[8*w +: 8] <= syndromes[8*((32 - w + FIRST_PHASE) % 32) +: 8];
            if (FIRST_PHASE != 2'd0)
                window[7:0] <= scaled;
        end else begin
            window <= {window[247:0], scaled};
        end
    end

    always @(posedge clk) begin
        if (fresh) begin
            shorten_q <= shorten;
            power <= shorten;
        end else if (state == ITER && phase == 2'd1) begin
            power <= scaled;
        end
    end

    // The locator keeps degree 16, the evaluator degree 15 and their
    // auxiliary polynomials one less. A coefficient lost to this would need
    // L > 16, which fails anyway. A load counts as the first phase when it
    // starts at phase 1.
    wire poly_clk;

    clock_gate u_poly_gate (
        .clk         (clk),
        .enable      ((fresh && FIRST_PHASE != 2'd0) || state == ITER),
        .test_enable (scan_en),
        .gclk        (poly_clk)
    );

    always @(posedge poly_clk) begin
        coef <= {upd_coef, coef[STAGE*PHASES-1:STAGE]};
        aux <= {upd_aux, aux[STAGE*PHASES-1:STAGE]};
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
        end
    end

    // results in the ring as the last phase left it; at T = 0 they are
    // stale, and the search tests no position of such a codeword for a root
    genvar j;
    generate
        for (j = 0; j <= 16; j = j + 1) begin : gen_locator
            assign locator[8*j +: 8] = coef[STAGE*((16 - j) / ELEMENTS) + 8*((16 - j) % ELEMENTS) +: 8];
        end
        for (j = 0; j < 16; j = j + 1) begin : gen_omega
            assign omega[8*j +: 8] = coef[STAGE*((32 - j) / ELEMENTS) + 8*((32 - j) % ELEMENTS) +: 8];
        end
    endgenerate

    assign idle = state == IDLE;
    assign solved = state == WAIT;
    assign length = len;

endmodule
