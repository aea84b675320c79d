// ----------------------------------------------------------------------
// comb_sequencer.sv    Stored index, beat split and tail run
// ----------------------------------------------------------------------

module comb_sequencer (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         head_valid,
  output logic         head_pop,
  input  logic [95:0]  head_data,
  input  logic [19:0]  head_user,
  input  logic         head_last,
  input  logic         head_first,
  input  logic         head_own,
  input  logic [2:0]   head_second,
  input  logic [67:0]  head_param,
  input  logic [14:0]  head_to_wrap,
  input  logic [15:0]  head_to_stored,

  output logic         tail_none,

  output logic         op_valid,
  input  logic         op_take,
  output logic         op_access,
  output logic         op_update,
  output logic         op_emit,
  output logic         op_first_lap,
  output logic [15:0]  op_lanes,
  output logic [15:0]  op_mask,
  output logic [9:0]   op_tag0,
  output logic [9:0]   op_tag1,
  output logic         op_two_words,
  output logic [6:0]   op_window_offset,
  output logic [95:0]  op_data,
  output logic [14:0]  op_offset,
  output logic [7:0]   op_id,
  output logic [1:0]   op_block,
  output logic [2:0]   op_slot,
  output logic         op_retx,
  output logic         op_tail,
  output logic         op_uncombined,
  output logic         op_last,
  output logic         op_stream_end,
  output logic [1:0]   op_stream
);

  typedef struct packed {
    logic        access;
    logic        update;
    logic        emit;
    logic        first_lap;
    logic [15:0] lanes;
    logic [15:0] mask;
    logic [9:0]  tag0;
    logic [9:0]  tag1;
    logic        two_words;
    logic [6:0]  window_offset;
    logic [95:0] data;
    logic [14:0] offset;
    logic [7:0]  id;
    logic [1:0]  block;
    logic [2:0]  slot;
    logic        retx;
    logic        tail;
    logic        uncombined;
    logic        last;
    logic        stream_end;
    logic        decide;
    logic [1:0]  stream;
  } operation_t;

  typedef struct packed {
    logic [95:0] data;
    logic [14:0] offset;
    logic [7:0]  id;
    logic [1:0]  block;
    logic [2:0]  slot;
    logic        retx;
    logic        own;
    logic        last;
    logic        decide;
    logic [1:0]  stream;
    logic [15:0] lanes_a;
    logic [15:0] lanes_b;
    logic [15:0] stored_mask;
    logic [15:0] unstored_mask;
    logic [9:0]  tag_a0;
    logic [9:0]  tag_a1;
    logic [9:0]  tag_b;
    logic        two_a;
    logic [6:0]  offset_a;
    logic [6:0]  offset_b;
    logic        first_lap_a;
  } plan_t;

  localparam logic [3:0] STEP_A    = 4'b0001;
  localparam logic [3:0] STEP_B    = 4'b0010;
  localparam logic [3:0] STEP_IDLE = 4'b1000;

  function automatic logic [15:0] thermometer(input logic [4:0] count);
    logic [16:0] wide;
    wide = (17'd1 << count) - 17'd1;
    return wide[15:0];
  endfunction

  // ----------------------------------------------------------------------
  // Stream state
  // ----------------------------------------------------------------------

  logic               stream_own;
  logic [2:0]         stream_slot;
  logic [2:0]         stream_second;
  logic [7:0]         stream_id;
  logic [1:0]         stream_block;
  logic [14:0]        stream_length;
  logic [14:0]        stream_stored;
  logic [7:0]         stream_base;
  logic [14:0]        stream_start;
  logic [14:0]        stream_shift;
  logic [1:0]         stream_number;

  logic [14:0]        index;
  logic [14:0]        to_wrap;
  logic signed [15:0] to_stored;
  logic [14:0]        offset;
  logic               wrapped;

  // ----------------------------------------------------------------------
  // Beat analysis
  // ----------------------------------------------------------------------

  // The first beat of a stream and a later beat are analysed in parallel
  // and chosen at the end, to keep the head flag off the long path.
  logic               first;
  logic               retx;
  logic               own;
  logic [4:0]         count;
  logic [14:0]        length;
  logic [14:0]        stored;
  logic [7:0]         base;
  logic [2:0]         first_slot;
  logic [2:0]         second_slot;
  logic               wrapped_now;
  logic [14:0]        offset_now;
  logic [3:0]         steps_now;
  plan_t              plan_now;

  assign first       = head_first;
  assign retx        = head_user[12];
  assign own         = first ? head_own : stream_own;
  assign count       = (head_user[19:15] == 5'd0) ? 5'd16 : head_user[19:15];
  assign length      = first ? head_param[14:0]  : stream_length;
  assign stored      = first ? head_param[29:15] : stream_stored;
  assign base        = first ? head_param[37:30] : stream_base;
  assign first_slot  = first ? head_user[10:8]   : stream_slot;
  assign second_slot = first ? head_second       : stream_second;
  assign wrapped_now = first ? 1'b0  : wrapped;
  assign offset_now  = first ? 15'd0 : offset;

  typedef struct packed {
    logic [15:0]        lanes_a;
    logic [15:0]        lanes_b;
    logic [15:0]        stored_mask;
    logic [15:0]        unstored_mask;
    logic [9:0]         tag_a0;
    logic [9:0]         tag_a1;
    logic [9:0]         tag_b;
    logic               two_a;
    logic [6:0]         offset_a;
    logic [6:0]         offset_b;
    logic               first_lap_a;
    logic [3:0]         steps;
    logic [14:0]        index_next;
    logic [14:0]        to_wrap_next;
    logic signed [15:0] to_stored_next;
    logic               wrapped_next;
  } analysis_t;

  analysis_t begin_beat;
  analysis_t later_beat;
  analysis_t beat;

  comb_beat u_begin (
    .own            (head_own),
    .retx           (retx),
    .count          (count),
    .length         (head_param[14:0]),
    .stored         (head_param[29:15]),
    .base           (head_param[37:30]),
    .first_slot     (head_user[10:8]),
    .second_slot    (head_second),
    .index          (retx ? head_param[67:53] : 15'd0),
    .to_wrap        (head_to_wrap),
    .to_stored      (head_to_stored),
    .wrapped        (1'b0),
    .lanes_a        (begin_beat.lanes_a),
    .lanes_b        (begin_beat.lanes_b),
    .stored_mask    (begin_beat.stored_mask),
    .unstored_mask  (begin_beat.unstored_mask),
    .tag_a0         (begin_beat.tag_a0),
    .tag_a1         (begin_beat.tag_a1),
    .tag_b          (begin_beat.tag_b),
    .two_a          (begin_beat.two_a),
    .offset_a       (begin_beat.offset_a),
    .offset_b       (begin_beat.offset_b),
    .first_lap_a    (begin_beat.first_lap_a),
    .steps          (begin_beat.steps),
    .index_next     (begin_beat.index_next),
    .to_wrap_next   (begin_beat.to_wrap_next),
    .to_stored_next (begin_beat.to_stored_next),
    .wrapped_next   (begin_beat.wrapped_next)
  );

  comb_beat u_later (
    .own            (stream_own),
    .retx           (retx),
    .count          (count),
    .length         (stream_length),
    .stored         (stream_stored),
    .base           (stream_base),
    .first_slot     (stream_slot),
    .second_slot    (stream_second),
    .index          (index),
    .to_wrap        (to_wrap),
    .to_stored      (to_stored),
    .wrapped        (wrapped),
    .lanes_a        (later_beat.lanes_a),
    .lanes_b        (later_beat.lanes_b),
    .stored_mask    (later_beat.stored_mask),
    .unstored_mask  (later_beat.unstored_mask),
    .tag_a0         (later_beat.tag_a0),
    .tag_a1         (later_beat.tag_a1),
    .tag_b          (later_beat.tag_b),
    .two_a          (later_beat.two_a),
    .offset_a       (later_beat.offset_a),
    .offset_b       (later_beat.offset_b),
    .first_lap_a    (later_beat.first_lap_a),
    .steps          (later_beat.steps),
    .index_next     (later_beat.index_next),
    .to_wrap_next   (later_beat.to_wrap_next),
    .to_stored_next (later_beat.to_stored_next),
    .wrapped_next   (later_beat.wrapped_next)
  );

  assign beat = first ? begin_beat : later_beat;

  function automatic logic [9:0] word_tag(input logic [7:0] word,
                                          input logic [2:0] first_slot_in,
                                          input logic [2:0] second_slot_in);
    return {word[7] ? second_slot_in : first_slot_in, word[6:0]};
  endfunction

  always_comb begin
    plan_now.data          = head_data;
    plan_now.offset        = offset_now;
    plan_now.id            = head_user[7:0];
    plan_now.block         = head_user[14:13];
    plan_now.slot          = first_slot;
    plan_now.retx          = retx;
    plan_now.own           = own;
    plan_now.last          = head_last;
    plan_now.decide        = own & retx & head_last;
    plan_now.stream        = first ? stream_number + 2'd1 : stream_number;
    plan_now.lanes_a       = beat.lanes_a;
    plan_now.lanes_b       = beat.lanes_b;
    plan_now.stored_mask   = beat.stored_mask;
    plan_now.unstored_mask = beat.unstored_mask;
    plan_now.tag_a0        = beat.tag_a0;
    plan_now.tag_a1        = beat.tag_a1;
    plan_now.tag_b         = beat.tag_b;
    plan_now.two_a         = beat.two_a;
    plan_now.offset_a      = beat.offset_a;
    plan_now.offset_b      = beat.offset_b;
    plan_now.first_lap_a   = beat.first_lap_a;
  end

  assign steps_now = beat.steps;

  // ----------------------------------------------------------------------
  // Operation of one step
  // ----------------------------------------------------------------------

  function automatic operation_t build(input plan_t plan,
                                       input logic [3:0] step,
                                       input logic [3:0] remaining);
    operation_t operation;
    logic       final_step;

    final_step = (remaining[2:0] == 3'b000);

    operation               = '0;
    operation.data          = plan.data;
    operation.offset        = plan.offset;
    operation.id            = plan.id;
    operation.block         = plan.block;
    operation.slot          = plan.slot;
    operation.retx          = plan.retx;
    operation.stream        = plan.stream;
    operation.last          = final_step & plan.last;
    operation.stream_end    = operation.last & plan.own;
    operation.decide        = final_step & plan.decide;

    case (step)
      STEP_A: begin
        operation.access        = 1'b1;
        operation.update        = 1'b1;
        operation.emit          = !remaining[1];
        operation.first_lap     = plan.first_lap_a;
        operation.lanes         = plan.lanes_a;
        operation.mask          = plan.stored_mask;
        operation.tag0          = plan.tag_a0;
        operation.tag1          = plan.tag_a1;
        operation.two_words     = plan.two_a;
        operation.window_offset = plan.offset_a;
      end
      STEP_B: begin
        operation.access        = 1'b1;
        operation.update        = 1'b1;
        operation.emit          = 1'b1;
        operation.lanes         = plan.lanes_b;
        operation.mask          = plan.stored_mask;
        operation.tag0          = plan.tag_b;
        operation.tag1          = plan.tag_b;
        operation.window_offset = plan.offset_b;
      end
      default: begin
        operation.emit          = 1'b1;
        operation.mask          = plan.unstored_mask;
        operation.uncombined    = 1'b1;
      end
    endcase

    return operation;
  endfunction

  function automatic logic [3:0] lowest(input logic [3:0] steps);
    return steps & (~steps + 4'd1);
  endfunction

  // ----------------------------------------------------------------------
  // Tail decision, from the state after the last beat
  // ----------------------------------------------------------------------

  logic [14:0] shift_or_stored;
  logic        range_first;
  logic        range_second;
  logic [14:0] range_first_end;
  logic        no_tail;
  logic [15:0] start_sum;
  logic [14:0] start_position;

  assign shift_or_stored = (stream_shift < stream_stored) ? stream_shift : stream_stored;

  // The second range [0, min(d, L)) is empty when d or L is 0. Both are
  // tested apart to keep the comparator off the tlast decision.
  always_comb begin
    if (index < stream_shift) begin
      range_first_end = shift_or_stored;
      range_first     = (index < shift_or_stored);
      range_second    = 1'b0;
    end else begin
      range_first_end = stream_stored;
      range_first     = (index < stream_stored);
      range_second    = (stream_shift != 15'd0) && (stream_stored != 15'd0);
    end
  end

  assign no_tail = (offset >= stream_length) || !(range_first || range_second);

  assign start_sum      = {1'b0, stream_start} + {1'b0, index};
  assign start_position = (start_sum >= {1'b0, stream_length}) ? 15'(start_sum - {1'b0, stream_length})
                                                                : start_sum[14:0];

  // ----------------------------------------------------------------------
  // Tail run
  // ----------------------------------------------------------------------

  logic        tail_active;
  logic [14:0] tail_index;
  logic [14:0] tail_end;
  logic [14:0] tail_position;
  logic        tail_second;
  logic [14:0] tail_left;
  logic        tail_final;
  logic [4:0]  tail_count;
  logic [7:0]  tail_word;
  logic [6:0]  tail_word_end;
  logic [15:0] tail_next_position;
  operation_t  tail_operation;

  assign tail_left          = tail_end - tail_index;
  assign tail_final         = (tail_left <= 15'd16);
  assign tail_count         = tail_final ? tail_left[4:0] : 5'd16;
  assign tail_word          = stream_base + tail_index[13:6];
  assign tail_word_end      = {1'b0, tail_index[5:0]} + {2'b00, tail_count};
  assign tail_next_position = {1'b0, tail_position} + 16'd16;

  always_comb begin
    tail_operation               = '0;
    tail_operation.access        = 1'b1;
    tail_operation.emit          = 1'b1;
    tail_operation.lanes         = thermometer(tail_count);
    tail_operation.mask          = thermometer(tail_count);
    tail_operation.tag0          = word_tag(tail_word, stream_slot, stream_second);
    tail_operation.tag1          = word_tag(tail_word + 8'd1, stream_slot, stream_second);
    tail_operation.two_words     = (tail_word_end > 7'd64);
    tail_operation.window_offset = {1'b0, tail_index[5:0]};
    tail_operation.offset        = tail_position;
    tail_operation.id            = stream_id;
    tail_operation.block         = stream_block;
    tail_operation.slot          = stream_slot;
    tail_operation.retx          = 1'b1;
    tail_operation.tail          = 1'b1;
    tail_operation.last          = tail_final & !tail_second;
    tail_operation.stream_end    = tail_final & !tail_second;
    tail_operation.stream        = stream_number;
  end

  // ----------------------------------------------------------------------
  // Step control
  // ----------------------------------------------------------------------

  plan_t       plan;
  logic [3:0]  pending;
  logic        skid_valid;
  logic        advance;
  logic        deciding;
  logic        decide_now;
  logic        start_beat;
  logic        start_tail;
  logic [3:0]  step;
  logic [3:0]  remaining;
  logic        emit_now;
  operation_t  next_operation;

  // The tail decision is taken in the cycle after the last step of the
  // stream leaves, from the stream state after its last beat
  assign decide_now = advance && deciding && (pending == 4'b0000);
  assign start_tail = decide_now && !no_tail;
  assign tail_none  = decide_now && no_tail;

  assign advance    = !skid_valid;
  assign start_beat = advance && !tail_active && !deciding && (pending == 4'b0000) && head_valid;
  assign head_pop   = start_beat;

  always_comb begin
    next_operation = '0;
    emit_now       = 1'b0;
    step           = 4'b0000;
    remaining      = 4'b0000;

    if (tail_active) begin
      next_operation = tail_operation;
      emit_now       = 1'b1;
    end else if (pending != 4'b0000) begin
      step           = lowest(pending);
      remaining      = pending & ~step;
      next_operation = build(plan, step, remaining);
      emit_now       = (step != STEP_IDLE);
    end else if (head_valid && !deciding) begin
      step           = lowest(steps_now);
      remaining      = steps_now & ~step;
      next_operation = build(plan_now, step, remaining);
      emit_now       = 1'b1;
    end
  end

  // ----------------------------------------------------------------------
  // State registers
  // ----------------------------------------------------------------------

  logic stream_clock;
  logic plan_clock;
  logic tail_clock;

  clock_gate u_stream_gate (
    .clk         (core_clk),
    .enable      (start_beat),
    .test_enable (scan_en),
    .gated_clk   (stream_clock)
  );

  always_ff @(posedge stream_clock) begin
    if (first) begin
      stream_own    <= head_own;
      stream_slot   <= head_user[10:8];
      stream_second <= head_second;
      stream_id     <= head_user[7:0];
      stream_block  <= head_user[14:13];
      stream_length <= head_param[14:0];
      stream_stored <= head_param[29:15];
      stream_base   <= head_param[37:30];
      stream_start  <= head_param[52:38];
      stream_shift  <= head_param[67:53];
    end

    index     <= beat.index_next;
    to_wrap   <= beat.to_wrap_next;
    to_stored <= beat.to_stored_next;
    wrapped   <= beat.wrapped_next;
    offset    <= offset_now + 15'(count);
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      stream_number <= 2'd0;
    else if (start_beat && first)
      stream_number <= stream_number + 2'd1;
  end

  clock_gate u_plan_gate (
    .clk         (core_clk),
    .enable      (start_beat),
    .test_enable (scan_en),
    .gated_clk   (plan_clock)
  );

  always_ff @(posedge plan_clock)
    plan <= plan_now;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      pending <= 4'b0000;
    else if (start_beat)
      pending <= remaining;
    else if (advance && !tail_active)
      pending <= remaining;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      deciding <= 1'b0;
    else if (decide_now)
      deciding <= 1'b0;
    else if (advance && emit_now && next_operation.decide)
      deciding <= 1'b1;
  end

  // Tail run state
  clock_gate u_tail_gate (
    .clk         (core_clk),
    .enable      (start_tail || (advance && tail_active)),
    .test_enable (scan_en),
    .gated_clk   (tail_clock)
  );

  always_ff @(posedge tail_clock) begin
    if (start_tail) begin
      if (range_first) begin
        tail_index    <= index;
        tail_end      <= range_first_end;
        tail_position <= start_position;
        tail_second   <= range_second;
      end else begin
        tail_index    <= 15'd0;
        tail_end      <= shift_or_stored;
        tail_position <= stream_start;
        tail_second   <= 1'b0;
      end
    end else if (tail_final) begin
      tail_index    <= 15'd0;
      tail_end      <= shift_or_stored;
      tail_position <= stream_start;
      tail_second   <= 1'b0;
    end else begin
      tail_index    <= tail_index + 15'd16;
      tail_position <= (tail_next_position >= {1'b0, stream_length})
                     ? 15'(tail_next_position - {1'b0, stream_length})
                     : tail_next_position[14:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      tail_active <= 1'b0;
    else if (start_tail)
      tail_active <= 1'b1;
    else if (advance && tail_active && tail_final && !tail_second)
      tail_active <= 1'b0;
  end

  // ----------------------------------------------------------------------
  // Output register and skid
  // ----------------------------------------------------------------------

  operation_t result;
  operation_t resolved;
  operation_t skid;
  logic       result_valid;
  logic       result_clock;
  logic       skid_clock;
  operation_t offered;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      result_valid <= 1'b0;
      skid_valid   <= 1'b0;
    end else begin
      if (advance)
        result_valid <= emit_now;
      if (skid_valid)
        skid_valid <= !op_take;
      else
        skid_valid <= result_valid && !op_take;
    end
  end

  clock_gate u_result_gate (
    .clk         (core_clk),
    .enable      (advance && emit_now),
    .test_enable (scan_en),
    .gated_clk   (result_clock)
  );

  always_ff @(posedge result_clock)
    result <= next_operation;

  clock_gate u_skid_gate (
    .clk         (core_clk),
    .enable      (!skid_valid && result_valid && !op_take),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  // The last step of a retransmission is tlast only when no tail follows
  always_comb begin
    resolved            = result;
    resolved.last       = result.last & (!result.decide | no_tail);
    resolved.stream_end = result.stream_end & (!result.decide | no_tail);
  end

  always_ff @(posedge skid_clock)
    skid <= resolved;

  assign op_valid = skid_valid || result_valid;
  assign offered  = skid_valid ? skid : resolved;

  assign op_access        = offered.access;
  assign op_update        = offered.update;
  assign op_emit          = offered.emit;
  assign op_first_lap     = offered.first_lap;
  assign op_lanes         = offered.lanes;
  assign op_mask          = offered.mask;
  assign op_tag0          = offered.tag0;
  assign op_tag1          = offered.tag1;
  assign op_two_words     = offered.two_words;
  assign op_window_offset = offered.window_offset;
  assign op_data          = offered.data;
  assign op_offset        = offered.offset;
  assign op_id            = offered.id;
  assign op_block         = offered.block;
  assign op_slot          = offered.slot;
  assign op_retx          = offered.retx;
  assign op_tail          = offered.tail;
  assign op_uncombined    = offered.uncombined;
  assign op_last          = offered.last;
  assign op_stream_end    = offered.stream_end;
  assign op_stream        = offered.stream;

endmodule
