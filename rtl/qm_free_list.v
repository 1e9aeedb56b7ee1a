// ============================================================================
// qm_free_list.v : free-cell bitmap, two-level search, free count
// ============================================================================

module qm_free_list (
  input             clk,
  input             reset,
  input             scan_en,
  input             allocate,
  input             release_valid,
  input      [9:0]  release_cell,
  output     [9:0]  next_cell,
  output            cell_valid,
  output reg [10:0] free_count
);

  // ==========================================================================
  // Bitmap, one gated word of 32 cells per group
  // ==========================================================================

  wire [1023:0] free_bits;
  wire [31:0]   group_nonempty;

  reg  [4:0]    group;
  reg           group_valid;

  wire [31:0]   group_bits = free_bits[group*32 +: 32];
  wire [4:0]    bit_index;
  wire          bit_found = |group_bits;

  reg  [9:0]    candidate [0:1];
  reg  [1:0]    candidate_count;

  wire          pop   = allocate & (candidate_count != 2'd0);
  wire          room  = (candidate_count != 2'd2) | pop;
  wire          pick  = group_valid & bit_found & room;
  wire [9:0]    picked_cell = {group, bit_index};

  genvar word;
  generate
    for (word = 0; word < 32; word = word + 1) begin : g_word
      reg  [31:0] bits;
      wire        gated_clk;
      wire        pick_here    = pick & (group == word);
      wire        release_here = release_valid & (release_cell[9:5] == word);
      wire [31:0] pick_mask    = pick_here ? (32'd1 << bit_index) : 32'd0;
      wire [31:0] release_mask = release_here ? (32'd1 << release_cell[4:0]) : 32'd0;

      qm_clock_gate u_gate (
        .clk       (clk),
        .enable    (pick_here | release_here),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        if (reset) begin
          bits <= 32'hffff_ffff;
        end else begin
          bits <= (bits & ~pick_mask) | release_mask;
        end
      end

      assign free_bits[word*32 +: 32] = bits;
      assign group_nonempty[word]     = |bits;
    end
  endgenerate

  // ==========================================================================
  // Search stage 1: lowest non-empty group
  // ==========================================================================

  reg [4:0] first_group;
  integer   g;

  always @(*) begin
    first_group = 5'd0;
    for (g = 31; g >= 0; g = g - 1) begin
      if (group_nonempty[g]) begin
        first_group = g[4:0];
      end
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      group_valid <= 1'b0;
      group       <= 5'd0;
    end else begin
      group_valid <= |group_nonempty;
      group       <= first_group;
    end
  end

  // ==========================================================================
  // Search stage 2: lowest free cell of the group in the live bitmap
  // ==========================================================================

  reg [4:0] first_bit;
  integer   b;

  always @(*) begin
    first_bit = 5'd0;
    for (b = 31; b >= 0; b = b - 1) begin
      if (group_bits[b]) begin
        first_bit = b[4:0];
      end
    end
  end

  assign bit_index = first_bit;

  // ==========================================================================
  // Candidate queue and free count
  // ==========================================================================

  always @(posedge clk) begin
    if (reset) begin
      candidate_count <= 2'd0;
      candidate[0]    <= 10'd0;
      candidate[1]    <= 10'd0;
    end else begin
      if (pop) begin
        candidate[0] <= (candidate_count == 2'd2) ? candidate[1] : picked_cell;
      end else if (pick & (candidate_count == 2'd0)) begin
        candidate[0] <= picked_cell;
      end
      if (pick & ((candidate_count == 2'd1 & ~pop) | (candidate_count == 2'd2 & pop))) begin
        candidate[1] <= picked_cell;
      end
      candidate_count <= candidate_count + {1'b0, pick} - {1'b0, pop};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      free_count <= 11'd1024;
    end else begin
      free_count <= free_count + {10'd0, release_valid} - {10'd0, pop};
    end
  end

  assign next_cell  = candidate[0];
  assign cell_valid = candidate_count != 2'd0;

  // Invariants
  always @(posedge clk) begin
    if (~reset) begin
      assert (~allocate | (candidate_count != 2'd0));
      assert (free_count <= 11'd1024);
    end
  end

endmodule
