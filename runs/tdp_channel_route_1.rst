tdp_channel: pin windows, clock tree, routing and sign-off
==========================================================

These runs took the partition from the RTL with the registered W0 ready to a
routed GDS, its hand-off views and a whole sign-off run, and then placed and
routed the RTL with the PHY port stage. Every stage ran on 8 threads through the make
targets below, and a full rebuild from synthesis to the views takes about two
minutes. Timing is at the slow corner for setup and the fast corner for hold,
with the repair seeing both corners (``CORNERS = slow fast``).

==========================  ===============================================
target                      stage
==========================  ===============================================
``place-tdp_channel``       synthesis, floorplan, placement, floorplan check
``cts-tdp_channel``         clock tree and repair with the SDC read again
``grt-tdp_channel``         global route, repair, antenna check
``route-tdp_channel``       detailed route and fill cells
``eco-tdp_channel``         timing ECO on the routed database
``finish-tdp_channel``      extraction, final DEF, KLayout GDS merge
``views-tdp_channel``       LEF abstract, Liberty at three corners, netlist, SPEF
``margins-tdp_channel``     endpoint slack after the tree against the routed one
``rc-tdp_channel``          per-layer RC of the estimates against extraction
==========================  ===============================================

Synthesis
---------

The RTL now loads W0 under the registered ready alone and drives each PHY
output from a flop's QN. Synthesis gives 26,265 cells and 7,230 registers,
3,851 um2 of standard cells, no SLVT. The W0 and output paths no longer
appear among the placed misses.

Floorplan
---------

The third placement had left the field's lane pins above the SRAMs, and the
partition's pins under them. Since the SRAMs fill the 50 um band, the wires of
those pins could only run sideways in the strips around each SRAM, and the
peak stayed at (258.8, 53.6) um. Three changes fixed this, each judged at
global route:

1. ``tsv/gen_field_views.py`` lays the 1,224 lane pins and ``ck`` in map order
   into the spans that no SRAM with its halo shadows, alternating M5 and M3
   tracks at a step of 0.138 um. The spans come from ``config.mk`` and the
   SRAM's LEF, which ``macros.tcl`` also reads, and they keep clear of the M5
   supply straps. ``pins.tcl`` does the same for the partition's 1,181 pins.
2. Each PC's SRAM pair stands at the west end of its half, with a 48 um
   column between the banks. The write lanes (the first half of each PC's map
   order) then fall over the column with the stage, encoder and lane logic,
   and the read lanes over the span east of the pair, where the read path
   sits. The partition pins follow the same order: control and write data
   under the column, read data under the read span.
3. ``scripts/check_floorplan.py`` fails when a field pin stands above an SRAM
   or a partition pin below one. Its test case is
   ``tests/cases/field_pin_over_sram.lef``.

=======================  ==========  ========  ========  =========  ===================================
placement                change      WNS (ps)  TNS (ps)  hold (ps)  global route
=======================  ==========  ========  ========  =========  ===================================
third (before)           n/a         -150.0    -46,680   -9.2       12 % over, 400 % peak
fourth                   1, field    -265.9    -727      -9.1       12 % over, 402 % peak, 23,932 edges
fifth                    1, all      -190.4    -2,250    -8.7       10 % over, 252 % peak, 4,002 edges
sixth                    2           -186.2    -2,843    -5.5       73 edges at capacity, no overflow
sixth, both corners      final       -54.3     -702      -7.5       24 edges at capacity, no overflow
=======================  ==========  ========  ========  =========  ===================================

The congestion report of the fifth run still had every gcell over the PC1
SRAMs short of M6 tracks. Its long nets ran from the logic west of PC1's pair
to the logic east of it, across both SRAMs (for example ``_09949_`` from
(299, 44) to (207, 49) um). With the pairs at the west end of each half,
the logic of a PC lies in two spans instead of three, and the overflow is gone.

The 19 placed misses of the final run are ``u_regs.rdata`` (from ``rst_n``
through the read mux, 12 levels) and one ``phy_rd_poison``. A trial repair on
the placed database met them (+3.6 ps), so the run went on to the tree. The
utilization is 49.0 % of the free area at placement (target 47 %) and 53.4 %
after routing, with the tree and 3,745 hold buffers.

