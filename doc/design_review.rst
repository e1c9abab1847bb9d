Ribble-FLP design review
========================

Each row is a fault shown by working a concrete case through the design of
the Ribble-FLP specification (specification.rst), with its fix and the run
that covers it. R1 to R12 were found in the first version of the design. S1
and S3 to S6 are further cases in the queues and the resets. S2, a case in
the descriptors, is listed with the change that fixes it, under Review of
the several-messages change. A testbench run is named by its plusarg
(``+test=NAME``). The status column gives the result of the covering run,
with the commit or run that gave it.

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
       The asynchronous reset masks only the output valids.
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
span bit fill 64 bits), in 128 records of 26 bits a queue, in twelve record
writes a cycle into 16 interleaved record banks, in 128 entries holding the
lanes of 128 records, in the 8-bit flit offset, or in full load at four
messages a beat against four pops a cycle. Findings of a further review of
the changed specification are added to the end of this table.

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
     - not yet run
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
