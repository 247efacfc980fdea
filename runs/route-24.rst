route-24: the partition with its cfg_req registers off the clock gates
======================================================================

Route-24 is the partition alone, built stage by stage with ``make
THREADS=10`` (synthesis to ``partition-views``) in a fresh clone of commit
8e7cd14, with ``build/`` linked to an empty folder under ``/var/cache``,
from 11:34. That commit changes only synthesis against route-23's inputs:
the nine cfg_req output registers get their enables as multiplexers
before ``clockgate``, so they hang on the free core_clk tree instead of
the far end of the packet splitter's gated branch. It ran beside
route-23's sign-off, top-route-13's global route and a trial synthesis.

Result
------

The run reached the ECO stage and was stopped in its second round, when
the session's work ended, so it has no final database, sign-off or check.
Its result so far is the tree stage's: no port register is beyond 0.5 ns
of core_clk's mean, where route-23 had nine. Route-23 read its worst port
register 0.155 ns later once routed than at the tree stage, and its ECO
added a buffer ahead of a clock gate, so whether route-24 keeps every port
register inside 0.5 ns after routing is not shown. Setup after routing
started lower than route-23's (-1.111 ns extracted, against -0.597 ns),
and the first ECO round brought it to -0.398 ns.

Tree stage
----------

Synthesis gave 36,841 cells (29,880 without buffers and ties), 37 more
than route-23, and the same 180 clock gates. The tree stage added 8
far-register leaf buffers (23 in route-23), none of them for a cfg_req
register, and 195 port-skew buffers (165). Its report of the port
registers' offsets from core_clk's mean arrival at slow, with placement
parasitics (``reports/cts_added.txt``)::

    route-23  end of stage  core_clk slow  454 registers, 60 beyond 0.30, 9 beyond 0.50, latest +0.623 cfg_req_data[1]
    route-24  end of stage  core_clk slow  454 registers, 17 beyond 0.30, 0 beyond 0.50, latest +0.392 mo_data[29]

``scripts/stage_figures.py`` (func mode, ns)::

    stage                                   WNS        TNS   hold f   hold s  utilization
    placement (estimate, setup only)     -0.102     -4.986        -        -  53.8 %
    clock tree                           -0.474     -3.027    0.001    0.069  59.8 %
    global route, after repair           -0.781     -1.967   -0.008    0.179  60.6 %
    extracted, before ECO                -1.111     -8.869    0.032    0.165
    after ECO round 1                    -0.398     -1.109    0.049    0.198

The route stage ended with 0 router violations after 78 minutes. The
first ECO round changed 239 cells and routed 514 nets again, the second 65
and 122 before the run was stopped.
