.. ----------------------------------------------------------------------------
.. 003_grid_ir.rst  Grid analysis with estimated currents
.. ----------------------------------------------------------------------------

=======================================
Run S1.3: grid and static IR estimate
=======================================

The grid has M1 and M2 followpin rails and VDD/VSS straps on M6 and M7, fed
only at the M7 strap ends on the north and south edges. ``flow/grid_ir.tcl``
loads each SRAM with 4 mW and spreads 35 mW of logic over the cells by area,
then runs OpenROAD's static analysis with the feed points as the only sources.

Analyzer offset
===============

The analyzer returned node voltages up to 1.7 to 5 V away from the supply with
every instance at zero power::

    ir: VDD worst drop 27.42 mV (3.92%) at _58560_ (104.4900, 75.3300), unloaded offset 1783.6 mV

Feed pins, V6 cut pitch, the large M1 to M2 via arrays and instance names were
ruled out, and the cause was not found. The network is linear, so the script
reports the loaded solution less the unloaded one. This is an own workaround
and stays open: signoff's ir check uses the same analyzer and may see the
same offset.

Strap pitch and drop
====================

Variants of the M7 pitch per column (logic, macro, index-queue columns) were
run on the floorplan of 8f99dc1 before the macro channels were widened, with
a quick placement (build/dev_pnr/var_*). Strap share counts width, spacing
and via pads.

=========  ==========  ==========  ==============
Variant    M6 share    M7 share    Worst VDD drop
=========  ==========  ==========  ==============
a          12.12%      30.85%      3.06%
b          10.45%      26.18%      3.62%
c          10.71%      25.25%      3.04%
d          11.15%      26.12%      2.90%
e          11.27%      26.56%      2.77%
g          10.60%      24.75%      3.04%
h          10.50%      24.75%      3.28%
i          10.70%      25.18%      3.28%
j          10.77%      25.22%      2.94%
=========  ==========  ==========  ==============

A drop of 21 mV needed 25.3 to 26.6% of M7 at these currents, so the target
cannot be met inside the 25% cap with this arrangement. The committed grid
(3.6 um pitch over the ring, 2.7 um over the index queues, 9.72 um elsewhere)
gives, on the placed design of run S1.5 (commit 1bbacb2)::

    VDD        23.43     3.35     1873.4    104  _47380_ (156.8430, 92.0700)
    VSS        23.06     3.29     1839.9    104  _55077_ (157.6530, 92.8800)

with M6 at 11.81% and M7 at 24.10%. The worst point lies in node queue 1's
pin channel, 51 um from the north feed. Two well-founded attempts (pitch by
column current, then wider pin channels) have missed. The next one is to
spread the select logic out of the channel and to move M7 share from the ring
columns to the channels. The estimate rests on 35 mW of logic; the real figure
comes from signoff's power check on the workload, which has not run yet.
