==================================
Clock tree revision 3: six stages
==================================

The tree of floorplan revision 2 let the builder's H-tree run across the
macros and put nine cells between the pin and a register (5.29 ns and 1.44 ns
at the slow corner on placement parasitics, runs/clock_r2.rst). Revision 3 is
built by the flow with few, long stages, each placed in the channels:

- the pin buffer (``clkbuf_16``) on the first row above the ``clk_core`` pin
- a first trunk level of six buffers at junctions of the streets and bands,
  each with its own branch, so that no far branch carries another's wire
- a second trunk level at each junction, one buffer for at most six nearby
  zone taps
- a tap per zone piece (zones cut into pieces of at most 500 um), at the corner
  of its drivers' box that faces its junction
- a driver per share of registers (the clock gate, a copy of it, or a buffer
  for ungated registers), at most four leaves within 400 um
- a leaf (``clkbuf_16``, at most 16 registers within 150 um) beside its driver

Every ``clk_core`` sink, SRAM clock pins included, lies six cells below the
pin. The trunk nets get the double width and spacing rule. A balancing pass
then gives each tree cell, from the top down, the weakest master (``clkbuf``
16 to 1, ``clkdlybuf4s`` 15 to 50, ``sdlclkp`` 4 to 1) that keeps its latest
leaf 30 ps short of the tree's latest, and fixes the tree cells in place so
that later legalization cannot lengthen their nets. ``hclk`` keeps the builder
above its own taps in the north band. The code is in ``flow/clock_gates.tcl``,
``flow/clock_trunk.tcl`` and ``flow/cts.tcl``.

Trials on trial 13c's placement
===============================

The tree was developed in a scratch folder on trial 13c's placed database
(same outline, four threads) and measured with ``scripts/clock_tree.tcl`` on
placement parasitics at the slow corner.

.. list-table::
   :header-rows: 1

   * - Tree
     - Insertion / skew (ns)
     - What limited it
   * - 1: one spine to three first-level buffers, eight junctions, taps at the
       centre of 700 um zone pieces, leaves at their register groups
     - 4.833 / 1.881
     - Gates drove leaves spread over up to 540 um (about 1 ns a gate), and
       taps carried up to 36 drivers. In-session arrivals read about 1.5 ns
       early after ``replace_cell``, which drops the resized cell's net
       parasitics until ``estimate_parasitics`` runs again.
   * - 2: leaves beside drivers, at most four leaves a driver, 500 um pieces,
       a whole level balanced per trial master
     - 3.941 / 0.637
     - Overloaded taps and second-level buffers (0.57 pF, 0.86 ns slew, over
       the 0.75 ns limit), and a shared branch toward the northeast.
   * - 3: twelve drivers a tap, groups of six taps at the second level, a
       first-level branch per far region
     - 3.466 / 1.06 before balancing; 3.526 / 0.468 at the end of the stage
     - Legalization lengthened the net of a slowed tap and missed the limit by
       26 ps. Fixing the tree cells and stopping slowed branches 30 ps early
       gave the next row.
   * - 3, tree cells fixed
     - 3.442 / 0.383 at the end of the stage
     - Passes the limits, misses the 3.2 ns aim.

Stage table of the farthest sink (``u_classifier.pair_sum[2][8]``, 3,897 um
from the pin), at the slow corner on placement parasitics, for tree 3 with
fixed cells:

.. list-table::
   :header-rows: 1

   * - Cell
     - Master
     - Load (pF)
     - Output slew (ns)
     - Delay (ns)
     - Arrival (ns)
   * - pin buffer
     - clkbuf_16
     - 0.34
     - 0.516
     - 0.576
     - 0.610
   * - first level, far east branch
     - clkbuf_16
     - 0.34
     - 0.522
     - 0.814
     - 1.424
   * - second level, northeast
     - clkbuf_16
     - 0.19
     - 0.296
     - 0.659
     - 2.083
   * - zone tap
     - clkbuf_8
     - 0.06
     - 0.170
     - 0.439
     - 2.522
   * - gate copy
     - sdlclkp_2
     - 0.03
     - 0.233
     - 0.478
     - 3.000
   * - leaf
     - clkbuf_16
     - 0.06
     - 0.118
     - 0.360
     - 3.360

The nearest register (``u_est_in.g_entry[0].data[28]``, 413 um) takes the
same six cells, with a ``clkdlybuf4s25_2`` at the second level (0.799 ns) in
place of the trunk buffer, and arrives at 3.435 ns. Each trunk stage costs
0.66 to 0.81 ns against the plan's 0.61 ns, because every stage's input slew is
about 0.5 ns, and the pin buffer drives the 1.36 mm spine to the first
junction (0.58 ns against 0.35 ns budgeted).

