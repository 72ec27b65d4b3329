module jtx_schema_hash
  import jtx_pkg::*;
(
  input  logic [SCHEMA_BITS-1:0] schema,
  output logic [15:0]            hash
);

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int b = 0; b < 8; b++) value = (value << 1) ^ (16'h1021 & {16{value[15]}});
    return value;
  endfunction

  // CRC from zero over the schema byte and 16 NUL bytes
  function automatic logic [15:0] schema_term(input logic [SCHEMA_BITS-1:0] value);
    logic [15:0] crc;
    crc = crc_byte(16'h0000, value);
    for (int i = 0; i < TEXT_BYTES; i++) crc = crc_byte(crc, 8'h00);
    return crc;
  endfunction

  function automatic logic [16*SCHEMA_BITS-1:0] masks();
    logic [16*SCHEMA_BITS-1:0] result;
    for (int j = 0; j < SCHEMA_BITS; j++) begin
      logic [15:0] column;
      column = schema_term(SCHEMA_BITS'(1) << j);
      for (int o = 0; o < 16; o++) result[o*SCHEMA_BITS + j] = column[o];
    end
    return result;
  endfunction

  // the schema byte's share of the key hash
  localparam logic [16*SCHEMA_BITS-1:0] MASKS = masks();

  always_comb begin
    for (int o = 0; o < 16; o++) hash[o] = ^(schema & MASKS[o*SCHEMA_BITS +: SCHEMA_BITS]);
  end

endmodule
