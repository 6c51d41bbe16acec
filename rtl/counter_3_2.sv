// ------------------------------------------------------------------
// counter_3_2.sv : three-input counter from two-input gates
// ------------------------------------------------------------------

module counter_3_2 (
    input  logic [2:0] bits,
    output logic       sum,
    output logic       carry
);

    logic pair;

    assign pair  = bits[0] ^ bits[1];
    assign sum   = pair ^ bits[2];
    assign carry = pair ? bits[2] : bits[0];

endmodule
