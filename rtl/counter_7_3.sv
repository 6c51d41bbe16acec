// ------------------------------------------------------------------
// counter_7_3.sv : seven-input bit-stacking counter
// ------------------------------------------------------------------

module counter_7_3 (
    input  logic [6:0] bits,
    output logic [2:0] count
);

    logic [2:0] first_stack;
    logic [2:0] second_stack;
    logic [2:0] merge_any;
    logic [2:0] merge_both;
    logic [2:0] lower_stack;
    logic [2:0] upper_stack;
    logic       first_odd;
    logic       second_odd;
    logic       extra;

    bit_stacker_3 u_first  (.bits(bits[2:0]), .stack(first_stack));
    bit_stacker_3 u_second (.bits(bits[5:3]), .stack(second_stack));

    // Merge the reversed first stack with the second stack
    assign merge_any[0]  = first_stack[2] | second_stack[0];
    assign merge_any[1]  = first_stack[1] | second_stack[1];
    assign merge_any[2]  = first_stack[0] | second_stack[2];
    assign merge_both[0] = first_stack[2] & second_stack[0];
    assign merge_both[1] = first_stack[1] & second_stack[1];
    assign merge_both[2] = first_stack[0] & second_stack[2];

    // Six-bit stack: lower_stack[i] is count > i, upper_stack[i] is count > i + 3
    bit_stacker_3 u_lower (.bits(merge_any),  .stack(lower_stack));
    bit_stacker_3 u_upper (.bits(merge_both), .stack(upper_stack));

    assign first_odd  = (first_stack[0] & ~first_stack[1]) | first_stack[2];
    assign second_odd = (second_stack[0] & ~second_stack[1]) | second_stack[2];
    assign extra      = bits[6];

    // The seventh bit shifts the six-bit count by one
    assign count[0] = first_odd ^ second_odd ^ extra;
    assign count[1] = extra ? ((lower_stack[0] & ~lower_stack[2]) | upper_stack[1])
                            : ((lower_stack[1] & ~upper_stack[0]) | upper_stack[2]);
    assign count[2] = upper_stack[0] | (extra & lower_stack[2]);

endmodule
