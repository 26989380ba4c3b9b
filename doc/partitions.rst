=====================================
Hillock-CSC partition interfaces
=====================================

1 Overview
==========

The design has three levels: the top (csc_top), four instances of the stage
bank (csc_bank, u_bank0 to u_bank3) and one directory (csc_dir, u_dir). This
document fixes every partition port and the meaning of each message that
crosses the top. Every partition port is a clk port. Every partition input is
registered on the partition's own side, with at most one gate between the pin
and the flip-flop, and every partition output is driven by a flip-flop through
at most one gate. Sizes and codes are the constants of ``csc_pkg``.

All flip-flops outside the reset synchronizers and the clock divider use a
synchronous reset, because the kit's scan flip-flops have no reset pin. The
partitions receive the core reset already synchronized by the top.

Numbers below count clock edges. A request that is transferred at a port at
edge k (valid and ready both high in the cycle that ends at edge k) is held in
the receiving register from edge k on.

2 Connection IDs and stored formats
===================================

2.1 Connection ID
-----------------

A connection ID is 20 bits. Bits 7:0 are the set index in the banks and in the
directory. Bits 19:8 are the tag.

2.2 Bank tag word
-----------------

The tag macro (fakeram_256x64) holds one 64-bit word per set. Way w occupies
bits 16w+15 to 16w.

========== ===================================================
Bits       Field
========== ===================================================
11:0       tag
13:12      zero
14         parity (even parity over bits 11:0 and 15)
15         valid
========== ===================================================

2.3 Bank data entry
-------------------

Each data macro (fakeram_256x128) holds one entry per set for its way.

========== ===================================================
Bits       Field
========== ===================================================
55:0       word 0, context bits 55:0
62:56      SEC-DED check bits of word 0
63         zero
119:64     word 1, context bits 111:56 (the shared word)
126:120    SEC-DED check bits of word 1
127        zero
========== ===================================================

The code is an extended Hamming code over 56 data bits: six Hamming check bits
and one overall parity bit (the same code for both words, defined in
``csc_secded_pkg`` or its equivalent functions in the bank).

2.4 Directory entry
-------------------

Each directory macro (fakeram_256x128) holds four 32-bit ways per set, ways 0 to
3 in macro 0 and ways 4 to 7 in macro 1, way w at bits 32(w mod 4)+31 down.

========== ===================================================
Bits       Field
========== ===================================================
11:0       tag
12         valid
16:13      presence, one bit per bank
20:17      dirty, one bit per bank
28:21      the way in each bank, two bits per bank
29         fill outstanding (a tracker entry owns this way)
30         zero
31         parity over bits 30:0
========== ===================================================

2.5 Staging entry and memory beat
---------------------------------

A staging entry and a memory beat are 512 bits. Slot s (bits 128s+127 down to
128s) carries stage s's context in its low 112 bits. Bits 128s+127 to 128s+112
are written as zero and ignored on reception. The staging buffer stores bits
255:0 in macro 0 and bits 511:256 in macro 1 at the same address.

Staging entries 0 to 15 are fill entries (TRACKER_ENTRIES at MISS_ENTRIES =
4). Entry i belongs to directory tracker entry i. Entries 16 to 63 are
write-back entries, allocated by the top.

A link tag is 7 bits: bit 6 is the core reset epoch and bits 5:0 the staging
index.

3 Bank ports (csc_bank)
=======================

The bank's ports are listed by group below. Flat vectors are used throughout.

=================== ===== ======= ==============================================
Port                Dir   Width   Meaning
=================== ===== ======= ==============================================
clk                 in    1       core clock
rst_n               in    1       core reset, synchronized by the top
scan_en             in    1       scan shift enable
test_mode           in    1       scan mode
scan_in             in    2       scan chain inputs
scan_out            out   2       scan chain outputs (tied low in the RTL)
cfg_stage           in    2       stage served by this instance, tied at the top
cfg_enable          in    1       core copy of CTRL.ENABLE
cfg_owner           in    2       core copy of SHARE.OWNER
cfg_readers         in    4       core copy of SHARE.READERS
cfg_inject_valid    in    1       one-cycle pulse: arm ECC injection
cfg_inject_mask     in    14      check bits to flip: 6:0 word 0, 13:7 word 1
cfg_inval_start     in    1       one-cycle pulse: the core took a CONN_INVAL
                                  write
