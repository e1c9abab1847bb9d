Ribble-FLP interface
====================

Ribble-FLP takes one 64-byte beat per ``core_clk`` cycle from the link
adapter, cuts up to three messages out of each of the beat's four 16-byte
slots and delivers them on four queue ports. Software loads the parsing
tables over the register ring on ``ring_clk``. This document gives what is
seen at the ports and through the registers, fully enough to verify the
block from. Release 1.2 adds four drop counters (DROPS_0 to DROPS_3), which
are marked where they appear, and is otherwise the same as release 1.1. The
parameter ``WINDOW`` (written W below) is the crossbar window in bytes. The
built design uses the value in the table of parameters.

Parameters
----------

======== ======= ===========================================================
Name     Value   Meaning
======== ======= ===========================================================
WINDOW   32      window of one slot's messages, in bytes (legal 24 to 48)
======== ======= ===========================================================

Ports
-----

All ports but the ring ports are synchronous to the rising edge of
``core_clk``. The ring ports are synchronous to ``ring_clk``.

=================== ===== ====== ==========================================
Port                Dir   Width  Function
=================== ===== ====== ==========================================
``core_clk``        in    1      core clock, 1.0 GHz (100 MHz in scan shift and capture)
``core_rst_n``      in    1      core reset, active low, asynchronous
``beat_valid``      in    1      a beat is present
``beat_first``      in    1      the beat is the first of a flit
``beat_data``       in    512    beat bytes, byte i in bits 8i+7:8i
``qN_valid``        out   1      queue N holds a message (N = 0 to 3)
``qN_ready``        in    1      the consumer takes the message
``qN_data``         out   128    message bytes, byte i in bits 8i+7:8i
``qN_action``       out   8      action code of the message
``qN_offset``       out   8      flit byte position of the message's byte 0
``ring_clk``        in    1      ring clock, 100 MHz, asynchronous
``ring_rst_n``      in    1      ring reset, active low, asynchronous
``ring_in_valid``   in    1      a ring word arrives
``ring_in_data``    in    64     ring word from the upstream node
``ring_out_valid``  out   1      a ring word leaves
``ring_out_data``   out   64     ring word to the downstream node
``test_mode``       in    1      test mode: ring logic on ``core_clk``
``scan_en``         in    1      scan shift enable
``scan_in``         in    16     scan chain inputs
``scan_out``        out   16     scan chain outputs
``bist_mode``       in    1      memory test mode
``bist_start``      in    1      starts the memory test
``bist_done``       out   1      the memory test has finished
``bist_fail``       out   1      a memory failed the test
=================== ===== ====== ==========================================

In functional use ``test_mode``, ``scan_en`` and ``bist_mode`` are held low.

Flits and beats
---------------

A flit is 256 bytes and arrives as four beats in consecutive cycles, with
``beat_first`` high on the first. Flit byte f is byte f mod 64 of beat
f div 64. Idle cycles (``beat_valid`` low) fall between flits only. The port
has no ready, because the link partner's credits keep every queue from
overflowing (see Capacity, credits and overflow).

Framing
~~~~~~~

The framer counts the beats of a flit. The following are framing errors, and
each adds one to the framing error counter:

* a cycle without a valid beat after the first, second or third beat of a
  flit (a missing beat),
* a beat with ``beat_first`` high after the first, second or third beat of a
  flit (the new beat then starts a new flit),
* a valid beat with ``beat_first`` low when no flit is open (a stray beat,
  counted once for each such beat).

A flit with a framing error is dropped whole: none of its messages reaches a
queue, and its descriptors count no descriptor error. Its first beat is still
matched, so a flit that matches no entry counts a match error even when a
framing error drops it later.

Header match and profiles
~~~~~~~~~~~~~~~~~~~~~~~~~

The header key is flit bytes 0 to 3, as a 32-bit number with byte 0 in bits
7:0. The match table has 16 ternary entries. Entry i matches when it is
enabled and ``(key & mask_i) == (value_i & mask_i)``. The lowest matching
index wins and gives a profile number (0 to 7). A flit that matches no entry
is dropped and adds one to the match error counter.

