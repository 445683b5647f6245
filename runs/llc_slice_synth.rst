First synthesis of the slice top
================================

The top was synthesized on its own, with ``llc_bank`` as a black box read
from the bank's Liberty view and the SRAMs left inside the banks. The run
is ``make -f flow/llc_slice/Makefile synth`` (Yosys through the slang
front end, slow-corner libraries, LVT, RVT and SLVT allowed), and the
figures below come from its ``synth_stat.txt``.

Counts
------

=========================  =========  ============================
item                       count      note
=========================  =========  ============================
top cells                  25,928     the eight banks not counted
flops                      8,773      all ``DFFHQNx1`` (LVT)
clock gates                12         ``ICGx1`` through the wrapper
standard-cell area         4,414 um2
SLVT share                 17.9%      LVT 36.5%, RVT 45.6%
=========================  =========  ============================

The plan expected about 21,000 cells and 9,500 flops from the top's
structure, against the sheet's 16,000. The count lies between the plan's
figure and the locked planned size of 32,000. Most of the cells are the
512-bit AND-OR line muxes of the response and memory paths (4,441
``AO22x1`` and 2,282 ``OA22x2``) and the inverters on the ``QN`` outputs
of the flops.

With 36 chains the top's flops give chains of at most 244, within 300.

Findings
--------

- The bank reset pipeline ends in one register per bank in the RTL, but
  synthesis merged the eight equal registers into one
  (``u_reset_control.bank_rst_n[0]``), which now drives all eight bank
  reset pins across the slice. The registers need a keep attribute if each
  copy is to sit at its own bank.
- The bank chains end on the banks' scan ports, and the top ties their
  inputs low and leaves their outputs open. Until they reach slice ports,
  no bank chain can be shifted from outside.

Not checked
-----------

Synthesis reports no timing of its own here. The placed timing is in the
slice's placement trial record.
