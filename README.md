# Ontario-CE

Ontario-CE is the blind channel estimator of an 800G coherent DSP's MLSE
detectors, in ASAP7 at 1.06 GHz (943 ps) and as a 1.2 GHz grade (833 ps).
It pairs the received samples of each DP-16QAM tributary (XI, XQ, YI, YQ)
with the detector's delayed decisions, keeps per-branch statistics and a
least-squares fit of a 7-tap ISI model, and sends every detector a fresh set
of 64 branch references each 4,096-cycle epoch. The block is four copies of
the hardened partition `oce_part` and a shared top `oce_top` with a
time-shared solver, 22 SRAM macros, full scan and MBIST through an IEEE
1149.1 TAP.

![oce_top routed, run r30 (the layout that runs r32 and r34 rebuilt to its digest): XI, XQ, the top logic with its two macros, YI, YQ, the north strip and the south channel; logic grey, macros and partitions dark, decaps light blue, spare cell groups red](runs/r30_oce_top.png)

**Status: release 1.6, partitions signed off, both tops open on the tdo
budget alone.** Release 1.6 lays out both dies again from RTL that mends
three faults of release 1.5: a fetch of the next tributary's snapshot in the
cycle of a `load_done`, which solved that tributary partly on another one's
sums; MBIST collars that compared reads which never reached their macro,
so that an abort at a turn of the March sequence read as a fail on
fault-free macros; and a TAP reset after which `test_mode` and `bist_mode`
could pulse at the first `tck` edge. The MBIST abort flag of revision 2 is
now in the RTL, so both dies read it as STATUS bit 10. The 1.06 GHz die is
revision 3 (IDCODE 0x3CE01F0F) and the 1.2 GHz grade version 9 (0x9CE01F0F).
ECO 2's metal-only stage, its patches, refusal cases and the level
`oce_top_eco2` stay in the tree but leave the build and CI; they run at
commit 0f567cd, which rebuilds release 1.5 (release note, section Earlier
releases).
`tdo` is now timed against the rising edge of `tck` at which the chip samples
it, with the 10 ns budget before that edge, as the requirements state. It
changes on the falling edge, 10 ns earlier, so no `tdo` path can meet that
budget, and both tops give SIGNOFF OPEN on the slack check's output items,
with the miss listed in `signoff/pending`: on both dies the block drives
`tdo` 0.38 ns after the falling edge at the slow corner, which leaves the
chip 9.62 ns of its 10 ns. Every other check of the sign-off command passes
at all four levels, and each die's own checks pass. `make signoff` from a clean
checkout of commit 3c21945 (run r32, 2 h 4 min) rebuilt all four layouts and
both test programs to their committed digests, gave the same verdicts, passed
every own check and every proof, and exited 0; `make views` in the same clone
at commit 3cdf04b wrote both dies' hand-off views and passed its 52 view
checks. `make signoff` from a clean checkout of 652e710 (run r34, 2 h 1 min),
which adds the new fetch and MBIST abort bench checks, gave the same results
and exited 0. The commits after it change documents and run records, and
add the top bench's counters run with its failing copy (run r35, CI on a
clean clone of 20504e3), which changes no design file, constraint or layout;
`make signoff` was not run whole after them.
The design is not signed off while the tdo row stands. The release note is doc/release.rst. The sign-off
command `signoff` is the project's sign-off; the project's own scripts cover
only what it does not measure. The tools and which step each runs are in
tools/README.rst.

## Targets and results

