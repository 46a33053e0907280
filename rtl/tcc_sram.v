// One 256x32 buffer bank: writes on the RW port, reads on the R port.
module tcc_sram (
  input  wire        clk_write,
  input  wire        write_enable,
  input  wire [7:0]  write_addr,
  input  wire [31:0] write_data,
  input  wire        clk_read,
  input  wire        read_enable,
  input  wire [7:0]  read_addr,
  output wire [31:0] read_data   // valid after the falling edge that follows the read edge
);

  sky130_sram_1kbyte_1rw1r_32x256_8 u_macro (
    .clk0   (clk_write),
    .csb0   (~write_enable),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_addr),
    .din0   (write_data),
    .dout0  (),
    .clk1   (clk_read),
    .csb1   (~read_enable),
    .addr1  (read_addr),
    .dout1  (read_data)
  );

endmodule
