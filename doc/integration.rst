Ontario-CE integration notes
============================

Ontario-CE is delivered as one hard block, ``oce_top``, a 561.6 x 112.32 um
strip that sits between the detector array on its north edge and the equalizer
on its south edge. From west to east it holds a 4.32 um pin strip, the
partitions XI and XQ, the top logic with its two macros, and the partitions YI
and YQ, all four copies of the hardened ``oce_part`` in orientation R0. The
partitions stand 4.32 um below the north edge, under a strip of rows for the
detector ports' cells, and a 17.28 um channel runs along the south edge
(Ontario-CE specification, section Floorplan). These notes are for the team
that places the block in the DSP.

Outline and pins
----------------

The outline's origin is its south-west corner. The pins are placed by the
floorplan scripts of the two levels (``flow/top/floorplan.tcl`` and
``flow/part/floorplan.tcl``) by the rules below, and
``scripts/check_floorplan.py`` checks their edges and layers on the final
layout. ``T`` is ``xi``, ``xq``, ``yi`` or ``yq``.

===========================  ====================================  ======  =============================================
edge                         pins                                  layer   placement
===========================  ====================================  ======  =============================================
north, over each partition   ``T_smp_*``, ``T_dec_*`` (in),        M5      each pin right above the partition pin that
                             ``T_ref_*`` (out)                             it meets, at that pin's x and width
north, centre                ``clk``, then ``rst_n`` 0.96 um       M5      ``clk`` at the centre of the top logic region
                             east of it
west                         ``scan_in[k]`` and ``scan_out[k]``    M4, M6  two pins on each 0.576 um step up from the
                             from ``k`` = 0, then ``scan_en``,             south edge, the first of each pair on M4 and
                             ``reg_clk``, ``reg_rst_n``,                   the second on M6
                             ``reg_req``, ``reg_we``,
                             ``reg_addr``, ``reg_wdata``,
                             ``reg_ack``, ``reg_rdata``, then
                             ``tck``, ``trst_n``, ``tms``,
                             ``tdi``, ``tdo``
south, east                  none
supply                       ``VDD``, ``VSS``                      M9      the straps under the bump rows
===========================  ====================================  ======  =============================================

Each partition spreads its north pins evenly between 10.8 um inside its west
edge and 10.8 um inside its east edge: first the inputs (samples, then
decisions), then the outputs, each bus from bit 0, the span split in
proportion to their numbers. Over each partition the inputs therefore take
the west part and the outputs the east part. On the west edge ``scan_in[k]``
lies on M4 and ``scan_out[k]`` on M6 at the same height, nearest the south
channel that leads them to the partitions. The 151 west pins take the lowest
44 um of the edge (76 steps).

Abutment
--------

The detector array abuts the north edge, with its pins at the same x as the
block's and on M5, so that every link connects without routing. Inside the
block, each link passes one BUFx2 of the north strip, right below its pin, on
its way to or from the partition's port register.

The equalizer abuts the south edge, where the block has no pins. The block's
lowest row starts two rows (0.54 um) above that edge, in orientation N, so its
lowest M1 and M2 rail is VSS at y = 0.54 um. The two free rows keep that rail,
and the via stacks that join the straps to it, inside the outline. No row of
the block lies below the rail, so the equalizer's row that meets the edge
shares no rail with the block. The block's rows end in its own endcaps, and
its taps are inside.

Port timing
-----------

Every budget is taken at the pins against the mean arrival of the port's clock
at the block's own port registers (see Clock latency at the ports). An input
budget is the latest arrival after the clock edge, and an output budget is the
time that the chip keeps before the next edge. Inputs other than the detector
inputs may change from the edge on, and outputs hold until the edge (both
minimums are 0). The detector inputs are
``T_smp_*`` and ``T_dec_*``, the detector outputs ``T_ref_*``, the
register-port inputs ``reg_req``, ``reg_we``, ``reg_addr`` and ``reg_wdata``,
and its outputs ``reg_ack`` and ``reg_rdata``.

