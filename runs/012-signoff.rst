Sign-off of runs 011 and 012
============================

The whole sign-off (``signoff run signoff/propus_sed.toml``, every group, four cores)
was started on run 011's layout at commit a141277, one RTL step before the freeze. After
85 minutes the sign-off command's own process held 43 GB and the kernel's out-of-memory
handler ended it, while it ran the gate-level simulations, DRC, power, the RTL
comparison and timing together. Other jobs on the machine held about 5 GB at the time.
The groups that had finished are below. We then ran the remaining groups on run 012, the
layout of the frozen RTL (commit c86fd6e), a few at a time with an output folder each.

Whole run from a clean checkout
-------------------------------

``make signoff SIGNOFF_FLAGS="--record -j 8"`` on a fresh clone of commit 72b7273 (the
frozen RTL with the later tests) rebuilt every stage from an empty build folder in 15
minutes at the pinned six threads. The final DEF, netlist, SPEF and database were
byte-identical to run 012's (only the GDS header's date differs), and the own checks
gave run 012's figures: latency 7 cycles, skew 48.0 ps, insertion 387.4 ps (func_hi)
and 385.8 ps (func_lo), SLVT 0.4%, 16 chains shifting, no unknown control output after
reset, 617.25 ps in the rate switch.

The whole sign-off then needs more memory than the machine's 47 GB: its own process
holds the RTL check's netlist of 4.4 million generic gates. A first attempt at 9b87acd
was ended by the kernel's out-of-memory handler after 98 minutes, with the process at
41.5 GB, after these checks had passed: lock, design, size, placement, structure,
bench, grid, coverage, equiv, crossings, lvs, macros, electrical, parasitics, slack,
corners, drc and gatesim (22 of 22, failing only on its stale pending row). For the
second attempt the machine was given 80 GB of swap space, the kernel was set to swap
early (swappiness 200), and the command's child processes were put first in the
out-of-memory handler's choice.

The second attempt ran every check. All but the RTL check had finished after 2 hours
25 minutes (times are seconds from the start, under the load of the whole run):

=============  ========  ==============================================================
check          result    note
=============  ========  ==============================================================
lock           pass      2 of 2 items
design         pass      14 of 14 items
size           pass      149,700 logic cells against 150,000 (goal of 75,000 missed)
placement      pass      4 of 4 items
structure      pass      7 of 7 items; three AHB inputs listed as unread
grid           pass      7 of 7 items
bench          pass      18 of 18 items, 184 s
coverage       pass      3 of 3 items
crossings      pass      11 of 11 items
equiv          pass      6 of 6 items
lvs            pass      7 of 7 items, traced to the cells' pins (no LVS deck)
parasitics     pass      3 of 3 items
electrical     pass      19 of 19 items
slack          pass      72 of 72 items, every mode and corner
corners        pass      14 of 14 items
gatesim        pass      22 of 22 items, 6,113 s
drc            pass      3 of 3 items, on 126 of the die's 630 windows (a drawn sample)
sdc            pass      36 of 36 items
exceptions     pass      3 of 3 items
clocks         pass      27 of 27 items
constrained    pass      26 of 26 items
power          pass      7 of 7 items
macros         pass      15 of 15 items
ir             pass      2 of 2 items
routing        pass      6 of 6 items, 8,269 s
mutants        open      25 of 30 (83.3%, bar 85%) and 15 of 20 in control (bar 70%),
                         8,487 s; the all-module item stands in signoff/pending
rebuilt        n/a       no view is listed
frozen         n/a       nothing is frozen
antenna        n/a       the kit has no antenna rules
rtl            stopped   see below
=============  ========  ==============================================================

Lines from the run's output:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 2722 s
   PASS  gatesim      22 of 22 items passed, 6113 s
   PASS  drc          3 of 3 items passed, 6269 s
   PASS  clocks       27 of 27 items passed, 6660 s
   PASS  ir           2 of 2 items passed, 7640 s
   OPEN  mutants      1 of 2 items passed, 8487 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
           equivalent, 1 set aside)

