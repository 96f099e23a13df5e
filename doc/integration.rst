Dunleer-TDP integration
=======================

Dunleer-TDP is one quadrant of the TSV read/write data path of an HBM4 base die, built on ASAP7
at 1.1 GHz. The quadrant, `dunleer_tdp`, is a hardened block of 1,398 x 702 um. It holds eight
copies of the channel partition `tdp_channel` in two rows of four, and the shared logic in a spine
between the rows. You place the quadrant four times on the base die, connect its PHY, command,
ring, clock, reset and scan ports at its west and east edges, feed its supplies through bumps on
M9, and leave the reserved M6 tracks over its partitions to the die's cross-quadrant buses.

The behaviour at the ports and registers, with the cycle timing, is specified in "Dunleer-TDP
interface". This guide covers what you need to place, connect, time, power and test the block.

Hand-off views
--------------

``make handoff`` collects every view in one folder, ``build/handoff``, from the built layouts of
both levels. It never starts a layout run, and a missing layout or view stops it. Its file
``MANIFEST`` lists each file with its size, its SHA-256, the run that made it and the file it was
copied from, and it names the commit of the repository, the verdict of each view check and any
file that was not built. Netlists, GDS, parasitics and logs are built, never committed.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - file
     - contents
   * - ``tdp_channel/tdp_channel.gds``
     - the partition's layout, with the TSV field's pins
   * - ``tdp_channel/tdp_channel.lef``
     - the partition's abstract, its M6 supply pins cut into 10.8 um segments as the top connects
       them
   * - ``tdp_channel/tdp_channel_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the partition's timing models at SS, TT and FF
   * - ``tdp_channel/tdp_channel.v``
     - the partition's routed gate netlist
   * - ``tdp_channel/tdp_channel_SS.spef``, ``_TT.spef``, ``_FF.spef``
     - the partition's parasitics at each corner
   * - ``tdp_channel/tdp_channel.func.sdc``, ``.shift.sdc``, ``.views.sdc``
     - the partition's constraints in each mode, and those its timing models were written from
   * - ``dunleer_tdp/dunleer_tdp.gds``
     - the quadrant's layout, with the partitions merged
   * - ``dunleer_tdp/dunleer_tdp.lef``
     - the quadrant's abstract
   * - ``dunleer_tdp/dunleer_tdp_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the quadrant's timing models at SS, TT and FF
   * - ``dunleer_tdp/dunleer_tdp.v``
     - the quadrant's routed gate netlist, with the partitions as instances of ``tdp_channel``
   * - ``dunleer_tdp/dunleer_tdp.spef``
     - the quadrant's own parasitics, from the routed extraction of its layout
   * - ``dunleer_tdp/dunleer_tdp.func.sdc``, ``.shift.sdc``
     - the quadrant's constraints in each mode
   * - ``dunleer_tdp/dunleer_tdp.views.sdc``
     - the functional constraints without port drivers, from which its timing models were written
   * - ``*/logs/``
     - the sessions that wrote each level's timing models and the partition's parasitics
   * - ``platform/``
     - the scripts that build the ASAP7 platform copy and check the SLVT share
   * - ``reports/``
     - the partition's RC correlation and stage margin tables, when they are built
   * - ``checks/``
     - the view checks' reports
   * - ``doc/``
     - this guide and "Dunleer-TDP platform"

The manifest names the run that made each layout. The figures in this guide come from the
partition of run tdp_channel route 4 and the sixteenth layout of the top (run dunleer_tdp route
10), except where a figure names another run.
What the platform copy removes from the kit, and why, is described in "Dunleer-TDP platform".

Each timing model is written in a session of its own, from constraints that set no port driver,
so that its arcs hold neither another corner's delays nor a driver of the block's own choosing.
Setup and hold arcs carry the block's on-chip variation (5%, 10% on the SRAMs and TSV fields),
because your derates never reach a check arc. Delay arcs carry none, because your derates apply
to them. Neither carries clock uncertainty.

Outline and pins
----------------

The quadrant is drawn in orientation R0 with its origin at the south-west corner. Every signal
pin stands on the west or east edge, within the spine's height.

==================  =========================================================================
item                value
==================  =========================================================================
outline             1,398 x 702 um, placement boundary 1.08 um inside each edge
spine               y = 216 to 486 um, 270 um high
north row (R0)      channels 0 to 3 at x = 18, 360, 702 and 1,044 um, y = 486 um
south row (MX)      channels 4 to 7 at the same x, y = 6 um
partition           336 x 210 um, its pins facing the spine
channels            6 um between partitions, blocked on M1 to M6
west edge           4,785 pins: PHY of channels 0 and 1 (y = 384.9 to 484 um), of channels
                    5 and 4 (y = 218 to 317.1 um), and the 657 command, ring, clock, reset
                    and scan pins between them, sorted by name