==========================  ============  =======================================
ports                       clock         budget
==========================  ============  =======================================
detector inputs             ``clk``       arrive at most 330 ps and at least
                                          15 ps after the edge
detector outputs            ``clk``       330 ps for the chip, so the block
                                          drives them by 613 ps after the edge
register-port inputs        ``reg_clk``   arrive at most 2.2 ns after the edge
register-port outputs       ``reg_clk``   2.2 ns for the chip
``scan_en``, ``scan_in``    ``clk`` in    arrive at most 2.5 ns after the edge
                            shift
``scan_out``                ``clk`` in    2.5 ns for the chip
                            shift
``tms``, ``tdi``            ``tck``       arrive at most 10 ns after the rising
                                          edge
``tdo``                     ``tck``       changes on the falling edge, 10 ns for
                                          the chip before the rising edge. The
                                          block drives it 0.38 ns after the
                                          falling edge at the slow corner, on
                                          both dies, which leaves the chip
                                          9.62 ns, a miss against the 10 ns
resets                      none          asynchronous, synchronized inside
==========================  ============  =======================================

Outside shift the scan pins, and in shift and capture the register-port pins,
are only bounded inside the block like asynchronous pins, and must be held
static (Ontario-CE production test, section Pins by mode).

The block's constraints time ``tdo`` against the rising edge of ``tck``, at
which the chip samples it. That edge comes only half a period (10 ns) after
the falling edge that launches ``tdo``, so no ``tdo`` path can meet the
10 ns, and ``tdo`` is a listed miss of both dies.

Clocks
------

``clk`` (943 ps) enters at the north centre and runs from the top logic east
and west along the south channel to each partition's clock pin at the centre
of its south edge. ``reg_clk`` (4 ns) and ``tck`` (20 ns) enter on the west
edge. The three clocks are asynchronous to each other, and every crossing
ends on a synchronizer inside the block. In test mode the register-port tree
and the TAP's data registers run on ``clk``, and ``reg_clk`` is not used.

Clock latency at the ports
--------------------------

The detector sees the four partitions as one interface, so the block's tree
brings every partition's port registers to the same latency as the top's own
registers, at the slow and at the fast corner. The port budgets count from the
mean clock arrival at the top's registers. Flat timing of the released layout
(run r10) gives, from the ``clk`` pin:

===========  ===================  ===================
registers    slow (SS), ps        fast (FF), ps
===========  ===================  ===================
top, mean    288.1                186.1
XI ports     291.6 (+3.5)         194.4 (+8.3)
XQ ports     286.6 (-1.5)         186.5 (+0.4)
YI ports     289.9 (+1.8)         191.7 (+5.6)
YQ ports     289.3 (+1.2)         193.7 (+7.6)
===========  ===================  ===================

The figures in parentheses are the offsets from the top's mean; the bound is
15 ps at both corners. Each partition's port registers spread over 11 ps at the
slow corner and 6 ps at the fast one. The chip's detector array should clock
its own registers at the block's mean latency (the top's mean above) plus its
own insertion delay, so that the 330 ps budgets hold as specified.

Resets
------

The three resets are asynchronous at the pins and each has a two-flop
synchronizer in its own domain, so each needs its clock running for its
minimum length. They may come in any order, and each may be asserted alone.

=============  ================================  ============================
reset          clock while it is low             minimum length
=============  ================================  ============================
``rst_n``      ``clk``                           16 ``clk`` cycles
``reg_rst_n``  ``reg_clk`` (``clk`` in test      4 cycles of that clock
               mode)
``trst_n``     ``tck`` for the TAP's registers   2 ``tck`` cycles, or none
               only                              with ``tck`` parked
=============  ================================  ============================

``trst_n`` clears ``test_mode`` and ``bist_mode`` at once, even with ``tck``
parked, so it should be low from power-up until the TAP is used. In mission
mode the chip may hold it low throughout. After ``trst_n`` rises the TAP
follows ``tms`` from the third rising edge of ``tck``.

