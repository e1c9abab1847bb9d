Runs
====

Runs p1 to f5 were made on 2026-12-20 and runs m1 to f7 on 2026-12-21, all
with eight threads but f6 (four) and the slow (SS) and
fast (FF) corners of the kit. Runs p1 to f2 used the RTL of commit 8eedbad
with the queue change of f3863e3 from p2 on, and f3 and f4 the RTL of
commit c16b464, whose ring node adds a synchronizer of the core reset. Setup figures are at SS and hold figures at FF. Before the clock
tree the clocks are ideal. Overflow counts the gcell edges that the final
global route left over the capacity held back for the detailed router; no
edge was over its tracks in any run. Area is the placed area with macros
and taps. Cells counts the synthesized netlist, and for f1, f2 and f4 also the
final netlist without taps and fill. A dash marks a figure that the stage does
not give.

===== =================== ========== ========== ========= ======== ===== ========== ================ ==============
Run   Stage reached       Setup WNS  Setup TNS  Hold WNS  Overflow DRC   Area (um2) Cells            Record
===== =================== ========== ========== ========= ======== ===== ========== ================ ==============
p1    placement           -86.72 ps  -332.5 ns  -6.45 ps  \-       \-    53.6%      85,274           placement-timing
p2    placement           +55.54 ps  0          -6.45 ps  \-       \-    53.1%      84,055           placement-timing
w24   synthesis           \-         \-         \-        \-       \-    \-         83,345           synthesis-size
c1    tree, stopped       \-         \-         \-        \-       \-    \-         84,055           sram-clocks
c2    tree and repair     +67.0 ps   0          +9.7 ps   \-       \-    33,865     84,055           sram-clocks
c3    tree, stopped       \-         \-         \-        \-       \-    \-         84,055           sram-clocks
c4    tree, stopped       \-         \-         \-        \-       \-    \-         84,055           sram-clocks
c5    tree and repair     +40.0 ps   0          +10.0 ps  \-       \-    34,015     84,055           sram-clocks
g1    global route        +87.2 ps   0          +10.2 ps  29       \-    34,364     84,055           sram-clocks
g2    global route        +86.1 ps   0          +10.2 ps  14       \-    34,370     84,055           sram-clocks
r1    detailed route      +110.2 ps  0          +10.2 ps  19       0     34,655     84,055           routing
f1    final               +53.3 ps   0          +11.3 ps  40       0     34,512     84,055 / 111,702 routing
f2    final               +53.3 ps   0          +11.3 ps  40       0     34,512     84,055 / 111,702 routing
f3    final               +103.9 ps  0          +11.8 ps  9        0     34,643     85,140           test-modes
f4    final               +74.9 ps   0          +12.2 ps  4        0     34,653     85,140 / 114,894 test-modes
f5    final               +111.3 ps  0          +12.7 ps  22       0     34,566     85,140 / 113,174 signoff
m1    synthesis           \-         \-         \-        \-       \-    \-         99,235           several-messages
p3    placement           -4.92 ps   -4.9 ps    +20.7 ps  \-       \-    53.4%      99,235           several-messages
g3    global route        +20.7 ps   0          +10.2 ps  63       \-    35,797     99,235           several-messages
c6    tree, stopped       \-         \-         \-        \-       \-    \-         97,424           several-messages
f6    final               +21.9 ps   0          +12.0 ps  56       0     35,652     97,424 / 123,155 several-messages
f7    final               +21.9 ps   0          +12.0 ps  56       0     35,652     97,424 / 123,155 several-messages
e1    ECO, detailed route +1.3 ps    0          +8.3 ps   \-       0     \-         97,897           eco
e2    ECO, final          +15.1 ps   0          +8.5 ps   \-       0     35,852     97,897 / 124,880 eco
e3    ECO, final          +1.1 ps    0          +8.5 ps   \-       0     35,849     97,897           eco
e4    ECO, final          +12.5 ps   0          +8.3 ps   \-       0     35,853     97,897           eco
e5    ECO, final          +17.4 ps   0          +9.9 ps   \-       0     35,849     97,897 / 124,843 eco
===== =================== ========== ========== ========= ======== ===== ========== ================ ==============

Runs p1 and p2 give utilization after detailed placement in place of the
area. Run c6 repeated c5 with the SRAM clock hookup moved into its own
file, with the same figures, and fed g2. Run r1 started from synthesis
again after the other constraint files changed, and f1 after
``constraints/ribble_flp.ports.sdc`` gained a limit of 80 ps on output
slew. Run f2 repeated f1 from the clock tree on with more lines in the
stage reports and gave the same figures. Runs f3 and f4 started from
synthesis again with the flow constraints that time the memory test paths
and the ring inputs' hold as in shift. The results of f4 stand in
``build/ribble_flp``.

Run f5 is f4 with a buffer at every signal port (``flow/place.tcl`` at
commit 4b6b3da), which the sign-off run s2 asked for. Its overflow is the
last count that the global router printed, with no edge short of tracks.
The whole sign-off runs s1 to s3 are recorded in ``signoff.rst``.

Runs m1 to f7 took the RTL with several messages per slot (commit
f363bba; m1 to g3 with an earlier steer stage) through the flow, and are
recorded in ``several-messages.rst``. The whole sign-off runs s4 to s7 on
f6 are recorded in ``signoff.rst``; s6, from a clean checkout, rebuilt f6
with the same DEF and netlist and gave SIGNOFF PASS, and s7, the release
run, passed on the same build. Run v1 wrote and compared the
hand-off views of f6 (``views.rst``). The results of f7 stand in
``build/f7`` and those of f6, the same layout, in ``build/ribble_flp``.

