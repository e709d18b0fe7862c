module tre_transpose
  import tre_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  enable,
  input  logic [WORD_WIDTH-1:0] row_data,
  input  logic                  row_valid,
  output logic                  row_ready,
  input  logic                  load_issue,
  input  logic                  block_drop,
  output logic                  word_ready,
  output logic                  index_first,
  output logic                  index_last,
  output logic [WORD_WIDTH-1:0] word
);

  localparam int INDEX_WIDTH = $clog2(BLOCK_ROWS);

  logic [BLOCK_ROWS-1:0][WORD_WIDTH-1:0] array;
  logic [INDEX_WIDTH-1:0]                write_row;
  logic                                  write_parity;
  logic [INDEX_WIDTH-1:0]                read_index;
  logic                                  read_parity;
  logic                                  same_block;
  logic                                  row_allowed;
  logic                                  row_write;
  logic [BLOCK_ROWS-1:0]                 row_select;
  logic [BLOCK_ROWS-1:0]                 read_select;
  logic                                  read_orientation;
  logic [WORD_WIDTH-1:0]                 column_word;
  logic [WORD_WIDTH-1:0]                 row_word;

  // The read index counts loads issued from D, so it already includes the load in X. A row
  // of the next block may replace word r once the read index has passed r, which lets it
  // land in the cycle in which X reads that word.
  assign same_block = write_parity == read_parity;
  assign row_allowed = same_block | (read_index > write_row);
  assign row_ready = !enable | row_allowed;
  assign row_write = enable & row_valid & row_allowed;

  // the row written in this cycle counts as present
  assign word_ready = !enable | !same_block | ((write_row == INDEX_WIDTH'(BLOCK_ROWS - 1)) & row_valid);

  assign index_first = read_index == '0;
  assign index_last = read_index == INDEX_WIDTH'(BLOCK_ROWS - 1);

  // block state, held empty while the tile is disabled
  always_ff @(posedge clk) begin
    if (!reset_n || !enable) begin
      write_row <= '0;
      write_parity <= 1'b0;
      read_index <= '0;
      read_parity <= 1'b0;
    end else begin
      if (row_write) begin
        write_row <= write_row + 1'b1;
        if (write_row == INDEX_WIDTH'(BLOCK_ROWS - 1)) begin
          write_parity <= !write_parity;
        end
      end
      if (block_drop) begin
        read_index <= '0;
        read_parity <= !read_parity;
      end else if (load_issue) begin
        read_index <= read_index + 1'b1;
        if (index_last) begin
          read_parity <= !read_parity;
        end
      end
    end
  end

  // Blocks alternate orientation. Parity 0 writes row r into array row r and reads word j
  // from array column j; parity 1 writes row r into array column r and reads array row j.
  always_comb begin
    row_select = '0;
    row_select[write_row] = 1'b1;
  end

  for (genvar i = 0; i < BLOCK_ROWS; i++) begin : gen_cell_row
    for (genvar k = 0; k < WORD_WIDTH; k++) begin : gen_cell
      always_ff @(posedge clk) begin
        if (row_write && (write_parity ? row_select[k] : row_select[i])) begin
          array[i][k] <= write_parity ? row_data[i] : row_data[k];
        end
      end
    end
  end

  // word read in X; a disabled tile reads all zeros
  always_ff @(posedge clk) begin
    read_select <= enable ? BLOCK_ROWS'(1) << read_index : '0;
    read_orientation <= read_parity;
  end

  always_comb begin
    row_word = '0;
    for (int j = 0; j < BLOCK_ROWS; j++) begin
      column_word[j] = |(array[j] & read_select);
      row_word = row_word | (array[j] & {WORD_WIDTH{read_select[j]}});
    end
  end

  assign word = read_orientation ? row_word : column_word;

endmodule
