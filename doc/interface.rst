Dunleer-TDP interface
=====================

This document gives what is seen at the ports and registers of the two levels, `dunleer_tdp`
(the quadrant) and `tdp_channel` (the channel partition placed eight times), with the cycle
timing that a testbench needs. Cycle numbers count rising edges of `ck_core`. "In cycle t" means
the value is present between edge t and edge t+1 and is sampled at edge t+1.

Top ports
---------

Every vector below is packed. A per-PC vector of width W holds PC i in bits
`[W*i +: W]`, with the PC index i = 2 x channel + PC.

=====================  =====  ======  ================================================
port                   dir    width   use
=====================  =====  ======  ================================================
`ck_core`              in     1       core clock, 1.1 GHz
`ck_ring`              in     1       register ring clock, 100 MHz, asynchronous
`rst_core_n`           in     1       core reset, active low, asynchronous to both clocks
`rst_ring_n`           in     1       ring reset, active low, asynchronous to both clocks
`phy_wr_valid`         in     16      write beat offered, per PC
`phy_wr_data`          in     4096    write beat, 256 bits per PC
`phy_wr_ready`         out    16      write beat accepted when valid and ready are high
`phy_rd_valid`         out    16      read beat, per PC
`phy_rd_data`          out    4096    read data, 256 bits per PC, corrected
`phy_rd_poison`        out    16      read beat is not usable
`cmd_rd_valid`         in     16      read command, per PC
`cmd_rd_sid`           in     32      stack ID of the read, 2 bits per PC
`cmd_rd_addr`          in     384     address of the read, 24 bits per PC, kept for the error log
`cmd_wr_valid`         in     16      write command, per PC
`cmd_wr_sid`           in     32      stack ID of the write, 2 bits per PC
`cmd_ready`            out    1       commands are taken; one output for all PCs
`ring_in_valid`        in     1       ring frame from the previous node
`ring_in_frame`        in     50      ring frame
`ring_out_valid`       out    1       ring frame to the next node
`ring_out_frame`       out    50      ring frame
`ring_node_id`         in     4       this node's ring address, static
`scan_en`              in     1       scan shift enable
`scan_mode`            in     1       scan test mode, holds internal resets inactive
`scan_in`              in     32      scan chain inputs
`scan_out`             out    32      scan chain outputs, low until the chains are stitched
=====================  =====  ======  ================================================

PHY, command, `cmd_ready` and scan ports are timed to `ck_core`; ring ports to `ck_ring`.

Commands and slots
------------------

A read or write command of a PC is taken in cycle t when its valid and `cmd_ready` are both high.
A PC can take one read and one write command in the same cycle. A command sent while `cmd_ready` is
low is ignored and counted in the IGNORED register (while the core is out of reset).

Each taken command books the TSV slot of its PC and direction in cycle
s = t + 8 + align(SID), where align is the 2-bit field of the ALIGN register for that SID
(0, 1 or 2). A command taken while an ALIGN write is in flight (from its take by the ring node to
its answer) uses the old or the new value; a command taken after the answer uses the new value.

Reads
~~~~~

Every taken read returns exactly 15 cycles after its command: `phy_rd_valid` is high in cycle
t + 15 with `phy_rd_data` and `phy_rd_poison`. Reads therefore leave in command order whatever their
SIDs. The far die drives the read lanes of the slot in cycle s. `phy_rd_data` keeps its last value
while `phy_rd_valid` is low, and `phy_rd_poison` is low then, except in the first 6 `ck_core`
cycles after `rst_core_n` falls, when a beat that the reset cuts can still change them.

`phy_rd_poison` is high when any of the four code words is uncorrectable, or when the slot was booked
twice (below). A single-bit error in any word, in any lane including parity and spare, is corrected.

Writes
~~~~~~

The n-th write command of a PC since reset and the n-th beat accepted on that PC's PHY write port
belong together and own staging entry n mod 128, whichever comes first. A beat accepted no later
than cycle t + 2 of its command is always sent in its slot. A beat accepted in cycle t + 3 or later
always misses it, and is handled as an underrun (below). A beat may come up to 128 beats ahead of
its command. The code words of the write are on the write lanes in cycle s.

