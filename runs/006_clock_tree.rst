.. ----------------------------------------------------------------------------
.. 006_clock_tree.rst  First clock tree and post-tree repair
.. ----------------------------------------------------------------------------

=======================================
Run S1.8: clock tree, post-tree repair
=======================================

``flow/cts.tcl`` and ``flow/post_cts.tcl`` ran on a placed database from the
flow's development runs (build/dev_route/run, floorplan of run S1.3, RTL of
commit 4d04c14 before the timing fixes). The SRAM clock pins are taken off the tree
before it is built, each gets its own buffer beside the pin, and the buffers
are hung on register-tree leaves afterwards. The SDC is then sourced again
with clock_tree_built set, and setup and hold are repaired at the slow and
fast corners.

Clock arrivals from the tree report, relative to each clock's mean arrival at
its registers::

    clock: clk_core slow     mean  339.4 ps, registers  -44.4 to  +43.5, port registers  -35.3 to  +43.5
    clock: clk_core typical  mean  248.3 ps, registers  -34.3 to  +32.0, port registers  -26.4 to  +32.0
    clock: clk_core fast     mean  197.2 ps, registers  -29.1 to  +26.3, port registers  -22.1 to  +25.6
    clock: slew at typical worst 63.0 ps at u_node_q1_lo.u_macro/clk, 2 pins over 60 ps

Timing before and after the post-tree repair (placement parasitics):

=================  =====  ======  ==========  ============  ======
Stage              Clock  Check   Corner      WNS (ps)      Ends
=================  =====  ======  ==========  ============  ======
5_2 before repair  core   setup   slow        -208.9        1,338
5_2 before repair  core   hold    fast        -52.0         1,288
5_2 before repair  noc    hold    fast        -39.0         289
5_2 after repair   core   setup   slow        -32.6         17
5_2 after repair   core   hold    fast        -6.6          1
5_2 after repair   noc    setup   slow        +43.1         0
5_2 after repair   noc    hold    fast        +10.3         0
=================  =====  ======  ==========  ============  ======

Port registers of clk_core lie up to 43.5 ps from the mean at the slow corner,
against sign-off's bar of 5% of the period (46.9 ps) or 30 ps. Two SRAM clock
pins exceed the 60 ps slew limit by 3 ps. The global route that followed ran
on the congested placement and its timing (clk_core -2,571 ps) only reflects
the detours of runs S1.6 and S1.7. Detailed routing, fill, the GDS and the
hand-off views have not run through yet, and their scripts are first drafts.
