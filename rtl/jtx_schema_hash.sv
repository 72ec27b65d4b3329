module jtx_schema_hash
  import jtx_pkg::*;
(
  input  logic [SCHEMA_BITS-1:0] schema,
  output logic [15:0]            hash
);

  // the schema byte's share of the key hash: the CRC from zero over the schema and 16 NUL bytes
  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int b = 0; b < 8; b++) value = (value << 1) ^ (16'h1021 & {16{value[15]}});
    return value;
  endfunction

  always_comb begin
    hash = crc_byte(16'h0000, schema);
    for (int i = 0; i < TEXT_BYTES; i++) hash = crc_byte(hash, 8'h00);
  end

endmodule
