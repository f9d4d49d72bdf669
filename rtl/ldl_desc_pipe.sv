// Descriptor pipe

module ldl_desc_pipe (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_en,
    input  logic [255:0] desc_in_data,
    input  logic [31:0]  desc_in_sideband,
    input  logic         desc_in_valid,
    output logic [255:0] desc_out_data,
    output logic [31:0]  desc_out_sideband,
    output logic         desc_out_valid
);

    logic         stage1_valid;
    logic         stage2_valid;
    logic         stage1_clk;
    logic         stage2_clk;
    logic [255:0] stage1_data;
    logic [31:0]  stage1_sideband;

    // Track valid on the free-running clock
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage1_valid <= 1'b0;
            stage2_valid <= 1'b0;
        end
        else begin
            stage1_valid <= desc_in_valid;
            stage2_valid <= stage1_valid;
        end
    end

    // Gate each data stage on its own input valid
    ldl_clock_gate u_stage1_gate (
        .clk     (clk),
        .enable  (desc_in_valid),
        .scan_en (scan_en),
        .gclk    (stage1_clk)
    );

    ldl_clock_gate u_stage2_gate (
        .clk     (clk),
        .enable  (stage1_valid),
        .scan_en (scan_en),
        .gclk    (stage2_clk)
    );

    always_ff @(posedge stage1_clk) begin
        stage1_data <= desc_in_data;
        stage1_sideband <= desc_in_sideband;
    end

    always_ff @(posedge stage2_clk) begin
        desc_out_data <= stage1_data;
        desc_out_sideband <= stage1_sideband;
    end

    assign desc_out_valid = stage2_valid & rst_n;

endmodule
