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

Figures come from the commit that carries this README, except where a run is named.

| target | limit | measured | source |
|---|---|---|---|
| cells | about 50,000 | 200,699 after layout, 35,975 um2 of cells | run 006 (runs/runs.rst) |
| workload throughput | 800 regular bins per engine per 1,000 cycles | 243 | `make bench`, test=workload |
| record latency | 7 core cycles | 7 | `make check-latency` |
| shortest core clock pulse in a rate switch | 617 ps | 617.25 ps | `make check-rate-switch` |
| placed setup slack, func_hi at SS | -62 ps (5% of the period) | -494.0 ps | run 006 |
| setup at SS, sign-off | 0 ps | func_hi -488.8 ps, func_lo +170.2 ps, shift +170.2 ps | run 005, sign-off slack check |
| hold at FF, sign-off | 0 ps | +3.3 ps in every mode | run 005, sign-off slack check |
| core skew, func_hi and func_lo | 80 ps | 42.6 ps | run 006, `make check-clocks` |
| insertion delay from the PLL pins | 420 ps | 381.8 ps (func_hi), 381.0 ps (func_lo) | run 006, `make check-clocks` |
| SLVT share | 35% of cells | 0.3% | run 006, `make check-slvt` |
| static IR drop | 3% per rail | not measured | whole sign-off not run yet |
| DRC, LVS, power | clean | not run | whole sign-off not run yet |

## Status

- The RTL decodes the supported syntax of both standards and all nine testbench runs
  pass on it, but the engines reach about half the required throughput and the design
  is four times its planned size. Setup at SS in func_hi misses by about 490 ps in the
  engines' context selection. These are RTL problems, listed in `signoff/pending`.
- The flow takes the design from synthesis through clock tree, routing, an ECO stage and
  the GDS merge, with no router or antenna fault, and writes the hand-off views.
- The placed netlist is not yet proved equal to the RTL: the equivalence check gave no
  answer within its budget.
- Coverage reaches the line bar but 84.0% of branches against 90%, mostly in the header
  parser's error paths. Mutants are not yet part of the landing's checks: one sign-off
  run of them takes well over an hour at this size.
- The whole sign-off (`make signoff`) has not been run, and the RTL is not frozen.
- `make test` (what CI runs) treats a failing step as a listed miss only when its key
  stands in `signoff/pending`, as sign-off does with its own rows.

## Using it

    make test        the landing's checks, as CI runs them
    make cases       regenerate tests/cases from the reference model
    make bench       every testbench run on the RTL
    make ci-flow     synthesis through placement, equivalence and early sign-off
    make final       every stage to the routed database and GDS
    make handoff     GDS, LEF, Liberty, netlist, SPEF and constraints for integration
    make signoff     make final, the whole sign-off and the project's own checks

The machine's `signoff` command is the project's sign-off; only SIGNOFF PASS signs the
block off. Items it reports and that are not yet met stand in `signoff/pending`.

Required tools: `signoff`, the synthesis, place-and-route, simulation and equivalence
tools listed with their versions in [tools/README.rst](tools/README.rst), Verilator,
OpenROAD (pictures), KLayout with its Python module (GDS merge), Python 3.11 and GNU
make. The ASAP7 kit is taken from the installed flow's platform folder.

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
