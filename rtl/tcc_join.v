// Join of the four group slot streams into the crossing's cells, slots and header fields.
module tcc_join (
  input  wire          clk,
  input  wire          rst_n,
  input  wire          scan_en,

  // TIMER
  input  wire          release_strobe,
  input  wire [3:0]    release_tag,
  input  wire [11:0]   release_count,

  // GROUPS, group g at the g-th slice
  input  wire [3:0]    group_released,
  input  wire [23:0]   link_missing,
  input  wire [31:0]   slot_survive,
  input  wire [223:0]  slot_code,
  input  wire [159:0]  slot_rank,        // slot 1 ranks within the slot, then slot 2 ranks
  input  wire [19:0]   slot_count,
  input  wire [91:0]   slot_sum,

  // CROSSING
  output reg           cross_valid,
  output reg  [95:0]   cell_survive,
  output reg  [671:0]  cell_slot,
  output reg  [671:0]  cell_code,
  output reg  [3:0]    cross_tag,
  output reg  [6:0]    cross_survivors,
  output reg           cross_link_error,
  output reg  [11:0]   cross_release_count,
  output reg  [24:0]   cross_sum,        // one edge after the other crossing fields
  output wire          cmp_request
);

  // EDGE SEQUENCE
  // Pipeline edges 3 to 6 follow the release edge 2.
  reg at_edge3;
  reg at_edge4;
  reg at_edge5;
  reg at_edge6;
  reg gate_enable;
  reg survivors_at_edge5;
  reg survivors_at_edge6;
  reg any_released;       // on the gated clock, loaded at edge 3

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_edge3 <= 1'b0;
      at_edge4 <= 1'b0;
      at_edge5 <= 1'b0;
      at_edge6 <= 1'b0;
      gate_enable <= 1'b0;
      survivors_at_edge5 <= 1'b0;
      survivors_at_edge6 <= 1'b0;
      cross_valid <= 1'b0;
    end else begin
      at_edge3 <= release_strobe;
      at_edge4 <= at_edge3;
      at_edge5 <= at_edge4;
      at_edge6 <= at_edge5;
      gate_enable <= release_strobe | at_edge3 | at_edge4 | at_edge5;
      survivors_at_edge5 <= at_edge4 & (|slot_count);
      survivors_at_edge6 <= survivors_at_edge5;
      cross_valid <= at_edge5 & any_released;
    end
  end

  assign cmp_request = survivors_at_edge5 | survivors_at_edge6;

  // LOCAL CLOCK GATE
  wire gclk;

  tcc_clock_gate u_lgate_join (
    .clk         (clk),
    .enable      (gate_enable),
    .scan_enable (scan_en),
    .gclk        (gclk)
  );

  // SLOT 0 AT EDGE 3
  // With slot 0 the rank lanes hold values up to 7, so three bits of each are kept.
  wire [95:0] local_rank_in;

  genvar lane;
  generate
    for (lane = 0; lane < 32; lane = lane + 1) begin : g_local_rank
      assign local_rank_in[3*lane +: 3] = slot_rank[5*lane +: 3];
    end
  endgenerate

  reg [31:0]  slot0_survive;
  reg [223:0] slot0_code;
  reg [95:0]  slot1_local_rank;   // survivors below each slot 1 cell within its slot
  reg [3:0]   held_tag;
  reg [11:0]  held_count;
  reg         held_link_error;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_survive <= 32'd0;
      slot0_code <= 224'd0;
      slot1_local_rank <= 96'd0;
      held_tag <= 4'd0;
      held_count <= 12'd0;
      held_link_error <= 1'b0;
      any_released <= 1'b0;
    end else if (at_edge3) begin
      slot0_survive <= slot_survive;
      slot0_code <= slot_code;
      slot1_local_rank <= local_rank_in;
      held_tag <= release_tag;
      held_count <= release_count;
      held_link_error <= |link_missing;
      any_released <= |group_released;
    end
  end

  // SLOT 1, RANKS AND GROUP OFFSETS AT EDGE 4
  // Ranks within the group are counted here from registered survivors, so
  // that edge 5 only adds the offsets. The total of the last group waits for
  // edge 5, where the survivor count of the crossing is taken.
  reg [31:0]  slot1_survive;
  reg [223:0] slot1_code;
  reg [95:0]  slot0_rank;
  reg [127:0] slot1_rank;
  reg [159:0] slot2_rank;
  reg [20:0]  offset;      // survivors below group g at [7(g-1)+6:7(g-1)], g = 1 to 3
  reg [4:0]   last_count;

  wire [6:0] count0 = {2'd0, slot_count[4:0]};
  wire [6:0] count1 = {2'd0, slot_count[9:5]};
  wire [6:0] count2 = {2'd0, slot_count[14:10]};

  reg [95:0]  next_slot0_rank;
  reg [127:0] next_slot1_rank;

  always @* begin : local_ranks
    integer group;
    integer position;
    reg [3:0] below;
    for (group = 0; group < 4; group = group + 1) begin
      below = 4'd0;
      for (position = 0; position < 8; position = position + 1) begin
        next_slot0_rank[3*(8*group+position) +: 3] = below[2:0];
        below = below + {3'd0, slot0_survive[8*group+position]};
      end
      for (position = 0; position < 8; position = position + 1)
        next_slot1_rank[4*(8*group+position) +: 4] = below + {1'b0, slot1_local_rank[3*(8*group+position) +: 3]};
    end
  end

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_survive <= 32'd0;
      slot1_code <= 224'd0;
      slot0_rank <= 96'd0;
      slot1_rank <= 128'd0;
      slot2_rank <= 160'd0;
      offset <= 21'd0;
      last_count <= 5'd0;
    end else if (at_edge4) begin
      slot1_survive <= slot_survive;
      slot1_code <= slot_code;
      slot0_rank <= next_slot0_rank;
      slot1_rank <= next_slot1_rank;
      slot2_rank <= slot_rank;
      offset[6:0] <= count0;
      offset[13:7] <= count0 + count1;
      offset[20:14] <= count0 + count1 + count2;
      last_count <= slot_count[19:15];
    end
  end

  // CELLS AT EDGE 5
  wire [27:0] group_offset = {offset, 7'd0};
  wire [95:0]  next_survive;
  wire [671:0] next_code;
  wire [671:0] next_slot;

  genvar g;
  genvar j;
  generate
    for (g = 0; g < 4; g = g + 1) begin : g_group
      for (j = 0; j < 8; j = j + 1) begin : g_position
        assign next_survive[24*g+j] = slot0_survive[8*g+j];
        assign next_survive[24*g+8+j] = slot1_survive[8*g+j];
        assign next_survive[24*g+16+j] = slot_survive[8*g+j];

        assign next_code[7*(24*g+j) +: 7] = slot0_code[7*(8*g+j) +: 7];
        assign next_code[7*(24*g+8+j) +: 7] = slot1_code[7*(8*g+j) +: 7];
        assign next_code[7*(24*g+16+j) +: 7] = slot_code[7*(8*g+j) +: 7];

        assign next_slot[7*(24*g+j) +: 7] = group_offset[7*g +: 7] + {4'd0, slot0_rank[3*(8*g+j) +: 3]};
        assign next_slot[7*(24*g+8+j) +: 7] = group_offset[7*g +: 7] + {3'd0, slot1_rank[4*(8*g+j) +: 4]};
        assign next_slot[7*(24*g+16+j) +: 7] = group_offset[7*g +: 7] + {2'd0, slot2_rank[5*(8*g+j) +: 5]};
      end
    end
  endgenerate

  // The partial sums cross the die into registers of their own, and their
  // total is taken at edge 6. The packer reads it at edge 7.
  reg [91:0] group_sum;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cell_survive <= 96'd0;
      cell_code <= 672'd0;
      cell_slot <= 672'd0;
      cross_tag <= 4'd0;
      cross_survivors <= 7'd0;
      cross_link_error <= 1'b0;
      cross_release_count <= 12'd0;
      group_sum <= 92'd0;
    end else if (at_edge5) begin
      cell_survive <= next_survive;
      cell_code <= next_code;
      cell_slot <= next_slot;
      cross_tag <= held_tag;
      cross_survivors <= offset[20:14] + {2'd0, last_count};
      cross_link_error <= held_link_error;
      cross_release_count <= held_count;
      group_sum <= slot_sum;
    end
  end

  // MODULE SUM AT EDGE 6
  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n)
      cross_sum <= 25'd0;
    else if (at_edge6)
      cross_sum <= {2'd0, group_sum[22:0]} + {2'd0, group_sum[45:23]} + {2'd0, group_sum[68:46]} + {2'd0, group_sum[91:69]};
  end

endmodule
