module tre_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] in_data,
  output logic [WIDTH-1:0] out_data
);

  // no reset, so both stages hold the true level of the other side across a reset
  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    first_stage <= in_data;
    out_data <= first_stage;
  end

endmodule
