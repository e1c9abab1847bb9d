Ribble-FLP specification
========================

Ribble-FLP is the receive flit parser of one x16 module of the die-to-die
controller. Sixteen lanes at 32 GT/s deliver 512 bits per nanosecond, so the
block takes one 64-byte beat on every cycle of a 1.0 GHz core clock, and a
256-byte flit every four cycles. It chooses a protocol profile from the flit
header, reads a descriptor for each of the beat's four 16-byte slots, cuts up
to three messages out of each slot with a windowed byte crossbar and writes
them into four typed queues. Each message leaves on a 128-bit valid/ready port
with its action code and its byte position in the flit, as in the
action-and-position results of Le Gal et al., "Protocol message parsing
coprocessors" (ACM Transactions on Embedded Computing Systems, 2014),
section 4.3. The parsing behaviour is held in tables that software loads
over the register ring, so a new protocol needs no respin.

The block is built flat in ASAP7 as one sign-off level, ``ribble_flp``, with
twelve SRAM macros and about 100,000 standard cells after synthesis. A flat
level lets one placement see the whole data flow from the west edge to the
east edge. The ports, the registers and the behaviour that you verify against
are given in the Ribble-FLP interface (interface.rst). This document describes
how the block is built and derives its sizes and budgets.

Data flow
---------

Beats enter at the west edge and messages leave at the east edge. The framer
registers each beat and keeps the one before it in a hold register, so that
the realigner can shift a flit by its profile's header shift (0 to 15 bytes)
with bytes taken from the following beat. The match table compares the header
key of the first beat with 16 ternary entries and gives the flit a profile,
which the flit keeps for all four beats. The realigned beat is cut into four
slots. The format code of each slot and the flit's profile address one of 128
descriptors in that slot position's own table. A descriptor gives up to three
messages. Crossbar control turns the four descriptors into a source index for
each of the 64 output bytes, and the crossbar builds four 16-byte lanes from
them, one for each slot. Each output byte takes one of W window bytes, where
W is the parameter ``WINDOW``. Beside the selects, crossbar control forms a
record for each message of the beat. The queues keep the records, pack each
beat's lanes into entries and keep them in their banks until the consumer
has popped their messages.

The window of slot k starts at realigned byte 16k and is W bytes long, so the
align stage builds 48 + W bytes (80 bytes at W = 32). With the largest header
shift of 15 and the largest window of 48, the last byte needed is byte
15 + 48 + 47 = 110 of the current beat and the one after it. The input and
hold registers (128 bytes) therefore cover every legal setting.

Pipeline
--------

Edge 0 is the ``core_clk`` edge that samples a beat at the pins.

===== ========= ===========================================================
Edge  Stage     Work
===== ========= ===========================================================
0     in        beat registered at the west edge
1     frame     header matched on the first beat and the flit's profile
                set, beat moved to the hold register as the next one enters
2     align     beat realigned by the header shift, window of 48 + W bytes
                built, four descriptor addresses registered
3     describe  four descriptors read, the macro output serving as the
                stage register
4     select    source index of each output byte registered, with the
                beat's message records
5     cross     four lanes registered with their records
6     steer     drops decided for each record, and each queue's lanes with
                a kept record packed in lane order into entries
7     write     bank writes from the steer registers or the write register,
                and up to twelve record writes a queue
7     bypass    the older entry of the beat goes straight into the
                read-ahead buffer when the queue meets the bypass conditions
8     out       output register loaded from the head record and the
                bypassed entry, and ``qN_valid`` raised
8     read      entry read from its bank, at the earliest in the cycle after
                its write
9     out       read data loaded into the output register when the
                read-ahead buffer is empty, and else into the buffer
===== ========= ===========================================================

The first message of a beat for an empty queue reaches the queue's port at
edge 8 by the bypass, against the limit of 12 cycles. Banks and read-ahead
below defines the bypass conditions, which every empty queue meets. An entry
that goes through a bank is written at edge 7 and read at edge 8 at the
earliest, and its first message then reaches the port at edge 9 if the
read-ahead buffer is empty and the output register is free. Otherwise it waits
in the buffer behind the entries before it. The four spare cycles are held
back for what placed timing shows. The fourth beat of a flit does not wait for
the next flit, because its window bytes past the end of the flit (from 64
minus the header shift upward) are forced to zero.

Units
-----

===================================== ======================================= ==========
Module                                Work                                    Cells
===================================== ======================================= ==========
``flp_framer``                        input and hold registers, header key,   5,000
                                      realigner, format codes, framing errors
``flp_match_table``                   16 ternary entries, lowest index wins,  2,500
                                      8-entry profile table
``flp_descriptor_table`` (4)          wrapper of one 128x64 macro with its    1,600
                                      test port
``flp_crossbar_control``              descriptor checks, byte selects and     2,000
                                      message records, span flag carried to
                                      the next slot and beat
``flp_crossbar``                      64 output bytes from W window bytes     11,000
                                      each, bit-sliced
``flp_queue`` (4)                     drops and packing, two bank wrappers,   40,000
                                      record store, read-ahead buffer, output
                                      shift, port
``flp_bist``                          one March C- controller for all twelve  1,500
                                      macros
``flp_ring_node``                     ring node and its half of the           800
                                      handshake
``flp_config``                        core-side registers, table access,      1,500
                                      error counters
Total                                                                         65,900
===================================== ======================================= ==========

The cell counts are estimates at W = 32, summed over the instances, and date
from the first version of the design, in which a slot gave one message. The
synthesized counts are recorded in runs/. Most of the area is in the queues.
Each queue keeps 128 message records of 27 bits, 3,456 flops a queue and
about 13,800 in all. The first version kept two 8-bit action codes, two 8-bit
flit offsets and a lane mask bit for each entry instead, 4,224 flops a
queue. Synchronizers, clock
gates, the ring clock mux, the reset synchronizers and the SRAMs sit behind
their own wrapper modules.

Window and cell count
~~~~~~~~~~~~~~~~~~~~~

``WINDOW`` may be set from 24 to 48. It changes only the crossbar and the
window registers of three stages. The first estimate put the crossbar at
about 350 cells a byte, but synthesis measured about 89 (runs p2 and w24
below, 710 cells apart for 8 window bytes). At that rate the estimate runs
from about 65,200 cells at W = 24 to 67,300 at W = 48. You set ``WINDOW``
from the count of the first synthesis, to the legal value whose count comes
nearest 50,000, and the parameter table of the interface and the PARAMS
register follow it. If that count is still far from 50,000, the planned size
is corrected to the synthesized count. No logic is added or removed to reach
a number.

Synthesis gave 84,055 cells at W = 32 and 83,345 at W = 24 (runs p2 and w24),
so no legal window comes near 50,000. ``WINDOW`` stays at 32, and the planned
size is corrected to the synthesized count, 85,140 cells at the first frozen
RTL (run f4), of which 31,120 are flops, and about 100,000 with several
messages per slot (97,424 in run f6, 29,868 of them flops). The estimate above missed mainly the
flops: the queues' metadata, output and read-ahead registers and the
crossbar's lane registers.

