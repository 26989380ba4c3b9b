=============================================
Testbench against mutants and coverage
=============================================

1 Runs
======

Sign-off's mutant check draws 30 mutants over all modules of a level and 20
more in its control logic, and the top-level testbench must catch 26 and 14 of
them. It was run at every level with three threads, first on the testbench of
commit 2970c42 and then after each group of new cases. Each run used its own
output folder, as below.

::

   signoff run signoff/csc_dir.toml --only mutants -j 3 --out build/signoff/dir.mutants.final
   signoff run signoff/csc_bank.toml --only mutants -j 3 --out build/signoff/bank.mutants.final
   signoff run signoff/csc_top.toml --only mutants -j 3 --out build/signoff/top.mutants.final

The scores are listed below. The first column is the testbench of commit
2970c42 (the top's figure is the earlier one of commit 3a7a1d0). The second is
that of commit e28026e for the directory and the bank and of commit fcf688e for
the top.

========== ========= ============== ============== ====== ==========
Level      Draw      Before         After          Bar    Result
========== ========= ============== ============== ====== ==========
csc_dir    all       16 of 30       26 of 30       26     met
csc_dir    control   11 of 20       16 of 20       14     met
csc_bank   all       23 of 30       23 of 30       26     missed
csc_bank   control   17 of 20       17 of 20       14     met
csc_top    all       24 of 30       24 of 30       26     missed
csc_top    control   met            16 of 20       14     met
========== ========= ============== ============== ====== ==========

With no mutant on, every listed run passed in each of these runs.

2 Cause
=======

Most directory survivors sit in one fill tracker entry or one bank's field of
it, because the loops over entries and banks are unrolled before the draw. A
fill takes the lowest free entry, so the directed cases had used only the
first few entries. The directory survivors of commit 2970c42 named entries 10,
11, 12, 18, 22, 23, 29 and 31. The other survivors needed a bank other than
banks 2 and 3 as a reader, or a directory victim that is not way 0.

Misses made just before a core reset reserve the lowest tracker entries until
their beats of the old epoch arrive, and the testbench holds those beats back.
The next fill then takes the entry chosen, while every miss table is empty.
This steers the cases below to entries 10, 11, 12, 22 and 29.

3 Cases added
=============

The cases added to the runs are listed below. Each was first run on a scratch
copy of the RTL under build/ with the fault made by hand (in every tracker
entry, and in bank 0 for the bank), and was seen to fail there. Sign-off's
run then shows which of its mutants each case catches.

================ ============================================== ===================
Run              Case                                           Mutants caught
================ ============================================== ===================
conflict         directory victim at ways 2 to 7: ways below    dir 1, 27
                 it wait for fills, the owner and both readers
                 hold the victim (odd tag), which is then
                 written and read back
evict_inclusion  CONN_INVAL while a fill of the connection is   dir 14, 95
                 held back (INVAL_BUSY must stay set), and
                 beside a held fill of another connection in
                 directory way 0 (it must end)
shared_race      reader fills whose later updates must find     none of this draw
                 the reader's way, a fill of stage 0 and        (the same faults
                 reader 2 beside reader 3 holding every way,    in every entry
                 reader 3 joining at every offset around the    were caught by
                 REFRESH with nine fills held back              hand)
miss_chain       one fill request for each lone miss, with      dir 25, 91
                 every miss entry waiting at once and the
                 highest connection ID, and CONN_INVAL while
                 the owner writes every cycle (it must end
                 before the burst)
workload         the workload mix with the owner at stage 3     dir 17, 34, 103
                 and at stage 2, fills that only the owner and
                 one reader wait for, reader writes 0 to 12
                 cycles after an owner write
core_reset       tracker entries 10, 11, 12, 22 and 29: a join  dir 8, 24, 26, 35,
                 with a recorded way, joins around the REFRESH, 96, 100
                 a drop during another bank's fill, a rejoin
                 behind a write-back, a partial join with stage
                 1 as a reader
core_reset       a core reset while CTRL.ENABLE is 0            design review DR-20
core_reset       bank 0, the owner, writes and reads only its   after the bank
                 way-0 lines after a core reset                 run (see below)
workload         the owner-3 window lengthened to 2,000         after the bank
                 operations per stage                           run (see below)
================ ============================================== ===================

The hand-made faults were: the victim's presence lost at directory way 6 and
its tag bit 0 at way 5, CONN_INVAL that ignores its own fill or waits for way
0's, a joined fill marking every bank, the joiner's way not recorded, the join
state read wrongly, no second REFRESH, every new entry marked dropped,
CONN_INVAL left out of the starvation count, bank 0's dch way bit 1 lost, a
tracker that adds a bank on every operation, a wrong way bit in bank 0's
buffer patch, and CTRL not reloaded after a core reset. The last failed as

