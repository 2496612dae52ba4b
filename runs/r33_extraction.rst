r33: the router's extraction against sign-off's
================================================

The grade's top needed delay cells at its YI and YQ detector inputs in run
r30, because sign-off read hold there at -0.025 ps while the router's own
two-corner timing put the same inputs above 8 ps, and a larger routed hold
margin changed nothing. This run traced that gap on run r30's layouts in the
main checkout, at commit 3c21945, and looked at what it means for the timing
views. Nothing was laid out again. Excerpt ``runs/r33_hold_paths.txt`` (the
path on both extractions, and sign-off's own report).

What was run
------------

* The grade top's final database, timed in the flow's two-corner session at
  the fast corner, with the router's ``final.spef`` read once and read once
  for each corner, then the same session with sign-off's ``FF.spef``. The
  path is ``xi_dec_context[4]`` to ``u_part_xi``, sign-off's worst hold at
  the top.
* The router's ``final.spef`` and sign-off's ``SS.spef`` of all four levels,
  compared net by net (total capacitance and the sum of resistors).
* The grade partition extracted again by the router with the kit's via
  resistances set on the cut layers, and by the open-source extractor that
  sign-off runs, with and without them.
* Each level's timing views of the slow and fast corners, written as the
  ``abstract`` stage writes them but from sign-off's parasitics of that
  corner, and compared arc by arc with the flow's views (first value of each
  table).

Findings
--------

===================================  ===============  ==============  =========
``xi_dec_context[4]`` hold, fast     router's SPEF    sign-off SPEF   sign-off
===================================  ===============  ==============  =========
SPEF read once                       +7.53 ps
SPEF read for each corner            +7.53 ps
launch reference clock arrival       155.95 ps        157.0 ps        157.0 ps
capture clock at ``u_part_xi/clk``   102.48 ps        108.50 ps       108.5 ps
slack                                +7.53 ps         +2.46 ps        +2.5 ps
===================================  ===============  ==============  =========

Reading the SPEF for each corner changes nothing here: the kit has one set of
RC rules and the session annotates both corners. With sign-off's parasitics
the same session reads sign-off's slack, so the whole gap lies in the
extraction. The capture clock reaches the partition 6 ps later on sign-off's
parasitics, mostly in the tree's last buffer and its net.

==============  ================  ===================  ==================
level           capacitance       resistance           nets over 5 fF,
                (router against   (router against      median capacitance
                sign-off)         sign-off)            difference
==============  ================  ===================  ==================
oce_part        +10.8%            -2.0%                +7.9%
oce_part_1200   +11.0%            -2.0%                +7.8%
oce_top         +9.5%             -1.5%                +4.4%
oce_top_1200    +8.8%             -1.6%                +4.4%
==============  ================  ===================  ==================

Setting the cut layers' resistance in the router's session changed its
extraction in no net. The open-source extractor with the kit's via
resistances reproduced sign-off's ``SS.spef`` exactly, and without them gave
less than half of the router's resistance. The router therefore counts via
resistance of its own, a little below the kit's, and more capacitance. Of
the router's settings only the cut layers' resistance was tried.

Timing views, arcs from sign-off's parasitics minus the flow's (ps):

==============  ======  ===================  ===============  ===============
level           corner  clock-to-output      setup            hold
==============  ======  ===================  ===============  ===============
oce_part        ss      -10.8 to -0.9        -4.9 to +2.5     -2.3 to +0.9
oce_part        ff      -4.2 to -0.3         -1.1 to +1.0     -0.9 to +0.5
oce_part_1200   ss      -9.5 to -0.1         -3.0 to +1.8     -1.9 to +1.4
oce_part_1200   ff      -3.8 to +0.3         -1.5 to +0.9     -0.6 to +0.7
oce_top         ss      -20.4 to +8.2        -27.1 to -2.2    +4.4 to +25.9
oce_top         ff      -6.1 to +6.7         -14.2 to +0.6    +3.5 to +13.8
oce_top_1200    ss      -26.3 to +9.0        -29.8 to +0.9    +1.4 to +27.9
oce_top_1200    ff      -9.3 to +8.5         -13.8 to +4.0    +2.5 to +13.7
==============  ======  ===================  ===============  ===============

The top's views understated the hold needed at every input, by up to 13.8 ps
at the fast corner (``reg_wdata[15]``, whose requirement stays negative) and
3.5 ps at the detector inputs. The partition's views differ by less, and in
the direction that is pessimistic for setup at the top.

Fix and what stays
------------------

The top's views go to the chip with sign-off's SPEF, so from commit 900c863
the ``abstract`` stage writes each of the top's views from the sign-off run's
parasitics of its corner (the views above). The partition's views stay on
the router's extraction, because the tops were laid out and signed off
against them. Flat timing of each die reads both levels' sign-off parasitics
and the full partition netlists, and it passes hold at every mode and corner
(+3.4 ps worst, run r30), so the difference is covered at the partitions'
ports.

Left as they are: the flow's own timing and the routed repair still work on
the router's extraction, so the repair's 2 ps hold margin is not a sign-off
margin, and at ``xi_dec_context[4]`` it stood 5 ps high. A layout run that
repairs against sign-off's extraction, or with a hold margin that covers the
gap, would change every layout, and was not made.
