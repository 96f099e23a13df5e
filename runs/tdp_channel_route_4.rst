tdp_channel: M6 supply off the reserved tracks (run tdp_channel route 4)
========================================================================

The partition's M6 supply straps covered part of the M6 tracks that the die
reserves for its cross-quadrant buses. This run moves the straps off those
tracks, adds the floorplan check that fails on any shape that covers one,
and mends the write FIFO's hold window, which the new straps closed. Every
stage ran on 8 threads on cores 0 to 7, as ``make`` runs them.

Reserved tracks
---------------

Every third horizontal M6 track over the partition is reserved: 1,093 of the
3,281 tracks over the 210 um height, each 0.192 um from the next. The old grid
laid a pair of 0.288 um straps, 0.096 um apart, every 5.4 um. The new check
(``scripts/check_floorplan.py``) counts a reserved track as covered when any
M6 shape comes closer to its centre line than half the minimum width plus the
spacing that the kit's table gives a bus wire next to that shape. On the old
layout:

==========================  ==========  ==========
figure                      old grid    new grid
==========================  ==========  ==========
reserved tracks             1,093       1,093
covered by supply shapes    171         0
covered by signal wires     0           0
free                        922         1,093
==========================  ==========  ==========

The old layout's placed and routed DEFs both fail the check; the new layout's
pass it.

Straps
------

A strap that fits between two reserved tracks at the kit's spacing is at most
0.032 um wide, the minimum width. Each net now has such a strap on the kept
track just above every third reserved track, VDD and VSS in turn, one of each
net every 0.576 um: 0.30 um of M6 per net in 5.4 um, against 0.288 um before.
The grid generator rejects vias on a strap of the minimum width (its V5
enclosure rule wants M6 on both sides of the cut) and then trims the strap,
so ``flow/tdp_channel/supply_m6.tcl`` draws the straps, their pins and the
kit's VIA56 after the grid: one cut at each crossing with a 0.096 um field
bar and two at each 0.12 um M5 strap. Straps that cross no M5 shape are left
out, as the grid generator would. The M5 straps beside the field now run up to
the core's top edge, since the field's bars join the rest of the grid only
through M6.

==========================  ======  ======
figure                      VDD     VSS
==========================  ======  ======
M6 straps                   361     362
VIA56 cuts                  19,513  19,244
M5 straps run up            2       2
==========================  ======  ======

The flow's grid check finds every shape of both nets connected. Global routing
keeps 643,272 M6 resources, about a tenth fewer than with the 0.288 um straps,
and detailed routing leaves no violation. Sign-off's grid, LVS and DRC checks
alone on the first layout with these straps passed (DRC 610 s).

Write FIFO hold window
----------------------

On that first layout sign-off read hold at FF -3.1 ps on three endpoints, and
the flow's ECO ended at -5.3 ps: the write FIFO's tail select and count
registers of PC 0, on paths from ``phy_wr_valid[0]``. The PHY inputs' budget
counts from the port reference register, which the tree clocked at 118.4 ps
at FF and 236.7 ps at SS. A BUFx4 at the tree's second level put the tail
registers at 141.2 ps at FF and 207.7 ps at SS, late at one corner and early
at the other, and the paths had 0.9 ps of setup against 5.3 ps of hold missed.

Two changes reopen the window:

* The tree uses BUFx8 and BUFx12 only. The tail registers then come 20 ps after
  the reference at FF, and the flow read hold -3.0 ps after the ECO.
* The ECO puts a buffer on the port's leg of a port path that still misses
  hold, between the port's input buffer and the first gate, where only port
  paths pass. It keeps the buffer's size and flavour with the best of setup
  above 4 ps and hold, and takes the buffer out again when neither improves.
  Two such buffers went in (setup +2.3 and +2.6 ps, hold +7.2 and +7.1 ps).

============================================  ===========  ==========
layout                                        setup (ps)   hold (ps)
============================================  ===========  ==========
first M6 layout, flow's ECO                   +0.9         -5.3
first M6 layout, sign-off                     -0.1         -3.1
BUFx4 kept, port-leg buffers, sign-off        -0.4         -3.0
no BUFx4, port-leg buffers, flow's ECO        +6.1         +1.0
no BUFx4, port-leg buffers, sign-off          +8.7         +0.6
============================================  ===========  ==========

With BUFx4 kept, the last miss was ``fifo_count[0]`` behind a full adder's
carry input, with +1 ps of setup and -3 ps of hold, which no buffer can share.
The partition's latency is unchanged: the median clock arrival at SS is
706.2 ps against 707.7 ps on the fourteenth layout's partition.

Sign-off
--------

The partition's whole run inside ``make signoff`` on a clean checkout of commit
63cdd44 gives SIGNOFF PASS, 28 checks passed, its last check ending 506 s into the run:

==========================  =====================================
figure                      value
==========================  =====================================
setup at SS                 +8.7 ps
hold at FF                  +0.6 ps
power at TT                 45.80 mW
IR drop                     VDD 0.597%, VSS 0.325% (at most 1%)
DRC, LVS, routing, grid     pass
==========================  =====================================

The drop fell from 0.73% because every strap now meets the M5 straps under it
every 0.576 um.
