// ------------------------------------------------------------------
// absolute_difference.sv : magnitude of a two's-complement difference
// ------------------------------------------------------------------

module absolute_difference #(
    parameter int WIDTH = 8
) (
    input  logic [WIDTH-1:0] minuend,
    input  logic [WIDTH-1:0] subtrahend,
    output logic [WIDTH-1:0] magnitude
);

    logic [WIDTH-1:0] difference;
    logic             negative;

    // The caller sizes WIDTH so that the signed difference fits
    prefix_adder #(.WIDTH(WIDTH)) u_subtract (
        .augend   (minuend),
        .addend   (~subtrahend),
        .carry_in (1'b1),
        .sum      (difference)
    );

    assign negative = difference[WIDTH-1];

    prefix_adder #(.WIDTH(WIDTH)) u_negate (
        .augend   (difference ^ {WIDTH{negative}}),
        .addend   ('0),
        .carry_in (negative),
        .sum      (magnitude)
    );

endmodule
