=============
Design review
=============

The plan was reviewed before design work by reviewers who had no part in it
and worked from the requirements and the plan alone. Each fault below was
shown with a failing case. The plan carries every fix. The
last column names the test or run that covers the case; "open" means that it
has not run yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The forward pass moved only when a gate entered, so a ray followed by
       idle input never reached the ray buffer. Moving every cycle instead
       would punch holes into the 21-tap windows at every ``est_valid`` gap.
     - high
     - Slots of the entering ray move on accepted gates; slots of ended rays
       move every cycle. Empty slots stand only between rays and lie outside
       every window.
     - bench run ``lengths`` (single rays then idle input, gaps inside rays)
   * - R2
     - Ray of 512 gates followed by rays of 1 gate: the short ray's first
       output waits for the long ray's last, 95 + 511 cycles after its input.
       No in-order design meets 128 cycles here.
     - high
     - Latency, gap and stall limits are specified for equal-length rays of 1
       to 512 gates. For a decrease of D gates the specification bounds
       latency by 128 + D and the gap by 16 + D.
     - bench runs ``workload`` (FIGURE lines) and ``lengths``
   * - R3
     - Under output back-pressure at a ray boundary, ray k+2 overwrote gate 0
       of half A while ray k's nearest gates were still unread, and they left
       later with valid codewords.
     - high
     - A half is written again only after its ray is fully read; the write
       stage holds the forward pass and ``est_ready`` otherwise.
     - bench run ``backpressure``; RTL assertion in the ray buffer
   * - R4
     - S(r) accumulated from the far gate was applied directly, so a gate
       beyond a rain cell got no correction and a gate before it the full
       8 dB.
     - medium
     - PIA(r) = alpha dPhi - S(r), clamped at zero.
     - model and bench run ``workload`` (rain cells before, inside and beyond)
   * - R5
     - One configuration copy served two rays in flight, so any commit split a
       ray, and one ray's ZPHI constants replaced another's early.
     - medium
     - Two banks; each ray takes a bank at its first gate and keeps it to its
       last output; a commit waits until its bank is unused. ZPHI constants
       are held per half and latched at the far gate.
     - bench run ``commit``
   * - R6
     - With a synchronized ``hresetn`` the slave stayed idle two more edges
       while ``hreadyout`` read 1, so a write in the first cycle after release
       was lost with OKAY.
     - medium
     - The AHB interface takes ``hresetn`` directly; only the copy to the core
       is synchronized. ``hresetn`` does not reset the synchronizer that brings
       the host side the core's state, so the host never answers from a
       reset value.
     - bench runs ``resets`` and ``host_reset_view`` (a commit, a table access
       and a clear in the first ``hclk`` cycle after ``hresetn`` alone, with
       ``CORE_RESET`` reading 0 throughout)
   * - R7
     - ``rst_core_n`` during a table write: a toggle handshake answered OKAY
       for a write that never happened, or a reset toggle looked like a
       commit.
     - medium
     - Four-phase handshakes with "not acknowledged" as reset value; partner
       resets arrive synchronized as clears that end a pending access with
       ERROR; held data is taken only on a completed handshake; resets last
       at least three ``hclk`` periods.
     - bench run ``resets``
   * - R8
     - The west column's ``addr0[8:2]`` and the east table's ``addr1[6:2]``
       stood in met3 on side faces turned to the block edge, with no room for
       their drivers.
     - high
     - Orientations turn every used side face to a street or to a 30 um edge
       channel.
     - placement report: SRAM pin drivers and slews (runs/place_trees.rst).
       Every pin meets the SDC's 0.75 ns transition, the farthest driver
       lies 1,041 um away, and none meets the Liberty's 0.04 ns. In
       revision 2 every used side face still looks into a street or an edge
       channel of at least 21 um (floorplan check), and trial 8 gives 0.642
       to 0.756 ns at the address pins (runs/floorplan_r2.rst)
   * - R9
     - A trunk ending in the middle street made the longest clock path
       4.3 mm, about 0.25 ns more than needed against 3.5 ns of insertion.
     - medium
     - The tree's root sits in the west street at the height of the gap
       between rows S and M.
     - placed clock-root estimate: longest path 3,858 um against 4,343 um
       from the middle street (runs/place_trees.rst). The first tree misses
       both limits, 7.71 ns of insertion and 1.65 ns of skew, because each
       clock gate's registers spread over the die (runs/cts.rst). On the
       routed block of 9822b57 they are 8.38 ns and 2.83 ns (runs/signoff.rst;
       open). Revision 2 drops the root in the west street: one buffer beside
       the pin drives the builder's tree, which starts at the centre of the
       zone taps, since a second trunk stage cost as much as it saved
       (runs/clock_r2.rst)
   * - R10
     - The middle street held about 11,200 cells in 0.23 mm2 together with most
       macro pins and buses, while the south band ran at 45%.
     - medium
     - Bands of about 95, 130 and 55 um; density reported by region at
       placement.
     - placement report: density and congestion by region
       (runs/place_trees.rst). The middle street runs at 72.6% and the
       south band at 63.2%, and global routing overflows in every region,
       so the channels as planned are too small for this netlist. The routed
       block of 9822b57 still overflows on 187,813 gcell edges and fails
       routing, DRC and LVS (runs/signoff.rst; open). Revision 2 has bands of
       97.78, 107.86, 31.96 and 41.42 um; trial 8 showed that horizontal
       demand is 96% of the horizontal tracks, so trial 9 moves height to
       the table street and the north band (runs/floorplan_r2.rst)

