===========================================
Routing and sign-off of floorplan revision 2
===========================================

The first routed block on floorplan revision 2 takes the placement of trial 8
(runs/floorplan_r2.rst), the two-part clock tree with repair after each
legalization (runs/clock_r2.rst) and the routing stage of the flow, in a clean
clone (tree stage at 8545005, routing at the commit that limits the detailed
router to its first pass, fill and GDS from the same files). It was run to
give the ECO and the hand-off views a routed database and to measure the
revision with the sign-off command, knowing that global routing overflows.
Eight threads for the tree, fourteen for routing.

Routing
=======

After the tree, global routing (five rounds of rip-up) ends at 197,516
overflowing gcell edges, against 101,524 at placement::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            137323        208949          152.16%            14 /  2 / 94593
    met2            166673        186713          112.02%             2 / 14 / 53817
    met3            184137        175206           95.15%            16 /  2 / 36131
    met4            117593         71629           60.91%             2 / 10 / 12975
    Total           605726        642497          106.07%            34 / 28 / 197516

Diode insertion failed to legalize four cells (DPL-0036), as in the second
full run, and is left out. The detailed router's first pass took 4,160 s and
ended with 1,809,535 violations and 4.59 m of wire (met1 1.59 m, met2 1.48 m,
met3 1.10 m, met4 0.43 m). Timing on the global routes: setup -11.85 ns, hold
-0.04 ns.

Sign-off
========

``signoff run signoff/hca.toml -j 8 --record`` on this database. The run had
reached the LVS check after 1,473 s and was still reading the DRC results when
this record was written, so DRC, equivalence, crossings, IR drop and power are
not reported here, and the verdict is not known.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - design, size, grid, placement, macros, bench, corners, coverage,
       exceptions, constrained, sdc, mutants
     - pass
   * - routing
     - 4 of 25 items, 40,264 violations in 12 rules (Cut_Short via2 10,120,
       via 7,563, via3 2,234, met1 to met4 spacing 17,729)
   * - lvs
     - 8 of 10 items: 1,933 shorts, 486,907 wires touching SRAM inner metal
   * - antenna
     - 933 nets over the ratio (worst 841.61 against 400)
   * - parasitics
     - fail: 2,086 of 62,676 loaded nets without full parasitics
   * - slack
     - setup -19.283 ns at ss (692 endpoints), -2.998 ns at tt; hold -0.541 ns
       at ss, -0.416 ns at tt, -0.282 ns at ff
   * - clocks
     - 15 of 16: port skew 0.605 ns against 0.5 ns; clock slew passes
   * - electrical
     - slew over on 6,110 pins at ss (worst 4.287 ns), capacitance on 122
   * - gatesim
     - error: yosys could not read the final netlist (a net and a cell both
       named ``clk_core_root_driver_east_m_49``)
   * - mutants
     - survivors 2, 19 and 110 as before

What it shows
=============

- The routing, DRC, LVS, antenna, parasitics and electrical failures all come
  from the overflow: the detailed router leaves opens and shorts, and routes
  across the macros (486,907 wires touching SRAM inner metal) where the guides
  cross them.
- The gate-level simulation could not read the final netlist, because the
  clock tree gave nets the names of their buffers. The flow now names those
  nets with an ``_out`` suffix; the tree has not been built again since.
- Hold misses of up to -0.54 ns at ss come from ray-buffer captures into the
  KDP stage's scan inputs.

ECO on the routed base
======================

``eco/eco.tcl`` with ``HCA_ECO_STOP=placement`` on this database: 32 cells
added (30 gates, two of them on spare cells, and two buffers), one removed
(``_73423_``), none moved, so ``scripts/eco_cells.tcl`` counts 33 of the 200
allowed. The first attempt failed to legalize the new gates (DPL-0036) because
the locked fill left no room; the script now removes fill first.

The whole script was then run on the same base (commit b371648, four threads
at low priority beside a full run). Its first try was stopped after 47 minutes
in ``global_route -end_incremental``, which was still in maze routing with the
default fifty rounds of rip-up, since the base overflows everywhere::

    #0 grt::FastRouteCore::mazeRouteMSMD(...)
    #3 grt::GlobalRouter::updateDirtyRoutes(bool)
    #4 grt::GlobalRouter::endIncremental(bool)

