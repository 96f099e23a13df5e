Dunleer-TDP design review
=========================

The plan was reviewed before design work by working concrete cases through it and recomputing its
budgets. Each row below is a fault that the review showed with a failing case, with the fix now in
the design, or the reason for none, and the test or run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 31 22

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - DR1
     - An underrun sent a poison word with two inverted check bits. One more bit error on the way
       back turned its syndrome into a data column, so stale data came back corrected and without
       poison.
     - serious
     - The poison code word inverts check bits 0 to 6. Its syndrome has weight 7, and any one more
       error gives an even, nonzero syndrome that reads as uncorrectable. Underruns and
       collisions send it, and it is the reset value of T.
     - model test in model/tests/ over all 72 single-bit errors on poison words of several data
       values, and bench run poison (underrun, then a single-lane error on the read-back)
   * - DR2
     - Writes to SIDs of different aligns reached their slots out of command order, so a FIFO pop
       sent one command's data in another's slot. A double-booked slot or an underrun left an
       entry over and shifted every later write by one command.
     - serious
     - The n-th write command and the n-th beat own entry n mod 128, and each pop carries its
       entry number. Underruns, collisions and drops retire the entry, and a late beat for a
       retired entry is discarded.
     - bench run ordering (mixed aligns, a double-booked write slot, a beat after its slot), which
       checks every later write at the far die
   * - DR3
     - Reads to SIDs of different aligns were captured and returned in slot order, so the PHY
       took one read's data for another, and errors were logged against the wrong address.
     - serious
     - Every read returns exactly 15 cycles after its command through realignment stages of
       2 - align cycles and the port stage, so reads leave in command order. Capture to output
       is 4 to 6 cycles.
     - bench run ordering (interleaved SIDs of all three aligns), which checks latency, order and
       the logged address
   * - DR4
     - A write command sent just before a core reset booked a slot after it, and T sent a valid
       zero word. A read sent in the first cycle after reset, or during a ring-started lane test,
       fell into the test's pattern window.
     - serious
     - `cmd_ready` is low during a core reset and while the lane test runs, and ignored commands
       are counted. T resets to the poison code word. A ring-started test first lets every booked
       slot pass.
     - bench runs core_reset (reset in mid-traffic, a command in the first cycle after) and
       lanetest (test under traffic, a command in the first cycle after)
   * - DR5
     - A ring read of the log head removed the entry, and a ring reset while the answer crossed
       lost it uncounted. A ring retry after a lost answer removed two entries.
     - serious
     - Ring reads have no side effects. The head is removed by writing its sequence number to
       LOG_POP, so a repeated write removes nothing.
     - bench run ring_reset (ring reset during a log read, repeated LOG_POP write)
   * - DR6
     - The clock's insertion delay at the partitions' output stages, added to clock-to-output,
       the longest PHY wire and the 410 ps port budget, appeared to exceed the period.
     - serious
     - A port register stage at the spine ends, for all 16 PCs. The top's first placement measured
       repeated PHY wires at about 0.8 ps/um, and the far channels missed the 410 ps budget by 250
       to 300 ps. Each path now has the port budget up to the stage and a whole cycle from the
       stage to the partition. Reads leave the top at t + 15, capture to output is 4 to 6 cycles,
       and the partition's `phy_wr_ready` became a credit for a push two cycles later.
     - the top's whole sign-off run (run dunleer_tdp route 3): the stage-to-partition wires and
       the PHY outputs and inputs meet, the worst PHY input by 2.3 ps at SS between its hold
       padding and setup (185 of 4,112 inputs had missed by up to 9.3 ps in run dunleer_tdp
       route 2, before the ECO aimed at 20 ps)
   * - DR7
     - The field's view obstructed M6 over most of the partition's height, leaving fewer M6
       tracks than the third owed to the die's cross-quadrant buses.
     - serious
     - The field obstructs M1 to M5 only, and every third M6 track is blocked over the whole
       partition.
     - scripts/check_floorplan.py (field layers, M6 blockage), and the partition's global route
       (no edge over capacity) and detailed route (no violation), run tdp_channel route 2
   * - DR8
     - With both SRAMs of a PC facing one way, the outer SRAM's 521 pins faced the inner one's
       M1 to M4 obstruction and had too few M6 tracks to escape.
     - serious
     - Each PC's two SRAMs face each other across a column of about 20 um that holds the bank
       mux and the encoders.
     - scripts/check_floorplan.py (macro orientation), and the partition's global route (no edge
       over capacity), run tdp_channel route 2. The pair's column grew to 48 um, and the lane
       pins stand only where no SRAM shadows them.
   * - DR9
     - A partition width off the 6 um grid put the fields of channels 1 to 3 off the die's TSV
       grid, and the field with its keep-out spilled into the top's channels.
     - serious
     - The partition is 336 um wide and its pitch a multiple of 6 um. The keep-out lies inside
       the partition, and all eight fields stand on one die grid.
     - scripts/check_floorplan.py (every site on the die grid, keep-out inside the partition)
       and tsv/check_tsv_map.py
   * - DR10
     - The first outline left far more area than the cells need, so utilization came to about a
       third instead of 47%.
     - serious
     - The height is set from the first synthesis for 47%. The plan derives the smallest outline
       that the SRAM band allows and the cell area that 47% needs there, and a shortfall at that
       outline is recorded as a miss.
     - scripts/check_floorplan.py (utilization at placement)
   * - DR11
     - All 16 PCs reported in one cycle and one PC again in the next, and its second event was
       dropped while the log had room. A group flooding CEs kept the UEs of its PC out of the log.
     - minor
     - A UE replaces a pending CE or parity entry, and the plan states the burst that the log
       takes without a drop.
     - bench run errlog (a CE flood with a UE on the same and on another PC)

