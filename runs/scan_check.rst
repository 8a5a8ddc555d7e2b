=====================================
Scan-chain check after the tree stage
=====================================

``scripts/check_floorplan.tcl`` follows each chain from ``scan_in[i]``
through ``SCD`` and ``Q`` and let a link pass only buffers (``buf`` and
``clkbuf``). On the databases of the tree stage and later it failed seven of
the eight chains, while the scan flush of the final netlist passed. We ran
it on ``cts.odb`` of the clean run of 12567c6 at 775b6a8 and traced the
first link that it could not follow in chains 0, 3 and 5::

    chain 0 broken after 62: u_est_in.g_entry\[0\].data\[90\]: sky130_fd_sc_hd__dlygate4sd3_1/A sky130_fd_sc_hd__sdfxtp_1/Q sky130_fd_sc_hd__nand2_1/B
    chain 3 broken after 28: u_zphi_fwd.term_stage\[27\]: sky130_fd_sc_hd__dlygate4sd3_1/A sky130_fd_sc_hd__dlygate4sd3_1/A sky130_fd_sc_hd__sdfxtp_1/Q
    chain 5 broken after 177: u_fmt_out.spare\[15\]: sky130_fd_sc_hd__dlygate4sd3_1/A sky130_fd_sc_hd__sdfxtp_1/Q sky130_fd_sc_hd__nand2_1/B

The tree stage's hold repair puts delay cells on the shift paths, since the
flow leaves ``scan_en`` free, and the script stopped at them. It now follows
the kit's delay cells (``dlygate4sd``, ``dlymetal6s``, ``clkdlybuf4s``) as it
follows buffers, and still stops at any other cell.

.. list-table::
   :header-rows: 1

   * - Database (clean run of 12567c6 at 775b6a8)
     - Before (775b6a8)
     - After (this change)
   * - cts.odb
     - chains 0 to 6 broken after 62, 34, 54, 28, 30, 177 and 55 flops;
       10,055 flops outside the chains
     - eight chains pass (1,500 flops in chains 0 to 5, 1,495 in chain 6,
       685 in chain 7 on ``hclk``), no flop outside them
   * - rerouted.odb (final routes, before fill)
     - not run
     - the same eight chains pass, and every other check of the script
       passes, with the starting utilization printed as its listed miss

The fault case of CI (``tests/cases/floorplan_rotated_macro.tcl``) now also
cuts chain 2 after its first flop and puts a ``dlygate4sd3_1`` into a link
of chain 3. On the globally placed database of the same run the check fails
chain 2 (``broken after 1 flops``) and passes chain 3; the script before
this change failed chain 3 on that copy as well. CI greps both lines.
