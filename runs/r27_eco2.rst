r27: ECO 2, the MBIST abort flag in metal on the 1.06 GHz die
==============================================================

This run makes ECO 2 on the released routed top of the 1.06 GHz die and
signs it off as the level ``oce_top_eco2`` with the released partition. The
start is ``build/flow/oce_top/final.def`` as the flow rebuilds it, which
matched ``tapeout/oce_top.digest`` before the stage ran. The patch is
``eco/abort_flag/patch.toml`` on the RTL of ``eco/abort_flag/rtl.patch``
(specification, section ECO 2: MBIST abort flag). The layout of commit
756c58f was signed off with ``--record``; later commits of this run change
the checks and reports around it, and the stage rebuilt the same DEF byte for
byte after each of them.

Gates and groups, counted before the run
----------------------------------------

We wrote the patch from the released netlist before the first run. The next
state needs an AOI22 (``bist_mode`` low in a run or drain), an AO22 (the
start's cycle against the held flag) and an OAI22 (with the core reset, into
D), and the read path a NAND2 and an OAI22 in place of the last inverter in
front of bit 10 of the held word. Both OAI22x1 cannot come from one group,
which holds one, so the count was six spares (five gates and one flop) in two
groups at least. The stage took exactly that:

=====  =====================  ========  ===========================  =======================
group  spare                  kind      output net                   farthest load, reach
=====  =====================  ========  ===========================  =======================
046    ``spare_046_sdfh_0``   SDFHx1    ``eco_abort``                chain hops within 4.3 um,
                                                                     reach 4.45 um
046    ``spare_046_oai22_0``  OAI22x1   ``eco_abort_next_n``         3.4 um, 21.02 um
046    ``spare_046_aoi22_0``  AOI22x1   ``eco_abort_on_fall``        1.0 um, 21.08 um
046    ``spare_046_ao22_0``   AO22x1    ``eco_abort_start``          1.9 um, 18.46 um
041    ``spare_041_oai22_0``  OAI22x1   ``eco_status_bit10``         2.5 um, 21.02 um
041    ``spare_041_nand2_1``  NAND2x1   ``eco_status_read_n``        0.6 um, 21.18 um
=====  =====================  ========  ===========================  =======================

The join points came from queries on the released netlist. The register
queries follow each flop's output through buffers and inverters to a net of
the right polarity. The two decodes of the register file were found by their
function: the STATUS decode (``address[5:0] != 0x08``) in the cone of bit 8
of the held word, two nets, and the read qualifier (address 0x000 to 0x03f,
no write, no window data) in the cone of bit 9, one net. Each candidate was
enumerated over its address and state bits before it was taken. The flop went
on ``clknet_leaf_47_clk``, an ungated leaf of the core tree, between
``u_ref_store.commit_run[1]`` and ``commit_run[2]`` in chain 23, 8.4 um
from the centre of the registers it serves.

Routing
-------

The stage moved 30 pins and routed 26 nets with the other 27,450 nets held
as special wiring (487,464 shapes). The router closed with no violation, and
only the routed nets' wiring went into the released DEF. Bit 29 of the
revision field was strapped by hand (its V1 via 0.162 um along M2 to the
tie-high), and bit 28 was routed: the first run strapped it by hand too, with
a step between M2 tracks, and the router's check failed it three times
(``RightWayOnGridOnly`` and two ``Rect Only`` markers on M2), since ASAP7's M2
is right-way on its tracks alone. The tie-low's pin ends at y 13.160 um, below
the released via's track at 13.185 um.

Wire of the 25 nets whose wiring changed, 19 of them released nets
(``scripts/eco_wire.py``):

=====  ===========  ==========  ========
layer  released um  changed um  added um
=====  ===========  ==========  ========
M2     51.63        73.11       +21.47
M3     77.72        129.53      +51.82
M4     18.58        98.52       +79.93
M5     19.76        38.90       +19.14
M6     57.31        38.74       -18.58
M7     2.05         0.00        -2.05
all    227.05       378.79      +151.74
=====  ===========  ==========  ========

Sign-off's frozen check compares every layer from M1 to M9 and every cut
layer with the released DEF and excepts these 25 nets alone. It passed, with
each excepted net changed, so no other net's wiring moved. The stage took
1 min 56 s from the released database to the checked layout (a side run in a
folder of its own gave the same DEF byte for byte), and the GDS 30 s more.

Timing of the inserted gates
----------------------------

