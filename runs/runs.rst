Runs
====

Each row is a flow run that decided something. Setup slack is at the slow
corner (SS, 0.63 V, 100 C) and hold slack at the fast corner, in the worst of
func, capture and mbist. Placed rows have ideal clocks and estimated wire
parasitics; routed rows are the sign-off command's figures on extracted
parasitics. Cells count standard cells without taps and fill. "part 1200"
and "top 1200" are the 1.2 GHz grade's levels ``oce_part_1200`` and
``oce_top_1200``.

=====  ========  ===========  ========  ===============  =========  =========  ==========  ===========================
run    commit    level        stage     WNS / TNS (ps)   hold (ps)  overflow   DRC         cells, area
=====  ========  ===========  ========  ===============  =========  =========  ==========  ===========================
r01    a7a6d62   oce_part     placed    +17.4 / 0        not run    0 (est.)   not run     15,919 (TAPS = 5)
r01    a7a6d62   oce_top      placed    -126.8 / -1,879  not run    not read   not run     13,566 (TAPS = 5)
r02    2bc63c7   oce_part     placed    +17.4 / 0        not run    0 (est.)   not run     19,249, 3,924 um2, 53.0%
r02    2bc63c7   oce_top      placed    +11.1 / 0;       not run    9 edges    not run     15,103, 3,538 um2
                                        tap -895.3                  (est.)
r03    d393ed9   oce_part     placed    +17.4 / 0        not run    0 (est.)   not run     19,244, 53.0%
r03    d393ed9   oce_top      placed    -23.1 / -69.2;   not run    not read   not run     15,199
                                        shift +1,301
r04    6423bee   oce_part     routed,   +28.1 / 0        +9.5       0          0           20,972 placed, 3,251 um2,
                              signed                                                           54.1%
r05    13e4ee5   oce_top      routed    -75;             -10.4      2 edges    0           25,050 placed, 3,752 um2
                                        tap -8,340                  (grt)
r06    bf0152d   oce_part     routed,   +28.1 / 0        +9.5       0          0           20,972 placed, 3,251 um2,
                              signed                                                           same GDS as r04
r06    98676c3   oce_top      routed,   +59.4 / 0        +2.8       6 tracks   0           25,206 placed, 3,785 um2
                              signed                                (grt)
r07    2e48ead   both         make      as r06           as r06     as r06     0           same DEF and GDS as r06
                              signoff,
                              clean
r08    3855fb7   oce_top      routed,   +68.1 / 0        +4.1       0          0           16,394 synthesized,
                              signed                                                           4,023 um2; drop 2.35%
r09    b900321   oce_top      routed,   +84.6 / 0        +6.7       0          0           4,055 um2; drop 1.34%
       + grid                 signed
r10    127af25   oce_top      routed,   +103.9 / 0       +5.9       0          0           16,394 synthesized,
                              signed                                                           27,097 placed, 4,055 um2;
                                                                                               drop 1.34%
r10    127af25   oce_part     signed    +28.1 / 0        +9.5       0          0           same GDS as r04
r11    64e1250   both         make      as r10           as r10     as r10     0           same DEF and GDS as r10
                              signoff,
                              clean
r12    54e7140   both         release,  as r10           as r10     as r10     0           partition passes the release
                              views                                                            bars; top fails them on
                                                                                               power and ir (stale limit)
r13    78a4bde   oce_top      routed,   +60.9 / 0        +5.9       0          0           26,911 placed, 4,075 um2;
                              signed                                                           drop 1.33%; every shape
                                                                                               inside the outline
r14    8bb3cfc   oce_top      ECO 1,    +50.9 / 0        +4.2       0          0           123 cells added, 101
                  ECO'd       signed                                                           removed, 328 nets rerouted
r15    c7f3f48,  all three    make      as r13, r14      as r13     as r13     0           same DEF and GDS as r13 and
       b1a3ddd                signoff,                                                     r14; release bars pass;
                              clean                                                        views of 1.0.1 and 1.1
r16    e53da24   oce_part     routed,   +38.9 / 0        +8.8       0          0           21,258 placed, 3,323 um2;
                              signed                                                       455 spares, 3,032 decaps
r16    e53da24   oce_top      routed,   +51.0 / 0        +5.3       1 track    0           26,160 placed, 4,076 um2;
                              signed                                (grt)                  1,066 spares, 30,411 decaps;
                                                                                           XI, XQ pin buffers removed
r17    97d2a8e   both         make      as r16           as r16     as r16     0           same DEF and GDS as r16;
                              signoff,                                                     digests match
                              clean
