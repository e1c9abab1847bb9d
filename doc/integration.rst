Ribble-FLP integration
======================

Ribble-FLP is a flat ASAP7 block, ``ribble_flp``, that takes one 64-byte beat
per ``core_clk`` cycle at its west edge and delivers up to three messages
from each of the beat's four slots on four queue ports at its east edge. The
register ring is on the north edge and the test pins are on the south edge.
The die is 292.464 by 226.800 um (66,331 um2) and the core 288.144 by
222.480 um, 2.16 um inside it (f6). Signals use M1 to M7, and the supply
arrives on an M8 and M9 mesh. The ports, registers and behaviour are given in
the Ribble-FLP interface (interface.rst), and this guide does not repeat
them.

This guide describes release 1.2 and gives release 1.1 beside it wherever
the two differ. Every measured figure names the run that gave it. The layout
of release 1.1 is that of run f6, built from the RTL of commit f363bba, to
which its final netlist was proved equal. Run f7 repeated f6 with eight
threads and gave the same figures. The figures come from three sources:

* the project's own checks on f6 (``make checks`` and ``make
  check_floorplan``, see checks.rst),
* the sign-off timing check on f6 (``signoff run --only slack,electrical``,
  called "f6 timing check" below), which timed every mode at every corner,
* the flow's own reports and the final DEF of f6.

Release 1.1 (commit bd55d44) adds the scan capture mode. The whole
sign-off run s9, from a clean checkout of commit 6c79173, gave SIGNOFF PASS
on f6 in the four modes func, shift, capture and bist, with the timing
figures of the f6 timing check in the other three, and the release run s11
on the same build passed with the same figures. Release 1.0 (commit
7429274) was signed off by runs s6 and s7 in three modes. The figures of
the whole runs, such as the IR drop, DRC and LVS, are given in the README
and in ``runs/signoff.rst``.

Changes in release 1.2
----------------------

Release 1.2 adds four drop counters, DROPS_0 to DROPS_3 at ring word
addresses 0x0014 to 0x0017. Each is read and written over the register ring
and counts, in 16 bits that stop at 0xFFFF, the messages that its queue
drops for an overflow. The interface gives them in its register map. The
change is a functional ECO on the routed database of f6. Every remaining
cell of f6 stays in place and the new cells are placed in free rows. The
``[frozen]`` table of the sign-off configuration keeps the ports, the pins
and their order, the outline, the placement and the clock tree of f6.

==================== =========================================================
Item                 Release 1.2 against release 1.1
==================== =========================================================
registers            DROPS_0 to DROPS_3 added (release 1.1 answers error at
                     0x0014 to 0x0017)
ports and pins       unchanged, with the same pin order, outline, LEF abstract
                     shape and supply straps
hand-off views       built from the ECO database by ``make eco_views`` into
                     ``build/ribble_flp_drops/views/`` (see Hand-off views)
scan chains          five more flops on every chain and the polarity at
                     ``scan_out`` flipped on every chain, so the chip's scan
                     patterns must be generated again from the ECO netlist
                     (see Scan chains)
``core_clk`` tree    insertion delay and skew measured again on the ECO
                     database (see Clocks)
==================== =========================================================

The sign-off figures in this guide, such as setup, hold, IR drop and power,
are those of release 1.1 where they name f6, s9 or s11. The release 1.2
figures will be given in ``runs/signoff.rst`` and the README once its
sign-off run has been made.

Changes in release 1.3
----------------------

Release 1.3 lays the RTL out again with fewer repair cells, with the reset
masks repaired (see Resets in the interface) and a denser top mesh, as
layout n3, and replays the drop counter change of release 1.2 on it (run
e11). Its registers are those of release 1.2. A reset now keeps its
domain's output valids low until the logic's reset ends, and the ring node
takes and passes no word from the assertion on.

==================== =========================================================
Item                 Release 1.3 against release 1.2
==================== =========================================================
ports and pins       the die area and every signal pin are unchanged (the
                     final DEFs' signal pins are the same text as f6's), so
                     the LEF abstract keeps its outline and signal pins
