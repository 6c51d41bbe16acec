// ------------------------------------------------------------------
// sync_2ff.sv : two-flop level synchronizer
// ------------------------------------------------------------------

module sync_2ff (
    input  logic clk,
    input  logic rst_n,
    input  logic clear,
    input  logic in_async,
    output logic out_sync
);

    logic stage1;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            stage1   <= 1'b0;
            out_sync <= 1'b0;
        end else if (clear) begin
            stage1   <= 1'b0;
            out_sync <= 1'b0;
        end else begin
            stage1   <= in_async;
            out_sync <= stage1;
        end
    end

endmodule
