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

On the netlist used to develop the flow scripts (not the design's), a trial with
``scan_en`` marked dont_touch went through the first 79,000 of
83,361 nets in about two minutes and then slowed to about 1,000 nets in four
minutes::

        79000 |     +1.1% |    1413 |    2051 |          1478 |      4361
        82000 |     +1.7% |    2382 |    3167 |          2476 |      1361

Two of the nets were found by listing the nets of over 200 pins in the globally
placed database of the real design: the scan-enable net behind its port buffer
(``net155``, 11,482 pins) and the synchronized core reset (1,123 pins). On the
development netlist, the reset was repaired as a chain of 30 buffers by slew alone,
which left a recovery path of 14.4 ns against 12.4 ns of required time.

Three restarts of ``flow/place.tcl`` on the real design, each stopped by hand
after two to five minutes with no progress line from ``repair_design``:

- ``set_max_fanout 24`` on the design, to make repair build trees
- the same, with ``set_dont_touch`` on the ``scan_en`` port net, which does not
  reach ``net155`` behind the port buffer
- ``set_dont_touch`` on ``net155`` itself, found from a scan flop's ``SCE`` pin,
  without the fanout limit

A fourth restart with ``repair_design -buffer_gain 4`` stopped at once::

    [WARNING RSZ-0149] -buffer_gain is deprecated
    [ERROR EST-0104] inconsistent parasitics state

A stack trace of the stalled process (gdb, two and three minutes into
``repair_design``) showed it inside ``rsz::RepairDesign::repairNet``, in
``est::EstimateParasitics::updateParasitics`` and
``sta::ReduceToPiElmore::reduceElmoreDfs``, that is re-estimating and reducing
the wire parasitics of one large net after each buffer. It did so with
``scan_en`` held at 0 by case analysis as well. Which net it repairs was not
found in this session. The next step is to time ``repair_design`` on the nets of the
largest fanout one at a time (``repair_net``), and to give the reset and scan
enable buffer trees of their own before repair.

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
