Hub restructured for timing
===========================

The placement trial of the slice top (run B) missed setup at SS by up to
674 ps. We restructured the hub's RTL without changing a cycle at
the slice ports and placed the top again with the same flow, bank views,
floorplan and settings as run B. The bank bus and the memory-side outputs
improved by 500 ps and 370 ps, but the worst slack did not, because the
look-ahead that now feeds the bus register takes the banks' credits late in
the cycle. Setup at SS is not closed.

Failing paths before
--------------------

Run B's groups, read again from its ``3_place.odb`` with the functional
SDC and placement parasitics:

- ``mem_header`` and ``mem_data`` left through the output FIFO's 4:1 read
  mux, then about 200 um to the south edge (-674 ps).
- The bank bus left through the request FIFO's read mux and the bypass
  select, then up to 550 um to the far banks (-525 ps on
  ``u_bank_1/req_data[495]``, -384 ps on ``u_bank_6/req_valid``).
- ``mem_ready`` passed about 20 gates of the memory-side grant into the
  notice queues' counts (-445 ps).
- ``rsp_notice`` passed the response round robin into the credit count
  and the notice counts (-190 ps).

Changes
-------

- The memory-side output FIFO (``llc_memory_output``) keeps its four gated
  entries and adds a head register and a valid register that drive the
  ``mem_`` ports. The head register is loaded on every edge with the entry
  that the read pointer will address, or with the beat written into it, so
  it always equals the entry at the read pointer. The ports therefore show
  the same value as before in every cycle, also while the FIFO is empty.
- ``mem_ready`` selects late. The output FIFO, the notice queues
  (``llc_notice_queue``) and the grant registers form their next values for
  ``mem_ready`` high and low, and ``mem_ready`` picks one at the registers.
- The bank bus leaves a register. Every bus decision is made one cycle
  ahead from the request ports, the next FIFO head (``llc_request_fifo``),
  the fill buffer's next choice and the banks' rooms after the edge, and
  registered with the bus and its eight valids. A credit always leaves
  room, so a bank's next room is its credit, or else its count less what is
  sent now.
- The response notice counts and the credit count select their next value
  by the notice and the grant. The round robin is a flat form
  (``llc_round_robin_pick``) in which each request passes one AND-OR level.
- The eight bank reset registers carry a keep attribute. The synthesized
  netlist holds eight ``bank_rst_n`` flops, each driving one bank.
- The response and memory-side line muxes are four 2:1 column pre-merges
  (``llc_line_merge``, banks 2c and 2c+1, which share a column in the
  floorplan) and a 4:1 OR at the hub.

Results
-------

Placement estimate at SS, functional mode, ideal clocks, both runs read
by one script from their ``3_place.odb``. That script gives run B a TNS of
-1,154 ns where the trial's report gave -1,386 ns, and the same WNS. The
bank pins' figures rest on the bank's views from a placed bank without a
clock tree and are estimates.

==================================  ==========  ==========
figure                              run B       hub run
==================================  ==========  ==========
top cells after synthesis           25,928      33,045
top flops                           8,773       10,004
standard cells placed               84,980      93,010
timing repair buffers               34,750      36,220
standard-cell area (um2)            10,339      10,556
WNS (ps)                            -674        -689
TNS (ns)                            -1,154      -679
``mem_`` outputs                    -674        -303
``mem_ready`` to the hub            -445        -531
request inputs to the hub           -32         -459
bank request bus pins               -525        -28
bank ``req_valid`` pins             -384        76
bank credits to the hub             95          -689
``rsp_notice`` to the credit count  -190        -34
``rsp_notice`` to notice counts     -190        -302
bank lines to the hub               -85         -51
``rsp_`` outputs                    -250        -166
==================================  ==========  ==========

The worst remaining paths of the hub run:

.. code-block:: text

   u_request_steer.bus_data[389]$_DFF_P_/D   1109.72 1798.76 -689.03 (VIOLATED)
   u_memory_mux.u_output.head[374]$_DFF_P_/D 1111.71 1642.85 -531.14 (VIOLATED)
   mem_header[55] (output)                    501.00  804.29 -303.29 (VIOLATED)
   u_response_arbiter.waiting[27]$_SDFFE_PN0P_/D 1111.94 1362.77 -250.83 (VIOLATED)

