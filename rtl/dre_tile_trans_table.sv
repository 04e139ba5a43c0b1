// Tile transition table

module dre_tile_trans_table import dre_pkg::*; (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          table_write,
  input  logic [7:0]                    table_address,
  input  logic [31:0]                   table_data,
  input  logic [CW-1:0]                 byte_class,
  output logic [NSTATES-1:0][SW+1:0]    column
);

  localparam int ENTRY_BITS = SW + 2;
  localparam int WORDS = 4 * NSTATES;
  localparam int FIRST_ADDRESS = 32;

  logic [WORDS-1:0]        word_enable;
  logic [WORDS-1:0]        word_clk;
  logic [4*ENTRY_BITS-1:0] trans_word [WORDS];
  logic [4*ENTRY_BITS-1:0] write_word;

  // Keep the next state, start and end of each byte
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_word[ENTRY_BITS*i +: ENTRY_BITS] = {table_data[8*i+6], table_data[8*i+5], table_data[8*i +: SW]};
    end
  end

  // Store transition words behind one clock gate each, opened during reset so that the reset reaches them
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    assign word_enable[word] = (table_write && table_address == 8'(FIRST_ADDRESS + word)) || !rst_n;

    dre_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable[word]),
      .test_enable (test_mode),
      .gated_clk   (word_clk[word])
    );

    logic [4*ENTRY_BITS-1:0] stored;

    always_ff @(posedge word_clk[word]) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_word;
      end
    end

    assign trans_word[word] = stored;
  end

  // Select the column of the class for every state
  logic [4*ENTRY_BITS-1:0] selected_word [NSTATES];

  for (genvar state = 0; state < NSTATES; state++) begin : g_state
    assign selected_word[state] = trans_word[4*state + int'(byte_class[3:2])];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
    end else begin
      for (int state = 0; state < NSTATES; state++) begin
        column[state] <= selected_word[state][ENTRY_BITS*byte_class[1:0] +: ENTRY_BITS];
      end
    end
  end

endmodule
