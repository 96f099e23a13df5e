Partition RC fitted to extraction (run tdp_channel rc 1)
=========================================================

The specification asks that the per-layer R and C of placement, the clock tree and global
routing come within 5% of OpenRCX extraction on M2 to M6, and that the routed timing be carried
with per-stage setup margins chosen so that every endpoint that passes after the clock tree
passes after routed extraction. This run fitted the partition's layer values to its routed
extraction, used them in every stage, and took the result to sign-off. It did not pass
sign-off, so the partition's layout stays on the kit's values, and the item stays open.

Fit
---

`scripts/rc_correlation.py` compares the flow's per-layer values with extraction net by net. It
now fits each via layer's resistance on its own, where it had lumped every via into one term
that leaked into the layer values, and it weights each net by the inverse of its length so that
every micron counts alike. On the signed-off partition (run tdp_channel route 2, kit values):

============  ========  ===========  ========  ======  ===========  =======
layer         R flow    R extracted  R error   C flow  C extracted  C error
============  ========  ===========  ========  ======  ===========  =======
M2            46.2      29.7         +55.7 %   0.1845  0.2092       -11.8 %
M3            36.3      31.2         +16.3 %   0.1540  0.1464       +5.2 %
M4            20.3      18.0         +12.7 %   0.1894  0.2028       -6.6 %
M5            19.3      19.0         +1.6 %    0.1716  0.1454       +18.0 %
M6            11.9      11.9         -0.1 %    0.1761  0.1468       +20.0 %
wire -signal  32.3      21.8         +48.3 %   0.1733  0.1721       +0.7 %
wire -clock   51.4      23.2         +121.3 %  0.1445  0.1454       -0.6 %
============  ========  ===========  ========  ======  ===========  =======

R in ohm/um, C in fF/um. `--write-rc` writes the fitted values as `flow/tdp_channel/layer_rc.tcl`
(generated, with its generator and source layout in its header). A second fit, taken from the
layout made with the first, is the committed file. Laid out with it, and with a setup margin of
15 ps after the tree and at global routing, every layer is within 3%:

============  ========  ===========  ========  ======  ===========  =======
layer         R flow    R extracted  R error   C flow  C extracted  C error
============  ========  ===========  ========  ======  ===========  =======
M2            29.7      29.7         +0.0 %    0.2082  0.2144       -2.9 %
M3            31.3      31.3         +0.0 %    0.1493  0.1508       -1.0 %
M4            18.0      18.0         +0.0 %    0.2067  0.2042       +1.2 %
M5            19.0      19.0         +0.0 %    0.1472  0.1449       +1.6 %
M6            11.9      11.9         +0.0 %    0.1499  0.1459       +2.8 %
wire -signal  21.8      21.8         +0.0 %    0.1750  0.1742       +0.4 %
wire -clock   24.9      24.8         +0.2 %    0.1529  0.1537       -0.5 %
============  ========  ===========  ========  ======  ===========  =======

Net to net, capacitance still scatters by about 14%, because coupling follows the neighbours.

Stage margins
-------------

`scripts/stage_margins.py` now also reports each stage against the routed extraction before
the ECO. With the kit's values a margin of 0 lost 35 setup endpoints of the write FIFO's first
entry between the tree and routing; the fitted values need 13 ps after the tree and 5 ps at
global routing. At 5 ps on global routing the ECO had no hold room left on the FIFO's tail
select (setup +12.1, hold -12.2 ps), so both stages carry 15 ps.

==============================  ============  ==========
stage                           setup WNS     worst hold
==============================  ============  ==========
placement                       -38.3 ps      -8.6 ps
after the tree                  -17.3 ps      +1.9 ps
global route                    -2.6 ps       -16.5 ps
routed, before the ECO          +15.6 ps      -17.2 ps
after the ECO (flow)            +4.0 ps       0.0 ps
==============================  ============  ==========

Placement's estimate moved from -260 ps (kit values) to -38 ps, and no setup endpoint was lost
from any stage to the routed extraction.

Sign-off
--------

Sign-off's whole run of that layout failed two checks before it was stopped:

* slack: hold at FF -0.25 ps, from `phy_wr_data_n[491]` to
  `u_pc1.u_stage.g_fifo[0].entry_n[235]`, 3 of 18,220 endpoints.
* electrical: `phy_wr_valid[0]` and `[1]` meet logic with no buffer between.

A second try added a buffer at every port that meets logic (the top's ECO step, now shared in
`flow/port_buffers.tcl`) and asked the ECO's hold repair for 2 ps. The FIFO's tail select then
had no window left (setup +2.1 ps, hold -2.1 ps after three rounds), so it was not taken to
sign-off.

The partition therefore keeps the kit's values and its margin of 0, with which it passes
sign-off, and the fitted file is kept for the next try, which needs the tail select's window
reopened at the tree (the tail registers clocked 21 ps after the input reference register here,
against 15 ps with the kit's values).

The top
-------

Measured on the eighth layout of the top, with the kit's values, against the ECO's extraction:

============  ========  ===========  ========  ======  ===========  =======
layer         R flow    R extracted  R error   C flow  C extracted  C error
============  ========  ===========  ========  ======  ===========  =======
M2            46.2      29.7         +55.6 %   0.1845  0.1603       +15.1 %
M3            36.3      31.3         +16.1 %   0.1540  0.0881       +74.8 %
M4            20.3      18.0         +12.6 %   0.1894  0.1453       +30.4 %
M5            19.3      19.0         +1.7 %    0.1716  0.0878       +95.5 %
M6            11.9      11.9         -0.1 %    0.1761  0.1355       +30.0 %
============  ========  ===========  ========  ======  ===========  =======

The spine's wires have far fewer neighbours than the partition's, so the top needs values of its
own, and its capacitance fits less well (18% net to net, +7 to +12% on M3, M5 and M7 for nets
that run mostly on one layer). Neither level's flow uses fitted values yet.
