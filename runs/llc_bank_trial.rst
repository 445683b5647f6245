Bank trials through placement
=============================

The bank was taken from synthesis through floorplan, global placement,
repair and detailed placement twice, with the project's own floorplan, pin,
grid and scan scripts. The first trial showed a bank far larger than
planned, with chains too long for 32 ports. The second ran on the RTL with
its storage behind clock gates and 56 chains, and meets every floorplan and
scan target. In both, only the request inputs miss timing.

Runs
----

The RTL was being edited during the runs, so each took a copy of
``rtl/common`` and ``rtl/bank`` and named it in ``VERILOG_FILES`` on the
command line::

   make -f flow/orfs.mk bank-place VERILOG_FILES="..."

- Trial A: the 4-lane RTL of the record *First synthesis of the bank*,
  before its storage went behind clock gates. The copy's ``SHA1SUMS`` file
  hashes to ``e97c1f4b``. It ran with ``LLC_SCAN_MAX_LENGTH=600`` so that
  the stitch step would build its chains of 483 flops and placement could go
  on. Its folders are kept in ``build/llc_bank/trial_e97c1f4b``.
- Trial B: the RTL of commit ``e66d848`` (56 chains per bank), in
  ``build/llc_bank``. No override.

Both ran on 8 threads, A in 33 minutes and B in 27, most of it in global
placement (823 s in A).

============================  ==============================================
stage                         settings
============================  ==============================================
synthesis                     slang, hierarchical, ``-noabc``, no adder map,
                              WC libraries, LVT (flops) with RVT and SLVT,
                              ``DFFHQx4`` barred on make's command line
corners                       slow and fast, SRAMs' typical view in both
floorplan                     outline from ``scripts/llc_bank_floorplan.py``
                              at 52%, macros by slot, pins by interface
scan                          DFFHQN to SDFH swap after floorplan, one chain
                              per ``scan_in`` port, stitched by location
                              after the skip-io placement
grid                          M1 and M2 rails, M5 and M6 straps at 5.4 um,
                              M6 pins, M5 dropped on the SRAMs' M4 bars
placement                     density 0.50, timing and routability driven,
                              routing on M2 to M6
============================  ==============================================

Size
----

The first synthesis of the real bank in this flow, from RTL that was still
being written and with 8 lanes, gave 94,347 cells with the 13 macros,
14,369 flops, 9 clock gates and 11,310 um2 of standard cells.

==============================  ==============  ==============
item                            trial A         trial B
==============================  ==============  ==============
cells in ``1_2_yosys.v``        101,823         67,411
clock gates                     9               354
flops (SDFH after the swap)     15,441          15,444
standard-cell area at start     12,306 um2      9,458 um2
die                             308.880 x       295.488 x
                                193.320 um      182.520 um
far-row channels                26.2 um         23.5 um
placed standard cells           105,618         71,630
placed standard-cell area       13,951 um2      11,069 um2
taps and end caps               7,042           6,640
SLVT share, placed              24.1%           24.0%
utilization, placed             51.4%           51.5%
scan chains                     32 of 468-483   56 of 264-276
==============================  ==============  ==============

Cell counts include the 13 macros. The area at start is the database's
(LEF sizes) at the start of the floorplan. The script derives the outline
from it, with the scan flops' extra 0.073 um2 each and 5% for placement
repair, over the 15,987 um2 of macros, and keeps the slice's 2.5:1 outline
with its channels and spine. The plan's 260 x 153 um assumed 4,700 um2 of
cells. With trial B's bank the slice comes to about 1,222 x 491 um.

Timing at SS
------------

``flow/llc_bank/report_placed.tcl`` read ``3_place.odb`` with the slow
libraries only, the sign-off SDC of each mode, placement parasitics and
ideal clocks.

==============================  ==============  ==============
figure (func unless named)      trial A         trial B
==============================  ==============  ==============
WNS                             -276.9 ps       -243.2 ps
TNS                             -427.5 ns       -334.0 ns
violating endpoints             3,282           2,400
worst register to register      -89 ps          +40.1 ps
worst output                    +32 ps          +7.0 ps
worst hold slack                +38.2 ps        +36.9 ps
shift WNS                       +2,811 ps       +2,849 ps
==============================  ==============  ==============

