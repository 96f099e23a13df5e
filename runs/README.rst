Runs
====

Each row is one run of the partition or top flow that decided something. Timing is
at the slow corner, setup with 27 ps of uncertainty, with ideal clocks before the
clock tree. Area is that of the standard cells.

=============================  =========  ========  ========  =========  ====================  ===  ==========
run                            stage      WNS (ps)  TNS (ps)  hold (ps)  overflow              DRC  area (um2)
=============================  =========  ========  ========  =========  ====================  ===  ==========
tdp_channel, first placement   placement  -209.8    -42,092   -8.5       13 % over, 358 % max  n/a  4,890
tdp_channel, second placement  placement  -161.5    -47,845   -8.1       13 % over, 442 % max  n/a  4,870
tdp_channel, third placement   placement  -150.0    -46,680   -9.2       12 % over, 400 % max  n/a  4,870
dunleer_tdp, first synthesis   synthesis  n/a       n/a       n/a        n/a                   n/a  5,027
=============================  =========  ========  ========  =========  ====================  ===  ==========

The records:

* ``tdp_channel_place_1.rst``: first synthesis of both levels, the outline, and
  the three placements of the partition (``tdp_channel_place.png``).
