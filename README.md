# Ontario-CE

Ontario-CE is the blind channel estimator of an 800G coherent DSP's MLSE
detectors, in ASAP7 at 1.06 GHz (943 ps). It pairs the received samples of
each DP-16QAM tributary (XI, XQ, YI, YQ) with the detector's delayed
decisions, keeps per-branch statistics and a least-squares fit of a 7-tap ISI
model, and sends every detector a fresh set of 64 branch references each
4,096-cycle epoch. The block is four copies of the hardened partition
`oce_part` and a shared top `oce_top` with a time-shared solver, 22 SRAM
macros, full scan and MBIST through an IEEE 1149.1 TAP.

![oce_top routed (run r10): west pin strip, XI, XQ, top logic with its two macros and the TAP region, YI, YQ, the north strip of port cells and the south channel, under the M8 and M9 straps of both rails](runs/r10_oce_top_routed.png)

**Status: release 1.0, not signed off at the top.** Release 1.0 rests on
commit 64e1250, which `make signoff` rebuilt from a clean checkout to the
layouts of run r10 (run r11), and on commit 54e7140 (one bench check more),
at which the release bars and `make views` ran (run r12); the release note is
doc/release.rst. The partition `oce_part` passes the whole sign-off and the
release bars (SIGNOFF PASS). The top `oce_top` passes every check of the
sign-off command but two, power and ir, which stop on an entry of the locked
limits: they give `fakeram7_128x64` a power of 3.0 mW, a macro that the
reference store change replaced by a second `fakeram_256x64`. That entry
stands in `signoff/pending` (rows `oce_top:ir` and `oce_top:power`), so the
top ends SIGNOFF OPEN in `make signoff` and fails the release bars. On a build
copy of the limits without that one line (`make top-ir-scratch`, part of
`make signoff`), the same checks pass: 1.34% static drop against the top's
2.0% share, 214.9 mW. The project's own checks pass on the final layouts. The
sign-off command `signoff` is the project's sign-off; the project's own
scripts cover only what it does not measure.

After RTL freeze (commit 831f7b3) the reference store was changed to commit a
set only after a run of accepted fits (design review R1, R10 to R12), the top's
supply moved to a true 50 um bump grid (R8), and the top's clock was balanced
at the partitions (R9). The specification's RTL freeze section lists the
changes and their reasons; the partition was not changed.

## Targets and results

Figures name the run (records in `runs/`) that produced them. The commits:
r04: the partition's layout at 6423bee; r06: the partition's own checks at bf0152d and the top at 98676c3; r10: both levels at 127af25
(the partition's GDS is r04's); r11: 64e1250, the same layouts rebuilt from a
clean checkout; r12: 54e7140. Both columns are the sign-off command's
figures on the routed layouts with extracted parasitics, except where a row
names one of the project's scripts.

| target | limit | partition `oce_part` | top `oce_top` |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | PASS (r10, r11; release bars r12) | OPEN: power and ir stop on the stale limit entry; 27 other checks pass (r10, r11); release bars fail on the same two (r12) |
| outline | 8,430 and 63,100 um2 of die | 8,426.1 um2 (r10) | 63,078.9 um2 (r10) |
| clk setup, every mode but shift, slow corner | 943 ps, slack >= 0 | +28.1 ps (r10) | +103.9 ps (r10) |
| shift at 5 ns, slow corner | slack >= 0 | +1,278.6 ps (r04) | +1,064.7 ps (r10) |
| hold, every mode, slow / fast corner | slack >= 0 | +9.5 ps fast (r10) | +28.1 / +5.9 ps (r10); detector inputs +7.3 ps fast with plain buffers (r06: +2.8 ps with 264 HB2 cells) |
| flat timing across the hierarchy, every mode, slow and fast | slack >= 0 | | setup +28.0 ps, hold +5.9 ps (r10, `make top-flat-timing`) |
| clock latency at the partitions' port registers against the top's registers | within 15 ps, slow and fast | | +3.5 ps slow, +8.3 ps fast at worst (XI); partitions' means 5.0 and 7.9 ps apart (r10, `scripts/clock_latency.py`) |
| port budgets: detector 330 ps, register port 2.2 ns, scan 2.5 ns, TAP 10 ns | met | met (r10) | met (r10) |
| clock-pin slew at typical | 60 ps | 42.9 ps (r04) | 42.0 ps (r10) |
| clock skew at port registers | within 5% of the period or 30 ps | 6.4 ps (r04) | 21.3 ps (r10) |
| SLVT share | at most 32% of cells | 8.0% (r11, `scripts/vt_share.py`) | 8.4% (r10, r11) |
| hold buffers | under 10% of cell area | 1.06% (r11, `scripts/hold_share.py`) | 3.14% (r10, r11) |
| static IR drop | 0.4% partition, 2.0% top | 0.32% (r04) | 1.34% VSS, 1.33% VDD at the 50 um bump grid (r10, `make top-ir-scratch`) |
| power of the workload | | 49.8 mW a partition (r10) | 214.9 mW, the whole estimator (r10, `make top-ir-scratch`) |
| global route overflow | none before detailed routing | 0 (r04) | 0 (r10) |
| DRC, LVS, routing, antennas | clean | clean (r10) | clean (r10) |
| decision in to statistics written | at most 8 cycles | 5 cycles (r11, `make latency`) | |
| throughput | 16 pairs a cycle | 16.00 (bench workload, r10) | 16.00 (r10) |
| reference rebuild | every 4,096 cycles or less | 4,096 (bench workload, r10) | 4,096 (r10) |
| utilization | 52% | 51.8% at the floorplan, 53.8% routed without fill (r06; same layout, floorplan check 575 items passed in r11) | |
| channels between partitions | at most 10 um | | 2.16 um (r11, `scripts/check_floorplan.py`) |
| scan chains | 32, within 2% of the mean, placement order | 8 chains of 537 and 538 (r04, r11) | 32 chains of 699 to 701, none failing the shift simulation on the final netlists (r11, `make scan-sim`); floorplan and scan check 1,800 items passed (r11) |
| MBIST through the TAP, final netlists | 22 macros pass, faults found at their address | | all pass, 22 planted faults reported at their address (r11, `make simchecks-netlist`) |
| four-state reset check, final netlists | no control output unknown | | pass (r11, `make simchecks-netlist`) |
| cells | about 25,000 a partition, 15,000 top | 19,244 (r04) | 16,394 synthesized, 27,097 placed (r10) |
| mutants | 85% of 30, 70% of 20 in control | 90%, 75% (r12) | 96.7%, 100% (r12) |
| coverage | 90% of lines and branches | 100%, 99.5% (r10) | 99.8%, 99.7% (r10, with the listed exclusions) |

