=====================================
Hillock-CSC design review
=====================================

1 Findings
==========

The findings below come from two reviews of the plan, made before design work
from the requirements and the plan alone, and each was shown with a failing
case. DR-01 to DR-14 come from the first review, DR-15 to DR-20 from the
second, and DR-21 to DR-23 from the review of the stacked floorplan, which a
reviewer who had no part in it worked through with the requirements, the
plan and the first full pass's measured floorplan. The fix column gives the fix as built. A finding is closed only when
every test or run that covers it exists and passes, and it stays open
otherwise. Bench runs are named by their plusarg (+test=NAME), and the models
are the protocol and pipeline Murphi models.

The findings are listed below.

====== ======================================== ======== ========================================== ================================ ======
ID     Failing case                             Severity Fix, or reason for none                    Test or run                      Status
====== ======================================== ======== ========================================== ================================ ======
DR-01  A write of connection X at edge 0 and a  high     L2 compares set and way with L3 to L5, and +test=write_read, pipeline model closed
       read of X at edge 1. The write is still           the lookup takes the youngest match's
       in L3 to L5 when the read checks the              result as it leaves L5, or the buffer
       buffer, so the read returns the old               entry at L3.
       context.
DR-02  A reader-bank write reads the entry      high     The write buffer is the only macro writer, +test=shared_race, pipeline      closed
       before an update arrives and writes the           and arriving updates patch word 1 of       model
       old word 1 back over it, since no SRAM            matching operations in L2 to L5 and of the
       has a write mask.                                 buffer entry.
DR-03  The owner's write misses and its update  high     The owner sends its update from L2 for     +test=shared_race,               closed
       waits for a memory fill, so readers               every write, hit or miss, and a REFRESH    +test=workload
       return the old shared word for hundreds           answer includes chained writes.            (update_latency_max), protocol
       of cycles.                                                                                   model
DR-04  A bank misses on Y and picks victim C,   high     The miss entry keeps the victim. Requests  +test=conflict, pipeline model   closed
       which stays valid until the fill. A               to it miss and refetch behind the write-
       write to C then hits the reserved way             back, and a reserved way never hits.
       and is overwritten by the fill, and a
       reader keeps answering C after its
       updates stopped.
DR-05  The owner drops X while a reader misses  high     REFRESH and INVAL are always answered,     protocol model (deadlock),       closed
       on it. REFRESH finds nothing and no               with "not held" when the line is gone. A   +test=evict_inclusion
       answer is sent, so the reader's fill and          dirty drop during the fill makes the
       chain hang.                                       directory request it again behind the
                                                         write-back.
DR-06  Reads and writes cost macro port cycles, high     Writes without a shared copy skip the      +test=workload                   closed
       not L0 slots. Writes that read first,             read, forwarding skips reads, updates take (lookups_per_cycle with a same-
       updates in L0 slots and first fills all           no L0 slot, the invalid way rotates, and   way mix)
       in way 0 make a reader stage at line              the specification gives a port-cycle
       rate need 1.12 accesses per cycle on one          budget per macro.
       macro.
DR-07  The owner writes resident connections    high     When other directory work has waited       +test=miss_chain,                closed
       every cycle. Strict update priority               behind eight update grants, dupd_ready     +test=shared_race (owner bursts
       takes every directory cycle, so other             falls for two cycles, which leaves two     while other stages miss)
       banks' fills are never served.                    cycles for that work. The owner then
                                                         sustains 0.8 writes per cycle (derived).
DR-08  mem_ready is low for 100 cycles. A fill  high     A fill's staging entry is taken before its +test=backpressure               closed
       request waits at the head of the east             request enters the FIFO, from entries kept
       FIFO while write-backs fill the staging           for fills.
       buffer, so it never gets an entry.
DR-09  rst_n pulses with fills outstanding.     high     Requests and beats carry a tag with the    +test=core_reset                 closed
       After the sweep a stale beat for X                staging index and an epoch bit, and beats
       answers a new request for Z and is                of the old epoch are dropped.
       installed under Z's tag.
DR-10  A register reset alone returns SHARE to  high     The core keeps copies of CTRL and SHARE    +test=reg_reset, four-state      closed
       its reset value under traffic, and a              that only rst_n resets. The divider is     reset simulation
       divider released through a synchronizer           released through a synchronizer on clk,
       on clk_reg never restarts.                        the registers then through one on clk_reg.
DR-11  A clock budget of 250 ± 25 ps to the     high     230 ± 10 ps to partition pins and 280 ± 10 flat timing run with parasitics  open
       partitions and 300 ± 25 ps inside                 ps inside (sinks 500 to 540 ps), the       at SS and FF (insertion delay
       reaches 600 ps, over the 595 ps limit,            divider on an early tap and a clk_reg tree and skew, clk and clk_reg)
       and its window alone is the whole skew            of at most 170 ps.
       limit.