Each of the eight profiles holds a header shift s (0 to 15 bytes). The flit
samples its profile number and shift once, at its first beat, so a table
write takes effect for the flits whose first beat is matched after the write
has completed. A write that completes in the cycle in which a first beat is
matched is seen by the next flit.

Slots and windows
~~~~~~~~~~~~~~~~~

The realigned flit drops the first s bytes: realigned byte r is flit byte
r + s, and is zero where r + s is 256 or more. Realigned beat j covers
realigned bytes 64j to 64j + 63, and its slot k (0 to 3) starts at realigned
byte 64j + 16k. Window byte i of slot k of beat j is realigned byte
64j + 16k + i, for i from 0 to W - 1, so each window covers its own slot and
the next W - 16 bytes. Bytes from the next flit never enter a window.

The format code of a slot is bits 3:0 of its window byte 0. The descriptor of
slot k is entry ``{profile, format}`` (7 bits) of descriptor table k.

Descriptors
~~~~~~~~~~~

A descriptor is one 64-bit word with three message fields and a span bit.
Field f (0 to 2) occupies bits 21f + 20 to 21f.

========== ======== ======== ======== =========================================
Name       Field 0  Field 1  Field 2  Meaning
========== ======== ======== ======== =========================================
length     4:0      25:21    46:42    message length in bytes, 0 for an empty
                                      field
offset     10:5     31:26    52:47    first byte of the message in the slot's
                                      window
action     18:11    39:32    60:53    action code, copied to ``qN_action``
queue      20:19    41:40    62:61    target queue
span       63                         the slot's messages reach into the next
                                      slot
========== ======== ======== ======== =========================================

A field is in use when its length is not 0. A field with length 0 is empty,
and its other bits are ignored. A descriptor whose three fields are empty
gives no message and no error.

The descriptor of a slot is used unless its flit is dropped for a framing or
match error, or the slot is spanned. A slot is spanned when the slot before it
in the same flit has a descriptor that is used and has span high, whatever its
fields hold and whether or not it is an error. The slot before slot 0 of
beats 1 to 3 is slot 3 of the beat before. Slot 3 of a flit's fourth beat
spans nothing, so a span never reaches into the next flit. A spanned slot's
descriptor is ignored. It gives no message and no descriptor error, and its
own span bit has no effect. The tables are read for more slots than
those whose descriptors are used (see Accesses), and a read whose descriptor
is not used has no effect.

A descriptor that is used is a descriptor error when any of these holds for
one of its fields in use (field f, in slot k of beat j, with header shift s):

* the length is above 16,
* offset + length is above W,
* the message reaches past the end of the flit (s + 64j + 16k + offset +
  length is above 256),
* the field before it is empty (field 1 in use with field 0 empty, or field 2
  in use with field 1 empty),
* it starts before the end of the field before it (offset\ :sub:`f` is below
  offset\ :sub:`f-1` + length\ :sub:`f-1`, for f = 1 or 2),
* it ends beyond the 16 window bytes that start at field 0's offset
  (offset\ :sub:`f` + length\ :sub:`f` is above offset\ :sub:`0` + 16).

A descriptor error gives no message from any of its fields and adds one to
DESC_ERRORS, however many of the rules it breaks. Its span bit still spans.
In a good descriptor the fields in use therefore come first, in increasing
offset and without overlap, and lie within the 16 bytes from field 0's
offset.

Messages
~~~~~~~~

Each field in use of a good descriptor gives one message. The messages of a
slot are carried in one 16-byte lane, which starts at window byte
offset\ :sub:`0` of the slot. The start of the message of field f is its
position in the lane, offset\ :sub:`f` - offset\ :sub:`0` (0 to 15). The
message goes to the queue N that its field names, and its transfer carries
the following.

=============== ==============================================================
Port            Value
=============== ==============================================================
``qN_data``     the lane shifted down by the start, with the bytes from the
                length up cleared to zero, so that byte i (below the length)
                is window byte offset\ :sub:`f` + i of the slot
