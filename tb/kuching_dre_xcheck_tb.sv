// Kuching-DRE reset unknown-value testbench

`timescale 1ns/1ps

// Icarus 13 reports some known concatenations as unknown in $isunknown, so
// unknown bits are found by reduction XOR.
`define UNKNOWN(value) (^(value) === 1'bx)

module kuching_dre_xcheck_tb;
  import dre_pkg::*;

  localparam real CLK_PERIOD = 0.888;
  localparam real REG_PERIOD = 4.0;
  localparam real REG_PHASE = 1.37;
  localparam real RESET_PHASE = 1.0;
  localparam real RESET_MIN = 8 * REG_PERIOD;
  localparam int RESET_CYCLES = 3;
  localparam int RUN_REG_CYCLES = 300;
  localparam int TILE_WIDTH = 1 + MAPW + 1 + 8 + 4;

  // Strobes at their idle values, and every input they qualify unknown
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic [63:0] s_axis_tdata = 'x;
  logic [7:0] s_axis_tkeep = 'x;
  logic s_axis_tlast = 1'bx;
  logic s_axis_tvalid = 1'b0;
  wire s_axis_tready;
  wire [63:0] m_axis_tdata;
  wire [7:0] m_axis_tkeep;
  wire m_axis_tlast;
  wire m_axis_tvalid;
  logic m_axis_tready = 1'b1;
  logic reg_req = 1'b0;
  logic reg_we = 1'bx;
  logic [15:0] reg_addr = 'x;
  logic [31:0] reg_wdata = 'x;
  wire reg_ack;
  wire [31:0] reg_rdata;
  logic pwr_off_req = 1'b0;
  logic pwr_sw_good = 1'b1;
  wire pwr_off_ack;
  wire pwr_tiles_ready;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_PORTS-1:0] scan_in = 'x;
  wire [SCAN_PORTS-1:0] scan_out;

  kuching_dre dut (
    .clk             (clk),
    .reg_clk         (reg_clk),
    .rst_n           (rst_n),
    .s_axis_tdata    (s_axis_tdata),
    .s_axis_tkeep    (s_axis_tkeep),
    .s_axis_tlast    (s_axis_tlast),
    .s_axis_tvalid   (s_axis_tvalid),
    .s_axis_tready   (s_axis_tready),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tkeep    (m_axis_tkeep),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tready   (m_axis_tready),
    .reg_req         (reg_req),
    .reg_ack         (reg_ack),
    .reg_we          (reg_we),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_rdata       (reg_rdata),
    .pwr_off_req     (pwr_off_req),
    .pwr_off_ack     (pwr_off_ack),
    .pwr_sw_good     (pwr_sw_good),
    .pwr_tiles_ready (pwr_tiles_ready),
    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Tile outputs at the tile pins, scan outputs aside
  wire [NTILES*TILE_WIDTH-1:0] tile_outputs = {
    dut.u_tile_0.map_valid, dut.u_tile_0.map_vector, dut.u_tile_0.out_valid, dut.u_tile_0.out_byte,
    dut.u_tile_0.out_keep, dut.u_tile_0.out_start, dut.u_tile_0.out_end, dut.u_tile_0.out_row_end,
    dut.u_tile_1.map_valid, dut.u_tile_1.map_vector, dut.u_tile_1.out_valid, dut.u_tile_1.out_byte,
    dut.u_tile_1.out_keep, dut.u_tile_1.out_start, dut.u_tile_1.out_end, dut.u_tile_1.out_row_end,
    dut.u_tile_2.map_valid, dut.u_tile_2.map_vector, dut.u_tile_2.out_valid, dut.u_tile_2.out_byte,
    dut.u_tile_2.out_keep, dut.u_tile_2.out_start, dut.u_tile_2.out_end, dut.u_tile_2.out_row_end,
    dut.u_tile_3.map_valid, dut.u_tile_3.map_vector, dut.u_tile_3.out_valid, dut.u_tile_3.out_byte,
    dut.u_tile_3.out_keep, dut.u_tile_3.out_start, dut.u_tile_3.out_end, dut.u_tile_3.out_row_end,
    dut.u_tile_4.map_valid, dut.u_tile_4.map_vector, dut.u_tile_4.out_valid, dut.u_tile_4.out_byte,
    dut.u_tile_4.out_keep, dut.u_tile_4.out_start, dut.u_tile_4.out_end, dut.u_tile_4.out_row_end,
    dut.u_tile_5.map_valid, dut.u_tile_5.map_vector, dut.u_tile_5.out_valid, dut.u_tile_5.out_byte,
    dut.u_tile_5.out_keep, dut.u_tile_5.out_start, dut.u_tile_5.out_end, dut.u_tile_5.out_row_end,
    dut.u_tile_6.map_valid, dut.u_tile_6.map_vector, dut.u_tile_6.out_valid, dut.u_tile_6.out_byte,
    dut.u_tile_6.out_keep, dut.u_tile_6.out_start, dut.u_tile_6.out_end, dut.u_tile_6.out_row_end,
    dut.u_tile_7.map_valid, dut.u_tile_7.map_vector, dut.u_tile_7.out_valid, dut.u_tile_7.out_byte,
    dut.u_tile_7.out_keep, dut.u_tile_7.out_start, dut.u_tile_7.out_end, dut.u_tile_7.out_row_end};

  wire [2*NTILES-1:0] tile_controls = {
    dut.u_tile_0.map_valid, dut.u_tile_0.out_valid, dut.u_tile_1.map_valid, dut.u_tile_1.out_valid,
    dut.u_tile_2.map_valid, dut.u_tile_2.out_valid, dut.u_tile_3.map_valid, dut.u_tile_3.out_valid,
    dut.u_tile_4.map_valid, dut.u_tile_4.out_valid, dut.u_tile_5.map_valid, dut.u_tile_5.out_valid,
    dut.u_tile_6.map_valid, dut.u_tile_6.out_valid, dut.u_tile_7.map_valid, dut.u_tile_7.out_valid};

  // reporting
  int errors = 0;
  bit finished = 1'b0;

  function automatic void note(input string what);
    $display("%t xcheck: %s", $realtime, what);
    $fflush;
  endfunction

  function automatic void fail(input string what);
    if (finished)
      return;
    errors++;
    $display("%t xcheck: ERROR %s", $realtime, what);
    if (errors >= 10) begin
      finished = 1'b1;
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  // clocks
  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(REG_PHASE);
    forever #(REG_PERIOD / 2.0) reg_clk = ~reg_clk;
  end

  // clk domain
  int clk_low_edges = 0;
  int clk_high_edges = 0;
  longint clk_checks = 0;
  longint tile_checks = 0;
  longint data_unknown = 0;
  longint scan_unknown = 0;
  longint tile_scan_unknown = 0;

  bit clk_in_reset;

  always @(posedge clk) begin
    clk_in_reset = rst_n ? clk_high_edges < RESET_CYCLES : clk_low_edges >= RESET_CYCLES;
    if ((rst_n || clk_low_edges >= RESET_CYCLES) && !finished) begin
      clk_checks++;
      if (`UNKNOWN({s_axis_tready, m_axis_tvalid, m_axis_tlast, pwr_off_ack, pwr_tiles_ready}))
        fail($sformatf("clk domain output unknown: s_axis_tready %b m_axis_tvalid %b m_axis_tlast %b pwr_off_ack %b pwr_tiles_ready %b",
                       s_axis_tready, m_axis_tvalid, m_axis_tlast, pwr_off_ack, pwr_tiles_ready));
      if (clk_in_reset && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0))
        fail($sformatf("in reset: s_axis_tready %b m_axis_tvalid %b", s_axis_tready, m_axis_tvalid));
      if (m_axis_tvalid === 1'b1 && `UNKNOWN({m_axis_tdata, m_axis_tkeep}))
        fail("m_axis_tdata or m_axis_tkeep unknown in an offered beat");
      if (`UNKNOWN({m_axis_tdata, m_axis_tkeep}))
        data_unknown++;
      if (`UNKNOWN(scan_out))
        scan_unknown++;

      // The tile outputs are 0 from the end of the tile reset until the first window.
      if (pwr_tiles_ready === 1'b1) begin
        tile_checks++;
        if (`UNKNOWN(tile_controls))
          fail($sformatf("tile control output unknown: map_valid and out_valid of tiles 0 to 7 %b", tile_controls));
        else if (tile_outputs !== '0)
          fail($sformatf("tile output not 0 with no window: %h", tile_outputs));
        if (`UNKNOWN({dut.u_tile_0.scan_out, dut.u_tile_1.scan_out, dut.u_tile_2.scan_out, dut.u_tile_3.scan_out,
                        dut.u_tile_4.scan_out, dut.u_tile_5.scan_out, dut.u_tile_6.scan_out, dut.u_tile_7.scan_out}))
          tile_scan_unknown++;
      end
    end
    clk_low_edges = rst_n ? 0 : clk_low_edges + 1;
    clk_high_edges = rst_n ? clk_high_edges + 1 : 0;
  end

  // reg_clk domain
  int reg_low_edges = 0;
  int reg_high_edges = 0;
  longint reg_checks = 0;

  bit reg_in_reset;

  always @(posedge reg_clk) begin
    reg_in_reset = rst_n ? reg_high_edges < RESET_CYCLES : reg_low_edges >= RESET_CYCLES;
    if ((rst_n || reg_low_edges >= RESET_CYCLES) && !finished) begin
      reg_checks++;
      if (`UNKNOWN(reg_ack))
        fail("reg_ack unknown");
      else if (reg_ack === 1'b0 && reg_rdata !== '0)
        fail($sformatf("reg_rdata %h with reg_ack low", reg_rdata));
      if (reg_in_reset && reg_ack !== 1'b0)
        fail("reg_ack high in reset");
    end
    reg_low_edges = rst_n ? 0 : reg_low_edges + 1;
    reg_high_edges = rst_n ? reg_high_edges + 1 : 0;
  end

  // Wait for the tiles and check their outputs for the rest of the run
  task automatic run_after_reset(input string what);
    int ready_at = -1;

    note({"reset released, ", what});
    for (int n = 0; n < RUN_REG_CYCLES; n++) begin
      @(posedge reg_clk);
      if (ready_at < 0 && pwr_tiles_ready === 1'b1) begin
        ready_at = n;
        note($sformatf("pwr_tiles_ready after %0d reg_clk cycles", n));
      end
    end
    if (ready_at < 0)
      fail($sformatf("pwr_tiles_ready did not rise within %0d reg_clk cycles, tile outputs unchecked", RUN_REG_CYCLES));
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    note("rst_n low from time 0, inputs idle, qualified data unknown");

    // power-on reset
    #(RESET_MIN);
    rst_n = 1'b1;
    run_after_reset("power-on");

    // reset of a running engine
    @(posedge reg_clk);
    #(RESET_PHASE);
    rst_n = 1'b0;
    note("rst_n low");
    #(RESET_MIN);
    rst_n = 1'b1;
    run_after_reset("second reset");

    note($sformatf("%0d clk and %0d reg_clk cycles checked, tile outputs in %0d cycles",
                   clk_checks, reg_checks, tile_checks));
    note($sformatf("not checked: m_axis_tdata or m_axis_tkeep unknown in %0d cycles, with no beat offered", data_unknown));
    note($sformatf("not checked: scan_out unknown in %0d cycles, tile scan_out in %0d", scan_unknown, tile_scan_unknown));
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
