// ----------------------------------------------------------------------
// comb_output.sv    LLR output queue and port register
// ----------------------------------------------------------------------

module comb_output (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         beat_valid,
  input  logic [95:0]  beat_data,
  input  logic [42:0]  beat_user,
  input  logic         beat_last,
  input  logic         beat_stream_end,
  input  logic [2:0]   beat_slot,
  input  logic         beat_retx,

  output logic         llr_out_tvalid,
  input  logic         llr_out_tready,
  output logic [95:0]  llr_out_tdata,
  output logic [42:0]  llr_out_tuser,
  output logic         llr_out_tlast,

  output logic         credit_return,
  output logic         tail_done,
  output logic         stream_end,
  output logic [2:0]   stream_end_slot,
  output logic         stream_end_retx,
  output logic [1:0]   stream_end_block
);

  // Seven entries and the port register hold the eight credits of the
  // issue stage, enough for one beat a cycle around the credit loop.
  localparam int DEPTH   = 7;
  localparam int POINTER = 3;
  localparam int WIDTH   = 96 + 43 + 1 + 1 + 3 + 1;

  logic [WIDTH-1:0]   beat;
  logic [WIDTH-1:0]   queue [DEPTH];
  logic [POINTER-1:0] write_pointer;
  logic [POINTER-1:0] read_pointer;
  logic [POINTER:0]   count;

  logic               take;
  logic               load;
  logic               empty;
  logic               direct;
  logic               pop;
  logic               push;

  logic [WIDTH-1:0]   port;
  logic               port_stream_end;
  logic [2:0]         port_slot;
  logic               port_retx;

  assign beat = {beat_data, beat_user, beat_last, beat_stream_end, beat_slot, beat_retx};

  assign take   = llr_out_tvalid & llr_out_tready;
  assign load   = !llr_out_tvalid | take;
  assign empty  = (count == '0);
  assign direct = load & empty & beat_valid;
  assign pop    = load & !empty;
  assign push   = beat_valid & !direct;

  // ----------------------------------------------------------------------
  // Queue
  // ----------------------------------------------------------------------

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic entry_clock;

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (push && write_pointer == POINTER'(k)),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    logic [WIDTH-1:0] entry;

    always_ff @(posedge entry_clock)
      entry <= beat;

    assign queue[k] = entry;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      count         <= '0;
    end else begin
      if (push)
        write_pointer <= (write_pointer == POINTER'(DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      if (pop)
        read_pointer <= (read_pointer == POINTER'(DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      count <= count + (POINTER + 1)'(push) - (POINTER + 1)'(pop);
    end
  end

  // ----------------------------------------------------------------------
  // Port register
  // ----------------------------------------------------------------------

  logic port_clock;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      llr_out_tvalid <= 1'b0;
    else if (load)
      llr_out_tvalid <= !empty | beat_valid;
  end

  clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (pop | direct),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock)
    port <= pop ? queue[read_pointer] : beat;

  assign {llr_out_tdata, llr_out_tuser, llr_out_tlast, port_stream_end, port_slot, port_retx} = port;

  // ----------------------------------------------------------------------
  // Transfer reports
  // ----------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      credit_return <= 1'b0;
      tail_done     <= 1'b0;
      stream_end    <= 1'b0;
    end else begin
      credit_return <= take;
      tail_done     <= take & llr_out_tuser[41] & llr_out_tlast;
      stream_end    <= take & port_stream_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (take) begin
      stream_end_slot  <= port_slot;
      stream_end_retx  <= port_retx;
      stream_end_block <= llr_out_tuser[9:8];
    end
  end

endmodule
