// ============================================================================
// cce_descriptor_formal.sv: proof of descriptor timing in the scan path
// ============================================================================

// scan_buf_free is left free, so the proof holds for every order of encode
// and writeback. The properties are those of cce_tile_ctrl_checks.sv.
module cce_descriptor_formal (
  input logic         clk,
  input logic         rst_n,
  input logic         rst_async_n,
  input logic         frag_valid,
  input logic [271:0] frag_data,
  input logic [31:0]  frag_addr,
  input logic         frag_last,
  input logic         cfg_enable,
  input logic         cfg_force_raw,
  input logic [7:0]   cfg_esc_prefix,
  input logic [3:0]   cfg_esc_len,
  input logic         scan_buf,
  input logic         scan_buf_free
);

  logic         frag_ready;
  logic         beat_valid;
  logic         beat_take;
  logic [271:0] beat_data;
  logic [5:0]   beat_row;
  logic         beat_first;
  logic         beat_end;
  logic         beat_bad;
  logic [31:0]  beat_tile_addr;
  logic         beat_force_raw;
  logic [7:0]   beat_esc_prefix;
  logic [3:0]   beat_esc_len;
  logic         input_busy;
  logic         scan_handoff;
  logic         scan_desc_valid;

  cce_frag_in u_frag_in (
    .clk             (clk),
    .rst_n           (rst_n),
    .rst_async_n     (rst_async_n),
    .scan_en         (1'b0),
    .frag_valid      (frag_valid),
    .frag_ready      (frag_ready),
    .frag_data       (frag_data),
    .frag_addr       (frag_addr),
    .frag_last       (frag_last),
    .cfg_enable      (cfg_enable),
    .cfg_force_raw   (cfg_force_raw),
    .cfg_esc_prefix  (cfg_esc_prefix),
    .cfg_esc_len     (cfg_esc_len),
    .beat_valid      (beat_valid),
    .beat_take       (beat_take),
    .beat_data       (beat_data),
    .beat_row        (beat_row),
    .beat_first      (beat_first),
    .beat_end        (beat_end),
    .beat_bad        (beat_bad),
    .beat_tile_addr  (beat_tile_addr),
    .beat_force_raw  (beat_force_raw),
    .beat_esc_prefix (beat_esc_prefix),
    .beat_esc_len    (beat_esc_len),
    .input_busy      (input_busy)
  );

  cce_scan u_scan (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .beat_valid      (beat_valid),
    .beat_take       (beat_take),
    .beat_data       (beat_data),
    .beat_row        (beat_row),
    .beat_first      (beat_first),
    .beat_end        (beat_end),
    .beat_bad        (beat_bad),
    .beat_tile_addr  (beat_tile_addr),
    .beat_force_raw  (beat_force_raw),
    .beat_esc_prefix (beat_esc_prefix),
    .beat_esc_len    (beat_esc_len),
    .input_busy      (input_busy),
    .scan_buf        (scan_buf),
    .scan_buf_free   (scan_buf_free),
    .scan_wr_ce      (),
    .scan_wr_row     (),
    .scan_color_wd   (),
    .scan_map_wd     (),
    .scan_handoff    (scan_handoff),
    .scan_desc_valid (scan_desc_valid),
    .scan_min        (),
    .scan_max        (),
    .scan_frag_total (),
    .scan_tile_addr  (),
    .scan_force_raw  (),
    .scan_esc_prefix (),
    .scan_esc_len    (),
    .scan_busy       (),
    .scan_drop       ()
  );

  // Reset in the first cycle, and at any time after
  reg started = 1'b0;

  always @(posedge clk)
    started <= 1'b1;

  always @(*)
    if (!started)
      assume (!rst_n);

  // Handoffs of the last two cycles, and cycles since the last handoff
  reg       handoff_1;
  reg       handoff_2;
  reg [6:0] since_handoff;

  always @(posedge clk) begin
    if (!rst_n) begin
      handoff_1     <= 1'b0;
      handoff_2     <= 1'b0;
      since_handoff <= 7'd127;
    end else begin
      handoff_1     <= scan_handoff;
      handoff_2     <= handoff_1;
      if (scan_handoff)
        since_handoff <= 7'd0;
      else if (since_handoff != 7'd127)
        since_handoff <= since_handoff + 7'd1;
    end
  end

  always @(*) begin
    if (started && rst_n) begin
      descriptor_two_after_handoff: assert (scan_desc_valid == handoff_2);
      handoff_spacing: assert (!scan_handoff || since_handoff >= 7'd63);
      descriptor_apart_from_handoff: assert (!(scan_desc_valid && scan_handoff));
    end
  end

endmodule
