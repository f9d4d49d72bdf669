// FMA lane unit testbench

module tb_ldl_fma;

    parameter int NE = 12;
    localparam int TAGW = 16;
    localparam int DEPTH = 1 << 19;

    logic            clk;
    logic            rst_n;
    logic            in_valid;
    logic [31:0]     in_x;
    logic [31:0]     in_y;
    logic [31:0]     in_z;
    logic            in_x_acc;
    logic            in_z_acc;
    logic            in_set;
    logic [4:0]      in_entry;
    logic            in_write;
    logic [TAGW-1:0] in_tag;
    logic            out_valid;
    logic [31:0]     out_result;
    logic            out_set;
    logic [4:0]      out_entry;
    logic [TAGW-1:0] out_tag;

    ldl_fma #(.NE(NE), .TAGW(TAGW)) dut (.*);

    // Stimulus word: rst_n, valid, x_acc, z_acc, set, write, entry, tag, x, y, z
    // Expected word: check, valid, set, entry, tag, result
    logic [127:0] stimulus [DEPTH];
    logic [63:0]  expected [DEPTH];

    initial begin
        clk = 1'b0;
        forever #5 clk = ~clk;
    end

    initial begin
        string stimulus_file;
        string expected_file;
        int cycles;
        int checked;
        int mismatched;
        logic [127:0] word;
        logic [63:0]  want;

        if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("expected=%s", expected_file) || !$value$plusargs("cycles=%d", cycles)) begin
            $fatal(1, "bench: +stimulus, +expected and +cycles are required");
        end
        if (cycles > DEPTH) begin
            $fatal(1, "bench: %0d cycles exceed the depth of %0d", cycles, DEPTH);
        end
        $readmemh(stimulus_file, stimulus, 0, cycles - 1);
        $readmemh(expected_file, expected, 0, cycles - 1);
        $display("bench: NE=%0d, %0d cycles", NE, cycles);

        checked = 0;
        mismatched = 0;
        for (int cycle = 0; cycle < cycles; cycle++) begin
            @(negedge clk);

            // Compare the outputs of this cycle
            want = expected[cycle];
            if (want[56]) begin
                if (out_valid !== want[55]) begin
                    mismatched++;
                    if (mismatched <= 20) begin
                        $display("bench: MISMATCH cycle %0d out_valid %b, expected %b", cycle, out_valid, want[55]);
                    end
                end else if (want[55]) begin
                    checked++;
                    if ({out_set, out_entry, out_tag, out_result} !== want[53:0]) begin
                        mismatched++;
                        if (mismatched <= 20) begin
                            $display("bench: MISMATCH cycle %0d tag %04x: result %08x set %0d entry %0d tag %04x, expected %08x set %0d entry %0d tag %04x",
                                     cycle, want[47:32], out_result, out_set, out_entry, out_tag, want[31:0], want[53], want[52:48], want[47:32]);
                        end
                    end
                end
            end

            // Drive the inputs of this cycle
            word = stimulus[cycle];
            rst_n = word[122];
            in_valid = word[121];
            in_x_acc = word[120];
            in_z_acc = word[119];
            in_set = word[118];
            in_write = word[117];
            in_entry = word[116:112];
            in_tag = word[111:96];
            in_x = word[95:64];
            in_y = word[63:32];
            in_z = word[31:0];

            if (cycle % 50000 == 49999) begin
                $display("bench: cycle %0d, %0d results checked, %0d mismatched", cycle + 1, checked, mismatched);
            end
        end

        $display("bench: %0d results checked, %0d mismatched", checked, mismatched);
        $display("bench: done");
        $finish;
    end

endmodule
