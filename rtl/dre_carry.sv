// Carried state and true start states

module dre_carry import dre_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      tile_rst_n,
  input  logic                      test_mode,
  input  logic                      window_valid,
  input  logic [MAPW-1:0]           map_window,
  input  logic [MAPW-1:0]           map_0,
  input  logic [MAPW-1:0]           map_2,
  input  logic [MAPW-1:0]           map_4,
  input  logic [MAPW-1:0]           map_6,
  input  logic [MAPW-1:0]           prefix_2,
  input  logic [MAPW-1:0]           prefix_4,
  input  logic [MAPW-1:0]           prefix_6,
  output logic                      ts_valid,
  output logic [NTILES-1:0][SW-1:0] ts_state
);

  function automatic logic [SW-1:0] select(input logic [MAPW-1:0] map, input logic [SW-1:0] state);
    return map[SW*state +: SW];
  endfunction

  logic [SW-1:0] carry;
  logic [SW-1:0] start_2;
  logic [SW-1:0] start_4;
  logic [SW-1:0] start_6;

  // Step the carry
  always_ff @(posedge clk) begin
    if (!rst_n || !tile_rst_n) begin
      carry <= '0;
    end else if (window_valid) begin
      carry <= select(map_window, carry);
    end
  end

  // Form every true start from the old carry
  assign start_2 = select(prefix_2, carry);
  assign start_4 = select(prefix_4, carry);
  assign start_6 = select(prefix_6, carry);

  // Register the true starts behind a gate that is open in reset
  logic start_enable;
  logic start_clk;

  assign start_enable = window_valid || !rst_n;

  dre_clock_gate u_start_gate (
    .clk         (clk),
    .enable      (start_enable),
    .test_enable (test_mode),
    .gated_clk   (start_clk)
  );

  always_ff @(posedge start_clk) begin
    if (!rst_n) begin
      ts_state <= '0;
    end else begin
      ts_state[0] <= carry;
      ts_state[1] <= select(map_0, carry);
      ts_state[2] <= start_2;
      ts_state[3] <= select(map_2, start_2);
      ts_state[4] <= start_4;
      ts_state[5] <= select(map_4, start_4);
      ts_state[6] <= start_6;
      ts_state[7] <= select(map_6, start_6);
    end
  end

  // Signal the true starts
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ts_valid <= 1'b0;
    end else begin
      ts_valid <= window_valid;
    end
  end

endmodule