The core leaves reset on the second rising edge of ``clk`` at which ``rst_n``
is sampled high, and epoch 0 begins 8 cycles later (Ontario-CE specification,
section Resets and clocks). A register access made while the core is in reset
waits for it. The core must be reset before traffic after two things:

* MBIST, which overwrites every memory. Write 00 to BIST_CTRL first and then
  hold ``rst_n`` low for at least 16 cycles, because a core reset while the
  start bit is still set starts the run again.
* Scan, which leaves every flop and memory in an arbitrary state. Leave test
  mode first, then apply ``rst_n`` and ``reg_rst_n``.

Test modes
----------

``test_mode`` and ``bist_mode`` are registers of the TAP, so the chip enters
every test mode through the block's TAP pins. Its test controller must reach
``tck``, ``tms``, ``tdi``, ``tdo``, ``trst_n``, ``scan_en`` and the 64 scan
pins, and must be able to run ``clk`` at 5 ns and to stop it. The detector
array must hold its outputs into the block during capture, or drive them from
its own scan flops on ``clk``.

==========  ===================================  ==========================  ====================================
mode        entered by                           clocks                      the chip holds
==========  ===================================  ==========================  ====================================
func        TEST_CTRL and BIST_CTRL at 0 (their  ``clk``, ``reg_clk``, and   ``scan_en`` at 0, ``scan_in``
            reset values)                        ``tck`` when the TAP is     static, ``trst_n`` low unless the
                                                 used                        TAP is used
shift       TEST_CTRL at 1, ``scan_en`` at 1     ``clk`` at 5 ns, ``tck``    ``trst_n`` at 1, ``reg_req`` at 0,
                                                 parked                      the other register-port inputs,
                                                                             ``rst_n`` and ``reg_rst_n`` static,
                                                                             ``scan_en`` and ``scan_in`` within
                                                                             their 2.5 ns budget
capture     TEST_CTRL at 1, ``scan_en`` at 0     ``clk`` pulses at least     as in shift, ``scan_en`` at 0,
                                                 943 ps apart, ``tck``       ``scan_in`` static, the detector
                                                 parked                      inputs static or driven on ``clk``
mbist       BIST_CTRL ``bist_mode`` at 1         ``clk`` at 943 ps, ``tck``  ``rst_n`` at 1, ``scan_en`` at 0,
                                                 at 20 ns                    TEST_CTRL at 0
tap         TAP scans while the block runs       ``clk``, ``reg_clk``,       ``scan_en`` at 0, the register
                                                 ``tck``                     port idle whenever ``test_mode``
                                                                             changes
==========  ===================================  ==========================  ====================================

In shift the block's timing takes ``scan_en`` as an input on ``clk`` with the
budget of the scan pins (see Port timing), and every other mode takes it as
held at 0. Its changes around a capture are therefore covered only when the
patterns leave it time to settle. The capture timing also holds the registers
that carry ``bist_mode`` at 0, which is true only when the patterns load 0
into them. Both are pattern constraints (Ontario-CE production test, section
Pattern constraints), and the chip's test controller must apply patterns that
keep them.

The values of each pin in shift, capture and mbist, and the procedures, are
in the Ontario-CE production test document.

Scan test program
~~~~~~~~~~~~~~~~~

From release 1.5 each released die comes with its scan test program, a STIL
file of stuck-at patterns and one of transition patterns in the views'
``test_program/`` folder (Ontario-CE production test, section Test program).
The program drives the block's own pins, so the chip's test must give the
block, from the set-up to the last unload:

==================================  ============================================================
pins                                in the program
==================================  ============================================================
``tck``, ``tms``, ``tdi``,          the TAP set-up at 20 ns, with ``tdo`` strobed during the
``trst_n``, ``tdo``                 IDCODE read, then ``tck`` parked low and ``trst_n`` at 1
``clk``                             5 ns in shift, high in the second half of each period; one
                                    capture pulse (stuck-at) or two one die period apart
                                    (transition), each side of them a whole shift period with no
                                    edge
