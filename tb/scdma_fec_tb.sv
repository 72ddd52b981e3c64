`timescale 1ns/1ps

module scdma_fec_tb;

  localparam int SYM_MAX = 1 << 18;
  localparam int EXP_MAX = 1 << 17;
  localparam int DESC_MAX = 1 << 14;
  localparam int CFG_MAX = 1 << 12;
  localparam int MID_MAX = 1 << 12;
  localparam int MARK_MAX = 1 << 10;
  localparam int GRP_MAX = 1 << 12;

  localparam logic [12:0] A_ID = 13'h000;
  localparam logic [12:0] A_STATUS = 13'h004;
  localparam logic [12:0] A_IRQ_STATUS = 13'h008;
  localparam logic [12:0] A_IRQ_ENABLE = 13'h00C;
  localparam logic [12:0] A_CNT_SYM_DROP = 13'h010;
  localparam logic [12:0] A_CNT_FRAME_DROP = 13'h014;
  localparam logic [12:0] A_CNT_DESC_DISCARD = 13'h018;
  localparam logic [12:0] A_CNT_CODEWORDS = 13'h01C;
  localparam logic [12:0] A_PERF_DRAIN_MAX = 13'h030;
  localparam logic [12:0] A_PERF_RS_LATENCY_MAX = 13'h034;
  localparam logic [12:0] A_PERF_BOUNDARY_MAX = 13'h038;
  localparam logic [12:0] A_CHAN_CFG = 13'h100;
  localparam logic [12:0] A_PROFILE = 13'h1000;

  localparam logic [31:0] ID_VALUE = 32'h5CDF_0100;
  localparam logic [31:0] STATUS_IDLE = 32'h0000_004D;

  localparam int DRAIN_LIMIT = 4399;
  localparam int EMPTY_DRAIN_LIMIT = 48;
  localparam int RS_LATENCY_LIMIT = 150;
  localparam int BOUNDARY_LIMIT = 8;
  localparam int QUEUED_BOUNDARY_LIMIT = 4;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int OPS = 1024;

  // clocks
  real period_ns = 9.43;
  logic clk = 1'b0;
  logic pclk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 9.43;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // 20 ns, offset so that its edges never line up with clk's
  initial begin
    #3.7;
    forever #10.0 pclk = ~pclk;
  end

  // dut
  logic rst_n = 1'b0;
  logic presetn = 1'b0;
  logic sym_valid = 1'b0;
  wire sym_ready;
  logic [7:0] sym_i = '0;
  logic [7:0] sym_q = '0;
  logic [2:0] sym_chan = '0;
  logic [6:0] sym_code = '0;
  logic [4:0] sym_si = '0;
  wire desc_req_valid;
  logic desc_req_ready = 1'b0;
  wire [2:0] desc_req_chan;
  wire [3:0] desc_req_frame;
  logic desc_valid = 1'b0;
  wire desc_ready;
  logic [31:0] desc_data = '0;
  wire out_valid;
  logic out_ready = 1'b0;
  wire [7:0] out_data;
  wire [2:0] out_chan;
  wire out_last;
  wire out_burst_end;
  wire [4:0] out_corrected;
  wire out_uncorrectable;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [12:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;
  logic [3:0] apb_pstrb = '0;
  logic [2:0] apb_pprot = '0;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  wire irq;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  scdma_fec dut (
    .clk(clk),
    .rst_n(rst_n),
    .pclk(pclk),
    .presetn(presetn),
    .sym_valid(sym_valid),
    .sym_ready(sym_ready),
    .sym_i(sym_i),
    .sym_q(sym_q),
    .sym_chan(sym_chan),
    .sym_code(sym_code),
    .sym_si(sym_si),
    .desc_req_valid(desc_req_valid),
    .desc_req_ready(desc_req_ready),
    .desc_req_chan(desc_req_chan),
    .desc_req_frame(desc_req_frame),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .out_data(out_data),
    .out_chan(out_chan),
    .out_last(out_last),
    .out_burst_end(out_burst_end),
    .out_corrected(out_corrected),
    .out_uncorrectable(out_uncorrectable),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_pstrb(apb_pstrb),
    .apb_pprot(apb_pprot),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run state
  string test = "registers";
  string case_name = "";
  string case_root = "tests/cases";
  bit case_given = 1'b0;
  int errors = 0;
  longint cycle = 0;
  longint pcycle = 0;
  longint last_progress = 0;
  bit traffic_armed = 1'b0;
  bit backpressure = 1'b0;
  int east_every = 0;
  realtime run_start_ns = 0.0;
  bit [31:0] rnd_state = 32'h1234_5679;

  function automatic void finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "bench failed");
    end
  endfunction

  function automatic void fail(input string msg);
    errors++;
    $display("error: %0.2f ns test=%s case=%s: %s", $realtime, test, case_name, msg);
    if (errors >= 20)
      finish_run();
  endfunction

  function automatic bit [31:0] rnd();
    rnd_state ^= rnd_state << 13;
    rnd_state ^= rnd_state >> 17;
    rnd_state ^= rnd_state << 5;
    return rnd_state;
  endfunction

  // case files, entry 0 holds the count
  logic [63:0] sym_mem [SYM_MAX];
  logic [31:0] exp_mem [EXP_MAX];
  logic [63:0] desc_mem [DESC_MAX];
  logic [47:0] cfg_mem [CFG_MAX];
  logic [47:0] cfg_rst_mem [CFG_MAX];
  logic [79:0] mid_mem [MID_MAX];
  logic [31:0] mark_mem [MARK_MAX];
  logic [31:0] cnt_mem [8];
  int n_sym = 0;
  int n_exp = 0;
  int n_desc = 0;
  int n_cfg = 0;
  int n_cfg_rst = 0;
  int n_mid = 0;
  int n_mark = 0;

  // descriptor groups
  int grp_first [GRP_MAX];
  int grp_len [GRP_MAX];
  logic [6:0] grp_key [GRP_MAX];
  bit grp_used [GRP_MAX];
  int n_grp = 0;
  bit auto_answer = 1'b0;
  bit answers_held = 1'b0;
  int answer_wait = 0;

  // expected bytes, chained per channel
  int exp_next [EXP_MAX];
  int exp_head [8];
  int got [8];
  int got_total = 0;
  bit expect_none = 1'b0;
  bit cw_open = 1'b0;
  logic [2:0] cw_chan = '0;

  // feeder
  int feed_pos = 0;
  int mark_pos = 0;
  int reset_mark = 0;
  int mid_pos = 0;
  bit feed_abort = 1'b0;
  bit feed_busy = 1'b0;
  int sym_sent = 0;
  int behind = 0;
  bit core_ack_pending = 1'b1;

  // CHAN_CFG write landing on a tag wrap
  bit landing_armed = 1'b0;
  logic [2:0] landing_chan = '0;
  logic [3:0] landing_old = '0;
  logic [3:0] landing_frame = '0;
  int landing_k = 0;
  int landing_sent = 0;
  int landing_seen = 0;

  function automatic int count_of(input logic [79:0] first, input int limit, input string file);
    if ($isunknown(first) || first > 80'(limit)) begin
      fail($sformatf("cannot read %s (first entry %h)", file, first));
      return 0;
    end
    return int'(first);
  endfunction

  function automatic void load_case(input string dir);
    string base = {case_root, "/", dir, "/"};
    sym_mem[0] = '1;
    exp_mem[0] = '1;
    desc_mem[0] = '1;
    cfg_mem[0] = '1;
    cfg_rst_mem[0] = '1;
    mid_mem[0] = '1;
    mark_mem[0] = '1;
    cnt_mem[0] = '1;
    $readmemh({base, "symbols.hex"}, sym_mem);
    $readmemh({base, "expected.hex"}, exp_mem);
    $readmemh({base, "descriptors.hex"}, desc_mem);
    $readmemh({base, "config.hex"}, cfg_mem);
    $readmemh({base, "config_after_reset.hex"}, cfg_rst_mem);
    $readmemh({base, "midwrites.hex"}, mid_mem);
    $readmemh({base, "marks.hex"}, mark_mem);
    $readmemh({base, "counters.hex"}, cnt_mem);
    n_sym = count_of(sym_mem[0], SYM_MAX - 1, "symbols.hex");
    n_exp = count_of(exp_mem[0], EXP_MAX - 1, "expected.hex");
    n_desc = count_of(desc_mem[0], DESC_MAX - 1, "descriptors.hex");
    n_cfg = count_of(cfg_mem[0], CFG_MAX - 1, "config.hex");
    n_cfg_rst = count_of(cfg_rst_mem[0], CFG_MAX - 1, "config_after_reset.hex");
    n_mid = count_of(mid_mem[0], MID_MAX - 1, "midwrites.hex");
    n_mark = count_of(mark_mem[0], MARK_MAX - 1, "marks.hex");
    if (count_of(cnt_mem[0], 7, "counters.hex") != 6)
      fail("counters.hex does not hold 6 entries");
    if (n_sym == 0)
      fail("symbols.hex holds no symbol");
    $display("case %s: %0d symbols, %0d bytes, %0d descriptors, %0d config writes, %0d mid-test writes",
             dir, n_sym, n_exp, n_desc, n_cfg, n_mid);
  endfunction

  // a group closes at its own end-of-frame descriptor
  function automatic void build_groups();
    n_grp = 0;
    for (int e = 1; e <= n_desc; e++) begin
      logic [6:0] key = {desc_mem[e][42:40], desc_mem[e][35:32]};
      bit open = n_grp > 0 && grp_key[n_grp - 1] == key &&
                 !(desc_mem[grp_first[n_grp - 1] + grp_len[n_grp - 1] - 1][31:30] == 2'd1 &&
                   desc_mem[grp_first[n_grp - 1] + grp_len[n_grp - 1] - 1][29:23] == grp_key[n_grp - 1]);
      if (open) begin
        grp_len[n_grp - 1]++;
      end else begin
        if (n_grp == GRP_MAX) begin
          fail("too many descriptor groups");
          return;
        end
        grp_first[n_grp] = e;
        grp_len[n_grp] = 1;
        grp_key[n_grp] = key;
        n_grp++;
      end
    end
    for (int g = 0; g < n_grp; g++)
      grp_used[g] = 1'b0;
  endfunction

  function automatic void build_expected();
    int tail [8];
    for (int c = 0; c < 8; c++) begin
      exp_head[c] = 0;
      tail[c] = 0;
      got[c] = 0;
    end
    for (int e = 1; e <= n_exp; e++) begin
      int c = int'(exp_mem[e][26:24]);
      exp_next[e] = 0;
      if (tail[c] == 0)
        exp_head[c] = e;
      else
        exp_next[tail[c]] = e;
      tail[c] = e;
    end
    got_total = 0;
    cw_open = 1'b0;
    expect_none = 1'b0;
  endfunction

  function automatic bit bytes_left();
    for (int c = 0; c < 8; c++)
      if (exp_head[c] != 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int groups_left();
    int n = 0;
    for (int g = 0; g < n_grp; g++)
      if (!grp_used[g])
        n++;
    return n;
  endfunction

  // outputs sampled low from the third edge that sees rst_n low to the
  // third edge that sees it high again, the first after the synchronizer
  longint quiet_from = 64'h7fff_ffff_ffff;
  longint quiet_until = -1;
  bit rst_low_prev = 1'b0;
  real irq_off_time = 0.0;
  bit irq_forced_off = 1'b1;

  function automatic bit in_core_reset();
    return !rst_n || cycle <= quiet_until;
  endfunction

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (!rst_n) begin
      if (!rst_low_prev)
        quiet_from <= cycle + 3;
      quiet_until <= cycle + 3;
      core_ack_pending = 1'b1;
      irq_forced_off = 1'b1;
      irq_off_time = $realtime + 3.0 * period_ns + 80.0;
    end
    rst_low_prev <= !rst_n;
    if (cycle >= quiet_from && cycle <= quiet_until) begin
      if (sym_ready !== 1'b0 || desc_ready !== 1'b0 || desc_req_valid !== 1'b0 || out_valid !== 1'b0)
        fail($sformatf("core reset: sym_ready %b desc_ready %b desc_req_valid %b out_valid %b, expected all low",
                       sym_ready, desc_ready, desc_req_valid, out_valid));
    end else if (cycle > quiet_until && cycle > 4) begin
      if ($isunknown({sym_ready, desc_ready, desc_req_valid, out_valid}))
        fail("unknown value on a stream handshake output");
    end
  end

  // east port
  logic [19:0] out_prev = '0;
  bit out_stalled = 1'b0;

  always @(posedge clk) begin
    logic [19:0] now;
    now = now_payload();
    if (out_stalled && rst_n && !in_core_reset()) begin
      if (out_valid !== 1'b1)
        fail("out_valid fell before the byte was taken");
      else if (now !== out_prev)
        fail($sformatf("east payload changed while stalled: %h -> %h", out_prev, now));
    end
    out_stalled = out_valid === 1'b1 && out_ready === 1'b0 && rst_n;
    out_prev = now;

    if (out_valid === 1'b1 && out_ready === 1'b1 && rst_n) begin
      last_progress = cycle;
      check_byte();
    end
  end

  always @(negedge clk)
    out_ready = east_every > 0 ? cycle % east_every == 0 : backpressure ? (rnd() % 100) >= 40 : 1'b1;

  function automatic void check_byte();
    int c = int'(out_chan);
    int e;
    if ($isunknown(now_payload())) begin
      fail("unknown value on the east payload");
      return;
    end
    if (!out_last && (out_burst_end || out_uncorrectable || out_corrected != 0))
      fail($sformatf("channel %0d: status fields set on a byte without out_last", c));
    if (cw_open && out_chan != cw_chan)
      fail($sformatf("codeword of channel %0d interrupted by a byte of channel %0d", cw_chan, c));
    cw_open = !out_last;
    cw_chan = out_chan;
    if (expect_none) begin
      fail($sformatf("byte %h on channel %0d where none may leave", out_data, c));
      return;
    end
    e = exp_head[c];
    if (e == 0) begin
      fail($sformatf("channel %0d: unexpected byte %h (last %b) after its %0d expected bytes",
                     c, out_data, out_last, got[c]));
      return;
    end
    if (out_data !== exp_mem[e][7:0] || out_last !== exp_mem[e][20] || out_burst_end !== exp_mem[e][19] ||
        out_uncorrectable !== exp_mem[e][18] || out_corrected !== exp_mem[e][12:8])
      fail({$sformatf("channel %0d byte %0d (expected.hex entry %0d): expected data %h last %b end %b uncorr %b corr %0d",
                      c, got[c], e, exp_mem[e][7:0], exp_mem[e][20], exp_mem[e][19], exp_mem[e][18], exp_mem[e][12:8]),
            $sformatf(", seen data %h last %b end %b uncorr %b corr %0d",
                      out_data, out_last, out_burst_end, out_uncorrectable, out_corrected)});
    exp_head[c] = exp_next[e];
    got[c]++;
    got_total++;
  endfunction

  function automatic logic [19:0] now_payload();
    return {out_chan, out_data, out_last, out_burst_end, out_uncorrectable, out_corrected};
  endfunction

  // north port: requests and answers
  logic [6:0] req_fifo [16];
  int req_rd = 0;
  int req_wr = 0;
  int outstanding = 0;
  logic [31:0] ans_buf [512];
  int ans_len = 0;
  int ans_pos = 0;
  bit answering = 1'b0;
  int ans_delay = 0;
  bit req_stalled = 1'b0;
  logic [6:0] req_prev = '0;
  int requests = 0;

  function automatic void start_answer(input logic [6:0] key);
    for (int g = 0; g < n_grp; g++) begin
      if (!grp_used[g] && grp_key[g] == key) begin
        grp_used[g] = 1'b1;
        ans_len = grp_len[g];
        for (int k = 0; k < ans_len; k++)
          ans_buf[k] = desc_mem[grp_first[g] + k][31:0];
        ans_pos = 0;
        answering = 1'b1;
        return;
      end
    end
    if (auto_answer) begin
      ans_buf[0] = {2'd2, key, 23'h0};
      ans_buf[1] = {2'd1, key, 23'h0};
      ans_len = 2;
      ans_pos = 0;
      answering = 1'b1;
      return;
    end
    fail($sformatf("request for channel %0d frame %0d has no descriptors left in the case", key[6:4], key[3:0]));
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      req_rd = 0;
      req_wr = 0;
      outstanding = 0;
      answering = 1'b0;
      req_stalled = 1'b0;
    end else begin
      if (req_stalled && !in_core_reset() &&
          (desc_req_valid !== 1'b1 || {desc_req_chan, desc_req_frame} !== req_prev))
        fail("descriptor request changed or fell before it was taken");
      req_stalled = desc_req_valid === 1'b1 && desc_req_ready === 1'b0;
      req_prev = {desc_req_chan, desc_req_frame};

      if (desc_req_valid === 1'b1 && desc_req_ready === 1'b1) begin
        last_progress = cycle;
        requests++;
        if ($isunknown({desc_req_chan, desc_req_frame}))
          fail("unknown descriptor request");
        if (outstanding >= 2)
          fail($sformatf("third outstanding descriptor request (channel %0d frame %0d)", desc_req_chan, desc_req_frame));
        if (req_wr - req_rd < 16)
          req_fifo[req_wr % 16] = {desc_req_chan, desc_req_frame};
        req_wr++;
        outstanding++;
        // the frame before the wrap may still be requested, with the old count
        if (landing_armed && desc_req_chan == landing_chan && desc_req_frame != landing_old)
          check_landing_request();
      end

      if (desc_valid && desc_ready === 1'b1) begin
        last_progress = cycle;
        ans_pos++;
        if (ans_pos == ans_len) begin
          answering = 1'b0;
          outstanding--;
        end
        ans_delay = backpressure && (rnd() % 4) == 0 ? int'(rnd() % 6) : 0;
      end

      if (!answering && req_rd != req_wr) begin
        start_answer(req_fifo[req_rd % 16]);
        req_rd++;
        ans_delay = backpressure ? int'(rnd() % 64) : answer_wait > 0 ? int'(rnd() % answer_wait) : 0;
      end
    end
  end

  // a wrong frame number means that the write reached the frame count before
  // the wrap, and a frame shorter than the written K that it came after it
  function automatic void check_landing_request();
    if (landing_seen == 0) begin
      if (desc_req_frame != landing_old + 4'd1)
        fail($sformatf("channel %0d: frame opened by the landing wrap requested as %0d, expected old count %0d + 1",
                       landing_chan, desc_req_frame, landing_old));
      else if (landing_sent < 128 * landing_k)
        fail($sformatf("channel %0d: frame %0d requested after %0d of its symbols, short of the %0d of K = %0d",
                       landing_chan, desc_req_frame, landing_sent, 128 * landing_k, landing_k));
    end else if (desc_req_frame != landing_frame + 4'd1) begin
      fail($sformatf("channel %0d: frame after the landing wrap requested as %0d, expected written %0d + 1",
                     landing_chan, desc_req_frame, landing_frame));
    end
    landing_seen++;
    if (landing_seen == 2) begin
      landing_armed = 1'b0;
      $display("landing write on channel %0d: count %0d, frame %0d and K = %0d written, frames %0d and %0d requested",
               landing_chan, landing_old, landing_frame, landing_k, landing_old + 4'd1, landing_frame + 4'd1);
    end
  endfunction

  always @(negedge clk) begin
    desc_req_ready = backpressure ? rnd() % 2 == 0 : 1'b1;
    if (rst_n && answering && ans_delay == 0 && !answers_held) begin
      desc_valid = 1'b1;
      desc_data = ans_buf[ans_pos];
    end else begin
      desc_valid = 1'b0;
      if (ans_delay > 0)
        ans_delay--;
    end
  end

  // watchdog
  always @(posedge clk) begin
    if (!traffic_armed)
      last_progress = cycle;
    else if (cycle - last_progress > PROGRESS_LIMIT) begin
      fail({$sformatf("watchdog: nothing moved for %0d cycles; ", PROGRESS_LIMIT),
            $sformatf("symbol %0d of %0d sent, %0d of %0d bytes, %0d requests outstanding",
                      sym_sent, n_sym, got_total, n_exp, outstanding)});
      for (int c = 0; c < 8; c++)
        if (exp_head[c] != 0)
          $display("  channel %0d: %0d bytes taken, next expected entry %0d", c, got[c], exp_head[c]);
      finish_run();
    end
  end

  real max_us = 4000.0;
  initial begin
    void'($value$plusargs("max_us=%f", max_us));
    #(max_us * 1000.0);
    fail($sformatf("watchdog: run longer than %0.0f us", max_us));
    finish_run();
  end

  // APB: one server performs every access in posting order
  localparam int OP_READ = 0;
  localparam int OP_WRITE = 1;
  localparam int OP_RESET = 2;
  localparam int CHK_NONE = 0;
  localparam int CHK_OK = 1;
  localparam int CHK_ERR = 2;
  typedef struct packed {
    logic [1:0] kind;
    logic [1:0] check;
    logic compare;
    logic [3:0] strb;
    logic [12:0] addr;
    logic [31:0] data;
    logic [31:0] value;
  } apb_op_t;
  apb_op_t op_mem [OPS];
  string op_what [OPS];
  logic [31:0] res_data [OPS];
  bit res_err [OPS];
  int op_posted = 0;
  int op_done = 0;
  bit apb_hold = 1'b0;
  bit apb_busy = 1'b0;

  always @(posedge pclk)
    pcycle <= pcycle + 1;

  task automatic apb_access(input bit write, input logic [12:0] addr, input logic [31:0] wdata, input logic [3:0] strb,
                            output logic [31:0] rdata, output bit err, output bit abandoned);
    int waits;
    waits = 0;
    rdata = '0;
    err = 1'b0;
    abandoned = 1'b0;
    if (write && addr == A_IRQ_ENABLE && strb == 4'hF && wdata[4:0] != 0)
      irq_forced_off = 1'b0;
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = addr;
    apb_pwdata = write ? wdata : rnd();
    apb_pstrb = write ? strb : 4'h0;
    apb_pprot = 3'(rnd());
    @(negedge pclk);
    apb_penable = 1'b1;
    forever begin
      // the bus is free once the reset abandons the access, so it may show
      // another transfer's data at once
      if (!presetn) begin
        abandoned = 1'b1;
        apb_pwrite = ~apb_pwrite;
        apb_pwdata = ~apb_pwdata;
        break;
      end
      if (apb_pready === 1'b1) begin
        if ($isunknown(apb_pslverr) || (!write && $isunknown(apb_prdata)))
          fail($sformatf("unknown read data or PSLVERR from %h", addr));
        rdata = apb_prdata;
        err = apb_pslverr;
        break;
      end
      if (apb_pready !== 1'b0)
        fail($sformatf("apb_pready unknown during an access to %h", addr));
      waits++;
      if (waits > 400) begin
        fail($sformatf("APB %s of %h never completed", write ? "write" : "read", addr));
        abandoned = 1'b1;
        break;
      end
      @(negedge pclk);
    end
    if (!abandoned)
      @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    if (!abandoned) begin
      if (waits < 2)
        fail($sformatf("APB access to %h completed after %0d wait states, at least 2 expected", addr, waits));
      if (!write && err && rdata != 0)
        fail($sformatf("read of %h ended with PSLVERR but returned %h", addr, rdata));
      if (write && addr == A_IRQ_ENABLE && !err && wdata[4:0] == 0) begin
        irq_forced_off = 1'b1;
        irq_off_time = $realtime + 120.0;
      end
    end
  endtask

  task automatic apb_reset_pulse(input int cycles);
    presetn = 1'b0;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  function automatic int apb_post(input int kind, input logic [12:0] addr, input logic [31:0] data, input logic [3:0] strb,
                                  input int check, input bit compare, input logic [31:0] value, input string what);
    int slot = op_posted % OPS;
    op_mem[slot] = {2'(kind), 2'(check), compare, strb, addr, data, value};
    op_what[slot] = what;
    op_posted++;
    return op_posted - 1;
  endfunction

  task automatic apb_wait(input int id);
    while (op_done <= id)
      @(negedge pclk);
    @(negedge clk);
  endtask

  // the first core access after a core reset may end with PSLVERR while
  // the bridge clears its reset flag, so that one access is repeated
  initial begin : apb_server
    logic [31:0] rdata;
    bit err;
    bit abandoned;
    bit allowed;
    bit write;
    int slot;
    apb_op_t op;
    forever begin
      @(negedge pclk);
      if (apb_hold || op_done == op_posted)
        continue;
      apb_busy = 1'b1;
      if (op_posted - op_done > OPS)
        fail("APB request queue overflow");
      slot = op_done % OPS;
      op = op_mem[slot];
      rdata = '0;
      err = 1'b0;
      abandoned = 1'b0;
      write = op.kind == OP_WRITE;
      if (op.kind == OP_RESET) begin
        apb_reset_pulse(int'(op.data));
      end else begin
        for (int tries = 0; tries < 2; tries++) begin
          allowed = op.check == CHK_OK && core_ack_pending && op.addr != A_ID;
          if (tries > 0)
            @(negedge pclk);
          apb_access(write, op.addr, op.data, op.strb, rdata, err, abandoned);
          if (!abandoned && op.addr != A_ID)
            core_ack_pending = 1'b0;
          if (!err || !allowed)
            break;
        end
        if (op.check == CHK_OK && (err || abandoned))
          fail($sformatf("%s: %s of %h ended with PSLVERR", op_what[slot], write ? "write" : "read", op.addr));
        else if (op.check == CHK_OK && op.compare && rdata !== op.value)
          fail($sformatf("%s: %h reads %h, expected %h", op_what[slot], op.addr, rdata, op.value));
        else if (op.check == CHK_ERR && !err)
          fail($sformatf("%s: %s of %h with strobes %b completed without PSLVERR", op_what[slot],
                         write ? "write" : "read", op.addr, op.strb));
      end
      res_data[slot] = rdata;
      res_err[slot] = err || abandoned;
      op_done++;
      apb_busy = 1'b0;
    end
  end

  task automatic reg_rd(input logic [12:0] addr, output logic [31:0] data);
    int id = apb_post(OP_READ, addr, 0, 4'h0, CHK_OK, 1'b0, 0, "register read");
    apb_wait(id);
    data = res_data[id % OPS];
  endtask

  // writes and checked reads are queued; apb_sync waits for them
  function automatic void reg_wr(input logic [12:0] addr, input logic [31:0] data);
    void'(apb_post(OP_WRITE, addr, data, 4'hF, CHK_OK, 1'b0, 0, "register write"));
  endfunction

  function automatic void reg_expect(input logic [12:0] addr, input logic [31:0] value, input string what);
    void'(apb_post(OP_READ, addr, 0, 4'h0, CHK_OK, 1'b1, value, what));
  endfunction

  function automatic void expect_error(input bit write, input logic [12:0] addr, input logic [31:0] data,
                                       input logic [3:0] strb, input string what);
    void'(apb_post(write ? OP_WRITE : OP_READ, addr, data, strb, CHK_ERR, 1'b0, 0, what));
  endfunction

  task automatic apb_sync();
    while (op_done != op_posted)
      @(negedge pclk);
    @(negedge clk);
  endtask

  // irq must stay low after a reset until IRQ_ENABLE is written
  longint pquiet_from = 64'h7fff_ffff_ffff;
  longint pquiet_until = -1;
  bit prst_low_prev = 1'b0;

  always @(posedge pclk) begin
    if (!presetn) begin
      if (!prst_low_prev)
        pquiet_from <= pcycle + 3;
      pquiet_until <= pcycle + 3;
    end
    prst_low_prev <= !presetn;
    if (pcycle >= pquiet_from && pcycle <= pquiet_until && irq !== 1'b0)
      fail("irq not low during the APB reset");
    if (irq_forced_off && $realtime >= irq_off_time && irq !== 1'b0 && pcycle > 4)
      fail("irq high while IRQ_ENABLE is 0");
  end

  // resets
  task automatic core_reset_pulse(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    cw_open = 1'b0;
  endtask

  task automatic hold_apb();
    apb_hold = 1'b1;
    while (apb_busy || op_done != op_posted) begin
      apb_hold = 1'b0;
      @(negedge pclk);
      apb_hold = 1'b1;
    end
  endtask

  task automatic release_apb();
    apb_hold = 1'b0;
  endtask

  // symbols
  task automatic send_symbol(input logic [2:0] chan, input logic [4:0] si, input logic [6:0] code,
                             input logic [7:0] i, input logic [7:0] q);
    sym_valid = 1'b1;
    sym_chan = chan;
    sym_si = si;
    sym_code = code;
    sym_i = i;
    sym_q = q;
    while (sym_ready !== 1'b1) begin
      @(negedge clk);
      behind++;
    end
    @(negedge clk);
    sym_valid = 1'b0;
    sym_sent++;
    if (landing_armed && chan == landing_chan)
      landing_sent++;
    last_progress = cycle;
  endtask

  // the request leaves the pclk half on the sixth edge of the access phase,
  // two clk edges bring it across and three more load the frame count, and a
  // symbol meets the framing decision two edges after its transfer, so the
  // symbol is offered for the third clk edge after the request
  task automatic land_symbol(input logic [63:0] e);
    logic [2:0] chan = e[42:40];
    logic [12:0] addr;
    logic [31:0] data;
    logic [31:0] rdata;
    bit err;
    bit abandoned;

    if (mid_pos >= n_mid || int'(mid_mem[mid_pos + 1][79:48]) != feed_pos ||
        mid_mem[mid_pos + 1][44:32] != A_CHAN_CFG + 13'(4 * chan)) begin
      fail($sformatf("symbol %0d lands no CHAN_CFG write of channel %0d in midwrites.hex", feed_pos, chan));
      send_symbol(chan, e[28:24], e[38:32], e[15:8], e[7:0]);
      return;
    end
    addr = mid_mem[mid_pos + 1][44:32];
    data = mid_mem[mid_pos + 1][31:0];
    mid_pos++;

    reg_rd(addr, rdata);
    landing_chan = chan;
    landing_old = rdata[15:12];
    landing_frame = data[15:12];
    landing_k = int'(data[5:1]) + 1;
    landing_sent = 0;
    landing_seen = 0;

    // the read's acknowledge must fall first, or the request waits for it
    hold_apb();
    repeat (4) @(negedge pclk);
    fork
      apb_access(1'b1, addr, data, 4'hF, rdata, err, abandoned);
      begin
        do
          @(posedge pclk);
        while (apb_penable !== 1'b1);
        repeat (5) @(posedge pclk);
        repeat (2) @(posedge clk);
        @(negedge clk);
        if (sym_ready !== 1'b1)
          fail($sformatf("sym_ready low for the landing symbol of channel %0d", chan));
        landing_armed = 1'b1;
        send_symbol(chan, e[28:24], e[38:32], e[15:8], e[7:0]);
      end
    join
    release_apb();

    // the access ends on a pclk edge, and a symbol offered there could be missed
    @(negedge clk);
    if (err || abandoned)
      fail($sformatf("landing write of %h to %h ended with PSLVERR", data, addr));
  endtask

  task automatic wait_mark();
    int m;
    int need [8];
    bit reached;
    if (mark_pos >= n_mark) begin
      fail($sformatf("symbol %0d waits for a mark that marks.hex does not hold", feed_pos));
      return;
    end
    m = int'(mark_mem[mark_pos + 1]);
    mark_pos++;
    if (sym_mem[feed_pos + 1][54])
      reset_mark = m;
    for (int c = 0; c < 8; c++)
      need[c] = 0;
    for (int e = 1; e <= m && e <= n_exp; e++)
      need[exp_mem[e][26:24]]++;
    do begin
      reached = 1'b1;
      for (int c = 0; c < 8; c++)
        if (got[c] < need[c])
          reached = 1'b0;
      if (!reached)
        @(negedge clk);
    end while (!reached);
  endtask

  task automatic write_config(input bit after_reset);
    if (after_reset)
      for (int e = 1; e <= n_cfg_rst; e++)
        reg_wr(cfg_rst_mem[e][44:32], cfg_rst_mem[e][31:0]);
    else
      for (int e = 1; e <= n_cfg; e++)
        reg_wr(cfg_mem[e][44:32], cfg_mem[e][31:0]);
    apb_sync();
  endtask

  task automatic case_core_reset();
    hold_apb();
    core_reset_pulse(3);
    release_apb();
    repeat (8) @(negedge clk);
    write_config(1'b1);
  endtask

  task automatic feed_symbols();
    feed_busy = 1'b1;
    while (feed_pos < n_sym && !feed_abort) begin
      logic [63:0] e = sym_mem[feed_pos + 1];
      int gap = int'(e[63:56]);
      if (e[53] || e[54])
        wait_mark();
      if (e[54])
        case_core_reset();
      if (e[55])
        apb_wait(apb_post(OP_RESET, 0, 4, 0, CHK_NONE, 1'b0, 0, "APB reset"));
      // a landing symbol's own write goes with it
      while (mid_pos < n_mid && int'(mid_mem[mid_pos + 1][79:48]) < feed_pos + int'(!e[52])) begin
        void'(apb_post(OP_WRITE, mid_mem[mid_pos + 1][44:32], mid_mem[mid_pos + 1][31:0], 4'hF, CHK_OK, 1'b0, 0,
                       "mid-test write"));
        mid_pos++;
      end
      // a symbol on schedule takes back the cycles that sym_ready held the stream
      if (e[51]) begin
        int skip = gap < behind ? gap : behind;
        gap -= skip;
        behind -= skip;
      end else begin
        behind = 0;
      end
      if (backpressure && rnd() % 8 == 0)
        gap += int'(rnd() % 4);
      repeat (gap) begin
        @(negedge clk);
        if (feed_abort)
          break;
      end
      if (feed_abort)
        break;
      if (e[52])
        land_symbol(e);
      else
        send_symbol(e[42:40], e[28:24], e[38:32], e[15:8], e[7:0]);
      feed_pos++;
    end
    feed_busy = 1'b0;
  endtask

  task automatic start_case();
    build_groups();
    build_expected();
    feed_pos = 0;
    mark_pos = 0;
    reset_mark = 0;
    mid_pos = 0;
    feed_abort = 1'b0;
    sym_sent = 0;
    behind = 0;
    requests = 0;
    landing_armed = 1'b0;
    write_config(1'b0);
    traffic_armed = 1'b1;
  endtask

  task automatic wait_traffic_done();
    while (feed_busy || bytes_left() || answering || req_rd != req_wr || mid_pos < n_mid || op_done != op_posted)
      @(negedge clk);
    traffic_armed = 1'b0;
    repeat (600) @(negedge clk);
    if (landing_armed)
      fail($sformatf("channel %0d: %0d of the two frames after the landing wrap requested",
                     landing_chan, landing_seen));
    $display("%0d frames requested, %0d descriptor groups never asked for", requests, groups_left());
  endtask

  function automatic bit lost_burst_expected();
    for (int e = reset_mark + 1; e <= n_exp; e++)
      if (exp_mem[e][20:18] == 3'b111 && exp_mem[e][12:8] == 0 && exp_mem[e][7:0] == 0)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit uncorrectable_expected();
    for (int e = reset_mark + 1; e <= n_exp; e++)
      if (exp_mem[e][20] && exp_mem[e][18])
        return 1'b1;
    return 1'b0;
  endfunction

  // bits may be set while this runs, so either reading of IRQ_STATUS will do
  task automatic check_irq_level(input string what);
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] enable;
    logic level;
    repeat (10) @(negedge pclk);
    reg_rd(A_IRQ_ENABLE, enable);
    reg_rd(A_IRQ_STATUS, first);
    repeat (10) @(negedge pclk);
    level = irq;
    reg_rd(A_IRQ_STATUS, second);
    if (level !== |(first[4:0] & enable[4:0]) && level !== |(second[4:0] & enable[4:0]))
      fail($sformatf("%s: irq is %b with IRQ_STATUS %h then %h and IRQ_ENABLE %h", what, level, first, second, enable));
  endtask

  task automatic final_checks(input bit perf_limits, input bit drain_limit, input bit figures);
    logic [31:0] status;
    logic [31:0] counts [6];
    logic [31:0] drain;
    logic [31:0] latency;
    logic [31:0] boundary;
    bit idle = 1'b0;

    for (int k = 0; k < 400 && !idle; k++) begin
      reg_rd(A_STATUS, status);
      idle = status[12:8] == 0 && !status[16];
    end
    if (!idle)
      fail($sformatf("STATUS %h: frames still queued or draining after the last byte", status));

    for (int k = 0; k < 6; k++) begin
      reg_rd(A_CNT_SYM_DROP + 13'(4 * k), counts[k]);
      if (counts[k] !== cnt_mem[k + 1])
        fail($sformatf("counter at %h is %0d, expected %0d", A_CNT_SYM_DROP + 13'(4 * k), counts[k], cnt_mem[k + 1]));
    end

    reg_rd(A_IRQ_STATUS, status);
    if (status[0] != (cnt_mem[2] != 0) || status[1] != (cnt_mem[1] != 0) || status[2] != (cnt_mem[3] != 0))
      fail($sformatf("IRQ_STATUS %h does not match the drop and discard counts", status));
    if ((cnt_mem[6] != 0 && !status[3]) || (!uncorrectable_expected() && status[3]))
      fail($sformatf("IRQ_STATUS %h: uncorrectable bit wrong", status));
    if (status[4] != lost_burst_expected())
      fail($sformatf("IRQ_STATUS %h: ctx_drop bit wrong", status));
    if (status[31:5] != 0)
      fail($sformatf("IRQ_STATUS %h: bits above 4 set", status));

    reg_rd(A_PERF_DRAIN_MAX, drain);
    reg_rd(A_PERF_RS_LATENCY_MAX, latency);
    reg_rd(A_PERF_BOUNDARY_MAX, boundary);
    $display("perf: drain %0d, rs latency %0d, boundary %0d cycles", drain, latency, boundary);
    if (figures) begin
      $display("FIGURE frame_drain_cycles %0d", drain);
      $display("FIGURE rs_latency_cycles %0d", latency);
    end
    if (drain_limit && drain > DRAIN_LIMIT)
      fail($sformatf("PERF_DRAIN_MAX %0d, limit %0d", drain, DRAIN_LIMIT));
    if (perf_limits && latency > RS_LATENCY_LIMIT)
      fail($sformatf("PERF_RS_LATENCY_MAX %0d, limit %0d", latency, RS_LATENCY_LIMIT));
    if (perf_limits && boundary > BOUNDARY_LIMIT)
      fail($sformatf("PERF_BOUNDARY_MAX %0d, limit %0d", boundary, BOUNDARY_LIMIT));
    if (cnt_mem[4] != 0 && latency == 0)
      fail("PERF_RS_LATENCY_MAX is 0 after decoding");
    if (figures && drain == 0)
      fail("PERF_DRAIN_MAX is 0 after frames of 32 spreading intervals");

    reg_wr(A_IRQ_ENABLE, 32'h1F);
    check_irq_level("after traffic");
    reg_wr(A_IRQ_STATUS, 32'h1F);
    reg_expect(A_IRQ_STATUS, 0, "IRQ_STATUS after clearing every bit");
    check_irq_level("after clearing IRQ_STATUS");

    for (int k = 0; k < 6; k++) begin
      reg_wr(A_CNT_SYM_DROP + 13'(4 * k), 32'hFFFF_FFFF);
      reg_expect(A_CNT_SYM_DROP + 13'(4 * k), 0, "counter after a write");
    end
    for (int k = 0; k < 3; k++) begin
      reg_wr(A_PERF_DRAIN_MAX + 13'(4 * k), 32'h0);
      reg_expect(A_PERF_DRAIN_MAX + 13'(4 * k), 0, "perf register after a write");
    end
  endtask

  task automatic run_data(input bit perf_limits, input bit drain_limit, input bit figures);
    load_case(case_name);
    start_case();
    feed_symbols();
    wait_traffic_done();
    final_checks(perf_limits, drain_limit, figures);
  endtask

  // the decoder's pace and east stalls decide the idle cycles at these
  // burst boundaries, so PERF_BOUNDARY_MAX has no limit here
  task automatic run_boundary();
    logic [31:0] latency;
    load_case(case_name);
    start_case();
    feed_symbols();
    wait_traffic_done();
    reg_rd(A_PERF_RS_LATENCY_MAX, latency);
    if (!backpressure && latency > RS_LATENCY_LIMIT)
      fail($sformatf("PERF_RS_LATENCY_MAX %0d, limit %0d", latency, RS_LATENCY_LIMIT));
    final_checks(1'b0, 1'b0, 1'b0);
  endtask

  // out_ready high in one cycle of four, so that the decoder runs behind
  // the reader and its search stands still in the cycles between
  task automatic run_stalled();
    east_every = 4;
    run_data(1'b0, 1'b0, 1'b0);
    east_every = 0;
  endtask

  // bench-driven runs
  task automatic wait_bytes(input int n);
    while (got_total < n && bytes_left())
      @(negedge clk);
  endtask

  function automatic int unused_profile();
    for (int i = 511; i >= 0; i--) begin
      bit used = 1'b0;
      for (int e = 1; e <= n_cfg; e++)
        if (cfg_mem[e][44:32] >> 3 == 13'(A_PROFILE >> 3) + 13'(i))
          used = 1'b1;
      for (int e = 1; e <= n_cfg_rst; e++)
        if (cfg_rst_mem[e][44:32] >> 3 == 13'(A_PROFILE >> 3) + 13'(i))
          used = 1'b1;
      for (int e = 1; e <= n_mid; e++)
        if (mid_mem[e][44:32] >> 3 == 13'(A_PROFILE >> 3) + 13'(i))
          used = 1'b1;
      if (!used)
        return i;
    end
    return 511;
  endfunction

  // core registers and their reset values, ID aside
  logic [12:0] reset_addr [$] = '{13'h004, 13'h008, 13'h00C, 13'h010, 13'h014, 13'h018, 13'h01C, 13'h020, 13'h024,
                                  13'h030, 13'h034, 13'h038, 13'h100, 13'h104, 13'h108, 13'h10C, 13'h110, 13'h114,
                                  13'h118, 13'h11C};

  function automatic void check_core_reset_values(input string what);
    for (int k = 0; k < reset_addr.size(); k++)
      reg_expect(reset_addr[k], reset_addr[k] == A_STATUS ? STATUS_IDLE : 32'h0, what);
  endfunction

  // a write pending in the bridge when a core reset of the given length
  // hits must not be performed after the reset
  task automatic pending_write_reset(input int reset_cycles, input int offset, input bit profile, input int entry);
    logic [12:0] lo = A_PROFILE + 13'(8 * entry);
    logic [12:0] hi = lo + 13'd4;
    logic [31:0] old_lo = 32'hA5A5_0000 | 32'(reset_cycles);
    logic [31:0] old_hi = 32'h0000_5A5A ^ 32'(offset);
    logic [31:0] new_lo = 32'h1357_9BDF;
    logic [31:0] new_hi = 32'hFDB9_7531 ^ 32'(reset_cycles);
    logic [31:0] rdata;
    logic [31:0] got_lo;
    logic [31:0] got_hi;
    bit err;
    bit abandoned;
    string what = $sformatf("write pending at a core reset of %0d cycles, %0d cycles into the access", reset_cycles, offset);

    if (profile) begin
      reg_wr(lo, old_lo);
      reg_wr(hi, old_hi);
      reg_wr(lo, new_lo);
    end
    hold_apb();
    @(negedge pclk);
    fork
      apb_access(1'b1, profile ? hi : A_CHAN_CFG + 13'd8, profile ? new_hi : 32'h0000_20C3, 4'hF, rdata, err, abandoned);
      begin
        @(negedge pclk);
        while (!apb_penable)
          @(negedge pclk);
        repeat (offset) @(negedge pclk);
        core_reset_pulse(reset_cycles);
      end
    join
    release_apb();
    if (abandoned)
      fail({what, ": the access did not complete"});
    repeat (40) @(negedge pclk);
    if (profile) begin
      reg_rd(lo, got_lo);
      reg_rd(hi, got_hi);
      if (!err && {got_hi, got_lo} !== {new_hi, new_lo})
        fail($sformatf("%s: completed without PSLVERR, but the entry holds %h_%h", what, got_hi, got_lo));
      if (err && {got_hi, got_lo} !== {new_hi, new_lo} && {got_hi, got_lo} !== {old_hi, old_lo})
        fail($sformatf("%s: entry holds %h_%h, neither old nor new", what, got_hi, got_lo));
      $display("%s: PSLVERR %b, entry %s", what, err, got_hi == new_hi ? "written" : "kept");
      reg_wr(lo, 32'h0BAD_F00D);
      reg_wr(hi, 32'hC0DE_0000 | 32'(entry));
      apb_sync();
      repeat (60) @(negedge pclk);
      reg_expect(lo, 32'h0BAD_F00D, {what, ": later write"});
      reg_expect(hi, 32'hC0DE_0000 | 32'(entry), {what, ": later write"});
    end else begin
      $display("%s: PSLVERR %b", what, err);
      repeat (60) @(negedge pclk);
    end
    check_core_reset_values({what, ": after the reset"});
  endtask

  // reset length and its offset into the access, in pclk cycles
  logic [7:0] pending_cases [$] = '{8'h12, 8'h35, 8'h16, 8'h31, 8'h13, 8'h14, 8'h33, 8'h34};

  // a write met by a core reset from the given falling clk edge after its
  // setup phase begins; it returns once the bridge's 12 pclk cycles after
  // the reset have passed
  task automatic write_met_by_reset(input int reset_cycles, input int offset, input logic [12:0] addr,
                                    input logic [31:0] data, output bit err, output bit met);
    logic [31:0] rdata;
    bit abandoned;
    bit began = 1'b0;
    realtime rise_ns;
    @(negedge pclk);
    fork
      begin
        apb_access(1'b1, addr, data, 4'hF, rdata, err, abandoned);
        met = began;
      end
      begin
        repeat (offset) @(negedge clk);
        rst_n = 1'b0;
        began = 1'b1;
        repeat (reset_cycles) @(negedge clk);
        rst_n = 1'b1;
        rise_ns = $realtime;
      end
    join
    if (abandoned)
      fail($sformatf("write of %h met by a core reset %0d clk cycles into it did not complete", addr, offset));
    while ($realtime - rise_ns < 240.0)
      @(negedge pclk);
  endtask

  // PROFILE_LO writes met by resets of 1 and 2 clk cycles at every offset
  // until the write ends before the reset. Each point is run first with a
  // CHAN_CFG write and then with the PROFILE_LO write, both at the phase of
  // clk to pclk at which the run started, so that both writes reach the
  // core in the same cycle and every offset moves the reset by one cycle.
  // The core answers a register write in the cycle in which it performs
  // it, so the staged half must change exactly where one of the two writes
  // ended without PSLVERR.
  task automatic staged_write_reset(input int entry);
    logic [12:0] lo = A_PROFILE + 13'(8 * entry);
    logic [12:0] hi = lo + 13'd4;
    logic [31:0] staged = 32'h0F0F_0F0F;
    logic [31:0] value;
    logic [31:0] high;
    logic [31:0] rdata;
    logic [31:0] got;
    logic [31:0] got_high;
    bit reference_err;
    bit err;
    bit later_err;
    bit read_err;
    bit met;
    bit abandoned;
    int point = 0;
    string what;

    reg_wr(lo, staged);
    reg_wr(hi, 32'h7E57_FFFF);
    apb_sync();
    hold_apb();
    for (int reset_cycles = 1; reset_cycles <= 2; reset_cycles++) begin
      met = 1'b1;
      for (int offset = 1; met; offset++) begin
        value = 32'hC0DE_0000 + 32'(point);
        high = 32'h7E57_0000 + 32'(point);
        what = $sformatf("PROFILE_LO write met by a %0d-cycle core reset %0d clk cycles into it", reset_cycles, offset);
        point++;

        // reference
        while (longint'(($realtime - run_start_ns) * 1000.0) % 20000 != 0)
          @(negedge clk);
        write_met_by_reset(reset_cycles, offset, A_CHAN_CFG + 13'd8, 32'h0000_20C3, reference_err, met);

        // the same point with PROFILE_LO
        while (longint'(($realtime - run_start_ns) * 1000.0) % 20000 != 0)
          @(negedge clk);
        write_met_by_reset(reset_cycles, offset, lo, value, err, met);
        apb_access(1'b1, hi, high, 4'hF, rdata, later_err, abandoned);
        apb_access(1'b0, lo, 0, 4'h0, got, read_err, abandoned);
        later_err |= read_err;
        apb_access(1'b0, hi, 0, 4'h0, got_high, read_err, abandoned);
        later_err |= read_err;
        $display("%s: PSLVERR %b, staged half %s, CHAN_CFG write at the same point PSLVERR %b", what, err,
                 got === value ? "written" : "kept", reference_err);
        if (later_err)
          fail({what, ": an access to the entry 12 pclk cycles after the reset ended with PSLVERR"});
        else if (got_high !== high)
          fail($sformatf("%s: PROFILE_HI reads %h after it was written with %h", what, got_high, high));
        else if (got !== value && got !== staged)
          fail($sformatf("%s: PROFILE_LO reads %h, neither the staged %h nor the written %h", what, got, staged, value));
        else if (got === value && err && reference_err)
          fail($sformatf("%s: ended with PSLVERR, as did the CHAN_CFG write at the same point, %s %h to %h",
                         what, "but the staged half changed from", staged, value));
        else if (got !== value && (!err || !reference_err))
          fail($sformatf("%s: PSLVERR %b and the CHAN_CFG write at the same point PSLVERR %b, but the staged half kept %h",
                         what, err, reference_err, staged));
        staged = got;
      end
    end
    release_apb();
  endtask

  task automatic run_reset_core();
    logic [31:0] rdata;
    logic [31:0] value;
    bit err;
    bit abandoned;
    int entry;

    load_case(case_name);
    entry = unused_profile();
    start_case();
    reg_wr(A_IRQ_ENABLE, 32'h1F);
    fork
      feed_symbols();
    join_none
    wait_bytes(n_exp / 3);
    traffic_armed = 1'b0;
    check_irq_level("before the core reset");
    hold_apb();
    core_reset_pulse(3);
    expect_none = 1'b1;
    @(negedge pclk);
    apb_access(1'b1, A_IRQ_ENABLE, 32'h0000_0003, 4'hF, rdata, err, abandoned);
    release_apb();
    if (abandoned)
      fail("access in the first cycle after a core reset did not complete");
    reg_rd(A_IRQ_ENABLE, value);
    if (value !== (err ? 32'h0 : 32'h3))
      fail($sformatf("access in the first cycle after a core reset: PSLVERR %b, IRQ_ENABLE reads %h", err, value));
    feed_abort = 1'b1;
    while (feed_busy)
      @(negedge clk);
    reg_wr(A_IRQ_ENABLE, 32'h0);
    repeat (200) @(negedge clk);

    for (int k = 0; k < pending_cases.size(); k++)
      pending_write_reset(pending_cases[k][7:4], pending_cases[k][3:0], k < 2, entry);
    staged_write_reset(entry);

    start_case();
    feed_symbols();
    wait_traffic_done();
    final_checks(1'b1, 1'b0, 1'b0);
  endtask

  task automatic apb_reset_during(input bit write, input logic [12:0] addr, input logic [31:0] data, input int offset);
    logic [31:0] rdata;
    bit err;
    bit abandoned;
    hold_apb();
    @(negedge pclk);
    fork
      apb_access(write, addr, data, 4'hF, rdata, err, abandoned);
      begin
        @(negedge pclk);
        while (!apb_penable)
          @(negedge pclk);
        repeat (offset) @(negedge pclk);
        apb_reset_pulse(4);
      end
    join
    if (!abandoned && err)
      fail($sformatf("access to %h ended with PSLVERR before an APB reset", addr));
    while (!presetn)
      @(negedge pclk);
    release_apb();
  endtask

  task automatic run_reset_apb();
    logic [31:0] rdata;
    logic [31:0] status;
    bit err;
    bit abandoned;

    load_case(case_name);
    start_case();
    reg_wr(A_IRQ_ENABLE, 32'h1F);
    fork
      feed_symbols();
    join_none

    wait_bytes(n_exp / 4);
    hold_apb();
    apb_reset_pulse(4);
    apb_access(1'b0, A_ID, 0, 4'h0, rdata, err, abandoned);
    release_apb();
    if (abandoned || err || rdata !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after an APB reset: PSLVERR %b, data %h", err, rdata));
    reg_expect(A_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE after an APB reset");
    check_irq_level("after an APB reset");

    // the reset meets the access before, while and after its request
    // crosses; a counter read turned into a write would clear the counter
    wait_bytes(n_exp / 2);
    for (int offset = 1; offset <= 7; offset++) begin
      apb_reset_during(1'b1, A_IRQ_ENABLE, 32'h1F, offset);
      reg_expect(A_IRQ_ENABLE, 32'h1F, $sformatf("IRQ_ENABLE after an APB reset %0d cycles into its write", offset));
      apb_reset_during(1'b0, A_CNT_CODEWORDS, 0, offset);
    end
    reg_rd(A_STATUS, status);
    if (status[6:0] > 77 || status[12:8] > 16)
      fail($sformatf("STATUS %h out of range", status));

    wait_bytes((3 * n_exp) / 4);
    apb_reset_during(1'b0, A_STATUS, 0, 3);
    reg_expect(A_ID, ID_VALUE, "ID after an APB reset inside a read");
    reg_expect(A_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE after an APB reset inside a read");

    wait_traffic_done();
    final_checks(1'b1, 1'b0, 1'b0);
  endtask

  // registers
  task automatic check_profile_staging(input int entry);
    logic [12:0] lo = A_PROFILE + 13'(8 * entry);
    logic [12:0] hi = lo + 13'd4;
    logic [31:0] a = 32'h0123_4567 ^ 32'(entry);
    logic [31:0] b = 32'hFEDC_BA98 ^ 32'(entry << 8);
    logic [31:0] c = 32'h5555_AAAA + 32'(entry);
    logic [31:0] d = 32'hFFFF_FFFF ^ 32'(entry);
    string what = $sformatf("profile entry %0d", entry);
    reg_wr(lo, a);
    reg_wr(hi, b);
    reg_expect(lo, a, what);
    reg_expect(hi, b, what);
    reg_wr(lo, c);
    reg_expect(lo, a, {what, " after PROFILE_LO alone"});
    reg_expect(hi, b, {what, " after PROFILE_LO alone"});
    reg_wr(hi, d);
    reg_expect(lo, c, {what, " after PROFILE_HI"});
    reg_expect(hi, d, {what, " after PROFILE_HI"});
  endtask

  task automatic run_registers();
    logic [31:0] v;
    logic [31:0] rdata;
    bit err;
    bit abandoned;
    logic [12:0] unlisted [10] = '{13'h028, 13'h02C, 13'h03C, 13'h040, 13'h0FC, 13'h120, 13'h200, 13'h0FFC, 13'h0002, 13'h0105};
    logic [3:0] bad_strobes [4] = '{4'b0111, 4'b1110, 4'b0000, 4'b1000};
    logic [31:0] cfg0 = 32'h0000_3143;

    if (sym_ready !== 1'b1 || desc_ready !== 1'b1 || desc_req_valid !== 1'b0 || out_valid !== 1'b0)
      fail($sformatf("idle after reset: sym_ready %b desc_ready %b desc_req_valid %b out_valid %b",
                     sym_ready, desc_ready, desc_req_valid, out_valid));

    // reset values
    reg_expect(A_ID, ID_VALUE, "ID");
    check_core_reset_values("reset value");

    // access types
    reg_wr(A_ID, 32'h0);
    reg_expect(A_ID, ID_VALUE, "ID after a write");
    reg_wr(A_STATUS, 32'hFFFF_FFFF);
    reg_expect(A_STATUS, STATUS_IDLE, "STATUS after a write");
    reg_wr(A_IRQ_ENABLE, 32'h1F);
    reg_expect(A_IRQ_ENABLE, 32'h1F, "IRQ_ENABLE");
    reg_wr(A_IRQ_ENABLE, 32'hFFFF_FFEA);
    reg_expect(A_IRQ_ENABLE, 32'h0A, "IRQ_ENABLE unused bits");
    reg_wr(A_IRQ_ENABLE, 32'h0);
    reg_expect(A_IRQ_ENABLE, 32'h0, "IRQ_ENABLE");
    for (int c = 0; c < 8; c++) begin
      logic [31:0] value = 32'((c & 1) | (((3 * c + 1) & 31) << 1) | (((c % 5) + 1) << 6) | (((5 * c + 2) & 15) << 12));
      reg_wr(A_CHAN_CFG + 13'(4 * c), value | 32'hFFFF_0E00);
      reg_expect(A_CHAN_CFG + 13'(4 * c), value, $sformatf("CHAN_CFG %0d", c));
    end
    for (int c = 0; c < 8; c++)
      reg_wr(A_CHAN_CFG + 13'(4 * c), 0);

    // errors
    foreach (unlisted[k]) begin
      expect_error(1'b0, unlisted[k], 0, 4'h0, "unlisted address");
      expect_error(1'b1, unlisted[k], 32'hFFFF_FFFF, 4'hF, "unlisted address");
    end
    foreach (bad_strobes[k]) begin
      expect_error(1'b1, A_IRQ_ENABLE, 32'h1F, bad_strobes[k], "partial strobes");
      expect_error(1'b1, A_CHAN_CFG + 13'd4, 32'h0000_1003, bad_strobes[k], "partial strobes");
      expect_error(1'b1, A_PROFILE + 13'd4, 32'hFFFF_FFFF, bad_strobes[k], "partial strobes");
    end
    reg_expect(A_IRQ_ENABLE, 0, "IRQ_ENABLE after writes with partial strobes");
    reg_expect(A_CHAN_CFG + 13'd4, 0, "CHAN_CFG 1 after writes with partial strobes");

    // profile staging
    check_profile_staging(0);
    check_profile_staging(1);
    check_profile_staging(511);
    expect_error(1'b1, A_PROFILE + 13'd4, 32'h1111_1111, 4'b0011, "partial strobes");
    reg_expect(A_PROFILE + 13'd4, 32'hFFFF_FFFF, "profile entry 0 after a refused write");

    // drops, a frame and a discarded descriptor on channel 0, K = 2
    auto_answer = 1'b1;
    traffic_armed = 1'b1;
    reg_wr(A_CHAN_CFG, cfg0);
    apb_sync();
    send_symbol(3'd0, 5'd1, 7'd0, 8'h40, 8'h40);
    for (int code = 0; code < 64; code++)
      send_symbol(3'd0, 5'd0, 7'(code), 8'(code), 8'hC0);
    reg_expect(A_STATUS, 32'h0000_004C, "STATUS while a frame fills");
    apb_sync();
    for (int code = 64; code < 128; code++)
      send_symbol(3'd0, 5'd0, 7'(code), 8'(code), 8'hC0);
    for (int code = 127; code >= 0; code--)
      send_symbol(3'd0, 5'd1, 7'(code), 8'h40, 8'(code));
    while (requests == 0 || answering || req_rd != req_wr)
      @(negedge clk);
    traffic_armed = 1'b0;
    begin
      bit idle = 1'b0;
      for (int k = 0; k < 50 && !idle; k++) begin
        reg_rd(A_STATUS, v);
        idle = v == STATUS_IDLE;
      end
      if (!idle)
        fail($sformatf("STATUS %h after an empty frame drained, expected %h", v, STATUS_IDLE));
    end
    send_symbol(3'd0, 5'd0, 7'd5, 8'h00, 8'h00);
    send_symbol(3'd0, 5'd1, 7'd6, 8'h00, 8'h00);
    send_symbol(3'd5, 5'd0, 7'd0, 8'h00, 8'h00);
    send_symbol(3'd0, 5'd3, 7'd0, 8'h00, 8'h00);
    repeat (40) @(negedge clk);
    reg_expect(A_CNT_SYM_DROP, 4, "CNT_SYM_DROP");
    reg_expect(A_CNT_FRAME_DROP, 1, "CNT_FRAME_DROP");
    reg_expect(A_CNT_DESC_DISCARD, 1, "CNT_DESC_DISCARD");
    reg_expect(A_CNT_DESC_DISCARD + 13'd4, 0, "CNT_CODEWORDS");
    reg_expect(A_CNT_DESC_DISCARD + 13'd8, 0, "CNT_CORRECTED");
    reg_expect(A_CNT_DESC_DISCARD + 13'd12, 0, "CNT_UNCORRECTABLE");
    reg_expect(A_PERF_DRAIN_MAX, 0, "PERF_DRAIN_MAX after a frame of 2 spreading intervals");
    reg_expect(A_PERF_BOUNDARY_MAX, 0, "PERF_BOUNDARY_MAX without bursts");
    reg_expect(A_STATUS, STATUS_IDLE, "STATUS after a rejected frame");
    reg_expect(A_CHAN_CFG, cfg0 + 32'h2000, "CHAN_CFG 0 after two tag wraps");
    reg_expect(A_IRQ_STATUS, 32'h7, "IRQ_STATUS after drops and a discard");

    // irq
    check_irq_level("IRQ_ENABLE 0");
    reg_wr(A_IRQ_ENABLE, 32'h2);
    check_irq_level("IRQ_ENABLE sym_drop");
    reg_wr(A_IRQ_ENABLE, 32'h18);
    check_irq_level("IRQ_ENABLE unset bits");
    reg_wr(A_IRQ_ENABLE, 32'h1F);
    check_irq_level("IRQ_ENABLE all");
    reg_wr(A_IRQ_STATUS, 32'h0);
    reg_expect(A_IRQ_STATUS, 32'h7, "IRQ_STATUS after writing 0");
    reg_wr(A_IRQ_STATUS, 32'h2);
    reg_expect(A_IRQ_STATUS, 32'h5, "IRQ_STATUS after clearing sym_drop");
    check_irq_level("one bit cleared");
    reg_wr(A_IRQ_STATUS, 32'h5);
    reg_expect(A_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing the rest");
    check_irq_level("every bit cleared");

    // counters clear on write
    reg_wr(A_CNT_SYM_DROP, 32'h0);
    reg_expect(A_CNT_SYM_DROP, 0, "CNT_SYM_DROP after a write");
    reg_expect(A_CNT_FRAME_DROP, 1, "CNT_FRAME_DROP after another counter's write");
    reg_wr(A_CNT_FRAME_DROP, 32'h1);
    reg_expect(A_CNT_FRAME_DROP, 0, "CNT_FRAME_DROP after a write");
    reg_wr(A_CNT_DESC_DISCARD, 32'hFFFF_FFFF);
    reg_expect(A_CNT_DESC_DISCARD, 0, "CNT_DESC_DISCARD after a write");
    reg_expect(A_CHAN_CFG, cfg0 + 32'h2000, "CHAN_CFG 0 after counter writes");

    // an empty frame of 32 spreading intervals reads nothing
    begin
      int asked = requests;
      reg_wr(A_CHAN_CFG + 13'd4, 32'h0000_007F);
      apb_sync();
      traffic_armed = 1'b1;
      send_symbol(3'd1, 5'd31, 7'd0, 8'h00, 8'h00);
      for (int si = 0; si < 32; si++)
        for (int code = 0; code < 128; code++)
          send_symbol(3'd1, 5'(si), 7'(code), 8'(code), 8'(si));
      while (requests == asked || answering || req_rd != req_wr)
        @(negedge clk);
      traffic_armed = 1'b0;
      repeat (100) @(negedge clk);
      reg_rd(A_PERF_DRAIN_MAX, v);
      $display("empty frame of 32 spreading intervals: drain %0d cycles", v);
      if (v == 0 || v > EMPTY_DRAIN_LIMIT)
        fail($sformatf("PERF_DRAIN_MAX %0d after an empty frame of 32 spreading intervals, expected 1 to %0d",
                       v, EMPTY_DRAIN_LIMIT));
    end

    // clearing the enable rejects the filling frame and frees its page
    reg_wr(A_CNT_FRAME_DROP, 32'h0);
    apb_sync();
    for (int code = 0; code < 10; code++)
      send_symbol(3'd1, 5'd0, 7'(code), 8'h11, 8'h22);
    reg_expect(A_STATUS, 32'h0000_004C, "STATUS while channel 1 fills");
    reg_wr(A_CHAN_CFG + 13'd4, 32'h0);
    reg_expect(A_CNT_FRAME_DROP, 1, "CNT_FRAME_DROP after clearing the enable of a filling channel");
    reg_expect(A_STATUS, STATUS_IDLE, "STATUS after clearing the enable of a filling channel");
    apb_sync();
    send_symbol(3'd1, 5'd1, 7'd0, 8'h00, 8'h00);
    repeat (40) @(negedge clk);
    reg_expect(A_STATUS, STATUS_IDLE, "STATUS after a symbol of a disabled channel");
    reg_expect(A_CNT_FRAME_DROP, 1, "CNT_FRAME_DROP after a symbol of a disabled channel");
    apb_sync();

    // core registers refuse access during a core reset
    hold_apb();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (20) @(negedge clk);
    @(negedge pclk);
    apb_access(1'b1, A_IRQ_ENABLE, 32'h1F, 4'hF, rdata, err, abandoned);
    if (!err)
      fail("write of IRQ_ENABLE during a core reset completed without PSLVERR");
    @(negedge pclk);
    apb_access(1'b0, A_IRQ_STATUS, 0, 4'h0, rdata, err, abandoned);
    if (!err)
      fail("read of IRQ_STATUS during a core reset completed without PSLVERR");
    @(negedge pclk);
    apb_access(1'b1, A_PROFILE + 13'd4, 32'h2222_2222, 4'hF, rdata, err, abandoned);
    if (!err)
      fail("write of PROFILE_HI during a core reset completed without PSLVERR");
    @(negedge pclk);
    apb_access(1'b0, A_ID, 0, 4'h0, rdata, err, abandoned);
    if (err || rdata !== ID_VALUE)
      fail($sformatf("ID read during a core reset: PSLVERR %b, data %h", err, rdata));
    if (irq !== 1'b0)
      fail("irq high during a core reset");
    @(negedge clk);
    rst_n = 1'b1;
    release_apb();
    repeat (10) @(negedge clk);
    check_core_reset_values("after a long core reset");
    reg_expect(A_PROFILE, 32'h5555_AAAA, "profile entry 0 across a core reset");
    reg_expect(A_PROFILE + 13'd4, 32'hFFFF_FFFF, "profile entry 0 across a core reset");
    if (sym_ready !== 1'b1 || desc_ready !== 1'b1)
      fail("sym_ready or desc_ready low while idle after a core reset");

    // a core reset inside an APB reset keeps the reset flag up until the
    // pclk half is back to acknowledge it
    reg_wr(A_IRQ_ENABLE, 32'h1F);
    apb_sync();
    hold_apb();
    presetn = 1'b0;
    repeat (2) @(negedge pclk);
    core_reset_pulse(3);
    repeat (12) @(negedge pclk);
    presetn = 1'b1;
    release_apb();
    reg_expect(A_ID, ID_VALUE, "ID after a core reset inside an APB reset");
    check_core_reset_values("after a core reset inside an APB reset");
    apb_sync();
  endtask

  // decoder pace: the MAP processor answers no request until every frame
  // of the case has completed, so the frames drain back to back
  task automatic run_pace_case();
    logic [31:0] drain;
    logic [31:0] status;
    logic [6:0] free;
    load_case(case_name);
    start_case();
    answers_held = 1'b1;
    feed_symbols();
    repeat (16) @(negedge clk);
    reg_rd(A_STATUS, status);
    free = status[6:0];
    answers_held = 1'b0;

    // the first frame's drain includes the wait for the answers, so its
    // figure is cleared once its pages have returned
    do
      reg_rd(A_STATUS, status);
    while (status[6:0] <= free);
    reg_wr(A_PERF_DRAIN_MAX, 32'h0);
    wait_traffic_done();
    reg_rd(A_PERF_DRAIN_MAX, drain);
    $display("case %s: drain %0d cycles", case_name, drain);
    if (drain > DRAIN_LIMIT)
      fail($sformatf("case %s: PERF_DRAIN_MAX %0d, limit %0d", case_name, drain, DRAIN_LIMIT));
    final_checks(1'b1, 1'b0, 1'b0);
  endtask

  // ingress at the rated load, each spreading interval's codes in one run;
  // the MAP processor answers within 20 cycles, so every next descriptor is
  // queued at a boundary
  task automatic run_ingress();
    logic [31:0] boundary;
    answer_wait = 20;
    load_case(case_name);
    start_case();
    feed_symbols();
    wait_traffic_done();
    reg_rd(A_PERF_BOUNDARY_MAX, boundary);
    if (boundary > QUEUED_BOUNDARY_LIMIT)
      fail($sformatf("PERF_BOUNDARY_MAX %0d, limit %0d with the next descriptor queued", boundary, QUEUED_BOUNDARY_LIMIT));
    final_checks(1'b1, 1'b1, 1'b0);
  endtask

  // APB writes around core resets
  function automatic string reset_access_result(input bit err, input logic [31:0] value, input bit late_err);
    string result = $sformatf("PSLVERR %b, IRQ_ENABLE then reads %h", err, value);
    if (late_err)
      result = {result, " and a read 40 or 100 pclk cycles after the reset ended with PSLVERR"};
    return result;
  endfunction

  // 40 and 100 pclk cycles after the reset, so that a write performed late shows too
  task automatic read_after_reset(input longint rise, output logic [31:0] value, output bit err);
    logic [31:0] later;
    bit later_err;
    bit abandoned;
    while (pcycle < rise + 40)
      @(negedge pclk);
    apb_access(1'b0, A_IRQ_ENABLE, 0, 4'h0, value, err, abandoned);
    while (pcycle < rise + 100)
      @(negedge pclk);
    apb_access(1'b0, A_IRQ_ENABLE, 0, 4'h0, later, later_err, abandoned);
    value |= later;
    err |= later_err;
  endtask

  // the setup phase starts the given number of pclk cycles before a core
  // reset of 60 pclk cycles ends, which rises on the first or second clk edge after
  task automatic write_before_reset_end(input int early, input int lag);
    logic [31:0] rdata;
    logic [31:0] value;
    bit err;
    bit late_err;
    bit abandoned;
    longint rise;
    realtime start_ns;
    realtime rise_ns;
    string what;
    hold_apb();
    @(negedge pclk);
    @(negedge clk);
    rst_n = 1'b0;
    fork
      begin
        repeat (60) @(negedge pclk);
        repeat (lag + 1) @(negedge clk);
        rst_n = 1'b1;
        rise = pcycle;
        rise_ns = $realtime;
      end
      begin
        repeat (60 - early) @(negedge pclk);
        start_ns = $realtime;
        apb_access(1'b1, A_IRQ_ENABLE, 32'h1F, 4'hF, rdata, err, abandoned);
      end
    join
    read_after_reset(rise, value, late_err);
    release_apb();
    what = $sformatf("write of IRQ_ENABLE from %0.2f ns before a core reset of 60 pclk cycles ends", rise_ns - start_ns);
    $display("%s: %s", what, reset_access_result(err, value, late_err));
    if (abandoned || !err || value !== 0 || late_err)
      fail({what, ": ", reset_access_result(err, value, late_err), ", expected PSLVERR 1 and 0"});
  endtask

  // a 2-cycle core reset meets a write that starts just after a 6-cycle one,
  // the given number of clk cycles into it; a write refused for the first
  // reset may end before the second
  task automatic write_between_resets(input int start, input int offset);
    logic [31:0] rdata;
    logic [31:0] value;
    bit err;
    bit late_err;
    bit abandoned;
    bit met;
    longint rise;
    realtime first_ns;
    realtime start_ns;
    realtime second_ns;
    string what;
    hold_apb();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    first_ns = $realtime;
    repeat (start) @(negedge clk);
    @(negedge pclk);
    start_ns = $realtime;
    fork
      apb_access(1'b1, A_IRQ_ENABLE, 32'h1F, 4'hF, rdata, err, abandoned);
      begin
        repeat (offset) @(negedge clk);
        met = apb_psel;
        rst_n = 1'b0;
        second_ns = $realtime;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        rise = pcycle;
      end
    join
    read_after_reset(rise, value, late_err);
    release_apb();
    what = $sformatf("write of IRQ_ENABLE from %0.2f ns after a 6-cycle core reset, a 2-cycle one %0.2f ns into it",
                     start_ns - first_ns, second_ns - start_ns);
    if (met)
      $display("%s: %s", what, reset_access_result(err, value, late_err));
    else
      $display("%s: %s, ended before it", what, reset_access_result(err, value, late_err));
    if (!met && !err)
      fail({what, ": the write ended without PSLVERR before the second reset, which no longer meets it"});
    else if (abandoned || !err || value !== 0 || late_err)
      fail({what, ": ", reset_access_result(err, value, late_err), ", expected PSLVERR 1 and 0"});
  endtask

  // the sweep's points in ns follow the phase of clk to pclk, so after
  // other cases it waits for the phase at which a run of its own starts
  task automatic run_reset_access();
    while (longint'(($realtime - run_start_ns) * 1000.0) % 20000 != 0)
      @(negedge clk);
    for (int early = 1; early <= 10; early++)
      for (int lag = 0; lag < 2; lag++)
        write_before_reset_end(early, lag);
    for (int start = 0; start <= 4; start++)
      for (int offset = 4; offset <= 15; offset++)
        write_between_resets(start, offset);
    reg_wr(A_IRQ_ENABLE, 32'h15);
    reg_expect(A_IRQ_ENABLE, 32'h15, "IRQ_ENABLE written after the resets");
  endtask

  // the test's own case, or the case given, under the test's checks
  task automatic run_own();
    if (test == "reset_core")
      run_reset_core();
    else if (test == "reset_apb")
      run_reset_apb();
    else if (test == "registers")
      run_registers();
    else if (test == "backpressure")
      run_data(1'b0, 1'b0, 1'b0);
    else if (test == "boundary" || test == "boundary_stall")
      run_boundary();
    else if (test == "pace")
      run_pace_case();
    else if (test == "reset_access")
      run_reset_access();
    else if (test == "ingress")
      run_ingress();
    else if (test == "stalled")
      run_stalled();
    else if (test inside {"workload", "park", "aligned", "latency", "order", "profile", "misframe", "corners",
                          "collision", "sixteen", "queued", "disable", "ended", "hunt"})
      run_data(1'b1, test == "workload" || test == "park", test == "workload");
    else
      fail($sformatf("unknown test %s", test));
  endtask

  // a case that follows the test's own keeps its checks when run alone;
  // data cases go without the drain limit, since crowd holds its first
  // drain back on purpose
  task automatic run_added();
    if (case_name == "reset_access")
      run_reset_access();
    else if (case_name inside {"pace", "pace_t1", "pace_t4"})
      run_pace_case();
    else if (case_name == "ingress")
      run_ingress();
    else if (case_name == "boundary")
      run_boundary();
    else if (case_name == "stalled")
      run_stalled();
    else
      run_data(!backpressure, 1'b0, 1'b0);
  endtask

  // main
  initial begin
    string added [$];
    bit alone = 1'b0;

    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", case_root));
    begin
      int seed;
      if (!$value$plusargs("seed=%d", seed))
        seed = 1;
      rnd_state ^= 32'(seed) * 32'h9E37_79B9;
      if (rnd_state == 0)
        rnd_state = 1;
    end
    case_given = $value$plusargs("case=%s", case_name);
    if (!case_given)
      case_name = test inside {"reset_core", "reset_apb", "backpressure"} ? "order" :
                  test == "boundary_stall" ? "boundary" : test;
    backpressure = test == "backpressure" || test == "boundary_stall";
    $display("test %s, case %s, clk %0.3f ns", test, case_name, period_ns);

    // cases that follow the test's own, each after a core reset; park
    // follows twice under stalls, since they leave the syndrome unit behind
    // the codeword buffer when a frame parks, but only some stall patterns
    // leave it inside a codeword with a byte queued as the park ends
    case (test)
      "park": added = '{"crowd"};
      "latency": added = '{"pace", "pace_t1", "pace_t4"};
      "order": added = '{"boundary"};
      "profile": added = '{"shrink"};
      "misframe": added = '{"collision", "sixteen", "queued", "disable", "ended", "hunt"};
      "corners": added = '{"silent", "ingress"};
      "reset_core": added = '{"reset_access"};
      "backpressure": added = '{"park", "park", "boundary", "stalled"};
      "pace": added = '{"pace_t1", "pace_t4"};
      default: added = '{};
    endcase
    foreach (added[k])
      if (case_given && added[k] == case_name)
        alone = 1'b1;

    // reset
    rst_n = 1'b0;
    presetn = 1'b0;
    repeat (12) @(negedge pclk);
    presetn = 1'b1;
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    repeat (10) @(negedge clk);
    run_start_ns = $realtime;

    if (alone) begin
      run_added();
    end else begin
      run_own();
      if (!case_given)
        foreach (added[k]) begin
          case_core_reset();
          case_name = added[k];
          run_added();
        end
    end
    apb_sync();
    finish_run();
  end

endmodule
