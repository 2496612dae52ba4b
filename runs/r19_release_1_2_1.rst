Runs r18 and r19: release 1.2.1 on the release 1.2 layouts
============================================================

Release 1.2 left three records that a receiving team would question: flat
timing and the partition alone disagreed by 48 ps on one path inside XI,
bist_mode and scan_en were held constant in every sign-off mode although both
change in operation, and the top bench's ``tap`` run exited 1 in the
four-state simulator while printing BENCH PASS. Release 1.2.1 settles them
without moving the taped-out layouts.

Run r18 is a clean rebuild of commit 161cd0c, which changed the constraints
and the RTL's assertion. Run r19 is the whole sign-off of both levels in the
main checkout on the same layouts (commits up to 898e885, with ``--record``),
with flat timing, the new endpoint comparison and the path trace.

Constraints and rebuild (r18)
-----------------------------

The constraint files are build inputs (the flow's and view modes at both
levels, and scan capture at the top for the routed repair), so every change
kept those modes' effective constraints as they were. Each mode's SDC was
read on the final netlist and written back out by the router before and after
the change. The flow, view, capture and func files came out identical at both
levels. mbist and shift lost exactly the intended case settings::

    part mbist   - set_case_analysis 0 [get_pins {bist_mode_q$_DFF_P_/QN}]
                 - set_case_analysis 1 [get_ports {bist_mode}]
    part shift   - the same two, and set_case_analysis 1 [get_ports {scan_en}]
    top mbist    - the hold on u_bist_mode_sync.stage_second, the four
                   u_link_*.bist_mode_out, u_ref_store.bist_mode_q and
                   u_tap_history.bist_mode_q
    top shift    - the same seven, and set_case_analysis 1 [get_ports {scan_en}]

The assertion's change sits inside a block that synthesis does not read, and
its counter is a package variable that only the assertion writes. Both
levels' synthesized netlists came out byte for byte the same. The clean
rebuild of 161cd0c took 3 min 11 s on eight threads and matched both digests::

    layout digest: oce_part matches tapeout/oce_part.digest (109743 cells, 15 base layers)
    layout digest: oce_top matches tapeout/oce_top.digest (483084 cells, 15 base layers)

Its DEF, GDS, netlists, abstract and the partition's three timing views were
byte for byte those of run r16.

The 48 ps traced (r19)
----------------------

The path runs from ``g_lane[3].u_branch_stats.read_d4[14]`` to
``wdata_in[33]`` of the same lane's bank in XI, in the functional mode at the
slow corner (``make top-trace-path``, with ``TRACE_HOOK=`` for the router's
own delay model). All runs read the same netlist, the same parasitics and the
same load at every stage, and the same 1.05 late derate on every cell of the
data path (no macro lies on it). The capture clock ends on the macro's
``wclk``, whose setup time is a library figure that no derate touches. Stage
by stage, in ps, with the input slew alone and in release 1.2's flat run:

========================  =====  =============  ========  ========  ========  ========
stage                     load   input slew     alone,    alone,    flat,     flat,
                          (fF)   (ps)           sign-off  router    release   1.2.1
                                                model     model     1.2
========================  =====  =============  ========  ========  ========  ========
read_d4[14] CLK to QN     1.94   42.90          102.69    102.69    102.69    102.69
_21227_ OA332x1           3.33   46.38          69.70     76.48     76.48     69.70
10 stages to _21270_      same   within 0.9     300.94    301.15    301.15    300.94
_21271_ FAx1 CI to CON    1.44   21.27          43.99     43.99     55.00     43.99
_21272_ FAx1 CI to CON    1.43   79.20 / 83.40  52.57     52.57     71.07     52.57
_21273_ FAx1 CI to CON    0.97   69.09 / 71.68  52.14     52.14     62.66     52.14
_21274_ XOR2x2            0.54   70.29 / 73.84  52.30     52.32     52.90     52.30
_21451_ AO221x1           0.62   14.72 / 14.82  44.95     44.95     54.23     44.95
_21452_ and _21453_       same   within 0.3     81.54     81.54     81.59     81.54
data path, with wires                           804.4     811.4     861.4     804.4
endpoint slack                                  68.05     61.03     11.10     68.06
========================  =====  =============  ========  ========  ========  ========