east edge           4,128 pins: PHY of channels 3, 2, 6 and 7, from y = 484 um down to 218 um
pin layers          alternately M4 (0.5 x 0.024 um) and M6 (0.5 x 0.032 um), PHY pins every
                    0.048 um on the west edge and every 0.064 um on the east edge
==================  =========================================================================

A copy that you place mirrored about its vertical axis (MY) has its command, ring, clock, reset and
scan pins, with the PHY pins of channels 0, 1, 4 and 5, on its east side.

Ports
-----

Every vector is packed per pseudo-channel (PC) as "Dunleer-TDP interface", section "Top ports",
describes. Each budget is the time outside the quadrant in one cycle. For an input it runs from
the clock edge to the data at the pin, and for an output from the data at the pin to the next
edge. It counts
from the mean clock arrival at the port registers, not from the clock pin, so the clock's
insertion delay is not spent from it (see Clocks). The minimum delay outside is 0 at every port.
The quadrant's timing assumes that a BUFx4_ASAP7_75t_R drives each input and that each output
drives 5 fF.

=====================  =====  =====  ========  =============================  =====================
port                   dir    bits   clock     interface                      budget outside
=====================  =====  =====  ========  =============================  =====================
`phy_wr_valid`         in     16     ck_core   PHY write                      410 ps
`phy_wr_data`          in     4096   ck_core   PHY write                      410 ps
`phy_wr_ready`         out    16     ck_core   PHY write                      410 ps
`phy_rd_valid`         out    16     ck_core   PHY read                       410 ps
`phy_rd_data`          out    4096   ck_core   PHY read                       410 ps
`phy_rd_poison`        out    16     ck_core   PHY read                       410 ps
`cmd_rd_valid`         in     16     ck_core   commands                       365 ps
`cmd_rd_sid`           in     32     ck_core   commands                       365 ps
`cmd_rd_addr`          in     384    ck_core   commands                       365 ps
`cmd_wr_valid`         in     16     ck_core   commands                       365 ps
`cmd_wr_sid`           in     32     ck_core   commands                       365 ps
`cmd_ready`            out    1      ck_core   commands                       365 ps
`ring_in_valid`        in     1      ck_ring   register ring                  5.0 ns
`ring_in_frame`        in     50     ck_ring   register ring                  5.0 ns
`ring_node_id`         in     4      ck_ring   register ring, static          5.0 ns
`ring_out_valid`       out    1      ck_ring   register ring                  5.0 ns
`ring_out_frame`       out    50     ck_ring   register ring                  5.0 ns
`scan_en`              in     1      ck_core   scan                           300 ps
`scan_mode`            in     1      ck_core   scan                           300 ps
`scan_in`              in     32     ck_core   scan, shift only               300 ps
`scan_out`             out    32     ck_core   scan, shift only               300 ps
`ck_core`              in     1      \-        core clock, 909 ps             \-
`ck_ring`              in     1      \-        ring clock, 10 ns              \-
`rst_core_n`           in     1      \-        core reset, asynchronous       \-
`rst_ring_n`           in     1      \-        ring reset, asynchronous       \-
=====================  =====  =====  ========  =============================  =====================

Hold `scan_en` and `scan_mode` low in functional operation, because the functional constraints
take both as constant 0. That mode does not time `scan_in` and `scan_out`, whose paths only the
shift mode uses, and the shift mode keeps every budget of the table at its 10 ns period. Inside
the quadrant each reset, and each path of the ring crossing, is bounded by one core period with
no hold check, because each enters a two-flop synchronizer.

The constraints of both modes source the sign-off command's helper for the mean clock arrival
(`at_mean_arrival`), which picks, in each analysis, the register nearest the mean arrival of the
clock as the reference pin of every port delay. Your timing setup must provide an equivalent, or
name the reference registers of the Clocks section directly.

Clocks
------

`ck_core` enters on the west edge at (0, 384.876) um on M4, and `ck_ring` at (0, 384.784) um on
M6. The two clocks are asynchronous. `ck_core` runs an H-tree along the spine's centre line to
four taps, one at each partition column, which feed the eight partition clock pins and the top's
registers of their quarter ("Dunleer-TDP plan", Clock distribution). Each partition's own tree
starts at its pin.

