Release 1.1 at a small overfill
===============================

Release 1.1's rule of ``c12f265`` kept a paced port at ``s`` = 1 when its flows asked 1.15 to 1.6
times its rate, so the refusals and not the weights set the shares. ``0c0b73b`` and ``6567fff``
mend the rule and its tests in the patches of ``eco/eco1/``. The same runs showed that the
release 1.1 throughput floors of the worked example and the bank order were values of single
runs, which the specification and the README now restate. Release 1.0.2's RTL and layout are
not touched, and release 1.1 is not laid out.

Cause
-----

At ``s`` = 1 a paced port's scale rose only at a flow's third refusal in a row, and a refused
flow waits one token interval, in which a token frees the queue. Under a steady overfill of a
few tens of percent no flow was refused three times in a row. The excess demand was taken from
whichever flow fell due at a full queue, mostly the one with the shortest step, which lost the
slots it waited.

The new testbench step ``test_overfill`` (below) on the RTL of ``c12f265``: flows 200, 201 and 202
at weights 2:1:1 on port 9, a token every 24 cycles, counted over 40,000 cycles from 6,000 after
their messages, each load at three start times (messages 0, 7 and 13 cycles after the
configuration):

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Load
     - ``c12f265``, per mille of flows 200, 201, 202
     - ``0c0b73b``
   * - 1.25 times the rate (steps 9.625 and 19.25 slots)
     - 500, 250, 250; 400, 300, 300; 400, 300, 300 (714, 334 and 334 refusals)
     - 498, 249, 254; 493, 251, 256; 492, 252, 256 (24, 30 and 30 refusals)
   * - 1.4 times the rate (steps 8.625 and 17.125 slots)
     - 333, 333, 333; 333, 334, 334 (556 refusals each); 500, 250, 250 (none)
     - 500, 250, 250 in all three, no refusals

A single flow that asks more than its port's rate shows the same fault: it is refused once per
token interval and never three times in a row. One flow at a step of two slots against a token
every 40 cycles was refused 17 times for 27 credits in 1,024 cycles at ``c12f265``, against the
specification's limit of 0.5 per credit.

The model (``model/ecs_model.py`` of the copy, case ``overfill`` and a sweep of the same three
flows over intervals and loads, six pacer phases each) showed the fault too. Lowest and highest
per mille of flow 200 (share 500, 425 allowed):

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - Interval, rule
     - 1.05
     - 1.15
     - 1.25
     - 1.4
     - 1.6
     - 2.0
   * - 16, ``c12f265``
     - 500
     - 500
     - 428 to 429
     - 333 to 500
     - 200
     - 467 to 471
   * - 24, ``c12f265``
     - 500
     - 466 to 467
     - 489 to 500
     - 333 to 500
     - 482 to 491
     - 493 to 497
   * - 32, ``c12f265``
     - 498
     - 498 to 500
     - 462 to 500
     - 438 to 501
     - 357 to 498
     - 482 to 493
   * - 64, ``c12f265``
     - 491 to 499
     - 429 to 501
     - 488 to 496
     - 493 to 498
     - 493 to 498
     - 488 to 491
   * - 16, ``0c0b73b``
     - 500
     - 498 to 500
     - 500
     - 500
     - 488 to 500
     - 467 to 471
   * - 24, ``0c0b73b``
     - 495 to 499
     - 500
     - 485 to 493
     - 500
     - 482 to 491
     - 493 to 497
   * - 32, ``0c0b73b``
     - 496 to 497
     - 494 to 500
     - 500
     - 499 to 501
     - 490 to 498
     - 482 to 493
   * - 64, ``0c0b73b``
     - 493 to 496
     - 477 to 501
     - 488 to 496
     - 493 to 496
     - 493 to 498
     - 488 to 491

Interval 48 gave 433 to 517 at 1.4 times for ``c12f265`` and 486 to 505 everywhere for
``0c0b73b``. The flows ask a load *X* with a short step of ``interval / (2X)`` slots, rounded to
1/8 slot, and a long step of twice that less 1/8.

