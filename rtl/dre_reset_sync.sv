// Reset synchronizer

module dre_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst_n_sync
);

  logic first_stage;

  // The two stages have no reset of their own, so both assertion and release
  // of rst_n_async reach the domain two clock edges later.
  always_ff @(posedge clk) begin
    first_stage <= rst_n_async;
    rst_n_sync <= first_stage;
  end

endmodule
