=========================================
Hillock-CSC stage bank micro-architecture
=========================================

1 Design
========

A stage bank (``csc_bank``) caches the 112-bit context that one pipeline stage
owns for up to 1,024 connections, 4-way set-associative over 256 sets. Tags
sit in one 256x64 macro, and way w of the data sits in 256x128 macro w. Every
request passes a six-stage pipeline that reads the tag macro first and then
only the selected data macro. A write buffer is the only writer of the data
macros, a miss table chains the requests to a connection behind its one
outstanding fill, and a pending-update table holds shared-word updates of
reader banks until they reach the buffer. The ports and message meanings are
those of the partition interface document (Hillock-CSC partition interfaces,
section 3), and the rules between the banks and the directory are those of
the protocol document (Hillock-CSC coherence protocol).

The RTL is ``rtl/csc_bank.sv`` with three submodules and one package. Their
contents are listed below.

==================== ==========================================================
Module               Contents
==================== ==========================================================
csc_bank             port registers, pipeline L0 to L5, tag and data macro
                     ports, write buffer, pending updates, miss table, held
                     lookups, replay, ECC correction and injection, CONN_INVAL
                     wait
csc_bank_dirty       256 x 4 dirty flags in flip-flops, read for L1
csc_bank_dchq        input register and 8-entry queue of directory messages
csc_bank_outq        8-entry queue of directory requests with their
                     write-backs, head entry on the ports
csc_secded_pkg       encode, syndrome and correction of one 56-bit word
==================== ==========================================================

2 Pipeline
==========

2.1 Stages
----------

Each stage's work is done in the cycle that ends with its edge and is held in
that edge's register. Edges count from the edge at which the request is
transferred at the lookup port. The stages are listed below.

===== ====== =================================================================
Edge  Stage  Work
===== ====== =================================================================
0     L0     Input register, loaded from the lookup pins or from the internal
             register (replay, held lookup, fill, invalidation, REFRESH or a
             miss retry)
1     L1     Tag macro read, dirty flags of the set
2     L2     Tag compare with the tag word of the operation ahead, way
             select, miss table compare and allocation, victim choice,
             compare with L3 to L5, owner update
3     L3     Buffer entry of the set and way, else data macro read;
             pending-update word; a drop cancels its pending update
4     L4     SEC-DED syndromes of both words
5     L5     Correction, forwarded result, update word, write merge; response
             register, buffer entry, directory request
===== ====== =================================================================

A hit is transferred at edge 0 and held in the bank's response register at
edge 5, and the top's register at the east pins takes it at edge 6. The
lookup port takes one request per cycle while requests hit and the miss table
has a free entry.

2.2 The L0 slot
---------------

The lookup port's ready (lk_ready) is a register, so the owner of each L0
slot is decided one cycle ahead. When an internal operation is due, it is
loaded into the internal register in the cycle in which lk_ready would have
been raised, and L0 then takes either the pins or that register through one
multiplexer. Internal operations are chosen in this order: the next replay of
the chain being replayed, a retry of a miss that found every way reserved,
the oldest held lookup (section 5.4), then the oldest message of the inbound
queue (FILL, INVAL or REFRESH, section 4.1). An update (UPD) never takes a
slot.

A slot is given only while the write buffer and the request queue can take
what every operation in flight may still need, and a lookup slot only while
the miss table has an entry to spare. The free counts are judged a cycle
early, which keeps them off the slot decision's path. The buffer and queue
counts carry one operation more of margin for it. The miss table's count for
a lookup slot does not cover the lookups in flight, which are held at L2 when
they find no entry (section 5.4). The conditions are listed below. No lookup
slot is given while a chain is being replayed (section 5.3).

============================== ================================================
Resource                       A slot is given while
============================== ================================================
Write buffer                   free entries are at least three more than the
                               writes and fills from the promised slot to L4
                               and the update read in flight
Request queue                  free entries are at least two more than the
                               operations from the promised slot to L1 and
                               those in L2 to L4 that will send a request
Miss table (lookup slots)      an entry is free beyond the one that the
                               operation at L2 allocates, if it does, and no
                               lookup is held
Miss table (held lookup slots) free entries are at least one more than the
                               lookups in the promised slot and L0, the
                               slot being promised if it is a lookup, and
                               the operation at L2 if it allocates
Update hold (lookup, held      fewer than two pending updates would still
lookup and replay slots)       wait for their read after this cycle
                               (section 4.2)
Owner hold                     dupd_ready was high at the last edge (owner
                               bank only)
Enable                         cfg_enable is high (lookup slots only)
============================== ================================================

2.3 Tag word
------------

A fill, an invalidation and an evict opcode read the tag word at L1 and write
it back changed from the L2 register, so the tag macro takes the write at
edge t+3 for an operation in L0 at edge t. The slot at edge t+2, whose read
would fall on the same edge, is left empty. This is the second L0 slot that a
fill or an invalidation costs. The operation one behind (L0 at edge t+1) read
the tag word before the write, so every operation takes the tag word of the
operation one stage ahead when both are in the same set. That word already
holds every earlier change of the set.

2.4 Hit and reservation
-----------------------

A way hits when its valid bit is set, its parity holds and its tag matches,
and no miss entry reserves it (section 5.1). A hit on a reserved way does not
count, so a victim's connection misses from the cycle its miss entry is
allocated.

3 Write buffer and forwarding
=============================

3.1 Write buffer
----------------

