=================
Integration notes
=================

The HCA unit is delivered as one hard block in sky130hd, 2,533.68 x 1,689.12 um
(4.280 mm2) from floorplan revision 3, with nine
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside. Revision 3 has not yet
been run to the end, so the pin spans and every figure below are still those of
the frozen outline (2,325.76 x 1,550.40 um, 3.606 mm2) and its last full run. It
comes in two revisions, ``hca`` and ``hca_eco``, which share the outline, the
pins, the clock tree and the power pins and differ only in how a gate with an
uncorrectable ray-buffer word is treated. Signals inside the block use met1 to
met4, and its power grid reaches met5. The chip routes nothing over the block,
since the abstract blocks every layer that the block uses over the whole
outline.

Neither revision is signed off (see `Present state`_). The function, the
ports and the registers are specified in the plan and in the interface
specification.

Pins
====

``clk_core`` and ``rst_core_n`` are fixed by the floorplan at the west end of
the south edge. The pin placer puts every other signal pin inside the span
that its group is given, so the exact positions are those of the abstract LEF
of the release. The floorplan check holds each pin to its side and every
signal pin to met1 to met4.

Coordinates are in um from the southwest corner of the die.

.. list-table::
   :header-rows: 1

   * - Ports
     - Side held by the floorplan check
     - Span given to the placer
     - Layer
   * - ``clk_core``
     - south, within 50 um of the west end
     - fixed at x = 15.41
     - met2, 0.28 x 2.0 um
   * - ``rst_core_n``
     - south, within 50 um of the west end
     - fixed at x = 20.47
     - met2, 0.28 x 2.0 um
   * - ``est_valid``, ``est_ready``, ``est_data[95:0]``, ``est_last``
     - south, west half
     - x = 40.12 to 1,246.84
     - met2
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - south, east half
     - x = 1,286.84 to 2,493.56
     - met2
   * - ``fmt_valid``, ``fmt_ready``, ``fmt_data[79:0]``, ``fmt_last``
     - east
     - y = 962.00 to 1,189.86 (the table street, 60 um either side)
     - met3
   * - ``hclk``, ``hresetn``, ``hsel``, ``haddr[13:0]``, ``hwrite``,
       ``hsize[2:0]``, ``htrans[1:0]``, ``hready``, ``hwdata[31:0]``,
       ``hreadyout``, ``hresp``, ``hrdata[31:0]``
     - north, east of the middle column
     - x = 1,641.38 to 2,493.56
     - met2
   * - ``VDD``, ``VSS``
     - west and east
     - every met5 strap end (see `Power`_)
     - met5

The estimator is expected to abut the west half of the south edge, and the
formatter lies across the chip beyond the east edge. The placer keeps pins at
least two routing tracks apart and 20 um clear of the corners.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Frequency (func / shift)
     - Setup / hold uncertainty
     - Domain
   * - ``clk_core``
     - south edge, west end
     - 80 MHz / 20 MHz
     - 0.375 / 0.05 ns
     - everything except the host interface
   * - ``hclk``
     - north edge
     - 50 MHz / 20 MHz
     - 0.6 / 0.05 ns
     - AHB slave, registers, host side of the crossings

The two clocks are asynchronous, and the chip must not time paths between
them. Every crossing inside the block is a four-phase handshake behind
two-flop synchronizers, and the block's SDC bounds the paths into the first
stage by 12.5 ns without a hold check.

``clk_core`` enters at the southwest corner, from the clock generator. The
specification limits its insertion delay to 3.5 ns and its skew to 0.6 ns at
the slow corner, over every register and SRAM clock pin, so that the block's
registers are clocked at about the time of its neighbours' registers. The
chip should balance its neighbours' trees to the latency that the final timing
models give, not to the limit.

Resets
======

