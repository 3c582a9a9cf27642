Run 017: the wavefront entry fixes with an operator record and a threshold swap
===============================================================================

Runs 014 to 016 took the wavefront entry fixes to GDS and missed setup on the engines'
context path each time, because synthesis drew every cell anew on any change of the RTL
text (runs/014-wavefront-entry-fixes.rst). Run 017 takes the same RTL (b26a31b, which
reapplies the three fixes) through two changes of the flow, and meets setup, hold and the
size bar.

Synthesis
---------

Synthesis now follows an operator record of the frozen RTL's own synthesis, so that the
operators of a changed text are built as they were, and it builds for area beside the
clock (tools/README.rst). The record is generated from c86fd6e by ``make synth-choices``,
which gives run 012's netlist byte for byte. On the fixed RTL, 676 of 737 operators were
built as the record tells.

======================================  ===========  ===========  =============
synthesis of the fixed RTL              cells        logic cells  estimated miss
======================================  ===========  ===========  =============
balanced goal, no record (run 016)      152,077      151,060      not recorded
balanced goal, record                   151,973      150,924      81 ps
area goal, no record                    150,889      150,109      141 ps
area goal, record (run 017)             150,549      149,722      79 ps
frozen RTL, balanced goal (run 012)     150,513      149,714      88 ps
======================================  ===========  ===========  =============

The fixes add 181 registers. The logic cell count is the sign-off size check's own
figure for run 017 (149,720 against its bar of 150,000), and the others are counted from
synthesis's cell report the same way.

Threshold swap in the ECO
-------------------------

The routed database still missed setup on the context path, by 49.6 ps at func_hi SS in
the flow's timer. The ECO now meets a setup miss first by swapping cells on the failing
paths to SLVT cells of the same footprint, aiming 10 ps past zero. A swap moves no cell
and no wire. Flops, latches and clock gates keep their threshold. The specification
allows 35% SLVT. Run 017 has 1,059 SLVT cells besides fillers, clock tree included
(``make check-slvt``: 0.6% of 174,033 cells, against 0.4% in run 012).

.. code-block:: text

   ECO before: worst setup -49.6 ps, worst hold 5.8 ps, 0 limit violations
   ECO threshold swap: worst setup 10.1 ps, 1059 SLVT cells besides fillers
   ECO nothing to repair
   ECO final: worst setup 10.1 ps, TNS 0.0 ps, worst hold 5.8 ps

The shift round then found a hold miss of 3.2 ps and repaired it to +6.4 ps, with a
routing pass of its own.

Results
-------

Flow figures are func_hi at SS from the flow's timer; sign-off figures are from the
sign-off slack check on the final layout (a fresh clone of a78fc4a rebuilt the same
database, DEF and netlist byte for byte).

==========================  ==============  ==============  ==============
figure                      run 012         run 016         run 017
==========================  ==============  ==============  ==============
placement setup (flow)      -7.6 ps         -151.3 ps       -65.9 ps
global route setup (flow)   n/a             n/a             -63.3 ps
final setup (flow)          +9.8 ps         -99.8 ps        +10.1 ps
setup, func_hi SS           +17.7 ps        -94.3 ps        +18.6 ps
setup, func_lo/shift SS     +150.9 ps       not recorded    +171.6 ps
hold, FF / TT / SS          +7.9/17.4/32.5  +4.4 (worst)    +5.2/14.1/28.9
global route overflow       23 edges        n/a             252 edges
router faults               0               0               0
standard-cell area          24,026 um2      n/a             24,288 um2
cells after layout          172,009         n/a             174,042
==========================  ==============  ==============  ==============

.. code-block:: text

   PASS  size         2 of 2 items passed, 36 s
   PASS  electrical   19 of 19 items passed, 1762 s
   PASS  slack        72 of 72 items passed, 1765 s
   figures: synth_cells=1.5054e+05 period_ns=1.2345 setup_slack_ns=0.01857 hold_slack_ns=0.005195

