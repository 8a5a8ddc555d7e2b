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

Third run
=========

``signoff run signoff/hca.toml --only lock,design,bench,mutants -j 4`` on
``936fe20`` with one addition to the ``host`` run. A one-gate ray holds its
record at the output while a commit that sets RUN waits for the ray's bank.
A table write starts on a fixed hclk edge, and the record is released 0 to 23
core cycles after that edge, so that in one case the commit's copy falls in the
cycle that would issue the write. The run then reads every written word back.

The bench passed 13 of 13 items, and mutants stayed at 28 of 30 over all
modules and 19 of 20 in control logic (738 s). The lock check failed because
the locked copies of the limits files carry a die-area goal that the project's
copies do not have yet.

::

   PASS  bench        13 of 13 items passed, 147 s
           note: the runs took 56 s in all; over 40 s makes gatesim and mutants slow
   PASS  mutants      2 of 2 items passed, 738 s
           note: survivor 2 (all): rtl/hca_slot.sv:29: g_filter[0].u_phase_filter.u_result.up_move stuck at 1 as the condition of 'if (up_move) begin', in the logic of g_filter[0].u_phase_filter.u_result.next_ctl
           note: survivor 19 (all): rtl/hca_kdp.sv:254: u_kdp.busy stuck at 0
           note: survivor 110 (control): rtl/hca_config.sv:265: '!commit_copy' stuck at 1, in the logic of u_config.access_issue

We applied each survivor by hand to a copy of the RTL and compared the ports
in all nine runs against the unchanged RTL.

.. list-table::
   :header-rows: 1

   * - #
     - Verdict
     - Note
   * - 2
     - survived
     - while the input pauses with gate 0 in the first filter's adder stages,
       the result slot takes a copy of gate 0. The copy reaches the write stage
       one accepted gate ahead of gate 0 and writes the same record to the same
       address, so no record changes. The assertion ``no_overwrite`` in
       ``hca_ray_buffer`` fails on it in the ``lengths``, ``commit``,
       ``resets`` and ``reset_cycles`` runs, but mutants are simulated without
       assertions. At the ports, ``resets`` and ``reset_cycles`` showed only
       one more write-stage hold cycle under output back-pressure, which the
       plan allows
   * - 19
     - survived
     - no port differed in any run. STATUS.IDLE and the table-access gate also
       need every started ray to have left, and every gate in the KDP unit
       belongs to such a ray
   * - 110
     - survived
     - the new case is reached: with the mutant, the write whose record is
       released 10 core cycles after the edge is taken, where the RTL refuses
       it after the commit has set RUN. Either order of a commit and a table
       access is allowed, so the bench accepts both outcomes

Checkers bound into ``hca_slot``, ``hca_kdp`` and ``hca_config`` caught all
three mutants in the RTL copy. The design check refuses them ("7 places where
the bench reaches inside the design"), and the mutant runs simulate a flattened
netlist in which such binds would attach to nothing, so they were not kept.

Run one after another on the same machine, the nine runs took 48 s with the
change and 50 s without it, both over the 40 s that the bench aims at. The
``host`` run grew from 95,135 to 99,860 core cycles.

Survivors 2, 19 and 110 stay listed as weaknesses of the bench.

Fourth run
==========

``signoff run signoff/hca.toml --only lock,design,bench,mutants -j 4`` on
``4cb2b26`` with the bench change below, and the same command on ``4cb2b26``
alone for the figures before. The ECO bench patch was made again against the
new bench and carries the same ECO changes.

Survivor 2 shows at the ports only in the cycle in which a write-stage hold
starts. The copy of gate 0 reaches the write stage one accepted gate ahead of
gate 0, so when its half is not free the forward pass holds one gate early. The
plan fixes that moment (section Pipeline and flow control): the slots of a ray
still entering advance only with accepted gates, and the forward pass holds
when a record reaches the write stage and its half is not free, while the skid
buffer takes the gates accepted meanwhile. Inside a ray whose earlier gate 0s
have all been written, ``est_ready`` can therefore fall only once the ray's
gate 54 has been accepted (28 + 13 per filter iteration, the forward-pass
cycles of the plan's latency table), wherever the input paused.

- The bench checks this at every such fall in every run. It counts a ray as
  checked when it enters an empty unit or follows a ray of more than 54 gates.
- ``backpressure`` gained 18 rays that pause before one of gates 17 to 34. The
  output stops as each one starts, so its gate 0 waits at the write stage.

The check was seen to fail. In the mutant run, mutant 2 fails ``resets``::

   BENCH FAIL at 523206.2 ns, core cycle 41857: est_ready fell inside ray 13 after its gate 53, expected only after gate 54

It fails the new case of ``backpressure`` as well, when that run is repeated on
the mutant netlist. With the output stop taken out of the new case, the bench
reports "only 0 of 18 rays with a pause were held at the write stage".

Survivors 19 and 110 show nothing at the ports that the specifications forbid:

- 19: every gate in the KDP unit belongs to a ray that counts as in flight
  from its first accepted gate to its last record out. The two trailing taps,
  level with the write stage and one slot past it, empty before that last
  record can leave, so ``STATUS.IDLE`` and the table-access gate read the same
  either way. This is reasoning, and the proof stays undecided.
- 110: the mutant only lets a table access go first, and be taken, when it
  meets the copy of a commit in the same cycle. The interface specification
  leaves the order of a commit and a table access free (sections Configuration
  commit and Table access), and either order gives an allowed outcome.

An assertion on the internal signal cannot catch either one. The design check
refuses a bench that names ``dut.u_kdp`` or ``dut.u_config`` ("4 places where
the bench reaches inside the design"). The mutant runs build the bench with the
same defines as the RTL runs (``-DFUNCTIONAL -DUNIT_DELAY=``), against one flat
netlist that keeps only cell instance names, and the netlist reads the
mutant's number from a plusarg itself. No define or plusarg tells the bench
what it is built against, and ``u_kdp.busy`` is no net of that netlist.

.. list-table::
   :header-rows: 1

   * - Item
     - ``4cb2b26``
     - With the change
   * - bench
     - 13 of 13 items, 160 s, runs 55 s
     - 13 of 13 items, 153 s, runs 64 s
   * - ``backpressure``, simulated time
     - 745 us
     - 843 us, 21 falls of ``est_ready`` checked
   * - mutants, all modules
     - 28 of 30 caught
     - 29 of 30 caught
   * - mutants, control logic
     - 19 of 20 caught, 1 proved equivalent
     - 19 of 20 caught, 1 proved equivalent
   * - mutants, time
     - 771 s
     - 797 s

.. list-table::
   :header-rows: 1

   * - #
     - Verdict
     - Test
   * - 2
     - caught by ``test=resets``
     - the write-stage hold check, 14 falls checked in that run; the new case of
       ``backpressure`` fails on it too
   * - 19
     - survived
     - none at the ports
   * - 110
     - survived
     - none at the ports

Only ``backpressure`` simulates longer. The other runs simulate the same time
as before but took longer on the clock, and we did not separate the monitor's
cost from the load of the shared machine. The runs stay over the 40 s that the
bench aims at.

With ``make eco-rtl``, ``signoff run signoff/hca_eco.toml --only
lock,design,bench -j 4`` passed 16 of 16 bench items (runs 67 s), with 21 and 18
falls checked in ``backpressure`` and ``resets``. The lock check had no locked
files to compare in the working copy and gave N/A. Coverage and gate-level
simulation were not run. The new check reads only ports.

Survivors 19 and 110 stay listed as weaknesses of the bench.
