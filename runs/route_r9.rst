=====================================================
Layout of the mended RTL: final route, ECOs, sign-off
=====================================================

This record covers the stages after the repair stage on the mended RTL
(11ab686, pins placed first at 12567c6): the reroute stage, the flow after it
as changed at 819846f and cec953a, and the first sign-off runs on the
4.28 mm2 outline. The clean run is the clone of 12567c6 whose stages up to
the repair stage are in runs/route_r8.rst; it was brought to 819846f and then
cec953a between stages, and the content stamps kept every stage before the
changed ones.

Reroute stage
=============

The reroute stage routed the repaired block (4,885 diodes, 656 cells added
and 1,743 resized or moved by the repair stage) from the start, at twelve
threads: global routing with 1,155 overflowing gcell edges (trial route 757)
and 5,141,942 um of wire, in 291 s; the detailed router's violations after
passes 1 to 15::

    59,696  33,234  29,951  7,064  2,836  1,539  1,131  898  880  856  573  330  318  318  268

The stage took 4,174 s (d2d45d5's reroute on the RTL of 35b119d took
8,407 s for 116). The worst setup path on the flow's own extraction of these
routes (flow/closure_extract.tcl, then OpenSTA with the SDC, scratch) is the
classifier's class sum into the class gate::

    setup -1.293 ns (TNS -26.49 ns), hold -0.061 ns, 763 slew and 17 capacitance violations
    u_classifier.class_sum[70] -> u_classifier.class_gate[0]: arrival 15.80 ns, required 14.51 ns;
    launch clock 3.24 ns, capture clock 2.81 ns; 1.5 ns of it in three wire buffers
    (wire4147, wire412, wire411) between the two halves of the comparison

The repair stage had estimated -0.030 ns setup after its repairs on the
trial routes' parasitics, with the changed nets estimated from placement; a
full route moves that by more than a nanosecond. So the block needs a repair
after its final route.

Sign-off of a stand-in layout
=============================

The tail of the flow (finish, stream-out, sign-off) had never run on this
outline. To see its time and what it finds, the trial routes of 12567c6
(routing stage, 109 router violations, before the repair stage) were taken
as a stand-in for the antenna stage's output in a scratch clone: finish.tcl,
the flow's stream-out, and ``signoff run signoff/hca.toml -j 3 --only
layout,decks,timing,logic``. The run took 1,084 s at three threads, DRC 1,000 s
into it: the 2-hour DRC of the frozen outline's run came from its 211,932
results. What it found (SIGNOFF PARTIAL, 15 checks passed):

- passed: size, structure, placement, crossings, equiv, parasitics, corners,
  constrained, exceptions, sdc, grid, power, macros, ir.
- routing: 22 shorts and 7 rule groups failing (met1 shorts 40, met1 spacing 25,
  met2 shorts 18, met3 shorts 14), in two places: 58 of the 106 report lines
  around (1,635, 1,560) um, just off the north-east corner of ``u_table1``,
  and 46 around the north-east corner of ``u_sram_b1`` (x 1,400 to 1,700,
  y 900 to 1,100 um).
- drc: m1.2 21, m2.2 4, m1.7 1, m3.2 1, the same two squares.
- lvs: 12 shorts, and 17 places where a wire touches the inner met1 of an SRAM
  near (1,511 to 1,518, 937.89) um, inside ``u_sram_b1``.
- antenna: 887 nets (no diodes yet on the trial routes).
- slack: setup -1.874 ns at ss in func, 318 endpoints; hold met (0.031 ns).
- electrical: 3,614 slew and 111 capacitance violations at ss (before the
  repair stage).
- clocks: clock slew 163.4 ps against 150 ps at tt on one pin.

The project's own checks ran on the stand-in's netlist and database as well:
scan-flush, scan-flush-fault, reset-x, reset-x-fault and utilization-fault
passed; utilization failed on the starting utilization (27.29% against 45.5%
to 46.5%), its pending miss, with a final utilization of 40.61%.

ECO revision on a routed base
=============================

