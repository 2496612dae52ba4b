Run r12: release bars and hand-off views
==========================================

In the clone of run r11, advanced to commit 54e7140 (one bench check more; the
layouts are r11's, which are r10's): ``signoff run --release`` at both levels,
then ``make views``. Excerpt: r12_release.txt.

The partition passes the release bars: SIGNOFF PASS, 28 checks, nothing open.
The top fails them on exactly the two checks that stand open in
``signoff/pending``, power and ir, since the release bars allow nothing open;
the other 27 checks pass, among them the bench with the new check, coverage,
mutants (29 of 30, and every control mutant) and record. The reason is the
locked limits' entry for the fakeram7_128x64 macro that the design no longer
has; on a build copy without it the same checks pass (runs r10 and r11).
Release 1.0 therefore goes out with the top not signed off.

``make views`` wrote 31 views and their manifest (``MANIFEST.csv``, commit
54e7140 on every row, each layout, GDS and mode SDC the one that sign-off
read): GDS, sign-off netlist, LEF and timing views of both levels (the
partition at slow, typical and fast, the top at slow and fast), SPEF at each
extracted corner, the SDCs of every mode with the files they source, and the
top's listing of all 32 chains. Each LEF, timing view and mode SDC was read
back in the router on the level's netlist without an error or an unmatched
name. The manifest notes that the SDCs source the sign-off command's SDC procedures,
which the views do not hold.