What remains
------------

- Bank credits into the bus register (-689 ps). ``req_fill_credit`` of
  bank 6, the far east column, reaches the hub at 652 ps through six
  buffers. The room, the fill buffer's pick, the fill and FIFO priorities
  and a 640-bit select tree follow, and the tree alone takes 450 ps. The
  credit must select late at the bus register itself, or the decision logic
  must be copied per slice of the bus so that no single select drives 640
  loads.
- ``mem_ready`` into the head register (-531 ps). As with the notices,
  ABC folded the late select back into the select logic, so ``mem_ready`` still passes four
  gates before a 576-load tree. Its pin is 200 um from the hub, and the wire
  takes 168 ps. The select must be held at the register by structure (a
  kept 2:1 per bit), and the head register placed at the spine's south edge.
- ``mem_`` outputs (-303 ps). The head register was placed near the FIFO
  entries, not toward the south pins.
- Response notice counts (-302 ps from ``rsp_notice`` of bank 6, which
  arrives at 550 ps). ABC merged the notice into the count's adder, a chain
  of half adders, instead of selecting the three precomputed counts at the
  register. From the hub's own registers (-251 ps) the flat round robin
  still formed its mask from the last pick with a subtraction, which ABC
  mapped as a ripple chain of eight half adders (500 ps). The mask is now a
  prefix OR, after this placement.
- Request inputs into the bus register (-459 ps). The port data pass the
  same select tree as the credits.

Two changes came after the placement and have not been placed: the prefix
OR in ``llc_round_robin_pick`` and the kept hierarchy of ``llc_line_merge``.
In the placed netlist the column pre-merges were flattened and ABC paired
the banks across columns (for ``rsp_data[5]``: 0 with 6, 1 with 4, 2 with
3, 5 with 7). With the keep attribute on the module the synthesized netlist
holds the eight pre-merges with banks 2c and 2c+1 each, and the top has
32,493 cells.

Trace comparison and bench
--------------------------

The first comparison failed in the directed run at cycle 85, where
``mem_valid`` rose with the FIFO empty. A size cast of ``~empty`` widened
the operand before the inversion, so the popped count went wrong. It now
casts ``!empty``.

The testbench and its cases changed after the first passing RTL (new runs
``sweep`` and ``stream``). To compare the RTL alone, both sides were built
under one copy of the current testbench and its cases, with the bench's
own build commands. The port traces of every run are identical, cycle for
cycle, for the placed RTL and again for the final RTL:

==========================  ======  ================
run                         cycles  result
==========================  ======  ================
directed                    6,569   PASS
errors                      7,889   PASS
sweep                       29,600  PASS
random, seed 1              10,708  PASS
random, seed 2              10,761  PASS
backpressure                2,374   PASS
reset                       3,261   PASS
workload                    4,989   PASS
latency                     525     PASS
stream                      6,854   PASS
==========================  ======  ================

The project's own comparison, which builds the reference with the
testbench of its own commit, passes seven of its ten runs on the final RTL
and fails ``errors``, ``sweep`` and ``stream``. Those three stop early on
the reference side, in its old testbench, and the current traces match the
reference's up to its last line:

.. code-block:: text

   BENCH FAIL errors step 394 has unknown kind 9
   BENCH FAIL unknown run 'sweep'
   cmp: EOF on build/top_timing/trace/reference/test_errors.trace after byte 4176671, line 5809
   FAIL +test=errors: ports differ first in cycle ?

``signoff run signoff/llc_slice.toml --only lock,design,bench`` passed on
the final RTL (bench 14 of 14, 54.4 GB/s each way, hit latency 10 cycles).

Not done or not checked
-----------------------

- The bank views in use have 32 scan chains per bank, while the RTL has
  56, and the pin script stops on the 384 ports without a rule. The flow
  therefore ran on a copy of the top with 32 bank chains per bank. The
  chains reach no timing path above.
- The global route and its overflow were not run, so the congestion in the
  spine is not measured after the change.
- No clock tree, so hold and skew are not meaningful.
