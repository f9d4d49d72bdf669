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
  localparam logic [31:0] ID_VALUE = 32'h4C44_4C01;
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
  int core_since = -1;
  int cfg_since = -1;
  bit random_ready = 1'b0;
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
  always @(posedge clk_core) if (core_since >= 0) core_since++;
  always @(posedge clk_cfg) if (cfg_since >= 0) cfg_since++;

  // Check control outputs in the middle of each core cycle
  always @(negedge clk_core) begin
    if (core_since >= SYNC_STAGES) begin
      if ($isunknown(s_axis_tready)) fail("s_axis_tready unknown");
      if ($isunknown(m_axis_tvalid)) fail("m_axis_tvalid unknown");
      if ($isunknown(m_axis_tlast)) fail("m_axis_tlast unknown");
      if ($isunknown(desc_out_valid)) fail("desc_out_valid unknown");
      if (s_axis_tready === 1'b1) fail("s_axis_tready high with no job started");
      if (desc_out_valid === 1'b1) fail("desc_out_valid high with desc_in_valid held low");
      if (m_axis_tvalid === 1'b1 && $isunknown(m_axis_tdata)) fail($sformatf("m_axis_tdata unknown in a valid beat: %h", m_axis_tdata));
    end
    if (core_since >= SYNC_STAGES && rst_core_n === 1'b0 && m_axis_tvalid === 1'b1)
      fail("m_axis_tvalid not low in core reset");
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
    if (cfg_since >= SYNC_STAGES && rst_cfg_n === 1'b0 && (s_axil_bvalid === 1'b1 || s_axil_rvalid === 1'b1 || irq === 1'b1))
      fail("bvalid, rvalid or irq high in configuration reset");
  end

  // Take the first egress beat after the core reset
  // The synchronizer's output asserts at the edge that ends cycle SYNC_STAGES, so a beat taken at
  // that edge was offered before the logic was in reset, and the first beat to check is the next.
  always @(posedge clk_core) begin
    if (core_since > SYNC_STAGES && m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1 && !beat_seen) begin
      beat_seen = 1'b1;
      if ({m_axis_tlast, m_axis_tdata} !== RESET_STATUS)
        fail($sformatf("first egress beat %b %h, expected the reset status %h", m_axis_tlast, m_axis_tdata, RESET_STATUS[63:0]));
      else
        $display("reset_tb: reset status beat %h at core cycle %0d after the reset fell", m_axis_tdata, core_since);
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
    core_since = 0;
    cfg_since = 0;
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
        $display("reset_tb: rst_core_n high at %0.3f ns", $realtime);
      end
      begin
        repeat (CFG_RESET_CYCLES) @(posedge clk_cfg);
        @(negedge clk_core);
        rst_cfg_n = 1'b1;
        $display("reset_tb: rst_cfg_n high at %0.3f ns", $realtime);
      end
    join
    if (start_kind != "x") random_ready = 1'b1;

    // Wait for the reset status beat
    repeat (SYNC_STAGES + 1) @(posedge clk_cfg);
    for (int cycle = 0; cycle < BEAT_TIMEOUT && !beat_seen; cycle++) @(posedge clk_core);
    if (!beat_seen) fail($sformatf("no egress beat within %0d cycles of the core reset", BEAT_TIMEOUT));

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
