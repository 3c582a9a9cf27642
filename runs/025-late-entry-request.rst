Run 025: a wavefront row launched before its entry point is requested
=====================================================================

Run 025 is the layout of 5a6f2ec and the layout of record. It takes one RTL change after
run 024, shown failing before and passing after, and went through the whole sign-off but
the RTL check.

Cause
-----

A wavefront row's data end is the next row's entry point. In run 024 the fetch of a row
whose end was pending read up to four buffer words behind the scanner. That bound holds
only while the parser waits for the scanner to pass the entry. The parser requests a
slice's first entry only once the dispatcher has taken the slice and it has counted the
header's removed bytes, one a cycle, while the dispatcher launches row 0 as soon as it
takes the slice. With the scanner already past the entry point at the launch, the row read
the word that holds its end before the end arrived.

Two new cases, sent at full rate in ``test=wavefront_rows``, show it.
``wpp_entry_late_request`` has slice headers with 27 to 31 removed bytes and a first
entry point 1 to 6 bytes into row 0. ``wpp_entry_late_filler`` has right entry points,
rows of a few bytes and filler data behind each slice. On the RTL of run 024 each stops
at the fetch's assertion, the first in its first picture::

    %Error: sed_engine_fetch.sv:199: Assertion failed in propus_sed_tb.dut.u_engine[0].u_fetch: a wavefront row read past its data end before the end arrived

Fix
---

The first change (1658324) held every read of such a row until its end arrived. It
passed the new cases but stopped the workload, whose row 0 then waited for the scanner to
pass its entry point with the buffer full of the slices ahead::

    BENCH ERROR workload: workload: 16326 of 16835 words accepted after 500000 ns

In 5a6f2ec the entry unit flags the cycles in which it holds a requested entry until the
scanner passes it, so that the entry lies at most a word behind the write position. With
no entry queued, the dispatcher passes the flag to the engine of the last row launched,
whose fetch registers it and reads up to eight words behind the scanner. In every other
state a row whose end is pending reads nothing. The margin covers the release and the
register stages between the parser and the fetch when the scanner writes a word a cycle.
With the margin at 0 the slow case ``wpp_entry_crossed`` stops at the same assertion, so
that case reads near the scanner.

``test=wavefront_rows`` passes at seeds 1 to 101, seeds 2 to 31 of clean, errors, review,
backpressure, rate and workload pass (180 runs), and the eleven sign-off runs, the further
CI runs, the hang seeds, ``make unit``, ``make model-check``, ``make model-rtl`` and the
latency, rate-switch and reset checks pass. The workload figure stays at 243.

The reference model stopped on a row shorter than the 9 bits that start its engine, and
now records the stop at that row's end. The syntax specification now says that a bit read
at or beyond the data end counts for id 61 as soon as it is read, also by the
renormalization after a terminate bin, which is what the design does.

Layout
------

Every stage was rebuilt at six threads on a fresh clone. The own checks were first
started beside the sign-off with a thread count of four, which made the flow redo its
stages from the floorplan while the sign-off read them. Both were stopped, ``make final``
rebuilt the same layout at six threads, and both were started again on it.

==========================  ===========  ===========
figure                      run 024      run 025
==========================  ===========  ===========
cells at synthesis          155,210      155,118
operators built as record   584 of 757   592 of 754
placement setup (flow)      -124.3 ps    -113.2 ps
setup after the tree        -127.3 ps    -98.0 ps
global route setup (flow)   -116.7 ps    -79.7 ps
global route overflow       104 edges    135 edges
setup after the ECO (flow)  +10.0 ps     +9.9 ps
SLVT cells besides fillers  1,889        1,498
hold after the ECO (flow)   +11.0 ps     +9.6 ps
cells after layout          179,396      180,878
router faults               0            0
==========================  ===========  ===========

The worst paths after placement are still the engines' context selection, and the flow's
aim of -62 ps is missed by 51 ps.

