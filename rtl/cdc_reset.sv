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

  // Each domain reset runs a four-phase handshake with the other domain.
  // A half leaves reset only after its request has been answered and the
  // answer has fallen again. The answer is the request as the other
  // domain sees it, one flop later, and that domain's half is in reset
  // while either is high, so its cleared toggles have crossed before this
  // half compares them. A request changes only while its answer matches
  // it, so no answer in flight belongs to an older request. Each pending
  // flag also holds the other domain's half, which keeps it in reset
  // through a second reset that meets a dropped request. While either
  // clock is stopped, both halves stay in reset.

  logic core_request;
  logic core_restart;
  logic core_pending;
  logic core_request_seen;
  logic core_answer;
  logic core_acknowledge;
  logic core_pending_seen;
  logic core_pending_late;
  logic fe_request;
  logic fe_restart;
  logic fe_pending;
  logic fe_request_seen;
  logic fe_answer;
  logic fe_acknowledge;
  logic fe_pending_seen;
  logic fe_pending_late;

  assign core_rst = !core_rst_n;
  assign fe_rst   = !fe_rst_n;

  // ----------------------------------------------------------------------
  // Core request
  // ----------------------------------------------------------------------

  // A reset that finds the request dropped but its answer still up keeps
  // the request low until that answer has fallen, so that the old answer
  // cannot be taken for the answer to the new request.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      core_pending <= 1'b1;
      if (!core_request && core_pending && core_acknowledge) begin
        core_restart <= 1'b1;
      end else begin
        core_restart <= 1'b0;
        core_request <= 1'b1;
      end
    end else if (core_restart) begin
      if (!core_acknowledge) begin
        core_restart <= 1'b0;
        core_request <= 1'b1;
      end
    end else if (core_request) begin
      if (core_acknowledge)
        core_request <= 1'b0;
    end else if (core_pending) begin
      if (!core_acknowledge)
        core_pending <= 1'b0;
    end
  end

  sync_2ff u_core_request_sync (
    .clk (fe_clk),
    .d   (core_request),
    .q   (core_request_seen)
  );

  // No reset, because a forced answer would add an answer cycle that no
  // request asked for
  always_ff @(posedge fe_clk) begin
    fe_answer <= core_request_seen;
  end

  sync_2ff u_core_acknowledge_sync (
    .clk (core_clk),
    .d   (fe_answer),
    .q   (core_acknowledge)
  );

  // ----------------------------------------------------------------------
  // Fe request
  // ----------------------------------------------------------------------

  always_ff @(posedge fe_clk) begin
    if (fe_rst) begin
      fe_pending <= 1'b1;
      if (!fe_request && fe_pending && fe_acknowledge) begin
        fe_restart <= 1'b1;
      end else begin
        fe_restart <= 1'b0;
        fe_request <= 1'b1;
      end
    end else if (fe_restart) begin
      if (!fe_acknowledge) begin
        fe_restart <= 1'b0;
        fe_request <= 1'b1;
      end
    end else if (fe_request) begin
      if (fe_acknowledge)
        fe_request <= 1'b0;
    end else if (fe_pending) begin
      if (!fe_acknowledge)
        fe_pending <= 1'b0;
    end
  end

  sync_2ff u_fe_request_sync (
    .clk (core_clk),
    .d   (fe_request),
    .q   (fe_request_seen)
  );

  always_ff @(posedge core_clk) begin
    core_answer <= fe_request_seen;
  end

  sync_2ff u_fe_acknowledge_sync (
    .clk (fe_clk),
    .d   (core_answer),
    .q   (fe_acknowledge)
  );

  // ----------------------------------------------------------------------
  // Crossing resets
  // ----------------------------------------------------------------------

  sync_2ff u_core_pending_sync (
    .clk (fe_clk),
    .d   (core_pending),
    .q   (core_pending_seen)
  );

  sync_2ff u_fe_pending_sync (
    .clk (core_clk),
    .d   (fe_pending),
    .q   (fe_pending_seen)
  );

  // One more flop after each seen pending flag, so that a pending flag
  // cut short by a stale answer still holds the other half for two cycles
  always_ff @(posedge core_clk) begin
    fe_pending_late <= fe_pending_seen;
  end

  always_ff @(posedge fe_clk) begin
    core_pending_late <= core_pending_seen;
  end

  assign core_cross_rst = core_rst | core_pending | fe_pending_seen | fe_pending_late | fe_request_seen | core_answer;
  assign fe_cross_rst   = fe_rst | fe_pending | core_pending_seen | core_pending_late | core_request_seen | fe_answer;

endmodule
