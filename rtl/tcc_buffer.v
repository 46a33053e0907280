// Twelve-bank circular packet buffer with its pointers and accounting.
module tcc_buffer #(
  parameter S = 40                          // record slots a crossing
) (
  input  wire              clk,             // clk_core_root
  input  wire              clk_bwr_west,    // banks 0 to 5
  input  wire              clk_bwr_east,    // banks 6 to 11
  input  wire              rst_n,
  input  wire              scan_en,

  // FRAME SLOT TIMING
  input  wire              slot_pulse,

  // PACKET FROM THE PACKER
  input  wire              packet_valid,
  input  wire [4:0]        packet_length,
  input  wire [36*32-1:0]  packet_lanes,
  input  wire [35:0]       packet_lane_valid,
  input  wire [23:0]       packet_row,
  input  wire [11:0]       packet_rotate,

  // OCCUPANCY THRESHOLDS
  input  wire [11:0]       occ_t1,
  input  wire [11:0]       occ_t2,

  // POINTERS AND OCCUPANCY
  output wire [7:0]        write_row,
  output wire [3:0]        write_col,
  output wire [11:0]       occupancy,
  output wire [1:0]        occupancy_above, // {occupancy > OCC_T2, occupancy > OCC_T1}, with occupancy
  output wire [5:0]        free_space,      // 3072 less the occupancy, exact below 32 words

  // READ DATA AT THE CENTRE
  output wire              read_slot,       // read_data of a slot is loaded at the next edge
  output wire [383:0]      read_data,       // bank b at [32b+31:32b]
  output wire [2:0]        read_count,      // words of the slot, valid with read_data
  output wire [3:0]        read_first       // bank of the slot's first word
);

  localparam integer LMAX = 2 + (S + 1) / 2;
  localparam integer WORDS = (LMAX + 2) / 3;
  localparam [4:0] W = WORDS[4:0];

  genvar bank;

  // SLOT TIMING
  // slot_q[k] is high in the cycle that ends k edges after the slot pulse,
  // that is at pipeline edge 5 + k. A pulse that follows another by one cycle
  // is dropped, because the accounting needs two cycles between slots.
  reg  [8:1] slot_q;
  wire       slot_start = slot_pulse & ~slot_q[1];
  wire       prepare = slot_q[4];
  wire       decide = slot_q[5];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n)
      slot_q <= 8'd0;
    else
      slot_q <= {slot_q[7:1], slot_start};
  end

  assign read_slot = slot_q[8];

  // WRITE POINTER
  reg  [7:0] write_row_q;
  reg  [3:0] write_col_q;
  wire [5:0] write_sum = {2'b00, write_col_q} + {1'b0, packet_length};
  wire [1:0] write_carry = (write_sum >= 6'd36) ? 2'd3 : (write_sum >= 6'd24) ? 2'd2 : (write_sum >= 6'd12) ? 2'd1 : 2'd0;
  wire [3:0] write_wrap = {write_carry, 2'b00} + {write_carry[0], 3'b000};
  wire [3:0] write_next = write_sum[3:0] - write_wrap;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_row_q <= 8'd0;
      write_col_q <= 4'd0;
    end else if (packet_valid) begin
      write_row_q <= write_row_q + {6'd0, write_carry};
      write_col_q <= write_next;
    end
  end

  assign write_row = write_row_q;
  assign write_col = write_col_q;

  // ACCOUNTING
  // level: words of packets whose slot has left, less the words read.
  // occupancy: level plus the packet of the coming slot, taken at pipeline
  // edge 9 of the slot's crossing, which is edge 6 of the next crossing.
  // A packet that arrives off its slot waits in pending for the next one.
  reg        pending;
  reg  [4:0] pending_length;
  reg  [11:0] level;
  reg  [11:0] occupancy_q;
  reg  [2:0] take;
  wire [4:0] incoming = packet_valid ? packet_length : (pending ? pending_length : 5'd0);
  wire [4:0] incoming_ready = (incoming > W) ? W : incoming;
  wire [4:0] ready_sum = {2'b00, level[2:0]} + incoming_ready;
  wire [2:0] take_next = ((|level[11:3]) | (ready_sum >= 5'd6)) ? 3'd6 : ready_sum[2:0];

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      pending_length <= 5'd0;
    end else if (prepare) begin
      pending <= 1'b0;
      pending_length <= 5'd0;
    end else if (packet_valid) begin
      pending <= 1'b1;
      pending_length <= packet_length;
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      occupancy_q <= 12'd0;
      take <= 3'd0;
    end else if (prepare) begin
      occupancy_q <= level + {7'd0, incoming};
      take <= take_next;
    end
  end

  assign occupancy = occupancy_q;

  // READ POINTER
  reg  [7:0] read_row;
  reg  [3:0] read_col;
  wire [4:0] read_sum = {1'b0, read_col} + {2'b00, take};
  wire       read_carry = read_sum >= 5'd12;
  wire [3:0] read_next = read_carry ? read_sum[3:0] - 4'd12 : read_sum[3:0];
  wire [11:0] level_next = occupancy_q - {9'd0, take};

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      level <= 12'd0;
      read_row <= 8'd0;
      read_col <= 4'd0;
    end else if (decide) begin
      level <= level_next;
      read_row <= read_row + {7'd0, read_carry};
      read_col <= read_next;
    end
  end

  // CAP DECISIONS
  // The packer compares the occupancy with the thresholds and the free space
  // in the cycle after prepare, too soon after occupancy_q to do it there.
  // The distances of the next level to them are registered at every edge
  // instead, and prepare compares them with the incoming length. They follow
  // occupancy_q and take, which change only at prepare, and a prepare never
  // follows another by one cycle, so they are settled at the next prepare.
  // Each distance is held within the range that a length of up to 31 words
  // can tell apart.
  reg [5:0] reach_1;       // OCC_T1 + 1 - level, held within 0 to 32
  reg [5:0] reach_2;
  reg [5:0] space;         // 3072 - level, held within 0 to 63
  reg       above_1;
  reg       above_2;
  reg [5:0] free_q;

  wire signed [13:0] reach_1_full = $signed({2'b00, occ_t1}) + 14'sd1 - $signed({2'b00, level_next});
  wire signed [13:0] reach_2_full = $signed({2'b00, occ_t2}) + 14'sd1 - $signed({2'b00, level_next});
  wire        [11:0] space_full = 12'd3072 - level_next;   // the level never exceeds 3072
  wire        [5:0]  free_next = (space > {1'b0, incoming}) ? space - {1'b0, incoming} : 6'd0;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reach_1 <= 6'd32;
      reach_2 <= 6'd32;
      space <= 6'd63;
    end else begin
      reach_1 <= (reach_1_full < 0) ? 6'd0 : (reach_1_full > 14'sd32) ? 6'd32 : reach_1_full[5:0];
      reach_2 <= (reach_2_full < 0) ? 6'd0 : (reach_2_full > 14'sd32) ? 6'd32 : reach_2_full[5:0];
      space <= (space_full > 12'd63) ? 6'd63 : space_full[5:0];
    end
  end

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      above_1 <= 1'b0;
      above_2 <= 1'b0;
      free_q <= 6'd63;
    end else if (prepare) begin
      above_1 <= {1'b0, incoming} >= reach_1;
      above_2 <= {1'b0, incoming} >= reach_2;
      free_q <= free_next;
    end
  end

  assign occupancy_above = {above_2, above_1};
  assign free_space = free_q;

  // READ ADDRESS, EDGE 10, LATCHED BY THE BANKS AT EDGE 11
  wire read_west_clk;
  wire read_east_clk;

  tcc_clock_gate u_lgate_read_west (
    .clk         (clk),
    .enable      (decide),
    .scan_enable (scan_en),
    .gclk        (read_west_clk)
  );

  tcc_clock_gate u_lgate_read_east (
    .clk         (clk),
    .enable      (decide),
    .scan_enable (scan_en),
    .gclk        (read_east_clk)
  );

  wire [11:0] read_select;
  wire [95:0] read_row_next;
  wire [95:0] read_addr;
  reg  [11:0] read_enable;
  reg  [11:0] capture_enable;
  reg         centre_enable;

  generate
    for (bank = 0; bank < 12; bank = bank + 1) begin : g_read
      localparam [3:0] BANK = bank;

      wire [3:0] distance = (BANK >= read_col) ? BANK - read_col : BANK + 4'd12 - read_col;

      assign read_select[bank] = decide & (distance < {1'b0, take});
      assign read_row_next[8*bank +: 8] = read_row + {7'd0, BANK < read_col};

      wire       address_clk;
      reg  [7:0] address_q;

      if (bank < 6) begin : g_west
        assign address_clk = read_west_clk;
      end else begin : g_east
        assign address_clk = read_east_clk;
      end

      always @(posedge address_clk)
        address_q <= read_row_next[8*bank +: 8];

      assign read_addr[8*bank +: 8] = address_q;
    end
  endgenerate

  // The read enable lasts one cycle, so a bank reads only the words that
  // the accounting has made available to the slot.
  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_enable <= 12'd0;
      capture_enable <= 12'd0;
      centre_enable <= 1'b0;
    end else begin
      read_enable <= read_select;
      capture_enable <= read_enable;
      centre_enable <= |capture_enable;
    end
  end

  // SLOT COUNT AND FIRST BANK, EDGES 10 TO 13
  reg [2:0] count_10;
  reg [2:0] count_11;
  reg [2:0] count_12;
  reg [2:0] count_13;
  reg [3:0] first_10;
  reg [3:0] first_11;
  reg [3:0] first_12;
  reg [3:0] first_13;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_10 <= 3'd0;
      count_11 <= 3'd0;
      count_12 <= 3'd0;
      count_13 <= 3'd0;
      first_10 <= 4'd0;
      first_11 <= 4'd0;
      first_12 <= 4'd0;
      first_13 <= 4'd0;
    end else begin
      count_10 <= decide ? take : 3'd0;
      count_11 <= count_10;
      count_12 <= count_11;
      count_13 <= count_12;
      first_10 <= decide ? read_col : 4'd0;
      first_11 <= first_10;
      first_12 <= first_11;
      first_13 <= first_12;
    end
  end

  assign read_count = count_13;
  assign read_first = first_13;

  // WRITE STAGING, EDGES 9 TO 12
  // Group 0 of a packet is staged at edge 9 and groups 1 and 2 at edges 10
  // and 11. A staged word is written at the next edge of its wing clock.
  reg         group_1;
  reg         group_2;
  wire [11:0]  stage_enable;
  wire [95:0]  stage_addr;
  wire [383:0] stage_data;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      group_1 <= 1'b0;
      group_2 <= 1'b0;
    end else begin
      group_1 <= packet_valid;
      group_2 <= group_1;
    end
  end

  generate
    for (bank = 0; bank < 12; bank = bank + 1) begin : g_stage
      localparam [3:0] BANK = bank;

      wire       write_clk;
      wire [31:0] lane_data = packet_valid ? packet_lanes[32*bank +: 32] : (group_1 ? packet_lanes[32*(12+bank) +: 32] : packet_lanes[32*(24+bank) +: 32]);
      wire       lane_valid = packet_valid ? packet_lane_valid[bank] : (group_1 ? packet_lane_valid[12+bank] : (group_2 & packet_lane_valid[24+bank]));
      wire [7:0] lane_row = packet_valid ? packet_row[7:0] : (group_1 ? packet_row[15:8] : packet_row[23:16]);
      wire [3:0] lane_rotate = packet_valid ? packet_rotate[3:0] : (group_1 ? packet_rotate[7:4] : packet_rotate[11:8]);
      wire [7:0] lane_addr = lane_row + {7'd0, BANK < lane_rotate};

      if (bank < 6) begin : g_west
        assign write_clk = clk_bwr_west;
      end else begin : g_east
        assign write_clk = clk_bwr_east;
      end

      reg        enable_q;
      reg  [7:0] addr_q;
      reg [31:0] data_q;

      always @(posedge write_clk or negedge rst_n) begin
        if (!rst_n)
          enable_q <= 1'b0;
        else
          enable_q <= lane_valid;
      end

      always @(posedge write_clk) begin
        addr_q <= lane_addr;
        data_q <= lane_data;
      end

      assign stage_enable[bank] = enable_q;
      assign stage_addr[8*bank +: 8] = addr_q;
      assign stage_data[32*bank +: 32] = data_q;
    end
  endgenerate

  // BANKS
  wire [383:0] bank_data;

  tcc_sram u_bank_0 (
    .clk_write    (clk_bwr_west),
    .write_enable (stage_enable[0]),
    .write_addr   (stage_addr[7:0]),
    .write_data   (stage_data[31:0]),
    .clk_read     (clk),
    .read_enable  (read_enable[0]),
    .read_addr    (read_addr[7:0]),
    .read_data    (bank_data[31:0])
  );

  tcc_sram u_bank_1 (
    .clk_write    (clk_bwr_west),
    .write_enable (stage_enable[1]),
    .write_addr   (stage_addr[15:8]),
    .write_data   (stage_data[63:32]),
    .clk_read     (clk),
    .read_enable  (read_enable[1]),
    .read_addr    (read_addr[15:8]),
    .read_data    (bank_data[63:32])
  );

  tcc_sram u_bank_2 (
    .clk_write    (clk_bwr_west),
    .write_enable (stage_enable[2]),
    .write_addr   (stage_addr[23:16]),
    .write_data   (stage_data[95:64]),
    .clk_read     (clk),
    .read_enable  (read_enable[2]),
    .read_addr    (read_addr[23:16]),
    .read_data    (bank_data[95:64])
  );

  tcc_sram u_bank_3 (
    .clk_write    (clk_bwr_west),
    .write_enable (stage_enable[3]),
    .write_addr   (stage_addr[31:24]),
    .write_data   (stage_data[127:96]),
    .clk_read     (clk),
    .read_enable  (read_enable[3]),
    .read_addr    (read_addr[31:24]),
    .read_data    (bank_data[127:96])
  );

  tcc_sram u_bank_4 (
    .clk_write    (clk_bwr_west),
    .write_enable (stage_enable[4]),
    .write_addr   (stage_addr[39:32]),
    .write_data   (stage_data[159:128]),
    .clk_read     (clk),
    .read_enable  (read_enable[4]),
    .read_addr    (read_addr[39:32]),
    .read_data    (bank_data[159:128])
  );

  tcc_sram u_bank_5 (
    .clk_write    (clk_bwr_west),
    .write_enable (stage_enable[5]),
    .write_addr   (stage_addr[47:40]),
    .write_data   (stage_data[191:160]),
    .clk_read     (clk),
    .read_enable  (read_enable[5]),
    .read_addr    (read_addr[47:40]),
    .read_data    (bank_data[191:160])
  );

  tcc_sram u_bank_6 (
    .clk_write    (clk_bwr_east),
    .write_enable (stage_enable[6]),
    .write_addr   (stage_addr[55:48]),
    .write_data   (stage_data[223:192]),
    .clk_read     (clk),
    .read_enable  (read_enable[6]),
    .read_addr    (read_addr[55:48]),
    .read_data    (bank_data[223:192])
  );

  tcc_sram u_bank_7 (
    .clk_write    (clk_bwr_east),
    .write_enable (stage_enable[7]),
    .write_addr   (stage_addr[63:56]),
    .write_data   (stage_data[255:224]),
    .clk_read     (clk),
    .read_enable  (read_enable[7]),
    .read_addr    (read_addr[63:56]),
    .read_data    (bank_data[255:224])
  );

  tcc_sram u_bank_8 (
    .clk_write    (clk_bwr_east),
    .write_enable (stage_enable[8]),
    .write_addr   (stage_addr[71:64]),
    .write_data   (stage_data[287:256]),
    .clk_read     (clk),
    .read_enable  (read_enable[8]),
    .read_addr    (read_addr[71:64]),
    .read_data    (bank_data[287:256])
  );

  tcc_sram u_bank_9 (
    .clk_write    (clk_bwr_east),
    .write_enable (stage_enable[9]),
    .write_addr   (stage_addr[79:72]),
    .write_data   (stage_data[319:288]),
    .clk_read     (clk),
    .read_enable  (read_enable[9]),
    .read_addr    (read_addr[79:72]),
    .read_data    (bank_data[319:288])
  );

  tcc_sram u_bank_10 (
    .clk_write    (clk_bwr_east),
    .write_enable (stage_enable[10]),
    .write_addr   (stage_addr[87:80]),
    .write_data   (stage_data[351:320]),
    .clk_read     (clk),
    .read_enable  (read_enable[10]),
    .read_addr    (read_addr[87:80]),
    .read_data    (bank_data[351:320])
  );

  tcc_sram u_bank_11 (
    .clk_write    (clk_bwr_east),
    .write_enable (stage_enable[11]),
    .write_addr   (stage_addr[95:88]),
    .write_data   (stage_data[383:352]),
    .clk_read     (clk),
    .read_enable  (read_enable[11]),
    .read_addr    (read_addr[95:88]),
    .read_data    (bank_data[383:352])
  );

  // READ CAPTURE AT THE BANKS, EDGE 12
  // The banks give read data after the falling edge, so it is captured at
  // the next rising edge.
  wire [11:0] capture_clk;

  tcc_clock_gate u_lgate_capture_0 (
    .clk         (clk),
    .enable      (capture_enable[0]),
    .scan_enable (scan_en),
    .gclk        (capture_clk[0])
  );

  tcc_clock_gate u_lgate_capture_1 (
    .clk         (clk),
    .enable      (capture_enable[1]),
    .scan_enable (scan_en),
    .gclk        (capture_clk[1])
  );

  tcc_clock_gate u_lgate_capture_2 (
    .clk         (clk),
    .enable      (capture_enable[2]),
    .scan_enable (scan_en),
    .gclk        (capture_clk[2])
  );

  tcc_clock_gate u_lgate_capture_3 (
    .clk         (clk),
    .enable      (capture_enable[3]),
    .scan_enable (scan_en),
    .gclk        (capture_clk[3])
  );

  tcc_clock_gate u_lgate_capture_4 (
    .clk         (clk),
    .enable      (capture_enable[4]),
    .scan_enable (scan_en),
    .gclk        (capture_clk[4])
  );

  tcc_clock_gate u_lgate_capture_5 (
    .clk         (clk),
    .enable      (capture_enable[5]),
    .scan_enable (scan_en),
    .gclk        (capture_clk[5])
  );

  tcc_clock_gate u_lgate_capture_6 (
    .clk         (clk),
    .enable      (capture_enable[6]),
    .scan_enable (scan_en),
    .gclk        (capture_clk[6])
  );

  tcc_clock_gate u_lgate_capture_7 (
    .clk         (clk),
    .enable      (capture_enable[7]),
    .scan_enable (scan_en),
    .gclk        (capture_clk[7])
  );

  tcc_clock_gate u_lgate_capture_8 (
    .clk         (clk),
    .enable      (capture_enable[8]),
    .scan_enable (scan_en),
    .gclk        (capture_clk[8])
  );

  tcc_clock_gate u_lgate_capture_9 (
    .clk         (clk),
    .enable      (capture_enable[9]),
    .scan_enable (scan_en),
    .gclk        (capture_clk[9])
  );

  tcc_clock_gate u_lgate_capture_10 (
    .clk         (clk),
    .enable      (capture_enable[10]),
    .scan_enable (scan_en),
    .gclk        (capture_clk[10])
  );

  tcc_clock_gate u_lgate_capture_11 (
    .clk         (clk),
    .enable      (capture_enable[11]),
    .scan_enable (scan_en),
    .gclk        (capture_clk[11])
  );

  wire [383:0] capture;

  generate
    for (bank = 0; bank < 12; bank = bank + 1) begin : g_capture
      reg [31:0] capture_q;

      always @(posedge capture_clk[bank])
        capture_q <= bank_data[32*bank +: 32];

      assign capture[32*bank +: 32] = capture_q;
    end
  endgenerate

  // READ DATA AT THE CENTRE, EDGE 13
  wire centre_clk;

  tcc_clock_gate u_lgate_centre (
    .clk         (clk),
    .enable      (centre_enable),
    .scan_enable (scan_en),
    .gclk        (centre_clk)
  );

  reg [383:0] centre_q;

  always @(posedge centre_clk)
    centre_q <= capture;

  assign read_data = centre_q;

endmodule
