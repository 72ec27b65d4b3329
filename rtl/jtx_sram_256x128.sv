module jtx_sram_256x128 (
  input  logic         clk,
  input  logic         test_enable,
  input  logic         enable,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [127:0] write_data,
  output logic [127:0] read_data
);

  logic [127:0] macro_data;
  logic         read_pending;
  logic         macro_clock;
  logic         output_clock;

  // the macro is clocked only in cycles with an access: its clock pin draws most of its power
  jtx_clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(test_enable), .gated_clock(macro_clock));

  fakeram_256x128 u_ram (
    .clk     (macro_clock),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (macro_data)
  );

  // output register, loaded only after a read
  always_ff @(posedge clk) begin
    read_pending <= enable & ~write;
  end

  jtx_clock_gate u_gate_output (.clk(clk), .enable(read_pending), .test_enable(test_enable), .gated_clock(output_clock));

  always_ff @(posedge output_clock) begin
    read_data <= macro_data;
  end

endmodule
