Runs 021 to 023: eleven design faults mended in one layout
==========================================================

Runs 021 to 023 are layouts of the RTL of f4078d8, and run 023 is the layout of record.
They take eleven mends of faults found on allowed input or in the hand-off views after
run 020, each with a test that failed before and passes after (the commit messages give
the failing lines):

==========================================  ===========  =================================
fault                                       commits      test
==========================================  ===========  =================================
no row checkpoint when a wavefront segment  0cc71a1      ``test=wavefront_rows``
ends at CTU 1 of a row
a wavefront row not bounded by the next     5f7d058      ``test=wavefront_rows``
entry point
STATUS.idle high with a map push waiting,   f0c9453      ``test=map_idle``
MAP reads counted as busy
a map clear during a long map update        c1945d8      ``test=map_clear``
the scanner takes a word after              8be9d13      ``test=scanner_disable``
CTRL.enable falls
the parser's kept position in the previous  6353e91      ``test=header_parser``
NAL unit for a cycle                                     (``keep_in_buffer``)
H.264 PPS weighted fields out of order      d2bcc0c      ``test=header_parser``,
                                                         ``make model-rtl``
element 61 for a 17-one exp-Golomb prefix   4398580,     ``test=egk_prefix_end``
near the data end                           15d8f6f
core reset asserted at any point of the     fee2e0e      ``make check-rate-switch``
core period                                              (reset only at a core edge)
stream and AHB resets asserted at any       ae9aee0,     ``make check-xreset``
point of their periods                      1ebfd57      (phase sweep)
hand-off abstract and constraints           5dd58b6,     ``make check-handoff``
                                            4aefb17
==========================================  ===========  =================================

Resets
------

Before, ``u_core_rst_sync`` was a flip-flop with an asynchronous set from ``core_rst_n``,
and its output drove the synchronous reset of every core register. The timer times that
tree from the flop's clock edge, but the set arc lets the reset start at any point of the
period. Run 020's netlist, func_hi at SS, flow timer (the same layout rebuilt here)::

    RESET  cell u_clk_rst.u_core_rst_sync.q$_DFF_PN1_ DFFASRHQNx1_ASAP7_75t_L
    RESET endpoints through the core reset mux: 23928
    Startpoint: u_clk_rst.u_core_rst_sync.q$_DFF_PN1_

In run 021 the synchronizer samples the pin on both edges and has no set. Only the pll_lo
request and enable of the rate mux take the pin, so that a reset also restarts a stopped
clock::

    RESET  cell u_clk_rst.u_core_rst_sync.q$_DFF_P_ DFFHQNx1_ASAP7_75t_L
    RESET endpoints timed from core_rst_n: 6
    RESET endpoints through the core reset mux: 24074
    Startpoint: u_clk_rst.u_core_rst_sync.q$_DFF_P_

The six endpoints are the synchronizer's first stage, the rate mux's enable synchronizers
and the scan bypass of the reset mux. The stream and AHB domains had the same fault in a
milder form: their pins, which their sources assert asynchronously, reached 616 and 310
timing endpoints directly as synchronous resets. Each pin now enters a two-stage
synchronizer of its own clock, ANDed with the pin so that the release stays a timed input
(617 and 311 endpoints, worst slack +1,331 ps and +1,229 ps). The pin holds ``es_tready``
low, and ``ahb_hreadyout`` high and ``ahb_hresp`` low, while it is low. Those pin to port
paths are false paths, since a pin rises only while the registers behind the port hold
the reset response, which ``make check-xreset`` asserts at every release of its sweep. A
simulation without delays cannot show the split itself. The bench checks show that every
internal reset now changes only at an edge of its clock: before the mend the rate-switch
check failed 239 of 240 phases and the reset-crossing check 220 phases.

Hand-off views
--------------

