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

None of them had a new test then. They are answered under *Mutant survivors*
below.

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

Mutant survivors
----------------

The mutation check drew 13 survivors on ``95d53a1``: five in the slice's
own draw and eight in the bank's. We read each mutated line against the
interface note and either added stimulus and checks that catch it or
worked out why no port trace can differ. The RTL is unchanged, and the
draws stay the same, since they follow the text of each expression.

===================  ========================  ==============================  ==========  ==========
level                bench                     run folder                      all         control
===================  ========================  ==============================  ==========  ==========
slice, before        as on ``main``            ``build/signoff/ci_slice``      27 of 30    18 of 20
slice, after         with the new tests        ``build/signoff/mut_slice``     28 of 30    19 of 20
bank, before         as on ``main``            ``build/signoff/                26 of 30    16 of 20
                                               mut_bank_before``
bank, after          with the new tests        ``build/signoff/mut_bank``      26 of 30    18 of 20
bank, own bench      with ``llc_bank_tb``      ``build/h_bench/mutants``       26 of 30    19 of 20
===================  ========================  ==============================  ==========  ==========

Caught by new tests
~~~~~~~~~~~~~~~~~~~

=======  ==========================================  ======================================
mutant   change                                      test that catches it
=======  ==========================================  ======================================
23       slice, ``llc_fill_buffer.sv:60``: the last  ``backpressure``: 40 FILLs of bank 0
         pick is lost in a cycle with no send, so    on slow response credits, where a FILL
         the round robin restarts at entry 0 and a   was passed over by 9 later ones (the
         fill in a high entry starves                limit is 8, the RTL gives 3)
93       slice, ``llc_bank_entries.sv:394``: the     the same phase. The refilled entry 0
         bank takes its fill entries in entry        always goes first and the FILL in
         order instead of the older first            entry 1 waits for the whole stream
95       bank, ``llc_bank_entries.sv:500``: the      ``errors``: three FILLs of waiting
         count of owed request credits is held at    READs reach bank 0 in the cycle in
         zero, so a credit is lost when a FILL       which a READ hit frees another entry,
         frees a waiting READ's entry in the cycle   and then a READ hit must be served
         in which another entry frees                while a FILL is held. The hit was
                                                     never served
102      bank, ``llc_bank_lookup.sv:274``: a lost    ``errors``: the memory side is stopped
         second pass is not replayed while the       and full when a two-pass WRITE in
         memory side is full, so its line is         bank 0 loses its way. Its WRITEBACK
         dropped                                     never came
=======  ==========================================  ======================================

The fill checks rest on a reading that the test plan records: fills may
complete in any order, but a FILL must not be passed over without limit
by later fills of its bank. The gap of 3 cycles in the credit case was
taken from the A0 RTL, so a change of the bank's pipeline timing can make
that case miss the coincidence without failing.

Survivors left
~~~~~~~~~~~~~~

For 3, 17, 9, 98 and 109 no port trace can differ under the stimulus that
the ports allow. For 1, 32 and 16 only what the interface leaves open
changes. 107 is not seen at the slice ports, and the bank's own testbench
now catches it (*Bank partition checks* below):

* 3 (slice, ``llc_secded29_dec.sv:26``). The compare for entry bit 10 in
  one tag decoder sees syndrome bit 2 as 0, which changes the decode only
  for the syndrome 0x1e, a double error in two particular entry bits.
  Injection flips entry bit 0 (syndrome 0x07) or bits 0 and 1 (0x3f), and
  nothing else corrupts a stored entry, so that syndrome never occurs.
* 17 (bank, ``llc_secded64_dec.sv:26``). One column of a data decoder in
  lane 2 is compared as 0x78 instead of 0x70. The data syndromes that can
  occur are 0x07 and 0x0c from injection, 0x03 from the poison pattern and
  0x04 and 0x0f from both together, so again no trace can differ.
* 9 (bank, ``llc_bank_decode.sv:40``). Bit 7 of the response id is read
  inverted from the L4 control register. The register holds for exactly
  one cycle between an operation's two beats, and its hold path writes the
  inverted value back, so the second-beat register reads the id restored.
  With ``ECC_LANES`` = 4 operations are always two cycles apart.
* 98 (bank, ``llc_bank_issue.sv:89``). A second pass does not wait for tag
  buffer space. With ``ECC_LANES`` = 4 the buffer drains in every cycle
  between two issues, so at most one row is in use when a pass issues. A
  scratch copy of the RTL with a print on two or more rows in use at an
  issue printed nothing over the eleven runs.
