// Ordering table

module order_table
  import rfe_pkg::*;
#(
  parameter int CONTEXTS = 256,
  localparam int CTX_BITS = $clog2(CONTEXTS)
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Lookup, taken in the cycle before C0; lookup_new loads a new key
  input  logic                  lookup_valid,
  input  logic                  lookup_new,
  input  logic [6:0]            lookup_volume,
  input  logic [BLOCK_BITS-1:0] lookup_block,

  // Compare result in C2
  output logic                  match,
  output logic                  full,
  output logic [10:0]           location,

  // Insert at the place chosen in C2, written in C3
  input  logic                  insert_valid,
  input  logic [CTX_BITS-1:0]   insert_context,

  // Retire clear, taken in C0 and written in C1
  input  logic                  clear_valid,
  input  logic [10:0]           clear_location,

  // Initialisation sweep
  input  logic                  sweep_valid,
  input  logic [7:0]            sweep_index,

  // MBIST group u_mbist_order
  input  logic                  bist_sel,
  input  logic                  bist_ce,
  input  logic                  bist_we,
  input  logic [7:0]            bist_addr,
  input  logic                  bist_data,
  output logic [31:0]           bist_rdata_0,
  output logic [31:0]           bist_rdata_1,
  output logic [31:0]           bist_rdata_2,
  output logic [31:0]           bist_rdata_3
);

  localparam int WAYS = 4;
  localparam int KEY_BITS = 7 + BLOCK_BITS;
  localparam int PARTIAL_TAG_BITS = 23;
  localparam int SLOT_BITS = $clog2(OVERFLOW_ENTRIES);

  // Location fields: [10] overflow, [9:8] way, [7:0] index or overflow slot
  localparam int LOCATION_OVERFLOW_BIT = 10;
  localparam int LOCATION_WAY_LSB = 8;

  logic [KEY_BITS-1:0]     new_key;
  logic                    key_clock;
  logic [KEY_BITS-1:0]     key;
  logic [PARTIAL_TAG_BITS-1:0]     tag;
  logic [7:0]              key_index [WAYS];

  logic [WAYS-1:0]         macro_ce;
  logic [WAYS-1:0]         macro_we;
  logic [7:0]              macro_addr [WAYS];
  logic [31:0]             macro_wdata;
  logic [31:0]             entry [WAYS];

  logic [WAYS-1:0]         way_taken;
  logic [WAYS-1:0]         way_hit;
  logic                    way_free;
  logic [1:0]              free_way;

  logic [OVERFLOW_ENTRIES-1:0] spill_valid;
  logic [KEY_BITS-1:0]     spill_key [OVERFLOW_ENTRIES];
  logic                    spill_hit;
  logic                    spill_full;
  logic [SLOT_BITS-1:0]    spill_slot;

  logic                    insert_way;
  logic                    insert_spill;
  logic                    clear_way;
  logic                    clear_spill;

  // Way index: XOR of the seven key bytes, byte i turned left by i * (2 * way + 1)
  function automatic logic [7:0] way_hash(input int way, input logic [KEY_BITS-1:0] value);
    logic [55:0] padded;
    logic [7:0]  folded;
    logic [7:0]  part;
    int          turn;
    padded = 56'(value);
    folded = '0;
    for (int chunk = 0; chunk < 7; chunk++) begin
      part = padded[8 * chunk +: 8];
      turn = (chunk * (2 * way + 1)) % 8;
      folded = folded ^ ((part << turn) | (part >> ((8 - turn) % 8)));
    end
    return folded;
  endfunction

  // Partial tag: the key folded to 23 bits
  function automatic logic [PARTIAL_TAG_BITS-1:0] tag_hash(input logic [KEY_BITS-1:0] value);
    return value[22:0] ^ value[45:23] ^ PARTIAL_TAG_BITS'(value[KEY_BITS-1:46]);
  endfunction

  // Hash a new key as it enters the head, keep it for repeated lookups
  assign new_key = {lookup_volume, lookup_block};

  clock_gate u_key_gate (
    .clk       (clk),
    .enable    (lookup_valid && lookup_new),
    .scan_en   (scan_en),
    .gated_clk (key_clock)
  );

  always_ff @(posedge key_clock) begin
    key <= new_key;
    tag <= tag_hash(new_key);
    for (int way = 0; way < WAYS; way++) begin
      key_index[way] <= way_hash(way, new_key);
    end
  end

  // Compare the C0 read data with the key in C2
  always_comb begin
    for (int way = 0; way < WAYS; way++) begin
      way_taken[way] = entry[way][31];
      way_hit[way] = entry[way][31] && (entry[way][30:8] == tag);
    end
    way_free = way_taken != '1;
    free_way = '0;
    for (int way = WAYS - 1; way >= 0; way--) begin
      if (!way_taken[way]) begin
        free_way = 2'(way);
      end
    end
  end

  assign match = (way_hit != '0) || spill_hit;
  assign full = !way_free && spill_full;

  always_comb begin
    location = '0;
    if (way_free) begin
      location[LOCATION_WAY_LSB +: 2] = free_way;
      location[7:0] = key_index[free_way];
    end else begin
      location[LOCATION_OVERFLOW_BIT] = 1'b1;
      location[SLOT_BITS-1:0] = spill_slot;
    end
  end

  // Compare the overflow store one cycle ahead. Inserts land only at the end
  // of C2 and clears at the end of C0, so the store seen in C1 is the store at
  // the start of C2.
  always_ff @(posedge clk) begin
    logic [OVERFLOW_ENTRIES-1:0] hits;
    for (int slot = 0; slot < OVERFLOW_ENTRIES; slot++) begin
      hits[slot] = spill_valid[slot] && (spill_key[slot] == key);
    end
    spill_hit <= hits != '0;
    spill_full <= spill_valid == '1;
    spill_slot <= '0;
    for (int slot = OVERFLOW_ENTRIES - 1; slot >= 0; slot--) begin
      if (!spill_valid[slot]) begin
        spill_slot <= SLOT_BITS'(slot);
      end
    end
  end

  // Decode inserts and clears
  assign insert_way = insert_valid && way_free;
  assign insert_spill = insert_valid && !way_free;
  assign clear_way = clear_valid && !clear_location[LOCATION_OVERFLOW_BIT];
  assign clear_spill = clear_valid && clear_location[LOCATION_OVERFLOW_BIT];

  // Hold the overflow store
  always_ff @(posedge clk) begin
    if (reset) begin
      spill_valid <= '0;
    end else begin
      for (int slot = 0; slot < OVERFLOW_ENTRIES; slot++) begin
        if (insert_spill && spill_slot == SLOT_BITS'(slot)) begin
          spill_valid[slot] <= 1'b1;
        end else if (clear_spill && clear_location[SLOT_BITS-1:0] == SLOT_BITS'(slot)) begin
          spill_valid[slot] <= 1'b0;
        end
      end
    end
  end

  // The free slot named for the next insert copies the key every cycle until
  // the insert makes it valid.
  for (genvar slot = 0; slot < OVERFLOW_ENTRIES; slot++) begin : g_spill
    logic                spill_clock;
    logic [KEY_BITS-1:0] stored;

    clock_gate u_spill_gate (
      .clk       (clk),
      .enable    (!spill_valid[slot] && spill_slot == SLOT_BITS'(slot)),
      .scan_en   (scan_en),
      .gated_clk (spill_clock)
    );

    always_ff @(posedge spill_clock) begin
      stored <= key;
    end

    assign spill_key[slot] = stored;
  end

  // Register the way macro inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_ce <= '0;
      macro_we <= '0;
    end else begin
      for (int way = 0; way < WAYS; way++) begin
        macro_ce[way] <= sweep_valid || lookup_valid
                         || (insert_way && free_way == 2'(way))
                         || (clear_way && clear_location[LOCATION_WAY_LSB +: 2] == 2'(way));
        macro_we[way] <= sweep_valid
                         || (insert_way && free_way == 2'(way))
                         || (clear_way && clear_location[LOCATION_WAY_LSB +: 2] == 2'(way));
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int way = 0; way < WAYS; way++) begin
      if (sweep_valid) begin
        macro_addr[way] <= sweep_index;
      end else if (clear_way && clear_location[LOCATION_WAY_LSB +: 2] == 2'(way)) begin
        macro_addr[way] <= clear_location[7:0];
      end else if (lookup_valid && lookup_new) begin
        macro_addr[way] <= way_hash(way, new_key);
      end else begin
        macro_addr[way] <= key_index[way];
      end
    end
    macro_wdata <= insert_way ? {1'b1, tag, 8'(insert_context)} : '0;
  end

  // Way macros
  sram_256x32 u_way0 (
    .clk       (clk),
    .ce        (macro_ce[0]),
    .we        (macro_we[0]),
    .addr      (macro_addr[0]),
    .wdata     (macro_wdata),
    .rdata     (entry[0]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  sram_256x32 u_way1 (
    .clk       (clk),
    .ce        (macro_ce[1]),
    .we        (macro_we[1]),
    .addr      (macro_addr[1]),
    .wdata     (macro_wdata),
    .rdata     (entry[1]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  sram_256x32 u_way2 (
    .clk       (clk),
    .ce        (macro_ce[2]),
    .we        (macro_we[2]),
    .addr      (macro_addr[2]),
    .wdata     (macro_wdata),
    .rdata     (entry[2]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  sram_256x32 u_way3 (
    .clk       (clk),
    .ce        (macro_ce[3]),
    .we        (macro_we[3]),
    .addr      (macro_addr[3]),
    .wdata     (macro_wdata),
    .rdata     (entry[3]),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr),
    .bist_data (bist_data)
  );

  assign bist_rdata_0 = entry[0];
  assign bist_rdata_1 = entry[1];
  assign bist_rdata_2 = entry[2];
  assign bist_rdata_3 = entry[3];

  // Hazards the pipeline must rule out
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(insert_valid && (match || full)));
      assert (!(clear_spill && !spill_valid[clear_location[SLOT_BITS-1:0]]));
      assert (!(sweep_valid && (lookup_valid || insert_valid || clear_valid)));
      assert (!(lookup_valid && (insert_valid || clear_valid)));
      assert (!(insert_valid && clear_valid));
    end
  end

endmodule
