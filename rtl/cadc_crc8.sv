// One MSB-first step of the ring CRC-8 (polynomial 0x9B)
module cadc_crc8 (
  input  logic [7:0] crc_in,
  input  logic       data_in,
  output logic [7:0] crc_out
);

  logic feedback;

  assign feedback = crc_in[7] ^ data_in;
  assign crc_out = {crc_in[6:0], 1'b0} ^ (feedback ? 8'h9B : 8'h00);

endmodule
