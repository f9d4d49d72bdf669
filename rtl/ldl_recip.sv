// Pivot reciprocal

module ldl_recip (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        in_valid,
    input  logic [31:0] in_d,
    output logic        out_valid,
    output logic [31:0] out_r
);

  localparam logic [1:0] NORMAL = 2'd0;
  localparam logic [1:0] INFINITE = 2'd1;
  localparam logic [1:0] ZERO = 2'd2;
  localparam logic [1:0] NAN = 2'd3;
  localparam logic [7:0] LARGEST_EXPONENT = 8'd252;

  // Build the seed table
  logic [15:0] intercept_table[64];
  logic [ 9:0] slope_table    [64];

  for (genvar i = 0; i < 64; i++) begin : g_segment
    localparam int INTERCEPT = ((1 << 22) + (64 + i) / 2) / (64 + i) - 2;
    localparam int SLOPE = ((1 << 22) + (64 + i) * (65 + i) / 2) / ((64 + i) * (65 + i));
    assign intercept_table[i] = 16'(INTERCEPT);
    assign slope_table[i] = 10'(SLOPE);
  end

  // Advance the valid bits
  logic [5:0] valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], in_valid};
    end
  end

  assign out_valid = valid[5];

  // Register the input
  logic [31:0] d;

  always_ff @(posedge clk) begin
    d <= in_d;
  end

  // Look up the seed and classify the input
  logic [ 7:0] exponent;
  logic [22:0] fraction;
  logic [ 5:0] index;
  logic [ 8:0] offset;
  logic [18:0] slope_product;
  logic [15:0] seed;
  logic [ 1:0] kind;

  assign exponent = d[30:23];
  assign fraction = d[22:0];
  assign index = fraction[22:17];
  assign offset = fraction[16:8];
  assign slope_product = slope_table[index] * offset;
  assign seed = intercept_table[index] - 16'(slope_product[18:9]);

  always_comb begin
    if (exponent == 8'd0) begin
      kind = INFINITE;
    end else if (exponent == 8'hFF && fraction != '0) begin
      kind = NAN;
    end else if (exponent > LARGEST_EXPONENT) begin
      kind = ZERO;
    end else begin
      kind = NORMAL;
    end
  end

  logic        sign_1;
  logic [ 1:0] kind_1;
  logic [ 7:0] base_1;
  logic [22:0] fraction_1;
  logic [15:0] seed_1;

  always_ff @(posedge clk) begin
    sign_1 <= d[31];
    kind_1 <= kind;
    base_1 <= LARGEST_EXPONENT - exponent;
    fraction_1 <= fraction;
    seed_1 <= seed;
  end

  // Form 1 - m * seed
  // Only the low 27 product bits are built. m * seed is within 2^-13 of
  // one, so those bits read as a signed offset from one.
  logic [26:0] product;
  logic [15:0] error;

  assign product = {1'b1, fraction_1} * seed_1;
  assign error = product[26:11];

  logic        sign_2;
  logic [ 1:0] kind_2;
  logic [ 7:0] base_2;
  logic [15:0] seed_2;
  logic [15:0] error_2;

  always_ff @(posedge clk) begin
    sign_2 <= sign_1;
    kind_2 <= kind_1;
    base_2 <= base_1;
    seed_2 <= seed_1;
    error_2 <= error;
  end

  // Scale the error by the seed
  logic signed [32:0] correction;

  assign correction = $signed({1'b0, seed_2}) * $signed(error_2);

  logic               sign_3;
  logic        [ 1:0] kind_3;
  logic        [ 7:0] base_3;
  logic        [15:0] seed_3;
  logic signed [32:0] correction_3;

  always_ff @(posedge clk) begin
    sign_3 <= sign_2;
    kind_3 <= kind_2;
    base_3 <= base_2;
    seed_3 <= seed_2;
    correction_3 <= correction;
  end

  // Refine and round to 24 bits
  logic [44:0] refined;
  logic [24:0] rounded;

  assign refined = {1'b0, seed_3, 28'd0} - {{12{correction_3[32]}}, correction_3};
  assign rounded = refined[44:20] + 25'(refined[19]);

  logic        sign_4;
  logic [ 1:0] kind_4;
  logic [ 7:0] base_4;
  logic [24:0] rounded_4;

  always_ff @(posedge clk) begin
    sign_4 <= sign_3;
    kind_4 <= kind_3;
    base_4 <= base_3;
    rounded_4 <= rounded;
  end

  // Pack the result
  // The significand is added into the exponent field, so a rounded value of
  // 2^24 (a power-of-two pivot) carries into the exponent.
  logic [30:0] magnitude;
  logic [31:0] result;

  assign magnitude = {base_4, 23'd0} + {6'd0, rounded_4};

  always_comb begin
    case (kind_4)
      INFINITE: result = {sign_4, 8'hFF, 23'd0};
      ZERO:     result = {sign_4, 31'd0};
      NAN:      result = 32'h7FC00000;
      default:  result = {sign_4, magnitude};
    endcase
  end

  always_ff @(posedge clk) begin
    out_r <= result;
  end

endmodule
