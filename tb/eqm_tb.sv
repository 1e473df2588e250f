`timescale 1ns/1ps

module eqm_tb;
  import eqm_model::*;

  localparam int LAG = 12;
  localparam int RING = 64;
  localparam int ID_VALUE = 'h0045514D;
  localparam int SHORT_RETURN_CYCLES = 40;
  localparam int INITIAL_CREDIT_FIRST = 64;
  localparam int INITIAL_CREDIT_LAST = 72;
  localparam int READ_SLACK = 16;
  localparam int CREDIT_DELAY = 1;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;
  logic [3:0] xb_valid;
  logic [3:0] xb_soc;
  logic [511:0] xb_data;
  wire [3:0] xb_credit;
  wire eg_valid;
  wire eg_soc;
  wire [127:0] eg_data;
  logic eg_ready;
  logic apb_psel;
  logic apb_penable;
  logic apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  wire [31:0] apb_prdata;
  wire apb_pready;
  wire apb_pslverr;
  logic test_mode;
  logic scan_en;
  logic [15:0] scan_in;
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
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run control
  string test_name;
  int seed;
  real period_ns;
  longint cycle;
  int errors;
  longint watchdog_cycles;
  bit started;
  bit tracing;
  eqm_reference model;
  int model_flows;

  initial begin
    test_name = "workload";
    seed = 1;
    period_ns = 1.0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    tracing = $test$plusargs("trace");
    clk = 0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // apb clock, asynchronous to clk; a run may stretch one low phase to move it against clk
  real pclk_lag = 0.0;

  initial begin
    pclk = 0;
    #2.3;
    forever begin
      #5.0;
      if (!pclk && pclk_lag > 0.0) begin
        #(pclk_lag);
        pclk_lag = 0.0;
      end
      pclk = ~pclk;
    end
  end

  // a run stops at its twentieth error, so that broken designs cost little time
  function automatic void fail(string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors >= 20) begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  function automatic int slot(longint c);
    return int'(c & (RING - 1));
  endfunction

  // Inputs change a quarter period after their clock edge, because flip-flops
  // behind a clock gate would otherwise see the new value on the same edge.
  logic [3:0] xb_valid_next;
  logic [3:0] xb_soc_next;
  logic [511:0] xb_data_next;
  logic eg_ready_next;
  logic rst_n_next;
  logic presetn_next;
  logic apb_psel_next;
  logic apb_penable_next;
  logic apb_pwrite_next;
  logic [11:0] apb_paddr_next;
  logic [31:0] apb_pwdata_next;

  always @(posedge clk) begin
    #(period_ns / 4.0);
    xb_valid = xb_valid_next;
    xb_soc = xb_soc_next;
    xb_data = xb_data_next;
    eg_ready = eg_ready_next;
    rst_n = rst_n_next;
  end

  always @(posedge pclk) begin
    #2.5;
    presetn = presetn_next;
    apb_psel = apb_psel_next;
    apb_penable = apb_penable_next;
    apb_pwrite = apb_pwrite_next;
    apb_paddr = apb_paddr_next;
    apb_pwdata = apb_pwdata_next;
  end

  // port observations, one entry per clk cycle
  logic [3:0] seen_credit [RING];
  logic seen_valid [RING];
  logic seen_soc [RING];
  logic [127:0] seen_data [RING];
  logic seen_ready [RING];

  // crossbar streams

  typedef enum int {
    PLAN_CELL,
    PLAN_SHORT_GAP,
    PLAN_SHORT_SOC,
    PLAN_STRAY
  } plan_kind_t;

  typedef struct {
    plan_kind_t kind;
    int flow;
    int words;
    longint not_before;
    bit anyway;
    bit track;
  } plan_t;

  typedef struct {
    int stream;
    int id;
    int flow;
    longint start;
    int epoch;
    bit ambiguous;
  } staged_t;

  typedef enum int {
    IN_SHORT,
    IN_NOCREDIT
  } ingress_kind_t;

  typedef struct {
    ingress_kind_t kind;
    int stream;
    int id;
    int flow;
    longint start;
    longint cycle;
    bit credit;
    int epoch;
  } ingress_t;

  plan_t plans [4][$];
  staged_t staged [4][$];
  ingress_t ingress_events [$];
  logic [511:0] cell_data [int];
  int next_id;
  int credits [4];
  bit tx_active [4];
  plan_kind_t tx_kind [4];
  int tx_id [4];
  int tx_words [4];
  int tx_next [4];
  bit tx_credit [4];
  longint tx_start [4];
  int driver_epoch;
  longint nocredit_start [4];
  int unsure_credit [4];
  int crossbar_hold;
  int crossbar_delay;
  longint credit_usable [4][$];
  bit garbage_in_reset;
  int nocredit_sent;

  longint word0_out [int];
  longint tracked_start [int];
  bit track [int];
  int last_tracked;

  // generated traffic
  bit auto_on [4];
  int auto_percent;
  int auto_flows [$];
  bit auto_round_robin;
  int auto_cursor;
  int occupancy_cap;
  bit blocked [64];
  int index_percent;

  // flows refilled as soon as a cell of theirs leaves, and cells sent per flow
  int refill_stream [64];
  int egress_cells [64];

  function automatic logic [511:0] make_cell(int id, int flow);
    logic [511:0] data;
    for (int w = 0; w < 16; w++)
      data[32 * w +: 32] = $urandom;
    data[5:0] = flow[5:0];
    data[63:32] = id;
    return data;
  endfunction

  function automatic plan_t cell_plan(int flow, longint not_before = 0);
    plan_t plan;
    plan.kind = PLAN_CELL;
    plan.flow = flow;
    plan.words = 4;
    plan.not_before = not_before;
    plan.anyway = 0;
    plan.track = 0;
    return plan;
  endfunction

  function automatic int staged_total();
    int total;
    total = 0;
    for (int s = 0; s < 4; s++)
      total += staged[s].size() + (tx_active[s] ? 1 : 0);
    return total;
  endfunction

  function automatic int auto_flow(int s);
    int choice;
    int index;
    if (auto_flows.size() == 0)
      return -1;
    for (int attempt = 0; attempt < 2 * auto_flows.size(); attempt++) begin
      if (auto_round_robin) begin
        index = auto_cursor % auto_flows.size();
        auto_cursor++;
      end else begin
        index = $urandom_range(auto_flows.size() - 1);
      end
      choice = auto_flows[index];
      if (index_percent > 0 && $urandom_range(99) < index_percent)
        return $urandom_range(63, model_flows);
      if (!blocked[choice])
        return choice;
    end
    return -1;
  endfunction

  function automatic void begin_cell(int s, plan_t plan, longint d);
    int id;
    id = next_id;
    next_id++;
    tx_active[s] = 1;
    tx_kind[s] = plan.kind;
    tx_id[s] = id;
    tx_words[s] = (plan.kind == PLAN_CELL) ? 4 : plan.words;
    tx_next[s] = 0;
    tx_start[s] = d;
    tx_credit[s] = 0;
    if (plan.kind != PLAN_STRAY && credits[s] > 0) begin
      credits[s]--;
      tx_credit[s] = 1;
    end else if (plan.kind != PLAN_STRAY && credit_usable[s].size() > 0) begin
      // a credit that the crossbar holds but has not acted on yet
      void'(credit_usable[s].pop_front());
      tx_credit[s] = 1;
    end else if (plan.kind == PLAN_CELL) begin
      nocredit_start[s] = d;
    end
    cell_data[id] = make_cell(id, plan.flow);
    if (plan.track) begin
      track[id] = 1;
      tracked_start[id] = d;
      last_tracked = id;
    end
    if (plan.kind == PLAN_STRAY)
      cell_data[id][127:0] = {$urandom, $urandom, $urandom, $urandom};
  endfunction

  function automatic void end_short(int s, longint d);
    ingress_t event_record;
    event_record.kind = IN_SHORT;
    event_record.stream = s;
    event_record.id = tx_id[s];
    event_record.flow = cell_data[tx_id[s]][5:0];
    event_record.start = tx_start[s];
    event_record.cycle = d;
    event_record.credit = tx_credit[s];
    event_record.epoch = driver_epoch;
    ingress_events.push_back(event_record);
    cell_data.delete(tx_id[s]);
  endfunction

  function automatic void end_cell(int s, longint d);
    staged_t entry;
    ingress_t event_record;
    if (tx_credit[s]) begin
      entry.stream = s;
      entry.id = tx_id[s];
      entry.flow = cell_data[tx_id[s]][5:0];
      entry.start = tx_start[s];
      entry.epoch = driver_epoch;
      entry.ambiguous = 0;
      staged[s].push_back(entry);
    end else begin
      event_record.kind = IN_NOCREDIT;
      event_record.stream = s;
      event_record.id = tx_id[s];
      event_record.flow = cell_data[tx_id[s]][5:0];
      event_record.start = tx_start[s];
      event_record.cycle = tx_start[s] + 1;
      event_record.credit = 0;
      event_record.epoch = driver_epoch;
      ingress_events.push_back(event_record);
      nocredit_sent++;
    end
  endfunction

  // the word of one stream in cycle d, as {valid, soc, data}
  function automatic logic [129:0] drive_stream(int s, longint d);
    logic [127:0] idle_word;
    plan_t plan;
    bit force_start;
    int flow;
    idle_word = {4{$urandom}};

    if (rst_n !== 1'b1) begin
      credits[s] = 0;
      unsure_credit[s] = 0;
      tx_active[s] = 0;
      if (garbage_in_reset)
        return {1'b1, ($urandom_range(3) == 0), idle_word};
      return {1'b0, 1'b0, idle_word};
    end

    if (tx_active[s] && tx_next[s] < tx_words[s]) begin
      tx_next[s]++;
      if (tx_kind[s] == PLAN_CELL && tx_next[s] == 4)
        end_cell(s, d);
      if (tx_kind[s] == PLAN_STRAY)
        return {1'b1, 1'b0, cell_data[tx_id[s]][127:0]};
      return {1'b1, (tx_next[s] == 1), cell_data[tx_id[s]][128 * (tx_next[s] - 1) +: 128]};
    end

    force_start = 0;
    if (tx_active[s]) begin
      tx_active[s] = 0;
      if (tx_kind[s] == PLAN_SHORT_GAP) begin
        end_short(s, d);
        return {1'b0, $urandom_range(1) == 1, idle_word};
      end
      if (tx_kind[s] == PLAN_SHORT_SOC) begin
        end_short(s, d);
        force_start = 1;
      end
      if (tx_kind[s] == PLAN_STRAY)
        cell_data.delete(tx_id[s]);
    end

    if (plans[s].size() > 0) begin
      plan = plans[s][0];
      if (force_start || (plan.not_before <= d && (credits[s] > 0 || plan.kind == PLAN_STRAY || plan.anyway))) begin
        void'(plans[s].pop_front());
        begin_cell(s, plan, d);
        return drive_stream(s, d);
      end
    end
    if (force_start)
      fail($sformatf("bench: stream %0d has no cell to follow its short cell", s));

    if (auto_on[s] && plans[s].size() == 0 && credits[s] > 0 && $urandom_range(99) < auto_percent
        && occupancy_estimate() < occupancy_cap) begin
      flow = auto_flow(s);
      if (flow >= 0) begin
        begin_cell(s, cell_plan(flow), d);
        return drive_stream(s, d);
      end
    end
    return {1'b0, $urandom_range(1) == 1, idle_word};
  endfunction

  logic [129:0] lane [4];
  bit in_reset_seen;
  longint released_at;
  int first_credit_gap;
  int credits_lost;

  always @(posedge clk) begin
    if (started) begin
      if (rst_n !== 1'b1 && !in_reset_seen)
        driver_epoch++;
      if (rst_n === 1'b1 && in_reset_seen)
        released_at = cycle;
      if (rst_n === 1'b1 && xb_credit !== 4'b0000 && first_credit_gap < 0)
        first_credit_gap = int'(cycle - released_at);
      in_reset_seen = (rst_n !== 1'b1);
      for (int s = 0; s < 4; s++) begin
        // the crossbar's own counter may leave reset later than the slice
        if (rst_n === 1'b1 && cycle - released_at < crossbar_hold) begin
          if (xb_credit[s] === 1'b1)
            credits_lost++;
          credits[s] = 0;
        end else if (rst_n === 1'b1 && xb_credit[s] === 1'b1 && cycle - nocredit_start[s] <= 1) begin
          unsure_credit[s]++;
        end else if (rst_n === 1'b1 && xb_credit[s] === 1'b1) begin
          credit_usable[s].push_back(cycle + crossbar_delay - 1);
        end
        if (rst_n !== 1'b1)
          credit_usable[s].delete();
        // a credit takes the crossbar's response time to become a word 0
        while (credit_usable[s].size() > 0 && credit_usable[s][0] <= cycle) begin
          void'(credit_usable[s].pop_front());
          credits[s]++;
          if (credits[s] > 3)
            fail($sformatf("stream %0d holds %0d credits, more than its three staging slots", s, credits[s]));
        end
      end
      if (eg_valid === 1'b1 && eg_ready === 1'b1 && eg_soc === 1'b1) begin
        egress_cells[eg_data[5:0]]++;
        if (refill_stream[eg_data[5:0]] >= 0)
          plans[refill_stream[eg_data[5:0]]].push_back(cell_plan(eg_data[5:0]));
      end
      for (int s = 0; s < 4; s++) begin
        lane[s] = drive_stream(s, cycle + 1);
      end
      for (int s = 0; s < 4; s++) begin
        xb_valid_next[s] = lane[s][129];
        xb_soc_next[s] = lane[s][128];
        xb_data_next[128 * s +: 128] = lane[s][127:0];
      end
    end
  end

  // checker state, run LAG cycles behind the ports

  typedef enum int {
    M_RESET,
    M_PREPHASE,
    M_SYNC,
    M_TRANSITION,
    M_FROZEN,
    M_DRAIN
  } mode_t;

  typedef enum int {
    EV_RESET_FALL,
    EV_RESET_RISE,
    EV_HOLD,
    EV_RESOLVE,
    EV_RELEASE
  } event_kind_t;

  typedef struct {
    event_kind_t kind;
    longint cycle;
    int sent;
    int now;
    int cells;
  } bench_event_t;

  typedef struct {
    int stream;
    longint from;
    longint till;
  } credit_due_t;

  typedef struct {
    int flow;
    bit is_limit;
    int value;
    longint from;
    longint till;
  } write_t;

  typedef struct {
    int addr;
    int data;
    longint from;
    longint till;
  } read_check_t;

  mode_t mode;
  int phase;
  int checker_epoch;
  longint reset_fall;
  longint reset_rise;
  longint release_cycle;
  int drain_dequeues;
  longint last_word0_move;
  longint last_move;
  bench_event_t events [$];
  credit_due_t credit_due [$];
  write_t writes [$];
  read_check_t read_checks [$];
  snapshot_t snapshots [$];
  int offsets [$];
  int expected_cells [$];
  int expected_word;
  longint commit_pulse [4];
  int initial_left [4];
  longint initial_last [4];
  int initial_gap_least;
  int initial_gap_most;
  int unchecked_reads;
  int credit_drops;
  longint processed_c3;
  int covers_reached;
  int covers_missed;
  bit synced;

  // statistics
  longint window_from;
  longint window_till;
  int window_accepted;
  int window_sent;
  int window_cell_times;
  int window_full_accepted;
  int window_full_cell_times;
  longint commit_log [4][$];
  int committed_total;
  int accepted_total;
  int unsure_total;

  function automatic int occupancy_estimate();
    return (model == null ? 0 : model.held) + staged_total() + expected_cells.size();
  endfunction

  function automatic longint next_hold();
    foreach (events[i])
      if (events[i].kind == EV_HOLD || events[i].kind == EV_RESET_FALL)
        return events[i].cycle;
    return NEVER;
  endfunction

  function automatic bit word_is(longint c, int id, int w);
    return seen_valid[slot(c)] === 1'b1 && seen_soc[slot(c)] === (w == 0)
        && seen_data[slot(c)] === cell_data[id][128 * w +: 128];
  endfunction

  function automatic void add_offsets_from_reset(longint first_c3);
    int most;
    offsets.delete();
    most = int'((first_c3 - reset_rise) / 4) + 2;
    for (int m = 0; m <= most; m++)
      offsets.push_back((16 * m) & STAMP_MASK);
  endfunction

  function automatic void start_model_at(longint t);
    if (model.nflows != model_flows)
      model = new(model_flows);
    mode = M_SYNC;
    phase = int'(t % 4);
    add_offsets_from_reset(t);
    model.restart_idle(0);
    synced = 1;
  endfunction

  function automatic void apply_writes(longint t, bit candidate[4], int flow[4]);
    write_t pending [$];
    foreach (writes[i]) begin
      if (writes[i].till < t) begin
        if (writes[i].is_limit)
          model.limit[writes[i].flow] = writes[i].value;
        else
          model.rate[writes[i].flow] = writes[i].value;
        continue;
      end
      pending.push_back(writes[i]);
      if (writes[i].from <= t)
        for (int s = 0; s < 4; s++)
          if (candidate[s] && flow[s] == writes[i].flow)
            fail($sformatf("bench: a cell of flow %0d was committed during a write of its register", flow[s]));
    end
    writes = pending;
  endfunction

  function automatic void take_snapshot(longint t, bit exact);
    snapshot_t snap;
    model.take(snap, t);
    snap.exact = exact && model.unsure == 0;
    snapshots.push_back(snap);
    if (snapshots.size() > 96)
      void'(snapshots.pop_front());
  endfunction

  // a second pulse next to a cell sent without credit is an ordinary credit
  function automatic void settle_credits(int s);
    credits[s] += unsure_credit[s];
    unsure_credit[s] = 0;
    if (credits[s] > 3)
      fail($sformatf("stream %0d holds %0d credits, more than its three staging slots", s, credits[s]));
  endfunction

  function automatic void cell_time(longint t);
    bit candidate [4];
    int flow [4];
    int id [4];
    bit pulsed [4];
    int candidates;
    int pulses;
    longint hold;
    staged_t head;
    bit resolved;
    int observed;

    candidates = 0;
    pulses = 0;
    for (int s = 0; s < 4; s++) begin
      candidate[s] = 0;
      flow[s] = 0;
      id[s] = -1;
      pulsed[s] = (seen_credit[slot(t + CREDIT_DELAY)][s] === 1'b1);
      while (staged[s].size() > 0 && staged[s][0].epoch != checker_epoch)
        void'(staged[s].pop_front());
      resolved = 0;
      while (!resolved && staged[s].size() > 0 && staged[s][0].start + 4 <= t) begin
        head = staged[s][0];
        resolved = 1;
        // a cell sent as the credit returned: its fate shows in the egress two cell times later
        if (head.ambiguous) begin
          if (word_is(t + 8, head.id, 0) && seen_ready[slot(t + 8)] === 1'b1) begin
            note($sformatf("cell %0d on stream %0d met its credit on the same cycle and was taken", head.id, s));
            if (unsure_credit[s] > 0)
              unsure_credit[s]--;
            settle_credits(s);
          end else begin
            settle_credits(s);
            note($sformatf("cell %0d on stream %0d met its credit on the same cycle and was dropped", head.id, s));
            void'(staged[s].pop_front());
            model.drop_credit++;
            credit_drops++;
            cell_data.delete(head.id);
            resolved = 0;
            continue;
          end
        end
        candidate[s] = 1;
        flow[s] = head.flow;
        id[s] = head.id;
        candidates++;
        if (pulsed[s])
          pulses++;
      end
    end

    // every cell time commits its candidates
    if (pulses != candidates)
      fail($sformatf("c3 %0d: %0d candidate cells but %0d credit pulses", t, candidates, pulses));
    for (int s = 0; s < 4; s++)
      if (candidate[s] && pulsed[s])
        commit_pulse[s] = t + CREDIT_DELAY;

    if (mode == M_TRANSITION || mode == M_DRAIN) begin
      if (candidates > 0)
        fail("bench: cells reached commit while the dequeues cannot be followed");
      for (int s = 0; s < 4; s++)
        if (candidate[s])
          void'(staged[s].pop_front());
      take_snapshot(t, 0);
      return;
    end

    // the cell on the egress four cycles on settles an unsure head
    observed = -2;
    if (mode == M_SYNC && model.unsure > 0) begin
      observed = -1;
      if (t + 4 < next_hold() && seen_valid[slot(t + 4)] === 1'b1 && seen_soc[slot(t + 4)] === 1'b1)
        observed = seen_data[slot(t + 4)][63:32];
    end

    apply_writes(t, candidate, flow);
    model.cell_time(mode == M_SYNC, candidate, flow, id, observed);
    processed_c3 = t;

    for (int s = 0; s < 4; s++) begin
      if (!candidate[s])
        continue;
      void'(staged[s].pop_front());
      committed_total++;
      // rates count only what the block confirmed with a credit
      if (pulsed[s])
        commit_log[s].push_back(t);
      if (commit_log[s].size() > 256)
        void'(commit_log[s].pop_front());
      case (model.outcome[s])
        ACCEPTED: accepted_total++;
        UNSURE: unsure_total++;
        UNPREDICTABLE: fail($sformatf("bench: c3 %0d leaves a drop open (%0d cells held)", t, model.held));
        default: cell_data.delete(id[s]);
      endcase
      if (t >= window_from && t <= window_till && model.outcome[s] == ACCEPTED && pulsed[s]) begin
        window_accepted++;
        if (candidates == 4)
          window_full_accepted++;
      end
    end
    if (t >= window_from && t <= window_till && candidates > 0) begin
      window_cell_times++;
      if (candidates == 4)
        window_full_cell_times++;
      if (model.winner_flow >= 0)
        window_sent++;
    end

    if (model.winner_flow >= 0)
      expected_cells.push_back(model.winner_id);
    if (tracing)
      trace_cell_time(t, candidate, flow, id);

    // a dequeue in c3 t is word 0 in t+4 while the egress keeps up
    if (mode == M_SYNC) begin
      hold = next_hold();
      for (int w = 0; w < 4; w++) begin
        if (t + 4 + w >= hold)
          break;
        if (model.winner_flow >= 0) begin
          if (seen_valid[slot(t + 4 + w)] !== 1'b1 || seen_soc[slot(t + 4 + w)] !== (w == 0))
            fail($sformatf("word %0d of cell %0d (flow %0d) was due in cycle %0d", w, model.winner_id, model.winner_flow, t + 4 + w));
        end else if (seen_valid[slot(t + 4 + w)] !== 1'b0) begin
          fail($sformatf("eg_valid in cycle %0d, but no flow held a cell in the cell time of c3 %0d", t + 4 + w, t));
        end
      end
    end
    take_snapshot(t, 1);
  endfunction

  function automatic void trace_cell_time(longint t, bit candidate[4], int flow[4], int id[4]);
    string line;
    line = $sformatf("trace c3 %0d now %05h held %0d", t, model.now, model.held);
    if (model.winner_flow >= 0)
      line = {line, $sformatf(" win %0d:%0d", model.winner_flow, model.winner_id)};
    if (model.jump > 0)
      line = {line, $sformatf(" jump %0d", model.jump)};
    for (int s = 0; s < 4; s++)
      if (candidate[s])
        line = {line, $sformatf(" s%0d %0d:%0d %s %05h", s, flow[s], id[s], model.outcome[s].name(), model.stamp[s])};
    $display("%s", line);
  endfunction

  function automatic bit match_credit(int s, longint x);
    int best;
    best = -1;
    foreach (credit_due[i])
      if (credit_due[i].stream == s && credit_due[i].from <= x && credit_due[i].till >= x)
        if (best < 0 || credit_due[i].till < credit_due[best].till)
          best = i;
    if (best < 0)
      return 0;
    credit_due.delete(best);
    return 1;
  endfunction

  function automatic void check_credits(longint x);
    bit learned;
    learned = 0;
    if (^seen_credit[slot(x)] === 1'bx)
      fail($sformatf("xb_credit is unknown in cycle %0d", x));
    for (int s = 0; s < 4; s++) begin
      if (seen_credit[slot(x)][s] !== 1'b1)
        continue;
      if (commit_pulse[s] == x)
        continue;
      if (initial_left[s] > 0) begin
        initial_credit(s, x);
        continue;
      end
      if (match_credit(s, x))
        continue;
      if (mode == M_PREPHASE && !learned) begin
        learned = 1;
        start_model_at(x - CREDIT_DELAY);
        cell_time(x - CREDIT_DELAY);
        if (commit_pulse[s] == x)
          continue;
      end
      fail($sformatf("credit pulse on stream %0d in cycle %0d that no cell explains", s, x));
    end
  endfunction

  // three pulses on consecutive cycles, the first 64 to 72 cycles after rst_n is sampled high
  function automatic void initial_credit(int s, longint x);
    int gap;
    gap = int'(x - reset_rise);
    if (initial_left[s] == 3) begin
      if (gap < INITIAL_CREDIT_FIRST || gap > INITIAL_CREDIT_LAST)
        fail($sformatf("first initial credit of stream %0d came %0d cycles after rst_n was sampled high, outside %0d to %0d",
                       s, gap, INITIAL_CREDIT_FIRST, INITIAL_CREDIT_LAST));
      if (gap < initial_gap_least)
        initial_gap_least = gap;
      if (gap > initial_gap_most)
        initial_gap_most = gap;
    end else if (x != initial_last[s] + 1) begin
      fail($sformatf("initial credit %0d of stream %0d in cycle %0d does not follow the one in cycle %0d",
                     4 - initial_left[s], s, x, initial_last[s]));
    end
    initial_last[s] = x;
    initial_left[s]--;
  endfunction

  function automatic void initial_credits_due(longint x);
    for (int s = 0; s < 4; s++) begin
      if (initial_left[s] == 3 && x > reset_rise + INITIAL_CREDIT_LAST) begin
        fail($sformatf("stream %0d had no initial credit %0d cycles after rst_n was sampled high", s, INITIAL_CREDIT_LAST));
        initial_left[s] = 0;
      end else if (initial_left[s] > 0 && initial_left[s] < 3 && x > initial_last[s] + 1) begin
        fail($sformatf("stream %0d got %0d of its three initial credits", s, 3 - initial_left[s]));
        initial_left[s] = 0;
      end
    end
  endfunction

  function automatic void check_egress(longint x);
    int id;
    logic [127:0] expected_data;
    if (seen_valid[slot(x)] === 1'bx || seen_valid[slot(x)] === 1'bz) begin
      fail($sformatf("eg_valid is unknown in cycle %0d", x));
      return;
    end
    if (mode == M_PREPHASE) begin
      if (seen_valid[slot(x)] !== 1'b0)
        fail($sformatf("eg_valid in cycle %0d before any cell was committed", x));
      return;
    end
    if (seen_valid[slot(x)] !== 1'b1 || seen_ready[slot(x)] !== 1'b1)
      return;
    last_move = x;
    if (expected_cells.size() == 0 && mode == M_DRAIN) begin
      id = model.dequeue_now();
      if (id >= 0) begin
        expected_cells.push_back(id);
        drain_dequeues++;
      end
    end
    if (expected_cells.size() == 0) begin
      fail($sformatf("a word left in cycle %0d with no cell due", x));
      return;
    end
    id = expected_cells[0];
    expected_data = cell_data[id][128 * expected_word +: 128];
    if (seen_soc[slot(x)] !== (expected_word == 0) || seen_data[slot(x)] !== expected_data)
      fail($sformatf("egress word %0d in cycle %0d: cell %0d of flow %0d due, got soc %b and %s",
                     expected_word, x, id, cell_data[id][5:0], seen_soc[slot(x)], describe_word(seen_data[slot(x)])));
    if (expected_word == 0) begin
      last_word0_move = x;
      if (track.exists(id))
        word0_out[id] = x;
    end
    expected_word++;
    if (expected_word == 4) begin
      expected_word = 0;
      void'(expected_cells.pop_front());
      cell_data.delete(id);
    end
  endfunction

  function automatic string describe_word(logic [127:0] word);
    int id;
    id = word[63:32];
    for (int w = 0; w < 4; w++)
      if (cell_data.exists(id) && cell_data[id][128 * w +: 128] === word)
        return $sformatf("word %0d of cell %0d of flow %0d", w, id, cell_data[id][5:0]);
    return $sformatf("%h", word);
  endfunction

  function automatic void check_stable(longint x);
    longint p;
    p = x - 1;
    if (p < reset_rise + 4 || (reset_fall != NEVER && x >= reset_fall))
      return;
    if (seen_valid[slot(p)] === 1'b1 && seen_ready[slot(p)] !== 1'b1)
      if (seen_valid[slot(x)] !== 1'b1 || seen_soc[slot(x)] !== seen_soc[slot(p)] || seen_data[slot(x)] !== seen_data[slot(p)])
        fail($sformatf("the egress word changed in cycle %0d while eg_ready was low", x));
  endfunction

  function automatic void expire_credits(longint x);
    credit_due_t kept [$];
    bit any;
    any = 0;
    foreach (credit_due[i])
      if (credit_due[i].till < x)
        any = 1;
    if (!any)
      return;
    foreach (credit_due[i]) begin
      if (credit_due[i].till < x)
        fail($sformatf("stream %0d was owed a credit by cycle %0d", credit_due[i].stream, credit_due[i].till));
      else
        kept.push_back(credit_due[i]);
    end
    credit_due = kept;
  endfunction

  function automatic void ingress(longint x);
    ingress_t record;
    staged_t entry;
    credit_due_t due;
    bit near;
    int position;
    while (ingress_events.size() > 0 && ingress_events[0].cycle <= x) begin
      record = ingress_events.pop_front();
      if (record.epoch != checker_epoch)
        continue;
      if (record.kind == IN_SHORT) begin
        if (record.credit) begin
          model.drop_short++;
          due.stream = record.stream;
          due.from = record.cycle + 1;
          due.till = record.cycle + SHORT_RETURN_CYCLES;
          credit_due.push_back(due);
        end else begin
          model.drop_credit++;
        end
        continue;
      end
      // no credit by the bench's count; a pulse in the same or next cycle leaves it open
      near = (seen_credit[slot(record.start)][record.stream] === 1'b1)
          || (seen_credit[slot(record.start + 1)][record.stream] === 1'b1);
      if (!near) begin
        model.drop_credit++;
        credit_drops++;
        cell_data.delete(record.id);
        continue;
      end
      entry.stream = record.stream;
      entry.id = record.id;
      entry.flow = record.flow;
      entry.start = record.start;
      entry.epoch = record.epoch;
      entry.ambiguous = 1;
      position = staged[record.stream].size();
      for (int i = 0; i < staged[record.stream].size(); i++)
        if (staged[record.stream][i].start > record.start) begin
          position = i;
          break;
        end
      staged[record.stream].insert(position, entry);
    end
  endfunction

  function automatic bit register_value(int addr, snapshot_t snap, int offset, output int value);
    int index;
    int f;
    value = 0;
    if (addr >= 'h100) begin
      f = (addr - 'h100) >> 4;
      case ((addr >> 2) & 3)
        2: value = snap.drops[f];
        3: value = snap.count[f];
        default: return 0;
      endcase
      return 1;
    end
    index = addr >> 2;
    case (index)
      2: value = (snap.now + offset) & STAMP_MASK;
      3: value = snap.cells;
      4: value = snap.enqueued;
      5: value = snap.sent;
      6: value = snap.drop_index;
      7: value = snap.drop_limit;
      8: value = snap.drop_bank;
      9: value = snap.drop_short;
      10: value = snap.drop_credit;
      default: return 0;
    endcase
    return 1;
  endfunction

  function automatic void check_read(read_check_t check);
    int value;
    bit found;
    bit exact;
    int start;
    int kept [$];
    string seen;
    start = 0;
    foreach (snapshots[i])
      if (snapshots[i].cycle < check.from - READ_SLACK)
        start = i;
    exact = 1;
    for (int i = start; i < snapshots.size(); i++)
      if (snapshots[i].cycle <= check.till && !snapshots[i].exact)
        exact = 0;
    if (!exact || snapshots.size() == 0) begin
      unchecked_reads++;
      return;
    end
    if ((check.addr >> 2) == 2) begin
      if (offsets.size() == 0) begin
        unchecked_reads++;
        return;
      end
      foreach (offsets[k]) begin
        found = 0;
        for (int i = start; i < snapshots.size() && snapshots[i].cycle <= check.till; i++)
          if (register_value(check.addr, snapshots[i], offsets[k], value) && value == check.data)
            found = 1;
        if (found)
          kept.push_back(offsets[k]);
      end
      if (kept.size() == 0)
        fail($sformatf("NOW read %0h between cycles %0d and %0d fits no link time", check.data, check.from, check.till));
      else
        offsets = kept;
      return;
    end
    found = 0;
    for (int i = start; i < snapshots.size() && snapshots[i].cycle <= check.till; i++)
      if (register_value(check.addr, snapshots[i], 0, value) && value == check.data)
        found = 1;
    if (!found) begin
      seen = "";
      for (int i = start; i < snapshots.size() && snapshots[i].cycle <= check.till; i++) begin
        void'(register_value(check.addr, snapshots[i], 0, value));
        seen = {seen, $sformatf(" %0h", value)};
      end
      fail($sformatf("register %03h read %0h between cycles %0d and %0d, model has%s",
                     check.addr, check.data, check.from, check.till, seen));
    end
  endfunction

  function automatic void check_reads(longint x);
    read_check_t kept [$];
    if (read_checks.size() == 0 || read_checks[0].till + 4 > x)
      return;
    foreach (read_checks[i]) begin
      if (read_checks[i].till + 4 <= x) begin
        if (mode != M_RESET)
          check_read(read_checks[i]);
        else
          unchecked_reads++;
      end else begin
        kept.push_back(read_checks[i]);
      end
    end
    read_checks = kept;
  endfunction

  function automatic void settle_hold(bench_event_t ev);
    int dequeued;
    int offset;
    bit fits;
    if (mode != M_TRANSITION) begin
      fail("bench: hold resolved outside a hold");
      return;
    end
    dequeued = ev.sent - model.sent;
    if (dequeued < 0 || dequeued > 4)
      fail($sformatf("%0d cells were dequeued after eg_ready fell, the egress holds at most three", dequeued));
    if (dequeued >= model.held)
      fail("bench: the backlog ran out while eg_ready was low");
    for (int i = 0; i < dequeued && i < 4; i++)
      expected_cells.push_back(model.dequeue_now());
    offset = (ev.now - model.now) & STAMP_MASK;
    fits = 0;
    foreach (offsets[i])
      if (offsets[i] == offset)
        fits = 1;
    if (!fits)
      fail($sformatf("NOW %0h after the hold does not follow from the cells sent", ev.now));
    offsets.delete();
    offsets.push_back(offset);
    if (ev.cells != model.held)
      fail($sformatf("CELLS %0d during the hold, model holds %0d", ev.cells, model.held));
    model.note_earliest();
    mode = M_FROZEN;
  endfunction

  function automatic void try_resync(longint x);
    longint last_dequeue;
    int least;
    int most;
    int base;
    int widened [$];
    if (model.held != 0 || expected_cells.size() != 0 || x - last_move < 16 || staged_total() != 0)
      return;
    for (longint c = x - 15; c <= x; c++)
      if (seen_ready[slot(c)] !== 1'b1)
        return;
    last_dequeue = last_word0_move - 4;
    while ((last_dequeue % 4) != phase)
      last_dequeue--;
    least = int'((x - last_dequeue) / 4);
    most = int'((x - release_cycle) / 4) + 1 - drain_dequeues;
    if (least > most) begin
      fail($sformatf("the drain ended later than its cell times allow (%0d > %0d)", least, most));
      most = least;
    end
    base = (model.now + 16 * least) & STAMP_MASK;
    for (int f = 0; f < model.nflows; f++)
      if (!eqm_reference::precedes(model.last[f], base) && model.last[f] != base)
        return;
    foreach (offsets[i])
      for (int m = 0; m <= most - least; m++)
        widened.push_back((offsets[i] + 16 * m) & STAMP_MASK);
    offsets = widened;
    model.restart_idle(base);
    model.last_dequeued = 0;
    mode = M_SYNC;
    synced = 1;
  endfunction

  function automatic void apply_event(bench_event_t ev);
    case (ev.kind)
      EV_RESET_FALL: begin
        // reads that ended before the reset are judged on the snapshots it clears
        foreach (read_checks[i])
          if (mode != M_RESET && read_checks[i].till < ev.cycle)
            check_read(read_checks[i]);
          else
            unchecked_reads++;
        read_checks.delete();
        mode = M_RESET;
        reset_fall = ev.cycle;
        checker_epoch++;
        credit_due.delete();
        expected_cells.delete();
        expected_word = 0;
        writes.delete();
        snapshots.delete();
        synced = 0;
        for (int s = 0; s < 4; s++)
          initial_left[s] = 0;
      end
      EV_RESET_RISE: begin
        reset_rise = ev.cycle;
        reset_fall = NEVER;
        model = new(model_flows);
        mode = M_PREPHASE;
        offsets.delete();
        for (int s = 0; s < 4; s++) begin
          commit_pulse[s] = -1;
          initial_left[s] = 3;
          initial_last[s] = -1;
        end
      end
      EV_HOLD: begin
        if (mode == M_SYNC)
          mode = M_TRANSITION;
        else
          fail("bench: egress held outside sync");
        synced = 0;
      end
      EV_RESOLVE: settle_hold(ev);
      EV_RELEASE: begin
        if (mode != M_FROZEN)
          fail("bench: egress released outside a hold");
        mode = M_DRAIN;
        release_cycle = ev.cycle;
        drain_dequeues = 0;
      end
    endcase
  endfunction

  function automatic void lagged(longint x);
    while (events.size() > 0 && events[0].cycle <= x)
      apply_event(events.pop_front());
    if (model == null)
      return;

    if (mode == M_RESET) begin
      if (x >= reset_fall + 3) begin
        if (seen_credit[slot(x)] !== 4'b0000)
          fail($sformatf("xb_credit %b in cycle %0d while the core is in reset", seen_credit[slot(x)], x));
        if (seen_valid[slot(x)] !== 1'b0)
          fail($sformatf("eg_valid in cycle %0d while the core is in reset", x));
      end
      return;
    end

    ingress(x);
    if (mode == M_PREPHASE && (x % 4) == 0)
      take_snapshot(x, 1);
    if (mode != M_PREPHASE && (x % 4) == phase)
      cell_time(x);
    check_credits(x);
    initial_credits_due(x);
    check_egress(x);
    check_stable(x);
    expire_credits(x);
    check_reads(x);
    if (mode == M_DRAIN && (x % 4) == phase)
      try_resync(x);
  endfunction

  always @(posedge clk) begin
    if (started) begin
      seen_credit[slot(cycle)] = xb_credit;
      seen_valid[slot(cycle)] = eg_valid;
      seen_soc[slot(cycle)] = eg_soc;
      seen_data[slot(cycle)] = eg_data;
      seen_ready[slot(cycle)] = eg_ready;
      if (cycle >= LAG)
        lagged(cycle - LAG);
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s did not finish in %0d cycles", test_name, watchdog_cycles));
        finish_run();
      end
    end
    cycle <= cycle + 1;
  end

  // egress record of a room case, from its release on
  longint room_from = NEVER;
  longint room_till = NEVER;
  bit room_valid [$];
  bit room_ready [$];

  always @(posedge clk) begin
    if (cycle >= room_from && cycle <= room_till) begin
      room_valid.push_back(eg_valid === 1'b1);
      room_ready.push_back(eg_ready === 1'b1);
    end
  end

  // The link-write queue levels come from a probe that only the bench's own
  // builds bind in, because the netlist has no such signal.
  int queue_level_most = -1;
  int queue_level_window = -1;

  function automatic void queue_level_seen(int macro, logic [7:0] value);
    int level;
    if (rst_n !== 1'b1 || !started)
      return;
    if (^value === 1'bx) begin
      fail($sformatf("link-write queue level of macro %0d is unknown", macro));
      return;
    end
    level = value;
    if (level > queue_level_most)
      queue_level_most = level;
    if (level > queue_level_window)
      queue_level_window = level;
    if (level > model_flows / 2 + 3)
      fail($sformatf("link-write queue of macro %0d holds %0d entries, more than %0d", macro, level, model_flows / 2 + 3));
  endfunction

  // apb

  int reg_rate [64];
  int reg_limit [64];
  int apb_transfers;
  longint reset_windows_from [$];
  longint reset_windows_till [$];
  int apb_reset_edges;
  int apb_released_edges;

  function automatic void defaults();
    for (int f = 0; f < 64; f++) begin
      reg_rate[f] = 'h200;
      reg_limit[f] = 'h010;
    end
  endfunction

  function automatic bit overlaps_core_reset(longint from, longint till);
    foreach (reset_windows_from[i])
      if (reset_windows_from[i] <= till && reset_windows_till[i] > from)
        return 1;
    return 0;
  endfunction

  // register decode: 0 none, 1 read only, 2 rate, 3 limit
  function automatic int decode(int addr, output int f);
    f = 0;
    if (addr < 'h02C)
      return 1;
    if (addr < 'h100)
      return 0;
    f = (addr - 'h100) >> 4;
    if (f >= model_flows)
      return 0;
    case ((addr >> 2) & 3)
      0: return 2;
      1: return 3;
      default: return 1;
    endcase
  endfunction

  always @(posedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_reset_edges++;
      apb_released_edges = 0;
    end else begin
      apb_released_edges++;
      if (apb_released_edges > 2)
        apb_reset_edges = 0;
    end
    if (started && apb_reset_edges >= 4)
      if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0 || apb_prdata !== 32'h0)
        fail($sformatf("apb outputs %b %b %h during the apb reset", apb_pready, apb_pslverr, apb_prdata));

    // a transfer ends only in its access phase, and only an ending transfer fails
    if (started && presetn === 1'b1 && apb_released_edges > 2) begin
      if (apb_pready !== 1'b0 && !(apb_psel === 1'b1 && apb_penable === 1'b1))
        fail($sformatf("apb_pready %b outside an access phase", apb_pready));
      if (apb_pslverr !== 1'b0 && apb_pready !== 1'b1)
        fail($sformatf("apb_pslverr %b without apb_pready", apb_pslverr));
    end
  end

  function automatic void push_event(event_kind_t kind, longint at, int sent = 0, int now = 0, int cells = 0);
    bench_event_t ev;
    ev.kind = kind;
    ev.cycle = at;
    ev.sent = sent;
    ev.now = now;
    ev.cells = cells;
    events.push_back(ev);
  endfunction

  function automatic void clear_traffic();
    for (int s = 0; s < 4; s++) begin
      auto_on[s] = 0;
      plans[s].delete();
    end
  endfunction

  function automatic void finish_run();
    if (model != null && mode != M_RESET)
      $display("summary after %0d cycles: %0d committed, %0d accepted, %0d cell times with a catch-up of now, %0d cells dropped for want of credit, %0d reads unchecked, %0d bank outcomes settled at the egress",
               cycle, committed_total, accepted_total, model.jumps, credit_drops, unchecked_reads, unsure_total);
    if (covers_reached + covers_missed > 0)
      $display("summary: %0d cover points reached, %0d missed", covers_reached, covers_missed);
    if (queue_level_most >= 0)
      $display("summary: link-write queue level at most %0d, bound %0d", queue_level_most, model_flows / 2 + 3);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors in run %s", errors, test_name);
    end
    $finish;
  endfunction

  // stimulus helpers

  function automatic void send_cell(int s, int flow, longint not_before = 0);
    plans[s].push_back(cell_plan(flow, not_before));
  endfunction

  function automatic void use_flows(int first, int last);
    auto_flows.delete();
    for (int f = first; f <= last && f < model_flows; f++)
      auto_flows.push_back(f);
  endfunction

  function automatic void traffic(int percent, int cap);
    auto_percent = percent;
    occupancy_cap = cap;
    for (int s = 0; s < 4; s++)
      auto_on[s] = 1;
  endfunction

  function automatic void short_cell(int s, int words, bit by_soc, longint start);
    plan_t plan;
    plan = cell_plan(5 + s, start);
    plan.kind = by_soc ? PLAN_SHORT_SOC : PLAN_SHORT_GAP;
    plan.words = words;
    plans[s].push_back(plan);
    if (by_soc)
      send_cell(s, 6 + s, 0);
  endfunction

  // timed steps, as methods so that the simulator does not copy them into every caller
  class bench_steps;

    function automatic void apb_judge(bit write, int addr, int wdata, int rdata, bit error, longint from, longint till);
      bit expect_error;
      int kind;
      int f;
      int field;
      read_check_t check;
      write_t update;
      kind = decode(addr & 'hFFC, f);
      field = addr & 'hFFC;
      expect_error = (kind == 0) || (write && kind == 1);
      if (overlaps_core_reset(from, till)) begin
        if (error !== 1'b1 || rdata !== 0)
          fail($sformatf("apb %s at %03h across a core reset ended with pslverr %b prdata %h",
                         write ? "write" : "read", addr, error, rdata));
        return;
      end
      if (error !== expect_error) begin
        fail($sformatf("apb %s at %03h: pslverr %b, expected %b", write ? "write" : "read", addr, error, expect_error));
        return;
      end
      if (expect_error) begin
        if (!write && rdata !== 0)
          fail($sformatf("apb read at %03h failed with prdata %h, expected 0", addr, rdata));
        return;
      end
      if (write) begin
        update.flow = f;
        update.is_limit = (kind == 3);
        update.value = (kind == 3) ? (wdata & 'h3FF) : (wdata & 'hFFFF);
        update.from = from;
        update.till = till;
        writes.push_back(update);
        if (kind == 3)
          reg_limit[f] = update.value;
        else
          reg_rate[f] = update.value;
        return;
      end
      if (^rdata === 1'bx) begin
        fail($sformatf("apb read at %03h returned unknown bits %h", addr, rdata));
        return;
      end
      case (kind)
        2: if (rdata !== reg_rate[f]) fail($sformatf("RATE of flow %0d read %h, expected %h", f, rdata, reg_rate[f]));
        3: if (rdata !== reg_limit[f]) fail($sformatf("LIMIT of flow %0d read %h, expected %h", f, rdata, reg_limit[f]));
        default: begin
          if (field == 'h000) begin
            if (rdata !== ID_VALUE)
              fail($sformatf("ID read %h", rdata));
          end else if (field == 'h004) begin
            if (rdata !== model_flows)
              fail($sformatf("CONFIG read %h, NFLOWS is %0d", rdata, model_flows));
          end else begin
            check.addr = field;
            check.data = rdata;
            check.from = from;
            check.till = till;
            read_checks.push_back(check);
          end
        end
      endcase
    endfunction

    function automatic longint next_c0(int ahead);
      longint c;
      c = cycle + ahead;
      while ((c % 4) != (phase + 1) % 4)
        c++;
      return c;
    endfunction

    // cell times until the link time reaches a value, taken from the model and its offset
    function automatic int cell_times_to(int target);
      return (((target - model.now - offsets[0]) & STAMP_MASK) / 16);
    endfunction

    task automatic apb_transfer(input bit write, input int addr, input int wdata,
                                output int rdata, output bit error, output longint from,
                                output longint till, output bit aborted);
      int waited;
      aborted = 0;
      @(posedge pclk);
      apb_psel_next = 1'b1;
      apb_penable_next = 1'b0;
      apb_pwrite_next = write;
      apb_paddr_next = addr[11:0];
      apb_pwdata_next = wdata;
      from = cycle;
      @(posedge pclk);
      apb_penable_next = 1'b1;
      waited = 0;
      do begin
        @(posedge pclk);
        waited++;
        if (presetn !== 1'b1) begin
          aborted = 1;
          break;
        end
        if (waited > 200) begin
          fail($sformatf("apb transfer at %03h got no apb_pready in 200 pclk cycles", addr));
          aborted = 1;
          break;
        end
      end while (apb_pready !== 1'b1);
      till = cycle;
      rdata = apb_prdata;
      error = apb_pslverr;
      apb_psel_next = 1'b0;
      apb_penable_next = 1'b0;
      apb_pwrite_next = 1'b0;
      apb_paddr_next = $urandom;
      apb_pwdata_next = $urandom;
      if (!aborted)
        apb_transfers++;
    endtask

    task automatic apb_access(input bit write, input int addr, input int wdata, output int rdata);
      bit error;
      bit aborted;
      longint from;
      longint till;
      apb_transfer(write, addr, wdata, rdata, error, from, till, aborted);
      if (!aborted)
        apb_judge(write, addr, wdata, rdata, error, from, till);
    endtask

    task automatic apb_write(int addr, int data);
      int ignored;
      apb_access(1'b1, addr, data, ignored);
    endtask

    task automatic apb_read_check(int addr);
      int ignored;
      apb_access(1'b0, addr, 0, ignored);
    endtask

    // a register write with no cell of the flow in flight, so the model knows which cells see it
    task automatic program_flow(int f, int rate, int limit);
      blocked[f] = 1;
      repeat (20) @(posedge clk);
      if (rate >= 0)
        apb_write('h100 + 16 * f, rate);
      if (limit >= 0)
        apb_write('h104 + 16 * f, limit);
      blocked[f] = 0;
    endtask

    // test steps

    task automatic wait_cycles(int count);
      repeat (count) @(posedge clk);
    endtask

    task automatic wait_credits();
      int waited;
      waited = 0;
      while (credits[0] < 3 || credits[1] < 3 || credits[2] < 3 || credits[3] < 3) begin
        @(posedge clk);
        waited++;
        if (waited > INITIAL_CREDIT_LAST + 40) begin
          fail($sformatf("initial credits %0d %0d %0d %0d after the core reset",
                         credits[0], credits[1], credits[2], credits[3]));
          break;
        end
      end
    endtask

    // core reset, with the clock running
    task automatic core_reset(int low_cycles, bit early_cell = 0);
      plan_t plan;
      @(posedge clk);
      rst_n_next = 1'b0;
      push_event(EV_RESET_FALL, cycle + 1);
      reset_windows_from.push_back(cycle + 1);
      reset_windows_till.push_back(NEVER);
      repeat (low_cycles) @(posedge clk);
      rst_n_next = 1'b1;
      push_event(EV_RESET_RISE, cycle + 1);
      // a cell ahead of the initial credits is sent without credit
      if (early_cell) begin
        plan = cell_plan(1, cycle + 4);
        plan.anyway = 1;
        plans[0].push_back(plan);
      end
      reset_windows_till[reset_windows_till.size() - 1] = cycle + 4;
      defaults();
    endtask

    task automatic apb_reset(int low_edges);
      @(posedge pclk);
      presetn_next = 1'b0;
      apb_psel_next = 1'b0;
      apb_penable_next = 1'b0;
      repeat (low_edges) @(posedge pclk);
      presetn_next = 1'b1;
      apb_transfers = 0;
    endtask

    task automatic wait_idle(int limit = 20000);
      int waited;
      waited = 0;
      while (plans[0].size() + plans[1].size() + plans[2].size() + plans[3].size() + staged_total() > 0
             || model == null || model.held > 0 || expected_cells.size() > 0 || events.size() > 0 || !synced) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail($sformatf("the block did not drain in %0d cycles (%0d cells held)", limit, model == null ? -1 : model.held));
          return;
        end
      end
      repeat (LAG + 12) @(posedge clk);
    endtask

    task automatic wait_synced(int limit = 40000);
      int waited;
      waited = 0;
      while (!synced) begin
        @(posedge clk);
        waited++;
        if (waited > limit) begin
          fail("the egress did not settle after the hold");
          return;
        end
      end
    endtask

    task automatic start_up();
      int value;
      bit error;
      longint from;
      longint till;
      bit aborted;
      repeat (6) @(posedge pclk);
      @(posedge clk);
      rst_n_next = 1'b1;
      reset_windows_from.push_back(0);
      reset_windows_till.push_back(cycle + 4);
      push_event(EV_RESET_RISE, cycle + 1);
      @(posedge pclk);
      presetn_next = 1'b1;
      repeat (2) @(posedge pclk);
      apb_transfer(1'b0, 'h004, 0, value, error, from, till, aborted);
      if (error !== 1'b0 || value < 24 || value > 36) begin
        fail($sformatf("CONFIG read %h with pslverr %b", value, error));
        value = 32;
      end
      model_flows = value;
      wait_credits();
      apb_read_check('h000);
      apb_read_check('h004);
    endtask

    task automatic check_all_registers();
      for (int a = 'h000; a <= 'h02C; a += 4)
        apb_read_check(a);
      for (int f = 0; f < model_flows; f++)
        for (int r = 0; r < 4; r++)
          apb_read_check('h100 + 16 * f + 4 * r);
    endtask

    task automatic set_rates(int rate, int limit);
      for (int f = 0; f < model_flows; f++) begin
        apb_write('h100 + 16 * f, rate);
        apb_write('h104 + 16 * f, limit);
      end
    endtask

    task automatic hold_egress();
      if (model.unsure > 0)
        fail("bench: the egress was held while the outcome of some cells is open");
      @(posedge clk);
      eg_ready_next = 1'b0;
      push_event(EV_HOLD, cycle + 1);
    endtask

    // hold the egress once every planned cell is committed, with a backlog behind it
    task automatic hold_after_backlog();
      while (plans[0].size() + plans[1].size() + plans[2].size() + plans[3].size() + staged_total() > 0)
        @(posedge clk);
      hold_egress();
      if (model.held < 8)
        fail($sformatf("bench: only %0d cells held when the egress was held", model.held));
    endtask

    // once the egress is full nothing moves, so SENT, NOW and CELLS are exact
    task automatic resolve_hold();
      int sent_value;
      int now_value;
      int cells_value;
      longint till;
      bit error;
      bit aborted;
      longint from;
      repeat (64) @(posedge clk);
      apb_transfer(1'b0, 'h014, 0, sent_value, error, from, till, aborted);
      apb_transfer(1'b0, 'h008, 0, now_value, error, from, till, aborted);
      apb_transfer(1'b0, 'h00C, 0, cells_value, error, from, till, aborted);
      push_event(EV_RESOLVE, till, sent_value, now_value, cells_value);
      wait_cycles(LAG + 8);
    endtask

    task automatic release_egress();
      @(posedge clk);
      eg_ready_next = 1'b1;
      push_event(EV_RELEASE, cycle + 1);
    endtask

    // word 0 at a chosen offset from c0
    task automatic lone_cell_latency(int s, int flow, int offset, output int latency);
      longint start;
      int id;
      plan_t plan;
      wait_idle();
      start = cycle + 8;
      while ((start % 4) != (phase + 1 + offset) % 4)
        start++;
      plan = cell_plan(flow, start);
      plan.track = 1;
      last_tracked = -1;
      plans[s].push_back(plan);
      wait_idle();
      id = last_tracked;
      if (id < 0 || !word0_out.exists(id)) begin
        fail("a lone cell never left");
        latency = 99;
        return;
      end
      latency = int'(word0_out[id] - tracked_start[id]);
    endtask

    task automatic probe();
      send_cell(0, 0);
      wait_idle();
    endtask

    task automatic drain_with_toggles(int percent_high);
      while (model.held > 0 || expected_cells.size() > 0 || mode != M_DRAIN) begin
        @(posedge clk);
        eg_ready_next = ($urandom_range(99) < percent_high);
      end
      @(posedge clk);
      eg_ready_next = 1'b1;
      wait_synced();
    endtask

    task automatic random_apb_reads(int count);
      int addresses [$] = '{'h008, 'h00C, 'h010, 'h014, 'h018, 'h01C, 'h020, 'h024, 'h028, 'h02C};
      int f;
      for (int i = 0; i < count; i++) begin
        f = $urandom_range(model_flows - 1);
        case ($urandom_range(2))
          0: apb_read_check(addresses[$urandom_range(addresses.size() - 1)]);
          1: apb_read_check('h108 + 16 * f);
          default: apb_read_check('h10C + 16 * f);
        endcase
      end
    endtask

    // planning on a copy of the model, for the patterns that depend on where tails lie

    eqm_reference plan_base;
    eqm_reference planner;
    int placement_order;
    longint plan_start;
    int plan_steps;
    int plan_stream [$];
    int plan_flow [$];
    int plan_step [$];

    task automatic quiet();
      while (plans[0].size() + plans[1].size() + plans[2].size() + plans[3].size() + staged_total() > 0)
        @(posedge clk);
      repeat (LAG + 8) @(posedge clk);
    endtask

    // a copy of the model, run through empty cell times to the one before the first planned commit
    task automatic plan_begin();
      bit none [4];
      int flow [4];
      int id [4];
      quiet();
      plan_start = next_c0(8);
      plan_base = model.duplicate();
      plan_base.bank_order = placement_order;
      for (int s = 0; s < 4; s++) begin
        none[s] = 0;
        flow[s] = 0;
        id[s] = -1;
      end
      for (longint t = processed_c3 + 4; t < plan_start + 7; t += 4)
        plan_base.cell_time(1, none, flow, id);
    endtask

    // each attempt starts from the same copy, after some empty cell times
    function automatic void plan_attempt(int idle_steps);
      planner = plan_base.duplicate();
      plan_steps = 0;
      plan_stream.delete();
      plan_flow.delete();
      plan_step.delete();
      for (int k = 0; k < idle_steps; k++)
        plan_cells('{-1, -1, -1, -1});
    endfunction

    // one planned cell time, a flow or -1 for each stream
    function automatic void plan_cells(int flows [4]);
      bit candidate [4];
      int id [4];
      for (int s = 0; s < 4; s++) begin
        candidate[s] = (flows[s] >= 0);
        id[s] = -1000000 - 4 * plan_steps - s;
        if (candidate[s]) begin
          plan_stream.push_back(s);
          plan_flow.push_back(flows[s]);
          plan_step.push_back(plan_steps);
        end
      end
      planner.cell_time(1, candidate, flows, id);
      plan_steps++;
    endfunction

    task automatic plan_send();
      foreach (plan_stream[i])
        send_cell(plan_stream[i], plan_flow[i], plan_start + 4 * plan_step[i]);
      quiet();
    endtask

    function automatic longint step_c3(int step);
      return plan_start + 7 + 4 * step;
    endfunction

    // flows that hold two cells or more with their tail in a macro, other than those given
    function automatic int tails_in(int macro, int exclude [$], ref int found [$]);
      found.delete();
      for (int f = 2; f < model_flows; f++) begin
        if (planner.count(f) < 2 || planner.tail_macro(f) != macro || f inside {exclude})
          continue;
        found.push_back(f);
      end
      return found.size();
    endfunction

    // without the probe the level cannot be seen, and only the model's placement is known
    function automatic bit level_reached(int level);
      return queue_level_most < 0 || queue_level_window >= level;
    endfunction

    function automatic void report_cover(string name, bit planned, bit reached);
      if (!planned)
        note($sformatf("cover %s: not reached, no pattern found in the model's view of placement", name));
      else if (!reached)
        note($sformatf("cover %s: not reached, the block placed cells differently from the model's assumption", name));
      else
        note($sformatf("cover %s: reached", name));
      if (planned && reached)
        covers_reached++;
      else
        covers_missed++;
    endfunction

    // Flow 0 wins whenever it holds a cell and flow 1 has a backlog that wins
    // otherwise, so that flows 2 and up keep their two cells while a pattern is
    // planned. The tails of even flows tend to lie in the lower banks.
    task automatic base_lists();
      longint c0;
      int order [$];
      for (int f = 0; f < model_flows; f++) begin
        apb_write('h100 + 16 * f, (f == 0) ? 16 : (f == 1) ? 32 : 'hFFFF);
        apb_write('h104 + 16 * f, 100);
      end
      for (int f = 2; f < 26 && f < model_flows; f++)
        order.push_back(f);
      c0 = next_c0(8);
      for (int k = 0; k < 48; k++)
        send_cell(k % 4, 1, c0 + 4 * (k / 4));
      c0 = c0 + 48;
      for (int round = 0; round < 2; round++)
        for (int i = 0; i < order.size(); i++)
          send_cell(i % 4, order[i], c0 + 4 * (i / 4) + 4 * round * (order.size() / 4));
      quiet();
    endtask

    // four link writes queued in the macro of the winner's second cell, which
    // is then the refill macro, and four more flows with tails in it
    task automatic list_stall_four_tails();
      int first [$];
      int second [$];
      int flows [4];
      int none [$];
      int macro;
      bit planned;
      base_lists();
      plan_begin();
      planned = 0;
      for (int idle = 0; idle < 12 && !planned; idle++) begin
        plan_attempt(idle);
        macro = planner.cell_macro(1, 1);
        if (planner.pick() != 1 || planner.count(1) < 3 || macro < 0)
          continue;
        if (tails_in(macro, none, first) < 4)
          continue;
        for (int s = 0; s < 4; s++)
          flows[s] = first[s];
        plan_cells(flows);
        if (planner.refill_macro != macro || tails_in(macro, first[0:3], second) < 4)
          continue;
        for (int s = 0; s < 4; s++)
          flows[s] = second[s];
        plan_cells(flows);
        planned = (planner.level[macro] == 5);
      end
      queue_level_window = -1;
      if (planned)
        plan_send();
      report_cover("list_stall_four_tails", planned, planned && level_reached(5));
      wait_idle();
    endtask

    // with every queue empty, four tails in one macro take four link writes in one cell time
    task automatic list_stall_four_tails_empty_queue();
      int found [$];
      int none [$];
      int flows [4];
      bit planned;
      base_lists();
      plan_begin();
      planned = 0;
      for (int idle = 0; idle < 8 && !planned; idle++)
        for (int m = 0; m < 4 && !planned; m++) begin
          plan_attempt(idle);
          if (planner.remaining(m) != 0 || tails_in(m, none, found) < 4)
            continue;
          for (int s = 0; s < 4; s++)
            flows[s] = found[s];
          plan_cells(flows);
          planned = (planner.level[m] == 4);
        end
      queue_level_window = -1;
      if (planned)
        plan_send();
      report_cover("list_stall_four_tails_empty_queue", planned, planned && level_reached(4));
      wait_idle();
    endtask

    // a refill whose entry is still queued takes its data from the queue
    task automatic list_refill_from_queue();
      int found [$];
      int more [$];
      int flows [4];
      int macro;
      bit planned;
      base_lists();
      plan_begin();
      planned = 0;
      for (int idle = 0; idle < 12 && !planned; idle++) begin
        plan_attempt(idle);
        plan_cells('{0, -1, -1, -1});
        if (planner.pick() != 0)
          continue;
        plan_cells('{0, 0, 0, -1});
        macro = planner.cell_macro(0, 1);
        if (planner.count(0) != 3 || macro < 0 || planner.cell_macro(0, 2) != macro)
          continue;
        if (planner.pick() != 0 || tails_in(macro, '{0}, found) < 3)
          continue;
        plan_cells('{found[0], found[1], found[2], 0});
        if (planner.refill_macro != macro || planner.level[macro] != 4 || planner.pick() != 0)
          continue;
        if (tails_in(macro, '{found[0], found[1], found[2]}, more) < 4)
          continue;
        for (int s = 0; s < 4; s++)
          flows[s] = more[s];
        plan_cells(flows);
        planned = planner.bypass_expected && planner.level[macro] == 5;
      end
      queue_level_window = -1;
      if (planned)
        plan_send();
      report_cover("list_refill_from_queue", planned, planned && level_reached(5));
      wait_idle();
    endtask

    // the winner holds three cells or more and link writes go to the macro of its second cell
    task automatic list_refill_slot();
      int found [$];
      int none [$];
      int flows [4];
      int macro;
      bit planned;
      base_lists();
      plan_begin();
      planned = 0;
      for (int idle = 0; idle < 12 && !planned; idle++) begin
        plan_attempt(idle);
        macro = planner.cell_macro(1, 1);
        if (planner.pick() != 1 || planner.count(1) < 3 || macro < 0 || tails_in(macro, none, found) < 2)
          continue;
        for (int s = 0; s < 4; s++)
          flows[s] = (s < found.size()) ? found[s] : -1;
        plan_cells(flows);
        planned = (planner.refill_macro == macro && planner.level[macro] >= 2 && planner.pick() == 1);
      end
      if (planned)
        plan_send();
      report_cover("list_refill_slot", planned, planned);
      wait_idle();
    endtask

    // The worst pattern. Every stream carries a cell in every cell time, each
    // to a flow whose tail lies in the target macro, while flow 0 wins with
    // its second cell there, which leaves that macro three write slots a cell
    // time. The lists are built first, with the tails sent on the streams
    // whose cells take the target macro's banks, and flow 1 takes the
    // dequeues meanwhile. Flow 0's stamps lie behind those of the other
    // flows, whose rate is the slowest, and ahead of flow 1's. With the even
    // banks first (order 3) a cell reaches banks 4 and 5 only as the third of
    // its cell time, or as the second while the read bank is 0 or 2, so flow 1
    // rides stream 0 there. Its cells then alternate between banks 0 and 2,
    // and stream 1 always reaches macro 2.
    task automatic worst_pattern(int order, inout real slowest, inout int deepest, inout int confirmed);
      int flows [4];
      int trial_flows [4];
      int need [$];
      int fresh [$];
      int found [$];
      int none [$];
      int target;
      int taker;
      int winner_cells;
      int pattern_from;
      int refills;
      real accepted;
      eqm_reference trial;
      target = (order == 1) ? 3 : (order == 3) ? 2 : 0;
      taker = (order == 3) ? 0 : 3;
      quiet();
      apb_write('h100, 'h1000);
      apb_write('h104, 100);
      apb_write('h110, 16);
      apb_write('h114, 100);
      for (int f = 2; f < model_flows; f++) begin
        apb_write('h100 + 16 * f, 'hFFFF);
        apb_write('h104 + 16 * f, 100);
      end
      wait_idle();
      placement_order = order;
      model.bank_order = order;
      plan_begin();
      plan_attempt(0);

      // a second cell in the target macro for every flow from 2 up, then flow 0's list
      winner_cells = 0;
      for (int k = 0; k < 200; k++) begin
        need.delete();
        fresh.delete();
        for (int f = 2; f < model_flows; f++) begin
          if (planner.count(f) == 0)
            fresh.push_back(f);
          else if (planner.count(f) < 2 || planner.tail_macro(f) != target)
            need.push_back(f);
        end
        if (need.size() + fresh.size() == 0 && winner_cells >= 16)
          break;

        // which streams reach the target macro when all four carry a cell
        trial_flows = '{2, 3, 4, 5};
        trial_flows[taker] = 1;
        trial = planner.duplicate();
        trial.cell_time(1, '{1, 1, 1, 1}, trial_flows, '{-1, -2, -3, -4});
        flows = '{-1, -1, -1, -1};
        flows[taker] = 1;
        for (int s = 0; s < 4; s++) begin
          if (s == taker)
            continue;
          if (trial.placed_bank[s] >= 0 && trial.placed_bank[s] >> 1 == target) begin
            if (need.size() > 0)
              flows[s] = need.pop_front();
            else if (fresh.size() == 0 && winner_cells < 16) begin
              flows[s] = 0;
              winner_cells++;
            end
          end else if (fresh.size() > 0) begin
            flows[s] = fresh.pop_front();
          end
        end
        plan_cells(flows);
      end

      // flow 1 sends its last cell, so that flow 0 wins from the first cell time of the pattern
      while (planner.count(1) > 0)
        plan_cells('{-1, -1, -1, -1});

      // every stream at full rate into the target macro, the last cell time possibly with three
      pattern_from = plan_steps;
      planner.level_most = 0;
      refills = 0;
      for (int k = 0; k < 40; k++) begin
        void'(tails_in(target, none, found));
        if (planner.count(0) >= 2 && planner.tail_macro(0) == target)
          found.push_back(0);
        if (found.size() < 3)
          break;
        for (int s = 0; s < 4; s++)
          flows[s] = (s < found.size()) ? found[s] : -1;
        plan_cells(flows);
        if (planner.refill_macro == target)
          refills++;
      end
      note($sformatf("worst pattern into macro %0d (bank order %0d): %0d cell times to build the lists, %0d at full rate, %0d of them with it as the refill macro",
                     target, order, pattern_from, plan_steps - pattern_from, refills));
      if (plan_steps - pattern_from < 4)
        fail($sformatf("bench: the worst pattern found only %0d cell times with four tails in macro %0d", plan_steps - pattern_from, target));

      window_from = step_c3(pattern_from);
      window_till = step_c3(plan_steps - 1);
      window_accepted = 0;
      window_cell_times = 0;
      window_full_accepted = 0;
      window_full_cell_times = 0;
      queue_level_window = -1;
      plan_send();
      wait_cycles(2 * LAG);
      note($sformatf("worst pattern into macro %0d: %0d of %0d planned cell times had a cell on every stream, queue level %0d (%0d planned)",
                     target, window_full_cell_times, plan_steps - pattern_from, queue_level_window, planner.level_most));
      if (window_full_cell_times == 0) begin
        fail("no cell time of the worst pattern had a cell on every stream");
        slowest = 0.0;
      end else begin
        accepted = real'(window_full_accepted) / window_full_cell_times;
        if (accepted < slowest)
          slowest = accepted;
        if (window_full_accepted != 4 * window_full_cell_times)
          fail($sformatf("the worst pattern accepted %0d cells in %0d cell times with a cell on every stream",
                         window_full_accepted, window_full_cell_times));
      end
      if (queue_level_window > deepest)
        deepest = queue_level_window;
      if (queue_level_most >= 0 && queue_level_window >= planner.level_most && confirmed < 0)
        confirmed = order;
      report_cover($sformatf("worst pattern with bank order %0d", order), 1, level_reached(planner.level_most));
      wait_idle();
    endtask

    // each list length from 0 to 3 wins and takes one to four cells in the same c3
    task automatic list_dequeue_and_enqueue();
      longint c0;
      apb_write('h100 + 16 * 0, 16);
      apb_write('h104 + 16 * 0, 100);
      for (int held_before = 0; held_before < 4; held_before++)
        for (int arriving = 1; arriving <= 4; arriving++) begin
          wait_idle();
          c0 = next_c0(8);
          for (int s = 0; s < held_before; s++)
            send_cell(s, 0, c0);
          for (int s = 0; s < arriving; s++)
            send_cell(s, 0, c0 + 4);
        end
      wait_idle();
    endtask

    // runs

    task automatic run_workload();
      int worst;
      int latency;
      set_rates('h200, 'h080);
      for (int f = 0; f < model_flows; f++)
        apb_write('h100 + 16 * f, 16 * (4 + (f % 8) * 7));
      probe();

      // a lone cell at each phase of the cell time
      worst = 0;
      for (int p = 0; p < 4; p++) begin
        lone_cell_latency(p, 3 + p, p, latency);
        note($sformatf("lone cell with word 0 in c%0d: latency %0d cycles", p, latency));
        if (latency < 12 || latency > 15)
          fail($sformatf("empty-buffer latency %0d cycles, outside 12 to 15", latency));
        if (latency > worst)
          worst = latency;
      end
      $display("FIGURE empty_latency_cycles %0d", worst);

      // every stream at full rate over all flows
      use_flows(0, model_flows - 1);
      auto_round_robin = 1;
      traffic(100, 1000);
      while (model.held < model_flows)
        @(posedge clk);
      window_from = cycle + LAG;
      window_till = window_from + 4 * 20;
      window_accepted = 0;
      window_sent = 0;
      window_cell_times = 0;
      wait_cycles(4 * 20 + LAG);

      // a steady load that keeps the buffer below the bank-drop range
      auto_round_robin = 0;
      traffic(100, 80);
      wait_cycles(2 * LAG);
      $display("FIGURE accepted_per_cell_time %0.2f", real'(window_accepted) / window_cell_times);
      $display("FIGURE sent_per_cell_time %0.2f", real'(window_sent) / window_cell_times);
      wait_cycles(4 * 500);
      random_apb_reads(6);
      clear_traffic();
      wait_idle();
      check_all_registers();
    endtask

    task automatic run_consecutive_wins();
      longint c0;
      set_rates('h100, 'h040);
      apb_write('h100, 16);
      for (int f = 8; f < 12; f++)
        apb_write('h100 + 16 * f, 64);
      apb_write('h100 + 16 * 20, 128);
      apb_write('h100 + 16 * 21, 64);
      probe();

      // flow 0 at the whole link against seven flows at 1/16
      c0 = next_c0(8);
      for (int k = 0; k < 4; k++)
        for (int s = 0; s < 4; s++)
          send_cell(s, (k < 3 || s == 0) ? 0 : s, c0 + 4 * k);
      for (int f = 1; f < 8; f++)
        send_cell(f % 4, f, c0 + 16);
      wait_idle();

      // equal stamps go to the lower index
      c0 = next_c0(8);
      for (int s = 0; s < 4; s++)
        send_cell(s, 11 - s, c0);
      send_cell(0, 0, c0 + 4);
      wait_idle();
      c0 = next_c0(8);
      send_cell(1, 21, c0);
      send_cell(2, 20, c0 - 4);
      send_cell(3, 8, c0 + 12);
      wait_idle();

      // a flow with two cells takes a third as it wins
      c0 = next_c0(8);
      send_cell(0, 0, c0);
      send_cell(1, 0, c0);
      send_cell(0, 0, c0 + 4);
      send_cell(0, 0, c0 + 8);
      send_cell(1, 0, c0 + 8);
      wait_idle();

      // random mixture of rates and bursts
      for (int f = 0; f < model_flows; f++)
        apb_write('h100 + 16 * f, (f % 5 == 0) ? 16 : 16 * (1 + $urandom_range(15)));
      use_flows(0, 11);
      traffic(80, 90);
      wait_cycles(4 * 400);
      use_flows(0, 1);
      traffic(100, 90);
      wait_cycles(4 * 100);
      clear_traffic();
      wait_idle();
      list_dequeue_and_enqueue();
      list_refill_slot();
      check_all_registers();
    endtask

    task automatic run_drops();
      int value;
      longint c0;
      for (int f = 0; f < model_flows; f++) begin
        apb_write('h100 + 16 * f, 16 * (1 + (f % 7)));
        apb_write('h104 + 16 * f, (f < 4) ? 2 : (f < 8) ? 0 : (f < 12) ? 5 : 1023);
      end
      probe();

      // limit drops in port order, several cells of one flow in one c3
      c0 = next_c0(8);
      for (int k = 0; k < 3; k++)
        for (int s = 0; s < 4; s++)
          send_cell(s, (k == 0) ? 1 : (k == 1) ? 9 : s, c0 + 4 * k);
      wait_idle();

      // random flows, some past NFLOWS
      use_flows(0, 15);
      index_percent = 5;
      traffic(90, 90);
      wait_cycles(4 * 300);
      random_apb_reads(4);
      program_flow(9, -1, 1);
      program_flow(2, 16, 6);
      wait_cycles(4 * 200);
      index_percent = 0;
      clear_traffic();
      wait_idle();
      check_all_registers();

      // nothing is dequeued while the egress is full, so the buffer takes cells
      // until all 512 slots are used and bank drops are exact
      for (int f = 12; f < 20; f++)
        apb_write('h104 + 16 * f, 1023);
      apb_write('h104 + 16 * 20, 4);
      fill_buffer();

      // every slot taken and freed again several times, then a second fill must reach 512
      for (int f = 12; f < 20; f++)
        apb_write('h100 + 16 * f, 0);
      churn_buffer(2);
      fill_buffer();
    endtask

    // One cell in every other cell time, so that each bank rests for a cell
    // time at every level on the way to full.
    task automatic fill_buffer();
      longint c0;
      int missing;
      for (int k = 0; k < 32; k++)
        send_cell(k % 4, 12 + (k % 8));
      hold_after_backlog();
      resolve_hold();
      // flow 20 takes every ninth cell and meets its limit of four
      missing = BUFFER_CELLS - model.held;
      c0 = next_c0(8);
      for (int k = 0; k < (missing + 8) * 9 / 8 + 1; k++)
        send_cell(0, 12 + (k % 9), c0 + 8 * k);
      quiet();
      c0 = next_c0(8);
      for (int s = 0; s < 4; s++)
        send_cell(s, 13 + s, c0);
      wait_cycles(60);
      apb_read_check('h020);
      apb_read_check('h00C);
      apb_read_check('h01C);
      apb_read_check('h108 + 16 * 13);
      release_egress();
      drain_with_toggles(60);
      wait_idle();
      check_all_registers();
    endtask

    // The buffer is filled by three streams while the egress takes one cell a
    // cell time, kept full for a while, then thinned out and emptied, so that
    // each slot is freed and taken again while its bank is being read. Near
    // full the bank outcome of a cell cannot be predicted, so it is left open
    // for flows with a rate of 0 and settled by what the egress sends.
    task automatic churn_buffer(int rounds);
      int waited;
      model.open_bank_drops = 1;
      use_flows(12, 19);
      occupancy_cap = 2000;
      for (int round = 0; round < rounds; round++) begin
        auto_percent = 100;
        for (int s = 0; s < 3; s++)
          auto_on[s] = 1;
        waited = 0;
        while (model.held < 500 && waited < 4 * 400) begin
          @(posedge clk);
          waited++;
        end
        wait_cycles(4 * 150);
        auto_percent = 35;
        wait_cycles(4 * 100);
        auto_percent = 10;
        waited = 0;
        while (model.held - model.unsure > 32 && waited < 4 * 1000) begin
          @(posedge clk);
          waited++;
        end
      end
      clear_traffic();
      wait_idle(40000);
      model.open_bank_drops = 0;
      if (unsure_total == 0)
        fail("bench: no bank outcome was left open, so the buffer never ran full");
      apb_read_check('h00C);
      apb_read_check('h010);
      apb_read_check('h020);
    endtask

    // The specification leaves open which eligible bank a cell takes, so the
    // worst pattern is planned for each assumed order, and the directed tests
    // below use the first order that the queue levels bore out.
    task automatic run_queue_stall();
      real slowest;
      int deepest;
      int confirmed;
      probe();
      slowest = 4.0;
      deepest = -1;
      confirmed = -1;
      for (int order = 0; order < 4; order++)
        worst_pattern(order, slowest, deepest, confirmed);
      $display("FIGURE queue_stall_accepted_per_cell_time %0.2f", slowest);
      if (queue_level_most >= 0)
        $display("FIGURE queue_stall_queue_level %0d", deepest);
      else
        note("no probe in this build, so the link-write queue level was not measured");
      note($sformatf("bank order borne out by the queue levels: %0d", confirmed));
      placement_order = (confirmed >= 0) ? confirmed : 0;
      model.bank_order = placement_order;
      apb_read_check('h02C);

      // the counterexamples of the list protocol
      list_stall_four_tails_empty_queue();
      list_stall_four_tails();
      list_refill_from_queue();
      check_all_registers();
    endtask

    task automatic run_clamp();
      longint c0;
      apb_write('h100, 'hFFFF);
      apb_write('h104, 1023);
      apb_write('h110, 512);
      apb_write('h120, 16);
      apb_write('h130, 'hFFFF);
      probe();

      // flow 0 at 1/4096 of the link sends two cells every cell time
      use_flows(0, 0);
      auto_round_robin = 0;
      auto_percent = 100;
      occupancy_cap = 100;
      auto_on[0] = 1;
      auto_on[1] = 1;
      wait_cycles(4 * 120);

      // four cells of it in one c3 against the clamp
      auto_on[0] = 0;
      auto_on[1] = 0;
      wait_cycles(16);
      c0 = next_c0(8);
      for (int s = 0; s < 4; s++)
        send_cell(s, 0, c0);
      wait_cycles(24);

      // conforming flows against the backlog, whose stamps now follows
      for (int k = 0; k < 20; k++) begin
        send_cell(2, 1, next_c0(8) + 64 * k);
        if (k % 4 == 0)
          send_cell(3, 2, next_c0(8) + 64 * k + 8);
        if (k % 5 == 0)
          send_cell(1, 3, next_c0(8) + 64 * k + 16);
      end
      auto_on[0] = 1;
      wait_cycles(4 * 400);
      random_apb_reads(4);
      clear_traffic();
      wait_idle(40000);
      two_flow_clamp(4, 5);

      // finishing times on either side of the clamp
      clamp_edges(6, 40, 16);
      clamp_edges(10, 24, 16);
      check_all_registers();
    endtask

    // Flows a and b run far above their rates (1/64 and 1/1,024 of the link),
    // each held at its limit of eight, alone on the link. Their stamps reach
    // the clamp after about 550 cell times, and from then on only the catch-up
    // of now keeps the virtual clock's ratio of 16 to 1.
    task automatic two_flow_clamp(int a, int b);
      int a_before;
      int b_before;
      int a_cells;
      int b_cells;
      real ratio;
      program_flow(a, 1024, 8);
      program_flow(b, 16384, 8);
      refill_stream[a] = 0;
      refill_stream[b] = 1;
      for (int k = 0; k < 8; k++) begin
        send_cell(0, a);
        send_cell(1, b);
      end
      wait_cycles(4 * 2100);
      a_before = egress_cells[a];
      b_before = egress_cells[b];
      wait_cycles(4 * 1000);
      a_cells = egress_cells[a] - a_before;
      b_cells = egress_cells[b] - b_before;
      refill_stream[a] = -1;
      refill_stream[b] = -1;
      ratio = (b_cells > 0) ? real'(a_cells) / b_cells : 1000.0;
      note($sformatf("two flows past the clamp: %0d and %0d cells in the last 1000 cell times, %0d cell times with a catch-up of now",
                     a_cells, b_cells, model.jumps));
      $display("FIGURE clamp_two_flow_ratio %0.2f", ratio);
      if (ratio < 15.0 || ratio > 17.0)
        fail($sformatf("flows %0d and %0d were served %0d to %0d (%0.2f), outside 15.0 to 17.0", a, b, a_cells, b_cells, ratio));
      wait_idle(40000);
    endtask

    // Flow pacer, at the whole link, takes a cell on stream 3 in every cell
    // time and holds the earliest head, which keeps the catch-up allowance at
    // 0 and the clamp at now + 376,831. The cells of flows low and high always
    // meet the clamp, so in one c3 both take the clamped stamp. Flow a lies
    // between them by index, and its cells are sent where their own finishing
    // time lands just below or just above that value. The egress order of the
    // three then shows on which side of the clamp each cell fell, since equal
    // stamps go to the lower index.
    task automatic clamp_edges(int a, int rate, int trials);
      longint c0;
      int low;
      int high;
      int pacer;
      int flows [4];
      int gap;
      bit below;
      int placed;
      int climbs;
      bit at_clamp;
      low = a - 1;
      high = a + 1;
      pacer = a - 2;
      for (int f = low; f <= high; f++)
        program_flow(f, 'hFFFF, 1023);
      program_flow(pacer, 16, 1023);

      // eight cells take each flow to the clamp, flow a last so that no jump follows its own
      c0 = next_c0(8);
      for (int k = 0; k < 6; k++)
        for (int s = 0; s < 4; s++)
          send_cell(s, (k < 2) ? low : (k < 4) ? high : a, c0 + 4 * k);
      quiet();
      program_flow(a, rate, -1);

      plan_begin();
      plan_attempt(0);
      for (int k = 0; k < 2; k++)
        plan_cells('{-1, -1, -1, pacer});
      for (int k = 0; k < 8 && !(meets_clamp(low) && meets_clamp(high)); k++)
        plan_cells('{low, high, -1, pacer});
      placed = 0;
      climbs = 0;
      for (int n = 0; n < trials; n++) begin
        case (n % 8)
          0: flows = '{a, a, low, pacer};
          1: flows = '{a, low, high, pacer};
          2: flows = '{low, a, high, pacer};
          3: flows = '{low, high, a, pacer};
          4: flows = '{high, low, a, pacer};
          5, 6: flows = '{a, a, high, pacer};
          default: flows = '{low, a, a, pacer};
        endcase
        below = (n % 8) inside {0, 5, 7};
        // Flow a climbs until the pattern finds a cell time or a climb has
        // met the clamp. How far below the clamp flow a starts depends on the
        // cell times that the APB writes take, so on the ratio of the clocks,
        // and no fixed number of climbs serves every ratio. Each climb that
        // stays below the clamp raises the distance by three rates less one
        // cell time; once a climb meets it, the distance is the same after
        // every further climb, so one more search decides the pattern.
        at_clamp = 0;
        forever begin
          gap = edge_gap(flows, a, pacer, below);
          if (gap >= 0 || at_clamp)
            break;
          // three cells of flow a in one c3 bring it back up to the clamp
          at_clamp = climb_meets_clamp(a);
          plan_cells('{a, a, a, pacer});
          climbs++;
        end
        if (gap < 0)
          continue;
        for (int k = 0; k < gap; k++)
          plan_cells('{-1, -1, -1, pacer});
        if (planner.catch_up_allowance() != 0)
          fail($sformatf("bench: flow %0d did not hold the earliest head ahead of clamp-edge pattern %0d", pacer, n));
        plan_cells(flows);
        placed++;
      end
      plan_send();
      wait_idle();
      note($sformatf("clamp edges of flow %0d at rate %0d: %0d of %0d patterns placed, %0d climbs", a, rate, placed, trials, climbs));
      if (placed < trials)
        fail($sformatf("bench: only %0d of %0d clamp-edge patterns found a cell time", placed, trials));
    endtask

    function automatic bit meets_clamp(int f);
      return ((eqm_reference::later(planner.last[f], planner.now) - planner.now) & STAMP_MASK) + planner.rate[f]
             > planner.clamp_distance();
    endfunction

    // whether the third cell of a climb of flow f meets the clamp; a climb
    // whose three rates do not exceed one cell time cannot raise the
    // distance, so it counts as met and ends the climbs
    function automatic bit climb_meets_clamp(int f);
      if (3 * planner.rate[f] <= CELL_TIME_STAMP)
        return 1;
      return ((eqm_reference::later(planner.last[f], planner.now) - planner.now) & STAMP_MASK) + 3 * planner.rate[f]
             > planner.clamp_distance();
    endfunction

    // Cell times with only the pacer's cell before the pattern, such that the
    // last cell of flow a lands 1 to 31 below the clamp or 1 to 2,047 above
    // it; -1 if none does.
    function automatic int edge_gap(int flows [4], int a, int pacer, bit below);
      eqm_reference probe;
      bit paced [4];
      int idle [4];
      int id [4];
      int earlier;
      int distance;
      paced = '{0, 0, 0, 1};
      idle = '{0, 0, 0, pacer};
      earlier = -1;
      foreach (flows[s])
        if (flows[s] == a)
          earlier++;
      probe = planner.duplicate();
      for (int gap = 0; gap < 12; gap++) begin
        distance = ((eqm_reference::later(probe.last[a], probe.now) - probe.now) & STAMP_MASK)
                 + (earlier + 1) * probe.rate[a] - probe.clamp_distance();
        if (below ? (distance >= -31 && distance <= -1) : (distance >= 1 && distance <= 2047))
          return gap;
        id = '{-1, -1, -1, -2000000 - gap};
        probe.cell_time(1, paced, idle, id);
      end
      return -1;
    endfunction

    task automatic run_backpressure();
      longint c0;
      for (int f = 0; f < 8; f++) begin
        apb_write('h100 + 16 * f, 64 * (f + 1));
        apb_write('h104 + 16 * f, 64);
      end
      apb_write('h100 + 16 * 8, 4096);
      apb_write('h100 + 16 * 9, 16);
      probe();

      // a backlog, then the link held for more than 2^15 cell times
      c0 = next_c0(8);
      for (int k = 0; k < 10; k++)
        for (int s = 0; s < 4; s++)
          send_cell(s, (4 * k + s) % 8, c0 + 4 * k);
      hold_after_backlog();
      resolve_hold();
      wait_cycles(4 * 33000);
      apb_read_check('h008);
      apb_read_check('h00C);
      apb_read_check('h014);

      // fresh cells during the hold must not overtake the backlog
      c0 = next_c0(8);
      for (int k = 0; k < 4; k++) begin
        send_cell(0, 8, c0 + 4 * k);
        send_cell(1, k, c0 + 4 * k);
        send_cell(2, 9, c0 + 4 * k);
      end
      wait_cycles(60);
      release_egress();
      drain_with_toggles(50);

      // the egress keeps up again
      use_flows(0, 9);
      traffic(60, 100);
      wait_cycles(4 * 200);
      clear_traffic();
      wait_idle();
      check_all_registers();
    endtask

    // A short cell of each length on each stream, then twelve cells on that
    // stream as fast as its credits allow. The crossbar takes the four cycles
    // that it may take to answer a credit, so a credit kept by the short cell
    // would leave two, which cannot carry one cell every cell time.
    task automatic short_then_full_rate();
      plan_t plan;
      real rate;
      real slowest;
      slowest = 1.0;
      crossbar_delay = 4;
      note("short cells then full rate, stream by stream");
      for (int s = 0; s < 4; s++)
        for (int words = 1; words <= 3; words++)
          for (int by_soc = 0; by_soc < 2; by_soc++) begin
            wait_idle();
            commit_log[s].delete();
            plan = cell_plan(5, 0);
            plan.kind = by_soc ? PLAN_SHORT_SOC : PLAN_SHORT_GAP;
            plan.words = words;
            plans[s].push_back(plan);
            for (int k = 0; k < 12; k++)
              send_cell(s, 8 + k, 0);
            wait_idle();
            if (commit_log[s].size() != 12) begin
              fail($sformatf("stream %0d committed %0d of twelve cells after a short cell of %0d words",
                             s, commit_log[s].size(), words));
              continue;
            end
            rate = 44.0 / (commit_log[s][11] - commit_log[s][0]);
            if (rate < slowest)
              slowest = rate;
            if (rate < 1.0)
              fail($sformatf("stream %0d carried %0.2f cells a cell time after a short cell of %0d words (ended by a new cell: %0d)",
                             s, rate, words, by_soc));
          end
      $display("FIGURE short_cells_full_rate %0.2f", slowest);
    endtask

    task automatic run_short_cells();
      longint c0;
      plan_t plan;
      int earlier_count;
      probe();
      use_flows(0, 3);

      // each length, ending by a gap or a new cell, at each phase
      for (int words = 1; words <= 3; words++)
        for (int by_soc = 0; by_soc < 2; by_soc++)
          for (int p = 0; p < 4; p++) begin
            traffic(50, 60);
            auto_on[(p + words) % 4] = 0;
            wait_cycles(8);
            c0 = next_c0(16);
            short_cell((p + words) % 4, words, by_soc, c0 + p - words);
            wait_cycles(32);
            clear_traffic();
            wait_idle();
          end
      // a second write of the response time in the same task can be lost in Verilator
      short_then_full_rate();
      crossbar_delay = 1;

      // words outside a cell
      for (int s = 0; s < 4; s++) begin
        send_cell(s, 1, 0);
        plan = cell_plan(2, 0);
        plan.kind = PLAN_STRAY;
        plan.words = 1;
        plans[s].push_back(plan);
        plans[s].push_back(plan);
        send_cell(s, 3, 0);
      end
      wait_idle();
      apb_read_check('h024);

      // three one-word cells use up the credits, so the cell after them has none
      for (int attempt = 0; attempt < 4; attempt++) begin
        earlier_count = nocredit_sent;
        c0 = next_c0(16) + attempt;
        for (int k = 0; k < 3; k++) begin
          plan = cell_plan(4, (k == 0) ? c0 : 0);
          plan.kind = PLAN_SHORT_SOC;
          plan.words = 1;
          plans[attempt].push_back(plan);
        end
        plan = cell_plan(7, 0);
        plan.anyway = 1;
        plans[attempt].push_back(plan);
        wait_cycles(64);
        wait_idle();
        if (nocredit_sent == earlier_count)
          note($sformatf("attempt %0d: the cell after three one-word cells still had a credit", attempt));
      end
      if (credit_drops == 0)
        note("no cell was dropped for want of credit: every attempt met a returned credit");
      wait_cycles(64);
      check_all_registers();
    endtask

    task automatic run_apb();
      int value;
      int kinds;
      int f;
      probe();
      use_flows(0, model_flows - 1);
      traffic(70, 90);

      // identity, decode and errors
      apb_read_check('h000);
      apb_read_check('h003);
      apb_read_check('h02C);
      apb_read_check('h030);
      apb_read_check('h0FC);
      apb_read_check('h100 + 16 * model_flows);
      apb_read_check('h4F0);
      apb_read_check('hFFC);
      apb_write('h000, 'h12345678);
      apb_write('h010, 0);
      apb_write('h02C, 0);
      apb_write('h108, 0);
      apb_write('h10C + 16 * 3, 5);
      apb_write('h100 + 16 * model_flows, 32);
      apb_write('h104 + 16 * 63, 32);
      apb_write('h050, 1);

      // programming in mid-traffic
      for (int i = 0; i < 40; i++) begin
        f = $urandom_range(model_flows - 1);
        case ($urandom_range(5))
          0: program_flow(f, 16 * $urandom_range(1, 64), -1);
          1: program_flow(f, -1, $urandom_range(0, 12));
          2: program_flow(f, $urandom, $urandom);
          3: program_flow(f, 0, -1);
          default: random_apb_reads(3);
        endcase
        apb_read_check('h100 + 16 * f);
        apb_read_check('h105 + 16 * f);
      end
      random_apb_reads(20);

      // occupancy and totals under full load
      traffic(100, 90);
      for (int i = 0; i < 12; i++) begin
        apb_read_check('h00C);
        apb_read_check('h010);
        apb_read_check('h014);
      end
      clear_traffic();
      wait_idle();
      check_all_registers();
    endtask

    task automatic core_reset_case(bit pending, bit odd);
      int value;
      int target;
      bit error;
      bit aborted;
      longint from;
      longint till;
      target = 3 + (odd ? 1 : 0);

      // traffic with programmed rates, then a core reset alone
      for (int f = 0; f < 8; f++)
        program_flow(f, 32 * (f + 1), 20);
      while ((apb_transfers % 2) != (odd ? 1 : 0))
        apb_read_check('h000);
      program_flow(target, 'h1234, -1);
      if ((apb_transfers % 2) != (odd ? 1 : 0))
        apb_read_check('h000);
      use_flows(0, 7);
      traffic(90, 90);
      wait_cycles(400);
      garbage_in_reset = 1;
      if (pending) begin
        fork
          begin
            apb_transfer(1'b0, 'h010, 0, value, error, from, till, aborted);
            if (error !== 1'b1 || value !== 0)
              fail($sformatf("an access pending across the core reset ended with pslverr %b prdata %h", error, value));
          end
          begin
            @(posedge pclk);
            repeat (3) @(posedge clk);
            clear_traffic();
            core_reset(60);
          end
        join
      end else begin
        clear_traffic();
        core_reset(30, odd && first_credit_gap >= 6);
      end
      garbage_in_reset = 0;

      // the first access after the core's synchronizer lets go is served
      repeat (3) @(posedge clk);
      apb_read_check('h100 + 16 * target);
      apb_read_check('h104 + 16 * target);
      wait_credits();
      apb_read_check('h00C);
      apb_read_check('h010);
      use_flows(0, 7);
      traffic(90, 90);
      wait_cycles(400);
      clear_traffic();
      wait_idle();
    endtask

    // A core reset of six cycles between two rising pclk edges, placed after
    // the given number of edges of a pending write of RATE. The APB end never
    // sees it. A write that reaches the core end during the reset fails; one
    // answered before it, or arriving after it, takes effect once. Either way
    // the handshake keeps its parity, so the next access is served alone.
    task automatic short_core_reset_case(bit odd, int edges, output bit failed);
      int value;
      int rate_value;
      bit error;
      bit read_error;
      bit aborted;
      bit pending;
      longint from;
      longint till;
      longint read_from;
      longint read_till;
      write_t update;
      int f;
      f = 6;
      failed = 0;
      while ((apb_transfers % 2) != (odd ? 1 : 0))
        apb_read_check('h000);
      blocked[f] = 1;
      use_flows(0, 7);
      traffic(90, 90);
      wait_cycles(200);
      pending = 1;
      fork
        begin
          apb_transfer(1'b1, 'h100 + 16 * f, 'h1234, value, error, from, till, aborted);
          pending = 0;
        end
        begin
          repeat (edges) @(posedge pclk);
          clear_traffic();
          if (pending)
            core_reset(6);
        end
      join
      if (!overlaps_core_reset(from, till)) begin
        note($sformatf("write ended before a core reset %0d pclk edges into it", edges));
        apb_judge(1'b1, 'h100 + 16 * f, 'h1234, value, error, from, till);
        blocked[f] = 0;
        wait_idle();
        return;
      end

      // the write took effect never, before the reset, or after it
      apb_transfer(1'b0, 'h100 + 16 * f, 0, rate_value, read_error, read_from, read_till, aborted);
      failed = (error === 1'b1);
      if (read_error !== 1'b0) begin
        fail($sformatf("RATE read after a core reset of six cycles failed, pslverr %b", read_error));
      end else if (error === 1'b1 && value !== 0) begin
        fail($sformatf("a write failed by a core reset of six cycles returned prdata %h", value));
      end else if (error !== 1'b0 && error !== 1'b1) begin
        fail($sformatf("a write pending across a core reset of six cycles ended with pslverr %b", error));
      end else if (rate_value == 'h1234 && error === 1'b0) begin
        update.flow = f;
        update.is_limit = 0;
        update.value = 'h1234;
        update.from = from;
        update.till = read_till;
        writes.push_back(update);
        reg_rate[f] = 'h1234;
      end else if (rate_value != 'h0200) begin
        fail($sformatf("RATE of flow %0d read %h after a write across a core reset of six cycles ended with pslverr %b",
                       f, rate_value, error));
      end
      note($sformatf("write with a core reset of six cycles %0d pclk edges into it: pslverr %b, RATE then %h",
                     edges, error, rate_value));

      // no access is replayed, and the next ones are served normally
      apb_read_check('h000);
      apb_read_check('h100 + 16 * f);
      wait_credits();
      apb_read_check('h104 + 16 * f);
      apb_read_check('h010);
      blocked[f] = 0;
      use_flows(0, 7);
      traffic(90, 90);
      wait_cycles(200);
      clear_traffic();
      wait_idle();
    endtask

    task automatic run_core_reset();
      int value;
      bit error;
      bit aborted;
      longint from;
      longint till;
      probe();
      core_reset_case(0, 1);
      core_reset_case(1, 0);
      core_reset_case(0, 0);
      core_reset_case(1, 1);

      // a short core reset at each pclk period of a pending write, after an even and an odd count
      for (int odd = 0; odd < 2; odd++) begin
        int failed_at [$];
        bit failed;
        for (int edges = 1; edges <= 5; edges++) begin
          short_core_reset_case(odd, edges, failed);
          if (failed)
            failed_at.push_back(edges);
        end
        if (failed_at.size() == 0)
          fail($sformatf("no core reset of six cycles during a pending write ended it with pslverr (%0d accesses before, mod 2)", odd));
        else
          note($sformatf("writes failed by a core reset of six cycles %0d to %0d pclk edges into them (%0d accesses before, mod 2)",
                         failed_at[0], failed_at[$], odd));
      end
      note($sformatf("first initial credit %0d to %0d cycles after rst_n was sampled high; %0d cells dropped for want of credit",
                     initial_gap_least, initial_gap_most, credit_drops));
      $display("FIGURE initial_credit_cycles %0d", initial_gap_most);

      // an access that starts while the core is in reset fails
      fork
        core_reset(200);
        begin
          repeat (40) @(posedge clk);
          apb_transfer(1'b1, 'h100, 'h40, value, error, from, till, aborted);
          if (error !== 1'b1)
            fail("a write during the core reset did not fail");
        end
      join
      repeat (3) @(posedge clk);
      apb_read_check('h100);
      wait_credits();
      probe();
      check_all_registers();
    endtask

    task automatic apb_reset_case(bit in_flight, bit odd);
      int value;
      bit error;
      bit aborted;
      longint from;
      longint till;
      while ((apb_transfers % 2) != (odd ? 1 : 0))
        apb_read_check('h004);
      program_flow(5, 'h0300, -1);
      if ((apb_transfers % 2) != (odd ? 1 : 0))
        apb_read_check('h004);
      if (in_flight) begin
        fork
          apb_transfer(1'b0, 'h014, 0, value, error, from, till, aborted);
          begin
            @(posedge pclk);
            @(posedge pclk);
            apb_reset(4);
          end
        join
      end else begin
        apb_reset(4);
      end

      // the first access after the apb reset ends is served normally
      @(posedge pclk);
      apb_read_check('h100 + 16 * 5);
      for (int f = 0; f < model_flows; f++) begin
        apb_read_check('h100 + 16 * f);
        apb_read_check('h104 + 16 * f);
      end
      random_apb_reads(6);
    endtask

    // presetn low for 4 ns, between two rising pclk edges (neither end of the
    // crossing resets) or across one (both ends reset); either way the bus
    // must see no access that it did not make
    task automatic short_apb_reset_case(bit odd, bit across_edge);
      int f;
      f = 7;
      program_flow(f, 'h0456, -1);
      while ((apb_transfers % 2) != (odd ? 1 : 0))
        apb_read_check('h004);
      @(posedge pclk);
      #(across_edge ? 7.5 : 3.5);
      presetn = 1'b0;
      #4.0;
      presetn = 1'b1;
      if (across_edge)
        apb_transfers = 0;

      // the bus stays idle, so nothing may answer it
      repeat (4) begin
        @(posedge pclk);
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
          fail($sformatf("apb_pready %b apb_pslverr %b on an idle bus after a presetn pulse of 4 ns", apb_pready, apb_pslverr));
      end
      apb_read_check('h000);
      program_flow(f, 'h0789, -1);
      apb_read_check('h100 + 16 * f);
      apb_read_check('h104 + 16 * f);
      random_apb_reads(2);
    endtask

    task automatic run_apb_reset();
      for (int f = 0; f < model_flows; f++) begin
        apb_write('h100 + 16 * f, 16 * (1 + (f % 9)));
        apb_write('h104 + 16 * f, 4 + (f % 13));
      end
      probe();
      use_flows(0, model_flows - 1);
      traffic(85, 90);
      apb_reset_case(1, 1);
      apb_reset_case(0, 0);
      apb_reset_case(1, 0);
      apb_reset_case(0, 1);
      short_apb_reset_case(1, 0);
      short_apb_reset_case(0, 0);
      short_apb_reset_case(1, 1);
      short_apb_reset_case(0, 1);
      clear_traffic();
      wait_idle();
      check_all_registers();

      // in test mode each reset comes straight from its pin
      switch_test_mode(1);
      probe();
      use_flows(0, model_flows - 1);
      traffic(85, 90);
      apb_reset_case(1, 1);
      apb_reset_case(0, 0);
      clear_traffic();
      wait_idle();
      check_all_registers();
      switch_test_mode(0);
      probe();
      apb_read_check('h010);
      apb_read_check('h014);
    endtask

    // test_mode changes only while both resets are held, so that neither reset glitches
    task automatic switch_test_mode(bit value);
      fork
        core_reset(100);
        apb_reset(8);
        begin
          repeat (50) @(posedge clk);
          test_mode = value;
        end
      join
      repeat (3) @(posedge clk);
      wait_credits();
    endtask

    // a core reset between two parts of one run, so that the second starts from the reset values
    task automatic restart_core();
      wait_idle();
      core_reset(30);
      repeat (3) @(posedge clk);
      wait_credits();
      probe();
    endtask

    // twenty cell times with a cell on every stream in each, over all flows
    task automatic full_rate_streams(string when, inout real slowest);
      longint from;
      longint till;
      int committed;
      real accepted;
      use_flows(0, model_flows - 1);
      auto_round_robin = 1;
      traffic(100, 1000);
      wait_cycles(4 * 16);
      from = cycle;
      while ((from % 4) != phase)
        from++;
      till = from + 4 * 19;
      window_from = from;
      window_till = till;
      window_accepted = 0;
      wait_cycles(int'(till - cycle) + LAG + 4);
      clear_traffic();
      for (int s = 0; s < 4; s++) begin
        committed = 0;
        for (int i = 0; i < commit_log[s].size(); i++)
          if (commit_log[s][i] >= from && commit_log[s][i] <= till)
            committed++;
        if (committed != 20)
          fail($sformatf("stream %0d committed %0d cells in 20 cell times %s", s, committed, when));
      end
      accepted = real'(window_accepted) / 20;
      note($sformatf("%0.2f cells accepted a cell time %s", accepted, when));
      if (accepted < slowest)
        slowest = accepted;
      wait_idle();
    endtask

    // The bench's crossbar keeps its credit counters in reset for 60 cycles
    // after rst_n rises, as a crossbar whose own reset leaves later would, and
    // takes the four cycles that it may take to answer a credit.
    task automatic run_late_credit();
      real slowest;
      slowest = 4.0;
      for (int f = 0; f < model_flows; f++)
        apb_write('h104 + 16 * f, 'h080);
      full_rate_streams("after power-up", slowest);

      // a core reset in mid-traffic
      use_flows(0, model_flows - 1);
      traffic(90, 90);
      wait_cycles(400);
      clear_traffic();
      core_reset(30);
      wait_credits();
      for (int f = 0; f < model_flows; f++)
        apb_write('h104 + 16 * f, 'h080);
      full_rate_streams("after a core reset in mid-traffic", slowest);
      note($sformatf("%0d credit pulses came while the crossbar's counters were held in reset", credits_lost));
      $display("FIGURE late_credit_accepted_per_cell_time %0.2f", slowest);
      check_all_registers();
    endtask

    // Once the traffic has drained every credit is back, so the crossbar
    // holds three on every stream.
    task automatic credit_conservation();
      clear_traffic();
      wait_idle();
      wait_cycles(SHORT_RETURN_CYCLES + 8);
      for (int s = 0; s < 4; s++)
        if (credits[s] != 3 || unsure_credit[s] != 0 || tx_active[s])
          fail($sformatf("credit conservation: stream %0d holds %0d credits after the traffic drained, expected 3 (%0d %0d %0d)",
                         s, credits[s] + unsure_credit[s], credits[s], unsure_credit[s], tx_active[s]));
    endtask

    task automatic run_wrap();
      longint c0;
      for (int f = 0; f < 12; f++)
        apb_write('h100 + 16 * f, 16 * (2 + f));
      apb_write('h100 + 16 * 12, 'hFFFF);
      apb_write('h104 + 16 * 12, 1023);
      probe();
      use_flows(0, 7);
      traffic(60, 100);
      wait_cycles(4 * 100);
      clear_traffic();
      wait_idle();
      apb_read_check('h008);
      wait_cycles(64);

      // at three quarters of the circle, flows 0 to 3 have been idle past 2^19
      // and flow 20 since the reset
      wait_cycles(4 * cell_times_to('hC0000));
      use_flows(8, 11);
      auto_flows.push_back(20);
      traffic(60, 60);
      wait_cycles(4 * 40);
      use_flows(0, 11);
      wait_cycles(4 * 100);
      clear_traffic();
      wait_idle();

      // backlogged flows and an over-rate flow across the wrap
      wait_cycles(4 * cell_times_to('hFF000));
      use_flows(0, 12);
      traffic(90, 90);
      wait_cycles(4 * 600);
      apb_read_check('h008);
      clear_traffic();
      wait_idle();
      check_all_registers();
    endtask

    // fill while the egress is held
    int fill_cursor;

    function automatic int fill_flow(int first, int count);
      fill_cursor++;
      return first + fill_cursor % count;
    endfunction

    // Four cells a cell time while the fourth still has a bank to spare
    // (fewer than 320 cells held), then one, so that every bank outcome is
    // known.
    task automatic fill_frozen(int target, int first, int count);
      longint c0;
      int fast;
      int slow;
      fast = 288 - model.held;
      if (fast > target - model.held)
        fast = target - model.held;
      if (fast < 0)
        fast = 0;
      fast -= fast % 4;
      slow = target - model.held - fast;
      c0 = next_c0(8);
      for (int k = 0; k < fast; k++)
        send_cell(k % 4, fill_flow(first, count), c0 + 4 * (k / 4));
      for (int k = 0; k < slow; k++)
        send_cell(0, fill_flow(first, count), c0 + 4 * (fast / 4 + k));
      quiet();
    endtask

    // A cell dequeued in c3 t shows word 0 in t+4, or right after the words
    // ahead of it have moved, so a later word 0 proves a later dequeue. The
    // check follows the laziest schedule that the rule allows, and so fails
    // only where no schedule within the rule explains the egress.
    task automatic room_case(int period, int cycles, output real share);
      longint c0;
      int cells;
      int owed_start;
      int held_start;
      longint release_at;
      longint shown_at [$];
      longint moved_at [$];
      bit showing;
      int ready_cycles;
      int carried;
      int next_cell;
      int moved;
      int owed;
      int word;
      int eligible;
      int skipped;
      longint t;
      longint due;
      longint previous;
      string first_skip;

      cells = cycles * (period - 1) / period / 4 + 16;
      if (cells > 500)
        cells = 500;

      // backlog, egress held, buffer filled
      c0 = next_c0(8);
      for (int k = 0; k < 12; k++)
        send_cell(k % 4, fill_flow(0, model_flows), c0 + 4 * (k / 4));
      hold_after_backlog();
      resolve_hold();
      fill_frozen(cells, 0, model_flows);

      // release into the pattern
      owed_start = 4 * expected_cells.size() - expected_word;
      held_start = model.held;
      room_valid.delete();
      room_ready.delete();
      @(posedge clk);
      release_at = cycle + 1;
      room_from = release_at;
      room_till = release_at + cycles + 63;
      push_event(EV_RELEASE, release_at);
      for (int i = 0; i < cycles + 64; i++) begin
        eg_ready_next = (i >= cycles) || (i % period != period - 1);
        @(posedge clk);
      end
      eg_ready_next = 1'b1;
      wait_synced();
      room_from = NEVER;
      room_till = NEVER;

      // port times of each word
      showing = 0;
      ready_cycles = 0;
      carried = 0;
      foreach (room_valid[i]) begin
        if (room_valid[i] && !showing) begin
          shown_at.push_back(release_at + i);
          showing = 1;
        end
        if (room_valid[i] && room_ready[i]) begin
          moved_at.push_back(release_at + i);
          showing = 0;
        end
        if (i < cycles && room_ready[i]) begin
          ready_cycles++;
          if (room_valid[i])
            carried++;
        end
      end
      share = real'(carried) / ready_cycles;

      // laziest schedule within the rule
      next_cell = 0;
      moved = 0;
      eligible = 0;
      skipped = 0;
      t = release_at;
      while ((t % 4) != phase)
        t++;
      for (; t < release_at + cycles; t += 4) begin
        word = owed_start + 4 * next_cell;
        if (next_cell >= held_start || word >= shown_at.size())
          break;
        while (moved < moved_at.size() && moved_at[moved] < t)
          moved++;
        owed = owed_start + 4 * next_cell - moved;
        previous = (word == 0) ? release_at - 1 : moved_at[word - 1];
        due = (t + 4 > previous + 1) ? t + 4 : previous + 1;
        if (owed <= 6) begin
          eligible++;
          if (shown_at[word] > due) begin
            if (skipped == 0)
              first_skip = $sformatf("c3 %0d with %0d words owed, word 0 of the next cell in cycle %0d, due by %0d",
                                     t, owed, shown_at[word], due);
            skipped++;
            continue;
          end
        end else if (shown_at[word] >= t + 8) begin
          continue;
        end
        if (shown_at[word] > previous + 1 && (shown_at[word] - 4) % 4 != phase)
          fail($sformatf("word 0 in cycle %0d after an empty egress, not four cycles after a c3", shown_at[word]));
        next_cell++;
      end
      if (t < release_at + cycles)
        fail($sformatf("bench: the backlog of %0d cells did not last the %0d cycles with eg_ready low one cycle in %0d",
                       held_start, cycles, period));

      note($sformatf("eg_ready low one cycle in %0d: %0d of %0d ready cycles carried a word (%0.3f), %0d cell times with cells waiting and at most six words owed",
                     period, carried, ready_cycles, share, eligible));
      if (skipped > 0)
        fail($sformatf("eg_ready low one cycle in %0d: %0d of %0d cell times with cells waiting and at most six words owed had no winner, the first at %s",
                       period, skipped, eligible, first_skip));
    endtask

    task automatic run_egress_room();
      int periods [8] = '{2, 3, 4, 5, 7, 8, 9, 13};
      real share;
      real lowest;
      for (int f = 0; f < model_flows; f++) begin
        apb_write('h100 + 16 * f, 16 * (1 + f % 4));
        apb_write('h104 + 16 * f, 32);
      end
      probe();
      lowest = 1.0;
      foreach (periods[i]) begin
        room_case(periods[i], 2000, share);
        if (share < lowest)
          lowest = share;
      end
      $display("FIGURE egress_room_ready_share %0.3f", lowest);
      check_all_registers();
    endtask

    // jump in cell times of a stamp some rates past last, after the clamp
    function automatic int jump_of(int ahead, int rates, int rate, int allowance);
      int distance;
      distance = ahead + rates * rate;
      if (distance > CLAMP_OFFSET + CELL_TIME_STAMP * allowance)
        distance = CLAMP_OFFSET + CELL_TIME_STAMP * allowance;
      return (distance / 16 - CLAMP_OFFSET / 16 > 0) ? distance / 16 - CLAMP_OFFSET / 16 : 0;
    endfunction

    task automatic read_register(int addr, output int value);
      bit error;
      bit aborted;
      longint from;
      longint till;
      apb_transfer(1'b0, addr, 0, value, error, from, till, aborted);
      if (!aborted)
        apb_judge(1'b0, addr, 0, value, error, from, till);
    endtask

    // With every bank full, four cells of flow a in one c3 are all dropped by
    // bank, so each is stamped last(a) + RATE. Flow e's head sets the
    // allowance. The fillers take their first cell at a rate of 0xFFFF and
    // the rest at 0, so that their heads lie behind flow e's and their stamps
    // never move now.
    task automatic run_bank_jump();
      longint c0;
      int a;
      int e;
      int earliest;
      int ahead;
      int allowance;
      int jump;
      int counted;
      int now_before;
      int now_after;
      int drops_before;
      int drops_after;
      int waited;
      a = 5;
      e = 6;
      for (int f = 8; f < 20; f++) begin
        apb_write('h100 + 16 * f, 'hFFFF);
        apb_write('h104 + 16 * f, 1023);
      end
      apb_write('h100 + 16 * e, 'hFD30);
      apb_write('h100 + 16 * a, 'hFFFF);
      apb_write('h104 + 16 * a, 1023);
      probe();

      // flow a runs into the clamp, so last(a) ends near now + C
      c0 = next_c0(8);
      for (int k = 0; k < 8; k++)
        send_cell(k % 4, a, c0 + 4 * (k / 4));
      wait_idle();
      program_flow(a, 'h9C40, -1);

      // one cell of each filler, then the egress held
      c0 = next_c0(8);
      for (int k = 0; k < 12; k++)
        send_cell(k % 4, 8 + k, c0 + 4 * (k / 4));
      hold_after_backlog();
      resolve_hold();
      for (int f = 8; f < 20; f++)
        apb_write('h100 + 16 * f, 0);
      send_cell(0, e);
      quiet();
      fill_frozen(BUFFER_CELLS, 8, 12);
      if (model.held != BUFFER_CELLS)
        fail($sformatf("bench: %0d cells held, the buffer was to be full", model.held));

      // expected jump
      earliest = -1;
      for (int f = 0; f < model.nflows; f++)
        if (model.count(f) > 0 && (earliest < 0 || eqm_reference::precedes(model.cells[f][0].stamp, earliest)))
          earliest = model.cells[f][0].stamp;
      allowance = (earliest - model.now) & STAMP_MASK;
      allowance = (allowance > 0 && allowance < STAMP_HALF) ? allowance / 16 : 0;
      if (allowance > CATCH_UP_LIMIT)
        allowance = CATCH_UP_LIMIT;
      ahead = (model.last[a] - model.now) & STAMP_MASK;
      jump = jump_of(ahead, 1, model.rate[a], allowance);
      counted = jump_of(ahead, 4, model.rate[a], allowance);
      note($sformatf("last(%0d) %0d ahead of now, allowance %0d cell times, jump %0d, %0d if the drops counted",
                     a, ahead, allowance, jump, counted));
      if (earliest < 0 || ahead >= STAMP_HALF || jump == 0 || jump == counted)
        fail("bench: the state does not tell a jump by the rule from one that counts the dropped cells");

      // now moves only by the jump while the egress is held
      read_register('h008, now_before);
      read_register('h020, drops_before);
      c0 = next_c0(8);
      for (int s = 0; s < 4; s++)
        send_cell(s, a, c0);
      quiet();
      read_register('h008, now_after);
      read_register('h020, drops_after);
      if (now_after != ((now_before + CELL_TIME_STAMP * jump) & STAMP_MASK))
        fail($sformatf("NOW went from %05h to %05h after four cells of flow %0d were dropped by bank in one c3, a jump of %0d cell times; expected %05h, a jump of %0d",
                       now_before, now_after, a, ((now_after - now_before) & STAMP_MASK) / 16,
                       (now_before + CELL_TIME_STAMP * jump) & STAMP_MASK, jump));
      if (drops_after != drops_before + 4)
        fail($sformatf("DROP_BANK went from %0d to %0d after four cells were dropped by bank", drops_before, drops_after));
      apb_read_check('h108 + 16 * a);
      apb_read_check('h10C + 16 * a);
      apb_read_check('h00C);

      // drain in order, then a core reset, since last(a) stays far ahead of now
      release_egress();
      waited = 0;
      while ((model.held > 0 || expected_cells.size() > 0) && waited < 8000) begin
        @(posedge clk);
        waited++;
      end
      if (waited >= 8000)
        fail($sformatf("the buffer did not drain in 8000 cycles (%0d cells held)", model.held));
      wait_cycles(LAG + 8);
      core_reset(30);
      repeat (3) @(posedge clk);
      wait_credits();
      probe();
      check_all_registers();
    endtask

    // presetn low for 15 ns from the given time ahead of a rising pclk edge,
    // so across that edge alone from more than 5 ns ahead and across the next
    // one too from less; pclk moves 0.45 ns against clk in each case
    task automatic apb_repeat_case(int index, real lead);
      int value;
      bit error;
      bit aborted;
      longint from;
      longint till;
      int edges;
      real offset;
      edges = (lead > 5.0) ? 1 : 2;
      pclk_lag = 0.45;
      apb_reset(4);

      // an even count of transfers, then the write
      @(posedge pclk);
      if (index % 2 == 1) begin
        apb_read_check('h000);
        apb_read_check('h004);
      end
      apb_write('h100, 'h1234);
      if (apb_transfers % 2 != 1)
        fail("bench: the write of RATE did not leave an odd count of transfers");

      // core reset with the apb idle
      core_reset(50);
      repeat (3) @(posedge clk);
      wait_credits();

      // short apb reset with the apb idle
      @(posedge pclk);
      offset = $realtime - 0.5 * period_ns;
      offset = offset - period_ns * $floor(offset / period_ns);
      #(10.0 - lead);
      presetn_next = 1'b0;
      presetn = 1'b0;
      #15.0;
      presetn_next = 1'b1;
      presetn = 1'b1;
      apb_transfers = 0;
      repeat (6) begin
        @(posedge pclk);
        if (apb_pready !== 1'b0 || apb_pslverr !== 1'b0)
          fail($sformatf("apb_pready %b apb_pslverr %b on an idle bus after a presetn pulse of 15 ns", apb_pready, apb_pslverr));
      end

      // no access is repeated
      apb_transfer(1'b0, 'h100, 0, value, error, from, till, aborted);
      if (aborted || error !== 1'b0 || value !== 32'h0000_0200)
        fail($sformatf("RATE of flow 0 read %08h with pslverr %b after a core reset and a presetn pulse of 15 ns across %0d pclk edges, %0.1f ns ahead of the first (pclk %0.2f ns after clk); expected 00000200 without error",
                       value, error, edges, lead, offset));
      else
        note($sformatf("presetn pulse of 15 ns across %0d pclk edges, %0.1f ns ahead of the first (pclk %0.2f ns after clk): RATE of flow 0 read %08h",
                       edges, lead, offset, value));
      apb_read_check('h000);
      apb_read_check('h104);
      apb_read_check('h100);
    endtask

    task automatic run_apb_repeat();
      real leads [12] = '{9.0, 8.0, 7.0, 6.0, 4.0, 3.0, 2.0, 1.0, 8.5, 6.5, 3.5, 1.5};
      probe();
      foreach (leads[i])
        apb_repeat_case(i, leads[i]);
      probe();
      check_all_registers();
    endtask
  endclass

  bench_steps steps;

  initial begin
    cycle = 0;
    errors = 0;
    started = 0;
    next_id = 0;
    driver_epoch = 0;
    checker_epoch = 0;
    in_reset_seen = 1;
    released_at = 0;
    first_credit_gap = -1;
    crossbar_hold = 0;
    crossbar_delay = 1;
    credits_lost = 0;
    initial_gap_least = 1000000;
    initial_gap_most = -1;
    garbage_in_reset = 0;
    nocredit_sent = 0;
    auto_percent = 0;
    auto_round_robin = 0;
    auto_cursor = 0;
    occupancy_cap = 200;
    index_percent = 0;
    model_flows = 32;
    model = null;
    mode = M_RESET;
    phase = 0;
    reset_fall = NEVER;
    reset_rise = 0;
    release_cycle = 0;
    drain_dequeues = 0;
    last_word0_move = 0;
    last_move = 0;
    expected_word = 0;
    unchecked_reads = 0;
    credit_drops = 0;
    processed_c3 = 0;
    covers_reached = 0;
    covers_missed = 0;
    synced = 0;
    window_from = NEVER;
    window_till = NEVER;
    window_accepted = 0;
    window_sent = 0;
    window_cell_times = 0;
    window_full_accepted = 0;
    window_full_cell_times = 0;
    committed_total = 0;
    accepted_total = 0;
    unsure_total = 0;
    apb_transfers = 0;
    apb_reset_edges = 0;
    apb_released_edges = 0;
    watchdog_cycles = 400000;
    for (int s = 0; s < 4; s++) begin
      credits[s] = 0;
      tx_active[s] = 0;
      tx_next[s] = 0;
      tx_words[s] = 0;
      tx_id[s] = 0;
      tx_credit[s] = 0;
      tx_start[s] = 0;
      tx_kind[s] = PLAN_CELL;
      auto_on[s] = 0;
      commit_pulse[s] = -1;
      initial_left[s] = 0;
      initial_last[s] = -1;
      nocredit_start[s] = -100;
      unsure_credit[s] = 0;
    end
    for (int f = 0; f < 64; f++) begin
      blocked[f] = 0;
      refill_stream[f] = -1;
      egress_cells[f] = 0;
    end
    for (int i = 0; i < RING; i++) begin
      seen_credit[i] = 0;
      seen_valid[i] = 0;
      seen_soc[i] = 0;
      seen_data[i] = 0;
      seen_ready[i] = 1;
    end
    defaults();
    rst_n = 1'b0;
    presetn = 1'b0;
    xb_valid = 0;
    xb_soc = 0;
    xb_data = 0;
    eg_ready = 1'b1;
    apb_psel = 0;
    apb_penable = 0;
    apb_pwrite = 0;
    apb_paddr = 0;
    apb_pwdata = 0;
    rst_n_next = 1'b0;
    presetn_next = 1'b0;
    xb_valid_next = 0;
    xb_soc_next = 0;
    xb_data_next = 0;
    eg_ready_next = 1'b1;
    apb_psel_next = 0;
    apb_penable_next = 0;
    apb_pwrite_next = 0;
    apb_paddr_next = 0;
    apb_pwdata_next = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = 0;
    void'($urandom(seed));
    started = 1;

    case (test_name)
      "drops": watchdog_cycles = 120000;
      "backpressure": watchdog_cycles = 260000;
      "apb_reset": watchdog_cycles = 120000;
      "wrap": watchdog_cycles = 420000;
      default: watchdog_cycles = 80000;
    endcase
    if (test_name == "late_credit") begin
      crossbar_hold = 60;
      crossbar_delay = 4;
    end
    steps = new();
    steps.start_up();
    case (test_name)
      "workload": steps.run_workload();
      "consecutive_wins": steps.run_consecutive_wins();
      "drops": begin
        steps.run_drops();
        steps.restart_core();
        steps.run_bank_jump();
      end
      "queue_stall": steps.run_queue_stall();
      "clamp": steps.run_clamp();
      "backpressure": begin
        steps.run_backpressure();
        steps.restart_core();
        steps.run_egress_room();
      end
      "short_cells": steps.run_short_cells();
      "apb": steps.run_apb();
      "core_reset": steps.run_core_reset();
      "apb_reset": begin
        steps.run_apb_reset();
        steps.run_apb_repeat();
      end
      "wrap": steps.run_wrap();
      "late_credit": steps.run_late_credit();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    steps.credit_conservation();
    finish_run();
  end

endmodule
