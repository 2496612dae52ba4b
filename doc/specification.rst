Ontario-CE specification
========================

Ontario-CE estimates the channel for the four MLSE detectors of an 800G
coherent receiver, one per DP-16QAM tributary (XI, XQ, YI, YQ). It pairs the
received samples with the detector's delayed decisions, keeps per-branch
statistics and a least-squares fit of a ``TAPS``-tap ISI model, and once every
4,096-cycle epoch sends each detector a fresh set of 64 branch references. The
design is four copies of one hardened partition (``oce_part``) and a shared top
(``oce_top``), in ASAP7 at 1.06 GHz.

This document is the specification that the RTL, the reference model
(``model/``) and the testbench are written from. The ports and registers as
seen from outside are in the interface document (Ontario-CE interface), and
what the chip must provide around the block in the integration notes
(Ontario-CE integration notes).

.. contents::
   :local:
   :depth: 1

Parameters
----------

======================  ======  ==============================================
name                    value   meaning
======================  ======  ==============================================
``TAPS``                7       fitted taps (range 3 to 7), set in ``oce_pkg``
``EPOCH_CYCLES``        4,096   epoch length in ``clk`` cycles
``HISTORY_DEPTH``       64      sample history entries (tag width 6)
``BRANCHES``            64      branch references per tributary
``LANES``               4       samples per beat
======================  ======  ==============================================

Every width below that depends on ``TAPS`` is derived in ``oce_pkg``.

Number formats
--------------

* A received sample is a signed 8-bit integer.
* A decided symbol is a 2-bit code ``s``; its level is ``2*s - 3``, so codes
  0, 1, 2, 3 are the levels -3, -1, +1, +3.
* A tap is signed Q7.8 (16 bits, 1/256 of a sample step).
* A reference is 32 bits: bits 15:0 are the mean in signed Q7.8, bits 31:16
  the variance in unsigned Q10.6.
* ``round(x * 2^-F)`` is ``(x + 2^(F-1)) >> F`` with an arithmetic shift.
* Saturation clamps to the field's range; every field saturates.

Partition
---------

A partition serves one tributary. Each beat carries four samples, and lane
``n`` (0 to 3) takes sample ``n``. All partition ports are registered inside
the partition in the cycle after they are presented (the input stage).

Beat and symbol order
~~~~~~~~~~~~~~~~~~~~~

A sample beat carries ``smp_tag`` and four samples, sample ``i`` in
``smp_data[8i+7:8i]``, sample 0 the oldest.

A decision beat carries ``dec_tag`` (the tag of the sample beat it belongs to),
four symbols ``dec_symbols[2i+1:2i]`` (symbol ``i`` decided for sample ``i``)
and six earlier symbols ``dec_context[2j+1:2j]``, ``j = 0`` the oldest and
``j = 5`` the one just before symbol 0. Write the ten symbols of a beat in time
order as ``x[0..9]`` (context 0 to 5, then symbols 0 to 3). For lane ``n`` the
current symbol is ``a[0] = x[6+n]`` and ``a[k] = x[6+n-k]`` is the symbol ``k``
steps earlier, for ``k`` up to 6.

Sample history
~~~~~~~~~~~~~~

A sample beat is written to the history macro at address ``smp_tag``, and its
written flag is set. Reset clears all 64 flags. A decision beat reads the entry
at ``dec_tag``. If its flag is clear, the beat is dropped, its four lanes update
nothing, and the partition's dropped counter (16 bits, saturating) counts it
in the epoch of the d4 cycle that the beat would have had.
A sample beat and a decision beat with the same tag in the same cycle: the
decision reads the entry as it was before the write (the history gives old data
on a read and write of one address in one cycle, and the written flag is taken
from before the write too).

Lane update
~~~~~~~~~~~

A decision beat that is not dropped makes four lane updates. Lane ``n``'s
update has

* the branch index ``b = {a[2], a[1], a[0]}`` (6 bits, ``a[0]`` in bits 1:0),
* the sample ``y`` (sample ``n`` of the paired beat),
* the regression vector ``v[k] = level(a[k])`` for ``k = 0 .. TAPS-1``.

Pipeline timing
~~~~~~~~~~~~~~~

Cycles are counted from the cycle in which the decision beat is held in the
input stage's registers (d0, the cycle after it was on the ports). The history
is read in d0 to d1, the bank in d2 to d3, and the read-modify-write of the
bank takes place in d4, from read data registered at the start of d4. The
bank's entry holds the new value from the end of d4 on. So decision in to
statistics written is 5 cycles (limit 8).

The partition keeps an epoch cycle count ``c`` (0 to 4,095). ``c`` is 0 in the
cycle in which the registered ``epoch_start`` is high and counts up by one
each cycle after it. The epoch of a lane update, and its merge slot, are those
of its d4 cycle.

Branch statistics
~~~~~~~~~~~~~~~~~

Each lane has its own bank (a 64x64 1R1W macro, 64 entries). An entry holds

=========  ======  =========  =====================================
field      bits    type       update
=========  ======  =========  =====================================
count      13:0    unsigned   ``count + 1``
sum        35:14   signed     ``sum + y``
sumsq      63:36   unsigned   ``sumsq + y*y``
=========  ======  =========  =====================================

each saturating. In every d4 cycle the lane reads its entry for branch ``b``,
adds, and writes the result back. The value read is the newest: a write to the
same entry in either of the two cycles before is forwarded in place of the
macro's data, the newer one first.

Each lane also keeps 64 written flags, cleared by reset and set by any write
to the entry. An entry whose flag is clear reads as zero, in updates and in
the merge.

Merge slots and forgetting
~~~~~~~~~~~~~~~~~~~~~~~~~~

The epoch merge owns every bank in the cycles with ``c mod 64 = 63``. In such a
cycle (the slot of entry ``p = c / 64``) each lane's d4 stage takes entry
``p`` in place of its own update:

* it reads entry ``p`` (with the same forwarding and written-flag rule), hands
  that value to the merge, and writes back the forgotten value;
* the lane update that would have used this d4 cycle is not applied to the
  bank. It still enters the least-squares sums. The partition's skipped
  counter (16 bits, saturating) counts each beat that lost its updates so.

The forgotten value of an entry with ``count >= 64`` is, for each of the three
fields, ``x - round(x * 2^-F)``. An entry with ``count < 64`` is written back
unchanged, so that rounding cannot change the ratio of its fields. ``F`` is 1
or 2 (configuration).

Least-squares sums
~~~~~~~~~~~~~~~~~~

Each lane update (dropped beats aside, skipped ones included) adds
``v[i]*v[j]`` to ``R[i][j]`` for ``0 <= i <= j < TAPS`` and ``v[i]*y`` to
``p[i]``. ``R`` terms are 20-bit signed and ``p`` terms 24-bit signed
accumulators, each saturating. At the end of each epoch (after the d4 cycle with
``c = 4095``) the sums of the epoch are copied to the snapshot registers and the
accumulators restart from zero with the updates of ``c = 0``. The snapshot also
holds the dropped and skipped counts of the epoch.

Reference build
~~~~~~~~~~~~~~~

In the slot of entry ``p`` the merge adds the four lanes' values into

* ``N = sum of count`` (16 bits), ``S = sum of sum`` (24 bits signed),
  ``Q = sum of sumsq`` (30 bits).

It computes reference ``p`` with the taps in use for this epoch
(``h[0..TAPS-1]``, see epoch timing) and the configuration:

* ``pred = sat16(h[0]*level(p[1:0]) + h[1]*level(p[3:2]) + h[2]*level(p[5:4]))``
* If ``N >= MIN_COUNT``: ``mean = sat16s(trunc(S * 256 / N))`` and
  ``var = sat16u(trunc(Q * 64 / N) - ((mean * mean) >> 10))``, clamped at zero,
  where ``trunc`` divides and rounds toward zero.
* Otherwise, and always when ``N = 0``, ``mean = pred`` and
  ``var = DEFAULT_VAR``.

Reference ``p`` is ``{var, mean}``. References go out in pairs: pair ``k``
holds reference ``2k`` in bits 31:0 and ``2k+1`` in bits 63:32.

