Ribble-FLP project checks
=========================

The sign-off command judges timing, layout, the testbench and the gate-level
runs of the bench. The targets that the specification gives to the project's
own scripts are checked by the make targets below, which ``checks.mk``
defines. Each target prints its progress and ends with a pass or a ``FAIL``
line, and exits non-zero on a miss and whenever it cannot run (a missing
file, tool, report line or result, or a time-out).

Each check reads the final netlist ``build/ribble_flp/final.v`` and the final
database ``build/ribble_flp/final.odb`` unless you give another, for example::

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
                          power at most 40% of full load
check_bist                the bench's memory test passes           netlist
check_floorplan           outline, macros, pins, chains and        ``4_place.odb``
                          layers
========================= ======================================== ========================

``make checks`` runs every check but the floorplan check, one at a time.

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
inverters and lockup latches. Because the ASAP7 scan flop has only ``QN``,
each flop inverts, so a chain of n flops with k inverters on its links
delivers its input after n clock edges, inverted when n + k is odd. A testbench
written for the netlist then shifts a random pattern into all 16 chains at
once at 10 ns with ``test_mode`` and ``scan_en`` high, and compares every bit
that leaves each chain with the expected one. The chain order is written to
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
   SAIF, and reports power at the typical corner. The check fails if a pin is
   left without activity.

Standard-cell power is the total less the macro group, and is compared
with that of the workload run. The method has these limits:

* The simulation has no delays, so glitches are not counted, and
  combinational power is low by their share.
* The netlist must be the one whose database is read. The database's
  clock tree and repair buffers are then in the activity.
* The SRAMs' Liberty gives a clock power that does not follow their
  accesses, so the macro group is outside the ratio.
* Leakage is counted at the typical corner, where it is a small share. At
  the slow corner it is about seven times larger and raises the idle share.

Memory test
~~~~~~~~~~~

The bench's ``+test=bist`` run is repeated with the netlist in place of the
RTL, from a random start state of the netlist, as the sign-off gate-level
runs do. It passes when the bench's last line is ``BENCH PASS`` with no error
line.

Tests of the checks
-------------------

Each check is seen to fail on a bad input kept in ``tests/cases``:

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
                          power are a third and a half of full load
test_checks_bist          ``bist_bad_plusargs.txt``, a stuck bit in one queue
                          bank that the run does not expect
========================= ==================================================

``make test_checks`` runs the quick ones with the floorplan check's test.
``make test_checks_final`` runs those of the clock and the memory test, which
need the final layout and take minutes.
