Ontario-CE production test
==========================

Ontario-CE (``oce_top``) is tested in production by full scan and by a memory
BIST, both set up through an IEEE 1149.1 test access port on the block's west
edge. Every flop of the block lies on one of 32 scan chains, except the few
TAP registers that run on the raw ``tck`` tree and the unused spare flops. A
March C- controller at the top tests the 22 SRAM macros at speed. The modes
and the test structures are defined in the specification (Ontario-CE specification, section Test), and
the pins, their places and what the chip wires to them are in the Ontario-CE
integration notes. This document gives the tester's side.

Pins by mode
------------

Scan shifts at 200 MHz (5 ns) and captures at the functional period of 943 ps.
MBIST runs at 943 ps with ``tck`` at 20 ns beside it. On the 1.2 GHz grade
the functional period, and with it capture and MBIST, is 833 ps, and times
below that count ``clk`` cycles shorten in proportion. The tester, or the
chip's test controller, holds the block's other inputs as below. "Held" means
static through the whole mode, at any value unless one is given.

===========================================  ======================  ======================  ======================
pins                                         shift                   capture                 mbist
===========================================  ======================  ======================  ======================
``clk``                                      5 ns period             pulses at least 943     943 ps
                                                                     ps apart
``scan_en``                                  1                       0                       0
``scan_in[31:0]``                            data, see Procedure     held                    held
``scan_out[31:0]``                           data, see Procedure     ignored                 ignored
``rst_n``, ``reg_rst_n``                     held (the scan shift    held, at the value      ``rst_n`` 1, after at
                                             simulation holds both   the patterns assume     least 16 cycles at 0
                                             at 0)
``reg_clk``                                  held (the register-     held                    4 ns, if the register
                                             port tree runs on                               port is used
                                             ``clk``)
``reg_req``                                  0                       0                       four-phase transfers
``reg_we``, ``reg_addr``, ``reg_wdata``      held                    held                    free
``reg_ack``, ``reg_rdata``                   ignored                 ignored                 free
detector inputs (``*_smp_*``, ``*_dec_*``)   any                     held, or driven on      valid bits at 0 (beats
                                                                     ``clk`` within their    are lost, since the
                                                                     330 ps budget           core is reset after
                                                                                             MBIST)
``tck``                                      parked low, TAP in      parked low, TAP in      20 ns
                                             Run-Test/Idle           Run-Test/Idle
``tms``                                      0                       0                       TAP sequence
``tdi``                                      held                    held                    TAP sequence
``trst_n``                                   1                       1                       1
``tdo``                                      ignored                 ignored                 sampled on the rising
                                                                                             edge of ``tck``
===========================================  ======================  ======================  ======================

``test_mode`` is 1 in shift and capture and 0 in mbist, and the ``bist_mode``
bit of BIST_CTRL the reverse. The registers that carry ``bist_mode`` on to the
memories are scan flops, and in shift and capture they hold what the patterns
load into them (see Pattern constraints). A ``tck`` that keeps running with
``tms`` low also leaves the TAP in Run-Test/Idle, which is all that the
capture constraints assume of it. The constraints time the register-port pins
in shift and capture, and the scan pins outside shift, only as asynchronous
pins (a 1.8 ns bound and no hold check), so they must not move during a
capture.

Scan
----

Chains
~~~~~~

Chain ``k`` enters at ``scan_in[k]``, runs through chain ``k mod 8`` of
partition ``k / 8`` (XI, XQ, YI, YQ from the west), passes a lockup latch into
a segment of top flops and ends on the top flop that drives ``scan_out[k]``.
The flops are swapped to their scan twins (``SDFH``) after the floorplan
(``flow/scan/swap.tcl``) and stitched by placement after the first global
placement (``flow/scan/stitch.tcl``):

* A partition cuts its flops into 8 equal slices from west to east, one a
  chain, and orders each slice up and down columns of about 4.32 um.
* The top orders the flops of its core tree from west to east in the same
  way. The flops of each other tree are ordered among themselves and join this
  run as one block where it passes their centre, so that a chain changes tree
  as seldom as possible. The run is then cut into 32 equal segments, one
  behind each partition chain.
* The first stage of a synchronizer never ends a chain or a run of one tree,
  where it would drive ``scan_out`` or a lockup latch. The stitch swaps it
  with the flop before it.

The flops lie on four clock trees, named so in the listing and the table
below:

==============  =============================================================
tree            root
==============  =============================================================
``partition``   the partition's ``clk`` pin, fed from the top's core tree
``core``        the ``clk`` port
``reg_port``    the register-port clock mux, which selects ``clk`` in test mode
``tck_data``    the TCK data clock mux, which selects ``clk`` in test mode
==============  =============================================================

In test mode every tree carries ``clk``. The TAP controller, the instruction
register, TEST_CTRL, BIST_CTRL, the ``trst_n`` synchronizer, the two
``trst_n`` reset registers and the ``tdo`` register run on the raw ``tck``
tree and are not on the chains, so that scan cannot disturb the test set-up.

