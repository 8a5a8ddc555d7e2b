=========================================
Routing on the 4.28 mm2 outline (rev. 3)
=========================================

This record covers the routing settings and the first routing runs on the
revision 3 outline. Trials ran in scratch folders on the tree-stage database of
trial c3 (trial 14r's placement with the tree of 1dc47f1, runs/clock_r3.rst),
whose placement and tree the clean run of 33c4637 reproduced bit for bit
(``placed.def`` has the same checksum; the tree stage ends at the same setup
-0.014 ns and hold 0.089 ns). Overflow counts gcell edges.

What the overflow after the tree was
====================================

``scripts/wire_demand.tcl`` on trial c3's tree, with the settings of the time
(met1 to met4 adjusted by 0.45, 0.35, 0.1 and 0.1, five rounds), overflowed
16,430 edges: met1 7,909, met2 5,260, met3 2,612, met4 649, at 54.5% usage.
Of those, 12,925 lay in gcells without capacity, over the macros. The nets
there were mostly long two-pin nets (the bridge buffers' nets alone
accounted for 7,076 of the passages), and their routes did not follow their
boxes: ``bridge_placed_net_81`` runs from (720.6, 591.7) to (35.6, 657.0) um,
both ends in channels, and was routed along y = 180 um across the south-west
SRAM. Global routing had moved demand that the channels could not hold into
the macros, where every passage counts as overflow. The channels' demand was
the cause, and met1 and met2, with 45% and 35% of their tracks held back,
carried most of it while met4 stood at 37%.

Layer adjustments and rounds
============================

The adjustments had come with the first routing stage (7a36311) and were not
measured there. The kit flow gives 0.2 on every layer. met3 and met4 carry no
cell pins. Zones stand at 56% or less after the tree here, against 85% to 97%
on the frozen outline. Each line below is global routing of the same tree-stage
database, with the routing stage's other settings:

.. list-table::
   :header-rows: 1

   * - met1 / met2 / met3 / met4, rounds
     - Overflow
     - In gcells without capacity
   * - 0.45 / 0.35 / 0.1 / 0.1, five
     - 16,430
     - 12,925
   * - 0.2 on every layer, five
     - 4,441
     - 2,954
   * - 0.2 / 0.2 / 0.1 / 0.1, five
     - 2,263
     - 1,363
   * - 0.2 / 0.2 / 0.1 / 0.1, ten
     - 1,356
     - 560
   * - 0.2 / 0.2 / 0.1 / 0.1, twenty
     - 5,262
     - 4,142
   * - 0.2 / 0.2 / 0.1 / 0.1, ten, gcell grid origin moved by 0.8 um in y
     - 1,356 (same report)
     - 560

``flow/routing_layers.tcl`` takes 0.2, 0.2, 0.1 and 0.1, and the routing stage
and ``wire_demand.tcl`` ten rounds (33c4637). Placement and tree don't read the
file. At ten rounds, what is left on trial c3's tree is:

- 297 vertical edges in the gcell rows that hold a macro row's edge (y = 476.1,
  1,021.2 and 1,545.6 um, where 0.8 um of SRAM obstruction lies in the gcell,
  and y = 600.3 and 1,124.7 um): global routing counts every vertical track
  of such a gcell as blocked. 23 of those nets reach an SRAM pin.
- 263 passages over the macros by 30 nets, the largest a leaf clock net whose
  registers lie on both sides of the middle column
  (``u_moments_u_calibrate_slot_gclk_3_leaf_3_out``, 28 gcells).
- 639 in the channels, 240 of them horizontal in the first street beside the
  middle macro row (``street_m1``, the densest zone at 56.3%).

The placement stage's global route stopped
==========================================

The clean run of 33c4637 stopped in the placement stage's report::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (200, 87) usage=65535 limit=2200
    Error: place.tcl, 204 GRT-0229

