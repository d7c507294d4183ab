// Port state, fences and registers

module port_control
  import rfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,

  // Fence requests, one bit per port, from ack_collector and the egress ports
  input  logic [PORTS-1:0]     timeout_fence_req,
  input  logic [PORTS-1:0]     error_fence_req,
  input  logic [PORTS-1:0]     blocked_fence_req,

  // Dropped ack pulses from ack_collector
  input  logic [PORTS-1:0]     dropped_ack,

  // Port state to every unit
  output logic [PORTS-1:0]     port_up,
  output logic [PORTS-1:0]     fence,
  output logic                 timeout_tick,

  // Register access from the descriptor pipeline. A write with
  // reg_write_valid in cycle t lands at the end of cycle t+1. reg_read_data
  // is a register: during cycle t+1 it holds register reg_index as it stood
  // in cycle t, and 0 for an index above REG_LAST.
  input  logic                 reg_write_valid,
  input  logic [6:0]           reg_index,
  input  logic [63:0]          reg_write_data,
  output logic [63:0]          reg_read_data
);

  logic [PORTS-1:0] fence_request;
  logic [PORTS-1:0] fence_next;
  logic [PORTS-1:0] bring_up;
  logic             write_port_status;
  logic             write_timeout_tick;
  logic [PORTS-1:0] write_dropped;
  logic [PORTS-1:0] write_fence_status;
  logic [19:0]      write_data;

  logic [19:0]      tick_period;
  logic [19:0]      tick_reload;
  logic [19:0]      tick_count;

  logic [15:0]      dropped_low [PORTS];
  logic [15:0]      dropped_high [PORTS];
  logic [PORTS-1:0] dropped_low_full;
  logic [PORTS-1:0] dropped_full;
  logic [15:0]      fence_count [PORTS];
  logic [2:0]       fence_cause [PORTS];

  logic [63:0]      read_value;

  // Decode register writes
  // The decode is registered, so the counter clears do not join the
  // increment paths in one cycle.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_port_status <= 1'b0;
      write_timeout_tick <= 1'b0;
      write_dropped <= '0;
      write_fence_status <= '0;
    end else begin
      write_port_status <= reg_write_valid && reg_index == REG_PORT_STATUS;
      write_timeout_tick <= reg_write_valid && reg_index == REG_TIMEOUT_TICK;
      for (int p = 0; p < PORTS; p++) begin
        write_dropped[p] <= reg_write_valid && reg_index == REG_DROPPED_ACKS_0 + 7'(p);
        write_fence_status[p] <= reg_write_valid && reg_index == REG_FENCE_STATUS_0 + 7'(p);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reg_write_valid) begin
      write_data <= reg_write_data[19:0];
    end
  end

  // Accept fence requests
  // A request is taken only while the port is up and no fence of it is in
  // progress, so every fence is one pulse and is counted once.
  always_comb begin
    fence_request = timeout_fence_req | error_fence_req | blocked_fence_req;
    fence_next = fence_request & port_up & ~fence;
    bring_up = write_port_status ? write_data[PORTS-1:0] : '0;
  end

  // Update port state
  // port_up falls in the cycle after the fence pulse. A bring-up in the cycle
  // of the pulse is lost, so software reads PORT_STATUS back.
  always_ff @(posedge clk) begin
    if (reset) begin
      fence <= '0;
      port_up <= '1;
    end else begin
      fence <= fence_next;
      port_up <= (port_up | bring_up) & ~fence;
    end
  end

  // Count fences and record the cause
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (reset || write_fence_status[p]) begin
        fence_count[p] <= '0;
        fence_cause[p] <= '0;
      end else if (fence_next[p]) begin
        if (fence_count[p] != '1) begin
          fence_count[p] <= fence_count[p] + 16'd1;
        end
        fence_cause[p] <= {error_fence_req[p], blocked_fence_req[p], timeout_fence_req[p]};
      end
    end
  end

  // Count dropped acks
  // Each count is kept as two 16-bit halves. Flags set one count early carry
  // into the upper half and stop the count at all ones, so no increment or
  // compare spans 32 bits.
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (reset || write_dropped[p]) begin
        dropped_low[p] <= '0;
        dropped_high[p] <= '0;
        dropped_low_full[p] <= 1'b0;
        dropped_full[p] <= 1'b0;
      end else if (dropped_ack[p] && !dropped_full[p]) begin
        dropped_low[p] <= dropped_low[p] + 16'd1;
        dropped_low_full[p] <= dropped_low[p] == 16'hfffe;
        if (dropped_low_full[p]) begin
          dropped_high[p] <= dropped_high[p] + 16'd1;
        end
        dropped_full[p] <= dropped_low[p] == 16'hfffe && dropped_high[p] == 16'hffff;
      end
    end
  end

  // Hold the tick period
  always_ff @(posedge clk) begin
    if (reset) begin
      tick_period <= TIMEOUT_TICK_RESET;
    end else if (write_timeout_tick) begin
      tick_period <= write_data;
    end
  end

  // Run the coarse timer
  // The count reloads only at the end of a tick, so a new period starts with
  // the next tick.
  always_comb begin
    tick_reload = tick_period < TIMEOUT_TICK_MIN ? TIMEOUT_TICK_MIN - 20'd1 : tick_period - 20'd1;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= TIMEOUT_TICK_RESET - 20'd1;
      timeout_tick <= 1'b0;
    end else if (tick_count == '0) begin
      tick_count <= tick_reload;
      timeout_tick <= 1'b1;
    end else begin
      tick_count <= tick_count - 20'd1;
      timeout_tick <= 1'b0;
    end
  end

  // Select the register to read
  always_comb begin
    read_value = '0;
    case (reg_index)
      REG_PORT_STATUS: read_value[PORTS-1:0] = port_up;
      REG_TIMEOUT_TICK: read_value[19:0] = tick_period;
      REG_DROPPED_ACKS_0: read_value[31:0] = {dropped_high[0], dropped_low[0]};
      REG_DROPPED_ACKS_0 + 7'd1: read_value[31:0] = {dropped_high[1], dropped_low[1]};
      REG_DROPPED_ACKS_0 + 7'd2: read_value[31:0] = {dropped_high[2], dropped_low[2]};
      REG_FENCE_STATUS_0: read_value[18:0] = {fence_cause[0], fence_count[0]};
      REG_FENCE_STATUS_0 + 7'd1: read_value[18:0] = {fence_cause[1], fence_count[1]};
      REG_FENCE_STATUS_0 + 7'd2: read_value[18:0] = {fence_cause[2], fence_count[2]};
      default: read_value = '0;
    endcase
  end

  // Register the read data
  always_ff @(posedge clk) begin
    reg_read_data <= read_value;
  end

endmodule
