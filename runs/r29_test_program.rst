r29: test programs of both released dies
========================================

This run builds the production test program of the 1.06 GHz die at revision
2 (``oce_top_eco2`` with the released ``oce_part``, IDCODE 0x2CE01F0F) and of
the 1.2 GHz grade (``oce_top_1200`` with ``oce_part_1200``, IDCODE
0x8CE01F0F) from their final netlists in the main checkout, at commit c32e497
(``make program-rev2 program-grade``), and proves them by simulation
(production test, section Test program). The transition sets' classes were
written again at commit 52dec7f, which adds the slow-clock class; their
patterns came out byte for byte the same. The layouts are those of runs r27
and r24, which the digests matched. Nothing of the design changed.

The generator
-------------

The machine has no pattern generator for a design of this size, so the
project wrote one (``scripts/atpg/``). The model builder reads the netlists
and the kit's Liberty in place, flattens the die to 489,322 primitive nodes
(954,053 for the two frames of a transition pattern) and checks the test
rules while it builds. On revision 2 every one of the 22,418 chain flops
traces to ``clk``, 9,952 of them behind 163 clock gates, none nested, there
is no loop, and all 36 latches are lockup latches that feed only ``SI``. The
set-up's simulation leaves the TAP in Run-Test/Idle with TEST_CTRL selected
and ``test_mode`` at 1, and only the two ``bist_ctrl_shift`` bits unknown.
The unknown sources are 1,408 macro outputs, 343 functional inputs, those two
registers and 221 unused spare flops. A copy of the top netlist with one scan
flop's clock moved to a data net stops the build
(``tests/atpg/test_model.py``).

The C core simulates 64 patterns at a time in three values and runs PODEM
with a backtrack limit. Its test compares it with a plain reference on small
random graphs and fails on a copy that evaluates NAND as AND. The whole
generator is compared with an exhaustive fault simulator of its own on four
small circuits (``tests/atpg/run_tests.py``, 165 checks), and each of four
spoiled copies (an XOR decomposed as OR, the capture without its inversion,
the clock gate's hold dropped, the launch frame's condition dropped) fails it.

Sets
----

=========================  ==============  ==============  ==============  ==============
figure                     rev. 2          rev. 2          grade           grade
                           stuck-at        transition      stuck-at        transition
=========================  ==============  ==============  ==============  ==============
patterns                   2,153           3,470           2,225           3,605
faults                     896,366         896,366         898,074         898,074
detected                   610,302         475,344         611,982         482,058
chain                      176,866         127,208         179,467         129,067
possibly detected          1,585           4,136           1,616           4,122
untestable                 64,394          216,654         62,484          215,470
aborted                    1,131           37,031          1,696           32,636
tied                       7,937           15,874          9,579           19,158
unused                     6,941           300             8,521           238
redundant                  27,210          19,819          22,729          15,325
test coverage              92.14%          70.03%          92.32%          70.79%
fault coverage             87.82%          67.22%          88.13%          68.05%
plan (test coverage)       95%             85%             95%             85%
test time at 5 ns          7.59 ms         12.23 ms        7.84 ms         12.70 ms
capture toggle rate        0.282           0.322           0.282           0.322
=========================  ==============  ==============  ==============  ==============

The pattern file of each set lists its flops in name order with their load
and expected values at ``QN``. With random fill a load toggles half the
flops each shift cycle (0.500 on every set), against 0.122 of the flops a
cycle in the sustained workload, from the sign-off's activity of each level
(``scripts/atpg/workload_toggle.py``).

Test coverage is detected and chain over all faults less tied, unused and
redundant ones. The figures rest on the conservative model of the production
test section: macros unknown, functional inputs unknown and outputs
unobserved.

Untestable faults by cause, the first relaxation that gives a test (for the
transition sets from random patterns in each relaxed model):

=========================================  ========  ==========  ========  ==========
cause                                      rev. 2    rev. 2      grade     grade
                                           stuck-at  transition  stuck-at  transition
