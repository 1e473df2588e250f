module eqm_desc (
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
  output logic [3:0]       queue_left,
  output logic [8:0]       refill_next,
  output logic [19:0]      refill_stamp
);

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

  logic [3:0]            macro_enable;
  logic [3:0]            macro_write;
  logic [3:0][6:0]       macro_address;
  logic [3:0][63:0]      macro_data;
  logic [3:0][63:0]      macro_read;
  logic [3:0][2:0]       queue_level;
  logic [3:0][3:0]       queue_hit;
  logic [3:0][3:0][28:0] queue_link;

  // one link-write queue in front of each macro, oldest entry first
  for (genvar m = 0; m < 4; m++) begin : queue
    logic [2:0]      level;
    link_t [3:0]     item;
    logic            refill_slot;
    logic            write_slot;
    logic [2:0]      remaining;
    logic [3:0]      push;
    logic [3:0][2:0] position;

    assign refill_slot = first_step & refill_valid & (refill_entry[8:7] == 2'(m));
    assign write_slot = (level != 3'd0) & ~refill_slot;

    assign macro_enable[m] = write_slot | refill_slot;
    assign macro_write[m] = write_slot;
    assign macro_address[m] = refill_slot ? refill_entry[6:0] : item[0].entry;
    assign macro_data[m] = {35'd0, item[0].stamp, item[0].next};

    // pushes of a c3 follow that c3's own slot, in port order
    assign remaining = level - 3'(write_slot);

    always_comb begin
      logic [2:0] offset;
      offset = '0;
      for (int s = 0; s < 4; s++) begin
        push[s] = commit_step & link_valid[s] & (link_entry[s][8:7] == 2'(m));
        position[s] = remaining + offset;
        offset = offset + 3'(push[s]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        level <= 3'd0;
      end else begin
        level <= position[3] + 3'(push[3]);
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 4; i++) begin
        if (write_slot & (i < 3)) begin
          item[i] <= item[i + 1];
        end
        for (int s = 0; s < 4; s++) begin
          if (push[s] & (position[s] == 3'(i))) begin
            item[i] <= '{entry: link_entry[s][6:0], stamp: link_stamp[s], next: link_next[s]};
          end
        end
      end
    end

    // bypass compare on the queue as it stands in c0
    always_comb begin
      for (int i = 0; i < 4; i++) begin
        queue_hit[m][i] = (3'(i) < level) & (item[i].entry == refill_entry[6:0]);
        queue_link[m][i] = {item[i].stamp, item[i].next};
      end
    end

    assign queue_level[m] = level;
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

  // level left after the c3 slot, known in c0, at most one and only in the refill macro
  always_ff @(posedge clk) begin
    if (reset) begin
      queue_left <= '0;
    end else if (first_step) begin
      for (int m = 0; m < 4; m++) begin
        queue_left[m] <= refill_valid & (refill_entry[8:7] == 2'(m)) & (queue_level[m] == 3'd4);
      end
    end
  end

  // c0: queued data wins over the macro
  logic        bypass_hit;
  logic [28:0] bypass_link;

  always_ff @(posedge clk) begin
    if (first_step) begin
      bypass_hit <= 1'b0;
      bypass_link <= '0;
      for (int m = 0; m < 4; m++) begin
        for (int i = 0; i < 4; i++) begin
          if (refill_entry[8:7] == 2'(m) & queue_hit[m][i]) begin
            bypass_hit <= 1'b1;
            bypass_link <= queue_link[m][i];
          end
        end
      end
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