supplies             the M8 and M9 straps of ``VDD`` and ``VSS`` now lie
                     every 5.4 um instead of 10.8 um, so the supply pins
                     have twice the shapes
macros               the same places
scan chains          new contents and order, same lengths and polarities at
                     ``scan_out``; the chip's patterns must be generated
                     again (see Scan chains)
``core_clk`` tree    insertion delay 316.8 ps and skew 55.0 ps at SS on e11,
                     against 305.7 and 56.5 ps on e5 (own clock check)
cells and power      114,457 cells and 20,667.8 um2 against 124,843 and
                     21,736.7 um2; full-load standard-cell power 42.74 mW at
                     SS against 44.25 mW (power check)
hand-off views       written from e11 by ``make eco_views`` (run v4); port
                     paths moved by up to 68 ps against the earlier views
                     (``runs/views.rst``)
==================== =========================================================

The sign-off figures of release 1.3 are given in ``runs/signoff.rst`` and
the README.

Outline and pins
----------------

The block's signal and clock wires use M1 to M7 (the clock M4 to M7). No
signal net in the final DEF of the change has a wire or via on M8 or M9. Route none
of your signals over the block on M1 to M7. M8 and M9 carry only the block's
power mesh and its supply pins (see Power).

Every signal pin sits on the die boundary. The flow spreads each group of
pins evenly over its span and moves each pin to the nearest free track,
4 um or more from a corner and 5 um or more from a macro row. The spans
follow the macro placement, so they move when the block is laid out again
from new RTL. The ECO of release 1.2 keeps every pin where f6 placed it.
``make eco_views`` writes the pin order of the final layout, with each pin's
edge, layer and position, to
``build/ribble_flp_drops/views/ribble_flp.pins.csv``, and you should take
the pins from that file. For release 1.1, ``make views`` wrote the same
file to ``build/ribble_flp/views/``.

========= ====== ===================== ===================================
Edge      Layer  Span in f6 (um)       Ports, in order along the span
========= ====== ===================== ===================================
south     M5     x 4.0 to 5.0          ``core_clk``, ``core_rst_n``
south     M5     x 7.0 to 71.336       ``test_mode``, ``scan_en``,
                                       ``scan_in[0]`` to ``[15]``,
                                       ``scan_out[0]`` to ``[15]``,
                                       ``bist_mode``, ``bist_start``,
                                       ``bist_done``, ``bist_fail``
north     M5     x 4.0 to 71.336       ``ring_clk``, ``ring_rst_n``,
                                       ``ring_in_valid``,
                                       ``ring_in_data[0]`` to ``[63]``,
                                       ``ring_out_valid``,
                                       ``ring_out_data[0]`` to ``[63]``
west      M4     y 222.8 to 4.0        ``beat_valid``, ``beat_first``,
                                       ``beat_data[0]`` to ``[511]``
east      M4     y 172.84 to 53.96     q0, q1, q2, q3 from north to south,
                                       each ``qN_valid``, ``qN_ready``,
                                       ``qN_data[0]`` to ``[127]``,
                                       ``qN_action[0]`` to ``[7]``,
                                       ``qN_offset[0]`` to ``[7]``
========= ====== ===================== ===================================

In f6 the 514 beat pins lie 0.427 um apart. Each queue takes a quarter of
the east span between the macro rows, 29.72 um, and places its 146 pins over
28.72 um of it, 0.198 um apart. The ring and test pins stop 5 um west of the
macro rows, which start at x = 76.336 um.

Clocks
------

``core_clk`` drives every flop but those of the ring node and its reset
synchronizer. Its pin is at the southwest corner, next to the PHY, and you
drive it from the module's 1.0 GHz clock. ``ring_clk`` is the 100 MHz
register ring clock, asynchronous to ``core_clk``, and enters at the
northwest end of the north edge. In scan shift and capture the tester
drives ``core_clk`` at 100 MHz, and the test clock mux, which ``test_mode``
switches, moves the ring node from ``ring_clk`` onto ``core_clk``.
``ring_clk`` may keep running while you shift and capture.