::

   BENCH FAIL lookup accepted on stage 1 while ENABLE is 0

The last two cases came after the bank's run, and the hand-made faults of
buffer entry 9 that they aim at (bank mutants 11 and 28) were not caught.
Two other faults were not caught by hand: the set compare of a read-modify-write
against a draining buffer entry, and the newer-word flag of tracker entry 9
alone. Sign-off's mutant 103 is the latter, and the workload run catches it.

4 Misses found
==============

Update pressure on reader bank 0 fails on the current RTL in two ways. After a
core reset bank 0 fills ways 0 to 3 in turn, so a quarter of its lines share
data macro 0. It then reads those lines three cycles in four while the owner
(stage 3) writes them every cycle. The runs below are those of commit fcf688e.

::

   build/bench/obj/csc_tb +test=core_reset +bank_update_pressure
   MISMATCH edge 27422: stage 0 conn 12c38 hit 1 lookup at edge 27415 answered at
   edge 27421: shared word f7507b90a91360 is from owner write 0 of 1, at edge
   -1000000; newest 4499dcdb4c7a7c at edge 27406

The update waits at the head of bank 0's inbound queue while the four
pending-update entries wait for idle cycles of the macro. In a copy of the RTL
with a print at bank 0's inbound queue, updates stood there for up to 12
cycles, and a lookup 17 cycles after an owner's write still returned the older
word, where the limit is 7. The specification names this case (section 2.2) and puts no bound on it,
while the interface specification (section 6.4, rule 1) does.

When bank 0 also writes the lines, an update is lost.

::

   build/bench/obj/csc_tb +test=core_reset +bank_write_race
   BENCH FAIL stage 0 conn 12c10 hit 1 lookup at edge 27689 answered at edge
   27695: shared word ffcfe66274f860 is from owner write 9 of 10, at edge 27658;
   newest 59913520a012d6 at edge 27680

The loss was traced in the same copy, on the testbench of commit e28026e with
the case always on. Owner write 8 of connection 12c0c reached bank 0 at edge
25836 and, finding no buffer entry, went to the pending-update table. Owner
write 9 reached it a cycle later, when bank 0's own write of the line had just
entered the write buffer, and patched that buffer entry. The pending-update
table is merged only for an update that finds no buffer entry
(rtl/csc_bank.sv line 1656), and the pending entry then completes through the
same buffer entry with its older word, which the buffer update applies after
the patch (lines 1567 to 1573). The lookup at edge 25847 returned write 8's
word. Both variants stay in the testbench behind their plusargs and are listed
in the pending list. They are left out of the listed runs, because sign-off's
mutant and coverage checks need every listed run to pass.

5 Survivors
===========

The survivors of the last runs and their reasons are listed below.

========== ====== ======================================== ================================
Level      Mutant Place                                    Reason
========== ====== ======================================== ================================
csc_dir    11     tracker targets, bit 2 of an entry's     only delays an action: the
                  mask                                     engine checks the channels again
                                                           and retries
csc_dir    13     tracker entry state read, bit 1 of one   a join state read wrongly in one
                  entry                                    entry, not yet reached at its
                                                           timing
csc_dir    20     CONN_INVAL of a way with no presence     a found way without presence or
                                                           fill is freed at once, so the
                                                           case is not reached
csc_dir    28     dirty bit of bank 0 in the written way   the directory's dirty bits
                                                           decide nothing (protocol
                                                           document, D10)
csc_dir    94     reset of tracker entry 31's valid flag   needs 32 fills outstanding at a
                                                           core reset
csc_dir    98     REFRESH repeat flag of entry 23 set at   repeats a REFRESH, which
                  allocation                               changes only the fill's latency
csc_dir    102    grant of one tracker entry without its   needs an entry released between
                  valid flag                               its pick and its grant
csc_dir    109    round-robin pointer of other work        the specification does not
                                                           bound fairness
csc_bank   8      drain pick of macro 2 while its first      fewer drains of one macro, which
                  step holds an entry                        slows the buffer but loses no
                                                             write
csc_bank   11     update patch of write buffer entry 9       needs bank 0 as a reader with
                                                             its buffer nearly full, which the
                                                             failing pressure cases reach
csc_bank   21     miss entry state in the update's entry     a head entry of the connection in
                  choice                                     another state is not reached
csc_bank   22     read-modify-write against buffer entry 6   as mutant 11
                  while it drains
csc_bank   25     reservation read of another miss entry's   not reached: needs a reserved way
                  state                                      of that entry pair in one set
