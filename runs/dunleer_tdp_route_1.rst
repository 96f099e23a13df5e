dunleer_tdp port stage, scan, clock tree and routing
====================================================

This run takes the top with the PHY port stage (30,539 synthesized cells, 19,548
flops) from floorplan to a routed, filled and merged GDS, and through sign-off.
You rebuild it with ``make finish-dunleer_tdp`` once the partition's final views
are in ``build/tdp_channel/views`` and its GDS and DEF in
``build/tdp_channel/final``. Intermediate stages have their own targets
(``place-``, ``cts-``, ``grt-``, ``route-`` and ``eco-dunleer_tdp``), and
``make stage-report-dunleer_tdp TOP_STAGE=6_final`` prints the PHY paths of each
channel. ``make signoff-timing-dunleer_tdp`` and ``make signoff-dunleer_tdp`` run
sign-off.

.. image:: dunleer_tdp.png

Floorplan
---------

The partition's M3 and M5 pins stand on its own tracks, 0.036 and 0.048 um
apart. With the partitions' west edge at x = 6 um, 4,720 of their pins fell
between the top's M3 tracks and the router found no access to them. The
partition origin must therefore fall on a multiple of 0.144 um as well as on the
TSV grid, which moves the first column to x = 18 um.

=============================  ====================================
Item                           Value
=============================  ====================================
Die                            1398 x 702 um
Columns                        x = 18, 360, 702, 1044 um
North row (R0), channels 0-3   y = 486 um
South row (MX), channels 4-7   y = 6 um
Spine                          270 um (y = 216 to 486 um)
=============================  ====================================

PHY port stage
--------------

Each channel's 1,032 stage flops are fenced during global placement in a strip
at their own end of the spine, beside their pin band (21.7 x 49.5 um at the
west end, 16.2 x 66.4 um at the east end, about 41% full). The repeaters of the
stage-to-partition wires are planned after global placement as before, with a
first BUFx8 2 um from each stage flop, since a flop alone cannot drive 120 um of
wire. 27,860 BUFx8 stand on 8,256 wires (3.4 m in all).

Legalization keeps every cell that is not in a region out of the region's rows.
With the regions left in place, a planned repeater beside its flop was pushed
1,346 um east and one PHY wire lost 11.6 ns, so all regions are lifted as soon
as global placement ends. The same holds for the spine registers: a band of
regions along the partitions pushed the repeaters out, so the last slot stages,
the column registers, the selects and the partition resets are instead moved
beside their partition's control pins after global placement, together with the
two levels of gates behind them. The core reset register and its inverter tree
are fenced at the die's centre during global placement, from where they reach
both spine ends within a cycle.

Scan
----

The top's flops are swapped for SDFH after the floorplan, and 32 chains are
stitched after global placement. Chain j runs from ``scan_in[j]`` through the
four partition chains that the RTL wires, a DLLx1 lockup latch on ck_core, and
626 of the top's ck_core flops, to ``scan_out[j]``. Chain 31 carries the 142
ck_ring flops and nothing else of the top. Its latch stands a third of the way
from channel 7 to the ring node, and the wire after it meets the crossing's
909 ps bound with 453 ps to spare at sign-off. A flop that drives a planned PHY
wire reaches a far next flop through a buffer of its own (25 such buffers). No
chain ends on a synchronizer's first stage (chain 31 ends on
``u_ring_slave.u_sync.stage2[2]``). ``scan_en`` gets a buffer tree from the
resizer while its case analysis is lifted.

The functional SDC now has a false path from ``scan_in*``, with its reason. In
that mode the scan inputs reach only the scan inputs of flops, whose muxes
select D while ``scan_en`` is held low, and the path from the west edge to the
far partitions could not meet 909 ps.

Clock tree
----------

ck_core enters on the west edge and is balanced over the top's flops and the
eight partition clock pins, each counted with its view's insertion delay.

