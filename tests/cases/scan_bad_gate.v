// Block shell like the good scan case, but the gate of region B has its scan enable tied low.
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
  wire core_root, ring_root, clk_a, clk_b, en_a, en_b, low;
  wire c0_0, c0_1, c1_0, c1_1, c1_lock, c1_2, c2_0, c2_buffer, c3_0, c3_inverted, c15_0;

  // CLOCKS
  sky130_fd_sc_hd__mux2_4 u_clk_mux_core (.A0(clk_core), .A1(clk_scan), .S(test_mode), .X(core_root));
  sky130_fd_sc_hd__mux2_4 u_clk_mux_ring (.A0(clk_ring), .A1(clk_scan), .S(test_mode), .X(ring_root));
  sky130_fd_sc_hd__sdlclkp_4 u_gate_a (.CLK(core_root), .GATE(en_a), .SCE(scan_en), .GCLK(clk_a));
  sky130_fd_sc_hd__sdlclkp_4 u_gate_b (.CLK(core_root), .GATE(en_b), .SCE(low), .GCLK(clk_b));
  sky130_fd_sc_hd__conb_1 u_tie (.HI(), .LO(low));

  // CHAIN 0, GATED REGION A
  sky130_fd_sc_hd__sdfrtp_1 c0_q0 (.CLK(clk_a), .D(link_valid[0]), .SCD(scan_in[0]), .SCE(scan_en), .RESET_B(rst_core_n), .Q(c0_0));
  sky130_fd_sc_hd__sdfrtp_1 c0_q1 (.CLK(clk_a), .D(link_valid[1]), .SCD(c0_0), .SCE(scan_en), .RESET_B(rst_core_n), .Q(c0_1));
  sky130_fd_sc_hd__sdfxtp_1 c0_q2 (.CLK(clk_a), .D(c0_0), .SCD(c0_1), .SCE(scan_en), .Q(scan_out[0]));

  // CHAIN 1, FREE INTO REGION B THROUGH A LOCK-UP LATCH
  sky130_fd_sc_hd__sdfxtp_1 c1_q0 (.CLK(core_root), .D(link_valid[2]), .SCD(scan_in[1]), .SCE(scan_en), .Q(c1_0));
  sky130_fd_sc_hd__sdfxtp_1 c1_q1 (.CLK(core_root), .D(c1_0), .SCD(c1_0), .SCE(scan_en), .Q(c1_1));
  sky130_fd_sc_hd__dlxtn_1 c1_lockup (.GATE_N(core_root), .D(c1_1), .Q(c1_lock));
  sky130_fd_sc_hd__sdfxtp_1 c1_q2 (.CLK(clk_b), .D(link_valid[3]), .SCD(c1_lock), .SCE(scan_en), .Q(c1_2));
  sky130_fd_sc_hd__sdfxtp_1 c1_q3 (.CLK(clk_b), .D(c1_2), .SCD(c1_2), .SCE(scan_en), .Q(scan_out[1]));

  // CHAIN 2, WITH A BUFFER
  sky130_fd_sc_hd__sdfxtp_1 c2_q0 (.CLK(core_root), .D(link_valid[4]), .SCD(scan_in[2]), .SCE(scan_en), .Q(c2_0));
  sky130_fd_sc_hd__buf_2 c2_hold (.A(c2_0), .X(c2_buffer));
  sky130_fd_sc_hd__sdfxtp_1 c2_q1 (.CLK(core_root), .D(link_valid[5]), .SCD(c2_buffer), .SCE(scan_en), .Q(scan_out[2]));

  // CHAIN 3, INVERTED
  sky130_fd_sc_hd__sdfxtp_1 c3_q0 (.CLK(clk_a), .D(link_valid[6]), .SCD(scan_in[3]), .SCE(scan_en), .Q(c3_0));
  sky130_fd_sc_hd__inv_1 c3_invert (.A(c3_0), .Y(c3_inverted));
  sky130_fd_sc_hd__sdfxtp_1 c3_q1 (.CLK(clk_a), .D(link_valid[7]), .SCD(c3_inverted), .SCE(scan_en), .Q(scan_out[3]));

  // CHAINS 4 TO 14, ONE FLIP-FLOP EACH, THE GATE ENABLES AMONG THEM
  sky130_fd_sc_hd__sdfrtp_1 c4_q0 (.CLK(core_root), .D(link_valid[8]), .SCD(scan_in[4]), .SCE(scan_en), .RESET_B(rst_core_n), .Q(en_a));
  assign scan_out[4] = en_a;
  sky130_fd_sc_hd__sdfrtp_1 c5_q0 (.CLK(core_root), .D(link_valid[9]), .SCD(scan_in[5]), .SCE(scan_en), .RESET_B(rst_core_n), .Q(en_b));
  assign scan_out[5] = en_b;
  sky130_fd_sc_hd__sdfxtp_1 c6_q0 (.CLK(clk_b), .D(link_valid[10]), .SCD(scan_in[6]), .SCE(scan_en), .Q(scan_out[6]));
  sky130_fd_sc_hd__sdfxtp_1 c7_q0 (.CLK(clk_a), .D(link_valid[11]), .SCD(scan_in[7]), .SCE(scan_en), .Q(scan_out[7]));
  sky130_fd_sc_hd__sdfxtp_1 c8_q0 (.CLK(core_root), .D(link_valid[12]), .SCD(scan_in[8]), .SCE(scan_en), .Q(scan_out[8]));
  sky130_fd_sc_hd__sdfxtp_1 c9_q0 (.CLK(clk_b), .D(link_valid[13]), .SCD(scan_in[9]), .SCE(scan_en), .Q(scan_out[9]));
  sky130_fd_sc_hd__sdfxtp_1 c10_q0 (.CLK(clk_a), .D(link_valid[14]), .SCD(scan_in[10]), .SCE(scan_en), .Q(scan_out[10]));
  sky130_fd_sc_hd__sdfxtp_1 c11_q0 (.CLK(core_root), .D(link_valid[15]), .SCD(scan_in[11]), .SCE(scan_en), .Q(scan_out[11]));
  sky130_fd_sc_hd__sdfxtp_1 c12_q0 (.CLK(clk_b), .D(link_valid[16]), .SCD(scan_in[12]), .SCE(scan_en), .Q(scan_out[12]));
  sky130_fd_sc_hd__sdfxtp_1 c13_q0 (.CLK(clk_a), .D(link_valid[17]), .SCD(scan_in[13]), .SCE(scan_en), .Q(scan_out[13]));
  sky130_fd_sc_hd__sdfxtp_1 c14_q0 (.CLK(core_root), .D(link_valid[18]), .SCD(scan_in[14]), .SCE(scan_en), .Q(scan_out[14]));

  // CHAIN 15, RING TREE
  sky130_fd_sc_hd__sdfrtp_1 c15_q0 (.CLK(ring_root), .D(ring_in_strobe), .SCD(scan_in[15]), .SCE(scan_en), .RESET_B(rst_ring_n), .Q(c15_0));
  sky130_fd_sc_hd__sdfrtp_1 c15_q1 (.CLK(ring_root), .D(c15_0), .SCD(c15_0), .SCE(scan_en), .RESET_B(rst_ring_n), .Q(ring_out_strobe));
  assign scan_out[15] = ring_out_strobe;
endmodule
