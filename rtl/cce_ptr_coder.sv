// ============================================================================
// cce_ptr_coder.sv: two-lane pointer coder and code table reads
// ============================================================================

module cce_ptr_coder #(
  parameter int RESIDUAL_LANES = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // read issue from tile control
  input  logic             rd_valid,
  input  logic             rd_buf,
  input  logic [5:0]       rd_row,

  // pipeline holds
  input  logic             hold_stage,
  output logic             hold_split,
  output logic             hold_split_next,

  // pointer-map buffers
  input  logic [20:0]      map_rd0,
  input  logic [20:0]      map_rd1,

  // code tables
  output logic             tab_rd_ce,
  output logic [5:0]       tab_rd_addr0,
  output logic [5:0]       tab_rd_addr1,
  input  logic [255:0]     tab_rd0,
  input  logic [255:0]     tab_rd1,

  // tile settings by buffer pair
  input  logic [1:0]       tile_raw,
  input  logic [1:0][5:0]  tile_bits,
  input  logic [1:0][7:0]  tile_esc_prefix,
  input  logic [1:0][3:0]  tile_esc_len,

  // gather step of the residual path
  output logic             gather_valid,
  output logic             gather_first,
  output logic             gather_buf,
  output logic             gather_raw,
  output logic [2:0]       gather_count0,
  output logic [4:0]       gather_ptr0,
  output logic [4:0]       gather_ptr1,

  // coded pair to the residual path
  output logic             pair_valid,
  output logic             pair_first,
  output logic             pair_last,
  output logic             pair_buf,
  output logic             pair_raw,
  output logic             pair_split,
  output logic [3:0]       pair_count,
  output logic [23:0]      pair_codes,
  output logic [4:0]       pair_code_bits,
  output logic [8:0]       pair_bits_head,
  output logic [8:0]       pair_bits_tail
);

  localparam int SPLIT_FRAGS = (RESIDUAL_LANES < 7) ? RESIDUAL_LANES : 7;

  logic freeze;

  assign freeze = hold_split | hold_stage;

  // ==========================================================================
  // Adaptation step
  // ==========================================================================

  // Length classes: 0 escape, 1 shorter (1 to 3), 2 steady (4 to 6), 3 longer.
  function automatic logic [1:0] length_class(input logic [3:0] length);
    if (length == 4'd0)
      return 2'd0;
    else if (length <= 4'd3)
      return 2'd1;
    else if (length <= 4'd6)
      return 2'd2;
    else
      return 2'd3;
  endfunction

  function automatic logic [3:0] step_state(input logic [3:0] state, input logic [1:0] kind);
    case (kind)
      2'd0:    return (state >= 4'd11) ? 4'd15 : state + 4'd4;
      2'd1:    return (state == 4'd0) ? 4'd0 : state - 4'd1;
      2'd2:    return state;
      default: return (state == 4'd15) ? 4'd15 : state + 4'd1;
    endcase
  endfunction

  function automatic logic [1:0] top_pointer(input logic [4:0] pointers);
    logic [1:0] top;
    top = {1'b0, pointers[0]};
    if (pointers[2:1] > top)
      top = pointers[2:1];
    if (pointers[4:3] > top)
      top = pointers[4:3];
    return top;
  endfunction

  // ==========================================================================
  // Map row and table read issue
  // ==========================================================================

  logic        map_valid;
  logic        map_buf;
  logic        map_first;
  logic        map_last;
  logic        map_column0;
  logic [20:0] map_row;
  logic [1:0]  map_top0;
  logic [1:0]  map_top1;
  logic [1:0]  left_top;
  logic [5:0]  issue_addr0;
  logic [5:0]  issue_addr1;
  logic        issue_ce;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid   <= 1'b0;
      map_buf     <= 1'b0;
      map_first   <= 1'b0;
      map_last    <= 1'b0;
      map_column0 <= 1'b0;
    end else if (!freeze) begin
      map_valid   <= rd_valid;
      map_buf     <= rd_buf;
      map_first   <= rd_row == 6'd0;
      map_last    <= rd_row == 6'd63;
      map_column0 <= rd_row[2:0] == 3'd0;
    end
  end

  assign map_row  = map_buf ? map_rd1 : map_rd0;
  assign map_top0 = top_pointer(map_row[8:4]);
  assign map_top1 = top_pointer(map_row[17:13]);

  // left neighbour of pixel 2k is pixel 2k-1 of the previous pair
  always_ff @(posedge clk) begin
    if (!rst_n)
      left_top <= 2'd0;
    else if (!freeze && map_valid)
      left_top <= map_top1;
  end

  // A held cycle reads the tables again at the previous addresses, so the
  // coding step sees the same words in the cycle after the hold.
  assign tab_rd_ce    = freeze ? issue_ce    : map_valid;
  assign tab_rd_addr0 = freeze ? issue_addr0 : {(map_column0 ? 2'd0 : left_top), map_row[3:0]};
  assign tab_rd_addr1 = freeze ? issue_addr1 : {map_top0, map_row[12:9]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_ce    <= 1'b0;
      issue_addr0 <= 6'd0;
      issue_addr1 <= 6'd0;
    end else begin
      issue_ce    <= tab_rd_ce;
      issue_addr0 <= tab_rd_addr0;
      issue_addr1 <= tab_rd_addr1;
    end
  end

  // ==========================================================================
  // Coding step
  // ==========================================================================

  logic        step_valid;
  logic        step_first;
  logic        step_last;
  logic        step_buf;
  logic [3:0]  step_pattern0;
  logic [3:0]  step_pattern1;
  logic [4:0]  step_ptr0;
  logic [4:0]  step_ptr1;
  logic [1:0]  step_top0;
  logic [3:0]  step_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      step_first <= 1'b0;
      step_last  <= 1'b0;
      step_buf   <= 1'b0;
    end else if (!freeze) begin
      step_valid <= map_valid;
      step_first <= map_first;
      step_last  <= map_last;
      step_buf   <= map_buf;
    end
  end

  logic step_clk;

  cce_clock_gate u_step_gate (
    .clk     (clk),
    .en      (!freeze),
    .test_en (scan_en),
    .gclk    (step_clk)
  );

  always_ff @(posedge step_clk) begin
    step_pattern0 <= map_row[3:0];
    step_pattern1 <= map_row[12:9];
    step_ptr0     <= map_row[8:4];
    step_ptr1     <= map_row[17:13];
    step_top0     <= map_top0;
    step_count    <= {1'b0, map_row[20:18]} + 4'd2;
  end

  logic [3:0]       state;
  logic [3:0]       state_in;
  logic [3:0][3:0]  lane1_state;
  logic [3:0][15:0] lane1_entry;
  logic [15:0]      entry0;
  logic [15:0]      entry1;
  logic [1:0]       class0;
  logic [1:0]       class1;
  logic [3:0]       state_out;

  assign state_in = step_first ? 4'd0 : state;
  assign entry0   = tab_rd0[16*state_in +: 16];
  assign class0   = length_class(entry0[15:12]);

  // Lane 1 selects its entry for each of the four states lane 0 can leave,
  // in parallel with lane 0, and lane 0's length class picks one.
  always_comb begin
    for (int kind = 0; kind < 4; kind++) begin
      lane1_state[kind] = step_state(state_in, 2'(kind));
      lane1_entry[kind] = tab_rd1[16*lane1_state[kind] +: 16];
    end
  end

  assign entry1    = lane1_entry[class0];
  assign class1    = length_class(entry1[15:12]);
  assign state_out = step_state(lane1_state[class0], class1);

  // The gate takes the enable mux off the coding step's path into state.
  logic state_clk;

  cce_clock_gate u_state_gate (
    .clk     (clk),
    .en      (!rst_n | (!freeze & step_valid)),
    .test_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk) begin
    if (!rst_n)
      state <= 4'd0;
    else
      state <= state_out;
  end

  // ==========================================================================
  // Code finish and split decision
  // ==========================================================================

  logic        gather_last;
  logic [3:0]  gather_pattern0;
  logic [3:0]  gather_pattern1;
  logic [3:0]  gather_count;
  logic [15:0] gather_entry0;
  logic [15:0] gather_entry1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gather_valid <= 1'b0;
      gather_first <= 1'b0;
      gather_last  <= 1'b0;
      gather_buf   <= 1'b0;
    end else if (!freeze) begin
      gather_valid <= step_valid;
      gather_first <= step_first;
      gather_last  <= step_last;
      gather_buf   <= step_buf;
    end
  end

  logic gather_clk;

  cce_clock_gate u_gather_gate (
    .clk     (clk),
    .en      (!freeze),
    .test_en (scan_en),
    .gclk    (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_pattern0 <= step_pattern0;
    gather_pattern1 <= step_pattern1;
    gather_ptr0     <= step_ptr0;
    gather_ptr1     <= step_ptr1;
    gather_count0   <= {1'b0, step_top0} + 3'd1;
    gather_count    <= step_count;
    gather_entry0   <= entry0;
    gather_entry1   <= entry1;
  end

  // tile settings: from the slot on a tile's first pair, then held
  logic       raw_held;
  logic [5:0] bits_held;
  logic [7:0] prefix_held;
  logic [3:0] esc_len_held;
  logic [5:0] bits_now;
  logic [7:0] prefix_now;
  logic [3:0] esc_len_now;

  assign gather_raw  = gather_first ? tile_raw[gather_buf]        : raw_held;
  assign bits_now    = gather_first ? tile_bits[gather_buf]       : bits_held;
  assign prefix_now  = gather_first ? tile_esc_prefix[gather_buf] : prefix_held;
  assign esc_len_now = gather_first ? tile_esc_len[gather_buf]    : esc_len_held;

  logic held_clk;

  cce_clock_gate u_held_gate (
    .clk     (clk),
    .en      (!rst_n | (!freeze & gather_valid & gather_first)),
    .test_en (scan_en),
    .gclk    (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      raw_held     <= 1'b0;
      bits_held    <= 6'd0;
      prefix_held  <= 8'd0;
      esc_len_held <= 4'd1;
    end else begin
      raw_held     <= gather_raw;
      bits_held    <= bits_now;
      prefix_held  <= prefix_now;
      esc_len_held <= esc_len_now;
    end
  end

  function automatic logic [11:0] low_bits(input logic [11:0] value, input logic [3:0] count);
    return value & ~(12'hfff << count);
  endfunction

  logic [11:0] escape0;
  logic [11:0] escape1;
  logic [11:0] code0;
  logic [11:0] code1;
  logic [3:0]  length0;
  logic [3:0]  length1;
  logic [23:0] codes;
  logic [4:0]  code_bits;
  logic [3:0]  count;
  logic [5:0]  bits;
  logic [9:0]  bits_all;
  logic [8:0]  bits_head;
  logic [8:0]  bits_tail;
  logic        split;
  logic [11:0] prefix;

  // only the low P bits of the prefix register are sent
  assign prefix  = low_bits({4'd0, prefix_now}, esc_len_now);
  assign escape0 = ({8'd0, gather_pattern0} << esc_len_now) | prefix;
  assign escape1 = ({8'd0, gather_pattern1} << esc_len_now) | prefix;

  always_comb begin
    if (gather_raw) begin
      code0   = 12'd0;
      code1   = 12'd0;
      length0 = 4'd0;
      length1 = 4'd0;
    end else begin
      code0   = (gather_entry0[15:12] == 4'd0) ? escape0 : low_bits(gather_entry0[11:0], gather_entry0[15:12]);
      code1   = (gather_entry1[15:12] == 4'd0) ? escape1 : low_bits(gather_entry1[11:0], gather_entry1[15:12]);
      length0 = (gather_entry0[15:12] == 4'd0) ? esc_len_now + 4'd4 : gather_entry0[15:12];
      length1 = (gather_entry1[15:12] == 4'd0) ? esc_len_now + 4'd4 : gather_entry1[15:12];
    end
  end

  assign codes     = {12'd0, code0} | ({12'd0, code1} << length0);
  assign code_bits = {1'b0, length0} + {1'b0, length1};
  assign count     = gather_raw ? 4'd8  : gather_count;
  assign bits      = gather_raw ? 6'd32 : bits_now;
  assign bits_all  = {5'd0, code_bits} + {6'd0, count} * {4'd0, bits};
  assign bits_head = {4'd0, code_bits} + 9'(SPLIT_FRAGS) * {3'd0, bits};
  assign bits_tail = {5'd0, count - 4'(SPLIT_FRAGS)} * {3'd0, bits};

  // A pair over 256 bits, or over the residual lanes, is merged in two parts.
  // With b = 0 the lanes have nothing to place, so the pair stays whole.
  assign split = gather_valid && !gather_raw
               && (((count > 4'(RESIDUAL_LANES)) && bits != 6'd0) || (bits_all > 10'd256));

  assign hold_split_next = hold_stage ? hold_split : (!hold_split && split);

  always_ff @(posedge clk) begin
    if (!rst_n)
      hold_split <= 1'b0;
    else
      hold_split <= hold_split_next;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_valid <= 1'b0;
      pair_first <= 1'b0;
      pair_last  <= 1'b0;
      pair_buf   <= 1'b0;
      pair_raw   <= 1'b0;
      pair_split <= 1'b0;
    end else if (!freeze) begin
      pair_valid <= gather_valid;
      pair_first <= gather_first;
      pair_last  <= gather_last;
      pair_buf   <= gather_buf;
      pair_raw   <= gather_raw;
      pair_split <= split;
    end
  end

  logic pair_clk;

  cce_clock_gate u_pair_gate (
    .clk     (clk),
    .en      (!freeze),
    .test_en (scan_en),
    .gclk    (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    pair_count     <= count;
    pair_codes     <= codes;
    pair_code_bits <= code_bits;
    pair_bits_head <= split ? bits_head : bits_all[8:0];
    pair_bits_tail <= bits_tail;
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  table_read_in_encode: assert property (@(posedge clk) disable iff (!rst_n)
    tab_rd_ce |-> (freeze ? step_valid : map_valid));

  map_total_matches: assert property (@(posedge clk) disable iff (!rst_n)
    map_valid |-> ({2'd0, map_top0} + {2'd0, map_top1} == {1'b0, map_row[20:18]}));

  code_length_bound: assert property (@(posedge clk) disable iff (!rst_n)
    (gather_valid && !gather_raw) |-> (gather_entry0[15:12] <= 4'd12 && gather_entry1[15:12] <= 4'd12));

  escape_length_legal: assert property (@(posedge clk) disable iff (!rst_n)
    (gather_valid && !gather_raw) |-> (esc_len_now >= 4'd1 && esc_len_now <= 4'd8));

endmodule
