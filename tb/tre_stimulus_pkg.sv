package tre_stimulus_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  import tre_ref_model::*;

  localparam bit [15:0] PARITY_TABLE = 16'h6996;
  localparam bit [15:0] PARITY_INVERSE_TABLE = 16'h9669;

  // failures of the whole bench, the bus master's included
  int failures = 0;

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("BENCH FAIL %0.3f ns: %s", $realtime, message);
    end
  endfunction

  // A transfer with select low addresses another slave on the bus.
  typedef struct {
    bit select;
    bit [1:0] trans;
    bit write;
    bit [31:0] address;
    bit [2:0] size;
    bit [31:0] write_data;
  } ahb_request_t;

  typedef struct {
    bit done;
    bit aborted;
    bit error;
    bit [31:0] read_data;
    int wait_states;
    longint start_edge;
  } ahb_response_t;

  // Capture rows come from a maximal-length LFSR, the usual source of
  // pseudo-random test patterns (Test Pattern Generation Using a Dual MAC
  // Unit, section I). Galois form of x^32 + x^22 + x^2 + x + 1, stepped
  // 32 times for each row so that neighbouring rows are not shifted copies.
  class tre_lfsr;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h1 : seed;
    endfunction

    function bit [31:0] next_row();
      repeat (32) begin
        bit feedback;

        feedback = state[0];
        state = state >> 1;
        if (feedback) begin
          state ^= 32'h8020_0003;
        end
      end
      return state;
    endfunction
  endclass

  typedef enum int {
    TABLE_RANDOM,
    TABLE_PARITY,
    TABLE_CONSTANT
  } table_kind_t;

  // OPERANDS_LOAD_PAIRS, for the power virus: slot s reads the loads 2s + 1 and 2s + 2
  // back (modulo 7), each twice, so that the parity of its four operands is zero
  typedef enum int {
    OPERANDS_RANDOM,
    OPERANDS_RECENT,
    OPERANDS_LAST_LOADS,
    OPERANDS_LOAD_PAIRS
  } operand_kind_t;

  // Builds gate programs and keeps a copy of the ring allocation, so that
  // operands name entries written since reset whatever the window depth.
  class tre_program_generator;
    int depth;
    int result_pointer;
    int capture_pointer;
    bit result_defined[MAX_WINDOW_DEPTH];
    int result_age[MAX_WINDOW_DEPTH];
    bit capture_defined[CAPTURE_DEPTH];
    int capture_age[CAPTURE_DEPTH];
    int allocations;
    int loads;
    int run_loads;
    int emit_percent;
    int valid_percent;
    int bundle_count;

    function new(int depth);
      this.depth = depth;
      emit_percent = 60;
      valid_percent = 80;
      bundle_count = 0;
      reset();
    endfunction

    function void reset();
      result_pointer = 0;
      capture_pointer = 0;
      for (int entry = 0; entry < MAX_WINDOW_DEPTH; entry++) begin
        result_defined[entry] = 1'b0;
        result_age[entry] = 0;
      end
      for (int entry = 0; entry < CAPTURE_DEPTH; entry++) begin
        capture_defined[entry] = 1'b0;
        capture_age[entry] = 0;
      end
      allocations = 0;
      loads = 0;
      run_loads = 0;
    endfunction

    function bit code_defined(bit [4:0] code);
      if (code < depth) begin
        return result_defined[code];
      end
      if (code < FIRST_CAPTURE_CODE) begin
        return 1'b1;
      end
      return capture_defined[code - FIRST_CAPTURE_CODE];
    endfunction

    // ring allocation of one bundle, as the tile does it
    function void apply(bit [159:0] bundle);
      gate_slot_t slots[SLOT_COUNT];
      bit written[SLOT_COUNT];

      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        slots[slot] = decode_slot(bundle, slot);
        written[slot] = slots[slot].truth_table == 16'h0000 || slots[slot].truth_table == 16'hffff;
        if (!written[slot]) begin
          written[slot] = 1'b1;
          for (int operand = 0; operand < 4; operand++) begin
            if (!code_defined(slots[slot].source[operand])) begin
              written[slot] = 1'b0;
            end
          end
        end
      end
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (slots[slot].valid) begin
          result_defined[result_pointer] = written[slot];
          result_age[result_pointer] = allocations;
          allocations++;
          result_pointer = (result_pointer + 1) % depth;
        end
      end
      if (slots[0].load) begin
        capture_defined[capture_pointer] = 1'b1;
        capture_age[capture_pointer] = loads;
        loads++;
        run_loads++;
        capture_pointer = (capture_pointer + 1) % CAPTURE_DEPTH;
      end
      if (slots[0].last) begin
        result_pointer = 0;
        capture_pointer = 0;
        run_loads = 0;
      end
    endfunction

    function bit [4:0] random_valid_code();
      if ($urandom_range(0, 2) == 0) begin
        return 5'(FIRST_CAPTURE_CODE + $urandom_range(0, CAPTURE_DEPTH - 1));
      end
      return 5'($urandom_range(0, depth - 1));
    endfunction

    // a defined entry, or any legal code when none is defined yet
    function bit [4:0] pick_operand(operand_kind_t kind);
      bit [4:0] candidates[$];
      int newest;

      if (kind == OPERANDS_RECENT) begin
        newest = allocations - 8;
        for (int entry = 0; entry < depth; entry++) begin
          if (result_defined[entry] && result_age[entry] >= newest) begin
            candidates.push_back(5'(entry));
          end
        end
        for (int entry = 0; entry < CAPTURE_DEPTH; entry++) begin
          if (capture_defined[entry] && capture_age[entry] >= loads - 4) begin
            candidates.push_back(5'(FIRST_CAPTURE_CODE + entry));
          end
        end
      end
      if (candidates.size() == 0) begin
        for (int entry = 0; entry < depth; entry++) begin
          if (result_defined[entry]) begin
            candidates.push_back(5'(entry));
          end
        end
        for (int entry = 0; entry < CAPTURE_DEPTH; entry++) begin
          if (capture_defined[entry]) begin
            candidates.push_back(5'(FIRST_CAPTURE_CODE + entry));
          end
        end
      end
      if (candidates.size() == 0) begin
        return random_valid_code();
      end
      return candidates[$urandom_range(0, candidates.size() - 1)];
    endfunction

    // capture entry of the load that came back loads ago (1 is the newest)
    function bit [4:0] load_code(int back);
      for (int entry = 0; entry < CAPTURE_DEPTH; entry++) begin
        if (capture_defined[entry] && capture_age[entry] == loads - back) begin
          return 5'(FIRST_CAPTURE_CODE + entry);
        end
      end
      return pick_operand(OPERANDS_RANDOM);
    endfunction

    function bit [15:0] pick_table(table_kind_t kind, int slot);
      case (kind)
        // the parity table and its inverse, alternating from slot to slot and from
        // one bundle to the next, so that every truth-table bit toggles at each bundle
        TABLE_PARITY: return (slot[0] ^ bundle_count[0]) ? PARITY_INVERSE_TABLE : PARITY_TABLE;
        TABLE_CONSTANT: return $urandom_range(0, 1) ? 16'hffff : 16'h0000;
        default: return 16'($urandom());
      endcase
    endfunction

    // One bundle, added to the allocation copy. A slot with no defined
    // operand gets a constant table unless the table is forced.
    function bit [159:0] make_bundle(bit [3:0] valid, int emit_slot, bit load, bit last,
                                     table_kind_t table_kind, operand_kind_t operand_kind,
                                     bit force_table = 1'b0);
      bit [159:0] bundle;

      bundle = '0;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        gate_slot_t gate;
        bit defined;

        gate.valid = valid[slot];
        gate.emit = (slot == emit_slot);
        gate.load = (slot == 0) ? load : 1'b0;
        gate.last = (slot == 0) ? last : 1'b0;
        defined = 1'b1;
        for (int operand = 0; operand < 4; operand++) begin
          if (operand_kind == OPERANDS_LOAD_PAIRS) begin
            gate.source[operand] = load_code((operand / 2 + 2 * slot) % 7 + 1);
          end else if (operand_kind == OPERANDS_LAST_LOADS && slot == 0) begin
            gate.source[operand] = load_code(operand + 1);
          end else begin
            gate.source[operand] = pick_operand(operand_kind);
          end
          if (!code_defined(gate.source[operand])) begin
            defined = 1'b0;
          end
        end
        if (!valid[slot]) begin
          gate.truth_table = 16'($urandom());
        end else if (defined || force_table) begin
          gate.truth_table = pick_table(table_kind, slot);
        end else begin
          gate.truth_table = pick_table(TABLE_CONSTANT, slot);
        end
        bundle[40 * slot +: 40] = encode_slot(gate);
      end
      apply(bundle);
      bundle_count++;
      return bundle;
    endfunction

    function bit [3:0] random_valid_mask();
      bit [3:0] mask;

      mask = '0;
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        mask[slot] = ($urandom_range(0, 99) < valid_percent);
      end
      return mask;
    endfunction

    function int random_emit_slot(bit [3:0] valid);
      int choices[$];

      if ($urandom_range(0, 99) >= emit_percent) begin
        return -1;
      end
      for (int slot = 0; slot < SLOT_COUNT; slot++) begin
        if (valid[slot]) begin
          choices.push_back(slot);
        end
      end
      if (choices.size() == 0) begin
        return -1;
      end
      return choices[$urandom_range(0, choices.size() - 1)];
    endfunction

    // A run that loads exactly word_count words, with extra bundles that do
    // not load spread among the loads. The last bundle loads when
    // load_in_last is set, so the run ends right after its final load.
    function void make_run(ref bit [159:0] bundles[$], input int word_count, input int extra_bundles,
                           input bit load_in_last, input table_kind_t table_kind = TABLE_RANDOM);
      int loads_left;
      int extras_left;

      if (word_count == 0) begin
        load_in_last = 1'b0;
      end
      if (!load_in_last && extra_bundles == 0) begin
        extra_bundles = 1;
      end
      loads_left = load_in_last ? word_count - 1 : word_count;
      extras_left = load_in_last ? extra_bundles : extra_bundles - 1;
      while (loads_left + extras_left > 0) begin
        bit [3:0] valid;
        bit load;

        load = $urandom_range(1, loads_left + extras_left) <= loads_left;
        if (load) begin
          loads_left--;
        end else begin
          extras_left--;
        end
        valid = random_valid_mask();
        bundles.push_back(make_bundle(valid, random_emit_slot(valid), load, 1'b0, table_kind,
                                      $urandom_range(0, 1) ? OPERANDS_RECENT : OPERANDS_RANDOM));
      end
      begin
        bit [3:0] valid;

        valid = random_valid_mask();
        bundles.push_back(make_bundle(valid, random_emit_slot(valid), load_in_last, 1'b1, table_kind,
                                      $urandom_range(0, 1) ? OPERANDS_RECENT : OPERANDS_RANDOM));
      end
    endfunction

    // A bundle with one bundles error and no load or last of its own
    // beyond the load asked for. Operand codes from the window depth to 23
    // do not exist at depth 24, so that error is then left out.
    function bit [159:0] make_error_bundle(int code, bit load);
      bit [159:0] bundle;
      bit [3:0] valid;
      int slot;
      int other;

      valid = random_valid_mask();
      slot = $urandom_range(0, SLOT_COUNT - 1);
      valid[slot] = 1'b1;
      case (code)
        ERROR_OPERAND: begin
          bundle = make_bundle(valid, slot, load, 1'b0, TABLE_RANDOM, OPERANDS_RECENT);
          if (depth < FIRST_CAPTURE_CODE) begin
            bundle[40 * slot + 16 + 5 * $urandom_range(0, 3) +: 5] = 5'($urandom_range(depth, FIRST_CAPTURE_CODE - 1));
          end
        end
        ERROR_EMIT: begin
          other = (slot + $urandom_range(1, SLOT_COUNT - 1)) % SLOT_COUNT;
          valid[other] = 1'b1;
          bundle = make_bundle(valid, slot, load, 1'b0, TABLE_RANDOM, OPERANDS_RECENT);
          bundle[40 * other + 37] = 1'b1;
        end
        default: begin
          other = $urandom_range(1, SLOT_COUNT - 1);
          valid[other] = 1'b1;
          bundle = make_bundle(valid, random_emit_slot(valid), load, 1'b0, TABLE_RANDOM, OPERANDS_RECENT);
          bundle[40 * other + 38 + $urandom_range(0, 1)] = 1'b1;
        end
      endcase
      return bundle;
    endfunction

    // Every bundle loads and evaluates four gates, one of which is emitted.
    // Slot 0 is a LUT4 over the four newest capture words, unless the operands are
    // the power virus's load pairs.
    function void make_full_rate_run(ref bit [159:0] bundles[$], input int word_count,
                                     input table_kind_t table_kind,
                                     input operand_kind_t operand_kind = OPERANDS_LAST_LOADS);
      for (int index = 0; index < word_count; index++) begin
        bundles.push_back(make_bundle(4'b1111, $urandom_range(0, SLOT_COUNT - 1), 1'b1,
                                      index == word_count - 1, table_kind, operand_kind,
                                      table_kind == TABLE_PARITY));
      end
    endfunction
  endclass

endpackage
