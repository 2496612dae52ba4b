# Ontario-CE

Ontario-CE is the blind channel estimator of an 800G coherent DSP's MLSE
detectors, in ASAP7 at 1.06 GHz (943 ps). It pairs the received samples of
each DP-16QAM tributary (XI, XQ, YI, YQ) with the detector's delayed
decisions, keeps per-branch statistics and a least-squares fit of a 7-tap ISI
model, and sends every detector a fresh set of 64 branch references each
4,096-cycle epoch. The block is four copies of the hardened partition
`oce_part` and a shared top `oce_top` with a time-shared solver, 22 SRAM
macros, full scan and MBIST through an IEEE 1149.1 TAP.

![oce_top routed (run r06): west pin strip, XI, XQ, top logic with its two macros, YI, YQ, the north strip of port cells and the south channel, under the M9 bump straps](runs/r06_oce_top_routed.png)

**Status: both levels pass the whole sign-off.** The partition `oce_part`
(run r04, repeated in r06 on the same GDS) and the top `oce_top` with its four
partitions (run r06, commit 98676c3) each end in SIGNOFF PASS, and the
project's own checks pass on the final layouts: flat timing across the
hierarchy, the scan shift simulation through all 32 chains, the four-state
reset check and MBIST through the TAP on the final netlists, and the shares,
floorplan and latency scripts. The sign-off command `signoff` is the
project's sign-off; the project's own scripts cover only what it does not
measure. One design fault stays open and listed in `signoff/pending` (see
below). Hold at the fast corner is thin: +2.8 ps at sign-off and +1.6 ps in
flat timing.

`make signoff` from a clean checkout (run r07, commit 2e48ead) rebuilt both
levels to the same GDS byte for byte, gave SIGNOFF PASS at both and passed
every one of the project's own checks. The RTL is frozen at commit 831f7b3;
see the specification's RTL freeze section.

## Targets and results

Figures name the run (records in `runs/`) that produced them; the runs'
commits are r04: layout at 6423bee, sign-off record at b62dc64; r06: the
partition's repeated sign-off at bf0152d (same GDS as r04) and the top, its
flat timing and the own checks at 98676c3; r07: 2e48ead. Both columns are the
sign-off command's figures on the routed layouts with extracted parasitics,
except where a row names one of the project's scripts.

| target | limit | partition `oce_part` | top `oce_top` |
|---|---|---|---|
| whole sign-off | SIGNOFF PASS | PASS (r04 at b62dc64; r06 at bf0152d, same GDS) | PASS (r06, 98676c3) |
| clk setup, every mode but shift, slow corner | 943 ps, slack >= 0 | +28.1 ps (r04) | +59.4 ps (r06) |
| shift at 5 ns, slow corner | slack >= 0 | +1,278.6 ps (r04) | +1,023.3 ps (r06) |
| hold, every mode, fast corner | slack >= 0 | +9.5 ps (r04) | +2.8 ps in tap, +9.1 ps in func (r06) |
| flat timing across the hierarchy, every mode, slow and fast | slack >= 0 | | setup +28.1 ps, hold +1.6 ps (r06, `make top-flat-timing`) |
| port budgets: detector 330 ps, register port 2.2 ns, scan 2.5 ns, TAP 10 ns | met | met (r04) | met (r06) |
| clock-pin slew at typical | 60 ps | 42.9 ps (r04) | 42.4 ps (r06) |
| clock skew at port registers | within 5% of the period or 30 ps | 6.4 ps (r04) | 28.6 ps (r06) |
| SLVT share | at most 32% of cells | 8.0% (r06, `scripts/vt_share.py`) | 7.9% (r06) |
| hold buffers | under 10% of cell area | 1.06% (r06, `scripts/hold_share.py`) | 2.27%, 3.0% with the detector inputs' delay cells (r06) |
| static IR drop | 0.4% partition, 2.0% top | 0.32% (r04) | 1.58% VSS, 1.46% VDD (r06) |
| power of the workload | | 49.8 mW a partition (r04) | 214.8 mW, the whole estimator (r06) |
| DRC, LVS, routing, antennas | clean | clean (r04) | clean (r06) |
| decision in to statistics written | at most 8 cycles | 5 cycles (r06, `make latency`) | |
| throughput | 16 pairs a cycle | 16.00 (bench workload, r06) | 16.00 (r06) |
| reference rebuild | every 4,096 cycles or less | 4,096 (bench workload, r06) | 4,096 (r06) |
| utilization | 52% | 51.8% at the floorplan, 53.8% routed without fill (r06, `scripts/check_floorplan.py`) | |
| channels between partitions | at most 10 um | | 2.16 um (r06, `scripts/check_floorplan.py`) |
| scan chains | 32, within 2% of the mean, placement order | 8 chains of 537 and 538 (r04) | 32 chains of 688 to 690, shifted on the final netlists (r06) |
| MBIST through the TAP, final netlists | 22 macros pass, faults found at their address | | pass, 22 planted faults reported (r06, `make simchecks-netlist`) |
| four-state reset check, final netlists | no control output unknown | | pass (r06) |
| cells | about 25,000 a partition, 15,000 top | 19,244 (r04) | 15,199 synthesized, 25,206 placed (r06) |
| mutants | 85% of 30, 70% of 20 in control | 90%, 75% (r04) | 96.7%, 90% (r06) |
| coverage | 90% of lines and branches | 100%, 100% (r04) | 99.8%, 99.7% (r06, with the listed exclusions) |

The cell counts land below plan: the first synthesis at five taps gave 15,919
cells a partition and 13,566 at the top, and seven taps, the most the
specification allows, come nearest to both planned counts (run r01). Nothing
was added to reach a size.

## Closed and open

Closed in the first full pass (runs r04 to r07): both levels routed and
streamed to GDS by `make signoff` from a clean checkout, the whole sign-off
passing at each, flat timing and the scan, MBIST and four-state simulations
on the final netlists, coverage in CI, and RTL freeze. The eight items that
left the top open in r05 (static drop, solver setup, detector-input hold,
tap mode, crossings, wells, and the detector ports' buffers and parasitics)
were closed in the floorplan, grid, constraints and flow (record r06).

Open:

- Design fault: a reference set built from statistics of an epoch whose fit
  later diverges is still stored and can be played back (design review case
  R1, reproduced by the bench's rollback run). It is the one row in
  `signoff/pending`, under a key of the project's own; a fix needs storage
  for pending sets that the memory plan lacks.
- Thin margins: hold at the fast corner keeps +2.8 ps at sign-off and +1.6 ps
  in flat timing, at the detector inputs into XI.
- Estimates: the drop and power figures rest on the partitions' own power and
  on the SRAMs' typical-only views. The partitions draw about 5.9 W/mm2,
  three times the plan's figure.
- Global routing of the top keeps 6 tracks of overflow on 3 gcell edges at
  the XQ/top cut; detailed routing is clean.
- The top's grid assumes two rows of bumps, at a quarter and three quarters of
  the height; the integration notes give this as a requirement on the package.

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
shares, floorplan and scan checks, scan shift, four-state and MBIST
simulations on the final netlists, and flat timing), and `make views`
(hand-off views under `build/views/`).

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
| `doc/` | specification, interface, solver arithmetic, integration notes, design review |
| `runs/` | run table, run records and layout pictures |
