Hand-off views of f6
====================

``make views`` wrote the views of layout f6 with four threads (run v1, in
``build/views_f5``, a folder named before f6 replaced f5 in
``build/ribble_flp``). Each view is written under a temporary name and
takes its own name only once its check has passed. ``make test_views`` saw
each check fail on its bad case.

Abstract and pins
-----------------

The LEF abstract is 292.464 by 226.8 um, the DIEAREA of the final DEF, and
has 1,272 pins, as many as the DEF (1,270 signal pins, VDD and VSS). The
stock abstract put the supply pins on M9 alone and obstructed M8 and M9. The
script therefore adds the M8 straps to the supply pins and takes the M8 and
M9 straps out of the obstructions, so VDD and VSS each have 27 shapes on M9
and 21 on M8, and M1 to M7 are obstructed over the whole die.

The pin order holds 514 pins on the west edge, 584 on the east, 132 on the
north and 40 on the south, each with its layer and position, in the order
along its edge. Every pin is on the edge and layer that ``flow/pins.tcl``
plans, in its order.

Constraints and parasitics
--------------------------

The SDC of each mode was written after reading the mode's constraints on
the built tree, and read back alone against ``final.v`` in a fresh
``openroad`` session without a warning (2 clocks, 607 inputs, 663 outputs).
The port budgets keep the ``-reference_pin`` on the register nearest the
mean clock arrival, as the sign-off times them. The three SPEF files come
from one extraction a corner. The kit's rules hold a single model, so they
are the same.

Timing models
-------------

Each Liberty model was written in a session of its own from the functional
constraints without their driving cells. ``make compare_views`` timed port
paths of each model and of the routed block with the same SPEF and SDC, one
corner and one design a session, with budgets counted from the clock edge
at the port, since the model has no register inside to refer to. Slack in
ps, block / model:

====================== ====== =================== =================== ===================
Path                   Check  SS                  TT                  FF
====================== ====== =================== =================== ===================
from beat_data[7]      setup  626.5 / 626.5       643.7 / 643.7       647.9 / 647.8
from beat_data[7]      hold   -153.4 / -153.5     -143.8 / -143.8     -141.5 / -141.5
from q1_ready          setup  347.3 / 346.9       411.6 / 411.1       445.1 / 444.7
from q1_ready          hold   -178.2 / -178.0     -157.2 / -156.8     -149.9 / -149.6
to q1_data[5]          setup  -65.4 / -65.9       77.1 / 76.7         154.7 / 154.4
to q1_data[5]          hold   446.4 / 446.3       328.2 / 328.2       263.5 / 263.4
from ring_in_data[3]   setup  5229.9 / 5230.1     5319.3 / 5319.5     5369.1 / 5369.3
from ring_in_data[3]   hold   -32.2 / -32.5       -38.1 / -38.4       -40.8 / -41.1
to ring_out_data[3]    setup  5141.4 / 5140.8     5241.5 / 5241.1     5295.5 / 5295.1
to ring_out_data[3]    hold   245.8 / 246.0       170.7 / 170.8       128.9 / 129.0
====================== ====== =================== =================== ===================

Model and block agree within 0.6 ps. The negative slacks come from counting
the budgets from the clock edge at the port instead of the mean register
arrival. With the sign-off SDC and its reference pin the block reads
336.4 / 94.6, 57.1 / 69.8, 195.0 / 168.6, 5068.6 / 83.2 and 5290.8 / 118.5
ps at SS (setup / hold, in the order of the table).

The model's delay arcs leave out the block's derates, while its check arcs
include them: without the derates, the output delay came out 25 ps short at
SS and the output hold 24 ps optimistic. The chip top must apply the
block's 5% derates (late 1.05, early 0.95) to the models. The models are of
the functional mode alone, and the writer left out the exceptions given
with ``-through`` or ``-to``, such as the bound on ``scan_out``.

Not checked
-----------

The views were not read by another router or a chip-level timer beyond the
fresh ``openroad`` sessions above.


Hand-off views of release 1.2
=============================

