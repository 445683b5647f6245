Detailed route of the rebuilt top
=================================

The flow's detailed routing (``make -f flow/llc_slice/Makefile finish``,
12 threads) started on the rebuilt top's first global route, the one with
5% of M7 taken (``runs/llc_slice_edge_crossings.rst``), whose final
overflow was not read. That database is kept as ``5_1_grt_first.odb`` in
``build/llc_slice``. The rule for this project is to start detailed
routing only with no overflow, and this run did not check it.

=================  =========  ============  ==========
iteration          elapsed    violations    memory
=================  =========  ============  ==========
0                  75 min     47,775        21.7 GB
1                  77 min     9,859         21.1 GB
2                  43 min     7,322         -
3 to 5             26 min     373, 33, 20   22.1 GB
=================  =========  ============  ==========

The upper-layer top's routing had 47,307 and 10,314 violations after its
first two iterations and took 2 h 4 min for all eight at 8 threads
(``runs/llc_slice_upper_layers.rst``). This one shared the machine with
two global routes for its first hour.

The run was in its seventh iteration, of at most 20, at 20 violations
when this record was written, so there are no routed figures, final
report or sign-off run for this top yet.
