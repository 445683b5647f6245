Bank congestion and the far row
===============================

The first global route of the bank's clock-tree database (RTL of commit
``0aec34c``) ran its overflow iterations for over 40 minutes without
converging, so we stopped it and routed the same placements again in a
scratch session (``global_route -congestion_iterations 2 -allow_congestion``
on M2 to M6, non-default rules taken off, 3 to 6 threads). Each figure
below is the total overflow of the final congestion report.

Cause
-----

Of the 16,275 overflows on the placed bank, almost all lay in two columns
over the data macros next to the middle of the far row (x from 100 to 120
um and from 170 to 200 um, y from 80 to 150 um). They were horizontal, on
nets named ``u_data_array/group_line``. Group 0 (ways 0 to 3) stood in the
west half of the far row and group 1 in the east half, and the L3 register
selects between the two groups bit by bit. Every one of the 1,152 lines
therefore ran toward the middle of the bank. Over a macro only M5 and M6
are free, and M6 is the only horizontal layer there::

   Layer   Resource   Demand   Usage (%)   Total Overflow
   M2        963118   374218      38.85%             3264
   M4       1008225   407881      40.46%             9863
   M6        875224   397642      45.43%             2973
   Total    5289097  1985111      37.53%            16275

Widening the channel between the tag macros from 16 to 40 um, to let the
middle of the far row reach the south half, changed little (16,538 before,
16,275 after).

Fix
---

Each mirrored pair of the far row now holds the same 128 bits of both
groups (``g_group[0].g_part[k]`` and ``g_group[1].g_part[k]``), and the
check pair stays in the middle. The group select and the write data for
those bits then sit under their own pair, and only the selected line goes
on to the decode, through the cell rows below the far row. The RTL is
unchanged. The bank's global routing keeps 15% of each layer back in
place of the platform's 25%.

==============================================  ==========  ==========
placed bank, global route                       overflow    WNS (ps)
==============================================  ==========  ==========
groups side by side, 16 um tag channel, 25%     16,538      -35.7 [1]
groups side by side, 40 um tag channel, 25%     16,275      -45.5
pairs hold both groups, 40 um, 25%              2,171       -126.4
pairs hold both groups, 40 um, 15%              212         -126.4
==============================================  ==========  ==========

[1] ``runs/llc_bank_inputs.rst``, RTL before the M-1 fix. WNS is the
placed slack at SS in ``func`` from ``flow/llc_bank/report_placed.tcl``.

The worst placed paths of the last two rows start at ``rst_n``, whose
tree reaches several thousand synchronous resets. With the 65% port
budget the bank kept 411 ps for it. The top's last reset register stands
next to each bank's reset pin, so the bank's ``rst_n`` budget outside is
now 15% (see *Timing budgets* in the plan), which the clock-tree stage
reads. Read again with that budget, the same placed database gives a WNS
of -19.5 ps and a TNS of -1.37 ns, worst into the request entries'
clock-gate enables.

What was not checked
--------------------

- The overflow figures come from two congestion iterations on placed
  databases, with the clock nets routed as signals. The flow's own global
  route runs after the clock tree, with its hold buffers.
