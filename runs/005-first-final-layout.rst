Run 005: first layout to GDS on the extended engines
====================================================

The whole flow ran from synthesis to GDS and the hand-off views on the RTL with the
extended syntax sequencers: 171,922 cells from synthesis, 196,165 in the final layout
(fillers, decaps and taps left out), on a die of 299.4 x 213.8 um. The ECO ran one round
for each sign-off mode. The layout is routed without a router fault, and the clock check
passes, but setup at SS in func_hi misses by 505 ps in the engines, which is RTL work.

Layout
------

============================  ===========================================
figure                        value
============================  ===========================================
utilization, placed           55.2% of the core less the keep-out
cell area, final              35,647 um2 (macros 9,535 um2 on top)
hold buffers                  8,088 (tree 5,409, global route 2,457, ECO 222)
global-route overflow         8 edges on M6, also after the repair round
router faults                 0
antenna faults                0 (the kit has no antenna rules)
rows filled                   3,522,708 of 3,522,708 sites, 7,668 taps
core skew, func_hi / func_lo  50.4 / 50.4 ps (extracted, SS)
insertion, func_hi / func_lo  367.0 / 366.1 ps
============================  ===========================================

Timing by stage
---------------

Setup and hold are the flow's own figures on its constraints, func_hi at SS, with the
ECO's on the func_hi constraints and extracted wires.

=================  ==========  ==========  ==========
stage              WNS (ps)    TNS (ns)    hold (ps)
=================  ==========  ==========  ==========
placement          -526.9      -1,785      -11.7
clock tree         -511.4      -1,687      +1.4
global route       -510.0      -1,720      +1.8
ECO, func_hi       -505.2      -1,661      -8.7 before, +3.2 after
=================  ==========  ==========  ==========

The func_lo and shift rounds found nothing to repair. The hand-off views, one mode and
corner a session, read -505.2 ps at SS, -1.7 ps at TT and +276 ps at FF in func_hi, and
+168 ps at SS in func_lo.

Worst paths by unit
-------------------

Worst routed setup path ending in each unit, func_hi at SS, for the RTL owners:

=======================  ==========  ==================================  ======================================
unit                     slack (ps)  from                                to
=======================  ==========  ==================================  ======================================
u_engine[0].u_contexts   -505.2      u_engine[0].job_q[217]              u_contexts.cur_range_lps_q[1]
u_engine[0].u_syntax     -503.1      u_engine[0].u_arith.window_q[63]    u_syntax.u_hevc.s_q[772]
u_engine[3].u_contexts   -499.5      u_syntax.u_avc.work_q[172]          u_contexts.cur_range_lps_q[18]
u_engine[2].u_contexts   -498.6      u_syntax.u_avc.addr_q[0]            u_contexts.cur_lps_shift_q[9]
u_engine[1].u_contexts   -493.8      u_syntax.u_avc.work_q[175]          u_contexts.cur_lps_shift_q[10]
u_engine[1].u_syntax     -465.3      u_arith.range_q[6]                  u_syntax.u_hevc.elem[18]
u_parser                 -365.3      u_parser.sps_slot                   u_parser.fail_cause[1]
u_dispatch               -363.3      u_dispatch.keep_distance[35]        u_dispatch.bs_release_wpos[15]
u_engine[1].u_arith      -312.6      u_engine[1].end_pos_q[0]            u_arith.window_q[63]
u_engine[3]              -271.8      u_syntax.u_avc.work_q[178]          u_engine[3].bin_taken_q
=======================  ==========  ==================================  ======================================

Engine names inside a row are relative to that engine. Every engine path runs from the
arithmetic decoder's state or the sequencer's work registers into the context selection
in one cycle, which the plan keeps inside one engine but the new sequencers lengthen by
about 500 ps. The placed report ranks the same units in the same order.

Sign-off timing
---------------

``signoff run --only slack,electrical`` on this layout passed 71 of 72 slack items. Only
func_hi at SS misses:

::

   fail setup/func_hi/SS: -0.48878 ns (at least 0), u_engine[0].u_syntax.u_avc.addr_q[1]
        to u_engine[0].u_contexts.cur_range_lps_q[1]; 6189 of 50882 endpoints miss
   fail port_buffers: 1 ports meet logic with no buffer or pad between: core_rst_n

===========  ============  ============  ============
mode         setup SS      setup TT      hold FF
===========  ============  ============  ============
func_hi      -488.8        +10.3         +3.3
func_lo      +170.2        passes        +3.3
shift        +170.2        +286.8        +3.3
===========  ============  ============  ============

Figures in ps. The run before this one, on an earlier RTL without the per-mode ECO rounds
and the shift budgets in the flow constraints, failed hold in shift at every corner (172
ends at FF, -31.7 ps, from ``ahb_hwdata`` into the AHB registers) and in func_hi at FF
(-1.5 ps, at the rate mux synchronizers). Both are gone here. The flow now buffers every
input that port buffering passes by, which covers ``core_rst_n``; that change has not yet
been through sign-off.

Not checked
-----------

* The macros' timing rests on typical views derated by 10%, so every figure that touches
  them is an estimate.
* DRC, LVS, the power grid and IR drop were not run on this layout.
