// Top mark store

module dre_splice_marks
  import dre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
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
  localparam int GROUPS = WORDS / NTILES;
  localparam int MARK_BITS = 25;

  logic [MARK_BITS-1:0]           stored_word [MARK_WINDOWS][WORDS];
  logic [4:0]                     last_word [MARK_WINDOWS];
  logic [MARK_WINDOWS-1:0]        slot_select;
  logic [WORDS-1:0]               word_select;
  logic [MARK_BITS-1:0]           slot_word [MARK_WINDOWS];
  logic [MARK_BITS-1:0]           read_bits;

  // Store each group of a window slot behind its own clock gate; word 4k + j comes from tile k
  for (genvar slot = 0; slot < MARK_WINDOWS; slot++) begin : g_slot
    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic group_enable;
      logic group_clk;

      assign group_enable = group_load && group_slot == 2'(slot) && group_index == 2'(group);

      dre_clock_gate u_gate (
        .clk         (clk),
        .enable      (group_enable),
        .test_enable (test_mode),
        .gated_clk   (group_clk)
      );

      for (genvar tile = 0; tile < NTILES; tile++) begin : g_tile
        logic [MARK_BITS-1:0] stored;

        always_ff @(posedge group_clk) begin
          stored <= {group_row_end[tile], group_keep[tile], group_end[tile], group_start[tile]};
        end

        assign stored_word[slot][GROUPS*tile + group] = stored;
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

  // Read with decoded selects as AND-OR, which maps smaller than a 96-input multiplexer
  always_comb begin
    for (int s = 0; s < MARK_WINDOWS; s++) begin
      slot_select[s] = read_slot == 2'(s);
    end
    for (int w = 0; w < WORDS; w++) begin
      word_select[w] = read_word == 5'(w);
    end
    for (int s = 0; s < MARK_WINDOWS; s++) begin
      slot_word[s] = '0;
      for (int w = 0; w < WORDS; w++) begin
        slot_word[s] |= word_select[w] ? stored_word[s][w] : '0;
      end
    end
    read_bits = '0;
    for (int s = 0; s < MARK_WINDOWS; s++) begin
      read_bits |= slot_select[s] ? slot_word[s] : '0;
    end
  end

  assign read_start = read_bits[7:0];
  assign read_end = read_bits[15:8];
  assign read_keep = read_bits[23:16];
  assign read_row_end = read_bits[24];
  assign read_last_word = last_word[read_slot];

endmodule