From release 1.2 each level also holds spare cells for later metal changes
(Ontario-CE specification, section Spare cells), among them one scan flop
(SDFHx1) in each group, named ``spare_<group>_sdfh_0``. An unused spare flop
is not on a chain. Its clock, D, SI and SE pins sit on the group's tie-low
cell, so it never clocks, and since its output drives nothing the patterns
need not model it. The spare
flops are left out of the chain lengths and the chain listing, and are
counted and listed on their own. A metal change that uses one stitches it
into a chain in the same change, and the listing and the table below are
then written again.

A lockup latch (``DLLx1``, open while its clock is low) sits behind every
partition segment and at every change of tree inside the top segment. It is
clocked by the tree that launches into it and holds the old bit through the
high phase of that clock, so a capturing tree that runs late by up to half a
shift period still takes the right bit. A latch is not a shift stage and does
not count in a chain's length, and none sits between a chain's last flop and
its ``scan_out`` pin.

Each scan flop passes its inverted output ``QN`` to the next scan input, so
``scan_out[k]`` shows the bit that entered ``scan_in[k]`` ``L`` shift clocks
earlier, inverted when ``L`` is odd (``L`` the chain's length). The listing
gives the sense of every flop and counts any inverter that repair might place
on a chain.

Summary
~~~~~~~

The table is printed by ``scripts/scan_chains.py --summary-rst`` from the
final DEFs of both levels, and its figures hold only for the layout it was
printed from. The clock trees column lists the trees in chain order, and the
``scan_out`` column says whether ``scan_out[k]`` returns the bits true or
inverted.

.. code-block:: sh

   python3 scripts/scan_chains.py --top-def build/flow/oce_top/final.def \
       --partition-def build/flow/oce_part/final.def --summary-rst

The table below is printed from the layouts of run r30.

.. Generated by scripts/scan_chains.py --summary-rst from build/flow/oce_top/final.def and build/flow/oce_part/final.def

=====  ===========  ============  ======  ===============  =========  ===================================  ==============  ========
chain  scan-in pin  scan-out pin  length  partition chain  top flops  clock trees                          lockup latches  scan_out
=====  ===========  ============  ======  ===============  =========  ===================================  ==============  ========
0      scan_in[0]   scan_out[0]   700     XI 0, 537        163        partition, core, reg_port            2               true
1      scan_in[1]   scan_out[1]   700     XI 1, 537        163        partition, reg_port, core, tck_data  3               true
2      scan_in[2]   scan_out[2]   701     XI 2, 538        163        partition, tck_data, core            2               inverted
3      scan_in[3]   scan_out[3]   700     XI 3, 537        163        partition, core                      1               true
4      scan_in[4]   scan_out[4]   700     XI 4, 537        163        partition, core                      1               true
5      scan_in[5]   scan_out[5]   702     XI 5, 538        164        partition, core                      1               true
6      scan_in[6]   scan_out[6]   700     XI 6, 537        163        partition, core                      1               true
7      scan_in[7]   scan_out[7]   701     XI 7, 538        163        partition, core                      1               inverted
8      scan_in[8]   scan_out[8]   700     XQ 0, 537        163        partition, core                      1               true
9      scan_in[9]   scan_out[9]   700     XQ 1, 537        163        partition, core                      1               true
10     scan_in[10]  scan_out[10]  702     XQ 2, 538        164        partition, core                      1               true
11     scan_in[11]  scan_out[11]  700     XQ 3, 537        163        partition, core                      1               true
12     scan_in[12]  scan_out[12]  700     XQ 4, 537        163        partition, core                      1               true
13     scan_in[13]  scan_out[13]  701     XQ 5, 538        163        partition, core                      1               inverted
14     scan_in[14]  scan_out[14]  700     XQ 6, 537        163        partition, core                      1               true
15     scan_in[15]  scan_out[15]  702     XQ 7, 538        164        partition, core                      1               true
16     scan_in[16]  scan_out[16]  700     YI 0, 537        163        partition, core                      1               true
17     scan_in[17]  scan_out[17]  700     YI 1, 537        163        partition, core                      1               true
18     scan_in[18]  scan_out[18]  701     YI 2, 538        163        partition, core                      1               inverted
19     scan_in[19]  scan_out[19]  700     YI 3, 537        163        partition, core                      1               true
20     scan_in[20]  scan_out[20]  700     YI 4, 537        163        partition, core                      1               true
21     scan_in[21]  scan_out[21]  702     YI 5, 538        164        partition, core                      1               true
22     scan_in[22]  scan_out[22]  700     YI 6, 537        163        partition, core                      1               true
23     scan_in[23]  scan_out[23]  701     YI 7, 538        163        partition, core                      1               inverted
24     scan_in[24]  scan_out[24]  700     YQ 0, 537        163        partition, core                      1               true
25     scan_in[25]  scan_out[25]  700     YQ 1, 537        163        partition, core                      1               true
26     scan_in[26]  scan_out[26]  702     YQ 2, 538        164        partition, core                      1               true
27     scan_in[27]  scan_out[27]  700     YQ 3, 537        163        partition, core                      1               true
28     scan_in[28]  scan_out[28]  700     YQ 4, 537        163        partition, core                      1               true
29     scan_in[29]  scan_out[29]  701     YQ 5, 538        163        partition, core                      1               inverted
30     scan_in[30]  scan_out[30]  700     YQ 6, 537        163        partition, core                      1               true
31     scan_in[31]  scan_out[31]  702     YQ 7, 538        164        partition, core                      1               true
=====  ===========  ============  ======  ===============  =========  ===================================  ==============  ========

A pattern load takes one shift clock for each flop of the longest chain, and
the shorter chains are padded at their ``scan_in`` end.

Listing of the flops
~~~~~~~~~~~~~~~~~~~~

The same script traces every chain through the final DEFs of both levels, from
``scan_in[k]`` into the partition's DEF and back, through any buffer that
repair put on a link, and writes one line for each flop and latch in shift
order. It stops with a message and a non-zero exit status when a chain is
broken, forks, ends on another pin or leaves a scan flop on no chain other
than an unused spare flop. At release the listing goes into the hand-off
views:

.. code-block:: sh

   python3 scripts/scan_chains.py --top-def build/flow/oce_top/final.def \
       --partition-def build/flow/oce_part/final.def \
       --idcode 0x3CE01F0F --out build/views/oce_top/oce_top_scan_chains.txt

Its first line names the script and the two DEFs. With ``--idcode``, as in
the hand-off views, the second names the IDCODE of the die that the listing
holds for. The last line of the head names the columns:

============  ================================================================
column        contents
============  ================================================================
chain         ``k``, from ``scan_in[k]`` to ``scan_out[k]``
position      scan flop 1 is next to ``scan_in[k]``, and the last drives
              ``scan_out[k]`` (``-`` for a lockup latch)
instance      instance name, for a partition's flops
              ``u_part_<t>/<name in the partition>``
cell          cell master
x_um, y_um    placement origin in the top's coordinates, um
tree          clock tree, as in the table of trees above
sense         ``+`` when the cell holds the bit as it entered ``scan_in[k]``,
              ``-`` when it holds its complement
mark          ``lockup`` for a lockup latch, ``-`` otherwise
============  ================================================================

Procedure
~~~~~~~~~

1. Reset the TAP with ``trst_n`` low for at least two ``tck`` cycles, or hold
   it low from power-up. ``test_mode`` and ``bist_mode`` are low from the
   assertion of ``trst_n``, even with ``tck`` parked, and stay low until
   ``tck`` has clocked the TAP's reset into TEST_CTRL and BIST_CTRL at its
   first rising edge after ``trst_n`` rises (Ontario-CE specification,
   section TAP).
2. Release ``trst_n`` with ``tms`` high. The TAP stays in Test-Logic-Reset
   for two rising edges of ``tck`` and follows ``tms`` from the third.
3. Set ``test_mode`` while the register port is idle (``reg_req`` low): one
   ``tck`` cycle with ``tms`` low to Run-Test/Idle, the instruction TEST_CTRL
   (10 cycles, see TAP) and a data scan of the single bit 1 (6 cycles).
   ``test_mode`` rises at the rising edge of ``tck`` that leaves Update-DR,
   and the register-port and TCK data trees switch to ``clk``. Then park
   ``tck`` low.
4. Shift with ``scan_en`` at 1 and ``clk`` at a 5 ns period. ``scan_in`` may
   change from a rising edge of ``clk`` until 2.5 ns after it and must then
   stay until the next rising edge. ``scan_out`` is settled 2.5 ns after a
   rising edge and stays until the next one, so it is strobed in the second
   half of the period. Both times hold at the block's pins, against the mean
   arrival of ``clk`` at its port registers (Ontario-CE integration notes,
   section Port timing).
5. Capture: stop ``clk``, set ``scan_en`` to 0, give one pulse of ``clk`` (or
   a launch and a capture pulse 943 ps apart for transition tests), stop
   ``clk`` again and set ``scan_en`` back to 1. The shift constraints time
   ``scan_en`` as data on the 5 ns clock, so each change of it must be
   followed by one whole shift period before the next rising edge of ``clk``
   (see Pattern constraints). ``scan_en`` also opens every clock gate in
   shift, and in capture the gates follow their functional enables.
6. Unload the captured state while the next pattern shifts in.
7. Leave test mode with the register port idle, by writing 0 to TEST_CTRL, by
   five ``tck`` cycles with ``tms`` high or by ``trst_n``. Scan leaves every
   flop and every memory in an arbitrary state, so ``rst_n`` (16 ``clk``
   cycles) and ``reg_rst_n`` (4 ``reg_clk`` cycles) must follow before the
   block carries traffic.

The memories have no bypass in test mode. They take the clock and whatever
their control flops hold during shift, so the read data that flops capture
from a macro is unknown to patterns that do not model the macros, and is
masked in them. The macros themselves are covered by MBIST.

Pattern constraints
~~~~~~~~~~~~~~~~~~~

The timing of scan test assumes two things of every pattern. Pattern
generation must be set up to keep both, and a pattern set that breaks either
is not covered by the sign-off timing.

The registers that carry ``bist_mode`` to the memories must be loaded with 0
in every pattern. The capture constraints hold each of them at 0 by case
analysis, so nothing that they drive is timed in capture. A 1 left in any of
them would launch a change of the selects of the memories' input multiplexers
(between the functional inputs and the MBIST collar) at speed, on paths that
capture does not time. With BIST_CTRL at 0, as the procedure leaves it, a
carrier loaded with 0 stays at 0 through the launch and capture pulses. During
the load itself other values pass through the carriers, and the shift
constraints time them as data on the 5 ns clock.

=========  ==================================  ================================================
level      instance                            feeds
=========  ==================================  ================================================
top        ``u_bist_mode_sync.stage_first``    the second stage of the synchronizer from the
                                               ``bist_mode`` bit of BIST_CTRL
top        ``u_bist_mode_sync.stage_second``   the MBIST controller, the four link stages and
                                               the registers of the reference store and the tap
                                               history below
top        ``u_link_xi.bist_mode_out``         the ``bist_mode`` pin of partition XI
top        ``u_link_xq.bist_mode_out``         the ``bist_mode`` pin of partition XQ
top        ``u_link_yi.bist_mode_out``         the ``bist_mode`` pin of partition YI
top        ``u_link_yq.bist_mode_out``         the ``bist_mode`` pin of partition YQ
top        ``u_ref_store.bist_mode_q``         the input multiplexers and the collar's read
                                               check of the reference store's macro (macro
                                               20) and the clear of the store's state
