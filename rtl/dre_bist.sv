// Staging SRAM self-test

module dre_bist (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             start,
  output logic             busy,
  output logic             done,
  output logic [1:0]       fail,
  input  logic [1:0]       func_ce,
  input  logic [1:0]       func_we,
  input  logic [1:0][7:0]  func_addr,
  input  logic [1:0][63:0] func_wdata,
  output logic [1:0]       ram_ce,
  output logic [1:0]       ram_we,
  output logic [1:0][7:0]  ram_addr,
  output logic [1:0][63:0] ram_wdata,
  input  logic [1:0][63:0] ram_rdata
);

  // March C- elements: w0; up r0 w1; up r1 w0; down r0 w1; down r1 w0; r0
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       running;
  logic [2:0] element;
  logic [7:0] address;
  logic       write_phase;
  logic       check_valid;
  logic       check_ones;
  logic [1:0] fault;
  logic       two_ops;
  logic       read_op;
  logic       write_ones;
  logic       read_ones;
  logic       descending;
  logic [7:0] test_addr;
  logic [1:0] mismatch;

  // Decode the current operation
  assign two_ops = element != 3'd0 && element != LAST_ELEMENT;
  assign read_op = element != 3'd0 && !write_phase;
  assign write_ones = element == 3'd1 || element == 3'd3;
  assign read_ones = element == 3'd2 || element == 3'd4;
  assign descending = element == 3'd3 || element == 3'd4;
  assign test_addr = descending ? ~address : address;

  // Step through the elements
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (start && !busy) begin
      running <= 1'b1;
      element <= '0;
      address <= '0;
      write_phase <= 1'b0;
    end else if (running) begin
      if (two_ops && !write_phase) begin
        write_phase <= 1'b1;
      end else begin
        write_phase <= 1'b0;
        address <= address + 8'd1;
        if (address == 8'hFF) begin
          element <= element + 3'd1;
          running <= element != LAST_ELEMENT;
        end
      end
    end
  end

  // Own the SRAM ports while running
  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      if (running) begin
        ram_ce[bank] = 1'b1;
        ram_we[bank] = !read_op;
        ram_addr[bank] = test_addr;
        ram_wdata[bank] = {64{write_ones}};
      end else begin
        ram_ce[bank] = func_ce[bank];
        ram_we[bank] = func_we[bank];
        ram_addr[bank] = func_addr[bank];
        ram_wdata[bank] = func_wdata[bank];
      end
    end
  end

  // Compare read data the cycle after each read
  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    assign mismatch[bank] = check_valid && ram_rdata[bank] != {64{check_ones}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
      check_ones <= 1'b0;
      fault <= '0;
      done <= 1'b0;
      fail <= '0;
    end else begin
      check_valid <= running && read_op;
      check_ones <= read_ones;
      if (start && !busy) begin
        fault <= '0;
        done <= 1'b0;
      end else begin
        fault <= fault | mismatch;
      end
      if (check_valid && !running) begin
        done <= 1'b1;
        fail <= fault | mismatch;
      end
    end
  end

  assign busy = running || check_valid;

endmodule
