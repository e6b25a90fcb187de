// Fail buffer of one port: a 512x32 SRAM written by the port engine and read by the analyzer.
module mbisr_fail_buffer (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  // Port 0 only writes, so its read data is left open.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0] write_port_dout;
  /* verilator lint_on UNUSEDSIGNAL */

  sky130_sram_2kbyte_1rw1r_32x512_8 u_sram (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (write_port_dout),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (rd_data)
  );

endmodule
