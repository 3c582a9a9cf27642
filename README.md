# Propus-SED

Propus-SED is the bitstream syntax-error detector and resynchronizer of a broadcast
monitoring decoder. It takes H.264 or HEVC elementary streams on a 32-bit AXI4-Stream
port, parses every slice with four CABAC engines as a decoder would, and sends 64-bit
damage records to the concealment block, which name the macroblocks or CTUs that a
syntax error, a lost slice or an unsupported feature has damaged. It is one flat ASAP7
block at 810 MHz with nine SRAM macros, five clocks and three modes (func_hi, func_lo
and shift).

![layout](doc/layout.png)

**The block is not signed off.** The status below names what is open.

## Targets

The RTL was frozen at commit c86fd6e. Its changes since then are named with their failing
tests in runs/runs.rst: the wavefront entry fixes (b26a31b), the dispatcher fix for a
hang (900f745), eleven mends of design faults (f4078d8), and the reads of a wavefront row
before its entry point arrives (3f16010, 1658324 and 5a6f2ec). Run 025 (runs/runs.rst,
runs/025-late-entry-request.rst) is the layout of 5a6f2ec, and every sign-off check but
the RTL check ran on it. Each figure names its run. No ECO script or patch of an earlier
layout is left in the tree: the flow's own ECO stage (flow/eco.tcl) is part of every run.

| target | limit | measured | source |
|---|---|---|---|
| cells | about 50,000 | 155,109 at synthesis (154,439 logic), 180,878 after layout, 24,631 um2 of cells | run 025 |
| workload throughput | 800 regular bins per engine per 1,000 cycles | 243 | `make bench`, test=workload |
| record latency | 7 core cycles | 7 | `make check-latency` |
| shortest core clock pulse in a rate switch | 617 ps | 617.25 ps | `make check-rate-switch` |
| placed setup slack, func_hi at SS | -62 ps (5% of the period) | -113.2 ps, missed (in `signoff/pending`) | run 025 |
| setup slack at SS, sign-off | 0 ps | func_hi +17.4 ps, func_lo +155.1 ps, shift +155.1 ps | run 025, sign-off slack check |
| hold slack, sign-off | 0 ps | func_hi and func_lo +10.5 ps at FF, +20.5 ps at TT, +34.3 ps at SS; shift +8.1, +20.5 and +34.3 ps | run 025, sign-off slack check |
| core skew, func_hi and func_lo | 80 ps | 47.5 ps | run 025, `make check-clocks` |
| insertion delay from the PLL pins | 420 ps | 370.9 ps (func_hi), 371.0 ps (func_lo) | run 025, `make check-clocks` |
| SLVT share | 35% of cells | 0.8% (1,498 of 180,878 cells) | run 025, `make check-slvt` |
| scan chains | 16 chains, none across a domain | 16 shift; 25,095 flip-flops on chains, 48 off (synchronizers) | run 025, `make check-scan` |
| coverage | 90% of lines and branches | 97.6% of lines, 96.7% of branches | run 025, sign-off coverage check (also in CI) |
| mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 70% (14 of 20) | run 025, sign-off mutants check (also in CI) |
| equivalence of the placed netlist with the RTL | proved | proved | `make flow-equiv` (in CI) |
| equivalence of the final netlist with the RTL | proved | proved, all 25,156 registers paired | run 025, `make final-equiv` |
| DRC, LVS, power | clean | DRC clean on 126 of 630 windows, LVS traced clean, power check passes (44.7 mW at TT) | run 025, sign-off |
| gate-level simulation | every run passes | 22 of 22 (synthesized and final netlists, four starts each) | run 025, sign-off |
| static IR drop | 3% per rail | 1.32% (9.3 mV) on VDD, 1.18% on VSS, supplies fed at their M9 pins | run 025, sign-off ir check |
| sign-off size bar | 75,000 logic cells (1.5 times the planned 50,000) | 154,439, missed (in `signoff/pending`) | run 025, sign-off size check |
| hand-off views | abstract open over the keep-out and a channel from it to the edge, constraints that stand alone | keep-out and channel to the north edge open on M1 to M3, nine constraint files read alone | run 025, `make check-handoff` |

## Status

- A wavefront row's data ends at the next row's entry point. Until that entry arrives,
  the row reads only while the parser holds the entry waiting for the scanner, and then
  eight buffer words behind the scanner; otherwise it reads nothing (doc/specification.rst,
  Slices, rows and lines). An assertion in the fetch fails if a row reads the word that
  holds its end before the end arrives. `test=wavefront_rows` shows it at full rate on
  rows launched before their entry is requested, with damaged and with right entry points
  (wpp_entry_late_request, wpp_entry_late_filler), and on rows that decode close behind
  a slowly sent stream (wpp_entry_crossed). The same run shows a segment that ends at a
  row's second CTU storing the row checkpoint, and rows ending at the next entry point
  or the NAL end.
