// ----------------------------------------------------------------------
// metal_or.sv  Kept OR gate whose second input a metal change can drive
// ----------------------------------------------------------------------

module metal_or (
    input  logic data,
    input  logic set,
    output logic value
);

    OR2x2_ASAP7_75t_L gate (
        .A (data),
        .B (set),
        .Y (value)
    );

endmodule
