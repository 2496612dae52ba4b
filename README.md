# Ontario-CE

Ontario-CE is the blind channel estimator of an 800G coherent DSP's MLSE
detectors, in ASAP7 at 1.06 GHz (943 ps). It pairs the received samples of
each DP-16QAM tributary (XI, XQ, YI, YQ) with the detector's delayed
decisions, keeps per-branch statistics and a least-squares fit of a 7-tap ISI
model, and sends every detector a fresh set of 64 branch references each
4,096-cycle epoch. The block is four copies of the hardened partition
`oce_part` and a shared top `oce_top` with a time-shared solver, 22 SRAM
macros, full scan and MBIST through an IEEE 1149.1 TAP.

![oce_top routed (run r05): west pin strip, XI, XQ, top logic with its two macros, YI, YQ, and the south channel](runs/r05_oce_top_routed.png)

**Status: not signed off.** The partition `oce_part` is routed, streamed to
GDS and passes the whole sign-off (SIGNOFF PASS, run r04). The top `oce_top`
is routed and streamed to GDS with the partitions in place (run r05), but its
sign-off is open: static drop, setup in the solver, hold at the detector
inputs, tap-mode paths, crossings, well taps, and the detector ports that sit
on partition pins. So the estimator as a whole is not signed off. Every open
item is listed in `signoff/pending`.

## Targets and results

Figures name the commit and the run (records in `runs/`) that produced them.
Both columns are the sign-off command's figures on the routed layouts with
extracted parasitics, except where a row says placed.

| target | limit | partition `oce_part` | top `oce_top` |
|---|---|---|---|
| clk setup, func / capture / mbist, slow corner | 943 ps, slack >= 0 | +28.1 ps (r04, 636c8ab) | -75 ps, solver (r05, 13e4ee5) |
| clk setup, tap mode | slack >= 0 | no tap mode | -8.34 ns, a lockup latch into the epoch timer (r05) |
| shift at 5 ns | slack >= 0 | +1,278.6 ps (r04) | placed +1,301 ps (r03); routed +962 ps in the flow's report (r05) |
| hold, all modes, fast corner | slack >= 0 | +9.5 ps (r04) | -10.4 ps at the detector inputs (r05) |
| port budgets: detector 330 ps, register port 2.2 ns, scan 2.5 ns, TAP 10 ns | met | partition ports met (r04) | within the slack row (r05); early run passes (9a277b0) |
| clock-pin slew at typical | 60 ps | 42.9 ps (r04) | 45.2 ps (r05) |
| SLVT share | at most 32% of cells | 8.0% (r04, `scripts/vt_share.py`) | 4.8% at synthesis (r03) |
| hold buffers | under 10% of cell area | 1.1% (r04) | 5.9% at global route (r05, flow report) |
| static IR drop | 0.4% partition, 2.0% top | 0.32% (r04) | 5.25% (r05) |
| power of the workload | | 49.8 mW a partition (r04) | 214.7 mW, the whole estimator (r05) |
| DRC, LVS, routing | clean | clean (r04) | DRC and routing clean; LVS: 40 untapped wells (r05) |
| decision in to statistics written | at most 8 cycles | 5 cycles (135b42b, `make latency`) | |
| throughput | 16 pairs a cycle | 16.00 (bench workload, r04) | |
| reference rebuild | every 4,096 cycles or less | 4,096 (bench workload, r04) | |
| utilization | 52% | 51.8% at the floorplan, 54.1% routed (r04) | |
| channels between partitions | at most 10 um | | 2.16 um (r02, 2bc63c7) |
| scan chains | 32, within 2% of the mean | 8 chains of 537 and 538 (r04) | 32 chains of 688 to 690, shifted in simulation (37e358b) |
| cells | about 25,000 a partition, 15,000 top | 19,244 (r04) | 15,199 (r03) |
| mutants | 85% of 30, 70% of 20 in control | 90%, 75% (r04) | 29 of 30, 18 of 20 (fd09dcd) |
| coverage | 90% of lines and branches | 100%, 100% (r04) | 99.8%, 99.7% (fd09dcd, with the listed exclusions) |

The cell counts land below plan: the first synthesis at five taps gave 15,919
cells a partition and 13,566 at the top, and seven taps, the most the
specification allows, come nearest to both planned counts (run r01). Nothing
was added to reach a size.

Known open design issue: a reference set built from statistics of an epoch
whose fit later diverges is still stored and can be played back (design
review case R1, reproduced by the bench's rollback run).

## Building and testing

The test command is

    make ci

which runs the sign-off command's function checks (design, bench, mutants) at
both levels, the project's own simulations, the partition's flow through
global placement with its equivalence check and floorplan check, and the
early constraint runs of both levels. `.ci/run` calls it.

Other targets: `make part-place` and `make top-place` (flow to global
placement), `make function`, `make early`, `make check`, `make latency`,
`make simchecks` (four-state reset check and MBIST through the TAP on the
RTL), `make simchecks-netlist` (the same on the synthesized netlists), and
`make signoff` (both levels to GDS, the whole sign-off of each, then the
project's own checks on the final layouts), and `make views` (hand-off
views under `build/views/`).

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