=========================================  ========  ==========  ========  ==========
macro (a bypass gives a test)              44,932    62,493      43,923    59,915
functional ports                           9,844     4,173       8,890     4,112
set-up registers                           3,941     3,138       3,967     3,168
carriers (pattern constraints)             810       693         843       669
several at once                            4,866     11,108      4,860     11,038
launch on capture (no test found free)     -         110,857     -         112,169
clock (a slow edge that clocks nothing)    -         24,192      -         24,399
other (proof aborted)                      1         0           1         0
=========================================  ========  ==========  ========  ==========

By unit (revision 2, the partitions' four instances added up; a cell counts
in the unit of the nearest flop, clock gate or macro in its fanout) the
stuck-at coverage is highest in the least-squares accumulators (99.96%), the
solver (99.72%) and the epoch merge (99.71%), and lowest where the macros
sit or the set-up holds the logic: the input stage (50.95%), the tap history
(54.32%), the MBIST controller (55.15%, held by the carriers and the
set-up), the TAP (57.69%, mostly its registers on the raw ``tck`` tree), the
history (68.05%) and the reference store (71.36%). The coverage report in
the views gives every unit.

Both targets are missed (release note, section Listed misses and known
limits). The stuck-at miss is the macros' shadow: 44,932 faults (5.0%) have
a test only with a bypass around the macros, and 9,844 (1.1%) only with the
functional ports controllable and observed. The transition miss adds the
launch on capture itself: for 110,857 faults (12.4%) random patterns found
no test even with every port, macro, carrier and set-up register free,
PODEM gave up on 37,031 (4.1%), and 24,192 (2.7%) are slow edges of the clock
network in the direction that clocks nothing. What we tried against the generator's own
share, each aimed at its own cause:

* Aborted faults: a second PODEM pass at 1,000 backtracks. It halved the
  stuck-at aborts (2,355 to 1,131) in 10 s, but on the transition faults it
  took 8 minutes for 0.2% of the sites, so transition runs leave it out.
* PODEM itself: a path check that no longer passes a multiplexer whose select
  is known, a test of whether a node can still reach a value, and backjumping
  to the decision that caused a conflict. On the die the transition aborts
  fell from 57,115 to 37,031, each backtrack costing about three times more.
* Pattern count rather than coverage: the faults are taken in a hashed order,
  so that the cubes of one block share patterns; the partition's transition
  set fell from 1,959 to 1,494 patterns at the same coverage.

The design changes that would lift the figures (a macro bypass in test mode,
test points, or an at-speed ``scan_en`` for launch on shift) change base
layers and are not made in this release. The planning figures below give
what the model predicts for two of them.

Planning figures, whole generator runs of their own whose patterns are not
part of the program (``make program-figures-rev2 program-figures-grade``):

=============================================  ==========  ==========  ==========  ==========
model                                          rev. 2      rev. 2      grade       grade
                                               stuck-at    transition  stuck-at    transition
=============================================  ==========  ==========  ==========  ==========
conservative (the program)                     92.14%      70.03%      92.32%      70.79%
functional ports controllable and observed     93.30%      70.83%      93.36%      71.56%
a macro bypass in test mode                    97.59%      79.56%      97.63%      79.76%
=============================================  ==========  ==========  ==========  ==========

The figure runs came before the slow-clock class. Their transition figures
above move the 24,192 (grade 24,399) faults of that class from chain to
untestable, as the program's runs do; the patterns do not depend on it, and
the runs' own summaries in ``build/atpg/<die>/figures/`` still count them as
chain. A bypass would bring stuck-at above plan on both dies; transition would stay
below it, mainly for launch on capture.

Repeatability
-------------

Each set is built from a seeded fill that depends only on a pattern's index,
and the threads split the faults the same way at any count, so the files do
not depend on the thread count: revision 2's stuck-at set had the digest
``5a06d484...`` at 10 threads (a trial of the same code) and at 5 and 6
threads (two builds by ``make program-rev2``), and its transition set
``75bd03b2...`` at 10, 5, 6 and 7; the grade's sets matched at 5, 6 and 7
threads.
The digests are in ``tapeout/oce_top_eco2_patterns.digest`` and
``tapeout/oce_top_1200_patterns.digest``, which ``make program-digest-check``
matched and which fail on a copy with one digest changed (``make
program-digest-bad``). CI builds the partition's capped stuck-at set at one
thread and at four and compares the files.

