tdp_channel: first synthesis and placement
==========================================

This run took the partition at full size from RTL to a legal placement with
``make place-tdp_channel`` (8 threads), and the top through synthesis with the
partition as a black box. Timing is read at the slow corner (SS, 0.63 V, 100 C)
with ideal clocks and placement parasitics (``make report-tdp_channel``).

Synthesis
---------

=================  ===============  ===============
figure             tdp_channel      dunleer_tdp
=================  ===============  ===============
cells              26,238           30,602
registers          7,230            12,651
cell area          3,982 um2        5,027 um2
SLVT share         0 %              0 %
=================  ===============  ===============

Cells are RVT and LVT only. An RTL edit during the runs took the partition to
26,225 cells (3,980 um2), which the third placement uses. The partition's area excludes the four SRAMs and the
field. Note that the top's 30,602 cells are over the ceiling of 24,000 in its
limits file, and over twice the planned 12,000: its registers alone (12,651) are
more than the plan counted for the in-flight address tags. The slot sequencer
holds 8,176 of them and the error log 2,474. After an RTL edit during the runs
the top gives 28,807 cells (11,807 registers, 4,733 um2), still over the ceiling.

Outline
-------

The outline script counts 4,509 um2 once the 7,230 flops are taken at the size of
their scan twins. The field's corner must stand on the 6 um grid, so the logic band
under the keep-out can only grow in 6 um steps. A band of 50 um gives 45.5 %, the
next (56 um) 37.8 %, and the script takes 50 um. The SRAMs fit into that band only
with a 1 um halo, so they span its whole height.

==========================  ==================
partition                   336 x 204 um
field                       (6, 54) to (330, 198)
keep-out                    (2, 50) to (334, 202)
logic band                  y = 0 to 50 um
SRAM pairs                  PC0 x = 40.6 to 127.0, PC1 x = 208.7 to 295.0
pins                        1,181 on M5, x = 26.4 to 309.6 um
scan                        16 chains of 450 to 452 flops
==========================  ==================

Placement
---------

``scripts/check_floorplan.py`` passes on the placed DEF, with a utilization of
49.3 % (target 47 % +/- 5 points). Its first run failed on the M6 reservation: the
kit's ``config.mk`` set ``MAKE_TRACKS`` unconditionally, so the partition's track
file was never read. The platform script now lets each level name its own tracks,
and the check passes. On the third placement the check lost two chains, because
it followed the first buffer behind a scan flop, which was a functional one. It
now searches the whole buffer tree for the next SI.

=====================  ============
worst setup slack      -209.8 ps
total negative slack   -42,092 ps
worst hold slack       -8.5 ps (ideal clocks, before the tree)
global route           13 % of the die over capacity, up to 358 %
=====================  ============

In the first run the worst paths all start at ``phy_wr_valid[1]``::

    710.0  710.0 ^ input external delay
     21.7  731.7 ^ phy_wr_valid[1] (in)
     45.9  777.5 ^ input866/Y (BUFx12f_ASAP7_75t_L)
     31.2  808.7 ^ _41136_/Y (AND2x4_ASAP7_75t_L)
     ...
     45.2 1067.6 v _47238_/Y (OA211x2_ASAP7_75t_L)
          1067.7 v u_pc1.u_stage.ready$_SDFF_PP0_/D (SDFHx1_ASAP7_75t_L)
    -209.8   slack (VIOLATED)

The input budget gives the partition 172 ps after the top's 410 ps and 300 ps of
spine wire. The W0 stage (``u_stage`` of each PC) needs eight levels there: the
input buffer, the accept term (valid and ready), three inverters that drive the
enables of 256 data flops, and the next-state logic of ``ready`` and
``write_valid``. The other endpoints of the top five are the W0 data flops, 130 ps
short. Either W0 registers ``phy_wr_valid`` and the data before it decides, or the
phy budget of the partition shrinks (a spine register stage at the far channels).

