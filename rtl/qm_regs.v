// ============================================================================
// qm_regs.v : core registers, counters, sweep and cell-time phase
// ============================================================================

module qm_regs #(
  parameter NUM_FLOWS = 256
) (
  input             clk,
  input             reset,
  input             core_req_valid,
  input             core_req_write,
  input      [15:0] core_req_address,
  input      [31:0] core_req_data,
  output reg        core_rsp_valid,
  output reg [3:0]  core_rsp_status,
  output reg [31:0] core_rsp_data,
  output reg        core_ready,
  output reg        phase,
  output            sweep_active,
  output     [7:0]  sweep_address,
  output reg [10:0] reserve_threshold,
  output reg [10:0] share,
  input      [10:0] free_count,
  input             drop_flow,
  input             drop_disabled,
  input             drop_full,
  input             drop_share,
  input             drop_nocredit,
  input             cut,
  input             cr_bad_flow,
  input             cr_disabled,
  input             cr_excess,
  input             cell_in,
  input             cell_out,
  output reg        flow_request,
  output reg [1:0]  flow_kind,
  output reg [7:0]  flow_index,
  output reg [6:0]  flow_limit,
  input             flow_done,
  input             flow_accept,
  input      [8:0]  flow_result,
  output reg        count_request,
  input             count_done,
  input      [10:0] count_value,
  input      [3:0]  slot_valid,
  input      [31:0] slot_flow,
  input      [10:0] flow_occupancy
);

  localparam [1:0]  KIND_LIMIT_READ  = 2'd0;
  localparam [1:0]  KIND_LIMIT_WRITE = 2'd1;
  localparam [1:0]  KIND_STATE_READ  = 2'd2;

  localparam [3:0]  STATUS_OK       = 4'd0;
  localparam [3:0]  STATUS_REJECTED = 4'd1;
  localparam [3:0]  STATUS_BAD      = 4'd2;

  localparam [9:0]  RESERVE_MAX   = 10'd880;
  localparam [9:0]  RESERVE_RESET = 10'd128;
  localparam [10:0] SHARE_MAX     = 11'd1024;

  // ==========================================================================
  // Initialization sweep and phase
  // ==========================================================================

  reg [8:0] sweep_count;

  always @(posedge clk) begin
    if (reset) begin
      sweep_count <= 9'd0;
      core_ready  <= 1'b0;
    end else if (~core_ready) begin
      sweep_count <= sweep_count + 9'd1;
      core_ready  <= sweep_count == 9'd257;
    end
  end

  assign sweep_active  = ~sweep_count[8] & ~core_ready;
  assign sweep_address = sweep_count[7:0];

  always @(posedge clk) begin
    if (reset) begin
      phase <= 1'b0;
    end else begin
      phase <= core_ready & ~phase;
    end
  end

  // ==========================================================================
  // Counters
  // ==========================================================================

  wire [10:0] events = {drop_share, cell_out, cell_in, cr_excess, cr_disabled, cr_bad_flow,
                        cut, drop_nocredit, drop_full, drop_disabled, drop_flow};
  reg  [31:0] counter [0:10];

  integer index;

  always @(posedge clk) begin
    for (index = 0; index < 11; index = index + 1) begin
      if (reset) begin
        counter[index] <= 32'd0;
      end else if (events[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // ==========================================================================
  // Request decode
  // ==========================================================================

  reg  [9:0] reserve;

  wire [3:0] area       = core_req_address[15:12];
  wire [7:0] flow       = core_req_address[7:0];
  wire       flow_area  = (area != 4'd0) & (area <= 4'd3) & (core_req_address[11:8] == 4'd0) &
                          ({1'b0, flow} < NUM_FLOWS);
  wire       counter_hit = (core_req_address[15:4] == 12'h001) & (core_req_address[3:0] <= 4'd10);
  wire [9:0] reserve_in  = (core_req_data[9:0] > RESERVE_MAX) ? RESERVE_MAX : core_req_data[9:0];
  wire [10:0] share_in   = (core_req_data[10:0] > SHARE_MAX) ? SHARE_MAX : core_req_data[10:0];

  reg  [31:0] plain_data;
  reg         plain_bad;

  always @(*) begin
    plain_data = 32'd0;
    plain_bad  = core_req_write;
    if (core_req_address == 16'h0000) begin
      plain_data = {16'h514d, 7'd0, NUM_FLOWS[8:0]};
    end else if (core_req_address == 16'h0001) begin
      plain_data = {5'd0, free_count, 15'd0, core_ready};
    end else if (core_req_address == 16'h0002) begin
      plain_data = {22'd0, core_req_write ? reserve_in : reserve};
      plain_bad  = 1'b0;
    end else if (core_req_address == 16'h0003) begin
      plain_data = {21'd0, core_req_write ? share_in : share};
      plain_bad  = 1'b0;
    end else if (counter_hit) begin
      plain_data = counter[core_req_address[3:0]];
    end else begin
      plain_bad  = 1'b1;
    end
  end

  // ==========================================================================
  // Request sequence
  // ==========================================================================

  localparam [2:0] STATE_IDLE  = 3'd0;
  localparam [2:0] STATE_FLOW  = 3'd1;
  localparam [2:0] STATE_COUNT = 3'd2;
  localparam [2:0] STATE_DRAIN = 3'd3;
  localparam [2:0] STATE_DONE  = 3'd4;

  reg [2:0]  state;
  reg [31:0] result;
  reg [3:0]  status;

  // A limit of 0 is answered once no cell of the flow is left in the egress
  reg        flow_in_egress;
  integer    slot;

  always @(*) begin
    flow_in_egress = 1'b0;
    for (slot = 0; slot < 4; slot = slot + 1) begin
      if (slot_valid[slot] & (slot_flow[slot*8 +: 8] == flow_index)) begin
        flow_in_egress = 1'b1;
      end
    end
  end

  wire start = core_ready & core_req_valid & (state == STATE_IDLE) & ~core_rsp_valid;

  always @(posedge clk) begin
    if (reset) begin
      state             <= STATE_IDLE;
      result            <= 32'd0;
      status            <= STATUS_OK;
      reserve           <= RESERVE_RESET;
      reserve_threshold <= 11'd144 + {1'b0, RESERVE_RESET};
      share             <= SHARE_MAX;
      flow_request      <= 1'b0;
      flow_kind         <= KIND_LIMIT_READ;
      flow_index        <= 8'd0;
      flow_limit        <= 7'd0;
      count_request     <= 1'b0;
      core_rsp_valid    <= 1'b0;
      core_rsp_status   <= STATUS_OK;
      core_rsp_data     <= 32'd0;
    end else begin
      core_rsp_valid <= 1'b0;
      reserve_threshold <= 11'd144 + {1'b0, reserve};

      case (state)
        STATE_IDLE: begin
          if (start) begin
            flow_index <= flow;
            flow_limit <= core_req_data[6:0];
            if (~flow_area & (area != 4'd0)) begin
              result <= 32'd0;
              status <= STATUS_BAD;
              state  <= STATE_DONE;
            end else if (area == 4'd0) begin
              result <= plain_bad ? 32'd0 : plain_data;
              status <= plain_bad ? STATUS_BAD : STATUS_OK;
              state  <= STATE_DONE;
              if (~plain_bad & core_req_write & (core_req_address == 16'h0002)) begin
                reserve <= reserve_in;
              end
              if (~plain_bad & core_req_write & (core_req_address == 16'h0003)) begin
                share <= share_in;
              end
            end else if (core_req_write & (area != 4'd1)) begin
              result <= 32'd0;
              status <= STATUS_BAD;
              state  <= STATE_DONE;
            end else if (area == 4'd3) begin
              count_request <= 1'b1;
              state         <= STATE_COUNT;
            end else begin
              flow_request <= 1'b1;
              flow_kind    <= (area == 4'd2) ? KIND_STATE_READ :
                              (core_req_write ? KIND_LIMIT_WRITE : KIND_LIMIT_READ);
              state        <= STATE_FLOW;
            end
          end
        end

        STATE_FLOW: begin
          if (flow_done) begin
            flow_request <= 1'b0;
            result       <= {23'd0, flow_result};
            // The queue read the occupancy at the ring op's S stage, and it
            // holds there until the next cycle B. Bit 8 comes from the same
            // value, so that it agrees with the count.
            if (flow_kind == KIND_STATE_READ) begin
              result[26:16] <= flow_occupancy;
              result[8]     <= flow_occupancy != 11'd0;
            end
            status       <= flow_accept ? STATUS_OK : STATUS_REJECTED;
            if ((flow_kind == KIND_LIMIT_WRITE) & flow_accept & (flow_limit == 7'd0)) begin
              state <= STATE_DRAIN;
            end else begin
              state <= STATE_DONE;
            end
          end
        end

        STATE_COUNT: begin
          if (count_done) begin
            count_request <= 1'b0;
            result        <= {21'd0, count_value};
            status        <= STATUS_OK;
            state         <= STATE_DONE;
          end
        end

        STATE_DRAIN: begin
          if (~flow_in_egress) begin
            state <= STATE_DONE;
          end
        end

        default: begin
          core_rsp_valid  <= 1'b1;
          core_rsp_status <= status;
          core_rsp_data   <= result;
          state           <= STATE_IDLE;
        end
      endcase
    end
  end

endmodule
