module jtx_name_hash
  import jtx_pkg::*;
(
  input  logic [8*TEXT_BYTES-1:0] name,
  output logic [15:0]             hash
);

  localparam int NAME_BITS = 8 * TEXT_BYTES;

  function automatic logic [15:0] crc_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] value;
    value = crc ^ {data, 8'h00};
    for (int b = 0; b < 8; b++) value = (value << 1) ^ (16'h1021 & {16{value[15]}});
    return value;
  endfunction

  // CRC from zero over a zero schema byte and the name
  function automatic logic [15:0] name_term(input logic [NAME_BITS-1:0] text, input logic [15:0] start);
    logic [15:0] crc;
    crc = crc_byte(start, 8'h00);
    for (int i = 0; i < TEXT_BYTES; i++) crc = crc_byte(crc, text[8*i +: 8]);
    return crc;
  endfunction

  // one mask of name bits per hash bit, so each hash bit is a balanced XOR tree
  function automatic logic [16*NAME_BITS-1:0] masks();
    logic [16*NAME_BITS-1:0] result;
    for (int j = 0; j < NAME_BITS; j++) begin
      logic [15:0] column;
      column = name_term(NAME_BITS'(1) << j, 16'h0000);
      for (int o = 0; o < 16; o++) result[o*NAME_BITS + j] = column[o];
    end
    return result;
  endfunction

  // the name's share of the key hash, with the initial value folded in: the full hash is
  // this value XOR the schema's share, because the CRC is affine in its input
  localparam logic [16*NAME_BITS-1:0] MASKS = masks();
  localparam logic [15:0] OFFSET = name_term('0, 16'hFFFF);

  always_comb begin
    for (int o = 0; o < 16; o++) hash[o] = ^(name & MASKS[o*NAME_BITS +: NAME_BITS]) ^ OFFSET[o];
  end

endmodule
