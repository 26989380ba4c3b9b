=====================================
Hillock-CSC interface specification
=====================================

1 Design as seen from outside
=============================

Hillock-CSC answers lookups of per-connection TCP context for the four stages
of an offload pipeline. Each stage has a lookup port on the west edge and a
response port on the east edge. Misses are filled through a 512-bit fill link
from the context DMA engine on the west edge, and fill requests and
write-backs leave through a 512-bit memory link on the east edge. Control
registers sit behind an AXI4-Lite port on the north edge, on the register
clock. This document gives what is seen at these ports, and the outcome
wherever requests meet, so that a testbench can check the design from its pins.
The internal structure is in the specification (Hillock-CSC specification).

Numbers below count rising edges of clk. A transfer at edge k means that valid
and ready were both high in the cycle that ends at edge k.

2 Ports
=======

2.1 Lookup ports
----------------

Each stage S (0 to 3) has one lookup port on the west edge, at its bank's
height. Its signals are listed below.

=================== ===== ======= ==============================================
Port                Dir   Width   Meaning
=================== ===== ======= ==============================================
lkS_valid           in    1       request present
lkS_ready           out   1       request accepted when high with lkS_valid
lkS_conn_id         in    20      connection ID
lkS_opcode          in    2       0 read, 1 write, 2 evict, 3 reserved (read)
lkS_wdata           in    112     full context for a write
=================== ===== ======= ==============================================

2.2 Response ports
------------------

Each stage S has one response port on the east edge, without back-pressure.
Its signals are listed below.

=================== ===== ======= ==============================================
Port                Dir   Width   Meaning
=================== ===== ======= ==============================================
rspS_valid          out   1       response present for one cycle
rspS_conn_id        out   20      the request's connection ID (the tag)
rspS_hit            out   1       the request found its context without waiting
rspS_err            out   1       uncorrectable ECC error in the returned data
rspS_data           out   112     context
=================== ===== ======= ==============================================

2.3 Fill link and memory link
-----------------------------

The fill link enters on the north part of the west edge and the memory link
leaves on the east edge. Their signals are listed below.

=================== ===== ======= ==============================================
Port                Dir   Width   Meaning
=================== ===== ======= ==============================================
fill_valid          in    1       fill beat present
fill_ready          out   1       beat accepted when high with fill_valid
fill_tag            in    7       the tag of the fill request answered
fill_conn_id        in    20      the request's connection ID, not checked
fill_data           in    512     four stage contexts
mem_valid           out   1       request present
mem_ready           in    1       request taken when high with mem_valid
mem_op              out   1       0 fill request, 1 write-back
mem_tag             out   7       {epoch, staging index}
mem_conn_id         out   20      connection ID
mem_mask            out   4       slots carried, 4'b1111 for a fill request
mem_data            out   512     write-back data, zero for a fill request
=================== ===== ======= ==============================================

2.4 Control, clock, reset and test
----------------------------------

The remaining ports are listed below. The AXI4-Lite signals are timed on
clk_reg, the divided clock, and csr_phase gives its phase at the boundary.

=================== ===== ======= ==============================================
Port                Dir   Width   Meaning
=================== ===== ======= ==============================================
s_axi_awvalid       in    1       write address channel
s_axi_awready       out   1
s_axi_awaddr        in    8       byte address
s_axi_wvalid        in    1       write data channel
s_axi_wready        out   1
s_axi_wdata         in    32
s_axi_wstrb         in    4       byte strobes
s_axi_bvalid        out   1       write response channel
s_axi_bready        in    1
s_axi_bresp         out   2       0 OKAY, 2 SLVERR
s_axi_arvalid       in    1       read address channel
s_axi_arready       out   1
s_axi_araddr        in    8       byte address
s_axi_rvalid        out   1       read data channel
s_axi_rready        in    1
s_axi_rdata         out   32
s_axi_rresp         out   2       0 OKAY, 2 SLVERR
csr_phase           out   1       high in the clk cycle that ends with a rising
                                  edge of clk_reg
clk                 in    1       core clock, 943 ps, middle of the south edge
rst_n               in    1       core reset, low active, asynchronous assertion
s_axi_aresetn       in    1       register reset, low active, asynchronous
                                  assertion
test_mode           in    1       1 in scan shift
scan_en             in    1       1 in scan shift
scan_in             in    12      chain inputs: 1:0 top, 2b+3:2b+2 bank b,
                                  11:10 directory
scan_out            out   12      chain outputs, same order
=================== ===== ======= ==============================================

