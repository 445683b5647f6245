First synthesis of the bank
===========================

The bank was synthesized at full size with the project's ORFS settings
(``flow/llc_bank/config.mk``: hierarchical Yosys through the slang front
end, ``-noabc``, no adder map, slow-corner libraries with LVT, RVT and SLVT,
``DFFHQx4`` barred). Two runs were made from the same RTL (commit
``d92ce89``), one with the default of ``ECC_LANES`` at 8 and one with a copy
whose default was set to 4. Counts come from each run's ``synth_stat.txt``
and from the cells of its ``1_2_yosys.v``.

==============================  ===========  ===========
item                            8 lanes      4 lanes
==============================  ===========  ===========
cells with the 13 macros        103,151      101,823
standard cells in the netlist                101,810
flops                                        15,441
clock gates                                  9
buffers and ties                             9,243
SLVT share                                   31.1%
standard-cell area                           11,967 um2
==============================  ===========  ===========

The decode lanes cost about 330 cells each, so 4 lanes come nearest the
sheet's estimate of 27,000 cells, and ``ECC_LANES`` is set to 4. The whole
bank lies far above that estimate, and above the limit of the size check
(1.5 times the planned 54,000 cells, buffers and ties aside). The count is
set by storage, not by decode:

==============================  ========
unit (cells with submodules)    cells
==============================  ========
input entries                   18,636
response queue                  21,669
memory-side queue               12,445
set state                       10,067
tag array and decoders          9,656
lookup (L2)                     6,791
data array and encoders         4,404
decode lanes                    3,593
==============================  ========

ASAP7 has no flip-flop with an enable, so each enabled register bit costs
a flop and a 2:1 mux, and the queues' read muxes add about three cells per
stored bit. The next step restructures the storage (clock-gated entries,
one-hot read selects) without changing any cycle at the bank's ports.

The SLVT share of 31.1% is already near the limit of 32% before any
timing repair, which the flow has to hold.
