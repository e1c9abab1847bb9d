Routing and the final layout
============================

Run f1 was the first to take the design from synthesis to the merged GDS
with ``make final``, after ``constraints/ribble_flp.ports.sdc`` gained a
limit of 80 ps on output slew, and f2 repeated it from the clock tree on
with the same figures. Run f4 did the same after the flow constraints came
to time the memory test paths and the ring inputs' hold as in shift (see
test-modes), and its results stand in ``build/ribble_flp``. Every one of
these runs routed without overflow on the tracks and without a router
violation, and met timing at both corners.

Global route
------------

The signal layers are M2 to M7 and the clock layers M4 to M7, with 25% of
each layer's capacity held back for the detailed router. In f4 the first
route left 8 gcell edges over that reserve by one track, and the repair and
the SRAM clock tries brought that to 4. No edge is over its tracks::

    [INFO GRT-9010] 4 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

In f1, with 50 such edges after the first route, 27 of the 37 edges in the
congestion report lay in one 30 um square just north of the south bank row
(x 120 to 150 um, y 60 to 90 um), above the banks of q2, and the router
rated the tightest area, at the mouth of the pin channel of q3's second
bank, at 104% of what it can fill. The layout picture shows the logic
spread evenly over the strip, and the channels west of the banks free of
it until the hold buffers of the SRAM inputs are placed there.

Detailed route and finish
-------------------------

The router reached no violation within six iterations, and the repair on
extracted wires added hold buffers that a short second route took in. The
kit's LEF has no antenna rules, so ``check_antennas`` finds nothing to
judge and no diode was placed. After fill the router's own rule check and
the wiring check agree::

    [INFO DRT-9903] check_drc: 0 violations.
    finish: 0 wiring faults

The rule check also prints a stricter reading that it does not count as
violations (in f1, 11,858 line ends staggered or near a block and 3,153
cuts at tight line ends). The kit's DRC deck was not run here.

Timing by stage
---------------

Each figure of f4 is the worst slack that the stage's own report gives at
that corner, except at placement, whose report reads the slow corner alone
and whose figures were read again in a separate session. Placement and the
clock tree use the placement estimate, global route its own estimate, and
the later stages extracted wires.

=============== ========== ========= ========== ========= =================== ========
Stage           SS setup   SS hold   FF setup   FF hold   core_clk arrival    Spread
=============== ========== ========= ========== ========= =================== ========
placement       +22.9 ps   -6.4 ps   +210.0 ps  -9.2 ps   ideal               \-
clock tree      +24.4 ps   +31.0 ps  +214.7 ps  +9.8 ps   285.5 to 355.8 ps   70.3 ps
global route    +55.0 ps   +32.6 ps  +248.1 ps  +10.6 ps  292.0 to 341.3 ps   49.4 ps
detailed route  +76.2 ps   +39.0 ps  +261.1 ps  +11.8 ps  265.6 to 315.2 ps   49.6 ps
final           +74.9 ps   +39.0 ps  +259.8 ps  +12.2 ps  265.7 to 315.3 ps   49.6 ps
=============== ========== ========= ========== ========= =================== ========

The total negative slack is zero for setup and hold from the clock tree on.
Arrivals are taken at the slow corner with the late derate over the 30,935
register and SRAM clock pins of core_clk, the ring domain aside. The
estimates before detailed routing put the clock 25 to 40 ps later than
extraction does, so the flow's own reports at the clock tree and at global
route can show an insertion delay near or over the limit of 350 ps while
the routed layout stays well inside it.

The project's clock script (``make -f Makefile -f checks.mk check_clock``,
run with its outputs in ``build/flow/checks``) passed on the final database
of f4 with its own extraction, in the functional mode::

    clock: pass  core_clk insertion delay 315.3 ps, limit 350 ps
    clock: pass  core_clk skew 49.6 ps, limit 80 ps
    clock: pass  ring_clk insertion delay 173.8 ps, limit 350 ps
    clock: pass  ring_clk skew 29.5 ps, limit 80 ps

Final figures
-------------

================================== =====================================
Figure                             f4
================================== =====================================
Cells, synthesized                 85,140
Standard cells, final              114,894 (without 7,386 taps and fill)
Flip-flops, clock gates, latches   31,120, 597, 1 (the lockup latch)
SLVT share, final                  1.5% (1,676 cells)
Core, die                          282.1 x 218.2 um, 286.4 x 222.5 um
Utilization                        47.6% at start, 53.3% placed, 56% final
Area with macros and taps          34,653 um2
Setup WNS, TNS at SS               +74.9 ps, 0
Hold WNS at SS, FF                 +39.0 ps, +12.2 ps
core_clk insertion, skew at SS     315.3 ps, 49.6 ps
Router and check_drc violations    0
GDS                                1,517,526 via shapes on V2 to V7
================================== =====================================

``make check_floorplan`` passed every check on f4's placement. Not checked
here: the kit's DRC and LVS decks, the sign-off command on f4 and the
gate-level bench.