Proof
-----

Every pattern of the four sets ran through its STIL on the die's final
netlists (``make program-proof-rev2 program-proof-grade``; the serial bench
``tests/patterns/oce_pattern_serial_tb.sv`` on the vectors that
``tests/patterns/stil_vectors.py`` reads from the STIL alone): the TAP
set-up with the IDCODE read, the chain test, then every pattern's load,
capture and unload through the 32 chains, with the 12 carriers checked at
their ``QN`` pins after every load and capture. The STIL that the simulation
read is byte for byte the program's.

================  ==========  =========  ============  ==========  ===============
set               patterns    cycles     strobes       mismatches  carrier checks
================  ==========  =========  ============  ==========  ===============
rev. 2 stuck-at   2,153       1,522,191  45,970,901    0           all held
rev. 2 trans.     3,470       2,455,463  70,598,426    0           all held
grade stuck-at    2,225       1,573,023  47,505,857    0           all held
grade trans.      3,605       2,550,908  73,367,095    0           all held
================  ==========  =========  ============  ==========  ===============

Every pattern of the four sets also passed on the parallel bench
(``tests/patterns/oce_pattern_tb.sv``, ``make -f tools/patterns.mk
patterns-sim``), which loads each flop through its forced ``SI`` and checks
every flop's ``QN`` after the load and the capture, with the functional
inputs at random values held from load to capture: 2,153, 3,470, 2,225 and
3,605 patterns in rows of at most 40 (``PATTERNS PASS`` on each), 5 to 44
minutes a set with three or four rows at once on a shared machine. The
simulator's pace collapses after about 50 patterns in one run, hence the
rows.

The bad copies fail as they must, on each die: a set with the reference
store's carrier loaded at ``QN`` 0 stops at the carrier check after the first
load, a set with one expected bit flipped gives exactly one mismatch, and the
program run against another die's IDCODE fails at the IDCODE read.

Planted defects, 300 a set, drawn by seed 1 across the classes (216 detected,
60 chain, 4 of each other class), in one compiled copy of the netlists a set
with the defect chosen at run time. A detected defect runs its first
detecting pattern alone on the parallel bench, a chain defect the chain test
on the serial bench, and the control rows (no defect) and the defects of the
other classes the first 20 patterns:

================  ========  ============  ===========  ===================================
set               detected  chain         other        notes
                  failed    failed (the   classes
                            chain test)   failed
================  ========  ============  ===========  ===================================
rev. 2 stuck-at   216/216   60/60         3 of 24      3 possibly detected
rev. 2 trans.     216/216   60/60         3 of 24      1 possibly detected, 2 untestable
grade stuck-at    216/216   60/60         4 of 24      4 possibly detected
grade trans.      216/216   60/60         4 of 24      3 possibly detected, 1 untestable
================  ========  ============  ===========  ===================================

In each stuck-at run one to three rows failed their pattern but their batch
logs lacked the defect's confirmation line, which the summary requires, and
one log was empty. A row run alone printed the line (site 214: pattern 6
passes without the defect and fails with it). ``make`` now runs such rows
again alone before the summary, and the summaries above are after that.
``make program-defects-rev2`` at commit 56f61bc, the target as ``make
test-program`` calls it, planted both of revision 2's sets again and passed
both in 7 min 38 s at ten rows at once, with the same counts.

The first transition run classed slow-to-fall faults of the flops' clock
pins as chain faults, and 9 of its 60 chain defects passed the chain test: a
clock that falls late clocks nothing, in the test as in the defect model.
The model now credits the chain test only with the slow edge that clocks the
flops, and classes the other as untestable (cause "clock", 24,192 faults on
revision 2); the patterns did not change. Two untestable defects failed the
set in the second transition run, both ``SE`` slow to rise: the unload's
first shift edge then takes ``D``, which launch on capture does not model,
so the class is conservative there. In an earlier run two untestable
transition defects in the macros' shadow failed as well, from read data that
the model holds unknown.

