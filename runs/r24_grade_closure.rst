r24: the 1.2 GHz grade closed at 833 ps
========================================

This run takes both levels of the grade, ``oce_part_1200`` and
``oce_top_1200``, from r21's synthesized netlists through the clock tree,
routing, the routed repairs, fill and GDS at 833 ps, and signs them off.
The partition keeps r21's netlist and first global placement. The spares
on their new grid move the detailed placement, so the placed figures below
differ from r21's by a picosecond or two. Four layouts were routed in turn,
each after a fault that the one before showed, and the top once more after a
clean checkout's rebuild (run r25) showed that the main checkout's top had
kept a stale placement. The last layouts are the grade's release layouts,
built by the settings of commit c18e6b7 and signed off with ``--record``
(``runs/signoff.csv`` holds their figures). The testbench is the locked one
throughout.

Routed layouts in turn
----------------------

=====  ==============================  ===============  ===============  =========================================
step   change                          partition        top              what the next check showed
                                       setup / hold     setup / hold
=====  ==============================  ===============  ===============  =========================================
a      r21's settings, routed          +38.2 / +8.6     +46.2 / +8.6     every check passed but the record,
                                                                         which had no row yet
b      spares on 17.28 um, the links   +35.7 / +7.0     +47.4 / +8.9     endpoint comparison: the collars'
       kept to M4-M6                                                     ``macro_read`` hold 7.9 to 9.6 ps
                                                                         shorter in place
c      each partition output that      +27.7 / +9.3     +68.1 / +6.4     clock latency: the partitions' port
       feeds logic buffered alone                                        registers 23 to 40 ps after the
                                                                         top's at the slow corner
d      the partition's tree of the     +35.0 / +9.3     +49.1 / +1.8     a clean checkout placed the top
       top's SLVT clock buffers                                          otherwise (run r25)
e      the top's placement keyed on    as d             +24.7 / +5.2     every check passes
       the partition's views
=====  ==============================  ===============  ===============  =========================================

All figures are the sign-off command's worst setup at the slow corner and
hold at the fast corner, in ps, over every mode. Every layout was judged by
full sign-off runs; steps a to d are superseded and their figures are kept
only here.

None of r21's levers for the loop was needed. The partition met 833 ps from
its first route with the netlist that synthesis gave at 833 ps, SLVT at 14%
of cells (limit 32%) and no sizing beyond the router's own repairs. Where
the 1.06 GHz die lost about 40 ps between placement and route, the grade
gained 22.5 ps (placed +12.5 ps in r21, +35.0 ps at sign-off). The loop's
write into the banks is no longer the partition's worst path.

Faults found and fixed
~~~~~~~~~~~~~~~~~~~~~~

**R29, the links on M2.** Routed with r21's settings, 36.4% of the links'
east-west wire in the south channel lay on M2, in pieces up to 53.7 um. A
cut of M2's global-route capacity under the partitions moved nothing,
because detailed routing left the guides' layers. The grade's top now gives
the links' nets the layers M4 to M6 (``LINK_LAYERS`` in
``flow/oce_top_1200.mk``, by the router's own net setting in
``tools/hooks/links.tcl``): the nets of the link stages' ports and of the
partitions' south pins, followed through their repeaters.

**Endpoint comparison.** On layout b the comparison of every partition
endpoint alone and in place failed in all four modes at the slow corner::

    FAIL u_part_xq mbist slow hold u_history.u_history_ram.u_collar.macro_read$_SDFF_PP0_/D -9.6 ps worse in place (5 endpoints)

The traced path (``make top1200-trace-path TRACE_DELAY=min``) runs from
``bist_cmd_write_q`` through one inverter and an AND5 into the five
collars' ``macro_read``. The inverter's net is also ``scan_out[0]``: alone it
carries the port's 10 fF, in place the 3 fF of the top's wire, and the
inverter and the AND5 are 49 ps faster in place (hold slack +165.6 ps alone,
+116.7 ps in place). Fourteen of the grade's outputs (``ref_data`` bits and
three ``scan_out`` bits) shared a net with logic inside. With
``PORT_ISOLATION`` each now has a buffer that drives the port alone, so the
partition's internal timing no longer depends on the load outside. The
1.06 GHz die has 36 such outputs and passes the comparison; it stays as
released.