Because every port budget counts from the mean clock arrival at the port registers, the die's
registers at the other end of each port must see their clock edge when the quadrant's port
registers do. Match the die's insertion delay to the quadrant's in the table below. Any
difference between the two is spent from the port budgets.

The table is the one place where the insertion figures stand. They are measured values from the
latest layout and will change with the top's clock tree, so take them again from each new
layout's sign-off timing reports.

.. list-table:: Clock insertion, measured on the twelfth layout (run dunleer_tdp route 7)
   :header-rows: 1
   :widths: 12 10 50 14

   * - clock
     - corner
     - reference register (nearest the mean arrival)
     - arrival
   * - `ck_core`
     - SS
     - ``u_slot_seq.g_pc[10].u_slot_pc.tag_addr[6][4]``
     - about 782 ps
   * - `ck_core`
     - TT
     - ``u_slot_seq.g_pc[11].u_slot_pc.tag_addr[6][6]``
     - 656.3 ps
   * - `ck_core`
     - FF
     - ``u_slot_seq.g_pc[11].u_slot_pc.tag_addr[12][16]``
     - 566.1 ps
   * - `ck_ring`
     - SS
     - ``u_ring_slave.cross_addr[9]``
     - 121.3 ps
   * - `ck_ring`
     - TT
     - ``u_ring_slave.ring_out_frame[16]``
     - 88.2 ps
   * - `ck_ring`
     - FF
     - ``u_ring_slave.ring_out_frame[11]``
     - 69.4 ps

Each arrival is the late arrival at the register's clock pin from the quadrant's clock pin, with
the 5% late derate, in the functional mode's timing reports of sign-off's run on the twelfth
layout. The SS figure is the PHY stage registers' early arrival there (708 ps) with the derate
turned from early to late, since the reference register itself stands in no reported path. The
`ck_ring` figures are those of the eighth layout (run dunleer_tdp route 6), and were not taken
again. The eighth layout's stock tree put `ck_core` at 906.7 ps at SS. Later layouts build the
top's tree with the twelfth layout's scripts, and their insertion was not measured again.

Resets
------

`rst_core_n` and `rst_ring_n` are active low and asynchronous to both clocks. Each passes a
two-flop synchronizer in its own clock domain, and every flop takes a synchronous reset, so both
clocks must run while their reset is low. Hold `rst_core_n` low for at least 16 `ck_core` cycles
and `rst_ring_n` for at least 4 `ck_ring` cycles. The time that `cmd_ready`, `phy_wr_ready` and
`phy_rd_valid` take to fall, and the cycles after the release in which you must send no command,
are given in "Dunleer-TDP interface", section "Commands during reset and lane test". `scan_mode`
high holds every internal reset inactive.

Either domain can be reset alone, as the table shows (Dunleer-TDP plan, section "Resets").

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * -
     - `rst_core_n` alone
     - `rst_ring_n` alone
   * - core logic
     - Every core flop resets. Registers read 0 except ID, and CONTROL during the lane test that
       follows. Every SID has align 0, every staging entry is free, and the log and counters are
       empty.
     - Runs on. The access in flight completes on the core side.
   * - PHY and commands
     - `cmd_ready`, `phy_wr_ready` and `phy_rd_valid` are low and no slot is sent. The PHY must
       drop the beats of commands sent before or during the reset.
     - Unaffected.
   * - register ring
     - The node answers every request with kind 3 and does no access.
     - The node takes no request and every frame passes unchanged. The frame in progress is
       abandoned and the answer of the access in flight is dropped.
   * - afterwards
     - The lane test runs, then `cmd_ready` rises.
     - The node takes requests again once the core side is idle. Earlier requests pass
       unchanged and are retried by the master.

Scan
----

The quadrant has 32 scan chains, from `scan_in[i]` to `scan_out[i]`. Every flop is a scan flop and
every clock gate takes `scan_en` as its test enable. Shift with `scan_en` and `scan_mode` high and
both clocks at 100 MHz from one source, since chain 31 passes from `ck_core` flops through a
lockup latch into the `ck_ring` flops. The rising edges of `ck_ring` may lead or trail those of
`ck_core` by up to 1 ns at the ports, which the shift mode's constraints time as uncertainty between
the two clocks. Each chain passes four partition chains. Chains 0 to 30 also carry the
top's `ck_core` flops, and chain 31 carries the `ck_ring` flops. A lockup latch stands wherever a
chain passes between clock trees.

===================  ================  =====================================================
chains               flops each        output
===================  ================  =====================================================
the 27 others        2,695             inverted (an odd number of inversions along the chain)
3, 23                2,696             not inverted
12, 27               2,680             not inverted
31                   2,213             inverted
===================  ================  =====================================================

