// ------------------------------------------------------------------
// bit_stacker_3.sv : three-bit stacker, ones packed low
// ------------------------------------------------------------------

module bit_stacker_3 (
    input  logic [2:0] bits,
    output logic [2:0] stack
);

    assign stack[0] = bits[0] | bits[1] | bits[2];
    assign stack[1] = (bits[0] & bits[1]) | (bits[0] & bits[2]) | (bits[1] & bits[2]);
    assign stack[2] = bits[0] & bits[1] & bits[2];

endmodule