Clock tree
----------

The SRAM and field clock pins are taken off ``ck_core`` before the tree is
built and hung on the nearest leaf of the ungated register tree afterwards
(``pre_cts.tcl``, ``post_cts.tcl``). The first whole sign-off run found
``u_pc1.u_bank1.u_ram/clk`` on a leaf behind a clock gate, which failed the
``equiv`` and ``rtl`` checks and broke PC1's write lanes in every netlist
run. The leaf search now follows each candidate up to the clock port through
buffers only.

The SDC is read again once the tree is built (``set ::clock_tree_built 1``),
so the port budgets count from the register nearest the mean arrival. Clock
wires route on M5 and M6, and the tree is bounded by ``-max_skew 30``.

==================================  ===============  ========  ========  =========  ============
tree                                insertion (ps)   WNS (ps)  TNS (ps)  hold (ps)  hold buffers
==================================  ===============  ========  ========  =========  ============
RVT buffers, hold margin 15 ps      316 to 324       -25.6     -2,030    -9.5       4,978
LVT buffers, hold margin 5 ps       227 to 240       -15.4     -16       -1.2       2,748
==================================  ===============  ========  ========  =========  ============

Every miss after the tree is a PHY port path. An input from ``phy_wr_*`` must
arrive within 172 ps at SS for setup and no earlier than the hold check at FF,
both against the register nearest the mean arrival. The on-chip variation of
the clock paths between that register and the W0 registers eats both ends of
that window, so the shorter LVT tree gave 10 ps back on setup and halved the
hold buffers.

Routing and ECO
---------------

Global routing ends with 39 gcell edges at their adjusted capacity and none
over it. Detailed routing on M2 to M6, with every third M6 track left to the
top, ends with no violations, and the antenna check finds none (the kit has
no antenna rules). After fill cells, the ECO stage (``eco.tcl``) extracts the
routed database, reads the SDC again, and repairs in rounds: threshold swaps
first, then sizing and buffering, then hold; it re-routes every net of a
changed, moved or new cell. Swapping flavours alone on the routed database
opened 7 to 11 nets, since some LVT cells' pins differ from the RVT ones.
The global-route row is the stage's own repair log, on its incremental routes.

=====================  ========  ========  =========
stage (flow's view)    WNS (ps)  TNS (ps)  hold (ps)
=====================  ========  ========  =========
after the tree         -15.4     -15.9     -1.2
global route           -3.3      -3.3      -0.3
routed, extracted      -3.7      -10.4     -2.6
after the ECO          +1.1      0.0       -2.5
=====================  ========  ========  =========

Sign-off timing
---------------

``signoff run --only slack`` between layouts, ``setup`` at SS and ``hold`` at FF:

===============================================  ==========  =========  ================
layout                                           setup (ps)  hold (ps)  verdict
===============================================  ==========  =========  ================
first routed, stock RC, swap-only ECO            +0.3        +2.9       PASS
fitted RC, ECO rounds                            -7.6        +3.4       FAIL, 72 endpoints
stock RC, ECO rounds, ECO hold margin 2 ps       -1.3        +2.1       FAIL, 3 endpoints
stock RC, ECO hold margin 0 ps (final)           +0.9        +0.7       PASS
===============================================  ==========  =========  ================

The flow's extraction reads the W0 input paths about 3 ps better in setup and
5 ps worse in hold than sign-off, so the ECO aims at 10 ps of setup and 0 ps
of hold. Its last miss in the flow's view (``u_pc1.u_stage.ready_n`` at
-2.5 ps of hold) passes at sign-off. All the margins left are under 1 ps.

RC correlation
--------------

