dunleer_tdp: length and memory of the whole sign-off run
=========================================================

A whole sign-off run of the top did not end within a working session up to
the eighth layout: the sixth layout's run was ended after 4 h 40 min in its
IR check, and the checks that had not run by then were estimated at about
three hours more on this machine (15 cores, 47 GB and 40 GB of swap). This
record gives what each check took and what in the design drives it, what
was changed at those causes, and the twelfth layout's whole run.

What each check took up to the eighth layout
--------------------------------------------

Times are those of each check's tool runs, from their logs, in the sixth
layout's whole run (commit 1c0048c) and the eighth layout's checks run
alone (runs dunleer_tdp route 5 and route 6). The run schedules one timing
tool at a time on the top's database (444 MB), whose sessions took about
13 GB each, and sign-off's own process held 9 GB outside its DRC.

=====================  =================================  ==========  ==============================================
check                  time                               memory      what drives it
=====================  =================================  ==========  ==============================================
timing (func, shift    5 to 6 min a corner and mode,      13 GB each  1.35 million instances, 1.2 million of them
at SS, TT, FF)         one at a time                                  fill and decap cells
constraint audits      about 1 h 30 min a mode, one mode  2 to 3 GB   8,907 ports: the audit times each port's
(sdc, exceptions,      after the other; on the eighth                 budget, about 0.3 s a port, twice (46 min
constrained, clocks)   layout's func SS, 26,743 SDC                   for the first pass at one core)
                       lines and 39,093 data pins took
                       7 min, each pass over the ports
                       46 min
grid                   17 to 25 min a net                 13 GB       every instance's supply pins, fill included
ir                     42 and 46 min (VDD, VSS)           13 GB       the grid's nodes and every instance's load
power                  8 min                              13 GB       the activity of every net
routing                about 26 strips, 1 to 2 min        12 GB       the die's area in tiles of 17 um
                       alone, 2 to 7 min with others
drc                    2 h 20 min for 1,988 of 9,940      38 to 44    the windows' markers: about 1,600 a window
                       windows                            GB          of rules that sign-off does not judge, on
                                                                      the grid's via arrays (V7.M8, V5.M6,
                                                                      V6.M7, V2.M3, V4.M5 AUX.2), which sign-off's
                                                                      process collects
=====================  =================================  ==========  ==============================================

The DRC windows held back every other job while sign-off's process grew,
and a first checks-alone run that included drc had to be stopped for it.

What changed at those causes
----------------------------

Three causes are in the design, and the eleventh and twelfth layouts
remove most of them (``dunleer_tdp_route_7.rst``):

* Fill: 1,202,904 decap and filler cells filled the 95% of the spine's rows
  that hold no cell. Fill now stays within 2 um of a cell or tap, which
  leaves 324,631.
* Hold cells: about 45,000 BUFx2 and BUFx4 cells padded the PHY inputs
  against a clock insertion of 965 ps. The clock trunk brings the top's
  registers to about 740 ps, and hold repair uses the kit's HB3xp67 and
  HB4xp67, which leaves 20,597 hold cells.
* The instance count falls from 1,348,965 to 447,502, and the DEF from
  323 to 225 MB.

Two causes are not in the design's size. The constraint audits go by the
8,907 ports of the interface, each with its budget from the port registers'
mean arrival, and the DRC's memory by the grid's via arrays, whose markers
belong to rules that sign-off does not judge. Both stay.

The twelfth layout's whole run
------------------------------

The whole run of the twelfth layout (commit 3d4cb8a; ``signoff run
signoff/dunleer_tdp.toml -j 12 --record``, pinned to cores 0 to 11, started
at 05:19) ran beside the project's own checks and the thirteenth layout's
ECO on cores 12 to 14. It schedules several tool runs at once now, where the
eighth layout's runs had one timing tool at a time. Its tool runs took:

=====================  ==================================  =========================================
check                  twelfth layout                      against the eighth
=====================  ==================================  =========================================
timing (6 corners and  25 min for all six, side by side    5 to 6 min each, one at a time
modes)
grid                   44 min for both nets                17 to 25 min a net: the rails and their
                                                           vias, not the fill, set it
power                  12 min                              8 min
ir                     42 min for VDD, VSS started at      42 and 46 min
                       06:48