Each clock has its own tree. The specification limits insertion delay to
350 ps and skew to 80 ps at the slow corner, and you balance the
neighbours' clocks to the block. The figures below were taken at the slow
corner at every register and SRAM clock pin of each clock, on the extracted
routed layout of f6. On the ECO database of release 1.2 the clock check
(run e2) gave ``core_clk`` an insertion delay of 305.3 ps and a skew of
56.0 ps.

=================== =========================== ===========================
Figure              ``core_clk``                ``ring_clk``
=================== =========================== ===========================
period              1.0 ns, 10 ns in shift and  10 ns
                    capture
arrivals (own       249.1 to 303.3 ps at        147.7 to 163.5 ps at
checks on f6)       29,683 pins                 198 pins
mean arrival (own   292.0 ps                    161.3 ps
checks on f6)
insertion (own      303.3 ps                    163.5 ps
checks on f6)
skew (own checks    54.2 ps                     15.9 ps
on f6)
=================== =========================== ===========================

The clock check includes the 5% late derate of the constraints, so its
figures are up to 5% high. The tree builder puts the clock gates at the leaf
level of the trunk. In f6, 653 gates sit 4 to 7 tree cells below
``core_clk`` (608 of them at 6, clocked 225.5 to 262.1 ps after the port),
and the other three, on ``ring_clk``, sit one tree cell down (own checks on
f6).

Every port budget below counts from the mean clock arrival at the block's
registers. To keep the budgets you clock the neighbouring registers at that
arrival for each corner. The view constraints name, for each budget, a
register inside the block whose clock arrives near the mean (see Hand-off
views), and its arrival at each corner is the one to match.

Port budgets, drivers and loads
-------------------------------

A budget is the part of the cycle that lies outside the block, set as the
maximum input or output delay from the mean clock arrival. Every minimum
delay is 0, so every port keeps a hold check on the same edge. The
constraints ``constraints/ribble_flp.ports.sdc`` and the sign-off
configuration ``signoff/ribble_flp.toml`` hold the same values.

====== ======== =========== =============================================
Clock  Budget   Left inside Ports
====== ======== =========== =============================================
core   400 ps   570 ps      ``beat_valid``, ``beat_first``, ``beat_data``
                            (in)
core   500 ps   470 ps      ``qN_ready`` (in), ``qN_valid``, ``qN_data``,
                            ``qN_action``, ``qN_offset`` (out)
core   500 ps   470 ps      ``bist_start`` (in), ``bist_done``,
                            ``bist_fail`` (out)
core   500 ps   470 ps      ``scan_in`` (in), ``scan_out`` (out), in func
                            and bist
core   4 ns     5.97 ns     ``scan_in`` (in), ``scan_out`` (out), in shift
                            and capture at 10 ns
ring   4.5 ns   5.47 ns     ``ring_in_*`` (in), ``ring_out_*`` (out)
====== ======== =========== =============================================

In shift and capture every port is timed on ``core_clk`` at 10 ns, the ring
ports included, with its functional budget. The scan ends leave 40% of the
tester's period to your scan wiring. The resets are asynchronous and bounded to
1,000 ps from the pin to their synchronizers without a hold check.
``test_mode``, ``scan_en`` and ``bist_mode`` are held at constants in each
mode and must be steady while the block runs at 1 GHz.

Every input, the clocks included, is assumed to be driven by a
``BUFx4_ASAP7_75t_R``, and every output to drive 5 fF, which is that
buffer's input and 25 um of wire. Outputs are held to a transition of 80 ps
at the slow corner. The worst was 64.1 ps (``q2_data[68]``, f6 timing
check), and every signal port meets a buffer inside the block before any
logic (f6 timing check).

