dunleer_tdp: spine trunks and setup at SS again (run dunleer_tdp route 10)
==========================================================================

The sixteenth layout of the top keeps every repair of the fifteenth (the
partition of run tdp_channel route 4 with its M6 supply off the reserved tracks,
the shift mode's clocks, the stage-margin verdict) and meets setup at SS again,
by the spine's wiring alone: the RTL, constraints, partition and clock tree are
those of the fifteenth layout.

Cause
-----

The fifteenth layout, rebuilt on a new machine from the same files, read the
same -53.2 ps after the ECO on the flow's extraction. Its worst paths:

================================================  ========  ====================================================
endpoint                                          slack     what the path ran through
================================================  ========  ====================================================
column 3's ``mode_stage[0]``, ``clear_stage[0]``  -53.2 ps  the core reset from the die's centre: an AND2, two
                                                            inverters, then 20 BUFx12f 30 to 40 um apart and a
                                                            NOR2 midway (740 ps from clock to D)
channel 3's ``read_valid_n``                      -42.2 ps  the reset gating OR2 of the read valid, then 10 BUFx3
                                                            and BUFx6f to the PHY stage
channel 7's ``ue_q[1]``, ``ce_q[1]``              -43.3 ps  eight spine repeaters (BUFx8 at 120 um on M6), 80 ps
                                                            a step
channel 7's ``reg_addr[0]`` pin                   -34.4 ps  column 3's ``addr_q``, an INVx1 and three BUFx3 to the
                                                            north and south partitions
the lane test's ``state``                         -27.5 ps  spine repeaters, as ``ue_q``
================================================  ========  ====================================================

Two faults: wires whose loads lie apart along the spine (the reset, a column
register's two partitions, a gate shared by several stages) were left to the
resizer, which hung the loads on one net and chained small buffers along it at
0.8 to 1 ps/um; and the spine repeaters, at 24 fF a step on M6, ran at
0.67 ps/um. Swapping the spine repeaters for BUFx12f on the routed database and
its extraction cleared the second group (channel 7's reports and the lane test)
and left the first.

Change
------

* ``spine_trunks.tcl`` (before the spine repeaters): each wire with a load at
  least 150 um from its driver and loads spread over more than 40 um (352 wires)
  gets taps, one buffer for each 60 um stretch and half of the spine on the
  trunk's line (775), and held BUFx12f repeaters at the spine's 120 um pitch
  past them, east and west (1,347). The resizer buffers only the taps' own nets.
* The spine repeaters' logic pass uses BUFx12f (``SPINE_REPEATER_CELL``); the
  PHY wires and scan links keep BUFx8.
* ``pre_global_route.tcl``: the repair at global routing keeps 30 ps of setup
  margin. Without it, its hold repair padded PHY write-data captures of
  channels 5 and 7 where global route still read setup as met (an HB3xp67 and a
  BUFx2, 127 ps at SS), and 24 endpoints that passed after the tree failed
  routed before the ECO (worst -16.1 ps), which the stage margin check counts as
  lost.

===========================================  ================  ================  ================
flow's extraction                            fifteenth layout  trunks            trunks, 30 ps at
                                                                                 global route
===========================================  ================  ================  ================
setup before the ECO (with column 3's +70)   -117.2 ps         -24.1 ps          0.0 ps
setup after the ECO, worst register          -53.2 ps          +13.4 ps          (whole run below)
hold after the ECO                           +4.0 ps           +6.7 ps           +6.6 ps
stage margins, endpoints lost                0                 24                0
sign-off slack check                         -53.9 ps          +12.6 ps, hold    (whole run below)
                                                               +6.7 ps
===========================================  ================  ================  ================

Whole run
---------

``make signoff SIGNOFF_FLAGS="--record -j 14"`` on a clean checkout of commit
4a5e242, from an empty build folder. The partition gives SIGNOFF PASS with 28
checks and the figures of run tdp_channel route 4 (setup +8.7 ps, hold +0.6 ps,
45.80 mW, IR drop 0.60%). The top gives SIGNOFF PASS with
29 checks.

==========================  =========================================================
figure                      sixteenth layout
==========================  =========================================================
setup at SS                 +11.4 ps on the worst register path (PHY write data of
                            channel 0's PC 1 and channel 5's PC 0), 0.0 ps on the
                            chain 31 lockup latch, which borrows
hold at FF                  +6.6 ps
power at TT                 480.8 mW for the quadrant
IR drop                     VDD 1.09%, VSS 1.12% (at most 1.5%)
DRC, LVS, routing, grid     pass
crossings, exceptions, sdc  pass, in both modes
==========================  =========================================================

The top's run took 4 h 2 min, longer than the fifteenth layout's 1 h 48 min: the
hand-off below ran beside its first quarter hour, and its IR check ended
2 h 7 min, its DRC 2 h 56 min and its routing check 4 h 1 min into the run.
The top's verdict came 4 h 38 min after the run started; the own checks were
run beside it (below) and the landing did not wait for ``make signoff``'s own
sequence of them.

The project's own checks, on the release build's sign-off outputs (scan shift,
flat timing) and on the working build's layouts, whose final DEFs and netlists
are byte for byte those of the release build (stage margins, M6 reservation,
four-state reset, RC correlation):

========================  ==============================================================
check                     result
========================  ==============================================================
RC correlation            FAIL on the partition (listed), as before
stage margins, both       PASS at a margin of 0 (partition 18,792 of 18,792, top 47,987
                          of 48,093 endpoints passing after the tree, none lost)
M6 reservation, routed    PASS: 1,093 reserved tracks, all free
scan shift                PASS, 16 and 32 chains (85,730 flops at the top)
four-state reset          PASS
flat timing               PASS: func setup 0.0 ps (the lockup latch), func hold +6.6 ps,
                          shift setup +780.1 ps and hold +6.6 ps, the chain's
                          link from ck_core to ck_ring +2,620.2 ps setup and +4,745.3 ps
                          hold
========================  ==============================================================

Hand-off
--------

``make handoff`` on the working build, whose final DEFs and netlists are those
of the release build byte for byte (the GDS files differ only in their date
stamps), wrote 43 files, with the three optional partition reports left out
because that build had not made them. Both levels' view checks pass: each
timing view was written in a session of its own from constraints with no port
driver; 474 of 480 sampled values of the partition's models agree with OpenSTA
within 1 ps at each corner, the rest asking more than OpenSTA gives
(``slot_wr_pop[1]`` setup up to 8.9 ps, ``reg_addr[0]`` hold up to 5.3 ps at
SS); the quadrant's models agree within 1.5 ps everywhere, 410, 371 and 404 of
480 within 1 ps at SS, TT and FF. The partition's FF parasitics are the flow's
routed extraction byte for byte.
