Run 019: synthesis without hard-to-prove rewrites, a trial for the RTL check (not kept)
=======================================================================================

The sign-off RTL check proves the final netlist against the RTL register by register, and
compares over random cycles whatever its proof leaves undecided. That comparison has never
finished (runs/017-fixes-landed.rst, runs/018-signoff-record.rst). Run 019 asks whether a
netlist built without the rewrites that are hardest to prove would leave the proof nothing
to compare. Synthesis has such a mode (tools/README.rst); the trial used it with the
operator record and changed nothing else. It was built in a worktree and is not on main.

Undecided points of run 017
---------------------------

The proof on run 017 leaves 373 of its 24,989 points undecided, the same count in every
run. Taken in the order of the netlist's registers by name, the undecided outputs of
``abc.rest.aig`` in the check's folder fall into whole groups of bits of the same
registers, so we read them by that order (``points.txt``, which names them, had not been
written when the runs were stopped):

- ``u_init.pre_state``: 160 points, the init table's products of slope and QP;
- each engine's ``u_contexts`` (``cur_range_lps_q``, ``cur_state_q``, ``raddr_q``,
  ``pending_q``, ``read_q``): 23 to 42 points an engine, 129 in all, the state tables
  read at a selected window position;
- products of picture width and height: ``u_parser.pic_size``, the four
  ``u_range[*].picture_units_q`` and ``u_tracker.picture_size`` (42 points);
- four or five bits of each engine's HEVC sequencer state, ``s_q[90]`` and ``s_q[585]``
  to ``s_q[614]`` (17 points), which we did not trace further;
- the header reader's positions and flags (``u_parser.u_reader``, 20 points);
- five single bits: three engines' ``bin_count_q[20]``, one bit of
  ``u_ingress.output_word`` and one of ``u_parser.sps_table``.

Build
-----

=================================  ================  ================
figure                             run 017           run 019
=================================  ================  ================
cells at synthesis                 150,549           152,349
operators built as the record      676 of 737        612 of 737
setup after placement (flow)       -65.9 ps          -123.2 ps
setup after the tree (flow)        -75.9 ps          -134.4 ps
setup at global route (flow)       -63.3 ps          -136.5 ps
overflow (edges)                   252               144
setup after the ECO (flow)         +10.1 ps          +9.9 ps
SLVT cells besides fillers         1,059             1,915
hold after the ECO (flow)          +5.8 ps           +6.5 ps
cells after layout                 174,042           173,306
standard-cell area                 24,288 um2        24,151 um2
=================================  ================  ================

The layout reached the GDS in 10 minutes at six threads, with no router or antenna
violation.

RTL check
---------

``signoff run signoff/propus_sed.toml --only rtl`` on run 019 ended its proof 28 minutes
after the start with 346 of 24,989 points undecided, against 373 on run 017: the same
groups, with the init table's 160 points, about 100 in the engines' context tables and
the picture-size products still open. The comparison over random cycles would therefore
still run, and the check was stopped there.

Two small probes outside the flow, each a combinational miter of a module as Yosys reads
it against the same module synthesized alone, under the proof's limit of 3,000 conflicts
a point: an 8 x 8 product as synthesis builds it left 6 of its 16 bits undecided, and
the same product written as a carry-save array of gates with one adder at the end left
none (20% more cells, about 90 ps slower). The engines' context-table read, with its
window selection and the forwarded update, was proved whole on its own, so the engines'
undecided points come from logic in front of it, most likely the HEVC sequencer's context
index selection; that was not traced.

The RTL check on run 017, alone once more
-----------------------------------------

Beside the trial, ``signoff run signoff/propus_sed.toml --only rtl`` ran on a fresh
build of run 017 at a853fa3 (byte for byte the same database). Its proof ended after 28
minutes with the same 373 points, and its comparison had run 1 hour 32 minutes without
a verdict when it was stopped to time the mutants check alone: 1,846 s at 12 threads at
df967f6, with 25 of 30 and 14 of 20 caught and the same survivors as run 018.

Outcome
-------

Not kept. The trial leaves the RTL check as long as before, and its 1,800 more cells
would take the logic cells past the size bar of 150,000, which run 017 meets with 280 to
spare. The products and the table reads are what the proof cannot settle; making them
provable would mean writing them differently in the RTL, which no report so far asks for
beyond the RTL check itself.
