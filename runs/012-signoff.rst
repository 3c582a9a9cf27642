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

``make signoff SIGNOFF_FLAGS="--record -j 8"`` ran on a fresh clone of commit 56a6c25
(the frozen RTL with the later tests; sign-off command 1.6d), from an empty build
folder. It rebuilt every stage in 11 minutes at the pinned six threads, and the final
DEF, netlist, SPEF and synthesized netlist are byte-identical to run 012's. The own
checks gave run 012's figures: latency 7 cycles, skew 48.0 ps, insertion 387.4 ps
(func_hi) and 385.8 ps (func_lo), SLVT 0.4%, 16 chains shifting (24,761 flip-flops on
chains, 44 off), no unknown control output after reset, and 617.25 ps in the rate
switch.

The machine had 80 GB of swap space besides its 47 GB, the kernel swapped early
(swappiness 200), and the command's child processes were put first in the
out-of-memory handler's choice. Every check but the RTL check had finished after 2
hours 31 minutes (times are seconds from the start, under the load of the whole run):

=============  ========  ==============================================================
check          result    note
=============  ========  ==============================================================
lock           pass      2 of 2 items
design         pass      14 of 14 items
size           pass      149,700 logic cells against 150,000 (goal of 75,000 missed)
placement      pass      4 of 4 items
structure      pass      7 of 7 items; three AHB inputs listed as unread
grid           pass      7 of 7 items
bench          pass      18 of 18 items, 151 s
coverage       pass      3 of 3 items
equiv          pass      6 of 6 items
lvs            pass      7 of 7 items, traced to the cells' pins (no LVS deck)
crossings      pass      11 of 11 items
parasitics     pass      3 of 3 items
electrical     pass      19 of 19 items
slack          pass      72 of 72 items, every mode and corner
corners        pass      14 of 14 items
power          pass      7 of 7 items
gatesim        pass      22 of 22 items, 5,212 s
drc            pass      3 of 3 items, on 126 of the die's 630 windows (a drawn sample)
macros         pass      15 of 15 items
mutants        open      25 of 30 (83.3%, bar 85%) and 15 of 20 in control (bar 70%),
                         7,295 s; the all-module item stands in signoff/pending
sdc            pass      36 of 36 items
exceptions     pass      3 of 3 items
clocks         pass      27 of 27 items
constrained    pass      26 of 26 items
ir             pass      2 of 2 items
routing        pass      6 of 6 items, 9,082 s
rebuilt        n/a       no view is listed
frozen         n/a       nothing is frozen
antenna        n/a       the kit has no antenna rules
rtl            stopped   see below
=============  ========  ==============================================================

Lines from the run's output:

.. code-block:: text

   PASS  slack        72 of 72 items passed, 3616 s
   PASS  gatesim      22 of 22 items passed, 5212 s
   PASS  drc          3 of 3 items passed, 5422 s
           note: the deck ran on 126 of the die's 630 windows; --seed draws others
   OPEN  mutants      1 of 2 items passed, 7295 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
           equivalent, 1 set aside)
   PASS  clocks       27 of 27 items passed, 8310 s
   PASS  ir           2 of 2 items passed, 8356 s
   PASS  routing      6 of 6 items passed, 9082 s

The RTL check's proof started about an hour into the run and ended 8 minutes later
with part of the design undecided. Its comparison over random cycles then ran in the
command's own process, from 71 minutes into the run on. Its memory rose
from about 14 GB to 35 to 46 GB and fell back in a cycle of about 8 minutes, and at its
peak 94 GB resident and in swap together. After 3 hours 54 minutes it had not
finished, and the run was stopped for the landing, so goals, faults, levels and record
were not reported, no verdict was printed, and runs/signoff.csv was not written. The
whole run at 72b7273 before it had ended the same way after more than two hours of the
comparison, and one at 9b87acd without swap space was ended by the out-of-memory
handler at 41.5 GB.

We ran the check again, alone, on run 012 and the frozen RTL with sign-off 1.6d (the
current version). Without the other checks beside it, the read and the proof's model
took 21 minutes and the proof 5. The proof's leftover AIG (abc.rest.aig in the check's
folder) keeps 357 of the 24,806 compared points, in a group of about 45 in each engine
and one of about 170 elsewhere, as in the whole run. The comparison over random cycles,
64 runs of 20,000 cycles by the command's help, then cycled between 14 and 45 GB every
8 minutes as before, and we stopped it after 32 minutes to make room for layout runs.

Of the 4.4 million generic gates that the check reads, 3.0 million are the four
engines' HEVC sequencers (753,446 each, 490,232 of them muxes). Their next-state
functions return the whole sequencer state, about 970 bits, from every branch, and the
unoptimized read keeps a mux for each bit at each branch. Synthesis removes these, which
is why the netlists are small. A rewrite that assigns only the fields each branch
changes would shrink what the check compares; it is an RTL change after the freeze and
was not made.

Function checks at 0c1275a
--------------------------

Later commits added testbench runs outside ``design.json`` and changed the testbench
file that holds them, so we ran the function checks again on run 012 at 0c1275a
(``signoff run ... --only lock,design,bench,coverage,mutants,gatesim``, eight jobs,
sign-off 1.6d). Each gave the whole run's result:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 62 s
   PASS  bench        18 of 18 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 142 s
   PASS  gatesim      22 of 22 items passed, 3535 s
   OPEN  mutants      1 of 2 items passed, 5037 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (1 others proved
           equivalent, 1 set aside)

The survivors are the same five mutants, and the same five in control logic (15 of 20
caught).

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
