// Write context table and free list

module context_table #(
  parameter int CONTEXTS = 256,
  localparam int CTX_BITS = $clog2(CONTEXTS),
  localparam int GEN_BITS = rfe_pkg::GEN_BITS
) (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,

  // Free list fill during the initialisation sweep
  input  logic                fill_valid,
  input  logic [CTX_BITS-1:0] fill_context,

  // Freed contexts from the ack collector
  input  logic                free_valid,
  input  logic [CTX_BITS-1:0] free_context,
  input  logic [GEN_BITS-1:0] free_generation,

  // Allocation: take the free list head and write its word in the next cycle
  output logic                free_head_valid,
  output logic [CTX_BITS-1:0] free_head_context,
  output logic [GEN_BITS-1:0] free_head_generation,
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

  localparam int ENTRY_BITS = GEN_BITS + CTX_BITS;

  logic                  macro_ce;
  logic                  macro_we;
  logic [7:0]            macro_addr;
  logic [127:0]          macro_wdata;
  logic [63:0]           rdata_lo;
  logic [63:0]           rdata_hi;
  logic                  ack_take;
  logic                  grant_delayed;

  logic [ENTRY_BITS-1:0] free_entries [CONTEXTS];
  logic [CTX_BITS-1:0]   write_pointer;
  logic [CTX_BITS-1:0]   read_pointer;
  logic [CTX_BITS:0]     stored_count;
  logic                  push_valid;
  logic [ENTRY_BITS-1:0] push_entry;
  logic                  refill;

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

  // Push a filled or freed context
  assign push_valid = fill_valid || free_valid;
  assign push_entry = fill_valid ? {GEN_BITS'(0), fill_context} : {free_generation, free_context};

  // Each entry has its own clock gate, which replaces a hold multiplexer on
  // every stored bit.
  for (genvar index = 0; index < CONTEXTS; index++) begin : g_free_entry
    logic                  entry_clock;
    logic [ENTRY_BITS-1:0] stored;

    clock_gate u_entry_gate (
      .clk       (clk),
      .enable    (push_valid && write_pointer == CTX_BITS'(index)),
      .scan_en   (scan_en),
      .gated_clk (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= push_entry;
    end

    assign free_entries[index] = stored;
  end

  // Move the oldest stored entry into the head register
  assign refill = (!free_head_valid || take_valid) && (stored_count != '0);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored_count <= '0;
      free_head_valid <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= (write_pointer == CTX_BITS'(CONTEXTS - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (refill) begin
        read_pointer <= (read_pointer == CTX_BITS'(CONTEXTS - 1)) ? '0 : read_pointer + 1'b1;
      end
      stored_count <= stored_count + (CTX_BITS + 1)'(push_valid) - (CTX_BITS + 1)'(refill);
      if (refill) begin
        free_head_valid <= 1'b1;
      end else if (take_valid) begin
        free_head_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      {free_head_generation, free_head_context} <= free_entries[read_pointer];
    end
  end

  // Hazards the pipeline must rule out
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(take_valid && !free_head_valid));
      assert (!(take_valid && retire_read_valid));
      assert (!(push_valid && stored_count == (CTX_BITS + 1)'(CONTEXTS)));
    end
  end

endmodule