Note that a smaller window narrows the descriptors that the block accepts,
because the offset plus the length must not exceed W. At W = 24 a 16-byte
message must start at window byte 8 or earlier.

Several messages per slot (see below) change the queues and crossbar
control. The records take 768 flops a queue fewer than the arrays that they
replace, 3,072 fewer in all. The record write network (about 3,500 cells a
queue), the output shifters (about 700 cells a queue), the record pipeline
registers (about 1,500 flops) and the forming of the records add about
19,000 cells to the 85,140 of run f4. The planned size is therefore about
100,000 cells after synthesis. Synthesis of the changed RTL gave 97,424
cells, 29,868 of them flops (run f6).

Several messages per slot
-------------------------

A slot format often packs several protocol messages (a request and two
responses, say), and each of them must reach its own queue with its own
action code, flit offset and length. A descriptor therefore holds three
message fields of 21 bits, each with a queue, an action code, an offset and
a length, and a span bit. A field with length 0 is empty. The interface gives
the layout, the error rules and the span rule.

Lanes
~~~~~

The crossbar and its control keep their shape. Lane k is the 16 window bytes
of slot k that start at field 0's offset, so output byte b of lane k takes
byte 16k + offset\ :sub:`0` + b of the beat's window, as with one message a
slot, and the path from the descriptor macro through the select decode gains
nothing. The crossbar no longer clears the bytes past a message's length,
because a lane holds up to three messages, and the lane reaches the queues
with all 16 bytes. The queue output clears every byte outside the message that
it delivers. A lane byte past window byte W - 1 of its slot lies outside every
message of a good descriptor, because each field ends within W, so its value
does not matter.

Message records
~~~~~~~~~~~~~~~

Crossbar control forms a record for each field in use beside the selects,
off the path from the descriptor macro to the select register. The descriptor
checks run alongside, and a descriptor error gives no record.

============== ===== =========================================================
Item           Bits  Value
============== ===== =========================================================
queue          2     the field's queue
action         8     the field's action code
flit offset    8     s + 64j + 16k + offset\ :sub:`f`
start          4     offset\ :sub:`f` - offset\ :sub:`0`, the position of the
                     message's first byte in the lane
length         5     the field's length, 1 to 16
============== ===== =========================================================

Here s is the flit's header shift, j the beat of the flit (0 to 3) and k the
slot. A beat gives up to twelve records, which are registered with the
selects and then with the lanes, and reach the steer stage together with
them.

Queues
------

A queue entry holds half a beat, two 16-byte lanes, which fill the 256-bit
word of a 64x256 bank. Entry e is stored in bank e mod 2, so the two banks of
a queue hold 128 entries. The messages are kept as records in flops beside
the banks, 128 a queue. An entry's first lane is always present. Each record
carries two marks, one when it is the last record of its lane and one when
it is the last record of its entry. When a second lane follows, the last
record of the first lane has its last-in-lane mark set without the
last-in-entry mark.

The requirements give each entry lane masks. This design departs from that
and keeps the same information in the record marks instead. The output stage
reads the head record for every message in any case, and at each record it
must know whether the next message lies in the same lane, in the entry's
second lane or in the next entry. The marks tell it all three where it
already looks, while a mask tells only whether the second lane is present and
would need an array of its own, with its write port and clock gates, in every
queue.

Steer stage and drops
~~~~~~~~~~~~~~~~~~~~~

In the steer stage each queue takes the beat's records for it in slot and
field order and decides which to keep. It counts the records that it holds,
those already stored and those in the write stage, and it counts a pop one
cycle late. It keeps records while the count, with the records kept so far
from the beat, stays at most 128, and it drops the rest and sets its sticky
overflow flag. It then packs the lanes that keep at least one record into
entries in lane order, so the first two share an entry and one bank write, and
it marks the last kept record of each lane and of each entry. A lane whose messages go to two or
three queues is packed into each of them. Within one queue a lane is stored
once, however many of its records the queue keeps.

Because a lane is stored only with a kept record, records and lanes stay in
step after an overflow, and the next message leaves with its own lane. Every
stored lane holds at least one record and every entry at least one lane, so
128 entries always hold the lanes of 128 records. That is the number of
credits that the link partner has for each queue, so a queue cannot overflow
while the partner keeps to its credits. The late pop makes the count err
toward a drop by one cycle. That costs a partner that keeps to its credits
nothing, because a credit is returned at a transfer, and the beat that
spends it reaches the steer stage at least six edges later.

A message that is dropped for an overflow, or for a descriptor, framing or
match error, never reaches a transfer, so a credit spent on it is not
returned. Release 1.1 keeps no count of such credits, because none was asked
for. Release 1.2 counts the overflow drops of each queue (see Drop counters),
but still no credit lost to an error. Only a core reset, after which the
link restores every queue's credits, makes good the loss. This is a
limitation of the design, and the interface states what the link partner
must do about it.

Record store
~~~~~~~~~~~~

Each queue keeps its 128 records in flops, 27 bits each. The queue number
is left out, because the store that holds a record implies it.

============== =====
Field          Bits
============== =====
start          4
length         5
action         8
flit offset    8
last in lane   1
last in entry  1
============== =====

A beat can bring one queue twelve records, three in each of four lanes, and
the beat port has no ready, so the store takes up to twelve records in one
cycle with no stall. It is built as 16 interleaved record banks of 8 rows,
with the record at position p (0 to 127) in bank p mod 16. The write stage
rotates the cycle's records by the write pointer, so twelve consecutive
records land in twelve different banks and no bank takes more than one
write a cycle. The store replaces the per-entry arrays of action codes and
flit offsets that the queues kept when a slot gave one message.

Banks and read-ahead
~~~~~~~~~~~~~~~~~~~~

Each bank does one read or one write per cycle. A beat whose kept records for
a queue lie in one or two lanes writes one bank, and only a beat with three
or four such lanes writes both. A read and a write can meet on one bank,
unlike the requirements, which have a write and a pop take different banks.
The read wins as long as the writes that it defers fit in the queue's
one-entry write register. The write that loses waits in the write register
and goes to its bank in a later cycle in which the bank is free, and the
write register has priority over a new entry for the same bank. If writes
always won, full load that alternates, for one queue, a beat with two lanes
and a beat with none would write every second cycle on alternating banks and
could hold the reads to half rate. With reads winning, the queue keeps one
pop per cycle in that pattern and at full load.