With these budgets f6 met setup with +29.5 ps in func and bist and
+4,360.9 ps in shift and capture at SS, recovery with +702.2 ps in every
mode at SS, and hold with +11.8 ps at FF in every mode (sign-off run s9,
which gave the figures of the f6 timing check in func, shift and bist). Hold at a chip top that times the block flat may read
a few picoseconds worse than the block alone; the block keeps its 11.8 ps.
The worst setup path in func lies inside the block. The worst output path,
to ``scan_out[8]``, had +78.9 ps at SS in func and bist. All 63 slack
items and all 19 electrical items of the f6 timing check passed, over the
three modes and the SS, TT and FF corners, and all 84 and 25 of run s9
over the four modes. In capture the ring crossing held with +28.4 ps into
the configuration unit and +30.7 ps into the ring node at FF (run ct1,
``runs/capture.rst``). These are the figures of release 1.1. The release 1.2
figures will be given in ``runs/signoff.rst`` and the README once its
sign-off run has been made.

Resets
------

``core_rst_n`` resets the core and ``ring_rst_n`` the ring node, both active
low. Each is asserted asynchronously and masks its domain's output valids at
once, until the logic's reset ends. The domain's logic is reset
synchronously from the second rising edge of its clock after the assertion
to the fourth after the release, so its clock must run during the reset.
This holds for a pulse of any width. The domain takes its first input word
at the fifth rising edge after the release. The assertion reaches the ring
node's registers and the ``qN_valid`` ports within 1 ns of the pin at SS.

============================ ============================ =========================
Port                         ``core_rst_n`` alone         ``ring_rst_n`` alone
============================ ============================ =========================
``qN_valid``                 low from the assertion to    unchanged
                             the fourth edge after the
                             release
``beat_*``                   dropped from the assertion   taken, parsing goes on
                             to the fourth edge after
                             the release
``ring_out_valid``           unchanged                    low from the assertion to
                                                          the fourth edge after the
                                                          release
``ring_in_*``                passed on, an access to the  ignored, words for other
                             core answered error          nodes too
``bist_done``, ``bist_fail`` cleared                      unchanged
============================ ============================ =========================

A core reset alone empties the pipeline and the queues and clears the match
enables, the overflow flags, the error counters and the memory test
results. It keeps the match values and masks, the profiles, the
descriptor tables and the staging register. The messages that were queued or in flight are lost with
their credits, including the rest of a lane whose first messages had
already been transferred. Once software has enabled the match entries
again, the link partner must restore all 128 credits of every queue before
it sends the next flit.

A ring reset alone leaves the core parsing. An access whose request the
node took before the assertion runs once in the core, and its answer is
discarded. A
request for the node that arrives after the release while that access is
still running is answered busy.

At power-up you assert both resets together with both clocks running. The
ring node gets a known request toggle only while its own reset overlaps the
core's, which reaches it through a two-flop synchronizer on ``ring_clk``.
The four-state reset check holds both resets for eight ring cycles, and you
should hold them at least that long. The details are in the interface,
section Resets.

Register ring
-------------

The block is one node of the register ring. Its ``ring_in`` port takes the
word from the upstream node and ``ring_out`` passes it to the downstream
node, one ``ring_clk`` cycle later, or two while the node's insertion
buffer is in use. A node takes a request whose hop count (bits 62:59) is
zero and passes any other request with the count decreased by one, so the
hop count of a request is the number of nodes between its source and its
target. The field has four bits, so a request reaches at most 16 nodes.
Answers pass every node unchanged back to the source. A request that no
node took also comes back, with its count decreased at each node.

Load the tables after power-up or a core reset in this order:

1. Write the profiles (``PROFILE p``, the header shift).
2. Write the descriptors, word 0 then word 1 of each entry. Word 1 commits
   the entry. A descriptor access waits for a cycle in which its table
   serves no beat, so load them on an idle link or between flits.
3. Write each match entry's value (word 0) and mask (word 1), then its
   control word (word 2) with the enable bit and the profile number. Word 2
   commits the entry, so enable the entries last, once their profiles and
   descriptors are in place.

Every wide entry goes through one staging register, so write the words of
an entry in order and with no other wide access between them. Register
addresses and word formats are in the interface, section Register ring.

The node runs one access at a time. It answers busy at once to a request
that arrives while an access is running, and a descriptor access that finds
no free table cycle in 256 core cycles (as under full load) is answered
busy with the table unchanged. A busy answer changes nothing, so you resend
the same request. An error answer (an unknown address or opcode, a core in
reset, or a descriptor table access while ``bist_mode`` is high) is not
retried.