The same global route on trial c3's placed database stops the same way in a
session of its own; gcell (200, 87) is at the lower edge of the middle SRAM
(x 1,380 um, y 600.3 um). A usage of 65535 is a negative count in a 16-bit
field. At the placement stage the clock nets are not yet buffered (30 nets of
106 to 761 pins, all clock nets, since ``flow/fanout.tcl`` gives every other
net of over 100 pins a buffer tree), and the tree stage replaces them. With
``-skip_large_fanout_nets 100`` the route runs, and overflows 547 edges, 231 of
them the vertical edges beside the macros' faces described above (1e307ed,
which also gives ``wire_demand.tcl`` the same option). The crash was not
reduced further.

Antenna repair on global routes
===============================

Trial r1 ran the routing stage of 33c4637 on trial c3's tree (eight threads):
global routing overflowed 1,271 edges in 308 s, ``repair_antennas -iterations
5 -ratio_margin 30`` found 1,723 violations, added 879 jumpers (1,100
violations left) and 4,154 diodes, and then rerouted 16,380 nets for over 25
minutes in single-thread incremental global routes. It was stopped. The
routing stage now inserts diodes after detailed routing, on the wires as
routed, for up to three rounds each followed by the detailed router
(5639923).

Timing on global routes
=======================

On trial c3's global routes, setup at the slow corner was -3.17 ns (TNS
-470.9 ns) against -0.014 ns on placement parasitics, hold -0.02 ns. The worst
path runs through ``_79689_`` (a21oi_1), which drives 58 fF at a slew of
1.908 ns (1.591 ns of delay) on a route longer than its placement estimate.

5639923 repaired design and timing on global-route parasitics, with
incremental global routing, before detailed routing. In the clean run of that
commit the stage had not left ``repair_design`` after 40 minutes. A stack
sample showed why: each repaired net is routed again, and with overflow left
the incremental router looks for the nets near each congested gcell::

    #0  grt::FastRouteCore::findNetsNearPosition(...)
    #1  grt::FastRouteCore::getCongestionNets(...)
    #2  grt::GlobalRouter::updateDirtyRoutes(bool)
    #3  est::EstimateParasitics::updateParasitics()
    #4  rsz::RepairDesign::repairNet(...)

The run was stopped, and 3eb0a36 takes the repair out of the routing stage.
Setup, hold, slew and capacitance are repaired in the closure stage
(``flow/closure.tcl``) on parasitics extracted from the routed database.

Detailed routing without repair (trial r2)
==========================================

Trial r2 ran the routing stage of 3eb0a36 (global routing, then detailed
routing with no pass limit, diodes afterwards) on trial c3's tree with eight
threads. Global routing overflowed 1,271 edges in 290 s (met1 350, met2 642,
met3 150, met4 129), and setup on global routes was -3.17 ns as above. The
detailed router's violations after each pass::

    pass      1       2       3       4      5      6      7
    count  66,369  38,754  36,878  11,849  5,040  3,552  3,209

The seventh pass left met1 shorts 1,685, met2 shorts 671, met1 spacing 417,
met2 spacing 213, met3 shorts 152 and met3 spacing 43; passes took about seven
minutes each. It was stopped in the eighth pass: a full schedule of 64 passes
at that rate would take hours, and 7ea8a07 stops the router after fifteen
passes (five after each antenna round, nine in the closure stage).

Repair on global-route parasitics without incremental routing
=============================================================

To size the closure stage's work, the repairs ran in a scratch session on
trial r2's global-routed database, with global-route parasitics and without
incremental routing (four threads). Before: setup -3.168 ns, TNS -470.89 ns,
hold -0.021 ns, 2,589 slew and 117 capacitance violations. ``repair_design``
(80 s) resized 1,413 cells and inserted 462 buffers (22 slew and 1
capacitance violations left, setup -1.809 ns); ``repair_timing -setup
-setup_margin 0.1`` (462 s) inserted 587 buffers, resized 2,069 cells and
swapped pins on 504, to -0.225 ns and TNS -0.67 ns; hold repair inserted 26
buffers, to +0.050 ns.


