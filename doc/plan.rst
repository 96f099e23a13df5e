Dunleer-TDP plan
================

Dunleer-TDP is one quadrant of the TSV read/write data path in an HBM4 base die. It carries the
data of eight channels, each of two pseudo-channels (PC), between the base die's PHY and the
through-silicon vias (TSV) to the DRAM dies, on ASAP7 at 1.1 GHz (`ck_core`, 0.909 ns). Every
write beat of 256 bits is held until its die slot, protected by four (72,64) SEC-DED code words,
spread over the TSVs so that neighbouring sites carry different words, and sent with a parity lane
and a spare lane for every group of 32 lanes. Every read is captured in its slot, repaired, checked,
corrected and returned to the PHY a fixed 15 cycles after its command.

The quadrant has two levels. `tdp_channel` is the hardened partition of one channel, placed eight
times. `dunleer_tdp` is the top, which holds the common logic in a spine between two rows of
four partitions: the die-slot sequencer, the lane-test sequencer, the error log and counters, the
register ring node and the reset synchronizers.

What you see at the ports and registers, with the cycle timing, is specified in "Dunleer-TDP
interface". This plan does not repeat its tables. It explains how the design meets them, and
derives the sizes and margins that the floorplan and the timing rest on. Figures that have not
been measured yet are marked planned or estimated.

The RTL is frozen at commit f36d140. A later RTL change needs a reason from a sign-off report, a
review or a failing test, and its commit names that reason. Changes since the freeze:

* The partition's interface assertions count only from the first reset of eight cycles. Reason:
  sign-off's gate-level runs of the top from random starts failed (0 of 20), because the
  partitions' inputs and reset come from top registers that still hold their start values for
  up to three cycles; a register can pull the partition's reset low for those cycles, which the
  assertions took for a reset. The netlists are unchanged: the counter behind this feeds only
  the assertions, and synthesis drops it.

The top's routed setup misses on the spine stages of its far channels (run dunleer_tdp route 1)
were closed in the layout, with no RTL change: the wires, not the stages, were at fault (buffer
chains left where placement had last seen them, and small buffers on 1,100 um wires). The
spine's long wires get a held repeater every 120 um (BUFx8 on the PHY wires, BUFx12f on the logic
wires), a wire whose loads lie apart along the spine gets a trunk with taps (see "Data flow"),
and the read-report registers stand 30% of the way from the slot sequencer to their partition.

Data flow
---------

A write starts with a command from the base-die decoder on `cmd_wr_valid` with its stack ID (SID).
The n-th write command of a PC and the n-th beat accepted on that PC's `phy_wr_*` port belong
together and own staging entry n mod 128. The beat is registered at the spine end of the top, pushed
into the partition's write FIFO and written from there to one of the PC's two staging SRAMs. Four
cycles after the command, the top sends the entry's pop to the partition, which reads the entry,
encodes the four code words and delays them by the SID's align in an insertion chain. T registers
the 306 write lanes beside the TSV field, and the lanes hold the code words in the command's slot.

A read command books its slot in the same way. In the slot the far die drives the 306 read lanes of
the PC. The partition captures them (R0), takes each failing lane from its group's spare (R1),
checks the group parity and computes the syndromes (R2), and corrects the words into the realignment
stages (R3), which hold the beat until its fixed return cycle, and the top registers it once more at
the spine end. The top pairs the partition's error flags with the read's address and SID, which it
holds until the flags come back, and logs them.

Both directions run at one 256-bit beat per PC per cycle, with no bubbles in steady state.

Pipeline and latencies
----------------------

Cycle t is the cycle in which a command is taken. Its slot is s = t + 8 + align, where align is
0, 1 or 2 from the ALIGN register, read when the command is taken. The top sends a write's pop in
cycle t + 4 and a read's capture request in cycle s - 1.

Write path
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - stage
     - loaded at edge
     - bits per PC
     - work
   * - beat
     - accepted in cycle b
     - 
     - `phy_wr_valid` and `phy_wr_ready` high at the top, no later than cycle t + 2
   * - port stage
     - b + 1
     - 257
     - beat and push flag, at the spine end of the top, sent to the partition inverted
   * - write FIFO
     - b + 2
     - 3 x 256
     - three entries beside the partition's PHY pins, filled through clock gates
   * - SRAM write
     - b + 3 or later
     - 
     - entry n in bank n mod 2 at address n / 2, from the FIFO head, which waits while a pop
       reads its bank
   * - pop
     - t + 5
     - 12
     - valid, kind, entry number and align, registered at the partition's pins
   * - SRAM read
     - t + 6
     - 
     - single-port read of the entry, in command order
   * - E1
     - t + 7
     - 3 x 290
     - bank mux and four encoders, then into stage `align` of the insertion chain
   * - insertion chain
     - t + 8 to t + 7 + align
     - 
     - every stage moves one place toward T each cycle, and stage 0 feeds T
   * - T
     - s = t + 8 + align
     - 306
     - poison, interleave, group parity and spare mux, held on the lanes in cycle s

E1 is the entry to the insertion chain, three stages of 288 code bits, a valid flag and a poison
flag. The encoded word enters the stage whose number equals its align, so it reaches T after
exactly align more cycles and every word leaves in its own slot. Two words can arrive at the same
stage in one cycle only when their commands booked the same slot. The later command's pop then sets
the stage's poison flag instead of loading a word (see Slots).

