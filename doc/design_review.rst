Design review
=============

The plan was reviewed before design work against the requirements alone.
Each finding below was worked as a concrete case, and the plan was fixed
before the RTL was written. A second review of the plan gave the cases
R2-1 to R2-5, which were settled in the interface note. The protocol
models then found M-1 to M-3, described with their port-level cases in
the protocol model note. The last column
names the testbench run (``+test=NAME``), protocol model or flow run that
covers each case.

.. list-table::
   :header-rows: 1
   :widths: 8 36 8 30 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - With ``mem_ready`` low, a bank's entries fill with misses, the
       top's fill buffer waits for that bank, no fill credit returns and
       memory keeps ``mem_ready`` low.
     - high
     - Fill entries and fill credits of their own in every bank, fills
       need no memory-side space, memory-side entries reserved at L0, the
       fill buffer sends any fill whose bank has room.
     - ``backpressure``, message model (deadlock)
   * - DR-2
     - A tag write at L2 and a lookup at L0 meet on the single-port tag
       macros in one cycle.
     - high
     - Tag write buffer bypassed into L1 and L2, drained in a cycle
       without a lookup, read hits write no tag.
     - pipeline model, ``random``, ``workload``, ``stream``
   * - DR-3
     - A partial write hit has no second data slot, a miss in the same
       set can take its way, and a double error outside the enables gets
       fresh check bits.
     - high
     - Two passes with the way pending in between, and a poisoned check
       pattern kept on an uncorrectable word.
     - ``directed``, ``errors``, pipeline model
   * - DR-4
     - A double tag error replays forever, and a single one that clears a
       dirty bit loses data before the replay.
     - high
     - The tag check gates the L2 write enables and bypass valid, a
       single error rewrites the row and replays, a double one
       invalidates the way and replays once (R2-5).
     - ``errors``, pipeline model
   * - DR-5
     - A reset of the slice alone leaves credits, half-sent messages and
       old fills in an inconsistent state.
     - high
     - ``req_active`` and ``mem_active``, credits restart from zero, a
       reset epoch in READ and FILL (4 bits, R2-4).
     - ``reset``, ``sweep`` (reset values on every set), message model
   * - DR-6
     - A guide change with a miss outstanding leaves its reserved way
       pending for ever.
     - medium
     - Every matching FILL clears the pending bit, and installs only if
       the way is still guided.
     - ``directed``, message model
   * - DR-7
     - The hit latency as first drawn was 10 to 14 cycles, not 9.
     - high
     - FIFO bypass, broadcast bus from the input register, notice from
       L3 with the grant scheduled ahead, L5 as the output register.
     - ``latency``, and every marked hit of ``directed``, ``errors`` and
       ``sweep`` (10 cycles with 4 lanes)
   * - DR-8
     - Below 8 lanes, two decodes meet in L4.
     - medium
     - L0 spaces requests that read the data array two cycles apart.
     - every bench run, since the bank is built with 4 lanes
   * - DR-9
     - ``mem_ready`` cannot reach a bank in its cycle, and granted lines
       in flight have no room.
     - high
     - ``mem_ready`` registered at the hub, a 4-entry output FIFO, grants
       against its free entries.
     - ``backpressure``, ``random``, placed timing report
   * - DR-10
     - 12 top chains cannot hold the top's flops within 300 each.
     - medium
     - 36 top chains on the west and east edges.
     - floorplan and scan rule check, shift simulation
   * - DR-11
     - The top's own structure needs about 21,000 cells, not 16,000.
     - medium
     - The planned size is corrected from the first synthesis.
     - runs/llc_slice_synth.rst (25,928 cells) and the plan's size table
   * - R2-1
     - A WRITEBACK sent with poison cannot come back poisoned, so a later
       miss installs corrupt data as good.
     - high
     - Poison bit in the FILL header. A poisoned FILL returns DATA
       flagged uncorrectable and installs poisoned words.
     - ``errors``
   * - R2-2
     - A full WRITE miss with no allocatable way has no outcome, so the
       bank waits for ever or drops the line.
     - high
     - The line goes to memory as a WRITEBACK, then ACK.
     - ``directed``, message model
   * - R2-3
     - In A0 one lookup can make two ways the most recent, so the ages
       are no longer a permutation.
     - medium
     - A lookup ages at most one way, the qualified hit first.
     - ``directed``, pipeline model
   * - R2-4
     - A one-bit epoch accepts an old FILL after two resets.
     - high
     - A 4-bit epoch kept through reset, and the memory side's answer
       time bounded by 15 resets.
     - ``reset``, message model
   * - R2-5
     - A double tag error in another way discards a FILL and leaves its
       way pending.
     - high
     - The row is written with the bad way invalid and the request or
       FILL is replayed, keeping the uncorrectable flag.
     - ``errors``, pipeline model
   * - M-1
     - A double tag error invalidates a way that a two-pass write holds
       pending, another write then takes the way, and the second pass
       overwrites the newer dirty line with no flag.
     - high
     - The second pass writes only while its way is still pending with its
       own tag and domain, checked in L1 and registered. Otherwise it
       writes nothing, sends its line to memory as a WRITEBACK and returns
       ACK. With the memory side full it is replayed (bank
       microarchitecture note, Operations).
     - pipeline model (case 11), ``errors`` (a double tag error in the
       pending way of a two-pass WRITE, in every bank)
   * - M-2
     - Fills and replays fill a tag write buffer of two rows in a set
       pair, and a tag write is lost.
     - medium
     - The bank's buffer has three rows and L0 issues only with room in
       it, which the model checks.
     - pipeline model (case 12)
   * - M-3
     - A guide write while a FILL is in the pipeline lets the FILL write
       the old update flag back, so the set is never cleaned.
     - medium
     - The guide write also clears the flag held in L2 and in the last
       write. The bank does this; the interface note now states it.
     - pipeline model (case 10), ``sweep``
