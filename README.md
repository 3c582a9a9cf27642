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

| target | limit | measured | run |
|---|---|---|---|
| cells | about 50,000 | 81,470 (synthesis, engines decoding skipped units only) | runs/001-first-synthesis.rst |
| workload throughput | 800 regular bins per engine per 1,000 cycles | predicted 810 by the model; H.264 engine 478 on a residual-heavy slice | model; engine unit run |
| record latency | 7 core cycles | 7 | `make check-latency` |
| shortest core clock pulse in a rate switch | 617 ps | 617.25 ps | `make check-rate-switch` |
| placed setup slack, func_hi at SS | -62 ps (5% of the period) | see runs/runs.rst | `make place` |
| core skew, func_hi and func_lo | 80 ps | see runs/runs.rst | `make check-clocks` |
| insertion delay from the PLL pins | 420 ps | see runs/runs.rst | `make check-clocks` |
| SLVT share | 35% of cells | see runs/runs.rst | `make check-slvt` |
| static IR drop | 3% per rail | not yet measured | `make signoff` |
| setup and hold, three modes, SS and FF | 0 ps | not yet measured after routing | `make signoff` |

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