Other figures of that run: clock slew at the typical corner at most 134 ps on
register and SRAM clock pins (none over 150 ps, placement parasitics, a
scratch script), 279 hold buffers, setup WNS +0.061 ns at the slow corner and
hold WNS +0.092 ns at the fast corner. The stage took 761 s with four threads,
502 s of it in balancing.

Tree on trial 14k's placement
=============================

The tree stage as committed with this record (``flow/cts.tcl``, which now also
moves repair buffers off the macros and bridges the nets that would cross one
before each legalization) ran with eight threads on trial 14k's placed
database (runs/floorplan_r3.rst). It built 659 gate copies, 41 buffer drivers,
101 taps and 2,111 leaves for ``clk_core``, and took 780 s, 532 s of them in
balancing. ``scripts/clock_tree.tcl`` on placement parasitics at the slow
corner::

    clock_tree: insertion delay 3.444 ns at g_filter[1].u_phase_filter.u_pair.data[181]$_DFF_P_/CLK (at most 3.5 ns)
    clock_tree: earliest sink 3.086 ns at u_est_in.g_entry[1].data[22]$_DFF_P_/CLK
    clock_tree: skew 0.359 ns (at most 0.6 ns), latest minus earliest late arrival of the rising edge at ss_100C_1v60
    CLOCK TREE PASS

The latest and the earliest sink, traced at the slow corner (names and columns abridged)::

    clk_core_pin_buffer              clkbuf_16        load 0.33 pF  slew 0.512  delay 0.573
    clk_core_trunk_north             clkbuf_16        load 0.27 pF  slew 0.421  delay 0.741
    clk_core_table_west_1            clkbuf_8         load 0.12 pF  slew 0.338  delay 0.630
    clk_core_tap_table_1_1           clkbuf_4         load 0.08 pF  slew 0.381  delay 0.633
    u_pair.u_clock_gate.u_cell_10    sdlclkp_2        load 0.02 pF  slew 0.186  delay 0.519
    gclk_10_leaf_0                   clkbuf_16        load 0.04 pF  slew 0.089  delay 0.312   arrival 3.442

    clk_core_pin_buffer              clkbuf_16        load 0.33 pF  slew 0.512  delay 0.573
    clk_core_trunk_west              clkdlybuf4s15_2  load 0.03 pF  slew 0.261  delay 0.730
    clk_core_ray_west_0              clkbuf_16        load 0.21 pF  slew 0.333  delay 0.543
    clk_core_tap_ray_0_0             clkbuf_8         load 0.09 pF  slew 0.251  delay 0.521
    u_est_in.g_entry[1] gate copy    sdlclkp_1        load 0.01 pF  slew 0.175  delay 0.400
    gclk_7_leaf_0                    clkbuf_16        load 0.02 pF  slew 0.068  delay 0.284   arrival 3.085

Setup repair inserted 470 buffers for slew and capacitance and 111 for setup,
hold repair 386 hold buffers (555 endpoints at the start), and the stage ended
at setup -0.010 ns and hold +0.087 ns for ``clk_core`` (both corners loaded,
placement parasitics). The densest zone is ``street_m1`` at 59.2%, and the
cells take 0.674 mm2 (1.31 times the scan-inserted netlist).

``scripts/wire_demand.tcl`` on the tree stage's database::

    wire_demand: half-perimeter of signal nets 1.909 m in x and 1.146 m in y, clock nets 0.294 m, clock-gate enable nets 0.178 m
    wire_demand: 22 signal nets need a detour around a macro, 0.003 m in all
    Total        636960331        513333            0.08%             4 / 13 / 2464
    Total          1043249        586161           56.19%            16 / 12 / 26456
    wire_demand: 823 nets in 17495 gcell passages without capacity, 37 of them on an SRAM pin

