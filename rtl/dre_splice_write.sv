// Staging ring write side

module dre_splice_write
  import dre_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_mode,
  // tile streams
  input  logic [NTILES-1:0]       slot_valid,
  input  logic [NTILES*8-1:0]     slot_byte,
  input  logic [NTILES-1:0]       slot_keep,
  input  logic [NTILES-1:0]       slot_start,
  input  logic [NTILES-1:0]       slot_end,
  input  logic [NTILES-1:0]       slot_row_end,
  // group to the mark store
  output logic                    group_load,
  output logic [1:0]              group_index,
  output logic [1:0]              group_slot,
  output logic [NTILES-1:0][7:0]  group_start,
  output logic [NTILES-1:0][7:0]  group_end,
  output logic [NTILES-1:0][7:0]  group_keep,
  output logic [NTILES-1:0]       group_row_end,
  output logic [4:0]              group_last,
  output logic [6:0]              write_window,
  output logic [6:0]              write_base,
  output logic                    window_written,
  // read side
  input  logic [1:0]              read_request,
  input  logic [7:0]              read_address,
  output logic [1:0]              bank_forced,
  // staging SRAMs
  output logic [1:0]              ram_ce,
  output logic [1:0]              ram_we,
  output logic [1:0][7:0]         ram_addr,
  output logic [1:0][63:0]        ram_wdata
);

  localparam int LANES = 8;
  localparam int GROUP_CYCLES = 8;
  localparam int BANK_WORDS = NTILES / 2;

  logic [4:0]                         slot_count;
  logic [2:0]                         lane;
  logic                               slot_in;
  logic [1:0]                         mark_slot;
  logic [NTILES-1:0][LANES-2:0][7:0]  assembly_byte;
  logic [NTILES-1:0][LANES-2:0]       assembly_start;
  logic [NTILES-1:0][LANES-2:0]       assembly_end;
  logic [NTILES-1:0][LANES-2:0]       assembly_keep;
  logic [NTILES-1:0]                  assembly_used;
  logic [NTILES-1:0][63:0]            buffer_data;
  logic                               buffer_clk;
  logic [5:0]                         buffer_base;
  logic [4:0]                         window_last;
  logic [3:0][6:0]                    base_after;
  logic [NTILES-1:0]                  group_used;
  logic [2:0]                         group_top;
  logic [1:0]                         buffer_group;
  logic [NTILES-1:0]                  pending;
  logic [NTILES-1:0]                  written;
  logic [3:0]                         cycles_left;
  logic [1:0]                         bank_write;
  logic [1:0][1:0]                    bank_pick;
  logic [1:0][BANK_WORDS-1:0]         pick_select;
  logic [1:0][BANK_WORDS-1:0]         pending_below;
  logic [1:0][2:0]                    bank_count;
  logic [1:0][2:0]                    count_next;
  logic [3:0]                         cycles_next;

  assign slot_in = slot_valid[0];
  assign lane = slot_count[2:0];
  assign group_load = slot_in && lane == 3'd7;
  assign group_index = slot_count[4:3];
  assign group_slot = mark_slot;

  // Find the last word that holds a beat; beats fill a window from word 0
  always_comb begin
    group_top = '0;
    for (int k = 0; k < NTILES; k++) begin
      group_used[k] = slot_keep[k] || assembly_used[k] || slot_row_end[k];
      if (group_used[k]) begin
        group_top = 3'(k);
      end
    end
    group_last = window_last;
    if (group_index == 2'd0) begin
      group_last = {group_top, 2'd0};
    end else if (group_used != '0 && group_top >= window_last[4:2]) begin
      group_last = {group_top, group_index};
    end
  end

  // Precompute the ring base after a window of one to four units, which keeps the late slot inputs off
  // the carry chain
  always_comb begin
    for (int units = 0; units < 4; units++) begin
      base_after[units] = write_base + 7'(units + 1);
    end
  end

  // Count slots and windows. Each window takes ring space in units of 8 words right behind the previous
  // one, not a fixed 32-word slot, so that one-beat windows from a slow source cannot fill the ring while
  // the read side waits for the fate of a long candidate. Bank parity is kept because units are 8 words.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_count <= '0;
      write_window <= '0;
      write_base <= '0;
      mark_slot <= '0;
      window_last <= '0;
    end else if (slot_in) begin
      slot_count <= slot_count + 5'd1;
      if (group_load) begin
        window_last <= group_last;
      end
      if (slot_count == 5'd31) begin
        write_window <= write_window + 7'd1;
        write_base <= base_after[group_last[4:3]];
        mark_slot <= (mark_slot == 2'd2) ? 2'd0 : mark_slot + 2'd1;
      end
    end
  end

  // Assemble lanes 0 to 6 behind one clock gate per lane; lane 7 is taken straight from the slot
  for (genvar slot_lane = 0; slot_lane < LANES - 1; slot_lane++) begin : g_lane
    logic lane_enable;
    logic lane_clk;

    assign lane_enable = slot_in && lane == 3'(slot_lane);

    dre_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_enable),
      .test_enable (test_mode),
      .gated_clk   (lane_clk)
    );

    for (genvar tile = 0; tile < NTILES; tile++) begin : g_tile
      logic [7:0] stored_byte;
      logic       stored_start;
      logic       stored_end;
      logic       stored_keep;

      always_ff @(posedge lane_clk) begin
        stored_byte <= slot_byte[8*tile +: 8];
        stored_start <= slot_start[tile];
        stored_end <= slot_end[tile];
        stored_keep <= slot_keep[tile];
      end

      assign assembly_byte[tile][slot_lane] = stored_byte;
      assign assembly_start[tile][slot_lane] = stored_start;
      assign assembly_end[tile][slot_lane] = stored_end;
      assign assembly_keep[tile][slot_lane] = stored_keep;
    end
  end

  // Note whether lanes 0 to 6 keep a byte as they come, which keeps a wide OR off the late lane 7 path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assembly_used <= '0;
    end else if (slot_in && lane != 3'd7) begin
      for (int k = 0; k < NTILES; k++) begin
        assembly_used[k] <= (lane != 3'd0 && assembly_used[k]) || slot_keep[k];
      end
    end
  end

  always_comb begin
    for (int k = 0; k < NTILES; k++) begin
      group_start[k] = {slot_start[k], assembly_start[k]};
      group_end[k] = {slot_end[k], assembly_end[k]};
      group_keep[k] = {slot_keep[k], assembly_keep[k]};
      group_row_end[k] = slot_row_end[k];
    end
  end

  // Pick the lowest pending word of each bank, also as a one-hot select for the write data
  always_comb begin
    for (int b = 0; b < 2; b++) begin
      bank_pick[b] = '0;
      for (int i = BANK_WORDS - 1; i >= 0; i--) begin
        if (pending[2*i + b]) begin
          bank_pick[b] = 2'(i);
        end
      end
      pending_below[b][0] = 1'b0;
      for (int i = 1; i < BANK_WORDS; i++) begin
        pending_below[b][i] = pending_below[b][i-1] || pending[2*(i-1) + b];
      end
      for (int i = 0; i < BANK_WORDS; i++) begin
        pick_select[b][i] = pending[2*i + b] && !pending_below[b][i];
      end
    end
  end

  // Reserve a bank when its pending words fill the cycles left. The flag is computed a cycle ahead
  // and registered, which keeps the count and compare off the SRAM address path.
  always_comb begin
    cycles_next = group_load ? 4'(GROUP_CYCLES) : (cycles_left != 4'd0) ? cycles_left - 4'd1 : 4'd0;
    for (int b = 0; b < 2; b++) begin
      count_next[b] = bank_count[b] - 3'(bank_write[b]);
      if (group_load) begin
        count_next[b] = '0;
        for (int i = 0; i < BANK_WORDS; i++) begin
          count_next[b] = count_next[b] + 3'(group_used[2*i + b]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_count <= '0;
      bank_forced <= '0;
    end else begin
      for (int b = 0; b < 2; b++) begin
        bank_count[b] <= count_next[b];
        bank_forced[b] <= count_next[b] != 3'd0 && {1'b0, count_next[b]} >= cycles_next;
      end
    end
  end

  // Write pending words in cycles the read side leaves free
  always_comb begin
    written = '0;
    for (int b = 0; b < 2; b++) begin
      bank_write[b] = bank_count[b] != 3'd0 && !read_request[b];
      ram_ce[b] = bank_write[b] || read_request[b];
      ram_we[b] = bank_write[b];
      ram_addr[b] = bank_write[b] ? {buffer_base + 6'(bank_pick[b]), buffer_group} : read_address;
      ram_wdata[b] = '0;
      for (int i = 0; i < BANK_WORDS; i++) begin
        ram_wdata[b] |= pick_select[b][i] ? buffer_data[2*i + b] : '0;
      end
      if (bank_write[b]) begin
        written[2*bank_pick[b] + b] = 1'b1;
      end
    end
  end

  // Release a window when the last group's write time is over, not when its last write lands, so the
  // stitch sees windows at a fixed delay after the tiles and the output keeps an even pace
  assign window_written = buffer_group == 2'd3 && cycles_left == 4'd1;

  // Hold the group until every word is in the ring
  dre_clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (group_load),
    .test_enable (test_mode),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    for (int k = 0; k < NTILES; k++) begin
      buffer_data[k] <= {slot_byte[8*k +: 8], assembly_byte[k]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= '0;
      cycles_left <= '0;
      buffer_base <= '0;
      buffer_group <= '0;
    end else begin
      cycles_left <= cycles_next;
      if (group_load) begin
        pending <= group_used;
        buffer_base <= write_base[5:0];
        buffer_group <= group_index;
      end else begin
        pending <= pending & ~written;
      end
    end
  end

  // Check the slot framing and the bank rule
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (slot_valid == '0 || slot_valid == '1)
        else $error("slot_valid differs across tiles");
      assert (slot_count == 5'd0 || slot_in)
        else $error("window broke off after %0d slots", slot_count);
      assert (!group_load || (group_used & (group_used + 8'd1)) == '0)
        else $error("beats of a window are not in consecutive words");
      assert (!group_load || group_index == 2'd0 || group_used == '0 || {group_top, group_index - 2'd1} <= window_last)
        else $error("beats of a window are not in consecutive words");
      assert (!group_load || (pending & ~written) == '0)
        else $error("group overwritten with ring writes pending");
      for (int b = 0; b < 2; b++) begin
        assert (!(read_request[b] && read_address[1:0] == buffer_group
                  && (pending[b] && read_address[7:2] == buffer_base
                      || pending[2 + b] && read_address[7:2] == buffer_base + 6'd1
                      || pending[4 + b] && read_address[7:2] == buffer_base + 6'd2
                      || pending[6 + b] && read_address[7:2] == buffer_base + 6'd3)))
          else $error("ring read of a word still pending in bank %0d", b);
      end
    end
  end

endmodule
