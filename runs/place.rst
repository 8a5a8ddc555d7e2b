==================================
Global placement and the CI path
==================================

The placement stage was split in two after the second placement run: global
placement with scan insertion, pin placement and port buffers
(``flow/global_place.tcl``, 43 s), then repair, spare cells and legalization
(``flow/place.tcl``). CI runs the first stage only.

Second placement run
====================

Global placement on wire length took 25 s, but ``repair_design`` made no
progress report in 18 minutes::

    Iteration |   Area    | Resized | Buffers | Nets repaired | Remaining
            0 |     +0.0% |       0 |       0 |             0 |     62587

A trial with ``scan_en`` marked dont_touch went through the first 79,000 of
83,361 nets in about two minutes and then slowed to about 1,000 nets in four
minutes::

        79000 |     +1.1% |    1413 |    2051 |          1478 |      4361
        82000 |     +1.7% |    2382 |    3167 |          2476 |      1361

So ``scan_en``, with over 11,000 scan-flop loads after scan insertion, stops
the repair at its start, and a few thousand nets near the end of the order
take most of the remaining time. Those nets were not identified in this
session. ``flow/place.tcl`` now leaves ``scan_en`` to a buffer tree of its own,
to be built with the clock tree.

Global placement, CI path
=========================

``make BUILD=build/ci1 global-place early check-floorplan check-floorplan-fault``
on this commit's flow:

- floorplan: die 2350.14 x 1566.72 um (aspect 1.5000), core 2329.90 x
  1544.96 um, edge channels 35.0 and 38.6 um, streets 103.5 um, south band
  97.8 um, S/M gap 11.3 um, middle street 135.5 um, north band 50.8 um
- starting utilization 46.17% (479,610 um2 of cells over 1,038,756 um2 of
  core less macros)
- scan: eight chains, seven of 1,516 to 1,521 flops on ``clk_core`` and one of
  685 flops on ``hclk``
- ``signoff run --early`` on the globally placed database: lock, placement
  (taps), exceptions, constrained and sdc passed (SIGNOFF PARTIAL)
- ``scripts/check_floorplan.tcl``: every item passed; on the database of
  ``tests/cases/floorplan_rotated_macro.tcl`` (middle table turned to R180,
  ``est_data[0]`` moved to the north edge) it failed 7 items, as intended

Not measured yet: legal placement, placed timing, density and congestion by
region, SRAM pin slews and the clock-root estimate of the full design.
