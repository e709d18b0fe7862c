module tre_window
  import tre_pkg::*;
(
  input  logic                               clk,
  input  logic                               test_enable,
  input  logic                               execute,
  input  logic [WINDOW_DEPTH-1:0][SLOTS-1:0] result_select,
  input  logic [SLOTS-1:0][WORD_WIDTH-1:0]   result,
  input  logic [CAPTURE_DEPTH-1:0]           capture_select,
  input  logic [WORD_WIDTH-1:0]              capture_word,
  output logic [ENTRIES-1:0][WORD_WIDTH-1:0] entry
);

  logic [WINDOW_DEPTH-1:0]  result_clock;
  logic [CAPTURE_DEPTH-1:0] capture_clock;

  // result ring
  for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : gen_result
    logic [SLOTS-1:0]      write_select;
    logic [WORD_WIDTH-1:0] write_data;
    logic [WORD_WIDTH-1:0] data;

    tre_clock_gate result_gate (
      .clk         (clk),
      .enable      (execute & (|result_select[e])),
      .test_enable (test_enable),
      .gated_clk   (result_clock[e])
    );

    assign write_select = result_select[e];

    always_comb begin
      write_data = '0;
      for (int s = 0; s < SLOTS; s++) begin
        write_data = write_data | (result[s] & {WORD_WIDTH{write_select[s]}});
      end
    end

    always_ff @(posedge result_clock[e]) begin
      data <= write_data;
    end

    assign entry[e] = data;
  end

  // capture ring, above the result ring in the operand code space
  for (genvar c = 0; c < CAPTURE_DEPTH; c++) begin : gen_capture
    logic [WORD_WIDTH-1:0] data;

    tre_clock_gate capture_gate (
      .clk         (clk),
      .enable      (execute & capture_select[c]),
      .test_enable (test_enable),
      .gated_clk   (capture_clock[c])
    );

    always_ff @(posedge capture_clock[c]) begin
      data <= capture_word;
    end

    assign entry[WINDOW_DEPTH+c] = data;
  end

endmodule