``qN_ready`` may reach only the output register and the read-ahead buffer in
the cycle in which it arrives, never an SRAM pin, so a read is issued from the
queue state of the cycle before. An entry then holds a place for at least
four edges from the read's issue to the pop of its last message. When every
entry holds one message, one pop per cycle needs four places, which are the
output register and a read-ahead buffer of three entries. An entry with more
messages serves more pops, so reads never outrun pops. Read data load the
output stage directly when the buffer is empty, and a read is issued while
the output register, the buffer and the reads in flight have room for one
more entry.

An entry skips its bank and goes straight into the read-ahead buffer, at
edge 7, when all of the following hold in the write stage:

* it is the older of the beat's entries in the steer registers,
* every earlier entry of the queue has been read or has itself skipped its
  bank, so the banks and the write register hold no unread entry,
* the output register, the read-ahead buffer and the reads in flight hold
  fewer than four entries between them.

The other entry of the same beat, if there is one, goes to its bank as
usual. An empty queue meets these conditions whatever the write traffic, so
the first message of a beat reaches its port at edge 8.

Output stage
~~~~~~~~~~~~

A transfer carries one message. The output stage takes the head record from
the record store and its lane from the head entry, shifts the lane down by
the record's start, clears the bytes from the record's length up, and loads
the output register with the result, the record's action code and its flit
offset. The entry stays in an entry register of the output stage while its
records are popped. The lane is done after its record marked last in lane,
and the entry after its record marked last in entry. A core reset empties the record store and the entries at
once, so a lane that is part way through its records is dropped with them.

Clocks, resets and modes
------------------------

============ ============================ ====================================
Clock        Period                       Reaches
============ ============================ ====================================
``core_clk`` 1.0 ns, 10 ns in scan shift  every flop but the ring node's
             and capture
``ring_clk`` 10 ns, asynchronous          the ring node, replaced by
                                          ``core_clk`` through a clock mux
                                          while ``test_mode`` is high
============ ============================ ====================================

Table accesses cross between the ring node and the core with a pair of
request and acknowledge toggles, each through a two-flop synchronizer. The
ring node holds the request word for at least one ring cycle (10 core cycles)
after each toggle and for as long as the request is pending. The core
captures the word within four core cycles of the toggle change, well inside
that hold. The answer word is stable before the acknowledge toggle changes.
Every synchronizer is listed for the crossing check, including the one that
carries the core's reset state to the ring node. While the core is in reset it
executes nothing, so the ring node then clears its request toggle during its
own reset. This also gives the toggle and the core's acknowledge known values
after power-up, when both resets are asserted together.

Each reset pin feeds a reset synchronizer of four flops. The first two are
asserted asynchronously and released on the clock. The logic's reset comes
from two further flops, so that both its assertion and its release are
synchronous. This keeps a reset that is asserted just before a clock edge
from reaching the descriptor macros' enable and write pins or a clock gate's
enable within that cycle, where it could corrupt the descriptor tables,
which a core reset keeps. However short the reset pulse, the logic's reset
lasts at least two clock edges. The mask is the AND of the second and the
fourth flop, so it falls at the assertion and rises only when the logic's
reset ends. A mask of the second flop alone would open, after a pulse
between two edges, at the edge at which the logic's reset starts, one cycle
before the logic is cleared.

The mask gates the domain's output valids (``qN_valid`` or
``ring_out_valid``) and, in the ring node, the take of ring words. There it
reaches only plain flops: the output and buffer valids, the request toggle
and the access state. The node's clock gates, its stored request word and
its data see the raw word, so an assertion that reaches the toggle as it
samples cannot hand the core a stale word. The asynchronous paths from each
reset pin through its synchronizer's second flop are bound to one core
period (1 ns) at the slow corner, the pin's bound in the constraints. The
timer skips preset and clear arcs by default, so ``make check_reset_mask``
times them on the routed layout. A request that the node samples within
that bound after the assertion can be taken, and counts as taken before it.
The core takes no input through the mask. A beat or a ring access that it
takes at the first or second edge after the assertion is cleared by the
logic's reset at the third edge, or completes before it and is answered
done, so the descriptor macros see only the synchronous reset. Every clock gate in front of a flop with
a reset value opens while its reset is asserted, so that gated flops are reset
too. The RTL uses synchronous resets everywhere else, because the ASAP7 scan
flops have no asynchronous reset.

A core reset alone empties the pipeline and the queues and keeps the
descriptor tables. During every cycle of its reset the core answers error for
each request that it has not yet answered, so an access that arrives during
the reset, or that the reset interrupts, is never reported done. The
messages that were queued or in flight are lost with their credits, so the
link must restore every queue's 128 credits after a core reset. A ring reset
alone returns the request toggle to its reset value and marks the request word
as a no-op. The core acknowledges the toggle change that the reset itself may
cause and performs no access. An access that the core has already taken
completes there, and its answer is discarded. Parsing goes on through a ring
reset. The resulting behaviour at the ports and the timing modes (``func``,
``shift``, ``capture`` and ``bist``) are given in the interface.

Register ring node
------------------

The ring node passes every word that it does not take through one register.
When its own answer is ready in a cycle in which a word passes, the answer
leaves first and the passing word waits in a one-word insertion buffer. The
node runs one access at a time and answers busy at once to a request that it
takes while an access is running. One word of buffer is enough. The buffer
fills only when the answer of a finished access leaves, so no access is
running while it is full. The next request that the node takes then starts an
access, which has no answer yet, and the free output cycle empties the buffer.

Memory test
-----------

The ``flp_bist`` controller runs a March C- on all twelve macros at once,
through a multiplexer in each wrapper that ``bist_mode`` selects. March C-
makes 10 accesses an address, so the sweep over 128 addresses takes 1,280
access cycles. The queue bank wrappers neither enable their macro nor compare
while address bit 6 is set, because a 64-word bank would otherwise alias
address 64 onto address 0. Each wrapper compares its own read data and keeps a
sticky fail bit. The controller drives ``bist_done`` and ``bist_fail``, and
the twelve fail bits can be read over the ring (BIST_FAIL). For simulation the
macro models accept injected faults, which the testbench uses to show that a
faulty bank and a faulty descriptor macro are caught.

Scan and clock gating
---------------------

Every flop is on one of 16 scan chains, balanced to within one flop, except
the first stages of the synchronizers and the asynchronously reset stages of
the reset synchronizers, seven flops in all, which are listed in runs/ (scan
chains). The plan counted about 22,000 flops. Synthesis of the changed RTL
gives 29,868 (run f6), so 29,861 are on the chains, 1,866 or 1,867 a chain,
and the placed database of f6 has chain 0 at 1,867. The longest chain takes
18.7 us to load at the 100 MHz shift clock. Release 1.2 adds five flops to
every chain (see Drop counters). The flops of the ring clock
domain end the last chain behind a lockup latch.

