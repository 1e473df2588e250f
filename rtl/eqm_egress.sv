module eqm_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         dequeue,
  input  logic         read_valid,
  input  logic         read_first,
  input  logic [127:0] read_word,
  output logic         room,
  output logic         eg_valid,
  output logic         eg_soc,
  output logic [127:0] eg_data,
  input  logic         eg_ready
);

  // read data registered at the end of the chain
  logic         capture_valid;
  logic         capture_soc;
  logic [127:0] capture_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      capture_valid <= 1'b0;
      capture_soc <= 1'b0;
    end else begin
      capture_valid <= read_valid;
      capture_soc <= read_first;
    end
  end

  always_ff @(posedge clk) begin
    capture_data <= read_word;
  end

  // fifo of two cells
  logic [2:0]        fifo_write;
  logic [2:0]        fifo_read;
  logic [3:0]        fifo_count;
  logic [7:0]        fifo_soc;
  logic [7:0][127:0] fifo_data;
  logic              slice_ready;
  logic              fifo_empty;
  logic              offer_valid;
  logic              offer_soc;
  logic [127:0]      offer_data;
  logic              push;
  logic              pop;

  assign fifo_empty = fifo_count == 4'd0;
  assign offer_valid = ~fifo_empty | capture_valid;
  assign offer_soc = fifo_empty ? capture_soc : fifo_soc[fifo_read];
  assign offer_data = fifo_empty ? capture_data : fifo_data[fifo_read];
  assign pop = ~fifo_empty & slice_ready;
  assign push = capture_valid & ~(fifo_empty & slice_ready);

  always_ff @(posedge clk) begin
    if (reset) begin
      fifo_write <= 3'd0;
      fifo_read <= 3'd0;
      fifo_count <= 4'd0;
    end else begin
      if (push) begin
        fifo_write <= fifo_write + 3'd1;
      end
      if (pop) begin
        fifo_read <= fifo_read + 3'd1;
      end
      fifo_count <= fifo_count + 4'(push) - 4'(pop);
    end
  end

  for (genvar e = 0; e < 8; e++) begin : entry
    logic         load;
    logic         gated_clk;
    logic         stored_soc;
    logic [127:0] stored_data;

    assign load = push & (fifo_write == 3'(e));

    eqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      stored_soc <= capture_soc;
      stored_data <= capture_data;
    end

    assign fifo_soc[e] = stored_soc;
    assign fifo_data[e] = stored_data;
  end

  // words owed to the link: read chain, fifo and output slice
  // a cell fits when at most six are owed, since the slice and the fifo hold ten
  logic [3:0] owed;
  logic [3:0] owed_next;
  logic       leave;

  assign leave = eg_valid & eg_ready;
  assign owed_next = owed + (dequeue ? 4'd4 : 4'd0) - 4'(leave);

  always_ff @(posedge clk) begin
    if (reset) begin
      owed <= 4'd0;
      room <= 1'b0;
    end else begin
      owed <= owed_next;
      room <= owed_next < 4'd7;
    end
  end

  // two-entry output slice, the only load of eg_ready
  logic         skid_valid;
  logic         skid_soc;
  logic [127:0] skid_data;
  logic         move;
  logic         take;

  assign slice_ready = ~skid_valid;
  assign take = offer_valid & slice_ready;
  assign move = ~eg_valid | eg_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      eg_valid <= 1'b0;
      eg_soc <= 1'b0;
      skid_valid <= 1'b0;
    end else if (move) begin
      eg_valid <= skid_valid | take;
      eg_soc <= skid_valid ? skid_soc : offer_soc;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // the skid register loads whenever it is empty, so eg_ready reaches only the output enable
  always_ff @(posedge clk) begin
    if (move) begin
      eg_data <= skid_valid ? skid_data : offer_data;
    end
  end

  always_ff @(posedge clk) begin
    if (slice_ready) begin
      skid_soc <= offer_soc;
      skid_data <= offer_data;
    end
  end

endmodule