``qN_action``   the field's action code
``qN_offset``   the flit offset of the message's first byte,
                s + 64j + 16k + offset\ :sub:`f`
=============== ==============================================================

Queues
------

Order and content
~~~~~~~~~~~~~~~~~

Each queue delivers its messages in the order of their beats, within a beat
in slot order, and within a slot in field order. The messages of one slot for
different queues are independent of each other. On a transfer (``qN_valid``
and ``qN_ready`` high at a rising edge of ``core_clk``) one message leaves,
with the port values given in Messages. Once ``qN_valid`` is high it stays
high, with ``qN_data``, ``qN_action`` and ``qN_offset`` unchanged, until the
transfer, unless a core reset is asserted.

Capacity, credits and overflow
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each queue holds up to 128 messages. The link partner holds 128 credits for
each queue and spends one for each message that it sends to that queue,
however many messages share a slot. A transfer at edge t returns one credit,
and a beat sampled at the pins at edge t or later may use it. No message is
dropped while the partner keeps to its credits.

The partner knows the tables, so it spends credits only for the messages
that it knows the block delivers. A message that the block drops for a
descriptor, framing or match error, or for an overflow, is never transferred,
and a credit spent on it is lost. Release 1.1 keeps no count of lost credits.
Release 1.2 counts, for each queue, the messages dropped for an overflow
(DROPS_N). A queue overflows only when the partner has sent it more messages
than its credits allow, so these counters count the messages sent beyond the
credits. Drops for a framing, match or descriptor error are left to the
error counters, because their credits cannot be charged to a queue. A flit
without a match has no profile, so no descriptor names a queue for its
messages. Only a core reset restores lost credits, because the link restores
every queue's 128 credits after it (see Core reset).

One beat can bring a queue up to twelve messages, three in each slot. The
queue takes all of them in one cycle, with no stall and no loss, while it has
room for them.

Drops are decided for each message in the steer stage. For a beat sampled at
the pins at edge b, the decision is registered at edge b + 6, and a queue
counts as held every message that it has kept from earlier beats and that has
not been transferred by edge b + 5. It keeps the beat's messages for it in
slot and field order while the held messages and those kept so far from the
beat number at most 128, and drops the rest. A transfer at edge b + 6 itself
is not counted, so the count errs toward a drop by one cycle. A drop sets the
queue's sticky overflow flag (STATUS) at edge b + 7. In release 1.2 the
queue's drop counter (DROPS_N) also takes the beat's drops at edge b + 7, one
edge after the decision, so both change at the same edge. A queue stores a
lane only when it keeps at least one of the lane's messages, so every message
that is kept leaves with its own bytes, action code and flit offset. The
messages of later beats are kept again, in order, once there is room.

For example, a queue whose consumer is stalled holds 127 messages and gets a
beat with one message for it in slot 0 and one in slot 2. It keeps the first
and drops the second. With the consumer stalled from the start, the first
128 messages are kept and later ones are dropped.

Rates and latency
~~~~~~~~~~~~~~~~~

The block takes one beat in every cycle without bubbles. Full load means
every beat valid, one message in every slot, and each queue receiving four
messages in every four beats. Under full load with every ``qN_ready`` high,
every queue transfers one message in every cycle once the first messages
have arrived, and no queue's content grows. A beat with more messages is
taken in the same way, but a port transfers at most one message a cycle, so
a queue that receives more than one message a cycle on average fills until
the partner's credits hold the link back. The latency is counted from the
``core_clk`` edge that samples a beat at the pins to the edge at which the
beat's first message for a queue is presented with ``qN_valid`` high, at a
queue that has transferred every message of earlier beats by the edge that
samples the beat. It is 8 cycles, against the specification's limit of 12.

A run of beats that each bring one queue three or four lanes writes both of
its banks in every cycle, so its port can pause, with messages held, until
the run ends, and presents a held message again by edge b + 9 of the run's
last beat b. Nothing is lost or reordered. Otherwise a message that a queue
holds is presented by edge b + 9 of its beat or the edge after the previous
transfer, whichever is later.