The congestion peaks at (259, 54) um, at the field's pin edge right above PC1's
bank 0. At 50 um the logic band is no taller than an SRAM with its halos, so the
SRAMs reach from the pins to the keep-out. The field's lane pins above them can
only run sideways in the 4 um keep-out strip (the SRAMs block M1 to M4 and the
field M1 to M5) to reach logic in the columns, and the band under it also carries
the 1,181 partition pins and the SRAM pins. The next step of the 6 um grid
(a 56 um band, 37.8 %) leaves a channel of about 5 um over the SRAMs. That, or
moving each SRAM pair away from the lane pins it covers, is the next floorplan
trial, judged at placement.

The floorplan stage's own timing repair ran before any script had set the
platform's dont-use list, and left 3,375 ``INVxp33``, 654 ``NOR2xp67`` and 46 other
fractional-drive cells in the placed design. The outline script now sets the list
first, and the second placement has none of them.

=====================  ==============  ==============  ==============
figure                 first           second          third
=====================  ==============  ==============  ==============
fractional cells       4,075           0               0
utilization            49.3 %          49.1 %          49.1 %
worst setup slack      -209.8 ps       -161.5 ps       -150.0 ps
total negative slack   -42,092 ps      -47,845 ps      -46,680 ps
worst hold slack       -8.5 ps         -8.1 ps         -9.2 ps
congestion peak        358 %           442 %           400 %
=====================  ==============  ==============  ==============

The third run differs from the second only by the field's 10% derate in the SDC
(below), which the placer's timing weights saw.

In the second run the worst paths still start at ``phy_wr_valid``, now ending at
the W0 data flops of PC0: the accept term drives 61 loads through a slew buffer
(89 ps) before the data mux, eight levels in all. The total grew because more
W0 data flops fail by about 160 ps, and the stronger cells are gone from the
congestion peak, which rose with them. The picture is of the third run.

The 580 failing endpoints of the third run, by register group:

=========  ===========  ==========================================================
count      worst (ps)   endpoints
=========  ===========  ==========================================================
256        -150.0       ``u_pc1.u_stage.write_data`` (W0 data, PC1)
254        -108.0       ``u_pc0.u_stage.write_data`` (W0 data, PC0)
9          -141.7       ``u_stage.ready``, ``ahead_count``, ``write_valid``, ``write_entry``
58         -58.3        ``phy_rd_data`` ports, from the realignment flops
1          -77.3        ``phy_wr_ready[1]`` port, from ``u_stage.ready``
1          -40.9        ``u_pc0.u_lanes.wr_lane`` (T)
=========  ===========  ==========================================================

Every W0 miss comes from ``accept`` (``phy_wr_valid && ready``) in
``tdp_wr_stage``, which enables the 256 data flops and also selects the next
value of ``ready``. If the data flops are enabled by ``ready`` alone, the port
drives only ``write_valid`` and the ``ready`` mux. The output misses are flop,
inverter and port buffer (65 + 72 + 88 ps) against the 172 ps that the 710 ps
budget leaves. No RTL change fits that budget, so either the spine carries a
register stage for the far channels or the partition's share of the PHY budget
grows. The read side (R0 to R3, the syndrome trees) and the SRAM-to-E1 path
meet at placement.

Early sign-off
--------------

``make early-tdp_channel`` runs ``signoff run --early`` on the placed DEF. Its
first run failed ``exceptions`` (the shift SDC's case analysis had a one-word
comment) and ``sdc`` (the field's three views carry the same budget, so sign-off
takes them for a typical view and asks for 10% of derate, as on the SRAM). Both
are mended in the SDC. What remains is the port budgets, which
``signoff/tdp_channel.toml`` does not list yet::

    FAIL  sdc          12 of 20 items passed
          fail input_delay/func: ... no [[timing.port]] gives input_ns (the SDC has [0, 0.3] ns as written at SS)

With ``[[timing.port]]`` entries that repeat the SDC's budgets (``phy_*`` 0.71 ns,
every other port 0.30 ns in func, 5.0 ns in shift, driver ``BUFx4_ASAP7_75t_R``,
5 fF) in a trial copy of that file, the early run gives SIGNOFF PARTIAL.

Not done
--------

Clock tree, routing and the whole sign-off run were not done. The shift mode was
timed only by the early run, with ideal clocks.
