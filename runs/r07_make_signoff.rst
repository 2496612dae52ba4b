r07: make signoff from a clean checkout
=======================================

``make signoff`` ran in a fresh clone of commit 2e48ead with an empty build
folder (36 minutes on this machine): both levels from RTL to GDS, the whole
sign-off of each, then the project's own checks on the final layouts. It
ended with exit status 0. Both levels give SIGNOFF PASS, and the record check
found the top's figures within 2% of ``signoff.csv``. The partition's and the
top's final DEF and GDS came out byte for byte the same as those of r06, so
the figures of r06 stand for this build. The lock check was not applicable
there, because a clone outside the project's own folder has no locked limits
beside it to compare; the other checks ran as in r06.

The own checks passed: decision latency (5 cycles), SLVT share (8.0% and 7.9%),
hold-buffer share (1.06% and 2.27%), flat timing in every mode at both corners
(setup +28.1 ps, hold +1.6 ps at the worst), the floorplan and scan check of
both final DEFs, the scan shift simulation through all 32 chains, and the
four-state reset and MBIST simulations on the final netlists, with the
four-state check's planted fault seen to fail. Excerpt: ``r07_make_signoff.txt``.
