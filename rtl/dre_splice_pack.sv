// Output packer

module dre_splice_pack (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  // bytes from the read side
  input  logic         in_valid,
  input  logic [63:0]  in_bytes,
  input  logic [7:0]   in_mask,
  input  logic         in_row_end,
  output logic         in_ready,
  // output stream
  output logic [63:0]  m_axis_tdata,
  output logic [7:0]   m_axis_tkeep,
  output logic         m_axis_tlast,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic         idle
);

  localparam int LANES = 8;

  logic [LANES-1:0][7:0]      held;
  logic [3:0]                 held_count;
  logic                       row_done;
  logic                       take;
  logic [LANES-1:0][3:0]      preceding;
  logic [LANES-1:0][7:0]      compact;
  logic                       part_valid;
  logic [LANES-1:0][7:0]      part;
  logic [3:0]                 part_count;
  logic                       part_row_end;
  logic                       merge_ready;
  logic [4:0]                 total;
  logic                       overflow;
  logic                       flush;
  logic [7:0]                 held_keep;
  logic [2*LANES-1:0][7:0]    placed;
  logic [2*LANES-1:0][7:0]    joined;
  logic                       beat_valid;
  logic [63:0]                beat_data;
  logic [7:0]                 beat_keep;
  logic                       beat_last;
  logic                       skid_valid;
  logic [63:0]                skid_data;
  logic [7:0]                 skid_keep;
  logic                       skid_last;
  logic                       out_free;
  logic                       part_load;
  logic                       held_load;
  logic                       skid_load;
  logic                       part_clk;
  logic                       held_clk;
  logic                       skid_clk;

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

  // Compact the incoming bytes to the low lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      preceding[l] = count_lanes(in_mask & 8'((1 << l) - 1));
    end
    for (int q = 0; q < LANES; q++) begin
      compact[q] = 8'd0;
      for (int l = 0; l < LANES; l++) begin
        if (in_mask[l] && preceding[l] == 4'(q)) begin
          compact[q] = in_bytes[8*l +: 8];
        end
      end
    end
  end

  assign merge_ready = !skid_valid;
  assign in_ready = !part_valid || merge_ready;
  assign take = merge_ready && part_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_valid <= 1'b0;
    end else if (in_valid && in_ready) begin
      part_valid <= 1'b1;
    end else if (take) begin
      part_valid <= 1'b0;
    end
  end

  assign part_load = in_valid && in_ready;

  dre_clock_gate u_part_gate (
    .clk         (clk),
    .enable      (part_load),
    .test_enable (test_mode),
    .gated_clk   (part_clk)
  );

  always_ff @(posedge part_clk) begin
    part <= compact;
    part_count <= count_lanes(in_mask);
    part_row_end <= in_row_end;
  end

  // Shift the compacted bytes behind the held bytes; the lanes of part past its count are zero
  always_comb begin
    placed = {(LANES*8)'(0), part};
    for (int stage = 0; stage < 4; stage++) begin
      if (held_count[stage]) begin
        placed = placed << (8 << stage);
      end
    end
    for (int q = 0; q < 2*LANES; q++) begin
      joined[q] = (q < LANES && 4'(q) < held_count) ? held[q % LANES] : placed[q];
    end
  end

  // Add the counts without take, which is late, and apply it only at the end
  assign total = {1'b0, held_count} + {1'b0, part_count};
  assign overflow = total > 5'd8;

  // Send a full beat only once a byte follows it, so that the last beat of a row is never empty
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      held_keep[l] = 4'(l) < held_count;
    end
    flush = merge_ready && row_done;
    beat_valid = flush || take && overflow;
    beat_last = flush;
    beat_keep = flush ? held_keep : 8'hFF;
    for (int l = 0; l < LANES; l++) begin
      beat_data[8*l +: 8] = !row_done ? joined[l] : held_keep[l] ? held[l] : 8'd0;
    end
  end

  // Flush the bytes of an ended row as its last beat in the next cycle, while the next row starts afresh
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      row_done <= 1'b0;
    end else if (flush) begin
      held_count <= take ? part_count : 4'd0;
      row_done <= take && part_row_end;
    end else if (take) begin
      held_count <= overflow ? 4'(total - 5'd8) : total[3:0];
      row_done <= part_row_end;
    end
  end

  assign held_load = flush || take;

  dre_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (held_load),
    .test_enable (test_mode),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (flush) begin
      held <= part;
    end else begin
      held <= overflow ? joined[2*LANES-1:LANES] : joined[LANES-1:0];
    end
  end

  // Hold the beat on the port, with one skid beat behind it
  assign out_free = !m_axis_tvalid || m_axis_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_axis_tvalid <= 1'b0;
      m_axis_tdata <= '0;
      m_axis_tkeep <= '0;
      m_axis_tlast <= 1'b0;
      skid_valid <= 1'b0;
    end else if (out_free) begin
      if (skid_valid) begin
        m_axis_tvalid <= 1'b1;
        m_axis_tdata <= skid_data;
        m_axis_tkeep <= skid_keep;
        m_axis_tlast <= skid_last;
        skid_valid <= 1'b0;
      end else begin
        m_axis_tvalid <= beat_valid;
        if (beat_valid) begin
          m_axis_tdata <= beat_data;
          m_axis_tkeep <= beat_keep;
          m_axis_tlast <= beat_last;
        end
      end
    end else if (beat_valid) begin
      skid_valid <= 1'b1;
    end
  end

  assign skid_load = !out_free && beat_valid;

  dre_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= beat_data;
    skid_keep <= beat_keep;
    skid_last <= beat_last;
  end

  assign idle = !part_valid && held_count == '0 && !row_done && !skid_valid;

endmodule