``scan_en``                         1 in shift, 0 from one shift period before the first capture
                                    pulse to one shift period after the last
``scan_in[31:0]``, ``scan_out``     changed at the start of each shift period, strobed 1.5 ns into
                                    it
``rst_n``, ``reg_rst_n``            1
``reg_req``                         0, and ``reg_clk`` held
functional inputs                   held from each load to its capture; the program holds them
                                    at 0, and any value gives the same unloads
other outputs                       not strobed
==================================  ============================================================

A chip that reaches the scan pins through its own chains or compression must
keep each chain's order and sense as the listing gives them, the 5 ns shift,
the capture at the die's own period and the settling time of ``scan_en``.
The program is written for one die and metal revision and starts by checking
its IDCODE, so it fails at once on any other.

Routing layers
--------------

The partitions use M1 to M6: rails on M1 and M2, signals on M2 to M6, straps
on M5 and M6, and their supply pins on M6. The top uses M1 to M7 for its own
logic (signals on M2 to M7) and adds straps on M7, M8 and M9. M8 and M9
carry power only, and the supply pins are on M9.

The chip routes nothing over the block on M1 to M9, which are all the routing
layers of the kit, so the chip's wires pass around it. The top's abstract in
the hand-off views shows this: an obstruction over the whole outline on each
of M1 to M9, the signal pins on the edges and the supply pins on M9. The
partition's abstract shows the top's view of a partition in the same way on
M1 to M6.

Keep-outs
---------

No cell or wire of the chip may stand inside the outline. Outside it the
block asks for no halo. Its core stops 1.08 um inside the west and north
edges, so that its straps end before the pins on the same layers, and 0.54 um
above the south edge (see Abutment). Its rows reach the east edge and end in
its own endcaps, and its macros keep their keep-outs and hold-buffer strips
inside the block. In front of each west pin the chip keeps the pin's track on
M4 or M6 free for its connection.

The outline steps by 2.16 um in x and 4.32 um in y, common multiples of the
site, the row pair and the M2 to M6 track pitches. Placed with its origin on
that grid of the chip's core, the block keeps its rows, sites and tracks in
line with the chip's, and its rows in the chip's order of N and FS.

Supply and bumps
----------------

The block is fed from bumps on M9 and takes nothing from its edges. The
package must place bumps on a 50 um grid of sites over the block, with the
block's origin (its south-west corner) as reference:

* two rows, at y = 31.16 um and y = 81.16 um,
* eleven columns, at x = 30.8 + 50k um (k = 0 to 10),
* VDD at the sites where the row index plus the column index is even (the
  first site of the lower row, at x = 30.8 um, is VDD), VSS at the others, so
  that the rails alternate along each row and between the rows,
* pads of 16 um or more, each wholly over the block.

That is 11 bumps of each rail. The block's M9 carries VDD and VSS straps,
2 um wide and 1 um apart, across its whole width, so every pad lands on at
least two straps of its own rail. The top's static drop was signed off with
these bumps only, as source points on the straps under each pad; another
pattern needs the drop analysed again. The drop limit is 3% at 1.25 times the
full-rate workload's power, that is 2.4% at the workload's power, split into
2.0% for the top's grid (bumps to the partitions' pins) and 0.4% for a
partition's own grid.

Power
~~~~~

Sign-off measures power on the workload at the typical corner, and counts
each macro at the power of its Liberty model plus the specification's figure
for it (2.0 mW for each 64x64 macro, 3.0 mW for each top macro). We read
this in the sign-off runs of release 1.1 (run r15). The per-instance table
of the power check holds each macro at its Liberty power alone. The
partition's total lies 10.00 mW above the table's sum, which is the five
macros' figures, and the top's total lies above its table's sum by the two
macros' 6.00 mW and the four partitions' own totals. The sign-off command's
notes say that the figure is added to each instance of the macro, and that
a hardened block counts with the power of its own run. We read the same in
release 1.2's runs (r16). The figures are estimates, since the memories have
typical views alone.

