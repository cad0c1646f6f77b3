// ============================================================================
// cce_sync_latency.sv: synchronizer with a random extra cycle per change
// ============================================================================

// Compiled in place of rtl/cce_sync.sv by the project's latency run only.
module cce_sync (
    input  logic clk,
    input  logic rst_n,
    input  logic d,
    output logic q
);

    logic first_stage;
    logic second_stage;
    logic delayed;

    // A change that meets the first stage's edge may resolve to the old
    // value and be taken at the next edge. Each change is delayed at
    // random, by one cycle at most.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            first_stage  <= 1'b0;
            second_stage <= 1'b0;
            delayed      <= 1'b0;
        end else begin
            if (d != first_stage && !delayed && $urandom_range(1) == 1) begin
                delayed <= 1'b1;
            end else begin
                first_stage <= d;
                delayed     <= 1'b0;
            end
            second_stage <= first_stage;
        end
    end

    assign q = second_stage;

endmodule
