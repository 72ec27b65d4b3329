module fakeregfile_128x64 (
  input              wclk,
  input              rclk,
  input              wen_in,
  input              ren_in,
  input      [6:0]   waddr_in,
  input      [6:0]   raddr_in,
  input      [63:0]  wdata_in,
  input      [63:0]  wmask_in,
  output reg [63:0]  rdata_out
);

  reg [63:0] mem [0:127];
  integer row;

  // write port, bit mask
  always @(posedge wclk) begin
    if (wen_in !== 1'b0 && (^{wen_in, waddr_in} === 1'bx)) begin
      for (row = 0; row < 128; row = row + 1)
        mem[row] <= 64'bx;
    end
    else if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // read port: a row written in the same cycle reads its old data
  always @(posedge rclk) begin
    if (ren_in && (^raddr_in !== 1'bx))
      rdata_out <= mem[raddr_in];
    else
      rdata_out <= 64'bx;
  end

endmodule