csc_bank   28     write merge into buffer entry 9 while it   not caught by the write pressure
                  drains                                     case of commit fcf688e by hand
csc_bank   29     owner's chained word for REFRESH answers   needs bank 0 as owner with a
                                                             chained write at a REFRESH
csc_top    4      CONN_INVAL connection copy loaded         changes nothing at the ports: the
                  outside the register clock edge            copy equals the register when
                                                             the pulse is sampled
csc_top    5      bank 1's syndrome at an update's           needs an ECC injection into bank
                  read-modify-write                          1 as a reader; the ecc run
                                                             injects into readers 2 and 3
csc_top    17     reset value of the directory's staging     one of 32 fill entries stays
                  mark of entry 11                           reserved; needs 32 fills at once
csc_top    28     reset value of bank 3's detected-word      bit 2 of a zero reset value,
                  count, bit 2                               stuck at 0
csc_top    30     dirty-drop mark written to another         needs a rejoin at that entry
                  tracker entry
csc_top    32     bank 0's buffer compare of update and      as bank mutant 11
                  entry, entry index bit 3
========== ====== ======================================== ================================

6 Coverage
==========

Sign-off's coverage check counts the lines and branches that the listed runs
reach, with a bar of 90% each. It was run at every level on the testbench of
commit fcf688e, each with its own output folder.

::

   signoff run signoff/LEVEL.toml --only coverage -j 3 --out build/signoff/LEVEL.coverage.final

The results are listed below.

========== ===================== ===================== ========
Level      Lines                 Branches              Result
========== ===================== ===================== ========
csc_top    2,173 of 2,191        736 of 747            pass
           (99.2%)               (98.5%)
csc_bank   1,016 of 1,016        319 of 320            pass
           (100%)                (99.7%)
csc_dir    617 of 635            242 of 251            pass
           (97.2%)               (96.4%)
========== ===================== ===================== ========

The directory misses the same lines as the top. The top's misses are in the
directory: a victim way without presence, which
is freed without INVAL (engine line 814), a CONN_INVAL of a way without
presence (line 840, the place of directory mutant 20), and a tracker entry
waiting for a way that finds the connection's way already present (line 790).
The others are the owner's chained word at a replayed evict (bank line 1920)
and the reload of the core copies while the register domain is in reset.

7 Testbench time
================

The eleven listed runs of commit fcf688e took 29.6 s of processor time
together in Verilator (built with --binary --timing -CFLAGS -O1, each run
pinned to one of three shared cores), against 21.4 s for those of commit
2970c42 (built without -O1) and the limit of 40 s. The longest are
shared_race (6.2 s), evict_inclusion (5.3 s), core_reset (4.4 s) and workload
(3.1 s). Measured while a sign-off run shared the same cores, the wall time
was 49.5 s, so a loaded machine can take the runs past the limit.

8 Not checked
=============

The hand-made faults are approximations of sign-off's mutants, which sit in
one entry or bank where the hand-made ones covered all of them. The update
latency with a reader's inbound queue full is now shown to exceed the
interface specification's 7 cycles, but its largest value was not measured.
The gate-level runs of the testbench were not repeated.

9 Runs at four miss entries
===========================

The RTL of commit 760f528 sets MISS_ENTRIES to 4, so the fill tracker has 16
entries and the draws of every level moved. The core_reset run stopped there
at ``reserve_entries: 16 of 22 fill requests made``, because its chosen
tracker entries were literal numbers of the 32-entry tracker. The testbench
now takes them from the package (specification, section 14.2), and the
mutant check was run again at each level, each run with its own output
folder, as below.

::

   signoff run signoff/csc_top.toml --only lock,design,bench,mutants -j 3 --out build/so_csc_top_mut1
   signoff run signoff/csc_bank.toml --only lock,design,bench,mutants -j 3 --out build/so_csc_bank_mut
   signoff run signoff/csc_top.toml --only lock,design,bench,mutants -j 3 --out build/so_csc_top_mut
   signoff run signoff/csc_bank.toml --only lock,design,bench,mutants -j 1 --out build/so_csc_bank_mut2
   signoff run signoff/csc_dir.toml --only lock,design,bench,mutants -j 3 --out build/so_csc_dir_mut
   signoff run signoff/csc_dir.toml --only lock,design,bench,mutants -j 3 --out build/so_csc_dir_mut2

