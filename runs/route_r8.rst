===================================================
Layout of the mended RTL: host pins and placement
===================================================

This record covers the layout runs of the RTL mended at 11ab686 (constraints
of 60642d6: ``hresetn`` with the AHB budget).

Host registers split across u_table1
====================================

The clean run of fb4dec8 placed the block with 3,619 overflowing gcell edges
at the placement stage's global route, against 408 in a scratch run of the
same flow on the RTL of 60642d6 (synthesis to the tree stage) and 441 in the
clean run of b142c0e. Most of the new overflow lay over the north-middle SRAM
``u_table1`` (2,362 in the zone count over macros) and in the north band
(995). The nets through gcells without capacity were the host's: gated
register clocks of ``u_regs`` (``u_regs.g_register[5].g_stored.register_clock``
in 70 such gcells), ``host_cfg`` bits and the bridge buffers' nets between
them.

The AHB pins may take the whole north edge, and the flow places them after a
first global placement in which nothing yet ties the host logic to a side. In
fb4dec8's run that placement left the host registers on both sides of
``u_table1`` (``u_regs`` flops in 300 um bins at x 600, 900 and 1,500 um), the
pins followed them from x 837 to 2,493 um, and the second placement kept the
split. In the scratch run of 60642d6 the pins had landed from x 1,669 um east,
and the host registers with them.

The AHB pins now stand on the north edge east of the middle column (x 1,641.38
to 2,493.56 um, ``flow/pins.tcl``), where the host registers gathered in the
run that routed. Placement of the mended RTL with that change, a scratch run
in the clean clone of fb4dec8 with only ``flow/pins.tcl`` changed:

.. list-table::
   :header-rows: 1

   * - Zone
     - fb4dec8 (pins on the whole edge)
     - pins east of the middle column
     - 60642d6, scratch (RTL before the mends)
   * - north band
     - 995
     - 349
     - 122
   * - table street
     - 538
     - 199
     - 96
   * - ray-buffer street
     - 210
     - 197
     - 211
   * - over macros
     - 2,362
     - 276
     - 22
   * - all gcell edges
     - 3,619
     - 899
     - 408
   * - AHB pins, x (um)
     - 837 to 2,493
     - 1,641 to 2,493
     - 1,669 to 2,493

What remains over the macros lies at their corners, mostly at the south-east
corner of ``u_table2`` beside the east edge (108 of the 276 in one 100 um
square at x 2,400 um, y 1,100 um), where formatter pins stand up to 60 um
above the table street and the classifier's output clocks and several bridge
nets turn into the 23 um east channel. The scratch run of 60642d6 had no
overflow there, so this is placement variance rather than a new cause, and it
is left for the routing stage's figures to judge.

hresetn with the AHB budget
===========================

With ``hresetn`` at 10 ns of input delay from a ``buf_2`` (60642d6), a scratch
session on the tree stage's database of the scratch run of 60642d6 (placement
parasitics, slow corner) reported for paths from ``hresetn``::

    Endpoint: u_regs.u_core_reset_sync.q$_DFF_PN0_ (recovery check against rising-edge clock hclk)
              7.140   slack (MET)

That synchronizer no longer has a reset at 11ab686. Sign-off has not yet
timed ``hresetn`` on a routed database.