``scripts/rc_correlation.py`` fits per-layer resistance and capacitance to
13,800 routed nets of the extracted SPEF and compares them with the values
that placement, the tree and global routing use (the kit's ``setRC.tcl``):

============  =========  ======  ===========  ========  ======  ===========  =======
layer         wire (um)  R flow  R extracted  R error   C flow  C extracted  C error
============  =========  ======  ===========  ========  ======  ===========  =======
M2            40,114     46.2    29.8         +55.3 %   0.1845  0.2092       -11.8 %
M3            68,438     36.3    31.8         +14.4 %   0.1540  0.1470       +4.7 %
M4            84,464     20.3    17.3         +17.6 %   0.1894  0.2201       -13.9 %
M5            56,042     19.3    17.8         +8.6 %    0.1716  0.1544       +11.1 %
M6            54,690     11.9    10.6         +11.7 %   0.1761  0.1563       +12.7 %
wire -clock   303,747    51.4    21.1         +143.8 %  0.1445  0.1786       -19.1 %
wire -signal  303,747    32.3    21.1         +53.3 %   0.1733  0.1786       -2.9 %
============  =========  ======  ===========  ========  ======  ===========  =======

Resistance is in ohm/um and capacitance in fF/um. No layer is within the 5 %
that the requirement asks. With the fitted values as the flow's
``LAYER_PARASITICS_FILE`` (the script writes them with ``--write-rc``), a whole
run correlated within 3.5 % on every layer, but the routed layout missed
setup at sign-off by 7.6 ps on 72 W0 input endpoints. The stock values
overstate resistance by up to 55 %, and that pessimism is what gives the PHY
input window its last picoseconds. The final layout keeps the stock values,
so the correlation requirement is not met.

Stage margins
-------------

``scripts/stage_margins.py`` holds every endpoint that passes after the tree
to a pass on the routed extraction:

=====  ===========  =========  ==================  ==============  =================  ===============  ==================  =================
check  margin (ps)  endpoints  passing after tree  failing routed  worst change (ps)  1 % change (ps)  median change (ps)  worst routed (ps)
=====  ===========  =========  ==================  ==============  =================  ===============  ==================  =================
setup  0            16,702     16,699              0               -108.1             -67.0            -0.2                +1.1
hold   5            16,702     16,701              0               -56.1              -14.4            +0.1                -2.5
=====  ===========  =========  ==================  ==============  =================  ===============  ==================  =================

The margins are those of the tree and global-route repair; the ECO adds its
own (above). On the first routed layout, before the ECO, the same check
failed on 22 W0 data endpoints (+0.7 to +17.3 ps after the tree, down to
-6.7 ps routed).

Whole sign-off run
------------------

``signoff run signoff/tdp_channel.toml --record`` on the final layout took 14
minutes and ends in SIGNOFF FAIL, with 26 checks passed and ``gatesim`` failed.
Its figures are in ``runs/signoff.csv``.

::

    PASS  structure    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       10 of 10 items passed
    PASS  lvs          7 of 7 items passed
    PASS  rtl          7 of 7 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        3 of 3 items passed
    FAIL  gatesim      14 of 20 items passed
          fail synth/test=lanetest,seed=2: fails from seed2: ... cycle 39:
          ring answer 161477d78fc38 with no request taken
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    figures: synth_cells=26265 die_area_um2=68544 core_area_um2=14795
    cell_area_um2=5235.5 wire_length_um=3.3748e+05 power_mw=44.871
    setup_slack_ns=0.000866 hold_slack_ns=0.000725

The other checks that ran (lock, placement, size, grid, design, macros,
crossings, electrical, parasitics, corners, bench, coverage, exceptions,
constrained, sdc, mutants) passed. The DRC deck ran on 143 of the die's 714
windows of 10 um, so the rest of the die is unchecked.

The ``gatesim`` failures (lanetest, errlog and backpressure, start state
``seed2`` only) are the same on the synthesized and the final netlist, eight
cycles after the core reset is released, so the layout does not cause them.
The bench holds the partition inside the top's RTL, and the top's ring slave
(``tdp_ring_slave``) drives ``ring_out_valid`` from a flop with no reset, next
to a state register that holds a random value until the first ring edge under
reset. That is the likely source, and it is for the RTL to settle.

The first whole run, on the layout before the leaf fix, failed ``equiv``,
``rtl``, ``power``, ``ir`` and ``gatesim`` through the gated SRAM clock (see
Clock tree), ``record`` for want of ``--record``, and ``structure``: bits 6
and 7 of bytes 1 to 3 of ``reg_wdata`` are read by no register, since the
RSEL and WSEL words pack a 6-bit select into each byte and UNREP takes bits
[8:0]. Those bits are now listed under ``[[allow]]`` in
``signoff/tdp_channel.toml``.

Hand-off views
--------------

``make views-tdp_channel`` writes ``tdp_channel.lef``,
``tdp_channel_{slow,typical,fast}.lib``, ``tdp_channel.v`` and
``tdp_channel.spef`` under ``build/tdp_channel/views``. Each Liberty file comes
from a session that loads only its own corner, from
``constraints/tdp_channel.views.sdc``, which has no port drivers and leaves
``scan_en`` free so that the model keeps the scan arcs for the top's shift mode.

The PHY port stage
------------------

After the whole run, the RTL took the PHY port register stage at the spine
ends. The partition's PHY pins are renamed (``phy_wr_data_n``,
``phy_rd_valid_n``, ``phy_rd_data_n``, ``phy_rd_poison_n``), and the write
side pushes into a three-entry FIFO whose entries are clocked through gates
enabled from ``phy_wr_valid``. ``pins.tcl`` takes the new names. The netlist
grows to 26,781 cells (4,892 um2 with scan flops), which at the 50 um band
placed at 52.5 % and failed the floorplan check. The outline now allows 7 %
of growth for taps and repair (``PLACED_AREA_GROWTH``), as the sixth placement
measured, and takes the 56 um band: 336 x 210 um, 43.6 % placed, 47.2 %
routed.

