// ============================================================================
// qm_credit.v : per-flow credit counters, credit returns, lookups
// ============================================================================

module qm_credit #(
  parameter NUM_FLOWS = 256
) (
  input                      clk,
  input                      reset,
  input                      scan_en,
  input                      core_ready,
  input                      cr_valid,
  input      [7:0]           cr_flow,
  input      [2:0]           cr_count,
  input      [7:0]           lookup_flow,
  input                      service_valid,
  input      [7:0]           service_flow,
  input      [6:0]           service_limit,
  output                     service_exhausted,
  output     [6:0]           service_visible,
  input                      ring_set,
  input      [7:0]           ring_flow,
  input                      ring_enable,
  input      [3:0]           slot_valid,
  input      [31:0]          slot_flow,
  output     [NUM_FLOWS-1:0] flow_enabled,
  output     [NUM_FLOWS-1:0] flow_exhausted,
  output reg                 cr_bad_flow,
  output reg                 cr_disabled,
  output reg                 cr_excess
);

  // ==========================================================================
  // Per-flow banks: count of cells served and not returned, enable, exhausted
  // ==========================================================================

  wire [6:0] count [0:NUM_FLOWS-1];

  reg        apply_valid;
  reg  [7:0] apply_flow;
  reg  [2:0] apply_credits;
  wire       set_exhausted;
  wire [6:0] service_count;

  // New counts are formed once and written through each flow's clock gate.
  // During reset both are 0, because the gates are open then.
  wire       same_flow    = service_valid & apply_valid & (service_flow == apply_flow);
  reg  [6:0] apply_count;
  wire [6:0] return_value = reset ? 7'd0 : apply_count - {4'd0, apply_credits} + {6'd0, same_flow};
  wire [6:0] serve_value  = reset ? 7'd0 : (same_flow ? return_value : service_count + 7'd1);

  wire [255:0] service_select;

  qm_flow_select u_service_select (
    .valid  (service_valid),
    .flow   (service_flow),
    .select (service_select)
  );

  wire [255:0] return_select;

  qm_flow_select u_return_select (
    .valid  (apply_valid),
    .flow   (apply_flow),
    .select (return_select)
  );

  wire [255:0] ring_select;

  qm_flow_select u_ring_select (
    .valid  (ring_set),
    .flow   (ring_flow),
    .select (ring_select)
  );

  wire         credits_back   = apply_credits != 3'd0;

  genvar flow;
  generate
    for (flow = 0; flow < NUM_FLOWS; flow = flow + 1) begin : g_flow
      reg  [6:0] credits_out;
      reg        enabled;
      reg        exhausted;
      wire       gated_clk;

      qm_clock_gate u_gate (
        .clk       (clk),
        .enable    (service_select[flow] | return_select[flow]),
        .reset     (reset),
        .scan_en   (scan_en),
        .gated_clk (gated_clk)
      );

      always @(posedge gated_clk) begin
        credits_out <= service_select[flow] ? serve_value : return_value;
      end

      always @(posedge clk) begin
        if (reset) begin
          enabled   <= 1'b0;
          exhausted <= 1'b0;
        end else begin
          if (ring_select[flow]) begin
            enabled <= ring_enable;
          end
          if (ring_select[flow]) begin
            exhausted <= 1'b0;
          end else if (service_select[flow]) begin
            exhausted <= set_exhausted;
          end else if (return_select[flow] & credits_back) begin
            exhausted <= 1'b0;
          end
        end
      end

      assign count[flow]          = credits_out;
      assign flow_enabled[flow]   = enabled;
      assign flow_exhausted[flow] = exhausted;
    end
  endgenerate

  // ==========================================================================
  // Cells of a flow still on their way to the port
  // ==========================================================================

  function [2:0] in_egress;
    input [7:0]  match_flow;
    input [3:0]  valid;
    input [31:0] flows;
    integer      slot;
    begin
      in_egress = 3'd0;
      for (slot = 0; slot < 4; slot = slot + 1) begin
        if (valid[slot] & (flows[slot*8 +: 8] == match_flow)) begin
          in_egress = in_egress + 3'd1;
        end
      end
    end
  endfunction

  // ==========================================================================
  // Service lookup: count read in P, corrected in S
  // ==========================================================================

  reg  [6:0] lookup_count;
  reg        applied_valid;
  reg  [7:0] applied_flow;
  reg  [2:0] applied_credits;

  always @(posedge clk) begin
    if (reset) begin
      lookup_count <= 7'd0;
    end else begin
      lookup_count <= count[lookup_flow];
    end
  end

  // Returns applied at the end of P are missing from the lookup
  assign     service_count = lookup_count -
                             ((applied_valid & (applied_flow == service_flow)) ? {4'd0, applied_credits} : 7'd0);
  wire       return_now    = apply_valid & (apply_flow == service_flow) & (apply_credits != 3'd0);

  assign set_exhausted     = (service_count + 7'd1 == service_limit) & ~return_now;
  assign service_exhausted = set_exhausted;
  assign service_visible   = service_count - {4'd0, in_egress(service_flow, slot_valid, slot_flow)};

  // ==========================================================================
  // Credit return pipeline
  // ==========================================================================

  reg        boundary_valid;
  reg [7:0]  boundary_flow;
  reg [2:0]  boundary_count;

  always @(posedge clk) begin
    boundary_valid <= cr_valid;
    boundary_flow  <= cr_flow;
    boundary_count <= cr_count;
  end

  // Stage 1: count and egress occupancy of the flow
  wire       accepted = boundary_valid & core_ready;
  wire       in_range = {1'b0, boundary_flow} < NUM_FLOWS[8:0];

  reg        check_valid;
  reg [7:0]  check_flow;
  reg [2:0]  check_credits;
  reg [6:0]  check_base;
  reg [6:0]  check_count;
  reg        check_served;
  reg        check_disabled;

  always @(posedge clk) begin
    if (reset) begin
      check_valid    <= 1'b0;
      check_flow     <= 8'd0;
      check_credits  <= 3'd0;
      check_base     <= 7'd0;
      check_count    <= 7'd0;
      check_served   <= 1'b0;
      check_disabled <= 1'b0;
      cr_bad_flow    <= 1'b0;
    end else begin
      check_valid    <= accepted & in_range & (boundary_count != 3'd0);
      check_flow     <= boundary_flow;
      check_credits  <= boundary_count;
      check_base     <= count[boundary_flow] - {4'd0, in_egress(boundary_flow, slot_valid, slot_flow)};
      check_count    <= count[boundary_flow];
      check_served   <= service_valid & (service_flow == boundary_flow);
      check_disabled <= ~flow_enabled[boundary_flow];
      cr_bad_flow    <= accepted & ~in_range;
    end
  end

  // Stage 2: visible count less the two returns still ahead of the lookup
  wire [3:0] ahead_apply   = (apply_valid & (apply_flow == check_flow)) ? {1'b0, apply_credits} : 4'd0;
  wire [3:0] ahead_applied = (applied_valid & (applied_flow == check_flow)) ? {1'b0, applied_credits} : 4'd0;
  wire [6:0] visible       = check_base - {3'd0, ahead_apply} - {3'd0, ahead_applied};
  wire       excess        = {4'd0, check_credits} > visible;
  wire [2:0] lowered       = excess ? visible[2:0] : check_credits;

  // Count of the flow when the return is applied, carried from the stage 1
  // lookup: less the two returns ahead, plus services in stages 1 and 2.
  wire       served_now    = service_valid & (service_flow == check_flow);
  wire [6:0] carried       = check_count - {3'd0, ahead_apply} - {3'd0, ahead_applied} +
                             {6'd0, check_served} + {6'd0, served_now};

  always @(posedge clk) begin
    if (reset) begin
      apply_valid     <= 1'b0;
      apply_flow      <= 8'd0;
      apply_credits   <= 3'd0;
      apply_count     <= 7'd0;
      applied_valid   <= 1'b0;
      applied_flow    <= 8'd0;
      applied_credits <= 3'd0;
      cr_disabled     <= 1'b0;
      cr_excess       <= 1'b0;
    end else begin
      apply_valid     <= check_valid;
      apply_flow      <= check_flow;
      apply_credits   <= check_valid ? lowered : 3'd0;
      apply_count     <= carried;
      applied_valid   <= apply_valid;
      applied_flow    <= apply_flow;
      applied_credits <= apply_credits;
      cr_disabled     <= check_valid & check_disabled;
      cr_excess       <= check_valid & excess;
    end
  end

  // Invariants
  always @(posedge clk) begin
    if (~reset) begin
      assert (~apply_valid | (apply_count == count[apply_flow]));
    end
  end

endmodule
