=====================================
Hillock-CSC coherence protocol
=====================================

1 Protocol
==========

The four stage banks cache the connections they use, and the directory tracks
them inclusively. Stage 1 owns the shared word (word 1 of its context). The
reader stages (2 and 3 by default) keep a copy in their own word 1, and the
directory forwards every owner write to them. A connection has at most one
memory fill outstanding, held in one fill tracker entry that every waiting
bank joins. Fill requests and write-backs leave through one east FIFO, which
the DMA engine serves in order, and fill beats may return in any order.

The messages are those of the partition interface (``csc_dir`` and
``csc_bank`` ports). This document gives their flows, the rules that the
directory and the banks follow beyond the port tables, and the results of the
protocol model ``model/murphi/protocol.m``.

2 Message flows
===============

2.1 Miss and fill
-----------------

A bank that misses on a connection reserves a way, drops the victim (writing it
back first if dirty) and sends MISS with the victim. The directory clears the
victim's presence bit and looks up the connection in the tracker. If an entry
exists, the bank joins its mask. Otherwise the directory allocates an entry,
takes a directory way and sends a fill request (mreq). When the beat has been
written to the staging entry, the directory sends REFRESH to the owner if a
reader waits, and then FILL to every waiting bank, all from one staging read.

2.2 Shared word updates
-----------------------

The owner sends dupd for every accepted write, hit or miss. The directory
sends UPD to every reader whose presence bit is set (a held copy) and to every
reader in the tracker mask of the connection (a waiting bank). The two kinds
are told apart by a flag (section 7). A waiting bank keeps the word in its miss
entry and applies it over the fill data. A bank that neither holds nor waits
for the connection ignores a held-copy UPD, which was sent before its drop
reached the directory.

2.3 Refresh
-----------

Before a fill of any reader, the directory sends REFRESH to the owner, whether
or not the owner holds or waits for the connection. The owner answers with the
newest shared word of its line, pipeline, write buffer or chained writes, or
with not held. On a held answer the directory sends the word at once as a
waiting-bank UPD to every waiting reader, and then FILL. On a not held answer
the fill goes ahead with the owner's slot of the beat.

2.4 Drops during a fill
-----------------------

A dirty drop of a connection (EVICT, a MISS victim or INVAL_ACK with the dirty
flag) that reaches the directory while the connection has a tracker entry marks
that entry. Before it sends FILL, after the beat or after the REFRESH answer, a
marked entry clears the mark and sends mreq again with the same index. The new
request is queued behind the write-back, so every waiting bank, the bank that
dropped the line and rejoined included, gets data no older than the
write-back, and readers get the newest shared word.

2.5 Directory ways and back-invalidation
----------------------------------------

A MISS for a connection without a directory way leaves its tracker entry
waiting for a way. A free way is taken at once. Otherwise one way without an
outstanding fill is evicted: INVAL goes to every present bank, and the way is
freed when every INVAL_ACK has arrived. One eviction runs at a time, and
CONN_INVAL uses the same sequence for one connection. A way whose last presence
bit clears while it has no tracker entry is freed at once. A MISS for a
connection that is being invalidated waits until the way is freed.

2.6 CONN_INVAL
--------------

A CONN_INVAL write of C is held in the top until the misses and held lookups
of C that the banks accepted up to the write have been filled. The top sends every bank the
connection with a start pulse. Each bank collects its miss entries of C, and
marks its held lookups of C, in the four cycles that follow, and reports
while any of them waits. The top sends the step to the directory once no bank
reports. The directory's step waits while C has a tracker entry, whatever its
state, one that waits for a directory way included, and while an eviction
runs. It then completes at once if no way holds C, frees the way if no bank
holds C, or runs the eviction sequence of section 2.5 on C's way. A MISS of
C that reaches the directory after the step belongs to a request after the
split point and is filled behind the write-backs of the invalidation.

3 Decisions
===========

The rules below were not fixed by the plan. D1 to D10 were settled while the
model was written, and the numbered cases of section 5 show why the others
fail. D11 and D12 were settled while the directory RTL was written, and
D13 when the top-level testbench first ran with every partition.

