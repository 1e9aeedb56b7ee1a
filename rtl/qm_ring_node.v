// ============================================================================
// qm_ring_node.v : register ring node and core clock crossing
// ============================================================================

module qm_ring_node (
  input             ring_clk,
  input             ring_reset,
  input             clk,
  input             core_reset,
  input             ring_in_valid,
  input      [63:0] ring_in_data,
  output reg        ring_out_valid,
  output reg [63:0] ring_out_data,
  output reg        core_req_valid,
  output reg        core_req_write,
  output reg [15:0] core_req_address,
  output reg [31:0] core_req_data,
  input             core_rsp_valid,
  input      [3:0]  core_rsp_status,
  input      [31:0] core_rsp_data
);

  localparam [1:0] KIND_RESPONSE  = 2'd2;
  localparam [3:0] STATUS_BUSY    = 4'd3;
  localparam [3:0] STATUS_ABORTED = 4'd4;

  // Ring-domain state
  reg        ring_in_valid_q;
  reg [63:0] ring_in_data_q;
  reg        reset_delayed;
  reg        pending;
  reg        answered;
  reg        ring_request;
  reg        request_write;
  reg [15:0] request_address;
  reg [31:0] request_data;
  reg [3:0]  response_status;
  reg [31:0] response_data;
  reg        response_tag;
  wire       acknowledge_sync;
  wire       core_reset_sync;

  // Core-domain state
  reg        acknowledge;
  reg        held_tag;
  reg [3:0]  held_status;
  reg [31:0] held_data;
  wire       request_sync;
  wire       ring_reset_sync;

  // ==========================================================================
  // Ring domain
  // ==========================================================================

  // Boundary flops
  always @(posedge ring_clk) begin
    ring_in_valid_q <= ring_in_valid;
    ring_in_data_q  <= ring_in_data;
    reset_delayed   <= ring_reset;
  end

  // Message decode
  // A message sampled in the last reset cycle is dropped through reset_delayed,
  // which keeps the pin-to-flop path free of the reset gate.
  wire       message_valid = ring_in_valid_q & ~reset_delayed;
  wire       hop_zero      = ~|ring_in_data_q[61:56];
  wire       addressed     = ~ring_in_data_q[63] & hop_zero;
  wire       decrement     = ~ring_in_data_q[63] & ~hop_zero;
  wire       take          = message_valid & addressed & ~pending;
  wire [5:0] next_hop      = ring_in_data_q[61:56] - {5'd0, decrement};

  // Answer return
  wire       answer_arrives = ring_request & (acknowledge_sync | core_reset_sync);
  wire       send           = answered & response_tag & ~message_valid;

  // Output messages
  // A request for this node that is not taken becomes a BUSY response in its
  // own slot. Requests carry kind 0 or 1 and status 0, so setting bits is
  // enough. A taken request leaves an empty slot, where these bits are unused.
  wire [63:0] forward_message = {ring_in_data_q[63] | addressed,
                                 ring_in_data_q[62] & ~addressed,
                                 next_hop,
                                 ring_in_data_q[55:52] | (STATUS_BUSY & {4{addressed}}),
                                 ring_in_data_q[51:0]};
  wire [63:0] response_message = {KIND_RESPONSE,
                                  6'd0,
                                  response_status,
                                  4'd0,
                                  request_address,
                                  response_data};

  // Output flops
  always @(posedge ring_clk) begin
    if (ring_reset)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= (message_valid & ~take) | send;
  end

  always @(posedge ring_clk) begin
    ring_out_data <= message_valid ? forward_message : response_message;
  end

  // Request state
  always @(posedge ring_clk) begin
    if (ring_reset) begin
      pending  <= 1'b0;
      answered <= 1'b0;
    end else begin
      pending  <= take | (pending & ~send);
      answered <= answer_arrives | (answered & message_valid);
    end
  end

  always @(posedge ring_clk) begin
    if (take) begin
      request_write   <= ring_in_data_q[62];
      request_address <= ring_in_data_q[47:32];
      request_data    <= ring_in_data_q[31:0];
    end
  end

  // Request line
  // Raised one cycle after the fields load, and only once the previous
  // acknowledge has fallen. A core reset drops it, which aborts the request.
  always @(posedge ring_clk) begin
    if (ring_reset | core_reset_sync)
      ring_request <= 1'b0;
    else
      ring_request <= pending & ~answered & ~acknowledge_sync;
  end

  // Answer capture
  // An answer whose tag is clear belongs to a request orphaned by a ring
  // reset. It completes the handshake but is dropped at the first free slot,
  // and the request line is raised again for the pending request. An abort
  // always carries a set tag, because the core may not have taken the request.
  always @(posedge ring_clk) begin
    if (answer_arrives) begin
      response_status <= core_reset_sync ? STATUS_ABORTED : held_status;
      response_data   <= held_data;
      response_tag    <= core_reset_sync | held_tag;
    end
  end

  qm_sync u_acknowledge_sync (
    .clk (ring_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  qm_sync u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_reset),
    .q   (core_reset_sync)
  );

  // ==========================================================================
  // Core domain
  // ==========================================================================

  qm_sync u_request_sync (
    .clk (clk),
    .d   (ring_request),
    .q   (request_sync)
  );

  qm_sync u_ring_reset_sync (
    .clk (clk),
    .d   (ring_reset),
    .q   (ring_reset_sync)
  );

  // Request capture
  // The ring side drops the request line within the core reset, which must
  // last at least five ring cycles, so an aborted request is never taken
  // again after the reset.
  wire capture = request_sync & ~core_req_valid & ~acknowledge;

  always @(posedge clk) begin
    if (core_reset)
      core_req_valid <= 1'b0;
    else
      core_req_valid <= capture | (core_req_valid & ~core_rsp_valid);
  end

  always @(posedge clk) begin
    if (capture) begin
      core_req_write   <= request_write;
      core_req_address <= request_address;
      core_req_data    <= request_data;
    end
  end

  // Request tag
  // Set for every request taken and cleared by the ring reset, so the answer
  // to a request that the ring reset orphaned carries a clear tag. The ring
  // reset drops the request line at once, so the request is taken, if at all,
  // while the clear is still seen.
  always @(posedge clk) begin
    if (ring_reset_sync)
      held_tag <= 1'b0;
    else if (capture)
      held_tag <= 1'b1;
  end

  // Answer hold
  always @(posedge clk) begin
    if (core_rsp_valid) begin
      held_status <= core_rsp_status;
      held_data   <= core_rsp_data;
    end
  end

  // Acknowledge line
  // Raised only while the request line is high. An answer to a request already
  // withdrawn would otherwise pulse it, and the ring side could sample the tag
  // set by the next request beside this answer's data. The core reset clears
  // it, so a request raised right after the reset never meets the acknowledge
  // of the request before it.
  always @(posedge clk) begin
    if (core_reset)
      acknowledge <= 1'b0;
    else
      acknowledge <= request_sync & (acknowledge | core_rsp_valid);
  end

endmodule