The cell counts land below plan: the first synthesis at five taps gave 15,919
cells a partition and 13,566 at the top, and seven taps, the most the
specification allows, come nearest to both planned counts (run r01). Nothing
was added to reach a size.

## Closed and open

Closed after freeze (runs r08 to r12): the reference store's rollback fault
(R1), with the bench runs `rollback_r1`, `forget_change` and `mbist_traffic`
checking the commit rule from the ports and registers; the supply on a true
50 um bump grid (R8), at 1.34% after the first layout on it read 2.35%; the
clock balanced at the partitions at both corners (R9), with the detector
inputs' delay cells gone; global routing of the top without overflow; the
hand-off views (31, with a manifest, run r12), the production test
description, the integration notes and the release note; `make signoff` from
a clean checkout (run r11, 40 minutes, the same DEF and GDS as r10).

Open:

- The locked limits' `power.macro_mw.fakeram7_128x64` entry names a macro that
  the design no longer has, so the top's power and ir checks cannot run in the
  whole sign-off (`signoff/pending`). Until the limits are corrected the top
  is not signed off; the same checks pass on a build copy without the entry.
- Mutants that survive: one of 30 at the top and eight at the partition,
  each read against the RTL and found out of reach of the ports with legal
  stimulus (release note, section Listed misses and known limits).
- Estimates: the drop and power figures rest on the partitions' own power and
  on the SRAMs' typical-only views. The partitions draw about 5.9 W/mm2,
  three times the plan's figure.
- The bump pattern (two rows of eleven sites, the rails alternating) is a
  requirement on the package, given in the integration notes.

## Building and testing

The test command is

    make ci

which runs the sign-off command's function checks (design, bench, coverage,
mutants) at both levels, the project's own simulations, the partition's flow through
global placement with its equivalence check and floorplan check, and the
early constraint runs of both levels. `.ci/run` calls it.

Other targets: `make part-place` and `make top-place` (flow to global
placement), `make function`, `make early`, `make check`, `make latency`,
`make simchecks` (four-state reset check and MBIST through the TAP on the
RTL), `make simchecks-netlist` (the same on the synthesized netlists), and
`make signoff` (both levels to GDS, the whole sign-off of each, then the
project's own checks on the final layouts: latency, SLVT and hold-buffer
shares, power and drop on the build copy of the limits, flat timing with the
clock latency check, floorplan and scan checks, scan shift, four-state and
MBIST simulations on the final netlists), and `make views` (hand-off views
under `build/views/`, with a manifest).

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
| `tests/` | unit benches, the four-state reset check, the MBIST bench |
| `flow/` | constraints by mode (`flow/sdc/`), floorplan, power grid, scan and placement scripts, settings by stage |
| `tools/` | the tool command lines, the synthesis script and notes on the tools |
| `signoff/` | the sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, solver arithmetic, integration notes, production test, design review, release note |
| `runs/` | run table, run records and layout pictures |
