// Write context table and free contexts

module context_table #(
  parameter int CONTEXTS = 256,
  localparam int CTX_BITS = $clog2(CONTEXTS),
  localparam int GEN_BITS = rfe_pkg::GEN_BITS
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // Contexts filled during the initialisation sweep
  input  logic                fill_valid,
  input  logic [CTX_BITS-1:0] fill_context,

  // Freed contexts from the ack collector
  input  logic                free_valid,
  input  logic [CTX_BITS-1:0] free_context,
  input  logic [GEN_BITS-1:0] free_generation,

  // Allocation: take the head context and write its word in the next cycle.
  // The head is offered once the ack collector finds it cooled.
  output logic                free_head_valid,
  output logic [CTX_BITS-1:0] free_head_context,
  output logic [GEN_BITS-1:0] free_head_generation,
  input  logic                head_cooled,
  input  logic                take_valid,
  input  logic [127:0]        take_word,

  // Retire read, same timing as the ack collector's reads
  input  logic                retire_read_valid,
  input  logic [CTX_BITS-1:0] retire_read_context,

  // Context word reads for the ack collector
  input  logic                ctx_read_req,
  input  logic [CTX_BITS-1:0] ctx_read_context,
  output logic                ctx_read_grant,
  output logic                ctx_read_valid,
  output logic [127:0]        ctx_read_word,

  // MBIST group u_mbist_context
  input  logic                bist_sel,
  input  logic                bist_ce,
  input  logic                bist_we,
  input  logic [7:0]          bist_addr,
  input  logic                bist_data,
  output logic [63:0]         bist_rdata_0,
  output logic [63:0]         bist_rdata_1
);

  logic                  macro_ce;
  logic                  macro_we;
  logic [7:0]            macro_addr;
  logic [127:0]          macro_wdata;
  logic [63:0]           rdata_lo;
  logic [63:0]           rdata_hi;
  logic                  ack_take;
  logic                  grant_delayed;

  logic [CONTEXTS-1:0]   context_free;
  logic [GEN_BITS-1:0]   next_generation [CONTEXTS];
  logic [CONTEXTS-1:0]   after_last;
  logic                  later_any;
  logic [CTX_BITS-1:0]   later_index;
  logic                  first_any;
  logic [CTX_BITS-1:0]   first_index;
  logic                  push_valid;
  logic [CTX_BITS-1:0]   push_context;
  logic [GEN_BITS-1:0]   push_generation;
  logic [CTX_BITS-1:0]   pick;
  logic                  candidate_valid;
  logic [CTX_BITS-1:0]   candidate;
  logic                  refill;
  logic                  head_loaded;
  logic                  head_ready;

  // Pick the macro access for the next cycle
  assign ack_take = ctx_read_req && !ctx_read_grant && !take_valid && !retire_read_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
      ctx_read_grant <= 1'b0;
      grant_delayed <= 1'b0;
      ctx_read_valid <= 1'b0;
    end else begin
      macro_ce <= take_valid || retire_read_valid || ack_take;
      macro_we <= take_valid;
      ctx_read_grant <= ack_take;
      grant_delayed <= ctx_read_grant;
      ctx_read_valid <= grant_delayed;
    end
  end

  // Address and data are only sampled by the macro when macro_ce is set, so they load every cycle.
  always_ff @(posedge clk) begin
    if (take_valid) begin
      macro_addr <= 8'(free_head_context);
    end else if (retire_read_valid) begin
      macro_addr <= 8'(retire_read_context);
    end else begin
      macro_addr <= 8'(ctx_read_context);
    end
    macro_wdata <= take_word;
  end

  // Context word macros
  sram_256x64 u_context_lo (
    .clk       (clk),
    .ce        (macro_ce),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata[63:0]),
    .rdata     (rdata_lo),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  sram_256x64 u_context_hi (
    .clk       (clk),
    .ce        (macro_ce),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata[127:64]),
    .rdata     (rdata_hi),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  assign ctx_read_word = {rdata_hi, rdata_lo};
  assign bist_rdata_0 = rdata_lo;
  assign bist_rdata_1 = rdata_hi;

  // Return a filled or freed context
  assign push_valid = fill_valid || free_valid;
  assign push_context = fill_valid ? fill_context : free_context;
  assign push_generation = fill_valid ? GEN_BITS'(0) : free_generation;

  // Each stored generation has its own clock gate, which replaces a hold
  // multiplexer on every bit.
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_free_entry
    logic                entry_clock;
    logic [GEN_BITS-1:0] stored;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push_valid && push_context == CTX_BITS'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_generation;
    end

    assign next_generation[index] = stored;
  end

  // Take free contexts in index order from the last one taken, passing over
  // held ones. Contexts in steady use are then reused in the order of their
  // last allocation, so the reuse spacing of the ack collector costs no rate
  // while each context is free again within CONTEXTS slots of its allocation.
  // The ack collector's completions and the descriptor pipeline's retires are
  // served oldest first to keep frees that prompt.
  always_ff @(posedge clk) begin
    for (int index = 0; index < CONTEXTS; index++) begin
      if (reset) begin
        after_last[index] <= 1'b1;
      end else if (refill) begin
        after_last[index] <= CTX_BITS'(index) > candidate;
      end
    end
  end

  ack_collector_pick #(.WIDTH(CONTEXTS)) u_later_pick (
    .request (context_free & after_last),
    .any     (later_any),
    .grant   (),
    .index   (later_index)
  );

  ack_collector_pick #(.WIDTH(CONTEXTS)) u_first_pick (
    .request (context_free),
    .any     (first_any),
    .grant   (),
    .index   (first_index)
  );

  assign pick = later_any ? later_index : first_index;

  // Register the pick, and pick again after a refill, so that the search and
  // the generation read do not share a cycle. A context freed meanwhile ahead
  // of the candidate waits for the next round.
  always_ff @(posedge clk) begin
    if (reset) begin
      candidate_valid <= 1'b0;
    end else begin
      candidate_valid <= first_any && !refill;
    end
  end

  always_ff @(posedge clk) begin
    candidate <= pick;
  end

  assign refill = (!head_loaded || take_valid) && candidate_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      context_free <= '0;
      head_loaded <= 1'b0;
    end else begin
      for (int index = 0; index < CONTEXTS; index++) begin
        if (push_valid && push_context == CTX_BITS'(index)) begin
          context_free[index] <= 1'b1;
        end else if (refill && candidate == CTX_BITS'(index)) begin
          context_free[index] <= 1'b0;
        end
      end
      if (refill) begin
        head_loaded <= 1'b1;
      end else if (take_valid) begin
        head_loaded <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      free_head_context <= candidate;
      free_head_generation <= next_generation[candidate];
    end
  end

  // Offer the head a cycle after it is found cooled, so that the check of a
  // new head starts from its own register
  always_ff @(posedge clk) begin
    if (reset) begin
      head_ready <= 1'b0;
    end else begin
      head_ready <= head_loaded && !refill && !take_valid && head_cooled;
    end
  end

  assign free_head_valid = head_loaded && head_ready;

  // Hazards the pipeline must rule out
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(take_valid && !free_head_valid));
      assert (!(take_valid && retire_read_valid));
      assert (!(push_valid && context_free[push_context]));
    end
  end

endmodule