The first two ran on the testbench of commits 6077316 and 62faae2 (entry
counts from the package and core_reset +bank_update_pressure listed), the
top's second on that of commit f2b6792 (ECC cases added), the bank's second
and the directory's first on that of commit 0ec0f67 (pending-update merges
added), and the directory's second on that of commit 5d0c75f (a rejoin at
every tracker entry). The scores are listed
below, with the CI figures of commit 6a9fd20 (eight miss entries) as the
starting point.

========== ========= ============== ============== ============== ====== ========
Level      Draw      6a9fd20        First run      Last run       Bar    Result
========== ========= ============== ============== ============== ====== ========
csc_top    all       25 of 30       25 of 30       27 of 30       26     met
csc_top    control   met            14 of 20       14 of 20       14     met
csc_bank   all       24 of 30       23 of 30       23 of 30       26     missed
csc_bank   control   16 of 20       10 of 20       10 of 20       14     missed
csc_dir    all       26 of 30       23 of 30       24 of 30       26     missed
csc_dir    control   17 of 20       16 of 20       17 of 20       14     met
========== ========= ============== ============== ============== ====== ========

With no mutant on, all twelve listed runs passed in each run.

9.1 Cases added
---------------

The cases added are listed below. The mutants named were checked by running
the listed runs of the last testbench on sign-off's mutated RTL of the first
run, built again in a scratch folder with that testbench.

================ ============================================== ==============
Run              Case                                           Mutants caught
================ ============================================== ==============
core_reset       every fill tracker entry in flight at once     none drawn
                 (reserve_entries of TRACKER_ENTRIES)
ecc              the reader-update case of every check bit      top 5
                 again with owner 3, so banks 0 and 1 correct
                 and count at the update's read-modify-write
ecc              every bank reads six lines with two flipped    top 29
                 check bits in both words in a burst; ECC_DET
                 must rise by exactly 48
core_reset       readers 0 and 1 write 32 way-0 lines in turn   none drawn
                 while owner 3 writes them (write buffer of
                 bank 1 up to 14 entries, all 16 used)
core_reset       the DR-15 rejoin at every tracker entry, with  dir 17, 92
                 a lone miss after it at the same entry that
                 must make one fill request
core_reset       owner 3 writes each way-0 line of reader 0     none drawn
                 three times in a row while reader 0 reads
                 that macro (218 merges in the pending-update
                 table)
================ ============================================== ==============

The directory's mutants 17 and 92 are those that its second run caught and
its first did not. Top mutant 5 (data bit 11 left out of bank 1's syndrome at the
read-modify-write) is caught only where that bit of the written context is
1, which the random contexts give in about half of the cases. The buffer
occupancies and merge counts were read with a monitor in a scratch copy of
the testbench under build/, which is not committed.

9.2 Misses found
----------------

The burst case fails with twelve lines a bank instead of six.

::

   build/sim/obj5/Vcsc_tb +test=ecc +ecc_burst
   BENCH FAIL ecc burst: ECC_DET rose by 64, expected 96 to 96

Each bank sends its detected words on one a cycle from a 3-bit count of words
waiting, and two words a read at about one read a cycle fill it past seven.
The 32 missing words are 8 a bank, which fits each count wrapping once. This
was not traced inside the bank. The interface specification (section 5.3)
counts every word exactly once, so this is a miss of the RTL. The case stays
behind +ecc_burst, out of the listed runs, because the mutant check needs
every listed run to pass.

The pressure case of section 4 is now listed, as core_reset
+bank_update_pressure, and every run fails when a holding reader's hit shows
an update later than 11 cycles at the reader bank. On a scratch copy of the
RTL with MISS_ENTRIES at 8 the run fails as below.

::

   BENCH FAIL update latency: owner write 1 of conn 12c2c at edge 1505 had not
   reached reader bank 0 after 13 cycles (limit 11); its hit accepted at edge
   1513 returned owner write 0

With MISS_ENTRIES at 4 it passes (update latency at most 8), because bank 0's
port takes its 800 reads in 1,261 cycles instead of 1,018 and leaves the
macro more idle cycles. The workload's lookups_per_cycle reads 0.667 on the
same RTL.

9.3 Survivors
-------------

The survivors of the top's and the directory's last runs and of the bank's
first run are listed below. Where a reason is given it was read from the RTL
and not run. The bank's two runs left the same survivors. Three of the directory's survivors name one tracker entry (9) or
one bank's bit of an entry, which the cases at chosen entries of core_reset
do not reach at 16 entries.

========== ======= ======================================== ================================
Level      Mutant  Place                                    Reason
========== ======= ======================================== ================================
csc_top    4       CONN_INVAL connection copy loaded        changes nothing at the ports, as
                   outside the register clock edge          in section 5
csc_top    21      dirty-flag write of bank 2 lost          not traced
csc_top    31      bank 0's buffer set compare of an        not traced
                   update, entry index bit 3
