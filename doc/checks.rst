Ribble-FLP project checks
=========================

The sign-off command judges timing, layout, the testbench and the gate-level
runs of the bench. The targets that the specification gives to the project's
own scripts are checked by the make targets below, which ``checks.mk``,
``views.mk`` and the Makefile define. Each check prints its progress and ends
with a pass or a ``FAIL`` line, and exits non-zero on a miss and whenever it
cannot run (a missing file, tool, report line or result, or a time-out).

Each check of the netlist and layout reads the final netlist
``build/ribble_flp/final.v`` and the final database
``build/ribble_flp/final.odb`` unless you give another, for example::

    make check_scan_shift CHECK_NETLIST=build/ribble_flp/4_place.v
    make check_clock CHECK_DATABASE=build/ribble_flp/final.odb

Work files and logs go to ``build/checks``. The tool commands stand in
``tools/checks.mk``.

Checks
------

========================= ======================================== ========================
Target                    Rule                                     Input
========================= ======================================== ========================
check_equivalence         the netlist equals the RTL with          netlist
                          ``scan_en`` held low and the scan
                          outputs left out
check_equivalence_place   the same for the last netlist of the CI  ``4_place.v``
                          flow
check_scan_shift          a pattern passes through all 16 chains   netlist
check_reset_x_rtl         no control output is unknown after       RTL
                          reset
check_reset_x             the same in four states from power-up    netlist
check_cells               SLVT at most 28% of the logic cells, at  netlist
                          least 92% of the flops behind clock
                          gates
check_clock               insertion delay at most 350 ps and skew  routed database
                          at most 80 ps at every register and
                          macro clock pin, slow corner
check_power               idle power at most 15% and quarter-load  netlist, routed database
                          power at most 40% of full load, slow
                          corner
check_reset_mask          every register and port that a reset's   routed database
                          asynchronous mask reaches is within 1 ns
                          of the reset pin, slow corner
check_bist                the bench's memory test passes           netlist
check_floorplan           outline, macros, pins, chains and        ``4_place.odb``
                          layers
bump_sources              the IR-drop sources in                   ``final.def``
                          ``signoff/ribble_flp.sources.toml``
                          match the bumps of the routed layout
                          (with ``--check``)
views                     the abstract, the pin order and the      final layout and
                          stand-alone SDC files pass their checks  netlist
                          before they take their names
check_collisions          a ring access that meets an error count  RTL of ``flp_config``
                          or a drop in its execute cycle gives
                          the outcome of the interface's
                          Collisions table
repair_cells              every cell outside synthesis, scan,      final DEF and netlist,
                          the tree, taps, ties, fill, lockups      stage DEFs and records,
                          and port buffers falls in a class of     power reports
                          step, reason and hold path
eco_check_frozen          ``signoff/ribble_flp_drops.frozen.toml`` the change's list of
                          is the table of the gates that the       removed gates
                          change removes
hold_gap                  measures, and fails where an end of the  a whole sign-off run's
                          sign-off is not found or timed in the    timing tables and DEF
                          flow
========================= ======================================== ========================

``test_repair_cells`` sees the breakdown fail on a netlist with a cell that
no step names (``tests/cases/repair_cells_bad.*``), and ``test_frozen`` sees
the frozen table's check fail on a list of removed gates that is not the
committed table's, and ``test_hold_gap`` sees the gap measurement fail on a
timing table without hold slack (``tests/cases/hold_gap_bad.tsv``). All
three are part of ``test_checks``.

Where they run
--------------

CI (``make ci``) runs the sign-off command's lock, design, bench, mutants
and coverage checks and the early sign-off on the placed DEF. Beside them it
runs ``check_floorplan``, ``test_checks`` and ``check_equivalence_place`` on
the flow through placement, and ``check_collisions`` and
``test_check_collisions`` after the sign-off command's checks. No check of
the final netlist or layout runs in CI, because CI builds no final layout.

``make checks`` runs, one at a time, ``check_equivalence``,
``check_scan_shift``, ``check_reset_x_rtl``, ``check_reset_x``,
``check_cells``, ``check_clock``, ``check_power``, ``check_bist`` and
``check_reset_mask`` on the final netlist and layout.

``make signoff`` first runs ``bump_sources --check`` and stops if it fails.
It then builds the views with their checks, runs ``make checks`` and
``check_floorplan``, and runs the whole sign-off. The sign-off runs even when
a project check has failed, and ``make signoff`` then exits non-zero.

Only on request run ``test_checks_final`` (the tests of the clock, memory
test and reset mask checks), ``test_views`` (the tests of the view checks) and
``compare_views``, which reports port paths of the timing models beside those
of the routed block and judges nothing.

Equivalence
~~~~~~~~~~~