top        ``u_tap_history.bist_mode_q``       the input multiplexers and the collar's read
                                               check of the tap history's macro (macro 21)
partition  ``u_part_xi/bist_mode_q``           the input multiplexers and the collars' read
                                               checks of the partition's five macros (the
                                               history and the four lane banks)
partition  ``u_part_xq/bist_mode_q``           as in XI
partition  ``u_part_yi/bist_mode_q``           as in XI
partition  ``u_part_yq/bist_mode_q``           as in XI
=========  ==================================  ================================================

In the listing of the flops each name carries the suffix that synthesis gave
the flop (for example ``u_ref_store.bist_mode_q$_SDFF_PP0_``). The value to
load is the one that the flop stores, which is the value the pattern generator
works with. Since each flop passes its inverted ``QN`` down the chain, the bit
applied at ``scan_in`` for a stored 0 depends on the flop's sense in the
listing.

After every change of ``scan_en``, one whole shift period (5 ns) must pass
before the next rising edge of ``clk``. The rule applies to the fall of
``scan_en`` before the capture's launch edge and to its rise before the first
shift edge after the capture. The shift constraints time ``scan_en`` as data
on the 5 ns clock, from the west pin with the scan pins' 2.5 ns budget
(Ontario-CE integration notes, section Port timing) through its whole tree to
the scan-enable pin of each scan flop and the test-enable pin of each clock
gate. Capture holds ``scan_en`` at 0, so its changes around a capture are
covered only by that shift timing, and only when the patterns leave it this
period to settle.