The shortest routes take 49.2% of the tracks after the tree, against 43.7% at
placement, and global routing within capacity overflows 26,456 gcell edges,
against 10,987. The clock nets doubled (0.156 to 0.294 m) and the enable nets of
the gate copies went from 0.006 to 0.178 m. So the tree meets its limits on
placement parasitics, but with 56 ps of margin and at the cost of the zero
overflow budget after the tree, which it misses. Fewer gate copies (only where
a gate's registers span zones) is the next change to try.

``cts_t14k.png`` draws each clock net as straight lines from its driver to its
sinks (trunk red and orange, taps yellow, drivers green, leaves blue), so
lines cross macros where the routes do not.

Tree on trial 14r's placement
=============================

The same tree stage (e7d853e), run with four threads on trial 14r's placement
(the flow with keep-outs, runs/floorplan_r3.rst), gives 3.449 ns of insertion
and 0.327 ns of skew at the slow corner on placement parasitics, 663 gate
copies, 2,104 leaves and 309 hold buffers, setup -0.040 ns and hold +0.088 ns
for ``clk_core``, 0.678 mm2 of cells and ``street_m1`` at 60.5% as the
densest zone. ``scripts/wire_demand.tcl``::

    wire_demand: half-perimeter of signal nets 1.964 m in x and 1.203 m in y, clock nets 0.297 m, clock-gate enable nets 0.176 m
    wire_demand: 35 signal nets need a detour around a macro, 0.003 m in all
    Total        636965044        530328            0.08%             3 / 14 / 2461
    Total          1048492        593535           56.61%            16 / 15 / 22949

So the keep-outs take the overflow after the tree from 26,456 to 22,949,
while the tree's own wire is unchanged.

Fewer copies, smaller leaves and the scan enable
================================================

The committed tree connected the scan-enable input of every gate copy to the
original gate's scan-enable net, which stretched those nets across the die.
Trials on trial 14k's placement (scratch, four threads, tree only unless said
otherwise) measured what each change of the lower tree does to the overflow
after the tree (``scripts/wire_demand.tcl``, routing stage's settings):

.. list-table::
   :header-rows: 1

   * - Trial
     - Gate copies
     - Latest leaf before balancing (ns)
     - Clock / enable wire (m)
     - Overflow
   * - committed tree
     - 659
     - 3.462
     - 0.300 / 0.138
     - 24,082
   * - leaves at their registers, up to eight leaves a driver
     - 383
     - 4.023
     - 0.296 / 0.127
     - 23,869
   * - each copy's scan enable from the nearest branch of the same scan-enable
       buffer tree
     - 659
     - 3.441
     - 0.299 / 0.137
     - 18,606
   * - that, shares under 8 registers merged within 500 um, leaves of
       ``clkbuf_4`` or ``clkbuf_8`` where their estimated load allows
     - 588
     - 3.374
     - 0.315 / 0.134
     - 18,750
   * - up to eight leaves a driver within 600 um
     - 391
     - 3.459
     - 0.357 / 0.128
     - 20,040

Copying only where a gate's registers span zone pieces would still give about
710 copies, because a gate's registers lie in many pieces (one gate has 81
registers in nine pieces), so the copies stay. Leaves spread away from their
driver made the gate drive about 480 um (0.95 ns) and missed 3.5 ns. The
scan-enable change is most of the gain. Its full stages on trial 14k's
placement ended at -1.049 and -1.109 ns of setup, on a path where
``move_off_macros`` put a repeater on the far side of a macro from its driver
when both sides gave the same channel length. A tie rule (the nearer edge
wins) fixed that there, but the placement stage with it crashed in the
placement report's global route (``GRT-0229``, vertical edge usage 65535) on
the 4.28 mm2 outline, so the rule is not in the flow.

The lower tree with the scan-enable change, merged shares and smaller leaves
(``flow/clock_gates.tcl`` as committed with this section) was then run as a
full stage with eight threads on trial 14r's placement::

    cts: 587 gate copies, 44 drivers, 95 taps, 2174 leaf buffers
    clock_tree: insertion delay 3.453 ns at u_kdp.g_lead[3].u_slot.ctl[0]$_DFF_PN0_/CLK (at most 3.5 ns)
    clock_tree: skew 0.474 ns (at most 0.6 ns), latest minus earliest late arrival of the rising edge at ss_100C_1v60
    CLOCK TREE PASS
    wire_demand: half-perimeter of signal nets 1.879 m in x and 1.145 m in y, clock nets 0.315 m, clock-gate enable nets 0.170 m
    Total        636965213        511005            0.08%             3 / 14 / 2557
    Total          1048636        571891           54.54%            15 / 16 / 16430

.. list-table::
   :header-rows: 1

   * - Tree on trial 14r's placement
     - e7d853e
     - this section
   * - insertion / skew at ss (ns)
     - 3.449 / 0.327
     - 3.453 / 0.474
   * - gate copies, leaves
     - 663, 2,104
     - 587, 2,174
   * - hold buffers
     - 309
     - 471
   * - setup / hold WNS clk_core (ns)
     - -0.040 / 0.088
     - -0.014 / 0.089
   * - cells (mm2), densest zone
     - 0.678, 60.5%
     - 0.650, 56.3%
   * - overflow after the tree
     - 22,949
     - 16,430

The tree meets its limits on placement parasitics with 47 ps of insertion
margin and misses the 3.2 ns aim, and the overflow after the tree is still far
from zero. The scan-enable rewiring keeps each copy on the same signal through
non-inverting buffers, but no shift-mode run has been made on a netlist with
it.

``cts_t14r.png`` draws that tree on trial 14r's placement in the same way
(straight lines from each driver to its sinks, keep-outs hatched).
