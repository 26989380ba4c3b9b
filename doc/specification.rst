=====================================
Hillock-CSC specification
=====================================

1 Design
========

Hillock-CSC is the per-connection state cache of one 400GbE port of a
full-offload TCP SmartNIC. The offload pipeline has four stages, each of which
keeps a 112-bit context per connection: stage 0 processes received segments,
stage 1 handles ACKs and window updates, stage 2 schedules transmission and
stage 3 times retransmissions. Each stage looks up its own context in a stage
bank. A directory tracks which banks hold each connection, keeps the banks
inclusive of it, and forwards writes of the fields that several stages share.
The top level routes traffic between the banks and the directory, stages the
fills and write-backs that cross the memory link, and holds the control
registers. The design is implemented in ASAP7 and runs at 1.06 GHz (943 ps) at
the SS corner (0.63 V, 100 C).

The design has three levels, whose module and instance names below are used
by the constraints and the sign-off configurations. The planned cells of each
level are those of its synthesis at commit 2b440bd (MISS_ENTRIES = 4, at SS,
macros included, scan flip-flops not yet swapped in), and the first estimates
are those of the plan.

========== ================= ======================================= ========== ============
Level      Instances         Macros                                  First      Planned
                                                                     estimate   cells
========== ================= ======================================= ========== ============
csc_bank   u_bank0 to        1 fakeram_256x64 (tags) and             19,000     44,901 each
           u_bank3           4 fakeram_256x128 (data, one per way)
csc_dir    u_dir             2 fakeram_256x128                       22,000     16,188
csc_top    the top           2 fakeram7_64x256 (staging buffer)      11,000     21,098
========== ================= ======================================= ========== ============

The design holds 24 macros. The four banks, the directory and the top come to
216,890 synthesized cells, against the plan's first estimate of about 109,000.
The bank stays at 2.4 times its first estimate, because the estimate left out
most of its storage, which is held in flip-flops (9,664 of its cells): the
write buffer of 16 whole entries (about 2,000 bits), the request and inbound
queues (about 1,250 bits each), the 256 x 4 dirty flags, the miss table and
the pipeline registers, with the write buffer's drains and multiplexers. The
smallest accepted MISS_ENTRIES leaves most of this in place (section 13). The
directory is below its estimate with a fill tracker of 16 entries, and the top
is about twice its estimate with the staging free lists, the east FIFO and
the port registers.

Every partition port and message, the stored formats, the routing in the top,
the register map and the top ports are fixed in the partition interface
document (Hillock-CSC partition interfaces). What is seen at the top ports,
with the outcome of every case in which requests meet, is specified in the
interface specification (Hillock-CSC interface specification). The bank's
internal structure is described in the bank micro-architecture document
(Hillock-CSC stage bank micro-architecture), and the coherence protocol with
its model results in the protocol document (Hillock-CSC coherence protocol).

Three ideas come from the partitioned last-level cache described in "M7:
Oracle's Next-Generation Sparc Processor" (IEEE Micro, 2015), section "L3
cache": the strictly inclusive directory that tracks the inner caches, the
serial access that reads the tags first and then only the selected data way,
and the miss buffer that chains requests to one address behind its one
outstanding fill.

1.1 Stage banks
---------------

A bank is 4-way set-associative over 256 sets. A connection ID splits into the
set index (bits 7:0) and the tag (bits 19:8). The tag macro holds one word per
set with the four ways' tags and is read first. Its result selects one way,
and only that way's data macro is read. A data entry holds the 112-bit context
as two 56-bit words with seven SEC-DED check bits each. Word 1 (context bits
111:56) is the shared word in the owner bank and its copy in a reader bank.
The dirty flags (256 sets by 4 ways) are flip-flops, so a write never reads a
macro to learn them. No SRAM of the kit has a write mask, so every macro write
carries a whole entry.

1.2 Directory
-------------

The directory is 8-way set-associative over the same 256 sets and holds, for
every cached connection, its tag, a presence bit and a dirty bit for each
bank, and the way that each bank uses. Ways 0 to 3 lie in one fakeram_256x128
and ways 4 to 7 in the other, at the same address, so one access reads a whole
set. The directory is strictly inclusive. A connection held by any bank has a
directory entry, and a directory eviction invalidates the connection in every
bank that holds it. The fill tracker holds one entry for each connection with
directory work outstanding.

1.3 Top
-------

The top holds the port registers, the routing between the partitions, the
staging buffer (64 entries of 512 bits in two fakeram7_64x256 at one address),
its free lists, the east FIFO of fill requests and write-backs, the clock
divider, the shift-mode clock mux, the reset synchronizers and the control
registers on the register clock. Every SRAM, divider, clock mux and
synchronizer is instantiated through a wrapper module. The design has no
clock gate.

2 Pipeline and latency
======================

2.1 Lookup pipeline
-------------------

The bank pipeline is listed below by clock edge, counted from the edge at
which a request is transferred at the west pins.

===== ====== ===================================================================
Edge  Stage  Work
===== ====== ===================================================================
0     L0     Bank input register, loaded from the lookup port or from the
             internal register (a replay, a retry, a held lookup, or a fill,
             invalidation or REFRESH step)
1     L1     Tag macro read, dirty flags of the set
2     L2     Tag compare and way select, miss table compare and allocation,
             victim choice, compare with L3 to L5, pending-update word, owner
             update sent
3     L3     Buffer entry of the set and way if there is one, else the data
             macro read of the selected way, skipped when L2 matched an
             operation in L3 to L5
4     L4     SEC-DED syndromes of both words
5     L5     Correction, forwarded result, update word and write data merged,
             bank response register, buffer entry, directory request
6     E6     Top response register at the east pins
===== ====== ===================================================================

The write buffer (16 whole entries) is the only writer of the data macros.
Entries for the same set and way merge, so the buffer holds the newest value
of each line it holds. A drain is chosen and encoded in one cycle and written
in the next, in a cycle in which L3 does not read that entry's macro. A lookup
that matches an operation in L3 to L5 at L2 takes that operation's result as it
leaves L5, the youngest last, because the data is not yet known at L2. A lookup
that matches none takes the buffer entry of its set and way at L3, and reads
the macro otherwise. The bank micro-architecture document gives the details.

A write always carries the full context. In a bank that keeps no copy of the
shared word (the owner and stage 0 by default) it writes all 112 bits and needs
no read. In a reader bank it keeps the stored word 1 and therefore takes the
stored entry by forwarding or by an L3 read.

2.2 Latency
-----------

The latencies of the design are given below against the specification's
limits.

================================= ====== ====== =================================
Path                              Cycles Limit  Count
================================= ====== ====== =================================
Hit, west pin to east pin         6      9      edges 0 to 6 of section 2.1
Shared-word update, owner's west  8      11     owner L2 at edge 2, bank output
pin to a reader bank's input                    register 3, directory input 4,
register (dch)                                  directory read 5, directory
                                                output 6, top hop register 7,
                                                reader bank input 8
================================= ====== ====== =================================

The directory never delays an update while every bank that it goes to has
dch_ready high, because other directory work neither takes the macro port from
an update nor makes it wait (section 5.2). The 3 spare cycles of each path are
kept for timing. If a stage is added, this table is changed with it. The workload run
measures 6 and 8 cycles (section 14.2).

A reader bank takes an update from its inbound queue in the cycle after the
update reaches its input register. Updates wait in a list of their own and
leave in order, one per cycle, behind no FILL, INVAL or REFRESH message. An
update of a connection whose FILL is still queued keeps its word in the head
miss entry, which the fill takes at L2 (Hillock-CSC stage bank
micro-architecture, section 4.1). The one wait left at a reader's queue is
for a free entry of the pending-update table, which the bank's update hold
bounds at the 3 spare cycles (section 2.3).