Chain balance and order
~~~~~~~~~~~~~~~~~~~~~~~

The exit criterion is that every chain lies within 2% of the mean chain length
and is ordered by placement. ``scripts/check_floorplan.py`` checks both on the
final DEF of each level, as ``make part-check`` and ``make top-check`` with
``CHECK_DEF`` set to the level's ``final.def``. It reads the chain listing
that the stitch wrote and finds every link of it in the DEF, through the
buffers that repair may add. It then holds each chain's length to within 2% of
the mean, asks for a lockup latch at every change of tree and none before a
``scan_out`` pin, requires every flop but those below to be on a chain, and
takes a chain as ordered by placement when its hops add up to at most 35% of
the hops of the same flops in a random order. At the top, the partition
segments count in the lengths with their listed lengths, and their order is
checked in the partition's own run.

Only two kinds of flop may stay off the chains: the flops of the raw ``tck``
tree, and unused spare flops. A spare flop counts as unused when its name
starts with ``spare_``, its clock pin is on a tie net and its output drives
nothing. A spare flop that a metal change has put to use and left off
the chains fails the check.

TAP
---

Registers
~~~~~~~~~

The instruction register is 4 bits long. It captures ``0001`` in Capture-IR
and resets to IDCODE. Codes and data registers are shifted least significant
bit first.

===========  ====  ======  =================  ======================================
instruction  code  length  captures           fields
===========  ====  ======  =================  ======================================
IDCODE       0001  32      ``0x3CE01F0F``,    version in bits 31:28, then part
                           ``0x9CE01F0F`` on  number, manufacturer and bit 0
                           the grade
TEST_CTRL    0010  1       its own value      bit 0 ``test_mode``
BIST_CTRL    0011  2       its own value      bit 0 ``bist_mode``, bit 1 start (an
                                              update that raises it with
                                              ``bist_mode`` at 1 starts a run)
BIST_STATUS  0100  199     the MBIST results  bit 0 done, then 9 bits for each
                                              macro (see MBIST)
BYPASS       1111  1       0
===========  ====  ======  =================  ======================================