Output schedule
~~~~~~~~~~~~~~~

Pair ``k`` of an epoch's set is on ``ref_data`` with ``ref_valid`` high and
``ref_pair = k`` for exactly one cycle, 64 cycles after the slot of reference
``2k+1`` (``c = 128k + 191``; the last pair falls in cycle 63 of the next
epoch). In an epoch with no set to send, ``ref_valid`` stays low.

Epoch timing
------------

Epoch ``E`` accumulates its least-squares sums and ends in a snapshot. During
``E+1`` the top fetches the snapshot of each tributary in turn, solves it, and
sends the verdict and taps of fit ``E`` back to the partition before ``E+1``
ends. During ``E+2`` the partition streams one set:

* fit ``E`` accepted: a fresh set, built in the slots of ``E+2`` with the taps
  of fit ``E``. The partition also sends it up to the top, which may keep it
  in the reference store.
* fit ``E`` diverged and the tributary has a committed set: a playback of the
  committed set, which the top sends down ahead of the schedule.
* otherwise (no fit yet, or diverged with no committed set): nothing.

The verdict of fit ``E`` is latched at the start of ``E+2``. A FIT packet
whose last word reaches the partition in the cycle with ``c = 0`` counts for
the following epoch start, and of two FIT packets in one epoch the later one
counts. Only ``h[0..2]`` are kept by the partition, since the prediction uses
no more.

A PLAYBACK packet for pair ``k`` must reach the partition after pair ``k-1``
has gone out (after ``c = 63`` for ``k = 0``) and at least 8 cycles before its
own output cycle, because the partition holds one pair.

A SNAPSHOT packet of ``L`` words (header included, ``L = 2*(R_TERMS + TAPS
+ 2) + 1``, 75 at ``TAPS = 7``) starts only while ``c mod 128`` lies between
69 and ``196 - L`` (taken modulo 128), and never from ``c = 4032`` on, so
that every REFPAIR leaves within 8 cycles and no packet straddles the copy at
the epoch's end. A FETCH
that arrives late in an epoch is answered after the copy, with the newer
snapshot. Before the first epoch end the snapshot reads as zero. The top
fetches no snapshot in epoch 0, so the first fit is that of epoch 0, solved
during epoch 1.

CONFIG words take effect field by field from the cycle after they are
registered in the partition: ``F`` is used in d4 and ``MIN_COUNT`` and
``DEFAULT_VAR`` in the merge slot. The top sends CONFIG before ``c = 63`` so
that it covers a whole epoch. Until the first CONFIG after reset the partition
uses the register reset values.

Top
---

Epoch timer
~~~~~~~~~~~

One 4,096-cycle counter. Epoch 0 starts when the core leaves reset (see
resets). ``epoch_start`` goes to each partition as a registered pulse, one
clock cycle long, in the first cycle of each epoch as the partition counts it.

Solver
~~~~~~

The solver solves ``R h = p`` for each tributary in turn, time-shared, with a
double-buffered input so that the fetch of the next snapshot overlaps the
solve of the current one. The top starts a FETCH only at a fetch slot
(``c mod 128 = 80``) while the solver's load buffer is free. ``load_ready``
still reads 1 in the cycle of a ``load_done`` from the fit sequence, so no
FETCH starts in that cycle, and a fetch whose slot falls there waits for the
next slot, 128 cycles later, which keeps each tributary's fit to its own
snapshot. Each solve takes at most 950 cycles. The algorithm
is exact integer arithmetic, the same in the model and the RTL, and is given
in the document Solver arithmetic. ``PIVOT_MIN`` is in the units of ``R``. A fit diverges when

* a pivot falls below ``PIVOT_MIN`` (pivot),
* a tap or an intermediate leaves its range (overflow),
* or, once the tributary is acquired, a tap differs from the last accepted
  tap by more than ``DRIFT_MAX`` (drift).

Each tributary has an acquired flag, cleared by reset. An accepted fit sets
it, stores its taps as the last accepted taps, and clears the run of diverged
fits. A diverged fit adds one to the run; when the run reaches or passes
``DIVERGE_LIMIT``, the flag is cleared and the run restarts from zero.

Tap history
~~~~~~~~~~~

A 256x64 single-port macro. When the fit of epoch ``E`` of tributary ``t``
completes, the word at ``4*(E mod 64) + t`` is written: bit 63 is the
accepted flag, and tap ``i`` is rounded to ``W = floor(63 / TAPS)`` bits
(``round(h * 2^-(16-W))``, saturated) in bits ``W*(i+1)-1 : W*i``. Unused bits
are zero.

Reference store
~~~~~~~~~~~~~~~

A 256x64 single-port macro holds two set slots per tributary: pair ``k`` of
slot ``s`` of tributary ``t`` is at address ``64*t + 32*s + k``. One slot
holds the committed set, the set that a playback sends, and the other takes a
fresh set while it waits for its verdicts. We keep a set out of playback until
every epoch whose data still weighs much in its means has had its own fit
accepted, because a fresh set streamed in epoch ``n`` reads its means from the
live banks during ``n``, and so carries data of ``n`` and of the epochs before
it, whose fits are judged only during ``n+1`` or earlier.

Each tributary keeps this state:

==================  =====  ====================================================
state               bits   meaning
==================  =====  ====================================================
committed valid     1      the committed slot holds a complete, committed set
committed slot      1      slot of the committed set; fresh sets go to the
                           other slot
committed epoch     32     epoch (``EPOCH`` register count) in which the
                           committed set streamed
filling             1      a fresh set is being written into the other slot
pending             1      all 32 pairs of that set are written and it waits
                           for its own fit's verdict
pending epoch       32     epoch in which the filling or pending set streams
run                 4      accepted fits in a row up to the last verdict,
                           saturating at 15
==================  =====  ====================================================

The core reset clears all of it, and so does every cycle in which
``bist_mode`` is 1 (MBIST overwrites the store), with the committed slot
reset to 0.

**Commit run.** ``COMMIT_RUN`` is derived from the ``F`` in effect (the value
that the CONFIG packets of the current epoch carry), not written. An entry's
merge slot hands the merge the value that it read before the forgetting step,
so data that arrived just after the slot of epoch ``n-j`` has been scaled by
``r = 1 - 2^-F`` exactly ``j-1`` times when the set of epoch ``n`` reads it.
A set commits when the fits of the ``COMMIT_RUN`` epochs ``n - COMMIT_RUN + 1``
to ``n`` are all accepted, so the heaviest unchecked data is that of epoch
``n - COMMIT_RUN``, at ``r^(COMMIT_RUN-1)`` of a fresh epoch. We hold that to
1/8:

=====  ======  ============  =====================================
``F``  ``r``   COMMIT_RUN    weight of the oldest unchecked epoch
=====  ======  ============  =====================================
1      1/2     4             0.125
2      3/4     9             0.100
=====  ======  ============  =====================================

A run of 3 at ``F = 1`` would leave 0.25, and a run of 8 at ``F = 2`` 0.133.

**Run.** An accepted verdict adds one to the run, a diverged verdict sets it
to 0. A write of ``FORGET`` (any value) sets the run to 0, and accepted
verdicts that arrive before the second epoch start after the write leave it
at 0. Those verdicts are of fits of epochs whose statistics were forgotten
with the old ``F``, so the run then counts only epochs that run wholly on the
new one, and the derivation above holds for the new ``F``.

**Stream start.** A fresh set starts when its pair 0 arrives at the top as a
REFPAIR packet (in epoch ``n``, about cycle 200).

* No set is filling or pending: the set is written into the slot other than
  the committed slot, ``filling`` is set and ``pending epoch`` is ``n``.
* A set is pending and the run plus one is below ``COMMIT_RUN``: that set can
  no longer commit even if its own fit is accepted. It is dropped, and the
  new set takes the slot as above.
* Otherwise the pending set keeps the slot. The new set still goes to the
  detector, and is not written into the store.

When pair 31 of a filling set has been written, ``filling`` clears and
``pending`` is set. A filling set takes its pairs in order from pair 0; a pair
out of order drops it. The last pair of the set of epoch ``n`` reaches the top
by cycle 90 of ``n+1``, before any verdict of that epoch.

