ECO round on the routed database
================================

The make flow now ends with an ECO round after fill (``flow/eco.tcl``): the filled
database is extracted at SS and FF, a session a corner, and repaired on those parasitics,
setup first and then hold with a margin of 10 ps; new and resized cells are legalised with
every other cell locked, the touched nets are rerouted, and the result is filled and written
as the final database. It ran on the routed database of ``925e97b`` (run "Routed pass of the
RTL after the second review") at ``34f6a49``, ten threads.

::

    eco: before: slow setup WNS 6.0 ps TNS 0.0 ps, hold WNS -6.7 ps TNS -22.5 ps
    eco: before: fast setup WNS 382.1 ps TNS 0.0 ps, hold WNS -5.9 ps TNS -32.9 ps
    eco: 613 new or resized cells
    eco: 1224 nets to reroute
    eco: 0 detailed-route violations, 0 antenna violations
    eco: after: slow setup WNS 5.9 ps TNS 0.0 ps, hold WNS 13.5 ps TNS 0.0 ps
    eco: after: fast setup WNS 381.9 ps TNS 0.0 ps, hold WNS -3.3 ps TNS -3.3 ps
    eco: 72079 logic cells, 5856 SLVT (8.1%)

The flow's own extraction before the round gave exactly sign-off's hold figures (-6.7 ps at
SS, -5.9 ps at FF). After it, one endpoint still misses hold by 3.3 ps at FF: the repair
judged the new buffers' nets on placement estimates, and their routed wires came out
shorter. The round took 25 minutes, most of it in the reroute of 1,224 nets.

Two copies of this stage ran at once in the same build folder, because the own checks of the
previous run started it after the back-end script had changed under them. One was stopped,
and the other finished and wrote the final database. The stage log holds lines of both.

Sign-off of the final database
------------------------------

``signoff run`` on the database that the round wrote found it broken, although the router
had reported no marker:

::

    FAIL  lvs          6 of 7 items passed, 318 s
            fail opens: 611 of 72467 nets open: scan_in[8] (hold16279/A on M1 at 119.916 2.358 um does not reach port scan_in[8]), apb_pwdata[15] (hold16712/A ...
    FAIL  parasitics   0 of 3 items passed, 517 s
    OPEN  slack        34 of 36 items passed, 519 s
            fail hold/func/FF: -0.003284 ns (at least 0), u_pipe.write_data[29]$_SDFF_PN0_/QN to u_regs.rsp_rdata[29]$_DFFE_PP_/D; 1 of 21945 endpoints miss

The 611 open nets are the inputs of new hold buffers, which the reroute left unconnected to
their drivers, so the slack figures of this database mean little. The cause was not found in
this session. Whether the two ECO sessions that ran at once had a part in it was not checked.
The round is therefore out of the make flow again, which ends at the filled database of run
"Routed pass of the RTL after the second review", and ``flow/eco.tcl`` stays a separate
stage (``make eco``, writing ``7_eco.odb``). The hold misses of that run stay open.
