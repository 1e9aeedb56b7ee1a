// ============================================================================
// qm_scheduler.v : ready list, pending search, rounds, service pipeline
// ============================================================================

module qm_scheduler #(
  parameter NUM_FLOWS = 256
) (
  input                      clk,
  input                      reset,
  input                      core_ready,
  input                      phase,
  input                      sweep_active,
  input      [7:0]           sweep_address,
  input                      ring_request,
  input      [1:0]           ring_kind,
  input      [7:0]           ring_flow,
  input      [6:0]           ring_limit,
  output reg                 ring_done,
  output reg                 ring_accept,
  output reg [8:0]           ring_result,
  input                      first_load,
  input      [7:0]           first_flow,
  input                      cell_write,
  input      [7:0]           cell_flow,
  input                      cell_first,
  input                      cell_last,
  input      [5:0]           cell_bytes,
  input      [9:0]           cell_address,
  input      [16:0]          link_desc,
  input                      link_valid,
  input      [16:0]          head_desc,
  input                      linking,
  input      [7:0]           linking_flow,
  input      [16:0]          linking_desc,
  input                      staged,
  input      [7:0]           staged_flow,
  input  [NUM_FLOWS-1:0]     flow_nonempty,
  input  [NUM_FLOWS-1:0]     flow_enabled,
  input  [NUM_FLOWS-1:0]     flow_exhausted,
  output                     read_next,
  output     [9:0]           read_cell,
  output                     head_read_next,
  output     [7:0]           head_read_flow,
  output                     take_cell,
  output                     release_valid,
  output     [9:0]           release_cell,
  output                     flow_update,
  output     [7:0]           flow_update_flow,
  output                     flow_update_nonempty,
  output     [7:0]           lookup_flow,
  output reg                 service_valid,
  output reg [7:0]           service_flow,
  output reg [6:0]           service_limit,
  output reg                 service_first,
  output reg                 service_last,
  output reg [5:0]           service_bytes,
  input                      service_exhausted,
  input      [6:0]           service_visible,
  output                     ring_set,
  output     [7:0]           ring_set_flow,
  output                     ring_enable,
  input                      room
);

  localparam [2:0] OP_LIST  = 3'd0;
  localparam [2:0] OP_PEND  = 3'd1;
  localparam [2:0] OP_CONT  = 3'd2;
  localparam [2:0] OP_FRESH = 3'd3;
  localparam [2:0] OP_RING  = 3'd4;
  localparam [2:0] OP_LATE  = 3'd5;

  localparam [1:0] RING_LIMIT_READ  = 2'd0;
  localparam [1:0] RING_LIMIT_WRITE = 2'd1;

  // ==========================================================================
  // SCHED macro: {next flow, own limit, head descriptor of next flow}
  // ==========================================================================

  reg         sched_enable;
  reg         sched_write;
  reg  [7:0]  sched_address;
  reg  [31:0] sched_data;
  wire [31:0] sched_word;

  qm_sram_256x32 u_sched (
    .clk        (clk),
    .enable     (sched_enable),
    .write      (sched_write),
    .address    (sched_address),
    .write_data (sched_data),
    .read_data  (sched_word)
  );

  wire [7:0]  word_next  = sched_word[31:24];
  wire [6:0]  word_limit = sched_word[23:17];
  wire [16:0] word_desc  = sched_word[16:0];

  // SCHED write under way in this A, for the ring read-modify-write
  wire        word_written = sched_enable & sched_write;

  // ==========================================================================
  // Limit override after a ring LIMIT write
  // ==========================================================================

  // Every held copy of the limit of the written flow takes the new value for
  // the three cycles in which reads issued before the write can still land.
  reg  [1:0] override_count;
  reg  [7:0] override_flow;
  reg  [6:0] override_limit;
  wire       override = override_count != 2'd0;

  function [6:0] fix;
    input [7:0] owner;
    input [6:0] limit;
    begin
      fix = (override & (owner == override_flow)) ? override_limit : limit;
    end
  endfunction

  // ==========================================================================
  // Per-flow state
  // ==========================================================================

  reg [NUM_FLOWS-1:0] active;
  reg [NUM_FLOWS-1:0] parked;
  reg [NUM_FLOWS-1:0] served;
  reg [NUM_FLOWS-1:0] packet_start;

  // ==========================================================================
  // Op registers
  // ==========================================================================

  // R: chosen in A, SCHED and FLOW_H read in B
  reg         r_valid;
  reg  [2:0]  r_type;
  reg  [7:0]  r_flow;
  reg  [16:0] r_desc;
  reg  [6:0]  r_limit;
  reg         r_known;
  reg         r_read;
  reg         r_parked;
  reg         r_fresh;

  // Held P op waiting for egress room, and set aside while a ring op passes P
  reg         h_valid;
  reg         h_aside;
  reg  [7:0]  h_flow;
  reg  [16:0] h_desc;
  reg  [6:0]  h_limit;

  // S: buffer and link read in B
  reg         s_serve;
  reg         s_park;
  reg         s_ring;
  reg  [1:0]  s_kind;
  reg  [7:0]  s_flow;
  reg  [16:0] s_desc;
  reg  [6:0]  s_limit;
  reg  [7:0]  s_next;
  reg         s_enabled;

  // D: successor and outcome in A
  reg         d_serve;
  reg         d_park;
  reg         d_ring;
  reg         d_exhausted;
  reg         d_enabled;
  reg  [7:0]  d_flow;
  reg  [16:0] d_desc;
  reg  [6:0]  d_limit;
  reg  [7:0]  d_next;
  reg  [6:0]  d_ring_limit;

  // E: SCHED write formed in A, loaded in B
  reg         e_valid;
  reg  [7:0]  e_address;
  reg  [31:0] e_data;

  // ==========================================================================
  // List: front buffer, spill count in SCHED, tail, round
  // ==========================================================================

  reg  [1:0]  fb_valid;
  reg  [7:0]  fb_flow  [0:1];
  reg  [16:0] fb_desc  [0:1];
  reg  [6:0]  fb_limit [0:1];
  reg         fb_known [0:1];
  reg  [8:0]  spill;
  reg  [7:0]  tail_flow;
  reg  [6:0]  tail_limit;
  reg  [8:0]  round_left;
  reg         round_late;
  reg         ring_busy;

  // ==========================================================================
  // Pending search
  // ==========================================================================

  wire [255:0] pending_all;
  wire [255:0] pending_new;
  reg  [3:0]   pointer;
  reg          candidate_valid;
  reg          candidate_new;
  reg  [7:0]   candidate;

  generate
    if (NUM_FLOWS < 256) begin : g_pad
      assign pending_all[255:NUM_FLOWS] = {(256-NUM_FLOWS){1'b0}};
      assign pending_new[255:NUM_FLOWS] = {(256-NUM_FLOWS){1'b0}};
    end
  endgenerate

  assign pending_all[NUM_FLOWS-1:0] = flow_nonempty & flow_enabled & ~flow_exhausted & ~active;
  assign pending_new[NUM_FLOWS-1:0] = flow_nonempty & flow_enabled & ~flow_exhausted & ~active & ~served;

  wire [15:0] group_all;
  wire [15:0] group_fresh;
  wire [15:0] group_left_all;
  wire [15:0] group_left_fresh;

  // Pending flows less the candidate, as they stand once it is taken
  wire [255:0] candidate_select;

  qm_flow_select u_candidate_select (
    .valid  (candidate_valid),
    .flow   (candidate),
    .select (candidate_select)
  );

  wire [255:0] left_all   = pending_all & ~candidate_select;
  wire [255:0] left_fresh = pending_new & ~candidate_select;

  genvar gi;
  generate
    for (gi = 0; gi < 16; gi = gi + 1) begin : g_group
      assign group_all[gi]        = |pending_all[gi*16 +: 16];
      assign group_fresh[gi]      = |pending_new[gi*16 +: 16];
      assign group_left_all[gi]   = |left_all[gi*16 +: 16];
      assign group_left_fresh[gi] = |left_fresh[gi*16 +: 16];
    end
  endgenerate

  // First set bit at or after the pointer, wrapping
  function [4:0] rotate_first;
    input [15:0] bits;
    input [3:0]  start;
    reg   [31:0] doubled;
    integer      i;
    begin
      doubled      = {bits, bits} >> start;
      rotate_first = 5'd16;
      for (i = 15; i >= 0; i = i - 1) begin
        if (doubled[i]) begin
          rotate_first = {1'b0, start + i[3:0]};
        end
      end
    end
  endfunction

  function [4:0] lowest;
    input [15:0] bits;
    integer      i;
    begin
      lowest = 5'd16;
      for (i = 15; i >= 0; i = i - 1) begin
        if (bits[i]) begin
          lowest = {1'b0, i[3:0]};
        end
      end
    end
  endfunction

  // Group stage, one set of picks for each outcome of this cycle's choice
  wire [3:0]  after_candidate  = candidate[7:4] + 4'd1;
  wire [4:0]  pick_fresh       = rotate_first(group_fresh, pointer);
  wire [4:0]  pick_all         = rotate_first(group_all, pointer);
  wire [4:0]  pick_left_fresh  = rotate_first(group_left_fresh, after_candidate);
  wire [4:0]  pick_left_all    = rotate_first(group_left_all, after_candidate);

  wire        take_new;
  wire        take_round;
  wire        take_old;

  reg  [4:0]  kept_fresh;
  reg  [4:0]  kept_all;
  reg  [4:0]  left_fresh_pick;
  reg  [4:0]  left_all_pick;
  reg         took_new;
  reg         took_round;
  reg         took_old;

  // The choice of A is known only late in the cycle, so its outcome selects
  // among the registered picks in the flow stage instead. The candidate taken
  // in A is then never found again and the next pending flow is ready for
  // the next cell time.
  wire [4:0]  next_fresh  = took_round ? kept_all :
                            (took_old ? left_all_pick :
                            (took_new ? left_fresh_pick : kept_fresh));
  wire [4:0]  next_all    = (took_new | took_old) ? left_all_pick : kept_all;
  wire        group_valid = ~next_all[4];
  wire        group_new   = ~next_fresh[4];
  wire [3:0]  group       = next_fresh[4] ? next_all[3:0] : next_fresh[3:0];

  wire [15:0] group_bits = group_new ? pending_new[group*16 +: 16] : pending_all[group*16 +: 16];
  wire [4:0]  pick_bit   = lowest(group_bits);
  wire        found      = group_valid & ~pick_bit[4];

  // A cell that a late op could have served but did not is at the link
  // stage in this cycle B. Its flow becomes the candidate when the search
  // finds none, one cell time before the search could see it.
  reg         late_missed;
  wire        inject     = phase & late_missed & ~found;

  always @(posedge clk) begin
    if (reset) begin
      kept_fresh      <= 5'd16;
      kept_all        <= 5'd16;
      left_fresh_pick <= 5'd16;
      left_all_pick   <= 5'd16;
      took_new        <= 1'b0;
      took_round      <= 1'b0;
      took_old        <= 1'b0;
      candidate_valid <= 1'b0;
      candidate_new   <= 1'b0;
      candidate       <= 8'd0;
    end else begin
      kept_fresh      <= pick_fresh;
      kept_all        <= pick_all;
      left_fresh_pick <= pick_left_fresh;
      left_all_pick   <= pick_left_all;
      took_new        <= take_new;
      took_round      <= take_round;
      took_old        <= take_old;
      candidate_valid <= found | inject;
      candidate_new   <= inject ? ~served[staged_flow] : group_new;
      candidate       <= inject ? staged_flow : {group, pick_bit[3:0]};
    end
  end

  // ==========================================================================
  // D stage: successor of the served cell and outcome
  // ==========================================================================

  wire        from_link    = link_valid;
  wire        from_linking = ~from_link & linking & (linking_flow == d_flow);
  wire        from_cell    = ~from_link & ~from_linking & cell_write & (cell_flow == d_flow);
  wire        has_next     = from_link | from_linking | from_cell;
  wire [16:0] next_desc    = from_link ? link_desc :
                             (from_linking ? linking_desc : {cell_address, cell_last, cell_bytes});
  wire        still_ready  = d_serve & has_next & d_enabled & ~d_exhausted;
  wire        p_is_cont    = ~h_valid & r_valid & (r_type == OP_CONT);
  wire        d_continue   = still_ready & p_is_cont;
  wire        d_append     = still_ready & ~p_is_cont;
  wire        d_to_park    = (d_serve & has_next & ~still_ready) | d_park;
  wire        d_empty      = d_serve & ~has_next;
  wire [16:0] park_desc    = d_park ? d_desc : next_desc;

  // ==========================================================================
  // P stage: head of the op, enable check, egress room
  // ==========================================================================

  wire        from_r     = ~h_valid & r_valid;
  wire        fresh_ok   = r_fresh & cell_write & cell_first & (cell_flow == r_flow);
  wire        r_ok       = (r_type == OP_CONT) ? d_continue :
                           ((r_type == OP_FRESH) ? fresh_ok :
                           ((r_type == OP_LATE) ? r_fresh : 1'b1));
  wire        p_valid    = h_valid | (from_r & (r_type != OP_RING) & r_ok);
  wire [7:0]  p_flow     = h_valid ? h_flow : r_flow;

  reg  [16:0] p_desc;
  reg  [6:0]  p_limit;

  always @(*) begin
    p_desc  = r_desc;
    p_limit = r_limit;
    if (h_valid) begin
      p_desc  = h_desc;
      p_limit = h_limit;
    end else begin
      case (r_type)
        OP_LIST: begin
          p_limit = r_known ? r_limit : word_limit;
        end
        OP_PEND: begin
          p_desc  = r_parked ? word_desc : head_desc;
          p_limit = word_limit;
        end
        OP_CONT: begin
          p_desc  = next_desc;
        end
        OP_LATE: begin
          p_desc  = linking_desc;
          p_limit = word_limit;
        end
        default: begin
          p_desc  = {cell_address, cell_last, cell_bytes};
          p_limit = word_limit;
        end
      endcase
    end
  end

  wire        p_enabled  = flow_enabled[p_flow];
  wire        p_serve    = p_valid & p_enabled & room;
  wire        p_park     = p_valid & ~p_enabled;
  wire        p_hold     = p_valid & p_enabled & ~room;
  wire        p_take     = from_r & (r_type == OP_FRESH) & fresh_ok;
  wire        p_late     = from_r & (r_type == OP_LATE) & r_fresh;
  wire        p_refill   = from_r & (r_type == OP_LIST) & r_read;
  wire        p_ring     = from_r & (r_type == OP_RING);

  assign read_next   = ~phase & core_ready & p_serve;
  assign read_cell   = p_desc[16:7];
  assign lookup_flow = p_flow;

  // ==========================================================================
  // C stage: choice of the next op
  // ==========================================================================

  // A ring op is still chosen while P holds for egress room. The held op
  // then waits aside for one cell time and returns to P after the ring op.
  wire        choose      = core_ready & ~phase & ~p_hold & ~h_aside;
  wire [1:0]  fb_count    = {1'b0, fb_valid[0]} + {1'b0, fb_valid[1]};

  // List front: front buffer, then the refill landing now, then the flow
  // appended by D in this cycle when the list is otherwise empty.
  wire        front_fb     = fb_valid[0];
  wire        front_refill = ~front_fb & p_refill;
  wire        front_append = ~front_fb & ~p_refill & d_append & (spill == 9'd0);
  wire        front_valid  = front_fb | front_refill | front_append;
  wire [7:0]  front_flow   = front_fb ? fb_flow[0] : (front_refill ? word_next : d_flow);
  wire [16:0] front_desc   = front_fb ? fb_desc[0] : (front_refill ? word_desc : next_desc);
  wire [6:0]  front_limit  = front_fb ? fb_limit[0] : (front_refill ? tail_limit : d_limit);
  wire        front_known  = front_fb ? fb_known[0] : (front_refill ? (spill == 9'd0) : 1'b1);
  wire        front_last   = front_fb ? ~fb_valid[1] : 1'b1;

  wire [8:0]  list_length  = {7'd0, fb_count} + {8'd0, p_refill} + spill + {8'd0, d_append};

  // A flow in P when a round starts is appended at D a cell time later. It
  // belongs to that round, which stays open for it.
  wire        round_open   = (round_left != 9'd0) | round_late;
  wire        late_member  = round_late & d_append;

  wire        take_ring    = core_ready & ~phase & ~h_aside & ring_request & ~ring_busy;
  wire        take_list    = choose & ~take_ring & round_open & front_valid;
  assign      take_new     = choose & ~take_ring & ~take_list & candidate_valid & candidate_new;
  assign      take_round   = choose & ~take_ring & ~take_list & ~take_new & front_valid;
  assign      take_old     = choose & ~take_ring & ~take_list & ~take_new & ~take_round & candidate_valid;
  // A fresh op is tried for a first beat that loads now and again in every
  // cell time until that cell is written. A cell written now to a flow that
  // was empty and idle with credit is served by a late op in the next cell
  // time, with its head from the link stage, unless a fresh op takes it.
  // After a dropped packet first_waiting stays set until the next first
  // beat, and the fresh ops that it starts are void at P.
  //
  // A late op goes ahead of a continuation. The continuation may prove void
  // at P and leave the egress idle while the new cell waits, and its flow is
  // appended at D instead if it stays ready.
  reg         first_waiting;
  reg         cell_clear;
  wire        late_cell    = cell_write & cell_clear & ~p_take;
  wire        take_cont    = choose & ~take_ring & ~take_list & ~take_new & ~take_round & ~take_old &
                             ~late_cell & p_serve;
  wire        fresh_first  = first_load | (first_waiting & ~cell_write);
  wire [7:0]  fresh_flow   = (first_load & ~late_cell) ? first_flow : cell_flow;
  wire [2:0]  fresh_type   = late_cell ? OP_LATE : OP_FRESH;
  wire        take_fresh   = choose & ~take_ring & ~take_list & ~take_new & ~take_round & ~take_old &
                             ~take_cont & (late_cell | fresh_first);
  wire        take_front   = take_list | take_round;
  wire        take_pending = take_new | take_old;
  wire        new_round    = take_round | take_old;

  // The chosen list flow's own word is read when nothing follows it in front
  wire        list_read    = take_front & front_last & (spill != 9'd0);
  wire        choice_read  = list_read | take_pending | take_fresh |
                             (take_ring & (ring_kind != 2'd2));
  wire [7:0]  choice_flow  = take_ring ? ring_flow :
                             (take_pending ? candidate :
                             (take_fresh ? fresh_flow : (take_cont ? p_flow : front_flow)));

  assign head_read_next = take_pending & ~parked[candidate];
  assign head_read_flow = candidate;

  // ==========================================================================
  // Front buffer, spill and tail update
  // ==========================================================================

  wire        pop_fb       = take_front & front_fb;
  wire        push_refill  = p_refill & ~(take_front & front_refill);
  wire        append_live  = d_append & ~(take_front & front_append);
  wire [8:0]  spill_after  = spill - {8'd0, list_read};
  wire [1:0]  kept_count   = fb_count - {1'b0, pop_fb};
  wire [1:0]  count_refill = kept_count + {1'b0, push_refill};
  wire        append_fb    = append_live & (spill == 9'd0) & (count_refill != 2'd2);
  wire        append_word  = append_live & ~append_fb;

  // Entries after the pop, in order
  reg  [7:0]  n_flow  [0:1];
  reg  [16:0] n_desc  [0:1];
  reg  [6:0]  n_limit [0:1];
  reg         n_known [0:1];
  reg  [1:0]  n_valid;
  reg  [7:0]  append_owner;
  reg  [6:0]  append_owner_limit;

  always @(*) begin
    n_valid    = 2'b00;
    n_flow[0]  = fb_flow[0];
    n_desc[0]  = fb_desc[0];
    n_limit[0] = fb_limit[0];
    n_known[0] = fb_known[0];
    n_flow[1]  = fb_flow[1];
    n_desc[1]  = fb_desc[1];
    n_limit[1] = fb_limit[1];
    n_known[1] = fb_known[1];
    if (pop_fb) begin
      n_flow[0]  = fb_flow[1];
      n_desc[0]  = fb_desc[1];
      n_limit[0] = fb_limit[1];
      n_known[0] = fb_known[1];
      n_valid    = {1'b0, fb_valid[1]};
    end else begin
      n_valid    = fb_valid;
    end
    if (push_refill) begin
      n_flow[0]  = word_next;
      n_desc[0]  = word_desc;
      n_limit[0] = tail_limit;
      n_known[0] = spill == 9'd0;
      n_valid[0] = 1'b1;
    end
    append_owner       = (spill != 9'd0) ? tail_flow : (n_valid[1] ? n_flow[1] : n_flow[0]);
    append_owner_limit = (spill != 9'd0) ? tail_limit : (n_valid[1] ? n_limit[1] : n_limit[0]);
    if (append_fb) begin
      if (n_valid[0]) begin
        n_flow[1]  = d_flow;
        n_desc[1]  = next_desc;
        n_limit[1] = d_limit;
        n_known[1] = 1'b1;
        n_valid[1] = 1'b1;
      end else begin
        n_flow[0]  = d_flow;
        n_desc[0]  = next_desc;
        n_limit[0] = d_limit;
        n_known[0] = 1'b1;
        n_valid[0] = 1'b1;
      end
    end
  end

  integer entry;

  always @(posedge clk) begin
    if (reset) begin
      fb_valid   <= 2'b00;
      spill      <= 9'd0;
      tail_flow  <= 8'd0;
      tail_limit <= 7'd0;
      round_left <= 9'd0;
      round_late <= 1'b0;
      first_waiting <= 1'b0;
      late_missed   <= 1'b0;
      for (entry = 0; entry < 2; entry = entry + 1) begin
        fb_flow[entry]  <= 8'd0;
        fb_desc[entry]  <= 17'd0;
        fb_limit[entry] <= 7'd0;
        fb_known[entry] <= 1'b0;
      end
    end else if (core_ready & ~phase) begin
      fb_valid <= n_valid;
      for (entry = 0; entry < 2; entry = entry + 1) begin
        fb_flow[entry]  <= n_flow[entry];
        fb_desc[entry]  <= n_desc[entry];
        fb_limit[entry] <= fix(n_flow[entry], n_limit[entry]);
        fb_known[entry] <= n_known[entry] | (override & (n_flow[entry] == override_flow));
      end
      spill <= spill_after + {8'd0, append_word};
      if (append_word) begin
        tail_flow  <= d_flow;
        tail_limit <= fix(d_flow, d_limit);
      end else begin
        tail_limit <= fix(tail_flow, tail_limit);
      end
      round_late <= new_round;
      first_waiting <= fresh_first;
      late_missed   <= late_cell & ~take_fresh;
      if (take_round) begin
        round_left <= list_length - 9'd1;
      end else if (take_old) begin
        round_left <= list_length;
      end else if (take_list & ~late_member) begin
        round_left <= round_left - 9'd1;
      end else if (late_member & ~take_list) begin
        round_left <= round_left + 9'd1;
      end
    end else begin
      tail_limit <= fix(tail_flow, tail_limit);
      for (entry = 0; entry < 2; entry = entry + 1) begin
        fb_limit[entry] <= fix(fb_flow[entry], fb_limit[entry]);
      end
    end
  end

  // ==========================================================================
  // Per-flow state update
  // ==========================================================================

  wire [255:0] pick_select;

  qm_flow_select u_pick_select (
    .valid  (take_pending),
    .flow   (candidate),
    .select (pick_select)
  );

  wire [255:0] take_select;

  qm_flow_select u_take_select (
    .valid  (p_take | p_late),
    .flow   (r_flow),
    .select (take_select)
  );

  wire [255:0] leave_select;

  qm_flow_select u_leave_select (
    .valid  (d_to_park | d_empty),
    .flow   (d_flow),
    .select (leave_select)
  );

  wire [255:0] park_select;

  qm_flow_select u_park_select (
    .valid  (d_to_park),
    .flow   (d_flow),
    .select (park_select)
  );

  wire [255:0] start_select;

  qm_flow_select u_start_select (
    .valid  (s_serve),
    .flow   (s_flow),
    .select (start_select)
  );

  // A fresh or late op counts as served only once it proves valid at P
  wire [NUM_FLOWS-1:0] enter  = pick_select[NUM_FLOWS-1:0] | take_select[NUM_FLOWS-1:0];
  wire [NUM_FLOWS-1:0] starts = start_select[NUM_FLOWS-1:0];

  // Each cell at S marks its flow served, so that a list flow that empties
  // waits for the next round. No mark is set when a round has started since
  // that cell was chosen.
  wire [NUM_FLOWS-1:0] marks  = starts & {NUM_FLOWS{~round_late}};

  always @(posedge clk) begin
    if (reset) begin
      active       <= {NUM_FLOWS{1'b0}};
      parked       <= {NUM_FLOWS{1'b0}};
      served       <= {NUM_FLOWS{1'b0}};
      packet_start <= {NUM_FLOWS{1'b1}};
      pointer      <= 4'd0;
    end else if (~phase) begin
      if (take_pending) begin
        pointer <= after_candidate;
      end
      active <= enter | (active & ~leave_select[NUM_FLOWS-1:0]);
      parked <= (parked & ~pick_select[NUM_FLOWS-1:0]) | park_select[NUM_FLOWS-1:0];
      served <= enter | (served & {NUM_FLOWS{~new_round}});
    end else begin
      packet_start <= (packet_start & ~starts) | (starts & {NUM_FLOWS{s_desc[6]}});
      served       <= served | marks;
    end
  end

  // ==========================================================================
  // Op pipeline registers
  // ==========================================================================

  always @(posedge clk) begin
    if (reset) begin
      r_valid   <= 1'b0;
      r_type    <= OP_LIST;
      r_flow    <= 8'd0;
      r_desc    <= 17'd0;
      r_limit   <= 7'd0;
      r_known   <= 1'b0;
      r_read    <= 1'b0;
      r_parked  <= 1'b0;
      r_fresh   <= 1'b0;
      cell_clear <= 1'b0;
      ring_busy <= 1'b0;
    end else begin
      ring_busy <= ring_request & (ring_busy | take_ring);
      if (~phase) begin
        r_valid  <= take_ring | take_front | take_pending | take_cont | take_fresh;
        r_type   <= take_ring ? OP_RING : (take_pending ? OP_PEND :
                    (take_cont ? OP_CONT : (take_fresh ? fresh_type : OP_LIST)));
        r_flow   <= choice_flow;
        r_desc   <= front_desc;
        r_limit  <= fix(choice_flow, take_cont ? p_limit : front_limit);
        r_known  <= take_cont | front_known;
        r_read   <= choice_read;
        r_parked <= parked[candidate];
      end else begin
        r_limit  <= fix(r_flow, r_limit);
        // A late op needs its own cell at the link stage, and a fresh op
        // needs no earlier cell of the flow there.
        r_fresh  <= ({1'b0, r_flow} < NUM_FLOWS[8:0]) & ~flow_nonempty[r_flow] & ~active[r_flow] &
                    flow_enabled[r_flow] & ~flow_exhausted[r_flow] &
                    ((r_type == OP_LATE) == (staged & (staged_flow == r_flow)));
        // The flags of the flow whose cell is written in the next cycle A,
        // which no op of that cycle can change, so C can rely on them.
        cell_clear <= ({1'b0, cell_flow} < NUM_FLOWS[8:0]) & ~flow_nonempty[cell_flow] & ~active[cell_flow] &
                      flow_enabled[cell_flow] & ~flow_exhausted[cell_flow] &
                      ~(staged & (staged_flow == cell_flow));
      end
    end
  end

  // Held op and S stage
  always @(posedge clk) begin
    if (reset) begin
      h_valid <= 1'b0;
      h_aside <= 1'b0;
      h_flow  <= 8'd0;
      h_desc  <= 17'd0;
      h_limit <= 7'd0;
      s_serve <= 1'b0;
      s_park  <= 1'b0;
      s_ring  <= 1'b0;
      s_kind  <= 2'd0;
      s_flow  <= 8'd0;
      s_desc  <= 17'd0;
      s_limit <= 7'd0;
      s_next  <= 8'd0;
      s_enabled <= 1'b0;
    end else if (~phase) begin
      h_valid <= (p_hold & ~take_ring) | h_aside;
      h_aside <= p_hold & take_ring;
      if (h_aside) begin
        h_limit <= fix(h_flow, h_limit);
      end else begin
        h_flow  <= p_flow;
        h_desc  <= p_desc;
        h_limit <= fix(p_flow, p_limit);
      end
      s_serve <= p_serve;
      s_park  <= p_park;
      s_ring  <= p_ring;
      s_kind  <= ring_kind;
      s_flow  <= p_flow;
      s_desc  <= (p_ring & word_written & (sched_address == r_flow)) ? sched_data[16:0] :
                 (p_ring ? word_desc : p_desc);
      s_limit <= fix(p_flow, p_ring ? word_limit : p_limit);
      s_next  <= (word_written & (sched_address == r_flow)) ? sched_data[31:24] : word_next;
      s_enabled <= p_enabled;
    end else begin
      h_limit <= fix(h_flow, h_limit);
      s_serve <= 1'b0;
      s_park  <= 1'b0;
      s_ring  <= 1'b0;
    end
  end

  // Egress and credit view of the S stage
  reg s_first;

  always @(posedge clk) begin
    if (reset) begin
      s_first <= 1'b0;
    end else if (~phase) begin
      s_first <= packet_start[p_flow];
    end
  end

  always @(*) begin
    service_valid = s_serve;
    service_flow  = s_flow;
    service_limit = s_limit;
    service_first = s_first;
    service_last  = s_desc[6];
    service_bytes = s_desc[5:0];
  end

  // ==========================================================================
  // Ring ops at S
  // ==========================================================================

  wire ring_write  = s_ring & (s_kind == RING_LIMIT_WRITE);
  wire ring_taken  = ~ring_write | (ring_limit == 7'd0) |
                     (~s_enabled & (service_visible == 7'd0));

  assign ring_set      = ring_write & ring_taken;
  assign ring_set_flow = s_flow;
  assign ring_enable   = ring_limit != 7'd0;

  always @(posedge clk) begin
    if (reset) begin
      ring_done      <= 1'b0;
      ring_accept    <= 1'b0;
      ring_result    <= 9'd0;
      override_count <= 2'd0;
      override_flow  <= 8'd0;
      override_limit <= 7'd0;
    end else begin
      ring_done   <= s_ring & phase;
      ring_accept <= ring_taken;
      if (s_kind == RING_LIMIT_READ) begin
        ring_result <= {2'd0, s_limit};
      end else if (s_kind == RING_LIMIT_WRITE) begin
        ring_result <= {2'd0, ring_taken ? ring_limit : s_limit};
      end else begin
        ring_result <= {2'd0, service_visible};
      end
      if (ring_set & phase) begin
        override_count <= 2'd3;
        override_flow  <= s_flow;
        override_limit <= ring_limit;
      end else if (override) begin
        override_count <= override_count - 2'd1;
      end
    end
  end

  // ==========================================================================
  // D and E stages
  // ==========================================================================

  always @(posedge clk) begin
    if (reset) begin
      d_serve      <= 1'b0;
      d_park       <= 1'b0;
      d_ring       <= 1'b0;
      d_exhausted  <= 1'b0;
      d_enabled    <= 1'b0;
      d_flow       <= 8'd0;
      d_desc       <= 17'd0;
      d_limit      <= 7'd0;
      d_next       <= 8'd0;
      d_ring_limit <= 7'd0;
    end else if (phase) begin
      d_serve      <= s_serve;
      d_park       <= s_park;
      d_ring       <= ring_set;
      d_exhausted  <= service_exhausted;
      d_enabled    <= s_enabled;
      d_flow       <= s_flow;
      d_desc       <= s_desc;
      d_limit      <= s_limit;
      d_next       <= s_next;
      d_ring_limit <= ring_limit;
    end else begin
      d_serve      <= 1'b0;
      d_park       <= 1'b0;
      d_ring       <= 1'b0;
      d_limit      <= fix(d_flow, d_limit);
    end
  end

  assign release_valid        = ~phase & d_serve;
  assign release_cell         = d_desc[16:7];
  assign take_cell            = ~phase & ((d_serve & from_cell) | p_take);
  assign flow_update          = ~phase & (d_serve | d_park);
  assign flow_update_flow     = d_flow;
  assign flow_update_nonempty = d_park | has_next;

  // The ring write keeps the next flow and head last written to the word
  wire        patch       = word_written & (sched_address == d_flow);
  wire [7:0]  ring_next   = patch ? sched_data[31:24] : d_next;
  wire [16:0] ring_desc   = patch ? sched_data[16:0] : d_desc;

  always @(posedge clk) begin
    if (reset) begin
      e_valid   <= 1'b0;
      e_address <= 8'd0;
      e_data    <= 32'd0;
    end else if (~phase) begin
      e_valid <= d_to_park | append_word | d_ring;
      if (d_ring) begin
        e_address <= d_flow;
        e_data    <= {ring_next, d_ring_limit, ring_desc};
      end else if (d_to_park) begin
        e_address <= d_flow;
        e_data    <= {8'd0, fix(d_flow, d_limit), park_desc};
      end else begin
        e_address <= append_owner;
        e_data    <= {d_flow, fix(append_owner, append_owner_limit), next_desc};
      end
    end else begin
      e_data[23:17] <= fix(e_address, e_data[23:17]);
    end
  end

  // SCHED input flops: reads for R in A, writes for W in B, sweep after reset
  always @(posedge clk) begin
    if (reset) begin
      sched_enable  <= 1'b0;
      sched_write   <= 1'b0;
      sched_address <= 8'd0;
      sched_data    <= 32'd0;
    end else if (sweep_active) begin
      sched_enable  <= 1'b1;
      sched_write   <= 1'b1;
      sched_address <= sweep_address;
      sched_data    <= 32'd0;
    end else if (~phase) begin
      sched_enable  <= choice_read;
      sched_write   <= 1'b0;
      sched_address <= choice_flow;
    end else begin
      sched_enable  <= e_valid;
      sched_write   <= 1'b1;
      sched_address <= e_address;
      sched_data    <= {e_data[31:24], fix(e_address, e_data[23:17]), e_data[16:0]};
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  always @(posedge clk) begin
    if (~reset & core_ready & ~phase) begin
      assert (~push_refill | (fb_valid == 2'b00));
      assert (~(list_read & (spill == 9'd0)));
    end
  end

endmodule
