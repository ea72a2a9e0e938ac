.. ===========================================================================
.. r18_whole_run.rst  Whole run of the full outline from a clean checkout
.. ===========================================================================

=============================================
Run r18: Whole Run of the Full Outline at Once
=============================================

1. Run
======

Run r18 is ``make signoff`` in a clean clone of commit 82ed56f with an
empty build folder, on the Makefile's 12 threads and the committed
settings, with no pass limit and no other argument. It is the first whole
run since r15 in which the ECO and the sign-off follow the route in the
same make, with the ECO changes of commits ac6e26a and c14f239 (the
repair's one-site padding and its setup repair without the closing Vt
swap; the router without the tree's non-default rules). The flow ahead of
the ECO is r15's, with the grid offsets of commit 1e555a9. The machine is
the one of r12 to r17 (15 cores, 47 GB, no swap file). The run started at
04:05 of the run's day; the reduced outline's probes (run r18-reduced) ran
beside its stages up to global routing and beside its detailed router,
at 3 threads and, for one global routing, 12.

2. Stages to detailed routing
=============================

The stages' times and peaks (ORFS logs), with r15's:

====================  ===========  ===========  ===========
Stage                 Time         Peak memory  r15 time
====================  ===========  ===========  ===========
Synthesis             3 min 29 s   0.9 GB       3 min 17 s
Floorplan and grid    1 min 19 s   1.3 GB       1 min 9 s
Global placement      8 min 37 s   2.3 GB       9 min 20 s
Resizing and detail   2 min 15 s   1.5 GB       1 min 49 s
Clock tree            15 min 22 s  3.1 GB       12 min 22 s
Global routing        21 min 49 s  4.7 GB       18 min 38 s
====================  ===========  ===========  ===========

The tree and global routing shared the cores with the probes. Global
routing repeated r15: no overflow, 1,411,280 um, 32.08% of capacity (M2
52.14%, M3 56.98%, M7 2.98%). Its setup repair reached +17.3 ps in its
passes and +34.2 ps after the closing swap of critical paths to faster
threshold voltages, which resized 207 more cells (401 in all), with one
endpoint under the 35 ps margin; hold ended at +5.04 ps:

.. code-block:: none

      1200* |       1 |     194 |      107 |      0 |    16 |    +0.1% |   17.259 |  ...  |   1279 | u_store.g_client\[22\].u_words_gate.u_icg/ENA
      final |       1 |     401 |      107 |      0 |    16 |    +0.1% |   34.236 |  ...  |      1 | u_phase.u_context_ram.u_macro/wdata_in[31]
      final |       0 |     393 |            0 |    +0.1% |   5.040 |   0.000 | u_store.write_word_w2[233]$_DFF_P_/D

3. Detailed routing
===================

Detailed routing started about 60 minutes into the run and converged to no
violation in eight passes, 3 h 29 min 23 s in all, with a peak of 39.4 GB
in the router's report (39,429 MB), on 12 threads and with no swap file.
Every pass left the same count as r15's; the times are longer, since the
reduced outline's global routing (12 threads, 30 minutes) and CI (3
threads, 16 minutes) ran beside passes 0 to 2 (router's log):

====  ============  ==========  ============  ==========  ==========
Pass  r18 time      r18 viol.   r15 time      r15 viol.   r18 memory
====  ============  ==========  ============  ==========  ==========
0     40 min 48 s   48,412      34 min 20 s   48,412      30.4 GB
1     59 min 22 s   7,861       45 min 45 s   7,861       35.8 GB
2     43 min 1 s    5,954       33 min 22 s   5,954       34.5 GB
3     24 min 50 s   395         22 min 32 s   395         33.4 GB
4     6 min 54 s    19          5 min 54 s    19          33.0 GB
5     5 min 8 s     5           4 min 45 s    5           32.9 GB
6     3 min 24 s    5           2 min 55 s    5           32.9 GB
7     25 min 50 s   0           23 min 56 s   0           32.8 GB
====  ============  ==========  ============  ==========  ==========

The memory column is the process's size at each pass's end; the peak of
39.4 GB was reached in pass 1. The routed block has 1,168,667 um of wire and 1,419,848
vias, as r15's.

4. ECO stage
============

The ECO ran as the flow's last stage in the same make. Extraction in its
own session took 1 min 12 s; the repair (6 min 22 s) read setup +4.90 ps
and hold -6.37 ps on the routed block, as r15's did, inserted 8 slew
buffers and 73 hold buffers and resized one cell, and reached setup +6.53
ps and hold +5.02 ps in its own view: 82 cells new, resized or moved, 80
pins changed, 165 nets without wires. The legalization with the flow's
one-site padding moved no cell by more than 5.3 um.

Before routing, the script took the tree's non-default rule off 926 nets.
The router's first run stopped with DRT-1231 after 1 min 55 s, at the same
untouched scan-enable pin as in r15 (``u_regs.g_client[16].map_entry[3]``,
pin SE), so the one-site padding did not prevent it. The script removed
that net's wires and ran the router again, which converged in six passes
and 17 min 34 s (router's log, eco_route stage; peak 33.5 GB):

====  ===========  ==========
Pass  Time         Violations
====  ===========  ==========
0     8 min 46 s   289
1     8 min 20 s   14
2     8 s          10
3     9 s          1
4     3 s          1
5     5 s          0
====  ===========  ==========

The routed database was written at 08:59, 29 min 34 s after the route
stage's, against 3 h 1 min for r15's ECO (runs r15b), whose router's first
passes had carried 2,939 markers at the tree's nets under their
double-spacing rule and met DRT-1231 a second time. Nets with wires went
from 107,866 (296 without) to 108,031 (131 without; which nets those 131
are was not read). The ECO's own timing after routing, from a fresh
extraction: setup +5.25 ps, hold +4.14 ps.

5. Sign-off
===========

The sign-off run of the same make started at 09:09, after the ECO's fill,
final report and GDS, and ended SIGNOFF PASS for kannur_csb at about 10:00
(29 checks passed; frozen, antenna, rebuilt, levels and faults not
applicable; its lock check compared the locked limits). Its timing audits
at SS took most of the time (clocks and sdc 2,983 s). The figures
(report.json of the run):

- setup +5.25 ps at func SS, +236.9 ps at TT, +309.1 ps at FF; shift mode
  +633.9 ps at SS;
- hold +2.8 ps at FF, +13.6 ps at TT, +22.4 ps at SS, in both modes;
- electrical passed (13 of 13), clock slew 40.7 ps;
- static drop 2.00% (14.0 mV), the worst rail;
- routing, drc (0 violations; 78,114 markers of the rules that stock
  blocks break too, not judged), lvs, equivalence, clocks (latency 514 ps
  at SS, skew 116 ps, port skew 34.6 ps) and the rest passed; power 221.6
  mW at TT (177.2 mW in the macros); die area 52,138.7 um2 against the
  goal of 52,140.

The project's checks in the same make passed: latency 8 cycles (limit 9),
the floorplan check on the final layout with 0 rules failed, scan shift
through all 16 chains with the cut-link case rejected (341 s and 337 s),
and the four-state reset simulation with its negative case.

The make then went on to the reduced outline (``signoff-reduced``), which
needs a detailed route of over four hours; it was stopped at its global
placement at 10:09, so the make as a whole did not end. Synthesis to the
full outline's last own check took 6 h 2 min (04:05 to 10:07).

``make views`` on the same results (4 threads, beside the sign-off's last
minutes) passed every check, and the abstract without scan_en was rejected
on that pin alone.

6. What this run does not show
==============================

- It is one ``make signoff`` for the full outline only: the reduced
  outline's part was stopped, as above.
- The release run on these results was made later, from commit 0d44aba
  (section 7), not in the same make.
- The ECO's DRT-1231 at an untouched scan-enable pin is handled by the
  script's restart, not at its cause.
- Its stages shared the machine with other runs (r18-reduced and CI), so
  its times are longer than alone.

7. Release run
==============

``signoff run signoff/kannur_csb.toml --release`` was run on this run's
results (the full_eco variant) from commit 0d44aba, at whose flow files
the full outline's stamps of this run stand, with its own out folder. It
ended SIGNOFF PASS in 49 min (2,939 s), with the release bars applied
(report.json ``release`` true), 29 checks passed and frozen, antenna,
rebuilt, levels and faults not applicable. Its lock check compared the
locked limits, and its record check passed 18 of 18 items against the
figures in runs/signoff.csv. The figures equal those of section 5: setup
+5.25 ps at func SS, hold +2.8 ps at FF, drop 2.00%, power 221.6 mW.