After each load the tester lowers ``scan_en`` for one capture edge of
``core_clk``, with ``test_mode`` still high, ``bist_mode`` low and both resets
held high, so that every flop on the chains, the ring node's included, takes
its functional input. The patterns test for stuck-at faults, which only need
every path to settle within the tester's cycle, so the capture edge comes at
the 100 MHz of the shift clock. This cycle is the ``capture`` mode. In it the
ring node runs on ``core_clk`` through the test clock mux, so the toggles and
words that cross between the ring node and the core in functional use become
paths within one clock. They are timed in full there, hold included, and not
bounded as in func. With 10 ns to settle, setup has a wide margin. Hold at
the fast corner is the risk, because the ring node's clock passes the mux and
a branch of the tree of its own. A capture at 1 GHz is not timed (see the
integration notes).

Clock gates (ICG cells, with their test enable on ``scan_en``) sit on every
pipeline stage, every record, every table entry and the read-ahead buffers.
The target of 92% gated flops allows at most 2,389 ungated flops out of the
29,868 of f6. Only small control state is left ungated (stage valids,
pointers, counters and state machines). On the final netlist of f6, 98.3% of
the flops are gated and 504 are not. The plan puts the gates at the first
level of the clock tree, so that an idle block stops its clock near the root.
The tree builder places them 4 to 8 buffers below the clock pin instead (see
Clock tree).

Floorplan
---------

The flow derives the outline from the synthesized netlist itself
(``flow/floorplan.tcl``). It sums the area of the standard cells and of the
macros, divides the total by the starting utilization of 0.48 and makes the
core 1.3 times as wide as it is tall. It then rounds the height up to a
multiple of eight rows (2.16 um) and the width up to the macro grid of
0.432 um, and adds a margin of 2.16 um on every side for the die. The macros
are eight 64x256 banks of 33.25 by 46.80 um (12,449 um2) and four 128x64
macros of 16.72 by 21.60 um (1,445 um2), 13,893.4 um2 in all.

The figures below are those of run f6, which synthesized the RTL with
several messages per slot before its commit. Synthesis gave 97,424 cells,
29,868 of them flops, with 16,730.6 um2 of standard-cell area. The core is
then 288.144 by 222.480 um at 47.8% utilization, and the die 292.464 by
226.800 um (66,331 um2). A change of the RTL moves these figures, and the
flow follows it without an edit. The utilization, the aspect, the margin, the
pin channels, the framer strip, the gap between descriptor macros and the pin
keep-outs are fixed settings (``flow/settings/floorplan.tcl``). The outline,
the macro positions, the west end of the macro rows and the pin spans are
computed by the flow, which finds the macros and the rows by query.

The macros stand upright with their pins facing west. All their signal pins
lie on one long edge on M4 at a 48 nm pitch, and M4 runs horizontally, so a
macro turned on its side could not be reached. The queue banks stand in two
rows of four, along the north and south edges of the core
(``flow/macros.tcl``). Each row is filled from the core's east edge westward,
and each bank takes its width plus a pin channel of 20 um on its west side,
with its position snapped down to the 0.432 um grid. In f6 a row spans
213.968 um, from x = 76.336 um to the core's east edge at 290.304 um, about
three quarters of the core width. Each queue's two banks are neighbours,
with q0 at the northeast, q1 north of the centre, q2 south of the centre and
q3 at the southeast. The two rows leave a strip of 128.88 um between them
(222.48 less twice 46.8).

The logic fills the strip and the west end. The framer takes a strip of
24 um along the west edge. The column of four descriptor macros stands east
of it, behind a pin channel of 12 um with their pins facing the framer, and
with 8 um between the macros it is 110.4 um tall. The flow centres the
column on the core's height, with table 0 at the north end (58.176 to
168.576 um in f6). Crossbar control follows, then the crossbar in the
middle, and the queue logic under its banks with the output registers along
the east edge. No bus has to cross a macro. Global placement is kept out of
the twelve pin channels, which take only buffers later.

============ =================================================== ==========
Edge         Ports                                               Signals
============ =================================================== ==========
southwest    ``core_clk`` next to the PHY, ``core_rst_n``        2
west         ``beat_valid``, ``beat_first``, ``beat_data`` in    514
             byte order
east         queue ports, q0 at the north end and q3 at the      584
             south end
north        ring ports, west of the macro row                   132
south        test, scan and memory test ports, west of the       38
             macro row
============ =================================================== ==========

The flow places the pins by query of the die and of the macro rows
(``flow/pins.tcl``). Each group is spread evenly over its span and moved onto
the nearest track, west and east pins on M4 and north and south pins on M5.
Every span keeps 4 um from a die corner and 5 um from a macro row. In f6 the
spans and pitches are these:

* The west edge carries the 514 beat pins from 222.8 to 4.0 um, 0.427 um
  apart, with byte 0 at the north end.
