Ribble-FLP design review
========================

Each row is a fault shown by working a concrete case through the design of
the Ribble-FLP specification (specification.rst), with its fix and the run
that covers it. R1 to R12 were found in the first version of the design. S1
and S3 to S6 are further cases in the queues and the resets. S2, a case in
the descriptors, is listed with the change that fixes it, under Review of
the several-messages change. D1 to D5, on the drop counters of release 1.2,
are listed under Review of the drop counter change. A testbench run is named
by its plusarg (``+test=NAME``). The status column gives the result of the
covering run, with the commit or run that gave it.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 15 10

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - R1
     - At full load a read is issued from the state one cycle old, so a
       message holds a place for four edges. Two read-ahead entries and the
       output register give three places, and the queue pops on 3 cycles in
       4 until the credits hold the link to 0.75 beats per cycle.
     - high
     - Three read-ahead entries, read data load an empty output register
       directly, and a read is issued while there is room for it.
     - workload
     - pass, 12 runs at commit c16b464
   * - R2
     - Lanes 0 and 2 to q0 on even beats. With entries fixed to lane halves,
       q0 writes both banks on every even beat, reads nothing, and pops one
       message in two cycles.
     - high
     - The steer stage packs a queue's messages of one beat into entries in
       slot order, so two messages share one bank write.
     - workload
     - pass, 12 runs at commit c16b464
   * - R3
     - An empty q0 gets entries in both banks on every beat. Writes win, so
       its first message waits for a free bank and reaches the port at edge
       13 or later, past the limit of 12.
     - high
     - An entry for an empty queue bypasses the bank into the read-ahead
       buffer and reaches the port at edge 8.
     - workload
     - pass (latency 8 cycles), 12 runs at commit c16b464
   * - R4
     - A core reset after an odd number of accesses clears the core's
       toggles. The next request's toggle then already matches the
       acknowledge, so the ring node reports a write done that never runs. A ring reset with a
       request pending makes the core execute the reset request word.
     - high
     - Request and answer words are not reset. The core takes its toggles
       from the synchronized request on leaving reset, and a ring reset
       discards the answer of an access in flight.
     - core_reset, ring_reset
     - pass, 12 runs at commit c16b464
   * - R5
     - At full load every descriptor macro is read in every cycle, so a
       descriptor write never gets a free cycle and the ring node never
       answers.
     - high
     - After 256 core cycles without a free cycle the access is answered
       busy and software retries. Descriptor accesses complete between
       flits.
     - tables
     - pass, 12 runs at commit c16b464
   * - R6
     - A descriptor write on an idle link enables a macro with no valid beat,
       pop or memory test access, which the requirements' list forbids.
     - medium
     - A ring access to a descriptor table is the fourth cause, stated in
       the specification and the README.
     - SRAM enable assertion in every run
     - pass, 12 runs at commit c16b464
   * - R7
     - With a header shift of 4, a slot-3 message on the fourth beat takes
       bytes 256 to 259 from the next flit or from stale data, so the same
       flit gives different queue data.
     - medium
     - Window bytes past the end of the flit are forced to zero, and a
       descriptor that reaches past the flit is a descriptor error.
     - errors
     - pass, 12 runs at commit c16b464
   * - R8
     - An enabled match entry behind a closed clock gate survives a core
       reset. A reset asserted mid-cycle with a transfer pending still hands
       the consumer a message.
     - medium
     - Clock gates open during reset, and ``qN_valid`` and
       ``ring_out_valid`` are masked from the assertion of the reset.
     - core_reset, ring_reset
     - pass, 12 runs at commit c16b464
   * - R9
     - The queues alone need about 37,000 cells, so the block is near 66,000
       at W = 32. ``WINDOW`` moves only about 3,000 cells between 32 and 24
       and cannot reach 50,000.
     - medium
     - The estimate is 66,000 cells. ``WINDOW`` is set from the first
       synthesis count and the planned size is corrected to that count. A
       descriptor beyond the window is an error.
     - first synthesis record in runs/, errors
     - done, 84,055 cells at W = 32 and 83,345 at W = 24 (runs p2 and w24)
   * - R10
     - A register behind a first-level gate and two buffers is clocked about
       113 ps below the tap at the slow corner, and an ungated valid bit
       about 30 ps, 83 ps apart before any wire.
     - medium
     - Ungated groups get the same depth through an always-enabled gate or
       a matching delay cell.
     - clock skew script on routed runs (none routed yet)
     - pass, skew 54.0 ps on the routed run f2
   * - R11
     - A descriptor write needs at least 77 bits in one ring word, and a
       64-bit read answer has no bit to mark it, so another node can take it
       as a request with a zero hop count.
     - medium
     - A ring word holds a type bit, hop count, opcode, address and 32 data
       bits, and wide entries go through a staging register.
     - tables
     - pass, 12 runs at commit c16b464
   * - R12
     - A March sweep over 128 addresses aliases bank address 64 onto 0 and
       fails good banks. A sweep over 64 leaves half of each descriptor
       table untested.
     - low
     - Sweep 128 addresses, and the bank wrappers neither enable nor
       compare while address bit 6 is set.
     - bist, bist_fault, bist on the final netlist
     - pass, 12 runs at commit c16b464, and the memory test on the final netlist of f2
   * - S1
     - Full load that alternates two messages and none for a queue writes
       every second cycle on alternating banks. With writes winning, the
       reads fall on the written bank and the queue pops at half rate.
     - high
     - A read wins over a write to the same bank unless the queue's
       one-entry write register is full.
     - alternate
     - pass, 12 runs at commit c16b464
   * - S3
     - A reset asserted just before a clock edge reaches the descriptor
       macros' enable and write pins within the cycle and can corrupt the
       descriptor tables, which a core reset keeps.
     - high
     - Two further flops make the logic's reset synchronous at both edges.
       The asynchronous reset masks the output valids and the ring node's
       take, and the mask stays closed until the logic's reset ends.
     - core_reset, ring_reset
     - pass in RTL simulation; the timing of the reset path is judged by sign-off
   * - S4
     - The ring node's answer is ready in a cycle in which another word
       passes the node. The node has one output for two words, so one of
       them is lost.
     - high
     - A one-word insertion buffer holds the passing word, and a second
       request during an access is answered busy.
     - tables
     - pass, 12 runs at commit c16b464
   * - S5
     - A core reset of a few cycles arrives while a table write is pending.
       The write never runs, yet the ring node reports it done.
     - high
     - The core answers error for every request that it sees during its
       reset.
     - core_reset
     - pass, 12 runs at commit c16b464
   * - S6
     - After a core reset alone, the messages that were queued or in flight
       are lost with their credits, and the link partner's credit count
       stays short from then on.
     - medium
     - Fixed in the interface. The link restores every queue's 128 credits
       after a core reset.
     - core_reset
     - pass, 12 runs at commit c16b464

