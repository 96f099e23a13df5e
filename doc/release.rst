Dunleer-TDP 1.0
===============

Release 1.0 is the first hand-off of the Dunleer-TDP quadrant to chip integration. It describes
the design at commit 379b50a, whose layouts were built and signed off from a clean checkout by
`make signoff` (run dunleer_tdp route 8). The tag `v1.0` marks the commit that completes this
note. The commits between the two change only records, documents and the run names in the
hand-off's manifest.

Contents
--------

The release holds the RTL of the channel partition `tdp_channel` and of the quadrant
`dunleer_tdp`, frozen at commit f36d140, with the testbenches, the reference model and the TSV
map. It holds the constraints of each level and mode, the layout scripts and settings of both
levels, the sign-off configurations, and the project's own checks. `make signoff` rebuilds both
layouts from these files and signs them off, and `make handoff` collects the views that you
integrate from the built layouts:

* the partition's GDS, LEF abstract, Liberty at SS, TT and FF, netlist, parasitics for each
  corner, and constraints,
* the quadrant's GDS with the partitions merged, LEF abstract, Liberty, netlist, parasitics and
  constraints,
* the platform scripts, and the RC correlation and stage margin tables.

How to place, connect, time, power and test the quadrant is in "Dunleer-TDP integration".

Sign-off
--------

`make signoff` on a clean checkout gives SIGNOFF PASS at both levels.

=============  ===========  ==========  =========  ========  ========  ===================
level          setup, SS    hold, FF    power      IR drop   checks    whole run
=============  ===========  ==========  =========  ========  ========  ===================
tdp_channel    +6.9 ps      +1.0 ps     45.07 mW   0.73%     28 pass   15 min
dunleer_tdp    0.0 ps       +4.9 ps     474.6 mW   1.16%     29 pass   1 h 36 min
=============  ===========  ==========  =========  ========  ========  ===================

The project's own checks pass: scan shift of every chain at both levels, the four-state reset
check, flat timing of both levels together (setup 0.0 ps, hold +4.9 ps) and the partition's stage
margins. The partition's run with the release bars (`signoff run --release`) also gives SIGNOFF
PASS. The top's run with the release bars was not made, for want of time after the release run.

Open items
----------

RC correlation is not met at either level. The per-layer resistance and capacitance that
placement, the clock tree and global routing use differ from extraction by up to 55.7% (M2
resistance) on the partition and 95.5% (M5 capacitance) on the top, against 5%. Values fitted
to the partition's extraction came within 3% (run tdp_channel rc 1), but that layout missed hold
at FF by 0.25 ps, and a second try with hold repair on a 2 ps margin closed the write FIFO's
window. Both levels are therefore laid out with the kit's values, and the item stands in
`signoff/pending`. It affects the flow's estimates only, since every figure above comes from
sign-off's own extraction.

Known limits
------------

* Setup at SS has no slack left at the top (0.0 ps), and hold at FF has +4.9 ps.
* Two mutants of the top's draw survive the testbench. Neither changes any port after the first
  core reset, as the testbench notes show. Mutant 27 is caught only by the saturation
  testbench, which sign-off does not count at a release.
* The SRAM and TSV field views are typical only, so figures on paths through them are estimates.
* The limits in "Dunleer-TDP integration", section "Known limits", apply.
