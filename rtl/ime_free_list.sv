// Free list of 64 indices

module ime_free_list #(
  parameter int FREE_PORTS = 1
) (
  input  logic                       clk,
  input  logic                       rst,
  output logic                       available,
  output logic [5:0]                 offer,
  input  logic                       take,
  input  logic [FREE_PORTS-1:0]      free_valid,
  input  logic [FREE_PORTS-1:0][5:0] free_index
);

  logic [63:0]      free_map;
  logic [63:0]      free_map_next;
  logic [3:0]       group_any;
  logic [3:0][3:0]  group_first;
  logic [3:0]       group_any_next;
  logic [3:0][3:0]  group_first_next;
  logic [1:0]       group_select;

  // Apply this cycle's take and frees
  always_comb begin
    free_map_next = free_map;
    if (take) begin
      free_map_next[offer] = 1'b0;
    end
    for (int port = 0; port < FREE_PORTS; port++) begin
      if (free_valid[port]) begin
        free_map_next[free_index[port]] = 1'b1;
      end
    end
  end

  // Search each group of 16 ahead of the next cycle
  // The search is split so that only a four-way choice remains after the
  // register, which keeps the 64-entry priority out of one cycle.
  always_comb begin
    for (int group = 0; group < 4; group++) begin
      group_any_next[group] = |free_map_next[16*group +: 16];
      group_first_next[group] = 4'd0;
      for (int bit_index = 15; bit_index >= 0; bit_index--) begin
        if (free_map_next[16*group + bit_index]) begin
          group_first_next[group] = 4'(bit_index);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_map <= '1;
      group_any <= '1;
      group_first <= '0;
    end else begin
      free_map <= free_map_next;
      group_any <= group_any_next;
      group_first <= group_first_next;
    end
  end

  // Offer the lowest free index
  always_comb begin
    if (group_any[0]) begin
      group_select = 2'd0;
    end else if (group_any[1]) begin
      group_select = 2'd1;
    end else if (group_any[2]) begin
      group_select = 2'd2;
    end else begin
      group_select = 2'd3;
    end
  end

  assign available = |group_any;
  assign offer = {group_select, group_first[group_select]};

endmodule
