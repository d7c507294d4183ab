// Ilminster-RFE shared definitions

package rfe_pkg;

  // Sizes
  localparam int DESC_BITS = 128;
  localparam int BEAT_BITS = 512;
  localparam int ACK_BITS = 64;
  localparam int PASS_BITS = 528;
  localparam int PORTS = 3;
  localparam int GEN_BITS = 4;
  localparam int TAG_BITS = 16;
  localparam int VOLUMES = 128;
  localparam int BLOCK_BITS = 48;
  localparam int BEATS_PER_BLOCK = 64;
  localparam int OVERFLOW_ENTRIES = 8;
  localparam int SLOT_CYCLES = 4;
  localparam int MBIST_MACROS = 19;
  localparam int SCAN_CHAINS = 16;

  // Port numbers
  localparam int PORT_LOCAL = 0;
  localparam int PORT_REMOTE0 = 1;
  localparam int PORT_REMOTE1 = 2;

  // Descriptor opcodes
  localparam logic [3:0] OP_WRITE = 4'd1;
  localparam logic [3:0] OP_CONFIG_WRITE = 4'd2;
  localparam logic [3:0] OP_CONFIG_READ = 4'd3;

  // Host descriptor fields
  localparam int DESC_OPCODE_LSB = 0;
  localparam int DESC_CID_LSB = 8;
  localparam int DESC_VOLUME_LSB = 24;
  localparam int DESC_SPACE_BIT = 31;
  localparam int DESC_BLOCK_LSB = 32;
  localparam int DESC_OFFSET_LSB = 80;
  localparam int DESC_LENGTH_LSB = 86;
  localparam int DESC_CONFIG_DATA_LSB = 32;

  // Volume entry fields
  localparam int VOL_VALID_BIT = 0;
  localparam int VOL_MASK_LSB = 1;
  localparam int VOL_QUORUM_LSB = 4;
  localparam int VOL_NAMESPACE_LSB = 8;

  // Register indexes
  localparam logic [6:0] REG_PORT_STATUS = 7'h00;
  localparam logic [6:0] REG_TIMEOUT_TICK = 7'h01;
  localparam logic [6:0] REG_DROPPED_ACKS_0 = 7'h02;
  localparam logic [6:0] REG_FENCE_STATUS_0 = 7'h05;
  localparam logic [6:0] REG_LAST = 7'h07;
  localparam logic [19:0] TIMEOUT_TICK_RESET = 20'd8192;
  localparam logic [19:0] TIMEOUT_TICK_MIN = 20'd64;
  localparam int TIMEOUT_TICKS = 8;

  // Completion fields
  localparam int CPL_CID_LSB = 96;
  localparam int CPL_SC_LSB = 113;
  localparam int CPL_SCT_LSB = 121;
  localparam int CPL_DNR_BIT = 127;

  // Status codes {DNR, SCT, SC}
  localparam logic [11:0] STATUS_SUCCESS = {1'b0, 3'd0, 8'h00};
  localparam logic [11:0] STATUS_INVALID_OPCODE = {1'b1, 3'd0, 8'h01};
  localparam logic [11:0] STATUS_INVALID_FIELD = {1'b1, 3'd0, 8'h02};
  localparam logic [11:0] STATUS_INVALID_NAMESPACE = {1'b1, 3'd0, 8'h0B};
  localparam logic [11:0] STATUS_WRITE_FAULT = {1'b0, 3'd2, 8'h80};

  // Egress descriptor fields
  localparam int EGRESS_TAG_LSB = 0;
  localparam int EGRESS_NAMESPACE_LSB = 16;
  localparam int EGRESS_BLOCK_LSB = 32;
  localparam int EGRESS_OFFSET_LSB = 80;
  localparam int EGRESS_LENGTH_LSB = 86;
  localparam int EGRESS_CID_LSB = 96;
  localparam int EGRESS_VOLUME_LSB = 112;

  // Ack fields
  localparam int ACK_TAG_LSB = 0;
  localparam int ACK_STATUS_LSB = 16;

  // Build a completion entry
  function automatic logic [DESC_BITS-1:0] make_completion(input logic [15:0] command_id,
                                                           input logic [11:0] status,
                                                           input logic [63:0] data);
    logic [DESC_BITS-1:0] entry;
    entry = '0;
    entry[63:0] = data;
    entry[CPL_CID_LSB +: 16] = command_id;
    entry[CPL_SC_LSB +: 8] = status[7:0];
    entry[CPL_SCT_LSB +: 3] = status[10:8];
    entry[CPL_DNR_BIT] = status[11];
    return entry;
  endfunction

endpackage
