Ontario-CE releases
===================

Release 1.6 is the current release. It holds new layouts of both dies, laid
out from RTL that mends three faults: the 1.06 GHz die at revision 3 and the
1.2 GHz grade at version 9, each with its test program. Each release below
says what changed and which run built it. The listed misses at the end are
those that still stand.

Release 1.6
-----------

Release 1.6 mends three faults of the RTL that both dies of release 1.5
carried, times ``tdo`` against the edge at which the chip samples it, and
lays both dies out again from the RTL, every layer. The 1.06 GHz die becomes
revision 3 (IDCODE 0x3CE01F0F) and the grade version 9 (0x9CE01F0F).

* Fit fetch (specification, section Solver). The fit sequence could send the
  next tributary's FETCH in the cycle of a ``load_done``, while
  ``load_ready`` still read 1. The solver then ignored the first terms of
  that snapshot and solved the tributary partly on the previous one's sums,
  so its verdict and taps depended on another detector's traffic. A fetch now
  waits for the next fetch slot in that case.
* MBIST after an abort (specification, section MBIST). The collars compared
  the reads of the last two operations sent before ``bist_mode`` fell, which
  never reached their macros, so an abort at a turn of the March sequence
  read as a fail with a failing address on fault-free macros. Each collar now
  compares a read only if ``bist_mode`` gave it the macro in the read's cycle.
* TAP reset (specification, section TAP). ``reset_hold``, which gates
  ``test_mode`` and ``bist_mode``, cleared at the same ``tck`` edge as
  TEST_CTRL and BIST_CTRL after a reset with ``tck`` parked, so either mode
  could pulse. It now clears one edge later, and a second register,
  ``reset_first``, resets the TAP at the first edge.
* The MBIST abort flag of revision 2 is part of the RTL, so both dies read it
  as STATUS bit 10.
* ``tdo`` changes on the falling edge of ``tck`` and keeps its 10 ns budget
  before the rising edge at which the chip samples it. That edge comes 10 ns
  after the launch, so no ``tdo`` path meets the budget, and both tops stay
  open on it: a listed miss, below.
* Each partition output that also feeds logic inside has a buffer of its own
  on the 1.06 GHz die too, as on the grade.
* ``tb/`` stays as locked. The tests of the three faults stand in the
  project's own benches (``make bench-fetch``, ``make mbist-abort``, ``make
  tap-unit``), each with a copy of the RTL without its mend that must fail,
  and the abort flag's top bench still applies ``eco/abort_flag/bench.patch``
  to a copy of ``tb/`` (``make bench-abort``). The fetch bench checks YQ's
  fits and references against the reference model as well as between its
  two estimators, and the MBIST abort bench aims aborts both at the turns of
  the March sequence and at the epoch merge's reads of the statistics banks.
  The top bench also runs on vectors of the project's own, written from the
  reference model by ``tests/bench/make_count_vectors.py`` (``make
  bench-counts``, both dies): a beat on about half the clock edges makes a
  tributary's skipped count odd in some epochs, and the run reads
  SKIPPED_1 to _3, DROPPED_2 and DROPPED_3 between the fetch of the
  tributary before and their own, where each must still hold the count of
  its last fetch, then all eight counters after the fetches. A copy of the
  fit control whose update of one tributary's count also clears bit 0 of the
  next must fail it (``make bench-counts-fail-demo``).
* The top's timing views are written from the sign-off run's parasitics of
  each corner, which ship beside them, in place of the router's extraction
  (integration notes, section Timing views). No layout changes with it.
* ECO 2's level, stage, patches, refusal cases and sign-off configuration
  stay in the tree but leave the build and CI. They run at commit 0f567cd,
  which rebuilds release 1.5 (section Earlier releases).

