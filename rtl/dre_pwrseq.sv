// Tile power sequencer

module dre_pwrseq (
  input  logic clk,
  input  logic rst_n,
  input  logic pwr_off_req,
  input  logic pwr_sw_good,
  input  logic idle,
  output logic pwr_off_ack,
  output logic pwr_tiles_ready,
  output logic tile_clock_enable,
  output logic tile_rst_n,
  output logic iso_n,
  output logic drain
);

  // The tile reset is held 16 cycles on power-up and 4 on power-down at the tile
  // pins, and reaches them through the arm register, so the down count has one more.
  localparam logic [4:0] UP_RESET_CYCLES = 5'd16;
  localparam logic [4:0] DOWN_RESET_CYCLES = 5'd5;

  typedef enum logic [2:0] {
    OFF,
    PARKED,
    POWER_UP,
    RELEASE,
    ON,
    DRAIN,
    CLAMP,
    POWER_DOWN
  } power_state_t;

  power_state_t state;
  logic         off_request;
  logic         switch_good;
  logic         drain_settled;
  logic [4:0]   count;

  // Board signals into clk
  dre_sync #(
    .WIDTH (2)
  ) u_board_sync (
    .clk      (clk),
    .rst_n    (rst_n),
    .data_in  ({pwr_off_req, pwr_sw_good}),
    .data_out ({off_request, switch_good})
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= OFF;
      count <= '0;
      drain_settled <= 1'b0;
      pwr_off_ack <= 1'b0;
      pwr_tiles_ready <= 1'b0;
      tile_clock_enable <= 1'b0;
      tile_rst_n <= 1'b0;
      iso_n <= 1'b0;
      drain <= 1'b0;
    end else begin
      count <= count + 5'd1;
      case (state)

        // Park or power up from off
        OFF, PARKED: begin
          if (!off_request && switch_good) begin
            pwr_off_ack <= 1'b0;
            tile_clock_enable <= 1'b1;
            count <= '0;
            state <= POWER_UP;
          end else if (off_request) begin
            pwr_off_ack <= 1'b1;
            state <= PARKED;
          end
        end

        // Run the clocks with the reset held, then open the clamps
        POWER_UP: begin
          if (count == UP_RESET_CYCLES - 5'd1) begin
            iso_n <= 1'b1;
            state <= RELEASE;
          end
        end

        // Release the reset, and report ready a cycle later
        RELEASE: begin
          tile_rst_n <= 1'b1;
          state <= ON;
        end

        ON: begin
          pwr_tiles_ready <= 1'b1;
          if (off_request) begin
            drain <= 1'b1;
            drain_settled <= 1'b0;
            state <= DRAIN;
          end
        end

        // Wait one cycle for the drain to stop input, then for idle
        DRAIN: begin
          drain_settled <= 1'b1;
          if (drain_settled && idle) begin
            pwr_tiles_ready <= 1'b0;
            state <= CLAMP;
          end
        end

        CLAMP: begin
          iso_n <= 1'b0;
          tile_rst_n <= 1'b0;
          count <= '0;
          state <= POWER_DOWN;
        end

        // Hold the reset with the clocks running, stop them, then acknowledge
        default: begin
          if (count == DOWN_RESET_CYCLES - 5'd1) begin
            tile_clock_enable <= 1'b0;
          end
          if (count == DOWN_RESET_CYCLES) begin
            pwr_off_ack <= 1'b1;
            drain <= 1'b0;
            state <= PARKED;
          end
        end

      endcase
    end
  end

endmodule
