===========================
HCA interface specification
===========================

This is what the HCA unit shows at its ports and registers. The function of
the datapath (moments, filters, ZPHI, classes) and every number format are in
the plan.

Ports
=====

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Clock
     - Description
   * - ``clk_core``
     - in
     - 1
     -
     - core clock, 80 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 50 MHz
   * - ``hresetn``
     - in
     - 1
     - hclk
     - AHB reset, active low, released synchronously to ``hclk``
   * - ``est_valid``, ``est_last``
     - in
     - 1
     - clk_core
     - gate offered, last gate of the ray
   * - ``est_data``
     - in
     - 96
     - clk_core
     - ``[23:0]`` H power, ``[47:24]`` V power, ``[71:48]`` covariance real, ``[95:72]`` covariance imaginary
   * - ``est_ready``
     - out
     - 1
     - clk_core
     - gate accepted when high with ``est_valid``
   * - ``fmt_valid``, ``fmt_last``
     - out
     - 1
     - clk_core
     - record offered, last record of the ray (gate 0)
   * - ``fmt_data``
     - out
     - 80
     - clk_core
     - output record
   * - ``fmt_ready``
     - in
     - 1
     - clk_core
     - record taken when high with ``fmt_valid``
   * - ``hsel``, ``hwrite``, ``hready``
     - in
     - 1
     - hclk
     - AHB-Lite slave select, write, bus ready
   * - ``haddr``
     - in
     - 14
     - hclk
     - byte address
   * - ``hsize``, ``htrans``
     - in
     - 3, 2
     - hclk
     - transfer size and type
   * - ``hwdata``
     - in
     - 32
     - hclk
     - write data
   * - ``hreadyout``, ``hresp``
     - out
     - 1
     - hclk
     - slave ready, error response
   * - ``hrdata``
     - out
     - 32
     - hclk
     - read data
   * - ``test_mode``, ``scan_en``
     - in
     - 1
     - static
     - test mode, scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - shift
     - scan chains; chain 7 is on ``hclk``

Both streams follow valid/ready rules: a transfer takes place on a rising
``clk_core`` edge with valid and ready high. Once ``fmt_valid`` is high it stays
high, with ``fmt_data`` and ``fmt_last`` unchanged, until the record is taken.
The estimator likewise keeps ``est_valid`` high, with ``est_data`` and
``est_last`` unchanged, until the gate is taken. ``est_ready`` may change in
any cycle, and the unit does not wait for ``est_valid`` before raising it.

Output order
============

Rays leave in the order they entered. Within a ray, records leave from the
last gate down to gate 0, and ``fmt_last`` marks gate 0. Every accepted gate
gives exactly one record.

AHB-Lite slave
==============

The slave takes 32-bit transfers (``hsize = 2``) to word-aligned addresses.
A transfer with another size, to an unaligned or unmapped address, or a write
to a read-only register, gets an ERROR response and changes nothing. IDLE and
BUSY transfers get an OKAY response with no wait state. Register accesses take
no wait state, except a write to ``COMMAND`` while a commit is pending or the
core is in reset, which takes one, because its response depends on the write
data. Table accesses hold ``hreadyout`` low until the core answers.

Every AHB output leaves a register. The address phase is decoded before those
registers, since a slave without wait states cannot register its inputs first.
The decode fits the 10 ns input budget.
ERROR is the two-cycle AHB-Lite response.

Register map
============

Addresses are byte offsets on ``haddr``. Bits not listed read as 0 and are
ignored on write. Fields are unsigned unless the plan calls them signed.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Fields (reset value)
   * - 0x000
     - ``ID``
     - RO
     - ``0x48434131``
   * - 0x004
     - ``CTRL``
     - RW, C
     - [0] ``RUN`` (0)
   * - 0x008
     - ``COMMAND``
     - WO
     - [0] ``COMMIT``, [1] ``CLEAR_STICKY``; reads as 0
   * - 0x00C
     - ``STATUS``
     - RO
     - see below
   * - 0x010
     - ``CAL``
     - RW, C
     - [11:0] ``Z_CAL`` (0), [23:16] ``ZDR_CAL`` (0)
   * - 0x014
     - ``UNWRAP``
     - RW, C
     - [7:0] ``UNWRAP_RHO`` (128)
   * - 0x018
     - ``FILTER_THR01``
     - RW, C
     - [11:0] ``FILTER_THR[0]`` (64), [27:16] ``FILTER_THR[1]`` (32)
   * - 0x01C
     - ``FILTER_THR23``
     - RW, C
     - [11:0] ``FILTER_THR[2]`` (16), [27:16] ``FILTER_THR[3]`` (16)
   * - 0x020
     - ``RAIN``
     - RW, C
     - [11:0] ``RAIN_Z`` (320, 20 dBZ), [23:16] ``RAIN_RHO`` (230)
   * - 0x024
     - ``ZPHI0``
     - RW, C
     - [9:0] ``ZPHI_B`` (265), [23:16] ``ZPHI_ALPHA`` (101)
   * - 0x028
     - ``ZPHI1``
     - RW, C
     - [11:0] ``ZPHI_KA`` (1658), [23:16] ``ZDR_FRAC`` (36)
   * - 0x02C
     - ``UNKNOWN``
     - RW, C
     - [10:0] ``UNKNOWN_MIN`` (16)
   * - 0x030 + 4f
     - ``QUANT0`` .. ``QUANT5``
     - RW, C
     - [15:0] ``QUANT_OFFSET[f]`` (0), [19:16] ``QUANT_SHIFT[f]`` (0)
   * - 0x048 + 4f
     - ``WEIGHT0`` .. ``WEIGHT5``
     - RW, C
     - eight 4-bit ``WEIGHT[f][c]``, class ``c`` in [4c+3:4c] (``0x11111111``)
   * - 0x060
     - ``INJECT``
     - RW, C
     - [0] ``INJECT_EN`` (0), [24:16] ``INJECT_GATE`` (0)
   * - 0x064 + 4w
     - ``INJECT_MASK0`` .. ``INJECT_MASK2``
     - RW, C
     - [31:0] codeword flip mask for word ``w`` (0)
   * - 0x070
     - ``TABLE_ADDR``
     - RW
     - [8:0] ``WORD`` (0), [13:12] ``TABLE`` (0)
   * - 0x074
     - ``TABLE_DATA``
     - RW, T
     - [31:0] table word at ``TABLE_ADDR``