==============================================  ==============  ==============
power on the workload, mW, release 1.2 (r16)    ``oce_part``    ``oce_top``
==============================================  ==============  ==============
standard cells (the top's own)                  10.55           3.81
macros at their Liberty power                   29.27 (five)    5.96 (two)
macros at the specification's figures           10.00           6.00
four partitions at their sign-off total                         199.27
sign-off total                                  49.82           215.04
with the specification's macro figures alone    20.55           92.00
==============================================  ==============  ==============

So 39.27 mW of a partition's 49.82 mW, and 211.2 mW of the top's 215.0 mW,
are macros, the partitions included. The specification states each macro's
power as its figure alone. Taken so, a partition draws 20.55 mW (2.4 W/mm2
over its 8,426 um2) and the block 92.0 mW. The static drop was signed off
at 2.3 times that power, so the signed-off drop is pessimistic. Release
1.1's split (run r15) was 10.49, 29.27 and 10.00 mW in a partition (49.76 mW
in all) and 3.92, 5.96 and 6.00 mW at the top (214.91 mW in all), so the
rebuild moved only the standard cells' share, by about 0.1 mW at either
level.

The figures of the last sign-off run are in the README.

The 1.2 GHz grade
-----------------

A second die is built from the same RTL and closed with ``clk`` at 833 ps
(1.2 GHz) in place of 943 ps (1.06 GHz). The chip sees the same block in
both: the pins and their places, the outline, the bump pattern and the
register map, the ID register included, do not change. The differences are
these:

=========================================  ==================  ==================
item                                       1.06 GHz die        1.2 GHz grade
=========================================  ==================  ==================
``clk`` period, also in capture and mbist  943 ps              833 ps
power figure of each 64x64 macro           2.0 mW              2.27 mW
power figure of each top macro             3.0 mW              3.40 mW
static drop limit, partition grid          0.4%                0.5%
static drop limit, top grid                2.0%                1.9%
IDCODE version                             3                   9
spare-group pitch                          19.44 um            17.28 um
south channel links, east-west layers      M2, M4 and M6       M4 and M6
hand-off views                             ``build/views/``    ``build/views_1200/``
=========================================  ==================  ==================

The macros' figures are those of the 1.06 GHz die scaled with the clock
frequency and rounded up. The drop limits still add up to 2.4% at the workload's power,
split otherwise between the two grids. The port budgets are the same in
nanoseconds, so on the grade the block drives the detector outputs by 503 ps
after the edge, where the 1.06 GHz die drives them by 613 ps.

Since the register port's ID register reads the same on both dies, only the
IDCODE tells them apart. Production test selects its program by it
(Ontario-CE production test, section Dies and their IDCODE).

The grade's layouts are its own, from synthesis on. Its netlists, timing
views, parasitics and chain listing hold for the grade alone, and its
partition's timing views must not be mixed with the 1.06 GHz die's at a
chip's top. The two partitions' abstracts have the same outline, pins and
supply pins, so either fits the same slot. On both dies each partition
output that also feeds logic inside has a buffer of its own, so the
partition's views time those paths the same under any load outside.

Revisions
---------

Both dies are new layouts of every layer, built from the RTL by the flow,
and no metal change has been made on either. Both read the MBIST abort flag
in STATUS bit 10 (Ontario-CE specification, section MBIST abort flag). The
pins and their places, the outline and the bump pattern are those given
above.

=====================  ==========================  ==========================
item                   1.06 GHz die                1.2 GHz grade
=====================  ==========================  ==========================
IDCODE                 0x3CE01F0F                  0x9CE01F0F
STATUS bit 10          MBIST abort                 MBIST abort
netlists and views     its own                     its own
=====================  ==========================  ==========================

Each die's netlists, parasitics, timing views, chain listing and patterns
hold for that die alone (Ontario-CE production test, section Dies and their
IDCODE), and the views of an earlier revision hold for neither.

Hand-off views
--------------

