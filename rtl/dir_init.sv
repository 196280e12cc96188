// Directory initialization pass after core reset.
module dir_init (
  input  logic clk,
  input  logic reset,
  output logic init_valid,
  output logic [dir_pkg::SET_W-1:0] init_set,
  output logic init_done
);

  always_ff @(posedge clk) begin
    if (reset) begin
      init_valid <= 1'b0;
      init_set <= '0;
      init_done <= 1'b0;
    end else if (init_valid) begin
      init_set <= init_set + 1'b1;
      if (init_set == '1) begin
        init_valid <= 1'b0;
        init_done <= 1'b1;
      end
    end else if (~init_done) begin
      init_valid <= 1'b1;
    end
  end

endmodule