.. list-table:: Protocol decisions
   :header-rows: 1
   :widths: 6 50 44

   * - No.
     - Decision
     - Reason
   * - D1
     - Before a fill of a reader, REFRESH is sent to the owner in every case,
       not only when the owner holds or waits for the connection.
     - The owner's newest word can sit in a miss entry whose MISS has not yet
       reached the directory, and its update found nobody to forward to
       (case P2).
   * - D2
     - A not held answer lets the fill go ahead unless the tracker entry is
       marked (D3). It never requests the fill again by itself.
     - A waiting owner without a chained write answers not held, and a
       re-request would repeat without end.
   * - D3
     - A dirty drop during a fill marks the tracker entry, and a marked entry
       requests its fill again before sending FILL.
     - A bank that rejoins a fill requested before its own write-back, or a
       reader whose owner slot was written back after the request, would get
       old data (case P1).
   * - D4
     - UPD carries a flag that says whether it was sent to a held copy or to a
       waiting bank. A waiting bank keeps only flagged words.
     - A held-copy UPD still in flight after the bank dropped the line and
       missed again would replace a newer word of the coming fill (case P3).
   * - D5
     - The REFRESH answer is forwarded as a waiting-bank UPD in the cycle in
       which it is taken, and FILL follows when the channels have room.
     - Deferring the word with the FILL let it overwrite a newer update that
       was forwarded meanwhile (case P4).
   * - D6
     - The directory takes every dreq without waiting for room on dch, except
       a REFRESH_ACK with a word, which waits for room at the readers as an
       owner update does. Work that sends FILL, REFRESH or INVAL waits in the
       tracker or the eviction register.
     - Waiting for channel room before taking a request deadlocks when the
       bank's inbound queue holds an INVAL or REFRESH whose answer waits
       behind that request (case P5).
   * - D7
     - The directory takes an owner update that arrived no later than an
       owner request before that request, and the owner sends REFRESH_ACK no
       earlier than the dupd of every write that its word includes.
     - Otherwise an answer could overtake an update for an older write and be
       replaced by it.
   * - D8
     - The top queues a write-back on the east FIFO before any dreq that the
       bank sends after it can reach the directory.
     - This is ordering rule 2 at the east FIFO, which D3 and every refetch
       rely on.
   * - D9
     - One back-invalidation runs at a time and is shared with CONN_INVAL. A
       MISS never waits for a way in the request path.
     - A MISS that blocked its bank's dreq queue would also block that bank's
       REFRESH_ACK and INVAL_ACK behind it.
   * - D10
     - The directory dirty bits are recorded from DIRTY, MISS, EVICT and
       INVAL_ACK but decide nothing.
     - Every dirty drop carries its own flag, so the directory never has to
       ask.
   * - D11
     - A reader that joins a fill after its REFRESH went out makes the
       directory send REFRESH again before the FILL.
     - The answer and the updates forwarded before the join did not reach
       that reader. With one reader the model cannot show this, so it rests
       on the directory's own directed test.
   * - D12
     - A REFRESH_ACK is taken only when no owner update waits, and an
       update forwarded while the REFRESH is out marks the tracker entry, so
       that the answer's word is not sent after a newer one.
     - This carries D7 into the directory's update queue, in which updates
       that arrive after the answer may be forwarded before it.
   * - D13
     - An owner's write that waits behind one or more chained evicts keeps
       its shared word for REFRESH answers after the first evict has dropped
       the line and the write has missed again. An evict that then leads the
       chain and finds nothing to drop hands the word on to the next entry.
     - The evict's write-back carries the older word, and the readers' fill
       is requested again behind it (D3). The write's update found no reader
       to forward to, so only the REFRESH answer can bring its word to the
       readers (case P7).

4 Model
=======

4.1 Scope
---------

The model has two banks (bank 0 the owner, as stage 1, and bank 1 a reader, as
stage 2), two connections in one set, one way and one miss entry per bank, one
directory way, a tracker entry per connection, an in-order memory behind the
east FIFO and fill beats that return in any order. Each bank's requests travel
one ordered channel to the directory (the owner's updates in the same channel,
by D7), and each bank's messages one ordered channel from it. A version number
stands for each stage's context. The owner writes each connection at most
twice and the reader once.

A message that the receiving state does not expect stops the check with an
error. The checks are listed below.

.. list-table:: Model checks
   :header-rows: 1
   :widths: 22 78

   * - Check
     - Property
   * - Ownership
     - A bank holds a connection only while the directory's presence bit for
       it is set (inclusion), one way per connection, and every waiting bank
       is in a tracker mask or has its MISS or FILL in flight.
   * - Data
     - A read returns the newest context of its stage. A read in the reader
       returns a shared word no older than any it returned before. When all
       traffic has drained, every held copy and every memory slot holds the
       newest word.
   * - Order
     - Ordering rules 1 to 4 are built into the channels, and the data checks
       fail when one is broken.
   * - Deadlock
     - From every reachable state, a state can be reached in which every miss
       has been filled, every INVAL and REFRESH answered and every queue is
       empty (Rumur liveness).

4.2 Runs
--------

The model was compiled with Rumur 2025.02.02 (``rumur --threads 2 --output
protocol.c model/murphi/protocol.m``, then ``cc -O2 -mcx16 -o protocol
protocol.c -lpthread``) and run with two threads. The committed constants give the first row. The second row
was run once with CONN_INVAL set to 1, MAX_VERSION to 1, MSG_DEPTH to 3 and
WB_SLOTS to 2. The owner writing twice with CONN_INVAL included ran past five
minutes and was cut down to these two.

.. list-table:: Model runs
   :header-rows: 1
   :widths: 40 20 20 20

   * - Configuration
     - States
     - Time
     - Result
   * - Committed: owner writes twice, no CONN_INVAL
     - 2,262,679
     - 89 s
     - no error
   * - CONN_INVAL, one write per stage
     - 1,424,266
     - 80 s
     - no error

5 Cases found by the model
==========================

