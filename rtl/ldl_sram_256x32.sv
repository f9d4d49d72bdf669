// Single-port SRAM wrapper, 256 x 32

module ldl_sram_256x32 (
    input  logic        clk,
    input  logic        scan_en,
    input  logic        req,
    input  logic        we,
    input  logic [7:0]  addr,
    input  logic [31:0] wdata,
    output logic [31:0] rdata
);

    logic [31:0] macro_rdata;
    logic ce;
    logic write_enable;
    logic read_pending;
    logic macro_clk;

    // Hold the macro off during scan shift
    assign ce = req & ~scan_en;
    assign write_enable = we & ~scan_en;

    // Clock the macro only in a cycle that accesses it
    // The gate's test pin opens it in scan shift as well, where ce_in and we_in are held low.
    ldl_clock_gate u_clock_gate (
        .clk     (clk),
        .enable  (ce),
        .scan_en (scan_en),
        .gclk    (macro_clk)
    );

    fakeram7_256x32 u_ram (
        .rd_out  (macro_rdata),
        .addr_in (addr),
        .we_in   (write_enable),
        .wd_in   (wdata),
        .clk     (macro_clk),
        .ce_in   (ce)
    );

    // Register read data next to the macro
    always_ff @(posedge clk) begin
        read_pending <= ce & ~write_enable;
        if (read_pending)
            rdata <= macro_rdata;
    end

endmodule