**Clock latency at the partitions.** On layout c flat timing put the
partitions' port registers 22.8 to 39.9 ps after the top's registers at the
slow corner (bound 15 ps) and 2.7 to 10.6 ps at the fast one. The grade's
partition tree had come out all RVT, while the top's tree is SLVT so that
both scale alike between the corners (the 1.06 GHz partition's tree is
mostly SLVT and LVT). The partition's tree now takes the top's SLVT buffer
list (``CTS_BUFFERS`` in ``flow/oce_part_1200.mk``).

**A stale placement at the top.** The top's placement is timing-driven and
reads the partition's views, but its stage keys held only the floorplan,
which came out the same for the new views. In the main checkout the top of
step d therefore kept the placement made with the partition view of step c,
while ``make signoff`` from a clean checkout (run r25) placed it with the
final view: the same partition, another top, and the record check failed on
its figures (setup +24.7 ps against the recorded +49.1 ps). The placement
stages now read the partition's views too (``tools/tools.mk``), and the main
checkout's rebuild came out byte for byte as r25's. Its figures below replace
step d's.

Outline and pins
----------------

The grade's abstracts have the 1.06 GHz die's sizes (92.88 x 90.72 um and
561.6 x 112.32 um), and every pin of both levels, 241 of the partition and
699 of the top, with the partition's M6 supply pins among them, has the
same layer, shapes and place as on the 1.06 GHz die. This was read by comparing the
PIN sections of the two dies' LEFs, pin by pin. The floorplan check judged
the grade's partition against the fixed outline and its area budget at
every run.

The partition
-------------

====================================  ====================  ====================
figure                                1.06 GHz (r19)        grade (r24)
====================================  ====================  ====================
clk period                            943 ps                833 ps
setup, slow, every mode but shift     +38.9 ps              +35.0 ps
hold, fast                            +8.8 ps               +9.3 ps
shift setup at 5 ns                   +1,307.4 ps           +1,320.6 ps
static drop, VDD and VSS              0.32% (r16)           0.363%, 0.358% (limit 0.5%)
power of the workload                 49.8 mW (r16)         56.9 mW
synthesized cells, area               19,244                19,281, 3,125.3 um2 (budget 3,156.6)
placed cells without spares           21,258                21,104
SLVT share                            7.7%                  14.0%
hold buffers                          1.77%                 409, 1.02% of cell area
utilization, routed                   54.0%                 54.3%
spares                                35 groups, 455        45 groups, 585 cells
decaps                                3,032, 687.7 um2      2,701, 613.4 um2
====================================  ====================  ====================

The worst setup path at sign-off runs from ``u_history.pair_samples[16]``
into ``u_ls_accum.p_step[3][10]`` (+35.0 ps). In the flow's final timing
with the sign-off delay model (``make part1200-named-paths-routed``,
``named_paths_final_model.rpt.worst``, split by ``scripts/path_budget.py``)
the same path reads +28.7 ps::

    period              833.0 ps
    launch clock        140.7 ps
    clock to output      91.5 ps
    gates               645.8 ps in 20 gates
    wires                 4.4 ps
    capture clock       118.3 ps
    uncertainty         -28.0 ps
    pessimism            14.4 ps
    setup               -26.5 ps
    slack                28.7 ps

The wires take under 1% of the path. The time is in the gates, and the
capture clock arrives 22 ps before the launch clock.

The two named paths of r19 at each stage (func mode, slow corner; the
synthesized and placed figures with ideal clocks, the later ones with the
tree; ``make part1200-named-paths part1200-named-paths-routed``):

=========================================  ======  ======  ======  ======  ==========  ==========
path                                       synth.  placed  tree    routed  final,      sign-off
                                                                           sign-off    path
                                                                           model       budget
=========================================  ======  ======  ======  ======  ==========  ==========
``match_prior_d4`` to ``wdata_in[59]``     +116.1  +70.0   +82.0   +60.4   +60.8       below
``read_d4[14]`` to ``wdata_in[33]``        +130.9  +84.5   +86.3   +93.0   +99.2       below
=========================================  ======  ======  ======  ======  ==========  ==========

On the final layout the first takes 54.0 ps of clock-to-output, 642.4 ps in
20 gates, 7.2 ps of wire and the bank's 50 ps setup, and the bank's write
clock arrives 0.8 ps before the flop's (139.4 against 140.2 ps); the second
78.3 ps, 584.7 ps in 20 gates and 3.9 ps. The worst loop endpoint of all
is lane 0's ``match_last_d4`` into ``wdata_in[34]``, +37.2 ps in flat timing.

