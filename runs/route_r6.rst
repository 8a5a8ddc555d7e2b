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
