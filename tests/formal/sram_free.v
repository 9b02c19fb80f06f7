// Bank macro for the proofs. Its read data is a free value in every step, which the check ties to be the same
// in both copies of the equalizer. Written in Verilog, because only the Verilog reader takes the anyseq attribute.
module sram_1p (
  input         clk,
  input         scan_en,
  input         enable,
  input         write,
  input  [8:0]  address,
  input  [31:0] write_data,
  output [31:0] read_data
);

  (* anyseq *) wire [31:0] free_data;

  assign read_data = free_data;

endmodule
