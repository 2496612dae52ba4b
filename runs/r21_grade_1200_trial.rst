r21: the 1.2 GHz grade, first synthesis and placement
=====================================================

Release 1.3 adds a die that runs ``clk`` at 833 ps from the same RTL, in the
1.06 GHz die's outline. This run takes the grade's partition through
synthesis and global placement at 833 ps, and the grade's top through
synthesis, to plan their closure. Nothing was routed, and no setting was
tuned for the grade: its flow settings are the 1.06 GHz die's with the clock,
the design file and the fixed outline changed (``flow/oce_part_1200.mk``).
The comparison rows are the 1.06 GHz die's own stages, rebuilt from the same
commit byte for byte as release 1.2's (r22), and its sign-off run r19.

The settings are those of commit 2cd3afb. ``make trial-1200``, from commit
574e7a0 on, repeats the run: in a clean clone of 47ba8b6 it took 2 min 9 s
and gave the same placed DEF and every figure below.

Area against the outline's budget
---------------------------------

The grade keeps the 92.88 x 90.72 um die (core 92.88 x 88.56 um). The
floorplan rule of the 1.06 GHz die rounds the width at 52% to the nearest
2.16 um step, so this outline holds up to 3,156.6 um2 of synthesized cells
(flops at their scan twin's area) beside the 1,170.4 um2 of macros
(specification, section Floorplan). Synthesis at 833 ps came out inside it::

    outline: cells 3125.3 um2, macros 1170.4 um2, die 92.88 x 90.72 um, utilization 52.2%
    synthesized cell area 3125.3 um2 against a budget of 3156.6 um2, 52.2% of the core
    floorplan check: 580 passed, 0 failed

That leaves 31.3 um2 (1.0%) for sizing on the loop before area has to be
recovered elsewhere. The check fails on a copy of the floorplan report with
100 um2 added, and on settings that give the fixed outline another width
(``make part1200-check-bad``, from commit bafb5f3 on for the width)::

    FAIL die 92.88 x 90.72 um is not the fixed outline 95.04 x 90.72 um
    FAIL synthesized cell area 3225.3 um2 is over the outline's budget of 3156.6 um2

Partition against the 1.06 GHz die
----------------------------------

======================================  =================  =================
                                        1.06 GHz, 943 ps   grade, 833 ps
======================================  =================  =================
synthesized standard cells              19,244             19,281
SLVT after synthesis                    1,852 (9.6%)       2,307 (12.0%)
synthesized area, scan twins            3,091.1 um2        3,125.3 um2
utilization at the floorplan            51.8%              52.2%
placed standard cells (no spares)       19,854             19,920
placed area                             3,144.6 um2        3,190.3 um2
placed utilization                      52.5%              53.0%
SLVT after placement                    1,789 (9.0%)       2,702 (13.6%)
spare cells                             455                494
placed wire length, overflow            152,733 um, 0      153,907 um, 0
placed setup, func, capture, mbist      -20.3 ps           +12.5 ps
placed setup, shift                     +1,430.2 ps        +1,426.9 ps
routed setup (sign-off, r19)            +38.9 ps           not routed
======================================  =================  =================

The placed netlist of the grade, with its chains stitched, is equivalent to
the RTL built with ``OCE_GRADE_1200`` (``make part1200-eqcheck``, scan_en
held at 0)::

    Verdict: EQUIVALENT (exit 0)

Placed figures have ideal clocks and estimated wires, with the scan flops,
clock gates, 5% OCV, the macros' 10% derate and 28 ps of uncertainty in.
Worst placed setup by kind of path in func mode
(``named_paths_place.rpt.groups``):

============================  ================  ================
kind                          943 ps            833 ps
============================  ================  ================
register to register          -20.3             +12.5
register to bank or history   -2.3              +15.5
macro to register             +156.4            +102.6
input to register or macro    +196.1            +161.5
to output                     +92.5             +73.6
============================  ================  ================

Synthesis's own estimate met 833 ps with 3 ps to spare, as it had met 943
ps for the 1.06 GHz die. That die's placed design still missed by 20.3 ps on
the statistics merge into ``u_epoch_merge.sum_total``, and the miss closed
after the clock tree (r19's worst func path is +38.9 ps), so a placed figure
is no bound on the routed one in either direction.

The two named paths
-------------------

Run r19's worst partition path is lane 3's ``match_prior_d4`` into its bank's
write data (``wdata_in[59]``), +38.9 ps at 943 ps. It is the select of the
same-branch forwarding in the statistics loop, not the read-register path
that release 1.2.1 traced (lane 3's ``read_d4[14]`` into ``wdata_in[33]``,
+68.05 ps at 943 ps in the sign-off model). Both at each stage
(``make part1200-named-paths``, func mode, slow corner):

=========================================  ========  =======  ========  =======
path                                       synth.    synth.   placed    placed
                                           943 ps    833 ps   943 ps    833 ps
=========================================  ========  =======  ========  =======
``match_prior_d4`` to ``wdata_in[59]``     +125.2    +116.1   +79.3     +71.0
``read_d4[14]`` to ``wdata_in[33]``        +143.2    +130.9   +125.7    +84.5
=========================================  ========  =======  ========  =======

Synthesized figures have no wires. The grade's netlist takes 102 ps less on
the first path (684.0 against 785.7 ps placed) and 69 ps less on the second,
so both keep most of their slack at the shorter period. On the first path at
833 ps the time goes as follows: 47.3 ps of clock-to-output, 629 ps in 18
gates (two full adders and a majority gate among them, and a 32-load
inverter that placement added), 7.5 ps in wires, the bank's setup of 50 ps
(55 ps with the macros' derate at sign-off) and 28 ps of uncertainty. The
clocks are ideal here. In the routed base the same path took 835 ps from the
flop's clock pin, 49 ps more than placed, and the bank's write clock arrived
1.3 ps after the flop's (r19). If the grade loses the same on the route, the
path ends near +30 ps.

Levers for closure
------------------

The grade's placed slack is within 5% of the period (above -42 ps), so the
closure starts from this netlist. The base lost about 40 ps on the bank path
between placement and sign-off, so we plan these, in order:

1. Threshold swaps on the loop's cones (the four lanes' writes into their
   banks and the merge into ``sum_total``). SLVT is at 13.6% of the 32%
   allowed, and a swap keeps the footprint, so the outline's budget is not
   touched.
2. Sizing on those cones, paid for by downsizing off them. The budget leaves
   31 um2, and the macro-to-register and input paths have 100 to 160 ps of
   placed slack to give.
3. Each lane's registers placed against its bank's pins, so that the
   write-data cone does not cross the partition.
4. The banks' write clock, taken later by a buffer on its leaf net after the
   tree. The register-to-register part of the loop has more slack than its
   write into the bank, and the banks' reads (``rdata_out`` to registers,
   +102.6 ps placed) do not share ``wclk``. Hold at the banks' inputs,
   already 50 ps, grows by the same amount, so the hold buffers are watched
   against the 10% limit.

The top's first synthesis
-------------------------

The top was synthesized at 833 ps with the partitions as black boxes. Its
netlist has 16,653 standard cells (16,302 at 943 ps), 1,006 of them SLVT
(6.0%, against 4.0%). Synthesis's own estimate missed 833 ps by 2 ps, on
``u_part_xi/ref_pair[0]`` to ``xi_ref_pair[0]``, the detector output that
runs from a partition pin to the top's pin. ``make top1200-synth-regions``
reads the worst path into and out of each region in synthesis's timer, with
the netlist's cells as written, ideal clocks and no buffering, and the
partitions timed by the 1.06 GHz partition's slow view, since the grade's
partition has no view before it is routed:

==============================  ===============  ===============
region (worst of to and from)   943 ps           833 ps
==============================  ===============  ===============
solver                          -194.2           -191.1
links and fit control           -35.3            -48.1
MBIST and TAP                   +56.2            +9.3
reference store                 +14.3            +15.0
register port                   +34.3            +16.9
==============================  ===============  ===============

The solver's figure is that of ``u_solver.overflow``, whose path holds an
unbuffered net of 38 loads (387 ps of slew, 206 ps in one AO32 gate). It
reads the same at both periods and signed off at 943 ps once placement had
buffered it, so it says nothing about the grade yet. The links' worst is a
fit sender's ``dn_data`` register; the MBIST and TAP region loses most (56
to 9 ps) on ``u_mbist.drain_count``, the path that was also the worst of
ECO 1 at 943 ps (+50.9 ps then). Placing the top needs the grade's
partition views, so the top's placed figures, and the links along the
south channel on M4 and M6 (design review R29), come in the closure.