``make views`` writes the views of both levels of each die, the 1.06 GHz
die's under ``build/views/`` and the 1.2 GHz grade's under
``build/views_1200/``, one folder for each level, from the final layouts in
``build/flow/`` and from the sign-off runs in ``build/signoff/`` that judged
them. On the current tree these are the views of the 1.06 GHz die at
revision 3 and of the grade at version 9. The views of earlier releases are
built at their own commits (Ontario-CE releases, section Earlier releases).

``VIEWS_BUILD``, ``FLOW_BUILD`` and ``SIGNOFF_BUILD`` on the command line point
``make views`` at other folders, and ``VIEWS_RUN`` names the run (for example
``make views VIEWS_RUN=<run>``). Nothing under ``build/views/`` is committed.
The folders ``oce_part/`` and ``oce_top/`` hold these files, where
``<level>`` is the folder's name.

==============================  =================================================  ========================================
file                            content                                            taken from
==============================  =================================================  ========================================
``<level>.gds``                 the layout; the top's holds the partition's        the layout's ``final.gds``
                                layout in its four instances
``<level>.v``                   the final netlist with the scan chains, without    the sign-off run's ``layout/final.v``
                                supply pins
``<level>.lef``                 the abstract: signal and supply pins, and an       the ``abstract`` stage
                                obstruction over the outline on every layer up
                                to the highest pin
``<level>_<corner>.lib``        the timing view of one corner (``ss``, ``tt``,     the ``abstract`` stage, on the sign-off
                                ``ff``)                                            run's parasitics for the top
``<level>_<corner>.spef``       the parasitics of one corner                       the sign-off run's ``parasitics/``
``sdc/<level>_<mode>.sdc``      each sign-off mode's constraints as plain SDC      the ``view-sdc`` stage
``oce_top_scan_chains.txt``     every chain of the top in shift order, through     ``scripts/scan_chains.py`` on the
                                the partitions, headed by the IDCODE of the die    top's and the partition's final DEFs
                                that it holds for
==============================  =================================================  ========================================

Each die's folder has its own ``MANIFEST.csv``, which lists every file with
its level, the layout it came from, its kind, corner or mode, size, SHA-256, the file it was taken
from, the sign-off run, the commit of the tree that ran ``make views`` (marked ``-dirty`` where tracked files have
uncommitted changes) and the run's name from ``VIEWS_RUN``, which reads ``not
given`` where none was named. Its last column, ``rtl_as_signed_off``, is
``no`` where the sign-off run read other versions of the level's RTL files
than the tree holds, so that the commit does not name the RTL of those views.

Timing views
~~~~~~~~~~~~

Both levels have views at the slow, typical and fast corners (``ss``, ``tt``,
``ff``). The top's view of each corner is linked from the kit's cells and the
partition's view of the same corner. The memories have a typical view only,
which serves all three. Each view is written in a session of its own, since a
session with several corners gives every view the slow clock-to-output. The
views are timed with the routed clock trees propagated, so every arc carries
the block's clock latency. The arcs carry no on-chip derate, so the chip
applies its own. On the release 1.0 layout (run r11), the slow view's arcs at
the top's scan outputs, raised by the 5% late derate, came within 2.1 ps of
the layout's own late arrival.

The top's view of each corner is written from the sign-off run's extraction
of that corner, the SPEF that ships beside it. The partition's views are the
ones the top was laid out and signed off against, and they come from the
router's own extraction of the partition. That extraction counts about 11%
more capacitance and 2% less resistance than sign-off's on the same layout.
Against views written from sign-off's extraction, the partition's
clock-to-output arcs are up to 10.8 ps late at ``ss`` and 4.2 ps late at
``ff``, and its setup and hold arcs differ by at most 4.9 ps and 2.3 ps (run
r33). Flat timing of each die, which reads both levels' sign-off parasitics,
covers that difference at the partitions' ports.