The port timing budgets are in the specification, section 10.2. In functional
mode test_mode and scan_en must be 0.

3 Lookups and responses
=======================

3.1 Handshake
-------------

A lookup port follows the valid/ready rule. The source keeps lkS_valid and the
request stable from the cycle in which it raises valid until the transfer, and
valid does not depend on ready. lkS_ready can fall in any cycle: for a fill,
invalidation or evict step (two cycles), a REFRESH step or a retried miss (one
cycle), while a chain of requests is replayed after its fill, while the miss
table, the write buffer or the bank's request queue lacks room, while a
request is held for want of a miss entry (section 6.2), in a reader stage
while two or more owner updates wait for a read of their data macro, on
the owner's port for two cycles once other directory work has waited behind
eight updates and while three or more updates wait in the directory, while the
cache is disabled, and during and after a core reset (section 7).

Every accepted request gets exactly one response, except when a core reset
intervenes. A read returns the context. A write returns the context as stored
after the write. An evict of a held connection returns the context that it
drops, with rspS_hit set, and writes it back if it is dirty. An evict of a
connection that is neither held nor waited for, including one that follows an
evict of the same connection, returns zero data with rspS_hit clear and has no
other effect. Opcode 3 is treated as a read.

rspS_hit is 1 exactly when the request found its connection held at its tag
compare and did not wait behind a fill or for a miss entry. A request that
misses, every request chained behind a miss and every request held for want
of a miss entry (section 6.2) return with rspS_hit clear. rspS_conn_id
returns the request's connection ID.

A hit transferred at edge k leaves at the east pins after the hit latency of
the specification, section 2.2, unless an earlier request of the same
connection is still waiting. rspS_err is set when a word of the returned
context had an uncorrectable error. The data is then returned as read.

3.2 Stored context
------------------

The cache holds for each stage a 112-bit context per connection, in two words.
Word 0 (bits 55:0) belongs to the stage. Word 1 (bits 111:56) belongs to the
stage too, except in a reader stage, where it is a copy of the owner's word 1
(the shared word). SHARE names the owner and the readers, by default owner 1
and readers 2 and 3. A write in a reader stage changes word 0 only, and
ignores bits 111:56 of lkS_wdata. A write in any other stage changes all 112
bits.

Every response of stage S to connection C equals what one sequential store
would give for the requests of stage S to C in the order they were accepted,
starting from the context that memory holds for stage S and C, with word 1 of
a reader stage taken as in section 6.4. Memory holds for each stage and
connection the data of the last write-back of that slot, or the DMA engine's
initial context.

4 Memory and fill links
=======================

4.1 Requests and beats
----------------------

A fill request (mem_op 0) asks for all four stage contexts of one connection.
A write-back (mem_op 1) carries the contexts of the slots in mem_mask, one slot
per write-back (mask 1 << s). A memory word and a beat have one 128-bit slot
per stage, slot s at bits 128s+127 to 128s, holding the context in its low 112
bits. The upper 16 bits of a slot are sent as zero and ignored on reception.

The memory link follows the valid/ready rule. The cache keeps mem_valid and
the request stable until mem_ready, except that a core reset withdraws the
request (section 7.1). The fill link follows the same rule in the other
direction. fill_ready is driven by a register beside the pins. It is high
except during a core reset and after two beats wait inside the cache (one in
the port register, one in the hold register behind it) while the staging
buffer is busy with reads for the banks. A beat transferred in any cycle with
fill_ready high is taken, and beats can transfer in every cycle while the
staging buffer has a free cycle for each.

4.2 Tags and epoch
------------------

The tag of a fill request is {epoch, index}, where index (0 to 15) names
the staging entry that waits for the beat. A write-back's tag is {epoch,
index} of the staging entry that held it (16 to 63) and needs no answer. The
epoch bit toggles at every core reset alone and is 0 after both resets.

The DMA engine answers every fill request that was transferred on the memory
link with exactly one beat carrying the request's tag, in any order and after
any delay, also across core resets. A beat whose epoch is the current one is
installed. A beat of the other epoch is accepted and dropped. A beat whose tag
names no outstanding fill request is a fault of the DMA engine and is accepted
and dropped.

4.3 Ordering required of the DMA engine
---------------------------------------

The DMA engine must serve the memory link in order. A fill request returns, for
each slot, the data of the last write-back of that slot and connection that was
transferred before the request, or the initial context if there was none. The
cache relies on this to read a connection back after its own write-back,
without a wait of its own. A write-back transferred after a fill request may
or may not be seen by that request's beat.

5 Control registers
===================

