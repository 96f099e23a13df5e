dunleer_tdp: wells, bump rows and the release run (run dunleer_tdp route 8)
===========================================================================

The fourteenth layout of the top fixes the two misses of the thirteenth
layout's whole run (``dunleer_tdp_route_7.rst``): the n-wells that the thinned
fill cut off from their taps, and the VSS drop at the spine's west end. It was
built from an empty build folder at commit 1bb7c51 (the partition in 2 min,
the top in 8 min), and its ECO gives the thirteenth layout's figures: -90.1 ps
and -10.1 ps on OpenROAD's extraction before the first round, 0.0 ps and
+4.8 ps after it.

Wells
-----

The ECO now keeps every fill cell on the stretch of row between a cell and the
nearer tap of that row, besides the fill within 2 um of each cell. It found
18,504 such stretches and kept 414,109 of the 1,216,631 fill cells that it
placed, where the thirteenth layout kept 324,631.

Sign-off's LVS check alone on it (``--only lvs``, 15 min) then found no
n-well without a tap. Its only failed item was the pending row of the wells,
which had nothing left to fail under it and came off the list.

==========================  ===================  ====================
figure                      thirteenth layout    fourteenth layout
==========================  ===================  ====================
fill cells kept             324,631              414,109
n-wells with no tap         4,165                0
==========================  ===================  ====================

Bump rows
---------

The feed points of both nets stood on rows at y = 22.671 + 43.2k um, over
VDD's M8 straps but midway between VSS's, so each VSS bump's current ran
5.4 um along M9 before it reached M8. `scripts/bump_sources.py --land M8`
moves each point along its M9 strap onto the nearest M8 strap of its own net,
which puts VSS's rows at y = 17.28 + 43.2k um and VDD's at 22.68 + 43.2k um.
The layout is unchanged; only sign-off's power sources moved.

============  ===================  ====================
net           thirteenth layout    fourteenth layout
============  ===================  ====================
VDD           1.13%                1.13% (7.89 mV)
VSS           1.536% (10.8 mV)     1.16% (8.12 mV)
============  ===================  ====================

The largest current in a VSS branch fell from 3.9 mA to 1.49 mA, and VSS now
drops about as far as VDD. The IR row came off the pending list.

Scan shift
----------

The scan shift check of the fourteenth layout's final netlists (``make
scan-shift-dunleer_tdp``) shifted all 85,724 flops of the 32 chains without a
mismatch.

The first whole run
-------------------

The first whole run of the fourteenth layout (``signoff run
signoff/dunleer_tdp.toml -j 14 --record``, cores 0 to 13, started at 18:11
with the IR row still on the pending list) passed 28 checks. It failed only
the IR check's pending item, because nothing failed under that row any more.
It took 2 h 8 min, where the thirteenth layout's took 1 h 23 min: for its last
hour it shared the machine with the partition's sign-off run of the release
checkout, and its routing check ended last (7,627 s).

==============  ===================================================================
check           fourteenth layout, first whole run
==============  ===================================================================
slack           setup 0.0 ps at SS (``g_channel[7].u_channel/scan_out[15]`` to
                ``scan_lockup_31/D``), hold +4.9 ps at FF (``phy_wr_data[1495]``)
power           474.6 mW on the workload run at TT
ir              VDD 1.127%, VSS 1.160%, both at most 1.5%
lvs             7 of 7 items, 0 n-wells with no tap, 0 opens of 104,374 nets
drc             3 of 3 items, 258 rules run on the sampled windows
routing         6 of 6 items, 0 violations
==============  ===================================================================

Flat timing and the checks' own tests
-------------------------------------

Flat timing of both levels' final netlists and sign-off's parasitics of the
first whole run (``make flat-timing``) passes in both modes:

==========================  ==========  ==========
mode                        setup, SS   hold, FF
==========================  ==========  ==========
func                        0.0 ps      +4.9 ps
shift                       +319.4 ps   +4.9 ps
==========================  ==========  ==========

The own checks' tests on bad inputs (``make test-checks``) pass 6 of 6, the
flat timing cases included, after the change that leaves the partitions'
registers out of the port budgets' mean.

The first release run
---------------------

A first ``make signoff`` on a clean checkout of commit 379b50a (``-j 14``)
built both levels and passed the partition's whole run (SIGNOFF PASS, 28
checks, 17 min). The top's whole run was then ended by the kernel for want of
memory after 6 min, in its timing checks: sign-off's own process held 17 GB,
and flat timing, the checks' tests and the partition's release run were
running beside it. The project's own checks then ran to the end: scan shift,
the four-state reset check and flat timing passed, and the partition's RC
correlation failed as listed. A top's whole run needs the machine to itself,
as the thirteenth layout's first try showed, and the release run was started
again from an empty build with nothing else beside it.

The release run
---------------

``make signoff SIGNOFF_FLAGS="--record -j 14"`` on a clean checkout of commit
379b50a with an empty build folder, started at 21:00 with nothing else large
on the machine, gave SIGNOFF PASS at both levels. It ended after 2 h 12 min
with one own check open, the partition's RC correlation, which stands in the
pending list. The own checks ran one after another in the last 15 minutes.

============================  =====================================  ===============
step                          result                                 ended after
============================  =====================================  ===============
partition layout and views    built                                  2 min
partition whole run           SIGNOFF PASS, 28 checks                17 min
top layout                    built                                  21 min
top whole run                 SIGNOFF PASS, 29 checks (1 h 36 min)   1 h 58 min
RC correlation, partition     FAIL: M2 R +55.7%, M6 C +20.0%         \-
stage margins, partition      PASS: no endpoint that passed after    \-
                              the tree fails after routing
scan shift, both levels       PASS, 16 and 32 chains                 \-
four-state reset              PASS                                   \-
flat timing                   PASS: func 0.0 and +4.9 ps, shift      2 h 12 min
                              +319.4 and +4.9 ps
============================  =====================================  ===============

The top's run gives the figures of the first whole run: setup 0.0 ps at SS,
hold +4.9 ps at FF, 474.6 mW, IR drop 1.16% on VSS and 1.13% on VDD, and
LVS, DRC and routing pass. Its mutant check no longer lists survivor 27,
which the saturation testbench now catches. Survivors 95 and 99 remain, and
the testbench notes give the reasons. The verdict lines are in
``dunleer_tdp_signoff.txt`` and ``tdp_channel_signoff.txt``.

The partition's whole run with the release bars (``signoff run
signoff/tdp_channel.toml --release``) also gives SIGNOFF PASS, with 29
checks, its figures compared with ``signoff.csv``. The top's run with the
release bars was not made, because a second whole run of the top did not fit
in the time left after the release run.

Hand-off
--------

``make handoff`` on the release run's build, at commit 002adba (which only
corrects the run names in the manifest), wrote 46 files with none absent, and
both levels' view checks pass. Each timing view was written in a session of
its own, from constraints with no port driver. Against OpenSTA on the routed
netlists and parasitics, 473 to 474 of 480 sampled values of the partition's
models agree within 1 ps at each corner, and 393, 367 and 420 of 480 of the
quadrant's at SS, TT and FF, every one of them within 1.4 ps.