.. list-table::
   :header-rows: 1

   * - Reset
     - Assertion
     - Release
     - Minimum length
   * - ``rst_core_n``
     - asynchronous
     - asynchronous at the pin, released to the core through the two-flop
       reset synchronizer ``hca_reset_sync`` on ``clk_core``
     - three ``hclk`` periods (60 ns)
   * - ``hresetn``
     - asynchronous
     - synchronous to ``hclk``, as AMBA requires, so the block takes it
       without a synchronizer
     - three ``hclk`` periods (60 ns)

The minimum length lets the other domain's synchronizer see every reset. Each
reset reaches its partner's half of every handshake through a synchronizer,
so either reset may come alone or with the other, at any time, also in
mid-traffic.

- While ``rst_core_n`` is low, ``est_ready`` and ``fmt_valid`` are low, and AHB
  accesses that need the core get ERROR. After release, ``est_ready`` stays low
  until the host commits a configuration, and table accesses and commits get
  ERROR until ``STATUS.CORE_RESET`` reads 0.
- While ``hresetn`` is low, the core goes on with its committed configuration.
  A transfer in the first ``hclk`` cycle after release is taken, and
  ``STATUS.CORE_RESET`` reads 0 if ``rst_core_n`` stays high. The host side
  samples the core's state while ``hresetn`` is low, so it answers that
  transfer as the core stands.
- In shift mode ``test_mode`` takes the reset synchronizer out of the path, so
  the tester drives the core reset directly.

The SDC bounds ``rst_core_n`` by 12.5 ns to the core without a hold check and
gives ``hresetn`` the AHB budget, 10 ns of input delay on ``hclk`` from a
``buf_2`` driver.

Port budgets
============

Every output of the block leaves a register, and every input enters one,
except that the AHB address phase is decoded ahead of the slave's registers,
since a slave without wait states cannot register it first. The budgets below
are the specification's, as the block's SDC sets them. Each delay counts from
the mean arrival of its clock at the block's registers, not from the clock
pin, and sign-off holds the registers on port paths within 0.5 ns of that mean.
The chip must drive each input at least as strongly as the given cell and load
each output with no more than the given capacitance.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay min / max (ns)
     - Output delay min / max (ns)
     - Input driver
     - Output load
   * - Estimator, ``est_*``
     - ``clk_core``
     - 0 / 5.0
     - 0 / 5.0
     - ``buf_4``
     - 20 fF
   * - Formatter, ``fmt_*``
     - ``clk_core``
     - 0 / 6.25
     - 0 / 6.25
     - ``buf_2``
     - 40 fF
   * - AHB-Lite, ``hresetn`` included
     - ``hclk``
     - 0 / 10.0
     - 0 / 9.0
     - ``buf_2``
     - 30 fF
   * - Scan chains 0 to 6
     - ``clk_core``
     - 0 / 5.0
     - 0 / 5.0
     - ``buf_4``
     - 20 fF
   * - Scan chain 7
     - ``hclk``
     - 0 / 5.0
     - 0 / 5.0
     - ``buf_4``
     - 20 fF
   * - ``test_mode``, ``scan_en``
     - ``clk_core`` (``scan_en`` also ``hclk``)
     - 0 / 5.0
     - -
     - ``buf_4``
     - -
   * - ``rst_core_n``
     - none
     - 12.5 ns to the core, no hold check
     - -
     - ``buf_4``
     - -
   * - Every port, shift mode
     - as in func mode
     - 0 / 20.0
     - 0 / 20.0
     - ``buf_2``
     - 40 fF
   * - ``clk_core``, ``hclk``
     - -
     - -
     - -
     - ``clkbuf_8``
     - -

Drivers are cells of ``sky130_fd_sc_hd``. In func mode the SDC holds
``test_mode`` and ``scan_en`` at 0 by case analysis, and in shift mode at 1, so
the chip must keep both static in each mode. The block's own limit on
transition is 0.75 ns on every net.

Power
=====

The block's supplies are ``VDD`` (1.8 V nominal) and ``VSS``, with the SRAMs'
``vccd1`` and ``vssd1`` joined to them inside. The grid has met1 rails, met4
straps over the bands and streets at a pitch of 54.28 um, and met5 straps
across the whole width of the block that cross the SRAMs' met4 supply rings.
The met5 straps are 1.6 um wide, at a pitch of 27.2 um for each net, with
``VDD`` and ``VSS`` alternating 13.6 um apart, which gives 56 straps of each
net over the core's height.

