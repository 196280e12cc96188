// Register file of 32 words by 46 bits, each port clocked only in its access cycles.
module dir_regfile_32x46 (
  input  logic clk,
  input  logic scan_en,
  input  logic write_enable,
  input  logic [4:0] write_address,
  input  logic [45:0] write_data,
  input  logic read_enable,
  input  logic [4:0] read_address,
  output logic [45:0] read_data
);

  logic write_clk;
  logic read_clk;

  // PORT CLOCKS
  dir_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  dir_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  // MACRO
  fakeregfile_32x46 u_macro (
    .wclk      (write_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({46{1'b1}}),
    .rclk      (read_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
