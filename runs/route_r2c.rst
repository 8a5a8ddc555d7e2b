=======================================================
Sign-off run with the leaf level back and a fixed ECO
=======================================================

This run rebuilds both revisions from a clean clone of cbc8bf3 with
``make -j2 signoff`` (eight threads, twelve for the base's detailed routing,
six for the ECO). Two changes since the run of runs/route_r2b.rst:

- The clock tree has its leaf buffers under every gate again (9382861), since
  the tree without them failed the sign-off clock slew limit on 5,459 pins
  after routing and gained nothing in insertion delay or skew on the extracted
  SPEF.
- The ECO moves no base cell to make room (cbc8bf3), so that the [frozen]
  table of ``hca_eco`` lists the removed gate ``_73423_`` alone on any base.

Nothing was pulled into the clone while it ran. The CI run of 39b81d4 ran
beside the routing stage at low priority, and the scratch placement and
global-route trials of trial 11 (runs/floorplan_r2.rst) ran beside routing and
sign-off on two to three threads.

Base revision
=============

Stage times: synthesis 171 s, global placement 92 s, placement 762 s, tree
795 s, routing 5,549 s, finish 14 s. The flow files of 9382861 that build the
base are those of 977ca06 apart from comments, and the base reproduced the run
of runs/route_r2.rst bit for bit: ``placed.def`` and ``routed.odb`` have the
same checksums as that run's, global routing overflows on 197,516 gcell edges
and the detailed router's first pass ends at 1,809,535 violations. The tree
stage added 705 hold buffers and ends at hold +0.049 ns and setup TNS
-143.1 ns on placement parasitics, and the densest zones after it are the
table street (96.6%), west_n (89.6%) and west_m (85.3%).

ECO preview
===========

Before the run reached the ECO, ``eco/eco.tcl`` of cbc8bf3 ran on the routed
base of runs/route_r2.rst (four threads, 29 minutes), which this run was
expected to reproduce. It added 120 cells (two of them on spare gates),
removed ``_73423_`` and moved none. 27 new cells landed more than 50 um from
their targets, 11 of them 340 to 470 um away (``wire6214`` 411.6 um), the
repair buffers aimed at points on a macro that runs/route_r2.rst describes. ``scripts/eco_cells.tcl`` counts
121 of 200, and ``signoff run signoff/hca_eco.toml --only frozen`` passed
9 of 9 items. In the run itself the ECO took 1,646 s and printed the same
counts.

Sign-off of the base revision
=============================

``signoff run signoff/hca.toml -j 8 --record`` took 7,425 s, again mostly in
the DRC check. Every figure equals that of the run of runs/route_r2.rst, as
the database does::

    SIGNOFF OPEN hca (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - This run (leaf level)
     - c8134cb (no leaf level, runs/route_r2b.rst)
   * - routing
     - 21 of 25 items fail, 47,579 markers
     - 53,094 markers
   * - DRC
     - 23 of 26 items fail, 211,932 results (m1.7 97,753, m1.2 59,897,
       m2.2 29,108, m2.7 14,173)
     - 235,144 results
   * - LVS
     - 1,933 shorts, 486,907 wires touching SRAM inner metal
     - 1,744 shorts, 539,098 wires
   * - antennas
     - 933 nets
     - 953 nets
   * - setup, ss and tt (func)
     - -19.331 ns (707 endpoints), -3.022 ns
     - -19.624 ns (740 endpoints), -3.461 ns
   * - hold, ss, tt and ff
     - -0.572, -0.435, -0.293 ns (25 to 49 endpoints)
     - -0.038, -0.128, -0.095 ns
   * - port skew (ss)
     - 0.648 ns, 2 of 311 port registers over 0.5 ns
     - 0.543 ns, 1 of 311
   * - clock slew (tt)
     - 331 ps on 372 of 11,319 clock pins
     - 672 ps on 5,459 pins
   * - slew and capacitance (ss)
     - 6,104 pins (worst 4.287 ns), 122 pins
     - 7,044 pins, 140 pins
   * - static IR drop
     - 0.44% VDD, 0.40% VSS
     - 0.38% VDD, 0.35% VSS
   * - power on the workload (estimate)
     - 150.6 mW (SRAMs 85.0 mW, clock 40.1 mW)
     - 143.4 mW
   * - clock tree, own script on the extracted slow SPEF
     - 5.708 ns insertion, 1.737 ns skew: fail
     - 5.726 ns, 1.677 ns: fail

The leaf level wins on every routing-related figure and on clock slew, and
loses on hold and port skew. The hold misses are the ray-buffer captures into
the KDP stage's scan inputs (``u_ray_buffer.g_half_port[1].g_word[0].capture_q[20]``
to ``u_kdp.g_lead[5].u_slot.data[2]`` SCD), measured on parasitics of a layout
with shorts and opens. The project's own checks: the scan flush passes through
eight chains (1,550 bits each), the four-state reset passes (five outputs
known for 50 cycles), utilization passes (46.14% starting, 70.06% final,
71.67% with taps), and each fails its fault case; the clock-tree script fails
with the figures above.

