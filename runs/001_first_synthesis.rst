.. ----------------------------------------------------------------------------
.. 001_first_synthesis.rst  First full synthesis and the ring size
.. ----------------------------------------------------------------------------

=====================================
Run S1.1: first synthesis, ring size
=====================================

The full RTL (every unit and all nine macros) was synthesized flat with
``make synth`` (Yosys, read_slang, LVT, flops mapped to DFFHQN, ABC delay
target 780 ps). The first run, at ROUND_STAGES 4 on commit 30761d9, gave 48,925
cells, all LVT except the 11 RVT clock gates, with 9,085 flops.

Per-unit counts came from a second pass that maps each module without
flattening (``make synth-units``). Inverters at module edges are not merged
there, so the units add up to more than the flat count.

=====================  ============  ==========
Unit                   Unit pass     Plan
=====================  ============  ==========
Permutation ring       49,427        38,000
Select and result      4,647         1,700
Ingress                2,701         2,500
Pass-through           2,080         1,400
Merge                  1,565         2,000
Queue control          1,317         2,000
Reset synchronizers    10
=====================  ============  ==========

The ring size was chosen on the flat count. The other two sizes were
synthesized from a copy of the RTL with only ROUND_STAGES changed in the
package (build/dev_lead/stages_N), on commit 5621993 with the same script.

==============  ==============  ====================
ROUND_STAGES    Flat cells      Distance to 48,000
==============  ==============  ====================
3               40,085          -7,915
4               49,310          +1,310
6               66,949          +18,949
==============  ==============  ====================

ROUND_STAGES stays at 4. After the timing changes of run S1.4 the count at 4
is 49,371 (commit 1bbacb2).

Not checked here: timing of the mapped netlist beyond the ideal-clock figure
of the synthesis report (+226 ps on clk_core, +301 ps on clk_noc, no wires).
