// Carried state and true start states

module dre_carry import dre_pkg::*; (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      tile_rst_n,
  input  logic                      window_valid,
  input  logic [MAPW-1:0]           map_window,
  input  logic [MAPW-1:0]           map_0,
  input  logic [MAPW-1:0]           map_01,
  input  logic [MAPW-1:0]           map_0123,
  input  logic [MAPW-1:0]           map_2,
  input  logic [MAPW-1:0]           map_4,
  input  logic [MAPW-1:0]           map_45,
  input  logic [MAPW-1:0]           map_6,
  output logic                      ts_valid,
  output logic [NTILES-1:0][SW-1:0] ts_state
);

  logic [SW-1:0] carry;
  logic          first_valid;
  logic [SW-1:0] state_0;
  logic [SW-1:0] state_1;
  logic [SW-1:0] state_2;
  logic [SW-1:0] state_3;
  logic [SW-1:0] state_4;
  logic [SW-1:0] state_5;
  logic [SW-1:0] state_6;
  logic [SW-1:0] state_7;
  logic [SW-1:0] next_state_6;

  // Step the carry
  always_ff @(posedge clk) begin
    if (!rst_n || !tile_rst_n) begin
      carry <= '0;
    end else if (window_valid) begin
      carry <= map_window[SW*carry +: SW];
    end
  end

  // Take s0, s1, s2 and s4 from the old carry
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_0 <= '0;
      state_1 <= '0;
      state_2 <= '0;
      state_4 <= '0;
      first_valid <= 1'b0;
    end else begin
      if (window_valid) begin
        state_0 <= carry;
        state_1 <= map_0[SW*carry +: SW];
        state_2 <= map_01[SW*carry +: SW];
        state_4 <= map_0123[SW*carry +: SW];
      end
      first_valid <= window_valid;
    end
  end

  // Take s3, s5, s6 and s7 a cycle later
  assign next_state_6 = map_45[SW*state_4 +: SW];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state_3 <= '0;
      state_5 <= '0;
      state_6 <= '0;
      state_7 <= '0;
      ts_valid <= 1'b0;
    end else begin
      if (first_valid) begin
        state_3 <= map_2[SW*state_2 +: SW];
        state_5 <= map_4[SW*state_4 +: SW];
        state_6 <= next_state_6;
        state_7 <= map_6[SW*next_state_6 +: SW];
      end
      ts_valid <= first_valid;
    end
  end

  assign ts_state = {state_7, state_6, state_5, state_4, state_3, state_2, state_1, state_0};

endmodule
