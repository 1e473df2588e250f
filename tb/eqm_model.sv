`timescale 1ns/1ps

package eqm_model;

  localparam int STAMP_MASK = (1 << 20) - 1;
  localparam int STAMP_HALF = 1 << 19;
  localparam int STAMP_CLAMP = 516095;
  localparam int CELL_TIME_STAMP = 16;
  localparam int BANK_CELLS = 64;
  localparam int BUFFER_CELLS = 512;
  localparam int MAX_FLOWS = 64;

  typedef enum int {
    ACCEPTED,
    DROPPED_INDEX,
    DROPPED_LIMIT,
    DROPPED_BANK,
    UNPREDICTABLE,
    UNSURE
  } outcome_t;

  // an unsure cell may have been dropped by bank, which the egress settles
  typedef struct {
    int id;
    int stamp;
    bit unsure;
  } entry_t;

  // register values after one cell time
  typedef struct {
    longint cycle;
    int now;
    int cells;
    int enqueued;
    int sent;
    int drop_index;
    int drop_limit;
    int drop_bank;
    int drop_short;
    int drop_credit;
    int stalls;
    bit exact;
    int count[MAX_FLOWS];
    int drops[MAX_FLOWS];
  } snapshot_t;

  class eqm_reference;
    int nflows;
    entry_t cells [MAX_FLOWS][$];
    int last [MAX_FLOWS];
    int rate [MAX_FLOWS];
    int limit [MAX_FLOWS];
    int drops [MAX_FLOWS];
    int now;
    int held;
    int unsure;
    int unsure_in [MAX_FLOWS];
    bit open_bank_drops;
    bit last_dequeued;
    int last_link_writes;
    bit last_stalled;
    bit refill_now;

    // placement, assuming that each port takes the lowest eligible bank
    int free_slots [8];
    int cell_bank [int];
    int placed_bank [4];
    int level [4];
    int refill_macro;
    int refill_macro_next;
    bit stall_expected;
    int tail_macros [4];
    int misplaced;

    int enqueued;
    int sent;
    int drop_index;
    int drop_limit;
    int drop_bank;
    int drop_short;
    int drop_credit;
    int stalls;

    // results of the last cell time
    int winner_flow;
    int winner_id;
    outcome_t outcome[4];
    int stamp[4];

    function new(int flow_count);
      nflows = flow_count;
      for (int f = 0; f < MAX_FLOWS; f++) begin
        cells[f].delete();
        last[f] = 0;
        rate[f] = 'h200;
        limit[f] = 'h010;
        drops[f] = 0;
        unsure_in[f] = 0;
      end
      now = 0;
      held = 0;
      unsure = 0;
      open_bank_drops = 0;
      last_dequeued = 0;
      last_link_writes = 0;
      last_stalled = 0;
      refill_now = 0;
      for (int b = 0; b < 8; b++)
        free_slots[b] = BANK_CELLS;
      for (int m = 0; m < 4; m++)
        level[m] = 0;
      refill_macro = -1;
      refill_macro_next = -1;
      stall_expected = 0;
      misplaced = 0;
      enqueued = 0;
      sent = 0;
      drop_index = 0;
      drop_limit = 0;
      drop_bank = 0;
      drop_short = 0;
      drop_credit = 0;
      stalls = 0;
      winner_flow = -1;
      winner_id = -1;
    endfunction

    function eqm_reference duplicate();
      eqm_reference other;
      other = new this;
      return other;
    endfunction

    function int tail_macro(int f);
      if (count(f) == 0 || !cell_bank.exists(cells[f][count(f) - 1].id))
        return -1;
      return cell_bank[cells[f][count(f) - 1].id] >> 1;
    endfunction

    function int cell_macro(int f, int position);
      if (count(f) <= position || !cell_bank.exists(cells[f][position].id))
        return -1;
      return cell_bank[cells[f][position].id] >> 1;
    endfunction

    // modular order of stamps
    static function bit precedes(int a, int b);
      return ((a - b) & STAMP_MASK) >= STAMP_HALF;
    endfunction

    static function int later(int a, int b);
      return precedes(a, b) ? b : a;
    endfunction

    function int finish_time(int f, int earlier);
      int base;
      int stamp_value;
      base = later(last[f], now);
      stamp_value = (base + (earlier + 1) * rate[f]) & STAMP_MASK;
      if (((stamp_value - now) & STAMP_MASK) > STAMP_CLAMP)
        stamp_value = (now + STAMP_CLAMP) & STAMP_MASK;
      return stamp_value;
    endfunction

    function int count(int f);
      return cells[f].size();
    endfunction

    // earliest head stamp, lower index on ties
    function int pick();
      int best;
      best = -1;
      for (int f = 0; f < nflows; f++) begin
        if (cells[f].size() == 0)
          continue;
        if (best < 0 || precedes(cells[f][0].stamp, cells[best][0].stamp))
          best = f;
      end
      return best;
    endfunction

    // The earliest head, where an unsure head is kept only if the egress shows
    // it for this cell time and is otherwise taken as dropped by bank. With no
    // observation (-2), unsure cells count as held.
    function int settle_pick(int observed);
      int f;
      forever begin
        f = pick();
        if (f < 0 || !cells[f][0].unsure || observed == -2)
          return f;
        unsure--;
        unsure_in[f]--;
        if (cells[f][0].id == observed) begin
          cells[f][0].unsure = 0;
          enqueued++;
          return f;
        end
        void'(cells[f].pop_front());
        held--;
        drop_bank++;
        drops[f]++;
      end
    endfunction

    // A stall needs four candidates of four flows that hold two cells or more,
    // a refill macro that starts the cell time with four queued link writes,
    // and so three or more link writes in the c3 before.
    function bit stall_possible(bit candidate[4], int flow[4]);
      for (int s = 0; s < 4; s++) begin
        if (!candidate[s] || flow[s] >= nflows || count(flow[s]) < 2)
          return 0;
        for (int other = 0; other < s; other++)
          if (flow[other] == flow[s])
            return 0;
      end
      return refill_now && last_link_writes >= 3 && !last_stalled;
    endfunction

    // one cell time, with no dequeue while the egress holds the scheduler back
    function void cell_time(bit dequeue_enabled, bit stalled,
                            bit candidate[4], int flow[4], int id[4], int observed = -2);
      int extra[MAX_FLOWS];
      int extra_unsure[MAX_FLOWS];
      int accepted_here;
      int accepted_unsure;
      int link_writes;
      int pushes [4];
      int length;
      bit was_empty;
      bit read_next;
      entry_t entry;

      foreach (extra[f]) begin
        extra[f] = 0;
        extra_unsure[f] = 0;
      end

      // scheduler
      winner_flow = -1;
      winner_id = -1;
      if (dequeue_enabled && held > 0)
        winner_flow = settle_pick(observed);
      was_empty = (held == 0);
      if (winner_flow >= 0)
        winner_id = cells[winner_flow][0].id;
      read_next = (winner_flow >= 0);
      expect_stall(candidate, flow);

      // commit in port order
      accepted_here = 0;
      accepted_unsure = 0;
      for (int s = 0; s < 4; s++) begin
        outcome[s] = ACCEPTED;
        stamp[s] = 0;
        if (!candidate[s] || stalled)
          continue;
        if (flow[s] >= nflows) begin
          outcome[s] = DROPPED_INDEX;
          drop_index++;
          continue;
        end
        if (count(flow[s]) - unsure_in[flow[s]] + extra[flow[s]] - extra_unsure[flow[s]] >= limit[flow[s]]) begin
          outcome[s] = DROPPED_LIMIT;
          drop_limit++;
          drops[flow[s]]++;
          continue;
        end
        if (count(flow[s]) + extra[flow[s]] >= limit[flow[s]]) begin
          outcome[s] = UNPREDICTABLE;
          continue;
        end
        outcome[s] = bank_outcome(accepted_here, accepted_unsure, read_next);
        if (outcome[s] == DROPPED_BANK) begin
          drop_bank++;
          drops[flow[s]]++;
          continue;
        end
        // with a rate of 0 a drop leaves the later stamps of the flow as they are
        if (outcome[s] == UNPREDICTABLE && open_bank_drops && rate[flow[s]] == 0)
          outcome[s] = UNSURE;
        if (outcome[s] == UNPREDICTABLE)
          continue;
        stamp[s] = finish_time(flow[s], extra[flow[s]]);
        extra[flow[s]]++;
        accepted_here++;
        if (outcome[s] == UNSURE) begin
          extra_unsure[flow[s]]++;
          accepted_unsure++;
        end
      end
      if (stalled)
        stalls++;

      // dequeue, then enqueue
      place(candidate, stalled, winner_flow);
      if (winner_flow >= 0) begin
        void'(cells[winner_flow].pop_front());
        held--;
        sent++;
      end
      link_writes = 0;
      for (int m = 0; m < 4; m++)
        pushes[m] = 0;
      for (int s = 0; s < 4; s++) begin
        if (!candidate[s] || stalled || !(outcome[s] inside {ACCEPTED, UNSURE}))
          continue;
        length = cells[flow[s]].size();
        if (length >= 2) begin
          link_writes++;
          if (cell_bank.exists(cells[flow[s]][length - 1].id))
            pushes[cell_bank[cells[flow[s]][length - 1].id] >> 1]++;
        end
        if (placed_bank[s] >= 0)
          cell_bank[id[s]] = placed_bank[s];
        entry.id = id[s];
        entry.stamp = stamp[s];
        entry.unsure = (outcome[s] == UNSURE);
        cells[flow[s]].push_back(entry);
        last[flow[s]] = stamp[s];
        held++;
        if (entry.unsure) begin
          unsure++;
          unsure_in[flow[s]]++;
        end else begin
          enqueued++;
        end
      end

      if (winner_flow >= 0 || was_empty)
        now = (now + CELL_TIME_STAMP) & STAMP_MASK;
      sweep();
      for (int m = 0; m < 4; m++)
        level[m] = remaining(m) + pushes[m];
      refill_macro = refill_macro_next;
      last_dequeued = (winner_flow >= 0);
      last_link_writes = link_writes;
      last_stalled = stalled;
    endfunction

    // level left in a queue after the slots of this cell time
    function int remaining(int m);
      int left;
      left = level[m] - ((m == refill_macro) ? 3 : 4);
      return (left > 0) ? left : 0;
    endfunction

    // the stall test on the assumed placement
    function void expect_stall(bit candidate[4], int flow[4]);
      int takers [4];
      int f;
      bit counted;
      for (int m = 0; m < 4; m++)
        takers[m] = 0;
      for (int s = 0; s < 4; s++) begin
        f = flow[s];
        if (!candidate[s] || f >= nflows || count(f) < 2 || !cell_bank.exists(cells[f][count(f) - 1].id))
          continue;
        counted = 0;
        for (int other = 0; other < s; other++)
          if (candidate[other] && flow[other] == f)
            counted = 1;
        if (!counted)
          takers[cell_bank[cells[f][count(f) - 1].id] >> 1]++;
      end
      stall_expected = 0;
      for (int m = 0; m < 4; m++) begin
        tail_macros[m] = takers[m];
        if (remaining(m) + takers[m] > 4)
          stall_expected = 1;
      end
    endfunction

    // banks for the accepted cells, slot freed for the winner, refill macro of the next cell time
    function void place(bit candidate[4], bit stalled, int winner);
      int read_bank;
      bit [7:0] used;
      int chosen;
      read_bank = -1;
      refill_macro_next = -1;
      if (winner >= 0 && cell_bank.exists(cells[winner][0].id))
        read_bank = cell_bank[cells[winner][0].id];
      if (winner >= 0 && count(winner) >= 3 && cell_bank.exists(cells[winner][1].id))
        refill_macro_next = cell_bank[cells[winner][1].id] >> 1;
      refill_now = (winner >= 0 && count(winner) >= 3);
      used = 0;
      for (int s = 0; s < 4; s++) begin
        placed_bank[s] = -1;
        if (!candidate[s] || stalled || outcome[s] != ACCEPTED)
          continue;
        chosen = -1;
        for (int b = 0; b < 8 && chosen < 0; b++)
          if (free_slots[b] > 0 && b != read_bank && remaining(b >> 1) == 0 && !used[b])
            chosen = b;
        if (chosen < 0) begin
          misplaced++;
          continue;
        end
        used[chosen] = 1;
        free_slots[chosen]--;
        placed_bank[s] = chosen;
      end
      if (winner >= 0)
        release_slot(cells[winner][0].id);
    endfunction

    function void release_slot(int id);
      if (!cell_bank.exists(id))
        return;
      free_slots[cell_bank[id]]++;
      cell_bank.delete(id);
    endfunction

    // bank choice is not visible, so a bank drop is predicted only where it is
    // certain either way, which is when every asking stream finds a bank or the
    // whole buffer is full
    function outcome_t bank_outcome(int accepted_here, int accepted_unsure, bit read_next);
      int busy_banks;
      int occupied_most;
      int occupied_least;
      busy_banks = accepted_here + (read_next ? 1 : 0);
      // a macro can start the cell time with four queued link writes only after three or four were pushed
      if (last_link_writes >= 3)
        busy_banks += 2;
      occupied_least = held - unsure + accepted_here - accepted_unsure;
      occupied_most = held + accepted_here + (last_dequeued ? 1 : 0);
      if (BUFFER_CELLS - occupied_most > BANK_CELLS * busy_banks)
        return ACCEPTED;
      if (occupied_least >= BUFFER_CELLS)
        return DROPPED_BANK;
      return UNPREDICTABLE;
    endfunction

    // the background sweep cannot be seen at the ports, so it runs everywhere at once
    function void sweep();
      for (int f = 0; f < nflows; f++)
        if (cells[f].size() == 0 && precedes(last[f], now))
          last[f] = now;
    endfunction

    // a dequeue whose cell time the bench cannot see (egress held back)
    function int dequeue_now();
      int f;
      f = pick();
      if (f < 0)
        return -1;
      winner_flow = f;
      winner_id = cells[f][0].id;
      release_slot(winner_id);
      void'(cells[f].pop_front());
      held--;
      sent++;
      now = (now + CELL_TIME_STAMP) & STAMP_MASK;
      return winner_id;
    endfunction

    function void restart_idle(int link_time);
      now = link_time & STAMP_MASK;
      for (int m = 0; m < 4; m++)
        level[m] = 0;
      refill_macro = -1;
      refill_now = 0;
      last_link_writes = 0;
      last_stalled = 0;
      for (int f = 0; f < nflows; f++)
        last[f] = now;
    endfunction

    function void take(output snapshot_t snap, input longint cycle);
      snap.cycle = cycle;
      snap.now = now;
      snap.cells = held;
      snap.enqueued = enqueued;
      snap.sent = sent;
      snap.drop_index = drop_index;
      snap.drop_limit = drop_limit;
      snap.drop_bank = drop_bank;
      snap.drop_short = drop_short;
      snap.drop_credit = drop_credit;
      snap.stalls = stalls;
      snap.exact = 1;
      for (int f = 0; f < MAX_FLOWS; f++) begin
        snap.count[f] = (f < nflows) ? cells[f].size() : 0;
        snap.drops[f] = (f < nflows) ? (drops[f] & 'hFFFF) : 0;
      end
    endfunction
  endclass

endpackage
