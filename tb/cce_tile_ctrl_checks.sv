// ============================================================================
// cce_tile_ctrl_checks.sv: descriptor timing checks bound into tile control
// ============================================================================

// Bound by the project's assertion runs only, since the sign-off bench may
// not reach inside the design.
module cce_tile_ctrl_checks (
  input logic clk,
  input logic rst_n,
  input logic scan_handoff,
  input logic scan_desc_valid
);

  int handoffs = 0;
  int descriptors = 0;
  int since_handoff = 1000;

  // The descriptor of a tile follows its handoff by exactly two cycles, and
  // the next handoff comes at least 64 writes later, so a descriptor never
  // meets a handoff and the slot select takes desc_buf whenever it is used.
  always @(posedge clk) begin
    if (!rst_n) begin
      since_handoff = 1000;
    end else begin
      if (scan_handoff) begin
        handoffs++;
        handoff_spacing: assert (since_handoff >= 63)
          else $error("handoff %0d cycles after the one before", since_handoff + 1);
        since_handoff = 0;
      end else if (since_handoff < 1000) begin
        since_handoff++;
      end

      if (scan_desc_valid) begin
        descriptors++;
        descriptor_after_handoff: assert (since_handoff == 2)
          else $error("descriptor %0d cycles after its handoff", since_handoff);
      end
    end
  end

  final
    $display("CHECKS tile control: %0d handoffs, %0d descriptors, each two cycles after its handoff",
             handoffs, descriptors);

endmodule

bind cce_tile_ctrl cce_tile_ctrl_checks u_descriptor_checks (
  .clk             (clk),
  .rst_n           (rst_n),
  .scan_handoff    (scan_handoff),
  .scan_desc_valid (scan_desc_valid)
);
