r34: make signoff at the commit of the new benches and the top's views
======================================================================

``make signoff`` ran again in a fresh clone, of commit 652e710, with an
empty build folder and nothing else running on the machine. Against run r32
this commit adds the fetch bench's model check, the MBIST aborts at the epoch
merge's bank reads and the top's timing views from the sign-off parasitics
(which ``make signoff`` does not build). It exited 0 after 2 h 1 min 14 s
(``/usr/bin/time -v``, 10.5 GB peak). Excerpt ``runs/r34_make_signoff.txt``.

Every line of run r32's excerpt came out the same: the four verdicts (SIGNOFF
PASS at both partitions, SIGNOFF OPEN at both tops on the ``tdo`` rows), the
four layout digests and both pattern digests matching, every own check and
proof passing and every spoiled copy failing. The new bench lines:

===========================================  ==========================================
bench                                        result
===========================================  ==========================================
fetch bench, model check, both dies          0 mismatches in YQ's fits of epochs 0 to 5
                                             and 159 reference pairs, for both
                                             estimators
fetch bench on the copy with the fault       227 mismatches with XI, XQ and YI busy, 0
                                             with YQ alone, as it must
MBIST aborts at the merge's bank reads,      9 windows and a calibration abort a means,
both dies                                    0 read a fail; 8 meet a word other than
                                             the background
the same on the collar without the mend      8 of 9 windows read a fail, as they must
===========================================  ==========================================

Later commits change documents and run records only. The design stays not
signed off, because both tops are open on ``tdo``.