DR-12  The top's share of IR drop was 2.0%,     medium   The 3% is shared as 0.5% per partition and sign-off drop check at every     open
       while the estimated 3 W/mm2 needs about           2.5% at the top, and the bump pitch is     level with the bumps as sources
       2.4% at the top.                                  derived from that share.
DR-13  The staging macros (93.6 um stacked) do  medium   The north band spans the bank column only, floorplan check of the top       closed
       not fit in the spine's north region               and the spine reaches the north edge.      (macro orientation, stacking,
       under a band that spans the die.                                                             keep-outs, channels)
DR-14  A response register clocked at about 550 none     No fault. Port budgets count from the mean sign-off constraint and slack    closed
       ps seemed unable to reach its pin by 490          clock arrival at the registers, which the  checks at the top
       ps after the clock port.                          plan now states.
DR-15  Bank 0 writes dirty C back after a fill  high     A dirty drop during a fill marks the       +test=shared_race, protocol      closed
       request F for C has left, then looks C            tracker entry, and a marked entry requests model
       up again and joins F, whose beat holds            the fill again behind the write-back
       the older memory data. If the owner did           before it sends FILL, so every waiting
       this, readers get an old shared word.             bank gets the newer data.
DR-16  A reader's update patches only a read in high     Only a buffer entry completes an update.   +test=shared_race, pipeline      closed
       flight and is then dropped, or its later          Otherwise it stays pending, and its macro  model
       read-modify-write fetches an old word 0           read merges only word 1 into an entry that
       and overwrites a newer write.                     appeared meanwhile.
DR-17  An owner write burst while other         high     The write of other work is held until a    +test=shared_race,               closed
       directory work waits queues updates               cycle without an update read, so an update +test=workload
       behind successive read-modify-writes, so          whose readers are ready never waits and
       they reach readers at edge 13, and the            reaches them at edge k+8. The update       (update_latency_max)
       figure hides it because arriving updates          figure is taken at the reader's input
       patch lookups in L3 to L5.                        register.
DR-18  A reset asserted shortly before a clock  high     A reset reaches a domain's flip-flops at a +test=reg_reset with the reset   closed
       edge clears the CTRL load strobe and its          clock edge, and a reset request first      asserted at eight offsets, the
       data bits at different times, so the              blocks the signals that cross into the     reset crossing test (each reset
       core's copy loads a mix or goes                   other domain before its own domain clears. alone at ten offsets, crossing
       metastable. The same holds for event                                                         registers forced to X or their
       pulses into the counters.                                                                    complement), the sign-off
                                                                                                    crossing check
DR-19  Two core resets toggle the one-bit epoch high     Outstanding marks of fill entries are      +test=core_reset (two resets     closed
       back, so an old beat matches a new                cleared only while both resets are         with beats of both epochs due)
       request with the same staging index.              asserted, and an entry is reused only
                                                         after its old beat arrives.
DR-20  After a core reset alone the core's      high     The core's copies are reloaded from the    +test=core_reset (a core reset   closed
       copies of CTRL and SHARE return to reset          registers after the release, before any    while CTRL.ENABLE is 0) and
       values while the registers still show             lookup port opens.                         +test=reg_reset (SHARE changed
       the values software wrote.                                                                   before the reset)
DR-21  The fill beat enters west and the        high     The middle band holds a 12 um logic row    global route of the top with     open
       staging macros stand east of the                  above and below the directory, and the     overflow 0 before detailed
       directory, which blocks M1 to M6, so              fill flow runs east-west there on M2, M4   routing, the floorplan check of
       about 580 nets of one 512-bit flow must           and M6.                                    the channels
       pass it. One 12 um channel has about 350
       usable M4 and M6 tracks.
DR-22  Most of the top's hold buffers pad port  medium   A trunk from the clock pin to a hub in the make layout-metrics on the       closed
       inputs by about 80 ps (the 5% derates             band and no root delay at any level take   routed top: hold buffers under
       over the whole latency) and keep 30 ps            the mean clk arrival from 626.7 to 521.5   10% of cell area
       in shift mode, which the new outline              ps, shift mode keeps the specification's 8
       does not move.                                    ps, the top's chains are ordered by clock
                                                         leaf after the tree, and the clock mux's
                                                         shift input takes the trunk's end.
DR-23  The first pass's worst top drop was      medium   Bumps placed again for the new die with a  sign-off ir at the partitions,   closed
       16.64 mV at bank 3's south-west end, a            bump of each rail within half a pitch of   the top's drop check at the
       die corner, 3.06% with the bank's own.            every corner (M9 straps symmetric across   corners of the new die
       The revision puts bank 0 into the other           the core), every bump on a crossing of its
       west corner.                                      rail's M9 and M8 straps, and the bank's M5
                                                         straps every 2.7 um.