Figures name the run that produced them (records in `runs/`). Run r30 built
and signed off both dies in the main checkout, at the commits that each row
names; runs r31, r32 and r34 are `make signoff` from clean checkouts of
commits 04d7afd, 3c21945 and 652e710, which rebuilt the same layouts and
programs (their digests match) and gave the same verdicts, r32 and r34 with
exit 0. Run r35 is CI on a clean clone of 20504e3, which ran the counters run
on the RTL. All are the sign-off command's figures on the routed layouts with extracted
parasitics, except where a row names one of the project's scripts. Cell
counts leave out spares, decaps, taps and fill. The figures of earlier
releases (revision 1 and ECO 2's revision 2 of the 1.06 GHz die, release
1.3's grade) stand in the README of commit 0f567cd.

### The 1.06 GHz die at revision 3

Layouts of commit ef54674 (run r30); the partition's is that of b5f4cd0.

| target | limit | partition `oce_part` | top `oce_top` |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | PASS, 28 checks (r30) | **OPEN**: 28 checks pass, the slack check open on tdo alone (r30) |
| outline | 8,430 and 63,100 um2 of die | 8,426.1 um2 (r30) | 63,078.9 um2 (r30) |
| clk setup, every mode but shift, slow corner | 943 ps, slack >= 0 | +36.1 ps (r30) | +31.3 ps (r30) |
| shift at 5 ns, slow corner | slack >= 0 | +1,310.5 ps (r30) | +1,249.4 ps (r30) |
| hold, every mode, fast corner | slack >= 0 | +7.8 ps (r30) | +3.4 ps (r30) |
| TAP output budget (tdo) | 10 ns before the rising edge of tck | | **missed**: 0.38 ns from the falling edge to the pin at the slow corner leaves the chip 9.62 ns; slack -0.205 ns (r30) |
| other port budgets: detector 330 ps, register port 2.2 ns, scan 2.5 ns, tms and tdi 10 ns | met | met (r30) | met (r30) |
| flat timing across the hierarchy, every mode, slow and fast | slack >= 0 | | setup +31.2 ps, hold +3.4 ps; tdo -219.6 ps on its own line, the listed miss (r30, `make top-flat-timing`) |
| partition endpoints alone against in place | register-to-register within 5 ps | | pass, every instance, mode and corner (r30) |
| clock latency at the partitions' port registers against the top's registers | within 15 ps, slow and fast | | -11.3 to -8.0 ps slow, +2.9 to +3.8 ps fast (r30, `scripts/clock_latency.py`) |
| bist_mode timed as data in mbist, scan_en in shift | slack >= 0 | | in place: +175.2 / +15.7 ps and +1,635.1 / +54.6 ps, setup / hold (r30, flat timing) |
| clock-pin slew at typical | 60 ps | 38.9 ps (r30) | 38.8 ps (r30) |
| SLVT share | at most 32% of cells | 8.7% (r30, `scripts/vt_share.py`) | 10.5% (r30) |
| hold buffers | under 10% of cell area | 1.48% (r30, `scripts/hold_share.py`) | 1.04% (r30) |
| static IR drop | 0.4% partition, 2.0% top | 0.32% (r30) | 1.34% (r30) |
| power of the workload, as signed off | | 50.0 mW a partition (r30) | 216.1 mW, the whole estimator (r30) |
| DRC, LVS, routing | clean | clean (r30) | clean (r30) |
| decision in to statistics written | at most 8 cycles | 5 cycles (`make latency`, r30) | |
| throughput, reference rebuild | 16 pairs a cycle, 4,096 cycles | 16.00, 4,096 (bench workload, r30) | 16.00, 4,096 (r30) |
| utilization | 52% | 51.9% synthesized at the floorplan, 54.1% routed, spares and decaps excluded (floorplan check, r30) | |
| scan chains | 32, within 2% of the mean, placement order | 8 chains a partition; floorplan and scan check 579 items passed (r30) | 32 chains of 700 to 702, all shifting on the final netlists (`make scan-sim`); 1,802 items passed (r30) |
| spare flops off the chains | only unused ones | 35 unused; the check fails on a copy with one used and unstitched (r30) | 83 unused, and the same failure (r30) |
| MBIST through the TAP, final netlists | 22 macros pass, faults found at their address | | all pass, 22 planted faults at their address, IDCODE 3ce01f0f (r30, `make simchecks-netlist`) |
| DROPPED_t and SKIPPED_t between the fetches (interface, register map) | each holds its last fetch's count | | pass on the RTL, 330,185 checks, 0 errors; the copy whose fetch clears bit 0 of the next count fails at its 23 reads (r35, `make bench-counts`, `make bench-counts-fail-demo`) |
| four-state reset check and top bench in four states | pass | | pass; 12 of 12 runs (r30) |
| tapeout digest | every rebuild matches | written from r30's layouts (committed at 303408f), matched again by r31, r32 and r34; fails on a copy with one cell moved | the same |
| cells | about 25,000 a partition, 15,000 top | 19,354 synthesized, 21,858 placed (r30) | 16,859 synthesized, 27,739 placed (r30) |
| mutants | 85% of 30, 70% of 20 in control | 90%, 75% (r30) | 93.3%, 100% (r30) |
| coverage | 90% of lines and branches | 100%, 100% (r30) | 99.8%, 99.7% (r30) |

### The 1.2 GHz grade at version 9

Layouts of commit 6853e92 (run r30); the partition's is that of 4ec6a28.
Limits are the grade's own (`signoff/oce_part_1200.limits.toml`,
`signoff/oce_top_1200.limits.toml`).

