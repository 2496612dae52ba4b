Run r13: the top rebuilt with every shape inside its outline
============================================================

Layout of commit 78a4bde (floorplan) with the limits of commit a69b8ab, whole
sign-off of both levels, flat timing and the clock latency check on the new
top. The partition's layout did not change (its DEF and GDS are byte for byte
those of r10 and r11).

Cause and change
----------------

Release 1.0's top stood past its own outline in the layout itself. The north
pins were placed centred on the die edge, so they reached 0.042 um into the
detector array. The core started at the die's south edge, so the lowest
row's VSS rail (M1 and M2, 0.018 um wide, centred on the edge) and the via
stacks from it to the M5 straps reached up to 0.023 um below the die, and the
grid extended the M9 straps 0.009 um past the rail. A read of the grid's
database found 840 supply shapes and 733 pins outside the die.

The north pins are now forced inside the die as clk and rst_n already were,
and the core starts two rows (0.54 um) above the south edge
(``CORE_MARGIN_SOUTH``), so the lowest rail lies at y = 0.54 um and every
strap ends inside. After the grid stage no supply shape and no pin lies
outside the die. The bump sources that ``scripts/bump_sources.py`` writes
from the grid's DEF came out the same as before.

The locked limits no longer name the removed 128x64 macro, so the two pending
rows and ``make top-ir-scratch`` are gone and the whole sign-off runs power
and ir itself.

Results
-------

The top passes every check of the sign-off command but two that followed
from the run order: ``levels`` read a partition report older than the RTL
changes after freeze (the partition's own run at r13 then passed), and
``record`` had no power figure and the older setup figure. Both were renewed
(``--record`` on slack, exceptions and power, runs/signoff.csv).

::

    SIGNOFF PASS oce_part: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF FAIL oce_top (not signed off): 28 passed; failed: levels, record
    drop/VDD 1.3307 % (at most 2), 9.31 mV at u_part_yq (542.351, 77.443)
    drop/VSS 1.3079 % (at most 2), 9.15 mV at u_part_xi (77.363, 76.207)
    power total 214.9 mW on the run test=workload, mode func, corner TT

=============================================  ==============================  ==============================
figure                                         r10                             r13
=============================================  ==============================  ==============================
setup, slow corner (sign-off)                  +103.9 ps (epoch timer)         +60.9 ps (XI scan_out[3] to
                                                                               scan_lockup_4)
hold, fast corner (sign-off)                   +5.9 ps                         +5.9 ps
flat timing, setup / hold                      +28.0 / +5.9 ps                 +28.0 / +8.7 ps
clock latency at the partitions, slow / fast   +3.5 / +8.3 ps                  +2.8 / +9.7 ps
static drop VDD / VSS                          1.33 / 1.34%                    1.33 / 1.31%
power of the workload                          214.9 mW (build copy)           214.9 mW
placed cells, cell area                        27,097, 4,054.7 um2             26,911, 4,075.1 um2
hold buffers (flow report)                     1,573, 127.4 um2                931, 72.7 um2
core area                                      62,352 um2                      62,050 um2
shapes outside the die (grid stage)            840 supply, 733 pins            0
=============================================  ==============================  ==============================

The setup figure moved by 43 ps, more than the two rows alone account for.
The floorplan change places the whole top again, and the worst path is now a
wire: partition XI's ``scan_out[3]`` to the lockup latch at the start of its
top segment, which placement put at x = 251.5 um (217.2 um in r10). That
path is a scan link timed at the functional clock in every mode but shift,
and it keeps 60.9 ps. The epoch timer path of r10 is no longer the worst.

Not run here: the scan, four-state and MBIST simulations on the new final
netlists, and the views, which run in the clean rebuild (r15).
