Design review
=============

The plan was reviewed before any design work by reviewers who had no part in
it and were given only the requirements and the plan. Each finding below is a
concrete case worked through the plan, with the fix that went into the
specification and the test or run that is to show it. A second reading of the
plan later added the cases R1 to R4, and the first whole sign-off of the top
(run r05) the cases R5 to R7, which changed the top's floorplan and grid. A
review of the signed-off design (runs r04 to r07) found R8 and R9, and the
plan's change for R1 was reviewed in turn and gave R10 to R12; those changes
came after RTL freeze (specification, section RTL freeze). Cases R13 to R17
were found in release 1.0. R13 and R14 were fixed in release 1.1 by an ECO
on the released top that left the frozen RTL as it was (specification,
section ECO 1: MBIST start), and release 1.2 folds that fix into the RTL. R15
and R16 concern the checks of that ECO, and R17 is fixed in the floorplan and
grid scripts for release 1.0.1. The plan for release 1.2, which prepares the
design for metal-only changes (specification, section Design for metal
changes), was given to a reviewer who had no part in it, and gave R18 to R21.
A fifth point, that folding ECO 1 and the revision field into the RTL would
break the lock check, did not hold, because the lock holds only the two
levels' limits. The plan for release 1.2.1, which settles the sign-off
consistency of the tapeout database (flat timing against the partition's own,
bist_mode and scan_en timed where they change, the bench's verdict), was given
to a reviewer who had no part in it, and gave R22 to R26. The plan for
release 1.3, a second die closed at 1.2 GHz from the same RTL in the same
outline (specification, section Floorplan, and production test, section Dies
and their IDCODE), was given with its proposed limits to a reviewer who had
no part in it, and gave R27 to R31. The plan for a metal-only ECO stage,
first drawn as a trial change on the 1.06 GHz die's released layouts, was
given with the requirements to a reviewer who had no part in it, and gave R32
to R36; in fixing them the trial became ECO 2 itself, a fix with its own
reason (specification, section MBIST abort flag). The plan for the
test program of release 1.5 (production test, section Test program) was given
with the requirements and the released design to a reviewer who had no part
in it, and gave R37 to R41. The last column names the bench run (``+test=`` name) or the
flow run that covers the case; where that run does not exist yet or does not
pass, the status column says so.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 16 8

   * - #
     - failing case
     - severity
     - fix
     - covered by
     - status
   * - 1
     - With no tag on the sample link, a core reset in mid-traffic left every
       decision paired with a sample 40 beats away, for good.
     - blocks
     - Sample beats carry the detector's tag; the history is written at the
       tag; 64 written flags, cleared by reset, drop and count decisions on
       unwritten entries.
     - ``reset_core``: rst_n alone in mid-traffic, tags running on, pairing
       against the model
     - passes at RTL
   * - 2
     - The first fit after reset (main tap near 30) failed any drift bound
       against reset taps of 0, so no fit was ever accepted; a channel step
       did the same; a diverged first fit played back a store never written.
     - blocks
     - Acquired flag per tributary (drift checked only once acquired, cleared
       after a configured run of diverged fits) and a stored-set-valid flag
       (ref_valid stays low instead of playing back an unwritten set).
     - ``acquire``: first fit, channel step, two diverged fits in a row,
       diverged first fit
     - passes at RTL
   * - 3
     - A lockup latch before scan_out opened at 2.5 ns of the 5 ns shift
       clock, after the output budget had run out; tdo had no room against
       the rising edge of tck.
     - blocks
     - Chains enter the partition first and end on a top flop, with no latch
       before a pin. tdo keeps its budget before the rising edge at which the
       chip samples it, which leaves the block nothing, since it changes on
       the falling edge.
     - sign-off slack in shift and tap at both corners; scan shift simulation
       on the final netlist
     - scan pins pass: sign-off slack in shift at both levels, scan shift
       simulation on the final netlists, 32 chains (r06, again r30); tdo
       misses in every mode, a listed miss (r30)
   * - 4
     - With the merge's write two cycles after its read, lane writes to a hot
       branch were lost or forwarded unscaled, so the entry never forgot and
       its count wrapped.
     - blocks
     - The forgetting step runs inside each lane's own read-modify-write in
       the merge slot, through its forwarding path.
     - ``forget``: constant symbol stream for 8 epochs at F = 2 against the
       model, with overflow assertions
     - passes at RTL
   * - 5
     - The 64-bit word holds a constant stream's steady state (4,032 x 2^F)
       only up to F = 2, and a truncated step stops small counts decaying.
     - margin
     - F is 1 or 2, fields 14/22/28 bits, rounded step, saturation.
     - ``forget`` at F = 2 with three epochs at F = 1; ``registers``
     - passes at RTL
   * - 6
     - With synchronous resets and tck parked, test_mode and bist_mode came
       up at random, and a 0 written to TEST_CTRL never arrived while clk
       drove the TCK data tree.
     - blocks
     - TAP controller, IR, TEST_CTRL and BIST_CTRL on the raw tck tree and off
       the chains; both mode signals gated with the raw trst_n.
     - four-state simulation from X with tck parked and trst_n low; ``tap``
     - passes at RTL, on the synthesized netlists and on the final netlists
       (r06)
   * - 7
     - A set streamed during the epoch whose fit later diverged overwrote the
       only stored set, so rollback restored data of the rejected epoch.
     - blocks
     - The set streamed in epoch E+2 is built with the taps of fit E, whose
       verdict is known before the stream starts; only a fresh set of an
       accepted fit replaces the stored set.
     - ``rollback_r1``: forced divergence, playback bit for bit against the
       last set whose window was accepted, checked from the ports
     - passes at RTL (the store of R1 replaced the one of this fix)
   * - 8
     - Taking the tributaries in turn (fetch, solve, taps back) took 4,116
       cycles at TAPS = 5, more than an epoch.
     - blocks
     - Double-buffered solver input, at most 950 cycles a solve, every verdict
       at its partition before the epoch ends.
     - assertion in the top's fit control; ``FIGURE rebuild_cycles`` in
       ``workload``
     - passes at RTL; longest solve 789 cycles at TAPS = 7
   * - 9
     - With XI flush to the west edge the 151 west pins had 19 um of edge, and
       the channel at the XQ/top cut was 79% full before the clock trunk.
     - margin
     - A 5 um pin strip west of XI, west pins on M4 and M6, a south channel of
       about 20 um.
     - top global-route congestion map; floorplan check script
     - routed clean; at global route 6 tracks over on 3 gcell edges at the
       XQ/top cut (r06)
   * - 10
     - At 1.9 W/mm2 the top's grid dropped up to 3.2% with point feeds against
       its share.
     - margin
     - Drop split 2.0% top and 0.4% partition, bumps 50 um apart per rail,
       each bump as source points under its pad.
     - sign-off ir at both levels
     - passes: partition 0.32% against 0.4% (r04); top 1.58% against 2.0%
       after case R6 (r06)
   * - 11
     - At TAPS = 7 a tap history word leaves 9-bit taps.
     - minor
     - Rounded taps only in the history; the solver and fit_dn keep 16 bits.
     - model comparison of tap history words in ``workload``
     - passes at RTL (TAPS = 7, 9-bit taps)
   * - 12
     - The macros' 55 ps derated hold needs about five buffers on each of up
       to 142 inputs a macro, near 6 to 9% of a partition's cell area.
     - minor
     - No change; halos leave room for the buffers.
     - hold-buffer share script at every routed run
     - passes: partition 1.1% of cell area (r04); top 3.14% (r10)
   * - R1
     - At F = 1 a set built in E+2 takes half of entry 0 from epoch E+1. If
       E+1 carried wrong decisions, the set is contaminated yet accepted (fit
       E was good) and stored; when fit E+1 then diverges, E+3 plays back the
       contaminated set.
     - blocks
     - After freeze: the reference store moves to a 256x64 macro with two
       slots a tributary. A fresh set waits as pending and commits only when
       its own fit is accepted and ends a run of COMMIT_RUN accepted fits (4
       at F = 1, 9 at F = 2, derived from F); playback reads the committed
       slot. The partition is unchanged.
     - ``rollback_r1``: F = 1, wrong decisions on YI in one epoch, the next
       fit diverged; the playback equals bit for bit the last set whose
       fits over a whole commit run were accepted, and differs from the
       contaminated one
     - passes at RTL and in the top's sign-off bench, gate-level and mutant
       runs (r10)
   * - R2
     - Nothing cleared the statistics banks after power-up or reset: a random
       count of 8,192 still outweighed the real counts 20 epochs later, and
       a reset in mid-traffic kept the old channel's statistics.
     - blocks
     - 64 written flags per lane, cleared by reset; an entry whose flag is
       clear reads as zero in updates and in the merge; any write sets it.
     - ``reset_core`` and ``workload`` from random start states (gate-level
       runs start with random memories)
     - passes at RTL
   * - R3
     - trst_n released with tck parked let TEST_CTRL's random power-up value
       through the trst_n gate, so test mode could come up in mission mode.
     - blocks
     - A flag set asynchronously by trst_n and cleared by the first tck edge
       after it holds both mode signals low until tck has clocked the
       synchronous reset in.
     - four-state simulation with tck parked; ``tap`` power-up case
     - passes at RTL and on the synthesized netlists
   * - R4
     - Rounding count, sum and squares apart made a sparse branch's mean 199
       for samples of 100, and a negative variance.
     - blocks
     - Forgetting is decided once per entry: below a count of 64 the entry is
       written back unchanged.
     - ``sparse``: one hit per lane and epoch on a branch, mean checked
     - passes at RTL
   * - R5
     - The detector ports stood on the partitions' pins at the north edge, so
       548 top ports met logic with no buffer of their own and 544 nets had
       no wire to extract.
     - blocks
     - The partitions stand 4.32 um below the north edge; a strip of rows
       there holds one buffer for each detector port, right below its pin.
     - sign-off electrical and parasitics at the top
     - passes (r06, r10); since R9 the detector inputs' cells are BUFx2, as
       the outputs' are
   * - R6
     - One row of bumps and one 1.6 um M9 strap under each bump dropped
       5.25% at the top against its 2.0% share: as signed off, the
       partitions draw about 5.9 W/mm2, and the current ran up to 56 um along
       thin M9. That figure counts each macro at its Liberty power and the
       specification's figure together. With the specification's figures
       alone a partition draws about 2.4 W/mm2, against the 1.9 of case 10
       (integration notes, section Power).
     - blocks
     - Each rail's bumps stay 50 um apart along the strip, in two rows 56 um
       apart; three 2 um M9 straps under each bump, a 2 um M8 strap of each
       rail every 10.8 um.
     - sign-off ir at the top
     - passes: 1.46% VDD, 1.58% VSS (r06)
   * - R7
     - Left to the placer, the 232 bits of the TAP data registers spread
       along the whole strip towards the BIST results, and in tap mode, where
       their tree runs on clk, the controller's decodes reached them in
       2.3 ns against the 1.8 ns crossing bound.
     - blocks
     - The TAP's registers are held to a 43.2 x 25.92 um region in the
       south-west corner of the top logic.
     - sign-off slack and constrained in tap mode
     - passes: all 105 slack items and the crossing bounds (r06)
   * - R8
     - The grid of r06 was signed off with each rail's bumps 50 um apart and
       the rails 25 um apart, so bumps stood 25 um apart, twice the density
       that a 50 um pitch allows. On a true grid each bump carries twice the
       current.
     - serious
     - Bump sites on a 50 um grid, two rows of eleven whose pads lie wholly
       over the die, the rails alternating along and across the rows (11
       bumps a rail); VDD and VSS straps across the whole block on M8 and
       M9; denser M7 over the partitions and larger V8 arrays after the
       first run on this grid read 2.35%.
     - sign-off ir at the top on the new sources
     - passes in the whole sign-off since the limits were corrected: 1.31%
       VSS, 1.33% VDD (r13; r10 read 1.34% and 1.33% on a build copy of the
       limits, r08 2.35%)
   * - R9
     - XI's port registers were clocked about 45 ps after the mean, 264
       delay cells at its detector inputs held its fast-corner hold at
       +2.8 ps (+1.6 ps flat), and the top's skew was 59.5 ps.
     - serious
     - The top's tree is built of the partition's SLVT buffers alone, and
       each partition's clock pin gets the buffers that bring its port
       registers level with the top's registers at both corners; the
       detector inputs pass plain buffers.
     - ``scripts/clock_latency.py`` on flat timing in ``make signoff``
       (bound 15 ps at both corners); sign-off hold and port skew
     - passes: within 3.5 ps at the slow and 8.3 ps at the fast corner, no
       delay cell at any detector input, which keep +7.3 ps of hold (r10)
   * - R10
     - A channel step makes fits fail drift until the acquired flag clears,
       and the first set of the new channel commits only a commit run later.
       A diverged fit in between would play back the set of the old channel
       over the new one.
     - serious
     - Clearing the acquired flag clears committed-valid and drops the
       pending set; until a new set commits, a diverged fit leaves ref_valid
       low.
     - ``rollback_r1`` (channel step on XI): no committed set and nothing
       sent in the epochs of diverged fits until a new commit
     - passes at RTL
   * - R11
     - A pending set that keeps its slot until its own verdict blocks the
       set that would complete the run, so with one divergence every five
       epochs at F = 1 no set ever commits.
     - minor
     - At a stream's start a pending set that cannot reach COMMIT_RUN even
       if its fit is accepted is dropped, and the new set takes the slot.
     - ``forget_change`` (F = 1 phase with periodic divergence):
       STORE_EPOCH_t advances
     - passes at RTL
   * - R12
     - With COMMIT_RUN a free register, a value of 1 let a commit land in
       the middle of a playback; a change of F from 2 to 1 mid-run committed
       a set still weighted by a rejected epoch; MBIST left zeros in the
       store with committed-valid still set.
     - minor
     - COMMIT_RUN derived from F in hardware; a write of F restarts the run
       and the next two epoch starts' verdicts do not count; playback reads
       the slot latched at its epoch's start; bist_mode clears the store's
       state; a core reset after MBIST is required (specification and
       integration notes).
     - ``forget_change`` (F 2 to 1 to 2, run restart read back), a check in
       every run that a playback is one whole set, ``mbist_traffic`` (MBIST,
       traffic without and then after the reset)
     - passes at RTL
   * - R13
     - The two BIST_CTRL bits cross to clk through separate synchronizers,
       each bounded only to 1.8 ns with no minimum, and either synchronizer
       can resolve a cycle late, so the bits can land up to three cycles
       apart in either order. A write of 00 straight to 11 could lose its
       start, and a core reset with 11 held started the test again. A fix
       that allows one cycle either way still loses a 00 to 11 start.
     - serious
     - ECO on the released top, with the frozen RTL kept: oce_mbist judges
       BIST_CTRL as one word once both bits have held for eight cycles (bits
       up to seven cycles apart), starts a run only for an update that
       raises start with bist_mode at 1, and takes no start from a core
       reset.
     - unit bench ``tests/unit/oce_bist_start_tb.sv`` in make and CI (every
       update of the specification's table, bits together and up to seven
       cycles apart in either order); ``tap``, ``reset_core`` and
       ``mbist_traffic`` with the TAP sequences of the bench patch
     - fixed in ECO 1: the unit bench passes on the patched RTL and misses
       six cases on the frozen RTL; the ECO'd top's bench, gate simulation
       and MBIST through the TAP on its final netlist pass (r14, r15)
   * - R14
     - BIST_CTRL written 01 after a finished run, then 10. If start landed
       first, the clear cycle wiped every collar's results and done fell
       before bist_mode ended the run. If bist_mode landed first, nothing
       happened.
     - serious
     - Same ECO: 01 to 10 is judged as one word with bist_mode at 0 and
       starts nothing, so done and the results stay. Clearing bist_mode ends
       a run and also its drain, with done low.
     - unit bench ``tests/unit/oce_bist_start_tb.sv`` (01 to 10, and
       bist_mode cleared in a run and in the drain); ``tap`` and
       ``mbist_traffic`` with the bench patch
     - fixed in ECO 1, with the same runs as R13 (r14, r15)
   * - R15
     - Cones copied from the synthesized netlist into the layout bring plain
       flops, and the floorplan check required only scan flops to be on a
       chain, so full scan could be lost without any check failing.
     - serious
     - The ECO stage swaps every new flop to its scan twin and stitches it
       at the removed register's chain slot (chain 16 grows to 706 flops,
       within 2%), and the floorplan and scan check fails on any plain flop
       off the tck tree. The chain listing is written again from the ECO'd
       DEF.
     - floorplan and scan check, seen to fail on an unstitched copy of the
       ECO (``make top-eco-check-bad`` at release 1.1's commit); scan shift simulation on the ECO'd
       netlist
     - fixed: the check passes on the ECO'd DEF and fails on the unstitched
       copy with its seven plain flops; all 32 chains shift (r14, r15)
   * - R16
     - The top bench drives both BIST_CTRL bits on one tck edge and cannot
       reach inside the synchronizers, so no top run sees the bits land in
       different cycles.
     - serious
     - A unit bench drives the two synchronizers itself, with the bits
       together and up to three cycles apart in either order, through every
       update of the specification's table. The top bench gets TAP
       sequences for the new rule.
     - unit bench ``tests/unit/oce_bist_start_tb.sv``; ``tap``,
       ``reset_core`` and ``mbist_traffic``
     - fixed: unit bench in make and CI; the top runs' new checks pass on
       the patched RTL and fail on the frozen RTL (r14)
   * - R17
     - The top's north pins were centred on the die edge, 0.042 um outside
       the outline, and the M9 straps ended just past the south edge.
     - serious
     - Pins forced inside the die, and the core two rows above the south
       edge so that the lowest rail and the straps end inside, in the
       floorplan script for release 1.0.1; the top rebuilt and closed from
       it.
     - the views' outline check on every LEF and GDS shape, seen to fail on
       release 1.0 (``make top-view-check-fail-demo`` at release 1.1's commit)
     - fixed: no supply shape or pin outside the die after the grid stage,
       and the views pass the check (r13, r15)
   * - R18
     - As first planned, the scan check let every ``spare_`` flop off the
       chains by its name. A metal change that uses a spare flop joins its
       clock pin to a clock leaf and its D and QN to logic, and can leave SI
       and SE on the tie. The scan check, the shift simulation of the 32
       chains and the functional equivalence check would then all pass,
       while in capture the flop holds a value that no pattern can load, as
       in R15.
     - serious
     - Off the chains the check allows only the flops of the raw tck tree
       and unused spare flops (clock pin on a tie net, output with no load).
       A metal change that uses a spare flop stitches it into a chain in the
       same change: SI from the chain, SE to scan_en, every chain within 2%
       of the mean.
     - floorplan and scan check, seen to fail on a copy with a used spare
       flop left off the chains
     - fixed: ``make part-check-spare-bad`` and ``top-check-spare-bad`` fail
       with exactly that fault (r16, r17, and the partition's in CI)
   * - R19
     - As first planned, a metal change's frozen table compared the changed
       layout with the start that make rebuilds, not with the database that
       went to the masks. Another placer or router version, or another
       thread count, can move cells by a few sites. The frozen check would
       still pass against the rebuilt start, and the new metal masks would
       no longer fit the base layers on the wafers.
     - serious
     - Each level's final layout of release 1.2 has a committed digest:
       every cell's name, master, place and orientation (fill and decaps
       included) and the GDS's base layers, with the script that writes it
       and the build's tool versions and thread counts. make signoff
       compares every rebuilt layout with it, and a metal change starts only
       from a database that matches.
     - digest compared at every build, and seen to fail on a copy with one
       cell moved
     - fixed: both levels match their digests after the clean rebuild, and
       the moved-cell copies fail (``make digest-check digest-check-bad``,
       r16, r17)
   * - R20
     - An allowance for spare flops alone would fail on the flops of the
       TAP's raw tck tree, which stay off the chains by design.
     - minor
     - The allowance names both kinds, the raw tck tree's flops and unused
       spare flops, and nothing else.
     - floorplan and scan check on release 1.2
     - fixed: the check passes with the 82 unused spare flops and the raw
       tck tree's flops off the chains (r16, r17)
   * - R21
     - Decaps put in with the fillers after routing meet routed M1 and break
       its spacing, so the routing check fails.
     - minor
     - Decaps go in before detailed routing, after the clock tree and its
       repair, with global_connect after. Plain fillers follow routing as
       before.
     - sign-off routing and drc at both levels
     - fixed: routing and drc pass at both levels with 3,032 and 30,411
       decaps (r16, r17)
   * - R22
     - Flat timing read only the top's SDC. Inside each partition it lacked
       the partition's hold on ``bist_mode_q`` (the select of the write-data
       multiplexer that the 48 ps path ends on, whose other input is the
       64-load ``bist_data`` net) and applied 5% late derate to the 64x64
       macros instead of the partition's 10%. Copying the partition's holds
       into flat would make the two agree by construction and leave
       bist_mode's changes timed nowhere.
     - serious
     - Flat timing reads each partition's derates and held registers from
       the partition's own file (``flow/sdc/oce_part_cells.tcl``), with
       bist_mode held only in func and capture. The remaining differences
       are listed, the path was traced stage by stage, and every partition
       endpoint is compared alone and in place in all four partition modes
       at both corners.
     - record of the trace; endpoint comparison per instance, mode and
       corner in ``make signoff``, seen to fail with one instance's
       parasitics left out
     - fixed: the gap was the router's simultaneous-switching term, which
       sign-off's timer does not use, on four stages of the statistics
       loop. With single-input switching, flat setup is +38.9 ps and no
       register-to-register endpoint moves more than 0.2 ps (r19, r20)
   * - R23
     - Every register that carries bist_mode is a scan flop, so a pattern
       can load 1 into it and launch a change at speed in capture, which
       holds it at 0. bist_mode also falls while the collars run when ECO 1's
       abort ends a run, and no mode timed that change.
     - serious
     - In the mbist mode bist_mode is data, and its carriers are timed at
       943 ps into the memories' multiplexers at both levels. Production
       test lists the carriers by instance, loaded with 0 in every pattern,
       and the capture constraints cite it.
     - sign-off mbist timing at both levels; production test, section
       Pattern constraints
     - fixed: bist_mode keeps +145.0 ps setup and +11.2 ps hold in place,
       +160.8 and +26.6 ps in the partition alone (r19, r20)
   * - R24
     - The SDC files, the partition's views and the RTL are build inputs too
       (the top's routed repair runs under capture's constraints; the top's
       stages from the clock tree read the partition's views). A correction
       made there changes the clean rebuild, which then no longer matches
       the digest, so 1.2.1 could neither sign off the 1.2 layouts nor start
       a metal change.
     - serious
     - Every change is followed by a clean rebuild compared with the digests
       before sign-off. The partition's sign-off-only constraints live in a
       file of their own, and the flow, view and capture modes keep their
       written SDC unchanged. A change that moves the layout is not part of
       1.2.1.
     - ``make signoff`` digest check on a clean checkout
     - fixed: the clean rebuilds match the digests, with DEF and GDS byte
       for byte as release 1.2's (r18, r20)
   * - R25
     - If the gap were real on the statistics loop, the partition's worst
       path would fall to about -13 ps. A metal change neither resizes a
       cell nor changes its threshold, and spares lie 20 um apart, so a
       metal fix might not exist, and the plan had no outcome for that.
     - serious
     - The record first works out what metal can recover. If that is not
       enough, the miss stands in signoff/pending, the README says the
       design is not signed off, and a rebuild of the base layers is the
       next release.
     - record of the trace; pending list if needed
     - not needed: the corrected analysis shows no violation, so release
       1.2.1 signs off the release 1.2 layouts unchanged and the revision
       stays 1 (r19, r20)
   * - R26
     - The tap run printed BENCH PASS beside a fired assertion. The solver's
       deadline is checked only by that assertion, so in a simulator that
       does not stop on $error a real miss would pass.
     - serious
     - The assertion waits for the first reset, and the bench counts every
       failure of the design's assertions among its errors, shown once with
       a forced deadline miss.
     - ``make bench-four-state`` and ``make bench-deadline-demo``, in
       ``make signoff`` and CI
     - fixed: the twelve runs pass in the four-state simulator, and the
       forced miss fails in both simulators with the assertion as its one
       error (r19, r20)
   * - R27
     - The partition's width follows from its synthesized area at 52%,
       rounded to the 2.16 um grid. The 1.06 GHz die's 3,091 um2 keeps
       92.88 um only up to about 2% more area, and synthesis at 833 ps adds
       more, so the partition would widen to 95.04 um (8,622 um2, over the
       8,430 um2 goal) and move the partitions' north pins off the detector
       array. Pinning the outline instead would let a 5% larger netlist read
       53.7%, inside the floorplan check's band, and break the 52% rule
       unseen.
     - serious
     - The grade reads the 1.06 GHz die's outline as fixed figures. Its
       synthesized netlist has the area budget that the same rule gives
       this outline, 3,156.6 um2 (specification, section Floorplan), which
       the floorplan records and the floorplan check judges. A grade that
       needs more is a listed miss.
     - floorplan check of the grade (``make part1200-check``), with a copy
       over the budget that must fail (``part1200-check-bad``)
     - fixed: the first synthesis at 833 ps is 3,125.3 um2, inside the
       budget, and the check fails on the copy 100 um2 over it (r21)
   * - R28
     - Both dies would read IDCODE 0x1CE01F0F. Production test picks the
       chain listing and patterns by IDCODE, and the grade's chains run in
       its own placement order, so a grade die under the 1.06 GHz program
       fails every scan pattern. The first metal revision of either die
       would read 2, naming two mask sets.
     - serious
     - Version ranges: 1 to 7 for the 1.06 GHz die, 8 to 15 for the grade,
       from ``OCE_GRADE_1200``, which only the grade's design files define.
       The testbench takes the expected version from its design file's
       defines. Production test lists both IDCODEs.
     - the bench's IDCODE checks on both dies; ``make bench-idcode-wrong``;
       ``make tap-unit``; the 1.06 GHz die's digests; MBIST through the TAP
       on the grade's final netlist
     - fixed: both dies' benches pass, the grade's bench expecting
       version 1 fails on the IDCODE alone, and the 1.06 GHz die's rebuild
       matches its digests (r21, r22). MBIST through the TAP on the grade's
       final netlist reads 8ce01f0f, version 8 (r24, r26).
   * - R29
     - "The links are repeated on M7" cannot work along the strip. M7 is
       vertical, carries straps every 2.16 um over the partitions, and is no
       better than M6 in resistance.
     - minor
     - The south channel's east-west links stay on M4 and M6 with repeaters,
       with their link stages and lockup latches placed along them.
     - the grade's top timing record; ``make link-layers``
     - fixed: the grade's top gives the links' nets M4 to M6 by the router's
       own net setting; routed, their east-west wire in the south channel is
       61.4% on M4, 38.5% on M6 and 0.1% on M2 (pin access), where r21's
       settings left 36.4% on M2. The check fails on an east-west link wire
       over 1 um off M4 and M6 (r24)
   * - R30
     - The plan called 110 ps the loop's shortfall, which is the change of
       period. The traced loop path keeps +68.05 ps at 943 ps, and the
       partition's worst path (+38.9 ps) is a different one.
     - minor
     - Both paths are named and given at 833 ps in the first synthesis and
       placement record.
     - ``make part1200-named-paths``
     - fixed: r19's worst path is lane 3's ``match_prior_d4`` into its
       bank's ``wdata_in[59]``; at 833 ps it reads +116.1 ps synthesized
       and +71.0 ps placed, and the traced ``read_d4[14]`` path +130.9 and
       +84.5 ps (r21)
   * - R31
     - The grade's list of own checks left out the floorplan and scan check,
       which holds the chains' balance and placement order and the
       used-spare rule.
     - minor
     - Added to the grade's checks.
     - ``make signoff`` on the grade
     - fixed: ``make signoff`` runs the check on both grade levels' final
       layouts, 580 and 1,802 items passing, 32 chains of 700 to 702 flops
       in the grade's placement order, and each used-spare copy failing
       (r24, r26)
   * - R32
     - The pitch test would insert a kind that the spare table does not
       cover. The table's 88 ps at 19.44 um is NAND2x1's, and XOR2x1 and
       AO22x1 add about 97 ps there, over the 94 ps budget; both reach it at
       about 18.5 um, and on the grade at about 14.6 um against its 17.28 um
       pitch. A BUFx2 passes at any distance and proves nothing of an x1 fix.
     - serious
     - The specification gives the reach of every kind in a group at both
       periods; the released pitches stay, and a fix through XOR2x1, AO22x1
       or SDFHx1 at the far end of a cell's reach is a listed limit of both
       dies. Each gate that ECO 2 inserts is compared with the model for its
       own kind, load and routed length.
     - ``scripts/spare_pitch.py --reach``; ``make topeco2-eco-delays``
     - fixed: reach 18.46 um (AO22x1) to 29.00 um (INVx2) at 943 ps, SDFHx1
       4.45 um; ECO 2's gates stand 0.6 to 3.4 um from their loads, and
       each one's delay on sign-off's parasitics is beside its model in r27
   * - R33
     - Mapping the changed cones of the resynthesized RTL onto spares cannot
       build STATUS bit 10: the changed register's cone is the whole bit-10
       read multiplexer (about 60 sources), which resynthesis rebuilds in
       cells that no group holds, so the change would be dropped for the
       wrong reason.
     - serious
     - A gate-level patch against the released netlist: the join points
       found by query (each net's function checked by enumeration), the new
       gates given by kind and put on the nearest spare of that kind; the
       patched RTL is synthesized for equivalence alone. Gates and groups
       are counted before the run.
     - ``oce_top_eco2`` equiv; ``eco/abort_flag/patch.toml``
     - fixed: five gates and one flop in two groups, counted from the patch
       before the first run; equivalence with the patched RTL's netlist
       passes (r27)
   * - R34
     - "Only the changed nets are rerouted" was neither enforced nor proven.
       The router moves neighbouring nets and clock trunks, and the [frozen]
       table kept no metal layer, so a moved trunk could shift the
       partitions' clock latency and the top's hold while the record still
       called the change metal-only.
     - serious
     - Every other net is held as special wiring while the changed nets are
       routed, and only the changed nets' wiring is spliced into the
       released DEF. The [frozen] table lists every routing and cut layer
       with only the changed nets excepted.
     - ``oce_top_eco2`` frozen; clock latency and flat timing on the ECO'd
       die
     - fixed: sign-off's frozen check passes with 25 nets excepted, each of
       which it shows changed; cells, places, fill and base layers match the
       released digest; flat timing +38.9 / +8.8 ps and clock latency within
       +11.8 ps, as released (r27)
   * - R35
     - In the MBIST and register-port region the chains mix clock trees, the
       groups hold no lockup latch, so a core-tree spare flop stitched among
       another tree's flops fails the scan check, and a flop on a gated leaf
       misses its set and reset.
     - serious
     - The spare flop takes an ungated leaf of the core tree that also
       clocks both chain neighbours, within its reach of them, and the
       stage refuses where none is found; shift hold on both new links is
       checked at the fast corner.
     - floorplan and scan check; scan shift on the ECO'd netlist; the
       stage's link report; ``make part-eco-refusals``
     - fixed: ``spare_046_sdfh_0`` on ``clknet_leaf_47_clk`` in chain 23
       between ``u_ref_store.commit_run[1]`` and ``[2]``, hops within 4.3 um;
       shift hold +21.6 and +45.4 ps on the two links at the fast corner;
       32 chains of 700 to 702 shift (r27)
   * - R36
     - The trial stood outside ``make signoff``, so its proof rested on one
       run that no clean checkout repeats.
     - serious
     - ``make signoff`` builds ECO 2 after the released top's digest check,
       signs it off and runs the die's own checks on it.
     - ``make signoff`` from a clean checkout
     - fixed: ``make signoff`` from a clean checkout of c307eb4 rebuilt ECO
       2 byte for byte, gave SIGNOFF PASS at all five levels and passed every
       own check of the three layouts in 1 h 29 min (r28)
   * - R37
     - No class credited the scan path. On the released netlists a
       partition has 174,770 pin faults, of which the SI pins, ``scan_en``
       stuck at 0, the SI-only buffers and the flops' clock pins are 13.3%,
       the die about 124,000 of 898,000. With ``scan_en`` held at 0 in
       capture all of them would fall into ATPG-untestable, and coverage
       would top out near 83 to 89%, with the miss blamed on the macros.
     - serious
     - Each set starts with a chain test (0011 through every chain), and the
       scan-path faults are listed from the netlist's structure as detected
       by it; a sample of them is planted and must fail the chain test.
       Undetectable means tied, unused or proven redundant, and faults
       blocked by the set-up stay in the count.
     - coverage report by class; planted chain defects
     - fixed: the chain class holds 176,866 stuck-at faults of revision 2
       (19.7%: ``SI`` and ``QN`` pins, link buffers and latches, the clock
       network, ``SE`` stuck at 0); 60 chain defects of each of the four sets planted, every one failing the
       chain test; the slow clock edges that clock nothing are untestable, not
       chain (r29)
   * - R38
     - "Every ``bist_mode`` carrier loaded with 0" had no polarity. Every
       carrier is a QN-only scan flop whose Liberty stores IQN, so a
       generator that loads the state 0 gets QN at 0, which is
       ``bist_mode_q`` at 1 in all 12: the collars own the macros and
       capture launches on paths that it does not time. Generator, parallel
       load and check would share the convention, so every check would pass.
     - serious
     - Each constraint is a cell pin and value from the capture mode's list
       of held registers (QN at 1 for the carriers), checked at that pin in
       simulation, and a set with one carrier inverted must fail.
     - pattern simulation on the final netlists; the inverted copy
     - fixed: the carriers' constraint is ``QN`` at 1, checked at those pins
       after every load and capture of all four sets in simulation; the
       copies with one carrier inverted and one expected bit flipped fail
       (r29)
   * - R39
     - The proof could not back the figures. A tied net checks only the
       final value, so a wrong launch state passes on transition faults; 32
       passing samples bound the false-detection rate only to 8.9% at 95%
       confidence; nothing sampled the undetectable and redundant classes,
       which leave the denominator.
     - serious
     - About 300 planted defects a set across the classes, a transition
       defect holding its pin's old value for one cycle after an edge in its
       slow direction, and a sample of the undetectable classes proven by a
       method outside the generator.
     - planted-defect runs of each set; ``tests/atpg/prove_undetectable.py``
     - fixed: 300 planted defects a set, all 216 detected defects failing their first
       detecting pattern and all 60 chain defects the chain test in the four
       sets; 200 sampled tied, unused and redundant faults
       of each set proven undetectable by exhaustive cone simulation or ABC
       (r29)
   * - R40
     - A pinned thread count does not make the generator repeat: threads
       that share fault dropping credit a fault to whichever pattern
       finishes first, so compaction keeps other patterns and the digest
       differs between rebuilds.
     - serious
     - The work is split the same way at every thread count, detections are
       merged in pattern order, the abort limit counts backtracks, and CI
       compares the partition's set at one thread and at four.
     - CI's comparison; ``make program-digest-check``
     - fixed: each set the same file at 5, 6 and 10 threads; CI compares
       the partition's capped set at 1 and 4 threads; ``make
       program-digest-check`` matches the digests in ``tapeout/`` (r29)
   * - R41
     - Run time: CI left under 8 minutes for the generator's tests, about
       175,000 partition faults in two models and serial patterns of 538
       shifts; planting by netlist copies would take 128 compiles of about
       27 MB.
     - minor
     - One compile a set with the defect chosen at run time, each run
       stopping at its first mismatch; CI runs stuck-at alone with a
       pattern cap, each step timed.
     - CI time alone; ``make test-program`` time in the record
     - open: a detected defect runs its first detecting pattern alone and
       the other classes the first 20 patterns, on one compile a set; CI
       ran 34 of 34 steps in 16 min 12 s on a clean clone of 52dec7f, the
       generator's tests in 160 s and the capped partition set at two thread
       counts with its serial patterns in 16 s; ``make signoff`` with the programs has not been run from
       a clean checkout (r29 gives each step's time)
