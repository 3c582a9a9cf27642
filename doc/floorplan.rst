Floorplan
=========

The floorplan follows the data flow from west to east. The stream enters on the west edge,
is written into the two bitstream buffer banks, is read by the header parser and the four
engines, and leaves as damage records on the east edge. The keep-out of the process and
voltage monitor sits between the buffer banks and the engines, so the read buses pass
above it on M4 and higher. ``flow/floorplan.tcl`` computes every size and place below from
the synthesized netlist and the die it derives, finds the macros by their instance names,
and stops if the west band does not fit.

Die
---

The die is sized so that the standard cells and macros fill 53% of the core less the
keep-out. Flops are counted at the size of their scan twin, because they are swapped
before placement. With the core equal to the die, a width of 1.4 times the height and the
keep-out of 30 x 30 um, the height is

.. math::

   H = \sqrt{\frac{(A_\text{cells} + A_\text{macros}) / 0.53 + 900\ \mu m^2}{1.4}}

rounded up to a multiple of 2.16 um, and the width 1.4 H rounded up to a whole site
(0.054 um). A height step of 2.16 um is a whole number of rows (0.27 um) and of M4 track
pitches (0.048 um). Every macro pin lies on that pitch from the macro's lower edge, so
the macros flush north keep their pins on M4 tracks, as those flush south do. A pin off
the track grid has no access point, and the router stops on it. The macros take
9,535 um2:

=====================  =========  ==============  ===========
macro                  instances  size (um)       area (um2)
=====================  =========  ==============  ===========
fakeram_256x128        4          16.72 x 84.0    5,618
fakeram7_256x256       1          33.25 x 84.0    2,793
fakeregfile_128x64     4          8.36 x 33.6     1,124
=====================  =========  ==============  ===========

With about 6,300 um2 of cells the die would come to 207.9 x 148.5 um, close to the
plan's 206 x 147 um. The netlist of run 002 has 25,100 um2 of cells, which gives
305.4 x 218.2 um. The floorplan log prints the measured cell area and the die on every
run.

Keep-out
--------

The keep-out is centred 35% of the width in from the west edge at mid height, with its
corner snapped to the site and row grid (57.78, 59.40 um at the size above). It carries:

* a hard placement blockage of 30 x 30 um,
* routing blockages on M1, M2 and M3, so that only M4 and higher cross it,
* no rows. The rows that touch its top and bottom edges are removed as well, because the
  M1 blockage would cut the rail that they share with the edge. The M1 and M2 rails
  therefore stop at its edges, and the M5 to M9 grid passes over it.

Monitor channel
---------------

The monitor takes its supply and signals from the chip through a channel that runs from
the middle of the keep-out's north edge straight to the die's north edge. That edge is
the nearest, and above the keep-out it carries only five pins, which sit west of the
channel. A channel to the west would cross the bitstream buffer band, and the south edge
carries the scan pins. Like the keep-out, the channel has:

* a hard placement blockage,
* routing blockages on M1, M2 and M3,
* no rows, so the M1 and M2 rails and their vias up to M5 stop at its edges. The M5 to
  M9 grid and the block's signals on M4 and higher cross it.

Its width is set to 5 um in ``flow/settings.tcl`` and rounded up to a whole number of
sites and M3 pitches (0.108 um), which gives 5.076 um or 141 M3 pitches. It is centred on
the keep-out to the nearest site. On the die of run 024 (293.328 x 209.520 um)
the channel runs from x 100.170 to 105.246 um, and from the keep-out's north edge at
y 119.910 um to the die's at 209.520 um, 89.6 um in all. East of the channel, the 12.5 um
up to the init table's halo is too narrow for a row, so that strip is blocked for
placement beside the table, as every short piece is.

Channels and rows
-----------------

Rows shorter than 14 um get no tap, so every channel in which cells are placed must hold a
14 um row piece. Each macro keeps a halo of 1.08 um (20 sites) free of rows, so a channel
between two macros is 14 + 2 x 1.08 = 16.2 um wide. The script cuts every row around the
macros' halos, the keep-out and the monitor channel, removes each piece under 14 um and
puts a placement blockage over it. The taps follow at 25 um, which keeps every point of a
row within the kit's 30 um of a tap.