Run r30 built and signed off both dies in the main checkout: SIGNOFF PASS at
both partitions (28 checks each), and SIGNOFF OPEN at both tops, whose slack
check is open on the ``tdo`` items alone, with every own check of both dies
passing. Run r31, ``make signoff`` from a clean checkout of commit 04d7afd,
rebuilt all four layouts and both test programs to their digests, gave the
same four verdicts and passed every own check and every proof, and stopped
at its last step on the generator's model test, which still read ECO 2's
top; at commit 3ff768e that test passes in the same clone.

=========================  ====================  ====================
figure                     1.06 GHz, revision 3  1.2 GHz grade
=========================  ====================  ====================
setup, top, slow corner    +31.3 ps              +22.2 ps
hold, top, fast corner     +3.4 ps               +2.5 ps
``tdo`` after the falling  0.38 ns (9.62 ns      0.38 ns (9.62 ns
edge, slow corner          left to the chip)     left to the chip)
stuck-at patterns          2,155                 2,337
stuck-at test coverage     92.37% (plan 95%)     92.18%
transition patterns        3,521                 3,515
transition test coverage   70.17% (plan 85%)     70.86%
=========================  ====================  ====================

Each die is rebuilt by its own targets, and ``make signoff`` runs them all::

    make part-gds part-abstract top-gds              # 1.06 GHz die, revision 3
    make part1200-gds part1200-abstract top1200-gds  # 1.2 GHz grade, version 9
    make program-rev3 program-grade                  # both test programs
    make signoff
    make views

Release 1.5
-----------

Release 1.5 adds the production test program of both released dies: scan
patterns for stuck-at and transition faults, generated from each die's final
netlists, with their coverage and their proof by simulation (production test,
section Test program). Nothing of the design changes: ``rtl/``, ``tb/``,
``eco/``, the layouts and their digests stay as in release 1.4, and no
sign-off level is added.

* The project writes its own pattern generator (``scripts/atpg/``), since the
  open one that the machine can install does not handle a design of this
  size. Its compiled core builds with the project's own flags. A set repeats
  byte for byte at any thread count, and its digest stands in ``tapeout/``
  (``oce_top_eco2_patterns.digest``, ``oce_top_1200_patterns.digest``).
* The generator's model is the test rule check: it traces every scan flop's
  clock to ``clk``, takes the test set-up's register values from a simulation
  of the set-up, and keeps the pattern constraints as pin values (the 12
  ``bist_mode`` carriers at ``QN`` 1).
* Each die's views carry its program under ``test_program/``: the STIL of
  each set, keyed by IDCODE through the set-up's IDCODE read, and the coverage
  report.
* ``make signoff`` ends with ``make test-program``, which rebuilds both
  programs from the final netlists, matches their digests and runs the proof.

Run r29 built both programs in the main checkout from the final netlists of
runs r27 and r24, at commit c32e497 (the transition classes at 52dec7f):

=========================  ====================  ====================
figure                     1.06 GHz, revision 2  1.2 GHz grade
=========================  ====================  ====================
stuck-at patterns          2,153                 2,225
stuck-at test coverage     92.14% (plan 95%)     92.32%
transition patterns        3,470                 3,605
transition test coverage   70.03% (plan 85%)     70.79%
test time                  7.59 + 12.23 ms       7.84 + 12.70 ms
=========================  ====================  ====================

Every figure is below plan and listed below, with its causes.

Every pattern of the four sets passed through its STIL on the final
netlists, from the TAP set-up through the serial shift of the 32 chains, with
the carriers checked at their ``QN`` pins after every load and capture. Of 300 planted defects a set, every one of the
216 detected defects failed its first detecting pattern and every one of the
60 chain defects the chain test, in all four sets, and 200 sampled tied,
unused and redundant faults a set were proven undetectable outside the
generator.

At commit 0f567cd each die's program is rebuilt by its own target, and
revision 1's by the same command, though it is not part of the release::

    make program-rev2 program-grade      # both released dies
    make program-proof-rev2 program-proof-grade
    make program-rev1                    # revision 1, not released
    make test-program                    # the above for both dies, digests and the generator's tests

