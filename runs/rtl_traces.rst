Port traces against the first passing RTL
=========================================

The first RTL that passed every testbench run is commit ``f93e2f7``
(tag ``rtl-first-pass``), whose hash is kept in ``scripts/trace/reference``.
Every later RTL change must leave the slice's port traces identical to it
in every cycle of every run. ``scripts/compare_rtl_traces.sh`` builds the
bench twice with Verilator, once on the reference's ``rtl/`` and once on the
working tree, both with the current testbench, writes every port of
``llc_slice`` on each falling edge of ``clk`` and compares the two files.
Without an argument (``make rtl-traces``, which ``make signoff`` runs) the
reference is ``f93e2f7`` with the functional fixes made since then applied
as a patch (``scripts/trace/reference_fixes.patch``, the M-1 fix's RTL
diff), so that only restructuring is judged.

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
late selects and head gates (39f2c00)       10 of 10 identical
activity pins on own registers (b551cb8)    10 of 10 identical
bus decision per bank and word (db5aed1)    10 of 10 identical, and a
                                            Yosys equivalence check of the
                                            old and new steering proved
                                            all 19,681 points
M-1 fix in the bank (25e3444)               9 of 10 identical; ``errors``
                                            differs from cycle 8112
gates of eight flops on port-driven         11 of 11 identical against
enables, both levels                        ``7d2a5cf``
bank entries load the bus while free        11 of 11 identical against
(gates opened by the valid bit)             ``7d2a5cf``
==========================================  ===============================

The M-1 fix is a change of function, not a restructuring. The first
passing RTL overwrites a newer line in the case that the ``errors`` run
now drives, and the fixed RTL sends that line to memory from cycle 8112,
so that run differs as it must. The hub changes above were compared with
the testbench from before the M-1 case, on which all ten runs of both
sides agree.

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

The gates of eight flops (``llc_gated_register``), and then the bank's
entries loading the bus while free, were each compared against the commit
before the gates, ``scripts/compare_rtl_traces.sh 7d2a5cf``, since the
first passing RTL lacks the M-1 fix. Both gave::

   PASS +test=directed: 6569 cycles identical
   PASS +test=errors: 9034 cycles identical
   PASS +test=sweep: 29600 cycles identical
   PASS +test=random +seed=1: 10708 cycles identical
   PASS +test=random +seed=2: 10761 cycles identical
   PASS +test=backpressure: 2374 cycles identical
   PASS +test=reset: 3261 cycles identical
   PASS +test=workload: 4989 cycles identical
   PASS +test=latency: 525 cycles identical
   PASS +test=stream: 6854 cycles identical
   PASS +test=counters: 822 cycles identical

Registered bank outputs
-----------------------

The hub's registers on the banks' credit, idle and ready outputs (*Slice
on registered bank outputs*) change the cycle in which a returned credit,
a drained bank or a late ready is seen. They are a restructuring for
timing, so the traces had to stay identical, and they do not. Compared
with the commit before them,
``scripts/compare_rtl_traces.sh 1980bd1``::

   FAIL +test=directed: ports differ first in cycle 1165
   FAIL +test=errors: ports differ first in cycle 564
   FAIL +test=sweep: ports differ first in cycle 11912
   FAIL +test=random +seed=1: ports differ first in cycle 146
   FAIL +test=random +seed=2: ports differ first in cycle 404
   FAIL +test=backpressure: ports differ first in cycle 96
   FAIL +test=reset: ports differ first in cycle 130
   PASS +test=workload: 4989 cycles identical
   PASS +test=latency: 525 cycles identical
   FAIL +test=stream: ports differ first in cycle 96
   FAIL +test=counters: ports differ first in cycle 96
   exit 1

With only the fill credit, idle and ready registered, ``backpressure``
first differed in cycle 543 and ``stream`` in cycle 112, and ``counters``
was identical; the request credit moved them to cycle 96. Every run still
passes its own checks against the reference model in the bench, with the
same throughput and latency figures.

Head register gates
-------------------

The memory-side head register loads through ``llc_gated_register``, 72
gates of eight flops, in place of eight gates of 72 flops (commit
``03f6bee``). Compared with the commit before it,
``scripts/compare_rtl_traces.sh HEAD build/trace_head`` on ``b1c7db3``
with the change in the tree::

   PASS +test=directed: 6582 cycles identical
   PASS +test=errors: 9829 cycles identical
   PASS +test=sweep: 29604 cycles identical
   PASS +test=random +seed=1: 10671 cycles identical
   PASS +test=random +seed=2: 10844 cycles identical
   PASS +test=backpressure: 2879 cycles identical
   PASS +test=reset: 2999 cycles identical
   PASS +test=workload: 4989 cycles identical
   PASS +test=latency: 525 cycles identical
   PASS +test=stream: 6854 cycles identical
   PASS +test=counters: 867 cycles identical

First passing RTL with the functional fix
-----------------------------------------

The comparison against the first passing RTL had not been run since the
M-1 fix. With that fix applied to ``f93e2f7`` as a patch, ``make
rtl-traces`` on ``52de244`` (the RTL of ``03f6bee``) gave::

   reference: f93e2f74e87a53b9ada903d6fb48d8b1a48dde6a with scripts/trace/reference_fixes.patch
   FAIL +test=directed: ports differ first in cycle 1165
   FAIL +test=errors: ports differ first in cycle 564
   FAIL +test=sweep: ports differ first in cycle 11912
   FAIL +test=random +seed=1: ports differ first in cycle 146
   FAIL +test=random +seed=2: ports differ first in cycle 404
   FAIL +test=backpressure: ports differ first in cycle 96
   FAIL +test=reset: ports differ first in cycle 130
   PASS +test=workload: 4989 cycles identical
   PASS +test=latency: 525 cycles identical
   FAIL +test=stream: ports differ first in cycle 96
   FAIL +test=counters: ports differ first in cycle 96
   rc 1

These are the cycles of *Registered bank outputs* above, run for run.
The RTL of ``1980bd1``, the commit before those registers, against the
same patched reference (a work tree of ``52de244`` with the script and
patch of ``a1cc4d5`` and ``rtl/`` taken from ``1980bd1``) gave 11 of 11
runs identical::

   PASS +test=directed: 6569 cycles identical
   PASS +test=errors: 9822 cycles identical
   PASS +test=sweep: 29600 cycles identical
   PASS +test=random +seed=1: 10708 cycles identical
   PASS +test=random +seed=2: 10761 cycles identical
   PASS +test=backpressure: 2907 cycles identical
   PASS +test=reset: 3261 cycles identical
   PASS +test=workload: 4989 cycles identical
   PASS +test=latency: 525 cycles identical
   PASS +test=stream: 6854 cycles identical
   PASS +test=counters: 822 cycles identical

So the patch stands for the M-1 fix in full, every restructuring before
``10e9003`` keeps the traces, and the registers are the only cause of the
difference. The
target is missed: the hub's registers on the banks' credit, idle and ready
outputs are a restructuring for timing, and they move the cycle in which a
returned credit, a drained bank or a late ready is seen at the ports. The
miss stands in ``signoff/pending`` under ``rtl_traces``.