The bank lowers dch_ready when either of its two lists, one of FILL, INVAL
and REFRESH messages and one of updates, has fewer than six free entries,
which the messages in flight need. A reader never has more than MISS_ENTRIES
FILLs queued, one for each head miss entry, and never more than one INVAL,
because the directory runs one eviction at a time and waits for every
answer. Its message list of MISS_ENTRIES + 7 entries therefore never lowers
dch_ready, however long a chain replay holds its messages. Its update list of
8 entries lowers dch_ready only while three or more updates wait, which needs
the pending-update table to stay full.

The 11-cycle limit is therefore met at every accepted miss-table size (4 to
12 entries) while each update finds a free entry of the pending-update table
within the 3 spare cycles, which section 2.3 derives under two conditions.
The owner streaming the lines of one reader data macro breaks the first of
them and exceeds the limit. It is listed as a miss, with its figure and the
miss-table size at which it was measured, in signoff/pending and in the
README's table of targets. Every run of the testbench fails when an update
reaches a holding reader later than 11 cycles after the owner's write
(section 14.2).

How soon a lookup at a reader's west pin returns the new word follows from
these counts and is stated in the interface specification, section 6.4.

2.3 Update headroom at a busy reader
------------------------------------

A reader bank takes an update from the head of its inbound queue in the cycle
after the update reaches the input register (edge 8 of the update path). From
that cycle on every lookup sees the new word, because the operations in L2 to
L5 are patched and later lookups take it from the pending-update table at L3
or from the buffer entry. The 3 spare cycles of the update path are therefore
the longest time that an update may wait in the inbound queue.

An update whose line is in the write buffer patches the entry and needs
nothing more. Any other update takes an entry of the pending-update table (4
entries) until its read-modify-write. One read is issued per cycle, to the
lowest entry whose data macro L3 leaves idle, and an entry takes a new update
in the cycle in which its read completes. An update that meets its line's fill
or insert in L1 to L3 waits for that buffer entry instead and leaves the table
within four cycles without a read. An update waits at the head of the queue
only while every entry is taken.

A reader's own lookups can keep a data macro busy in every cycle. The bank
therefore holds its lookup port and chain replays while two or more entries
would still wait for their read after the current cycle. The hold acts four
cycles after it is decided, because the last lookup promised before it reads
its macro at L3 three cycles later. The worst case is listed below, counted
from the first cycle c in which the hold is decided, with one update arriving
in every cycle, each needing a read of the same busy macro.

===== ==========================================================================
Cycle Event
===== ==========================================================================
c     Two entries wait for their read, and the hold is decided, so lkS_ready
      is low from c + 1. The arriving update takes the third entry.
c + 1 The arriving update takes the fourth entry, and the table is full.
c + 2 The next update reaches the head of the queue and waits.
c + 3 The last lookup promised before the hold reads the macro at L3.
c + 4 L3 leaves every macro idle, and the oldest entry's read is issued.
c + 5 The read completes, and its entry takes the waiting update.
===== ==========================================================================

The update waits 3 cycles and reaches the reader's lookups at edge 11, which
meets the limit with no cycle to spare. While the hold lasts one read is issued
per cycle, so the updates behind it wait no longer. An entry that waits for its
line frees itself within four cycles of its arrival, so such entries do not
lengthen the wait. The hold uses the whole spare of the update path, so a
stage added to that path needs the hold decided a cycle earlier.

The derivation holds under two conditions.

1. The inbound queue is empty when the hold is decided. The bank takes at most
   one update per cycle, so in an unbroken stream of one update per cycle the
   wait of each episode stays in the queue and adds to the next. The stream
   breaks only when three or more updates wait in the queue, dch_ready falls
   and the directory pauses, and the updates held in the directory then wait
   there instead.
2. Every read finds room in the write buffer (section 3). Each update of a line
   outside the buffer costs its macro a read and a drain, so one macro serves
   at most one such update every two cycles, and a longer stream fills the
   buffer.

The pressure case of the testbench (core_reset with +bank_update_pressure:
reader bank 0 reads 16 lines of data macro 0 three cycles in four while the
owner writes them) is a listed run and meets the limit at its default seed.
Cases that break condition 1, such as the owner writing 16 lines of reader
bank 0's data macro 0 in turn every cycle or every second cycle while bank 0
reads them every cycle, exceed it and are listed as misses.

3 Throughput and port-cycle budget
==================================

A stage accepts one lookup per cycle while it hits and its miss table has a
free entry (section 4), which is 1.06 G lookups/s per stage. Minimum-size
frames on a 400GbE port arrive at 595 Mpps (400 Gb/s over 84 bytes of frame,
preamble and gap), which is 0.56 per cycle, so each stage has 1.78 times the
line rate.

The lookup rate is limited by the single port of each macro, not by the L0
slots. The cost of each operation in L0 slots and macro port cycles is listed
below. A data macro serves one access per cycle: an L3 read, a buffer drain or
an update read, in that order of precedence.

=========================== ======== ============== ============================
Operation                   L0 slots Tag macro      Data macro of the way
=========================== ======== ============== ============================
Read hit                    1        1 read         1 read, none if forwarded
Write hit, no shared copy   1        1 read         1 drain
Write hit, reader bank      1        1 read         1 read (none if forwarded)
                                                    and 1 drain
Replay of a chained request 1        1 read         as the request
First miss, dirty victim    1        1 read         1 read of the victim
Fill                        2        read, write    1 drain
Invalidation (INVAL, evict) 2        read, write    1 read if dirty (write-back)
Update at a reader bank     0        none           none if it patches a buffer
                                                    entry, else 1 read and
                                                    1 drain
=========================== ======== ============== ============================

A stage that reads a connection and then writes it costs one read and one
write per pair, because the write takes the entry forwarded from the read. The
tag macro is read once per L0 slot and is never over its budget. The data
macros are the limit. Fills choose an invalid way starting from a rotating
position, so the traffic of a stage spreads over its four data macros.

For example, at one lookup per cycle on every stage and with the owner writing
at the line-rate share of 0.56 per cycle, the owner bank needs 0.56 writes and
0.44 reads per cycle, which one macro can serve even if every lookup falls in
one way. A reader stage that reads and then writes each connection needs 1.0
access per cycle for its lookups and up to 1.12 for the owner's updates. Spread
over four ways this is 0.53 per macro. A reader stage whose lookups and
updates all fall in one way exceeds that macro's port, and its lookup port then
slows through the bank's write-buffer condition and its update hold
(section 2.3).

The write buffer, not the macros, set the measured rate at first. Each entry
stays at least three cycles (chosen, encoded, written), and the buffer keeps
room for every write in flight and for an update read, so a reader bank that
enters about one entry per cycle needs more than eight entries. With eight,
the workload run (section 14.2) measured 0.596 lookups per cycle on the reader
stages. With sixteen entries, and an update read allowed ahead of a waiting
drain of the same macro, it measures 1.000 on every stage (commit 8ef89ce).

The directory serves one set access per cycle. An update costs one read, and
a fill, an eviction, a dirty notice or an invalidation step costs a read and a
write. The staging buffer serves one 512-bit access per cycle: one read per
FILL cycle (shared by every bank that waits for that beat), one write per fill
beat, and one write and one read per write-back.

A fill beat is taken into a port register beside the west pins, with one mux
ahead of it, and written to the staging buffer from there in the next cycle.
When a FILL read takes the staging buffer in that cycle, the beat moves to a
hold register behind the port register, and the port register can take the
next beat. fill_ready is a register too. It is set for the next cycle only if
both registers could still take a beat when the head waits two more cycles,
so a beat is never refused once transferred, and the link runs at one beat per
cycle while the staging buffer has a free cycle for each.

4 Misses and fills
==================