| target | limit | partition `oce_part_1200` | top `oce_top_1200` |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | PASS, 28 checks (r30) | **OPEN**: 28 checks pass, the slack check open on tdo alone (r30) |
| outline | the 1.06 GHz die's, fixed | 92.88 x 90.72 um, 8,426.1 um2 (r30) | 561.6 x 112.32 um, 63,078.9 um2 (r30) |
| clk setup, every mode but shift, slow corner | 833 ps, slack >= 0 | +48.2 ps (r30) | +22.2 ps (r30) |
| shift at 5 ns, slow corner | slack >= 0 | +1,311.8 ps (r30) | +1,366.0 ps (r30) |
| hold, every mode, fast corner | slack >= 0 | +7.7 ps (r30) | +2.5 ps, at `xi_dec_context[4]` (r30) |
| TAP output budget (tdo) | 10 ns before the rising edge of tck | | **missed**: 0.38 ns from the falling edge to the pin at the slow corner leaves the chip 9.62 ns; slack -0.206 ns (r30) |
| flat timing across the hierarchy, every mode, slow and fast | slack >= 0 | | setup +22.1 ps, hold +4.4 ps; tdo -216.4 ps on its own line, the listed miss (r30, `make top1200-flat-timing`) |
| partition endpoints alone against in place | register-to-register within 5 ps | | pass (r30) |
| clock latency at the partitions' port registers against the top's registers | within 15 ps, slow and fast | | -2.1 to +11.0 ps slow, +7.4 to +10.1 ps fast (r30) |
| bist_mode in mbist, scan_en in shift | slack >= 0 | | in place: +118.9 / +18.7 ps and +1,775.5 / +26.4 ps, setup / hold (r30) |
| links across the south channel (R29) | east-west on M4 and M6 | | no east-west link wire over 1 um outside M4 and M6 (r30, `make link-layers`) |
| SLVT share | at most 32% of cells | 13.3% (r30) | 19.8% (r30) |
| hold buffers | under 10% of cell area | 1.48% (r30) | 1.47% (r30) |
| static IR drop | 0.5% partition, 1.9% top | 0.363% (r30) | 1.52% (r30) |
| power of the workload, as signed off | | 56.8 mW a partition (r30) | 245.1 mW (r30) |
| DRC, LVS, routing | clean | clean (r30) | clean (r30) |
| scan chains | 32, within 2% of the mean, placement order | floorplan and scan check 580 items (r30) | 32 chains of 700 to 702 in the grade's order, all shifting on the final netlists; 1,802 items (r30) |
| MBIST through the TAP, final netlists, 833 ps | 22 macros, faults at their address | | all pass, 22 planted faults found, IDCODE 9ce01f0f (r30) |
| DROPPED_t and SKIPPED_t between the fetches | each holds its last fetch's count | | pass on the RTL at 833 ps, 330,185 checks, 0 errors (r35) |
| four-state reset check and bench, final netlists | pass | | pass; bench 12 of 12 in four states (r30) |
| spare cells, decaps | on a 17.28 um grid | 45 groups, 585 cells; 2,700 decaps, 610.7 um2 (r30) | 1,261 spare cells; 30,124 decaps (r30) |
| mutants, coverage | 85% / 70%; 90% | 90%, 75%; 100%, 100% (r30) | 93.3%, 100%; 99.8%, 99.7% (r30) |
| tapeout digest | every rebuild matches | written from r30's layouts (303408f), matched again by r31, r32 and r34 | the same |

