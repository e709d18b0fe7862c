`timescale 1ns / 1ps

module reset_xcheck_tb;

  localparam int TILES = 8;

  // minimum reset lengths of the specification
  localparam int RST_N_CYCLES = 4;
  localparam int HRESETN_CYCLES = 2;

  localparam int CHECK_CYCLES = 64;

  // output groups, control first; scan_out is a test output, undefined outside scan
  // shift after reset (interface specification, port table), so it counts as data
  localparam int GROUPS = 8;
  localparam int CONTROL_GROUPS = 5;
  localparam int INSTR_READY = 0;
  localparam int CAP_READY = 1;
  localparam int RES_VALID = 2;
  localparam int HREADYOUT = 3;
  localparam int HRESP = 4;
  localparam int RES_DATA = 5;
  localparam int HRDATA = 6;
  localparam int SCAN_OUT = 7;

  logic                clk = 1'b0;
  logic                hclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                hresetn = 1'b0;

  logic [159:0]        instr_data;
  logic                instr_valid;
  logic                instr_ready;
  logic [32*TILES-1:0] cap_data;
  logic [TILES-1:0]    cap_valid;
  logic [TILES-1:0]    cap_ready;
  logic [32*TILES-1:0] res_data;
  logic [TILES-1:0]    res_valid;
  logic [TILES-1:0]    res_ready;

  logic                hsel;
  logic [31:0]         haddr;
  logic [1:0]          htrans;
  logic                hwrite;
  logic [2:0]          hsize;
  logic [2:0]          hburst;
  logic [3:0]          hprot;
  logic [31:0]         hwdata;
  logic                hready;
  logic                hreadyout;
  logic                hresp;
  logic [31:0]         hrdata;

  logic                scan_en;
  logic [8:0]          scan_in;
  logic [8:0]          scan_out;

  logic                checking = 1'b0;
  int                  samples [GROUPS];
  int                  unknown [GROUPS];
  realtime             first_unknown [GROUPS];
  realtime             release_time;
  realtime             instr_ready_time = -1.0;
  realtime             cap_ready_time = -1.0;
  int                  failed;

  tre_cluster dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .instr_data  (instr_data),
    .instr_valid (instr_valid),
    .instr_ready (instr_ready),
    .cap_data    (cap_data),
    .cap_valid   (cap_valid),
    .cap_ready   (cap_ready),
    .res_data    (res_data),
    .res_valid   (res_valid),
    .res_ready   (res_ready),
    .hclk        (hclk),
    .hresetn     (hresetn),
    .hsel        (hsel),
    .haddr       (haddr),
    .htrans      (htrans),
    .hwrite      (hwrite),
    .hsize       (hsize),
    .hburst      (hburst),
    .hprot       (hprot),
    .hwdata      (hwdata),
    .hready      (hready),
    .hreadyout   (hreadyout),
    .hresp       (hresp),
    .hrdata      (hrdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // clocks
  always #0.5 clk = !clk;

  // hclk is asynchronous to clk, so its edges are kept off the clk edges
  initial begin
    #0.25;
    forever #1.0 hclk = !hclk;
  end

  // idle inputs, data unknown while not valid
  initial begin
    instr_data = 'x;
    instr_valid = 1'b0;
    cap_data = 'x;
    cap_valid = '0;
    res_ready = '0;
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'b010;
    hburst = 3'b000;
    hprot = 4'b0011;
    hwdata = 'x;
    hready = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // resets at their minimum length, both from time zero
  initial begin
    repeat (RST_N_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
  end

  initial begin
    repeat (HRESETN_CYCLES) @(posedge hclk);
    @(negedge hclk);
    hresetn = 1'b1;
  end

  function automatic string group_name(int group);
    case (group)
      INSTR_READY: return "instr_ready";
      CAP_READY: return "cap_ready";
      RES_VALID: return "res_valid";
      HREADYOUT: return "hreadyout";
      HRESP: return "hresp";
      RES_DATA: return "res_data";
      HRDATA: return "hrdata";
      default: return "scan_out";
    endcase
  endfunction

  task automatic record(int group, logic has_unknown);
    samples[group]++;
    if (has_unknown) begin
      if (unknown[group] == 0) begin
        first_unknown[group] = $realtime;
      end
      unknown[group]++;
    end
  endtask

  // each domain is sampled between its own rising edges
  always @(negedge clk) begin
    if (checking) begin
      record(INSTR_READY, $isunknown(instr_ready));
      record(CAP_READY, $isunknown(cap_ready));
      record(RES_VALID, $isunknown(res_valid));
      record(SCAN_OUT, $isunknown(scan_out[TILES-1:0]));
      record(RES_DATA, $isunknown(res_data));
    end
  end

  // the readies rise once the core has taken its first configuration
  always @(negedge clk) begin
    if (checking && instr_ready === 1'b1 && instr_ready_time < 0.0) begin
      instr_ready_time = $realtime;
    end
    if (checking && cap_ready === '1 && cap_ready_time < 0.0) begin
      cap_ready_time = $realtime;
    end
  end

  always @(negedge hclk) begin
    if (checking) begin
      record(HREADYOUT, $isunknown(hreadyout));
      record(HRESP, $isunknown(hresp));
      record(SCAN_OUT, $isunknown(scan_out[TILES]));
      record(HRDATA, $isunknown(hrdata));
    end
  end

  // check window
  initial begin
    for (int group = 0; group < GROUPS; group++) begin
      samples[group] = 0;
      unknown[group] = 0;
    end
    wait (rst_n && hresetn);
    release_time = $realtime;
    checking = 1'b1;

    // ready is raised halfway, so result valids are seen both held and draining
    repeat (CHECK_CYCLES / 2) @(posedge clk);
    res_ready = '1;
    repeat (CHECK_CYCLES / 2) @(posedge clk);
    checking = 1'b0;

    $display("reset_xcheck: rst_n low for %0d clk cycles, hresetn low for %0d hclk cycles, both released by %.3f ns, %0d clk cycles checked",
             RST_N_CYCLES, HRESETN_CYCLES, release_time, CHECK_CYCLES);
    failed = 0;
    for (int group = 0; group < GROUPS; group++) begin
      string kind;
      string note;
      kind = "data";
      if (group < CONTROL_GROUPS) begin
        kind = "control";
      end
      note = "";
      if (group == INSTR_READY && instr_ready_time >= 0.0) begin
        note = $sformatf(", high from %.3f ns", instr_ready_time);
      end
      if (group == CAP_READY && cap_ready_time >= 0.0) begin
        note = $sformatf(", all high from %.3f ns", cap_ready_time);
      end
      if (samples[group] == 0) begin
        $display("reset_xcheck: %-12s %-7s NOT SAMPLED", group_name(group), kind);
        failed++;
      end else if (unknown[group] == 0) begin
        $display("reset_xcheck: %-12s %-7s known in %0d of %0d samples%s", group_name(group), kind,
                 samples[group], samples[group], note);
      end else if (group < CONTROL_GROUPS) begin
        $display("reset_xcheck: %-12s %-7s UNKNOWN in %0d of %0d samples, first at %.3f ns", group_name(group), kind,
                 unknown[group], samples[group], first_unknown[group]);
        failed++;
      end else begin
        $display("reset_xcheck: %-12s %-7s unknown in %0d of %0d samples, first at %.3f ns, not a control output",
                 group_name(group), kind, unknown[group], samples[group], first_unknown[group]);
      end
    end

    if (failed == 0) begin
      $display("reset_xcheck: PASS, every control output known after reset");
    end else begin
      $display("reset_xcheck: FAIL, %0d of %0d control output groups unknown or unsampled after reset", failed, CONTROL_GROUPS);
    end
    $finish;
  end

endmodule
