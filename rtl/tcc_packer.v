// Record cap, packet words and bank lanes of one crossing.
module tcc_packer #(
  parameter S = 40                          // record slots a crossing
) (
  input  wire              clk,             // clk_core_root
  input  wire              rst_n,
  input  wire              scan_en,

  // CROSSING FROM THE JOIN
  input  wire              cross_valid,
  input  wire [3:0]        cross_tag,
  input  wire [6:0]        cross_survivors,
  input  wire              cross_link_error,
  input  wire [11:0]       cross_release_count,
  input  wire [24:0]       cross_sum,

  // RECORDS FROM THE CROSSBAR
  input  wire [14*S-1:0]   records,

  // SETTINGS
  input  wire [5:0]        occ_lim1,
  input  wire [5:0]        occ_lim2,

  // BUFFER STATE
  input  wire [1:0]        occupancy_above, // {occupancy > OCC_T2, occupancy > OCC_T1}
  input  wire [5:0]        free_space,      // words free, exact below 32
  input  wire [7:0]        write_row,
  input  wire [3:0]        write_col,

  // PACKET TO THE BUFFER
  output wire              packet_valid,    // high in the cycle after edge 8
  output wire [4:0]        packet_length,
  output wire [36*32-1:0]  packet_lanes,    // lane 12g+b: word of write group g for bank b
  output wire [35:0]       packet_lane_valid,
  output wire [23:0]       packet_row,      // first row of group g at [8g+7:8g]
  output wire [11:0]       packet_rotate,   // bank of the first word of group g at [4g+3:4g]
  output wire              bwr_request
);

  localparam integer LMAX = 2 + (S + 1) / 2;    // longest packet in words
  localparam integer W = (LMAX + 2) / 3;        // words written a cycle
  localparam [5:0] SIZE = S[5:0];
  localparam [4:0] WRITE_1 = W[4:0];
  localparam [4:0] WRITE_2 = WRITE_1 + WRITE_1;

  genvar cap;
  genvar group;
  genvar lane;
  genvar step;
  genvar pair;

  // VALID PIPELINE
  reg valid_6;
  reg valid_7;
  reg valid_8;
  reg valid_9;
  reg valid_10;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_6 <= 1'b0;
      valid_7 <= 1'b0;
      valid_8 <= 1'b0;
      valid_9 <= 1'b0;
      valid_10 <= 1'b0;
    end else begin
      valid_6 <= cross_valid;
      valid_7 <= valid_6;
      valid_8 <= valid_7;
      valid_9 <= valid_8;
      valid_10 <= valid_9;
    end
  end

  // CAPS FROM THE SETTINGS
  reg [5:0] cap_1;
  reg [5:0] cap_2;
  reg [5:0] cap_12;

  always @(posedge clk) begin
    cap_1 <= (occ_lim1 < SIZE) ? occ_lim1 : SIZE;
    cap_2 <= (occ_lim2 < SIZE) ? occ_lim2 : SIZE;
    cap_12 <= (occ_lim2 < cap_1) ? occ_lim2 : cap_1;
  end

  // CANDIDATE COUNTS, EDGE 6
  // Candidate x is the count for thresholds {occ > OCC_T2, occ > OCC_T1} = x,
  // kept with its packet length.
  wire [23:0] cap_value = {cap_12, cap_2, cap_1, SIZE};
  wire [4:0]  survivors_half = cross_survivors[5:1] + {4'd0, cross_survivors[0]};

  wire [23:0] next_count;
  wire [19:0] next_length;
  wire [3:0]  next_cut;

  generate
    for (cap = 0; cap < 4; cap = cap + 1) begin : g_candidate
      wire [5:0] value = cap_value[6*cap +: 6];
      wire [4:0] value_half = value[5:1] + {4'd0, value[0]};
      wire       below = cross_survivors < {1'b0, value};
      wire [4:0] half = below ? survivors_half : value_half;

      assign next_count[6*cap +: 6] = below ? cross_survivors[5:0] : value;
      assign next_length[5*cap +: 5] = 5'd2 + half;
      assign next_cut[cap] = {1'b0, value} < cross_survivors;
    end
  endgenerate

  reg [23:0] cand_count;
  reg [19:0] cand_length;
  reg [3:0]  cand_cut;
  reg        cand_nonzero;

  always @(posedge clk) begin
    cand_count <= next_count;
    cand_length <= next_length;
    cand_cut <= next_cut;
    cand_nonzero <= |cross_survivors;
  end

  // HEADER DELAY AND CAP, EDGE 7
  wire header_clk;

  tcc_clock_gate u_lgate_header (
    .clk         (clk),
    .enable      (valid_6),
    .scan_enable (scan_en),
    .gclk        (header_clk)
  );

  // The buffer compares the occupancy with the thresholds and the free space
  // as it takes the occupancy, one edge ahead of this stage.
  wire [1:0] choice = occupancy_above;
  wire [3:0] no_room;

  generate
    for (cap = 0; cap < 4; cap = cap + 1) begin : g_room
      assign no_room[cap] = {1'b0, cand_length[5*cap +: 5]} > free_space;
    end
  endgenerate

  wire [5:0] pick_count = cand_count[6*choice +: 6];
  wire [4:0] pick_length = cand_length[5*choice +: 5];
  wire       pick_cut = cand_cut[choice];
  wire       pick_full = no_room[choice];

  // Bank and row offset of the first word of each write group. The bank is
  // taken modulo 16, so 24 is subtracted as 8.
  wire [11:0] next_rotate;
  wire [5:0]  next_tier;

  generate
    for (group = 0; group < 3; group = group + 1) begin : g_start
      localparam integer FIRST = group * W;
      localparam [5:0] BASE = FIRST[5:0];

      wire [5:0] start = {2'b00, write_col} + BASE;
      wire [1:0] tier = (start >= 6'd24) ? 2'd2 : (start >= 6'd12) ? 2'd1 : 2'd0;
      wire [3:0] offset = (start >= 6'd24) ? 4'd8 : (start >= 6'd12) ? 4'd12 : 4'd0;
      wire [3:0] rotate = start[3:0] - offset;

      assign next_rotate[4*group +: 4] = rotate;
      assign next_tier[2*group +: 2] = tier;
    end
  endgenerate

  reg [3:0]  head_tag;
  reg [6:0]  head_survivors;
  reg        head_link_error;
  reg [11:0] head_release_count;
  reg [24:0] head_sum;
  reg [5:0]  head_count;
  reg [4:0]  head_length;
  reg        head_cut;
  reg [11:0] head_rotate;
  reg [5:0]  head_tier;

  always @(posedge header_clk) begin
    head_tag <= cross_tag;
    head_survivors <= cross_survivors;
    head_link_error <= cross_link_error;
    head_release_count <= cross_release_count;
    head_sum <= cross_sum;
    head_count <= pick_full ? 6'd0 : pick_count;
    head_length <= pick_full ? 5'd2 : pick_length;
    head_cut <= pick_full ? cand_nonzero : pick_cut;
    head_rotate <= next_rotate;
    head_tier <= next_tier;
  end

  // PACKET WORDS
  wire [33*LMAX-1:0] word;                  // {valid, data} of word i at [33i+32:33i]

  assign word[32:0] = {1'b1, 1'b1, head_tag, head_survivors, head_count, head_cut, head_link_error, head_release_count};
  assign word[65:33] = {1'b1, 2'b01, 5'd0, head_sum};

  generate
    for (pair = 0; pair < LMAX - 2; pair = pair + 1) begin : g_word
      localparam [5:0] EVEN = 2 * pair;
      localparam [5:0] ODD = 2 * pair + 1;

      wire        keep_even = head_count > EVEN;
      wire [15:0] even = keep_even ? {2'b00, records[14*EVEN +: 14]} : 16'd0;
      wire [15:0] odd;

      if (2 * pair + 1 < S) begin : g_odd
        assign odd = (head_count > ODD) ? {2'b00, records[14*ODD +: 14]} : 16'd0;
      end else begin : g_none
        assign odd = 16'd0;
      end

      assign word[33*(pair+2) +: 33] = {keep_even, odd, even};
    end
  endgenerate

  // BANK LANES
  // Group g holds words gW to gW+W-1. A ring rotation by the bank of its
  // first word puts each word on the lane of its bank.
  wire packet_clk;

  tcc_clock_gate u_lgate_packet (
    .clk         (clk),
    .enable      (valid_7),
    .scan_enable (scan_en),
    .gclk        (packet_clk)
  );

  wire [36*33-1:0] lane_next;

  generate
    for (group = 0; group < 3; group = group + 1) begin : g_lanes
      wire [5*12*33-1:0] ring;              // ring before rotation step s at [396s+395:396s]
      wire [3:0]         amount = head_rotate[4*group +: 4];

      for (lane = 0; lane < 12; lane = lane + 1) begin : g_source
        if (lane < W && group * W + lane < LMAX) begin : g_word
          assign ring[33*lane +: 33] = word[33*(group*W+lane) +: 33];
        end else begin : g_empty
          assign ring[33*lane +: 33] = 33'd0;
        end
      end

      for (step = 0; step < 4; step = step + 1) begin : g_step
        for (lane = 0; lane < 12; lane = lane + 1) begin : g_turn
          localparam FROM = (lane + 12 - (1 << step) % 12) % 12;

          assign ring[396*(step+1) + 33*lane +: 33] = amount[step] ? ring[396*step + 33*FROM +: 33] : ring[396*step + 33*lane +: 33];
        end
      end

      assign lane_next[396*group +: 396] = ring[396*4 +: 396];
    end
  endgenerate

  // PACKET REGISTER, EDGE 8
  reg [36*33-1:0] lane_q;
  reg [23:0]      row_q;
  reg [11:0]      rotate_q;
  reg [4:0]       length_q;
  reg             over_1;
  reg             over_2;

  always @(posedge packet_clk) begin
    lane_q <= lane_next;
    row_q[7:0] <= write_row + {6'd0, head_tier[1:0]};
    row_q[15:8] <= write_row + {6'd0, head_tier[3:2]};
    row_q[23:16] <= write_row + {6'd0, head_tier[5:4]};
    rotate_q <= head_rotate;
    length_q <= head_length;
    over_1 <= head_length > WRITE_1;
    over_2 <= head_length > WRITE_2;
  end

  generate
    for (lane = 0; lane < 36; lane = lane + 1) begin : g_out
      assign packet_lanes[32*lane +: 32] = lane_q[33*lane +: 32];
      assign packet_lane_valid[lane] = lane_q[33*lane+32];
    end
  endgenerate

  assign packet_valid = valid_8;
  assign packet_length = length_q;
  assign packet_row = row_q;
  assign packet_rotate = rotate_q;

  // WRITE CLOCK REQUEST
  // Staging takes group 0 at edge 9, groups 1 and 2 at edges 10 and 11 when
  // the packet reaches them, and each staged group is written one edge later.
  assign bwr_request = valid_7 | valid_8 | (valid_9 & over_1) | (valid_10 & over_2);

endmodule