Review of the several-messages change
-------------------------------------

The change to several messages per slot fixes S2. It was reviewed in the
same way, from the requirements and the changed design, and A1 to A3 are the
faults found, each with the fix that the specification now holds. The same
review found no fault in the descriptor layout (three 21-bit fields and the
span bit fill 64 bits), in 128 records of 26 bits a queue (27 bits as built,
with a second mark), in twelve record writes a cycle into 16 interleaved
record banks, in 128 entries holding the lanes of 128 records, in the 8-bit
flit offset, or in full load at four messages a beat against four pops a
cycle. B1 to B12 come from a further review of the changed specification and
interface against the RTL as built. Their fixes are in the documents, and
none of them changes the design.

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 15 10

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - S2
     - A slot whose format packs several protocol messages is delivered as
       one message whose action code names the group, so the messages cannot
       each reach their own queue with their own action code, offset and
       length, as the requirements ask.
     - medium
     - A descriptor holds three message fields and a span bit. Each field in
       use gives its own message, carried in the slot's one lane and kept as
       a record in its queue.
     - random run and the multi-message cases of the tables run
     - not yet run
   * - A1
     - A queue with a stalled consumer holds 127 messages, and a beat brings
       it one message in lane 0 and one in lane 2. If both lanes are packed
       into one entry before the drop is decided, the second record is
       dropped and its lane is stored without a record. Every later message
       of that queue then leaves with the bytes of the lane before it, until
       a core reset.
     - medium
     - Drops are decided for each message in the steer stage, against a
       count that includes the write stage and counts pops a cycle late.
       Only lanes with a kept record are packed, and the last-in-lane mark
       goes on the last kept record of each lane.
     - overflow, with a partly dropped beat and a check of every message
       after it
     - not yet run
   * - A2
     - The change was first planned at about 15,000 added cells, but the
       record write networks (about 3,500 cells a queue) and the output
       shifters (about 700 a queue) already exceed that, and the record
       pipeline registers add about 1,500 flops. The block is near 100,000
       cells, about 61% utilization in the 280 by 215 um outline against the
       48% that the wire-bound crossbar needs.
     - medium
     - The planned size is about 100,000 cells after synthesis. The outline,
       macro rows, pin channels and pin spacing are derived again from the
       synthesized area of the changed RTL at 48% utilization.
     - synthesis size record in runs/ for the changed RTL, and the floorplan
       check of its first placement
     - 97,424 cells and 47.8% utilization in f6, floorplan check of f6 not
       yet run
   * - A3
     - A descriptor with span set in slot 3 of a flit's fourth beat reaches
       past the flit, counts an error and still spans. Without a rule that a
       span ends with its flit, slot 0 of the next flit, which is correct,
       is ignored and its message is lost.
     - low
     - The span of slot 3 carries only to the next beat of the same flit,
       and slot 3 of a fourth beat spans nothing.
     - errors, with such a descriptor followed at once by a flit whose slot
       0 holds a message
     - not yet run
   * - B1
     - A write that loses its bank to a read waits in the write register and
       is written in a later cycle, which may have no beat at any stage, no
       pop and no memory test access. A write and a read also meet on one
       bank, while the requirements have a write and a pop take different
       banks.
     - high
     - No design change. The specification and the interface state that a
       bank write from the write register serves the valid beat that brought
       its entry, that a write and a read can meet on one bank, and that the
       read wins and the write waits while full load still pops every cycle.
       The queue's assertion checks that every bank write carries an entry
       of a valid beat from the steer stage or the write register.
     - SRAM enable assertion in every run, workload, alternate
     - not yet run
   * - B2
     - The floorplan still derived the outline from the estimate of 66,000
       cells (280 by 215 um), and the strip, the macro span and the pin
       pitches from that outline, while the changed RTL synthesizes to
       97,424 cells.
     - high
     - The outline is derived from the synthesized area of run f6 (16,730.6
       um2 of cells and 13,893.4 um2 of macros at 48% and 1.3:1, a core of
       288.144 by 222.480 um and a die of 292.464 by 226.800 um). The strip,
       macro span, pin spans and pitches are restated from the flow's rules,
       and the figures that the flow computes are marked as such.
     - synthesis size record in runs/, floorplan check of f6
     - figures read from the floorplan log of f6, floorplan check of f6 not
       yet run
   * - B3
     - The bypass was given for an empty queue, which the design did not
       define, and the pipeline table put a message that goes through a bank
       at the port at edge 10, one edge later than the design.
     - medium
     - The bypass is defined as built: the beat's older entry skips its bank
       when every earlier entry has been read and the read side holds fewer
       than four entries, and the other entry goes to its bank. Through a
       bank with the buffer empty, a message is written at edge 7, read at
       8 and in the output register at 9.
     - workload, alternate
     - not yet run
   * - B4
     - The targets table still gave about 50,000 cells, and the scan chain
       lengths and the gating allowance used the 31,120 flops of run f4.
     - medium
     - The size target is the planned size of about 100,000 cells after
       synthesis, which the sign-off size check bounds at 1.5 times. Chains
       and allowance are recomputed from the 29,868 flops of f6: 29,861 on
       16 chains of 1,866 or 1,867, and at most 2,389 ungated flops.
     - synthesis size record in runs/, sign-off size check, floorplan check,
       clock gating check
     - f6: 97,424 cells, chain 0 at 1,867 in the placed database, 98.3% of
       the flops gated on the final netlist
   * - B5
     - A ring write that clears an error counter or a STATUS overflow flag
       can take effect in the cycle in which an error is counted or a drop
       sets the flag, and no outcome was given.
     - medium
     - Collisions rows give the outcome as built: a counter write clears and
       the cycle's errors are counted after the clear, a write of 1 and a
       drop of the same queue leave the flag set, and a read returns the
       value before the cycle's events.
     - unit testbench ``tb/flp_config_collisions_tb.sv``, run by
       ``make check_collisions`` in CI
     - pass on the frozen RTL of commit f363bba, ``COLLISIONS PASS`` over 63 sweep
       points
   * - B6
     - A descriptor access waited for a cycle in which its table serves no
       beat, while the span and error rules called a descriptor read only
       for a slot that is not spanned in a flit that is not dropped. It was
       open whether an access may complete in the cycle of a spanned slot
       or of a dropped flit.
     - medium
     - The interface states when the tables are read: for all four slots of
       every beat of a matched flit, spanned or not, except a beat that the
       break of its flit follows at once, and never for an unmatched flit or
       a stray beat. The span and error rules now speak of a descriptor that
       is used, and the memory enable rule counts such reads as serving
       their beat.
     - tables (descriptor accesses at full load and at idle), lookup
       assertion in every run
     - not yet run
   * - B7
     - Credits of messages dropped for a descriptor, framing or match error,
       or for an overflow, never return, so the link partner's count stays
       short.
     - medium
     - No counter, because none is asked for. The interface states that the
       partner spends credits only for messages that it knows the block
       delivers, from the tables, and that credits of dropped messages are
       lost until a core reset restores them. Listed as a limitation in the
       specification.
     - core_reset, for the restore after a reset
     - open, limitation
   * - B8
     - The collision rows for several messages of one slot, to one queue or
       to several, gave no room condition, as if such messages were kept in
       an overflow too.
     - low
     - Both rows now give the room condition ("while the queue has room").
     - overflow, tables
     - not yet run
   * - B9
     - The Queues section said that the last record of an entry tells
       whether a second lane follows, but with a second lane that record
       lies in it.
     - low
     - Corrected. When a second lane follows, the last record of the first
       lane has its last-in-lane mark set without the last-in-entry mark.
     - tables, overflow
     - not yet run
   * - B10
     - The specification took 350 cells a byte for the crossbar window, but
       runs p2 and w24 differ by 710 cells for 8 window bytes, about 89 a
       byte, so the range of 63,100 to 71,500 cells built on it was wrong.
     - low
     - The measured figure replaces the estimate, and the range becomes about
       65,200 to 67,300 cells.
     - synthesis size record in runs/ (p2, w24)
     - done, 84,055 and 83,345 cells
   * - B11
     - The core_reset run asked for a pop in the first cycle after the
       reset, when the queues are empty and no pop can happen.
     - low
     - The interface states that in that cycle every ``qN_valid`` is low, so
       a consumer with ``qN_ready`` high transfers nothing, and that the
       first transfer carries a beat taken after the reset, presented at its
       edge 8 and transferred at edge 9 at the earliest.
     - core_reset
     - not yet run
   * - B12
     - The requirements give each queue entry lane masks, and the design
       keeps none.
     - low
     - The specification states the departure. The records carry
       last-in-lane and last-in-entry marks, which give the output stage
       the same information in the record that it reads for every message,
       and save an array of entry masks in every queue.
     - tables, random, overflow
     - not yet run