Every met5 strap ends on the west and on the east edge, and each end is a pin,
5 um long on met5. The chip grid is meant to continue these straps strap for
strap at both edges, and the block is fed there only. Sign-off analyses the
block's static drop with each net fed at these pins, so a chip grid that feeds
fewer straps or only one edge gives a larger drop than the figures below.

The specification allows the block 3% of static drop on each rail, counting
5 mW for each SRAM because the SRAM has no power view. In the chip the block's
drop adds to the drop of the chip grid up to the strap ends, so the chip's own
budget for each rail must leave the block its 3%.

.. list-table::
   :header-rows: 1

   * - Static drop
     - Limit
     - Measured
     - Run, commit
   * - ``VDD``
     - 3%
     - 0.58%
     - runs/signoff.rst, 9822b57
   * - ``VSS``
     - 3%
     - 0.49%
     - runs/signoff.rst, 9822b57

These figures come from the old floorplan, before its second revision turned
and moved the macros, and from a layout that fails routing. The grid's widths
and pitches are unchanged since, but no drop has been measured on the present
floorplan. The SRAM power in them is the 5 mW estimate. The same run gave
163.15 mW on the bench workload.

Choosing a revision
===================

The radar integrator has not yet decided how gates with corrupt data should
reach the product software, so both revisions are delivered. The ECO is made
on the routed base database with the macros, pins, pin order, outline, clock
tree and met5 frozen, so either revision fits the same slot in the chip, with
the same pins, budgets and power pins.

- Choose ``hca`` when the product software drops or repairs flagged gates
  itself. A gate with an uncorrectable word is used as read and is flagged in
  bit 76 of its output record only, so its reflectivity term has already gone
  into the attenuation correction of the gates nearer the radar.
- Choose ``hca_eco`` when corrupt gates must not reach the attenuation
  correction. Such a gate is withheld from both integrals of the backward pass,
  gets the unknown class, and sets a sticky status bit.

The revisions differ at the ports only in the following. The equations are
given in the plan, section "ECO provisions", and the timing of the status bit
in the interface specification, section "STATUS".

.. list-table::
   :header-rows: 1

   * - Item
     - ``hca``
     - ``hca_eco``
   * - ``fmt_data[3:0]`` (class) of a gate with an uncorrectable word
     - from the class sums
     - 15 (unknown)
   * - ``fmt_data[24:13]``, ``[34:25]``, ``[66:55]``, ``[74:67]`` (corrected
       Z and Zdr, PIA, confidence) of that gate and of the gates of its ray
       nearer the radar, and ``fmt_data[3:0]`` (class) of those nearer gates
     - with the gate's term as read
     - with the gate's term taken as 0
   * - ``fmt_data[75]`` and ``[76]`` (ECC flags)
     - same
     - same
   * - ``STATUS[13]``
     - reserved, reads 0
     - ``ECC_WITHHELD``, sticky, cleared by ``COMMAND.CLEAR_STICKY`` and by
       ``rst_core_n``, not by ``hresetn``
   * - order, timing and number of output records
     - same
     - same
   * - ``ID`` register
     - ``0x48434131``
     - ``0x48434131``

Note that the ``ID`` register does not tell the revisions apart, and
``STATUS[13]`` shows ``hca_eco`` only once a gate has been withheld, so
software must learn the revision from the chip's own identification. Software
that reads ``STATUS[13]`` runs on either revision, since ``hca`` reads it as 0.

Hand-off views
==============

``make views`` builds the views of both revisions, each from that revision's
final database. Every timing corner is written in an OpenROAD session of its
own with only that corner's Liberty loaded, because with several corners
loaded the fast model took the slow corner's clock-to-output delays. The shift
constraints are written in a session of their own as well.

