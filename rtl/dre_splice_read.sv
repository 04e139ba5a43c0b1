// Staging ring read side

module dre_splice_read
  import dre_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               test_mode,
  // decision queue
  input  logic               head_ready,
  input  logic [7:0]         head_match,
  input  logic [7:0]         head_end,
  input  logic [7:0]         head_keep,
  input  logic               head_row_end,
  input  logic               head_window_end,
  output logic               pop,
  // replacement string
  input  logic [RMAX*8-1:0]  r_bytes,
  input  logic [5:0]         r_len,
  // ring
  input  logic [1:0]         bank_forced,
  output logic [1:0]         read_request,
  output logic [7:0]         read_address,
  input  logic [1:0][63:0]   ram_rdata,
  output logic               window_passed,
  output logic [2:0]         passed_units,
  // packer
  output logic               out_valid,
  output logic [63:0]        out_bytes,
  output logic [7:0]         out_mask,
  output logic               out_row_end,
  input  logic               out_ready,
  output logic               idle
);

  localparam int LANES = 8;
  localparam int SLOTS = 3;

  function automatic logic [7:0] lanes_between(int low, int high);
    logic [7:0] mask;
    for (int i = 0; i < LANES; i++) begin
      mask[i] = i >= low && i <= high;
    end
    return mask;
  endfunction

  function automatic logic [3:0] count_lanes(logic [7:0] bits);
    logic [3:0][1:0] pairs;
    logic [1:0][2:0] quads;
    for (int i = 0; i < 4; i++) begin
      pairs[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i + 1]};
    end
    for (int i = 0; i < 2; i++) begin
      quads[i] = {1'b0, pairs[2*i]} + {1'b0, pairs[2*i + 1]};
    end
    return {1'b0, quads[0]} + {1'b0, quads[1]};
  endfunction

  function automatic logic [5:0] saturate(logic [6:0] value);
    return (value > 7'(RMAX)) ? 6'(RMAX) : value[5:0];
  endfunction

  // fetch and head registers
  logic                      fetch_valid;
  logic [7:0]                fetch_match;
  logic [7:0]                fetch_end;
  logic [7:0]                fetch_keep;
  logic                      fetch_row_end;
  logic                      fetch_window_end;
  logic                      fetch_move;
  logic [7:0]                fetch_ends;
  logic [7:0]                fetch_local_match;
  logic [7:0]                fetch_carry_open;
  logic [7:0][3:0]           fetch_run;
  logic [7:0]                fetch_from_previous;
  logic                      head_valid;
  logic [7:0]                local_match;
  logic [7:0]                carry_open;
  logic [7:0][3:0]           run_count;
  logic [7:0]                from_previous;
  logic [3:0]                word_run;
  logic [7:0]                ends;
  logic [7:0]                keep;
  logic                      row_end;
  logic                      window_end;
  logic                      head_move;
  logic                      fetch_clk;
  logic                      head_clk;
  logic                      issue_clk;
  logic                      out_clk;

  // replay
  logic                      replay_match;
  logic [5:0]                replay_offset;
  logic [4:0]                read_word;
  logic [5:0]                read_base;
  logic [7:0]                in_match;
  logic [7:0][5:0]           offset;
  logic [7:0]                emit;
  logic [7:0]                tail_close;

  // issue register
  logic                      issue_valid;
  logic [7:0]                issue_in_match;
  logic [7:0]                issue_emit;
  logic [7:0]                issue_close;
  logic [7:0][4:0]           issue_offset;
  logic [4:0]                issue_base;
  logic [7:0]                issue_carried;
  logic                      issue_row_end;
  logic                      issue_window_end;
  logic [2:0]                issue_units;
  logic                      issue_needs_read;
  logic                      issue_bank;
  logic                      issue_move;

  // data buffer
  logic [SLOTS-1:0][7:0]     buffer_in_match;
  logic [SLOTS-1:0][7:0]     buffer_emit;
  logic [SLOTS-1:0][7:0]     buffer_close;
  logic [SLOTS-1:0][39:0]    buffer_offset;
  logic [SLOTS-1:0][4:0]     buffer_base;
  logic [SLOTS-1:0][7:0]     buffer_carried;
  logic [SLOTS-1:0]          buffer_row_end;
  logic [SLOTS-1:0][63:0]    buffer_data;
  logic [SLOTS-1:0]          buffer_ready;
  logic [1:0]                buffer_head;
  logic [1:0]                buffer_tail;
  logic [1:0]                buffer_count;
  logic                      capture_valid;
  logic [1:0]                capture_slot;
  logic                      capture_bank;

  // replay output
  logic [7:0]                word_in_match;
  logic [7:0]                word_emit;
  logic [7:0]                word_close;
  logic [7:0][4:0]           word_offset;
  logic [7:0]                word_carried;
  logic [63:0]               word_data;
  logic                      word_row_end;
  logic                      word_ready;
  logic                      go;
  logic                      word_done;
  logic [3:0]                cursor;
  logic                      tail_active;
  logic [5:0]                tail_base;
  logic [7:0]                from_cursor;
  logic [7:0]                tail_lanes;
  logic                      segment_tail;
  logic [2:0]                segment_last;
  logic [7:0]                segment_mask;
  logic [7:0]                tail_mask;
  logic                      tail_last;
  logic [4:0]                window_base;
  logic [4:0]                window_base_next;
  logic [4:0]                base_here;
  logic [4:0]                base_following;
  logic [1:0]                head_following;
  logic [1:0]                head_next;
  logic                      tail_active_next;
  logic [5:0]                tail_base_next;
  logic [3:0]                cursor_next;
  logic [RMAX-1:0][7:0]      rotated;
  logic [RMAX-1:0][7:0]      step;
  logic [LANES:0][7:0]       window;
  logic [7:0][2:0]           window_index;
  logic [7:0]                carried_byte;
  logic [7:0]                fresh_byte;
  logic [7:0][7:0]           lane_byte;

  assign head_move = head_valid && (!issue_valid || issue_move);
  assign fetch_move = fetch_valid && (!head_valid || head_move);
  assign pop = head_ready && (!fetch_valid || fetch_move);

  // Take the queue head
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_valid <= 1'b0;
      head_valid <= 1'b0;
    end else begin
      if (pop) begin
        fetch_valid <= 1'b1;
      end else if (fetch_move) begin
        fetch_valid <= 1'b0;
      end
      if (fetch_move) begin
        head_valid <= 1'b1;
      end else if (head_move) begin
        head_valid <= 1'b0;
      end
    end
  end

  dre_clock_gate u_fetch_gate (
    .clk         (clk),
    .enable      (pop),
    .test_enable (test_mode),
    .gated_clk   (fetch_clk)
  );

  always_ff @(posedge fetch_clk) begin
    fetch_match <= head_match;
    fetch_end <= head_end;
    fetch_keep <= head_keep;
    fetch_row_end <= head_row_end;
    fetch_window_end <= head_window_end;
  end

  // Find the match runs inside the word; the first kept end after a matched start closes it
  assign fetch_ends = fetch_end & fetch_keep;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      logic [7:0] run;
      fetch_carry_open[l] = (fetch_ends & lanes_between(0, l - 1)) == '0;
      fetch_local_match[l] = 1'b0;
      for (int j = 0; j <= l; j++) begin
        fetch_local_match[l] = fetch_local_match[l] || (fetch_match[j] && (fetch_ends & lanes_between(j, l - 1)) == '0);
      end
      run = '0;
      for (int j = 0; j < l; j++) begin
        run[j] = fetch_keep[j] && (fetch_match & lanes_between(j + 1, l)) == '0;
      end
      fetch_run[l] = count_lanes(run);
      fetch_from_previous[l] = (fetch_match & lanes_between(0, l)) == '0;
    end
  end

  dre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (fetch_move),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    local_match <= fetch_local_match;
    carry_open <= fetch_carry_open;
    run_count <= fetch_run;
    from_previous <= fetch_from_previous;
    word_run <= fetch_run[7] + 4'(fetch_keep[7]);
    ends <= fetch_ends;
    keep <= fetch_keep;
    row_end <= fetch_row_end;
    window_end <= fetch_window_end;
  end

  // Join the word with the match carried in from the previous word
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      in_match[l] = local_match[l] || (replay_match && carry_open[l]);
      offset[l] = from_previous[l] ? saturate({1'b0, replay_offset} + {3'b0, run_count[l]})
                                   : {2'b0, run_count[l]};
    end
  end

  // Mark the bytes that give output and the closes that leave a tail
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      emit[l] = keep[l] && (!in_match[l] || offset[l] < r_len);
      tail_close[l] = in_match[l] && ends[l] && offset[l] + 6'd1 < r_len;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_match <= 1'b0;
      replay_offset <= '0;
      read_word <= '0;
      read_base <= '0;
    end else if (head_move) begin
      replay_match <= !row_end && in_match[7] && !ends[7];
      replay_offset <= from_previous[7] ? saturate({1'b0, replay_offset} + {3'b0, word_run})
                                        : {2'b0, word_run};
      if (window_end) begin
        read_word <= '0;
        read_base <= read_base + 6'(read_word[4:3]) + 6'd1;
      end else begin
        read_word <= read_word + 5'd1;
      end
    end
  end

  // Register the replayed word and its ring address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_valid <= 1'b0;
    end else if (head_move) begin
      issue_valid <= 1'b1;
    end else if (issue_move) begin
      issue_valid <= 1'b0;
    end
  end

  dre_clock_gate u_issue_gate (
    .clk         (clk),
    .enable      (head_move),
    .test_enable (test_mode),
    .gated_clk   (issue_clk)
  );

  always_ff @(posedge issue_clk) begin
    issue_in_match <= in_match;
    issue_emit <= emit;
    issue_close <= tail_close;
    for (int l = 0; l < LANES; l++) begin
      issue_offset[l] <= offset[l][4:0];
    end
    issue_base <= replay_offset[4:0];
    issue_carried <= from_previous;
    issue_row_end <= row_end;
    issue_window_end <= window_end;
    issue_needs_read <= (keep & ~in_match) != '0;
    issue_bank <= read_word[2];
    issue_units <= {1'b0, read_word[4:3]} + 3'd1;
    read_address <= {read_base + 6'(read_word[4:3]), read_word[1:0]};
  end

  // Read the ring only for words that copy a byte
  assign issue_move = issue_valid && buffer_count != 2'(SLOTS)
                      && (!issue_needs_read || !bank_forced[issue_bank]);
  assign window_passed = issue_move && issue_window_end;
  assign passed_units = issue_units;

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      read_request[b] = issue_move && issue_needs_read && issue_bank == 1'(b);
    end
  end

  // Buffer three words, each with one clock gate for its replay fields and one for its ring data, which
  // lands one cycle after the request
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    logic        fields_enable;
    logic        data_enable;
    logic        fields_clk;
    logic        data_clk;
    logic [7:0]  stored_in_match;
    logic [7:0]  stored_emit;
    logic [7:0]  stored_close;
    logic [39:0] stored_offset;
    logic [4:0]  stored_base;
    logic [7:0]  stored_carried;
    logic        stored_row_end;
    logic [63:0] stored_data;

    assign fields_enable = issue_move && buffer_tail == 2'(slot);
    assign data_enable = capture_valid && capture_slot == 2'(slot);

    dre_clock_gate u_fields_gate (
      .clk         (clk),
      .enable      (fields_enable),
      .test_enable (test_mode),
      .gated_clk   (fields_clk)
    );

    dre_clock_gate u_data_gate (
      .clk         (clk),
      .enable      (data_enable),
      .test_enable (test_mode),
      .gated_clk   (data_clk)
    );

    always_ff @(posedge fields_clk) begin
      stored_in_match <= issue_in_match;
      stored_emit <= issue_emit;
      stored_close <= issue_close;
      stored_offset <= issue_offset;
      stored_base <= issue_base;
      stored_carried <= issue_carried;
      stored_row_end <= issue_row_end;
    end

    always_ff @(posedge data_clk) begin
      stored_data <= ram_rdata[capture_bank];
    end

    assign buffer_in_match[slot] = stored_in_match;
    assign buffer_emit[slot] = stored_emit;
    assign buffer_close[slot] = stored_close;
    assign buffer_offset[slot] = stored_offset;
    assign buffer_base[slot] = stored_base;
    assign buffer_carried[slot] = stored_carried;
    assign buffer_row_end[slot] = stored_row_end;
    assign buffer_data[slot] = stored_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_ready <= '0;
      buffer_head <= '0;
      buffer_tail <= '0;
      buffer_count <= '0;
      capture_valid <= 1'b0;
      capture_slot <= '0;
      capture_bank <= 1'b0;
    end else begin
      capture_valid <= issue_move && issue_needs_read;
      capture_slot <= buffer_tail;
      capture_bank <= issue_bank;
      if (issue_move) begin
        buffer_ready[buffer_tail] <= !issue_needs_read;
        buffer_tail <= (buffer_tail == 2'(SLOTS - 1)) ? 2'd0 : buffer_tail + 2'd1;
      end
      if (capture_valid) begin
        buffer_ready[capture_slot] <= 1'b1;
      end
      buffer_head <= head_next;
      buffer_count <= buffer_count + 2'(issue_move) - 2'(go && word_done);
    end
  end

  assign word_in_match = buffer_in_match[buffer_head];
  assign word_emit = buffer_emit[buffer_head];
  assign word_close = buffer_close[buffer_head];
  assign word_offset = buffer_offset[buffer_head];
  assign word_carried = buffer_carried[buffer_head];
  assign word_data = buffer_data[buffer_head];
  assign word_row_end = buffer_row_end[buffer_head];
  assign word_ready = buffer_count != '0 && buffer_ready[buffer_head];
  assign go = word_ready && (!out_valid || out_ready);

  // Split the word at each close that leaves a tail
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      from_cursor[l] = 4'(l) >= cursor;
    end
    tail_lanes = word_close & from_cursor;
    segment_tail = tail_lanes != '0;
    segment_last = 3'd7;
    for (int l = LANES - 1; l >= 0; l--) begin
      if (tail_lanes[l]) begin
        segment_last = 3'(l);
      end
    end
    for (int l = 0; l < LANES; l++) begin
      segment_mask[l] = word_emit[l] && from_cursor[l] && 3'(l) <= segment_last;
    end
  end

  // Select each lane's byte: the tail, R at its offset, or the ring data. The tail base holds the
  // offset of the closing byte, so the tail starts one past it; this keeps an adder off the loop.
  always_comb begin
    tail_last = {1'b0, tail_base} + 7'd9 >= {1'b0, r_len};
    for (int l = 0; l < LANES; l++) begin
      tail_mask[l] = tail_base + 6'(l + 1) < r_len;
    end
  end

  // Rotate R once to the tail base or to the offset carried into the word. Every lane then picks from
  // nine bytes of that window or, in a match that starts in the word, from the first eight bytes of R,
  // because a lane is at most seven kept bytes past its base. Lanes that are not sent may pick anything.
  always_comb begin
    for (int j = 0; j < RMAX; j++) begin
      rotated[j] = r_bytes[8*j +: 8];
    end
    for (int stage = 4; stage >= 0; stage--) begin
      step = rotated;
      for (int j = 0; j < RMAX; j++) begin
        if (window_base[stage]) begin
          rotated[j] = step[(j + (1 << stage)) % RMAX];
        end
      end
    end
    window = rotated[LANES:0];
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      window_index[l] = word_offset[l][2:0] - window_base[2:0];
      carried_byte = '0;
      fresh_byte = '0;
      for (int i = 0; i <= l; i++) begin
        carried_byte |= (window_index[l] == 3'(i)) ? window[i] : '0;
        fresh_byte |= (word_offset[l][2:0] == 3'(i)) ? r_bytes[8*i +: 8] : '0;
      end
      if (tail_active) begin
        lane_byte[l] = window[l + 1];
      end else if (word_in_match[l]) begin
        lane_byte[l] = word_carried[l] ? carried_byte : fresh_byte;
      end else begin
        lane_byte[l] = word_data[8*l +: 8];
      end
    end
  end

  assign word_done = tail_active ? (tail_last && cursor == 4'd8) : !segment_tail;

  always_comb begin
    tail_active_next = tail_active;
    tail_base_next = tail_base;
    cursor_next = cursor;
    if (go) begin
      if (tail_active) begin
        tail_base_next = tail_base + 6'd8;
        tail_active_next = !tail_last;
      end else if (segment_tail) begin
        tail_active_next = 1'b1;
        tail_base_next = {1'b0, word_offset[segment_last]};
        cursor_next = {1'b0, segment_last} + 4'd1;
      end
      if (word_done) begin
        cursor_next = '0;
      end
    end
  end

  // Compute the window base a cycle ahead, from the next tail state or the base of the next head word,
  // which may be the word entering the buffer. The rotation then starts straight from a register. The
  // late go and segment selects come last.
  always_comb begin
    head_following = (buffer_head == 2'(SLOTS - 1)) ? 2'd0 : buffer_head + 2'd1;
    head_next = (go && word_done) ? head_following : buffer_head;
    base_here = (issue_move && buffer_tail == buffer_head) ? issue_base : buffer_base[buffer_head];
    base_following = (issue_move && buffer_tail == head_following) ? issue_base : buffer_base[head_following];
    if (!go) begin
      window_base_next = tail_active ? tail_base[4:0] : base_here;
    end else if (tail_active) begin
      window_base_next = !tail_last ? tail_base[4:0] + 5'd8 : (cursor == 4'd8) ? base_following : base_here;
    end else begin
      window_base_next = segment_tail ? word_offset[segment_last] : base_following;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cursor <= '0;
      tail_active <= 1'b0;
      tail_base <= '0;
      window_base <= '0;
    end else begin
      cursor <= cursor_next;
      tail_active <= tail_active_next;
      tail_base <= tail_base_next;
      window_base <= window_base_next;
    end
  end

  // Hand the bytes to the packer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (go) begin
      out_valid <= 1'b1;
    end else if (out_ready) begin
      out_valid <= 1'b0;
    end
  end

  dre_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (go),
    .test_enable (test_mode),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_bytes <= lane_byte;
    out_mask <= tail_active ? tail_mask : segment_mask;
    out_row_end <= word_row_end && word_done;
  end

  assign idle = !fetch_valid && !head_valid && !issue_valid && buffer_count == '0 && !out_valid;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue_move && buffer_count == 2'(SLOTS)))
        else $error("read buffer overflow");
    end
  end

endmodule
