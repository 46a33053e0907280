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
  input  wire [159:0]  slot_rank,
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
  output reg  [24:0]   cross_sum,
  output wire          cmp_request
);

  // EDGE SEQUENCE
  // Pipeline edges 3, 4 and 5 follow the release edge 2.
  reg at_edge3;
  reg at_edge4;
  reg at_edge5;
  reg gate_enable;
  reg survivors_at_edge5;
  reg survivors_at_edge6;
  reg any_released;       // on the gated clock, loaded at edge 3

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      at_edge3 <= 1'b0;
      at_edge4 <= 1'b0;
      at_edge5 <= 1'b0;
      gate_enable <= 1'b0;
      survivors_at_edge5 <= 1'b0;
      survivors_at_edge6 <= 1'b0;
      cross_valid <= 1'b0;
    end else begin
      at_edge3 <= release_strobe;
      at_edge4 <= at_edge3;
      at_edge5 <= at_edge4;
      gate_enable <= release_strobe | at_edge3 | at_edge4;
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
  reg [31:0]  slot0_survive;
  reg [223:0] slot0_code;
  reg [159:0] slot0_rank;
  reg [3:0]   held_tag;
  reg [11:0]  held_count;
  reg         held_link_error;

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot0_survive <= 32'd0;
      slot0_code <= 224'd0;
      slot0_rank <= 160'd0;
      held_tag <= 4'd0;
      held_count <= 12'd0;
      held_link_error <= 1'b0;
      any_released <= 1'b0;
    end else if (at_edge3) begin
      slot0_survive <= slot_survive;
      slot0_code <= slot_code;
      slot0_rank <= slot_rank;
      held_tag <= release_tag;
      held_count <= release_count;
      held_link_error <= |link_missing;
      any_released <= |group_released;
    end
  end

  // SLOT 1 AND GROUP OFFSETS AT EDGE 4
  reg [31:0]  slot1_survive;
  reg [223:0] slot1_code;
  reg [159:0] slot1_rank;
  reg [20:0]  offset;      // survivors below group g at [7(g-1)+6:7(g-1)], g = 1 to 3
  reg [6:0]   survivors;

  wire [6:0] count0 = {2'd0, slot_count[4:0]};
  wire [6:0] count1 = {2'd0, slot_count[9:5]};
  wire [6:0] count2 = {2'd0, slot_count[14:10]};
  wire [6:0] count3 = {2'd0, slot_count[19:15]};

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      slot1_survive <= 32'd0;
      slot1_code <= 224'd0;
      slot1_rank <= 160'd0;
      offset <= 21'd0;
      survivors <= 7'd0;
    end else if (at_edge4) begin
      slot1_survive <= slot_survive;
      slot1_code <= slot_code;
      slot1_rank <= slot_rank;
      offset[6:0] <= count0;
      offset[13:7] <= count0 + count1;
      offset[20:14] <= count0 + count1 + count2;
      survivors <= count0 + count1 + count2 + count3;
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

        assign next_slot[7*(24*g+j) +: 7] = group_offset[7*g +: 7] + {2'd0, slot0_rank[5*(8*g+j) +: 5]};
        assign next_slot[7*(24*g+8+j) +: 7] = group_offset[7*g +: 7] + {2'd0, slot1_rank[5*(8*g+j) +: 5]};
        assign next_slot[7*(24*g+16+j) +: 7] = group_offset[7*g +: 7] + {2'd0, slot_rank[5*(8*g+j) +: 5]};
      end
    end
  endgenerate

  wire [24:0] next_sum = {2'd0, slot_sum[22:0]} + {2'd0, slot_sum[45:23]} + {2'd0, slot_sum[68:46]} + {2'd0, slot_sum[91:69]};

  always @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      cell_survive <= 96'd0;
      cell_code <= 672'd0;
      cell_slot <= 672'd0;
      cross_tag <= 4'd0;
      cross_survivors <= 7'd0;
      cross_link_error <= 1'b0;
      cross_release_count <= 12'd0;
      cross_sum <= 25'd0;
    end else if (at_edge5) begin
      cell_survive <= next_survive;
      cell_code <= next_code;
      cell_slot <= next_slot;
      cross_tag <= held_tag;
      cross_survivors <= survivors;
      cross_link_error <= held_link_error;
      cross_release_count <= held_count;
      cross_sum <= next_sum;
    end
  end

endmodule
