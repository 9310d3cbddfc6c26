A1: the timing audit alone
==========================

In run S1 the checks ``sdc``, ``constrained``, ``exceptions`` and ``clocks`` were not judged: the
audit of the functional SS session ran past its 60-minute time-out on the filled layout. Run A1
ran the four checks alone on the routed layout of R3 (the layout that S1 judged), with their own
output folder and the configuration's ``patience = 6``::

    signoff run signoff/tile_prescheduler.toml --only sdc,constrained,exceptions,clocks --out build/signoff/audit1 -j 6

All four passed on their content. They were reported as failures only because the pending list
still held a row for each, and a row that covers a passing check fails it::

    FAIL  exceptions   3 of 4 items passed, 7211 s
            pass reasons: 0 of 10 exceptions have no reason (a comment of three words or more right above or after it, or -comment)
            pass paths: 0 of 10 exceptions match no path in any mode
            pass blanket: none
    FAIL  clocks       16 of 17 items passed, 7212 s
            pass port_skew/func/SS/core_clk: 0.025741 ns (at most 0.0588), u_operand_crossbar.valid_stage[0][1]$_SDFF_PP0_/CLK at 0.2818, mean 0.3076; 0 of 6100 port registers over

What takes the time
-------------------

The audit runs once for each mode at SS. The functional session's log and fact table show where its
two hours went. The plain timing session, and the audit's reading of the layout, the parasitics and
the constraints, took about 20 minutes. Most of the rest went into two passes over the ports, before
and after the path exceptions are applied, each of which searches the timing graph from every one of
the 2,111 port bits in turn. Each pass took about 50 minutes here, with three other sign-off runs
sharing the machine. A search from a port of the load return reaches all 32 landing buffer entries. The
command groups the bits of a bus only in an early run, so on the routed layout each bit is searched
alone. The timer also warned 1,001 times that it found no common period of ``core_clk`` (1,176 ps)
and ``fabric_clk`` (2,000 ps), once for each search that reached a crossing. Both periods are the
specification's, and the crossings are bounded by ``set_max_delay`` whatever the common period.

No constraint of the project causes the time. The ports are the block's, the exceptions are the
ten commented lines of the two SDC files, and each matches paths. The configuration's patience of
6 lets the audit finish, so no ``tool:`` row is needed and the four rows came off the pending
list. A whole run takes about as long as this audit, because it runs beside the other checks.

Not checked here: the shift session's audit finished with the functional one; its figures are in
the closing run. The port skew of the closing layout, whose input registers are clocked ahead of
the mean, is judged by the closing run.
