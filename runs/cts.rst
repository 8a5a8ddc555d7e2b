=====================
First clock tree
=====================

``flow/cts.tcl`` on the legal placement of runs/place_trees.rst: a
``clkbuf_16`` beside the southwest pin drives the trunk, at double width and
spacing, to the root buffer in the west street at the height of the S/M gap
(779.9, 530.8 um), and TritonCTS builds the tree from there. The SDC is then
read again with propagated clocks, and setup and hold are repaired at both
corners on placement parasitics.

The tree builder stopped at first on its dummy loads::

    [ERROR CTS-0118] No phyiscal master cell found for dummy cell sky130_fd_sc_hd__inv_6.

The stage now builds the tree with ``-dont_use_dummy_load``.

Insertion delay and skew
========================

``make clock-tree CHECK_DB=build/hca/cts.odb`` (placement parasitics, slow corner)::

    clock_tree: 10668 sinks of clk_core, 10650 register clock pins and 18 macro clock pins
    clock_tree: insertion delay 7.710 ns at g_filter[1].u_phase_filter.g_lead[9].u_slot.data[11]$_DFF_P_/CLK (at most 3.5 ns)
    clock_tree: earliest sink 6.059 ns at u_zphi_bwd.term_gate[59]$_DFF_P_/CLK
    clock_tree: skew 1.651 ns (at most 0.6 ns), latest minus earliest late arrival of the rising edge at ss_100C_1v60

Both miss by far. The builder splits the root net into a tree for the clock
gates and SRAMs (143 sinks) and one for the ungated registers (614 sinks),
and each clock gate's branch gets a tree of its own. The registers behind one
gate lie all over the die (runs/place_trees.rst), so every gated branch is a
second die-wide tree behind the first, and the builder then pads the ungated
registers with up to fourteen ``clkbuf_16`` delay buffers to match. The path
to an ungated register was 0.33 ns to the trunk buffer, 1.0 ns more to the
root, 3.8 ns of delay buffers and 2.5 ns of tree.

We tried one copy of each clock gate for each group of its loads by location
(at most 40 loads and 250 um across a group): 136 of 153 gates split into 1,442
copies, and legalization after the tree then failed (DPL-0036) in the full
rows. The trial is not in the flow.

Timing after repair
===================

``build/hca/reports/cts_timing.rpt`` (both corners, placement parasitics)::

    clk_core setup slack -1.504 ns (both corners, placement parasitics)
    clk_core hold slack 0.087 ns (both corners, placement parasitics)
    hclk     setup slack 0.028 ns (both corners, placement parasitics)
    hclk     hold slack 0.099 ns (both corners, placement parasitics)
    setup TNS -19.562 ns, hold TNS 0.000 ns

Hold repair found 5,592 endpoints and inserted 4,544 hold buffers, most of them
on scan links between registers whose clocks differ by up to 1.65 ns. The
worst setup path ends at ``u_ray_buffer.read_corrected``, which repair left
at -1.50 ns.

The first tree also showed functional-mode setup paths from ``scan_en`` to
the hclk registers at -3.7 ns, because the flow leaves ``scan_en`` free and
its port budget follows the 7.3 ns mean arrival of ``clk_core``. The flow's
SDC now leaves their setup out; sign-off holds ``scan_en`` at 0 in func mode.

The same stage at 9122428, after the ray-buffer change of 5dd5b6c, gave
(``make clock-tree CHECK_DB=build/hca/cts.odb``)::

    clock_tree: insertion delay 8.772 ns at u_zphi_bwd.term_zphi[33]$_DFF_P_/CLK (at most 3.5 ns)
    clock_tree: skew 2.214 ns (at most 0.6 ns), latest minus earliest late arrival of the rising edge at ss_100C_1v60

and setup slack -2.077 ns on clk_core (``u_classifier.capture_pass[60]`` to
``pair_sum[2][61]``), hold 0.083 ns. The ray-buffer path no longer appears
among the worst.

Trial: clock gates beside the root
==================================

On the placement of 9122428, a copy of ``flow/cts.tcl`` moved all 153 clock
gates into a block 88 um wide around the root buffer before the tree was
built, so that each gated tree would start where the root does rather than at
its enable logic. ``make clock-tree`` on the result::

    clock_tree: insertion delay 8.817 ns at u_config.access_error$_DFF_P_/CLK (at most 3.5 ns)
    clock_tree: earliest sink 6.145 ns at u_zphi_fwd.u_align.data[86]$_DFF_P_/CLK
    clock_tree: skew 2.672 ns (at most 0.6 ns), latest minus earliest late arrival of the rising edge at ss_100C_1v60

Hold repair needed 2,392 buffers instead of 4,544, but setup fell to -7.366 ns
(TNS -355.9 ns), since legalizing the gates into the full street moved its
cells by up to hundreds of microns. The traced clock path of one register
shows why the delay did not fall::

    0.512    0.554 ^ clk_core_trunk_buffer/X (sky130_fd_sc_hd__clkbuf_16)
    0.581    1.135 ^ clk_core_root_buffer/X (sky130_fd_sc_hd__clkbuf_16)
    ...      four delay buffers, 1.35 ns
    1.511    5.915 ^ g_filter[1].u_phase_filter.g_lead[10].u_slot.u_clock_gate.u_cell/GCLK (sky130_fd_sc_hd__sdlclkp_2)
    0.990    6.905 ^ clkbuf_0_g_filter[1].u_phase_filter.g_lead[10].u_slot.gclk/X (sky130_fd_sc_hd__clkbuf_16)

The builder puts a gated tree's first buffer at the centre of its loads, so a
gate at the root drives a long wire (0.211 pF, 1.65 ns slew), and it still
pads the branches to match. Each ``clkbuf_16`` level costs 0.45 to 0.6 ns at
the slow corner, so the 3.5 ns limit leaves room for about six levels from the
pin. The trial is not in the flow.

Trial: balanced levels
======================

The same placement with ``clock_tree_synthesis -balance_levels`` added gave
the same tree to the picosecond (8.772 ns insertion, 2.214 ns skew, 5,508
hold cells after repair), so the option is not in the flow.

Trial: clock gate copies at placement
=====================================

The first copy trial failed to legalize after the tree, so the second cut
each gate's registers into groups of at most 48 within 300 um before repair
at placement (a script beside ``flow/place.tcl``, on the netlist of d34e46b).
Placement legalized the 1,244 copies of 133 gates, and setup came out at
-0.000 ns, but the copies, their enable buffers and repair took the placed
standard-cell area from 614,676 to 649,156 um2 (63.0% to 66.5% of the core
less the macros), and the overflow that the placement stage counts rose in
every band. The tree builder still added over 500 delay buffers, hold repair
found 2,720 endpoints (6,264 without copies) and inserted 2,197 buffers, and
the first legalization after the tree then failed::

    [INFO DPL-0034] Detailed placement failed on the following 123 instances:
    [INFO DPL-0035]  delaybuf_518_clk_core
    [ERROR DPL-0036] Detailed placement failed.

The copies make the tree's leaves local, but the builder still balances the
gated trees against the root branches with delay buffers, and the channels
have no room left for them. The trial is not in the flow. A tree that meets
3.5 ns needs the gates' registers placed together, and room in the channels
that this outline does not give.
