Dunleer-TDP platform
====================

Both levels of Dunleer-TDP are laid out on a copy of the ASAP7 kit that the build makes from the
kit in OpenROAD-flow-scripts. The copy differs from the kit in five ways, and every difference
narrows what the kit allows: it removes cells, tracks or layers, or it adds a limit. Nothing in the
copy widens a kit rule, so a layout that meets the copy also meets the kit. Two scripts do this
work, and the hand-off carries both of them.

``build_platform.py``
   copies the kit into the build folder, rewrites its dont-use list, names the clock buffers and
   the clock gate, writes the SLVT limit, and writes each level's routing layers and M6 tracks.
   It copies the kit again only when the kit's settings or the script change.

``vt_share.py``
   counts the SLVT instances of a synthesized netlist and fails when their share is above the
   limit that the copy holds.

Cells
-----

The kit's dont-use list is replaced by the nine patterns below. The first two are the kit's own.

=========================  ==================================================================
cells removed              reason
=========================  ==================================================================
``*x1p*``, ``*xp*``        Fractional-drive cells crowd the M1 pin access (kept from the kit).
``SDF*``                   Scan flops enter only by the scan swap after the floorplan, so
                           that synthesis and equivalence see plain flops.
``ICG*``                   Clock gates enter only through the RTL wrapper, an ICGx1 whose
                           test enable is ``scan_en``.
``DFFHQx4``                It has no scan twin, and every flop must swap to an SDFH.
``DFFLQ*``                 The design is clocked on rising edges only.
``DFFASRHQNx1``            Asynchronous set and reset have no scan twin. Every reset in the
                           design is synchronous.
``DHLx*``, ``DLLx*``       Latches are placed by hand only. The top's scan lockup latches are
                           DLLx1 cells placed by its scan stitch.
=========================  ==================================================================

The clock tree is built from BUFx4, BUFx8 and BUFx12 only. Strong non-inverting buffers keep the
tree to a few levels, and one footprint family keeps the skew easy to balance. The layout of both
levels takes the LVT flavour of these buffers. The clock gate is ICGx1, the smallest, because
each gate feeds a buffered subtree of its own.

Threshold voltages
------------------

At most 28% of the instances at each level may be SLVT cells. ``vt_share.py`` checks every
synthesized netlist against this limit. Both levels are built from RVT and LVT cells only, so the
measured share is 0% at both (Dunleer-TDP, section "Targets").

Layers and tracks
-----------------

=============  =================  ===================  ==============
level          signal layers      lowest clock layer   supply to
=============  =================  ===================  ==============
tdp_channel    M2 to M6           M4                   M6
dunleer_tdp    M2 to M7           M4                   M9
=============  =================  ===================  ==============

The partition stops at M6, whose supply straps are its supply pins, and the copy removes the M7,
M8, M9 and Pad tracks from the partition's track plan. The top routes signals up to M7 and owns
M8 and M9 for power.

Every third horizontal M6 track over a partition is removed for the die's cross-quadrant buses.
The kit places M6 tracks every 0.064 um from an offset of 0.016 um. The partition keeps the tracks
at 0.016 um and 0.080 um in every 0.192 um, counted from its origin, and has none at 0.144 um in
every 0.192 um. Its router can place no wire on a removed track, so those tracks stay free of
partition wiring. At the partition's height of 210 um, 1,093 of its 3,281 M6 tracks are removed
(Dunleer-TDP plan, section "M6 and routing"). The top keeps the kit's tracks. Where the reserved
tracks lie on the die and how the views show them is described in "Dunleer-TDP integration",
section "M6 reservation".
