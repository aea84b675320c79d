// ----------------------------------------------------------------------
// model.sv    Row crossing, history and resets under proof
// ----------------------------------------------------------------------

module pssch_model (
  input  logic         core_clk,
  input  logic         fe_clk,
  input  logic         core_rst_n,
  input  logic         fe_rst_n,
  input  logic         check_enable,

  input  logic         meas_row_valid,
  input  logic [127:0] meas_row_data,
  input  logic [13:0]  meas_row_subframe,

  input  logic         tick_valid,
  input  logic [13:0]  tick_subframe,
  input  logic         request_valid,
  input  logic [9:0]   request_age,
  input  logic [4:0]   request_count,
  input  logic         response_ready,
  input  logic         cbr_ready,
  input  logic         cbr_report_enable
);

  // ----------------------------------------------------------------------
  // Design slice
  // ----------------------------------------------------------------------

  logic core_rst_n_sync;
  logic fe_rst_n_sync;
  logic core_rst;
  logic fe_rst;
  logic core_cross_rst;
  logic fe_cross_rst;

  reset_sync u_core_reset (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_fe_reset (
    .clk       (fe_clk),
    .rst_n_in  (fe_rst_n),
    .scan_mode (1'b0),
    .rst_n_out (fe_rst_n_sync)
  );

  cdc_reset u_cdc_reset (
    .core_clk       (core_clk),
    .fe_clk         (fe_clk),
    .core_rst_n     (core_rst_n_sync),
    .fe_rst_n       (fe_rst_n_sync),
    .core_rst       (core_rst),
    .fe_rst         (fe_rst),
    .core_cross_rst (core_cross_rst),
    .fe_cross_rst   (fe_cross_rst)
  );

  logic         meas_row_ready;
  logic         hist_row_valid;
  logic [127:0] hist_row_data;
  logic [13:0]  hist_row_subframe;
  logic         hist_row_ready;

`ifdef MUTANT
  row_cdc_mutant u_row_cdc (
`else
  row_cdc u_row_cdc (
`endif
    .fe_clk       (fe_clk),
    .fe_rst       (fe_cross_rst),
    .core_clk     (core_clk),
    .core_rst     (core_cross_rst),
    .scan_en      (1'b0),
    .row_valid    (meas_row_valid),
    .row_data     (meas_row_data),
    .row_subframe (meas_row_subframe),
    .row_ready    (meas_row_ready),
    .out_valid    (hist_row_valid),
    .out_data     (hist_row_data),
    .out_subframe (hist_row_subframe),
    .out_ready    (hist_row_ready)
  );

  hist u_hist (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (1'b0),
    .tick_valid        (tick_valid),
    .tick_subframe     (tick_subframe),
    .tick_ready_hist   (),
    .row_valid         (hist_row_valid),
    .row_data          (hist_row_data),
    .row_subframe      (hist_row_subframe),
    .row_ready         (hist_row_ready),
    .request_valid     (request_valid),
    .request_age       (request_age),
    .request_count     (request_count),
    .request_ready     (),
    .response_valid    (),
    .response_data     (),
    .response_last     (),
    .response_ready    (response_ready),
    .cbr_valid         (),
    .cbr_data          (),
    .cbr_ready         (cbr_ready),
    .cbr_report_enable (cbr_report_enable),
    .history_ready     (),
    .cbr_busy          (),
    .cbr_sensed        (),
    .cbr_code          (),
    .dropped_rows      ()
  );

  // ----------------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------------

  logic take_without_row;
  logic mutant_visible;

  assign take_without_row = hist_row_ready && !hist_row_valid;
  assign mutant_visible   = take_without_row && !core_cross_rst && !u_row_cdc.capture;

`ifdef CLAIM
  always_comb begin
    if (check_enable)
      claim_ready_with_row : assert (!take_without_row);
  end
`endif

`ifdef EQUIV
  always_comb begin
    if (check_enable)
      equiv_mutant_hidden : assert (!mutant_visible);
  end
`endif

`ifdef STRONG
  always_comb begin
    if (check_enable)
      strong_reset_covers_take : assert (!(take_without_row && !core_cross_rst));
  end
`endif

`ifdef PULSE
  logic reset_previous;
  logic reset_before;
  logic history_previous = 1'b0;
  logic history_valid    = 1'b0;

  always_ff @(posedge core_clk) begin
    reset_previous   <= core_cross_rst;
    reset_before     <= reset_previous;
    history_previous <= check_enable;
    history_valid    <= history_previous;
  end

  always_comb begin
    if (check_enable && history_valid)
      pulse_two_cycles : assert (!(!reset_before && reset_previous && !core_cross_rst));
  end
`endif

`ifdef HOLD
  // Each half stays in reset while the other domain has been in its own
  // reset at three of this half's edges running
  logic       fe_held;
  logic       core_held;
  logic [2:0] fe_held_history   = 3'b000;
  logic [2:0] core_held_history = 3'b000;

  assign fe_held   = fe_rst && u_cdc_reset.fe_pending;
  assign core_held = core_rst && u_cdc_reset.core_pending;

  always_ff @(posedge core_clk) begin
    fe_held_history <= {fe_held_history[1:0], fe_held};
  end

  always_ff @(posedge fe_clk) begin
    core_held_history <= {core_held_history[1:0], core_held};
  end

  always_comb begin
    if (check_enable && &fe_held_history)
      hold_core_half : assert (core_cross_rst);
    if (check_enable && &core_held_history)
      hold_fe_half : assert (fe_cross_rst);
  end
`endif

`ifdef FRESH
  // A row may be captured only while the fe side still holds it, or
  // after an fe reset that the core half has not yet seen
  logic row_held;

  assign row_held = u_row_cdc.send_busy && u_row_cdc.send_toggle == u_row_cdc.request_toggle;

  always_comb begin
    if (check_enable && u_row_cdc.capture && !core_cross_rst)
      fresh_capture : assert (row_held || fe_rst || u_cdc_reset.fe_pending);
  end
`endif

endmodule