The views are written from constraints without port drivers, because the
timing model would count the clock port's driver into every arc. The
partition's view SDC is its flow constraints in ``view`` mode. The top's
(``flow/sdc/oce_top_view.sdc``) reads the functional-mode constraints with
``set_driving_cell`` turned off, and the chip adds its own drivers.

The SPEF of each corner is copied as sign-off extracted it. The kit has one
set of RC rules, so the three files of a level are the same extraction.

Exceptions that the top's model leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The timing model leaves out path exceptions given with ``-to``. In the
functional constraints that the top's views come from, these are the bound on
``scan_out`` and the bounds between ``clk``, ``reg_clk`` and ``tck``. We
compared the slow view of the release 1.0 layout (run r11) with that layout's
own timing under the view's constraints: the model's arcs were read from
``oce_top_ss.lib`` at zero clock transition and the constraints' 10 fF load,
and the layout's paths were reported with ``report_checks`` and
``report_arrival`` on the final database and its extraction.

=====================  ==========================================  =========================================  ==========================================
ports                  the block's own check                       the model                                  effect
=====================  ==========================================  =========================================  ==========================================
``scan_out[k]``        data from the chain's last flop within      a clock-to-output arc from the chain's     a bound of 1800 ps set on the arc is
                       1800 ps, its clock latency left out, and    clock with the latency in it, 590 to       pessimistic by the last flop's clock
                       no hold check; worst 652.5 ps               883 ps late and 565 to 847 ps early        latency: 259 to 294 ps on ``clk``, 146 ps
                       (``scan_out[18]``, 1147.5 ps slack)         without derate; at ``scan_out[18]``        (``scan_out[1]``) on ``reg_clk`` and
                                                                   926.8 ps with the late derate              200 ps (``scan_out[2]``) on ``tck``
ports against the      1800 ps from one clock to the other,        no arc                                     none
other two clocks       no hold check
=====================  ==========================================  =========================================  ==========================================

Through the model, ``scan_out[18]`` therefore keeps 873.2 ps of slack against
the block's own 1147.5 ps. A hold check on the scan outputs is one that the block
does not make, and the earliest arc (565 ps, ``scan_out[1]``) passes any
budget of 0 ps. No port path of the functional mode runs between ``clk``,
``reg_clk`` and ``tck``: ``report_checks`` from each port group to the other
two clocks, and from those clocks to the ports, found none, and every arc of
the model relates a port to its own clock. The crossings lie between the
block's own registers, which the model does not contain, and the block's
sign-off covers them. The bounds given with ``-from`` (the resets and
``scan_in`` in func) come out of the model as setup arcs to the pins' clocks
with no hold arcs.

Constraints
~~~~~~~~~~~

``sdc/`` holds one plain SDC for every mode that the level's sign-off
configuration lists (func, shift, capture and mbist, and tap at the top). The
files source nothing. The router writes each one (``flow/view_sdc.tcl``) after
reading the project's own SDC of that mode on the final layout, with the
sign-off run's slow extraction and the routed clock trees propagated. The
project's SDCs count every port budget from the mean clock arrival at the
block's registers. In the shipped files each budget takes the clock pin of the
register nearest that mean at the slow corner as its ``-reference_pin``, for
example::

    set_input_delay 330.0000 -clock [get_clocks {clk}] -max -add_delay \
      -reference_pin [get_pins {u_solver.g_work[15].value[4]$_DFF_P_/CLK}] [get_ports {xi_smp_valid}]

The files also set every clock propagated, and hold the clocks, generated
clocks, clock groups, exceptions, case settings, derates, loads, drivers and
disabled clock gating checks of the project's SDCs, with every name as the
views' netlist has it. The case settings follow the modes (Ontario-CE
specification, section Modes). In shift ``scan_en`` has no case setting and is
timed from an input delay on ``clk`` instead, and the other modes set it to 0.
Only func and capture set the registers that carry ``bist_mode`` to 0 (in the
files, 1 on the QN pin of each), and capture's setting is true only for
patterns that keep the pattern constraints (Ontario-CE production test,
section Pattern constraints). A chip that times the block's capture with these
files relies on its test controller to apply such patterns. The derates on the
memories name the memories' Liberty by its library name (``fakeregfile_64x64``
in the partition, ``fakeram_256x64`` at the top), so the chip must read the
kit's files for them.

