// ----------------------------------------------------------------------
// pssch.sv    PSSCH combining and sensing block, top level
// ----------------------------------------------------------------------

module pssch (
  input  logic         core_clk,
  input  logic         fe_clk,
  input  logic         core_rst_n,
  input  logic         fe_rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,

  input  logic         fe_sample_tvalid,
  output logic         fe_sample_tready,
  input  logic [191:0] fe_sample_tdata,
  input  logic [28:0]  fe_sample_tuser,
  input  logic         fe_sample_tlast,

  input  logic         llr_in_tvalid,
  output logic         llr_in_tready,
  input  logic [95:0]  llr_in_tdata,
  input  logic [19:0]  llr_in_tuser,
  input  logic         llr_in_tlast,

  output logic         llr_out_tvalid,
  input  logic         llr_out_tready,
  output logic [95:0]  llr_out_tdata,
  output logic [42:0]  llr_out_tuser,
  output logic         llr_out_tlast,

  input  logic         crc_tvalid,
  output logic         crc_tready,
  input  logic [15:0]  crc_tdata,

  input  logic         sci_tvalid,
  output logic         sci_tready,
  input  logic [63:0]  sci_tdata,
  input  logic         sci_tlast,

  output logic         report_tvalid,
  input  logic         report_tready,
  output logic [63:0]  report_tdata,
  output logic         report_tlast
);

  // Chains are stitched after placement
  assign scan_out = 8'd0;

  // ----------------------------------------------------------------------
  // Resets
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
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n_sync)
  );

  reset_sync u_fe_reset (
    .clk       (fe_clk),
    .rst_n_in  (fe_rst_n),
    .scan_mode (scan_mode),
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

  // ----------------------------------------------------------------------
  // Internal nets
  // ----------------------------------------------------------------------

  // Tracker and combiner
  logic [7:0]   slot_busy;
  logic [63:0]  slot_owner;
  logic [15:0]  slot_blocks;
  logic [7:0]   slot_large;
  logic [23:0]  slot_second;
  logic [98:0]  param_data;
  logic [2:0]   param_slot;
  logic [1:0]   param_block;
  logic         stream_begin;
  logic [2:0]   stream_begin_slot;
  logic         stream_end;
  logic [2:0]   stream_end_slot;
  logic         stream_end_retx;
  logic [1:0]   stream_end_block;

  // Control and tracker
  logic         sci_valid;
  logic [63:0]  sci_data;
  logic         sci_last;
  logic         sci_ready;
  logic         tick_valid;
  logic [13:0]  tick_subframe;
  logic         tick_ready_track;
  logic         tick_ready_hist;
  logic [3:0]   margin;
  logic         release_events;
  logic         event_valid;
  logic [63:0]  event_data;
  logic         event_ready;

  // Control and report port
  logic         report_valid;

  // Control and history
  logic         request_valid;
  logic [9:0]   request_age;
  logic [4:0]   request_count;
  logic         request_ready;
  logic         response_valid;
  logic [63:0]  response_data;
  logic         response_last;
  logic         response_ready;
  logic         cbr_valid;
  logic [63:0]  cbr_data;
  logic         cbr_ready;
  logic         cbr_report_enable;
  logic         history_ready;
  logic [9:0]   cbr_busy;
  logic [9:0]   cbr_sensed;
  logic [6:0]   cbr_code;
  logic [7:0]   dropped_rows;

  // Configuration crossing
  logic [47:0]  config_word;
  logic         config_write;
  logic [47:0]  fe_config;
  logic         fe_config_valid;

  // Row crossing
  logic         meas_row_valid;
  logic [127:0] meas_row_data;
  logic [13:0]  meas_row_subframe;
  logic         meas_row_ready;
  logic         hist_row_valid;
  logic [127:0] hist_row_data;
  logic [13:0]  hist_row_subframe;
  logic         hist_row_ready;

  // ----------------------------------------------------------------------
  // Fe domain
  // ----------------------------------------------------------------------

  meas u_meas (
    .fe_clk           (fe_clk),
    .fe_rst           (fe_rst),
    .scan_en          (scan_en),
    .fe_sample_tvalid (fe_sample_tvalid),
    .fe_sample_tready (fe_sample_tready),
    .fe_sample_tdata  (fe_sample_tdata),
    .fe_sample_tuser  (fe_sample_tuser),
    .fe_sample_tlast  (fe_sample_tlast),
    .fe_config        (fe_config),
    .fe_config_valid  (fe_config_valid),
    .row_valid        (meas_row_valid),
    .row_data         (meas_row_data),
    .row_subframe     (meas_row_subframe),
    .row_ready        (meas_row_ready)
  );

  // ----------------------------------------------------------------------
  // Crossings
  // ----------------------------------------------------------------------

  row_cdc u_row_cdc (
    .fe_clk       (fe_clk),
    .fe_rst       (fe_cross_rst),
    .core_clk     (core_clk),
    .core_rst     (core_cross_rst),
    .scan_en      (scan_en),
    .row_valid    (meas_row_valid),
    .row_data     (meas_row_data),
    .row_subframe (meas_row_subframe),
    .row_ready    (meas_row_ready),
    .out_valid    (hist_row_valid),
    .out_data     (hist_row_data),
    .out_subframe (hist_row_subframe),
    .out_ready    (hist_row_ready)
  );

  cfg_cdc u_cfg_cdc (
    .core_clk        (core_clk),
    .core_rst        (core_cross_rst),
    .fe_clk          (fe_clk),
    .fe_rst          (fe_cross_rst),
    .scan_en         (scan_en),
    .config_word     (config_word),
    .config_write    (config_write),
    .fe_config       (fe_config),
    .fe_config_valid (fe_config_valid)
  );

  // ----------------------------------------------------------------------
  // Core domain
  // ----------------------------------------------------------------------

  hist u_hist (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .tick_valid        (tick_valid),
    .tick_subframe     (tick_subframe),
    .tick_ready_hist   (tick_ready_hist),
    .row_valid         (hist_row_valid),
    .row_data          (hist_row_data),
    .row_subframe      (hist_row_subframe),
    .row_ready         (hist_row_ready),
    .request_valid     (request_valid),
    .request_age       (request_age),
    .request_count     (request_count),
    .request_ready     (request_ready),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .response_last     (response_last),
    .response_ready    (response_ready),
    .cbr_valid         (cbr_valid),
    .cbr_data          (cbr_data),
    .cbr_ready         (cbr_ready),
    .cbr_report_enable (cbr_report_enable),
    .history_ready     (history_ready),
    .cbr_busy          (cbr_busy),
    .cbr_sensed        (cbr_sensed),
    .cbr_code          (cbr_code),
    .dropped_rows      (dropped_rows)
  );

  sci_track u_sci_track (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .sci_valid         (sci_valid),
    .sci_data          (sci_data),
    .sci_last          (sci_last),
    .sci_ready         (sci_ready),
    .tick_valid        (tick_valid),
    .tick_subframe     (tick_subframe),
    .tick_ready_track  (tick_ready_track),
    .margin            (margin),
    .release_events    (release_events),
    .event_valid       (event_valid),
    .event_data        (event_data),
    .event_ready       (event_ready),
    .crc_tvalid        (crc_tvalid),
    .crc_tready        (crc_tready),
    .crc_tdata         (crc_tdata),
    .slot_busy         (slot_busy),
    .slot_owner        (slot_owner),
    .slot_blocks       (slot_blocks),
    .slot_large        (slot_large),
    .slot_second       (slot_second),
    .param_slot        (param_slot),
    .param_block       (param_block),
    .param_data        (param_data),
    .stream_begin      (stream_begin),
    .stream_begin_slot (stream_begin_slot),
    .stream_end        (stream_end),
    .stream_end_slot   (stream_end_slot),
    .stream_end_retx   (stream_end_retx),
    .stream_end_block  (stream_end_block)
  );

  comb u_comb (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .llr_in_tvalid     (llr_in_tvalid),
    .llr_in_tready     (llr_in_tready),
    .llr_in_tdata      (llr_in_tdata),
    .llr_in_tuser      (llr_in_tuser),
    .llr_in_tlast      (llr_in_tlast),
    .llr_out_tvalid    (llr_out_tvalid),
    .llr_out_tready    (llr_out_tready),
    .llr_out_tdata     (llr_out_tdata),
    .llr_out_tuser     (llr_out_tuser),
    .llr_out_tlast     (llr_out_tlast),
    .slot_busy         (slot_busy),
    .slot_owner        (slot_owner),
    .slot_blocks       (slot_blocks),
    .slot_large        (slot_large),
    .slot_second       (slot_second),
    .param_data        (param_data),
    .param_slot        (param_slot),
    .param_block       (param_block),
    .stream_begin      (stream_begin),
    .stream_begin_slot (stream_begin_slot),
    .stream_end        (stream_end),
    .stream_end_slot   (stream_end_slot),
    .stream_end_retx   (stream_end_retx),
    .stream_end_block  (stream_end_block)
  );

  // The reset is asserted asynchronously and the report register clears
  // only at the next edge, so the beat it holds is closed off by the
  // reset itself
  assign report_tvalid = report_valid & ~core_rst;

  ctrl u_ctrl (
    .core_clk          (core_clk),
    .core_rst          (core_rst),
    .scan_en           (scan_en),
    .sci_tvalid        (sci_tvalid),
    .sci_tready        (sci_tready),
    .sci_tdata         (sci_tdata),
    .sci_tlast         (sci_tlast),
    .report_tvalid     (report_valid),
    .report_tready     (report_tready),
    .report_tdata      (report_tdata),
    .report_tlast      (report_tlast),
    .sci_valid         (sci_valid),
    .sci_data          (sci_data),
    .sci_last          (sci_last),
    .sci_ready         (sci_ready),
    .tick_valid        (tick_valid),
    .tick_subframe     (tick_subframe),
    .tick_ready_track  (tick_ready_track),
    .tick_ready_hist   (tick_ready_hist),
    .margin            (margin),
    .release_events    (release_events),
    .event_valid       (event_valid),
    .event_data        (event_data),
    .event_ready       (event_ready),
    .request_valid     (request_valid),
    .request_age       (request_age),
    .request_count     (request_count),
    .request_ready     (request_ready),
    .response_valid    (response_valid),
    .response_data     (response_data),
    .response_last     (response_last),
    .response_ready    (response_ready),
    .cbr_valid         (cbr_valid),
    .cbr_data          (cbr_data),
    .cbr_ready         (cbr_ready),
    .cbr_report_enable (cbr_report_enable),
    .history_ready     (history_ready),
    .cbr_busy          (cbr_busy),
    .cbr_sensed        (cbr_sensed),
    .cbr_code          (cbr_code),
    .dropped_rows      (dropped_rows),
    .slot_busy         (slot_busy),
    .config_word       (config_word),
    .config_write      (config_write)
  );

endmodule