**Verdict.** Every verdict reaches the store after the stream start of its
epoch. When the verdict of a tributary's fit of epoch ``m`` arrives
(during ``m+1``), the run is updated first. Then, if a set is pending with
``pending epoch = m``, it commits if the fit was accepted and the run is at
least ``COMMIT_RUN``: the committed slot flips to the pending set's slot,
``committed valid`` is set, ``committed epoch`` becomes ``m`` and ``pending``
clears. Otherwise the set is dropped (``pending`` clears) and its slot is free.
With every fit accepted a set commits every second epoch, since the set that
streams while another is pending is not stored.

**Acquired flag.** In the cycle after the solver clears a tributary's acquired
flag (a diverged fit that brings the run to ``DIVERGE_LIMIT`` or past it), the
store clears ``committed valid`` and drops a filling or pending set, because
they belong to the old channel. Until a set of the new channel commits, a
diverged fit leaves ``ref_valid`` low for its epoch.

**Playback.** At each epoch start the top latches each tributary's
``committed valid`` and ``committed slot``. If fit ``n-2`` diverged, epoch
``n`` plays back the latched slot when the latched flag is set, and sends
nothing otherwise. A commit during the epoch changes neither, so a playback
never mixes two sets, and the slot that it reads is never written during the
epoch (a fresh set goes to the other slot, and none streams in an epoch that
plays back).

**One port.** The store serves, in order of priority: fresh-pair writes
(lowest tributary first), playback reads, register-port reads. A write waits
at most three cycles and a playback read at most four, well inside their
slots. A register read waits until neither wants the port, so the host sees
a longer acknowledge time; a read of a word that a stream writes during the
access returns the old or the new word, and which one is free.

MBIST overwrites the store and every other memory. The core must be reset
(``rst_n`` for its minimum length) after MBIST and before traffic. Without
the reset the store plays back nothing until a new set commits, since
``bist_mode`` cleared its state, but the history and the banks hold test
patterns and the references of the next epochs are undefined.

Configuration
~~~~~~~~~~~~~

The configuration registers (register map in the interface document) are held
in the core domain. Changes reach the partitions at the next epoch start.

Resets and clocks
-----------------

Three asynchronous clocks: ``clk`` (943 ps), ``reg_clk`` (4 ns) and ``tck``
(20 ns). Every register has a synchronous reset, taken from a two-flop reset
synchronizer in its own domain, except the two ``trst_n`` registers described
under TAP.

=============  ========  ==================  ==================================
reset          domain    minimum length      what it clears alone
=============  ========  ==================  ==================================
``rst_n``      clk       16 clk cycles       all of the core and the partitions:
                                             history and bank written flags,
                                             sums, solver, acquired flags,
                                             reference store state, counters,
                                             configuration, MBIST controller and
                                             collars. A register access that is
                                             pending waits and completes after
                                             the core leaves reset.
``reg_rst_n``  reg_clk   4 reg_clk cycles    the register port's front end. A
                                             pending access is abandoned; the
                                             core finishes its half of the
                                             handshake on its own.
``trst_n``     tck       2 tck cycles, or    the TAP: Test-Logic-Reset,
                         none (asynchronous  IDCODE selected, test_mode and
                         gate)               bist_mode low.
=============  ========  ==================  ==================================

Let ``E2`` be the second rising ``clk`` edge at which ``rst_n`` is sampled
high; the core leaves reset there. Epoch 0 begins at edge ``E2 + 8``: the cycle
that begins there has epoch cycle 0 in every partition, and every later epoch
begins 4,096 cycles after the one before. A detector beat sampled at the ports
at edge ``E`` is in the input stage (d0) in the cycle that begins at ``E``, and
in d4 in the cycle that begins at ``E + 4``. Beats sampled before ``E2 + 8``
are ignored, so the first four cycles of epoch 0 carry no lane update. The
same holds after a reset in mid-traffic: the detector's tags run on, and the
history's written flags make sure that no decision pairs with a sample from
before the reset.

Counting the first rising ``clk`` edge that samples ``rst_n`` low as edge 0, a
reference pair can still go out up to edge 4, and ``ref_valid`` is low from
edge 5 until the first set after the reset.

Test
----

Modes
~~~~~

===========  ===========================  =====================================
mode         set by                       clocks
===========  ===========================  =====================================
func         test_mode 0, bist_mode 0     clk, reg_clk, tck
shift        test_mode 1, scan_en 1       clk at 5 ns on every tree but the TAP
capture      test_mode 1, scan_en 0       clk at 943 ps on every tree but the
                                          TAP
mbist        bist_mode 1                  clk, reg_clk, tck
===========  ===========================  =====================================

