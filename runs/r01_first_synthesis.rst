r01: first synthesis and placement at TAPS = 5
==============================================

The first synthesis of the whole RTL, with every register kept and flops
restricted to those with a scan twin, gave 15,919 standard cells for the
partition (9.8% SLVT) and 13,566 for the top's own logic (5.0% SLVT), against
the planned 25,000 and 15,000. The fitted tap count is the parameter that
moves size most, and the specification allows 3 to 7.

The least-squares sums grow with ``TAPS(TAPS+1)/2 + TAPS`` terms (20 at five
taps, 35 at seven), and so do the solver's load and work buffers. Seven taps
come nearest to both planned counts, so ``TAPS`` was set to 7 (run r02).

Placed timing at the top missed by 127 ps::

    -126.8      7  scan_en                         u_part_yq/scan_en
     -98.1     23  u_solver.operand_y[14]$_DFF_P_/QN  u_solver.u_datapath.product_high[31]$_DFF_P_/D

The first was a port budget on the partitions' scan_en that left no room for
the south channel; the partition's scan_en budget was re-derived per mode. The
second is the solver's partial-product stage, which later placements meet or
miss by a few picoseconds (r02, r03).