The buffer holds 16 whole entries (set, way and 112 bits of context). It is the
only writer of the data macros. Entries of the same set and way merge, so the
buffer holds at most one entry for each set and way, and that entry is always
the newest value of the line. Operations enter it at L5 (writes and fills) and
from the update read of section 4.2.

Each data macro has a drain of its own, so the four macros can each take one
entry in the same cycle. A drain takes three steps. The lowest-numbered entry
of its way not already on its way is chosen and read from the buffer, through
a one-hot select, into a first register with its number and set. In the next
step its check bits are encoded into a second register, and the second is
written to the macro in a cycle in which L3 has no candidate read of that
macro (a lookup that will read the macro or the buffer) and no update read of
the same set and way is under way. Otherwise the second register is held.
Either register is dropped when a writer changes its entry in the cycle it is
loaded or while it waits, and the entry is chosen again.

The entry leaves the buffer in the cycle of its write. If a writer changes
the entry in that same cycle, the write still goes ahead with the older data
and the entry stays in the buffer, to be chosen again. Every reader takes a
buffered entry ahead of the macro, so the older data is never read, and the
change stays off the macro's write enable.

3.2 Forwarding
--------------

At L2 a lookup compares its set and way with the operations in L3, L4 and L5
that carry the line's data (hits, fills, and drops that read the line). The
data of those operations is not yet known at L2, so the lookup only records
the match (source "snoop"). In every later cycle it takes the result of any
operation of its set and way that finished L5 in the cycle before, from the
L5 register, and the youngest such operation is the last one taken. A lookup
that matched none of them decides at L3: it takes the buffer entry of its set
and way if there is one, and reads the macro otherwise. An entry that enters
the buffer between L2 and L3 always comes from an operation that the L2
compare already matched.

A write in a bank that keeps no shared copy (the owner and stage 0 by default)
writes all 112 bits and needs no data. A write in a reader bank keeps word 1
and takes the stored entry like a read, and L5 merges the new word 0.

3.3 Pending-update word at L3
-----------------------------

A lookup that carries a line's data takes, at L3, the word of a pending update
of its set and way, and that word replaces word 1 at L5 over the forwarded or
read data (section 4). A pending update that completes between the lookup's
L2 and L3 is found in the buffer entry that completed it, and one that arrives
in that cycle reaches the lookup through the patch of section 4.1.

4 Shared-word updates in a reader bank
======================================

4.1 Arrival
-----------

The inbound queue keeps three lists in arrival order: FILL, INVAL and
REFRESH messages (MISS_ENTRIES + 7 entries of type and connection), the data
of the queued FILLs (MISS_ENTRIES entries, one for each head miss entry) and
updates (8 entries). Messages are taken one at a time between chain replays
(section 5.3), and a message never leaves ahead of an older update. Updates
are taken beside the pipeline, one per cycle, and never wait for a message.
An update of a connection whose FILL is still queued is marked keep and waits
in the head miss entry like a flagged word, since the FILL's data is older. A
held-copy update of a connection whose INVAL is still queued, with no FILL of
it queued, is dropped at the queue's input, because the INVAL removes the
line before the update could patch it. dch_ready is high while each of the
message and update lists has six free entries. A reader never queues more
than MISS_ENTRIES FILLs and one INVAL, so only the update list can lower its
dch_ready.

With its list empty the input register itself is the head, so an update
held in the input register at edge k+8 (Hillock-CSC partition interfaces,
section 6) is applied at edge k+9. An update that arrives while another
update is queued enters the list and is taken a cycle later at the earliest.
A message is taken from the input register only while both lists are empty.
The flag in
dch_data bit 0 (Hillock-CSC coherence protocol, decision D4) decides what an
update means. The cases are listed below.

============================================ ===================================
Update                                       Action
============================================ ===================================
Flagged, the connection waits for its fill   word kept in the head miss entry
Either kind, the connection's FILL is queued word kept in the head miss entry,
(keep), or has left the queue but not        which the fill takes at L2
reached L2
Held copy, its way reserved by a waiting     ignored: it was sent before the
fill                                         directory saw the drop of the
                                             victim
Any other                                    patch, described below
============================================ ===================================

A patch replaces word 1 in every operation of the set and way in L2 to L5 and
in the buffer entry. The operation in L2 is patched one cycle later, in L3,
which keeps the late way select off the patch path. The update is complete
only when a buffer entry took it. Otherwise it waits in the pending-update
table (4 entries), where a later update of the same set and way replaces its
word, also in the cycle in which that entry completes. An entry whose read
completes takes a new update in the same cycle. An update waits at the head
of its list while the table is full.

4.2 Read-modify-write
---------------------

A pending update completes by patching a buffer entry of its set and way when
one exists. Otherwise the lowest entry, other than the one being read, whose
data macro L3 leaves idle reads it, one read per cycle, and in the next cycle
the corrected word 0 and the pending word 1 enter the buffer. If an entry of that set and way entered the buffer in the
meantime, only its word 1 is replaced, and if L5 enters such an entry in the
same cycle, that entry already carries the word. Drains of that set and way
wait while the read is under way, because a drain would let the read's older
word 0 follow a newer one into the macro.

A reader's own lookups can keep a data macro busy for long stretches. While
two or more entries would still wait for their read after the current cycle,
the bank therefore holds its lookup port and gives chain replays no slot, and
L3 leaves every macro idle from the fourth cycle on. Entries that wait for
their line or match a buffer entry do not count, because they need no macro
cycle. The hold keeps an update at the head of its list for at most
three cycles, the spare of the update path (specification, section 2.3), and
the reader's lookups pay for the pressure.

