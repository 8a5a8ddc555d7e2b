=====================
Coverage and mutants
=====================

``signoff run signoff/hca.toml --only coverage,mutants -j 4`` on commit
``497cd72`` (the first commit whose bench passes), with the default draw.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Bar
   * - coverage, lines and branches
     - PASS (3 of 3 items), 58 s
     - 90%
   * - mutants, all modules
     - 26 of 30 caught
     - 26
   * - mutants, control logic
     - 18 of 20 caught, 1 proved equivalent and replaced
     - 14

The draw over all modules was caught at exactly its bar. Each survivor got a
better test, and the second run below gives the result.

.. list-table::
   :header-rows: 1

   * - #
     - Mutant
     - Why no run sees it
   * - 2
     - ``hca_slot``: ``up_move`` stuck at 1 in the first phase filter's result slot
     - that slot can only differ when its upstream slot holds an entering gate
       while the pipeline waits for input; the runs that pause inside rays do
       not reach it with a gate still in the filter's adder stages
   * - 19
     - ``hca_kdp``: ``busy`` stuck at 0
     - STATUS.IDLE is read only after every stage has drained, so the KDP
       unit's own busy term is never the last one standing
   * - 24
     - ``hca_sram``: ``scan_en`` stuck at 0 in the port-0 chip select
     - no run raises ``scan_en``; a shift-mode run with the SRAMs' contents
       checked afterwards would see a write during shift
   * - 27
     - ``hca_zphi_bwd``: bit 50 of the ZPHI constants carried with the far gate,
       the ``att`` flag, stuck at 1
     - by reasoning: ``att`` is 0 only for a ray with rain whose ``CM`` is 0,
       which needs ``PIAT * ZPHI_B < 64``; every run uses a ``ZPHI_B`` of 200
       or more, so such a ray has ``PIAT = 0`` and the same PIA either way. A
       ray with rain, a small ``ZPHI_B`` and a small phase span would show it
   * - 109
     - ``hca_ray_buffer``: half select stuck at 0 in half A's capture enable
     - the capture register of half A then also loads during half B's reads,
       whose data are not used; only the power and the X in four-state
       simulation change
   * - 110
     - ``hca_config``: a table access is issued while a commit copies
     - no run starts a table access in the few cycles of a commit's copy

Second run
==========

``signoff run signoff/hca.toml --only lock,design,bench,mutants -j 4`` after
the bench gained a ``scan`` run, rain cells with a small ``ZPHI_B``, STATUS
polling during short rays, and table accesses right after commits. The bench
passed 13 of 13 items (runs together 25 s), and mutants 28 of 30 over all
modules and 19 of 20 in control logic (378 s).

.. list-table::
   :header-rows: 1

   * - #
     - Verdict
     - Note
   * - 27
     - caught by ``test=commit``
     - eight rays reach ``PIAT > 0`` with ``PIAT * ZPHI_B < 64``
   * - 24
     - set aside by signoff as a scan-mode change
     - the ``scan`` run holds the tables intact across 3,000 shift cycles with a
       table write on the bus, and fails when ``scan_en`` is held low
   * - 109
     - set aside by signoff as a read that no output uses
     -
   * - 2
     - survived
     - pauses at each of gates 1 to 64 of a ray with rain, and behind short rays,
       gave no difference at the ports
   * - 19
     - survived
     - 6,271 STATUS reads with gates in flight never saw IDLE early, so another
       stage's busy term covers the KDP stage whenever it holds a gate; not
       proved
   * - 110
     - survived
     - table accesses 0 to 3 hclk after commits gave no difference; the
       interface leaves the order of a commit and a table access free, so a
       port-level test may not insist on one

Survivors 2, 19 and 110 stay listed as weaknesses of the bench.
