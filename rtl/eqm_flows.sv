module eqm_flows #(
  parameter int NFLOWS = 24
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic                    scan_en,
  input  logic [1:0]              phase,
  input  logic [3:0][5:0]         candidate_flow,
  input  logic [3:0][NFLOWS-1:0]  candidate_select,
  input  logic [3:0]              candidate_valid,
  input  logic [3:0][3:0]         same_flow,
  input  logic [3:0][3:0]         position,
  input  logic [3:0]              accepted,
  input  logic [3:0][8:0]         address,
  input  logic [3:0][19:0]        stamp,
  input  logic [3:0][19:0]        stamp_first,
  input  logic [3:0][19:0]        stamp_second,
  input  logic                    dequeue,
  input  logic [5:0]              winner_flow,
  input  logic [NFLOWS-1:0]       winner_select,
  output logic                    refill_request,
  output logic [8:0]              refill_address,
  input  logic [8:0]              refill_next,
  input  logic [19:0]             refill_stamp,
  output logic [3:0]              link_valid,
  output logic [3:0][8:0]         link_entry,
  output logic [3:0][8:0]         link_next,
  output logic [3:0][19:0]        link_stamp,
  input  logic [19:0]             now,
  input  logic                    config_write,
  input  logic [5:0]              config_flow,
  input  logic                    config_limit,
  input  logic [15:0]             config_data,
  input  logic [5:0]              read_flow,
  output logic [15:0]             read_rate,
  output logic [9:0]              read_limit,
  output logic [15:0]             read_drops,
  output logic [9:0]              read_count,
  input  logic [3:0]              drop_event,
  input  logic [3:0][5:0]         drop_flow,
  output logic [NFLOWS-1:0]       flow_valid,
  output logic [NFLOWS-1:0][19:0] flow_stamp,
  output logic [NFLOWS-1:0][8:0]  flow_head,
  output logic [NFLOWS-1:0][19:0] flow_last,
  output logic [NFLOWS-1:0][15:0] flow_rate,
  output logic [NFLOWS-1:0][9:0]  flow_count,
  output logic [NFLOWS-1:0][9:0]  flow_limit
);

  // phase steps registered here, so that their load stays within the unit
  logic read_step;
  logic merge_step;
  logic commit_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      read_step <= 1'b0;
      merge_step <= 1'b0;
      commit_step <= 1'b0;
    end else begin
      read_step <= phase == 2'd0;
      merge_step <= phase == 2'd1;
      commit_step <= phase == 2'd2;
    end
  end

  logic [NFLOWS-1:0][8:0]  flow_second;
  logic [NFLOWS-1:0][8:0]  flow_tail;
  logic [NFLOWS-1:0][15:0] flow_drops;

  // c1: tail and count of each candidate's flow
  logic [3:0][8:0] candidate_tail;
  logic [3:0]      candidate_empty;
  logic [3:0]      candidate_one;
  logic [3:0]      candidate_two;

  for (genvar s = 0; s < 4; s++) begin : prefetch
    logic [8:0] tail;
    logic [9:0] count;

    always_comb begin
      tail = '0;
      count = '0;
      for (int f = 0; f < NFLOWS; f++) begin
        tail = tail | ({9{candidate_select[s][f]}} & flow_tail[f]);
        count = count | ({10{candidate_select[s][f]}} & flow_count[f]);
      end
    end

    always_ff @(posedge clk) begin
      if (read_step) begin
        candidate_tail[s] <= tail;
        candidate_empty[s] <= count == 10'd0;
        candidate_one[s] <= count == 10'd1;
        candidate_two[s] <= count == 10'd2;
      end
    end
  end

  // c3: place of each accepted cell in its list, after the dequeue
  logic [3:0]       to_head;
  logic [3:0]       to_second;
  logic [3:0][19:0] second_choice;

  for (genvar s = 0; s < 4; s++) begin : place
    logic       dequeued;
    logic       left_empty;
    logic       left_one;
    logic [3:0] lower;
    logic [8:0] lower_address;

    // an accepted cell follows every lower candidate of its flow, all of them accepted
    assign dequeued = dequeue & (winner_flow == candidate_flow[s]);
    assign left_empty = candidate_empty[s] | (candidate_one[s] & dequeued);
    assign left_one = (candidate_one[s] & ~dequeued) | (candidate_two[s] & dequeued);
    assign to_head[s] = left_empty & position[s][0];
    assign to_second[s] = (left_empty & position[s][1]) | (left_one & position[s][0]);

    // the stamps of head and second need no position, which arrives late
    assign second_choice[s] = left_empty ? stamp_second[s] : stamp_first[s];

    // the nearest lower cell of the flow, else the tail
    always_comb begin
      logic found;
      lower = '0;
      found = 1'b0;
      for (int t = s - 1; t >= 0; t--) begin
        lower[t] = ~found & candidate_valid[t] & same_flow[s][t];
        found = found | lower[t];
      end
    end

    always_comb begin
      lower_address = '0;
      for (int t = 0; t < 4; t++) begin
        lower_address = lower_address | ({9{lower[t]}} & address[t]);
      end
    end

    assign link_valid[s] = accepted[s] & ~to_head[s] & ~to_second[s];
    assign link_entry[s] = (|lower) ? lower_address : candidate_tail[s];
    assign link_next[s] = address[s];
    assign link_stamp[s] = stamp[s];
  end

  // c3: the winner's old second is the new head, refilled when two or more cells remain
  logic [NFLOWS-1:0] refill_flow;
  logic [NFLOWS-1:0] three_or_more;

  always_comb begin
    refill_address = '0;
    refill_request = 1'b0;
    for (int f = 0; f < NFLOWS; f++) begin
      refill_address = refill_address | ({9{winner_select[f]}} & flow_second[f]);
      refill_request = refill_request | (winner_select[f] & three_or_more[f]);
    end
    refill_request = refill_request & dequeue;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_flow <= '0;
    end else if (commit_step) begin
      refill_flow <= winner_select & {NFLOWS{refill_request}};
    end
  end

  // flow records
  for (genvar f = 0; f < NFLOWS; f++) begin : record
    logic        head_valid;
    logic [8:0]  head;
    logic [8:0]  second;
    logic [8:0]  tail;
    logic [19:0] head_stamp;
    logic [19:0] second_stamp;
    logic [19:0] last;
    logic [15:0] rate;
    logic [9:0]  count;
    logic [9:0]  limit;
    logic [15:0] drops;

    logic [3:0]  enqueue;
    logic [3:0]  final_cell;
    logic        any_enqueue;
    logic        dequeued;
    logic        merge;
    logic        programmed;
    logic        raised;
    logic [3:0]  dropped;
    logic [2:0]  added;
    logic [4:0]  low_sum;
    logic [6:0]  upper_up;
    logic [6:0]  upper_down;
    logic [9:0]  count_next;
    logic [8:0]  head_cell;
    logic [19:0] head_cell_stamp;
    logic [8:0]  second_cell;
    logic [19:0] second_cell_stamp;
    logic [8:0]  final_address;
    logic [19:0] final_stamp;
    logic        touched;
    logic        gated_clk;

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        enqueue[s] = accepted[s] & candidate_select[s][f];
        dropped[s] = drop_event[s] & (drop_flow[s] == 6'(f));
      end
    end

    assign any_enqueue = |enqueue;
    assign dequeued = dequeue & winner_select[f];
    assign merge = merge_step & refill_flow[f];
    assign programmed = config_write & (config_flow == 6'(f));
    assign added = 3'(enqueue[0]) + 3'(enqueue[1]) + 3'(enqueue[2]) + 3'(enqueue[3]);

    // the late enqueue count reaches only the low three bits, the upper bits are ready one up and one down
    assign low_sum = 5'(count[2:0]) + 5'(added) - 5'(dequeued);
    assign upper_up = count[9:3] + 7'd1;
    assign upper_down = count[9:3] - 7'd1;

    always_comb begin
      if (low_sum[4]) begin
        count_next = {upper_down, low_sum[2:0]};
      end else if (low_sum[3]) begin
        count_next = {upper_up, low_sum[2:0]};
      end else begin
        count_next = {count[9:3], low_sum[2:0]};
      end
    end

    // the last cell appended becomes the tail
    always_comb begin
      final_cell = '0;
      final_cell[3] = enqueue[3];
      final_cell[2] = enqueue[2] & ~enqueue[3];
      final_cell[1] = enqueue[1] & ~enqueue[3] & ~enqueue[2];
      final_cell[0] = enqueue[0] & ~enqueue[3] & ~enqueue[2] & ~enqueue[1];
    end

    always_comb begin
      head_cell = '0;
      head_cell_stamp = '0;
      second_cell = '0;
      second_cell_stamp = '0;
      final_address = '0;
      final_stamp = '0;
      for (int s = 0; s < 4; s++) begin
        head_cell = head_cell | ({9{enqueue[s] & to_head[s]}} & address[s]);
        head_cell_stamp = head_cell_stamp | ({20{enqueue[s] & to_head[s]}} & stamp_first[s]);
        second_cell = second_cell | ({9{enqueue[s] & to_second[s]}} & address[s]);
        second_cell_stamp = second_cell_stamp | ({20{enqueue[s] & to_second[s]}} & second_choice[s]);
        final_address = final_address | ({9{final_cell[s]}} & address[s]);
        final_stamp = final_stamp | ({20{final_cell[s]}} & stamp[s]);
      end
    end

    // an idle flow behind now takes now in c1, the first cycle that shows the new now
    assign raised = read_step & (count == 10'd0) & (16'(last[19:4] - now[19:4]) >= 16'h8000);

    // the gate opens early, on the candidates' flows rather than on acceptance
    assign touched = reset
                   | (commit_step & (winner_select[f] | candidate_select[0][f] | candidate_select[1][f] |
                                     candidate_select[2][f] | candidate_select[3][f]))
                   | raised
                   | programmed
                   | merge
                   | (|dropped);

    eqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (touched),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    // control fields
    always_ff @(posedge gated_clk) begin
      if (reset) begin
        head_valid <= 1'b0;
        count <= '0;
        last <= '0;
        rate <= 16'h0200;
        limit <= 10'h010;
        drops <= '0;
      end else begin
        if (raised) begin
          last <= now;
        end
        if (commit_step) begin
          head_valid <= any_enqueue | (head_valid & ~(dequeued & (count == 10'd1)));
          count <= count_next;
          if (any_enqueue) begin
            last <= final_stamp;
          end
        end
        if (programmed & ~config_limit) begin
          rate <= config_data;
        end
        if (programmed & config_limit) begin
          limit <= config_data[9:0];
        end
        drops <= drops + 16'(dropped[0]) + 16'(dropped[1]) + 16'(dropped[2]) + 16'(dropped[3]);
      end
    end

    // pointers and stamps
    always_ff @(posedge gated_clk) begin
      if (commit_step) begin
        if (|(enqueue & to_head)) begin
          head <= head_cell;
          head_stamp <= head_cell_stamp;
        end else if (dequeued) begin
          head <= second;
          head_stamp <= second_stamp;
        end
        if (|(enqueue & to_second)) begin
          second <= second_cell;
          second_stamp <= second_cell_stamp;
        end
        if (any_enqueue) begin
          tail <= final_address;
        end
      end
      if (merge) begin
        second <= refill_next;
        second_stamp <= refill_stamp;
      end
    end

    assign three_or_more[f] = count >= 10'd3;
    assign flow_valid[f] = head_valid;
    assign flow_stamp[f] = head_stamp;
    assign flow_head[f] = head;
    assign flow_second[f] = second;
    assign flow_tail[f] = tail;
    assign flow_last[f] = last;
    assign flow_rate[f] = rate;
    assign flow_count[f] = count;
    assign flow_limit[f] = limit;
    assign flow_drops[f] = drops;
  end

  // register reads for the control unit
  always_comb begin
    read_rate = '0;
    read_limit = '0;
    read_drops = '0;
    read_count = '0;
    for (int f = 0; f < NFLOWS; f++) begin
      logic hit;
      hit = read_flow == 6'(f);
      read_rate = read_rate | ({16{hit}} & flow_rate[f]);
      read_limit = read_limit | ({10{hit}} & flow_limit[f]);
      read_drops = read_drops | ({16{hit}} & flow_drops[f]);
      read_count = read_count | ({10{hit}} & flow_count[f]);
    end
  end

endmodule
