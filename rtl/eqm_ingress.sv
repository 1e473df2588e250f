module eqm_ingress #(
  parameter int NFLOWS = 24
) (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [1:0]        phase,
  input  logic              xb_valid,
  input  logic              xb_soc,
  input  logic [127:0]      xb_data,
  output logic              xb_credit,
  input  logic              credit_release,
  output logic              candidate_present,
  output logic [5:0]        candidate_flow,
  output logic [NFLOWS-1:0] candidate_select,
  output logic              candidate_complete,
  output logic [127:0]      write_word,
  output logic              short_drop,
  output logic              credit_drop
);

  // input flops at the pins
  logic         in_valid;
  logic         in_soc;
  logic [127:0] in_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_valid <= 1'b0;
      in_soc <= 1'b0;
    end else begin
      in_valid <= xb_valid;
      in_soc <= xb_soc;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= xb_data;
  end

  // framing
  logic       in_cell;
  logic       credited;
  logic [1:0] next_word;
  logic [1:0] credits_out;
  logic [1:0] returns;

  logic start;
  logic continuing;
  logic broken;
  logic last_word;
  logic start_credited;

  assign start = in_valid & in_soc;
  assign continuing = in_cell & in_valid & ~in_soc;
  assign broken = in_cell & ~continuing;
  assign last_word = continuing & (next_word == 2'd3);
  assign start_credited = start & (credits_out != 2'd0);

  always_ff @(posedge clk) begin
    if (reset) begin
      in_cell <= 1'b0;
      credited <= 1'b0;
      next_word <= 2'd0;
    end else if (start) begin
      in_cell <= 1'b1;
      credited <= start_credited;
      next_word <= 2'd1;
    end else if (continuing) begin
      in_cell <= ~last_word;
      next_word <= next_word + 2'd1;
    end else begin
      in_cell <= 1'b0;
    end
  end

  // staging slots in arrival order
  logic [2:0] slot_full;
  logic [1:0] write_pointer;
  logic [1:0] read_pointer;
  logic [1:0] full_count;

  logic [2:0] write_onehot;
  logic [2:0] read_onehot;

  assign write_onehot = 3'b001 << write_pointer;
  assign read_onehot = 3'b001 << read_pointer;

  // candidate chosen in c0 for the commit in c3
  logic [2:0] candidate_slot;
  logic       completing;
  logic       decided;

  assign completing = credited & last_word;
  assign candidate_complete = candidate_present & (|(slot_full & candidate_slot) | (completing & |(write_onehot & candidate_slot)));
  assign decided = phase == 2'd3 & candidate_complete;

  function automatic logic [1:0] advance(input logic [1:0] pointer);
    return (pointer == 2'd2) ? 2'd0 : pointer + 2'd1;
  endfunction

  always_ff @(posedge clk) begin
    if (reset) begin
      slot_full <= '0;
      write_pointer <= 2'd0;
      read_pointer <= 2'd0;
      full_count <= 2'd0;
    end else begin
      slot_full <= (slot_full | ({3{completing}} & write_onehot)) & ~({3{decided}} & candidate_slot);
      if (completing) begin
        write_pointer <= advance(write_pointer);
      end
      if (decided) begin
        read_pointer <= advance(read_pointer);
      end
      full_count <= full_count + 2'(completing) - 2'(decided);
    end
  end

  logic [5:0] oldest_flow;
  logic [2:0][3:0][127:0] slot_word;

  always_comb begin
    oldest_flow = '0;
    for (int s = 0; s < 3; s++) begin
      oldest_flow = oldest_flow | ({6{read_onehot[s]}} & slot_word[s][0][5:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_present <= 1'b0;
    end else if (phase == 2'd0) begin
      candidate_present <= (full_count != 2'd0) | (in_cell & credited & ~broken) | start_credited;
    end
  end

  // a cell whose word 0 is in the flops now completes by c3
  logic [5:0] flow_next;

  assign flow_next = (full_count == 2'd0 & start_credited) ? in_data[5:0] : oldest_flow;

  always_ff @(posedge clk) begin
    if (phase == 2'd0) begin
      candidate_slot <= read_onehot;
      candidate_flow <= flow_next;
      for (int f = 0; f < NFLOWS; f++) begin
        candidate_select[f] <= flow_next == 6'(f);
      end
    end
  end

  // one clock gate per word of each slot
  for (genvar s = 0; s < 3; s++) begin : slot
    for (genvar w = 0; w < 4; w++) begin : word
      logic         load;
      logic         gated_clk;
      logic [127:0] stored;

      if (w == 0) begin : first
        assign load = write_onehot[s] & start_credited;
      end else begin : later
        assign load = write_onehot[s] & credited & continuing & (next_word == 2'(w));
      end

      eqm_clock_gate u_gate (
        .clk         (clk),
        .enable      (load),
        .test_enable (scan_en),
        .gated_clk   (gated_clk)
      );

      always_ff @(posedge gated_clk) begin
        stored <= in_data;
      end

      assign slot_word[s][w] = stored;
    end
  end

  // word to the bank, word 0 in c3 and words 1 to 3 in c0 to c2
  logic [2:0][3:0] word_select;

  always_ff @(posedge clk) begin
    if (phase == 2'd2) begin
      for (int s = 0; s < 3; s++) begin
        word_select[s] <= {3'b000, candidate_slot[s]};
      end
    end else begin
      for (int s = 0; s < 3; s++) begin
        word_select[s] <= word_select[s] << 1;
      end
    end
  end

  always_comb begin
    write_word = '0;
    for (int s = 0; s < 3; s++) begin
      for (int w = 0; w < 4; w++) begin
        write_word = write_word | ({128{word_select[s][w]}} & slot_word[s][w]);
      end
    end
  end

  // credits, three granted once released after reset and one back per decided or short cell
  // a pulse counts from the cycle in which it is on the port
  logic short_credited;
  logic issue;

  assign short_credited = broken & credited;
  assign issue = (credit_release & (returns != 2'd0)) | decided | short_credited;

  always_ff @(posedge clk) begin
    if (reset) begin
      returns <= 2'd3;
      credits_out <= 2'd0;
      xb_credit <= 1'b0;
    end else begin
      returns <= returns + 2'(decided) + 2'(short_credited) - 2'(issue);
      credits_out <= credits_out + 2'(xb_credit) - 2'(start_credited);
      xb_credit <= issue;
    end
  end

  // drop events
  always_ff @(posedge clk) begin
    if (reset) begin
      short_drop <= 1'b0;
      credit_drop <= 1'b0;
    end else begin
      short_drop <= short_credited;
      credit_drop <= start & ~start_credited;
    end
  end

endmodule
