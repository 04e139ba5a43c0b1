// Tile reset unknown-value testbench

`timescale 1ns/1ps

// Icarus 13 reports some known concatenations as unknown in $isunknown, so
// unknown bits are found by reduction XOR.
`define UNKNOWN(value) (^(value) === 1'bx)

module dre_tile_xcheck_tb;
  import dre_pkg::*;

  localparam real CLK_PERIOD = 0.888;
  localparam int TILE_RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  // Strobes at their idle values, and every input they qualify unknown
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [1:0] in_beat = 'x;
  logic [63:0] in_data = 'x;
  logic [7:0] in_keep = 'x;
  logic in_row_start = 1'bx;
  logic in_row_end = 1'bx;
  logic win_start = 1'b0;
  wire map_valid;
  wire [MAPW-1:0] map_vector;
  logic ts_valid = 1'b0;
  logic [SW-1:0] ts_state = 'x;
  wire out_valid;
  wire [7:0] out_byte;
  wire out_keep;
  wire out_start;
  wire out_end;
  wire out_row_end;
  logic tbl_we = 1'b0;
  logic [7:0] tbl_addr = 'x;
  logic [31:0] tbl_data = 'x;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [TILE_SCAN_CHAINS-1:0] scan_in = 'x;
  wire [TILE_SCAN_CHAINS-1:0] scan_out;

  dre_tile dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .in_valid     (in_valid),
    .in_beat      (in_beat),
    .in_data      (in_data),
    .in_keep      (in_keep),
    .in_row_start (in_row_start),
    .in_row_end   (in_row_end),
    .win_start    (win_start),
    .map_valid    (map_valid),
    .map_vector   (map_vector),
    .ts_valid     (ts_valid),
    .ts_state     (ts_state),
    .out_valid    (out_valid),
    .out_byte     (out_byte),
    .out_keep     (out_keep),
    .out_start    (out_start),
    .out_end      (out_end),
    .out_row_end  (out_row_end),
    .tbl_we       (tbl_we),
    .tbl_addr     (tbl_addr),
    .tbl_data     (tbl_data),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  int errors = 0;
  longint checks = 0;
  longint scan_unknown = 0;

  function automatic void note(input string what);
    $display("%t xcheck: %s", $realtime, what);
    $fflush;
  endfunction

  function automatic void fail(input string what);
    errors++;
    $display("%t xcheck: ERROR %s", $realtime, what);
    if (errors >= 10) begin
      $display("BENCH FAIL (%0d errors)", errors);
      $finish;
    end
  endfunction

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  // Every output is 0 after the tile reset until the first window.
  task automatic check_cycles(input int cycles);
    repeat (cycles) begin
      @(posedge clk);
      checks++;
      if (`UNKNOWN({map_valid, out_valid}))
        fail($sformatf("control output unknown: map_valid %b out_valid %b", map_valid, out_valid));
      else if ({map_valid, map_vector, out_valid, out_byte, out_keep, out_start, out_end, out_row_end} !== '0)
        fail($sformatf("output not 0 with no window: map_vector %h out_byte %h keep %b start %b end %b row_end %b",
                       map_vector, out_byte, out_keep, out_start, out_end, out_row_end));
      if (`UNKNOWN(scan_out))
        scan_unknown++;
    end
  endtask

  task automatic tile_reset(input string what);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (TILE_RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    note($sformatf("%s: tile reset held %0d cycles", what, TILE_RESET_CYCLES));
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 12);
    note("rst_n low from time 0, strobes idle, qualified data unknown");
    tile_reset("power-on");
    check_cycles(RUN_CYCLES);
    tile_reset("second reset");
    check_cycles(RUN_CYCLES);
    note($sformatf("%0d cycles checked, scan_out unknown in %0d (not checked)", checks, scan_unknown));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors)", errors);
    $finish;
  end

endmodule
