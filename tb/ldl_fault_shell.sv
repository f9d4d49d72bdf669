// Fault shell for testbench self-checks
module ldl (
  input  logic         clk_core,
  input  logic         clk_cfg,
  input  logic         rst_core_n,
  input  logic         rst_cfg_n,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  input  logic [255:0] desc_in_data,
  input  logic [31:0]  desc_in_sideband,
  input  logic         desc_in_valid,
  output logic [255:0] desc_out_data,
  output logic [31:0]  desc_out_sideband,
  output logic         desc_out_valid,
  input  logic [11:0]  s_axil_awaddr,
  input  logic         s_axil_awvalid,
  output logic         s_axil_awready,
  input  logic [31:0]  s_axil_wdata,
  input  logic [3:0]   s_axil_wstrb,
  input  logic         s_axil_wvalid,
  output logic         s_axil_wready,
  output logic [1:0]   s_axil_bresp,
  output logic         s_axil_bvalid,
  input  logic         s_axil_bready,
  input  logic [11:0]  s_axil_araddr,
  input  logic         s_axil_arvalid,
  output logic         s_axil_arready,
  output logic [31:0]  s_axil_rdata,
  output logic [1:0]   s_axil_rresp,
  output logic         s_axil_rvalid,
  input  logic         s_axil_rready,
  output logic         irq,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  int fault = 0;
  initial if (!$value$plusargs("fault=%d", fault)) fault = 0;

  logic s_tready;
  logic [63:0] m_tdata;
  logic m_tlast;
  logic m_tvalid;
  logic [255:0] d_data;
  logic [31:0] d_sideband;
  logic d_valid;
  logic awready;
  logic wready;
  logic bvalid;
  logic arready;
  logic rvalid;
  logic cfg_irq;
  logic [1:0] bresp;
  logic [1:0] rresp;
  logic [31:0] rdata;
  logic hold_header;

  ldl_real u_real (
    .clk_core(clk_core), .clk_cfg(clk_cfg), .rst_core_n(rst_core_n), .rst_cfg_n(rst_cfg_n),
    .s_axis_tdata(s_axis_tdata), .s_axis_tlast(s_axis_tlast), .s_axis_tvalid(s_axis_tvalid), .s_axis_tready(s_tready),
    .m_axis_tdata(m_tdata), .m_axis_tlast(m_tlast), .m_axis_tvalid(m_tvalid), .m_axis_tready(m_axis_tready && !hold_header),
    .desc_in_data(desc_in_data), .desc_in_sideband(desc_in_sideband), .desc_in_valid(desc_in_valid),
    .desc_out_data(d_data), .desc_out_sideband(d_sideband), .desc_out_valid(d_valid),
    .s_axil_awaddr(s_axil_awaddr), .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(awready),
    .s_axil_wdata(s_axil_wdata), .s_axil_wstrb(s_axil_wstrb), .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(wready),
    .s_axil_bresp(bresp), .s_axil_bvalid(bvalid), .s_axil_bready(s_axil_bready),
    .s_axil_araddr(s_axil_araddr), .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(arready),
    .s_axil_rdata(rdata), .s_axil_rresp(rresp), .s_axil_rvalid(rvalid), .s_axil_rready(s_axil_rready),
    .irq(cfg_irq), .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // state for the faults
  logic [255:0] d_data_q;
  logic [31:0] d_sideband_q;
  logic d_valid_q;
  int beats = 0;
  int cycles = 0;
  int headers = 0;
  int header_wait = 0;
  logic [11:0] read_addr;
  logic is_header;

  assign is_header = m_tvalid && !m_tlast && m_tdata[63:56] == 8'hE0;
  assign hold_header = fault == 13 && is_header && headers % 3 == 1 && header_wait < 30;

  always_ff @(posedge clk_core) begin
    d_valid_q <= d_valid;
    if (d_valid) begin
      d_data_q <= d_data;
      d_sideband_q <= d_sideband;
    end
    if (m_tvalid && m_axis_tready) beats <= beats + 1;
    cycles <= cycles + 1;
    if (is_header && m_axis_tvalid && m_axis_tready) begin
      headers <= headers + 1;
      header_wait <= 0;
    end else if (is_header) begin
      header_wait <= header_wait + 1;
    end
  end

  always_ff @(posedge clk_cfg)
    if (s_axil_arvalid && arready) read_addr <= s_axil_araddr;

  // one fault on the ports
  always_comb begin
    s_axis_tready = s_tready;
    m_axis_tdata = m_tdata;
    m_axis_tlast = m_tlast;
    m_axis_tvalid = m_tvalid;
    desc_out_data = d_data;
    desc_out_sideband = d_sideband;
    desc_out_valid = d_valid;
    s_axil_awready = awready;
    s_axil_wready = wready;
    s_axil_bresp = bresp;
    s_axil_bvalid = bvalid;
    s_axil_arready = arready;
    s_axil_rdata = rdata;
    s_axil_rresp = rresp;
    s_axil_rvalid = rvalid;
    irq = cfg_irq;
    case (fault)
      1: begin
        desc_out_valid = d_valid_q;
        desc_out_data = d_data_q;
        desc_out_sideband = d_sideband_q;
      end
      2: if (!d_valid) desc_out_data = d_data ^ 256'(cycles);
      3: if (beats == 100) m_axis_tdata = m_tdata ^ 64'h1;
      4: if (m_tvalid && !m_axis_tready && cycles % 7 == 0) m_axis_tvalid = 1'b0;
      5: s_axis_tready = s_tready | !rst_core_n;
      6: if (read_addr == 12'h000) s_axil_rdata = rdata ^ 32'h100;
      7: if (bresp == 2'd2) s_axil_bresp = 2'd0;
      8: irq = 1'b0;
      9: s_axil_awready = awready | !rst_cfg_n;
      10: m_axis_tvalid = m_tvalid && m_axis_tready;
      11: if (m_tvalid && m_tdata[63:56] == 8'h5E && m_tdata[47:40] == 8'h07) m_axis_tdata[7:0] = m_tdata[7:0] + 8'd1;
      12: if (m_tvalid && m_tlast && m_tdata[47:40] == 8'hFF) m_axis_tdata[47:40] = 8'h00;
      13: if (hold_header) m_axis_tvalid = 1'b0;
      default: ;
    endcase
  end

endmodule
