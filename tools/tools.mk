# TOOLS
GATESYN := gatesyn
LAYPNR := laypnr
OPENROAD := openroad
POPPY := poppy
VERILATOR := verilator
EQCHECK := eqcheck
# Layout results repeat only at a fixed thread count; the layout of record (run 012)
# was made at 6.
THREADS ?= 6
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7

# SYNTHESIS
SYNTH_RUN = $(GATESYN) --run-record $(FLOW_BUILD)/synth/run_record.json tools/synth.tcl
SYNTH_LOG_CHECK = grep -E '^(ERROR|FLOW-04[12])' $(FLOW_BUILD)/synth/synth.log

# LAYOUT
LAYOUT_RUN = $(LAYPNR) -exit -no_splash -threads $(THREADS)
PICTURE_RUN = QT_QPA_PLATFORM=offscreen $(OPENROAD) -exit -no_splash -threads $(THREADS)

# LINT AND SIMULATION
LINT_RUN = $(VERILATOR) --lint-only -Wall -Wno-fatal --top-module $(TOP)
SIM_RUN = $(POPPY) sim

# EQUIVALENCE
EQUIV_REFERENCE = $(GATESYN) ref --top $(TOP) --threads $(THREADS)
EQUIV_RUN = $(EQCHECK) --config

# LOG CHECKS
SYNTH_SUMMARY = grep -E '^Note: \[FLOW-04[0-2]\]'
# A constraint that names nothing, or a command that then does nothing, fails the flow.
UNMATCHED_CONSTRAINTS = ! grep -E 'WARNING STA-[0-9]+\] .*(not found|does nothing|keeps nothing|is empty)'

# PICTURE
# The layout is drawn wide enough for the cells to show, then shrunk to a small palette image.
PICTURE_SHRINK = magick
