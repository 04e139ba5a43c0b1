// Input stream port

module dre_axis_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic        loaded,
  input  logic        tiles_ready,
  input  logic        bist_busy,
  input  logic        write_pending,
  input  logic        drain,
  output logic        beat_valid,
  output logic [63:0] beat_data,
  output logic [7:0]  beat_keep,
  output logic        beat_row_start,
  output logic        beat_row_end,
  input  logic        beat_take,
  output logic        empty
);

  logic        skid_valid;
  logic [63:0] skid_data;
  logic [7:0]  skid_keep;
  logic        skid_row_start;
  logic        skid_row_end;
  logic        row_open;
  logic        ready;
  logic        push;
  logic        head_free;
  logic        skid_valid_next;
  logic        row_open_next;

  // Discard null beats at the port
  assign push = s_axis_tvalid && s_axis_tready && (s_axis_tkeep != 8'h00 || s_axis_tlast);
  assign head_free = !beat_valid || beat_take;
  assign row_open_next = push ? !s_axis_tlast : row_open;

  always_comb begin
    if (head_free) begin
      skid_valid_next = skid_valid && push;
    end else begin
      skid_valid_next = skid_valid || push;
    end
  end

  // Move beats through the head and skid entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (head_free) begin
        beat_valid <= skid_valid || push;
      end
      skid_valid <= skid_valid_next;
    end
  end

  // Hold the beats behind clock gates, since beat_valid and skid_valid qualify them
  logic head_clk;
  logic skid_load;
  logic skid_clk;

  dre_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_free),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (skid_valid) begin
      beat_data <= skid_data;
      beat_keep <= skid_keep;
      beat_row_start <= skid_row_start;
      beat_row_end <= skid_row_end;
    end else begin
      beat_data <= s_axis_tdata;
      beat_keep <= s_axis_tkeep;
      beat_row_start <= !row_open;
      beat_row_end <= s_axis_tlast;
    end
  end

  assign skid_load = push && (skid_valid || !head_free);

  dre_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (test_mode),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= s_axis_tdata;
    skid_keep <= s_axis_tkeep;
    skid_row_start <= !row_open;
    skid_row_end <= s_axis_tlast;
  end

  // Track the row and register the ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_open <= 1'b0;
      ready <= 1'b0;
    end else begin
      row_open <= row_open_next;
      ready <= !skid_valid_next && loaded && tiles_ready && !bist_busy && !write_pending && !(drain && !row_open_next);
    end
  end

  assign s_axis_tready = ready;

  assign empty = !beat_valid && !row_open;

  // Check that no accepted beat is overwritten
  always_ff @(posedge clk) begin
    if (rst_n) begin
      skid_overflow_check: assert (!(push && skid_valid && !head_free))
        else $error("axis_in: beat accepted with both entries full");
      skid_order_check: assert (!(skid_valid && !beat_valid))
        else $error("axis_in: skid entry valid behind an empty head");
    end
  end

endmodule
