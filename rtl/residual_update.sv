// ------------------------------------------------------------------
// residual_update.sv : subtract, saturate and claim one row
// ------------------------------------------------------------------

module residual_update (
    input  logic [7:0][3:0] residual,
    input  logic [7:0]      unowned,
    input  logic [7:0]      core,
    input  logic [7:0]      halo,
    input  logic [3:0]      scale,
    input  logic [4:0]      core_limit,
    input  logic [4:0]      halo_limit,
    input  logic            core_claims,
    input  logic            halo_claims,
    output logic [7:0][3:0] residual_next,
    output logic [7:0]      claim
);

    for (genvar c = 0; c < 8; c++) begin : g_pixel
        logic [3:0] prediction;
        logic [4:0] borrow;
        logic [3:0] difference;
        logic       below_core;
        logic       below_halo;

        assign prediction = ({4{core[c]}} & scale) | ({4{halo[c]}} & {1'b0, scale[3:1]});

        // Ripple borrow, four bits
        assign borrow[0] = 1'b0;

        for (genvar i = 0; i < 4; i++) begin : g_bit
            assign difference[i] = residual[c][i] ^ prediction[i] ^ borrow[i];
            assign borrow[i+1]   = (~residual[c][i] & prediction[i])
                                 | (~residual[c][i] & borrow[i])
                                 | (prediction[i] & borrow[i]);
        end

        assign residual_next[c] = borrow[4] ? 4'd0 : difference;

        // residual - p < T is residual < p + T, so the compare runs beside the subtract
        magnitude_compare #(.WIDTH(5)) u_below_core (
            .left  ({1'b0, residual[c]}),
            .right (core_limit),
            .less  (below_core)
        );

        magnitude_compare #(.WIDTH(5)) u_below_halo (
            .left  ({1'b0, residual[c]}),
            .right (halo_limit),
            .less  (below_halo)
        );

        assign claim[c] = unowned[c]
                        & ((core[c] & core_claims & below_core) | (halo[c] & halo_claims & below_halo));
    end

endmodule
