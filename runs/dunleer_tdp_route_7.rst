dunleer_tdp: clock trunk, hold cells and fill
=============================================

These runs took the top from its eighth to its twelfth layout (commit 3d4cb8a,
which differs from the eleventh, commit d986db6, only in the names of the
partition clock branches), on the partition of commit abb72cc, rebuilt with
the kit's RC values after the fitted values of ``tdp_channel_rc_1.rst`` missed
sign-off. They replace the
stock clock tree of ``ck_core`` with a trunk laid from the floorplan, let hold
repair use the kit's hold cells, keep fill next to the cells only, and spread
the PHY stages over wider regions at the spine's ends.

The eighth layout's clock and hold
----------------------------------

The stock tree built ``ck_core`` from a centre of its own through BUFx12
stages of about 100 um. It balanced every sink to the latest one, the
partitions' internal registers (pin plus the view's 201 to 242 ps), and so
put the partition pins at 695 to 729 ps and the top's registers at 920 to
984 ps at SS. A trace of one PHY stage flop at each spine end showed the
path: 313 ps to x = 637 um, then out to the end through eight more stages at
about 0.4 ps/um, then five levels of register tree (180 to 190 ps). With
the partitions' pins taken off the tree, the top's registers alone still
landed at 818 to 882 ps, so the depth came from the tree's shape and not
from the partitions.

Each PHY input's hold check counts from the port registers' mean arrival
with no common path credited, so the 5% derates cost 0.1 L at a latency L,
about 97 ps of the 130 ps of padding that each PHY input took. The repair
paid it with BUFx2 and BUFx4 cells, about 45,000 of them, a third of the
top's logic instances.

The trunk
---------

``flow/dunleer_tdp/clock_trunk.tcl`` builds the H-tree of the plan's "Clock
distribution" before the tree step: a BUFx24 root at the port, four steps
of 172 um to the centre of the spine's centre line, two to each half's
middle and one to each of the four taps at the partition columns' x, and a
BUFx16f branch from each tap to each of its two partition pins. The top's
sinks hang on a root beside the tap of their quarter, the error log's clock
gates on a root of their own, and the tree builder builds only the trees
below those roots. ``clock_balance.tcl`` then adds BUFx12f delay buffers
between a tap and a group's root until every group reaches the latest
group's mean, judging a group that holds PHY or command port registers by
those alone.

From the tree step's log (estimated wires, SS):

========================================  ===============  ===============
point                                     eighth layout    twelfth layout
========================================  ===============  ===============
partition clock pins                      695 to 729 ps    523.1 to 525.8 ps
top groups before balance                 n/a              676 to 740 ps
top registers after balance               920 to 984 ps    730 to 742 ps
PHY stages, west and east (port means)    n/a              736.1, 740.2 ps
delay buffers added                       n/a              10
========================================  ===============  ===============

The trunk's cells and places follow from the partitions' placement alone:
the ninth to twelfth layouts put the partition pins at the same 523 to
526 ps.

Hold cells and fill
-------------------

Hold repair after the tree, at global routing and in the ECO may use
HB3xp67 and HB4xp67 (``hold_cells.tcl``). Freeing HB1xp67 and HB2xp67 as
well (the ninth and tenth layouts) brought 10,100 of those small cells
without fewer instances in all, so they stay barred.

The spine is about 5% cells. The ECO now removes every fill cell more than
2 um from a cell or tap in its row, as rows already end at the partitions.

========================================  ===============  ===============
                                          eighth layout    twelfth layout
========================================  ===============  ===============
instances in the top's DEF                1,348,965        447,502
fill (decap and filler)                   1,202,904        324,631
taps                                      29,163           29,163
logic instances                           116,898          93,708
hold cells                                about 45,000     20,597
DEF size                                  323 MB           225 MB
========================================  ===============  ===============

The PHY stages
--------------

At 35% the PHY stage regions were 21.7 um wide at the west end and 16.2 um
at the east end, and the west end's first 40 um of spine drew 32.7 mW
(3.0 W/mm2): 12.9 mW of flops, 7.2 mW of hold cells, 7.2 mW of repeaters and
4.0 mW of clock (eighth layout, sign-off's power check). Its VSS dropped
1.76%. At 18% the regions are 42.2 and 31.5 um wide.

The partition
-------------

The partition was laid out again from the committed files with the kit's
values, and its ECO now buffers any port that meets logic: the rebuild put
a BUFx4 on ``phy_wr_valid[0]`` and ``[1]``. Its whole sign-off run (commit
abb72cc, run tdp_channel route 3) gives SIGNOFF PASS with setup +6.9 ps at
SS, hold +1.0 ps at FF (+1.5 ps on route 2), 45.07 mW and an IR drop of
0.73%.

Sign-off of the twelfth layout
------------------------------

The whole sign-off run of the twelfth layout (``signoff run
signoff/dunleer_tdp.toml -j 12 --record``, cores 0 to 11) started at 05:19
and did not end: its machine was shut down before it ended, so it left no
record. When it was last read, 2 h 33 min after its start, the routing check
had done 20 strips, the DRC 251 of its 1,988 windows, and LVS had not
started. Its checks' verdicts then:

==================================  =========  =============================================
check                               verdict    figure
==================================  =========  =============================================
lock, size, structure, design,      PASS
bench, crossings, placement,
coverage, equiv, gatesim, rtl,
mutants, parasitics, electrical,
corners, grid, macros, sdc,
exceptions, constrained, clocks
power                               PASS       113.5 mW for the top's cells (126.2 mW on the
                                               eighth), 474.1 mW for the quadrant; hold cells
                                               5.4 mW (about 19 mW on the eighth)
