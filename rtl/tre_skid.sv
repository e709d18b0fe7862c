module tre_skid #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             ready_enable,
  input  logic             test_enable,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             spare_valid_next;
  logic             accept;
  logic             head_free;
  logic             head_load;
  logic             head_clock;
  logic             spare_clock;

  assign accept = in_valid & in_ready;
  assign head_free = !out_valid | out_ready;
  assign head_load = head_free & (spare_valid | accept);

  // in_ready is low while the spare entry is full, so accept never meets a full spare entry
  assign spare_valid_next = !head_free & (spare_valid | accept);

  // entry valid flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (head_free) begin
        out_valid <= spare_valid | accept;
      end
      spare_valid <= spare_valid_next;
    end
  end

  // ready_enable low holds in_ready low from the next cycle, ahead of the reset it announces
  always_ff @(posedge clk) begin
    in_ready <= ready_enable & !spare_valid_next;
  end

  // head entry
  tre_clock_gate head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (test_enable),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    out_data <= spare_valid ? spare_data : in_data;
  end

  // spare entry, written on every accept and used only when the head is busy
  tre_clock_gate spare_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (test_enable),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
  end

endmodule