Each spare's worst arc and the wire after it, in func at the slow corner on
sign-off's parasitics with single-input switching (``make topeco2-eco-delays``),
beside the model of the specification's spare pitch for its own kind, slew,
load and routed length (the Liberty table's worst arc and edge, plus the
wire's Elmore delay):

====================  ========  =========  =======  =======  ========  ======  ==========
spare                 kind      routed um  load fF  slew ps  sign-off  model   difference
====================  ========  =========  =======  =======  ========  ======  ==========
spare_046_sdfh_0      SDFHx1    43.49      7.34     46.5     141.3     142.0   -0.7
spare_041_oai22_0     OAI22x1   2.47       0.85     65.6     28.1      34.2    -6.1
spare_041_nand2_1     NAND2x1   0.47       1.06     62.3     24.5      35.5    -11.0
spare_046_oai22_0     OAI22x1   2.77       1.09     26.7     25.5      26.5    -1.1
spare_046_aoi22_0     AOI22x1   0.67       1.08     88.0     29.2      40.2    -11.0
spare_046_ao22_0      AO22x1    1.75       1.43     65.7     60.4      59.9    +0.5
====================  ========  =========  =======  =======  ========  ======  ==========

The model takes the worst arc and edge, so it reads high where the path uses
another; the AO22x1 is the only gate above its model, by 0.5 ps. The flop's
net is the long one: 43.5 um from group 046 to the NAND2 in group 041 and to
chain 23's next flop. The worst path through it keeps +645.8 ps; the
thinnest path through a new gate is the read multiplexer's into bit 10 of the
held word, +171.9 ps. Shift hold on the two new chain links, from the stage's own
session: +21.6 and +45.4 ps at the fast corner, +60.1 and +109.7 ps at the
slow.

Sign-off and the die's checks
-----------------------------

``signoff run signoff/oce_top_eco2.toml --record`` gave SIGNOFF PASS with 30
checks (excerpt ``runs/r27_signoff_oce_top_eco2.txt``), and the release bars
(``--release``, at commit c307eb4 on the same layout) passed with 31, the
record among them (``runs/r27_release_oce_top_eco2.txt``). The first whole run,
one step earlier, failed three checks: the design check on 13 bench runs
(the limit is 12; the abort run now ends the ``tap`` run instead of standing
alone), the frozen check on two excepted one-pin nets that carry no wiring
(left out of the exceptions since), and the record, which had no row yet.

=================================================  ==================  =========================
figure                                             released top (r19)  ECO 2 (r27)
=================================================  ==================  =========================
setup, slow corner, every mode but shift           +51.0 ps            +51.0 ps
hold, fast corner                                  +5.3 ps             +6.2 ps, the same
                                                                       detector input
static drop VDD / VSS                              1.33% / 1.31%       1.33% / 1.31%
power of the workload                              215.0 mW            215.0 mW
signal wire                                        235,220 um          235,372 um
timed endpoints                                    62,885              62,896
frozen: cells, places, fill, base layers, pins,    not held            0 changes; 25 nets
outline, wiring on M1 to M9                                            excepted, all changed
goals: cells added, removed, moved, resized;                           0, 0, 0, 0; 25 (at most 30)
nets rerouted
=================================================  ==================  =========================

The hold of ``yq_dec_context[2]`` into YQ reads 1.0 ps more than released on
the same path; the change has not been traced. The die's own checks on the
ECO'd top with the released partition (``make final-checks-eco2``) all
passed:

* Flat timing in every mode at both corners: setup +38.9 ps, hold +8.8 ps, as
  released. Every partition endpoint within 0.2 ps of the partition alone,
  and the comparison fails with YQ's parasitics left out.
* Clock latency at the partitions' port registers: -6.7 to +8.8 ps slow and
  +6.0 to +11.8 ps fast (bound 15 ps). The new flop's clock arrives at
  282.2 ps slow (the top's registers' mean is 282.3 ps) and 182.7 ps fast,
  among the top's registers.
* SLVT 7.1% and hold buffers 1.64%, as released.
* Floorplan and scan check: 1,802 items, one spare flop on a chain and 81
  unused, 32 chains of 700 to 702; the copy with a used spare flop left off
  the chains fails.
* Scan shift on the ECO'd netlist: all 32 chains pass, chain 23 measured at
  702 and no longer inverted.
* MBIST through the TAP at 943 ps on the final netlist: the clean run and
  the 22 planted faults pass, IDCODE 2ce01f0f, version 2. The four-state
  reset check passes, and its spoiled copy fails.
* The patched bench in four states: 12 of 12, the ``tap`` run with the
  aborts (in a run by ``trst_n`` and by the TMS reset, in the drain, in the
  start's cycle at 8 edges after the update, a complete run after an abort,
  and a core reset after one). The controller's unit bench passes all 58
  cases in its ten groups and fails on a copy whose flag misses the start's
  cycle.
* The released top's digest (cells, places, base layers) matches the ECO'd
  top and fails on a copy with one cell moved. The ECO'd top's own digest of
  every layer (``tapeout/oce_top_eco2.digest``) fails on the released top, on
  13 metal and via layers alone.
* The stage's refusals on the partition's placement (``make
  part-eco-refusals``): each of the seven cases is refused with its reason.

Picture
-------

``runs/r27_oce_top_eco2_region.png`` shows the changed region, from the
register port's group 041 (upper left) to the MBIST controller's group 046
(lower right): cells grey, decaps light blue, other spares light red, the
used groups dark red, the used spares orange, and the changed nets' wires by
layer (M2 blue, M3 green, M4 purple, M5 teal, M6 brown).

Not run or not judged here
--------------------------

The sign-off command's DRC ran on 137 of the die's 684 windows, as in every
whole run, so it need not have covered the changed region. The router's own
check covered every changed net. Simultaneous switching is not analysed, as
before.
