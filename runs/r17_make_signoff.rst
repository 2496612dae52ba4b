Run r17: make signoff of release 1.2 from a clean checkout
==========================================================

``make signoff`` in a fresh clone of commit 97d2a8e, with an empty build
folder, on eight threads as ``tools.mk`` fixes. It took 31.5 minutes. The
clone does not stand beside the locked limits, so the lock check there is
N/A; in the main checkout it passes (run r16 and the release bars below).

Results
-------

Both levels were rebuilt from the RTL to the same DEF and GDS as run r16,
byte for byte, so the digests committed from r16 matched, and the figures of
both sign-offs are those of r16::

    SIGNOFF PASS oce_part: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oce_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
    layout digest: oce_part matches tapeout/oce_part.digest (109743 cells, 15 base layers)
    layout digest: oce_top matches tapeout/oce_top.digest (483084 cells, 15 base layers)

Every own check of ``make final-checks`` passed, each bad copy failed as it
must:

==========================================  ===============================================
check                                       result
==========================================  ===============================================
decision in to statistics written           5 cycles at most, limit 8
SLVT share                                  7.7% partition, 7.1% top
hold buffers                                1.77% partition, 1.64% top of the cell area
flat timing, every mode and corner          setup +11.1 ps, hold +8.8 ps
clock latency at the partitions             +9.0 ps slow, +11.9 ps fast at worst (bound 15)
floorplan and scan check                    577 and 1,802 items passed
the same on a copy with a used spare flop   fails at both levels with that one fault
scan shift on the final netlists            32 chains of 700 to 702, both patterns
four-state reset check, final netlists      pass, and its bad copy fails
MBIST through the TAP, final netlists       clean run and 22 planted faults pass;
                                            IDCODE 1ce01f0f, version 1
MBIST controller unit benches               pass on ``rtl/``
tapeout digest                              both levels match; a copy with one cell
                                            moved by one site fails at both levels
==========================================  ===============================================

The excerpt is r17_make_signoff.txt.

Release bars
------------

``signoff run --release`` passed at the partition in the main checkout, on
the same files (29 checks, the lock included), and at the top (30 checks)::

    SIGNOFF PASS oce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS oce_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
