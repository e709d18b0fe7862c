module tre_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic early_rst_n,
  output logic reset_n
);

  tre_sync #(
    .WIDTH (1)
  ) u_sync (
    .clk      (clk),
    .in_data  (rst_n),
    .out_data (early_rst_n)
  );

  // top reset register, also the reset of every tile
  always_ff @(posedge clk) begin
    reset_n <= early_rst_n;
  end

endmodule
