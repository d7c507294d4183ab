// Payload fan-out

module fanout
  import rfe_pkg::*;
#(
  parameter int  CONTEXTS = 256,
  parameter int  ISSUE_DEPTH = 8,
  localparam int CTX_BITS = $clog2(CONTEXTS)
) (
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  // Writes from the descriptor pipeline
  input  logic                           issue_valid,
  input  logic [PORTS-1:0]               issue_mask,
  input  logic [6:0]                     issue_beats,
  input  logic [CTX_BITS-1:0]            issue_context,
  input  logic                           issue_track,
  output logic                           issue_full,

  // Port state
  input  logic [PORTS-1:0]               fence,

  // Beats from the ingress
  input  logic                           pay_valid,
  output logic                           pay_ready,
  input  logic [BEAT_BITS-1:0]           pay_data,

  // Beats to the egress ports
  output logic [PORTS-1:0]               beat_valid,
  output logic [PORTS-1:0]               beat_last,
  output logic [PORTS-1:0][BEAT_BITS-1:0] beat_data,
  input  logic [PORTS-1:0]               buffer_space,

  // Last beat of a tracked write
  output logic                           beats_done_valid,
  output logic [CTX_BITS-1:0]            beats_done_context
);

  localparam int PTR_BITS = $clog2(ISSUE_DEPTH);

  logic [PORTS-1:0]    entry_mask    [ISSUE_DEPTH];
  logic [6:0]          entry_beats   [ISSUE_DEPTH];
  logic [CTX_BITS-1:0] entry_context [ISSUE_DEPTH];
  logic                entry_track   [ISSUE_DEPTH];
  logic [PTR_BITS-1:0] read_pointer;
  logic [PTR_BITS-1:0] write_pointer;
  logic [PTR_BITS:0]   entry_count;

  logic                head_valid;
  logic [PORTS-1:0]    head_mask;
  logic [6:0]          head_beats;
  logic                head_empty;
  logic [6:0]          beat_count;
  logic                port_blocked;
  logic                take_beat;
  logic                last_beat;
  logic                pop;
  logic [PORTS-1:0]    beat_clock;

  // Queue issued writes
  assign issue_full = (entry_count == ISSUE_DEPTH[PTR_BITS:0]);

  // Drop fenced ports from every entry, including one pushed in the same cycle
  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ISSUE_DEPTH; entry++) begin
      if (!rst_n) begin
        entry_mask[entry] <= '0;
      end else if (issue_valid && write_pointer == entry[PTR_BITS-1:0]) begin
        entry_mask[entry] <= issue_mask & ~fence;
      end else begin
        entry_mask[entry] <= entry_mask[entry] & ~fence;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < ISSUE_DEPTH; entry++) begin
      if (issue_valid && write_pointer == entry[PTR_BITS-1:0]) begin
        entry_beats[entry] <= issue_beats;
        entry_context[entry] <= issue_context;
        entry_track[entry] <= issue_track;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      entry_count <= '0;
    end else begin
      if (issue_valid) begin
        write_pointer <= (write_pointer == PTR_BITS'(ISSUE_DEPTH - 1)) ? '0 : write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= (read_pointer == PTR_BITS'(ISSUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
      end
      entry_count <= entry_count + {{PTR_BITS{1'b0}}, issue_valid} - {{PTR_BITS{1'b0}}, pop};
    end
  end

  // Look at the head write
  assign head_valid = (entry_count != '0);
  assign head_mask = entry_mask[read_pointer] & ~fence;
  assign head_beats = entry_beats[read_pointer];
  assign head_empty = (head_beats == 7'd0);

  // Stall only for a live port without room
  assign port_blocked = |(head_mask & ~buffer_space);
  assign pay_ready = head_valid && !head_empty && !port_blocked;
  assign take_beat = pay_ready && pay_valid;
  assign last_beat = (beat_count + 7'd1 == head_beats);
  assign pop = head_valid && (head_empty || (take_beat && last_beat));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
    end else if (pop) begin
      beat_count <= '0;
    end else if (take_beat) begin
      beat_count <= beat_count + 7'd1;
    end
  end

  // Register the beat once per port group
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    clock_gate u_beat_gate (
      .clk       (clk),
      .enable    (take_beat && head_mask[port]),
      .scan_en   (scan_en),
      .gated_clk (beat_clock[port])
    );

    logic [BEAT_BITS-1:0] port_beat;

    always_ff @(posedge beat_clock[port]) begin
      port_beat <= pay_data;
    end

    assign beat_data[port] = port_beat;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        beat_valid[port] <= 1'b0;
        beat_last[port] <= 1'b0;
      end else begin
        beat_valid[port] <= take_beat && head_mask[port];
        beat_last[port] <= last_beat;
      end
    end
  end

  // Report a tracked write once its last beat is in the beat registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beats_done_valid <= 1'b0;
    end else begin
      beats_done_valid <= pop && entry_track[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      beats_done_context <= entry_context[read_pointer];
    end
  end

  // Check the descriptor pipeline honours issue_full
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_valid && issue_full));
    end
  end

endmodule
