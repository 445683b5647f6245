Bank routing, first pass
========================

We took the bank's clock-tree database of ``build/bank_b`` (RTL of
commit ``25e3444``, far-row pairs holding both way groups, setup -220.4
ps and hold -75.0 ps at SS after the tree) into the flow's routing
stages, on 8 threads. The pass did not reach GDS: detailed routing was
stopped in its fourth iteration with 8,796 violations left, so that the
work could be recorded.

Global routing
--------------

Each attempt started from the same ``4_cts.odb``, with the 46 spare gates
placed by the stage's hook.

=========================================  ==========  ===================
attempt                                    overflow    outcome
=========================================  ==========  ===================
15% reserve, 30 iterations                 48          flow stopped (GRT-0116)
12%, the tree's clock rules kept          -           router took the rules off one net at a time, stopped after 10 minutes
12%, clock rules taken off                 52          flow stopped at the reroute after its repair
5%, clock rules taken off                  0           4 minutes
=========================================  ==========  ===================

The flow's repair after global routing then ran more than 1,500 moves
with the worst slack near -190 ps and did not end, so the stage now skips
it (``SKIP_INCREMENTAL_REPAIR = 1``) and the tree stage's repair stands.

Detailed routing
----------------

=========  ==========  ===========  =========
iteration  violations  time (min)   memory
=========  ==========  ===========  =========
0          47,800      20.9         33.6 GB
1          10,862      about 20     35.9 GB
2          8,796       15.6         37.1 GB peak
=========  ==========  ===========  =========

The router's table after iteration 2::

   Viol/Layer     M1     M2     V2     M3     V3     M4     V4     M5
   CutSpcTbl       0      0      0      0    269      0    110      0
   EOL             0    591      0    194      0    178      0     13
   Metal Spacing  47    216      0   1012      0    219      0     12
   Short           0    593     29    309      1    375      3     19
   eolKeepOut      0   2373      0    634      0    882      0     66

Most are end-of-line and spacing faults on M2 and M3, among the cells.
The bank stood at 54.7% utilization after the tree, 2.7 points above the
target, because hold repair added 14,566 buffers, and the 5% reserve left
the global route almost no room below what the tracks hold.

What failed or was not checked
------------------------------

- No GDS, extraction, views from a routed bank, or signoff run.
- The next pass needs fewer hold buffers (the skew between gated branches,
  see *Clock tree of the bank*) before a larger reserve can route without
  overflow.