Access ``C`` marks configuration registers. They are copied into the core by a
commit, and a write to one while a commit is pending gets ERROR and changes
nothing. Access ``T`` is a table access through the core.

STATUS
------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 0
     - ``COMMIT_PENDING``
     - a commit has been requested and has not completed
   * - 1
     - ``CORE_RESET``
     - the core is in reset, as seen through the synchronizer. It follows
       ``rst_core_n`` within 8 ``hclk`` cycles of either edge, and ``hresetn``
       alone leaves it 0
   * - 8
     - ``CONFIGURED``
     - the core holds a committed configuration
   * - 9
     - ``RUNNING``
     - the active configuration's ``RUN`` is set
   * - 10
     - ``IDLE``
     - no gate is in flight anywhere in the unit
   * - 11
     - ``ACTIVE_BANK``
     - bank taken by the next ray. It reads 0 after a core reset, so the
       first commit fills bank 1
   * - 12
     - ``ECC_CORRECTED``
     - sticky: a word was corrected since the last clear
   * - 13
     - ``ECC_WITHHELD``
     - ``hca``: reserved, reads 0. ``hca_eco``: sticky, a gate with an
       uncorrectable word was withheld from attenuation correction since the
       last clear
   * - 15:14
     - reserved
     - read 0
   * - 23:16
     - ``RAY_COUNT``
     - rays whose last record has left, modulo 256

Bits 8 to 23 are a snapshot of the core's status word, carried by the status
crossing. The host side requests a snapshot continuously, so a change in the
core shows in ``STATUS`` within 16 ``hclk`` cycles. Bits 8 to 23 read 0 from
the second ``hclk`` cycle in which ``CORE_RESET`` reads 1 until the first
snapshot after it reads 0 again, and after ``hresetn`` until the first
snapshot, within 16 ``hclk`` cycles of the release.

The two revisions differ only in bit 13. In ``hca_eco`` the core sets
``ECC_WITHHELD`` on the ``clk_core`` edge on which a gate with an uncorrectable
word enters the backward pass, the edge on which ``ECC_CORRECTED`` sets for a
corrected gate. That edge comes before the gate's record is offered on
``fmt_data``, so a ``STATUS`` read that starts 16 ``hclk`` cycles or more after
the record is taken reads the bit as 1, unless a ``CLEAR_STICKY`` write was
taken while the gate was in flight or after.

Configuration commit
====================

A write of 1 to ``COMMAND.COMMIT`` starts a commit and sets
``STATUS.COMMIT_PENDING``. The configuration registers are held from then until
the commit completes. The core copies them into its inactive bank once no ray
in flight uses that bank, makes that bank active, and acknowledges. The next
ray to start runs under the new bank. ``COMMIT_PENDING`` clears when the
handshake completes.

- A write of 1 to ``COMMIT`` while a commit is pending gets ERROR.
- With no traffic, a commit completes within 16 ``hclk`` cycles.
- A commit that meets a ray in flight on the bank it needs waits for that ray's
  last record to leave, and completes within 16 ``hclk`` cycles after it.
  Rays keep their own bank, so a commit never changes a ray already started.
- If ``rst_core_n`` asserts while a commit is pending, the commit is dropped,
  ``COMMIT_PENDING`` clears, and ``STATUS.CONFIGURED`` reads 0 until a new
  commit completes.
- If ``hresetn`` asserts while a commit is pending, the core either completes
  the copy or drops it, but never takes a partial copy. ``ACTIVE_BANK`` shows
  which.

