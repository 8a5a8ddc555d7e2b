===============================================
Routing hot spots and spreading after repair
===============================================

This record covers the detailed router's first full run on the revision 3
outline, where its violations stayed, why, and the placement change that
followed (2c48456). Overflow counts gcell edges; densities are standard-cell
area over row area in 50 um bins (bins with at least 1,500 um2 of rows), as
written by a scratch script over the databases of each stage.

The clean run of 0efb952
========================

0efb952 differs from 7ea8a07 only in that the detailed router writes its
report after every pass (``-drc_report_iter_step 1``). The run reused the build
folder of the clean run of 7ea8a07 up to the tree stage (same inputs, so the
stages before routing were not run again), and global routing gave the same
1,271 edges. The router is deterministic at twelve threads: its counts repeat
those of 7ea8a07 pass for pass::

    pass        1       2       3       4      5      6      7      8      9     10     11     12
    count  66,369  38,754  36,878  11,849  5,040  3,552  3,209  3,015  2,901  2,818  2,115  1,837
    minutes     9      10      11      16      9      7      8      7     13     ~20    ~26    ~29

The thirteenth pass stood at 1,815 after 90% of its work and 18 minutes when
the run was stopped for the run of b142c0e below (the last three passes' times
are from the log of 7ea8a07, which ran alone). No routed database was written.

Where the violations stayed
===========================

After the ninth pass, 2,901 violations (met1 shorts 1,423, met2 shorts 684,
met1 spacing 319, met2 spacing 272, met3 shorts 139) lay mostly in two
places, both beside the east face of the north-middle SRAM
(``u_classifier.u_table1``, x 928.3 to 1,611.4 um, y 1,129.9 to 1,546.4 um):

.. list-table::
   :header-rows: 1

   * - 50 um bin (um)
     - Violations after pass 9
     - Density after the tree stage
   * - x 1,600-1,650, y 1,100-1,150
     - 485
     - 68%
   * - x 1,600-1,650, y 1,500-1,550
     - 434
     - 76%
   * - x 1,550-1,600, y 1,100-1,150
     - 406
     - 48%
   * - x 1,600-1,650, y 1,550-1,600
     - 363
     - 86%
   * - x 1,650-1,700, y 1,550-1,600
     - 225
     - 53%
   * - x 1,550-1,600, y 1,050-1,100
     - 132
     - 51%

