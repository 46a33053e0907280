// Clock tree with three of seven clk_core flip-flops behind a gate, and one clk_ring flip-flop.
module cordelia_tcc(clk_core, clk_ring, clk_scan, test_mode, scan_en, enable, data, result);
  input clk_core;
  input clk_ring;
  input clk_scan;
  input test_mode;
  input scan_en;
  input enable;
  input [7:0] data;
  output [7:0] result;
  wire core_root;
  wire core_tree;
  wire core_gated;
  wire ring_root;

  // CORE TREE
  sky130_fd_sc_hd__mux2_4 core_mux (.A0(clk_core), .A1(clk_scan), .S(test_mode), .X(core_root));
  sky130_fd_sc_hd__clkbuf_8 core_buffer (.A(core_root), .X(core_tree));
  sky130_fd_sc_hd__sdlclkp_4 core_gate (.CLK(core_tree), .GATE(enable), .SCE(scan_en), .GCLK(core_gated));
  sky130_fd_sc_hd__dfxtp_1 gated_0 (.CLK(core_gated), .D(data[0]), .Q(result[0]));
  sky130_fd_sc_hd__dfxtp_1 gated_1 (.CLK(core_gated), .D(data[1]), .Q(result[1]));
  sky130_fd_sc_hd__dfxtp_1 gated_2 (.CLK(core_gated), .D(data[2]), .Q(result[2]));
  sky130_fd_sc_hd__dfxtp_1 free_3 (.CLK(core_tree), .D(data[3]), .Q(result[3]));
  sky130_fd_sc_hd__dfxtp_1 free_4 (.CLK(core_tree), .D(data[4]), .Q(result[4]));
  sky130_fd_sc_hd__dfxtp_1 free_5 (.CLK(core_root), .D(data[5]), .Q(result[5]));
  sky130_fd_sc_hd__dfxtp_1 free_6 (.CLK(core_root), .D(data[6]), .Q(result[6]));

  // RING TREE
  sky130_fd_sc_hd__mux2_4 ring_mux (.A0(clk_ring), .A1(clk_scan), .S(test_mode), .X(ring_root));
  sky130_fd_sc_hd__dfxtp_1 ring_7 (.CLK(ring_root), .D(data[7]), .Q(result[7]));
endmodule