`phy_wr_ready` is registered. It is high when the partition gave a credit in the previous cycle,
which it does when its write FIFO and the 128 staging entries have room for every beat that could
arrive, counting beats already on their way. It is low during a core reset and while 128 entries
hold data not yet sent. Slot reads that delay the staging writes can hold it low for single cycles,
but with beats and commands at one a cycle the sustained rate stays one beat a cycle.

A write whose beat is not in the staging SRAM when its data is read (an underrun) sends the poison
code word in its slot. Its entry is retired and its beat is discarded when it comes. The count of
commands ahead of beats is 16 bits wide, so up to 32,767 commands can run ahead of their beats and
each late beat is still discarded and paired correctly. A beat never pairs with a later command.

Booking a slot twice
~~~~~~~~~~~~~~~~~~~~

Two commands of one PC and direction with different aligns can book the same slot (for example a
write to a SID with align 2 in cycle t and a write to a SID with align 1 in cycle t + 1). The earlier
command keeps the slot and its data is poisoned: a read returns with `phy_rd_poison` high, a write
sends its code words with the poison check bits. The later command is dropped: a read gets no beat
(`phy_rd_valid` stays low in its cycle t + 15); a write sends nothing, its entry is retired and its
beat discarded. Each such event logs one entry of kind collision for the later command and adds one
to the PC's COLL counter.

Commands during reset and lane test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

`rst_core_n` must be held low for at least 16 `ck_core` cycles and `rst_ring_n` for at least 4
`ck_ring` cycles. `cmd_ready`, `phy_wr_ready` and `phy_rd_valid` are low within 6 `ck_core` cycles
of `rst_core_n` falling. Send no command in the first 4 `ck_core` cycles after `rst_core_n` rises.
The release takes up to 4 cycles to reach every flop, and a command in those cycles may or may not
be counted in IGNORED and numbered. Every register reads 0 after reset except ID, and CONTROL during
the lane test that follows. `cmd_ready` is low during a core reset and while the lane test runs. A
write command sent while the lane test runs is ignored, but it still takes its command number and
its entry is retired, and the PHY sends its beat as for any write command, which is then discarded.
Beats that belong to commands sent before or during a core reset must not be sent after it: the PHY
drops them. The core reset clears every entry.

Register ring
-------------

The ring clock is `ck_ring`. A frame is

==========  =============================================================
bits        field
==========  =============================================================
[49:46]     node: the target node of a request, the answering node of an answer
[45:44]     kind: 0 read request, 1 write request, 2 answer OK, 3 answer error
[43:32]     register address
[31:0]      data: write data of a request, read data of an answer (0 for a write)
==========  =============================================================

Every frame that is not taken leaves on `ring_out_*` one `ck_ring` cycle after it came in, unchanged.
A request whose node equals `ring_node_id` is taken when the node is idle; its slot leaves empty
(`ring_out_valid` low). A request that meets a busy node goes on unchanged, and the master retries.
The answer, with the request's address, leaves in the first free slot (a cycle whose incoming frame
is not valid or is taken) once the access is done. Reads have no side effects. The time from the
take to the answer is not bounded; a master waits for the answer.

The node takes its next request once the core side has closed the handshake of the last access,
from the third `ck_ring` cycle after the cycle in which that access ended. A request that arrives
while the answer still waits is then taken, and its slot carries the answer instead of leaving
empty. If the answer has already left in an empty slot, the node takes requests again from the same
third cycle on, so a master that fills every slot is still served in turn.

