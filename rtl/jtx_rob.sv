module jtx_rob (
  input  logic              clk,
  input  logic              test_enable,

  input  logic [15:0]       write_enable,
  input  logic [16*7-1:0]   write_address,
  input  logic [16*64-1:0]  write_data,
  input  logic [16*64-1:0]  write_mask,

  input  logic [15:0]       read_enable,
  input  logic [16*7-1:0]   read_address,
  output logic [16*64-1:0]  read_data
);

  for (genvar b = 0; b < 16; b++) begin : bank
    jtx_rf_128x64 u_ram (
      .clk           (clk),
      .test_enable   (test_enable),
      .write_enable  (write_enable[b]),
      .write_address (write_address[7*b +: 7]),
      .write_data    (write_data[64*b +: 64]),
      .write_mask    (write_mask[64*b +: 64]),
      .read_enable   (read_enable[b]),
      .read_address  (read_address[7*b +: 7]),
      .read_data     (read_data[64*b +: 64])
    );
  end

endmodule