The staging SRAMs are read in command order at a fixed time after the command, one read per PC per
cycle at most. Consecutive entries alternate banks, and the beats are written in the same order, so
the read stream and the write stream use the banks without stalling each other after at most one
conflict. When a pop and the FIFO head meet on one bank in the same cycle, the read goes first and
the head waits one cycle in the FIFO. After that the two streams stand on opposite banks for as
long as both run at one entry a cycle. Reads in consecutive cycles read consecutive entries, which
stand in opposite banks, so the head never waits two cycles in a row.

The beat deadline stays at cycle t + 2, although the port stage adds a cycle in front of the FIFO.
A beat accepted in cycle t + 2 enters the FIFO at edge t + 4. Every earlier beat had a deadline at
least one cycle earlier and has left the FIFO by then, so the beat is the head in cycle t + 4 at the
latest. In that cycle the only entry that can be read is the one of the command in cycle t - 1,
which is the previous entry and stands in the other bank. The beat is therefore written in cycle
t + 4 at the latest, and the pop in that same cycle finds it filled. A beat accepted in cycle t + 3
enters the FIFO after its pop and always underruns.

Write FIFO and credits
~~~~~~~~~~~~~~~~~~~~~~

The partition's `phy_wr_ready` is a credit. A credit in cycle y becomes the top's `phy_wr_ready` in
cycle y + 1. A beat accepted then is pushed in cycle y + 2 and enters the FIFO at edge y + 3. The
partition cannot refuse a push, so it gives a credit only when the FIFO can take the beat even if
every earlier credit brings one. At one beat a cycle the FIFO holds one beat, or two after a bank
conflict, and a further conflict in the round trip can add a third. The FIFO therefore has three
entries. The credit for the next cycle is given when

* the FIFO count after this cycle, counting the beat of the credit due now as arrived, plus the
  credits of this and the previous cycle, plus one if the head will wait in the next cycle, is at
  most 4, and
* the beats in the FIFO and in flight plus W minus P is at most 127, so that no beat can overwrite
  an entry whose pop has not come.

