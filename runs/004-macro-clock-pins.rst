Run 004: SRAM clock pins on the register tree
=============================================

The SRAM clock pins are taken off before the tree is built and put back afterwards, so
that the tree builder does not give the macros an early tree of their own. In the first
version each pin was joined to the leaf net of the nearest register that shared its gated
clock. The clock check then failed in both modes:

::

   sinks 23912 registers and 9 macros, register mean 353.6 ps
   latest 445.0 ps at u_engine[3].u_ctx.u_macro/rclk
   u_ckpt.u_ram.u_macro/clk                                        426.4    +72.8
   u_engine[1].u_ctx.u_macro/rclk                                  425.1    +71.5
   u_engine[3].u_ctx.u_macro/rclk                                  445.0    +91.4
   FAIL check-clocks func_hi: skew 104.9 ps over 80 ps, insertion 445.0 ps over 420 ps

Cause
-----

The registers alone spread over 32 ps. Every macro came late, by 18 to 91 ps, because the
joined pin added its load and a wire of up to 30 um to a leaf buffer that the builder had
already sized for its registers. Both regfile clock pins of an engine sat on one leaf.

Fix
---

Each macro now gets a BUFx12f of its own, placed beside its clock pin and driven by the net
that feeds the nearest register's leaf buffer. The macro thus has the same number of
buffers to the root as its registers, and no leaf carries extra load.

Results
-------

Both from the skew and insertion check at SS on placement estimates, on the same placed
database:

==============================  =============  =============
figure (ps)                     leaf net       own buffer
==============================  =============  =============
register mean                   353.6          353.9
latest macro against the mean   +91.4          +35.1
skew, func_hi and func_lo       104.9          49.0
insertion, func_hi              445.0          389.1
insertion, func_lo              444.6          388.7
check                           FAIL           PASS
==============================  =============  =============

Not checked
-----------

These figures rest on estimated wires and on the macros' typical Liberty views, so they are
estimates. The check was not yet run with extracted parasitics. The checkpoint store's
nearest register on its gated clock lies 82 um from its clock pin, so its buffer is driven
from far away, and it still arrives 21 ps late.