The router's model is what release 1.2 compared: its partition alone read
811 ps (the record's 813 ps and +59.5 ps came from a neighbouring bit) and
flat timing 861 ps. Against it the two part first at the carry chain's first
full adder, ``_21271_``: same input slew (21.27 ps), same load (1.44 fF), same
derate, and 11.0 ps more delay in flat. The router's delay calculation shows
there an extra term for inputs that it finds switching together (11.9 ps of
delay and 15.5 ps of slew on the CI rise arc), a simultaneous-switching
estimate that it draws from the arrival windows of the other inputs. The windows differ between the partition alone, whose clock
starts at its port, and in place, where the top's tree comes first, so the
term fell on different gates in the two runs: of all XI's arcs, 10,039 had it
in both, 3,337 only alone and 42 only in place. The four stages that have it
only in place account for 49.3 of the 50.0 ps, and the rest is the slower
slew that they hand on. Against the sign-off model, release 1.2's flat run
parts already at ``_21227_`` (+6.8 ps, a term that the router also put on it
alone), and the whole gap is 57.0 ps.

Sign-off's timer and the kit's tables take one input switching at a time. A
flat session in OpenSTA's ``sta``, run once by hand on the r16 netlists and
parasitics with the top's func constraints, read the path at 68.05 ps and the
worst func path at +38.87 ps, which is the partition's own sign-off figure. Flat timing was therefore wrong against the
project's sign-off model, and the fix is in the flat script: the project's own
timing sessions source a hook that switches the router's term off
(``tools/hooks/timing.tcl``). The partition's constraints and views needed no
change. The release 1.2 flat figure of +11.1 ps remains what the router's
simultaneous-switching estimate makes of this loop, and the release note
lists the effect as not analysed.

The other two differences that the plan named were real too, and are fixed in
the same script: flat timing now reads each partition's own file
(``flow/sdc/oce_part_cells.tcl``) for each instance, which gives the 64x64
macros the partition's 10% derate in place of 5% and holds ``bist_mode_q`` in
func and capture only. Neither touched this path: its data path has no macro,
and with ``bist_mode_q`` free the multiplexer's last stage read 49.65 ps
either way.

Differences that remain between the partition alone and in place, by design:
the partition's port budgets, drivers and loads against the top's real cells
and wires; its ideal clock port with a BUFx4 driver against the top's tree;
``scan_in`` and ``scan_out`` bounded at 1.8 ns without hold outside shift
against the top's lockup latches and chain flops; the ``bist_mode`` and
``scan_en`` ports held or budgeted alone against the values and trees that
the top delivers; and the top's tap mode, which has no partition mode. Each
of these touches only endpoints whose worst path starts or ends at a
partition port, and those the comparison lists without judging.

Flat checks that stop
---------------------

The flat target ran each session with ``; ... true``, so a tool error passed.
Sessions are now chained, and each one stops on a driver without parasitics
unless the driver drives nothing and matches a listed pattern with its reason
(``flow/flat_open_outputs.txt``: spare outputs, the unused tie of each
revision bit, unused outputs of full adders). r19 read 2,761 such drivers,
all listed, and none with a load. The 32 ``scan_out`` warnings of r16 came
from the clock latency script, which looked up each port's inner net by the
port's name; the netlist names those 32 nets after their flops, so the chain
ends were left out of the port registers. The script now takes the net that
the port binds to, and each partition counts 222 port registers, up from 218.
The clock latency check then reads +8.9 ps at the slow corner and +11.8 ps at
the fast one at worst (release 1.2: +9.0 and +11.9 ps), within the 15 ps
bound.

Every partition endpoint, alone and in place
--------------------------------------------

``scripts/endpoint_compare.py`` takes the worst path to every endpoint of the
partition alone and of each instance in flat timing, for func, shift, capture
and mbist at both corners. An endpoint whose worst path starts at a register
of the same partition in both analyses is judged, and fails more than 5 ps
worse in place. Endpoints at the partition's ports are written to
``port_endpoints.txt`` and not judged. Summary of r19 (register-to-register
endpoints, flat minus alone, ps)::

    instance   mode     corner check  compared  judged    worst    mean ports worst
    u_part_xi  func     slow   setup      8969    8865     -0.1    0.00      -133.1
    u_part_yi  func     slow   setup      8969    8865     -0.1   -0.00      -543.9
    u_part_xi  func     fast   hold       8961    8864     -0.2    0.01         0.9
    u_part_yq  shift    fast   hold      13317    8897     -0.0   -0.00        -3.7
    u_part_xi  mbist    fast   hold       8995    8897     -0.2    0.01         1.2
    endpoint comparison: pass (limit 5 ps on register-to-register endpoints)

No judged endpoint moved more than 0.2 ps in any of the 64 rows. The largest
port differences are the scan and south inputs, whose alone budgets are
bounds and not the top's real paths. On a flat run of func at the slow corner
with YQ's parasitics left out (``make top-flat-compare-bad``), the flat
session stopped on 22,883 drivers without parasitics, all in YQ, and the
comparison failed on YQ alone (5,983 hold endpoints, worst 139.0 ps worse in
place at a bank's ``ren_in``).

Test controls as data
---------------------

Worst slacks from flat timing and the partition alone (ps)::

    in place  bist_mode mbist slow setup 145.04 hold 43.07
    in place  bist_mode mbist fast setup 502.50 hold 11.22
    in place  scan_en shift slow setup 1654.04 hold 78.42
    in place  scan_en shift fast setup 1983.05 hold 54.49
    alone     bist_mode mbist slow setup 160.80 hold 61.27
    alone     bist_mode mbist fast setup 515.76 hold 26.63
    alone     scan_en shift slow setup 1450.67 hold 31.15
    alone     scan_en shift fast setup 1631.30 hold 14.15

The top's own sign-off, with the partitions as their timing views, read the
same worst setup and hold in mbist and shift as in release 1.2: +51.0 ps and
+5.3 ps over all modes, shift setup +1,013.8 ps.

Bench
-----

``make bench-four-state`` runs the twelve top bench runs in the four-state
simulator, and all pass (20 s), the ``tap`` run among them. The deadline
assertion waits for the first reset, and each failure adds to a counter in
``oce_pkg`` that the bench adds to its errors. A first version of the bench
read the counter through the design's hierarchy, which the sign-off command's
design check refuses (``bench/inside``); one with the counter behind a
``SYNTHESIS`` guard failed its ``rtl/tool_switches`` item. The package
variable passes both, and synthesis keeps nothing of it. With the fit
sequence held over one deadline (``tests/bench/oce_deadline_tb.sv``,
``make bench-deadline-demo``) the run fails in both simulators, with the
assertion as its one error::

    ERROR 1 failed assertions in the design
    %Error: oce_fit_control.sv:437: Assertion failed in oce_deadline_tb.bench.dut.u_fit_control.deadline:
      fit deadline missed: the fit sequence of epoch 1 is still running at epoch cycle 4094

Verilator ends the run at the ``$error`` as the sign-off command builds it, so
the bench's own verdict shows only with its error limit raised; the target
runs it both ways.

Sign-off
--------

::

    SIGNOFF PASS oce_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The first partition run of r19 failed ``design`` on the bench that reached
into the design, and ``record`` on the timed endpoints (40,782 against
36,432, from scan_en and bist_mode now timed). Both runs that passed used
``--record``.

==============================================  ==============  ==============
figure                                          release 1.2     release 1.2.1
                                                (r16)           (r19)
==============================================  ==============  ==============
flat setup, worst mode, slow                    +11.1 ps        +38.9 ps
flat hold, worst mode, fast                     +8.8 ps         +8.8 ps
traced path, alone / flat (ps)                  61.0 / 11.1     68.05 / 68.06
register-to-register endpoints, worst move      not compared    0.2 ps
bist_mode, mbist, in place (setup / hold)       not timed       +145.0 / +11.2
scan_en, shift, in place (setup / hold)         not timed       +1,654 / +54.5
partition setup / hold (sign-off)               +38.9 / +8.8    +38.9 / +8.8
top setup / hold (sign-off)                     +51.0 / +5.3    +51.0 / +5.3
timed endpoints, partition / top                36,432 / 57,204 40,782 / 62,885
==============================================  ==============  ==============

Not checked: the simultaneous switching of gate inputs is not analysed by the
sign-off model, and the one estimate of it (the router's, +11.1 ps on this
loop in place) is kept only in this record.
