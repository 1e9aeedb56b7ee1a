// ============================================================================
// qm_ingress.v : ingress boundary, skid buffer, segmenter, admission
// ============================================================================

module qm_ingress #(
  parameter NUM_FLOWS = 256
) (
  input                  clk,
  input                  reset,
  input                  scan_en,
  input                  core_ready,
  input                  phase,
  input                  in_valid,
  output reg             in_ready,
  input      [255:0]     in_data,
  input      [7:0]       in_flow,
  input                  in_last,
  input      [4:0]       in_bytes,
  input  [NUM_FLOWS-1:0] flow_enabled,
  input  [NUM_FLOWS-1:0] flow_exhausted,
  input      [10:0]      free_count,
  input      [10:0]      reserve_threshold,
  input      [10:0]      share,
  input      [10:0]      admit_occupancy,
  input                  cell_available,
  output                 flow_t_need,
  output     [7:0]       flow_t_flow,
  input                  flow_t_grant,
  output                 write_next,
  output reg             cell_write,
  output     [511:0]     cell_data,
  output reg [7:0]       cell_flow,
  output reg             cell_first,
  output reg             cell_last,
  output reg [5:0]       cell_bytes,
  output                 first_load,
  output     [7:0]       first_flow,
  output reg             drop_flow,
  output reg             drop_disabled,
  output reg             drop_full,
  output reg             drop_share,
  output reg             drop_nocredit,
  output reg             cut,
  output                 cell_in
);

  localparam [10:0] PACKET_CELLS = 11'd144;

  // ==========================================================================
  // Boundary flops
  // ==========================================================================

  reg         boundary_valid;
  reg [255:0] boundary_data;
  reg [7:0]   boundary_flow;
  reg         boundary_last;
  reg [4:0]   boundary_bytes;
  reg         ready_sampled;

  always @(posedge clk) begin
    boundary_valid <= in_valid;
    boundary_data  <= in_data;
    boundary_flow  <= in_flow;
    boundary_last  <= in_last;
    boundary_bytes <= in_bytes;
  end

  always @(posedge clk) begin
    if (reset) begin
      ready_sampled <= 1'b0;
    end else begin
      ready_sampled <= in_ready;
    end
  end

  wire beat_in = boundary_valid & ready_sampled;

  // ==========================================================================
  // Skid buffer and head of line
  // ==========================================================================

  reg  [1:0]   skid_count;
  wire [255:0] skid_data [0:1];
  reg  [7:0]   skid_flow [0:1];
  reg          skid_last [0:1];
  reg  [4:0]   skid_bytes [0:1];

  wire         head_valid = (skid_count != 2'd0) | beat_in;
  wire         head_skid  = skid_count != 2'd0;
  wire [255:0] head_data  = head_skid ? skid_data[0]  : boundary_data;
  wire [7:0]   head_flow  = head_skid ? skid_flow[0]  : boundary_flow;
  wire         head_last  = head_skid ? skid_last[0]  : boundary_last;
  wire [4:0]   head_bytes = head_skid ? skid_bytes[0] : boundary_bytes;

  wire         consume;

  // Entry 0 takes the boundary beat when the buffer is empty or drains to one
  // entry, entry 1 when the beat lands behind a held entry.
  wire         skid_pop    = head_skid & consume;
  wire         skid_push   = beat_in & (head_skid | ~consume);
  wire         load_zero   = skid_pop ? (skid_count == 2'd2) | skid_push : skid_push & (skid_count == 2'd0);
  wire         zero_source = skid_pop & (skid_count == 2'd2);
  wire         load_one    = skid_push & ((skid_count == 2'd1 & ~skid_pop) | (skid_count == 2'd2 & skid_pop));
  wire [1:0]   skid_next   = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  genvar entry;
  generate
    for (entry = 0; entry < 2; entry = entry + 1) begin : g_skid
      reg  [255:0] data;
      wire         gated_clk;
      wire         load = (entry == 0) ? load_zero : load_one;

      qm_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        if ((entry == 0) & zero_source) begin
          data <= skid_data[1];
        end else begin
          data <= boundary_data;
        end
      end

      assign skid_data[entry] = data;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
    end else begin
      skid_count <= skid_next;
    end
    if (load_zero) begin
      skid_flow[0]  <= zero_source ? skid_flow[1]  : boundary_flow;
      skid_last[0]  <= zero_source ? skid_last[1]  : boundary_last;
      skid_bytes[0] <= zero_source ? skid_bytes[1] : boundary_bytes;
    end
    if (load_one) begin
      skid_flow[1]  <= boundary_flow;
      skid_last[1]  <= boundary_last;
      skid_bytes[1] <= boundary_bytes;
    end
  end

  // Ready falls early enough that two beats in flight always find room
  always @(posedge clk) begin
    if (reset) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= core_ready & ({1'b0, skid_next} + {2'd0, in_ready} <= 3'd1);
    end
  end

  // ==========================================================================
  // Packet and cell assembly state
  // ==========================================================================

  reg        in_packet;
  reg        discard;
  reg [7:0]  packet_flow;
  reg [7:0]  packet_cells;
  reg        has_low;
  reg        complete;
  reg        admission_pending;
  reg        flow_t_done;

  wire       discard_beat = in_packet & discard;
  wire       second_beat  = ~discard_beat & in_packet & has_low & ~complete;
  wire       first_beat   = ~in_packet;
  wire       load_low     = head_valid & ~discard_beat & ~second_beat & core_ready & ~phase &
                            (~has_low | cell_write);
  wire       load_high    = head_valid & second_beat;

  assign consume    = load_low | load_high | (head_valid & discard_beat);
  assign first_load = load_low & first_beat;
  assign first_flow = head_flow;

  // Cell byte counts, 0 meaning 64 on the last cell
  wire [5:0] low_bytes  = (head_bytes == 5'd0) ? 6'd32 : {1'b0, head_bytes};
  wire [5:0] high_bytes = (head_bytes == 5'd0) ? 6'd0  : {1'b1, head_bytes};
  wire       cut_now    = load_high & ~head_last & (packet_cells == PACKET_CELLS[7:0]);

  // ==========================================================================
  // Admission, in the cycle after the first beat loads
  // ==========================================================================

  wire       bad_flow  = {1'b0, cell_flow} >= NUM_FLOWS[8:0];
  wire       disabled  = ~bad_flow & ~flow_enabled[cell_flow];
  wire       full      = free_count < PACKET_CELLS;
  wire       held      = admit_occupancy >= share;
  wire       no_credit = ~bad_flow & flow_exhausted[cell_flow] & (free_count < reserve_threshold);
  wire       admit     = ~bad_flow & ~disabled & ~full & ~held & ~no_credit;
  wire       reject    = admission_pending & ~admit;

  always @(posedge clk) begin
    if (reset) begin
      drop_flow     <= 1'b0;
      drop_disabled <= 1'b0;
      drop_full     <= 1'b0;
      drop_share    <= 1'b0;
      drop_nocredit <= 1'b0;
      cut           <= 1'b0;
    end else begin
      drop_flow     <= admission_pending & bad_flow;
      drop_disabled <= admission_pending & disabled;
      drop_full     <= admission_pending & ~bad_flow & ~disabled & full;
      drop_share    <= admission_pending & ~bad_flow & ~disabled & ~full & held;
      drop_nocredit <= admission_pending & ~bad_flow & ~disabled & ~full & ~held & no_credit;
      cut           <= cut_now;
    end
  end

  // ==========================================================================
  // Cell write decision
  // ==========================================================================

  wire kept = ~admission_pending | admit;

  assign write_next  = phase & core_ready & has_low & (complete | load_high) & kept &
                       (~cell_first | flow_t_done) & cell_available;
  assign flow_t_need = first_load | (has_low & cell_first & ~flow_t_done & ~admission_pending & ~phase);
  assign flow_t_flow = first_load ? head_flow : cell_flow;
  assign cell_in     = cell_write;

  always @(posedge clk) begin
    if (reset) begin
      cell_write <= 1'b0;
    end else begin
      cell_write <= write_next;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      in_packet         <= 1'b0;
      discard           <= 1'b0;
      has_low           <= 1'b0;
      complete          <= 1'b0;
      admission_pending <= 1'b0;
      flow_t_done       <= 1'b0;
      packet_flow       <= 8'd0;
      packet_cells      <= 8'd0;
      cell_flow         <= 8'd0;
      cell_first        <= 1'b0;
      cell_last         <= 1'b0;
      cell_bytes        <= 6'd0;
    end else begin
      admission_pending <= first_load;

      if (consume & head_last) begin
        in_packet <= 1'b0;
      end else if (first_load) begin
        in_packet <= 1'b1;
      end

      if (first_load) begin
        discard <= 1'b0;
      end else if (reject | cut_now) begin
        discard <= 1'b1;
      end

      if (first_load) begin
        flow_t_done <= flow_t_grant;
      end else if (flow_t_need & flow_t_grant) begin
        flow_t_done <= 1'b1;
      end

      if (load_low) begin
        has_low      <= 1'b1;
        complete     <= head_last;
        cell_first   <= first_beat;
        cell_flow    <= first_beat ? head_flow : packet_flow;
        packet_flow  <= first_beat ? head_flow : packet_flow;
        packet_cells <= first_beat ? 8'd1 : packet_cells + 8'd1;
        cell_last    <= head_last;
        cell_bytes   <= head_last ? low_bytes : 6'd0;
      end else if (reject | cell_write) begin
        has_low  <= 1'b0;
        complete <= 1'b0;
      end else if (load_high) begin
        complete   <= 1'b1;
        cell_last  <= head_last | cut_now;
        cell_bytes <= head_last ? high_bytes : 6'd0;
      end
    end
  end

  // ==========================================================================
  // Cell halves, each behind its own clock gate
  // ==========================================================================

  reg  [255:0] low_data;
  reg  [255:0] high_data;
  wire         low_clk;
  wire         high_clk;

  qm_clock_gate u_low_gate (
    .clk       (clk),
    .enable    (load_low),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (low_clk)
  );

  qm_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (load_high),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always @(posedge low_clk) begin
    low_data <= head_data;
  end

  always @(posedge high_clk) begin
    high_data <= head_data;
  end

  assign cell_data = {high_data, low_data};

  // Invariants
  always @(posedge clk) begin
    if (~reset) begin
      assert (~(skid_push & ~skid_pop & (skid_count == 2'd2)));
      assert (~(cell_write & ~complete));
    end
  end

endmodule
