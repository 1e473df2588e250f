module eqm_desc #(
  parameter int NFLOWS = 24
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [1:0]       phase,
  input  logic [3:0]       link_valid,
  input  logic [3:0][8:0]  link_entry,
  input  logic [3:0][8:0]  link_next,
  input  logic [3:0][19:0] link_stamp,
  input  logic             refill_request,
  input  logic [8:0]       refill_address,
  output logic [8:0]       refill_next,
  output logic [19:0]      refill_stamp
);

  function automatic int bits_for(input int value);
    int result;
    result = 0;
    while ((1 << result) <= value) begin
      result = result + 1;
    end
    return result;
  endfunction

  // a cell time brings at most two new tails into a macro and each link write moves one out, so no queue fills
  localparam int DEPTH = NFLOWS / 2 + 3;
  localparam int LEVEL_BITS = bits_for(DEPTH);

  typedef struct packed {
    logic [6:0]  entry;
    logic [19:0] stamp;
    logic [8:0]  next;
  } link_t;

  // phase steps registered here, so that their load stays within the unit
  logic first_step;
  logic return_step;
  logic commit_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      first_step <= 1'b1;
      return_step <= 1'b0;
      commit_step <= 1'b0;
    end else begin
      first_step <= phase == 2'd3;
      return_step <= phase == 2'd0;
      commit_step <= phase == 2'd2;
    end
  end

  // refill registered in c3, read in c0
  logic       refill_valid;
  logic [8:0] refill_entry;

  always_ff @(posedge clk) begin
    if (reset) begin
      refill_valid <= 1'b0;
    end else if (commit_step) begin
      refill_valid <= refill_request;
    end
  end

  always_ff @(posedge clk) begin
    if (commit_step) begin
      refill_entry <= refill_address;
    end
  end

  logic [3:0]                  macro_enable;
  logic [3:0]                  macro_write;
  logic [3:0][6:0]             macro_address;
  logic [3:0][63:0]            macro_data;
  logic [3:0][63:0]            macro_read;
  logic [3:0][DEPTH-1:0]       queue_hit;
  logic [3:0][DEPTH-1:0][28:0] queue_link;

  // one link-write queue in front of each macro, oldest entry first
  for (genvar m = 0; m < 4; m++) begin : queue
    logic [LEVEL_BITS-1:0]      level;
    link_t [DEPTH-1:0]          item;
    logic                       refill_slot;
    logic                       write_slot;
    logic [LEVEL_BITS-1:0]      remaining;
    logic [3:0]                 push;
    logic [3:0][DEPTH-1:0]      written;
    logic [DEPTH-1:0]           taken;
    link_t [DEPTH-1:0]          incoming;

    assign refill_slot = first_step & refill_valid & (refill_entry[8:7] == 2'(m));
    assign write_slot = (level != '0) & ~refill_slot;

    assign macro_enable[m] = write_slot | refill_slot;
    assign macro_write[m] = write_slot;
    assign macro_address[m] = refill_slot ? refill_entry[6:0] : item[0].entry;
    assign macro_data[m] = {35'd0, item[0].stamp, item[0].next};

    // pushes of a c3 follow that c3's own slot, in port order
    assign remaining = level - LEVEL_BITS'(write_slot);

    always_comb begin
      for (int s = 0; s < 4; s++) begin
        push[s] = commit_step & link_valid[s] & (link_entry[s][8:7] == 2'(m));
      end
    end

    // the entry of each push, decoded from the early level for every count of lower pushes,
    // which arrive late in c3
    always_comb begin
      logic [3:0][DEPTH-1:0] beyond;
      logic [3:0]            ahead;
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < DEPTH; i++) begin
          beyond[k][i] = (i >= k) & (remaining == LEVEL_BITS'(i - k));
        end
      end
      ahead = 4'b0001;
      for (int s = 0; s < 4; s++) begin
        written[s] = '0;
        for (int k = 0; k <= s; k++) begin
          written[s] = written[s] | ({DEPTH{push[s] & ahead[k]}} & beyond[k]);
        end
        ahead = push[s] ? {ahead[2:0], 1'b0} : ahead;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        level <= '0;
      end else begin
        level <= remaining + LEVEL_BITS'(push[0]) + LEVEL_BITS'(push[1]) + LEVEL_BITS'(push[2]) + LEVEL_BITS'(push[3]);
      end
    end

    // an entry takes at most one push, so the pushes are merged without priority
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        taken[i] = 1'b0;
        incoming[i] = '0;
        for (int s = 0; s < 4; s++) begin
          taken[i] = taken[i] | written[s][i];
          incoming[i].entry = incoming[i].entry | ({7{written[s][i]}} & link_entry[s][6:0]);
          incoming[i].stamp = incoming[i].stamp | ({20{written[s][i]}} & link_stamp[s]);
          incoming[i].next = incoming[i].next | ({9{written[s][i]}} & link_next[s]);
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < DEPTH; i++) begin
        if (taken[i]) begin
          item[i] <= incoming[i];
        end else if (write_slot & (i < DEPTH - 1)) begin
          item[i] <= item[i + 1];
        end
      end
    end

    // bypass compare on the queue as it stands in c0
    always_comb begin
      for (int i = 0; i < DEPTH; i++) begin
        queue_hit[m][i] = (LEVEL_BITS'(i) < level) & (item[i].entry == refill_entry[6:0]);
        queue_link[m][i] = {item[i].stamp, item[i].next};
      end
    end
  end

  eqm_sram_desc u_macro_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[0]),
    .write      (macro_write[0]),
    .address    (macro_address[0]),
    .write_data (macro_data[0]),
    .read_data  (macro_read[0])
  );

  eqm_sram_desc u_macro_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[1]),
    .write      (macro_write[1]),
    .address    (macro_address[1]),
    .write_data (macro_data[1]),
    .read_data  (macro_read[1])
  );

  eqm_sram_desc u_macro_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[2]),
    .write      (macro_write[2]),
    .address    (macro_address[2]),
    .write_data (macro_data[2]),
    .read_data  (macro_read[2])
  );

  eqm_sram_desc u_macro_3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (macro_enable[3]),
    .write      (macro_write[3]),
    .address    (macro_address[3]),
    .write_data (macro_data[3]),
    .read_data  (macro_read[3])
  );

  // c0: queued data wins over the macro, and an entry is queued at most once
  logic        bypass_match;
  logic [28:0] bypass_data;
  logic        bypass_hit;
  logic [28:0] bypass_link;

  always_comb begin
    bypass_match = 1'b0;
    bypass_data = '0;
    for (int m = 0; m < 4; m++) begin
      for (int i = 0; i < DEPTH; i++) begin
        logic hit;
        hit = (refill_entry[8:7] == 2'(m)) & queue_hit[m][i];
        bypass_match = bypass_match | hit;
        bypass_data = bypass_data | ({29{hit}} & queue_link[m][i]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (first_step) begin
      bypass_hit <= bypass_match;
      bypass_link <= bypass_data;
    end
  end

  // c1: read data returns, registered for the merge in c2
  logic [28:0] read_link;

  always_comb begin
    read_link = '0;
    for (int m = 0; m < 4; m++) begin
      read_link = read_link | ({29{refill_entry[8:7] == 2'(m)}} & macro_read[m][28:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (return_step) begin
      refill_next <= bypass_hit ? bypass_link[8:0] : read_link[8:0];
      refill_stamp <= bypass_hit ? bypass_link[28:9] : read_link[28:9];
    end
  end

endmodule