The same sweep on the bench, with the overfill step's interval and steps set by plusargs in a
copy of the bench (not in the repository), at the three start times, per mille of flow 200:

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Interval, RTL
     - 1.15
     - 1.25
     - 1.4
     - 1.6
   * - 16, ``c12f265``
     - 500, 500, 500
     - 417, 417, 417
     - 500, 334, 334
     - 200, 200, 200
   * - 24, ``c12f265``
     - 466, 467, 466
     - 500, 400, 400
     - 500, 333, 334
     - 492, 490, 489
   * - 32, ``c12f265``
     - 497, 500, 500
     - 462, 500, 462
     - 500, 523, 500
     - 490, 497, 358
   * - 48, ``c12f265``
     - 505, 478, 477
     - 491, 489, 492
     - 516, 525, 504
     - 495, 492, 495
   * - 64, ``c12f265``
     - 494, 429, 429
     - 494, 494, 494
     - 495, 496, 496
     - 498, 498, 498
   * - 16, ``0c0b73b``
     - 500, 500, 500
     - 500, 500, 500
     - 500, 500, 500
     - 488, 488, 488
   * - 24, ``0c0b73b``
     - 500, 500, 500
     - 484, 494, 483
     - 500, 500, 500
     - 492, 490, 489
   * - 32, ``0c0b73b``
     - 498, 500, 498
     - 500, 500, 500
     - 500, 500, 500
     - 490, 497, 490
   * - 48, ``0c0b73b``
     - 505, 479, 492
     - 491, 489, 490
     - 496, 497, 495
     - 493, 495, 493
   * - 64, ``0c0b73b``
     - 494, 486, 483
     - 494, 494, 494
     - 495, 496, 496
     - 498, 498, 498

At ``c12f265`` 13 of the 60 runs put flow 200 below 425 per mille; at ``0c0b73b`` the lowest is
479.

Rule chosen in the model
------------------------

Every variant kept a flow's third refusal in a row as a reason to raise, and added a per-port
count of the other paced refusals at ``s`` = 1 that raises at *K*. Without the third-refusal
reason, a count of 16 failed at interval 24 and twice the rate (flow 200 at 2 per mille at one
phase). Counts of 3, 4, 8, 16 and 32 all mended the sweep above in the model. Counts of 4, 6, 8
and 16, and the chosen 32 with its clear, kept the model's ``pacing``, ``shares``, ``blocked``,
``workload_bank``, ``worked``, ``worked_xoff``, ``worked_port``, ``worked_grouped`` and
``subslot`` figures within a few credits of ``c12f265``'s at six phases. The model cannot show how often bursts of flows
that fall due together raise the scale, so *K* was chosen on the bench.

Trials on the bench
-------------------

Each trial is a copy of the patched RTL with the count's width and clear changed, built with the
testbench as it stood before ``0c0b73b`` (the same ``worked``, ``worked_grouped`` and overfill
steps; the copies are kept outside the repository). ``worked`` is ``test=worked``,
``grouped`` is ``test=worked_grouped`` over ``+seed=1`` to ``50``, ``overfill`` is flow 200's share
at 1.25 times the rate at the three start times.

.. list-table::
   :header-rows: 1
   :widths: 34 22 26 18

   * - Count and clear
     - ``worked``, credits per 1,000 cycles (refusals in 50,000 cycles)
     - ``grouped``, lowest to highest (mean)
     - ``overfill``, per mille
   * - none (``c12f265``)
     - 599 (6)
     - 596 to 602 (599.96)
     - 500, 400, 400
   * - 8, cleared by any token that finds the queue empty
     - 598 (214)
     - 593 to 602 (599.32)
     - 492, 494, 492
   * - 16, the same
     - 598 (49)
     - 596 to 602 (599.92)
     - 477, 485, 479
   * - 32, the same
     - 599 (6)
     - 596 to 602 (599.96)
     - 473, 479, 469
   * - 16, cleared only at ``s`` = 1
     - 598 (49)
     - 596 to 602 (599.92)
     - 495, 493, 493
   * - 32, cleared only at ``s`` = 1 (chosen)
     - 599 (6)
     - 596 to 602 (599.96), run for run as ``c12f265``
     - 494, 494, 493

With a count of 8, a copy that printed each raise showed 45 of its 49 raises by the count in the
15,000 cycles after the worked example's last activation. Those raises moved the flows' finish
times, and later bursts then raised the scale by the third-refusal rule: 200 raises in all, 22 of
them in the measured window. A count that any idle token clears lets a port at 1.25 times its rate
fall back to ``s`` = 1 with its count cleared whenever a token finds its queue empty at ``s`` =
9/8, and the port then waits for the count again, which cost flow 200 up to 6% of its share with a
count of 32. With the clear only at ``s`` = 1, that port's count stays at 31 and its next refusal
raises the scale again. The chosen rule leaves the worked example and its grouped form exactly as
``c12f265`` did and mends every load of the sweep.

Mend (``0c0b73b``)
------------------

- RTL: P3 sends each paced refusal at ``s`` = 1 that is not a flow's third in a row as a count
  request (``scale_count``, registered in P4). The emitter counts them per port in five bits
  (``refusal_count``), and the 32nd raises the scale. A pacer token that finds no credit queued or
  in flight at ``s`` = 1 clears the count. 240 flops in the emitter and one in P4; the patched
  copy of ``6567fff`` lints clean (``verilator --lint-only -Wall`` as ``make lint``).
