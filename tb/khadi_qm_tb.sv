// ============================================================================
// khadi_qm_tb.sv : self-checking top-level testbench of khadi_qm
// ============================================================================
`timescale 1ns/1ps

module khadi_qm_tb;

  import qm_reference::*;

  // ==========================================================================
  // Settings
  // ==========================================================================
  // A reset pin is sampled by a three-flop synchronizer, so port transfers
  // are still taken for a few cycles after it falls. Those cycles are checked
  // as normal traffic, and the domain is judged quiet after them.
  localparam int GRACE_CYCLES   = 4;
  localparam int SWEEP_CYCLES   = 258;
  localparam int RING_TIMEOUT   = 4000;
  localparam int FORWARD_DELAY  = 3;
  localparam int READY_HELD     = 16;

  // A ring request is answered within RING_ANSWER_MOST ring cycles, one more
  // for each slot that a forwarded message fills meanwhile, and a request
  // taken just after a ring reset may wait for one of before the reset.
  localparam int RING_ANSWER_LEAST = 8;
  localparam int RING_ANSWER_MOST  = 40;
  localparam int RING_AFTER_RESET  = 32;
  localparam int RING_RESET_WAIT   = 8;

  // a monitor prints its first few violations and counts the rest
  localparam int MONITOR_SHOWN  = 5;

  localparam int PHASE_GRACE    = 0;
  localparam int PHASE_QUIET    = 1;
  localparam int PHASE_LIVE     = 2;

  localparam int MAC_HIGH       = 0;
  localparam int MAC_RANDOM     = 1;
  localparam int MAC_LONG_LOWS  = 2;
  localparam int MAC_LOW        = 3;
  localparam int MAC_SCRIPT     = 4;
  localparam int MAC_PULSE      = 5;

  localparam int EXPECT_FORWARD = 0;
  localparam int EXPECT_TAKEN   = 1;
  localparam int EXPECT_BUSY    = 2;

  // ==========================================================================
  // Ports and design
  // ==========================================================================
  logic         clk;
  logic         rst_n;
  logic         ring_clk;
  logic         ring_rst_n;
  logic         scan_en;
  logic [7:0]   scan_in;
  wire  [7:0]   scan_out;
  logic         in_valid;
  wire          in_ready;
  logic [255:0] in_data;
  logic [7:0]   in_flow;
  logic         in_last;
  logic [4:0]   in_bytes;
  wire          out_valid;
  logic         out_ready;
  wire  [255:0] out_data;
  wire  [7:0]   out_flow;
  wire          out_first;
  wire          out_last;
  wire  [5:0]   out_bytes;
  wire          out_beat;
  wire          cr_valid;
  wire  [7:0]   cr_flow;
  wire  [2:0]   cr_count;
  logic         ring_in_valid;
  logic [63:0]  ring_in_data;
  wire          ring_out_valid;
  wire  [63:0]  ring_out_data;

  khadi_qm dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_flow        (in_flow),
    .in_last        (in_last),
    .in_bytes       (in_bytes),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_flow       (out_flow),
    .out_first      (out_first),
    .out_last       (out_last),
    .out_bytes      (out_bytes),
    .out_beat       (out_beat),
    .cr_valid       (cr_valid),
    .cr_flow        (cr_flow),
    .cr_count       (cr_count),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================
  real    period_ns;
  int     period_ps;

  initial begin
    period_ns = 1.111;
    void'($value$plusargs("period_ns=%f", period_ns));
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    clk = 0;
    #0.2;
    forever begin
      clk = 1;
      #((period_ps / 2) / 1000.0);
      clk = 0;
      #((period_ps - period_ps / 2) / 1000.0);
    end
  end

  initial begin
    ring_clk = 0;
    #0.7;
    forever begin
      ring_clk = 1;
      #2.0;
      ring_clk = 0;
      #2.0;
    end
  end

  // ==========================================================================
  // Bench state
  // ==========================================================================
  qm_model     model;
  string       test_name;
  int          error_count;
  longint      cycle;
  longint      ring_cycle;
  int          num_flows;
  int          packet_serial;

  // core phase
  int          core_phase;
  bit          core_first_reset;
  bit          core_rst_seen;
  longint      core_fall_edge;
  longint      core_rise_edge;
  longint      core_live_edge;

  // ingress source
  qm_packet    send_queue [$];
  qm_packet    sending;
  int          sending_beat;
  bit          presenting;
  bit          present_in_quiet;
  int          gap_percent;
  int          beat_pause;
  int          pause_left;
  qm_packet    deferred_packets [$];
  longint      deferred_cycles  [$];
  int          deferred_flows   [$];
  int          deferred_counts  [$];
  bit          deferred_sure    [$];

  // generator
  bit          gen_on;
  int          gen_flows [$];
  int          gen_min_beats;
  int          gen_max_beats;
  bit          gen_even;
  int          gen_long_percent;
  int          gen_long_min;
  int          gen_long_max;

  // egress checker
  bit          egress_prev_valid;
  bit          egress_prev_ready;
  logic [255:0] egress_prev_data;
  logic [7:0]  egress_prev_flow;
  logic        egress_prev_first;
  logic        egress_prev_last;
  logic [5:0]  egress_prev_bytes;
  logic        egress_prev_beat;
  bit          egress_in_cell;
  logic [255:0] egress_data0;
  logic [7:0]  egress_flow0;
  logic        egress_first0;
  logic        egress_last0;
  logic [5:0]  egress_bytes0;
  longint      egress_first_cycle;
  longint      last_egress_beat;

  // MAC
  int          mac_mode;
  bit          mac_level;
  int          mac_run;
  qm_packet    mac_mark;
  longint      mac_base;
  int          mac_low_from;
  int          mac_low_to;
  int          mac_period;
  int          mac_low_cycles;

  // egress record for order checks across flows
  typedef struct { longint cycle; int flow; int serial; int index; } egress_record_t;
  egress_record_t egress_log [$];
  longint      idle_log [$];
  bit          egress_log_on;

  // downstream hop
  typedef struct { longint due; int flow; } credit_due_t;
  typedef struct { int flow; int count; bit stale; } forced_return_t;
  credit_due_t     credit_due [$];
  forced_return_t  forced_returns [$];
  int          hop_held       [256];
  bit          hop_hold       [256];
  int          hop_delay_low  [256];
  int          hop_delay_high [256];
  int          hop_stale      [256];
  int          hop_idle_percent;
  logic        cr_valid_drive;
  logic [7:0]  cr_flow_drive;
  logic [2:0]  cr_count_drive;
  logic        first_return_armed;
  logic [7:0]  first_return_flow;
  logic [2:0]  first_return_count;

  assign cr_valid = first_return_armed && in_ready ? 1'b1 : cr_valid_drive;
  assign cr_flow  = first_return_armed && in_ready ? first_return_flow : cr_flow_drive;
  assign cr_count = first_return_armed && in_ready ? first_return_count : cr_count_drive;

  // measurement window
  bit          measure_on;
  bit          strict_ingress;
  bit          strict_egress;
  int          ready_run;
  int          slot_allowance;
  longint      slot_allowance_until;
  longint      slot_taken;
  longint      measure_cycles;
  longint      measure_in_beats;
  longint      measure_out_beats;
  longint      measure_ready_backlog;
  longint      measure_used_backlog;
  int          latency_max;
  int          latency_single_max;
  int          latency_count;
  bit          latency_check;

  // ring
  typedef struct { logic [63:0] message; int expect_kind; } ring_entry_t;
  typedef struct { longint due; logic [63:0] message; } ring_expect_t;
  ring_entry_t     ring_tx       [$];
  ring_expect_t    ring_forwards [$];
  ring_expect_t    ring_busy     [$];
  int          ring_phase;
  bit          ring_first_reset;
  bit          ring_rst_seen;
  longint      ring_fall_edge;
  longint      ring_rise_edge;
  bit          ring_pending;
  bit          ring_cut;
  logic [15:0] ring_cut_address;
  bit          ring_got;
  bit          ring_lost;
  logic [15:0] ring_pending_address;
  bit          ring_pending_write;
  int          ring_status;
  int          ring_data;
  longint      ring_request_edge;
  realtime     ring_request_time;
  realtime     reset_fall_time;
  realtime     ring_response_time;
  realtime     core_rise_time;
  realtime     core_live_time;
  realtime     write_taken_time;
  int          resent_writes;
  longint      ring_request_core;
  longint      ring_response_edge;
  int          ring_latency_max;
  int          ring_filled;
  bit          ring_may_wait;
  int          ring_pending_flow;
  int          ring_answer_least;
  int          ring_answer_most;
  bit          ring_release;
  int          ring_released;
  int          last_status;
  int          last_flow_state;

  // ingress skid buffer
  bit          skid_watch;
  bit          ready_low_before;
  int          skid_two_beats;

  // monitors
  int          monitor_count [string];

  // ==========================================================================
  // Reporting
  // ==========================================================================
  function automatic void fail(string text);
    error_count++;
    if (error_count <= 30)
      $display("BENCH FAIL: cycle %0d: %s", cycle, text);
    if (error_count == 30) begin
      $display("BENCH FAIL: too many errors");
      $finish;
    end
  endfunction

  function automatic void note(string text);
    $display("note: cycle %0d: %s", cycle, text);
  endfunction

  function automatic void monitor_fail(string rule, string text);
    if (!monitor_count.exists(rule))
      monitor_count[rule] = 0;
    monitor_count[rule]++;
    if (monitor_count[rule] <= MONITOR_SHOWN)
      fail({rule, ": ", text});
  endfunction

  function automatic int monitor_seen(string rule);
    return monitor_count.exists(rule) ? monitor_count[rule] : 0;
  endfunction

  function automatic void take_model_errors();
    while (model.errors.size() > 0)
      fail(model.errors.pop_front());
  endfunction

  task automatic finish_run();
    take_model_errors();
    note($sformatf("ready flow passed by at most %0d cells below a limit of 5 (bound %0d), %0d at 5 or more (bound %0d)",
                   model.wait_most[0], model.wait_bound[0], model.wait_most[1], model.wait_bound[1]));
    note($sformatf("round robin judged over %0d services of flows that stayed ready, %0d with a flow served twice",
                   model.order_judged, model.order_faults));
    if (ring_answer_most > 0)
      note($sformatf("ring requests answered in %0d to %0d ring cycles", ring_answer_least, ring_answer_most));
    foreach (monitor_count[rule])
      if (monitor_count[rule] > MONITOR_SHOWN)
        note($sformatf("%s: %0d violations, the first %0d shown", rule, monitor_count[rule], MONITOR_SHOWN));
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", error_count, test_name);
    $finish;
  endtask

  // ==========================================================================
  // Packets
  // ==========================================================================
  function automatic qm_packet make_packet(int flow, int beats, int last_bytes = 0);
    qm_packet p;
    packet_serial++;
    if (last_bytes == 0)
      last_bytes = $urandom_range(32, 1);
    p = new(packet_serial, flow, beats, last_bytes);
    return p;
  endfunction

  function automatic void send(int flow, int beats, int last_bytes = 0);
    send_queue.push_back(make_packet(flow, beats, last_bytes));
  endfunction

  // a packet that the test follows, sent next when up_front is set
  function automatic qm_packet send_packet(int flow, int beats, bit up_front = 0);
    qm_packet p = make_packet(flow, beats);
    if (up_front)
      send_queue.push_front(p);
    else
      send_queue.push_back(p);
    return p;
  endfunction

  function automatic int random_beats();
    int beats;
    if (gen_long_percent > 0 && $urandom_range(99, 0) < gen_long_percent)
      beats = $urandom_range(gen_long_max, gen_long_min);
    else
      beats = $urandom_range(gen_max_beats, gen_min_beats);
    if (gen_even && beats % 2 == 1)
      beats++;
    return beats;
  endfunction

  initial begin : generator
    forever begin
      @(negedge clk);
      if (gen_on && gen_flows.size() > 0 && send_queue.size() < 3)
        send(gen_flows[$urandom_range(gen_flows.size() - 1, 0)], random_beats());
    end
  end

  // Handle compares are kept out of compound conditions, which Verilator
  // 5.046 gets wrong when a null compare is combined with another term.
  function automatic bit source_free();
    bit free;
    free = sending == null;
    return free;
  endfunction

  // events seen before NUM_FLOWS is known wait for the ID read
  function automatic void packet_started(qm_packet p);
    if (num_flows == 0) begin
      deferred_packets.push_back(p);
      deferred_cycles.push_back(cycle);
    end else
      model.packet_start(p, cycle);
  endfunction

  function automatic void credit_seen(int flow, int count, bit sure);
    if (num_flows == 0) begin
      deferred_flows.push_back(flow);
      deferred_counts.push_back(count);
      deferred_sure.push_back(sure);
    end else if (sure)
      model.credit_return(flow, count, cycle);
    else
      model.credit_return_uncertain(flow, count);
  endfunction

  function automatic void replay_deferred();
    foreach (deferred_packets[i])
      model.packet_start(deferred_packets[i], deferred_cycles[i]);
    foreach (deferred_flows[i])
      if (deferred_sure[i])
        model.credit_return(deferred_flows[i], deferred_counts[i], cycle);
      else
        model.credit_return_uncertain(deferred_flows[i], deferred_counts[i]);
    deferred_packets.delete();
    deferred_cycles.delete();
    deferred_flows.delete();
    deferred_counts.delete();
    deferred_sure.delete();
  endfunction

  // ==========================================================================
  // Core side: phase, egress checker, downstream hop, ingress source
  // ==========================================================================
  logic         s_rst_n;
  logic         s_in_valid;
  logic         s_in_ready;
  logic         s_out_valid;
  logic         s_out_ready;
  logic [255:0] s_out_data;
  logic [7:0]   s_out_flow;
  logic         s_out_first;
  logic         s_out_last;
  logic [5:0]   s_out_bytes;
  logic         s_out_beat;
  logic         s_cr_valid;
  logic [7:0]   s_cr_flow;
  logic [2:0]   s_cr_count;

  function automatic void core_reset_fell();
    // the source drops its packet and the hop resets with the link
    sending    = null;
    presenting = 0;
    for (int f = 0; f < 256; f++) begin
      hop_stale[f] = hop_held[f];
      hop_held[f]  = 0;
    end
    credit_due.delete();
  endfunction

  function automatic void core_quiet();
    model.reset(cycle);
    egress_in_cell    = 0;
    egress_prev_valid = 0;
  endfunction

  function automatic void egress_transfer();
    qm_cell hit;
    string  text;
    int     latency;
    bit     found;
    if (!egress_in_cell) begin
      if (s_out_beat !== 1'b0)
        fail("egress cell starts with out_beat 1");
      egress_in_cell     = 1;
      egress_data0       = s_out_data;
      egress_flow0       = s_out_flow;
      egress_first0      = s_out_first;
      egress_last0       = s_out_last;
      egress_bytes0      = s_out_bytes;
      egress_first_cycle = cycle;
      model.egress_first(s_out_flow, cycle);
      if (s_out_flow < num_flows) begin
        credit_due_t entry;
        hop_held[s_out_flow]++;
        entry.due  = cycle + $urandom_range(hop_delay_high[s_out_flow], hop_delay_low[s_out_flow]);
        entry.flow = s_out_flow;
        credit_due.push_back(entry);
      end
    end else begin
      if (s_out_beat !== 1'b1)
        fail("second beat of an egress cell has out_beat 0");
      if (s_out_flow !== egress_flow0 || s_out_first !== egress_first0 || s_out_last !== egress_last0
          || s_out_bytes !== egress_bytes0)
        fail($sformatf("egress sideband differs between beats: flow %0d/%0d first %0d/%0d last %0d/%0d bytes %0d/%0d",
                       egress_flow0, s_out_flow, egress_first0, s_out_first, egress_last0, s_out_last,
                       egress_bytes0, s_out_bytes));
      egress_in_cell = 0;
      text = model.egress_cell(egress_flow0, {s_out_data, egress_data0}, egress_first0, egress_last0,
                               egress_bytes0, hit);
      if (text != "")
        fail(text);
      found = hit != null;
      if (egress_log_on) begin
        egress_record_t record;
        record.cycle  = egress_first_cycle;
        record.flow   = egress_flow0;
        record.serial = found ? hit.packet.serial : -1;
        record.index  = found ? hit.index : -1;
        egress_log.push_back(record);
      end
      if (found && latency_check) begin
        latency = egress_first_cycle - hit.packet.beat_cycle[2 * hit.index];
        if (latency > latency_max)
          latency_max = latency;
        if (hit.packet.cells == 1 && latency > latency_single_max)
          latency_single_max = latency;
        latency_count++;
        if (egress_first_cycle > model.due_cycle(hit))
          monitor_fail("Interface Guide 3.3, idle-port latency", $sformatf("cell %0d of packet %0d on flow %0d took %0d cycles from its first ingress beat to egress, %0d from its last (due by cycle %0d)",
                         hit.index, hit.packet.serial, hit.packet.flow, latency,
                         egress_first_cycle - hit.packet.beat_cycle[hit.last_beat()], model.due_cycle(hit)));
      end
    end
  endfunction

  // a ring access to LIMIT or FLOW_STATE may leave the egress idle for a
  // few cycles, each taken once whichever check sees it
  function automatic bit take_slot();
    if (slot_taken == cycle)
      return 1;
    if (slot_allowance > 0 && cycle <= slot_allowance_until) begin
      slot_allowance--;
      slot_taken = cycle;
      return 1;
    end
    return 0;
  endfunction

  always @(posedge clk) begin : core_side
    bit             reset_fell_now;
    bit             backlog;
    bit             may_start;
    bit             last_beat;
    int             pick;
    int             pick_flow;
    int             pick_count;
    int             taken;
    int             index;
    forced_return_t forced;
    qm_cell         waiting;
    bit             waiting_found;
    cycle = cycle + 1;
    reset_fell_now = 0;
    s_rst_n     = rst_n;
    s_in_valid  = in_valid;
    s_in_ready  = in_ready;
    s_out_valid = out_valid;
    s_out_ready = out_ready;
    s_out_data  = out_data;
    s_out_flow  = out_flow;
    s_out_first = out_first;
    s_out_last  = out_last;
    s_out_bytes = out_bytes;
    s_out_beat  = out_beat;
    s_cr_valid  = cr_valid;
    s_cr_flow   = cr_flow;
    s_cr_count  = cr_count;

    // phase
    if (!s_rst_n) begin
      if (core_rst_seen) begin
        core_fall_edge = cycle;
        core_rst_seen  = 0;
        if (core_phase == PHASE_LIVE) begin
          core_phase       = PHASE_GRACE;
          core_first_reset = 0;
        end
        reset_fell_now = 1;
      end
    end else if (!core_rst_seen) begin
      core_rst_seen  = 1;
      core_rise_edge = cycle;
      core_rise_time = $realtime;
    end
    if (core_phase == PHASE_GRACE && cycle >= core_fall_edge + GRACE_CYCLES) begin
      core_phase = PHASE_QUIET;
      core_quiet();
    end
    if (core_phase == PHASE_QUIET && s_in_ready === 1'b1) begin
      if (core_rst_seen && cycle >= core_rise_edge + SWEEP_CYCLES) begin
        core_phase         = PHASE_LIVE;
        core_live_edge     = cycle;
        core_live_time     = $realtime;
        first_return_armed <= 1'b0;
        present_in_quiet   = 0;
      end else
        fail("in_ready high while the core domain is in reset or sweeping");
    end

    // egress checker
    if (core_phase == PHASE_QUIET) begin
      if (s_out_valid === 1'b1)
        fail("out_valid high while the core domain is in reset or sweeping");
      egress_prev_valid = 0;
      egress_in_cell    = 0;
    end else if (core_phase == PHASE_GRACE && core_first_reset) begin
      egress_prev_valid = 0;
      egress_in_cell    = 0;
    end else begin
      if (egress_prev_valid && !egress_prev_ready && core_phase == PHASE_LIVE) begin
        if (s_out_valid !== 1'b1)
          fail("out_valid fell before its beat was taken");
        else if (s_out_data !== egress_prev_data || s_out_flow !== egress_prev_flow
                 || s_out_first !== egress_prev_first || s_out_last !== egress_prev_last
                 || s_out_bytes !== egress_prev_bytes || s_out_beat !== egress_prev_beat)
          fail("egress outputs changed while the beat waited for out_ready");
      end
      if (s_out_valid === 1'b1 && s_out_ready) begin
        egress_transfer();
        last_egress_beat = cycle;
      end
      if (s_out_valid === 1'b1 && !s_out_ready)
        model.note_stall(cycle);
      if (egress_log_on && core_phase == PHASE_LIVE && s_out_valid !== 1'b1 && s_out_ready)
        idle_log.push_back(cycle);
      egress_prev_valid = s_out_valid === 1'b1;
      egress_prev_ready = s_out_ready;
      egress_prev_data  = s_out_data;
      egress_prev_flow  = s_out_flow;
      egress_prev_first = s_out_first;
      egress_prev_last  = s_out_last;
      egress_prev_bytes = s_out_bytes;
      egress_prev_beat  = s_out_beat;
    end

    // credit returns
    if (s_cr_valid) begin
      if (core_phase == PHASE_LIVE || (core_phase == PHASE_GRACE && !core_first_reset))
        credit_seen(s_cr_flow, s_cr_count, 1);
      else if (core_phase == PHASE_QUIET && core_rst_seen && cycle >= core_rise_edge + SWEEP_CYCLES)
        credit_seen(s_cr_flow, s_cr_count, 0);
    end

    // ingress beats
    if (s_in_valid && s_in_ready === 1'b1 && core_phase != PHASE_QUIET
        && !(core_phase == PHASE_GRACE && core_first_reset)) begin
      if (sending == null)
        fail("ingress beat taken with no beat presented");
      else begin
        sending.beat_cycle.push_back(cycle);
        if (sending_beat == 0) begin
          bit marked;
          marked = sending == mac_mark;
          if (marked)
            mac_base = cycle;
          packet_started(sending);
        end
        sending_beat++;
        pause_left = beat_pause;
        if (sending_beat == sending.beats.size())
          sending = null;
      end
      presenting        = 0;
      if (measure_on)
        measure_in_beats++;
    end

    // in_ready is high only when the beats held after the cycle before plus
    // that cycle's in_ready come to at most one, so two low cycles in a row
    // with the core live mean that the skid buffer holds two beats
    if (skid_watch && core_phase == PHASE_LIVE && s_in_ready !== 1'b1 && ready_low_before)
      skid_two_beats++;
    ready_low_before = s_in_ready !== 1'b1;

    // the transfers of this edge were taken before the reset pin fell
    if (reset_fell_now)
      core_reset_fell();

    model.tick(cycle);
    take_model_errors();

    // egress rate: out_ready held high for READY_HELD cycles with cells and
    // credit waiting gives a beat in every cycle, except for the cell time
    // that each ring access to a LIMIT or FLOW_STATE register takes
    ready_run = s_out_ready ? ready_run + 1 : 0;
    if (cycle > slot_allowance_until)
      slot_allowance = 0;
    if (core_phase == PHASE_LIVE && s_out_valid !== 1'b1 && ready_run >= READY_HELD && !strict_egress)
      if (model.ready_cells(cycle) > 0)
        if (!take_slot())
          fail($sformatf("egress idle with out_ready high for %0d cycles while %0d cells with credit were waiting",
                         ready_run, model.ready_cells(cycle)));

    // a beat leaves in every cycle with out_ready high and a cell waiting
    if (core_phase == PHASE_LIVE && s_out_valid !== 1'b1 && s_out_ready) begin
      waiting       = model.waiting_cell(cycle);
      waiting_found = waiting != null;
      if (waiting_found)
        if (!take_slot())
          monitor_fail("Interface Guide 3.3, egress idle", $sformatf("no beat in cycle %0d with out_ready high while cell %0d of packet %0d on flow %0d waits (first ingress beat at %0d, due by %0d)",
                                            cycle, waiting.index, waiting.packet.serial, waiting.packet.flow,
                                            waiting.packet.beat_cycle[2 * waiting.index], model.due_cycle(waiting)));
    end

    // measurement window
    if (measure_on) begin
      measure_cycles++;
      if (s_out_valid === 1'b1 && s_out_ready)
        measure_out_beats++;
      if (strict_ingress && s_in_ready !== 1'b1)
        fail("in_ready low under sustained even-beat traffic");
      if (strict_ingress && !s_in_valid)
        fail("source left a gap in the saturated window");
      if (s_out_ready) begin
        backlog = model.ready_cells(cycle) >= 2;
        if (backlog) begin
          measure_ready_backlog++;
          if (s_out_valid === 1'b1)
            measure_used_backlog++;
          else if (strict_egress) begin
            if (!take_slot())
              fail($sformatf("egress idle with out_ready high while %0d cells with credit were waiting",
                             model.ready_cells(cycle)));
          end
        end
      end
    end

    // MAC
    case (mac_mode)
      MAC_HIGH:   out_ready <= 1'b1;
      MAC_RANDOM: out_ready <= $urandom_range(1, 0);
      MAC_LONG_LOWS: begin
        if (mac_run <= 0) begin
          mac_level = !mac_level;
          mac_run   = mac_level ? $urandom_range(150, 20) : $urandom_range(300, 40);
        end
        mac_run--;
        out_ready <= mac_level;
      end
      MAC_SCRIPT: out_ready <= !(cycle + 1 - mac_base >= mac_low_from && cycle + 1 - mac_base <= mac_low_to);
      MAC_PULSE:  out_ready <= (cycle + 1) % mac_period >= mac_low_cycles;
      default:    out_ready <= 1'b0;
    endcase

    // downstream hop
    if (forced_returns.size() > 0) begin
      forced = forced_returns.pop_front();
      if (forced.stale && forced.flow < num_flows && core_phase == PHASE_LIVE
          && (model.limit[forced.flow] != 0 || model.change_busy[forced.flow]))
        fail($sformatf("downstream model returned a credit of before the core reset to flow %0d after it was enabled again",
                       forced.flow));
      cr_valid_drive <= 1'b1;
      cr_flow_drive  <= forced.flow;
      cr_count_drive <= forced.count;
    end else if (core_phase == PHASE_LIVE && !first_return_armed && credit_due.size() > 0
                 && $urandom_range(99, 0) >= hop_idle_percent) begin
      pick = -1;
      foreach (credit_due[i])
        if (credit_due[i].due <= cycle + 1 && !hop_hold[credit_due[i].flow]
            && (pick < 0 || credit_due[i].due < credit_due[pick].due))
          pick = i;
      if (pick >= 0) begin
        pick_flow  = credit_due[pick].flow;
        pick_count = 0;
        foreach (credit_due[i])
          if (credit_due[i].flow == pick_flow && credit_due[i].due <= cycle + 1 && pick_count < 7)
            pick_count++;
        taken = 0;
        index = 0;
        while (index < credit_due.size() && taken < pick_count) begin
          if (credit_due[index].flow == pick_flow && credit_due[index].due <= cycle + 1) begin
            credit_due.delete(index);
            taken++;
          end else
            index++;
        end
        hop_held[pick_flow] -= pick_count;
        cr_valid_drive <= 1'b1;
        cr_flow_drive  <= pick_flow;
        cr_count_drive <= pick_count;
      end else begin
        cr_valid_drive <= 1'b0;
        cr_flow_drive  <= $urandom;
        cr_count_drive <= $urandom;
      end
    end else begin
      cr_valid_drive <= 1'b0;
      cr_flow_drive  <= $urandom;
      cr_count_drive <= $urandom;
    end

    // ingress source
    if (!s_rst_n && !core_rst_seen && cycle == core_fall_edge) begin
      in_valid   <= 1'b0;
      presenting = 0;
    end
    if (!presenting) begin
      may_start = core_phase == PHASE_LIVE
               || (core_phase == PHASE_QUIET && present_in_quiet && core_rst_seen);
      if (source_free() && send_queue.size() > 0 && may_start && s_rst_n
          && $urandom_range(99, 0) >= gap_percent) begin
        sending      = send_queue.pop_front();
        sending_beat = 0;
      end
      if (!source_free() && s_rst_n && !(sending_beat > 0 && pause_left > 0)
          && (sending_beat == 0 || $urandom_range(99, 0) >= gap_percent)) begin
        last_beat  = sending_beat == sending.beats.size() - 1;
        in_valid   <= 1'b1;
        in_data    <= sending.beats[sending_beat];
        in_flow    <= sending_beat == 0 ? sending.flow[7:0] : 8'($urandom);
        in_last    <= last_beat;
        in_bytes   <= last_beat ? 5'(sending.last_bytes % 32) : 5'($urandom);
        presenting = 1;
      end else begin
        if (!source_free() && sending_beat > 0 && pause_left > 0)
          pause_left--;
        in_valid <= 1'b0;
        in_data  <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        in_flow  <= $urandom;
        in_last  <= $urandom;
        in_bytes <= $urandom;
      end
    end
  end

  // ==========================================================================
  // Ring side: phase, monitor, driver
  // ==========================================================================
  logic         s_ring_rst_n;
  logic         s_ring_valid;
  logic [63:0]  s_ring_data;

  function automatic logic [63:0] ring_message(int kind, int hop, int status, int address, int data);
    return {2'(kind), 6'(hop), 4'(status), 4'b0, 16'(address), 32'(data)};
  endfunction

  function automatic void ring_response(logic [63:0] message);
    longint took;
    int     most;
    bit     waited;
    string  kind;
    if (ring_cut && message[63:62] == 2'd2 && message[47:32] == ring_cut_address) begin
      note($sformatf("response %h came before the ring reset acted", message));
      ring_cut = 0;
      return;
    end
    if (message[63:62] != 2'd2 || message[61:56] != 0 || message[51:48] != 0) begin
      fail($sformatf("unexpected ring message %h", message));
      return;
    end
    if (!ring_pending) begin
      fail($sformatf("ring response %h with no request pending", message));
      return;
    end
    if (message[47:32] != ring_pending_address) begin
      fail($sformatf("ring response for address %h while %h is pending", message[47:32], ring_pending_address));
      return;
    end
    if (message[55:52] > 4)
      fail($sformatf("ring response with status %0d", message[55:52]));
    ring_status        = message[55:52];
    ring_data          = message[31:0];
    ring_got           = 1;
    ring_pending       = 0;
    ring_response_edge = ring_cycle;
    ring_response_time = $realtime;
    if (slot_allowance_until > cycle + READY_HELD)
      slot_allowance_until = cycle + READY_HELD;

    // A request is answered in a fixed time whatever out_ready does. A LIMIT
    // write of 0 to an enabled flow that holds cells may wait for them.
    took   = ring_cycle - ring_request_edge;
    most   = RING_ANSWER_MOST + ring_filled + (ring_request_edge - ring_rise_edge <= RING_AFTER_RESET ? RING_RESET_WAIT : 0);
    waited = ring_may_wait && (model.queued(ring_pending_flow) > 0 || model.last_sent[ring_pending_flow] >= ring_request_core);
    if (core_phase == PHASE_LIVE && ring_request_core > core_live_edge && ring_status != STATUS_ABORTED && !waited) begin
      if (ring_answer_most == 0 || took < ring_answer_least)
        ring_answer_least = took;
      if (took > ring_answer_most)
        ring_answer_most = took;
      kind = ring_pending_write ? "write" : "read";
      if (took < RING_ANSWER_LEAST || took > most)
        monitor_fail("Interface Guide 3.5, ring answer", $sformatf("%s of %h taken at ring cycle %0d answered after %0d ring cycles, %0d to %0d expected",
                                          kind, ring_pending_address, ring_request_edge, took, RING_ANSWER_LEAST, most));
    end
    if (ring_cycle - ring_request_edge > ring_latency_max && core_phase == PHASE_LIVE && ring_request_core > core_live_edge)
      ring_latency_max = ring_cycle - ring_request_edge;
  endfunction

  always @(posedge ring_clk) begin : ring_side
    ring_entry_t  entry;
    ring_expect_t expected;
    ring_cycle   = ring_cycle + 1;
    s_ring_rst_n = ring_rst_n;
    s_ring_valid = ring_out_valid;
    s_ring_data  = ring_out_data;

    // phase: a pending request may still be answered until the reset acts
    if (!s_ring_rst_n) begin
      if (ring_rst_seen) begin
        ring_fall_edge   = ring_cycle;
        ring_rst_seen    = 0;
        ring_first_reset = 0;
        if (ring_pending) begin
          ring_cut         = 1;
          ring_cut_address = ring_pending_address;
          ring_pending     = 0;
          ring_lost        = 1;
        end
        while (ring_forwards.size() > 0 && ring_forwards[ring_forwards.size() - 1].due > ring_cycle + 3)
          void'(ring_forwards.pop_back());
        while (ring_busy.size() > 0 && ring_busy[ring_busy.size() - 1].due > ring_cycle + 3)
          void'(ring_busy.pop_back());
      end
    end else if (!ring_rst_seen) begin
      ring_rst_seen  = 1;
      ring_rise_edge = ring_cycle;
    end
    if (ring_cut && ring_cycle >= ring_fall_edge + GRACE_CYCLES)
      ring_cut = 0;
    if (ring_cycle >= ring_fall_edge + GRACE_CYCLES && (!ring_rst_seen || ring_cycle <= ring_rise_edge + 3))
      ring_phase = PHASE_QUIET;
    else if (ring_first_reset && ring_cycle < ring_fall_edge + GRACE_CYCLES)
      ring_phase = PHASE_GRACE;
    else
      ring_phase = PHASE_LIVE;

    // monitor
    if (ring_phase == PHASE_QUIET) begin
      if (s_ring_valid === 1'b1)
        fail("ring_out_valid high while the ring node is in reset");
    end else if (ring_phase == PHASE_LIVE) begin
      while (ring_forwards.size() > 0 && ring_forwards[0].due < ring_cycle) begin
        fail($sformatf("ring message %h was not forwarded", ring_forwards[0].message));
        void'(ring_forwards.pop_front());
      end
      while (ring_busy.size() > 0 && ring_busy[0].due < ring_cycle) begin
        fail($sformatf("no BUSY response in its own slot for %h", ring_busy[0].message));
        void'(ring_busy.pop_front());
      end
      if (ring_pending && ((ring_forwards.size() > 0 && ring_forwards[0].due == ring_cycle)
                           || (ring_busy.size() > 0 && ring_busy[0].due == ring_cycle)))
        ring_filled++;
      if (ring_forwards.size() > 0 && ring_forwards[0].due == ring_cycle) begin
        if (s_ring_valid !== 1'b1 || s_ring_data !== ring_forwards[0].message)
          fail($sformatf("ring forwarded %h (valid %b), expected %h", s_ring_data, s_ring_valid,
                         ring_forwards[0].message));
        void'(ring_forwards.pop_front());
      end else if (ring_busy.size() > 0 && ring_busy[0].due == ring_cycle) begin
        if (s_ring_valid !== 1'b1 || s_ring_data[63:62] != 2'd2 || s_ring_data[61:56] != 0
            || s_ring_data[55:52] != STATUS_BUSY || s_ring_data[47:32] != ring_busy[0].message[47:32])
          fail($sformatf("ring gave %h (valid %b) where a BUSY response for %h belongs", s_ring_data,
                         s_ring_valid, ring_busy[0].message));
        void'(ring_busy.pop_front());
      end else if (s_ring_valid === 1'b1)
        ring_response(s_ring_data);
    end

    // driver
    if (ring_tx.size() > 0) begin
      entry = ring_tx.pop_front();
      ring_in_valid <= 1'b1;
      ring_in_data  <= entry.message;
      expected.due     = ring_cycle + FORWARD_DELAY;
      expected.message = entry.message;
      case (entry.expect_kind)
        EXPECT_FORWARD: begin
          if (entry.message[63:62] < 2)
            expected.message[61:56] = entry.message[61:56] - 1;
          ring_forwards.push_back(expected);
        end
        EXPECT_BUSY:
          ring_busy.push_back(expected);
        EXPECT_TAKEN: begin
          if (entry.message[47:32] >= ADDR_LIMIT && entry.message[47:32] < ADDR_ENQUEUED) begin
            slot_allowance       = slot_allowance < 4 ? slot_allowance + 4 : 8;
            slot_allowance_until = 64'h7FFF_FFFF_FFFF_FFFF;
          end
          ring_request_edge = ring_cycle + 1;
          ring_request_time = $realtime + 4.0;
          ring_request_core = cycle;
          ring_filled       = 0;
        end
        default: ;
      endcase
    end else begin
      ring_in_valid <= 1'b0;
      ring_in_data  <= {$urandom, $urandom};
    end
  end

  // ==========================================================================
  // Ring master
  // ==========================================================================
  task automatic ring_push(logic [63:0] message, int expect_kind);
    ring_entry_t entry;
    entry.message     = message;
    entry.expect_kind = expect_kind;
    ring_tx.push_back(entry);
  endtask

  task automatic ring_issue(bit write, int address, int data);
    while (ring_pending || ring_tx.size() > 0)
      @(negedge ring_clk);
    ring_pending         = 1;
    ring_got             = 0;
    ring_lost            = 0;
    ring_pending_address = address[15:0];
    ring_pending_write   = write;
    ring_pending_flow    = address[7:0];
    ring_may_wait        = write && address[15:12] == 4'h1 && data[6:0] == 0 && address[11:0] < num_flows
                        && (model.limit[address[7:0]] != 0 || cycle - model.disabled_at[address[7:0]] < SETTLE_CYCLES);
    ring_push(ring_message(write ? 1 : 0, 0, 0, address, data), EXPECT_TAKEN);
  endtask

  // status -1: dropped by a ring reset, -2: no response
  task automatic ring_wait(output int status, output int data);
    longint start = ring_cycle;
    while (!ring_got && !ring_lost) begin
      @(negedge ring_clk);
      if (ring_cycle - start > RING_TIMEOUT) begin
        fail($sformatf("no ring response for address %h", ring_pending_address));
        ring_pending = 0;
        status = -2;
        data   = 0;
        return;
      end
    end
    status = ring_got ? ring_status : -1;
    data   = ring_data;
  endtask

  task automatic ring_access(bit write, int address, int data, output int status, output int read_data);
    ring_issue(write, address, data);
    ring_wait(status, read_data);
  endtask

  // With ring_release set, out_ready rises once a request has waited well
  // past its bound behind out_ready low, so that the run goes on and the
  // response monitor reports the wait.
  initial begin : ring_releaser
    forever begin
      @(negedge ring_clk);
      if (ring_release && ring_pending && ring_tx.size() == 0 && mac_mode == MAC_LOW
          && ring_cycle > ring_request_edge + RING_ANSWER_MOST + RING_RESET_WAIT + ring_filled + 8) begin
        mac_mode = MAC_HIGH;
        ring_released++;
      end
    end
  end

  // ==========================================================================
  // Register checks
  // ==========================================================================
  task automatic expect_status(string what, int status, int expected);
    if (status != expected)
      fail($sformatf("%s answered with status %0d, expected %0d", what, status, expected));
  endtask

  task automatic read_id();
    int status;
    int data;
    ring_access(0, ADDR_ID, 0, status, data);
    expect_status("ID read", status, STATUS_OK);
    if (data[31:16] != 16'h514D || data[15:9] != 0 || data[8:0] < 192 || data[8:0] > 256)
      fail($sformatf("ID reads %h", data));
    if (num_flows == 0) begin
      num_flows = data[8:0] >= 192 && data[8:0] <= 256 ? data[8:0] : 256;
      model.set_flows(num_flows);
      replay_deferred();
      note($sformatf("NUM_FLOWS is %0d", num_flows));
    end
  endtask

  task automatic check_status_register();
    int     status;
    int     data;
    int     low;
    int     high;
    longint from = cycle;
    ring_access(0, ADDR_STATUS, 0, status, data);
    expect_status("STATUS read", status, STATUS_OK);
    last_status = data;
    model.free_range(from, cycle, low, high);
    if (data[0] != 1 || data[15:1] != 0 || data[31:27] != 0)
      fail($sformatf("STATUS reads %h", data));
    if (data[26:16] < low || data[26:16] > high)
      fail($sformatf("STATUS gives %0d free cells, expected %0d to %0d", data[26:16], low, high));
  endtask

  task automatic check_reserve();
    int status;
    int data;
    ring_access(0, ADDR_RESERVE, 0, status, data);
    expect_status("RESERVE read", status, STATUS_OK);
    if (data != model.reserve)
      fail($sformatf("RESERVE reads %0d, expected %0d", data, model.reserve));
  endtask

  task automatic write_reserve(int value);
    int status;
    int data;
    int stored = model.reserve_request(value, cycle);
    ring_access(1, ADDR_RESERVE, value, status, data);
    model.reserve_response(cycle);
    expect_status("RESERVE write", status, STATUS_OK);
    if (data != stored)
      fail($sformatf("RESERVE write of %h answered %0d, expected %0d", value, data, stored));
  endtask

  task automatic check_share();
    int status;
    int data;
    ring_access(0, ADDR_SHARE, 0, status, data);
    expect_status("SHARE read", status, STATUS_OK);
    if (data != model.share)
      fail($sformatf("SHARE reads %0d, expected %0d", data, model.share));
  endtask

  task automatic write_share(int value);
    int status;
    int data;
    int stored = model.share_request(value, cycle);
    ring_access(1, ADDR_SHARE, value, status, data);
    model.share_response(cycle);
    expect_status("SHARE write", status, STATUS_OK);
    if (data != stored)
      fail($sformatf("SHARE write of %h answered %0d, expected %0d", value, data, stored));
  endtask

  task automatic check_counters();
    longint low  [COUNTERS];
    longint high;
    longint unused;
    longint drops = 0;
    int     status;
    int     data;
    for (int i = 0; i < COUNTERS; i++) begin
      model.counter_range(i, low[i], unused);
      ring_access(0, ADDR_COUNTERS + i, 0, status, data);
      expect_status($sformatf("%s read", counter_name(i)), status, STATUS_OK);
      model.counter_range(i, unused, high);
      if (longint'(unsigned'(data)) < low[i] || longint'(unsigned'(data)) > high)
        fail($sformatf("%s reads %0d, expected %0d to %0d", counter_name(i), unsigned'(data), low[i], high));
      if (drop_reason(i))
        drops += unsigned'(data);
    end
    if (model.unsettled.size() == 0 && model.to_evaluate.size() == 0 && drops != model.drops_sure)
      fail($sformatf("drop counters add up to %0d, expected %0d dropped packets", drops, model.drops_sure));
  endtask

  task automatic check_limit(int f);
    int status;
    int data;
    ring_access(0, ADDR_LIMIT + f, 0, status, data);
    if (f >= num_flows) begin
      expect_status($sformatf("LIMIT[%0d] read", f), status, STATUS_BAD);
      return;
    end
    expect_status($sformatf("LIMIT[%0d] read", f), status, STATUS_OK);
    if (data != model.limit[f])
      fail($sformatf("LIMIT[%0d] reads %0d, expected %0d", f, data, model.limit[f]));
  endtask

  // quiet: no port activity on the flow during the read, so the cell flag is checked
  task automatic check_flow_state(int f, bit quiet = 0);
    int     status;
    int     data;
    int     low;
    int     high;
    int     held_low;
    int     held_high;
    longint from = cycle;
    ring_access(0, ADDR_FLOW_STATE + f, 0, status, data);
    if (f >= num_flows) begin
      expect_status($sformatf("FLOW_STATE[%0d] read", f), status, STATUS_BAD);
      return;
    end
    expect_status($sformatf("FLOW_STATE[%0d] read", f), status, STATUS_OK);
    last_flow_state = data;
    if (data[8] != (data[26:16] != 0))
      monitor_fail("Interface Guide 4, FLOW_STATE", $sformatf("FLOW_STATE[%0d] reads %h, bit 8 (flow holds cells) is %0d with %0d cells held in bits 26:16",
                                      f, data, data[8], data[26:16]));
    low  = model.flight_min(f, from - DECISION_SLACK, cycle);
    high = model.flight_max_late(f, from - DECISION_SLACK, cycle) + model.ahead(f, cycle);
    if (data[6:0] < low || data[6:0] > high)
      fail($sformatf("FLOW_STATE[%0d] gives %0d cells in flight, expected %0d to %0d", f, data[6:0], low, high));
    model.held_range(f, from, cycle, held_low, held_high);
    if (data[26:16] < held_low || data[26:16] > held_high)
      fail($sformatf("FLOW_STATE[%0d] gives %0d cells held, expected %0d to %0d", f, data[26:16], held_low,
                     held_high));
    if (data[7] != 0 || data[15:9] != 0 || data[31:27] != 0)
      fail($sformatf("FLOW_STATE[%0d] reads %h", f, data));
    if (quiet && model.to_evaluate.size() == 0) begin
      if (model.queued(f) == 0 && data[8])
        fail($sformatf("FLOW_STATE[%0d] says the flow holds cells, but it holds none", f));
      if (model.queued_sure(f) > model.ahead(f, cycle) && !data[8])
        fail($sformatf("FLOW_STATE[%0d] says the flow holds no cells, but it holds %0d", f, model.queued_sure(f)));
    end
  endtask

  task automatic check_enqueued(int f);
    int status;
    int data;
    int low;
    int high;
    int unused;
    bit found = 0;
    model.enqueued_range(f, low, unused);
    ring_access(0, ADDR_ENQUEUED + f, 0, status, data);
    if (f >= num_flows) begin
      expect_status($sformatf("ENQUEUED[%0d] read", f), status, STATUS_BAD);
      return;
    end
    expect_status($sformatf("ENQUEUED[%0d] read", f), status, STATUS_OK);
    model.enqueued_range(f, unused, high);
    for (int x = low; x <= high && !found; x++)
      if (x % ENQUEUED_MODULO == data)
        found = 1;
    if (!found)
      fail($sformatf("ENQUEUED[%0d] reads %0d, expected %0d to %0d modulo 2048", f, data, low, high));
  endtask

  task automatic write_limit(int f, int value, output int status);
    int    data;
    string text;
    if (f >= num_flows) begin
      ring_access(1, ADDR_LIMIT + f, value, status, data);
      expect_status($sformatf("LIMIT[%0d] write", f), status, STATUS_BAD);
      return;
    end
    model.limit_request(f, value, cycle);
    ring_access(1, ADDR_LIMIT + f, value, status, data);
    if (status < 0) begin
      model.limit_lost(f, cycle);
      return;
    end
    text = model.limit_response(f, value, status, data, cycle);
    if (text != "")
      fail(text);
  endtask

  task automatic set_limit(int f, int value);
    int status;
    write_limit(f, value, status);
    if (status != STATUS_OK)
      fail($sformatf("LIMIT[%0d] write of %0d not accepted (status %0d)", f, value, status));
  endtask

  // ==========================================================================
  // Sequencing helpers
  // ==========================================================================
  task automatic core_cycles(int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic ring_cycles(int n);
    repeat (n) @(negedge ring_clk);
  endtask

  task automatic wait_live();
    longint start = cycle;
    while (core_phase != PHASE_LIVE) begin
      @(negedge clk);
      if (cycle - start > 5000) begin
        fail("in_ready never rose after the core reset");
        finish_run();
      end
    end
  endtask

  task automatic wait_ingress_idle();
    while (send_queue.size() > 0 || !source_free())
      @(negedge clk);
  endtask

  // egress record queries
  function automatic longint beat_of(qm_packet p, int index);
    foreach (egress_log[i])
      if (egress_log[i].serial == p.serial && egress_log[i].index == index)
        return egress_log[i].cycle;
    return -1;
  endfunction

  function automatic bit packet_sent(qm_packet p);
    return beat_of(p, (p.beats.size() + 1) / 2 - 1) >= 0;
  endfunction

  function automatic int idle_between(longint from, longint to);
    int n = 0;
    foreach (idle_log[i])
      if (idle_log[i] >= from && idle_log[i] < to)
        n++;
    return n;
  endfunction

  function automatic void clear_egress_log();
    egress_log.delete();
    idle_log.delete();
  endfunction

  task automatic wait_sent(qm_packet p, string what, int timeout = 3000);
    longint start = cycle;
    while (!packet_sent(p)) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: packet %0d of flow %0d not sent within %0d cycles", what, p.serial, p.flow, timeout));
        return;
      end
    end
  endtask

  task automatic wait_flight(int f, int count, string what, int timeout = 3000);
    longint start = cycle;
    while (model.in_flight[f] != count) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        fail($sformatf("%s: flow %0d has %0d cells in flight, %0d expected", what, f, model.in_flight[f], count));
        return;
      end
    end
  endtask

  task automatic wait_port_idle();
    while (model.queued_total() > 0 || model.to_evaluate.size() > 0 || cycle - last_egress_beat < 12
           || credit_due.size() > 0 || forced_returns.size() > 0 || !source_free() || send_queue.size() > 0)
      @(negedge clk);
  endtask

  // a core reset is held low for at least 20 ns, so that the ring node sees it
  function automatic int reset_cycles();
    return $rtoi(21.0 / period_ns) + 1;
  endfunction

  task automatic pulse_core_reset(int low_cycles);
    @(negedge clk);
    rst_n = 0;
    reset_fall_time = $realtime;
    repeat (low_cycles) @(negedge clk);
    rst_n = 1;
  endtask

  // rst_n is asynchronous, so the shortest legal pulse is timed in ns
  task automatic pulse_core_reset_ns(real low_ns);
    @(negedge clk);
    rst_n = 0;
    reset_fall_time = $realtime;
    #(low_ns);
    rst_n = 1;
  endtask

  task automatic pulse_ring_reset(int low_cycles);
    @(negedge ring_clk);
    ring_rst_n = 0;
    repeat (low_cycles) @(negedge ring_clk);
    ring_rst_n = 1;
  endtask

  task automatic hop_delays(int f, int low, int high);
    hop_delay_low[f]  = low;
    hop_delay_high[f] = high;
  endtask

  task automatic hop_return(int f, int count, bit stale = 0);
    forced_return_t entry;
    entry.flow  = f;
    entry.count = count;
    entry.stale = stale;
    forced_returns.push_back(entry);
  endtask

  // hand back the oldest held credits of a flow in one return
  task automatic hop_give(int f, int count);
    int taken = 0;
    int index = 0;
    while (index < credit_due.size() && taken < count) begin
      if (credit_due[index].flow == f) begin
        credit_due.delete(index);
        taken++;
      end else
        index++;
    end
    if (taken != count)
      fail($sformatf("downstream model holds %0d credits of flow %0d, %0d asked for", taken, f, count));
    hop_held[f] -= taken;
    if (taken > 0)
      hop_return(f, taken);
  endtask

  // hand back every held credit of a flow now
  task automatic hop_release(int f);
    hop_hold[f] = 0;
    foreach (credit_due[i])
      if (credit_due[i].flow == f)
        credit_due[i].due = cycle;
  endtask

  // the hop forgets the cells it holds of a flow, after an excess return
  task automatic hop_forget(int f);
    hop_held[f] = 0;
    for (int i = credit_due.size() - 1; i >= 0; i--)
      if (credit_due[i].flow == f)
        credit_due.delete(i);
  endtask

  task automatic start_measure(bit ingress_rule, bit egress_rule);
    @(negedge clk);
    measure_cycles        = 0;
    measure_in_beats      = 0;
    measure_out_beats     = 0;
    measure_ready_backlog = 0;
    measure_used_backlog  = 0;
    strict_ingress        = ingress_rule;
    strict_egress         = egress_rule;
    measure_on            = 1;
  endtask

  task automatic stop_measure();
    @(negedge clk);
    measure_on     = 0;
    strict_ingress = 0;
    strict_egress  = 0;
  endtask

  function automatic real gbps(longint beats);
    return measure_cycles == 0 ? 0.0 : beats * 256.0 / (measure_cycles * period_ns);
  endfunction

  // every queue empties: flows are served, credits come back, nothing is lost
  task automatic drain(int timeout = 20000);
    longint start;
    gen_on = 0;
    wait_ingress_idle();
    mac_mode = MAC_HIGH;
    for (int f = 0; f < 256; f++) begin
      hop_hold[f] = 0;
      hop_delays(f, 2, 12);
    end
    start = cycle;
    while (model.to_evaluate.size() > 0 || model.queued_sure_total() > 0 || cycle - last_egress_beat < 64
           || credit_due.size() > 0) begin
      @(negedge clk);
      if (cycle - start > timeout) begin
        for (int f = 0; f < num_flows; f++)
          if (model.queued(f) > 0)
            fail($sformatf("drain: flow %0d still holds %0d cells (limit %0d, %0d in flight)", f,
                           model.queued(f), model.limit[f], model.in_flight[f]));
        fail("drain did not finish");
        return;
      end
    end
    core_cycles(16);
    model.settle_drained();
    if (model.queued_total() != 0)
      fail("cells left in the model after the drain");
  endtask

  // ==========================================================================
  // Bring-up: power-up resets, first accesses, ID
  // ==========================================================================
  // Both resets are low from time zero. The first ingress beat and the first
  // credit return come in the first cycle with in_ready high, and the ID read
  // in the first ring cycle after the ring reset.
  task automatic bring_up(int core_low = 24, int ring_low = 8);
    fork
      begin
        repeat (core_low) @(negedge clk);
        rst_n = 1;
      end
      begin
        repeat (ring_low) @(negedge ring_clk);
        ring_rst_n = 1;
        @(negedge ring_clk);
        @(negedge ring_clk);
        ring_issue(0, ADDR_ID, 0);
      end
    join
    wait (core_phase == PHASE_QUIET);
    @(negedge clk);
    send(255, 2);
    present_in_quiet   = 1;
    first_return_flow  = 255;
    first_return_count = 1;
    first_return_armed = 1;
    begin
      int status;
      int data;
      ring_wait(status, data);
      expect_status("ID read in the first ring cycle after reset", status, STATUS_OK);
      if (data[31:16] != 16'h514D || data[15:9] != 0 || data[8:0] < 192 || data[8:0] > 256)
        fail($sformatf("ID reads %h", data));
      num_flows = data[8:0] >= 192 && data[8:0] <= 256 ? data[8:0] : 256;
      model.set_flows(num_flows);
      replay_deferred();
      note($sformatf("NUM_FLOWS is %0d", num_flows));
    end
    wait_live();
    wait_ingress_idle();
    core_cycles(4);
    replay_deferred();
    check_status_register();
    check_reserve();
    check_share();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================
  function automatic int spread_flow(int index, int count);
    return (index * (num_flows - 1)) / (count - 1);
  endfunction

  // --------------------------------------------------------------------------
  // workload: saturated traffic, throughput figures, activity for power
  // --------------------------------------------------------------------------
  task automatic test_workload();
    int flows [$];
    bring_up();
    for (int i = 0; i < 6; i++) begin
      flows.push_back(spread_flow(i, 6));
      set_limit(flows[i], 32);
      hop_delays(flows[i], 12, 40);
    end
    gen_flows        = flows;
    gen_min_beats    = 2;
    gen_max_beats    = 32;
    gen_even         = 1;
    gen_long_percent = 10;
    gen_long_min     = 64;
    gen_long_max     = 160;
    gap_percent      = 0;

    // backlog first, then the saturated window
    mac_mode = MAC_LOW;
    gen_on   = 1;
    core_cycles(400);
    mac_mode = MAC_HIGH;
    core_cycles(100);
    $display("FIGURE window_start_ns %0d", $rtoi($realtime));
    start_measure(1, 1);
    core_cycles(2000);
    stop_measure();
    $display("FIGURE window_end_ns %0d", $rtoi($realtime));
    $display("FIGURE ingress_gbps %.1f", gbps(measure_in_beats));
    $display("FIGURE egress_gbps %.1f", gbps(measure_out_beats));
    if (gbps(measure_in_beats) < 230.0)
      fail($sformatf("ingress rate %.1f Gb/s below 230.0", gbps(measure_in_beats)));
    if (gbps(measure_out_beats) < 230.0)
      fail($sformatf("egress rate %.1f Gb/s below 230.0", gbps(measure_out_beats)));

    drain();
    check_counters();
    foreach (flows[i]) begin
      check_enqueued(flows[i]);
      check_flow_state(flows[i], 1);
    end
    check_status_register();
  endtask

  // --------------------------------------------------------------------------
  // latency: single cells on an idle port
  // --------------------------------------------------------------------------
  task automatic test_latency();
    int flows [$];
    bring_up();
    flows = '{0, 1, 77, 128, num_flows - 1};
    foreach (flows[i]) begin
      set_limit(flows[i], 4);
      hop_delays(flows[i], 2, 6);
    end
    mac_mode      = MAC_HIGH;
    latency_check = 1;
    for (int i = 0; i < 48; i++) begin
      int beats = i % 6 == 5 ? $urandom_range(6, 3) : 1 + i % 2;
      while (model.queued_total() > 0 || model.to_evaluate.size() > 0 || cycle - last_egress_beat < 12)
        @(negedge clk);
      core_cycles($urandom_range(3, 0));
      send(flows[i % flows.size()], beats);
      wait_ingress_idle();
    end
    drain();
    latency_check = 0;
    if (latency_count < 48)
      fail($sformatf("only %0d latency samples", latency_count));
    $display("FIGURE idle_latency_cycles %0d", latency_single_max);
    note($sformatf("largest latency over all cells %0d cycles", latency_max));
    held_fresh_order();
    drain();
    check_counters();
    gapped_latency_case();
    busy_to_idle_case();
    check_counters();
  endtask

  // The source leaves in_valid low for one to six cycles between the beats
  // of a packet on an idle port, at each phase of a cell time.
  task automatic gapped_latency_case();
    int flows [$];
    int samples = latency_count;
    int late    = monitor_seen("Interface Guide 3.3, idle-port latency");
    flows = '{0, 1, 77, 128, num_flows - 1};
    mac_mode      = MAC_HIGH;
    latency_check = 1;
    for (int gap = 1; gap <= 6; gap++)
      for (int offset = 0; offset < 4; offset++) begin
        wait_port_idle();
        core_cycles(offset);
        beat_pause = gap;
        send(flows[(gap + offset) % flows.size()], offset == 3 ? 4 : 2);
        wait_ingress_idle();
        beat_pause = 0;
      end
    drain();
    latency_check = 0;
    late = monitor_seen("Interface Guide 3.3, idle-port latency") - late;
    if (late > 0)
      fail($sformatf("gapped beats: %0d of %0d cells left later than due", late, latency_count - samples));
    if (latency_count - samples < 30)
      fail($sformatf("gapped beats: only %0d latency samples", latency_count - samples));
  endtask

  // A packet of two or four cells passes an idle port, alone or behind a
  // backlog of the same flow, and a packet of one, three or eight cells of
  // another flow follows it back to back or up to five cycles later, so that
  // its first cell meets the last cells of the first flow at the scheduler.
  task automatic busy_to_idle_case();
    int a = 1;
    int b = 77;
    int worst = 0;
    int lost  = monitor_seen("Interface Guide 3.3, egress idle");
    mac_mode      = MAC_HIGH;
    egress_log_on = 1;
    for (int backlog = 0; backlog < 2; backlog++)
      for (int cells = 2; cells <= 4; cells += 2)
        for (int length = 0; length < 3; length++)
          for (int delay = -1; delay <= 5; delay++) begin
            qm_packet first;
            qm_packet second;
            int       seen;
            wait_port_idle();
            clear_egress_log();
            seen = monitor_seen("Interface Guide 3.3, egress idle");
            if (backlog)
              send(a, 4);
            first = send_packet(a, 2 * cells);
            if (delay >= 0) begin
              while (first.beat_cycle.size() < first.beats.size())
                @(negedge clk);
              core_cycles(delay);
            end
            second = send_packet(b, length == 0 ? 2 : (length == 1 ? 5 : 15));
            wait_sent(second, "busy to idle");
            if (beat_of(second, 0) - second.beat_cycle[0] > worst)
              worst = beat_of(second, 0) - second.beat_cycle[0];
            if (monitor_seen("Interface Guide 3.3, egress idle") > seen)
              note($sformatf("busy to idle: backlog %0d, %0d cells, then %0d beats %0d cycles later: first cell after %0d cycles",
                             backlog, cells, second.beats.size(), delay + 1, beat_of(second, 0) - second.beat_cycle[0]));
          end
    egress_log_on = 0;
    clear_egress_log();
    note($sformatf("a packet behind a packet of another flow left its first cell at most %0d cycles after its first beat",
                   worst));
    lost = monitor_seen("Interface Guide 3.3, egress idle") - lost;
    if (lost > 0)
      fail($sformatf("busy to idle: no beat in %0d cycles with out_ready high while a packet behind another flow waited",
                     lost));
    drain();
  endtask

  // A one-cell packet is held at the egress by out_ready low over a sweep of
  // windows, and a two-cell packet of the same flow follows it at once.
  task automatic held_fresh_order();
    int f = 100;
    int held = 0;
    set_limit(f, 2);
    hop_delays(f, 2, 6);
    egress_log_on = 1;
    for (int from = 3; from <= 9; from++)
      for (int length = 2; length <= 6; length += 2) begin
        qm_packet a;
        qm_packet b;
        longint   cell_a;
        longint   cell_b0;
        longint   cell_b1;
        wait_port_idle();
        wait_flight(f, 0, "held fresh order");
        clear_egress_log();
        mac_low_from = from;
        mac_low_to   = from + length - 1;
        a = make_packet(f, 2);
        mac_mark = a;
        mac_mode = MAC_SCRIPT;
        send_queue.push_back(a);
        b = send_packet(f, 4);
        wait_sent(b, "held fresh order");
        cell_a  = beat_of(a, 0);
        cell_b0 = beat_of(b, 0);
        cell_b1 = beat_of(b, 1);
        if (cell_a - mac_base > latency_single_max)
          held++;
        if (!(cell_a >= 0 && cell_a < cell_b0 && cell_b0 < cell_b1))
          fail($sformatf("out_ready low %0d to %0d cycles after the first beat: cells left at %0d (A), %0d (B0), %0d (B1)",
                         mac_low_from, mac_low_to, cell_a, cell_b0, cell_b1));
        mac_mode = MAC_HIGH;
        mac_mark = null;
        mac_base = -1000;
      end
    egress_log_on = 0;
    clear_egress_log();
    note($sformatf("%0d of 21 windows held the one-cell packet at the egress", held));
    if (held == 0)
      fail("no out_ready window held the one-cell packet at the egress");
  endtask

  // --------------------------------------------------------------------------
  // mac_random and mac_stall: egress protocol under a toggling MAC, and
  // interleaved multi-cell packets
  // --------------------------------------------------------------------------
  task automatic test_mac(int mode);
    int flows [$];
    real ready_use;
    bring_up();
    for (int i = 0; i < 6; i++) begin
      int limit_value = mode == MAC_RANDOM ? $urandom_range(24, 6) : (i < 2 ? 2 + i : $urandom_range(20, 6));
      flows.push_back((spread_flow(i, 6) + 3) % num_flows);
      set_limit(flows[i], limit_value);
      hop_delays(flows[i], mode == MAC_RANDOM ? 4 : 20, mode == MAC_RANDOM ? 50 : 80);
    end
    gen_flows        = flows;
    gen_min_beats    = 1;
    gen_max_beats    = 24;
    gen_even         = 0;
    gen_long_percent = 5;
    gen_long_min     = 40;
    gen_long_max     = 120;
    gap_percent      = mode == MAC_RANDOM ? 45 : 40;
    mac_mode         = mode;
    gen_on           = 1;
    core_cycles(300);
    start_measure(0, 0);
    core_cycles(2500);
    stop_measure();
    ready_use = measure_ready_backlog == 0 ? 0.0 : real'(measure_used_backlog) / measure_ready_backlog;
    $display("FIGURE egress_ready_use %.3f", ready_use);
    if (measure_ready_backlog < 200)
      fail($sformatf("only %0d cycles with out_ready high and cells waiting", measure_ready_backlog));
    else if (ready_use < 0.98)
      fail($sformatf("egress took a beat in only %.3f of the cycles with out_ready high and cells waiting", ready_use));
    drain();
    check_counters();
    foreach (flows[i])
      check_enqueued(flows[i]);
    check_status_register();
    if (mode == MAC_LONG_LOWS)
      short_stall_case();
  endtask

  // One or four flows at a limit of 127 keep a backlog, with credits back two
  // cycles after each cell, while out_ready falls for one to seven cycles in
  // every period. Odd periods put the stalls at both phases of a cell time.
  task automatic short_stall_case();
    int periods [$];
    int lows [$];
    periods = '{61, 63, 8, 13, 33, 29, 31, 27, 35, 41};
    lows    = '{1, 3, 1, 1, 1, 2, 3, 4, 5, 7};
    for (int pass = 0; pass < 2; pass++) begin
      int flows [$];
      if (pass == 0)
        flows = '{44};
      else
        flows = '{3, 70, 130, num_flows - 1};
      foreach (flows[i]) begin
        if (model.limit[flows[i]] != 0)
          set_limit(flows[i], 0);
        set_limit(flows[i], 127);
        hop_delays(flows[i], 2, 2);
      end
      gen_flows        = flows;
      gen_min_beats    = 2;
      gen_max_beats    = 8;
      gen_even         = 1;
      gen_long_percent = 0;
      gap_percent      = 0;

      // a backlog of about 60 cells, then the stalls
      mac_mode = MAC_LOW;
      gen_on   = 1;
      core_cycles(130);
      foreach (periods[k]) begin
        int high = 0;
        int idle = 0;
        int thin = 0;
        int lost = monitor_seen("Interface Guide 3.3, egress idle");
        mac_period     = periods[k];
        mac_low_cycles = lows[k];
        mac_mode       = MAC_PULSE;
        for (int c = 0; c < (periods[k] < 34 ? 200 : 6 * periods[k]); c++) begin
          @(negedge clk);
          gen_on = model.queued_total() < 80;
          if (out_ready) begin
            high++;
            if (!out_valid)
              idle++;
          end
          if (model.queued_total() < 8)
            thin++;
        end
        note($sformatf("%0d flows, out_ready low %0d in every %0d cycles: %0d of %0d cycles with out_ready high carried no beat",
                       flows.size(), lows[k], periods[k], idle, high));
        lost = monitor_seen("Interface Guide 3.3, egress idle") - lost;
        if (lost > 0)
          fail($sformatf("short stalls: %0d flows, out_ready low %0d in every %0d cycles: no beat in %0d cycles with out_ready high and a cell waiting",
                         flows.size(), lows[k], periods[k], lost));
        if (thin > 0)
          fail($sformatf("short stalls: the backlog fell below 8 cells in %0d cycles", thin));
      end
      gen_on   = 0;
      mac_mode = MAC_HIGH;
      drain();
    end
    check_counters();
  endtask

  // --------------------------------------------------------------------------
  // parked: a flow on slow credits beside saturated flows
  // --------------------------------------------------------------------------
  task automatic test_parked();
    int a;
    int b;
    int c;
    int d;
    int e;
    int f;
    bring_up();
    a = 5;
    b = num_flows / 2;
    c = 9;
    set_limit(a, 32);
    set_limit(b, 32);
    set_limit(c, 1);
    hop_delays(a, 8, 16);
    hop_delays(b, 8, 16);
    hop_delays(c, 4, 4);
    gen_min_beats    = 2;
    gen_max_beats    = 16;
    gen_even         = 1;
    gen_long_percent = 0;
    gap_percent      = 0;

    // two listed flows and the slow one: a backlog on all three, then a
    // small share for the slow flow so that the listed flows never run dry
    gen_flows = '{a, b, c};
    mac_mode  = MAC_LOW;
    gen_on    = 1;
    core_cycles(400);
    gen_flows = '{a, a, a, a, a, a, a, a, a, b, b, b, b, b, b, b, b, b, c, c};
    mac_mode  = MAC_HIGH;
    core_cycles(60);
    start_measure(0, 1);
    core_cycles(1200);
    stop_measure();
    $display("FIGURE egress_gbps %.1f", gbps(measure_out_beats));
    if (measure_ready_backlog < measure_cycles - 8)
      fail($sformatf("backlog held in only %0d of %0d cycles", measure_ready_backlog, measure_cycles));

    // one listed flow and the slow one, with a fresh backlog on both; the
    // slow flow gets a small share, so the listed flow never runs dry
    gen_flows = '{a, c};
    mac_mode  = MAC_LOW;
    core_cycles(300);
    gen_flows = '{a, a, a, a, a, a, a, a, a, c};
    mac_mode  = MAC_HIGH;
    core_cycles(60);
    start_measure(0, 1);
    core_cycles(800);
    stop_measure();
    note($sformatf("one listed flow with a slow flow: %.1f Gb/s", gbps(measure_out_beats)));
    if (measure_ready_backlog < measure_cycles - 8)
      fail($sformatf("backlog held in only %0d of %0d cycles", measure_ready_backlog, measure_cycles));
    else if (gbps(measure_out_beats) < 230.0)
      fail($sformatf("egress rate %.1f Gb/s with one listed flow and one slow flow", gbps(measure_out_beats)));

    // four listed flows, so that the list spills into SCHED, and two slow flows
    d = 70;
    e = 140;
    f = 170;
    set_limit(d, 32);
    set_limit(e, 32);
    set_limit(f, 1);
    hop_delays(d, 8, 16);
    hop_delays(e, 8, 16);
    hop_delays(f, 4, 4);
    gen_flows = '{a, b, c, d, e, f};
    mac_mode  = MAC_LOW;
    core_cycles(400);
    gen_flows = '{a, a, a, b, b, b, d, d, d, e, e, e, c, f};
    mac_mode  = MAC_HIGH;
    core_cycles(60);
    start_measure(0, 1);
    core_cycles(1000);
    stop_measure();
    note($sformatf("four listed flows with two slow flows: %.1f Gb/s", gbps(measure_out_beats)));
    if (measure_ready_backlog < measure_cycles - 8)
      fail($sformatf("backlog held in only %0d of %0d cycles", measure_ready_backlog, measure_cycles));
    else if (gbps(measure_out_beats) < 230.0)
      fail($sformatf("egress rate %.1f Gb/s with four listed flows and two slow flows", gbps(measure_out_beats)));

    // flows that empty and refill beside a listed flow with a backlog: every
    // new packet of theirs makes them pending again
    gen_flows     = '{a};
    gen_min_beats = 2;
    gen_max_beats = 16;
    mac_mode      = MAC_LOW;
    core_cycles(300);
    gen_flows     = '{a, a, a, a, a, a, d, e, b};
    gen_min_beats = 1;
    gen_max_beats = 4;
    mac_mode      = MAC_HIGH;
    core_cycles(60);
    start_measure(0, 1);
    core_cycles(1000);
    stop_measure();
    note($sformatf("a listed flow with flows that empty and refill: %.1f Gb/s", gbps(measure_out_beats)));
    if (measure_ready_backlog < measure_cycles - 8)
      fail($sformatf("backlog held in only %0d of %0d cycles", measure_ready_backlog, measure_cycles));
    drain();
    check_counters();
    check_enqueued(c);
    check_enqueued(f);
  endtask

  // --------------------------------------------------------------------------
  // pending: every cell served from the pending set, at full rate
  // --------------------------------------------------------------------------
  task automatic test_pending();
    bring_up();
    pending_rate_case();
    round_boundary_case();
    round_order_case();
    check_counters();
    check_status_register();
  endtask

  // One flow in each search group runs at a limit of 1, backlogged, with its
  // credit returned 8 cycles after each cell, so every cell is served from
  // the pending set.
  task automatic pending_rate_case();
    int     flows [$];
    int     fewest;
    longint start;
    for (int g = 0; 16 * g < num_flows; g++)
      flows.push_back(16 * g);
    foreach (flows[i]) begin
      if (model.limit[flows[i]] != 0)
        set_limit(flows[i], 0);
      set_limit(flows[i], 1);
      hop_delays(flows[i], 8, 8);
    end
    hop_idle_percent = 0;
    mac_mode         = MAC_LOW;
    for (int i = 0; i < 8; i++)
      foreach (flows[j])
        send(flows[j], 2);
    wait_ingress_idle();
    core_cycles(40);
    mac_mode = MAC_HIGH;
    core_cycles(32);

    // the window closes when some flow is down to its last cell
    clear_egress_log();
    egress_log_on = 1;
    start_measure(0, 0);
    start  = cycle;
    fewest = 8;
    while (fewest >= 2 && cycle - start < 2000) begin
      @(negedge clk);
      fewest = 8;
      foreach (flows[i])
        if (model.queued(flows[i]) < fewest)
          fewest = model.queued(flows[i]);
    end
    stop_measure();
    $display("FIGURE pending_gbps %.1f", gbps(measure_out_beats));
    note($sformatf("%0d flows served from the pending set: %0d beats in %0d cycles", flows.size(), measure_out_beats,
                   measure_cycles));
    if (gbps(measure_out_beats) < 230.0) begin
      string text = "";
      foreach (idle_log[i])
        if (idle_log[i] >= start)
          text = {text, $sformatf(" %0d", idle_log[i])};
      fail($sformatf("egress rate %.1f Gb/s with every cell served from the pending set, 230.4 expected, idle at%s",
                     gbps(measure_out_beats), text));
      text = "";
      foreach (egress_log[i])
        if (egress_log[i].cycle >= start)
          text = {text, $sformatf(" %0d:%0d", egress_log[i].cycle, egress_log[i].flow)};
      note({"cells (cycle:flow)", text});
    end
    egress_log_on = 0;
    clear_egress_log();
    drain();
    hop_idle_percent = 10;
  endtask

  // Three flows of one search group run at a limit of 1. One of them opens a
  // round alone, then all three get their credits in consecutive cycles, and
  // their three cells must leave back to back.
  task automatic round_boundary_case();
    int     flows [$];
    int     judged = 0;
    longint burst_beats = 0;
    longint burst_cycles = 0;
    flows = '{0, 1, 2};
    foreach (flows[i]) begin
      if (model.limit[flows[i]] != 1) begin
        if (model.limit[flows[i]] != 0)
          set_limit(flows[i], 0);
        set_limit(flows[i], 1);
      end
      hop_delays(flows[i], 8, 8);
      hop_hold[flows[i]] = 1;
      repeat (4)
        send(flows[i], 2);
    end
    wait_ingress_idle();
    foreach (flows[i])
      wait_flight(flows[i], 1, "round boundary");
    egress_log_on = 1;
    for (int k = 0; k < 18; k++) begin
      int     x = flows[k % 3];
      int     y = flows[(k + 1) % 3];
      int     z = flows[(k + 2) % 3];
      int     delay = (k / 3) % 6;
      longint given;
      longint start;
      longint first;
      longint last;
      bit     seen [3];

      // queues stay filled
      send(x, 2);
      send(x, 2);
      send(y, 2);
      send(z, 2);
      wait_ingress_idle();
      core_cycles(20);
      clear_egress_log();

      // x alone, then x, y and z once more
      hop_give(x, 1);
      wait_flight(x, 0, "round boundary");
      wait_flight(x, 1, "round boundary");
      core_cycles(delay);
      if (k % 2 == 0) begin
        hop_give(x, 1);
        hop_give(y, 1);
        hop_give(z, 1);
      end else begin
        hop_give(y, 1);
        hop_give(z, 1);
        hop_give(x, 1);
      end
      given = cycle + 4;
      start = cycle;
      while (egress_log.size() < 4 && cycle - start < 400)
        @(negedge clk);
      if (egress_log.size() < 4) begin
        fail($sformatf("round boundary %0d: only %0d cells left", k, egress_log.size()));
        continue;
      end
      seen = '{0, 0, 0};
      for (int i = 1; i < 4; i++)
        if (egress_log[i].flow <= 2)
          seen[egress_log[i].flow] = 1;
      if (!(seen[0] && seen[1] && seen[2]))
        fail($sformatf("round boundary %0d: cells of flows %0d, %0d, %0d left, one of each expected", k,
                       egress_log[1].flow, egress_log[2].flow, egress_log[3].flow));
      first = egress_log[1].cycle;
      last  = egress_log[3].cycle;
      if (first >= given + DECISION_SLACK) begin
        judged++;
        burst_beats  += 6;
        burst_cycles += last - first + 2;
        if (last - first != 4)
          fail($sformatf("round boundary %0d: three cells with credit since cycle %0d left at %0d, %0d and %0d, not back to back",
                         k, given, first, egress_log[2].cycle, last));
      end
    end
    egress_log_on = 0;
    clear_egress_log();
    if (judged < 6)
      fail($sformatf("only %0d of 18 round boundaries could be judged", judged));
    else
      $display("FIGURE round_gbps %.1f", burst_beats * 256.0 / (burst_cycles * period_ns));
    foreach (flows[i])
      hop_hold[flows[i]] = 0;
    drain();
  endtask

  // Listed flows with deep queues and flows that empty at each service get
  // one-cell packets in turn with out_ready high. The order is shuffled in
  // every turn and the source leaves a few gaps, so that an emptying flow
  // meets the list at every point of a round.
  task automatic round_order_case();
    for (int v = 0; v < 3; v++) begin
      int listed [$];
      int emptying [$];
      int order [$];
      int judged = model.order_judged;
      int twice  = model.order_faults;
      case (v)
        0:       begin listed = '{11, 22, 33, 44, 55, 66, 77, 88, 99}; emptying = '{0}; end
        1:       begin listed = '{5, 37, 69, 101}; emptying = '{40, num_flows - 2}; end
        default: begin listed = '{20, 21, 150}; emptying = '{130}; end
      endcase
      foreach (listed[i]) begin
        if (model.limit[listed[i]] != 0)
          set_limit(listed[i], 0);
        set_limit(listed[i], 127);
        hop_delays(listed[i], 0, v == 1 ? 12 : 40);
      end
      foreach (emptying[i]) begin
        if (model.limit[emptying[i]] != 0)
          set_limit(emptying[i], 0);
        set_limit(emptying[i], 4);
        hop_delays(emptying[i], 2, 8);
      end

      // deep queues first, then one cell to each flow in turn
      mac_mode = MAC_LOW;
      foreach (listed[i])
        repeat (10)
          send(listed[i], 4);
      wait_ingress_idle();
      mac_mode    = MAC_HIGH;
      gap_percent = 10;
      order       = {listed, emptying};
      repeat (40) begin
        order.shuffle();
        foreach (order[i])
          send(order[i], 2);
      end
      wait_ingress_idle();
      gap_percent = 0;
      drain();
      note($sformatf("round order: %0d services of flows that stayed ready judged", model.order_judged - judged));
      if (model.order_faults > twice)
        fail($sformatf("round order: %0d services of flows that stayed ready were passed by a flow served twice",
                       model.order_faults - twice));
      if (model.order_judged - judged < 100)
        fail($sformatf("round order: only %0d services of flows that stayed ready could be judged",
                       model.order_judged - judged));
    end
  endtask

  // --------------------------------------------------------------------------
  // limits: LIMIT writes under saturated traffic
  // --------------------------------------------------------------------------
  task automatic test_limits();
    int flows [$];
    int status;
    bring_up();
    for (int i = 0; i < 4; i++) begin
      flows.push_back(3 + 50 * i);
      set_limit(flows[i], 6 + 2 * i);
      hop_delays(flows[i], 10, 30);
    end
    gen_flows        = flows;
    gen_min_beats    = 1;
    gen_max_beats    = 16;
    gen_even         = 0;
    gen_long_percent = 0;
    gap_percent      = 0;
    mac_mode         = MAC_HIGH;
    gen_on           = 1;
    core_cycles(300);

    for (int round = 0; round < 16; round++) begin
      int x = flows[round % flows.size()];
      int value;
      longint start;

      // line the request up with a cell of the flow, at a varying offset
      start = cycle;
      while (!(out_valid && out_ready && out_flow == x && !out_beat) && cycle - start < 400)
        @(posedge clk);
      core_cycles(round % 8);

      // enabled: a nonzero write is refused
      hop_hold[x] = 1;
      write_limit(x, 1 + round, status);
      expect_status("LIMIT write to an enabled flow", status, STATUS_REJECTED);

      // disable, refuse while cells are in flight, drain, enable; the
      // unused bits of the written value are ignored
      write_limit(x, round % 4 == 1 ? 'h80 << (round % 25) : 0, status);
      expect_status("LIMIT write of 0", status, STATUS_OK);
      if (model.in_flight[x] > 0) begin
        write_limit(x, 5, status);
        expect_status("LIMIT write with cells in flight", status, STATUS_REJECTED);
      end
      hop_release(x);
      core_cycles(SETTLE_CYCLES);
      start = cycle;
      while (model.in_flight[x] > 0 && cycle - start < 2000)
        @(negedge clk);
      check_flow_state(x);
      core_cycles(DECISION_SLACK + 2);
      value = round == 3 ? 127 : 1 + (round * 7) % 12;
      if (round % 4 == 2)
        value |= $urandom << 7;
      write_limit(x, value, status);
      expect_status("LIMIT write to a drained disabled flow", status, STATUS_OK);
      check_limit(x);
    end

    core_cycles(400);
    drain();
    check_counters();
    foreach (flows[i]) begin
      check_limit(flows[i]);
      check_flow_state(flows[i], 1);
      check_enqueued(flows[i]);
    end
    limit_credit_cases();
  endtask

  // --------------------------------------------------------------------------
  // core_reset: rst_n alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic core_reset_round(int flows [$], int low_cycles, int mac_at_reset);
    int     status;
    int     data;
    int     a = flows[0];
    int     b = flows[1];
    int     c = flows[2];
    longint start;

    // SHARE returns to 1,024 with the reset
    write_share(512 + low_cycles);

    // every flow holds cells in flight, and the reset comes mid-packet
    for (int f = 0; f < num_flows; f++)
      hop_hold[f] = 1;
    core_cycles(300);
    start = cycle;
    while (!(!source_free() && sending_beat > 0) && cycle - start < 400)
      @(negedge clk);
    mac_mode = mac_at_reset;
    core_cycles(3);
    gen_on = 0;
    send_queue.delete();
    pulse_core_reset(low_cycles);
    wait (core_phase == PHASE_QUIET);
    @(negedge clk);
    mac_mode = MAC_RANDOM;
    for (int f = 0; f < num_flows; f++)
      hop_hold[f] = 0;

    // stale returns during the sweep are ignored
    for (int i = 0; i < 3; i++)
      hop_return(a, 1 + i, 1);

    // first beat, first return and a LIMIT write wait for the sweep
    send(b, 4);
    present_in_quiet   = 1;
    first_return_flow  = c;
    first_return_count = hop_stale[c] > 0 ? (hop_stale[c] > 7 ? 7 : hop_stale[c]) : 2;
    first_return_armed = 1;
    model.limit_request(a, 6, cycle);
    ring_issue(1, ADDR_LIMIT + a, 6);
    wait_live();

    // stale returns after the sweep count as CR_DISABLED and change nothing
    for (int i = 0; i < 4; i++) begin
      hop_return(b, 1 + i, 1);
      hop_return(c, 7 - i, 1);
    end
    ring_wait(status, data);
    begin
      string text = model.limit_response(a, 6, status, data, cycle);
      if (text != "")
        fail({"LIMIT write in the first cycle after the sweep: ", text});
    end
    check_limit(a);
    check_share();
    core_cycles(20);
    check_flow_state(b, 1);
    check_flow_state(c, 1);

    // every other flow was disabled by the reset, and can be enabled again
    for (int f = 0; f < num_flows; f++)
      if (f != a)
        send(f, 1);
    wait_ingress_idle();
    core_cycles(20);
    for (int f = 0; f < num_flows; f++)
      if (f != a)
        set_limit(f, 1 + f % 8);
    for (int f = 0; f < num_flows; f++)
      send(f, 3 + (f + low_cycles) % 6);
    gen_on = 1;
    core_cycles(600);
  endtask

  task automatic test_core_reset();
    int flows [$];
    bring_up();

    // every flow in use, each with a multi-cell packet
    for (int f = 0; f < num_flows; f++) begin
      set_limit(f, 1 + f % 8);
      hop_delays(f, 20, 60);
      gen_flows.push_back(f);
    end
    for (int f = 0; f < num_flows; f++)
      send(f, 3 + f % 6);
    flows = '{7, 66, num_flows - 2};
    gen_min_beats    = 1;
    gen_max_beats    = 16;
    gen_even         = 0;
    gen_long_percent = 0;
    gap_percent      = 5;
    mac_mode         = MAC_RANDOM;
    wait_ingress_idle();
    gen_on           = 1;
    core_cycles(400);
    core_reset_round(flows, reset_cycles() + 2, MAC_RANDOM);
    core_reset_round(flows, reset_cycles(), MAC_LOW);
    drain();
    check_counters();
    foreach (flows[i]) begin
      check_enqueued(flows[i]);
      check_flow_state(flows[i], 1);
    end
    check_status_register();
    check_reserve();
    stale_return_case(0);
    stale_return_case(1);
  endtask

  // The credit of a cell sent before a core reset comes back during the
  // sweep, or in the first cycle after it, and the flow is then enabled at a
  // limit of 1.
  task automatic stale_return_case(bit after_sweep);
    int f = 50;
    int status;
    wait_port_idle();
    if (model.limit[f] != 0) begin
      write_limit(f, 0, status);
      expect_status("LIMIT write of 0", status, STATUS_OK);
    end
    set_limit(f, 3);
    hop_delays(f, 8, 8);
    hop_hold[f] = 1;
    send(f, 2);
    wait_flight(f, 1, "stale return");
    core_cycles(10);
    pulse_core_reset(reset_cycles());
    wait (core_phase == PHASE_QUIET);
    @(negedge clk);
    hop_hold[f] = 0;
    if (hop_stale[f] != 1)
      fail($sformatf("downstream model holds %0d credits of flow %0d over the reset, 1 expected", hop_stale[f], f));

    // during the sweep the return is ignored, right after it CR_DISABLED counts it
    if (after_sweep) begin
      first_return_flow  = f;
      first_return_count = 1;
      first_return_armed = 1;
    end else begin
      core_cycles(40);
      hop_return(f, 1, 1);
    end
    wait_live();
    core_cycles(DECISION_SLACK + 4);
    check_flow_state(f, 1);
    check_counters();

    // one cell in flight at a time from now on
    set_limit(f, 1);
    send(f, 2);
    send(f, 2);
    send(f, 3);
    drain();
    check_counters();
    check_flow_state(f, 1);
    check_enqueued(f);
  endtask

  // --------------------------------------------------------------------------
  // ring_reset: ring protocol, and ring_rst_n alone at each phase of a read
  // --------------------------------------------------------------------------
  function automatic logic [63:0] random_forward();
    int kind = $urandom_range(3, 0);
    if (kind < 2)
      return ring_message(kind, $urandom_range(63, 1), 0, $urandom, $urandom);
    return {2'(kind), 6'($urandom), 24'($urandom), 32'($urandom)};
  endfunction

  task automatic ring_protocol_checks();
    int status;
    int data;
    int bad [$];

    // forwarding, back to back and with gaps
    @(negedge ring_clk);
    for (int i = 0; i < 24; i++) begin
      ring_push(random_forward(), EXPECT_FORWARD);
      if (i % 5 == 4)
        ring_cycles(2);
    end
    ring_cycles(30);

    // a request while another is pending is answered BUSY in its own slot
    ring_issue(0, ADDR_RESERVE, 0);
    ring_cycles(3);
    ring_push(ring_message(0, 0, 0, ADDR_ID, 0), EXPECT_BUSY);
    ring_cycles(1);
    ring_push(ring_message(1, 0, 0, ADDR_RESERVE, 5), EXPECT_BUSY);
    ring_wait(status, data);
    expect_status("read beside BUSY requests", status, STATUS_OK);
    if (data != model.reserve)
      fail($sformatf("RESERVE reads %0d beside BUSY requests", data));
    check_reserve();

    // a response waits for a free slot
    ring_issue(0, ADDR_ID, 0);
    for (int i = 0; i < 60; i++)
      ring_push(random_forward(), EXPECT_FORWARD);
    ring_wait(status, data);
    expect_status("read behind a full ring", status, STATUS_OK);
    if (ring_response_edge < ring_request_edge + 60)
      fail("response was inserted into a filled ring slot");

    // bad addresses
    bad = '{'h0004, 'h000F, 'h001B, 'h0100, 'h0FFF, 'h1100, 'h2100, 'h3100, 'h4000, 'h8000, 'hFFFF};
    if (num_flows < 256)
      bad = {bad, 'h1000 + num_flows, 'h2000 + num_flows, 'h3000 + 255};
    foreach (bad[i]) begin
      ring_access(0, bad[i], 0, status, data);
      expect_status($sformatf("read of %h", bad[i]), status, STATUS_BAD);
    end
    foreach (bad[i]) begin
      ring_access(1, bad[i], 1, status, data);
      expect_status($sformatf("write of %h", bad[i]), status, STATUS_BAD);
    end
    bad = '{ADDR_ID, ADDR_STATUS, ADDR_COUNTERS, ADDR_COUNTERS + CELLS_IN, ADDR_FLOW_STATE, ADDR_ENQUEUED + 4};
    foreach (bad[i]) begin
      ring_access(1, bad[i], 'hFFFF_FFFF, status, data);
      expect_status($sformatf("write of read-only %h", bad[i]), status, STATUS_BAD);
    end
    read_id();

    // RESERVE stores at most 880 and ignores the unused bits
    write_reserve('h3FF);
    check_reserve();
    write_reserve('hFFFF_FC05);
    check_reserve();
    write_reserve(0);
    write_reserve(RESERVE_RESET);
    check_reserve();

    // SHARE stores at most 1,024 and ignores the unused bits
    write_share('h7FF);
    check_share();
    write_share('hFFFF_F900);
    check_share();
    write_share(SHARE_RESET + 1);
    write_share(SHARE_RESET - 1);
    check_share();
    write_share(SHARE_RESET);
  endtask

  // settle the model after a LIMIT write that a ring reset may have cut
  task automatic settle_cut_write(int f, int value, string what);
    string text;
    if (ring_got) begin
      text = model.limit_response(f, value, ring_status, ring_data, cycle);
      if (text != "")
        fail({what, ": ", text});
    end else
      model.limit_lost(f, cycle);
  endtask

  // A write of 0 to a disabled flow meets a ring reset of exactly five ring
  // cycles at each ring cycle of its round trip, and a write of 2 follows in
  // the first ring cycle after the reset.
  task automatic short_ring_reset_case(int span);
    int    f = 60;
    int    status;
    int    data;
    string text;
    for (int k = 0; k <= span + 1; k++) begin
      if (model.limit[f] != 0) begin
        write_limit(f, 0, status);
        expect_status("LIMIT write of 0", status, STATUS_OK);
      end
      @(negedge ring_clk);
      model.limit_request(f, 0, cycle);
      ring_issue(1, ADDR_LIMIT + f, 0);
      ring_cycles(k);
      ring_rst_n = 0;
      ring_cycles(5);
      ring_rst_n = 1;
      settle_cut_write(f, 0, "write of 0 cut by a ring reset");

      ring_cycles(2);
      model.limit_request(f, 2, cycle);
      ring_access(1, ADDR_LIMIT + f, 2, status, data);
      text = model.limit_response(f, 2, status, data, cycle);
      if (status != STATUS_OK || data != 2)
        fail($sformatf("LIMIT[%0d] write of 2 after a ring reset %0d ring cycles into a write of 0 answered with status %0d and data %0d",
                       f, k, status, data));
      else if (text != "")
        fail(text);
      check_limit(f);
    end
  endtask

  // A LIMIT write cut by a ring reset at each ring cycle of its round trip
  // leaves the flow at its old or its new limit, and every other flow as it was.
  task automatic cut_limit_write_case(int span);
    int f = 61;
    int neighbours [$];
    int status;
    int data;
    neighbours = '{f - 1, f + 1, f - 16, f + 16, 12, 140};
    for (int g = 0; g < num_flows; g++)
      if (g != f && model.limit[g] == 0)
        set_limit(g, 1 + (g * 5) % 127);
    for (int k = 0; k <= span + 1; k++) begin
      int old   = model.limit[f];
      int value = old == 0 ? 9 + k % 7 : 0;
      @(negedge ring_clk);
      model.limit_request(f, value, cycle);
      ring_issue(1, ADDR_LIMIT + f, value);
      ring_cycles(k);
      ring_rst_n = 0;
      ring_cycles(5);
      ring_rst_n = 1;
      ring_cycles(2);
      if (ring_got)
        settle_cut_write(f, value, "LIMIT write answered before the ring reset");
      else begin
        ring_access(0, ADDR_LIMIT + f, 0, status, data);
        expect_status("LIMIT read after a cut write", status, STATUS_OK);
        if (data != old && data != value)
          fail($sformatf("LIMIT[%0d] reads %0d after a write of %0d was cut %0d ring cycles in, expected %0d or %0d",
                         f, data, value, k, old, value));
        model.limit_settle(f, data, cycle);
      end
      foreach (neighbours[i])
        check_limit(neighbours[i]);
    end
    for (int g = 0; g < num_flows; g++)
      check_limit(g);
  endtask

  task automatic test_ring_reset();
    int flows [$];
    int status;
    int data;
    int span;
    int addresses [$];
    bring_up();
    flows = '{12, 140};
    foreach (flows[i]) begin
      set_limit(flows[i], 8 - 3 * i);
      hop_delays(flows[i], 6, 30);
    end
    gen_flows        = flows;
    gen_min_beats    = 1;
    gen_max_beats    = 12;
    gen_even         = 0;
    gen_long_percent = 0;
    mac_mode         = MAC_RANDOM;

    ring_protocol_checks();
    gap_percent = 60;
    gen_on      = 1;

    // reset the ring at every ring cycle of a read's round trip, with SHARE
    // away from its reset value
    write_share(600);
    ring_latency_max = 0;
    for (int i = 0; i < 4; i++)
      check_limit(flows[i % 2]);
    span = ring_latency_max + 3;
    note($sformatf("ring round trip up to %0d ring cycles", ring_latency_max));
    addresses = '{ADDR_ID, ADDR_RESERVE, ADDR_COUNTERS + CELLS_IN, ADDR_LIMIT + flows[0], ADDR_STATUS};
    for (int d = 0; d <= span; d++) begin
      int address = addresses[d % addresses.size()];
      @(negedge ring_clk);
      ring_issue(0, address, 0);
      ring_cycles(1 + d);
      ring_rst_n = 0;
      ring_cycles(1 + d % 3);
      ring_rst_n = 1;
      ring_cycles(2);

      // the read in the first ring cycle after the reset
      ring_issue(0, ADDR_LIMIT + flows[1], 0);
      ring_wait(status, data);
      expect_status($sformatf("read in the first ring cycle after a ring reset (step %0d)", d), status, STATUS_OK);
      if (data != model.limit[flows[1]])
        fail($sformatf("read after a ring reset gives %0d, expected LIMIT %0d", data, model.limit[flows[1]]));
    end

    // a write cut by the ring reset either takes effect or not
    for (int d = 0; d < 6; d++) begin
      int earlier = model.reserve;
      int value  = 300 + d;
      @(negedge ring_clk);
      void'(model.reserve_request(value, cycle));
      ring_issue(1, ADDR_RESERVE, value);
      ring_cycles(2 + 3 * d);
      pulse_ring_reset(2);
      ring_cycles(2);
      ring_access(0, ADDR_RESERVE, 0, status, data);
      expect_status("RESERVE read after a ring reset", status, STATUS_OK);
      if (data != earlier && data != value)
        fail($sformatf("RESERVE reads %0d after a write of %0d was cut, expected %0d or %0d", data, value, earlier, value));
      model.reserve_next = data;
      model.reserve_response(cycle);
    end
    write_reserve(RESERVE_RESET);
    check_share();

    // the same for SHARE
    for (int d = 0; d < 4; d++) begin
      int earlier = model.share;
      int value  = 700 + d;
      @(negedge ring_clk);
      void'(model.share_request(value, cycle));
      ring_issue(1, ADDR_SHARE, value);
      ring_cycles(3 + 4 * d);
      pulse_ring_reset(2);
      ring_cycles(2);
      ring_access(0, ADDR_SHARE, 0, status, data);
      expect_status("SHARE read after a ring reset", status, STATUS_OK);
      if (data != earlier && data != value)
        fail($sformatf("SHARE reads %0d after a write of %0d was cut, expected %0d or %0d", data, value, earlier, value));
      model.share_next = data;
      model.share_response(cycle);
    end

    short_ring_reset_case(span);
    cut_limit_write_case(span);
    paused_port_case();
    ring_protocol_checks();
    drain();
    check_counters();
    foreach (flows[i])
      check_enqueued(flows[i]);
  endtask

  // out_ready low holds a number of cells of flow f, topped up after a
  // request has been let through by out_ready
  task automatic hold_cells(int f, int cells);
    mac_mode = MAC_LOW;
    if (model.queued(f) >= cells)
      return;
    repeat (cells - model.queued(f))
      send(f, 2);
    wait_ingress_idle();
    core_cycles(40);
  endtask

  // A flow holds cells behind out_ready low while LIMIT and FLOW_STATE of it
  // and of flows without cells are read and written, and a ring reset drops
  // a request to it. Every request must be answered in time.
  task automatic paused_port_case();
    int counts [$];
    int held [$];
    int status;
    int released;
    int late;
    counts = '{3, 4, 5, 6, 12, 80};
    held   = '{7, num_flows - 3};
    gen_on = 0;
    drain();
    released = ring_released;
    late     = monitor_seen("Interface Guide 3.5, ring answer");
    foreach (counts[k]) begin
      int f    = held[k % 2];
      int idle = 8 + k;
      int off  = 20 + k;
      if (model.limit[f] != 127) begin
        if (model.limit[f] != 0)
          set_limit(f, 0);
        set_limit(f, 127);
      end
      hop_delays(f, 2, 8);
      if (model.limit[idle] == 0)
        set_limit(idle, 5);
      if (model.limit[off] != 0)
        set_limit(off, 0);

      ring_release = 1;
      hold_cells(f, counts[k]);
      check_limit(f);
      hold_cells(f, counts[k]);
      check_flow_state(f);
      hold_cells(f, counts[k]);
      write_limit(idle, 0, status);
      expect_status("LIMIT write of 0 to an enabled flow without cells", status, STATUS_OK);
      hold_cells(f, counts[k]);
      write_limit(idle, 12, status);
      expect_status("LIMIT write of 12 to a disabled flow", status, STATUS_OK);
      hold_cells(f, counts[k]);
      write_limit(off, 0, status);
      expect_status("LIMIT write of 0 to a disabled flow", status, STATUS_OK);
      hold_cells(f, counts[k]);
      check_flow_state(idle);

      // a ring reset drops a read of the held flow
      hold_cells(f, counts[k]);
      @(negedge ring_clk);
      ring_issue(0, ADDR_LIMIT + f, 0);
      ring_cycles(2 + k);
      pulse_ring_reset(5);
      ring_cycles(2);
      read_id();
      ring_release = 0;
      mac_mode     = MAC_HIGH;
      wait_port_idle();
    end
    note($sformatf("out_ready let %0d requests through behind a held egress", ring_released - released));
    late = monitor_seen("Interface Guide 3.5, ring answer") - late;
    if (late > 0)
      fail($sformatf("paused port: %0d of %0d requests behind a held egress were answered late", late, 8 * counts.size()));
    drain();
  endtask

  // --------------------------------------------------------------------------
  // core_abort: rst_n alone at each phase of a read
  // --------------------------------------------------------------------------
  // the ring node sees a core reset at most three clk edges and three ring
  // cycles after rst_n falls, and a request taken before that may be ABORTED
  function automatic bit abort_allowed(realtime taken);
    return taken <= reset_fall_time + 3 * period_ns + 12.5;
  endfunction

  // the write that must be carried out after the sweep, sent again once
  // after an ABORTED answer that the timing allows
  task automatic write_after_reset(int f, int value, string what);
    int      status;
    int      data;
    realtime taken;
    ring_issue(1, ADDR_LIMIT + f, value);
    while (ring_tx.size() > 0)
      @(negedge ring_clk);
    taken = ring_request_time;
    write_taken_time = taken;
    ring_wait(status, data);
    if (status == STATUS_ABORTED) begin
      if (!abort_allowed(taken))
        fail($sformatf("%s: LIMIT[%0d] write taken %.1f ns after rst_n fell answered ABORTED",
                       what, f, taken - reset_fall_time));
      resent_writes++;
      wait_live();
      ring_access(1, ADDR_LIMIT + f, value, status, data);
    end
    if (status != STATUS_OK || data != value)
      fail($sformatf("%s: LIMIT[%0d] write of %0d answered with status %0d and data %0d", what, f, value, status, data));
    else if (ring_response_time < core_live_time || core_phase != PHASE_LIVE)
      fail($sformatf("%s: LIMIT[%0d] write answered before the sweep ended", what, f));
    wait_live();
    ring_access(0, ADDR_LIMIT + f, 0, status, data);
    expect_status($sformatf("%s: LIMIT[%0d] read", what, f), status, STATUS_OK);
    if (data != value)
      fail($sformatf("%s: LIMIT[%0d] reads %0d, expected %0d", what, f, data, value));
    model.limit_settle(f, data, cycle);
  endtask

  // A LIMIT write is answered just before a core reset of exactly 20 ns,
  // swept over the answer window, and a second write follows at once.
  task automatic answered_write_case();
    int      f = 40;
    int      status;
    int      data;
    int      steps;
    int      aborted = 0;
    int      answered = 0;
    realtime round_trip;
    set_limit(f, 3);
    model.limit_request(f, 0, cycle);
    ring_access(1, ADDR_LIMIT + f, 0, status, data);
    round_trip = ring_response_time - ring_request_time;
    void'(model.limit_response(f, 0, status, data, cycle));
    steps = $rtoi(round_trip / period_ns) + 2;
    note($sformatf("LIMIT write round trip %.1f ns", round_trip));
    for (int k = steps > 28 ? steps - 28 : 0; k <= steps; k++) begin
      realtime taken;
      if (model.limit[f] != 0)
        set_limit(f, 0);
      set_limit(f, 3);
      model.limit_request(f, 0, cycle);
      ring_issue(1, ADDR_LIMIT + f, 0);
      while (ring_tx.size() > 0 || ring_cycle < ring_request_edge)
        @(negedge ring_clk);
      taken = ring_request_time;
      fork
        begin
          while ($realtime < taken + k * period_ns - period_ns)
            @(negedge clk);
          pulse_core_reset_ns(20.0);
        end
        begin
          ring_wait(status, data);
          aborted  += status == STATUS_ABORTED;
          answered += status == STATUS_OK;
          if (status == STATUS_OK && data != 0)
            fail($sformatf("LIMIT write of 0 before a core reset %0d cycles after it was taken answered OK with %0d", k, data));
          else if (status != STATUS_OK && status != STATUS_ABORTED)
            fail($sformatf("LIMIT write of 0 before a core reset %0d cycles after it was taken answered with status %0d",
                           k, status));
          write_after_reset(f, 1, $sformatf("write after a reset %0d cycles into the previous write", k));
        end
      join
    end
    note($sformatf("writes before a 20 ns core reset: %0d ABORTED, %0d OK, %0d sent again after ABORTED",
                   aborted, answered, resent_writes));
  endtask

  // LIMIT writes arrive while rst_n is low, during the sweep, and around the
  // first ring cycle after STATUS[0] rises.
  task automatic waiting_write_case();
    int      f = 41;
    int      sweep_cycles;
    realtime first_edge;
    int      offsets [$];
    offsets = '{2, 3, 4, 6, 8, 11};
    resent_writes = 0;
    foreach (offsets[i]) begin
      fork
        pulse_core_reset_ns(60.0);
        begin
          @(negedge clk);
          ring_cycles(offsets[i]);
          write_after_reset(f, 3 + i, $sformatf("write %0d ring cycles into a core reset", offsets[i]));
        end
      join
    end
    note($sformatf("%0d of %0d writes during rst_n sent again after ABORTED", resent_writes, offsets.size()));

    offsets = '{1, 60, 130, 200, 250, 256};
    sweep_cycles = 0;
    foreach (offsets[i]) begin
      pulse_core_reset(reset_cycles());
      wait (core_phase == PHASE_QUIET && core_rst_seen);
      while (cycle < core_rise_edge + offsets[i])
        @(negedge clk);
      write_after_reset(f, 10 + i, $sformatf("write %0d cycles into the sweep", offsets[i]));
      sweep_cycles = core_live_edge - core_rise_edge;
    end

    // the sweep always lasts as long, so the first ring edge after STATUS[0]
    // rises is known ahead, and the write is timed to be sampled there
    for (int j = -2; j <= 3; j++) begin
      pulse_core_reset(reset_cycles());
      wait (core_phase == PHASE_QUIET && core_rst_seen);
      first_edge = core_rise_time + sweep_cycles * period_ps / 1000.0;
      first_edge = 0.7 + 4.0 * $ceil((first_edge - 0.7) / 4.0 + 0.001) + 4.0 * j;
      @(negedge ring_clk);
      while ($realtime + 6.0 < first_edge - 0.01)
        @(negedge ring_clk);
      write_after_reset(f, 20 + j, $sformatf("write sampled %0d ring cycles after the first ring edge with STATUS[0] set", j));
      note($sformatf("write sampled %.1f ns after in_ready rose", write_taken_time - core_live_time));
    end
  endtask

  task automatic test_core_abort();
    int status;
    int data;
    int span;
    int aborted = 0;
    int flow = 33;
    bring_up();
    check_reserve();
    span = ring_latency_max * 4;
    note($sformatf("ring round trip up to %0d ring cycles", ring_latency_max));
    for (int i = 0; i < 14; i++) begin
      int value = 200 + i;
      write_reserve(value);

      // the pending read meets the core reset, from the cycle in which the
      // node takes it to after its response
      ring_issue(0, ADDR_RESERVE, 0);
      while (ring_tx.size() > 0 || ring_cycle < ring_request_edge)
        @(negedge ring_clk);
      core_cycles((i * span) / 13 + $urandom_range(2, 0));
      fork
        pulse_core_reset(reset_cycles() + i % 4);
        begin
          ring_cycles(1);
          for (int k = 0; k < 8; k++)
            ring_push(random_forward(), EXPECT_FORWARD);
        end
      join
      ring_wait(status, data);
      if (status == STATUS_ABORTED)
        aborted++;
      else if (status == STATUS_OK) begin
        if (data != value)
          fail($sformatf("RESERVE read taken by the node %.1f ns before rst_n fell gives OK with %0d, expected ABORTED or %0d",
                         reset_fall_time - ring_request_time, data, value));
      end else
        fail($sformatf("read across a core reset answered with status %0d", status));

      // requests during the reset and sweep wait
      ring_access(0, ADDR_RESERVE, 0, status, data);
      expect_status("read during the sweep", status, STATUS_OK);
      if (data != RESERVE_RESET)
        fail($sformatf("RESERVE reads %0d after a core reset", data));
      wait_live();
      check_status_register();
    end
    if (aborted == 0)
      fail("no read was answered ABORTED across 14 core resets");
    note($sformatf("%0d of 14 reads answered ABORTED", aborted));

    // a read waiting for the sweep is dropped by a ring reset, and the read
    // after that reset gets its own response
    for (int i = 0; i < 4; i++) begin
      pulse_core_reset(reset_cycles());
      wait (core_phase == PHASE_QUIET);
      @(negedge ring_clk);
      ring_issue(0, i % 2 ? ADDR_ID : ADDR_COUNTERS + CELLS_IN, 0);
      ring_cycles(3 + 20 * i);
      pulse_ring_reset(1 + i % 2);
      ring_cycles(2);
      ring_access(0, ADDR_RESERVE, 0, status, data);
      expect_status("read after a ring reset during the sweep", status, STATUS_OK);
      if (data != RESERVE_RESET)
        fail($sformatf("read of RESERVE after a ring reset during the sweep gives %h", data));
      wait_live();
    end

    answered_write_case();
    waiting_write_case();

    // the core still works after the resets
    set_limit(flow, 4);
    hop_delays(flow, 4, 12);
    gen_flows        = '{flow};
    gen_min_beats    = 1;
    gen_max_beats    = 9;
    gen_even         = 0;
    gen_long_percent = 0;
    gap_percent      = 10;
    mac_mode         = MAC_RANDOM;
    gen_on           = 1;
    core_cycles(300);
    drain();
    check_counters();
    check_enqueued(flow);
  endtask

  // Single-cell packets arrive back to back while ENQUEUED reads wait for a
  // FLOW_T slot. After 16 cycles a read takes the slot of a first cell, whose
  // write then waits a cell time with two beats of the next packet in flight.
  task automatic ingress_skid_case();
    int flows [$];
    int reads = 0;
    for (int i = 1; i <= 4; i++)
      flows.push_back(spread_flow(i, 6));
    foreach (flows[i]) begin
      set_limit(flows[i], 16);
      hop_delays(flows[i], 4, 12);
    end
    gen_flows        = flows;
    gen_min_beats    = 2;
    gen_max_beats    = 2;
    gen_even         = 1;
    gen_long_percent = 0;
    gap_percent      = 0;
    mac_mode         = MAC_HIGH;
    skid_two_beats   = 0;
    gen_on           = 1;
    core_cycles(40);
    skid_watch = 1;
    for (int i = 0; i < 12; i++) begin
      check_enqueued(flows[i % flows.size()]);
      reads++;
    end
    skid_watch = 0;
    gen_on     = 0;
    wait_ingress_idle();
    note($sformatf("skid buffer held two beats in %0d cycles over %0d ENQUEUED reads", skid_two_beats, reads));
    if (skid_two_beats == 0)
      fail("the ingress skid buffer never held two beats");
    core_cycles(100);
    foreach (flows[i])
      check_enqueued(flows[i]);
  endtask

  // --------------------------------------------------------------------------
  // drain: drain and refill of flows, ENQUEUED and counters
  // --------------------------------------------------------------------------
  task automatic test_drain();
    int a = 21;
    int b = 150;
    int c = num_flows - 1;
    int status;
    bring_up();
    c = num_flows - 1;
    set_limit(a, 4);
    set_limit(b, 8);
    hop_delays(a, 4, 10);
    hop_delays(b, 6, 20);
    mac_mode = MAC_HIGH;

    // held: no credit comes back
    hop_hold[a] = 1;
    for (int i = 0; i < 10; i++)
      send(a, 1 + i % 6);
    wait_ingress_idle();
    core_cycles(80);
    check_flow_state(a, 1);
    check_enqueued(a);
    check_status_register();

    // drain
    hop_release(a);
    while (model.queued(a) > 0)
      @(negedge clk);
    core_cycles(80);
    check_flow_state(a, 1);
    check_enqueued(a);
    check_status_register();

    // refill while the last cell is served, at every offset
    for (int gap = 0; gap < 16; gap++) begin
      send(a, 1 + gap % 2);
      wait_ingress_idle();
      core_cycles(gap);
    end
    for (int gap = 0; gap < 16; gap++) begin
      send(a, 2 + 2 * (gap % 3));
      send(b, 1 + gap % 4);
      wait_ingress_idle();
      core_cycles(gap / 2);
    end
    core_cycles(100);
    check_enqueued(a);
    check_enqueued(b);

    // skid buffer full behind a first cell that waits for FLOW_T
    ingress_skid_case();

    // disabled with cells held, then enabled again
    hop_hold[a] = 1;
    for (int i = 0; i < 6; i++)
      send(a, 6);
    wait_ingress_idle();
    core_cycles(60);
    write_limit(a, 0, status);
    expect_status("LIMIT write of 0", status, STATUS_OK);
    send(a, 3);
    wait_ingress_idle();
    check_flow_state(a, 1);
    hop_release(a);
    core_cycles(SETTLE_CYCLES + 40);
    check_flow_state(a, 1);
    check_status_register();
    set_limit(a, 3);
    while (model.queued(a) > 0)
      @(negedge clk);
    for (int i = 0; i < 8; i++)
      send(a, 1 + i);

    // the count of cells in flight up to its largest value
    set_limit(c, 127);
    hop_hold[c] = 1;
    send(c, 130);
    send(c, 130);
    send(c, 8);
    wait_ingress_idle();
    core_cycles(80);
    check_flow_state(c, 1);
    hop_release(c);
    drain();
    check_counters();
    check_enqueued(a);
    check_enqueued(b);
    check_flow_state(a, 1);
    check_flow_state(b, 1);
    check_flow_state(c, 1);
    check_enqueued(c);
    check_status_register();
    flow_state_case();
  endtask

  // FLOW_STATE of an empty flow is read while a packet of one to three
  // cells arrives 0 to 39 cycles after the request, so that the read falls
  // in each cycle around the write of the first cell and the read-out of the
  // last, with out_ready high and then toggling at random.
  task automatic flow_state_case();
    int flows [$];
    flows = '{63, num_flows - 1};
    foreach (flows[i]) begin
      int f     = flows[i];
      int held  = 0;
      int empty = 0;
      int wrong = monitor_seen("Interface Guide 4, FLOW_STATE");
      if (model.limit[f] != 0)
        set_limit(f, 0);
      set_limit(f, 127);
      hop_delays(f, 2, 6);
      mac_mode = i == 0 ? MAC_HIGH : MAC_RANDOM;
      for (int offset = 0; offset < 40; offset++) begin
        wait_port_idle();
        fork
          check_flow_state(f);
          begin
            core_cycles(offset);
            send(f, 2 + 2 * (offset % 3));
          end
        join
        if (last_flow_state[26:16] != 0)
          held++;
        else
          empty++;
      end
      mac_mode = MAC_HIGH;
      drain();
      note($sformatf("FLOW_STATE[%0d] read against a new packet: %0d reads with cells held, %0d without", f, held, empty));
      wrong = monitor_seen("Interface Guide 4, FLOW_STATE") - wrong;
      if (wrong > 0)
        fail($sformatf("FLOW_STATE[%0d] read against a new packet: bit 8 disagreed with bits 26:16 in %0d of 40 reads",
                       f, wrong));
      if (held == 0 || empty == 0)
        fail($sformatf("FLOW_STATE[%0d] read against a new packet: %0d reads with cells held, %0d without, both expected",
                       f, held, empty));
    end
  endtask

  // --------------------------------------------------------------------------
  // drops: every reason, the cut, out-of-range flows, CR_EXCESS
  // --------------------------------------------------------------------------
  task automatic test_drops();
    int a = 10;
    int b = 20;
    int c = 30;
    int status;
    bring_up();
    mac_mode = MAC_HIGH;

    // flows out of range, and disabled flows
    if (num_flows < 256) begin
      send(num_flows, 3);
      send(255, 1);
      hop_return(num_flows, 2);
      hop_return(255, 7);
    end else
      note("NUM_FLOWS is 256, so no flow ID is out of range");
    send(a, 2);
    send(b, 5);
    hop_return(c, 0);
    wait_ingress_idle();
    check_limit(num_flows < 256 ? num_flows : 255);
    check_flow_state(num_flows < 256 ? num_flows : 255);
    check_enqueued(num_flows < 256 ? num_flows : 255);

    set_limit(a, 8);
    set_limit(b, 4);
    set_limit(c, 2);
    write_reserve(0);

    // A uses its credit and holds the rest
    hop_hold[a] = 1;
    hop_delays(a, 4, 4);
    send(a, 32);
    wait_ingress_idle();
    core_cycles(80);
    check_flow_state(a, 1);

    // fill to 144 free cells, with the cut packets among them
    send(a, 300);
    send(a, 289);
    send(a, 288);
    send(a, 287);
    send(a, 288);
    send(a, 576);
    send(a, 16);
    wait_ingress_idle();
    core_cycles(40);
    check_status_register();
    send(a, 1);
    send(a, 2);
    send(b, 1);
    send(c, 4);
    wait_ingress_idle();
    core_cycles(40);
    check_status_register();

    // reserve: 7 cells leave, A has no credit, 150 cells free
    hop_return(a, 7);
    hop_held[a] -= 7;
    core_cycles(80);
    check_flow_state(a, 1);
    check_status_register();
    write_reserve(10);
    send(a, 2);
    send(b, 1);
    wait_ingress_idle();
    core_cycles(60);
    write_reserve(6);
    send(a, 2);
    send(a, 2);
    wait_ingress_idle();
    core_cycles(40);
    write_reserve('h7FF);
    send(a, 1);
    send(c, 1);
    wait_ingress_idle();
    core_cycles(40);
    check_status_register();
    check_counters();

    // every cell in use: a 144-cell packet taken at exactly 144 free cells
    write_reserve(0);
    send(a, 10);
    wait_ingress_idle();
    core_cycles(40);
    check_status_register();
    send(a, 288);
    wait_ingress_idle();
    core_cycles(40);
    check_status_register();
    check_flow_state(a, 1);

    // drain everything
    hop_delays(a, 2, 4);
    drain(30000);
    check_status_register();

    // every cell once more, so that a cell lost by the free list shows
    hop_hold[a] = 1;
    send(a, 16);
    wait_ingress_idle();
    core_cycles(40);
    for (int i = 0; i < 6; i++)
      send(a, 288);
    send(a, 32);
    send(a, 288);

    // the next packet meets the full buffer and waits for in_ready
    send(a, 6);
    while (send_queue.size() > 0)
      @(negedge clk);
    core_cycles(400);
    check_status_register();
    hop_release(a);
    write_reserve(RESERVE_RESET);
    drain(30000);
    check_enqueued(a);

    // returns larger than the count in flight
    hop_return(a, 3);
    core_cycles(20);
    check_flow_state(a, 1);
    hop_hold[a] = 1;
    send(a, 4);
    wait_ingress_idle();
    core_cycles(60);
    hop_return(a, 5);
    hop_forget(a);
    core_cycles(20);
    check_flow_state(a, 1);
    hop_hold[a] = 0;

    // returns to a disabled flow with cells in flight, then beyond
    hop_hold[b] = 1;
    send(b, 6);
    wait_ingress_idle();
    core_cycles(60);
    write_limit(b, 0, status);
    expect_status("LIMIT write of 0", status, STATUS_OK);
    write_limit(b, 3, status);
    expect_status("LIMIT write with cells in flight", status, STATUS_REJECTED);
    for (int i = 0; i < 3; i++) begin
      hop_return(b, 1);
      core_cycles(20);
      check_flow_state(b, 1);
    end
    hop_forget(b);
    hop_return(b, 2);
    hop_return(b, 0);
    core_cycles(SETTLE_CYCLES + 20);
    check_flow_state(b, 1);
    set_limit(b, 4);
    hop_hold[b] = 0;
    send(b, 3);
    drain();
    check_counters();
    check_enqueued(b);
    check_status_register();
    share_case();
  endtask

  task automatic read_register(int address, output int data);
    int status;
    ring_access(0, address, 0, status, data);
    expect_status($sformatf("read of %h", address), status, STATUS_OK);
  endtask

  task automatic read_drops(output int counts [COUNTERS]);
    for (int i = 0; i < COUNTERS; i++)
      if (drop_reason(i))
        read_register(ADDR_COUNTERS + i, counts[i]);
  endtask

  // each drop counter rises by exactly the given count
  task automatic expect_drops(string what, int at_start [COUNTERS], int full, int share, int nocredit);
    int after [COUNTERS];
    int expected [COUNTERS];
    read_drops(after);
    foreach (expected[i])
      expected[i] = 0;
    expected[DROP_FULL]     = full;
    expected[DROP_SHARE]    = share;
    expected[DROP_NOCREDIT] = nocredit;
    for (int i = 0; i < COUNTERS; i++)
      if (drop_reason(i) && after[i] - at_start[i] != expected[i])
        fail($sformatf("%s: %s rose by %0d, expected %0d", what, counter_name(i), after[i] - at_start[i],
                       expected[i]));
  endtask

  task automatic expect_held(string what, int f, int held, int free_cells);
    check_flow_state(f, 1);
    if (last_flow_state[26:16] != held)
      fail($sformatf("%s: FLOW_STATE[%0d] gives %0d cells held, expected %0d", what, f, last_flow_state[26:16],
                     held));
    check_status_register();
    if (last_status[26:16] != free_cells)
      fail($sformatf("%s: STATUS gives %0d free cells, expected %0d", what, last_status[26:16], free_cells));
  endtask

  // --------------------------------------------------------------------------
  // drops: two flows whose downstream has stopped, with and without SHARE
  // --------------------------------------------------------------------------
  // Flows x and y get 144-cell packets and return no credit, at a RESERVE of
  // 144 and limits of 8. At a SHARE of 1,024 they take the buffer and every
  // packet of the other flows is dropped. At 288 they are dropped by
  // DROP_SHARE, and the other flows are admitted and sent.
  task automatic share_case();
    int       x = 40;
    int       y = 170;
    int       others [$];
    int       at_start [COUNTERS];
    qm_packet p;
    others = '{3, 77, 130, num_flows - 1};
    write_reserve(144);
    check_share();
    set_limit(x, 8);
    set_limit(y, 8);
    hop_hold[x] = 1;
    hop_hold[y] = 1;
    foreach (others[i]) begin
      set_limit(others[i], 8);
      hop_delays(others[i], 2, 6);
    end

    // x is admitted without credit down to 288 free cells
    read_drops(at_start);
    repeat (7)
      send(x, 288);
    wait_ingress_idle();
    core_cycles(40);
    expect_drops("x at a SHARE of 1024", at_start, 0, 0, 1);
    expect_held("x at a SHARE of 1024", x, 856, 168);

    // y takes the buffer down to 32 free cells, every other flow is dropped
    read_drops(at_start);
    send(y, 288);
    send(y, 288);
    foreach (others[i]) begin
      send(others[i], 288);
      send(others[i], 2);
    end
    wait_ingress_idle();
    core_cycles(40);
    expect_drops("other flows at a SHARE of 1024", at_start, 1 + 2 * others.size(), 0, 0);
    expect_held("y at a SHARE of 1024", y, 136, 32);
    check_counters();

    // both drain
    hop_release(x);
    hop_release(y);
    drain(30000);
    check_flow_state(x, 1);
    check_status_register();
    foreach (others[i])
      hop_delays(others[i], 2, 6);

    // x below SHARE, at it, and one cell under it
    write_share(288);
    hop_hold[x] = 1;
    hop_hold[y] = 1;
    read_drops(at_start);
    send(x, 288);
    send(x, 288);
    wait_ingress_idle();
    core_cycles(40);
    expect_held("x below SHARE", x, 280, 744);
    write_share(280);
    send(x, 2);
    wait_ingress_idle();
    core_cycles(40);
    expect_drops("x holding SHARE cells", at_start, 0, 1, 0);
    write_share(281);
    send(x, 288);
    wait_ingress_idle();
    core_cycles(40);
    expect_drops("x one cell below SHARE", at_start, 0, 1, 0);
    write_share(288);

    // x and y reach 424 cells each and leave 176 free
    read_drops(at_start);
    send(x, 288);
    send(x, 1);
    repeat (4)
      send(y, 288);
    wait_ingress_idle();
    core_cycles(40);
    expect_drops("x and y at a SHARE of 288", at_start, 0, 3, 0);
    expect_held("x at a SHARE of 288", x, 424, 176);
    expect_held("y at a SHARE of 288", y, 424, 176);

    // every other flow is admitted and sent, x and y stay dropped
    read_drops(at_start);
    egress_log_on = 1;
    foreach (others[i]) begin
      p = send_packet(others[i], 288);
      wait_sent(p, "other flow at a SHARE of 288");
      send(x, 2);
      send(y, 288);
      p = send_packet(others[i], 3);
      wait_sent(p, "other flow at a SHARE of 288");
      clear_egress_log();
      core_cycles(20);
    end
    egress_log_on = 0;
    expect_drops("other flows at a SHARE of 288", at_start, 0, 2 * others.size(), 0);
    expect_held("x beside the other flows", x, 424, 176);
    check_counters();

    // only x and y hold cells, each count in its own register
    for (int f = 0; f < num_flows; f++) begin
      check_flow_state(f, 1);
      if (last_flow_state[26:16] != (f == x || f == y ? 424 : 0))
        fail($sformatf("FLOW_STATE[%0d] gives %0d cells held while only flows %0d and %0d hold cells", f,
                       last_flow_state[26:16], x, y));
    end

    // at a SHARE of 0 even an empty flow is dropped
    write_share(0);
    read_drops(at_start);
    send(others[0], 2);
    wait_ingress_idle();
    core_cycles(40);
    expect_drops("empty flow at a SHARE of 0", at_start, 0, 1, 0);
    write_share('hFFFF_FFFF);
    check_share();

    // both drain again
    hop_release(x);
    hop_release(y);
    drain(30000);
    write_reserve(RESERVE_RESET);
    check_counters();
    check_flow_state(x, 1);
    check_flow_state(y, 1);
    check_enqueued(x);
    check_enqueued(y);
    check_status_register();
  endtask

  // --------------------------------------------------------------------------
  // limits: counts and disabled flows beside busy flows
  // --------------------------------------------------------------------------
  task automatic limit_credit_cases();
    int busy [$];
    busy = '{21, 40, 100, 150};
    foreach (busy[i]) begin
      set_limit(busy[i], 16);
      hop_delays(busy[i], 8, 16);
    end
    gen_flows        = busy;
    gen_min_beats    = 2;
    gen_max_beats    = 8;
    gen_even         = 1;
    gen_long_percent = 0;
    gap_percent      = 0;
    mac_mode         = MAC_HIGH;
    egress_log_on    = 1;
    gen_on           = 1;
    core_cycles(200);
    one_credit_case();
    disabled_drain_case();
    listed_disable_case();
    drain();
    void_fresh_case();
    egress_log_on = 0;
    drain();
    check_counters();
    foreach (busy[i])
      check_enqueued(busy[i]);
    check_flow_state(5, 1);
    check_flow_state(9, 1);
    check_enqueued(5);
    check_enqueued(9);
    check_status_register();
  endtask

  // Flow 5 at a limit of 1 gets a new packet while its only cell is in
  // flight. Nothing of it may leave before the credit returns, and the busy
  // flows keep the egress full meanwhile.
  task automatic one_credit_case();
    int f = 5;
    set_limit(f, 1);
    hop_delays(f, 8, 8);
    for (int k = 0; k < 10; k++) begin
      qm_packet only;
      qm_packet next;
      hop_hold[f] = 1;
      clear_egress_log();

      // a backlog on the busy flows first
      mac_mode = MAC_LOW;
      core_cycles(100);
      only = send_packet(f, 2, 1);
      mac_mode = MAC_HIGH;
      wait_flight(f, 1, "one credit");
      core_cycles(k % 5);
      next = send_packet(f, 2 + 2 * (k % 3), 1);
      start_measure(0, 1);
      core_cycles(60);
      stop_measure();
      if (measure_ready_backlog < measure_cycles / 2)
        fail($sformatf("busy flows had cells with credit waiting in only %0d of %0d cycles", measure_ready_backlog,
                       measure_cycles));
      if (beat_of(next, 0) >= 0)
        fail($sformatf("flow %0d sent a cell of packet %0d while its only credit was in use", f, next.serial));

      // the parked flow gets its credit back
      hop_hold[f] = 0;
      wait_sent(next, "one credit");
      wait_flight(f, 0, "one credit");
    end
  endtask

  // Flow 5, disabled with cells in flight, drains by returns counted in
  // CR_DISABLED and is enabled again once the count is 0.
  task automatic disabled_drain_case();
    int       f = 5;
    int       status;
    qm_packet p;
    set_limit(f, 0);
    set_limit(f, 8);

    // five cells in flight, nothing held
    hop_hold[f] = 1;
    p = send_packet(f, 10, 1);
    wait_sent(p, "disabled drain");
    wait_flight(f, 5, "disabled drain");
    write_limit(f, 0, status);
    expect_status("LIMIT write of 0 with five cells in flight", status, STATUS_OK);
    check_flow_state(f, 1);
    hop_give(f, 2);
    hop_give(f, 3);
    core_cycles(DECISION_SLACK + 8);
    check_flow_state(f, 1);
    write_limit(f, 8, status);
    expect_status("LIMIT write of 8 after the returns", status, STATUS_OK);
    check_limit(f);

    // eight cells in flight and four held, enabled again at 2
    p = send_packet(f, 24, 1);
    wait_flight(f, 8, "disabled drain");
    core_cycles(40);
    if (model.queued(f) != 4)
      fail($sformatf("flow %0d holds %0d cells at its limit, 4 expected", f, model.queued(f)));
    write_limit(f, 0, status);
    expect_status("LIMIT write of 0 with eight cells in flight", status, STATUS_OK);
    hop_give(f, 3);
    hop_give(f, 5);
    core_cycles(DECISION_SLACK + 8);
    check_flow_state(f, 1);
    write_limit(f, 2, status);
    expect_status("LIMIT write of 2 after the returns", status, STATUS_OK);
    hop_hold[f] = 0;
    wait_sent(p, "disabled drain");
    wait_flight(f, 0, "disabled drain");
  endtask

  // Flow 9 waits in the ready list behind the busy flows, with cells queued
  // and none in flight, when it is disabled. It is enabled again later.
  task automatic listed_disable_case();
    int f = 9;
    int status;
    int three = 0;
    set_limit(f, 4);
    hop_delays(f, 1, 2);
    for (int k = 0; k < 12; k++) begin
      qm_packet p;
      int       held;
      int       flight;
      clear_egress_log();
      p = send_packet(f, 16, 1);
      while (beat_of(p, 0) < 0)
        @(negedge clk);
      core_cycles(2 * k);
      write_limit(f, 0, status);
      expect_status("LIMIT write of 0 to a listed flow", status, STATUS_OK);
      held   = model.queued(f);
      flight = model.in_flight[f];
      if (held == 3 && flight == 0)
        three++;
      note($sformatf("write of 0 %0d cycles after the first cell: flow %0d holds %0d cells with %0d in flight",
                     2 * k, f, held, flight));
      wait_flight(f, 0, "listed disable");
      core_cycles(SETTLE_CYCLES);
      set_limit(f, 4);
      wait_sent(p, "listed disable");
    end
    note($sformatf("%0d of 12 writes of 0 met flow %0d with three cells queued and none in flight", three, f));
    if (three == 0)
      fail("no write of 0 met the listed flow with three cells queued and none in flight");
  endtask

  // Flow 0 at a limit of 1 is parked with a cell queued, and flow 1 is
  // enabled again with two cells queued. Flow 0's credit returns in the same
  // cell time as the first beat of a new packet of flow 0.
  task automatic void_fresh_case();
    int status;
    int judged = 0;
    set_limit(0, 1);
    set_limit(1, 2);
    hop_delays(0, 8, 8);
    hop_delays(1, 8, 8);
    for (int k = 0; k < 21; k++) begin
      qm_packet held;
      qm_packet first;
      qm_packet second;
      qm_packet fresh;
      longint   returned;
      longint   sent;
      wait_port_idle();
      clear_egress_log();
      hop_hold[0] = 1;
      hop_hold[1] = 1;
      send(0, 2);
      held = send_packet(0, 2);
      send(1, 2);
      send(1, 2);
      first  = send_packet(1, 2);
      second = send_packet(1, 2);
      wait_ingress_idle();
      wait_flight(0, 1, "void fresh");
      wait_flight(1, 2, "void fresh");
      core_cycles(20);
      write_limit(1, 0, status);
      expect_status("LIMIT write of 0", status, STATUS_OK);
      hop_give(1, 2);
      core_cycles(DECISION_SLACK + 8);

      fork
        set_limit(1, 2);
        begin
          core_cycles(3 * k);
          hop_give(0, 1);
          returned = cycle + 2;
          core_cycles(k % 4 == 0 ? 0 : 2 * (k % 4) - 1);
          fresh = send_packet(0, 2);
        end
      join
      hop_hold[0] = 0;
      hop_hold[1] = 0;
      wait_sent(fresh, "void fresh");
      wait_sent(second, "void fresh");
      // A return is decided within DECISION_SLACK cycles, the search takes 2
      // more, and a pending flow reaches the egress 7 cycles after that. The
      // order is judged only when flow 0 was a candidate before flow 1's second
      // cell was chosen, 4 cycles ahead of the first beat of flow 1's first cell.
      sent = beat_of(held, 0);
      if (beat_of(first, 0) >= returned + 14) begin
        judged++;
        if (sent > beat_of(second, 0))
          fail($sformatf("flow 0 got its credit at cycle %0d, but its queued cell left at %0d after both cells of flow 1 (%0d, %0d)",
                         returned, sent, beat_of(first, 0), beat_of(second, 0)));
      end
      if (idle_between(returned + 17, sent) > 4)
        fail($sformatf("flow 0 got its credit at cycle %0d and its queued cell left at %0d, with the egress idle for %0d cycles from %0d",
                       returned, sent, idle_between(returned + 17, sent), returned + 17));
    end
    note($sformatf("%0d of 21 credit returns came early enough to judge the order", judged));
    if (judged == 0)
      fail("no credit return of flow 0 came early enough to judge the order against flow 1");
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================
  initial begin : main
    real watchdog_ns;
    model            = new();
    error_count      = 0;
    cycle            = 0;
    ring_cycle       = 0;
    num_flows        = 0;
    packet_serial    = 0;
    core_phase       = PHASE_GRACE;
    core_first_reset = 1;
    core_rst_seen    = 0;
    core_fall_edge   = 1;
    core_rise_edge   = 0;
    core_live_edge   = 0;
    sending          = null;
    sending_beat     = 0;
    presenting       = 0;
    present_in_quiet = 0;
    gap_percent      = 0;
    beat_pause       = 0;
    pause_left       = 0;
    gen_on           = 0;
    gen_min_beats    = 1;
    gen_max_beats    = 8;
    gen_even         = 0;
    gen_long_percent = 0;
    gen_long_min     = 1;
    gen_long_max     = 1;
    egress_prev_valid = 0;
    egress_prev_ready = 0;
    egress_in_cell   = 0;
    last_egress_beat = 0;
    mac_mode         = MAC_HIGH;
    mac_level        = 1;
    mac_run          = 0;
    mac_mark         = null;
    mac_base         = -1000;
    mac_low_from     = 0;
    mac_low_to       = -1;
    mac_period       = 8;
    mac_low_cycles   = 0;
    egress_log_on    = 0;
    skid_watch       = 0;
    ready_low_before = 0;
    skid_two_beats   = 0;
    hop_idle_percent = 10;
    for (int f = 0; f < 256; f++) begin
      hop_held[f]       = 0;
      hop_hold[f]       = 0;
      hop_delay_low[f]  = 4;
      hop_delay_high[f] = 16;
      hop_stale[f]      = 0;
    end
    measure_on         = 0;
    strict_ingress     = 0;
    strict_egress      = 0;
    latency_max        = 0;
    latency_single_max = 0;
    latency_count      = 0;
    latency_check      = 0;
    ring_phase         = PHASE_GRACE;
    ring_first_reset   = 1;
    ring_rst_seen      = 0;
    ring_fall_edge     = 1;
    ring_rise_edge     = 0;
    ring_pending       = 0;
    ring_got           = 0;
    ring_lost          = 0;
    ring_latency_max   = 0;
    ring_cut           = 0;
    ready_run          = 0;
    slot_allowance     = 0;
    slot_allowance_until = 0;
    slot_taken         = -1;
    ring_filled        = 0;
    ring_may_wait      = 0;
    ring_pending_flow  = 0;
    ring_pending_write = 0;
    ring_answer_least  = 0;
    ring_answer_most   = 0;
    ring_release       = 0;
    ring_released      = 0;
    ring_request_edge  = 0;
    resent_writes      = 0;

    // ports
    rst_n              = 0;
    ring_rst_n         = 0;
    scan_en            = 0;
    scan_in            = 0;
    in_valid           = 0;
    in_data            = 0;
    in_flow            = 0;
    in_last            = 0;
    in_bytes           = 0;
    out_ready          = 0;
    cr_valid_drive     = 0;
    cr_flow_drive      = 0;
    cr_count_drive     = 0;
    first_return_armed = 0;
    first_return_flow  = 0;
    first_return_count = 0;
    ring_in_valid      = 0;
    ring_in_data       = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_ns = 200000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %.0f ns", test_name, watchdog_ns));
        finish_run();
      end
    join_none

    case (test_name)
      "workload":   test_workload();
      "latency":    test_latency();
      "mac_random": test_mac(MAC_RANDOM);
      "mac_stall":  test_mac(MAC_LONG_LOWS);
      "parked":     test_parked();
      "limits":     test_limits();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "core_abort": test_core_abort();
      "drain":      test_drain();
      "drops":      test_drops();
      "pending":    test_pending();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    core_cycles(20);
    finish_run();
  end

endmodule