====== ======================================== ======== ========================================== ================================ ======

2 Status
========

The status of DR-11, DR-12, DR-14 and DR-21 to DR-23 was taken from the
make signoff of release 1.0 (commit f2b556a, run record "Release 1.0: make
signoff from a clean checkout"), that of DR-18 on commit 2c1a77c (the reset
crossing run record), and the rest on commit 5bde96a. The top-level testbench ran with
``signoff run signoff/csc_top.toml --only bench``, and all eleven runs passed
in 87 s. Both models were compiled with Rumur 2025.02.02 and cc -O2 -mcx16
and run with two threads, with no error: the protocol model in 99 s
(2,262,679 states) and the pipeline model in 67 s (3,614,896 states), both
within the five-minute limit.
At 5bde96a flat timing, clock tree synthesis, routing and every sign-off
check beyond the testbench had not been run. The covering result of each
finding is listed below.

====== ======= ===================================================================
ID     Status  Result, or what is missing
====== ======= ===================================================================
DR-01  closed  write_read passes, and the pipeline model (FORWARD_FIX, case B-A)
               runs without error.
DR-02  closed  shared_race passes (owner and reader writes at offsets -10 to 10),
               and the pipeline model runs without error.
DR-03  closed  shared_race passes (owner write misses while the readers hold
               the line), workload gives update_latency_max 8 against 11, and
               the protocol model runs without error.
DR-04  closed  conflict passes, and the pipeline model (RESERVE_FIX, case B-B)
               runs without error.
DR-05  closed  The protocol model's deadlock check finds no error, and
               evict_inclusion passes (the owner drops a line while a reader
               misses on it).
DR-06  closed  workload passes and gives lookups_per_cycle 1.000 against the
               limit of 1.0 (commit 8ef89ce, with a 16-entry write buffer).
DR-07  closed  miss_chain and shared_race pass with owner writes every cycle
               while other stages miss, within the watchdog. The protocol model
               checks only that a drained state stays reachable, not the stated
               arbitration (protocol document, section 6).
DR-08  closed  backpressure passes (mem_ready low for 160 cycles while 64 dirty
               lines are evicted and 24 connections miss).
DR-09  closed  core_reset passes, with 41 stale beats returned after its resets.
DR-10  closed  reg_reset passes, and the four-state reset check (make xcheck,
               runs/xcheck.rst) finds every control output known after reset.
DR-11  closed  The flat timing run (make flat-timing, every level's routed
               netlist and parasitics, layouts of commit 5549e35) puts every
               clk sink at 412.0 to 479.3 ps at SS (595 ps), a window of
               67.3 ps (100 ps), and clk_reg at most 479.3 ps (714 ps), with
               the trunk to the hub in the middle band. Every class lies
               inside its budget in the specification, section 9.2, which
               bounds each segment from above.
DR-12  open    Sign-off's drop check with the bumps as sources (38 um per
               rail) judges the bank and the directory against 0.5%. At the
               top it feeds each partition at one point, so a bank's whole
               current flows along its pin straps to one column (the tool row
               csc_top:ir:* of the open items). The project's drop check of
               the top (make top-ir) stands in. It loads each partition's
               cells at the nearest points of its supply pins and its SRAMs
               over their outlines, solves the top's grid from the bump points
               on the crossings of each rail's M9 and M8 straps in the
               router's solver and in OpenROAD's, and judges each solver's
               worst drop against 2.5% and each partition's sum with its own
               drop against 3%.
DR-13  closed  The floorplan check of the top passed at commit 4513c00 (placement
               run record). CI runs the check on every level.
DR-14  closed  The whole sign-off of the routed top meets setup and hold at
               every corner and mode, every port budget included: setup +27.8 ps at SS, hold +3.2 ps
               at worst (shift mode, TT).
DR-15  closed  shared_race passes its rejoin cases (with mem_ready held low, a
               reader misses, then the owner or stage 0 evicts its dirty line and
               a stage looks it up again), and the protocol model (REJOIN_FIX,
               case P1) runs without error.
DR-16  closed  shared_race passes updates against reads in flight and reader
               writes at 13 offsets, and the pipeline model (UPD_DONE_FIX, cases
               B-C and B-G) runs without error.
DR-17  closed  workload gives update_latency_max 8 against 11, and shared_race
               passes owner writes every cycle while stage 0 misses, with
               readers reading 11 and 12 cycles after each write.
