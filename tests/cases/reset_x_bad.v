// Block shell whose frame strobe comes from a flip-flop without reset that only feeds itself.
module cordelia_tcc(clk_core, rst_core_n, link_word, link_valid, frame_data, frame_strobe, clk_ring, rst_ring_n,
    ring_in_data, ring_in_strobe, ring_out_data, ring_out_strobe, clk_scan, test_mode, scan_en, scan_in,
    scan_out);
  input clk_core;
  input rst_core_n;
  input [767:0] link_word;
  input [23:0] link_valid;
  output [191:0] frame_data;
  output frame_strobe;
  input clk_ring;
  input rst_ring_n;
  input [7:0] ring_in_data;
  input ring_in_strobe;
  output [7:0] ring_out_data;
  output ring_out_strobe;
  input clk_scan;
  input test_mode;
  input scan_en;
  input [15:0] scan_in;
  output [15:0] scan_out;
  wire strobe_next;
  wire ring_next;
  wire low;

  // CORE
  sky130_fd_sc_hd__inv_1 strobe_toggle (.A(frame_strobe), .Y(strobe_next));
  sky130_fd_sc_hd__dfxtp_1 strobe_q (.CLK(clk_core), .D(strobe_next), .Q(frame_strobe));
  sky130_fd_sc_hd__conb_1 tie (.HI(), .LO(low));
  assign frame_data = 192'd0;

  // RING
  sky130_fd_sc_hd__dfrtp_1 ring_strobe_q (.CLK(clk_ring), .D(ring_in_strobe), .RESET_B(rst_ring_n), .Q(ring_out_strobe));
  assign ring_out_data = {8{low}};
  assign scan_out = 16'd0;
endmodule