Register ring
-------------

Ring words
~~~~~~~~~~

========= ========== ========================================================
Bits      Field      Meaning
========= ========== ========================================================
63        type       0 request, 1 answer
62:59     hop        hop count of a request
58:56     opcode     0 read, 1 write, others reserved
55:54     status     answer status: 0 done, 1 busy, 2 error
53:48     tag        copied from the request into its answer
47:32     address    register address
31:0      data       write data, or read data in an answer
========= ========== ========================================================

A node takes a request whose hop count is zero and passes any other request
with the count decreased by one. Answers pass every node unchanged. The node
answers each request that it takes exactly once. The answer has type 1, hop
0, the request's opcode, tag and address, and the status. Its data are the
read data of a completed read, and else the request's data.

Node timing
~~~~~~~~~~~

A word that passes a node leaves it one ``ring_clk`` cycle after it arrives,
or two while the node's insertion buffer is in use. When an answer is ready
in a cycle in which a word also passes, the answer leaves first and the
passing word waits in the one-word insertion buffer. The buffer empties in
the next cycle that brings no word or brings a request that the node takes.
The node runs one access at a time. An access ends when its answer is
ready, one cycle before the answer leaves, so a request that arrives in that
cycle starts a new access. A request that the node takes while an access is
running is answered busy. A busy answer leaves one ``ring_clk`` cycle after
its request arrives, as a passing word does.

Accesses
~~~~~~~~

The node hands each access to the core. Register accesses complete within
ten ``core_clk`` cycles. At the rated clocks the answer to a register access
leaves the node four ``ring_clk`` cycles after its request arrives. A
descriptor access waits for a cycle in which its table is not read for a
beat. If 256 ``core_clk`` cycles pass without one, as under full load, the
access is dropped and answered busy, and the table is unchanged. The 256
cycles are those that end at the fifth to the 260th ``core_clk`` edge after
the ring edge that takes the request. Software retries busy accesses, and loads descriptors between
flits or on an idle link.

The four tables are read together, for a beat sampled at the pins at edge t
in the cycle that ends at edge t + 3. They are read for every beat of a flit
whose first beat matched an entry, for all four slots, spanned or not, with
one exception. A beat that is followed at once by the framing error that
breaks its flit (a missing beat, or ``beat_first`` high too early) is not
read. The beats of that flit before it have already been read, and their
descriptors are discarded. The beats of a flit that matched no entry, stray
beats and beats during a memory test are never read. A descriptor access can
therefore complete in the cycle of such a beat or of an idle link. It never
completes in the cycle of a beat that is read, even when the table's slot is
spanned or a framing error drops the beat after its read.

Wide entries
~~~~~~~~~~~~

A 64-bit staging register, words S0 and S1, carries entries wider than 32
bits.

* A write of a match entry's word 0 or 1 writes S0 or S1. A write of word 2
  commits the entry as value S0, mask S1 and the written control word.
* A read of a match entry's word 0 loads S0 and S1 with the entry's value and
  mask, and returns the value. A read of word 1 returns S1. A read of word 2
  returns the control word.
* A write of a descriptor's word 0 writes S0. A write of word 1 commits the
  descriptor as bits 31:0 from S0 and bits 63:32 from the written data.
* A read of a descriptor's word 0 reads the descriptor, loads S1 with its
  bits 63:32 and returns bits 31:0. A read of word 1 returns S1.

A write of a staging word completes at once. A busy or error answer changes
neither the staging register nor any table.

Register map
~~~~~~~~~~~~

Addresses are word addresses. An access to any other address, or with a
reserved opcode, is answered error.

=============== ======= =============== ====================================
Address         Access  Name            Contents
=============== ======= =============== ====================================
0x0000          R       ID              0x52464C50
0x0001          R       PARAMS          bits 5:0 WINDOW
0x0002          R/W1C   STATUS          bits 3:0 overflow flag of queue 3:0
                                        (write 1 to clear), bit 4 BIST done,
                                        bit 5 BIST fail
