// Pirapora-LDL top testbench
`timescale 1ns/1ps

module ldl_tb;

  localparam int CASE_MAX = 8192;
  localparam int CFG_MAX = 64;
  localparam int SRC_MAX = 65536;
  localparam int RX_MAX = 65536;
  localparam int PKT_MAX = 512;
  localparam int AXI_TIMEOUT = 400;
  localparam int FAIL_LIMIT = 30;
  localparam int MIN_RESET = 4;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CLEAR = 12'h00C;
  localparam logic [11:0] ADDR_JOB_TAG = 12'h010;
  localparam logic [11:0] ADDR_JOB_COLS = 12'h014;
  localparam logic [11:0] ADDR_JOB_LIVE = 12'h018;
  localparam logic [11:0] ADDR_JOB_STAGE = 12'h01C;
  localparam logic [11:0] ADDR_COLS_DONE = 12'h020;
  localparam logic [11:0] ADDR_ERR_COL = 12'h024;
  localparam logic [11:0] ADDR_LIMITS = 12'h028;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam int BUSY = 0;
  localparam int DONE = 1;
  localparam int ERROR = 2;
  localparam int CORE_RESET = 3;
  localparam int START_ERR = 4;

  localparam int CORE = 1;
  localparam int CFG = 2;
  localparam int BOTH = 3;

  localparam int BY_ABORT = 1;
  localparam int BY_ERROR = 2;
  localparam int BY_RESET = 3;

  localparam logic [64:0] RESET_BEAT = {1'b1, 64'h5E00_FF00_0000_00FF};

  // ports
  logic clk_core = 1'b0;
  logic clk_cfg = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_cfg_n = 1'b0;

  logic [63:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;

  wire [63:0] m_axis_tdata;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b0;

  logic [255:0] desc_in_data = '0;
  logic [31:0] desc_in_sideband = '0;
  logic desc_in_valid = 1'b0;
  wire [255:0] desc_out_data;
  wire [31:0] desc_out_sideband;
  wire desc_out_valid;

  logic [11:0] s_axil_awaddr = '0;
  logic s_axil_awvalid = 1'b0;
  wire s_axil_awready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_wvalid = 1'b0;
  wire s_axil_wready;
  wire [1:0] s_axil_bresp;
  wire s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [11:0] s_axil_araddr = '0;
  logic s_axil_arvalid = 1'b0;
  wire s_axil_arready;
  wire [31:0] s_axil_rdata;
  wire [1:0] s_axil_rresp;
  wire s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  wire irq;

  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;

  ldl dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .desc_in_data(desc_in_data),
    .desc_in_sideband(desc_in_sideband),
    .desc_in_valid(desc_in_valid),
    .desc_out_data(desc_out_data),
    .desc_out_sideband(desc_out_sideband),
    .desc_out_valid(desc_out_valid),
    .s_axil_awaddr(s_axil_awaddr),
    .s_axil_awvalid(s_axil_awvalid),
    .s_axil_awready(s_axil_awready),
    .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb),
    .s_axil_wvalid(s_axil_wvalid),
    .s_axil_wready(s_axil_wready),
    .s_axil_bresp(s_axil_bresp),
    .s_axil_bvalid(s_axil_bvalid),
    .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr),
    .s_axil_arvalid(s_axil_arvalid),
    .s_axil_arready(s_axil_arready),
    .s_axil_rdata(s_axil_rdata),
    .s_axil_rresp(s_axil_rresp),
    .s_axil_rvalid(s_axil_rvalid),
    .s_axil_rready(s_axil_rready),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  int seed = 1;
  real period_ns = 1.072;
  real half_ns = 0.536;
  int cfg_phase = 0;
  int watchdog_cycles = 400000;

  // clock counters
  int core_edges = 0;
  int cfg_edges = 0;
  bit cfg_rose = 1'b0;

  // reset requests
  int reset_kind = 0;
  int reset_length = 0;
  int core_left = 0;
  int cfg_left = 0;
  bit core_hold = 1'b1;
  bit cfg_hold = 1'b1;

  // stimulus settings
  int desc_rate = 0;
  int desc_quiet = 0;
  int ing_rate = 100;
  int ing_hold_until = 0;
  bit ing_presenting = 1'b0;
  bit ing_moved = 1'b0;
  int sink_mode = 0;
  int sink_rate = 100;
  int stretch_permille = 0;
  int stretch_min = 0;
  int stretch_span = 1;
  int stretch_left = 0;
  bit garbage = 1'b0;

  // ingress source queue
  logic [64:0] src_mem [0:SRC_MAX-1];
  int src_count = 0;
  int src_ptr = 0;
  int ing_limit = 0;
  int job_src_begin = 0;
  int job_src_end = 0;

  // egress log
  logic [64:0] rx_mem [0:RX_MAX-1];
  int rx_cycle [0:RX_MAX-1];
  int rx_count = 0;
  int rx_ptr = 0;

  // monitor state
  bit mon_on = 1'b0;
  logic [15:0] core_rst_hist = '0;
  logic [15:0] cfg_rst_hist = '0;
  bit eg_prev_valid = 1'b0;
  bit eg_prev_ready = 1'b0;
  logic [64:0] eg_prev_beat = '0;
  int eg_early = 0;
  bit irq_core_prev = 1'b0;
  int core_reset_cycles = 0;
  int cfg_reset_cycles = 0;

  // descriptor checker
  logic [1:0] desc_hist_valid = '0;
  logic [287:0] desc_hist_data [0:1];
  logic [287:0] desc_last = '0;
  bit desc_seen = 1'b0;
  int desc_checked = 0;
  int desc_lost = 0;
  int desc_sent = 0;

  // R5 staging check
  bit r5_on = 1'b0;
  bit r5_started = 1'b0;
  bit r5_in_packet = 1'b0;
  int r5_packets = 0;
  int r5_stalls = 0;

  // AXI4-Lite bookkeeping
  int aw_count = 0;
  int w_count = 0;
  int b_count = 0;
  int ar_count = 0;
  int r_count = 0;
  bit b_prev_valid = 1'b0;
  bit b_prev_ready = 1'b0;
  logic [1:0] b_prev_resp = '0;
  bit r_prev_valid = 1'b0;
  bit r_prev_ready = 1'b0;
  logic [31:0] r_prev_data = '0;
  logic [1:0] r_prev_resp = '0;
  int wr_hs_cfg = 0;
  int wr_hs_core = 0;
  int rd_hs_cfg = 0;
  int irq_rises = 0;
  int irq_falls = 0;
  int irq_rise_cfg = 0;
  int irq_fall_cfg = 0;
  bit irq_seen = 1'b0;
  int irq_en = 0;

  // case files
  logic [67:0] case_in [0:CASE_MAX-1];
  logic [67:0] case_out [0:CASE_MAX-1];
  logic [31:0] case_cfg [0:CFG_MAX-1];
  string case_name = "";
  int case_jobs = 0;
  int job_in_first [0:7];
  int job_out_first [0:7];
  bit case_ok = 1'b0;

  // expected stream of the current job
  logic [64:0] exp_mem [0:CASE_MAX-1];
  int exp_n = 0;
  int exp_pkts = 0;
  int exp_pkt_start [0:PKT_MAX-1];
  int exp_pkt_len [0:PKT_MAX-1];
  int exp_final = -1;
  int exp_code = 0;
  int exp_col = 0;
  int exp_cols = 0;
  int exp_tag = 0;
  int exp_updates = 0;

  // job bookkeeping
  int stopped_tag = -1;
  int last_tag = -1;
  int lanes = 0;
  int job_budget = 200000;
  int stop_whole = 0;
  int stop_cut = -1;
  int stop_col = 0;
  int prefix_beats = 0;
  int rx_job_base = 0;

  // fork results
  logic [1:0] fork_wresp;
  logic [1:0] fork_rresp;
  logic [31:0] fork_rdata;
  int fork_wres;
  int fork_rres;

  event drive_done;
  event mon_done;
  event cfg_mon_done;

  int fail_count = 0;
  int rng_main = 32'h1234_5678;
  int rng_drive = 32'h0BAD_F00D;

  // failures and random numbers
  function automatic void fail(input string msg);
    fail_count++;
    $display("BENCH FAIL: %s [core cycle %0d]", msg, core_edges);
    if (fail_count >= FAIL_LIMIT) begin
      $display("BENCH FAIL: stopping after %0d failed checks", fail_count);
      $finish;
    end
  endfunction

  function automatic int rand_main();
    rng_main = rng_main ^ (rng_main << 13);
    rng_main = rng_main ^ int'(unsigned'(rng_main) >> 17);
    rng_main = rng_main ^ (rng_main << 5);
    return rng_main;
  endfunction

  function automatic int rand_drive();
    rng_drive = rng_drive ^ (rng_drive << 13);
    rng_drive = rng_drive ^ int'(unsigned'(rng_drive) >> 17);
    rng_drive = rng_drive ^ (rng_drive << 5);
    return rng_drive;
  endfunction

  function automatic int pick(input int n);
    return int'(unsigned'(rand_main()) % unsigned'(n));
  endfunction

  function automatic int roll();
    return int'(unsigned'(rand_drive()) % 100);
  endfunction

  function automatic string resp_name(input logic [1:0] resp);
    case (resp)
      2'd0: return "OKAY";
      2'd1: return "EXOKAY";
      2'd2: return "SLVERR";
      2'd3: return "DECERR";
      default: return "X";
    endcase
  endfunction

  function automatic string phase_name();
    if (cfg_phase == 0) return "even";
    return "odd";
  endfunction

  // report a labelled group of checks by its own failures
  function automatic void verdict(input string label, input int fails_before, input string detail);
    if (fail_count == fails_before) $display("%s: ok%s", label, detail);
    else $display("%s: FAILED (%0d checks)", label, fail_count - fails_before);
  endfunction

  function automatic string beat_text(input logic [64:0] beat);
    return $sformatf("%0d_%016h", beat[64], beat[63:0]);
  endfunction

  function automatic int new_tag();
    int tag;
    tag = pick(256);
    while (tag == stopped_tag || tag == last_tag) tag = pick(256);
    last_tag = tag;
    return tag;
  endfunction

  // clocks
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 1.072;
    if (!$value$plusargs("cfg_phase=%d", cfg_phase)) cfg_phase = 0;
    if (!$value$plusargs("watchdog_cycles=%d", watchdog_cycles)) watchdog_cycles = 400000;
    rng_main = rng_main ^ (seed * 32'h9E37_79B9);
    rng_drive = rng_drive ^ (seed * 32'h85EB_CA6B);
    if (rng_main == 0) rng_main = 1;
    if (rng_drive == 0) rng_drive = 1;
    half_ns = period_ns / 2.0;
    forever begin
      #(half_ns);
      cfg_rose = !clk_cfg && (((core_edges + cfg_phase) % 2) == 0);
      clk_cfg = (((core_edges + cfg_phase) % 2) == 0);
      clk_core = 1'b1;
      core_edges++;
      if (cfg_rose) cfg_edges++;
      #(half_ns);
      clk_core = 1'b0;
    end
  end

  // input drivers, changed on the falling clk_core edge
  always @(negedge clk_core) begin
    logic [31:0] word;

    // resets
    if (reset_kind != 0 && (reset_kind == CORE || clk_cfg)) begin
      if (reset_kind == CORE) core_left = reset_length;
      else if (reset_kind == CFG) cfg_left = reset_length;
      else begin
        core_left = 2 * reset_length;
        cfg_left = reset_length;
      end
      reset_kind = 0;
    end
    if (core_left > 0) begin
      rst_core_n = 1'b0;
      core_left--;
    end else begin
      rst_core_n = !core_hold;
    end
    if (clk_cfg) begin
      if (cfg_left > 0) begin
        rst_cfg_n = 1'b0;
        cfg_left--;
      end else begin
        rst_cfg_n = !cfg_hold;
      end
    end

    // descriptors
    if (!rst_core_n) begin
      desc_in_valid = 1'b0;
      desc_quiet = 3;
    end else if (desc_quiet > 0) begin
      desc_in_valid = 1'b0;
      desc_quiet--;
    end else begin
      desc_in_valid = garbage ? rand_drive() % 2 == 0 : desc_rate > 0 && roll() < desc_rate;
    end
    for (int i = 0; i < 8; i++) desc_in_data[32*i +: 32] = rand_drive();
    desc_in_sideband = rand_drive();
    if (desc_in_valid) desc_sent++;

    // ingress
    if (garbage) begin
      ing_presenting = 1'b0;
      word = rand_drive();
      s_axis_tvalid = word[0];
      s_axis_tlast = word[1];
      s_axis_tdata = {rand_drive(), rand_drive()};
    end else if (ing_presenting && !ing_moved) begin
      s_axis_tvalid = 1'b1;
    end else if (src_ptr < src_count && core_edges >= ing_hold_until && (ing_rate >= 100 || roll() < ing_rate)) begin
      ing_presenting = 1'b1;
      s_axis_tvalid = 1'b1;
      {s_axis_tlast, s_axis_tdata} = src_mem[src_ptr];
    end else begin
      ing_presenting = 1'b0;
      s_axis_tvalid = 1'b0;
      word = rand_drive();
      s_axis_tlast = word[0];
      s_axis_tdata = {rand_drive(), rand_drive()};
    end

    // egress sink
    if (garbage) begin
      m_axis_tready = rand_drive() % 2 == 0;
    end else begin
      case (sink_mode)
        0: m_axis_tready = 1'b1;
        1: m_axis_tready = roll() < sink_rate;
        2: begin
          if (stretch_left > 0) begin
            m_axis_tready = 1'b0;
            stretch_left--;
          end else if (int'(unsigned'(rand_drive()) % 1000) < stretch_permille) begin
            stretch_left = stretch_min + int'(unsigned'(rand_drive()) % unsigned'(stretch_span));
            m_axis_tready = 1'b0;
          end else begin
            m_axis_tready = roll() < sink_rate;
          end
        end
        default: m_axis_tready = 1'b0;
      endcase
    end

    // scan inputs
    // Hold scan_en low, because in the netlist it selects shift mode, where every scan flop
    // takes its chain input instead of its data. Only scan_in carries random traffic.
    word = rand_drive();
    scan_in = garbage ? word[15:8] : 8'h00;

    -> drive_done;
  end

  // clk_core monitor
  always @(posedge clk_core) begin
    bit loose;
    bit out_valid;
    logic [287:0] out_word;
    logic [64:0] beat;

    core_rst_hist = {core_rst_hist[14:0], rst_core_n};
    if (core_edges == watchdog_cycles) begin
      $display("BENCH FAIL: watchdog expired after %0d clk_core cycles in test %s", core_edges, test_name);
      $finish;
    end

    // handshakes held low in reset
    if (mon_on && !core_rst_hist[2]) begin
      core_reset_cycles++;
      if (s_axis_tready === 1'b1) fail("s_axis_tready high while the core reset is in effect");
      if (m_axis_tvalid === 1'b1) fail("m_axis_tvalid high while the core reset is in effect");
      if (desc_out_valid === 1'b1) fail("desc_out_valid high while the core reset is in effect");
    end

    // irq changes only on clk_cfg edges
    if (mon_on && cfg_rose && cfg_rst_hist[2] && ((irq === 1'b1) != irq_core_prev))
      fail("irq changed between two clk_cfg edges");
    irq_core_prev = irq === 1'b1;

    // ingress beats
    ing_moved = s_axis_tvalid === 1'b1 && s_axis_tready === 1'b1;
    if (mon_on && r5_on && ing_presenting && s_axis_tready !== 1'b1 && r5_started && (r5_in_packet || r5_packets < 2)) begin
      r5_stalls++;
      if (r5_stalls == 1)
        fail($sformatf("R5: s_axis_tready low with tvalid high in packet %0d (%0d beats into it)", r5_packets, r5_in_packet));
    end
    if (ing_moved) begin
      if (!ing_presenting) begin
        if (mon_on) fail("s_axis_tready high while the ingress is idle (a beat of idle traffic was taken)");
      end else begin
        if (mon_on && src_ptr >= ing_limit)
          fail($sformatf("s_axis beat %0d taken while no job is open (limit %0d)", src_ptr, ing_limit));
        if (r5_on) begin
          if (!r5_started) r5_started = 1'b1;
          else if (s_axis_tlast) begin
            r5_packets++;
            r5_in_packet = 1'b0;
          end else begin
            r5_in_packet = 1'b1;
          end
        end
        src_ptr++;
      end
    end

    // egress beats
    beat = {m_axis_tlast, m_axis_tdata};
    if (mon_on && m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (rx_count < RX_MAX) begin
        rx_mem[rx_count] = beat;
        rx_cycle[rx_count] = core_edges;
        rx_count++;
      end else begin
        fail("egress log full");
      end
    end
    if (mon_on && core_rst_hist[2] && eg_prev_valid && !eg_prev_ready) begin
      if (m_axis_tvalid !== 1'b1) fail("m_axis_tvalid fell before its beat moved");
      else if (beat !== eg_prev_beat) fail($sformatf("m_axis beat changed before it moved: %s became %s", beat_text(eg_prev_beat), beat_text(beat)));
    end
    if (mon_on && m_axis_tvalid === 1'b1 && !eg_prev_valid && m_axis_tready !== 1'b1) eg_early++;
    eg_prev_valid = m_axis_tvalid === 1'b1;
    eg_prev_ready = m_axis_tready;
    eg_prev_beat = beat;

    // descriptor pipe against its two-cycle model
    loose = core_rst_hist[4:0] != 5'b11111;
    out_valid = desc_out_valid === 1'b1;
    out_word = {desc_out_data, desc_out_sideband};
    if (mon_on) begin
      if (!loose) begin
        if (out_valid != desc_hist_valid[1]) begin
          fail($sformatf("desc_out_valid is %0d, expected %0d (desc_in_valid two cycles earlier)", out_valid, desc_hist_valid[1]));
        end else if (out_valid && out_word !== desc_hist_data[1]) begin
          fail($sformatf("desc_out data/sideband %h_%h, expected %h_%h", desc_out_data, desc_out_sideband, desc_hist_data[1][287:32], desc_hist_data[1][31:0]));
        end else if (!out_valid && desc_seen && out_word !== desc_last) begin
          fail("desc_out_data or desc_out_sideband changed while desc_out_valid was low");
        end
        if (out_valid) desc_checked++;
      end else begin
        if (out_valid && !desc_hist_valid[1]) fail("desc_out_valid high without a descriptor two cycles earlier");
        else if (out_valid && out_word !== desc_hist_data[1]) fail("descriptor corrupted near a core reset");
        if (!out_valid && desc_hist_valid[1]) desc_lost++;
      end
      if (out_valid || loose) begin
        desc_last = out_word;
        desc_seen = 1'b1;
      end
    end
    desc_hist_valid[1] = desc_hist_valid[0];
    desc_hist_data[1] = desc_hist_data[0];
    desc_hist_valid[0] = desc_in_valid;
    desc_hist_data[0] = {desc_in_data, desc_in_sideband};

    -> mon_done;
  end

  // clk_cfg monitor
  always @(posedge clk_cfg) begin
    cfg_rst_hist = {cfg_rst_hist[14:0], rst_cfg_n};
    if (mon_on && !cfg_rst_hist[2]) begin
      cfg_reset_cycles++;
      if (s_axil_awready === 1'b1) fail("s_axil_awready high while the configuration reset is in effect");
      if (s_axil_wready === 1'b1) fail("s_axil_wready high while the configuration reset is in effect");
      if (s_axil_bvalid === 1'b1) fail("s_axil_bvalid high while the configuration reset is in effect");
      if (s_axil_arready === 1'b1) fail("s_axil_arready high while the configuration reset is in effect");
      if (s_axil_rvalid === 1'b1) fail("s_axil_rvalid high while the configuration reset is in effect");
    end
    if (mon_on && cfg_rst_hist[3:2] == 2'b00 && irq === 1'b1) fail("irq high while the configuration reset is in effect");

    // AXI4-Lite slave rules
    if (mon_on && cfg_rst_hist[2]) begin
      if (b_prev_valid && !b_prev_ready && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_prev_resp))
        fail("s_axil_bvalid or s_axil_bresp changed before s_axil_bready");
      if (r_prev_valid && !r_prev_ready && (s_axil_rvalid !== 1'b1 || s_axil_rdata !== r_prev_data || s_axil_rresp !== r_prev_resp))
        fail("s_axil_rvalid, rdata or rresp changed before s_axil_rready");
      if (s_axil_bvalid === 1'b1 && (b_count >= aw_count || b_count >= w_count))
        fail("s_axil_bvalid high with no write outstanding");
      if (s_axil_rvalid === 1'b1 && r_count >= ar_count)
        fail("s_axil_rvalid high with no read outstanding");
    end
    if (!cfg_rst_hist[2]) begin
      aw_count = 0;
      w_count = 0;
      b_count = 0;
      ar_count = 0;
      r_count = 0;
    end else begin
      if (s_axil_awvalid && s_axil_awready === 1'b1) aw_count++;
      if (s_axil_wvalid && s_axil_wready === 1'b1) w_count++;
      if (s_axil_bvalid === 1'b1 && s_axil_bready) b_count++;
      if (s_axil_arvalid && s_axil_arready === 1'b1) ar_count++;
      if (s_axil_rvalid === 1'b1 && s_axil_rready) r_count++;
    end
    b_prev_valid = s_axil_bvalid === 1'b1;
    b_prev_ready = s_axil_bready;
    b_prev_resp = s_axil_bresp;
    r_prev_valid = s_axil_rvalid === 1'b1;
    r_prev_ready = s_axil_rready;
    r_prev_data = s_axil_rdata;
    r_prev_resp = s_axil_rresp;

    // irq edges
    if (mon_on && irq === 1'b1 && !irq_seen) begin
      irq_rises++;
      irq_rise_cfg = cfg_edges;
    end
    if (mon_on && irq !== 1'b1 && irq_seen) begin
      irq_falls++;
      irq_fall_cfg = cfg_edges;
    end
    irq_seen = irq === 1'b1;

    -> cfg_mon_done;
  end

  // alignment helpers
  task automatic to_drive();
    if (!(clk_cfg === 1'b1 && clk_core === 1'b0)) begin
      @(posedge clk_cfg);
      @(negedge clk_core);
    end
  endtask

  task automatic cfg_wait(input int n);
    to_drive();
    repeat (n) begin
      @(posedge clk_cfg);
      @(negedge clk_core);
    end
  endtask

  task automatic core_wait(input int n);
    repeat (n) @(mon_done);
  endtask

  task automatic wait_cfg_edge(input int edge_number);
    to_drive();
    while (cfg_edges < edge_number) begin
      @(posedge clk_cfg);
      @(negedge clk_core);
    end
  endtask

  // AXI4-Lite master
  task automatic axi_write_body(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int gap, input int bdelay,
                           output logic [1:0] resp, output int result);
    bit aw_done;
    bit w_done;
    int waited;
    int held;
    to_drive();
    s_axil_awaddr = addr;
    s_axil_wdata = data;
    s_axil_wstrb = strb;
    s_axil_awvalid = order != 2;
    s_axil_wvalid = order != 1;
    s_axil_bready = bdelay == 0;
    aw_done = 1'b0;
    w_done = 1'b0;
    waited = 0;
    held = 0;
    result = 0;
    resp = 2'bxx;
    while (!(aw_done && w_done) && result == 0) begin
      @(posedge clk_cfg);
      if (rst_cfg_n !== 1'b1) begin
        result = 1;
      end else begin
        if (s_axil_awvalid && s_axil_awready === 1'b1) aw_done = 1'b1;
        if (s_axil_wvalid && s_axil_wready === 1'b1) w_done = 1'b1;
        if (aw_done && w_done) begin
          wr_hs_cfg = cfg_edges;
          wr_hs_core = core_edges;
        end
      end
      @(negedge clk_core);
      if (aw_done || result != 0) s_axil_awvalid = 1'b0;
      if (w_done || result != 0) s_axil_wvalid = 1'b0;
      if (result == 0 && order == 1 && aw_done && !w_done) begin
        if (held >= gap) s_axil_wvalid = 1'b1;
        held++;
      end
      if (result == 0 && order == 2 && w_done && !aw_done) begin
        if (held >= gap) s_axil_awvalid = 1'b1;
        held++;
      end
      waited++;
      if (result == 0 && waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI4-Lite write to 0x%03h: no address/data handshake after %0d clk_cfg cycles", addr, waited));
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        result = 2;
      end
    end
    waited = 0;
    while (result == 0) begin
      @(posedge clk_cfg);
      if (rst_cfg_n !== 1'b1) begin
        result = 1;
      end else if (s_axil_bready && s_axil_bvalid === 1'b1) begin
        resp = s_axil_bresp;
        result = 3;
      end
      @(negedge clk_core);
      waited++;
      if (waited >= bdelay) s_axil_bready = 1'b1;
      if (result == 0 && waited > AXI_TIMEOUT + bdelay) begin
        fail($sformatf("AXI4-Lite write to 0x%03h: no response after %0d clk_cfg cycles", addr, waited));
        result = 2;
      end
    end
    s_axil_bready = 1'b0;
    if (result == 3) result = 0;
  endtask

  task automatic axi_read_body(input logic [11:0] addr, input int rdelay,
                          output logic [31:0] data, output logic [1:0] resp, output int result);
    bit ar_done;
    int waited;
    to_drive();
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    s_axil_rready = rdelay == 0;
    ar_done = 1'b0;
    waited = 0;
    result = 0;
    data = 'x;
    resp = 2'bxx;
    while (!ar_done && result == 0) begin
      @(posedge clk_cfg);
      if (rst_cfg_n !== 1'b1) begin
        result = 1;
      end else if (s_axil_arready === 1'b1) begin
        ar_done = 1'b1;
        rd_hs_cfg = cfg_edges;
      end
      @(negedge clk_core);
      if (ar_done || result != 0) s_axil_arvalid = 1'b0;
      waited++;
      if (result == 0 && !ar_done && waited > AXI_TIMEOUT) begin
        fail($sformatf("AXI4-Lite read of 0x%03h: no address handshake after %0d clk_cfg cycles", addr, waited));
        s_axil_arvalid = 1'b0;
        result = 2;
      end
    end
    waited = 0;
    while (result == 0) begin
      @(posedge clk_cfg);
      if (rst_cfg_n !== 1'b1) begin
        result = 1;
      end else if (s_axil_rready && s_axil_rvalid === 1'b1) begin
        data = s_axil_rdata;
        resp = s_axil_rresp;
        result = 3;
      end
      @(negedge clk_core);
      waited++;
      if (waited >= rdelay) s_axil_rready = 1'b1;
      if (result == 0 && waited > AXI_TIMEOUT + rdelay) begin
        fail($sformatf("AXI4-Lite read of 0x%03h: no response after %0d clk_cfg cycles", addr, waited));
        result = 2;
      end
    end
    s_axil_rready = 1'b0;
    if (result == 3) result = 0;
  endtask

  task automatic csr_write_body(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected, input string label);
    logic [1:0] resp;
    int result;
    axi_write(addr, data, 4'hF, pick(3), pick(3), pick(3), resp, result);
    if (result != 0) fail($sformatf("%s: write of 0x%08h to 0x%03h did not complete", label, data, addr));
    else if (resp !== expected)
      fail($sformatf("%s: write of 0x%08h to 0x%03h answered %s, expected %s", label, data, addr, resp_name(resp), resp_name(expected)));
  endtask

  task automatic csr_read_body(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected, input string label);
    logic [1:0] resp;
    int result;
    axi_read(addr, pick(3), data, resp, result);
    if (result != 0) fail($sformatf("%s: read of 0x%03h did not complete", label, addr));
    else if (resp !== expected)
      fail($sformatf("%s: read of 0x%03h answered %s, expected %s", label, addr, resp_name(resp), resp_name(expected)));
  endtask

  task automatic expect_reg_body(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string label);
    logic [31:0] data;
    csr_read(addr, data, OKAY, label);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("%s: register 0x%03h reads 0x%08h, expected 0x%08h (mask 0x%08h)", label, addr, data, expected, mask));
  endtask

  task automatic read_status(output logic [31:0] status);
    csr_read(ADDR_STATUS, status, OKAY, "STATUS read");
  endtask

  task automatic set_irq_en(input int value);
    csr_write(ADDR_CTRL, value << 2, OKAY, "CTRL IRQ_EN");
    irq_en = value;
  endtask

  task automatic clear_flags();
    csr_write(ADDR_CLEAR, 32'h16, OKAY, "CLEAR");
  endtask

  task automatic program_job_body(input int tag, input int cols, input int live, input int stage);
    csr_write(ADDR_JOB_TAG, tag, OKAY, "JOB_TAG");
    csr_write(ADDR_JOB_COLS, cols, OKAY, "JOB_COLS");
    csr_write(ADDR_JOB_LIVE, live, OKAY, "JOB_LIVE");
    csr_write(ADDR_JOB_STAGE, stage, OKAY, "JOB_STAGE");
  endtask

  // issue START, response X when the write did not complete
  task automatic issue_start(input int ctrl, input bit fixed, output logic [1:0] resp);
    int result;
    if (fixed) axi_write(ADDR_CTRL, ctrl, 4'hF, 0, 0, 0, resp, result);
    else axi_write(ADDR_CTRL, ctrl, 4'hF, pick(3), pick(2), pick(3), resp, result);
    if (result != 0) resp = 2'bxx;
  endtask

  // case files
  function automatic int job_word(input int job, input int word);
    return case_cfg[9 * job + word];
  endfunction

  task automatic load_case_body(input string name);
    string path;
    int fd;
    int total_in;
    int total_out;
    int words;
    case_ok = 1'b0;
    case_name = name;
    for (int i = 0; i < CASE_MAX; i++) begin
      case_in[i] = '1;
      case_out[i] = '1;
    end
    for (int i = 0; i < CFG_MAX; i++) case_cfg[i] = '1;

    // check files
    path = {"tests/cases/", name, ".cfg.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"case file missing: ", path});
      return;
    end
    $fclose(fd);
    $readmemh(path, case_cfg);
    path = {"tests/cases/", name, ".in.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"case file missing: ", path});
      return;
    end
    $fclose(fd);
    $readmemh(path, case_in);
    path = {"tests/cases/", name, ".out.hex"};
    fd = $fopen(path, "r");
    if (fd == 0) begin
      fail({"case file missing: ", path});
      return;
    end
    $fclose(fd);
    $readmemh(path, case_out);

    // split into jobs
    words = 0;
    while (words < CFG_MAX && case_cfg[words] !== 32'hFFFF_FFFF) words++;
    if (words == 0 || words % 9 != 0 || words / 9 > 8) begin
      fail($sformatf("case %s: .cfg.hex holds %0d words, expected nine a job", name, words));
      return;
    end
    case_jobs = words / 9;
    total_in = 0;
    total_out = 0;
    for (int k = 0; k < case_jobs; k++) begin
      job_in_first[k] = total_in;
      job_out_first[k] = total_out;
      total_in += job_word(k, 6);
      total_out += job_word(k, 7);
    end
    if (total_in >= CASE_MAX || total_out >= CASE_MAX) begin
      fail($sformatf("case %s: %0d/%0d beats exceed the bench arrays", name, total_in, total_out));
      return;
    end
    for (int i = 0; i < total_in; i++)
      if (case_in[i][67:65] !== 3'b000) begin
        fail($sformatf("case %s: .in.hex line %0d unreadable or missing (%0d beats expected)", name, i, total_in));
        return;
      end
    for (int i = 0; i < total_out; i++)
      if (case_out[i][67:65] !== 3'b000) begin
        fail($sformatf("case %s: .out.hex line %0d unreadable or missing (%0d beats expected)", name, i, total_out));
        return;
      end
    if (case_in[total_in] !== '1 || case_out[total_out] !== '1) begin
      fail($sformatf("case %s: more beats in the files than .cfg.hex gives", name));
      return;
    end
    for (int k = 0; k < case_jobs; k++)
      if (case_in[job_in_first[k]][63:48] != 16'h5354) begin
        fail($sformatf("case %s: job %0d does not begin with a start beat", name, k));
        return;
      end
    case_ok = 1'b1;
  endtask

  // append a job's ingress beats, with its start beat retagged
  task automatic queue_in_body(input int job, input int tag);
    logic [64:0] beat;
    int first;
    first = job_in_first[job];
    job_src_begin = src_count;
    for (int i = 0; i < job_word(job, 6); i++) begin
      beat = case_in[first + i][64:0];
      if (i == 0) beat[47:40] = tag[7:0];
      if (src_count < SRC_MAX) begin
        src_mem[src_count] = beat;
        src_count = src_count + 1;
      end
    end
    if (src_count >= SRC_MAX) fail("ingress queue full");
    job_src_end = src_count;
  endtask

  // copy a job's egress beats, with headers and status beats retagged
  task automatic arm_expect_body(input int job, input int tag);
    logic [64:0] beat;
    int first;
    int count;
    int length;
    int i;
    first = job_out_first[job];
    count = job_word(job, 7);
    exp_n = count;
    exp_pkts = 0;
    exp_final = -1;
    exp_tag = tag;
    exp_code = job_word(job, 4);
    exp_col = job_word(job, 5);
    exp_cols = job_word(job, 1);
    exp_updates = job_word(job, 8);
    i = 0;
    while (i < count) begin
      beat = case_out[first + i][64:0];
      if (beat[63:56] == 8'hE0 && !beat[64]) begin
        length = beat[31:16];
        if (i + length + 1 >= count || case_out[first + i + length + 1][63:56] != 8'h5E || !case_out[first + i + length + 1][64]) begin
          fail($sformatf("case %s: egress packet at beat %0d does not end where its length says", case_name, i));
          return;
        end
        if (exp_pkts >= PKT_MAX) begin
          fail("too many packets");
          return;
        end
        exp_pkt_start[exp_pkts] = i;
        exp_pkt_len[exp_pkts] = length;
        exp_pkts++;
        beat[55:48] = tag[7:0];
        exp_mem[i] = beat;
        for (int j = 1; j <= length; j++) exp_mem[i + j] = case_out[first + i + j][64:0];
        beat = case_out[first + i + length + 1][64:0];
        beat[55:48] = tag[7:0];
        exp_mem[i + length + 1] = beat;
        i += length + 2;
      end else if (beat[63:56] == 8'h5E && beat[64] && i == count - 1) begin
        beat[55:48] = tag[7:0];
        exp_mem[i] = beat;
        exp_final = i;
        i++;
      end else begin
        fail($sformatf("case %s: egress beat %0d is neither a header nor the stop status", case_name, i));
        return;
      end
    end
    if (exp_code != 0 && (exp_final < 0 || exp_mem[exp_final][47:40] != exp_code[7:0]))
      fail($sformatf("case %s: stop status does not carry code %0d", case_name, exp_code));
  endtask

  function automatic string where(input int index);
    for (int p = 0; p < exp_pkts; p++) begin
      if (index == exp_pkt_start[p]) return $sformatf("packet %0d header", p);
      if (index == exp_pkt_start[p] + exp_pkt_len[p] + 1) return $sformatf("packet %0d status", p);
      if (index > exp_pkt_start[p] && index < exp_pkt_start[p] + exp_pkt_len[p] + 1)
        return $sformatf("packet %0d value beat %0d of %0d", p, index - exp_pkt_start[p] - 1, exp_pkt_len[p]);
    end
    if (index == exp_final) return "stop status";
    return "past the end";
  endfunction

  // egress checks
  task automatic wait_rx(input int count, input int deadline, output bit ok);
    ok = 1'b1;
    while (rx_count < count) begin
      @(mon_done);
      if (core_edges > deadline) begin
        ok = 1'b0;
        return;
      end
    end
  endtask

  task automatic drain_rx();
    int seen;
    int quiet;
    seen = rx_count;
    quiet = 0;
    while (quiet < 3000) begin
      @(mon_done);
      if (rx_count != seen) begin
        seen = rx_count;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
    rx_ptr = rx_count;
  endtask

  task automatic check_idle_egress(input string label);
    if (rx_count != rx_ptr) begin
      fail($sformatf("%s: %0d unexpected egress beats before START, the first %s at cycle %0d",
                     label, rx_count - rx_ptr, beat_text(rx_mem[rx_ptr]), rx_cycle[rx_ptr]));
      rx_ptr = rx_count;
    end
  endtask

  task automatic check_complete_body(input string label, output bit ok);
    logic [64:0] got;
    int deadline;
    bit arrived;
    ok = 1'b1;
    rx_job_base = rx_ptr;
    deadline = core_edges + job_budget;
    for (int i = 0; i < exp_n; i++) begin
      wait_rx(rx_ptr + 1, deadline, arrived);
      if (!arrived) begin
        fail($sformatf("%s: egress stopped after %0d of %0d beats, waiting for %s", label, i, exp_n, where(i)));
        ok = 1'b0;
        return;
      end
      got = rx_mem[rx_ptr];
      if (got !== exp_mem[i]) begin
        fail($sformatf("%s: m_axis beat %0d (%s) at cycle %0d is %s, expected %s",
                       label, i, where(i), rx_cycle[rx_ptr], beat_text(got), beat_text(exp_mem[i])));
        ok = 1'b0;
        drain_rx();
        return;
      end
      rx_ptr++;
    end
  endtask

  function automatic bit is_stop(input logic [64:0] beat);
    return beat[64] && beat[63:56] == 8'h5E && beat[47:40] != 8'h00;
  endfunction

  // check a stopped job: whole packets, an optional cut packet, then the stop status
  task automatic check_stopped_body(input string label, input int code, input bit any_col, output bit ok);
    logic [64:0] got;
    int deadline;
    int index;
    int length;
    bit arrived;
    bit cut;
    ok = 1'b1;
    rx_job_base = rx_ptr;
    deadline = core_edges + job_budget;
    index = 0;
    stop_whole = 0;
    stop_cut = -1;
    forever begin
      wait_rx(rx_ptr + 1, deadline, arrived);
      if (!arrived) begin
        fail($sformatf("%s: no stop status after %0d whole packets", label, stop_whole));
        ok = 1'b0;
        return;
      end
      got = rx_mem[rx_ptr];
      if (is_stop(got)) break;
      if (index >= exp_n || index == exp_final) begin
        fail($sformatf("%s: beat %s at cycle %0d where the stop status was expected", label, beat_text(got), rx_cycle[rx_ptr]));
        ok = 1'b0;
        drain_rx();
        return;
      end
      if (got !== exp_mem[index]) begin
        fail($sformatf("%s: m_axis beat %0d (%s) at cycle %0d is %s, expected %s",
                       label, index, where(index), rx_cycle[rx_ptr], beat_text(got), beat_text(exp_mem[index])));
        ok = 1'b0;
        drain_rx();
        return;
      end
      rx_ptr++;
      length = exp_mem[index][31:16];
      cut = 1'b0;
      for (int b = 1; b <= length + 1; b++) begin
        wait_rx(rx_ptr + 1, deadline, arrived);
        if (!arrived) begin
          fail($sformatf("%s: egress stalled inside %s", label, where(index + b)));
          ok = 1'b0;
          return;
        end
        got = rx_mem[rx_ptr];
        if (got === exp_mem[index + b]) begin
          rx_ptr++;
        end else if (is_stop(got)) begin
          stop_cut = b - 1;
          cut = 1'b1;
          break;
        end else begin
          fail($sformatf("%s: m_axis beat %0d (%s) at cycle %0d is %s, expected %s",
                         label, index + b, where(index + b), rx_cycle[rx_ptr], beat_text(got), beat_text(exp_mem[index + b])));
          ok = 1'b0;
          drain_rx();
          return;
        end
      end
      if (cut) break;
      stop_whole++;
      index += length + 2;
    end

    // stop status
    got = rx_mem[rx_ptr];
    rx_ptr++;
    stop_col = got[7:0];
    if (any_col) begin
      if (got[63:8] !== {8'h5E, exp_tag[7:0], code[7:0], 32'h0}) begin
        fail($sformatf("%s: stop status %s, expected code %0d with tag 0x%02h", label, beat_text(got), code, exp_tag));
        ok = 1'b0;
      end
    end else if (exp_final < 0 || got !== exp_mem[exp_final]) begin
      fail($sformatf("%s: stop status %s, expected %s", label, beat_text(got), beat_text(exp_mem[exp_final < 0 ? 0 : exp_final])));
      ok = 1'b0;
    end
    if (stop_cut >= 0) begin
      if (stop_cut < exp_pkt_len[stop_whole])
        $display("  %s: packet %0d cut after %0d of %0d value beats, detected by its length", label, stop_whole, stop_cut, exp_pkt_len[stop_whole]);
      else
        $display("  %s: packet %0d sent whole, closed by the stop status", label, stop_whole);
    end
  endtask

  // beats of the killed job up to the reset status beat
  task automatic check_until_reset_body(input string label, output bit ok);
    logic [64:0] got;
    int deadline;
    bit arrived;
    ok = 1'b1;
    prefix_beats = 0;
    deadline = core_edges + 2000;
    forever begin
      wait_rx(rx_ptr + 1, deadline, arrived);
      if (!arrived) begin
        fail($sformatf("%s: no reset status beat after the core reset", label));
        ok = 1'b0;
        return;
      end
      got = rx_mem[rx_ptr];
      rx_ptr++;
      if (got === RESET_BEAT) return;
      if (prefix_beats >= exp_n || got !== exp_mem[prefix_beats]) begin
        fail($sformatf("%s: m_axis beat %s at cycle %0d before the reset status, expected %s",
                       label, beat_text(got), rx_cycle[rx_ptr - 1], prefix_beats < exp_n ? beat_text(exp_mem[prefix_beats]) : "the reset status"));
        ok = 1'b0;
        drain_rx();
        return;
      end
      prefix_beats++;
    end
  endtask

  task automatic expect_reset_beat(input string label);
    bit ok;
    int saved;
    saved = exp_n;
    exp_n = 0;
    check_until_reset(label, ok);
    exp_n = saved;
  endtask

  // job flow
  task automatic wait_flag_body(input int flag, input string label, output logic [31:0] status);
    int tries;
    tries = 0;
    read_status(status);
    while (!status[flag] && !(flag == DONE && status[ERROR]) && tries < 2000) begin
      cfg_wait(2);
      read_status(status);
      tries++;
    end
    if (!status[flag])
      fail($sformatf("%s: STATUS 0x%08h, bit %0d not set", label, status, flag));
  endtask

  task automatic start_job_body(input string label, input bit fixed);
    logic [1:0] resp;
    logic [31:0] status;
    check_idle_egress(label);
    ing_limit = job_src_end;
    issue_start(1 | (irq_en << 2), fixed, resp);
    if (resp !== OKAY) begin
      read_status(status);
      fail($sformatf("%s: START answered %s, STATUS 0x%08h (refusal code %0d)", label, resp_name(resp), status, status[15:12]));
    end
  endtask

  task automatic finish_done_body(input string label);
    logic [31:0] status;
    logic [31:0] value;
    wait_flag(DONE, label, status);
    if (status[ERROR]) fail($sformatf("%s: job stopped with code %0d instead of DONE", label, status[11:8]));
    if (status[BUSY]) fail($sformatf("%s: BUSY still set with DONE", label));
    csr_read(ADDR_COLS_DONE, value, OKAY, label);
    if (value[8:0] != exp_cols[8:0]) fail($sformatf("%s: COLS_DONE %0d, expected %0d", label, value[8:0], exp_cols));
    if (src_ptr != job_src_end) fail($sformatf("%s: ingress took %0d of the job's %0d beats", label, src_ptr - job_src_begin, job_src_end - job_src_begin));
    cfg_wait(2);
    if (irq_en != 0 && irq !== 1'b1) fail($sformatf("%s: irq low with DONE and IRQ_EN set", label));
    if (irq_en == 0 && irq === 1'b1) fail($sformatf("%s: irq high with IRQ_EN clear", label));
    ing_limit = src_ptr;
  endtask

  task automatic finish_stopped_body(input string label, input int code, input int column, input bit any_col);
    logic [31:0] status;
    logic [31:0] value;
    ing_limit = src_ptr;
    wait_flag(ERROR, label, status);
    if (status[DONE]) fail($sformatf("%s: DONE set on a stopped job", label));
    if (status[BUSY]) fail($sformatf("%s: BUSY still set after the stop", label));
    if (status[11:8] != code[3:0]) fail($sformatf("%s: STATUS error code %0d, expected %0d", label, status[11:8], code));
    csr_read(ADDR_ERR_COL, value, OKAY, label);
    if (any_col) begin
      if (value[7:0] != stop_col[7:0]) fail($sformatf("%s: ERR_COL %0d but the stop status names column %0d", label, value[7:0], stop_col));
      if (value[7:0] >= exp_cols) fail($sformatf("%s: ERR_COL %0d not below JOB_COLS %0d", label, value[7:0], exp_cols));
      if (value[7:0] < stop_whole) $display("  %s: ERR_COL %0d names a column whose packet was already sent whole", label, value[7:0]);
    end else if (value[7:0] != column[7:0]) begin
      fail($sformatf("%s: ERR_COL %0d, expected %0d", label, value[7:0], column));
    end
    csr_read(ADDR_COLS_DONE, value, OKAY, label);
    if (value[8:0] != stop_whole[8:0]) fail($sformatf("%s: COLS_DONE %0d, but %0d whole packets were sent", label, value[8:0], stop_whole));
    cfg_wait(2);
    if (irq_en != 0 && irq !== 1'b1) fail($sformatf("%s: irq low with ERROR and IRQ_EN set", label));
    stopped_tag = exp_tag;
  endtask

  // run one job of the loaded case to its end
  task automatic run_job_body(input int job, input int tag, input string label);
    bit ok;
    int begin_cycle;
    begin_cycle = core_edges;
    queue_in(job, tag);
    arm_expect(job, tag);
    program_job(tag, job_word(job, 1), job_word(job, 2), job_word(job, 3));
    clear_flags();
    start_job(label, 1'b0);
    if (exp_code == 0) begin
      check_complete(label, ok);
      finish_done(label);
      if (ok) $display("case %s: %0d packets ok (tag 0x%02h, %0d cycles)", label, exp_pkts, tag, core_edges - begin_cycle);
    end else begin
      check_stopped(label, exp_code, 1'b0, ok);
      finish_stopped(label, exp_code, exp_col, 1'b0);
      if (ok) $display("case %s: code %0d at column %0d after %0d whole packets ok (tag 0x%02h, %0d cycles)", label, exp_code, exp_col, stop_whole, tag, core_edges - begin_cycle);
    end
  endtask

  task automatic run_case_body(input string name);
    load_case(name);
    if (!case_ok) return;
    for (int k = 0; k < case_jobs; k++)
      run_job(k, new_tag(), case_jobs > 1 ? $sformatf("%s job %0d", name, k) : name);
  endtask

  // a START that must be refused with the given code
  task automatic expect_refusal_body(input int code, input string label);
    logic [31:0] status_before;
    logic [31:0] status_after;
    logic [31:0] expected;
    logic [1:0] resp;
    int taken;
    int saved_limit;
    bit held;
    read_status(status_before);
    taken = src_ptr;
    saved_limit = ing_limit;
    if (!status_before[BUSY]) ing_limit = src_ptr;
    issue_start(1 | (irq_en << 2), 1'b0, resp);
    read_status(status_after);
    if (resp !== SLVERR) fail($sformatf("%s: START answered %s, expected SLVERR", label, resp_name(resp)));
    expected = (status_before & ~32'h0000_F010) | 32'h10 | (code << 12);
    if (code == 1) expected = (expected & ~32'h1) | 32'h8;
    if (status_after !== expected) fail($sformatf("%s: STATUS 0x%08h after the refusal, expected 0x%08h", label, status_after, expected));
    cfg_wait(4);
    if (!status_before[BUSY] && src_ptr != taken) fail($sformatf("%s: ingress took beats after a refused START", label));
    ing_limit = saved_limit;

    // START_ERR raises irq under IRQ_EN
    if (irq_en != 0 && irq !== 1'b1) fail($sformatf("%s: irq low with START_ERR and IRQ_EN set", label));
    if (irq_en == 0 && irq === 1'b1) fail($sformatf("%s: irq high after a refused START with IRQ_EN clear", label));

    csr_write(ADDR_CLEAR, 32'h10, OKAY, label);
    read_status(status_after);
    if (status_after[START_ERR]) fail($sformatf("%s: START_ERR not cleared by CLEAR", label));

    // Check irq after the CLEAR only while idle, since a running job may set DONE or ERROR meanwhile
    if (!status_before[BUSY]) begin
      held = irq_en != 0 && (status_after[DONE] || status_after[ERROR]);
      cfg_wait(2);
      if (held && irq !== 1'b1)
        fail($sformatf("%s: irq fell with CLEAR of START_ERR while STATUS 0x%08h still shows DONE or ERROR", label, status_after));
      if (!held && irq === 1'b1)
        fail($sformatf("%s: irq high after CLEAR of START_ERR, STATUS 0x%08h", label, status_after));
    end
    $display("  %s: SLVERR, refusal code %0d", label, code);
  endtask

  // resets
  task automatic request_reset(input int kind, input int length);
    if (kind != CORE) @(posedge clk_cfg);
    reset_kind = kind;
    reset_length = length;
  endtask

  task automatic wait_reset_done();
    do @(drive_done);
    while (reset_kind != 0 || core_left != 0 || cfg_left != 0 || rst_core_n !== 1'b1 || rst_cfg_n !== 1'b1);
  endtask

  task automatic hold_core_reset(input bit value);
    @(drive_done);
    core_hold = value;
    @(drive_done);
  endtask

  task automatic wait_core_out_of_reset(input string label);
    logic [31:0] status;
    int tries;
    tries = 0;
    read_status(status);
    while (status[CORE_RESET] && tries < 100) begin
      read_status(status);
      tries++;
    end
    if (status[CORE_RESET]) fail($sformatf("%s: CORE_RESET still set after release", label));
  endtask

  // reset values of the configuration registers
  task automatic check_reset_values_body(input string label);
    logic [31:0] status;
    read_status(status);
    if ((status & 32'hFFF0_FFFF) !== 32'h0 || status[19:16] != lanes[3:0])
      fail($sformatf("%s: STATUS 0x%08h after reset, expected 0x%08h", label, status, lanes << 16));
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, {label, " CTRL"});
    expect_reg(ADDR_JOB_TAG, 32'h0, 32'hFFFF_FFFF, {label, " JOB_TAG"});
    expect_reg(ADDR_JOB_COLS, 32'h0, 32'hFFFF_FFFF, {label, " JOB_COLS"});
    expect_reg(ADDR_JOB_LIVE, 32'h0, 32'hFFFF_FFFF, {label, " JOB_LIVE"});
    expect_reg(ADDR_JOB_STAGE, 32'h0, 32'hFFFF_FFFF, {label, " JOB_STAGE"});
    irq_en = 0;
  endtask

  // measure the 6x6 update cost from the egress header times
  task automatic measure_update_cycles();
    int head [0:PKT_MAX-1];
    int gap [0:PKT_MAX-1];
    int second [0:PKT_MAX-1];
    int count;
    int low;
    int high;
    int value;
    string text;
    if (exp_pkts < 8) begin
      fail("update_cycles: too few packets to form second differences");
      return;
    end
    for (int p = 0; p < exp_pkts; p++) head[p] = rx_cycle[rx_job_base + exp_pkt_start[p]];
    for (int p = 0; p + 1 < exp_pkts; p++) gap[p] = head[p + 1] - head[p];

    // print the plain second differences
    text = "";
    for (int p = 0; p + 2 < exp_pkts - 1; p++) text = {text, $sformatf(" %0d", gap[p + 2] - 2 * gap[p + 1] + gap[p])};
    $display("update_cycles second differences over consecutive columns:%s", text);

    // Take differences over every other column, which cancels the ceil(n/2)
    // structure beats, and leave out the first and the last gap, which are not
    // steady state. Over a stride of two the quadratic gives four updates.
    count = 0;
    text = "";
    for (int p = 1; p + 4 < exp_pkts - 2; p++) begin
      second[count] = gap[p + 4] - 2 * gap[p + 2] + gap[p];
      text = {text, $sformatf(" %0d", second[count])};
      count++;
    end
    $display("update_cycles second differences over every other column (four updates each):%s", text);
    low = second[0];
    high = second[0];
    for (int p = 1; p < count; p++) begin
      if (second[p] < low) low = second[p];
      if (second[p] > high) high = second[p];
    end
    value = (low + high + 4) / 8;
    if (high - low > 4) fail($sformatf("update_cycles: second differences range from %0d to %0d, over one cycle per update", low, high));
    $display("FIGURE update_cycles %0d", value);
    $display("  %0d cycles per 6x6 update, %0d at %0d lanes", value, value * lanes, lanes);
  endtask

  // random traffic on every input but scan_en
  task automatic random_traffic(input int cycles, input bit with_cfg);
    logic [11:0] addr;
    logic [31:0] data;
    logic [1:0] resp;
    int result;
    int end_cycle;
    @(drive_done);
    garbage = 1'b1;
    end_cycle = core_edges + cycles;
    while (core_edges < end_cycle) begin
      if (with_cfg) begin
        addr = pick(4) == 0 ? 12'(pick(4096)) : 12'(4 * pick(12));
        data = rand_main();
        if (addr == ADDR_CTRL) data[0] = 1'b0;
        if (pick(2) == 0) begin
          axi_write(addr, data, 4'(pick(16)), pick(3), pick(3), pick(3), resp, result);
          if (result == 0 && resp == OKAY && addr == ADDR_CTRL) irq_en = data[2];
        end else begin
          axi_read(addr, pick(3), data, resp, result);
        end
      end else begin
        cfg_wait(1);
      end
    end
    @(drive_done);
    garbage = 1'b0;
    @(drive_done);
  endtask

  // Run each long task in a process of its own, called through a request flag.
  // Every task call is inlined by Verilator, and the inlined sequences took too long to compile.
  bit axi_write_req = 1'b0;
  logic [11:0] axi_write_addr;
  logic [31:0] axi_write_data;
  logic [3:0] axi_write_strb;
  int axi_write_order;
  int axi_write_gap;
  int axi_write_bdelay;
  logic [1:0] axi_write_resp;
  int axi_write_result;
  bit axi_read_req = 1'b0;
  logic [11:0] axi_read_addr;
  int axi_read_rdelay;
  logic [31:0] axi_read_data;
  logic [1:0] axi_read_resp;
  int axi_read_result;
  bit csr_write_req = 1'b0;
  logic [11:0] csr_write_addr;
  logic [31:0] csr_write_data;
  logic [1:0] csr_write_expected;
  string csr_write_label;
  bit csr_read_req = 1'b0;
  logic [11:0] csr_read_addr;
  logic [31:0] csr_read_data;
  logic [1:0] csr_read_expected;
  string csr_read_label;
  bit expect_reg_req = 1'b0;
  logic [11:0] expect_reg_addr;
  logic [31:0] expect_reg_expected;
  logic [31:0] expect_reg_mask;
  string expect_reg_label;
  bit program_job_req = 1'b0;
  int program_job_tag;
  int program_job_cols;
  int program_job_live;
  int program_job_stage;
  bit load_case_req = 1'b0;
  string load_case_name;
  bit queue_in_req = 1'b0;
  int queue_in_job;
  int queue_in_tag;
  bit arm_expect_req = 1'b0;
  int arm_expect_job;
  int arm_expect_tag;
  bit check_complete_req = 1'b0;
  string check_complete_label;
  bit check_complete_ok;
  bit check_stopped_req = 1'b0;
  string check_stopped_label;
  int check_stopped_code;
  bit check_stopped_any_col;
  bit check_stopped_ok;
  bit check_until_reset_req = 1'b0;
  string check_until_reset_label;
  bit check_until_reset_ok;
  bit wait_flag_req = 1'b0;
  int wait_flag_flag;
  string wait_flag_label;
  logic [31:0] wait_flag_status;
  bit start_job_req = 1'b0;
  string start_job_label;
  bit start_job_fixed;
  bit finish_done_req = 1'b0;
  string finish_done_label;
  bit finish_stopped_req = 1'b0;
  string finish_stopped_label;
  int finish_stopped_code;
  int finish_stopped_column;
  bit finish_stopped_any_col;
  bit run_job_req = 1'b0;
  int run_job_job;
  int run_job_tag;
  string run_job_label;
  bit run_case_req = 1'b0;
  string run_case_name;
  bit expect_refusal_req = 1'b0;
  int expect_refusal_code;
  string expect_refusal_label;
  bit abort_job_req = 1'b0;
  string abort_job_name;
  int abort_job_wait_beats;
  int abort_job_ctrl;
  bit abort_job_stall;
  string abort_job_next_job;
  string abort_job_label;
  bit clear_race_req = 1'b0;
  string clear_race_name;
  int clear_race_flag;
  int clear_race_delay;
  bit start_err_race_req = 1'b0;
  bit csr_job_checks_req = 1'b0;
  int csr_job_checks_delay;
  bit check_reset_values_req = 1'b0;
  string check_reset_values_label;
  bit recover_req = 1'b0;
  int recover_kind;
  int recover_tag;
  bit recover_start_issued;
  logic [1:0] recover_start_resp;
  string recover_label;
  bit lookalike_req = 1'b0;
  int lookalike_kind;
  string lookalike_label;
  bit stale_tags_req = 1'b0;
  int stale_tags_kind;
  string stale_tags_label;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           input int order, input int gap, input int bdelay,
                           output logic [1:0] resp, output int result);
    axi_write_addr = addr;
    axi_write_data = data;
    axi_write_strb = strb;
    axi_write_order = order;
    axi_write_gap = gap;
    axi_write_bdelay = bdelay;
    axi_write_req = 1'b1;
    wait (!axi_write_req);
    resp = axi_write_resp;
    result = axi_write_result;
  endtask

  task automatic axi_read(input logic [11:0] addr, input int rdelay,
                          output logic [31:0] data, output logic [1:0] resp, output int result);
    axi_read_addr = addr;
    axi_read_rdelay = rdelay;
    axi_read_req = 1'b1;
    wait (!axi_read_req);
    data = axi_read_data;
    resp = axi_read_resp;
    result = axi_read_result;
  endtask

  task automatic csr_write(input logic [11:0] addr, input logic [31:0] data, input logic [1:0] expected, input string label);
    csr_write_addr = addr;
    csr_write_data = data;
    csr_write_expected = expected;
    csr_write_label = label;
    csr_write_req = 1'b1;
    wait (!csr_write_req);
  endtask

  task automatic csr_read(input logic [11:0] addr, output logic [31:0] data, input logic [1:0] expected, input string label);
    csr_read_addr = addr;
    csr_read_expected = expected;
    csr_read_label = label;
    csr_read_req = 1'b1;
    wait (!csr_read_req);
    data = csr_read_data;
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask, input string label);
    expect_reg_addr = addr;
    expect_reg_expected = expected;
    expect_reg_mask = mask;
    expect_reg_label = label;
    expect_reg_req = 1'b1;
    wait (!expect_reg_req);
  endtask

  task automatic program_job(input int tag, input int cols, input int live, input int stage);
    program_job_tag = tag;
    program_job_cols = cols;
    program_job_live = live;
    program_job_stage = stage;
    program_job_req = 1'b1;
    wait (!program_job_req);
  endtask

  task automatic load_case(input string name);
    load_case_name = name;
    load_case_req = 1'b1;
    wait (!load_case_req);
  endtask

  task automatic queue_in(input int job, input int tag);
    queue_in_job = job;
    queue_in_tag = tag;
    queue_in_req = 1'b1;
    wait (!queue_in_req);
  endtask

  task automatic arm_expect(input int job, input int tag);
    arm_expect_job = job;
    arm_expect_tag = tag;
    arm_expect_req = 1'b1;
    wait (!arm_expect_req);
  endtask

  task automatic check_complete(input string label, output bit ok);
    check_complete_label = label;
    check_complete_req = 1'b1;
    wait (!check_complete_req);
    ok = check_complete_ok;
  endtask

  task automatic check_stopped(input string label, input int code, input bit any_col, output bit ok);
    check_stopped_label = label;
    check_stopped_code = code;
    check_stopped_any_col = any_col;
    check_stopped_req = 1'b1;
    wait (!check_stopped_req);
    ok = check_stopped_ok;
  endtask

  task automatic check_until_reset(input string label, output bit ok);
    check_until_reset_label = label;
    check_until_reset_req = 1'b1;
    wait (!check_until_reset_req);
    ok = check_until_reset_ok;
  endtask

  task automatic wait_flag(input int flag, input string label, output logic [31:0] status);
    wait_flag_flag = flag;
    wait_flag_label = label;
    wait_flag_req = 1'b1;
    wait (!wait_flag_req);
    status = wait_flag_status;
  endtask

  task automatic start_job(input string label, input bit fixed);
    start_job_label = label;
    start_job_fixed = fixed;
    start_job_req = 1'b1;
    wait (!start_job_req);
  endtask

  task automatic finish_done(input string label);
    finish_done_label = label;
    finish_done_req = 1'b1;
    wait (!finish_done_req);
  endtask

  task automatic finish_stopped(input string label, input int code, input int column, input bit any_col);
    finish_stopped_label = label;
    finish_stopped_code = code;
    finish_stopped_column = column;
    finish_stopped_any_col = any_col;
    finish_stopped_req = 1'b1;
    wait (!finish_stopped_req);
  endtask

  task automatic run_job(input int job, input int tag, input string label);
    run_job_job = job;
    run_job_tag = tag;
    run_job_label = label;
    run_job_req = 1'b1;
    wait (!run_job_req);
  endtask

  task automatic run_case(input string name);
    run_case_name = name;
    run_case_req = 1'b1;
    wait (!run_case_req);
  endtask

  task automatic expect_refusal(input int code, input string label);
    expect_refusal_code = code;
    expect_refusal_label = label;
    expect_refusal_req = 1'b1;
    wait (!expect_refusal_req);
  endtask

  task automatic abort_job(input string name, input int wait_beats, input int ctrl, input bit stall, input string next_job, input string label);
    abort_job_name = name;
    abort_job_wait_beats = wait_beats;
    abort_job_ctrl = ctrl;
    abort_job_stall = stall;
    abort_job_next_job = next_job;
    abort_job_label = label;
    abort_job_req = 1'b1;
    wait (!abort_job_req);
  endtask

  task automatic clear_race(input string name, input int flag, input int delay);
    clear_race_name = name;
    clear_race_flag = flag;
    clear_race_delay = delay;
    clear_race_req = 1'b1;
    wait (!clear_race_req);
  endtask

  task automatic start_err_race();
    start_err_race_req = 1'b1;
    wait (!start_err_race_req);
  endtask

  task automatic csr_job_checks(input int delay);
    csr_job_checks_delay = delay;
    csr_job_checks_req = 1'b1;
    wait (!csr_job_checks_req);
  endtask

  task automatic check_reset_values(input string label);
    check_reset_values_label = label;
    check_reset_values_req = 1'b1;
    wait (!check_reset_values_req);
  endtask

  task automatic recover(input int kind, input int tag, input bit start_issued, input logic [1:0] start_resp, input string label);
    recover_kind = kind;
    recover_tag = tag;
    recover_start_issued = start_issued;
    recover_start_resp = start_resp;
    recover_label = label;
    recover_req = 1'b1;
    wait (!recover_req);
  endtask

  task automatic lookalike(input int kind, input string label);
    lookalike_kind = kind;
    lookalike_label = label;
    lookalike_req = 1'b1;
    wait (!lookalike_req);
  endtask

  task automatic stale_tags(input int kind, input string label);
    stale_tags_kind = kind;
    stale_tags_label = label;
    stale_tags_req = 1'b1;
    wait (!stale_tags_req);
  endtask

  initial forever begin
    wait (axi_write_req);
    axi_write_body(axi_write_addr, axi_write_data, axi_write_strb, axi_write_order, axi_write_gap, axi_write_bdelay, axi_write_resp, axi_write_result);
    axi_write_req = 1'b0;
  end

  initial forever begin
    wait (axi_read_req);
    axi_read_body(axi_read_addr, axi_read_rdelay, axi_read_data, axi_read_resp, axi_read_result);
    axi_read_req = 1'b0;
  end

  initial forever begin
    wait (csr_write_req);
    csr_write_body(csr_write_addr, csr_write_data, csr_write_expected, csr_write_label);
    csr_write_req = 1'b0;
  end

  initial forever begin
    wait (csr_read_req);
    csr_read_body(csr_read_addr, csr_read_data, csr_read_expected, csr_read_label);
    csr_read_req = 1'b0;
  end

  initial forever begin
    wait (expect_reg_req);
    expect_reg_body(expect_reg_addr, expect_reg_expected, expect_reg_mask, expect_reg_label);
    expect_reg_req = 1'b0;
  end

  initial forever begin
    wait (program_job_req);
    program_job_body(program_job_tag, program_job_cols, program_job_live, program_job_stage);
    program_job_req = 1'b0;
  end

  initial forever begin
    wait (load_case_req);
    load_case_body(load_case_name);
    load_case_req = 1'b0;
  end

  initial forever begin
    wait (queue_in_req);
    queue_in_body(queue_in_job, queue_in_tag);
    queue_in_req = 1'b0;
  end

  initial forever begin
    wait (arm_expect_req);
    arm_expect_body(arm_expect_job, arm_expect_tag);
    arm_expect_req = 1'b0;
  end

  initial forever begin
    wait (check_complete_req);
    check_complete_body(check_complete_label, check_complete_ok);
    check_complete_req = 1'b0;
  end

  initial forever begin
    wait (check_stopped_req);
    check_stopped_body(check_stopped_label, check_stopped_code, check_stopped_any_col, check_stopped_ok);
    check_stopped_req = 1'b0;
  end

  initial forever begin
    wait (check_until_reset_req);
    check_until_reset_body(check_until_reset_label, check_until_reset_ok);
    check_until_reset_req = 1'b0;
  end

  initial forever begin
    wait (wait_flag_req);
    wait_flag_body(wait_flag_flag, wait_flag_label, wait_flag_status);
    wait_flag_req = 1'b0;
  end

  initial forever begin
    wait (start_job_req);
    start_job_body(start_job_label, start_job_fixed);
    start_job_req = 1'b0;
  end

  initial forever begin
    wait (finish_done_req);
    finish_done_body(finish_done_label);
    finish_done_req = 1'b0;
  end

  initial forever begin
    wait (finish_stopped_req);
    finish_stopped_body(finish_stopped_label, finish_stopped_code, finish_stopped_column, finish_stopped_any_col);
    finish_stopped_req = 1'b0;
  end

  initial forever begin
    wait (run_job_req);
    run_job_body(run_job_job, run_job_tag, run_job_label);
    run_job_req = 1'b0;
  end

  initial forever begin
    wait (run_case_req);
    run_case_body(run_case_name);
    run_case_req = 1'b0;
  end

  initial forever begin
    wait (expect_refusal_req);
    expect_refusal_body(expect_refusal_code, expect_refusal_label);
    expect_refusal_req = 1'b0;
  end

  initial forever begin
    wait (abort_job_req);
    abort_job_body(abort_job_name, abort_job_wait_beats, abort_job_ctrl, abort_job_stall, abort_job_next_job, abort_job_label);
    abort_job_req = 1'b0;
  end

  initial forever begin
    wait (clear_race_req);
    clear_race_body(clear_race_name, clear_race_flag, clear_race_delay);
    clear_race_req = 1'b0;
  end

  initial forever begin
    wait (start_err_race_req);
    start_err_race_body();
    start_err_race_req = 1'b0;
  end

  initial forever begin
    wait (csr_job_checks_req);
    csr_job_checks_body(csr_job_checks_delay);
    csr_job_checks_req = 1'b0;
  end

  initial forever begin
    wait (check_reset_values_req);
    check_reset_values_body(check_reset_values_label);
    check_reset_values_req = 1'b0;
  end

  initial forever begin
    wait (recover_req);
    recover_body(recover_kind, recover_tag, recover_start_issued, recover_start_resp, recover_label);
    recover_req = 1'b0;
  end

  initial forever begin
    wait (lookalike_req);
    lookalike_body(lookalike_kind, lookalike_label);
    lookalike_req = 1'b0;
  end

  initial forever begin
    wait (stale_tags_req);
    stale_tags_body(stale_tags_kind, stale_tags_label);
    stale_tags_req = 1'b0;
  end

  // ---------------------------------------------------------------- tests

  task automatic test_workload();
    logic [31:0] status;
    int mark;
    bit ok;
    desc_rate = 50;
    read_status(status);
    $display("FIGURE lanes %0d", lanes);
    load_case("dense11");
    if (!case_ok) return;
    r5_on = 1'b1;
    r5_started = 1'b0;
    r5_in_packet = 1'b0;
    r5_packets = 0;
    r5_stalls = 0;
    mark = fail_count;
    run_job(0, new_tag(), "dense11");
    r5_on = 1'b0;
    verdict("R5 full-rate staging on dense11", mark, ", s_axis_tready never stalled inside a packet");
    mark = fail_count;
    measure_update_cycles();
    verdict("R11 update_cycles with write traffic", mark, "");
    $display("  dense11: %0d updates of 6x6, %0d descriptors checked", exp_updates, desc_checked);
  endtask

  task automatic test_one_case();
    string name;
    if (!$value$plusargs("case=%s", name)) name = "rand0";
    if (!$value$plusargs("ing_rate=%d", ing_rate)) ing_rate = 100;
    if (!$value$plusargs("sink_rate=%d", sink_rate)) sink_rate = 100;
    sink_mode = sink_rate < 100 ? 1 : 0;
    run_case(name);
  endtask

  task automatic test_random();
    desc_rate = 30;
    run_case("rand0");
    run_case("rand1");
    ing_rate = 70;
    sink_mode = 1;
    sink_rate = 80;
    run_case("rand2");
    run_case("rand3");
    ing_rate = 100;
    sink_mode = 0;
    run_case("rand6");
    run_case("edge_pivot");
    run_case("edge_cancel");
    run_case("seq_ok");
  endtask

  task automatic test_stall();
    desc_rate = 40;
    ing_rate = 50;
    sink_mode = 1;
    sink_rate = 40;
    run_case("rand4");
    ing_rate = 30;
    sink_mode = 2;
    sink_rate = 60;
    stretch_permille = 3;
    stretch_min = 200;
    stretch_span = 800;
    run_case("rand5");
    ing_rate = 80;
    stretch_permille = 1;
    stretch_min = 1500;
    stretch_span = 2500;
    sink_rate = 20;
    run_case("rand7");
    sink_mode = 0;
    ing_rate = 100;
    if (eg_early == 0) fail("m_axis_tvalid never rose while m_axis_tready was low");
    else $display("back-pressure: %0d egress beats offered while m_axis_tready was low", eg_early);
  endtask

  task automatic test_cases();
    int mark;
    desc_rate = 20;
    mark = fail_count;
    load_case("small_r13");
    if (case_ok) begin
      last_tag = 0;
      run_job(0, 0, "small_r13 tag 0x00");
    end
    verdict("R13 small_r13", mark, "");
    mark = fail_count;
    load_case("slam_r1");
    if (case_ok) begin
      r5_on = 1'b1;
      r5_started = 1'b0;
      r5_in_packet = 1'b0;
      r5_packets = 0;
      r5_stalls = 0;
      run_job(0, 255, "slam_r1 tag 0xFF");
      r5_on = 1'b0;
      last_tag = 255;
      program_job(new_tag(), job_word(0, 1), 86, job_word(0, 3));
      expect_refusal(4, "slam_r1 with JOB_LIVE 86");
    end
    verdict("R1 slam_r1 at full rate and the live-set limit at START", mark, "");
    mark = fail_count;
    run_case("shared_r2");
    verdict("R2 shared_r2", mark, "");
    run_case("seq_err");
  endtask

  function automatic string error_case(input int index);
    case (index)
      0: return "err_zero";
      1: return "err_zero_sub";
      2: return "err_inf";
      3: return "err_nan";
      4: return "err_huge";
      5: return "err_struct_code";
      6: return "err_struct_index";
      7: return "err_struct_width";
      8: return "err_struct_order";
      9: return "err_struct_below";
      10: return "err_struct_range";
      11: return "err_struct_header";
      12: return "err_struct_tlast_early";
      13: return "err_struct_tlast_late";
      14: return "err_struct_count";
      15: return "err_struct_leftover";
      16: return "err_live";
      17: return "err_stage";
      18: return "err_live_solve";
      19: return "err_live_copy";
      default: return "";
    endcase
  endfunction

  task automatic test_errors();
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0] resp;
    bit ok;
    int tag;
    int mark;
    int pivot_mark;
    desc_rate = 20;
    set_irq_en(1);

    // stop codes 1 to 6
    mark = fail_count;
    for (int i = 0; i < 20; i++) begin
      if (i == 5) begin
        verdict("R10 pivot codes on err_zero, err_zero_sub, err_inf, err_nan and err_huge", mark, "");
        mark = fail_count;
      end
      run_case(error_case(i));
      if (i == 0) begin
        program_job(stopped_tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
        expect_refusal(6, "START with the stopped job's tag");
      end
      if (i == 1) begin
        csr_write(ADDR_JOB_TAG, stopped_tag, OKAY, "JOB_TAG of the stopped job");
        issue_start(1 | (irq_en << 2), 1'b0, resp);
        if (resp !== SLVERR) fail($sformatf("%s: START with the stopped job's tag answered %s, expected SLVERR", error_case(i), resp_name(resp)));
        csr_write(ADDR_CLEAR, 32'h4, OKAY, "CLEAR ERROR with START_ERR set");
        cfg_wait(2);
        if (irq !== 1'b1) fail($sformatf("%s: irq fell with CLEAR of ERROR while START_ERR is set", error_case(i)));
        csr_write(ADDR_CLEAR, 32'h10, OKAY, "CLEAR START_ERR after ERROR");
      end
      csr_write(ADDR_CLEAR, 32'h4, OKAY, "CLEAR ERROR");
      cfg_wait(2);
      if (irq === 1'b1) fail($sformatf("%s: irq still high after CLEAR", error_case(i)));
    end
    verdict("stop codes 4 to 6 on the structure, live-set and staging cases", mark, "");

    // stop code 7
    load_case("rand4");
    if (case_ok) begin
      tag = new_tag();
      queue_in(0, tag);
      arm_expect(0, tag);
      program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
      clear_flags();
      start_job("rand4 aborted", 1'b0);
      while (rx_count - rx_ptr < exp_pkt_start[1] + 3) @(mon_done);
      csr_write(ADDR_CTRL, 32'h2 | (irq_en << 2), OKAY, "ABORT");
      check_stopped("rand4 aborted", 7, 1'b1, ok);
      finish_stopped("rand4 aborted", 7, 0, 1'b1);
      if (ok) $display("case rand4 aborted: code 7 at column %0d after %0d whole packets ok", stop_col, stop_whole);
    end

    // START refusal codes
    load_case("rand1");
    if (!case_ok) return;
    tag = new_tag();
    program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
    hold_core_reset(1'b1);
    wait_flag(CORE_RESET, "core reset held", status);
    csr_write(ADDR_JOB_TAG, tag ^ 1, SLVERR, "JOB_TAG write during core reset");
    expect_reg(ADDR_JOB_TAG, tag, 32'hFF, "JOB_TAG after a refused write");
    expect_refusal(1, "START during core reset");
    hold_core_reset(1'b0);
    expect_reset_beat("core reset for refusal code 1");
    wait_core_out_of_reset("refusal code 1");

    queue_in(0, tag);
    arm_expect(0, tag);
    clear_flags();
    start_job("rand1 busy", 1'b0);
    expect_refusal(2, "START while BUSY");
    check_complete("rand1 busy", ok);
    finish_done("rand1 busy");
    if (ok) $display("case rand1: %0d packets ok after START while BUSY", exp_pkts);

    program_job(new_tag(), 0, job_word(0, 2), job_word(0, 3));
    expect_refusal(3, "JOB_COLS 0");
    csr_write(ADDR_JOB_COLS, 257, OKAY, "JOB_COLS 257");
    expect_refusal(3, "JOB_COLS 257");
    csr_write(ADDR_JOB_COLS, job_word(0, 1), OKAY, "JOB_COLS");
    csr_write(ADDR_JOB_LIVE, 86, OKAY, "JOB_LIVE 86");
    expect_refusal(4, "JOB_LIVE 86");
    csr_write(ADDR_JOB_LIVE, 255, OKAY, "JOB_LIVE 255");
    expect_refusal(4, "JOB_LIVE 255");
    csr_write(ADDR_JOB_LIVE, job_word(0, 2), OKAY, "JOB_LIVE");
    csr_write(ADDR_JOB_STAGE, 257, OKAY, "JOB_STAGE 257");
    expect_refusal(5, "JOB_STAGE 257");
    csr_write(ADDR_JOB_STAGE, job_word(0, 3), OKAY, "JOB_STAGE");
    csr_write(ADDR_JOB_TAG, stopped_tag, OKAY, "JOB_TAG");
    expect_refusal(6, "JOB_TAG of the aborted job");

    // recovery
    run_case("rand0");
  endtask

  task automatic abort_job_body(input string name, input int wait_beats, input int ctrl, input bit stall, input string next_job, input string label);
    logic [31:0] status;
    int tag;
    int next_tag;
    int aborted_begin;
    int aborted_end;
    int saved_sink;
    bit ok;
    load_case(name);
    if (!case_ok) return;
    tag = new_tag();
    queue_in(0, tag);
    aborted_begin = job_src_begin;
    aborted_end = job_src_end;
    program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
    clear_flags();
    start_job(label, 1'b0);

    // queue the next job behind it
    load_case(next_job);
    if (!case_ok) return;
    next_tag = new_tag();
    queue_in(0, next_tag);
    ing_limit = aborted_end;
    load_case(name);
    arm_expect(0, tag);

    // wait for the chosen point
    if (wait_beats < 0) begin
      while (src_ptr - aborted_begin < -wait_beats) @(mon_done);
      if (rx_count != rx_ptr) fail($sformatf("%s: egress started before the ABORT point", label));
    end else begin
      while (rx_count - rx_ptr < wait_beats) @(mon_done);
    end
    if (stall) begin
      saved_sink = sink_mode;
      sink_mode = 3;
      core_wait(50);
    end
    csr_write(ADDR_CTRL, ctrl | (irq_en << 2), OKAY, {label, " ABORT"});
    if (stall) begin
      core_wait(40);
      sink_mode = saved_sink;
    end
    check_stopped(label, 7, 1'b1, ok);
    finish_stopped(label, 7, 0, 1'b1);
    if (ok) $display("case %s: code 7 at column %0d after %0d whole packets ok", label, stop_col, stop_whole);

    // the aborted tag is refused, the next job runs
    csr_write(ADDR_JOB_TAG, tag, OKAY, label);
    expect_refusal(6, {label, ": START with the aborted tag"});
    load_case(next_job);
    arm_expect(0, next_tag);
    job_src_begin = aborted_end;
    job_src_end = src_count;
    program_job(next_tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
    clear_flags();
    start_job({next_job, " after ABORT"}, 1'b0);
    check_complete({next_job, " after ABORT"}, ok);
    finish_done({next_job, " after ABORT"});
    if (ok) $display("case %s after ABORT: %0d packets ok (tag 0x%02h)", next_job, exp_pkts, next_tag);
  endtask

  task automatic test_abort();
    logic [31:0] status_before;
    logic [31:0] status_after;
    int taken;
    bit ok;
    int tag;
    int mark;
    desc_rate = 60;

    // ABORT while idle
    run_case("rand0");
    read_status(status_before);
    csr_write(ADDR_CTRL, 32'h2, OKAY, "ABORT while idle");
    cfg_wait(20);
    read_status(status_after);
    if (status_after !== status_before) fail($sformatf("ABORT while idle changed STATUS from 0x%08h to 0x%08h", status_before, status_after));
    check_idle_egress("ABORT while idle");
    $display("ABORT while idle: OKAY, no effect");

    // START with ABORT while idle
    load_case("rand1");
    if (case_ok) begin
      tag = new_tag();
      queue_in(0, tag);
      arm_expect(0, tag);
      program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
      clear_flags();
      ing_limit = src_ptr;
      taken = src_ptr;
      csr_write(ADDR_CTRL, 32'h3, OKAY, "START and ABORT while idle");
      cfg_wait(30);
      read_status(status_after);
      if (status_after[BUSY] || status_after[START_ERR] || status_after[ERROR] || src_ptr != taken)
        fail($sformatf("START with ABORT while idle started something: STATUS 0x%08h", status_after));
      check_idle_egress("START with ABORT while idle");
      start_job("rand1 after START+ABORT", 1'b0);
      check_complete("rand1 after START+ABORT", ok);
      finish_done("rand1 after START+ABORT");
      if (ok) $display("START with ABORT while idle: taken as ABORT; rand1 then %0d packets ok", exp_pkts);
    end

    // ABORT during a job
    mark = fail_count;
    abort_job("dense11", -60, 32'h2, 1'b0, "rand2", "dense11 aborted during ingress");
    abort_job("rand4", 40, 32'h2, 1'b0, "rand0", "rand4 aborted mid-packet");
    abort_job("rand5", 300, 32'h3, 1'b0, "rand1", "rand5 aborted by START+ABORT");
    abort_job("rand6", 200, 32'h2, 1'b1, "rand0", "rand6 aborted with the sink stalled");
    if (desc_lost != 0) fail("descriptors lost through ABORT");
    verdict("ABORT during ingress, mid-packet, by START with ABORT and with the sink stalled, next jobs match", mark, "");
  endtask

  // CLEAR against the DONE or ERROR event, swept over the event's cycle
  task automatic clear_race_body(input string name, input int flag, input int delay);
    int delta;
    int offset;
    int rise;
    int event_edge;
    int clear_edge;
    int start_cfg;
    int start_rises;
    int start_falls;
    int stays;
    int pulses;
    int tag;
    logic [31:0] status;
    logic [1:0] resp;
    int result;
    bit ok;
    load_case(name);
    if (!case_ok) return;
    set_irq_en(1);
    stays = 0;
    pulses = 0;
    delta = 0;

    // passes 0 and 1 calibrate, so that every swept job follows a job of the same case
    for (int pass = 0; pass < 10; pass++) begin
      offset = pass - 7;
      tag = new_tag();
      queue_in(0, tag);
      arm_expect(0, tag);
      program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
      clear_flags();
      cfg_wait(4);
      if (irq === 1'b1) fail($sformatf("%s race: irq high before the job", name));
      start_rises = irq_rises;
      start_falls = irq_falls;
      ing_hold_until = 32'h7FFF_FFFF;
      start_job($sformatf("%s race", name), 1'b1);
      start_cfg = wr_hs_cfg;
      ing_hold_until = wr_hs_core + delay;
      clear_edge = 0;
      if (pass < 2) begin
        while (irq_rises == start_rises && core_edges < wr_hs_core + job_budget) @(cfg_mon_done);
        delta = irq_rise_cfg - start_cfg;
      end else begin
        wait_cfg_edge(start_cfg + delta + offset - 1);
        axi_write(ADDR_CLEAR, 32'h16, 4'hF, 0, 0, 0, resp, result);
        clear_edge = wr_hs_cfg;
        if (result != 0 || resp !== OKAY) fail($sformatf("%s race: CLEAR did not answer OKAY", name));
      end
      if (flag == DONE) check_complete($sformatf("%s race", name), ok);
      else check_stopped($sformatf("%s race", name), exp_code, 1'b0, ok);
      cfg_wait(12);
      read_status(status);
      rise = irq_rises - start_rises;
      event_edge = irq_rise_cfg - start_cfg;
      if (pass < 2) begin
        if (rise != 1) fail($sformatf("%s race: irq rose %0d times in a calibration job", name, rise));
      end else begin
        if (rise == 0)
          fail($sformatf("%s race: CLEAR at clk_cfg edge %0d after START removed the event (irq expected %0d edges after START), the event must win",
                         name, clear_edge - start_cfg, delta));
        else if (rise > 1)
          fail($sformatf("%s race: irq rose %0d times, the event was seen more than once", name, rise));
        else if (event_edge != delta)
          $display("  %s race: irq rose %0d edges after START, calibrated %0d", name, event_edge, delta);
        if (irq_falls != start_falls) begin
          pulses++;
          if (status[flag]) fail($sformatf("%s race: irq fell but STATUS 0x%08h still shows the flag", name, status));
        end else if (rise == 1) begin
          stays++;
          if (!status[flag]) fail($sformatf("%s race: STATUS 0x%08h lost the flag while irq stayed high", name, status));
        end
      end
      if (flag == DONE) begin
        if (pass < 2 || status[DONE]) finish_done($sformatf("%s race", name));
        else ing_limit = src_ptr;
      end else begin
        if (pass < 2 || status[ERROR]) finish_stopped($sformatf("%s race", name), exp_code, exp_col, 1'b0);
        else begin
          ing_limit = src_ptr;
          stopped_tag = tag;
        end
      end
      clear_flags();
    end
    if (stays == 0 || pulses == 0)
      fail($sformatf("%s race: sweep did not bracket the event (%0d kept the flag, %0d cleared it)", name, stays, pulses));
    else
      $display("CLEAR race on %s: %0d offsets kept the flag, %0d cleared it after the event, none lost it", name, stays, pulses);
  endtask

  // CLEAR of START_ERR against the refused START that sets it
  // START and CLEAR share the one write channel and cannot act on the same edge, so the sweep
  // moves CLEAR from two idle clk_cfg cycles before the START, through back to back, to four after it.
  task automatic start_err_race_body();
    int start_rises;
    int start_falls;
    int rise;
    int stays;
    int pulses;
    logic [31:0] status;
    logic [1:0] resp;
    int result;
    set_irq_en(1);
    csr_write(ADDR_JOB_COLS, 0, OKAY, "JOB_COLS 0");
    stays = 0;
    pulses = 0;
    for (int offset = -3; offset <= 4; offset++) begin
      clear_flags();
      cfg_wait(4);
      if (irq === 1'b1) fail("START_ERR race: irq high before the refused START");
      start_rises = irq_rises;
      start_falls = irq_falls;

      // CLEAR before the START
      if (offset < 0) begin
        axi_write(ADDR_CLEAR, 32'h10, 4'hF, 0, 0, 0, resp, result);
        if (result != 0 || resp !== OKAY) fail("START_ERR race: CLEAR did not answer OKAY");
        cfg_wait(-offset - 1);
      end

      issue_start(1 | (irq_en << 2), 1'b1, resp);
      if (resp !== SLVERR) fail($sformatf("START_ERR race: START with JOB_COLS 0 answered %s, expected SLVERR", resp_name(resp)));

      // CLEAR after the START
      if (offset >= 0) begin
        cfg_wait(offset);
        axi_write(ADDR_CLEAR, 32'h10, 4'hF, 0, 0, 0, resp, result);
        if (result != 0 || resp !== OKAY) fail("START_ERR race: CLEAR did not answer OKAY");
      end

      // Check that irq rose once and agrees with STATUS
      cfg_wait(8);
      read_status(status);
      rise = irq_rises - start_rises;
      if (rise != 1)
        fail($sformatf("START_ERR race: irq rose %0d times with CLEAR %0d clk_cfg cycles from the refused START, expected once", rise, offset));
      if (irq_falls != start_falls) begin
        pulses++;
        if (status[START_ERR]) fail($sformatf("START_ERR race: irq fell but STATUS 0x%08h still shows START_ERR", status));
      end else if (rise == 1) begin
        stays++;
        if (!status[START_ERR]) fail($sformatf("START_ERR race: STATUS 0x%08h lost START_ERR while irq stayed high", status));
      end
    end
    clear_flags();
    if (stays == 0 || pulses == 0)
      fail($sformatf("START_ERR race: sweep did not bracket the refusal (%0d kept the flag, %0d cleared it)", stays, pulses));
    else
      $display("CLEAR race on START_ERR: %0d offsets kept the flag, %0d cleared it after the refusal, none lost it", stays, pulses);
  endtask

  task automatic csr_job_checks_body(input int delay);
    logic [31:0] status;
    logic [31:0] value;
    logic [1:0] resp;
    int tag;
    int rises;
    int mark;
    bit ok;
    load_case("rand1");
    if (!case_ok) return;
    set_irq_en(1);
    tag = new_tag();
    queue_in(0, tag);
    arm_expect(0, tag);
    program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
    clear_flags();
    ing_hold_until = 32'h7FFF_FFFF;
    start_job("rand1 CSR job", 1'b1);
    ing_hold_until = wr_hs_core + delay;
    read_status(status);
    if (!status[BUSY]) fail($sformatf("BUSY not set after START: STATUS 0x%08h", status));

    // job registers locked while BUSY
    csr_write(ADDR_JOB_TAG, tag ^ 8'h5A, SLVERR, "JOB_TAG write while BUSY");
    csr_write(ADDR_JOB_COLS, 1, SLVERR, "JOB_COLS write while BUSY");
    csr_write(ADDR_JOB_LIVE, 1, SLVERR, "JOB_LIVE write while BUSY");
    csr_write(ADDR_JOB_STAGE, 1, SLVERR, "JOB_STAGE write while BUSY");
    expect_reg(ADDR_JOB_TAG, tag, 32'hFFFF_FFFF, "JOB_TAG kept while BUSY");
    expect_reg(ADDR_JOB_COLS, job_word(0, 1), 32'hFFFF_FFFF, "JOB_COLS kept while BUSY");
    expect_reg(ADDR_JOB_LIVE, job_word(0, 2), 32'hFFFF_FFFF, "JOB_LIVE kept while BUSY");
    expect_reg(ADDR_JOB_STAGE, job_word(0, 3), 32'hFFFF_FFFF, "JOB_STAGE kept while BUSY");
    expect_refusal(2, "START while BUSY");
    check_complete("rand1 CSR job", ok);
    finish_done("rand1 CSR job");

    // DONE, irq and CLEAR
    csr_write(ADDR_CLEAR, 32'h4, OKAY, "CLEAR ERROR only");
    read_status(status);
    if (!status[DONE]) fail("CLEAR of ERROR also cleared DONE");
    csr_write(ADDR_CLEAR, 32'hFFFF_FFE9, OKAY, "CLEAR of unused bits");
    read_status(status);
    if (!status[DONE]) fail("CLEAR of unused bits cleared DONE");
    set_irq_en(0);
    cfg_wait(2);
    if (irq === 1'b1) fail("irq high with DONE set and IRQ_EN clear");
    set_irq_en(1);
    cfg_wait(2);
    if (irq !== 1'b1) fail("irq low with DONE and IRQ_EN set");
    csr_write(ADDR_CLEAR, 32'h2, OKAY, "CLEAR DONE");
    cfg_wait(2);
    if (irq === 1'b1) fail("irq high after CLEAR of DONE");
    read_status(status);
    if (status[DONE]) fail("DONE not cleared by CLEAR");
    if (ok) $display("CSR job: BUSY, SLVERR on job registers, START refusal while BUSY, DONE, CLEAR and irq ok");

    // ERROR, irq and CLEAR
    load_case("err_zero_sub");
    if (!case_ok) return;
    run_job(0, new_tag(), "err_zero_sub CSR job");
    csr_write(ADDR_CLEAR, 32'h2, OKAY, "CLEAR DONE only");
    read_status(status);
    if (!status[ERROR]) fail("CLEAR of DONE also cleared ERROR");
    csr_write(ADDR_CLEAR, 32'h4, OKAY, "CLEAR ERROR");
    cfg_wait(2);
    if (irq === 1'b1) fail("irq high after CLEAR of ERROR");
    read_status(status);
    if (status[ERROR]) fail("ERROR not cleared by CLEAR");

    // START_ERR, irq and CLEAR
    mark = fail_count;
    csr_write(ADDR_JOB_COLS, 0, OKAY, "JOB_COLS 0");
    set_irq_en(0);
    rises = irq_rises;
    expect_refusal(3, "START with IRQ_EN clear");
    if (irq_rises != rises) fail("irq rose after a refused START with IRQ_EN clear");
    issue_start(1, 1'b0, resp);
    if (resp !== SLVERR) fail($sformatf("START with JOB_COLS 0 answered %s, expected SLVERR", resp_name(resp)));
    cfg_wait(2);
    if (irq === 1'b1) fail("irq high with START_ERR set and IRQ_EN clear");
    set_irq_en(1);
    cfg_wait(2);
    if (irq !== 1'b1) fail("irq low with START_ERR and IRQ_EN set");
    csr_write(ADDR_CLEAR, 32'hFFFF_FFEF, OKAY, "CLEAR of every bit but START_ERR");
    cfg_wait(2);
    if (irq !== 1'b1) fail("irq fell with a CLEAR that leaves START_ERR set");
    read_status(status);
    if (!status[START_ERR]) fail("CLEAR without bit 4 cleared START_ERR");
    csr_write(ADDR_CLEAR, 32'h10, OKAY, "CLEAR START_ERR");
    cfg_wait(2);
    if (irq === 1'b1) fail("irq high after CLEAR of START_ERR");
    rises = irq_rises;
    expect_refusal(3, "START with IRQ_EN set");
    if (irq_rises != rises + 1) fail($sformatf("irq rose %0d times for one refused START with IRQ_EN set", irq_rises - rises));

    // START_ERR with DONE, cleared in either order
    load_case("rand0");
    if (!case_ok) return;
    run_job(0, new_tag(), "rand0 CSR job");
    csr_write(ADDR_JOB_COLS, 0, OKAY, "JOB_COLS 0");
    expect_refusal(3, "START with DONE set");
    issue_start(1 | (irq_en << 2), 1'b0, resp);
    if (resp !== SLVERR) fail($sformatf("START with JOB_COLS 0 and DONE set answered %s, expected SLVERR", resp_name(resp)));
    csr_write(ADDR_CLEAR, 32'h2, OKAY, "CLEAR DONE with START_ERR set");
    cfg_wait(2);
    if (irq !== 1'b1) fail("irq fell with CLEAR of DONE while START_ERR is set");
    csr_write(ADDR_CLEAR, 32'h10, OKAY, "CLEAR START_ERR after DONE");
    cfg_wait(2);
    if (irq === 1'b1) fail("irq high after CLEAR of DONE and then START_ERR");
    read_status(status);
    if (status[DONE] || status[START_ERR]) fail($sformatf("STATUS 0x%08h after CLEAR of DONE and START_ERR", status));
    verdict("CSR job: START_ERR raises irq only with IRQ_EN, CLEAR bit 4 drops it, DONE and START_ERR each hold it", mark, "");
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status;
    logic [1:0] resp;
    int result;
    logic [11:0] unused [0:7];

    // reset values
    expect_reg(ADDR_ID, 32'h4C44_4C03, 32'hFFFF_FFFF, "ID");
    check_reset_values("power-on");
    expect_reg(ADDR_COLS_DONE, 32'h0, 32'hFFFF_FFFF, "COLS_DONE reset value");
    expect_reg(ADDR_ERR_COL, 32'h0, 32'hFFFF_FFFF, "ERR_COL reset value");
    expect_reg(ADDR_LIMITS, 32'h0100_0055, 32'hFFFF_FFFF, "LIMITS");
    csr_read(ADDR_CLEAR, value, OKAY, "CLEAR read");

    // addresses not listed
    unused[0] = 12'h02C;
    unused[1] = 12'h030;
    unused[2] = 12'h03C;
    unused[3] = 12'h040;
    unused[4] = 12'h100;
    unused[5] = 12'h400;
    unused[6] = 12'h800;
    unused[7] = 12'hFFC;
    for (int i = 0; i < 8; i++) begin
      csr_read(unused[i], value, DECERR, $sformatf("read of unused 0x%03h", unused[i]));
      if (value !== 32'h0) fail($sformatf("read of unused 0x%03h returned 0x%08h", unused[i], value));
      csr_write(unused[i], 32'hFFFF_FFFF, DECERR, $sformatf("write to unused 0x%03h", unused[i]));
    end
    check_reset_values("after DECERR writes");

    // field widths and strobes
    csr_write(ADDR_JOB_TAG, 32'hFFFF_FFFF, OKAY, "JOB_TAG");
    expect_reg(ADDR_JOB_TAG, 32'hFF, 32'hFFFF_FFFF, "JOB_TAG width");
    csr_write(ADDR_JOB_COLS, 32'hFFFF_FFFF, OKAY, "JOB_COLS");
    expect_reg(ADDR_JOB_COLS, 32'h1FF, 32'hFFFF_FFFF, "JOB_COLS width");
    csr_write(ADDR_JOB_LIVE, 32'hFFFF_FFFF, OKAY, "JOB_LIVE");
    expect_reg(ADDR_JOB_LIVE, 32'hFF, 32'hFFFF_FFFF, "JOB_LIVE width");
    csr_write(ADDR_JOB_STAGE, 32'hFFFF_FFFF, OKAY, "JOB_STAGE");
    expect_reg(ADDR_JOB_STAGE, 32'h1FF, 32'hFFFF_FFFF, "JOB_STAGE width");
    csr_write(ADDR_CTRL, 32'hFFFF_FFFC, OKAY, "CTRL");
    expect_reg(ADDR_CTRL, 32'h4, 32'hFFFF_FFFF, "CTRL reads IRQ_EN only");
    csr_write(ADDR_CTRL, 32'h0, OKAY, "CTRL");
    expect_reg(ADDR_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL cleared");
    axi_write(ADDR_JOB_COLS, 32'h155, 4'b0001, 0, 0, 0, resp, result);
    if (result != 0 || resp !== OKAY) fail("JOB_COLS write with one strobe not OKAY");
    expect_reg(ADDR_JOB_COLS, 32'h155, 32'hFFFF_FFFF, "JOB_COLS written whole with one strobe");
    axi_write(ADDR_JOB_STAGE, 32'h1A5, 4'b0000, 1, 1, 1, resp, result);
    if (result != 0 || resp !== OKAY) fail("JOB_STAGE write with no strobe not OKAY");
    expect_reg(ADDR_JOB_STAGE, 32'h1A5, 32'hFFFF_FFFF, "JOB_STAGE written whole with no strobe");

    // read-only registers
    read_status(status);
    axi_write(ADDR_ID, 32'h0, 4'hF, 0, 0, 0, resp, result);
    if (resp === DECERR) fail("write to ID answered DECERR");
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, 2, 0, 0, resp, result);
    if (resp === DECERR) fail("write to STATUS answered DECERR");
    axi_write(ADDR_COLS_DONE, 32'hFFFF_FFFF, 4'hF, 1, 2, 0, resp, result);
    if (resp === DECERR) fail("write to COLS_DONE answered DECERR");
    axi_write(ADDR_ERR_COL, 32'hFFFF_FFFF, 4'hF, 0, 0, 2, resp, result);
    if (resp === DECERR) fail("write to ERR_COL answered DECERR");
    axi_write(ADDR_LIMITS, 32'h0, 4'hF, 0, 0, 0, resp, result);
    if (resp === DECERR) fail("write to LIMITS answered DECERR");
    expect_reg(ADDR_ID, 32'h4C44_4C03, 32'hFFFF_FFFF, "ID after a write");
    expect_reg(ADDR_STATUS, status, 32'hFFFF_FFFF, "STATUS after a write");
    expect_reg(ADDR_COLS_DONE, 32'h0, 32'hFFFF_FFFF, "COLS_DONE after a write");
    expect_reg(ADDR_ERR_COL, 32'h0, 32'hFFFF_FFFF, "ERR_COL after a write");
    expect_reg(ADDR_LIMITS, 32'h0100_0055, 32'hFFFF_FFFF, "LIMITS after a write");

    // read and write in one cycle
    csr_write(ADDR_JOB_TAG, 32'h5A, OKAY, "JOB_TAG");
    fork
      axi_write(ADDR_JOB_TAG, 32'hA5, 4'hF, 0, 0, 0, fork_wresp, fork_wres);
      axi_read(ADDR_JOB_TAG, 0, fork_rdata, fork_rresp, fork_rres);
    join
    if (fork_wres != 0 || fork_wresp !== OKAY || fork_rres != 0 || fork_rresp !== OKAY) fail("read and write in one cycle not both OKAY");
    else if (fork_rdata !== 32'h5A) fail($sformatf("read together with a write returned 0x%08h, expected the value before the write (0x5A)", fork_rdata));
    expect_reg(ADDR_JOB_TAG, 32'hA5, 32'hFFFF_FFFF, "JOB_TAG after the paired write");
    fork
      axi_write(ADDR_JOB_LIVE, 32'h33, 4'hF, 0, 0, 1, fork_wresp, fork_wres);
      axi_read(ADDR_ID, 1, fork_rdata, fork_rresp, fork_rres);
    join
    if (fork_wres != 0 || fork_wresp !== OKAY || fork_rres != 0 || fork_rresp !== OKAY || fork_rdata !== 32'h4C44_4C03)
      fail("ID read together with a JOB_LIVE write failed");
    expect_reg(ADDR_JOB_LIVE, 32'h33, 32'hFFFF_FFFF, "JOB_LIVE after the paired write");
  endtask

  task automatic realign_cfg();
    @(negedge clk_cfg);
    cfg_phase = cfg_phase ^ 1;
    cfg_wait(2);
    $display("clk_cfg now rises on %s clk_core edges", phase_name());
  endtask

  task automatic test_csr();
    int mark;
    desc_rate = 10;
    mark = fail_count;
    test_registers();
    verdict("registers: reset values, DECERR, field widths, strobes, read-only writes and paired accesses", mark, "");
    mark = fail_count;
    for (int pass = 0; pass < 2; pass++) begin
      csr_job_checks(8 + pass);
      clear_race("rand0", DONE, 8 + pass);
      clear_race("err_zero_sub", ERROR, 8 + pass);
      start_err_race();
      abort_job("rand4", 30 + pass, 32'h2, 1'b0, "rand0", $sformatf("rand4 aborted in phase %0d", pass));
      if (pass == 0) realign_cfg();
    end
    verdict("R3 START, ABORT and CLEAR in both phases act once, DONE, ERROR and irq seen once", mark, "");
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [1:0] resp;
    int result;
    int tag;
    int mark;
    int refusal_mark;
    bit ok;
    desc_rate = 40;

    // core reset during ingress, with START during the reset
    mark = fail_count;
    load_case("dense11");
    if (case_ok) begin
      tag = new_tag();
      queue_in(0, tag);
      arm_expect(0, tag);
      program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
      clear_flags();
      start_job("dense11 core reset", 1'b0);
      while (src_ptr - job_src_begin < 120) @(mon_done);
      hold_core_reset(1'b1);
      wait_flag(CORE_RESET, "core reset during ingress", status);
      if (status[BUSY]) fail("BUSY still set during a core reset");
      refusal_mark = fail_count;
      csr_write(ADDR_JOB_COLS, 3, SLVERR, "JOB_COLS write during core reset");
      expect_refusal(1, "START during core reset");
      read_status(status);
      if (!status[CORE_RESET]) fail("CORE_RESET not shown during the core reset");
      verdict("R7 START during core reset answers SLVERR with CORE_RESET shown", refusal_mark, "");
      hold_core_reset(1'b0);
      csr_read(ADDR_STATUS, status, OKAY, "STATUS read in the first cycle after the core reset");
      check_until_reset("dense11 core reset", ok);
      wait_core_out_of_reset("dense11 core reset");
      stopped_tag = tag;
      expect_refusal(6, "START with the tag of the reset job");
      $display("  %0d beats taken and %0d sent before the reset", src_ptr - job_src_begin, prefix_beats);
      run_case("rand1");
    end
    verdict("R6 core reset mid-ingress, next job matches", mark, "");

    // core reset during egress, minimum length
    mark = fail_count;
    load_case("rand4");
    if (case_ok) begin
      tag = new_tag();
      queue_in(0, tag);
      arm_expect(0, tag);
      program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
      clear_flags();
      start_job("rand4 core reset", 1'b0);
      while (rx_count - rx_ptr < exp_pkt_start[3] + 4) @(mon_done);
      request_reset(CORE, 4);
      wait_reset_done();
      check_until_reset("rand4 core reset", ok);
      stopped_tag = tag;
      $display("  %0d beats sent before the reset status", prefix_beats);
      run_case("rand2");
    end
    verdict("R6 core reset mid-egress, next job matches", mark, "");

    // core reset with the egress stalled on a beat
    mark = fail_count;
    load_case("rand5");
    if (case_ok) begin
      tag = new_tag();
      queue_in(0, tag);
      arm_expect(0, tag);
      program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
      clear_flags();
      start_job("rand5 core reset", 1'b0);
      while (rx_count - rx_ptr < exp_pkt_start[2] + 2) @(mon_done);
      sink_mode = 3;
      core_wait(60);
      request_reset(CORE, 6);
      wait_reset_done();
      sink_mode = 0;
      check_until_reset("rand5 core reset", ok);
      stopped_tag = tag;
      $display("  %0d beats sent before the reset status", prefix_beats);
      run_case("rand0");
    end
    verdict("R6 core reset with the egress stalled on a beat, next job matches", mark, "");

    // configuration reset during AXI4-Lite transfers
    mark = fail_count;
    fork
      axi_write(ADDR_JOB_TAG, 32'h77, 4'hF, 0, 0, 100000, fork_wresp, fork_wres);
      begin
        cfg_wait(3);
        request_reset(CFG, 5);
      end
    join
    wait_reset_done();
    if (fork_wres != 1) fail("write with bready low was not cut by the configuration reset");
    fork
      axi_read(ADDR_ID, 0, fork_rdata, fork_rresp, fork_rres);
      axi_write(ADDR_JOB_COLS, 32'h5, 4'hF, 0, 0, 0, fork_wresp, fork_wres);
    join
    if (fork_rres != 0 || fork_rresp !== OKAY || fork_rdata !== 32'h4C44_4C03) fail("ID read in the first cycle after the configuration reset failed");
    if (fork_wres != 0 || fork_wresp !== OKAY) fail("write in the first cycle after the configuration reset failed");
    expect_reg(ADDR_JOB_TAG, 32'h0, 32'hFFFF_FFFF, "JOB_TAG after the configuration reset");
    expect_reg(ADDR_JOB_COLS, 32'h5, 32'hFFFF_FFFF, "JOB_COLS written in the first cycle");
    fork
      axi_read(ADDR_LIMITS, 100000, fork_rdata, fork_rresp, fork_rres);
      begin
        cfg_wait(4);
        request_reset(CFG, 4);
      end
    join
    wait_reset_done();
    if (fork_rres != 1) fail("read with rready low was not cut by the configuration reset");
    csr_read(ADDR_STATUS, status, OKAY, "STATUS read in the first cycle after the configuration reset");
    fork
      axi_write(ADDR_JOB_LIVE, 32'h44, 4'hF, 1, 100000, 0, fork_wresp, fork_wres);
      begin
        cfg_wait(4);
        request_reset(CFG, 4);
      end
    join
    wait_reset_done();
    if (fork_wres != 1) fail("write without data was not cut by the configuration reset");
    check_reset_values("after configuration resets");
    verdict("R7 configuration reset during AXI4-Lite transfers, access in the first cycle after", mark, "");

    // configuration reset during a job
    mark = fail_count;
    load_case("rand2");
    if (case_ok) begin
      set_irq_en(1);
      tag = new_tag();
      queue_in(0, tag);
      arm_expect(0, tag);
      program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
      clear_flags();
      start_job("rand2 configuration reset", 1'b0);
      while (rx_count - rx_ptr < exp_pkt_start[1] + 5) @(mon_done);
      request_reset(CFG, 4);
      wait_reset_done();
      irq_en = 0;
      csr_read(ADDR_STATUS, status, OKAY, "STATUS in the first cycle after the configuration reset");
      check_complete("rand2 configuration reset", ok);
      cfg_wait(20);
      read_status(status);
      if (status[DONE] || status[BUSY] || status[ERROR]) fail($sformatf("STATUS 0x%08h after a job that ran through a configuration reset, DONE must be lost", status));
      if (irq === 1'b1) fail("irq high after the configuration reset");
      if (src_ptr != job_src_end) fail("job did not take all its beats across the configuration reset");
      ing_limit = src_ptr;
      run_case("rand1");
    end
    verdict("R7 configuration reset during a job: the job completes, DONE is lost, next job matches", mark, "");

    // both resets during a job
    mark = fail_count;
    load_case("rand5");
    if (case_ok) begin
      tag = new_tag();
      queue_in(0, tag);
      arm_expect(0, tag);
      program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
      clear_flags();
      start_job("rand5 both resets", 1'b0);
      while (rx_count - rx_ptr < exp_pkt_start[1] + 7) @(mon_done);
      request_reset(BOTH, 5);
      wait_reset_done();
      csr_read(ADDR_ID, status, OKAY, "ID read in the first cycle after both resets");
      check_until_reset("rand5 both resets", ok);
      check_reset_values("after both resets");
      stopped_tag = tag;
      $display("  %0d beats sent before the reset status", prefix_beats);
      run_case("rand0");
    end
    verdict("R7 both resets during a job, next job matches", mark, "");
    $display("handshakes held low through %0d core and %0d configuration reset cycles", core_reset_cycles, cfg_reset_cycles);
  endtask

  // after a minimum-length reset, check the state and run the next job
  task automatic recover_body(input int kind, input int tag, input bit start_issued, input logic [1:0] start_resp, input string label);
    logic [31:0] status;
    bit ok;
    bit started;
    int next_job;
    csr_read(ADDR_STATUS, status, OKAY, {label, ": first access after the reset"});
    next_job = tag;
    if (kind != CORE) irq_en = 0;
    if (kind == CFG) begin
      core_wait(60);
      started = start_issued && src_ptr > job_src_begin;
      if (start_issued && start_resp === OKAY && !started) fail($sformatf("%s: START answered OKAY but the job did not start", label));
      if (started) begin
        check_complete(label, ok);
        cfg_wait(10);
        read_status(status);
        if (status[BUSY] || status[DONE]) fail($sformatf("%s: STATUS 0x%08h after the job, expected BUSY and DONE clear", label, status));
        ing_limit = src_ptr;
        last_tag = tag;
        run_job(0, new_tag(), {label, " next job"});
        return;
      end
      ing_limit = src_ptr;
    end else begin
      if (start_issued) check_until_reset(label, ok);
      else expect_reset_beat(label);
      wait_core_out_of_reset(label);
      read_status(status);
      if (status[BUSY]) fail($sformatf("%s: BUSY set after the reset", label));
      if (kind == BOTH) begin
        check_reset_values(label);
        next_job = new_tag();
      end else if (!start_issued) begin
        next_job = tag;
      end else if (start_resp === OKAY) begin
        csr_write(ADDR_JOB_TAG, tag, OKAY, label);
        stopped_tag = tag;
        expect_refusal(6, {label, ": tag of the stopped job"});
        next_job = new_tag();
      end else if (start_resp === SLVERR) begin
        if (status[15:12] != 1 || !status[START_ERR]) fail($sformatf("%s: START refused but STATUS 0x%08h", label, status));
      end else begin
        fail($sformatf("%s: START answered %s", label, resp_name(start_resp)));
        next_job = new_tag();
      end
    end

    // next job
    if (start_issued && next_job == tag) begin
      arm_expect(0, next_job);
      job_src_end = src_count;
    end else begin
      queue_in(0, next_job);
      arm_expect(0, next_job);
    end
    program_job(next_job, job_word(0, 1), job_word(0, 2), job_word(0, 3));
    clear_flags();
    start_job({label, " next job"}, 1'b0);
    check_complete({label, " next job"}, ok);
    finish_done({label, " next job"});
  endtask

  function automatic string kind_name(input int kind);
    if (kind == CORE) return "core";
    if (kind == CFG) return "configuration";
    return "both";
  endfunction

  task automatic test_minreset();
    logic [31:0] status;
    logic [1:0] resp;
    int result;
    int tag;
    int delta;
    int base;
    int outcome_done;
    int stride;
    int mark;
    string sweep;
    bit ok;
    desc_rate = 50;
    load_case("rand0");
    if (!case_ok) return;
    if (!$value$plusargs("sweep=%s", sweep)) sweep = "start";

    // minimum resets from random traffic
    for (int kind = CORE; kind <= BOTH && sweep == "start"; kind++) begin
      mark = fail_count;
      random_traffic(200, 1'b1);
      request_reset(kind, MIN_RESET);
      wait_reset_done();
      job_src_begin = src_count;
      recover(kind, new_tag(), 1'b0, OKAY, $sformatf("R8 %s reset from random traffic", kind_name(kind)));
      verdict($sformatf("R8 minimum %s reset from random traffic, next job matches", kind_name(kind)), mark, "");
    end

    // resets in each cycle of a START write
    for (int kind = CORE; kind <= BOTH && sweep == "start"; kind++) begin
      mark = fail_count;
      stride = kind == CORE ? 1 : 2;
      for (int offset = 0; offset < 8; offset += stride) begin
        tag = new_tag();
        queue_in(0, tag);
        arm_expect(0, tag);
        program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
        clear_flags();
        check_idle_egress("R8 START sweep");
        ing_limit = job_src_end;
        fork
          begin
            axi_write(ADDR_CTRL, 1 | (irq_en << 2), 4'hF, 0, 0, 0, fork_wresp, fork_wres);
            if (fork_wres != 0) fork_wresp = 2'bxx;
          end
          begin
            repeat (offset) @(drive_done);
            request_reset(kind, MIN_RESET);
          end
        join
        wait_reset_done();
        recover(kind, tag, 1'b1, fork_wresp, $sformatf("R8 %s reset %0d cycles into START", kind_name(kind), offset));
      end
      verdict($sformatf("R8 minimum %s reset in each cycle of a START write, next job matches", kind_name(kind)), mark, "");
    end

    // resets in each cycle around the DONE event
    if (sweep != "done") return;
    set_irq_en(1);
    tag = new_tag();
    queue_in(0, tag);
    arm_expect(0, tag);
    program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
    clear_flags();
    base = irq_rises;
    start_job("R8 calibration", 1'b1);
    check_complete("R8 calibration", ok);
    while (irq_rises == base) @(cfg_mon_done);
    delta = 2 * (irq_rise_cfg - wr_hs_cfg);
    finish_done("R8 calibration");
    for (int kind = CORE; kind <= BOTH; kind++) begin
      mark = fail_count;
      stride = kind == CORE ? 1 : 2;
      outcome_done = 0;
      for (int offset = delta - 11; offset <= delta - 2; offset += stride) begin
        set_irq_en(1);
        tag = new_tag();
        queue_in(0, tag);
        arm_expect(0, tag);
        program_job(tag, job_word(0, 1), job_word(0, 2), job_word(0, 3));
        clear_flags();
        start_job("R8 DONE sweep", 1'b1);
        while (core_edges < wr_hs_core + offset - 1) @(drive_done);
        request_reset(kind, MIN_RESET);
        wait_reset_done();
        csr_read(ADDR_STATUS, status, OKAY, "first access after the reset");
        if (kind != CORE) irq_en = 0;
        if (kind == CFG) begin
          check_complete("R8 DONE sweep", ok);
          cfg_wait(10);
          read_status(status);
          if (status[BUSY]) fail("R8 DONE sweep: BUSY set after the configuration reset");
          if (status[DONE]) outcome_done++;
          ing_limit = src_ptr;
        end else begin
          check_until_reset("R8 DONE sweep", ok);
          wait_core_out_of_reset("R8 DONE sweep");
          read_status(status);
          if (status[BUSY]) fail("R8 DONE sweep: BUSY set after the reset");
          if (status[DONE] && prefix_beats != exp_n)
            fail($sformatf("R8 DONE sweep: DONE set but only %0d of %0d beats were sent", prefix_beats, exp_n));
          if (kind == CORE) begin
            ing_limit = src_ptr;
            queue_in(0, tag);
            arm_expect(0, tag);
            csr_write(ADDR_CLEAR, 32'h16, OKAY, "CLEAR");
            if (status[DONE]) begin
              outcome_done++;
              start_job("R8 DONE sweep, same tag after DONE", 1'b0);
              check_complete("R8 DONE sweep, same tag after DONE", ok);
              finish_done("R8 DONE sweep, same tag after DONE");
            end else begin
              stopped_tag = tag;
              expect_refusal(6, "R8 DONE sweep: tag of the job stopped by the reset");
              last_tag = tag;
              run_job(0, new_tag(), "R8 DONE sweep next job");
            end
            clear_flags();
            continue;
          end
          if (status[DONE]) outcome_done++;
          ing_limit = src_ptr;
          check_reset_values("R8 DONE sweep");
        end
        last_tag = tag;
        run_job(0, new_tag(), "R8 DONE sweep next job");
      end
      verdict($sformatf("R8 minimum %s reset in each cycle around the DONE event, next job matches", kind_name(kind)), mark,
              $sformatf(" (DONE kept at %0d of the offsets)", outcome_done));
    end
    $display("R8 handshakes held low through %0d core and %0d configuration reset cycles", core_reset_cycles, cfg_reset_cycles);
  endtask

  // first value beat of a column's packet in a queued job, -1 if there is none
  function automatic int value_beat(input int first, input int last, input int column);
    int index;
    logic [64:0] header;
    index = first + 1;
    while (index < last) begin
      header = src_mem[index];
      if (header[64] || header[63:56] != 8'hC0) return -1;
      if (header[7:0] == column[7:0]) begin
        index += 2 + (int'(header[47:40]) + 1) / 2;
        if (index < last && src_mem[index - 1][63:56] == 8'hB0 && !src_mem[index][64]) return index;
        return -1;
      end
      while (index < last && !src_mem[index][64]) index++;
      index++;
    end
    return -1;
  endfunction

  // Start each part from both resets with the source emptied, as a source restarting with the
  // block would be. A part that fails then leaves no beats or busy job for the next one.
  task automatic fresh_start(input string label);
    check_idle_egress(label);
    request_reset(BOTH, MIN_RESET);
    do @(drive_done);
    while (rst_core_n !== 1'b0);
    src_ptr = src_count;
    ing_presenting = 1'b0;
    s_axis_tvalid = 1'b0;
    ing_limit = src_count;
    ing_hold_until = 0;
    wait_reset_done();
    expect_reset_beat(label);
    wait_core_out_of_reset(label);
    check_reset_values(label);
    stopped_tag = -1;
  endtask

  // stop the running job while its source presents nothing
  task automatic stop_unseen(input int kind, input string label);
    logic [31:0] status;
    bit ok;
    cfg_wait(8);
    if (kind == BY_RESET) begin
      request_reset(CORE, MIN_RESET);
      wait_reset_done();
      expect_reset_beat(label);
      wait_core_out_of_reset(label);
      ing_limit = src_ptr;
      read_status(status);
      if (status[BUSY] || status[ERROR]) fail($sformatf("%s: STATUS 0x%08h after the core reset, expected BUSY and ERROR clear", label, status));
      stopped_tag = exp_tag;
    end else begin
      csr_write(ADDR_CTRL, 32'h2 | (irq_en << 2), OKAY, {label, " ABORT"});
      check_stopped(label, 7, 1'b1, ok);
      finish_stopped(label, 7, 0, 1'b1);
    end
  endtask

  // job A stopped with a look-alike of job B's start beat inside a later packet
  task automatic lookalike_body(input int kind, input string label);
    logic [31:0] status;
    string job_a;
    int first;
    int last;
    int look;
    int column;
    int stop_ptr;
    bit ok;
    fresh_start(label);
    set_irq_en(1);
    job_a = {label, ", job A"};

    // Queue A with the look-alike as the first value beat of column 4, or of column 5 in the
    // error case, whose ingress goes on staging until the stop and takes columns 0 to 3 first.
    if (kind == BY_ERROR) load_case("err_huge");
    else load_case("seq_ok");
    if (!case_ok) return;
    queue_in(0, 8'h15);
    first = job_src_begin;
    last = job_src_end;
    column = kind == BY_ERROR ? 5 : 4;
    look = value_beat(first, last, column);
    if (look < 0) begin
      fail($sformatf("%s: no value beat with tlast low in column %0d of %s", label, column, case_name));
      return;
    end
    src_mem[look] = {1'b0, 64'h5354_2A00_0000_0000};
    arm_expect(0, 8'h15);
    program_job(8'h15, job_word(0, 1), job_word(0, 2), job_word(0, 3));
    clear_flags();
    start_job(job_a, 1'b0);

    // stop A, inside column 1 unless its own error stops it
    if (kind == BY_ERROR) begin
      check_stopped(job_a, exp_code, 1'b0, ok);
      finish_stopped(job_a, exp_code, exp_col, 1'b0);
    end else begin
      while (src_ptr - first < 70) @(mon_done);
      if (kind == BY_ABORT) begin
        csr_write(ADDR_CTRL, 32'h2 | (irq_en << 2), OKAY, {label, ", ABORT"});
        check_stopped(job_a, 7, 1'b1, ok);
        finish_stopped(job_a, 7, 0, 1'b1);
      end else begin
        request_reset(CORE, MIN_RESET);
        wait_reset_done();
        check_until_reset(job_a, ok);
        wait_core_out_of_reset(job_a);
        ing_limit = src_ptr;
        read_status(status);
        if (status[BUSY] || status[ERROR]) fail($sformatf("%s: STATUS 0x%08h after the core reset, expected BUSY and ERROR clear", job_a, status));
        stopped_tag = 8'h15;
      end
    end
    stop_ptr = src_ptr;
    if (stop_ptr > look) fail($sformatf("%s: the look-alike (beat %0d of job A) was taken before A stopped", label, look - first));
    $display("  %s: job A stopped after %0d of its %0d beats, the look-alike at beat %0d still queued",
             label, stop_ptr - first, last - first, look - first);
    csr_write(ADDR_JOB_TAG, 8'h15, OKAY, label);
    expect_refusal(6, {label, ": START with job A's tag 0x15"});

    // queue B behind the rest of A
    load_case("edge_cancel");
    if (!case_ok) return;
    run_job(0, 8'h2A, {label, ", job B"});
    if (src_ptr == job_src_end)
      $display("  %s: %0d beats of job A dropped before job B's start beat", label, last - stop_ptr);
  endtask

  // two stopped streams waiting, both tags refused until a later start beat is taken
  task automatic stale_tags_body(input int kind, input string label);
    string job_a;
    string job_b;
    int first;
    int a_end;
    bit ok;
    fresh_start(label);
    set_irq_en(1);
    job_a = {label, ", job A"};
    job_b = {label, ", job B"};

    // stop A by an error after its start beat, or before any beat is presented
    a_end = 0;
    if (kind == BY_ERROR) begin
      load_case("err_zero");
      if (!case_ok) return;
      queue_in(0, 8'h31);
      a_end = job_src_end;
      arm_expect(0, 8'h31);
      program_job(8'h31, job_word(0, 1), job_word(0, 2), job_word(0, 3));
      clear_flags();
      start_job(job_a, 1'b0);
      check_stopped(job_a, exp_code, 1'b0, ok);
      ing_hold_until = 32'h7FFF_FFFF;
      finish_stopped(job_a, exp_code, exp_col, 1'b0);
    end else begin
      ing_hold_until = 32'h7FFF_FFFF;
      load_case("edge_pivot");
      if (!case_ok) return;
      queue_in(0, 8'h31);
      arm_expect(0, 8'h31);
      program_job(8'h31, job_word(0, 1), job_word(0, 2), job_word(0, 3));
      clear_flags();
      start_job(job_a, 1'b0);
      stop_unseen(kind, job_a);
    end

    // stop B before any beat of it is presented
    load_case("rand0");
    if (!case_ok) return;
    queue_in(0, 8'h32);
    first = job_src_begin;
    arm_expect(0, 8'h32);
    program_job(8'h32, job_word(0, 1), job_word(0, 2), job_word(0, 3));
    clear_flags();
    start_job(job_b, 1'b0);
    stop_unseen(kind == BY_RESET ? BY_RESET : BY_ABORT, job_b);
    if (src_ptr > first) fail($sformatf("%s: %0d beats of job B taken while its source presented none", label, src_ptr - first));
    if (kind == BY_ERROR && src_ptr >= a_end) fail($sformatf("%s: job A's stream was taken whole, so only one stopped stream waits", label));

    // check that both tags are refused
    csr_write(ADDR_JOB_TAG, 8'h31, OKAY, label);
    expect_refusal(6, {label, ": START with job A's tag 0x31"});
    csr_write(ADDR_JOB_TAG, 8'h32, OKAY, label);
    expect_refusal(6, {label, ": START with job B's tag 0x32"});

    // run D with a new tag while the source presents every stream at full rate
    load_case("rand1");
    if (!case_ok) return;
    ing_hold_until = 0;
    run_job(0, 8'h33, {label, ", job D"});

    // reuse A's tag, which D's start beat has freed
    load_case("edge_pivot");
    if (!case_ok) return;
    run_job(0, 8'h31, {label, ", tag 0x31 after job D"});
  endtask

  // a configuration reset empties the record of stopped tags
  task automatic cfg_reset_record(input string label);
    string job_a;
    int first;
    bit ok;
    fresh_start(label);
    set_irq_en(1);
    job_a = {label, ", job A"};

    // abort A inside column 1
    load_case("rand1");
    if (!case_ok) return;
    queue_in(0, 8'h15);
    first = job_src_begin;
    arm_expect(0, 8'h15);
    program_job(8'h15, job_word(0, 1), job_word(0, 2), job_word(0, 3));
    clear_flags();
    start_job(job_a, 1'b0);
    while (src_ptr - first < 60) @(mon_done);
    csr_write(ADDR_CTRL, 32'h2 | (irq_en << 2), OKAY, {label, ", ABORT"});
    check_stopped(job_a, 7, 1'b1, ok);
    finish_stopped(job_a, 7, 0, 1'b1);
    csr_write(ADDR_JOB_TAG, 8'h15, OKAY, label);
    expect_refusal(6, {label, ": START with job A's tag before the reset"});

    // reset the configuration domain, then run A's tag on a new stream
    request_reset(CFG, MIN_RESET);
    wait_reset_done();
    check_reset_values(label);
    set_irq_en(1);
    load_case("rand0");
    if (!case_ok) return;
    run_job(0, 8'h15, {label, ", tag 0x15 after the reset"});
  endtask

  function automatic string stopped_part(input int part);
    case (part)
      1: return "look-alike start beat after ABORT";
      2: return "look-alike start beat after an error stop";
      3: return "look-alike start beat after a core reset";
      4: return "two aborted streams waiting";
      5: return "an error stop and an aborted stream waiting";
      6: return "two streams stopped by core resets waiting";
      7: return "stopped tag after a configuration reset";
      default: return "";
    endcase
  endfunction

  task automatic test_stopped();
    int part;
    int mark;
    if (!$value$plusargs("part=%d", part)) part = 0;
    if (part < 0 || part > 7) begin
      fail($sformatf("stopped: no part %0d", part));
      return;
    end
    desc_rate = 30;
    for (int step = 1; step <= 7; step++) begin
      if (part != 0 && step != part) continue;
      mark = fail_count;
      $display("part %0d: %s", step, stopped_part(step));
      case (step)
        1: lookalike(BY_ABORT, stopped_part(step));
        2: lookalike(BY_ERROR, stopped_part(step));
        3: lookalike(BY_RESET, stopped_part(step));
        4: stale_tags(BY_ABORT, stopped_part(step));
        5: stale_tags(BY_ERROR, stopped_part(step));
        6: stale_tags(BY_RESET, stopped_part(step));
        default: cfg_reset_record(stopped_part(step));
      endcase
      verdict($sformatf("part %0d, %s", step, stopped_part(step)), mark, "");
    end
  endtask

  task automatic test_desc();
    int lost;
    int checked;
    int mark;
    logic [31:0] status;
    bit ok;
    int tag;

    // rates
    desc_rate = 100;
    core_wait(500);
    desc_rate = 50;
    core_wait(500);
    desc_rate = 5;
    core_wait(500);
    $display("descriptor rates: %0d descriptors checked at latency two", desc_checked);

    // through ABORT
    mark = fail_count;
    desc_rate = 100;
    lost = desc_lost;
    abort_job("rand4", 60, 32'h2, 1'b0, "rand1", "rand4 aborted with descriptors");
    if (desc_lost != lost) fail("descriptors lost through ABORT");
    verdict("R9 descriptors through ABORT, none lost", mark, "");

    // through a core reset
    mark = fail_count;
    lost = desc_lost;
    checked = desc_checked;
    request_reset(CORE, 4);
    wait_reset_done();
    core_wait(10);
    expect_reset_beat("descriptor core reset");
    if (desc_lost - lost > 2) fail($sformatf("%0d descriptors lost at a core reset, at most two are in flight", desc_lost - lost));
    verdict("R9 descriptors through a core reset", mark, $sformatf(", %0d of the two in flight lost", desc_lost - lost));
    request_reset(CORE, 9);
    wait_reset_done();
    core_wait(10);
    expect_reset_beat("descriptor core reset");
    desc_rate = 30;
    run_case("rand0");
    verdict("R9 descriptor latency exactly two cycles, data held while valid is low", 0, $sformatf(", %0d checked", desc_checked));
  endtask

  // main sequence
  initial begin
    logic [31:0] status;
    core_hold = 1'b1;
    cfg_hold = 1'b1;
    #1;
    $display("ldl_tb: test %s, seed %0d, clk_core period %0.3f ns, clk_cfg on %s edges", test_name, seed, period_ns, phase_name());

    // power-on reset
    cfg_wait(3);
    mon_on = 1'b1;
    cfg_wait(5);
    @(posedge clk_cfg);
    reset_kind = BOTH;
    reset_length = 2;
    core_hold = 1'b0;
    cfg_hold = 1'b0;
    wait_reset_done();
    expect_reset_beat("power-on reset");
    wait_core_out_of_reset("power-on reset");
    read_status(status);
    lanes = status[19:16];
    if (lanes < 2 || lanes > 4 || 36 % lanes != 0) fail($sformatf("STATUS LANES field %0d", lanes));

    if (test_name == "workload") test_workload();
    else if (test_name == "random") test_random();
    else if (test_name == "stall") test_stall();
    else if (test_name == "cases") test_cases();
    else if (test_name == "errors") test_errors();
    else if (test_name == "abort") test_abort();
    else if (test_name == "csr") test_csr();
    else if (test_name == "resets") test_resets();
    else if (test_name == "minreset") test_minreset();
    else if (test_name == "desc") test_desc();
    else if (test_name == "stopped") test_stopped();
    else if (test_name == "case") test_one_case();
    else fail({"unknown test ", test_name});

    // quiet end
    cfg_wait(20);
    check_idle_egress("end of test");
    $display("test %s: %0d clk_core cycles, %0d descriptors checked", test_name, core_edges, desc_checked);
    if (fail_count == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d failed checks", fail_count);
    $finish;
  end

endmodule
