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
lowest row lies on that edge in orientation N, so its M1 and M2 rails there
are VSS, and the equalizer's row that meets the edge must put VSS on it too.
The block's rows end in its own endcaps, and its taps are inside.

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
                                          the chip before the rising edge
resets                      none          asynchronous, synchronized inside
==========================  ============  =======================================

Outside shift the scan pins, and in shift and capture the register-port pins,
are only bounded inside the block like asynchronous pins, and must be held
static (Ontario-CE production test, section Pins by mode).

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
                                                                             ``rst_n`` and ``reg_rst_n`` static
capture     TEST_CTRL at 1, ``scan_en`` at 0     ``clk`` pulses at least     as in shift, ``scan_in`` static,
                                                 943 ps apart, ``tck``       the detector inputs static or
                                                 parked                      driven on ``clk``
mbist       BIST_CTRL ``bist_mode`` at 1         ``clk`` at 943 ps, ``tck``  ``rst_n`` at 1, ``scan_en`` at 0,
                                                 at 20 ns                    TEST_CTRL at 0
tap         TAP scans while the block runs       ``clk``, ``reg_clk``,       ``scan_en`` at 0, the register
                                                 ``tck``                     port idle whenever ``test_mode``
                                                                             changes
==========  ===================================  ==========================  ====================================

The values of each pin in shift, capture and mbist, and the procedures, are
in the Ontario-CE production test document.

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
edges, so that its straps end before the pins on the same layers. Its rows
reach the south and east edges and end in its own endcaps, and its macros
keep their keep-outs and hold-buffer strips inside the block. In front of
each west pin the chip keeps the pin's track on M4 or M6 free for its
connection.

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

The workload draws about 215 mW at the typical corner, 49.8 mW in each
partition. The figures are estimates, because the memories have typical
views alone and their power is the specification's 2.0 mW for each 64x64
macro and 3.0 mW for each top macro. The figures of the last sign-off run are
in the README.

Hand-off views
--------------

``make views`` writes the views of both levels under ``build/views/``, one
folder for each level, from the final layouts in ``build/flow/`` and from the
sign-off runs in ``build/signoff/`` that judged them. ``VIEWS_BUILD``,
``FLOW_BUILD`` and ``SIGNOFF_BUILD`` on the command line point it at other
folders. Nothing under ``build/views/`` is committed. The folders
``oce_part/`` and ``oce_top/`` hold these files, where ``<level>`` is the
folder's name.

==============================  =================================================  ========================================
file                            content                                            taken from
==============================  =================================================  ========================================
``<level>.gds``                 the layout; the top's holds the partition's        the flow's ``final.gds``
                                layout in its four instances
``<level>.v``                   the final netlist with the scan chains, without    the sign-off run's ``layout/final.v``
                                supply pins
``<level>.lef``                 the abstract: signal and supply pins, and an       the ``abstract`` stage
                                obstruction over the outline on every layer up
                                to the highest pin
``<level>_<corner>.lib``        the timing view of one corner                      the ``abstract`` stage
``<level>_<corner>.spef``       the parasitics of one corner                       the sign-off run's ``parasitics/``
``sdc/``                        each sign-off mode's SDC and the files it          ``flow/sdc/``
                                sources
``oce_top_scan_chains.txt``     every chain of the top in shift order, through     ``scripts/scan_chains.py`` on both
                                the partitions                                     final DEFs
==============================  =================================================  ========================================

``build/views/MANIFEST.csv`` lists every file with its level, kind, corner or
mode, size, SHA-256, the file it was taken from, the sign-off run, and the
commit of the tree that ran ``make views`` (marked ``-dirty`` where tracked
files have uncommitted changes). Its last column, ``rtl_as_signed_off``, is
``no`` where the sign-off run read other versions of the level's RTL files than
the tree holds, so that the commit does not name the RTL of those views.

Timing views
~~~~~~~~~~~~

The partition has views at the slow, typical and fast corners (``ss``,
``tt``, ``ff``) and the top at the slow and fast ones, because the top's
layout settings give cells for those two corners only. Each view is written
in a session of its own, since a session with several corners gives every
view the slow clock-to-output. The views come from the final layout's own
extraction, with the routed clock trees propagated, so every arc carries the
block's clock latency.

The views are written from constraints without port drivers, because the
timing model would count the clock port's driver into every arc. The
partition's view SDC is its flow constraints in ``view`` mode. The top's
(``flow/sdc/oce_top_view.sdc``) reads the functional-mode constraints with
``set_driving_cell`` turned off, and the chip adds its own drivers. The top's
model leaves out the path exceptions given with ``-to``. In the functional
constraints these are the bound on ``scan_out`` and the bounds between
``clk``, ``reg_clk`` and ``tck``, so the model may be tighter than sign-off on
those paths.

The SPEF of each corner is copied as sign-off extracted it. The kit has one
set of RC rules, so the three files of a level are the same extraction.

Constraints
~~~~~~~~~~~

``sdc/`` holds the SDC of every mode that the level's sign-off configuration
lists (func, shift, capture and mbist, and tap at the top), together with
``<level>_common.tcl`` and ``oce_registers.tcl``, which they source from
their own folder. They also source the sign-off command's SDC procedures
(``/opt/signoff/sdc.tcl``, which gives ``at_mean_arrival``) by its absolute
path. The views do not hold it, and the chip needs it, or its own
``at_mean_arrival``, to read them.

Abstracts
~~~~~~~~~

The partition's abstract closes M1 to M6 and the top's closes M1 to M9, each
over the whole outline. The supply pins are the straps on the highest supply
layer (M6 in the partition, M9 in the top) and the ends of the rails and
lower straps that meet the outline. The top's north pins are centred on the
north edge and stand 0.042 um past it, its M9 straps reach 0.009 um below the
south edge, and its obstructions reach 0.023 um below the south edge and
0.042 um above the north edge.

Checks
~~~~~~

``make views`` fails on any of these checks:

* Each abstract is read by the router beside the kit's technology and cell
  LEFs, with no error or warning. It must hold the level's macro of class
  BLOCK, ``VDD`` and ``VSS`` pins of use POWER and GROUND, a shape on every
  pin, the obstructions above, and a pin for each port of the level's
  netlist and no other signal pin.
* Each timing view is read with no error or warning, and its cell must have
  the same pins as the netlist's ports.
* Each mode's SDC is read from ``sdc/`` on the level's netlist. An error, or a
  warning that a name matches nothing, fails the check.
* The manifest script fails where an expected file is missing or empty, where
  a file in the folder is not a view it knows, where the flow's layout files
  differ from those that the sign-off run read, and where a copied GDS or mode
  SDC differs from the one that sign-off read. Sign-off records no checksum of
  the files that the mode SDCs source, so those are taken from the tree.

The router reads each view in a session of its own, on the level's netlist
linked from the kit's slow Liberty (the top's with the partition's slow
view).

The scan chain listing is written for the top only, with each partition's
elements under its instance name and in the top's coordinates, because
``scripts/scan_chains.py`` traces the chains from the top's ports.