Macros
------

Every macro has its pins on M4 along one side edge, so each is R0 (pins west) or MY
(pins east), turned toward the logic that drives it. Tall macros (84 um in a die of about
148 um) cannot be stacked, so each takes its own x range.

==================  ===========  ================================  ===========================
macro               orientation  place                             faces
==================  ===========  ================================  ===========================
bank0               MY           flush west and north              the shared channel
bank1               R0           one channel east of bank0,        the shared channel
                                 flush south
init table          MY           first column east of the          the engines
                                 keep-out, flush north
checkpoint store    R0           flush north, halfway across the   its arbiter, between the
                                 east zone                         engine pairs
damage map          R0           flush south and east              the tracker
regfile, engine 0   MY           flush north at the west end of    engine 0
                                 the east zone
regfile, engine 1   R0           flush north, one channel short    engine 1
                                 of the east edge
regfile, engine 2   MY           flush south at the west end of    engine 2
                                 the east zone
regfile, engine 3   R0           flush south, one channel west of  engine 3
                                 the damage map
==================  ===========  ================================  ===========================

A regfile's M4 supply rails end 0.024 um inside its pins. Where an M5 track crosses a pin,
the router drops its via there and the via's metal reaches the rails, so each regfile is
moved by less than one track pitch (0.048 um), away from its channel, until the outer edge
of its pins lies on an M5 track. The east zone starts one channel east of the init
table, so the table's pins have a 16.2 um channel of their own. The west band holds bank0, the shared channel and bank1:
2 x 16.72 + 16.2 = 49.6 um plus the halo, against 57.8 um to the keep-out. The 8 um that
remain between bank1 and the keep-out are under 14 um and blocked. A die under about
190 um wide would not fit the band, and the script then stops.

Pins
----

Pins sit on M4 on the west and east edges and on M5 on the north and south edges, spread
evenly over the span that each group is given:

* west, below bank0: the stream input and ``es_clk``,
* east, above the damage map, north to south in the concealment block's order:
  ``core_clk_out``, ``dmg_valid``, ``dmg_ready``, ``dmg_data[63]`` down to ``dmg_data[0]``,
* north, between bank0 and the keep-out: the AHB-Lite port and ``hclk``,
* north, above the keep-out and west of the monitor channel: ``pll_hi``, ``pll_lo``,
  ``core_rst_n``, ``scan_clk`` and ``test_mode``, so that the rate mux and the core scan
  mux sit just below them,
* south, between bank1 and the damage map: ``scan_en``, ``scan_in[15:0]`` and
  ``scan_out[15:0]``.

Signals route on M2 to M7. M8 and M9 carry only power.

Power grid
----------

=====  ==========  ===========  =========================================
layer  width (um)  pitch (um)   role
=====  ==========  ===========  =========================================
M1     0.018       0.54         rails along the rows
M2     0.018       0.54         rails along the rows
M5     0.12        5.4          straps, the platform's pitch
M6     0.288       5.4          straps, the platform's pitch
M7     0.544       10.8         straps under the mesh
M8     1.6         21.6         mesh
M9     1.6         21.6         mesh, and the block's supply pins
=====  ==========  ===========  =========================================

The chip grid joins the block along the M9 straps. The SRAMs join the grid through macro
grids that connect their M4 supply pins to the M5 straps above them. The M6 to M7 and
M8 to M9 vias get their own cut pitch (0.078 and 0.114 um), because the default arrays
break the deck's via spacing. The platform gives M8 and M9 no resistance, so the flow sets
them from the extraction rules before any drop is computed.

Scan
----

Flops with a scan twin (DFFHQN and DFFLQN) are swapped for SDFH and SDFL after the
floorplan, with SE on ``scan_en``. Synchronizer flops stay plain. After global placement
the chains are stitched by location: the core flops are split into 14 vertical strips of
equal count, each running up its west half and back down its east half, and the stream and
AHB domains get one chain each, ordered from their scan input by nearest neighbour.
Falling-edge flops lead each chain. Every scan output is driven by an AND gate with
``test_mode``, which replaces the RTL's tie to 0.

Clock tree
----------

