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

  input  logic          select_valid,
  input  logic [2:0]    select_source0,
  input  logic [2:0]    select_source1,
  input  logic [6:0]    select_window_offset,
  input  logic          select_fill_pair,
  input  logic          select_fill_load,
  input  logic [1:0]    select_fill_entry,
  input  logic [1:0]    select_entry0,
  output logic [63:0]   old_values,

  input  logic          new_load,
  input  logic [63:0]   new_values,

  input  logic          insert_valid,
  input  logic [1:0]    insert_entry0,
  input  logic [1:0]    insert_entry1,
  input  logic          insert_two_words,
  input  logic [6:0]    insert_window_offset,
  input  logic [15:0]   insert_lanes
);

  localparam logic [2:0] SOURCE_FILL = 3'd4;

  logic [255:0] entry_data [4];
  logic [255:0] read_pair  [2];
  logic [255:0] fill_data;

  // ----------------------------------------------------------------------
  // Read capture, one register per macro pair
  // ----------------------------------------------------------------------

  for (genvar p = 0; p < 2; p++) begin : g_pair
    logic capture_clock;
    logic [1:0] write_entry;

    clock_gate u_capture_gate (
      .clk         (core_clk),
      .enable      (capture_valid && capture_macro[1] == 1'(p)),
      .test_enable (scan_en),
      .gated_clk   (capture_clock)
    );

    logic [255:0] captured;

    always_ff @(posedge capture_clock)
      captured <= capture_macro[0] ? mem_read_data[512*p + 256 +: 256]
                                   : mem_read_data[512*p +: 256];

    assign read_pair[p] = captured;

    // The macro takes its write data straight from the window entry. An
    // entry chosen for write-back has no insert or fill due for at least
    // four edges, so the word holds through the write.
    always_ff @(posedge core_clk) begin
      if (writeback_valid && writeback_pair == 1'(p))
        write_entry <= writeback_entry;
    end

    assign mem_write_data[256*p +: 256] = entry_data[write_entry];
  end

  assign fill_data = read_pair[select_fill_pair];

  // ----------------------------------------------------------------------
  // Window select and 64-to-16 extract
  // ----------------------------------------------------------------------

  logic [255:0] word0;
  logic [255:0] word1;
  logic [511:0] window;
  logic [511:0] window_rotated;
  logic [8:0]   window_shift;
  logic [63:0]  extracted;

  assign word0 = (select_source0 == SOURCE_FILL) ? fill_data : entry_data[select_source0[1:0]];
  assign word1 = (select_source1 == SOURCE_FILL) ? fill_data : entry_data[select_source1[1:0]];

  assign window         = {word1, word0};
  assign window_shift   = {select_window_offset, 2'b00};
  assign window_rotated = (window >> window_shift) | (window << (10'd512 - {1'b0, window_shift}));
  assign extracted      = window_rotated[63:0];

  // ----------------------------------------------------------------------
  // Bypass of the insert still in flight
  // ----------------------------------------------------------------------

  // On blocks with N below 48 an op can revisit positions that the op
  // issued two cycles earlier has not yet written into the window.
  logic [63:0]       new_register;
  logic              bypass;
  logic signed [7:0] lane_shift;
  logic [63:0]       gathered;

  assign bypass = insert_valid
                & !insert_two_words
                & (select_source0 != SOURCE_FILL)
                & (select_entry0 == insert_entry0);

  assign lane_shift = signed'({select_window_offset[6], select_window_offset})
                    - signed'({insert_window_offset[6], insert_window_offset});

  always_comb begin
    gathered = extracted;
    for (int k = 0; k < 16; k++) begin
      logic signed [8:0] source_lane;
      source_lane = 9'(k) + 9'(lane_shift);
      if (bypass && source_lane >= 0 && source_lane < 16 && insert_lanes[source_lane[3:0]])
        gathered[4*k +: 4] = new_register[4*source_lane[3:0] +: 4];
    end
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

  logic        new_clock;
  logic [511:0] insert_values;
  logic [127:0] insert_enables;
  logic [8:0]   insert_shift;
  logic [511:0] values_wide;
  logic [127:0] enables_wide;

  clock_gate u_new_gate (
    .clk         (core_clk),
    .enable      (new_load),
    .test_enable (scan_en),
    .gated_clk   (new_clock)
  );

  always_ff @(posedge new_clock)
    new_register <= new_values;

  assign values_wide    = {448'd0, new_register};
  assign enables_wide   = {112'd0, insert_lanes};
  assign insert_shift   = {insert_window_offset, 2'b00};
  assign insert_values  = (values_wide << insert_shift) | (values_wide >> (10'd512 - {1'b0, insert_shift}));
  assign insert_enables = (enables_wide << insert_window_offset)
                        | (enables_wide >> (8'd128 - {1'b0, insert_window_offset}));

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
