// Threshold-and-pack trigger concentrator for one detector module.
module cordelia_tcc #(
  parameter S = 40                    // record slots a crossing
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

endmodule
