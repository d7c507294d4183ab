// Host input streams

module ingress
  import rfe_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 operational,

  // Host descriptor stream
  input  logic                 host_desc_valid,
  output logic                 host_desc_ready,
  input  logic [DESC_BITS-1:0] host_desc_data,

  // Host payload stream
  input  logic                 host_pay_valid,
  output logic                 host_pay_ready,
  input  logic [BEAT_BITS-1:0] host_pay_data,

  // Writes issued to the fan-out
  input  logic                 issue_valid,
  input  logic [6:0]           issue_beats,

  // Descriptors to the descriptor pipeline
  output logic                 desc_valid,
  input  logic                 desc_ready,
  output logic [DESC_BITS-1:0] desc_data,

  // Beats to the fan-out, which tells the pins when the ports have room
  output logic                 pay_valid,
  input  logic                 pay_ready,
  output logic [BEAT_BITS-1:0] pay_data,
  output logic                 pay_pin_taken,
  output logic                 pay_skid_empty,
  input  logic                 pay_room
);

  localparam int OWED_BITS = 12;

  logic                 pay_taken;
  logic [OWED_BITS-1:0] owed_beats;
  logic [OWED_BITS-1:0] owed_beats_next;
  logic                 pay_allow;

  // Register the descriptor pins
  ingress_skid #(
    .WIDTH (DESC_BITS)
  ) u_desc_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .allow      (operational),
    .pin_valid  (host_desc_valid),
    .pin_ready  (host_desc_ready),
    .pin_data   (host_desc_data),
    .pin_taken  (),
    .skid_empty (),
    .out_valid  (desc_valid),
    .out_ready  (desc_ready),
    .out_data   (desc_data)
  );

  // Count beats claimed by issued writes and not yet taken
  assign owed_beats_next = owed_beats
                         + (issue_valid ? {{(OWED_BITS - 7){1'b0}}, issue_beats} : '0)
                         - {{(OWED_BITS - 1){1'b0}}, pay_taken};
  // Assume that the last ready cycle took a beat, because the pins are seen a
  // cycle late, to avoid taking a beat that no write has claimed.
  assign pay_allow = operational && pay_room && (owed_beats_next > {{(OWED_BITS - 1){1'b0}}, host_pay_ready});

  assign pay_pin_taken = pay_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      owed_beats <= '0;
    end else begin
      owed_beats <= owed_beats_next;
    end
  end

  // Register the payload pins
  ingress_skid #(
    .WIDTH (BEAT_BITS)
  ) u_pay_skid (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .allow      (pay_allow),
    .pin_valid  (host_pay_valid),
    .pin_ready  (host_pay_ready),
    .pin_data   (host_pay_data),
    .pin_taken  (pay_taken),
    .skid_empty (pay_skid_empty),
    .out_valid  (pay_valid),
    .out_ready  (pay_ready),
    .out_data   (pay_data)
  );

endmodule