Each bank has a miss table of MISS_ENTRIES entries, each holding one request
(connection ID, opcode, write data and chain link, and for the first request to
a connection, the head, its state, the reserved way and a pending shared word).
The first miss to a connection chooses a victim way of the set: the first
invalid way without a reservation, starting from a rotating position, and
otherwise the first way without a reservation from the same position. It
writes the victim back if the victim is dirty and sends a MISS with the victim
to the directory. From then on the victim is gone from the bank. A request to
the victim's connection misses and fetches it again behind the write-back, and
a request never hits a reserved way. Every later request to the pending
connection, hits included, is chained behind the first until the chain drains,
so one connection's requests complete in order. The compare is made at L2 with
the table as it stands, which includes the entry allocated by the operation one
ahead. A miss that finds every way of its set reserved waits in its miss
entry and is retried in an L0 slot after a fill of that set.

The lookup port takes a lookup while the miss table has a free entry beyond
the one that the operation at L2 allocates and no lookup is held. Lookups already
in flight can then find the table full at L2. A lookup that reaches L2
needing an entry (a first miss or a chained request) when none is free is
held, with its opcode and write data, in a table of three entries, and so is
every later lookup of its connection. A held lookup has no effect at L2, and
an owner's held write sends its update from that L2 all the same. The port
stays closed while a lookup is held. The oldest held lookup enters L0 again
from the internal register, after replays and retries and ahead of inbound
messages, once an exact count of the table's room, with every lookup in
flight counted as an allocation, leaves it an entry. It then goes on as a
lookup from the port would, except that it answers with rsp_hit clear. The
bank micro-architecture document derives the table's three entries.

The directory keeps the fill tracker (TRACKER_ENTRIES = 4 x MISS_ENTRIES
entries). An incoming connection ID is compared with every tracker entry in one
cycle, the entry allocated in the previous cycle included, so misses of several
banks to one connection share one memory fill. A fill request always asks for
all four stage contexts, which return as one 512-bit beat. Tracker entry i owns
staging entry i, which is allocated before the request enters the east FIFO,
so a fill never waits for a staging entry and write-backs cannot take the last
entry that a fill needs.

When the beat arrives the directory sends REFRESH to the owner if a reader
waits, and then FILL to each waiting bank, all from one staging read. The bank
writes the tag and the data and replays its chain ahead of new lookups, one
entry per L0 slot, and no new lookup enters while a chain replays. A reader
bank takes word 1 from the owner's slot of the same beat, or from the newer
word that an update or the REFRESH answer left in its miss entry.

A bank that writes a connection back while a fill of that connection is
outstanding could otherwise rejoin that fill and receive data older than its
own write-back. A dirty drop (an evict, a MISS victim or an INVAL answer with
the dirty flag) that reaches the directory while the connection has a tracker
entry therefore marks that entry. When the beat has arrived, or the REFRESH
answer, a marked entry clears the mark and requests the fill again with the
same staging entry instead of sending FILL. The new request is queued behind
the write-back, and the DMA engine serves the memory link in order (interface
specification, section 4.3), so every waiting bank, the one that rejoined
included, gets data no older than the write-back, and the readers get the
newest shared word.

5 Shared fields and the directory
=================================

5.1 Shared word
---------------

Stage 1 owns word 1 of its context (unacknowledged sequence and peer window).
Stages 2 and 3 keep a copy of it as their own word 1, which their own writes
leave unchanged. The control register SHARE names the owner and the reader
mask (by default owner 1, readers 2 and 3) and can be changed only while the
cache is disabled. The top applies a new value to the banks and the directory
only when no lookup is in flight (interface specification, section 5.3), and
enables the cache again only after that.