These figures come from the scan shift check of the sixteenth layout's final netlists, which
shifted all 85,730 flops of the 32 chains without a mismatch (run dunleer_tdp route 10). The
chains are stitched by location, so their lengths and inversions change from layout to layout.
A shift of the longest chain takes about 27 us at 100 MHz.

Power
-----

The quadrant's supply pins are its M9 straps, 1.92 um wide, two of each net in every 21.6 um of
the die's width. M8 carries straps of both nets every 10.8 um beneath them, and M7 straps every
10.8 um land on the partitions' M6 supply pins and on the spine's rails. Connect the die's bumps at
the feed points below, which are the points that sign-off's IR check of the top feeds.

=======  ==========================================  ======================  ======
net      x (um)                                      y (um)                  points
=======  ==========================================  ======================  ======
VDD      13.880 + 43.2 k, k = 0 to 32                22.680 + 43.2 j,        528
                                                     j = 0 to 15
VSS      3.080 + 43.2 k, k = 0 to 32                 17.280 + 43.2 j,        528
                                                     j = 0 to 15
=======  ==========================================  ======================  ======

Each net's points stand on a 43.2 um grid on every fourth M9 strap of that net, with a column
within 14 um of each die edge, and every point lies on an M9 pin shape of its own net in the
quadrant's abstract. Each row of points lies over an M8 strap of its own net, so that a bump's
current goes straight down to M8. The two nets' rows are therefore 5.4 um apart.
``scripts/bump_sources.py --pitch 43.2 --every 4 --start VDD=1 --land M8`` prints the same points
from the quadrant's final DEF.

The quadrant takes 480.8 mW in sign-off's power check of the sixteenth layout, 45.80 mW of it in
each partition (runs dunleer_tdp route 10 and tdp_channel route 4).

The specification allows a static drop of 2.5% on each rail. The quadrant spends all of it: 1.0%
inside each partition from its M6 pins, and 1.5% in the top from the bump points to the partition
pins, because the two drops add. None of it is left for the die, so the die must deliver the
nominal supply at the bump points, and any drop you allow ahead of them is outside the
quadrant's budget.

==============================  ==========  ========================================  ======================
part                            budget      measured                                  run
==============================  ==========  ========================================  ======================
partition, from its M6 pins     1.0%        VDD 0.60%, VSS 0.32%                      tdp_channel route 4
top, bumps to partition pins    1.5%        VDD 1.09%, VSS 1.12%                      dunleer_tdp route 10
==============================  ==========  ========================================  ======================

M6 reservation
--------------

Every third horizontal M6 track over each partition belongs to the die's cross-quadrant buses.
The partition's track plan has no track there, so its router places no wire on them, and the top
routes no M6 over a partition. That leaves 1,093 tracks over each partition (Dunleer-TDP plan,
section "M6 and routing"). In the quadrant's coordinates the reserved tracks lie at

==============  ==================================================  ==========================
row             y (um)                                              x (um)
==============  ==================================================  ==========================
north (R0)      486.144 + 0.192 k, k = 0 to 1092 (up to 695.808)    over each partition's
                                                                    336 um
south (MX)      215.856 - 0.192 k, k = 0 to 1092 (down to 6.192)    over each partition's
                                                                    336 um
==============  ==================================================  ==========================

Note that the mirrored south row puts its reserved tracks 0.048 um off the north row's 0.192 um
phase. All 1,093 reserved tracks over each partition are free. The partitions' M6 supply straps are
0.032 um wide, each on the track just above a reserved track (just below it in the south row), one
of each net in every 0.576 um, and the top's vias from M7 land on them. A bus wire of the minimum
width on a reserved track keeps the kit's spacing to them. Both abstracts obstruct all of M6 over
the partitions, so a router that reads them sees no free track there. Open the reserved tracks in
your own blockages.

TSV fields
----------

Each partition holds one TSV field of 54 x 24 sites on a 6 um pitch (324 x 144 um). The field
stands at the partition's far edge from the spine, 6 um in from its east and west edges, and a
4 um stress keep-out around it lies inside the partition. No cell, macro or row stands in the
keep-out, while wires may cross it. Every site of all eight fields falls on one quadrant-wide
6 um grid with its site centres at 3 um plus multiples of 6 um.

=============  ==========================  ==========================
row            field x (um)                field y (um)
=============  ==========================  ==========================
north (R0)     partition x + 6 to x + 330  546 to 690
south (MX)     partition x + 6 to x + 330  12 to 156
=============  ==========================  ==========================

