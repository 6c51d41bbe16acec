// ------------------------------------------------------------------
// compressor_4_2.sv : four-to-two compressor
// ------------------------------------------------------------------

module compressor_4_2 (
    input  logic [3:0] bits,
    input  logic       carry_in,
    output logic       sum,
    output logic       carry,
    output logic       carry_out
);

    logic first_pair;
    logic second_pair;
    logic parity;

    assign first_pair  = bits[0] ^ bits[1];
    assign second_pair = bits[2] ^ bits[3];
    assign parity      = first_pair ^ second_pair;

    // carry_out depends on bits[2:0] only, so it never ripples
    assign carry_out = first_pair ? bits[2] : bits[0];
    assign sum       = parity ^ carry_in;
    assign carry     = parity ? carry_in : bits[3];

endmodule