``test_mode`` and ``bist_mode`` are TAP registers. In test mode the clock
muxes (``oce_clock_mux``) feed ``clk`` to the register-port tree and to the
TCK data tree (the TAP's data registers other than TEST_CTRL and BIST_CTRL).
The TAP controller, the instruction register, TEST_CTRL and BIST_CTRL stay on
the raw ``tck`` tree and off the scan chains. The spare flops stay off the
chains too, until a metal change puts one to use (section Spare cells).

The sign-off timing has constraints for each of these modes, and at the top
also for tap, in which the TAP scans while the core runs. Each mode holds some
of the test controls constant by case analysis and times others as data:

=======  ==================================  ==================================
mode     held                                timed as data
=======  ==================================  ==================================
func     test_mode, bist_mode and scan_en    none of the three
         at 0
shift    test_mode at 1                      scan_en and bist_mode, at 5 ns
capture  test_mode at 1, scan_en at 0, the   none of the three
         bist_mode registers at 0
mbist    test_mode at 0, scan_en at 0        bist_mode, at 943 ps
tap      scan_en at 0                        bist_mode, at 943 ps
=======  ==================================  ==================================

test_mode changes only at an update of TEST_CTRL during test set-up and at
an assertion of ``trst_n`` (section TAP), so it is never timed as data. Every
mode but tap holds it, and in tap both clock muxes carry either clock
(section Clocking).
bist_mode is held only where it is constant. In mbist it rises at the start of
a run, falls at its end, and falls while the collars run when clearing it ends
a run (section ECO 1: MBIST start), so it is timed into the memories' input
multiplexers, setup at the slow corner and hold at the fast. In shift the
registers that carry it pass pattern data along their chains. The hold in
capture is true only for patterns that load 0 into each of these registers
(Ontario-CE production test, section Pattern constraints). scan_en is timed in
shift through its whole tree, from the west pin with a 2.5 ns budget to the
scan-enable pin of each flop and the test-enable pin of each clock gate. The
partition takes it with an input delay of 3,100 ps (the pin's 2.5 ns and 600
ps of the top's tree), which leaves 1,872 ps of the 5 ns period to its own
tree after the 28 ps uncertainty.

Scan
~~~~

32 chains at the top. Chain ``k`` runs from ``scan_in[k]`` into chain
``k mod 8`` of partition ``k / 8`` (XI, XQ, YI, YQ), then through a lockup
latch into a segment of top flops, and ends on a top flop that drives
``scan_out[k]``. Flops are swapped to scan flops after the floorplan and
stitched by placement after a first global placement. The RTL declares the
scan ports, with the outputs tied low until stitching. Once stitched,
``scan_out[k]`` shows the state of chain ``k``'s last flop, and is defined in
shift mode only.

From release 1.5 each released die has scan patterns generated from its final
netlists, stuck-at and transition (launch on capture), with the pattern
constraints of capture kept by the generator (Ontario-CE production test,
section Test program). The macros have no bypass in test mode, so scan
reaches neither the logic that only feeds a macro nor the logic that only
takes its read data, and the test program counts those faults as untestable.

MBIST
~~~~~

One March C- controller at the top runs
``up(w0); up(r0,w1); up(r1,w0); down(r0,w1); down(r1,w0); up(r0)`` over
addresses 0 to 255, one operation per cycle. Each operation is broadcast over
registered pipelines to a collar in each memory wrapper (20 in the partitions,
2 at the top). A collar applies only operations whose address is below its
macro's depth, compares reads with the expected background (all zeros or all
ones), and keeps a fail flag and the first failing address. The test runs
only while bist_mode is 1 and is started from BIST_CTRL; while bist_mode is 1
the collars own the macros. The results are read from BIST_STATUS.

Each collar registers an operation once and compares a read's data in the
following cycle. The wrapper's port select takes bist_mode directly, and the
collar compares a read only if bist_mode gave it the macro in the cycle of
the read. Operations sent before bist_mode fell that reach the collar after
the fall are therefore neither applied to the macro nor compared. An abort
(section MBIST abort flag) at any cycle leaves fail and the failing
addresses as the run found them before it stopped, and on fault-free macros
it leaves fail at 0.

TAP
~~~

IEEE 1149.1 controller with a 4-bit instruction register.

===========  =====  ======  =====================================================
instruction  code   length  register
===========  =====  ======  =====================================================
IDCODE       0001   32      0x3CE0_1F0F, on the 1.2 GHz grade 0x9CE0_1F0F
                            (reset instruction), its bits 31:28 from the
                            revision cells
TEST_CTRL    0010   1       test_mode
BIST_CTRL    0011   2       bit 0 bist_mode, bit 1 start (an update that raises
                            start with bist_mode at 1 starts a run)
BIST_STATUS  0100   199     bit 0 done, then for macro ``m`` (0 to 21) bit
                            ``1+9m`` fail and bits ``2+9m .. 9+9m`` first failing
                            address
BYPASS       1111   1
===========  =====  ======  =====================================================

Other codes select BYPASS. TEST_CTRL and BIST_CTRL take the shifted value at
the rising edge of ``tck`` that leaves Update-DR, and the instruction register
at the one that leaves Update-IR, half a period after the falling edge that
IEEE 1149.1 uses. Test-Logic-Reset clears TEST_CTRL and BIST_CTRL, and
loads IDCODE into the instruction register, at the first rising edge of
``tck`` in that state, one period after the edge that enters it. ``tdo``
changes on the falling edge of ``tck``, and is defined from the first falling
edge of ``tck`` after ``trst_n`` has been released (a parked ``tck`` leaves it
unknown).

Macro numbering for BIST_STATUS: ``m = 5*t + j`` for partition ``t`` (XI 0,
XQ 1, YI 2, YQ 3) and ``j`` = 0 for the history and 1 to 4 for banks of lanes
0 to 3; ``m = 20`` is the reference store and ``m = 21`` the tap history.

A power-up with ``tck`` parked must not come up in test mode, so two TAP
registers have an asynchronous input, both set while ``trst_n`` is low.
``reset_first`` clears at the first rising edge of ``tck`` after ``trst_n``
rises and resets the TAP (controller, instruction, TEST_CTRL and BIST_CTRL)
at that edge, because the ``trst_n`` synchronizer holds no defined value if
``tck`` was parked. ``reset_hold`` clears one edge later, when TEST_CTRL and
BIST_CTRL are already 0. test_mode and bist_mode are each their register
ANDed with ``trst_n`` and with ``reset_hold`` inverted. They stay low from an
assertion of ``trst_n`` until ``tck`` has clocked the synchronous reset into
TEST_CTRL and BIST_CTRL, and no edge changes both inputs of a mode gate,
whatever the power-up state with ``tck`` parked.
``tdo`` is driven low outside the shift states (the block has no pads, so
there is no tri-state).

RTL freeze
----------

The RTL is frozen at commit 831f7b3. The first whole sign-off of both levels
after it called for no change to the RTL: every miss was closed in the
floorplan, the grid, the constraints and the flow. From the freeze on, the
partition's outline below (52% utilization at the floorplan) is fixed, and a
change to the RTL needs a reason from a report, a review or a failing test,
named in its commit. Coverage of 90% of lines and branches at both levels is
checked in CI from the freeze on.

Changes after the freeze, each with its reason from the design review
(Ontario-CE design review) or from its commit:

* The reference store holds a committed and a pending set per tributary and
  commits a set only after a run of ``COMMIT_RUN`` accepted fits, derived
  from ``F`` (R1, R10, R11 and R12). It moves the store from a 128x64 to a
  256x64 macro and changes the top's RTL, registers and MBIST depth of
  macro 20. The partition is unchanged, and its hardened layout stands.
* MBIST is followed by a core reset before traffic (R12).
* The MBIST controller takes each BIST_CTRL update as one word (R13 and R14).
  Release 1.1 made this change as an ECO on the released top and left the
  frozen RTL as it was. Release 1.2 folds it into the RTL (section ECO 1:
  MBIST start).
* The TAP's IDCODE version comes from four revision cells, so that a metal
  change can set it (release 1.2, section Design for metal changes).
* The TAP's version is 9 where ``OCE_GRADE_1200`` is defined, which only
  the 1.2 GHz grade's design files do, and 3 otherwise, so that the two dies
  read different IDCODEs (R28, section Revision field).
* The MBIST controller has an abort flag, read as STATUS bit 10 (section
  MBIST abort flag). The collars compare only reads that reached their macro
  (section MBIST), the fit control starts no FETCH in the cycle of a
  ``load_done`` (section Solver), and the TAP's reset uses two registers
  (section TAP).

Floorplan
---------

The sizes below come from the first full synthesis at ``TAPS = 7`` (run r02
in ``runs/``) and are fixed at RTL freeze.

Partition
~~~~~~~~~

The partition holds 3,091 um2 of standard cells, counting every flop at the
area of its scan twin, and five 8.36 x 28.0 um macros (1,170 um2). At the
specification's 52% of cells and macros over the core this asks for about
8,200 um2, and the outline is 92.88 x 90.72 um (core 92.88 x 88.56 um, 51.8%
at the floorplan). The height follows from a column of three macros with
their keep-outs on the west edge; the width is what remains at 52%. The
utilization counts the synthesized function alone, so the spare and decap
cells of release 1.2 (section Design for metal changes) stay out of it.

The 1.2 GHz grade keeps this outline and its place in the strip, since its
pins must meet the same detector columns. Its netlist therefore has an area
budget in place of a width. The rule is the one that gave the outline: the
width is the 2.16 um step nearest to the cells and macros at 52% over the
core's height. The grade keeps 92.88 um as long as its cells and macros stay
under 52% of (92.88 + 1.08) x 88.56 um, that is 4,327.1 um2, which leaves
3,156.6 um2 of synthesized cells beside the macros' 1,170.4 um2. That is
2.1% over the 1.06 GHz die's 3,091 um2, and at most 52.6% of the fixed core.
Read without the rounding, 52% of the core would leave 3,106.8 um2. The
floorplan records the synthesized area, and the floorplan check fails a
partition whose area is over the budget. A grade netlist over it is a miss
to be listed, not a reason to widen the outline.

The history and the banks of lanes 0 and 1 stand flush with the west edge in
orientation MY, and the banks of lanes 2 and 3 flush with the east edge in
R0, so that every macro's pins (all on its left edge, M4) face the logic. Each
macro has a 1.08 um keep-out and, in front of its pins, a 3.24 um strip held
to 40% placement density for the hold buffers of its inputs (the macros' hold
time is 50 ps, 55 ps derated). The detector pins (``smp_``, ``dec_``,
``ref_``) lie on the north edge, and the top-facing pins on the south edge
with ``clk`` at its centre. Signals route on M1 to M6. The grid has rails on
M1 and M2 and straps on M5 and M6, and the supply pins are on M6.

Top
~~~

The block is a 561.6 x 112.32 um strip (5:1). From west to east: a 4.32 um
pin strip for the register port, scan and TAP pins (M4 and M6), XI, XQ, the
top logic, YI and YQ, with 2.16 um between neighbouring partitions. A 4.32 um
strip of rows runs along the north edge above the partitions. It holds one
cell for each detector port, right below its pin and above the partition pin
that it meets, so that every top port has a cell of its own and each link has
two short wires. Every link passes a BUFx2. Until run r06 the inputs passed
HB2 delay cells, because XI's port registers got their clock about 45 ps after
the mean arrival at the fast corner; the clock is now balanced at the
partitions (see Clocking), and a delay cell stays only on an input that flat
timing shows short of hold (the flow's list ``DETECTOR_DELAY_PORTS``).

The south channel under the partitions is 17.28 um high, sized from the 305
nets that cross the XQ/top cut on M4 and M6 at half of their track capacity,
which leaves the rest for the clock trunk, repeaters and straps. On the
1.2 GHz grade the links are held to those layers: the nets of the link
stages' ports and of the partitions' south pins, with their repeaters, may
route on M4 to M6 only (``LINK_LAYERS``), so their east-west wires run on M4
and M6 and M2 is left to pin access. M7 is no way along the strip, since it
is vertical and carries straps. The 1.06 GHz die was routed without that
rule, and a third of its links' east-west wire in the channel lies on M2.
The partitions' width leaves the top logic region 177.12 um wide, at about 20% of
its area with its two macros; the strip's 5:1 ratio, and not the top's logic,
sets it. The reference store and tap history macros face the solver in the
middle of the region, with ``clk`` and ``rst_n`` entering between them at the
north centre. The TAP's registers are held to a 43.2 x 25.92 um region in the
south-west corner of the top logic. Left to the placer, the 232 bits of the
TAP data registers spread along the channel towards the BIST results, and the
controller's decodes then reach them in 2.3 ns, over the 1.8 ns bound of the
crossing in tap mode.

The top adds straps on M7, M8 and M9 and is fed from bumps on M9. Bump sites
stand on a 50 um grid, and only sites whose 16 um pad lies wholly over the die
count: two rows at y = 31.16 and 81.16 um and eleven columns from x = 30.8 um,
22 sites in all, centred on the die. Each site carries one rail, and the rails
alternate along each row and between the rows (a checkerboard), so each rail
has 11 bumps. M8 and M9 carry no signals, so both rails run across the whole
block on each of them: 2 um straps (the deck's widest) 1 um apart (its spacing
for wide metal), VDD and VSS alternating, a third of each layer for each rail.
M7 straps land on the partitions' M6 pins, one of each rail every 2.16 um over
the partitions and every 8.64 um elsewhere.

The expected drop was derived before the grid was drawn. Run r06 measured
1.58% with each rail's bumps 50 um apart in two rows, the rails 25 um apart
(neighbouring bumps stood 25 um apart, twice the density that the pitch
allows), three 2 um M9 straps under each bump and a 2 um M8 strap of each rail
every 10.8 um. Halving the bumps per rail doubles each bump's current, so the
drop scales with how far that current must spread and through how much metal.
A resistive model of the M7 to M9 straps on a 1 um mesh
(``scripts/drop_estimate.py``) gives the ratios between the plans, and its
figure for r06 (3.92%) scales them to sign-off:

==========================================  ============  ================
plan, at the workload's power               model         expected
==========================================  ============  ================
r06 (calibration)                           3.92%         1.58% (measured)
one rail to a row, r06's straps             6.73%         2.71%
one rail to a row, straps across the block  3.40%         1.37%
checkerboard, straps across the block       2.83%         1.14%
==========================================  ============  ================

With one rail to a row a bump's current must cross the partitions' whole
height on M9, and r06's straps under the bumps alone would exceed the top's
2.0% share. The checkerboard puts a bump of each rail within 25 um along the
strip of every point, in one row or the other, and the straps across the block
spread its current over a third of M8 and M9. We expect about 1.1% (the worst
near the east end, where the last column's bump of a rail lies in the far
row), against the top's 2.0% share. The bump pattern is a requirement on the
package (integration notes).

The first layout on this grid measured 2.35% (VSS, at XI) and 2.17% (VDD, at
YQ), run r08: twice the estimate, and over the share. The model had spread
each partition's current evenly over the top's M7 straps, but those straps
are 0.544 um wide (the widest that M7 takes) and one of each rail every
8.64 um, and the V8 arrays stopped at 4 x 4 cuts. Over the partitions the top
routes no signals, so M7 there now carries a strap of each rail every
2.16 um, four times the core's density, and the V8 arrays take up to 8 x 8
cuts. Checked on the grid alone before the layout was redone, that gave
1.34%, and the routed layout measures 1.34% (VSS) and 1.33% (VDD), run r09.
Moving the bump rows or choosing one rail to a row changed the first
layout's figure by less than 0.4% either way.

Clocking
--------

``clk`` enters at the north centre. The top's tree runs east and west along
the south channel to each partition's clock pin at the centre of its south
edge. The detector sees the four partitions as one interface, so the latency
at every partition's port registers (the top's tree plus the partition's own
insertion delay, 117.9 ps slow and 75.5 ps fast from its clock pin to the
mean of its port registers) must equal the mean latency of the top's own
registers, at the slow and at the fast corner. The mean of the top's
registers is also the reference of the port budgets.

Two things keep the corners together. The top's tree is built of the same
SLVT buffers as the partition's own tree, with no inverters, so that both
scale alike between the corners (with RVT inverters at its root the top's
registers were 75 ps later than the partitions' at the slow corner and level
at the fast one). The long wires along the channel scale less than cells, so
after the tree is built each partition's clock pin gets one more SLVT buffer
(BUFx4f), which brings its port registers level at the slow corner without
pushing them late at the fast one. The count is a setting of the flow
(``PARTITION_CLOCK_BUFFERS``), taken from flat timing of routed layouts: with
no buffer XI and YQ came 14 and 19 ps early at the slow corner, with one XQ
and YI came within 4 ps at both (run r09). The clock stage's own estimate is
10 ps or more off the routed layout, so it reports but does not choose.

The bound is 15 ps: at both corners, the mean latency at each partition's
port registers lies within 15 ps of the mean over the top's registers.
``scripts/clock_latency.py`` checks it on the flat timing of the final
layouts in ``make signoff``.

``reg_clk`` feeds the register port's front end through a clock mux that
selects ``clk`` in test mode, and ``tck`` feeds the TAP controller directly
and its data registers through a second mux. In the tap mode both muxes carry
either source, timed as exclusive clocks. Crossings between the three clocks
are bounded at 1.8 ns with no hold check, and every one of them ends on a
two-flop synchronizer, on data held behind one, or on a static setting.

The macros' clock pins join the register tree rather than a tree of their
own, so that their reads line up with the registers that take the data.

ECO 1: MBIST start
------------------

In release 1.0 an MBIST start could be lost, and the results of a finished
run could be cleared, depending on the order in which the two bits of
BIST_CTRL reached ``clk`` (design review, R13 and R14). Release 1.1 fixed
this by an ECO on the released top, with the frozen RTL kept and the new
controller held as a patch. Release 1.2 rebuilds from RTL that holds the
fix, so the controller below is now the one in ``rtl/``. Only ``oce_mbist``
changed, and it kept its ports. ``oce_top``, the two synchronizers and the
collars are as they were.

Below, a BIST_CTRL word is written as bit 1 (start) then bit 0
(``bist_mode``), so 01 is ``bist_mode`` alone and 11 is ``bist_mode`` with
start.

Rule
~~~~

Each update of BIST_CTRL takes effect in ``clk`` as one word, whatever the
order of its two bits and the cycles between them. A run starts only for an
update that raises start and leaves ``bist_mode`` at 1, which means 00 to 11
or 01 to 11. Any other update starts nothing, then or later, and leaves done
and the collars' results as they were. A core reset starts no run, whatever
BIST_CTRL holds, and a start written while the core is in reset is dropped.
After a reset, a run needs a new update that raises start. Clearing
``bist_mode`` during a run or its drain ends the run and keeps done low, so
that an incomplete run cannot read as passed.

Landing distance
~~~~~~~~~~~~~~~~

Both bits change at the same rising edge of ``tck`` and reach ``clk``
through separate two-flop synchronizers (``u_bist_mode_sync`` and
``u_bist_start_sync``). The crossing is bounded to 1.8 ns with no minimum,
so one bit can reach its first stage at once and the other 1.8 ns later. At
the 943 ps period that puts them up to two ``clk`` edges apart
(1.8 / 0.943 = 1.91). Either first stage can also resolve a cycle late,
which adds one more cycle. The bits therefore appear at the synchronizer
outputs up to three cycles apart, in either order. Note that a fix that only
allows one cycle either way still loses a 00 to 11 start whenever
``bist_mode`` lands last.

Settle window
~~~~~~~~~~~~~

The controller counts the cycles since either synchronized bit last changed
and judges the word once both have held for eight cycles (the cycle of the
change and seven more). A run starts when the start bit of the word judged
before was 0, and the new word has start at 1 and ``bist_mode`` at 1. The
judged start is then kept for the next comparison. A second bit that lands
up to seven cycles after the first restarts the count before the word is
judged, so the window covers landing distances of up to seven cycles,
against the three derived above.

The window assumes that two updates of BIST_CTRL never fall into it
together. A 2-bit data scan takes at least six ``tck`` cycles from one
Update-DR to the next, which is 120 ns or 127 ``clk`` cycles.

=====================  ====  =================  ==========================================
register               bits  in core reset      holds
=====================  ====  =================  ==========================================
``start_seen``         1     no reset           the synchronized start of the cycle before
``mode_seen``          1     no reset           the synchronized ``bist_mode`` of the
                                                cycle before
``settle_count``       3     7                  cycles since either bit changed, up to 7
``settled_start``      1     follows ``start``  start of the word judged last
``start_edge``         1     0                  one-cycle pulse that starts a run
=====================  ====  =================  ==========================================

``start_previous`` of release 1.0 is removed, so the controller grows from
32 to 38 flops. None of them has an asynchronous reset.

Core reset
~~~~~~~~~~

The controller's ``rst_n`` is the core reset after its own synchronizer.
While it is low, ``settled_start`` follows the synchronized start bit and
``settle_count`` is held at 7, so no word is pending when the reset ends and
the word held at that moment is the reference for the next update. An update
counts when its start bit lands in a cycle in which ``rst_n`` is high. If
the start bit lands while ``rst_n`` is low, the update is taken as part of
the state that the core leaves reset with, and it starts nothing. For an
update whose bits land on both sides of the reset's end, the start bit
decides in the same way. Take 00 to 11 written just before the end. If start
lands in the last cycle of the reset and ``bist_mode`` two cycles later,
nothing starts. If ``bist_mode`` lands in the reset and start after it, the
update is judged like any other and the run starts eight cycles after start
lands.

Seen from the pins, a BIST_CTRL write within a few ``clk`` cycles of the end
of the core reset can fall either way, because both cross through
synchronizers. The production test writes BIST_CTRL only once the core is
out of reset.

Ending a run
~~~~~~~~~~~~

The sequence, the clear cycle and the operation pins use the synchronized
``bist_mode`` directly, not the judged word, so clearing ``bist_mode`` ends
a run at once. It also ends the drain, and done stays 0. done rises only at
the end of a drain that ran with ``bist_mode`` at 1. After that, done stays
1 through every update that starts nothing (01 to 00, 01 to 10, 11 to 01 and
so on) until the next start or core reset.

Outcome of each update
~~~~~~~~~~~~~~~~~~~~~~

Each case holds for any landing order and distance up to seven cycles.

============================  ==========================================  ====================================  ====================================
update                        run                                         done                                  collars' results
============================  ==========================================  ====================================  ====================================
00 to 11                      starts                                      0 at the start, 1 at the end          cleared at the start, then the run's
01 to 11                      starts                                      0 at the start, 1 at the end          cleared at the start, then the run's
01 to 10                      none                                        unchanged                             unchanged
11 to 01                      none; a run in progress goes on             unchanged                             unchanged
11 to 01, then 11             the second update starts a run, and         0 at the start, 1 at the end          cleared at the start, then the run's
                              restarts one in progress
10 to 11                      none, because start was already 1           unchanged                             unchanged
core reset while 11 is held   a run in progress stops; none after the     cleared by the reset                  cleared by the reset
                              reset until start is raised again
00 to 11 in a core reset      none, during or after the reset             cleared by the reset                  cleared by the reset
``bist_mode`` cleared in a    ends at once                                stays 0                               as far as the run got, read with
run (11 to 10 or 00)                                                                                            done at 0
``bist_mode`` cleared in the  the drain ends                              stays 0                               complete, but read with done at 0
drain
============================  ==========================================  ====================================  ====================================

Latency
~~~~~~~

The window adds eight cycles between the landing of the later bit and the
start of a run. With both bits landing in one cycle, the clear cycle reaches
the controller's pins nine cycles after the landing and the first operation
ten, against one and two in release 1.0. With the bits three cycles apart
the run starts three cycles later again. The run time from the ``tck`` edge
to done is given in the production test description (Ontario-CE production
test, section Run time).

MBIST abort flag
----------------

A run that ``bist_mode`` ends early (a write of BIST_CTRL, ``trst_n``, or
five ``tck`` cycles with ``tms`` high) leaves done at 0, so it reads the same
as a run still going. The MBIST controller (``oce_mbist``) therefore keeps an
abort flag that tells the two apart, and the register port reads it as
STATUS bit 10 on both dies.

Flag
~~~~

The flag is a register of the controller on ``clk``, cleared by the core
reset like the controller's other registers. It is set when the controller's
``bist_mode`` is 0 in a cycle of a run or of its drain, and also in the cycle
in which a start is taken (``start_edge`` at 1). In that cycle the set wins
over the clear, and the start is lost. The flag is cleared by the next start
that is taken and by a core reset. Any other update of BIST_CTRL leaves it
as it is, and so does a fall of ``bist_mode`` outside a run, a drain or a
start's cycle, for example after done has risen.

Below, ``bist_mode`` is the controller's input after its synchronizer, and
cycle ``t`` is the cycle in which the event holds at the controller. The
registers take the event at the edge that ends cycle ``t``, so the values in
the table hold from cycle ``t + 1``.

=====================================  ===========================  =============  ==========================================
event in cycle ``t``                   abort                        done           run
=====================================  ===========================  =============  ==========================================
``bist_mode`` 0 in a run               1                            stays 0        ends, and no operation goes out from
                                                                                   cycle ``t + 1``
``bist_mode`` 0 in the drain           1                            stays 0        the drain ends, and done never rises
``bist_mode`` 0 in the start's cycle   1, also where it was 1       0              none, and no clear cycle goes out, so
                                       before                                      the collars keep their results
``bist_mode`` 0 outside these          unchanged                    unchanged      none
a start taken, ``bist_mode`` 1         0                            0              clear cycle in ``t + 1``, first operation
                                                                                   in ``t + 2``
core reset at the controller           0                            0              a run or drain stops, and a fall of
                                                                                   ``bist_mode`` in the reset sets nothing
=====================================  ===========================  =============  ==========================================

From the TAP the fall of ``bist_mode`` crosses its two-flop synchronizer in
two ``clk`` edges, or three when the first stage resolves late. Where the
fall ends a run, the flag is therefore 1 from the third or fourth ``clk``
edge after ``bist_mode`` falls at the TAP.

Reading the flag
~~~~~~~~~~~~~~~~

STATUS (address 0x008) reads the flag in bit 10, beside done in bit 8 and
fail in bit 9, through the same read path and crossing. The register file on
``clk`` copies STATUS into its held read word, and the front end takes the
word by its request/acknowledge handshake. The held word is loaded at the
end of the access's decode cycle, the cycle after the synchronized
request starts the access. A read whose decode cycle is cycle ``t + 1`` or
later therefore returns a flag that changed at the end of cycle ``t``, and
the held word shows a change of the flag one cycle after the flag itself at
the earliest. Done, fail and abort of one read come from the same copy.

What fail reads after an abort
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Fail (STATUS bit 9) is the OR of the collars' fail flags, and BIST_STATUS
shows each collar's flag and first failing address. Only the clear cycle of
a start and a core reset clear them. After an abort in a run they hold what
the run found before it stopped (section MBIST), and after an abort in the
drain the complete run's results. After an abort in the start's cycle done
clears but no clear cycle goes out, so BIST_STATUS and STATUS bit 9 still
show the previous run's results, read with done 0 and abort 1. Fail at 0 after an
abort is therefore no pass, and a program that reads abort 1 starts a new
run, which clears the flag and the results.

Design for metal changes
------------------------

Both dies are built so that a later fix can be made in metal and vias
alone. Each level carries four additions for it: a revision field that a
metal change can set, spare cells, decoupling cells, and a committed digest
of its layout. They change none of the targets or the specification's
limits.

Revision field
~~~~~~~~~~~~~~

The IDCODE version (bits 31:28) comes from four revision cells in the TAP,
``u_tap.u_revision_0`` to ``u_tap.u_revision_3``, one for each bit from bit
28 up. Each revision cell holds a TIEHIx1 and a TIELOx1 of the kit
(``u_high`` and ``u_low``), and the bit's net is joined to one of them. The
1.06 GHz die reads version 3, so bits 28 and 29 are joined to their tie-highs
and bits 30 and 31 to their tie-lows. The 1.2 GHz grade, built from the same
RTL with ``OCE_GRADE_1200`` defined, reads version 9, with bits 28 and 31
joined to their tie-highs and bits 29 and 30 to their tie-lows. Both are new
layouts of every layer, built from the RTL by the flow, and no metal change
has been made on either. The rest of the IDCODE does not change (Ontario-CE
interface, section IDCODE), and neither does the ID register of the register
port.

Each die keeps its versions in a range of its own, so that the version tells
the dies apart as well as their revisions. Later metal revisions of the
current layouts count up from their versions:

======================  =======  =======  ===============  ==============
die                     range    version  metal revisions  IDCODE
======================  =======  =======  ===============  ==============
1.06 GHz (943 ps)       1 to 7   3        4 to 7           0x3CE0_1F0F
1.2 GHz grade (833 ps)  8 to 15  9        10 to 15         0x9CE0_1F0F
======================  =======  =======  ===============  ==============

Synthesis keeps both cells of every pair by name, although one of them
drives nothing. The top's floorplan places the eight cells as fixed pairs
in one row of the TAP region, with a free site between pairs, and marks the
cells and their nets dont_touch, so that placement and repair leave them as
they are. A metal change sets another version by moving each changed bit's
connection from one cell of its pair to the other. The cells stay where
they are, so the base layers do not change. In the routed top each bit's net
leaves its cell's M1 pin through a V1 via onto M2 (run r16). Where the other
cell's pin spans the M2 track of that via, a change of version moves the via
and a short piece of M2 to the other cell's pin, 0.16 um away. Bit 28 cannot
be moved from its tie-high to its tie-low in this way. The tie-low's pin of
revision cell 0 ends at y = 13.160 um, below the M2 track of the bit's via
(13.185 um), and the kit's M2 is right-way on its tracks only, so a piece of
M2 that steps between tracks fails the router's check. In such a change the
router therefore joins bit 28 to its tie-low, with every other net held. Each
metal revision raises the version by one, and stays within its die's range.

Spare cells
~~~~~~~~~~~

A metal fix is built from spare cells placed with the design. They come in
groups of 13 kit cells, side by side in one row:

===========  =====  ============================================================
cell         count  used for
===========  =====  ============================================================
INVx2        2      a wrong polarity, and the select of a multiplexer
NAND2x1      2      a missing or wrong term, or a gate on an enable
NOR2x1       2      the same, in the other polarity
AOI22x1      1      two terms joined in one gate
OAI22x1      1      the same, in the other polarity
AO22x1       1      a 2-to-1 multiplexer, with its select and an inverter
BUFx2        1      a net that a fix makes longer or loads more
XOR2x1       1      a compare, or an inversion under control
SDFHx1       1      a missing register stage, as a scan flop
TIELOx1      1      the tie for every input of the group
===========  =====  ============================================================

The kit has no 2-to-1 multiplexer cell, so the AO22 takes that part, with
one of the inverters on its select. A group is 5.72 um wide (1.55 um2).

Every input of a group, the flop's clock, D, SI and SE included, is joined
to the group's tie cell, and every output is left open. The cells are named
by group and kind (``spare_007_tie``, ``spare_007_inv_0``,
``spare_007_aoi22_0``, ``spare_007_sdfh_0``), and every cell and the tie
net are marked dont_touch, except the flop. The clock tree builder stops on
a dont_touch flop, so the flop is left unmarked, and its clock pin is on the
tie net, which no tree reaches.

The groups go in after the global placement that follows the scan stitch,
and before the detailed placement, which then moves the logic around them.
They are not part of the function. They stay off the scan chains and out
of the utilization, the size targets and the design's cell counts, and are
counted on their own. Every spare cell of both dies' current layouts is
unused.

**Pitch.** Every logic cell must have a group within the wire that a metal
fix can afford. We budget one tenth of the period, 94 ps at the slow corner,
for a fix that puts one x1 spare gate into a net. The net's driver, an x1
gate (NAND2x1) that used to drive one x1 input, now drives a wire of length
``L`` to the spare gate, and the spare gate drives a wire of the same length
back to the old load. The delays come from the kit's Liberty at SS (RVT,
0.63 V, 100 C, worst arc and edge) and the wires from the kit's signal-wire
RC (0.0323 kOhm/um and 0.173 fF/um):

