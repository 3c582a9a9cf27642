Run 020: the dispatcher fix for a hang on legal H.264 streams
=============================================================

A sweep of seeds 121 to 400 over the eleven sign-off testbench runs (3,080 runs) on the
RTL of run 017 (b26a31b) hung eight times: ``test=clean`` with seeds 181, 214, 323, 365
and 396, and ``test=headers`` with seeds 289, 306 and 356. In each, an H.264 case never
went idle and the bench stopped at its 0.5 ms case limit. Seeds 1 to 120 had passed.

Cause
-----

A waveform of ``test=clean`` with seed 181 shows engine 3 in its run state from 20.7 us
on, its sequencer at the start of a macroblock with a CTU limit of zero, and the other
three engines idle. In the cycle in which engine 2 ended a slice with "needs line" (a
slice without its line reaching a macroblock whose neighbour above lies in its own
slice), the dispatcher launched a new slice on engine 3. The rule that freezes the row
below a row that ends badly took the new slice for that row: it looked only for a launch
on the next engine, not for a wavefront row launch. The limit stayed frozen, since no
squash follows for a job that is not a row below.

900f745 freezes only a wavefront row launched below a running row, and no longer lets an
engine that takes a new launch in that cycle keep the row-below flag of its old job. All
eight seeds pass, as do the eleven sign-off runs, the four further runs and the unit
benches. ``make bench-hang-seeds`` runs the eight in CI. A copy with the old dispatcher
fails it at the first seed. The dispatcher's unit bench has no directed case for the
coincidence.

Seeds 1 to 400 of the eleven runs (4,400 runs) all pass on 900f745.

Layout
------

A fresh clone of 900f745 rebuilt every stage with ``make signoff`` at six threads.

==========================  ==============  ==============
figure                      run 017         run 020
==========================  ==============  ==============
cells at synthesis          150,549         155,196
operators built as record   676 of 737      651 of 737
placement setup (flow)      -65.9 ps        -53.0 ps
setup after the tree        -75.9 ps        -61.0 ps
global route setup (flow)   -63.3 ps        -34.1 ps
global route overflow       252 edges       22 edges
setup after the ECO (flow)  +10.1 ps        +9.9 ps
SLVT cells besides fillers  1,059           883
hold after the ECO (flow)   +5.8 ps         +6.1 ps
cells after layout          174,042         177,346
standard-cell area          24,288 um2      24,569 um2
router faults               0               0
==========================  ==============  ==============

Synthesis follows the operator record of the frozen RTL (tools/README.rst). The fix
changes the operators that lead to the dispatcher's hold and limit registers, and 25
fewer operators were built as recorded. The netlist came out 4,647 cells (3.1%) larger,
with the same 24,986 registers. Two other ways of writing the same fix, synthesized
alone, gave 154,087 cells (656 operators as recorded) and 151,885 (677), and the RTL of
run 017 gave its 150,549 again. The fix's own logic is a few gates, so the growth comes
from how synthesis redraws the netlist around the changed operators, and the count of
operators that follow the record does not predict it. The sign-off size check fails on
it (below). A record drawn from the fixed RTL was not tried: it redraws every cell, which
cost up to 110 ps on the engines' context path in runs 014 to 016.

Placement, the tree and global routing all came out better than in run 017, and the
placement setup slack is within the flow's aim of -62 ps.

Own checks: latency 7 cycles, skew 43.4 ps, insertion 364.4 ps (func_hi) and 363.0 ps
(func_lo), 16 chains shifting (24,942 flip-flops on chains, 44 off), no unknown control
output after reset, shortest core clock pulse 617.25 ps, SLVT 0.5% (883 of 177,337
cells), and the final netlist proved equal to the RTL, with a changed gate found.

Sign-off
--------

``make signoff SIGNOFF_FLAGS="--record -j 12 --only ..."`` ran in the clone at 900f745,
with every block check named but ``rtl``, and took 1 hour 38 minutes with the rebuild.
It wrote ``runs/signoff.csv``, which is committed as it came.

.. code-block:: text

   FAIL  size         1 of 2 items passed, 49 s
           fail cells: 1.5428e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned
   PASS  slack        72 of 72 items passed, 2133 s
   PASS  gatesim      22 of 22 items passed, 3610 s
   PASS  drc          3 of 3 items passed, 3615 s
   OPEN  mutants      1 of 2 items passed, 5181 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved equivalent, 1 set aside)
   OPEN  goals        0 of 2 items passed, 0 s
           fail bench_engine_bins_per_kcycle: 243 (at least 800)
           fail logic_cells: 1.5428e+05 (at most 75000)
   SIGNOFF FAIL propus_sed (not signed off): 23 passed; failed: size; open: mutants, goals;
     not applicable: lock, frozen, antenna, rebuilt, levels, faults, record; not run: rtl

The size miss now stands in ``signoff/pending`` as ``propus_sed:size:cells``; with it the
same run would end PARTIAL. The lock check is not applicable in a clone outside the
project's folder; run in the project's checkout it passes. Every other check passed:
slack 72 of 72 (func_hi SS +20.2 ps, func_lo and shift SS +151.5 ps, TT +274.9 ps, FF
+335.4 ps; hold +7.8 ps at FF, +17.1 ps at TT, +32.5 ps at SS), bench 18 of 18, gatesim
22 of 22, coverage 97.5% of lines and 96.6% of branches, IR drop 1.32% (9.2 mV) on VDD
and 1.18% on VSS, drc on 126 of the 630 windows, and lvs, crossings, equiv, power,
routing, clocks, sdc, constrained, exceptions, electrical, corners, parasitics, macros,
grid, placement, structure and design. The mutants had the verdicts of run 018: the same
five survivors in the whole-module draw and six in control logic (14 of 20, the bar).
The coverage run left the branch of a held CTU limit (``if (eng_hold[e])``) unreached.

The RTL check was not run on this layout. It has never finished on the design
(``signoff/pending``): its fourth run alone on run 017 was 2 hours 23 minutes into its
comparison, after a proof that again ended after 25 minutes, when the hang above was
found, and it was stopped then.
