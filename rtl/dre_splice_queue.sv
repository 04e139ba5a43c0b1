// Decision queue

module dre_splice_queue
  import dre_pkg::*;
#(
  parameter int SETTLE = 34
)
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  // stitch
  input  logic        push,
  input  logic [7:0]  push_match,
  input  logic [7:0]  push_end,
  input  logic [7:0]  push_keep,
  input  logic        push_row_end,
  input  logic        push_window_end,
  input  logic        push_open,
  input  logic        fate_write,
  input  logic [5:0]  fate_entry,
  input  logic        open,
  input  logic [5:0]  open_entry,
  output logic        full,
  output logic [5:0]  tail,
  output logic [6:0]  count,
  // read side
  input  logic        pop,
  output logic        head_ready,
  output logic [7:0]  head_match,
  output logic [7:0]  head_end,
  output logic [7:0]  head_keep,
  output logic        head_row_end,
  output logic        head_window_end
);

  localparam int ENTRY_BITS = 26;

  logic [ENTRY_BITS-1:0]  entry_word [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] undecided;
  logic [QUEUE_DEPTH-1:0] push_select;
  logic [QUEUE_DEPTH-1:0] late_select;
  logic [7:0]             head_low;
  logic [7:0]             head_high;
  logic [ENTRY_BITS-1:0]  group_word [8];
  logic [7:0]             group_undecided;
  logic                   head_undecided;
  logic [7:0]             stored_match;
  logic [5:0]             head;
  logic                   late_write;
  logic [5:0]             late_entry;
  logic [SETTLE-1:0]      settle_line;
  logic [6:0]             settled;
  logic [ENTRY_BITS-1:0]  head_word;

  assign full = count == 7'(QUEUE_DEPTH);

  // Decode the tail and the late fate
  always_comb begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      push_select[e] = push && tail == 6'(e);
      late_select[e] = late_write && late_entry == 6'(e);
    end
  end

  // Store each entry behind its own clock gate
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic                  entry_clk;
    logic [ENTRY_BITS-1:0] stored;

    dre_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_select[entry]),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= {push_window_end, push_row_end, push_keep, push_end, push_match};
    end

    assign entry_word[entry] = stored;
  end

  // An entry queued with an open candidate stores that start as matched and flags it undecided. Only the
  // late fate clears the flag, so a start still flagged at the head was dropped and is masked off there.
  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_DEPTH; e++) begin
      if (push_select[e]) begin
        undecided[e] <= push_open;
      end else if (late_select[e]) begin
        undecided[e] <= 1'b0;
      end
    end
  end

  // Register late fates before they fan out to the whole store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_write <= 1'b0;
      late_entry <= '0;
    end else begin
      late_write <= fate_write;
      late_entry <= fate_entry;
    end
  end

  // Keep the head also as two one-hot selects of eight, which keeps the decoder off the read path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      head_low <= 8'd1;
      head_high <= 8'd1;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 6'd1;
      end
      if (pop) begin
        head <= head + 6'd1;
        head_low <= {head_low[6:0], head_low[7]};
        if (head_low[7]) begin
          head_high <= {head_high[6:0], head_high[7]};
        end
      end
      count <= count + 7'(push) - 7'(pop);
    end
  end

  // Release each entry SETTLE cycles after it was queued. At full rate its fate is known
  // by then, so the read side never waits on an open candidate; a cycle lost there is never won back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_line <= '0;
      settled <= '0;
    end else begin
      settle_line <= {settle_line[SETTLE-2:0], push};
      settled <= settled + 7'(settle_line[SETTLE-1]) - 7'(pop);
    end
  end

  // Read the head as AND-OR in two steps of eight
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_word[g] = '0;
      group_undecided[g] = 1'b0;
      for (int i = 0; i < 8; i++) begin
        group_word[g] |= head_low[i] ? entry_word[8*g + i] : '0;
        group_undecided[g] |= head_low[i] && undecided[8*g + i];
      end
    end
    head_word = '0;
    head_undecided = 1'b0;
    for (int g = 0; g < 8; g++) begin
      head_word |= head_high[g] ? group_word[g] : '0;
      head_undecided |= head_high[g] && group_undecided[g];
    end
  end

  // Drop the flagged start, which is the highest start of its word
  assign stored_match = head_word[7:0];

  always_comb begin
    for (int l = 0; l < 8; l++) begin
      head_match[l] = stored_match[l] && (!head_undecided || (stored_match >> (l + 1)) != '0);
    end
  end

  // Hold back the entry whose start is still undecided or whose fate is not yet stored
  assign head_ready = settled != '0 && !(open && open_entry == head) && !(late_write && late_entry == head);
  assign head_end = head_word[15:8];
  assign head_keep = head_word[23:16];
  assign head_row_end = head_word[24];
  assign head_window_end = head_word[25];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full))
        else $error("decision queue overflow");
      assert (!(pop && !head_ready))
        else $error("decision queue read while empty or undecided");
      assert (!(late_write && push && late_entry == tail))
        else $error("late fate written to the entry being queued");
      assert (!(late_write && !undecided[late_entry]))
        else $error("late fate written to an entry with no open start");
    end
  end

endmodule