====================================================  ========  ========
part of the fix, at ``L`` = 19.44 um                   AOI22x1   NAND2x1
====================================================  ========  ========
driver, added delay for the wire and the spare input  23.3 ps   22.0 ps
wire to the spare gate (Elmore)                       1.8 ps    1.6 ps
spare gate, into the wire back and one x1 input       61.8 ps   62.7 ps
wire back (Elmore)                                    1.6 ps    1.6 ps
total                                                 88.5 ps   88.0 ps
``L`` at which the total reaches 94 ps                21.1 um   21.2 um
====================================================  ========  ========

Nearly all of the delay is in the two x1 gates, which drive 0.17 fF more
for every micrometre of wire. The wires' own RC adds only a few picoseconds.
On a square grid of pitch ``p`` the farthest point from a group is
``p/2 + p/2 = p`` away as wires run, so ``p`` must be at most 21.1 um.
Rounded down to the partition's outline grid of 2.16 um, the pitch is
19.44 um.

The 1.2 GHz grade gets the same fix budget of a tenth of its period, 83 ps.
The kit's slow cells reach it at a shorter wire, so its groups stand closer:

====================================================  ========  ========
part of the fix at 833 ps, at ``L`` = 17.28 um        AOI22x1   NAND2x1
====================================================  ========  ========
driver, added delay for the wire and the spare input  20.8 ps   19.6 ps
wire to the spare gate (Elmore)                       1.5 ps    1.4 ps
spare gate, into the wire back and one x1 input       57.7 ps   58.3 ps
wire back (Elmore)                                    1.4 ps    1.4 ps
total                                                 81.3 ps   80.6 ps
``L`` at which the total reaches 83 ps                17.8 um   18.0 um
====================================================  ========  ========