A fill of a set and way cancels its pending update at L2, and a drop (an
invalidation, an evict or a victim) at L3, after the dropping operation has
taken the word. An update of a line that is gone therefore never reaches the
line that replaces it.

5 Misses, fills and replay
==========================

5.1 Miss table
--------------

The miss table holds MISS_ENTRIES entries (4), each holding one request: the
connection, the opcode and write data, a link to the next entry of the same
connection, and for the first request (the head) the state, the reserved way
and a shared word. The head states are listed below.

============ =================================================================
State        Meaning
============ =================================================================
WAIT_WAY     every way of the set was reserved; waits for a retry
WAIT_FILL    way reserved, MISS sent, waiting for FILL
FILLING      FILL taken from the queue, fill step in L0 or L1
REPLAY       fill passed L2; the chain replays from this entry
============ =================================================================

A lookup to a connection that has entries is chained behind its last entry,
hits included, so one connection's requests complete in request order. When
no entry is free it is held instead (section 5.4). Its compare is made at L2
with the table as it stands, which includes the entry allocated by the
operation one ahead and excludes an entry that a replay left in the same
cycle.

5.2 First miss
--------------

The first miss to a connection allocates a head and chooses a victim way of
the set: the first invalid way without a reservation, starting from a
rotating position, and otherwise the first way without a reservation from the
same position. The way whose chain is being replayed is not chosen until the
chain has left the table. The position advances at every choice, so the first
fills of the sets spread over the four data macros. The victim's dirty flag is
cleared, a dirty victim's entry is read through the normal data path and
written back at L5, and MISS follows the write-back in the request queue. The
victim's tag stays in the tag word until the fill rewrites it, and the
reservation keeps it from hitting. When every way is reserved, the head waits
in WAIT_WAY and sends nothing. A fill that passes L2 marks every WAIT_WAY head
of its set, and each marked head is retried in an L0 slot, which chooses a
victim then.

5.3 Fill and replay
-------------------

A FILL at the head of the queue is taken when no replay is under way and it
finds the connection's head in WAIT_FILL. A FILL without such a head is a
message the bank does not expect and is dropped. The fill step writes the tag
field (valid, parity, tag), clears the dirty flag, and enters the data at L5 as
a buffer entry. In a reader bank a shared word held in the head replaces word 1
of the fill data. At L2 the head turns to REPLAY and the reservation ends. From
then on each entry of the chain is replayed, in order, one per L0 slot, ahead
of new lookups, and leaves the table when its replay enters L0. A replay
answers with rsp_hit clear. No lookup slot is given while a chain is replayed,
because a lookup that reached L2 after the last entry had left the table would
pass the replays in flight. A lookup accepted before that is chained behind the
last entry, and the replay sequence follows the link made in the same cycle.

A replayed evict drops the line, so the rest of its chain would miss. The
replay therefore stops after an evict, and the next entry becomes a head in
WAIT_WAY, marked for a retry, which chooses a victim and sends MISS. An evict
that leads such a chain finds nothing to drop: it answers zero data with
rsp_hit clear, sends nothing, and hands the chain on to its next entry in the
same way. Each hand-on passes the head's shared word to the new head, with an
owner word written in the same cycle, so in the owner bank the new head keeps
the newest chained word of the whole chain for REFRESH answers, however many
evicts lead it. In a reader bank the retry that finds a victim drops any word
the new head carries when it sends MISS, because the directory stops
forwarding updates once the evict is seen, and the fill that the new miss
brings is built from a newer word.

5.4 Held lookups
----------------

A lookup from the port that reaches L2 needing an entry (a first miss or a
chained request) when none is free, or whose connection already has a held
lookup, is held. It has no effect at L2 and is kept, with its opcode and
write data, at the end of a table of three entries in arrival order. In the
owner bank a held write still sets its update flag at that L2 (section 7.2),
so the update latency does not depend on the wait. While the table holds a
lookup no lookup slot is given. The oldest held lookup is loaded into the
internal register when the exact count of the miss table's room (section 2.2)
leaves it an entry, and no replay is under way and no update hold applies. It
then passes L0 to L5 like a lookup from the port, leaves the table at its L2,
and answers with rsp_hit clear, as every request that waited behind a miss
does. It is never held again, because the count gives it an entry and no
lookup from the port enters until the table is empty.

The table's three entries cover one episode. Once a lookup is held at L2,
the count, judged a cycle early, has already refused the two slots after that
one, and the slots promised in the two cycles before bring at most two more
held lookups. The lookup port is then closed by the held lookup itself. The
held decision at L2 is late, so it reaches only the three valid bits. The
lookup's connection, opcode and write data are written into the first free
entry for every lookup from the port at L2, and shifted when a held lookup
passes L2 again.

6 Invalidation, REFRESH and evict
=================================

An INVAL step looks up its connection like a read. If the connection is held,
it drops it (tag field cleared, dirty flag cleared, pending update cancelled),
writes it back if dirty and answers INVAL_ACK with held set and the dirty
flag. Otherwise it answers INVAL_ACK with held clear.

