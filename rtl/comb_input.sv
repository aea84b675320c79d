// ----------------------------------------------------------------------
// comb_input.sv    LLR input port register and parameter queue
// ----------------------------------------------------------------------

module comb_input (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         llr_in_tvalid,
  output logic         llr_in_tready,
  input  logic [95:0]  llr_in_tdata,
  input  logic [19:0]  llr_in_tuser,
  input  logic         llr_in_tlast,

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

  input  logic         stream_release,

  output logic         head_valid,
  input  logic         head_pop,
  output logic [95:0]  head_data,
  output logic [19:0]  head_user,
  output logic         head_last,
  output logic         head_first,
  output logic         head_own,
  output logic [2:0]   head_second,
  output logic [67:0]  head_param,
  output logic [14:0]  head_to_wrap,
  output logic [15:0]  head_to_stored
);

  localparam int WIDTH = 96 + 20 + 1 + 1 + 1 + 3 + 68 + 15 + 16;

  // ----------------------------------------------------------------------
  // Port register
  // ----------------------------------------------------------------------

  logic         pin_valid;
  logic [95:0]  pin_data;
  logic [19:0]  pin_user;
  logic         pin_last;
  logic         pin_clock;
  logic         after_last;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      pin_valid <= 1'b0;
    else
      pin_valid <= llr_in_tvalid & llr_in_tready;
  end

  clock_gate u_pin_gate (
    .clk         (core_clk),
    .enable      (llr_in_tready),
    .test_enable (scan_en),
    .gated_clk   (pin_clock)
  );

  always_ff @(posedge pin_clock) begin
    pin_data <= llr_in_tdata;
    pin_user <= llr_in_tuser;
    pin_last <= llr_in_tlast;
  end

  // The beat after a tlast beat starts a new stream
  always_ff @(posedge core_clk) begin
    if (core_rst)
      after_last <= 1'b1;
    else if (pin_valid)
      after_last <= pin_last;
  end

  // ----------------------------------------------------------------------
  // Ownership check and parameter read
  // ----------------------------------------------------------------------

  logic [7:0]  pin_id;
  logic [2:0]  pin_slot;
  logic        pin_combine;
  logic [1:0]  pin_block;
  logic        pin_own;
  logic [14:0] param_length;
  logic [14:0] param_stored;
  logic [14:0] param_retx_to_wrap;
  logic [15:0] param_retx_to_stored;

  assign pin_id      = pin_user[7:0];
  assign pin_slot    = pin_user[10:8];
  assign pin_combine = pin_user[11];
  assign pin_block   = pin_user[14:13];

  // The second slot of a large block shows the owner and block count of
  // the first but is owned by no stream. It is found from the partner
  // fields, which come from tracker registers and not from the pin register.
  logic [7:0] second_busy;
  logic [7:0] slot_ownable;

  for (genvar j = 0; j < 8; j++) begin : g_second
    logic [7:0] points_here;

    for (genvar k = 0; k < 8; k++) begin : g_partner
      assign points_here[k] = slot_large[k] & (slot_second[3*k +: 3] == 3'(j));
    end

    assign second_busy[j] = |points_here;
  end

  assign slot_ownable = slot_busy & ~second_busy;

  assign pin_own = pin_combine
                 & slot_ownable[pin_slot]
                 & (slot_owner[8*pin_slot +: 8] == pin_id)
                 & (pin_block <= slot_blocks[2*pin_slot +: 2]);

  // Only a large block has positions in a second slot
  logic [2:0] pin_second;

  assign pin_second = slot_large[pin_slot] ? slot_second[3*pin_slot +: 3] : pin_slot;

  assign param_slot  = pin_slot;
  assign param_block = pin_block;

  assign stream_begin      = pin_valid & after_last & pin_own;
  assign stream_begin_slot = pin_slot;

  // Ownership of the stream in the pin register
  logic stream_owned;
  logic own_now;

  always_ff @(posedge core_clk) begin
    if (pin_valid && after_last)
      stream_owned <= pin_own;
  end

  assign own_now = after_last ? pin_own : stream_owned;

  // Distances to N and L from a stream's first index (d for a retransmission)
  logic [14:0] start_to_wrap;
  logic [15:0] start_to_stored;

  assign start_to_wrap   = pin_user[12] ? param_retx_to_wrap : param_length;
  assign start_to_stored = pin_user[12] ? param_retx_to_stored : {1'b0, param_stored};

  assign param_length = param_data[14:0];
  assign param_stored = param_data[29:15];
  assign param_retx_to_wrap   = param_data[82:68];
  assign param_retx_to_stored = param_data[98:83];

  // ----------------------------------------------------------------------
  // Queue of three beats
  // ----------------------------------------------------------------------

  // The head is always entry 0, so the sequencer reads it without a mux
  logic [WIDTH-1:0] queue_entry [4];
  logic [WIDTH-1:0] queue_write_data;
  logic [1:0]       queue_count;
  logic [1:0]       write_index;
  logic [2:0]       reserved;

  assign queue_write_data = {
    pin_data,
    pin_user,
    pin_last,
    after_last,
    pin_own,
    pin_second,
    param_data[67:0],
    start_to_wrap,
    start_to_stored
  };

  assign write_index    = queue_count - 2'(head_pop);
  assign queue_entry[3] = queue_write_data;

  for (genvar k = 0; k < 3; k++) begin : g_queue
    logic             entry_clock;
    logic             write_here;
    logic             shift_here;
    logic [WIDTH-1:0] entry;

    assign write_here = pin_valid && write_index == 2'(k);
    assign shift_here = head_pop && queue_count > 2'(k + 1);

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (write_here | shift_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      entry <= write_here ? queue_write_data : queue_entry[k + 1];

    assign queue_entry[k] = entry;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      queue_count <= 2'd0;
    else
      queue_count <= queue_count + 2'(pin_valid) - 2'(head_pop);
  end

  assign head_valid = (queue_count != 2'd0);

  assign {
    head_data,
    head_user,
    head_last,
    head_first,
    head_own,
    head_second,
    head_param,
    head_to_wrap,
    head_to_stored
  } = queue_entry[0];

  // ----------------------------------------------------------------------
  // Ready
  // ----------------------------------------------------------------------

  // A beat accepted now lands in the queue two edges later, so ready
  // counts the pin register and the beat that may still arrive.
  logic ready;
  logic hold;
  logic hold_release;

  assign reserved = 3'(queue_count) + 3'(pin_valid) + 3'(llr_in_tready) - 3'(head_pop);

  always_ff @(posedge core_clk) begin
    if (core_rst)
      ready <= 1'b0;
    else
      ready <= (reserved <= 3'd2);
  end

  // Input stops after the last beat of every combining retransmission
  // until the combiner knows whether a tail run follows, and if so until
  // it has left llr_out. A stream that does not own its slot is released
  // from the pin register.
  assign hold_release = stream_release | (pin_valid & pin_last & !(own_now & pin_user[12]));

  always_ff @(posedge core_clk) begin
    if (core_rst)
      hold <= 1'b0;
    else if (hold)
      hold <= !hold_release;
    else
      hold <= llr_in_tvalid & ready & llr_in_tlast & llr_in_tuser[11] & llr_in_tuser[12];
  end

  // The reset pin clears ready and hold only at the next edge, so the
  // asynchronously asserted core_rst closes the port in the meantime.
  assign llr_in_tready = ready & !hold & !core_rst;

endmodule
