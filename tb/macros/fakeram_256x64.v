// Behavioural model of fakeram_256x64

module fakeram_256x64 (
   rd_out,
   addr_in,
   we_in,
   wd_in,
   clk,
   ce_in
);
   parameter BITS = 64;
   parameter WORD_DEPTH = 256;
   parameter ADDR_WIDTH = 8;

   output reg [BITS-1:0]   rd_out;
   input  [ADDR_WIDTH-1:0] addr_in;
   input                   we_in;
   input  [BITS-1:0]       wd_in;
   input                   clk;
   input                   ce_in;

   reg [BITS-1:0] mem [0:WORD_DEPTH-1];
   integer i;

   // A write stores wd_in as the whole word. rd_out turns X after a write and
   // after a cycle with ce_in low, so a reader that expects it to hold will fail.
   always @(posedge clk) begin
      if (ce_in === 1'b0) begin
         rd_out <= {BITS{1'bx}};
      end
      else if (ce_in === 1'b1 && we_in === 1'b0 && ^addr_in !== 1'bx) begin
         rd_out <= mem[addr_in];
      end
      else if (ce_in === 1'b1 && we_in === 1'b1 && ^addr_in !== 1'bx) begin
         mem[addr_in] <= wd_in;
         rd_out <= {BITS{1'bx}};
      end
      else if (we_in === 1'b0) begin
         rd_out <= {BITS{1'bx}};
      end
      else if (^addr_in !== 1'bx) begin
         // Mark the word lost when the write itself is uncertain
         mem[addr_in] <= {BITS{1'bx}};
         rd_out <= {BITS{1'bx}};
      end
      else begin
         // Mark the whole array lost when a write may go anywhere
         for (i = 0; i < WORD_DEPTH; i = i + 1)
            mem[i] <= {BITS{1'bx}};
         rd_out <= {BITS{1'bx}};
      end
   end

endmodule