DR-18  closed  The reset crossing test (make reset-crossing, commit 2c1a77c)
               passes its 40 cases. rst_n alone and s_axi_aresetn alone are
               asserted at ten offsets from one clk cycle before to three
               quarters of a cycle after a clk_reg edge, and as the domain
               clears, its registers that feed the other domain are forced to
               X and, in a second set, to their complement. The running domain
               stays known and equal to an undisturbed top in every cycle.
               Copies without the counter block or the register sampling block
               fail all 20 cases of their reset (make reset-crossing-bad).
               reg_reset passes the SHARE write racing the register reset at
               eight offsets. The test runs on the RTL only, and sign-off's
               crossing check of the routed top does not judge reset-domain
               crossings.
DR-19  closed  core_reset passes two core resets in a row with beats of both
               earlier epochs held back.
DR-20  closed  core_reset and reg_reset pass for SHARE (owner 0 kept across a
               core reset). core_reset also resets the core while CTRL.ENABLE is
               0: with requests waiting, every lk_ready stays low for 100 cycles
               after INIT_DONE, CTRL reads 0, and lookups resume once ENABLE is
               written. The case came with commit 931c4fa and passed in
               sign-off's mutant runs of commit e28026e (mutant run record).
DR-21  open    The top's global route left no gcell edge over its track count,
               but 86 edges, one track each on M2, M4 and M6, over the
               capacity that the router's layer adjustments leave, so the
               test's overflow of 0 is not met; detailed routing then ended
               with 0 violations, and the floorplan check and the layout
               metrics' channel checks pass.
DR-22  closed  Hold buffers are 8.25% of the top's cell area (4,460
               buffers) against 10% (make layout-metrics on the routed top
               of commit 5549e35), from 21.93% at release 1.0. The tree stage
               and global routing estimate their wires from the extraction
               rules, hold repair keeps no slack in hand beyond its margin,
               and the routed ECO reads sign-off's extraction (run record of
               the closure, section 7).
DR-23  closed  Sign-off's drop check passes at the bank and the directory.
               The top's drop check of DR-12, with the bump points on strap
               crossings, is within 2.5% at the top and within 3% with each
               partition's own drop under both solvers on the layout of
               commit 0a85f63 (run record "Static drop of the top with the
               partitions loaded", section 3).
               Sign-off's own figure at the top stays a tool row (DR-12).
====== ======= ===================================================================

One case outside the reviews was found and fixed. A reader bank's chain
that follows a replayed evict carried the evicted line's shared word into its
new head, and the retry's newer fill then took that old word as word 1. The
conflict run showed it once the fill link's timing changed (a stage-3 read
answered owner write 4 of 6), and the retry now drops the word in reader
banks (commit 719abf2, bank micro-architecture, section 5.3). The conflict
run passes with the fix.

A second case was found by the testbench's write race on a busy reader
(core_reset run). An owner update that patched a reader's write-buffer entry
left an older update of the same line in the pending-update table, and that
older word later completed over the newer one. The update now replaces a
pending word of its line as well, and the buffer takes the update after any
pending word in the same cycle (the core_reset run passes).

A third case outside the reviews was found by sign-off's netlist simulation
from random starts and traced in the RTL. An owner update that reached a
reader bank in the cycle that the connection's fill was at L1 patched the
fill and also took a pending-update entry. That entry's read-modify-write
read the row before the fill had written it, and a row whose random contents
looked like a single-bit error was counted as a corrected word (register
ECC_CORR). An update that meets an operation in L1 to L3 that will enter the
whole line in the write buffer now takes an entry that waits for that buffer
entry and never reads its macro (commit b1ae7a3). The netlist runs of the
whole sign-off judge it (section 2).

A fourth case outside the reviews is partly mended. An update waited at a
reader bank while that bank's own lookups kept its data macro busy, 17
cycles from the owner's write at eight miss entries. A reader now holds its
lookup port while two pending updates wait for their data macro
(specification, section 2.3), and the listed pressure run asserts the
11-cycle bound in every cycle. The owner writing 16 lines of one reader
macro every cycle or every second cycle still takes 14 cycles (signoff/pending,
update_latency_owner_stream). Updates that met a reader's inbound queue
behind FILLs held by that reader's chain replay waited for them, lowered its
dch_ready, and held the updates of the other reader too, because the
directory keeps its updates in order. The queue now keeps updates in a list
that no message holds, and a reader's messages never lower its dch_ready
(Hillock-CSC stage bank micro-architecture, section 4.1).

A fifth case outside the reviews was found by the testbench. Each bank
reading twelve lines with two detected words each in a burst counted 64 of
the 96 words in ECC_DET, because a bank's three-bit backlog of detected words
wrapped, and an update's read-modify-write did not count an uncorrectable
word 0. The interface specification requires every word to be counted. Each
bank now sends the number of corrected and detected words of every cycle,
the update read's included,
and the top adds the four banks' counts, so no backlog is kept. The listed
ecc run reads twelve lines a bank on consecutive cycles, with two inverted
check bits in each word and then with one, and requires ECC_DET and ECC_CORR
to grow by exactly 96.
