// Candidate stitch

module dre_splice_stitch
  import dre_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // windows present in the ring and the mark store
  input  logic        window_written,
  // mark store read
  output logic [1:0]  mark_slot,
  output logic [4:0]  mark_word,
  input  logic [7:0]  mark_start,
  input  logic [7:0]  mark_end,
  input  logic [7:0]  mark_keep,
  input  logic        mark_row_end,
  input  logic [4:0]  mark_last_word,
  output logic [6:0]  stitch_window,
  output logic        stitch_holding,
  // decision queue
  input  logic        queue_full,
  input  logic [5:0]  queue_tail,
  output logic        push,
  output logic [7:0]  push_match,
  output logic [7:0]  push_end,
  output logic [7:0]  push_keep,
  output logic        push_row_end,
  output logic        push_window_end,
  output logic        push_open,
  output logic        fate_write,
  output logic [5:0]  fate_entry,
  // open candidate
  output logic        open,
  output logic [5:0]  open_entry,
  output logic        dropped
);

  localparam int LANES = 8;
  localparam int LIMIT_WORDS = MATCH_POSITIONS / LANES;
  localparam int AGE_TOP = LIMIT_WORDS + 1;

  logic [6:0]        windows_present;
  logic              window_ready;
  logic              capture;
  logic              capture_clk;
  logic              word_valid;
  logic [7:0]        word_start;
  logic [7:0]        word_end;
  logic [7:0]        word_keep;
  logic              word_row_end;
  logic              word_window_end;
  logic              word_used;
  logic              word_enqueue;
  logic              word_done;
  logic [2:0]        open_lane;
  logic [5:0]        age;
  logic [5:0]        distance;
  logic [7:0]        limit_hit;
  logic [7:0]        carried_events;
  logic              carried_hit;
  logic              carried_match;
  logic              carried_limit;
  logic [7:0]        decided;
  logic [7:0]        matched;
  logic              new_open;
  logic [2:0]        new_lane;

  // Count windows fully written
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_present <= '0;
    end else if (window_written) begin
      windows_present <= windows_present + 7'd1;
    end
  end

  assign window_ready = windows_present != stitch_window;
  assign capture = window_ready && (!word_valid || word_done);
  assign stitch_holding = word_valid && word_enqueue;

  // Read the mark store in stream order
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mark_slot <= '0;
      mark_word <= '0;
      stitch_window <= '0;
    end else if (capture) begin
      mark_word <= mark_word + 5'd1;
      if (mark_word == 5'd31) begin
        stitch_window <= stitch_window + 7'd1;
        mark_slot <= (mark_slot == 2'd2) ? 2'd0 : mark_slot + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else if (capture) begin
      word_valid <= 1'b1;
    end else if (word_done) begin
      word_valid <= 1'b0;
    end
  end

  dre_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    word_start <= mark_start & mark_keep;
    word_end <= mark_end & mark_keep;
    word_keep <= mark_keep;
    word_row_end <= mark_row_end;
    word_used <= mark_keep != '0 || mark_row_end;
    word_window_end <= mark_word == mark_last_word;
  end

  // Words past the last beat of a window are not queued
  assign word_enqueue = word_used || word_window_end;
  assign word_done = word_valid && (!word_enqueue || !queue_full);

  // Apply the longest-match rule to the open candidate. Age counts the words with beats since the
  // candidate's first word at 8 positions each, so the limit falls in word 32 from the start lane on.
  assign distance = (age >= 6'(AGE_TOP)) ? 6'(AGE_TOP) : age + 6'd1;

  always_comb begin
    for (int m = 0; m < LANES; m++) begin
      limit_hit[m] = open && word_keep[m]
                     && (distance == 6'(AGE_TOP) || (distance == 6'(LIMIT_WORDS) && 3'(m) >= open_lane));
      carried_events[m] = open && (limit_hit[m] || word_start[m] || word_end[m]);
    end
  end

  // Find the fate of the open candidate at its first event
  always_comb begin
    carried_hit = 1'b0;
    carried_match = 1'b0;
    carried_limit = 1'b0;
    for (int m = LANES - 1; m >= 0; m--) begin
      if (carried_events[m]) begin
        carried_hit = 1'b1;
        carried_match = !limit_hit[m] && !word_start[m];
        carried_limit = limit_hit[m];
      end
    end
  end

  // Decide each start of this word from the next start or end
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      decided[l] = word_end[l];
      matched[l] = word_end[l];
      for (int m = LANES - 1; m > l; m--) begin
        if (!word_end[l] && (word_start[m] || word_end[m])) begin
          decided[l] = 1'b1;
          matched[l] = !word_start[m];
        end
      end
    end
  end

  always_comb begin
    new_lane = '0;
    for (int l = 0; l < LANES; l++) begin
      if (word_start[l]) begin
        new_lane = 3'(l);
      end
    end
    new_open = (word_start & ~decided) != '0 && !word_row_end;
  end

  // Queue a start that is still open as matched; the queue masks it off unless its fate comes back matched
  assign push = word_done && word_enqueue;
  assign push_match = word_start & (decided & matched | ~decided & {LANES{!word_row_end}});
  assign push_open = new_open;
  assign push_end = word_end;
  assign push_keep = word_keep;
  assign push_row_end = word_row_end;
  assign push_window_end = word_window_end;
  assign fate_write = word_done && word_used && carried_match;
  assign fate_entry = open_entry;

  // Carry the open candidate to the next word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open <= 1'b0;
      open_lane <= '0;
      open_entry <= '0;
      age <= '0;
      dropped <= 1'b0;
    end else begin
      dropped <= word_done && word_used && carried_limit;
      if (word_done && word_used) begin
        if (new_open) begin
          open <= 1'b1;
          open_lane <= new_lane;
          open_entry <= queue_tail;
          age <= '0;
        end else if (open && !carried_hit && !word_row_end) begin
          age <= distance;
        end else begin
          open <= 1'b0;
        end
      end
    end
  end

endmodule