- STATUS.idle waits for a map push, MAP reads do not count as busy, a map clear restarts
  an update that it cuts, and the scanner takes no word once CTRL.enable has fallen
  (`make bench-idle`). The header parser keeps the new NAL unit's start and reads the
  H.264 PPS weighted fields in stream order (`test=header_parser`), and a 17-one
  exp-Golomb prefix gives element 60 near the data end (`test=egk_prefix_end`). The core,
  stream and AHB resets reach their registers only at a clock edge
  (`make check-rate-switch`, `make check-xreset`), and a new slice launched after a job
  that ended needing the line is not held as a row below (`make bench-hang-seeds`).
- The hand-off abstract leaves the keep-out open on M1 to M3, the layers the block
  leaves free there, and with it a channel 5.076 um wide that runs from the keep-out to
  the north edge, so the chip can reach the monitor on those layers
  (doc/integration.rst). The hand-off constraints stand alone, one file a mode and
  corner with the register arrivals of the layout written in as numbers.
- The weaknesses that the mends leave, and what their tests do not reach, are listed at
  the end of runs/021-design-faults.rst, runs/024-entry-hold-monitor-channel.rst and
  runs/025-late-entry-request.rst.
- All eleven sign-off testbench runs pass with the RTL's assertions compiled in, and so
  do the further runs that CI runs. On f4078d8 the eleven and five of the new runs pass
  with seeds 1 to 101 (tb/README.rst). On 5a6f2ec `test=wavefront_rows` passes with
  seeds 1 to 101, and clean, errors, review, backpressure, rate and workload with seeds 2
  to 31. The engines decode about half a regular bin a cycle and slices longer than a
  picture row wait for the single H.264 line (review finding S7), so the workload figure
  is 243 against 800.
- The block is three times its planned size and misses the size bar: synthesis gives
  154,439 logic cells against 75,000, 1.5 times the planned 50,000. Each engine carries
  both standards' sequencers, and the dispatcher, the header parser, the tracker and the
  init table are far over their estimates. Synthesis builds for area and follows an
  operator record of the frozen RTL, so that an RTL change does not draw every cell
  anew; 592 of 754 operators followed it in run 025.
- Run 025 places with -113.2 ps against the flow's aim of -62 ps, on the engines'
  context selection as in every run. Runs 021 to 024 of nearly the same RTL placed at
  -83.3, -188.3, -182.3 and -124.3 ps, so the slack follows how synthesis redraws the
  engines more than the RTL changes' own gates. The ECO swaps the failing paths' cells
  to SLVT of the same footprint (1,498 cells) and reaches +9.9 ps in the flow's timer,
  with hold repaired to a margin of 5 ps.
- `signoff run` on a fresh clone of 5a6f2ec (run 025), after `make final` and the own
  checks, ran every sign-off check but the RTL check with `--record`, which wrote
  `runs/signoff.csv`. It ended SIGNOFF PARTIAL with 23 checks passed, and mutants, size
  and goals open, each listed in `signoff/pending`. Hold in shift at FF passes by 8.1 ps
  on `ahb_haddr[9]`, the thinnest margin of the run. All own checks passed on run 025.
- The RTL check has never finished, and no whole run has printed a verdict. It reads the
  RTL into about 4.4 million generic gates (counted on the frozen RTL), three quarters
  of them the HEVC sequencers' next-state muxes. Its proof leaves a few hundred of about
  25,000 points undecided (373 on run 017), and its comparison over random cycles then
  runs for hours in the command's own process, its memory cycling between 13 and 47 GB.
  Four runs alone on run 017 were stopped 1 hour 30 minutes to 2 hours 23 minutes into
  the comparison. A run alone on run 020, rebuilt on a new machine, ended its proof
  after 30 minutes, and 9 minutes into the comparison its process held 47.5 GB and
  swapped, starving every other job, so it was stopped. A run alone on run 023, later
  the same day with 32 GB of swap, reached 46 GB in the comparison with the machine's
  memory exhausted and was stopped. A run alone on run 025 with 64 GB of swap ended its
  proof after 31 minutes, and its comparison ran for 1 hour 53 minutes, holding 14 to 38
  GB with up to 31 GB more in swap, without a verdict, and was stopped for the landing.
  It was not run on runs 021 to 024. Its row in
  `signoff/pending` starts with 'tool:', and the equivalence proofs below stand in for
  it (runs/018-signoff-record.rst, runs/019-provable-synthesis.rst).
- The placed netlist is proved equal to the RTL in CI, register by register, and the
  sign-off equiv check proves run 025's final netlist equal to its synthesized one.
  `make final-equiv`, one of the own checks of `make signoff`, runs the same proof on
  the final netlist after the ECO, in about a minute, and then on a copy with one gate
  changed, which it must find. Its reference is the RTL as synthesis reads it, so unlike
  the sign-off RTL check it does not read the RTL with a second front end.