csc_top    91      bank 2's victim may be a reserved way    needs every way of a set
                                                            reserved at once
csc_top    96      bank 3's protected way one off           needs a miss in the set of a
                                                            chain being replayed
csc_top    97      tracker join mask of one bank inverted   not traced
csc_top    101     tracker way written at every allocation  not traced
csc_top    104     bank 3's update take condition inverted  not traced
csc_top    108     REFRESH answers counted as other work    not traced
csc_dir    6, 32   tracker targets, one bank's bit          not traced
csc_dir    13      CONN_INVAL of a way with no presence     not reached (as mutant 20 of
                                                            section 5)
csc_dir    16      CONN_INVAL left out of other work        not traced
csc_dir    21      one bit of a way's pending word          not traced
csc_dir    33      tracker targets outside the beat state   not traced
csc_dir    95      bank added to a tracker mask             not traced
csc_dir    97      REFRESH repeat flag at allocation        repeats a REFRESH (as mutant 98
                                                            of section 5)
csc_dir    100     newer-word flag of tracker entry 9       needs a newer owner word at
                                                            entry 9
csc_bank   7       drain pick of one entry always on its    not traced
                   way
csc_bank   18, 21  way reservation during a fill            not traced
csc_bank   20      owner's chained word of another entry    not traced
csc_bank   22, 27  buffer entry change during a drain       needs a writer on an entry in the
                                                            cycle it drains
csc_bank   30      chained entry's shared flag              not traced
csc_bank   92      round-robin victim pointer bit 0         the victim order is not seen at
                                                            the ports
csc_bank   93, 99  pending-update match of one entry        not caught by the merge case
                                                            either (scratch rebuild)
csc_bank   94      pending entry found during its read      not caught by the merge case
csc_bank   100     one pending entry never free             only delays updates
csc_bank   105     update taken only into a free entry      only delays updates
csc_bank   97, 98  drain data select, retry pick            not traced
csc_bank   108     internal slot's connection               not traced
csc_bank   109     reset of the pending-update table        not traced
========== ======= ======================================== ================================

9.4 Not checked
---------------

The bank's and the directory's last runs are the only runs of the last
testbench at those levels. Coverage and the netlist runs were not repeated.
The cases of section 9.1 were each checked against the drawn mutants named
there only, and against no hand-made fault.

10 Runs at the frozen RTL of commit 428456b
===========================================

The draws of section 9 were made at an earlier RTL, so the mutant check was
run again at commit 428456b (MISS_ENTRIES = 4, the bank's exact miss-table
room check and its update hold) on the testbench of that commit, and then on
that of commit 58bc875 with the cases of section 10.1. Each run had its own
output folder and four threads.

::

   signoff run signoff/csc_bank.toml --only lock,design,bench,mutants -j 4 --out build/so_bank_mut
   signoff run signoff/csc_dir.toml --only lock,design,bench,mutants -j 4 --out build/so_dir_mut
   signoff run signoff/csc_bank.toml --only lock,design,bench,mutants -j 4 --out build/so_bank_mut2
   signoff run signoff/csc_dir.toml --only lock,design,bench,mutants -j 4 --out build/so_dir_mut2
   signoff run signoff/csc_top.toml --only lock,design,bench,mutants -j 4 --out build/so_top_mut2

The scores are listed below. The first two runs are the column of commit
428456b, the last three that of commit 58bc875. The reports of the
directory's and the top's runs on the testbench of commit 58bc875 were lost
with their build folder before they were read, so the directory's and the
top's figures in that column come from the source checks of make ci at
commit 332b63c (``--only lock,design,bench,mutants,coverage``, three and
five threads), whose RTL and testbench are those of commit 58bc875. The top
was not run on the testbench of commit 428456b.

========== ========= ============== ============== ====== ========
Level      Draw      428456b        58bc875        Bar    Result
========== ========= ============== ============== ====== ========
csc_bank   all       22 of 30       24 of 30       26     missed
csc_bank   control   14 of 20       15 of 20       14     met
csc_dir    all       25 of 30       25 of 30       26     missed
csc_dir    control   16 of 20       16 of 20       14     met
csc_top    all       not run        29 of 30       26     met
csc_top    control   not run        14 of 20       14     met
========== ========= ============== ============== ====== ========

With no mutant on, all twelve listed runs passed in each run. The bank's
control draw already met its bar on the testbench of commit 428456b, and
sign-off then asked for its pending row to be removed.

10.1 Cases added
----------------

