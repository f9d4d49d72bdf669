// Reset synchronizer

module ldl_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    output logic rst_out_n
);

    logic stage1;
    logic stage2;

    // Assert and release on the clock, so both edges are timed as data
    always_ff @(posedge clk) begin
        stage1 <= rst_in_n;
        stage2 <= stage1;
    end

    assign rst_out_n = stage2;

endmodule
