Run r20: make signoff of release 1.2.1 from a clean checkout
============================================================

``make signoff`` in a fresh clone of commit 898e885, with an empty build
folder, on eight threads as ``tools.mk`` fixes. It took 41.5 minutes, with a
CI run beside it for the last part. The clone does not stand beside the
locked limits, so the lock check there is N/A; in the main checkout it passes
(run r19 and the release bars below).

Results
-------

Both levels were rebuilt from the RTL to the same DEF and GDS as runs r16 and
r18, byte for byte, so the digests committed at release 1.2 matched, and the
figures of both sign-offs are those of run r19::

    SIGNOFF PASS oce_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    layout digest: oce_part matches tapeout/oce_part.digest (109743 cells, 15 base layers)
    layout digest: oce_top matches tapeout/oce_top.digest (483084 cells, 15 base layers)

The ``record`` check passed at both levels against runs/signoff.csv as r19
left it. Every own check of ``make final-checks`` passed, and each bad input
failed as it must:

==========================================  ===============================================
check                                       result
==========================================  ===============================================
decision in to statistics written           5 cycles at most, limit 8
SLVT share                                  7.7% partition, 7.1% top
hold buffers                                1.77% partition, 1.64% top of the cell area
flat timing, every mode and corner          setup +38.9 ps, hold +8.8 ps
the same with YQ's parasitics left out      the session stops on 22,883 drivers without
                                            parasitics, all in YQ
clock latency at the partitions             +8.9 ps slow, +11.8 ps fast at worst (bound 15)
partition endpoints alone and in place      worst move 0.2 ps; fails on YQ alone with its
                                            parasitics left out
bist_mode (mbist) and scan_en (shift)       as r19, +145.0 / +11.2 ps and +1,654 /
in place, setup and hold                    +54.5 ps
floorplan and scan check                    577 and 1,802 items passed
the same on a copy with a used spare flop   fails at both levels with that one fault
scan shift on the final netlists            32 chains of 700 to 702, both patterns
four-state reset check, final netlists      pass, and its bad copy fails
MBIST through the TAP, final netlists       clean run and 22 planted faults pass;
                                            IDCODE 1ce01f0f, version 1
MBIST controller unit benches               pass on ``rtl/``
top bench in the four-state simulator       12 of 12 runs pass
forced deadline miss                        fails in both simulators, the assertion
                                            its one error
tapeout digest                              both levels match; a copy with one cell
                                            moved by one site fails at both levels
==========================================  ===============================================

The flat timing reports, the endpoint table and the test controls' slacks
came out the same as r19's, line for line. The excerpt is r20_make_signoff.txt.

Release bars
------------

``signoff run --release`` in the main checkout, on the same files::

    SIGNOFF PASS oce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

Both include the lock and ``record`` checks. ``make views`` at commit fd9c7d5
then wrote 28 views from the layouts and sign-off runs of r19, and every
read-back check passed (the shipped SDC of each mode timed every endpoint as
the project's SDC does at the slow corner).

CI (``.ci/run`` with an empty HOME) passed 16 of 16 steps on a clean clone of
fd9c7d5 in 13 minutes, beside this run.
