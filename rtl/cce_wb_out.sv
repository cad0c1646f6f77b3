// ============================================================================
// cce_wb_out.sv: staging drain and writeback output queue
// ============================================================================

module cce_wb_out (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         rst_async_n,
  input  logic         scan_en,

  // Drain requests from tile control
  input  logic         drain_start,
  input  logic         drain_stage,
  input  logic [6:0]   drain_words,
  input  logic         drain_raw,
  input  logic [31:0]  drain_addr,
  output logic         drain_done,

  // Staging buffer reads
  output logic [1:0]   stage_rd_ce,
  output logic [5:0]   stage_rd_addr,
  input  logic [255:0] stage_rd0,
  input  logic [255:0] stage_rd1,

  // Writeback port
  output logic         wb_valid,
  input  logic         wb_ready,
  output logic [255:0] wb_data,
  output logic [31:0]  wb_addr,
  output logic [7:0]   wb_size,

  // Words held, for the status word
  output logic         queue_valid
);

  localparam int DEPTH         = 3;
  localparam int WORD_BITS     = 256 + 32 + 8;
  localparam int SELECT_GROUP  = 32;
  localparam int SELECT_COPIES = (WORD_BITS + SELECT_GROUP - 1) / SELECT_GROUP;

  // ==========================================================================
  // Drain sequencing
  // ==========================================================================

  logic        active;
  logic        active_stage;
  logic        active_raw;
  logic [6:0]  active_words;
  logic [5:0]  last_index;
  logic [31:0] active_base;
  logic        pending;
  logic        pending_stage;
  logic        pending_raw;
  logic [6:0]  pending_words;
  logic [31:0] pending_addr;
  logic [2:0]  fill;
  logic        in_flight;
  logic        issue;
  logic        last_read;
  logic        start;
  logic [31:0] issue_addr;

  // A read is issued only when its word is sure of an entry two cycles on,
  // counting the word already on the macro outputs.
  assign issue = active & !fill[2] & !(fill[1] & in_flight);
  assign last_read = issue & (stage_rd_addr == last_index);
  assign start = !active | last_read;
  assign drain_done = last_read;
  assign stage_rd_ce[0] = issue & !active_stage;
  assign stage_rd_ce[1] = issue & active_stage;

  // The word index is added to the low six bits of the word address only.
  // Its carry takes the upper bits from a copy of the base incremented once
  // per drain, to keep a 27-bit add off the read address path.
  logic [6:0]  index_sum;
  logic [20:0] base_upper_next;

  assign index_sum = {1'b0, active_base[10:5]} + {1'b0, stage_rd_addr};
  assign issue_addr = {index_sum[6] ? base_upper_next : active_base[31:11], index_sum[5:0], active_base[4:0]};

  // A drain requested during another waits as pending, and the next one
  // starts in the cycle after the last read, to keep the staging port busy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      pending <= 1'b0;
      stage_rd_addr <= 6'd0;
    end else begin
      if (start) begin
        active <= pending | drain_start;
        pending <= pending & drain_start;
        stage_rd_addr <= 6'd0;
      end else begin
        pending <= pending | drain_start;
        if (issue) begin
          stage_rd_addr <= stage_rd_addr + 6'd1;
        end
      end
    end
  end

  logic active_clk;

  cce_clock_gate u_active_gate (
    .clk     (clk),
    .en      (start),
    .test_en (scan_en),
    .gclk    (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (pending) begin
      active_stage <= pending_stage;
      active_raw <= pending_raw;
      active_words <= pending_words;
      last_index <= pending_words[5:0] - 6'd1;
      active_base <= pending_addr;
    end else begin
      active_stage <= drain_stage;
      active_raw <= drain_raw;
      active_words <= drain_words;
      last_index <= drain_words[5:0] - 6'd1;
      active_base <= drain_addr;
    end
  end

  // The incremented copy loads in the cycle after the base. The first read
  // of a drain has index 0, which never carries, so the copy is ready for
  // the second.
  logic base_loaded;
  logic upper_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_loaded <= 1'b0;
    end else begin
      base_loaded <= start;
    end
  end

  cce_clock_gate u_upper_gate (
    .clk     (clk),
    .en      (base_loaded),
    .test_en (scan_en),
    .gclk    (upper_clk)
  );

  always_ff @(posedge upper_clk)
    base_upper_next <= active_base[31:11] + 21'd1;

  // drain_start comes from the packer's last-write decode, too deep for a
  // gate enable. A drain can wait only behind an active one, so the pending
  // record is clocked while one is active and keeps its select.
  logic pending_clk;
  logic pending_load;

  cce_clock_gate u_pending_gate (
    .clk     (clk),
    .en      (active | pending),
    .test_en (scan_en),
    .gclk    (pending_clk)
  );

  assign pending_load = drain_start && (pending || !start);

  always_ff @(posedge pending_clk) begin
    if (pending_load) begin
      pending_stage <= drain_stage;
      pending_raw <= drain_raw;
      pending_words <= drain_words;
      pending_addr <= drain_addr;
    end
  end

  // ==========================================================================
  // Read in flight
  // ==========================================================================

  logic        read_stage;
  logic [31:0] read_addr;
  logic [7:0]  read_size;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= issue;
    end
  end

  logic read_clk;

  cce_clock_gate u_read_gate (
    .clk     (clk),
    .en      (issue),
    .test_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_stage <= active_stage;
    read_addr <= issue_addr;
    read_size <= {active_raw, active_words};
  end

  // ==========================================================================
  // Output queue
  // ==========================================================================

  logic [WORD_BITS-1:0] entry [DEPTH];
  logic [DEPTH-1:0]     write_select;
  logic [DEPTH-1:0]     read_select [SELECT_COPIES];
  logic [SELECT_COPIES-1:0] select_valid;
  logic [SELECT_COPIES-1:0] select_take;
  logic                 fill_valid;
  logic                 take;

  // Entries load straight from the macro outputs, in the one cycle that
  // their read data is valid.
  for (genvar k = 0; k < DEPTH; k++) begin : g_entry
    logic                 entry_clk;
    logic [WORD_BITS-1:0] word;

    cce_clock_gate u_gate (
      .clk     (clk),
      .en      (in_flight & write_select[k]),
      .test_en (scan_en),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk)
      word <= {read_size, read_addr, read_stage ? stage_rd1 : stage_rd0};

    assign entry[k] = word;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= 3'b001;
    end else if (in_flight) begin
      write_select <= {write_select[1:0], write_select[2]};
    end
  end

  // wb_ready reaches only the fill count and the select copies, each
  // through an AND gate of its own with its own copy of fill[0], so no
  // shared take net lies between the port and those flops. The port alone is
  // gated by the asynchronous reset. The logic takes the word as held, and
  // the synchronous reset of the flops that take loads qualifies it. The
  // status word has no reset, so queue_valid carries its own.
  assign wb_valid = fill[0] & rst_async_n;
  assign queue_valid = fill[0] & rst_n;
  assign take = fill_valid & wb_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill <= 3'b000;
      fill_valid <= 1'b0;
    end else if (in_flight && !take) begin
      fill <= {fill[1:0], 1'b1};
      fill_valid <= 1'b1;
    end else if (take && !in_flight) begin
      fill <= {1'b0, fill[2:1]};
      fill_valid <= fill[1];
    end
  end

  // Each copy of the one-hot select drives at most 32 bits of the output
  // mux, so the port paths need no buffer tree behind the select flops.
  // Each copy also keeps its own valid bit, which follows fill[0].
  assign select_take = select_valid & {SELECT_COPIES{wb_ready}};

  always_ff @(posedge clk) begin
    for (int g = 0; g < SELECT_COPIES; g++) begin
      if (!rst_n) begin
        read_select[g] <= 3'b001;
        select_valid[g] <= 1'b0;
      end else begin
        if (select_take[g]) begin
          read_select[g] <= {read_select[g][1:0], read_select[g][2]};
        end
        if (in_flight && !select_take[g]) begin
          select_valid[g] <= 1'b1;
        end else if (select_take[g] && !in_flight) begin
          select_valid[g] <= fill[1];
        end
      end
    end
  end

  logic [WORD_BITS-1:0] word_out;

  always_comb begin
    for (int i = 0; i < WORD_BITS; i++) begin
      word_out[i] = |(read_select[i / SELECT_GROUP] & {entry[2][i], entry[1][i], entry[0][i]});
    end
  end

  assign wb_data = word_out[255:0];
  assign wb_addr = word_out[287:256];
  assign wb_size = word_out[295:288];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  assert property (@(posedge clk) !rst_async_n |-> !wb_valid)
    else $error("word offered while the core reset is asserted");

  assert property (@(posedge clk) disable iff (!rst_n)
                   wb_valid && !wb_ready |=> !rst_async_n || (wb_valid && $stable(wb_data) && $stable(wb_addr) && $stable(wb_size)))
    else $error("writeback word changed before it was taken");

  assert property (@(posedge clk) disable iff (!rst_n)
                   issue && stage_rd_addr != 6'd0 |-> issue_addr == read_addr + 32'd32)
    else $error("staging words read out of order");

  assert property (@(posedge clk) disable iff (!rst_n) drain_start |-> !pending)
    else $error("drain requested with two tiles already in staging");

  assert property (@(posedge clk) disable iff (!rst_n) drain_start |-> drain_words != 7'd0 && drain_words <= 7'd64)
    else $error("drain word count out of range");

  for (genvar g = 1; g < SELECT_COPIES; g++) begin : g_select_check
    assert property (@(posedge clk) disable iff (!rst_n) read_select[g] == read_select[0])
      else $error("output select copies disagree");
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   fill_valid == fill[0] && select_valid == {SELECT_COPIES{fill[0]}})
    else $error("copies of the queue's valid bit disagree");

endmodule