eco/eco.tcl stopped its router after the first pass, since the frozen
outline's base overflowed. On the stand-in base it routed with the flow's
fifteen passes through ``flow/route_round.sh`` (819846f): the first attempt
stopped with DRT-1231 on ``u_regs.g_register[25].g_stored.value_q[20]``'s
RESET_B (a pin drawn as three ports), the second routed its 41 added cells
and one removed cell with 89 router violations left (the base's 109 among
them) and 1,109 antenna pin violations (the base's, without diodes), in
1,293 s at three threads.

Sign-off of the reroute stage's routes
======================================

The same scratch tail (finish, stream-out, sign-off of the layout, decks,
timing and logic groups at three threads, 919 s) on the reroute stage's
routes, before any antenna round or timing ECO, in a scratch clone of cec953a:

- routing: 54 shorts; met1 shorts 119, met1 spacing 53, met2 shorts 34, met2
  spacing 27, met3 shorts 24, met3 spacing 2 in the violation list.
- drc: m1.2 41, m2.2 17, m3.2 2, m1.7 1.
- lvs: 24 shorts, and 11 places where a wire touches an SRAM's inner met1
  (at the corners of ``u_sram_b1`` and ``u_table1`` next to the middle
  street).
- antenna: 417 nets, as the flow's own check counts.
- slack: setup -1.538 ns at ss in func (265 endpoints, TNS -69.4 ns), the
  class-sum path above; hold -0.034 ns at tt and -0.068 ns at ff (54
  endpoints), a ``u_kdp`` slot register's output into the scan input of the
  next slot.
- electrical: slew over the limit on 1,048 pins and capacitance on 15 at ss.
- clocks: passed, so the pending row ``hca:clocks`` had nothing under it and
  the verdict was FAIL for that alone.

The router's violations gather in two squares where the middle street
meets the bands between the macro rows: 107 of the 268 around (1,600 to
1,700, 1,500 to 1,600) um, at the north-east corner of ``u_table1``, and
about 160 around (1,400 to 1,700, 1,000 to 1,200) um, between the north-east
corner of ``u_sram_b1`` and the south-east corner of ``u_table1``. The trial
routes' violations lay in the same squares.

Antenna round 1
===============

``flow/antenna.tcl`` (round 1, twelve threads) on the reroute stage's routes:
417 nets and 516 pins over the ratio, 2,314 diodes, the wires of 775 nets
with diodes and 576 nets of multi-port pins taken off, no DRT-1231 stop. The
router's violations after passes 1 to 15::

    20,719  5,362  4,848  2,219  1,746  1,471  1,387  1,349  1,301  1,203  866  798  680  570  524

54 nets and 73 pins were still over the ratio after it. The stage took
4,457 s, about 13 minutes of it in one worker of the last pass. The
violations lie in the same two squares as the reroute stage's (after its
tenth pass about 450 of 1,203 in the 100 um square at (1,600, 1,000) um and about 200 in the one at (1,600,
1,500) um): routing in place adds to what the full route left there, and
does not clear it.

Sign-off of the first antenna round's routes
============================================

The scratch tail on the first antenna round's routes (scratch clone of
cec953a, three threads, 1,001 s) showed what the round gains and loses
against the reroute stage's routes:

- antenna: 54 nets (417 before the round).
- parasitics: failed at every corner: 19 of the 31 nets with a non-default
  rule (``clk_core_root`` and trunk branches) have no or partial parasitics.
  The round's router, run on the routed block, leaves them open, and the round
  puts back only the wire of the net that reaches a port (``clk_core``).
  Their broken wires also leave met3 and met4 pieces under the minimum area
  (m3.6 25, m4.4a 14 in the DRC).
- routing: 35 LVS shorts (24 before), met1 shorts 208, met2 shorts 128,
  met1 spacing 68, met2 spacing 41 in the violation list; DRC 134 results.
- slack: setup -1.442 ns, hold -0.032 ns at ff (17 endpoints); electrical:
  slew on 1,028 pins and capacitance on 14 at ss.

The timing ECO's first run in the clean clone (cb14913) stopped with DRT-0206
on 14 of the same trunk nets after four router passes (48,757 / 12,337 /
10,474 / 3,368 violations; 824 cells changed, 2,152 + 3,849 + 473 nets
unwired). 972d19c kept the wires of nets with a non-default rule out of the
unwiring, and was stopped in its first pass once the scratch sign-off above
showed that the round's output itself held the open trunk nets. 8e59339
rebuilds all 31 such nets at the start of the timing ECO from the DEF that
the antenna round wrote of the reroute stage's routes (no diode of the round
sits on them), and puts every such net that the stage did not route again
back after its route. ``flow/antenna.tcl`` keeps its port-only restore, so
that the round's result stands as built; a second round (``make antenna2``)
would leave the same nets open.

Timing ECO in place
===================

Scratch test
------------

