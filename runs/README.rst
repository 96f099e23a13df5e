Runs
====

Each row is one run of the partition or top flow that decided something. Timing is
at the slow corner, setup with 27 ps of uncertainty, with ideal clocks before the
clock tree. From the clock tree on, hold is at the fast corner. Area is that of the
standard cells.

=============================  =========  ========  ========  =========  ====================  =====  ==========
run                            stage      WNS (ps)  TNS (ps)  hold (ps)  overflow              DRC    area (um2)
=============================  =========  ========  ========  =========  ====================  =====  ==========
tdp_channel, first placement   placement  -209.8    -42,092   -8.5       13 % over, 358 % max  n/a    4,890
tdp_channel, second placement  placement  -161.5    -47,845   -8.1       13 % over, 442 % max  n/a    4,870
tdp_channel, third placement   placement  -150.0    -46,680   -9.2       12 % over, 400 % max  n/a    4,870
dunleer_tdp, first synthesis   synthesis  n/a       n/a       n/a        n/a                   n/a    5,027
tdp_channel, fourth placement  placement  -265.9    -727      -9.1       12 % over, 402 % max  n/a    n/a
tdp_channel, fifth placement   placement  -190.4    -2,250    -8.7       10 % over, 252 % max  n/a    n/a
tdp_channel, sixth placement   placement  -54.3     -702      -7.5       none                  n/a    4,801
tdp_channel, clock tree        CTS        -15.4     -16       -1.2       n/a                   n/a    5,087
tdp_channel, global route      GRT        -3.3      -3        -0.3       none                  n/a    5,204
tdp_channel, routed and ECO    sign-off   +0.9      0         +0.7       none                  0      5,236
tdp_channel, port stage RTL    sign-off   -72.7     -417      +5.8       none                  0      5,566
dunleer_tdp, port stage tree   CTS        -453.8    -54,916   -132.1     n/a                   n/a    n/a
dunleer_tdp, port stage route  route      -209.2    -7,882    +3.9       none                  0      18,410
dunleer_tdp, routed and ECO    ECO        -202.2    -2,713    +4.0       none                  0      18,410
dunleer_tdp, slack sign-off    sign-off   -218.8    -2,683    +4.7       none                  0      18,410
dunleer_tdp, port buffer ECO   ECO        -202.3    -2,716    +5.7       none                  0      18,668
tdp_channel, push on flops     placement  -260.0    -3,658    -6.6       23 edges, 1 track     n/a    5,150
tdp_channel, push on flops     CTS        +3.2      0         -8.7       n/a                   n/a    5,502
tdp_channel, push on flops     GRT        +5.3      0         -8.1       25 edges, 1 track     n/a    5,617
tdp_channel, push on flops     sign-off   +6.9      0         +1.5       none                  0      5,620
dunleer_tdp, spine repeaters   ECO        -145.3    -2,271    -20.5      none                  0      n/a
dunleer_tdp, report regs 25%   ECO        -95.5     -672      -17.4      none                  0      n/a
dunleer_tdp, useful skew       ECO        -71.9     -231      -8.7       none                  0      n/a
dunleer_tdp, scan repeaters    ECO        -82.3     -615      +10.5      none                  0      n/a
dunleer_tdp, chains near       route      -68.9     -207      +2.3       none                  0      n/a
dunleer_tdp, repeaters freed   ECO        0.0       0         +10.9      none                  0      18,798
dunleer_tdp, repeaters freed   sign-off   -11.4     -499      +9.1       none                  2,097  18,798
dunleer_tdp, ECO to 20 ps      ECO        +15.2     0         +10.9      none                  0      18,782
dunleer_tdp, ECO to 20 ps      sign-off   -10.1     -13       +9.2       none                  0      18,782
dunleer_tdp, column 3 margin   ECO        +16.0     0         +10.9      none                  0      18,798
dunleer_tdp, column 3 margin   slack      +0.3      0         +8.9       none                  n/a    18,798
dunleer_tdp, mesh and bumps    ECO        0.0       0         +9.7       none                  0      n/a
dunleer_tdp, mesh and bumps    slack      +3.6      0         +10.6      none                  n/a    n/a
dunleer_tdp, edge straps       ECO        0.0       0         +8.2       none                  0      n/a
dunleer_tdp, edge straps       sign-off   -4.4      -4        +8.4       none                  0      n/a
dunleer_tdp, ECO misses        ECO        0.0       0         +8.2       none                  0      n/a
dunleer_tdp, ECO misses        slack      +5.5      0         +8.4       none                  n/a    n/a
dunleer_tdp, M9 straps         ECO        0.0       0         +8.3       none                  0      n/a
dunleer_tdp, M9 straps         slack      +7.0      0         +8.4       none                  n/a    n/a
tdp_channel, fitted RC         placement  -38.3     n/a       -8.6       n/a                   n/a    n/a
tdp_channel, fitted RC         ECO        +4.0      0         0.0        none                  0      n/a
tdp_channel, fitted RC         slack      n/a       n/a       -0.25      none                  n/a    n/a
tdp_channel, kit RC again      sign-off   +6.9      0         +1.0       none                  0      5,620
dunleer_tdp, clock trunk       ECO        0.0       0         +4.8       none                  0      n/a
dunleer_tdp, clock trunk       slack      -64.3     -300      +6.9       none                  n/a    n/a
dunleer_tdp, ECO on OpenRCX    ECO        0.0       0         +4.8       none                  0      16,570
dunleer_tdp, ECO on OpenRCX    slack      0.0       0         +4.9       none                  n/a    16,570
dunleer_tdp, wells and bumps   ECO        0.0       0         +4.8       none                  0      16,570
dunleer_tdp, wells and bumps   sign-off   0.0       0         +4.9       none                  0      16,570
tdp_channel, M6 off tracks     ECO        +6.1      0         +1.0       none                  0      n/a
tdp_channel, M6 off tracks     sign-off   +8.7      0         +0.6       none                  0      5,747
dunleer_tdp, ring and M6       ECO        -53.2     -1,650    +4.0       none                  0      n/a
dunleer_tdp, ring and M6       sign-off   -53.9     -565      +2.5       none                  0      16,705
dunleer_tdp, spine trunks      ECO        0.0       0         +6.7       none                  0      n/a
dunleer_tdp, spine trunks      slack      +12.6     0         +6.7       none                  n/a    n/a
dunleer_tdp, margin at GRT     ECO        0.0       0         +6.6       none                  0      n/a
dunleer_tdp, margin at GRT     sign-off   +11.4     0         +6.6       none                  0      17,237
=============================  =========  ========  ========  =========  ====================  =====  ==========