The RTL check's proof left part of the design undecided after 20 minutes, and its
comparison over random cycles then ran inside the command's own process, on one core,
for more than two hours (61 GB of address space, 16 GB resident, 34 GB in swap, not
waiting on the disk). It had not finished when the run was stopped for the landing, so
goals, faults, levels and record were not reported and no verdict was printed, and
runs/signoff.csv was not written. The pending row for the RTL check keeps its 'tool:'
reason.

Whole run on run 011
--------------------

=============  ========  ==============================================================
check          result    note
=============  ========  ==============================================================
lock           pass
design         pass      14 of 14 items
bench          pass      17 of 17 items (the runs of that commit), 2,119 s under load
coverage       pass      3 of 3 items, 3,435 s under load
size           open      152,140 cells against 150,000 (pending row at that commit)
structure      pass      7 of 7 items; three AHB inputs listed as unread
grid           pass      7 of 7 items
placement      pass      4 of 4 items
lvs            pass      7 of 7 items; the kit has no LVS deck, so metal and vias were
                         traced to the cells' pins; the fakerams are black boxes
equiv          pass      6 of 6 items, compared with scan_en at 0
crossings      pass      11 of 11 items
antenna        n/a       the kit has no antenna rules
frozen         n/a       nothing is frozen
rebuilt        n/a       no view is listed
=============  ========  ==============================================================

Mutants, gatesim, rtl, macros, routing, power, ir, drc, the timing groups, goals,
faults, levels and record did not finish. The mutants figures in ``signoff/pending``
come from the separate mutants run on commit d24c3fe (82 minutes).

Groups on run 012
-----------------

Each line below is one check of ``signoff run ... --only`` on run 012 at commit c86fd6e.
The size, electrical and slack checks first failed only because their pending rows
(written for earlier runs) no longer had anything under them, and those rows are gone.

=============  ========  ==============================================================
check          result    note
=============  ========  ==============================================================
slack          pass      every mode and corner; rows below
electrical     pass      19 of 19 items once the port-buffer row was removed
parasitics     pass      3 of 3 items
corners        pass      14 of 14 items; one set of RC rules serves SS and FF
size           pass      149,700 logic cells against 150,000 (goal of 75,000 missed)
structure      pass      7 of 7 items; three AHB inputs listed as unread
placement      pass      4 of 4 items
grid           pass      7 of 7 items
equiv          pass      6 of 6 items, final netlist against the synthesized one
crossings      pass      11 of 11 items
lvs            pass      7 of 7 items, traced to the cells' pins (no LVS deck)
macros         pass      15 of 15 items
routing        pass      6 of 6 items
clocks         pass      27 of 27 items
sdc            pass      36 of 36 items
constrained    pass      26 of 26 items
exceptions     pass      3 of 3 items
drc            pass      3 of 3 items, on 126 of the die's 630 windows (a drawn sample);
                         85,648 markers in 17 rules that stock blocks break too are not
                         judged by the command
power          pass      7 of 7 items; activity from a zero-delay run, macro power as
                         Liberty and the configuration state it
ir             pass      2 of 2 items; 1.32% (9.25 mV) worst static drop, each rail fed
                         at its 14 pin shapes on M9, at the workload's 44.2 mW
rtl            ended     out of memory at 33 GB while reading the design (tool row)
=============  ========  ==============================================================

Worst slack of the sign-off timer (ps):

=======  ==============  ==============  ==============
mode     SS setup/hold   TT setup/hold   FF setup/hold
=======  ==============  ==============  ==============
func_hi  +17.7 / +32.5   +271.5 / +17.4  +329.3 / +7.9
func_lo  +150.9 / +32.5  +271.5 / +17.4  +329.3 / +7.9
shift    +150.9 / +32.5  +271.5 / +17.4  +329.3 / +7.9
=======  ==============  ==============  ==============

Paths that touch the fakeram macros are estimates, because their timing views are
typical only and derated by 10%.

The gate-level simulations, mutants, goals, faults, levels and record were not run on
run 012 in these group runs. The timing group took 100 minutes, most of it in the three SS audit sessions
of the clocks check, and DRC 73 minutes.
