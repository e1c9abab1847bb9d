Drop counter ECO
================

The drop counters of release 1.2 were added by a functional ECO on the final
database of f6 (``make eco``, see the specification's section "Drop
counters"). The runs below were made on 2026-12-22 with eight threads, from
the f6 build that runs s9 to s12 signed off. Setup figures are at SS and
hold figures at FF, as the layout flow reports them with its own margins
(``reports/*_summary.rpt``); the sign-off figures of the change are in
``signoff.rst``.

Prediction
----------

Before the first layout run, ``scripts/eco_patch.py`` compared the patched
synthesis (97,909 cells) with f6's (97,424). The changed sinks are the
inputs of the 80 new flops and 8 new clock gates and the D pins of the 34
bits of ``u_config.answer_word``, whose read decode the change widens. Their
cones hold 1,379 gates that f6's synthesis lacks, so the predicted size is
1,467 cells. ``cells_added`` is bounded at 2,200, 1.5 times that.

Resynthesis is not stable in structure. The same RTL gave other gates in
14,346 register cones (the reset's polarity alone changes every cone that it
reaches), so the patch copies the changed cones whole, down to registers and
ports, and reuses only the nets whose class (the same cells from the same
registers) the routed database holds. Against the routed database the patch
has 1,402 gates, and it makes 281 gates of the old answer decode dead.

Placement trials
----------------

Three placement runs of the patch, timed on placement estimates, decided
the script's steps before any route:

- The copied cones came out of synthesis unsized, and the worst path ran
  from the core reset through an ``INVx1`` with 16 loads and a slew of
  679 ps, at -1,014 ps. The script now sizes and buffers the new logic
  (``repair_design`` and ``repair_timing``) with every cell and untouched net
  of the start held, which brought the worst slack to -84 ps.
- The chain walk stopped at the first inverter that repair had put on a scan
  path, so five chains seemed empty. It now passes buffers and inverters.
- The new counters' clock gates sat in the middle of their enable cones,
  90 um from their flops, which were clocked up to 414.9 ps on the
  estimates against at most 349.4 ps for the existing flops. Each new gate
  now stands at the centre of its flops before its clock net is chosen, and
  its flops then took 275.0 to 303.1 ps on the same estimates.

Run e1
------

The first run to a routed database. Every new clock gate took the net of
the earliest existing gate within 30 um, ``clknet_leaf_18_core_clk`` at
228.5 ps for the counters. After detailed routing (0 router violations)
setup was -48.2 ps and hold +3.3 ps, and the router's repair on extracted
wires gave +1.3 ps and +8.3 ps. Clock pins arrived at 249.2 to 303.8 ps.

The worst path after repair ran into the enable of ``u_queue_1.u_hit_gate``
and started at a crossbar register whose net the patch had joined behind
three hold buffers (``hold20561``, ``hold20562``, ``hold27793``), about
135 ps of delay that the new path did not need::

    u_crossbar.g_lane_register[1].held_record[25]$_DFF_P_/QN  341.62
    hold20561/Y (BUFx2_ASAP7_75t_R)                           384.98
    hold20562/Y (BUFx4_ASAP7_75t_R)                           429.38
    hold27793/Y (BUFx4_ASAP7_75t_R)                           476.24
    ...
    u_queue_1.u_hit_gate.u_icg/ENA (ICGx2_ASAP7_75t_SL)      1163.73

The patch now joins a cone to a branch behind a hold buffer only where the
net has no other branch.

Run e2
------

The same script with that rule. Placement put 5 new flops on each chain
and held 124,717 nets and 130,673 cells of the start; repair on placement
estimates added 297 cells.

============================== ============ ============ ============
Figure                         f6           e1           e2
============================== ============ ============ ============
setup WNS, detailed route      +22.3 ps     -48.2 ps     -44.6 ps
setup WNS, after repair        +22.3 ps     +1.3 ps      +15.4 ps
setup WNS, final               +21.9 ps     \-           +15.1 ps
hold WNS, final                +12.0 ps     +8.3 ps      +8.5 ps
core_clk clock pins            249.1 to     249.2 to     249.3 to
                               303.3 ps     303.8 ps     305.3 ps
router violations              0            0            0
============================== ============ ============ ============

The worst path of e2 before repair is the new counter path itself, from a
queue's registered ``slot_valid`` through the count of its set bits, the
subtraction from the held hit total, the counter's adder and its saturation
into ``u_config.g_drop_counter[0].count[13]``. Repair on extracted wires
sized and buffered it to +15.4 ps.

The project's checks started on the final database of e2 (``make
eco_checks``): equivalence with the patched RTL passed (5,055 compare
points), the scan shift passed through 16 chains of 1,871 and 1,872 flops
with chains 0 to 4 as shifted in and 5 to 15 inverted, both four-state
reset runs passed, SLVT was 2.1% of the logic cells (f6: 1.5%) and 98.3% of
29,948 flops were gated, and the clock check gave 305.3 ps insertion and
56.0 ps skew. The power and memory test checks were stopped when the
frozen check failed (below), so they did not run on e2.

The first frozen check (``signoff run signoff/ribble_flp_drops.toml --only
frozen``) failed on placement with 610 changes: the 281 removed gates,
which the configuration did not list yet, and 329 cells of f6 moved by a
few hundred nanometres, such as ``_099960_`` from 48.762 to 48.924 um. The
repair on extracted wires legalizes its new cells, and the cells of f6 were
held against sizing there but not locked. Its clock tree item listed the 88
new flops and gates and two moved tree cells. Its figures: 2,006 cells
added, 281 removed, 0 resized, 329 moved, 4,981 nets rerouted. The route
stage now locks the held cells around that repair, and the frozen table
lists the new flops and gates and the removed gates.

Run e3
------

With the start locked through the routed repair, the repair reached only
+1.3 ps (final +1.1 ps). The worst path is a drop counter path, launched at
286.5 ps by ``u_queue_1.slot_valid[4]`` and captured at 245.1 ps by
``u_config.g_drop_counter[1].count[12]``, whose gate took its clock from the
earliest gate nearby (``u_config.u_stage_high_gate``, 228.5 ps). The new
counters were thus clocked about 40 ps ahead of the queues that feed them.

Run e4
------

Each new gate took the net of the nearby gate whose clock pin arrives
nearest 255 ps. Setup after repair was +12.9 ps, but the ICGx2 gates of the
counters, fed at about 255 ps, clocked their 16 flops at up to 336.4 ps, a
skew of 87.2 ps over the limit of 80 ps, and hold before repair was
-20.6 ps.

Run e5
------

The new gates are ICGx4 and take the net nearest 250 ps: the counters'
gates the net of ``u_bist.u_march_gate`` (249.9 ps, 7 to 10 um away), the
hit gates those of record gates of ``u_queue_2`` (250.1 to 250.5 ps, 20 to
30 um away). Repair on placement estimates added 289 cells. This database
is the layout of release 1.2.

============================== ========= ========= ========= ========= =========
Figure                         f6        e3        e4        e5
============================== ========= ========= ========= ========= =========
setup WNS, detailed route      +22.3 ps  -44.6 ps  -44.2 ps  -45.2 ps
setup WNS, after repair        +22.3 ps  +1.3 ps   +12.9 ps  +17.4 ps
setup WNS, final               +21.9 ps  +1.1 ps   +12.5 ps  +17.4 ps
hold WNS, final                +12.0 ps  +8.5 ps   +8.3 ps   +9.9 ps
core_clk clock pins, final     249.1 to  249.3 to  249.2 to  249.3 to
                               303.3 ps  305.4 ps  336.5 ps  305.7 ps
router violations              0         0         0         0
============================== ========= ========= ========= ========= =========

The frozen check of e5 (``--only frozen,goals``, out folder
``build/signoff/eco_frozen``) passed its seven items::

    PASS  frozen       7 of 7 items passed, 318 s
            note: placement: frozen.except allows 281 changes
            note: clock_tree: frozen.except allows 88 changes

with 1,969 cells added (goal at most 2,200), 281 removed, 0 resized, 0
moved and 4,432 nets rerouted. The worst paths of e5 after repair are f6's
own, from ``u_crossbar.g_lane_register[1].held_record[79]`` to
``u_queue_0.record_allocate_ptr[6]`` (+17.4 ps) and from
``u_queue_2.record_allocate_ptr[0]`` into the enable of
``u_queue_2.g_slot[15].u_gate`` (+18.6 ps), 3.7 to 4.9 ps below f6 in the
same report, since the hit registers' cones load the crossbar's record
nets.

Balancing five new flops on each chain made some scan links long: the
counters of ``u_config`` sit in one corner, and the longest new link
(``reports/eco_scan.txt``) is about 175 um, to a chain that runs through
``u_queue_3``. Shift runs at 100 MHz, and the links are timed in the shift
and capture modes of the sign-off.