0x0003          R       BIST_FAIL       bits 3:0 descriptor table 3:0,
                                        bits 11:4 queue banks (bit 4 + 2N + b
                                        for bank b of queue N)
0x0010          R/W     FRAME_ERRORS    framing errors, 16 bits, saturating
0x0011          R/W     MATCH_ERRORS    flits without a match, 16 bits,
                                        saturating
0x0012          R/W     DESC_ERRORS     descriptor errors, 16 bits,
                                        saturating
0x0014 + N      R/W     DROPS_N         messages for queue N (0 to 3)
                                        dropped for an overflow, 16 bits,
                                        saturating (release 1.2)
0x0100 + 4i + w R/W     MATCH i         entry i (0 to 15), word w (0 to 2)
0x0200 + p      R/W     PROFILE p       profile p (0 to 7), bits 3:0 shift
0x1000 + 0x400t R/W     DESC t a        table t (0 to 3), entry a (0 to
+ 2a + w                                127), word w (0 or 1)
=============== ======= =============== ====================================

A write of any value to an error counter or a drop counter clears it.
Read-only registers ignore writes and answer done. The drop counters count
only overflow drops (see Capacity, credits and overflow), and release 1.1
answers error at 0x0014 to 0x0017. The match control word (word 2) holds
enable in bit 0 and the profile number in bits 6:4. Its other bits read as
zero. Unused bits of every register read as zero.

Collisions
----------

=============================================== =============================
Requests that meet                              Outcome
=============================================== =============================
match or profile write and a first beat's       the flit uses the old entry,
match in one cycle                              and the next flit the new one
descriptor access and a beat that reads the     the beat wins, and the access
same table                                      waits at most 256 cycles
descriptor write and a later beat that uses     the beat reads the new value
the entry
write to an error counter and errors counted    the counter is cleared, and
in the same cycle                               that cycle's errors are
                                                counted after the clear
write of 1 to a STATUS overflow bit and a drop  the flag stays set
that sets the same flag in the same cycle
read of STATUS or an error counter and an       the read returns the value
event that changes it in the same cycle         before that cycle's events
write to DROPS_N that executes in the cycle     the counter is cleared and
ending at edge b + 7, and drops of queue N      holds only those drops
counted at that edge
read of DROPS_N whose answer is taken in the    the read returns the value
cycle ending at edge b + 7, and drops of queue  before those drops
N counted at that edge
drops that take DROPS_N past 0xFFFF             the counter stays at 0xFFFF
                                                until a write clears it
up to twelve messages of one beat for one       all taken in the same cycle,
queue                                           in slot and field order, while
                                                the queue has room
two or three messages of one slot for one       all kept in field order, and
queue                                           the lane stored once, while
                                                the queue has room
messages of one slot for different queues       each queue stores the lane
                                                and its own messages,
                                                independently of the others,
                                                while it has room
a beat's messages for a queue beyond its room   the first are kept in slot and
                                                field order, the rest dropped
                                                and the overflow flag set
a transfer and the steer decision for new       both happen, and the freed
messages of one queue at one edge               place counts for drops from
                                                the next edge
a transfer that empties a queue and a new       the new message follows the
message for it                                  transferred one in order
write and read of one queue bank in one cycle   the read wins while the
                                                queue's write register can
                                                take the write that waits.
                                                Order is kept and full load
                                                still pops every cycle
ring access during a core reset                 answered error
request to a node with an access running        answered busy
answer ready while a word passes                the answer leaves first
=============================================== =============================

The rows on DROPS_N hold for release 1.2. Edge b + 7 is the edge that counts
the drops of a beat sampled at edge b.

Resets
------

Each reset masks its domain's output valids as soon as it is asserted, and
until its logic's reset ends. The logic is reset synchronously from the
second rising edge of its clock after the assertion to the fourth rising
edge after the release. The internal reset rises at the second rising edge
after the assertion, so the logic's state is first cleared at the third, and
an access that the core completes before that edge is answered done. The
domain takes its first input word at the fifth rising edge after the
release. This holds for a pulse of any width, also one that falls between
two edges.

Core reset
~~~~~~~~~~

