// Lowest-index request pick

module ack_collector_pick #(
  parameter  int WIDTH = 256,
  localparam int INDEX_BITS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      request,
  output logic                  any,
  output logic [WIDTH-1:0]      grant,
  output logic [INDEX_BITS-1:0] index
);

  // Groups of 16 keep the search to two short levels instead of one long
  // priority chain.
  localparam int GROUP = 16;
  localparam int GROUPS = (WIDTH + GROUP - 1) / GROUP;
  localparam int GROUP_BITS = GROUPS > 1 ? $clog2(GROUPS) : 1;

  logic [GROUPS*GROUP-1:0] padded;
  logic [GROUPS*GROUP-1:0] padded_grant;
  logic [GROUPS-1:0]       group_any;
  logic [GROUPS-1:0]       group_grant;
  logic [GROUP-1:0]        local_grant [GROUPS];
  logic [3:0]              local_index [GROUPS];
  logic [GROUP_BITS-1:0]   group_index;
  logic [3:0]              chosen_local;

  // Pick the first request of every group
  always_comb begin
    padded = '0;
    padded[WIDTH-1:0] = request;
    for (int g = 0; g < GROUPS; g++) begin
      group_any[g] = |padded[g*GROUP +: GROUP];
      local_grant[g] = padded[g*GROUP +: GROUP] & (~padded[g*GROUP +: GROUP] + GROUP'(1));
      local_index[g] = '0;
      for (int j = 0; j < GROUP; j++) begin
        local_index[g] = local_index[g] | (local_grant[g][j] ? 4'(j) : 4'd0);
      end
    end
  end

  // Pick the first group
  always_comb begin
    group_grant = group_any & (~group_any + GROUPS'(1));
    group_index = '0;
    chosen_local = '0;
    for (int g = 0; g < GROUPS; g++) begin
      group_index = group_index | (group_grant[g] ? GROUP_BITS'(g) : '0);
      chosen_local = chosen_local | (group_grant[g] ? local_index[g] : 4'd0);
    end
  end

  // Combine
  always_comb begin
    for (int g = 0; g < GROUPS; g++) begin
      padded_grant[g*GROUP +: GROUP] = group_grant[g] ? local_grant[g] : '0;
    end
    grant = padded_grant[WIDTH-1:0];
    any = |group_any;
    index = INDEX_BITS'(group_index * GROUP + 32'(chosen_local));
  end

endmodule