* The north edge carries the 132 ring pins from 4.0 to 71.336 um (5 um
  short of the row's west end), 0.514 um apart.
* The south edge carries ``core_clk`` and ``core_rst_n`` at 4.0 and 5.0 um,
  and the 38 test pins from 7.0 to 71.336 um, 1.74 um apart.
* The east edge between the rows, from 53.96 to 172.84 um, is cut into four
  spans of 29.72 um, one for each queue with q0 at the north end. Each holds
  its queue's 146 pins over 28.72 um, 0.198 um apart, about four M4 tracks.

Power grid
----------

Signal wires use M2 to M7, and M1 carries only the cells' own pins, so
signals stay within M1 to M7. M8 and M9 carry only power, as a mesh over the
whole block that steps down through M7 to straps on M5 and M6 and to the M1
and M2 rails, and reaches each macro's M4 supply pins. Its M8 and M9 straps
lie every 5.4 um, twice as dense as M7's, because with a bump every 50 um
most of the drop lies where the current crowds into the mesh around each
bump. The supply enters from bumps at a 50 um pitch: 30 sites on an array of
6 columns by 5 rows centred on the die, the two rails alternating like a
checkerboard, 15 for each rail, which the sign-off configuration gives as
power sources.

The requirement is a static drop of at most 3% on each rail at 1.25 times
full-load power. Static drop is linear in current, so this equals 2.4% at
full-load power, which is the limit that sign-off applies to the workload's
power. The sign-off configuration counts 1.5 mW for each bank and 0.8 mW for
each descriptor macro, as if every macro were accessed every cycle, 15.2 mW in
all. These are estimates, because the macro models carry no power. The worst
drop is expected over the crossbar, which has the highest toggle density.

Clock tree
----------

``core_clk`` enters at the southwest corner. The router's tree builder
builds its tree with the clock wire model on M5, from SLVT buffers of
BUFx12f to BUFx24, and sizes the clock gates too. The twelve SRAM clock pins
are taken off the clock before the tree is built and hung on the register
tree afterwards, each through a buffer beside a tree driver, aimed 30 ps
before the mean register arrival so that the SRAM inputs gain hold time.
Insertion delay must stay within 350 ps and skew within 80 ps at the slow
corner, measured by the project's own script over every register and macro
clock pin.

The first plan put the clock gates at the first level under a trunk of
large buffers. The tree that is built puts each gate beside its registers
instead, at the leaf level of the trunk, and balances the gated and ungated
branches itself. The table gives where the gates sit in layout f6, measured
by the clock script on the extracted routed layout at the slow corner.

================== =========== =============================
Tree cells above   Gates       Arrival at the gate (ps)
================== =========== =============================
1 (ring clock)     3           102.7 to 103.8
4                  4           163.1 to 172.4
5                  37          199.6 to 212.9
6                  608         225.5 to 262.1
7                  4           250.8 to 250.9
================== =========== =============================

The trunk above the gates therefore switches in every cycle, also when the
link is idle, and it is most of the idle standard-cell power. Its cost and
the tree's delays are these, all in f6 at the slow corner.

========================================= ===================== ==========
Figure                                    f6                    Limit
========================================= ===================== ==========
core_clk insertion delay                  303.3 ps              350 ps
core_clk skew                             54.2 ps               80 ps
ring_clk insertion delay and skew         163.5 ps, 15.9 ps
idle standard-cell power, share of full   12.1% (5.32 mW)       15%
========================================= ===================== ==========

Gates at the first level would not shorten the tree, and they would save
only the trunk's own wire and buffers, because most of the trunk's load is
the gates' clock pins, which switch wherever the gates sit. The large gates
(ICGx8DC and its kin) load the trunk with twice the pin capacitance of
ICGx4, but a tree built without them (run c6) put the registers 55 ps
later, so they stay. ``ring_clk`` gets a small tree of its own.

Known risks, measured
---------------------

The requirements name three risks. These are their figures in layout f6.

Descriptor read into the select decode
  The descriptor macros feed the select register and the record valids in
  the same cycle. The worst such path runs from a descriptor macro through
  the field checks to a record valid, with 35.4 ps of slack at the slow
  corner (extracted routed layout, functional mode). The byte selects
  themselves take only an adder on the macro output and have more slack.

Crossbar region
  The crossbar's 852 lane registers lie between x = 52.6 and 84.9 um and
  y = 32.1 and 126.6 um (10% to 90% of them). Standard cells fill 46.1% of
  that area, against about 43% over all the area outside the macros. None
  of the 54 gcell edges of the first global route's congestion report lies
  in it. The worst static drop of VDD in runs s4 and s6, 1.62% of 0.7 V, lies just
  west of it at x = 46.4 um, y = 69.0 um, between the crossbar and the
  framer (doc/power.rst).

Clock entry at one corner
  The queue macros and output registers lie along the far edges. The tree
  reaches them within the insertion and skew limits (303.3 ps and 54.2 ps
  above), with the gates at the leaf level of the trunk, and idle power
  within its limit (12.1% of full load at the slow corner).

Timing budget
-------------

The period is 1,000 ps, less 30 ps of setup uncertainty, which leaves 970 ps.
The 5% derate then allows about 924 ps of path delay. The SRAM views are
typical only, so their 218 ps access is derated by a further 10% and counted
as 240 ps, and every figure that rests on them is an estimate. Cells are LVT
and RVT, with SLVT only where a path needs it, up to 28% of the cells.

The paths to watch are these.

.. list-table::
   :header-rows: 1
   :widths: 60 12 28

   * - Path
     - Edge
     - Budget before derate
   * - descriptor macro through the select decode into the select register
     - 3 to 4
     - 970 ps, with 240 ps in the macro
   * - select register through a fan-out of eight and the W-input byte mux into the lane register
     - 4 to 5
     - 970 ps
   * - packed entry to the bank data pins across the pin channel
     - 6 to 7
     - 920 ps, after 50 ps of macro setup
   * - ``beat_valid`` into the first stage's clock gate
     - to 0
     - 570 ps
   * - ``qN_ready`` into the output register and the read-ahead buffer
     - to 8 and later
     - 470 ps
   * - output register to the queue port pins
     - from 8 and later
     - 470 ps

A clock gate sees its clock earlier than the flops that it drives, by the
depth of the branch below it, so its enable has that much less time than a
path between flops. ``qN_ready`` must never reach an SRAM pin in the same
cycle.

Every macro input needs 50 ps of hold at every corner, on top of the 8 ps hold
uncertainty. There are about 2,400 such inputs (264 on each bank and 73 on
each descriptor macro), so hold repair will add some thousands of buffers
after the tree is built, in the pin channels.

Memory enables
--------------

The requirements allow an SRAM to be enabled only in a cycle with a valid
beat, a pop or a memory test access. This design adds a fourth cause, a ring
access to a descriptor table, because the descriptor tables can only be loaded
by writing them. It also reads the first two causes as follows, in line with
the rule's intent that no memory is enabled without a cause:

* The read-ahead read of an entry that is present counts as part of the pops
  that will take its messages.
* A bank write serves the valid beat that brought its entry. This holds too
  when the entry has waited in the queue's write register and is written in
  a later cycle, which may have no beat at any stage, no pop and no memory
  test access.
* A descriptor table read serves the beat in the align stage. The tables are
  read for all four slots of every beat of a matched flit, except a beat
  that the framing error breaking its flit follows at once, so a read of a
  spanned slot, or of a beat that a framing error drops after the read,
  serves its beat too. The interface gives the exact rule under Accesses.

The requirements also have a write and a pop take different banks. In this
design a write and a read of a queue can meet on one bank. The read wins and
the write waits in the write register (see Banks and read-ahead), and full
load still pops every queue in every cycle, which the workload and alternate
runs check.

Assertions in the RTL check the rule in every cycle of every testbench run.
Outside the memory test and reset, each queue checks that every bank write
carries an entry of a valid beat, from the steer stage or from the write
register, and that every bank read fetches a present entry that has not yet
been read. Each descriptor table wrapper checks its macro, and the top checks
that every descriptor lookup serves a beat taken at the pins three edges
before. The testbench itself cannot see the macro pins, since it may not
reach inside the design. The README lists this reading beside the target.

Targets
-------

The limits stand in ``signoff/ribble_flp.limits.toml``. Timing targets hold at
the slow corner (SS, 0.63 V, 100 C), and hold also at the fast corner.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Target
     - Checked by
   * - core clock 1.0 GHz, setup uncertainty 30 ps, hold uncertainty 8 ps
     - sign-off timing (slack and sdc checks) in every mode at both corners
   * - beat port 400 ps, queue ports 500 ps, ring ports 4.5 ns
     - sign-off timing (sdc and slack checks)
   * - one beat per cycle without bubbles
     - testbench figure ``beats_per_cycle`` from the workload run, sign-off goals
   * - at most 12 cycles from a beat at the pins to its first message, queue empty
     - testbench figure ``latency_cycles`` from the workload run, sign-off goals
   * - clock insertion delay at most 350 ps, skew at most 80 ps
     - the project's clock script on the routed database
   * - SLVT at most 28% of cells
     - the project's script on the final netlist
   * - idle standard-cell power at most 15% of full load
     - the project's power script, from the idle and workload runs
   * - quarter load at most 40% of full load
     - the project's power script, from the quarter and workload runs
   * - at least 92% of flops behind clock gates
     - the project's script on the final netlist
   * - no SRAM enabled without a valid beat, a pop or a memory test access
     - RTL assertions in every testbench run, with the fourth cause and the
       readings above
   * - static IR drop at most 3% per rail at 1.25 times full-load power
     - sign-off IR check at 2.4% of the workload's power
   * - full scan, 16 balanced chains
     - the project's scan shift simulation and floorplan check
   * - the planned size of about 100,000 cells after synthesis (97,424 in
       run f6)
     - the synthesis record in runs/, and the sign-off size check, which
       bounds the synthesized cells at 1.5 times the planned size
   * - memory test passes in simulation on the final netlist
     - the bist run on the final netlist

Constraints
-----------

The timing constraints lie in ``constraints/``, one file for each sign-off
mode (``ribble_flp.func.sdc``, ``ribble_flp.shift.sdc``,
``ribble_flp.capture.sdc``, ``ribble_flp.bist.sdc``) and one for the flow
(``ribble_flp.flow.sdc``).
Each mode file creates its clocks and sources the common files for the clock
margins, the test clock mux, the ports and the ring crossing. All values are
in ps and fF, the units of the kit's Liberty.

Port budgets
~~~~~~~~~~~~

A port budget is the part of the cycle that lies outside the block. It is set
as an input or output delay that counts from the mean clock arrival at the
block's registers (``at_mean_arrival`` of the sign-off helper), so the clock
tree's insertion delay is neither given away nor taken twice. What is left
inside the block is the period less the budget and the 30 ps of setup
uncertainty.

=================================== ======== ============ ================
Ports                               Clock    Budget       Left inside
=================================== ======== ============ ================
``beat_*``                          core     400 ps in    570 ps
``qN_*``, ``bist_start``,           core     500 ps       470 ps
``bist_done``, ``bist_fail``
``ring_in_*``                       ring     4.5 ns in    5.47 ns
``ring_out_*``                      ring     4.5 ns out   5.47 ns
``scan_in``, ``scan_out`` (func,    core     500 ps       470 ps
bist)
``scan_in``, ``scan_out`` (shift,   core     4 ns         5.97 ns of 10 ns
capture)
=================================== ======== ============ ================

Every minimum delay is 0, so that each port keeps a hold check against the
same edge. The memory test pins come from and go to the chiplet's test
controller on ``core_clk``, so they get the queue ports' budget. In the shift
and capture modes every port is timed on ``core_clk`` at 10 ns, the ring
ports included, with the budgets of the functional mode. The scan ends get
4 ns there, which leaves 40% of the tester's period to the chiplet's scan
wiring.

Drivers and loads
~~~~~~~~~~~~~~~~~

The block's neighbours are other blocks of the same die, so each input is
driven by ``BUFx4_ASAP7_75t_R``, taken as the neighbour's port buffer, and
each output drives 5 fF, which is the 0.51 fF input of the same buffer plus
25 um of wire at 0.17 fF/um. The clock inputs get the same driver.

Every output is held to a transition of 80 ps at the slow corner. A BUFx4
gives about 28 ps into the 5 fF load, and an 80 ps edge makes the neighbour's
BUFx4 about 20 ps slower than a sharp one, which its 500 ps budget absorbs.
The limit also keeps the layout from leaving an output port on a weak or
distant driver.

Margins
~~~~~~~

Every clock has 30 ps of setup and 8 ps of hold uncertainty. Cells and nets
are derated by 5% early and late. The SRAM macros have a typical view only,
so their delays are derated by 10%.

Modes and the test clock mux
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each mode holds ``test_mode``, ``scan_en`` and ``bist_mode`` at its values
by case analysis. The ring node's clock comes from a mux that
``test_mode`` switches. Synthesis builds it with a consensus term of both
clocks, so case analysis alone lets both clocks reach the ring node. Each
mode therefore disables the mux inputs of the clock that it deselects:
``core_clk`` in func and bist, ``ring_clk`` in shift and capture. The mux is found from
the clock pin of the ring reset synchronizer, through the tree's buffers, so
that no name given by synthesis appears in the constraints. ``ring_clk`` is
also a clock in the shift and capture modes, because it may keep running
while the tester shifts and captures.

Exceptions
~~~~~~~~~~

The exceptions cover only crossings and asynchronous inputs. Each keeps a
bound, set by ``set_max_delay -ignore_clock_latency``, and drops the hold
check.

============================================ ========= ==================================
Paths                                        Bound     Reason
============================================ ========= ==================================
``core_rst_n``, ``ring_rst_n`` to their      1,000 ps  asserted asynchronously and
reset synchronizers                                    released through two flops
request toggle and request word, ring node   1,000 ps  the word is held from the toggle
to core                                                until the answer, and the core
                                                       samples it after the toggle's
                                                       synchronizer
answer toggle and answer word, core to       1,000 ps  the word is loaded with the
ring node                                              toggle and used after its
                                                       synchronizer
scan path into the ring domain (func, bist)  1,000 ps  ``scan_en`` is low, so the ring
                                                       flops never take it
ring domain's last flop to ``scan_out``      1,000 ps  the port carries nothing while
(func, bist)                                           ``scan_en`` is low
============================================ ========= ==================================

The bounds keep the skew between the toggle and its word well inside the two
synchronizer cycles that separate them. Only func and bist have the ring
crossing's bounds. In shift and capture the ring node is on ``core_clk``, and
its paths to and from the core are timed in full. No mode has a false or
multicycle path inside one clock.

Flow and sign-off
-----------------

The flow runs from the Makefile through synthesis with scan insertion,
floorplan, power grid, placement, clock tree, routing and the hand-off views.
tools/README.rst tells which tool runs each step. The sign-off configuration
is ``signoff/ribble_flp.toml``, which includes the locked limits.
``make signoff`` rebuilds the block from a clean checkout and runs the
sign-off command and the project's own scripts. In CI every landing runs the
sign-off command's lock, design, bench, mutants and coverage checks and the
flow through placement, and the equivalence checker then proves the last
netlist of that flow equal to the RTL, before the early sign-off on the
placed DEF. runs/ keeps the table of runs and a record of each run that
decided something.

The RTL was first frozen at commit c16b464 and reopened for review finding
S2, several messages per slot. It is frozen again at commit f363bba, which
delivers them. At that freeze the outline is a core of 288.144 by 222.480 um
in a die of 292.464 by 226.800 um, a die area of 66,331 um2, as the flow
derives it from the synthesized area of 97,424 cells (run f6). After the
freeze an RTL change needs a reason from a report, a review finding or a
failing test, written in its commit. Release 1.2 leaves ``rtl/`` at release
1.1 and makes its change by an ECO on the layout (see Drop counters).

The self-checking testbench ``ribble_flp_tb`` compares the block with the
reference model. You select a run with ``+test=NAME``.

============== ==============================================================
Run            Traffic and checks
============== ==============================================================
workload       full load, gives ``beats_per_cycle``, ``latency_cycles`` and
               the activity for power
quarter        one beat in four valid, activity for quarter-load power
idle           link trained, no valid beats, activity for idle power
random         random traffic on random tables that use all three message
               fields, with queue backpressure
core_reset     core reset alone in mid-traffic and in the middle of a lane
               with three messages, with an access and every ``qN_ready``
               high in the first cycle after it, when no transfer can
               happen, and a check that the first transfer carries a beat
               taken after it
ring_reset     ring reset alone in mid-traffic, with an access in the first
               cycle after it, and during a descriptor write that still
               waits at the release and then times out or is granted once
               the traffic ends, when the request after the release must
               be answered busy at once
tables         table loads and read-back through the ring, descriptor
               accesses at full load and at idle, and the multi-message
               cases (two and three messages a slot, a lane shared by two
               and by three queues, twelve messages to one queue in a beat
               with every ``qN_ready`` high and with backpressure)
errors         framing, match and descriptor errors, every descriptor rule,
               and a span from the last slot of a flit
overflow       stalled consumers, a partly dropped beat, dropped messages
               and overflow flags
bist           memory test on good memories
bist_fault     memory test with a fault in one bank and one descriptor macro
alternate      full load alternating two messages and none for a queue, and
               whole-beat flits that put two beats for q2 back to back while
               q2 drains single-message entries, each queue with a backlog
               checked to pop every cycle
============== ==============================================================

Drop counters
-------------

Release 1.2 counts, for each queue, the messages that it drops for an
overflow, in the registers DROPS_0 to DROPS_3. A queue overflows only when
the link partner has sent it more messages than its credits allow, so the
counters show a partner that breaks the credit rule and by how many
messages. Messages dropped for a framing, match or descriptor error stay
with their own error counters. Their credits cannot be charged to a queue,
because a flit without a match has no profile, so no descriptor names a
queue for its messages. The interface gives the registers, their collisions
and their resets.

The change is a functional ECO on the routed database of f6, the layout of
release 1.1. The RTL in ``rtl/`` stays at release 1.1, and the change is the
patch ``eco/drop_counters/rtl.patch``.

Counting
~~~~~~~~

A queue counts its drops one cycle after the steer decision. For a beat
sampled at edge b, the steer stage registers the decision at edge b + 6.
At the same edge each queue registers the beat's hit total (the number of
the beat's records for the queue, 0 to 12) and ``slot_valid``, which has one
bit for each record bank that its write stage loads with a kept record. In
the next cycle the queue's drop count is the hit total less the number of
bits set in ``slot_valid``, and the configuration unit adds it to the
queue's counter at edge b + 7. The counters are 16 bits wide, stop at
0xFFFF, and are read and cleared like the error counters, through the same
decode of address bits 1:0.

================= ============== ====== ========================================
Group             Unit           Flops  Clock gate opens on
================= ============== ====== ========================================
hit register      each queue     4      a hit total or a held total that is
                                        not zero
drop counter      ``flp_config`` 16     a clear, or a drop count that is not
                                        zero
Total (4 of each)                80     eight gates, one for each register
================= ============== ====== ========================================

Every gate is closed on an idle link, so the new flops take no clock then,
and the idle power stays that of f6 apart from the eight gates' clock pins.
The 504 ungated flops of f6 stay as they are, so 98.3% of the 29,948 flops
are gated.

The count could be taken in the steer stage as the hit total less
``kept_count``. The worst setup path of the block, however, starts at
``u_queue_2.record_allocate_ptr`` and runs through the record room and
``kept_count`` into the enable of a record-store clock gate, with +29.5 ps at
SS (release run s11). Registering ``kept_count`` would add a load on that
path, and 20 flops (100 in all), which do not divide into five for each
chain. The registered ``slot_valid`` already holds the number of kept
records one cycle later, so the queue subtracts that instead and leaves the
path as it is (review finding D2).

Layout change
~~~~~~~~~~~~~

The ECO changes only what the patch needs and keeps the rest of f6.
``make eco_sources`` copies ``rtl/``, ``tb/`` and ``model/`` into
``build/ribble_flp_drops/src`` and applies every patch in
``eco/drop_counters/`` to the copy. ``make eco_synth`` synthesizes the
patched copy with the unchanged synthesis script. The ECO script then takes
these steps:

1. Start from the final database of f6, which make rebuilds unchanged, and
   extract its parasitics into ``build/ribble_flp_drops/``, so that the ECO
   needs no file that a clean build does not make (review finding D3).
2. Sort every net of the new netlist, of f6's synthesized netlist and of
   f6's final netlist into classes (``scripts/eco_patch.py``). Two nets share
   a class when the same cells build them from the same registers, ports
   and constants; buffers and inverter pairs do not count, and like inputs
   may be swapped.
3. Take as changed the inputs of the new registers and clock gates and the
   D pins of ``u_config.answer_word``, the only existing register whose
   next state the patch alters. Resynthesis does not keep the structure of
   unchanged logic, so a class comparison alone would mark thousands of
   cones as changed. The equivalence checks prove that nothing else
   changed.
4. Copy into the database the gates of the changed cones whose class the
   database lacks. Each copied cone joins an existing net of its class at
   the branch whose driver is nearest the new cells, never behind a hold
   buffer where another branch exists, and not at a register's output root
   where a branch is nearer.
5. Move the changed pins to their new cones and remove the gates that no
   longer drive anything.
6. Put each new clock gate at the centre of its flops and feed it from the
   net that feeds the clock pin of a neighbouring existing gate, chosen by
   its timed arrival on f6's parasitics.
7. Stitch the 80 new flops into the 16 scan chains, five on each, at the
   chain links nearest to them.
8. Size and buffer the new logic with every cell and untouched net of f6
   held, and place the new cells with every cell of f6 locked.
9. Time the placed database at SS on placement estimates, with the clock
   arrivals of the new flops beside those of the existing ones.
10. Route the changed nets incrementally. Only new nets and nets whose pins
    changed lose their wires.
11. Repair on extracted wires with f6's cells locked, then fill, extract and
    stream the GDS with the finishing steps of the layout.

The project's clock check runs on the final database of the change. Before
routing the script reports the arrivals on placement estimates, which read
about 30 ps later than extracted wires for f6's own flops.

The clock pins of f6 arrive at 249.1 to 303.3 ps at SS. A new gate on a
leaf net of the tree would clock its flops a gate delay after that net, and
break the skew limit of 80 ps (review finding D1). The net that feeds an
existing gate's clock pin is balanced for a gate below it, so the new flops
are clocked at the depth of the existing gated flops. Among the gates
within 30 um, the script takes the one whose clock pin arrives nearest
250 ps, and the new gates are ICGx4. The earliest gate would clock the new
counters about 40 ps before the queue flops that launch their data, which
cost the counter paths that much in run e3, and an ICGx2 fed at 255 ps
clocked them at up to 336 ps in run e4 (``runs/eco.rst``).

The five flops on each chain keep the chains balanced within one flop.
Every scan flop of the kit inverts, so the data at ``scan_out`` flips on
every chain, and the chip's scan patterns must be made again from the ECO
netlist (review finding D5). A load takes 1,872 shift cycles, 18.72 us at
100 MHz.

============ ==================== ==================== ========================
Chains       Flops, release 1.1   Flops, release 1.2   Data at ``scan_out``,
                                                       release 1.2
============ ==================== ==================== ========================
0 to 4       1,867 each           1,872 each           as shifted in
5 to 15      1,866 each           1,871 each           inverted
============ ==================== ==================== ========================

Sign-off
~~~~~~~~

The sign-off configuration ``signoff/ribble_flp_drops.toml`` includes the
same locked limits as that of release 1.1. Its ``[frozen]`` table starts from
the final database of f6 and keeps the ports, the pins and their order, the
outline, the placement and the clock tree, with the removed gates and the
new cells listed under ``except``. Its goals bound the change itself.

=============== ===================================== =========================
Goal            Bound                                 Reason
=============== ===================================== =========================
cells_added     at most 1.5 times the predicted count the copy stays within
                                                      the patch's cones
cells_moved     at most 0                             every existing cell is
                                                      locked
nets_rerouted   recorded without a bound              no bound can be set
                                                      before the first run
                                                      (review finding D4)
=============== ===================================== =========================

Equivalence proves the ECO netlist against the resynthesized patched netlist
and against the patched RTL.

Size and figures
~~~~~~~~~~~~~~~~

Before the first layout run, ``scripts/eco_patch.py`` counted the cells of
the changed cones on the patched synthesis that f6's synthesis lacks: 1,379
gates, 80 flops and 8 clock gates, 1,467 cells in all. The configuration
bounds ``cells_added`` at 2,200, 1.5 times that. The layout adds the
sizing, buffering and hold repair of the new logic on top. The table gives
the figures of f6 beside those of the ECO run e5, which is recorded in
``runs/eco.rst``.

============================= =================== ==================================================
Figure                        f6                  Release 1.2
============================= =================== ==================================================
synthesized cells             97,424              97,897 (``make eco_synth``)
cells added by the ECO        \-                  1,969
cells removed by the ECO      \-                  281
nets rerouted                 \-                  4,432
core_clk insertion delay      303.3 ps            305.7 ps (s13)
core_clk skew                 54.2 ps             56.5 ps (s13)
setup WNS at SS               +29.5 ps (s11)      +24.4 ps (s14)
============================= =================== ==================================================

Repair cells and release 1.3
----------------------------

Layout f6 holds 123,155 cells for the 97,424 of its synthesis. The script
``scripts/repair_cells.py`` classes every cell that is neither in the
synthesized netlist nor a scan twin, clock tree cell, clock gate, tap, tie,
filler, lockup latch or port buffer by the step that added it, the reason
and, for hold, the class of the path. On f6 (rebuilt as run e8) it finds
25,677 repair cells of 2,148 um2, which draw 10.4 of the 43.9 mW of
full-load standard-cell power at the slow corner (``runs/repair-cells.rst``):

- 8,930 cells (800 um2, 6.7 mW, 15.2% of full load) from the buffering and
  sizing that timing-driven placement makes on the rough wires of a
  placement with ideal clocks, and keeps;
- 7,653 hold cells on scan links, every one on a link between flops on
  different clock nets, because the chains followed bands of rows and 71% of
  their links joined flops under different clock gates;
- 5,147 hold cells on other paths (port inputs 2,095, register to register
  2,760, SRAM inputs 182, the ring domain 109, a reset path 1), which the flow pads to
  10 ps above the 8 ps hold uncertainty with chains of BUFx2;
- 3,804 cells of setup repair after the tree and on global routes, and 143
  of design repair.

Release 1.3 lays out the RTL of f363bba again with each cause removed at its
source: the chains follow the clock nets (657 of 29,860 steps of the
serpentine change clock net, against 21,262 links in f6), the hold aim falls
from 10 ps to the gap measured between the flow's and the sign-off's hold
slack on f6, hold repair may use the kit's hold cells (HB1xp67 to HB4xp67,
which the layout's list of weak cells bars elsewhere), and timing-driven
placement leaves the netlist alone, so that setup is repaired once the tree
is built. These are the figures predicted before the first layout run of
the new base. Cells count the final netlist without taps and fill; area and
power are the sign-off's ``cell_area_um2`` and ``power_mw`` (typical corner,
SRAMs included), and full-load standard-cell power is the power check's at
the slow corner.

