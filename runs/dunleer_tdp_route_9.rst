dunleer_tdp: ring node, shift timing and stage margins (run dunleer_tdp route 9)
================================================================================

The fifteenth layout of the top carries three RTL repairs in the ring node and
the error log, the shift mode's new clocks, and the partition with its M6 supply
off the reserved tracks (run tdp_channel route 4). Stage margins are now judged
at both levels against the routed extraction before the ECO.

RTL
---

Each repair has a bench run that fails on the RTL before it and passes after
it (``tb/README.rst``):

=========================  ===========================================  ==========================================
run                        before                                       after
=========================  ===========================================  ==========================================
``ring_log``, full ring    0 of 8 reads of ID answered in 1,600 ring    all 8 answered within 50 ring cycles, 4
                           cycles                                       to 6 cycles from take to answer
``ring_log``, empty log    LOG_STATUS 0x00000100 after one pop, n mod   0x00000000 after every pop that empties
                           256 in [15:8] after n                        the log
``ring_core_reset``        23 of 28 writes answered with kind 3 hold    every kind-3 write leaves the register at
                           the written value                            0; takes at ring edges -3 to 2 of the
                                                                        reset's rise, each answered within 4 ring
                                                                        cycles
=========================  ===========================================  ==========================================

The bench now has 12 runs, the most that sign-off takes, so the empty-log case
runs after the full-ring case in one run. Sign-off's mutant check on the CI
subset passes with the same two survivors, now numbered 96 and 100.

Shift mode
----------

``ck_ring`` is generated from ``ck_core`` in the shift mode, with 1 ns of
uncertainty between them, and the crossing's exceptions are gone from that mode.
The first flat timing with the new clocks failed hold by 1,497 ps on the
crossing's functional paths into D pins, since the ring's tree is about 500 ps
shorter than the core's H-tree; with scan_en held, those pins capture nothing,
and only they are cut. ``scan_out[31]`` counts from ``ck_ring``. Flat timing of
the flow's netlists and extraction (fifteenth layout) then times the chain's
link from the ``ck_core`` lockup latch into the ring node at +2,646.2 ps of
setup and +4,729.6 ps of hold; with the old constraints the same check fails, as
no hold path from ``ck_core`` to ``ck_ring`` is timed. Sign-off's crossings check
passes (it searches the functional mode only).

Stage margins
-------------

The verdict now compares every endpoint after the tree (4_cts, placement
estimates) with the routed extraction before the ECO (5_3_fillcell). Setup
decides, and hold is shown. Both levels keep a setup margin of 0:

===================================  =========================  ==================  =================
layout                               passing after the tree     failing routed      margin needed
===================================  =========================  ==================  =================
partition, fourteenth layout's       18,792 of 18,792           0                   none
top, first build (7 threads)         47,877 of 48,093           8                   +106.3 ps
top, fifteenth layout                47,887 of 48,093           0                   none
===================================  =========================  ==================  =================

The first top build's eight losses were PHY write-data captures of channels 3
and 7 that passed after the tree by 90 to 106 ps: their routed clock and data
arrivals each moved about 47 ps against them, which placement's RC does not
foresee (the RC correlation row). No margin that the tree's repair can reach
(its estimate reads -337 ps) covers that, so the check stays fragile at the
top until the top's RC is fitted.

ECO
---

The top's ECO ended, on the flow's extraction, at:

===========================================  ===========  ==========
partition under the top                      setup (ps)   hold (ps)
===========================================  ===========  ==========
fourteenth layout's (old M6 straps)          -22.5        +3.9
M6 off the tracks, BUFx4 kept                -6.3         +2.8
M6 off the tracks, no BUFx4 (kept)           -53.2        +4.0
===========================================  ===========  ==========

The first row's worst endpoints are column 3's register-bus captures, which the
ECO times with 70 ps of extra uncertainty; its worst other endpoint read
-12.5 ps. In the kept layout the misses lie on the spine's long paths to and
from the east column's partitions (``g_channel[7].ue_q[1]`` -43.3 ps, channel
3's ``read_valid_n`` -42.2 ps, channel 7's ``reg_addr[0]`` -34.4 ps), on the
core reset from the die's centre to column 3's stages (-53.2 ps, through 25
buffers placed by the resizer), and on the lane test's state (-27.5 ps). The
partition's outputs are not the cause: channel 7's ``err_ue[1]`` leaves the
partition 415.5 ps after its clock pin in the kept layout and 408.5 ps with the
old partition, where the same path met -12.5 ps. The spine's placement moved
between the builds, and that is where the next step lies.

Whole run
---------

``make signoff SIGNOFF_FLAGS="--record -j 14"`` on a clean checkout of commit
63cdd44, from an empty build folder with nothing else large on the machine
for the top's run, ended after 2 h 13 min with the own checks open for RC
correlation and flat timing (``signoff: open: rc-tdp_channel flat-timing``). The partition
gives SIGNOFF PASS (run tdp_channel route 4). The top's whole run took
1 h 48 min and gives SIGNOFF OPEN: 28 checks pass and slack fails, which
stands in the pending list.

==========================  =========================================================
figure                      fifteenth layout
==========================  =========================================================
setup at SS                 -53.9 ps, 22 of 43,897 endpoints, -564.8 ps in all
                            (``top_reset_q`` to column 3's ``mode_stage[0]``)
hold at FF                  +2.5 ps
power at TT                 480.9 mW for the quadrant
IR drop                     VDD 1.248%, VSS 1.246% (at most 1.5%)
DRC, LVS, routing, grid     pass
crossings, exceptions, sdc  pass, in both modes
==========================  =========================================================

The fourteenth layout read setup 0.0 ps, hold +4.9 ps, 474.6 mW and an IR drop
of 1.16% on VSS. The top's drop rose because each partition's current now
enters through thin straps at 0.576 um instead of 0.288 um straps at 5.4 um,
and stays within its limit.

The project's own checks in the same run:

========================  ==============================================================
check                     result
========================  ==============================================================
RC correlation            FAIL on the partition: M2 R +55.6%, wire -clock R +112.1%
stage margins, both       PASS at a margin of 0 (partition 18,792 of 18,792, top 47,887
                          of 48,093 endpoints passing after the tree, none lost)
M6 reservation, routed    PASS: 1,093 reserved tracks, all free
scan shift                PASS, 16 and 32 chains
four-state reset          PASS
flat timing               FAIL: func setup -53.9 ps (the slack row's cause), func hold
                          +2.5 ps, shift setup +766.5 ps and hold +2.5 ps, the chain's
                          link from ck_core to ck_ring +2,622.3 ps setup and +4,749.8 ps
                          hold
========================  ==============================================================

The timer warns that the generated ``ck_ring`` has no path from its master, as
the two clocks enter at separate ports from one tester source; sign-off's
clocks check passes.
