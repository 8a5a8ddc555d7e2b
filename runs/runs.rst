====
Runs
====

One row for each run of the flow. Records of the runs that decided something
are beside this file. Slack is at the slow corner with ideal clocks unless the
row says otherwise; a dash means the run did not reach the stage that gives
the figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS clk_core / hclk (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Std-cell area (mm2)
     - Record
   * - synthesis, 3 iterations
     - 6107018 (RTL of e298ae7)
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 0.539
     - synth_trial.rst
   * - synthesis, 2 iterations
     - 6107018
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 0.480
     - synth_trial.rst
   * - placement 1, timing-driven
     - 497cd72
     - repair after global placement; DPL-0036 in legalization
     - -
     - -
     - -
     - -
     - -
     - -
     - place_run1.rst
   * - placement 2, wire-length placement
     - d0b30a5
     - repair after global placement; stopped after 18 minutes in ``repair_design``
       with no progress line
     - -
     - -
     - -
     - -
     - -
     - -
     - place.rst
   * - CI path to global placement
     - 436bf82
     - global placement with scan and pins; ``signoff --early`` PARTIAL with 5 of 5 checks passed; floorplan check passed
     - -
     - -
     - -
     - -
     - -
     - 0.480 synthesized, 46.17% starting utilization
     - place.rst
   * - placement 3 to 5, repair restarts
     - f9779ea and the two before it
     - repair after global placement; each stopped or still without a progress line
       after two to five minutes
     - -
     - -
     - -
     - -
     - -
     - -
     - place.rst
   * - CI path from a clean clone, empty HOME
     - 436bf82
     - ``bash .ci/run`` passed in 7.5 minutes: model self-test, lock (N/A
       outside the project), design, bench, mutants (262 s), synthesis,
       floorplan, grid, global placement, ``--early``, floorplan check and its
       fault case
     - -
     - -
     - -
     - -
     - -
     - 0.480
     - place.rst
   * - CI path from a clean clone, empty HOME, nine-run bench
     - d9967c6
     - ``bash .ci/run`` exited 0: bench 13 of 13 items (33 s), mutants passed,
       global placement, ``--early`` and floorplan checks as above
     - -
     - -
     - -
     - -
     - -
     - 0.480
     - place.rst
   * - CI path from a clean clone, empty HOME, shared timing setup
     - 07343a2
     - ``bash .ci/run`` exited 0 in 7 minutes 10 s: bench 13 of 13 items (37 s),
       mutants passed (236 s), ``--early`` 4 passed and lock not applicable
       outside the project, floorplan check passed
     - -
     - -
     - -
     - -
     - -
     - 0.480
     - place.rst
   * - CI path from a clean clone, empty HOME, with signoff/pending
     - ce946ec
     - ``bash .ci/run`` exited 0 in 6 minutes 53 s: model self-test passed,
       bench 13 of 13 items (32 s), mutants passed (227 s), ``--early`` passed,
       floorplan check passed and its fault case failed as intended
     - -
     - -
     - -
     - -
     - -
     - 0.480
     - place.rst
   * - placement 6, fanout trees and setup repair
     - 7a36311
     - legal placement, ``check_placement`` clean; global route for the region
       report only
     - -0.004 / -0.017
     - -0.004 / -0.017
     - not repaired
     - 123,302 (separate ``-verbose`` route, 10 rounds)
     - -
     - 0.650 (62.6%)
     - place_trees.rst
   * - clock tree 1
     - a059bd8
     - clock tree, setup and hold repair at both corners on placement
       parasitics; legal
     - -1.504 / 0.028
     - -19.562 (both clocks)
     - 0.087 / 0.099
     - 188,734 (route stage, 5 rounds, after the tree and 4,544 hold buffers)
     - -
     - 0.728 (70.1%)
     - cts.rst
   * - CI path from a clean clone, empty HOME, three threads
     - 9122428
     - ``bash .ci/run`` exited 0 in 11 minutes 38 s: model self-test, bench
       13 of 13 items, mutants, global placement, ``--early`` and the
       floorplan check passed, its fault case failed as intended
     - -
     - -
     - -
     - -
     - -
     - 0.480
     - place_trees.rst
   * - routing 1
     - 9122428
     - global routing with congestion left; three detailed passes, the fourth
       stopped; no routed database
     - -4.85 (global-route parasitics)
     - -
     - -0.79
     - 197,835
     - 906,885 (router, after three passes)
     - 0.737 (70.97% at the clock tree)
     - route.rst
   * - CI path from a clean clone, empty HOME
     - 74a7b68
     - ``bash .ci/run`` exited 0 in 6 minutes 38 s: model self-test, bench,
       mutants, global placement, ``--early`` and the floorplan check passed,
       its fault case failed as intended
     - -
     - -
     - -
     - -
     - -
     - 0.477
     - route.rst
   * - mapping trial, Yosys's ABC kept (area script, no adder map)
     - e6991a5 (flow of d34e46b)
     - placement
     - -0.211 / -
     - -16.7
     - -
     - -
     - -
     - 0.447 synthesized
     - synth_trial.rst
   * - mapping trial, kit's adder map
     - e6991a5
     - repair after placement, stopped
     - -9.244 / -
     - -5,142
     - -
     - -
     - -
     - 0.437 synthesized
     - synth_trial.rst
   * - mapping trial, speed script, no adder map
     - e6991a5
     - placement
     - -6.204 / -
     - -3,297
     - -
     - -
     - -
     - 0.486 synthesized
     - synth_trial.rst
   * - clock gates beside the root
     - placement of 9122428
     - clock tree
     - -7.366 / 1.152 (placement parasitics)
     - -355.9
     - 0.028
     - -
     - -
     - -
     - cts.rst
   * - clock tree with balanced levels
     - placement of 9122428
     - clock tree
     - -2.077 / 1.063 (placement parasitics)
     - -52.4
     - 0.083
     - -
     - -
     - -
     - cts.rst
   * - clock gate copies at placement
     - placement of d34e46b
     - legalization after the tree failed (DPL-0036)
     - -0.000 / - (placed)
     - -15.0
     - -
     - -
     - -
     - 0.649 placed
     - cts.rst
   * - ``make signoff`` 1, clean clone
     - d34e46b
     - GDS and the full sign-off run (SIGNOFF FAIL, 9 checks)
     - -3.885 / - (sign-off, ss, extracted)
     - -540.8
     - -0.711 (ss), -0.230 (ff)
     - 174,230
     - 625,875 (router), 159,006 (deck)
     - 0.688 (70.47%)
     - signoff.rst
   * - CI path from a clean clone, empty HOME
     - 47b9ea2
     - ``bash .ci/run`` exited 0 in 7 min 38 s beside a ``make signoff`` run;
       coverage now part of it
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff.rst
   * - ``make signoff`` 2, clean clone
     - 9822b57
     - GDS and the full sign-off run (SIGNOFF FAIL, 7 checks)
     - -7.693 / - (sign-off, ss, extracted)
     - -917
     - -0.493 (ss), -0.254 (ff)
     - 187,813
     - 874,470 (router), 177,720 (deck)
     - 0.681 (70.67%)
     - signoff.rst
   * - CI path from a clean clone, empty HOME
     - edc636c
     - ``bash .ci/run`` exited 0 in 7 min 45 s (model self-test, bench,
       coverage, mutants, global placement, ``--early``, floorplan check and
       its fault case)
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff.rst
   * - CI path from a clean clone, empty HOME
     - 583b30e
     - ``bash .ci/run`` exited 0 in 7 min 52 s
     - -
     - -
     - -
     - -
     - -
     - -
     - signoff.rst
   * - floorplan revision 2, trial 3 (share-out by pipeline position, 1.5 ns limit)
     - uncommitted, on 936fe20
     - placement repair; DPL-0016
     - -7.580
     - -
     - -
     - -
     - -
     - -
     - floorplan_r2.rst
   * - floorplan revision 2, trial 4 (share-out from a first global placement)
     - uncommitted, on 936fe20
     - placement repair; DPL-0017
     - -0.744
     - -25.7
     - -
     - -
     - -
     - -
     - floorplan_r2.rst
   * - floorplan revision 2, trial 5 (forward pass capped in the ray-buffer street)
     - uncommitted, on 936fe20
     - placement repair; DPL-0016
     - -1.041
     - -23.7
     - -
     - -
     - -
     - -
     - floorplan_r2.rst
   * - floorplan revision 2, trial 6 (new cells join the nearest region)
     - uncommitted, on 936fe20
     - placement repair; DPL-0017
     - -2.703
     - -67.6
     - -
     - -
     - -
     - -
     - floorplan_r2.rst
   * - floorplan revision 2, trial 7 (trial 6 resumed, legalized with the regions taken down)
     - 17b06ef with the legalization of 56ce9cb (placement resumed from its checkpoint)
     - placement with global route
     - -2.330
     - -80.9
     - -
     - 75,084 (20,000 gcells reported)
     - -
     - 0.65
     - floorplan_r2.rst
   * - CI path from a clean clone, empty HOME
     - 17b06ef
     - ``bash .ci/run`` exited 0 in 1,017 s (17 min): model self-test, bench 13 of 13, coverage, mutants, global placement with regions, ``--early``, floorplan check with regions and both fault cases
     - -
     - -
     - -
     - -
     - -
     - -
     - floorplan_r2.rst
   * - CI path from a clean clone, empty HOME
     - 0b5f46f
     - ``bash .ci/run`` exited 0 in 1,097 s (18 min)
     - -
     - -
     - -
     - -
     - -
     - -
     - floorplan_r2.rst
   * - floorplan revision 2, trial 8 (no regions)
     - e847feb (floorplan stage of the trial without regions)
     - placement with global route
     - -0.285 / 1.564
     - -0.885
     - -
     - 101,524
     - -
     - 0.608
     - floorplan_r2.rst
   * - floorplan revision 2, trial 9 (band heights)
     - e847feb with bands of 77.08, 100.96, 52.66, 48.32 um
     - placement with global route
     - -0.069 / 0.928
     - -0.207
     - -
     - 105,417
     - -
     - 0.610
     - floorplan_r2.rst
   * - floorplan revision 2, trial 10 (macro columns by unit)
     - bf5f487 with the macros in columns, uncommitted
     - placement with global route
     - -0.257 / 1.305
     - -0.529
     - -
     - 124,181
     - -
     - 0.621
     - floorplan_r2.rst
   * - tree trials V1 to V7 on trial 8
     - e847feb to 5dab045
     - clock tree (no repair)
     - -
     - -
     - -
     - -
     - -
     - -
     - clock_r2.rst
   * - tree stage on trial 8, repair after each legalization
     - 8545005
     - clock tree with repair
     - -6.568 / 1.239 (propagated clocks, placement parasitics)
     - -143.1
     - 0.049
     - -
     - -
     - -
     - clock_r2.rst
   * - CI path from a clean clone, empty HOME
     - 8545005
     - ``bash .ci/run`` exited 0 in 1,104 s (18 min): model self-test, bench, coverage, mutants, global placement without regions, ``--early``, floorplan check with zones and both fault cases
     - -
     - -
     - -
     - -
     - -
     - -
     - floorplan_r2.rst
   * - revision 2 routed (trial 8 placement, two-part tree, one detailed pass), sign-off
     - 8545005 (tree) and the routing stage of the commit after it, clean clone
     - GDS; sign-off run to LVS at the time of landing
     - -19.283 (extracted, ss, func)
     - -
     - -0.541 (ss)
     - 197,516 (routing stage)
     - 1,809,535 router violations; 40,264 in the sign-off routing check
     - -
     - route_r2.rst
   * - CI path from a clean clone, empty HOME
     - 853cd51
     - ``bash .ci/run`` exited 0 in 1,043 s (17 min)
     - -
     - -
     - -
     - -
     - -
     - -
     - floorplan_r2.rst
   * - bench change for mutant 2, mutants run
     - 4cb2b26 with the change of d83cb1e
     - ``signoff --only lock,design,bench,mutants``: bench 13 of 13, mutants 29 of 30 and 19 of 20
     - -
     - -
     - -
     - -
     - -
     - -
     - mutants.rst
   * - ECO on the routed revision-2 base, whole script
     - b371648 (base of the revision-2 routed run)
     - fill and write; no GDS, no sign-off
     - -6.53 (placement parasitics, after the edit)
     - -
     - -0.02
     - -
     - 1,229,206 router violations (base's own, read again)
     - -
     - route_r2.rst
   * - ``make -j2 signoff``, both revisions, clean clone
     - 9b07543 (ECO and sign-off with the fixes to 977ca06)
     - GDS of both revisions; sign-off: ``hca`` FAIL (stale pending rows) with routing, DRC, LVS, antenna, slack, clocks and electrical open, ``hca_eco`` FAIL on the same seven; own checks pass except the clock tree; views of both
     - -19.331 (extracted, ss, func)
     - 1,037 over 707 endpoints
     - -0.572 (ss), -0.293 (ff)
     - 197,516 (routing stage)
     - 211,932 deck results; 1,809,535 router violations
     - 0.608 (placed)
     - route_r2.rst
   * - CI path from a clean clone, empty HOME
     - 977ca06, b9553cc and 39b31fc
     - ``bash .ci/run`` exited 0 in 915 s, 1,018 s and 861 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI path from a clean clone, empty HOME
     - 450de72
     - ``bash .ci/run`` exited 0 in 852 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - tree trials A to L on the placement of 9b07543 (tree and legalization only)
     - working tree of the commit after 450de72
     - clock tree; best E: insertion 4.594 ns, skew 0.808 ns (placement parasitics, project script)
     - -
     - -
     - -
     - -
     - -
     - -
     - clock_r2.rst
   * - tree stage with E's tree on the placement of 9b07543
     - the commit after 450de72
     - clock tree with repair: insertion 4.688 ns, skew 0.915 ns; 282 hold buffers
     - -8.542 / 0.945 (propagated clocks, placement parasitics)
     - -225.3
     - +0.090
     - -
     - -
     - -
     - clock_r2.rst
   * - ``make -j2 signoff``, both revisions, clean clone
     - c8134cb (ECO repair round of 35e13b5 pulled in before the ECO ran)
     - GDS of both revisions; sign-off: ``hca`` OPEN (routing, antenna, DRC, LVS, slack, clocks, electrical), ``hca_eco`` FAIL on frozen besides those; clock tree 5.726 ns and 1.677 ns on the extracted SPEF
     - -19.624 (extracted, ss, func)
     - 1,179 over 740 endpoints
     - -0.038 (ss), -0.128 (tt), -0.095 (ff)
     - 217,922 (routing stage)
     - 235,144 deck results; 2,093,053 router violations
     - 0.608 (placed)
     - route_r2b.rst
   * - CI path from a clean clone, empty HOME
     - 35e13b5
     - ``bash .ci/run`` exited 0 in 1,351 s, at low priority beside a routing run
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ECO with the frozen fix on the base of c8134cb
     - 5a1706a
     - fill and write; ``signoff --only frozen`` passes 9 of 9, 121 of 200 cells
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r2b.rst
   * - CI path from a clean clone, empty HOME
     - 0f69055
     - ``bash .ci/run`` exited 0 in 793 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI path from a clean clone, empty HOME
     - 27697e4
     - ``bash .ci/run`` exited 0 in 1,081 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - ECO of cbc8bf3 on the routed base of 9b07543 (preview)
     - cbc8bf3
     - ECO database; 121 of 200 cells, none moved; ``signoff --only frozen`` passes 9 of 9
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r2c.rst
   * - CI path from a clean clone, empty HOME
     - 39b81d4
     - ``bash .ci/run`` exited 0 in 1,016 s, at low priority beside a routing run
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial 11, outline 19% larger (scratch, placement and global route only)
     - cbc8bf3 with the die and band figures of the record
     - placement; global route with 5 and 50 rounds
     - -0.015 / 2.356
     - -0.015
     - -
     - 42,904 (5 rounds), 40,468 (50 rounds)
     - -
     - 0.604 (placed)
     - floorplan_r2.rst
   * - global route of the locked outline's placement, 5 and 50 rounds
     - cbc8bf3
     - global route on the placed database
     - -
     - -
     - -
     - 106,169 (5 rounds), 139,311 (50 rounds)
     - -
     - 0.608 (placed)
     - floorplan_r2.rst
   * - ``make -j2 signoff``, both revisions, clean clone
     - cbc8bf3
     - GDS of both revisions; sign-off: ``hca`` OPEN and ``hca_eco`` OPEN (routing, antenna, DRC, LVS, slack, clocks, electrical); clock tree 5.708 ns and 1.737 ns on the extracted SPEF
     - -19.331 (extracted, ss, func)
     - 1,037 over 707 endpoints
     - -0.572 (ss), -0.435 (tt), -0.293 (ff)
     - 197,516 (routing stage)
     - 211,932 deck results; 1,809,535 router violations
     - 0.608 (placed)
     - route_r2c.rst
   * - CI path from a clean clone, empty HOME
     - 5212a7e
     - ``bash .ci/run`` exited 0 in 868 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI path from a clean clone, empty HOME
     - e5606ea
     - ``bash .ci/run`` exited 0 in 807 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial 12, wire demand (``scripts/wire_demand.tcl``) on the placed and tree-stage databases of the cbc8bf3 run and on trial 11's placement
     - cbc8bf3
     - global routes with unlimited capacity and with the routing stage's settings
     - -
     - -
     - -
     - 106,294 (placed), 198,445 (tree stage), 42,701 (trial 11); shortest routes 98%, 120% and 51% of the tracks
     - -
     - 0.608 (placed)
     - floorplan_r2.rst
   * - trial 13, trial 11's outline with placement density 0.40 and three band splits (scratch, placement only)
     - cbc8bf3 with the figures of the record
     - placement; global route with the routing stage's settings
     - 0.008 / 1.005 (13a), -0.051 / 1.408 (13b), 0.005 / 2.323 (13c)
     - 0.000 (13a, 13c), -0.089 (13b)
     - -
     - 40,599 (13a), 17,301 (13b), 16,467 (13c)
     - -
     - 0.614 (13c, placed)
     - floorplan_r2.rst
   * - CI path from a clean clone, empty HOME
     - 108d1eb
     - ``bash .ci/run`` exited 0 in 771 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI path from a clean clone, empty HOME
     - 71c81c8
     - ``bash .ci/run`` exited 0 in 905 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial 14a to 14j, the 4.28 mm2 outline with placement steps against macro crossings (scratch, placement only, four threads)
     - ade9cdb with the changes of the record
     - placement; global route with ten rounds (14i failed in legalization)
     - -1.314 (14j) to 0.021 (14a)
     - -
     - -
     - 8,058 (14g) to 11,930 (14d)
     - -
     - -
     - floorplan_r3.rst
   * - trial 14k, the flow of the record on trial 13c's netlist (scratch, placement only, eight threads)
     - 3e80b56
     - placement; global route with ten rounds
     - 0.001 / 1.744
     - 0.000
     - -
     - 8,061
     - -
     - 0.614 (placed)
     - floorplan_r3.rst
   * - CI path from a clean clone, empty HOME
     - 3e80b56
     - ``bash .ci/run`` exited 0 in 886 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - tree stage of e7d853e on trial 14k's placement (scratch, eight threads)
     - e7d853e
     - tree stage; global route with the routing stage's settings
     - -0.010 (both corners, placement parasitics)
     - -0.010
     - 0.087
     - 26,456
     - -
     - 0.674
     - clock_r3.rst
   * - routing stage of e7d853e on that tree (scratch, twelve threads)
     - e7d853e
     - global route, then stopped in antenna repair after 54 minutes
     - -
     - -
     - -
     - 26,165
     - -
     - -
     - floorplan_r3.rst
   * - trials 14l to 14q, keep-outs over the hot spots (scratch, placement only, two to four threads)
     - e7d853e with the keep-outs of the record
     - placement (14l, 14m failed in legalization)
     - -0.230 (14q) to 0.017 (14o)
     - -
     - -
     - 4,148 (14o) to 11,658 (14q)
     - -
     - -
     - floorplan_r3.rst
   * - trial 14r, the flow with keep-outs on trial 13c's netlist (scratch, placement only, three and eight threads)
     - 82c4473
     - placement; global route with ten rounds
     - 0.017 / 2.423
     - 0.000
     - -
     - 3,880
     - -
     - 0.617 (placed)
     - floorplan_r3.rst
   * - CI path from a clean clone, empty HOME
     - 82c4473
     - ``bash .ci/run`` exited 0 in 725 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - tree stage of e7d853e on trial 14r's placement (scratch, four threads)
     - 82c4473
     - tree stage; global route with the routing stage's settings
     - -0.040 (both corners, placement parasitics)
     - -0.040
     - 0.088
     - 22,949
     - -
     - 0.678
     - clock_r3.rst
   * - lower-tree trials on trial 14k's placement (scratch, four threads)
     - e7d853e with the changes of the record
     - tree stage (two full stages, the rest tree only)
     - -1.109 to -0.028 (full stages)
     - -
     - -
     - 18,606 to 24,082 (tree only), 19,826 (full stage)
     - -
     - 0.645 (full stage)
     - clock_r3.rst
   * - placement with the tie rule in ``move_off_macros`` (scratch, eight threads)
     - 8bf4535 with that rule
     - placement; crashed in the report's global route (GRT-0229)
     - -
     - -
     - -
     - -
     - -
     - -
     - clock_r3.rst
   * - tree stage with the new lower tree on trial 14r's placement (scratch, eight threads)
     - 1dc47f1
     - tree stage; global route with the routing stage's settings
     - -0.014 (both corners, placement parasitics)
     - -0.014
     - 0.089
     - 16,430
     - -
     - 0.650
     - clock_r3.rst
   * - CI path from a clean clone, empty HOME
     - fedde55
     - ``bash .ci/run`` exited 0 in 643 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI path from a clean clone, empty HOME
     - 15cbd7e
     - ``bash .ci/run`` exited 0 in 606 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - global routing of trial c3's tree with five layer and round settings (scratch, two threads each)
     - 1dc47f1 tree, settings of 33c4637
     - global route
     - -
     - -
     - -
     - 16,430 (old settings) to 1,356 (0.2 / 0.2 / 0.1 / 0.1, ten rounds)
     - -
     - -
     - route_r3.rst
   * - clean run, placement to tree
     - 33c4637
     - placement stage stopped in its report's global route (GRT-0229)
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r3.rst
   * - trial r1: routing stage of 33c4637 on trial c3's tree (scratch, eight threads)
     - 33c4637
     - antenna repair on global routes, stopped after 25 minutes of rerouting
     - -3.17 (global routes)
     - -470.9
     - -0.02
     - 1,271
     - -
     - -
     - route_r3.rst
   * - clean run, placement to tree (same build folder)
     - 1e307ed
     - tree stage
     - -0.014 (both corners, placement parasitics)
     - -0.014
     - 0.089
     - -
     - -
     - -
     - route_r3.rst
   * - clean run, routing stage (same build folder)
     - 5639923
     - timing repair on global routes, stopped after 40 minutes in repair_design
     - -3.17 (global routes)
     - -470.9
     - -0.02
     - 1,271
     - -
     - -
     - route_r3.rst
   * - CI path from a clean clone, empty HOME
     - 3eb0a36
     - ``bash .ci/run`` ran to its end in 743 s with no error (exit status not captured)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - trial r2: routing stage of 3eb0a36 on trial c3's tree (scratch, eight threads)
     - 3eb0a36
     - detailed routing, stopped in its eighth pass
     - -3.17 (global routes)
     - -470.9
     - -0.02
     - 1,271
     - 3,209 router violations after seven passes
     - -
     - route_r3.rst
   * - repairs on trial r2's global routes, no incremental routing (scratch, four threads)
     - 3eb0a36
     - repair only
     - -0.225 (global routes)
     - -0.67
     - 0.050
     - -
     - -
     - -
     - route_r3.rst
   * - clean run, routing stage (same build folder, twelve threads)
     - 7ea8a07
     - detailed routing, in its thirteenth pass when the records were committed
     - -3.17 (global routes)
     - -470.9
     - -0.02
     - 1,271
     - 1,837 router violations after twelve passes
     - -
     - route_r3.rst
   * - two closure stage smoke tests on the frozen outline's routed database (scratch, three threads, timing repair left out)
     - closure.tcl between 5639923 and 9470b83 (uncommitted)
     - legalization failed (DPL-0036) in the first; the second stopped before detailed routing
     - -20.017 (extracted, before repair)
     - -889.76
     - -0.404
     - -
     - -
     - -
     - route_r3.rst
   * - CI path from a clean clone, empty HOME
     - ec5d6ce
     - ``bash .ci/run`` exited 0 in 686 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI path from a clean clone, empty HOME
     - cb7b9d8
     - stopped after about a minute for a newer commit; its leftover processes then wrote into the next attempt's build folder, which failed in 9 s (signoff: the folder holds files that it did not write)
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI path from a clean clone, empty HOME, folder of its own
     - 8f5a0ef
     - ``bash .ci/run`` exited 0 in 661 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - clean run, routing stage with a report after every pass (build folder of 7ea8a07's clean run, twelve threads)
     - 0efb952
     - detailed routing, stopped in its thirteenth pass (1,815 after 90% of it) for the run of b142c0e
     - -3.17 (global routes)
     - -470.9
     - -0.02
     - 1,271
     - 1,837 router violations after twelve passes
     - -
     - route_r4.rst
   * - trial: incremental global placement after repair, unplaced cells only (scratch, three threads)
     - 0efb952 with an uncommitted change
     - placement; the placer skipped its incremental mode (GPL-0156), nothing moved; stopped in the tree stage
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r4.rst
   * - trial: routability-driven global placement and cells over macros or keep-outs placed again (scratch, three threads)
     - 2c48456 (uncommitted then)
     - global routing after the tree stage
     - +0.008 (tree stage, both corners, placement parasitics); -3.47 (global routes)
     - 0.000
     - 0.088 (tree stage)
     - 1,066
     - -
     - -
     - route_r4.rst
   * - CI path from a clean clone, empty HOME
     - b142c0e
     - ``bash .ci/run`` exited 0 in 722 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - clean run, placement to antenna repair (build folder reused up to global placement's inputs, twelve threads for routing)
     - b142c0e
     - detailed routing done (fifteen passes, 84 minutes); antenna repair stopped with GRT-0183, stage failed
     - +0.008 (tree stage, both corners, placement parasitics); -3.42 (global routes); -1.465 (extracted, before closure, scratch)
     - -93.71 (extracted)
     - -0.087 (extracted)
     - 1,072
     - 118 router violations after fifteen passes
     - 0.634 after placement, 0.669 after the tree stage (taps aside)
     - route_r4.rst
   * - antenna repair trials on that run's databases (scratch, three threads): no options, -allow_congestion, -ratio_margin 10, -ratio_margin 20, and -iterations 5 -ratio_margin 30 on global routes
     - b142c0e
     - each stopped with GRT-0183 after inserting 2,384, 2,384, 2,922, 3,662 and 3,821 diodes
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r4.rst
   * - closure stage on that run's detailed routes, up to its detailed routing (scratch, three and four threads)
     - a63309d; with -skip_pin_swap; with -skip_pin_swap -skip_buffer_removal (7548f4a)
     - the first two stopped in repair_timing with GRT-0703; the third ran repair and the incremental routing of 6,526 nets (554 s) and stopped as planned before detailed routing
     - -1.465 (extracted, before); -0.033 (resizer, after repair)
     - -93.71 (before)
     - -0.087 (before); 0.051 (resizer, after repair)
     - -
     - -
     - -
     - route_r4.rst
   * - closure stage's detailed routing on the third session's database (scratch, twelve threads)
     - 7548f4a
     - stopped in the router's first pass with DRT-1010 (non-orthogonal wires read back on 76 untouched nets)
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r4.rst
   * - the same with the wires of those 76 nets removed (scratch, twelve threads)
     - 7548f4a
     - stopped by hand after DRT-1010 on 14 other nets in the router's first pass
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r4.rst
   * - CI path from a clean clone, empty HOME (beside a scratch routing session of twelve threads)
     - 9dacd84
     - ``bash .ci/run`` exited 0 in 1,339 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI path from a clean clone, empty HOME (commits after it change only the README)
     - f51512c
     - ``bash .ci/run`` exited 0 in 1,066 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - the same with the wires of all 1,487 nets that have a zero-extension path removed (scratch, twelve threads)
     - 7548f4a
     - no DRT-1010; 631,803 router violations after the first pass, 620,959 halfway through the second, stopped by hand
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r4.rst
   * - diode repair on b142c0e's detailed routes with the tree's rules taken off (scratch, three threads)
     - 7f84505 (flow of b142c0e)
     - repair_antennas ran through: 1,007 nets, 4,707 diodes in 104 s, no GRT-0183
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r5.rst
   * - one router pass on b142c0e's detailed routes after extraction, paths split after corners (scratch, twelve threads)
     - 7f84505 (flow of b142c0e)
     - no DRT-1010; 874,669 violations, wires read on other layers (met1 733,417 um against 1,533,727)
     - -
     - -
     - -
     - -
     - 874,669 (router)
     - -
     - route_r5.rst
   * - one router pass on b142c0e's detailed routes as written, no extraction (scratch, twelve threads)
     - 7f84505 (flow of b142c0e)
     - 658 violations (527 beside clock nets), no net changed
     - -
     - -
     - -
     - -
     - 658 (router)
     - -
     - route_r5.rst
   * - antenna stage of 59bd9a7 on b142c0e's detailed routes (scratch, six threads)
     - 59bd9a7
     - round 1: 4,707 diodes, five passes to 3,542 router violations, 164 nets over the ratio; round 2: 1,951 diodes, 37,457 after its first pass; stopped by hand
     - -
     - -
     - -
     - -
     - 3,542 (router, round 1)
     - -
     - route_r5.rst
   * - diode repair on b142c0e's global routes, rules taken off (scratch, three threads)
     - 59bd9a7
     - 914 jumpers, 3,821 diodes, then GRT-0183 on _12400_
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r5.rst
   * - CI path from a clean clone, empty HOME (beside the clean run of da83546 and a scratch closure session)
     - da83546
     - ``bash .ci/run`` exited 0 in 819 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - make signoff from a clean clone, eight threads, twelve for routing (started at 59bd9a7; from the antenna stage on, the files of da83546)
     - da83546
     - routing as b142c0e; antenna stage: 4,707 diodes, router at 2,176 after its tenth pass of the first round and at 1,977 halfway through its eleventh when the session ended; the antenna stage started again at f7bb6ae and was stopped by hand after three minutes for the flow of f846eea
     - -
     - -
     - -
     - 441 at placement, 1,072 at routing
     - 118 (router, routing stage); 2,176 (router, antenna round 1, pass 10)
     - -
     - route_r5.rst
   * - CI path from a clean clone, empty HOME (beside the clean run of da83546 and two scratch routing sessions)
     - e6c008e
     - ``bash .ci/run`` exited 0 in 1,227 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - diode repair at a 10% ratio margin on b142c0e's detailed routes, rules taken off, then fifteen router passes (scratch, eight threads)
     - e6c008e
     - 2,922 diodes in 83 s; router at 26,344, 7,092 and 6,336 after its first three passes (33,601, 9,404 and 8,571 at 30%), still running when this row was written
     - -
     - -
     - -
     - -
     - 6,336 (router, pass 3)
     - -
     - route_r5.rst
   * - diode repair on b142c0e's detailed routes, every instance's location and every net's wire compared before and after (scratch, four threads)
     - f7bb6ae
     - 1,521 violations, 4,707 diodes in 74 s; no other cell moved; the repair took the wire off 1,521 nets
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r6.rst
   * - ``repair_antennas -iterations 5 -ratio_margin 30 -diode_only`` on b142c0e's global routes, rules taken off (scratch, four threads)
     - f7bb6ae
     - 4,778, 2,299 and about 2,900 diodes in three iterations, then GRT-0232 (congestion) after 639 s
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r6.rst
   * - ``repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion`` on b142c0e's global routes, rules taken off (scratch, four threads)
     - f7bb6ae
     - 914 jumpers, 3,821 diodes, then GRT-0183 on ``_12400_`` after 107 s
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r6.rst
   * - closure stage of 6070971 on b142c0e's routes as stand-in final routes (scratch, three threads); two earlier attempts stopped with EST-0104 and on a SPEF name, both mended in 6070971
     - 6070971
     - 4,707 diodes, repairs as the repair stage, 7,564 nets routed again, incremental global routing after 676 s, detailed router started
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r6.rst
   * - closure stage of d2d45d5 on its final routes, stopped at legalization: every conb_1 cell's row neighbours listed after the repairs (scratch, eight threads)
     - d2d45d5
     - ANTENNA_5939 and ANTENNA_5042 from the diode repair abut the SRAM tie cells u_macro_339 and u_macro_332, inside their padding
     - -1.541 (extracted, before repair)
     - -23.50
     - 0.021
     - -
     - -
     - -
     - route_r6.rst
   * - worst setup endpoints on the final routes' extracted SPEF (scratch, four threads)
     - d2d45d5
     - the forty worst from -1.54 to -0.16 ns; the worst through bridge_repaired_302 into 0.610 pF
     - -1.541
     - -23.50
     - -
     - -
     - -
     - -
     - route_r6.rst
   * - CI path from a clean clone, empty HOME (beside the reroute stage's last passes)
     - 6c4979f
     - ``bash .ci/run`` exited 0 in 722 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - make signoff from a clean clone of f846eea with the databases and stamps of the clean run of da83546 up to the trial routes (eight threads, twelve for routing); brought to d2d45d5 during the reroute stage
     - d2d45d5
     - repair stage: 4,707 diodes, 676 cells added and 1,883 resized or moved (175 s); reroute: overflow 1,390, router 62,583 after the first pass and 116 after the fifteenth (8,407 s); closure stage stopped at legalization (DPL-0033)
     - -1.541 (extracted, final routes)
     - -23.50
     - 0.021
     - 1,390 at the reroute
     - 116 (router)
     - -
     - route_r6.rst
   * - closure stage again in the same clone, at e7d69aa (diodes near a conb_1 legalized again)
     - e7d69aa
     - 2,336 diodes, 704 cells changed, 2,632 nets routed again; DRT-1231 in the router's first pass
     - -1.541 (before repair)
     - -23.50
     - 0.021
     - -
     - -
     - -
     - route_r6.rst
   * - closure stage again, at 7ef0f65 (diode round after the repairs' incremental global routing)
     - 7ef0f65
     - 701 cells changed, 1,941 nets routed again, 2,311 diodes; DRT-0352 (congested guides) as the router read its guides
     - -1.541 (before repair)
     - -23.50
     - 0.021
     - -
     - -
     - -
     - route_r6.rst
   * - closure stage again, at 5eab5c8 (diode repair with congestion allowed)
     - 5eab5c8
     - as 7ef0f65, then DRT-1231 on a clock leaf buffer's output in the router's first pass
     - -1.541 (before repair)
     - -23.50
     - 0.021
     - -
     - -
     - -
     - route_r6.rst
   * - closure stage of 5eab5c8 on the final routes of d2d45d5 without the diode round, four router passes (scratch, seven threads)
     - 5eab5c8
     - 701 cells changed, 1,941 nets routed again; DRT-1231 in the first pass (RESET_B of g_lead[8].u_slot.ctl[7])
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r6.rst
   * - closure stage of 5eab5c8 on the final routes of d2d45d5 without the timing repairs, four router passes (scratch, seven threads)
     - 5eab5c8
     - 2,336 diodes, 763 nets routed again; DRT-1231 in the first pass, same pin
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r6.rst
   * - as the run above, with every instance pin's stored preferred access points cleared before the router (scratch, seven threads)
     - 5eab5c8
     - 214,689 pins cleared; DRT-1231 in the first pass, same pin
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r6.rst
   * - as the run above, with the router's -no_pin_access (scratch, seven threads)
     - 5eab5c8
     - the tool aborted (signal 6) after 114 s
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r6.rst
   * - CI path from a clean clone, empty HOME (beside the closure stage's repairs and route)
     - 0a87a14
     - ``bash .ci/run`` exited 0 in 902 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - diode-only closure route on the final routes of d2d45d5, the router's log to be read after DRT-1231 with ``log_begin`` so that the named net could lose its wire and the router run again (scratch, three threads)
     - 0a87a14
     - DRT-1231 in the first pass; ``log_begin`` wrote an empty file, so the pin's name was not at hand and the loop stopped
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r6.rst
   * - closure stage in the clean clone of d2d45d5's databases, at 0a87a14 (repairs, diodes, every wire off, full route from the guides)
     - 0a87a14
     - 701 cells changed, 2,311 diodes; router at 64,101 after its first pass, 2,033 after its eighth and 1,877 after its ninth, still running when this row was written
     - -1.541 (extracted, before repair)
     - -23.50
     - 0.021
     - -
     - 1,877 (router, pass 9)
     - -
     - route_r6.rst
   * - CI path from a clean clone, empty HOME (beside the closure stage's route)
     - 3c8b6d5
     - ``bash .ci/run`` exited 0 in 649 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - closure stage of 0a87a14 run again in the same clean clone after the session that started it ended (the stages before it unchanged by their stamps)
     - 0a87a14
     - same cells, diodes and router counts as the row above through the ninth pass (deterministic at twelve threads); 1,658, 1,180, 1,044 and 889 after passes 10 to 13 of 15 (the thirteenth took about an hour, most of it in one worker); the last two passes, the antenna check and the extraction after them were still running when this was landed
     - -1.541 (extracted, before repair)
     - -23.50
     - 0.021
     - -
     - 889 (router, pass 13)
     - -
     - route_r7.rst
   * - diode round alone on the final routes of d2d45d5, database written, then the router in an OpenROAD session of its own (scratch ip1/ip2, three threads)
     - d4a23ac
     - 430 nets over the ratio, 2,336 diodes, 763 nets unwired; DRT-1231 at 50% of the first pass on the same RESET_B pin and at the same count (5,593) as in the same-session routes
     - -
     - -
     - -
     - -
     - -
     - -
     - route_r7.rst
   * - as the run above, with every net that reaches a signal pin of more than one port unwired too (765 nets; scratch ip3, three threads, three router passes)
     - d4a23ac
     - no stop; router 21,132 / 5,133 / 4,491 after passes 1 to 3 (25 min); 47 nets and 50 pins over the ratio after it
     - -
     - -
     - -
     - -
     - 4,491 (router, pass 3)
     - -
     - route_r7.rst
   * - flow/antenna.tcl with its router cut to one pass, on the routes of the run above (scratch ant_smoke, three threads)
     - f206294
     - 703 diodes, 122 nets and 770 multi-port nets unwired; one pass with no stop (11,558); 13 nets and 14 pins over the ratio; 1,330 s
     - -
     - -
     - -
     - -
     - 11,558 (router, pass 1)
     - -
     - route_r7.rst
   * - flow/antenna.tcl of c7325c0 through its driver, round 1 with fifteen router passes, on the reroute stage's routes of d2d45d5 (scratch ar, eight threads)
     - c7325c0
     - 430 nets over the ratio, 2,336 diodes, 763 + 765 nets unwired, no DRT-1231; router 21,132 / 5,133 / 4,491 / 1,972 / 1,447 / 1,270 / 1,172 / 1,110 / 1,049 / 1,047 / 691 / 503 after passes 1 to 12; still running when this was landed
     - -
     - -
     - -
     - -
     - 503 (router, pass 12)
     - -
     - route_r7.rst
   * - CI path from a clean clone, empty HOME (beside the closure stage's route and the scratch round)
     - c7325c0
     - ``bash .ci/run`` exited 0 in 994 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI path from a clean clone, empty HOME (beside the closure stage's route and the scratch round)
     - 13af43f
     - ``bash .ci/run`` exited 0 in 1,132 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI path from a clean clone, empty HOME (alone)
     - f129e7b
     - ``bash .ci/run`` exited 0 in 1,064 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - scratch: synthesis to the tree stage of 60642d6 (RTL before the mends, ``hresetn`` with the AHB budget), eight threads
     - 60642d6
     - tree stage; 53,226 cells; ``hresetn`` recovery slack 7.140 ns on placement parasitics (scratch session)
     - 0.008 / 1.139 (tree stage, placement parasitics)
     - -
     - 0.088
     - 408 (placement)
     - -
     - 0.634 (placed)
     - route_r8.rst
   * - ``make function`` (lock, design, bench, mutants, coverage) on the mended RTL
     - 11ab686
     - bench 16 of 16 items in twelve runs, coverage 99.1% lines and 97.9% branches, mutants 29 of 30 and 19 of 20 (survivors 19 and 110); model self-test 1,979 checks
     - -
     - -
     - -
     - -
     - -
     - -
     - rtl_mends.rst
   * - clean run of fb4dec8 (``make signoff``), stopped in the routing stage's global route
     - fb4dec8
     - 53,588 cells; AHB pins x 837 to 2,493 um and the host registers on both sides of ``u_table1``; tree stage reached
     - 0.003 / 0.363 (placement, ideal clocks)
     - -
     - -
     - 3,619 (placement; 2,362 over macros)
     - -
     - 0.640 (placed)
     - route_r8.rst
   * - scratch: the placement stage of the clean clone of fb4dec8 again, with the AHB pins east of the middle column (``flow/pins.tcl`` as committed at e4df486)
     - fb4dec8 + pins
     - placement; AHB pins x 1,641 to 2,493 um
     - -0.001 / 2.282 (placement, ideal clocks)
     - -0.001
     - -
     - 899 (placement; 276 over macros)
     - -
     - 0.639 (placed)
     - route_r8.rst
   * - CI path from a clean clone, empty HOME (beside the clean run of fb4dec8)
     - fb4dec8
     - ``bash .ci/run`` exited 0 in 537 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI path from a clean clone, empty HOME (beside the routing stage of the clean run)
     - e4df486
     - ``bash .ci/run`` exited 0 in 412 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - clean run of e4df486 (AHB pins east; the clone of fb4dec8 with its synthesis and floorplan stamps), stopped in the routing stage's detailed route
     - e4df486
     - routing stage: global route 4,655 overflow (met2 2,021), setup -2.41 ns and hold -0.12 ns on global-route parasitics; detailed router 85,016 / 52,974 / 47,093 / 20,224 / 12,296 / 8,969 / 7,586 / 6,541 / 5,662 / 4,693 / 4,298 after passes 1 to 11
     - -0.075 / 0.902 (tree stage, placement parasitics)
     - -0.075
     - 0.093
     - 899 (placement), 4,655 (routing stage)
     - 4,298 (router, pass 11)
     - 0.639 (placed)
     - route_r8.rst
   * - scratch E1: no rows in the edge channels beside the macro rows (clone of 7638392, three threads), stopped after placement
     - 7638392 + keep-outs
     - placement
     - 0.025 / 0.987 (placement, ideal clocks)
     - 0.000
     - -
     - 2,631 (placement; 1,393 over macros)
     - -
     - 0.641 (placed)
     - route_r8.rst
   * - scratch E2: pins placed in their regions before the first global placement (clone of 7638392, three threads), to the routing stage's global route
     - 7638392 + pins first
     - global route after the tree: 757 overflow (met1 207, met2 381, met3 129, met4 40), setup -2.39 ns and hold +0.02 ns on global-route parasitics
     - -0.670 / 1.789 (tree stage, placement parasitics)
     - -
     - 0.087
     - 405 (placement), 757 (routing stage)
     - -
     - 0.630 (placed)
     - route_r8.rst
   * - CI path from a clean clone, empty HOME (beside the clean run of 12567c6)
     - 12567c6
     - ``bash .ci/run`` exited 0 in 640 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - clean run of 12567c6 (``make build/hca/repaired.odb`` in the clone of fb4dec8, stamps kept through the floorplan), to the repair stage
     - 12567c6
     - routing stage: global route 757 overflow in 289 s; detailed router 58,634 / 32,309 / 30,133 / 7,242 / 2,236 / 1,208 / 947 / 814 / 642 / 612 / 482 / 292 / 191 / 128 / 109 after passes 1 to 15 (3,641 s, twelve threads); repair stage: 4,885 diodes, 656 cells added and 1,743 resized or moved, resizer estimate -0.030 ns setup and 0.053 ns hold after repair; reroute not started
     - -1.693 (extracted trial routes, before repair)
     - -66.65
     - 0.002
     - 405 (placement), 757 (routing stage)
     - 109 (router, pass 15)
     - 0.630 (placed)
     - route_r8.rst
   * - CI path from a clean clone, empty HOME (beside the scratch closure test)
     - 192f33e
     - ``bash .ci/run`` exited 0 in 429 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - scratch: the closure stage of efc43e4 (routed in place) on the trial routes of 12567c6, ten then twelve threads
     - efc43e4, 0f9d685
     - repairs (2,308 cells), 4,398 diodes, 5,968 + 905 + 555 nets unwired; DRT-1231 in the router's first pass in four attempts (3, 7, 1 and 9 new pins); stopped
     - -1.693 (extracted trial routes, before repair)
     - -66.65
     - 0.002
     - -
     - -
     - -
     - route_r8.rst
   * - CI path from a clean clone, empty HOME
     - d81191f
     - ``bash .ci/run`` exited 0 in 412 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - CI path from a clean clone, empty HOME (alone, the landing commit's parent)
     - a4a65e5
     - ``bash .ci/run`` exited 0 in 388 s
     - -
     - -
     - -
     - -
     - -
     - -
     - -