5.1 Register map
----------------

The registers are listed below with their reset values. Offsets are byte
addresses, bits 1:0 of the address are ignored, and unlisted bits read zero and
ignore writes.

========= ============= ========== ====== ==========================================
Offset    Name          Reset      Access Fields
========= ============= ========== ====== ==========================================
0x00      CTRL          0x1        RW     0 ENABLE
0x04      STATUS        see below  RO     0 INIT_DONE, 1 INVAL_BUSY, 2 CORE_IN_RESET
0x08      SHARE         0xC1       RW     1:0 OWNER, 7:4 READERS, which must
                                          not include OWNER
0x0C      CONN_INVAL    0x0        RW     19:0 connection, and a write starts an
                                          invalidation
0x10      ECC_INJECT    0x0        RW     13:0 check-bit mask (6:0 word 0, 13:7
                                          word 1) and 17:16 stage, and a write
                                          arms it
0x20+4s   HIT_COUNT s   0x0        RC     responses of stage s with rspS_hit set
0x30+4s   MISS_COUNT s  0x0        RC     responses of stage s with rspS_hit clear
0x40      ECC_CORR      0x0        RC     corrected words, all banks
0x44      ECC_DET       0x0        RC     uncorrectable words, all banks
========= ============= ========== ====== ==========================================

RW registers read back the last value that a write set in them (for CTRL and
SHARE after a register reset, see section 7.2). RO registers ignore writes and
answer OKAY. An RC register is a 32-bit counter that wraps, and any write with
at least one strobe set clears it, while a read leaves it unchanged. A write changes only the bytes whose strobe
is set, and a write that starts an action (CONN_INVAL, ECC_INJECT) acts with
the register's value after the write. An unmapped address answers SLVERR and
reads zero.

STATUS shows the core. INIT_DONE is 1 once every bank and the directory have
cleared their sets after the last core reset. INVAL_BUSY is 1 from the
acceptance of a CONN_INVAL write until the invalidation has completed.
CORE_IN_RESET is 1 while the core is held in reset. STATUS lags the core by at
most 4 clk cycles.

5.2 AXI4-Lite
-------------

The port takes one write and one read at a time. A write is performed when both
its address and its data have been transferred, and its response follows. The
register takes the written value at the next clk_reg edge, at which the
response is raised. A read performed at or before that edge returns the value
before the write. The AXI master drives and
samples the port on clk_reg, whose rising edges are the clk edges that end the
cycles in which csr_phase is high.

5.3 Register writes and the core
--------------------------------

The core keeps its own copies of CTRL and SHARE. A register write reaches the
core within 4 clk cycles of the clk_reg edge at which it is performed, and
writes reach the core in the order performed.

While the core's copy of ENABLE is 0, every lkS_ready is low. No lookup is
transferred later than 6 clk cycles after a write that clears ENABLE is
performed. Requests already accepted complete with their fills, write-backs,
updates and responses, and CONN_INVAL and both links keep working.

A SHARE write while ENABLE is 1 is ignored with SLVERR. While ENABLE is 0 it
answers OKAY and is taken into the core's copy. The top applies it to the
banks and the directory only when the core is quiet, which means that every
accepted lookup has had its response, INVAL_BUSY is 0, and the lookup ports
have been closed for 16 cycles with no response in them. A later write that sets ENABLE takes effect
only after that. Changing SHARE moves no data. A reader keeps the word 1 it
holds until its next update or fill, so software changes SHARE on an empty
cache (after a core reset, or after invalidating what it cached) where word 1
must follow the new owner at once.

A CONN_INVAL write while INVAL_BUSY is 1, while CORE_IN_RESET is 1 or while
INIT_DONE is 0 is ignored with SLVERR.

An ECC_INJECT write arms one injection in the bank of the chosen stage. The
next data-macro write of that bank, whether from a write, a fill or an update,
is stored with the chosen check bits inverted, and the arm is then spent. Each
bank keeps its own arm, and a later ECC_INJECT write for the same stage before
that replaces it. A lookup that takes the
entry by forwarding sees no error. The first read of the entry from its macro
sees one. A read transferred at least 16 cycles after the write, with no other
traffic to that bank in between, reads the macro. One inverted bit in a word is
corrected (rspS_err clear, ECC_CORR counts the word). Two inverted bits in a
word are detected (rspS_err set, ECC_DET counts the word). The data bits are
not changed, so the data returned is the stored context in both cases. Masks of
three or more bits in a word give what the code gives. Every read of the entry
from its macro counts again, a victim's read for its write-back included, until
the entry is written anew. ECC_CORR and ECC_DET count every such word once,
however many words the banks read in one cycle.