While the core is in reset, the node answers every request with kind 3 and does no access. An
access that the core has performed is answered with kind 2, also when its answer leaves after a core
reset starts (the reset then clears what it wrote). Every other access taken before or during a
core reset, or at the first 2 rising edges of `ck_ring` after `rst_core_n` rises, is answered with
kind 3 and has no effect, and so may one taken at any of the first 8. `ck_core` must run during
the core reset, because the core side refuses such an access in its own clock. During a ring reset,
and for a few `ck_ring` cycles after it while the reset passes its synchronizer, the node takes
no request and every frame goes on unchanged, so the master retries. A ring reset alone abandons the frame in progress: the core
side completes the access in flight and its answer is dropped. The node takes no new request until
that access has finished, and the first request after a ring reset is served normally.

Register map
~~~~~~~~~~~~

Address bit 11 selects the top (1) or a partition (0). For a partition, bits [10:8] give the channel
and bits [5:0] the register; bits [7:6] must be 0. For the top, bits [7:0] give the register and
bits [10:8] must be 0. Reads of unused addresses return 0 and writes there are ignored.

Top registers:

=======  ============  ====  ===========================================================
addr     name          acc   contents
=======  ============  ====  ===========================================================
0x00     ID            RO    0x54445001
0x01     CONTROL       RW    bit 0: write 1 to start a lane test; reads 1 while any lane test
                             runs, the one after a core reset included; a write of 1 while a
                             test runs has no effect
0x02     ALIGN         RW    align of SID k in bits [2k+1:2k], 0 after reset; a field written as 3 keeps its value
0x03     IGNORED       RO    commands ignored while `cmd_ready` was low, each one counted, 16 bits, saturating
0x04     LOG_STATUS    RO    [7:0] entries held, [15:8] sequence number of the head (0 when empty), [16] full
0x05     LOG_HEAD      RO    the oldest entry, 0 when the log is empty
0x06     LOG_POP       WO    write the head's sequence number in [7:0] to remove the head
0x07     LOG_DROPPED   RO    events lost, 16 bits, saturating
0x40+    COUNTERS      RW    address 0x40 + 4 x PC + kind: CE, UE, PAR, COLL counts, 16 bits,
                             saturating; a write of any value clears the counter
=======  ============  ====  ===========================================================

Partition registers, at PC base 0x00 (PC0) and 0x20 (PC1):

=========  ============  ====  ========================================================
offset     name          acc   contents
=========  ============  ====  ========================================================
0x00-0x08  FAIL_G0..8    RO    sticky fail bits of the 32 code lanes of group g, bit k = lane k
0x09       FAIL_PS       RO    [8:0] parity lane of groups 0-8, [24:16] spare lane of groups 0-8
0x10-0x12  RSEL0..2      RW    read repair selects, group 4j+i in bits [8i+5:8i] of word j
0x14-0x16  WSEL0..2      RW    write repair selects, same packing
0x18       UNREP         RW    [8:0] group g has more failing lanes than its spare repairs
=========  ============  ====  ========================================================

A repair select of 0 leaves the spare unused. A value v of 1 to 33 names lane v - 1 of the group
(1 to 32 a code lane, 33 the parity lane). Values 34 to 63 act as 0.

Bits that a table does not name read 0 (bits [7:6] of each select byte, CONTROL [31:1], ALIGN
[31:8], UNREP [31:9]). A select field reads back the value written, 34 to 63 included. LOG_POP
reads 0 and compares bits [7:0] only. A write to a read-only register is ignored. While the core is
out of reset every access is answered with kind 2, to a used address or not.

Error log
~~~~~~~~~

An entry is {channel[2:0], PC, SID[1:0], kind[1:0], address[23:0]} from bit 31 down. Kinds: 0 CE,
1 UE, 2 parity, 3 collision. A read with several errors gives one event of the first of UE, parity,
CE that applies; the counters count each. A collision event carries the dropped command's SID, and
for a read its address, for a write its entry number in bits [6:0], and 0 in bits [23:7].

Each PC has one pending entry. An event is held there from a fixed cycle after its command, taken
in cycle t (for a collision, the dropped command):

===========================  ====================================
event                        held in the pending entry from cycle
===========================  ====================================
read error (CE, UE, parity)  t + 16
read collision               t + 16
write collision              t + 3
===========================  ====================================

