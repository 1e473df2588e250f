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
  input  logic [NFLOWS-1:0][1:0]  flow_tail_macro,
  input  logic [3:0]              queue_left,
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
  output logic                    stall,
  output logic [3:0]              accept_event,
  output logic [3:0]              index_event,
  output logic [3:0]              limit_event,
  output logic [3:0]              bank_event,
  output logic                    stall_event,
  output logic [3:0][5:0]         event_flow
);

  localparam logic [19:0] CLAMP = 20'd516095;
  localparam logic [15:0] CLAMP_CELLS = 16'(CLAMP >> 4);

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

  always_ff @(posedge clk) begin
    if (reset) begin
      now_cells <= '0;
    end else if (commit_step & (dequeue | ~occupied)) begin
      now_cells <= now_cells + 16'd1;
    end
  end

  assign now = {now_cells, 4'd0};

  // c1: reads of each candidate's flow, modular maximum, room under the limit
  logic [3:0]       index_ok;
  logic [3:0][19:0] base;
  logic [3:0][18:4] base_offset;
  logic [3:0][15:0] rate;
  logic [3:2][17:0] rate_triple;
  logic [3:0][3:0]  limit_ok;
  logic [3:0]       links;
  logic [3:0][1:0]  tail_macro;
  logic [3:0][3:0]  same;
  logic [15:0]      ceiling_cells;
  logic [19:0]      ceiling;

  for (genvar s = 0; s < 4; s++) begin : read
    logic [19:0] last;
    logic [15:0] rate_read;
    logic [9:0]  count;
    logic [9:0]  limit;
    logic [1:0]  macro;
    logic [15:0] difference;
    logic [10:0] room;
    logic        in_range;

    assign in_range = |candidate_select[s];

    always_comb begin
      last = '0;
      rate_read = '0;
      count = '0;
      limit = '0;
      macro = '0;
      for (int f = 0; f < NFLOWS; f++) begin
        logic hit;
        hit = candidate_select[s][f];
        last = last | ({20{hit}} & flow_last[f]);
        rate_read = rate_read | ({16{hit}} & flow_rate[f]);
        count = count | ({10{hit}} & flow_count[f]);
        limit = limit | ({10{hit}} & flow_limit[f]);
        macro = macro | ({2{hit}} & flow_tail_macro[f]);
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
        links[s] <= count >= 10'd2;
        tail_macro[s] <= macro;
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

  always_ff @(posedge clk) begin
    if (read_step) begin
      ceiling_cells <= now_cells + CLAMP_CELLS;
    end
  end

  assign ceiling = {ceiling_cells, CLAMP[3:0]};

  // c2: finishing times for each count of earlier cells of the flow
  logic [3:0][3:0][19:0] finish;

  for (genvar s = 0; s < 4; s++) begin : arithmetic
    for (genvar m = 1; m <= s + 1; m++) begin : multiple
      logic [17:0] increment;
      logic [19:0] offset;
      logic [19:0] sum;
      logic [19:0] value;

      if (m == 1) begin : one
        assign increment = 18'(rate[s]);
      end else if (m == 2) begin : two
        assign increment = {1'b0, rate[s], 1'b0};
      end else if (m == 3) begin : three
        assign increment = rate_triple[s];
      end else begin : four
        assign increment = {rate[s], 2'b00};
      end

      // the offset from now stays below 2^20, so the clamp is one compare
      // now has no fraction, so the offset shares the four low bits of base
      assign offset = 20'({base_offset[s], base[s][3:0]}) + 20'(increment);
      assign sum = base[s] + 20'(increment);

      always_ff @(posedge clk) begin
        if (arithmetic_step) begin
          value <= (offset > CLAMP) ? ceiling : sum;
        end
      end

      assign finish[s][m-1] = value;
    end

    for (genvar m = s + 2; m <= 4; m++) begin : unused
      assign finish[s][m-1] = '0;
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

  // c2: stall test for every validity of the four streams, each candidate taken as accepted
  // a flow with two or more cells links its first candidate into the entry of its tail
  logic [15:0] stall_pattern;

  function automatic logic overflows(input logic [3:0] valid, input logic [3:0] ok, input logic [3:0][3:0] pairs,
                                     input logic [3:0] link, input logic [3:0][1:0] macro, input logic [3:0] left);
    logic [3:0] first;
    logic [2:0] writes;
    logic       hit;
    logic       result;
    for (int s = 0; s < 4; s++) begin
      first[s] = valid[s] & ok[s];
      for (int t = 0; t < s; t++) begin
        first[s] = first[s] & ~(valid[t] & ok[t] & pairs[s][t]);
      end
    end
    result = 1'b0;
    for (int k = 0; k < 4; k++) begin
      writes = '0;
      for (int s = 0; s < 4; s++) begin
        hit = first[s] & link[s] & (macro[s] == 2'(k));
        writes = writes + 3'(hit);
      end
      result = result | ((writes + 3'(left[k])) > 3'd4);
    end
    return result;
  endfunction

  for (genvar p = 0; p < 16; p++) begin : stall_test
    always_ff @(posedge clk) begin
      if (arithmetic_step) begin
        stall_pattern[p] <= overflows(4'(p), index_ok, same, links, tail_macro, queue_left);
      end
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
  assign stall = stall_pattern[valid];
  assign candidate_valid = valid;
  assign same_flow = same;

  for (genvar s = 0; s < 4; s++) begin : commit
    logic [2:0] lower;
    logic [3:0] earlier;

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
      for (int m = 0; m <= s; m++) begin
        stamp[s] = stamp[s] | ({20{earlier[m]}} & finish[s][m]);
      end
    end
  end

  // c0: drop causes from the registered commit
  logic [3:0] decided_valid;
  logic [3:0] decided_accepted;
  logic       decided_stall;

  always_ff @(posedge clk) begin
    if (reset) begin
      decided_valid <= '0;
      decided_accepted <= '0;
      decided_stall <= 1'b0;
    end else if (commit_step) begin
      decided_valid <= valid & {4{~stall}};
      decided_accepted <= accepted;
      decided_stall <= stall;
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
      stall_event <= 1'b0;
    end else begin
      accept_event <= {4{count_step}} & decided_accepted;
      index_event <= {4{count_step}} & cause_index;
      limit_event <= {4{count_step}} & cause_limit;
      bank_event <= {4{count_step}} & cause_bank;
      stall_event <= count_step & decided_stall;
    end
  end

  always_ff @(posedge clk) begin
    if (count_step) begin
      event_flow <= candidate_flow;
    end
  end

endmodule
