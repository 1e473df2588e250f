module eqm_alloc (
  input  logic            clk,
  input  logic            reset,
  input  logic [1:0]      phase,
  input  logic [3:0]      passed,
  input  logic [3:0][3:0] rank,
  input  logic            dequeue,
  input  logic [5:0]      read_slot,
  input  logic [7:0]      read_select,
  output logic [3:0]      accepted,
  output logic [3:0][8:0] address,
  output logic [7:0][3:0] bank_writer,
  output logic [7:0]      bank_ready,
  output logic [7:0][5:0] bank_slot,
  output logic [7:0]      read_bank
);

  // phase steps registered here, so that their load stays within the unit
  logic scan_step;
  logic pick_step;
  logic commit_step;

  always_ff @(posedge clk) begin
    if (reset) begin
      scan_step <= 1'b1;
      pick_step <= 1'b0;
      commit_step <= 1'b0;
    end else begin
      scan_step <= phase == 2'd3;
      pick_step <= phase == 2'd0;
      commit_step <= phase == 2'd2;
    end
  end

  // free-cell bitmaps, one bit per slot
  logic [7:0][63:0] free;

  // lowest set bit of eight, then of eight groups of eight
  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] result;
    result = '0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        result = 3'(i);
      end
    end
    return result;
  endfunction

  function automatic logic [5:0] lowest_of_64(input logic [63:0] bits);
    logic [7:0]      group_any;
    logic [7:0][2:0] group_lowest;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |bits[8*g +: 8];
      group_lowest[g] = lowest_of_eight(bits[8*g +: 8]);
    end
    group = lowest_of_eight(group_any);
    return {group, group_lowest[group]};
  endfunction

  // c0: lowest free slot of each bank
  logic [7:0] has_free;

  for (genvar b = 0; b < 8; b++) begin : scan
    logic [5:0] lowest;

    assign lowest = lowest_of_64(free[b]);

    always_ff @(posedge clk) begin
      if (reset) begin
        has_free[b] <= 1'b0;
      end else if (scan_step) begin
        has_free[b] <= |free[b];
      end
    end

    always_ff @(posedge clk) begin
      if (scan_step) begin
        bank_slot[b] <= lowest;
      end
    end
  end

  assign bank_ready = has_free;

  // c1: the first four picks for each read bank, variant 8 for no read
  logic [8:0][3:0]      pick_exists;
  logic [8:0][3:0][8:0] pick_address;

  for (genvar v = 0; v < 9; v++) begin : variant
    logic [7:0]      usable;
    logic [3:0]      exists;
    logic [3:0][8:0] choice;
    logic [3:0]      held_exists;
    logic [3:0][8:0] held_choice;

    assign usable = has_free & ~(8'b00000001 << v);

    // banks are taken in the order 0, 2, 4, 6, 1, 3, 5, 7, so that the cells of one cell time,
    // and the link writes that later follow them, spread over the four descriptor macros
    always_comb begin
      logic [2:0] below;
      logic [2:0] bank;
      exists = '0;
      choice = '0;
      below = '0;
      for (int k = 0; k < 8; k++) begin
        bank = {k[1:0], k[2]};
        for (int i = 0; i < 4; i++) begin
          if (usable[bank] & (below == 3'(i))) begin
            exists[i] = 1'b1;
            choice[i] = {bank, bank_slot[bank]};
          end
        end
        below = below + 3'(usable[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        held_exists <= '0;
      end else if (pick_step) begin
        held_exists <= exists;
      end
    end

    always_ff @(posedge clk) begin
      if (pick_step) begin
        held_choice <= choice;
      end
    end

    assign pick_exists[v] = held_exists;
    assign pick_address[v] = held_choice;
  end

  // c3: the read bank selects a variant, each stream's rank selects a pick
  logic [8:0] variant_select;

  assign variant_select = {~dequeue, {8{dequeue}} & read_select};

  assign read_bank = variant_select[7:0];

  logic [3:0]      chosen_exists;
  logic [3:0][8:0] chosen_address;

  always_comb begin
    chosen_exists = '0;
    chosen_address = '0;
    for (int v = 0; v < 9; v++) begin
      chosen_exists = chosen_exists | ({4{variant_select[v]}} & pick_exists[v]);
      chosen_address = chosen_address | ({36{variant_select[v]}} & pick_address[v]);
    end
  end

  for (genvar s = 0; s < 4; s++) begin : stream
    logic room;

    always_comb begin
      room = 1'b0;
      address[s] = '0;
      for (int i = 0; i < 4; i++) begin
        room = room | (rank[s][i] & chosen_exists[i]);
        address[s] = address[s] | ({9{rank[s][i]}} & chosen_address[i]);
      end
    end

    assign accepted[s] = passed[s] & room;
  end

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 4; s++) begin
        bank_writer[b][s] = accepted[s] & (address[s][8:6] == 3'(b));
      end
    end
  end

  // c3: the written slot is taken, the read cell is freed
  always_ff @(posedge clk) begin
    if (reset) begin
      free <= '1;
    end else if (commit_step) begin
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < 64; i++) begin
          if ((|bank_writer[b]) & (bank_slot[b] == 6'(i))) begin
            free[b][i] <= 1'b0;
          end else if (read_bank[b] & (read_slot == 6'(i))) begin
            free[b][i] <= 1'b1;
          end
        end
      end
    end
  end

endmodule
