// Behavioural model of ICGx1_ASAP7_75t_R

module ICGx1_ASAP7_75t_R (
   GCLK,
   ENA,
   SE,
   CLK
);
   output GCLK;
   input  ENA;
   input  SE;
   input  CLK;

   reg enable_latch;

   // Hold the enable in a latch that is open while CLK is low
   /* verilator lint_off LATCH */
   always @(*) begin
      if (!CLK)
         enable_latch = ENA | SE;
   end
   /* verilator lint_on LATCH */

   assign GCLK = CLK & enable_latch;

endmodule
