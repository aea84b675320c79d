// ----------------------------------------------------------------------
// ctrl.sv    Packet parser, registers and report arbiter
// ----------------------------------------------------------------------

module ctrl (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         sci_tvalid,
  output logic         sci_tready,
  input  logic [63:0]  sci_tdata,
  input  logic         sci_tlast,

  output logic         report_tvalid,
  input  logic         report_tready,
  output logic [63:0]  report_tdata,
  output logic         report_tlast,

  output logic         sci_valid,
  output logic [63:0]  sci_data,
  output logic         sci_last,
  input  logic         sci_ready,

  output logic         tick_valid,
  output logic [13:0]  tick_subframe,
  input  logic         tick_ready_track,
  input  logic         tick_ready_hist,

  output logic [3:0]   margin,
  output logic         release_events,

  input  logic         event_valid,
  input  logic [63:0]  event_data,
  output logic         event_ready,

  output logic         request_valid,
  output logic [9:0]   request_age,
  output logic [4:0]   request_count,
  input  logic         request_ready,

  input  logic         response_valid,
  input  logic [63:0]  response_data,
  input  logic         response_last,
  output logic         response_ready,

  input  logic         cbr_valid,
  input  logic [63:0]  cbr_data,
  output logic         cbr_ready,

  output logic         cbr_report_enable,

  input  logic         history_ready,
  input  logic [9:0]   cbr_busy,
  input  logic [9:0]   cbr_sensed,
  input  logic [6:0]   cbr_code,
  input  logic [7:0]   dropped_rows,

  input  logic [7:0]   slot_busy,

  output logic [47:0]  config_word,
  output logic         config_write
);

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam logic [3:0] TYPE_SCI     = 4'd1;
  localparam logic [3:0] TYPE_WRITE   = 4'd2;
  localparam logic [3:0] TYPE_READ    = 4'd3;
  localparam logic [3:0] TYPE_HISTORY = 4'd4;
  localparam logic [3:0] TYPE_TICK    = 4'd5;

  localparam logic [7:0] ADDRESS_VERSION    = 8'h00;
  localparam logic [7:0] ADDRESS_SUBCH      = 8'h01;
  localparam logic [7:0] ADDRESS_MEAS_CAL   = 8'h02;
  localparam logic [7:0] ADDRESS_CBR_CTRL   = 8'h03;
  localparam logic [7:0] ADDRESS_TRACK_CTRL = 8'h04;
  localparam logic [7:0] ADDRESS_STATUS     = 8'h05;
  localparam logic [7:0] ADDRESS_CBR        = 8'h06;

  localparam logic [31:0] VERSION = 32'h5053_0100;

  typedef enum logic [1:0] {
    PARSE_FIRST,
    PARSE_SCI,
    PARSE_DISCARD
  } parse_state_t;

  // ----------------------------------------------------------------------
  // SCI port register
  // ----------------------------------------------------------------------

  logic        sci_ready_q;
  logic        in_valid;
  logic [63:0] in_data;
  logic        in_last;
  logic        in_take;
  logic        in_clock;
  logic        consume;

  // The reset is asserted asynchronously and the registers clear only at
  // the next edge, so the port is closed by the reset itself. The take
  // stays on the register to keep the reset off the sci_tvalid path, and
  // in_valid is held clear by the reset.
  assign sci_tready = sci_ready_q & ~core_rst;
  assign in_take    = sci_tvalid & sci_ready_q;

  clock_gate u_gate_in (
    .clk         (core_clk),
    .enable      (in_take),
    .test_enable (scan_en),
    .gated_clk   (in_clock)
  );

  always_ff @(posedge in_clock) begin
    in_data <= sci_tdata;
    in_last <= sci_tlast;
  end

  // Ready is low for the cycle after each ready cycle, so it never
  // depends on sci_tvalid. The port takes at most one beat in two cycles.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      in_valid    <= 1'b0;
      sci_ready_q <= 1'b0;
    end else begin
      in_valid    <= in_take | (in_valid & ~consume);
      sci_ready_q <= history_ready & ~sci_ready_q & ~(in_valid & ~consume);
    end
  end

  // ----------------------------------------------------------------------
  // Parser
  // ----------------------------------------------------------------------

  parse_state_t parse_state;
  logic [2:0]   beat_index;
  logic [1:0]   sci_blocks;
  logic         tick_settling;
  logic         readback_valid;

  logic [3:0]   packet_type;
  logic         at_first;
  logic         known_type;
  logic         sci_first;
  logic         sci_next;
  logic         sci_taken;
  logic         bad_first;
  logic         bad_sci;
  logic         bad_packet;
  logic         write_go;
  logic         read_go;

  assign packet_type = in_data[63:60];
  assign known_type  = (packet_type >= TYPE_SCI) & (packet_type <= TYPE_TICK);
  assign at_first    = in_valid & (parse_state == PARSE_FIRST) & ~tick_settling;

  assign sci_first = at_first & (packet_type == TYPE_SCI);
  assign sci_next  = in_valid & (parse_state == PARSE_SCI);
  assign sci_valid = sci_first | sci_next;
  assign sci_data  = in_data;
  assign sci_last  = in_last;
  assign sci_taken = sci_valid & sci_ready;

  // Single-beat packets are acted on only when their first beat is the last
  assign bad_first     = at_first & (~known_type | ((packet_type != TYPE_SCI) & ~in_last));
  assign write_go      = at_first & (packet_type == TYPE_WRITE) & in_last;
  assign read_go       = at_first & (packet_type == TYPE_READ) & in_last & ~readback_valid;
  assign request_valid = at_first & (packet_type == TYPE_HISTORY) & in_last;
  assign tick_valid    = at_first & (packet_type == TYPE_TICK) & in_last & tick_ready_track & tick_ready_hist;

  assign request_age   = in_data[59:50];
  assign request_count = (in_data[49:45] == 5'd0) ? 5'd1 : in_data[49:45];
  assign tick_subframe = in_data[59:46];

  // An SCI has 1 + C beats, so its header never carries tlast
  assign bad_sci = sci_taken & in_last & ((parse_state == PARSE_FIRST) | (beat_index != {1'b0, sci_blocks} + 3'd1));

  assign bad_packet = bad_first | bad_sci;

  assign consume = sci_taken
                 | write_go
                 | read_go
                 | (request_valid & request_ready)
                 | tick_valid
                 | bad_first
                 | (in_valid & (parse_state == PARSE_DISCARD));

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      parse_state   <= PARSE_FIRST;
      beat_index    <= 3'd0;
      sci_blocks    <= 2'd0;
      tick_settling <= 1'b0;
    end else begin
      case (parse_state)
        PARSE_FIRST: begin
          beat_index <= 3'd1;
          if (sci_taken & ~in_last) begin
            parse_state <= PARSE_SCI;
            sci_blocks  <= in_data[24:23];
          end else if (bad_first & ~in_last) begin
            parse_state <= PARSE_DISCARD;
          end
        end

        PARSE_SCI: begin
          if (sci_taken) begin
            if (in_last)
              parse_state <= PARSE_FIRST;
            else if (beat_index != 3'd7)
              beat_index <= beat_index + 3'd1;
          end
        end

        PARSE_DISCARD: begin
          if (in_valid & in_last)
            parse_state <= PARSE_FIRST;
        end

        default: parse_state <= PARSE_FIRST;
      endcase

      // The packet after a tick waits until the tracker and the history
      // have finished with it, so that it sees the tick's releases
      if (tick_valid)
        tick_settling <= 1'b1;
      else if (tick_ready_track & tick_ready_hist)
        tick_settling <= 1'b0;
    end
  end

  // ----------------------------------------------------------------------
  // Registers
  // ----------------------------------------------------------------------

  logic [7:0]  register_address;
  logic [31:0] write_data;
  logic        write_subch;
  logic        write_meas_cal;
  logic        write_cbr_ctrl;
  logic        write_track_ctrl;

  assign register_address    = in_data[59:52];
  assign write_data       = in_data[31:0];
  assign write_subch      = write_go & (register_address == ADDRESS_SUBCH);
  assign write_meas_cal   = write_go & (register_address == ADDRESS_MEAS_CAL);
  assign write_cbr_ctrl   = write_go & (register_address == ADDRESS_CBR_CTRL);
  assign write_track_ctrl = write_go & (register_address == ADDRESS_TRACK_CTRL);

  // SUBCH
  logic [16:0] subch;
  logic        subch_clock;

  clock_gate u_gate_subch (
    .clk         (core_clk),
    .enable      (write_subch | core_rst),
    .test_enable (scan_en),
    .gated_clk   (subch_clock)
  );

  always_ff @(posedge subch_clock) begin
    if (core_rst)
      subch <= 17'h000A5;
    else
      subch <= write_data[16:0];
  end

  // MEAS_CAL
  logic [11:0] rssi_offset;
  logic [11:0] rsrp_offset;
  logic        meas_cal_clock;

  clock_gate u_gate_meas_cal (
    .clk         (core_clk),
    .enable      (write_meas_cal | core_rst),
    .test_enable (scan_en),
    .gated_clk   (meas_cal_clock)
  );

  always_ff @(posedge meas_cal_clock) begin
    if (core_rst) begin
      rssi_offset <= 12'd0;
      rsrp_offset <= 12'd0;
    end else begin
      rssi_offset <= write_data[11:0];
      rsrp_offset <= write_data[27:16];
    end
  end

  // CBR_CTRL
  logic [6:0] threshold;
  logic       cbr_ctrl_clock;

  clock_gate u_gate_cbr_ctrl (
    .clk         (core_clk),
    .enable      (write_cbr_ctrl | core_rst),
    .test_enable (scan_en),
    .gated_clk   (cbr_ctrl_clock)
  );

  always_ff @(posedge cbr_ctrl_clock) begin
    if (core_rst) begin
      threshold         <= 7'd30;
      cbr_report_enable <= 1'b0;
    end else begin
      threshold         <= write_data[6:0];
      cbr_report_enable <= write_data[8];
    end
  end

  // TRACK_CTRL
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      margin         <= 4'd4;
      release_events <= 1'b1;
    end else if (write_track_ctrl) begin
      margin         <= write_data[3:0];
      release_events <= write_data[8];
    end
  end

  // Bad-packet count, saturating
  logic [7:0] bad_packets;
  logic       bad_clock;

  clock_gate u_gate_bad (
    .clk         (core_clk),
    .enable      ((bad_packet & (bad_packets != 8'hFF)) | core_rst),
    .test_enable (scan_en),
    .gated_clk   (bad_clock)
  );

  always_ff @(posedge bad_clock) begin
    if (core_rst)
      bad_packets <= 8'd0;
    else
      bad_packets <= bad_packets + 8'd1;
  end

  // ----------------------------------------------------------------------
  // Configuration to the fe domain
  // ----------------------------------------------------------------------

  logic [3:0] subchannels;

  always_comb begin
    if (subch[3:0] == 4'd0)
      subchannels = 4'd1;
    else if (subch[3:0] > 4'd8)
      subchannels = 4'd8;
    else
      subchannels = subch[3:0];
  end

  assign config_word = {threshold, rsrp_offset, rssi_offset, subch[16:4], subchannels};

  always_ff @(posedge core_clk) begin
    if (core_rst)
      config_write <= 1'b0;
    else
      config_write <= write_subch | write_meas_cal | write_cbr_ctrl;
  end

  // ----------------------------------------------------------------------
  // Register read data
  // ----------------------------------------------------------------------

  logic [31:0] read_value;
  logic [63:0] readback_data;
  logic        readback_clock;
  logic        readback_ready;

  always_comb begin
    case (register_address)
      ADDRESS_VERSION:    read_value = VERSION;
      ADDRESS_SUBCH:      read_value = {15'd0, subch};
      ADDRESS_MEAS_CAL:   read_value = {4'd0, rsrp_offset, 4'd0, rssi_offset};
      ADDRESS_CBR_CTRL:   read_value = {23'd0, cbr_report_enable, 1'b0, threshold};
      ADDRESS_TRACK_CTRL: read_value = {23'd0, release_events, 4'd0, margin};
      ADDRESS_STATUS:     read_value = {bad_packets, dropped_rows, 7'd0, history_ready, slot_busy};
      ADDRESS_CBR:        read_value = {5'd0, cbr_code, cbr_sensed, cbr_busy};
      default:            read_value = 32'd0;
    endcase
  end

  clock_gate u_gate_readback (
    .clk         (core_clk),
    .enable      (read_go),
    .test_enable (scan_en),
    .gated_clk   (readback_clock)
  );

  always_ff @(posedge readback_clock) begin
    readback_data <= {TYPE_READ, register_address, 20'd0, read_value};
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      readback_valid <= 1'b0;
    else if (read_go)
      readback_valid <= 1'b1;
    else if (readback_ready)
      readback_valid <= 1'b0;
  end

  // ----------------------------------------------------------------------
  // Report arbiter
  // ----------------------------------------------------------------------

  // Source order is the report priority: events, register data, history
  // rows, CBR reports.
  localparam logic [1:0] SOURCE_EVENT    = 2'd0;
  localparam logic [1:0] SOURCE_READBACK = 2'd1;
  localparam logic [1:0] SOURCE_HISTORY  = 2'd2;
  localparam logic [1:0] SOURCE_CBR      = 2'd3;

  logic        report_ready_q;
  logic        offered_q;
  logic        out_valid_q;
  logic [1:0]  grant_q;
  logic        history_lock;

  logic        moved;
  logic [3:0]  candidates;
  logic [1:0]  grant;
  logic        offer;
  logic [63:0] offer_data;
  logic        offer_last;
  logic        out_clock;

  // A beat offered last cycle has moved into the output register when
  // that register was empty or was taken. Both are known only from the
  // registered copies, so the sources are popped one cycle late and no
  // beat is offered in that cycle.
  assign moved = offered_q & (~out_valid_q | report_ready_q);

  assign event_ready    = moved & (grant_q == SOURCE_EVENT);
  assign readback_ready = moved & (grant_q == SOURCE_READBACK);
  assign response_ready = moved & (grant_q == SOURCE_HISTORY);
  assign cbr_ready      = moved & (grant_q == SOURCE_CBR);

  assign candidates[SOURCE_EVENT]    = event_valid & ~history_lock;
  assign candidates[SOURCE_READBACK] = readback_valid & ~history_lock;
  assign candidates[SOURCE_HISTORY]  = response_valid;
  assign candidates[SOURCE_CBR]      = cbr_valid & ~history_lock;

  always_comb begin
    if (candidates[SOURCE_EVENT])
      grant = SOURCE_EVENT;
    else if (candidates[SOURCE_READBACK])
      grant = SOURCE_READBACK;
    else if (candidates[SOURCE_HISTORY])
      grant = SOURCE_HISTORY;
    else
      grant = SOURCE_CBR;
  end

  assign offer = (|candidates) & ~moved;

  always_comb begin
    case (grant)
      SOURCE_EVENT:    offer_data = event_data;
      SOURCE_READBACK: offer_data = readback_data;
      SOURCE_HISTORY:  offer_data = response_data;
      default:         offer_data = cbr_data;
    endcase
    offer_last = (grant != SOURCE_HISTORY) | response_last;
  end

  clock_gate u_gate_out (
    .clk         (core_clk),
    .enable      (offer & (~report_tvalid | report_tready)),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    report_tdata <= offer_data;
    report_tlast <= offer_last;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      report_tvalid  <= 1'b0;
      report_ready_q <= 1'b0;
      offered_q      <= 1'b0;
      out_valid_q    <= 1'b0;
      grant_q        <= SOURCE_EVENT;
      history_lock   <= 1'b0;
    end else begin
      report_tvalid  <= (report_tvalid & ~report_tready) | offer;
      report_ready_q <= report_tready;
      offered_q      <= offer;
      out_valid_q    <= report_tvalid;
      grant_q        <= grant;
      if (response_ready)
        history_lock <= ~response_last;
    end
  end

endmodule
