module tre_tile
  import tre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [BUNDLE_WIDTH-1:0] instr_data,
  input  logic                    instr_valid,
  output logic                    instr_credit,
  input  logic [WORD_WIDTH-1:0]   cap_data,
  input  logic                    cap_valid,
  output logic                    cap_ready,
  output logic [WORD_WIDTH-1:0]   res_data,
  output logic                    res_valid,
  input  logic                    res_ready,
  input  logic                    cfg_enable,
  output logic                    stat_bundle,
  output logic                    stat_stall,
  output logic                    stat_cap_row,
  output logic                    stat_res_word,
  output logic [ERRORS-1:0]       stat_error,
  input  logic                    scan_en,
  input  logic [1:0]              scan_in,
  output logic [1:0]              scan_out
);

  logic                                  reset_n;
  logic                                  enable;
  logic [BUNDLE_WIDTH-1:0]               port_data;
  logic                                  port_valid;

  logic [BUNDLE_WIDTH-1:0]               queue_data;
  logic                                  queue_valid;
  logic                                  queue_ready;

  logic [WORD_WIDTH-1:0]                 row_data;
  logic                                  row_valid;
  logic                                  row_ready;

  logic                                  word_ready;
  logic                                  index_first;
  logic                                  index_last;
  logic                                  load_issue;
  logic                                  block_drop;
  logic [WORD_WIDTH-1:0]                 capture_word;
  logic                                  egress_full;

  logic                                  execute;
  logic [READS-1:0][ENTRIES-1:0]         operand_select;
  logic [SLOTS-1:0][TT_WIDTH-1:0]        truth_table;
  logic [WINDOW_DEPTH-1:0][SLOTS-1:0]    result_select;
  logic [CAPTURE_DEPTH-1:0]              capture_select;
  logic [SLOTS-1:0]                      emit_select;

  logic [ENTRIES-1:0][WORD_WIDTH-1:0]    entry;
  logic [READS-1:0][WORD_WIDTH-1:0]      operand;
  logic [SLOTS-1:0][WORD_WIDTH-1:0]      result;

  // port registers; the logic is reset from the registered rst_n
  always_ff @(posedge clk) begin
    reset_n <= rst_n;
    enable <= cfg_enable;
    port_data <= instr_data;
  end

  // The port valid follows the unregistered rst_n, one cycle ahead of the logic like
  // cap_ready, so a bundle sent in the first cycle after rst_n rises is kept.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
    end else begin
      port_valid <= instr_valid;
    end
  end

  // instruction queue
  tre_instr_queue queue (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .in_data     (port_data),
    .in_valid    (port_valid),
    .out_data    (queue_data),
    .out_valid   (queue_valid),
    .out_ready   (queue_ready)
  );

  // decode stage and sequencer
  tre_decode decode (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_enable    (scan_en),
    .enable         (enable),
    .bundle         (queue_data),
    .bundle_valid   (queue_valid),
    .bundle_ready   (queue_ready),
    .word_ready     (word_ready),
    .index_first    (index_first),
    .index_last     (index_last),
    .egress_full    (egress_full),
    .load_issue     (load_issue),
    .block_drop     (block_drop),
    .execute        (execute),
    .operand_select (operand_select),
    .truth_table    (truth_table),
    .result_select  (result_select),
    .capture_select (capture_select),
    .emit_select    (emit_select),
    .instr_credit   (instr_credit),
    .stat_bundle    (stat_bundle),
    .stat_stall     (stat_stall),
    .stat_error     (stat_error)
  );

  // capture port; cap_ready falls with the unregistered rst_n, one cycle ahead of the logic
  tre_skid #(
    .WIDTH (WORD_WIDTH)
  ) capture_port (
    .clk          (clk),
    .rst_n        (reset_n),
    .ready_enable (rst_n),
    .test_enable  (scan_en),
    .in_data      (cap_data),
    .in_valid     (cap_valid),
    .in_ready     (cap_ready),
    .out_data     (row_data),
    .out_valid    (row_valid),
    .out_ready    (row_ready)
  );

  // transpose array
  tre_transpose transpose (
    .clk         (clk),
    .reset_n     (reset_n),
    .enable      (enable),
    .row_data    (row_data),
    .row_valid   (row_valid),
    .row_ready   (row_ready),
    .load_issue  (load_issue),
    .block_drop  (block_drop),
    .word_ready  (word_ready),
    .index_first (index_first),
    .index_last  (index_last),
    .word        (capture_word)
  );

  // execute: window read, crossbar, LUT units and write-back in one cycle
  tre_window window (
    .clk            (clk),
    .test_enable    (scan_en),
    .execute        (execute),
    .result_select  (result_select),
    .result         (result),
    .capture_select (capture_select),
    .capture_word   (capture_word),
    .entry          (entry)
  );

  tre_crossbar crossbar (
    .entry   (entry),
    .select  (operand_select),
    .operand (operand)
  );

  for (genvar s = 0; s < SLOTS; s++) begin : gen_lut
    tre_lut lut (
      .truth_table (truth_table[s]),
      .operand     (operand[s*OPERANDS +: OPERANDS]),
      .result      (result[s])
    );
  end

  // egress
  tre_egress egress (
    .clk         (clk),
    .reset_n     (reset_n),
    .test_enable (scan_en),
    .execute     (execute),
    .emit_select (emit_select),
    .result      (result),
    .full        (egress_full),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready)
  );

  // port status pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stat_cap_row <= 1'b0;
      stat_res_word <= 1'b0;
    end else begin
      stat_cap_row <= cap_valid & cap_ready;
      stat_res_word <= res_valid & res_ready;
    end
  end

  // scan chains are inserted by the flow
  assign scan_out = '0;

endmodule