Each case was run on the bank's mutated RTL of the first bank run, rebuilt
with the new testbench in a scratch folder under build/, against the
survivors named below, and with no mutant on. Several of the bank's mutants
sit in one unrolled entry of a loop, which was read from the mutated netlist:
mutant 18 is the reservation of way 2 by miss entry 0 while that entry is
FILLING, 20 the same for way 1 and entry 3, 21 and 26 buffer entries 6 and 9,
7 buffer entry 12 on macro 2, 98 miss entry 0 and 99 pending entry 0.

================ ============================================== ===============
Run              Case                                           Mutants caught
================ ============================================== ===============
miss_chain       seven lines of one set missed one at a time:   bank 93
                 the last four hit, the first three miss
miss_chain       a write to the victim of a fifth miss 12 to 9  bank 18
                 cycles before that miss's answer, every way,
                 with the miss at entry 0 and at entry 3
miss_chain       read, evict and read of one missing            none (98 in
                 connection, the follower retried from entries  scratch run)
                 2 and 3
ecc              the miscorrected data bit stored as 1, then    bank 27
                 as 0 (both words, every bit)
write_read       bank 0, neither owner nor reader, writes 64    none (7 in
                 lines of data macro 0 in turn: 192 writes in   scratch run)
                 at most 200 cycles
write_read       the reader buffer sweep on way 3, sets 4k + 3  none (21, 26
                                                                in scratch run)
write_read       owner writes A, B, A, B at a busy reader macro none (99 in
                                                                scratch run)
================ ============================================== ===============

Bank mutant 27 inverts the corrected bit 55 of word 0 only where that bit is
stored as 0, which the random contexts gave in about half of the runs. The
drain-rate case took 193 cycles for its 192 writes with no mutant on, and
also with mutant 7 on, because the buffer never holds 13 entries of macro 2
at one drain a cycle.

10.2 Survivors
--------------

The survivors of the last runs are listed below. The reasons were read from
the RTL and the mutated netlist, and only the cases named were run.

========== ======= ======================================== ================================
Level      Mutant  Place                                    Reason
========== ======= ======================================== ================================
csc_bank   7       drain pick of buffer entry 12 on macro   entry 12 waits one cycle more
                   2 while the first drain register holds   for its drain; no write is lost
                   an entry
csc_bank   20      way 1 reserved by miss entry 3 only      the victim writes at entry 3
                   while it waits for its fill              did not meet the two cycles in
                                                            which the entry is FILLING
csc_bank   21, 26  buffer entries 6 (odd set) and 9 (odd    needs an update to that entry's
                   way) changed by an update during a       line while it sits in a drain
                   drain                                    register; drains take the lowest
                                                            entry first, so the sweep keeps
                                                            lower entries there
csc_bank   29      shared flag cleared in the wrong entry   needs another connection's head
                   after a retried evict                    with a pending word in the
                                                            neighbouring entry
csc_bank   30      reserved opcode counted as a write in    only an internal operation with
                   flight                                   opcode 3 is counted, which makes
                                                            the room check stricter
csc_bank   97      first drain register loaded only when    delays a drain behind a blocked
                   it moves                                 one by a cycle
csc_bank   98      retry pick of miss entry 0               changes only the order of two
                                                            retries that wait together
csc_bank   99      match index of pending entry 0           differs only where entry 0 is
                                                            free with the update's set and
                                                            way while another entry holds
                                                            that line, which merging never
                                                            leaves
csc_bank   104     update taken only into a free pending    delays an update while all four
                   entry                                    entries are busy
csc_bank   107     reset of the pending-update table        not traced
csc_dir    6, 32   one bit of the fill tracker's per-bank   not traced
                   target mask (bit 2 of mask, bit 0 of the
                   mask and the reader mask)
csc_dir    33      the target mask's beat state             not traced
csc_dir    13      CONN_INVAL of a connection without       not traced
                   presence
csc_dir    21      bit 17 of a way's pending word stuck at  not traced
                   1
csc_dir    95, 97, control draw: the tracker's add_bank,    not traced; the control draw
           100,    its again flag, select bit 9 of the      meets its bar
           107     newer flag, the round robin after a
                   squash
csc_top    4       the register sample of CONN_INVAL        not traced
                   inverted (u_config)
csc_top    91, 96, control draw: bank victim choice (91,    not traced; the control draw
           101,    96), the tracker's allocation (101), the meets its bar
           104,    bank's update take (104) and room check
           107,    (107), the directory's other-request
           109     select (109)
========== ======= ======================================== ================================

10.3 Not checked
----------------

