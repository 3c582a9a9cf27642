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

The RTL was frozen at commit c86fd6e. Its two changes since then, the wavefront entry
fixes (b26a31b) and the dispatcher fix for a hang (900f745), are named with their
failing tests, and run 020 (runs/runs.rst) is the layout of the fixed RTL. Figures come
from that RTL and run 020 unless another run is named.

| target | limit | measured | source |
|---|---|---|---|
| cells | about 50,000 | 155,196 at synthesis (154,280 logic), 177,346 after layout, 24,569 um2 of cells | run 020 |
| workload throughput | 800 regular bins per engine per 1,000 cycles | 243 | `make bench`, test=workload |
| record latency | 7 core cycles | 7 | `make check-latency` |
| shortest core clock pulse in a rate switch | 617 ps | 617.25 ps | `make check-rate-switch` |
| placed setup slack, func_hi at SS | -62 ps (5% of the period) | -53.0 ps | run 020 |
| setup slack at SS, sign-off | 0 ps | func_hi +20.2 ps, func_lo and shift +151.5 ps | run 020, sign-off slack check |
| hold slack, sign-off | 0 ps | +7.8 ps at FF, +17.1 ps at TT, +32.5 ps at SS, every mode | run 020, sign-off slack check |
| core skew, func_hi and func_lo | 80 ps | 43.4 ps | run 020, `make check-clocks` |
| insertion delay from the PLL pins | 420 ps | 364.4 ps (func_hi), 363.0 ps (func_lo) | run 020, `make check-clocks` |
| SLVT share | 35% of cells | 0.5% | run 020, `make check-slvt` |
| scan chains | 16 chains, none across a domain | 16 shift; 24,942 flip-flops on chains, 44 off (synchronizers) | run 020, `make check-scan` |
| coverage | 90% of lines and branches | 97.5% of lines, 96.6% of branches | run 020, sign-off coverage check (also in CI) |
| mutants | 85% of 30, 70% of 20 in control | 83.3% (25 of 30), 70% (14 of 20) | sign-off runs 018 and 020, the check alone at df967f6 (also in CI) |
| equivalence of the placed netlist with the RTL | proved | proved | `make flow-equiv` (in CI) |
| equivalence of the final netlist with the RTL | proved | proved, all 24,999 registers paired | run 020, `make final-equiv` |
| DRC, LVS, power | clean | DRC clean on 126 of 630 windows, LVS traced clean, power check passes | run 020, sign-off |
| gate-level simulation | every run passes | 22 of 22 (synthesized and final netlists, four starts each) | run 020, sign-off |
| static IR drop | 3% per rail | 1.32% (9.2 mV) on VDD, 1.18% on VSS, supplies fed at their M9 pins | run 020, sign-off ir check |
| sign-off size bar | 75,000 logic cells (1.5 times the planned 50,000) | 154,280, missed (in `signoff/pending`) | run 020, sign-off size check |

## Status

- The RTL was frozen at c86fd6e. After the freeze an RTL change needs a reason from a
  report, a review or a failing test, named in its commit. There have been two: the
  wavefront entry fixes (b26a31b), after four testbench runs on legal wavefront slices
  failed, and the dispatcher fix (900f745), after seeds 121 to 400 of the sign-off runs
  hung eight times on legal H.264 streams. The dispatcher froze the CTU limit of a new
  slice launched in the cycle in which the engine before it ended a job with "needs
  line", as if the slice were the row below (runs/020-dispatcher-fix.rst).
  `make bench-hang-seeds` runs the eight seeds in CI.
- All eleven sign-off testbench runs pass, with the RTL's assertions compiled in, and so
  do the four runs of the wavefront entry cases. Each of the eleven passes with seeds 1
  to 400 on the fixed RTL (tb/README.rst). The engines decode about half a regular bin a
  cycle and slices longer than a picture row wait for the single H.264 line (review
  finding S7), so the workload figure is 243 against 800.
