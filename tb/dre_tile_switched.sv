// Tile on the switched supply

module dre_tile import dre_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        in_valid,
  input  logic [1:0]                  in_beat,
  input  logic [63:0]                 in_data,
  input  logic [7:0]                  in_keep,
  input  logic                        in_row_start,
  input  logic                        in_row_end,
  input  logic                        win_start,
  output wire                         map_valid,
  output wire  [MAPW-1:0]             map_vector,
  input  logic                        ts_valid,
  input  logic [SW-1:0]               ts_state,
  output wire                         out_valid,
  output wire  [7:0]                  out_byte,
  output wire                         out_keep,
  output wire                         out_start,
  output wire                         out_end,
  output wire                         out_row_end,
  input  logic                        tbl_we,
  input  logic [7:0]                  tbl_addr,
  input  logic [31:0]                 tbl_data,
  input  logic                        scan_en,
  input  logic                        test_mode,
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  output wire  [TILE_SCAN_CHAINS-1:0] scan_out
);

  // Every tile follows the testbench's VDD_SW.
  wire powered = kuching_dre_power_tb.vdd_sw;

  // While unpowered, clock every flip-flop with unknown data on each edge of
  // the testbench's clock, so that the tile's state is lost as in a power-off.
  wire core_clk = powered ? clk : (kuching_dre_power_tb.clk ? 1'bx : 1'b0);

  wire                        core_map_valid;
  wire [MAPW-1:0]             core_map_vector;
  wire                        core_out_valid;
  wire [7:0]                  core_out_byte;
  wire                        core_out_keep;
  wire                        core_out_start;
  wire                        core_out_end;
  wire                        core_out_row_end;
  wire [TILE_SCAN_CHAINS-1:0] core_scan_out;

  // Cut the inputs while unpowered
  dre_tile_core u_core (
    .clk          (core_clk),
    .rst_n        (powered ? rst_n : 1'bx),
    .in_valid     (powered ? in_valid : 1'bx),
    .in_beat      (powered ? in_beat : 'x),
    .in_data      (powered ? in_data : 'x),
    .in_keep      (powered ? in_keep : 'x),
    .in_row_start (powered ? in_row_start : 1'bx),
    .in_row_end   (powered ? in_row_end : 1'bx),
    .win_start    (powered ? win_start : 1'bx),
    .map_valid    (core_map_valid),
    .map_vector   (core_map_vector),
    .ts_valid     (powered ? ts_valid : 1'bx),
    .ts_state     (powered ? ts_state : 'x),
    .out_valid    (core_out_valid),
    .out_byte     (core_out_byte),
    .out_keep     (core_out_keep),
    .out_start    (core_out_start),
    .out_end      (core_out_end),
    .out_row_end  (core_out_row_end),
    .tbl_we       (powered ? tbl_we : 1'bx),
    .tbl_addr     (powered ? tbl_addr : 'x),
    .tbl_data     (powered ? tbl_data : 'x),
    .scan_en      (powered ? scan_en : 1'bx),
    .test_mode    (powered ? test_mode : 1'bx),
    .scan_in      (powered ? scan_in : 'x),
    .scan_out     (core_scan_out)
  );

  // Drive every output unknown while unpowered
  assign map_valid   = powered ? core_map_valid : 1'bx;
  assign map_vector  = powered ? core_map_vector : 'x;
  assign out_valid   = powered ? core_out_valid : 1'bx;
  assign out_byte    = powered ? core_out_byte : 'x;
  assign out_keep    = powered ? core_out_keep : 1'bx;
  assign out_start   = powered ? core_out_start : 1'bx;
  assign out_end     = powered ? core_out_end : 1'bx;
  assign out_row_end = powered ? core_out_row_end : 1'bx;
  assign scan_out    = powered ? core_scan_out : 'x;

endmodule