The worst setup path at func_hi SS is now an H.264 path,
``u_engine[0].u_arith.range_q[5]`` to ``u_engine[0].u_syntax.u_avc.phase_q[17]``. The
context path has 10 ps or more after the swap. The worst hold is at FF, on a scan
path in the tracker (``dmg_data[7]`` to ``dmg_data[49]``, SI), 2.7 ps tighter than in
run 012.

The global route had more overflow than run 012's (252 edges against 23). The congestion
report puts 199 of its 216 entries within x = 220 to 240 um and y = 100 to 160 um, an
area crossed by engine 3's sequencer nets, and the detailed router cleared it with no
fault. We did not look further into why this draw packs that area more tightly.

Whole sign-off at a78fc4a
-------------------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on a fresh clone of a78fc4a from an
empty build folder. It rebuilt every stage in 13 minutes at six threads, with the same
database, DEF, netlists and SPEF as run 017 (the GDS differs in its header only), and the
own checks gave: latency 7 cycles, skew 41.3 ps, insertion 369.2 ps (func_hi) and 366.8 ps
(func_lo), 16 chains shifting (24,942 flip-flops on chains, 44 off), no unknown control
output after reset, 617.25 ps in the rate switch, and SLVT 0.6%. Every check but the RTL
check had finished after 3 hours 11 minutes (seconds from the start of the command, under
the load of the whole run):

=============  ========  ==============================================================
check          result    note
=============  ========  ==============================================================
lock           pass      2 of 2 items
size           pass      149,720 logic cells against 150,000 (goal of 75,000 missed)
placement      pass      4 of 4 items
design         pass      14 of 14 items
structure      pass      7 of 7 items; three AHB inputs listed as unread
grid           pass      7 of 7 items
bench          pass      18 of 18 items, 171 s
coverage       pass      3 of 3 items (97.5% of lines, 96.6% of branches in CI at a78fc4a)
crossings      pass      11 of 11 items
equiv          pass      6 of 6 items
lvs            pass      7 of 7 items, traced to the cells' pins (no LVS deck)
macros         pass      15 of 15 items
parasitics     pass      3 of 3 items
electrical     pass      19 of 19 items
slack          pass      72 of 72 items, every mode and corner
corners        pass      14 of 14 items
gatesim        pass      22 of 22 items, 5,275 s
drc            pass      3 of 3 items, on 126 of the die's 630 windows (a drawn sample)
power          pass      7 of 7 items
mutants        open      25 of 30 (83.3%, bar 85%) and 14 of 20 in control (70%, bar 70%),
                         7,452 s; the all-module item stands in signoff/pending
sdc            pass      36 of 36 items
exceptions     pass      3 of 3 items
clocks         pass      27 of 27 items
constrained    pass      26 of 26 items
ir             pass      2 of 2 items; 1.32% on VDD (9.2 mV), 1.18% on VSS
routing        pass      6 of 6 items, 11,471 s
rebuilt        n/a       no view is listed
frozen         n/a       nothing is frozen
antenna        n/a       the kit has no antenna rules
=============  ========  ==============================================================

The mutants that survive in the whole-module draw are the same five as on the frozen
RTL. In control logic one more survives, the entry unit's log-full test inverted, which
makes every NAL unit overflow its log at its second removed byte: the wavefront rows
behind it then start serially and give the same records, later.

The RTL check's proof ended 70 minutes after the start, with 373 of its 24,989 points
undecided (357 of 24,806 on run 012). Its comparison over random cycles then ran in the
command's own process, whose resident memory we saw at 14 GB and at 44 GB, and it had not
finished when we stopped the run at 08:29, 3 hours 11 minutes into the comparison and
4 hours 22 minutes after the start. The run therefore printed no verdict and wrote no
record, and goals, levels and faults were not reached. A run of the check alone on run
012 and the frozen RTL, earlier the same day, left the same 357 points and was stopped 17
minutes into its comparison, to make room for this run.
