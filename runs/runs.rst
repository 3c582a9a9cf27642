Runs
====

Setup slack is func_hi at SS and hold is the worst of the flow's corners, both from the
flow's own timer unless marked as sign-off figures. Overflow is the count of global-route
edges over capacity after the first routes. Area is standard-cell area from the stage's
report, macros excluded. Cells count every instance but fillers, decaps and taps.

``signoff.csv`` beside this table is generated: the sign-off command writes it when run
with ``--record`` (``make signoff SIGNOFF_FLAGS=--record``), and its record check holds
later runs to it. The current file comes from run 025.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - router faults
     - area (um2)
     - cells
   * - 001
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 20,436
     - 81,470
   * - 002
     - clock tree
     - -1,578.0
     - -7,622
     - +1.4
     - n/a
     - n/a
     - 37,006
     - 182,261 (synthesis)
   * - 003
     - final, GDS
     - -1,300.8 (sign-off)
     - -5,743 (sign-off)
     - -31.7 (sign-off, shift FF)
     - 3
     - 0
     - 37,154
     - 213,182
   * - 004
     - final, GDS
     - -538.4
     - -1,627
     - +0.1
     - 8
     - 0
     - 35,466
     - 194,413
   * - 005
     - final, GDS, hand-off
     - -488.8 (sign-off)
     - -1,566 (sign-off)
     - +3.3 (sign-off, FF)
     - 8
     - 0
     - 35,647
     - 196,165
   * - 006
     - final, GDS
     - -478.9
     - -1,595
     - +1.5
     - 188
     - 0
     - 35,975
     - 200,699
   * - 007
     - unit synthesis of one engine
     - -599.6
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 008
     - placement
     - -347.8
     - -935
     - -10.3
     - n/a
     - n/a
     - 23,863
     - 173,209
   * - 009
     - placement
     - -350.7
     - -777
     - -12.0
     - n/a
     - n/a
     - 23,930
     - 175,807
   * - 010
     - placement
     - -126.4
     - -131
     - -11.4
     - n/a
     - n/a
     - 23,388
     - 165,932
   * - 011
     - final, GDS
     - -97.6
     - -36.9
     - +1.8
     - 126
     - 0
     - 24,249
     - 175,117
   * - 012
     - final, GDS
     - +9.8
     - 0
     - +8.2
     - 23
     - 0
     - 24,026
     - 172,009
   * - 013
     - placement
     - -46.4
     - -1.6
     - -10.9
     - n/a
     - n/a
     - n/a
     - n/a
   * - 014
     - final, GDS
     - -14.4 (-5.7 sign-off)
     - -0.29
     - +5.9
     - n/a
     - 0
     - n/a
     - 155,603 (synthesis)
   * - 015
     - final, GDS
     - -24.1
     - -1.36
     - +2.5
     - n/a
     - 0
     - n/a
     - 155,395 (synthesis)
   * - 016
     - final, GDS
     - -99.8 (-94.3 sign-off)
     - -23.9
     - +4.4
     - n/a
     - 0
     - n/a
     - 152,077 (synthesis)
   * - 017
     - final, GDS
     - +10.1 (+18.6 sign-off)
     - 0
     - +5.8 (+5.2 sign-off, FF)
     - 252
     - 0
     - 24,288
     - 174,042
   * - 018
     - run 017's layout rebuilt; sign-off without the RTL check
     - +18.6 (sign-off)
     - 0 (sign-off)
     - +5.2 (sign-off, FF)
     - 252
     - 0
     - 24,288
     - 174,042
   * - 019
     - final, GDS; synthesis without hard-to-prove rewrites, not kept
     - +9.9
     - 0
     - +6.5
     - 144
     - 0
     - 24,151
     - 173,306
   * - 020
     - final, GDS; the dispatcher fix (900f745); sign-off without the RTL check
     - +9.9 (+20.2 sign-off)
     - 0
     - +6.1 (+7.8 sign-off, FF)
     - 22
     - 0
     - 24,569
     - 177,346
   * - 021
     - final, GDS; eleven design mends (f4078d8); sign-off stopped, an unconstrained endpoint
     - +10.0 (slack check passed)
     - 0
     - +1.5
     - 158
     - 0
     - 24,886
     - 180,475
   * - 022
     - final, GDS; 021 with the core reset pin's input delay (6d0b9ef); sign-off without the RTL check
     - +9.9 (+15.3 sign-off)
     - 0
     - +2.1 (-1.2 sign-off, shift FF)
     - 95
     - 0
     - 24,641
     - 178,786
   * - 023
     - final, GDS; 022 with input port buffers kept and hold repaired to 5 ps (29cf03e); layout checks of the sign-off
     - +10.0 (+10.1 sign-off)
     - 0
     - +10.5 (+10.4 sign-off, FF)
     - 107
     - 0
     - 24,650
     - 179,097
   * - 024
     - final, GDS; read margin of a row before its entry point (3f16010) and the monitor channel (b01e6a6); sign-off without the RTL check
     - +10.0 (+11.8 sign-off)
     - 0
     - +11.0 (+0.9 sign-off, shift FF)
     - 104
     - 0
     - 24,720
     - 179,396
   * - 025
     - final, GDS; a row launched before its entry point is requested reads only near a scanner that waits for that entry (5a6f2ec); sign-off without the RTL check
     - +9.9 (+17.4 sign-off)
     - 0
     - +9.6 (+8.1 sign-off, shift FF)
     - 135
     - 0
     - 24,631
     - 180,878
