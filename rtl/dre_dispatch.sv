// Window dispatch

module dre_dispatch import dre_pkg::*; (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              beat_valid,
  input  logic [63:0]       beat_data,
  input  logic [7:0]        beat_keep,
  input  logic              beat_row_start,
  input  logic              beat_row_end,
  output logic              beat_take,
  input  logic              credit_ok,
  output logic [NTILES-1:0] arm_valid,
  output logic [1:0]        arm_beat,
  output logic [63:0]       arm_data,
  output logic [7:0]        arm_keep,
  output logic              arm_row_start,
  output logic              arm_row_end,
  output logic              win_start,
  output logic              empty
);

  localparam int COUNT_WIDTH = $clog2(WINDOW_BEATS + 1);
  localparam int INDEX_WIDTH = $clog2(WINDOW_BEATS);
  localparam int GAP_WIDTH = $clog2(WINDOW_BEATS);
  localparam logic [GAP_WIDTH-1:0] GAP_FREE = GAP_WIDTH'(WINDOW_BEATS - 1);

  logic [COUNT_WIDTH-1:0] beat_count;
  logic [GAP_WIDTH-1:0]   start_gap;
  logic                   window_full;
  logic                   tiles_free;
  logic                   start;
  logic [INDEX_WIDTH-1:0] beat_index;

  // Start when full, or when partial and no beat arrives
  assign window_full = beat_count == COUNT_WIDTH'(WINDOW_BEATS);
  assign tiles_free = start_gap == GAP_FREE;
  assign start = tiles_free && credit_ok && beat_count != '0 && (window_full || !beat_valid);
  assign beat_take = beat_valid && (!window_full || start);
  assign beat_index = start ? '0 : beat_count[INDEX_WIDTH-1:0];

  // Count beats in the open window and cycles since the last start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count <= '0;
      start_gap <= GAP_FREE;
      win_start <= 1'b0;
    end else begin
      if (start) begin
        beat_count <= COUNT_WIDTH'(beat_take);
      end else begin
        beat_count <= beat_count + COUNT_WIDTH'(beat_take);
      end
      if (start) begin
        start_gap <= '0;
      end else if (!tiles_free) begin
        start_gap <= start_gap + 1'b1;
      end
      win_start <= start;
    end
  end

  // Drive the arm bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arm_valid <= '0;
      arm_beat <= '0;
      arm_data <= '0;
      arm_keep <= '0;
      arm_row_start <= 1'b0;
      arm_row_end <= 1'b0;
    end else begin
      for (int tile = 0; tile < NTILES; tile++) begin
        arm_valid[tile] <= beat_take && 32'(beat_index) / CHUNK_BEATS == tile;
      end
      arm_beat <= beat_index[1:0];
      arm_data <= beat_data;
      arm_keep <= beat_keep;
      arm_row_start <= beat_row_start;
      arm_row_end <= beat_row_end;
    end
  end

  assign empty = beat_count == '0 && !win_start;

endmodule