The equivalence checker compares the netlist with a reference written from
the RTL, with both clocks listed and ``scan_en`` held at 0. The scan outputs
are taken off the reference and off a copy of the netlist, because the RTL
ties them low. The check of glitches on clocks and resets is turned off,
because the design has two clocks, so glitches and clock crossings are not
covered. Only a proof passes: a difference, an undecided proof or a run out
of time fails.

The proof is guided by the inner stages of synthesis. The make rule runs
synthesis again with the stages kept and stops unless its netlist is byte
for byte ``build/ribble_flp/synth.v``, so the stages belong to the netlist
under check. Without them the placed netlist ended undecided after 16
minutes. The checker runs in the real folder under
``build/checks/equivalence``, with its inputs one folder below, because it
refuses paths through symbolic links and inputs in its working folder.

Scan shift
~~~~~~~~~~

The script traces each chain in the netlist from ``scan_out`` back to
``scan_in`` through the scan flops' ``SI`` and ``QN`` pins, buffers,
inverters and lockup latches, and fails unless chain i starts at
``scan_in[i]``. Because the ASAP7 scan flop has only ``QN``, each flop
inverts, so a chain of n flops with k inverters on its links delivers its
input after n clock edges, inverted when n + k is odd. A testbench written
for the netlist then shifts a random pattern into all 16 chains at once at
10 ns with ``test_mode`` and ``scan_en`` high, and compares every bit that
leaves each chain with the expected one. The chain order is written to
``chains.txt`` in the work folder.

Reset
~~~~~

The reset testbench holds every input low and both resets asserted for eight
ring cycles, releases them, and samples ``q0_valid`` to ``q3_valid``,
``ring_out_valid``, ``bist_done`` and ``bist_fail`` on every core clock edge
from the tenth ring edge after the release, for 40 ring cycles. The
simulation runs in four states, so a netlist starts with every flop unknown,
as the silicon does. Data outputs are not judged.

The testbench makes no ring access. Note that in four states the first ring
access after reset makes ``ring_out_valid`` unknown on a netlist, because the
request and answer toggles of the ring handshake and their synchronizers
have no reset, and the ring reset keeps a set request toggle. The RTL hides
this, because an unknown ``if`` condition takes the ``else`` branch. The
bench runs on netlists therefore start from a random state.

Cells and clock gating
~~~~~~~~~~~~~~~~~~~~~~

Fill, decap and tap cells and the macros are left out of the cell count.
The clock pin of each flop is followed back through buffers and inverters.
A flop counts as gated when that path reaches a clock gate's output, and as
ungated when it reaches a clock port or another cell, such as the ring clock
multiplexer. The ungated flops are listed in ``build/checks``.

Clock tree
~~~~~~~~~~

The routed database is extracted with the kit's rules, and the timer reads
the functional mode's constraints with the built tree and propagated clocks
at the slow corner. The latest rise arrival is taken at every register clock
pin and at the clock pin of each of the 12 macros. Insertion delay is the
latest arrival of a clock, and skew is its latest less its earliest
arrival. The constraints' 5% late derate is included, so the figures are
pessimistic by up to 5%. Ring clock pins are judged on ``ring_clk`` and the
macros on ``core_clk``.

The check then counts, for every clock gate, the tree cells between the
clock port and the gate's clock pin, and prints the gates of each depth with
the range of their clock arrival. This report shows where the tree builder
put the gates and is not judged.

Power
~~~~~

Power is computed from the testbench's own runs, so idle, quarter and full
load are the traffic of ``+test=idle``, ``+test=quarter`` and
``+test=workload``. For each run:

1. The RTL bench runs with a monitor that finds the window at the pins: the
   600 idle cycles that end 20 cycles before the idle run's one flit, the 48
   flits from the ninth of the quarter run, and the full load from its 64th
   beat to its last.
2. The bench runs again with the netlist in place of the RTL, from a random
   start state, and the simulator records the switching activity of every
   net of the netlist over that window as SAIF. The monitor counts the beats,
   flits and ring words in the window again and the run fails if they
   differ from the plan.
3. Each net's activity is copied onto the cell pins of the net, because the
   timer reads SAIF records as instance pins. The timer then reads the routed
   database, the extracted parasitics, the functional constraints and this
   SAIF, and reports power at the slow corner (SS) and at the typical
   corner (TT). The SRAMs have one view, which is read for both. The check
   fails if a pin is left without activity.

Standard-cell power is the total less the macro group, and is compared
with that of the workload run at the same corner. The limits are judged at
the slow corner, where the specification's targets hold and leakage is
highest. The typical corner is printed beside it and not judged. The method
has these limits:

* The simulation has no delays, so glitches are not counted, and
  combinational power is low by their share.
* The netlist must be the one whose database is read. The database's
  clock tree and repair buffers are then in the activity.
* The SRAMs' Liberty gives a clock power that does not follow their
  accesses, so the macro group is outside the ratio.

