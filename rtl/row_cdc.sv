// ----------------------------------------------------------------------
// row_cdc.sv    Measurement row crossing, fe to core
// ----------------------------------------------------------------------

module row_cdc (
  input  logic         fe_clk,
  input  logic         fe_rst,
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         row_valid,
  input  logic [127:0] row_data,
  input  logic [13:0]  row_subframe,
  output logic         row_ready,

  output logic         out_valid,
  output logic [127:0] out_data,
  output logic [13:0]  out_subframe,
  input  logic         out_ready
);

  // ----------------------------------------------------------------------
  // Fe side
  // ----------------------------------------------------------------------

  logic         send_toggle;
  logic         send_busy;
  logic         send_load;
  logic         send_clk;
  logic [141:0] send_word;
  logic         acknowledge_sync;
  logic         acknowledge_toggle;
  logic         receive_toggle;

  assign row_ready = !send_busy && !fe_rst;
  assign send_load = row_valid && row_ready;

  clock_gate u_send_gate (
    .clk         (fe_clk),
    .enable      (send_load),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  // Held until the acknowledge returns
  always_ff @(posedge send_clk) begin
    send_word <= {row_subframe, row_data};
  end

  sync_2ff u_acknowledge_sync (
    .clk (fe_clk),
    .d   (receive_toggle),
    .q   (acknowledge_sync)
  );

  // One stage beyond the synchronizer, so that a crossing reset seen at the
  // same edge as a toggle change always wins
  always_ff @(posedge fe_clk) begin
    acknowledge_toggle <= acknowledge_sync;
  end

  always_ff @(posedge fe_clk) begin
    if (fe_rst) begin
      send_toggle <= 1'b0;
      send_busy   <= 1'b0;
    end else if (send_load) begin
      send_toggle <= !send_toggle;
      send_busy   <= 1'b1;
    end else if (send_busy && acknowledge_toggle == send_toggle) begin
      send_busy <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------

  logic request_sync;
  logic request_toggle;
  logic capture;
  logic out_clk;

  sync_2ff u_request_sync (
    .clk (core_clk),
    .d   (send_toggle),
    .q   (request_sync)
  );

  always_ff @(posedge core_clk) begin
    request_toggle <= request_sync;
  end

  assign capture = !out_valid && request_toggle != receive_toggle;

  clock_gate u_out_gate (
    .clk         (core_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  // The held word has been stable since the toggle changed
  always_ff @(posedge out_clk) begin
    out_subframe <= send_word[141:128];
    out_data     <= send_word[127:0];
  end

  // The acknowledge returns when the history takes the row, so the fe side
  // stays busy while a row waits here
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      out_valid      <= 1'b0;
      receive_toggle <= 1'b0;
    end else if (capture) begin
      out_valid <= 1'b1;
    end else if (out_valid && out_ready) begin
      out_valid      <= 1'b0;
      receive_toggle <= !receive_toggle;
    end
  end

endmodule