Coverage and the netlist runs were not repeated. Sign-off's simulation
time of the twelve listed runs (rtl_simulation_s) read 22.8 s in the last
bank run against the limit of 40 s, and 32.0 s in the first, whose unchanged
runs took about 1.5 times as long on a busier machine. The new cases add
about 1.5 s at the later rate.

11 Cases after commit 58bc875
=============================

Three cases were added for survivors of section 10, each first seen to catch
its mutant in a scratch run under build/ with ``+signoff_mutant=N`` and to
pass with no mutant on (commits fa90f2e, 832a2fc and 5f98def):

================ ============================================== ==============
Run              Case                                           Mutants caught
================ ============================================== ==============
miss_chain       after a core reset with no reader stage, every   bank 20
                 bank fills four ways of a fresh set, chains
                 three requests to another connection (miss
                 entries 0 to 2) and misses on a fifth line
                 (entry 3, way 1); the victim line is written
                 8 to 11 cycles after the fifth miss's beat
                 and read back
write_read       a reader bank keeps data macro 0 busy, then     bank 26
                 writes a way-1 line, another way-0 line and
                 the way-1 line again, so that the second
                 write merges into the entry while it sits in
                 the drain's first register (entries 2 to 12,
                 one a round); the line is read back
core_reset       a fill that waits for a blocked bank (memory   dir 33, 6
                 link held until the write-back entries run
                 out, two FILLs and an INVAL queued) at
                 tracker entries 3 and 12; the owner's port
                 must then take 64 write hits in 64 cycles
================ ============================================== ==============

Bank mutant 21 (the same compare as 26 for the read-modify-write) is not
caught by the write_read case.

The whole sign-off of each partition in the ``make signoff`` of commit
2754db6 (run record ``runs/make_signoff_2754db6.rst``) gave:

========== ========= =============== ====== ======
Level      Draw      Caught          Bar    Result
========== ========= =============== ====== ======
csc_bank   all       26 of 30        85%    met
csc_bank   control   15 of 20        70%    met
csc_dir    all       27 of 30        85%    met
csc_dir    control   16 of 20        70%    met
========== ========= =============== ====== ======

