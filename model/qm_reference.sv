// ============================================================================
// qm_reference.sv : behavioural reference model of khadi_qm
// ============================================================================

package qm_reference;

  // ==========================================================================
  // Sizes, slack and register map
  // ==========================================================================
  localparam int BUFFER_CELLS    = 1024;
  localparam int MAX_CELLS       = 144;
  localparam int RESERVE_RESET   = 128;
  localparam int RESERVE_MAX     = 880;
  localparam int SHARE_RESET     = 1024;
  localparam int SHARE_MAX       = 1024;
  localparam int ENQUEUED_MODULO = 2048;

  // The block decides a packet or a return within DECISION_SLACK cycles of
  // the port event, and may hold EGRESS_AHEAD cells between its scheduler
  // and the egress port. Outcomes that these allow are all accepted.
  localparam int DECISION_SLACK  = 8;
  localparam int EGRESS_AHEAD    = 4;
  localparam int LEFTOVER_CELLS  = 0;
  localparam int SETTLE_CYCLES   = 64;
  localparam int READY_AGE       = 16;
  localparam int HISTORY_CYCLES  = 512;

  // A cell waits from IDLE_LATENCY cycles after its first ingress beat, or
  // from IDLE_AFTER_LAST after its last one when the source leaves gaps.
  // CREDIT_SETTLE covers the four return stages, the pending search and the
  // way to the port.
  localparam int IDLE_LATENCY    = 11;
  localparam int IDLE_AFTER_LAST = 9;
  localparam int CREDIT_SETTLE   = 20;

  // A flow is judged to stay ready after its service only when its next
  // cell, its credit and its limit were settled ORDER_WINDOW cycles before.
  localparam int ORDER_WINDOW    = 48;
  localparam int ORDER_AGE       = 24;
  localparam int ORDER_SHOWN     = 5;

  localparam int ADDR_ID         = 'h0000;
  localparam int ADDR_STATUS     = 'h0001;
  localparam int ADDR_RESERVE    = 'h0002;
  localparam int ADDR_SHARE      = 'h0003;
  localparam int ADDR_COUNTERS   = 'h0010;
  localparam int ADDR_LIMIT      = 'h1000;
  localparam int ADDR_FLOW_STATE = 'h2000;
  localparam int ADDR_ENQUEUED   = 'h3000;

  localparam int DROP_FLOW       = 0;
  localparam int DROP_DISABLED   = 1;
  localparam int DROP_FULL       = 2;
  localparam int DROP_NOCREDIT   = 3;
  localparam int CUT             = 4;
  localparam int CR_BAD_FLOW     = 5;
  localparam int CR_DISABLED     = 6;
  localparam int CR_EXCESS       = 7;
  localparam int CELLS_IN        = 8;
  localparam int CELLS_OUT       = 9;
  localparam int DROP_SHARE      = 10;
  localparam int COUNTERS        = 11;

  // outcome bits: one per drop reason at its counter index, then admission
  localparam int DROP_REASONS    = (1 << DROP_FLOW) | (1 << DROP_DISABLED) | (1 << DROP_FULL)
                                 | (1 << DROP_SHARE) | (1 << DROP_NOCREDIT);
  localparam int ADMIT           = 16;
  localparam int ADMIT_ONLY      = 1 << ADMIT;

  localparam int STATUS_OK       = 0;
  localparam int STATUS_REJECTED = 1;
  localparam int STATUS_BAD      = 2;
  localparam int STATUS_BUSY     = 3;
  localparam int STATUS_ABORTED  = 4;

  function automatic string counter_name(int index);
    case (index)
      DROP_FLOW:     return "DROP_FLOW";
      DROP_DISABLED: return "DROP_DISABLED";
      DROP_FULL:     return "DROP_FULL";
      DROP_NOCREDIT: return "DROP_NOCREDIT";
      CUT:           return "CUT";
      CR_BAD_FLOW:   return "CR_BAD_FLOW";
      CR_DISABLED:   return "CR_DISABLED";
      CR_EXCESS:     return "CR_EXCESS";
      CELLS_IN:      return "CELLS_IN";
      CELLS_OUT:     return "CELLS_OUT";
      DROP_SHARE:    return "DROP_SHARE";
      default:       return "?";
    endcase
  endfunction

  function automatic bit drop_reason(int index);
    return ((DROP_REASONS >> index) & 1) == 1;
  endfunction

  function automatic string outcome_text(int outcomes);
    string text = "";
    if (outcomes[ADMIT])         text = {text, " admit"};
    if (outcomes[DROP_FLOW])     text = {text, " DROP_FLOW"};
    if (outcomes[DROP_DISABLED]) text = {text, " DROP_DISABLED"};
    if (outcomes[DROP_FULL])     text = {text, " DROP_FULL"};
    if (outcomes[DROP_SHARE])    text = {text, " DROP_SHARE"};
    if (outcomes[DROP_NOCREDIT]) text = {text, " DROP_NOCREDIT"};
    return text;
  endfunction

  // ==========================================================================
  // Packet and cell records
  // ==========================================================================
  typedef class qm_cell;

  class qm_packet;
    int          serial;
    int          flow;
    bit [255:0]  beats [$];
    int          last_bytes;
    longint      first_cycle;
    longint      beat_cycle [$];

    int          cells;
    bit          cut;
    int          outcomes;
    bit          evaluated;
    bit          maybe;
    int          decided = -1;

    // cells of the flow ahead of this packet, as admission may count them
    qm_cell      held_cells [$];
    bit          held_out   [$];
    int          held_recent;

    function new(int serial, int flow, int beat_count, int last_bytes);
      this.serial     = serial;
      this.flow       = flow;
      this.last_bytes = last_bytes;
      for (int i = 0; i < beat_count; i++)
        beats.push_back({$urandom, $urandom, $urandom, $urandom,
                         $urandom, $urandom, $urandom, $urandom});
    endfunction
  endclass

  class qm_cell;
    qm_packet    packet;
    int          index;
    bit [511:0]  data;
    int          valid_bytes;
    bit          first;
    bit          last;

    // the beat that completes the cell, after which it is written
    function int last_beat();
      int beat = 2 * index + 1;
      if (beat >= packet.beats.size())
        beat = packet.beats.size() - 1;
      return beat;
    endfunction

    function bit complete_by(longint cycle);
      int beat = last_beat();
      return packet.beat_cycle.size() > beat && packet.beat_cycle[beat] <= cycle;
    endfunction

    function int bytes_field();
      if (!last)
        return 0;
      return valid_bytes % 64;
    endfunction

    function bit data_matches(bit [511:0] seen);
      for (int i = 0; i < valid_bytes; i++)
        if (seen[8*i +: 8] != data[8*i +: 8])
          return 0;
      return 1;
    endfunction
  endclass

  // ==========================================================================
  // Model
  // ==========================================================================
  class qm_model;
    int          num_flows;

    // configuration
    int          reserve;
    int          reserve_old;
    int          reserve_next;
    bit          reserve_busy;
    longint      reserve_from;
    longint      reserve_to;

    int          share;
    int          share_old;
    int          share_next;
    bit          share_busy;
    longint      share_from;
    longint      share_to;

    int          limit       [256];
    int          limit_old   [256];
    int          limit_next  [256];
    bit          change_busy [256];
    longint      change_from [256];
    longint      change_to   [256];
    int          limit_check [256];
    int          check_old   [256];
    longint      disabled_at [256];
    int          leftovers   [256];
    int          enabled_flows;

    // flow state
    int          in_flight   [256];
    qm_cell      queue       [256][$];
    int          enqueued_sure  [256];
    int          enqueued_maybe [256];
    int          wait_cells  [256];
    int          wait_most   [2];
    int          wait_bound  [2];
    longint      last_sent   [256];
    longint      sent_log    [256][$];
    bit          started     [256];

    // round robin: services of other flows since a flow's last service
    bit          order_on    [256];
    longint      order_since [256];
    longint      order_seen  [256][256];
    int          order_judged;
    int          order_faults;

    // in-flight history, for windows around port events
    longint      log_cycle   [256][$];
    int          log_value   [256][$];
    int          log_base    [256];

    // buffer
    int          admitted_sure;
    int          admitted_maybe;
    int          sent_total;
    longint      sent_cycle  [$];
    longint      last_stall;

    // counters
    longint      count_low   [COUNTERS];
    longint      count_high  [COUNTERS];
    longint      drops_sure;
    qm_packet    to_evaluate [$];
    qm_packet    unsettled   [$];

    string       errors      [$];

    function new();
      num_flows     = 0;
      wait_most[0]  = 0;
      wait_most[1]  = 0;
      wait_bound[0] = 0;
      wait_bound[1] = 0;
      order_judged  = 0;
      order_faults  = 0;
      reset(0);
    endfunction

    // ------------------------------------------------------------------------
    // Core reset
    // ------------------------------------------------------------------------
    function void reset(longint cycle);
      reserve      = RESERVE_RESET;
      reserve_old  = RESERVE_RESET;
      reserve_next = RESERVE_RESET;
      reserve_busy = 0;
      reserve_from = cycle - 4096;
      reserve_to   = cycle - 4096;
      share        = SHARE_RESET;
      share_old    = SHARE_RESET;
      share_next   = SHARE_RESET;
      share_busy   = 0;
      share_from   = cycle - 4096;
      share_to     = cycle - 4096;
      enabled_flows = 0;
      for (int f = 0; f < 256; f++) begin
        limit[f]          = 0;
        limit_old[f]      = 0;
        limit_next[f]     = 0;
        change_busy[f]    = 0;
        change_from[f]    = cycle - 4096;
        change_to[f]      = cycle - 4096;
        limit_check[f]    = 0;
        check_old[f]      = 0;
        disabled_at[f]    = cycle;
        leftovers[f]      = 0;
        in_flight[f]      = 0;
        queue[f].delete();
        enqueued_sure[f]  = 0;
        enqueued_maybe[f] = 0;
        wait_cells[f]     = 0;
        last_sent[f]      = cycle;
        sent_log[f].delete();
        started[f]        = 0;
        order_on[f]       = 0;
        order_since[f]    = cycle;
        log_cycle[f].delete();
        log_value[f].delete();
        log_base[f]       = 0;
      end
      admitted_sure  = 0;
      admitted_maybe = 0;
      sent_total     = 0;
      sent_cycle.delete();
      last_stall     = cycle - 4096;
      for (int i = 0; i < COUNTERS; i++) begin
        count_low[i]  = 0;
        count_high[i] = 0;
      end
      drops_sure = 0;
      to_evaluate.delete();
      unsettled.delete();
    endfunction

    function void set_flows(int flows);
      num_flows = flows;
    endfunction

    function void error(string text);
      errors.push_back(text);
    endfunction

    // ------------------------------------------------------------------------
    // Histories
    // ------------------------------------------------------------------------
    function void log_flight(int f, longint cycle);
      log_cycle[f].push_back(cycle);
      log_value[f].push_back(in_flight[f]);
      while (log_cycle[f].size() > 1 && log_cycle[f][0] < cycle - HISTORY_CYCLES) begin
        log_base[f] = log_value[f][0];
        void'(log_cycle[f].pop_front());
        void'(log_value[f].pop_front());
      end
    endfunction

    // in-flight count after every event up to and including cycle
    function int flight_at(int f, longint cycle);
      for (int i = log_cycle[f].size() - 1; i >= 0; i--)
        if (log_cycle[f][i] <= cycle)
          return log_value[f][i];
      return log_base[f];
    endfunction

    function int flight_min(int f, longint from, longint to);
      int value = -1;
      for (int i = log_cycle[f].size() - 1; i >= 0; i--) begin
        if (log_cycle[f][i] > to)
          continue;
        if (value < 0 || log_value[f][i] < value)
          value = log_value[f][i];
        if (log_cycle[f][i] < from)
          return value;
      end
      if (value < 0 || log_base[f] < value)
        value = log_base[f];
      return value;
    endfunction

    function int flight_max(int f, longint from, longint to);
      int value = -1;
      for (int i = log_cycle[f].size() - 1; i >= 0; i--) begin
        if (log_cycle[f][i] > to)
          continue;
        if (log_value[f][i] > value)
          value = log_value[f][i];
        if (log_cycle[f][i] < from)
          return value;
      end
      if (log_base[f] > value)
        value = log_base[f];
      return value;
    endfunction

    // largest count that the block may show in the window: a return is
    // decided within DECISION_SLACK cycles of its port cycle, so until then
    // the count may still include it
    function int flight_max_late(int f, longint from, longint to);
      int value = flight_max(f, from, to);
      for (int i = log_cycle[f].size() - 1; i >= 0; i--) begin
        int lowered = 0;
        if (log_cycle[f][i] > to)
          continue;
        for (int j = i; j >= 0 && log_cycle[f][j] > log_cycle[f][i] - DECISION_SLACK; j--) begin
          int prior = j > 0 ? log_value[f][j - 1] : log_base[f];
          if (log_value[f][j] < prior)
            lowered += prior - log_value[f][j];
        end
        if (log_value[f][i] + lowered > value)
          value = log_value[f][i] + lowered;
        if (log_cycle[f][i] < from)
          break;
      end
      return value;
    endfunction

    function int sent_by(longint cycle);
      int later = 0;
      for (int i = sent_cycle.size() - 1; i >= 0; i--) begin
        if (sent_cycle[i] <= cycle)
          break;
        later++;
      end
      return sent_total - later;
    endfunction

    function void note_stall(longint cycle);
      last_stall = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Flow state as the block may see it
    // ------------------------------------------------------------------------
    function bit in_change(int f, longint cycle);
      return change_busy[f] || (cycle >= change_from[f] - DECISION_SLACK && cycle < change_to[f]);
    endfunction

    function void limit_options(int f, longint cycle, output bit may_off, output bit may_on,
                                output int on_limit);
      int first_value;
      int second_value;
      if (in_change(f, cycle)) begin
        first_value  = limit_old[f];
        second_value = limit_next[f];
      end else begin
        first_value  = limit[f];
        second_value = limit[f];
      end
      may_off  = first_value == 0 || second_value == 0;
      may_on   = first_value != 0 || second_value != 0;
      on_limit = first_value != 0 ? first_value : second_value;
    endfunction

    function void reserve_options(longint cycle, output int low, output int high);
      if (reserve_busy || (cycle >= reserve_from - DECISION_SLACK && cycle < reserve_to)) begin
        low  = reserve_old < reserve_next ? reserve_old : reserve_next;
        high = reserve_old < reserve_next ? reserve_next : reserve_old;
      end else begin
        low  = reserve;
        high = reserve;
      end
    endfunction

    function void share_options(longint cycle, output int low, output int high);
      if (share_busy || (cycle >= share_from - DECISION_SLACK && cycle < share_to)) begin
        low  = share_old < share_next ? share_old : share_next;
        high = share_old < share_next ? share_next : share_old;
      end else begin
        low  = share;
        high = share;
      end
    endfunction

    // 1 admitted, 0 dropped, 2 not known yet
    function int packet_state(qm_packet p);
      if (p.decided >= 0)
        return p.decided;
      if (!p.evaluated || p.maybe)
        return 2;
      return p.outcomes[ADMIT] ? 1 : 0;
    endfunction

    // cells of the flow that the block may have taken from the buffer
    // without their first beat having left yet; a flow at its limit over
    // the whole window can have none
    function int ahead(int f, longint cycle);
      return ahead_over(f, cycle, cycle);
    endfunction

    function int ahead_over(int f, longint from, longint to);
      int held = 0;
      int room;
      foreach (queue[f][i]) begin
        if (queue[f][i].packet.first_cycle >= to || held == EGRESS_AHEAD)
          break;
        held++;
      end
      if (limit[f] == 0 && !in_change(f, from) && !in_change(f, to) && from - disabled_at[f] >= SETTLE_CYCLES
          && from - last_stall >= SETTLE_CYCLES)
        return 0;
      room = limit_check[f] - flight_min(f, from - DECISION_SLACK, to);
      if (room < held)
        held = room;
      if (held < 0)
        held = 0;
      return held < EGRESS_AHEAD ? held : EGRESS_AHEAD;
    endfunction

    function int total_ahead(longint cycle);
      int sum = 0;
      for (int f = 0; f < num_flows; f++) begin
        if (queue[f].size() > 0)
          sum += ahead(f, cycle);
        if (sum >= EGRESS_AHEAD)
          return EGRESS_AHEAD;
      end
      return sum;
    endfunction

    function void flight_range(int f, longint from, longint to, output int low, output int high);
      low  = flight_min(f, from, to);
      high = flight_max(f, from, to) + ahead(f, to);
    endfunction

    // ------------------------------------------------------------------------
    // Ingress
    // ------------------------------------------------------------------------
    function void packet_start(qm_packet p, longint cycle);
      int beat_count = p.beats.size();
      int whole      = (beat_count + 1) / 2;
      p.first_cycle = cycle;
      p.cut         = whole > MAX_CELLS;
      p.cells       = p.cut ? MAX_CELLS : whole;
      p.evaluated   = 0;
      p.maybe       = 0;
      p.decided     = -1;
      if (p.flow < num_flows) begin
        hold_snapshot(p, cycle);
        for (int k = 0; k < p.cells; k++) begin
          qm_cell c = new;
          c.packet         = p;
          c.index          = k;
          c.data[255:0]    = p.beats[2*k];
          c.data[511:256]  = 2*k + 1 < beat_count ? p.beats[2*k + 1] : '0;
          c.first          = k == 0;
          c.last           = k == p.cells - 1;
          if (!c.last || p.cut)
            c.valid_bytes = 64;
          else if (beat_count % 2 == 1)
            c.valid_bytes = p.last_bytes;
          else
            c.valid_bytes = 32 + p.last_bytes;
          queue[p.flow].push_back(c);
        end
      end
      to_evaluate.push_back(p);
    endfunction

    // Every cell of earlier packets counts. A cell whose first egress beat
    // came in the last eight cycles, or that the block may have read out
    // already, may be missing.
    function void hold_snapshot(qm_packet p, longint cycle);
      int f    = p.flow;
      int room = ahead(f, cycle);
      p.held_cells.delete();
      p.held_out.delete();
      p.held_recent = 0;
      foreach (sent_log[f][i])
        if (sent_log[f][i] >= cycle - DECISION_SLACK)
          p.held_recent++;
      foreach (queue[f][i]) begin
        if (i == 0 && started[f])
          continue;
        p.held_cells.push_back(queue[f][i]);
        p.held_out.push_back(i < room);
      end
    endfunction

    function void held_at_admission(qm_packet p, output int low, output int high);
      int state;
      low  = 0;
      high = p.held_recent;
      foreach (p.held_cells[i]) begin
        state = packet_state(p.held_cells[i].packet);
        if (state == 0)
          continue;
        high++;
        if (state == 1 && !p.held_out[i])
          low++;
      end
    endfunction

    function int admission(qm_packet p);
      longint t = p.first_cycle;
      int     f = p.flow;
      int     outcomes = 0;
      bit     may_off;
      bit     may_on;
      int     on_limit;
      int     free_low;
      int     free_high;
      int     reserve_low;
      int     reserve_high;
      int     count_low_value;
      int     count_high_value;
      int     share_low;
      int     share_high;
      int     held_low;
      int     held_high;
      if (f >= num_flows)
        return 1 << DROP_FLOW;
      limit_options(f, t, may_off, may_on, on_limit);
      if (may_off)
        outcomes |= 1 << DROP_DISABLED;
      if (!may_on)
        return outcomes;

      // free cells: every cell of earlier packets counts, frees of the last
      // eight cycles may be missing
      free_low  = BUFFER_CELLS - admitted_sure - admitted_maybe + sent_by(t - 8);
      free_high = BUFFER_CELLS - admitted_sure + sent_by(t) + total_ahead(t);
      if (free_high > BUFFER_CELLS)
        free_high = BUFFER_CELLS;
      if (free_low < MAX_CELLS)
        outcomes |= 1 << DROP_FULL;
      if (free_high < MAX_CELLS)
        return outcomes;
      if (free_low < MAX_CELLS)
        free_low = MAX_CELLS;

      // share of the buffer
      share_options(t, share_low, share_high);
      held_at_admission(p, held_low, held_high);
      if (held_high >= share_low)
        outcomes |= 1 << DROP_SHARE;
      if (held_low >= share_high)
        return outcomes;

      // credit and reserve
      reserve_options(t, reserve_low, reserve_high);
      flight_range(f, t - DECISION_SLACK, t + DECISION_SLACK, count_low_value, count_high_value);
      if (count_high_value >= on_limit && free_low < MAX_CELLS + reserve_high)
        outcomes |= 1 << DROP_NOCREDIT;
      if (count_low_value < on_limit || free_high >= MAX_CELLS + reserve_low)
        outcomes |= 1 << ADMIT;
      return outcomes;
    endfunction

    function void remove_cells(qm_packet p);
      int f = p.flow;
      if (f >= num_flows)
        return;
      for (int i = queue[f].size() - 1; i >= 0; i--)
        if (queue[f][i].packet == p)
          queue[f].delete(i);
    endfunction

    function void apply(qm_packet p, bit admitted);
      int reasons = p.outcomes & DROP_REASONS;
      if (admitted) begin
        admitted_sure += p.cells;
        count_low[CELLS_IN]  += p.cells;
        count_high[CELLS_IN] += p.cells;
        if (p.cut) begin
          count_low[CUT]++;
          count_high[CUT]++;
        end
        enqueued_sure[p.flow] += p.cells;
      end else begin
        drops_sure++;
        for (int r = 0; r < COUNTERS; r++) begin
          if (drop_reason(r) && reasons[r]) begin
            count_high[r]++;
            if (reasons == (1 << r))
              count_low[r]++;
          end
        end
        remove_cells(p);
      end
    endfunction

    function void evaluate(qm_packet p);
      p.outcomes  = admission(p);
      p.evaluated = 1;
      p.held_cells.delete();
      p.held_out.delete();
      if (p.decided == 1 && !p.outcomes[ADMIT])
        error($sformatf("packet %0d to flow %0d was sent although it had to be dropped (%s )",
                        p.serial, p.flow, outcome_text(p.outcomes)));
      if (p.decided == 0 && p.outcomes == ADMIT_ONLY)
        error($sformatf("packet %0d to flow %0d had to be admitted but its cells were skipped",
                        p.serial, p.flow));
      if (p.decided == 1)
        apply(p, 1);
      else if (p.decided == 0)
        apply(p, 0);
      else if (p.outcomes == ADMIT_ONLY)
        apply(p, 1);
      else if (!p.outcomes[ADMIT])
        apply(p, 0);
      else begin
        p.maybe = 1;
        admitted_maybe += p.cells;
        count_high[CELLS_IN] += p.cells;
        if (p.cut)
          count_high[CUT]++;
        enqueued_maybe[p.flow] += p.cells;
        for (int r = 0; r < COUNTERS; r++)
          if (drop_reason(r) && p.outcomes[r])
            count_high[r]++;
        unsettled.push_back(p);
      end
    endfunction

    // settle a packet by what the egress showed
    function void decide(qm_packet p, bit admitted);
      if (!p.evaluated) begin
        p.decided = admitted;
        if (!admitted)
          remove_cells(p);
        return;
      end
      if (!p.maybe)
        return;
      p.maybe   = 0;
      p.decided = admitted;
      admitted_maybe -= p.cells;
      count_high[CELLS_IN] -= p.cells;
      if (p.cut)
        count_high[CUT]--;
      enqueued_maybe[p.flow] -= p.cells;
      for (int r = 0; r < COUNTERS; r++)
        if (drop_reason(r) && p.outcomes[r])
          count_high[r]--;
      foreach (unsettled[i])
        if (unsettled[i] == p) begin
          unsettled.delete(i);
          break;
        end
      apply(p, admitted);
    endfunction

    // evaluate packets whose decision window has closed
    function void tick(longint cycle);
      while (to_evaluate.size() > 0 && to_evaluate[0].first_cycle + DECISION_SLACK < cycle)
        evaluate(to_evaluate.pop_front());
      while (sent_cycle.size() > 0 && sent_cycle[0] < cycle - 64)
        void'(sent_cycle.pop_front());
    endfunction

    // packets still in doubt after a full drain were dropped
    function void settle_drained();
      while (unsettled.size() > 0)
        decide(unsettled[0], 0);
    endfunction

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------
    // no LIMIT change of the flow since the given cycle
    function bit limit_settled(int f, longint since);
      return !change_busy[f] && change_to[f] <= since;
    endfunction

    // The flow whose cell leaves now is appended after its service: its next
    // cell was linked and its credit and limit were settled well before D.
    // Without a stall a cell is at the port within 16 cycles of its D.
    function bit stays_ready(int f, longint cycle);
      qm_cell next;
      if (limit[f] == 0 || queue[f].size() < 2 || last_stall >= cycle - ORDER_WINDOW
          || !limit_settled(f, cycle - ORDER_WINDOW))
        return 0;
      if (packet_state(queue[f][0].packet) != 1)
        return 0;
      next = queue[f][1];
      if (packet_state(next.packet) != 1 || !next.complete_by(cycle - ORDER_AGE))
        return 0;
      return flight_max(f, cycle - ORDER_WINDOW, cycle) + ORDER_WINDOW / 2 < limit[f];
    endfunction

    // cycle by which the first egress beat of a cell is due on an idle port
    function longint due_cycle(qm_cell c);
      longint first_beat = c.packet.beat_cycle[2 * c.index];
      longint last_beat  = c.packet.beat_cycle[c.last_beat()];
      if (last_beat + IDLE_AFTER_LAST > first_beat + IDLE_LATENCY)
        return last_beat + IDLE_AFTER_LAST;
      return first_beat + IDLE_LATENCY;
    endfunction

    // cells of the flow whose first egress beat came after the given cycle
    function int sent_after(int f, longint from);
      int n = 0;
      for (int i = sent_log[f].size() - 1; i >= 0 && sent_log[f][i] > from; i--)
        n++;
      return n;
    endfunction

    // The oldest unsent cell of a flow waits once it is due, while the flow
    // is enabled and has had credit for CREDIT_SETTLE cycles. The block
    // counts a cell from its service, so the cells that left in that time
    // may have used the credit while on their way. The first such cell
    // found is returned, else null.
    function qm_cell waiting_cell(longint cycle);
      qm_cell c;
      int     index;
      for (int f = 0; f < num_flows; f++) begin
        index = started[f] ? 1 : 0;
        if (queue[f].size() <= index || limit[f] == 0 || !limit_settled(f, cycle - CREDIT_SETTLE))
          continue;
        c = queue[f][index];
        if (packet_state(c.packet) != 1 || !c.complete_by(cycle))
          continue;
        if (due_cycle(c) > cycle)
          continue;
        if (flight_max(f, cycle - CREDIT_SETTLE, cycle) + sent_after(f, cycle - CREDIT_SETTLE) < limit[f])
          return c;
      end
      return null;
    endfunction

    // With a margin of EGRESS_AHEAD the block surely has credit for the flow.
    // With none, cells between its scheduler and the port may still use it up.
    function bit flow_ready(int f, longint cycle, int margin = EGRESS_AHEAD);
      qm_cell head;
      int     last_beat;
      if (limit[f] == 0 || in_change(f, cycle) || queue[f].size() == 0)
        return 0;
      head = queue[f][0];
      if (!head.packet.evaluated || head.packet.maybe)
        return 0;
      last_beat = 2 * head.index + 1;
      if (last_beat >= head.packet.beats.size())
        last_beat = head.packet.beats.size() - 1;
      if (head.packet.beat_cycle.size() <= last_beat)
        return 0;
      if (cycle - head.packet.beat_cycle[last_beat] < READY_AGE)
        return 0;
      return flight_max(f, cycle - READY_AGE, cycle) + margin < limit[f];
    endfunction

    // first beat of a cell: the count of cells in flight rises
    function void egress_first(int f, longint cycle);
      int bound;
      if (f >= num_flows) begin
        error($sformatf("egress cell of flow %0d, which is out of range", f));
        return;
      end
      if (in_flight[f] + 1 > limit_check[f])
        error($sformatf("flow %0d sent a cell with %0d in flight against a limit of %0d",
                        f, in_flight[f], limit_check[f]));
      if (limit[f] == 0 && !in_change(f, cycle)) begin
        leftovers[f]++;
        if (leftovers[f] > LEFTOVER_CELLS)
          error($sformatf("flow %0d sent its cell number %0d after it was disabled",
                          f, leftovers[f]));
      end
      in_flight[f]++;
      log_flight(f, cycle);
      sent_log[f].push_back(cycle);
      while (sent_log[f][0] < cycle - 4096)
        void'(sent_log[f].pop_front());
      started[f] = 1;
      sent_total++;
      sent_cycle.push_back(cycle);
      count_low[CELLS_OUT]++;
      count_high[CELLS_OUT]++;

      // A ready flow is served before many cells of others leave. A flow that
      // becomes ready is served in the round under way or the next, and a
      // round serves each flow once, which gives 2(n - 1) cells. Four more can
      // be between S and the port, and the return stages and the pending
      // search delay the choice by four cell times. A flow is judged with no
      // margin, so this holds at every limit. A flow whose credit is taken by
      // a cell not yet at the port only looks ready until that cell leaves,
      // with at most three cells of others ahead of it.
      bound = 2 * enabled_flows + 8;
      for (int g = 0; g < num_flows; g++) begin
        if (g == f)
          wait_cells[g] = 0;
        else if (flow_ready(g, cycle, 0)) begin
          wait_cells[g]++;
          if (wait_cells[g] > wait_most[limit[g] >= 5]) begin
            wait_most[limit[g] >= 5]  = wait_cells[g];
            wait_bound[limit[g] >= 5] = bound;
          end
          if (wait_cells[g] == bound + 1)
            error($sformatf("flow %0d holds cells and credit but %0d cells of other flows left before it",
                            g, bound + 1));
        end else
          wait_cells[g] = 0;
      end

      // Between two services of a flow that stays ready, no other flow is
      // served more than once. The egress keeps the order of service, so
      // first beats are compared. A listed flow stays ready until a LIMIT
      // write, because its count only falls while it is listed.
      for (int g = 0; g < num_flows; g++) begin
        if (g == f || !order_on[g])
          continue;
        if (limit[g] == 0 || in_change(g, cycle))
          order_on[g] = 0;
        else if (order_seen[g][f] > order_since[g]) begin
          order_faults++;
          if (order_faults <= ORDER_SHOWN)
            error($sformatf("Specification 8, round robin: flow %0d served at cycles %0d and %0d, both after the service of flow %0d at %0d, which stayed ready and was not served again",
                            f, order_seen[g][f], cycle, g, order_since[g]));
          order_on[g] = 0;
        end else
          order_seen[g][f] = cycle;
      end
      if (order_on[f])
        order_judged++;
      order_on[f]    = stays_ready(f, cycle);
      order_since[f] = cycle;
      last_sent[f] = cycle;
    endfunction

    function bit cell_matches(qm_cell c, bit [511:0] data, bit first, bit last, int bytes_field);
      return c.first == first && c.last == last && c.bytes_field() == bytes_field && c.data_matches(data);
    endfunction

    // whole cell: order, flags and data
    function string egress_cell(int f, bit [511:0] data, bit first, bit last, int bytes_field,
                                output qm_cell hit);
      qm_cell c;
      string  text = "";
      hit = null;
      if (f >= num_flows)
        return "";
      forever begin
        if (queue[f].size() == 0)
          return $sformatf("flow %0d sent a cell that it does not hold", f);
        c = queue[f][0];
        if (c.packet.decided == 1 || (c.packet.evaluated && !c.packet.maybe))
          break;
        if (cell_matches(c, data, first, last, bytes_field)) begin
          decide(c.packet, 1);
          break;
        end
        decide(c.packet, 0);
      end
      c = queue[f].pop_front();
      started[f] = 0;
      hit = c;
      if (c.first != first)
        text = {text, $sformatf(" first %0d expected %0d", first, c.first)};
      if (c.last != last)
        text = {text, $sformatf(" last %0d expected %0d", last, c.last)};
      if (c.bytes_field() != bytes_field)
        text = {text, $sformatf(" bytes %0d expected %0d", bytes_field, c.bytes_field())};
      if (!c.data_matches(data))
        for (int i = 0; i < c.valid_bytes; i++)
          if (data[8*i +: 8] != c.data[8*i +: 8]) begin
            text = {text, $sformatf(" data differs from byte %0d (%h, expected %h)", i, data[8*i +: 8], c.data[8*i +: 8])};
            break;
          end
      if (text != "")
        return $sformatf("flow %0d packet %0d cell %0d:%s", f, c.packet.serial, c.index, text);
      return "";
    endfunction

    // ------------------------------------------------------------------------
    // Credit return
    // ------------------------------------------------------------------------
    function void credit_return(int f, int count, longint cycle);
      bit may_off;
      bit may_on;
      int on_limit;
      int earlier;
      int most;
      if (f >= num_flows) begin
        count_low[CR_BAD_FLOW]++;
        count_high[CR_BAD_FLOW]++;
        return;
      end
      if (count == 0)
        return;
      limit_options(f, cycle, may_off, may_on, on_limit);
      if (may_off)
        count_high[CR_DISABLED]++;
      if (may_off && !may_on)
        count_low[CR_DISABLED]++;

      // too large for every count that the block may hold, or for the
      // count of cells that left before this cycle
      earlier = flight_at(f, cycle - 1);
      most   = flight_max(f, cycle - DECISION_SLACK, cycle) + ahead(f, cycle);
      if (count > earlier)
        count_high[CR_EXCESS]++;
      if (count > most)
        count_low[CR_EXCESS]++;
      in_flight[f] = in_flight[f] > count ? in_flight[f] - count : 0;
      log_flight(f, cycle);
    endfunction

    // a return near the end of the sweep, which may or may not be taken
    function void credit_return_uncertain(int f, int count);
      if (f >= num_flows) begin
        count_high[CR_BAD_FLOW]++;
        return;
      end
      if (count == 0)
        return;
      count_high[CR_DISABLED]++;
      count_high[CR_EXCESS]++;
    endfunction

    // ------------------------------------------------------------------------
    // Register writes
    // ------------------------------------------------------------------------
    function void limit_request(int f, int value, longint cycle);
      int v = value & 'h7F;
      limit_old[f]   = limit[f];
      change_busy[f] = 1;
      change_from[f] = cycle;
      check_old[f]   = limit_check[f];
      if (v == 0)
        limit_next[f] = 0;
      else if (limit[f] != 0)
        limit_next[f] = limit[f];
      else begin
        limit_next[f] = v;
        if (v > limit_check[f])
          limit_check[f] = v;
      end
    endfunction

    function string limit_response(int f, int value, int status, int data, longint cycle);
      int    v = value & 'h7F;
      bit    may_accept;
      bit    may_reject;
      int    low;
      int    high;
      string text = "";
      change_busy[f] = 0;
      change_to[f]   = cycle;
      if (v == 0) begin
        may_accept = 1;
        may_reject = 0;
      end else if (limit_old[f] != 0) begin
        may_accept = 0;
        may_reject = 1;
      end else begin
        flight_range(f, change_from[f] - DECISION_SLACK, cycle, low, high);
        may_accept = low == 0;
        may_reject = high > 0;
      end
      if (status == STATUS_OK) begin
        if (!may_accept)
          text = $sformatf("LIMIT[%0d] write of %0d accepted, expected REJECTED", f, v);
        else if (data != v)
          text = $sformatf("LIMIT[%0d] write of %0d answered with data %0d", f, v, data);
        if (v == 0 && limit[f] != 0) begin
          disabled_at[f] = cycle;
          leftovers[f]   = 0;
          enabled_flows--;
        end
        if (v != 0) begin
          limit_check[f] = v;
          leftovers[f]   = 0;
          if (limit[f] == 0)
            enabled_flows++;
        end
        limit[f]      = v;
        limit_next[f] = v;
      end else if (status == STATUS_REJECTED) begin
        if (!may_reject)
          text = $sformatf("LIMIT[%0d] write of %0d REJECTED, expected OK", f, v);
        else if (data != limit[f])
          text = $sformatf("LIMIT[%0d] write of %0d REJECTED with data %0d, limit is %0d",
                           f, v, data, limit[f]);
        limit_next[f]  = limit[f];
        limit_old[f]   = limit[f];
        limit_check[f] = check_old[f];
      end else
        text = $sformatf("LIMIT[%0d] write of %0d answered with status %0d", f, v, status);
      return text;
    endfunction

    // a write whose outcome is unknown, such as one cut by a reset
    function void limit_lost(int f, longint cycle);
      change_busy[f] = 0;
      change_to[f]   = cycle;
    endfunction

    // a write of unknown outcome, settled by a read of the limit afterwards
    function void limit_settle(int f, int value, longint cycle);
      change_busy[f] = 0;
      change_to[f]   = cycle;
      if (value == limit[f])
        limit_check[f] = check_old[f];
      else if (value != 0)
        limit_check[f] = value;
      if (value == 0 && limit[f] != 0) begin
        disabled_at[f] = cycle;
        leftovers[f]   = 0;
        enabled_flows--;
      end
      if (value != 0 && limit[f] == 0) begin
        leftovers[f] = 0;
        enabled_flows++;
      end
      limit[f]      = value;
      limit_old[f]  = value;
      limit_next[f] = value;
    endfunction

    function int reserve_request(int value, longint cycle);
      int v = value & 'h3FF;
      if (v > RESERVE_MAX)
        v = RESERVE_MAX;
      reserve_old  = reserve;
      reserve_next = v;
      reserve_busy = 1;
      reserve_from = cycle;
      return v;
    endfunction

    function void reserve_response(longint cycle);
      reserve      = reserve_next;
      reserve_busy = 0;
      reserve_to   = cycle;
    endfunction

    function int share_request(int value, longint cycle);
      int v = value & 'h7FF;
      if (v > SHARE_MAX)
        v = SHARE_MAX;
      share_old  = share;
      share_next = v;
      share_busy = 1;
      share_from = cycle;
      return v;
    endfunction

    function void share_response(longint cycle);
      share      = share_next;
      share_busy = 0;
      share_to   = cycle;
    endfunction

    // ------------------------------------------------------------------------
    // Register reads
    // ------------------------------------------------------------------------
    function void counter_range(int index, output longint low, output longint high);
      low  = count_low[index];
      high = count_high[index];
    endfunction

    function void free_range(longint from, longint to, output int low, output int high);
      low  = BUFFER_CELLS - admitted_sure - admitted_maybe + sent_by(from - DECISION_SLACK);
      high = BUFFER_CELLS - admitted_sure + sent_by(to) + total_ahead(to);
      foreach (to_evaluate[i])
        low -= to_evaluate[i].cells;
      if (high > BUFFER_CELLS)
        high = BUFFER_CELLS;
    endfunction

    // Cells held over a read taken between two cycles. A cell counts from its
    // write, a few cycles after its last beat, until it is read out, which
    // is at its first egress beat or up to four cells earlier.
    function void held_range(int f, longint from, longint to, output int low, output int high);
      int room = ahead_over(f, from, to);
      low  = 0;
      high = 0;
      foreach (sent_log[f][i])
        if (sent_log[f][i] >= from)
          high++;
      foreach (queue[f][i]) begin
        qm_cell c = queue[f][i];
        if (i == 0 && started[f])
          continue;
        if (c.complete_by(to))
          high++;
        if (i >= room && packet_state(c.packet) == 1 && c.complete_by(from - DECISION_SLACK))
          low++;
      end
    endfunction

    function void enqueued_range(int f, output int low, output int high);
      low  = enqueued_sure[f];
      high = enqueued_sure[f] + enqueued_maybe[f];
      foreach (to_evaluate[i])
        if (to_evaluate[i].flow == f)
          high += to_evaluate[i].cells;
    endfunction

    function int queued(int f);
      return queue[f].size();
    endfunction

    function int queued_sure(int f);
      int n = 0;
      foreach (queue[f][i])
        if (queue[f][i].packet.decided == 1 || (queue[f][i].packet.evaluated && !queue[f][i].packet.maybe))
          n++;
      return n;
    endfunction

    function int queued_sure_total();
      int n = 0;
      for (int f = 0; f < num_flows; f++)
        n += queued_sure(f);
      return n;
    endfunction

    function int queued_total();
      int n = 0;
      for (int f = 0; f < num_flows; f++)
        n += queue[f].size();
      return n;
    endfunction

    function int ready_cells(longint cycle);
      int n = 0;
      for (int f = 0; f < num_flows; f++)
        if (flow_ready(f, cycle))
          n += queue[f].size();
      return n;
    endfunction
  endclass

endpackage