Every other code selects BYPASS. TEST_CTRL and BIST_CTRL take the shifted
value at the rising edge of ``tck`` that leaves Update-DR, and are cleared by
Test-Logic-Reset, at the first rising edge of ``tck`` in that state, and by
``trst_n``.
BIST_STATUS is read only, and the bits shifted into it are lost. ``tdo``
changes on the falling edge of ``tck`` and is driven low outside Shift-IR and
Shift-DR, so the tester samples it on the rising edge. It is defined from the
first falling edge of ``tck`` after ``trst_n`` is released.

Production test reads IDCODE first, after the TAP reset and with
``test_mode`` at 0. Since IDCODE is the reset instruction, a data scan of 32
bits from Run-Test/Idle shifts it out. The 1.06 GHz die reads
``0x3CE01F0F``, that is version 3 from the revision cells (Ontario-CE
interface, section IDCODE), and the 1.2 GHz grade reads ``0x9CE01F0F``. The
value selects the test program (see Dies and their IDCODE).

An instruction scan from Run-Test/Idle takes 10 ``tck`` cycles: ``tms`` 1, 1,
0, 0 to Shift-IR, four shift cycles with ``tms`` 0, 0, 0, 1 and the code on
``tdi`` (bit 0 first), then ``tms`` 1 to Update-IR and 0 back to
Run-Test/Idle. A data scan of ``n`` bits takes ``n + 5`` cycles: ``tms`` 1, 0,
0 to Shift-DR, ``n`` shift cycles with ``tms`` high on the last, then 1 and 0.

IDCODE, BYPASS and BIST_STATUS run on the TCK data tree, which carries
``clk`` in test mode, so they are read with ``test_mode`` at 0. TEST_CTRL and
BIST_CTRL stay on the raw ``tck`` tree and work in either mode.

Dies and their IDCODE
~~~~~~~~~~~~~~~~~~~~~

Two dies are built from the same RTL: the 1.06 GHz die with ``clk`` at
943 ps, and the 1.2 GHz grade with ``clk`` at 833 ps. Their revision cells
start from different versions, and each die keeps its later metal revisions
within its own range, so that the IDCODE alone tells every part apart:

======================  ==============  ===============  ================
die                     IDCODE          version          metal revisions
======================  ==============  ===============  ================
1.06 GHz (943 ps)       ``0x3CE01F0F``  3                4 to 7
1.2 GHz grade (833 ps)  ``0x9CE01F0F``  9                10 to 15
======================  ==============  ===============  ================

The tester selects the test program, with its patterns and its chain
listing, by the whole 32-bit IDCODE, never by the version field or the part
number alone. The two dies have layouts of their own, so a chain listing and
the patterns written from it hold only for the die and metal revision that
they were written for. A metal revision reads the next version of its die's
range, and is tested with the program written for that IDCODE.

Each die's chain listing is part of its hand-off views, and its first lines
name the IDCODE that it holds for. Both dies have 32 chains of 700 to 702
flops through the same 22,454 elements, with 36 lockup latches, but only 230
elements stand at the same chain and position on both (run r30), so a
pattern set written for one die does not hold on the other.
MBIST, the TAP's instructions, the shift period and the pattern constraints
are the same on both dies, and at-speed capture runs at the die's own
``clk`` period.

No boundary scan
~~~~~~~~~~~~~~~~

The TAP has no boundary-scan register, and so no EXTEST, SAMPLE or PRELOAD.
The block has no pads: it sits inside the DSP, and its ports are nets of the
chip. Boundary scan, and the instructions that IEEE 1149.1 asks of a chip,
belong to the chip's own TAP, which reaches this one through the block's
``tck``, ``tms``, ``tdi``, ``tdo`` and ``trst_n`` pins.

MBIST
-----

Sequence and results
~~~~~~~~~~~~~~~~~~~~

The controller runs March C- (``up(w0); up(r0,w1); up(r1,w0); down(r0,w1);
down(r1,w0); up(r0)``) over addresses 0 to 255, one operation a cycle, with
solid backgrounds of all zeros and all ones. Each collar applies only the
operations below its macro's depth, compares every read, and keeps a fail flag
and the address of the first read that failed in test order. With solid
backgrounds, coupling between the bits of one word is not covered.

The results are read from BIST_STATUS. Bit 0 is done. Macro ``m`` has its
fail flag in bit ``1 + 9m`` and its first failing address in bits ``2 + 9m``
(address bit 0) to ``9 + 9m``. The address bits above a macro's depth read 0.
Partition ``t`` is numbered XI 0, XQ 1, YI 2, YQ 3.

================  ===========================================  =====  ==============
``m``             macro                                        words  address bits
================  ===========================================  =====  ==============
``5t``            history of partition ``t``                   64     6
``5t + 1 + n``    bank of lane ``n`` (0 to 3) of partition     64     6
                  ``t``
20                reference store                              256    8
21                tap history                                  256    8
================  ===========================================  =====  ==============

A passing run reads done 1 and every other bit 0. The fail and address bits
are captured without a synchronizer, since they are static once done is 1,
so they are valid only in a read that shows done at 1.

Run time
~~~~~~~~