==================================  =============================
Figure (SS, routed extraction)      Value
==================================  =============================
Clock buffers, both clocks          922
ck_core flops                       890 ps at the median, 910 ps
                                    at the latest
Partition clock pins                655 to 675 ps, and about 220
                                    to 250 ps more inside
Lockup latches                      765 to 830 ps
ck_ring flops                       106 to 124 ps
==================================  =============================

The partitions' flops therefore sit within about 30 ps of the top's median. The
tree is deep (up to 20 levels), because the west end near the clock pin has to
wait for the east end 1,400 um away.

Results
-------

Setup is at SS, hold at FF. The stages before sign-off are from the flow's own
estimates and extraction.

=========================  ========  ========  =========  ========================  ===
stage                      WNS (ps)  TNS (ns)  hold (ps)  overflow                  DRC
=========================  ========  ========  =========  ========================  ===
clock tree and repair      -453.8    -54.9     -132.1     n/a                       n/a
global route               n/a       n/a       n/a        686 tracks on 683 edges   n/a
routed, extracted          -209.2    -7.88     +3.9       none                      0
after two ECO rounds       -202.2    -2.71     +4.0       none                      0
sign-off (func, SS / FF)   -218.8    -2.68     +4.7       none                      0
ECO with port buffers      -202.3    -2.72     +5.7       none                      0
=========================  ========  ========  =========  ========================  ===

A first slack and electrical sign-off on the routed layout, before its port
buffers, found 78 of 43,885 endpoints missing setup at SS in func, by 2.68 ns
in all, the worst five being::

    g_channel[7].pop_stage[1][1]     -> g_channel[7].u_channel/slot_wr_pop[1]  -218.8
    g_channel[3].pop_stage[1][0]     -> g_channel[3].u_channel/slot_wr_pop[0]  -118.8
    g_channel[7].cap_stage[1][0]     -> g_channel[7].u_channel/slot_rd_cap[0]  -110.6
    g_channel[7].u_channel/err_ce[1] -> g_channel[7].ce_q[1]                   -103.5
    g_channel[3].u_channel/rd_valid_n[1] -> g_channel[3].rd_valid_q[1]         -102.9

Hold passed at every corner (worst +4.7 ps at FF), the shift mode passed setup
and hold, and slew and capacitance held everywhere. The electrical check failed
on its port buffers::

    fail port_buffers: 2359 ports meet logic with no buffer or pad between:
    cmd_rd_valid[0], cmd_rd_valid[10], cmd_rd_valid[11], cmd_rd_valid[13], ...

Of these, 2,269 are ``phy_rd_data`` outputs that the PHY stage flops drive
straight. The ECO stage therefore first puts a BUFx4 at each port that meets a
logic cell (2,406 ports) and routes them, and then repairs timing. Each port
stays on the net named after it, and the logic moves to a new net behind the
buffer: with the port moved instead, the written netlist joined the port and
the old net by name, and sign-off's structure check found loops and fighting
drivers. The ECO ends at -202.3 ps and -2.72 ns on the flow's extraction, with
hold at +5.7 ps and no router violation. This is the layout that goes to the
whole sign-off run.

PHY paths at SS on the flow's extraction of the layout before its port
buffers, worst slack in ps:

=======  ==================  ==================
Channel  stage to partition  partition to stage
=======  ==================  ==================
0        359.1               394.0
1        32.8                21.1
2        42.4                127.1
3        356.7               -108.3 (rd_valid_q)
4        369.9               394.1
5        33.7                -5.4
6        34.8                123.7
7        349.1               52.5
=======  ==================  ==================

On the same extraction the PHY input ports read -1.1 ps and the outputs
90.7 ps against their 410 ps budget, and sign-off finds no miss on either. The
stage-to-partition wires of the near channels close with over 300 ps, those of
the far ones (1, 2, 5 and 6) with 33 to 43 ps.