Release 1.4
-----------

Release 1.4 adds an abort flag to the MBIST controller of the 1.06 GHz die,
read as STATUS bit 10, and raises its IDCODE version to 2 (0x2CE01F0F). A
run that ``bist_mode`` ends early used to leave done at 0, which reads the
same as a run still going; the flag tells the two apart (specification,
section MBIST abort flag). The change is made in metal and vias on the
released top of the 1.06 GHz die, which stays byte for byte release 1.3's
below M1, and the released partition is used as it is. The grade keeps
release 1.3 and reads bit 10 as 0.

* ``rtl/`` and ``tb/`` stay as released. The RTL and bench changes are
  patches in ``eco/abort_flag/``, which make applies to a copy, and the
  copy is synthesized for the equivalence check.
* A scripted stage makes the change on the released routed top once that
  matches its tapeout digest. It finds the join points in the released
  netlist by query, puts each new gate on the nearest free spare of its kind
  within that kind's reach (section Spare cells), puts the flag's flop on a
  spare flop between two chain neighbours of one ungated core-tree leaf,
  re-straps the revision bits, and routes only the changed nets with every
  other net held. It refuses a patch that adds, removes, moves or resizes a
  placed cell, names a cell that is no spare, needs a kind that no group
  within reach holds, or finds no place for its flop.
* Six spares in two groups take the change (five gates and a flop); 25 nets
  change their wiring, and sign-off holds every other net's wiring, the
  cells, their places, the fill and the base layers to the released layout.
* ``tapeout/oce_top_eco2.digest`` covers every layer of the ECO'd top, metal
  included, because the next metal change starts from it; the stage checks
  its start against that digest when it starts from revision 2.
* ``make signoff`` builds ECO 2 after the released top's digest check, signs
  it off as the level ``oce_top_eco2`` and runs the die's own checks on it;
  ``make views`` writes revision 2's views (``build/views/``), revision 1's
  (``build/views_rev1/``) and the grade's (``build/views_1200/``).

ECO 2 was signed off in run r27 (SIGNOFF PASS, 30 checks, with the release
bars) with every own check of the die passing on it. Run r28, ``make
signoff`` from a clean checkout of commit c307eb4, rebuilt ECO 2 byte for
byte, gave SIGNOFF PASS at all five levels, matched all five digests and
passed every own check in 1 h 29 min.

At commit 0f567cd each die and revision is rebuilt by its own targets, and
``make signoff`` runs them all::

    make part-gds part-abstract top-gds              # 1.06 GHz die, revision 1
    make topeco2-gds topeco2-eco-synth               # revision 2, from revision 1
    make part1200-gds part1200-abstract top1200-gds  # 1.2 GHz grade
    make signoff
    make views

Release 1.3
-----------

Release 1.3 adds the 1.2 GHz grade (``clk`` at 833 ps, levels
``oce_part_1200`` and ``oce_top_1200``) to release 1.2.1, which stays as
released. The grade has the 1.06 GHz die's outline, pins, supply pins and
bump pattern, its own IDCODE 0x8CE01F0F, and layouts of its own from
synthesis on. Both dies are built from the same RTL and the same locked
testbench.

* The grade's partition met 833 ps from its first route, with synthesis at
  833 ps inside the outline's area budget (3,125.3 of 3,156.6 um2) and SLVT
  at 14% of its cells. None of the planned levers for the statistics loop
  was needed (runs r21 and r24).
* Spares stand on a 17.28 um grid on the grade, derived from a tenth of its
  period as the 1.06 GHz die's 19.44 um was. The decaps follow the same
  rule, and the specification gives their share of the switched charge at
  the grade's power.
* The links across the south channel are held to M4 to M6 on the grade, so
  their east-west wire runs on M4 and M6 (design review R29).
