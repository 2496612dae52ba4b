Ontario-CE release 1.0
======================

Release 1.0 hands Ontario-CE (``oce_top``, with four copies of the hardened
partition ``oce_part``) to chip integration and to the chip's test team. It is
built by ``make signoff`` from a clean checkout of commit 64e1250 (run r11),
then checked with ``signoff run --release`` at both levels and given its
views by ``make views`` at commit 54e7140, which adds one bench check (run
r12). The layout is that of run r10, rebuilt to the same DEF and GDS.

The partition is signed off. The top is not: every check of the sign-off
command passes but power and ir, which stop on an entry of the locked limits
that names a macro the design no longer has (below). The same two checks pass
on a build copy of the limits without that entry.

Hand-off views
--------------

``make views`` writes them under ``build/views/``, with a manifest
(``MANIFEST.csv``) that names each file's level, kind, corner or mode, commit
and sign-off run. The integration notes (section Hand-off views) describe the
files.

=================  ===========================================  ==========================================
view               ``oce_part``                                 ``oce_top``
=================  ===========================================  ==========================================
GDS                the partition                                the top with the four partitions merged
netlist            final, with scan, as sign-off read it        final, with scan, as sign-off read it
abstract           LEF, M1 to M6, supply pins on M6             LEF, M1 to M9, supply pins on M9
Liberty            slow, typical, fast                          slow, fast
SPEF               each extracted corner                        each extracted corner
SDC                func, shift, capture, mbist                  func, shift, capture, mbist, tap
scan chains                                                     every flop of the 32 chains in shift order
=================  ===========================================  ==========================================

The production test description, the integration notes and the interface
document are in ``doc/`` (Ontario-CE production test, Ontario-CE integration
notes, Ontario-CE interface).

Results
-------

The README gives every target against its result, with the run and commit.
The main figures of run r10: setup +103.9 ps and hold +5.9 ps at the top over
all modes and corners, flat timing across the hierarchy +28.0 ps and +5.9 ps,
static drop 1.34% against the top's 2.0% share at 214.9 mW, the partitions'
port registers within 8.3 ps of the top's registers at both corners, global
and detailed routing clean, DRC and LVS clean at both levels.

Listed misses and known limits
------------------------------

* The top is not signed off. The locked limits give
  ``power.macro_mw.fakeram7_128x64 = 3.0``, and the reference store change
  after RTL freeze replaced that macro by a second ``fakeram_256x64``, so the
  sign-off command's power and ir checks stop (``signoff/pending``, rows
  ``oce_top:power`` and ``oce_top:ir``). ``make top-ir-scratch`` runs both on
  a build copy without the entry: 1.34% VSS, 1.33% VDD, 214.9 mW.
* Power and drop are estimates: the SRAMs have typical views alone, and each
  partition counts with the 49.8 mW of its own run (about 5.9 W/mm2).
* The supply figures hold only for the bump pattern of the integration notes
  (section Supply and bumps), which is a requirement on the package.
* The top's timing views have no typical corner, and the timing model leaves
  out the constraints' ``-to`` exceptions (the ``scan_out`` bound and the
  bounds between the clocks), so it is tighter there than the SDC.
* The SDCs source the sign-off command's SDC procedures (``/opt/signoff/sdc.tcl``),
  which the views do not carry.
* The top's abstract stands up to 0.042 um outside the outline at the north
  pins and the M9 straps' ends.
* Mutants that survive the benches: at the top one of 30 (a bank collar's
  clock gate with its clock inverted, which stores the same registered value
  half a cycle early and is read a cycle after its slot); in the partition
  three of all and five of control. Read against the RTL, none of them can be
  seen at the ports with legal stimulus: the saturation of a branch sum (the
  coverage exclusions bound the sum), a word gap inside a fit packet and
  playback-buffer conditions that the top's sender never produces, a
  skipped-beat count that restarts every epoch below 65,535, and two reset
  values overwritten before they can be observed. The TAP controller's
  survivor of r10 is caught since commit 54e7140.
* Lines and branches not covered at the top: three lines of the solver and
  one branch each in the solver and the tap history.
* MBIST: a start written together with bist_mode (BIST_CTRL from 00 straight
  to 11) can be lost, since the two cross to ``clk`` through separate
  synchronizers, and a core reset while BIST_CTRL holds 11 starts the run
  again. The production test description asks for 01 and then 11, and for 00
  before the reset.
* ``scan_en`` is held by case analysis in every mode, so its own transitions
  are not timed; the production test description asks for dead cycles around
  it. The macros have no bypass in test mode.
* The bench checks traffic after MBIST without a reset only for "no playback
  and no MBIST pattern", since the specification leaves those references
  undefined, and does not start MBIST during a playback.
