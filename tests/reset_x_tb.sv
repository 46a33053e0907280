`timescale 1ns/1ps

module reset_x_tb;

  // PORTS
  logic           clk_core = 0;
  logic           clk_ring = 0;
  logic           clk_scan = 0;
  logic           rst_core_n = 0;
  logic           rst_ring_n = 0;
  logic [767:0]   link_word = '0;
  logic [23:0]    link_valid = '0;
  wire  [191:0]   frame_data;
  wire            frame_strobe;
  logic [7:0]     ring_in_data = 0;
  logic           ring_in_strobe = 0;
  wire  [7:0]     ring_out_data;
  wire            ring_out_strobe;
  logic           test_mode = 0;
  logic           scan_en = 0;
  logic [15:0]    scan_in = '0;
  wire  [15:0]    scan_out;

  cordelia_tcc dut (
    .clk_core        (clk_core),
    .rst_core_n      (rst_core_n),
    .link_word       (link_word),
    .link_valid      (link_valid),
    .frame_data      (frame_data),
    .frame_strobe    (frame_strobe),
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .ring_in_data    (ring_in_data),
    .ring_in_strobe  (ring_in_strobe),
    .ring_out_data   (ring_out_data),
    .ring_out_strobe (ring_out_strobe),
    .clk_scan        (clk_scan),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // CLOCKS
  localparam real CORE_HALF_NS = 4.158;
  localparam real RING_HALF_NS = 50.0;
  localparam real RESET_NS = 402.0;   // releases clear of both clocks' edges
  localparam int  CORE_CYCLES = 480;

  initial forever #(CORE_HALF_NS) clk_core = ~clk_core;
  initial begin
    #13.0;
    forever #(RING_HALF_NS) clk_ring = ~clk_ring;
  end

  // RESETS
  // The outputs are watched from shortly after the resets assert, because both
  // assert asynchronously and every output register has a reset.
  bit watching = 0;
  initial begin
    #20.0 watching = 1;
    #(RESET_NS) rst_core_n = 1;
    #7.3 rst_ring_n = 1;
  end

  // LINKS
  // Every link sends one word a crossing with the tag counting up, so the
  // timer locks on link 0 and crossings flow into the buffer and the frames.
  int core_cycle = 0;
  int unsigned seed = 1;
  initial void'($value$plusargs("seed=%d", seed));

  always @(negedge clk_core) begin
    core_cycle <= core_cycle + 1;
    if (rst_core_n && core_cycle % 3 == 0) begin
      for (int link = 0; link < 24; link++) begin
        logic [31:0] word;
        word = $urandom(seed + core_cycle * 24 + link);
        word[31:28] = (core_cycle / 3) % 16;
        link_word[32 * link +: 32] <= word;
      end
      link_valid <= '1;
    end else begin
      link_valid <= '0;
    end
  end

  // RING
  // A read of ID addressed to this block, a write of THRESH_0 addressed to
  // it, and a read that passes on to the next module.
  byte unsigned ring_bytes[$] = '{
    8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00,
    8'h00, 8'h01, 8'h40, 8'h12, 8'h34, 8'h00,
    8'h03, 8'h00, 8'h05, 8'h00, 8'h00, 8'h00
  };

  initial begin
    wait (rst_ring_n);
    repeat (4) @(negedge clk_ring);
    foreach (ring_bytes[index]) begin
      ring_in_data <= ring_bytes[index];
      ring_in_strobe <= 1;
      @(negedge clk_ring);
    end
    ring_in_strobe <= 0;
    ring_in_data <= 0;
  end

  // CHECKS
  int failures = 0;
  int frame_strobes = 0;
  int frames_with_data = 0;
  int ring_strobes = 0;

  task automatic report_unknown(string name, logic [191:0] value);
    failures++;
    if (failures <= 20)
      $error("%s unknown at %.3f ns: %0h", name, $realtime, value);
  endtask

  always @(posedge clk_core) if (watching) begin
    #1.0;
    if ($isunknown(frame_strobe))
      report_unknown("frame_strobe", frame_strobe);
    else if (frame_strobe) begin
      frame_strobes++;
      if (frame_data !== '0)
        frames_with_data++;
    end
    if ((frame_strobe || frame_strobes > 0) && $isunknown(frame_data))
      report_unknown("frame_data", frame_data);
  end

  always @(posedge clk_ring) if (watching) begin
    #1.0;
    if ($isunknown(ring_out_strobe))
      report_unknown("ring_out_strobe", ring_out_strobe);
    else if (ring_out_strobe)
      ring_strobes++;
    if ((ring_out_strobe || ring_strobes > 0) && $isunknown(ring_out_data))
      report_unknown("ring_out_data", ring_out_data);
  end

  initial begin
    wait (rst_core_n);
    repeat (CORE_CYCLES) @(posedge clk_core);
    #2.0;
    $display("frame strobes %0d (%0d with data), ring strobes %0d, unknown samples %0d",
             frame_strobes, frames_with_data, ring_strobes, failures);
    if (frame_strobes == 0)
      $error("frame_strobe never rose, so frame_data went unchecked");
    if (ring_strobes == 0)
      $error("ring_out_strobe never rose, so ring_out_data went unchecked");
    if (failures == 0 && frame_strobes > 0 && ring_strobes > 0)
      $display("RESET X PASS");
    else
      $display("RESET X FAIL");
    $finish;
  end

endmodule
