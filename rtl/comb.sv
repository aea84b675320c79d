// ----------------------------------------------------------------------
// comb.sv    Soft combiner and soft-buffer access
// ----------------------------------------------------------------------

// Only LANES = 16 is implemented. The parameter is kept for the top.
module comb #(
  parameter int LANES = 16
) (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         llr_in_tvalid,
  output logic         llr_in_tready,
  input  logic [95:0]  llr_in_tdata,
  input  logic [19:0]  llr_in_tuser,
  input  logic         llr_in_tlast,

  output logic         llr_out_tvalid,
  input  logic         llr_out_tready,
  output logic [95:0]  llr_out_tdata,
  output logic [42:0]  llr_out_tuser,
  output logic         llr_out_tlast,

  input  logic [7:0]   slot_busy,
  input  logic [63:0]  slot_owner,
  input  logic [15:0]  slot_blocks,
  input  logic [7:0]   slot_large,
  input  logic [23:0]  slot_second,
  input  logic [98:0]  param_data,
  output logic [2:0]   param_slot,
  output logic [1:0]   param_block,

  output logic         stream_begin,
  output logic [2:0]   stream_begin_slot,
  output logic         stream_end,
  output logic [2:0]   stream_end_slot,
  output logic         stream_end_retx,
  output logic [1:0]   stream_end_block
);

  // ----------------------------------------------------------------------
  // Input port and parameter queue
  // ----------------------------------------------------------------------

  logic         tail_done;
  logic         tail_none;
  logic         stream_release;

  assign stream_release = tail_done | tail_none;
  logic         head_valid;
  logic         head_pop;
  logic [95:0]  head_data;
  logic [19:0]  head_user;
  logic         head_last;
  logic         head_first;
  logic         head_own;
  logic [2:0]   head_second;
  logic [67:0]  head_param;
  logic [14:0]  head_to_wrap;
  logic [15:0]  head_to_stored;

  comb_input u_input (
    .core_clk               (core_clk),
    .core_rst               (core_rst),
    .scan_en                (scan_en),
    .llr_in_tvalid          (llr_in_tvalid),
    .llr_in_tready          (llr_in_tready),
    .llr_in_tdata           (llr_in_tdata),
    .llr_in_tuser           (llr_in_tuser),
    .llr_in_tlast           (llr_in_tlast),
    .slot_busy              (slot_busy),
    .slot_owner             (slot_owner),
    .slot_blocks            (slot_blocks),
    .slot_large             (slot_large),
    .slot_second            (slot_second),
    .param_data             (param_data),
    .param_slot             (param_slot),
    .param_block            (param_block),
    .stream_begin           (stream_begin),
    .stream_begin_slot      (stream_begin_slot),
    .stream_release         (stream_release),
    .head_valid             (head_valid),
    .head_pop               (head_pop),
    .head_data              (head_data),
    .head_user              (head_user),
    .head_last              (head_last),
    .head_first             (head_first),
    .head_own               (head_own),
    .head_second            (head_second),
    .head_param             (head_param),
    .head_to_wrap           (head_to_wrap),
    .head_to_stored         (head_to_stored)
  );

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------

  logic         op_valid;
  logic         op_take;
  logic         op_access;
  logic         op_update;
  logic         op_emit;
  logic         op_first_lap;
  logic [15:0]  op_lanes;
  logic [15:0]  op_mask;
  logic [9:0]   op_tag0;
  logic [9:0]   op_tag1;
  logic         op_two_words;
  logic [6:0]   op_window_offset;
  logic [95:0]  op_data;
  logic [14:0]  op_offset;
  logic [7:0]   op_id;
  logic [1:0]   op_block;
  logic [2:0]   op_slot;
  logic         op_retx;
  logic         op_tail;
  logic         op_uncombined;
  logic         op_last;
  logic         op_stream_end;
  logic [1:0]   op_stream;

  comb_sequencer u_sequencer (
    .core_clk               (core_clk),
    .core_rst               (core_rst),
    .scan_en                (scan_en),
    .head_valid             (head_valid),
    .head_pop               (head_pop),
    .head_data              (head_data),
    .head_user              (head_user),
    .head_last              (head_last),
    .head_first             (head_first),
    .head_own               (head_own),
    .head_second            (head_second),
    .head_param             (head_param),
    .head_to_wrap           (head_to_wrap),
    .head_to_stored         (head_to_stored),
    .tail_none              (tail_none),
    .op_valid               (op_valid),
    .op_take                (op_take),
    .op_access              (op_access),
    .op_update              (op_update),
    .op_emit                (op_emit),
    .op_first_lap           (op_first_lap),
    .op_lanes               (op_lanes),
    .op_mask                (op_mask),
    .op_tag0                (op_tag0),
    .op_tag1                (op_tag1),
    .op_two_words           (op_two_words),
    .op_window_offset       (op_window_offset),
    .op_data                (op_data),
    .op_offset              (op_offset),
    .op_id                  (op_id),
    .op_block               (op_block),
    .op_slot                (op_slot),
    .op_retx                (op_retx),
    .op_tail                (op_tail),
    .op_uncombined          (op_uncombined),
    .op_last                (op_last),
    .op_stream_end          (op_stream_end),
    .op_stream              (op_stream)
  );

  // ----------------------------------------------------------------------
  // Issue and soft-buffer control
  // ----------------------------------------------------------------------

  logic           credit_return;
  logic [3:0]     mem_enable;
  logic [3:0]     mem_write;
  logic [31:0]    mem_address;
  logic [511:0]   mem_write_data;
  logic [1023:0]  mem_read_data;

  logic           writeback_valid;
  logic [1:0]     writeback_entry;
  logic           writeback_pair;
  logic           capture_valid;
  logic [1:0]     capture_macro;
  logic           word_load;
  logic [2:0]     word_source0;
  logic [2:0]     word_source1;
  logic           select_valid;
  logic [6:0]     select_window_offset;
  logic           select_fill_load;
  logic [1:0]     select_fill_entry;
  logic [15:0]    select_bypass_lanes;
  logic [3:0]     select_bypass_shift;

  logic           lane_valid;
  logic           lane_access;
  logic           lane_update;
  logic           lane_emit;
  logic           lane_first_lap;
  logic [15:0]    lane_lanes;
  logic [15:0]    lane_mask;
  logic [95:0]    lane_data;
  logic [14:0]    lane_offset;
  logic [7:0]     lane_id;
  logic [1:0]     lane_block;
  logic [2:0]     lane_slot;
  logic           lane_retx;
  logic           lane_tail;
  logic           lane_uncombined;
  logic           lane_last;
  logic           lane_stream_end;

  logic           insert_valid;
  logic [1:0]     insert_entry0;
  logic [1:0]     insert_entry1;
  logic           insert_two_words;
  logic [6:0]     insert_window_offset;
  logic [127:0]   insert_enables;

  localparam int CREDITS = 8;

  comb_issue #(
    .CREDITS (CREDITS)
  ) u_issue (
    .core_clk             (core_clk),
    .core_rst             (core_rst),
    .scan_en              (scan_en),
    .op_valid             (op_valid),
    .op_take              (op_take),
    .op_access            (op_access),
    .op_update            (op_update),
    .op_emit              (op_emit),
    .op_first_lap         (op_first_lap),
    .op_lanes             (op_lanes),
    .op_mask              (op_mask),
    .op_tag0              (op_tag0),
    .op_tag1              (op_tag1),
    .op_two_words         (op_two_words),
    .op_window_offset     (op_window_offset),
    .op_data              (op_data),
    .op_offset            (op_offset),
    .op_id                (op_id),
    .op_block             (op_block),
    .op_slot              (op_slot),
    .op_retx              (op_retx),
    .op_tail              (op_tail),
    .op_uncombined        (op_uncombined),
    .op_last              (op_last),
    .op_stream_end        (op_stream_end),
    .op_stream            (op_stream),
    .credit_return        (credit_return),
    .mem_enable           (mem_enable),
    .mem_write            (mem_write),
    .mem_address          (mem_address),
    .writeback_valid      (writeback_valid),
    .writeback_entry      (writeback_entry),
    .writeback_pair       (writeback_pair),
    .capture_valid        (capture_valid),
    .capture_macro        (capture_macro),
    .word_load            (word_load),
    .word_source0         (word_source0),
    .word_source1         (word_source1),
    .select_valid         (select_valid),
    .select_window_offset (select_window_offset),
    .select_fill_load     (select_fill_load),
    .select_fill_entry    (select_fill_entry),
    .select_bypass_lanes  (select_bypass_lanes),
    .select_bypass_shift  (select_bypass_shift),
    .lane_valid           (lane_valid),
    .lane_access          (lane_access),
    .lane_update          (lane_update),
    .lane_emit            (lane_emit),
    .lane_first_lap       (lane_first_lap),
    .lane_lanes           (lane_lanes),
    .lane_mask            (lane_mask),
    .lane_data            (lane_data),
    .lane_offset          (lane_offset),
    .lane_id              (lane_id),
    .lane_block           (lane_block),
    .lane_slot            (lane_slot),
    .lane_retx            (lane_retx),
    .lane_tail            (lane_tail),
    .lane_uncombined      (lane_uncombined),
    .lane_last            (lane_last),
    .lane_stream_end      (lane_stream_end),
    .insert_valid         (insert_valid),
    .insert_entry0        (insert_entry0),
    .insert_entry1        (insert_entry1),
    .insert_two_words     (insert_two_words),
    .insert_window_offset (insert_window_offset),
    .insert_enables       (insert_enables)
  );

  // ----------------------------------------------------------------------
  // Soft-buffer macros
  // ----------------------------------------------------------------------

  // Both macros of a pair share one write-data bus
  sbuf_ram u_sbuf0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (mem_enable[0]),
    .write       (mem_write[0]),
    .address     (mem_address[7:0]),
    .write_data  (mem_write_data[255:0]),
    .read_data   (mem_read_data[255:0])
  );

  sbuf_ram u_sbuf1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (mem_enable[1]),
    .write       (mem_write[1]),
    .address     (mem_address[15:8]),
    .write_data  (mem_write_data[255:0]),
    .read_data   (mem_read_data[511:256])
  );

  sbuf_ram u_sbuf2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (mem_enable[2]),
    .write       (mem_write[2]),
    .address     (mem_address[23:16]),
    .write_data  (mem_write_data[511:256]),
    .read_data   (mem_read_data[767:512])
  );

  sbuf_ram u_sbuf3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (mem_enable[3]),
    .write       (mem_write[3]),
    .address     (mem_address[31:24]),
    .write_data  (mem_write_data[511:256]),
    .read_data   (mem_read_data[1023:768])
  );

  // ----------------------------------------------------------------------
  // Window and lane arithmetic
  // ----------------------------------------------------------------------

  logic [63:0] old_values;
  logic [63:0] new_values;
  logic [95:0] sum_data;

  comb_window u_window (
    .core_clk             (core_clk),
    .scan_en              (scan_en),
    .mem_read_data        (mem_read_data),
    .mem_write_data       (mem_write_data),
    .writeback_valid      (writeback_valid),
    .writeback_entry      (writeback_entry),
    .writeback_pair       (writeback_pair),
    .capture_valid        (capture_valid),
    .capture_macro        (capture_macro),
    .word_load            (word_load),
    .word_source0         (word_source0),
    .word_source1         (word_source1),
    .select_valid         (select_valid),
    .select_window_offset (select_window_offset),
    .select_fill_load     (select_fill_load),
    .select_fill_entry    (select_fill_entry),
    .select_bypass_lanes  (select_bypass_lanes),
    .select_bypass_shift  (select_bypass_shift),
    .old_values           (old_values),
    .new_load             (lane_valid & lane_update),
    .new_values           (new_values),
    .insert_valid         (insert_valid),
    .insert_entry0        (insert_entry0),
    .insert_entry1        (insert_entry1),
    .insert_two_words     (insert_two_words),
    .insert_window_offset (insert_window_offset),
    .insert_enables       (insert_enables)
  );

  comb_lanes u_lanes (
    .core_clk       (core_clk),
    .scan_en        (scan_en),
    .lane_valid     (lane_valid),
    .lane_access    (lane_access),
    .lane_update    (lane_update),
    .lane_emit      (lane_emit),
    .lane_first_lap (lane_first_lap),
    .lane_lanes     (lane_lanes),
    .lane_mask      (lane_mask),
    .lane_data      (lane_data),
    .old_values     (old_values),
    .sum_data       (sum_data),
    .new_values     (new_values)
  );

  // ----------------------------------------------------------------------
  // Output port
  // ----------------------------------------------------------------------

  comb_output #(
    .CREDITS (CREDITS)
  ) u_output (
    .core_clk         (core_clk),
    .core_rst         (core_rst),
    .scan_en          (scan_en),
    .beat_valid       (lane_emit),
    .beat_data        (sum_data),
    .beat_user        ({lane_uncombined, lane_tail, lane_mask, lane_offset, lane_block, lane_id}),
    .beat_last        (lane_last),
    .beat_stream_end  (lane_stream_end),
    .beat_slot        (lane_slot),
    .beat_retx        (lane_retx),
    .llr_out_tvalid   (llr_out_tvalid),
    .llr_out_tready   (llr_out_tready),
    .llr_out_tdata    (llr_out_tdata),
    .llr_out_tuser    (llr_out_tuser),
    .llr_out_tlast    (llr_out_tlast),
    .credit_return    (credit_return),
    .tail_done        (tail_done),
    .stream_end       (stream_end),
    .stream_end_slot  (stream_end_slot),
    .stream_end_retx  (stream_end_retx),
    .stream_end_block (stream_end_block)
  );

endmodule
