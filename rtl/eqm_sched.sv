module eqm_sched #(
  parameter int NFLOWS = 24
) (
  input  logic                    clk,
  input  logic                    reset,
  input  logic [1:0]              phase,
  input  logic [NFLOWS-1:0]       flow_valid,
  input  logic [NFLOWS-1:0][19:0] flow_stamp,
  input  logic [NFLOWS-1:0][8:0]  flow_head,
  output logic                    occupied,
  output logic                    winner_valid,
  output logic [NFLOWS-1:0]       winner_select,
  output logic [5:0]              winner_flow,
  output logic [19:4]             winner_stamp,
  output logic [5:0]              winner_slot,
  output logic [7:0]              winner_bank
);

  localparam int LEVEL1 = (NFLOWS + 3) / 4;
  localparam int LEVEL2 = (LEVEL1 + 3) / 4;

  // phase steps registered here, so that their load stays within the unit
  logic leaf_step;
  logic middle_step;
  logic root_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      leaf_step <= 1'b1;
      middle_step <= 1'b0;
      root_step <= 1'b0;
    end else begin
      leaf_step <= phase == 2'd3;
      middle_step <= phase == 2'd0;
      root_step <= phase == 2'd1;
    end
  end

  // one-hot pick of four entries
  function automatic logic [19:0] pick_stamp(input logic [3:0] select, input logic [3:0][19:0] stamp);
    logic [19:0] result;
    result = '0;
    for (int i = 0; i < 4; i++) begin
      result = result | ({20{select[i]}} & stamp[i]);
    end
    return result;
  endfunction

  // flows padded to whole nodes
  logic [4*LEVEL1-1:0]       leaf_valid;
  logic [4*LEVEL1-1:0][19:0] leaf_stamp;
  logic [4*LEVEL1-1:0][8:0]  leaf_head;

  always_comb begin
    leaf_valid = '0;
    leaf_stamp = '0;
    leaf_head = '0;
    leaf_valid[NFLOWS-1:0] = flow_valid;
    leaf_stamp[NFLOWS-1:0] = flow_stamp;
    leaf_head[NFLOWS-1:0] = flow_head;
  end

  // stage 1 in c0
  logic [LEVEL1-1:0]        stage1_valid;
  logic [LEVEL1-1:0][19:0]  stage1_stamp;
  logic [LEVEL1-1:0][10:0]  stage1_data;

  for (genvar n = 0; n < LEVEL1; n++) begin : level1
    logic [3:0] select;
    logic [1:0] code;
    logic       valid;
    logic [8:0] head;

    eqm_min_node u_node (
      .valid_in  (leaf_valid[4*n +: 4]),
      .stamp_in  (leaf_stamp[4*n +: 4]),
      .select    (select),
      .code      (code),
      .valid_out (valid)
    );

    always_comb begin
      head = '0;
      for (int i = 0; i < 4; i++) begin
        head = head | ({9{select[i]}} & leaf_head[4*n+i]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        stage1_valid[n] <= 1'b0;
      end else if (leaf_step) begin
        stage1_valid[n] <= valid;
      end
    end

    always_ff @(posedge clk) begin
      if (leaf_step) begin
        stage1_stamp[n] <= pick_stamp(select, leaf_stamp[4*n +: 4]);
        stage1_data[n] <= {code, head};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      occupied <= 1'b0;
    end else if (leaf_step) begin
      occupied <= |flow_valid;
    end
  end

  // stage 2 in c1
  logic [4*LEVEL2-1:0]       middle_valid;
  logic [4*LEVEL2-1:0][19:0] middle_stamp;
  logic [4*LEVEL2-1:0][10:0] middle_data;

  always_comb begin
    middle_valid = '0;
    middle_stamp = '0;
    middle_data = '0;
    middle_valid[LEVEL1-1:0] = stage1_valid;
    middle_stamp[LEVEL1-1:0] = stage1_stamp;
    middle_data[LEVEL1-1:0] = stage1_data;
  end

  logic [LEVEL2-1:0]        stage2_valid;
  logic [LEVEL2-1:0][19:0]  stage2_stamp;
  logic [LEVEL2-1:0][12:0]  stage2_data;

  for (genvar n = 0; n < LEVEL2; n++) begin : level2
    logic [3:0]  select;
    logic [1:0]  code;
    logic        valid;
    logic [10:0] data;

    eqm_min_node u_node (
      .valid_in  (middle_valid[4*n +: 4]),
      .stamp_in  (middle_stamp[4*n +: 4]),
      .select    (select),
      .code      (code),
      .valid_out (valid)
    );

    always_comb begin
      data = '0;
      for (int i = 0; i < 4; i++) begin
        data = data | ({11{select[i]}} & middle_data[4*n+i]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        stage2_valid[n] <= 1'b0;
      end else if (middle_step) begin
        stage2_valid[n] <= valid;
      end
    end

    always_ff @(posedge clk) begin
      if (middle_step) begin
        stage2_stamp[n] <= pick_stamp(select, middle_stamp[4*n +: 4]);
        stage2_data[n] <= {code, data};
      end
    end
  end

  // stage 3 in c2 gives the winner
  logic [3:0]       root_valid;
  logic [3:0][19:0] root_stamp;
  logic [3:0][12:0] root_data;

  always_comb begin
    root_valid = '0;
    root_stamp = '0;
    root_data = '0;
    root_valid[LEVEL2-1:0] = stage2_valid;
    root_stamp[LEVEL2-1:0] = stage2_stamp;
    root_data[LEVEL2-1:0] = stage2_data;
  end

  logic [3:0]  root_select;
  logic [1:0]  root_code;
  logic        node3_valid;
  logic [14:0] node3_data;

  eqm_min_node u_root (
    .valid_in  (root_valid),
    .stamp_in  (root_stamp),
    .select    (root_select),
    .code      (root_code),
    .valid_out (node3_valid)
  );

  always_comb begin
    node3_data = '0;
    for (int i = 0; i < 4; i++) begin
      node3_data = node3_data | {2'b00, {13{root_select[i]}} & root_data[i]};
    end
    node3_data[14:13] = root_code;
  end

  // index bits are the node codes, root first
  logic [5:0]        index_next;
  logic [NFLOWS-1:0] select_next;

  assign index_next = node3_data[14:9];

  always_comb begin
    for (int f = 0; f < NFLOWS; f++) begin
      select_next[f] = node3_valid & (index_next == 6'(f));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      winner_valid <= 1'b0;
      winner_select <= '0;
    end else if (root_step) begin
      winner_valid <= node3_valid;
      winner_select <= select_next;
    end
  end

  // the earliest stamp is kept whether or not the winner can be dequeued
  logic [19:4] root_earliest;

  assign root_earliest = 16'(pick_stamp(root_select, root_stamp) >> 4);

  always_ff @(posedge clk) begin
    if (root_step) begin
      winner_flow <= index_next;
      winner_stamp <= root_earliest;
      winner_slot <= node3_data[5:0];
      winner_bank <= 8'b00000001 << node3_data[8:6];
    end
  end

endmodule