March C- makes 10 operations at each address (1 + 2 + 2 + 2 + 2 + 1), and the
controller always runs all 256 addresses, whatever the depth of a macro. Done
rises 2,603 ``clk`` cycles after the rising edge of ``tck`` that leaves
Update-DR and so updates BIST_CTRL, which is 2.45 us at 943 ps:

============================================  ======
step                                          cycles
============================================  ======
start through its synchronizer to ``clk``     2
settle window of the MBIST controller         8
clear cycle, which resets every collar        1
March C-, 10 operations at 256 addresses      2,560
drain after the last operation                32
total                                         2,603
============================================  ======

The settle window lets both bits of BIST_CTRL arrive before the controller
judges the update (Ontario-CE specification, section ECO 1: MBIST start).
The bits can reach ``clk`` up to three cycles apart, so done can rise as late
as 2,606 cycles after the update. The drain lets every collar check its last
read before done rises. Done then passes a two-flop synchronizer on ``tck``
before BIST_STATUS can capture it. The wait of 2,620 ``clk`` cycles that the
interface gives (Ontario-CE interface, section TAP) covers the 2,606 cycles,
and the instruction scan to BIST_STATUS (10 ``tck`` cycles) that follows it
covers the synchronizer. In ``tck`` cycles of 20 ns, 2,620 ``clk`` cycles
are 124 cycles. The MBIST bench waits 2,700 ``clk`` cycles and then polls
done.

Procedure
~~~~~~~~~

The core must be out of reset (``rst_n`` high after at least 16 cycles low),
because the controller and the collars are cleared by the core reset. From
Run-Test/Idle, with ``tck`` at 20 ns and ``clk`` at 943 ps:

============================  ==============================  ================  ===================
step                          ``tms``                         ``tdi``           ``tck`` cycles
============================  ==============================  ================  ===================
select BIST_CTRL              1 1 0 0, 0 0 0 1, 1 0           1 1 0 0 in the    10
                                                              Shift-IR cycles
start (write 11)              1 0 0, 0 1, 1 0                 1 1 in the        7
                                                              Shift-DR cycles
wait in Run-Test/Idle         0                               any               at least 124
select BIST_STATUS            1 1 0 0, 0 0 0 1, 1 0           0 0 1 0           10
read the results              1 0 0, then 198 zeros and a     any               204
                              one, then 1 0
read again until done is 1    as above                        any               204 each
select BIST_CTRL              1 1 0 0, 0 0 0 1, 1 0           1 1 0 0           10
``bist_mode`` off (write 00)  1 0 0, 0 1, 1 0                 0 0               7
============================  ==============================  ================  ===================

The read shifts out done first on ``tdo``, then the bits of macro 0, 1 and so
on. The second write to BIST_CTRL shifts out the value it captured, 11, which
checks the first. One update sets ``bist_mode`` and start together, because
the controller takes each update of BIST_CTRL as one word, whatever order its
bits reach ``clk`` in. Writing 01 first and then 11 works as well. A second
run needs start back at 0 (a write of 01 or 00) before the next 11. The
netlists of releases 1.0 and 1.0.1 predate this change (Ontario-CE specification,
section ECO 1: MBIST start) and need 01 before 11, and 00 before the core
reset that follows.

A TAP reset in a run (``trst_n``, or five ``tck`` cycles with ``tms``
high) clears ``bist_mode`` and ends the run with done at 0, which BIST_STATUS
cannot tell apart from a run still going. The test program then reads
STATUS (address 0x008) on the register port, with ``reg_clk`` running
and the TAP back in Run-Test/Idle for at least one ``tck`` cycle. Bit 10 at
1 means that the run was cut short. Bit 9 and BIST_STATUS then hold what the
collars found before the abort, or the previous run's results where the
reset fell in the cycle of the start, so neither is a pass. The program
starts a new run (01 or 00, then 11), which clears bit 10 and the results.

MBIST overwrites every memory and clears the state of the reference store.
After the run, write 00 to BIST_CTRL and then reset the core (``rst_n`` low
for at least 16 cycles) before any traffic, as the specification (Ontario-CE
specification, section Reference store) and the interface (Ontario-CE
interface, section TAP) require. A core reset starts no run, whatever
BIST_CTRL holds.

Test program
------------

From release 1.5 each released die has a test program of scan patterns
generated from its final netlists: stuck-at patterns and transition patterns,
each set in a STIL file (IEEE 1450) that starts with the TAP set-up and a
chain test. The project writes its own pattern generator
(``scripts/atpg/``, Python with a compiled core), since the open generator
that the build machine can install did not finish a design of 2,700 cells in
four minutes.

Test model
~~~~~~~~~~

The generator reads the top's final netlist with its four partition
instances, flat, and the kit's Liberty cell functions in place. Every scan
flop is an input of a pattern (its value at ``QN`` after the load) and an
output (its value at ``QN`` after the last capture pulse). The patterns and
the files speak of values at ``QN``: a register that holds 0 reads 1 there.
The model is that of the procedure above:

* One capture clock. In test mode the register-port and TCK data trees carry
  ``clk``, so every scan flop captures on the same edge. A flop behind a
  clock gate holds its value when the gate's latched enable (``ENA`` or
  ``SE``) is 0 in that frame.
