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