The bound uses the credit due now rather than the push itself, so that the push pin, at the end of
a long spine wire, reaches only the FIFO's count and tail select. The free entry at the tail loads
the pins in every cycle, and the tail moves on only with a push, so no clock-gate enable hangs on
the push pin (a first layout with the push on the fill gates' enables missed setup by 72.7 ps). With beats and commands at
one a cycle the bound holds at every credit, also after a bank conflict, so the sustained rate is
one beat a cycle.

Read path
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 12 48

   * - stage
     - loaded at edge
     - bits per PC
     - work
   * - R0
     - s + 1
     - 306
     - capture of the read lanes, a clock-gated bank at the keep-out edge
   * - R1
     - s + 2
     - 297
     - spare select, where each code and parity lane of a group takes the spare when its read
       select names it
   * - R2
     - s + 3
     - 289
     - de-interleave (wiring), parity of each group over 33 lanes, four 8-bit syndromes
   * - R3
     - s + 4
     - 3 x 261
     - correction, CE and UE per word and poison, then into realignment stage 2 - align
   * - partition output
     - s + 6 - align
     - 
     - realignment stage 0 drives the partition's read pins and `err_*` in cycle t + 14
   * - port stage
     - s + 7 - align
     - 258
     - data, valid and poison at the spine end of the top, on `phy_rd_*` in cycle t + 15

Capture to the spare-select flop is one cycle (R0 to R1). Capture to PHY output is 6 - align
cycles, from R0 at edge s + 1 to the top's port stage at edge s + 7 - align. That is 4 to 6 cycles
for align 2 to 0, so align 0 uses the specification's whole limit of 6. The realignment stages work
like the insertion chain in reverse. A word with align 2 enters stage 0 and leaves at once, and a
word with align 0 waits two cycles, so every read leaves the partition at t + 14 and the top at
t + 15, and reads leave in command order whatever their SIDs.

Two reads of one PC never reach the same realignment stage in one cycle, because their commands
were taken in different cycles and each leaves at its own t + 14.

The error flags are not delayed with the beat. The top registers them once on their way to the
sequencer, as before, so they are used in cycle t + 15 against the tag store (see Tag store).

Latency summary
~~~~~~~~~~~~~~~

================================  ===============================
item                              value
================================  ===============================
command to slot                   8 + align cycles (8 to 10)
command to pop at the partition   4 cycles
beat deadline                     cycle t + 2 of its command
command to read beat              15 cycles, every read
capture to spare select           1 cycle
capture to PHY output             4 to 6 cycles (limit 6)
top port stage                    1 cycle in each direction
================================  ===============================

Staging entries
---------------

Each PC keeps two 16-bit counts in the partition. P counts pops of any kind since reset, and so
equals the number of the next command to pop. W counts beats that have left the write FIFO,
written or discarded, and so equals the number of the beat at its head. The state of the entry of
command number n follows from the counts alone. Differences are taken modulo 2^16 as signed values,
and the RTL keeps only the signed difference W - P, which is all that the states need.

=========  ================  ==========================================================
state      condition         meaning
=========  ================  ==========================================================
filled     P <= n < W        the beat is in the SRAM and its pop has not come
retired    W <= n < P        the pop has come before the beat, which will be discarded
free       any other n       neither the beat nor the pop has come
=========  ================  ==========================================================

A pop of kind 0 reads the entry when it is filled and sends its code words. When the entry is not
filled (an underrun), E1 is loaded with the poison code word of data 0 and the entry is retired.
Pops of kind 1 (collision) and 2 (drop) retire the entry without a read. Every pop adds one to P.
A beat whose number is below P when it leaves the FIFO is discarded and only adds one to W. A beat
still in the FIFO or on its way when its pop comes is therefore an underrun, and it is discarded
when it leaves the FIFO.

A credit is given only while fewer than 128 entries would hold data not yet sent (W plus the beats
in the FIFO and in flight, minus P, is below 128). Retired entries hold no data, so commands can run
up to 32,767 ahead of their beats, and every late beat is still discarded and paired correctly. The
SRAM is read at the pop's entry number, which always equals P mod 128.

Slots and `cmd_ready`
---------------------

The slot sequencer keeps, for each PC and direction, a booking vector of the next three slots
(t + 8 to t + 10 seen from the current cycle). A taken command sets the bit of its align and the
vector shifts by one every cycle. The sequencer numbers write commands, sends each pop in
t + 4 with the entry number and the align, and sends each read's capture request in s - 1 with
its align.

A command whose slot bit is already set collides with an earlier command of the same PC and
direction. The earlier command keeps the slot and is poisoned. The later one is dropped:

- A later read gets no capture request, and the earlier read's request carries `slot_rd_poison`.
- A later write pops with kind 1. Its pop sets the poison flag of the chain stage that holds the
  earlier write's word, and its own entry is retired.

Poison is applied to the word before the parity trees and the spare mux, so the parity and spare
lanes agree with the poisoned word and the read side sees a clean UE without a parity error.
Each collision logs one entry of kind collision for the later command and adds one to its PC's
COLL counter.

`cmd_ready` is a register at the west edge. It is low while the core is in reset and while the lane
test runs. A command that you send while it is low is ignored and adds one to IGNORED. A write
command ignored during the lane test still takes its number, and its pop is sent with kind 2, so the
beat that the PHY sends for it, as for any write command, is discarded and later writes stay paired.

Error-correcting code
---------------------

Each beat is four (72,64) Hsiao code words. Word w holds data bits [64w+63:64w] as bits 0 to 63
and its eight check bits as bits 64 to 71. Every column of the check matrix has odd weight, and
the 72 columns are distinct. The table gives the column of every bit in hex, with bit 8r + c in
row r and column c.

=======  ====  ====  ====  ====  ====  ====  ====  ====
bits     +0    +1    +2    +3    +4    +5    +6    +7
=======  ====  ====  ====  ====  ====  ====  ====  ====
0-7      07    0B    0D    0E    13    15    16    19
8-15     1A    1C    23    25    26    29    2A    2C
16-23    31    32    34    38    43    45    46    49
24-31    4A    4C    51    52    54    58    61    62
32-39    64    68    70    83    85    86    89    8A
40-47    8C    91    92    94    98    A1    A2    A4
48-55    A8    B0    C1    C2    C4    C8    D0    E0
56-63    1F    2F    37    3B    3D    3E    4F    57
64-71    01    02    04    08    10    20    40    80
=======  ====  ====  ====  ====  ====  ====  ====  ====

Data bits 0 to 55 use the 56 values of weight 3 and data bits 56 to 63 the first eight values of
weight 5. The check bits are the unit columns. The row weights set the depth of the encoder and
syndrome trees:

===========  ======================  ========================
check bit    data bits in the row    syndrome tree inputs
===========  ======================  ========================
0            28                      29
1            28                      29
2            28                      29
3            27                      28
4            27                      28
5            26                      27
6            23                      24
7            21                      22
===========  ======================  ========================

Every tree has at most 29 inputs, so five levels of 2-input XOR. The read side decodes a
syndrome equal to a column as a single error in that bit, 0 as a good word, and any other value
as uncorrectable. A double error always gives an even, nonzero syndrome, which no column matches.

Poison code word
~~~~~~~~~~~~~~~~

The poison code word has check bits 0 to 6 inverted, so its syndrome is 0x7F, of weight 7. No
column has weight 7, so the word reads as uncorrectable. One more bit error adds a column of
weight 1, 3 or 5 and leaves a syndrome of even weight (2, 4, 6 or 8), which is never zero and
never a column. The word still reads as uncorrectable and is never corrected into stale data. A
poison word with two inverted check bits would not have this property, because one more error
turns its weight-2 syndrome into a weight-1 or weight-3 column.

The poison code word of data 0 (check bits 0x7F) is sent by an underrun and is the reset value
of T. A collision inverts check bits 0 to 6 of the word already on its way to T.

Lanes, groups and spares
------------------------

Each PC and direction has 306 lanes in 9 groups of 34: 32 code lanes, one parity lane and one
spare. Code lane 4b + w, counted over the 288 code lanes, carries bit b of word w, so adjacent
code lanes carry different words. Group g therefore holds bits 8g to 8g + 7 of all four words,
and group 8 holds all the check bits. The parity lane is the XOR of the group's 32 code lanes.

Repair follows the hardware-mapping approach of "Dynamic Self-Repair Architectures for Defective
Through-silicon Vias" (section III.3). A multiplexer stands only at each spare, not in every
lane, which keeps logic away from the TSVs. On the write side the spare is a 33:1 mux driven by
the group's write select and placed at the spare's pin. On the read side each lane of R1 takes
the spare when the group's read select names it. The selects are 6 bits per group, held in the
partition's RSEL and WSEL registers.

TSV field and map
~~~~~~~~~~~~~~~~~

The field `tdp_tsv_field` is a black box of 54 columns by 24 rows of sites on a 6 um grid, an
outline of 324 x 144 um with 1,296 sites. 1,224 sites carry lanes and 72 are left for supply
TSVs. Its lane pins stand on the field's south edge in map order, west to east. The field
obstructs M1 to M5 only.

Site (x, y), counted from the south-west corner, has the word class 2 (y mod 2) + (x mod 2). A
code lane of word w stands on a site of class w. This tiles the field with 2 x 2 cells of the four
words, so every neighbour of a site, diagonals included, carries a different word, and a cluster
defect costs each word at most one bit.

Each group occupies one block of 4 rows by 9 columns (36 sites). A block of 9 columns has 5
columns of one parity and 4 of the other, so two classes have 10 sites and two have 8. The 8 code
lanes of each word fill the classes exactly, and the 4 sites left hold the parity lane, the spare
and two supply TSVs. PC0 stands in the west half (columns 0 to 26) and PC1 in the east half
(columns 27 to 53). Each half holds its PC's 9 write and 9 read groups as 3 block columns by 6
block rows. The parity, spare and supply sites carry no fixed word, so the class rule applies to
code lanes only.

The committed TSV map lists every lane with its site. tsv/check_tsv_map.py checks that every
lane has exactly one site, that code lanes follow the class rule, that each group fills one block
in its PC's half, and that the pin order is the map order.

Lane test
---------

The lane test follows the BIST of "Dynamic Self-Repair Architectures for Defective Through-silicon
Vias" (section III.2), with the patterns of the interface document. It runs after every core reset,
and you can start it by writing 1 to CONTROL bit 0. A test started from the ring drops `cmd_ready`
at once and waits until every booked slot has passed.

The sequencer then pulses `lt_clear` and raises `lt_mode` in every partition. For each of the four
patterns it drives `lt_pattern` for 8 cycles and sends capture requests in the last 4. In lane-test
mode T drives the pattern on all 306 write lanes, and R0 compares every captured read lane with
the pattern. A mismatch sets the lane's sticky fail bit. These captures are not decoded and give
no beat on `phy_rd_valid`.

To build the read selects, the sequencer reads FAIL_G0 to FAIL_G8 and FAIL_PS of every PC over the
register bus, applies the rule of the interface document's "Lane test" section to each group, and
writes RSEL0 to RSEL2 and UNREP. The register bus gives the sequencer priority over the ring. Write
selects are left as they are (0 after a core reset), and firmware writes them from the far die's
report. Then `cmd_ready` rises. Most of the test's cycles are register accesses.

Error log
---------

The partition reports `err_ce`, `err_ue` and `err_par` with each beat. The top registers them
one cycle later, looks up the read's tag and updates the PC's CE, UE, PAR and COLL counters.
A read with several errors gives one event, of the first kind that applies in the order UE,
parity, CE. The event goes to the PC's single pending entry, and a UE replaces a pending CE or
parity entry, so a flood of CEs from one bad group never hides a UE of the same PC.

Pending entries move into the log one a cycle, round-robin over the 16 PCs. The log is
`LOG_ENTRIES` entries of 32 bits (16, where 16 to 48 are accepted) with an 8-bit sequence number for
each. A burst of one event from each of the 16 PCs in one cycle is taken without a drop when the
log has 16 free entries. A second event of a PC within the 16 cycles after its first can find the
pending entry still full, and is then dropped and counted unless it is a UE that replaces a CE or
parity entry. You read the head and remove it by writing its sequence number to LOG_POP.
Ring reads have no side effects, so a lost or repeated ring answer never removes an entry twice.

Register ring and crossing
--------------------------

The ring node `tdp_ring_slave` runs on `ck_ring` and handles one access at a time. It passes
every frame that it does not take one cycle later, takes a request for its own node when idle,
and answers in the first free slot once the access is done. A request that meets a busy node goes
on unchanged, and the master retries.

The crossing is a request and acknowledge handshake through two-flop synchronizers (`tdp_sync`).
The core side copies the address and data into its own flops when the synchronized request
arrives, so nothing that the ring side does afterwards can change the access. The core side holds
a busy level from that copy until the handshake is back to idle, and the ring side reads it
through its own synchronizer. The core side answers every request, either with the acknowledge of
an access that it performed or with a refusal, so the ring side takes the answer's kind from what
the core did. The request's synchronizer has no reset, and the acknowledge is held through a core
reset until the request falls, so a request met during or after a reset is refused and a performed
access keeps kind 2. After a core reset the core side reports ready only once the request is low
and the ring side has sent back that it has seen the core not ready, so the ring side never passes
a request on an old ready level. The core side performs the access on the pipelined register bus
`tdp_reg_bus`, which runs along the spine with one select for each partition. A partition returns
`reg_rdata` in the cycle after `reg_sel`.

Resets
------

`rst_core_n` and `rst_ring_n` are asynchronous to both clocks. Each passes a two-flop synchronizer
in its own clock domain. All flops take a synchronous reset, because ASAP7's scan flops have no
asynchronous one. Both clocks must therefore run while their reset is low. The synchronized core
reset passes one more register before it reaches the flops, one for the top's own logic and one for
each partition's `rst_n`. Hold `rst_core_n` low for at least 16 `ck_core` cycles and `rst_ring_n`
for at least 4 `ck_ring` cycles (planned).

The two domains can be reset alone, and no port accepts a transfer while the logic behind it is in
reset.

.. list-table::
   :header-rows: 1
   :widths: 16 42 42

   * - 
     - core reset alone
     - ring reset alone
   * - core logic
     - Every core flop resets. Registers read 0 except ID, and CONTROL during the lane test that
       follows. Every SID has align 0 and every select is 0. All staging entries are free, T holds
       the poison code word of data 0, and the log and counters are empty.
     - Runs on. The access in flight completes on the core side.
   * - PHY and commands
     - `cmd_ready`, `phy_wr_ready` and `phy_rd_valid` are low and no slot is sent. The PHY must
       drop the beats of commands sent before or during the reset.
     - unaffected
   * - ring
     - The node answers every request with kind 3 and does no access. An access in flight when
       the reset starts is answered with kind 2 if the core performed it and with kind 3 if not.
     - The node's flops reset, it takes no request and every frame goes on unchanged. The frame
       in progress is abandoned and the answer of the access in flight is dropped.
   * - after the reset
     - The lane test runs, then `cmd_ready` rises. A beat can be accepted in the first cycle
       that `phy_wr_ready` is high.
     - The node takes no request until the core side's busy level is low, and requests that
       come earlier go on unchanged and are retried. The first request after that is served
       normally.

The ring side learns of a core reset from the core side's synchronized ready level. After
a ring reset it waits three `ck_ring` cycles for its synchronizers to refill before it trusts the
busy level.

Scan
----

Every flop is a scan flop, and every clock gate is an ICG cell whose test enable is `scan_en`. In
`scan_mode` the internal resets are held inactive. A partition has 16 chains of about 520 flops
(estimated). The top has 32 chains at its ports. Each passes four partition chains. Chains 0 to
30 also carry the top's `ck_core` flops, about 620 each, and chain 31 carries the `ck_ring` flops
and nothing else of the top. A lockup latch stands wherever a chain passes between clock trees,
between a partition and the top and between `ck_core` and `ck_ring`. No chain ends on the first
stage of a synchronizer. The longest top chain is about 2,700 flops, which shifts in about 27 us
at 100 MHz (estimated).

Floorplan
---------

Partition
~~~~~~~~~

The partition is 336 um wide (planned), the field's 324 um plus the 4 um keep-out on each side,
rounded up to a multiple of 6 um. The field stands at the north edge, inset 6 um from the east and
west edges and 4 um from the north edge, and the stress keep-out of 4 um around it lies inside
the partition. No cell, macro or row stands in the keep-out, while wires may cross it. This keeps
transistors out of the TSV stress zone described in section III.1 of "Dynamic Self-Repair
Architectures for Defective Through-silicon Vias".

All partition pins are on the south edge, which faces the spine, with PC0's PHY pins in the west
half and PC1's in the east half. From south to north the band below the keep-out holds:

1. The write FIFOs and the realignment stages along the pins.
2. The bank muxes, encoders and decoders.
3. E1, the insertion chain, T, R0 and R1 along the keep-out edge.

The SRAMs take almost the full height of the band, each PC's pair in its own half, and the three
tiers of logic fill the band beside them.

Each PC's two SRAMs (`fakeram7_64x256`, 33.25 x 46.8 um, pins on one long edge on M4) stand with
their pin edges facing each other across a column of about 20 um that holds the bank mux and the
encoders. One SRAM is placed R0 and the other MY, because an SRAM's pins cannot route out across
its neighbour's M1 to M4 obstruction. One third of the M6 tracks over the whole partition is
blocked for the die's cross-quadrant buses. Signals route M1 to M6, and the supply pins are M6
straps.

Top
~~~

The top is a 2:1 rectangle of 1,398 x 702 um (run dunleer_tdp route 1). The north row (R0) holds channels 0
to 3 west to east and the south row (MX, mirrored) channels 4 to 7, so every partition's pins face
the spine. The channels between partitions are 6 um wide (at most 10 um), for a partition pitch of
342 um, and the first column starts at x = 18 um, because a partition origin must fall on the
top's M3 and M5 tracks (a multiple of 0.144 um) as well as on the TSV grid. The rows are placed so
that every site of all eight fields falls on one die-wide 6 um grid, and the spine's height is
adjusted by up to 6 um to achieve it. The spine, 270 um high, carries the PHY wires to the west end (channels 0, 1, 4 and 5) and the east end (channels 2,
3, 6 and 7), and the slot, register and error buses of every partition. The common logic sits at
the spine's west end next to the command, ring, clock, reset and scan pins. The top routes M1 to
M7, carries power on M8 and M9 from bump points on M9, with two straps of each net in every
21.6 um of M9, and reaches each partition's M6 supply straps through via stacks.

Clocking and power
------------------

`ck_ring` clocks only the ring node. The two clocks are asynchronous, and every crossing and
asynchronous input is bounded by one core period (0.909 ns).

Clock distribution
~~~~~~~~~~~~~~~~~~

`ck_core` enters on the west edge at y = 384.9 um, as the interface places it, and drives an
H-tree laid on the spine's centre line (y = 351 um). The tree has four taps, one at the x of each
partition column's clock pins (176.8, 518.8, 860.8 and 1,202.8 um), and every tap lies the same
number of equal stages from the port:

=========================  ==============================  ===========  ===============
level                      from, to                        length       cell
=========================  ==============================  ===========  ===============
root                       port, (1, 384.9)                1 um         BUFx24
run to the centre          34 um down, then four steps     172 um each  BUFx24
                           to x = 689.8
halves                     two steps to x = 347.8, 1031.8  171 um each  BUFx24
taps                       one step to each column         171 um       BUFx24
partition branches         tap to 6 um inside each pin     129 um       BUFx16f
group roots                beside each tap                 2 um         BUFx16f
balance                    tap to group root               short        BUFx12f, 0 to 5
register trees             group root to registers         up to 312    BUFx4 to
                                                           um           BUFx12f
=========================  ==============================  ===========  ===============

The trunk and the branches route on M6 (the spine's horizontal runs) and M7 (the vertical steps)
with twice the width and spacing, and the register trees on M5 to M7 with the tree builder's own
rules. The layout tool prices a net that has a layer range and a rule by those layers, so the
trunk's estimate is its own and not the clock wire value that the register trees get. Every clock
cell is an LVT buffer and the hold cells are RVT, so the SLVT share stays at 0%.

Each tap feeds its two partitions and the top's registers of its quarter of the spine. The
register trees are built per group: one group per tap, and the error log's sixteen clock gates as
a group of their own on the west tap, judged by the registers they gate. Delay buffers (BUFx12f,
about 17 ps each at SS) between a tap and a group's root then bring every group up to the latest
group's mean arrival, within one buffer's delay. A group that holds registers of the PHY and
command ports is judged by those alone, since the port budgets count from their mean arrival.
Because the partitions and the top's registers hang from the same taps, a trunk that routes
faster or slower than estimated moves both alike, except where the two ends of a path take
different taps (channels 1, 2, 5 and 6 from their PHY stages, and the west end's sequencer to
the far channels), where sign-off's timing carries the derate on the paths' own branches.

The partition's view gives its internal clock tree as 201 to 242 ps at SS and 118 to 145 ps at
FF behind its pin. The top's registers must land with the partition's registers, because the
PHY stage sends to and takes from the partitions' pins in one cycle with a wire of up to 930 um.
After the tree step, on estimated wires, the insertion delay at SS is (run dunleer_tdp route 7):

=============================================  ==============
point                                          arrival at SS
=============================================  ==============
centre of the trunk                            284 ps
taps                                           479 to 481 ps
partition clock pins                           523 to 526 ps
partition registers (pin plus view)            724 to 768 ps
top groups before balance                      676 to 740 ps
top groups after balance (10 delay buffers)    730 to 742 ps
PHY stages, west and east end                  736 and 740 ps
=============================================  ==============

The stock tree of the eighth layout put the partition pins at 695 to 729 ps and the top's
registers at 920 to 984 ps, because it balanced every sink from a centre of its own through
BUFx12 stages of about 100 um.

Hold padding follows from the port budgets. A PHY input counts from the mean clock arrival at the
port registers, and its hold check captures in one of them, so no common clock path is credited.
With both at a latency L, the 5% derates ask 0.1 L, to which add the spread between the two
registers, the 8 ps hold uncertainty and the register's hold time, less the path's own delay. At
SS, L = 965 ps gave about 130 ps of padding for each PHY input on the eighth layout. With L of
about 740 ps the derates ask 74 ps instead of 97. The repair pads with the kit's HB3xp67 and
HB4xp67 (51 and 67 ps at SS, 26 and 34 ps at FF) as well as buffers, since HB4xp67 delays twice
as long as a BUFx4 of the same area. The eighth layout had about 50,000 hold cells (25,200 BUFx4
and 25,100 BUFx2, 19 mW); the eleventh has 20,597 (9,876 HB3xp67, 2,951 HB4xp67, 4,826 BUFx2 and
2,944 BUFx4, run dunleer_tdp route 7).

Supply grid and drop
~~~~~~~~~~~~~~~~~~~~

The top's share of the static drop is 1.5% of 0.7 V, or 10.5 mV, from the bump points to the
partitions' M6 pins. The quadrant draws 474.6 mW, or 678 mA on each net, through 528 bump points
a net, about 1.3 mA a point. The spine's own cells draw 114 mW (163 mA) over 1,398 x 270 um, an
average of 0.30 W/mm2, and most of it stands at the west end beside the common logic, the clock
root and the PHY stages of channels 0, 1, 4 and 5.

Each M9 strap is 1.92 um wide, about 0.21 ohm/um at the extraction's 0.4 ohm a square, and M8
carries straps of each net every 10.8 um beneath it. A bump must stand over an M8 strap of its
own net: a bump midway between two sends its current 5.4 um along M9 each way, which at the 3.9 mA
of the west end's largest branch adds up to 4.4 mV. With both nets' bump rows on VDD's M8
straps, VSS reached 10.8 mV (1.536%) and VDD 7.9 mV (run dunleer_tdp route 7). With each net's
rows on its own M8 straps, VSS's rows 5.4 um south of VDD's, the largest branch carries 1.5 mA and
the drop is 8.12 mV (1.16%) on VSS and 7.89 mV (1.13%) on VDD, both at the spine's ends, which
leaves 2.4 mV of the share (run dunleer_tdp route 8).

Sizes and margins
-----------------

Lanes, sites and pins
~~~~~~~~~~~~~~~~~~~~~

A partition has 2 PCs x 2 directions x 306 = 1,224 lanes on 54 x 24 = 1,296 sites. Counted
from the partition port table of the interface document, a partition has 1,181 pins: 1,038 PHY
and error pins, 32 slot pins, 72 register pins, 4 lane-test pins, 33 scan pins, and its clock and
reset. They stand on a 336 um edge, on average one every 0.28 um. The top has 8,913 pins: 4,785
at the west end (4,128 PHY pins of four channels, 481 command pins, 106 ring pins, 4 clock and
reset pins, 66 scan pins) and 4,128 PHY pins at the east end.

Throughput
~~~~~~~~~~

16 PCs x 256 bits x 1.1 GHz = 4.51 Tb/s in each direction, against the specification's 4.5
Tb/s. The testbench's sustained workload measures it over a steady window and prints
`FIGURE write_tbps` and `FIGURE read_tbps`.

Flops
~~~~~

The flop counts follow from the pipeline widths (estimated).

=============================================  ========  ===================
stage                                          per PC    per partition
=============================================  ========  ===================
write FIFO (3 x 256)                           768       1,536
staging counts, FIFO pointers and credits      42        84
pop register                                   12        24
insertion chain (3 x 290)                      870       1,740
T                                              306       612
read control along R0 to R3                    16        32
R0                                             306       612
R1 (288 code, 9 parity)                        297       594
R2 (256 data, 32 syndrome, parity flag)        289       578
realignment (3 x 261)                          783       1,566
fail bits                                      306       612
RSEL, WSEL, UNREP                              117       234
register block                                           about 60
total                                          4,112     about 8,280
=============================================  ========  ===================

With the encoder, syndrome and parity trees, the correction logic, the spare and insertion muxes and
clock buffers, a partition is about 24,000 to 27,000 instances and 3,800 to 4,600 um2 of cells
(estimated), under the specification's ceiling of 48,000. Synthesis with the write FIFO gives 26,786
cells, 8,272 of them flops, against 26,270 and 7,230 with the one-entry stage that it replaces. The
three FIFO entries are clock-gated and hold the beat inverted, so they need no load muxes and no
output inverters.

The top holds the read tags, about 2,600 flops for the log, the pending entries and the counters,
about 1,400 in the slot sequencer's booking vectors and delay lines, about 550 in the ring node,
crossing, lane test and resets, and the PHY port stages. The port stage of a PC holds 516 flops (256
write data, 256 read data, the credit, the push, the read valid and the poison), 8,256 in all.
Synthesis without the stage gave 28,733 cells, 11,807 of them flops, already above the
specification's 24,000. With the stage the top has 19,548 flops and 30,496 cells, inside the 36,000
(1.5 times the specification's figure) that sign-off allows. Three choices keep it there:

* The kit's flops have only an inverted output, so a register that passes its value on costs an
  inverter per bit. The port stages carry the spine wires inverted, and each stage's flops take
  the partition's inverted output or drive it from their own, so the 8,256 flops add no inverter.
* The tag store alternates its stored polarity from stage to stage (see Tag store), which saves
  about 5,700 inverters.
* LOG_ENTRIES is 16, the smallest value the specification accepts, which saves about 500 flops
  against 32.

Tag store
~~~~~~~~~

Each read's address (24 bits) and SID (2 bits) is held from the edge after its command until its
error report, registered at the top, is used in cycle t + 15. A delay line of 15 stages for each
PC gives 15 x 26 x 16 = 6,240 flops. It needs no valid bit, because the report's own
`phy_rd_valid` qualifies it, and a dropped read has logged its collision already. The port stage
does not change this, because the flags are registered at the top one cycle after the partition's
pins as before. The command register holds the tag true, and the 14 stages behind it alternate
between inverted and true, so each stage loads the previous stage's inverted output directly and
the last stage holds the tag true.

Timing budget
~~~~~~~~~~~~~

Setup is checked at SS 0.63 V 100 C with 27 ps of uncertainty and 5% OCV, and 10% on the SRAMs,
which have a typical view only. Hold is checked at FF and SS with 8 ps. Every path gets 909 - 27 =
882 ps. At most 28% of the instances at each level are SLVT cells. The figures below are estimates
from the library's SS tables (flop clock-to-output about 80 ps, setup about 20 ps, a loaded 2-input
XOR 40 to 60 ps), to be replaced by placed timing.

.. list-table::
   :header-rows: 1
   :widths: 24 52 24

   * - path
     - spent
     - margin (estimated)
   * - SRAM read to E1
     - SRAM access 218 ps + 10% = 240 ps, bank mux 40, five XOR levels 250, insertion mux 40,
       wire from the SRAM's pin edge 60, OCV 20, setup 20
     - about 210 ps
   * - R1 to R2, syndromes and parity
     - clock-to-output 80, wire across a PC's half of the keep-out edge (about 170 um) 60, six
       XOR levels 300, OCV 25, setup 20
     - about 400 ps
   * - field to R0
     - read lanes valid 400 ps after the field's clock pin, wire across the keep-out 20, setup 20
     - about 440 ps
   * - T to field
     - clock-to-output 80, wire 20, the field's 400 ps setup
     - about 380 ps
   * - top PHY wires
     - see below, with the port stage
     - about 180 ps before and 220 ps after the stage, with the stage 300 um from the port

The SRAM path is the one to watch in the partition, because the SRAM's access time rests on a
typical view with a derate and is an estimate.

PHY wire budget
~~~~~~~~~~~~~~~

Port budgets count from the mean clock arrival at the port registers, so clock insertion is not
spent from them. Of 882 ps, the 410 ps outside leaves 472 ps, and about 50 ps of OCV and skew
between port registers leaves about 420 ps for clock-to-output and wire. The first estimate of 0.3
to 0.4 ps/um for repeated wires gave 275 to 452 ps for the longest PHY path with wire only between
the port and the partition's flops. The top's first placement measured about 0.8 ps/um at
SS. The far channels (1, 2, 5 and 6), whose pins stand 650 to 930 um from their end of the spine,
then miss the 410 ps budget by 250 to 300 ps, or three repeater stages, which no sizing closes.

The port register stage of the fallback (design review DR6) is therefore applied to all 16 PCs,
so every channel has the same latency. One stage per PC (`tdp_phy_stage`) stands near each spine
end and splits every PHY path in two:

* From the port to the stage, the 420 ps covers about 520 um at 0.8 ps/um.
* From the stage to the partition's pins, a cycle less the partition's own share is left. The
  partition keeps 172 ps at its PHY pins (710 ps outside in its constraints), and its routed
  layout uses nearly all of it: the inputs leave 6.9 ps and the outputs 43 ps at sign-off (run
  tdp_channel route 2). The wire then gets about 580 ps, after 80 ps for the stage flop and about
  50 ps of skew, which is about 725 um at 0.8 ps/um.

The far PCs stand up to 930 um from their spine end, so their wires must run faster than the first
placement's 0.8 ps/um (on the upper layers) or their stages must stand nearer to them. Routed
and extracted, the BUFx8 chain runs at about 0.46 ps/um at SS (55 ps a 120 um step), so the far
PCs' 930 um take about 430 ps, within the 580 ps; the placement estimate reads 0.76 ps/um for the
same chain (run dunleer_tdp route 2). The spine's slot, register and report wires carry more
load a step and get BUFx12f at the same pitch: BUFx8 ran there at 0.67 ps/um (run dunleer_tdp
route 9). A wire whose loads lie apart along the spine, such as the core reset from the die's
centre to every column or a column's register bus to its two partitions, gets a trunk: its far
loads are gathered into taps, one buffer for each 60 um stretch and half of the spine, and held
BUFx12f repeaters at the same pitch carry it past them, east and west of its driver. The resizer
buffers only the taps' own nets. The partition takes its write pins straight into
flops and drives its read and credit pins straight from flops. Capture to PHY output becomes 4
to 6 cycles and the write side uses the credit handshake described under "Write FIFO and credits".

The command inputs have 909 - 27 - 365 = 517 ps to reach the sequencer at the west end, next to
their pins. The ring ports have 5.0 ns outside on a 10 ns clock.

Utilization and outline
~~~~~~~~~~~~~~~~~~~~~~~

The partition's height is set from the synthesized netlist so that cells fill 47% of the area left
after the SRAMs, their halos, the field and its keep-out. The band below the keep-out must hold an
SRAM with 1 um halos, and the field's corner stays on the 6 um grid, so the band grows in 6 um
steps. The outline script counts flops at the size of their scan twins and allows 7% for taps and
repair. On the current RTL it chooses 336 x 210 um (a 56 um band), where cells fill 43.7% at
placement and 47.6% after routing (run tdp_channel route 2). The 50 um band would have placed at
52.8%.

M6 and routing
~~~~~~~~~~~~~~

At 210 um the partition has 3,281 M6 tracks (0.064 um pitch), of which every third one (1,093) is
removed for the die's buses. The field obstructs M1 to M5 only, so the blocked third runs over it
too. The partition's M6 supply straps keep off the reserved tracks. Each is 0.032 um wide, the
minimum, and lies on the kept track just above a reserved track, where a bus wire on that reserved
track keeps the kit's spacing to it. VDD and VSS take every third reserved track in turn, so each net
has a strap every 0.576 um (0.30 um of M6 in every 5.4 um, where a 0.288 um strap every 5.4 um gave
0.288 um). The grid generator places no via on a strap of the minimum width, so the flow draws the
M6 straps, their pins and one or two VIA56 cuts at every crossing with an M5 strap or a field
supply bar after the grid. The straps leave global routing 643,272 M6 resources, about a tenth
fewer than the 0.288 um straps, and detailed routing leaves no violation (run tdp_channel route 4).
The floorplan check fails when any supply or signal shape comes closer to a reserved track's centre
line than a bus wire there allows. The lane pins of the field and the
partition's own pins stand only where no SRAM shadows them, which removed the congestion that the
first placements showed in the keep-out (402% peak).
