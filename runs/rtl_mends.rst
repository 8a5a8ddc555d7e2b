===================================================
RTL mends after freeze: ZPHI, hresetn view, RUN race
===================================================

Three faults were found in the frozen RTL, each with a failing case. Each is
mended at its cause (11ab686), and each has a bench test that fails on the RTL
of 60642d6 and passes on the mended RTL. The runs below are the bench of
11ab686 compiled with Verilator on the signoff bench's command line, once
against the RTL and model of 60642d6 and once through
``signoff run --only lock,design,bench,mutants,coverage`` (``make function``)
on 11ab686.

ZPHI in front of strong cells
=============================

The backward pass summed a specific-attenuation term per gate, taken at the
upper end of each gate's interval. For a cell of N gates of equal T that sum
is the sum over k = 1..N of C/(N + C k), which falls short of ln(1 + C), so
part of PIAT was left in front of the cell: 20% for a 40-gate cell of 30 dBZ
with 100 degrees of PhiDP rise, 31% for a 100-gate cell with 150 degrees.

The integral has a closed form, so ``S(g)`` now follows from ``I(g)`` at each
gate (plan, "ZPHI backward pass"): ``D = LOG2(1024 + CN) - 2563`` with
``CN = EXP2(LI + LC - L0 + 512, 26)`` and ``SN = EXP2(LOG2(D) + ZPHI_KA - 135,
20)``. The ratio ``C I/I0`` is formed in the log domain, so ``C I`` no longer
saturates. The first version left out the running maximum, and the bench's
existing check that PIA never falls with range failed in ``lengths``,
``backpressure`` and ``reset_cycles`` by 1 to 6 LSB, because ``LOG2`` falls by
up to 3 where its correction steps down. ``S(g) = max(S(g+1), SN)`` restored
it. The pipeline keeps ten stages, and ``LOG2(T)`` with its register is gone.

``zphi_cell`` sends the seven cells of the failing case. Lines from the run on
the RTL of 60642d6::

    cell of 40 gates, 30 dBZ, rise 100 degrees: PIA 87 at gate 19 in front of the cell, limit PIAT/16 with PIAT 438
    cell of 60 gates, 45 dBZ, rise 100 degrees: PIA 69 at gate 19 in front of the cell, limit PIAT/16 with PIAT 441
    cell of 100 gates, 30 dBZ, rise 100 degrees: PIA 45 at gate 19 in front of the cell, limit PIAT/16 with PIAT 445
    cell of 100 gates, 30 dBZ, rise 150 degrees: PIA 209 at gate 19 in front of the cell, limit PIAT/16 with PIAT 667
    cell of 200 gates, 30 dBZ, rise 150 degrees: PIA 154 at gate 19 in front of the cell, limit PIAT/16 with PIAT 671
    BENCH FAIL 5 misses in zphi_cell

The bench's gate words give PIAT 438 and PIA 87 for the first cell where the
failing case gave 437 and 88, since the bench forms its own estimator words.
The cells of 40 gates at 45 dBZ and of 200 gates at 100 degrees were under the
limit before the mend as well. On 11ab686 the test passes with PIA 0 at gate
19 in all seven cells.

The model's self-test checks the zero residual in front of the cell for every
PIAT from 1 to 989 (``b PIAT`` under 48.2 dB) over 40 values of ``I0``, and
was seen to fail with the constant 135 changed to 140 (24 of 1,979 checks),
with 2563 changed to 2580, and without the maximum.

The host's view of the core after hresetn
=========================================

The synchronizer that brings ``core_ready`` to the host was reset by
``hresetn``, so for two ``hclk`` cycles after ``hresetn`` rose the host read
the core as in reset, although the core had kept running. It refused commits
and table accesses, put a ``COMMAND`` write in a wait state, dropped a pending
clear and showed ``CORE_RESET``. The synchronizer is no longer reset by
``hresetn`` and samples ``core_ready`` while ``hresetn`` is low, so it holds
the core's state in the first cycle after release. With both resets low it
samples 0, and accesses that need the core are refused as before.

Lines from ``host_reset_view`` on the RTL of 60642d6::

    commit in the first cycle after hresetn: ERROR after 1 wait states, expected OKAY with none
    table 0 word 0 write: ERROR, expected OKAY
    STATUS 0x00000002 shows CORE_RESET 1 hclk cycles after hresetn rose, rst_core_n high
    STATUS 0x00011700 60 hclk cycles after a clear in the first cycle after hresetn
    BENCH FAIL 8 misses in host_reset_view

A ray admitted under RUN = 1 and run under RUN = 0
==================================================

``hca_est_in`` decided ``est_ready`` from the previous cycle's ``RUN`` and
tagged a ray's first gate with the bank active at the accepting edge. A commit
that switched to a bank with ``RUN`` 0 in between let one ray through under the
new bank. A flop now keeps the bank that was active when ``est_ready`` was
decided, and the ray runs under that bank and is counted against it. Holding
``est_ready`` low instead would have needed the configuration unit to announce
the switch a cycle early, through a new port.

``run_stop_race`` makes 48 stops with rays of one to four gates back to back.
On the RTL of 60642d6 it found 3 rays computed under the ``RUN = 0`` bank's
``Z_CAL``, fewer than the 6 to 11 of 48 of the failing case::

    ray 203 (number 3, 3 gates, commit 15, 1 candidate banks) differs from the model from output 0 (gate 2)
    BENCH FAIL 3 misses in run_stop_race

Results on 11ab686
==================

.. list-table::
   :header-rows: 1

   * - Check
     - RTL of 60642d6
     - 11ab686
   * - ``zphi_cell``
     - fail, 5 misses
     - pass
   * - ``host_reset_view``
     - fail, 8 misses
     - pass
   * - ``run_stop_race``
     - fail, 3 misses
     - pass
   * - the nine earlier bench runs
     - pass
     - pass (latency 79, gap 7, stall 0 cycles)
   * - mutants, coverage
     - pass
     - pass, survivors 19 and 110 as before

Not checked here: the gate-level bench, the crossings check on the
unreset synchronizer, the four-state reset simulation and the scan flush,
which run only in a full sign-off run, and the timing of the new backward-pass
stages, which the layout runs will show.
