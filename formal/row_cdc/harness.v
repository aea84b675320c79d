// ----------------------------------------------------------------------
// harness.v    Global clock, fair clocks and initial reset
// ----------------------------------------------------------------------

module harness #(
  parameter FE_PER_CORE = 3,
  parameter CORE_PER_FE = 3,
  parameter RESET_EDGES = 1
) (
  input         core_step,
  input         fe_step,
  input         core_rst_n,
  input         fe_rst_n,
  input         meas_row_valid,
  input [127:0] meas_row_data,
  input [13:0]  meas_row_subframe,
  input         tick_valid,
  input [13:0]  tick_subframe,
  input         request_valid,
  input [9:0]   request_age,
  input [4:0]   request_count,
  input         response_ready,
  input         cbr_ready,
  input         cbr_report_enable
);

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  reg       core_clk;
  reg       fe_clk;
  reg [3:0] fe_rises;
  reg [3:0] core_rises;

  wire core_rise = core_step && !core_clk;
  wire fe_rise   = fe_step && !fe_clk;

  always @($global_clock) begin
    core_clk <= core_clk ^ core_step;
    fe_clk   <= fe_clk ^ fe_step;

    if (core_rise)
      fe_rises <= fe_rise;
    else
      fe_rises <= fe_rises + fe_rise;

    if (fe_rise)
      core_rises <= core_rise;
    else
      core_rises <= core_rises + core_rise;
  end

  // Every step moves at least one clock, so no step stutters. The counts
  // bound the rising edges of one clock between two of the other, unless
  // FREE_CLOCKS lets either clock stop for any number of steps.
  always @* begin
`ifndef ALLOW_STUTTER
    assume (core_step || fe_step);
`endif
`ifndef FREE_CLOCKS
    assume (fe_rises <= FE_PER_CORE);
    assume (core_rises <= CORE_PER_FE);
`endif
  end

  // ----------------------------------------------------------------------
  // Initial reset
  // ----------------------------------------------------------------------

  reg       core_low_seen = 1'b0;
  reg       fe_low_seen   = 1'b0;
  reg       core_previous = 1'b1;
  reg       fe_previous   = 1'b1;
  reg [1:0] core_edges    = 2'd0;
  reg [1:0] fe_edges      = 2'd0;
  reg       check_enable  = 1'b0;
  reg       initial_step  = 1'b1;

  wire core_seen = core_edges >= RESET_EDGES;
  wire fe_seen   = fe_edges >= RESET_EDGES;

  always @($global_clock) begin
    core_low_seen <= core_low_seen || !core_clk;
    fe_low_seen   <= fe_low_seen || !fe_clk;
    core_previous <= core_clk;
    fe_previous   <= fe_clk;
    if (core_low_seen && core_clk && !core_previous && core_edges != 2'd3)
      core_edges <= core_edges + 2'd1;
    if (fe_low_seen && fe_clk && !fe_previous && fe_edges != 2'd3)
      fe_edges <= fe_edges + 2'd1;
    check_enable  <= core_seen && fe_seen;
    initial_step  <= 1'b0;
  end

  // Both resets are held until each domain has taken RESET_EDGES edges in
  // reset. Three edges flush the synchronizers and answer flops of the
  // crossing reset, which power up in any state.
  always @* begin
    if (!(core_seen && fe_seen))
      assume (!core_rst_n && !fe_rst_n);
  end

`ifdef FE_RESET_ONLY
  always @* begin
    if (core_seen && fe_seen)
      assume (core_rst_n);
  end
`endif

  // ----------------------------------------------------------------------
  // Model
  // ----------------------------------------------------------------------

`ifdef MITER
  pssch_miter u_model (
`else
  pssch_model u_model (
`endif
    .core_clk          (core_clk),
    .fe_clk            (fe_clk),
    .core_rst_n        (core_rst_n),
    .fe_rst_n          (fe_rst_n),
    .check_enable      (check_enable),
`ifdef MITER
    .initial_step      (initial_step),
`endif
    .meas_row_valid    (meas_row_valid),
    .meas_row_data     (meas_row_data),
    .meas_row_subframe (meas_row_subframe),
    .tick_valid        (tick_valid),
    .tick_subframe     (tick_subframe),
    .request_valid     (request_valid),
    .request_age       (request_age),
    .request_count     (request_count),
    .response_ready    (response_ready),
    .cbr_ready         (cbr_ready),
    .cbr_report_enable (cbr_report_enable)
  );

endmodule
