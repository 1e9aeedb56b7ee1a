// ============================================================================
// qm_egress.v : egress cell buffer and output stage
// ============================================================================

module qm_egress (
  input              clk,
  input              reset,
  input              scan_en,
  input              serve_valid,
  input      [7:0]   serve_flow,
  input              serve_first,
  input              serve_last,
  input      [5:0]   serve_bytes,
  input      [511:0] read_data,
  output             room,
  output     [3:0]   slot_valid,
  output     [31:0]  slot_flow,
  output reg         cell_out,
  input              out_ready,
  output reg         out_valid,
  output reg [255:0] out_data,
  output reg [7:0]   out_flow,
  output reg         out_first,
  output reg         out_last,
  output reg [5:0]   out_bytes,
  output reg         out_beat
);

  // ==========================================================================
  // Read slot: cell read from the buffer in the previous cycle
  // ==========================================================================

  reg        read_valid;
  reg [15:0] read_meta;

  always @(posedge clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      read_meta  <= 16'd0;
    end else begin
      read_valid <= serve_valid;
      read_meta  <= {serve_flow, serve_first, serve_last, serve_bytes};
    end
  end

  // ==========================================================================
  // Two cell slots, each behind its own clock gate
  // ==========================================================================

  reg  [1:0]   slot_full;
  reg          write_pointer;
  reg          read_pointer;
  wire [1:0]   slot_count = {1'b0, slot_full[0]} + {1'b0, slot_full[1]};

  reg          high_valid;
  reg          staged;
  wire         advance = out_ready | ~out_valid;

  // The head slot unloads into the output stage or the staging pair whenever
  // neither holds a cell. This does not depend on out_ready, so room counts
  // the slot that unloads in the same cycle.
  wire         unload = ~high_valid & ~staged & (slot_count != 2'd0);

  wire [511:0] slot_data [0:1];
  wire [15:0]  slot_meta [0:1];

  genvar index;
  generate
    for (index = 0; index < 2; index = index + 1) begin : g_slot
      reg  [511:0] data;
      reg  [15:0]  meta;
      wire         gated_clk;
      wire         load = read_valid & (write_pointer == index);

      qm_clock_gate u_gate (
        .clk       (clk),
        .enable    (load),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      // Data is cleared too, so that no flop behind a gate is unknown after
      // reset (review finding R5)
      always @(posedge gated_clk) begin
        if (reset) begin
          data <= 512'd0;
          meta <= 16'd0;
        end else begin
          data <= read_data;
          meta <= read_meta;
        end
      end

      assign slot_data[index] = data;
      assign slot_meta[index] = meta;
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      slot_full     <= 2'b00;
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
    end else begin
      if (read_valid) begin
        write_pointer <= ~write_pointer;
      end
      if (unload) begin
        read_pointer <= ~read_pointer;
      end
      slot_full[0] <= (slot_full[0] & ~(unload & ~read_pointer)) | (read_valid & ~write_pointer);
      slot_full[1] <= (slot_full[1] & ~(unload &  read_pointer)) | (read_valid &  write_pointer);
    end
  end

  assign room = (slot_count == 2'd0) |
                ((slot_count == 2'd1) & (~read_valid | unload)) |
                ((slot_count == 2'd2) & ~read_valid & unload);

  // ==========================================================================
  // Second-beat register and staging pair
  // ==========================================================================

  // The second-beat register and the staged low half copy the head slot as
  // it unloads. When the output stage is busy the cell waits there whole
  // (staged), and its upper half then becomes the second beat.
  reg  [255:0] high_data;
  reg  [255:0] staged_data;
  reg  [15:0]  staged_meta;
  wire         high_clk;

  qm_clock_gate u_high_gate (
    .clk       (clk),
    .enable    (unload),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (high_clk)
  );

  always @(posedge high_clk) begin
    if (reset) begin
      high_data   <= 256'd0;
      staged_data <= 256'd0;
      staged_meta <= 16'd0;
    end else begin
      high_data   <= slot_data[read_pointer][511:256];
      staged_data <= slot_data[read_pointer][255:0];
      staged_meta <= slot_meta[read_pointer];
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      high_valid <= 1'b0;
      staged     <= 1'b0;
    end else begin
      if (advance) begin
        high_valid <= ~high_valid & (staged | (slot_count != 2'd0));
      end
      staged <= ~advance & (staged | unload);
    end
  end

  // ==========================================================================
  // Output stage
  // ==========================================================================

  // out_ready reaches these flops through the advance term only.
  always @(posedge clk) begin
    if (reset) begin
      out_valid <= 1'b0;
      out_beat  <= 1'b0;
      out_flow  <= 8'd0;
      out_first <= 1'b0;
      out_last  <= 1'b0;
      out_bytes <= 6'd0;
    end else if (advance) begin
      out_valid <= high_valid | staged | (slot_count != 2'd0);
      out_beat  <= high_valid;
      if (high_valid) begin
        out_data <= high_data;
      end else if (staged) begin
        out_data  <= staged_data;
        out_flow  <= staged_meta[15:8];
        out_first <= staged_meta[7];
        out_last  <= staged_meta[6];
        out_bytes <= staged_meta[5:0];
      end else begin
        out_data  <= slot_data[read_pointer][255:0];
        out_flow  <= slot_meta[read_pointer][15:8];
        out_first <= slot_meta[read_pointer][7];
        out_last  <= slot_meta[read_pointer][6];
        out_bytes <= slot_meta[read_pointer][5:0];
      end
    end
  end

  // ==========================================================================
  // Cells in flight toward the port, and cells sent
  // ==========================================================================

  reg second_beat_seen;

  always @(posedge clk) begin
    if (reset) begin
      second_beat_seen <= 1'b0;
      cell_out         <= 1'b0;
    end else begin
      second_beat_seen <= out_valid & out_beat;
      cell_out         <= out_valid & out_beat & ~second_beat_seen;
    end
  end

  // A staged cell takes the entry of a first beat in the output stage, which
  // it never meets
  assign slot_valid = {(out_valid & ~out_beat) | staged, slot_full[1], slot_full[0], read_valid};
  assign slot_flow  = {staged ? staged_meta[15:8] : out_flow, slot_meta[1][15:8], slot_meta[0][15:8],
                       read_meta[15:8]};

  // Invariants
  always @(posedge clk) begin
    if (~reset) begin
      assert (~(read_valid & slot_full[write_pointer]));
      assert (~(staged & high_valid));
    end
  end

endmodule
