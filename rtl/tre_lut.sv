module tre_lut
  import tre_pkg::*;
(
  input  logic [TT_WIDTH-1:0]                 truth_table,
  input  logic [OPERANDS-1:0][WORD_WIDTH-1:0] operand,
  output logic [WORD_WIDTH-1:0]               result
);

  always_comb begin
    for (int i = 0; i < WORD_WIDTH; i++) begin
      result[i] = truth_table[{operand[3][i], operand[2][i], operand[1][i], operand[0][i]}];
    end
  end

endmodule