The worst paths start at ``req_valid`` and the request bus, which enter the
entries unregistered, as the interface specifies. With 764 ps of the period
outside the bank, 377 ps remain for the entry select and its fan-out to the
entry registers. Trial A::

   req_valid (in)                               805.8
   u_entries/_21788_/Y (OR3x4_ASAP7_75t_R)     1005.0
   u_entries/place27460/Y (BUFx5_ASAP7_75t_L)  1234.5   fanout 41
   u_entries/request_id[31]$_DFFE_PP_/D        1394.3   slack -276.9

In trial B the same path ends at ``u_entries/g_request[2].data[56]`` with
-243.2 ps. Its worst register-to-register path runs from
``l2_request_index[1]`` to the write data of a check macro, with +40.1 ps.
In trial A it ran from ``l2_same_set`` through the L2 lookup into the
memory-side queue's header, with -89 ps.

Trial A's own flow report (both corners, flow SDC) gave TNS -921.8 ns.
Read at SS alone, that SDC gave 13,745 violating endpoints against 3,282
with ``scan_en`` held low: the shift enable, with 764 ps outside and an
unbuffered net to 15,441 SE pins, missed by up to 185 ps at the 1,176 ps
period. ``constraints/llc_bank_flow.sdc`` now gives ``scan_en`` an arrival
at the clock edge, and trial B's flow report gives the functional mode's
TNS of -334.0 ns.

Congestion
----------

Trial A's global placement ended with a routability-weighted congestion of
1.27. Global routing of its placed database on M2 to M6 (10 congestion
iterations, the ideal clock net routed as a signal) ended with overflow::

   Layer   Resource    Demand   Usage (%)   Total Overflow
   M2       1120320    541287     48.32%      492
   M3       1505894    755315     50.16%       76
   M4       1159831    489886     42.24%     2028
   M5       1284357    293837     22.88%      131
   M6        966845    333357     34.48%      893
   Total    6037247   2413682     39.98%     3620

Of the 3,620 overflows, 2,600 lie in x from 90 to 150 um and y from 60 to
150 um, around the check pair in the middle of the far row. The lines of
all ten data and check macros run across the row to the decode and the
queues near the centre. Over the macros only M5 and M6 are free, so that
traffic is horizontal on M6 above the row and on M2 and M4 in the channels.
Trial B was not routed.

Picture
-------

``runs/llc_bank_placed.png`` is trial B's ``3_place.odb`` drawn by
``scripts/layout_picture.py``: macros blue, flops dark grey, other cells
light grey, pins red. The data and check pairs stand on the north edge
with their channels, the tag pair and the counter file mid-bank. The
entries and queues fill the south half. The channels of the far row stay
nearly empty, because storage and not decode is most of the bank.

What failed or was not checked
------------------------------

- The request inputs miss by 243 ps at a budget of 65% outside.
- Trial A's chains were 468 to 483 flops long against 300, and
  ``scripts/check_floorplan.py`` failed them. Trial B passes every item of
  it.
- pdngen reported 109 M4 to M5 vias that it could not place (PDN-0110, in
  both trials), where an M5 strap straddles the edge of two data macros.
  ``check_power_grid`` on trial A's ``3_place.odb`` then found every shape
  of VDD and VSS connected (PSM-0040). IR drop was not run.
- Trial A's global routing overflowed (3,620), and no other layer
  adjustment was tried. Trial B was not routed.
- No clock tree, hold repair or detailed routing was run, so hold was seen
  only with ideal clocks.

What we would change
--------------------

- Register the request bus at the bank's pins, or give ``req_`` inputs a
  smaller budget outside the bank. Either is an interface change.
- Keep each group's decode lanes in its own pair channels, or put the
  check pair at the row's end, so that fewer lines cross the centre of the
  far row.
- Shift the M5 strap offset so that no strap straddles a macro edge.
