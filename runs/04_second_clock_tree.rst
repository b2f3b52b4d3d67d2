Second clock tree and hold repair
=================================

The clock tree of the second placement (RTL ``e065e81``, same tree script as the first)
read, before repair:

::

    cts: before repair: slow setup WNS -78.1 ps TNS -107964.4 ps, hold WNS -85.1 ps TNS -11411.0 ps
    cts: before repair: fast setup WNS 322.5 ps TNS 0.0 ps, hold WNS -99.1 ps TNS -25500.7 ps

The gate-enable fix took the worst setup from -261.4 ps to -78.1 ps. Setup repair ended
at -5.2 ps, and -24.7 ps (TNS -3.6 ns) once the repair's cells were legalised.

Hold repair did not converge
----------------------------

Hold repair at both corners took the total from -25.5 ns to -136 ps and then stopped
moving while it kept inserting buffers (1,950 in that phase, and again in a second try
with a cap on buffers and iterations):

::

     2760 |      68 |    1946 |            0 |    +1.1% | -16.671 | -136.040 | u_pipe.g_bank[2].u_bank.row[5]$_DFF_P_/SI
     3100 |     111 |     562 |            0 |    +1.3% | -52.027 | -608.538 | u_pipe.g_bank[3].u_bank.row[3]$_DFF_P_/SI

The stuck endpoints are scan-in pins of the bank row-address registers. One of them, traced
at the slow corner on the setup-repaired database:

::

    335.9  u_pipe.g_bank[2].u_bank.read_data[80]$_SDFF_PP0_/CLK
    391.7  .../QN -> u_pipe.g_bank[2].u_bank.row[5]$_DFF_P_/SI
    470.5  clock network delay at u_pipe.g_bank[2].u_bank.row[5]$_DFF_P_/CLK
    -104.3 slack (VIOLATED)

The row registers sit beside the SRAMs on the leaves that also carry the SRAM clock pins.
Hanging 20 macro clock pins on those leaves made them about 135 ps later than their
neighbours, the same spread that put the SRAMs at 333 ps against 167 ps at the nearest
flops in the first tree.

Fix in this pass
----------------

Hold repair became a stage of its own (``flow/cts_hold.tcl``), restarting from the saved
setup-repaired database. It holds the shift paths off with ``scan_en`` so that functional
hold is repaired, and leaves the shift-mode hold of the scan-in pins to the routed ECO.
The clock-tree script is being changed to give each SRAM clock pin a buffer of its own,
fed from above its nearest leaf buffer, so that the macros and the row registers are
clocked with the registers around them. That change was not in this pass.

Not checked: shift-mode hold after routing, which sign-off times with its own SDC.
