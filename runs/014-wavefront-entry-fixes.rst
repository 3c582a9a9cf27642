Runs 014 to 016: the wavefront entry fixes
==========================================

Four testbench runs fail on the frozen RTL, all on legal HEVC wavefront slices:
``test=serial_rows``, ``test=log_full_header``, ``test=entry_far`` and
``test=log_index_wrap`` (tb/README.rst). We fixed the RTL in three steps, each named with
its failing test, and took each step through the flow to GDS:

- Run 014 (d361f0a): every NAL unit restarts its removed-byte log when it begins. The
  scanner sends the begin on the removed-byte transfer.
- Run 015 (a004990): a wavefront row that cannot use its entry point starts where the
  row above ended. Each engine reports the bytes it has decoded, and the dispatcher
  launches such a row once the row above has ended.
- Run 016 (a86f4ff): the header parser frees the entry-point words once it gives up on
  them, so that a slice whose first row is longer than the bitstream buffer no longer
  stalls.

With all three, the four runs pass, and so do the eleven sign-off runs, the scanner and
parser checks against the model, the unit benches and the latency check. The change
adds 117 lines and removes 20 in the scanner, the entry unit, the header parser, the
dispatcher, the engine, the package and the top's wiring.

Results
-------

Setup is func_hi at SS after the ECO, from the flow's own timer unless marked. The other
modes kept 127 ps or more in every run.

=====  =============  ===========  =============  =============  ==============
run    synthesis      logic        placement      final setup    sign-off setup
       cells          cells        (ps / ns)      (ps / ns)      (ps)
=====  =============  ===========  =============  =============  ==============
012    150,513        149,714      -7.6 / -0.03   +9.8 / 0       +17.7
014    155,603        154,806      -49.8 / -5.3   -14.4 / -0.29  -5.7
015    155,395        154,558      -48.8 / -3.9   -24.1 / -1.36  not run
016    152,077        151,060      -151.3 / -40.4 -99.8 / -23.9  -94.3
=====  =============  ===========  =============  =============  ==============

The sign-off slack checks of runs 014 and 016 failed at func_hi SS only:

.. code-block:: text

   run 014
   FAIL  slack        71 of 72 items passed, 1280 s
           fail setup/func_hi/SS: -0.005695 ns (at least 0), u_engine[2].u_syntax.u_hevc.s_q[250]$_SDFFE_PP0P_/QN
           to u_engine[2].u_contexts.cur_lps_shift_q[10]$_SDFFE_PP0P_/D; 9 of 50648 endpoints miss, by 0.02415 ns in all
   run 016
   FAIL  slack        71 of 72 items passed, 1369 s
           fail setup/func_hi/SS: -0.094281 ns (at least 0), u_engine[1].u_syntax.u_hevc.s_q[249]$_SDFFE_PP0P_/QN
           to u_engine[1].u_contexts.cur_lps_shift_q[3]$_SDFFE_PP0P_/D; 484 of 51002 endpoints miss, by 16.63 ns in all

The size check of run 016 failed as well:

.. code-block:: text

   FAIL  size         1 of 2 items passed, 37 s
           fail cells: 1.5106e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned

Cause
-----

In every run the worst paths are the engines' context selection, from the HEVC
sequencer's state (``u_hevc.s_q``) to ``u_contexts.cur_lps_shift_q`` and
``cur_range_lps_q``, the path that runs 007 and 011 described. None of the three steps
touches it. Synthesis draws the cells anew on any change of the text, and the draw moved
this path by up to 110 ps and the cell count by up to 5,100, where run 012's draw had
left 9.8 ps and 286 cells to spare. The fixes' own logic is about 500 cells, and their
new paths were not among the worst in any run. Synthesis with four tries (the best of
four draws by its own estimate) kept the same draw on run 014's RTL.

Decision
--------

We merged the three steps into main (a22f666) and reverted them (9f4a404), so the frozen
RTL and run 012 remain the design of record and the four runs remain listed misses. The
fixes come back once the context path has margin that a new draw can't take away:
keeping the context word and position in registers, or decoding part of the sequencer
state into registered flags, as run 007 proposed.

Not run: the sign-off slack check on run 015, and the other sign-off checks on all three
but run 016's size check. Hold stayed positive: 3.0 ps (run 014) and 4.4 ps (run 016) by
sign-off, 2.5 to 7.9 ps by the flow.