A CONN_INVAL write reaches the bank as a pulse of cfg_inval_start with the
connection on cfg_inval_conn_id, both taken at the next edge. For the four
cycles that follow, every valid miss entry of the connection, in any state,
joins a wait mask, and every held lookup of it is marked. An entry leaves the
mask when it is freed, and the entry that a marked lookup allocates when it
enters again joins the mask at that L2. No entry joins after the four cycles,
so later misses of the connection never hold the invalidation back. A lookup
accepted at the edge at which the top takes the write allocates at L2
within the window.
cfg_inval_pending is the registered OR of the mask and the marked held
lookups. The top holds the write back until no bank's flag is set, so the
connection's misses accepted up to the write are filled and replayed first
(specification, section 5.3).

A REFRESH step, in the owner bank, answers REFRESH_ACK in pipeline order. If
a write of the connection is held (section 5.4), the answer carries word 1 of
the newest held write. Otherwise, if the connection has miss entries, the
answer carries the newest word 1 of a chained write, or held clear if none of
the chained requests is a write. Every write of the owner that is allocated in
the table writes the head's shared word one cycle after its L2, and a REFRESH in L2 in that cycle takes the word
through a bypass. If the connection is held, the answer carries word 1 as a
read would see it, with forwarding. Otherwise held is clear. A REFRESH step is
taken only between replays, so a connection whose fill is being replayed has no
entries left by then. The answer leaves at L5, after the owner update of every
write ahead of it, which leaves from L2.

An evict opcode that hits drops the line like an INVAL step, answers with the
dropped context and rsp_hit set, and sends EVICT, after the write-back if the
line was dirty. An evict of a connection that has entries is chained. An evict
of a connection that is neither held nor pending answers zero data with
rsp_hit clear and sends nothing.

7 Ports
=======

7.1 Directory requests and write-backs
--------------------------------------

Requests (MISS, EVICT, DIRTY, REFRESH_ACK, INVAL_ACK) enter the request queue
at L5 in pipeline order, each with its write-back when it has one. The head
entry drives the ports. Its write-back is offered on wb first, and its request
on dreq only after the write-back was taken (ordering rule 2 of the
specification). A transfer is seen through a register one cycle later, so that
dreq_ready and wb_ready each reach a single gate. The queue therefore sends at
most one request every two cycles. DIRTY is sent when a write, or the replay
of a chained write, makes a clean line dirty.

7.2 Owner updates
-----------------

In the owner bank every write accepted at the lookup port, hit or miss,
chained, held or not, sets an update flag at L2, and the update register
drives dupd at edge 3 with the connection and word 1 of the write data. A
replay, and a held write that enters again, send none. A dupd_ready low
after edge e is registered at edge e+1, and the lk_ready register is low after
edge e+2, so no write is transferred at edge e+3 (Hillock-CSC partition
interfaces, section 6).

7.3 Port registers
------------------

Every input goes to a flip-flop through at most one gate. The lookup pins
reach L0 through the slot multiplexer, dch_* reaches the inbound queue's input
register directly, rst_n is registered once and the register resets the bank,
and dreq_ready and wb_ready are each ANDed with their valid into a register.
Every output comes from a flip-flop, or from two through one gate (dreq_valid,
wb_valid). dch_ready is high while each list of the inbound queue has room
for the message in its input register and four more in flight.

8 Reset and ECC
===============

8.1 Reset
---------

After rst_n rises the bank writes all 256 tag words zero, one per cycle, and
then raises cfg_init_done. lk_ready and dch_ready stay low until then. The
dirty flags are not reset, because a flag is read only for a valid way and
every fill clears its way's flag.

8.2 SEC-DED
-----------

