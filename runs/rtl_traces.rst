Port traces against the first passing RTL
=========================================

The first RTL that passed every testbench run is commit ``f93e2f7``
(tag ``rtl-first-pass``), whose hash is kept in ``scripts/trace/reference``.
Every later RTL change must leave the slice's port traces identical to it
in every cycle of every run. ``scripts/compare_rtl_traces.sh`` builds the
bench twice with Verilator, once on the reference's ``rtl/`` and once on the
working tree, both with the current testbench, writes every port of
``llc_slice`` on each falling edge of ``clk`` and compares the two files.

Changes checked so far:

==========================================  ===============================
change                                      result
==========================================  ===============================
bank storage behind clock gates             identical on the bank's own
                                            smoke bench, 3 seeds, 4 and 8
                                            lanes (before the first pass)
request entries with shallow load enables   8 of 8 runs identical
hub outputs and bus from registers          10 of 10 runs identical under
                                            the current testbench
==========================================  ===============================

The script was seen to fail on a bad input: a copy of the tree whose
memory-side mux wrote the inverted epoch into every READ gave::

   FAIL +test=directed: ports differ first in cycle 100
   FAIL +test=errors: ports differ first in cycle 216
   FAIL +test=random +seed=1: ports differ first in cycle 101
   FAIL +test=random +seed=2: ports differ first in cycle 104
   FAIL +test=backpressure: ports differ first in cycle 337
   FAIL +test=reset: ports differ first in cycle 101
   FAIL +test=workload: ports differ first in cycle 100
   FAIL +test=latency: ports differ first in cycle 100
   exit 1

A first version of the script also archived the reference's testbench, so
runs added later (``sweep``, ``stream``) stopped early on the reference
side and compared as different. Both sides now take the current testbench.