IDCODE and the testbench at 833 ps
----------------------------------

The grade's design files define ``OCE_GRADE_1200``, and its TAP reads
0x8CE01F0F. The testbench, the MBIST bench and the TAP unit bench take the
version they expect from their design file's defines. ``signoff run
--only lock,design,bench`` passed at all four levels on the working tree of
commit 172e8ce:

==============  ==========  ===========  =======================
level           design      bench        clk of the bench runs
==============  ==========  ===========  =======================
oce_part        14 of 14    15 of 15     943 ps
oce_top         14 of 14    17 of 17     943 ps
oce_part_1200   14 of 14    15 of 15     833 ps
oce_top_1200    14 of 14    17 of 17     833 ps
==============  ==========  ===========  =======================

The first runs at 833 ps failed one run at each grade level, the same one::

    fail run/test=rollback_r1: BENCH FAIL, after: ERROR 34797473 ns edge 41773:
      access 132 (008) due at edge 41343 started at 41343, finished at 41773

The fault was in the testbench. Its register-port host let a procedure's
transfer take the port again the moment it released it, so the rollback
procedure's ten reads kept a planned STATUS read waiting. At 943 ps that
wait was 376 clk edges against the 400-edge window; at 833 ps every transfer
spans more edges, and it grew to 430. The host now grants the port in the
order in which transfers ask for it. No check, window or limit changed, and
rollback_r1 makes 428,551 checks on both dies. The worst wait from a planned
access's edge to its end over the twelve runs fell to 70 edges at 943 ps and
79 at 833 ps. One procedure also worked out a transfer's length in reg_clk
cycles at a fixed 943 ps, and now uses the run's period. No fault of the
design showed.

