Testbench at any period
=======================

The faster speed grade will run release 2.2's testbench unchanged at 800 ps, so the testbench must
first hold at any core clock period and with more latency in the core. This record covers the
run that failed, its cause, the fix, and the figures at 0.941, 0.800 and 0.700 ns. No RTL or
layout changed, and the model is as it was.

The failing run
---------------

Every run of release 2.2's ``design.json`` on its RTL at each period (``make check-periods``, run
on a copy of commit 4c62513 with the new check) passed 34 of 36 runs. The sequence run failed at
0.800 and 0.700 ns:

.. code-block:: text

   FAIL +test=sequence +period_ns=0.700
   FAIL +test=sequence +period_ns=0.800
   sequence: outcomes left open by the specification went to model 0 12 times, model 1 0 times
   sequence: 0 outcomes went to a model whose beat count came from the other model
   ERROR at 56804.370 ns (sequence): no outcome went to a model whose beat count came from the other model
   FAIL check-periods: 2 of 36 runs

At 0.941 ns the same run gave 13 and 1, with 3 outcomes decided by the carried count. With the
latency case below, the old testbench failed the sequence run at 0.941 ns as well.

Cause
-----

The racing applies let the held symbol start go 20 to 31 core cycles after the APPLY write was
started. The write itself is timed by ``pclk``: it begins at the next ``pclk`` edge and completes
two edges later, 29 ns after the fork, and model 0 took the new configuration 1 ns after that. At
941 ps the last releases (about 29 ns) landed just after it, and one outcome went to the old
configuration. At 800 ps the releases span 16 to 25 ns, all before the transfer, so both models
still held the old configuration and nothing was decided. Only the late steps, which the new
configuration always wins, gave outcomes.

A second problem showed up with more latency in the core. A start that is accepted just before the
transfer but still waits in the core's input when the apply arrives may legally take the new
configuration, while both models still expected the old one.

Fix
---

- Releases are counted from the transfer, the ``pclk`` edge that completes the CONTROL write. The
  testbench reads it from the write's setup phase (that edge plus two ``pclk`` periods), so a
  release can also fall before it.
- Model 0 takes the new configuration as the write begins. The old configuration then wins every
  start up to the core's take, whatever its latency (up to about 19 ns, the setup lead).
- The config and sequence runs halve their way from the earliest release (which the old
  configuration must win) and one 64 cycles later (which the new must win) to the first release
  that takes the apply. The sequence run then tries each cycle from three before it to three after
  it, each after a late release, and the config run releases one before, one after and 20 after.
  Both print every outcome and fail unless symbols took both configurations.
- The config run measures how long BUSY stays set after an unraced apply, prints at which ``pclk``
  edge after the transfer each register-block reset reached the registers, and fails if none came
  while BUSY was set. The core resets during an apply now reach 39 ns after the transfer (ten
  steps instead of eight), and the run fails unless an apply was both taken and lost.
- The resets run prints whether each event was kept or lost over a register-block reset during a
  status exchange and fails unless both happened, and it checks that a beam beat is waiting when
  its core reset comes.
- ``tests/cases/latency_two_cycles.patch`` puts a register slice on the IQ input and on both output
  streams of release 2.2, reset with the core. The gather counts the index beats that the port
  accepts, so the order of the two streams is kept. ``make check-latency-case`` runs every run at
  0.941 and 0.800 ns on that tree and requires the first index and beam beats exactly two cycles
  later than without it.

Results
-------

All runs below are on commit d566081, in a clean clone where CI (``.ci/run``, 19 steps) passed in
24 minutes. ``make check-periods`` passed 36 of 36 runs:

