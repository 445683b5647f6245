Slice placement with late selects and edge buffers
==================================================

The slice top on main (commit ``0aec34c``) missed setup at SS by 525 ps
after placement, on ``mem_ready`` into the memory-side head register. We
changed the hub's RTL and the top's placement hooks in four steps, each
placed with the same flow and the same bank views, and read each placed
database with one OpenROAD session at SS in ``func`` (placement
parasitics, ideal clocks). All RTL steps are port-trace identical to the
first passing RTL over the ten runs (``scripts/compare_rtl_traces.sh``).

Changes
-------

1. ``mem_ready`` and the banks' credits reach the registers through kept
   2:1 selects (``llc_late_select``), and the bank bus through kept one-hot
   selects, so synthesis cannot fold them into the logic ahead. The
   memory-side head register loads through eight clock gates whose enables
   take ``mem_ready``, in place of a 576-bit select (commit ``39f2c00``).
2. The port buffers of the north and south pins move into the 13 um strips
   between the banks and the die edge, in front of their pins, inputs as
   ``BUFx12f``. ``mem_ready`` moves beside the clock pins at mid-width.
   Each top scan output leaves through a buffer at its pin, and the two
   activity pins get registers of their own (commit ``b551cb8``).
3. The bus decision is settled per bank ahead of the incoming header, with
   one kept copy of the decision and the selects for each of the eight bus
   words (commit ``db5aed1``, +2,463 cells).

Results
-------

==========================================  ==========  ==============================
step                                        WNS (ps)    worst group
==========================================  ==========  ==============================
main (0aec34c)                              -525.4      ``mem_ready`` to the head
1, late selects and head gates              -386.0      request header to the bus
2, edge buffers, scan output buffers        -285.1      request header to the bus
3, bus decision per bank and word           -337 [1]    fill credits to the fill pick
==========================================  ==========  ==============================

[1] Placed on its own copy with the earlier bank views. The request
header's path fell from -386 to -110 ps there, and the banks' fill credits
into the fill pick became the worst path.

The memory side met after step 1 except ``mem_data`` (-93 ps), the scan
outputs (-196 ps in ``func``) after step 2, and the activity pins after
their own registers.

Bank views and the clock tree
-----------------------------

Views written from a placed bank without its tree are not usable: with
propagated clocks its unbuffered clock net gave clock-to-output arcs of up
to 8,339 ps. Placed again with the views of the bank's tree database
(about 470 ps of insertion inside the bank, ``build/bank_b``), the slice
read -536 ps with ideal clocks at the top. Every bank-to-hub path then
carries the bank's insertion, which only the top's tree can take back by
clocking the bank pins early (their ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, 326 to 570 ps). The top's placement-stage
figure with ideal clocks therefore does not show the bank-to-hub margin,
and the slice is judged after its tree.

Global routing
--------------

The slice's own global-route stage (``make -f flow/llc_slice/Makefile
grt``) ran ten iterations on the tree database and ended with 241,985
overflows, 203,635 of them on M3 and 28,595 on M5, against 293,247 in a
two-iteration trial on the placed top. The markers lie over the north
banks between the request pins and the hub, and along the banks' pin
edges at the spine, where the banks block M1 to M6 and only M7 crosses.
With global-route parasitics the stage read setup -803 ps, TNS -2,365 ns
and hold -354 ps at SS, against -286 ps and -215.5 ps after the tree with
placement parasitics, since the detours lengthen the wires. Detailed
routing was not started.

What failed or was not checked
------------------------------

- The slice's placed WNS is not within -59 ps in any step.
- The fill credits from the far banks arrive at the hub about 500 ps after
  they leave the bank, and the fill pick then takes about 270 ps.
