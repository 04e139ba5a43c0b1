// Tile state trackers

module dre_tile_trackers import dre_pkg::*; (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [NSTATES-1:0][SW+1:0] column,
  input  logic                       step_valid,
  input  logic                       step_first,
  input  logic                       step_last,
  input  logic                       step_keep,
  input  logic                       step_row_start,
  output logic [NSTATES-1:0]         mark_start,
  output logic [NSTATES-1:0]         mark_end,
  output logic                       map_valid,
  output logic [MAPW-1:0]            map_vector
);

  logic [SW-1:0] state      [NSTATES];
  logic [SW-1:0] from_state [NSTATES];
  logic [SW-1:0] next_state [NSTATES];

  // Step every tracker by one slot
  for (genvar tracker = 0; tracker < NSTATES; tracker++) begin : g_tracker
    logic [SW+1:0] entry;

    assign from_state[tracker] = step_row_start ? '0 : step_first ? SW'(tracker) : state[tracker];
    assign entry = column[from_state[tracker]];
    assign next_state[tracker] = step_keep ? entry[SW-1:0] : from_state[tracker];
    assign mark_start[tracker] = step_keep && entry[SW];
    assign mark_end[tracker] = step_keep && entry[SW+1];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        state[tracker] <= '0;
      end else if (step_valid) begin
        state[tracker] <= next_state[tracker];
      end
    end
  end

  // Register the final states after the last slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      map_valid <= 1'b0;
      map_vector <= '0;
    end else begin
      map_valid <= step_valid && step_last;
      if (step_valid && step_last) begin
        for (int tracker = 0; tracker < NSTATES; tracker++) begin
          map_vector[SW*tracker +: SW] <= next_state[tracker];
        end
      end
    end
  end

endmodule
