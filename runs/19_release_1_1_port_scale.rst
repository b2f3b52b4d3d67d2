Release 1.1 port scale: token waits and the lagging wheel
=========================================================

Release 1.1's port-scale rule of ``2d38e47`` missed two figures on the patched copy. The
worked example of the integration notes fell below 598 credits per 1,000 cycles once each
port's flows were numbered consecutively, and the workload activated in bank order gave 619
credits per 1,000 cycles against the 670 that the specification gave before that rule. Both
are testbench runs of the patched copy (``make eco1-throughput``); release 1.0.2 and its layout
are not touched.

Cause
-----

The new case ``test=worked_grouped`` puts flows 0 to 42 on port 0, 43 to 85 on port 1 and so
on, activates them in random order and then sends requests of 1 to random flows. At ``2d38e47``
it gave 595 credits per 1,000 cycles with 831 refusals in 50,000 cycles, and 593 to 601 over
``+seed=1`` to ``+seed=18``. At ``s`` = 1 a refused flow backed off 4 and then 8 slots, and its
third refusal raised the scale. At interval 78 and ``TICK`` 4 a token comes every 19.5 slots, so
a few flows that fell due together raised the scale of a port whose flows ask 97.5% of its rate.
With no raise at ``s`` = 1 at all the case gave 601 to 603 over six seeds, but ``test=pacing``
then failed (port 7 shares 120, 440 and 440 per mille), so a raise at ``s`` = 1 is needed.

The workload in bank order is limited by the engine, not by the ports. A copy of the RTL with
counters in P0 (kept outside the repository) showed, over the measured 4,096 cycles at
``2d38e47``, 2,783 schedule operations, 1,012 status operations and 254 cycles held by a bank,
with the wheel 503 slots behind ``now`` on average. 243 of the schedule operations were
refusals, so 2,540 were grants. Each port's flows are in one bank and fell due in bunches, and
the bunches did not thin out at ``s`` = 1. The rule of ``dcf7662``, which raised the scale on
every refusal at a paced port, gave 670 because it thinned them.

Mend
----

The rule was chosen on the bench, because the model has no bank holds and gives 638 credits per
1,000 cycles for the bank order under every rule tried, and then checked in the model for the
cases that compare with it at six pacer phases. In the mended rule (``c12f265``):

- At ``s`` = 1 with the wheel keeping up, a refused flow at a paced port waits one token
  interval (a quarter of ``port_interval`` in slots), doubled on each refusal in a row up to
  256 slots, and raises the scale only at its third refusal in a row.
- While the wheel lags ``now`` by 384 slots or more, a refusal at a paced port raises the
  scale at once and the flow waits its scaled step, as it does above ``s`` = 1.
- A pacer token that finds no credit queued or in flight lowers the scale if the port holds a
  spare token, if ``s`` is below 2 or if the wheel lags.

Trials on the bench
-------------------

The trials ran on one copy of the patched RTL whose rule parts were chosen by plusargs (not in
the repository). ``wg`` is ``test=worked_grouped`` over ``+seed=1`` to ``6`` (and to ``18``
where given), ``bank`` is ``test=workload +order=bank``, ``port`` is ``test=worked_port`` in per mille of
the flows' rate. The bench counted ``port`` from the activation in rows 2 to 6, before the
case moved its window to after 20,000 cycles, and after 20,000 cycles in the others.

.. list-table::
   :header-rows: 1
   :widths: 46 18 10 10 16

   * - Rule at ``s`` = 1
     - wg
     - bank
     - port
     - other runs
   * - ``2d38e47``: backoff 4, 8, ..., raise at code 2
     - 595 to 598
     - 619
     - 999
     - pass
   * - the same, never raised
     - 601 to 603
     - 638
     - 988
     - pacing fails
   * - wait the step (at most 256), raise at code 2
     - 598 to 600
     - 652
     - 962
     - pacing, worked fail
   * - wait the step, raise on every refusal (as ``dcf7662``)
     - 587 to 590
     - 672
     - 924
     - pacing, worked fail
   * - token interval doubled, raise at code 2
     - 598 to 601
     - 645
     - 988
     - pass
   * - token interval doubled, raise at code 3
     - 600 to 602
     - 592
     - 995
     - pacing fails
   * - token interval doubled; step wait and raise while lagging 384
     - 597 to 602 (18 seeds)
     - 669
     - 998
     - pass
   * - the same, lower on any empty queue
     - 598 to 602 (18 seeds)
     - 675
     - 998
     - pass; model's blocked spread 21%
   * - the same, lower on an empty queue below ``s`` = 2 or while lagging
     - 598 to 602 (18 seeds)
     - 675
     - 998
     - pass