Review of the drop counter change
---------------------------------

Release 1.2 adds the drop counters DROPS_0 to DROPS_3 by a functional ECO on
the routed database of f6 (specification, Drop counters). D1 to D5 are the
faults found in a review of the patch ``eco/drop_counters/rtl.patch`` and of
the ECO's method, each with the fix that the specification now holds. The
counters count overflow drops only, so B7 stays open for the credits of
messages dropped for an error. The covering runs are the ECO runs e1 to e5
(``runs/eco.rst``) and the sign-off run s13 (``runs/signoff.rst``).

.. list-table::
   :header-rows: 1
   :widths: 7 33 8 27 15 10

   * - Finding
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
     - Status
   * - D1
     - A new clock gate on a leaf net of the tree clocks its flops a gate
       delay after that net. The clock pins of f6 already arrive at 249.1 to
       303.3 ps at SS, so the new flops break the skew limit of 80 ps.
     - high
     - Each new gate takes the net that feeds the clock pin of a
       neighbouring existing clock gate, chosen by its timed arrival, so its
       flops are clocked at the depth of the existing gated flops.
     - clock arrivals on the placed ECO database (placement estimates),
       clock check on the final ECO database
     - pass in e5 and s13, 305.7 ps and 56.5 ps skew; run e4, fed late
       through ICGx2 gates, had 87.2 ps
   * - D2
     - The drop count is taken as the hit total less ``kept_count``, or
       ``kept_count`` is registered beside the hit total. Either loads the
       block's worst setup path, from ``u_queue_2.record_allocate_ptr``
       through the record room and ``kept_count`` into a record-store clock
       gate enable, with +29.5 ps at SS (release run s11).
     - medium
     - Each queue registers only its hit total at edge b + 6 and in the next
       cycle subtracts the number of bits set in the registered
       ``slot_valid``. The count reaches the counter at edge b + 7, 80 flops
       behind eight clock gates.
     - patched bench runs, and the timing of the ECO in ``runs/eco.rst``
       and in its sign-off run
     - pass, 12 runs in CI on ad4b0c3 and in s14; setup +24.4 ps at SS in
       s14 (f6: +29.5 ps), on f6's own path
   * - D3
     - The ECO reads a parasitics file of f6 that a clean build does not
       make, so an ECO run from a clean checkout lacks it.
     - medium
     - The ECO script extracts its own parasitics from the final database
       of f6, which make rebuilds unchanged, into
       ``build/ribble_flp_drops/``, and needs no other file of f6.
     - ECO run record ``runs/eco.rst``, ECO sign-off run from a clean
       checkout
     - pass in e6: ``make eco`` from an empty build folder gave the DEF and
       netlists of f6 and e5
   * - D4
     - A goal that bounds the rerouted nets needs their count, which is
       known only after the first ECO run. Set before it, the bound is a
       guess that can fail a good layout or pass a bad one.
     - medium
     - nets_rerouted is recorded without a bound. cells_added is bounded at
       1.5 times the predicted count and cells_moved at 0.
     - ECO sign-off run (goals), ECO run record ``runs/eco.rst``
     - pass in e5 and s14: 1,969 cells added (at most 2,200), 0 moved,
       4,432 nets rerouted
   * - D5
     - The added flops change the scan view at the chip. Registering both
       the hit total and ``kept_count`` gave 100 flops, which five on each
       of the 16 chains does not place. At 80 the chains grow to 1,871 and
       1,872 flops and the data at every ``scan_out`` flips, so the chip's
       patterns of release 1.1 no longer fit.
     - low
     - 80 flops, stitched five on each chain at the chain links nearest to
       them. The specification gives the new lengths and the flipped
       polarity of every chain, and the patterns are made again from the
       ECO netlist.
     - scan shift check on the ECO netlist
     - pass in s13: chains 0 to 4 of 1,872 flops as shifted in, 5 to 15
       of 1,871 inverted
