r02: TAPS = 7, both levels placed
=================================

With seven taps the partition synthesizes to 19,249 cells (3,924 um2, 9.6%
SLVT) and the top to 15,103 (4.4% SLVT). The partition's outline is
92.88 x 90.72 um at 52% of cells and macros over the core (53.0% placed),
and the top is a 540 x 108 um strip. Placed worst slack is +17.4 ps at the
partition and +11.1 ps at the top in func, capture and mbist.

The top's tap mode missed by 895 ps on the register port's read data::

    Startpoint: u_reg_port.u_front.reg_rdata[25]  (clocked by reg_tree_test)
    Endpoint: reg_rdata[25] (output port clocked by reg_tree_func)
                     1800.0 1800.0   max_delay
                    -2200.0 -400.0   output external delay
                            -895.3   slack (VIOLATED)

The two sources of the register-port clock mux are physically exclusive, but
the crossing bounds between clock families were set on them too, and the
bound took precedence over the group. Run r03 leaves the exclusive pairs out
of the crossing bounds.

Global routing estimated 9 overflowed gcell edges at the top, all in the
south channel near the top logic; it is to be read again after the clock
tree.
