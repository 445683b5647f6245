Request inputs of the bank
==========================

Trial B of the bank placed with a functional WNS of -243.2 ps at SS, and
every violating endpoint started at a request input. The bank sees
``req_valid``, ``req_header``, ``req_data`` and ``req_byte_en`` without a
register, with 764.4 ps of the period spent outside, so about 377 ps remain
for the entries after uncertainty. We restructured ``llc_bank_entries``
without changing a cycle at the ports, and the same paths now miss by
35.7 ps after placement.

Failing paths before
--------------------

We read trial B's ``3_place.odb`` with the slow Liberty files, the four
SRAM views, the functional SDC and placement parasitics, and reported every
violating endpoint reached from the request inputs. They fall into three
groups:

==========================================  =========  ============
endpoint                                    count      worst slack
==========================================  =========  ============
request entry line flops (D)                2,048      -243.2 ps
request entry byte clock gates (ENA)        256        -239.0 ps
header gate, entry state flops, credits     96         -207.9 ps
==========================================  =========  ============

Of the 2,400, 1,797 start at ``req_valid`` and 603 at ``req_header``, most
of them at the opcode bit 1. No path from ``req_data`` or ``req_byte_en``
failed. The worst path::

   req_valid (in)                                 766.6
   input1038/Y (BUFx2_ASAP7_75t_L)                817.6
   u_entries/_14933_/Y (OR3x1_ASAP7_75t_SL)       913.9
   u_entries/_14941_/Y (OR4x2_ASAP7_75t_R)       1049.2
   u_entries/place20200/Y (BUFx24_ASAP7_75t_L)   1140.9   fanout 28
   u_entries/place20183/Y (BUFx6f_ASAP7_75t_L)   1264.5
   u_entries/_23681_/Y (AO21x1_ASAP7_75t_SL)     1355.3
   u_entries/g_request[2].data[56]$_DFF_P_/D     1355.4   slack -243.2

Cause
-----

The 2:1 select of each line byte between the bus and the merge line was
``allocate[entry]``. That signal came from an opcode compare and the
priority loop over the valid bits, gated by ``req_valid`` last, so it
arrived through five gate levels and then fanned out to 512 mux selects
and 64 gate enables per entry. The same net drove the state flops, and the
request credit passed the FILL's id compare and a 3-bit adder of four
terms.

Change
------

Only ``rtl/bank/llc_bank_entries.sv`` changed.

- The line byte select is the registered merge of the entry. A merged entry
  is valid and is never allocated in the same cycle, and the byte loads
  only through its gate, so the flops see the same value on every loading
  edge.
- The lowest free entry is decoded from the registered valid bits, and the
  load enable of an entry is ``req_valid & request_opcode & first_free``.
  The one-hot is not registered, because it is a single gate behind the
  valid flops and would otherwise need the valid next state, which depends
  on the bus.
- The request class is ``~(op[1] | op[2] & op[0])`` and the FILL class
  ``~op[2] & op[1] & ~op[0]``, both from the opcode values of the package.
- A drop and a FILL that frees a waiting entry exclude each other, so the
  bus adds at most one credit. That bit now selects between the owed count
  plus a freed entry and the same count less the credit returned. The two
  forms differ only when four terms would overflow the 3-bit counter, which
  the four request credits rule out.

The FILL id compare stays on the bus. After the change it ends 12 ps short
in the credit flops. The set-state loop was not touched.

Runs
----

The bank ran through detailed placement in ``build/bank_timing/work`` with
the project's flow settings on 4 threads (make's ``place`` target with the
bank's ``config.mk``), and the timing was read from its ``3_place.odb`` in
the same way as trial B's.

==============================  ==============  ==============
figure (func, SS)               trial B         new entries
==============================  ==============  ==============
WNS                             -243.2 ps       -35.7 ps
TNS                             -334.0 ns       -1.66 ns
violating endpoints             2,400           98
worst register to register      +40.1 ps        +42.3 ps
worst output                    +7.0 ps         +17.6 ps
cells in ``1_2_yosys.v``        67,411          67,690
entries cells (synthesis)       16,584          16,519
instances in ``3_place.odb``    78,283          77,928
==============================  ==============  ==============

The entries lost 65 cells. Synthesis of the unchanged RTL in a separate
folder gave 67,411 again, and every other module's count moved with the
change of the entries file alone (tag array +515, lookup -93, memory queue
-48), so the net +279 comes from how the flow maps the whole bank and not
from new logic. Placement added fewer buffers, so the placed database is
355 instances smaller.

The worst path now runs from the opcode through the request class and the
load enable to a byte gate of entry 1::

   req_header[1] (in)                             766.1
   u_entries/_14865_/Y (OA211x2_ASAP7_75t_SL)     865.5   fanout 4
   u_entries/_14878_/Y (INVx4_ASAP7_75t_L)        993.8
   u_entries/place20635/Y (BUFx6f_ASAP7_75t_L)   1038.7   fanout 12
   u_entries/place20629/Y (BUFx2_ASAP7_75t_L)    1099.2
   u_entries/_27187_/Y (AO21x1_ASAP7_75t_SL)     1123.7
   u_entries/g_request[1].g_byte[16].u_gate/u_cell/ENA   slack -35.7

The 98 endpoints are 79 byte gate enables, 2 header gate enables and 17
state flops of the entries, among them ``owed`` at -12.3 ps.

Trace comparison and testbench
------------------------------

The port trace comparison against the first passing RTL built both sides
with only the entries file differing and printed PASS for all eight runs of
the slice testbench (directed, errors, random with seeds 1 and 2,
backpressure, reset, workload and latency). ``signoff run`` of the slice
with ``lock``, ``design`` and ``bench`` passed, at 54.4 GB/s in each
direction and a hit latency of 10 cycles.

What is left and unchecked
--------------------------

- 35.7 ps and 98 endpoints remain. The request class gate drives the load
  enables of all four entries over 18 fF, and the load enable of an entry
  reaches its 64 byte gates through two buffer levels. The placement stage
  runs no timing repair, so these were not upsized. Neither step was tried.
- The slice testbench ran on a checkout in which other top-level RTL and
  testbench files were being edited. The trace comparison ran on a copy
  whose only difference from the reference was the entries file.
- Only the slow corner was read, with ideal clocks. Hold, the fast corner,
  the shift mode and routing were not checked on the new database.
