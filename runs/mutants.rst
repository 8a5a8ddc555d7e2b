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

The draw over all modules is caught at exactly its bar, so any survivor added
by a change of the RTL fails the check. Each survivor below needs a better test.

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