The grade's pitch is therefore 17.28 um at both levels. Both tables come
from ``scripts/spare_pitch.py``, which reads the kit's slow RVT Liberty and
wire RC. The driver is a NAND2x1 in both columns, its input slew is 20 ps,
the spare gate's input slew is the driver's output transition at its new
load, and the old load is one NAND2x1 input.

**Reach of each kind.** The reach of a kind is the ``L`` at which a fix
through it reaches the budget, with the driver, old load and wires of the
tables above:

=========  ===============  ===============
kind       reach at 943 ps  reach at 833 ps
=========  ===============  ===============
INVx2      29.00 um         25.11 um
NAND2x1    21.18 um         17.99 um
NOR2x1     23.35 um         20.09 um
AOI22x1    21.08 um         17.78 um
OAI22x1    21.02 um         17.70 um
AO22x1     18.46 um         14.70 um
BUFx2      25.49 um         21.29 um
XOR2x1     18.45 um         14.65 um
SDFHx1     4.45 um          1.56 um
=========  ===============  ===============

The pitches are 19.44 um and 17.28 um, and a metal change cannot move the
groups, since that changes the base layers. A fix through XOR2x1,
AO22x1 or SDFHx1 to a cell farther from its group than that kind's reach is
therefore a listed limit of both dies' databases. For SDFHx1 the net goes to
D and the flop's clock-to-QN delay stands in for the gate's. A used spare
flop ends the old path at D and starts a new one at its clock, so its figure
is no added delay of one path, and such a fix needs its two new paths timed.
The table comes from
``python3 scripts/spare_pitch.py --reach --period-ps 943`` and the same with
``--period-ps 833``, which print one line ``reach KIND UM`` for each kind.

