.. ----------------------------------------------------------------------------
.. 021_layout_spacing.rst  M6 strap spacing and M1 to M3 spacing at short edges
.. ----------------------------------------------------------------------------

=========================================================================
Runs S16.1 to S16.5: M6 strap spacing and M1 to M3 spacing at short edges
=========================================================================

1. M6 straps and their own net's pads
=====================================

Release 1.3's GDS broke M6.S.1 (32 nm) over index queue 0: at
(3.060, 17.979), (5.760, 17.979) and (8.460, 17.979) um a VDD M6 strap
(y 18.010 to 18.170 um) lay 31 nm above the VDD pads (y 17.925 to
17.979 um) of the macro via stacks under three M7 straps. The grid script
kept a strap 0.072 um from the other net's pads only. Sign-off's DRC reads
87 of the 435 windows of 10 um; its default draw holds none of these places,
and its draw with seed 4 holds the first.

Commit b382d81 lets a strap overlap a pad of its own net, and otherwise
keeps it 32 nm above or below and 40 nm beside such a pad, and 0.072 um
from the other net's pads past its ends too. The grid stage of the clean
build draws 23 strap pairs; the M6 share is 7.13% (7.26% before) and the
M7 share 23.15%.

2. The deck at short edges
==========================

The rule manual sets M1 to M3 spacing by the lengths of the two facing
edges (table 3.12.1): 18 nm when both are over 36 nm (S.1), 25 nm from an
edge of 36 nm or less to a longer one (S.2), 27 nm between two of 24 to
36 nm (S.3), and 31 nm when both are under 24 nm or one is under 24 nm and
the other 24 to 36 nm (S.4, S.5). The flow's KLayout deck, which sign-off
runs, writes each check as a space check whose marker polygons are then
kept only where they touch no edge of the other length class: the 18 nm
check drops every marker that touches an edge of 36 nm or less, and the
25 nm check every marker that touches a longer edge. A gap from a short
edge to a long one touches both, so neither check reports it. The own
check ``scripts/gds_spacing.py`` measures every facing pair of edges on the
merged M1, M2 and M3 of the whole die, with each edge's full length, and
fails on a gap below its pair's spacing. It is seen to fail on a tip 20 nm
from a side (M1.S.2) and on two 30 nm edges 25 nm apart (M3.S.3), and to
pass the same shapes at 25 and 27 nm (``make check-own-faults``). Each of
the kit's R, L and SL cell layouts, placed alone, passes it.

3. Runs
=======

S16.1 is ``make signoff NUM_THREADS=8 SIGNOFF_ARGS=--record`` from a clean
checkout of commit b382d81 with an empty build folder. It ends
``SIGNOFF OPEN mpv (not signed off): 26 passed; open: ir, goals``, and
every own check of that commit passes (runs/excerpts/s16_1_signoff.txt,
s16_1_own_checks.txt). Three ECO rounds met the extracted timing.

=============================  ==================  ==================
Figure                         S16.1               S14.1 (release 1.3)
=============================  ==================  ==================
Setup, func SS                 +20.9 ps            +10.6 ps
Hold, FF / TT / SS             +5.0 / +13.3 /      +1.1 / +12.7 /
                               +24.5 ps            +25.3 ps
Power at the workload          108.07 mW           108.08 mW
IR drop VDD / VSS              6.35% / 6.17%       6.40% / 6.19%
Placed cells                   60,184              60,299
Port skew clk_core / clk_noc   39.5 / 40.1 ps      37.4 / 20.6 ps
Worst slew, SS                 286.9 ps            311.3 ps
M6 strap share                 7.13%               7.26%
=============================  ==================  ==================

S16.2 runs ``scripts/gds_spacing.py`` of commit 27c4e84 by hand on S16.1's
final GDS: 25,010 gaps, M1.S.2 8,505, M1.S.4 6,536, M1.S.5 2,629 and
M3.S.2 7,340 (runs/excerpts/s16_2_spacing.txt). Sorted by the shapes
within 12 nm of each marker: 15,264 of the M1 gaps touch a router via
(VIA12, whose M1 pad is 18 by 22 nm) on a cell pin, 2,375 touch cell shapes
alone, and every M3.S.2 gap lies between a via pad and a wire. Where a
VIA12 stands off the middle of a pin's 18 nm bar, its pad juts 9 to 11 nm
past the bar, and that short edge faces another edge of the pin or of the
next shape 18 to 25 nm away. The kit's LEF lets the router do so:
M1 has no end-of-line rule, and M2 and M3 ask only 18 nm of an end of line
under 25 nm, and only beside a parallel edge.

S16.3 is ``signoff run signoff/mpv.toml --only drc --seed 4`` on S16.1's
build. Its window 86 holds the M6 shapes at (3.06, 17.98) um, and the drc
check passes with no marker outside the rules that stock blocks break
(runs/excerpts/s16_3_drc_seed4.txt). S16.1's own sign-off run, with the
default draw, passed drc too.

S16.4 builds the flow's stock gcd design on this kit twice with the stock
flow: once with the kit's technology LEF, and once with a copy in which
M1, M2 and M3 carry the end-of-line rule ``SPACING 0.025 ENDOFLINE 0.037
WITHIN 0.0 ENDTOEND 0.031``. Both detailed routes end with 0 violations;
the own check finds 121 gaps on the first and 20 on the second
(runs/excerpts/s16_4_gcd_spacing.txt). Of the 20 left, 17 touch a via
pad that stands off a pin, whose jog of 9 to 11 nm is no end of line to
the router, and 3 lie between cells alone.

S16.5 is the same command as S16.1 on a flow whose seven-layer LEF carries
that end-of-line rule on M1 to M3. Its detailed route ended with 0 router
violations, and the own check on a GDS streamed from that route found
4,679 gaps (M1.S.2 4,565, M1.S.4 51, M1.S.5 63, M3.S.2 none), against
S16.1's 25,010 after its ECO. Of those, 2,538 lie 18 nm between an 11 nm
jog of a VIA12 pad and the 180 nm inner edge of the same pin, and 1,395
lie 23 nm between a 31 nm and a 114 nm edge of two abutting cells, with no
router shape near. Its extracted timing after detailed route was worse
than S16.1's at the same point:

==================================  ===================  ===================
After detailed route                S16.1                S16.5
==================================  ===================  ===================
clk_core setup, slow (WNS, ends)    -179.5 ps, 51        -414.6 ps, 181
clk_core hold, fast (WNS, ends)     -37.1 ps, 105        -72.8 ps, 266
clk_noc setup, slow (WNS, ends)     +94.8 ps, 0          -165.8 ps, 6
==================================  ===================  ===================

Its first ECO moved 715 cells, and the detailed placement that legalizes
them crashed (signal 11 in the placer's padding check, with moves of up to
1,851 sites), so the build stopped there. The rule is not in main's flow.