Power
-----

The supply pins ``VDD`` and ``VSS`` are the M8 and M9 stripes of a mesh
that covers the whole block. M8 runs horizontally and M9 vertically, each
with a VDD and a VSS stripe of 1.6 um width and 1.1 um spacing every
5.4 um. The mesh steps down through M7 to straps on M5 and M6, to the M1
and M2 rails and to the M4 supply pins of the twelve SRAM macros.

The IR analysis feeds the rails from 30 bump sites on a 50 um array,
6 columns by 5 rows centred on the die, with VDD and VSS
alternating like a checkerboard, so that every site is 50 um from its
nearest neighbours. Each site feeds the nearest M9 stripe of its net at
most 2.47 um from the site. ``make bump_sources`` derives these points
from the routed layout and writes them to ``signoff/ribble_flp.sources.toml``,
and ``make signoff`` stops if that file no longer matches the layout. The
supplies are ideal at those points. If your bump map differs, the drop must
be analysed again.

The specification allows a static drop of 3% per rail at 1.25 times
full-load power, which is 2.4% at full-load power. That is the block's own
share, from its bumps down, and the drop of the package, the bumps and the
chip grid adds to it, so your budget for the levels above must leave it
free. The drop that the sign-off run found on each rail is given in the
README with the IR map.

The project's power check runs the testbench's idle, quarter-load and
full-load traffic on the final netlist and reports the standard-cell power
at two corners. The slow corner is the one judged against the limits.

=========== ================================== ==================================
Load        Standard cells at SS (own checks   Standard cells at TT (own checks
            on f6)                             on f6)
=========== ================================== ==================================
idle        5.32 mW, 12.1% of full load        5.44 mW, 10.1% of full load
quarter     15.37 mW, 35.0% of full load       18.09 mW, 33.6% of full load
full        43.93 mW                           53.84 mW
=========== ================================== ==================================

The limits are 15% for idle and 40% for quarter load, and power.rst gives
the breakdown. The figures leave out glitch power and the SRAMs. The macro models carry no power, so the sign-off
configuration counts 1.5 mW for each queue bank and 0.8 mW for each
descriptor macro, 15.2 mW in all, as if every macro were accessed every
cycle. For the chip budget, add that estimate to the full-load figure of
your corner. The sign-off run reports its own full-load power with the IR
drop in the README, and if it is higher, plan with it.

Test
----

Three pins select the mode. Every other combination is outside sign-off.

======= ============= =========== ============= ============================
Mode    ``test_mode`` ``scan_en`` ``bist_mode`` Clocks
======= ============= =========== ============= ============================
func    0             0           0             core 1.0 ns, ring 10 ns
shift   1             1           0             core 10 ns for every flop,
                                                ring free
capture 1             0           0             one edge of core at 10 ns
                                                for every flop, ring free
bist    0             0           1             core 1.0 ns, ring 10 ns
======= ============= =========== ============= ============================

Hold ``core_rst_n`` and ``ring_rst_n`` high while you shift and capture,
because the asynchronous stages of the reset synchronizers are not on the
chains. For the capture cycle you lower ``scan_en`` with ``test_mode``
still high and give one edge of ``core_clk`` at the shift clock's 100 MHz,
so every flop on the chains, those of the ring node included, takes its
functional input. The ``capture`` mode times that cycle for stuck-at
patterns. Because the ring node is on ``core_clk`` there, the ring crossing
is timed in full within one clock, hold included. Lower ``scan_en`` at least
one shift period before the capture edge and raise it again after it, since
the modes time ``scan_en`` only as a constant.

A capture at 1 GHz, for transition-delay patterns, is not timed by any
mode. If your pattern generation launches and captures at speed, it must
mask (treat as unknown at the capture edge) every flop whose paths are not
1 ns paths in functional use:

- the flops of the ring node and of its reset synchronizer, which run on
  the 100 MHz ring clock in functional use,