.. list-table::
   :header-rows: 1

   * - View
     - ``hca``
     - ``hca_eco``
   * - layout
     - ``build/hca/final.gds``
     - ``build/hca_eco/final.gds``
   * - abstract LEF
     - ``build/hca/views/hca.lef``
     - ``build/hca_eco/views/hca_eco.lef``
   * - netlist
     - ``build/hca/views/hca.v``
     - ``build/hca_eco/views/hca_eco.v``
   * - timing model, one for each corner (``ss_100C_1v60``, ``tt_025C_1v80``,
       ``ff_n40C_1v95``)
     - ``build/hca/views/hca_CORNER.lib``
     - ``build/hca_eco/views/hca_eco_CORNER.lib``
   * - extracted parasitics, one for each corner
     - ``build/hca/views/hca_CORNER.spef``
     - ``build/hca_eco/views/hca_eco_CORNER.spef``
   * - constraints, one for each mode (``func``, ``shift``)
     - ``build/hca/views/hca_MODE.sdc``
     - ``build/hca_eco/views/hca_eco_MODE.sdc``

The cell is ``hca`` in every view of both revisions, and the Liberty libraries
are named after the revision and corner (``hca_eco_ss_100C_1v60``). The chip
loads one revision only.

What the views rest on:

- The SRAM has a typical Liberty view only (``TT_1p8V_25C``), which every
  corner reads with a derate of 10% on the SRAM's own delays. Every figure that
  depends on SRAM timing at ``ss`` or ``ff`` is therefore an estimate. The
  models' port arcs start or end at registers and do not pass through an SRAM,
  but they hold only while the block meets its internal timing, which the
  SRAM paths decide.
- The platform's extraction rules have a single RC corner, so the three SPEF
  files hold the same parasitics and only the cell libraries differ. Sign-off
  extracts its own parasitics with maximum RC at the slow corner and minimum RC
  at the fast one, so the views' slow model is slightly optimistic for setup
  and the fast model for hold.
- The timing models are written in func mode with the clock ports driven by an
  ideal edge, because the chip's own clock driver would otherwise be counted
  twice. Shift mode comes as constraints only, so scan timing at the chip is
  judged on the netlist and SPEF with the shift SDC.
- The SDC files are written by the timer from the block's constraints after the
  tree is built. Each port delay refers to one register clock pin at the mean
  clock arrival (``-reference_pin``), chosen in the slow corner's session.
- The views are only as good as the database behind them. The last views were
  written from the routed databases of both revisions in the ``make signoff``
  run of 9b07543 (runs/route_r2.rst). Those layouts fail routing, LVS and
  timing, so the views serve integration trials only. Their port timing is
  read on parasitics extracted from wires with shorts and opens.

Present state
=============

Neither revision is signed off. Both are routed, streamed and run through
sign-off by ``make signoff`` (runs/route_r2.rst), and both fail routing, DRC,
LVS, antennas, timing, clocks and electrical limits, because global routing
overflows in the channels between the macros and the detailed router is
stopped after its first pass. Each miss stands in the list of open items of
the sign-off configuration with its latest figure. The figures below are at
the slow corner unless stated.

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - ``hca``
     - ``hca_eco``
   * - setup WNS
     - no negative slack
     - -19.331 ns, 707 endpoints
     - -19.331 ns, 715 endpoints
   * - hold WNS
     - no negative slack
     - -0.572 ns (ff: -0.293 ns)
     - -0.572 ns
   * - port skew at the port registers
     - 0.5 ns
     - 0.648 ns
     - see the run record
   * - global-route overflow after the tree
     - none
     - 197,516 gcell edges
     - the base's
   * - static IR drop, VDD and VSS
     - 3% per rail
     - 0.44% and 0.40%, fed at the met5 strap ends
     - see the run record

Setup is read on parasitics from a layout with shorts and opens. On placement
parasitics after the tree stage it is -6.568 ns, and with ideal clocks after
placement -0.285 ns (runs/clock_r2.rst, runs/floorplan_r2.rst).
