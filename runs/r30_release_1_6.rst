r30: both dies laid out from the mended RTL, and the tdo budget against the rising edge
=======================================================================================

Run r30 is the main checkout's build of release 1.6: both levels of both dies
from the RTL of commit 4ec6a28 (the abort flag in ``rtl/``, the fit fetch,
collar and TAP mends, versions 3 and 9) and the constraints of 7fdb588 (tdo
timed against the rising edge of ``tck``), each signed off with ``--record``,
each die's own checks, and both test programs. Three layouts needed a second
pass, each on a finding of sign-off or of the project's own checks:

=======================  =========================================  ==========================================
finding                  cause                                      fix, and the figure after it
=======================  =========================================  ==========================================
endpoint comparison      ``scan_out[6]`` of the new 1.06 GHz        every such output buffered alone
failed on the 1.06 GHz   partition shared its net with a collar's   (PORT_ISOLATION, as on the grade), 16
die: mbist hold of a     ``expected`` register, and the top's       outputs (b5f4cd0); the comparison passes
collar register 50.4 ps  lighter load sped the port buffer
worse in place than
alone
grade top: hold -0.025   YI's and YQ's detector inputs 1.0 to 2.7   delay cells at YI's and YQ's detector
ps at                    ps at the fast corner in a one-corner      inputs (6853e92); a routed hold margin of
``yq_dec_context[4]``    session, above 8 ps in the router's own    6 ps changed nothing, since the router saw
(func, mbist, tap)       two-corner timing                          no miss; hold +2.5 ps after
1.06 GHz top: port       the top's tree came out longer (385.6 ps   one more clock buffer at each partition's
registers 27 ps before   mean at the slow corner by the clock       pin (ef54674); flat timing -11.3 to +3.8
the top's mean at the    stage's estimate)                          ps after
slow corner (bound 15
ps)
=======================  =========================================  ==========================================

Sign-off, the main checkout (excerpt ``runs/r30_signoff.txt``):

=============  ==========  ======================================================================
level          verdict     notes
=============  ==========  ======================================================================
oce_part       PASS, 28    setup +36.1 ps, hold +7.8 ps, drop 0.32%, 50.0 mW
oce_top        OPEN, 28    slack open on tdo alone (-0.205 ns, 0.38 ns from the falling edge);
                           setup +31.3 ps, hold +3.4 ps, drop 1.34%, 216.1 mW
oce_part_1200  PASS, 28    setup +48.2 ps, hold +7.7 ps, drop 0.363%, 56.8 mW
oce_top_1200   OPEN, 28    slack open on tdo alone (-0.206 ns, 0.38 ns from the falling edge);
                           setup +22.2 ps, hold +2.5 ps, drop 1.52%, 245.1 mW
=============  ==========  ======================================================================

The tdo path (``u_tap.tdo`` to the pin) is a falling-edge flop, a buffer,
an inverter and two repeaters: at the slow corner the pin changes 0.38
ns after the falling edge at the ``tck`` pin on the 1.06 GHz top and 0.38 ns
on the grade, so the chip keeps 9.62 and 9.62 ns of its 10 ns before
the rising edge. The constraint's reference is the mean clock arrival with
the 28 ps of setup uncertainty, hence the slacks of -0.19 to -0.21 ns. It is
the only failing output of 346 in every mode and corner; the pending rows
cover the slack check's output items, which are per mode and corner.

The own checks of both dies pass: flat timing with tdo on its own line,
the clock latency at the partitions, the endpoint comparison, the floorplan
and scan checks with their spoiled copies, 32 chains shifting, the MBIST
simulation through the TAP with 22 planted faults (IDCODE 3ce01f0f and
9ce01f0f), the four-state reset check, the bench in four states, and the
grade's link layers. The tests of the three faults fail on the RTL before
the mends and pass after them (commit 5e92073). CI on a clean clone of
b5f4cd0 passed 34 of 36 steps in 28 min 44 s, beside two sign-off runs; the
two MBIST unit benches stopped on the new ``abort`` pin, which 519337c
connects.

The test programs were generated from the final netlists (table in the
README). The grade's proof also ran here (``make program-proof-grade``, four
jobs): every pattern through its STIL with 0 mismatches in 49.9 and 71.5
million strobes, the bad copies failing, 216 of 216 detected and 60 of 60
chain defects failing in both sets, and 200 of 200 sampled faults a set
proven undetectable. Revision 3's proof ran only in run r31.

``make views`` ran on these layouts in the main checkout (31 views a die, 52 view checks without a fault). Not run in r30: the release bars (``--release``).