- the core flops that take the request toggle and request word from the
  ring node (the request synchronizer and captured request fields of the
  configuration unit), and the ring node flops that take the answer toggle,
  the answer word and the core's reset state, whose paths are bounded only
  as crossings in func and bist,
- the ring ports and the scan ends, whose budgets are 4.5 ns and 4 ns, so
  they are neither changed nor strobed between the two edges.

The paths through the SRAM macros rest on their typical-only timing and
would need their own check at speed. Timing an at-speed capture would take
a fifth mode at 1 ns with these exceptions, which this release does not
have.

Scan chains
~~~~~~~~~~~

Chain i runs from ``scan_in[i]`` to ``scan_out[i]``, and each ``scan_out``
is driven by a buffer after the chain's last flop. The chains hold 29,941 of
the 29,948 flops of release 1.3. The seven others are the first stages of
the three synchronizers and the first two stages of both reset
synchronizers (runs/scan-chains.rst). The kit's scan flop has only a QN
output, so every flop inverts. A bit shifted into a chain leaves it after as
many shift edges as the chain has flops, inverted where the table says so.

Release 1.3 orders the chains anew: each follows the clock nets, so that
its flops under one clock gate sit together (``runs/recovery.rst``), and
the change adds five flops to each chain as in release 1.2. Chain contents
and order therefore differ from release 1.2, and the chip's scan patterns
must be generated again from the release 1.3 netlist. The lengths and
polarities at ``scan_out`` are those of release 1.2: chains 0 to 4 hold
1,872 flops and give the bit as shifted in, chains 5 to 15 hold 1,871 and
invert it. The table is written by ``make eco_chain_table`` from the scan
shift check on the change's final netlist (run e9), which passed; it gives
the units that each chain enters, in order from ``scan_in``. The flops
without a clock gate share the clock's root net, so a chain can enter a
small unit such as ``u_config`` at several places.

.. include:: scan_chains.rst

The check writes the order of every chain to
``build/ribble_flp_drops/checks/scan/final/chains.txt``, and the flow writes
the order with each flop's domain and clock net to
``build/ribble_flp/reports/scan_chains.txt``.

The 194 flops of the ring node's domain end chain 15, behind the lockup
latch ``scan_lockup_15``. The latch is clocked by the last core flop's clock
and holds its data for half a cycle, because the ring flops take
``core_clk`` through their own branch of the tree. No chain passes from the
ring domain back to the core. A load takes 1,872 cycles, 18.72 us at
100 MHz. The ECO writes the chain link that takes each new flop to
``build/ribble_flp_drops/reports/eco_scan.txt``.

Memory test
~~~~~~~~~~~

One controller tests all twelve SRAM macros at once with a March C- over
128 addresses. Run it on an idle block (no beats, no ring access pending and
every queue empty):

1. Set the bist mode and keep both clocks running with the resets released.
2. Raise ``bist_start`` for one rising edge of ``core_clk``.
3. Wait for ``bist_done``, at most 1,400 cycles after the start.
4. Read ``bist_fail``. For the failing macro, read BIST_FAIL (address
   0x0003) over the ring. Bits 3:0 are descriptor tables 3 to 0, and bit
   4 + 2N + b is bank b of queue N.
5. Lower ``bist_mode`` and reload the descriptor tables, whose contents the
   test leaves undefined.

``bist_done``, ``bist_fail`` and BIST_FAIL hold until the next start or a
core reset. The test passed on the final netlist of f6 (own checks on f6).
The interface, section Memory test, gives the rest.

Hand-off views
--------------

The views of release 1.2 come from the ECO database. ``make eco`` writes the
layout views into ``build/ribble_flp_drops``, and ``make eco_views``
writes the abstract, the pin order, the parasitics, the constraints and the
timing models into ``build/ribble_flp_drops/views``. The views of release
1.1 came from f6, by ``make final`` into ``build/ribble_flp`` and ``make
views`` into ``build/ribble_flp/views``, under the same file names. The
abstract, the pin order and the SDC files each take their name only once
their check has passed (checks.rst). In the table, ``views/`` stands for
``build/ribble_flp_drops/views``.

