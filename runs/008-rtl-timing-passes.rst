Runs 008 to 013: RTL passes on the long paths
=============================================

Runs 005 and 006 missed setup at SS in func_hi by about 490 ps after placement, and the
same margin kept every other unit slow: synthesis reported the clock out of reach
(FLOW-042 in its log) and then let other paths miss by as much as the worst. We reworked
the RTL unit by unit against unit synthesis at SS and placed the whole block after each
group of changes, with the flow's constraints and unchanged layout scripts.

Changes by run
--------------

- Run 008: the control units (split counters and adders in the AHB block, the scanner's
  offsets, the tracker's map update, the buffer's free space), the header parser
  (registered presence tests and element operations), the dispatcher (registered launch
  choice and release tree), the core reset's scan bypass built from cells, and
  synthesis at high effort instead of medium.
- Run 009: the engine's bin decoder with a late window shift and fetch offsets in
  registers, and synthesis writing the word reference of the equivalence proof.
- Run 010: the H.264 sequencer's contexts from tables and successors from registers,
  and the dispatcher's fix for NAL ends that meet a descriptor or a launch.
- Run 011: the HEVC sequencer's registered job values, sizes, mode candidates and run
  thresholds, and the range checker's last address from the registered picture size.
  This is commit a141277.
- Run 012: the engine holding the sequencer at a row's save point, the dispatcher
  keeping the offered descriptor's NAL end, and the parser's registered element (all
  three found by failing testbench runs or by the placed paths of run 011). This is
  commit c86fd6e, the RTL freeze.
- Run 013: run 012's RTL with a further HEVC pass (a one-hot state copy and the window
  compares ahead of the context select). It gained 43 ps on the HEVC context paths in
  unit synthesis but placed 39 ps worse than run 012, so it was not taken.

Placement
---------

Setup is the flow's own figure after repair and detailed placement, func_hi at SS.
Cells count every instance but taps; area is standard-cell area without the macros.

=====  ==========  ==========  ===========  ==========  ==========  ===========
run    WNS (ps)    TNS (ns)    synthesis    placed      cell area   die (um)
                               cells        cells       (um2)
=====  ==========  ==========  ===========  ==========  ==========  ===========
006    -494.0      -1,566      173,638      n/a         n/a         299.4 x 213.8
008    -347.8      -935        159,439      173,209     23,863      293.3 x 209.5
009    -350.7      -777        160,256      175,807     23,930      296.4 x 211.7
010    -126.4      -131        153,649      165,932     23,388      293.3 x 209.5
011    -124.5      -28.6       152,772      167,750     23,650      293.3 x 209.5
012    -7.6        -0.03       150,513      164,963     23,333      293.3 x 209.5
013    -46.4       -1.6        n/a          n/a         n/a         n/a
=====  ==========  ==========  ===========  ==========  ==========  ===========

Synthesis at high effort alone moved its estimate of the miss from 574 ps to 263 ps on
the RTL of run 008, with 4,700 fewer cells. The H.264 sequencer's pass removed the
largest part of the engines' miss, and the HEVC pass most of the total negative slack.

Run 012 places within 8 ps of the clock, against the specification's bound of -62 ps.
Run 013 shows how far one synthesis and placement draw moves the result: engine 1 was
again the worst, 25 ps behind the other three, on a path that unit synthesis placed
65 ps inside the clock.

Runs 011 and 012 to GDS
-----------------------

Setup and hold are the flow's own figures, func_hi at SS, with the ECO's on extracted
wires. Both routed with no router fault; global-route overflow was 126 edges in run 011
and 23 in run 012, mostly on M6.

===========================  ==================  ==================
stage                        run 011             run 012
===========================  ==================  ==================
placement                    -124.5 / -28.6      -7.6 / -0.03
clock tree                   -129.6 / -48.7      -0.1 / -0.0001
global route                 -105.0 / -51.7      -2.0 / -0.005
ECO, func_hi                 -97.6 / -36.9       +9.8 / 0
ECO, func_lo and shift       +141.9              +148.0
hold after the ECO           +1.8                +8.2
final cells                  175,117             172,009
===========================  ==================  ==================

The figures are WNS (ps) / TNS (ns). Run 012's ECO added 12 hold buffers in func_hi
and 2,471 in shift.

Paths left in run 011
---------------------

In run 011, 415 endpoints are below -20 ps, and nearly all of their paths start in
the HEVC sequencer's state (s_q.state), transform size (s_q.log2) and component
(s_q.chroma), through its context address into each engine's context window and
rangeLPS registers. The worst path runs through about 45 cell levels, many of them the
XOR and XNOR cells of an address sum. Engine 1 is 50 ps worse than the other three,
whose worst paths are -61 to -78 ps, because its cells are spread further. The header
parser's element width and reader window reach its element operation at -72.6 ps.

Run 006's row comes from its record in the table of runs, which gives no placed cell
count or area; the other rows come from the placed databases.