The last row is the mend. Lowering on any empty queue let the scale of the ``blocked`` case's
port 0 (``s`` near 16) swing, and the model's four short-step flows there spread 16.1% and
21.0% from their mean at pacer phases 0 and 15, against 15% allowed. In the RTL of ``c12f265``
the wheel's lag is registered and the token waits are added ahead of the backoff code, which
moved the bank-order run from 675 to 670.

Result
------

``make eco1-throughput`` and the seeds by hand on the copy of ``c12f265``:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Run
     - Limit
     - ``2d38e47``
     - ``c12f265``
   * - ``worked_grouped``, default seed
     - 598
     - 595 (831 refusals)
     - 598 (141 refusals)
   * - ``worked_grouped``, ``+seed=1`` to ``18``
     - 598
     - 593 to 601
     - 598 to 602
   * - ``workload +order=bank``
     - 670
     - 619
     - 670
   * - ``worked``
     - 598
     - 599
     - 599 (6 refusals)
   * - ``worked_port`` after 20,000 cycles, per mille
     - 998
     - 999
     - 998 (1,248 of 1,250)
   * - ``worked_xoff``, ``blocked``, ``subslot``, ``retries``, per mille of demand
     - 970
     - 997, 1,086, 1,011, 1,015
     - 1,003, 1,054, 987, 1,015
   * - ``pacing``, port 7 shares per mille
     - 500, 250, 250 within 15%
     - 493, 250, 257
     - 493, 250, 257

Both new checks fail on the copy of ``2d38e47`` and pass on ``c12f265``: ``worked_grouped``
against 598 and the bank-order run against 670. ``worked_port`` now counts after 20,000
cycles and asks for 998 per mille; it passes on both.

Unchecked and weak
------------------

- The bank-order run gives exactly its floor of 670, and ``worked_grouped`` gives exactly 598 on
  the default seed and on 3 of 18 seeds. Both runs measure a transient that moves by a few
  credits with small changes of timing, as the 675 and 670 above show.
- The seeds were run by hand with ``+seed``; ``make eco1-throughput`` runs the default seed only.
- The model's spread of the ``shares`` counts over six phases is now 5.9%, and the bench's 5%
  bound is tighter than 1.5 times that spread (specification, section "Comparing the bench with
  the model"). The bench matched within 3.0%.
- Release 1.1 is not laid out, and its layout ECO was written for the rule of ``dcf7662``.
- ``make ci-eco1`` at ``c12f265`` passed lock, design, bench and coverage, and its mutant draw
  caught 26 of 30, the floor: a raise on every refusal at ``s`` = 1 (``ecs_finish_pipe.sv``, the
  raise request's condition stuck at 1) survived, because no sign-off bench run had grouped
  flows. With the sign-off bench's twelve runs already used, ``4dc7756`` runs
  ``worked_grouped`` as the last step of ``test=pacing`` (600 credits per 1,000 cycles there),
  and ``make ci-eco1`` then caught 27 of 30 and 18 of 20 in the control draw. One control
  survivor, ``u_emitter.scale_raised[33]`` stuck set, left port 33 refusing 48 services for 34
  credits where the other ports refused 1 to 3, within the bench's bound of two per credit.
  ``64f19b9`` holds each port of ``test_scale`` to the throughput table's 0.5 refusals per credit
  (the worst port of the design refuses 17 per 100), and ``make ci-eco1`` then caught 27 of 30
  and 19 of 20. The survivor left is the reset of ``u_pipe.wheel_lagging`` stuck off, which
  ``now - sp`` clears a cycle later (not proved equivalent), and it has no test that catches it.
