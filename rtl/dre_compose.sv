// Mapping vector composition tree

module dre_compose import dre_pkg::*; (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         map_valid,
  input  logic [NTILES-1:0][MAPW-1:0]  map_vector,
  output logic                         window_valid,
  output logic [MAPW-1:0]              map_window,
  output logic [MAPW-1:0]              map_0,
  output logic [MAPW-1:0]              map_01,
  output logic [MAPW-1:0]              map_0123,
  output logic [MAPW-1:0]              map_2,
  output logic [MAPW-1:0]              map_4,
  output logic [MAPW-1:0]              map_45,
  output logic [MAPW-1:0]              map_6
);

  // (outer after inner)[i] = outer[inner[i]]
  function automatic logic [MAPW-1:0] compose(input logic [MAPW-1:0] outer, input logic [MAPW-1:0] inner);
    logic [MAPW-1:0] result;
    for (int state = 0; state < NSTATES; state++) begin
      result[SW*state +: SW] = outer[SW*inner[SW*state +: SW] +: SW];
    end
    return result;
  endfunction

  logic [NTILES-1:0][MAPW-1:0] chunk_map;
  logic [MAPW-1:0]             map_23;
  logic [MAPW-1:0]             map_67;
  logic [MAPW-1:0]             map_4567;
  logic                        input_valid;
  logic                        pair_valid;
  logic                        half_valid;

  // Hold the vectors of the latest window
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      chunk_map <= '0;
      input_valid <= 1'b0;
    end else begin
      if (map_valid) begin
        chunk_map <= map_vector;
      end
      input_valid <= map_valid;
    end
  end

  assign map_0 = chunk_map[0];
  assign map_2 = chunk_map[2];
  assign map_4 = chunk_map[4];
  assign map_6 = chunk_map[6];

  // The tree inputs hold for a whole window, so the levels need no enables.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_01 <= '0;
      map_23 <= '0;
      map_45 <= '0;
      map_67 <= '0;
      map_0123 <= '0;
      map_4567 <= '0;
      map_window <= '0;
      pair_valid <= 1'b0;
      half_valid <= 1'b0;
      window_valid <= 1'b0;
    end else begin
      map_01 <= compose(chunk_map[1], chunk_map[0]);
      map_23 <= compose(chunk_map[3], chunk_map[2]);
      map_45 <= compose(chunk_map[5], chunk_map[4]);
      map_67 <= compose(chunk_map[7], chunk_map[6]);
      map_0123 <= compose(map_23, map_01);
      map_4567 <= compose(map_67, map_45);
      map_window <= compose(map_4567, map_0123);
      pair_valid <= input_valid;
      half_valid <= pair_valid;
      window_valid <= half_valid;
    end
  end

endmodule
