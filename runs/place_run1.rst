==============================================
Placement, first run: timing-driven, DPL-0036
==============================================

``make place`` on the full design at two filter iterations (commit
``497cd72``), 8 threads, with timing-driven global placement.

The run stopped in detailed placement after 25 minutes::

    place: timing-driven global placement done after 1503 s
    place: repair done after 1519 s
    [INFO DPL-0034] Detailed placement failed on the following 5 instances:
    [INFO DPL-0035]  place21405
    [ERROR DPL-0036] Detailed placement failed.

Diagnosis:

- The timing-driven placer spent 1,490 s in its virtual repair rounds over
  62,000 nets. The same netlist placed on wire length alone in 25 s, so the
  timing-driven mode alone would take a CI run past its 20-minute aim.
- The five cells that could not be legalized are buffers that ``repair_design``
  inserted on nets running over a macro. The default window of 500 sites
  (230 um) by 100 rows (272 um) cannot reach a row from the middle of a
  683 x 417 um macro.

Fix, in ``flow/place.tcl``: global placement on wire length, with repair after
it, and detailed placement with a window of 600 x 400 um. No database was
written by this run, so there is no before-and-after timing; the next run
(runs/place.rst) gives the placed figures.
