dunleer_tdp: supply pin segments and second M9 straps
=====================================================

These runs built both levels again on a new machine from the committed files,
found why sign-off's IR check read the partitions' supplies at up to 2.11%, and
took the top to its eighth layout: the partition's view with its M6 supply
pins cut into segments (commit 45f9823), and a second M9 strap of each supply
net (commit 7a32ab7). The eighth layout's flow, ECO and routing are those of
the seventh.

Rebuild on a new machine
------------------------

The build folder started empty. ``make views-tdp_channel finish-tdp_channel``
rebuilt the partition from synthesis to GDS and its views in 2 minutes, and
``make finish-dunleer_tdp`` the top from synthesis to its merged GDS in 7
minutes, both on their pinned cores. The partition's whole sign-off run
(``signoff run signoff/tdp_channel.toml``, 7 cores, 26 minutes) ends in
SIGNOFF PASS with the figures of its record (setup +6.9 ps at SS, hold
+1.5 ps, 45.07 mW, 26,839 cells), and its record check finds every main
figure within 2% of ``signoff.csv``.

Where the partitions' drop came from
------------------------------------

On the seventh layout the worst partition supplies in sign-off's IR check
stood at (1212.0, 112.0) um on VDD and (528.0, 112.3) um on VSS: the
x-centres of channels 7 and 5 (origins 1044 and 360 um, 336 um wide). The
check loads a hardened block's power at the centre of each of its supply
pin shapes, and the partition's view drew each of its 39 M6 straps per net
as one pin shape the full width of the partition. So each partition's
45.07 mW entered the top's grid on one vertical line through its centre,
and the top's M7 straps near that line carried all of it, where the
partition's cells draw it along the whole strap. The drop on those lines
is the top's grid answering a load that the real block does not put on it.

Two changes followed:

* The views rule cuts each M6 supply strap of the partition's LEF into
  pin shapes of 10.8 um, one pitch of the top's M7 straps, overlapping by
  0.1 um, with the cuts at 1.08 um + k x 10.8 um from the partition's
  origin. Partition origins stand at x = 18, 360, 702 and 1044 um, and the
  top's M7 straps at 3.78 (VSS) and 9.18 um (VDD) modulo 10.8 um, so in every
  column each segment holds one top M7 strap of each net and the cuts fall
  between them. The script prints ``VDD 39 M6 straps as 1209 shapes`` and
  the same for VSS. The metal in the partition's GDS, its Liberty views, its
  netlist and its parasitics are unchanged.
* The spine's worst cells sat at the west end, at x 10 to 25 um, where each
  bump fed one 1.92 um M9 strap. A second M9 strap of each net now stands in
  the middle of each 8.88 um gap of the M9 pattern (VDD at 8.48 um and VSS at
  19.28 um, plus multiples of 21.6 um), 3.48 um from its neighbours as on
  M8. The bump points stay where they were; ``scripts/bump_sources.py
  --pitch 43.2 --every 4 --start VDD=1`` prints them from the eighth
  layout's DEF, equal point for point to the configuration's 528 per net.

Eighth layout
-------------

The top's flow ran from its floorplan with the new grid and views. Its ECO
ends as the seventh's did: 1,346 hold buffers taken out of paths that miss
setup, 22,091 nets routed again, setup 0.0 ps against
the ECO's margins and hold +8.3 ps at FF by the flow's extraction; the router
ends with no violation.

Sign-off's checks alone on the eighth layout
--------------------------------------------