==================================  ==========================
Cells (final layout)                Count and area
==================================  ==========================
Sequential (with 32 latches)        19,580, 7,132 um2
Logic gates and clock gates         7,080, 837 um2
Inverters                           3,902, 204 um2
Repeaters and repair buffers        83,716, 10,076 um2
Port buffers                        2,431, 248 um2
Clock buffers                       922, 169 um2
Tap cells                           29,163, 850 um2
Standard cells in all               18,668 um2 (no fill or taps)
==================================  ==========================

Of the repair buffers, 27,860 are the planned PHY repeaters and about 23,600
were added for hold, mostly on scan links between neighbouring flops.

Remaining misses
----------------

The misses (78 endpoints) are the last hop into the far partitions, above all
channels 3 and 7, and the capture of their outputs. A slot stage at the partition's pins leaves
its earlier stage a whole cycle over up to 1,100 um, but the register that
captures ``err_ce`` or ``rd_valid_n`` must meet both the partition's output
time and the way to the error log at the west end in one cycle each. Moving
the last stages to the exact pin that each drives gave -183.5 ps and -1.09 ns
after the ECO, but left hold 10 ps short, so it was not taken. A spine stage
more on the read reports of the far channels, or one stage more on the slot
and register controls, would close these paths with margin.

Whole sign-off run
------------------

The whole run reads the layout after the port buffer ECO. A first attempt,
started beside a layout run and a slack run, was stopped by the machine's
memory limit in the rtl check (41 GB in one process), so the run is best
started alone. Results of the second attempt so far:

=============  ========  ==================================================
check          verdict   note
=============  ========  ==================================================
lock           PASS
size           PASS
structure      PASS      32 listed latches, the scan lockups
design         PASS
equiv          PASS      with scan_en = 0
rtl            PASS      with scan_en = 0
bench          PASS
coverage       PASS
mutants        PASS
gatesim        FAIL      0 of 20 (see below)
crossings      FAIL      114 unlisted crossings (see below)
=============  ========  ==================================================

Of the timing sessions, func at TT had ended, with setup and hold met (worst
hold +19.4 ps). The slow and fast sessions, and the layout, power, IR, DRC and
LVS checks, were still running.

gatesim fails on the synthesized netlist as well as on the final one, in the
partitions' own assertions, from random and all-ones start states::

    fail synth/test=workload,seed=1: fails from seed2, seed3, ones:
    tdp_wr_stage.sv:205: Assertion failed in
    tdp_tb.dut.u_g_channel[0].u_channel.u_pc0.u_stage.staging_no_overflow
    fail final/test=workload,seed=1: fails from seed1, seed2, seed3, ones:
    tdp_wr_stage.sv:201: Assertion failed in
    tdp_tb.dut.u_g_channel[2].u_channel.u_pc0.u_stage.push_has_credit

Since the synthesized netlist fails too, the cause lies before layout, in how
the PHY stage and the partitions start up before their resets arrive, or in
the assertions' own start-up. The RTL bench passes.

The crossings that failed were the ring handshake, its held address, data and
answer, and the scan ports in the functional mode, which the false path from
``scan_in`` now makes asynchronous. They are listed under ``[[crossing]]``
since. A run of ``--only crossings`` then passes every crossing item (the two
scan entries are taken on their reason) and fails only on the crossings row of
``signoff/pending``, which can now be removed.

Not done
--------

- The setup misses above (78 endpoints, worst -218.8 ps).
- The gatesim failures, which need a change in the RTL or the bench.
- The rest of the whole run (timing, layout, power, IR, DRC and LVS) had not
  ended when this record was written. DRC samples a fifth of the die's 10 um
  windows, about 2,000, which is most of the run.
- The top's IR run loads the partitions with their own runs' power, as
  sign-off does by default. The bumps are feed points on the M9 straps, 43.2 um
  apart for each net (``scripts/bump_sources.py``).
