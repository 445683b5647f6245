Top IR drop with the banks' current along their pins
====================================================

The command's ``ir`` check read 1.53% on VDD at ``u_bank_1`` and 1.49% on
VSS at ``u_bank_7`` on the earlier routed top, against the top's 1.0% share
(*Slice to GDS: first detailed route of the top*). The same figures come
from OpenROAD's solver on the rebuilt top's tree-stage database, whose grid
is the one that routing keeps, with every bank at 72.388 mW, the power of
the bank's own sign-off run. The average drop over all instances is 73 uV,
so the grid at large is not the cause.

Cause
-----

The solver joins an instance's current to one node at the centre of each of
its supply pin shapes. A bank's pins are 35 M6 straps across its width, so
its 103 mA enters the top's grid at 35 points, about 3 mA at each, and the
whole of that current passes the few M6 to M7 via arrays nearest to each
centre. In the bank, the current reaches each strap from the M5 straps
below it every 5.4 um along its length, so the top's grid carries it
through all 28 or so M7 crossings of each strap.

Check
-----

``make ir-top`` (``scripts/ir_top.tcl``) runs the same solver on the top,
with each bank at the power of its own sign-off run, the top's own cells at
OpenROAD's default activity, and each bank supply strap also given as
segments of 10.8 um, the top's M7 strap pitch. It fails above the top's
share in the locked limits. On the tree-stage database of the rebuilt top
(``build/llc_slice``, ``4_cts.odb``) with the routed bank's sign-off report
(``build/signoff/llc_bank/report.json``)::

   llc_bank VDD: 35 pin shapes, 945 segments added
   llc_bank VSS: 35 pin shapes, 945 segments added
   PASS ir_top VDD: 0.30% (2.10 mV) at wire76680, limit 1.0%, 86641 instances
   PASS ir_top VSS: 0.54% (3.76 mV) at wire79645, limit 1.0%, 86641 instances

With ``IR_TOP_SEGMENT_UM=0`` the pins stay whole, as in the command, and
the check fails with the command's figures::

   FAIL ir_top VDD: 1.53% (10.70 mV) at u_bank_1, limit 1.0%, 86641 instances
   FAIL ir_top VSS: 1.49% (10.43 mV) at u_bank_7, limit 1.0%, 86641 instances

With the current along the pins, the worst drop is in the hub's buffers in
the spine, and the banks' pins lie within 0.5 mV of their rails. Together
with the bank's own 1.13% the drop from the top's pins to a bank's cells is
at most 1.67%, against 2.5%.

=========================  ===========  ===========  ==========
figure                     VDD          VSS          limit
=========================  ===========  ===========  ==========
command, pins whole        1.53%        1.49%        1.0%
pins in 10.8 um segments   0.30%        0.54%        1.0%
bank's own (command)       1.13%                     1.5%
=========================  ===========  ===========  ==========

On the routed top of *Both levels again from an empty build, with the
remote-register branches* (``6_final.odb``), ``make ir-top`` read::

   PASS ir_top VDD: 0.33% (2.34 mV) at wire78714, limit 1.0%, 588634 instances
   PASS ir_top VSS: 0.54% (3.81 mV) at wire79645, limit 1.0%, 588634 instances

Not checked
-----------

- The top's own cells had default activity, not the workload's.
- The segments draw equal current from every part of a strap. The bank's
  real draw follows its cells, which the bank's own run covers.
- The command's ``ir`` item stays open, under a ``tool:`` reason.