- The block is three times its planned size and misses the size bar: synthesis gives
  154,280 logic cells against 75,000, 1.5 times the planned 50,000. Each engine carries
  both standards' sequencers, and the dispatcher, the header parser, the tracker and the
  init table are far over their estimates.
  Synthesis builds for area and follows an operator record of the frozen RTL, so that an
  RTL change does not draw every cell anew; the fix changed the operators around the
  dispatcher's hold registers, 25 fewer operators followed the record, and the netlist
  grew by 3.1% (runs/020-dispatcher-fix.rst).
- Run 020 places with -53.0 ps, within the flow's aim of -62 ps, and reaches +9.9 ps
  after the ECO, which swaps the failing paths' cells to SLVT of the same footprint.
- `make signoff` on a fresh clone of 900f745 rebuilt every stage and ran the own checks
  and every sign-off check but the RTL check, in 1 hour 38 minutes with `--record`,
  which wrote `runs/signoff.csv`. It ended SIGNOFF FAIL on the size bar alone, with 23
  checks passed and two open, mutants and goals, both listed in `signoff/pending`. The
  size miss is listed there now too, so the same run would end PARTIAL.
- The RTL check has never finished, and no whole run has printed a verdict. It reads
  the RTL into about 4.4 million generic gates (counted on the frozen RTL), three
  quarters of them the HEVC sequencers' next-state muxes. Its proof leaves a few hundred
  of about 25,000 points undecided (373 on run 017), mostly products and the engines'
  context-table reads, and its comparison over random cycles then runs for hours in the
  command's own process, its memory cycling between 13 and 46 GB. Four runs alone on run
  017 were stopped 1 hour 30 minutes to 2 hours 23 minutes into the comparison, the last
  when the hang made run 017 obsolete; it was not run on run 020. Its row in
  `signoff/pending` starts with 'tool:', and the equivalence proofs below stand in for it
  (runs/018-signoff-record.rst, runs/019-provable-synthesis.rst).
- The placed netlist is proved equal to the RTL in CI, register by register, and the
  sign-off equiv check proves run 020's final netlist equal to its synthesized one.
  `make final-equiv`, one of the own checks of `make signoff`, runs the same proof on the
  final netlist after the ECO, in about a minute, and then on a copy with one gate
  changed, which it must find. Its reference is the RTL as synthesis reads it, so unlike
  the sign-off RTL check it does not read the RTL with a second front end.
- Coverage and mutants are part of the landing's checks. The mutants check alone took
  31 minutes at 12 threads (df967f6). CI starts it first, in the background, beside the
  other steps. Dry runs on fresh clones with an empty HOME took 28 minutes at 7732512
  and 35 minutes at 7be886e (17 steps passed, mutants the listed miss), the mutants
  step being the last to end in both, against 47 minutes at 9c93e81, when the steps ran
  one after another, and the aim of 20. It caught 25 of 30 (83.3%,
  against 85%) and 14 of 20 in control logic (70%, the bar), as in the whole runs. The
  survivors change only timing or cannot be reached at the ports (tb/README.rst lists
  them). The CI step counts the open check as the listed miss `ci_mutants`.
- A wavefront row that cannot use its entry point (past the 33rd removed byte, past the
  header parser's give-up distance, or in a slice whose removed-byte log is full when its
  header has been read) starts where the row above ended, once that row has ended.
  `test=serial_rows`, `test=log_full_header` and `test=entry_far` (a 136 KB slice) show
  it. Every NAL unit
  restarts its removed-byte log when it begins, which `test=log_index_wrap` shows.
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
  engine) and the runs that each must fail, in about two minutes at -j4; CI runs it.
  The parser's unit bench compares data starts and entry points corrected for removed
  bytes, on hand-built headers (tests/unit/README.rst).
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
                     by the next entry point (in CI)
    make bench TEST=header_parser  NAL units longer than the buffer, and the H.264 PPS
                     weighted fields (in CI)
    make ci-flow     synthesis through placement, equivalence and early sign-off
    make final-equiv the final netlist proved equal to the RTL
    make final       every stage to the routed database and GDS
    make handoff     GDS, LEF, Liberty, netlist, SPEF and constraints for integration
    make check-handoff  the abstract's keep-out, and each hand-off constraint file read alone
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
