=====================================================
Repairs on trial routes, then a full route of the block
=====================================================

runs/route_r5.rst left the flow mending the routed block in place: the
antenna stage's router stood at 2,176 violations after ten passes of its first
round, each later pass taking 15 to 20 minutes, and the closure stage's repairs
would have needed another such route. This record covers the change of flow
that followed (f846eea, 6070971) and the clean run of it.

Why the router converged slowly
===============================

A scratch session (four threads) ran the antenna stage's repair on the
detailed routes of b142c0e and compared every instance's location and every
net's wire before and after::

    antenna violations counted by the repair   1,521 (30% margin)
    diodes inserted                            4,707
    cells other than diodes that moved         0
    nets whose wire the repair took off        1,521 (63,489 with wires before, 61,968 after)

So the repair moves no cell: it takes the whole wire off each net that it
gives a diode, and the detailed router then routes those 1,521 nets (the
longest of the block, by the nature of antenna violations) through a block
that is otherwise routed. Its first three passes only route nets without
wires, and from the fourth it may rip up only the nets of each violation.
The same router counted on the full route of the same cells::

    pass             1       2       3      4      5      6      7     8     9    10   ...   15
    full route  62,526  35,107  32,291  8,220  3,100  1,439  1,005   902   734   616   ...  118
    in place    33,601   9,404   8,571  4,705  3,542  3,012  2,714 2,518 2,235 2,176

(full route: routing stage of the clean run of da83546; in place: its
antenna stage's first round, runs/route_r5.rst). A full route from global
routing reaches 118 in 15 passes; a repair routed in place stalls at about a
tenth of its first count.

The kit's notes place the repair after global routing, where the full route
would take the diodes in. Two scratch sessions on b142c0e's
``global_routed.odb``, the tree's rules taken off as in route_r5.rst, tried
the two forms not tried before:

.. list-table::
   :header-rows: 1

   * - Options
     - Result
   * - ``repair_antennas -iterations 5 -ratio_margin 30 -diode_only``
     - 1,644 violations, 4,778 diodes, 628 left, 2,299 diodes, then about
       2,900 more in the third iteration and ``GRT-0232`` (routing congestion
       too high) after 639 s
   * - ``repair_antennas -iterations 5 -ratio_margin 30 -allow_congestion``
     - 914 jumpers, 3,821 diodes, then ``GRT-0183`` on ``_12400_`` as before
       (107 s)

On global routes the repair counts far more than the detailed routes break
(about 10,000 diodes by the third iteration against 4,707 on the detailed
routes) and still does not finish, so that road stays closed.

The new order
=============

f846eea makes the routing stage's detailed routes a trial:

- ``flow/repair.tcl`` (the repair stage) reads them, puts in the diodes that
  their antenna ratios call for (rules taken off around the repair), repairs
  slew, capacitance, setup and hold on their extracted parasitics
  (``flow/closure_extract.tcl`` in a session of its own, now told which
  database and SPEF to use), legalizes the new and resized cells with every
  other cell, the diodes included, locked, and takes every wire and guide off.
- ``flow/reroute.tcl`` (the reroute stage) routes the repaired block from its
  global route with the routing stage's settings.
- 6070971 folds the antenna stage into the closure stage: ``flow/closure.tcl``
  reads the final routes, puts in the diodes that they still call for, reads
  the parasitics again (the resizer stopped with ``EST-0104``, inconsistent
  parasitics state, when the diodes had joined the nets after the SPEF was
  read; scratch), repairs timing, and routes the diode nets and the changed
  nets in one detailed route, with a second diode round and route only if that
  route breaks antenna rules.

A scratch session (three threads) ran 6070971's closure stage on b142c0e's
routes as a stand-in for final ones: 4,707 diodes on 1,521 nets, the same
repairs as the repair stage below, 2,559 cells added, resized or moved, 7,564
nets routed again (1,521 of them for diodes), incremental global routing done
after 676 s, and the detailed router started.

The clean run of d2d45d5
========================

A clean clone of f846eea took the databases and stamps of the clean run of
da83546 up to ``detail_routed.odb`` (copied; the stamps compare content, and
no input of those stages had changed), so that ``make signoff`` started at the
repair stage. The clone was brought to d2d45d5 while its reroute stage ran;
those commits change only ``flow/closure.tcl``, ``Makefile`` and the antenna
stage's removal, so every stage ran on the files of d2d45d5.

Repair stage (eight threads), on the trial routes::

    extraction                        54 s, own session
    diodes                            4,707 on 1,521 nets, 59 s
    trial, extracted                  setup WNS -1.465 ns, TNS -93.71 ns, hold -0.087 ns,
                                      4,538 slew and 112 capacitance violations
    repair_design                     482 buffers, 1,456 resized
    repair_timing -setup              130 buffers, 457 resized
    repair_timing -hold               64 buffers
    after, resizer's estimate         setup WNS -0.033 ns, TNS -0.13 ns, hold 0.051 ns,
                                      57 slew and 4 capacitance violations
    legalization                      676 cells added, 1,883 resized or moved
    stage                             175 s

The 4,538 slew violations count 1,099 diode pins, each showing its net's
driver's slew (for example ``ANTENNA_2794/DIODE`` 2.64 ns, as at its driver
``bridge_repaired_11/X``); without the diodes the same parasitics gave 3,439
(route_r5.rst).