* Each partition output that also feeds logic inside has a buffer of its own
  on the grade, so the partition's views time its paths alike under any load
  outside. The partition's clock tree takes the top's SLVT buffers, which
  keeps its port registers within 13 ps of the top's registers at both
  corners. The top's placement stages read the partition's views, so that a
  new view places the top again.
* ``make signoff`` builds and judges both dies: four sign-off runs, each
  die's own checks on its final layouts, and both dies' digests, the grade's
  new in ``tapeout/``. ``make views`` writes each die's hand-off views, the
  grade's under ``build/views_1200/``, with each chain listing headed by its
  die's IDCODE.

The grade's layouts come from commit c18e6b7 and were signed off at both
levels in run r24 (SIGNOFF PASS, 28 and 29 checks). Run r25, ``make
signoff`` from a clean checkout of commit 42c1905, placed the grade's top
otherwise than the main checkout had, which showed the placement's missing
keys; run r26 is ``make signoff`` from a clean checkout of commit d30bc6c,
after the fix. It gave SIGNOFF PASS at all four levels, matched all four
digests and passed every own check of both dies in 1 h 21 min. The 1.06 GHz die's rebuild matches its digests at every step.

Each die is rebuilt by its own targets; ``make signoff`` runs both::

    make part-gds part-abstract top-gds              # 1.06 GHz die
    make part1200-gds part1200-abstract top1200-gds  # 1.2 GHz grade
    make signoff
    make views

Release 1.2.1
-------------

Release 1.2.1 changes no layout. Its clean rebuild matches the digests of
release 1.2 in ``tapeout/`` and gives the same DEF and GDS byte for byte
(runs r18 and r20), so the revision field still reads 1. What changed is how
the layouts are judged (runs r19 and r20, design review R22 to R26).

* Flat timing reads each partition's own macro derates and held registers for
  every instance, and times with single-input switching, as the sign-off
  command's timer does. The 48 ps that release 1.2 left between the partition
  alone and flat timing was the router's estimate of inputs switching
  together, which its timer put on different gates alone and in place. Flat
  setup now reads +38.9 ps, the partition's own worst path.
* Every partition endpoint is compared alone and in each instance, in func,
  shift, capture and mbist at both corners. A register-to-register endpoint
  fails more than 5 ps worse in place, and no one moves more than 0.2 ps.
  Flat timing stops on a tool error and on a driver without parasitics that
  is not listed with its reason.
* bist_mode is timed as data in mbist and shift at both levels, and is held
  at 0 only in func and capture. Production test requires every pattern to
  load 0 into each register that carries it (production test, section
  Pattern constraints).
* scan_en is timed as data in shift at both levels, and the patterns give it
  one shift period to settle. test_mode stays held.
* The solver's deadline assertion waits for the first reset, and the bench
  counts the design's failed assertions among its errors. All twelve bench
  runs pass in the four-state simulator, and a forced deadline miss fails in
  both simulators.

It is built by ``make signoff`` from a clean checkout, in run r20 (commit
898e885), which rebuilt the layouts of release 1.2 byte for byte, gave
SIGNOFF PASS at ``oce_part`` and ``oce_top``, and passed every one of the
project's own checks, the digest comparison and the endpoint comparison
included. ``make views`` at commit fd9c7d5 wrote 28 views of both levels from
the layouts and sign-off runs of r19, and every read-back check passed. The
views' shift and mbist SDC change with the constraints; every other view
comes from the same layouts and constraints as release 1.2's.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure (run r19, repeated by r20)
     - ``oce_part``
     - ``oce_top``
   * - setup and hold slack, every mode
     - +38.9 ps, +8.8 ps
     - +51.0 ps, +5.3 ps
   * - flat timing across the hierarchy
     -
     - setup +38.9 ps, hold +8.8 ps
   * - register-to-register endpoints, alone against in place
     - worst move 0.2 ps in every instance, mode and corner
     -
   * - bist_mode in mbist, setup and hold
     - +160.8 ps, +26.6 ps alone
     - +145.0 ps, +11.2 ps in place
   * - scan_en in shift, setup and hold
     - +1,450.7 ps, +14.2 ps alone
     - +1,654.0 ps, +54.5 ps in place
   * - timed endpoints
     - 40,782
     - 62,885

