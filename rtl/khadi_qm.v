// ============================================================================
// khadi_qm.v : per-flow queue manager for one 200G port
// ============================================================================

module khadi_qm #(
  parameter NUM_FLOWS = 192
) (
  input          clk,
  input          rst_n,
  input          ring_clk,
  input          ring_rst_n,
  input          scan_en,
  input  [7:0]   scan_in,
  output [7:0]   scan_out,
  input          in_valid,
  output         in_ready,
  input  [255:0] in_data,
  input  [7:0]   in_flow,
  input          in_last,
  input  [4:0]   in_bytes,
  output         out_valid,
  input          out_ready,
  output [255:0] out_data,
  output [7:0]   out_flow,
  output         out_first,
  output         out_last,
  output [5:0]   out_bytes,
  output         out_beat,
  input          cr_valid,
  input  [7:0]   cr_flow,
  input  [2:0]   cr_count,
  input          ring_in_valid,
  input  [63:0]  ring_in_data,
  output         ring_out_valid,
  output [63:0]  ring_out_data
);

  // Scan chains are stitched after synthesis
  assign scan_out = 8'd0;

  // ==========================================================================
  // Resets
  // ==========================================================================

  wire core_reset;
  wire ring_reset;

  qm_reset_sync u_core_reset_sync (
    .clk         (clk),
    .reset_n_pin (rst_n),
    .reset       (core_reset)
  );

  qm_reset_sync u_ring_reset_sync (
    .clk         (ring_clk),
    .reset_n_pin (ring_rst_n),
    .reset       (ring_reset)
  );

  // ==========================================================================
  // Interconnect
  // ==========================================================================

  wire                 core_ready;
  wire                 phase;
  wire                 sweep_active;
  wire [7:0]           sweep_address;
  wire [10:0]          reserve_threshold;
  wire [10:0]          share;

  wire                 core_req_valid;
  wire                 core_req_write;
  wire [15:0]          core_req_address;
  wire [31:0]          core_req_data;
  wire                 core_rsp_valid;
  wire [3:0]           core_rsp_status;
  wire [31:0]          core_rsp_data;

  wire [NUM_FLOWS-1:0] flow_enabled;
  wire [NUM_FLOWS-1:0] flow_exhausted;
  wire [NUM_FLOWS-1:0] flow_nonempty;

  wire [10:0]          free_count;
  wire [9:0]           free_cell;
  wire                 free_cell_valid;

  wire                 flow_t_need;
  wire [7:0]           flow_t_flow;
  wire                 flow_t_grant;
  wire                 write_next;
  wire                 cell_write;
  wire [511:0]         cell_data;
  wire [7:0]           cell_flow;
  wire                 cell_first;
  wire                 cell_last;
  wire [5:0]           cell_bytes;
  wire                 first_load;
  wire [7:0]           first_flow;

  wire                 read_next;
  wire [9:0]           read_cell;
  wire [511:0]         read_data;
  wire                 head_read_next;
  wire [7:0]           head_read_flow;
  wire [16:0]          head_desc;
  wire [16:0]          link_desc;
  wire                 link_valid;
  wire                 linking;
  wire [7:0]           linking_flow;
  wire [16:0]          linking_desc;
  wire                 staged;
  wire [7:0]           staged_flow;
  wire                 take_cell;
  wire                 release_valid;
  wire [9:0]           release_cell;
  wire                 flow_update;
  wire [7:0]           flow_update_flow;
  wire                 flow_update_nonempty;

  wire [7:0]           lookup_flow;
  wire                 service_valid;
  wire [7:0]           service_flow;
  wire [6:0]           service_limit;
  wire                 service_first;
  wire                 service_last;
  wire [5:0]           service_bytes;
  wire                 service_exhausted;
  wire [6:0]           service_visible;
  wire                 ring_set;
  wire [7:0]           ring_set_flow;
  wire                 ring_enable;

  wire                 room;
  wire [3:0]           slot_valid;
  wire [31:0]          slot_flow;

  wire                 flow_request;
  wire [1:0]           flow_kind;
  wire [7:0]           flow_index;
  wire [6:0]           flow_limit;
  wire                 flow_done;
  wire                 flow_accept;
  wire [8:0]           flow_result;
  wire                 count_request;
  wire                 count_done;
  wire [10:0]          count_value;
  wire [10:0]          admit_occupancy;
  wire [10:0]          served_occupancy;

  wire                 drop_flow;
  wire                 drop_disabled;
  wire                 drop_full;
  wire                 drop_share;
  wire                 drop_nocredit;
  wire                 cut;
  wire                 cell_in;
  wire                 cell_out;
  wire                 cr_bad_flow;
  wire                 cr_disabled;
  wire                 cr_excess;

  // ==========================================================================
  // Register ring
  // ==========================================================================

  qm_ring_node u_ring_node (
    .ring_clk         (ring_clk),
    .ring_reset       (ring_reset),
    .clk              (clk),
    .core_reset       (core_reset),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .core_req_valid   (core_req_valid),
    .core_req_write   (core_req_write),
    .core_req_address (core_req_address),
    .core_req_data    (core_req_data),
    .core_rsp_valid   (core_rsp_valid),
    .core_rsp_status  (core_rsp_status),
    .core_rsp_data    (core_rsp_data)
  );

  qm_regs #(.NUM_FLOWS(NUM_FLOWS)) u_regs (
    .clk               (clk),
    .reset             (core_reset),
    .core_req_valid    (core_req_valid),
    .core_req_write    (core_req_write),
    .core_req_address  (core_req_address),
    .core_req_data     (core_req_data),
    .core_rsp_valid    (core_rsp_valid),
    .core_rsp_status   (core_rsp_status),
    .core_rsp_data     (core_rsp_data),
    .core_ready        (core_ready),
    .phase             (phase),
    .sweep_active      (sweep_active),
    .sweep_address     (sweep_address),
    .reserve_threshold (reserve_threshold),
    .share             (share),
    .free_count        (free_count),
    .drop_flow         (drop_flow),
    .drop_disabled     (drop_disabled),
    .drop_full         (drop_full),
    .drop_share        (drop_share),
    .drop_nocredit     (drop_nocredit),
    .cut               (cut),
    .cr_bad_flow       (cr_bad_flow),
    .cr_disabled       (cr_disabled),
    .cr_excess         (cr_excess),
    .cell_in           (cell_in),
    .cell_out          (cell_out),
    .flow_request      (flow_request),
    .flow_kind         (flow_kind),
    .flow_index        (flow_index),
    .flow_limit        (flow_limit),
    .flow_done         (flow_done),
    .flow_accept       (flow_accept),
    .flow_result       (flow_result),
    .count_request     (count_request),
    .count_done        (count_done),
    .count_value       (count_value),
    .slot_valid        (slot_valid),
    .slot_flow         (slot_flow),
    .flow_occupancy    (served_occupancy)
  );

  // ==========================================================================
  // Ingress, free cells, cell buffer
  // ==========================================================================

  qm_ingress #(.NUM_FLOWS(NUM_FLOWS)) u_ingress (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .phase             (phase),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_flow           (in_flow),
    .in_last           (in_last),
    .in_bytes          (in_bytes),
    .flow_enabled      (flow_enabled),
    .flow_exhausted    (flow_exhausted),
    .free_count        (free_count),
    .reserve_threshold (reserve_threshold),
    .share             (share),
    .admit_occupancy   (admit_occupancy),
    .cell_available    (free_cell_valid),
    .flow_t_need       (flow_t_need),
    .flow_t_flow       (flow_t_flow),
    .flow_t_grant      (flow_t_grant),
    .write_next        (write_next),
    .cell_write        (cell_write),
    .cell_data         (cell_data),
    .cell_flow         (cell_flow),
    .cell_first        (cell_first),
    .cell_last         (cell_last),
    .cell_bytes        (cell_bytes),
    .first_load        (first_load),
    .first_flow        (first_flow),
    .drop_flow         (drop_flow),
    .drop_disabled     (drop_disabled),
    .drop_full         (drop_full),
    .drop_share        (drop_share),
    .drop_nocredit     (drop_nocredit),
    .cut               (cut),
    .cell_in           (cell_in)
  );

  qm_free_list u_free_list (
    .clk           (clk),
    .reset         (core_reset),
    .scan_en       (scan_en),
    .allocate      (cell_write),
    .release_valid (release_valid),
    .release_cell  (release_cell),
    .next_cell     (free_cell),
    .cell_valid    (free_cell_valid),
    .free_count    (free_count)
  );

  qm_cell_buffer u_cell_buffer (
    .clk        (clk),
    .reset      (core_reset),
    .write_next (write_next),
    .write_cell (free_cell),
    .write_data (cell_data),
    .read_next  (read_next),
    .read_cell  (read_cell),
    .read_data  (read_data)
  );

  // ==========================================================================
  // Queues, credits, scheduler
  // ==========================================================================

  qm_queue #(.NUM_FLOWS(NUM_FLOWS)) u_queue (
    .clk                  (clk),
    .reset                (core_reset),
    .scan_en              (scan_en),
    .core_ready           (core_ready),
    .phase                (phase),
    .sweep_active         (sweep_active),
    .sweep_address        (sweep_address),
    .cell_write           (cell_write),
    .cell_flow            (cell_flow),
    .cell_first           (cell_first),
    .cell_last            (cell_last),
    .cell_bytes           (cell_bytes),
    .cell_address         (free_cell),
    .flow_t_need          (flow_t_need),
    .flow_t_flow          (flow_t_flow),
    .flow_t_grant         (flow_t_grant),
    .count_request        (count_request),
    .count_flow           (flow_index),
    .count_done           (count_done),
    .count_value          (count_value),
    .link_read_next       (read_next),
    .link_read_cell       (read_cell),
    .link_desc            (link_desc),
    .link_valid           (link_valid),
    .head_read_next       (head_read_next),
    .head_read_flow       (head_read_flow),
    .head_desc            (head_desc),
    .linking              (linking),
    .linking_flow         (linking_flow),
    .linking_desc         (linking_desc),
    .staged               (staged),
    .staged_flow          (staged_flow),
    .take_cell            (take_cell),
    .release_valid        (release_valid),
    .release_cell         (release_cell),
    .flow_update          (flow_update),
    .flow_update_flow     (flow_update_flow),
    .flow_update_nonempty (flow_update_nonempty),
    .flow_nonempty        (flow_nonempty),
    .first_load           (first_load),
    .first_flow           (first_flow),
    .service_flow         (service_flow),
    .admit_occupancy      (admit_occupancy),
    .served_occupancy     (served_occupancy)
  );

  qm_credit #(.NUM_FLOWS(NUM_FLOWS)) u_credit (
    .clk               (clk),
    .reset             (core_reset),
    .scan_en           (scan_en),
    .core_ready        (core_ready),
    .cr_valid          (cr_valid),
    .cr_flow           (cr_flow),
    .cr_count          (cr_count),
    .lookup_flow       (lookup_flow),
    .service_valid     (service_valid),
    .service_flow      (service_flow),
    .service_limit     (service_limit),
    .service_exhausted (service_exhausted),
    .service_visible   (service_visible),
    .ring_set          (ring_set),
    .ring_flow         (ring_set_flow),
    .ring_enable       (ring_enable),
    .slot_valid        (slot_valid),
    .slot_flow         (slot_flow),
    .flow_enabled      (flow_enabled),
    .flow_exhausted    (flow_exhausted),
    .cr_bad_flow       (cr_bad_flow),
    .cr_disabled       (cr_disabled),
    .cr_excess         (cr_excess)
  );

  qm_scheduler #(.NUM_FLOWS(NUM_FLOWS)) u_scheduler (
    .clk                  (clk),
    .reset                (core_reset),
    .core_ready           (core_ready),
    .phase                (phase),
    .sweep_active         (sweep_active),
    .sweep_address        (sweep_address),
    .ring_request         (flow_request),
    .ring_kind            (flow_kind),
    .ring_flow            (flow_index),
    .ring_limit           (flow_limit),
    .ring_done            (flow_done),
    .ring_accept          (flow_accept),
    .ring_result          (flow_result),
    .first_load           (first_load),
    .first_flow           (first_flow),
    .cell_write           (cell_write),
    .cell_flow            (cell_flow),
    .cell_first           (cell_first),
    .cell_last            (cell_last),
    .cell_bytes           (cell_bytes),
    .cell_address         (free_cell),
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
    .read_next            (read_next),
    .read_cell            (read_cell),
    .head_read_next       (head_read_next),
    .head_read_flow       (head_read_flow),
    .take_cell            (take_cell),
    .release_valid        (release_valid),
    .release_cell         (release_cell),
    .flow_update          (flow_update),
    .flow_update_flow     (flow_update_flow),
    .flow_update_nonempty (flow_update_nonempty),
    .lookup_flow          (lookup_flow),
    .service_valid        (service_valid),
    .service_flow         (service_flow),
    .service_limit        (service_limit),
    .service_first        (service_first),
    .service_last         (service_last),
    .service_bytes        (service_bytes),
    .service_exhausted    (service_exhausted),
    .service_visible      (service_visible),
    .ring_set             (ring_set),
    .ring_set_flow        (ring_set_flow),
    .ring_enable          (ring_enable),
    .room                 (room)
  );

  // ==========================================================================
  // Egress
  // ==========================================================================

  qm_egress u_egress (
    .clk         (clk),
    .reset       (core_reset),
    .scan_en     (scan_en),
    .serve_valid (service_valid),
    .serve_flow  (service_flow),
    .serve_first (service_first),
    .serve_last  (service_last),
    .serve_bytes (service_bytes),
    .read_data   (read_data),
    .room        (room),
    .slot_valid  (slot_valid),
    .slot_flow   (slot_flow),
    .cell_out    (cell_out),
    .out_ready   (out_ready),
    .out_valid   (out_valid),
    .out_data    (out_data),
    .out_flow    (out_flow),
    .out_first   (out_first),
    .out_last    (out_last),
    .out_bytes   (out_bytes),
    .out_beat    (out_beat)
  );

endmodule
