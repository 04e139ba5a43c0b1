// Top mark store

module dre_splice_marks
  import dre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  // group write
  input  logic                    group_load,
  input  logic [1:0]              group_index,
  input  logic [1:0]              group_slot,
  input  logic [NTILES-1:0][7:0]  group_start,
  input  logic [NTILES-1:0][7:0]  group_end,
  input  logic [NTILES-1:0][7:0]  group_keep,
  input  logic [NTILES-1:0]       group_row_end,
  input  logic [4:0]              group_last,
  // stitch read
  input  logic [1:0]              read_slot,
  input  logic [4:0]              read_word,
  output logic [7:0]              read_start,
  output logic [7:0]              read_end,
  output logic [7:0]              read_keep,
  output logic                    read_row_end,
  output logic [4:0]              read_last_word
);

  localparam int WORDS = WINDOW_BEATS;

  logic [7:0]                     start_store [MARK_WINDOWS][WORDS];
  logic [7:0]                     end_store [MARK_WINDOWS][WORDS];
  logic [7:0]                     keep_store [MARK_WINDOWS][WORDS];
  logic                           row_end_store [MARK_WINDOWS][WORDS];
  logic [4:0]                     last_word [MARK_WINDOWS];

  // Write a group: word 4k + j comes from tile k
  always_ff @(posedge clk) begin
    for (int s = 0; s < MARK_WINDOWS; s++) begin
      for (int k = 0; k < NTILES; k++) begin
        if (group_load && group_slot == 2'(s)) begin
          start_store[s][4*k + int'(group_index)] <= group_start[k];
          end_store[s][4*k + int'(group_index)] <= group_end[k];
          keep_store[s][4*k + int'(group_index)] <= group_keep[k];
          row_end_store[s][4*k + int'(group_index)] <= group_row_end[k];
        end
      end
    end
  end

  // Keep the last word of each window that holds a beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < MARK_WINDOWS; s++) begin
        last_word[s] <= '0;
      end
    end else if (group_load) begin
      for (int s = 0; s < MARK_WINDOWS; s++) begin
        if (group_slot == 2'(s)) begin
          last_word[s] <= group_last;
        end
      end
    end
  end

  assign read_start = start_store[read_slot][read_word];
  assign read_end = end_store[read_slot][read_word];
  assign read_keep = keep_store[read_slot][read_word];
  assign read_row_end = row_end_store[read_slot][read_word];
  assign read_last_word = last_word[read_slot];

endmodule
