// ------------------------------------------------------------------
// piece_row_sums.sv : pixel count, charge and moment of a row
// ------------------------------------------------------------------

module piece_row_sums (
    input  logic [7:0][3:0] charge,
    input  logic [7:0]      member,
    output logic [3:0]      pixel_count,
    output logic [6:0]      charge_sum,
    output logic [8:0]      column_moment
);

    logic [2:0]       seven_count;
    logic [2:0]       increment_carry;
    logic [7:0][6:0]  charge_operands;
    logic [6:0]       charge_partial;
    logic [6:0]       charge_carry;
    logic [11:0][8:0] moment_operands;
    logic [8:0]       moment_partial;
    logic [8:0]       moment_carry;

    // ------------------------------------------------------------------
    // Pixel count: 7:3 counter and the eighth pixel
    // ------------------------------------------------------------------
    counter_7_3 u_pixel_counter (
        .bits  (member[6:0]),
        .count (seven_count)
    );

    assign pixel_count[0]     = seven_count[0] ^ member[7];
    assign increment_carry[0] = seven_count[0] & member[7];
    assign pixel_count[1]     = seven_count[1] ^ increment_carry[0];
    assign increment_carry[1] = seven_count[1] & increment_carry[0];
    assign pixel_count[2]     = seven_count[2] ^ increment_carry[1];
    assign increment_carry[2] = seven_count[2] & increment_carry[1];
    assign pixel_count[3]     = increment_carry[2];

    // ------------------------------------------------------------------
    // Charge sum
    // ------------------------------------------------------------------
    for (genvar c = 0; c < 8; c++) begin : g_charge
        assign charge_operands[c] = {3'b000, charge[c]};
    end

    carry_save_tree_8 #(.WIDTH(7)) u_charge_tree (
        .operands (charge_operands),
        .sum      (charge_partial),
        .carry    (charge_carry)
    );

    prefix_adder #(.WIDTH(7)) u_charge_adder (
        .augend   (charge_partial),
        .addend   (charge_carry),
        .carry_in (1'b0),
        .sum      (charge_sum)
    );

    // ------------------------------------------------------------------
    // Column moment: charge times column, one operand per set column bit
    // ------------------------------------------------------------------
    assign moment_operands[0]  = {5'd0, charge[1]};
    assign moment_operands[1]  = {4'd0, charge[2], 1'b0};
    assign moment_operands[2]  = {5'd0, charge[3]};
    assign moment_operands[3]  = {4'd0, charge[3], 1'b0};
    assign moment_operands[4]  = {3'd0, charge[4], 2'b00};
    assign moment_operands[5]  = {5'd0, charge[5]};
    assign moment_operands[6]  = {3'd0, charge[5], 2'b00};
    assign moment_operands[7]  = {4'd0, charge[6], 1'b0};
    assign moment_operands[8]  = {3'd0, charge[6], 2'b00};
    assign moment_operands[9]  = {5'd0, charge[7]};
    assign moment_operands[10] = {4'd0, charge[7], 1'b0};
    assign moment_operands[11] = {3'd0, charge[7], 2'b00};

    carry_save_tree_12 #(.WIDTH(9)) u_moment_tree (
        .operands (moment_operands),
        .sum      (moment_partial),
        .carry    (moment_carry)
    );

    prefix_adder #(.WIDTH(9)) u_moment_adder (
        .augend   (moment_partial),
        .addend   (moment_carry),
        .carry_in (1'b0),
        .sum      (column_moment)
    );

endmodule
