// Descriptor slot sequencer

module descriptor_pipeline
  import rfe_pkg::*;
#(
  parameter int CONTEXTS = 256,
  localparam int CTX_BITS = $clog2(CONTEXTS)
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  output logic                               init_done,

  // Descriptors from the ingress
  input  logic                               desc_valid,
  output logic                               desc_ready,
  input  logic [DESC_BITS-1:0]               desc_data,

  // Volume table access
  output logic                               volume_access_valid,
  output logic                               volume_access_write,
  output logic [6:0]                         volume_access_volume,
  output logic [63:0]                        volume_access_data,
  input  logic [63:0]                        volume_entry,

  // Ordering table lookup, insert, clear and sweep
  output logic                               order_lookup_valid,
  output logic                               order_lookup_new,
  output logic [6:0]                         order_lookup_volume,
  output logic [BLOCK_BITS-1:0]              order_lookup_block,
  input  logic                               order_match,
  input  logic                               order_full,
  input  logic [10:0]                        order_location,
  output logic                               order_insert_valid,
  output logic [CTX_BITS-1:0]                order_insert_context,
  output logic                               order_clear_valid,
  output logic [10:0]                        order_clear_location,
  output logic                               order_sweep_valid,
  output logic [7:0]                         order_sweep_index,

  // Context table
  output logic                               context_fill_valid,
  output logic [CTX_BITS-1:0]                context_fill_context,
  input  logic                               free_head_valid,
  input  logic [CTX_BITS-1:0]                free_head_context,
  input  logic [GEN_BITS-1:0]                free_head_generation,
  output logic                               context_take_valid,
  output logic [127:0]                       context_take_word,
  output logic                               retire_read_valid,
  output logic [CTX_BITS-1:0]                retire_read_context,
  // Only the ordering location of the word is needed here
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [127:0]                       context_word,
  /* verilator lint_on UNUSEDSIGNAL */

  // Issue to the fan-out
  output logic                               issue_valid,
  output logic [PORTS-1:0]                   issue_mask,
  output logic [6:0]                         issue_beats,
  output logic [CTX_BITS-1:0]                issue_context,
  output logic                               issue_track,
  input  logic                               issue_full,

  // Egress descriptor queues, each adding its own namespace
  output logic [PORTS-1:0]                   desc_push,
  output logic [DESC_BITS-1:0]               egress_desc,
  output logic [PORTS-1:0][15:0]             egress_namespace,
  input  logic [PORTS-1:0]                   desc_full,

  // Port state and registers
  input  logic [PORTS-1:0]                   port_up,
  input  logic [PORTS-1:0]                   fence,
  output logic                               reg_write_valid,
  output logic [6:0]                         reg_index,
  output logic [63:0]                        reg_write_data,
  input  logic [63:0]                        reg_read_data,

  // Context allocation to the ack collector
  output logic                               alloc_valid,
  output logic [CTX_BITS-1:0]                alloc_context,
  output logic [GEN_BITS-1:0]                alloc_generation,
  output logic [PORTS-1:0]                   alloc_mask,
  output logic [PORTS-1:0]                   alloc_failed,
  output logic [1:0]                         alloc_quorum,

  // Retire from the ack collector
  input  logic                               retire_valid,
  input  logic [CTX_BITS-1:0]                retire_context,
  output logic                               retire_done_valid,
  output logic [CTX_BITS-1:0]                retire_done_context,

  // Completions formed at the head
  output logic                               head_cpl_valid,
  output logic [DESC_BITS-1:0]               head_cpl_data,
  input  logic                               head_cpl_full
);

  // Context word fields
  localparam int WORD_LOCATION_LSB = 16;
  localparam int WORD_GENERATION_LSB = 28;
  localparam int WORD_VOLUME_LSB = 32;
  localparam int WORD_LIVE_LSB = 39;
  localparam int WORD_FAILED_LSB = 42;
  localparam int WORD_QUORUM_LSB = 45;
  localparam int WORD_LENGTH_LSB = 47;
  localparam int WORD_OFFSET_LSB = 54;
  localparam int WORD_BLOCK_LSB = 64;

  // Retire pick groups
  localparam int GROUP = 16;
  localparam int GROUPS = (CONTEXTS + GROUP - 1) / GROUP;
  localparam int GROUP_BITS = $clog2(GROUPS);

  // Slot phases
  localparam logic [1:0] PHASE_C0 = 2'd0;
  localparam logic [1:0] PHASE_C2 = 2'd2;
  localparam logic [1:0] PHASE_C3 = 2'd3;

  logic [1:0]            phase;
  logic                  sweep_active;
  logic [7:0]            sweep_index;
  logic                  accept;

  // Head descriptor
  logic                  head_valid;
  logic                  head_is_write;
  logic                  head_is_config_write;
  logic                  head_is_config_read;
  logic                  head_space;
  logic                  head_length_ok;
  logic                  head_length_nonzero;
  logic                  head_register_ok;
  logic                  head_config_refused;
  logic [15:0]           head_command_id;
  logic [6:0]            head_volume;
  logic [63:0]           head_payload;
  logic [BLOCK_BITS-1:0] head_block;
  logic [5:0]            head_offset;
  logic [6:0]            head_length;
  logic                  head_clock;

  // Decode of the incoming descriptor
  logic [3:0]            in_opcode;
  logic [5:0]            in_offset;
  logic [6:0]            in_length;
  logic [2:0]            in_mask;
  logic [1:0]            in_quorum;
  logic [1:0]            in_replicas;

  // Slot decision in C2
  logic                  volume_valid;
  logic [PORTS-1:0]      volume_mask;
  logic [PORTS-1:0]      ports_live;
  logic [PORTS-1:0]      live;
  logic [PORTS-1:0]      failed;
  logic                  outcome_issue;
  logic                  outcome_drop;
  logic                  outcome_no_replica;
  logic                  outcome_volume_write;
  logic                  outcome_register_write;
  logic [11:0]           outcome_status;
  logic [63:0]           outcome_data;
  logic                  wait_issue;
  logic                  wait_drop;
  logic                  wait_completion;
  logic                  head_wait;
  logic                  decide;
  logic                  go;
  logic                  head_leaving;

  // Registers read out in C3
  logic                  capture_clock;
  logic [PORTS-1:0]      live_held;
  logic [PORTS-1:0]      failed_held;
  logic [1:0]            quorum_held;
  logic [CTX_BITS-1:0]   context_held;
  logic [GEN_BITS-1:0]   generation_held;
  logic [15:0]           namespace_held [PORTS];
  logic [11:0]           status_held;
  logic [63:0]           data_held;
  logic                  track_held;

  // Retire engine
  logic [CONTEXTS-1:0]   retire_pending;
  logic [CTX_BITS-1:0]   retire_pointer;
  logic [CTX_BITS-1:0]   alloc_next;
  logic                  pick_valid;
  logic [CTX_BITS-1:0]   pick_context;
  logic                  next_pick_valid;
  logic [GROUPS*GROUP-1:0] padded_pending;
  logic [GROUPS*GROUP-1:0] padded_upper;
  logic [GROUPS-1:0]     group_any;
  logic [GROUPS-1:0]     group_upper;
  logic [GROUP_BITS-1:0] chosen_group;
  logic [CTX_BITS-1:0]   next_pick_context;
  logic                  read_valid;
  logic [CTX_BITS-1:0]   read_context;
  logic                  location_valid;
  logic [CTX_BITS-1:0]   location_context;
  logic [10:0]           location;
  logic                  clear_valid;
  logic [CTX_BITS-1:0]   clear_context;

  // Step the slot phase and the initialisation sweep
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= PHASE_C0;
      sweep_active <= 1'b1;
      sweep_index <= '0;
      init_done <= 1'b0;
    end else begin
      phase <= phase + 2'd1;
      if (sweep_active) begin
        sweep_index <= sweep_index + 8'd1;
      end
      if (sweep_active && sweep_index == 8'hff) begin
        sweep_active <= 1'b0;
        init_done <= 1'b1;
      end
    end
  end

  assign order_sweep_valid = sweep_active;
  assign order_sweep_index = sweep_index;
  assign context_fill_valid = sweep_active && ({1'b0, sweep_index} < 9'(CONTEXTS));
  assign context_fill_context = sweep_index[CTX_BITS-1:0];

  // Decode the descriptor as it enters the head
  assign accept = desc_valid && desc_ready;
  assign in_opcode = desc_data[DESC_OPCODE_LSB +: 4];
  assign in_offset = desc_data[DESC_OFFSET_LSB +: 6];
  assign in_length = desc_data[DESC_LENGTH_LSB +: 7];
  assign in_mask = desc_data[DESC_CONFIG_DATA_LSB + VOL_MASK_LSB +: 3];
  assign in_quorum = desc_data[DESC_CONFIG_DATA_LSB + VOL_QUORUM_LSB +: 2];
  assign in_replicas = 2'(in_mask[0]) + 2'(in_mask[1]) + 2'(in_mask[2]);

  clock_gate u_head_gate (
    .clk       (clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_is_write <= in_opcode == OP_WRITE;
    head_is_config_write <= in_opcode == OP_CONFIG_WRITE;
    head_is_config_read <= in_opcode == OP_CONFIG_READ;
    head_space <= desc_data[DESC_SPACE_BIT];
    head_length_ok <= (in_length != '0) && ({1'b0, in_offset} + {1'b0, in_length} <= 8'(BEATS_PER_BLOCK));
    head_length_nonzero <= in_length != '0;
    head_register_ok <= desc_data[DESC_VOLUME_LSB +: 7] <= REG_LAST;
    head_config_refused <= desc_data[DESC_CONFIG_DATA_LSB + VOL_VALID_BIT] && ((in_quorum == 2'd0) || (in_quorum > in_replicas));
    head_command_id <= desc_data[DESC_CID_LSB +: 16];
    head_volume <= desc_data[DESC_VOLUME_LSB +: 7];
    head_payload <= desc_data[DESC_CONFIG_DATA_LSB +: 64];
  end

  assign head_block = head_payload[BLOCK_BITS-1:0];
  assign head_offset = head_payload[DESC_OFFSET_LSB - DESC_BLOCK_LSB +: 6];
  assign head_length = head_payload[DESC_LENGTH_LSB - DESC_BLOCK_LSB +: 7];

  // Hold or release the head at the end of C3
  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      head_leaving <= 1'b0;
      desc_ready <= 1'b0;
    end else begin
      if (phase == PHASE_C3) begin
        head_valid <= accept || (head_valid && !head_leaving);
      end
      head_leaving <= go;
      desc_ready <= decide && (!head_valid || go);
    end
  end

  // Start the lookups of C0, from the new descriptor or again for a waiting one
  assign order_lookup_valid = (phase == PHASE_C3) && (accept || (head_valid && !head_leaving));
  assign order_lookup_new = accept;
  assign order_lookup_volume = desc_data[DESC_VOLUME_LSB +: 7];
  assign order_lookup_block = desc_data[DESC_BLOCK_LSB +: BLOCK_BITS];

  always_comb begin
    volume_access_valid = 1'b0;
    volume_access_write = 1'b0;
    volume_access_volume = head_volume;
    volume_access_data = head_payload;
    if (sweep_active) begin
      volume_access_valid = !sweep_index[7];
      volume_access_write = 1'b1;
      volume_access_volume = sweep_index[6:0];
      volume_access_data = '0;
    end else if (order_lookup_valid) begin
      volume_access_valid = 1'b1;
      if (accept) begin
        volume_access_volume = desc_data[DESC_VOLUME_LSB +: 7];
      end
    end else if (go && outcome_volume_write) begin
      volume_access_valid = 1'b1;
      volume_access_write = 1'b1;
    end
  end

  // Sort the head into its outcome in C2
  assign volume_valid = volume_entry[VOL_VALID_BIT];
  assign volume_mask = volume_entry[VOL_MASK_LSB +: PORTS];
  assign ports_live = port_up & ~fence;
  assign live = volume_mask & ports_live;
  assign failed = volume_mask & ~ports_live;

  always_comb begin
    outcome_issue = 1'b0;
    outcome_drop = 1'b0;
    outcome_no_replica = 1'b0;
    outcome_volume_write = 1'b0;
    outcome_register_write = 1'b0;
    outcome_status = STATUS_SUCCESS;
    outcome_data = '0;
    if (head_is_write) begin
      if (!head_length_ok) begin
        outcome_drop = 1'b1;
        outcome_status = STATUS_INVALID_FIELD;
      end else if (!volume_valid) begin
        outcome_drop = 1'b1;
        outcome_status = STATUS_INVALID_NAMESPACE;
      end else if (live == '0) begin
        outcome_drop = 1'b1;
        outcome_no_replica = 1'b1;
        outcome_status = STATUS_INVALID_NAMESPACE;
      end else begin
        outcome_issue = 1'b1;
      end
    end else if (head_is_config_write) begin
      if (!head_space && !head_config_refused) begin
        outcome_volume_write = 1'b1;
      end else if (head_space && head_register_ok) begin
        outcome_register_write = 1'b1;
      end else begin
        outcome_status = STATUS_INVALID_FIELD;
      end
    end else if (head_is_config_read) begin
      if (!head_space) begin
        outcome_data = volume_entry;
      end else if (head_register_ok) begin
        outcome_data = reg_read_data;
      end else begin
        outcome_status = STATUS_INVALID_FIELD;
      end
    end else begin
      outcome_status = STATUS_INVALID_OPCODE;
    end
  end

  // Wait at the head, or go. A write whose replicas are all down still waits
  // for an earlier write to its block and for a free context, as a live one
  // would, and then takes neither.
  assign wait_issue = order_match || order_full || !free_head_valid || ((live & desc_full) != '0) || issue_full;
  assign wait_drop = head_cpl_full || (head_length_nonzero && issue_full) || (outcome_no_replica && (order_match || !free_head_valid));
  assign wait_completion = head_cpl_full;
  assign head_wait = outcome_issue ? wait_issue : (outcome_drop ? wait_drop : wait_completion);
  assign decide = (phase == PHASE_C2) && init_done;
  assign go = decide && head_valid && !head_wait;

  // Take a context and insert the ordering entry
  assign order_insert_valid = go && outcome_issue;
  assign order_insert_context = free_head_context;
  assign context_take_valid = go && outcome_issue;

  always_comb begin
    context_take_word = '0;
    context_take_word[15:0] = head_command_id;
    context_take_word[WORD_LOCATION_LSB +: 11] = order_location;
    context_take_word[WORD_GENERATION_LSB +: GEN_BITS] = free_head_generation;
    context_take_word[WORD_VOLUME_LSB +: 7] = head_volume;
    context_take_word[WORD_LIVE_LSB +: PORTS] = live;
    context_take_word[WORD_FAILED_LSB +: PORTS] = failed;
    context_take_word[WORD_QUORUM_LSB +: 2] = volume_entry[VOL_QUORUM_LSB +: 2];
    context_take_word[WORD_LENGTH_LSB +: 7] = head_length;
    context_take_word[WORD_OFFSET_LSB +: 6] = head_offset;
    context_take_word[WORD_BLOCK_LSB +: BLOCK_BITS] = head_block;
  end

  // Capture the slot results for C3
  clock_gate u_capture_gate (
    .clk       (clk),
    .enable    (decide),
    .scan_en   (scan_en),
    .gated_clk (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    live_held <= outcome_issue ? live : '0;
    failed_held <= failed;
    quorum_held <= volume_entry[VOL_QUORUM_LSB +: 2];
    context_held <= free_head_context;
    generation_held <= free_head_generation;
    for (int port = 0; port < PORTS; port++) begin
      namespace_held[port] <= volume_entry[VOL_NAMESPACE_LSB + 16 * port +: 16];
    end
    status_held <= outcome_status;
    data_held <= outcome_data;
    track_held <= outcome_issue;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      issue_valid <= 1'b0;
      desc_push <= '0;
      alloc_valid <= 1'b0;
      head_cpl_valid <= 1'b0;
      reg_write_valid <= 1'b0;
    end else begin
      issue_valid <= go && (outcome_issue || (outcome_drop && head_length_nonzero));
      desc_push <= (go && outcome_issue) ? live : '0;
      alloc_valid <= go && outcome_issue;
      head_cpl_valid <= go && !outcome_issue;
      reg_write_valid <= go && outcome_register_write;
    end
  end

  // Drive the C3 outputs from the held results and the head
  assign issue_mask = live_held;
  assign issue_beats = head_length;
  assign issue_context = context_held;
  assign issue_track = track_held;

  always_comb begin
    egress_desc = '0;
    egress_desc[EGRESS_TAG_LSB +: 12] = 12'(context_held);
    egress_desc[EGRESS_TAG_LSB + 12 +: GEN_BITS] = generation_held;
    egress_desc[EGRESS_BLOCK_LSB +: BLOCK_BITS] = head_block;
    egress_desc[EGRESS_OFFSET_LSB +: 6] = head_offset;
    egress_desc[EGRESS_LENGTH_LSB +: 7] = head_length;
    egress_desc[EGRESS_CID_LSB +: 16] = head_command_id;
    egress_desc[EGRESS_VOLUME_LSB +: 7] = head_volume;
    for (int port = 0; port < PORTS; port++) begin
      egress_namespace[port] = namespace_held[port];
    end
  end

  assign alloc_context = context_held;
  assign alloc_generation = generation_held;
  assign alloc_mask = live_held;
  assign alloc_failed = failed_held;
  assign alloc_quorum = quorum_held;

  assign head_cpl_data = make_completion(head_command_id, status_held, data_held);

  assign reg_index = head_volume;
  assign reg_write_data = head_payload;

  // Pick the next pending retire, oldest first: the first pending context
  // after the last allocated one in index order, else the first pending one.
  // Contexts are allocated in index order, so retires are served in order of
  // allocation, and no context waits behind later ones while a backlog drains.
  // The pick is only used in C0, so it is split over two cycles: group flags first,
  // then the group and the bit within it. Bits are cleared and the pointer moves
  // only in C0, so a group flagged one cycle earlier still holds its bit.
  function automatic logic [3:0] first_of_sixteen(input logic [GROUP-1:0] bits);
    logic [3:0] position;
    position = '0;
    for (int index = GROUP - 1; index >= 0; index--) begin
      if (bits[index]) begin
        position = 4'(index);
      end
    end
    return position;
  endfunction

  function automatic logic [GROUP_BITS-1:0] first_group(input logic [GROUPS-1:0] flags);
    logic [GROUP_BITS-1:0] position;
    position = '0;
    for (int index = GROUPS - 1; index >= 0; index--) begin
      if (flags[index]) begin
        position = GROUP_BITS'(index);
      end
    end
    return position;
  endfunction

  always_comb begin
    padded_pending = (GROUPS * GROUP)'(retire_pending);
    for (int index = 0; index < GROUPS * GROUP; index++) begin
      padded_upper[index] = index >= int'(retire_pointer);
    end
  end

  always_ff @(posedge clk) begin
    for (int group = 0; group < GROUPS; group++) begin
      group_any[group] <= padded_pending[group * GROUP +: GROUP] != '0;
      group_upper[group] <= (padded_pending[group * GROUP +: GROUP] & padded_upper[group * GROUP +: GROUP]) != '0;
    end
  end

  always_comb begin
    logic [GROUP-1:0] bits;
    if (group_upper != '0) begin
      chosen_group = first_group(group_upper);
      bits = padded_pending[chosen_group * GROUP +: GROUP] & padded_upper[chosen_group * GROUP +: GROUP];
    end else begin
      chosen_group = first_group(group_any);
      bits = padded_pending[chosen_group * GROUP +: GROUP];
    end
    next_pick_valid = group_any != '0;
    next_pick_context = CTX_BITS'({chosen_group, first_of_sixteen(bits)});
  end

  always_ff @(posedge clk) begin
    pick_context <= next_pick_context;
  end

  // Track retires from request to done
  always_ff @(posedge clk) begin
    if (reset) begin
      retire_pending <= '0;
      retire_pointer <= '0;
      alloc_next <= '0;
      pick_valid <= 1'b0;
      read_valid <= 1'b0;
      location_valid <= 1'b0;
      clear_valid <= 1'b0;
      retire_done_valid <= 1'b0;
    end else begin
      pick_valid <= next_pick_valid;
      for (int index = 0; index < CONTEXTS; index++) begin
        if (retire_valid && retire_context == CTX_BITS'(index)) begin
          retire_pending[index] <= 1'b1;
        end else if (retire_read_valid && pick_context == CTX_BITS'(index)) begin
          retire_pending[index] <= 1'b0;
        end
      end
      if (alloc_valid) begin
        alloc_next <= context_held + 1'b1;
      end
      if (phase == PHASE_C0) begin
        retire_pointer <= alloc_next;
      end
      if (phase == PHASE_C0) begin
        read_valid <= retire_read_valid;
      end
      if (phase == PHASE_C3) begin
        location_valid <= read_valid;
      end
      clear_valid <= order_clear_valid;
      retire_done_valid <= clear_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (retire_read_valid) begin
      read_context <= pick_context;
    end
    if (phase == PHASE_C3) begin
      location_context <= read_context;
      location <= context_word[WORD_LOCATION_LSB +: 11];
    end
    clear_context <= location_context;
    retire_done_context <= clear_context;
  end

  // Read the retiring context word in C1 and clear its ordering entry in the next C1
  assign retire_read_valid = (phase == PHASE_C0) && pick_valid;
  assign retire_read_context = pick_context;
  assign order_clear_valid = (phase == PHASE_C0) && location_valid;
  assign order_clear_location = location;

  // Hazards the neighbours must rule out
  always_ff @(posedge clk) begin
    if (!reset) begin
      assert (!(retire_valid && retire_pending[retire_context]));
      assert (!(accept && phase != PHASE_C3));
    end
  end

endmodule