cfg_inval_conn_id   in    20      core copy of the CONN_INVAL connection
cfg_inval_pending   out   1       a miss entry or held lookup of
                                  cfg_inval_conn_id from the four cycles
                                  after cfg_inval_start waits
cfg_init_done       out   1       tag sweep after reset finished
cfg_ecc_corrected   out   2       corrected words of the cycle, 0 to 3
cfg_ecc_detected    out   2       uncorrectable words of the cycle, 0 to 3
lk_valid            in    1       lookup request
lk_ready            out   1       lookup accepted when high with lk_valid
lk_conn_id          in    20
lk_opcode           in    2       read, write, evict
lk_wdata            in    112     full context for a write
rsp_valid           out   1       response, no back-pressure
rsp_conn_id         out   20      the request's connection ID
rsp_hit             out   1
rsp_err             out   1       uncorrectable ECC error in the returned data
rsp_data            out   112
dreq_valid          out   1       request to the directory
dreq_ready          in    1
dreq_type           out   3       MISS, EVICT, DIRTY, REFRESH_ACK, INVAL_ACK
dreq_conn_id        out   20
dreq_way            out   2       MISS: way reserved for the connection
dreq_victim_valid   out   1       MISS: a valid victim was dropped
dreq_victim_tag     out   12      MISS: the victim's tag (same set)
dreq_dirty          out   1       a write-back was sent for the dropped line
dreq_held           out   1       REFRESH_ACK, INVAL_ACK: the line was held
dreq_word           out   56      REFRESH_ACK: newest shared word
dupd_valid          out   1       owner update of the shared word
dupd_ready          in    1       owner hold, see section 6
dupd_conn_id        out   20
dupd_word           out   56
dch_valid           in    1       message from the directory side
dch_ready           out   1       room in both inbound lists
dch_type            in    2       FILL, UPD, INVAL, REFRESH
dch_conn_id         in    20
dch_way             in    2       UPD, INVAL: the bank's way for the connection
dch_data            in    112     FILL: context; UPD: word in bits 111:56,
                                  bit 0 set when sent to a waiting bank
wb_valid            out   1       write-back to the staging buffer
wb_ready            in    1
wb_conn_id          out   20
wb_data             out   112
=================== ===== ======= ==============================================

3.1 Responses
-------------

Every accepted request gets exactly one response. A read returns the context.
A write returns the context as stored after the write (in a reader bank, word 1
is the kept shared copy). An evict of a held connection returns the dropped
context with rsp_hit set. An evict of a connection that is neither held nor
pending returns zero data with rsp_hit clear and sends nothing to the
directory. The reserved opcode is treated as a read. rsp_hit is clear for every
request that waited for a fill or was held for want of a miss entry.
Responses to one connection leave in request order.

3.2 Requests to the directory
-----------------------------

The bank sends at most one dreq per cycle, in order, with valid held until
ready. A dropped dirty line is written back on wb before the dreq that reports
it is sent (ordering rule 2 of the specification).

================ ==============================================================
Type             Sent when
================ ==============================================================
MISS             first miss to a connection; carries the reserved way and the
                 victim, which is gone from then on
EVICT            an evict opcode drops a held connection
DIRTY            a write makes a clean line dirty (once per fill)
REFRESH_ACK      answer to every REFRESH: held with the newest shared word, or
                 not held
INVAL_ACK        answer to every INVAL: held or not, and whether it was dirty
================ ==============================================================

3.3 Messages from the directory side
------------------------------------

All messages to one bank travel one ordered channel. The bank accepts a message
in every cycle in which dch_valid is high. It keeps dch_ready high while each
of its two inbound lists, one of FILL, INVAL and REFRESH messages and one of
updates, has at least six free entries, and the directory side sends to a bank
only after a cycle in which that bank's dch_ready was high. Up to four messages
can be in flight when dch_ready falls, since the directory registers dch_ready
before it decides to send. A reader queues at most MISS_ENTRIES FILLs and one
INVAL, which its message list always holds, so only updates can lower its
dch_ready.