Release 1.2
-----------

Release 1.1 could be changed only with a new set of masks. Release 1.2
rebuilds the partition and the top from the RTL with what a metal-only change
needs (specification, section Design for metal changes). The targets and the
specification's limits are those of release 1.1.

* ECO 1 is part of the RTL. The MBIST controller and the bench's TAP
  sequences are those that release 1.1 held as patches, and the unit bench of
  the MBIST start runs on ``rtl/``. The partition's RTL has not changed. The
  ECO stage, its sign-off configuration and its patches are no longer on
  main, and release 1.1 is rebuilt from its own commit (section Earlier
  releases).
* IDCODE reads ``0x1CE01F0F``. Its version (bits 31:28) comes from four
  revision cells in the TAP, a fixed pair of a tie-high and a tie-low for
  each bit, and reads 1. A metal change sets another version by moving the
  bits' connections within their pairs.
* Spare cells at both levels, in groups of 13 on a 19.44 um grid with a
  second grid over the densest logic. They are marked dont_touch (the flop
  excepted), tied, and kept off the scan chains and out of the cell counts.
* Decap cells, put in before detailed routing.
* A committed digest of each level's final layout (every cell's place and
  the GDS's base layers), which ``make signoff`` compares with every
  rebuilt layout.
* The power figures are split into standard cells, macros at their Liberty
  power and macros at the specification's figures (integration notes,
  section Power).

It is built by ``make signoff`` from a clean checkout, in run r17 (commit
97d2a8e), which rebuilt the layouts of run r16 byte for byte, gave SIGNOFF
PASS at ``oce_part`` and ``oce_top``, and passed every one of the project's
own checks, the digest comparison included. ``make views`` writes its
views: at commit b155a58 it wrote 28 views of both levels from the layouts
and sign-off runs of r16, and every read-back check passed.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - figure (run r16)
     - ``oce_part``
     - ``oce_top``
   * - setup slack, slow corner, every mode
     - +38.9 ps
     - +51.0 ps (solver multiplier)
   * - hold slack, fast corner, every mode
     - +8.8 ps
     - +5.3 ps (a detector input)
   * - flat timing across the hierarchy
     -
     - setup +11.1 ps, hold +8.8 ps
   * - static drop
     - 0.32%
     - 1.33% VDD, 1.31% VSS
   * - power on the workload, as signed off
     - 49.8 mW
     - 215.0 mW
   * - power with the specification's macro figures alone
     - 20.5 mW
     - 92.0 mW
   * - placed cells, spares and decaps excluded
     - 21,258
     - 26,160
   * - spare groups and cells
     - 35 groups, 455 cells (2.1%)
     - 82 groups, 1,066 cells (4.1%)
   * - decap cells and area
     - 3,032, 687.7 um2
     - 30,411, 8,623.9 um2
   * - scan chains
     - 8 of 537 and 538
     - 32 of 700 to 702, all shifting
   * - layout digest
     - matches (r16, r17)
     - matches (r16, r17)

Earlier releases
~~~~~~~~~~~~~~~~

Each earlier release is rebuilt in a clean checkout of its own commit, since
main no longer builds the layouts that they hold.

Releases 1.4 and 1.5 come from commit 0f567cd. There ``make signoff`` builds
revision 1 of the 1.06 GHz die, ECO 2 on its top (revision 2), the grade of
release 1.3 and both test programs, with the commands given in their own
sections::

    git checkout 0f567cd
    make signoff
    make views

Release 1.2 comes from commit c00e66a. Its layouts are those of release
1.2.1, and its views differ only in the shift and mbist SDC::

    git checkout c00e66a
    make signoff
    make views