The abstract used to block every layer the block uses over the whole outline, and the
hand-off constraints were copies of the sign-off ones, which source the sign-off
command's helper by its install path and take the port budgets from it. On the old views
of the layout of run 020 ``make check-handoff`` gave::

    FAIL M1 is free over the keep-out, open there (900.000 um2 blocked)
    FAIL check-abstract: 12 items
    FAIL check-handoff-sdc func_hi.sdc: Error: func_hi.sdc, 4 sources constraints/clocks.sdc, which the hand-off does not hold

On run 023::

    abstract open over the keep-out: LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3
    PASS check-abstract
    PASS check-handoff-sdc propus_sed_func_hi_SS.sdc: read alone at SS, clocks core_clk_out es_clk hclk pll_hi pll_lo

Nine constraint files (three modes at SS, TT and FF) now stand alone, with the port
budgets counted from the register arrivals that ``make handoff`` measures on the final
layout (306.1 ps for pll_hi in func_hi and 304.9 ps for pll_lo in func_lo at SS in run
023). The
block routes M4 to M9 over the keep-out and M1 to M3 all around it, so the open area is
enclosed and the monitor's wiring has no way out. The integration notes say so, and a
channel would be a floorplan change, which was not made.

Layout
------

Every stage was rebuilt at six threads. The same flow on the RTL of run 020 gave run
020's figures again on this machine (placement -53.0 ps, clock tree -61.0 ps).

Run 021 is the layout of f4078d8. Its sign-off passed every check that had ended when it
was stopped (slack 72 of 72, lvs, crossings, coverage and the rest), but CI's dry run
found the core reset synchronizer's first stage unconstrained in the flow's check, since
it now takes the pin alone, which had only a max-delay bound::

    FAIL no unconstrained endpoint (1 listed by check_setup, such as {u_clk_rst.u_core_rst_sync.stage1$_DFF_P_/D})

6d0b9ef gives ``core_rst_n`` an input delay of 0 against the core clock (``scan_clk`` in
shift), with the bound still setting its delay, and the check then lists none. Run 022
is the layout of 6d0b9ef. Its whole sign-off without the RTL check failed two items::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n
    fail hold/shift/FF: -0.001215 ns (at least 0), es_tdata[31] to u_ingress.storage[11][31]$_DFFE_PP_/D; 2 of 51281 endpoints miss, by 0.002251 ns in all

Placement had given ``core_rst_n`` its buffer, and the repair right after it took the
buffer out again, once the pin had an input delay and a loose budget. The flow's own
extraction read the shift hold at +2.1 ps where sign-off read -1.2 ps at FF. Run 023
(29cf03e) marks every data input's buffer do-not-touch before the repair and lets the
ECO repair hold to a margin of 5 ps.

==========================  ===========  ===========  ===========  ===========
figure                      run 020      run 021      run 022      run 023
==========================  ===========  ===========  ===========  ===========
cells at synthesis          155,196      155,575      155,928      155,928
operators built as record   651 of 737   598 of 753   597 of 753   597 of 753
placement setup (flow)      -53.0 ps     -83.3 ps     -188.3 ps    -182.3 ps
setup after the tree        -61.0 ps     -86.9 ps     -154.7 ps    -186.8 ps
global route setup (flow)   -34.1 ps     -68.4 ps     -149.4 ps    -177.0 ps
global route overflow       22 edges     158 edges    95 edges     107 edges
setup after the ECO (flow)  +9.9 ps      +10.0 ps     +9.9 ps      +10.0 ps
SLVT cells besides fillers  883          1,203        1,853        2,340
hold after the ECO (flow)   +6.1 ps      +1.5 ps      +2.1 ps      +10.5 ps
cells after layout          177,346      180,475      178,786      179,097
router faults               0            0            0            0
==========================  ===========  ===========  ===========  ===========

