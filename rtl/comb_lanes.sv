// ----------------------------------------------------------------------
// comb_lanes.sv    Dequantize, add, saturate and requantize
// ----------------------------------------------------------------------

module comb_lanes (
  input  logic         core_clk,
  input  logic         scan_en,

  input  logic         lane_valid,
  input  logic         lane_access,
  input  logic         lane_update,
  input  logic         lane_emit,
  input  logic         lane_first_lap,
  input  logic [15:0]  lane_lanes,
  input  logic [15:0]  lane_mask,
  input  logic [95:0]  lane_data,
  input  logic [63:0]  old_values,

  output logic [95:0]  sum_data,
  output logic [63:0]  new_values
);

  logic [95:0] hold;
  logic [95:0] combined;

  for (genvar k = 0; k < 16; k++) begin : g_lane
    logic signed [5:0] llr;
    logic signed [3:0] stored;
    logic signed [7:0] sum;
    logic signed [5:0] saturated;
    logic signed [5:0] result;
    logic signed [6:0] rounded;
    logic signed [4:0] quarter;
    logic signed [5:0] value;

    assign llr    = lane_data[6*k +: 6];
    assign stored = old_values[4*k +: 4];

    // y = sat6(a + 4v)
    assign sum       = 8'(llr) + 8'(signed'({stored, 2'b00}));
    assign saturated = (sum > 8'sd31) ? 6'sd31 : (sum < -8'sd32) ? -6'sd32 : sum[5:0];
    assign result    = lane_first_lap ? llr : saturated;

    // v' = sat4((y + 2) >>> 2)
    assign rounded = 7'(result) + 7'sd2;
    assign quarter = 5'(rounded >>> 2);
    assign new_values[4*k +: 4] = (quarter > 5'sd7) ? 4'sd7 : quarter[3:0];

    assign combined[6*k +: 6] = result;

    always_comb begin
      if (!lane_access)
        value = llr;
      else if (!lane_update)
        value = {stored, 2'b00};
      else if (lane_lanes[k])
        value = result;
      else
        value = hold[6*k +: 6];
    end

    assign sum_data[6*k +: 6] = lane_mask[k] ? value : 6'd0;
  end

  // Lanes before the wrap wait here for the rest of their beat
  logic       hold_clock;
  logic       hold_load;

  assign hold_load = lane_valid & lane_update & !lane_emit;

  clock_gate u_hold_gate (
    .clk         (core_clk),
    .enable      (hold_load),
    .test_enable (scan_en),
    .gated_clk   (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    for (int k = 0; k < 16; k++) begin
      if (lane_lanes[k])
        hold[6*k +: 6] <= combined[6*k +: 6];
    end
  end

endmodule