Memory test
~~~~~~~~~~~

The bench's ``+test=bist`` run is repeated with the netlist in place of the
RTL, from a random start state of the netlist, as the sign-off gate-level
runs do. It passes when the bench's last line is ``BENCH PASS`` with no error
line.

Collisions
~~~~~~~~~~

The unit testbench ``tb/flp_config_collisions_tb.sv`` drives ``flp_config``
alone, as the ring node does, with a request word and a toggle. The toggle
changes at a falling edge of the core clock, so the request executes in the
fourth cycle after it. For each case the testbench resets the unit, brings
the register to a small value, and places one event (a framing or match
error, two or three descriptor errors, or a drop) in one cycle from 3 cycles
before to 3 cycles after the execute cycle. It compares the read answer, the
register just after the execute edge and the value read back at the end
with what the Collisions table gives for that offset. A probe of the unit's
``executing`` signal and decode must find the event in the execute cycle at
exactly one offset of each case. The counts stay far below the 16-bit limit,
and the probe fails the run if a counter saturates.

The cases are writes to DESC_ERRORS, FRAME_ERRORS and MATCH_ERRORS, a
STATUS write of 1 to a queue's flag while that queue drops, a STATUS write
that clears one queue's flag while another drops, and reads of STATUS,
DESC_ERRORS and FRAME_ERRORS. The testbench ends with ``COLLISIONS PASS`` or
``COLLISIONS FAIL`` and the number of mismatches, and it also compiles and
runs in Verilator (``verilator --binary --timing``). Its work files and logs
go to ``build/ribble_flp/checks/collisions``.

Bump sources
~~~~~~~~~~~~

The sign-off IR-drop check feeds each rail at the points listed in
``signoff/ribble_flp.sources.toml``, which the sign-off configuration
includes. ``scripts/bump_sources.py`` derives them from the vertical M9
straps in the routed DEF. It puts the bump sites on a 50 um array centred
on the die, with as many columns and rows as fit a quarter pitch from the
edges (6 by 5 on the block), VDD and VSS alternating like a checkerboard,
and feeds each site at the nearest M9 strap of its net that reaches the
site's y. It fails when no strap of the net reaches a site. ``make
bump_sources`` writes the file. With ``--check`` the script writes nothing
and fails when the file differs from what the layout gives, and ``make
signoff`` runs it so before anything else.

Reset masks
~~~~~~~~~~~

Each reset's mask falls at the assertion through the asynchronously cleared
second flop of its synchronizer, and in the ring node it reaches the take
logic as well as ``ring_out_valid``. The timer skips preset and clear arcs by
default, so ``scripts/check_reset_mask.tcl`` enables them on the routed
database with its extracted parasitics at SS, reads the functional mode's
constraints and finds every path from ``core_rst_n`` and ``ring_rst_n``
through the second flop's output. A register passes on the pin's bound of
the constraints (``set_max_delay 1000`` from the pin), and a port passes
when the arrival from the pin is within the same 1 ns, since its output
delay belongs to the clock. A pin without such a path fails. The paths go to
``build/checks/reset_mask_final.txt``.

Hand-off views
~~~~~~~~~~~~~~

``make views`` writes each checked view under a temporary name and gives it
its own name only once its check has passed:

* ``scripts/check_abstract.py`` compares the LEF with the final DEF. The
  abstract's size must be the die, its pins must be the layout's, ``VDD``
  and ``VSS`` must each be on M8 and M9, and the routing layers obstructed
  must be exactly M1 to M7.
* ``scripts/check_pin_order.tcl`` runs ``flow/pins.tcl`` with its settings
  on a stand-in for the database and records the edge, layer and group of
  every pin that it places. Every pin of the CSV must be one of them, on its
  edge and layer, no planned pin may be missing, and each group must run one
  way along its edge in the plan's order. Positions are not judged.
* ``scripts/check_view_sdc.tcl`` reads each mode's SDC alone against the
  final netlist in a fresh session at the slow corner. A line that sources a
  file, names a path, names the library of one corner or reads a variable
  fails, and so does every warning or error while the file is read.

The SPEF and Liberty files have no check of their own. ``make
compare_views`` times a few port paths of each interface on each Liberty
model and on the routed block with its SPEF at the same corner, and writes
both to ``build/ribble_flp/views/compare.rpt`` for you to compare. It counts
the budgets from the clock edge at the ports, so its slacks are not those of
sign-off.

Results on f6
-------------

``make checks`` and ``make check_floorplan`` were run on the final netlist
and layout of f6, with the work files in ``build/checks_f6``, and every
check passed.

=================== ==============================================================
Check               Result on f6
=================== ==============================================================
equivalence         equivalent, 5,031 compare points and no difference, the 12
                    SRAMs compared at their pins, 164 s