A second review of the plan found five more cases.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 11 27 21

   * - id
     - failing case
     - severity
     - status
     - fix
     - covered by
   * - S1
     - With commands to SIDs of mixed aligns, a pop in slot order read one staging bank several
       cycles running, and the PHY's writes to that bank stalled. Write throughput fell to a
       third.
     - serious
     - fixed
     - The SRAMs are read in command order at a fixed time (pop in cycle t + 4), and an insertion
       chain of three stages delays each encoded word by its align before T.
     - bench run workload (mixed SIDs, write throughput) and bench run ordering
   * - S2
     - After more than 128 writes had missed their beats, a late beat found an entry state that
       had wrapped and was paired with a later command.
     - serious
     - fixed
     - The partition keeps 16-bit counts of pops and written beats per PC, and entry states
       follow from them, so every late beat is discarded.
     - bench run poison (more than 128 commands ahead of their beats, later writes checked),
       model test in model/tests/
   * - S3
     - A write command ignored during the lane test took no number, but the PHY still sent its
       beat, and every later write carried the previous command's data.
     - serious
     - fixed
     - Ignored write commands take their numbers and retire their entries, so their beats are
       discarded.
     - bench run lanetest (writes and beats during a ring-started test, later writes checked)
   * - S4
     - A ring reset cleared the ring side's address and data while the core side was still using
       them, so the core completed a different access.
     - serious
     - fixed
     - The core side copies address and data into its own flops when the synchronized request
       arrives. After a ring reset the ring side starts no request until the old access has
       finished.
     - bench run ring_reset (ring reset during a register write, then a request in the first
       cycle it is taken)
   * - S5
     - The top's IR check had no current for the partitions, so it checked the top's 1.5% with
       only the top's own cells drawing current.
     - serious
     - fixed in the rule; the drop it finds is open
     - The top's IR check takes each partition's power from the partition's own whole sign-off
       run (45.1 mW, of which 12 mW are its SRAMs, run tdp_channel route 2), and the top's run
       needs that run to have passed.
     - sign-off's ir check of the top (run dunleer_tdp route 3): the static drop on VDD reaches
       6.13% at the spine's west end against the top's 1.5%, on spine cells only; with the
       denser M8 and M9 mesh and bumps at the die edges, 2.10% (run dunleer_tdp route 4);
       with an M7 strap at each die edge, 1.35% on the spine's cells, while the partitions'
       supplies read 1.67% on VDD and 2.11% on VSS (run dunleer_tdp route 5); with the partition view's
       supply pins cut into segments and a second M9 strap of each net, the partitions' supplies
       read 0.15% and 0.33% and the spine's west end 1.23% on VDD and 1.76% on VSS (drop maps
       of run dunleer_tdp route 6, whose IR check gave no verdict); listed as pending

