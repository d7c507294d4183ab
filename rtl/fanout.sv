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

  // Beats from the ingress, and the beats between its pins and the fan-out
  input  logic                           pay_valid,
  output logic                           pay_ready,
  input  logic [BEAT_BITS-1:0]           pay_data,
  input  logic                           pin_ready,
  input  logic                           pin_taken,
  input  logic                           skid_empty,
  output logic                           pay_room,

  // Beats to the egress ports
  output logic [PORTS-1:0]               beat_valid,
  output logic [PORTS-1:0]               beat_last,
  output logic [PORTS-1:0][BEAT_BITS-1:0] beat_data,
  input  logic [PORTS-1:0][6:0]          space_words,
  input  logic [PORTS-1:0]               pack_open,
  input  logic [PORTS-1:0]               write_phase,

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

  // Take every beat that reaches the fan-out, because the pins take a beat
  // only once each of its ports has room for it
  assign pay_ready = head_valid && !head_empty;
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

  // Look at the head and the next writes, including one issued in this cycle
  logic                near_valid [3];
  logic [PORTS-1:0]    near_mask [3];
  logic [6:0]          near_beats [3];
  logic [PTR_BITS-1:0] near_pointer [3];

  always_comb begin
    near_pointer[0] = read_pointer;
    near_pointer[1] = (read_pointer == PTR_BITS'(ISSUE_DEPTH - 1)) ? '0 : read_pointer + 1'b1;
    near_pointer[2] = (near_pointer[1] == PTR_BITS'(ISSUE_DEPTH - 1)) ? '0 : near_pointer[1] + 1'b1;
    for (int near = 0; near < 3; near++) begin
      if (entry_count > (PTR_BITS + 1)'(near)) begin
        near_valid[near] = 1'b1;
        near_mask[near] = entry_mask[near_pointer[near]] & ~fence;
        near_beats[near] = entry_beats[near_pointer[near]] - (near == 0 ? beat_count : 7'd0);
      end else begin
        near_valid[near] = issue_valid && entry_count == (PTR_BITS + 1)'(near);
        near_mask[near] = issue_mask & ~fence;
        near_beats[near] = issue_beats;
      end
    end
  end

  // Find the ports of the next three beats after the fan-out's own
  // A beat that lies past a write with no beats would wait while that write
  // is popped, so it counts as unknown.
  logic [1:0]          reach [3];
  logic [2:0]          beat_known;
  logic [PORTS-1:0]    beat_mask [3];

  always_comb begin
    reach[0] = near_beats[0] >= 7'd3 ? 2'd3 : near_beats[0][1:0];
    reach[1] = near_beats[1] >= 7'd3 ? 2'd3 : near_beats[1][1:0];
    reach[2] = near_beats[2] >= 7'd3 ? 2'd3 : near_beats[2][1:0];
    for (int beat = 0; beat < 3; beat++) begin
      if (near_valid[0] && 3'(beat) < 3'(reach[0])) begin
        beat_known[beat] = 1'b1;
        beat_mask[beat] = near_mask[0];
      end else if (near_valid[1] && 3'(beat) < 3'(reach[0]) + 3'(reach[1])) begin
        beat_known[beat] = 1'b1;
        beat_mask[beat] = near_mask[1];
      end else if (near_valid[1] && near_valid[2] && reach[1] != 2'd0
                   && 4'(beat) < 4'(reach[0]) + 4'(reach[1]) + 4'(reach[2])) begin
        beat_known[beat] = 1'b1;
        beat_mask[beat] = near_mask[2];
      end else begin
        beat_known[beat] = 1'b0;
        beat_mask[beat] = '1;
      end
    end
  end

  // Count the words that the beats in flight and one more beat can take
  // at each port. The beat in the fan-out register arrives in this cycle,
  // the beat at the fan-out input in the next, a beat that the pins may be
  // taking now in the one after, and the next pin beat last. The pins see
  // only whether a beat was taken a cycle ago, so both cases of the current
  // cycle are counted. A beat in an even cycle starts a word, and a beat in
  // an odd cycle joins the beat of the cycle before.
  logic [PORTS-1:0]    port_room;
  logic                order_known;

  always_comb begin
    logic [1:0] first_pin;
    first_pin = {1'b0, pin_taken};
    order_known = skid_empty && (head_valid ? !head_empty : !pin_taken && !pin_ready);
    port_room = '1;
    for (int taking = 0; taking < 2; taking++) begin
      if (taking == 0 || pin_ready) begin
        logic [1:0] last_pin;
        last_pin = first_pin + 2'(taking);
        order_known = order_known && beat_known[last_pin];
        for (int port = 0; port < PORTS; port++) begin
          logic       arrive_now;
          logic       arrive_next;
          logic       arrive_third;
          logic       arrive_last;
          logic [2:0] words;
          arrive_now = beat_valid[port];
          arrive_next = pin_taken && beat_mask[0][port];
          arrive_third = taking == 1 && beat_mask[first_pin][port];
          arrive_last = beat_mask[last_pin][port];
          if (write_phase[port]) begin
            words = 3'(arrive_now || arrive_next) + 3'(arrive_third || arrive_last);
          end else begin
            words = 3'(arrive_now && !pack_open[port]) + 3'(arrive_next || arrive_third) + 3'(arrive_last);
          end
          if (space_words[port] < 7'(words)) begin
            port_room[port] = 1'b0;
          end
        end
      end
    end
  end

  assign pay_room = order_known && (port_room == '1);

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

  // Check the descriptor pipeline honours issue_full, and that no beat waits
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_valid && issue_full));
      assert (!(pay_valid && !pay_ready));
    end
  end

endmodule
