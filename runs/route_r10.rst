=====================================================
Placement trials against the router's two hot spots
=====================================================

The router's remaining violations on the final layout lie in two squares:
beside the north keep-out's edges, where the east street meets the north
band, and at the north-east corner of ``u_sram_b1`` (runs/route_r9.rst).
The bin census of that record shows the placement stage lifting those bins
from under 52% of their rows after global placement to 74% to 86%, and 44 of
the 76 wire buffers in the densest bin coming from the placement stage's
second repair, after the incremental global placement that spreads the
first repair's cells.

We tried two changes at 9361d1b, in scratch clones of that commit that took
synthesis, floorplan, grid and global placement from the clean run of
12567c6, at the flow's eight threads, and judged them at the placement
stage's global route and, for the first, at the routing stage's global
route. Neither went into the flow.

- Trial s1. After the second and the last repair of ``flow/place.tcl``,
  every cell whose centre lies over a keep-out is unplaced, every other
  placed cell is fixed, and ``global_placement -incremental -density 0.40``
  places the unplaced ones before the fixed cells are released. It moved 115
  cells after the second repair and none after the last.
- Trial s2. Trial s1 with ``set_placement_padding -global -left 1 -right 1``
  in ``flow/setup.tcl`` in place of the padding of ``conb_1`` alone, so that
  every legalization keeps a site clear on either side of each cell.

.. list-table::
   :header-rows: 1

   * - Figure
     - 12567c6 (final layout)
     - s1
     - s2
   * - Placement's global route, overflow summed over the zones (ray, table, north, street_n2, macros)
     - 440 (100, 187, 125, 6, 22)
     - 422 (99, 177, 124, 4, 18)
     - 518 (142, 201, 136, 6, 33)
   * - Bin x 1,280 to 1,320, y 1,560 to 1,600 um after placement
     - 85.8%
     - 85.0%
     - 75.1%
   * - Bin x 1,600 to 1,640, y 1,520 to 1,560 um after placement
     - 80.0%
     - 80.6%
     - 69.6%
   * - Bin x 1,600 to 1,640, y 1,000 to 1,040 um after placement
     - 73.9%
     - 73.9%
     - 67.7%
   * - Setup at placement, clk_core, ss, ideal clocks (ns)
     - -0.426
     - -0.443
     - -0.401
   * - Routing stage's global route, total overflow
     - 757
     - 762
     - not run
   * - Stopped
     - -
     - in detailed routing, after global routing
     - in the tree stage

Trial s1 changes little: the global placer, with the rest fixed, puts the
keep-out's cells back against its edge, where their nets run shortest, and
the first bin keeps 18 wire buffers against 16. The tree stage lifted its
three bins to 87.9%, 81.8% and 80.0%, as on the final layout, and global
routing after the tree overflows as much as before. Trial s2 lowers the
peaks by 6 to 11 points, but the placement stage's global route overflows
18% more, in the same three bands. So the repair
buffers do not make the hot spots alone, and neither change is worth a
route. We did not run detailed routing on either trial, so their effect on
the router's violations is not known.

``place_s1.png`` and ``place_s2.png`` are the placement stage's pictures of
the two trials (``scripts/layout_picture.py``, written by the make recipe):
placed cells, the keep-outs, and the overflowing gcells of the placement
stage's global route in red, along the macro edges and at the north-east
corner of ``u_sram_b1`` in both. The placement report's lines for the
overflowing zones::

    s1  ray    10 477 2524 605    304808 133576 15440 43.8%  99  99
    s1  table  10 1022 2524 1130  233807  99464 12601 42.5% 158 177
    s1  north  10 1546 2524 1678  283346 118426 16846 41.8% 116 124
    s2  ray    10 477 2524 605    304808 133584 15435 43.8% 138 142
    s2  table  10 1022 2524 1130  233807  99732 12624 42.7% 172 201
    s2  north  10 1546 2524 1678  283346 118780 16856 41.9% 127 136