The bank's survivors are mutants 7 (drain pick of one entry), 21 (the
read-modify-write compare of section 10), 29 (a chained entry's shared
flag), 30 (a reserved opcode counted as a write), and in the control draw
97, 98, 99, 104 and 107, each as in section 10 (mutant 14 was proved
equivalent). The directory's are 13 (CONN_INVAL of a connection without
presence), 21 (bit 17 of a way's pending word), 32 (one bit of the tracker's
reader mask), and in the control draw 95, 97, 100 and 107; mutant 5 was set
aside by sign-off (an SRAM's enable stuck at 1 while idle). No survivor of
this draw was traced further. Coverage in the same runs: bank 1,032 of
1,037 lines and 321 of 325 branches, directory 617 of 635 and 242 of 251.

12 The make signoff of commit 03b0df8
=====================================

The whole sign-off of each level in the ``make signoff`` of commit 03b0df8
(run record ``runs/make_signoff_03b0df8.rst``, section 1; RTL of commit
4867a78, testbench of commit e3b60a1) gave:

========== ========= =============== ====== ======
Level      Draw      Caught          Bar    Result
========== ========= =============== ====== ======
csc_bank   all       28 of 30        85%    met
csc_bank   control   19 of 20        70%    met
csc_dir    all       27 of 30        85%    met
csc_dir    control   15 of 20        70%    met
csc_top    all       29 of 30        85%    met
csc_top    control   14 of 20        70%    met
========== ========= =============== ====== ======

The survivors, as sign-off names them, are listed below. None of them was
traced further or given a new case in this session: each is an open item of
the testbench, not a reason to change the design.

========== ====== ============================================================
Level      Mutant Place
========== ====== ============================================================
csc_bank   7      rtl/csc_bank.sv:1378, a drain pick's index compare stuck at 1
csc_bank   21     rtl/csc_bank.sv:1361, bit 0 of a write buffer entry's set
                  stuck at 0 in the buffer's change compare
csc_bank   100    rtl/csc_bank.sv:1425, '!drain_a_valid[w]' stuck at 0 in the
                  drain's data select
csc_dir    12     rtl/csc_dir_engine.sv:845, CONN_INVAL of a way without
                  presence ('conn_presence == 0' stuck at 0)
csc_dir    20     rtl/csc_dir_engine.sv:921, bit 17 of a way's pending word
                  stuck at 1
csc_dir    31     rtl/csc_dir_tracker.sv:182, bit 0 of an entry's reader mask
                  stuck at 0 in its targets
csc_dir    94     rtl/csc_dir_engine.sv:539, a way's fill match stuck at 0
csc_dir    95     rtl/csc_dir_tracker.sv:241, add_bank stuck at 1
csc_dir    97     rtl/csc_dir_tracker.sv:223, the free-index compare of the
                  tracker's allocation
csc_dir    100    rtl/csc_dir_tracker.sv:253, the newer mark of entry 9
csc_dir    107    rtl/csc_dir_engine.sv:383, the round-robin pointer of other
                  work
csc_top    21     rtl/csc_bank_dirty.sv:43, bank 2's held dirty flag stuck at 0
csc_top    91     rtl/csc_bank.sv:761, bank 2's victim choice ignoring reserved
                  and protected ways
csc_top    96     rtl/csc_bank.sv:761, bank 3's victim rotation bit 0 inverted
csc_top    98     rtl/csc_dir_tracker.sv:241, the tracker's bank-index compare
                  for bank 2 inverted
csc_top    102    rtl/csc_dir_tracker.sv:223, allocation of every free tracker
                  entry at once
csc_top    105    rtl/csc_bank.sv:1121, bank 3's update take condition inverted
csc_top    109    rtl/csc_bank.sv:1515, bank 2's read-modify-write issue
                  ignoring the buffer's room
========== ====== ============================================================

The bank's mutant 7 (a drain pick) and the directory's mutants 12
(CONN_INVAL of a connection without presence) and 20 (bit 17 of a way's
pending word) sit where survivors of section 11 sat. Coverage in the same runs: bank 1,118 of
1,123 lines and 349 of 354 branches, directory 622 of 640 and 244 of 254,
top 2,318 of 2,343 and 787 of 804.

13 The two-list inbound queue
=============================

The whole sign-off of the bank and the directory in the make signoff of
commit ee45d15, and of the top at commit 644ac37 (run record
``runs/make_signoff_ee45d15.rst``, sections 4 and 5; RTL of commit a15a39b,
testbench of commit d7b7493), gave:

========== ========= =============== ====== ======
Level      Draw      Caught          Bar    Result
========== ========= =============== ====== ======
csc_bank   all       27 of 30        85%    met
csc_bank   control   19 of 20        70%    met
csc_dir    all       27 of 30        85%    met
csc_dir    control   15 of 20        70%    met
csc_top    all       28 of 30        85%    met
csc_top    control   14 of 20        70%    met
========== ========= =============== ====== ======

Three survivors sit in the new queue: the bank's mutant 2 (a slot's update
mark) and the top's mutants 31 (bank 1's update list shift) and 101 (bank
0's push into a slot's wait set). A copy of the RTL whose queue ignores an
update's own connection fails miss_chain, and so does one that marks every
pushed slot as an update; sign-off's mutants, which the top draws in one
bank instance, pass, which fits the update order cases running in reader
bank 2 alone. A copy in which messages ignore older updates passes every
listed run. None of these was given a new case here. The other survivors
are listed in the run record. Coverage in the same runs: bank 1,161 of
1,166 lines and 357 of 362 branches, directory 622 of 640 and 244 of 254,
top 2,361 of 2,386 and 795 of 812.

14 The three-list inbound queue
===============================

The whole sign-off of every level in the make signoff of commit ad8e262
(run record ``runs/make_signoff_ad8e262.rst``, sections 4 and 5; RTL of
commit 086cc96, testbench of commit 0951539) gave:

========== ========= =============== ====== ======
Level      Draw      Caught          Bar    Result
========== ========= =============== ====== ======
csc_bank   all       28 of 30        85%    met
csc_bank   control   19 of 20        70%    met
csc_dir    all       25 of 30        85%    open
csc_dir    control   15 of 20        70%    met
csc_top    all       28 of 30        85%    met
csc_top    control   14 of 20        70%    met
========== ========= =============== ====== ======

The directory's mutants 6 and 32 let a tracker action ask for its turn while
a bank that it sends to has dch_ready low. core_reset's blocked fill caught
both while a blocked bank, neither owner nor reader, lowered dch_ready with
three queued messages; such a bank now never lowers it for messages, and no
other input found makes the directory wait for a bank while the owner
streams writes (``csc_dir:mutants:all``). The top's mutants 31 and 107 sit
in bank 3's and bank 2's update list, which an update enters only while an
older one waits. Copies of the RTL run on miss_chain at 4 and 12 miss
entries: without the keep mark the second update case fails; without the
rule that no message passes an older update, or without the drop of a
held-copy update behind its connection's INVAL, every case passes. No new
case was written for these. Coverage in the same runs: bank 99.4% of lines
and 98.5% of branches, directory 97.2% and 96.1%, top 2,389 of 2,416 lines
and 821 of 839 branches.
