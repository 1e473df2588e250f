`timescale 1ns/1ps

package eqm_model;

  localparam int STAMP_MASK = (1 << 20) - 1;
  localparam int STAMP_HALF = 1 << 19;
  localparam int CLAMP_OFFSET = 'h5BFFF;
  localparam int CATCH_UP_LIMIT = 4096;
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

    // earliest head stamp of the cell time before, for the catch-up of now
    bit earliest_valid;
    int earliest;
    int allowance;
    int jump;
    int jumps;

    // Placement is not visible, so it is assumed: each port takes the lowest
    // eligible bank (order 0), the highest (order 1), the first from its own
    // pair on (order 2, port s from bank 2s), or the lowest with the even
    // banks ahead of the odd ones (order 3, one bank of each macro first).
    int bank_order;
    int free_slots [8];
    int cell_bank [int];
    int placed_bank [4];
    int level [4];
    int level_most;
    int queued [4][$];
    int refill_macro;
    int refill_macro_next;
    int refill_entry;
    bit bypass_expected;
    int misplaced;

    int enqueued;
    int sent;
    int drop_index;
    int drop_limit;
    int drop_bank;
    int drop_short;
    int drop_credit;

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
      earliest_valid = 0;
      earliest = 0;
      allowance = CATCH_UP_LIMIT;
      jump = 0;
      jumps = 0;
      bank_order = 0;
      for (int b = 0; b < 8; b++)
        free_slots[b] = BANK_CELLS;
      for (int m = 0; m < 4; m++) begin
        level[m] = 0;
        queued[m].delete();
      end
      level_most = 0;
      refill_macro = -1;
      refill_macro_next = -1;
      refill_entry = -1;
      bypass_expected = 0;
      misplaced = 0;
      enqueued = 0;
      sent = 0;
      drop_index = 0;
      drop_limit = 0;
      drop_bank = 0;
      drop_short = 0;
      drop_credit = 0;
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

    // catch-up allowance in cell times, from the earliest head of the cell time before
    function int catch_up_allowance();
      int distance;
      if (!earliest_valid)
        return CATCH_UP_LIMIT;
      distance = (earliest - now) & STAMP_MASK;
      if (distance == 0 || distance >= STAMP_HALF)
        return 0;
      return ((distance >> 4) < CATCH_UP_LIMIT) ? (distance >> 4) : CATCH_UP_LIMIT;
    endfunction

    // how far past now a finishing time may lie in this cell time
    function int clamp_distance();
      return CLAMP_OFFSET + CELL_TIME_STAMP * catch_up_allowance();
    endfunction

    // the unclamped difference is below 2^20, so it compares as an unsigned number
    function int finish_time(int f, int earlier);
      int base;
      int stamp_value;
      base = later(last[f], now);
      stamp_value = (base + (earlier + 1) * rate[f]) & STAMP_MASK;
      if ((((stamp_value - now) & STAMP_MASK) >> 4) >= (CLAMP_OFFSET + 1) / 16 + allowance)
        stamp_value = (now + CLAMP_OFFSET + CELL_TIME_STAMP * allowance) & STAMP_MASK;
      return stamp_value;
    endfunction

    function int catch_up_of(int stamp_value);
      int beyond;
      beyond = (((stamp_value - now) & STAMP_MASK) >> 4) - CLAMP_OFFSET / 16;
      return (beyond > 0) ? beyond : 0;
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

    // the min-find result of a cell time, whether or not its winner leaves
    function void note_earliest();
      int f;
      f = pick();
      earliest_valid = (f >= 0);
      earliest = (f >= 0) ? cells[f][0].stamp : 0;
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

    // one cell time, with no dequeue while the egress holds the scheduler back
    function void cell_time(bit dequeue_enabled, bit candidate[4], int flow[4], int id[4], int observed = -2);
      int extra[MAX_FLOWS];
      int extra_unsure[MAX_FLOWS];
      int accepted_here;
      int accepted_unsure;
      int length;
      int tail_id;
      bit was_empty;
      bit read_next;
      entry_t entry;

      foreach (extra[f]) begin
        extra[f] = 0;
        extra_unsure[f] = 0;
      end
      allowance = catch_up_allowance();
      jump = 0;

      // scheduler
      winner_flow = -1;
      winner_id = -1;
      if (dequeue_enabled && held > 0)
        winner_flow = settle_pick(observed);
      was_empty = (held == 0);
      note_earliest();
      if (winner_flow >= 0)
        winner_id = cells[winner_flow][0].id;
      read_next = (winner_flow >= 0);
      drain_queues();

      // commit in port order
      accepted_here = 0;
      accepted_unsure = 0;
      for (int s = 0; s < 4; s++) begin
        outcome[s] = ACCEPTED;
        stamp[s] = 0;
        if (!candidate[s])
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
        // a cell dropped by bank still moves now
        stamp[s] = finish_time(flow[s], extra[flow[s]]);
        if (catch_up_of(stamp[s]) > jump)
          jump = catch_up_of(stamp[s]);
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
        extra[flow[s]]++;
        accepted_here++;
        if (outcome[s] == UNSURE) begin
          extra_unsure[flow[s]]++;
          accepted_unsure++;
        end
      end

      // dequeue, then enqueue
      place(candidate, winner_flow);
      if (winner_flow >= 0) begin
        void'(cells[winner_flow].pop_front());
        held--;
        sent++;
      end
      for (int s = 0; s < 4; s++) begin
        if (!candidate[s] || !(outcome[s] inside {ACCEPTED, UNSURE}))
          continue;
        length = cells[flow[s]].size();
        if (length >= 2) begin
          tail_id = cells[flow[s]][length - 1].id;
          if (cell_bank.exists(tail_id))
            queued[cell_bank[tail_id] >> 1].push_back(tail_id);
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
      now = (now + CELL_TIME_STAMP * jump) & STAMP_MASK;
      if (jump > 0)
        jumps++;
      sweep();
      for (int m = 0; m < 4; m++) begin
        level[m] = queued[m].size();
        if (level[m] > level_most)
          level_most = level[m];
      end
      refill_macro = refill_macro_next;
      bypass_expected = 0;
      if (refill_macro >= 0)
        for (int i = 0; i < queued[refill_macro].size(); i++)
          if (queued[refill_macro][i] == refill_entry)
            bypass_expected = 1;
      last_dequeued = (winner_flow >= 0);
    endfunction

    // the slots of this cell time write the oldest queued link writes
    function void drain_queues();
      int slots;
      for (int m = 0; m < 4; m++) begin
        slots = (m == refill_macro) ? 3 : 4;
        for (int k = 0; k < slots && queued[m].size() > 0; k++)
          void'(queued[m].pop_front());
      end
    endfunction

    // level left in a queue after the slots of this cell time
    function int remaining(int m);
      int left;
      left = level[m] - ((m == refill_macro) ? 3 : 4);
      return (left > 0) ? left : 0;
    endfunction

    // banks for the accepted cells, slot freed for the winner, refill of the next cell time
    function void place(bit candidate[4], int winner);
      int read_bank;
      bit [7:0] used;
      int chosen;
      read_bank = -1;
      refill_macro_next = -1;
      refill_entry = -1;
      if (winner >= 0 && cell_bank.exists(cells[winner][0].id))
        read_bank = cell_bank[cells[winner][0].id];
      if (winner >= 0 && count(winner) >= 3 && cell_bank.exists(cells[winner][1].id)) begin
        refill_macro_next = cell_bank[cells[winner][1].id] >> 1;
        refill_entry = cells[winner][1].id;
      end
      used = 0;
      for (int s = 0; s < 4; s++) begin
        placed_bank[s] = -1;
        if (!candidate[s] || outcome[s] != ACCEPTED)
          continue;
        chosen = -1;
        for (int k = 0; k < 8 && chosen < 0; k++) begin
          int b;
          case (bank_order)
            1: b = 7 - k;
            2: b = (2 * s + k) % 8;
            3: b = 2 * (k % 4) + k / 4;
            default: b = k;
          endcase
          if (free_slots[b] > 0 && b != read_bank && !used[b])
            chosen = b;
        end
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
      occupied_least = held - unsure + accepted_here - accepted_unsure;
      occupied_most = held + accepted_here + (last_dequeued ? 1 : 0);
      if (BUFFER_CELLS - occupied_most > BANK_CELLS * busy_banks)
        return ACCEPTED;
      if (occupied_least >= BUFFER_CELLS)
        return DROPPED_BANK;
      return UNPREDICTABLE;
    endfunction

    // an empty flow whose last finishing time is behind now takes now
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
      sweep();
      return winner_id;
    endfunction

    function void restart_idle(int link_time);
      now = link_time & STAMP_MASK;
      for (int m = 0; m < 4; m++) begin
        level[m] = 0;
        queued[m].delete();
      end
      refill_macro = -1;
      earliest_valid = 0;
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
      snap.exact = 1;
      for (int f = 0; f < MAX_FLOWS; f++) begin
        snap.count[f] = (f < nflows) ? cells[f].size() : 0;
        snap.drops[f] = (f < nflows) ? (drops[f] & 'hFFFF) : 0;
      end
    endfunction
  endclass

endpackage
