dunleer_tdp first placement
===========================

This run takes the synthesized top (28,799 instances, the eight channels as
black boxes) through floorplan, pins, power grid and global placement, and
reads the PHY paths at the slow corner. You rebuild it with
``make place-dunleer_tdp`` once the partition's views are in
``build/tdp_channel/views``. All slacks rest on the partition's timing view,
not on flat timing, so they are estimates.

.. image:: dunleer_tdp_place.png

The picture shows placement density: the region of the top logic (ring node,
crossing, register bus, slot sequencer, lane test and error log) at the west
end of the spine, between the two PHY pin bands, and the repeater chains of the
PHY wires spread along the spine.

Floorplan
---------

The die follows from the partition outline (336 x 204 um, TSV field corner at
6, 54 um). The spine height is set by the 2:1 aspect, since the wires alone
need only 171 um: 5,320 wires at the west end over half of the M2, M4 and M6
tracks (62.4 tracks/um).

===============================  ==============================================
Item                             Value
===============================  ==============================================
Die                              1374 x 690 um (aspect 1.991)
Partition pitch                  342 um (6 um channels)
North row (R0), channels 0-3     y = 480 um, x = 6, 348, 690, 1032 um
South row (MX), channels 4-7     y = 6 um, same x
Spine                            270 um (y = 210 to 480 um)
TSV sites                        all eight fields on one 6 um grid (checked)
West pins                        4,128 PHY pins 48 nm apart, 657 others
                                 from y = 311 to 379 um
East pins                        4,128 PHY pins 64 nm apart
===============================  ==============================================

Results
-------

=====================================  =============================
Figure                                 Value
=====================================  =============================
Placed standard cells                  59,336 (and 28,660 tap cells)
Planned PHY repeaters                  23,937 BUFx8 (LVT), 120 um apart
Spine utilization                      2.8% of 364,486 um2 of rows
Top logic region                       128 x 68 um, 50.2% full
Global route overflow                  8,291 gcell edges (M4 3,375,
                                       M6 4,904), tightest gcell 85%
Worst slack, all paths                 -708 ps (scan_out, see below)
=====================================  =============================

PHY paths at SS, worst slack in ps:

=========  ===============  ===================
Channel    Placement RC     Global route RC
=========  ===============  ===================
0          60               56
1          -258             -263
2          -317             -248
3          13               12
4          60               39
5          -259             -269
6          -336             -295
7          14               33
=========  ===============  ===================

With global route parasitics, 1,578 of 4,112 PHY inputs and 1,413 of 4,144
PHY outputs miss. The worst input path runs from ``phy_wr_data[3099]`` on
the east edge to channel 6 (about 700 um) through six repeaters of 87 to
98 ps each::

    410.0  410.0 v input external delay
     23.9  433.9 v phy_wr_data[3099] (in)
     95.5  529.4 v phy_repeater_6904_1.../Y (BUFx8_ASAP7_75t_L)
    ...
     87.4  982.0 v phy_repeater_6904_6.../Y (BUFx8_ASAP7_75t_L)
     35.1 1017.1 v g_channel[6].u_channel/phy_wr_data[27] (tdp_channel)
   -179.2  729.8   clock network delay (ideal)
   -295.8          slack (VIOLATED)

Diagnosis
---------

The repeated PHY wire runs at about 0.8 ps/um at SS with the platform's
placement RC, against the 0.3 to 0.4 ps/um that the plan assumed. Each
120 um stage costs about 90 ps, most of it buffer delay at 0.63 V. The near
channels (0, 3, 4, 7) meet the 410 ps budget with 12 to 60 ps to spare. The
far channels (1, 2, 5, 6) miss by 250 to 300 ps, which is three stages, so
no choice of repeater closes them. A port register stage at the spine ends
for at least the far channels is needed.

The first placement fenced all top logic in a 33 um strip over the whole
spine height. Every PHY wire had to cross it, and global routing overflowed
303,001 gcell edges, up to 646% at the strip's east edge. Moving the region
into the band between the two west PHY pin bands, and packing the PHY pins
toward the rows to widen that band, removed the crossing:

================================  ===========  ==========
Top logic placement               Overflow     Tightest
================================  ===========  ==========
Full-height strip, 33 x 270 um    303,001      646%
Middle band, 128 x 68 um          3,358        107%
================================  ===========  ==========

Timing-driven placement and the resizer build chains of small cells on
the PHY wires. ``phy_repeaters.tcl`` removes them after global placement and
plans a BUFx8 every 120 um along each wire's path, held with dont_touch. On
a stand-in abstract of the planned size (estimate), this moved the worst PHY
input from -157 to -119 ps and the worst output from -177 to -171 ps with
global route parasitics. The overflow on the stand-in rose from 3,358 to
6,930 edges, nearly all on M4 and M6, where the repeaters' pins pull wires
down.

The scan outputs give the worst paths (-708 ps from channel 3's chain to
``scan_out[12]``), because the functional SDC times ``scan_out`` at 300 ps
at full speed across about 1,100 um. Those ports only matter in shift mode.

The partitions' inputs are captured 179 ps early and their outputs launched
230 ps early in these reports, which is the partition view's own clock
insertion before the top has a clock tree. The figures above include it.

Not done
--------

- Clock tree, routing and extraction. All slacks are from placement or global
  routing estimates.
- The power grid is built but not analysed: M8 and M9 have no resistance in
  the platform, and no IR drop or via DRC was run. The M2 to M7 stacks and the
  M6 to M7 and M8 to M9 cut pitches are unverified.
- ``signoff --early`` was not run on this DEF.
- The planned repeaters are not sized by later repairs (dont_touch). PHY
  wires with a second load, such as ``phy_rd_valid``, which the top logic
  also reads, keep the resizer's chains.
- The synthesized top has 28,799 instances, over the 24,000 cell ceiling.
