// ----------------------------------------------------------------------
// metal_tie.sv  Tie pair whose value a metal-only change can set
// ----------------------------------------------------------------------
//
// Both tie cells stand in every copy, and the value is taken from the one
// of VALUE. Synthesis and layout keep both, side by side, so that a metal
// change can move the net from one tie to the other.

module metal_tie #(
    parameter logic VALUE = 1'b0
) (
    output logic value
);

    logic high;
    logic low;

    TIEHIx1_ASAP7_75t_L tie_high (
        .H (high)
    );

    TIELOx1_ASAP7_75t_L tie_low (
        .L (low)
    );

    assign value = VALUE ? high : low;

endmodule
