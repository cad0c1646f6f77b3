// ============================================================================
// cce_raw_expand.sv: sample expansion of a pair for uncompressed tiles
// ============================================================================

module cce_raw_expand (
  input  logic [255:0] expand_row,
  input  logic [4:0]   expand_ptr0,
  input  logic [4:0]   expand_ptr1,
  output logic [255:0] expand_word
);

  logic [1:0][3:0][31:0] fragments;
  logic [1:0][3:0][31:0] samples;
  logic [1:0][3:0][1:0]  pointers;

  assign fragments = expand_row;

  // sample 0 always names fragment 0
  assign pointers[0] = {expand_ptr0[4:3], expand_ptr0[2:1], {1'b0, expand_ptr0[0]}, 2'd0};
  assign pointers[1] = {expand_ptr1[4:3], expand_ptr1[2:1], {1'b0, expand_ptr1[0]}, 2'd0};

  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++)
      for (int sample = 0; sample < 4; sample++)
        samples[pixel][sample] = fragments[pixel][pointers[pixel][sample]];
  end

  assign expand_word = samples;

endmodule