scan shift          16 chains of 1,866 to 1,867 flops, 29,861 flops in all,
                    257 or 258 bits checked on each chain
reset, RTL and      no control output unknown in any of 400 samples
netlist
cells               SLVT 1.5% of 123,155 logic cells, 98.3% of 29,868 flops
                    behind clock gates (491 on the ``core_clk`` port and 13
                    behind the ring clock multiplexer)
clock               ``core_clk`` 249.1 to 303.3 ps at 29,683 pins, insertion
                    303.3 ps and skew 54.2 ps, ``ring_clk`` 147.7 to 163.5 ps at
                    198 pins, insertion 163.5 ps and skew 15.9 ps
clock gates         3 gates at depth 1, 4 at 4, 37 at 5, 608 at 6 and 4 at 7
(not judged)        tree cells, the 608 clocked at 225.5 to 262.1 ps
power, SS           idle 5.32 mW (12.1%), quarter load 15.37 mW (35.0%) of
                    43.93 mW at full load
power, TT (not      idle 5.44 mW (10.1%), quarter load 18.09 mW (33.6%) of
judged)             53.84 mW at full load
memory test         ``BENCH PASS`` on the final netlist, 186 s
floorplan           every item passed on ``4_place.odb``, core 288.1 by
                    222.5 um at 47.8%, chains balanced within one flop
=================== ==============================================================

The view checks passed on the views written from the final layout of f6:
the abstract is 292.464 by 226.800 um with 1,272 pins, the pin order holds
1,270 pins on the edges and layers of the plan, and the three SDC files
read cleanly against the final netlist. On those views ``compare_views``
found the model and the block within 0.6 ps of each other on every path
that it reports. The bump sources check was not run on f6 (see Bump
sources).

Tests of the checks
-------------------

Each check is seen to fail on a bad input, kept in ``tests/cases`` or, for
the collision test, made in the build folder:

========================= ==================================================
Target                    Bad input
========================= ==================================================
test_checks_equivalence   ``equivalence_bad.v``, a netlist of
                          ``equivalence_case.sv`` with one wrong gate (the
                          right netlist ``equivalence_good.v`` passes first)
test_checks_scan_shift    ``scan_bad.v``, a two-chain netlist whose second
                          chain sits behind a clock gate that shifting
                          leaves shut
test_checks_reset_x       ``reset_x_bad.sv``, a ``q2_valid`` from a flop that
                          no reset reaches
test_checks_cells         ``cells_bad.v``, over the SLVT share and with most
                          flops on the bare clock
test_checks_clock         ``check_clock_bad.tcl``, one leaf of the tree made
                          300 ps slower
test_checks_power         ``power_bad/``, reports whose idle and quarter-load
                          power are a third and a half of full load at both
                          corners, and ``power_slow_bad/``, reports whose
                          idle power is 17.1% of full load at the slow
                          corner and 10.5% at the typical one, with the
                          quarter load within its limit
test_checks_bist          ``bist_bad_plusargs.txt``, a stuck bit in one queue
                          bank that the run does not expect
test_checks_reset_mask    ``check_reset_mask_bad.tcl``, a 50 ps bound on the
                          ring reset, which the ring pin's registers miss
                          while the core pin passes
test_check_collisions     two copies of ``rtl/flp_config.sv`` that
                          ``sed`` patches in the build folder, one whose
                          STATUS clear wins over a drop in the same cycle
                          and one whose counter clear loses the errors of
                          its cycle
test_check_floorplan      ``check_floorplan_bad_settings.tcl``, settings with
                          the queues of the north row swapped
test_count_cells          ``count_cells_bad.v``, a netlist that breaks the
                          cell rules
test_clock_mux            ``clock_mux_bad.v``, a ring reset synchronizer
                          clocked from ``ring_clk`` with no test clock mux
                          (``clock_mux_good.v`` passes first)
test_bump_sources         ``bump_sources_bad.toml``, sources with one VDD
                          bump of the second row 5 um off its strap,
                          against the small layout ``bump_sources.def``
test_views                ``abstract_bad.lef`` against ``abstract_case.def``
                          (too tall, a pin missing, VDD on M9 alone, M8
                          obstructed), ``pin_order_bad.csv`` (a pin on the
                          wrong edge, one on the wrong layer, one out of
                          order), and ``view_sdc_bad.sdc`` against
                          ``clock_mux_good.v`` (a sourced file, a path, a
                          library of one corner and a missing port)
========================= ==================================================

Most tests also look for the expected ``FAIL`` reason in the log. The tests
of the bump sources, the cell count and the clock mux look only at the exit
status, so a crash of those scripts would pass as the expected failure.

``make test_checks`` runs the quick ones, the floorplan check's test
included, and CI runs it. ``make test_checks_final`` runs those of the clock,
the memory test and the reset mask, which need the final layout and take
minutes.
``make test_views`` runs those of the views.
