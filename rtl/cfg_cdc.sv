// ----------------------------------------------------------------------
// cfg_cdc.sv    Configuration crossing, core to fe
// ----------------------------------------------------------------------

module cfg_cdc (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        fe_clk,
  input  logic        fe_rst,
  input  logic        scan_en,

  input  logic [47:0] config_word,
  input  logic        config_write,

  output logic [47:0] fe_config,
  output logic        fe_config_valid
);

  // ----------------------------------------------------------------------
  // Core side
  // ----------------------------------------------------------------------

  logic        send_toggle;
  logic        send_busy;
  logic        send_pending;
  logic        send_load;
  logic        send_clk;
  logic [47:0] send_word;
  logic        acknowledge_sync;
  logic        acknowledge_toggle;
  logic        receive_toggle;

  // No load in reset, because a toggle sent before the reset may still be
  // captured on the fe side until the crossing reset reaches it
  assign send_load = send_pending && !send_busy && !core_rst;

  clock_gate u_send_gate (
    .clk         (core_clk),
    .enable      (send_load),
    .test_enable (scan_en),
    .gated_clk   (send_clk)
  );

  always_ff @(posedge send_clk) begin
    send_word <= config_word;
  end

  sync_2ff u_acknowledge_sync (
    .clk (core_clk),
    .d   (receive_toggle),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge core_clk) begin
    acknowledge_toggle <= acknowledge_sync;
  end

  // Reset leaves a transfer pending, so the set is sent again as soon as
  // the crossing leaves reset. A write that meets a transfer in flight, or
  // lands in the cycle of a load, keeps the flag set for one more transfer.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      send_toggle  <= 1'b0;
      send_busy    <= 1'b0;
      send_pending <= 1'b1;
    end else begin
      if (send_load) begin
        send_toggle <= !send_toggle;
        send_busy   <= 1'b1;
      end else if (send_busy && acknowledge_toggle == send_toggle) begin
        send_busy <= 1'b0;
      end

      send_pending <= config_write || (send_pending && !send_load);
    end
  end

  // ----------------------------------------------------------------------
  // Fe side
  // ----------------------------------------------------------------------

  logic request_sync;
  logic request_toggle;
  logic capture;
  logic config_clk;

  sync_2ff u_request_sync (
    .clk (fe_clk),
    .d   (send_toggle),
    .q   (request_sync)
  );

  // One stage beyond the synchronizer, so that a crossing reset seen at the
  // same edge as a toggle change always wins
  always_ff @(posedge fe_clk) begin
    request_toggle <= request_sync;
  end

  assign capture = request_toggle != receive_toggle;

  clock_gate u_config_gate (
    .clk         (fe_clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (config_clk)
  );

  always_ff @(posedge config_clk) begin
    fe_config <= send_word;
  end

  always_ff @(posedge fe_clk) begin
    if (fe_rst) begin
      receive_toggle  <= 1'b0;
      fe_config_valid <= 1'b0;
    end else if (capture) begin
      receive_toggle  <= request_toggle;
      fe_config_valid <= 1'b1;
    end
  end

endmodule
