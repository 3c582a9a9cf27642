Run 003: macro pin access in the detailed route
===============================================

The first detailed routes stopped or ended with faults at the macro pins. Three layouts of
the same floorplan rules were routed, and each fault was traced to where the macros sat
against the routing tracks.

No access point
---------------

The router refused to start on the first placed database, because 1,475 macro pins had no
access point. Every macro pin lies at 0.060 um plus a multiple of 0.048 um from the
macro's lower edge, and the M4 tracks lie at 0.012 um plus a multiple of 0.048 um. The
macros flush south start at y = 0 and were on tracks. Those flush north start at the die
height less 84 or 33.6 um, and the die height was a whole number of rows (0.27 um) only.

The die height is now rounded up to 2.16 um, which is a whole number of rows and of M4
pitches. The die grew from 217.62 to 218.16 um. The floorplan check has a new rule, that
every macro signal pin lies on an M4 track. It failed on the old placement (1,477 pins
off) and passed on the new one.

Spacing faults at the regfiles
------------------------------

The next route ended with 632 faults, all on M4 within 0.05 um of one pin column, the
east edge of the mirrored regfiles of engines 0 and 2:

::

   violation type: Metal Spacing
       srcs: net:_025378_ net:VDD
       bbox = (180.7340, 0.3600) - (180.7570, 0.3840) on Layer M4

Turning those regfiles to R0, a channel west of the checkpoint store, moved the faults
(666) to their new pin column at x = 206.06 um and left the two R0 regfiles of engines 1
and 3 clean. The regfile's supply rails on M4 end 0.024 um inside its pins. Where an M5
track crosses a pin, the router drops its via there, and the via's metal reaches the rails.
At the clean regfiles the outer pin edge lay on an M5 track (x = 280.908 um) or 0.018 um
off one.

Each regfile is now moved by less than one M5 pitch, away from its channel, until the
outer edge of its pins lies on an M5 track, and engines 0 and 2 have their mirrored
regfiles back at the west end of the east zone.

Results
-------

=========================================  ===================  ================
floorplan                                  router faults        regfile 0 at x
=========================================  ===================  ================
die height in rows only                    did not start        172.422 (MY)
die height in 2.16 um steps                632                  172.422 (MY)
regfiles 0 and 2 turned to R0              666                  206.064 (R0)
pin edges on M5 tracks                     0                    172.468 (MY)
=========================================  ===================  ================

Antenna checks found nothing in each routed layout, as ASAP7 has no antenna rules. The
rows were full (3,701,908 sites, 7,821 taps) after filling.

Not checked
-----------

The fix rests on the four regfile positions seen here. The fakerams share the 0.024 um gap
between pins and rails but routed clean without it, and we did not find out why. The
macro pin rule of the floorplan check covers only M4 tracks, not this M5 condition.