Pictures and the routing stage's congestion report
=================================================

``place_1e307ed.png`` is the clean run's placement picture as the placement
stage draws it (``build/hca/reports/place.png`` of 1e307ed) and
``route_gr_7ea8a07.png`` the tree-stage database drawn by
``scripts/layout_picture.py`` with the routing stage's congestion report of
7ea8a07: cells blue, SRAMs grey, keep-outs hatched, overflowing gcells red.
The red lines along the macro rows' edges are the gcell rows counted as
blocked; the cluster at the east end of the middle column, in the table
street and over the middle SRAMs, is the rest. The routing stage's global
route of that run::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            380358        209782           55.15%             4 /  1 / 350
    met2            371287        190863           51.41%             1 /  6 / 642
    met3            306971        124347           40.51%             3 /  1 / 150
    met4            201853         49596           24.57%             0 /  2 / 129
    Total          1260469        574588           45.59%             8 / 10 / 1271
    [INFO GRT-0018] Total wirelength: 5183197 um

Closure stage smoke tests
=========================

``flow/closure.tcl`` has not yet run on a routed database of the 4.28 mm2
outline. Two scratch sessions ran it, with its timing repair commented out and
stopped before detailed routing, on the frozen outline's routed database
(cbc8bf3's build, three threads). Extraction read setup -20.017 ns, TNS
-889.76 ns, hold -0.404 ns, 5,464 slew and 110 capacitance violations.
``repair_design`` resized or added 2,292 cells, with EST-0027 (wire-load
models for the changed nets). In the first session legalization with every
unchanged cell locked failed in the full rows (DPL-0036); in the second,
with no cell locked, it moved 28,916 cells and 50,012 nets were to be routed
again. 9470b83 estimates placement parasitics before reading the extracted
SPEF, legalizes with the unchanged cells locked and falls back to free cells
if that fails, and reroutes the nets of every cell that was added, resized or
moved. That version has not run.

Clean run of 7ea8a07 (routing stage)
====================================

The clean clone's build folder, whose placement (1e307ed) and tree stage
matched trial c3's, ran the routing stage of 7ea8a07 with twelve threads
(``make build/hca/routed.odb``). Global routing overflowed 1,271 edges in
309 s; 298 of them are vertical edges in the gcell rows that hold a macro
row's edge. The detailed router's counts after each pass equal trial r2's up
to the seventh, as the router gives the same result at eight and twelve
threads here::

    pass        1       2       3       4      5      6      7      8      9     10     11     12
    count   66,369  38,754  36,878  11,849  5,040  3,552  3,209  3,015  2,901  2,818  2,115  1,837
    minutes      8       9       8      12      7      8      8      8     13     18     26     29

After the eleventh pass: met1 shorts 945, met2 shorts 489, met1 spacing 293,
met2 spacing 210, met3 shorts 126, met3 spacing 35, met4 14, cut spacing 2,
one min-hole; after the twelfth, met1 shorts 791, met2 shorts 378, met1
spacing 285, met2 spacing 211, met3 shorts 119. Passes grow slower as the
count falls. The run was still in the thirteenth pass when these records were
committed, so there is no routed
database, antenna count, closure result, routed layout picture or sign-off
run of the 4.28 mm2 outline yet.

What is open
============

- Global routing overflow is not zero (564 at placement, 1,271 at the
  routing stage); the ``global_route_overflow`` row of ``signoff/pending``
  gives the figures and the attempts.
- Detailed routing does not converge within a session: after twelve passes
  1,837 violations remain, mostly met1 and met2 shorts, and a pass takes up
  to 29 minutes. Where they lie is not yet known (the router writes its
  report at the end).
- The closure stage has run only as a smoke test on the frozen outline's
  routed database, up to detailed routing and without timing repair.
- No sign-off run on the 4.28 mm2 outline; the ECO revision on a new base
  has not been made.