Cases P1 to P5 below were counterexamples of the model before the decision
that closed them. The constants REJOIN_FIX, UPD_FLAG_FIX and REFRESH_FIX set to
0 bring back P1, P3 and P2. P4 and P5 came from earlier drafts of the
directory rules, P6 belongs to D11, and P7 came from the top-level testbench
(conflict run) and belongs to D13. Each case is a run that the top-level
testbench must include, with the outcome given.

.. list-table:: Cases for the testbench
   :header-rows: 1
   :widths: 6 64 30

   * - Case
     - Sequence
     - Expected outcome
   * - P1
     - Stage 1 writes X (a hit, X dirty). Stage 2 reads X and misses, and
       its fill request F is sent. The beat of F is held back. Stage 1 evicts
       X (the write-back follows F on the east FIFO) and reads X again. The
       beat of F then returns. The same with stage 0 writing X and stage 3
       missing.
     - Stage 1's second read returns its write, and stage 2's read returns
       the shared word of that write. A second fill request for X is seen on
       the memory link after the write-back.
   * - P2
     - Stage 1 writes X and misses. Stage 2 reads X and misses, is filled,
       evicts X and reads X again, while stage 1's fill of X is still
       outstanding.
     - Both stage 2 reads return stage 1's written shared word.
   * - P3
     - Stage 2 holds X. Stage 1 writes X twice (W1, then W2) with stage 2
       evicting X and reading it again between the two writes, and stage 1
       then evicts X dirty before stage 2's fill returns.
     - Stage 2's read returns W2, and so does every later read of X in
       stage 2.
   * - P4
     - Stage 1 holds X dirty, and stage 2 misses X. Stage 1 writes X again
       in the cycles in which it answers the REFRESH.
     - Stage 2 ends with the newer word.
   * - P5
     - Stages 2 and 3 hold many connections that stage 1 writes at its full
       rate, while stages 2 and 3 miss in full directory sets so that INVAL
       and REFRESH meet a stalled channel.
     - Every request gets its response before the watchdog fires.
   * - P6
     - Stage 2 misses X, and its REFRESH goes out. Stage 3 then misses X
       before stage 1 answers, and stage 1 writes X in between.
     - Both stages return stage 1's newest shared word for X.
   * - P7
     - Stage 1 misses X, and an evict and then a write of X are chained
       behind the miss. When the fill replays the chain, the evict writes X
       back and drops it, and the write misses again. Stage 2 misses X after
       that write-back. The same with two evicts chained ahead of the write.
     - Stage 2 returns stage 1's written shared word, not the written-back
       one.

6 What the model leaves out
===========================

The model is a message model. It does not cover the following, which the
bank's pipeline model, the directory RTL and the top-level testbench must
cover:

* cycle timing, the update arbitration of the directory (an update whose
  destination banks are ready never waits, other work is granted after
  waiting eight)
  and the owner hold of dupd_ready, so starvation is checked only as
  reachability of a drained state, not under the stated arbitration;
* more than two banks (no second reader and no stage without a shared word),
  more than one way or miss entry per bank, and chains longer than one read
  and one write;
* the evict opcode on a connection with a pending fill, CONN_INVAL together
  with two owner writes (run once, section 4.2), the top's wait for the
  banks' misses before a CONN_INVAL step, and tracker or staging entries
  running out;
* core reset, the link tag epoch and stg_busy, ECC, and the write buffer and
  forwarding inside a bank.

7 Changes to the partition interface
====================================

The partition interface was changed in place as follows. Each change is the
smallest that carries one decision of section 3.

.. list-table:: Interface changes
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Change
   * - ``csc_dir`` dch_owner_word
     - Also used with UPD: set when the UPD goes to a waiting bank (D4).
   * - ``csc_bank`` dch_data bit 0 on UPD
     - Carries that flag. The top drives it from dch_owner_word. A bank keeps
       a flagged word in its miss entry and patches its held copy with an
       unflagged one, ignoring an unflagged UPD for a connection it does not
       hold.
   * - REFRESH
     - Sent to the owner before every fill of a reader bank (D1). The owner
       answers not held when it neither holds nor has a chained write.
   * - Owner REFRESH_ACK
     - Leaves no earlier than the dupd of every write whose word it carries
       (D7).
   * - Top write-backs
     - Queued on the east FIFO within two cycles of the wb transfer, ahead of
       the staging write if that waits, and sent on the memory link only after
       the staging write (D8).
   * - dch_ready
     - Up to four messages, not three, can be in flight when it falls,
       because the directory registers it before deciding to send.
   * - dupd_ready
     - Lowered for two cycles when other directory work has waited behind
       eight update grants, and while three or more updates wait, instead of
       ahead of every read-modify-write.
   * - Update timing
     - The write of other directory work is held until a cycle without an
       update read, so an update whose reader banks are ready never waits and
       reaches them at edge k+8 (it waited up to one cycle, which made a
       reader lookup at k+7 miss the word). A reader bank must take one UPD
       per cycle, behind no FILL, INVAL or REFRESH, so that its dch_ready
       falls only while its pending-update table holds updates back.