- Model: the same rule, and the case ``overfill`` with the two loads of the table above.
- Bench: ``test_overfill``, a step of ``test=pacing`` after ``test_scale``, runs both loads at the
  three start times and holds each flow within 15% of its weighted share, then puts one flow at a
  step of two slots on each port in turn, a token every 40 cycles, and holds each port to 0.5
  refusals per credit over 1,024 cycles after 3,000. The interval was chosen from trials of the
  single flow: at intervals 24, 32 and 40 ``c12f265`` gave 19 for 46, 19 for 35 and 17 for 27
  refusals for credits, and the mended rule 0 to 1, 2 and 2. The pacing run's watchdog rises to
  2 ms. At ``0c0b73b`` the pacing run took 10 s of the 15 s that the bench's twelve runs took
  on this machine.
- ``+delay=N`` starts the activation of ``workload``, ``blocked``, ``worked``, ``subslot`` and
  ``worked_port`` N cycles later.

``6567fff`` adds a check after the first ``make ci-eco1`` of ``0c0b73b``: that run caught 27 of 30
mutants and 17 of 20 of the control draw, and one control survivor, ``count_full`` stuck at 1 on
port 0, raises port 0's scale at its first refusal. The single flow must now be refused 32 times
before its scale settles; a bench copy of that mutant refused 22 on port 0 and fails.

``make ci-eco1`` at ``6567fff``: lock, design, bench (16 of 16, 141 s with the build), coverage
and mutants pass; mutants 27 of 30, control 18 of 20. The control survivors:

- ``wheel_lagging``'s reset stuck off, which ``now - sp`` clears a cycle after reset (a survivor
  since ``c12f265``, not proved equivalent).
- The clear of port 25's count writes 2 instead of 0, so that port raises its scale at the 30th
  refusal after an empty queue at ``s`` = 1 instead of the 32nd. No test tells 30 from 32: the
  single flow's port sends a credit on every token either way, and the refusals before the scale
  settles (at least 50 on every port) stay above 32. Not proved equivalent.

Throughput floors
-----------------

The release 1.1 floors were single-run values: 598 credits per 1,000 cycles for the worked
example in both forms, 998 per mille for its single port and 670 for the bank order. Measured on
the bench of ``0c0b73b`` (``build/eco1/sim/Vecs_tb``) with the start moved by ``+delay`` or the
order by ``+seed``:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Figure
     - Runs
   * - ``test=worked``, ``+delay=0`` to ``50`` in steps of 2
     - 596 to 599 per 1,000 cycles, run for run as on the RTL of ``c12f265``
     - 26
   * - ``test=worked_grouped``, ``+seed=1`` to ``50``
     - 596 to 602, below 598 twice, run for run as on the RTL of ``c12f265``
     - 50
   * - ``test=worked_port``, ``+delay=0`` to ``50``
     - 996 to 999 per mille (1,245 to 1,249 credits); 997 to 999 on the RTL of ``c12f265``
     - 26
   * - ``test=workload +order=bank``, ``+delay=0`` to ``50``
     - 651 to 684 per 1,000 cycles, run for run as on the RTL of ``c12f265``
     - 26

``+seed`` does not move ``test=worked``, ``test=worked_port`` or the bank order, whose intake is
not drawn at random. The floors are now 99% of the rate that the flows ask (594 per 1,000 cycles,
990 per mille) and 640 for the bank order, 0.64 a cycle as release 1.0, over its window of 4,096
cycles from 5,000 after the last activation. Every run above meets them.

Five of the 26 bank-order runs failed other checks of the same run: at delays 2, 22, 30 and 48 the
classes' shares were 649 to 659 per mille against the model's 690 and its allowance of 30, and at
delay 34 a flow at 480 slots waited 5,960 cycles between credits, where the bench allows 5,750.
The RTL of ``c12f265`` gave the same five failures at the same delays. These checks were not
changed; the README lists them.

Function checks
---------------

``make eco1-throughput`` at ``0c0b73b``: pass. Its figures::

    FIGURE credits_per_kcycle_bank_order 670
    FIGURE blocked_open_share_per_mille 1054
    FIGURE blocked_port0_polls_per_kcredit 374
    FIGURE retries_open_share_per_mille 1015
    FIGURE subslot_open_share_per_mille 989
    FIGURE worked_credits_per_kcycle 599
    FIGURE worked_grouped_credits_per_kcycle 598
    FIGURE worked_grouped_refusals 141
    FIGURE worked_port_per_mille 997
    FIGURE worked_xoff_credits_per_kcycle 301

The model's figures at six phases for the copy of ``0c0b73b`` are in the specification's section
"Limits of weighted sharing"; the ``overfill`` case gives flow 200 488 to 496 per mille at 1.25
times the rate and 500 at 1.4 times, with 23 to 39 and no refusals in the window.

Not run
-------

- No synthesis or layout of the patched RTL, and no sign-off beyond the function checks.
- The release 1.0 bench has no ``+delay``, so the bank-order failures above were not looked for
  in release 1.0.