slack                               FAIL       setup at SS -64.3 ps on 34 of 43,885 endpoints,
                                               see below; hold +6.9 ps at FF, +29.1 ps at SS
                                               (+8.4 ps at FF on the eighth)
ir                                  FAIL       VSS 1.506% against 1.5%, three cells beyond it,
                                               the worst ``clkbuf_5_7__f_ck_leaf_root_0``
                                               at (30.3, 432.0) um at the west end; VDD
                                               1.124% at the east end (x = 1,374 um); the
                                               partitions' supplies 0.245% and 0.40%
routing, drc, lvs                   none       not ended (see above)
==================================  =========  =============================================

Clock insertion from sign-off's reports, with the 5% derate taken out:

=========================================  ===============  ===============
point                                      eighth layout    twelfth layout
=========================================  ===============  ===============
PHY stage registers at SS                  about 864 ps     about 745 ps
PHY stage registers at TT                  about 670 ps     about 611 ps
PHY stage registers at FF                  about 559 ps     about 520 to 538 ps
partition clock pins at SS                 n/a              584 ps
=========================================  ===============  ===============

The eighth layout's figures are the late arrivals of the integration notes
(906.7, 704.0 and 586.7 ps) divided by 1.05.

The setup miss
--------------

The 34 endpoints lie in channels 3, 6 and 7 and fall into three kinds:

=====================================  ===========  ======================================================
kind                                   worst        example
=====================================  ===========  ======================================================
spine path across two taps             -64.3 ps     ``g_channel[7].kind_stage[0][2]`` (west tap) to
                                                    ``kind_stage[1][2]`` (east tap)
partition output into a spine          -35.5 ps     ``g_channel[3].u_channel/err_par[1]`` to ``par_q[1]``;
register                                            ``phy_rd_valid_n[0]`` to the PHY stage's
                                                    ``read_valid_n`` (-25.8 ps)
PHY write input (22 endpoints)         -9.0 ps      ``phy_wr_data[3861]`` to channel 7's PHY stage
=====================================  ===========  ======================================================

The first kind is the case that the review of the clock section listed as
C7. The worst path runs through eleven BUFx8 repeaters; its launch clock
arrives at 801 ps late and its capture clock at 702 ps early, and the
credit for the common path ends at the trunk's centre (39.5 ps), so the
derates on about 470 ps of each side's branch cost about 45 ps.

The second kind comes from the balance. At sign-off the taps stand at about
517 ps at SS and the partition pins at 584 ps (with the derate taken out),
where the tree step estimated 480 and 524 ps, while the top's PHY stages
land at about 745 ps against an estimate of 740. The routed trunk and
branches run slower than estimated and the register trees faster, so the
partitions' registers (pin plus 201 to 242 ps) now land about 55 ps after
the top's, and every path from a partition into the spine loses that. This
is the case that the review listed as C1. The third kind, on the PHY
inputs that hold cells pad, misses by at most 9.0 ps.

The flow's ECO read none of these misses. Loaded in the layout tool with
the ECO's own extraction, the worst path reads +18.2 ps, and with sign-off's
parasitics -64.5 ps (sign-off: -64.3 ps), so the timers agree and the
extractions do not. The layout tool's extraction gives the spine's long
repeated wires about 12% less delay than sign-off's OpenRCX (611 against
686 ps over the worst path's ten repeater steps), and the partition pins'
clock the same (610.8 against 613.6 ps late). The ECO now extracts as
sign-off does: it writes the DEF and runs OpenROAD's extraction with the
kit's rules and via resistances (``flow/dunleer_tdp/extract.tcl``), and
repairs on that. Flat timing agrees with sign-off (-64.3 ps setup at
SS, +6.9 ps hold at FF; shift mode +319.4 and +6.9 ps).

The project's own checks on the twelfth layout: scan shift of all 32
chains (85,724 flops) passes; flat timing fails on the setup miss above.

The thirteenth layout
---------------------