* 1 (bank, ``llc_bank_set_state.sv:56``). A reset leaves the update flags
  as they were. After a reset the tags are clear, so the first READ or
  WRITE of a stale set cleans a set with no valid line and then misses.
  Only the timing of that miss changes, and the interface gives no miss
  latency. The clean of an empty set sends no memory-side message, so the
  bank's pins show the same later notice and nothing else.
* 32 (bank, ``llc_bank_entries.sv:360``). A replay in entry 3 goes before
  an older one in entry 2. Requests to different lines may complete in any
  order, and the older replay goes in the next slot. The partition ports
  give no order between a bank's responses either.
* 16 (slice, ``llc_memory_output.sv:69``). A pop with no push also writes
  the free entry. The only change is the value of ``mem_header`` and
  ``mem_data`` while ``mem_valid`` is 0, which the interface does not give.
  The entry is in the hub's output FIFO, behind every bank pin.
* 109 (slice, ``llc_bank.sv:91``). Bit 2 of the clear counter is read
  inverted, so the clear after reset visits the sets in another order (4,
  1, 6, 3, 0, 5, 2, 7, 12 and so on). It still covers all 64 and ends in
  the same cycle, before ``req_active`` rises.
* 107 (bank, ``llc_bank_memory_queue.sv:219``). The bank's ``mem_valid``
  is inverted. The hub takes memory-side beats on ``mem_notice`` and
  ``mem_grant`` and reads neither ``mem_valid`` nor ``rsp_valid`` of a
  bank, so the slice's testbench cannot see it. ``llc_bank_tb`` checks
  both at the bank's pins, and its run ``seed=1`` fails on the mutant in
  the third cycle of reset.

signoff printed, at the bank (the notes cut short here)::

   PASS  mutants      2 of 2 items passed, 1040 s
         note: survivor 1 (all): rtl/bank/llc_bank_set_state.sv:56: ...
         note: survivor 9 (all): rtl/bank/llc_bank_decode.sv:40: ...
         note: survivor 17 (all): rtl/common/llc_secded64_dec.sv:26: ...
         note: survivor 32 (all): rtl/bank/llc_bank_entries.sv:360: ...
         note: survivor 98 (control): rtl/bank/llc_bank_issue.sv:89: ...
         note: survivor 107 (control): rtl/bank/llc_bank_memory_queue.sv:219: ...

and at the slice::

   PASS  mutants      2 of 2 items passed, 1565 s
         note: survivor 3 (all): rtl/common/llc_secded29_dec.sv:26: ...
         note: survivor 16 (all): rtl/top/llc_memory_output.sv:69: ...
         note: survivor 109 (control): rtl/bank/llc_bank.sv:91: ...

The reports give 26 of 30 (86.7%) and 18 of 20 at the bank, and 28 of 30
(93.3%) and 19 of 20 at the slice.

The new tests add about 1,300 cycles to the runs (``errors`` 9,034 to
9,822 cycles, ``backpressure`` 2,374 to 2,907). ``signoff run
signoff/llc_slice.toml --only bench`` put the eleven runs at 49 s in all
before (``build/signoff/bench_before``) and 47 s after
(``build/signoff/bench_after``), on a machine with a load average near
10. Both are over the 40 s that the bench should stay within, and the
``sweep`` run alone takes 16 s. Coverage still passes at both levels with
the same four exclusions (``build/signoff/cov_slice``,
``build/signoff/cov_bank``).

What was not checked:

* Each new test was first tried against the mutant it answers, in a
  mutated build of the bench, and then confirmed by the two mutation runs
  above. No other draw (``--seed``) was run.
* The credit case rests on the FILL reaching bank 0 in the one cycle that
  the gap of 3 gives, which a scratch copy of the RTL with a print on the
  coincidence showed three times. The case does not check that timing
  itself.

Bank partition checks
~~~~~~~~~~~~~~~~~~~~~

We tried checks of the partition ports' protocol (*Interface of the LLC
slice*, Partition ports) at the banks' own pins: a bank's ``rsp_valid``
and ``mem_valid`` 1 in the second cycle after a grant and at no other
time, both 0 after a reset edge, every grant after an earlier notice,
``mem_notice_pair`` only with ``mem_notice``, and the two beats of a
message granted in consecutive cycles.

A first form checked all eight banks from the slice's bench. We ran it
with one change at a time in a scratch copy of the tree, with ``signoff
run signoff/llc_slice.toml --only bench -j 4``:

=============  ========================================  =====  ===========================================
copy           change                                    runs   first failure
                                                         fail
=============  ========================================  =====  ===========================================
unchanged      none                                      0      all pass
107            the ``mem_valid`` register inverted       11     bank 0: rsp_valid 0 mem_valid 1 after a
               (reset to 1, loads ``~pop``)                     reset edge