### Test programs

Each die has a scan test program generated from its final netlists by the
project's own pattern generator (`scripts/atpg/`): a stuck-at set and a
transition set (launch on capture), each in STIL with the TAP set-up, the
IDCODE read and a chain test (production test, section Test program). The
figures come from run r30 in the main checkout on the final netlists of the
layouts above (pattern digests committed at 303408f); runs r31 and r32 rebuilt
both programs byte for byte from clean checkouts of 04d7afd and 3c21945 and
ran their proof. The coverage rests on the conservative model of the
production test section: macros unknown, functional inputs unknown and
outputs unobserved. The sign-off command makes no test-coverage check, so
every figure here is the project's own.

| target | limit | 1.06 GHz die, revision 3 | 1.2 GHz grade, version 9 |
|---|---|---|---|
| stuck-at test coverage | 95% (plan) | **92.37%, missed** (2,155 patterns, fault coverage 88.02%; r30) | **92.18%, missed** (2,337 patterns, 87.86%; r30) |
| transition test coverage | 85% (plan) | **70.17%, missed** (3,521 patterns, 67.38%; r30) | **70.86%, missed** (3,515 patterns, 67.99%; r30) |
| cause of the stuck-at miss | listed by class | macro shadow 4.9%, unknown functional ports 1.0%, aborted 0.1% of the faults (r30) | 5.0%, 1.0%, 0.2% (r30) |
| cause of the transition miss | listed by class | no launch-on-capture test found with everything free 12.2%, macro shadow 6.8%, aborted 4.2%, slow clock edges that clock nothing 2.7% (r30) | 12.4%, 6.7%, 3.5%, 2.7% (r30) |
| test time at the 200 MHz shift | | 7.60 ms stuck-at, 12.41 ms transition (r30) | 8.24 ms, 12.39 ms (r30) |
| every pattern simulated on the final netlists, planted defects, undetectable sample | no mismatch; every detected and chain defect fails | every pattern of both sets through its STIL, the TAP set-up and the serial shift of the 32 chains: 0 mismatches in 46.0 and 71.7 million strobes; the carrier-inverted, expect-flipped and wrong-IDCODE copies fail; 216 of 216 detected and 60 of 60 chain defects fail in both sets; 200 of 200 sampled faults a set proven undetectable (r31, again in r32) | 0 in 49.9 and 71.5 million; the bad copies fail; 216 of 216 and 60 of 60 in both sets; 200 of 200 a set (r30, again in r31 and r32) |
| pattern digests in `tapeout/` | every rebuild matches | `oce_top_patterns.digest` (r30) | `oce_top_1200_patterns.digest` (r30) |

## Closed and open

