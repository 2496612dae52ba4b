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

![oce_top placed, run r16: west pin strip, XI, XQ, the top logic with its two macros, YI, YQ, the north strip and the south channel; logic grey, macros and partitions dark, decaps light blue, spare cell groups red](runs/r16_oce_top_spares.png)

**Status: release 1.5, signed off, with the test program's coverage below
plan.** Release 1.5 keeps release 1.4's layouts and adds the scan test program
of both released dies: stuck-at and transition patterns generated from the
final netlists by the project's own generator, in STIL keyed by IDCODE, each
pattern simulated on the final netlists with no mismatch (run r29). The
stuck-at sets reach 92.1% and 92.3% test coverage against the planned 95%, and
the transition sets 70.0% and 70.8% against 85%, mainly for want of a bypass
around the macros and, for transitions, of launch on capture itself; the
misses are listed below. Release 1.4 holds the 1.06 GHz die at
revision 2 and the 1.2 GHz grade of release 1.3. Revision 2 is ECO 2, a change
in metal and vias alone on the released top of the 1.06 GHz die: the MBIST
controller gets an abort flag, read as STATUS bit 10, and the IDCODE reads
0x2CE01F0F. A scripted stage made it on spare cells of the released routed
top, which matched its tapeout digest first, and routed only the changed nets
with every other net held. The ECO'd top (level `oce_top_eco2`, with the
released partition) gave SIGNOFF PASS with the release bars in run r27, with
its base layers, cells, pins and every other net's wiring held to the
released layout by sign-off, and every one of the die's own checks passing on
it. `rtl/` and `tb/` are as released; the RTL and bench changes are patches in
`eco/abort_flag/`. The grade (levels `oce_part_1200` and `oce_top_1200`,
IDCODE 0x8CE01F0F) is release 1.3's, signed off in run r24. `make signoff`
builds and judges all five levels: in run r28, from a clean checkout of
commit c307eb4, it rebuilt ECO 2 byte for byte, gave SIGNOFF PASS at all five
levels, matched all five digests and passed every own check, in 1 h 29 min. The
release note is doc/release.rst, and it gives the commands that rebuild each
die, revision and earlier release. The sign-off command `signoff` is the
project's sign-off; the project's own scripts cover only what it does not
measure. The tools and which step each runs are in tools/README.rst.

![oce_part_1200 routed, run r24: the grade's partition in the 1.06 GHz die's outline, macros on the east and west edges](runs/r24_oce_part_1200_routed.png)

## Targets and results

### The 1.06 GHz die at revision 1

Revision 2 keeps this partition and changes the top in metal alone (next
section). Figures name the run (records in `runs/`) that produced them. The layouts
are those of commit e53da24 (run r16, release 1.2); r19 is the sign-off of
both levels on them in the main checkout under release 1.2.1's constraints
(the files of commit 898e885, whose record it wrote), and r20 is `make signoff` of commit 898e885 in a clean checkout, which
rebuilt the same layouts byte for byte. All are the sign-off command's figures
on the routed layouts with extracted parasitics, except where a row names one
of the project's scripts. Cell counts leave out spares, decaps, taps and fill.