- Coverage and mutants are part of the landing's checks. CI starts the mutants check
  first, in the background, beside the other steps. A dry run on a fresh clone of
  ff8001b with an empty HOME passed 21 steps with the mutants step the listed miss, in
  40 minutes beside a sign-off run on the same machine, against the aim of 20. The
  mutants step alone took 40 minutes, and the other steps, one after another, 37. The
  mutants check caught 25 of 30 (83.3%, against 85%) and 14 of 20 in control logic (70%,
  the bar), as in the whole runs. The survivors change only timing or cannot be reached
  at the ports (tb/README.rst lists them). The CI step counts the open check as the
  listed miss `ci_mutants`.
- A wavefront row that cannot use its entry point (past the 33rd removed byte, past the
  header parser's give-up distance, or in a slice whose removed-byte log is full when
  its header has been read) starts where the row above ended, once that row has ended.
  `test=serial_rows`, `test=log_full_header` and `test=entry_far` (a 136 KB slice) show
  it. Every NAL unit restarts its removed-byte log when it begins, which
  `test=log_index_wrap` shows.
- No stream reaches the entry unit's comparison against the overflow offset beyond 128
  KiB, since the parser gives up on entry points about 13 KB into a NAL.
- `make model-rtl` runs the start-code scanner and the header parser, each in a
  testbench of its own, on every test case and on 200 streams with corrupted headers. It
  compares their NAL units, removed bytes, header error records and slices (sequence,
  picture, NAL index, first address and data start) with the reference model, and each
  wavefront entry point, with its serial flag, with the rules of the specification, in
  about a minute. A harness that sent the parser no removed bytes failed it on six
  cases. Its other descriptor fields are not compared there. No model case shows an
  entry made serial by the 33rd-removed-byte rule alone: in the parser's harness the
  removed bytes arrive ahead of the header, so the three cases meant for it
  (`r9_ep_overflow`, `ep_log_full_serial_row`, `ep_log_full_last_entry`) take the path
  of a log that is full when the header has been read, which the specification allows.
  The parser's unit bench has one slice that shows the rule (`make unit`), and the
  sign-off coverage run left the entry unit's serial-start branch unreached.
- `make unit` runs each unit's own testbench (front end, header parser, back end and
  engine) and the runs that each must fail, in about two minutes at -j4; CI runs it. The
  parser's unit bench compares data starts and entry points corrected for removed bytes,
  on hand-built headers (tests/unit/README.rst).
- `make test` (what CI runs) treats a failing step as a listed miss only when its key
  stands in `signoff/pending`, as sign-off does with its own rows.

## Using it

    make test        the landing's checks, as CI runs them
    make cases       regenerate tests/cases from the reference model
    make model-rtl   the scanner and header parser RTL against the model (in CI)
    make bench       every testbench run on the RTL
    make unit        every unit testbench, with its runs that must fail (in CI)
    make bench-hang-seeds  the eight seeds that hung before the dispatcher fix (in CI)
    make bench-egk-prefix-end  exp-Golomb prefixes that fail at the NAL end (in CI)
    make bench-idle  map reads and clears at idle, a clear in a long map update, and a
                     stream offered after CTRL.enable falls (in CI)
    make bench TEST=wavefront_rows  segment ends at a row's second CTU and rows bounded
                     by the next entry point, launched before that entry is requested
                     and sent slowly (in CI)
    make bench TEST=header_parser  NAL units longer than the buffer, and the H.264 PPS
                     weighted fields (in CI)
    make ci-flow     synthesis through placement, equivalence and early sign-off
    make final-equiv the final netlist proved equal to the RTL
    make final       every stage to the routed database and GDS
    make handoff     GDS, LEF, Liberty, netlist, SPEF and constraints for integration
    make check-handoff  the abstract's keep-out and monitor channel, and each hand-off constraint file read alone
    make signoff     make final, the whole sign-off and the project's own checks, the
                     hand-off views and their check among them
                     (SIGNOFF_FLAGS=--record renews runs/signoff.csv)
    make synth-choices  regenerate tools/synth_choices.txt from the frozen RTL

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS signs the
block off. Items it reports and that are not yet met stand in `signoff/pending`.

Required tools: `signoff`, the synthesis, place-and-route, simulation and equivalence
tools listed with their versions in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD (pictures), OpenSTA (the hand-off constraints check), KLayout with its Python
module (GDS merge), Python 3.11 and GNU make. The ASAP7 kit is taken from the installed
flow's platform folder.

## Documents

- [doc/specification.rst](doc/specification.rst): the specification, with floorplan,
  clocking and budgets
- [doc/interface.rst](doc/interface.rst): ports, registers, records and every conflict
  outcome
- [doc/syntax.rst](doc/syntax.rst): the syntax the engines and the parser decode
- [doc/integration.rst](doc/integration.rst): notes for chip integration
- [doc/design_review.rst](doc/design_review.rst): the review table
- [doc/floorplan.rst](doc/floorplan.rst): floorplan and power grid derivation
- [runs/runs.rst](runs/runs.rst): the table of runs and their records