Reroute stage, global routing (886 s)::

                 trial route       reroute
    overflow     1,072             1,390  (met1 238, met2 786, met3 184, met4 182)
    wire length  5,276,361 um      5,389,955 um
    WNS / hold   -3.42 / -0.09 ns  -1.69 / 0.03 ns  (global-route parasitics)

Reroute stage, detailed routing (twelve threads; the stage took 8,407 s)::

    pass          1       2       3      4      5      6      7    8    9   10   11   12   13   14   15
    trial    62,526  35,107  32,291  8,220  3,100  1,439  1,005  902  734  616  311  229  181  148  118
    reroute  62,583  36,005  32,440  7,883  2,710  1,467  1,041  815  682  576  324  198  194  163  116

The 116 left are met1 shorts 49, met2 shorts 26, met3 shorts 13 and metal
spacing 28 (met2 13, met1 8, met3 7); wire length 4,126,437 um (met1
1,558,989, met2 1,351,820, met3 906,699, met4 308,929). With the trial's
4,707 diodes and the repair stage's 676 cells in place, the full route
converged as the trial had, pass for pass.

The final routes, before closure
================================

The closure stage's first session extracted the final routes (58 s); the
second read them::

    extracted              setup WNS -1.541 ns, TNS -23.50 ns, hold WNS 0.021 ns,
                           841 slew and 25 capacitance violations (both corners)
    antenna check          430 nets and 507 pins over the ratio (no margin)
    diode repair (30%)     763 violations, 2,336 diodes, wires taken off 763 nets

So the trial's diodes cover most but not all of the final routes: their
repair had aimed at 70% of each ratio on the trial's wires, and 430 nets of
the final routes still break the full ratio. The worst setup path
(``u_moments.u_cordic.u_last.data[28]`` to
``u_moments.u_magnitude_slot.data[44]``, -1.541 ns) ends on a net that
``bridge_repaired_302`` (buf_4) drives into 0.610 pF with twelve loads (2.54 ns
of slew, 1.22 ns of wire delay): a net that the repair stage's placement
estimate had judged far shorter than it was routed. TNS fell from -93.71 ns
on the trial routes to -23.50 ns; the forty worst endpoints run from -1.54 to
-0.16 ns (a scratch session read the same SPEF and listed them), most in the
phase filters' pair stages, the CORDIC and the ZPHI forward product.

Repairs then ran (504 slew and 28 capacitance violations found, 70 buffers
and 286 resized; setup 133 buffers and 220 resized, repair incomplete,
RSZ-0062; hold 5 buffers), and legalization stopped: ``DPL-0011 Padding check
failed (2)``, then ``DPL-0033`` with every cell free. A scratch session listed
the conb_1 cells' neighbours after the repairs: the diode repair had put
``ANTENNA_5939`` and ``ANTENNA_5042`` against the SRAM tie cells
``u_classifier.u_table1.u_macro_339`` and ``u_classifier.u_table0.u_macro_332``,
inside the one-site padding that conb_1 keeps (npc.2). repair_antennas
places its diodes without that padding, and legalization moves no cell that
does not overlap another, so it could not mend them. e7d69aa sets such diodes
onto their conb_1 before legalization, so that legalization must move them,
in both diode rounds. The repair stage (f846eea) can meet the same case; on
the trial routes it did not.

The nets over the antenna ratio on the final routes
---------------------------------------------------

