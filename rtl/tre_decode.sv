module tre_decode
  import tre_pkg::*;
(
  input  logic                               clk,
  input  logic                               reset_n,
  input  logic                               test_enable,
  input  logic                               enable,
  input  logic [BUNDLE_WIDTH-1:0]            bundle,
  input  logic                               bundle_valid,
  output logic                               bundle_ready,
  input  logic                               word_ready,
  input  logic                               index_first,
  input  logic                               index_last,
  input  logic                               egress_full,
  output logic                               load_issue,
  output logic                               block_drop,
  output logic                               execute,
  output logic [READS-1:0][ENTRIES-1:0]      operand_select,
  output logic [SLOTS-1:0][TT_WIDTH-1:0]     truth_table,
  output logic [WINDOW_DEPTH-1:0][SLOTS-1:0] result_select,
  output logic [CAPTURE_DEPTH-1:0]           capture_select,
  output logic [SLOTS-1:0]                   emit_select,
  output logic                               instr_credit,
  output logic                               stat_bundle,
  output logic                               stat_stall,
  output logic [ERRORS-1:0]                  stat_error
);

  localparam int CODES = 2 ** SRC_WIDTH;

  function automatic logic [CODES-1:0] unused_codes();
    logic [CODES-1:0] mask;
    for (int code = 0; code < CODES; code++) begin
      mask[code] = (code >= WINDOW_DEPTH) && (code < CAPTURE_CODE);
    end
    return mask;
  endfunction

  function automatic logic [SRC_WIDTH-1:0] entry_code(int entry_number);
    if (entry_number < WINDOW_DEPTH) begin
      return SRC_WIDTH'(entry_number);
    end
    return SRC_WIDTH'(CAPTURE_CODE + entry_number - WINDOW_DEPTH);
  endfunction

  localparam logic [CODES-1:0] UNUSED_CODES = unused_codes();

  logic [SLOTS-1:0][TT_WIDTH-1:0]                slot_tt;
  logic [SLOTS-1:0][OPERANDS-1:0][SRC_WIDTH-1:0] slot_src;
  logic [SLOTS-1:0]                              slot_valid;
  logic [SLOTS-1:0]                              slot_emit;
  logic [SLOTS-1:0]                              first_emit;
  logic [SLOTS-1:0][SLOTS-1:0]                   slot_offset;
  logic [SLOTS:0][SLOTS:0]                       slot_taken;
  logic [SLOTS:0]                                slot_count;
  logic [READS-1:0]                              operand_unused;
  logic [SLOTS-1:0]                              slot_reserved;

  logic                                          decode_valid;
  logic                                          decode_clock;
  logic [SLOTS-1:0][TT_WIDTH-1:0]                decode_tt;
  logic [SLOTS-1:0][OPERANDS-1:0][SRC_WIDTH-1:0] decode_src;
  logic [SLOTS-1:0]                              decode_slot_valid;
  logic [SLOTS-1:0][SLOTS-1:0]                   decode_offset;
  logic [SLOTS:0]                                decode_count;
  logic [SLOTS-1:0]                              decode_emit_select;
  logic                                          decode_emit;
  logic                                          decode_load;
  logic                                          decode_last;
  logic [ERROR_RESERVED:0]                       decode_error;

  logic                                          load_blocked;
  logic                                          emit_blocked;
  logic                                          issue;
  logic                                          take;
  logic                                          boundary_error;

  logic [WINDOW_DEPTH-1:0]                       ring_pointer;
  logic [WINDOW_DEPTH-1:0][SLOTS:0]              ring_rotated;
  logic [WINDOW_DEPTH-1:0]                       ring_next;
  logic [CAPTURE_DEPTH-1:0]                      capture_pointer;
  logic [READS-1:0][ENTRIES-1:0]                 operand_select_next;
  logic [WINDOW_DEPTH-1:0][SLOTS-1:0]            result_select_next;

  // slot fields and the program errors known from the bundle alone
  for (genvar s = 0; s < SLOTS; s++) begin : gen_slot
    assign slot_tt[s] = bundle[s*SLOT_WIDTH+TT_LSB +: TT_WIDTH];
    assign slot_valid[s] = bundle[s*SLOT_WIDTH+VALID_BIT];
    assign slot_emit[s] = slot_valid[s] & bundle[s*SLOT_WIDTH+EMIT_BIT];

    for (genvar k = 0; k < OPERANDS; k++) begin : gen_operand
      assign slot_src[s][k] = bundle[s*SLOT_WIDTH+SRC_LSB+k*SRC_WIDTH +: SRC_WIDTH];
      assign operand_unused[s*OPERANDS+k] = slot_valid[s] & UNUSED_CODES[slot_src[s][k]];
    end

    if (s == 0) begin : gen_first
      assign slot_reserved[s] = 1'b0;
    end else begin : gen_other
      assign slot_reserved[s] = slot_valid[s] & (bundle[s*SLOT_WIDTH+LOAD_BIT] | bundle[s*SLOT_WIDTH+LAST_BIT]);
    end

    // ring entries taken below the slot, one-hot
    assign slot_taken[s+1] = slot_valid[s] ? {slot_taken[s][SLOTS-1:0], 1'b0} : slot_taken[s];
    assign slot_offset[s] = slot_taken[s][SLOTS-1:0];
  end

  assign slot_taken[0] = (SLOTS+1)'(1);
  assign slot_count = slot_taken[SLOTS];

  // lowest emitting slot
  assign first_emit = slot_emit & ~(slot_emit - SLOTS'(1));

  // issue decision, from registered state only
  assign load_blocked = decode_load & !word_ready;
  assign emit_blocked = decode_emit & enable & egress_full;
  assign issue = decode_valid & !load_blocked & !emit_blocked;
  assign bundle_ready = !decode_valid | issue;
  assign take = bundle_valid & bundle_ready;

  // A disabled tile holds its read index at 0, so it never flags a run off its block.
  assign boundary_error = decode_last & enable & (decode_load ? !index_last : !index_first);
  assign load_issue = issue & decode_load;
  assign block_drop = issue & boundary_error;

  // decode register
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      decode_valid <= 1'b0;
    end else if (bundle_ready) begin
      decode_valid <= bundle_valid;
    end
  end

  tre_clock_gate decode_gate (
    .clk         (clk),
    .enable      (take),
    .test_enable (test_enable),
    .gated_clk   (decode_clock)
  );

  always_ff @(posedge decode_clock) begin
    decode_tt <= slot_tt;
    decode_src <= slot_src;
    decode_slot_valid <= slot_valid;
    decode_offset <= slot_offset;
    decode_count <= slot_count;
    decode_emit_select <= first_emit;
    decode_emit <= |slot_emit;
    decode_load <= bundle[LOAD_BIT];
    decode_last <= bundle[LAST_BIT];
    decode_error[ERROR_OPERAND] <= |operand_unused;
    decode_error[ERROR_EMIT] <= |(slot_emit & ~first_emit);
    decode_error[ERROR_RESERVED] <= |slot_reserved;
  end

  // Entry e is k entries past the ring pointer when bit k of ring_rotated[e] is set. This
  // gives the next pointer and the write selects without modulo arithmetic on the depth.
  for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : gen_result_entry
    for (genvar k = 0; k <= SLOTS; k++) begin : gen_distance
      assign ring_rotated[e][k] = ring_pointer[(e + WINDOW_DEPTH - k) % WINDOW_DEPTH];
    end

    assign ring_next[e] = |(ring_rotated[e] & decode_count);

    // write selects, one-hot over the slots
    for (genvar s = 0; s < SLOTS; s++) begin : gen_slot_write
      assign result_select_next[e][s] = decode_slot_valid[s] & (|(decode_offset[s] & ring_rotated[e][SLOTS-1:0]));
    end
  end

  // ring pointers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ring_pointer <= WINDOW_DEPTH'(1);
      capture_pointer <= CAPTURE_DEPTH'(1);
    end else if (issue) begin
      if (decode_last) begin
        ring_pointer <= WINDOW_DEPTH'(1);
        capture_pointer <= CAPTURE_DEPTH'(1);
      end else begin
        ring_pointer <= ring_next;
        if (decode_load) begin
          capture_pointer <= {capture_pointer[CAPTURE_DEPTH-2:0], capture_pointer[CAPTURE_DEPTH-1]};
        end
      end
    end
  end

  // operand selects, one-hot over the window; an unused code selects nothing and reads zero
  for (genvar s = 0; s < SLOTS; s++) begin : gen_read_slot
    for (genvar k = 0; k < OPERANDS; k++) begin : gen_read_operand
      for (genvar e = 0; e < ENTRIES; e++) begin : gen_read_entry
        assign operand_select_next[s*OPERANDS+k][e] = decode_slot_valid[s] & (decode_src[s][k] == entry_code(e));
      end
    end
  end

  // execute registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      execute <= 1'b0;
    end else begin
      execute <= issue;
    end
  end

  always_ff @(posedge clk) begin
    operand_select <= operand_select_next;
    truth_table <= decode_tt;
    result_select <= result_select_next;
    capture_select <= decode_load ? capture_pointer : '0;
    emit_select <= enable ? decode_emit_select : '0;
  end

  // credit and status pulses
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      instr_credit <= 1'b0;
      stat_bundle <= 1'b0;
      stat_stall <= 1'b0;
      stat_error <= '0;
    end else begin
      instr_credit <= take;
      stat_bundle <= issue;
      stat_stall <= decode_valid & !issue;
      stat_error[ERROR_OPERAND] <= issue & decode_error[ERROR_OPERAND];
      stat_error[ERROR_EMIT] <= issue & decode_error[ERROR_EMIT];
      stat_error[ERROR_RESERVED] <= issue & decode_error[ERROR_RESERVED];
      stat_error[ERROR_BOUNDARY] <= issue & boundary_error;
    end
  end

endmodule
