module jtx_rf_128x64 (
  input  logic        clk,
  input  logic        test_enable,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic [63:0] macro_data;
  logic        read_pending;
  logic        write_clock;
  logic        read_clock;
  logic        output_clock;

  // each port is clocked only in cycles with an access: the clock pins draw most of the power
  jtx_clock_gate u_gate_write (.clk(clk), .enable(write_enable), .test_enable(test_enable), .gated_clock(write_clock));
  jtx_clock_gate u_gate_read (.clk(clk), .enable(read_enable), .test_enable(test_enable), .gated_clock(read_clock));

  fakeregfile_128x64 u_ram (
    .wclk      (write_clock),
    .rclk      (read_clock),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (macro_data)
  );

  // output register, loaded only after a read
  always_ff @(posedge clk) begin
    read_pending <= read_enable;
  end

  jtx_clock_gate u_gate_output (.clk(clk), .enable(read_pending), .test_enable(test_enable), .gated_clock(output_clock));

  always_ff @(posedge output_clock) begin
    read_data <= macro_data;
  end

endmodule
