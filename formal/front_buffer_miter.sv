// ============================================================================
// front_buffer_miter.sv : scheduler against a mutant, SRAM cut
// ============================================================================

module front_buffer_miter (
  input          clk,
  input          reset,
  input          ring_request,
  input  [1:0]   ring_kind,
  input  [7:0]   ring_flow,
  input  [6:0]   ring_limit,
  input          first_load,
  input  [7:0]   first_flow,
  input          cell_write,
  input  [7:0]   cell_flow,
  input          cell_first,
  input          cell_last,
  input  [5:0]   cell_bytes,
  input  [9:0]   cell_address,
  input  [16:0]  link_desc,
  input          link_valid,
  input  [16:0]  head_desc,
  input          linking,
  input  [7:0]   linking_flow,
  input  [16:0]  linking_desc,
  input          staged,
  input  [7:0]   staged_flow,
  input  [191:0] flow_nonempty,
  input  [191:0] flow_enabled,
  input  [191:0] flow_exhausted,
  input          service_exhausted,
  input  [6:0]   service_visible,
  input          room,
  input  [31:0]  sched_read_data,
  input          sweep_running,
  input          sweep_done,
  input  [7:0]   sweep_address
);

  // --------------------------------------------------------------------------
  // Sweep and cell-time phase
  // --------------------------------------------------------------------------
  // These follow qm_regs, except that the sweep may end in any cycle, which
  // covers its fixed 258 cycles and keeps the proof shallow.
  reg        core_ready;
  reg        phase;
  wire       sweep_active = sweep_running & ~core_ready;

  always @(posedge clk) begin
    if (reset) begin
      core_ready <= 1'b0;
      phase      <= 1'b0;
    end else begin
      core_ready <= core_ready | sweep_done;
      phase      <= core_ready & ~phase;
    end
  end

  // --------------------------------------------------------------------------
  // Design and mutant on the same inputs and the same SCHED read data
  // --------------------------------------------------------------------------
  wire        design_ring_done;
  wire        design_ring_accept;
  wire [8:0]  design_ring_result;
  wire        design_read_next;
  wire [9:0]  design_read_cell;
  wire        design_head_read_next;
  wire [7:0]  design_head_read_flow;
  wire        design_take_cell;
  wire        design_release_valid;
  wire [9:0]  design_release_cell;
  wire        design_flow_update;
  wire [7:0]  design_flow_update_flow;
  wire        design_flow_update_nonempty;
  wire [7:0]  design_lookup_flow;
  wire        design_service_valid;
  wire [7:0]  design_service_flow;
  wire [6:0]  design_service_limit;
  wire        design_service_first;
  wire        design_service_last;
  wire [5:0]  design_service_bytes;
  wire        design_ring_set;
  wire [7:0]  design_ring_set_flow;
  wire        design_ring_enable;
  wire        design_sched_enable;
  wire        design_sched_write;
  wire [7:0]  design_sched_address;
  wire [31:0] design_sched_data;

  wire        mutant_ring_done;
  wire        mutant_ring_accept;
  wire [8:0]  mutant_ring_result;
  wire        mutant_read_next;
  wire [9:0]  mutant_read_cell;
  wire        mutant_head_read_next;
  wire [7:0]  mutant_head_read_flow;
  wire        mutant_take_cell;
  wire        mutant_release_valid;
  wire [9:0]  mutant_release_cell;
  wire        mutant_flow_update;
  wire [7:0]  mutant_flow_update_flow;
  wire        mutant_flow_update_nonempty;
  wire [7:0]  mutant_lookup_flow;
  wire        mutant_service_valid;
  wire [7:0]  mutant_service_flow;
  wire [6:0]  mutant_service_limit;
  wire        mutant_service_first;
  wire        mutant_service_last;
  wire [5:0]  mutant_service_bytes;
  wire        mutant_ring_set;
  wire [7:0]  mutant_ring_set_flow;
  wire        mutant_ring_enable;
  wire        mutant_sched_enable;
  wire        mutant_sched_write;
  wire [7:0]  mutant_sched_address;
  wire [31:0] mutant_sched_data;

  scheduler_design u_design (
    .clk                  (clk),
    .reset                (reset),
    .core_ready           (core_ready),
    .phase                (phase),
    .sweep_active         (sweep_active),
    .sweep_address        (sweep_address),
    .ring_request         (ring_request),
    .ring_kind            (ring_kind),
    .ring_flow            (ring_flow),
    .ring_limit           (ring_limit),
    .ring_done            (design_ring_done),
    .ring_accept          (design_ring_accept),
    .ring_result          (design_ring_result),
    .first_load           (first_load),
    .first_flow           (first_flow),
    .cell_write           (cell_write),
    .cell_flow            (cell_flow),
    .cell_first           (cell_first),
    .cell_last            (cell_last),
    .cell_bytes           (cell_bytes),
    .cell_address         (cell_address),
    .link_desc            (link_desc),
    .link_valid           (link_valid),
    .head_desc            (head_desc),
    .linking              (linking),
    .linking_flow         (linking_flow),
    .linking_desc         (linking_desc),
    .staged               (staged),
    .staged_flow          (staged_flow),
    .flow_nonempty        (flow_nonempty),
    .flow_enabled         (flow_enabled),
    .flow_exhausted       (flow_exhausted),
    .read_next            (design_read_next),
    .read_cell            (design_read_cell),
    .head_read_next       (design_head_read_next),
    .head_read_flow       (design_head_read_flow),
    .take_cell            (design_take_cell),
    .release_valid        (design_release_valid),
    .release_cell         (design_release_cell),
    .flow_update          (design_flow_update),
    .flow_update_flow     (design_flow_update_flow),
    .flow_update_nonempty (design_flow_update_nonempty),
    .lookup_flow          (design_lookup_flow),
    .service_valid        (design_service_valid),
    .service_flow         (design_service_flow),
    .service_limit        (design_service_limit),
    .service_first        (design_service_first),
    .service_last         (design_service_last),
    .service_bytes        (design_service_bytes),
    .service_exhausted    (service_exhausted),
    .service_visible      (service_visible),
    .ring_set             (design_ring_set),
    .ring_set_flow        (design_ring_set_flow),
    .ring_enable          (design_ring_enable),
    .room                 (room),
    .sched_rd_out         (sched_read_data),
    .sched_ce_in          (design_sched_enable),
    .sched_we_in          (design_sched_write),
    .sched_addr_in        (design_sched_address),
    .sched_wd_in          (design_sched_data)
  );

  scheduler_mutant u_mutant (
    .clk                  (clk),
    .reset                (reset),
    .core_ready           (core_ready),
    .phase                (phase),
    .sweep_active         (sweep_active),
    .sweep_address        (sweep_address),
    .ring_request         (ring_request),
    .ring_kind            (ring_kind),
    .ring_flow            (ring_flow),
    .ring_limit           (ring_limit),
    .ring_done            (mutant_ring_done),
    .ring_accept          (mutant_ring_accept),
    .ring_result          (mutant_ring_result),
    .first_load           (first_load),
    .first_flow           (first_flow),
    .cell_write           (cell_write),
    .cell_flow            (cell_flow),
    .cell_first           (cell_first),
    .cell_last            (cell_last),
    .cell_bytes           (cell_bytes),
    .cell_address         (cell_address),
    .link_desc            (link_desc),
    .link_valid           (link_valid),
    .head_desc            (head_desc),
    .linking              (linking),
    .linking_flow         (linking_flow),
    .linking_desc         (linking_desc),
    .staged               (staged),
    .staged_flow          (staged_flow),
    .flow_nonempty        (flow_nonempty),
    .flow_enabled         (flow_enabled),
    .flow_exhausted       (flow_exhausted),
    .read_next            (mutant_read_next),
    .read_cell            (mutant_read_cell),
    .head_read_next       (mutant_head_read_next),
    .head_read_flow       (mutant_head_read_flow),
    .take_cell            (mutant_take_cell),
    .release_valid        (mutant_release_valid),
    .release_cell         (mutant_release_cell),
    .flow_update          (mutant_flow_update),
    .flow_update_flow     (mutant_flow_update_flow),
    .flow_update_nonempty (mutant_flow_update_nonempty),
    .lookup_flow          (mutant_lookup_flow),
    .service_valid        (mutant_service_valid),
    .service_flow         (mutant_service_flow),
    .service_limit        (mutant_service_limit),
    .service_first        (mutant_service_first),
    .service_last         (mutant_service_last),
    .service_bytes        (mutant_service_bytes),
    .service_exhausted    (service_exhausted),
    .service_visible      (service_visible),
    .ring_set             (mutant_ring_set),
    .ring_set_flow        (mutant_ring_set_flow),
    .ring_enable          (mutant_ring_enable),
    .room                 (room),
    .sched_rd_out         (sched_read_data),
    .sched_ce_in          (mutant_sched_enable),
    .sched_we_in          (mutant_sched_write),
    .sched_addr_in        (mutant_sched_address),
    .sched_wd_in          (mutant_sched_data)
  );

  wire [94:0] design_ports = {
    design_ring_done,
    design_ring_accept,
    design_ring_result,
    design_read_next,
    design_read_cell,
    design_head_read_next,
    design_head_read_flow,
    design_take_cell,
    design_release_valid,
    design_release_cell,
    design_flow_update,
    design_flow_update_flow,
    design_flow_update_nonempty,
    design_lookup_flow,
    design_service_valid,
    design_service_flow,
    design_service_limit,
    design_service_first,
    design_service_last,
    design_service_bytes,
    design_ring_set,
    design_ring_set_flow,
    design_ring_enable
  };

  wire [94:0] mutant_ports = {
    mutant_ring_done,
    mutant_ring_accept,
    mutant_ring_result,
    mutant_read_next,
    mutant_read_cell,
    mutant_head_read_next,
    mutant_head_read_flow,
    mutant_take_cell,
    mutant_release_valid,
    mutant_release_cell,
    mutant_flow_update,
    mutant_flow_update_flow,
    mutant_flow_update_nonempty,
    mutant_lookup_flow,
    mutant_service_valid,
    mutant_service_flow,
    mutant_service_limit,
    mutant_service_first,
    mutant_service_last,
    mutant_service_bytes,
    mutant_ring_set,
    mutant_ring_set_flow,
    mutant_ring_enable
  };

  // --------------------------------------------------------------------------
  // Properties
  // --------------------------------------------------------------------------
  // Both sides start from zeros and see reset in the first cycle. An SRAM pin
  // counts only while the macro uses it, so the SRAM stays equal on both sides
  // and may give both the same read data.
  reg started = 1'b0;

  always @(posedge clk) begin
    started <= 1'b1;
  end

  always @(*) begin
    if (~started) begin
      assume (reset);
    end else begin
      assert (design_ports == mutant_ports);
      assert (design_sched_enable == mutant_sched_enable);
      if (design_sched_enable) begin
        assert (design_sched_write == mutant_sched_write);
        assert (design_sched_address == mutant_sched_address);
      end
      if (design_sched_enable & design_sched_write) begin
        assert (design_sched_data == mutant_sched_data);
      end
    end
  end

endmodule