=========== ================================================ ======================
View        File                                             Use
=========== ================================================ ======================
GDS         ``build/ribble_flp_drops/final.gds``             chip merge, DRC and
                                                             LVS
netlist     ``build/ribble_flp_drops/final.v``               final scan-inserted
                                                             netlist, for LVS,
                                                             equivalence,
                                                             gate-level simulation
                                                             and scan patterns
LEF         ``views/ribble_flp.lef``                         abstract for the chip
                                                             floorplan and routing
pin order   ``views/ribble_flp.pins.csv``                    chip pin assignment
                                                             and bump planning
SPEF        ``views/ribble_flp.ss.spef``, ``.tt.spef``,      flat chip timing with
            ``.ff.spef``                                     the final netlist
SDC         ``views/ribble_flp.func.sdc``, ``.shift.sdc``,   one for each mode
            ``.capture.sdc``, ``.bist.sdc``
Liberty     ``views/ribble_flp.ss.lib``, ``.tt.lib``,        timing model for chip
            ``.ff.lib``                                      timing, func mode
power       ``build/checks/power/final``                     idle, quarter and
            (``make check_power``)                           full load of f6, for
                                                             the chip power budget
IR map      ``doc/ir_map.png`` (``make ir_map``)             the drop of release
                                                             1.1 for the bump map
                                                             above
=========== ================================================ ======================

The LEF gives the die as the macro's size, every signal pin on its edge and
layer, ``VDD`` and ``VSS`` as pins on M8 and M9, and obstructions over M1 to
M7. ASAP7 has one set of RC rules, so the three corners' parasitics carry
the same wires.

The SDC files stand alone. They source no file and name no path, variable
or library, and each reads without a warning against the final netlist.
Every port budget keeps a ``-reference_pin`` on the clock pin of a register
inside the block whose arrival is near the mean clock arrival, which is how
the sign-off times it. To use the files at the top level you therefore need
the final netlist, or you must express the budgets again against your own
clock.

The Liberty models cover the functional mode alone. Each is written in a
session of its own corner from the func SDC without its driving cells. The
models' delay arcs leave out the block's 5% derates, so you apply them at the
top (late 1.05, early 0.95). The models also leave out the exceptions that
are given with ``-through`` or ``-to``, so the paths under those bounds may
look tighter than they are. ``make compare_views`` times port paths of each
model against the routed block at the same corner (``make
eco_compare_views`` for the views of release 1.2). On the views of the f6
layout and on those of release 1.2 (run v2, ``runs/views.rst``) the two
agreed within 0.6 ps.

The SRAM macros are the kit's ``fakeram7`` models, which have no layout.
They are empty cells in the GDS, and their timing is a typical view only,
derated by a further 10%, so every figure that rests on them is an
estimate.

Limitations and open items
--------------------------

These stand for f6, and the item on lost credits gives release 1.2 as well.

- A ring access to a descriptor table enables that macro. This is a fourth
  cause beside a valid beat, a pop and the memory test, because the tables
  can only be loaded by writing them. The specification reads the first two
  causes to include a read-ahead read and a bank write from the write
  register in a later cycle (specification, Memory enables).
- The rule on SRAM enables is asserted only inside the RTL. Sign-off drops
  assertions from the mutant runs, so a mutant that enables a macro while
  the block is idle survives.
- The power figures leave out glitch power, and the SRAMs' power is outside
  them and their ratios.
- A credit spent on a message that the block drops (for a descriptor,
  framing or match error, or for an overflow) is lost until the next core
  reset, after which the link restores every queue's credits. Release 1.1
  keeps no count of lost credits. Release 1.2 counts the overflow drops of
  each queue in DROPS_N. Messages dropped for a framing, match or descriptor
  error are counted by their own error counters and not charged to a queue.
- A scan capture at 1 GHz is not timed (see Test). The capture mode times
  the stuck-at capture at 100 MHz.

These were not checked on f6:

- The kit's technology LEF has no antenna rules, so no antenna check judged
  the block.
- The SRAMs have no layout, and their timing and power are estimates (see
  Hand-off views).