macros                 2 min
mutants, gatesim,      24, 11 and 5 min                    minutes
bench, coverage
routing                20 strips in 92 min, beside the     26 strips at 1 to 7 min
                       IR and DRC runs
drc                    windows cut in 17 min, then about   1,988 windows in 2 h 20 min
                       100 to 110 s a window on one core:
                       251 of 1,988 windows after 52 min
=====================  ==================================  =========================================

The run did not end: its machine was shut down before its routing check,
DRC and LVS had ended, and it left no record
(``dunleer_tdp_route_7.rst``). Memory stayed at or below 43 GB in all, with sign-off's own process at
19.6 GB at its peak and each large timing or IR tool at about 12 GB, and
about 2 GB of swap in use.

The fill and hold cells that were removed shortened the timing and grid
runs only a little, and the DRC windows now set the run's length: at about
100 s of one core each, the 1,988 windows that sign-off samples need about
55 core-hours, or five hours or more on the cores that the other checks
leave free. A window holds the top's grid where the spine's rows run (the
rails' via stacks to M7 every 10.8 um carry most of the windows' 1,800
markers of rules that sign-off does not judge) and the partitions' merged
layout where they stand. The next step at this cause is in the design: rows,
rails and their via stacks only where the spine's cells stand, since 95% of
the spine's row area holds no cell.

The thirteenth layout's whole run
---------------------------------

The machine that the thirteenth layout was rebuilt on has the same 15 cores
and 47 GB but no swap. A first whole run (``signoff run
signoff/dunleer_tdp.toml -j 12 --record``, started at 10:29) ran beside CI,
whose steps time the top's synthesized netlist and run its mutants; after
9 min 21 s, with its checks up to rtl passed, the kernel ended sign-off's
own process (21 GB resident) for want of memory, and the run left no
verdict. A whole run of the top therefore needs the machine to itself: its
own peak was 43 GB on the twelfth layout, which leaves no room for a second
large job without swap. The run was started again at 10:48 with nothing
else large on the machine (``-j 14`` on cores 0 to 13) and 24 GB of swap
added to the machine.

That run ended after 1 h 23 min (SIGNOFF FAIL on LVS, the IR drop open;
``dunleer_tdp_route_7.rst``). The time at which each check ended, counted
from the run's start:

=====================  ==============
check                  ended after
=====================  ==============
bench, equiv, gatesim  2 to 5 min
power, slack, corners  7 to 9 min
mutants                16 min
grid                   22 min
macros                 23 min
ir                     43 min
constraint audits      65 min
lvs                    76 min
routing                81 min
drc                    82 min
=====================  ==============

The DRC's 1,988 windows took about 80 minutes where the twelfth layout's
run had judged 251 in 52 minutes: with the machine to itself the run gave
the windows all its 14 cores, and the eighth layout's 1.2 million fill
cells are gone from them. Memory, with the project's flat timing running
beside it on one core, took the machine's 47 GB and up to 7 GB of the
added swap. The whole run of the top therefore ends well within the five
hours that a session allows it, on a machine of this kind with about
55 GB of memory and swap; with the fill that the next step adds for the
wells, its time is to be measured again.

The fourteenth layout's runs
----------------------------

The fourteenth layout keeps 89,478 more fill cells than the thirteenth, for
the wells (``dunleer_tdp_route_8.rst``). Its first whole run took 2 h 8 min
beside the partition's sign-off runs and the project's checks, with the
routing check last. Its release run, with the machine to itself, took
1 h 36 min, and ``make signoff`` from an empty build folder took 2 h 12 min:

=====================  ==============
check                  ended after
=====================  ==============
bench, equiv, gatesim  2 to 5 min
power, slack, corners  8 to 10 min
mutants                15 min
grid, macros           20 min
ir                     41 min
constraint audits      66 min
lvs                    79 min
drc                    82 min
routing                96 min
=====================  ==============

A first ``make signoff`` ran its top's whole run beside flat timing, the
checks' own tests and the partition's release run, and the kernel ended
sign-off's process (17 GB resident) 6 minutes in, while its timing sessions
ran side by side. `make signoff` therefore needs the machine to itself: 15
cores, and about 55 GB of memory and swap for the top's whole run.
