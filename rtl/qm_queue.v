// ============================================================================
// qm_queue.v : cell links, flow heads and tails, enqueue
// ============================================================================

module qm_queue #(
  parameter NUM_FLOWS = 256
) (
  input                      clk,
  input                      reset,
  input                      scan_en,
  input                      core_ready,
  input                      phase,
  input                      sweep_active,
  input      [7:0]           sweep_address,
  input                      cell_write,
  input      [7:0]           cell_flow,
  input                      cell_first,
  input                      cell_last,
  input      [5:0]           cell_bytes,
  input      [9:0]           cell_address,
  input                      flow_t_need,
  input      [7:0]           flow_t_flow,
  output                     flow_t_grant,
  input                      count_request,
  input      [7:0]           count_flow,
  output reg                 count_done,
  output reg [10:0]          count_value,
  input                      link_read_next,
  input      [9:0]           link_read_cell,
  output     [16:0]          link_desc,
  output reg                 link_valid,
  input                      head_read_next,
  input      [7:0]           head_read_flow,
  output     [16:0]          head_desc,
  output reg                 linking,
  output reg [7:0]           linking_flow,
  output reg [16:0]          linking_desc,
  output                     staged,
  output     [7:0]           staged_flow,
  input                      take_cell,
  input                      release_valid,
  input      [9:0]           release_cell,
  input                      flow_update,
  input      [7:0]           flow_update_flow,
  input                      flow_update_nonempty,
  output     [NUM_FLOWS-1:0] flow_nonempty,
  input                      first_load,
  input      [7:0]           first_flow,
  input      [7:0]           service_flow,
  output reg [10:0]          admit_occupancy,
  output reg [10:0]          served_occupancy
);

  // ==========================================================================
  // FLOW_T read slot: first cells of packets, or an ENQUEUED read
  // ==========================================================================

  // The ring read waits for a slot that no first cell needs, and takes one
  // anyway after 16 cycles so that single-cell traffic cannot starve it.
  reg  [3:0] count_wait;
  reg        count_pending;
  reg        count_capture;
  reg        tail_pending;
  reg        tail_capture;
  reg  [7:0] tail_read_flow;

  wire       count_grant = count_request & ~count_pending & ~count_capture & ~count_done & core_ready & ~phase &
                           (~flow_t_need | (count_wait == 4'd15));
  assign flow_t_grant = flow_t_need & ~count_grant;

  always @(posedge clk) begin
    if (reset) begin
      count_wait <= 4'd0;
    end else if (~count_request | count_grant) begin
      count_wait <= 4'd0;
    end else if (count_wait != 4'd15) begin
      count_wait <= count_wait + 4'd1;
    end
  end

  // ==========================================================================
  // Macros and their input flops
  // ==========================================================================

  reg  [3:0]  link_enable;
  reg  [3:0]  link_write;
  reg  [7:0]  link_address;
  reg  [16:0] link_data;
  reg         head_enable;
  reg         head_write;
  reg  [7:0]  head_address;
  reg  [16:0] head_data;
  reg         tail_enable;
  reg         tail_write;
  reg  [7:0]  tail_address;
  reg  [20:0] tail_data;

  wire [31:0] link_word [0:3];
  wire [31:0] head_word;
  wire [31:0] tail_word;

  genvar bank;
  generate
    for (bank = 0; bank < 4; bank = bank + 1) begin : g_link
      qm_sram_256x32 u_sram (
        .clk        (clk),
        .enable     (link_enable[bank]),
        .write      (link_write[bank]),
        .address    (link_address),
        .write_data ({15'd0, link_data}),
        .read_data  (link_word[bank])
      );
    end
  endgenerate

  qm_sram_256x32 u_flow_head (
    .clk        (clk),
    .enable     (head_enable),
    .write      (head_write),
    .address    (head_address),
    .write_data ({15'd0, head_data}),
    .read_data  (head_word)
  );

  qm_sram_256x32 u_flow_tail (
    .clk        (clk),
    .enable     (tail_enable),
    .write      (tail_write),
    .address    (tail_address),
    .write_data ({11'd0, tail_data}),
    .read_data  (tail_word)
  );

  // ==========================================================================
  // Link stage: the cell written to the buffer in the previous cycle
  // ==========================================================================

  reg         link_stage;
  reg  [7:0]  link_stage_flow;
  reg  [9:0]  link_stage_cell;
  reg         link_stage_first;
  reg  [6:0]  link_stage_end;
  reg         link_stage_taken;

  reg  [9:0]  tail_cell;
  reg  [10:0] tail_count;
  reg  [9:0]  packet_tail;
  reg  [10:0] packet_count;

  reg  [9:0]  linking_cell;
  reg  [10:0] linking_count;
  reg  [9:0]  linking_tail;

  reg  [NUM_FLOWS-1:0] nonempty;

  wire [9:0]  previous   = link_stage_first ? tail_cell : packet_tail;
  wire [10:0] next_count = (link_stage_first ? tail_count : packet_count) + 11'd1;
  wire [16:0] stage_desc = {link_stage_cell, link_stage_end};
  wire        was_empty  = ~nonempty[link_stage_flow];
  wire        to_link    = link_stage & ~link_stage_taken & ~was_empty;
  wire        to_head    = link_stage & ~link_stage_taken & was_empty;

  always @(posedge clk) begin
    if (reset) begin
      link_stage       <= 1'b0;
      link_stage_flow  <= 8'd0;
      link_stage_cell  <= 10'd0;
      link_stage_first <= 1'b0;
      link_stage_end   <= 7'd0;
      link_stage_taken <= 1'b0;
    end else begin
      link_stage <= cell_write;
      if (cell_write) begin
        link_stage_flow  <= cell_flow;
        link_stage_cell  <= cell_address;
        link_stage_first <= cell_first;
        link_stage_end   <= {cell_last, cell_bytes};
        link_stage_taken <= take_cell;
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      packet_tail   <= 10'd0;
      packet_count  <= 11'd0;
      linking       <= 1'b0;
      linking_flow  <= 8'd0;
      linking_desc  <= 17'd0;
      linking_cell  <= 10'd0;
      linking_count <= 11'd0;
      linking_tail  <= 10'd0;
    end else begin
      linking      <= to_link;
      if (link_stage) begin
        packet_tail   <= link_stage_cell;
        packet_count  <= next_count;
        linking_flow  <= link_stage_flow;
        linking_desc  <= stage_desc;
        linking_cell  <= link_stage_cell;
        linking_count <= next_count;
        linking_tail  <= previous;
      end
    end
  end

  // FLOW_T is written for every cell in the A after its link stage, so a read
  // in the B before sees the old word and takes the new one from here.
  reg tail_written;

  always @(posedge clk) begin
    if (reset) begin
      tail_written <= 1'b0;
    end else begin
      tail_written <= link_stage;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      tail_pending   <= 1'b0;
      tail_capture   <= 1'b0;
      tail_read_flow <= 8'd0;
      tail_cell      <= 10'd0;
      tail_count     <= 11'd0;
      count_pending  <= 1'b0;
      count_capture  <= 1'b0;
      count_done     <= 1'b0;
      count_value    <= 11'd0;
    end else begin
      tail_pending  <= flow_t_grant;
      tail_capture  <= tail_pending;
      count_pending <= count_grant;
      count_capture <= count_pending;
      count_done    <= count_capture;
      if (flow_t_grant) begin
        tail_read_flow <= flow_t_flow;
      end
      if (tail_capture) begin
        if (tail_written & (linking_flow == tail_read_flow)) begin
          tail_cell  <= linking_cell;
          tail_count <= linking_count;
        end else begin
          tail_cell  <= tail_word[9:0];
          tail_count <= tail_word[20:10];
        end
      end
      if (count_capture) begin
        count_value <= tail_word[20:10];
      end
    end
  end

  // ==========================================================================
  // Macro access schedule: writes in A, reads in B, zero sweep after reset
  // ==========================================================================

  reg [9:0] read_cell;
  reg [1:0] read_bank;

  always @(posedge clk) begin
    if (reset) begin
      link_enable  <= 4'd0;
      link_write   <= 4'd0;
      link_data    <= 17'd0;
      head_enable  <= 1'b0;
      head_write   <= 1'b0;
      head_address <= 8'd0;
      head_data    <= 17'd0;
      tail_enable  <= 1'b0;
      tail_write   <= 1'b0;
      tail_address <= 8'd0;
      tail_data    <= 21'd0;
      read_cell    <= 10'd0;
      read_bank    <= 2'd0;
      link_address <= 8'd0;
    end else if (sweep_active) begin
      link_enable  <= 4'hf;
      link_write   <= 4'hf;
      link_data    <= 17'd0;
      head_enable  <= 1'b1;
      head_write   <= 1'b1;
      head_address <= sweep_address;
      head_data    <= 17'd0;
      tail_enable  <= 1'b1;
      tail_write   <= 1'b1;
      tail_address <= sweep_address;
      tail_data    <= 21'd0;
      link_address <= sweep_address;
    end else if (phase) begin
      link_enable  <= to_link ? (4'd1 << previous[9:8]) : 4'd0;
      link_write   <= 4'hf;
      link_data    <= stage_desc;
      head_enable  <= to_head;
      head_write   <= 1'b1;
      head_address <= link_stage_flow;
      head_data    <= stage_desc;
      tail_enable  <= link_stage;
      tail_write   <= 1'b1;
      tail_address <= link_stage_flow;
      tail_data    <= {next_count, link_stage_cell};
      link_address <= previous[7:0];
    end else begin
      link_enable  <= link_read_next ? (4'd1 << link_read_cell[9:8]) : 4'd0;
      link_write   <= 4'h0;
      head_enable  <= head_read_next;
      head_write   <= 1'b0;
      head_address <= head_read_flow;
      tail_enable  <= flow_t_grant | count_grant;
      tail_write   <= 1'b0;
      tail_address <= count_grant ? count_flow : flow_t_flow;
      link_address <= link_read_cell[7:0];
      if (link_read_next) begin
        read_cell <= link_read_cell;
        read_bank <= link_read_cell[9:8];
      end
    end
  end

  assign link_desc = link_word[read_bank][16:0];
  assign head_desc = head_word[16:0];

  // ==========================================================================
  // Successor bitmap, one gated word of 32 cells per group
  // ==========================================================================

  wire [1023:0] linked;

  genvar word;
  generate
    for (word = 0; word < 32; word = word + 1) begin : g_linked
      reg  [31:0] bits;
      wire        gated_clk;
      wire        set_here   = linking & (linking_tail[9:5] == word);
      wire        clear_here = release_valid & (release_cell[9:5] == word);
      wire [31:0] set_mask   = set_here ? (32'd1 << linking_tail[4:0]) : 32'd0;
      wire [31:0] clear_mask = clear_here ? (32'd1 << release_cell[4:0]) : 32'd0;

      qm_clock_gate u_gate (
        .clk       (clk),
        .enable    (set_here | clear_here),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      // A cell freed in the same edge as a late link write to it stays clear
      always @(posedge gated_clk) begin
        if (reset) begin
          bits <= 32'd0;
        end else begin
          bits <= (bits | set_mask) & ~clear_mask;
        end
      end

      assign linked[word*32 +: 32] = bits;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      link_valid <= 1'b0;
    end else if (phase) begin
      link_valid <= linked[read_cell];
    end
  end

  // ==========================================================================
  // Flow holds cells
  // ==========================================================================

  wire [255:0] head_select;

  qm_flow_select u_head_select (
    .valid  (to_head),
    .flow   (link_stage_flow),
    .select (head_select)
  );

  wire [255:0] taken_select;

  qm_flow_select u_taken_select (
    .valid  (take_cell),
    .flow   (cell_flow),
    .select (taken_select)
  );

  wire [255:0] update_select;

  qm_flow_select u_update_select (
    .valid  (flow_update),
    .flow   (flow_update_flow),
    .select (update_select)
  );

  wire [NUM_FLOWS-1:0] filled  = head_select[NUM_FLOWS-1:0] | taken_select[NUM_FLOWS-1:0];
  wire [NUM_FLOWS-1:0] updated = update_select[NUM_FLOWS-1:0];

  always @(posedge clk) begin
    if (reset) begin
      nonempty <= {NUM_FLOWS{1'b0}};
    end else begin
      nonempty <= filled | (nonempty & ~updated) | (updated & {NUM_FLOWS{flow_update_nonempty}});
    end
  end

  assign flow_nonempty = nonempty;

  assign staged      = link_stage;
  assign staged_flow = link_stage_flow;

  // ==========================================================================
  // Occupancy: cells of each flow written and not yet freed
  // ==========================================================================

  // One shared read and one shared write value serve every flow. Cycle A
  // writes an enqueue and cycle B the free of the previous A, so the two
  // events of a cell time are applied in turn even on the same flow. Both
  // write values count from registers, which keeps the read off the path
  // that fans out to every flow.
  wire [10:0] occupancy [0:NUM_FLOWS-1];

  reg         free_pending;
  reg  [7:0]  served_flow;

  always @(posedge clk) begin
    if (reset) begin
      free_pending <= 1'b0;
      served_flow  <= 8'd0;
    end else begin
      free_pending <= release_valid;
      if (phase) begin
        served_flow <= service_flow;
      end
    end
  end

  // Shared read of the first-beat flow in A or the flow at S in B
  wire [7:0]   lookup_flow = phase ? service_flow : first_flow;
  wire [255:0] lookup_select;

  qm_flow_select u_lookup_select (
    .valid  (1'b1),
    .flow   (lookup_flow),
    .select (lookup_select)
  );

  reg  [10:0] lookup;
  integer     index;

  always @(*) begin
    lookup = 11'd0;
    for (index = 0; index < NUM_FLOWS; index = index + 1) begin
      lookup = lookup | (occupancy[index] & {11{lookup_select[index]}});
    end
  end

  // Shared write
  wire         change       = phase ? free_pending : cell_write;
  wire [7:0]   change_flow  = phase ? served_flow : cell_flow;
  wire [10:0]  change_value = reset ? 11'd0 :
                              (phase ? served_occupancy - 11'd1 : admit_occupancy + 11'd1);
  wire [255:0] change_select;

  qm_flow_select u_change_select (
    .valid  (change),
    .flow   (change_flow),
    .select (change_select)
  );

  genvar flow;
  generate
    for (flow = 0; flow < NUM_FLOWS; flow = flow + 1) begin : g_occupancy
      reg  [10:0] cells;
      wire        gated_clk;

      qm_clock_gate u_gate (
        .clk       (clk),
        .enable    (change_select[flow]),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        cells <= change_value;
      end

      assign occupancy[flow] = cells;
    end
  endgenerate

  // Occupancy of the flow in assembly, read at its first beat
  wire write_to_first = cell_write & (cell_flow == first_flow);
  wire free_to_cell   = free_pending & (served_flow == cell_flow);

  always @(posedge clk) begin
    if (reset) begin
      admit_occupancy <= 11'd0;
    end else if (~phase) begin
      if (first_load & ~write_to_first) begin
        admit_occupancy <= lookup;
      end else if (cell_write) begin
        admit_occupancy <= admit_occupancy + 11'd1;
      end
    end else if (free_to_cell) begin
      admit_occupancy <= admit_occupancy - 11'd1;
    end
  end

  // Occupancy of the flow at S, whose cell is freed at D and counted off in
  // the next B. A ring op at S leaves it here for FLOW_STATE.
  wire free_to_served  = free_pending & (served_flow == service_flow);
  wire write_to_served = cell_write & (cell_flow == served_flow);

  always @(posedge clk) begin
    if (reset) begin
      served_occupancy <= 11'd0;
    end else if (phase) begin
      served_occupancy <= free_to_served ? served_occupancy - 11'd1 : lookup;
    end else if (write_to_served) begin
      served_occupancy <= served_occupancy + 11'd1;
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (~reset) begin
      assert (~release_valid | (flow_update_flow == served_flow));
      assert (~(phase & free_pending & (served_occupancy != occupancy[served_flow])));
      assert (~(phase & free_pending & (served_occupancy == 11'd0)));
      if ({1'b0, cell_flow} < NUM_FLOWS[8:0]) begin
        assert (admit_occupancy == occupancy[cell_flow]);
      end
    end
  end

endmodule