The owner bank sends an update (connection ID and word) from L2 for every
write accepted at its lookup port, hit or miss. The directory reads the entry
and forwards the update to every reader bank whose presence bit is set (with
that bank's way) or that waits for a fill of the connection. A flag tells the
two kinds apart. A reader that waits keeps the newest flagged word in its miss
entry and applies it over the fill data. A reader with the entry patches word
1 of every operation of that set and way in L2 to L5 and of the matching
buffer entry. The update is complete only when a buffer entry took it, because
a patched read never writes the macro. Otherwise it waits in the
pending-update table, is forwarded to lookups at L2, and completes through a
read of the entry in an idle cycle of its macro. If an entry of that set and
way entered the buffer while the read ran, only its word 1 is replaced, and
drains of that set and way wait meanwhile. This keeps an update from being
lost behind a read and from writing an old word 0 over a newer write. A drop
or a fill of the set and way cancels a pending update.

Before any fill of a reader, the directory sends REFRESH to the owner, whether
or not the owner holds or waits for the connection, because the owner's newest
word can sit in a miss entry whose MISS has not yet reached the directory.
Every REFRESH and INVAL is answered. The owner answers REFRESH with the newest
word of its line, pipeline, write buffer or chained writes, or with "not
held". The directory sends a held answer's word at once, as a flagged update,
to every waiting reader, and then FILL. A "not held" answer lets the fill go
ahead with the owner's slot of the beat, unless the tracker entry was marked by
a dirty drop (section 4), in which case the fill is requested again. A reader
that joins the fill after the REFRESH went out makes the directory send
REFRESH again before the FILL. The protocol document lists these decisions
(D1 to D13) and the model cases behind them.

The protocol rests on four ordering rules, which the protocol model checks.

1. All messages from the directory side to one bank (FILL, UPD, INVAL, REFRESH)
   travel one ordered channel.
2. A bank's write-back enters the staging buffer before any later message of
   that bank leaves.
3. Fill requests and write-backs leave through one FIFO, and the DMA engine
   serves them in order.
4. An update for a connection that a bank waits for is held in its miss entry
   and never dropped.

5.2 Directory arbitration
-------------------------

Updates have priority for the directory's macro port. An update costs one
read, and other work (fills, evictions, dirty notices, REFRESH and INVAL
answers, CONN_INVAL steps) a read and a write. Other work is granted its read
only in a cycle in which no update is ready. Its write is held in a register
and is performed in the first cycle without an update read, and an update
that reads the held set takes the entry from that register. An update is
therefore granted in the cycle after it reaches the head of the update queue
and never waits for other work. Its destinations are the readers that hold
the connection and those that wait for its fill, which the directory learns
from the set it reads. An update that finds one of them with dch_ready low is
not forwarded, and it is granted again in the first cycle after all of those
banks are ready, whatever the state of banks that it does not go to. Updates
are forwarded one per cycle in the order they arrived, so an update also
waits behind an earlier one, and none are merged.

Other work would then wait without bound behind a continuous stream of owner
writes. When other work, a held write included, has waited behind eight
update grants, the directory lowers dupd_ready for two cycles. The owner bank
registers dupd_ready, and its lk_ready register is low in the two cycles that
follow, so two writes, and their updates, are missing from the stream. The two
free cycles give the waiting work its read and its write. The directory also
keeps dupd_ready low while three or more updates wait in its queue of sixteen,
as they do while an update waits for the dch_ready of a bank that it goes to.
The partition interface document (section 6) gives the cycle counts.

Under a continuous backlog of other work the owner's lookup port therefore
loses two cycles for every eight updates, and accepts 8 writes in 10 cycles
(0.8 per cycle), above the line-rate share of 0.56. This rate is derived from
the rule above and has not been measured. A longer burst of owner writes above
that rate is slowed by lk_ready on the owner's port.

5.3 Eviction and invalidation
-----------------------------

Allocating into a full directory set evicts a way that has no fill outstanding
and sends INVAL to each bank that holds it. The bank drops the connection,
writes it back if dirty, and answers. The register CONN_INVAL uses the same
path for one connection, after two waits, and INVAL_BUSY is set from the write
until the step completes.

The top first holds the write back until no bank has a miss entry or a held
lookup of the connection that was accepted up to the write. It sends every
bank a start pulse with the connection. For the four cycles after the pulse,
each bank adds every miss entry of the connection to a wait mask and marks
every held lookup of it (section 4). An entry leaves the mask when it is
freed, after its fill has been installed and its chain replayed. A lookup
accepted at the edge at which the core takes the write allocates at L2 within
those cycles, and the entry that a marked lookup allocates when it enters
again joins the mask. No entry joins later, so traffic on the connection
cannot hold the invalidation back. Each bank reports the OR of its mask and
its marked held lookups, and the top passes the write to the directory once
the OR of the four reports, read from the sixth edge after the write, is
clear.

The directory's step then waits while the connection has a fill outstanding
or a tracker entry in any state, one that waits for a directory way
included, so every MISS of the connection that has reached the directory is
filled first. A MISS of the connection that reaches the directory after the
step belongs to a request after the split point of the interface
specification, section 6.6, and is filled from memory behind the write-back.

An evict opcode at a lookup port drops that stage's entry, writes it back if
dirty and reports the drop to the directory. An evict of a connection that is
neither held nor pending changes nothing and sends nothing.

6 Resets
========

The core domain (everything on clk) is reset by rst_n, and the register domain
(the AXI4-Lite registers on clk_reg and the clock divider) by s_axi_aresetn.
Both pins are asserted asynchronously. Each is passed through a reset
synchronizer, and the flip-flops of each domain take a reset that is also
asserted at a clock edge, so every flip-flop of a domain clears at the same
edge. The partitions receive the core reset already synchronized by the top.
No port accepts a transfer while the logic behind it is in reset.

A reset request is also synchronized into the other domain, where it first
blocks the signals that cross between the domains (register load strobes into
the core, event pulses into the counters). The domain's own flip-flops clear
only after that block is in place. A mix of new and reset bits therefore never
crosses into the domain that keeps running.

A core reset alone clears the banks, the directory, the staging free lists,
the east FIFO and all traffic in flight. Dirty contexts not yet written back
are lost. The reset epoch bit toggles. The outstanding marks of the fill
entries are kept, because they are cleared only while both resets are asserted.
A beat of a request made before the reset is therefore always accepted and
dropped, and its staging entry is not reused until that beat has arrived, so
the one-bit epoch cannot be mistaken after two core resets. After release each
bank and the directory write all 256 sets invalid, the core's copies of CTRL
and SHARE are loaded from the registers, and only then do the lookup ports
accept requests. The register domain keeps running and keeps its values.

A register reset alone returns the registers to their reset values and holds
the clock divider. The divider is released through a synchronizer on clk and
restarts in a known phase, and the register logic is then released through a
synchronizer on clk_reg. The core keeps its own copies of CTRL and SHARE, which
only rst_n resets and which load only on a register write (SHARE only while
the cache is disabled), so a register reset alone does not change what the
core does. When the register domain is released, CTRL and SHARE are loaded from
the core's copies, so that they show the values in use.

The port-visible outcome of each reset is given in the interface
specification, section 7.

7 Floorplan
===========

7.1 Partition areas
-------------------

The outline is derived from the measured partition areas of the synthesis,
as the floorplan scripts compute them. The plan's first estimate, from the
estimated cell counts at a mean of 0.13 um2 per cell, gave banks of 185 x 88
um and a die of 268 x 402 um.

The macro areas are listed below.

================= ================ ========== ======= ============
Macro             Size (um)        Area (um2) Count   Total (um2)
================= ================ ========== ======= ============
fakeram_256x128   16.72 x 84.0     1,404.5    18      25,280.6
fakeram_256x64    16.72 x 42.0     702.2      4       2,809.0
fakeram7_64x256   33.25 x 46.8     1,556.1    2       3,112.2
================= ================ ========== ======= ============

A partition's height is set by its macros, which stand upright, and whose
data macros are 84 um high: 88 um for the directory, and 89.64 um (332 rows)
for the bank, so that the top's bank row fits the width that the top's ratio
gives (section 7.2). Its width
follows from its netlist at 54% utilization (55% for the bank, section
7.2), counted as cell area plus macro area over the core area. The cell area adds to the synthesized cells the scan
flip-flops, which replace the plain ones after the floorplan, and grows by
10% for the buffers, sizing, clock tree and hold repair that the layout adds
(the first full pass grew the bank from 54% to 56.9% and the directory to
57.2% this way). The tap cells come on top. The core is the outline less
0.54 um on each side, and its width is rounded up to the 0.054 um site. The
partition scripts make this computation from the netlist, and its figures
are listed below (areas in um2, lengths in um).

========== ======== ====== ======== ====== ======== ======== ======== ============
Level      Cells    Scan   Grown    Taps   Macros   Sum      Core     Outline
========== ======== ====== ======== ====== ======== ======== ======== ============
csc_bank   7,199.5  745.6  8,739.6  138.5  6,320.2  15,198.3 27,887   316.0 x 89.64
csc_dir    2,414.9  288.4  2,973.6  64.8   2,809.0  5,847.4  10,829   125.7 x 88.0
========== ======== ====== ======== ====== ======== ======== ======== ============

The core height is 88.56 um in the bank and 86.92 um in the directory. In the bank the four data macros
stand in a column along the west edge with their pins east, and the tag
macro, the lookup port registers and the rest of the logic lie east of them.
In the directory one macro stands at each end with its pins facing the logic
between them.

7.2 Outline
-----------

The die stacks, from north to south, bank 0, bank 1, the middle band, bank 2
and bank 3, so that every net between a bank and the directory or the
staging buffer runs north or south and none crosses a partition east-west.
Banks 2 and 3 are the bank mirrored about the x axis, so the bank's south
edge, which holds its pins to the directory, the staging buffer and its
clock, faces the band in every instance. Bank 0's and bank 3's nets to the
band run on M7 over banks 1 and 2, which route on M1 to M6 only. M7 over a
bank has about 6,500 tracks at its 48 nm pitch, less the supply straps
(about 10%), against about 480 nets. Nets from one partition to another keep
no repeater, since repair placed them only where rows stand beside the
banks. The routed ECO puts a BUFx4 3 um outside the partition's edge beside
any partition input whose slew at SS comes within 20 ps of that pin's limit
(one, at the directory's dreq_conn_id[1] from bank 0).

The band holds the directory with a 12 um logic row above and below it. The
fill beat enters on the west edge and the staging macros stand at the band's
east end, so the 512-bit fill flow (about 580 nets) passes the directory,
which blocks M1 to M6. It runs east-west on M2, M4 and M6 in the two logic
rows, each of which has about 250 tracks a layer, and global routing of the
band decides whether that is enough (design review DR-21).

The height is the sum of the stack: a 5 um margin at each edge, four banks of
89.64 um, four plain channels of 5 um and the band of 88 + 2 x 12 = 112 um,
500.56 um in all, which the row grid makes 500.58 um. The ratio of 1.5:1 then
sets the width at 333.72 um, which the site grid makes 333.774 um. The width
must hold the bank row: the 5 um west margin with the lookup gates, a bank,
a 2 um gap and an east strip of at least 8 um for the response registers,
331.0 um, so the ratio and not the row sets the width, and the east strip
takes the remaining 10.8 um. At a bank height of 88 um the row would exceed
the width that the ratio gives (329.5 um), which is why the bank is 89.64 um
high. At 54.5% utilization the bank would be 319.4 um wide and the row
334.4 um, 0.64 um more than the width, so the bank is sized at 55%. The die is 333.774 x 500.580 um (167,081 um2), within the
goal of 170,000 um2. The cells and macros of the partitions cover
54% of their outlines, and the die as a whole 79% (partitions, staging macros and the top's placed cells over the die).

The regions of the die are listed below, with the origin at the south-west
corner, as the floorplan scripts place them (rounded to 0.1 um).

==================== ============== ============== ===============================
Region               x (um)         y (um)         Contents
==================== ============== ============== ===============================
Bank 0 (u_bank0)     5.0 to 321.0   405.9 to 495.6 stage 0, R0
Bank 1 (u_bank1)     5.0 to 321.0   311.3 to 400.9 stage 1, R0
Middle band          0 to 333.8     194.3 to 306.3 fill port register at the west
                                                   edge, register block, clock
                                                   divider, directory, staging
                                                   logic and macros, memory link
Directory (u_dir)    101.5 to 227.2 206.3 to 294.3 directory partition, R0
Staging macros       285.8 to 319.0 203.3 to 297.2 two fakeram7_64x256, stacked,
                                                   pins west
Bank 2 (u_bank2)     5.0 to 321.0   99.6 to 189.3  stage 2, MX
Bank 3 (u_bank3)     5.0 to 321.0   5.0 to 94.7    stage 3, MX
East strip           323.0 to 333.8 5.0 to 495.6   response registers, fenced at
                                                   each bank's height
==================== ============== ============== ===============================

The banks' y positions are moved by up to 24 nm so that their M4 pins lie on
the top's M4 tracks in either orientation, and their south-edge pins on M5
tracks. The directory stands centred under the span of the banks' directory
pins, and the staging macros inside the bank row's east edge.

Four kinds of port register are fenced beside their pins: the response
registers into the east strip at each bank's height, the fill link's port
register into a 16 um wide fence at the west edge over the band's height, each
lookup port's open flag and gates into the strip between the west edge and its
bank, and the reset synchronizers at the reset pins. The register block's
flip-flops and AXI input gates are fenced in 26 x 16 um beside the
directory's west edge at the band's middle, so that the clk_reg tree stays
compact. Port buffers join the fence of the gate they meet, or the fence
beside their pin, and a buffer that the routed ECO adds joins the fence of
the cell that drives it. The rest of the
top's logic is placed freely in the band and the channels.

Partitions route on M1 to M6 and have their supply pins on M6. The top routes
signals on M1 to M7, with M7 over the partitions, and uses M8 and M9 for
power. The top's placement estimates its signal wires with M5's resistance and
capacitance, because its long nets run on M5 to M7.

8 Pins
======

The top's 2,299 pins are placed by edge as listed below. West and east pins
use the horizontal layers M4 and M6, and north and south pins the vertical
layers M5 and M7. At every second track of M4 and M6 an edge holds 18 pins per
um.

====== ================================== ====== ==================================
Edge   Group                              Pins   Place
====== ================================== ====== ==================================
West   lookups 0 to 3 (lkS\_)             544    each group at its bank's height
West   fill link (fill\_)                 541    beside the middle band (y = 186.0
                                                 to 308.0 um)
East   memory link (mem\_)                546    beside the middle band, as the
                                                 fill link
East   responses 0 to 3 (rspS\_)          540    each group at its bank's height
North  AXI4-Lite (s_axi\_), csr_phase     99     west of the directory's column
                                                 (x = 10 to 98.3 um), over banks 0
                                                 and 1 to the band on M7
South  clk, rst_n, s_axi_aresetn,         29     clk at the middle
       test_mode, scan_en, scan_in,              (x = 164.7 um), the rest within
       scan_out                                  20 um of it
====== ================================== ====== ==================================

Each bank has its lookup pins on its west edge, 5 um from the die's west
pins, its response pins on its east edge, and its other pins and its clock
pin on its south edge facing the middle band. On the south edge the
configuration, request, update and directory-channel pins lie over the
directory, and the fill data and write-back pins east of them over the
staging logic, with the clock pin between the two groups. The directory
has the bank slices of stages 0 and 1, its configuration and the owner's
update pins on its north edge, and those of stages 2 and 3, its clock pin
(at the middle), resets, scan and the staging ports on its south edge. The
two stages of one edge alternate bit by bit, since both banks' pins lie over
the same span.

9 Clocking
==========

9.1 Clocks and modes
--------------------

The clocks are listed below. No clock is asynchronous to another.

========== ========== ====================================================
Clock      Period     Source
========== ========== ====================================================
clk        943 ps     port clk, middle of the south edge
clk_reg    1,886 ps   clk divided by two in the top, synchronous to clk,
                      clocking only the AXI4-Lite registers
shift clk  10 ns      port clk in scan shift (100 MHz)
========== ========== ====================================================

The modes are functional and scan shift. In shift mode test_mode and scan_en
are 1, and the clock mux replaces clk_reg with clk, so every flip-flop shifts
on clk. Register outputs are retimed into clk before they reach a partition,
so every partition port is a clk port. The output csr_phase, a clk register,
is high in the clk cycle that ends with a rising edge of clk_reg, so the AXI
master can align to the divided clock.

9.2 Clock latency budget
------------------------

The clock enters at the middle of the south edge (x = 164.7 um). A root
buffer (BUFx16f) at the pin drives one M7 trunk north over banks 3 and 2 to a
hub buffer of the same cell in the band's south logic row, 6 um under the
directory's middle, about 195 um from the pin. The tree is built from the
hub, and it balances each partition's clock pin against the top's own
flip-flops by the internal latency that the partition's timing view gives.
The clock divider and the clock mux stand in a fence beside the hub and take
clk from the trunk's end, so that the register tree (clk_reg, and clk in
scan shift) starts where the clk tree does. The staging SRAMs hang on leaves
of the clk tree, and SRAM clock pins inside the partitions on leaves of
their level's tree. No delay is added at any clock root.

The budget at SS is listed below against the insertion delay of each
level and sink class in the flat run, the top timed at SS with every
partition's routed netlist and extracted parasitics and without derates
(make flat-clock-classes in the make signoff run named in the README; a
partition's internal figure counts from the first cell on its clock pin's
net). The trunk's figure is that of the route stages at commit d069d29,
whose trunk is unchanged. Each segment is bounded from above, and the
classes are held together by the window of every clk sink.

============================= ============================== ============== ==================
Segment                       Sinks                          Budget at SS   Flat run
============================= ============================== ============== ==================
Trunk, clk port to the hub    hub buffer input               at most 110 ps about 100 ps
Top, clk port to partition    csc_bank clock pins            at most 370 ps 200.9 to 222.9 ps
clock pins                    csc_dir clock pin                             296.2 ps
csc_bank, clock pin to sinks  flip-flops                     at most 240 ps 190.3 to 228.7 ps
                              fakeram_256x128                               177.8 to 234.5 ps
                              fakeram_256x64                                213.0 to 224.6 ps
csc_dir, clock pin to sinks   flip-flops                     at most 190 ps 154.6 to 166.3 ps
                              fakeram_256x128                               163.9 to 167.3 ps
csc_top, clk port to sinks    flip-flops                     at most 560 ps 402.1 to 489.4 ps
                              fakeram7_64x256                               491.5 to 492.5 ps
Every clk sink, flat          all clk sinks of every level   at most 580    378.7 to 492.5 ps
                                                             ps, window at
                                                             most 100 ps
clk_reg: divider on the       clk_reg flip-flops             at most 600 ps 402.1 to 405.6 ps
trunk's end, mux and tree
============================= ============================== ============== ==================

Every clk sink lies at most 492.5 ps after the port against the
specification's limit of 595 ps, and every clk_reg sink at most 405.6 ps
against 714 ps. The window of all 51,454 clk sinks is 113.8 ps, which misses
the specification's skew limit of 100 ps (make flat-timing, same layouts).
The earliest sink is bank 1's data macro 1 (378.7 ps), and the latest are
the staging SRAMs (492.5 ps) and the top's own flip-flops (up to 489.4 ps).
The top's tree reaches its east side late: the staging SRAMs' buffer takes
its input at 436.7 ps, after nine buffers and wires of up to 41 ps between
levels. This miss is listed in the README's table of targets. The register
block's fence
(section 7.2) keeps the clk_reg sinks within 5 ps of each other. The bounds are upper bounds only,
because a lower latency narrows the spread that the 5% derates give at hold,
and the partitions' internal latency is not padded to a common value. The SRAM
figures rest on the macros' typical timing view, their only one, and are
estimates.

10 Timing budgets
=================

10.1 Partition budgets
----------------------

Every partition input is registered on the partition's side with at most one
gate between the pin and the flip-flop, and every output is driven by a
flip-flop through at most one gate. The period is therefore split with 80% for
the outside and 20% for the inside, counted from the mean clock arrival at the
partition's registers. The budgets are listed below.

================================= =========== ==============================
Item                              Functional  Shift
================================= =========== ==============================
Period                            943 ps      10,000 ps
Input and output delay, maximum   754 ps      8,000 ps
(outside share, 80%)
Inside share                      189 ps      2,000 ps
Setup uncertainty in the inside   28 ps       28 ps
share
Left for clock-to-output and one  161 ps      1,972 ps
gate, or one gate and setup
Input and output delay, minimum   0 ps        0 ps
================================= =========== ==============================

The directory's request and update inputs (dreq\_ and dupd\_) are the
exception. Each of them fans out to the 16 slots of the update queue or to a
request queue's registers, which the inside share of 161 ps could not reach in
the stacked floorplan (setup -48.5 ps at routing). They keep 660 ps (70%)
outside and 283 ps inside. The top's longest wire to these pins runs from
bank 0 over bank 1, about 110 um. The bank's request and update outputs (dreq\_ and dupd\_) keep
660 ps outside as well, so this link splits its period evenly between its
two ends: 943 - 28 - 283 - 283 = 349 ps are left for the top's wire, against
about 60 ps for 110 um on M7. The bank's constraints load these outputs and
its channel ready (dch_ready), which takes the same route to the directory,
with 25 fF, the top's wire over the next bank (about 20 fF) and the
directory's pin, so that the bank drives them from buffers that hold the
slew limit at the directory. With the common 4 fF the top read up to 455 ps
of slew at the directory's request and update pins from banks 0 and 3,
against 317 ps, and 317.0 ps at dch_ready[3] against the pin's 313.8 ps.

The bank's lk_ready output keeps 660 ps outside in the same way. Its
register stands east of the bank's data macros, 90 um from the pin on the
west edge, and the top's lookup gate that it meets lies 5 um from that pin,
so the top needs about 100 ps of the 535 ps that its own port budget leaves
between the bank's pin and the top's lkS_ready pin.

The top gets the wire. A path from one partition's output register to another
partition's input register has 943 - 28 - 161 - 161 = 593 ps, of which up to
40 ps go to the difference between the two partitions' clock arrivals under
the latency budget. This leaves 553 ps for the top's wire and repeaters (493 ps
if the difference reached the 100 ps skew limit).

On the hold side the minimum delays of 0 ps make each partition hold its own
inside with the outside counted from its mean arrival. Across the top, a path
holds when the launching flip-flop's clock-to-output plus the top's wire is at
least the capture side's later clock arrival plus the 8 ps hold uncertainty
and the flip-flop's hold time (about -5 ps for SDFHx1 at FF). SDFHx1's
clock-to-output at FF is about 29 ps. Within the 40 ps window the top's wire
therefore needs at most 40 + 8 - 5 - 29 = 14 ps of delay of its own, and at
the 100 ps skew limit 74 ps.
The top adds hold buffers on its wires where the flat run shows a shortfall,
within the specification's 10% of cell area.

10.2 Top port budgets
---------------------

The top's port budgets come from the specification's limits and count from the
mean clock arrival at the registers, because the chip balances its clock to
that arrival. Every port is driven by BUFx2_ASAP7_75t_L and loaded with 4 fF.
The share left inside the top is listed below, after the 28 ps setup
uncertainty.

================ ========== ============ ============== ===========================
Ports            Clock      Outside      Inside         Inside path
================ ========== ============ ============== ===========================
lkS\_ inputs     clk        380 ps       374 ps         wire to the bank's L0
                                                        register (bank keeps 161)
lkS_ready        clk        380 ps       374 ps         bank register (161), the
                                                        top's reset gate and wire
rspS\_           clk        425 ps       490 ps         top response register to
                                                        pin
csr_phase        clk        425 ps       490 ps         register to pin
fill\_           clk        520 ps       395 ps         both ways
mem\_            clk        520 ps       395 ps         both ways
s_axi\_          clk_reg    940 ps       918 ps         both ways
scan\_           shift clk  4,000 ps     5,972 ps       both ways
================ ========== ============ ============== ===========================

10.3 Routed slack against the partition budgets
-----------------------------------------------

The worst slack of the paths from each input group and to each output group
of the routed partitions is listed below, as each partition's own
constraints time them with the router's extracted parasitics, one corner a
session (make port-slack-csc_bank and make port-slack-csc_dir in the make
signoff run named in the README; function mode; slacks in ps). Outside is
the group's maximum input or output delay. A group's inside path is met
where its slack is positive; the outside share is the top's, and the top's
own timing and the flat run judge it (section 10.1). The ready inputs and
outputs of the request and update links share their group's budget.

Two output groups read negative here: the bank's dch_ready (-4.7 ps), whose
register's clock arrives 31 ps after the mean that the budget counts from,
and the directory's dch outputs (-5.9 ps). Sign-off's slack check, with its
own extraction and reference register, passes both partitions on the same
layouts (setup +3.5 ps at the bank and +8.4 ps at the directory), and the
top and the flat run meet every path through these pins, so the inside
share is missed only by this report's reading.

The stage bank:

============ === ===== ======= ======== ======== ======= =======
Ports        Dir Count Outside Setup SS Setup FF Hold SS Hold FF
============ === ===== ======= ======== ======== ======= =======
lk\_valid    in  1     754 ps  7.2      77.8     44.7    19.5
lk\_conn\_id in  20    754 ps  2.2      70.5     28.6    12.4
lk\_opcode   in  2     754 ps  24.1     81.8     15.2    7.9
lk\_wdata    in  112   754 ps  2.7      66.3     16.6    5.7
lk\_ready    out 1     660 ps  45.1     139.5    113.5   65.1
rsp\_        out 135   754 ps  3.6      79.5     56.2    24.0
dreq\_       in  1     660 ps  70.4     151.3    56.6    33.8
dreq\_       out 97    660 ps  4.5      108.0    120.4   71.0
dupd\_       in  1     660 ps  74.9     165.1    68.4    22.3
dupd\_       out 77    660 ps  37.5     140.3    106.8   51.9
dch\_        in  137   754 ps  2.0      76.8     22.0    5.9
dch\_        out 1     754 ps  -4.7     79.4     82.3    52.1
wb\_         in  1     754 ps  5.5      78.4     39.7    12.1
wb\_         out 133   754 ps  0.1      75.0     59.4    25.8
cfg\_        in  45    754 ps  4.9      72.8     16.3    6.8
cfg\_        out 6     754 ps  12.4     81.8     67.6    29.4
============ === ===== ======= ======== ======== ======= =======

The directory:

======= === ===== ======= ======== ======== ======= =======
Ports   Dir Count Outside Setup SS Setup FF Hold SS Hold FF
======= === ===== ======= ======== ======== ======= =======
dreq\_  in  388   660 ps  25.6     136.6    29.2    6.9
dreq\_  out 4     660 ps  46.9     147.6    104.7   55.3
dupd\_  in  77    660 ps  5.0      118.2    21.4    12.7
dupd\_  out 1     660 ps  80.6     165.9    105.1   50.0
dch\_   in  4     754 ps  10.8     83.3     38.9    11.9
dch\_   out 328   754 ps  -5.9     63.8     65.3    36.0
stg\_   in  16    754 ps  19.1     87.0     32.5    11.6
stg\_   out 5     754 ps  21.4     87.4     66.9    33.7
mreq\_  out 25    754 ps  21.0     87.3     67.2    33.5
fbeat\_ in  5     754 ps  11.5     86.3     33.9    10.8
cfg\_   in  27    754 ps  7.9      78.2     21.4    4.5
cfg\_   out 2     754 ps  8.1      77.1     82.3    44.6
======= === ===== ======= ======== ======== ======= =======

In shift mode every group's setup slack is at least 1,721 ps against the
shift budget of 8,000 ps outside, and hold equals function mode's, since
both modes count hold from 0 ps outside. Apart from the two outputs above,
the tightest groups are the bank's write-back outputs (wb\_, +0.1 ps at SS),
lookup inputs (lk\_conn\_id, +2.2 ps; lk\_wdata, +2.7 ps) and dch inputs
(+2.0 ps), and the directory's update inputs (dupd\_, +5.0 ps at SS), which
the flow's setup repair leaves near its margin of 0 ps; at FF the
directory's configuration inputs (+4.5 ps) and the bank's lookup data and
dch inputs (+5.7 ps and +5.9 ps) keep the least hold, short of the 6 ps and
15 ps that the directory's and the bank's hold repair aim at.

11 Power
========

There is one supply pair, VDD and VSS. Partitions have M1 and M2 rails, M5
straps every 2.7 um and M6 straps every 5.4 um, grids over their macros and
supply pins on M6. The top adds M7
straps and an M8 and M9 mesh fed from a bump array, which sign-off takes as the
power sources.

The macros are counted at 8 mW for each fakeram_256x128 and fakeram7_64x256 and
5 mW for each fakeram_256x64 (estimates), 180 mW in all. The plan gave the
logic about 140 mW for its 109,000 cells (about 1.3 uW per cell at the
workload). Scaled by the synthesized count of 185,958 cells, the logic draws
about 240 mW and the total is about 420 mW, which is 2.2 W/mm2 over the
recomputed die, of which the SRAMs give 0.95 W/mm2. The bank column is denser.
Each bank holds 37 mW of SRAM and about 48 mW of logic (36,508 cells) in
23,300 um2, which is about 3.6 W/mm2. All of these figures are estimates.

The IR-drop limit is 3% per rail for the whole hierarchy. Drops of the levels
add, and the top carries the whole current from the bumps, so the limit is
shared as 0.5% inside each partition and 2.5% at the top. At the typical corner
(0.7 V), which the drop check uses, this is 3.5 mV in a partition and 17.5 mV at
the top.

The bump pitch is derived from the top's share. A quarter of it (4.4 mV) is
given to the M8 and M9 mesh, and the rest to the via stacks from M9 down to
the partitions' M6 pins and to the top's own rails, because a single cut of V6
to V8 is 6 to 8 ohms in the kit's extraction rules. The top's supply script
gives each rail one 1.6 um strap in every 21.6 um of M8 and of M9 (7.4%),
which makes the mesh about 4.7 ohms per square (M8 and M9 are 0.34 and
0.36 ohms per square). A strap fed at two bumps p apart and carrying the whole
current density J drops by J p² R / 8 at the middle. With J = 5.2 uA/um2
(3.6 W/mm2 at 0.7 V, the bank column) the pitch is

    p = sqrt(8 x 4.4 mV / (5.2 uA/um2 x 4.7 ohms)) = 38 um,

so the bumps of each rail are placed at about 38 um. The VSS lattice is
shifted by half a pitch in both directions, and both lattices run on to half a
pitch beyond each edge of the die, so that each rail has a column or row of
bumps within about half a pitch of every edge: 121 VDD and 140 VSS points on
the outline of section 7. Each bump point stands on a crossing of an M9 and an
M8 strap of its rail (``make bumps``), because a point between crossings
sends its current along up to 10.8 um of one M9 strap before it reaches a via
array. Sign-off's drop check judges each
partition, and the project's check (``make top-ir``) the top, with each
partition's cells and SRAMs loaded where they stand, under the router's and
OpenROAD's solvers (run record "Static drop of the top with the partitions
loaded").

12 Scan
=======

Each partition has two scan chains and the top has two, 12 in all, each inside
one level. The chains' ports at the top are listed in the partition interface
document, section 8. The scan flip-flops are SDFH cells, whose QN output
inverts the chain. Chains are stitched by location after the first global
placement, and the two chains of a level differ in length by at most one
flip-flop. No chain ends on a synchronizer's first stage, and scan_en has its
own buffer tree.
Both reset pins are held high during shift.

13 Sizing parameter
===================

MISS_ENTRIES, the number of miss entries per bank, moves the size more than any
other parameter. It was planned at 8 and is accepted from 4 to 12. It sets how
many misses each stage keeps in flight, the fill tracker size (4 x
MISS_ENTRIES) and the number of staging entries kept for fills, the rest
serving write-backs. It is a package constant, because a hardened block is
instantiated without parameter overrides.

It is 4 in the RTL, the value of the range that comes nearest the first
estimates. At 8 the bank synthesized to 48,835 cells (commit 574fc18), more
than twice its estimate, and at 4 to 44,901 (section 1). At 4 each stage keeps
four misses in flight, the tracker has 16 entries, staging entries 0 to 15
serve fills and 16 to 63 write-backs, and the partition ports that carry a
tracker index are 4 bits wide (stg_busy 16). A stage that hits takes one
lookup per cycle while its miss table has a free entry, because a lookup that
finds the table full at L2 is held and enters again (section 4).

14 Verification
===============

14.1 Models
-----------

The coherence protocol is model-checked in Murphi before the bank and
directory coherence RTL is written, in two models at the smallest size at which
requests collide: one of the messages between the banks, the directory, the
staging buffer and an in-order memory, and one of the bank pipeline cycle by
cycle with its tables and only the stalls and bypasses stated here. They check
ownership, data, order and deadlock. make model runs them. What they leave out,
what they found and what their writer had to decide are recorded in the
protocol document and in the bank micro-architecture document. A Python
reference model follows this specification and the interface specification,
and the testbench compares the design with it.

Both models were last run on commit 24cbfe5 with Rumur 2025.02.02, four
threads and cc -O2 -mcx16 (make model). Their results are listed below.

=============== ================ ============== ========= =========================
Model           Last changed     States         Time      Result
=============== ================ ============== ========= =========================
protocol.m      commit 667a74c   2,262,679      89 s      no error
pipeline.m      commit 24cbfe5   3,820,237      49 s      no error
=============== ================ ============== ========= =========================

The pipeline model holds the update hold of section 2.3, scaled to its one
pending update. It was written before the bank's other later rules (one update
read per cycle, no lookup slot while a chain replays, a replayed evict handing
the rest of its chain to a retry, an owner's chained word kept across replayed
and retried evicts, the miss table's room and the held lookups), so those
rules rest on the testbench alone.

14.2 Testbench runs
-------------------

The self-checking top-level testbench plays the DMA engine and the AXI master
and runs each case as a plusarg run. The runs are listed below.

================== ==========================================================
Run                Cases
================== ==========================================================
workload           all four stages at one lookup per cycle, owner writes at
                   the line-rate share, a same-way mix, power activity, the
                   mix again with the owner at stage 3 and at stage 2, and
                   the hit rate of a reader hitting held lines while 0 to 3
                   of its misses wait for held beats
write_read         back-to-back requests to one connection, write then read at
                   1 to 4 cycles on every stage, 192 writes of one data macro
                   by a bank that is neither owner nor reader in at most 200
                   cycles, the reader buffer sweep of core_reset on way 3 and
                   sets 4k + 3, owner updates to two lines in turn (A, B, A,
                   B) at a busy reader macro
miss_chain         misses, chaining, hit under miss, more misses than miss
                   entries, owner writes every cycle while other stages miss,
                   the victim order of a full set (seven lines missed one at a
                   time leave the first three out), writes to a reserved
                   victim's line around its fill with the miss at entry 0 and
                   at the last entry, an evict inside a chain whose follower
                   is retried from entries 2 and 3, owner updates while
                   reader 2 replays a chain with another connection's FILL
                   queued behind it (+update_behind_chain alone), and owner
                   writes of a line whose FILL waits in reader 2's inbound
                   queue behind a replay, at offsets -4 to 30 cycles from its
                   beat (+update_behind_fill alone), owner updates of a line
                   whose FILL waits behind reader 2's replay of
                   MISS_ENTRIES - 1 chained requests, with eight held lines
                   written behind it (+update_behind_own_fill alone), and
                   owner updates while two or three FILLs wait behind that
                   replay (+messages_behind_replay alone)
conflict           conflict misses in one set, writes and reads of victims
evict_inclusion    evict opcodes of dirty, clean, absent and pending lines, the
                   owner dropping a line while a reader misses on it, directory
                   evictions, CONN_INVAL alone and against traffic, and
                   against misses that wait for a directory way or, after a
                   core reset, for a tracker entry
shared_race        owner write against reader write at offsets -10 to 10,
                   update against pending fill, an owner write miss while the
                   readers hold the line, a bank rejoining a fill older than
                   its own write-back, updates against reads in flight and
                   reader writes, sustained owner bursts while other stages
                   miss, an owner write chained behind two evicts
ecc                ECC_INJECT, corrected and detected, on a hit, a fill and a
                   victim, at an owner update's read-modify-write in every
                   bank as a reader, a miscorrected data bit of each word
                   stored as 1 and then as 0, and every bank reading twelve
                   lines on consecutive cycles with two inverted check bits
                   in each word and then with one
backpressure       fill_ready and mem_ready held low while misses and dirty
                   evictions continue, a fault beat of the other epoch ahead
                   of a held beat
core_reset         rst_n alone in mid-traffic with fills outstanding, twice in
                   a row, stale beats after it, SHARE changed before it, an
                   armed ECC injection cancelled, an access in the first cycle
                   after it, a reset while CTRL.ENABLE is 0, every fill
                   tracker entry in flight at once, a rejoin at every entry
                   and cases at chosen entries, directory victims in every way, CONN_INVAL
                   against fills, reader joins around REFRESH, owner updates
                   racing a reader's writes while its data macro is busy,
                   readers 0 and 1 writing more distinct lines of one data
                   macro than their write buffers hold, and three owner
                   writes in a row to each line of a busy reader macro
core_reset         with +bank_update_pressure: only the buffer pressure case,
                   in which reader bank 0 only reads lines of one data macro
                   while owner 3 writes them, against the 11-cycle update
                   limit
reg_reset          s_axi_aresetn alone in mid-traffic after SHARE was changed,
                   an AXI access in the first cycle after it, a SHARE write
                   racing the reset's assertion at eight offsets, a core reset
                   that reloads the core's copies
regmap             every register, reset values and access rules
================== ==========================================================

The workload run prints three figures, which the top's limits hold. The
measured values are those of sign-off's bench check at the bank and the
directory and at the top in the make signoff of commit ad8e262 (RTL of
commit 086cc96, testbench of commit 0951539, MISS_ENTRIES = 4).

==================== ======= ======== ============================================
Figure               Limit   Measured Definition
==================== ======= ======== ============================================
lookups_per_cycle    >= 1.0  1.000    hit lookups accepted per cycle, the lowest
                                      of the four stages, over a 2,000-cycle
                                      window in which every lookup hits and
                                      every held line is already dirty
hit_latency_max      <= 9    6        cycles from a hit's transfer at the west
                                      pins to its response at the east pins
update_latency_max   <= 11   8        cycles from the owner's write transfer at
                                      its west pin to the edge at which the
                                      update is held in the dch input register
                                      of every reader bank that holds the
                                      connection
==================== ======= ======== ============================================

The update figure is taken at the reader bank's input register, because a
lookup already in L3 to L5 is patched by an arriving update and would hide a
late one. The testbench finds that edge from the pins. A hit of a holding
reader accepted at edge j that still returns an older word was in L5 at edge
j + 5 without the update, so the update reached the input register after that
edge. The workload's probes make both readers look the connection up in every
cycle around the owner's write, so the figure is exact there.

Every run also holds the update figure to its limit as it goes. A hit of a
holding reader that shows the update reaching the reader bank later than 11
cycles after the owner's write fails the run, whichever run it is. The
core_reset run with +bank_update_pressure applies this while reader bank 0
reads lines of one data macro and owner 3 writes them.

The four update cases at the end of miss_chain check the inbound queue of
section 2.2. In the first, the updates for reader 2 leave ahead of a FILL
that waits for a chain replay, and reader 3 sees the last update within 8
cycles of the owner's write. In the second, an unflagged update that reaches
the queue while its own FILL still waits (offsets 22 to 24) must reach the
line after the fill. In the third (+update_behind_own_fill), reader 2 holds
MISS_ENTRIES - 1 requests to one connection and a miss of a line that
readers 1 and 3 hold, both beats arrive on consecutive edges, and the owner
writes that line 20 to 22 + MISS_ENTRIES cycles after the first beat and
eight lines held by readers 2 and 3 on the next eight edges, while reader 3
reads the eight lines every cycle. The fourth (+messages_behind_replay) has
two or three FILLs wait behind reader 2's replay while the owner writes the
eight lines. make bench-miss-table runs miss_chain at 12 miss entries, where
the replays are longest.

The inbound queue of commit 997984a, which held an update behind its own
FILL and lowered dch_ready for three queued messages, fails the third case at
4 miss entries (14 cycles) and at 12 (22 cycles), and the fourth at 12 (14
cycles). A copy of the RTL without the keep mark fails the second case at 4
and 12 entries. Two rules of the queue have no failing case: a copy in which
messages ignore older updates, and a copy that keeps a held-copy update
behind an INVAL of its connection instead of dropping it, pass miss_chain at
4 and 12 entries.

The runs take every count that follows from MISS_ENTRIES from the package
(MISS_ENTRIES and TRACKER_ENTRIES), so that they test the same cases at any
value in its accepted range. core_reset holds every fill tracker entry in
flight at once, runs a rejoin behind a write-back at every entry with a lone
miss after it that must make one fill request, and places its other chosen
cases at entries TRACKER_ENTRIES / 4 + 2, + 3 and + 4 and
3 x TRACKER_ENTRIES / 4 - 2 (10, 11, 12 and 22 of 32; 6, 7, 8 and 10 of 16).
The DMA engine refuses a fill request that names a staging entry at or above
TRACKER_ENTRIES.

All twelve listed runs pass with MISS_ENTRIES at 4 in sign-off's bench check
of every level in those runs, and in its netlist simulation of each
level's synthesized and final netlists from three random starts and all
ones. The workload also measures the hit rate of a reader whose misses wait
for held beats: 1.000 lookups per cycle with 0, 1, 2 and 3 misses
outstanding.

14.3 Sign-off and the project's checks
--------------------------------------

Sign-off runs at csc_bank, csc_dir and csc_top. It covers the testbench on RTL
and netlists, coverage and mutants, equivalence, clock-domain crossings, setup
and hold in both modes at the slow and fast corners with extracted parasitics
and 5% OCV (10% on the typical-only macros), port budgets and skew at the port
registers, slew, capacitance and fanout, placement, routing, the power grid,
static IR drop, DRC and LVS. The project's own scripts cover the rest: a scan
shift simulation through every chain, a four-state simulation in which no
control output is unknown after reset, a flat timing run across both levels
with each partition's parasitics (setup and hold at SS and FF, insertion delay
at every flip-flop and SRAM clock pin, skew across the core domain), the
hold-buffer area, the SLVT share (at most 32% of cells), utilization, channel
widths and the outline ratio, and a CI check of the placed design against the
floorplan and scan targets. Which of these have run, and with what result, is
recorded in the design review table and in the run records.

14.4 RTL freeze
---------------

The RTL is frozen at commit 086cc96, the last change to ``rtl/`` before the
layout. Every level of the stacked floorplan is laid out from this RTL. Any
later change to ``rtl/`` needs a reason from a report, a review finding or a
failing test, named in its commit message. The outline that the floorplan
scripts derive from the measured partition areas is given in section 7.
