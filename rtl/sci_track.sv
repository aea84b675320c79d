// ----------------------------------------------------------------------
// sci_track.sv    SCI pairing, soft-buffer slots and CRC release
// ----------------------------------------------------------------------

module sci_track (
  input  logic         core_clk,
  input  logic         core_rst,
  input  logic         scan_en,

  input  logic         sci_valid,
  input  logic [63:0]  sci_data,
  input  logic         sci_last,
  output logic         sci_ready,

  input  logic         tick_valid,
  input  logic [13:0]  tick_subframe,
  output logic         tick_ready_track,

  input  logic [3:0]   margin,
  input  logic         release_events,

  output logic         event_valid,
  output logic [63:0]  event_data,
  input  logic         event_ready,

  input  logic         crc_tvalid,
  output logic         crc_tready,
  input  logic [15:0]  crc_tdata,

  output logic [7:0]   slot_busy,
  output logic [63:0]  slot_owner,
  output logic [15:0]  slot_blocks,
  output logic [7:0]   slot_large,
  output logic [23:0]  slot_second,

  input  logic [2:0]   param_slot,
  input  logic [1:0]   param_block,
  output logic [98:0]  param_data,

  input  logic         stream_begin,
  input  logic [2:0]   stream_begin_slot,
  input  logic         stream_end,
  input  logic [2:0]   stream_end_slot,
  input  logic         stream_end_retx,
  input  logic [1:0]   stream_end_block
);

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam logic [3:0] EVENT_ASSIGNED = 4'd0;
  localparam logic [3:0] EVENT_PAIRED   = 4'd1;
  localparam logic [3:0] EVENT_NO_SLOT  = 4'd2;
  localparam logic [3:0] EVENT_UNPAIRED = 4'd3;
  localparam logic [3:0] EVENT_REFUSED  = 4'd7;

  // Release causes, the low bits of events 4, 5 and 6
  localparam logic [1:0] CAUSE_CRC     = 2'd0;
  localparam logic [1:0] CAUSE_RETX    = 2'd1;
  localparam logic [1:0] CAUSE_EXPIRED = 2'd2;

  localparam logic [14:0] SUBFRAMES = 15'd10240;

  typedef enum logic [3:0] {
    TRACK_IDLE,
    TRACK_COLLECT,
    TRACK_SIZE,
    TRACK_TOTAL,
    TRACK_LARGE,
    TRACK_SHARE,
    TRACK_WAIT,
    TRACK_DECIDE,
    TRACK_EXPIRE,
    TRACK_MARK,
    TRACK_SETTLE
  } track_state_t;

  // ----------------------------------------------------------------------
  // Helpers
  // ----------------------------------------------------------------------

  function automatic logic [2:0] lowest_index(input logic [7:0] bits);
    lowest_index = 3'd0;
    for (int k = 7; k >= 0; k--) begin
      if (bits[k])
        lowest_index = 3'(k);
    end
  endfunction

  // Tick t expires e when (t - e) mod 10240 < 5120. A negative difference
  // qualifies below -5120, which is 27,648 as a 15-bit pattern.
  function automatic logic tick_reached(input logic [13:0] tick, input logic [13:0] expiry);
    logic [14:0] difference;
    difference = {1'b0, tick} - {1'b0, expiry};
    if (difference[14])
      tick_reached = difference < 15'd27648;
    else
      tick_reached = difference < 15'd5120;
  endfunction

  // ----------------------------------------------------------------------
  // State
  // ----------------------------------------------------------------------

  track_state_t state;

  logic [7:0]  busy;
  logic [7:0]  paired;
  logic [7:0]  second_half;
  logic [7:0]  pending;
  logic [1:0]  pending_cause [8];
  logic [3:0]  streams       [8];

  logic [7:0]  owner         [8];
  logic [1:0]  blocks        [8];
  logic        is_large      [8];
  logic [2:0]  partner       [8];
  logic [13:0] target        [8];
  logic [3:0]  gap           [8];
  logic [7:0]  frequency     [8];
  logic [4:0]  mcs           [8];
  logic [2:0]  priority_code [8];
  logic        truncated     [8];
  logic [13:0] expiry        [8];
  logic [98:0] parameters    [8][4];

  logic [7:0]  next_id;
  logic        release_armed;
  logic [7:0]  release_hidden;

  // ----------------------------------------------------------------------
  // Slot outputs
  // ----------------------------------------------------------------------

  assign slot_busy = busy & ~release_hidden;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      slot_owner[8*k +: 8]  = owner[k];
      slot_blocks[2*k +: 2] = blocks[k];
      slot_large[k]         = is_large[k] & busy[k];
      slot_second[3*k +: 3] = partner[k];
    end
  end

  assign param_data = parameters[param_slot][param_block];

  // ----------------------------------------------------------------------
  // CRC port register
  // ----------------------------------------------------------------------

  // Every CRC result is handled in the cycle after it lands, so the port
  // is ready whenever the core is out of reset, including the first cycle.
  assign crc_tready = ~core_rst;

  logic       crc_valid;
  logic [7:0] crc_id;
  logic [2:0] crc_slot;
  logic       crc_pass;
  logic       crc_clock;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      crc_valid <= 1'b0;
    else
      crc_valid <= crc_tvalid & crc_tready;
  end

  clock_gate u_gate_crc (
    .clk         (core_clk),
    .enable      (crc_tvalid & crc_tready),
    .test_enable (scan_en),
    .gated_clk   (crc_clock)
  );

  always_ff @(posedge crc_clock) begin
    crc_id   <= crc_tdata[7:0];
    crc_slot <= crc_tdata[10:8];
    crc_pass <= crc_tdata[11];
  end

  // ----------------------------------------------------------------------
  // Packet collection
  // ----------------------------------------------------------------------

  logic [2:0]  beat_index;
  logic [13:0] header_subframe;
  logic [3:0]  header_gap;
  logic        header_retx;
  logic [7:0]  header_frequency;
  logic [4:0]  header_mcs;
  logic [2:0]  header_priority;
  logic [1:0]  header_blocks;
  logic [3:0]  header_margin;

  logic [14:0] block_length [4];
  logic [14:0] block_count  [4];
  logic [14:0] block_rv0    [4];
  logic [14:0] block_rv2    [4];
  logic [3:0]  block_used;

  logic take_tick;
  logic release_queued;
  logic take_header;
  logic good_end;
  logic decide_fire;

  // A tick waits for releases already decided, so that its expiry events
  // follow them
  assign tick_ready_track = (state == TRACK_IDLE) & ~release_queued & ~release_armed;
  assign take_tick        = tick_ready_track & tick_valid;
  assign take_header      = (state == TRACK_IDLE) & ~tick_valid & sci_valid;
  assign good_end         = (beat_index == {1'b0, header_blocks} + 3'd1);

  // The last beat of a well-formed SCI is held by ctrl until the decision,
  // so the next packet cannot be handled before the decision has been made.
  always_comb begin
    case (state)
      TRACK_IDLE:    sci_ready = 1'b1;
      TRACK_COLLECT: sci_ready = ~(sci_last & good_end);
      TRACK_DECIDE:  sci_ready = decide_fire;
      default:       sci_ready = 1'b0;
    endcase
  end

  always_comb begin
    for (int r = 0; r < 4; r++)
      block_used[r] = (2'(r) <= header_blocks);
  end

  logic header_clock;

  clock_gate u_gate_header (
    .clk         (core_clk),
    .enable      (take_header),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    header_subframe  <= sci_data[59:46];
    header_gap       <= sci_data[45:42];
    header_retx      <= sci_data[41];
    header_frequency <= sci_data[40:33];
    header_mcs       <= sci_data[32:28];
    header_priority  <= sci_data[27:25];
    header_blocks    <= sci_data[24:23];
    header_margin    <= margin;
  end

  for (genvar r = 0; r < 4; r++) begin : g_block
    logic block_clock;

    clock_gate u_gate_block (
      .clk         (core_clk),
      .enable      ((state == TRACK_COLLECT) & sci_valid & (beat_index == 3'(r + 1))),
      .test_enable (scan_en),
      .gated_clk   (block_clock)
    );

    logic [59:0] fields;

    always_ff @(posedge block_clock) begin
      fields <= sci_data[63:4];
    end

    assign block_length[r] = fields[59:45];
    assign block_count[r]  = fields[44:30];
    assign block_rv0[r]    = fields[29:15];
    assign block_rv2[r]    = fields[14:0];
  end

  // ----------------------------------------------------------------------
  // Sizing, first stage
  // ----------------------------------------------------------------------

  logic [14:0] stored       [4];
  logic [15:0] forward      [4];
  logic        refused;
  logic [13:0] new_target;
  logic [13:0] new_expiry;
  logic [7:0]  pair_matches;
  logic        size_clock;

  logic [14:0] stored_next   [4];
  logic [15:0] forward_next  [4];
  logic [3:0]  block_bad;
  logic [7:0]  matches_next;
  logic [14:0] target_sum;
  logic [15:0] target_wrap;
  logic [14:0] expiry_sum;
  logic [15:0] expiry_wrap;

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      stored_next[r]  = (block_count[r] < block_length[r]) ? block_count[r] : block_length[r];
      forward_next[r] = {1'b0, block_rv2[r]} - {1'b0, block_rv0[r]};

      block_bad[r] = (block_length[r] < 15'd32)
                   | (block_count[r] == 15'd0)
                   | (block_rv0[r] >= block_length[r])
                   | (block_rv2[r] >= block_length[r]);
    end

    target_sum  = {1'b0, header_subframe} + {11'd0, header_gap};
    target_wrap = {1'b0, target_sum} - {1'b0, SUBFRAMES};
    expiry_sum  = {1'b0, header_subframe} + {11'd0, header_gap} + {11'd0, header_margin};
    expiry_wrap = {1'b0, expiry_sum} - {1'b0, SUBFRAMES};

    for (int k = 0; k < 8; k++) begin
      matches_next[k] = busy[k]
                      & ~paired[k]
                      & ~second_half[k]
                      & (target[k] == header_subframe)
                      & (gap[k] == header_gap)
                      & (frequency[k] == header_frequency)
                      & (mcs[k] == header_mcs)
                      & (priority_code[k] == header_priority);
    end
  end

  clock_gate u_gate_size (
    .clk         (core_clk),
    .enable      (state == TRACK_SIZE),
    .test_enable (scan_en),
    .gated_clk   (size_clock)
  );

  always_ff @(posedge size_clock) begin
    for (int r = 0; r < 4; r++) begin
      stored[r]   <= stored_next[r];
      forward[r]  <= forward_next[r];
    end
    refused    <= |(block_bad & block_used);
    new_target <= target_wrap[15] ? target_sum[13:0] : target_wrap[13:0];
    new_expiry <= expiry_wrap[15] ? expiry_sum[13:0] : expiry_wrap[13:0];
    pair_matches    <= matches_next;
  end

  // ----------------------------------------------------------------------
  // Sizing, total and shares
  // ----------------------------------------------------------------------

  logic [16:0] total;
  logic        total_clock;
  logic        large_block;

  clock_gate u_gate_total (
    .clk         (core_clk),
    .enable      (state == TRACK_TOTAL),
    .test_enable (scan_en),
    .gated_clk   (total_clock)
  );

  // d = (start_rv2 - start_rv0) mod N
  logic [14:0] distance [4];

  always_ff @(posedge total_clock) begin
    for (int r = 0; r < 4; r++)
      distance[r] <= forward[r][15] ? forward[r][14:0] + block_length[r] : forward[r][14:0];
    total <= {2'd0, block_used[0] ? stored[0] : 15'd0}
           + {2'd0, block_used[1] ? stored[1] : 15'd0}
           + {2'd0, block_used[2] ? stored[2] : 15'd0}
           + {2'd0, block_used[3] ? stored[3] : 15'd0};
  end

  // Share of each code block in 64-LLR words, floor(S / (64 C))
  logic       large_next;
  logic [8:0] share_next;
  logic [8:0] share_words;
  logic       large_clock;

  assign large_next = (total > 17'd8192);

  always_comb begin
    case ({large_next, header_blocks})
      3'b000:  share_next = 9'd128;
      3'b001:  share_next = 9'd64;
      3'b010:  share_next = 9'd42;
      3'b011:  share_next = 9'd32;
      3'b100:  share_next = 9'd256;
      3'b101:  share_next = 9'd128;
      3'b110:  share_next = 9'd85;
      default: share_next = 9'd64;
    endcase
  end

  clock_gate u_gate_large (
    .clk         (core_clk),
    .enable      (state == TRACK_LARGE),
    .test_enable (scan_en),
    .gated_clk   (large_clock)
  );

  always_ff @(posedge large_clock) begin
    large_block <= large_next;
    share_words <= share_next;
  end

  logic [14:0] limit [4];
  logic [7:0]  base  [4];
  logic        block_truncated;
  logic        share_clock;
  logic [14:0] share;
  logic [3:0]  over_share;

  assign share = {share_words, 6'd0};

  always_comb begin
    for (int r = 0; r < 4; r++)
      over_share[r] = stored[r] > share;
  end

  clock_gate u_gate_share (
    .clk         (core_clk),
    .enable      (state == TRACK_SHARE),
    .test_enable (scan_en),
    .gated_clk   (share_clock)
  );

  // Base of block r is r times the share, at most 192 words
  always_ff @(posedge share_clock) begin
    for (int r = 0; r < 4; r++)
      limit[r] <= over_share[r] ? share : stored[r];
    base[0]         <= 8'd0;
    base[1]         <= share_words[7:0];
    base[2]         <= {share_words[6:0], 1'b0};
    base[3]         <= {share_words[6:0], 1'b0} + share_words[7:0];
    block_truncated <= |(over_share & block_used);
  end

  // Distances of a retransmission's first index to N and to L, kept in
  // the table so that the combiner's input stage reads them without a
  // subtraction behind its 32:1 table read
  logic [14:0] retx_to_wrap   [4];
  logic [15:0] retx_to_stored [4];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      retx_to_wrap[r]   = block_length[r] - distance[r];
      retx_to_stored[r] = {1'b0, limit[r]} - {1'b0, distance[r]};
    end
  end

  // ----------------------------------------------------------------------
  // Release scheduling
  // ----------------------------------------------------------------------

  // A slot is streaming while the comb has an owning stream of it between
  // stage 2 and the east pins.
  logic [7:0] begin_hit;
  logic [7:0] end_hit;
  logic [7:0] quiet;
  logic [7:0] ready;
  logic [2:0] candidate;
  logic       release_start;
  logic       release_reporting;
  logic [2:0] release_slot;
  logic       release_commit;
  logic [7:0] release_clear;

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      begin_hit[k] = stream_begin & (stream_begin_slot == 3'(k));
      end_hit[k]   = stream_end & (stream_end_slot == 3'(k));
      quiet[k]     = (streams[k] == 4'd0);
    end
    for (int k = 0; k < 8; k++)
      ready[k] = pending[k] & quiet[k] & (~is_large[k] | quiet[partner[k]]);
  end

  assign release_queued = |ready;
  assign candidate      = lowest_index(ready);
  assign release_start  = release_queued
                        & ~release_armed
                        & (~release_events | ~event_valid)
                        & (state != TRACK_DECIDE);

  // A release takes two cycles. The first hides the slot from the comb's
  // owner check, and the second frees it unless a stream began in the
  // first. That stream then holds the release until it ends. This keeps
  // stream_begin, which comes late from the comb, out of every path but
  // the stream counters.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      release_armed  <= 1'b0;
      release_hidden <= '0;
    end else if (release_start) begin
      release_armed  <= 1'b1;
      release_hidden <= (8'd1 << candidate) | (is_large[candidate] ? (8'd1 << partner[candidate]) : 8'd0);
    end else begin
      release_armed  <= 1'b0;
      release_hidden <= '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (release_start) begin
      release_slot      <= candidate;
      release_reporting <= release_events;
    end
  end

  assign release_commit = release_armed & ready[release_slot];
  assign release_clear  = release_commit ? release_hidden : 8'd0;

  // ----------------------------------------------------------------------
  // Release requests
  // ----------------------------------------------------------------------

  logic [7:0] crc_hit;
  logic       retx_hit;
  logic [7:0] expired;
  logic [13:0] tick_held;

  // The CRC owner check is registered per slot. A slot released at the
  // edge that loads the flag is caught by busy where the flag is used, and
  // none can be reallocated that soon.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      crc_hit <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        crc_hit[k] <= crc_valid
                    & crc_pass
                    & (crc_slot == 3'(k))
                    & busy[k]
                    & ~second_half[k]
                    & (owner[k] == crc_id);
      end
    end
  end

  assign retx_hit = stream_end
                  & stream_end_retx
                  & busy[stream_end_slot]
                  & ~second_half[stream_end_slot]
                  & ~pending[stream_end_slot]
                  & (stream_end_block == blocks[stream_end_slot]);

  always_ff @(posedge core_clk) begin
    if (take_tick)
      tick_held <= tick_subframe;
  end

  // Expiry is compared in TRACK_EXPIRE and marked in TRACK_MARK
  logic [7:0] reached;
  logic       reached_clock;

  clock_gate u_gate_reached (
    .clk         (core_clk),
    .enable      (state == TRACK_EXPIRE),
    .test_enable (scan_en),
    .gated_clk   (reached_clock)
  );

  always_ff @(posedge reached_clock) begin
    for (int k = 0; k < 8; k++)
      reached[k] <= tick_reached(tick_held, expiry[k]);
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      expired[k] = (state == TRACK_MARK)
                 & busy[k]
                 & ~second_half[k]
                 & ~pending[k]
                 & reached[k];
    end
  end

  // ----------------------------------------------------------------------
  // Decision
  // ----------------------------------------------------------------------

  logic [7:0] free_slots;
  logic [7:0] free_after_first;
  logic [7:0] pair_candidates;
  logic [2:0] first_free;
  logic [2:0] second_free;
  logic       slots_enough;
  logic [2:0] pair_slot;
  logic       pair_found;
  logic       choice_clock;

  logic [3:0] decision_event;
  logic [7:0] decision_id;
  logic       assign_slots;
  logic       take_new_id;
  logic [63:0] decision_beat;

  assign free_slots       = ~busy;
  assign free_after_first = free_slots & ~(8'd1 << lowest_index(free_slots));
  assign pair_candidates  = pair_matches & busy & ~paired & ~second_half;

  // Slot choice is registered while waiting. Busy and paired cannot change
  // between the last waiting cycle and the decision.
  clock_gate u_gate_choice (
    .clk         (core_clk),
    .enable      (state == TRACK_WAIT),
    .test_enable (scan_en),
    .gated_clk   (choice_clock)
  );

  always_ff @(posedge choice_clock) begin
    first_free   <= lowest_index(free_slots);
    second_free  <= lowest_index(free_after_first);
    slots_enough <= (|free_slots) & (~large_block | (|free_after_first));
    pair_slot    <= lowest_index(pair_candidates);
    pair_found   <= |pair_candidates;
  end

  // The decision waits in TRACK_WAIT for queued releases and a free event
  // register, and is made in the next cycle with no release in between
  assign decide_fire = (state == TRACK_DECIDE);

  always_comb begin
    assign_slots = 1'b0;
    take_new_id  = 1'b1;
    decision_id  = next_id;
    if (header_retx) begin
      if (pair_found) begin
        decision_event = EVENT_PAIRED;
        decision_id    = owner[pair_slot];
        take_new_id    = 1'b0;
      end else begin
        decision_event = EVENT_UNPAIRED;
      end
    end else if (refused) begin
      decision_event = EVENT_REFUSED;
    end else if ((header_gap != 4'd0) & slots_enough) begin
      decision_event = EVENT_ASSIGNED;
      assign_slots   = 1'b1;
    end else begin
      decision_event = EVENT_NO_SLOT;
    end
  end

  always_comb begin
    decision_beat          = '0;
    decision_beat[63:60]   = 4'd1;
    decision_beat[59:56]   = decision_event;
    decision_beat[55:48]   = decision_id;
    decision_beat[38:25]   = header_subframe;
    if (decision_event == EVENT_ASSIGNED) begin
      decision_beat[47:45] = first_free;
      decision_beat[44:42] = large_block ? second_free : 3'd0;
      decision_beat[41]    = large_block;
      decision_beat[40]    = 1'b1;
      decision_beat[39]    = block_truncated;
    end
    if (decision_event == EVENT_PAIRED) begin
      decision_beat[47:45] = pair_slot;
      decision_beat[44:42] = partner[pair_slot];
      decision_beat[41]    = is_large[pair_slot];
      decision_beat[40]    = 1'b1;
      decision_beat[39]    = truncated[pair_slot];
    end
  end

  logic [7:0] allocate_first;
  logic [7:0] allocate_second;
  logic [7:0] pair_set;

  always_comb begin
    allocate_first  = '0;
    allocate_second = '0;
    pair_set        = '0;
    if (decide_fire & assign_slots) begin
      allocate_first[first_free] = 1'b1;
      if (large_block)
        allocate_second[second_free] = 1'b1;
    end
    if (decide_fire & header_retx & pair_found)
      pair_set[pair_slot] = 1'b1;
  end

  // ----------------------------------------------------------------------
  // Controller
  // ----------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      state      <= TRACK_IDLE;
      beat_index <= 3'd0;
      next_id    <= 8'd0;
    end else begin
      case (state)
        TRACK_IDLE: begin
          beat_index <= 3'd1;
          if (take_tick)
            state <= TRACK_EXPIRE;
          else if (take_header & ~sci_last)
            state <= TRACK_COLLECT;
        end

        // A packet whose tlast is not on beat C is dropped here. ctrl
        // counts it as a bad packet.
        TRACK_COLLECT: begin
          if (sci_valid) begin
            if (sci_last & good_end)
              state <= TRACK_SIZE;
            else if (sci_last)
              state <= TRACK_IDLE;
            else if (beat_index != 3'd7)
              beat_index <= beat_index + 3'd1;
          end
        end

        TRACK_SIZE:   state <= TRACK_TOTAL;
        TRACK_TOTAL:  state <= TRACK_LARGE;
        TRACK_LARGE:  state <= TRACK_SHARE;
        TRACK_SHARE:  state <= TRACK_WAIT;

        TRACK_WAIT: begin
          if (~release_queued & ~release_armed & ~event_valid)
            state <= TRACK_DECIDE;
        end

        TRACK_DECIDE: begin
          state <= TRACK_IDLE;
          if (take_new_id)
            next_id <= next_id + 8'd1;
        end

        TRACK_EXPIRE: state <= TRACK_MARK;
        TRACK_MARK:   state <= TRACK_SETTLE;

        // Hold the next packet until the releases of this tick are out
        TRACK_SETTLE: begin
          if (~release_queued & ~release_armed)
            state <= TRACK_IDLE;
        end

        default: state <= TRACK_IDLE;
      endcase
    end
  end

  // ----------------------------------------------------------------------
  // Slot flags
  // ----------------------------------------------------------------------

  // A release request keeps the first cause. Requests of one cycle are
  // ranked CRC, end of retransmission, expiry.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      busy        <= '0;
      paired      <= '0;
      second_half <= '0;
      pending     <= '0;
      for (int k = 0; k < 8; k++) begin
        streams[k]       <= 4'd0;
        pending_cause[k] <= CAUSE_CRC;
      end
    end else begin
      for (int k = 0; k < 8; k++) begin
        streams[k] <= streams[k] + {3'd0, begin_hit[k]} - {3'd0, end_hit[k]};

        if (release_clear[k]) begin
          busy[k]        <= 1'b0;
          paired[k]      <= 1'b0;
          second_half[k] <= 1'b0;
          pending[k]     <= 1'b0;
        end else if (allocate_first[k] | allocate_second[k]) begin
          busy[k]        <= 1'b1;
          paired[k]      <= 1'b0;
          second_half[k] <= allocate_second[k];
          pending[k]     <= 1'b0;
        end else begin
          if (pair_set[k])
            paired[k] <= 1'b1;
          if (crc_hit[k] & busy[k] & ~pending[k]) begin
            pending[k]       <= 1'b1;
            pending_cause[k] <= CAUSE_CRC;
          end else if (retx_hit & (stream_end_slot == 3'(k))) begin
            pending[k]       <= 1'b1;
            pending_cause[k] <= CAUSE_RETX;
          end else if (expired[k]) begin
            pending[k]       <= 1'b1;
            pending_cause[k] <= CAUSE_EXPIRED;
          end
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Slot contents
  // ----------------------------------------------------------------------

  // The second slot of a large block gets table entries with L = 0, so a
  // stream tagged with it by mistake never touches the soft buffer.
  for (genvar k = 0; k < 8; k++) begin : g_slot
    logic owner_clock;
    logic match_clock;
    logic expiry_clock;

    clock_gate u_gate_owner (
      .clk         (core_clk),
      .enable      (allocate_first[k] | allocate_second[k]),
      .test_enable (scan_en),
      .gated_clk   (owner_clock)
    );

    logic [7:0]  owner_q;
    logic [1:0]  blocks_q;
    logic        large_q;
    logic [2:0]  partner_q;
    logic        truncated_q;
    logic [98:0] parameters_q [4];

    always_ff @(posedge owner_clock) begin
      owner_q     <= next_id;
      blocks_q    <= header_blocks;
      large_q     <= allocate_first[k] & large_block;
      partner_q   <= (allocate_first[k] & large_block) ? second_free : 3'd0;
      truncated_q <= block_truncated;
      for (int r = 0; r < 4; r++) begin
        parameters_q[r][14:0]  <= block_length[r];
        parameters_q[r][29:15] <= allocate_first[k] ? limit[r] : 15'd0;
        parameters_q[r][37:30] <= base[r];
        parameters_q[r][52:38] <= block_rv0[r];
        parameters_q[r][67:53] <= distance[r];
        parameters_q[r][82:68] <= retx_to_wrap[r];
        parameters_q[r][98:83] <= allocate_first[k] ? retx_to_stored[r] : 16'd0 - {1'b0, distance[r]};
      end
    end

    assign owner[k]     = owner_q;
    assign blocks[k]    = blocks_q;
    assign is_large[k]  = large_q;
    assign partner[k]   = partner_q;
    assign truncated[k] = truncated_q;

    for (genvar r = 0; r < 4; r++) begin : g_entry
      assign parameters[k][r] = parameters_q[r];
    end

    clock_gate u_gate_match (
      .clk         (core_clk),
      .enable      (allocate_first[k]),
      .test_enable (scan_en),
      .gated_clk   (match_clock)
    );

    logic [33:0] match_q;

    always_ff @(posedge match_clock) begin
      match_q <= {new_target, header_gap, header_frequency, header_mcs, header_priority};
    end

    assign target[k]        = match_q[33:20];
    assign gap[k]           = match_q[19:16];
    assign frequency[k]     = match_q[15:8];
    assign mcs[k]           = match_q[7:3];
    assign priority_code[k] = match_q[2:0];

    // A deferred expiry keeps the subframe of its tick here for the event
    clock_gate u_gate_expiry (
      .clk         (core_clk),
      .enable      (allocate_first[k] | expired[k]),
      .test_enable (scan_en),
      .gated_clk   (expiry_clock)
    );

    logic [13:0] expiry_q;

    always_ff @(posedge expiry_clock) begin
      expiry_q <= (state == TRACK_DECIDE) ? new_expiry : tick_held;
    end

    assign expiry[k] = expiry_q;
  end

  // ----------------------------------------------------------------------
  // Event register
  // ----------------------------------------------------------------------

  logic [63:0] release_beat;
  logic        release_report;
  logic        event_load;
  logic        event_clock;

  always_comb begin
    release_beat        = '0;
    release_beat[63:60] = 4'd1;
    release_beat[59:56] = {2'b01, pending_cause[release_slot]};
    release_beat[55:48] = owner[release_slot];
    release_beat[47:45] = release_slot;
    release_beat[44:42] = partner[release_slot];
    release_beat[41]    = is_large[release_slot];
    if (pending_cause[release_slot] == CAUSE_EXPIRED)
      release_beat[38:25] = expiry[release_slot];
  end

  assign release_report = release_commit & release_reporting;
  assign event_load     = decide_fire | release_report;

  clock_gate u_gate_event (
    .clk         (core_clk),
    .enable      (event_load),
    .test_enable (scan_en),
    .gated_clk   (event_clock)
  );

  always_ff @(posedge event_clock) begin
    event_data <= decide_fire ? decision_beat : release_beat;
  end

  always_ff @(posedge core_clk) begin
    if (core_rst)
      event_valid <= 1'b0;
    else if (event_load)
      event_valid <= 1'b1;
    else if (event_ready)
      event_valid <= 1'b0;
  end

endmodule