* A scan flop captures ``D`` with ``SE`` at 0 and ``SI`` with ``SE`` at 1, so
  a stuck ``SE`` pin is seen. Lockup latches only feed ``SI`` and are open in
  capture.
* The macros are black boxes: their outputs are unknown and their inputs
  unobserved, since they have no bypass in test mode.
* The registers on the raw ``tck`` tree hold what the set-up leaves in them.
  The generator finds those values by simulating the set-up
  (``flow/test/oce_top_setup.txt``) on its own model: the TAP in
  Run-Test/Idle with its decodes low, the instruction TEST_CTRL, ``test_mode``
  at 1 and BIST_CTRL at 0. The two ``bist_ctrl_shift`` bits stay unknown.
  Unused spare flops never clock and are unknown.
* The functional inputs (detector links and register port) are unknown and
  the functional outputs unobserved, as for the block on its own. A planning
  figure with them controllable and observed, as at the chip's level, is in
  the record.

The pattern constraints are constraints of the generator, each a cell pin and
a value (``flow/test/oce_top_capture.txt``). The 12 ``bist_mode`` carriers of
the table above hold ``QN`` at 1 in every pattern, ``scan_en`` is 0 in
capture, ``rst_n``, ``reg_rst_n`` and ``trst_n`` are 1, and ``reg_req``,
``tck`` and ``tms`` are 0. The file also lists the values that capture takes
from the set-up (``test_mode`` at both clock mux selects, the TAP state and
decode registers), and building the model stops when the set-up does not give
them. The first stage of the ``bist_mode`` synchronizer is a carrier as well,
though the capture mode's timing does not hold it, because a transition
pattern's launch pulse would copy it into the second stage.

Building the model is the test rule check. It traces every scan flop's clock
to ``clk`` through buffers, clock gates and the two clock muxes at their
set-up value, and stops on a flop that it cannot trace, a combinational loop,
a latch that feeds anything but ``SI`` pins, a constraint that matches no
cell or port, and a set-up value that does not hold. It lists every source of
unknown values.

Faults and classes
~~~~~~~~~~~~~~~~~~

Each set holds two faults for every connected pin of every logic cell, flop,
latch, clock gate and tie cell of the die, each partition instance on its
own, spares included, decaps, fill and tap cells excluded. Stuck-at faults are
stuck at 0 and 1. Transition faults are slow to rise and slow to fall,
launched on capture: two ``clk`` pulses at the die's period after the load,
with the inputs held from load to capture and no output strobed. A
slow-to-rise fault is a stuck-at-0 fault in the capture frame of a pattern
that sets the pin to 0 in the launch frame.

=====================  ============================================================================
class                  faults
=====================  ============================================================================
detected               a capture pattern shows the fault at a flop
chain                  on the scan path, so the chain test detects it: ``SI`` and ``QN`` pins, the
                       buffers and lockup latches of the links, the clock network from ``clk`` to
                       the flops (stuck, or slow in the direction of the edge that clocks the
                       flops), and ``SE`` and the ``scan_en`` tree stuck at the value that stops
                       the shift
possible               shown only as an unknown value at a flop, no credit
untestable             no test under the pattern constraints, the set-up, the macros' unknown
                       outputs or the unknown functional inputs, kept in the count
aborted                the search stopped at its backtrack limit, kept in the count
tied                   the pin's net is held by a tie cell at the faulty value
unused                 no path from the pin to any flop, port or macro
redundant              no test even with every port, macro, carrier and set-up register free
=====================  ============================================================================

Test coverage is detected and chain over all faults less tied, unused and
redundant ones. Fault coverage, detected and chain over all faults, stands
beside it. The untestable faults carry their cause: the first of macro,
constraint, set-up and ports whose relaxation alone gives a test (found by
random patterns, and for stuck-at faults also by PODEM at 1,000 backtracks).
A transition fault counts as redundant only when the stuck-at fault of its
pin is redundant, and one for which random patterns find no test even with
everything free carries the cause "launch", which is not a proof. A slow edge of the clock network in the direction that does
not clock the flops (a falling edge at a pin an even number of inversions
from ``clk``) changes nothing that a test can see, and carries the cause
"clock".

Generation
~~~~~~~~~~

The generator simulates random patterns first (64 at a time, at most 64
groups, until two groups in a row each detect under 0.05% of the sites), and
keeps those that detect a fault first. It then runs PODEM on the
faults left, 1,024 at a time in a hashed order, with a limit of 100
backtracks, and merges the test cubes into patterns. Stuck-at faults that it
gives up on get a second pass at 1,000 backtracks. The set is then compacted
by reverse-order fault simulation. Every bit that no test cube sets is filled
from a hash of the seed, the pattern's index and the bit's index, so each
pattern depends only on its own index. The work is split the same way at
every thread count and detections are merged in pattern order, so a rebuild
at any thread count gives the same file, byte for byte.

Sets of each die
~~~~~~~~~~~~~~~~

The sets of the current layouts (run r30), each preceded by the set-up and
the chain test. The test time counts the set-up, the chain test, a 702-cycle
load at 5 ns with its capture for each pattern and the last unload.