The own checks on run 025: record latency 7 cycles, skew 47.5 ps in both modes, insertion
370.9 ps (func_hi) and 371.0 ps (func_lo), shortest rate-switch pulse 617.25 ps, SLVT
0.8% (1,498 of 180,878 cells), 16 chains with 25,095 flops and 48 synchronizers off them,
no unknown control output after reset, the final netlist proved equal to the RTL with
25,156 registers paired, and the hand-off abstract and nine constraint files pass.

Sign-off
--------

A fresh clone of 5a6f2ec ran ``make final`` and the own checks, then every sign-off check
but the RTL check with ``--record``, which wrote ``runs/signoff.csv``. It took 2 hours 2
minutes, beside the own checks and, for its first half hour, CI's dry run::

    PASS  lvs          7 of 7 items passed, 1496 s
    PASS  slack        72 of 72 items passed, 3688 s
    PASS  gatesim      22 of 22 items passed, 3868 s
    PASS  drc          3 of 3 items passed, 3869 s
    OPEN  mutants      1 of 2 items passed, 5267 s
    PASS  ir           2 of 2 items passed, 7227 s
    SIGNOFF PARTIAL propus_sed (not signed off): 23 passed; open: mutants, size, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record; not run: rtl

Every check that failed is listed in ``signoff/pending``: 154,439 logic cells against the
size bar of 75,000, 25 of 30 mutants (83.3% against 85%, with 14 of 20 in control logic,
the bar) with the same five survivors as before, and the workload goal of 243 against
800. The lock check is N/A in a clone outside the project's folder.

=====================  ======================================  =========================
figure                 run 025                                 run 024
=====================  ======================================  =========================
setup at SS            func_hi +17.4 ps, func_lo +155.1 ps,    func_hi +11.8 ps,
                       shift +155.1 ps                         func_lo +166.8 ps,
                                                               shift +114.6 ps
hold at FF             +10.5 ps (func), +8.1 ps (shift)        +9.2 ps, +0.9 ps
hold at TT             +20.5 ps (func), +20.5 ps (shift)       +19.6 ps, +9.1 ps
hold at SS             +34.3 ps (func), +34.3 ps (shift)       +34.8 ps, +23.1 ps
coverage               97.6% lines, 96.7% branches             97.6%, 96.7%
gate-level simulation  22 of 22                                22 of 22
DRC                    clean on 126 of 630 windows             clean on 126 of 630
LVS                    traced, 0 opens and 0 shorts            traced clean
power at TT            44.73 mW on the workload                44.82 mW
IR drop                1.32% (9.25 mV) VDD, 1.18% VSS          1.32%, 1.18%
=====================  ======================================  =========================

The worst setup path at SS runs into an engine's context window, and the worst hold in
shift at FF is from ``ahb_haddr[9]`` into the AHB address register.

The RTL check was left out of that run, since its comparison grows past the machine's 47
GB of memory (``signoff/pending``). It was started alone on run 025 after the run above,
with 64 GB of swap. Its proof ended after 31 minutes. Its comparison over random cycles
then ran for 1 hour 53 minutes in the command's own process, which held between 14 and
38 GB of memory with up to 31 GB more in swap, printed no verdict, and was stopped to
land this run.

Not run or not done
-------------------

- The RTL check (above). Its row in ``signoff/pending`` starts with 'tool:'.
- No case shows a row below row 0 launched before the entry that ends it is requested.
  Every overrun seen on the RTL of run 024 was in row 0. With row 0 held in a copy of
  that RTL, 30 streams of four-row pictures, one to three CTUs wide, behind filler data
  at full rate gave no overrun, so the rule for later rows is shown only by the fetch's
  assertion on the streams that the bench sends.
- No test sends a run of zero bytes after a NAL unit, which the scanner packs a word a
  cycle, while a row reads near the scanner, so the eight-word margin is not shown at
  that rate. The slow case shows that a margin of 0 is too small.
- A row launched with the scanner already past its entry point decodes nothing until
  the entry arrives. No test measures that delay.
