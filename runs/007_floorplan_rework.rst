.. ----------------------------------------------------------------------------
.. 007_floorplan_rework.rst  Global-route overflow traced to the root table
.. ----------------------------------------------------------------------------

==================================================
Runs S2.1 to S2.5: where the overflow really was
==================================================

The congestion report of run S1.6 was binned by place (20 um squares, sum of
the overflow of each congested edge, build/s2/ovf.py). Almost none of it lay
in the ring's region. It sat in the columns from x 120 to 200 um, over node
queue 1 and in the pocket between the node queues and the root table, which
stood against the south edge under them::

    x (um)      100    120    140    160    180    200 to 280
    y 120        68    923    571   2443    466    0
    y  60       280   2816   2964   3606    769    1
    y   0         0      4   3237   6159    873    2

With the root table there, the pin channels of both node queues opened onto
a pocket closed on three sides, and every bus between the queues and the ring
(read data, exit digest, root data, the ingress beat) had to cross node queue
1 on M6, the only free horizontal layer over a macro. The S1.5 placement also
packed the logic at a density of 0.62, so the ring's stages 0 and 3 spilled
into those channels while the west third of the die stayed nearly empty (10
to 40% of the rows filled there, 55 to 60% in the ring).

Trials
======

Each trial ran placement, scan stitching, repair and detailed placement from
the S1.5 grid or floorplan (commit 508a766 netlist), then ten congestion
iterations of global route at four threads (build/s2). Adjustments "base" are
M2 0.5, M3 to M5 0.25, M6 and M7 0.3; "new" are M2 0.5, M3 0.3, M4 to M7 0.15,
since the straps and via pads above M3 are already blockages to the router.

=====  ========================================  ===========  ==========  ========
Run    Change                                    Adjustments  Placed WNS  Overflow
=====  ========================================  ===========  ==========  ========
S1.6   none (placement density 0.62)             base         0 / 0       110,841
S2.1   none                                      new          0 / 0       86,774
S2.2   density 0.45                              base         0 / 0       143,983
S2.3   density 0.45, root table to the north     base         0 / 0       17,404
S2.4   density 0.45, every tall macro north      base         0 / 0       150,579
S2.5   as S2.3                                   new          0 / 0       6,793
=====  ========================================  ===========  ==========  ========

Placed WNS is clk_core / clk_noc in ps at the slow corner with ideal clocks.
A lower density alone (S2.2) spread more of the ring into the closed pocket
and made things worse. Moving the root table to the north edge above the
sibling FIFO (S2.3) opened the pocket to the ring and took 84% of the
overflow away. Putting every tall macro on the north edge (S2.4), so that
all pin channels open south onto one logic band, stretched the ring into an
L and its stage-to-stage wires crossed the band, so it was dropped. What is
left in S2.5 sits over node queue 1 between its pin channel and the ring
(x 160 to 180 um), where the router has only M6 to cross the macro::

    Layer   S2.3    S2.5
    M2      1,103   142
    M4      9,327   2,871
    M6      6,626   3,651
    Total   17,404  6,793

A timing-driven global placement without -skip_io diverged (GPL-0307) with
the bus stage fences in place, so -skip_io stays.

Taken into the flow
===================

The S2.3 arrangement, density 0.45 and the new adjustments with 30
congestion iterations, as run S2.6 (runs.rst). The same flow now buffers
every port, and gives scan_en a buffer at its pin and a tree from
repair_design, which had skipped it under the SDC's case analysis.