A review of the top's clock distribution (the plan's "Clock distribution") took the trunk of the
ninth layout as its subject and found these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 27 9 11 27 21

   * - id
     - failing case
     - severity
     - status
     - fix
     - covered by
   * - C1
     - The plan timed every clock net with M5 wire values and called the trunk an M7 trunk. The
       spine runs east to west, so the trunk's runs lie on M6, the horizontal layer, and a single
       M5 value misjudges a double-width M6 wire by about half its resistance.
     - major
     - fixed in the plan
     - The plan places the runs on M6 with M7 for the vertical steps. The layout tool prices a
       net with a layer range and a non-default rule by those layers, not by the clock wire
       value. Both the partitions and the top's registers hang from the same taps, so an error
       on the trunk shifts both alike.
     - insertion delay after routing against the tree's estimate (run dunleer_tdp route 7)
   * - C2
     - Each group was balanced by the mean of all its registers, which at the west tap is
       mostly common logic, so the PHY stage registers that the port budgets count from were
       not the ones aligned with the partitions.
     - major
     - fixed
     - A group that holds registers of the PHY and command ports is balanced by those alone,
       and every group is brought up to the latest group's mean. The PHY stages then land within
       a few ps of each other at both spine ends, and near the middle of the partitions'
       internal range (pin plus 201 to 242 ps at SS).
     - sign-off's clocks check (port registers within 30 ps of their mean) and slack check of
       the port budgets (run dunleer_tdp route 7)
   * - C3
     - The hold cells (about two for each of 4,112 PHY inputs) were counted against the top's
       cell ceiling.
     - major
     - not a fault
     - The ceiling counts the synthesized netlist's cells (61,000 in the top's limits), and hold
       and tree cells are added in layout. The layout's instances are counted in the run table
       by class.
     - sign-off's size check; run table
   * - C4
     - The PHY input setup budget keeps about 50 ps for variation and skew, while the derates
       on a port's reference and capture registers cost 0.1 L (about 75 ps), and the hold cells
       add their delay to the same paths.
     - minor
     - open
     - The routed layout meets the port budgets with the hold cells in place; the plan's budget
       text still carries the older split.
     - sign-off's slack check at SS on the PHY and command inputs
   * - C5
     - The plan gave the insertion delay and the padding at SS only, while hold also closes at
       FF, where two HB4xp67 delay 68 ps.
     - minor
     - fixed in the plan
     - The plan gives the FF insertion from the routed layout.
     - sign-off's hold at FF on the PHY inputs
   * - C6
     - The minimum input delay behind the hold padding was not stated.
     - minor
     - fixed in the plan
     - The constraints give every PHY, command and scan input a minimum delay of 0 after the
       port registers' mean arrival. The specification gives each interface's budget as a
       maximum only, so the outside may change as early as the clock edge.
     - the top's constraints
   * - C7
     - Channels 1, 2, 5 and 6 share only the trunk up to a half node with their PHY stage, and
       the west end's sequencer shares only the run to the centre with channels 2, 3, 6 and 7,
       so 36 to 49 ps of derate fall on those paths.
     - minor
     - open
     - Sign-off times them with the credit that the common path earns.
     - sign-off's slack check and flat timing at SS and FF
   * - C8
     - Repeatability from run to run was not shown.
     - minor
     - fixed
     - The trunk's cells and places follow from the partitions' placement alone. The tree step
       run twice gave the partition pins at the same arrival (523.1 to 526.2 ps) and the same
       group means.
     - the tree step's log of each layout run
   * - C9
     - The top's own clock and register power was not counted in the top's IR share.
     - minor
     - not a fault
     - Sign-off's IR check draws every top cell's power from its power check, and the
       partitions' from their own runs.
     - sign-off's ir check
   * - C10
     - The tap and the balance point of the error log's clock-gate group were not stated.
     - note
     - fixed in the plan
     - The group hangs from the west tap and is balanced by its gated registers.
     - the tree step's log
   * - C11
     - The geometry table left out the root's 34 um jog and gave the register trees as at most
       250 um, while the west quarter's far corner is 312 um from its tap.
     - note
     - fixed in the plan
     - The table gives both.
     - the tree step's log
   * - C12
     - No crosstalk analysis covers the trunk.
     - note
     - open
     - The trunk has double spacing; the requirements name no crosstalk check.
     - none
   * - C13
     - The clock cells' threshold voltage and their place on the cell lists were not named.
     - note
     - fixed in the plan
     - The trunk and tree use LVT buffers and the hold cells are RVT, so the SLVT share stays 0%.
     - sign-off's size check (SLVT share)
   * - C14
     - The bound on the crossings might include the clock insertion.
     - note
     - not a fault
     - The constraints bound every crossing with set_max_delay -ignore_clock_latency, which
       holds the data path alone to one period.
     - sign-off's constrained check
