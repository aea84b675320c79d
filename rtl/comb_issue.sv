// ----------------------------------------------------------------------
// comb_issue.sv    Window tags, soft-buffer access and credits
// ----------------------------------------------------------------------

module comb_issue #(
  parameter int CREDITS = 8
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         op_valid,
  output logic         op_take,
  input  logic         op_access,
  input  logic         op_update,
  input  logic         op_emit,
  input  logic         op_first_lap,
  input  logic [15:0]  op_lanes,
  input  logic [15:0]  op_mask,
  input  logic [9:0]   op_tag0,
  input  logic [9:0]   op_tag1,
  input  logic         op_two_words,
  input  logic [6:0]   op_window_offset,
  input  logic [95:0]  op_data,
  input  logic [14:0]  op_offset,
  input  logic [7:0]   op_id,
  input  logic [1:0]   op_block,
  input  logic [2:0]   op_slot,
  input  logic         op_retx,
  input  logic         op_tail,
  input  logic         op_uncombined,
  input  logic         op_last,
  input  logic         op_stream_end,
  input  logic [1:0]   op_stream,

  input  logic         credit_return,

  // Soft-buffer macros
  output logic [3:0]   mem_enable,
  output logic [3:0]   mem_write,
  output logic [31:0]  mem_address,

  // Write-back data select
  output logic         writeback_valid,
  output logic [1:0]   writeback_entry,
  output logic         writeback_pair,

  // Read capture, cycle after the macro read
  output logic         capture_valid,
  output logic [1:0]   capture_macro,

  // Window select, decoded a stage early
  output logic         word_load,
  output logic [2:0]   word_source0,
  output logic [2:0]   word_source1,

  // Window select
  output logic         select_valid,
  output logic [6:0]   select_window_offset,
  output logic         select_fill_load,
  output logic [1:0]   select_fill_entry,
  output logic [15:0]  select_bypass_lanes,
  output logic [3:0]   select_bypass_shift,

  // Lane arithmetic
  output logic         lane_valid,
  output logic         lane_access,
  output logic         lane_update,
  output logic         lane_emit,
  output logic         lane_first_lap,
  output logic [15:0]  lane_lanes,
  output logic [15:0]  lane_mask,
  output logic [95:0]  lane_data,
  output logic [14:0]  lane_offset,
  output logic [7:0]   lane_id,
  output logic [1:0]   lane_block,
  output logic [2:0]   lane_slot,
  output logic         lane_retx,
  output logic         lane_tail,
  output logic         lane_uncombined,
  output logic         lane_last,
  output logic         lane_stream_end,

  // Insert into the window
  output logic         insert_valid,
  output logic [1:0]   insert_entry0,
  output logic [1:0]   insert_entry1,
  output logic         insert_two_words,
  output logic [6:0]   insert_window_offset,
  output logic [127:0] insert_enables
);

  localparam logic [2:0] SOURCE_FILL = 3'd4;

  typedef struct packed {
    logic        access;
    logic        update;
    logic        emit;
    logic        first_lap;
    logic [15:0] lanes;
    logic [15:0] mask;
    logic        two_words;
    logic [6:0]  window_offset;
    logic [2:0]  source0;
    logic [2:0]  source1;
    logic [1:0]  entry0;
    logic [1:0]  entry1;
    logic        read;
    logic [1:0]  read_macro;
    logic [1:0]  fill_entry;
  } control_t;

  typedef struct packed {
    logic [95:0] data;
    logic [14:0] offset;
    logic [7:0]  id;
    logic [1:0]  block;
    logic [2:0]  slot;
    logic        retx;
    logic        tail;
    logic        uncombined;
    logic        last;
    logic        stream_end;
    logic [1:0]  stream;
  } payload_t;

  control_t   issue_control;
  control_t   macro_control;
  control_t   read_control;
  control_t   gather_control;
  control_t   result_control;
  payload_t   issue_payload;
  payload_t   macro_payload;
  payload_t   read_payload;
  payload_t   gather_payload;
  logic       issue_valid;
  logic       macro_valid;
  logic       read_valid;
  logic       gather_valid;
  logic       result_valid;

  // ----------------------------------------------------------------------
  // Window tags
  // ----------------------------------------------------------------------

  logic [9:0] entry_tag   [4];
  logic       entry_valid [4];
  logic       entry_dirty [4];
  logic [2:0] entry_age   [4];

  logic [3:0] hit0;
  logic [3:0] hit1;
  logic [1:0] hit0_index;
  logic [1:0] hit1_index;
  logic       miss0;
  logic       miss1;
  logic       prefetch;
  logic       need_fill;
  logic [9:0] fill_tag;
  logic [3:0] eligible;
  logic [3:0] replaceable;
  logic [1:0] victim;
  logic       victim_found;
  logic       victim_dirty;
  logic [3:0] candidate;
  logic [1:0] candidate_index;
  logic       candidate_found;

  function automatic logic [1:0] first_set(input logic [3:0] bits);
    if (bits[0])
      return 2'd0;
    else if (bits[1])
      return 2'd1;
    else if (bits[2])
      return 2'd2;
    else
      return 2'd3;
  endfunction

  logic       evict_valid;
  logic [1:0] evict_entry;
  logic [1:0] evict_macro;
  logic [7:0] evict_address;
  logic [3:0] evict_here;

  for (genvar e = 0; e < 4; e++) begin : g_compare
    assign hit0[e] = op_valid & op_access & entry_valid[e] & (entry_tag[e] == op_tag0);
    assign hit1[e] = op_valid & op_access & op_two_words & entry_valid[e] & (entry_tag[e] == op_tag1);

    // A clean victim or a write-back needs every insert of the ops that
    // used the entry to have landed, five edges after their issue.
    // Nothing is replaced or written back in the cycle of an eviction
    // write, which owns the write path and blocks reads.
    assign eligible[e]  = !evict_valid
                        & (!entry_valid[e]
                         | (!entry_dirty[e] & (entry_age[e] >= 3'd5) & !hit0[e] & !hit1[e]));
    assign candidate[e] = !evict_valid
                        & entry_valid[e] & entry_dirty[e] & (entry_age[e] >= 3'd5)
                        & !hit0[e] & !hit1[e];
  end

  assign hit0_index      = first_set(hit0);
  assign hit1_index      = first_set(hit1);
  assign miss0           = op_valid & op_access & (hit0 == 4'b0000);
  assign miss1           = op_valid & op_access & op_two_words & (hit1 == 4'b0000);
  assign prefetch        = miss0 & miss1;
  assign need_fill       = miss0 | miss1;
  assign fill_tag        = miss0 ? op_tag0 : op_tag1;
  assign candidate_index = first_set(candidate);
  assign candidate_found = (candidate != 4'b0000);

  // A clean entry is preferred, then a settled dirty one. An entry unused
  // for 3 cycles can be taken too, since its last insert lands before the
  // eviction write reads it. It is treated as dirty.
  logic [3:0] young;
  logic [1:0] dirty_victim;

  for (genvar e = 0; e < 4; e++) begin : g_replace
    assign young[e]       = !evict_valid & entry_valid[e] & (entry_age[e] >= 3'd3) & (entry_age[e] < 3'd5)
                          & !hit0[e] & !hit1[e];
    assign replaceable[e] = !evict_valid
                          & (!entry_valid[e] | ((entry_age[e] >= 3'd3) & !hit0[e] & !hit1[e]));
  end

  assign victim_found = (replaceable != 4'b0000);
  assign victim_dirty = (eligible == 4'b0000);
  assign dirty_victim = candidate_found ? candidate_index : first_set(young);
  assign victim       = victim_dirty ? dirty_victim : first_set(eligible);

  // ----------------------------------------------------------------------
  // Issue decision
  // ----------------------------------------------------------------------

  logic [3:0] credit;
  logic       credit_ok;
  logic       hazard;
  logic       go;
  logic       fill_go;
  logic       read_go;
  logic [1:0] read_macro;
  logic       writeback_go;
  logic [1:0] writeback_macro;

  // A new stream on the same code block may revisit positions that the
  // last stream wrote one or two cycles ago, before those inserts land.
  assign hazard = op_access
                & ((issue_valid & issue_control.update
                    & (issue_payload.stream != op_stream)
                    & (issue_payload.slot == op_slot)
                    & (issue_payload.block == op_block))
                 | (macro_valid & macro_control.update
                    & (macro_payload.stream != op_stream)
                    & (macro_payload.slot == op_slot)
                    & (macro_payload.block == op_block)));

  // ----------------------------------------------------------------------
  // Start wait
  // ----------------------------------------------------------------------

  // The opening access of a stream waits until the window also has an
  // entry for the stream's next word, so that no later op of the stream
  // waits. Free entries are counted from the tag state alone, to keep the
  // count off the tag compare. An op of one word that misses hits nothing,
  // and an op of two words may hit one free entry, so it needs three.
  logic [1:0] taken_stream;
  logic       taken_access;
  logic       opening;
  logic [3:0] free_now;
  logic [3:0] clean_now;
  logic       spare_found;
  logic       spare_three;
  logic       spare_clean;
  logic       spare_held;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      taken_stream <= 2'd0;
      taken_access <= 1'b0;
    end else if (op_take) begin
      taken_stream <= op_stream;
      taken_access <= op_access | (taken_access & (taken_stream == op_stream));
    end
  end

  assign opening = op_access & !(taken_access & (taken_stream == op_stream));

  for (genvar e = 0; e < 4; e++) begin : g_spare
    assign free_now[e]  = !entry_valid[e] | (entry_age[e] >= 3'd3);
    assign clean_now[e] = !entry_valid[e] | (!entry_dirty[e] & (entry_age[e] >= 3'd5));
  end

  assign spare_found = (free_now[0] & (free_now[1] | free_now[2] | free_now[3]))
                     | (free_now[1] & (free_now[2] | free_now[3]))
                     | (free_now[2] & free_now[3]);
  assign spare_three = (free_now[0] & free_now[1] & (free_now[2] | free_now[3]))
                     | (free_now[2] & free_now[3] & (free_now[0] | free_now[1]));
  assign spare_clean = !evict_valid & (op_two_words ? spare_three : spare_found) & (clean_now != 4'b0000);

  // No fill is made in an eviction cycle, so an opening fill that evicts
  // goes a cycle ahead of its op. The op then issues in the eviction cycle
  // on the spare counted at the fill.
  always_ff @(posedge core_clk) begin
    if (core_rst)
      spare_held <= 1'b0;
    else
      spare_held <= spare_found;
  end

  assign credit_ok = !op_emit | (credit != 4'd0);
  assign go        = op_valid & !hazard;
  assign fill_go   = op_valid & need_fill & victim_found & (prefetch | credit_ok);
  assign op_take   = go & !prefetch & credit_ok
                   & (need_fill ? (victim_found & (!opening | spare_clean))
                                : (!opening | victim_found | (evict_valid & spare_held)));

  // First-lap writes of an initial transmission need no read
  assign read_go    = fill_go & !op_first_lap;
  assign read_macro = fill_tag[9:8];

  assign writeback_macro = entry_tag[candidate_index][9:8];
  assign writeback_go    = candidate_found & !(read_go & (read_macro == writeback_macro));

  assign writeback_valid = evict_valid | writeback_go;
  assign writeback_entry = evict_valid ? evict_entry : candidate_index;
  assign writeback_pair  = evict_valid ? evict_macro[1] : writeback_macro[1];

  // ----------------------------------------------------------------------
  // Eviction of a dirty entry
  // ----------------------------------------------------------------------

  // A dirty entry taken by a fill keeps its old word until the fill lands
  // three edges later, so it is written back from the window in the next
  // cycle. That cycle is kept free of reads by the eligible terms above.
  // When the ordinary write-back already took the entry in the fill cycle,
  // no eviction write is needed.
  logic evict_next;

  assign evict_next = fill_go & victim_dirty & !writeback_go;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      evict_valid <= 1'b0;
    else
      evict_valid <= evict_next;
  end

  logic evict_clock;

  clock_gate u_evict_gate (
    .clk         (core_clk),
    .enable      (evict_next),
    .test_enable (scan_en),
    .gated_clk   (evict_clock)
  );

  always_ff @(posedge evict_clock) begin
    evict_entry   <= dirty_victim;
    evict_macro   <= entry_tag[dirty_victim][9:8];
    evict_address <= entry_tag[dirty_victim][7:0];
  end

  for (genvar k = 0; k < 4; k++) begin : g_evict
    assign evict_here[k] = evict_valid & (evict_macro == 2'(k));
  end

  // ----------------------------------------------------------------------
  // Tag state
  // ----------------------------------------------------------------------

  logic       insert_now;
  logic [3:0] inserted;

  assign insert_now = result_valid & result_control.update;

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic tag_clock;

    assign inserted[e] = insert_now
                       & ((result_control.entry0 == 2'(e))
                        | (result_control.two_words & (result_control.entry1 == 2'(e))));

    clock_gate u_tag_gate (
      .clk         (core_clk),
      .enable      (fill_go && victim == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    logic [9:0] tag;
    logic       valid;
    logic       dirty;
    logic [2:0] age;

    always_ff @(posedge tag_clock)
      tag <= fill_tag;

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        valid <= 1'b0;
        dirty <= 1'b0;
        age   <= 3'd7;
      end else if (fill_go && victim == 2'(e)) begin
        valid <= 1'b1;
        dirty <= 1'b0;
        age   <= 3'd0;
      end else begin
        if (inserted[e])
          dirty <= 1'b1;
        else if (writeback_go && candidate_index == 2'(e))
          dirty <= 1'b0;

        if (op_take && (hit0[e] || hit1[e]))
          age <= 3'd0;
        else if (age != 3'd7)
          age <= age + 3'd1;
      end
    end

    assign entry_tag[e]   = tag;
    assign entry_valid[e] = valid;
    assign entry_dirty[e] = dirty;
    assign entry_age[e]   = age;
  end

  // ----------------------------------------------------------------------
  // Credits for the output queue
  // ----------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst)
      credit <= 4'(CREDITS);
    else
      credit <= credit - 4'(op_take & op_emit) + 4'(credit_return);
  end

  // ----------------------------------------------------------------------
  // Macro control
  // ----------------------------------------------------------------------

  for (genvar k = 0; k < 4; k++) begin : g_macro
    logic read_here;
    logic access_here;
    logic address_clock;

    assign read_here  = read_go & (read_macro == 2'(k));

    // The enable does not wait for the read decision, because a write-back
    // that loses the port to a read on this macro still enables it. An
    // enabled macro that is not read is written.
    assign access_here = read_here | evict_here[k] | (candidate_found & (writeback_macro == 2'(k)));

    logic       enable_bit;
    logic       write_bit;
    logic [7:0] address;

    always_ff @(posedge core_clk) begin
      if (core_rst)
        enable_bit <= 1'b0;
      else
        enable_bit <= access_here;
    end

    clock_gate u_address_gate (
      .clk         (core_clk),
      .enable      (access_here),
      .test_enable (scan_en),
      .gated_clk   (address_clock)
    );

    always_ff @(posedge address_clock) begin
      write_bit <= !read_here;
      if (read_here)
        address <= fill_tag[7:0];
      else if (evict_valid)
        address <= evict_address;
      else
        address <= entry_tag[candidate_index][7:0];
    end

    assign mem_enable[k]         = enable_bit;
    assign mem_write[k]          = write_bit;
    assign mem_address[8*k +: 8] = address;
  end

  // ----------------------------------------------------------------------
  // Operation pipeline
  // ----------------------------------------------------------------------

  control_t next_control;
  payload_t next_payload;

  always_comb begin
    next_control               = '0;
    next_control.access        = op_take & op_access;
    next_control.update        = op_take & op_update;
    next_control.emit          = op_take & op_emit;
    next_control.first_lap     = op_first_lap;
    next_control.lanes         = op_take ? op_lanes : 16'd0;
    next_control.mask          = op_mask;
    next_control.two_words     = op_two_words;
    next_control.window_offset = op_window_offset;
    next_control.source0       = miss0 ? SOURCE_FILL : {1'b0, hit0_index};
    next_control.source1       = miss1 ? SOURCE_FILL : {1'b0, hit1_index};
    next_control.entry0        = miss0 ? victim : hit0_index;
    next_control.entry1        = miss1 ? victim : hit1_index;
    next_control.read          = read_go;
    next_control.read_macro    = read_macro;
    next_control.fill_entry    = victim;

    next_payload.data          = op_data;
    next_payload.offset        = op_offset;
    next_payload.id            = op_id;
    next_payload.block         = op_block;
    next_payload.slot          = op_slot;
    next_payload.retx          = op_retx;
    next_payload.tail          = op_tail;
    next_payload.uncombined    = op_uncombined;
    next_payload.last          = op_last;
    next_payload.stream_end    = op_stream_end;
    next_payload.stream        = op_stream;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      issue_valid  <= 1'b0;
      macro_valid  <= 1'b0;
      read_valid   <= 1'b0;
      gather_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      issue_valid  <= op_take | fill_go;
      macro_valid  <= issue_valid;
      read_valid   <= macro_valid;
      gather_valid <= read_valid;
      result_valid <= gather_valid;
    end
  end

  logic issue_clock;
  logic macro_clock;
  logic read_clock;
  logic gather_clock;
  logic result_clock;

  clock_gate u_issue_gate (
    .clk         (core_clk),
    .enable      (op_take | fill_go),
    .test_enable (scan_en),
    .gated_clk   (issue_clock)
  );

  clock_gate u_macro_gate (
    .clk         (core_clk),
    .enable      (issue_valid),
    .test_enable (scan_en),
    .gated_clk   (macro_clock)
  );

  clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (macro_valid),
    .test_enable (scan_en),
    .gated_clk   (read_clock)
  );

  clock_gate u_gather_gate (
    .clk         (core_clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (gather_clock)
  );

  clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (gather_valid),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge issue_clock) begin
    issue_control <= next_control;
    issue_payload <= next_payload;
  end

  always_ff @(posedge macro_clock) begin
    macro_control <= issue_control;
    macro_payload <= issue_payload;
  end

  always_ff @(posedge read_clock) begin
    read_control <= macro_control;
    read_payload <= macro_payload;
  end

  always_ff @(posedge gather_clock) begin
    gather_control <= read_control;
    gather_payload <= read_payload;
  end

  // The insert's nibble enables across the two-word window are rotated
  // here, a stage ahead, so that the window offset and the lanes do not
  // fan out across the 512-bit insert in the cycle of the write (setup
  // at SS in run route-r2: -30.5 ps from insert_window_offset and
  // insert_lanes into the window entries).
  logic [127:0] gather_enables_wide;
  logic [127:0] result_enables;

  assign gather_enables_wide = {112'd0, gather_control.lanes};

  always_ff @(posedge result_clock) begin
    result_control <= gather_control;
    result_enables <= (gather_enables_wide << gather_control.window_offset)
                    | (gather_enables_wide >> (8'd128 - {1'b0, gather_control.window_offset}));
  end

  // ----------------------------------------------------------------------
  // Bypass of the insert still in flight
  // ----------------------------------------------------------------------

  // The op now in the macro stage reaches the window select when the op
  // now in the gather stage inserts. Their lane overlap is worked out here
  // and registered, to keep the offset subtraction off the select path.
  logic              bypass;
  logic              bypass_near;
  logic signed [7:0] lane_shift;
  logic [47:0]       lanes_padded;
  logic [4:0]        padded_shift;
  logic [47:0]       lanes_moved;
  logic [15:0]       bypass_lanes;
  logic [15:0]       read_bypass_lanes;
  logic [3:0]        read_bypass_shift;

  assign bypass = gather_valid
                & gather_control.update
                & (gather_control.lanes != 16'd0)
                & !gather_control.two_words
                & (macro_control.source0 != SOURCE_FILL)
                & (macro_control.entry0 == gather_control.entry0);

  assign lane_shift = signed'({macro_control.window_offset[6], macro_control.window_offset})
                    - signed'({gather_control.window_offset[6], gather_control.window_offset});

  // Lane k takes the insert lane k + lane_shift, when that lies in 0 to 15
  assign bypass_near  = (lane_shift > -8'sd16) & (lane_shift < 8'sd16);
  assign lanes_padded = {16'd0, gather_control.lanes, 16'd0};
  assign padded_shift = 5'(lane_shift) + 5'd16;
  assign lanes_moved  = lanes_padded >> padded_shift;
  assign bypass_lanes = (bypass & bypass_near) ? lanes_moved[15:0] : 16'd0;

  always_ff @(posedge read_clock) begin
    read_bypass_lanes <= bypass_lanes;
    read_bypass_shift <= lane_shift[3:0];
  end

  // ----------------------------------------------------------------------
  // Stage outputs
  // ----------------------------------------------------------------------

  assign capture_valid = macro_valid & macro_control.read;
  assign capture_macro = macro_control.read_macro;

  assign word_load    = macro_valid;
  assign word_source0 = macro_control.source0;
  assign word_source1 = macro_control.source1;

  assign select_valid         = read_valid;
  assign select_window_offset = read_control.window_offset;
  assign select_fill_load     = read_valid & read_control.read;
  assign select_fill_entry    = read_control.fill_entry;
  assign select_bypass_lanes  = read_bypass_lanes;
  assign select_bypass_shift  = read_bypass_shift;

  assign lane_valid      = gather_valid;
  assign lane_access     = gather_control.access;
  assign lane_update     = gather_control.update;
  assign lane_emit       = gather_valid & gather_control.emit;
  assign lane_first_lap  = gather_control.first_lap;
  assign lane_lanes      = gather_control.lanes;
  assign lane_mask       = gather_control.mask;
  assign lane_data       = gather_payload.data;
  assign lane_offset     = gather_payload.offset;
  assign lane_id         = gather_payload.id;
  assign lane_block      = gather_payload.block;
  assign lane_slot       = gather_payload.slot;
  assign lane_retx       = gather_payload.retx;
  assign lane_tail       = gather_payload.tail;
  assign lane_uncombined = gather_payload.uncombined;
  assign lane_last       = gather_payload.last;
  assign lane_stream_end = gather_payload.stream_end;

  assign insert_valid         = insert_now & (result_control.lanes != 16'd0);
  assign insert_entry0        = result_control.entry0;
  assign insert_entry1        = result_control.entry1;
  assign insert_two_words     = result_control.two_words;
  assign insert_window_offset = result_control.window_offset;
  assign insert_enables       = result_enables;

endmodule