On 2026-12-21 layout f6 was rebuilt from commit 08732b8 to the same final
database, and run ct1 timed it with the new capture mode beside the other
three (``capture.rst``). It met every limit, so no layout run followed. The
whole runs s8, stopped on the capture mode's crossings, and s9, which gave
SIGNOFF PASS in four modes, rebuilt f6 again from clean checkouts with the
same DEF and netlist (``signoff.rst``). On the same build, the release run
s10 was stopped without a verdict, and the release run s11 and run s12,
with a new bench, gave SIGNOFF PASS.

On 2026-12-22 the drop counters of release 1.2 were added by a functional
ECO on the final database of f6, in runs e1 to e5 (``eco.rst``). Their
cells give the patched synthesis and, where the frozen check counted them,
the final netlist without taps and fill. Their incremental global routes
report no overflow figure of their own. e5 is the layout of release 1.2.
Run e6 rebuilt f6 and e5 from an empty build folder with the same DEF and
netlists. The whole run s13 of both configurations side by side was
stopped (one killed for memory), and s14 signed off the change alone with
SIGNOFF PASS (``signoff.rst``). The release run s15 (``make release``) on
the same build gave SIGNOFF PASS with the figures of s14. Run e7 rebuilt
f6, with its DEF and netlist of s8, and the change on a new machine, and
run v2 wrote and compared the change's views from it, the first views of
release 1.2 (``views.rst``). The release run s16 on e7's build gave
SIGNOFF PASS with the figures of s14 again.

Release 1.3 (2026-12-22)
------------------------

Run e8 rebuilt f6 and e5 from an empty build folder on a new machine with
the same DEF and netlists, and the breakdown of their repair cells was made
on it (``repair-cells.rst``). Run f6_slack timed f6 with the sign-off's
slack check alone (``--only slack``) for the gap between the flow's hold
slack and the sign-off's. Runs b1 to b8 laid the RTL of f363bba out again
with the causes of the repair cells removed (``recovery.rst``); b7 is the
base of release 1.3, and ``make eco`` rebuilt it from commit 27d30b7 to the
same DEF and netlist. Run e9 is the drop counter change on b7. Run
b7_timing, the sign-off's slack, clock and electrical checks on b7, was
stopped after the functional mode to give the machine to run s17, the
whole sign-off of the change's configuration with ``--record``
(``signoff.rst``). Setup and hold are the flow's last figures; cells count
the final netlist without taps and fill, and area is the cells' LEF area.

========= ==================== ========= ======== ======= ========== ============
Run       Stage reached        Setup WNS Hold WNS Cells   Area (um2) Record
========= ==================== ========= ======== ======= ========== ============
e8        f6 and e5 rebuilt    +21.9 ps  +12.0 ps 123,155 21,539.6   repair-cells
f6_slack  sign-off, slack only \-        +11.8 ps 123,155 \-         repair-cells
b1        final                +48.3 ps  +12.4 ps 116,419 20,910.2   recovery
b2        final                +14.8 ps  +12.1 ps 112,499 20,937.1   recovery
b3        final                +26.2 ps  +8.4 ps  115,552 20,797.4   recovery
b4        final                +25.6 ps  +9.2 ps  111,739 20,891.8   recovery
b5        final                +27.4 ps  +8.3 ps  115,748 20,809.1   recovery
b6        final                +52.1 ps  +4.5 ps  112,687 20,623.1   recovery
b7        final                +25.1 ps  +4.6 ps  112,472 20,629.8   recovery
b8        final                +62.2 ps  +4.4 ps  111,448 20,746.4   recovery
e9        ECO, final           +1.3 ps   +4.5 ps  114,112 20,820.8   recovery
b7_timing sign-off, stopped    \-        +3.8 ps  112,472 \-         recovery
========= ==================== ========= ======== ======= ========== ============

Run v3 wrote the change's views (``views.rst``). Run b7_partial is
``signoff run signoff/ribble_flp.toml --only
placement,slack,clocks,electrical,power,goals -j 12`` on b7 at commit
000793f: placement, electrical, slack (84 of 84; setup +36.2 ps in func at
SS, hold +3.8 ps at FF in every mode) and power passed, and ``make hold_gap``
on its tables gave a largest gap of 4.10 ps in every mode. Its clock check
and goals had not ended when it was stopped at the end of the session. ``.ci/run``
passed in 1,337 s on commit 000793f from an empty build folder and HOME.

Reset repair (2026-12-23)
-------------------------

Layouts n1 to n3 lay out the RTL with the reset masks (commit 33224d2), and
e10 and e11 replay the drop counter change on n3 (``reset-masks.rst``).
Runs ir24 and ir30 judged power and IR drop at SS on b7 with 24 and 30 bump
sites, and n3_ir on n3 with 30. Setup and hold are the flow's last
figures; cells count the final netlist without taps and fill.

========= ==================== ========= ======== ======= ========== ============
Run       Stage reached        Setup WNS Hold WNS Cells   Area (um2) Record
========= ==================== ========= ======== ======= ========== ============
n1        final, skew 96.8 ps  +9.8 ps   +5.0 ps  \-      \-         reset-masks
n2        final, skew 92.8 ps  +1.2 ps   +4.5 ps  \-      \-         reset-masks
n3        final                +1.0 ps   +4.6 ps  112,714 20,464.4   reset-masks
e10       ECO, final           -199.2 ps +4.3 ps  \-      \-         reset-masks
e11       ECO, final           -3.7 ps   +5.0 ps  114,457 20,667.8   reset-masks
ir24      sign-off, power, ir  \-        \-       112,472 \-         reset-masks
ir30      sign-off, power, ir  \-        \-       112,472 \-         reset-masks
n3_ir     sign-off, power, ir  \-        \-       112,714 \-         reset-masks
========= ==================== ========= ======== ======= ========== ============

