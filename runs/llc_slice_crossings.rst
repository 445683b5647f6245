Slice crossings with the response header's zero bits named
==========================================================

The slice's ``static`` crossing entry for the banks' response headers now
names bits 20 to 31 alone (``u_bank_*.rsp_header[20]`` to ``[31]``), as
the bank's own sign-off file does. Written with the bus's name it covered
all 32 bits of every bank, so kind, id and both error flags would have
left the crossing check had they ever been read as asynchronous.

The check needs a slice netlist and the bank's timing views, and no routed
top was at hand, so it ran on the synthesized and floorplanned top of
``a1cc4d5`` with the views of the bank's global placement (``make
bank-views`` on ``3_3_place_gp.odb``, as in CI), through a copy of the
sign-off file whose ``odb`` is ``2_floorplan.odb``
(``signoff run build/cross/llc_slice.toml --only crossings -j 4``)::

   PASS  crossings    4 of 4 items passed, 42 s
           pass clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC
           pass unlisted/func: 0 crossings with no [[crossing]] entry
           pass reset/rst_n: 1 crossings
           pass static/u_bank_*.rsp_header[20]: 96 crossings
           note: listed with a reason, and not verified: static/u_bank_*.rsp_header[20]

The 96 crossings in ``crossings/crossings.tsv`` are bits 20 to 31 of the
eight banks, eight of each. The other 160 bits of each bank are timed by
the bank's views against ``clk``, and none of them is a crossing.

A copy of the file that leaves ``rsp_header[31]`` out of the entry failed
as it should::

   FAIL  crossings    3 of 4 items passed, 51 s
           fail unlisted/func: 8 crossings with no [[crossing]] entry: u_bank_0.rsp_header[31] (asynchronous) to u_response_arbiter.rsp_header[31] (clk), ...

Not checked here: the routed top's netlist, whose scan chains and clock
tree the floorplanned one lacks. The crossings of the earlier routed top
are in *Slice to GDS: first detailed route of the top*.
