module tre_status
  import tre_cluster_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic [TILES-1:0]   stat_bundle,
  input  logic [TILES-1:0]   stat_stall,
  input  logic [TILES-1:0]   stat_cap_row,
  input  logic [TILES-1:0]   stat_res_word,
  input  logic [4*TILES-1:0] stat_error,
  input  logic               counter_clear,
  input  logic [31:0]        error_clear,
  input  logic [5:0]         read_index,
  output logic [31:0]        read_data
);

  logic [4*TILES-1:0]        count_event;
  logic [4*TILES-1:0][31:0]  counter;
  logic [31:0]               error;

  // counter 4k + c of tile k
  for (genvar k = 0; k < TILES; k++) begin : g_event
    assign count_event[4*k] = stat_bundle[k];
    assign count_event[4*k+1] = stat_stall[k];
    assign count_event[4*k+2] = stat_cap_row[k];
    assign count_event[4*k+3] = stat_res_word[k];
  end

  // event counters, a clear wins over a count in the same cycle
  for (genvar n = 0; n < 4*TILES; n++) begin : g_counter
    always_ff @(posedge clk) begin
      if (!rst_n || counter_clear) begin
        counter[n] <= '0;
      end else begin
        counter[n] <= counter[n] + 32'(count_event[n]);
      end
    end
  end

  // sticky program errors, a new error wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error <= '0;
    end else begin
      error <= (error & ~error_clear) | stat_error;
    end
  end

  // register read
  always_comb begin
    read_data = '0;
    if (read_index == REG_ERROR) begin
      read_data = error;
    end else if (is_count(read_index)) begin
      read_data = counter[count_number(read_index)];
    end
  end

endmodule