The counters are on clk_reg. A response that leaves within 4 clk cycles of a
clearing write may be counted before or after the clear, and one that leaves
at the 4th or 5th edge after rst_n falls may go uncounted. All others are
counted exactly once.

6 Where requests meet
=====================

6.1 One connection on one stage
-------------------------------

Requests of one stage to one connection complete in the order accepted, and
their responses leave in that order. Each sees every earlier write of the
stage, whatever the spacing. In particular a read transferred 1, 2, 3 or 4
cycles after a write returns the written context, and a read transferred
before a write returns the context before it. Back-to-back writes leave the
last one stored. Responses to different connections of one stage may leave in
any order.

6.2 Hit under miss
------------------

A miss does not block other connections while the miss table has a free
entry. A hit to another connection, including one in the same set, is
answered with the hit latency while the miss waits, and may leave before the
miss's response, so a stage that hits takes one lookup per cycle while misses
are outstanding. Every request to the connection that missed, hits included,
waits behind the fill, is answered in order after it, and returns with
rspS_hit clear.

The first miss to a connection drops a victim from the same set, written back
if dirty. A request to the victim accepted after the miss misses, waits for a
new fill behind the write-back, and returns the victim's last context. A way
reserved for a pending fill never hits. When every way of a set is reserved, a
further miss in that set waits for one of the fills, and when the miss table
is full lkS_ready stays low until an entry frees.

A request that needs a miss entry (a miss, or a request to a connection that
waits for its fill) and reaches its tag compare when every entry is taken is
held, and so is every later request to its connection. At most three
requests are held, and lkS_ready stays low until every held request has
entered again, oldest first, once an entry is free for it. A held request is
answered in order with the other requests to its connection and returns with
rspS_hit clear. An owner write that is held is forwarded to the readers as if
it had not been held (section 6.4).

6.3 Different stages on one connection
--------------------------------------

Stages share nothing but the shared word, so requests of different stages to
one connection are independent, apart from section 6.4. A miss of one stage
does not make another stage's request wait, except through the lookup port
stalls of section 3.1.

6.4 Owner write against reader traffic
--------------------------------------

Every owner write to connection C, hit or miss, is forwarded to each reader
stage that holds C or waits for it. Let the owner's write be transferred at
edge k, and a reader's lookup of C at edge j with its response leaving at edge
r. Its word 1 obeys three rules.

1. If j >= k + 7, word 1 comes from that owner write or a later one.
2. Word 1 never comes from an owner write transferred after edge r - 10.
3. Successive responses of one reader stage to C never return an older owner
   word than an earlier response did.

Rule 1 holds while the reader's own lookups keep its data macros busy. An
owner update that must read a data macro takes it ahead of the reader's new
lookups. While two or more updates wait for such a read, the reader's
lkS_ready is held low (section 3.1), so the reader's lookup rate pays for the
pressure. The specification derives this bound with the conditions under
which the design meets it (sections 2.2 and 2.3). The cases known to break
rule 1 are listed as misses in signoff/pending.

Between these bounds the order is free. A reader's own write and the owner's
write can meet in any order. The reader's stored context then has word 0 from
the reader's write and word 1 from the owner's write, and the reader's write
response shows word 1 under the same rules.

A reader that waits for a fill of C while the owner writes C keeps the newest
word and returns it over the fill data. A reader fill of C while the owner holds
C, or waits for it, takes word 1 from the owner, so a reader never returns an
owner word older than one the owner had written 7 cycles before the reader's
lookup (rule 1).

6.5 Eviction against updates and refresh
----------------------------------------

A reader that evicts C while an update of C is in flight drops it, and the
update changes no other connection. The next lookup of C in that stage misses
and its fill takes the newest owner word. An owner that evicts C while a
reader's fill of C waits for the owner's answer answers "not held", and the
reader is filled behind the owner's write-back, so it returns the owner's last
word. A stage that writes C back while a fill of C is outstanding and then
looks C up again returns its own written-back context, never the older memory
data of that fill.

6.6 CONN_INVAL and directory evictions against traffic
------------------------------------------------------