r18    161cd0c   both         clean     not timed        not timed  as r16     not run     same DEF and GDS as r16;
                              rebuild                                                      digests match
r19    898e885   both         signed,   +38.9 / 0 part,  +8.8,      as r16     0           r16's layouts; flat +38.9
                              main      +51.0 / 0 top    +5.3                              ps; bist_mode, scan_en
                              checkout                                                     timed as data
r20    898e885   both         make      as r19           as r19     as r16     0           same DEF and GDS as r16;
                              signoff,                                                     digests match
                              clean
r21    2cd3afb   part 1200    placed,   +12.5 / 0 at     not run    0 (est.)   not run     19,920 placed, 3,190 um2,
                              833 ps    833 ps                                             53.0%; 3,125 um2
                                                                                           synthesized (budget 3,157)
r21    2cd3afb   top 1200     synth.    region figures   not run    not run    not run     16,653 synthesized
                              at 833    in r21
r22    2cd3afb   both         rebuilt,  as r16           as r16     as r16     as r16      same synthesized netlists,
                              fresh                                                        DEF and GDS as r20;
                              folder                                                       digests match
r23    574e7a0   both         make      as r19           as r19     as r16     0           same DEF and GDS as r16;
                              signoff,                                                     digests match
                              clean
r24    c18e6b7   part 1200    signed,   +35.0 / 0        +9.3       1 track,   0           21,104 placed, 54.3%,
                              833 ps                                free                   14.0% SLVT; spares 585
                                                                    tracks                 on 17.28 um
r24    c18e6b7   top 1200     signed,   +24.7 / 0        +5.2       2 tracks,  0           27,919 placed, 14.9%
                              833 ps                                free                   SLVT; flat +24.6 / +5.2
                                                                    tracks                 ps; links on M4, M6
r25    42c1905   both dies    make      both 1.06 GHz    as r24     as r24     0           grade top placed anew:
                              signoff,  levels and the                                     record failed on
                              clean     grade partition                                    +24.7 ps against +49.1
                                        pass
r26    d30bc6c   both dies    make      as r19 and r24   as r19,    as r24     0           four levels pass, four
                              signoff,                   r24                               digests match, every own
                              clean                                                        check passes; 1 h 21 min
r27    756c58f   top ECO 2    metal     +51.0 / 0        +6.2       not run    0           6 spares in 2 groups, 25
                              ECO,                                  (held)                 nets rerouted, frozen
                              signed                                                       passes; flat +38.9 / +8.8
r28    c307eb4   five levels  make      as r19, r27      as r19,    as r27,    0           five levels pass, five
                              signoff,  and r24          r27, r24   r24                    digests match, every own
                              clean                                                        check passes; 1 h 29 min
r29    c32e497   both dies    test      as r27, r24      as r27,    as r27,    as r27,     stuck-at 92.14% / 92.32%,
                              program                    r24        r24        r24         transition 70.03% /
                                                                                           70.79% test coverage;
                                                                                           every pattern passes
r30    b5f4cd0   oce_part     routed,   +36.1 / 0        +7.8       not read   0           19,354 synthesized,
                              signed                                                           21,858 placed, 3,334 um2
r30    ef54674   oce_top      routed,   +31.3 / 0;       +3.4       not read   0           16,859 synthesized,
                              open      tdo -205                                               27,739 placed, 4,151 um2
r30    4ec6a28   part 1200    routed,   +48.2 / 0        +7.7       not read   0           19,265 synthesized,
                              signed                                                           21,812 placed, 3,365 um2
r30    6853e92   top 1200     routed,   +22.2 / 0;       +2.5       not read   0           16,767 synthesized,
                              open      tdo -206                                               27,605 placed, 4,190 um2
r31    04d7afd   four levels  make      as r30           as r30     not read   0           four digests and both
                              signoff,                                                         program digests match;
                              clean                                                            exit 2 at the model test,
                                                                                               passed at 3ff768e
r32    3c21945   four levels  make      as r30           as r30     not read   0           four digests and both
                              signoff,                                                     program digests match;
                              clean                                                        exit 0 in 2 h 3 min; views
                                                                                           at 3cdf04b, 52 checks pass
r33    3c21945   four levels  r30's     as r30           +7.5 /     not read   not read    router's extraction +9 to
                              layouts,                   +2.5                              +11% capacitance, -2%
                              timed                                                        resistance against
                              again                                                        sign-off's; hold at the
                                                                                           grade top's worst input on
                                                                                           the router's and sign-off's
                                                                                           SPEF
r34    652e710   four levels  make      as r30           as r30     not read   0           as r32, with the new
                              signoff,                                                     benches passing; exit 0
                              clean                                                        in 2 h 1 min
