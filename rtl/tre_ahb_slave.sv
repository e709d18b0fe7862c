module tre_ahb_slave
  import tre_cluster_pkg::*;
(
  input  logic             hclk,
  input  logic             hresetn,
  input  logic             hsel,
  input  logic [7:2]       haddr,
  input  logic             htrans_active,
  input  logic             hwrite,
  input  logic [2:0]       hsize,
  input  logic [31:0]      hwdata,
  input  logic             hready,
  output logic             hreadyout,
  output logic             hresp,
  output logic [31:0]      hrdata,
  output logic             req,
  output logic             req_config,
  output logic             req_write,
  output logic [5:0]       req_index,
  output logic [31:0]      req_wdata,
  input  logic             ack,
  input  logic             ack_ok,
  input  logic [31:0]      ack_rdata,
  input  logic             core_ready
);

  logic             ack_sync;
  logic             core_ready_sync;
  logic             select;
  logic             core_register;
  logic             address_error;
  logic             address_wait;
  logic             error_first;
  logic             access_wait;
  logic             access_write;
  logic [5:0]       access_index;
  logic             access_done;
  logic             access_error;
  logic             write_ctrl;
  logic             write_tile_enable;
  logic             ctrl_run;
  logic [TILES-1:0] tile_enable;
  logic             ctrl_value;
  logic [TILES-1:0] tile_enable_value;
  logic             cfg_due;
  logic             config_due;
  logic             cfg_pending;
  logic [1:0]       settle;
  logic             idle;
  logic             start_config;
  logic             start_access;
  logic [31:0]      read_value;

  // synchronizers
  tre_sync #(
    .WIDTH (1)
  ) u_ack_sync (
    .clk      (hclk),
    .in_data  (ack),
    .out_data (ack_sync)
  );

  tre_sync #(
    .WIDTH (1)
  ) u_core_ready_sync (
    .clk      (hclk),
    .in_data  (core_ready),
    .out_data (core_ready_sync)
  );

  // address phase decode
  assign select = hsel & hready & htrans_active;
  assign core_register = (haddr == REG_ERROR) | is_count(haddr) | ((haddr == REG_COUNTER_CLEAR) & hwrite);
  assign address_error = select & ((hsize != 3'b010) | (core_register & !core_ready_sync));
  assign address_wait = select & (hsize == 3'b010) & core_register & core_ready_sync;

  // a read in the data phase of a write to the same register returns the written value
  assign ctrl_value = write_ctrl ? hwdata[0] : ctrl_run;
  assign tile_enable_value = write_tile_enable ? hwdata[TILES-1:0] : tile_enable;
  assign cfg_pending = config_due | (req & req_config) | write_ctrl | write_tile_enable;

  always_comb begin
    read_value = '0;
    case (haddr)
      REG_ID: read_value = ID_VALUE;
      REG_CTRL: read_value[0] = ctrl_value;
      REG_TILE_ENABLE: read_value[TILES-1:0] = tile_enable_value;
      REG_STATUS: read_value[1:0] = {cfg_pending, core_ready_sync};
      default: read_value = '0;
    endcase
  end

  // A waiting access is answered ERROR as soon as CORE_READY reads 0. Its request, if raised,
  // still completes in the background and its answer is dropped.
  assign error_first = hresp & !hreadyout;
  assign access_done = access_wait & req & ack_sync & !req_config;
  assign access_error = !core_ready_sync | (access_done & !ack_ok);

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      access_wait <= 1'b0;
      write_ctrl <= 1'b0;
      write_tile_enable <= 1'b0;
    end else begin
      hreadyout <= 1'b1;
      hresp <= 1'b0;
      hrdata <= '0;
      write_ctrl <= 1'b0;
      write_tile_enable <= 1'b0;
      if (error_first) begin
        hresp <= 1'b1;
      end else if (access_wait) begin
        if (access_error) begin
          hreadyout <= 1'b0;
          hresp <= 1'b1;
          access_wait <= 1'b0;
        end else if (access_done) begin
          hrdata <= access_write ? '0 : ack_rdata;
          access_wait <= 1'b0;
        end else begin
          hreadyout <= 1'b0;
        end
      end else if (address_error) begin
        hreadyout <= 1'b0;
        hresp <= 1'b1;
      end else if (address_wait) begin
        hreadyout <= 1'b0;
        access_wait <= 1'b1;
      end else if (select && hwrite) begin
        write_ctrl <= haddr == REG_CTRL;
        write_tile_enable <= haddr == REG_TILE_ENABLE;
      end else if (select) begin
        hrdata <= read_value;
      end
    end
  end

  always_ff @(posedge hclk) begin
    if (address_wait && !access_wait) begin
      access_write <= hwrite;
      access_index <= haddr;
    end
  end

  // hclk registers
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      ctrl_run <= 1'b0;
      tile_enable <= '1;
    end else begin
      if (write_ctrl) begin
        ctrl_run <= hwdata[0];
      end
      if (write_tile_enable) begin
        tile_enable <= hwdata[TILES-1:0];
      end
    end
  end

  // configuration due
  assign config_due = cfg_due | !core_ready_sync;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      cfg_due <= 1'b1;
    end else begin
      cfg_due <= (cfg_due & !start_config) | write_ctrl | write_tile_enable;
    end
  end

  // Four-phase request. After hresetn the slave waits two cycles and then for the acknowledge
  // to read low: a request raised just before the reset can still send an acknowledge pulse
  // through the synchronizers for that long.
  assign idle = !req & !ack_sync & settle[1];
  assign start_config = idle & config_due;
  assign start_access = idle & !config_due & access_wait;

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      settle <= 2'b00;
      req <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (start_config || start_access) begin
        req <= 1'b1;
      end else if (ack_sync) begin
        req <= 1'b0;
      end
    end
  end

  // request data, kept through resets
  always_ff @(posedge hclk) begin
    if (start_config || start_access) begin
      req_config <= start_config;
      req_wdata <= start_config ? 32'({tile_enable, ctrl_run}) : hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (start_access) begin
      req_write <= access_write;
      req_index <= access_index;
    end
  end

endmodule
