// Behavioural models of the kit's tie cells, for the own RTL runs that instantiate them
// (rtl/ldl_rev_bit.sv). Sign-off's bench takes kit cells from Liberty and needs none.

module TIEHIx1_ASAP7_75t_R (output H);
    assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_R (output L);
    assign L = 1'b0;
endmodule
