RTL coverage of the bench runs
==============================

``signoff run signoff/NAME.toml --only coverage -j 2`` measures line and
branch coverage of the RTL over the ten bench runs of each level. The bar
is 90% of lines and 90% of branches. Both levels passed it before this
work, and every point left was in the bank.

================================  ===================================  ======  ========
level and state                   run folder                           lines   branches
================================  ===================================  ======  ========
slice, before                     ``build/h_tb/base_tree/build/        98.76%  96.29%
                                  cov_slice_before``
bank, before                      ``build/h_tb/base_tree/build/        98.15%  94.27%
                                  cov_bank_before``
slice, new stimulus only          ``build/h_tb/cov_slice_noexcl``      99.44%  96.82%
slice, after                      ``build/h_tb/cov_slice``             100.0%  100.0%
bank, after                       ``build/h_tb/cov_bank``              100.0%  100.0%
================================  ===================================  ======  ========

Before, ``coverage/uncovered.txt`` listed the same 16 points at both levels:

* ``llc_bank_entries``: a fill that frees a waiting request entry, the
  ``outcome_wait_fill`` arm, the credit select on ``bus_credit``, both
  ``kill_here`` arms and the arm after ``outcome_done``;
* ``llc_bank_issue``: the ``replay_config`` arm of the space check;
* ``llc_bank_lookup``: the nine selects of the last-write bypass on
  ``same`` and ``changed``.

Cause and fix
-------------

The first three points belong to a READ that meets a double tag error in
another way of its set and then misses. The interface specifies that its
FILL's DATA carries the flag, but the bench had left the case out. The
reference model now keeps the flag for that FILL, and the ``errors`` run
has the case in both domains (bank 5, set 27). It passes on the committed
RTL, and the three points are reached.

The other points cannot be reached from the ports while the bank is built
with ``ECC_LANES`` = 4. The issue unit then starts an operation only while
L1 is empty, so operations are always two cycles apart:

* L1 never holds an operation when L2 replays, so a kill finds no entry
  to drop (``kill_here``).
* A CFG_READ checks no tags and is issued again only after a kill, so
  ``replay_config`` is never 1.
* The last-write bypass serves an operation one cycle behind another of
  its set, so ``same`` and ``changed`` are never 1. The set-state flops and
  the tag write buffer serve the operation two cycles behind.

The arm after ``outcome_done`` is never taken at any lane count. An L2
outcome of a request is a replay or a live result, and a live result is
merge due, second pass due or done. These four groups stand as
``[[coverage.exclude]]`` entries with their reasons in both sign-off
configurations. signoff printed, at the slice::

   PASS  coverage     9 of 9 items passed, 136 s
         note: 4 of 542 points left out, in llc_bank_entries: ...
         note: 2 of 542 points left out, in llc_bank_entries: ...
         note: 4 of 542 points left out, in llc_bank_issue: ...
         note: 18 of 542 points left out, in llc_bank_lookup: ...

With the new stimulus, ``signoff run signoff/llc_slice.toml --only mutants
-j 2`` (``build/h_tb/mut``, 30 min) still passed its bars with 28 of 30
mutants over all modules and 18 of 20 in control logic caught. The control
survivors were ``fill_first`` stuck at 0 in ``llc_bank_entries`` and a bit
of ``clear_set`` inverted in ``llc_bank``.

On the RTL with the gates of eight flops and the free entries loading the
bus (``95d53a1``), ``make ci-function`` (``build/signoff/ci_slice``) passed
coverage at both levels (545 points at the slice, the same four exclusions)
and the slice's mutants with 27 of 30 caught over all modules and 18 of 20
in control logic, on a redrawn set. The survivors were::

   survivor 3 (all): llc_secded29_dec.sv:26, a tag decoder's syndrome bit 2 stuck at 0
   survivor 16 (all): llc_memory_output.sv:69, push_popped stuck at 1
   survivor 23 (all): llc_fill_buffer.sv:60, send stuck at 1 in the last-pick select
   survivor 93 (control): llc_bank_entries.sv:394, fill_first stuck at 0
   survivor 109 (control): llc_bank.sv:91, clear_set bit 2 inverted

None of them has a new test yet.

Limits
------

* The before runs were made on a copy of the working tree, with the
  committed bank RTL. The after runs were made on the working tree with the
  bank's fix of M-1 in progress and other hub changes uncommitted, so the
  two sides are not on the same RTL.
* An exclusion takes out the whole line, so the covered arm of each of
  those selects is dropped as well (28 of 542 points at the slice).
* The bypass exclusions hold for ``ECC_LANES`` = 4 only. A build with 8
  lanes must drop them and test the bypass, since it is the set-state loop.
* The fix of M-1 adds a select on ``way_changed`` inside an expression,
  which the tool did not list as a branch, so it is not measured.
* Bank coverage with the new stimulus and no exclusions was not measured
  separately.
