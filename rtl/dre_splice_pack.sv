// Output packer

module dre_splice_pack (
  input  logic         clk,
  input  logic         rst_n,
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
  logic [2*LANES-1:0][7:0]    joined;
  logic                       beat_valid;
  logic [63:0]                beat_data;
  logic [7:0]                 beat_keep;
  logic                       beat_last;
  logic [3:0]                 beat_count;
  logic                       skid_valid;
  logic [63:0]                skid_data;
  logic [7:0]                 skid_keep;
  logic                       skid_last;
  logic                       out_free;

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

  always_ff @(posedge clk) begin
    if (in_valid && in_ready) begin
      part <= compact;
      part_count <= count_lanes(in_mask);
      part_row_end <= in_row_end;
    end
  end

  // Place the compacted bytes behind the held bytes
  always_comb begin
    for (int q = 0; q < 2*LANES; q++) begin
      joined[q] = (q < LANES && 4'(q) < held_count) ? held[q % LANES] : 8'd0;
      for (int i = 0; i < LANES; i++) begin
        if (4'(i) < part_count && 5'(held_count) + 5'(i) == 5'(q)) begin
          joined[q] = part[i];
        end
      end
    end
  end

  assign total = {1'b0, held_count} + {1'b0, take ? part_count : 4'd0};

  // Send a full beat only once a byte follows it, so that the last beat of a row is never empty
  always_comb begin
    beat_valid = 1'b0;
    beat_last = 1'b0;
    beat_count = 4'd8;
    beat_data = joined[LANES-1:0];
    if (merge_ready && row_done) begin
      beat_valid = 1'b1;
      beat_last = 1'b1;
      beat_count = held_count;
      beat_data = held;
    end else if (merge_ready && total > 5'd8) begin
      beat_valid = 1'b1;
    end
    for (int l = 0; l < LANES; l++) begin
      beat_keep[l] = 4'(l) < beat_count;
      if (!beat_keep[l]) begin
        beat_data[8*l +: 8] = 8'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_count <= '0;
      row_done <= 1'b0;
    end else if (merge_ready && row_done) begin
      held_count <= take ? part_count : 4'd0;
      row_done <= take && part_row_end;
    end else if (take) begin
      held_count <= (total > 5'd8) ? 4'(total - 5'd8) : total[3:0];
      row_done <= part_row_end;
    end
  end

  always_ff @(posedge clk) begin
    if (merge_ready && row_done) begin
      held <= part;
    end else if (take) begin
      held <= (total > 5'd8) ? joined[2*LANES-1:LANES] : joined[LANES-1:0];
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

  always_ff @(posedge clk) begin
    if (!out_free && beat_valid) begin
      skid_data <= beat_data;
      skid_keep <= beat_keep;
      skid_last <= beat_last;
    end
  end

  assign idle = !part_valid && held_count == '0 && !row_done && !skid_valid;

endmodule
