// Pivot unit testbench

module tb_pivot;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  logic load_valid = 1'b0;
  logic [2:0] load_row = '0;
  logic [2:0] load_col = '0;
  logic [31:0] load_value = '0;
  logic start = 1'b0;
  logic [3:0] width = 4'd6;
  logic busy;
  logic done;
  logic err;
  logic [3:0] err_code;
  logic fma_valid;
  logic [31:0] fma_x;
  logic [31:0] fma_y;
  logic [31:0] fma_z;
  logic [15:0] fma_tag;
  logic fma_out_valid;
  logic [31:0] fma_out_result;
  logic [15:0] fma_out_tag;
  logic [2:0] col_sel = '0;
  logic [255:0] col_data;
  logic loop_start;
  logic loop_end;

  ldl_pivot dut (
      .clk(clk),
      .rst_n(rst_n),
      .load_valid(load_valid),
      .load_row(load_row),
      .load_col(load_col),
      .load_value(load_value),
      .start(start),
      .width(width),
      .busy(busy),
      .done(done),
      .err(err),
      .err_code(err_code),
      .fma_valid(fma_valid),
      .fma_x(fma_x),
      .fma_y(fma_y),
      .fma_z(fma_z),
      .fma_tag(fma_tag),
      .fma_out_valid(fma_out_valid),
      .fma_out_result(fma_out_result),
      .fma_out_tag(fma_out_tag),
      .col_sel(col_sel),
      .col_data(col_data),
      .loop_start(loop_start),
      .loop_end(loop_end)
  );

  // Instantiate lane 0
  logic unused_set;
  logic [4:0] unused_entry;

  ldl_fma u_lane (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(fma_valid),
      .in_x(fma_x),
      .in_y(fma_y),
      .in_z(fma_z),
      .in_x_acc(1'b0),
      .in_z_acc(1'b0),
      .in_set(1'b0),
      .in_entry(5'd0),
      .in_write(1'b0),
      .in_tag(fma_tag),
      .out_valid(fma_out_valid),
      .out_result(fma_out_result),
      .out_set(unused_set),
      .out_entry(unused_entry),
      .out_tag(fma_out_tag)
  );

  always #1 clk = ~clk;

  longint cycle = 0;
  longint passed = 0;
  longint failed = 0;
  int loop_open = 0;
  longint loop_began = 0;
  int loop_longest = 0;
  int loop_shortest = 1000;
  int loops = 0;
  int issues = 0;
  int stray = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // Measure the pivot loop and watch the lane port
  always @(posedge clk) begin
    if (rst_n) begin
      if (loop_start) begin
        if (loop_open != 0) stray <= stray + 1;
        loop_open <= 1;
        loop_began <= cycle;
      end else if (loop_end) begin
        if (loop_open == 0) begin
          stray <= stray + 1;
        end else begin
          loops <= loops + 1;
          if (int'(cycle - loop_began) > loop_longest) loop_longest <= int'(cycle - loop_began);
          if (int'(cycle - loop_began) < loop_shortest) loop_shortest <= int'(cycle - loop_began);
        end
        loop_open <= 0;
      end
      if (fma_valid) issues <= issues + 1;
      if (fma_valid && !busy) stray <= stray + 1;
    end
  end

  task automatic check(input bit ok, input string what);
    if (ok) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 20) $display("FAIL %s", what);
    end
  endtask

  initial begin
    string path;
    int file;
    int block;
    int size;
    int entries;
    int code;
    int row;
    int column;
    int gap;
    logic [31:0] value;
    logic [31:0] expected[8];
    longint began;
    longint finished;
    int shortest[2];
    int longest[2];
    int operations[2];
    int blocks = 0;
    int count;
    int issued;

    shortest = '{1000, 1000};
    longest = '{0, 0};
    operations = '{0, 0};
    if (!$value$plusargs("vectors=%s", path)) $fatal(1, "no +vectors= file given");
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open %s", path);

    // Hold reset
    repeat (4) @(posedge clk);
    @(negedge clk);
    check(!busy && !fma_valid, "busy or fma_valid in reset");
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    while (!$feof(file)) begin
      count = $fscanf(file, "block %d %d %d %d\n", block, size, entries, code);
      if (count != 4) break;

      // Load the lower triangle, in the order and with the gaps given
      for (int index = 0; index < entries; index++) begin
        count = $fscanf(file, "%d %d %h %d\n", row, column, value, gap);
        if (count != 4) $fatal(1, "bad entry line in block %0d", block);
        repeat (gap) begin
          load_valid = 1'b0;
          @(negedge clk);
        end
        load_valid = 1'b1;
        load_row = 3'(row);
        load_col = 3'(column);
        load_value = value;
        @(negedge clk);
      end
      load_valid = 1'b0;

      // Factor it
      width = 4'(size);
      start = 1'b1;
      issued = issues;
      began = cycle;
      @(negedge clk);
      start = 1'b0;
      finished = 0;
      for (int wait_cycles = 0; wait_cycles < 400; wait_cycles++) begin
        if (done || err) begin
          finished = cycle;
          break;
        end
        if (!busy) begin
          check(0, $sformatf("block %0d: busy low before done", block));
          break;
        end
        @(negedge clk);
      end
      check(finished != 0, $sformatf("block %0d: no done or err", block));

      // Check the outcome
      if (code == 0) begin
        check(done && !err, $sformatf("block %0d: err %0d instead of done", block, err_code));
      end else begin
        check(err && !done && err_code == 4'(code),
              $sformatf("block %0d: code %0d (err %0b) instead of %0d", block, err_code, err, code));
      end
      @(negedge clk);
      check(!busy && !done && !err, $sformatf("block %0d: busy, done or err after the end", block));
      if (code == 0) begin
        if (int'(finished - began) < shortest[size/6]) shortest[size/6] = int'(finished - began);
        if (int'(finished - began) > longest[size/6]) longest[size/6] = int'(finished - began);
        operations[size/6] = issues - issued;
      end

      // Read every column back
      for (int slot = 0; slot < 8; slot++) begin
        count = $fscanf(file, "%h %h %h %h %h %h %h %h\n", expected[0], expected[1], expected[2], expected[3],
                        expected[4], expected[5], expected[6], expected[7]);
        if (count != 8) $fatal(1, "bad column line in block %0d", block);
        if (code == 0) begin
          col_sel = 3'(slot);
          @(negedge clk);
          for (int word = 0; word < 8; word++) begin
            check(col_data[32*word+:32] === expected[word],
                  $sformatf("block %0d column %0d row %0d: %08h, expected %08h", block, slot, word,
                            col_data[32*word+:32], expected[word]));
          end
        end
      end
      blocks++;
      if (blocks % 100 == 0) $display("pivot bench: %0d blocks", blocks);
      repeat (2) @(negedge clk);
    end
    $fclose(file);

    check(stray == 0, $sformatf("%0d stray loop pulses or lane issues", stray));
    check(loops > 0, "no pivot loop measured");
    $display("pivot loop %0d cycles (shortest %0d, %0d loops)", loop_longest, loop_shortest, loops);
    for (int size = 0; size < 2; size++) begin
      $display("width %0d: factorization %0d cycles from start to done (longest %0d), %0d lane issues",
               3 * (size + 1), shortest[size], longest[size], operations[size]);
    end
    $display("pivot bench: %0d blocks, %0d passed, %0d failed", blocks, passed, failed);
    $finish;
  end

endmodule