.. list-table::
   :header-rows: 1

   * - period
     - workload
     - first release to take the apply (config, sequence)
     - outcomes old / new (config, sequence)
     - core resets during an apply taken / lost
   * - 0.941 ns
     - 66.42 subcarriers/us
     - 2, 1 cycles
     - 3 / 8, 7 / 15
     - 7 / 3
   * - 0.800 ns
     - 78.12 subcarriers/us
     - 2, 1 cycles
     - 5 / 6, 8 / 14
     - 7 / 3
   * - 0.700 ns
     - 89.29 subcarriers/us
     - 1, 1 cycles
     - 5 / 6, 7 / 15
     - 7 / 3

At every period 5 of 10 register-block resets came while BUSY was set (it reads set up to the
fourth ``pclk`` edge after the transfer), every one of the ten applies was taken, and events were
kept twice and lost six times over a register-block reset during a status exchange. The sequence
run gave 21 outcomes to a model whose beat count came from the other model at each period.

``make check-latency-case`` passed 24 of 24 runs. The first release to take the apply moved from
1 or 2 cycles to 0, and the workload's first index beat came 852 cycles after the first input
beat instead of 850, its first beam beat 922 instead of 920.

``make check-eco-bench-cases`` and ``make check-seq-bench-cases`` ran every bad patch at 0.941 and
0.800 ns, and each failed with its own message. ``seq_count_not_joined``, the join without the
count, failed on a number-only mismatch at both periods. The cut-down sequence run
(``seq_plain_stream``) was made again on the new testbench.

Sign-off groups lock, design, bench, coverage and mutants, each configuration with its own
``--out``, on the new testbench:

.. list-table::
   :header-rows: 1

   * - configuration
     - lines
     - branches
     - mutants, all
     - mutants, control
   * - ``orpiment_gob``
     - 677 of 677
     - 277 of 278
     - 28 of 30
     - 19 of 20
   * - ``orpiment_gob_eco``, ``_compact``, ``_spares``
     - 679 of 679
     - 279 of 280
     - 28 of 30
     - 19 of 20
   * - ``orpiment_gob_seq``
     - 684 of 684
     - 281 of 282
     - 29 of 30
     - 19 of 20

The survivors are the three known ones, which ``make check-equivalent-mutants`` proves equivalent,
so no new survivor needed a test. The bench figures equal the recorded rows of
``runs/signoff.csv``, and the twelve runs of release 2.2 take 7.6 s in the sign-off command's
simulator.

``make signoff`` then ran in the same clone (2 hours 57 minutes). It rebuilt the five layouts,
which equalled the release checksums of 1.0 to 2.2 (20 files), and every configuration gave
SIGNOFF PASS with the new testbench, its netlist simulations included:

.. code-block:: text

   SIGNOFF PASS orpiment_gob: 30 passed; not applicable: frozen, antenna, levels, faults
   SIGNOFF PASS orpiment_gob_eco: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS orpiment_gob_compact: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS orpiment_gob_spares: 31 passed; not applicable: antenna, levels, faults
   SIGNOFF PASS orpiment_gob_seq: 31 passed; not applicable: antenna, levels, faults
   PASS check-periods: 36 runs at 0.941 0.800 0.700 ns
   PASS check-latency-case: every run passes with two more cycles of latency

Its record check compared every figure with ``runs/signoff.csv`` and passed, every own check and
the cases of each step passed, and ``--record`` was not given.

What was not checked
--------------------

- No register-block reset during an apply lost it. The core sees the request within three core
  cycles and the reset needs two ``pclk`` edges to act, so the case cannot lose one. The run only
  requires that a reset came while BUSY was set.
- The count of outcomes decided by the carried count keeps counting a model once its count has
  come from the other, so it overstates how many outcomes a join decided. The bad patch
  ``seq_count_not_joined`` is what shows the join matters.
- The latency case is one construction with all of its input latency in one slice. A start held
  in the core's input for longer than the write's setup lead (about 19 ns) would make the earliest
  release take the new configuration, and the run would then fail with its own message.
- The netlist simulations of sign-off run at 0.941 ns only, ``make check-lanes8`` was not run
  again, and no ``--release`` run was made, since no layout or figure changed.