Switching together
~~~~~~~~~~~~~~~~~~

The router's timer adds a term for gate inputs that switch together, which
the sign-off model leaves out (release 1.2.1). ``make top1200-switching-estimate``
times func at the slow corner in flat once each way and compares the loop's
endpoints (every bank's ``wdata_in`` and ``u_epoch_merge.sum_total``)::

    router (ps) sign-off (ps) difference  endpoint, from
       34.3          37.2       -2.9  u_part_yi/g_lane[0].u_branch_stats.u_bank_ram.u_macro/wdata_in[34], ...
       38.8          41.7       -2.9  u_part_yi/g_lane[0].u_branch_stats.u_bank_ram.u_macro/wdata_in[32], ...
    worst loop endpoint: 34.3 ps under the router's model, 37.2 ps under sign-off's, of 1216 endpoints

The estimate costs the grade's loop 2.9 ps at its worst endpoint,
where the 1.06 GHz die lost 27.8 ps (r19). It is not a sign-off check, and
it stays above zero.

The top
-------

====================================  ====================  ====================
figure                                1.06 GHz (r19)        grade (r24)
====================================  ====================  ====================
setup, slow, every mode but shift     +51.0 ps              +24.7 ps
hold, fast                            +5.3 ps               +5.2 ps
shift setup at 5 ns                   +1,013.8 ps           +1,335.3 ps
flat timing, setup and hold           +38.9, +8.8 ps        +24.6, +5.2 ps
endpoint comparison, worst move       0.2 ps                0.1 ps
clock latency offset, slow            +8.9 ps at worst      -12.9 to -5.7 ps
clock latency offset, fast            +11.8 ps at worst     -5.8 to 0.0 ps
bist_mode in mbist, in place          +145.0, +11.2 ps      +121.5, +16.7 ps
scan_en in shift, in place            +1,654.0, +54.5 ps    +1,760.0, +41.4 ps
static drop, VDD and VSS              1.33%, 1.31% (r16)    1.52%, 1.50% (limit 1.9%)
power of the workload                 215.0 mW (r16)        246.1 mW
synthesized cells                     16,302                16,649
placed cells without spares           26,160                27,919
SLVT share                            7.1%                  14.9%
hold buffers                          1.64%                 1,821, 3.61% of cell area
spares                                82 groups, 1,066      96 groups, 1,248 cells
decaps                                30,411                29,912, 8,512.1 um2
====================================  ====================  ====================

The worst setup path is the solver's multiplier (``u_solver.operand_y[3]``
into ``product_low[31]``, +24.7 ps). The thinnest hold is a scan path of the
fit control (``u_sender.dn_data[11]`` into a receiver's ``SI``), +5.2 ps at
the fast corner with the 8 ps of hold uncertainty in. The top has about
twice the hold buffers of step d (1,821 against 850, 3.61% of its cell area
against the limit of 10%). Its placement was made with the partition view of
the SLVT tree, which clocks the port registers earlier at the fast corner.

Regions of the top at each stage, worst of the paths into and out of the
region (func mode, slow corner, the router's timer; the final column in the
sign-off delay model; ``make top1200-named-paths top1200-named-paths-routed``):

==============================  ==========  ======  ======  ======  ==========
region                          floorplan   placed  tree    routed  final,
                                (no wires)                          sign-off
                                                                    model
==============================  ==========  ======  ======  ======  ==========
solver                          -1.1        +12.1   +26.0   +21.2   +21.4
links and fit control           +107.5      +128.1  +36.4   +87.6   +88.3
reference store                 +153.4      +110.9  +87.9   +115.5  +115.5
tap history                     +200.4      +132.2  +115.1  +145.9  +145.9
MBIST and TAP                   +168.9      +128.4  +131.2  +132.0  +155.4
register port                   +143.8      +91.7   +76.8   +122.6  +125.0
==============================  ==========  ======  ======  ======  ==========

The solver's overflow path (``u_solver.u_datapath.shifted[0]`` into
``u_solver.overflow``, the 38-load net that synthesis left unbuffered) reads
-1.1 ps on the synthesized netlist without wires in the router's timer
(synthesis's own timer gave -191.1 ps, r21), +102.9 ps placed, where the
AO32 no longer drives 38 loads itself, +94.6 ps after the tree and +82.5 ps
routed. ``u_mbist.drain_count``, the MBIST region's worst in r21, reads
+168.9, +128.4, +131.2, +132.0 and +155.4 ps at the same stages, and is the
region's worst at each.

The links across the south channel (R29)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make link-layers`` reads the routed top (``scripts/link_layers.py``): the
nets of the link stages' ports and the partitions' south pins, with their
repeaters, and their wire by layer inside the channel::

    layer  preferred    channel e-w um  channel e-w share  longest channel e-w um
    M2     horizontal             53.2               0.1%                    0.18
    M4     horizontal          35809.2              61.4%                   62.21
    M6     horizontal          22425.9              38.5%                   70.18
    link nets: 3706 (3706 routed, 40619 vias); partition south pins: 404
    repeaters on them: 2795
    link-stage registers: x 63.34 to 436.00 um, 215 of 340 wholly in the channel
    lockup latches: x 67.18 to 345.76 um, 3 of 36 wholly in the channel
    layers: PASS, no east-west link wire in the channel longer than 1.0 um lies outside M4,M6

It fails when any east-west link wire over 1 um in the channel lies off M4
and M6, and with M6 left out of the allowed layers it fails as it must.
Routed with r21's settings, the same script gave M2 36.4%, M4 44.6%, M6
19.0%. Each link stage's registers are spread over 170 to 235 um of the
strip between the top logic and their partition. Those of YQ stand between
the top logic and YI, none under YQ itself, where the placer put them; every
link path has slack. Picture: ``runs/r24_oce_top_1200_links.png``.

Own checks on the final layouts
-------------------------------

Each run on the final layouts (``make final-checks-1200`` runs them all, and
``make signoff`` runs it). The partition's figures are from the main
checkout; the top's from the sign-off run of step e, the flat timing on the
sign-off runs of r25's identical top. Run r26 repeats them all from a clean
checkout.

======================================  ==============================================================
check                                   result on the grade
======================================  ==============================================================
flat timing, every mode, slow and fast  pass: setup +24.6 ps, hold +5.2 ps, with each partition's
                                        own derates and held registers and the sign-off delay model
endpoint comparison                     pass, worst register-to-register move 0.1 ps; fails on YQ
                                        alone with YQ's parasitics left out
clock latency at the partitions         pass, within 12.9 ps slow and 5.8 ps fast
SLVT share (at most 32%)                14.0% partition, 14.9% top
hold buffers (under 10% of cell area)   1.02% partition, 3.61% top
utilization and the area budget         54.3% routed; 3,125.3 of 3,156.6 um2 synthesized
floorplan and scan check                580 items partition, 1,802 top, all pass; each used-spare
                                        copy fails on its spare flop alone
chains shifting, final netlists         32 of 32 chains of 700 to 702 flops, both patterns
four-state reset check, final netlists  pass on both cases; its bad input fails as it must
MBIST through the TAP at 833 ps         23 of 23 runs: clean, and each of the 22 planted faults
                                        found at its address; IDCODE 8ce01f0f, version 8
bench in four states                    12 of 12 runs of the grade's design file pass
links' layers (R29)                     pass; fails with M6 left out
tapeout digest                          written for both grade levels; fails on a moved cell
throughput, decision bound              16 pairs a cycle (bench), 5 cycles (``make latency``)
======================================  ==============================================================

The four-state reset check first stopped on the grade's netlist on its
IDCODE read: its bench held version 1 fixed. It now takes the version from
the die's bench define, as the other benches do (``tests/``, not the locked
testbench).

Not run or open
---------------

* The top's hold margin is thin: +5.2 ps on a scan path of the fit control
  at sign-off and in flat timing, with the 8 ps of hold uncertainty in.
* The link stages of YQ stand between the top logic and YI, none under YQ
  itself (placement's choice, with positive slack on every link).
* The 1.06 GHz die has 36 partition outputs that share a net with logic
  inside; its endpoint comparison passes, and it stays as released.
* The estimate of switching together and the drop and power figures rest
  on the router's model and the SRAMs' typical-only views, as before.
* The fixed ``PARTITION_PORT_LATENCY`` of the top's clock stage report is
  the 1.06 GHz partition's figure, so the stage's own estimate of the
  partitions' offsets is rough on the grade; flat timing is the judge.
