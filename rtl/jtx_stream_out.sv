module jtx_stream_out #(
  parameter int WIDTH = 290
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             test_enable,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] pin_data,
  output logic             pin_valid,
  input  logic             pin_ready
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             accept;
  logic             head_free;
  logic             spare_clock;

  assign in_ready = ~spare_valid;
  assign accept = in_valid & in_ready;

  // the pin's ready acts on the head register directly, so a beat never repeats
  assign head_free = ~pin_valid | pin_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (head_free) begin
      pin_valid <= spare_valid | accept;
      spare_valid <= spare_valid & accept;
    end else if (accept) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (head_free)
      pin_data <= spare_valid ? spare_data : in_data;
  end

  // the spare takes every accepted beat, also one that goes straight to the head, because it is
  // read only while spare_valid is set. its enable then has no path from pin_ready.
  jtx_clock_gate u_gate_spare (.clk(clk), .enable(accept), .test_enable(test_enable), .gated_clock(spare_clock));

  always_ff @(posedge spare_clock) begin
    spare_data <= in_data;
  end

endmodule
