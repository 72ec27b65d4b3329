Run 24: the 48-byte line and the scan-enable pairs laid out on the input hold repair
====================================================================================

The sources of f8a6307 (the assembler's line of 48 bytes in objects merged from run 23, the
scan-enable tree of pairs above the level of four, and the input hold repair of run 22) were laid
out from a fresh synthesis through routing, ECO and fill at 8 threads.

.. image:: 24-floorplan.png
   :alt: floorplan of run 24, units by colour, SRAMs by table, M6 and M7 straps and feed points

.. list-table:: Run 24 against run 22
   :header-rows: 1

   * - Figure
     - Run 22 (sources of 7182db9)
     - Run 24 (sources of f8a6307)
   * - workload mix, 1,000 messages: rate (runs)
     - 29.797 (29.718 to 29.892)
     - 30.365 (30.210 to 30.432)
   * - synthesized cells, area
     - 198,017, 44,803 um2
     - 197,509, 44,806 um2
   * - utilization at the floorplan, after routing
     - 65.21%, 76.77%
     - 65.21%, 76.73%
   * - logic cells after routing, SLVT share
     - 247,290, 13.4%
     - 247,335, 8.7%
   * - global route edges over the adjusted capacity (after repair)
     - 3,371 by 3,504 tracks
     - 2,352 by 2,404 tracks
   * - flow after ECO: setup, hold, router violations
     - +8.0 ps, +0.6 ps, 0
     - +10.3 ps, +6.1 ps, 0
   * - ``clk_core`` at the flops, SS: mean, skew
     - 368.5 ps, 54.7 ps
     - 365.0 ps, 47.5 ps
   * - scan-enable tree: levels; sign-off's worst slew
     - 5; 0.3376 ns at ``scan_en_l3_23/A`` (over 0.32)
     - 7; 0.313 ns at a hold delay cell's output, no scan-enable pin over

Sign-off's electrical check alone on this layout (``signoff run signoff/jtx_slice.toml --only
electrical --out build/signoff/elec24``) passes all 13 items::

    PASS  electrical   13 of 13 items passed, 2558 s
    slew/func/SS pass 0 pins over; worst hold52176/Y 0.313 ns (at most 0.32)

The worst slew is now at a hold delay cell's output, 7 ps under the limit. The own checks on this
layout: the route check, the view check of the models built from it (every row at SS, TT and FF,
the closest hold ``m_axis_tready`` at FF with 11.7 ps), both equivalence proofs (the
synthesized netlist against the RTL, the routed one against the synthesized), the scan shift (17
chains, 50,749 flops), the reset run, the bench's 14 runs, the unit testbenches and ``make
throughput`` pass. Not run on it: the whole sign-off.
