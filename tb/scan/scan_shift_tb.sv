// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int WIDTH = `SCAN_WIDTH;
  localparam int NOISE_WIDTH = `NOISE_WIDTH;
  localparam int CYCLES = `SHIFT_CYCLES;

  logic                   shift_clk = 1'b0;
  logic [WIDTH-1:0]       scan_in = '0;
  logic [WIDTH-1:0]       scan_out;
  logic [NOISE_WIDTH-1:0] noise = '0;
  logic [WIDTH-1:0]       stimulus [CYCLES];
  string                  stimulus_file;
  string                  response_file;
  int                     response;

  scan_dut u_dut (
    .shift_clk (shift_clk),
    .scan_in   (scan_in),
    .noise     (noise),
    .scan_out  (scan_out)
  );

  // 200 MHz shift clock
  always #2.5 shift_clk = ~shift_clk;

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file))
      $fatal(1, "scan_shift_tb: +stimulus= and +response= are required");
    $readmemb(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0)
      $fatal(1, "scan_shift_tb: cannot write %s", response_file);
    $display("scan_shift_tb: %0d chains, %0d shift cycles", WIDTH, CYCLES);

    // Drive each bit 1 ns after a rising edge and sample the outputs 1 ns later, so a chain of N flops shows a bit
    // N samples after it was driven.
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge shift_clk);
      #1.0;
      scan_in = stimulus[cycle];
      for (int bit_index = 0; bit_index < NOISE_WIDTH; bit_index++)
        noise[bit_index] = 1'($urandom);
      #1.0;
      $fwrite(response, "%b\n", scan_out);
      if (cycle % 500 == 0)
        $display("scan_shift_tb: cycle %0d", cycle);
    end
    $fclose(response);
    $display("scan_shift_tb: SHIFT DONE");
    $finish;
  end

endmodule
