module tre_egress
  import tre_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             test_enable,
  input  logic                             execute,
  input  logic [SLOTS-1:0]                 emit_select,
  input  logic [SLOTS-1:0][WORD_WIDTH-1:0] result,
  output logic                             full,
  output logic [WORD_WIDTH-1:0]            res_data,
  output logic                             res_valid,
  input  logic                             res_ready
);

  localparam int COUNT_WIDTH = $clog2(EGRESS_FIFO_DEPTH + 2);

  logic [EGRESS_FIFO_DEPTH-1:0][WORD_WIDTH-1:0] entry;
  logic [EGRESS_FIFO_DEPTH-1:0]                 entry_clock;
  logic [EGRESS_FIFO_DEPTH-1:0]                 write_pointer;
  logic [EGRESS_FIFO_DEPTH-1:0]                 read_pointer;
  logic [COUNT_WIDTH-1:0]                       fifo_count;
  logic [COUNT_WIDTH-1:0]                       held;
  logic [WORD_WIDTH-1:0]                        head;
  logic [WORD_WIDTH-1:0]                        emit_word;
  logic                                         emit_valid;
  logic                                         fifo_empty;
  logic                                         output_free;
  logic                                         output_load;
  logic                                         output_clock;
  logic                                         push;
  logic                                         pop;

  // emitted word of the bundle in X
  assign emit_valid = execute & (|emit_select);

  always_comb begin
    emit_word = '0;
    for (int s = 0; s < SLOTS; s++) begin
      emit_word = emit_word | (result[s] & {WORD_WIDTH{emit_select[s]}});
    end
  end

  // words held, counting the emit in X
  assign held = fifo_count + COUNT_WIDTH'(res_valid) + COUNT_WIDTH'(emit_valid);
  assign full = held >= COUNT_WIDTH'(EGRESS_FIFO_DEPTH + 1);

  assign fifo_empty = fifo_count == '0;
  assign output_free = !res_valid | res_ready;
  assign output_load = output_free & (!fifo_empty | emit_valid);
  assign push = emit_valid & !(fifo_empty & output_free);
  assign pop = !fifo_empty & output_free;

  // fifo pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= EGRESS_FIFO_DEPTH'(1);
      read_pointer <= EGRESS_FIFO_DEPTH'(1);
      fifo_count <= '0;
      res_valid <= 1'b0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[EGRESS_FIFO_DEPTH-2:0], write_pointer[EGRESS_FIFO_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[EGRESS_FIFO_DEPTH-2:0], read_pointer[EGRESS_FIFO_DEPTH-1]};
      end
      if (push & !pop) begin
        fifo_count <= fifo_count + 1'b1;
      end else if (pop & !push) begin
        fifo_count <= fifo_count - 1'b1;
      end
      if (output_free) begin
        res_valid <= !fifo_empty | emit_valid;
      end
    end
  end

  // The tail entry takes every emitted word, also one that goes straight to the output
  // register, because the stall rule keeps the tail free whenever X emits.
  for (genvar e = 0; e < EGRESS_FIFO_DEPTH; e++) begin : gen_entry
    logic [WORD_WIDTH-1:0] data;

    tre_clock_gate entry_gate (
      .clk         (clk),
      .enable      (emit_valid & write_pointer[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      data <= emit_word;
    end

    assign entry[e] = data;
  end

  always_comb begin
    head = '0;
    for (int e = 0; e < EGRESS_FIFO_DEPTH; e++) begin
      head = head | (entry[e] & {WORD_WIDTH{read_pointer[e]}});
    end
  end

  // output register
  tre_clock_gate output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (test_enable),
    .gated_clk   (output_clock)
  );

  always_ff @(posedge output_clock) begin
    res_data <= fifo_empty ? emit_word : head;
  end

endmodule
