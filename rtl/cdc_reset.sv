// ----------------------------------------------------------------------
// cdc_reset.sv    Crossing reset handshake between the two domains
// ----------------------------------------------------------------------

module cdc_reset (
  input  logic core_clk,
  input  logic fe_clk,
  input  logic core_rst_n,
  input  logic fe_rst_n,
  output logic core_rst,
  output logic fe_rst,
  output logic core_cross_rst,
  output logic fe_cross_rst
);

  // A request is released by its own hold count and by the echo of the
  // request from the other domain. The echo passes only through reset-free
  // synchronizers and depends on nothing but the request, and neither side
  // waits on the other side's request or reset. No wait can close a loop,
  // so both handshakes finish while the clocks run, whatever the order and
  // length of the two resets.

  logic       core_request;
  logic [3:0] core_hold;
  logic       core_request_seen;
  logic       core_acknowledge;
  logic       fe_request;
  logic [3:0] fe_hold;
  logic       fe_request_seen;
  logic       fe_acknowledge;

  assign core_rst = !core_rst_n;
  assign fe_rst   = !fe_rst_n;

  // ----------------------------------------------------------------------
  // Core request
  // ----------------------------------------------------------------------

  // The request stays up for at least 16 cycles after the reset, so that an
  // echo left high by the previous request has drained before it can
  // release this one. This holds while neither clock is more than three
  // times slower than the other.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_request <= 1'b1;
      core_hold    <= 4'd0;
    end else if (core_request) begin
      if (core_hold != 4'd15)
        core_hold <= core_hold + 4'd1;
      else if (core_acknowledge)
        core_request <= 1'b0;
    end
  end

  sync_2ff u_core_request_sync (
    .clk (fe_clk),
    .d   (core_request),
    .q   (core_request_seen)
  );

  sync_2ff u_core_acknowledge_sync (
    .clk (core_clk),
    .d   (core_request_seen),
    .q   (core_acknowledge)
  );

  // ----------------------------------------------------------------------
  // Fe request
  // ----------------------------------------------------------------------

  always_ff @(posedge fe_clk) begin
    if (fe_rst) begin
      fe_request <= 1'b1;
      fe_hold    <= 4'd0;
    end else if (fe_request) begin
      if (fe_hold != 4'd15)
        fe_hold <= fe_hold + 4'd1;
      else if (fe_acknowledge)
        fe_request <= 1'b0;
    end
  end

  sync_2ff u_fe_request_sync (
    .clk (core_clk),
    .d   (fe_request),
    .q   (fe_request_seen)
  );

  sync_2ff u_fe_acknowledge_sync (
    .clk (fe_clk),
    .d   (fe_request_seen),
    .q   (fe_acknowledge)
  );

  // ----------------------------------------------------------------------
  // Crossing resets
  // ----------------------------------------------------------------------

  assign core_cross_rst = core_rst | core_request | fe_request_seen;
  assign fe_cross_rst   = fe_rst | fe_request | core_request_seen;

endmodule
