Run r10: one buffer at each partition's clock pin
===================================================

Commit 127af25 (layout) with the sign-off of the same layout. Whole sign-off of
both levels, ``make top-ir-scratch``, flat timing and the clock latency check.

Change
------

Run r09 showed that the clock stage's estimate is 4 to 18 ps off the routed
layout, and that the partitions with one buffer at their clock pin (XQ, YI)
came level with the top's registers at both corners while those without (XI,
YQ) came 14 and 19 ps early at the slow corner. Every partition's pin now gets
one BUFx4f (SLVT) as a setting of the flow, and the stage only reports its
estimate.

Results
-------

The partition (same GDS as r04) passes the whole sign-off again with the
outline goal of the copied limits: SIGNOFF PASS, 29 checks. The top:

::

    SIGNOFF FAIL oce_top (not signed off): 27 passed; failed: record; open: power, ir

``record`` fails only because the recorded figures are r06's (renewed with
``--record`` on this layout). ``power`` and ``ir`` stop on the locked limits'
entry for the 128x64 macro that the design no longer has (``signoff/pending``);
on a build copy of the limits without that line the same checks pass:

::

    drop/VDD: 1.3281 % (at most 2), 9.3 mV at u_part_yq (542.351, 77.443)
    drop/VSS: 1.3401 % (at most 2), 9.38 mV at u_part_xi (77.363, 76.207)
    figures: power_mw=214.89

Flat timing passes in all five modes at both corners, and the latency check:

::

    corner group        mean  offset from the top's mean
    slow   u_part_xi   291.6   +3.5
    slow   u_part_xq   286.6   -1.5
    slow   u_part_yi   289.9   +1.8
    slow   u_part_yq   289.3   +1.2
    slow   top         288.1
    fast   u_part_xi   194.4   +8.3
    fast   u_part_xq   186.5   +0.4
    fast   u_part_yi   191.7   +5.6
    fast   u_part_yq   193.7   +7.6
    fast   top         186.1
    clock latency at the partitions: pass (bound 15 ps)

No detector input carries a delay cell, and no measured path asks for one: the
tightest detector input, xi_dec_context[1], keeps +7.3 ps of hold at the fast
corner (+2.8 ps with 264 HB2 cells in r06).

=================================  ============================  ==========================
figure                             r06                           r10
=================================  ============================  ==========================
setup, worst mode, SS              +59.4 ps                      +103.9 ps
hold, worst mode, SS / FF          not recorded / +2.8 ps        +28.1 / +5.9 ps
hold at the detector inputs, FF    +2.8 ps (HB2 cells)           +7.3 ps (BUFx2)
flat timing, setup / hold          +28.1 / +1.6 ps               +28.0 / +5.9 ps
partitions' offset from the top    up to 80.6 ps (YI, SS)        3.5 ps SS, 8.3 ps FF
skew between the partitions        18.2 ps                       5.0 ps SS, 7.9 ps FF
clock-pin slew, port skew          42.4 ps, 28.6 ps              42.0 ps, 21.3 ps
static drop                        1.58% (25 um bumps)           1.34% (50 um grid)
global route overflow              6 tracks                      0
hold buffers, SLVT                 2.27% (3.0% with HB2), 7.9%   3.14%, 8.4%
cells                              15,199 synthesized, 25,206    16,394 synthesized, 27,097
                                   placed, 3,785 um2             placed, 4,055 um2
=================================  ============================  ==========================

Not checked here: the release bars (``--release``) and a rebuild from a clean
checkout, which follow as runs r11 and r12.
