// Threshold-and-pack trigger concentrator for one detector module.
module cordelia_tcc #(
  parameter S = 48                    // record slots a crossing
) (
  // CORE CLOCK AND RESET
  input  wire           clk_core,
  input  wire           rst_core_n,

  // LINKS
  input  wire [767:0]   link_word,
  input  wire [23:0]    link_valid,

  // FRAME
  output wire [191:0]   frame_data,
  output wire           frame_strobe,

  // RING
  input  wire           clk_ring,
  input  wire           rst_ring_n,
  input  wire [7:0]     ring_in_data,
  input  wire           ring_in_strobe,
  output wire [7:0]     ring_out_data,
  output wire           ring_out_strobe,

  // TEST
  input  wire           clk_scan,
  input  wire           test_mode,
  input  wire           scan_en,
  input  wire [15:0]    scan_in,
  output wire [15:0]    scan_out
);

  // ROOT CLOCKS AND RESETS
  wire clk_core_root;
  wire clk_ring_root;
  wire core_rst_n;
  wire ring_rst_n;

  tcc_clock_mux u_clk_mux_core (
    .clk_func    (clk_core),
    .clk_test    (clk_scan),
    .select_test (test_mode),
    .clk_out     (clk_core_root)
  );

  // Test input from the core root, so the ring flip-flops shift on the core trunk beside its leaves.
  tcc_clock_mux u_clk_mux_ring (
    .clk_func    (clk_ring),
    .clk_test    (clk_core_root),
    .select_test (test_mode),
    .clk_out     (clk_ring_root)
  );

  tcc_reset_sync u_rst_sync_core (
    .clk       (clk_core_root),
    .rst_in_n  (rst_core_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  tcc_reset_sync u_rst_sync_ring (
    .clk       (clk_ring_root),
    .rst_in_n  (rst_ring_n),
    .test_mode (test_mode),
    .rst_out_n (ring_rst_n)
  );

  // Scan chains are stitched during layout.
  assign scan_out = 16'd0;

  // SETTINGS AND STATUS
  wire [23:0]  link_mask;
  wire [4:0]   ref_link;
  wire [1:0]   release_delay;
  wire         relock;
  wire [11:0]  occ_t1;
  wire [5:0]   occ_lim1;
  wire [11:0]  occ_t2;
  wire [5:0]   occ_lim2;
  wire [11:0]  occupancy;
  wire [23:0]  link_error;

  wire [3:0]   thresh_wake;
  wire         thresh_write;
  wire [5:0]   thresh_index;
  wire [13:0]  thresh_write_data;
  wire [55:0]  thresh_read_data;

  // REGIONAL CLOCK GATES
  // Each enable flip-flop drives its gate directly, so the enable path
  // needs no timing exception.
  wire [3:0]   group_clock_request;
  wire         cmp_request;
  wire         bwr_request;

  reg  [3:0]   en_fe_q;
  reg          en_cmp_q;
  reg          en_bwr_q;

  always @(posedge clk_core_root or negedge core_rst_n) begin
    if (!core_rst_n) begin
      en_fe_q  <= 4'd0;
      en_cmp_q <= 1'b0;
      en_bwr_q <= 1'b0;
    end else begin
      en_fe_q  <= group_clock_request | thresh_wake;
      en_cmp_q <= cmp_request;
      en_bwr_q <= bwr_request;
    end
  end

  wire [3:0] clk_fe;
  wire       clk_cmp;
  wire       clk_bwr_west;
  wire       clk_bwr_east;

  tcc_clock_gate u_gate_fe0 (
    .clk         (clk_core_root),
    .enable      (en_fe_q[0]),
    .scan_enable (scan_en),
    .gclk        (clk_fe[0])
  );

  tcc_clock_gate u_gate_fe1 (
    .clk         (clk_core_root),
    .enable      (en_fe_q[1]),
    .scan_enable (scan_en),
    .gclk        (clk_fe[1])
  );

  tcc_clock_gate u_gate_fe2 (
    .clk         (clk_core_root),
    .enable      (en_fe_q[2]),
    .scan_enable (scan_en),
    .gclk        (clk_fe[2])
  );

  tcc_clock_gate u_gate_fe3 (
    .clk         (clk_core_root),
    .enable      (en_fe_q[3]),
    .scan_enable (scan_en),
    .gclk        (clk_fe[3])
  );

  tcc_clock_gate u_gate_cmp (
    .clk         (clk_core_root),
    .enable      (en_cmp_q),
    .scan_enable (scan_en),
    .gclk        (clk_cmp)
  );

  tcc_clock_gate u_gate_bwr_west (
    .clk         (clk_core_root),
    .enable      (en_bwr_q),
    .scan_enable (scan_en),
    .gclk        (clk_bwr_west)
  );

  tcc_clock_gate u_gate_bwr_east (
    .clk         (clk_core_root),
    .enable      (en_bwr_q),
    .scan_enable (scan_en),
    .gclk        (clk_bwr_east)
  );

  // CROSSING TIMER
  wire [95:0]  link_tag;
  wire         locked;
  wire [3:0]   window_tag;
  wire         pop_strobe;
  wire         release_strobe;
  wire [3:0]   release_tag;
  wire [11:0]  release_count;
  wire         slot_pulse;
  wire [3:0]   group_released;
  wire [23:0]  link_missing;

  genvar link;
  generate
    for (link = 0; link < 24; link = link + 1) begin : g_link_tag
      assign link_tag[4*link +: 4] = link_word[32*link+28 +: 4];
    end
  endgenerate

  tcc_crossing_timer u_timer (
    .clk            (clk_core_root),
    .rst_n          (core_rst_n),
    .link_tag       (link_tag),
    .link_valid     (link_valid),
    .ref_link       (ref_link),
    .release_delay  (release_delay),
    .relock         (relock),
    .group_released (group_released),
    .link_missing   (link_missing),
    .locked         (locked),
    .window_tag     (window_tag),
    .pop_strobe     (pop_strobe),
    .release_strobe (release_strobe),
    .release_tag    (release_tag),
    .release_count  (release_count),
    .slot_pulse     (slot_pulse)
  );

  // FRONT-END GROUPS
  wire [31:0]  slot_survive;
  wire [223:0] slot_code;
  wire [159:0] slot_rank;
  wire [19:0]  slot_count;
  wire [91:0]  slot_sum;

  genvar group;
  generate
    for (group = 0; group < 4; group = group + 1) begin : g_group
      tcc_group #(
        .GROUP (group)
      ) u_group (
        .clk               (clk_fe[group]),
        .rst_n             (core_rst_n),
        .link_word         (link_word[192*group +: 192]),
        .link_valid        (link_valid[6*group +: 6]),
        .link_mask         (link_mask[6*group +: 6]),
        .link_error        (link_error[6*group +: 6]),
        .link_missing      (link_missing[6*group +: 6]),
        .locked            (locked),
        .window_tag        (window_tag),
        .pop_strobe        (pop_strobe),
        .release_strobe    (release_strobe),
        .released          (group_released[group]),
        .thresh_write      (thresh_write),
        .thresh_index      (thresh_index),
        .thresh_write_data (thresh_write_data),
        .thresh_read_data  (thresh_read_data[14*group +: 14]),
        .slot_survive      (slot_survive[8*group +: 8]),
        .slot_code         (slot_code[56*group +: 56]),
        .slot_rank         (slot_rank[40*group +: 40]),
        .slot_count        (slot_count[5*group +: 5]),
        .slot_sum          (slot_sum[23*group +: 23]),
        .clock_request     (group_clock_request[group])
      );
    end
  endgenerate

  // JOIN
  wire         cross_valid;
  wire [95:0]  cell_survive;
  wire [671:0] cell_slot;
  wire [671:0] cell_code;
  wire [3:0]   cross_tag;
  wire [6:0]   cross_survivors;
  wire         cross_link_error;
  wire [11:0]  cross_release_count;
  wire [24:0]  cross_sum;

  tcc_join u_join (
    .clk                 (clk_core_root),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .release_strobe      (release_strobe),
    .release_tag         (release_tag),
    .release_count       (release_count),
    .group_released      (group_released),
    .link_missing        (link_missing),
    .slot_survive        (slot_survive),
    .slot_code           (slot_code),
    .slot_rank           (slot_rank),
    .slot_count          (slot_count),
    .slot_sum            (slot_sum),
    .cross_valid         (cross_valid),
    .cell_survive        (cell_survive),
    .cell_slot           (cell_slot),
    .cell_code           (cell_code),
    .cross_tag           (cross_tag),
    .cross_survivors     (cross_survivors),
    .cross_link_error    (cross_link_error),
    .cross_release_count (cross_release_count),
    .cross_sum           (cross_sum),
    .cmp_request         (cmp_request)
  );

  // The crossbar's clock runs exactly for crossings with a survivor.
  always @(posedge clk_core_root) begin
    if (cross_valid)
      assert (en_cmp_q == |cell_survive);
  end

  // CROSSBAR
  wire [14*S-1:0] records;

  tcc_crossbar #(
    .S (S)
  ) u_crossbar (
    .clk          (clk_cmp),
    .cell_survive (cell_survive),
    .cell_slot    (cell_slot),
    .cell_code    (cell_code),
    .records      (records)
  );

  // PACKER
  wire [7:0]       write_row;
  wire [3:0]       write_col;
  wire [1:0]       occupancy_above;
  wire [5:0]       free_space;
  wire             packet_valid;
  wire [4:0]       packet_length;
  wire [36*32-1:0] packet_lanes;
  wire [35:0]      packet_lane_valid;
  wire [23:0]      packet_row;
  wire [11:0]      packet_rotate;

  tcc_packer #(
    .S (S)
  ) u_packer (
    .clk                 (clk_core_root),
    .rst_n               (core_rst_n),
    .scan_en             (scan_en),
    .cross_valid         (cross_valid),
    .cross_tag           (cross_tag),
    .cross_survivors     (cross_survivors),
    .cross_link_error    (cross_link_error),
    .cross_release_count (cross_release_count),
    .cross_sum           (cross_sum),
    .records             (records),
    .occ_lim1            (occ_lim1),
    .occ_lim2            (occ_lim2),
    .occupancy_above     (occupancy_above),
    .free_space          (free_space),
    .write_row           (write_row),
    .write_col           (write_col),
    .packet_valid        (packet_valid),
    .packet_length       (packet_length),
    .packet_lanes        (packet_lanes),
    .packet_lane_valid   (packet_lane_valid),
    .packet_row          (packet_row),
    .packet_rotate       (packet_rotate),
    .bwr_request         (bwr_request)
  );

  // BUFFER
  wire         read_slot;
  wire [383:0] read_data;
  wire [2:0]   read_count;
  wire [3:0]   read_first;

  tcc_buffer #(
    .S (S)
  ) u_buffer (
    .clk               (clk_core_root),
    .clk_bwr_west      (clk_bwr_west),
    .clk_bwr_east      (clk_bwr_east),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .slot_pulse        (slot_pulse),
    .packet_valid      (packet_valid),
    .packet_length     (packet_length),
    .packet_lanes      (packet_lanes),
    .packet_lane_valid (packet_lane_valid),
    .packet_row        (packet_row),
    .packet_rotate     (packet_rotate),
    .occ_t1            (occ_t1),
    .occ_t2            (occ_t2),
    .write_row         (write_row),
    .write_col         (write_col),
    .occupancy         (occupancy),
    .occupancy_above   (occupancy_above),
    .free_space        (free_space),
    .read_slot         (read_slot),
    .read_data         (read_data),
    .read_count        (read_count),
    .read_first        (read_first)
  );

  // FRAME
  tcc_frame u_frame (
    .clk          (clk_core_root),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .read_slot    (read_slot),
    .read_data    (read_data),
    .read_count   (read_count),
    .read_first   (read_first),
    .frame_data   (frame_data),
    .frame_strobe (frame_strobe)
  );

  // CONFIGURATION
  wire         access_request;
  wire         access_write;
  wire [7:0]   access_addr;
  wire [15:0]  access_write_data;
  wire         access_done;
  wire         access_bad_addr;
  wire [15:0]  access_read_data;

  tcc_config #(
    .S (S)
  ) u_config (
    .clk               (clk_core_root),
    .rst_n             (core_rst_n),
    .access_request    (access_request),
    .access_write      (access_write),
    .access_addr       (access_addr),
    .access_write_data (access_write_data),
    .access_done       (access_done),
    .access_bad_addr   (access_bad_addr),
    .access_read_data  (access_read_data),
    .thresh_wake       (thresh_wake),
    .thresh_write      (thresh_write),
    .thresh_index      (thresh_index),
    .thresh_write_data (thresh_write_data),
    .thresh_read_data  (thresh_read_data),
    .link_mask         (link_mask),
    .ref_link          (ref_link),
    .release_delay     (release_delay),
    .relock            (relock),
    .occ_t1            (occ_t1),
    .occ_lim1          (occ_lim1),
    .occ_t2            (occ_t2),
    .occ_lim2          (occ_lim2),
    .locked            (locked),
    .link_error        (link_error),
    .occupancy         (occupancy)
  );

  // RING AND BRIDGE
  wire         ring_request;
  wire         ring_request_write;
  wire [7:0]   ring_request_addr;
  wire [15:0]  ring_request_write_data;
  wire         ring_busy;
  wire         ring_core_in_reset;
  wire         ring_reply;
  wire         ring_reply_failed;
  wire         ring_reply_bad_addr;
  wire [15:0]  ring_read_data;

  tcc_ring u_ring (
    .clk                (clk_ring_root),
    .rst_n              (ring_rst_n),
    .in_data            (ring_in_data),
    .in_strobe          (ring_in_strobe),
    .out_data           (ring_out_data),
    .out_strobe         (ring_out_strobe),
    .request            (ring_request),
    .request_write      (ring_request_write),
    .request_addr       (ring_request_addr),
    .request_write_data (ring_request_write_data),
    .busy               (ring_busy),
    .core_in_reset      (ring_core_in_reset),
    .reply              (ring_reply),
    .reply_failed       (ring_reply_failed),
    .reply_bad_addr     (ring_reply_bad_addr),
    .reply_read_data    (ring_read_data)
  );

  tcc_ring_bridge u_bridge (
    .clk_ring            (clk_ring_root),
    .rst_ring_n          (ring_rst_n),
    .ring_request        (ring_request),
    .ring_write          (ring_request_write),
    .ring_addr           (ring_request_addr),
    .ring_write_data     (ring_request_write_data),
    .ring_busy           (ring_busy),
    .ring_core_in_reset  (ring_core_in_reset),
    .ring_reply          (ring_reply),
    .ring_reply_failed   (ring_reply_failed),
    .ring_reply_bad_addr (ring_reply_bad_addr),
    .ring_read_data      (ring_read_data),
    .clk_core            (clk_core_root),
    .rst_core_n          (core_rst_n),
    .core_request        (access_request),
    .core_write          (access_write),
    .core_addr           (access_addr),
    .core_write_data     (access_write_data),
    .core_done           (access_done),
    .core_bad_addr       (access_bad_addr),
    .core_read_data      (access_read_data)
  );

endmodule