Of the 1,296 sites of a field, 1,224 carry lanes (306 per PC and direction, 1,152 code, 36
parity and 36 spare) and 72 are supply TSVs. The site of each lane stands in the TSV map, whose
rules are given in "Dunleer-TDP interface", section "Lanes". Your die's TSV array must follow
the same map and the same 6 um grid, in the orientation of each row.

View checks
-----------

Each view was compared with the layout that it stands for.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - view
     - checked against
     - result
   * - partition abstract and GDS
     - sign-off's macros check, in which the cut M6 supply pins agree with the partition's GDS
     - pass, run dunleer_tdp route 10
   * - partition timing models
     - the hand-off's own check, 30 sampled ports for each kind of arc (setup, hold, late and
       early delay) timed by OpenSTA on the routed netlist and the corner's parasitics
     - pass at SS, TT and FF on the layout of run tdp_channel route 4, ``checks/``
   * - partition view sessions
     - one session per corner, reading that corner's libraries only, from constraints with no
       port driver
     - pass, ``checks/``
   * - partition parasitics
     - the flow's routed extraction
     - the FF file is identical to it, run tdp_channel route 4
   * - partition netlist
     - equivalence with the RTL and scan shift of every chain
     - pass, run tdp_channel route 4
   * - top netlist
     - equivalence with the RTL, and scan shift of every chain
     - pass, run dunleer_tdp route 10
   * - top netlist
     - flat timing of both levels' netlists and parasitics
     - setup 0.0 ps at SS (a lockup latch that borrows; +11.4 ps on registers), hold
       +6.6 ps at FF, shift mode setup +780.1 ps, run dunleer_tdp route 10
   * - top timing models
     - the hand-off's own checks, as for the partition, on the top's routed netlist and
       parasitics, with the reset and scan ports left out
     - pass at SS, TT and FF on the sixteenth layout (run dunleer_tdp route 10), ``checks/``
   * - top view sessions
     - as for the partition
     - pass, ``checks/``

The timing model check takes the view's value at clock and data slews of 0 and 40 ps, and at
each output's own load. It fails when a value promises more than 1 ps beyond the routed timing,
or asks more than 15 ps beyond it. On the partition's models 474 of 480 values per corner agree
within 1 ps. The rest ask more than OpenSTA gives: `slot_wr_pop[1]` setup up to 8.9 ps at SS
(6.3 ps at TT, 5.0 ps at FF) and `reg_addr[0]` hold up to 5.3 ps (3.2 ps, 2.1 ps). The slowest of
the `slot_wr_pop[1]` paths passes an AO33 cell with two inputs on one net, a case where the
layout's timer and OpenSTA are known to differ. On the quadrant's models every value lies within
1.5 ps of OpenSTA's, with 410, 371 and 404 of 480 within 1 ps at SS, TT and FF (runs tdp_channel
route 4 and dunleer_tdp route 10).

Known limits
------------

* Per-layer resistance and capacitance of the flow's estimates differ from extraction by up to
  55.7% (M2 resistance) on the partition and 95.5% (M5 capacitance) on the top, against the
  specification's 5% (runs tdp_channel rc 1 and dunleer_tdp route 6). Values fitted to the
  partition's extraction came within 3%, but that layout missed hold at FF by 0.25 ps, so both
  levels are laid out with the kit's values. The top's parasitics in the hand-off are the flow's
  extraction.
* The top's static drop uses 1.09% (VDD) and 1.12% (VSS) of its 1.5% share, and the partition's
  0.60% of its 1.0%, with the die's bumps at the feed points of the Power section. Bumps placed
  elsewhere change both figures (runs dunleer_tdp route 10 and tdp_channel route 4).
* The top keeps +11.4 ps of setup at SS on its worst register path and +6.6 ps of hold at FF,
  the partition +8.7 ps and +0.6 ps (runs dunleer_tdp route 10 and tdp_channel route 4).
* The kit has one set of extraction rules, so the partition's three parasitics files hold the
  same extraction. They differ in fewer than 100 of their 1.9 million lines, by at most 0.001 fF
  and 1.2 ohm on a segment. The corners differ in their cells, not in their wires.
* Both abstracts obstruct all of M6 over the partitions (see M6 reservation), and the quadrant's
  abstract obstructs every layer from M1 to M9 over its whole outline.
* The quadrant's timing models leave out the constraints' path exceptions that end at a pin, so
  they hold arcs to `scan_out`, which the functional mode does not time.
* The SRAM and TSV field views are typical only, so every figure on a path through them is an
  estimate.
* The constraints source the sign-off command's helper for the mean clock arrival (see Ports).
