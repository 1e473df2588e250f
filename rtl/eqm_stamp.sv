module eqm_stamp #(
  parameter int NFLOWS = 24
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic [1:0]              phase,
  input  logic [3:0]              candidate_present,
  input  logic [3:0][5:0]         candidate_flow,
  input  logic [3:0][NFLOWS-1:0]  candidate_select,
  input  logic [3:0]              candidate_complete,
  input  logic [NFLOWS-1:0][19:0] flow_last,
  input  logic [NFLOWS-1:0][15:0] flow_rate,
  input  logic [NFLOWS-1:0][9:0]  flow_count,
  input  logic [NFLOWS-1:0][9:0]  flow_limit,
  input  logic                    winner_valid,
  input  logic [19:4]             winner_stamp,
  input  logic                    dequeue,
  input  logic                    occupied,
  input  logic [3:0]              accepted,
  output logic [19:0]             now,
  output logic [3:0]              candidate_valid,
  output logic [3:0][3:0]         same_flow,
  output logic [3:0][3:0]         position,
  output logic [3:0]              passed,
  output logic [3:0][3:0]         rank,
  output logic [3:0][19:0]        stamp,
  output logic [3:0][19:0]        stamp_first,
  output logic [3:0][19:0]        stamp_second,
  output logic [3:0]              accept_event,
  output logic [3:0]              index_event,
  output logic [3:0]              limit_event,
  output logic [3:0]              bank_event,
  output logic [3:0][5:0]         event_flow
);

  // clamp offset 0x5BFFF and the largest catch-up of a cell time, in cell times
  localparam logic [15:0] CLAMP_CELLS = 16'h5BFF;
  localparam logic [12:0] CATCH_UP = 13'd4096;

  // phase steps registered here, so that their load stays within the unit
  logic count_step;
  logic read_step;
  logic arithmetic_step;
  logic commit_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      count_step <= 1'b1;
      read_step <= 1'b0;
      arithmetic_step <= 1'b0;
      commit_step <= 1'b0;
    end else begin
      count_step <= phase == 2'd3;
      read_step <= phase == 2'd0;
      arithmetic_step <= phase == 2'd1;
      commit_step <= phase == 2'd2;
    end
  end

  // link time, kept in whole cell times
  logic [15:0] now_cells;

  assign now = {now_cells, 4'd0};

  // c1: reads of each candidate's flow, modular maximum, room under the limit
  logic [3:0]       index_ok;
  logic [3:0][19:0] base;
  logic [3:0][18:4] base_offset;
  logic [3:0][15:0] rate;
  logic [3:2][17:0] rate_triple;
  logic [3:0][3:0]  limit_ok;
  logic [3:0][3:0]  same;

  for (genvar s = 0; s < 4; s++) begin : read
    logic [19:0] last;
    logic [15:0] rate_read;
    logic [9:0]  count;
    logic [9:0]  limit;
    logic [15:0] difference;
    logic [10:0] room;
    logic        in_range;

    assign in_range = |candidate_select[s];

    always_comb begin
      last = '0;
      rate_read = '0;
      count = '0;
      limit = '0;
      for (int f = 0; f < NFLOWS; f++) begin
        logic hit;
        hit = candidate_select[s][f];
        last = last | ({20{hit}} & flow_last[f]);
        rate_read = rate_read | ({16{hit}} & flow_rate[f]);
        count = count | ({10{hit}} & flow_count[f]);
        limit = limit | ({10{hit}} & flow_limit[f]);
      end
    end

    // last is behind now when (last - now) mod 2^20 has its top bit set, and now has no fraction
    assign difference = last[19:4] - now_cells;
    assign room = {1'b0, limit} - {1'b0, count};

    always_ff @(posedge clk) begin
      if (read_step) begin
        index_ok[s] <= in_range;
        base[s] <= difference[15] ? now : last;
        base_offset[s] <= difference[15] ? 15'd0 : difference[14:0];
        rate[s] <= rate_read;
      end
    end

    // limit checks for up to s earlier cells of the flow, flow matches with the lower streams
    logic [s:0] room_ok;

    always_ff @(posedge clk) begin
      if (read_step) begin
        for (int j = 0; j <= s; j++) begin
          room_ok[j] <= ~room[10] & (room[9:0] > 10'(j));
        end
      end
    end

    assign limit_ok[s] = 4'(room_ok);

    if (s > 0) begin : lower
      logic [s-1:0] flow_match;

      always_ff @(posedge clk) begin
        if (read_step) begin
          for (int t = 0; t < s; t++) begin
            flow_match[t] <= candidate_flow[s] == candidate_flow[t];
          end
        end
      end

      assign same[s] = 4'(flow_match);
    end else begin : none
      assign same[s] = '0;
    end

    // three times the rate, needed from the third stream on, whose lowest bit is that of the rate
    if (s >= 2) begin : triple
      logic [17:1] value;

      always_ff @(posedge clk) begin
        if (read_step) begin
          value <= 17'(rate_read) + 17'(rate_read[15:1]);
        end
      end

      assign rate_triple[s] = {value, rate[s][0]};
    end
  end

  // c1: clamp at now + 0x5BFFF + 16 x allowance, where the allowance is how far the last min-find
  // lies ahead of now, at most 4,096 cell times, and bound is 2^16 less the clamp threshold in cell times
  // each case has sums of its own, so that no adder waits for the subtraction
  logic [15:0] lead;
  logic [11:0] lead_less_one;
  logic        far;
  logic        behind;
  logic [15:0] bound;
  logic [15:0] ceiling_cells;
  logic [19:0] ceiling;
  logic        ceiling_reach;
  logic [11:0] ceiling_excess;

  assign lead = winner_stamp - now_cells;
  assign lead_less_one = 12'(winner_stamp + ~now_cells);
  assign far = ~winner_valid | (~lead[15] & (|lead[14:12]));
  assign behind = winner_valid & lead[15];

  always_ff @(posedge clk) begin
    if (read_step) begin
      if (far) begin
        bound <= 16'(0) - CLAMP_CELLS - 16'd1 - 16'(CATCH_UP);
        ceiling_cells <= now_cells + CLAMP_CELLS + 16'(CATCH_UP);
        ceiling_reach <= 1'b1;
        ceiling_excess <= 12'(CATCH_UP - 13'd1);
      end else if (behind) begin
        bound <= 16'(0) - CLAMP_CELLS - 16'd1;
        ceiling_cells <= now_cells + CLAMP_CELLS;
        ceiling_reach <= 1'b0;
        ceiling_excess <= '0;
      end else begin
        bound <= now_cells - winner_stamp - CLAMP_CELLS - 16'd1;
        ceiling_cells <= winner_stamp + CLAMP_CELLS;
        ceiling_reach <= lead[11:0] != 12'd0;
        ceiling_excess <= lead_less_one;
      end
    end
  end

  assign ceiling = {ceiling_cells, 4'hF};

  // c2: finishing times for each count of earlier cells of the flow
  // a stamp past now + 0x5BFFF asks for a catch-up of excess + 1 cell times, flagged by reach
  logic [3:0][3:0][19:0] finish;
  logic [3:0][3:0]       finish_reach;
  logic [3:0][3:0][11:0] finish_excess;

  for (genvar s = 0; s < 4; s++) begin : arithmetic
    for (genvar m = 1; m <= s + 1; m++) begin : multiple
      logic [17:0] increment;
      logic [15:0] offset;
      logic [19:0] sum;
      logic        clamped;
      logic        beyond;
      logic [19:0] value;
      logic        reach;
      logic [11:0] excess;

      if (m == 1) begin : one
        assign increment = 18'(rate[s]);
      end else if (m == 2) begin : two
        assign increment = {1'b0, rate[s], 1'b0};
      end else if (m == 3) begin : three
        assign increment = rate_triple[s];
      end else begin : four
        assign increment = {rate[s], 2'b00};
      end

      // now has no fraction, so the offset from now shares the four low bits of base
      // the offset stays below 2^20, so the clamp is the carry out of offset + 16 x bound,
      // a sum formed beside the offset rather than behind it
      assign offset = 16'((20'({base_offset[s], base[s][3:0]}) + 20'(increment)) >> 4);
      assign sum = base[s] + 20'(increment);
      assign clamped = 1'((21'({base_offset[s], base[s][3:0]}) + 21'(increment) + 21'({bound, 4'd0})) >> 20);
      assign beyond = offset > CLAMP_CELLS;

      always_ff @(posedge clk) begin
        if (arithmetic_step) begin
          value <= clamped ? ceiling : sum;
          reach <= clamped ? ceiling_reach : beyond;
          excess <= clamped ? ceiling_excess : 12'(offset - CLAMP_CELLS - 16'd1);
        end
      end

      assign finish[s][m-1] = value;
      assign finish_reach[s][m-1] = reach;
      assign finish_excess[s][m-1] = excess;
    end

    for (genvar m = s + 2; m <= 4; m++) begin : unused
      assign finish[s][m-1] = '0;
      assign finish_reach[s][m-1] = 1'b0;
      assign finish_excess[s][m-1] = '0;
    end
  end

  // c2: outcome of each stream for every validity of the lower streams
  typedef struct packed {
    logic       pass;
    logic [1:0] ahead;
    logic [1:0] earlier;
  } outcome_t;

  function automatic outcome_t resolve(input int s, input logic [3:0] valid, input logic [3:0] ok,
                                       input logic [3:0][3:0] pairs, input logic [3:0][3:0] limit);
    outcome_t result;
    logic [3:0] candidate;
    logic [3:0] passes;
    logic [1:0] ahead;
    logic [1:0] earlier;
    candidate = valid & ok;
    passes = '0;
    for (int t = 0; t < 4; t++) begin
      ahead = '0;
      for (int u = 0; u < t; u++) begin
        ahead = ahead + 2'(candidate[u] & pairs[t][u]);
      end
      passes[t] = candidate[t] & limit[t][ahead];
    end
    earlier = '0;
    ahead = '0;
    for (int u = 0; u < s; u++) begin
      earlier = earlier + 2'(candidate[u] & pairs[s][u]);
      ahead = ahead + 2'(passes[u]);
    end
    result.pass = ok[s] & limit[s][earlier];
    result.ahead = ahead;
    result.earlier = earlier;
    return result;
  endfunction

  function automatic int ones_in(input int value);
    int result;
    result = 0;
    for (int i = 0; i < 3; i++) begin
      result = result + ((value >> i) & 1);
    end
    return result;
  endfunction

  logic [3:0][7:0]      pattern_pass;
  logic [3:0][7:0][3:0] pattern_rank;
  logic [3:0][7:0][3:0] pattern_earlier;

  for (genvar s = 0; s < 4; s++) begin : pattern
    for (genvar p = 0; p < (1 << s); p++) begin : lower
      // rank and count of earlier cells reach at most the number of lower streams that are valid
      localparam int REACH = ones_in(p);

      logic held_pass;

      if (REACH > 0) begin : varied
        outcome_t       outcome;
        logic [REACH:0] held_rank;
        logic [REACH:0] held_earlier;

        assign outcome = resolve(s, 4'(p) | (4'b0001 << s), index_ok, same, limit_ok);

        always_ff @(posedge clk) begin
          if (arithmetic_step) begin
            held_pass <= outcome.pass;
            held_rank <= (REACH+1)'(1) << outcome.ahead;
            held_earlier <= (REACH+1)'(1) << outcome.earlier;
          end
        end

        assign pattern_rank[s][p] = 4'(held_rank);
        assign pattern_earlier[s][p] = 4'(held_earlier);
      end else begin : alone
        always_ff @(posedge clk) begin
          if (arithmetic_step) begin
            held_pass <= index_ok[s] & limit_ok[s][0];
          end
        end

        assign pattern_rank[s][p] = 4'b0001;
        assign pattern_earlier[s][p] = 4'b0001;
      end

      assign pattern_pass[s][p] = held_pass;
    end

    for (genvar p = 1 << s; p < 8; p++) begin : unused
      assign pattern_pass[s][p] = 1'b0;
      assign pattern_rank[s][p] = '0;
      assign pattern_earlier[s][p] = '0;
    end
  end

  // a cell that becomes head or second has no earlier accepted cell of its flow, or one
  for (genvar s = 0; s < 4; s++) begin : early
    assign stamp_first[s] = finish[s][0];
    assign stamp_second[s] = finish[s][1];
  end

  // c3: resolve with the streams whose cells completed
  logic [3:0] valid;

  assign valid = candidate_present & candidate_complete;
  assign candidate_valid = valid;
  assign same_flow = same;

  logic [3:0]       candidate_reach;
  logic [3:0][11:0] candidate_excess;

  for (genvar s = 0; s < 4; s++) begin : commit
    logic [2:0]  lower;
    logic [3:0]  earlier;
    logic        reach;
    logic [11:0] excess;

    if (s == 0) begin : first
      assign lower = 3'd0;
    end else begin : later
      assign lower = 3'(valid[s-1:0]);
    end

    assign passed[s] = valid[s] & pattern_pass[s][lower];
    assign rank[s] = pattern_rank[s][lower];
    assign earlier = pattern_earlier[s][lower];
    assign position[s] = earlier;

    always_comb begin
      stamp[s] = '0;
      reach = 1'b0;
      excess = '0;
      for (int m = 0; m <= s; m++) begin
        stamp[s] = stamp[s] | ({20{earlier[m]}} & finish[s][m]);
        reach = reach | (earlier[m] & finish_reach[s][m]);
        excess = excess | ({12{earlier[m]}} & finish_excess[s][m]);
      end
    end

    // a candidate dropped by bank still moves now, one dropped by index or limit does not
    // a cell behind a bank drop of its own flow is stamped as if that drop had been accepted, and
    // its own stamp equals the dropped cell's, so only the lower cell counts
    logic behind_drop;

    always_comb begin
      behind_drop = 1'b0;
      for (int t = 0; t < s; t++) begin
        behind_drop = behind_drop | (same[s][t] & passed[t] & ~accepted[t]);
      end
    end

    assign candidate_reach[s] = passed[s] & reach & ~behind_drop;
    assign candidate_excess[s] = excess;
  end

  // c3: catch-ups and the advance of this cell time, applied to now in c0
  // the first c0 after reset comes before any c3, so the flags start cleared
  logic [3:0]       held_reach;
  logic [3:0][11:0] held_excess;
  logic             held_advance;

  always_ff @(posedge clk) begin
    if (reset) begin
      held_reach <= '0;
      held_advance <= 1'b0;
    end else if (commit_step) begin
      held_reach <= candidate_reach;
      held_advance <= dequeue | ~occupied;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_step) begin
      held_excess <= candidate_excess;
    end
  end

  // c0: now moves on by the advance and by the largest catch-up, excess + 1 cell times of the entry
  // that wins, with each entry's sum formed beside the compares
  logic [3:0][12:0] catch_up;
  logic [3:0][15:0] now_after;
  logic [3:0]       largest;
  logic [15:0]      now_next;

  always_comb begin
    logic [3:0][3:0] beats;
    for (int i = 0; i < 4; i++) begin
      catch_up[i] = {13{held_reach[i]}} & {1'b1, held_excess[i]};
      now_after[i] = now_cells + 16'(catch_up[i][11:0]) + 16'(catch_up[i][12]) + 16'(held_advance);
    end
    beats = '0;
    for (int i = 0; i < 4; i++) begin
      for (int j = i + 1; j < 4; j++) begin
        beats[i][j] = catch_up[i] >= catch_up[j];
        beats[j][i] = ~beats[i][j];
      end
    end
    for (int i = 0; i < 4; i++) begin
      largest[i] = &(beats[i] | (4'b0001 << i));
    end
    now_next = '0;
    for (int i = 0; i < 4; i++) begin
      now_next = now_next | ({16{largest[i]}} & now_after[i]);
    end
  end

  // now of the next cell time is ready for stamping in c1
  always_ff @(posedge clk) begin
    if (reset) begin
      now_cells <= '0;
    end else if (count_step) begin
      now_cells <= now_next;
    end
  end

  // c0: drop causes from the registered commit
  logic [3:0] decided_valid;
  logic [3:0] decided_accepted;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided_valid <= '0;
      decided_accepted <= '0;
    end else if (commit_step) begin
      decided_valid <= valid;
      decided_accepted <= accepted;
    end
  end

  // a drop by bank leaves the count of accepted cells of the flow below the limit
  logic [3:0] cause_index;
  logic [3:0] cause_limit;
  logic [3:0] cause_bank;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      logic [1:0] ahead;
      ahead = '0;
      for (int t = 0; t < s; t++) begin
        ahead = ahead + 2'(decided_accepted[t] & same[s][t]);
      end
      cause_index[s] = decided_valid[s] & ~index_ok[s];
      cause_limit[s] = decided_valid[s] & index_ok[s] & ~decided_accepted[s] & ~limit_ok[s][ahead];
      cause_bank[s] = decided_valid[s] & index_ok[s] & ~decided_accepted[s] & limit_ok[s][ahead];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      accept_event <= '0;
      index_event <= '0;
      limit_event <= '0;
      bank_event <= '0;
    end else begin
      accept_event <= {4{count_step}} & decided_accepted;
      index_event <= {4{count_step}} & cause_index;
      limit_event <= {4{count_step}} & cause_limit;
      bank_event <= {4{count_step}} & cause_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (count_step) begin
      event_flow <= candidate_flow;
    end
  end

endmodule
