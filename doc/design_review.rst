=====================================
Hillock-CSC design review
=====================================

1 Findings
==========

The findings below come from two reviews of the plan, made before design work
from the requirements and the plan alone, and each was shown with a failing
case. DR-01 to DR-14 come from the first review and DR-15 to DR-20 from the
second. The plan and the specification carry every fix. A finding stays
open until the test or run that covers it exists and passes. Bench runs are
named by their plusarg (+test=NAME), and the models are the protocol and
pipeline Murphi models.

The findings are listed below.

====== ======================================== ======== ========================================== ================================ ======
ID     Failing case                             Severity Fix, or reason for none                    Test or run                      Status
====== ======================================== ======== ========================================== ================================ ======
DR-01  A write of connection X at edge 0 and a  high     L2 compares set and way with L3 to L5 and  +test=write_read, pipeline model open
       read of X at edge 1. The write is still           the write buffer and takes the youngest
       in L3 to L5 when the read checks the              match.
       buffer, so the read returns the old
       context.
DR-02  A reader-bank write reads the entry      high     The write buffer is the only macro writer, +test=shared_race, pipeline      open
       before an update arrives and writes the           and arriving updates patch word 1 of       model
       old word 1 back over it, since no SRAM            matching operations in L3 to L5 and of
       has a write mask.                                 buffer entries.
DR-03  The owner's write misses and its update  high     The owner sends its update from L2 for     +test=shared_race, workload      open
       waits for a memory fill, so readers               every write, hit or miss, and a REFRESH    (update_latency_max), protocol
       return the old shared word for hundreds           answer includes chained writes.            model
       of cycles.
DR-04  A bank misses on Y and picks victim C,   high     The miss entry keeps the victim. Requests  +test=conflict, pipeline model   open
       which stays valid until the fill. A               to it miss and refetch behind the write-
       write to C then hits the reserved way             back, and a reserved way never hits.
       and is overwritten by the fill, and a
       reader keeps answering C after its
       updates stopped.
DR-05  The owner drops X while a reader misses  high     REFRESH and INVAL are always answered,     protocol model (deadlock),       open
       on it. REFRESH finds nothing and no               with "not held" when the line is gone, and +test=evict_inclusion
       answer is sent, so the reader's fill and          the fill is then requested again behind
       chain hang.                                       the write-back.
DR-06  Reads and writes cost macro port cycles, high     Writes without a shared copy skip the      +test=workload                   open
       not L0 slots. Writes that read first,             read, forwarding skips reads, updates take (lookups_per_cycle with a same-
       updates in L0 slots and first fills all           no L0 slot, the invalid way rotates, and   way mix)
       in way 0 make a reader stage at line              the specification gives a port-cycle
       rate need 1.12 accesses per cycle on one          budget per macro.
       macro.
DR-07  The owner writes resident connections    high     Other directory work gets one read-modify- +test=shared_race (owner burst   open
       every cycle. Strict update priority               write after waiting 8 cycles, and the      while other stages miss),
       takes every directory cycle, so other             owner's sustained rate (0.75 per cycle) is protocol model
       banks' fills are never served.                    stated.
DR-08  mem_ready is low for 100 cycles. A fill  high     A fill's staging entry is taken before its +test=backpressure               open
       request waits at the head of the east             request enters the FIFO, from entries kept
       FIFO while write-backs fill the staging           for fills.
       buffer, so it never gets an entry.
DR-09  rst_n pulses with fills outstanding.     high     Requests and beats carry a tag with the    +test=core_reset                 open
       After the sweep a stale beat for X                staging index and an epoch bit, and beats
       answers a new request for Z and is                of the old epoch are dropped.
       installed under Z's tag.
DR-10  A register reset alone returns SHARE to  high     The core keeps copies of CTRL and SHARE    +test=reg_reset, four-state      open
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
DR-13  The staging macros (93.6 um stacked) do  medium   The north band spans the bank column only, floorplan check in CI (macro     open
       not fit in the spine's north region               and the spine reaches the north edge.      orientation, keep-outs,
       under a band that spans the die.                                                             channels)
DR-14  A response register clocked at about 550 none     No fault. Port budgets count from the mean sign-off constraint and slack    open
       ps seemed unable to reach its pin by 490          clock arrival at the registers, which the  checks at the top
       ps after the clock port.                          plan now states.
DR-15  Bank 0 writes dirty C back after a fill  high     A write-back during a fill marks the       +test=evict_inclusion, protocol  open
       request F for C has left, then looks C            tracker entry, and the writer, and the     model
       up again and joins F, whose beat holds            readers when the writer is the owner, are
       the older memory data. If the owner did           served by a second fill behind the write-
       this, readers get an old shared word.             back.
DR-16  A reader's update patches only a read in high     Only a patched write or buffer entry       +test=shared_race, pipeline      open
       flight and is then dropped, or its later          completes an update. Otherwise it stays    model
       read-modify-write fetches an old word 0           pending and is matched again when its
       and overwrites a newer write.                     macro read is granted.
DR-17  An owner write burst while other         high     The directory lowers the owner's           +test=shared_race, workload      open
       directory work waits queues updates               dupd_ready for two cycles ahead of each    (update_latency_max)
       behind successive read-modify-writes, so          read-modify-write, and the update figure
       they reach readers at edge 13, and the            is taken at the reader's input register.
       figure hides it because arriving updates
       patch lookups in L3 to L5.
DR-18  A reset asserted shortly before a clock  high     A reset reaches a domain's flip-flops at a +test=core_reset and             open
       edge clears the CTRL load strobe and its          clock edge, and a reset request first      +test=reg_reset with the reset
       data bits at different times, so the              blocks the signals that cross into the     asserted at every phase, the
       core's copy loads a mix or goes                   other domain before its own domain clears. four-state reset simulation and
       metastable. The same holds for event                                                         the sign-off crossing check
       pulses into the counters.
DR-19  Two core resets toggle the one-bit epoch high     Outstanding marks of fill entries are      +test=core_reset (two resets     open
       back, so an old beat matches a new                cleared only while both resets are         with beats of both epochs due)
       request with the same staging index.              asserted, and an entry is reused only
                                                         after its old beat arrives.
DR-20  After a core reset alone the core's      high     The core's copies are reloaded from the    +test=core_reset (SHARE and CTRL open
       copies of CTRL and SHARE return to reset          registers after the release, before any    changed before the reset)
       values while the registers still show             lookup port opens.
       the values software wrote.
====== ======================================== ======== ========================================== ================================ ======

2 Status
========

At this revision no testbench run, model, flat timing run or sign-off check
named above has run on the design, so every row is open. A row is closed with
the run that passed, in the run records.