A new event of a PC whose pending entry is full is dropped and counted, except that a UE replaces a
pending CE or parity entry, and the replaced entry is counted as dropped. A pending entry that
moves into the log in a cycle frees its place for an event of the same cycle. A LOG_POP and a new
entry in the same cycle both take effect. Pending entries move into the log one a cycle,
round-robin over the 16 PCs, so one event per PC in every 17 cycles, counted in the cycles of the
table, is never lost while the log has room. An entry that finds the log full is dropped and
counted. The log holds LOG_ENTRIES entries (16). Each entry is given the next 8-bit sequence
number. The first entry after a core reset has sequence number 0. A write to LOG_POP removes the
head only when its value equals the head's sequence number, so a repeated write removes nothing.

Lane test
---------

The lane test runs after every core reset and when CONTROL bit 0 is written. A test started from the
ring drops `cmd_ready` at once and waits until every booked slot has passed. It then clears the fail
bits and sends four patterns, each for 4 slots on every PC: all ones, all zeros, alternating lanes
(lane j carries j mod 2) and its inverse. In each lane-test slot the partition drives the pattern on
all 306 write lanes of each PC, and the far die returns the same pattern on all 306 read lanes (the
far die generates it from its own copy of the sequence, so a write-lane fault does not reach the read
lanes). A read lane that differs sets its sticky fail bit. A pattern is held on the write lanes for
8 cycles and captured in the last 4 of them. Lane-test captures raise no `phy_rd_valid` or `err_*`.

The test then builds the read repair selects of every group from its 34 fail bits: no failing lane,
select 0; one failing lane (code or parity) and a good spare, select names it; more than one, or one
and a failing spare, the first failing lane (lowest index, parity last) is named if the spare is good,
and the select is 0 if it is not; the group's UNREP bit is set. A failing spare alone leaves
select 0. Write selects are not changed by the test; firmware writes them from the far die's
report. Then `cmd_ready` rises. The test takes at most 2,000 `ck_core` cycles.

Lanes
-----

Each PC and direction has 306 lanes, in 9 groups of 34: group g holds lanes 34g to 34g+33, with 32
code lanes (34g+k, k = 0..31), the parity lane (34g+32) and the spare (34g+33). Code lane 32g'+k',
counted over the 288 code lanes (g' = group, k' = position), carries bit b of code word w where
32g'+k' = 4b + w: adjacent code lanes carry different words. The parity lane is the XOR of the 32
code lanes of its group. The write spare carries the lane named by the group's write select (0
when the select is 0). On the read side, lane v - 1 of a group is taken from the spare when the
group's read select is v.

The (72,64) code word w holds data bits [64w+63:64w] of the 256-bit beat as bits 0 to 63 and check
bits 0 to 7 as bits 64 to 71. Check bit j is the XOR of the data bits whose column has bit j set. The
columns of data bits 0 to 55 are the 56 eight-bit values of weight 3 in increasing order; the columns
of data bits 56 to 63 are the first eight values of weight 5 in increasing order. The column of
check bit j is 1 << j. The syndrome is the XOR of the received check bits with the check bits
computed from the received data: 0 is a good word, a column is a correctable error in that bit, and
any other value is uncorrectable. The poison code word has check bits 0 to 6 inverted; a slot with
no data sends data 0 with check bits 0x7F.

Partition `tdp_channel`
-----------------------

PC0 ports hold bits `[W*0 +: W]`, PC1 `[W*1 +: W]`.

