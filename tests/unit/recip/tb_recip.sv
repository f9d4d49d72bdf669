// Reciprocal unit testbench

module tb_recip;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [31:0] in_d = '0;
  logic out_valid;
  logic [31:0] out_r;

  ldl_recip dut (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(in_valid),
      .in_d(in_d),
      .out_valid(out_valid),
      .out_r(out_r)
  );

  always #1 clk = ~clk;

  // Queue the expected results
  logic [31:0] expected_queue[$];
  logic [31:0] input_queue[$];
  longint issue_queue[$];
  longint cycle = 0;
  longint passed = 0;
  longint failed = 0;
  longint vectors = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Check every output against the queue head
  always @(posedge clk) begin
    if (rst_n && out_valid) begin
      if (expected_queue.size() == 0) begin
        failed <= failed + 1;
        $display("FAIL unexpected out_valid at cycle %0d", cycle);
      end else begin
        automatic logic [31:0] want = expected_queue.pop_front();
        automatic logic [31:0] given = input_queue.pop_front();
        automatic longint issued = issue_queue.pop_front();
        if (out_r !== want || cycle != issued + 6) begin
          failed <= failed + 1;
          if (failed < 10)
            $display("FAIL d=%08h r=%08h expected %08h, latency %0d", given, out_r, want, cycle - issued);
        end else begin
          passed <= passed + 1;
        end
      end
    end
  end

  initial begin
    string path;
    int file;
    int count;
    logic [31:0] d;
    logic [31:0] r;
    int gap;

    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors= file given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);

    // Check that reset clears the valid pipeline
    repeat (4) @(posedge clk);
    #0.5;
    if (out_valid !== 1'b0) begin
      failed = failed + 1;
      $display("FAIL out_valid set in reset");
    end
    rst_n = 1'b1;

    // Stream the vectors, with the idle gaps that each line asks for
    while (!$feof(file)) begin
      count = $fscanf(file, "%h %h %d\n", d, r, gap);
      if (count != 3) break;
      repeat (gap) begin
        @(negedge clk);
        in_valid = 1'b0;
      end
      @(negedge clk);
      in_valid = 1'b1;
      in_d = d;
      expected_queue.push_back(r);
      input_queue.push_back(d);
      issue_queue.push_back(cycle);
      vectors = vectors + 1;
      if (vectors % 2000000 == 0) $display("recip bench: %0d vectors sent", vectors);
    end
    @(negedge clk);
    in_valid = 1'b0;
    $fclose(file);

    // Drain the pipeline
    repeat (12) @(posedge clk);
    if (expected_queue.size() != 0) begin
      failed = failed + expected_queue.size();
      $display("FAIL %0d results missing", expected_queue.size());
    end
    $display("recip bench: %0d vectors, %0d passed, %0d failed", vectors, passed, failed);
    $finish;
  end

endmodule