CONN_INVAL of C drops C from every bank that holds it, each writing it back if
dirty. It first waits until the fills of the requests of C accepted up to the
write have been installed, so INVAL_BUSY stays 1 while such a request waits
for its fill, also for a fill entry that a beat of an earlier epoch holds
after a core reset. Each stage's requests to C are then split at one point.
Requests accepted before it are answered as if C were still held. Requests
after it miss and are filled from memory, which holds the written-back
contexts, so no write is lost. Every request transferred no later than the
clk_reg edge at which the write is performed lies before that point. Where it
lies between that edge and the fall of INVAL_BUSY is free. A directory
eviction, which happens when a fill needs a way in a full directory set,
drops another connection from the banks in the same way, without a register
access.

6.7 Register access against traffic
-----------------------------------

The rules of section 5.3 settle every meeting of a register access with
traffic: ENABLE against lookups, SHARE only on a quiet core, CONN_INVAL as in
section 6.6, ECC_INJECT on the next data-macro write, and the counters within
4 cycles of a clear.

6.8 Staging entries and the memory link
---------------------------------------

A staging entry is reused only after its beat has arrived, even across core
resets, so a beat can only meet the request it answers. Fill requests and
write-backs of one connection leave the memory link in the order that the
cache made them. A connection has at most one fill request outstanding. When a
stage writes the connection back while its fill is outstanding (section 6.5),
the cache waits for that fill's beat, uses it for no stage, and then requests
the fill again with the same tag behind the write-back. The second beat is
installed for every stage that waits.

7 Resets
========

Each reset pin must be held low for at least 16 clk cycles. No port accepts a
transfer while the logic behind it is in reset.

7.1 Core reset alone
--------------------

The core clears a few cycles after rst_n falls, once the crossings into the
register domain are blocked. Until then its ports work as before. The effect of
rst_n with s_axi_aresetn high is listed below.

================= ==============================================================
Port or state     Outcome
================= ==============================================================
First 6 cycles    lookups, beats and memory requests can still be transferred.
after rst_n       Lookups accepted then are lost, responses that leave then are
falls             correct, and a memory request transferred then is valid.
lkS_ready         low from the 6th edge after rst_n falls until the core is
                  released and INIT_DONE is 1, at most 300 cycles after rst_n
                  rises
rspS_valid        low from the 6th edge after rst_n falls until new requests
                  are answered. Requests without a response by then are lost.
mem_valid         low from the 6th edge after rst_n falls. A request presented
                  but not transferred is withdrawn, and requests not yet sent
                  are lost.
fill_ready        low from the 6th edge after rst_n falls until the core is
                  released. Beats of requests made before the reset are then
                  accepted and dropped.
Cached contexts   all dropped. Dirty data not written back by a transferred
                  write-back is lost.
Epoch             toggles
Staging entries   an entry waiting for a beat of an earlier epoch stays reserved
                  until the beat arrives. Misses may wait for such beats when
                  no entry is free.
CTRL, SHARE       the core's copies are reloaded from the registers before any
                  lkS_ready rises
ECC_INJECT arm,   cancelled. INVAL_BUSY falls.
CONN_INVAL
Registers, AXI    unchanged and working. CORE_IN_RESET is 1 while the core is
                  held in reset, and INIT_DONE is 0 until the sets are cleared.
                  Counters do not count the lost requests.
================= ==============================================================

The first lookup accepted after a core reset misses, and its fill returns what
memory holds, so a lookup in the first cycle in which lkS_ready is high is
answered like any other miss. Two core resets in a row, with beats of both
earlier epochs still due, leave the outcome the same.

7.2 Register reset alone
------------------------

The effect of s_axi_aresetn with rst_n high is listed below.

================= ==============================================================
Port or state     Outcome
================= ==============================================================
s_axi_awready,    low from the 4th clk edge after s_axi_aresetn falls until the
wready, arready,  register logic is released, at most 12 clk cycles after
bvalid, rvalid    s_axi_aresetn rises. clk_reg stops within those 4 edges, so
                  no AXI transfer takes place after them. A transaction in
                  progress is abandoned without a response.
csr_phase         low while the divider is held, then marks the first clk_reg
                  edges after the divider restarts
Registers         reset values, except that CTRL and SHARE are loaded from the
                  core's copies at the release, so they show the values in use.
                  The counters restart from zero and events during the reset
                  are not counted.
Core              unchanged. Lookups, responses, fills, updates, a CONN_INVAL or
                  an armed injection go on. STATUS shows the core after the
                  release.
================= ==============================================================

The first AXI access after a register reset can be presented in the first
cycle after s_axi_aresetn rises. It is accepted when the ready signals
rise and is performed like any other.

7.3 Both resets
---------------

When both resets are asserted together, every register, counter and staging
entry returns to its reset state, and the DMA engine must be reset with them,
because no beat of a request made before such a reset may arrive after it.
