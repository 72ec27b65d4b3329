module jtx_name_hash
  import jtx_pkg::*;
(
  input  logic [8*TEXT_BYTES-1:0] name,
  output logic [15:0]             hash
);

  // the name's share of the key hash, with the initial value folded in: the full hash is
  // this value XOR the schema's share, because the CRC is affine in its input
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int b = 0; b < 8; b++) value = (value << 1) ^ (16'h1021 & {16{value[15]}});
    return value;
  endfunction

  always_comb begin
    hash = crc_byte(16'hFFFF, 8'h00);
    for (int i = 0; i < TEXT_BYTES; i++) hash = crc_byte(hash, name[8*i +: 8]);
  end

endmodule
