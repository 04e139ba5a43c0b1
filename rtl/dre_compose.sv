// Mapping vector composition

module dre_compose import dre_pkg::*; (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        test_mode,
  input  logic                        map_valid,
  input  logic [NTILES-1:0][MAPW-1:0] map_vector,
  output logic                        window_valid,
  output logic [MAPW-1:0]             map_window,
  output logic [MAPW-1:0]             map_0,
  output logic [MAPW-1:0]             map_2,
  output logic [MAPW-1:0]             map_4,
  output logic [MAPW-1:0]             map_6,
  output logic [MAPW-1:0]             prefix_2,
  output logic [MAPW-1:0]             prefix_4,
  output logic [MAPW-1:0]             prefix_6
);

  localparam int PAIRS = NTILES / 2;

  // (outer after inner)[i] = outer[inner[i]]
  function automatic logic [MAPW-1:0] compose(input logic [MAPW-1:0] outer, input logic [MAPW-1:0] inner);
    logic [MAPW-1:0] result;
    for (int state = 0; state < NSTATES; state++) begin
      result[SW*state +: SW] = outer[SW*inner[SW*state +: SW] +: SW];
    end
    return result;
  endfunction

  logic [PAIRS-1:0]            step;
  logic [PAIRS-1:0][MAPW-1:0]  even_map;
  logic [PAIRS-1:1][MAPW-1:0]  odd_map;
  logic [MAPW-1:0]             pair_map;
  logic [MAPW-1:0]             running;
  logic [MAPW-1:0]             pair_outer;
  logic [MAPW-1:0]             pair_inner;
  logic [MAPW-1:0]             pair_result;
  logic [MAPW-1:0]             prefix_inner;
  logic [MAPW-1:0]             prefix_result;

  // Track the four composition cycles
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      step <= '0;
      window_valid <= 1'b0;
    end else begin
      step <= {step[PAIRS-2:0], map_valid};
      window_valid <= step[PAIRS-1];
    end
  end

  // Hold the window's maps
  // M1 is loaded straight into the pair register, so it has no register here.
  logic map_clk;

  dre_clock_gate u_map_gate (
    .clk         (clk),
    .enable      (map_valid),
    .test_enable (test_mode),
    .gated_clk   (map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int pair = 0; pair < PAIRS; pair++) begin
      even_map[pair] <= map_vector[2 * pair];
    end
    for (int pair = 1; pair < PAIRS; pair++) begin
      odd_map[pair] <= map_vector[2 * pair + 1];
    end
  end

  // Compose M3 after M2, M5 after M4 and M7 after M6
  always_comb begin
    pair_outer = '0;
    pair_inner = '0;
    for (int pair = 1; pair < PAIRS; pair++) begin
      if (step[pair - 1]) begin
        pair_outer |= odd_map[pair];
        pair_inner |= even_map[pair];
      end
    end
  end

  assign pair_result = compose(pair_outer, pair_inner);

  logic pair_enable;
  logic pair_clk;

  assign pair_enable = map_valid || (|step[PAIRS-2:0]);

  dre_clock_gate u_pair_gate (
    .clk         (clk),
    .enable      (pair_enable),
    .test_enable (test_mode),
    .gated_clk   (pair_clk)
  );

  always_ff @(posedge pair_clk) begin
    if (map_valid) begin
      pair_map <= map_vector[1];
    end else begin
      pair_map <= pair_result;
    end
  end

  // Compose P2, P4, P6 and F
  assign prefix_inner = step[0] ? even_map[0] : running;
  assign prefix_result = compose(pair_map, prefix_inner);

  logic running_clk;

  dre_clock_gate u_running_gate (
    .clk         (clk),
    .enable      (|step),
    .test_enable (test_mode),
    .gated_clk   (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running <= prefix_result;
  end

  // Keep P2, P4 and P6 for the true starts
  logic [PAIRS-2:0]           prefix_clk;
  logic [PAIRS-2:0][MAPW-1:0] prefix;

  for (genvar level = 0; level < PAIRS - 1; level++) begin : gen_prefix
    dre_clock_gate u_prefix_gate (
      .clk         (clk),
      .enable      (step[level]),
      .test_enable (test_mode),
      .gated_clk   (prefix_clk[level])
    );

    always_ff @(posedge prefix_clk[level]) begin
      prefix[level] <= prefix_result;
    end
  end

  assign map_window = running;
  assign map_0 = even_map[0];
  assign map_2 = even_map[1];
  assign map_4 = even_map[2];
  assign map_6 = even_map[3];
  assign prefix_2 = prefix[0];
  assign prefix_4 = prefix[1];
  assign prefix_6 = prefix[2];

endmodule
