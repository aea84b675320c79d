// ----------------------------------------------------------------------
// comb_output.sv    LLR output queue and port register
// ----------------------------------------------------------------------

module comb_output #(
  parameter int CREDITS = 8
) (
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

  // The queue, the skid register and the port register hold exactly the
  // credits of the issue stage. The head is always entry 0.
  localparam int DEPTH = CREDITS - 2;
  localparam int WIDTH = 96 + 43 + 1 + 1 + 3 + 1;

  logic [WIDTH-1:0]                beat;
  logic [WIDTH-1:0]                queue [DEPTH + 1];
  logic [DEPTH:0]                  full;
  logic [DEPTH:0]                  free_first;

  logic                            take;
  logic                            empty;
  logic                            direct;
  logic                            pop;
  logic                            push;

  logic [WIDTH-1:0]                head;
  logic                            head_valid;
  logic                            skid_valid;
  logic [WIDTH-1:0]                skid;
  logic                            pending;
  logic                            stall_arm;

  logic [WIDTH-1:0]                port;
  logic                            port_valid;
  logic                            port_stream_end;
  logic [2:0]                      port_slot;
  logic                            port_retx;

  assign beat = {beat_data, beat_user, beat_last, beat_stream_end, beat_slot, beat_retx};

  // The queue moves on the skid flag alone, so llr_out_tready reaches
  // only the port, skid and report registers, each through one gate.
  assign take   = port_valid & llr_out_tready;
  assign empty  = !full[0];
  assign direct = beat_valid & empty & !skid_valid;
  assign pop    = !empty & !skid_valid;
  assign push   = beat_valid & !direct;

  // ----------------------------------------------------------------------
  // Queue
  // ----------------------------------------------------------------------

  // Occupancy is kept as a thermometer so that the entry selects are
  // two gates deep. Entry DEPTH never fills, since the credits stop at
  // DEPTH entries, the skid register and the port register.
  assign queue[DEPTH]      = beat;
  assign full[DEPTH]       = 1'b0;
  assign free_first[0]     = !full[0];

  for (genvar k = 1; k <= DEPTH; k++) begin : g_free
    assign free_first[k] = full[k - 1] & !full[k];
  end

  for (genvar k = 0; k < DEPTH; k++) begin : g_queue
    logic             entry_clock;
    logic             write_here;
    logic             shift_here;
    logic [WIDTH-1:0] entry;

    assign write_here = push & (pop ? free_first[k + 1] : free_first[k]);
    assign shift_here = pop & full[k + 1];

    clock_gate u_entry_gate (
      .clk         (core_clk),
      .enable      (write_here | shift_here),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock)
      entry <= write_here ? beat : queue[k + 1];

    assign queue[k] = entry;

    logic occupied;

    always_ff @(posedge core_clk) begin
      if (core_rst)
        occupied <= 1'b0;
      else if (push != pop)
        occupied <= push ? (full[k] | free_first[k]) : full[k + 1];
    end

    assign full[k] = occupied;
  end

  // ----------------------------------------------------------------------
  // Skid register
  // ----------------------------------------------------------------------

  // The head leaves the queue whenever the skid register is empty. It
  // goes to the port register if that is free or taken, and to the skid
  // register if not.
  assign head       = full[0] ? queue[0] : beat;
  assign head_valid = full[0] | beat_valid;
  assign pending    = skid_valid | head_valid;
  assign stall_arm  = port_valid & !skid_valid & head_valid;

  logic skid_clock;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      skid_valid <= 1'b0;
    else
      skid_valid <= port_valid & !llr_out_tready & pending;
  end

  clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (stall_arm & !llr_out_tready),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock)
    skid <= head;

  // ----------------------------------------------------------------------
  // Port register
  // ----------------------------------------------------------------------

  logic port_free;
  logic port_clock;

  assign port_free = !port_valid | llr_out_tready;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      port_valid <= 1'b0;
    else if (port_free)
      port_valid <= pending;
  end

  // The register clears only at the next edge, so the asynchronously
  // asserted core_rst withdraws the beat in the meantime.
  assign llr_out_tvalid = port_valid & !core_rst;

  clock_gate u_port_gate (
    .clk         (core_clk),
    .enable      (port_free & pending),
    .test_enable (scan_en),
    .gated_clk   (port_clock)
  );

  always_ff @(posedge port_clock)
    port <= skid_valid ? skid : head;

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

  // The tracker reads these only with stream_end, so they follow the port
  // register in every cycle and keep llr_out_tready off their enable.
  always_ff @(posedge core_clk) begin
    stream_end_slot  <= port_slot;
    stream_end_retx  <= port_retx;
    stream_end_block <= llr_out_tuser[9:8];
  end

endmodule
