======================================
First synthesis and filter iterations
======================================

We synthesized the full RTL with the project's ORFS settings
(``flow/config.mk``: slang front end, flat, area ABC script, no adder map,
``-noabc``) twice, at three and at two phase-filter iterations, to set
FILTER_ITERATIONS to the value nearest the planned 38,000 cells.

.. list-table::
   :header-rows: 1

   * - FILTER_ITERATIONS
     - Cells (with 9 SRAMs)
     - Area (mm2, with SRAMs)
     - Standard-cell area (mm2)
     - Flip-flops
   * - 3
     - 69,868
     - 3.100
     - 0.539
     - not recorded
   * - 2
     - 62,410
     - 3.040
     - 0.480
     - 11,244 (9,503 dfxtp, 1,685 dfrtp, 56 edfxtp)

Lines from ``synth_stat.txt`` of the two-iteration run::

    62410 3.04E+06 cells
    Chip area for module '\hca': 3040456.250000
      of which used for sequential elements: 236270.352000 (7.77%)
    15942 5.98E+04   sky130_fd_sc_hd__nand2_1
     9503  1.9E+05   sky130_fd_sc_hd__dfxtp_1
     8667 3.25E+04   sky130_fd_sc_hd__inv_1

Both counts lie above the plan's estimate, so two iterations is the setting
nearest 38,000, and the default is now 2. The standard-cell area at two
iterations, 0.480 mm2, is close to the plan's 0.45 mm2: the cell count runs
high because the area script maps to many small two-input gates (16,000 NAND2
and 8,700 inverters). The outline follows from that area: 46% starting
utilization over the core less 2.561 mm2 of macros gives a core of 3.604 mm2.

What drove the size, from per-unit synthesis of each module alone:

- the CORDIC, at 20 iterations on 27 bits, made the moment unit 21,100 cells.
  The plan now normalizes the covariance to 16 bits and runs 16 iterations on
  18 bits, which brought the unit to 11,400 cells (plan, CORDIC)
- each phase-filter iteration is about 8,700 cells, half of it the 21-tap
  window's registers and centre substitution
- the classifier is about 10,700 cells, 6,000 of them the 48 weight and
  membership products
- the two configuration banks and the host registers hold about 1,800 flops

The three-iteration count was taken before the last edits of the backward
units, so the difference between the rows is not exactly one iteration.

Mapping trial at commit e6991a5
===============================

Global routing overflowed at placement (runs/place_trees.rst), so we
synthesized the same RTL with six ABC settings, each in a work folder of its
own, and took the three most promising through ``flow/floorplan.tcl`` to
``flow/place.tcl`` unchanged. Standard-cell area is the chip area less the
nine SRAMs (2,560,843 um2). Slack is clk_core's after the placement stage's
last repair (slow corner, ideal clocks).

.. list-table::
   :header-rows: 1

   * - ABC script
     - Adder map
     - Yosys's own ABC
     - Cells
     - Std-cell area (um2)
     - Placed WNS (ns)
   * - area (``ABC_AREA = 1``)
     - none
     - left out (``-noabc``)
     - 61,375
     - 479,613
     - -0.004 (runs/place_trees.rst)
   * - area
     - none
     - kept
     - 53,561
     - 447,127
     - -0.211
   * - area
     - kit's full adders
     - kept
     - 40,687
     - 437,325
     - -9.244, stopped after repair
   * - area
     - kit's full adders
     - left out
     - 42,403
     - 444,453
     - not placed
   * - speed (stock)
     - kit's full adders
     - kept
     - 35,466
     - 439,173
     - not placed
   * - speed
     - none
     - kept
     - 49,852
     - 486,061
     - -6.204

With the adder map the CORDIC stages ripple through the kit's full adders
(``u_moments.u_cordic.g_stage[6].u_slot.data[77]`` was the worst endpoint,
-10.0 ns before repair), so every mapping with it misses the clock by far. The
second row keeps the clock within a quarter of a nanosecond and takes 13% of
the cells and 7% of the area away. On the smaller core that its area gives
(die 2,329.90 x 1,553.12 um at 46%), the overflow that the placement stage's
global route counts by region fell from 33,715 to 31,466, of which 25,197 and
23,523 lie over the macros. The flow now uses the second row (commit d34e46b).
The stock script's 35,466 cells are closest to the plan's 38,000, but its
adders cost the clock.