The closure stage, routed in place, had stopped with DRT-1231 on pins of
cells that its repairs add or resize (runs/route_r8.rst). flow/timing_eco.tcl
(cec953a) takes the wire off every net with a wire or via on li1 to met2
within half a micron of a changed cell as well. On the stand-in (scratch,
three threads) its repairs changed 2,308 cells (setup -1.693 ns to -0.030 ns
by the resizer's estimate), and the router took pin access and its first
pass with no DRT-1231 stop, with 5,968 + 6,495 + 301 nets unwired and
100,122 violations after the first pass.

Clean run
---------

The timing ECO of 8e59339 in the clean clone, twelve threads, on the first
antenna round's routes: extracted before repair, setup -1.199 ns (TNS -22.20
ns), hold -0.034 ns, 817 slew and 17 capacitance violations; the 31 trunk
nets rebuilt from the reroute stage's routes; 824 cells added, resized or
moved, with setup -0.142 ns (TNS -0.36 ns) and hold 0.050 ns by the resizer's
estimate; 2,152 nets routed again for the repairs (none with a non-default
rule), 3,848 more over the changed cells and 473 of multi-port pins. No
DRT-1231. The router's violations after passes 1 to 15::

    48,677  11,860  9,762  3,490  1,942  1,475  1,260  1,051  920  895  698  683  677  607  560

98 nets and 120 pins over the antenna ratio after it (54 and 73 before), and
3,654 s for the stage.

Its sign-off (``make -j2 signoff``, stopped when the cause below was found)
failed the parasitics check on 7 trunk nets (``clk_core_table_west_0_out``,
``clk_core_table_east_0_out``, ``clk_core_ray_west_0_out``,
``clk_core_ray_west_1_out``, ``clk_core_south_west_1_out`` and two more)
and read setup -2.871 ns at ss on a clock-gate enable
(``u_est_in.count[0]`` to ``u_config.u_answer_gate.u_cell_1/GATE``) with
those clock nets partly extracted. The first antenna round had put 10 diodes
on seven trunk nets, all of them over the ratio on the reroute stage's routes
(antenna1_before.rpt lists them among its 417 nets), and the wires that the
timing ECO puts back do not reach those diodes. The comment in
flow/timing_eco.tcl at 8e59339 says that no diode of that round sits on these
nets, which is wrong. 1e15908 makes the finish stage take out each diode on a
trunk net that the net did not reach on the reroute stage's routes, and fail
on any other difference: 10 diodes on 7 nets, in 25 s.

With the trunk nets whole (1e15908), that sign-off read parasitics passed,
setup -2.871 ns at ss in func (203 endpoints, TNS -81.13 ns), on the same
clock-gate enable path: an ``or4_1`` (``_74132_``) takes 5.02 ns into a long
route after a ``buf_12`` that drives 720 fF, where the in-place route of the
nets that the stage unwires left a detour. Hold -0.076 ns at ff (60
endpoints), slew over the limit on 815 pins at ss (worst 5.224 ns at a diode
of the round) and capacitance on 18 (worst 816.6 fF on
``u_regs.g_register[26].g_stored.value_q[26]``), and 98 nets over the antenna
ratio. Against the reroute stage's routes (setup -1.538 ns, TNS -69.4 ns,
hold -0.068 ns, 1,048 slew pins, 417 antenna nets) the timing ECO made the
worst setup, total setup and hold slack worse, so f58b6c0 takes it out of
the build (``make timing-eco`` keeps it) and moves the trunk repair into the
finish stage, on the antenna round's routes: the 31 trunk nets take their
wires from the reroute stage's routes and the round's 10 diodes on seven of
them come out (47 s in a scratch session). The sign-off of 1e15908 was
stopped before its routing, DRC and LVS checks had reported.

Antenna round with the trunk put back
=====================================

f58b6c0 took the timing ECO out of the build and let the finish stage put
back all 31 trunk nets on the antenna round's routes, from the DEF of the
reroute stage's routes, with the round's 10 diodes on seven of them taken
out (47 s). Its sign-off (the clean clone, ``make -j2 signoff``, the ECO
revision and the own checks stopped) passed parasitics but found the trunk
wires on top of what the round had routed in their place: 165 routing
shorts (met3 shorts 175 and met3 spacing 198 in the violation list, many of
them between a trunk net and a signal net), 42 LVS shorts, and DRC 235
results (m3.2 134, m1.2 53, m2.2 35, m1.7 7, ct.2 2, m2.7 2, m4.2 2).
Setup was -1.326 ns (TNS -60.89 ns), hold -0.064 ns at ff (58 endpoints),
slew over the limit on 1,010 pins at ss and 52 nets over the antenna
ratio. Its verdict was FAIL beyond the open items, since the pending rows
``hca:clocks`` and ``hca:goals:die_area_um2`` had nothing under them (the
goal's item is named ``die_area_um2/max`` in sign-off 1.6d).

Against the reroute stage's routes (54 shorts, 61 DRC results, 24 LVS
shorts, setup -1.538 ns, hold -0.068 ns, 417 antenna nets) the round trades
363 antenna nets for three times the shorts and four times the DRC results,
so 775b6a8 makes the reroute stage's routes the final ones and leaves the
round outside the build (``make antenna1``).

