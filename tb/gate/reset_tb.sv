`timescale 1ns / 1ps

module reset_tb;

  localparam real CORE_PERIOD = 0.711;
  localparam real RING_PERIOD = 5.0;
  localparam int RESET_RING_CYCLES = 8;
  localparam int CHECK_CORE_CYCLES = 400;
  localparam int OUTPUTS = 5;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_ring_n = 1'b0;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [63:0]  esc_data;
  logic         esc_valid;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;
  logic [16:0]  scan_out;

  always #(CORE_PERIOD / 2) clk_core = ~clk_core;
  always #(RING_PERIOD / 2) clk_ring = ~clk_ring;

  // functional mode, inputs idle, both output streams ready
  jtx_slice dut (
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .s_axis_tdata   (256'd0),
    .s_axis_tkeep   (32'd0),
    .s_axis_tlast   (1'b0),
    .s_axis_tvalid  (1'b0),
    .s_axis_tready  (s_axis_tready),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tkeep   (m_axis_tkeep),
    .m_axis_tlast   (m_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tready  (1'b1),
    .esc_data       (esc_data),
    .esc_valid      (esc_valid),
    .esc_ready      (1'b1),
    .ring_in_data   (32'd0),
    .ring_in_valid  (1'b0),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (17'd0),
    .scan_out       (scan_out)
  );

  // control outputs: the core's four, then the ring's valid
  string names [OUTPUTS] = '{"s_axis_tready", "m_axis_tvalid", "m_axis_tlast", "esc_valid", "ring_out_valid"};
  logic  core_released = 1'b0;
  logic  ring_released = 1'b0;
  int    unknown_cycles [OUTPUTS] = '{default: 0};
  time   first_unknown [OUTPUTS];
  int    core_checks = 0;
  int    ring_checks = 0;
  int    unknown_at_start = 0;

  task automatic check(input int index, input logic value);
    if ($isunknown(value)) begin
      if (unknown_cycles[index] == 0) begin
        first_unknown[index] = $time;
        $display("unknown %s = %b at %t", names[index], value, $time);
      end
      unknown_cycles[index]++;
    end
  endtask

  always @(negedge clk_core) begin
    if (core_released) begin
      check(0, s_axis_tready);
      check(1, m_axis_tvalid);
      check(2, m_axis_tlast);
      check(3, esc_valid);
      core_checks++;
    end
  end

  always @(negedge clk_ring) begin
    if (ring_released) begin
      check(4, ring_out_valid);
      ring_checks++;
    end
  end

  // power-up order: both resets low with both clocks running, the ring's released first
  initial begin
    int failed;
    time ring_release;

    $timeformat(-9, 3, " ns", 0);

    // before the first clock edge every register is unknown, which shows the run is four-state
    #(CORE_PERIOD / 4);
    unknown_at_start = $countbits({s_axis_tready, m_axis_tvalid, m_axis_tlast, esc_valid, ring_out_valid}, 'x, 'z);
    $display("control outputs unknown before the first clock edge: %0d of %0d", unknown_at_start, OUTPUTS);

    repeat (RESET_RING_CYCLES) @(posedge clk_ring);
    @(negedge clk_ring);
    rst_ring_n = 1'b1;
    ring_released = 1'b1;
    ring_release = $time;
    repeat (2) @(posedge clk_ring);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    core_released = 1'b1;
    $display("rst_ring_n released at %t, rst_core_n at %t", ring_release, $time);

    repeat (CHECK_CORE_CYCLES) @(negedge clk_core);
    #1;

    failed = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (unknown_cycles[i] != 0) begin
        $display("%s unknown in %0d of %0d checked cycles, first at %t", names[i], unknown_cycles[i],
                 i < 4 ? core_checks : ring_checks, first_unknown[i]);
        failed++;
      end
    end
    $display("last values: s_axis_tready %b, m_axis_tvalid %b, m_axis_tlast %b, esc_valid %b, ring_out_valid %b",
             s_axis_tready, m_axis_tvalid, m_axis_tlast, esc_valid, ring_out_valid);
    $display("unknown data bits at the end: m_axis_tdata %0d, m_axis_tkeep %0d, esc_data %0d, ring_out_data %0d",
             $countbits(m_axis_tdata, 'x, 'z), $countbits(m_axis_tkeep, 'x, 'z), $countbits(esc_data, 'x, 'z),
             $countbits(ring_out_data, 'x, 'z));
    if (unknown_at_start == 0)
      $error("RESET SIM FAIL: no control output was unknown at power-up, so the run did not start from X");
    else if (failed == 0 && core_checks >= CHECK_CORE_CYCLES && ring_checks > 0)
      $display("RESET SIM PASS: %0d control outputs known in each of %0d core and %0d ring cycles after release",
               OUTPUTS, core_checks, ring_checks);
    else
      $error("RESET SIM FAIL: %0d of %0d control outputs unknown after release", failed, OUTPUTS);
    $finish;
  end

endmodule