Each 56-bit word is stored with seven check bits of an extended Hamming code.
Data bit d sits at the d-th codeword position that is not a power of two,
check bit b (0 to 5) is the parity of the positions with bit b set, and check
bit 6 is the parity of the whole word and the six Hamming bits. The
syndromes are registered at L4 and the correction is made at L5. A single
error (overall parity fails) is corrected, and two errors (a Hamming syndrome
with good overall parity) are reported as uncorrectable with rsp_err. The
macro is not rewritten after a correction. The update read checks its
word 0 in the same way, and corrects a single error. cfg_ecc_corrected and
cfg_ecc_detected carry, from registers at the bank's output, the number of
words of each cycle: 0 to 3 corrected and 0 to 3 detected (both words at L5
and the update read's word 0). Nothing is kept from one cycle to the next,
and the top adds the four banks' counts.

A pulse of cfg_inject_valid arms an injection with cfg_inject_mask. The next
write of the lowest-numbered macro whose drain holds an encoded entry flips
the chosen check bits (6:0 of word 0, 13:7 of word 1) and disarms it. In an
otherwise idle bank that is the next data macro write. The choice is made
from registers alone, which keeps it off the drain decision's path. Note that
when a writer changes the entry in the cycle of that write, the entry's later
drain (section 3.1) rewrites the word without the flipped bits.

9 Port-cycle budget and throughput
==================================

Each data macro serves one access per cycle: the L3 read, a drain or an update
read, in that order of precedence. The tag macro serves one read per L0 slot,
and the empty slot behind a fill, an invalidation or an evict gives it the
write. The costs are listed below.

================================= ======== ============ ========================
Operation                         L0 slots Tag macro    Data macro of the way
================================= ======== ============ ========================
Read hit                          1        1 read       1 read, none if
                                                        forwarded from L3 to L5
                                                        or the buffer
Write hit, no shared copy         1        1 read       1 drain
Write hit, reader bank            1        1 read       1 read (none if
                                                        forwarded) and 1 drain
Replay                            1        1 read       as the request
First miss                        1        1 read       1 read of a dirty victim
Fill                              2        read, write  1 drain
INVAL or evict hit                2        read, write  1 read if dirty
Update, patching a buffer entry   0        none         none
Update, otherwise                 0        none         1 read and 1 drain
================================= ======== ============ ========================

A hit stream runs at one lookup per cycle. The smoke simulation of section 12
took 100 lookups in 100 cycles for five resident connections. Writes and
update reads need a drain each, and each macro drains one entry in any cycle
in which L3 does not read it.

Writing banks are limited by the buffer condition of section 2.2 instead. It
keeps an entry for every write from the promised slot to L4, for the update
read in flight and three more, which at one lookup per cycle is about seven
entries. An entry stays at least three cycles (read, encoded, written), so a
bank that enters about one entry per cycle, as a reader bank does with its own
writes and the owner's updates, needs more than eight entries. With eight, the
condition held a reader's lookup port low for about 720 of 2,000 cycles of the
top-level testbench's workload window, and the bench measured 0.639 lookups
per cycle against the specification's 1.0. The buffer therefore holds 16
entries, and an update read may take its macro ahead of a waiting drain, so
that updates keep pace with an owner writing every cycle. The workload run
then measures 1.000 lookups per cycle with every run passing (section 12).
The larger buffer costs about 7,200 cells, and its 16-way multiplexer moved
into the drain's first step to keep the drain within the period (section 12).

10 Decisions
============

The rules below were not fixed by the plan or the partition interface. Each
was settled while the pipeline model or the RTL was written. The cases of
section 11.3 show why the alternatives fail where they were checked.

.. list-table:: Bank decisions
   :header-rows: 1
   :widths: 6 50 44

   * - No.
     - Decision
     - Reason
   * - B1
     - A lookup that matches an operation in L3 to L5 takes that operation's
       L5 result as it passes, the youngest last.
     - The data of an operation in L3 or L4 is not known when the younger
       lookup is at L2 (case B-A).
   * - B2
     - The buffer entry is taken at L3, and the L3 read is skipped then.
     - The buffer compare at L2 came after the tag compare and missed the
       period by about 200 ps in the first synthesis. Entries that enter
       between L2 and L3 come from operations already matched.
   * - B3
     - An update completes only in a buffer entry. Patched operations in L3 to
       L5 do not complete it.
     - A patched read never writes the macro (case B-C).
   * - B4
     - The update read merges only word 1 into an entry that appeared while it
       ran, and drains of its set and way wait.
     - A write that passes the read would otherwise lose its word 0.
   * - B5
     - A drop or fill of a set and way cancels its pending update.
     - The update would otherwise reach the line that replaces the dropped
       one. The model found no case at its size (section 11.3).
   * - B6
     - A held-copy update whose way is reserved is ignored, and a waiting head
       keeps only flagged words, or any word once its FILL left the queue.
     - A held-copy update sent before the directory saw a drop would replace
       the newer word of the next fill (case B-D), and an update sent after
       the FILL would be lost (case B-E).
   * - B7
     - The slot two behind a fill, an invalidation or an evict is empty, and
       every lookup takes the tag word of the operation one ahead in its set.
     - The single-port tag macro takes the write at L3.
   * - B8
     - A miss that finds every way reserved waits in WAIT_WAY and is retried
       after a fill of its set.
     - The lookup port cannot stall a request already at L2.
   * - B9
     - Internal operations are chosen a cycle ahead into a register, and L0
       takes the pins or that register through one multiplexer.
     - Every input must reach a flip-flop through one gate.
   * - B10
     - Each macro has its own drain, which chooses and reads an entry,
       encodes it in the next cycle and writes it in a later one, and the
       macro port is kept for every L3 candidate read. A write whose entry
       changes in the same cycle goes ahead and leaves the entry buffered.
     - The drain decision, the entry multiplexer and the encoder together
       missed the macro's setup time by about 190 ps. With 16 entries the
       multiplexer and the encoder in one cycle missed by 42 ps after
       placement, and a write enable that waited on the entry's changes
       reached back to the inbound queue's head. A single drain for all
       four macros held reader banks to 0.596 lookups per cycle.
   * - B11
     - The REFRESH answer of a pending connection carries the head's shared
       word, which every chained write of the owner sets.
     - The newest word of a chained write must be answered (Hillock-CSC
       coherence protocol, section 2.3) without walking the chain.
   * - B12
     - The pending-update word is taken at L3, and a drop cancels its pending
       update at L3 after taking the word. A fill still cancels at L2.
     - The word select after the late way select missed the period by about
       190 ps at L2. An evict that cancelled at L2 lost the word it must
       return (case B-H). A fill that cancelled at L3 would drop an update of
       its new line that arrived in the cycle between.
   * - B13
     - No lookup slot while a chain is replayed; a replay stops after an
       evict and hands the chain to a retry; the replayed way is not a victim.
     - A replay that misses is not chained, so a request behind it could
       pass it (cases B-I and B-J).
   * - B14
     - Update reads are issued one per cycle, and a merge into a pending
       entry that completes in the same cycle keeps the entry.
     - With one read every two cycles the table filled under the owner's
       line-rate writes and updates waited 85 to 450 cycles (case B-K), and
       an update merged into a completing entry was lost.
   * - B15
     - While two or more pending updates would still wait for their read,
       lookups and chain replays get no slot. A read goes to the lowest entry
       whose macro L3 leaves idle, and an entry takes a new update in the
       cycle in which its read completes.
     - A reader that read one data macro three cycles in four kept update
       reads waiting for idle cycles, and updates stood at the inbound
       queue's head for up to 12 cycles (17 cycles from the owner's write to
       a stale lookup). The hold acts four cycles after it is decided, which
       the table's four entries cover within the three spare cycles of the
       update path.
   * - B16
     - A lookup slot needs only an entry beyond the one that the operation at
       L2 allocates. A lookup that finds no entry at L2 is held and enters
       again when the exact count (the operation at L2 only if it allocates,
       every lookup in flight, the slot being promised only if it is a
       lookup) leaves it an entry.
     - The exact count alone, applied to every lookup slot, let at most f
       lookups be in flight ahead of L2 with f free entries, so a stage that
       hit ran at f/4 lookups per cycle: 0.75, 0.50 and 0.25 with one, two
       and three misses outstanding at MISS_ENTRIES = 4. A count with a
       margin of one entry needed five free entries for one lookup per
       cycle.

