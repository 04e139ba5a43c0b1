// Decision queue

module dre_splice_queue
  import dre_pkg::*;
#(
  parameter int SETTLE = 34
)
(
  input  logic        clk,
  input  logic        rst_n,
  // stitch
  input  logic        push,
  input  logic [7:0]  push_match,
  input  logic [7:0]  push_end,
  input  logic [7:0]  push_keep,
  input  logic        push_row_end,
  input  logic        push_window_end,
  input  logic        fate_write,
  input  logic [5:0]  fate_entry,
  input  logic [2:0]  fate_lane,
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

  logic [7:0]  match_store [QUEUE_DEPTH];
  logic [7:0]  end_store [QUEUE_DEPTH];
  logic [7:0]  keep_store [QUEUE_DEPTH];
  logic        row_end_store [QUEUE_DEPTH];
  logic        window_end_store [QUEUE_DEPTH];
  logic [5:0]  head;
  logic        late_write;
  logic [5:0]  late_entry;
  logic [2:0]  late_lane;
  logic [SETTLE-1:0] settle_line;
  logic [6:0]  settled;

  assign full = count == 7'(QUEUE_DEPTH);

  // Store words and late fates
  always_ff @(posedge clk) begin
    if (push) begin
      match_store[tail] <= push_match;
      end_store[tail] <= push_end;
      keep_store[tail] <= push_keep;
      row_end_store[tail] <= push_row_end;
      window_end_store[tail] <= push_window_end;
    end
    if (late_write) begin
      match_store[late_entry][late_lane] <= 1'b1;
    end
  end

  // Register late fates before they fan out to the whole store
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      late_write <= 1'b0;
      late_entry <= '0;
      late_lane <= '0;
    end else begin
      late_write <= fate_write;
      late_entry <= fate_entry;
      late_lane <= fate_lane;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
    end else begin
      if (push) begin
        tail <= tail + 6'd1;
      end
      if (pop) begin
        head <= head + 6'd1;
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

  // Hold back the entry whose start is still undecided or whose fate is not yet stored
  assign head_ready = settled != '0 && !(open && open_entry == head) && !(late_write && late_entry == head);
  assign head_match = match_store[head];
  assign head_end = end_store[head];
  assign head_keep = keep_store[head];
  assign head_row_end = row_end_store[head];
  assign head_window_end = window_end_store[head];

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(push && full))
        else $error("decision queue overflow");
      assert (!(pop && !head_ready))
        else $error("decision queue read while empty or undecided");
      assert (!(late_write && push && late_entry == tail))
        else $error("late fate written to the entry being queued");
    end
  end

endmodule