One tree is built from the output of the core scan mux, which sits just below the PLL
pins above the keep-out. The es_clk and hclk domains get small trees of their own behind
their scan muxes. We build them with these settings:

* tree buffers BUFx12f, BUFx16f and BUFx24 in SLVT, with BUFx24 at the root, so that every
  cell of the clock path is SLVT,
* clock wires estimated with the resistance and capacitance of M5 and M6, where they are
  routed,
* skew bounded at 60 ps, under the specification's 80 ps, because the tree builder
  otherwise spends skew on timing,
* a slew of 70 ps aimed at the register clock pins at SS, which keeps them near 60 ps at
  TT.

The 13 SRAM clock pins are taken off their nets before the tree is built, because the
builder would give the macros a shallow tree of their own, about 150 ps ahead of the
registers. Afterwards each macro gets a BUFx12f of its own beside its clock pin, driven by
the net that feeds the leaf buffer of the nearest register on the same gated clock. The
macro then sees the same number of buffers as the registers around it. Joined to the leaf
net itself, as first tried, the added load made the macros 18 to 91 ps late against the
register mean, and skew reached 105 ps.

``core_clk_out`` is driven by its own buffer, which is moved beside the core scan mux.
Repeaters (BUFx24) carry it to the east pin, one every 60 um or less, which gives four
over the 225 um from the mux to the pin.

The port budgets count from the mean register arrival, so the constraints are read again
once the tree exists, before timing and hold repair. pll_hi and pll_lo share the tree
behind the rate mux, and the flow constraints keep them exclusive, as the functional modes
do. Timed together they met on every register pair without credit for the common clock
path, and hold repair put in 24,754 buffers. Hold is repaired with a margin of 5 ps on
estimated wires and again with none in the ECO, on extracted wires.

=========================  ===========  ===========
figure (SS, estimated)     func_hi      func_lo
=========================  ===========  ===========
register arrival           340 to 372   340 to 371
latest macro clock pin     389          389
skew, macros included      49           49
insertion from PLL pin     389          389
=========================  ===========  ===========

All figures are in ps and come from the skew and insertion check on the tree's database.

Routing
-------

Signals route on M2 to M7 and clocks on M4 to M7. Global routing takes 25% off the
capacity of each of these layers. The congestion map of the first routes showed no
region over capacity. The few edges over it (8 on M6 in run 005) lie at the pin faces of
engine 2's regfile and of the checkpoint store, and the detailed route cleared them, so no
layer got a change of its own. Fillers and decaps of
all three thresholds are placed before the detailed route, so the router sees them, and
the flow stops if any row site is left empty. ASAP7 has no antenna rules, so the antenna
check has nothing to find.

The ECO runs on the routed database in one round for each sign-off mode (func_hi,
func_lo, shift), each with that mode's constraints, so the case analysis of every mode is
seen. The flow's own constraints time both rates apart and cannot see, for one, the
crossings of the rate mux synchronizers. A round reads sign-off's SPEF when that is newer
than its input database, and otherwise extracts the layout itself. A setup miss is first
met by swapping the failing paths' cells to SLVT cells of the same footprint, aiming
10 ps past zero, which moves no cell and no wire. Flops, latches and clock gates keep
their threshold. What the swap leaves is repaired by sizing and buffering only where it
misses by under 5% of the pll_hi period, because longer misses belong to the RTL. Hold,
slew and capacitance are repaired wherever they fail. A database without violations passes
through unchanged.

Checks
------

``scripts/check_floorplan.tcl`` holds the placed design to these rules and prints one line
a rule:

* the die ratio and the utilization,
* the keep-out's blockages and centre, and no cell, row or low supply wire inside it,
* the monitor channel's blockages, width and reach from the keep-out to the north edge,
  no cell, row or low supply wire inside it and no pin over it,
* macro orientation against the cells on each macro's nets, macro edges and channels,
* row pieces and taps, pin sides and the east order, and routing layers,
* the 16 chains.

``make check-floorplan FLOORPLAN_CHECK_LAYOUT=<DEF>`` reads a placed DEF in place of the
database. A copy with bank0 turned from MY to R0 fails the orientation rule, and a copy
with a cell, a row, a supply wire or a pin put into the channel, or with one of its
blockages missing, fails the channel rule concerned.
