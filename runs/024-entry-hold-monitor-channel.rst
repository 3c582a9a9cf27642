Run 024: a row's read margin before its entry point, and the monitor channel
============================================================================

Run 024 is the layout of b01e6a6 and the layout of record. It takes two changes after
run 023, each shown failing before and passing after, and went through the whole sign-off
but the RTL check.

Late entry point
----------------

A wavefront row's data end is the next row's entry point. The parser releases a corrected
entry only once the scanner's write position is two buffer words past it, and the
dispatcher then sends it to the row's engine. The engine's fetch read as far as the
scanner had written, so with a stream slower than the engines, row 0 decoded close behind
the scanner and read past its entry point before the end arrived. The overrun was then
found at the CTU it had reached, or as id 49 at the row end, and the CTUs between,
decoded from row 1's bytes, were never marked.

The new case ``wpp_entry_crossed`` has six pictures of two rows, 10 to 12 CTUs wide,
whose first entry point lies 10 to 40 bytes short of row 0's end, and
``test=wavefront_rows`` now ends by sending it at about one word every 50 ``es_clk``
edges. On the RTL of run 023::

    BENCH ERROR wavefront_rows: unexpected record 2103000a000a3d03 (cause 2, source 0, first 10, last 10, seq 3)
    BENCH ERROR wavefront_rows: unexpected record 2105000b000b3105 (cause 2, source 0, first 11, last 11, seq 5)
    BENCH ERROR wavefront_rows: wpp_entry_crossed: record 2103000900093d03 missing (1 times)
    BENCH ERROR wavefront_rows: wpp_entry_crossed: record 2105000a000a3d05 missing (1 times)

Picture 3 reported id 61 at CTU 10 where CTU 9 was due, and picture 5 id 49 at CTU 11
where id 61 at CTU 10 was due, with the gap records one CTU late. In 3f16010 the fetch of
a row whose end is pending stays four buffer words behind the scanner. Within a NAL
unit's bytes the scanner writes at most one buffer word in four core cycles, since each
stream word brings four bytes, so the released entry reaches the engine well before the
row can read the word that holds it. An assertion in the fetch fails when a pending end
arrives after that word was read. With the margin set to 0 it fails on the
new case::

    %Error: sed_engine_fetch.sv:199: Assertion failed in propus_sed_tb.dut.u_engine[0].u_fetch: a wavefront row read past its data end before the end arrived

With the margin, ``test=wavefront_rows`` passes at seeds 1 to 41, and seeds 2 to 31 of
clean, errors, review, backpressure, rate and workload pass (180 runs). The eleven
sign-off runs, the further CI runs, the hang seeds, ``make unit``, ``make model-check``
and ``make model-rtl`` pass, and the workload figure stays at 243.

Monitor channel
---------------

In run 023 the block's cells and wiring surrounded the keep-out on M1 to M3, and its
buses and power grid crossed it on M4 to M9, so a monitor placed there could reach
neither a supply nor a signal. Run 024 has a channel 5.076 um wide (141 M3 pitches) from
the middle of the keep-out's north edge to the die's north edge, x 100.170 to 105.246
um and y 119.910 to 209.520 um, with a hard placement blockage and routing blockages on
M1 to M3, and no rows, so the M1 and M2 rails stop at its edges. The five clock and test
pins above the keep-out moved west of it, and the 12.5 um strip between the channel and
the init table's halo is blocked, since it is too narrow for a row. The abstract leaves
the keep-out and the channel open for placement and on M1 to M3.

The new abstract check on run 023's abstract, which had a hole over the keep-out alone::

    FAIL M1 is open over the keep-out and over the channel to the north edge (454.977 um2 blocked over the channel)

On run 024::

    PASS M1 is open over the keep-out and over the channel to the north edge
    PASS check-abstract

The floorplan check (CI) holds the channel's blockages, width and reach, and no cell, row,
low supply wire or via, or pin in it. A placed DEF edited to narrow and shorten the
channel and put a cell, a row, an M2 rail and via and ``pll_lo`` into it failed nine of
its lines (commit 6b3236a gives them).

On the same layout the scan check first failed chain 7: a flop's output also drives
logic, and the repair buffered it into a tree, so the next scan input sat 11 repeaters
deep, past the walk's limit of 8. The walk to the next scan input now follows up to 32
repeaters (4caebd6), and a chain with one scan input tied low still fails.

Layout
------

Every stage was rebuilt at six threads on a fresh clone.