A first run of checks alone (``--only`` with DRC among them) was stopped
after 1 h 35 min: while its DRC windows ran, the sign-off process itself grew
to 44 GB of the machine's 47 GB and no other job could start. It had passed
placement (4 of 4) and grid (7 of 7, both nets' grids connected). The second
run left DRC out and judged these (excerpt in ``dunleer_tdp_eighth.txt``):

==========================  =========  ==============================================
check                       verdict    note
==========================  =========  ==============================================
placement, grid             PASS       in the first run
macros                      PASS       the cut pin shapes agree with the partition's
                                       GDS
power                       PASS       each partition counts with the 45.07 mW of
                                       its own run; the top's own cells draw
                                       126.2 mW (its instance table), 486.7 mW in all
parasitics, corners         PASS
electrical                  PASS       13 of 13
slack                       PASS       setup at SS in func +7.0 ps on channel 7's
                                       ``write_data[50]`` PHY input (the lockup
                                       latch's 0.0 ps is time borrowed); hold +8.4 ps
                                       at FF on ``ring_in_frame[32]``; the shift mode
                                       +359.5 ps of setup
ir                          not ended  drop maps: VDD 1.23%, VSS 1.76% at worst,
                                       see below
routing                     not ended  195 markers in its first eight strips, see
                                       below
levels, goals               not ended  no verdict when the run was ended
==========================  =========  ==============================================

Static IR drop
~~~~~~~~~~~~~~

The IR check's analysis writes a drop map per net (``ir/VDD.voltage.csv``
and ``ir/VSS.voltage.csv`` in the run's folder); the figures below are read
from those maps, since the check itself gave no verdict before the run was
ended. Against the seventh layout (``dunleer_tdp_route_5.rst``):

=====================================  ==============  ==============
where                                  VDD             VSS
=====================================  ==============  ==============
worst partition supply, seventh        1.67% (ch. 7)   2.11% (ch. 5)
worst partition supply, eighth         0.15% (ch. 4)   0.33% (ch. 5)
worst spine cell, seventh              1.35%, west     1.80%, west
                                       end             end
worst spine cell, eighth               1.23%, west     1.76%, west
                                       end (12.6 um)   end (18.7 um)
spine cells beyond 1.5%, eighth        none            1,105
=====================================  ==============  ==============

The analysis reports 487 mW drawn from each net and reads every shape of
both nets as connected.

Routing check markers
~~~~~~~~~~~~~~~~~~~~~

Sign-off's routing check reads the routed nets back and judges the kit's LEF
rules in strips about 55 um wide, one OpenROAD job at a time between the
other checks' jobs, at 2 to 7 minutes a strip. In the first eight strips
(x 0 to 435 um, of about 26) it found 195 markers, all in the spine and none
over a partition: 109 end-of-line keep-out, 9 end-of-line spacing, 37 metal
spacing, 13 corner spacing and 27 minimum width, on M1 (12), M2 (29), M3
(83), M4 (15), M5 (52) and M6 (4). Half of them (97) lie in the first 37 um
of the west end. They sit on short wires at via landings; one is the 33 nm
M2 jog of ``phy_rd_data[2763]`` between its via to M3 and its via to M1 at
(1.88, 290.94) um, and many fall on a few lines of one y, such as
y = 320.90 to 320.92 um across 14 um of the spine. The flow's router ends
its last pass on the same layout with no violation, and the partition,
routed by the same flow, passes the same check in its whole run. The cause
of the difference is not settled.

Flat timing and scan shift
--------------------------

With the eighth layout's netlists and the parasitics of the second run above,
flat timing (both netlists, each copy's parasitics) passes in both modes:
setup at SS +8.1 ps on channel 7's ``rd_valid_q[1]`` (the lockup latch's
0.0 ps is time borrowed), hold at FF +0.3 ps on channel 5's
``write_data[36]`` PHY input in both modes, and the shift mode +359.5 ps.
Scan shift of all 32 top chains (85,724 flops, both netlists) passes, and
the four-state reset check passes.

Not done
--------

* No whole sign-off run of the top has ended, on any layout. On this machine
  such a run needs about seven and a half hours: sign-off runs one OpenROAD
  job at a time on the top's 444 MB database, its own process grows to 38 to
  44 GB while the DRC windows run, each mode's constraint audit takes about
  an hour and a half, and the IR and routing checks come last. A working
  session lands within six hours, and the machine is replaced between
  sessions.
* DRC, LVS, crossings and the constraint audits were not run on the eighth
  layout. Its changes from the seventh are the second M9 straps (1.92 um wide,
  3.48 um apart, the width and spacing of the M8 straps, which DRC passed on
  the sixth layout), the vias from M9 to M8 under them, and the ECO's cells
  and wires.
* The top's static IR drop: VSS reaches 1.76% at the spine's west end (1,105 cells beyond
  1.5%); VDD and the partitions' supplies are within 1.5% on the eighth layout.
* The routing check's markers in the spine (below): their cause is not
  settled, and the check has given no verdict on any layout.
