// ----------------------------------------------------------------------
// hist.sv    Sensing history, running CBR and row requests
// ----------------------------------------------------------------------

module hist (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         tick_valid,
  input  logic [13:0]  tick_subframe,
  output logic         tick_ready_hist,

  input  logic         row_valid,
  input  logic [127:0] row_data,
  input  logic [13:0]  row_subframe,
  output logic         row_ready,

  input  logic         request_valid,
  input  logic [9:0]   request_age,
  input  logic [4:0]   request_count,
  output logic         request_ready,

  output logic         response_valid,
  output logic [63:0]  response_data,
  output logic         response_last,
  input  logic         response_ready,

  output logic         cbr_valid,
  output logic [63:0]  cbr_data,
  input  logic         cbr_ready,
  input  logic         cbr_report_enable,

  output logic         history_ready,
  output logic [9:0]   cbr_busy,
  output logic [9:0]   cbr_sensed,
  output logic [6:0]   cbr_code,
  output logic [7:0]   dropped_rows
);

  localparam logic [9:0]  LAST_POINTER = 10'd999;
  localparam logic [7:0]  LAST_INIT    = 8'd249;
  localparam logic [14:0] SUBFRAMES    = 15'd10240;

  typedef enum logic [4:0] {
    INIT,
    IDLE,
    TICK_WRITE,
    TICK_READ,
    TICK_CAPTURE,
    TICK_SUBTRACT,
    TICK_SCALE,
    TICK_DIVIDE,
    TICK_FINISH,
    ROW_CHECK,
    ROW_TAKE,
    REQUEST_TAKE,
    REQUEST_SETUP,
    REQUEST_HEADER,
    REQUEST_READ,
    REQUEST_CAPTURE,
    REQUEST_LOW,
    REQUEST_HIGH,
    REQUEST_HEADER_ROW,
    REQUEST_LOW_ROW,
    REQUEST_HIGH_ROW
  } state_t;

  function automatic logic [3:0] count_ones(input logic [7:0] flags);
    count_ones = 4'd0;
    for (int i = 0; i < 8; i++) begin
      count_ones = count_ones + 4'(flags[i]);
    end
  endfunction

  // Row pointer that lies distance ticks before pointer, modulo 1,000
  function automatic logic [9:0] pointer_back(input logic [9:0] pointer, input logic [9:0] distance);
    logic [10:0] wrapped;
    wrapped      = {1'b0, pointer} + 11'd1000 - {1'b0, distance};
    pointer_back = (pointer >= distance) ? pointer - distance : wrapped[9:0];
  endfunction

  function automatic logic [7:0] busy_flags(input logic [127:0] row);
    for (int s = 0; s < 8; s++) begin
      busy_flags[s] = row[16*s+14];
    end
  endfunction

  function automatic logic [7:0] sensed_flags(input logic [127:0] row);
    for (int s = 0; s < 8; s++) begin
      sensed_flags[s] = row[16*s+15];
    end
  endfunction

  state_t       state;
  logic [7:0]   init_count;
  logic [9:0]   pointer;
  logic [9:0]   access_pointer;
  logic         tick_take;
  logic         filing;
  logic         dropping;

  // Open rows, index = age
  logic [2:0]   open_valid;
  logic [2:0]   open_filed;
  logic [13:0]  open_subframe [3];
  logic [3:0]   open_busy     [3];
  logic [3:0]   open_sensed   [3];

  // Window and divider
  logic [9:0]   busy_total;
  logic [9:0]   sensed_total;
  logic [7:0]   leave_busy;
  logic [7:0]   leave_sensed;
  logic [16:0]  remainder;
  logic [16:0]  divisor;
  logic [6:0]   quotient;
  logic [2:0]   divide_step;

  // Rows and requests
  logic         row_waiting;
  logic         row_file;
  logic [1:0]   row_age;
  logic [9:0]   row_pointer;
  logic         answer_header;
  logic         answer_low;
  logic         answer_high;
  logic         answer_wait;
  logic         row_check;
  logic [9:0]   held_age;
  logic [4:0]   held_count;
  logic [4:0]   rows_left;
  logic         refused;
  logic [10:0]  room;
  logic [4:0]   granted;
  logic [63:0]  high_half;

  logic [127:0] read_word;

  assign tick_ready_hist = state == IDLE && !cbr_valid;
  assign tick_take       = tick_valid && tick_ready_hist;
  assign request_ready   = state == REQUEST_TAKE;
  assign answer_header   = state == REQUEST_HEADER || state == REQUEST_HEADER_ROW;
  assign answer_low      = state == REQUEST_LOW || state == REQUEST_LOW_ROW;
  assign answer_high     = state == REQUEST_HIGH || state == REQUEST_HIGH_ROW;
  assign answer_wait     = state == REQUEST_HEADER || state == REQUEST_LOW || state == REQUEST_HIGH;
  assign response_valid  = answer_header || answer_low || answer_high;
  assign row_ready       = state == ROW_TAKE
                        || state == REQUEST_HEADER_ROW
                        || state == REQUEST_LOW_ROW
                        || state == REQUEST_HIGH_ROW;
  assign filing          = row_ready && row_valid && row_file;
  assign dropping        = row_ready && row_valid && !row_file;

  assign cbr_data = {4'd5, open_subframe[0], cbr_code, cbr_busy, cbr_sensed, 19'd0};

  // ----------------------------------------------------------------------
  // Row decision
  // ----------------------------------------------------------------------

  logic [2:0]  row_match;
  logic [1:0]  match_age;
  logic [14:0] ahead_raw;
  logic [14:0] ahead;
  logic        row_early;
  logic        row_hold;

  always_comb begin
    for (int x = 0; x < 3; x++) begin
      row_match[x] = open_valid[x] && open_subframe[x] == row_subframe;
    end
    if (row_match[0])
      match_age = 2'd0;
    else if (row_match[1])
      match_age = 2'd1;
    else
      match_age = 2'd2;

    ahead_raw = {1'b0, row_subframe} - {1'b0, open_subframe[0]};
    ahead     = ahead_raw[14] ? ahead_raw + SUBFRAMES : ahead_raw;
    row_early = open_valid[0] && ahead >= 15'd1 && ahead <= 15'd3;
    row_hold  = row_match == 3'b000 && row_early;
  end

  // An answer beat can wait on the report port for any length of time,
  // and a row held in the crossing meanwhile makes the measurement lose
  // the next one. Rows are checked and taken while a beat waits, in bank
  // cycles that the answer leaves idle.
  assign row_check = answer_wait && !response_ready && row_valid && !row_waiting;

  // ----------------------------------------------------------------------
  // Sequencer
  // ----------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state         <= INIT;
      history_ready <= 1'b0;
      open_valid    <= 3'b000;
      open_filed    <= 3'b000;
      row_waiting   <= 1'b0;
      cbr_valid     <= 1'b0;
      divide_step   <= 3'd0;
      rows_left     <= 5'd0;
    end else begin
      if (cbr_valid && cbr_ready)
        cbr_valid <= 1'b0;

      if (!row_valid)
        row_waiting <= 1'b0;

      case (state)
        INIT: begin
          if (init_count == LAST_INIT) begin
            state         <= IDLE;
            history_ready <= 1'b1;
          end
        end

        // Tick first, so a row arriving with a tick is filed after it
        IDLE: begin
          if (tick_take) begin
            state       <= TICK_WRITE;
            open_valid  <= {open_valid[1:0], 1'b1};
            open_filed  <= {open_filed[1:0], 1'b0};
            row_waiting <= 1'b0;
          end else if (row_valid && !row_waiting) begin
            state <= ROW_CHECK;
          end else if (request_valid) begin
            state <= REQUEST_TAKE;
          end
        end

        // The new row and the row leaving the window are in different banks
        TICK_WRITE:    state <= TICK_READ;
        TICK_READ:     state <= TICK_CAPTURE;
        TICK_CAPTURE:  state <= TICK_SUBTRACT;
        TICK_SUBTRACT: state <= TICK_SCALE;

        TICK_SCALE: begin
          state       <= TICK_DIVIDE;
          divide_step <= 3'd0;
        end

        TICK_DIVIDE: begin
          divide_step <= divide_step + 3'd1;
          if (divide_step == 3'd6)
            state <= TICK_FINISH;
        end

        TICK_FINISH: begin
          state     <= IDLE;
          cbr_valid <= cbr_report_enable;
        end

        // A row that is one to three subframes ahead stays in the crossing
        // and is looked at again after the next tick
        ROW_CHECK: begin
          if (!row_valid) begin
            state <= IDLE;
          end else if (row_hold) begin
            state       <= IDLE;
            row_waiting <= 1'b1;
          end else begin
            state <= ROW_TAKE;
          end
        end

        ROW_TAKE: state <= IDLE;

        REQUEST_TAKE: begin
          if (request_valid)
            state <= REQUEST_SETUP;
          else
            state <= IDLE;
        end

        REQUEST_SETUP: begin
          state     <= REQUEST_HEADER;
          rows_left <= granted;
        end

        // Answer beats, with a row take beside each wait
        REQUEST_HEADER,
        REQUEST_HEADER_ROW: begin
          if (response_ready) begin
            if (rows_left == 5'd0)
              state <= IDLE;
            else
              state <= REQUEST_READ;
          end else if (row_check && !row_hold) begin
            state <= REQUEST_HEADER_ROW;
          end else begin
            state <= REQUEST_HEADER;
          end
        end

        REQUEST_READ:    state <= REQUEST_CAPTURE;
        REQUEST_CAPTURE: state <= REQUEST_LOW;

        REQUEST_LOW,
        REQUEST_LOW_ROW: begin
          if (response_ready)
            state <= REQUEST_HIGH;
          else if (row_check && !row_hold)
            state <= REQUEST_LOW_ROW;
          else
            state <= REQUEST_LOW;
        end

        REQUEST_HIGH,
        REQUEST_HIGH_ROW: begin
          if (response_ready) begin
            rows_left <= rows_left - 5'd1;
            if (rows_left == 5'd1)
              state <= IDLE;
            else
              state <= REQUEST_READ;
          end else if (row_check && !row_hold) begin
            state <= REQUEST_HIGH_ROW;
          end else begin
            state <= REQUEST_HIGH;
          end
        end

        default: state <= IDLE;
      endcase

      if (row_check && row_hold)
        row_waiting <= 1'b1;

      if (filing)
        open_filed[row_age] <= 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // Pointers
  // ----------------------------------------------------------------------

  logic       pointer_clk;
  logic       init_clk;
  logic       access_clk;
  logic       access_load;
  logic [9:0] access_next;

  clock_gate u_pointer_gate (
    .clk         (core_clk),
    .enable      (core_rst || tick_take),
    .test_enable (scan_en),
    .gated_clk   (pointer_clk)
  );

  // The first tick after a reset opens row 0
  always_ff @(posedge pointer_clk) begin
    if (core_rst)
      pointer <= LAST_POINTER;
    else
      pointer <= (pointer == LAST_POINTER) ? 10'd0 : pointer + 10'd1;
  end

  clock_gate u_init_gate (
    .clk         (core_clk),
    .enable      (core_rst || state == INIT),
    .test_enable (scan_en),
    .gated_clk   (init_clk)
  );

  always_ff @(posedge init_clk) begin
    if (core_rst)
      init_count <= 8'd0;
    else
      init_count <= init_count + 8'd1;
  end

  always_comb begin
    access_load = 1'b1;
    access_next = access_pointer;
    case (state)
      IDLE:             access_next = (pointer == LAST_POINTER) ? 10'd0 : pointer + 10'd1;
      TICK_WRITE:       access_next = pointer_back(pointer, 10'd103);
      REQUEST_SETUP:    access_next = pointer_back(pointer, held_age);
      REQUEST_HIGH,
      REQUEST_HIGH_ROW: access_next = (access_pointer == 10'd0) ? LAST_POINTER : access_pointer - 10'd1;
      default:          access_load = 1'b0;
    endcase
    if (state == IDLE && !tick_take)
      access_load = 1'b0;
    if (answer_high && !response_ready)
      access_load = 1'b0;
  end

  clock_gate u_access_gate (
    .clk         (core_clk),
    .enable      (access_load),
    .test_enable (scan_en),
    .gated_clk   (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_pointer <= access_next;
  end

  // ----------------------------------------------------------------------
  // Banks
  // ----------------------------------------------------------------------

  logic [3:0]   bank_enable;
  logic         bank_write;
  logic [7:0]   bank_address;
  logic [127:0] bank_write_data;
  logic [127:0] bank_read_data [4];
  logic [3:0]   bank_select;
  logic [9:0]   bank_pointer;

  assign bank_pointer    = row_ready ? row_pointer : access_pointer;
  assign bank_select     = 4'b0001 << bank_pointer[1:0];
  assign bank_write_data = row_ready ? row_data : 128'd0;
  assign read_word       = bank_read_data[access_pointer[1:0]];

  always_comb begin
    bank_enable  = 4'b0000;
    bank_write   = 1'b0;
    bank_address = bank_pointer[9:2];
    case (state)
      INIT: begin
        bank_enable  = 4'b1111;
        bank_write   = 1'b1;
        bank_address = init_count;
      end
      TICK_WRITE: begin
        bank_enable = bank_select;
        bank_write  = 1'b1;
      end
      TICK_READ,
      REQUEST_READ: begin
        bank_enable = bank_select;
      end
      default: ;
    endcase
    if (filing) begin
      bank_enable = bank_select;
      bank_write  = 1'b1;
    end
    if (core_rst)
      bank_enable = 4'b0000;
  end

  hist_ram u_bank0 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (bank_enable[0]),
    .write       (bank_write),
    .address     (bank_address),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[0])
  );

  hist_ram u_bank1 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (bank_enable[1]),
    .write       (bank_write),
    .address     (bank_address),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[1])
  );

  hist_ram u_bank2 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (bank_enable[2]),
    .write       (bank_write),
    .address     (bank_address),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[2])
  );

  hist_ram u_bank3 (
    .clk         (core_clk),
    .test_enable (scan_en),
    .enable      (bank_enable[3]),
    .write       (bank_write),
    .address     (bank_address),
    .write_data  (bank_write_data),
    .read_data   (bank_read_data[3])
  );

  // ----------------------------------------------------------------------
  // Open rows
  // ----------------------------------------------------------------------

  logic table_clk;

  clock_gate u_table_gate (
    .clk         (core_clk),
    .enable      (tick_take || filing),
    .test_enable (scan_en),
    .gated_clk   (table_clk)
  );

  always_ff @(posedge table_clk) begin
    if (tick_take) begin
      open_subframe[0] <= tick_subframe;
      open_busy[0]     <= 4'd0;
      open_sensed[0]   <= 4'd0;
      for (int x = 1; x < 3; x++) begin
        open_subframe[x] <= open_subframe[x-1];
        open_busy[x]     <= open_busy[x-1];
        open_sensed[x]   <= open_sensed[x-1];
      end
    end else if (filing) begin
      open_busy[row_age]   <= count_ones(busy_flags(row_data));
      open_sensed[row_age] <= count_ones(sensed_flags(row_data));
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == ROW_CHECK || row_check) begin
      row_file    <= row_match != 3'b000 && !open_filed[match_age];
      row_age     <= match_age;
      row_pointer <= pointer_back(pointer, {8'd0, match_age});
    end
  end

  // ----------------------------------------------------------------------
  // Window sums
  // ----------------------------------------------------------------------

  logic total_clk;
  logic leave_clk;

  clock_gate u_total_gate (
    .clk         (core_clk),
    .enable      (core_rst || tick_take || state == TICK_SUBTRACT),
    .test_enable (scan_en),
    .gated_clk   (total_clk)
  );

  // The row reaching age 3 comes from the open-row table, the row reaching
  // age 103 from its bank
  always_ff @(posedge total_clk) begin
    if (core_rst) begin
      busy_total   <= 10'd0;
      sensed_total <= 10'd0;
    end else if (tick_take) begin
      if (open_valid[2]) begin
        busy_total   <= busy_total + 10'(open_busy[2]);
        sensed_total <= sensed_total + 10'(open_sensed[2]);
      end
    end else if (state == TICK_SUBTRACT) begin
      busy_total   <= busy_total - 10'(count_ones(leave_busy));
      sensed_total <= sensed_total - 10'(count_ones(leave_sensed));
    end
  end

  clock_gate u_leave_gate (
    .clk         (core_clk),
    .enable      (state == TICK_CAPTURE),
    .test_enable (scan_en),
    .gated_clk   (leave_clk)
  );

  always_ff @(posedge leave_clk) begin
    leave_busy   <= busy_flags(read_word);
    leave_sensed <= sensed_flags(read_word);
  end

  // ----------------------------------------------------------------------
  // CBR divider
  // ----------------------------------------------------------------------

  logic        divide_clk;
  logic        report_clk;
  logic [17:0] trial;

  assign trial = {1'b0, remainder} - {1'b0, divisor};

  clock_gate u_divide_gate (
    .clk         (core_clk),
    .enable      (state == TICK_SCALE || state == TICK_DIVIDE),
    .test_enable (scan_en),
    .gated_clk   (divide_clk)
  );

  // Restoring division, one quotient bit a cycle from bit 6, since busy
  // never exceeds sensed and the quotient is at most 100
  always_ff @(posedge divide_clk) begin
    if (state == TICK_SCALE) begin
      remainder <= 17'(busy_total) * 17'd100;
      divisor   <= {1'b0, sensed_total, 6'd0};
      quotient  <= 7'd0;
    end else if (state == TICK_DIVIDE) begin
      if (!trial[17])
        remainder <= trial[16:0];
      divisor  <= divisor >> 1;
      quotient <= {quotient[5:0], !trial[17]};
    end
  end

  clock_gate u_report_gate (
    .clk         (core_clk),
    .enable      (core_rst || state == TICK_FINISH),
    .test_enable (scan_en),
    .gated_clk   (report_clk)
  );

  always_ff @(posedge report_clk) begin
    if (core_rst) begin
      cbr_busy   <= 10'd0;
      cbr_sensed <= 10'd0;
      cbr_code   <= 7'd0;
    end else if (state == TICK_FINISH) begin
      cbr_busy   <= busy_total;
      cbr_sensed <= sensed_total;
      cbr_code   <= (sensed_total == 10'd0) ? 7'd0 : quotient;
    end
  end

  // ----------------------------------------------------------------------
  // Dropped rows
  // ----------------------------------------------------------------------

  logic dropped_clk;

  clock_gate u_dropped_gate (
    .clk         (core_clk),
    .enable      (core_rst || dropping),
    .test_enable (scan_en),
    .gated_clk   (dropped_clk)
  );

  always_ff @(posedge dropped_clk) begin
    if (core_rst)
      dropped_rows <= 8'd0;
    else if (dropping && dropped_rows != 8'd255)
      dropped_rows <= dropped_rows + 8'd1;
  end

  // ----------------------------------------------------------------------
  // Requests
  // ----------------------------------------------------------------------

  logic        request_clk;
  logic        response_clk;
  logic        response_load;

  clock_gate u_request_gate (
    .clk         (core_clk),
    .enable      (state == REQUEST_TAKE),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    held_age   <= request_age;
    held_count <= (request_count == 5'd0) ? 5'd1 : request_count;
  end

  // Rows stop before age 1,000
  always_comb begin
    refused = held_age >= 10'd1000;
    room    = 11'd1000 - {1'b0, held_age};
    if (refused)
      granted = 5'd0;
    else if ({6'd0, held_count} > room)
      granted = room[4:0];
    else
      granted = held_count;
  end

  assign response_load = state == REQUEST_SETUP
                      || state == REQUEST_CAPTURE
                      || (answer_low && response_ready);

  clock_gate u_response_gate (
    .clk         (core_clk),
    .enable      (response_load),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  // Header, then each row low half first
  always_ff @(posedge response_clk) begin
    case (state)
      REQUEST_SETUP: begin
        response_data <= {4'd4, held_age, granted, refused, 44'd0};
        response_last <= granted == 5'd0;
      end
      REQUEST_CAPTURE: begin
        response_data <= read_word[63:0];
        high_half     <= read_word[127:64];
        response_last <= 1'b0;
      end
      REQUEST_LOW,
      REQUEST_LOW_ROW: begin
        response_data <= high_half;
        response_last <= rows_left == 5'd1;
      end
      default: ;
    endcase
  end

endmodule