r35    20504e3   RTL, both    CI,       not read         not read   not read   not read    counters run: both dies
                 dies         clean                                                        pass; the copy with the
                                                                                           fault fails at 23 reads;
                                                                                           38 of 38 steps in 19 min
=====  ========  ===========  ========  ===============  =========  =========  ==========  ===========================

Records: r01_first_synthesis.rst, r02_taps_seven.rst, r03_tap_mode.rst,
r04_partition_signoff.rst, r05_top_routed.rst, r06_top_signoff.rst (with
the sign-off excerpt r06_signoff_oce_top.txt and flat timing r06_flat_timing.txt),
r07_make_signoff.rst (excerpt r07_make_signoff.txt), r08_top_after_freeze.rst,
r09_grid_m7.rst (with the sign-off excerpts r08_signoff_oce_top.txt and
r09_signoff_oce_top.txt), r10_top_closure.rst (excerpts r10_signoff_oce_top.txt and
r10_flat_timing.txt), r11_make_signoff.rst (excerpt r11_make_signoff.txt),
r12_release.rst (excerpt r12_release.txt), r13_release_1_0_1_top.rst (excerpt
r13_signoff_oce_top.txt), r14_eco1_mbist_start.rst (excerpt r14_signoff_oce_top_eco1.txt),
r15_make_signoff.rst (excerpt r15_make_signoff.txt), r16_release_1_2.rst (excerpts
r16_signoff_oce_part.txt and r16_signoff_oce_top.txt), r17_make_signoff.rst (excerpt
r17_make_signoff.txt), r19_release_1_2_1.rst (runs r18 and r19, excerpts
r19_signoff_oce_part.txt, r19_signoff_oce_top.txt and r19_flat_timing.txt),
r20_make_signoff.rst (excerpt r20_make_signoff.txt), r21_grade_1200_trial.rst (excerpt r21_trial.txt; runs r21 and
r22, the 1.2 GHz grade's first synthesis and placement and the 1.06 GHz die's rebuild),
r23_make_signoff.rst (excerpt r23_make_signoff.txt), r24_grade_closure.rst (excerpts
r24_signoff_oce_part_1200.txt, r24_signoff_oce_top_1200.txt and r24_flat_timing.txt; the
1.2 GHz grade routed and signed off, with the superseded layouts a to c that led to it),
r25_26_make_signoff.rst (runs r25 and r26, excerpt r26_make_signoff.txt),
r27_eco2.rst (ECO 2, with the excerpts r27_signoff_oce_top_eco2.txt and
r27_release_oce_top_eco2.txt), r28_make_signoff.rst (excerpt r28_make_signoff.txt),
r29_test_program.rst (the test programs of both dies, with the excerpts
r29_coverage_oce_top_eco2.txt and r29_pattern.txt), r30_release_1_6.rst
(both dies laid out from the mended RTL, excerpt r30_signoff.txt),
r31_make_signoff.rst (excerpt r31_make_signoff.txt), r32_make_signoff.rst
(excerpt r32_make_signoff.txt), r33_extraction.rst (the
router's extraction against sign-off's, and the top's timing views, excerpt
r33_hold_paths.txt),
r34_make_signoff.rst (excerpt r34_make_signoff.txt), r35_counts.rst (the top
bench's counters run in CI, excerpt r35_counts.txt).
The sign-off command's recorded figures are in signoff.csv.

Pictures: r03_oce_top_place.png and r03_oce_part_place.png after global
placement, r04_oce_part_routed.png, r05_oce_top_routed.png and r06_oce_top_routed.png
after routing, r10_oce_top_routed.png and r13_oce_top_routed.png, and
r16_oce_part_spares.png and r16_oce_top_spares.png, the placements of release 1.2
with the spare cell groups in red and the decaps in light blue. Runs r18 to r20
rebuilt or signed off these same layouts byte for byte, so the r16 pictures
show release 1.2.1 too (runs r22 and r23 as well). r21_oce_part_1200_placed.png is the 1.2 GHz grade's
partition after global placement, in the same outline. r24_oce_part_1200_routed.png and
r24_oce_top_1200_routed.png are the grade's routed levels, and r24_oce_top_1200_links.png
the links across its south channel with their wires by layer (M4 blue, M6 red, M5 orange).
r27_oce_top_eco2_region.png is ECO 2's changed region, from the register port's
spare group 041 to the MBIST controller's group 046, with the changed nets' wires.
r30_oce_top.png is the 1.06 GHz top of release 1.6, routed, with its spare groups
in red and decaps in light blue. Runs r32 and r34 rebuilt the same layouts to
their digests, so it shows them too.