**Grid.** Groups stand in columns one pitch apart, from half a pitch inside
the core. Along a column, each run of rows that a whole group fits into
clear of the macros, their halos and the hard blockages gets groups at most
one pitch apart, spread evenly. A strip lower than a pitch, such as the
top's south channel and north strip, gets one group on each column, and its
farthest point is half a pitch along it plus half its height away, still
within ``L``. A grid point with no logic cell near it gets no group. Where
the logic is densest, a second grid stands at the centres of the base grid's
squares, which halves the farthest distance to 9.72 um. Its regions are the
bounding boxes of the middle 90% of the cells of the statistics lanes and
the least-squares accumulators in the partition, and of the solver, the TAP
and the MBIST controller at the top.

**Share.** Before the runs we estimate the groups from each level's
standard-cell area, at one group for each 378 um2 square of the base grid
and one for each column in the top's two strips:

=====================  ====================================  ==========================
region                 standard cells                        groups, base grid
=====================  ====================================  ==========================
partition              7,256 um2 (8,426 um2 less the five    19, and up to 19 more on
                       macros)                               the second grid
top logic region       about 14,500 um2 (177 x 90 um less    38, and more on the second
                       its two macros)                       grid
top south channel      561.6 um long, about 15 um of rows    about 29
top north strip        561.6 x 4.32 um                       about 29
=====================  ====================================  ==========================