The closure stage's check on the final routes (430 nets, 524 violations)
breaks met3 335 times, met2 83, met1 65 and met4 41; the worst is
``net5200`` into the GATE pin of a clock gate in ``u_kdp`` (met3 side-area
ratio 6,957 against 400), and the pins are mostly scan flops' D pins (236 on
sdfxtp_1) and clock gates' GATE pins (147). A scratch session looked the 430
names up in the trial routes' database: 395 of them were nets there, and 35
are new since (the repair stage's buffers). So most of these nets were under
70% of their ratio on the trial's wires and are over 100% on the final ones:
a net's antenna ratio does not carry over from one full route to the next,
and the diodes of the final routes have to be placed on the final routes.

DRT-1231 in the closure stage's route
-------------------------------------

With the legalization mended, the closure stage of e7d69aa routed 2,632 nets
again (763 of them for diodes) and its detailed router stopped in its first
pass::

    [ERROR DRT-1231] Pin g_filter\[0\].u_phase_filter.g_lead\[8\].u_slot.ctl\[7\]$_DFF_PN0_/RESET_B does not have access point

The scratch run of 6070971's closure stage on b142c0e's routes (three
threads) had stopped the same way in its third pass, on
``g_filter[1].u_phase_filter.g_lead[7].u_slot.ctl[10]`` (RESET_B), a flop that
neither the diode repair nor the timing repair had changed or moved (its
neighbours and its location were the same in the trial and the repaired
databases). The router raises this error when none of a pin's access points
lies in the route box of the worker that holds the pin's net. The antenna
stage of session 13, which routed right after its repair, ran ten passes and
more without it, as did the closure scratch of route_r5.rst with repairs and
no diodes; only the diode repair followed by the repairs' incremental global
routing stopped. 7ef0f65 therefore puts the diode round after the repairs'
incremental global routing, right before the detailed router, as the antenna
stage had it. The cause inside the router was not found.

DRT-0352 after the reordering
-----------------------------

The closure stage of 7ef0f65 repaired first (701 cells added, resized or
moved; 1,941 nets routed again, incremental global routing after 175 s), then
checked the antennas and put in 2,311 diodes (692 nets lost their wire; two
diodes set aside from a conb_1 and legalized), and the detailed router
stopped right after pin access::

    [ERROR DRT-0352] Input route guides are congested.

The router refuses any guide that the global router marked congested, and the
global router so marks the guides that it writes while overflow remains,
unless it runs with congestion allowed. The repairs' incremental routing
allows it (``-allow_congestion``, as the routing stage does); the diode
repair's own incremental routing, which now ran on top of it, did not. 5eab5c8
gives ``repair_antennas`` the same option.

With congestion allowed the guides passed, and the router stopped in its
first pass once more (5eab5c8, 423 s into the stage)::

    [ERROR DRT-1231] Pin u_classifier_address_clock_2_leaf_1/X does not have access point

this time on a clock-tree leaf buffer's output. So the order of the diode
round is not the cause: every closure route that carried both the diodes and
the timing repairs stopped with DRT-1231 (three runs), while the antenna
stage's route (diodes alone, route_r5.rst) and the closure scratch of
route_r5.rst (repairs alone) did not, both on the trial routes.

Two scratch sessions then ran the closure stage of 5eab5c8 on the same final
routes with one of the two left out, each for four router passes (seven
threads each, side by side):

.. list-table::
   :header-rows: 1

   * - Left out
     - Before the router
     - Result
   * - the diode round
     - 701 cells changed, 1,941 nets routed again
     - DRT-1231 in the first pass, on
       ``g_filter[0].u_phase_filter.g_lead[8].u_slot.ctl[7]`` (RESET_B)
   * - the timing repairs
     - 2,336 diodes, 763 nets routed again
     - DRT-1231 in the first pass, on the same pin

So on the final routes any route that keeps the other nets' wires stops,
whatever it carries; the pin belongs to an unchanged flop on an unchanged net
(sdfrtp_1, whose RESET_B has three pin shapes and three stored access points).
Two more scratch sessions tried, on the diode-only case, clearing every
instance pin's stored preferred access points (214,689 pins) before the
router (DRT-1231 again, on the same pin) and the router's ``-no_pin_access``
(the tool aborted, signal 6). The kit's closing notes report DRT-1231 in ECO
routes on nets that were not touched, and two cures: take those nets' wires
off too and route again, or take every wire off and keep the guides, which
they found slower but within 7 ps of the slack. The first needs the pin's
name from the log after each stop; 0a87a14 takes the second: after the
repairs and the diode round the closure stage takes every signal wire off and
routes the whole block from its guides (the untouched nets keep the reroute
stage's guides), with the routing stage's fifteen passes. A second diode round
would need another such route, so 0a87a14 leaves it out and reports what the
route still breaks.

The first cure needs the pin's name; a scratch session tried to catch it
in the same session, with the router's output sent to a file by
``log_begin`` around a ``catch`` of ``detailed_route``: the router stopped
with DRT-1231 as before, the Tcl error held only ``DRT-1231``, and the file
stayed empty, so the loop had no net to take the wire off. A driver outside
the OpenROAD session, reading its log, would be needed.

The closure stage of 0a87a14
============================

The same clone, brought to 0a87a14, ran the closure stage on the final
routes: extraction in its own session, the repairs (701 cells added, resized
or moved, 1,941 nets routed again globally, 188 s), the diode round (2,311
diodes, 692 nets; two diodes set aside from a conb_1 and legalized), then
every wire off (63,478 more nets) and the router on the guides::

    pass          1       2       3      4      5      6      7      8
    closure  64,101  34,662  32,704  8,359  4,050  2,842  2,314  2,033
    reroute  62,583  36,005  32,440  7,883  2,710  1,467  1,041    815

From the fifth pass it falls more slowly than the reroute did. After the
eighth pass the 2,033 violations are mostly met1 and met2 shorts (778 and
639), and they gather: 471 in the 100 um square at x 700-800, y 1,500-1,600
(the north band where the west street meets it), 222 and 166 at x 900-1,000,
y 500-700 (the ray-buffer street under the middle SRAM of row M, the
trial's hot spot too), 200 at x 1,800-1,900, y 1,500-1,600 and 189 at
x 600-700, y 1,500-1,600. The nets named most often are repair buffers'
nets (``bridge_repaired_net_245`` 64, ``net6888`` 59, ``net3429`` 57) and
the supply nets (VDD 61, VSS 35). The stage was still routing when this
record was written; its end and the sign-off run that would follow it are
not known.