================ ==============================================================
Type             Action
================ ==============================================================
FILL             installs dch_data in the way reserved by the miss entry of
                 dch_conn_id, clean, then replays that entry's chain ahead of
                 new lookups. A shared word held in the miss entry is newer
                 and replaces word 1 of the fill data in a reader bank.
UPD              reader banks only. With dch_data bit 0 clear, patches word 1
                 at (set, dch_way): every matching operation in L3 to L5, every
                 matching write-buffer entry, else through a read of that entry
                 in an idle cycle of its macro; ignored when the bank does not
                 hold the connection. With bit 0 set, the bank waits for the
                 connection and keeps the word in its miss entry. An update
                 never sets a dirty flag.
INVAL            drops the connection from dch_way, writing it back first if
                 dirty, and answers INVAL_ACK.
REFRESH          owner bank only, sent before every fill of a reader bank.
                 Answers REFRESH_ACK with the newest shared word of the
                 connection (held line, pipeline, write buffer or a chained
                 write), or not held. The answer leaves no earlier than the
                 dupd of every write whose word it carries.
================ ==============================================================

4 Directory ports (csc_dir)
===========================

Per-bank fields are packed in flat vectors, bank b at the b-th slice.

=================== ===== ======= ==============================================
Port                Dir   Width   Meaning
=================== ===== ======= ==============================================
clk, rst_n          in    1       as for the bank
scan_en, test_mode  in    1
scan_in, scan_out   i/o   2       scan input in, scan output out
cfg_owner           in    2       core copy of SHARE.OWNER
cfg_readers         in    4       core copy of SHARE.READERS
cfg_inval_valid     in    1       one-cycle pulse: invalidate a connection
cfg_inval_conn_id   in    20
cfg_inval_busy      out   1       a CONN_INVAL is in progress
cfg_init_done       out   1       directory sweep after reset finished
dreq_valid          in    4       requests from the banks, fields as in 3
dreq_ready          out   4
dreq_type           in    12
dreq_conn_id        in    80
dreq_way            in    8
dreq_victim_valid   in    4
dreq_victim_tag     in    48
dreq_dirty          in    4
dreq_held           in    4
dreq_word           in    224
dupd_valid          in    1       owner update, selected by the top
dupd_ready          out   1       owner hold, see section 6
dupd_conn_id        in    20
dupd_word           in    56
dch_valid           out   4       messages to the banks, through the top
dch_ready           in    4
dch_type            out   8
dch_conn_id         out   80
dch_way             out   8
dch_word            out   224     UPD word
dch_owner_word      out   4       FILL: take word 1 from the owner's slot;
                                  UPD: sent to a waiting bank
stg_rd_valid        out   1       FILL data read of a staging entry
stg_rd_index        out   4
mreq_valid          out   1       memory fill request, never refused
mreq_index          out   4       tracker entry, equal to the staging entry
mreq_conn_id        out   20
fbeat_valid         in    1       a beat was written to a fill entry
fbeat_index         in    4
stg_busy            in    16      entries with a beat of an old epoch due
=================== ===== ======= ==============================================

The tracker has TRACKER_ENTRIES entries, one per connection with directory work
outstanding (a memory fill, a REFRESH or INVAL answer due). An incoming
connection ID is compared with every entry in one cycle, the entry allocated in
the previous cycle included. The directory allocates only entries whose
stg_busy bit is clear.

In a cycle in which the directory sends FILL to one or more banks, every FILL
uses the same beat: stg_rd_valid is high and stg_rd_index names its entry.

5 Routing in the top
====================

==================== ==========================================================
Path                 Route
==================== ==========================================================
lookups              west pins straight into the bank's L0 register; the top
                     ANDs lk_ready with the core reset release
responses            bank rsp register to the top's response register at the
                     east pins (edge 6 for a hit)
dreq, dupd           bank output register to directory input register, wires
                     only; dupd comes from the bank named by SHARE.OWNER
