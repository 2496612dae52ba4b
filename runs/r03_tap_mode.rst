r03: tap mode at the top
========================

With the exclusive pairs left out of the crossing bounds, tap mode showed the
next path: the TAP controller's state decode into the 199-bit BIST_STATUS
shift register, 36 levels deep, against the 1.8 ns crossing bound. In tap mode
that register runs on clk while the controller runs on tck, so the decode is
a real crossing. The decodes are now registered from the next state, which
keeps their timing in the shift sequence and leaves a fanout tree after the
register.

=====================  ==========  ==========
mode (top, placed)     r02 (ps)    r03 (ps)
=====================  ==========  ==========
func, capture, mbist   +11.1       -23.1
shift                  +1,305      +1,301
tap                    -895.3      -23.1
=====================  ==========  ==========

The worst path in every timed mode is now the solver's partial product
(``u_solver.operand_y[14]`` to ``u_datapath.product_high[34]``, 22 levels),
23 ps short after placement, which is within the 47 ps the placement stage
allows. It moves by placement alone between runs (+11 ps in r02).

Capture and shift first failed at -8,689 ps after the change, because the
case analysis that holds the TAP controller in Run-Test/Idle during scan did
not reach the new decode registers. They are now held low there too.