Releases 1.0.1 and 1.1 come from commit ef9465c, whose layouts are those of
run r15. There ``make signoff`` builds the partition, the top of release
1.0.1 and the ECO'd top of release 1.1, and signs off all three. ``make
views`` then writes release 1.1's views, and ``VIEWS_TOP_LAYOUT=oce_top``
release 1.0.1's (``VIEWS_BUILD`` keeps the two apart)::

    git checkout ef9465c
    make signoff
    make views VIEWS_BUILD=build/views-1.1
    make views VIEWS_TOP_LAYOUT=oce_top VIEWS_BUILD=build/views-1.0.1

Release 1.0 comes from commit 54e7140, which builds the layouts of run r10
and has one more bench check than commit 64e1250, where release 1.0 was
signed off. Its ``make signoff`` builds both levels and runs their
sign-off: the partition passes, and the top stays open on power and ir, as
in release 1.0 (runs r11 and r12). ``make views`` then writes release 1.0's
views::

    git checkout 54e7140
    make signoff
    make views

These commands were read against the Makefile of each commit, and not run
for this release.

Release 1.1
-----------

Release 1.1 is ECO 1 on the routed top of release 1.0.1 (specification,
section ECO 1: MBIST start). The MBIST controller now takes each BIST_CTRL
update as one word once both synchronized bits have held for eight cycles,
starts a run only for an update that raises start with ``bist_mode`` at 1,
takes no start from a core reset, and keeps done low after a run that
``bist_mode`` cut short. This closes the two MBIST start faults that release
1.0 listed and the review findings R13 to R16.

At its commit the frozen RTL and scripts were unchanged, so ``make`` rebuilt
release 1.0.1 beside it. The RTL and bench changes were patches in
``eco/mbist_start/``, applied to a copy under ``build/eco1/src``.
``flow/eco_cones.tcl`` copied the changed registers' cones from the patched
netlist into the released routed database, kept the released gates that a
new cone repeats, removed the dead ones, swapped the seven new flops to scan
flops, stitched them into chain 16, and routed the touched nets again: 123
cells added, 101 removed, 328 nets rerouted, no released cell moved (run
r14). Its sign-off configuration (``signoff/oce_top_eco1.toml``) had the
same locked limits, a frozen table against the released top and the ECO's
own goals. The goal on rerouted nets was set again after the first run,
from 300 to 350, because sign-off counts every added and removed net as
rerouted, which the first goal left out (run r14). These files are no
longer on main (section Release 1.2).

It was built by ``make signoff`` from a clean checkout (run r15, commits
c7f3f48 for the layouts and b1a3ddd for the sign-off): SIGNOFF PASS at
``oce_part``, ``oce_top`` and ``oce_top_eco1``, every own check passing, and
``signoff run --release`` passing at all three. ``make views`` at commit
ef9465c writes its views, the ECO'd top's and the released partition's
(section Earlier releases).

Release 1.0.1
-------------

Release 1.0.1 signs off the released design under the corrected limits, which
no longer give a power figure for the 128x64 macro that the reference store
change removed. The top was rebuilt with its north pins forced inside the die
and its core two rows above the south edge, so that no pin, rail or strap
stands past the outline (R17, run r13). The hand-off views stand alone: each
mode's constraints are plain SDC written on the final layout, the top has a
typical timing view, and the views' checks hold every LEF and GDS shape inside
the outline and time each shipped SDC against the project's own. The same run
r15 signs it off, and ``make views VIEWS_TOP_LAYOUT=oce_top`` at commit
ef9465c writes its views.

Release 1.0
-----------

Release 1.0 hands Ontario-CE (``oce_top``, with four copies of the hardened
partition ``oce_part``) to chip integration and to the chip's test team. It is
built by ``make signoff`` from a clean checkout of commit 64e1250 (run r11),
then checked with ``signoff run --release`` at both levels and given its
views by ``make views`` at commit 54e7140, which adds one bench check (run
r12). The layout is that of run r10, rebuilt to the same DEF and GDS.

