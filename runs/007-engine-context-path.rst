Run 007: the engines' context-selection path
============================================

Runs 005 and 006 miss setup at SS in func_hi by about 490 ps, always inside an engine,
on paths into ``u_contexts.cur_range_lps_q`` and ``cur_lps_shift_q``. We synthesized
``sed_engine`` alone at SS with 1234.5 ps on its clock and 234.5 ps of setup
uncertainty, so that a slack of 0 means 1,000 ps of logic, and ports at 30% of the
period. The worst slack was -599.6 ps, from ``u_syntax.u_avc.work_q`` to
``u_contexts.cur_range_lps_q``. With the sequencer and the context module kept apart,
the worst path (-617.1 ps) splits as follows.

.. list-table::
   :header-rows: 1

   * - stage
     - arrival (ps)
     - delay (ps)
   * - ``work_q`` clock to output
     - 65
     - 65
   * - decoding the sequencer state for the next element
     - 539
     - 474
   * - context offset plus increment
     - 833
     - 294
   * - index to word and position (divide and remainder by 9), compare with the slot words
     - 1163
     - 330
   * - window index, ``next_index0``
     - 1248
     - 86
   * - H.264 or HEVC select
     - 1290
     - 41
   * - context module: index to window selects
     - 1486
     - 196
   * - candidate select into ``cur_range_lps_q``
     - 1587
     - 101

The register needs its data by 970 ps. The HEVC sequencer's path has the same shape
and ends at 1398 ps. Without the ``cur_*`` endpoints the worst slack would only move to
-507 ps, because the load-decision registers take the same look-up.

Neither small change helps enough. The rangeLPS values are already computed early from
the window registers (+478 ps of slack there), and registering the context index would
need contexts named two bins ahead or a bubble after every regular bin. The fix that
remains is in the sequencers:

- keep H.264 contexts as word and position from the start, as the HEVC sequencer now
  does, or compare the index against each slot's base taken from registers, to remove
  the 330 ps stage;
- move part of the 474 ps of state decoding into registered flags;
- decode the index into a one-hot select before the context module.

Nothing was changed in this run. The unit suites give 0.514 regular bins a cycle over
the 19 H.264 slices and 0.533 over the 21 HEVC slices.
