Ontario-CE integration notes
============================

Ontario-CE is delivered as one hard block, ``oce_top``, a 5:1 strip that sits
between the detector array on its north edge and the equalizer on its south
edge. It contains four copies of the hardened partition ``oce_part`` in
orientation R0 and the shared top logic in the middle. These notes are for the
team that places the block in the DSP.

Floorplan
---------

From west to east the strip holds a narrow pin strip for the west-edge
interfaces, the partitions XI and XQ, the top logic with its two macros, and
the partitions YI and YQ. The partitions stand 4.32 um below the north edge,
and each detector pin lies on the north edge right above the partition pin
that it belongs to, within that partition's span, with one buffer between
them in a strip of rows. A horizontal top-level channel along the south edge carries the solver,
MBIST and scan buses of the outer partitions past the inner ones, and the west
pins' signals to the top logic. The south edge has no pins.

==============================  =========================================
edge                            pins
==============================  =========================================
north, within each partition    ``T_smp_*``, ``T_dec_*``, ``T_ref_*``
north, centre                   ``clk``, ``rst_n``
west                            ``reg_*``, ``scan_*``, ``tck``, ``tms``,
                                ``tdi``, ``tdo``, ``trst_n``
south                           none
==============================  =========================================

The detector links are abutted: the block expects them to arrive 330 ps after
the clock and to leave 330 ps before it, measured at the pins against the mean
clock arrival at the block's port registers.

Clocks and resets
-----------------

``clk`` enters at the north centre and runs from the top logic east and west
along the south channel to each partition's clock pin at the centre of its
south edge. The top balances its own registers against the partitions'
internal insertion delay. ``reg_clk`` and ``tck`` are asynchronous to ``clk``
and to each other. All three resets are asynchronous inputs with a
synchronizer inside, and each may be asserted alone (see the specification's
reset section for lengths and effects).

Power
-----

Partitions have rails on M1 and M2, straps on M5 and M6 and their supply pins
on M6. The top adds straps on M7, M8 and M9 and is fed from bumps on M9, each
rail's bumps 50 um apart along the strip, the two rails offset by half a
pitch, in two rows at a quarter and three quarters of the block's height
(y = 28.08 and 84.24 um). The bump map must keep these places, since the
top's grid was built and its drop measured for them. The static drop budget of 2.4% at the workload's power is split into
2.0% for the top's grid and 0.4% for a partition's own grid.

Test
----

The block has 32 scan chains between ``scan_in[31:0]`` and ``scan_out[31:0]``
on the west edge, shifted at 200 MHz on ``clk`` with ``scan_en`` high and
``test_mode`` set through the TAP. Memory BIST runs at speed on ``clk``; it is
started and read through the TAP (IEEE 1149.1, no boundary scan). For the
test team, the specification's Test section gives the modes, the chain
structure, the March C- sequence, the TAP instructions and the layout of
BIST_STATUS, and the hand-off views carry the chain listings of both levels
(each chain's flops in shift order, with their scan pins and places).

Hand-off views
--------------

``make views`` writes, under ``build/views/``, the GDS, final netlist, SPEF
and scan chain listing of each level, the partition's LEF abstract and its
Liberty for the slow, typical and fast corners, and the SDC of each mode with
the Tcl files that they source. The SPEF is one extraction, since the kit
has one set of RC rules for every corner.