Sign-off of the final layout
============================

The clean clone's build was copied to a clone of 775b6a8 (the content stamps
kept every stage up to the reroute stage; the finish stage, the stream-out
and the ECO revision ran there), and ``make -j2 signoff`` ran. Its sign-off
command for ``hca`` read the pending rows of 775b6a8, which still held
``hca:clocks`` (clocks pass on these routes) and named the die-area item
without its ``/max``, and was stopped; ``signoff run signoff/hca.toml -j 8
--record --out build/signoff/hca_final`` ran again beside the make at
e505597, whose pending rows were corrected, in 880 s. The make's own checks
read the stopped run's slow-corner SPEF, which its parasitics check had
written before it was stopped. The layout is the reroute stage's routes with
fill, as the scratch sign-off above, and gave the same figures.

``hca``: SIGNOFF OPEN, 21 checks passed::

    PASS  design, size, structure, bench (16 of 16), crossings, parasitics, corners, equiv,
          coverage (lines 99.077%, branches 97.887%), placement, clocks (16 of 16),
          constrained, exceptions, sdc, grid, macros, power (141.7 mW), ir (VDD 0.35%,
          VSS 0.33%), gatesim (24 of 24), rtl, mutants (29 of 30, 19 of 20)
    OPEN  electrical  slew 1,048 pins at ss (worst 3.109 ns), capacitance 15 (512.2 fF)
    OPEN  slack       setup -1.5384 ns at ss in func (265 endpoints, 69.4 ns in all);
                      hold -0.0344 ns at tt (9), -0.0677 ns at ff (54)
    OPEN  antenna     417 nets
    OPEN  routing     54 shorts; met1 shorts 119, met1 spacing 53, met2 shorts 34,
                      met2 spacing 27, met3 shorts 24, met3 spacing 2
    OPEN  lvs         24 shorts; 11 wires touching SRAM inner met1
    OPEN  drc         m1.2 41, m2.2 17, m3.2 2, m1.7 1
    OPEN  goals       die_area_um2/max 4.2797e+06 (at most 3.642e+06)
    figures: synth_cells 53579, cell_area_um2 6.8968e+05, wire_length_um 3.9291e+06,
             setup_slack_ns -1.5384, hold_slack_ns -0.067676, timed_endpoints 50926

The worst setup path at ss is the class-sum path of the reroute stage's
routes: ``u_classifier.class_sum[70]`` is clocked at 3.497 ns and
``u_classifier.class_gate[0]`` at 2.976 ns (both behind clock gates of the
classifier), and the data spends 2.7 ns in six wire buffers (``wire838``,
``wire4197``, ``wire4196``, ``wire4147``, ``wire412``, ``wire411``).

Clock port skew passed at 0.291 ns for ``clk_core`` and 0.197 ns for
``hclk`` at ss, and clock slew at 148.6 ps at tt. The project's own checks in
the make: scan flush (11,180 flops on 8 chains, 1,532 pattern bits each) and
its fault case, the four-state reset (5 outputs known for 50 cycles) and its
fault case, the clock-tree fault case and the utilization fault case passed;
the clock-tree script failed (insertion 3.840 ns at
``u_kdp.g_lead[2].u_slot.data[14]``, earliest sink 3.004 ns, skew 0.836 ns;
it lists 130 diodes of the repair stage on clock nets as no clock pins) and
the utilization script failed on the starting utilization (27.29%; final
42.31%, 43.85% with taps), both in ``signoff/pending``.

``hca_eco`` (``make signoff-eco`` after the make above had stopped on the
failed ``hca`` recipe; pending rows of e505597): eco/eco.tcl under
flow/route_round.sh ran in one attempt, 41 cells added and 2 spare gates
used, 1 removed, 0 moved, 355 nets routed again, router 194 after fifteen
passes, 415 antenna nets after it, 2,959 s at six threads. SIGNOFF OPEN, 22
checks passed (frozen 9 of 9 among them, gate-level 24 of 24, mutants 29 of
30 and 19 of 20, clocks); open: routing (54 shorts; met1 shorts 110, met2
shorts 48, met1 spacing 27, met2 spacing 16, met3 shorts 12, met3 spacing
8), DRC 49 (m1.2 31, m2.2 9, m3.2 6, m1.7 2, m2.7 1), LVS 26 shorts (one
between ``g_filter[0].u_phase_filter.pair_stage[87]`` and the trunk net
``clk_core_trunk_north_out``, whose wire the ECO puts back from the base's
DEF after its route) and 7 wires on SRAM inner met1, antenna 415 nets,
setup -1.535 ns at ss (272 endpoints, TNS -81.93 ns), hold -0.068 ns at ff
(55), slew on 1,045 pins at ss, and the die area. Own checks: cell count
42 against at most 200 (pass) and its fault case, scan flush and reset X
passed; the clock-tree script failed (3.840 ns, 0.838 ns), as on the base.

