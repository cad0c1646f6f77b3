// ============================================================================
// cce_frag_in.sv: fragment input register, skid entries and tile framing
// ============================================================================

module cce_frag_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,
  input  logic         scan_en,

  // Fragment port
  input  logic         frag_valid,
  output logic         frag_ready,
  input  logic [271:0] frag_data,
  input  logic [31:0]  frag_addr,
  input  logic         frag_last,

  // Core configuration
  input  logic         cfg_enable,
  input  logic         cfg_force_raw,
  input  logic [7:0]   cfg_esc_prefix,
  input  logic [3:0]   cfg_esc_len,

  // Beats to the scan unit
  output logic         beat_valid,
  input  logic         beat_take,
  output logic [271:0] beat_data,
  output logic [5:0]   beat_row,
  output logic         beat_first,
  output logic         beat_end,
  output logic         beat_bad,
  output logic [31:0]  beat_tile_addr,
  output logic         beat_force_raw,
  output logic [7:0]   beat_esc_prefix,
  output logic [3:0]   beat_esc_len,
  output logic         input_busy
);

  localparam int ENTRIES = 2;

  // ==========================================================================
  // Port handshake and tile framing
  // ==========================================================================

  logic       ready_q;
  logic       accept;
  logic [5:0] beat_count;
  logic       discarding;
  logic       last_beat;
  logic       tile_open;
  logic       tile_open_next;

  // Only the port is gated by the asynchronous reset. The logic behind it
  // takes the handshake from ready_q, and the synchronous reset of the
  // flops that accept loads qualifies it, so no D input changes between the
  // reset input falling and the next edge.
  assign frag_ready = ready_q & rst_async_n;
  assign accept = frag_valid & ready_q;
  assign last_beat = &beat_count;
  assign tile_open = (beat_count != 6'd0) | discarding;
  assign tile_open_next = accept ? !frag_last : tile_open;

  // A tile ends at frag_last or after beat 63. A long tile leaves the rest of
  // its beats up to frag_last to be discarded, so the next tile starts clean.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= 6'd0;
      discarding <= 1'b0;
    end else if (accept) begin
      if (discarding) begin
        discarding <= !frag_last;
      end else begin
        beat_count <= frag_last ? 6'd0 : beat_count + 6'd1;
        discarding <= last_beat & !frag_last;
      end
    end
  end

  // Per-tile settings
  // Only one well-formed tile can have its beat 0 inside this unit, so one
  // register serves. A later beat 0 overwrites it only behind a short tile.
  logic settings_clk;

  cce_clock_gate u_settings_gate (
    .clk     (clk),
    .en      (accept & !tile_open),
    .test_en (scan_en),
    .gclk    (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    beat_tile_addr <= frag_addr;
    beat_force_raw <= cfg_force_raw;
    beat_esc_prefix <= cfg_esc_prefix;
    beat_esc_len <= cfg_esc_len;
  end

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic         in_valid;
  logic [271:0] in_data;
  logic [5:0]   in_row;
  logic         in_first;
  logic         in_end;
  logic         in_bad;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept & !discarding;
    end
  end

  // The register loads only with a beat, since nothing reads it while
  // in_valid is low.
  logic in_clk;

  cce_clock_gate u_in_gate (
    .clk     (clk),
    .en      (accept & !discarding),
    .test_en (scan_en),
    .gclk    (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_data <= frag_data;
    in_row <= beat_count;
    in_first <= (beat_count == 6'd0);
    in_end <= frag_last | last_beat;
    in_bad <= frag_last ^ last_beat;
  end

  // ==========================================================================
  // Skid entries
  // ==========================================================================

  // Every beat is written at the write pointer. When the entries are empty
  // the head is the input register itself, and a beat taken from there
  // moves both pointers in the same cycle.
  logic [271:0] entry_data  [ENTRIES];
  logic [5:0]   entry_row   [ENTRIES];
  logic         entry_first [ENTRIES];
  logic         entry_end   [ENTRIES];
  logic         entry_bad   [ENTRIES];
  logic         write_pointer;
  logic         read_pointer;
  logic [1:0]   occupancy;
  logic         head_in_entry;

  for (genvar k = 0; k < ENTRIES; k++) begin : g_entry
    logic         entry_clk;
    logic [271:0] data;
    logic [5:0]   row;
    logic         first;
    logic         last;
    logic         bad;

    cce_clock_gate u_gate (
      .clk     (clk),
      .en      (in_valid & (write_pointer == 1'(k))),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      data <= in_data;
      row <= in_row;
      first <= in_first;
      last <= in_end;
      bad <= in_bad;
    end

    assign entry_data[k] = data;
    assign entry_row[k] = row;
    assign entry_first[k] = first;
    assign entry_end[k] = last;
    assign entry_bad[k] = bad;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
      occupancy <= 2'd0;
    end else begin
      if (in_valid) begin
        write_pointer <= !write_pointer;
      end
      if (beat_take) begin
        read_pointer <= !read_pointer;
      end
      occupancy <= occupancy + {1'b0, in_valid} - {1'b0, beat_take};
    end
  end

  // Head of the queue
  assign head_in_entry = (occupancy != 2'd0);
  assign beat_valid = head_in_entry | in_valid;
  assign beat_data = head_in_entry ? entry_data[read_pointer] : in_data;
  assign beat_row = head_in_entry ? entry_row[read_pointer] : in_row;
  assign beat_first = head_in_entry ? entry_first[read_pointer] : in_first;
  assign beat_end = head_in_entry ? entry_end[read_pointer] : in_end;
  assign beat_bad = head_in_entry ? entry_bad[read_pointer] : in_bad;

  assign input_busy = tile_open | in_valid | head_in_entry;

  // ==========================================================================
  // Ready
  // ==========================================================================

  // Room is reserved for the beat in the input register, for one that may be
  // accepted at this edge and for one more at the next. A beat leaving this
  // cycle frees its entry, so sustained input keeps frag_ready high.
  logic [2:0] committed;
  logic       room;
  logic       ready_next;

  assign committed = {1'b0, occupancy} + {2'b0, in_valid} + {2'b0, ready_q};
  assign room = (committed <= 3'd1 + {2'b0, beat_take});
  assign ready_next = room & (cfg_enable | tile_open_next);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) !rst_async_n |-> !(frag_valid && frag_ready))
    else $error("beat accepted while the core reset is asserted");

  assert property (@(posedge clk) disable iff (!rst_n) !(in_valid && occupancy == 2'(ENTRIES)))
    else $error("skid entries overflow");

  assert property (@(posedge clk) disable iff (!rst_n) beat_take |-> beat_valid)
    else $error("beat taken from an empty queue");

endmodule
