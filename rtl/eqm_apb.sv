module eqm_apb #(
  parameter int NFLOWS = 24
) (
  input  logic        clk,
  input  logic        pclk,
  input  logic        core_reset,
  input  logic        apb_reset,
  input  logic        crossing_reset_apb,
  input  logic        crossing_block_apb,
  input  logic        crossing_reset_core,
  input  logic        scan_en,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:2] apb_paddr,
  input  logic [15:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  input  logic [1:0]  phase,
  input  logic [3:0]  accept_event,
  input  logic [3:0]  index_event,
  input  logic [3:0]  limit_event,
  input  logic [3:0]  bank_event,
  input  logic [3:0]  short_event,
  input  logic [3:0]  credit_event,
  input  logic        sent_event,
  input  logic [19:0] now,
  output logic        config_write,
  output logic [5:0]  config_flow,
  output logic        config_limit,
  output logic [15:0] config_data,
  output logic [5:0]  read_flow,
  input  logic [15:0] read_rate,
  input  logic [9:0]  read_limit,
  input  logic [15:0] read_drops,
  input  logic [9:0]  read_count
);

  // input flops at the pins
  logic        select_in;
  logic        enable_in;
  logic        write_in;
  logic [11:2] address_in;
  logic [15:0] data_in;

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      select_in <= 1'b0;
      enable_in <= 1'b0;
    end else begin
      select_in <= apb_psel;
      enable_in <= apb_penable;
    end
  end

  always_ff @(posedge pclk) begin
    write_in <= apb_pwrite;
    address_in <= apb_paddr;
    data_in <= apb_pwdata;
  end

  // transfer control on pclk
  logic        waiting;
  logic        responded;
  logic        request_toggle;
  logic        acknowledge_toggle;
  logic        acknowledge_seen;
  logic        response_error;
  logic [31:0] response_data;
  logic        request_seen;
  logic        start;
  logic        finish_normal;

  eqm_sync u_sync_acknowledge (
    .clk      (pclk),
    .data_in  (acknowledge_toggle),
    .data_out (acknowledge_seen)
  );

  // the registered pins still show the ending access while apb_pready is high and in the cycle after
  assign request_seen = select_in & ~apb_pready & ~(enable_in & responded);
  assign start = ~waiting & request_seen & ~crossing_block_apb;
  assign finish_normal = waiting & (acknowledge_seen == request_toggle);

  always_ff @(posedge pclk) begin
    if (apb_reset) begin
      waiting <= 1'b0;
      responded <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      waiting <= start | (waiting & ~finish_normal);
      responded <= apb_pready;
      apb_pready <= finish_normal;
      apb_pslverr <= finish_normal & response_error;
    end
  end

  // request toggle
  always_ff @(posedge pclk) begin
    if (crossing_reset_apb) begin
      request_toggle <= 1'b0;
    end else if (start) begin
      request_toggle <= ~request_toggle;
    end
  end

  // held request
  logic [11:2] request_address;
  logic [15:0] request_data;
  logic        request_write;
  logic        request_clk;

  eqm_clock_gate u_gate_request (
    .clk         (pclk),
    .enable      (start),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_address <= address_in;
    request_data <= data_in;
    request_write <= write_in;
  end

  // read data, zero with an error
  logic respond;
  logic prdata_clk;

  assign respond = apb_reset | finish_normal;

  eqm_clock_gate u_gate_prdata (
    .clk         (pclk),
    .enable      (respond),
    .test_enable (scan_en),
    .gated_clk   (prdata_clk)
  );

  always_ff @(posedge prdata_clk) begin
    if (apb_reset | response_error) begin
      apb_prdata <= '0;
    end else begin
      apb_prdata <= response_data;
    end
  end

  // request seen by the core
  logic request_synced;

  eqm_sync u_sync_request (
    .clk      (clk),
    .data_in  (request_toggle),
    .data_out (request_synced)
  );

  // core side steps: capture, decode, execute
  // the core end answers while the core is in reset, so the error follows the core reset exactly
  logic        cell_end;
  logic        busy;
  logic        decoded;
  logic        capture;
  logic        finish;
  logic [11:2] held_address;
  logic [15:0] held_data;
  logic        held_write;
  logic        held_clk;

  assign cell_end = phase == 2'd3;
  assign capture = ~busy & (request_synced != acknowledge_toggle);

  eqm_clock_gate u_gate_held (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_address <= request_address;
    held_data <= request_data;
    held_write <= request_write;
  end

  // address decode
  logic [7:0] flow_offset;
  logic       global_hit;
  logic       flow_hit;
  logic       writable;

  assign flow_offset = held_address[11:4] - 8'd16;
  assign global_hit = held_address[11:6] == 6'd0 & held_address[5:2] < 4'd11;
  assign flow_hit = held_address[11:4] >= 8'd16 & flow_offset < 8'(NFLOWS);
  assign writable = flow_hit & ~held_address[3];

  logic       access_error;
  logic       access_write;
  logic       access_flow;
  logic [3:0] access_field;

  always_ff @(posedge clk) begin
    if (crossing_reset_core) begin
      busy <= 1'b0;
      decoded <= 1'b0;
    end else begin
      busy <= capture | (busy & ~finish);
      decoded <= busy & ~finish & ~core_reset;
    end
  end

  always_ff @(posedge clk) begin
    if (busy & ~decoded) begin
      access_error <= ~(global_hit | flow_hit) | (held_write & ~writable);
      access_write <= held_write;
      access_flow <= flow_hit;
      access_field <= held_address[5:2];
      read_flow <= flow_offset[5:0];
    end
  end

  // writes wait for the end of a cell time
  assign finish = busy & (core_reset | (decoded & (access_error | ~access_write | cell_end)));
  assign config_write = decoded & ~core_reset & ~access_error & access_write & cell_end;
  assign config_flow = read_flow;
  assign config_limit = access_field[0];
  assign config_data = held_data;

  // counters
  logic [31:0] enqueued;
  logic [31:0] sent;
  logic [31:0] drop_index;
  logic [31:0] drop_limit;
  logic [31:0] drop_bank;
  logic [31:0] drop_short;
  logic [31:0] drop_credit;
  logic [9:0]  cells;

  function automatic logic [2:0] ones(input logic [3:0] events);
    return 3'(events[0]) + 3'(events[1]) + 3'(events[2]) + 3'(events[3]);
  endfunction

  // accept events come two cycles after their commit, so the dequeue is delayed to match
  logic [1:0] sent_delay;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      sent_delay <= '0;
    end else begin
      sent_delay <= {sent_delay[0], sent_event};
    end
  end

  always_ff @(posedge clk) begin
    if (core_reset) begin
      enqueued <= '0;
      sent <= '0;
      drop_index <= '0;
      drop_limit <= '0;
      drop_bank <= '0;
      drop_short <= '0;
      drop_credit <= '0;
      cells <= '0;
    end else begin
      enqueued <= enqueued + 32'(ones(accept_event));
      sent <= sent + 32'(sent_event);
      drop_index <= drop_index + 32'(ones(index_event));
      drop_limit <= drop_limit + 32'(ones(limit_event));
      drop_bank <= drop_bank + 32'(ones(bank_event));
      drop_short <= drop_short + 32'(ones(short_event));
      drop_credit <= drop_credit + 32'(ones(credit_event));
      cells <= cells + 10'(ones(accept_event)) - 10'(sent_delay[1]);
    end
  end

  // snapshot of the addressed register
  logic [31:0] global_value;
  logic [31:0] flow_value;

  always_comb begin
    case (access_field)
      4'd0: global_value = 32'h0045514D;
      4'd1: global_value = 32'(NFLOWS);
      4'd2: global_value = 32'(now);
      4'd3: global_value = 32'(cells);
      4'd4: global_value = enqueued;
      4'd5: global_value = sent;
      4'd6: global_value = drop_index;
      4'd7: global_value = drop_limit;
      4'd8: global_value = drop_bank;
      4'd9: global_value = drop_short;
      default: global_value = drop_credit;
    endcase
  end

  always_comb begin
    case (access_field[1:0])
      2'd0: flow_value = 32'(read_rate);
      2'd1: flow_value = 32'(read_limit);
      2'd2: flow_value = 32'(read_drops);
      default: flow_value = 32'(read_count);
    endcase
  end

  logic response_clk;

  eqm_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (finish),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    response_error <= core_reset | access_error;
    response_data <= access_flow ? flow_value : global_value;
  end

  // acknowledge last, after the response is held
  always_ff @(posedge clk) begin
    if (crossing_reset_core) begin
      acknowledge_toggle <= 1'b0;
    end else if (finish) begin
      acknowledge_toggle <= ~acknowledge_toggle;
    end
  end

endmodule
