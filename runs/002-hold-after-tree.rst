Run 002: hold buffers after the first clock tree
================================================

The first clock tree was built on the placed netlist of 186,000 cells. The core tree came
out well (latency 331 to 366 ps from the PLL pin, 35 ps of skew by the tree builder), but
hold repair after it added far more buffers than the plan's budget for the SRAM inputs.

Cause
-----

We first repaired hold with a margin of 15 ps. Nearly every scan hop then counted as a
miss, because a chain hop has only the clock-to-output time of one flop against the skew
and derates between two leaf nets. Repair stopped at its buffer cap with 38,282 buffers
and the worst hold still at -77 ps.

With the margin at zero, 21,470 ends still failed. The worst paths showed the real cause:
the flow constraints let pll_hi and pll_lo reach the core together through the rate mux,
so every register pair was also timed from a pll_lo edge to a pll_hi edge. Those pairs get
no credit for their common clock path, and about 60 ps of the two branches' latency
difference counted against hold:

::

   Startpoint: u_engine[0].ckpt_data_q[62]  (clocked by pll_lo)
   Endpoint:   u_ahb.response_data[23]      (clocked by pll_hi)
   clock network delay (propagated)   202.4 (launch)   265.6 (capture)
   clock reconvergence pessimism        0.0
   slack (VIOLATED)                   -36.1

In one trial database, 41,178 of 41,262 failing ends were pll_lo to pll_hi or back.

Fix
---

* The flow constraints declare pll_hi and pll_lo physically exclusive, since the rate mux
  passes one of them at a time. The functional modes already time each rate alone.
* The hold margin after the tree is 5 ps on estimated wires. The ECO repairs hold again
  on extracted wires with no margin.

Results
-------

==========================================  ==============  ===============  ==========
flow constraints and margin                 ends failing    hold buffers     area um2
==========================================  ==============  ===============  ==========
both rates together, 15 ps                  36,789          38,282 (capped)  38,692
both rates together, 0 ps                   21,470          24,754           38,505
rates exclusive, 5 ps                       2,030           7,139            37,006
==========================================  ==============  ===============  ==========

The three rows come from placements of successive RTL versions of about 186,000 cells.
Hold after repair was -77.4, 0.0 and +1.4 ps on placement estimates.

Not checked
-----------

The 7,139 buffers are still far over the plan's estimate for the SRAM inputs alone. We
did not break them down by end type, nor check hold at the fast corner on extracted
parasitics for this tree.
