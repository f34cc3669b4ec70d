module mlse_read_bus
  import mlse_pkg::*;
(
  input  logic                       clk,
  input  logic [SURVIVORS-1:0][47:0] pair_word,
  output logic [SURVIVORS-1:0][47:0] bus_word
);

  logic [SURVIVORS-1:0][47:0] bus_word_q;

  always_ff @(posedge clk) begin
    bus_word_q <= pair_word;
  end

  assign bus_word = bus_word_q;

endmodule
