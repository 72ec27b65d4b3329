`timescale 1ns / 1ps

module scan_shift_tb;

  // chain lengths and inversions, traced from the netlist under test
  `include "scan_chains.svh"

  localparam int CHAINS = 17;
  localparam int OBSERVED = 256;
  localparam int REPORTED = 4;
  localparam real PERIOD = 10.0;
  localparam real RING_OFFSET = 3.0;

  logic         clk_core = 1'b0;
  logic         clk_ring = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;
  logic         s_axis_tready;
  logic [255:0] m_axis_tdata;
  logic [31:0]  m_axis_tkeep;
  logic         m_axis_tlast;
  logic         m_axis_tvalid;
  logic [63:0]  esc_data;
  logic         esc_valid;
  logic [31:0]  ring_out_data;
  logic         ring_out_valid;

  // both clocks at the shift rate, the ring's out of phase with the core's
  always #(PERIOD / 2) clk_core = ~clk_core;

  initial begin
    #(RING_OFFSET);
    forever #(PERIOD / 2) clk_ring = ~clk_ring;
  end

  // shift mode: scan enabled, test mode on, resets high so the reset pins hold nothing
  jtx_slice dut (
    .clk_core       (clk_core),
    .rst_core_n     (1'b1),
    .clk_ring       (clk_ring),
    .rst_ring_n     (1'b1),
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
    .scan_en        (1'b1),
    .test_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int mismatches [CHAINS] = '{default: 0};
  int unknowns [CHAINS] = '{default: 0};
  int checked [CHAINS] = '{default: 0};

  task automatic shift_chain(input int chain);
    int length = CHAIN_LENGTH[chain];
    // a 32-bit maximal LFSR seeded apart for each chain, so that a chain fed from another, a stuck
    // stage, a lost or extra stage and a wrong inversion each show as mismatches
    logic [31:0] state = 32'h1 + 32'h9e3779b9 * (chain + 1);
    bit sent [$];
    bit expected;

    for (int cycle = 0; cycle < length + OBSERVED; cycle++) begin
      if (chain == 16)
        @(negedge clk_ring);
      else
        @(negedge clk_core);

      // a bit sent at cycle n leaves scan_out after the clock edge that ends cycle n + length - 1
      if (cycle >= length) begin
        expected = sent.pop_front() ^ CHAIN_INVERTS[chain];
        checked[chain]++;
        if (scan_out[chain] !== expected) begin
          if ($isunknown(scan_out[chain]))
            unknowns[chain]++;
          else
            mismatches[chain]++;
          if (mismatches[chain] + unknowns[chain] <= REPORTED)
            $display("chain %0d: scan_out %b, expected %b, for bit %0d at %t", chain, scan_out[chain], expected,
                     cycle - length, $time);
        end
      end

      if (cycle < OBSERVED)
        sent.push_back(state[31]);
      scan_in[chain] = state[31];
      state = {state[30:0], state[31] ^ state[21] ^ state[1] ^ state[0]};
    end
  endtask

  initial begin
    int failed;
    int flops;

    $timeformat(-9, 3, " ns", 0);
    for (int chain = 0; chain < CHAINS; chain++) begin
      automatic int c = chain;
      fork
        shift_chain(c);
      join_none
    end
    wait fork;

    failed = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += CHAIN_LENGTH[chain];
      $display("chain %0d: %0d flops, %0s, %0d bits checked, %0d wrong, %0d unknown", chain, CHAIN_LENGTH[chain],
               CHAIN_INVERTS[chain] ? "inverting" : "not inverting", checked[chain], mismatches[chain],
               unknowns[chain]);
      if (CHAIN_LENGTH[chain] == 0 || checked[chain] != OBSERVED || mismatches[chain] != 0 || unknowns[chain] != 0)
        failed++;
    end
    if (failed == 0 && TRACE_PROBLEMS == 0)
      $display("SCAN SHIFT PASS: %0d chains, %0d flops, %0d bits through each chain as traced", CHAINS, flops,
               OBSERVED);
    else
      $error("SCAN SHIFT FAIL: %0d of %0d chains wrong, %0d problems in the netlist trace", failed, CHAINS,
             TRACE_PROBLEMS);
    $finish;
  end

endmodule
