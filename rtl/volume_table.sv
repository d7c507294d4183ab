// Volume table

module volume_table (
  input  logic        clk,
  input  logic        reset,

  // Access, taken this cycle and applied to the macro in the next
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [6:0]  access_volume,
  input  logic [63:0] access_data,

  // Entry read two cycles after the macro access
  output logic [63:0] entry,

  // MBIST group u_mbist_context
  input  logic        bist_sel,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,
  output logic [63:0] bist_rdata_2
);

  logic        macro_ce;
  logic        macro_we;
  logic [6:0]  macro_addr;
  logic [63:0] macro_wdata;

  // Register the macro inputs
  always_ff @(posedge clk) begin
    if (reset) begin
      macro_ce <= 1'b0;
      macro_we <= 1'b0;
    end else begin
      macro_ce <= access_valid;
      macro_we <= access_valid && access_write;
    end
  end

  // Address and data only matter in a cycle with macro_ce, so they load every cycle
  always_ff @(posedge clk) begin
    macro_addr <= access_volume;
    macro_wdata <= access_data;
  end

  // The 128-word macro takes the low seven address bits of the shared group address.
  sram_128x64 u_volume (
    .clk       (clk),
    .ce        (macro_ce),
    .we        (macro_we),
    .addr      (macro_addr),
    .wdata     (macro_wdata),
    .rdata     (entry),
    .bist_sel  (bist_sel),
    .bist_ce   (bist_ce),
    .bist_we   (bist_we),
    .bist_addr (bist_addr[6:0]),
    .bist_data (bist_data)
  );

  assign bist_rdata_2 = entry;

  // Bit 7 of the group address only reaches the 256-word context macros
  logic unused_bist_addr;
  assign unused_bist_addr = bist_addr[7];

endmodule