``COMMAND.CLEAR_STICKY`` clears ``ECC_CORRECTED`` and ``ECC_WITHHELD`` together
through the command crossing, in one ``clk_core`` cycle. It gets OKAY at once.
The clear shows in ``STATUS`` within 40 ``hclk`` cycles of the write. A second
clear while the first is in flight is merged with it.

When both bits are written as 1 in one transfer, both take place, unless the
write gets ERROR, which changes nothing, the clear included.

Run and stop
============

``RUN`` is part of the configuration. While the active bank's ``RUN`` is 0,
no new ray starts under it (``est_ready`` is low before a ray's first gate
from the second cycle after the commit that made it active). A first gate
taken in the cycle right after that commit starts its ray under the bank
before, whose ``RUN`` is 1. A ray already started is taken to its end.
``STATUS.IDLE`` shows when the last gate has left.

Table access
============

The membership tables are written and read by the host through port 0 of the
table SRAMs, one 32-bit word per access, at ``TABLE_ADDR``. A table access is
taken only while the core is out of reset, not running and idle, as the core
has them when it takes the access (``STATUS`` shows them up to 16 ``hclk``
cycles later). Otherwise it gets ERROR and changes nothing. A table access to
``TABLE = 3`` gets ERROR. The access holds ``hreadyout`` low until the core
answers, at most 24 ``hclk`` cycles.

- A table write writes the whole word. A read after a write of the same word
  returns the written value.
- If ``rst_core_n`` asserts during a table access, the access ends with ERROR
  and a write may have changed at most the addressed word. If the core had
  already acknowledged the access, it ends with OKAY and the access took
  place.
- If ``hresetn`` asserts during a table access, the core completes or drops
  the access and the host sees nothing of it.

The tables are not cleared by either reset, and their power-up contents are
undefined. The host loads all 512 words of every table before the first
``RUN``.

ECC error injection
===================

While the active bank has ``INJECT_EN`` set, the gate whose index equals
``INJECT_GATE`` in every ray under that bank is written with
``INJECT_MASK0`` to ``INJECT_MASK2`` XORed into its three codewords. A mask of
one bit gives a corrected word, and a mask of two bits an uncorrectable word,
which the output record reports in bits 75 and 76. ``STATUS.ECC_CORRECTED``
sets when a corrected word is read by the backward pass. Injection takes effect
only through a commit, so it never meets a write half way through a gate.

A gate with an uncorrectable word is treated differently by the two revisions:

- ``hca`` uses the gate as read. Only bit 76 of its record shows the error,
  and ``STATUS.ECC_WITHHELD`` stays 0.
- ``hca_eco`` withholds the gate's term from the reflectivity and attenuation
  integrals of the backward pass, gives the gate class 15 (unknown) in bits 3:0
  of its record, and sets ``STATUS.ECC_WITHHELD``. Bits 75 and 76 are as in
  ``hca``. The corrected Z, Zdr and PIA of the gate and of the gates of its
  ray nearer the radar, and the class and confidence formed from them, follow
  the equations of the plan, section ECO provisions.

Requests that meet
==================

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - table access while running or not idle
     - ERROR, no change
   * - commit while rays run
     - taken between rays; each ray keeps its bank
   * - commit while a commit is pending
     - ERROR for the second
   * - configuration write while a commit is pending
     - ERROR, no change
   * - injection and a write of the chosen gate
     - injection is part of the bank, so it applies to the whole gate or not at all
   * - clear-sticky and a new corrected word in the same cycle
     - the word wins: the bit reads 1 afterwards
   * - clear-sticky and a gate with an uncorrectable word entering the
       backward pass in the same cycle
     - ``hca_eco``: the gate wins, ``ECC_WITHHELD`` reads 1 afterwards, and
       ``ECC_CORRECTED`` is cleared unless the gate also has a corrected word.
       ``hca``: only the clear takes place
   * - access during ``rst_core_n``
     - register reads and writes are taken as usual; table accesses and
       commits get ERROR
   * - access in the first ``hclk`` cycle after ``hresetn`` rises
     - taken
   * - access in the first cycles after ``rst_core_n`` rises
     - table accesses and commits get ERROR until ``STATUS.CORE_RESET`` reads 0
   * - output back-pressure at a half change
     - the backward pass and classifier stop together, the forward pass holds
       at its write stage when the next half is not free, and no record is lost
       or overwritten

Reset behaviour
===============

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What goes on
   * - ``rst_core_n`` alone
     - pipelines, ray buffer state, banks, ray number, status snapshot,
       ``ECC_CORRECTED``, ``ECC_WITHHELD``
     - host registers keep their values; ``est_ready`` stays low until a
       commit completes; SRAM contents stay
   * - ``hresetn`` alone
     - host registers to reset values, pending host accesses
     - the core keeps its committed banks and goes on with traffic
   * - both
     - all of the above
     -

Each reset lasts at least three ``hclk`` periods (60 ns). While
``rst_core_n`` is low, ``est_ready`` and ``fmt_valid`` are low.