=====================  ==============  ==============  ==============  ==============
figure                 1.06 GHz,       1.06 GHz,       1.2 GHz grade,  1.2 GHz grade,
                       rev. 3,         rev. 3,         stuck-at        transition
                       stuck-at        transition
=====================  ==============  ==============  ==============  ==============
patterns               2,155           3,521           2,337           3,515
faults                 903,686         903,686         896,014         896,014
test coverage          92.37%          70.17%          92.18%          70.86%
fault coverage         88.02%          67.38%          87.86%          67.99%
plan (test coverage)   95%             85%             95%             85%
test time              7.60 ms         12.41 ms        8.24 ms         12.39 ms
=====================  ==============  ==============  ==============  ==============

Every set is below plan, which the release note lists. On the stuck-at sets
the macros' shadow costs 4.9 to 5.0% of the faults (testable only with a
bypass around the macros) and the unknown functional ports 1.0%. The
transition sets lose a further 12.2 to 12.4% to launch on capture itself (no
test found even with every port, macro, carrier and set-up register free),
3.5 to 4.2% to faults that PODEM gave up on and 2.7% to slow edges of the
clock network in the direction that clocks nothing. The coverage report in the views gives
every class, cause and unit.

With random fill, a pattern load toggles half the flops each shift cycle and
a capture changes 28% (stuck-at) to 32% (transition) of them, against 12%
of the flops toggling a cycle in the sustained workload (from the sign-off's
activity). An estimate with 2.5 times the workload's activity in the
standard cells puts the capture power at about 1.3 times the workload's,
since the macros dominate, and the static drop near 2.2%, within the 3% limit.
Neither the capture power nor its drop was analysed.

Program files
~~~~~~~~~~~~~

Each die's program is in its views under ``test_program/``: the STIL of each
set and the coverage report. A STIL file holds, in order:

1. The set-up of the Procedure above through the TAP at 20 ns: the TAP reset,
   the IDCODE read with ``tdo`` strobed bit by bit against the die's IDCODE,
   TEST_CTRL and ``test_mode``. A program run on the wrong die fails here.
2. The chain test: 0011 shifted through every chain twice, in shift alone.
3. Each pattern: a load with the previous pattern's unload (shift at 5 ns,
   ``clk`` high in the second half of each period, ``scan_in`` changed at the
   start and ``scan_out`` strobed 1.5 ns into it), then the capture:
   ``scan_en`` falls, a whole shift period with no clock edge, one ``clk``
   pulse (two for transition patterns, one die period apart), another whole
   shift period, and ``scan_en`` rises before the next shift edge. Unknown
   captures are masked (``X``) in the unload. The functional inputs are held
   at 0 from load to capture.
4. The last unload.

The pattern file that the generator writes (``patterns.txt.gz``) is the
source of the STIL. Its digest stands in ``tapeout/`` beside the layouts'
(``oce_top_patterns.digest``, ``oce_top_1200_patterns.digest``), and
``make signoff`` rebuilds both programs and matches them.

Proof
~~~~~

Every pattern of every set is simulated through its STIL on the die's final
netlist, from the TAP set-up through the serial shift of all 32 chains, with
no mismatch. After every load and every capture the simulation checks each
carrier at its own ``QN`` pin. A copy of a set with one carrier's load bit
inverted fails there, and a copy with one expected bit flipped fails on that
bit. About 300 defects a set, drawn by seed across the classes, are planted in
one compiled copy of the netlists and chosen at run time. A stuck-at defect
ties its pin, and a transition defect holds its pin's old value for one
``clk`` cycle after an edge in its slow direction. Every defect of a fault
that the generator calls detected must fail its first detecting pattern, and
every chain defect the chain test. A sample of the faults called tied, unused
or redundant is proven undetectable outside the generator, by exhaustive
simulation of the fault's cone or by a SAT proof of a miter of the cone with
the fault tied (``tests/atpg/prove_undetectable.py``).

Exit criteria
-------------

The released layout must pass these checks on its final netlists and DEFs.
All three run in ``make signoff``, which ends with ``make final-checks``.

==================  ===============================================  =====================================
check               command                                          passes when
==================  ===============================================  =====================================
scan shift          ``make scan-sim SCAN_STAGE=final``, on           every one of the 32 chains shifts
                    netlists written from the final layouts          two patterns through, and its
                                                                     measured length equals its listed
                                                                     one
balance and order   ``make part-check CHECK_DEF=build/flow/``        every chain lies within 2% of the
                    ``oce_part/final.def`` and ``make top-check``    mean and is ordered by placement,
                    ``CHECK_DEF=build/flow/oce_top/final.def``       with a lockup latch at every change
                                                                     of tree
MBIST               ``make simchecks-netlist`` with the final        a clean run, driven through the
                    netlists, as ``final-checks`` calls it (its      TAP, passes all 22 macros, and a
                    ``mbist-netlist`` part)                          stuck bit planted in each macro in
                                                                     turn is reported at its address and
                                                                     in no other macro
==================  ===============================================  =====================================
