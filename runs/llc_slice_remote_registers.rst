Remote registers on branches of their own
==========================================

The top's tree stage of the rebuild (``runs/llc_rebuild_head_gates.rst``)
clocked the reset register of bank 6 261 ps after the mean register, and
the routed top before it failed the port registers' skew on the same
registers (``u_reset_control.bank_rst_n[1]`` at 1,183 ps against a mean of
950.5 ps). We read the clock path of ``bank_rst_n[6]`` in ``4_1_cts.odb``
at SS with placement parasitics (``report_checks -format
full_clock_expanded``)::

   21   79.8  100.0   50.4 2100.5 ^ clkbuf_4_11__f_core_clk_regs/Y
   11   29.2   40.3   63.5 2163.9 ^ clkbuf_leaf_132_core_clk_regs/Y
    1   14.5   19.9   42.6 2206.5 ^ wire78518/Y (BUFx12f_ASAP7_75t_SL)
    1   24.6   18.5   33.9 2240.3 ^ wire78517/Y (BUFx16f_ASAP7_75t_SL)
             131.5   39.1 2279.4 ^ u_reset_control.bank_rst_n[6]$_DFF_P_/CLK

Cause
-----

The reset registers of the outer banks stand beside their banks' pins,
at 164 um and 1,080 um across the die, while the rest of their leaves sit
in the hub. The tree builder balances the leaf at its cluster and then
splits the long leaf wire with two buffers (``-repair_clock_nets``), which
adds 80 ps and a clock-pin slew of 131.5 ps after balancing. These
registers head the top's scan chains, so they are port registers too.

Fix
---

The tree hook (``flow/llc_slice/cts_remote.tcl``, sourced by
``cts_tree.tcl``) looks for registers whose clock comes more than 40 ps
after the mean (``LLC_REMOTE_CLOCK_PS``), groups those within 30 um of one
another and moves each group onto a branch of its own:

- the tap is the deepest tree buffer with at most four loads that leads
  the mean by 42 ps for every 100 um to the group, plus 15 ps;
- a ``BUFx12_ASAP7_75t_L`` repeater every 100 um on the straight line to
  the group, then delay stages beside the group until it is within 15 ps
  of the mean;
- the buffers left without loads on the old leaf wire are removed.

A trial session on the rebuild's ``4_1_cts.odb`` tuned the lead per
repeater (a first lead of a flat 120 ps left banks 6 and 7 at +47 ps).

Results
-------

The tree stage ran again in ``build/llc_slice_x`` from the rebuild's
placement, with the same sources apart from the hook. The hook found six
registers in three groups::

   remote u_reset_control.bank_rst_n[0]$_DFF_P_/CLK 1058.6 ps (mean 1049.3 ps), 3 repeaters
   remote u_reset_control.bank_rst_n[6]$_DFF_P_/CLK 1076.3 ps (mean 1049.3 ps), 4 repeaters
   remote u_response_arbiter.waiting[29]$_SDFFE_PN0P_/CLK 1042.6 ps (mean 1049.3 ps), 1 repeaters

The port registers' offsets from the mean register arrival were measured
at SS on placement parasitics with the tree stage's database
(``4_cts.odb``), on the 2,658 registers that timing paths join to a port
other than the clocks, ``scan_en`` and ``test_mode``:

==================================  ================  ================
figure                              rebuild           with branches
==================================  ================  ================
port registers, earliest            -55.6 ps          -43.9 ps
port registers, latest              +128.5 ps         +37.2 ps
port registers over 58.8 ps         3                 0
hold after the tree, before repair  -233.1 ps         -96.4 ps
setup after the tree                -1,046.9 ps       -1,046.9 ps
setup at the end of the stage       -255.7 ps         -271.6 ps
hold at the end of the stage        +9.8 ps           +9.6 ps
hold buffers                        4,247             4,547
hold repair                         1,113 s           1,272 s
SLVT share                          16.2%             16.2%
==================================  ================  ================

Both stages end on the request ports into the bus registers
(``bus_data[119]`` and ``bus_byte_en[43]``). Setup repair is bounded at 150
moves in both, and the 16 ps between them is within what that bound
leaves to chance, since the branches touch no register on those paths.
The hold repair's worst endpoint stayed at ``bank_rst_n[6]/SI``, driven by
``scan_in[31]`` through its input buffer (-67.0 ps from its tenth move,
against -185.4 ps in the rebuild) while it mended the other 3,226
endpoints, so the branches did not shorten the repair. Its buffer count
is set by those other endpoints.

Global route
------------

The slice's global-route stage then ran on this tree (``make -f
flow/llc_slice/Makefile grt``, 4 threads, with M7 kept whole as in
``runs/llc_slice_edge_crossings.rst``). Its pre-route repair split the
same 748 long wires with the same 1,594 buffers as on the rebuild's tree.
Figures with global-route parasitics, against the rebuild's tree routed
the same way:

=============================  ==================  ==================
figure                         rebuild's tree      with branches
=============================  ==================  ==================
overflow                       0                   0
setup after pre-route repair   -232.5 ps           -233.8 ps
setup, SS                      -100.3 ps           -96.6 ps
setup TNS, SS                  -84.6 ns            -69.8 ns
hold                           -10.0 ps            -10.2 ps
=============================  ==================  ==================

The database is ``5_1_grt.odb`` in ``build/llc_slice_x``, not yet routed
in detail.

What was not run
----------------

- The skew figures are the tree stage's estimate with clock wires on M5.
  The routed top showed larger offsets than its estimate, and this tree
  has not been routed.
- The hook's search for late registers times every register after each
  edit, which took the tree step from about 10 to 26 minutes.
