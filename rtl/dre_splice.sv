// Staging path

module dre_splice
  import dre_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  test_mode,
  // tile streams
  input  logic [NTILES-1:0]     slot_valid,
  input  logic [NTILES*8-1:0]   slot_byte,
  input  logic [NTILES-1:0]     slot_keep,
  input  logic [NTILES-1:0]     slot_start,
  input  logic [NTILES-1:0]     slot_end,
  input  logic [NTILES-1:0]     slot_row_end,
  // dispatch
  input  logic                  win_dispatch,
  output logic                  credit_ok,
  // replacement string
  input  logic [RMAX*8-1:0]     r_bytes,
  input  logic [5:0]            r_len,
  // output stream
  output logic [63:0]           m_axis_tdata,
  output logic [7:0]            m_axis_tkeep,
  output logic                  m_axis_tlast,
  output logic                  m_axis_tvalid,
  input  logic                  m_axis_tready,
  // staging SRAMs
  output logic [1:0]            ram_ce,
  output logic [1:0]            ram_we,
  output logic [1:0][7:0]       ram_addr,
  output logic [1:0][63:0]      ram_wdata,
  input  logic [1:0][63:0]      ram_rdata,
  // status
  output logic                  empty,
  output logic                  dropped
);

  localparam int WORDS = WINDOW_BEATS;
  localparam int RING_UNITS = RING_WINDOWS * WORDS / 8;

  logic                    group_load;
  logic [1:0]              group_index;
  logic [1:0]              group_slot;
  logic [NTILES-1:0][7:0]  group_start;
  logic [NTILES-1:0][7:0]  group_end;
  logic [NTILES-1:0][7:0]  group_keep;
  logic [NTILES-1:0]       group_row_end;
  logic [4:0]              group_last;
  logic [6:0]              write_window;
  logic [6:0]              write_base;
  logic                    window_written;
  logic [1:0]              read_request;
  logic [7:0]              read_address;
  logic [1:0]              bank_forced;

  logic [1:0]              mark_slot;
  logic [4:0]              mark_word;
  logic [7:0]              mark_start;
  logic [7:0]              mark_end;
  logic [7:0]              mark_keep;
  logic                    mark_row_end;
  logic [4:0]              mark_last_word;
  logic [6:0]              stitch_window;
  logic                    stitch_holding;

  logic                    queue_full;
  logic [5:0]              queue_tail;
  logic [6:0]              queue_count;
  logic                    push;
  logic [7:0]              push_match;
  logic [7:0]              push_end;
  logic [7:0]              push_keep;
  logic                    push_row_end;
  logic                    push_window_end;
  logic                    push_open;
  logic                    fate_write;
  logic [5:0]              fate_entry;
  logic                    open;
  logic [5:0]              open_entry;

  logic                    head_ready;
  logic [7:0]              head_match;
  logic [7:0]              head_end;
  logic [7:0]              head_keep;
  logic                    head_row_end;
  logic                    head_window_end;
  logic                    pop;
  logic                    window_passed;
  logic [2:0]              passed_units;
  logic                    read_idle;

  logic                    out_valid;
  logic [63:0]             out_bytes;
  logic [7:0]              out_mask;
  logic                    out_row_end;
  logic                    out_ready;
  logic                    pack_idle;

  logic [6:0]              windows_started;
  logic [6:0]              windows_passed;
  logic [6:0]              ring_head;
  logic [6:0]              unsized;
  logic [8:0]              ring_claim;
  logic [6:0]              behind;
  logic [6:0]              queue_used;
  logic                    ring_credit;
  logic                    stitch_credit;

  dre_splice_write u_write (
    .clk,
    .rst_n,
    .test_mode,
    .slot_valid,
    .slot_byte,
    .slot_keep,
    .slot_start,
    .slot_end,
    .slot_row_end,
    .group_load,
    .group_index,
    .group_slot,
    .group_start,
    .group_end,
    .group_keep,
    .group_row_end,
    .group_last,
    .write_window,
    .write_base,
    .window_written,
    .read_request,
    .read_address,
    .bank_forced,
    .ram_ce,
    .ram_we,
    .ram_addr,
    .ram_wdata
  );

  dre_splice_marks u_marks (
    .clk,
    .rst_n,
    .test_mode,
    .group_load,
    .group_index,
    .group_slot,
    .group_start,
    .group_end,
    .group_keep,
    .group_row_end,
    .group_last,
    .read_slot      (mark_slot),
    .read_word      (mark_word),
    .read_start     (mark_start),
    .read_end       (mark_end),
    .read_keep      (mark_keep),
    .read_row_end   (mark_row_end),
    .read_last_word (mark_last_word)
  );

  dre_splice_stitch u_stitch (
    .clk,
    .rst_n,
    .test_mode,
    .window_written,
    .mark_slot,
    .mark_word,
    .mark_start,
    .mark_end,
    .mark_keep,
    .mark_row_end,
    .mark_last_word,
    .stitch_window,
    .stitch_holding,
    .queue_full,
    .queue_tail,
    .push,
    .push_match,
    .push_end,
    .push_keep,
    .push_row_end,
    .push_window_end,
    .push_open,
    .fate_write,
    .fate_entry,
    .open,
    .open_entry,
    .dropped
  );

  dre_splice_queue u_queue (
    .clk,
    .rst_n,
    .test_mode,
    .push,
    .push_match,
    .push_end,
    .push_keep,
    .push_row_end,
    .push_window_end,
    .push_open,
    .fate_write,
    .fate_entry,
    .open,
    .open_entry,
    .full            (queue_full),
    .tail            (queue_tail),
    .count           (queue_count),
    .pop,
    .head_ready,
    .head_match,
    .head_end,
    .head_keep,
    .head_row_end,
    .head_window_end
  );

  dre_splice_read u_read (
    .clk,
    .rst_n,
    .test_mode,
    .head_ready,
    .head_match,
    .head_end,
    .head_keep,
    .head_row_end,
    .head_window_end,
    .pop,
    .r_bytes,
    .r_len,
    .bank_forced,
    .read_request,
    .read_address,
    .ram_rdata,
    .window_passed,
    .passed_units,
    .out_valid,
    .out_bytes,
    .out_mask,
    .out_row_end,
    .out_ready,
    .idle            (read_idle)
  );

  dre_splice_pack u_pack (
    .clk,
    .rst_n,
    .test_mode,
    .in_valid        (out_valid),
    .in_bytes        (out_bytes),
    .in_mask         (out_mask),
    .in_row_end      (out_row_end),
    .in_ready        (out_ready),
    .m_axis_tdata,
    .m_axis_tkeep,
    .m_axis_tlast,
    .m_axis_tvalid,
    .m_axis_tready,
    .idle            (pack_idle)
  );

  // Count started and passed windows and free the ring behind the read side
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      windows_started <= '0;
      windows_passed <= '0;
      ring_head <= '0;
    end else begin
      if (win_dispatch) begin
        windows_started <= windows_started + 7'd1;
      end
      if (window_passed) begin
        windows_passed <= windows_passed + 7'd1;
        ring_head <= ring_head + 7'(passed_units);
      end
    end
  end

  // Claim a whole window of ring for every window whose size is not known yet, and one more for the next
  assign unsized = windows_started - write_window;
  assign ring_claim = {2'b0, write_base - ring_head} + {unsized, 2'b0} + 9'd4;
  assign ring_credit = ring_claim <= 9'(RING_UNITS);

  // Words the stitch still has to read in windows older than the last two started must number at most 48
  // and fit in the free queue entries. With w the stitch word and u the used entries, one such window needs
  // u <= 32 + w, and two need w >= 16 and u <= w. The compares are solved for u to keep them shallow.
  assign behind = windows_started - stitch_window;
  assign queue_used = queue_count + 7'(stitch_holding);

  always_comb begin
    stitch_credit = 1'b0;
    if (behind <= 7'd2) begin
      stitch_credit = 1'b1;
    end else if (behind == 7'd3) begin
      stitch_credit = queue_used <= {2'b01, mark_word};
    end else if (behind == 7'd4) begin
      stitch_credit = mark_word[4] && queue_used <= {2'b00, mark_word};
    end
  end

  // Register the credit; dispatches are 32 cycles apart, so one cycle of delay is safe
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_ok <= 1'b0;
    end else begin
      credit_ok <= ring_credit && stitch_credit;
    end
  end

  assign empty = windows_started == windows_passed && read_idle && pack_idle && !m_axis_tvalid;

  // Check that the stitch has left a mark-store slot before it is rewritten
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!group_load || 7'(write_window - stitch_window) <= 7'd2)
        else $error("mark store slot of window %0d rewritten before the stitch read it", write_window);
    end
  end

endmodule