ECO revision
============

The ECO added 120 cells (30 gates, two of them on spare cells, two buffers of
its own rules and 88 repair buffers), removed ``_73423_`` and moved none, as
in the preview. ``signoff run signoff/hca_eco.toml -j 6 --record`` ran beside
the base's sign-off and took about 7,400 s::

    SIGNOFF OPEN hca_eco (not signed off): 22 passed; open: routing, antenna, drc, lvs, slack, clocks, electrical; not applicable: lock, rebuilt, levels, faults, record

``frozen`` passed 9 of 9 items with the one exception, so the ECO revision's
verdict is OPEN for the first time: every miss is the base's or comes from
the ECO's nets rerouted through the base's overflow.

.. list-table::
   :header-rows: 1

   * - Check
     - ``hca_eco``
   * - frozen
     - pass, 9 of 9 items (one change allowed: ``_73423_``)
   * - bench, gate-level bench
     - 16 of 16; 24 of 24
   * - routing
     - 21 of 25 items fail, 47,683 markers
   * - DRC
     - 23 of 26 items fail, 212,067 results (m1.7 97,757, m1.2 59,933,
       m2.2 29,153, m2.7 14,179)
   * - LVS
     - 1,900 shorts, 486,911 wires touching SRAM inner metal
   * - antennas
     - 934 nets
   * - setup, hold (ss)
     - -19.331 ns (712 endpoints); -0.572 ns
   * - clocks
     - port skew 0.652 ns; clock slew 331 ps at tt on 372 pins
   * - electrical (ss)
     - slew over on 6,113 pins (worst 5.033 ns at ``wire6214/A``),
       capacitance on 125 (worst 590 fF at ``eco_gate_9/X``)
   * - static IR drop, power
     - 0.44% VDD, 0.40% VSS; 150.6 mW (estimate)

The worst slew and capacitance are on the ECO's own nets: ``wire6214`` stands
411.6 um from its target, and ``eco_gate_9`` and ``eco_gate_23`` drive about
0.59 pF each, as on the earlier base, where the incremental router's detours
through the overflow were found (runs/route_r2.rst). The project's checks on the ECO database: the cell
count gives 121 of 200 (120 added, 1 removed, 0 moved) and fails its fault
case, the scan flush passes through eight chains, the four-state reset
passes, and the clock-tree script gives the base's 5.708 ns and 1.737 ns
(fail).

``make -j2 signoff`` took 4 h 42 min and ended with an error, because the
clock-tree check fails on both revisions.

Pictures and report lines
=========================

The run's layout pictures are the same files as those of runs/route_r2.rst:
``build/hca/reports/final.png`` and ``cts.png`` have the checksums of
``runs/final_r2.png`` (the README's picture) and ``runs/cts_r2.png``.
Global routing after the tree, from ``build/hca/logs/route.log``::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            137323        208949          152.16%            14 /  2 / 94593
    met2            166673        186713          112.02%             2 / 14 / 53817
    met3            184137        175206           95.15%            16 /  2 / 36131
    met4            117593         71629           60.91%             2 / 10 / 12975

The detailed router's first pass::

    [INFO DRT-0199]   Number of violations = 1809535.
    route: detailed routing done after 5523 s

Hand-off views
==============

After the run, ``flow/views.tcl`` wrote the views of both revisions from the
run's final databases, with the settings of the ``views`` targets and one
OpenROAD session for each revision, corner and mode (two threads each, four
sessions side by side). Each session reported its views written. The timing
sessions took 135 to 168 s and the shift sessions 23 s. So the ``hca_eco``
views now include the ECO's repair round, and both revisions' views come from
this run.