| target | limit | partition `oce_part` | top `oce_top` |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | PASS, 28 checks (r19, r20) | PASS, 29 checks (r19, r20) |
| release bars (`--release`) | pass | pass, 29 checks (main checkout at fd9c7d5, the files of r19 and r20; again at 45067be, after the grade's first step, r23) | pass, 30 checks (the same) |
| outline | 8,430 and 63,100 um2 of die | 8,426.1 um2 (r16) | 63,078.9 um2 (r16) |
| clk setup, every mode but shift, slow corner | 943 ps, slack >= 0 | +38.9 ps (r19) | +51.0 ps (r19) |
| shift at 5 ns, slow corner | slack >= 0 | +1,307.4 ps (r19) | +1,013.8 ps (r19) |
| hold, every mode, fast corner | slack >= 0 | +8.8 ps (r19) | +5.3 ps (r19) |
| flat timing across the hierarchy, every mode, slow and fast | slack >= 0 | | setup +38.9 ps, hold +8.8 ps (r19, `make top-flat-timing`) |
| partition endpoints alone against in place | register-to-register within 5 ps | | worst move 0.2 ps, every instance, mode and corner; fails with one instance's parasitics left out (r19, `scripts/endpoint_compare.py`) |
| bist_mode timed as data in mbist | slack >= 0 | setup +160.8 ps, hold +26.6 ps alone (r19) | setup +145.0 ps, hold +11.2 ps in place (r19, flat timing) |
| scan_en timed as data in shift | slack >= 0 | setup +1,450.7 ps, hold +14.2 ps alone (r19) | setup +1,654.0 ps, hold +54.5 ps in place (r19, flat timing) |
| clock latency at the partitions' port registers against the top's registers | within 15 ps, slow and fast | | +8.9 ps slow, +11.8 ps fast at worst, with the 32 chain ends now among the port registers (r19, `scripts/clock_latency.py`) |
| port budgets: detector 330 ps, register port 2.2 ns, scan 2.5 ns, TAP 10 ns | met | met (r16) | met (r16) |
| clock-pin slew at typical | 60 ps | 43.3 ps (r16) | 39.8 ps (r16) |
| SLVT share | at most 32% of cells | 7.7% (r16, `scripts/vt_share.py`) | 7.1% (r16) |
| hold buffers | under 10% of cell area | 1.77% (r16, `scripts/hold_share.py`) | 1.64% (r16) |
| static IR drop | 0.4% partition, 2.0% top | 0.32% (r16) | 1.33% VDD, 1.31% VSS at the 50 um bump grid (r16) |
| power of the workload, as signed off | | 49.8 mW a partition (r16) | 215.0 mW, the whole estimator (r16) |
| power with the specification's macro figures alone | | 20.5 mW a partition (r16, integration notes, section Power) | 92.0 mW (r16) |
| global route overflow | none before detailed routing | 0 (r16) | 1 track on one gcell edge after the last repair (r16); detailed routing clean |
| DRC, LVS, routing | clean | clean (r16) | clean (r16) |
| decision in to statistics written | at most 8 cycles | 5 cycles (`make latency`, r16) | |
| throughput | 16 pairs a cycle | 16.00 (bench workload, r16) | 16.00 (r16) |
| reference rebuild | every 4,096 cycles or less | 4,096 (r16) | 4,096 (r16) |
| utilization | 52% | 52.5% at placement, 54.0% routed, spares and decaps excluded (floorplan check, r16) | |
| channels between partitions | at most 10 um | | 2.16 um (r16, `scripts/check_floorplan.py`) |
| scan chains | 32, within 2% of the mean, placement order | 8 chains of 537 and 538; floorplan and scan check 577 items passed (r16) | 32 chains of 700 to 702, all shifting on the final netlists (r16, `make scan-sim`); floorplan and scan check 1,802 items passed |
| spare flops off the chains | only unused ones | 35 unused; the check fails on a copy with one used and unstitched (`make part-check-spare-bad`, r16) | 82 unused, and the same failure (`make top-check-spare-bad`, r16) |
| top bench in the four-state simulator | every run passes; a failed assertion fails the run | | 12 of 12 pass; a forced deadline miss fails in both simulators (r19, `make bench-four-state bench-deadline-demo`) |
| MBIST through the TAP, final netlists | 22 macros pass, faults found at their address | | all pass, 22 planted faults at their address, IDCODE read as 1ce01f0f, version 1 (r16, `make simchecks-netlist`) |
| MBIST start rule | each BIST_CTRL update taken as one word | | unit bench, every case with the bits 0 to 7 cycles apart passes on `rtl/` (r16, `make bist-start-unit`) |
| four-state reset check, final netlists | no control output unknown | | pass (r16) |
| tapeout digest | every rebuild matches | matches; fails on a copy with one cell moved (`make digest-check digest-check-bad`, r16, r17) | the same |
| cells | about 25,000 a partition, 15,000 top | 19,244 synthesized, 21,258 placed (r16) | 16,302 synthesized, 26,160 placed (r16) |
| spare cells | about 1 to 2% | 35 groups, 455 cells, 2.1% (r16) | 82 groups, 1,066 cells, 4.1% (r16) |
| decaps | | 3,032 cells, 687.7 um2, about 11.8 pF (r16) | 30,411 cells, 8,623.9 um2, about 151.8 pF (r16) |
| mutants | 85% of 30, 70% of 20 in control | 90%, 75% (r16) | 96.7%, 100% (r16) |
| coverage | 90% of lines and branches | 100%, 100% (r16) | 99.8%, 99.7% (r16) |

The cell counts land below plan: the first synthesis at five taps gave 15,919
cells a partition and 13,566 at the top, and seven taps, the most the
specification allows, come nearest to both planned counts (run r01). Nothing
was added to reach a size. The top's spare share is above the planned 1 to
2% because the spare grid covers area, and the top's logic region is about
20% utilized (specification, section Spare cells).

### ECO 2: revision 2 of the 1.06 GHz die

Revision 2 is the released top of the 1.06 GHz die changed in metal alone
(specification, section ECO 2: MBIST abort flag), with the released
partition. Its figures come from run r27 (record `runs/r27_eco2.rst`): the
layout of commit 756c58f, which later commits rebuild byte for byte, signed
off with `--record` and with the release bars in the main checkout, and the
die's own checks on it (`make final-checks-eco2`). The limits are the top's
locked ones (`signoff/oce_top.limits.toml`), which `signoff/oce_top_eco2.toml`
includes, with the change's own goals.

| target | limit | ECO'd top `oce_top_eco2` |
|---|---|---|
| whole sign-off | SIGNOFF PASS | PASS, 30 checks (r27; again from a clean checkout of c307eb4, r28) |
| release bars (`--release`) | pass | pass, 31 checks, the record among them (r27, main checkout at c307eb4) |
| metal-only change | cells, places, fill, base layers, pins and every other net's wiring as released | sign-off's frozen check: 0 changes on M1 to M9 and every cut layer outside the 25 changed nets, each of which changed; goals 0 cells added, removed, moved or resized (r27) |
| tapeout digest of the released top | matches | matches (cells, places, base layers); fails on a copy with one cell moved (r27) |
| the ECO'd top's digest of every layer | written for the next metal change | `tapeout/oce_top_eco2.digest`; fails on the released top on 13 metal and via layers alone (r27) |
| spares | within each kind's reach of its loads | 6 in 2 groups: AOI22x1, AO22x1, OAI22x1 and SDFHx1 of group 046, OAI22x1 and NAND2x1 of group 041; gates 0.6 to 3.4 um from their loads, the flop's chain hops within 4.3 um of its 4.45 um reach (r27) |
| nets rerouted | at most 30 (goal) | 25, 151.7 um of wire added (M2 to M7) (r27, `scripts/eco_wire.py`) |
| each spare's delay against its model | compared | within -11.0 to +0.5 ps of the model for its kind, load and routed length (r27, `make topeco2-eco-delays`) |
| equivalence | with the patched RTL's synthesized netlist | pass (r27) |
| clk setup, every mode but shift, slow corner | slack >= 0 | +51.0 ps (r27), as released |
| hold, every mode, fast corner | slack >= 0 | +6.2 ps (r27), the released detector input |
| shift hold on the flop's two new chain links, fast corner | slack >= 0 | +21.6 and +45.4 ps (r27) |
| flat timing across the hierarchy | slack >= 0 | setup +38.9 ps, hold +8.8 ps; every partition endpoint within 0.2 ps of the partition alone (r27) |
| clock latency at the partitions' port registers | within 15 ps | -6.7 to +8.8 ps slow, +6.0 to +11.8 ps fast; the new flop at 282.2 ps slow against the top registers' mean of 282.3 ps (r27) |
| SLVT share, hold buffers | 32% of cells, 10% of cell area | 7.1%, 1.64% (r27) |
| static IR drop, power | 2.0% top | 1.33% VDD, 1.31% VSS; 215.0 mW (r27) |
| scan chains | 32 within 2% of the mean, the used spare flop stitched | 32 chains of 700 to 702, the flop in chain 23, all shifting on the ECO'd netlist; floorplan and scan check 1,802 items; the used-spare copy fails (r27) |
| MBIST through the TAP on the final netlist, 943 ps | 22 faults at their address, IDCODE 0x2CE01F0F | all pass, IDCODE 2ce01f0f, version 2 (r27) |
| four-state reset check, bench in four states | pass | pass; the patched bench 12 of 12, its `tap` run with aborts in a run, in the drain and in the start's cycle, a complete run and a core reset after an abort (r27) |
| abort flag's unit bench | every case | 58 of 58; fails on a copy that misses the start's cycle (`make abort-unit abort-unit-bad`, r27 at c307eb4; again in r28) |
| the stage's refusals | each refused with its reason | 7 of 7 on the partition's placement (`make part-eco-refusals`, r27 at 842daeb; in CI at eef2cc8, 32 of 32 steps in 12 min 9 s) |

![ECO 2, run r27: the changed region of the 1.06 GHz top from the register port's spare group 041 (upper left) to the MBIST controller's group 046 (lower right), used spares orange, the changed nets' wires by layer](runs/r27_oce_top_eco2_region.png)

### The 1.2 GHz grade

The grade's figures come from the layouts of commit c18e6b7 and their
sign-off runs in the main checkout (run r24, records in
`runs/r24_grade_closure.rst`), under the grade's own locked limits
(`signoff/oce_part_1200.limits.toml`, `signoff/oce_top_1200.limits.toml`).
Run r26 repeats every sign-off run and own check of both dies from a clean
checkout of commit d30bc6c (record `runs/r25_26_make_signoff.rst`). Run
r25, at commit 42c1905, showed that the main checkout's top had kept a stale
placement, which is fixed.

| target | limit | partition `oce_part_1200` | top `oce_top_1200` |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | PASS, 28 checks (r24) | PASS, 29 checks (r24) |
| release bars (`--release`) | pass | pass, 29 checks (main checkout at 42c1905, the layouts of r24) | pass, 30 checks (main checkout at d30bc6c, the layouts of r24) |
| outline | the 1.06 GHz die's, fixed | 92.88 x 90.72 um, 8,426.1 um2 (r24) | 561.6 x 112.32 um, 63,078.9 um2 (r24) |
| synthesized area against the outline's budget | at most 3,156.6 um2 | 3,125.3 um2, 52.2% (r21, floorplan check in r24) | |
| clk setup, every mode but shift, slow corner | 833 ps, slack >= 0 | +35.0 ps (r24) | +24.7 ps (r24) |
| shift at 5 ns, slow corner | slack >= 0 | +1,320.6 ps (r24) | +1,335.3 ps (r24) |
| hold, every mode, fast corner | slack >= 0 | +9.3 ps (r24) | +5.2 ps (r24) |
| flat timing across the hierarchy, every mode, slow and fast | slack >= 0 | | setup +24.6 ps, hold +5.2 ps (r24, `make top1200-flat-timing`) |
| partition endpoints alone against in place | register-to-register within 5 ps | | worst move 0.1 ps; fails with YQ's parasitics left out (r24) |
| clock latency at the partitions' port registers against the top's registers | within 15 ps, slow and fast | | -12.9 to -5.7 ps slow, -5.8 to 0.0 ps fast (r24) |
| bist_mode in mbist, scan_en in shift | slack >= 0 | | in place: +121.5 / +16.7 ps and +1,760.0 / +41.4 ps, setup / hold (r24) |
| r19's two paths, routed, sign-off delay model | | `match_prior_d4` to `wdata_in[59]` +60.8 ps, `read_d4[14]` to `wdata_in[33]` +99.2 ps (r24, `make part1200-named-paths-routed`) | |
| the loop under the router's switching estimate | not a sign-off check | | +34.3 ps at the worst loop endpoint, +37.2 ps in the sign-off model (r24, `make top1200-switching-estimate`) |
| links across the south channel (R29) | east-west on M4 and M6 | | M4 61.4%, M6 38.5%, M2 0.1% (pin access, 0.18 um at most) (r24, `make link-layers`) |
| SLVT share | at most 32% of cells | 14.0% (r24) | 14.9% (r24) |
| hold buffers | under 10% of cell area | 1.02% (r24) | 3.61% (r24) |
| static IR drop | 0.5% partition, 1.9% top | 0.363% VDD, 0.358% VSS (r24) | 1.52% VDD, 1.50% VSS (r24) |
| power of the workload, as signed off | | 56.9 mW a partition (r24) | 246.1 mW, the whole estimator (r24) |
| DRC, LVS, routing | clean | clean (r24) | clean (r24) |
| utilization | 52% at the floorplan | 52.2% synthesized, 54.3% routed (r24) | |
| scan chains | 32, within 2% of the mean, placement order | 8 chains a partition; floorplan and scan check 580 items (r24) | 32 chains of 700 to 702 in the grade's order, all shifting on the final netlists; 1,802 items (r24, r26) |
| spare flops off the chains | only unused ones | 45 unused; the used-spare copy fails (r24) | 96 unused; the same (r24) |
| MBIST through the TAP, final netlists, 833 ps | 22 macros, faults at their address | | all pass, 22 planted faults found, IDCODE 8ce01f0f, version 8 (r24, r26) |
| four-state reset check and bench, final netlists | pass | | pass; bench 12 of 12 in four states (r24, r26) |
| decision in to statistics written, throughput | 8 cycles, 16 pairs a cycle | 5 cycles (`make latency`), 16.00 (r24) | |
| spare cells | on a 17.28 um grid | 45 groups, 585 cells, 2.8% (r24) | 96 groups, 1,248 cells, 4.5% (r24) |
| decaps | | 2,701 cells, 613.4 um2, about 10.5 pF (r24) | 29,912 cells, 8,512.1 um2, about 149.9 pF (r24) |
| tapeout digest | every rebuild matches | written from r24's layouts, matched by r26; fails on a moved cell | the same |
| the 1.06 GHz die | unchanged | rebuilds match its digests after every change of this release (r24 to r26) | the same |

### Test program (release 1.5)

Each released die has a scan test program generated from its final netlists
by the project's own pattern generator (`scripts/atpg/`): a stuck-at set and a
transition set (launch on capture), each in STIL with the TAP set-up, the
IDCODE read and a chain test. The figures come from run r29, in the main
checkout at commit c32e497 with the layouts of runs r27 and r24, the
transition sets' classes at commit 52dec7f, which added the slow-clock class
and left the patterns byte for byte the same (record
`runs/r29_test_program.rst`). The coverage rests on the conservative model of
the production test section: macros unknown, functional inputs unknown and
outputs unobserved. The sign-off command makes no test-coverage check, so
every figure here is the project's own.

| target | limit | 1.06 GHz die, revision 2 | 1.2 GHz grade |
|---|---|---|---|
| stuck-at test coverage | 95% (plan) | **92.14%, missed** (2,153 patterns, fault coverage 87.82%; r29 at c32e497) | **92.32%, missed** (2,225 patterns, 88.13%; r29 at c32e497) |
| transition test coverage | 85% (plan) | **70.03%, missed** (3,470 patterns, 67.22%; r29, classes at 52dec7f) | **70.79%, missed** (3,605 patterns, 68.05%; r29, classes at 52dec7f) |
| cause of the stuck-at miss | listed by class | macro shadow 5.0%, unknown functional ports 1.1%, several at once 0.5%, set-up 0.4%, possibly detected 0.2%, aborted 0.1%, carriers 0.1% of the faults (r29) | 4.9%, 1.0%, 0.5%, 0.4%, 0.2%, 0.2%, 0.1% (r29) |
| cause of the transition miss | listed by class | no launch-on-capture test found with everything free 12.4%, macro shadow 7.0%, aborted 4.1%, slow clock edges that clock nothing 2.7%, several at once 1.2% (r29 at 52dec7f) | 12.5%, 6.7%, 3.6%, 2.7%, 1.2% (r29 at 52dec7f) |
| planning figure: functional ports controllable and observed | | 93.30% stuck-at, 70.83% transition (r29, `make program-figures-rev2` at c32e497; transition moved to the slow-clock class) | 93.36%, 71.56% (r29, the same) |
| planning figure: a macro bypass in test mode | | 97.59% stuck-at, 79.56% transition (r29, the same) | 97.63%, 79.76% (r29, the same) |
| test time at the 200 MHz shift | | 7.59 ms stuck-at, 12.23 ms transition (r29) | 7.84 ms, 12.70 ms (r29) |
| every pattern simulated on the final netlists | no mismatch | both sets through their STIL, TAP set-up and serial shift of the 32 chains: 0 mismatches in 46.0 and 70.6 million strobes; both sets also pass on the parallel bench with random functional inputs (r29 at c32e497) | 0 in 47.5 and 73.4 million; the same on the parallel bench (r29 at c32e497) |
| pattern constraints at the carriers' `QN` pins | every pattern | held after every load and capture; a set with one carrier inverted and one with an expected bit flipped each fail (`make program-proof-rev2`, r29 at c32e497) | the same (r29) |
| planted defects | every detected and chain defect fails | 300 a set: 216 of 216 detected defects fail their first detecting pattern and 60 of 60 chain defects the chain test, in both sets (r29 at 52dec7f; `make program-defects-rev2` again at 56f61bc) | the same in both sets (r29 at 52dec7f) |
| undetectable classes proven outside the generator | every sampled fault proven | 200 of 200 a set (exhaustive cone simulation or ABC on a miter; r29 at c32e497) | 200 of 200 a set (r29) |
| repeatability | the same set at any thread count | the same file at 5, 6, 7 and 10 threads (r29); CI compares 1 and 4 | the same at 5, 6 and 7 threads (r29) |
| pattern digests in `tapeout/` | every rebuild matches | `oce_top_eco2_patterns.digest` matched; fails on a changed digest (r29) | `oce_top_1200_patterns.digest` matched (r29) |
| generator, 6 or 7 threads | | 1.2 min stuck-at, 6.4 to 6.6 min transition, 1.3 GB peak (r29) | 1.4 min, 6.4 to 6.6 min (r29) |
| CI with the test program's steps | within 20 minutes | 34 of 34 steps in 16 min 12 s on a clean clone of 52dec7f with an empty HOME, the generator's tests 160 s and the capped partition set 16 s (r29) | |
| the five sign-off levels | unchanged | no flow input, RTL, bench or sign-off file changed, so the layouts and their SIGNOFF PASS stand as in r28 at c307eb4; not rebuilt in r29 | the same |

## Closed and open

Closed in release 1.5 (run r29): the production test program of both
released dies (R37 to R41). The generator's model is the test rule check;
the pattern constraints are pin values of the generator, the 12 carriers at
`QN` 1, and the simulation checks them at those pins; the scan path is
credited to a chain test; each set repeats byte for byte at any thread count
and its digest stands in `tapeout/`; every pattern of the four sets passes
through its STIL on the final netlists; planted defects and an independent
proof of the undetectable classes back the classes. `make signoff` ends with
`make test-program`, and `make views` carries each program (its copy step
and the manifest, 31 views a die, ran on the existing views in r29; `make
views` as a whole was not run again). The open item on pattern constraints
closes with it.

Closed in release 1.4 (runs r27 and r28): ECO 2, the MBIST abort flag as
STATUS bit 10 and revision 2, made in metal on the released top of the
1.06 GHz die by a scripted stage (R32 to R36). The stage starts from the
released top once it matches its digest, finds its join points by query,
puts each gate on the nearest spare of its kind within that kind's reach and
the flop on an ungated core leaf between two chain neighbours, routes only
the changed nets with every other net held, and refuses what metal cannot do.
Sign-off holds every other net's wiring and the base layers to the released
layout, and the die's own checks pass on the ECO'd top. The specification
gives the reach of every spare kind at both periods. `make signoff` builds and
judges ECO 2 after the released layouts' digest check, and `make views` writes
revision 2's views with the chain listing keyed by IDCODE 0x2CE01F0F.

Closed in release 1.3 (runs r21 to r25): the 1.2 GHz grade, routed at 833
ps in the fixed outline at both levels and signed off under its own locked
limits, with every one of the project's own checks on its final layouts and
netlists (R31); its own IDCODE for each die from version ranges, with the
1.06 GHz die's netlists and layouts unchanged (R28); the outline's area
budget (R27); r19's worst path and the traced loop path named at every stage
(R30); the south channel's links on M4 and M6 (R29); spares re-derived for
833 ps; each partition output that feeds logic inside buffered alone on the
grade, which the endpoint comparison had shown; the grade partition's clock
tree of SLVT buffers, which brought its port registers within the 15 ps
clock latency bound; the top's placement stages keyed on the partition's
views, after a clean checkout placed the grade's top otherwise than the main
checkout (r25); both dies in `make signoff`, their digests and their views.
The testbench stayed as locked.

Closed in release 1.2.1 (runs r18 to r20): the 48 ps between the partition
alone and flat timing, traced stage by stage to the router's estimate of
inputs switching together, which sign-off's timer does not use; flat timing
now reads each partition's own derates and held registers, stops on a tool
error or on a driver without listed parasitics, and compares every partition
endpoint alone and in place (R22); bist_mode timed in MBIST and shift, with
its carriers a pattern constraint of production test (R23); scan_en timed in
shift; the bench counting the design's failed assertions, with all twelve
runs passing in the four-state simulator and a forced deadline miss failing
in both simulators (R26); a clean rebuild matching the digests, so that the
layouts of release 1.2 stand unchanged and the revision stays 1 (R24, R25).
Release 1.2 (runs r16 and r17) closed ECO 1 in the RTL, the revision cells,
the spares, the decaps and the tapeout digest (R18 to R21).

Open:

- Simultaneous switching of a gate's inputs is not analysed, since the
  sign-off model takes one input at a time. The router's estimate of it put
  the statistics loop of XI at +11.1 ps in flat timing (r16, traced in r19),
  and the grade's loop at +34.3 ps (r24).
- Mutants that survive: one of 30 at the top and eight at the partition,
  each read against the RTL and found out of reach of the ports with legal
  stimulus (release note, section Listed misses and known limits).
- Estimates: the drop and power figures rest on the SRAMs' typical-only
  views, and sign-off counts each macro at its Liberty power plus the
  specification's figure, so the drop is signed off at a pessimistic power.
  A partition's 49.8 mW is 10.5 mW of standard cells and 39.3 mW of macros
  (29.3 from Liberty, 10.0 the specification's figures). The decaps'
  capacitance is an estimate, and the dynamic drop is not analysed.
- The bump pattern (two rows of eleven sites, the rails alternating) is a
  requirement on the package, given in the integration notes.
- Test coverage below plan on both dies: stuck-at 92.14% (revision 2) and
  92.32% (grade) against 95%, transition 70.03% and 70.79% against 85% (r29).
  The causes by class are in the table above. The design changes that would
  lift them (a macro bypass in test mode, test points, an at-speed
  `scan_en`) change base layers and are not made; with a macro bypass the
  model gives 97.6% and 79.6 to 79.8%. The figures rest on the conservative
  model (macros and functional inputs unknown).
- `make signoff` with the test program has not been run from a clean
  checkout: r29 ran `make test-program`'s steps in the main checkout on the
  final netlists of runs r27 and r24, and from their times a whole `make
  signoff` would take about 1 h 15 min more than run r28's 1 h 29 min.
- PODEM gives up on 4.1% (revision 2) and 3.6% (grade) of the transition
  faults at 100 backtracks, and the cause "no launch-on-capture test found
  with everything free" (12.4%) rests on random patterns, not on a proof.
- The planted defects of the classes that are not detected, and the control
  rows, run the first 20 patterns of a set, and a detected defect runs only
  its first detecting pattern; every pattern of every set runs without a
  defect in the serial simulation.
- Three of the eight planted untestable transition defects failed the set,
  all `SE` slow to rise: the unload's first shift edge then takes `D`, which
  launch on capture does not model, so that class is counted conservatively.
- The simulator's batch logs of the planted-defect rows lose a line now and
  then (one to three rows in 300); `make` runs such rows again alone.
- The 88 faults of the buffers that clock the macros are classed redundant,
  since the model's clock carries no data; they are untestable by scan
  rather than redundant (0.01% of the faults).
- A lockup latch's clock stuck in the open state is classed unused; it would
  show only as a hold race in shift, which the zero-delay simulation cannot
  see (36 latches).
- The top bench's own runs drive both BIST_CTRL bits on one `tck` edge, so
  the bits' landing order is tested only in the unit bench.
- Hold at the detector inputs stays the thinnest on the 1.06 GHz die: +5.3
  ps at the fast corner on the top (r19), +6.2 ps on revision 2 (r27), +8.8
  ps in flat timing. The grade's
  top holds by +5.2 ps at sign-off and in flat timing (r24).
- The grade's link stages for YQ stand between the top logic and YI, none
  under YQ itself; every link path has slack (r24).
- The 1.06 GHz die keeps 36 partition outputs that also feed logic inside.
  Its endpoint comparison passes, and it stays as released.
- Spares after ECO 2: group 046 has no AOI22x1, AO22x1, OAI22x1 or flop
  left and group 041 no OAI22x1, so a later fix near the MBIST controller or
  the register port takes those kinds from groups farther away. A fix through
  XOR2x1, AO22x1 or SDFHx1 at the far end of a cell's reach is a limit of
  both dies' databases (specification, section Spare cells).
- Revision bit 28 cannot move from its tie-high to its tie-low by its via and
  a piece of M2 alone, since the tie-low's pin lies below the via's M2 track;
  the router straps it with every other net held (r27).
- ECO 2's top holds by +6.2 ps at `yq_dec_context[2]`, 1.0 ps more than the
  released top on the same path; the difference has not been traced.
- The sign-off command's DRC runs on a sample of the die's windows (137 of
  684), so it need not cover a change's region; the router's own check covers
  every net that ECO 2 routed.
- The grade gets no abort flag; its STATUS bit 10 reads 0.

## Building and testing

The test command is

    make ci

which runs the sign-off command's function checks (design, bench, coverage,
mutants) at both levels and the lock, design and bench checks of the 1.2 GHz
grade's levels, the project's own simulations with the unit benches of the
MBIST controller and the TAP, the partition's flow through global placement
with its equivalence check and floorplan checks, the top bench in the
four-state simulator with its forced deadline miss, the grade's bench with
the wrong IDCODE, the grade's partition through global placement with its
floorplan check, the early constraint runs of all four levels, and for ECO 2
the lock, design and bench checks on the patched copy, the abort flag's unit
bench with its failing copy, the patched top bench, and the metal-only
stage's seven refusals on the partition's placement, and for the test
program the pattern generator's own tests with their spoiled copies and the
stuck-at generator on the partition's placement with a pattern cap, at one
thread and at four (the same file) and with its first patterns shifted
through the partition's chains. `.ci/run` calls it.

Other targets: `make part-place` and `make top-place` (flow to global
placement; `part1200-` and `top1200-` run the same stages for the 1.2 GHz
grade), `make trial-1200` (the grade's partition placed and its top
synthesized, with the figures of run r21), `make function`, `make early`, `make check`, `make latency`,
`make simchecks` (four-state reset check and MBIST through the TAP on the
RTL), `make simchecks-netlist` (the same on the synthesized netlists),
`make topeco2-gds` (ECO 2: the released top's digest check, then the
metal-only stage on it and its GDS), `make signoff` (both levels of both dies
to GDS and ECO 2 on the rebuilt top, the whole sign-off of the five levels,
then each die's own checks on its final layouts, revision 2 among them: SLVT and
hold-buffer shares, flat timing with the clock latency check and the
comparison of every partition endpoint alone and in place, floorplan and
scan checks with the used-spare copy, scan shift, four-state and MBIST
simulations on the final netlists at the die's clk, the bench in four states,
and on the grade the links' layer check; then latency, the MBIST
controller's and the TAP's unit benches, the forced deadline miss, the
grade's bench with the wrong IDCODE, the abort flag's benches, and the five
digests with their moved-cell copies; on ECO 2 also its frozen exceptions
against the stage's changed nets, the released top's digest, each spare's
delay against its model, the wire by layer and the picture of the changed
region), `make views` (hand-off views: revision 2 of the 1.06 GHz die under
`build/views/`, revision 1 under `build/views_rev1/` and the grade under
`build/views_1200/`, each with a manifest), `make top1200-switching-estimate` (the loop under the
router's estimate of inputs switching together), `make link-layers` and
`make digest-write` (the
digests in `tapeout/`, written only at a tapeout), `make program-rev2` and
`make program-grade` (each die's test program: both sets, their STIL and the
coverage report under `build/atpg/`; `make program-rev1` builds revision 1's,
which is not released), `make program-proof-rev2` and `make
program-proof-grade` (every pattern through its STIL on the final netlists,
the bad copies, the planted defects and the undetectable sample),
`make program-figures-rev2` and `make program-figures-grade` (the planning
figures), `make program-digest-check` and `make test-program` (both dies'
programs, their digests and proofs, and the generator's own tests, which `make
signoff` runs last).

The project needs the installed sign-off command `signoff`, the ASAP7 kit in
the OpenROAD flow scripts' platform folder (`$FLOW_HOME`), Verilator, Yosys,
OpenROAD and Python 3.11. The synthesis, layout, simulation and equivalence
tools and the steps each runs are listed in `tools/README.rst`. Build results
go under `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `rtl/macros/` holds the project's models of the three SRAM macros |
| `tb/` | the self-checking top-level bench and its expected values (`tb/vectors/`, generated by `model/make_vectors.py`) |
| `model/` | the bit-exact reference model and the solver's arithmetic |
| `tests/` | unit benches, the four-state reset check, the MBIST bench, the top bench with a forced deadline miss, the metal-only stage's refusal cases (`tests/cases/eco/`) |
| `eco/` | ECO 2's RTL and bench patches and its gate-level patch |
| `tapeout/` | the digests of the taped-out layouts, written by `scripts/layout_digest.py` |
| `flow/` | constraints by mode (`flow/sdc/`), floorplan, power grid, scan and placement scripts, settings by stage |
| `tools/` | the tool command lines, the synthesis script and notes on the tools |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, solver arithmetic, integration notes, production test, design review, release note |
| `runs/` | run table, run records, sign-off excerpts and layout pictures |
