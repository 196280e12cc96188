// Simulation model of the fakeregfile_32x46 macro.
module fakeregfile_32x46 (
  input  wire wclk,
  input  wire wen_in,
  input  wire [4:0] waddr_in,
  input  wire [45:0] wdata_in,
  input  wire [45:0] wmask_in,
  input  wire rclk,
  input  wire ren_in,
  input  wire [4:0] raddr_in,
  output reg  [45:0] rdata_out
);

  reg [45:0] mem [0:31];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (wdata_in & wmask_in) | (mem[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= mem[raddr_in];
    end
  end

endmodule