The partition was signed off. The top was not: every check of the sign-off
command passed but power and ir, which stopped on an entry of the locked
limits that named a macro the design no longer had. The same two checks
passed on a build copy of the limits without that entry.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes them under ``build/views/``, with a manifest
(``MANIFEST.csv``) that names each file's level, kind, corner or mode, commit
and sign-off run. The integration notes (section Hand-off views) describe the
files.

=================  ===========================================  ==========================================
view               ``oce_part``                                 ``oce_top``
=================  ===========================================  ==========================================
GDS                the partition                                the top with the four partitions merged
netlist            final, with scan, as sign-off read it        final, with scan, as sign-off read it
abstract           LEF, M1 to M6, supply pins on M6             LEF, M1 to M9, supply pins on M9
Liberty            slow, typical, fast                          slow, fast
SPEF               each extracted corner                        each extracted corner
SDC                func, shift, capture, mbist                  func, shift, capture, mbist, tap
scan chains                                                     every flop of the 32 chains in shift order
=================  ===========================================  ==========================================

The production test description, the integration notes and the interface
document are in ``doc/`` (Ontario-CE production test, Ontario-CE integration
notes, Ontario-CE interface).

Results
~~~~~~~

The README gives every target against its result, with the run and commit.
The main figures of run r10: setup +103.9 ps and hold +5.9 ps at the top over
all modes and corners, flat timing across the hierarchy +28.0 ps and +5.9 ps,
static drop 1.34% against the top's 2.0% share at 214.9 mW, the partitions'
port registers within 8.3 ps of the top's registers at both corners, global
and detailed routing clean, DRC and LVS clean at both levels.

Listed misses and known limits
------------------------------

* ``tdo`` misses its output budget on both dies (release 1.6, run r30). It
  changes on the falling edge of ``tck`` and keeps its 10 ns before the
  rising edge, which comes 10 ns after the launch, so the block has no time
  for it: the pin changes 0.38 ns after the falling edge at the slow corner,
  which leaves the chip 9.62 ns. Both tops stay SIGNOFF OPEN on it
  (``signoff/pending``). The rows cover every output item of the slack check,
  which is per mode and corner, so another output that failed there would
  read as open too; ``tdo`` is the one failing output of 346.

* The test programs miss their coverage plan on both dies (run r30).
  Stuck-at test coverage is 92.37% on revision 3 of the 1.06 GHz die and
  92.18% on the grade, against 95%; the macros' shadow costs 4.9 to 5.0% of
  the faults and the unknown functional ports 1.0%. Transition test coverage
  is 70.17% and 70.86%, against 85%; launch on capture finds no test for a
  further 12.2 to 12.4% even with every port, macro and register free (random
  patterns, not a proof), the macros cost 6.7 to 6.8%, PODEM gives up on 3.5
  to 4.2%, and 2.7% are slow edges of the clock network that clock nothing.
  The changes that would lift the figures change base layers and are not
  made. The planning figures with a macro bypass or with the functional
  ports free were run on release 1.5's dies (97.6% and 79.6 to 79.8%, 93.3%
  and 70.8 to 71.6%) and not again.

* Power and drop are estimates, because the SRAMs have typical views alone.
  Sign-off counts each macro at its Liberty power plus the specification's
  figure, so the drop is signed off at a pessimistic power. In release 1.2 a
  partition's 49.8 mW (about 5.9 W/mm2) is 10.5 mW of standard cells and
  39.3 mW of macros, and with the specification's macro figures alone it
  would be 20.5 mW (integration notes, section Power). The decaps'
  capacitance is an estimate, and the dynamic drop is not analysed.
* Simultaneous switching of a gate's inputs is not analysed: the sign-off
  model, like the kit's tables, takes one input switching at a time. The
  router's timer estimates the effect, and with its estimate flat timing
  read +11.1 ps on the statistics loop of XI in release 1.2 (run r16, traced
  in run r19), still above 0. On the grade the same estimate reads +34.3 ps
  at the loop's worst endpoint, against +37.2 ps in the sign-off model (run
  r24).