At the slow corner the shipped files time the block as the project's SDCs do.
On the release 1.0 layouts (run r11), with the sign-off runs' slow
extraction, the two gave the same slack at every endpoint of every mode, and
the same unconstrained endpoints, clocks and disabled arcs. The view check
requires the same of every later run (see Checks).

Sign-off takes each corner in a session of its own, and at the fast corner it
counts the budgets from the register nearest the fast mean. The shipped files
keep the slow corner's register, so at the fast corner they differ a little
from sign-off. On the same layouts the partition's worst setup slack came out
4.3 ps larger with the shipped files (179.1 against 174.9 ps) in func,
capture and mbist and 1.0 ps larger in shift, and the top's worst hold slack
0.6 ps smaller (5.3 against 5.9 ps) in func, mbist and tap. The other worst
slacks were the same.

Abstracts
~~~~~~~~~

The partition's abstract closes M1 to M6 and the top's closes M1 to M9, each
over the whole outline. The supply pins are the straps on the highest supply
layer (M6 in the partition, M9 in the top) and the ends of the rails and
lower straps that meet the outline. Every pin and obstruction of the
abstracts, and every shape of the GDS files, lies inside the outline.

Checks
~~~~~~

``make views`` fails on any of these checks:

* Each abstract is read by the router beside the kit's technology and cell
  LEFs, with no error or warning. It must hold the level's macro of class
  BLOCK, ``VDD`` and ``VSS`` pins of use POWER and GROUND, a shape on every
  pin, the obstructions above, and a pin for each port of the level's
  netlist and no other signal pin. No pin or obstruction may reach past the
  outline.
* Each timing view is read with no error or warning, and its cell must have
  the same pins as the netlist's ports.
* Each mode's SDC in ``sdc/`` must contain no ``source`` command. It is read
  on the level's netlist, where an error, or a warning that a name matches
  nothing, fails the check. The netlist is then timed with the level's slow
  SPEF, once under the shipped SDC and once, in a session of its own, under
  the project's SDC of the same mode. Both must check the same endpoints,
  and the setup and hold slack of every endpoint must agree within 1 ps.
* ``scripts/gds_outline.py`` reads each level's GDS and takes the outline
  from its abstract. A shape on any layer of the top cell, at any depth of
  its hierarchy, that reaches past the outline fails the check, and the
  furthest shapes of each layer are listed.
* The manifest script fails where an expected file is missing or empty, where
  a file in the folder is not a view it knows, where the flow's layout files
  differ from those that the sign-off run read, where a copied GDS differs
  from the one that sign-off read, and where the project's mode SDC that a
  shipped SDC is written from differs from the one that sign-off read.
  Sign-off records no checksum of the files that the mode SDCs source, so
  those are taken from the tree.

The router reads each view in a session of its own, on the level's netlist
linked from the kit's slow Liberty (the top's with the partition's slow
view).

At release 1.1's commit (ef9465c), ``make part-view-check-fail-demo`` and
``make top-view-check-fail-demo`` ran the checks on a copy of the release 1.0 views (``RELEASE_VIEWS``, which must
hold them), and passed only where the checks failed as they must. Every SDC there
sources its shared file, and read on its own it counts the budgets from the
clock's edge at the port, so the top's worst func setup slack comes out
-17.1 ps against the project's 103.8 ps. The top's release abstract has
its north pins 0.042 um past the north edge and obstructions 0.023 um past
the south edge, and its GDS has shapes past the outline on 18 layers, among
them the M9 straps 0.009 um below the south edge. The partition's release
abstract and GDS pass.

The scan chain listing is written for the top only, with each partition's
elements under its instance name and in the top's coordinates, because
``scripts/scan_chains.py`` traces the chains from the top's ports.
