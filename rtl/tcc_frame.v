// Frame assembly and the frame output register.
module tcc_frame (
  input  wire          clk,             // clk_core_root
  input  wire          rst_n,
  input  wire          scan_en,

  // READ DATA FROM THE BUFFER
  input  wire          read_slot,       // read_data of a slot is loaded at the next edge
  input  wire [383:0]  read_data,
  input  wire [2:0]    read_count,
  input  wire [3:0]    read_first,

  // FRAME
  output wire [191:0]  frame_data,
  output wire          frame_strobe
);

  genvar lane;
  genvar bank;
  genvar position;

  // SLOT TIMING
  reg assemble_enable;
  reg frame_enable;
  reg strobe_q;

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      assemble_enable <= 1'b0;
      frame_enable <= 1'b0;
      strobe_q <= 1'b0;
    end else begin
      assemble_enable <= read_slot;
      frame_enable <= assemble_enable;
      strobe_q <= frame_enable;
    end
  end

  assign frame_strobe = strobe_q;

  // FRAME ASSEMBLY, EDGE 14
  // Frame word i is bank (first + i) mod 12 while i is below the slot's
  // count, and an idle word past it.
  wire [191:0] assembled;

  generate
    for (lane = 0; lane < 6; lane = lane + 1) begin : g_word
      localparam [2:0] WORD = lane;
      localparam [4:0] OFFSET = lane;

      wire [4:0]   sum = {1'b0, read_first} + OFFSET;
      wire [4:0]   index = (sum >= 5'd12) ? sum - 5'd12 : sum;
      wire         used = WORD < read_count;
      wire [383:0] chosen;                // bit b of bank k at [12b+k]
      wire [31:0]  picked;

      for (bank = 0; bank < 12; bank = bank + 1) begin : g_bank
        localparam [4:0] BANK = bank;

        wire [31:0] masked = {32{used & (index == BANK)}} & read_data[32*bank +: 32];

        for (position = 0; position < 32; position = position + 1) begin : g_bit
          assign chosen[12*position + bank] = masked[position];
        end
      end

      for (position = 0; position < 32; position = position + 1) begin : g_gather
        assign picked[position] = |chosen[12*position +: 12];
      end

      assign assembled[32*lane +: 32] = picked;
    end
  endgenerate

  wire assemble_clk;

  tcc_clock_gate u_lgate_assembly (
    .clk         (clk),
    .enable      (assemble_enable),
    .scan_enable (scan_en),
    .gclk        (assemble_clk)
  );

  reg [191:0] assembly_q;

  always @(posedge assemble_clk)
    assembly_q <= assembled;

  // FRAME REGISTER, EDGE 15
  wire frame_clk;

  tcc_clock_gate u_lgate_frame (
    .clk         (clk),
    .enable      (frame_enable),
    .scan_enable (scan_en),
    .gclk        (frame_clk)
  );

  reg [191:0] frame_q;

  always @(posedge frame_clk or negedge rst_n) begin
    if (!rst_n)
      frame_q <= 192'd0;
    else
      frame_q <= assembly_q;
  end

  assign frame_data = frame_q;

endmodule
