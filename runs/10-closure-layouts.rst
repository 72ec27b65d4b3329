Run 10: layouts for the RTL comparison, the slew limits and the SRAM clock gates
==============================================================================

Five layouts were built at 8 threads while the items that run 09 left open were fixed, each
judged at global routing or after routing, with sign-off checks run alone on the routed ones.

The RTL comparison
------------------

Sign-off's ``rtl`` check of run 09 failed on 697 dispatcher registers. The registers
``s_top_kind`` and ``s_top_index`` were unpaired: synthesis named their flops by lane and bit,
while the RTL reader flattened the whole-array assignment into one vector. With both declared as
packed arrays (dae2937) the names pair, and ``--only rtl`` on that layout failed on 14 registers
and reported 108 loops only in the RTL::

  FAIL  rtl          ...
          fail registers: 14 of 43892 registers' next states differ from the RTL:
          u_dispatch.look_chain, u_dispatch.s_top_index[2], ...
          fail loops: only in the RTL: the loop through _48001_[7], ... and 103 more

Each lane read its container's entry at a run-time index, so the RTL held a loop through the
lanes still to be set. With the read at a fixed lane among those before it (59a5cfb) the check
passed every item, 72 of 135,315 points resting on random runs, and only the pending row was
left to remove::

  FAIL  rtl          7 of 8 items passed, 1490 s
          fail pending/*: nothing fails under the pending row jtx_slice:rtl: remove the row

Router violations at the port band
----------------------------------

The netlist of dae2937 routed with 17 violations and the ECO stage left 5, all opens at abutted
output buffers under the south pin buses (``m_axis_tdata[204]`` to ``[208]``). Rerouting the
neighbours of each violation as well diverged (5, 4, 19, then 31 violations). Port buffers now keep
two free sites on each side in every legalization (0289408), and the router ends with none.

Slew at sign-off
----------------

``--only slack,electrical`` on the padded layout passed slack (setup +24.3 ps, hold +4.9 ps) and
failed electrical on 9 pins; on the layout of 59a5cfb it failed on 8::

  fail slew/func/SS: 8 pins over; worst load_slew30219/A 0.4833 ns (at most 0.32),
  scan_en_l2_20/A 0.4628 ns (at most 0.32)

All 8 hang on ``scan_en_l3_2_out``, where repair had shrunk the tree's buffer to BUFx2 under 57 fF
of wire. ``scan_en`` is a constant in both modes, so the flow's timing saw neither the slew nor a
reason to keep the size. The tree's buffers and nets are now left as built.

SRAM clock gates
----------------

A lattice model of run 09's grid, fed only at the planned feed points, gave about 18% drop, most
of it from the SRAM clock pins. With each SRAM port gated (cd1a19f), three ways of clocking the
gates were tried:

.. list-table::
   :header-rows: 1

   * - Gates clocked from
     - After the tree: setup, hold (before repair)
     - Global routing: setup, hold
     - Result
   * - a copy of the nearest leaf buffer
     - -93.6 ps, -168.8 ps
     - -95.8 ps, -14.0 ps, 5,048 edges over
     - 739 violations after routing, stopped
   * - the input net of the nearest leaf buffer
     - -108.3 ps, -136.1 ps
     - -235.2 ps, -2.2 ps
     - stopped at routing
   * - the tree builder, through the gates
     - -114.4 ps, -50.8 ps
     - -22.9 ps, +5.6 ps, 1,482 edges over
     - routed clean, setup +22.9 ps, hold +3.9 ps

Hung by hand, the gates put the macros 25 to 40 ps after the flops, and the hold repair at the
macros' inputs (up to 2,800 buffers at the reorder buffer's write data) crowded the drain next to
it, whose paths then missed by up to 182 ps. Through the tree builder the macros' mean latency at
SS is 368.2 ps against 362.8 ps at the flops.

The last layout (75c5487, with the synthesis setting of 6a49bd2 that lets the equivalence checker
prove the synthesized netlist) gave:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 09
     - Run 10
   * - synthesized cells, registers
     - 167,957, 43,874
     - 168,044, 43,874
   * - placed cells, setup WNS after repair
     - 181,259, +18.4 ps
     - 181,506, -37.6 ps
   * - after the tree: setup, hold, hold buffers
     - +6.2 ps, +2.1 ps, 7,528
     - +11.1 ps, +3.6 ps, 5,569
   * - global routing: setup, edges over
     - -72.5 ps, 1,163
     - -22.9 ps, 1,482
   * - routed with ECO: setup, hold, violations
     - +14.0 ps, +5.4 ps, 0
     - +22.9 ps, +3.9 ps, 0
   * - logic cells, utilization at the start and after routing
     - 198,418, 57.98%, 66.41%
     - 197,544, 58.02%, 66.37%
   * - SLVT share
     - 4.9%
     - 5.5%
   * - clock latency at SS: flops, macros (mean); skew at the flops
     - not measured
     - 362.8 ps, 368.2 ps; 31.2 ps
   * - M6 and M7 signal tracks
     - 2,972 and 4,257
     - 2,978 and 4,058

The placed netlist's worst path (-37.6 ps, the classifier's string carry) was repaired after the
tree. ``signoff run --only power,ir,electrical,slack,grid`` on this layout, with the grid fed at
the 330 feed points of each net::

  PASS  grid         7 of 7 items passed, 183 s
  PASS  electrical   13 of 13 items passed, 1252 s
  PASS  slack        36 of 36 items passed, 1256 s
  PASS  power        4 of 4 items passed, 2050 s
  PASS  ir           2 of 2 items passed, 2297 s
          note: static, with ideal supplies: VDD at the 330 points of power.sources; VSS at the
          330 points of power.sources
  figures: power_mw=101.56 period_ns=0.711 setup_slack_ns=0.031817 hold_slack_ns=0.003716

The power fell from 258.9 mW (run 09) to 101.6 mW, 53.0 mW of it in the SRAMs with the
requirements' estimates, and the worst drop is 9.97 mV (1.42%). The whole sign-off of the clean
rebuild of this layout is run 11.
