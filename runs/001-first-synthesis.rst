Run 001: first synthesis at full size
=====================================

The whole RTL was synthesized for the first time at SS with the flow's constraints,
with units kept whole for counting. The dispatcher was a stand-in in this run, because
its first version did not yet elaborate against the package, and the engines decoded
only skipped units. The count is therefore low for both.

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - plan
   * - engine (each of four)
     - 8,512
     - 7,000
   * - header parser
     - 16,927
     - 5,000
   * - tracker
     - 11,454
     - 2,500
   * - init table
     - 5,479
     - 800
   * - scanner
     - 3,921
     - 2,000
   * - AHB registers
     - 2,552
     - 2,000
   * - stream ingress
     - 2,420
     - 600
   * - range check (each of four)
     - about 540
     - 800
   * - bitstream buffer
     - 1,554
     - 1,500
   * - checkpoint and line store
     - 627
     - 800
   * - clocks and resets
     - 86
     - 300
   * - dispatcher (stand-in)
     - 1,436
     - 1,200
   * - total
     - 82,708
     - about 48,000

The flat netlist had 81,470 cells and 15,081 registers, 20,436 um2 with 9,535 um2 of
macros.

We kept ``NUM_ENGINES`` at 4. Three engines would save about 9,000 cells and still leave
the block near 74,000, because the excess lies in the control units: the parser's two
removed-byte logs and its stored parameter sets, the tracker's per-source record queues,
the init table's sixteen pipelined multipliers and the dispatcher's slice queue. Three
engines would also give up the specification's 2.59 Gbin/s. The size is an open item
against the requirements' 50,000 cells, and those four units are where it must be won
back.
