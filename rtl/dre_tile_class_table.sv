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

  logic [WORDS-1:0] word_enable;
  logic [WORDS-1:0] word_clk;
  logic [31:0]      class_word [WORDS];

  // Store class words behind one clock gate each, opened during reset so that the reset reaches them
  for (genvar word = 0; word < WORDS; word++) begin : g_word
    assign word_enable[word] = (table_write && table_address == 8'(word)) || !rst_n;

    dre_clock_gate u_gate (
      .clk         (clk),
      .enable      (word_enable[word]),
      .test_enable (test_mode),
      .gated_clk   (word_clk[word])
    );

    logic [31:0] stored;

    always_ff @(posedge word_clk[word]) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= table_data;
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