With the base flow's settings (``-allow_congestion``, five rounds) the
incremental global route took 118 s. The detailed router then spent 31 minutes
on pin access and 8.5 minutes on its one pass, which ended at 1,229,206
violations over the whole block (the base's own, read again), and the run
ended after fill in 2,646 s (6.6 GB). ``check_antennas`` found 938 nets. This
trial made no GDS and no sign-off run; the clean-clone run below does both.

Clean-clone run of ``make signoff``
====================================

``make -j2 signoff`` in a clean clone of 9b07543, eight threads (twelve for
the base's detailed routing, six for the ECO). The base revision reproduced
the routed block above exactly (trial 8's placement, setup -0.285 ns; tree
stage -6.568 ns and hold +0.049 ns; global-route overflow 197,516; 1,809,535
router violations after the first pass). Stage times: synthesis 161 s, global
placement 105 s, placement 662 s, tree 761 s, routing 5,550 s, finish 11 s.

Three faults of the new ECO target showed up on the way, and each was fixed in
a commit pulled into the clone before the step that reads it ran:

- The ECO's incremental global route used the default fifty rounds (b371648,
  see above).
- The ECO's sign-off reads its bench from ``build/hca_eco/tb``, which no step
  of ``make signoff`` wrote (e7a6bb0; the copy was made by ``make eco-bench``
  for this run).
- The ECO's first sign-off run stopped every timing check on its SPEF::

      [WARNING RCX-0114] Net 40100 clk_core does not start from an iterm or a bterm.
      [ERROR STA-1670] .../parasitics/ss_100C_1v60.spef line 1645993, syntax error

  The detailed router had written the port stub of ``clk_core`` (the clock
  trunk, the one net with a non-default rule) back as a single point,
  ``met2 ( 15410 1700 0 )`` in place of ``met2 ( 15410 1700 0 ) ( * 2380 140 )``,
  so the net's wire no longer started at the port and the extracted net had no
  pins. The ECO now rebuilds that net's wire from the base DEF after detailed
  routing (c04d39e), and the rerun's parasitics check passed. Its frozen table
  also named fill, which the frozen check does not count as a change, and
  failed on that (977ca06).

The base revision's sign-off ran on the bench of d83cb1e, which the clone
pulled before the sign-off started; its database and the ECO's were built
from files that those commits did not change.

Sign-off of both revisions
--------------------------

``signoff run signoff/hca.toml -j 8 --record`` took 6,534 s, most of it in
the DRC check, whose deck had ended after 35 minutes and whose 62 MB of
results the command read for another 65 minutes. ``signoff run
signoff/hca_eco.toml -j 6 --record`` ran beside it. Verdicts, with the pending
list of that time::

    SIGNOFF FAIL hca (not signed off): 19 passed; failed: gatesim, parasitics; open: routing, antenna, drc, lvs, slack, clocks, electrical
    SIGNOFF FAIL hca_eco (not signed off): 22 passed; failed: routing, antenna, drc, lvs, slack, clocks, electrical

Gate-level simulation and parasitics passed every item of their own and failed
only because the pending list still held rows for them, which were removed.
``hca_eco`` had no pending rows then; its misses now have rows. Its run took
6,806 s.

.. list-table::
   :header-rows: 1

   * - Check
     - ``hca``
     - ``hca_eco``
   * - design, size, structure, placement, crossings, equivalence, coverage,
       grid, macros, corners, exceptions, constrained, sdc, power, ir, rtl,
       mutants
     - pass
     - pass (frozen too: no base cell moved, 33 cells changed)
   * - bench, gate-level bench
     - 13 of 13; gate-level pass
     - 16 of 16; gate-level 24 of 24
   * - mutants
     - 29 of 30, 19 of 20 in control (survivors 19 and 110)
     - pass
   * - routing
     - 21 of 25 items fail, 47,579 markers (Cut_Short via2 10,120, via 7,563)
     - 21 of 25 items fail, 47,699 markers (Cut_Short via2 10,119, via 7,564)
   * - DRC
     - 211,932 results in 23 rules (m1.7 97,753, m1.2 59,897, m2.2 29,108)
     - 212,028 results in 23 rules (m1.7 97,759, m1.2 59,927, m2.2 29,149)
   * - LVS
     - 1,933 shorts, 486,907 wires touching SRAM inner metal
     - 1,880 shorts, 486,909 wires touching SRAM inner metal
   * - antennas
     - 933 nets
     - 938 nets
   * - setup (ss, func)
     - -19.331 ns, 707 endpoints (tt -3.022 ns)
     - -19.331 ns, 715 endpoints
   * - hold
     - -0.572 ns at ss, -0.435 ns at tt, -0.293 ns at ff
     - -0.572 ns at ss
   * - clocks
     - port skew 0.648 ns; clock slew 331 ps at tt on 372 pins
     - port skew 0.653 ns; clock slew as the base
   * - electrical
     - slew over on 6,104 pins at ss (worst 4.287 ns), capacitance on 122
     - slew over on 6,264 pins at ss (worst 12.94 ns at ``eco_gate_1/A_N``),
       capacitance on 132
   * - static IR drop
     - 0.44% VDD, 0.40% VSS
     - 0.44% VDD, 0.40% VSS
   * - power on the workload
     - 150.6 mW (SRAMs 85.0 mW, clock 40.1 mW; estimate)
     - 150.6 mW

The project's own checks, run on the same databases:

.. list-table::
   :header-rows: 1

   * - Check
     - ``hca``
     - ``hca_eco``
   * - scan flush through eight chains
     - pass, 11,311 flops, 1,550 bits a chain; fault cases fail as they must
     - pass, 8 chains
   * - four-state reset
     - pass, 5 outputs known for 50 cycles; fault case fails
     - pass
   * - clock tree on the extracted slow SPEF
     - insertion 5.708 ns, skew 1.737 ns: fail (limits 3.5 and 0.6 ns)
     - the same figures: fail
   * - utilization
     - starting 46.14%, final 70.06% (71.67% with taps): pass
     - -
   * - ECO cell count
     - -
     - 32 added, 1 removed, 0 moved: 33 of 200, pass; fault case with
       250 moved cells fails

The new ECO gate ``eco_gate_1`` takes ``u_classifier.class_next[76]`` from
its register, whose net now carries 827 fF and 12.94 ns of slew at ss. The ECO
copies the cones without a repair round, so long new branches like this one
stay unbuffered. The hand-off views of ``hca`` (abstract, netlist, both SDC
files, Liberty and SPEF at the three corners, one session each) were written
from the routed base in 503 s; the slow, typical and fast models give
5.58, 3.21 and 2.21 ns from ``clk_core`` to ``fmt_valid`` at the smallest
load. The views of ``hca_eco`` were written the same way from the ECO database
in 454 s, and give 5.59, 3.21 and 2.21 ns for the same arc.

ECO repair round
================

The ECO copied its cones without any repair, so the net from the base register
``u_classifier.class_next[76]`` to the new gate ``eco_gate_1`` carried 827 fF.
A repair round now runs on the ECO's own nets before legalization (commit
35e13b5). It was tried on the routed base of the clean-clone run above, four
threads, with the project's scratch measurements on the result (propagated
clocks, slow library):