* Hold is thin on both tops at the fast corner, with the 8 ps of hold
  uncertainty in: +3.4 ps on the 1.06 GHz top at the register port's request
  word, +2.5 ps on the grade's at ``xi_dec_context[4]`` (run r30). The
  grade's YI and YQ detector inputs carry delay cells, because sign-off there
  read below the router's own timing by more than the routed repair's margin.
  The router's extraction counts 9 to 11% more capacitance and 1.5 to 2%
  less resistance than sign-off's on the same layout. At ``xi_dec_context[4]`` on
  the grade the router's timing reads +7.5 ps, and the same session with
  sign-off's parasitics reads +2.5 ps, as sign-off does (run r33). The
  routed repair's margin therefore stands against the router's extraction,
  and the partition's timing views, which the tops were laid out against,
  rest on it too (integration notes, section Timing views).
* Every spare cell of both dies is unused. A fix through XOR2x1, AO22x1 or
  SDFHx1 at the far end of a cell's reach stays a limit of both dies'
  databases (specification, section Spare cells). Bit 28 of the revision
  field cannot move from its tie-high to its tie-low by its via and a piece of
  M2 alone, so that change of version needs the router (specification,
  section Revision field).
* The top's spare cells are 4.1% of its placed cells (4.8% on the grade),
  above the planned 1 to 2%, because the grid covers area and the top logic region is about 20%
  utilized (specification, section Spare cells).
* The supply figures hold only for the bump pattern of the integration notes
  (section Supply and bumps), which is a requirement on the package.
* The top's timing model leaves out the constraints' ``-to`` exceptions, so a
  bound on ``scan_out`` set on the model is pessimistic by the clock latency
  (integration notes, section Hand-off views).
* Mutants that survive the benches: at the top two of 30 in run r30 (a bank
  collar's clock gate with its clock inverted, which stores the same
  registered value half a cycle early and is read a cycle after its slot, and
  YI's ``bist_mode_q`` stuck at 0). Since the collars compare only reads that
  reach their macro, a partition held out of MBIST now passes its run without
  a fail, and the top bench plants a fault only in the reference store. The
  project's MBIST bench plants one in every macro: run on a copy of the RTL
  whose partitions hold ``bist_mode_q`` at 0 (every instance, not YI's
  alone), its run with YI's history fault failed ("macro 10 passed with a
  fault at address 44"). The top bench stays as locked. In the partition
  three of all and five of control. Read against the RTL, none of them can be
  seen at the ports with legal stimulus: the saturation of a branch sum (the
  coverage exclusions bound the sum), a word gap inside a fit packet and
  playback-buffer conditions that the top's sender never produces, a
  skipped-beat count that restarts every epoch below 65,535, and two reset
  values overwritten before they can be observed. The TAP controller's
  survivor of r10 is caught since commit 54e7140.
* Lines and branches not covered at the top: three lines of the solver and
  one branch each in the solver and the tap history.
* The top bench drives both BIST_CTRL bits on one ``tck`` edge, so the
  landing orders that ECO 1 covers are tested only in the unit bench
  (``tests/unit/oce_bist_start_tb.sv``). A BIST_CTRL write within a few
  ``clk`` cycles of the end of a core reset can fall on either side of it.
* ``scan_en`` is timed in shift alone, so the patterns must give it one shift
  period to settle, and the bist_mode carriers hold 0 in capture only if the
  patterns load 0 into them (production test, section Pattern constraints).
  The macros have no bypass in test mode.
* In Verilator, as the sign-off command builds the bench, a failed assertion
  ends the run at its ``$error``, so the bench's own count of it shows only
  in the four-state simulator or with the error limit raised.
* The bench checks traffic after MBIST without a reset only for "no playback
  and no MBIST pattern", since the specification leaves those references
  undefined, and does not start MBIST during a playback.
