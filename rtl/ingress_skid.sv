// Host stream pin register

module ingress_skid #(
  parameter int WIDTH = 128
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             allow,

  // Host side
  input  logic             pin_valid,
  output logic             pin_ready,
  input  logic [WIDTH-1:0] pin_data,
  output logic             pin_taken,
  output logic             skid_empty,

  // Unit side
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             sampled_valid;
  logic             sampled_ready;
  logic [WIDTH-1:0] sampled_data;
  logic             sample_clock;
  logic [WIDTH-1:0] skid_data [2];
  logic [1:0]       skid_clock;
  logic [1:0]       skid_count;
  logic [1:0]       skid_count_next;
  logic             skid_read;
  logic             skid_write;
  logic             skid_push;
  logic             skid_pop;
  logic             out_take;

  // Sample the pins
  clock_gate u_sample_gate (
    .clk       (clk),
    .enable    (pin_ready),
    .scan_en   (scan_en),
    .gated_clk (sample_clock)
  );

  always_ff @(posedge sample_clock) begin
    sampled_data <= pin_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_valid <= 1'b0;
      sampled_ready <= 1'b0;
    end else begin
      sampled_valid <= pin_valid;
      sampled_ready <= pin_ready;
    end
  end

  assign pin_taken = sampled_valid & sampled_ready;
  assign skid_empty = (skid_count == 2'd0);

  // Offer the oldest entry
  assign out_valid = pin_taken | (skid_count != 2'd0);
  assign out_data = (skid_count != 2'd0) ? skid_data[skid_read] : sampled_data;
  assign out_take = out_valid & out_ready;

  // Park a sample that is not taken at once
  assign skid_push = pin_taken & ((skid_count != 2'd0) | !out_ready);
  assign skid_pop = out_take & (skid_count != 2'd0);
  assign skid_count_next = skid_count + {1'b0, skid_push} - {1'b0, skid_pop};

  for (genvar slot = 0; slot < 2; slot++) begin : g_skid
    clock_gate u_skid_gate (
      .clk       (clk),
      .enable    (skid_push && skid_write == slot[0]),
      .scan_en   (scan_en),
      .gated_clk (skid_clock[slot])
    );

    logic [WIDTH-1:0] slot_data;

    always_ff @(posedge skid_clock[slot]) begin
      slot_data <= sampled_data;
    end

    assign skid_data[slot] = slot_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= 2'd0;
      skid_read <= 1'b0;
      skid_write <= 1'b0;
    end else begin
      skid_count <= skid_count_next;
      if (skid_push) begin
        skid_write <= !skid_write;
      end
      if (skid_pop) begin
        skid_read <= !skid_read;
      end
    end
  end

  // Raise ready only while the skid has room for the sample in flight and one
  // more, because a sample taken in this cycle is seen only in the next one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_ready <= 1'b0;
    end else begin
      pin_ready <= allow && ({1'b0, skid_count_next} + {2'b00, pin_ready} <= 3'd1);
    end
  end

  // Check the skid never overflows
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(skid_count == 2'd2 && skid_push && !skid_pop));
    end
  end

endmodule
