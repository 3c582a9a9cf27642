Propus-SED integration notes
============================

Propus-SED is one hard block, ``propus_sed``, placed once on the chip. It takes an
elementary stream on the west edge and sends damage records to the concealment block on
the east edge. These notes list what the chip needs to place, clock, reset and time it.
Ports and registers are described in the interface specification.

Views
-----

``make handoff`` writes the views that the chip integration takes, from the final
database:

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``build/handoff/propus_sed.gds``
   * - abstract
     - ``build/handoff/propus_sed.lef``
   * - timing, func_hi and func_lo, each at SS, TT and FF
     - ``build/handoff/propus_sed_<mode>_<corner>.lib``
   * - netlist
     - ``build/handoff/propus_sed.v``
   * - parasitics
     - ``build/handoff/propus_sed_<corner>.spef``
   * - constraints, func_hi, func_lo and shift, each at SS, TT and FF
     - ``build/handoff/propus_sed_<mode>_<corner>.sdc``

Each timing view is written in a session that holds one corner and one mode, and from
constraints without the input driving cells, so that the chip's own drivers are timed.
Each constraint file stands alone and has no input driving cells either. Its port budgets
count from the register arrival of their clock at that corner, which ``make handoff``
measures on the final layout and writes into the file as numbers. Outputs count from the
mean arrival, and inputs from the late and early arrival of the register nearest the
mean, as sign-off times them.

Placement and power
-------------------

The outline is a rectangle 1.4 times as wide as it is tall. The 30 x 30 um keep-out
inside it holds the chip's process and voltage monitor. A channel runs from the middle of
the keep-out's north edge straight to the outline's north edge, so that the chip can bring
the monitor's supply and signals in on M1, M2 and M3. The block has no cells and no
wiring below M4 in the keep-out or the channel, and no pin over the channel. Its read
buses and power grid cross both on M4 to M9, so the abstract blocks those layers over the
whole outline and leaves the keep-out and the channel open for placement and for routing
on M1, M2 and M3 only. On the outline of run 024 (293.328 x 209.520 um), from
the block's origin:

.. list-table::
   :header-rows: 1

   * - area
     - x (um)
     - y (um)
   * - keep-out
     - 87.696 to 117.696
     - 89.910 to 119.910
   * - channel
     - 100.170 to 105.246
     - 119.910 to 209.520

The channel is 5.076 um wide (141 M3 pitches), enough for a supply pair and a few
signals.

Signals use M1 to M7. M8 and M9 carry power only, and the block's supply pins are its M9
straps, which the chip grid joins along their whole length. The block's own static drop
is part of the 3% that the chip shares out between its levels, so the chip grid must
leave room for it. The block's figure is in the runs table.

Pins
----

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - stream input: ``es_*``, below the first bitstream bank
   * - north
     - ``ahb_*``, ``hclk``, ``ahb_hresetn``; ``pll_hi``, ``pll_lo``, ``core_rst_n``, ``scan_clk``, ``test_mode`` above the keep-out, west of the channel
   * - east
     - north to south: ``core_clk_out``, ``dmg_valid``, ``dmg_ready``, ``dmg_data[63]`` down to ``dmg_data[0]``, in the concealment block's order
   * - south
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``

Clocks
------

``pll_hi`` (810 MHz) and ``pll_lo`` (405 MHz, divided from the same PLL) must be
edge-aligned at the block's pins. The block selects one of them inside, through a
glitch-free mux, and the rate is changed only through the ``RATE`` register. ``es_clk``
(250 MHz) and ``hclk`` (200 MHz) are asynchronous to the core and to each other.
``scan_clk`` (100 MHz) is used for scan shift only.

``core_clk_out`` is a buffered copy of the block's core clock after its scan mux, and it
clocks the concealment block. The concealment block's tree must be balanced to the mean
register arrival of our core tree in each mode. At SS on extracted parasitics of run 024,
the layout handed off, it is 300.2 ps in func_hi and 298.4 ps in func_lo from an ideal
edge at the PLL pin. The constraints of each corner hold that corner's figure. A real
edge adds the delay of the PLL pin's driver. The damage record port is timed
against that clock: the outputs leave within 45% and ``dmg_ready`` must arrive within 40%
of the core period, counted from the mean register arrival.

Resets
------

Each domain has its own reset, and any one may be asserted alone.

- ``es_rst_n`` and ``ahb_hresetn`` may be asserted at any time and must be released
  synchronously to their own clocks, as AXI4-Stream and AHB require. The block
  synchronizes the assertion and takes the release from the pin, within the port's input
  delay, so the first transfer after release is accepted. The stream source must drive
  ``es_tvalid`` low while ``es_rst_n`` is low.
- ``core_rst_n`` may be asserted and released at any time. The block synchronizes both
  edges.
- Each reset must be held for at least 100 ns. Once released, ``es_rst_n`` and
  ``ahb_hresetn`` must stay high for at least three edges of their clock before they are
  asserted again, so that their synchronizers have cleared.
- While the core is in reset, ``es_tready`` and ``dmg_valid`` are low and AHB accesses to
  the core's registers end with an ERROR response.

Test
----

``test_mode`` high selects ``scan_clk`` for every domain and bypasses the three reset
synchronizers. ``scan_en`` shifts the 16 chains (14 in the core, one in the es domain and
one in the AHB domain). ``scan_out`` is held low while ``test_mode`` is low.