The thirteenth layout (commit 2cfb4eb, rebuilt from the committed files at
commit 79e0252 on a new machine: the partition in 2 min, the top in 7 min)
differs from the twelfth only in the ECO, which now repairs on OpenROAD's
extraction. Its first round read -90.1 ps of setup and -10.1 ps of hold on
that extraction, and ended at 0.0 ps and +4.8 ps, with 5,131 hold buffers
and 1,752 cells resized; the DEF holds 448,487 instances (447,502 on the
twelfth).

Sign-off's timing checks alone on it (``signoff run signoff/dunleer_tdp.toml
--only parasitics,slack,electrical,corners,placement -j 12``, 7 min) pass
parasitics, electrical, corners and placement, and every slack item:

==========================  ==============  ===================================================
item                        slack (ps)      worst path
==========================  ==============  ===================================================
setup, func, SS             0.0             ``g_channel[7].u_channel/scan_out[15]`` to
                                            ``scan_lockup_31/D``
setup, func, TT and FF      +88.2, +157.5
hold, func, FF              +4.9            ``phy_wr_data[1495]`` to channel 2's PHY stage
hold, func, SS and TT       +28.3, +12.7    ``ring_in_frame[41]`` to ``u_ring_slave.cross_addr[9]``
setup, shift, SS            +319.4
output setup and hold       +165.8, +50.4   PHY read outputs
==========================  ==============  ===================================================

The slack check then failed only because the pending list still held the
setup row, which came off. The partition's whole run on the rebuilt
partition (commit 79e0252, ``--record``) gives SIGNOFF PASS with setup
+6.9 ps, hold +1.0 ps and 45.07 mW, as on route 3.

The thirteenth layout's whole run
---------------------------------

The whole sign-off run of the thirteenth layout (``signoff run
signoff/dunleer_tdp.toml -j 14 --record``, cores 0 to 13, commit 79e0252,
started at 10:48) ended after 1 h 23 min with SIGNOFF FAIL: 27 checks pass,
LVS fails and the IR drop stays open on its pending row. Its figures are in
``signoff.csv`` and an excerpt in ``dunleer_tdp_signoff.txt``.

==================================  =========  =============================================
check                               verdict    figure
==================================  =========  =============================================
lock, size, structure, design,      PASS       setup 0.0 ps at SS, hold +4.9 ps at FF;
bench, crossings, placement,                   474.6 mW for the quadrant; 96,209 timed
coverage, equiv, gatesim, rtl,                 endpoints
mutants, parasitics, electrical,
corners, power, slack, grid,
macros, exceptions, clocks,
constrained, sdc, levels, goals
routing                             PASS       over the whole die
drc                                 PASS       1,988 of 9,940 windows; 1,862,943 markers of
                                               16 rules that stock blocks break too
ir                                  OPEN       VSS 1.536% (10.8 mV) at
                                               ``clkbuf_5_7__f_ck_leaf_root_0_net`` (30.3,
                                               432.0) um, ten cells beyond 1.5%; VDD 1.13%
lvs                                 FAIL       wells: 4,165 n-wells reach no tap, where the
                                               ECO took fill out of the open stretches of
                                               row between cells and taps
==================================  =========  =============================================

The IR drop maps
~~~~~~~~~~~~~~~~

VSS drops about twice as far as VDD everywhere: medians 0.55 and 0.13 mV in
the middle of the spine, 6.28 and 3.44 mV in its west end (x < 45 um). Near
a bump VSS already stands about 0.5 mV above VDD in the middle of the spine,
and about 3 mV above it in the west end. The cause is the bump plan: each
net's bumps stand on rows at y = 22.671 + 43.2k um, which lie on VDD's M8
straps (y = 11.88 + 10.8k um) but midway between VSS's (y = 6.48 + 10.8k
um), so a VSS bump's current runs 5.4 um along its M9 strap each way before
it reaches M8. The VSS bump at (46.28, 368.27) um carries 3.9 mA along each
of those stretches, where VDD's largest branch carries 1.8 mA on M8. The
next step puts each net's bump rows on its own M8 straps.

The LVS miss
~~~~~~~~~~~~

Fill that stayed within 2 um of the cells left 4,165 n-wells with no tap:
a cell's n-well reaches a tap only through the wells of the cells and fill
in between. The next step keeps the fill on the stretch of row between each
cell and the nearer tap of its row as well.

Flat timing and scan shift
~~~~~~~~~~~~~~~~~~~~~~~~~~

Flat timing first read -17.2 ps of setup on a PHY input, where sign-off
reads 0.0 ps: the SDC's budgets count from the mean clock arrival of the
registers that the timer sees, and flat the partitions' registers moved
that mean by about 50 ps. With the partitions' registers left out of the
mean while the SDC is read, as in the level's sign-off, it reads setup
0.0 ps and hold +4.9 ps at FF in the functional mode, and +319.4 and
+4.9 ps in shift mode. Scan shift was not run again on the thirteenth
layout.