=================  ===  =====  ============================================================
port               dir  width  use
=================  ===  =====  ============================================================
`ck_core`          in   1      core clock
`rst_n`            in   1      synchronous reset, active low, already synchronized
`phy_wr_valid`     in   2      push of a write beat, only against a credit (below)
`phy_wr_data_n`    in   512    write beat, inverted
`phy_wr_ready`     out  2      credit: permits one push two cycles later
`phy_rd_valid_n`   out  2      read beat, low when valid
`phy_rd_data_n`    out  512    read data, inverted
`phy_rd_poison_n`  out  2      read beat is not usable, low when poisoned
`err_ce`           out  2      with the read beat: a word was corrected
`err_ue`           out  2      with the read beat: a word was uncorrectable
`err_par`          out  2      with the read beat: a group's parity failed
`slot_wr_pop`      in   2      pop of a staging entry
`slot_wr_kind`     in   4      0 send data, 1 collision (retire, poison the slot), 2 drop (retire)
`slot_wr_entry`    in   14     entry number
`slot_wr_align`    in   4      align of the command
`slot_rd_cap`      in   2      capture the read lanes in the next cycle
`slot_rd_align`    in   4      align of the read
`slot_rd_poison`   in   2      the slot was booked twice
`reg_sel`          in   1      register access
`reg_we`           in   1      write
`reg_addr`         in   6
`reg_wdata`        in   32
`reg_rdata`        out  32     read data, in the cycle after `reg_sel`
`lt_mode`          in   1      lane test: write lanes carry the pattern, captures are compared
`lt_pattern`       in   2      0 ones, 1 zeros, 2 alternating, 3 inverse
`lt_clear`         in   1      clears the fail bits
`scan_en`          in   1
`scan_in`          in   16
`scan_out`         out  16     low until the chains are stitched
=================  ===  =====  ============================================================

The PHY data, read valid and poison pins carry the complement of the top port's value, because
the top's port registers drive and take them from the flops' inverted outputs. `err_*` are low and
`phy_rd_poison_n` is high while `phy_rd_valid_n` is high. `phy_rd_data_n` keeps its last value
between beats, except at the first edge at which `rst_n` is low, when it can take a beat that the
reset cuts.

The top registers every PHY port once at the spine end. A beat accepted at the top port in cycle a
is pushed to the partition in cycle a + 1. The top's `phy_wr_ready` in cycle a is the partition's
`phy_wr_ready` of cycle a - 1, so every cycle y in which the partition's `phy_wr_ready` is high
permits exactly one push in cycle y + 2, and a push comes only against such a credit. A credit
that the PHY leaves unused lapses. A read beat on the partition's pins in cycle c leaves the top
port in cycle c + 1.

Partition timing, for a pop in cycle c and a capture request in cycle r:

- A pop of kind 0 reads the entry in cycle c + 1 and its code words are on the write lanes in cycle
  c + 4 + align. A pop of kind 1 marks the word sent in that same cycle as poisoned. Pops of kinds 1
  and 2 read nothing. The top sends a command's pop in cycle t + 4.
- A poisoned word is sent once as its data with check bits 0 to 6 inverted, however many reasons
  (underrun, collision) apply, so that two reasons never cancel. An underrun sends data 0.
- The read lanes are captured from cycle r + 1 (R0 holds them from edge r + 2), spare select
  (R1), parity and syndromes (R2), then correction into the realignment registers. The beat is on
  the partition's read pins in cycle r + 7 - align, 3 to 5 cycles after capture, and on the top's
  `phy_rd_*` in cycle r + 8 - align, 4 to 6 cycles after capture. The top sends the request in
  cycle s - 1, so a read is on the partition's pins in cycle t + 14 and at the top port in t + 15.
- A push in cycle p enters the write FIFO of three entries at edge p + 1. The FIFO writes its head
  to the SRAM in every cycle in which no pop's read uses the same bank, so a push that finds the
  FIFO empty is written at edge p + 2, or p + 3 after such a conflict. A pop in cycle c finds its
  entry filled when it was written at edge c + 1 or earlier. A push in cycle t + 3 or earlier is
  always written by edge t + 5 and found by its pop, and a later push never is.
- The partition gives a credit only when the FIFO can take the beats of every credit in flight
  even if pops delay the writes, and when the beats in the FIFO and in flight, with the entries
  that hold data, stay within 128.

The write lanes hold their value outside write slots; after reset they hold the poison code word of
data 0. In lane-test mode they carry the pattern.