The DRC column counts the router's violations, and in sign-off rows the kit's deck's
markers of judged rules in the windows that sign-off sampled (1,988 of 9,940): in the
first such row all of one rule (M5.W.3, see ``dunleer_tdp_route_2.rst``), none since
the field's pin shapes joined the partition's GDS. Rows named slack are sign-off's slack
check alone (``dunleer_tdp_route_3.rst`` to ``dunleer_tdp_route_6.rst``). The sign-off
row of the edge straps comes from the sixth layout's whole run. The clock trunk rows are
the twelfth layout (its ECO's figures by the layout tool's own extraction, its slack
row from its whole run, which did not end), and the rows of the ECO on OpenRCX the
thirteenth (``dunleer_tdp_route_7.rst``), and the rows of the wells and bumps the
fourteenth, from ``make signoff`` on a clean checkout (``dunleer_tdp_route_8.rst``). The fitted RC rows are the partition's
attempt of ``tdp_channel_rc_1.rst``, whose sign-off run was stopped after its slack
check failed; the kit RC row is its rebuild with the kit's values (route 3), whose
whole run passed twice, on commits abb72cc and 79e0252. The rows of the M6 supply off the tracks and of the ring
and M6 layout are the partition and the top of the fifteenth layout, from ``make signoff``
on a clean checkout of commit 63cdd44 (``tdp_channel_route_4.rst``, ``dunleer_tdp_route_9.rst``).
The rows of the spine trunks and of the margin at global route are the top's sixteenth layout
without and with that margin; the ECO rows time column 3's register-bus captures with 70 ps more
uncertainty, and the sign-off rows give the worst register path, since a scan lockup latch reads
0.0 ps as it borrows. Its sign-off row comes from ``make signoff`` on a clean checkout of commit
4a5e242 (``dunleer_tdp_route_10.rst``).

