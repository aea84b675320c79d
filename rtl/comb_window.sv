// ----------------------------------------------------------------------
// comb_window.sv    Soft-buffer word window, lane extract and insert
// ----------------------------------------------------------------------

module comb_window (
  input  logic          core_clk,
  input  logic          scan_en,

  input  logic [1023:0] mem_read_data,
  output logic [511:0]  mem_write_data,

  input  logic          writeback_valid,
  input  logic [1:0]    writeback_entry,
  input  logic          writeback_pair,

  input  logic          capture_valid,
  input  logic [1:0]    capture_macro,

  input  logic          word_load,
  input  logic [2:0]    word_source0,
  input  logic [2:0]    word_source1,

  input  logic          select_valid,
  input  logic [6:0]    select_window_offset,
  input  logic          select_fill_load,
  input  logic [1:0]    select_fill_entry,
  input  logic [15:0]   select_bypass_lanes,
  input  logic [3:0]    select_bypass_shift,
  output logic [63:0]   old_values,

  input  logic          new_load,
  input  logic [63:0]   new_values,

  input  logic          insert_valid,
  input  logic [1:0]    insert_entry0,
  input  logic [1:0]    insert_entry1,
  input  logic          insert_two_words,
  input  logic [6:0]    insert_window_offset,
  input  logic [127:0]  insert_enables
);

  logic [255:0] entry_data [4];
  logic [255:0] fill_data;

  // ----------------------------------------------------------------------
  // Read capture
  // ----------------------------------------------------------------------

  // The macro is chosen here, a cycle ahead of the window select, so that
  // the fill word leaves a register and no select fans out across the
  // 256 bits of the window mux.
  logic         capture_clock;
  logic [255:0] read_word;

  clock_gate u_capture_gate (
    .clk         (core_clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .gated_clk   (capture_clock)
  );

  assign read_word = capture_macro[1] ? (capture_macro[0] ? mem_read_data[1023:768] : mem_read_data[767:512])
                                      : (capture_macro[0] ? mem_read_data[511:256]  : mem_read_data[255:0]);

  always_ff @(posedge capture_clock)
    fill_data <= read_word;

  // ----------------------------------------------------------------------
  // Write-back data, one bus per macro pair
  // ----------------------------------------------------------------------

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic [1:0] write_entry;

    // The macro takes its write data straight from the window entry. An
    // entry chosen for write-back has no insert due, and a fill into an
    // evicted entry lands one edge after the write, so the word holds.
    always_ff @(posedge core_clk) begin
      if (writeback_valid && writeback_pair == 1'(p))
        write_entry <= writeback_entry;
    end

    assign mem_write_data[256*p +: 256] = entry_data[write_entry];
  end

  // ----------------------------------------------------------------------
  // Window select and 64-to-16 extract
  // ----------------------------------------------------------------------

  logic [255:0] word0;
  logic [255:0] word1;
  logic [511:0] window;
  logic [511:0] window_rotated;
  logic [8:0]   window_shift;
  logic [63:0]  extracted;
  logic         word_clock;

  clock_gate u_word_gate (
    .clk         (core_clk),
    .enable      (word_load),
    .test_enable (scan_en),
    .gated_clk   (word_clock)
  );

  // The word select is decoded one stage early and held in one copy per
  // quarter of the word, so that no select drives all 256 bits. The keep
  // attribute on the process stops synthesis from merging the copies.
  for (genvar g = 0; g < 4; g++) begin : g_quarter
    logic [4:0] select0;
    logic [4:0] select1;

    (* keep *)
    always_ff @(posedge word_clock) begin
      select0 <= 5'd1 << word_source0;
      select1 <= 5'd1 << word_source1;
    end

    assign word0[64*g +: 64] = ({64{select0[0]}} & entry_data[0][64*g +: 64])
                             | ({64{select0[1]}} & entry_data[1][64*g +: 64])
                             | ({64{select0[2]}} & entry_data[2][64*g +: 64])
                             | ({64{select0[3]}} & entry_data[3][64*g +: 64])
                             | ({64{select0[4]}} & fill_data[64*g +: 64]);

    assign word1[64*g +: 64] = ({64{select1[0]}} & entry_data[0][64*g +: 64])
                             | ({64{select1[1]}} & entry_data[1][64*g +: 64])
                             | ({64{select1[2]}} & entry_data[2][64*g +: 64])
                             | ({64{select1[3]}} & entry_data[3][64*g +: 64])
                             | ({64{select1[4]}} & fill_data[64*g +: 64]);
  end

  assign window         = {word1, word0};
  assign window_shift   = {select_window_offset, 2'b00};
  assign window_rotated = (window >> window_shift) | (window << (10'd512 - {1'b0, window_shift}));
  assign extracted      = window_rotated[63:0];

  // ----------------------------------------------------------------------
  // Bypass of the insert still in flight
  // ----------------------------------------------------------------------

  // On blocks with N below 48 an op can revisit positions that the op
  // issued two cycles earlier has not yet written into the window. The
  // lanes to take and their rotation come registered from the issue unit.
  logic [63:0]  new_register;
  logic [127:0] new_twice;
  logic [63:0]  new_rotated;
  logic [63:0]  gathered;

  assign new_twice   = {new_register, new_register};
  assign new_rotated = 64'(new_twice >> {select_bypass_shift, 2'b00});

  for (genvar k = 0; k < 16; k++) begin : g_gather
    assign gathered[4*k +: 4] = select_bypass_lanes[k] ? new_rotated[4*k +: 4] : extracted[4*k +: 4];
  end

  logic gather_clock;

  clock_gate u_gather_gate (
    .clk         (core_clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (gather_clock)
  );

  always_ff @(posedge gather_clock)
    old_values <= gathered;

  // ----------------------------------------------------------------------
  // 16-to-64 insert
  // ----------------------------------------------------------------------

  logic         new_clock;
  logic [511:0] insert_values;
  logic [127:0] insert_twice;
  logic [127:0] insert_shifted;
  logic [63:0]  insert_rotated;

  clock_gate u_new_gate (
    .clk         (core_clk),
    .enable      (new_load),
    .test_enable (scan_en),
    .gated_clk   (new_clock)
  );

  always_ff @(posedge new_clock)
    new_register <= new_values;

  // Insert lane j lands on window nibble (offset + j) mod 128, and only
  // nibbles whose enable is set are written. On those, j is the nibble's
  // position mod 16 less the offset's low four bits, so a 16-lane rotate
  // by those bits, repeated across the window, gives every written
  // nibble its value. The enables come rotated from the issue stage.
  assign insert_twice   = {new_register, new_register};
  assign insert_shifted = insert_twice << {insert_window_offset[3:0], 2'b00};
  assign insert_rotated = insert_shifted[127:64];
  assign insert_values  = {8{insert_rotated}};

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic         fill_here;
    logic         low_here;
    logic         high_here;
    logic         entry_clock;
    logic [255:0] next_word;
    logic [255:0] word;

    assign fill_here = select_fill_load && select_fill_entry == 2'(e);
    assign low_here  = insert_valid && insert_entry0 == 2'(e);
    assign high_here = insert_valid && insert_two_words && insert_entry1 == 2'(e);

    always_comb begin
      next_word = word;
      for (int t = 0; t < 64; t++) begin
        if (low_here && insert_enables[t])
          next_word[4*t +: 4] = insert_values[4*t +: 4];
        if (high_here && insert_enables[64 + t])
          next_word[4*t +: 4] = insert_values[256 + 4*t +: 4];
      end
      if (fill_here)
        next_word = fill_data;
    end

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (fill_here | low_here | high_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      word <= next_word;

    assign entry_data[e] = word;
  end

endmodule