.. list-table::
   :header-rows: 1

   * - Figure
     - Without repair
     - With repair
   * - cells added, removed, moved (``scripts/eco_cells.tcl``)
     - 32, 1, 0 (33 of 200)
     - 120, 1, 0 (121 of 200, pass)
   * - slew and capacitance violations on ECO nets, placement estimate
     - 32 and 1 (worst slew 2.51 ns)
     - none
   * - the same on parasitics extracted from the routed result
     - 112 and 10 (worst slew 11.57 ns at ``eco_gate_1/A_N``)
     - 9 and 3 (worst slew 3.71 ns at ``wire6214/A``)
   * - worst setup of ``u_zphi_bwd.integral``, extracted (base -0.28 ns)
     - -8.05 ns
     - -1.21 ns
   * - router violations, antenna nets
     - 1,229,206 and 938
     - 1,229,780 and 934
   * - run time
     - 2,646 s (six threads, beside other runs)
     - 1,590 s (four threads)

This OpenROAD's resizer stops (RSZ-3006) when it would buffer in front of a
``dont_touch`` load, and sizes a free driver of a net under repair, while
``repair_timing`` resizes cells on ``dont_touch`` nets too. So each call holds
every other net and every base cell except the readers of its nets, the nets
go in batches in which no base cell both drives and reads one, timing repair
gets only the nets that new cells alone read, and the script stops if a base
cell changed size or a repaired pin reads a new source. The incremental router
detours new nets by two to ten times their length through the overflowing
base (``eco_net_9`` and ``eco_net_23`` carry 0.57 pF for about 170 um), which
placement parasitics do not see, so design repair takes every wire three times
as long as placed. That factor is fitted to this base and is no fix for the
detours. What remains:

- Nine slew and three capacitance violations on extracted parasitics, the
  worst on buffers that repair aimed at a macro and legalization put 350 to
  410 um away (``wire6214``, ``wire6215``).
- The 25 ``u_zphi_bwd.integral`` endpoints still miss setup on placement
  parasitics, since the new ``and2b`` gate and its buffers cost more than the
  base's 0.37 ns of slack and base registers may not be resized.
- A second repair on global-route parasitics stopped with ``RSZ-0074`` (found
  a route to 1 pin, expected 2, on net ``_24866_``) and is not part of the
  script.