==========================  ===========  ===========
figure                      run 023      run 024
==========================  ===========  ===========
cells at synthesis          155,928      155,210
operators built as record   597 of 753   584 of 757
placement setup (flow)      -182.3 ps    -124.3 ps
setup after the tree        -186.8 ps    -127.3 ps
global route setup (flow)   -177.0 ps    -116.7 ps
global route overflow       107 edges    104 edges
setup after the ECO (flow)  +10.0 ps     +10.0 ps
SLVT cells besides fillers  2,340        1,889
hold after the ECO (flow)   +10.5 ps     +11.0 ps
cells after layout          179,097      179,396
cell area                   24,650 um2   24,720 um2
router faults               0            0
==========================  ===========  ===========

The worst paths after placement are still the engines' context selection, and the flow's
aim of -62 ps is missed by 62 ps. A trial of the channel on run 023's netlist placed at
-143.5 ps, so the 58 ps gained over run 023 comes with the new synthesis, not the channel.
Its global route overflowed 179 edges, 130 of them in run 023's crowded area below the
checkpoint store and none within 20 um of the channel. Run 024 overflowed 104.

The own checks on run 024: record latency 7 cycles, skew 46.0 ps in both modes,
insertion 366.4 ps (func_hi) and 364.1 ps (func_lo), shortest rate-switch pulse 617.25
ps, SLVT 1.1% (1,889 of 179,396 cells), 16 chains with 25,090 flops and 48 synchronizers
off them, no unknown control output after reset, the final netlist proved equal to the
RTL with 25,151 registers paired, and the hand-off abstract and nine constraint files
pass. The concealment block's balance target is 300.2 ps for pll_hi in func_hi and
298.4 ps for pll_lo in func_lo at SS.

Sign-off
--------

A fresh clone of b01e6a6 ran ``make final`` and the own checks, then every sign-off check
but the RTL check with ``--record``, which wrote ``runs/signoff.csv``. It took 1 hour 47
minutes beside CI's dry run::

    PASS  lvs          7 of 7 items passed, 1000 s
    PASS  slack        72 of 72 items passed, 4298 s
    PASS  drc          3 of 3 items passed, 4464 s
    PASS  gatesim      22 of 22 items passed, 4791 s
    OPEN  mutants      1 of 2 items passed, 5698 s
    SIGNOFF PARTIAL propus_sed (not signed off): 23 passed; open: mutants, size, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record; not run: rtl

Every check that failed is listed in ``signoff/pending``: 154,397 logic cells against the
size bar of 75,000, 25 of 30 mutants (83.3% against 85%, with 14 of 20 in control logic,
the bar) and the workload goal of 243 against 800. The lock check is N/A in a clone
outside the project's folder.

=====================  ======================================  =========================
figure                 run 024                                 run 022
=====================  ======================================  =========================
setup at SS            func_hi +11.8 ps, func_lo +166.8 ps,    func_hi +15.3 ps
                       shift +114.6 ps
hold at FF             +9.2 ps (func), +0.9 ps (shift)         -1.2 ps (shift)
hold at TT             +19.6 ps (func), +9.1 ps (shift)
hold at SS             +34.8 ps (func), +23.1 ps (shift)
coverage               97.6% lines, 96.7% branches             97.5%, 96.5%
gate-level simulation  22 of 22                                22 of 22
DRC                    clean on 126 of 630 windows             clean on 126 of 630
LVS                    traced, 0 opens and 0 shorts            traced clean
power at TT            44.82 mW on the workload                44.78 mW
IR drop                1.32% (9.23 mV) VDD, 1.18% VSS          1.33%, 1.19%
=====================  ======================================  =========================

Hold in shift at FF passes by 0.9 ps, from ``es_tdata[1]`` into the ingress FIFO, where the
flow's timer reads the ECO's 5 ps margin. The flow's extraction and sign-off's differ by
a few ps on these input paths, as in run 022.

The RTL check was not run on run 024. A whole run with it, started first, had 34 GB of the
machine's 47 GB in use eight minutes in, and was stopped so that the RTL check's growth
would not starve the other checks. A run of the RTL check alone on run 023, whose RTL differs
only by the fetch margin, ended its proof after about half an hour, and in the comparison
that followed its process grew from 28 to 46 GB within a minute, with the machine's
memory exhausted, and was stopped. An earlier try the same day failed when the disk
filled and the check read back a truncated file of its own.

Not run or not done
-------------------

- The RTL check (above). Its row in ``signoff/pending`` starts with 'tool:'.
- Runs of zero bytes after a NAL unit are packed a buffer word a cycle, faster than the
  four cycles a word that the fetch margin relies on. No test puts a wavefront entry point
  in the last words of a NAL unit followed by such a run, so the margin is not shown there.
- The abstract is held to the channel by ``make check-handoff``, but no chip has placed a
  monitor in the keep-out and wired it through the channel.
