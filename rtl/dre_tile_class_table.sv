// Tile byte-class table

module dre_tile_class_table import dre_pkg::*; (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          test_mode,
  input  logic          table_write,
  input  logic [7:0]    table_address,
  input  logic [31:0]   table_data,
  input  logic [7:0]    lookup_byte,
  output logic [CW-1:0] byte_class
);

  localparam int WORDS = 32;

  logic             table_enable;
  logic             table_clk;
  logic [WORDS-1:0] word_load;
  logic [31:0]      load_data;
  logic [31:0]      class_word [WORDS];

  // Open the table clock for a class write, and during reset so that the reset clears every word
  assign table_enable = (table_write && table_address < 8'(WORDS)) || !rst_n;

  dre_clock_gate u_gate (
    .clk         (clk),
    .enable      (table_enable),
    .test_enable (test_mode),
    .gated_clk   (table_clk)
  );

  // Reset loads zeros into every word. Clearing the shared write data instead of each flop keeps one cell per bit.
  assign load_data = rst_n ? table_data : '0;

  for (genvar word = 0; word < WORDS; word++) begin : g_word
    assign word_load[word] = (table_write && table_address == 8'(word)) || !rst_n;

    logic [31:0] stored;

    always_ff @(posedge table_clk) begin
      if (word_load[word]) begin
        stored <= load_data;
      end
    end

    assign class_word[word] = stored;
  end

  // Look up the byte
  logic [31:0] selected_word;

  assign selected_word = class_word[lookup_byte[7:3]];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      byte_class <= '0;
    end else begin
      byte_class <= selected_word[CW*lookup_byte[2:0] +: CW];
    end
  end

endmodule
