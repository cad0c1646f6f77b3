// ============================================================================
// cce_reset_sync.sv: reset synchronizer with asynchronous assertion
// ============================================================================

module cce_reset_sync (
    input  logic clk,
    input  logic rst_in_n,
    output logic rst_async_n,
    output logic rst_sync_n
);

    logic first_stage;
    logic second_stage;
    logic release_stage;

    // Synchronizer stages, the only non-scan flops
    always_ff @(posedge clk or negedge rst_in_n) begin
        if (!rst_in_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
        end else begin
            first_stage  <= 1'b1;
            second_stage <= first_stage;
        end
    end

    // Edge-aligned copy for synchronous resets
    always_ff @(posedge clk)
        release_stage <= second_stage;

    assign rst_async_n = second_stage;
    assign rst_sync_n  = release_stage;

endmodule
