// ----------------------------------------------------------------------
// comb_beat.sv    Lane split and word tags of one beat
// ----------------------------------------------------------------------

module comb_beat (
  input  logic               own,
  input  logic               retx,
  input  logic [4:0]         count,
  input  logic [14:0]        length,
  input  logic [14:0]        stored,
  input  logic [7:0]         base,
  input  logic [2:0]         first_slot,
  input  logic [2:0]         second_slot,
  input  logic [14:0]        index,
  input  logic [14:0]        to_wrap,
  input  logic signed [15:0] to_stored,
  input  logic               wrapped,

  output logic [15:0]        lanes_a,
  output logic [15:0]        lanes_b,
  output logic [15:0]        stored_mask,
  output logic [15:0]        unstored_mask,
  output logic [9:0]         tag_a0,
  output logic [9:0]         tag_a1,
  output logic [9:0]         tag_b,
  output logic               two_a,
  output logic [6:0]         offset_a,
  output logic [6:0]         offset_b,
  output logic               first_lap_a,
  output logic [3:0]         steps,

  output logic [14:0]        index_next,
  output logic [14:0]        to_wrap_next,
  output logic signed [15:0] to_stored_next,
  output logic               wrapped_next
);

  function automatic logic [15:0] thermometer(input logic [4:0] lanes);
    logic [16:0] wide;
    wide = (17'd1 << lanes) - 17'd1;
    return wide[15:0];
  endfunction

  function automatic logic [9:0] word_tag(input logic [7:0] word);
    return {word[7] ? second_slot : first_slot, word[6:0]};
  endfunction

  // ----------------------------------------------------------------------
  // Lanes before and after the wrap at N
  // ----------------------------------------------------------------------

  // A beat has at most 16 lanes, so every distance is compared on its low
  // five bits once its upper bits are known to be zero.
  logic       wrap_near;
  logic       wrap;
  logic       exact;
  logic [4:0] count_a;
  logic [4:0] count_b;

  assign wrap_near = (to_wrap[14:5] == 10'd0);
  assign wrap      = wrap_near & (to_wrap[4:0] < count);
  assign exact     = wrap_near & (to_wrap[4:0] == count);
  assign count_a   = wrap ? to_wrap[4:0] : count;
  assign count_b   = count - count_a;

  // Stored lanes of each part, below L
  logic       none_a;
  logic       near_a;
  logic       below_a;
  logic [4:0] stored_a;
  logic       below_b;
  logic [4:0] stored_b;

  assign none_a  = to_stored[15] | (to_stored == 16'sd0);
  assign near_a  = (to_stored[15:5] == 11'd0);
  assign below_a = near_a & (wrap ? (to_stored[4:0] < to_wrap[4:0]) : (to_stored[4:0] < count));

  always_comb begin
    if (none_a)
      stored_a = 5'd0;
    else if (below_a)
      stored_a = to_stored[4:0];
    else
      stored_a = count_a;
  end

  assign below_b  = (stored[14:5] == 10'd0) & (stored[4:0] < count_b);
  assign stored_b = !wrap ? 5'd0 : below_b ? stored[4:0] : count_b;

  // ----------------------------------------------------------------------
  // Masks and word tags
  // ----------------------------------------------------------------------

  logic [7:0] word_a;
  logic [6:0] end_a;

  assign word_a = base + index[13:6];
  assign end_a  = {1'b0, index[5:0]} + {2'b00, stored_a};

  assign lanes_a       = own ? thermometer(stored_a) : 16'd0;
  assign lanes_b       = own ? (thermometer(count_a + stored_b) & ~thermometer(count_a)) : 16'd0;
  assign stored_mask   = lanes_a | lanes_b;
  assign unstored_mask = thermometer(count) & ~stored_mask;
  assign tag_a0        = word_tag(word_a);
  assign tag_a1        = word_tag(word_a + 8'd1);
  assign tag_b         = word_tag(base);
  assign two_a         = (end_a > 7'd64);
  assign offset_a      = {1'b0, index[5:0]};
  assign offset_b      = 7'd0 - {2'b00, count_a};
  assign first_lap_a   = !retx && !wrapped;

  // ----------------------------------------------------------------------
  // Steps
  // ----------------------------------------------------------------------

  // The steps are decided from the lane counts, not from the masks. A beat
  // that crosses N takes one more cycle and a beat split at L another, even
  // when fewer steps would do, so an idle step pads the count.
  logic       step_a;
  logic       step_b;
  logic       step_unstored;
  logic       split;
  logic       idle;
  logic [1:0] have;
  logic [1:0] need;

  assign step_a        = own & (stored_a != 5'd0);
  assign step_b        = own & (stored_b != 5'd0);
  assign step_unstored = !own | (stored_a != count_a) | (stored_b != count_b);

  assign split = (step_a | step_b) & step_unstored;
  assign have  = 2'(step_unstored) + 2'(step_b) + 2'(step_a);
  assign need  = 2'd1 + 2'(wrap) + 2'(split);
  assign idle  = own & (have < need);

  assign steps = {idle, step_unstored, step_b, step_a};

  // ----------------------------------------------------------------------
  // Stream state after the beat
  // ----------------------------------------------------------------------

  always_comb begin
    if (wrap) begin
      index_next     = 15'(count_b);
      to_wrap_next   = length - 15'(count_b);
      to_stored_next = signed'({1'b0, stored}) - signed'(16'(count_b));
    end else if (exact) begin
      index_next     = 15'd0;
      to_wrap_next   = length;
      to_stored_next = signed'({1'b0, stored});
    end else begin
      index_next     = index + 15'(count);
      to_wrap_next   = to_wrap - 15'(count);
      to_stored_next = to_stored - signed'(16'(count));
    end
  end

  assign wrapped_next = wrapped | wrap | exact;

endmodule