From the assertion of ``core_rst_n`` every ``qN_valid`` is low. The core's
synchronous reset empties the pipeline and every queue at once, clears the
match enables, the overflow flags, the error counters, the drop counters
(release 1.2) and the memory test results. The match values, masks and
profile numbers, the profile table, the descriptor tables and the staging
register (S0, S1) are kept.
Beats that arrive from the assertion until the fourth edge after the release
are dropped and are counted neither as framing errors nor, in release 1.2,
as drops.

A ring access that reaches the core during its reset, or that the reset
interrupts, is answered error. After a core reset the link partner must
restore every queue's 128 credits, once software has enabled the match
entries, and before it sends another flit. Messages that were queued or in
flight at the reset are lost with their credits, including the rest of a
lane whose first messages had already been transferred.

In the first cycle after the reset the queues are empty and every
``qN_valid`` is low, so a consumer that holds its ``qN_ready`` high then
transfers nothing. The first transfer after the reset carries the first
message of a beat taken after the reset, at the fifth rising edge after the
release or later. Because the reset clears the match enables, the first
message after it comes from the first flit that is matched after software
has enabled an entry again.

Ring reset
~~~~~~~~~~

From the assertion of ``ring_rst_n`` to the fourth rising edge after the
release, ``ring_out_valid`` is low and ring words arriving at the node are
ignored, words for other nodes too. The assertion reaches the node's
registers within 1 ns of the pin, so a request that the node samples less
than 1 ns after the assertion can still be taken, as one taken before it.
The node forgets its insertion buffer and whether it waits for an answer.
An access whose request the node took before the assertion runs once in the
core, and its answer is discarded. After the release, a request for the node
that arrives while a discarded access is still running in the core is
answered busy. Parsing goes on through a ring reset, and the drop counters
of release 1.2 keep their values and go on counting.

Clocks and modes
----------------

======= ============================================= =========================
Mode    Inputs                                        Clocks
======= ============================================= =========================
func    ``test_mode``, ``scan_en``, ``bist_mode`` low core 1.0 ns, ring 10 ns
shift   ``test_mode`` and ``scan_en`` high            core 10 ns, for every flop
capture ``test_mode`` high, the other two low         core 10 ns, for every flop
bist    ``bist_mode`` high, the other two low         core 1.0 ns, ring 10 ns
======= ============================================= =========================

Memory test
-----------

Memory test runs only on an idle block: no beats, no pending ring access at
the start and every queue empty. While ``bist_mode`` is high the block takes
no beats and answers error to the accesses that use a descriptor table (a
read of word 0 or a write of word 1). Writes and reads of the staging words
complete as usual. A test starts when ``bist_start`` is high at a rising edge
of ``core_clk`` with ``bist_mode`` high and no test running. It runs a March
C- over 128 addresses on all twelve memories at once, with all-zero and
all-one words. Queue banks take part only at addresses 0 to 63. ``bist_done``
rises when the test has finished, at most 1,400 cycles after the start, and
stays high, with ``bist_fail`` and BIST_FAIL, until the next start or a core
reset. A start clears all three, and they read zero until the test has
finished. Registers can be read while the test runs. ``bist_fail`` is high
when any memory read back a wrong word. The test leaves the memories'
contents undefined: reload the descriptor tables after it.

Memory enables
--------------

A memory is enabled only in a cycle that serves a valid beat at its stage, a
pop (the read of an entry that is present, for the pops that will take its
messages), a memory test access, or a ring access to a descriptor table. The
requirement's list names the first three. The fourth is needed because the
descriptor tables can be loaded only by writing them.

A descriptor table read serves the beat in its align stage for every slot,
spanned or not, and also when a framing error drops the beat after the read
(see Accesses). A queue bank write serves the valid beat that brought its
entry. This holds too when the entry has lost its bank to a read and is
written from the queue's write register in a later cycle, which may have no
beat at any stage, no pop and no memory test access. A write and a read of
one queue can therefore meet on one bank, which the requirements rule out.
The read wins while the queue's write register can take the write that
waits, and full load still pops every cycle.
