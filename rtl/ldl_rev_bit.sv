// Metal-programmable revision bit
//
// A tie-high and a tie-low cell stand side by side, and the bit takes the output of one of
// them. Both cells stay in the layout (dont_touch), so that a later revision flips the bit by
// moving one wire or via from one tie output to the other, with no change to the base layers
// (doc/plan.rst, Spare cells and metal-only changes).

module ldl_rev_bit #(
    parameter bit VALUE = 1'b0
) (
    output logic bit_out
);

    logic tie_high;
    logic tie_low;

    (* dont_touch = "true" *)
    TIEHIx1_ASAP7_75t_R u_tie_high (
        .H (tie_high)
    );

    (* dont_touch = "true" *)
    TIELOx1_ASAP7_75t_R u_tie_low (
        .L (tie_low)
    );

    assign bit_out = VALUE ? tie_high : tie_low;

endmodule