A sample of 200 faults of each set called tied, unused or redundant was
proven undetectable by ``tests/atpg/prove_undetectable.py``, outside the
generator: 200 of 200 in each of the four sets, by ABC on a miter of the
fault's cone (82 to 108 a set), because no observed pin lies in the fault's
cone (64 to 99), by a miter that is constant, or by exhaustive simulation of
a support of at most 20 inputs.

CI
--

``.ci/run`` on a clean clone of commit 52dec7f with an empty HOME passed 34
of 34 steps in 16 min 12 s, with three simulations of other work running on
the machine. The new steps: ``atpg_tests`` (the core's test on 12 random
graphs and its spoiled copy, the model's test on the placed partition, the
generator's tests and their four spoiled copies) 160 s, and ``program_ci``
(the capped stuck-at set of the placed partition at one thread and at four,
the same file, and its first 8 patterns through the partition's chains) 16 s.

Generator time and memory
-------------------------

At 6 threads (``make program-rev2`` and ``program-grade`` side by side):

==========================  ==========  ============  ===========  ============
step                        rev. 2      rev. 2        grade        grade
                            stuck-at    transition    stuck-at     transition
==========================  ==========  ============  ===========  ============
model and rule check        10 s        10 s          10 s         10 s
whole run                   71 s        386 s         86 s         386 s
peak memory                 962 MB      1,249 MB      966 MB       1,259 MB
serial simulation of every  249 s       488 s         266 s        517 s
pattern (and the STIL's
expansion)
==========================  ==========  ============  ===========  ============

The planted defects took 4 to 15 minutes a set at three to six rows at once
with other runs beside them (rev. 2 transition 234 s alone at six), the
undetectable sample 18 to 24 s a set, the bad copies about a minute a die
and the generator's tests about 3 minutes. ``make test-program`` takes these
steps one after another, about 1 h 15 min in all on this machine.

Not run or not checked
----------------------

* No layout changed, so this run has no layout picture of its own: the
  layouts are those of runs r27 (picture ``r27_oce_top_eco2_region.png``)
  and r24 (``r24_oce_top_1200_routed.png``, ``r24_oce_part_1200_routed.png``),
  and the README's picture is r16's placement, which every later rebuild
  matched below the metal.
* ``make views`` was not run as a whole. Its new steps, the copy of each
  program into ``test_program/`` and the manifest with the program's three
  files, ran on the views of run r28 and listed 31 views a die.
* ``make signoff`` with the programs has not been run from a clean
  checkout. This run took ``make test-program``'s steps one by one in the main
  checkout, on the final netlists of runs r27 and r24: the programs (``make
  program-rev2 program-grade``), the digests, the proofs (``make
  program-proof-rev2 program-proof-grade``) and the generator's tests. Their
  times are above; a whole ``make signoff`` would add about 1 h 15 min to run
  r28's 1 h 29 min.
* The proof simulations run without delays (``-nospecify``), so they check
  the order of events, not the timing of the shift, the capture or the
  ``scan_en`` settling, which the sign-off's shift and capture modes time.
* No tester or other STIL reader has read the programs; only the project's
  own reader (``tests/patterns/stil_vectors.py``), which shares no code with
  the writer.
* The cause "launch on capture" rests on 32 words of random patterns in the
  fully permissive model, not on a proof, and so does every transition
  cause. The stuck-at causes come from random patterns and PODEM at 1,000
  backtracks.
* The 88 faults of the buffers that clock the macros are classed redundant,
  because the model's clock carries no data; they are untestable by scan
  rather than redundant. A lockup latch's clock stuck in its open state is
  classed unused (36 latches); it would show only as a hold race in shift.
* The capture power of the patterns, and its drop, were not analysed; only the
  toggle rates are given.
