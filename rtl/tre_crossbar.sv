module tre_crossbar
  import tre_pkg::*;
(
  input  logic [ENTRIES-1:0][WORD_WIDTH-1:0] entry,
  input  logic [READS-1:0][ENTRIES-1:0]      select,
  output logic [READS-1:0][WORD_WIDTH-1:0]   operand
);

  for (genvar r = 0; r < READS; r++) begin : gen_read
    logic [ENTRIES-1:0]    read_select;
    logic [WORD_WIDTH-1:0] sum;

    assign read_select = select[r];

    always_comb begin
      sum = '0;
      for (int e = 0; e < ENTRIES; e++) begin
        sum = sum | (entry[e] & {WORD_WIDTH{read_select[e]}});
      end
    end

    assign operand[r] = sum;
  end

endmodule
