module eqm_buffer (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  input  logic [1:0]        phase,
  input  logic [3:0][127:0] stream_word,
  input  logic [7:0][3:0]   bank_writer,
  input  logic [7:0]        bank_ready,
  input  logic [7:0][5:0]   bank_slot,
  input  logic [7:0]        read_bank,
  input  logic [5:0]        read_slot,
  output logic              read_valid,
  output logic              read_first,
  output logic [127:0]      read_word
);

  // c3 flag registered here, so that its load stays within the unit
  logic cell_end;

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_end <= 1'b0;
    end else begin
      cell_end <= phase == 2'd2;
    end
  end

  logic [7:0]        bank_enable;
  logic [7:0]        bank_write;
  logic [7:0][7:0]   bank_address;
  logic [7:0][127:0] bank_data;
  logic [7:0][127:0] bank_read;
  logic [7:0]        read_select;
  logic [7:0]        read_start;

  // channel registers of each bank, loaded with word 0 in c3
  for (genvar b = 0; b < 8; b++) begin : channel
    logic         write_now;
    logic [3:0]   writer;
    logic [3:0]   source;
    logic         load;
    logic         gated_clk;
    logic [127:0] incoming;
    logic [127:0] stored;

    assign write_now = |bank_writer[b];

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_enable[b] <= 1'b0;
        bank_write[b] <= 1'b0;
      end else if (cell_end) begin
        bank_enable[b] <= write_now | read_bank[b];
        bank_write[b] <= write_now;
      end
    end

    always_ff @(posedge clk) begin
      if (cell_end) begin
        bank_address[b] <= {write_now ? bank_slot[b] : read_slot, 2'd0};
        writer <= bank_writer[b];
      end else begin
        bank_address[b][1:0] <= bank_address[b][1:0] + 2'd1;
      end
    end

    // write data, gated per bank
    assign source = cell_end ? bank_writer[b] : writer;
    assign load = cell_end ? bank_ready[b] : bank_write[b];

    eqm_clock_gate u_gate (
      .clk         (clk),
      .enable      (load),
      .test_enable (scan_en),
      .gated_clk   (gated_clk)
    );

    always_comb begin
      incoming = '0;
      for (int s = 0; s < 4; s++) begin
        incoming = incoming | ({128{source[s]}} & stream_word[s]);
      end
    end

    always_ff @(posedge gated_clk) begin
      stored <= incoming;
    end

    assign bank_data[b] = stored;

    // read data is valid in the cycle after the access
    always_ff @(posedge clk) begin
      if (reset) begin
        read_select[b] <= 1'b0;
        read_start[b] <= 1'b0;
      end else begin
        read_select[b] <= bank_enable[b] & ~bank_write[b];
        read_start[b] <= bank_enable[b] & ~bank_write[b] & (bank_address[b][1:0] == 2'd0);
      end
    end
  end

  eqm_sram_bank u_bank_0 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[0]),
    .write      (bank_write[0]),
    .address    (bank_address[0]),
    .write_data (bank_data[0]),
    .read_data  (bank_read[0])
  );

  eqm_sram_bank u_bank_1 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[1]),
    .write      (bank_write[1]),
    .address    (bank_address[1]),
    .write_data (bank_data[1]),
    .read_data  (bank_read[1])
  );

  eqm_sram_bank u_bank_2 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[2]),
    .write      (bank_write[2]),
    .address    (bank_address[2]),
    .write_data (bank_data[2]),
    .read_data  (bank_read[2])
  );

  eqm_sram_bank u_bank_3 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[3]),
    .write      (bank_write[3]),
    .address    (bank_address[3]),
    .write_data (bank_data[3]),
    .read_data  (bank_read[3])
  );

  eqm_sram_bank u_bank_4 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[4]),
    .write      (bank_write[4]),
    .address    (bank_address[4]),
    .write_data (bank_data[4]),
    .read_data  (bank_read[4])
  );

  eqm_sram_bank u_bank_5 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[5]),
    .write      (bank_write[5]),
    .address    (bank_address[5]),
    .write_data (bank_data[5]),
    .read_data  (bank_read[5])
  );

  eqm_sram_bank u_bank_6 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[6]),
    .write      (bank_write[6]),
    .address    (bank_address[6]),
    .write_data (bank_data[6]),
    .read_data  (bank_read[6])
  );

  eqm_sram_bank u_bank_7 (
    .clk        (clk),
    .scan_en    (scan_en),
    .enable     (bank_enable[7]),
    .write      (bank_write[7]),
    .address    (bank_address[7]),
    .write_data (bank_data[7]),
    .read_data  (bank_read[7])
  );

  // read chain, one and-or term per channel, ored eastward
  logic [3:0][127:0] term;
  logic [3:0][127:0] chain;

  for (genvar c = 0; c < 4; c++) begin : pair
    assign term[c] = ({128{read_select[2*c]}} & bank_read[2*c]) | ({128{read_select[2*c+1]}} & bank_read[2*c+1]);

    if (c == 0) begin : west
      assign chain[c] = term[c];
    end else begin : east
      assign chain[c] = chain[c-1] | term[c];
    end
  end

  assign read_word = chain[3];
  assign read_valid = |read_select;
  assign read_first = |read_start;

endmodule