107, before    the same, with the testbench from         0      all pass
               before these checks
107b           ``mem_valid`` loads ``~pop``, reset kept  11     bank 0: mem_valid 1 two cycles after
                                                                mem_grant 0
rsp_valid      bank ``rsp_valid`` loads ``~grant``       11     bank 0: rsp_valid 1 two cycles after
                                                                rsp_grant 0
rsp_grant      hub response arbiter does not count a     7      bank 0: rsp_grant with no response noticed
               bank's notice down on a grant
mem_grant      hub memory mux requests every bank        11     bank 0: mem_grant with no memory-side
                                                                message noticed
second beat    hub memory mux never marks a second       5      bank 1: second beat of a two-beat message
               beat due                                         not granted in the next cycle
notice pair    bank ``mem_notice_pair`` loads            5      bank 2: mem_notice_pair without mem_notice
               ``notice_two`` without ``notice``
=============  ========================================  =====  ===========================================

The checks then moved to the bank's own bench and to ``dut.u_bank_0``
alone. There they passed the RTL in all eleven runs and failed all eleven
on mutant 107 (``build/signoff/bench_bank_partition``, ``build/m107/bench``),
but the bank's whole ``signoff`` run (``build/signoff/bank``) failed its
design check on them::

   FAIL  design       13 of 14 items passed, 128 s
         fail bench/inside: 8 places where the bench reaches inside the design: tb/llc_tb_partition.svh:18 dut.u_bank_0, ...

so they were taken out again.

The checks now stand in a testbench of the bank at its own ports,
``tb/llc_bank_tb.sv``, whose ``dut`` is ``llc_bank`` itself. It is written
from *Interface of the LLC slice*, Partition ports, and is listed in
``signoff/llc_bank.toml`` as an ``[[extra_bench]]`` with the runs
``+seed=1`` and ``+seed=2``. It needs no files beyond the bank's design
files, which ``signoff`` puts ahead of it. The testbench plays the hub:

* It sends a request or a FILL only to a free entry (4 request and 2 fill
  entries), counting ``req_credit`` and ``req_fill_credit``.
* It grants a response or a memory-side message no earlier than the cycle
  after its notice, and the mask beat of a WRITE_PARTIAL in the cycle
  after the first beat. Grants come at once, or at random in 60% (seed 1)
  or 40% (seed 2) of the cycles in a phase of back-to-back traffic.
* It answers every memory READ with a FILL that echoes the header.

At the bank's pins it checks:

* ``rsp_valid`` and ``mem_valid`` are 1 in the second cycle after a grant
  and at no other time, and 0 after a reset edge.
* ``mem_notice_pair`` comes only with ``mem_notice``, and the pair flag of
  each notice matches the beats of the message that its grant takes.
* No credit is returned while every entry of its kind is free, and every
  entry is returned once the bank is quiet, with ``cfg_idle`` high.
* ``cfg_ready`` is 0 after a reset edge and rises within 70 cycles after
  ``rst_n`` does.
