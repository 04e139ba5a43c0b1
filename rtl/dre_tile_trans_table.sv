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

  logic                    table_enable;
  logic                    table_clk;
  logic [WORDS-1:0]        word_load;
  logic [4*ENTRY_BITS-1:0] write_word;
  logic [4*ENTRY_BITS-1:0] load_word;
  logic [4*ENTRY_BITS-1:0] trans_word [WORDS];

  // Keep the next state, start and end of each byte
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      write_word[ENTRY_BITS*i +: ENTRY_BITS] = {table_data[8*i+6], table_data[8*i+5], table_data[8*i +: SW]};
    end
  end

  // Open the table clock for a transition write, and during reset so that the reset clears every word
  assign table_enable = (table_write && table_address >= 8'(FIRST_ADDRESS) && table_address < 8'(FIRST_ADDRESS + WORDS)) || !rst_n;

  dre_clock_gate u_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );

  // Reset loads zeros into every word. Clearing the shared write data instead of each flop keeps one cell per bit.
  assign load_word = rst_n ? write_word : '0;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    assign word_load[word] = (table_write && table_address == 8'(FIRST_ADDRESS + word)) || !rst_n;

    logic [4*ENTRY_BITS-1:0] stored;

    always_ff @(posedge table_clk) begin
      if (word_load[word]) begin
        stored <= load_word;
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