Second review
=============

A second pass over the plan found five more cases. They were settled as
follows.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A pause early in a ray, while the previous ray still drained, put empty
       slots between the gates of the entering ray, or made the previous ray
       wait for the next one.
     - high
     - Slots advance by ray (see R1): the entering ray moves only on accepted
       gates, so it stays contiguous, and ended rays drain every cycle.
     - bench run ``lengths``
   * - S2
     - A half's parameter set was replaced while the previous ray's last
       gates were still in the backward pass and classifier.
     - medium
     - Parameters come from the ray's bank, which no commit can change while
       the ray is in flight. ZPHI constants are latched by each stage at the
       far gate, and a half is not written again before that gate has passed.
     - bench runs ``commit`` and ``lengths``
   * - S3
     - A second commit overwrote the bank that gates still in the forward
       pass used.
     - medium
     - A commit waits until no ray in flight uses the target bank;
       ``STATUS.COMMIT_PENDING`` shows the wait, and a further commit gets
       ERROR.
     - bench run ``commit``
   * - S4
     - An asynchronous core reset changed SRAM address and data pins inside
       the macro's setup window with write enabled, corrupting a table word
       other than the one being written.
     - medium
     - SRAM address, data and control registers take no asynchronous reset;
       the macros are deselected through the synchronized reset.
     - bench run ``resets`` (table read-back after a reset in mid-write)
   * - S5
     - After ``rst_core_n`` alone the host read back values that the core no
       longer used.
     - medium
     - A core reset clears the committed configuration; ``est_ready`` stays
       low until a new commit completes; ``STATUS.CONFIGURED`` shows it.
     - bench run ``resets``

Review of floorplan revision 2
==============================

