// Reset from an unknown state
`timescale 1ns/1ps

module reset_tb;

  localparam realtime PERIOD = 1.072;
  localparam int PRE_CYCLES = 8;
  localparam int CORE_RESET_CYCLES = 4;
  localparam int CFG_RESET_CYCLES = 4;
  localparam int SYNC_STAGES = 2;
  localparam int BEAT_TIMEOUT = 200;
  localparam int AXI_TIMEOUT = 50;
  localparam int TAIL_CYCLES = 40;
  localparam int REPORT_LIMIT = 20;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_CLEAR = 12'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4C44_4C03;
  localparam logic [64:0] RESET_STATUS = {1'b1, 64'h5E00_FF00_0000_00FF};

  logic         clk_core = 1'b0;
  logic         clk_cfg = 1'b0;
  logic         rst_core_n = 1'bx;
  logic         rst_cfg_n = 1'bx;

  logic [63:0]  s_axis_tdata = 'x;
  logic         s_axis_tlast = 1'bx;
  logic         s_axis_tvalid = 1'bx;
  wire          s_axis_tready;

  wire  [63:0]  m_axis_tdata;
  wire          m_axis_tlast;
  wire          m_axis_tvalid;
  logic         m_axis_tready = 1'bx;

  logic [255:0] desc_in_data = 'x;
  logic [31:0]  desc_in_sideband = 'x;
  logic         desc_in_valid = 1'bx;
  wire  [255:0] desc_out_data;
  wire  [31:0]  desc_out_sideband;
  wire          desc_out_valid;

  logic [11:0]  s_axil_awaddr = 'x;
  logic         s_axil_awvalid = 1'bx;
  wire          s_axil_awready;
  logic [31:0]  s_axil_wdata = 'x;
  logic [3:0]   s_axil_wstrb = 'x;
  logic         s_axil_wvalid = 1'bx;
  wire          s_axil_wready;
  wire  [1:0]   s_axil_bresp;
  wire          s_axil_bvalid;
  logic         s_axil_bready = 1'bx;
  logic [11:0]  s_axil_araddr = 'x;
  logic         s_axil_arvalid = 1'bx;
  wire          s_axil_arready;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;
  wire          s_axil_rvalid;
  logic         s_axil_rready = 1'bx;

  wire          irq;

  logic         scan_en = 1'bx;
  logic [7:0]   scan_in = 'x;
  wire  [7:0]   scan_out;

  ldl dut (.*);

  string start_kind;
  int seed;
  int offset;
  int failures = 0;
  int core_edges = 0;
  bit random_ready = 1'b0;

  // Edge counts. core_since is 0 until rst_core_n falls and then the number of rising edges of
  // clk_core since; cfg_since the same for rst_cfg_n and clk_cfg. Only the monitors on the rising
  // edges below write them. The stimulus marks each fall and release in the middle of a core cycle
  // with a nonblocking write, so a reader on that falling edge sees the value from before it, and a
  // reader on a rising edge sees it settled; core_release and cfg_release hold the count in the
  // cycle in which the reset port rose. No check reads a value written on the same edge.
  bit core_fell = 1'b0;
  bit cfg_fell = 1'b0;
  int core_since = 0;
  int cfg_since = 0;
  int core_release = -1;
  int cfg_release = -1;

  // The egress wire in the middle of the cycle that ends at the next rising edge of clk_core
  logic         mid_tvalid;
  logic         mid_tlast;
  logic [63:0]  mid_tdata;

  // First egress beat after the core reset
  bit beat_done = 1'b0;
  bit beat_seen = 1'b0;

  task automatic fail(input string text);
    failures++;
    if (failures <= REPORT_LIMIT) $error("RESET FAIL at %0.3f ns: %s", $realtime, text);
  endtask

  // Run clk_cfg at half rate, rising with every other clk_core edge
  initial begin
    forever begin
      #(PERIOD / 2);
      clk_core = 1'b1;
      clk_cfg = (core_edges % 2) == 0;
      core_edges++;
      #(PERIOD / 2);
      clk_core = 1'b0;
    end
  end

  // Count edges since each reset port fell
  always @(posedge clk_cfg) if (cfg_fell) cfg_since++;

  // The configuration reset window, in clk_cfg edges since rst_cfg_n fell: the synchronizer's output
  // falls at edge SYNC_STAGES and rises at edge cfg_release + SYNC_STAGES, which is the last edge at
  // which the CSR flops take the reset, so bvalid, rvalid and irq are low from the cycle after edge
  // SYNC_STAGES to the cycle after edge cfg_release + SYNC_STAGES.
  function automatic bit cfg_in_reset_cycle(int since);
    return since >= SYNC_STAGES && (cfg_release < 0 || since <= cfg_release + SYNC_STAGES);
  endfunction

  // Check control outputs in the middle of each core cycle, and keep the egress wire for the rising
  // edge that ends the cycle. m_axis_tvalid, tdata and tlast do not follow any input within a cycle.
  always @(negedge clk_core) begin
    mid_tvalid = m_axis_tvalid;
    mid_tlast = m_axis_tlast;
    mid_tdata = m_axis_tdata;
    if (core_since >= SYNC_STAGES) begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready unknown");
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      if ($isunknown(m_axis_tlast)) fail("m_axis_tlast unknown");
      if ($isunknown(desc_out_valid)) fail("desc_out_valid unknown");
      if (s_axis_tready === 1'b1) fail("s_axis_tready high with no job started");
      if (desc_out_valid === 1'b1) fail("desc_out_valid high with desc_in_valid held low");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) fail($sformatf("m_axis_tdata unknown in a valid beat: %h", m_axis_tdata));
    end
    if (cfg_since >= SYNC_STAGES) begin
      if ($isunknown(s_axil_awready)) fail("s_axil_awready unknown");
      if ($isunknown(s_axil_wready)) fail("s_axil_wready unknown");
      if ($isunknown(s_axil_bvalid)) fail("s_axil_bvalid unknown");
      if ($isunknown(s_axil_arready)) fail("s_axil_arready unknown");
      if ($isunknown(s_axil_rvalid)) fail("s_axil_rvalid unknown");
      if ($isunknown(irq)) fail("irq unknown");
      if (s_axil_bvalid === 1'b1 && $isunknown(s_axil_bresp)) fail("s_axil_bresp unknown in a valid response");
      if (s_axil_rvalid === 1'b1 && $isunknown({s_axil_rresp, s_axil_rdata})) fail("s_axil_rdata or rresp unknown in a valid response");
    end
    if (cfg_in_reset_cycle(cfg_since) && (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1 || irq === 1'b1))
      fail($sformatf("bvalid, rvalid or irq high in configuration reset, clk_cfg cycle %0d after the reset fell", cfg_since));
  end

  // Count the core edges and check the first egress beat after the core reset, in this order, in
  // one block on each rising edge of clk_core. The beat that moves at edge k is the one on the wire
  // in cycle k - 1, the cycle that edge ends (kept on its falling edge), with m_axis_tready, which
  // only the stimulus drives and only on falling edges.
  // rst_core_n rises in the middle of cycle core_release. The synchronizer's output rises at the
  // SYNC_STAGES-th edge after that, core_release + SYNC_STAGES, the last edge at which the egress
  // takes the reset; in the cycle that follows, it loads the reset status beat, which is on the wire
  // from the next edge and can move at edge core_release + FIRST_BEAT_EDGE, the (SYNC_STAGES + 2)th
  // after the release, and no earlier. From then m_axis_tvalid must stay high with the reset status
  // beat until the beat moves. Edges 1 to SYNC_STAGES after the fall end cycles in which the reset
  // has not yet acted, so their beats are not checked.
  localparam int FIRST_BEAT_EDGE = SYNC_STAGES + 2;

  always @(posedge clk_core) begin
    int first;
    if (core_fell) core_since++;
    if (core_since > SYNC_STAGES && !beat_done) begin
      first = core_release < 0 ? -1 : core_release + FIRST_BEAT_EDGE;
      if (first < 0 || core_since < first) begin
        // A beat in the reset is reported at every edge; the first beat after the synchronizer's
        // release ends the check, early or not.
        if (mid_tvalid === 1'b1 && (first < 0 || core_since <= core_release + SYNC_STAGES))
          fail($sformatf("egress %s beat %b %h at core edge %0d, in core reset; the first beat after a core reset can move at the %0dth edge after rst_core_n rose%s",
                         m_axis_tready === 1'b1 ? "took a" : "offered a", mid_tlast, mid_tdata, core_since,
                         FIRST_BEAT_EDGE, first < 0 ? "" : $sformatf(", edge %0d here", first)));
        else if (mid_tvalid === 1'b1) begin
          fail($sformatf("egress %s beat %b %h at core edge %0d, %0d after rst_core_n rose; the first beat after a core reset can move at the %0dth edge after it, edge %0d here, and no earlier",
                         m_axis_tready === 1'b1 ? "took a" : "offered a", mid_tlast, mid_tdata, core_since,
                         core_since - core_release, FIRST_BEAT_EDGE, first));
          if (m_axis_tready === 1'b1) beat_done = 1'b1;
        end
      end
      else if (mid_tvalid !== 1'b1) begin
        fail($sformatf("m_axis_tvalid %b before core edge %0d, %0d after rst_core_n rose: the reset status beat is not on the wire",
                       mid_tvalid, core_since, core_since - core_release));
        beat_done = 1'b1;
      end
      else if ({mid_tlast, mid_tdata} !== RESET_STATUS) begin
        fail($sformatf("first egress beat %b %h at core edge %0d, expected the reset status %h",
                       mid_tlast, mid_tdata, core_since, RESET_STATUS[63:0]));
        beat_done = 1'b1;
      end
      else if (m_axis_tready === 1'b1) begin
        beat_seen = 1'b1;
        beat_done = 1'b1;
        $display("reset_tb: reset status beat %h moved at core edge %0d after the reset fell, edge %0d after it rose (first possible %0d)",
                 mid_tdata, core_since, core_since - core_release, FIRST_BEAT_EDGE);
      end
    end
  end

  // Toggle egress ready after the reset in random runs
  always @(negedge clk_core) begin
    if (random_ready) m_axis_tready = $urandom_range(1, 0);
  end

  // Fill every input with unknown or random values
  task automatic scramble();
    if (start_kind == "x") return;
    rst_core_n = $urandom_range(1, 0);
    rst_cfg_n = $urandom_range(1, 0);
    s_axis_tdata = {$urandom, $urandom};
    s_axis_tlast = $urandom_range(1, 0);
    s_axis_tvalid = $urandom_range(1, 0);
    m_axis_tready = $urandom_range(1, 0);
    for (int word = 0; word < 8; word++) desc_in_data[32 * word +: 32] = $urandom;
    desc_in_sideband = $urandom;
    desc_in_valid = $urandom_range(1, 0);
    s_axil_awaddr = $urandom;
    s_axil_awvalid = $urandom_range(1, 0);
    s_axil_wdata = $urandom;
    s_axil_wstrb = $urandom;
    s_axil_wvalid = $urandom_range(1, 0);
    s_axil_bready = $urandom_range(1, 0);
    s_axil_araddr = $urandom;
    s_axil_arvalid = $urandom_range(1, 0);
    s_axil_rready = $urandom_range(1, 0);
    scan_en = $urandom_range(1, 0);
    scan_in = $urandom;
  endtask

  // Wait for a configuration edge and move to the middle of its cycle
  task automatic cfg_cycle();
    @(posedge clk_cfg);
    @(negedge clk_core);
  endtask

  task automatic axil_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited = 0;
    s_axil_araddr = addr;
    s_axil_arvalid = 1'b1;
    do begin
      @(posedge clk_cfg);
      waited++;
    end while (s_axil_arready !== 1'b1 && waited < AXI_TIMEOUT);
    @(negedge clk_core);
    s_axil_arvalid = 1'b0;
    s_axil_araddr = 'x;
    while (s_axil_rvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) fail($sformatf("no read response at 0x%03h", addr));
    data = s_axil_rdata;
    resp = s_axil_rresp;
    @(negedge clk_core);
  endtask

  // Write with the byte strobes left unknown, since every write is a whole register
  task automatic axil_write(input logic [11:0] addr, input logic [31:0] data, output logic [1:0] resp);
    int waited = 0;
    bit address_done = 1'b0;
    bit data_done = 1'b0;
    s_axil_awaddr = addr;
    s_axil_awvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 'x;
    s_axil_wvalid = 1'b1;
    while (!(address_done && data_done) && waited < AXI_TIMEOUT) begin
      @(posedge clk_cfg);
      waited++;
      if (s_axil_awready === 1'b1) address_done = 1'b1;
      if (s_axil_wready === 1'b1) data_done = 1'b1;
      @(negedge clk_core);
      if (address_done) begin
        s_axil_awvalid = 1'b0;
        s_axil_awaddr = 'x;
      end
      if (data_done) begin
        s_axil_wvalid = 1'b0;
        s_axil_wdata = 'x;
      end
    end
    while (s_axil_bvalid !== 1'b1 && waited < AXI_TIMEOUT) begin
      @(posedge clk_cfg);
      waited++;
    end
    if (waited >= AXI_TIMEOUT) fail($sformatf("no write response at 0x%03h", addr));
    resp = s_axil_bresp;
    @(negedge clk_core);
  endtask

  // Watchdog
  initial begin
    #(PERIOD * 2000);
    fail("watchdog");
    $display("RESET FAIL");
    $finish;
  end

  // Hold the design's assertions off until both synchronized resets act, because their
  // disable conditions are unknown before that.
  initial begin
    $assertoff(0, dut);
    wait (core_since >= SYNC_STAGES && cfg_since >= SYNC_STAGES);
    @(negedge clk_core);
    $asserton(0, dut);
  end

  initial begin
    logic [31:0] data;
    logic [1:0] resp;

    if (!$value$plusargs("start=%s", start_kind)) start_kind = "x";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("offset=%d", offset)) offset = 0;
    void'($urandom(seed));
    $display("reset_tb: inputs %s before reset, seed %0d, reset %0d core cycles after start",
             start_kind == "x" ? "unknown" : "random", seed, PRE_CYCLES + offset);

    // Drive unknown or random inputs
    repeat (PRE_CYCLES + offset) begin
      @(negedge clk_core);
      scramble();
    end

    // Assert both resets and settle the handshake inputs
    @(negedge clk_core);
    rst_core_n = 1'b0;
    rst_cfg_n = 1'b0;
    core_fell <= 1'b1;
    cfg_fell <= 1'b1;
    s_axis_tvalid = 1'b0;
    s_axis_tdata = 'x;
    s_axis_tlast = 1'bx;
    m_axis_tready = 1'b1;
    desc_in_valid = 1'b0;
    desc_in_data = 'x;
    desc_in_sideband = 'x;
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_bready = 1'b1;
    s_axil_rready = 1'b1;
    s_axil_awaddr = 'x;
    s_axil_wdata = 'x;
    s_axil_wstrb = 'x;
    s_axil_araddr = 'x;
    scan_en = 1'b0;
    scan_in = 'x;
    $display("reset_tb: both resets low at %0.3f ns, clk_cfg %s", $realtime, clk_cfg ? "high" : "low");

    // Release each reset after its minimum length
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        @(negedge clk_core);
        rst_core_n = 1'b1;
        core_release <= core_since;
        $display("reset_tb: rst_core_n high at %0.3f ns", $realtime);
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        @(negedge clk_core);
        rst_cfg_n = 1'b1;
        cfg_release <= cfg_since;
        $display("reset_tb: rst_cfg_n high at %0.3f ns", $realtime);
      end
    join
    if (start_kind != "x") random_ready <= 1'b1;

    // Wait for the reset status beat
    repeat (SYNC_STAGES + 1) @(posedge clk_cfg);
    for (int cycle = 0; cycle < BEAT_TIMEOUT && !beat_done; cycle++) @(negedge clk_core);
    if (!beat_done) fail($sformatf("no egress beat within %0d cycles of the core reset", BEAT_TIMEOUT));

    // Read the registers back
    cfg_cycle();
    axil_read(ADDR_ID, data, resp);
    $display("reset_tb: ID reads %h, response %0d", data, resp);
    if (data !== ID_VALUE || resp !== 2'd0) fail($sformatf("ID read %h response %b", data, resp));
    axil_read(ADDR_STATUS, data, resp);
    $display("reset_tb: STATUS reads %h, response %0d", data, resp);
    if ($isunknown(data) || resp !== 2'd0) fail($sformatf("STATUS read %h response %b", data, resp));
    if (data[3:0] !== 4'b0000) fail($sformatf("STATUS %h shows BUSY, DONE, ERROR or CORE_RESET after reset", data));
    axil_write(ADDR_CLEAR, 32'h16, resp);
    $display("reset_tb: CLEAR write response %0d", resp);
    if (resp !== 2'd0) fail($sformatf("CLEAR write response %b", resp));

    // Run on and finish
    repeat (TAIL_CYCLES) @(posedge clk_core);
    $display("reset_tb: %0d checks failed", failures);
    if (failures == 0) $display("RESET PASS");
    else $display("RESET FAIL");
    $finish;
  end

endmodule