Run v2 wrote the views of the change's layout, e5 as rebuilt by run e7,
with ``make eco_views`` and ``make eco_compare_views`` at commit 240ecd0,
with four threads, into ``build/ribble_flp_drops/views``. Before that
commit ``make eco_views`` read the views folder from the calling make, found
f6's views in ``build/ribble_flp/views`` up to date and wrote nothing, so
the change's views claimed in run s13 were f6's. The folder now follows the
build folder of each call, and ``make eco_views`` fails without the
change's SS model. v2's SPEF files are 260,345,483 bytes each, against
255,333,924 for f6's, and read the change's final database.

Every check passed: the abstract is 292.464 by 226.800 um, the size of the
final DEF, with 1,272 pins as in the DEF, ``VDD`` and ``VSS`` on M8 and M9
(21 M8 straps each) and obstructions over M1 to M7; the pin order holds
1,270 pins (514 west, 584 east, 132 north, 40 south) on the edges and
layers of ``flow/pins.tcl``, in order, as for f6; each of the four SDC files
read back against the change's ``final.v`` with 2 clocks, 607 inputs and
663 outputs. The extraction finished 127,997 nets a corner.

Port paths of each model and of the routed block with the same SPEF and
SDC, from ``build/ribble_flp_drops/views/compare.rpt``, slack in ps, block
/ model:

====================== ====== =================== =================== ===================
Path                   Check  SS                  TT                  FF
====================== ====== =================== =================== ===================
from beat_data[7]      setup  628.1 / 628.1       644.9 / 644.8       648.8 / 648.7
from beat_data[7]      hold   -155.2 / -155.2     -145.0 / -145.0     -142.5 / -142.5
from q1_ready          setup  347.4 / 347.0       411.7 / 411.2       445.2 / 444.8
from q1_ready          hold   -178.4 / -178.1     -157.3 / -156.9     -150.0 / -149.8
to q1_data[5]          setup  -65.5 / -66.0       76.9 / 76.6         154.6 / 154.3
to q1_data[5]          hold   446.5 / 446.5       328.3 / 328.3       263.5 / 263.5
from ring_in_data[3]   setup  5229.9 / 5230.1     5319.3 / 5319.5     5369.1 / 5369.3
from ring_in_data[3]   hold   -32.2 / -32.5       -38.1 / -38.4       -40.8 / -41.1
to ring_out_data[3]    setup  5141.4 / 5140.8     5241.5 / 5241.1     5295.5 / 5295.1
to ring_out_data[3]    hold   245.8 / 246.0       170.7 / 170.8       128.9 / 129.0
====================== ====== =================== =================== ===================

Model and block agree within 0.6 ps, as for f6. The change moved none of
these port paths by more than 1.8 ps from f6's (``beat_data[7]`` hold at
SS, -155.2 against -153.4 ps, the rest within 1.6 ps).

The views of v2 were not read by another router or a chip-level timer
beyond the fresh sessions of their own checks.

Hand-off views of release 1.3
=============================

Run v3 wrote the views of the change on layout b7 (run e9) with ``make
eco_views`` and ``make eco_compare_views`` at commit 9e4e3c4, with four
threads, into ``build/ribble_flp_drops/views``, beside the whole sign-off
run s17. Every check passed: the abstract is 292.464 by 226.800 um, the
size of the final DEF, with 1,272 pins as in the DEF, ``VDD`` and ``VSS`` on
M8 and M9 and obstructions over M1 to M7; the pin order holds 1,270 pins on
the edges and layers of ``flow/pins.tcl``, in order; each of the four SDC
files read back with 2 clocks, 607 inputs and 663 outputs. The SPEF files
are 253,526,097 bytes each (v2: 260,345,483). The final DEF's die, pins,
macros and supply nets are the same text as f6's and e5's, so the abstract
keeps release 1.2's outline and pins.

Port paths of each model and of the routed block with the same SPEF and
SDC, from ``build/ribble_flp_drops/views/compare.rpt``, slack in ps, block
/ model:

