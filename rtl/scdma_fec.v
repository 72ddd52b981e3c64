module scdma_fec (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        pclk,
    input  wire        presetn,

    input  wire        sym_valid,
    output wire        sym_ready,
    input  wire [7:0]  sym_i,
    input  wire [7:0]  sym_q,
    input  wire [2:0]  sym_chan,
    input  wire [6:0]  sym_code,
    input  wire [4:0]  sym_si,

    output wire        desc_req_valid,
    input  wire        desc_req_ready,
    output wire [2:0]  desc_req_chan,
    output wire [3:0]  desc_req_frame,
    input  wire        desc_valid,
    output wire        desc_ready,
    input  wire [31:0] desc_data,

    output wire        out_valid,
    input  wire        out_ready,
    output wire [7:0]  out_data,
    output wire [2:0]  out_chan,
    output wire        out_last,
    output wire        out_burst_end,
    output wire [4:0]  out_corrected,
    output wire        out_uncorrectable,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [12:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    input  wire [3:0]  apb_pstrb,
    input  wire [2:0]  apb_pprot,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        irq,

    input  wire        scan_en,
    input  wire [7:0]  scan_in,
    output wire [7:0]  scan_out
);

    // scan chains are stitched in the layout, which rewires these outputs
    assign scan_out = 8'd0;

    // resets

    wire         rst;
    wire         prst;

    reset_sync u_rst_core (
        .clk   (clk),
        .rst_n (rst_n),
        .rst   (rst)
    );

    reset_sync u_rst_apb (
        .clk   (pclk),
        .rst_n (presetn),
        .rst   (prst)
    );

    // register access

    wire         br_req;
    wire         br_write;
    wire [12:0]  br_addr;
    wire [31:0]  br_wdata;
    wire         br_flag_ack;
    wire         br_ack;
    wire [31:0]  br_rdata;
    wire         br_err;
    wire         br_flag;
    wire         br_flag_phase;
    wire         irq_level;

    apb_slave u_apb (
        .pclk          (pclk),
        .prst          (prst),
        .apb_psel      (apb_psel),
        .apb_penable   (apb_penable),
        .apb_pwrite    (apb_pwrite),
        .apb_paddr     (apb_paddr),
        .apb_pwdata    (apb_pwdata),
        .apb_pstrb     (apb_pstrb),
        .apb_prdata    (apb_prdata),
        .apb_pready    (apb_pready),
        .apb_pslverr   (apb_pslverr),
        .irq           (irq),
        .br_req        (br_req),
        .br_write      (br_write),
        .br_addr       (br_addr),
        .br_wdata      (br_wdata),
        .br_flag_ack   (br_flag_ack),
        .br_ack        (br_ack),
        .br_rdata      (br_rdata),
        .br_err        (br_err),
        .br_flag       (br_flag),
        .br_flag_phase (br_flag_phase),
        .core_rst      (rst),
        .irq_level     (irq_level)
    );

    wire         csr_req;
    wire         csr_write;
    wire [12:0]  csr_addr;
    wire [31:0]  csr_wdata;
    wire         csr_ack;
    wire [31:0]  csr_rdata;
    wire         csr_err;

    apb_bridge_core u_bridge (
        .clk           (clk),
        .rst           (rst),
        .br_req        (br_req),
        .br_write      (br_write),
        .br_addr       (br_addr),
        .br_wdata      (br_wdata),
        .br_flag_ack   (br_flag_ack),
        .br_ack        (br_ack),
        .br_rdata      (br_rdata),
        .br_err        (br_err),
        .br_flag       (br_flag),
        .br_flag_phase (br_flag_phase),
        .csr_req       (csr_req),
        .csr_write     (csr_write),
        .csr_addr      (csr_addr),
        .csr_wdata     (csr_wdata),
        .csr_ack       (csr_ack),
        .csr_rdata     (csr_rdata),
        .csr_err       (csr_err)
    );

    wire [7:0]   cfg_en;
    wire [39:0]  cfg_k1;
    wire [23:0]  cfg_cm;
    wire [7:0]   fn_load;
    wire [3:0]   fn_value;
    wire [31:0]  fn_count;
    wire         prof_req;
    wire         prof_we;
    wire [8:0]   prof_addr;
    wire [63:0]  prof_wdata;
    wire         prof_ack;
    wire [63:0]  prof_rdata;
    wire         ev_sym_drop;
    wire         ev_frame_drop;
    wire         ev_desc_discard;
    wire         ev_ctx_drop;
    wire         ev_codeword;
    wire         ev_corrected;
    wire         ev_uncorrectable;
    wire [6:0]   free_pages;
    wire [4:0]   queued;
    wire         draining;
    wire [15:0]  perf_drain;
    wire         perf_drain_valid;
    wire [15:0]  perf_boundary;
    wire         perf_boundary_valid;
    wire [15:0]  perf_rs_latency;
    wire         perf_rs_latency_valid;

    csr_block u_csr (
        .clk                   (clk),
        .rst                   (rst),
        .req                   (csr_req),
        .write                 (csr_write),
        .addr                  (csr_addr),
        .wdata                 (csr_wdata),
        .ack                   (csr_ack),
        .rdata                 (csr_rdata),
        .err                   (csr_err),
        .cfg_en                (cfg_en),
        .cfg_k1                (cfg_k1),
        .cfg_cm                (cfg_cm),
        .fn_load               (fn_load),
        .fn_value              (fn_value),
        .fn_count              (fn_count),
        .prof_req              (prof_req),
        .prof_we               (prof_we),
        .prof_addr             (prof_addr),
        .prof_wdata            (prof_wdata),
        .prof_ack              (prof_ack),
        .prof_rdata            (prof_rdata),
        .ev_sym_drop           (ev_sym_drop),
        .ev_frame_drop         (ev_frame_drop),
        .ev_desc_discard       (ev_desc_discard),
        .ev_ctx_drop           (ev_ctx_drop),
        .ev_codeword           (ev_codeword),
        .ev_corrected          (ev_corrected),
        .ev_uncorrectable      (ev_uncorrectable),
        .free_pages            (free_pages),
        .queued                (queued),
        .draining              (draining),
        .perf_drain            (perf_drain),
        .perf_drain_valid      (perf_drain_valid),
        .perf_boundary         (perf_boundary),
        .perf_boundary_valid   (perf_boundary_valid),
        .perf_rs_latency       (perf_rs_latency),
        .perf_rs_latency_valid (perf_rs_latency_valid),
        .irq_level             (irq_level)
    );

    // ingress and frame pool

    wire         wr_valid;
    wire [6:0]   wr_page;
    wire [6:0]   wr_word;
    wire [1:0]   wr_lane;
    wire [15:0]  wr_data;
    wire         wr_stall;
    wire         alloc_avail;
    wire [6:0]   alloc_page;
    wire         alloc_take;
    wire         done_valid;
    wire [2:0]   done_chan;
    wire [3:0]   done_frame;
    wire [4:0]   done_k1;
    wire [2:0]   done_cm;
    wire [55:0]  done_pages;
    wire         done_gap;
    wire         done_ready;
    wire         rej_valid;
    wire [55:0]  rej_pages;
    wire [3:0]   rej_count;

    sym_ingress u_ingress (
        .clk           (clk),
        .rst           (rst),
        .sym_valid     (sym_valid),
        .sym_ready     (sym_ready),
        .sym_i         (sym_i),
        .sym_q         (sym_q),
        .sym_chan      (sym_chan),
        .sym_code      (sym_code),
        .sym_si        (sym_si),
        .wr_valid      (wr_valid),
        .wr_page       (wr_page),
        .wr_word       (wr_word),
        .wr_lane       (wr_lane),
        .wr_data       (wr_data),
        .wr_stall      (wr_stall),
        .alloc_avail   (alloc_avail),
        .alloc_page    (alloc_page),
        .alloc_take    (alloc_take),
        .done_valid    (done_valid),
        .done_chan     (done_chan),
        .done_frame    (done_frame),
        .done_k1       (done_k1),
        .done_cm       (done_cm),
        .done_pages    (done_pages),
        .done_gap      (done_gap),
        .done_ready    (done_ready),
        .rej_valid     (rej_valid),
        .rej_pages     (rej_pages),
        .rej_count     (rej_count),
        .cfg_en        (cfg_en),
        .cfg_k1        (cfg_k1),
        .cfg_cm        (cfg_cm),
        .fn_load       (fn_load),
        .fn_value      (fn_value),
        .fn_count      (fn_count),
        .ev_sym_drop   (ev_sym_drop),
        .ev_frame_drop (ev_frame_drop)
    );

    wire         ret_valid;
    wire [55:0]  ret_pages;
    wire [3:0]   ret_count;
    wire         cq_valid;
    wire [2:0]   cq_chan;
    wire [3:0]   cq_frame;
    wire [4:0]   cq_k1;
    wire [2:0]   cq_cm;
    wire [55:0]  cq_pages;
    wire         cq_gap;
    wire         cq1_valid;
    wire [2:0]   cq1_chan;
    wire [3:0]   cq1_frame;
    wire         cq_pop;
    wire         dr_valid;
    wire         dr_ready;
    wire         dr_urgent;
    wire         dr_we;
    wire [6:0]   dr_page;
    wire [6:0]   dr_word;
    wire [63:0]  dr_wdata;
    wire         dr_rvalid;
    wire [63:0]  dr_rdata;
    wire [9:0]   fb_men;
    wire [9:0]   fb_wen;
    wire [9:0]   fb_ren;
    wire [99:0]  fb_addr;
    wire [639:0] fb_din;
    wire [639:0] fb_bm;
    wire [639:0] fb_dout;

    frame_pool u_pool (
        .clk         (clk),
        .rst         (rst),
        .wr_valid    (wr_valid),
        .wr_page     (wr_page),
        .wr_word     (wr_word),
        .wr_lane     (wr_lane),
        .wr_data     (wr_data),
        .wr_stall    (wr_stall),
        .alloc_avail (alloc_avail),
        .alloc_page  (alloc_page),
        .alloc_take  (alloc_take),
        .done_valid  (done_valid),
        .done_chan   (done_chan),
        .done_frame  (done_frame),
        .done_k1     (done_k1),
        .done_cm     (done_cm),
        .done_pages  (done_pages),
        .done_gap    (done_gap),
        .done_ready  (done_ready),
        .rej_valid   (rej_valid),
        .rej_pages   (rej_pages),
        .rej_count   (rej_count),
        .ret_valid   (ret_valid),
        .ret_pages   (ret_pages),
        .ret_count   (ret_count),
        .cq_valid    (cq_valid),
        .cq_chan     (cq_chan),
        .cq_frame    (cq_frame),
        .cq_k1       (cq_k1),
        .cq_cm       (cq_cm),
        .cq_pages    (cq_pages),
        .cq_gap      (cq_gap),
        .cq1_valid   (cq1_valid),
        .cq1_chan    (cq1_chan),
        .cq1_frame   (cq1_frame),
        .cq_pop      (cq_pop),
        .dr_valid    (dr_valid),
        .dr_ready    (dr_ready),
        .dr_urgent   (dr_urgent),
        .dr_we       (dr_we),
        .dr_page     (dr_page),
        .dr_word     (dr_word),
        .dr_wdata    (dr_wdata),
        .dr_rvalid   (dr_rvalid),
        .dr_rdata    (dr_rdata),
        .fb_men      (fb_men),
        .fb_wen      (fb_wen),
        .fb_ren      (fb_ren),
        .fb_addr     (fb_addr),
        .fb_din      (fb_din),
        .fb_bm       (fb_bm),
        .fb_dout     (fb_dout),
        .free_pages  (free_pages),
        .queued      (queued)
    );

    // frame buffers

    sram_sp_1024x64 u_fb0 (
        .clk  (clk),
        .men  (fb_men[0]),
        .wen  (fb_wen[0]),
        .ren  (fb_ren[0]),
        .addr (fb_addr[9:0]),
        .din  (fb_din[63:0]),
        .bm   (fb_bm[63:0]),
        .dout (fb_dout[63:0])
    );

    sram_sp_1024x64 u_fb1 (
        .clk  (clk),
        .men  (fb_men[1]),
        .wen  (fb_wen[1]),
        .ren  (fb_ren[1]),
        .addr (fb_addr[19:10]),
        .din  (fb_din[127:64]),
        .bm   (fb_bm[127:64]),
        .dout (fb_dout[127:64])
    );

    sram_sp_1024x64 u_fb2 (
        .clk  (clk),
        .men  (fb_men[2]),
        .wen  (fb_wen[2]),
        .ren  (fb_ren[2]),
        .addr (fb_addr[29:20]),
        .din  (fb_din[191:128]),
        .bm   (fb_bm[191:128]),
        .dout (fb_dout[191:128])
    );

    sram_sp_1024x64 u_fb3 (
        .clk  (clk),
        .men  (fb_men[3]),
        .wen  (fb_wen[3]),
        .ren  (fb_ren[3]),
        .addr (fb_addr[39:30]),
        .din  (fb_din[255:192]),
        .bm   (fb_bm[255:192]),
        .dout (fb_dout[255:192])
    );

    sram_sp_1024x64 u_fb4 (
        .clk  (clk),
        .men  (fb_men[4]),
        .wen  (fb_wen[4]),
        .ren  (fb_ren[4]),
        .addr (fb_addr[49:40]),
        .din  (fb_din[319:256]),
        .bm   (fb_bm[319:256]),
        .dout (fb_dout[319:256])
    );

    sram_sp_1024x64 u_fb5 (
        .clk  (clk),
        .men  (fb_men[5]),
        .wen  (fb_wen[5]),
        .ren  (fb_ren[5]),
        .addr (fb_addr[59:50]),
        .din  (fb_din[383:320]),
        .bm   (fb_bm[383:320]),
        .dout (fb_dout[383:320])
    );

    sram_sp_1024x64 u_fb6 (
        .clk  (clk),
        .men  (fb_men[6]),
        .wen  (fb_wen[6]),
        .ren  (fb_ren[6]),
        .addr (fb_addr[69:60]),
        .din  (fb_din[447:384]),
        .bm   (fb_bm[447:384]),
        .dout (fb_dout[447:384])
    );

    sram_sp_1024x64 u_fb7 (
        .clk  (clk),
        .men  (fb_men[7]),
        .wen  (fb_wen[7]),
        .ren  (fb_ren[7]),
        .addr (fb_addr[79:70]),
        .din  (fb_din[511:448]),
        .bm   (fb_bm[511:448]),
        .dout (fb_dout[511:448])
    );

    sram_sp_1024x64 u_fb8 (
        .clk  (clk),
        .men  (fb_men[8]),
        .wen  (fb_wen[8]),
        .ren  (fb_ren[8]),
        .addr (fb_addr[89:80]),
        .din  (fb_din[575:512]),
        .bm   (fb_bm[575:512]),
        .dout (fb_dout[575:512])
    );

    sram_sp_1024x64 u_fb9 (
        .clk  (clk),
        .men  (fb_men[9]),
        .wen  (fb_wen[9]),
        .ren  (fb_ren[9]),
        .addr (fb_addr[99:90]),
        .din  (fb_din[639:576]),
        .bm   (fb_bm[639:576]),
        .dout (fb_dout[639:576])
    );

    // drain

    wire         frm_load;
    wire [55:0]  frm_pages;
    wire [4:0]   frm_k1;
    wire [2:0]   frm_cm;
    wire         ms_valid;
    wire         ms_ready;
    wire [5:0]   ms_index;
    wire         ms_first;
    wire         ms_last;
    wire         reader_dr_valid;
    wire         reader_dr_ready;
    wire [6:0]   reader_dr_page;
    wire [6:0]   reader_dr_word;
    wire         rd_valid;
    wire         rd_ready;
    wire [7:0]   rd_i;
    wire [7:0]   rd_q;
    wire         rd_first;
    wire         rd_last;
    wire         reader_idle;

    frame_reader u_reader (
        .clk       (clk),
        .rst       (rst),
        .frm_load  (frm_load),
        .frm_pages (frm_pages),
        .frm_k1    (frm_k1),
        .frm_cm    (frm_cm),
        .ms_valid  (ms_valid),
        .ms_ready  (ms_ready),
        .ms_index  (ms_index),
        .ms_first  (ms_first),
        .ms_last   (ms_last),
        .dr_valid  (reader_dr_valid),
        .dr_ready  (reader_dr_ready),
        .dr_urgent (dr_urgent),
        .dr_page   (reader_dr_page),
        .dr_word   (reader_dr_word),
        .dr_rdata  (dr_rdata),
        .rd_valid  (rd_valid),
        .rd_ready  (rd_ready),
        .rd_i      (rd_i),
        .rd_q      (rd_q),
        .rd_first  (rd_first),
        .rd_last   (rd_last),
        .idle      (reader_idle)
    );

    wire         profile_men;
    wire         profile_wen;
    wire         profile_ren;
    wire [8:0]   profile_addr;
    wire [63:0]  profile_din;
    wire [63:0]  profile_bm;
    wire [63:0]  profile_dout;
    wire         context_men;
    wire         context_wen;
    wire         context_ren;
    wire [5:0]   context_addr;
    wire [63:0]  context_din;
    wire [63:0]  context_bm;
    wire [63:0]  context_dout;
    wire         hdr_valid;
    wire         hdr_ready;
    wire [2:0]   hdr_chan;
    wire [2:0]   hdr_const;
    wire [4:0]   hdr_t;
    wire [7:0]   hdr_k;
    wire         hdr_shorten;
    wire [14:0]  hdr_seed;
    wire         hdr_scramble;
    wire [17:0]  hdr_bytes;
    wire         vit_idle;
    wire [63:0]  vit_pm;
    wire [4:0]   vit_v;
    wire [3:0]   vit_surv_sel;
    wire [63:0]  vit_surv_rdata;
    wire         vit_load;
    wire [63:0]  vit_pm_in;
    wire [4:0]   vit_v_in;
    wire [2:0]   vit_const_in;
    wire         vit_surv_we;
    wire [63:0]  vit_surv_wdata;
    wire         dsc_idle;
    wire [127:0] dsc_state;
    wire         dsc_load;
    wire [127:0] dsc_state_in;
    wire         rs_in_idle;
    wire         rs_idle;
    wire         park_req;
    wire         park_valid;
    wire         park_ready;
    wire [63:0]  park_data;
    wire         park_done;
    wire [7:0]   park_count;
    wire         unpark_req;
    wire [7:0]   unpark_count;
    wire [7:0]   unpark_n;
    wire [4:0]   unpark_t;
    wire [2:0]   unpark_chan;
    wire         unpark_valid;
    wire         unpark_ready;
    wire [63:0]  unpark_data;
    wire         lost_valid;
    wire [2:0]   lost_chan;
    wire         lost_ready;

    burst_sequencer u_seq (
        .clk                 (clk),
        .rst                 (rst),
        .cq_valid            (cq_valid),
        .cq_chan             (cq_chan),
        .cq_frame            (cq_frame),
        .cq_k1               (cq_k1),
        .cq_cm               (cq_cm),
        .cq_pages            (cq_pages),
        .cq_gap              (cq_gap),
        .cq1_valid           (cq1_valid),
        .cq1_chan            (cq1_chan),
        .cq1_frame           (cq1_frame),
        .cq_pop              (cq_pop),
        .ret_valid           (ret_valid),
        .ret_pages           (ret_pages),
        .ret_count           (ret_count),
        .desc_req_valid      (desc_req_valid),
        .desc_req_ready      (desc_req_ready),
        .desc_req_chan       (desc_req_chan),
        .desc_req_frame      (desc_req_frame),
        .desc_valid          (desc_valid),
        .desc_ready          (desc_ready),
        .desc_data           (desc_data),
        .frm_load            (frm_load),
        .frm_pages           (frm_pages),
        .frm_k1              (frm_k1),
        .frm_cm              (frm_cm),
        .ms_valid            (ms_valid),
        .ms_ready            (ms_ready),
        .ms_index            (ms_index),
        .ms_first            (ms_first),
        .ms_last             (ms_last),
        .reader_idle         (reader_idle),
        .rd_valid            (rd_valid),
        .rd_ready            (rd_ready),
        .rd_first            (rd_first),
        .rd_last             (rd_last),
        .reader_dr_valid     (reader_dr_valid),
        .reader_dr_ready     (reader_dr_ready),
        .reader_dr_page      (reader_dr_page),
        .reader_dr_word      (reader_dr_word),
        .dr_valid            (dr_valid),
        .dr_ready            (dr_ready),
        .dr_we               (dr_we),
        .dr_page             (dr_page),
        .dr_word             (dr_word),
        .dr_wdata            (dr_wdata),
        .dr_rvalid           (dr_rvalid),
        .dr_rdata            (dr_rdata),
        .prof_req            (prof_req),
        .prof_we             (prof_we),
        .prof_addr           (prof_addr),
        .prof_wdata          (prof_wdata),
        .prof_ack            (prof_ack),
        .prof_rdata          (prof_rdata),
        .profile_men         (profile_men),
        .profile_wen         (profile_wen),
        .profile_ren         (profile_ren),
        .profile_addr        (profile_addr),
        .profile_din         (profile_din),
        .profile_bm          (profile_bm),
        .profile_dout        (profile_dout),
        .context_men         (context_men),
        .context_wen         (context_wen),
        .context_ren         (context_ren),
        .context_addr        (context_addr),
        .context_din         (context_din),
        .context_bm          (context_bm),
        .context_dout        (context_dout),
        .hdr_valid           (hdr_valid),
        .hdr_ready           (hdr_ready),
        .hdr_chan            (hdr_chan),
        .hdr_const           (hdr_const),
        .hdr_t               (hdr_t),
        .hdr_k               (hdr_k),
        .hdr_shorten         (hdr_shorten),
        .hdr_seed            (hdr_seed),
        .hdr_scramble        (hdr_scramble),
        .hdr_bytes           (hdr_bytes),
        .vit_idle            (vit_idle),
        .vit_pm              (vit_pm),
        .vit_v               (vit_v),
        .vit_surv_sel        (vit_surv_sel),
        .vit_surv_rdata      (vit_surv_rdata),
        .vit_load            (vit_load),
        .vit_pm_in           (vit_pm_in),
        .vit_v_in            (vit_v_in),
        .vit_const_in        (vit_const_in),
        .vit_surv_we         (vit_surv_we),
        .vit_surv_wdata      (vit_surv_wdata),
        .dsc_idle            (dsc_idle),
        .dsc_state           (dsc_state),
        .dsc_load            (dsc_load),
        .dsc_state_in        (dsc_state_in),
        .rs_in_idle          (rs_in_idle),
        .rs_idle             (rs_idle),
        .park_req            (park_req),
        .park_valid          (park_valid),
        .park_ready          (park_ready),
        .park_data           (park_data),
        .park_done           (park_done),
        .park_count          (park_count),
        .unpark_req          (unpark_req),
        .unpark_count        (unpark_count),
        .unpark_n            (unpark_n),
        .unpark_t            (unpark_t),
        .unpark_chan         (unpark_chan),
        .unpark_valid        (unpark_valid),
        .unpark_ready        (unpark_ready),
        .unpark_data         (unpark_data),
        .lost_valid          (lost_valid),
        .lost_chan           (lost_chan),
        .lost_ready          (lost_ready),
        .ev_desc_discard     (ev_desc_discard),
        .ev_ctx_drop         (ev_ctx_drop),
        .draining            (draining),
        .perf_drain          (perf_drain),
        .perf_drain_valid    (perf_drain_valid),
        .perf_boundary       (perf_boundary),
        .perf_boundary_valid (perf_boundary_valid)
    );

    sram_sp_512x64 u_profile (
        .clk  (clk),
        .men  (profile_men),
        .wen  (profile_wen),
        .ren  (profile_ren),
        .addr (profile_addr),
        .din  (profile_din),
        .bm   (profile_bm),
        .dout (profile_dout)
    );

    sram_sp_64x64 u_context (
        .clk  (clk),
        .men  (context_men),
        .wen  (context_wen),
        .ren  (context_ren),
        .addr (context_addr),
        .din  (context_din),
        .bm   (context_bm),
        .dout (context_dout)
    );

    // decoding

    wire         vo_valid;
    wire         vo_ready;
    wire [5:0]   vo_bits;
    wire [2:0]   vo_nbits;
    wire         vo_first;
    wire [2:0]   vo_chan;
    wire [4:0]   vo_t;
    wire [7:0]   vo_k;
    wire         vo_shorten;
    wire [14:0]  vo_seed;
    wire         vo_scramble;
    wire [17:0]  vo_bytes;
    wire         vo_last;

    tcm_viterbi u_viterbi (
        .clk            (clk),
        .rst            (rst),
        .scan_en        (scan_en),
        .rd_valid       (rd_valid),
        .rd_ready       (rd_ready),
        .rd_i           (rd_i),
        .rd_q           (rd_q),
        .rd_first       (rd_first),
        .rd_last        (rd_last),
        .hdr_valid      (hdr_valid),
        .hdr_ready      (hdr_ready),
        .hdr_chan       (hdr_chan),
        .hdr_const      (hdr_const),
        .hdr_t          (hdr_t),
        .hdr_k          (hdr_k),
        .hdr_shorten    (hdr_shorten),
        .hdr_seed       (hdr_seed),
        .hdr_scramble   (hdr_scramble),
        .hdr_bytes      (hdr_bytes),
        .vit_idle       (vit_idle),
        .vit_pm         (vit_pm),
        .vit_v          (vit_v),
        .vit_const      (),
        .vit_surv_sel   (vit_surv_sel),
        .vit_surv_rdata (vit_surv_rdata),
        .vit_load       (vit_load),
        .vit_pm_in      (vit_pm_in),
        .vit_v_in       (vit_v_in),
        .vit_const_in   (vit_const_in),
        .vit_surv_we    (vit_surv_we),
        .vit_surv_wdata (vit_surv_wdata),
        .vo_valid       (vo_valid),
        .vo_ready       (vo_ready),
        .vo_bits        (vo_bits),
        .vo_nbits       (vo_nbits),
        .vo_first       (vo_first),
        .vo_chan        (vo_chan),
        .vo_t           (vo_t),
        .vo_k           (vo_k),
        .vo_shorten     (vo_shorten),
        .vo_seed        (vo_seed),
        .vo_scramble    (vo_scramble),
        .vo_bytes       (vo_bytes),
        .vo_last        (vo_last)
    );

    wire         do_valid;
    wire         do_ready;
    wire [7:0]   do_data;
    wire         do_first;
    wire [2:0]   do_chan;
    wire [7:0]   do_n;
    wire [4:0]   do_t;
    wire         do_last;
    wire         do_burst_end;

    descrambler u_descr (
        .clk          (clk),
        .rst          (rst),
        .vo_valid     (vo_valid),
        .vo_ready     (vo_ready),
        .vo_bits      (vo_bits),
        .vo_nbits     (vo_nbits),
        .vo_first     (vo_first),
        .vo_chan      (vo_chan),
        .vo_t         (vo_t),
        .vo_k         (vo_k),
        .vo_shorten   (vo_shorten),
        .vo_seed      (vo_seed),
        .vo_scramble  (vo_scramble),
        .vo_bytes     (vo_bytes),
        .vo_last      (vo_last),
        .dsc_idle     (dsc_idle),
        .dsc_state    (dsc_state),
        .dsc_load     (dsc_load),
        .dsc_state_in (dsc_state_in),
        .do_valid     (do_valid),
        .do_ready     (do_ready),
        .do_data      (do_data),
        .do_first     (do_first),
        .do_chan      (do_chan),
        .do_n         (do_n),
        .do_t         (do_t),
        .do_last      (do_last),
        .do_burst_end (do_burst_end)
    );

    wire         cw_wr_en;
    wire [8:0]   cw_wr_addr;
    wire [31:0]  cw_wr_data;
    wire [31:0]  cw_wr_mask;
    wire         cw_rd_en;
    wire [8:0]   cw_rd_addr;
    wire [31:0]  cw_rd_data;
    wire         ro_valid;
    wire         ro_ready;
    wire [7:0]   ro_data;
    wire [2:0]   ro_chan;
    wire         ro_last;
    wire         ro_burst_end;
    wire [4:0]   ro_corrected;
    wire         ro_uncorrectable;

    rs_decoder u_rs (
        .clk                   (clk),
        .rst                   (rst),
        .scan_en               (scan_en),
        .do_valid              (do_valid),
        .do_ready              (do_ready),
        .do_data               (do_data),
        .do_first              (do_first),
        .do_chan               (do_chan),
        .do_n                  (do_n),
        .do_t                  (do_t),
        .do_last               (do_last),
        .do_burst_end          (do_burst_end),
        .park_req              (park_req),
        .park_valid            (park_valid),
        .park_ready            (park_ready),
        .park_data             (park_data),
        .park_done             (park_done),
        .park_count            (park_count),
        .unpark_req            (unpark_req),
        .unpark_count          (unpark_count),
        .unpark_n              (unpark_n),
        .unpark_t              (unpark_t),
        .unpark_chan           (unpark_chan),
        .unpark_valid          (unpark_valid),
        .unpark_ready          (unpark_ready),
        .unpark_data           (unpark_data),
        .rs_in_idle            (rs_in_idle),
        .rs_idle               (rs_idle),
        .cw_wr_en              (cw_wr_en),
        .cw_wr_addr            (cw_wr_addr),
        .cw_wr_data            (cw_wr_data),
        .cw_wr_mask            (cw_wr_mask),
        .cw_rd_en              (cw_rd_en),
        .cw_rd_addr            (cw_rd_addr),
        .cw_rd_data            (cw_rd_data),
        .ro_valid              (ro_valid),
        .ro_ready              (ro_ready),
        .ro_data               (ro_data),
        .ro_chan               (ro_chan),
        .ro_last               (ro_last),
        .ro_burst_end          (ro_burst_end),
        .ro_corrected          (ro_corrected),
        .ro_uncorrectable      (ro_uncorrectable),
        .perf_rs_latency       (perf_rs_latency),
        .perf_rs_latency_valid (perf_rs_latency_valid)
    );

    sram_dp_512x32 u_cwbuf (
        .clk     (clk),
        .wr_en   (cw_wr_en),
        .wr_addr (cw_wr_addr),
        .wr_data (cw_wr_data),
        .wr_mask (cw_wr_mask),
        .rd_en   (cw_rd_en),
        .rd_addr (cw_rd_addr),
        .rd_data (cw_rd_data)
    );

    // east port

    out_stage u_out (
        .clk               (clk),
        .rst               (rst),
        .ro_valid          (ro_valid),
        .ro_ready          (ro_ready),
        .ro_data           (ro_data),
        .ro_chan           (ro_chan),
        .ro_last           (ro_last),
        .ro_burst_end      (ro_burst_end),
        .ro_corrected      (ro_corrected),
        .ro_uncorrectable  (ro_uncorrectable),
        .lost_valid        (lost_valid),
        .lost_chan         (lost_chan),
        .lost_ready        (lost_ready),
        .out_valid         (out_valid),
        .out_ready         (out_ready),
        .out_data          (out_data),
        .out_chan          (out_chan),
        .out_last          (out_last),
        .out_burst_end     (out_burst_end),
        .out_corrected     (out_corrected),
        .out_uncorrectable (out_uncorrectable),
        .ev_codeword       (ev_codeword),
        .ev_corrected      (ev_corrected),
        .ev_uncorrectable  (ev_uncorrectable)
    );

endmodule