============================= ============ ========== ============ ============
Figure                        f6           New base   e5           Change on it
============================= ============ ========== ============ ============
repair cells                  25,677       13,500     26,222       14,000
final cells                   123,155      111,000    124,843      112,700
cell area (``cell_area_um2``) 21,539.6 um2 20,600 um2 21,736.7 um2 20,800 um2
power (``power_mw``)          67.99 mW     64.8 mW    67.83 mW     64.7 mW
full-load standard cells, SS  43.9 mW      41.2 mW    44.2 mW      41.5 mW
============================= ============ ========== ============ ============

The predicted savings are 7,000 scan hold cells (550 um2), 3,100 other hold
cells (270 um2, 0.9 mW at SS) and 2,000 cells of placement's buffering
(150 um2, 1.5 mW at SS), net of what setup repair after the tree adds in
their place. Both sign-off configurations bound ``cell_area_um2`` and
``power_mw`` by these figures as goals.

The layout runs that followed are recorded in ``runs/recovery.rst``. The
base of release 1.3, layout b7, has 112,472 cells, 20,629.8 um2 and
42.50 mW of full-load standard-cell power at SS, and the change on it (run
e9) 114,112 cells and 20,820.8 um2. Hold cells fell from 12,800 to 1,613
and scan hold cells from 7,653 to 18, more than predicted, but the placer's
buffering for timing could not be cut without spending as much area and
power elsewhere, so both layouts miss the predicted area by about 20 to
30 um2, and power fell by about 1.9 mW at the typical corner where 3.2 mW
was predicted. The predictions and goals stand as written.

The reset repair lays the block out again as layout n3, with the change on
it as run e11 (``runs/reset-masks.rst``). n3 has 112,714 cells and
20,464.4 um2 and e11 114,457 cells and 20,667.8 um2, within both area goals.
The sign-off now takes ``power_mw`` at the slow corner, where the goals on
it apply too: n3 gives 64.94 mW at SS (run n3_ir), 0.14 mW over its goal.