==================  ========  ========  =========  ================================
stage               WNS (ps)  TNS (ps)  hold (ps)  note
==================  ========  ========  =========  ================================
placement           -45.4     -310      -5.9       no overflow
after the tree      -78.5     -496      +6.3       2,894 hold buffers
after the ECO       -71.4     -413      +5.9       no router violations
sign-off, SS        -72.7     -417      +5.8       8 of 18,220 endpoints miss
==================  ========  ========  =========  ================================

All misses are the fill gates of the FIFO::

    710.0  929.3 ^ input external delay
      5.1  934.4 ^ phy_wr_valid[1] (in)
     21.7  956.1 ^ input519/Y (BUFx12f_ASAP7_75t_L)
     27.7  983.8 ^ _30078_/Y (AND2x4_ASAP7_75t_L)
           985.7 ^ u_pc1.u_stage.g_fifo[1].u_fill_gate.u_icg/ENA (ICGx1_ASAP7_75t_R)
          1007.6 ^ u_pc1.u_stage.g_fifo[1].u_fill_gate.u_icg/CLK
    -66.3  914.3   library setup time
    -71.4   slack (VIOLATED)

The path has two cells, so no placement or sizing closes it. The gate's clock
pin sits two levels into the tree, 120 ps before the mean register arrival
that the 710 ps budget counts from, and the gate needs 66 ps of setup at SS.
Clocking the gates from a leaf would delay every FIFO entry flop by
about 80 ps, which breaks the 30 ps bound on registers at the ports. The RTL
must change. Either the FIFO entries load through enable muxes, as the W0
data did (those paths met with about 60 ps of logic), or the gate enables
come from a register, so that ``phy_wr_valid`` reaches only flops.

Not done
--------

* The whole sign-off run fails ``gatesim`` (above).
* The RC correlation fails by up to 55 % (above).
* The setup and hold margins at sign-off are under 1 ps, all on PHY port
  paths. The W0 input window leaves no room for the skew and on-chip
  variation between the W0 registers and the mean-arrival register.
* ``gatesim`` fails for one random start state, on both netlists.
* The views were not read back by the top's flow.
* With the port stage RTL, the layout misses setup by 72.7 ps at the FIFO
  fill gates (above), so the views in ``build/tdp_channel/views`` are of a
  layout that fails timing, and the whole sign-off run was not repeated. The
  outline is now 336 x 210 um, which the top's floorplan must take.