11 Pipeline model
=================

11.1 Scope
----------

``model/murphi/pipeline.m`` models one reader bank (stage 2) cycle by cycle
with one set, two ways, three connections that all map to the set, two buffer
entries, two miss entries and one pending update. Word 0 takes the values 0
and 1, and word 1 is a version of the owner's shared word. Rule "clock" is
one edge of the bank, with the lookup port's transfer (read, write or evict of
any connection) as its parameter. It holds L0 to L5, the tag and data macros,
the dirty flags, the buffer with its drain and merge, the pending update and
its read, the miss table with reservation, chaining and replay, and the
request queue with its write-backs, with only the stalls and bypasses of
sections 2 to 6. The update hold of section 4.2 is scaled to the one pending
update: lookups and replays get no slot while it waits for its read. The other rules are the directory side: it takes the bank's
requests in order and applies write-backs to memory, and it sends FILL with
the memory's word 0 and the newest shared word, held-copy and flagged updates
of owner writes, and INVAL, all on one ordered channel of two places. A run
has a budget of lookups, owner writes and invalidations, and a drained run
starts again, so that its end is not taken for a deadlock.

The checks are listed below.

.. list-table:: Model checks
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Property
   * - Data
     - Every response carries the word 0 of the newest write to its
       connection accepted before it. A response's word 1 is no older than
       any update or fill word that the bank had taken before the request's
       L2, and no older than the last word 1 returned for that connection.
   * - Order
     - Responses to one connection leave in request order (each request
       carries its place among the connection's outstanding requests).
   * - Victims
     - No two unreserved valid ways hold one connection, the directory never
       gets a MISS for a connection it counts as held, and a FILL always finds
       its waiting head.
   * - Tables
     - The buffer holds one entry for each way, no table overflows, and a tag
       read never meets the tag write.
   * - Deadlock
     - Every state has a successor other than itself (Rumur's default
       deadlock detection). A stuck request leaves the clock as the only
       change, which is reported once the budgets are spent.

11.2 Runs
---------

The model was compiled with Rumur 2025.02.02 and ``cc -O2 -mcx16``. The
committed constants give the first row, run with two threads. The other rows
change only the budgets and were run once with one thread each. A run with
five lookups, two owner writes and one invalidation ran past five minutes and
was cut down to these three. After the drain became one entry per macro, the
first row was run again and gave the same count with no error. The other
rows and the runs with a constant at 0 were not run again.

=========================================== ========== ======= ===========
Budget per run                              States     Time    Result
=========================================== ========== ======= ===========
3 lookups, 2 owner writes (committed)       3,614,896  65 s    no error
3 lookups, 1 owner write, 1 invalidation    5,289,837  173 s   no error
4 lookups, no owner write                   652,475    26 s    no error
=========================================== ========== ======= ===========

With one constant set to 0, the runs below end as listed. Each error came
within the first half million states except UPD_FLAG_FIX, and CANCEL_FIX ran
to the end.

=============== ===================== ========== ===============================
Constant at 0   Budget                States     Result
=============== ===================== ========== ===============================
FORWARD_FIX     committed             396,775    read returned an older word 0
RESERVE_FIX     4 lookups             438,719    MISS for a connection the bank
                                                 holds
UPD_DONE_FIX    committed             525,849    read missed a delivered update
UPD_FLAG_FIX    committed             3,030,873  read missed a delivered update
CANCEL_FIX      1 owner write,        5,331,186  no error
                1 invalidation
=============== ===================== ========== ===============================

11.3 Cases found
----------------

Each constant FORWARD_FIX, RESERVE_FIX, UPD_DONE_FIX, CANCEL_FIX and
UPD_FLAG_FIX set to 0 brings back the plan as first drawn for one rule. Each
case below was a counterexample, and each is a run that the top-level
testbench must include, with the outcome given.

.. list-table:: Cases for the testbench
   :header-rows: 1
   :widths: 6 56 38

   * - Case
     - Sequence
     - Expected outcome
   * - B-A
     - FORWARD_FIX = 0. A write of X, then a read of X 1 to 4 cycles later,
       on every stage, while X is held.
     - The read returns the write's context (word 1 kept in a reader bank).
   * - B-B
     - RESERVE_FIX = 0 (needs 4 lookups). Two misses in one set take the
       same way, and the directory gets a MISS for a connection it counts as
       held. At full size: five connections of one set missed in turn, with
       a write to each victim between its MISS and the fill.
     - Every write is read back after the misses, and every fill lands in its
       own way.
   * - B-C
     - UPD_DONE_FIX = 0. A reader stage reads X, and an update of X arrives
       while the read is in L3 to L5. Reads of X follow.
     - The later reads return the update's word.
   * - B-D
     - UPD_FLAG_FIX = 0. A reader holds X, evicts it and misses on it again.
       Stage 1 writes X twice, the first write while the reader still counts
       as holding X. The fill of X returns after both.
     - The reader's read returns the second write's word.
   * - B-E
     - Found while the flag rule was written. The fill of X and a held-copy
       update of X follow each other on dch, the update one cycle behind.
     - Reads of X after the fill return the update's word.
   * - B-F
     - CANCEL_FIX = 0 gave no counterexample at this size. At full size: an
       update of X waits for its read while X is evicted and its way filled
       with Y, with L3 reads keeping that macro busy.
     - Reads of Y return Y's own word 1.
   * - B-G
     - Found while the update read was written. A reader write of X passes
       an update of X that waits for its macro read.
     - Both the write's word 0 and the update's word 1 are read back.
   * - B-H
     - Found by the model when the pending word moved to L3. A reader evicts
       X while an update of X waits in the pending table.
     - The evict returns the update's word.
   * - B-I
     - Found by the top-level testbench (evict_inclusion). Stage 0 reads X
       (a miss), then evicts X, writes X and evicts X again, all before the
       fill.
     - The read and the first evict return X, the write misses again and
       returns its own data after a second fill, and the second evict
       returns zero data with rsp_hit clear.
   * - B-J
     - Found by the top-level testbench (conflict). A write of X waits for
       its fill, and a read of X is accepted in the cycle after the fill.
     - The write's response leaves before the read's.
   * - B-K
     - Found by the top-level testbench (workload, shared_race). Stage 1
       writes different resident connections at its line-rate share while
       stages 2 and 3 read them.
     - Every reader lookup at least 7 cycles after an owner write returns
       that write's word or a newer one.
   * - B-L
     - Found by the top-level testbench (conflict). Stage 1's chain of X
       holds write W1, an evict and write W2; after the fill and the evict,
       stage 2 misses on X and the directory sends REFRESH to stage 1.
     - REFRESH answers held with W2's word, and stage 2 reads W2's word.

11.4 What the model leaves out
------------------------------

The model does not cover the following, which the RTL smoke run of section 12
and the top-level testbench must cover:

* the owner bank and stage 0 (writes without a stored word 1), REFRESH, and
  the owner hold on dupd_ready;
* more than one set, more than two ways, a full set of reserved ways
  (WAIT_WAY and the retry), more than two miss entries or buffer entries, and
  a second pending update;
* the lookup port's conditions on free entries, which are modelled, but at
  the model's sizes, the held lookups of section 5.4, and the request
  queue's one request per two cycles;
* the three-step drain and the L3 read kept for a candidate read, which the
  RTL adds to the model's one-cycle drain of one entry per macro, the
  one-cycle delay of the patch
  of the operation in L2, and the update reads issued one per cycle;
* the rules of section 5.3 for a replayed evict, the protected way and the
  closed lookup port during a replay, which need more lookups than the model
  can take and which the top-level testbench covers (cases B-I and B-J);
* ECC, injection, the reset sweep and back-pressure on dreq and wb.

12 Status
=========

The RTL has been run in a short directed smoke simulation, which is not part
of the repository, at stages 0, 1 and 2, with no failure. It fills
connections through FILL, reads them back to back (one lookup per cycle,
response register at edge 5), writes and reads one connection at 1 to 4
cycles, sends an update while a read is in L4 and one beside a write, a
flagged update while a fill waits and a held-copy update behind a fill, makes
conflict misses with dirty victims, invalidates a dirty line and one that is
not held, answers REFRESH in the owner, injects a single and a double error,
lowers dupd_ready for two cycles, and evicts.

The top-level testbench was also run on the bank together with the directory
and top RTL as they stood in the working tree. All eleven runs end in BENCH
PASS. The workload run printed the figures below.

============================ ======== ============= ==========================
Figure                       Measured Limit         Result
============================ ======== ============= ==========================
lookups_per_cycle            1.000    at least 1.0  met
hit_latency_max              6        at most 9     met
update_latency_max           8        at most 11    met
============================ ======== ============= ==========================

The first synthesis at SS, with the SRAM timing models at typical, gives
37,085 cells, of which 8,701 are flip-flops, against the 19,000 of the plan,
and a worst slack of -8 ps before layout. The flip-flops are led by the miss
table (about 1,650 bits at 8 entries), the request queue (about 1,250), the
inbound queue (about 1,230), the dirty flags (1,024) and the write buffer
(984). Every port register drives its port through an inverter, because the
kit's flip-flops have an inverted output only, and the synthesis estimate of
the layout puts those outputs about 135 ps over the partition budget of 754
ps outside the bank.

With a drain for each macro, synthesis gives 41,127 cells, of which 9,009 are
flip-flops. Its estimate of the layout meets the period inside the bank, with
the latest path (from a drain's entry number through the buffer multiplexer
and the encoder) at 0 ps of slack. The netlist's own timing, without the
buffers on nets of high fan-out that it leaves to layout, puts paths from the
inbound queue's head through the update logic to the queue and the buffer
about 190 ps over the period, against 8 ps before. This has not been checked
after layout.

With the 16-entry buffer, placement at SS (5% derates, 10% on the SRAMs,
28 ps of uncertainty, ideal clocks) missed the period by 42.0 ps (TNS
-573.5 ps) from a drain's entry number through the buffer multiplexer and the
encoder to its second register. The multiplexer now sits in the drain's first
step, the encoder takes check bit 6 straight from the data bits, and a change
of the entry no longer holds the write. Synthesis gives 48,797 cells, of which
10,481 are flip-flops, and placement results are listed below.

================================ ================ ================
Figure                           16 entries       Drain split
================================ ================ ================
Worst slack                      -42.0 ps         +28.6 ps
Total negative slack             -573.5 ps        0 ps
Worst slack between registers    -42.0 ps         +65.6 ps
Utilization after placement      56.8%            56.4%
================================ ================ ================

The worst paths left are output ports (wb_data, rsp_conn_id) at about 29 ps
and lookup inputs at about 45 ps. Before the timing repair at placement, the
paths from L3 to the syndrome registers and from the inbound queue's head to
the buffer and both queues miss by up to 174 ps, and the repair closes them.

At MISS_ENTRIES = 4, with the exact miss-room count and the update hold
(commit 2b440bd), synthesis gives 44,901 cells, of which 9,664 are flip-flops.
Its estimate of the layout misses the period by 138 ps on the write-back data
port path, as at the branch point. The netlist's own timing without repair
reads -181 ps (TNS -92 ns), from the tag macro to the miss table's state,
against -207 ps at the branch point. The bank has not been placed at this
commit. The top-level testbench, run on a copy whose tracker-entry cases are
scaled to 16 entries, passes all eleven runs and the pressure case. A monitor
outside the repository saw no miss allocation lost, and the workload run
measures 1.000 lookups per cycle and 8 cycles of update latency.

13 Floorplan
============

13.1 Arrangement
----------------

The bank is 309.4 x 88.0 um, with the lookup pins on the west edge and every
other port and the clock on the east edge. The data macros (16.72 x 84.0 um)
fill 84 of the 88 um of height and block M1 to M4, so a net that passes one
has only M6 over it, about 1,150 tracks at the global router's settings. The
floorplan therefore keeps every data macro out of the way between logic and
logic.

The four data macros stand upright in a column along the west edge, ways 0
to 3 from west to east, each turned MY so that its pins face east. They
stand back to back 4 um apart, which is twice the halo, so the gaps hold no
rows and keep their tracks for the pins of the macro behind. The lookup
port registers and the tag macro start the logic east of the column, and
the rest of the logic, ECC and output registers included, fills the 220 um
to the east port registers.

The elements from west to east are listed below.

=================================== ============= =================================
Element                             x (um)        Content
=================================== ============= =================================
Pin strip                           0.5 to 6.5    input buffers of the lookup pins
Data macros, ways 0 to 3            8.5 to 87.4   four fakeram_256x128, MY
Lookup port registers               89.4 to 93.9  fence of 136 flip-flops
Mouth                               93.9 to 103.9 soft blockage
Tag macro                           105.9 to      fakeram_256x64, MY, at
                                    122.7         mid-height
Logic                               to 305.1
East port registers                 305.1 to      fence of 555 flip-flops
                                    308.8
=================================== ============= =================================

13.2 Crossings
--------------

Only the lookup pins and the macros' own nets cross the column. Each data
macro has 265 signal pins (128 data in, 128 data out, 8 address, chip enable
and write enable), so the cut grows by one macro's nets at each macro and
is largest at way 3. A cut through a macro was counted on the placed design
(every net whose pins lie on both sides of it), and global routing was run
on the placed design alone, as listed below. The first row is the floorplan
of commit 2970c42, the last that of commit c02d767, and the others are
trials between them (``make place-csc_bank`` each time, with the netlist of
commit 5f6ef18). The run record "Clock tree, routing and GDS of the stage
bank", section 8, has the commands.

=============================================== ================ ===========
Arrangement                                     Largest cut      Overflow
                                                (nets)           (tracks)
=============================================== ================ ===========
Pairs back to back in the middle (plan)         1,669            34,484
Pairs apart, logic between them                 1,659            28,583
Pairs against the west and east edges           2,132            51,669
Column on the west edge, lookup fence at edge   1,228            2,223
Column on the west edge, lookup fence east      929              26
As above, pin strip, tag channel and mouth      929              0
=============================================== ================ ===========

Pairs whose pins face a shared channel send both macros' nets across the
inner macro of the pair, and the logic then lies on both sides of the band.
A macro against the east port registers carries their fan-in and fan-out,
about 1,700 nets, since the registers sit at the pins while their logic does
not. With the lookup fence at the west edge, the one gate in front of each
lookup register was placed in the logic, and both the pin's wire and the
gate's output crossed the column.

13.3 Clock and pins
-------------------

The clock pin is at the middle of the east edge, and the tree covers the
logic east of the column only. The SRAM clock pins face east at the top of
each macro, so each SRAM's clock buffer stands among the logic beside the
nearest leaf buffer and drives the wire over the column. It is fed from
that leaf's input net, or a level higher where the pin lies more than 40 um
away, since that wire alone delays the clock by about 20 ps.

The lookup pins are spread evenly over the west edge, since the pin placer
gathered them at the corners. Each lookup pin has an input buffer in the pin
strip, so that the wire over the column is driven from inside the bank
rather than by the outside driver.
