module sram_512x32 (
  input  logic clk,
  input  logic test_mode,
  input  logic write_enable,
  input  logic [8:0] write_address,
  input  logic [31:0] write_data,
  input  logic read_enable,
  input  logic [8:0] read_address,
  output logic [31:0] read_data
);

  // chip selects, both held inactive in test mode
  logic write_select_n;
  logic read_select_n;

  assign write_select_n = !(write_enable && !test_mode);
  assign read_select_n = !(read_enable && !test_mode);

  // port 0 only writes, port 1 only reads
  // read_data is dout1 itself, valid from shortly after the falling edge of
  // the cycle that follows the address edge, so the user registers it directly
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0(clk),
    .csb0(write_select_n),
    .web0(1'b0),
    .wmask0(4'hf),
    .addr0(write_address),
    .din0(write_data),
    .dout0(),
    .clk1(clk),
    .csb1(read_select_n),
    .addr1(read_address),
    .dout1(read_data)
  );

endmodule