The records:

* ``tdp_channel_place_1.rst``: first synthesis of both levels, the outline, and
  the three placements of the partition (``tdp_channel_place.png``).
* ``tdp_channel_route_1.rst``: the pin windows and SRAM placement, the clock tree,
  routing, the ECO, the hand-off views and the whole sign-off run of the
  partition.
* ``tdp_channel_route_2.rst``: the layout of the RTL with the push pin on flops,
  the ECO's hold steps at the write FIFO, the PHY budgets and the whole sign-off
  run (``tdp_channel.png``, ``tdp_channel_signoff.txt``).
* ``dunleer_tdp_place.rst``: the top's first placement, its floorplan and the
  PHY wire measurement that led to the port stage (``dunleer_tdp_place.png``).
* ``dunleer_tdp_route_1.rst``: the top with the port stage through scan, the
  clock tree, routing and GDS, and its first sign-off of slack.
* ``dunleer_tdp_route_2.rst``: the top's spine wires, scan links and timing ECO,
  from -218.8 ps to -11.4 ps at sign-off, and a whole sign-off run that had not
  ended when it was written.
* ``dunleer_tdp_route_3.rst``: the ECO's margins, the field's pin shapes in the
  partition's GDS, a whole sign-off run that its machine cut off in the routing
  check, and the extraction gap behind its last two misses (``dunleer_tdp.png``).
* ``dunleer_tdp_route_4.rst``: the whole sign-off run of the fourth layout, ended
  in its DRC, the cause of the top's IR drop, and the fifth layout's M8 and M9
  mesh and bump map.
* ``dunleer_tdp_route_5.rst``: the sixth layout's edge straps, its whole sign-off
  run (``dunleer_tdp_signoff.txt``), and the seventh layout's ECO for the run's
  misses.
* ``dunleer_tdp_route_6.rst``: both levels rebuilt on a new machine, the cause
  of the partitions' IR figure, the eighth layout's supply pin segments and
  second M9 straps, and its checks (``dunleer_tdp.png``,
  ``dunleer_tdp_eighth.txt``).
* ``tdp_channel_rc_1.rst``: the per-layer RC fit from extraction, the partition
  laid out with it and its sign-off miss, and the partition rebuilt with the
  kit's values (route 3).
* ``dunleer_tdp_route_7.rst``: the top's clock trunk, hold cells and fill (the
  eleventh and twelfth layouts), the twelfth layout's whole run and setup
  miss, and the thirteenth layout's ECO on sign-off's extraction.
* ``dunleer_tdp_route_10.rst``: the spine trunks and BUFx12f spine repeaters that
  met setup at SS again, the setup margin at global route that keeps the stage
  margins, the whole sign-off run of both levels and the hand-off.
* ``dunleer_tdp_runtime.rst``: what each check of the top's whole run takes
  and what in the design drives it.
* ``dunleer_tdp_route_8.rst``: the fourteenth layout's fill for the wells, the
  bump rows on their own M8 straps, and the release run of ``make signoff``
  (``dunleer_tdp.png``, ``dunleer_tdp_signoff.txt``).
* ``tdp_channel_route_4.rst``: the partition's M6 supply off the reserved tracks,
  the floorplan check that counts them, the write FIFO's hold window and the
  partition's whole run (``tdp_channel.png``, ``tdp_channel_signoff.txt``).
* ``dunleer_tdp_route_9.rst``: the fifteenth layout, with the ring node and log
  repairs, the shift mode's clocks and stage margins at both levels, and its
  whole run with the top's setup miss (``dunleer_tdp.png``,
  ``dunleer_tdp_signoff.txt``).
