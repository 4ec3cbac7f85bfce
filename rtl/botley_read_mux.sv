// Botley read multiplexer

module botley_read_mux (
  input  logic [3:0][63:0] bank_data,
  input  logic [1:0]       bank,
  input  logic             upper,
  output logic [31:0]      half
);

  logic [63:0] word;

  assign word = bank_data[bank];
  assign half = upper ? word[63:32] : word[31:0];

endmodule
