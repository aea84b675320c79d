// ----------------------------------------------------------------------
// meas.sv    S-RSSI and PSSCH-RSRP sums, codes and rows
// ----------------------------------------------------------------------

module meas (
  input  logic         fe_clk,
  input  logic         fe_rst,
  input  logic         scan_en,

  input  logic         fe_sample_tvalid,
  output logic         fe_sample_tready,
  input  logic [191:0] fe_sample_tdata,
  input  logic [28:0]  fe_sample_tuser,
  input  logic         fe_sample_tlast,

  input  logic [47:0]  fe_config,
  input  logic         fe_config_valid,

  output logic         row_valid,
  output logic [127:0] row_data,
  output logic [13:0]  row_subframe,
  input  logic         row_ready
);

  // ----------------------------------------------------------------------
  // Arithmetic helpers
  // ----------------------------------------------------------------------

  function automatic logic [3:0] fraction_table(input logic [3:0] fraction);
    case (fraction)
      4'd0:    fraction_table = 4'd0;
      4'd1:    fraction_table = 4'd1;
      4'd2:    fraction_table = 4'd3;
      4'd3:    fraction_table = 4'd4;
      4'd4:    fraction_table = 4'd5;
      4'd5:    fraction_table = 4'd6;
      4'd6:    fraction_table = 4'd7;
      4'd7:    fraction_table = 4'd8;
      4'd8:    fraction_table = 4'd9;
      4'd9:    fraction_table = 4'd10;
      4'd10:   fraction_table = 4'd11;
      4'd11:   fraction_table = 4'd12;
      4'd12:   fraction_table = 4'd13;
      4'd13:   fraction_table = 4'd14;
      default: fraction_table = 4'd15;
    endcase
  endfunction

  // lg(x) = 16m + F[f], in sixteenths, for x >= 1
  function automatic logic [22:0] square(input logic signed [11:0] value);
    logic signed [23:0] wide;
    wide   = 24'(value);
    square = 23'(wide * wide);
  endfunction

  function automatic logic [9:0] log_sum(input logic [35:0] value);
    logic [5:0]  leading;
    logic [39:0] aligned;
    leading = 6'd0;
    for (int i = 0; i < 36; i++) begin
      if (value[i])
        leading = 6'(i);
    end
    aligned = {value, 4'd0} >> leading;
    log_sum = {leading, 4'd0} + 10'(fraction_table(aligned[3:0]));
  endfunction

  function automatic logic [7:0] log_count(input logic [12:0] value);
    logic [3:0]  leading;
    logic [16:0] aligned;
    leading = 4'd0;
    for (int i = 0; i < 13; i++) begin
      if (value[i])
        leading = 4'(i);
    end
    aligned = {value, 4'd0} >> leading;
    log_count = {leading, 4'd0} + 8'(fraction_table(aligned[3:0]));
  endfunction

  // ----------------------------------------------------------------------
  // Configuration fields
  // ----------------------------------------------------------------------

  logic [6:0]  busy_threshold;
  logic [11:0] rsrp_offset;
  logic [11:0] rssi_offset;

  assign busy_threshold = fe_config[47:41];
  assign rsrp_offset    = fe_config[40:29];
  assign rssi_offset    = fe_config[28:17];

  // ----------------------------------------------------------------------
  // Subchannel boundaries
  // ----------------------------------------------------------------------

  // Layout is the SUBCH copy that the boundaries were computed from
  logic        layout_loaded;
  logic        layout_load;
  logic        boundary_pending;
  logic        configured;
  logic [16:0] layout;
  logic        layout_clk;
  logic        boundary_clk;
  logic [12:0] boundary [9];
  logic [3:0]  subchannels;

  assign layout_load = fe_config_valid && (!layout_loaded || fe_config[16:0] != layout);
  assign subchannels = layout[3:0];

  // Configured is set one cycle after the first boundaries are in place,
  // so that the beat behind a start beat is classified with them too. It is
  // then held through later layout loads, because a SUBCH write must not
  // cost the subframe that starts meanwhile. A crossing reset clears it
  // through fe_config_valid.
  always_ff @(posedge fe_clk) begin
    if (fe_rst) begin
      layout_loaded    <= 1'b0;
      boundary_pending <= 1'b0;
      configured       <= 1'b0;
    end else begin
      if (layout_load)
        layout_loaded <= 1'b1;
      boundary_pending <= layout_load;
      configured       <= fe_config_valid && (configured || (layout_loaded && !layout_load && !boundary_pending));
    end
  end

  clock_gate u_layout_gate (
    .clk         (fe_clk),
    .enable      (layout_load),
    .test_enable (scan_en),
    .gated_clk   (layout_clk)
  );

  always_ff @(posedge layout_clk) begin
    layout <= fe_config[16:0];
  end

  clock_gate u_boundary_gate (
    .clk         (fe_clk),
    .enable      (boundary_pending),
    .test_enable (scan_en),
    .gated_clk   (boundary_clk)
  );

  // Boundary s is (first + s * size) * 12 in RE units
  always_ff @(posedge boundary_clk) begin
    for (int s = 0; s < 9; s++) begin
      boundary[s] <= (13'(layout[16:10]) + 13'(s) * 13'(layout[9:4])) * 13'd12;
    end
  end

  // ----------------------------------------------------------------------
  // Port registers
  // ----------------------------------------------------------------------

  logic         sample_hold;
  logic         sample_take;
  logic         input_clk;
  logic         in_valid;
  logic [191:0] in_data;
  logic [28:0]  in_user;
  logic         in_last;

  assign fe_sample_tready = !fe_rst && !sample_hold;
  assign sample_take      = fe_sample_tvalid && fe_sample_tready;

  clock_gate u_input_gate (
    .clk         (fe_clk),
    .enable      (sample_take),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_data <= fe_sample_tdata;
    in_user <= fe_sample_tuser;
    in_last <= fe_sample_tlast;
  end

  // ----------------------------------------------------------------------
  // Stage 1: squares and beat class
  // ----------------------------------------------------------------------

  logic [13:0] in_subframe;
  logic [3:0]  in_symbol;
  logic [9:0]  in_first_re;
  logic        in_estimate;
  logic [8:0]  at_or_above;
  logic [7:0]  in_subchannel;

  assign in_subframe = in_user[13:0];
  assign in_symbol   = in_user[17:14];
  assign in_first_re = in_user[27:18];
  assign in_estimate = in_user[28];

  always_comb begin
    for (int s = 0; s < 9; s++) begin
      at_or_above[s] = {3'd0, in_first_re} >= boundary[s];
    end
    for (int s = 0; s < 8; s++) begin
      in_subchannel[s] = at_or_above[s] && !at_or_above[s+1] && 4'(s) < subchannels && in_first_re < 10'd600;
    end
  end

  logic        stage1_valid;
  logic        stage1_clk;
  logic [22:0] stage1_square [16];
  logic        stage1_start;
  logic        stage1_rssi;
  logic        stage1_rsrp;
  logic        stage1_last;
  logic [7:0]  stage1_subchannel;
  logic [13:0] stage1_subframe;

  clock_gate u_stage1_gate (
    .clk         (fe_clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  // Square k is of lane k / 2 (RE r, antenna a at lane 2r + a), I for even k
  always_ff @(posedge stage1_clk) begin
    for (int k = 0; k < 16; k++) begin
      stage1_square[k] <= square(in_data[12*k +: 12]);
    end
    stage1_start      <= !in_estimate && in_symbol == 4'd0 && in_first_re == 10'd0;
    stage1_rssi       <= !in_estimate && in_symbol >= 4'd1 && in_symbol <= 4'd12;
    stage1_rsrp       <= in_estimate && (in_symbol == 4'd2 || in_symbol == 4'd5 || in_symbol == 4'd8 || in_symbol == 4'd11);
    stage1_last       <= in_last;
    stage1_subchannel <= in_subchannel;
    stage1_subframe   <= in_subframe;
  end

  // ----------------------------------------------------------------------
  // Stage 2: beat power per antenna
  // ----------------------------------------------------------------------

  logic        stage2_valid;
  logic        stage2_clk;
  logic [25:0] stage2_power [2];
  logic        stage2_start;
  logic        stage2_rssi;
  logic        stage2_rsrp;
  logic        stage2_last;
  logic [7:0]  stage2_subchannel;
  logic [13:0] stage2_subframe;
  logic [25:0] beat_power [2];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      beat_power[a] = '0;
      for (int r = 0; r < 4; r++) begin
        beat_power[a] = beat_power[a] + 26'(stage1_square[4*r+2*a]) + 26'(stage1_square[4*r+2*a+1]);
      end
    end
  end

  clock_gate u_stage2_gate (
    .clk         (fe_clk),
    .enable      (stage1_valid),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_power[0]   <= beat_power[0];
    stage2_power[1]   <= beat_power[1];
    stage2_start      <= stage1_start;
    stage2_rssi       <= stage1_rssi;
    stage2_rsrp       <= stage1_rsrp;
    stage2_last       <= stage1_last;
    stage2_subchannel <= stage1_subchannel;
    stage2_subframe   <= stage1_subframe;
  end

  always_ff @(posedge fe_clk) begin
    if (fe_rst) begin
      in_valid     <= 1'b0;
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      in_valid     <= sample_take;
      stage1_valid <= in_valid;
      stage2_valid <= stage1_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 3: accumulators
  // ----------------------------------------------------------------------

  wire  [35:0] rssi_sum   [8][2];
  wire  [34:0] rsrp_sum   [8][2];
  wire  [12:0] rssi_count [8];
  wire  [11:0] rsrp_count [8];
  logic [35:0] selected_sum [2];
  logic [12:0] selected_count;
  logic [35:0] next_sum [2];
  logic [12:0] next_count;

  // One adder per antenna serves every subchannel, because a beat adds to
  // one subchannel and one quantity only
  always_comb begin
    selected_sum[0] = '0;
    selected_sum[1] = '0;
    selected_count  = '0;
    for (int s = 0; s < 8; s++) begin
      if (stage2_subchannel[s]) begin
        for (int a = 0; a < 2; a++) begin
          selected_sum[a] = selected_sum[a] | (stage2_rsrp ? 36'(rsrp_sum[s][a]) : rssi_sum[s][a]);
        end
        selected_count = selected_count | (stage2_rsrp ? 13'(rsrp_count[s]) : rssi_count[s]);
      end
    end
    for (int a = 0; a < 2; a++) begin
      next_sum[a] = stage2_start ? 36'd0 : selected_sum[a] + 36'(stage2_power[a]);
    end
    next_count = stage2_start ? 13'd0 : selected_count + 13'd4;
  end

  for (genvar s = 0; s < 8; s++) begin : g_subchannel
    logic        rssi_clk;
    logic        rsrp_clk;
    logic [35:0] rssi_sum_held [2];
    logic [34:0] rsrp_sum_held [2];
    logic [12:0] rssi_count_held;
    logic [11:0] rsrp_count_held;

    clock_gate u_rssi_gate (
      .clk         (fe_clk),
      .enable      (stage2_valid && (stage2_start || (stage2_rssi && stage2_subchannel[s]))),
      .test_enable (scan_en),
      .gated_clk   (rssi_clk)
    );

    always_ff @(posedge rssi_clk) begin
      rssi_sum_held[0] <= next_sum[0];
      rssi_sum_held[1] <= next_sum[1];
      rssi_count_held  <= next_count;
    end

    clock_gate u_rsrp_gate (
      .clk         (fe_clk),
      .enable      (stage2_valid && (stage2_start || (stage2_rsrp && stage2_subchannel[s]))),
      .test_enable (scan_en),
      .gated_clk   (rsrp_clk)
    );

    always_ff @(posedge rsrp_clk) begin
      rsrp_sum_held[0] <= next_sum[0][34:0];
      rsrp_sum_held[1] <= next_sum[1][34:0];
      rsrp_count_held  <= next_count[11:0];
    end

    assign rssi_sum[s][0] = rssi_sum_held[0];
    assign rssi_sum[s][1] = rssi_sum_held[1];
    assign rsrp_sum[s][0] = rsrp_sum_held[0];
    assign rsrp_sum[s][1] = rsrp_sum_held[1];
    assign rssi_count[s]  = rssi_count_held;
    assign rsrp_count[s]  = rsrp_count_held;
  end

  // ----------------------------------------------------------------------
  // Subframe control
  // ----------------------------------------------------------------------

  logic       subframe_open;
  logic       subframe_clk;
  logic       code_active;
  logic [4:0] code_issue;
  logic       code_done;

  always_ff @(posedge fe_clk) begin
    if (fe_rst) begin
      sample_hold   <= 1'b0;
      subframe_open <= 1'b0;
      code_active   <= 1'b0;
      code_issue    <= 5'd0;
      row_valid     <= 1'b0;
    end else begin
      if (sample_take && fe_sample_tlast)
        sample_hold <= 1'b1;
      else if (code_done)
        sample_hold <= 1'b0;

      // A subframe that loses its configuration gives no row
      if (!fe_config_valid || code_done)
        subframe_open <= 1'b0;
      else if (stage2_valid && stage2_start)
        subframe_open <= configured;

      if (stage2_valid && stage2_last) begin
        code_active <= 1'b1;
        code_issue  <= 5'd0;
      end else if (code_done) begin
        code_active <= 1'b0;
      end else if (code_active && !code_issue[4]) begin
        code_issue <= code_issue + 5'd1;
      end

      row_valid <= code_done && subframe_open && row_ready;
    end
  end

  clock_gate u_subframe_gate (
    .clk         (fe_clk),
    .enable      (stage2_valid && stage2_start),
    .test_enable (scan_en),
    .gated_clk   (subframe_clk)
  );

  always_ff @(posedge subframe_clk) begin
    row_subframe <= stage2_subframe;
  end

  // ----------------------------------------------------------------------
  // Code pipeline
  // ----------------------------------------------------------------------

  // Items 2s and 2s + 1 are the S-RSSI and RSRP codes of subchannel s
  logic        code_clk;
  logic [2:0]  issue_subchannel;
  logic        issue_rsrp;
  logic [35:0] issue_branch [2];
  logic [12:0] issue_count;

  logic        larger_valid;
  logic [3:0]  larger_item;
  logic [35:0] larger_sum;
  logic [12:0] larger_count;
  logic        larger_present;

  logic        log_valid;
  logic [3:0]  log_item;
  logic [9:0]  log_of_sum;
  logic [7:0]  log_of_count;
  logic        log_present;

  logic        scaled_valid;
  logic [3:0]  scaled_item;
  logic signed [12:0] scaled_level;
  logic        scaled_present;

  assign issue_subchannel = code_issue[3:1];
  assign issue_rsrp       = code_issue[0];
  assign code_done        = scaled_valid && scaled_item == 4'd15;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      issue_branch[a] = issue_rsrp ? 36'(rsrp_sum[issue_subchannel][a]) : rssi_sum[issue_subchannel][a];
    end
    issue_count = issue_rsrp ? 13'(rsrp_count[issue_subchannel]) : rssi_count[issue_subchannel];
  end

  always_ff @(posedge fe_clk) begin
    if (fe_rst) begin
      larger_valid <= 1'b0;
      log_valid    <= 1'b0;
      scaled_valid <= 1'b0;
    end else begin
      larger_valid <= code_active && !code_issue[4];
      log_valid    <= larger_valid;
      scaled_valid <= log_valid;
    end
  end

  clock_gate u_code_gate (
    .clk         (fe_clk),
    .enable      (code_active),
    .test_enable (scan_en),
    .gated_clk   (code_clk)
  );

  // Larger branch
  always_ff @(posedge code_clk) begin
    larger_item    <= code_issue[3:0];
    larger_sum     <= (issue_branch[1] > issue_branch[0]) ? issue_branch[1] : issue_branch[0];
    larger_count   <= issue_count;
    larger_present <= issue_count != 13'd0 && (issue_branch[0] != 36'd0 || issue_branch[1] != 36'd0) && {1'b0, issue_subchannel} < subchannels;
  end

  // Logarithms
  always_ff @(posedge code_clk) begin
    log_item     <= larger_item;
    log_of_sum   <= log_sum(larger_sum);
    log_of_count <= log_count(larger_count);
    log_present  <= larger_present;
  end

  // Level in sixteenths of a dB, before the offset
  logic signed [10:0] log_difference;
  logic signed [21:0] log_product;

  assign log_difference = $signed({1'b0, log_of_sum}) - $signed({3'b0, log_of_count});
  assign log_product    = 22'(log_difference) * 22'sd771;

  always_ff @(posedge code_clk) begin
    scaled_item    <= log_item;
    scaled_level   <= 13'(log_product >>> 8);
    scaled_present <= log_present;
  end

  // Offset, whole dB, clamp
  logic               scaled_rsrp;
  logic [2:0]         scaled_subchannel;
  logic signed [13:0] level;
  logic signed [9:0]  level_db;
  logic signed [10:0] code_raw;
  logic [6:0]         code_limit;
  logic [6:0]         code;
  logic               busy;

  assign scaled_rsrp       = scaled_item[0];
  assign scaled_subchannel = scaled_item[3:1];

  always_comb begin
    level      = 14'(scaled_level) + 14'($signed(scaled_rsrp ? rsrp_offset : rssi_offset));
    level_db   = 10'(level >>> 4);
    code_raw   = 11'(level_db) + (scaled_rsrp ? 11'sd141 : 11'sd101);
    code_limit = scaled_rsrp ? 7'd97 : 7'd101;
    if (!scaled_present || code_raw < 0)
      code = 7'd0;
    else if (code_raw > $signed({4'd0, code_limit}))
      code = code_limit;
    else
      code = code_raw[6:0];
    busy = scaled_present && !scaled_rsrp && code > busy_threshold;
  end

  // Constant slices only: Yosys lowers a variable part-select on the
  // left-hand side wrongly when read through slang.
  always_ff @(posedge code_clk) begin
    for (int s = 0; s < 8; s++) begin
      if (scaled_valid && scaled_subchannel == 3'(s)) begin
        if (scaled_rsrp) begin
          row_data[16*s+7 +: 7] <= code;
        end else begin
          row_data[16*s +: 7] <= code;
          row_data[16*s+14]   <= busy;
          row_data[16*s+15]   <= scaled_present;
        end
      end
    end
  end

endmodule
