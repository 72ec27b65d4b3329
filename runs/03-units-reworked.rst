Run 03: placement after the units were reworked for size
========================================================

Commit d5fc4a3 was synthesized and placed on a clean checkout. Since run 02 the tokenizer's
pipeline data registers moved onto clock gates, the assembler was rebuilt around one running
count of encoded bytes and a 40-bit stack, the drain walks slots in one chunk register through one
rotator, the escape queue shifts toward a head register, the join keeps text only for string
pieces, and the input port holds two entries loaded from the pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 02
     - Run 03
   * - synthesized cells
     - 175,963
     - 148,678
   * - registers
     - 40,948
     - 36,643
   * - placed cells
     - 194,775
     - 163,155
   * - cell area
     - 30,074 um2
     - 25,995 um2
   * - SLVT share
     - 15.3%
     - 12.6%
   * - setup WNS
     - -605.6 ps
     - -171.2 ps
   * - setup TNS
     - -1,393,907 ps
     - -70,804 ps

The worst placed slack of each unit was read with endpoints grouped by instance:

.. list-table::
   :header-rows: 1

   * - Unit
     - Worst slack (ps)
     - Start of the worst path
   * - drain
     - -171.2
     - ``u_drain.tags[0][0]`` (26 gates ending in a carry chain)
   * - tokenizer
     - -167.9
     - ``u_tokenize.item_select.upcoming``
   * - assembler
     - -155.9
     - ``u_assemble.head_select``
   * - dispatcher
     - -137.7
     - ``u_dispatch.window``
   * - number converters
     - -132.0
     - ``u_join.read_row`` (the join's pop into a converter's output queue)
   * - configuration
     - -116.4
     - ``input_taken_keep`` (kept-byte count crossing the die)
   * - join
     - -93.8
     - ``u_join.read_bank``
   * - key matchers
     - -48.4
     - ``u_ring2.access`` (the access copy into the table logic)
   * - input port
     - -20.5
     - ``s_axis_tvalid`` (enable of 578 data flops)
   * - output ports, escape queue, ring nodes
     - +17.4 or more
     -

Unit synthesis had shown these paths within a few picoseconds of the clock, because synthesis
spends all spare time on area. Placement then added 130 to 170 ps on the long paths, from wires,
the slower scan flops and the derate, and more where a signal crosses between units that the
floorplan puts far apart. The fixes that followed: each unit's deepest paths are pipelined until
they meet 560 ps in unit synthesis, and every signal between units is driven from a flop and
captured in a flop. The kept-byte count is now registered beside the pins, and ``s_axis_tvalid``
drives only the entry flags of the input port.
