// Ack collector

module ack_collector
  import rfe_pkg::*;
#(
  parameter  int CONTEXTS = 256,
  localparam int CTX_BITS = $clog2(CONTEXTS)
) (
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          operational,

  // Ack streams at the pins, index 0 local, 1 remote0, 2 remote1.
  // ack_ready is a register that follows operational by one cycle.
  input  logic [PORTS-1:0]              ack_valid,
  output logic [PORTS-1:0]              ack_ready,
  input  logic [PORTS-1:0][ACK_BITS-1:0] ack_data,

  // Port state from port_control, requests back to it
  input  logic [PORTS-1:0]              port_up,
  input  logic [PORTS-1:0]              fence,
  input  logic                          timeout_tick,
  output logic [PORTS-1:0]              timeout_fence_req,
  output logic [PORTS-1:0]              error_fence_req,
  output logic [PORTS-1:0]              dropped_ack,

  // Allocation from the descriptor pipeline at C3
  input  logic                          alloc_valid,
  input  logic [CTX_BITS-1:0]           alloc_context,
  input  logic [GEN_BITS-1:0]           alloc_generation,
  input  logic [PORTS-1:0]              alloc_mask,
  input  logic [PORTS-1:0]              alloc_failed,
  input  logic [1:0]                    alloc_quorum,

  // Last beat of a tracked write buffered or dropped, from the fan-out
  input  logic                          beats_done_valid,
  input  logic [CTX_BITS-1:0]           beats_done_context,

  // Retire of the ordering entry, held until retire_ready
  output logic                          retire_valid,
  input  logic                          retire_ready,
  output logic [CTX_BITS-1:0]           retire_context,
  input  logic                          retire_done_valid,
  input  logic [CTX_BITS-1:0]           retire_done_context,

  // Freed context to the free list, generation already incremented, and
  // whether the free list head may be allocated again
  output logic                          free_valid,
  output logic [CTX_BITS-1:0]           free_context,
  output logic [GEN_BITS-1:0]           free_generation,
  input  logic [CTX_BITS-1:0]           head_context,
  output logic                          head_cooled,

  // Write completions to the completion unit, held until write_cpl_ready
  output logic                          write_cpl_valid,
  input  logic                          write_cpl_ready,
  output logic [CTX_BITS-1:0]           write_cpl_context,
  output logic [11:0]                   write_cpl_status,
  output logic [PORTS-1:0]              write_cpl_success,
  output logic [PORTS-1:0]              write_cpl_failed,
  input  logic                          cpl_accepted_valid,
  input  logic [CTX_BITS-1:0]           cpl_accepted_context
);

  // A context waits CONTEXTS slots of 4 cycles from one allocation to the next
  localparam int STAMP_BITS = CTX_BITS + 1;
  localparam logic [STAMP_BITS-1:0] COOL_SLOTS = STAMP_BITS'(CONTEXTS);

  // Replica states
  localparam logic [1:0] REPLICA_NONE = 2'b00;
  localparam logic [1:0] REPLICA_WAIT = 2'b01;
  localparam logic [1:0] REPLICA_FAILED = 2'b10;
  localparam logic [1:0] REPLICA_SUCCESS = 2'b11;

  // Completion and retire states
  localparam logic [1:0] STEP_NONE = 2'b00;
  localparam logic [1:0] STEP_DUE = 2'b01;
  localparam logic [1:0] STEP_ASKED = 2'b10;
  localparam logic [1:0] STEP_DONE = 2'b11;

  // Per-context state
  logic [CONTEXTS-1:0]  outstanding;
  logic [GEN_BITS-1:0]  generation [CONTEXTS];
  logic [1:0]           quorum [CONTEXTS];
  logic [1:0]           replica [CONTEXTS][PORTS];
  logic [1:0]           cpl_step [CONTEXTS];
  logic [1:0]           retire_step [CONTEXTS];
  logic [CONTEXTS-1:0]  armed;
  logic [3:0]           stamp [CONTEXTS];

  // Per-context conditions
  logic [PORTS-1:0]     waiting [CONTEXTS];
  logic [CONTEXTS-1:0]  quorum_met;
  logic [CONTEXTS-1:0]  decided;
  logic [CONTEXTS-1:0]  need_cpl;
  logic [CONTEXTS-1:0]  need_retire;
  logic [CONTEXTS-1:0]  need_free;

  // Ack pipeline
  logic [PORTS-1:0]     pin_valid;
  logic [PORTS-1:0]     pin_ready;
  logic [23:0]          pin_data [PORTS];
  logic [CTX_BITS-1:0]  read_index [PORTS];
  logic [PORTS-1:0]     read_match;
  logic [PORTS-1:0]     check_valid;
  logic [PORTS-1:0]     check_match;
  logic [PORTS-1:0]     check_error;
  logic [CTX_BITS-1:0]  check_index [PORTS];
  logic [PORTS-1:0]     accept;

  // Allocation
  logic [PORTS-1:0]     alloc_live;
  logic [1:0]           alloc_replica [PORTS];

  // Picks
  logic                 cpl_any;
  logic [CONTEXTS-1:0]  cpl_grant;
  logic [CTX_BITS-1:0]  cpl_index;
  logic [CONTEXTS-1:0]  cpl_after;
  logic [CONTEXTS-1:0]  cpl_older;
  logic                 cpl_older_any;
  logic [CONTEXTS-1:0]  cpl_older_grant;
  logic [CTX_BITS-1:0]  cpl_older_index;
  logic [CONTEXTS-1:0]  cpl_first_grant;
  logic [CTX_BITS-1:0]  cpl_first_index;
  logic                 cpl_pick;
  logic                 cpl_stage_valid;
  logic [CTX_BITS-1:0]  cpl_stage_index;
  logic                 cpl_out_free;
  logic                 retire_any;
  logic [CONTEXTS-1:0]  retire_grant;
  logic [CTX_BITS-1:0]  retire_index;
  logic                 retire_pick;
  logic                 free_any;
  logic [CONTEXTS-1:0]  free_grant;
  logic [CTX_BITS-1:0]  free_index;
  logic                 free_stage_valid;
  logic [CTX_BITS-1:0]  free_stage_index;

  // Reuse spacing
  logic [STAMP_BITS+1:0] cycle_count;
  logic [STAMP_BITS-1:0] slot_count;
  logic [STAMP_BITS-1:0] alloc_stamp [CONTEXTS];
  logic [CONTEXTS-1:0]   cooled;
  logic [STAMP_BITS-1:0] cool_stamp;
  logic [CTX_BITS-1:0]   cool_index;
  logic                  cool_fresh;

  // Timer
  logic [3:0]           tick_count;
  logic [CTX_BITS-1:0]  scan_index;
  logic                 scan_armed;
  logic [3:0]           scan_stamp;
  logic [PORTS-1:0]     scan_waiting;
  logic                 scan_aged;
  logic [CTX_BITS-1:0]  scan_stage_index;
  logic [CTX_BITS-1:0]  timeout_index;
  logic [PORTS-1:0]     timeout_request;

  // Evaluate every context
  // waiting is gated by outstanding because replica states are not reset.
  always_comb begin
    for (int i = 0; i < CONTEXTS; i++) begin
      logic [1:0] successes;
      logic [1:0] waits;
      successes = '0;
      waits = '0;
      for (int p = 0; p < PORTS; p++) begin
        waiting[i][p] = outstanding[i] && replica[i][p] == REPLICA_WAIT;
        successes = successes + 2'(replica[i][p] == REPLICA_SUCCESS);
        waits = waits + 2'(replica[i][p] == REPLICA_WAIT);
      end
      quorum_met[i] = quorum[i] != 2'd0 && successes >= quorum[i];
      decided[i] = quorum_met[i] || quorum[i] == 2'd0 || 3'(successes) + 3'(waits) < 3'(quorum[i]);
      need_cpl[i] = outstanding[i] && cpl_step[i] == STEP_DUE;
      need_retire[i] = outstanding[i] && retire_step[i] == STEP_DUE;
      need_free[i] = outstanding[i] && armed[i] && cpl_step[i] == STEP_DONE && retire_step[i] == STEP_DONE;
    end
  end

  // Register the ack pins
  // Bits [63:24] of an ack are ignored and are not registered.
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_ready <= '0;
      pin_ready <= '0;
      pin_valid <= '0;
    end else begin
      ack_ready <= {PORTS{operational}};
      pin_ready <= ack_ready;
      pin_valid <= ack_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      pin_data[p] <= ack_data[p][23:0];
    end
  end

  // Read the context of each ack
  // An accepted ack in the check stage to the same context on the same port
  // is not yet in the state, so a repeat of it is caught here.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [11:0]         tag_index;
      logic [GEN_BITS-1:0] tag_generation;
      logic                in_range;
      logic                repeat_ack;
      tag_index = pin_data[p][ACK_TAG_LSB +: 12];
      tag_generation = pin_data[p][ACK_TAG_LSB + 12 +: GEN_BITS];
      read_index[p] = tag_index[CTX_BITS-1:0];
      in_range = 32'(tag_index) < CONTEXTS;
      repeat_ack = accept[p] && check_index[p] == read_index[p];
      read_match[p] = in_range && !repeat_ack && waiting[read_index[p]][p] && generation[read_index[p]] == tag_generation;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_valid <= '0;
    end else begin
      check_valid <= pin_valid & pin_ready;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      check_match[p] <= read_match[p];
      check_error[p] <= pin_data[p][ACK_STATUS_LSB +: 8] != 8'd0;
      check_index[p] <= read_index[p];
    end
  end

  // Accept or drop
  // An ack in the cycle of its port's fence pulse is dropped, and the fence
  // marks the replica failed instead.
  assign accept = check_valid & check_match & port_up & ~fence;

  always_ff @(posedge clk) begin
    if (reset) begin
      dropped_ack <= '0;
      error_fence_req <= '0;
    end else begin
      dropped_ack <= check_valid & ~accept;
      error_fence_req <= accept & check_error;
    end
  end

  // Apply the fence to a new allocation
  // A port fenced in the allocation cycle counts as failed at issue, as in
  // every context issued before the fence. With no live port left, quorum 0
  // marks the write for an invalid namespace completion.
  always_comb begin
    alloc_live = alloc_mask & port_up & ~fence;
    for (int p = 0; p < PORTS; p++) begin
      if (alloc_live[p]) begin
        alloc_replica[p] = REPLICA_WAIT;
      end else if (alloc_mask[p] || alloc_failed[p]) begin
        alloc_replica[p] = REPLICA_FAILED;
      end else begin
        alloc_replica[p] = REPLICA_NONE;
      end
    end
  end

  // Update every context
  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      logic alloc_hit;
      logic beats_hit;
      logic retire_done_hit;
      logic accepted_hit;
      alloc_hit = alloc_valid && alloc_context == CTX_BITS'(i);
      beats_hit = beats_done_valid && beats_done_context == CTX_BITS'(i);
      retire_done_hit = retire_done_valid && retire_done_context == CTX_BITS'(i);
      accepted_hit = cpl_accepted_valid && cpl_accepted_context == CTX_BITS'(i);

      // Allocate
      if (alloc_hit) begin
        generation[i] <= alloc_generation;
        quorum[i] <= alloc_live == '0 ? 2'd0 : alloc_quorum;
      end

      // Record answers and fences
      for (int p = 0; p < PORTS; p++) begin
        if (alloc_hit) begin
          replica[i][p] <= alloc_replica[p];
        end else if (replica[i][p] == REPLICA_WAIT && fence[p]) begin
          replica[i][p] <= REPLICA_FAILED;
        end else if (accept[p] && check_index[p] == CTX_BITS'(i)) begin
          replica[i][p] <= check_error[p] ? REPLICA_FAILED : REPLICA_SUCCESS;
        end
      end

      // Arm the timer
      if (alloc_hit) begin
        armed[i] <= 1'b0;
      end else if (beats_hit) begin
        armed[i] <= 1'b1;
        stamp[i] <= tick_count;
      end

      // Step the completion
      if (alloc_hit) begin
        cpl_step[i] <= STEP_NONE;
      end else begin
        case (cpl_step[i])
          STEP_NONE: if (outstanding[i] && decided[i]) cpl_step[i] <= STEP_DUE;
          STEP_DUE: if (cpl_pick && cpl_grant[i]) cpl_step[i] <= STEP_ASKED;
          STEP_ASKED: if (accepted_hit) cpl_step[i] <= STEP_DONE;
          default: cpl_step[i] <= cpl_step[i];
        endcase
      end

      // Step the retire
      if (alloc_hit) begin
        retire_step[i] <= STEP_NONE;
      end else begin
        case (retire_step[i])
          STEP_NONE: if (outstanding[i] && waiting[i] == '0) retire_step[i] <= STEP_DUE;
          STEP_DUE: if (retire_pick && retire_grant[i]) retire_step[i] <= STEP_ASKED;
          STEP_ASKED: if (retire_done_hit) retire_step[i] <= STEP_DONE;
          default: retire_step[i] <= retire_step[i];
        endcase
      end

      // Hold or free
      if (reset) begin
        outstanding[i] <= 1'b0;
      end else if (alloc_hit) begin
        outstanding[i] <= 1'b1;
      end else if (free_grant[i]) begin
        outstanding[i] <= 1'b0;
      end
    end
  end

  // Pick a completion, oldest first: the first due context after the last
  // allocated one in index order, else the first due one. Contexts are
  // allocated in index order, so this serves them in order of allocation, and
  // no context waits behind later ones while a backlog drains.
  // A flag per context marks those after the last allocated one, so that the
  // pick does not decode a pointer.
  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (reset) begin
        cpl_after[i] <= 1'b1;
      end else if (alloc_valid) begin
        cpl_after[i] <= CTX_BITS'(i) > alloc_context;
      end
    end
  end

  assign cpl_older = need_cpl & cpl_after;

  ack_collector_pick #(.WIDTH(CONTEXTS)) u_cpl_older_pick (
    .request (cpl_older),
    .any     (cpl_older_any),
    .grant   (cpl_older_grant),
    .index   (cpl_older_index)
  );

  ack_collector_pick #(.WIDTH(CONTEXTS)) u_cpl_pick (
    .request (need_cpl),
    .any     (cpl_any),
    .grant   (cpl_first_grant),
    .index   (cpl_first_index)
  );

  assign cpl_grant = cpl_older_any ? cpl_older_grant : cpl_first_grant;
  assign cpl_index = cpl_older_any ? cpl_older_index : cpl_first_index;

  always_comb begin
    cpl_out_free = !write_cpl_valid || write_cpl_ready;
    cpl_pick = !cpl_stage_valid || cpl_out_free;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cpl_stage_valid <= 1'b0;
    end else if (cpl_pick) begin
      cpl_stage_valid <= cpl_any;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_pick) begin
      cpl_stage_index <= cpl_index;
    end
  end

  // Read the masks and status of the picked context
  // The masks are taken here, a cycle after the pick, and include any ack
  // accepted in between.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_cpl_valid <= 1'b0;
    end else if (cpl_out_free) begin
      write_cpl_valid <= cpl_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_out_free) begin
      write_cpl_context <= cpl_stage_index;
      for (int p = 0; p < PORTS; p++) begin
        write_cpl_success[p] <= replica[cpl_stage_index][p] == REPLICA_SUCCESS;
        write_cpl_failed[p] <= replica[cpl_stage_index][p] == REPLICA_FAILED;
      end
      if (quorum[cpl_stage_index] == 2'd0) begin
        write_cpl_status <= STATUS_INVALID_NAMESPACE;
      end else if (quorum_met[cpl_stage_index]) begin
        write_cpl_status <= STATUS_SUCCESS;
      end else begin
        write_cpl_status <= STATUS_WRITE_FAULT;
      end
    end
  end

  // Pick a retire
  ack_collector_pick #(.WIDTH(CONTEXTS)) u_retire_pick (
    .request (need_retire),
    .any     (retire_any),
    .grant   (retire_grant),
    .index   (retire_index)
  );

  assign retire_pick = !retire_valid || retire_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      retire_valid <= 1'b0;
    end else if (retire_pick) begin
      retire_valid <= retire_any;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_pick) begin
      retire_context <= retire_index;
    end
  end

  // Pick a context to free
  ack_collector_pick #(.WIDTH(CONTEXTS)) u_free_pick (
    .request (need_free),
    .any     (free_any),
    .grant   (free_grant),
    .index   (free_index)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      free_stage_valid <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      free_stage_valid <= free_any;
      free_valid <= free_stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    free_stage_index <= free_index;
    free_context <= free_stage_index;
    free_generation <= generation[free_stage_index] + GEN_BITS'(1);
  end

  // Stamp each allocation and mark a context cooled once the scan finds it
  // old enough
  // Allocations come only in C3 of a slot and the slot phase starts with
  // reset, so a stamp in slots is exact. It spans twice the longest age that
  // the scan can leave unmarked, so it cannot wrap before the mark is set.
  always_ff @(posedge clk) begin
    if (reset) begin
      cycle_count <= '0;
    end else begin
      cycle_count <= cycle_count + 1'b1;
    end
  end

  assign slot_count = cycle_count[STAMP_BITS+1:2];

  always_ff @(posedge clk) begin
    cool_stamp <= alloc_stamp[scan_index];
    cool_index <= scan_index;
    cool_fresh <= !(alloc_valid && alloc_context == scan_index);
  end

  // Each stamp has its own clock gate, which replaces a hold multiplexer on
  // every stored bit.
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_stamp
    logic                  stamp_clock;
    logic [STAMP_BITS-1:0] stored;

    clock_gate u_stamp_gate (
      .clk       (clk),
      .enable    (alloc_valid && alloc_context == CTX_BITS'(index)),
      .scan_en   (scan_en),
      .gated_clk (stamp_clock)
    );

    always_ff @(posedge stamp_clock) begin
      stored <= slot_count;
    end

    assign alloc_stamp[index] = stored;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < CONTEXTS; i++) begin
      if (reset) begin
        cooled[i] <= 1'b1;
      end else if (alloc_valid && alloc_context == CTX_BITS'(i)) begin
        cooled[i] <= 1'b0;
      end else if (cool_fresh && cool_index == CTX_BITS'(i) && slot_count - cool_stamp >= COOL_SLOTS) begin
        cooled[i] <= 1'b1;
      end
    end
  end

  assign head_cooled = cooled[head_context] || (slot_count - alloc_stamp[head_context] >= COOL_SLOTS);

  // Count ticks
  always_ff @(posedge clk) begin
    if (reset) begin
      tick_count <= '0;
    end else if (timeout_tick) begin
      tick_count <= tick_count + 4'd1;
    end
  end

  // Scan one context per cycle for a timeout
  always_ff @(posedge clk) begin
    if (reset || scan_index == CTX_BITS'(CONTEXTS - 1)) begin
      scan_index <= '0;
    end else begin
      scan_index <= scan_index + 1'b1;
    end
  end

  // An ack accepted while a context's request is on its way to the fence
  // still applies, so every stage drops the ports that such an ack answers.
  always_ff @(posedge clk) begin
    scan_armed <= armed[scan_index];
    scan_stamp <= stamp[scan_index];
    scan_stage_index <= scan_index;
    for (int p = 0; p < PORTS; p++) begin
      scan_waiting[p] <= waiting[scan_index][p] && !(accept[p] && check_index[p] == scan_index);
    end
  end

  // Fence the waiting replicas of an aged context
  // An age of 8 to 15 ticks sets bit 3 of the difference. The scan returns
  // to a context well within 8 ticks, so the 4-bit stamp cannot wrap unseen.
  always_comb begin
    scan_aged = 4'(tick_count - scan_stamp) >= 4'd8;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      timeout_request <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        timeout_request[p] <= scan_armed && scan_aged && scan_waiting[p]
                           && !(accept[p] && check_index[p] == scan_stage_index);
      end
    end
  end

  always_ff @(posedge clk) begin
    timeout_index <= scan_stage_index;
  end

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      timeout_fence_req[p] = timeout_request[p] && !(accept[p] && check_index[p] == timeout_index);
    end
  end

  // Check the allocation rule
  always_ff @(posedge clk) begin
    if (!reset && alloc_valid) begin
      assert (!outstanding[alloc_context]);
    end
  end

endmodule
