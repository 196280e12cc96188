// Synchronous release of an asynchronous active-low reset pin.
module dir_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic reset
);

  logic released;

  // The flops have no asynchronous reset, so the clock must run while the pin is low.
  dir_sync u_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (released)
  );

  assign reset = ~released;

endmodule