Closed in release 1.6 (runs r30 and r31): the fit fetch race, the MBIST
collars' reads after an abort and the TAP's mode gates at the first `tck`
edge, each mended in the RTL of both dies with a test that fails on the RTL
before the mend (`make bench-fetch`, `make mbist-abort`, `make tap-unit`, and
their `-fail-demo` copies); the abort flag in the RTL of both dies; `tdo`
timed as the requirements state it, its miss listed; both dies laid out again
from RTL, with their own checks, digests and test programs. On the way, the
1.06 GHz partition's outputs that also feed logic inside got buffers of their
own (the endpoint comparison had read a 50 ps move in place), each partition
of the 1.06 GHz top one more clock buffer (its port registers were 27 ps early
at the slow corner), and the grade's YI and YQ detector inputs delay cells
(sign-off read hold -0.025 ps at `yq_dec_context[4]`, which the router's
timing did not see). Since then: the fetch bench checks YQ's fits and
references against the reference model as well as between its two
estimators, the MBIST abort bench also aims its aborts at the epoch merge's
reads of the statistics banks (each with its failing copy), the router's
hold gap at the grade's detector inputs is traced to its extraction (run
r33), the top's timing views are written from the sign-off parasitics, and
`make signoff` passed whole from clean checkouts (runs r32 and r34). The
specification and the production test description now give the `tck` edge
at which Test-Logic-Reset clears TEST_CTRL and BIST_CTRL and loads IDCODE
(the first rising edge in that state). The top bench, as locked, also runs
on vectors of the project's own from the reference model (`make
bench-counts`, both dies): with a beat on about half the clock edges, so that
skipped counts come odd and even, it reads DROPPED_t and SKIPPED_t between
the fetch of the tributary before and their own, where each must still hold
the count of its last fetch; a copy of the fit control that writes 17 bits of
a 16-bit count fails it at each of the 23 reads of SKIPPED_1 to _3 that meet
an odd count (`make bench-counts-fail-demo`, run r35: CI on a clean clone
of 20504e3). Earlier
releases' closed items are in the release note.

Open:

- **tdo output budget**, on both dies: no path launched on the falling edge
  of `tck` can keep 10 ns before the rising edge, half a period later
  (`signoff/pending`, rows `oce_top:slack:output_setup/*`,
  `oce_top_1200:slack:output_setup/*` and `flat_timing_tdo`). The rows cover
  every output item of the slack check, which is per mode and corner, not per
  port; tdo is the one failing output of 346.
- Test coverage below plan on both dies (table above). The design changes
  that would lift it (a macro bypass in test mode, test points, an at-speed
  `scan_en`) change base layers and are not made.
- The planted defects of the undetected classes and the control rows run the first 20 patterns of a set, and a detected defect only its first detecting pattern; transition causes rest on random patterns; the planning figures with a macro bypass or free ports were not run again on the new dies.
- Simultaneous switching of a gate's inputs is not analysed, since the
  sign-off model takes one input at a time.
- Estimates: the drop and power figures rest on the SRAMs' typical-only
  views, and sign-off counts each macro at its Liberty power plus the
  specification's figure, so the drop is signed off at a pessimistic power.
  The decaps' capacitance is an estimate, and the dynamic drop is not
  analysed.
- The bump pattern (two rows of eleven sites, the rails alternating) is a
  requirement on the package, given in the integration notes.
- Mutants that survive the sign-off command's bench (r30): two of 30 at the
  top, a bank collar's clock gate with its clock inverted and YI's
  `bist_mode_q` stuck at 0, which the locked bench cannot see since its one
  planted fault is in the reference store (the project's MBIST bench, with a
  fault in every macro, fails on it); eight at the partition, read against
  the RTL in earlier releases and found out of reach of the ports with legal
  stimulus (release note, section Listed misses and known limits).
- Hold is thin at a few places: the 1.06 GHz top +3.4 ps at the fast
  corner, the grade's top +2.5 ps at `xi_dec_context[4]`. The router's
  extraction counts 9 to 11% more capacitance and 1.5 to 2% less resistance than
  sign-off's (run r33), so the routed repair's 2 ps hold margin is not a
  sign-off margin (the router read +7.5 ps at that input), and the
  partition's timing views, against which the tops were laid out, rest on
  that extraction too (clock-to-output up to 4.2 ps late at the fast corner).
  Flat timing on the sign-off parasitics covers both; a layout run that
  repairs against sign-off's extraction would change every layout and was not
  made.
- The top bench's own runs drive both BIST_CTRL bits on one `tck` edge, so
  the bits' landing order is tested only in the unit bench. tb/ is locked,
  so the tests of release 1.6's faults and the abort flag's top-level cases
  stand in benches under tests/ and in `eco/abort_flag/bench.patch`.
- The MBIST abort bench reaches no functional read of the history macros or
  the top's two macros, since the idle core reads none of them; a
  pre-mend collar fails at the BIST address of the read in flight, not at the
  merge's entry.
- Revision bit 28 cannot move from its tie-high to its tie-low by its via and
  a piece of M2 alone; a metal change of version needs the router for it.
- The sign-off command's DRC runs on a sample of the die's windows (137 of
  684).

## Building and testing

The test command is

    make ci

which runs the sign-off command's function checks (design, bench, coverage,
mutants) at both levels and the lock, design and bench checks of the 1.2 GHz
grade's levels, the project's own simulations (the four-state reset check and
MBIST through the TAP, the unit benches of the MBIST controller, the abort
flag and the TAP, the abort flag's patched top bench, the fetch and MBIST
abort benches of release 1.6 with their failing copies, the top bench's
counters run with its failing copy), the partition's flow
through global placement with its equivalence check and floorplan checks, the
top bench in the four-state simulator with its forced deadline miss, the
grade's bench with the wrong IDCODE, the grade's partition through global
placement with its floorplan check, the early constraint runs of all four
levels, and for the test program the pattern generator's own tests with their
spoiled copies and the stuck-at generator on the partition's placement with a
pattern cap, at one thread and at four (the same file), with its first
patterns shifted through the partition's chains. `.ci/run` calls it. On a
clean clone of 20504e3 with an empty HOME, alone on the machine, it passed
38 of 38 steps in 19 min 20 s (the generator's tests 181 s, the counters run
and its failing copy 19 s together); on the machine before, a clean clone of
c1cb800 passed its 36 steps in 13 min 59 s.

Other targets: `make part-place` and `make top-place` (flow to global
placement; `part1200-` and `top1200-` run the same stages for the 1.2 GHz
grade), `make function`, `make early`, `make check`, `make latency`, `make
simchecks` (four-state reset check and MBIST through the TAP on the RTL),
`make simchecks-netlist` (the same on the synthesized netlists), `make
signoff` (both levels of both dies to GDS, the whole sign-off of the four
levels, then each die's own checks on its final layouts: SLVT and hold-buffer
shares, flat timing with the clock latency check and the comparison of every
partition endpoint alone and in place, floorplan and scan checks with the
used-spare copy, scan shift, four-state and MBIST simulations on the final
netlists at the die's clk, the bench in four states, and on the grade the
links' layer check; then latency, the unit benches, the fault benches and
their failing copies, the forced deadline miss, the grade's bench with the
wrong IDCODE, the four digests with their moved-cell copies, and last `make
test-program`), `make views` (hand-off views: the 1.06 GHz die under
`build/views/` and the grade under `build/views_1200/`, each with its test
program and a manifest), `make digest-write` (the digests in `tapeout/`,
written only at a tapeout), `make program-rev3` and `make program-grade`
(each die's test program under `build/atpg/`), `make program-proof-rev3` and
`make program-proof-grade` (every pattern through its STIL on the final
netlists, the bad copies, the planted defects and the undetectable sample),
`make program-digest-check` and `make test-program` (both dies' programs,
their digests and proofs, and the generator's own tests).

The project needs the installed sign-off command `signoff`, the ASAP7 kit in
the OpenROAD flow scripts' platform folder (`$FLOW_HOME`), Verilator, Yosys,
OpenROAD and Python 3.11. The synthesis, layout, simulation and equivalence
tools and the steps each runs are listed in `tools/README.rst`. Build results
go under `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's models of the three SRAM macros |
| `tb/` | the self-checking top-level bench and its expected values (`tb/vectors/`, generated by `model/make_vectors.py`), held as locked |
| `model/` | the bit-exact reference model and the solver's arithmetic |
| `tests/` | unit benches, the four-state reset check, the MBIST bench with its abort mode, the fetch bench, the generator of the top bench's counters run, the top bench with a forced deadline miss, the pattern benches |
| `eco/` | ECO 2's patches; its bench patch still gives the abort flag's top-level cases, and the rest runs at commit 0f567cd |
| `tapeout/` | the digests of the layouts and test programs, written by `scripts/layout_digest.py` and `flow/test/program.mk` |
| `flow/` | constraints by mode (`flow/sdc/`), floorplan, power grid, scan and placement scripts, settings by stage, the test program's make include |
| `tools/` | the tool command lines, the synthesis script and notes on the tools |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks and the pattern generator |
| `doc/` | specification, interface, solver arithmetic, integration notes, production test, design review, release note |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