Area and zone densities by stage
--------------------------------

The placed-area and zone-density targets of the plan (placed standard-cell
area at most 1.15 times the scan-inserted netlist, final at most 1.20 times,
no zone above 65% at the end) were measured at 0763c10 on the stage
databases of the same clean run, with ``scripts/utilization.tcl`` and
``scripts/check_floorplan.tcl`` given each database in ``CHECK_DB``. The
netlist that global placement places (scan flops in, 1,001 synthesis
buffers removed, 288 port buffers added) is the base of the ratios.

.. list-table::
   :header-rows: 1

   * - Database
     - Cells, taps and fill aside
     - Area (um2)
     - Ratio
     - Densest zone
   * - global_placed.odb
     - 52,867
     - 512,642
     - 1.000
     - street_m1, 41.2% (CI)
   * - placed.odb
     - 59,032
     - 605,103
     - 1.180
     - not measured
   * - cts.odb
     - 62,970
     - 662,002
     - 1.291
     - street_m1, 52.7%
   * - rerouted.odb (final routes, before fill)
     - 68,511
     - 689,675
     - 1.345
     - street_m1, 53.7%

Every zone stays under 65% after the tree stage and at the end, so the
zone-density row leaves the pending list, and both area ratios miss (1.180
against 1.15 after placement, 1.345 against 1.20 at the end). On final.odb
the zone check counts the fill cells and reads about 100% in every zone, so
the end figure is taken before fill. On the databases of the tree stage and
later the script's scan-chain checks failed (chains broken after 28 to 177
flops), since it did not follow the hold repair's delay cells
(runs/scan_check.rst), and those lines are not used here.
The scan flush of the final netlist passed in the same run (above).

Hand-off views
--------------

``flow/views.tcl`` ran at 0763c10 on the final databases of both revisions
of the same clean run, with the settings of the ``views`` and
``eco-views`` recipes (``HCA_CORNER``, ``HCA_MODE``, ``HCA_REVISION``,
``HCA_VIEWS_DB``), one OpenROAD session per corner and mode, two threads
each, 33 to 38 s a session. Each revision got its abstract LEF, netlist, the
SDC of both modes, and a Liberty model and SPEF for ss, tt and ff, outside
the repository. The make targets were not run on this build. In the
models the clock-to-output arc of ``est_ready`` at the smallest load and
slew is 3.868 ns at ss, 2.147 ns at tt and 1.441 ns at ff, so each corner's
model holds its own delays.

Local density at the router's hot spots
---------------------------------------

``scripts/bin_density.tcl`` (cell area over row area in 40 um bins, fill
aside, a cell counted in the bin of its centre) ran on the stage databases
of the same clean run. Global placement peaks at 58.1%; the placement stage
lifts the bins at the north keep-out's two edges and at the north-east
corner of ``u_sram_b1`` to between 74% and 86%, and the later stages add to
them, in the squares where the router's violations remain:

.. list-table::
   :header-rows: 1

   * - Bin (um)
     - global_placed
     - placed
     - cts
     - rerouted
   * - x 1,280 to 1,320, y 1,560 to 1,600 (keep-out, west edge)
     - under 51.5%
     - 85.8%
     - 89.6%
     - 96.1%
   * - x 1,600 to 1,640, y 1,520 to 1,560 (keep-out, east edge)
     - under 51.5%
     - 80.0%
     - 81.9%
     - 88.5%
   * - x 1,600 to 1,640, y 1,000 to 1,040 (``u_sram_b1``, north-east corner)
     - under 51.5%
     - 73.9%
     - 80.0%
     - 78.4%

Of the 76 wire buffers in the first bin on placed.odb, 44 are not in
place_repaired.odb, so the placement stage's second repair made them after
the incremental global placement, and 18 lay inside the keep-out on
place_repaired.odb; on rerouted.odb the bin also holds 37 of the repair
stage's diodes (scratch queries on the two databases).
