package tre_cluster_pkg;

  localparam int TILES = 8;

  // credits per tile
  localparam logic [2:0] CREDITS = 3'(tre_pkg::QUEUE_DEPTH);

  // register word index, haddr[7:2]
  localparam logic [5:0] REG_ID = 6'h00;
  localparam logic [5:0] REG_CTRL = 6'h01;
  localparam logic [5:0] REG_TILE_ENABLE = 6'h02;
  localparam logic [5:0] REG_STATUS = 6'h03;
  localparam logic [5:0] REG_ERROR = 6'h04;
  localparam logic [5:0] REG_COUNTER_CLEAR = 6'h05;

  localparam logic [31:0] ID_VALUE = {16'h5452, 8'h01, 8'(tre_pkg::WINDOW_DEPTH)};

  // COUNTk_c sits at word REG_COUNT + 4k + c
  localparam logic [5:0] REG_COUNT = 6'h10;

  function automatic logic is_count(input logic [5:0] index);
    return (index >= REG_COUNT) && (index < REG_COUNT + 6'(4 * TILES));
  endfunction

  function automatic logic [4:0] count_number(input logic [5:0] index);
    return 5'(index - REG_COUNT);
  endfunction

endpackage
