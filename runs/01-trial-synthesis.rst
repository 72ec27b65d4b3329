Run 01: first synthesis of the whole slice
==========================================

The first synthesis of the full design (``LANES`` = 32, all 26 macros) was run at SS with
the LVT, RVT and SLVT libraries against the 711 ps clock, and each unit was then synthesized
alone with the same libraries to see where the cells go.

.. list-table:: Whole slice
   :header-rows: 1

   * - Figure
     - Plan
     - Run 01
   * - synthesized cells
     - about 80,000
     - 167,961
   * - registers
     -
     - 38,335
   * - estimated worst slack
     - 0
     - -1,099 ps

.. list-table:: Units synthesized alone (cells, registers, estimated slack)
   :header-rows: 1

   * - Unit
     - Plan
     - Cells
     - Registers
     - Slack (ps)
   * - tokenizer with classifier
     - 24,000
     - 63,001
     - 8,353
     - -292
   * - assembler
     - 14,000
     - 32,665
     - 7,469
     - -162
   * - drain
     - 8,000
     - 14,394
     - 3,025
     - 0
   * - escape queue
     - 3,000
     - 7,330
     - 2,066
     - +2
   * - dispatcher
     - 5,000
     - 11,483
     - 3,122
     - -12
   * - join
     -
     - 11,100
     - 5,275
     - +1
   * - key matcher (each of two)
     - 7,000
     - 6,499
     - 2,211
     - +3
   * - number converter (each of two)
     - 8,000
     - 3,899
     - 1,102
     - +12
   * - input port stage
     - 2,000
     - 5,259
     - 1,454
     - +2
   * - configuration
     - 4,000 with the ring nodes
     - 1,864
     - 394
     - +3

The worst whole-slice path ran through the dispatcher's scope stack (depth to stack, 1,760 ps).
Alone, the tokenizer's item selection, the assembler's buffer writer and the dispatcher's scope
loop miss the clock.

The slice is twice the planned size, and the sign-off machine handles about 110,000 cells in one
level on ASAP7, so the size has to come down before a whole sign-off run can be made. The largest
costs are wide text windows repeated in every item lane of the tokenizer, full 128-bit item text
carried through the join and the assembler's queue although only string pieces need it, the
assembler's 32-level stack of 108-bit levels with its byte rotators, and a four-entry queue behind
the input pins. Each unit was given a cell budget for a slice of about 100,000 synthesized cells
(tokenizer 32,000, assembler 20,000, drain 9,000, escape queue 4,000, dispatcher 7,000, join 7,000)
and a slack target of +25 ps at synthesis, and the input stage was cut to two entries loaded from
the pins (1,454 to 580 registers).
