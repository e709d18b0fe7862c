module tre_instr_queue
  import tre_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    test_enable,
  input  logic [BUNDLE_WIDTH-1:0] in_data,
  input  logic                    in_valid,
  output logic [BUNDLE_WIDTH-1:0] out_data,
  output logic                    out_valid,
  input  logic                    out_ready
);

  localparam int COUNT_WIDTH = $clog2(QUEUE_DEPTH + 1);

  logic [QUEUE_DEPTH-1:0][BUNDLE_WIDTH-1:0] entry;
  logic [QUEUE_DEPTH-1:0]                   entry_clock;
  logic [QUEUE_DEPTH-1:0]                   write_pointer;
  logic [QUEUE_DEPTH-1:0]                   read_pointer;
  logic [COUNT_WIDTH-1:0]                   count;
  logic [BUNDLE_WIDTH-1:0]                  head;
  logic                                     empty;
  logic                                     push;
  logic                                     pop;

  assign empty = count == '0;

  // an empty queue passes the port register straight through
  assign out_valid = !empty | in_valid;
  assign out_data = empty ? in_data : head;

  assign push = in_valid & !(empty & out_ready);
  assign pop = !empty & out_ready;

  // pointers and count
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_pointer <= QUEUE_DEPTH'(1);
      read_pointer <= QUEUE_DEPTH'(1);
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= {write_pointer[QUEUE_DEPTH-2:0], write_pointer[QUEUE_DEPTH-1]};
      end
      if (pop) begin
        read_pointer <= {read_pointer[QUEUE_DEPTH-2:0], read_pointer[QUEUE_DEPTH-1]};
      end
      if (push & !pop) begin
        count <= count + 1'b1;
      end else if (pop & !push) begin
        count <= count - 1'b1;
      end
    end
  end

  // The tail entry is written for every valid bundle, also one that bypasses, to keep the
  // enable off the issue decision. Credits limit the port register and the queue to six
  // bundles together, so the tail entry is free whenever the port register is valid.
  for (genvar e = 0; e < QUEUE_DEPTH; e++) begin : gen_entry
    logic [BUNDLE_WIDTH-1:0] data;

    tre_clock_gate entry_gate (
      .clk         (clk),
      .enable      (in_valid & write_pointer[e]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[e])
    );

    always_ff @(posedge entry_clock[e]) begin
      data <= in_data;
    end

    assign entry[e] = data;
  end

  // head read
  always_comb begin
    head = '0;
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      head = head | (entry[e] & {BUNDLE_WIDTH{read_pointer[e]}});
    end
  end

endmodule
