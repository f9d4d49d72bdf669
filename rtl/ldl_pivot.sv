// Pivot unit

module ldl_pivot #(
    parameter int TAGW = 16
) (
    input  logic            clk,
    input  logic            rst_n,
    input  logic            load_valid,
    input  logic [     2:0] load_row,
    input  logic [     2:0] load_col,
    input  logic [    31:0] load_value,
    input  logic            start,
    input  logic [     3:0] width,
    output logic            busy,
    output logic            done,
    output logic            err,
    output logic [     3:0] err_code,
    output logic            fma_valid,
    output logic [    31:0] fma_x,
    output logic [    31:0] fma_y,
    output logic [    31:0] fma_z,
    output logic [TAGW-1:0] fma_tag,
    input  logic            fma_out_valid,
    input  logic [    31:0] fma_out_result,
    input  logic [TAGW-1:0] fma_out_tag,
    input  logic [     2:0] col_sel,
    output logic [   255:0] col_data,
    output logic            loop_start,
    output logic            loop_end
);

  localparam logic [31:0] NZERO = 32'h80000000;
  localparam logic [3:0] PIVOT_ZERO = 4'd1;
  localparam logic [3:0] PIVOT_NONFINITE = 4'd2;
  localparam logic [3:0] PIVOT_HUGE = 4'd3;

  // Encode a lane operation
  // A scaling writes L[row][pivot] = v[row][pivot] * 1/d_pivot. An update
  // writes v[row][column] -= v[row][pivot] * L[column][pivot].
  typedef struct packed {
    logic       scale;
    logic [2:0] pivot;
    logic [2:0] row;
    logic [2:0] column;
  } operation_t;

  // Index an entry in the frame
  function automatic logic [5:0] at(logic [2:0] row, logic [2:0] column);
    return 6'(column) * 6'd6 + 6'(row);
  endfunction

  // Hold the block and its reciprocals
  // The lower triangle and diagonal hold v, and so U once a column is done.
  // L[row][pivot] is written to the mirror entry (pivot, row).
  logic [31:0] values[36];
  logic [31:0] reciprocals[6];
  logic [2:0] last;
  logic running;

  // Track what the next issue can read
  // version counts the updates of a lower entry that are readable by the
  // next issue, scaled marks the L entries, and inverted the reciprocals.
  logic [2:0] version[36];
  logic [35:0] scaled;
  logic [5:0] inverted;

  logic accept;
  assign accept = start && !running;

  // Walk the chain stream
  // It scales column c and then updates column c+1, which holds the next
  // pivot, so it carries the pivot loop.
  logic chain_active;
  logic chain_update;
  logic [2:0] chain_pivot;
  logic [2:0] chain_row;
  logic chain_ready;
  operation_t chain_operation;

  assign chain_operation = '{scale: !chain_update, pivot: chain_pivot, row: chain_row, column: chain_pivot + 3'd1};

  always_comb begin
    if (!chain_active) begin
      chain_ready = 1'b0;
    end else if (!chain_update) begin
      chain_ready = inverted[chain_pivot] && version[at(chain_row, chain_pivot)] == chain_pivot;
    end else begin
      chain_ready = scaled[at(chain_pivot, chain_pivot + 3'd1)]
          && version[at(chain_row, chain_pivot)] == chain_pivot
          && version[at(chain_row, chain_pivot + 3'd1)] == chain_pivot;
    end
  end

  // Walk the trailing stream
  // It holds the other updates of each column and issues in the cycles that
  // the chain stream leaves free.
  logic trail_active;
  logic [2:0] trail_pivot;
  logic [2:0] trail_column;
  logic [2:0] trail_row;
  logic trail_ready;
  operation_t trail_operation;

  assign trail_operation = '{scale: 1'b0, pivot: trail_pivot, row: trail_row, column: trail_column};
  assign trail_ready = trail_active
      && scaled[at(trail_pivot, trail_column)]
      && version[at(trail_row, trail_pivot)] == trail_pivot
      && version[at(trail_row, trail_column)] == trail_pivot;

  // Pick one operation a cycle
  logic chain_issue;
  logic trail_issue;

  assign chain_issue = running && chain_ready;
  assign trail_issue = running && !chain_ready && trail_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chain_active <= 1'b0;
      trail_active <= 1'b0;
    end else if (accept) begin
      chain_active <= 1'b1;
      chain_update <= 1'b0;
      chain_pivot <= 3'd0;
      chain_row <= 3'd1;
      trail_active <= 1'b1;
      trail_pivot <= 3'd0;
      trail_column <= 3'd2;
      trail_row <= 3'd2;
    end else begin
      if (chain_issue) begin
        if (chain_row != last) begin
          chain_row <= chain_row + 3'd1;
        end else if (!chain_update) begin
          chain_update <= 1'b1;
          chain_row <= chain_pivot + 3'd1;
        end else if (chain_pivot + 3'd1 == last) begin
          chain_active <= 1'b0;
        end else begin
          chain_update <= 1'b0;
          chain_pivot <= chain_pivot + 3'd1;
          chain_row <= chain_pivot + 3'd2;
        end
      end
      if (trail_issue) begin
        if (trail_row != last) begin
          trail_row <= trail_row + 3'd1;
        end else if (trail_column != last) begin
          trail_column <= trail_column + 3'd1;
          trail_row <= trail_column + 3'd1;
        end else if (trail_pivot + 3'd2 == last) begin
          trail_active <= 1'b0;
        end else begin
          trail_pivot <= trail_pivot + 3'd1;
          trail_column <= trail_pivot + 3'd3;
          trail_row <= trail_pivot + 3'd3;
        end
      end
    end
  end

  // Register the issue
  logic issue_valid;
  operation_t issue;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else begin
      issue_valid <= chain_issue || trail_issue;
    end
    issue <= chain_issue ? chain_operation : trail_operation;
  end

  // Track the operations in the lane
  // The scoreboard is told three cycles after issue, so that a dependent
  // operation issues in the cycle the result leaves the lane and takes it
  // from the write port.
  logic [4:0] flight_valid;
  operation_t flight[3];

  always_ff @(posedge clk) begin
    if (!rst_n || accept) begin
      flight_valid <= '0;
    end else begin
      flight_valid <= {flight_valid[3:0], fma_valid};
    end
    flight[0] <= issue;
    flight[1] <= flight[0];
    flight[2] <= flight[1];
  end

  // Share the write port between the load and the lane
  operation_t returned;
  logic result_write;
  logic write_enable;
  logic [5:0] write_index;
  logic [31:0] write_data;

  assign returned = operation_t'(fma_out_tag[$bits(operation_t)-1:0]);
  assign result_write = running && fma_out_valid && flight_valid[4];
  assign write_enable = result_write || (load_valid && !running);
  assign write_index = running
      ? (returned.scale ? at(returned.pivot, returned.row) : at(returned.row, returned.column))
      : at(load_row, load_col);
  assign write_data = running ? fma_out_result : load_value;

  always_ff @(posedge clk) begin
    if (write_enable) begin
      values[write_index] <= write_data;
    end
  end

  // Catch each pivot and check it
  // d_0 is read from the file at start. Every later pivot is taken from the
  // write port in the cycle its last update returns.
  logic pivot_write;
  logic recip_start;
  logic [2:0] arriving;
  logic [31:0] pivot_value;
  logic [3:0] pivot_code;
  logic [1:0] stop_code;

  assign pivot_write = result_write && !returned.scale
      && returned.row == returned.column && returned.column == returned.pivot + 3'd1;
  assign recip_start = accept || pivot_write;
  assign arriving = accept ? 3'd0 : returned.column;
  assign pivot_value = accept ? values[0] : fma_out_result;

  always_comb begin
    if (pivot_value[30:23] == 8'd0) begin
      pivot_code = PIVOT_ZERO;
    end else if (pivot_value[30:23] == 8'hFF) begin
      pivot_code = PIVOT_NONFINITE;
    end else if (pivot_value[30:23] >= 8'd253) begin
      pivot_code = PIVOT_HUGE;
    end else begin
      pivot_code = 4'd0;
    end
  end

  // Invert the pivot
  logic recip_valid;
  logic [31:0] recip_result;
  logic [2:0] recip_column;
  logic [3:0] recip_pending;

  ldl_recip u_recip (
      .clk(clk),
      .rst_n(rst_n),
      .in_valid(recip_start && pivot_code == 4'd0),
      .in_d(pivot_value),
      .out_valid(recip_valid),
      .out_r(recip_result)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recip_pending <= '0;
    end else begin
      recip_pending <= {recip_pending[2:0], recip_start && pivot_code == 4'd0};
    end
    if (recip_start) begin
      recip_column <= arriving;
    end
    if (recip_valid) begin
      reciprocals[recip_column] <= recip_result;
    end
  end

  // Update the scoreboard
  always_ff @(posedge clk) begin
    if (accept) begin
      for (int index = 0; index < 36; index++) begin
        version[index] <= 3'd0;
      end
      scaled <= '0;
      inverted <= '0;
    end else begin
      if (flight_valid[2]) begin
        if (flight[2].scale) begin
          scaled[at(flight[2].pivot, flight[2].row)] <= 1'b1;
        end else begin
          version[at(flight[2].row, flight[2].column)] <= flight[2].pivot + 3'd1;
        end
      end
      if (recip_pending[3]) begin
        inverted[recip_column] <= 1'b1;
      end
    end
  end

  // Start, stop and finish
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      last <= 3'd5;
      done <= 1'b0;
      err <= 1'b0;
      stop_code <= 2'd0;
      loop_start <= 1'b0;
      loop_end <= 1'b0;
    end else begin
      done <= 1'b0;
      err <= 1'b0;
      loop_start <= 1'b0;
      loop_end <= result_write && returned.scale && returned.row == returned.pivot + 3'd1;
      if (accept) begin
        running <= 1'b1;
        last <= width == 4'd6 ? 3'd5 : 3'd2;
        stop_code <= 2'd0;
      end
      if (recip_start && pivot_code != 4'd0) begin
        running <= 1'b0;
        err <= 1'b1;
        stop_code <= pivot_code[1:0];
      end else if (recip_start) begin
        loop_start <= accept || arriving != last;
      end
      if (running && recip_valid && recip_column == last) begin
        running <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  assign busy = running;
  assign err_code = {2'b00, stop_code};

  // Read the operands, forwarding from the write port
  function automatic logic [31:0] read(logic [5:0] index);
    return (write_enable && write_index == index) ? write_data : values[index];
  endfunction

  logic [31:0] multiplicand;

  assign multiplicand = read(at(issue.row, issue.pivot));
  assign fma_valid = issue_valid && running;
  assign fma_x = issue.scale ? multiplicand : {~multiplicand[31], multiplicand[30:0]};
  assign fma_tag = TAGW'(issue);

  always_comb begin
    if (!issue.scale) begin
      fma_y = read(at(issue.pivot, issue.column));
    end else if (recip_valid && recip_column == issue.pivot) begin
      fma_y = recip_result;
    end else begin
      fma_y = reciprocals[issue.pivot];
    end
    fma_z = issue.scale ? NZERO : read(at(issue.row, issue.column));
  end

  // Read out a column in diagonal-slot layout
  logic [223:0] column_words;

  always_ff @(posedge clk) begin
    for (int row = 0; row < 7; row++) begin
      column_words[32*row+:32] <= 32'd0;
      if (col_sel <= last) begin
        if (row == 6) begin
          column_words[32*row+:32] <= reciprocals[col_sel];
        end else if (3'(row) <= last && 3'(row) >= col_sel) begin
          column_words[32*row+:32] <= values[at(col_sel, 3'(row))];
        end
      end
    end
  end

  assign col_data = {32'd0, column_words};

  // Bound the pivot loop
  logic loop_open;
  logic [3:0] loop_age;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      loop_open <= 1'b0;
      loop_age <= 4'd0;
    end else if (loop_start) begin
      loop_open <= 1'b1;
      loop_age <= 4'd1;
    end else if (loop_end) begin
      loop_open <= 1'b0;
    end else if (loop_open && loop_age != 4'd15) begin
      loop_age <= loop_age + 4'd1;
    end
  end

  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !loop_open || loop_age <= 4'd13);

  // Check the lane latency
  assert property (@(posedge clk) disable iff (rst_n !== 1'b1) !(running && flight_valid[4]) || fma_out_valid);

endmodule