* Responses match by id, with header and data. Memory-side messages match
  in order, with the fields that the interface gives for each opcode (the
  READ's epoch and poison bits are not compared).

The stimulus covers READ misses and FILLs in both domains, READ hits,
full and partial WRITE hits, two WRITE_PARTIAL misses, CFG_READ of
counters before and after a reset, a guide change that cleans a set
holding a dirty line (its WRITEBACK must come ahead of the READ), 24
back-to-back hits and full writes, a reset as the first response of a
burst is granted (seed 2) or one cycle later (seed 1), and a READ in the
first cycle after ``cfg_ready`` rises. A run takes about 600 cycles and
0.06 to 0.12 s in ``signoff``.

``signoff``'s bench check runs only the bench of ``designs/llc_bank.json``.
The extra bench is run by coverage and mutants, so coverage stands in for
it on a copy of the tree with mutant 107 put in by hand (the register
resets to 1 and loads ``~pop``):

==================  ==============  ===============================  ==============================================
check               tree            run folder                       result
==================  ==============  ===============================  ==============================================
lock, design,       working tree    ``build/h_bench/bench``          PASS, the slice's bench alone (14 of 14 items)
bench
coverage            working tree    ``build/h_bench/coverage``       PASS, 100% of lines and branches, both runs of
                                                                     ``llc_bank_tb`` pass
bench               copy with 107   ``build/h_bench/copy_bench``     PASS, the slice's bench alone
coverage            copy with 107   ``build/h_bench/copy_coverage``  fails on ``llc_bank_tb`` run ``seed=1``
mutants             working tree    ``build/h_bench/mutants``        PASS, 26 of 30 and 19 of 20, 107 caught
slice: lock,        working tree    ``build/h_bench/slice``          PASS (15 of 15 bench items)
design, bench
==================  ==============  ===============================  ==============================================

On the copy, coverage printed::

   ERROR coverage     1 of 2 items passed, 270 s
         error run: run seed=1 of llc_bank_tb does not pass: BENCH FAIL cycle 3: rsp_valid 0 mem_valid 1 after a reset edge; ...

and the mutants check on the working tree::

   PASS  mutants      2 of 2 items passed, 1093 s
         note: all: set aside by rule, without proof, and redrawn: 4, 21, 24. ...
         note: all: 86.7% by the design's own bench alone, which is what binds at a release
         note: survivor 1 (all): rtl/bank/llc_bank_set_state.sv:56: ...
         note: survivor 9 (all): rtl/bank/llc_bank_decode.sv:40: ...
         note: survivor 17 (all): rtl/common/llc_secded64_dec.sv:26: ...
         note: survivor 32 (all): rtl/bank/llc_bank_entries.sv:360: ...
         note: control: 90.0% by the design's own bench alone, which is what binds at a release
         note: survivor 98 (control): rtl/bank/llc_bank_issue.sv:89: ...

``mutants/mutants.csv`` gives 107 as caught by ``llc_bank_tb.seed=1``, and
no other mutant names that testbench. The survivors are those of
``build/signoff/mut_bank`` less 107. One control mutant (104) was proved
equivalent and drawn again.

We also built the testbench with Verilator outside ``signoff`` on three
more changes of the RTL, each in its own copy:

=========================================  ==========================================================
change                                     result of both runs
=========================================  ==========================================================
``mem_valid`` loads ``~pop``, reset kept   fail in cycle 12: mem_valid 1 two cycles after mem_grant 0
bank ``rsp_valid`` loads ``~grant``        fail in cycle 12: rsp_valid 1 two cycles after rsp_grant 0
``mem_notice_pair`` loads ``notice_two``   pass
without ``notice``
=========================================  ==========================================================

What was not checked:

* An extra bench counts for coverage and mutants but not at a release, so
  at a release 107 counts as a survivor again and the control figure is
  18 of 20 (90%).
* The pair flag check was not seen to catch anything. The slice's trial
  checks caught the same change of ``mem_notice_pair`` in five runs, with
  more traffic on the memory side.
* The testbench holds ``cfg_inject`` and the scan inputs at 0, and does
  not check ages and victims beyond the first free way of a set.
* gatesim was not run, and no other draw (``--seed``) of mutants.

Bench run time
~~~~~~~~~~~~~~

The eleven runs stay over the 40 s that the bench should keep to. A profile
of ``sweep`` (``perf``, 66,761 samples) puts over 97% of the time in the
slice's own model: the banks' logic, the hub's logic and the test of a
trigger vector of 10,688 bits, mostly gated clocks, on every evaluation. The
testbench's cycle task takes 0.2% and its run tasks under 1%, so no gain is
left in the scoreboard or the run tasks. The separate edges of ``scan_clk``
cost 6%, and the bench now toggles it on ``clk`` edges (*Test plan of the
slice testbench*, opening section). The load of the machine moves the wall
times by half between repeats, so we counted instructions with
``cachegrind`` as well:

====================  ================  ================  ===========
run                   before (G instr)  after (G instr)   change
====================  ================  ================  ===========
``sweep``             29.20             27.40             -6.2%
``random`` (seed 2)   10.39             9.73              -6.4%
``errors``            9.32              8.72              -6.4%
other eight runs      34.60             32.38             -6.4%
all eleven            83.51             78.23             -6.3%
====================  ================  ================  ===========

``signoff run signoff/llc_slice.toml --only bench -j 4`` gave 51.3 s on
``b1c7db3`` with the old testbench (``build/bench_time/bench_before``), 50.2 s with the new
one on the same RTL (``build/bench_time/bench_after_head``) and 46.2 s and 71.2 s on
``9052134`` with the new one (``build/bench_time/bench_after`` and ``bench_final``), all with
the flow running beside them, and the trial checks at the banks' pins in
the bench. Those added about 0.1% of instructions in the ``latency`` run.

The cost follows the clock gates. The same old testbench on the RTL of
``7d2a5cf``, before the gates of eight flops, took 34.0 s
(``build/bench_time/bench_rtl_7d2a5cf``), and the ``latency`` run there executes 341 M
instructions against 490 M after ``eb5e023``, 528 M after ``95d53a1`` and
500 M on ``9052134`` with the new testbench. The bench cannot reach 40 s
here without fewer cycles of stimulus or a cheaper model of the RTL.