dch                  directory output register (edge e), top hop register and
                     staging read (edge e+1), bank input register (edge e+2);
                     FILL data is slot s of the staging entry for bank s, with
                     bits 111:56 taken from the owner's slot where
                     dch_owner_word is set; UPD data is dch_word in bits
                     111:56 and dch_owner_word in bit 0
wb                   bank to the top's write-back holding register; the top
                     allocates a write-back entry, writes slot s and queues a
                     write-back with mask 1 << s on the east FIFO; the FIFO
                     entry is queued within two cycles of the wb transfer,
                     even while the staging write waits, and the memory link
                     sends it only after that write (ordering rule 2)
mreq                 pushes a fill request (link tag {epoch, index}) onto
                     the east FIFO and marks the entry outstanding
fill link            a beat of the current epoch is written to its staging
                     entry, then fbeat is pulsed; a beat of the other epoch is
                     accepted and dropped; a beat clears the entry's
                     outstanding mark only if it can answer the entry: one of
                     the current epoch for a current entry, one of either
                     epoch for an entry with a beat of the previous epoch due
CONN_INVAL           the core's CONN_INVAL register and a start pulse to every
                     bank; the OR of the banks' cfg_inval_pending in one
                     register, read from the sixth edge after the write; the
                     directory's cfg_inval_valid once that register is low
ECC counts           the banks' word counts registered and added into one sum
                     a cycle (at most 12 corrected and 8 detected); the sums
                     of the two clk cycles of each clk_reg edge are added to
                     ECC_CORR and ECC_DET
east FIFO            64 entries, so it never refuses; the memory link sends its
                     head, reading the staging entry of a write-back
==================== ==========================================================

The outstanding marks of the fill entries are cleared only while both resets
are asserted, so a stale beat always finds its entry reserved and the one-bit
epoch can never be mistaken after two core resets. stg_busy is set for every
fill entry with an outstanding beat of the previous epoch.

The staging macros serve one access per cycle. The directory's FILL read has
priority. Fill beats and write-backs wait in holding registers, and the memory
link output waits.

6 Shared word update timing
===========================

Stage 1 owns word 1 by default. The owner sends dupd for every accepted write,
hit or miss, from L2, so dupd reaches the directory's input register at edge
k+4 for a write transferred at edge k. The directory reads the entry at edge
k+5 and sends UPD at edge k+6, the top's hop register holds it at edge k+7, and
the reader bank's input register at edge k+8. A lookup of the reader at L2 sees
the word from edge k+9, and operations in L3 to L5 are patched at the same time.

The directory's macros are single-port. An update costs one read, and any other
work a read and a write. Other work starts only in a cycle without a waiting
update. Its write is held in a register from the cycle after its decision and
is performed in the first cycle without an update read, and an update that
reads the held set takes the entry from that register. An update whose
destination banks are ready therefore never waits and reaches them at edge
k+8. Its destinations are the readers that hold the connection and those that
wait for its fill. It waits only while one of them has dch_ready low, and the
updates queued behind it wait with it. A reader bank takes one UPD per cycle
from its inbound queue, behind no other message, so that its dch_ready falls
only while the pending-update table holds its updates back. When other work, a
held write included, has waited behind eight update grants, the directory lowers
dupd_ready for two cycles. The bank registers dupd_ready at edge e+1 when it was
low after edge e, and its lk_ready register is then low after edge e+2, so no
write is transferred at the owner's port at edge e+3, and the two missing
updates leave cycles for the waiting work. The directory also keeps dupd_ready
low while three or more updates wait in its queue of sixteen.

The directory takes an owner update that reached its input register no later
than a request of the owner bank before that request, so a REFRESH_ACK is
never overtaken by the update of a write that its word includes.

7 Control registers
===================

The AXI4-Lite port (s_axi\_) has byte addresses [7:0], 32-bit data and write
strobes. Unmapped addresses answer SLVERR and read zero. Writes to read-only
registers are ignored with OKAY.