Also run on that tree: ``make bench-idcode-wrong`` (the grade's bench
expecting version 1 fails, on 9 IDCODE reads of 8ce01f0f and nothing else),
``make tap-unit`` (both dies pass), MBIST of the 22 macros through the TAP
on the grade's RTL at 833 ps (23 of 23 runs, IDCODE 8ce01f0f), and the
bench in four states at both periods (12 of 12 each). The MBIST controller's
unit benches (``make mbist-unit bist-start-unit``) have no TAP and read no
IDCODE. They run at 943 ps and count in clk cycles, and they hold for both
dies: the shortest spacing of two BIST_CTRL updates that they assume, 127
cycles, is one 2-bit DR scan at 943 ps, and the same scan spans 144 cycles
at 833 ps.

The 1.06 GHz die stays as released
----------------------------------

Every mode's SDC, the flow's and the views' too, was written out on the
final layouts from the constraints of commit 564a3a5 and from the new ones
(``make part-sdc-compare top-sdc-compare``): all 13 files are identical. The
same comparison against the constraints before release 1.2.1 fails on the
partition's mbist and shift modes, as it must. Both levels' synthesized
netlists came out byte for byte as run r20's. Run r22 rebuilt both levels
from that tree into an empty build folder (``make part-gds part-abstract
top-gds FLOW_BUILD=build/flow_r21``, 2 min 55 s) and matched the digests::

    layout digest: oce_part matches tapeout/oce_part.digest (109743 cells, 15 base layers)
    layout digest: oce_top matches tapeout/oce_top.digest (483084 cells, 15 base layers)

The DEF and GDS of both levels are byte for byte those of r20.

The early sign-off runs pass on the grade: ``oce_part_1200`` on its placed
DEF (lock, placement, exceptions, constrained 33 of 33, sdc 38 of 38, 40,782
timed endpoints, as many as the 1.06 GHz partition's) and ``oce_top_1200`` on
its synthesized netlist (sdc 54 of 54; the partitions' paths were not judged,
since the grade's partition has no Liberty view yet).

Not run
-------

Coverage and mutants with the changed testbench were left to CI. The
grade's partition was not taken past global placement and its top not past
synthesis, so no hold, clock, drop or sign-off figure exists for the grade.
The top's region figures come from synthesis's timer on an unplaced netlist
and a stand-in partition view.

Excerpt of the reports: ``r21_trial.txt``. Picture: ``r21_oce_part_1200_placed.png``, the grade's partition after
global placement, with the spare groups in red.