The worst paths after placement are the engines' context selection (``u_hevc.s_q`` to
``u_contexts.cur_lps_shift_q``) in all four runs, and run 023 misses the flow's aim of
-62 ps by 120 ps. The mends add little logic on that path, and the slack moves by more
than they explain: run 021 and run 022 differ only in one input delay on
``core_rst_n``, and two syntheses of f4078d8 with the exp-Golomb mends taken out placed
at -203.6 ps (the HEVC mend alone out) and -94.9 ps (both out), with 634 and 657
operators built as recorded. The slack follows how synthesis redraws the engines, as in
runs 014 to 016, and not the mends' own gates. The ECO's threshold swap closes the flow's
setup with 2,340 SLVT cells (1.3%) in run 023. The miss of the placement aim stands in
``signoff/pending``.

Bench
-----

All eleven sign-off runs and the new runs pass, and seeds 1 to 101 of the eleven and of
five new runs (1,616 runs) pass on f4078d8. ``make unit``, ``make model-check`` and
``make model-rtl`` pass. The workload figure stays at 243.

Sign-off
--------

Run 022 went through every sign-off check but the RTL check on a fresh clone of 6d0b9ef,
with ``--record``, which wrote ``runs/signoff.csv``. It took about two and a half hours
beside other jobs::

    SIGNOFF FAIL propus_sed (not signed off): 21 passed; failed: slack, electrical; open: mutants, size, goals; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record; not run: rtl

The two failures are the items above. The open checks are listed in ``signoff/pending``:
155,096 logic cells against the size bar of 75,000, 25 of 30 mutants (14 of 20 in control
logic, the bar) and the workload goal of 243 against 800. Coverage was 97.5% of lines and
96.5% of branches, gate-level simulation 22 of 22, DRC clean on 126 of 630 windows, LVS
traced clean, power 44.8 mW at TT on the workload, and IR drop 1.33% on VDD. The lock
check is N/A in a clone outside the project's folder and passes in it.

On run 023 the checks that a layout change can move ran on a fresh clone of 29cf03e::

    PASS  placement    4 of 4 items passed, 94 s
    PASS  structure    7 of 7 items passed, 114 s
    PASS  equiv        6 of 6 items passed, 233 s
    PASS  parasitics   3 of 3 items passed, 2027 s
    PASS  electrical   19 of 19 items passed, 2027 s
    PASS  slack        72 of 72 items passed, 2035 s
    PASS  corners      14 of 14 items passed, 2036 s

The routing, constrained, exceptions, sdc and clocks checks were started in the same run
and had not finished when the work landed, so they were not run on run 023 as far as this
record goes. All five passed on run 022, and the ECO's detailed route on run 023 reported
no violation.

Setup at SS is +10.1 ps in func_hi and +155.6 ps in func_lo and shift, and hold is +10.4
ps at FF, +19.9 ps at TT and +33.2 ps at SS, in every mode. Bench, coverage, mutants,
gate-level simulation, size, crossings, macros, grid, DRC, LVS, power and IR were not
repeated on run 023. Run 023 has the RTL and the synthesized netlist of run 022, and its
layout differs by the kept input buffers and the hold repair.

The sign-off RTL check was not run on runs 021 to 023. A run of it alone on run 020,
rebuilt on this machine, ended its proof after 30 minutes, and 9 minutes into the
comparison its process held 47.5 GB and swapped, starving every other job, so it was
stopped.

Not run or not done
-------------------

- The weaknesses that the mends left are listed where they apply: a stream or AHB
  source that drops its valid or select asynchronously at its own reset can still reach
  the block's registers in the edges before the synchronized reset (interface
  specification, Stream reset), and the dispatcher's kept position moves back
  by a few words for a cycle when a slice's data start lies behind the parser's
  position, within the buffer (seen in ``long_units_hevc``, 9 words, with the records
  right).
- No committed check sees the parser's kept position move back after a unit of 8 to
  16 KB, because ``keep_in_buffer`` fires only at 1,024 words.
- CI's dry run on a fresh clone with an empty HOME ran at 6d0b9ef, before the flow change
  of 29cf03e, whose placement CI repeats: 21 steps passed and mutants was the listed
  miss, in 56 minutes beside a sign-off run.
