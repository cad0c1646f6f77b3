// ============================================================================
// cce_mutant_miter.sv: design and descriptor mutant side by side
// ============================================================================

// Stands in for the top in the mutant miter build, so that the bench drives
// both designs and checks the original's outputs as usual.
module piautos_cce #(
  parameter int RESIDUAL_LANES = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_clk,
  input  logic         apb_rst_n,
  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [271:0] frag_data,
  input  logic [31:0]  frag_addr,
  input  logic         frag_last,
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [255:0] wb_data,
  output logic [31:0]  wb_addr,
  output logic [7:0]   wb_size,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  input  logic [3:0]   apb_pstrb,
  input  logic [2:0]   apb_pprot,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // --------------------------------------------------------------------------
  // Both designs
  // --------------------------------------------------------------------------

  logic [347:0] outputs_original;
  logic [347:0] outputs_mutant;

  piautos_cce_original #(.RESIDUAL_LANES(RESIDUAL_LANES)) u_original (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .frag_valid  (frag_valid),
    .frag_ready  (outputs_original[0]),
    .frag_data   (frag_data),
    .frag_addr   (frag_addr),
    .frag_last   (frag_last),
    .wb_valid    (outputs_original[1]),
    .wb_ready    (wb_ready),
    .wb_data     (outputs_original[257:2]),
    .wb_addr     (outputs_original[289:258]),
    .wb_size     (outputs_original[297:290]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (outputs_original[329:298]),
    .apb_pready  (outputs_original[330]),
    .apb_pslverr (outputs_original[331]),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (outputs_original[347:332])
  );

  piautos_cce_mutant #(.RESIDUAL_LANES(RESIDUAL_LANES)) u_mutant (
    .clk         (clk),
    .rst_n       (rst_n),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .frag_valid  (frag_valid),
    .frag_ready  (outputs_mutant[0]),
    .frag_data   (frag_data),
    .frag_addr   (frag_addr),
    .frag_last   (frag_last),
    .wb_valid    (outputs_mutant[1]),
    .wb_ready    (wb_ready),
    .wb_data     (outputs_mutant[257:2]),
    .wb_addr     (outputs_mutant[289:258]),
    .wb_size     (outputs_mutant[297:290]),
    .apb_psel    (apb_psel),
    .apb_penable (apb_penable),
    .apb_pwrite  (apb_pwrite),
    .apb_paddr   (apb_paddr),
    .apb_pwdata  (apb_pwdata),
    .apb_pstrb   (apb_pstrb),
    .apb_pprot   (apb_pprot),
    .apb_prdata  (outputs_mutant[329:298]),
    .apb_pready  (outputs_mutant[330]),
    .apb_pslverr (outputs_mutant[331]),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (outputs_mutant[347:332])
  );

  assign frag_ready  = outputs_original[0];
  assign wb_valid    = outputs_original[1];
  assign wb_data     = outputs_original[257:2];
  assign wb_addr     = outputs_original[289:258];
  assign wb_size     = outputs_original[297:290];
  assign apb_prdata  = outputs_original[329:298];
  assign apb_pready  = outputs_original[330];
  assign apb_pslverr = outputs_original[331];
  assign scan_out    = outputs_original[347:332];

  // --------------------------------------------------------------------------
  // Output comparison
  // --------------------------------------------------------------------------

  // Every output counts at both edges of both clocks, valid or not.
  int samples = 0;

  function automatic void compare(string edge_name);
    samples++;
    if (outputs_original !== outputs_mutant)
      $error("mutant miter: outputs apart at %s, %0.3f ns: %h", edge_name, $realtime,
             outputs_original ^ outputs_mutant);
  endfunction

  always @(posedge clk) compare("clk rise");
  always @(negedge clk) compare("clk fall");
  always @(posedge apb_clk) compare("apb_clk rise");
  always @(negedge apb_clk) compare("apb_clk fall");

  // --------------------------------------------------------------------------
  // Mutant activity
  // --------------------------------------------------------------------------

  // Cycles in which the tile settings of the two designs differ, which a
  // core reset after a tile's last write brings about.
  int settings_apart = 0;

  always @(posedge clk)
    if ({u_original.tile_raw, u_original.tile_bits, u_original.tile_min, u_original.tile_width,
         u_original.tile_esc_prefix, u_original.tile_esc_len, u_original.tile_addr}
        !== {u_mutant.tile_raw, u_mutant.tile_bits, u_mutant.tile_min, u_mutant.tile_width,
             u_mutant.tile_esc_prefix, u_mutant.tile_esc_len, u_mutant.tile_addr})
      settings_apart++;

  final
    $display("CHECKS mutant miter: %0d output samples equal, tile settings apart in %0d cycles",
             samples, settings_apart);

endmodule