==================== ===== =============== =============== ===============
Path                 Check SS              TT              FF
==================== ===== =============== =============== ===============
from beat_data[7]    setup 658.0 / 657.9   666.9 / 666.9   670.2 / 670.2
from beat_data[7]    hold  -192.5 / -192.6 -172.1 / -172.1 -166.8 / -166.9
from q1_ready        setup 364.9 / 364.6   422.4 / 422.1   457.5 / 457.3
from q1_ready        hold  -200.7 / -200.6 -171.3 / -171.1 -160.3 / -160.2
to q1_data[5]        setup -85.6 / -86.2   63.0 / 62.5     144.5 / 144.1
to q1_data[5]        hold  465.0 / 465.1   340.7 / 340.8   272.5 / 272.6
from ring_in_data[3] setup 5333.7 / 5334.0 5391.0 / 5391.2 5422.0 / 5422.2
from ring_in_data[3] hold  -56.1 / -56.5   -55.9 / -56.2   -55.4 / -55.7
to ring_out_data[3]  setup 5109.3 / 5108.8 5217.9 / 5217.4 5277.0 / 5276.5
to ring_out_data[3]  hold  279.9 / 279.9   193.6 / 193.8   146.1 / 146.2
==================== ===== =============== =============== ===============

Model and block agree within 0.6 ps. Against release 1.2 (v2) these port
paths moved by up to 37 ps: the input hold slacks are 24 to 37 ps lower
(``beat_data[7]`` -192.5 against -155.2 ps at SS), since the block now puts
fewer hold cells behind its input ports, and ``q1_data[5]`` has 20 ps less
setup slack at SS (-85.6 against -65.5 ps). These views carry their own
budgets, and the sign-off of the block with the specification's port
budgets is that of run s17. A chip top that timed release 1.2's views must
time release 1.3's again.

Run v4 wrote the views of the base n3 and of the change on it (run e11)
with ``make views``, ``make eco_views`` and ``make eco_compare_views`` at
commit 53e8eaa, eight threads, beside the whole sign-off run s18. Every
check passed: both abstracts are 292.464 by 226.800 um with 1,272 pins,
``VDD`` and ``VSS`` on M8 and M9, obstructions over M1 to M7; the pin order
holds 1,270 pins on the edges and layers of ``flow/pins.tcl``, in order;
each SDC file read back cleanly. The signal pins of the final DEFs are the
same text as b7's, and only the supply pins changed: the M8 and M9 straps
now lie every 5.4 um, so ``VDD`` and ``VSS`` have twice the shapes. The
change's SPEF files are 253,792,428 bytes each.

Port paths of the change's models and routed block, from
``build/ribble_flp_drops/views/compare.rpt``, slack in ps, block / model:

==================== ===== =============== =============== ===============
Path                 Check SS              TT              FF
==================== ===== =============== =============== ===============
from beat_data[7]    setup 680.9 / 680.8   677.1 / 677.0   674.9 / 674.8
from beat_data[7]    hold  -200.5 / -200.5 -174.2 / -174.2 -162.4 / -162.4
from q1_ready        setup 305.2 / 302.8   375.6 / 373.4   417.1 / 414.7
from q1_ready        hold  -148.4 / -146.7 -131.2 / -129.6 -128.6 / -126.8
to q1_data[5]        setup -153.5 / -154.2 22.3 / 21.9     116.3 / 116.0
to q1_data[5]        hold  530.3 / 530.2   380.8 / 380.7   299.8 / 299.8
from ring_in_data[3] setup 5311.7 / 5311.9 5375.5 / 5375.7 5411.1 / 5411.2
from ring_in_data[3] hold  -68.0 / -68.3   -61.5 / -61.8   -58.5 / -58.8
to ring_out_data[3]  setup 5135.6 / 5135.0 5236.7 / 5236.3 5291.6 / 5291.2
to ring_out_data[3]  hold  252.3 / 252.5   175.0 / 175.1   132.1 / 132.2
==================== ===== =============== =============== ===============

Model and block agree within 2.4 ps (``q1_ready`` setup). Against v3 the
port paths moved by up to 68 ps: ``q1_data[5]`` has 68 ps less setup slack
at SS (-153.5 against -85.6 ps), and ``q1_ready`` 60 ps less setup and
52 ps more hold slack. n3 is placed afresh throughout, and the paths were
not traced further. These views carry their own budgets from the clock edge at the
port; the sign-off of the block with the specification's port budgets is
that of the whole sign-off runs. A chip top that timed release 1.3's
earlier views must time these again.
