Run 018: the sign-off figures recorded, with the RTL check run on its own
=========================================================================

No whole sign-off run has printed a verdict, because the RTL check has never finished
(runs/017-fixes-landed.rst). Run 018 takes run 017's layout through every other check in
one run, so that goals, levels, faults and the figure record are reached, and runs the
RTL check once more on its own beside it.

Build and bench
---------------

A fresh clone of 18ff8f8 rebuilt every stage with ``make final`` in 10 minutes at six
threads. Its database, DEF, synthesized and final netlists are byte for byte those of
run 017. Three bench commits followed before the sign-off run, and they touch only
``tb/``:

- 9a65797 adds two checks that the bench listed as missing: ``es_tready`` high again
  within three ``es_clk`` edges of the core's release, and ``dmg_valid`` low in any core
  period that matches neither PLL clock (a clock move). Each failed on a broken copy of
  the RTL (tracker left out of the quiesce handshake; ``es_tready`` held two edges longer).
- 0fa328d fixes the first check, which counted an ``es_clk`` edge at the instant of the
  release. A sweep of seeds 1 to 60 over the eleven sign-off runs had failed
  ``test=resets`` with seeds 35 and 48 that way.
- 9c49803 records the sweep: with the fix, all 660 runs pass.

A first sign-off run at 9a65797 was stopped after 24 minutes to take the fix.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 8 --only ..."`` ran in the clone at 0fa328d,
with every block check named but ``rtl``. The own checks gave the figures of run 017
(latency 7 cycles, skew 41.3 ps, insertion 369.2 and 366.8 ps, 16 chains, no unknown
control output, 617.25 ps, SLVT 0.6%). The command took 2 hours 22 minutes, and it wrote
``runs/signoff.csv``, which is committed as it came.

.. code-block:: text

   OPEN  mutants      1 of 2 items passed, 8531 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   OPEN  goals        0 of 2 items passed, 0 s
           fail bench_engine_bins_per_kcycle: 243 (at least 800)
           fail logic_cells: 1.4972e+05 (at most 75000)
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   SIGNOFF PARTIAL propus_sed (not signed off): 25 passed; open: mutants, goals;
     not applicable: frozen, antenna, rebuilt, levels, faults, record; not run: rtl

Every other check passed with the figures of run 017: slack 72 of 72 (func_hi SS
+18.6 ps, hold +5.2 ps at FF), bench 18 of 18, gatesim 22 of 22 (both netlists, with the
new checks), coverage 97.5% of lines and 96.6% of branches, IR drop 1.32% on VDD and
1.18% on VSS, drc on 126 of the 630 windows, and lvs, crossings, equiv, power, routing,
clocks, sdc, constrained, exceptions, electrical, corners, parasitics, macros, grid,
placement, structure, design, size and lock. Each mutant had the verdict of the run at
a78fc4a, so the survivors are the same five in the whole-module draw and six in control
logic (14 of 20, the bar). Both goals and the whole-module mutants item stand in
``signoff/pending``, so without the RTL check the verdict would be OPEN.

RTL check alone
---------------

The check ran alone on the same layout (``signoff run --only rtl`` with its own output
folder), from 08:56. Under less load than in the whole runs its proof ended after 27
minutes, with the same 373 points undecided. The comparison over random cycles then held
13 to 43 GB in the command's process, with a quiet stretch at 13 GB about every 18
minutes while the sign-off run shared the machine. After 1 hour 30 minutes of comparison
the machine was swapping 41 GB and the sign-off run's crossings check had taken 54
minutes (5 minutes in the stopped run at 9a65797), so we stopped the RTL check at 10:53 to
let the sign-off run finish. It printed no verdict.

Once the sign-off run had ended we ran the check alone again, from 12:06, on an otherwise
idle machine. The proof ended at 12:33 with the same 373 points. The comparison went
through the same cycle, a quiet stretch at 13 GB every 14 to 20 minutes with peaks of 40
to 44 GB between, and we stopped it at 14:08 for the landing, 1 hour 35 minutes in, with
no verdict.

Final netlist against the RTL
-----------------------------

In its place we ran the flow's own equivalence job on the final database of run 017
(``make final-equiv``, added to the own checks of ``make signoff`` after this run). The
checker paired all 24,999 registers, compared the 101 outputs and the 1,407 SRAM pins,
and proved the routed netlist equal to the RTL as synthesis reads it in 57 s. With the
buffer in front of ``dmg_valid`` turned into an inverter it reported that output in 12 s.

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict,
     register by register, assuming inputs held at constants: scan_en=0
   Found difference for PO: dmg_valid (index 0)
   Verdict: NOT-EQUIVALENT (exit 1)
   PASS final-equiv: the final netlist equals the RTL, and a changed gate is found
