// ============================================================================
// cce_scan.sv: pointer renumbering, buffer writes and channel range
// ============================================================================

module cce_scan (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Beats from the fragment input
  input  logic         beat_valid,
  output logic         beat_take,
  input  logic [271:0] beat_data,
  input  logic [5:0]   beat_row,
  input  logic         beat_first,
  input  logic         beat_end,
  input  logic         beat_bad,
  input  logic [31:0]  beat_tile_addr,
  input  logic         beat_force_raw,
  input  logic [7:0]   beat_esc_prefix,
  input  logic [3:0]   beat_esc_len,
  input  logic         input_busy,

  // Buffer pair from tile control
  input  logic         scan_buf,
  input  logic         scan_buf_free,

  // Color and pointer-map buffer writes
  output logic [1:0]   scan_wr_ce,
  output logic [5:0]   scan_wr_row,
  output logic [255:0] scan_color_wd,
  output logic [20:0]  scan_map_wd,

  // Tile descriptor to tile control
  output logic         scan_handoff,
  output logic         scan_desc_valid,
  output logic [31:0]  scan_min,
  output logic [31:0]  scan_max,
  output logic [9:0]   scan_frag_total,
  output logic [31:0]  scan_tile_addr,
  output logic         scan_force_raw,
  output logic [7:0]   scan_esc_prefix,
  output logic [3:0]   scan_esc_len,
  output logic         scan_busy,
  output logic         scan_drop
);

  // ==========================================================================
  // Renumbering
  // ==========================================================================

  typedef struct packed {
    logic [3:0] pattern;
    logic [1:0] rank3;
    logic [1:0] rank2;
    logic       rank1;
    logic [2:0] count;
    logic [7:0] source;
  } renumber_t;

  function automatic logic [3:0] pattern_index(input logic rank1, input logic [1:0] rank2,
                                               input logic [1:0] rank3);
    case ({rank1, rank2, rank3})
      5'b0_00_00: pattern_index = 4'd0;
      5'b0_00_01: pattern_index = 4'd1;
      5'b0_01_00: pattern_index = 4'd2;
      5'b0_01_01: pattern_index = 4'd3;
      5'b0_01_10: pattern_index = 4'd4;
      5'b1_00_00: pattern_index = 4'd5;
      5'b1_00_01: pattern_index = 4'd6;
      5'b1_00_10: pattern_index = 4'd7;
      5'b1_01_00: pattern_index = 4'd8;
      5'b1_01_01: pattern_index = 4'd9;
      5'b1_01_10: pattern_index = 4'd10;
      5'b1_10_00: pattern_index = 4'd11;
      5'b1_10_01: pattern_index = 4'd12;
      5'b1_10_10: pattern_index = 4'd13;
      default:    pattern_index = 4'd14;
    endcase
  endfunction

  // Each pointer value not seen before takes the next number, and the
  // source list records which input fragment that number stands for.
  function automatic renumber_t renumber(input logic [7:0] map);
    logic [1:0] pointer [4];
    logic [1:0] rank [4];
    logic [2:0] next;
    logic       seen;
    renumber_t  result;
    for (int s = 0; s < 4; s++) begin
      pointer[s] = map[2*s +: 2];
    end
    rank[0] = 2'd0;
    next = 3'd1;
    result.source = {6'd0, pointer[0]};
    for (int s = 1; s < 4; s++) begin
      seen = 1'b0;
      rank[s] = next[1:0];
      for (int t = 0; t < s; t++) begin
        if (pointer[s] == pointer[t]) begin
          seen = 1'b1;
          rank[s] = rank[t];
        end
      end
      // The source slot is chosen by case. Synthesis read an indexed
      // part-select into this struct field differently from simulation.
      if (!seen) begin
        case (next[1:0])
          2'd1:    result.source[3:2] = pointer[s];
          2'd2:    result.source[5:4] = pointer[s];
          default: result.source[7:6] = pointer[s];
        endcase
        next = next + 3'd1;
      end
    end
    result.rank1 = rank[1][0];
    result.rank2 = rank[2];
    result.rank3 = rank[3];
    result.count = next;
    result.pattern = pattern_index(rank[1][0], rank[2], rank[3]);
    return result;
  endfunction

  // Fragment select
  function automatic logic [31:0] fragment(input logic [127:0] colors, input logic [1:0] index);
    case (index)
      2'd0:    fragment = colors[31:0];
      2'd1:    fragment = colors[63:32];
      2'd2:    fragment = colors[95:64];
      default: fragment = colors[127:96];
    endcase
  endfunction

  renumber_t      pixel [2];
  logic [255:0]   color_row;
  logic [20:0]    map_row;
  logic [7:0]     used_slots;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      pixel[p] = renumber(beat_data[136*p+128 +: 8]);
      for (int j = 0; j < 4; j++) begin
        used_slots[4*p+j] = (j < pixel[p].count);
        if (used_slots[4*p+j]) begin
          color_row[128*p+32*j +: 32] = fragment(beat_data[136*p +: 128], pixel[p].source[2*j +: 2]);
        end else begin
          color_row[128*p+32*j +: 32] = 32'd0;
        end
      end
      map_row[9*p +: 9] = {pixel[p].rank3, pixel[p].rank2, pixel[p].rank1, pixel[p].pattern};
    end
    map_row[20:18] = pixel[0].count + pixel[1].count - 3'd2;
  end

  // ==========================================================================
  // Write register
  // ==========================================================================

  // The first write of a tile waits here for its buffer pair. The hold is
  // decoded from two flops, so scan_buf_free must come from a flop.
  logic         s1_valid;
  logic [7:0]   s1_used;
  logic         s1_first;
  logic         s1_end;
  logic         s1_bad;
  logic         hold;
  logic         write;

  assign hold = s1_valid & !scan_buf_free;
  assign write = s1_valid & scan_buf_free;
  assign beat_take = beat_valid & !hold;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      scan_wr_row <= 6'd0;
    end else if (!hold) begin
      s1_valid <= beat_valid;
      scan_wr_row <= beat_row;
    end
  end

  logic s1_clk;

  cce_clock_gate u_s1_gate (
    .clk     (clk),
    .en      (!hold),
    .test_en (scan_en),
    .gclk    (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    scan_color_wd <= color_row;
    scan_map_wd <= map_row;
    s1_used <= used_slots;
    s1_first <= beat_first;
    s1_end <= beat_end;
    s1_bad <= beat_bad;
  end

  assign scan_wr_ce[0] = write & !scan_buf;
  assign scan_wr_ce[1] = write & scan_buf;
  assign scan_handoff = write & s1_end & !s1_bad;
  assign scan_busy = input_busy | s1_valid;

  // Per-tile settings
  logic [31:0] tile_addr;
  logic        tile_force_raw;
  logic [7:0]  tile_esc_prefix;
  logic [3:0]  tile_esc_len;

  logic settings_clk;

  cce_clock_gate u_settings_gate (
    .clk     (clk),
    .en      (beat_take & beat_first),
    .test_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    tile_addr <= beat_tile_addr;
    tile_force_raw <= beat_force_raw;
    tile_esc_prefix <= beat_esc_prefix;
    tile_esc_len <= beat_esc_len;
  end

  // The next tile can load its settings in the cycle after the handoff, so
  // the descriptor keeps its own copy until scan_desc_valid.
  logic desc_clk;

  cce_clock_gate u_desc_gate (
    .clk     (clk),
    .en      (scan_handoff),
    .test_en (scan_en),
    .gclk    (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    scan_tile_addr <= tile_addr;
    scan_force_raw <= tile_force_raw;
    scan_esc_prefix <= tile_esc_prefix;
    scan_esc_len <= tile_esc_len;
  end

  // ==========================================================================
  // Pair minimum and maximum
  // ==========================================================================

  function automatic logic [7:0] minimum(input logic [7:0] a, input logic [7:0] b);
    minimum = (a < b) ? a : b;
  endfunction

  function automatic logic [7:0] maximum(input logic [7:0] a, input logic [7:0] b);
    maximum = (a > b) ? a : b;
  endfunction

  logic [7:0] low_level0  [4][8];
  logic [7:0] high_level0 [4][8];
  logic [7:0] low_level1  [4][4];
  logic [7:0] high_level1 [4][4];
  logic [7:0] low_level2  [4][2];
  logic [7:0] high_level2 [4][2];
  logic [31:0] pair_min;
  logic [31:0] pair_max;

  // Unused slots hold zero, which cannot raise a maximum, so only the
  // minimum needs the mask.
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int f = 0; f < 8; f++) begin
        low_level0[c][f] = s1_used[f] ? scan_color_wd[32*f+8*c +: 8] : 8'hff;
        high_level0[c][f] = scan_color_wd[32*f+8*c +: 8];
      end
      for (int f = 0; f < 4; f++) begin
        low_level1[c][f] = minimum(low_level0[c][2*f], low_level0[c][2*f+1]);
        high_level1[c][f] = maximum(high_level0[c][2*f], high_level0[c][2*f+1]);
      end
      for (int f = 0; f < 2; f++) begin
        low_level2[c][f] = minimum(low_level1[c][2*f], low_level1[c][2*f+1]);
        high_level2[c][f] = maximum(high_level1[c][2*f], high_level1[c][2*f+1]);
      end
      pair_min[8*c +: 8] = minimum(low_level2[c][0], low_level2[c][1]);
      pair_max[8*c +: 8] = maximum(high_level2[c][0], high_level2[c][1]);
    end
  end

  logic        s2_valid;
  logic        s2_first;
  logic        s2_end;
  logic        s2_bad;
  logic [31:0] s2_min;
  logic [31:0] s2_max;
  logic [3:0]  s2_total;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= write;
    end
  end

  // The pair figures load only with a write, since nothing reads them
  // while s2_valid is low.
  logic s2_clk;

  cce_clock_gate u_s2_gate (
    .clk     (clk),
    .en      (write),
    .test_en (scan_en),
    .gclk    (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    s2_first <= s1_first;
    s2_end <= s1_end;
    s2_bad <= s1_bad;
    s2_min <= pair_min;
    s2_max <= pair_max;
    s2_total <= {1'b0, scan_map_wd[20:18]} + 4'd2;
  end

  // ==========================================================================
  // Running minimum, maximum and fragment total
  // ==========================================================================

  logic range_clk;

  cce_clock_gate u_range_gate (
    .clk     (clk),
    .en      (s2_valid),
    .test_en (scan_en),
    .gclk    (range_clk)
  );

  always_ff @(posedge range_clk) begin
    for (int c = 0; c < 4; c++) begin
      if (s2_first) begin
        scan_min[8*c +: 8] <= s2_min[8*c +: 8];
        scan_max[8*c +: 8] <= s2_max[8*c +: 8];
      end else begin
        scan_min[8*c +: 8] <= minimum(scan_min[8*c +: 8], s2_min[8*c +: 8]);
        scan_max[8*c +: 8] <= maximum(scan_max[8*c +: 8], s2_max[8*c +: 8]);
      end
    end
    if (s2_first) begin
      scan_frag_total <= {6'd0, s2_total};
    end else begin
      scan_frag_total <= scan_frag_total + {6'd0, s2_total};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_desc_valid <= 1'b0;
    end else begin
      scan_desc_valid <= s2_valid & s2_end & !s2_bad;
    end
  end

  assign scan_drop = s2_valid & s2_end & s2_bad;

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) disable iff (!rst_n) write && s1_first |-> scan_wr_row == 6'd0)
    else $error("first beat of a tile not on row 0");

  assert property (@(posedge clk) disable iff (!rst_n) scan_handoff |-> scan_wr_row == 6'd63)
    else $error("handoff before row 63");

endmodule