After the second full run the revised floorplan and clock plan were read once
more for budget faults, and the fix of R14 was read again. The rows give what
the runs since then showed; "open" means that no run has covered the case yet.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R11
     - Regions at 55% of placed area need nearly all of the channels, leaving
       no room for clock, hold and spare cells, and at 1.25 times the
       synthesized area the regions need more than the channels.
     - high
     - One channel table summing to the channels, regions at about 60%, a
       free share for clock, hold and spare cells, final area at most 1.20
       times the synthesized area.
     - Trials 3 to 8 (runs/floorplan_r2.rst). Regions were dropped in trial 8
       because they doubled the wire length. Zones stay at 48.6 to 64.2% after
       global placement, and placement ends at 0.608 mm2 (1.37 times the
       synthesized area, scan flops included); open
   * - R12
     - The farthest sinks lie about 3.6 mm from the pin, so a trunk, a
       spreading level, a gate and a leaf level give 3.6 to 3.7 ns against
       3.5 ns.
     - high
     - Insertion budget per region, gate copy at the region's tap, aim at
       3.2 ns on placement parasitics.
     - Tree trials on the placement of trial 8 (runs/clock_r2.rst): 8.40 ns
       with the stock builder, 5.39 ns with the three-stage lower tree, the
       upper tree alone taking 2.6 ns; 4.69 ns at the end of the tree stage
       with drivers that drive their registers directly, but 5.73 ns after
       routing, with the clock slew limit failing on 5,459 pins, so the leaf
       level came back: 5.71 ns on the extracted SPEF (runs/route_r2c.rst);
       open
   * - R13
     - Trees built per tap net leave the subtrees unbalanced, and gate-copy
       outputs left out of the builder's net list get no tree at all.
     - high
     - Subtrees first, then a trunk whose branches make up the difference.
     - Tree trials (runs/clock_r2.rst): the lower tree is built by the flow
       with the same depth under every driver, so the builder balances only
       the drivers' inputs; skew fell from 3.21 to 1.70 ns, and to 0.92 ns
       at the end of the tree stage with the leaf level removed, which gave
       1.68 ns after routing; with the leaf level 1.74 ns on the extracted
       SPEF (runs/route_r2c.rst); open
   * - R14
     - With halves A and B back to back, the ray buffer's buses crossed rows
       S and M through full streets.
     - high
     - Halves face one ray-buffer street (S in MX, M in R0), tables in MX with
       port 0 to the host, a crossing table per street and row.
     - Floorplan check (orientations) and trial 8: the SRAM address pins'
       farthest drivers lie 222 to 1,036 um away. The crossing table and the
       census of nets past each row were not made; open
   * - R15
     - Regions at 60% plus a free tenth leave too little for halos and taps,
       so the regions exceed the 65% cap on average at 1.20 times.
     - high
     - Channel table from the area left after halos and taps.
     - Zone table in the specification from the row area less taps; the
       densest zone after global placement is at 62.1% (trial 8); open at
       the end of the flow
   * - R16
     - In row N most port-1 address pins are far from port 1's face, and 18
       address signals and three ties had no place in any count.
     - medium
     - addr1[8] tied in the north band, addr1[7:2] registered or buffered
       beside the pins.
     - Placement report of trial 8: slew at the tables' address pins 0.676
       to 0.735 ns against the SDC's 0.75 ns, farthest driver 756 um; the
       lookup-signal count was not made; open
   * - R17
     - Two trunk stages loaded to 0.2 pF cannot reach the northeast zone,
       about 3.4 mm of street route from the pin, and heavier stages raise the
       trunk slew past 150 ps, which seemed to apply to every clock pin.
     - high
     - Trunk stages loaded to about 0.3 pF with a dedicated branch to each far
       zone, about 2.97 ns at the farthest sink. Sign-off's 150 ps clock slew
       bounds the gate and leaf outputs at register and SRAM clock pins; trunk
       slews are held to the Liberty and SDC limits.
     - Tree stage on trial 14r's placement (runs/clock_r3.rst): six cells
       to every sink, 3.453 ns and 0.474 ns at ss on placement parasitics, no
       register or SRAM clock pin over 150 ps at tt there; stage table in the
       specification. Not yet measured on extracted parasitics; open
   * - R18
     - The units south of row M would fill the south band, the ray-buffer
       street and the channels beside row S to about 72%, over the 65% zone
       limit, while the table street and north band stay near 26%.
     - high
     - Zones are places, not units. The backward pass's arithmetic may take the
       streets beside row M, and band height may move toward the ray-buffer
       street, each move judged by the census and the zone densities.
     - Trials 14a to 14k (runs/floorplan_r3.rst): with the placer free, no
       zone exceeds 48.8% after placement, the south band is the emptiest
       (20 to 25%), and band height moved from it to the table street and the
       north band. The census of nets through gcells without capacity led to
       the bridges. Zone densities at the end of the flow are not measured on
       this outline; open
   * - R19
     - The starting utilization on the new outline is 27.3% (31.5% with scan
       flops), not about 37%, and the channel table still summed to the frozen
       outline's area.
     - medium
     - The plan states 27.3%, and the specification's zone table and final-area
       share are recomputed on the new core.
     - Floorplan check on trial 14k's globally placed database: 27.27%
       (444,501 um2 over 1,629,963 um2), listed in the pending list; zone
       table and the final-area share (0.616 mm2, 40.0% of the rows less taps)
       in the specification's Floorplan section; closed