The rest were spread thinly (no other bin above 121). The first group is the
corner where the table street meets street_n2 under the macro's south-east
corner, the second the corner where street_n2 meets the north band, at the
east edge of the north keep-out (x 1,300.5 to 1,611.4 um, y 1,546.4 um to the
core's top). The nets with most violations there are short nets of local
logic (``_15615_``, four gates within 20 um at x 1,626 to 1,645 um, y 1,529
to 1,537 um) and two-pin nets that turn the corner (``_30269_`` from a nand2
at (1,516, 1,110) to a wire buffer at (1,614, 1,194)).

Why: repair's cells legalized at the macro and keep-out edges
=============================================================

The same bins at each stage of that run (the stages' databases in the build
folder):

.. list-table::
   :header-rows: 1

   * - Bin (um)
     - Global placement
     - After first repair
     - Placed (legal)
     - Tree built
     - Tree stage end
   * - x 1,250-1,300, y 1,550-1,600 (west edge of the keep-out)
     - 42%
     - 60%
     - 90%
     - 91%
     - 93%
   * - x 1,600-1,650, y 1,550-1,600 (east edge of the keep-out)
     - 41%
     - 49%
     - 77%
     - 81%
     - 86%
   * - x 1,600-1,650, y 1,500-1,550
     - 37%
     - 44%
     - 68%
     - 71%
     - 76%
   * - x 700-750, y 1,100-1,150
     - 41%
     - 57%
     - 75%
     - 73%
     - 79%
   * - x 250-300, y 1,050-1,100
     - 44%
     - 45%
     - 47%
     - 72%
     - 73%
   * - Bins over 60% / over 70%
     - 0 / 0
     - 2 / 0
     - 9 / 3
     - 29 / 6
     - 37 / 7

Global placement spreads the cells to its 40% target, but repair then adds
29% to the cell area (472,573 um2 to 610,250 um2 in the placer's count), and
puts its buffers along the nets' routes, over the macros and inside the
keep-outs where no row stands. ``move_off_macros`` moved 807 of them to the
macros' edges and legalization moved the rest to the nearest rows, so the
rows along the keep-out's edges and the macros' corners filled up. The tree
stage adds 43,000 um2 more (the tree and its hold buffers), mostly where the
cells already were.

Spreading: what was tried
=========================

Each on the first repair's database (``place_repaired.odb``) of the run
above, in a scratch session with two or three threads:

- ``global_placement -incremental`` alone: ``GPL-0156 Identified all
  instances as placed. Skipping incremental mode``; nothing moved.
- ``global_placement -skip_initial_place -density 0.40``: no bin over 51%,
  but every cell moved (82.6 um on average, 1,807 um at most); the placer
  re-placed the block.
- The 1,023 cells over a macro or a keep-out set to unplaced, then
  ``global_placement -incremental``: the placer places them with the others
  locked, then unlocks all and resolves the overflow (target density 0.4231,
  the smallest feasible; the ``-density`` argument made no difference at
  0.46, 0.55 and 0.65). After legalization no bin is over 53%; cells moved
  80.8 um on average and the wire length rose by 0.1%.

2c48456 takes the last, and also makes the second global placement
routability-driven, so that cells in congested bins are inflated. A trial of
2c48456 (three threads, same build folder up to global placement): after
placement no bin over 63% (two over 60%), zone overflow 471 at the placement
stage's global route; the tree stage ends at setup +0.008 ns and hold
+0.088 ns on placement parasitics (the run above: -0.014 and 0.089); global
routing on its tree overflows 1,066 edges (met1 227, met2 571, met3 174, met4
94) against 1,271. The two corners' bins fall from 192 and 181 edges to 75
and 65; a new group of 107 appears over the west SRAM of row N, where the
branch ``clk_core_table_west_0_out`` is routed across the macro.

The clean run of b142c0e
========================

Clean clone of b142c0e (2c48456 and the antenna repair's options), build
folder reused up to global placement's inputs (synthesis, floorplan and grid
not run again), eight threads to the tree stage and twelve for the detailed
router, in parallel with the last passes of the run above.

- Placement and tree: the same figures as the trial (1,047 cells over macros
  or keep-outs placed again; 195 and 271 cells moved off the macros after the
  two repairs, against 807 and 162), tree stage setup +0.008 ns, hold
  +0.088 ns on placement parasitics. Zone densities at the end of the tree
  stage are at most 57.0% (west_n), 53.5% (street_m1) and 50.2% (table).
- Global routing: 1,072 edges (met1 236, met2 565, met3 165, met4 106) in
  714 s. The router's extra rounds dropped the double-width rule of seven
  trunk branches to ease congestion (``GRT-0273 Disabled NDR (to reduce
  congestion) for net: clk_core_table_west_0_out`` and six more); the run of
  0efb952 dropped it on two. Setup on global-route parasitics -3.42 ns, hold
  -0.09 ns.
- Detailed routing, fifteen passes in 84 minutes::

      pass        1       2       3      4      5      6      7    8    9   10   11   12   13   14   15
      count  62,526  35,107  32,291  8,220  3,100  1,439  1,005  902  734  616  311  229  181  148  118
      minutes   7.5     7.4     8.3    9.6    4.1    2.9    2.5  2.4  3.5  6.1 12.5  8.5  4.6  2.5  1.8

  After the ninth pass 734 violations against 2,901 in the run above. The 118
  left are met1 shorts 69, met2 shorts 23, met3 shorts 14, met1 spacing 7 and
  met2 spacing 5: 42 in x 900-1,000, y 600-700 um (the ray-buffer street
  where it meets street_m1 under the middle SRAM of row M; 38 of them on
  ``bridge_repaired_net_154``) and 38 along the west edge channel at the
  table street (x 0-200, y 1,100-1,300), where the branch that lost its rule
  runs. ``runs/route_b142c0e.png`` shows the routes and the markers.
- Antennas on the detailed routes: 1,007 nets and 1,170 pins over the ratio
  (``ANT-0002``, ``ANT-0001``). ``repair_antennas -iterations 5 -ratio_margin
  30`` warned that one iteration should be used on detailed routes
  (``GRT-0121``), found 1,521 violations at its margin, inserted 4,707 diodes,
  and stopped while the global router routed their nets::

      [ERROR GRT-0183] Net net5215: heap underflow during 3D maze routing.
      Error: route.tcl, 52 GRT-0183

  The routing stage failed after 101 minutes; since the diodes ran in the
  same session, ``detail_routed.odb`` (written before them) was the only
  database kept. a63309d puts the diodes in a stage of their own.

Antenna repair: what was tried
==============================

Scratch sessions (three threads) on the run's ``detail_routed.odb`` and
``global_routed.odb``:

- ``repair_antennas`` with no options: 1,007 violations, 2,384 diodes,
  then ``GRT-0183`` on ``bridge_repaired_net_144``.
- ``repair_antennas -allow_congestion``: the same diodes and the same stop.
- ``repair_antennas -ratio_margin 10``: 2,922 diodes, then ``GRT-0183`` on
  ``bridge_tree_net_31``; ``-ratio_margin 20``: 3,662 diodes, then
  ``GRT-0183`` on ``bridge_repaired_net_145``.
- ``repair_antennas -iterations 5 -ratio_margin 30`` on the global routes,
  before detailed routing, as the kit's notes place it: 1,644 violations,
  959 after its first iteration, 3,821 diodes, then ``GRT-0183``.

Each stop came after the global router had dropped the rule of trunk
branches in its extra rounds. The error is raised when the maze search's
heap runs empty, that is when the router finds no path at all for a
connection. ``bridge_repaired_net_144`` runs from a bridge buffer in the west
edge channel at (30.8, 1,536.8) um to a flop at (328.9, 1,120.6) um, in the
gcell row that holds the bottom edge of row N's west SRAM; the nets named in
the other stops are bridge and tree nets as well. Why no path exists was not
found, the stop was not reduced to a test case, and no diode repair has
completed on this outline. ``hca:antenna`` stays pending with these figures.

The closure stage on the detailed routes
========================================

``flow/closure.tcl`` of a63309d ran in a scratch session (four threads) on
the run's ``detail_routed.odb``, stopped before its detailed routing. On
parasitics extracted with the kit's rules, before repair: setup -1.465 ns
(TNS -93.71 ns), hold -0.087 ns, 3,439 slew and 112 capacitance violations
over both corners. ``repair_design`` resized 1,456 cells and inserted 446
buffers; ``repair_timing -setup`` then stopped in its first move with
incremental global routing open::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

The same with ``-skip_pin_swap``. With incremental routing started only
after repair and legalization, repair ran through (setup 122 buffers and 407
resizes, hold 64 buffers; the resizer's own figures, on extracted parasitics
for untouched nets and placement estimates for the rest: setup +0.001 ns,
hold +0.051 ns), legalization moved no locked cell, 2,473 cells had changed
and 6,390 nets were unwired, but the incremental router routed none of them:
631 new nets had no guide afterwards. A third session, with incremental routing open during repair as the stage
has it and ``repair_timing -skip_pin_swap -skip_buffer_removal``, ran through:
repair_design as above, repair_timing 124 buffers and 456 resizes (resizer's
figures: setup -0.033 ns against its 0.1 ns margin, 9 endpoints), hold 64
buffers (+0.051 ns); 2,521 cells changed, 6,526 nets unwired, and the
incremental global routing took 554 s (``GRT-0115``, finished with
congestion); afterwards every unwired net had a guide. The session stopped
there, before detailed routing, as planned. The closure stage takes those two
options (7548f4a).

A further scratch session (twelve threads) ran the detailed router on that
database, as the closure stage would. It stopped in its first pass::

    [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2525.4, 1059.78) end=(2533.22, 1061.14), layer met3 on net fmt_data[56]
    Error: closure_drt.tcl, 11 DRT-1010

81 such lines on 76 nets that the closure had not touched (met1 39, met2 19,
met3 7, met4 16): reset fanout nets in the west edge channel, SRAM address
and enable nets, port nets. The wires are the detailed router's own: in the
DEF of ``detail_routed.odb`` the net ``fmt_data[56]`` has the orthogonal
paths ``met3 ( 2525400 1061140 ) ( 2533220 * 0 )`` and ``NEW met3 ( 2525400
1059780 ) ( * 1061140 )``, and the router, reading them back, joins the start
of the second to the end of the first. OpenROAD's issue tracker reports the same
message on wires that are orthogonal ("Detailled Router complains about 'Non
orthogonal Routes' even though there aren't any"). Every later
detailed routing on this database (the antenna stage's, the closure stage's,
the ECO's) reads those wires, so each would stop the same way. One
workaround was tried in scratch: with the wires of those 76 nets removed
(their guides kept), the router named 14 other nets in the same way within
its first pass, and the session was stopped; the router reports only the
regions it has reached, so the number of such nets is not known.

Every one of the 76 nets has a path with an explicit zero extension in the
DEF (``( 2533220 * 0 )``), against 1,411 of the other 63,608 nets. A last
scratch session removed the wires of all 1,487 nets with such a path (1,297
still had wires after the closure's own removals) and ran the router again:
no ``DRT-1010`` in its whole first pass, which ended at 631,803 violations
after about 30 minutes (the first pass from global routes counted 62,526),
and 620,959 halfway through the second, when the session was stopped. The
zero extensions point at the cause of ``DRT-1010``; removing those wires gets
the router past it, but it then starts from far more violations than a
route from scratch, and no routing of that kind has finished.

What is open
============

- Global routing still overflows (1,072 edges), and the detailed router ends
  at 118 violations, not zero.
- No diode repair completes (``GRT-0183``), so the flow stops at the antenna
  stage and there is no routed database with diodes, no closure result and
  no sign-off run on this outline.
- The detailed router cannot read back its own routes on this database
  (``DRT-1010`` on 76 nets, each with a path of zero extension), which blocks
  the antenna stage's, the closure stage's and the ECO's routing even once
  the repairs run.
- Seven trunk branches lose their double-width rule in global routing.
- Three of the places above are one: the west edge channel (x 10.1 to
  38.2 um) beside row N and where it meets the table street. Global routing
  on the trial of 2c48456 put 156 of its 1,066 overflowing edges there (the
  largest group), the detailed router left 38 of its last 118 violations
  there, a trunk branch lost its rule there, and the first net on which
  antenna repair stopped runs through it. Its bridge buffers and the branch
  share a channel of 28 um; that channel is the next thing to look at, not
  yet done.
