// Two-flop synchronizer

module dre_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_stage <= RESET_VALUE;
      data_out <= RESET_VALUE;
    end else begin
      first_stage <= data_in;
      data_out <= first_stage;
    end
  end

endmodule
