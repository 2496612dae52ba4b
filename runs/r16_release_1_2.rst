Run r16: release 1.2 built and signed off in the main build
=============================================================

Both levels rebuilt from the RTL with ECO 1 folded in, the revision cells in
the TAP, spare cells after the last global placement and decaps after the
repair on global routes (commits 0291abb to e53da24). Whole sign-off of both
levels, flat timing, the clock latency check and every own check of
``make final-checks``. Every stage ran on eight threads.

First pass
----------

The partition came through its first sign-off with every check passing but
``record``, whose cell area had grown by the spares (3,323.4 against
3,251.3 um2). Its first build had named each group's tie cell and tie net
alike (``spare_000_tie``), which the netlist readers of ``rtl``,
``equiv``, ``power`` and ``gatesim`` refused and which left 35 nets without
parasitics. The nets are now named ``spare_NNN_low``.

The top passed every check but ``levels`` (the partition's stale report) and
``record``. Flat timing then failed the clock latency check at the fast
corner::

    fast   u_part_xi    190.9   198.6   202.9   +16.4  FAIL
    fast   u_part_xq    189.8   197.4   201.7   +15.2  FAIL
    fast   u_part_yi    184.6   192.2   196.5   +10.0  pass
    fast   u_part_yq    185.0   192.6   196.9   +10.4  pass

With the partition rebuilt around its spares and decaps, its port registers
came 7 to 10 ps later against the top's registers than in release 1.1, and
each partition still had the clock pin buffer that run r09 set for the older
layout. The
same shift made hold at XI's and XQ's detector inputs the thinnest in the
design: +2.3 ps at ``xi_dec_context[2]`` and +1.9 ps in scan capture, against
the partition's 61.3 ps input hold from its fast view.

Change
------

XI and XQ lose their clock pin buffers (``PARTITION_CLOCK_BUFFERS``), since
they were the two late ones at both corners. Their port registers are then
clocked one buffer earlier, which also gives their detector inputs more hold.
Nothing else changed, and the partition's layout stayed as it was.

Results
-------

::

    SIGNOFF PASS oce_part: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS oce_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    flat timing: pass (func slow setup 11.1 ps, fast hold 8.8 ps)
    clock latency at the partitions: pass (bound 15 ps), worst +9.0 ps slow, +11.9 ps fast
    layout digest: oce_top matches tapeout/oce_top.digest (483084 cells, 15 base layers)
    IDCODE 1ce01f0f, version 1

Both runs used ``--record``, so runs/signoff.csv holds their figures. The
sign-off excerpts are r16_signoff_oce_part.txt and r16_signoff_oce_top.txt,
and the placement pictures with spares and decaps r16_oce_part_spares.png and
r16_oce_top_spares.png.

=============================================  =====================  =====================  =====================
figure                                         release 1.1 (r13,      r16, first pass        r16
                                               r14)
=============================================  =====================  =====================  =====================
partition setup / hold (sign-off)              +28.1 / +9.5 ps        +38.9 / +8.8 ps        +38.9 / +8.8 ps
top setup, slow corner                         +50.9 ps               +111.8 ps              +51.0 ps (solver
                                                                                             multiplier)
top hold, fast corner                          +4.2 ps                +1.9 ps                +5.3 ps
flat timing setup / hold                       +28.0 / +8.7 ps        +11.1 / +8.0 ps        +11.1 / +8.8 ps
clock latency, worst slow / fast               +2.8 / +9.7 ps         +12.3 / +16.4 ps       +9.0 / +11.9 ps
static drop, partition / top VDD               0.32 / 1.33%           0.32 / 1.33%           0.32 / 1.33%
power, partition / top                         49.8 / 214.9 mW        49.8 / 215.2 mW        49.8 / 215.0 mW
placed cells, partition / top                  20,972 / 26,933        21,258 / 26,160        21,258 / 26,160
spare cells, partition / top                   none                   455 / 1,066            455 / 1,066
decaps, partition / top                        none                   3,032 / 29,922         3,032 / 30,411
SLVT share, partition / top                    8.0 / 10.1%            7.7 / 7.1%             7.7 / 7.1%
hold buffers, partition / top                  1.06 / 1.78%           1.77 / 1.51%           1.77 / 1.64%
=============================================  =====================  =====================  =====================

Top setup is back to release 1.1's figure: the first pass's +111.8 ps came
from a tree whose partition clocks arrived later, and the worst path is now
the solver's multiplier again. Top hold is better than release 1.1's.

Flat setup lost margin, +11.1 against +28.0 ps. The path runs inside XI,
from a statistics lane's read register into its bank's write data. Timed
alone, with the same netlist, parasitics and func constraints, the partition
reads that path at +59.5 ps and its worst at +35.2 ps; in the flat run its
data path is 861 ps long against 813 ps alone. The 48 ps gap lies in the
data cells and was not traced in this run, so it stays open.

Not checked
-----------

The dynamic drop is not analysed. The decap capacitance is an estimate from
the kit's input capacitance and fin counts. The spare cells were not
exercised by a metal change; only the check's copy with one used spare flop
was made.
