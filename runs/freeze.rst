==========
RTL freeze
==========

The RTL is frozen at its state of commit 35b119d. Its last two changes were
called for by the first full sign-off run (runs/signoff.rst): the class sums
are a packed array, so that the netlist's register names follow the RTL's and
the ``rtl`` check pairs them, and the KDP alignment assertion is disabled in
reset, since it fired in a run from a random start. The runs ask for a smaller netlist
and for the registers of each clock gate to be kept together, but the RTL's
only size setting, FILTER_ITERATIONS, already stands at 2, the smallest that
the requirements accept, so no further RTL change has a reason from a report,
a review or a failing test. From here on an RTL change needs one, written in
its commit.

Synthesized size at freeze
==========================

ORFS synthesis with the settings of commit d34e46b (area ABC script, no adder
map, Yosys's own ABC pass kept), from ``synth_stat.txt`` of the ``make
signoff`` run of commit 9822b57::

    53226 3.01E+06 cells
    Chip area for module '\hca': 3005347.578000

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells, SRAMs included
     - 53,226
   * - Standard-cell area
     - 444,505 um2
   * - SRAM footprints (nine, 683.1 x 416.54 um)
     - 2,560,843 um2
   * - Core less macros at 46% starting utilization
     - 966,315 um2
   * - Core (3:2), as ``flow/floorplan.tcl`` rounds it to rows and sites
     - 2,305.52 x 1,528.64 um
   * - Die
     - 2,325.76 x 1,550.40 um (aspect ratio 1.5001)

This outline is the one that the flow derives from the frozen RTL and becomes
a fixed goal from now on. The bench and coverage at freeze
(``signoff run signoff/hca.toml --only lock,design,bench,coverage,mutants``
on 35b119d)::

    PASS  bench        13 of 13 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 89 s
    lines     99.072 % (at least 90), 1068 of 1078 covered
    branches  97.847 % (at least 90), 409 of 418 covered
    PASS  mutants      2 of 2 items passed, 375 s
    all       28 of 30 caught (at least 85%)
    control   19 of 20 caught (at least 70%)

Survivors 2, 19 and 110 stay as listed in runs/mutants.rst.

No line or branch is excluded. The nine uncovered branches (and the lines
under them) are saturation and clamp arms: the CORDIC magnitude's sign guard,
the lower clamps of Z and Zdr in the moment unit and the backward pass, the
rhoHV upper clamp, the unwrap turn count's upper clamp, the ray buffer's load
wait and the two ZPHI integral saturations. The bench's inputs never reach
those limits.
