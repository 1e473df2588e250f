module eqm #(
  parameter int NFLOWS = 24
) (
  input  logic         clk,
  input  logic         pclk,
  input  logic         rst_n,
  input  logic         presetn,
  input  logic [3:0]   xb_valid,
  input  logic [3:0]   xb_soc,
  input  logic [511:0] xb_data,
  output logic [3:0]   xb_credit,
  output logic         eg_valid,
  output logic         eg_soc,
  output logic [127:0] eg_data,
  input  logic         eg_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  // the register map ignores address bits 1:0 and write data bits 31:16
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  // chains are stitched by the layout flow
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  // resets
  logic core_reset;
  logic apb_reset;
  logic crossing_reset_apb;
  logic crossing_block_apb;
  logic crossing_reset_core;

  eqm_reset u_reset (
    .clk                 (clk),
    .pclk                (pclk),
    .rst_n               (rst_n),
    .presetn             (presetn),
    .test_mode           (test_mode),
    .core_reset          (core_reset),
    .apb_reset           (apb_reset),
    .crossing_reset_apb  (crossing_reset_apb),
    .crossing_block_apb  (crossing_block_apb),
    .crossing_reset_core (crossing_reset_core)
  );

  // cell-time phase, c0 first after reset
  logic [1:0] phase;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // initial credits wait 64 cycles after the core reset, for the crossbar's own reset to end
  logic [6:0] release_count;
  logic       credit_release;

  always_ff @(posedge clk) begin
    if (core_reset) begin
      release_count <= '0;
    end else if (~credit_release) begin
      release_count <= release_count + 7'd1;
    end
  end

  assign credit_release = release_count[6];

  // ingress
  logic [3:0]             candidate_present;
  logic [3:0][5:0]        candidate_flow;
  logic [3:0][NFLOWS-1:0] candidate_select;
  logic [3:0]             candidate_complete;
  logic [3:0][127:0]      stream_word;
  logic [3:0]             short_event;
  logic [3:0]             credit_event;

  eqm_ingress #(
    .NFLOWS (NFLOWS)
  ) u_ingress_0 (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .phase              (phase),
    .xb_valid           (xb_valid[0]),
    .xb_soc             (xb_soc[0]),
    .xb_data            (xb_data[127:0]),
    .xb_credit          (xb_credit[0]),
    .credit_release     (credit_release),
    .candidate_present  (candidate_present[0]),
    .candidate_flow     (candidate_flow[0]),
    .candidate_select   (candidate_select[0]),
    .candidate_complete (candidate_complete[0]),
    .write_word         (stream_word[0]),
    .short_drop         (short_event[0]),
    .credit_drop        (credit_event[0])
  );

  eqm_ingress #(
    .NFLOWS (NFLOWS)
  ) u_ingress_1 (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .phase              (phase),
    .xb_valid           (xb_valid[1]),
    .xb_soc             (xb_soc[1]),
    .xb_data            (xb_data[255:128]),
    .xb_credit          (xb_credit[1]),
    .credit_release     (credit_release),
    .candidate_present  (candidate_present[1]),
    .candidate_flow     (candidate_flow[1]),
    .candidate_select   (candidate_select[1]),
    .candidate_complete (candidate_complete[1]),
    .write_word         (stream_word[1]),
    .short_drop         (short_event[1]),
    .credit_drop        (credit_event[1])
  );

  eqm_ingress #(
    .NFLOWS (NFLOWS)
  ) u_ingress_2 (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .phase              (phase),
    .xb_valid           (xb_valid[2]),
    .xb_soc             (xb_soc[2]),
    .xb_data            (xb_data[383:256]),
    .xb_credit          (xb_credit[2]),
    .credit_release     (credit_release),
    .candidate_present  (candidate_present[2]),
    .candidate_flow     (candidate_flow[2]),
    .candidate_select   (candidate_select[2]),
    .candidate_complete (candidate_complete[2]),
    .write_word         (stream_word[2]),
    .short_drop         (short_event[2]),
    .credit_drop        (credit_event[2])
  );

  eqm_ingress #(
    .NFLOWS (NFLOWS)
  ) u_ingress_3 (
    .clk                (clk),
    .reset              (core_reset),
    .scan_en            (scan_en),
    .phase              (phase),
    .xb_valid           (xb_valid[3]),
    .xb_soc             (xb_soc[3]),
    .xb_data            (xb_data[511:384]),
    .xb_credit          (xb_credit[3]),
    .credit_release     (credit_release),
    .candidate_present  (candidate_present[3]),
    .candidate_flow     (candidate_flow[3]),
    .candidate_select   (candidate_select[3]),
    .candidate_complete (candidate_complete[3]),
    .write_word         (stream_word[3]),
    .short_drop         (short_event[3]),
    .credit_drop        (credit_event[3])
  );

  // flow state outputs
  logic [NFLOWS-1:0]       flow_valid;
  logic [NFLOWS-1:0][19:0] flow_stamp;
  logic [NFLOWS-1:0][8:0]  flow_head;
  logic [NFLOWS-1:0][19:0] flow_last;
  logic [NFLOWS-1:0][15:0] flow_rate;
  logic [NFLOWS-1:0][9:0]  flow_count;
  logic [NFLOWS-1:0][9:0]  flow_limit;

  // scheduler
  logic              occupied;
  logic              winner_valid;
  logic [NFLOWS-1:0] winner_select;
  logic [5:0]        winner_flow;
  logic [5:0]        winner_slot;
  logic [7:0]        winner_bank;
  logic [19:4]       winner_stamp;
  logic              egress_room;
  logic              dequeue;

  eqm_sched #(
    .NFLOWS (NFLOWS)
  ) u_sched (
    .clk           (clk),
    .reset         (core_reset),
    .phase         (phase),
    .flow_valid    (flow_valid),
    .flow_stamp    (flow_stamp),
    .flow_head     (flow_head),
    .occupied      (occupied),
    .winner_valid  (winner_valid),
    .winner_select (winner_select),
    .winner_flow   (winner_flow),
    .winner_stamp  (winner_stamp),
    .winner_slot   (winner_slot),
    .winner_bank   (winner_bank)
  );

  assign dequeue = (phase == 2'd3) & winner_valid & egress_room;

  // stamping and commit decisions
  logic [19:0]      now;
  logic [3:0]       candidate_valid;
  logic [3:0][3:0]  same_flow;
  logic [3:0][3:0]  position;
  logic [3:0]       passed;
  logic [3:0][3:0]  rank;
  logic [3:0][19:0] stamp;
  logic [3:0][19:0] stamp_first;
  logic [3:0][19:0] stamp_second;
  logic [3:0]       accepted;
  logic [3:0]       accept_event;
  logic [3:0]       index_event;
  logic [3:0]       limit_event;
  logic [3:0]       bank_event;
  logic [3:0][5:0]  event_flow;

  eqm_stamp #(
    .NFLOWS (NFLOWS)
  ) u_stamp (
    .clk                (clk),
    .reset              (core_reset),
    .phase              (phase),
    .candidate_present  (candidate_present),
    .candidate_flow     (candidate_flow),
    .candidate_select   (candidate_select),
    .candidate_complete (candidate_complete),
    .flow_last          (flow_last),
    .flow_rate          (flow_rate),
    .flow_count         (flow_count),
    .flow_limit         (flow_limit),
    .winner_valid       (winner_valid),
    .winner_stamp       (winner_stamp),
    .dequeue            (dequeue),
    .occupied           (occupied),
    .accepted           (accepted),
    .now                (now),
    .candidate_valid    (candidate_valid),
    .same_flow          (same_flow),
    .position           (position),
    .passed             (passed),
    .rank               (rank),
    .stamp              (stamp),
    .stamp_first        (stamp_first),
    .stamp_second       (stamp_second),
    .accept_event       (accept_event),
    .index_event        (index_event),
    .limit_event        (limit_event),
    .bank_event         (bank_event),
    .event_flow         (event_flow)
  );

  // allocation
  logic [3:0][8:0] address;
  logic [7:0][3:0] bank_writer;
  logic [7:0]      bank_ready;
  logic [7:0][5:0] bank_slot;
  logic [7:0]      read_bank;

  eqm_alloc u_alloc (
    .clk         (clk),
    .reset       (core_reset),
    .phase       (phase),
    .passed      (passed),
    .rank        (rank),
    .dequeue     (dequeue),
    .read_slot   (winner_slot),
    .read_select (winner_bank),
    .accepted    (accepted),
    .address     (address),
    .bank_writer (bank_writer),
    .bank_ready  (bank_ready),
    .bank_slot   (bank_slot),
    .read_bank   (read_bank)
  );

  // buffer
  logic         read_valid;
  logic         read_first;
  logic [127:0] read_word;

  eqm_buffer u_buffer (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .phase       (phase),
    .stream_word (stream_word),
    .bank_writer (bank_writer),
    .bank_ready  (bank_ready),
    .bank_slot   (bank_slot),
    .read_bank   (read_bank),
    .read_slot   (winner_slot),
    .read_valid  (read_valid),
    .read_first  (read_first),
    .read_word   (read_word)
  );

  // descriptors
  logic             refill_request;
  logic [8:0]       refill_address;
  logic [8:0]       refill_next;
  logic [19:0]      refill_stamp;
  logic [3:0]       link_valid;
  logic [3:0][8:0]  link_entry;
  logic [3:0][8:0]  link_next;
  logic [3:0][19:0] link_stamp;

  eqm_desc #(
    .NFLOWS (NFLOWS)
  ) u_desc (
    .clk            (clk),
    .reset          (core_reset),
    .scan_en        (scan_en),
    .phase          (phase),
    .link_valid     (link_valid),
    .link_entry     (link_entry),
    .link_next      (link_next),
    .link_stamp     (link_stamp),
    .refill_request (refill_request),
    .refill_address (refill_address),
    .refill_next    (refill_next),
    .refill_stamp   (refill_stamp)
  );

  // flow state
  logic        config_write;
  logic [5:0]  config_flow;
  logic        config_limit;
  logic [15:0] config_data;
  logic [5:0]  read_flow;
  logic [15:0] read_rate;
  logic [9:0]  read_limit;
  logic [15:0] read_drops;
  logic [9:0]  read_count;

  eqm_flows #(
    .NFLOWS (NFLOWS)
  ) u_flows (
    .clk              (clk),
    .reset            (core_reset),
    .scan_en          (scan_en),
    .phase            (phase),
    .candidate_flow   (candidate_flow),
    .candidate_select (candidate_select),
    .candidate_valid  (candidate_valid),
    .same_flow        (same_flow),
    .position         (position),
    .accepted         (accepted),
    .address          (address),
    .stamp            (stamp),
    .stamp_first      (stamp_first),
    .stamp_second     (stamp_second),
    .dequeue          (dequeue),
    .winner_flow      (winner_flow),
    .winner_select    (winner_select),
    .refill_request   (refill_request),
    .refill_address   (refill_address),
    .refill_next      (refill_next),
    .refill_stamp     (refill_stamp),
    .link_valid       (link_valid),
    .link_entry       (link_entry),
    .link_next        (link_next),
    .link_stamp       (link_stamp),
    .now              (now),
    .config_write     (config_write),
    .config_flow      (config_flow),
    .config_limit     (config_limit),
    .config_data      (config_data),
    .read_flow        (read_flow),
    .read_rate        (read_rate),
    .read_limit       (read_limit),
    .read_drops       (read_drops),
    .read_count       (read_count),
    .drop_event       (limit_event | bank_event),
    .drop_flow        (event_flow),
    .flow_valid       (flow_valid),
    .flow_stamp       (flow_stamp),
    .flow_head        (flow_head),
    .flow_last        (flow_last),
    .flow_rate        (flow_rate),
    .flow_count       (flow_count),
    .flow_limit       (flow_limit)
  );

  // egress
  eqm_egress u_egress (
    .clk        (clk),
    .reset      (core_reset),
    .scan_en    (scan_en),
    .dequeue    (dequeue),
    .read_valid (read_valid),
    .read_first (read_first),
    .read_word  (read_word),
    .room       (egress_room),
    .eg_valid   (eg_valid),
    .eg_soc     (eg_soc),
    .eg_data    (eg_data),
    .eg_ready   (eg_ready)
  );

  // control
  eqm_apb #(
    .NFLOWS (NFLOWS)
  ) u_apb (
    .clk                 (clk),
    .pclk                (pclk),
    .core_reset          (core_reset),
    .apb_reset           (apb_reset),
    .crossing_reset_apb  (crossing_reset_apb),
    .crossing_block_apb  (crossing_block_apb),
    .crossing_reset_core (crossing_reset_core),
    .scan_en             (scan_en),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (apb_pwrite),
    .apb_paddr           (apb_paddr[11:2]),
    .apb_pwdata          (apb_pwdata[15:0]),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .phase               (phase),
    .accept_event        (accept_event),
    .index_event         (index_event),
    .limit_event         (limit_event),
    .bank_event          (bank_event),
    .short_event         (short_event),
    .credit_event        (credit_event),
    .sent_event          (dequeue),
    .now                 (now),
    .config_write        (config_write),
    .config_flow         (config_flow),
    .config_limit        (config_limit),
    .config_data         (config_data),
    .read_flow           (read_flow),
    .read_rate           (read_rate),
    .read_limit          (read_limit),
    .read_drops          (read_drops),
    .read_count          (read_count)
  );

  assign scan_out = '0;

endmodule
