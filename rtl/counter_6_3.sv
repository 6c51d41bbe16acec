// ------------------------------------------------------------------
// counter_6_3.sv : six-input bit-stacking counter
// ------------------------------------------------------------------

module counter_6_3 (
    input  logic [5:0] bits,
    output logic [2:0] count
);

    logic [2:0] first_stack;
    logic [2:0] second_stack;
    logic [2:0] merge_any;
    logic [2:0] merge_both;
    logic       first_odd;
    logic       second_odd;
    logic       at_least_two;
    logic       at_least_four;
    logic       all_six;

    bit_stacker_3 u_first  (.bits(bits[2:0]), .stack(first_stack));
    bit_stacker_3 u_second (.bits(bits[5:3]), .stack(second_stack));

    // Merge the reversed first stack with the second stack
    assign merge_any[0]  = first_stack[2] | second_stack[0];
    assign merge_any[1]  = first_stack[1] | second_stack[1];
    assign merge_any[2]  = first_stack[0] | second_stack[2];
    assign merge_both[0] = first_stack[2] & second_stack[0];
    assign merge_both[1] = first_stack[1] & second_stack[1];
    assign merge_both[2] = first_stack[0] & second_stack[2];

    // Count bits from the merged stacks
    assign at_least_two  = (merge_any[0] & merge_any[1]) | (merge_any[0] & merge_any[2]) | (merge_any[1] & merge_any[2]);
    assign at_least_four = merge_both[0] | merge_both[1] | merge_both[2];
    assign all_six       = merge_both[0] & merge_both[1] & merge_both[2];

    assign first_odd  = (first_stack[0] & ~first_stack[1]) | first_stack[2];
    assign second_odd = (second_stack[0] & ~second_stack[1]) | second_stack[2];

    assign count[0] = first_odd ^ second_odd;
    assign count[1] = (at_least_two & ~at_least_four) | all_six;
    assign count[2] = at_least_four;

endmodule
