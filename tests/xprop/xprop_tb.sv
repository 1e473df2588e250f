`timescale 1ns/1ps

module xprop_tb;

  localparam real CLK_PERIOD = 1.0;
  localparam real PCLK_PERIOD = 10.0;
  localparam int SETTLE = 4;
  localparam int CELLS_PER_STREAM = 6;
  localparam int REPORTED = 10;
  localparam real TIME_LIMIT = 20000.0;

  // The core end of the APB crossing is cleared only by the APB reset, which
  // reaches it about four pclk cycles after presetn falls. Until then its
  // handshake is unknown in four states, although a real one settles during
  // the core reset, so the first core reset is held past that point.
  localparam int CORE_RESET = 60;
  localparam int APB_RESET = 4;

  // no initial values anywhere in the block, so it starts from X
  logic clk = 1'b1;
  logic pclk = 1'b1;
  logic rst_n = 1'b0;
  logic presetn = 1'b0;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(PCLK_PERIOD / 2) pclk = ~pclk;

  logic [3:0] xb_valid = '0;
  logic [3:0] xb_soc = '0;
  logic [511:0] xb_data = '0;
  logic eg_ready = 1'b1;
  logic apb_psel = 1'b0;
  logic apb_penable = 1'b0;
  logic apb_pwrite = 1'b0;
  logic [11:0] apb_paddr = '0;
  logic [31:0] apb_pwdata = '0;

  wire [3:0] xb_credit;
  wire eg_valid, eg_soc;
  wire [127:0] eg_data;
  wire [31:0] apb_prdata;
  wire apb_pready, apb_pslverr;
  wire [15:0] scan_out;

  eqm dut (
    .clk(clk),
    .pclk(pclk),
    .rst_n(rst_n),
    .presetn(presetn),
    .xb_valid(xb_valid),
    .xb_soc(xb_soc),
    .xb_data(xb_data),
    .xb_credit(xb_credit),
    .eg_valid(eg_valid),
    .eg_soc(eg_soc),
    .eg_data(eg_data),
    .eg_ready(eg_ready),
    .apb_psel(apb_psel),
    .apb_penable(apb_penable),
    .apb_pwrite(apb_pwrite),
    .apb_paddr(apb_paddr),
    .apb_pwdata(apb_pwdata),
    .apb_prdata(apb_prdata),
    .apb_pready(apb_pready),
    .apb_pslverr(apb_pslverr),
    .test_mode(1'b0),
    .scan_en(1'b0),
    .scan_in(16'b0),
    .scan_out(scan_out)
  );

  // Outputs are checked for X and Z from SETTLE cycles after the first
  // release of their domain's reset to the end, through the later resets;
  // scan_out must be 0 there, since test_mode is held at 0. While a reset is
  // held, the outputs that the interface sets to 0 are checked for 0 from
  // SETTLE cycles after it is asserted.
  int core_cycle;
  int apb_cycle;
  int core_released = -1;
  int apb_released = -1;
  int core_asserted;
  int apb_asserted;
  int core_checked;
  int apb_checked;
  // a miss is one output, or group of outputs, unknown or wrong in one checked cycle
  int errors;
  int misses [string];
  string miss_clock [string];
  string missed [$];

  function automatic void wrong(input string what, input string clock, input int cycle, input string value);
    errors++;
    if (!misses.exists(what)) begin
      misses[what] = 0;
      miss_clock[what] = clock;
      missed.push_back(what);
    end
    misses[what]++;
    if (errors <= REPORTED)
      $display("%s is %s in %s cycle %0d", what, value, clock, cycle);
  endfunction

  function automatic string miss_summary();
    string text;
    text = $sformatf("%0d misses (an output unknown or wrong in a checked cycle)", errors);
    foreach (missed[index])
      text = {text, index == 0 ? ": " : "; ", $sformatf("%s in %0d %s cycle%s", missed[index], misses[missed[index]],
                                                      miss_clock[missed[index]], misses[missed[index]] == 1 ? "" : "s")};
    return text;
  endfunction

  always @(negedge clk) begin
    core_cycle++;
    if (core_released < 0 && rst_n === 1'b1) core_released = core_cycle;
    if (core_released >= 0 && core_cycle >= core_released + SETTLE) begin
      core_checked++;
      if ($isunknown(xb_credit)) wrong("xb_credit", "clk", core_cycle, $sformatf("%b", xb_credit));
      if ($isunknown(eg_valid)) wrong("eg_valid", "clk", core_cycle, $sformatf("%b", eg_valid));
      if ($isunknown(eg_soc)) wrong("eg_soc", "clk", core_cycle, $sformatf("%b", eg_soc));
      if (scan_out !== '0) wrong("scan_out", "clk", core_cycle, $sformatf("%b", scan_out));
      if (eg_valid === 1'b1 && $isunknown(eg_data)) wrong("eg_data", "clk", core_cycle, $sformatf("%h", eg_data));
    end
    if (rst_n === 1'b0 && core_cycle > core_asserted + SETTLE && {xb_credit, eg_valid} !== '0)
      wrong("xb_credit, eg_valid in reset", "clk", core_cycle, $sformatf("%b, %b", xb_credit, eg_valid));
  end

  always @(negedge pclk) begin
    apb_cycle++;
    if (apb_released < 0 && presetn === 1'b1) apb_released = apb_cycle;
    if (apb_released >= 0 && apb_cycle >= apb_released + SETTLE) begin
      apb_checked++;
      if ($isunknown(apb_pready)) wrong("apb_pready", "pclk", apb_cycle, $sformatf("%b", apb_pready));
      if ($isunknown(apb_pslverr)) wrong("apb_pslverr", "pclk", apb_cycle, $sformatf("%b", apb_pslverr));
      if (apb_pready === 1'b1 && $isunknown(apb_prdata))
        wrong("apb_prdata", "pclk", apb_cycle, $sformatf("%h", apb_prdata));
    end
    if (presetn === 1'b0 && apb_cycle > apb_asserted + SETTLE && {apb_pready, apb_pslverr, apb_prdata} !== '0)
      wrong("apb_pready, apb_pslverr, apb_prdata in reset", "pclk", apb_cycle,
            $sformatf("%b, %b, %h", apb_pready, apb_pslverr, apb_prdata));
  end

  // resets alone in mid-traffic
  task automatic core_reset(input int cycles);
    @(negedge clk);
    rst_n = 1'b0;
    core_asserted = core_cycle;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic apb_reset(input int cycles);
    @(negedge pclk);
    presetn = 1'b0;
    apb_asserted = apb_cycle;
    repeat (cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // credits held by the crossbar side, which clears them while rst_n is low
  int credits [4];
  int sent [4];

  always @(negedge clk) begin
    for (int stream = 0; stream < 4; stream++) begin
      if (rst_n === 1'b0) credits[stream] = 0;
      else if (xb_credit[stream] === 1'b1) credits[stream]++;
    end
  end

  task automatic send_cell(input int stream, input int flow);
    do @(negedge clk); while (credits[stream] == 0 || rst_n !== 1'b1);
    credits[stream]--;
    for (int word = 0; word < 4; word++) begin
      xb_valid[stream] = 1'b1;
      xb_soc[stream] = word == 0;
      xb_data[128 * stream +: 128] = {stream[7:0], flow[7:0], word[7:0], sent[stream][7:0], 96'h0};
      if (word == 0) xb_data[128 * stream +: 6] = flow[5:0];
      @(negedge clk);
    end
    xb_valid[stream] = 1'b0;
    xb_soc[stream] = 1'b0;
    sent[stream]++;
  endtask

  // flows 24 and 25 are above NFLOWS and dropped by index
  task automatic traffic(input int cells);
    for (int stream = 0; stream < 4; stream++) begin
      automatic int index = stream;
      fork
        for (int number = 0; number < cells; number++) begin
          send_cell(index, (5 * index + 3 * number) % 26);
          repeat (number % 3) @(negedge clk);
        end
      join_none
    end
    wait fork;
  endtask

  // apb transfers, driven on the falling edge
  int reads;
  int failed;
  int dropped;

  task automatic apb_transfer(input bit write, input int address, input int data);
    @(negedge pclk);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = write;
    apb_paddr = address[11:0];
    apb_pwdata = data;
    @(negedge pclk);
    apb_penable = 1'b1;
    for (int waited = 0; waited < 200 && apb_pready !== 1'b1 && presetn === 1'b1; waited++) @(negedge pclk);

    // the bus master is reset with the APB side and drops the transfer
    if (presetn !== 1'b1) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      dropped++;
      return;
    end
    if (apb_pready !== 1'b1) wrong("apb_pready after 200 cycles", "pclk", apb_cycle, $sformatf("%b", apb_pready));
    reads += !write;
    failed += apb_pslverr === 1'b1;
    @(negedge pclk);
    apb_psel = 1'b0;
    apb_penable = 1'b0;
  endtask

  // ID, RATE of flow 1, LIMIT of flow 2, an unused address, CELLS, ENQUEUED
  task automatic apb_accesses;
    apb_transfer(1'b0, 12'h000, 0);
    apb_transfer(1'b1, 12'h110, 32'h40);
    apb_transfer(1'b0, 12'h124, 0);
    apb_transfer(1'b0, 12'hffc, 0);
    apb_transfer(1'b0, 12'h00c, 0);
    apb_transfer(1'b0, 12'h010, 0);
  endtask

  // the egress holds back now and then
  bit [7:0] lfsr = 8'h5a;
  int words_out;

  always @(negedge clk) begin
    lfsr = {lfsr[6:0], lfsr[7] ^ lfsr[5] ^ lfsr[4] ^ lfsr[3]};
    eg_ready = lfsr[2:0] != 3'b000;
  end

  always @(posedge clk) if (eg_valid === 1'b1 && eg_ready === 1'b1) words_out++;

  initial begin
    #(TIME_LIMIT);
    $error("no end after %0.0f ns, %s so far", TIME_LIMIT, miss_summary());
    $finish;
  end

  initial begin
    // both resets from the start, the core released first
    repeat (CORE_RESET) @(negedge clk);
    rst_n = 1'b1;
    repeat (APB_RESET) @(negedge pclk);
    presetn = 1'b1;

    fork
      traffic(CELLS_PER_STREAM);
      apb_accesses();
    join

    fork
      traffic(2);
      apb_transfer(1'b0, 12'h008, 0);
      begin
        repeat (20) @(negedge clk);
        core_reset(10);
      end
    join

    fork
      traffic(2);
      apb_transfer(1'b0, 12'h014, 0);
      begin
        repeat (2) @(negedge pclk);
        apb_reset(3);
      end
    join

    apb_accesses();
    repeat (200) @(negedge clk);

    // results
    $display("core: reset released in clk cycle %0d, %0d cycles checked, %0d cells sent, %0d words out",
             core_released, core_checked, sent.sum(), words_out);
    $display("apb: reset released in pclk cycle %0d, %0d cycles checked, %0d reads, %0d errors, %0d dropped by reset",
             apb_released, apb_checked, reads, failed, dropped);
    if (errors != 0) begin
      $error("%s", miss_summary());
      $finish;
    end
    if (words_out == 0 || reads == 0) begin
      $error("no traffic reached the outputs");
      $finish;
    end
    $display("XPROP PASS");
    $finish;
  end

endmodule
