.. ----------------------------------------------------------------------------
.. 002_bench_and_mutants.rst  Bench, coverage and mutants in signoff
.. ----------------------------------------------------------------------------

====================================
Run S1.2: bench, coverage, mutants
====================================

``signoff run signoff/mpv.toml --only lock,design,bench,coverage,mutants`` was
run on the RTL and bench of commit 1bbacb2 (build/dev_rtlfix/so). Every
check passed. The figures are listed below.

=========================  ==================  ==================
Figure                     Commit fc3704d      Commit 1bbacb2
=========================  ==================  ==================
Bench runs passing         12 of 12            12 of 12
RTL simulation, all runs   2.41 s              2.4 s
Lines covered              99.77%              99.80%
Branches covered           99.13%              99.21%
Mutants caught (all)       29 of 30            29 of 30
Mutants caught (control)   18 of 20            19 of 20
cycles_per_node            6.1554              6.1554
node_interval_ratio        1.0259              1.0259
=========================  ==================  ==================

The goal node_interval_ratio is cycles_per_node x round_stages / 24, at most
1.05.

Survivors
=========

Three mutants survived at commit fc3704d. At commit 1bbacb2 the second one
below was set aside by signoff's rule for unused loads, and the other two
remain. Each was applied by hand to a
copy of the RTL, and all twelve runs then passed with a port trace (every
clk_core edge of in_tready, res_tvalid and res_tdata, every clk_noc edge of
pt_out) identical to the real RTL's.

* ``mpv_ingress``, ``!batch_failed`` stuck at 0 in ``index_write``. It adds one
  write to index queue 0 in the cycle after a fault found in mid-group. The
  failed batch never hashes, and every entry that a later batch reads is
  written by that batch first.
* ``mpv_select``, ``!current_pair`` stuck at 1 in ``load_right``. A pair job
  always has an even first index, because indices rise strictly and order
  faults fail before hashing, so the term never changes the load. The right
  child register is loaded again before injection in any case.
* ``mpv_merge``, ``!last_level`` stuck at 1 in ``push_valid``. After the top
  job it adds a push of index 0 to the index queue that is not in use, and the
  next batch writes that entry before reading it.

All three only add writes to an idle queue or register that is rewritten
before it is read, so no port-level test can show them. They stay as
survivors within the bars, and the design was not changed to remove them.