A partition then has 19 to 38 groups (247 to 494 cells), 1.2 to 2.4% of its
21,000 or so placed cells. The top has about 96 groups on its base grid
(1,250 cells), about 4.6% of its 27,000 cells of its own, and more with the
second grid. The top's share is higher because its logic region is only
about 20% utilized and its two long strips need a group on every column. In
area the groups stay small, about 60 um2 in a partition and 150 um2 at the
top. Run r16 gives the counts:

=========  =========================================  ===============================
level      groups (base and second grid) and cells    share of the placed cells
=========  =========================================  ===============================
oce_part   35 (17 and 18), 455 cells                   2.1% of 21,258
oce_top    82 (70 and 12), 1,066 cells                 4.1% of 26,160
=========  =========================================  ===============================

On the grade's 17.28 um grid, run r24 gives 45 groups in the partition (24
and 21, 585 cells, 2.8% of 21,104) and 96 at the top (78 and 18, 1,248
cells, 4.5% of 27,919).

**Using a spare flop.** A metal change that puts a spare flop to use moves
its clock pin to a clock leaf and its D and QN into the logic. The same
change must stitch it into a scan chain: SI from the chain's flop before it,
its QN to the next scan input, SE to ``scan_en``, with every chain still
within 2% of the mean length. The floorplan and scan check lets off the
chains only the flops of the raw ``tck`` tree and unused spare flops, that
is a ``spare_`` flop whose clock pin is on a tie net and whose output drives
nothing, and it fails on a used spare flop left off the chains.

Decoupling cells
~~~~~~~~~~~~~~~~

Decap cells of the kit (DECAPx10, x6, x4, x2 and x1, the widest first) are
inserted in the global routing stage, after the clock tree and its repair
and before detailed routing, and ``global_connect`` joins them to the rails
after. In each gap of a row of at least 1.62 um, 0.54 um is kept free at
both ends for the routed repair, and half of the rest takes decaps, centred.
Macro keep-outs and the hold-buffer strips in front of macro pins stay free.
Plain fillers take what is left after routing, as before. Decaps placed
after routing would meet routed M1 and break its spacing (design review,
R21).

A decap is an NMOS and a PMOS transistor whose gates are held on, the NMOS
gate at VDD over a channel at VSS and the PMOS gate the other way round, so
every fin of gate is a capacitor across the supply. We take the capacitance
per fin from the kit's inverters, whose input is the gates of both
transistors. At the typical corner INVx1 (6 fins) has 0.620 fF on its input
and INVx4 (24 fins) 2.336 fF, which gives 0.095 fF for each added fin (0.088
fF at SS). With the fin counts of the kit's cell netlists:

==========  =====  ===========  =============  =========
cell        fins   width (um)   capacitance    per um2
==========  =====  ===========  =============  =========
DECAPx1     6      0.216        0.57 fF        9.8 fF
DECAPx2     12     0.324        1.14 fF        13.1 fF
DECAPx4     24     0.540        2.29 fF        15.7 fF
DECAPx6     36     0.756        3.43 fF        16.8 fF
DECAPx10    60     1.188        5.72 fF        17.8 fF
==========  =====  ===========  =============  =========

This is an estimate. An input capacitance from Liberty is measured on a
switching gate, not on a gate held in inversion.

We compare this with the charge that the standard cells switch each cycle,
``Q = P / (V f)``, or as a capacitance ``C = P / (V^2 f)``, from the
sign-off's power of the standard cells on the workload (typical corner,
0.7 V, 1.06 GHz). The release 1.1 figures (run r15) are:

=============================  ========================================  =======================================
figure                         oce_part                                  oce_top, own cells
=============================  ========================================  =======================================
standard cells, dynamic power  10.47 mW                                  3.86 mW
charge per cycle               14.1 pC                                   5.2 pC
switched capacitance           20.1 pF                                   7.4 pF
decaps, count and area         3,032 cells, 687.7 um2                    30,411 cells, 8,623.9 um2
decap capacitance              11.8 pF                                   151.8 pF
=============================  ========================================  =======================================

In the partition the decaps come to about 0.6 of the capacitance that its
cells switch each cycle (11.8 against 20.1 pF), so they do not carry a
cycle's charge on their own, and the grid and the cells that do not switch
in that cycle carry the rest. At the top, whose logic region is mostly
empty and so mostly decap, they are about 20 times its own cells' switched
capacitance (151.8 against 7.4 pF). The decap figures are estimates from run
r16's layouts.

The 1.2 GHz grade switches a little more charge each cycle, and at a higher
rate. Its sign-off power (run r24, typical corner, 0.7 V, 1.2 GHz) gives these figures:

=============================  ========================================  =======================================
figure                         oce_part of the grade                     oce_top of the grade, own cells
=============================  ========================================  =======================================
standard cells, dynamic power  12.47 mW                                  4.83 mW
charge per cycle               14.8 pC                                   5.8 pC
switched capacitance           21.2 pF                                   8.2 pF
decaps, count and area         2,701 cells, 613.4 um2                    29,912 cells, 8,512.1 um2
decap capacitance              10.5 pF                                   149.9 pF
=============================  ========================================  =======================================

The grade's partition has fewer decaps than the 1.06 GHz die's, because its
closer spare groups and larger netlist leave less of each row free, so they
come to about half of the capacitance that its cells switch each cycle (10.5
against 21.2 pF). The rule that places them is unchanged, and as on the
1.06 GHz die the grid and the idle cells carry the rest. At the top they stay
about 18 times its own cells' switched capacitance. These figures are
estimates as well.

The dynamic drop is not analysed on this machine, and sign-off measures only
the static drop.

Tapeout digest
~~~~~~~~~~~~~~

A metal change's masks must fit the base layers that are already on the
wafers, but ``make`` rebuilds the change's start database from the RTL. A
different placer, router or thread count can move cells by a few sites, and
a check against the rebuilt start alone would not see it (design review,
R19). A digest of each level's final layout is therefore committed in
``tapeout/``, with the script that writes it. The digest records every
cell's name, master, place and orientation (spares, revision cells, decaps,
taps and fill included) and a checksum of the GDS's base layers
(well, fin, gate, gate cut, active, the N and P selects, SDT, LIG,
LISD, V0 and the threshold-voltage layers, with every purpose of each). The tool
versions and thread counts of the build are recorded with the tools' notes.

``make signoff`` compares every rebuilt final layout with the committed
digest and fails on any difference. The next metal-only change therefore
starts from a database that matches the masks of the current layouts, and it
may change only metal and vias, raise the revision field and build its fix
from spares.