========= ============= ======================================================
Offset    Name          Fields
========= ============= ======================================================
0x00      CTRL          0 ENABLE (reset 1)
0x04      STATUS        0 INIT_DONE, 1 INVAL_BUSY, 2 CORE_IN_RESET (read only)
0x08      SHARE         1:0 OWNER (reset 1), 7:4 READERS (reset 4'b1100);
                        a write while ENABLE is 1 is ignored with SLVERR
0x0C      CONN_INVAL    19:0 connection; a write starts the invalidation
0x10      ECC_INJECT    13:0 check-bit mask, 17:16 stage; a write arms it
0x20+4s   HIT_COUNT     hits of stage s (responses with rsp_hit), wrapping;
                        a write clears it
0x30+4s   MISS_COUNT    responses of stage s without rsp_hit, wrapping;
                        a write clears it
0x40      ECC_CORR      corrected words, all banks; a write clears it
0x44      ECC_DET       uncorrectable words, all banks; a write clears it
========= ============= ======================================================

The core keeps its own copies of CTRL and SHARE, reset only by rst_n, loaded
on a register write (SHARE only while ENABLE is 0) and reloaded from the
registers after rst_n is released, before any lk_ready rises.

8 Top ports (csc_top)
=====================

=================== ===== ======= ==============================================
Port                Dir   Width   Meaning
=================== ===== ======= ==============================================
clk                 in    1       core clock, middle of the south edge
rst_n               in    1       core reset, asynchronous assertion
s_axi_aresetn       in    1       register reset, asynchronous assertion
scan_en, test_mode  in    1
scan_in             in    12      chains: 1:0 top, 2b+3:2b+2 u_bank b, 11:10 u_dir
scan_out            out   12
lkS_valid           in    1       S = 0 to 3, west edge at bank S's height
lkS_ready           out   1
lkS_conn_id         in    20
lkS_opcode          in    2
lkS_wdata           in    112
rspS_valid          out   1       east edge
rspS_conn_id        out   20
rspS_hit            out   1
rspS_err            out   1
rspS_data           out   112
fill_valid          in    1       north part of the west edge
fill_ready          out   1
fill_tag            in    7
fill_conn_id        in    20      returned for the DMA engine's own checks
fill_data           in    512
mem_valid           out   1       east edge
mem_ready           in    1
mem_op              out   1       0 fill request, 1 write-back
mem_tag             out   7
mem_conn_id         out   20
mem_mask            out   4       slots carried: 4'b1111 for a fill request
mem_data            out   512     write-back data, zero for a fill request
s_axi_awvalid       in    1       north edge, clk_reg
s_axi_awready       out   1
s_axi_awaddr        in    8
s_axi_wvalid        in    1
s_axi_wready        out   1
s_axi_wdata         in    32
s_axi_wstrb         in    4
s_axi_bvalid        out   1
s_axi_bready        in    1
s_axi_bresp         out   2
s_axi_arvalid       in    1
s_axi_arready       out   1
s_axi_araddr        in    8
s_axi_rvalid        out   1
s_axi_rready        in    1
s_axi_rdata         out   32
s_axi_rresp         out   2
csr_phase           out   1       high in the clk cycle that ends with a rising
                                  edge of clk_reg
=================== ===== ======= ==============================================

9 Wrappers
==========

Every SRAM, clock divider, clock mux and synchronizer is behind one of these
modules, in rtl/. The design has no clock gate.

==================== ==========================================================
Module               Contents
==================== ==========================================================
csc_sram_256x64      fakeram_256x64, ports clk, ce, we, addr, wdata, rdata
csc_sram_256x128     fakeram_256x128, same ports
csc_sram_64x256      fakeram7_64x256, same ports
csc_clock_divider    clk divided by two, held while its reset is asserted
csc_clock_mux        clk_reg in function mode, clk when test_mode is 1
csc_sync             two-stage synchronizer of one bit
csc_reset_sync       asynchronous assertion, release through two stages
==================== ==========================================================

An SRAM's read data is valid in the cycle after a read (ce high, we low) and
unknown otherwise, so it must be used or registered in that cycle. A read
during a write of the same address returns the old entry.
