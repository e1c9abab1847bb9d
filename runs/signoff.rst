Whole sign-off runs
===================

These are runs of ``signoff run signoff/ribble_flp.toml`` with every check,
in the modes func, shift and bist at the slow, typical and fast corners, on
the routed full-size design.

s1: stopped, layout changed under it
------------------------------------

Run s1 started on the final database of f3. The flow's run f4 rewrote the
same files ten minutes later, so the checks would have judged a mix of two
layouts. It was stopped after lock, design, size, placement, structure and
grid had passed, and gave no verdict.

s2: on f4, stopped in the DRC check
-----------------------------------

Run s2 judged f4 (RTL of commit c16b464) with ``-j 4``. After 86 minutes
every check but drc, mutants and the summary checks (clocks, sdc,
constrained, exceptions, goals) had reported, and the DRC deck had finished
53 of its 134 windows. At that rate it would have needed another 100
minutes, so it was stopped to judge the two fixes below on a new layout.
Its report folder was emptied by the next run; the figures below are the
lines that it printed::

    FAIL  crossings    8 of 10 items passed, 714 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry:
            u_core_reset.stage4 (core_clk) to u_ring_node.u_core_reset_sync.stage1
    FAIL  electrical   18 of 19 items passed, 3243 s
            fail port_buffers: 9 ports meet logic with no buffer or pad between:
            beat_valid, q0_ready, q3_ready, ring_in_data[26], ring_in_data[27] and 4 more
    PASS  slack        63 of 63 items passed, 3255 s
    PASS  ir           2 of 2 items passed, 4096 s
    PASS  gatesim      24 of 24 items passed, 5136 s

The other checks that reported passed: lock, size, design, structure, grid,
placement, lvs, equiv, coverage, bench, macros, parasitics, corners, power,
rtl, routing.

Causes and fixes
~~~~~~~~~~~~~~~~

The ring node's synchronizer of the core's reset, added at commit c16b464,
had no ``[[crossing]]`` entry and no bound in the crossing constraints. It
is now listed as a synchroniser crossing and bounded to one core period
without a hold check (commit 1c9862a).

The flow never buffered the ports. Most of them had a buffer from repair,
but nine met logic directly. ``flow/place.tcl`` now runs ``buffer_ports``
on every signal port after the scan chains are stitched (commit 4b6b3da),
which gave run f5.

s3: on f5
---------

Run s3 judged f5 (RTL of commit c16b464, flow and constraints of commit
1c9862a) with ``-j 12``. Every check that reported passed, among them the
two that failed in s2::

    PASS  crossings    11 of 11 items passed, 577 s
    PASS  equiv        6 of 6 items passed, 1330 s
    PASS  lvs          7 of 7 items passed, 1650 s
    PASS  gatesim      24 of 24 items passed, 1789 s
    PASS  rtl          6 of 6 items passed, 2293 s
    PASS  electrical   19 of 19 items passed, 2555 s
    PASS  slack        63 of 63 items passed, 2601 s
    PASS  mutants      2 of 2 items passed, 2648 s
    PASS  power        4 of 4 items passed, 3132 s
    PASS  drc          3 of 3 items passed, 3406 s
    PASS  ir           2 of 2 items passed, 3603 s

lock, size, placement, design, bench, structure, grid, coverage, macros,
parasitics, corners and routing passed as well. The DRC deck ran on 134 of
the die's 667 windows and left 120,003 markers in 15 rules that stock blocks
break too, which it does not judge. The worst slack of each mode and corner,
from the timing reports of the run:

====== ============ ============ ============
Mode   Corner       Setup        Hold
====== ============ ============ ============
func   SS           +115.2 ps    +39.2 ps
func   TT           +210.2 ps    +23.4 ps
func   FF           +257.0 ps    +11.7 ps
shift  SS           +786.9 ps    +39.2 ps
shift  TT           +858.1 ps    +23.4 ps
shift  FF           +894.6 ps    +11.7 ps
bist   SS           +115.2 ps    +39.2 ps
bist   TT           +210.2 ps    +23.4 ps
bist   FF           +257.0 ps    +11.7 ps
====== ============ ============ ============

The static drop was 1.69% on VDD and 2.02% on VSS (11.9 and 14.2 mV of
0.7 V) against the limit of 2.4%, drawn in ``doc/ir_map.png``.

The constraint audits ended after 101 minutes, and the last checks passed::

    PASS  exceptions   3 of 3 items passed, 6060 s
    PASS  constrained  26 of 26 items passed, 6063 s
    PASS  clocks       21 of 21 items passed, 6063 s
    PASS  sdc          30 of 30 items passed, 6066 s
    PASS  goals        2 of 2 items passed, 0 s
    SIGNOFF PASS ribble_flp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The run wrote its figures to ``runs/signoff.csv`` (``--record``).

s4: on f6 from a clean checkout, audits timed out
-------------------------------------------------

Run s4 judged layout f6 rebuilt from a clean checkout of commit 1cd8fa5
(RTL of commit f363bba) in a build folder that was a link to an empty
folder. ``make signoff`` rebuilt the block to GDS with the figures of f6
and f7, wrote the views, and passed the bump-source check, the floorplan
check and every project check. Its sign-off step stopped at once, because
it asked for ``--record`` and ``--release`` together, which the sign-off
command refuses::

    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The same command was then run by hand with ``--record`` alone and twelve
jobs (``signoff run signoff/ribble_flp.toml -j 12 --record``). After 114
minutes 24 checks had passed and four had failed on one time-out::

    PASS  crossings    11 of 11 items passed, 587 s
    PASS  equiv        6 of 6 items passed, 933 s
    PASS  gatesim      24 of 24 items passed, 1732 s
    PASS  lvs          7 of 7 items passed, 2470 s
    PASS  drc          3 of 3 items passed, 2964 s
    PASS  slack        63 of 63 items passed, 3172 s
    PASS  ir           2 of 2 items passed, 4603 s
    PASS  routing      6 of 6 items passed, 5403 s
    ERROR sdc          0 of 1 items passed, 6791 s
            error run: openroad had not finished after 60 minutes (patience = 3 triples every time-out)
    ERROR exceptions   0 of 1 items passed, 6791 s
    ERROR clocks       0 of 1 items passed, 6791 s
    ERROR constrained  0 of 1 items passed, 6791 s
    SIGNOFF FAIL ribble_flp (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions

The four failed checks share the constraint audit of each mode, which traces
every port's paths before and after the exceptions on the whole layout. On
f5 it ended within the time-outs. On f6 each audit had finished its first
pass over the 1,270 ports and begun the second when the hour ran out. The configuration now gives
every tool eight times its time-out (``patience = 8``), and run s5 repeats
the four checks alone.

Figures of s4, in the modes func, shift and bist:

====== ============ ============ ============
Mode   Corner       Setup        Hold
====== ============ ============ ============
func   SS           +29.5 ps     +30.4 ps
func   TT           +182.0 ps    +18.3 ps
func   FF           +250.8 ps    +11.8 ps
shift  SS           +702.1 ps    +30.4 ps
shift  TT           +794.4 ps    +18.3 ps
shift  FF           +844.9 ps    +11.8 ps
bist   SS           +29.5 ps     +30.4 ps
bist   TT           +182.0 ps    +18.3 ps
bist   FF           +250.8 ps    +11.8 ps
====== ============ ============ ============

The static drop was 1.62% on VDD and 1.93% on VSS (11.4 and 13.5 mV of
0.7 V) against the limit of 2.4% (``doc/power.rst``). DRC found no violation
in the 138 of 690 windows that the deck ran, and left 127,955 markers in 16
rules that stock blocks break too, which it does not judge. LVS traced the
GDS's metal and vias to the cells' pins, since the kit has no LVS deck.
Mutants: 27 of 30 and 18 of 20 in control logic; coverage 100% of lines and
99.2% of branches. Survivor 7 then got a better test (commit 8bb8d38).
The run wrote its figures to ``runs/signoff.csv`` (``--record``).

Partial runs on f6
------------------

========== ============================================ =========================================
Run        Checks (``--only``)                          Result
========== ============================================ =========================================
f6 timing  slack, electrical (four jobs, 68 minutes)    63 of 63 and 19 of 19 items passed;
                                                        setup +29.5 ps, hold +11.8 ps
fn_m1      lock, design, bench, coverage, mutants       all passed; 27 of 30 and 18 of 20 mutants,
                                                        100% of lines, 99.2% of branches
fn_fix     the same, after commit 8bb8d38               all passed; 28 of 30 and 18 of 20 mutants
mu1        bench, coverage, mutants, on commit 1913492  all passed; 29 of 30 and 19 of 20 mutants,
           (``-j 3``, 16 minutes)                       634 of 634 lines, 259 of 261 branches
s5         clocks, sdc, constrained, exceptions, with   all passed after 116 minutes, on the s4
           ``patience = 8``                             build
========== ============================================ =========================================

Run mu1 judged the bench of commit 1913492, which adds a ring reset round
and a queue phase aimed at survivors 12 and 93 of s9. Both are now caught,
and two survivors remain::

    PASS  mutants      2 of 2 items passed, 926 s
            note: survivor 27 (all): rtl/flp_queue.sv:358: u_queue_2.unread_count[0] inverted (Yosys's $sub, pin Y, bit 0 of 8)
            note: survivor 105 (control): rtl/flp_descriptor_table.sv:40: u_descriptor_table_0.lookup_enable stuck at 1 in 'lookup_enable | access_grant', in the logic of u_descriptor_table_1.memory_enable

Survivor 27 changes no output. Its signal is used only in ``unread_count >
8'd1``, which does not depend on bit 0, and in a bank read assertion, which
the mutant runs drop. A simulation of a copy that flags every cycle in which
``second_ready`` differs from the RTL's ran the random and alternate runs
with no flag. Survivor 105 enables an idle descriptor macro, which no port
shows (see the README).

Run s5 judged the four audits that timed out in s4, on the same build, with
the tools' time-outs raised eight times. The audits took about 69 minutes
of the 160 that they now have::

    PASS  exceptions   3 of 3 items passed, 6925 s
            note: paths through the arcs disabled at constraints/ribble_flp.clock_mux.sdc:42 are not timed
    PASS  constrained  26 of 26 items passed, 6927 s
            note: timed by set_max_delay alone, with no port budget: core_rst_n, ring_rst_n
    PASS  clocks       21 of 21 items passed, 6928 s
    PASS  sdc          30 of 30 items passed, 6931 s
    SIGNOFF PARTIAL ribble_flp (not signed off): 4 passed

Every check has therefore passed on the rebuild of f6, 24 in s4 and four in
s5, but not in one whole run. The block is signed off only when one whole
run gives SIGNOFF PASS.

s6: on f6 from a clean checkout, SIGNOFF PASS
---------------------------------------------

Run s6 is ``make signoff`` in a clean checkout of commit 84b4dad, whose
build folder was a link to an empty folder. Commit 84b4dad differs from
1cd8fa5 (run s4) in records, documents, the sign-off time-outs
(``patience = 12``, 240 minutes a tool) and the early sign-off of the
continuous integration; the RTL is that of commit f363bba. The flow rebuilt
layout f6 to GDS: its final DEF and netlist have the same checksums as
those of f6. ``make signoff`` then passed the bump-source check, wrote and
checked every view, passed every project check (``make checks
check_floorplan``) and ran ``signoff run signoff/ribble_flp.toml -j 12
--record``, which took 140 minutes and ended::

    PASS  slack        63 of 63 items passed, 2678 s
    PASS  ir           2 of 2 items passed, 3891 s
    PASS  routing      6 of 6 items passed, 4722 s
    PASS  exceptions   3 of 3 items passed, 6717 s
    PASS  constrained  26 of 26 items passed, 6718 s
    PASS  clocks       21 of 21 items passed, 6718 s
    PASS  sdc          30 of 30 items passed, 6722 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ribble_flp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well: lock, size, design, placement, bench,
structure, coverage, grid, crossings, mutants, equiv, rtl, gatesim, lvs,
macros, drc, electrical, parasitics, corners and power. The audits' sessions
began after the timing runs, 45 minutes in, and took 67 minutes.

Worst slack of each mode and corner, from the items of the slack check in
the run's ``report.json``:

====== ============ ============ ============ ============
Mode   Corner       Setup        Recovery     Hold
====== ============ ============ ============ ============
func   SS           +29.5 ps     +702.2 ps    +30.4 ps
func   TT           +182.0 ps    +794.4 ps    +18.3 ps
func   FF           +250.8 ps    +845.0 ps    +11.8 ps
shift  SS           +4,360.9 ps  +702.2 ps    +30.4 ps
shift  TT           +4,732.2 ps  +794.4 ps    +18.3 ps
shift  FF           +4,866.3 ps  +845.0 ps    +11.8 ps
bist   SS           +29.5 ps     +702.2 ps    +30.4 ps
bist   TT           +182.0 ps    +794.4 ps    +18.3 ps
bist   FF           +250.8 ps    +845.0 ps    +11.8 ps
====== ============ ============ ============ ============

The tables of s3 and s4 give, as the setup of shift, the worst of its late
checks, which is the recovery of ``core_rst_n`` at its synchronizer
(+702.1 ps at SS in s4); the setup paths of shift have more than 4.3 ns.

The worst setup path at SS runs from ``u_queue_2.record_allocate_ptr[0]`` to
the enable of a record store's clock gate. The static drop was 1.62% on VDD,
at the descriptor table 3 macro (46.4, 69.0 um), and 1.93% on VSS, at queue
3's bank 1 (273.7, 25.2 um), against the limit of 2.4%. DRC found no
violation in the 138 of 690 windows that the deck ran and left 127,955
markers in 16 rules that stock blocks break too, which it does not judge.
LVS traced the GDS's metal and vias to the cells' pins, since the kit has no
LVS deck. Mutants: 28 of 30 and 18 of 20 in control logic, with survivors
12, 27, 93 and 105. The figures that the run wrote are committed as
``runs/signoff.csv`` (``--record``); the release run compares its own with
them.

s7: the release run, SIGNOFF PASS
---------------------------------

Run s7 is ``make release`` (``signoff run signoff/ribble_flp.toml -j 12
--release``) in the same checkout, moved to commit 7429274. The three
commits from 84b4dad to 7429274 add the record of s6 and its
``runs/signoff.csv``, a line of the README and a corrected comment in the
sign-off configuration; none changes an input of the layout or a setting
of the sign-off. The flow's stages saw the same inputs and were not redone,
so s7 judged the build of s6. It took 118 minutes and ended::

    PASS  exceptions   3 of 3 items passed, 7050 s
    PASS  constrained  26 of 26 items passed, 7051 s
    PASS  clocks       21 of 21 items passed, 7051 s
    PASS  sdc          30 of 30 items passed, 7053 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ribble_flp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of s6 passed again, and the record check found each of the 15
figures equal to the one in ``runs/signoff.csv``. Its ``report.json``
marks the run as a release. Figures of s7 read from that report:

- Slack, IR drop, DRC and LVS: as in s6, with setup +29.5 ps and hold
  +11.8 ps, and drops of 1.62% on VDD and 1.93% on VSS.
- Mutants: 28 of 30 (93.3%, at least 85%), with one set aside, and 18 of 20
  in control logic (90%, at least 70%).
- Coverage: 634 of 634 lines (100%), and 259 of 261 branches (99.2%). The
  two branches missed are the else branch at ``rtl/flp_config.sv:364`` and
  a condition at ``rtl/flp_ring_node.sv:135``.
- Bench: all twelve runs passed.

``doc/ir_map.png``, drawn again by ``make ir_map`` from the node voltages of
s7, is the same file, byte for byte, as the one drawn from s4.

s8: the capture mode's crossings had no entry, stopped
------------------------------------------------------

Run s8 was ``make signoff`` in a clean checkout of commit 449fe10, the first
with the capture mode, with ``build/`` a link to an empty folder. The flow
rebuilt f6 to the same final DEF and netlist (MD5 ``f056c986...`` and
``48d53a5a...``), every view was written and checked, the capture SDC
included, and every project check passed. After 27 minutes of the sign-off
run, 12 checks had passed and one had failed::

    PASS  mutants      2 of 2 items passed, 683 s
    FAIL  crossings    12 of 13 items passed, 740 s
            fail unlisted/capture: 251 crossings with no [[crossing]] entry: u_config.answer_toggle (core_clk)
            to u_ring_node.u_answer_sync.stage1 (core_clk+ring_clk), ...
    PASS  equiv        6 of 6 items passed, 1067 s
    PASS  rtl          6 of 6 items passed, 1460 s
    PASS  gatesim      24 of 24 items passed, 1630 s

The crossing search takes each register's clocks from the netlist with the
mode's case analysis. The test clock mux keeps a consensus term of both
clocks, so the ring node's registers carry both ``core_clk`` and
``ring_clk`` in capture too, and the search found the ring handshake of
func: the request and answer toggles, the core's reset state and the two
held words. The entries for them named only func and bist. In shift the
search does not look, since that mode only shifts the chains.

The run could no longer pass, so it was stopped. Commit 6c79173 names
capture in the five handshake entries. Alone on the same layout, ``signoff
run --only crossings`` then passed with 13 of 13 items in 351 s. The
capture mode times these paths in full within ``core_clk`` (run ct1,
``capture.rst``), which is stricter than the bounds of func.

s9: four modes from a clean checkout, SIGNOFF PASS
--------------------------------------------------

Run s9 is ``make signoff`` in a clean checkout of commit 6c79173, with
``build/`` a link to an empty folder. The flow rebuilt layout f6 to GDS
with the same final DEF and netlist as s8 (MD5 ``f056c986...`` and
``48d53a5a...``). ``make signoff`` then passed the bump-source check,
wrote and checked every view, the capture SDC included, passed every
project check (``check: all checks passed``) and ran ``signoff run
signoff/ribble_flp.toml -j 12 --record``, which took 140 minutes and
ended::

    PASS  slack        84 of 84 items passed, 3705 s
    PASS  corners      17 of 17 items passed, 3708 s
    PASS  exceptions   3 of 3 items passed, 8107 s
    PASS  constrained  33 of 33 items passed, 8110 s
    PASS  clocks       26 of 26 items passed, 8110 s
    PASS  sdc          39 of 39 items passed, 8116 s
    PASS  routing      6 of 6 items passed, 8421 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ribble_flp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed as well: lock, size, design, placement, bench,
structure, grid, coverage, crossings (13 of 13), mutants, equiv, lvs, rtl,
macros, gatesim, power, drc, ir, electrical and parasitics. The goals check
judged the outline's new goal: a die of 66,331 um2 against at most 66,331.

Worst slack of each mode and corner, from the items of the slack check in
the run's ``report.json``:

======= ====== ============ ============ ============
Mode    Corner Setup        Recovery     Hold
======= ====== ============ ============ ============
func    SS     +29.5 ps     +702.2 ps    +30.4 ps
func    TT     +182.0 ps    +794.4 ps    +18.3 ps
func    FF     +250.8 ps    +845.0 ps    +11.8 ps
shift   SS     +4,360.9 ps  +702.2 ps    +30.4 ps
shift   TT     +4,732.2 ps  +794.4 ps    +18.3 ps
shift   FF     +4,866.3 ps  +845.0 ps    +11.8 ps
capture SS     +4,360.9 ps  +702.2 ps    +30.4 ps
capture TT     +4,732.2 ps  +794.4 ps    +18.3 ps
capture FF     +4,866.2 ps  +845.0 ps    +11.8 ps
bist    SS     +29.5 ps     +702.2 ps    +30.4 ps
bist    TT     +182.0 ps    +794.4 ps    +18.3 ps
bist    FF     +250.8 ps    +845.0 ps    +11.8 ps
======= ====== ============ ============ ============

The figures of func, shift and bist are those of s6. The static drop was
1.62% on VDD and 1.93% on VSS, DRC found no violation in the windows that
its deck ran, and LVS found no short and no open among 126,266 nets.
Mutants: 28 of 30 and 18 of 20 in control logic, with survivors 12, 27, 93
and 105; coverage 634 of 634 lines and 259 of 261 branches. The four modes
add three exceptions and 63,424 timed endpoints to the recorded figures,
which ``runs/signoff.csv`` now holds.

s10: the release run, stopped without a verdict
-----------------------------------------------

Run s10 was ``make release`` (``signoff run signoff/ribble_flp.toml -j 12
--release``) in the checkout of s9, moved to commit bd55d44, which adds the
record of s9 and its ``runs/signoff.csv`` and changes no input of the
layout or setting of the sign-off. The flow's stages saw the same inputs
and were not redone. For part of the run the machine also ran the
continuous integration. A whole run takes about 140 minutes, which did not
fit before the end of the working session, so s10 was stopped after 37
minutes with no verdict. By then these checks had passed::

    PASS  design       14 of 14 items passed, 84 s
    PASS  bench        16 of 16 items passed, 136 s
    PASS  coverage     3 of 3 items passed, 194 s
    PASS  crossings    13 of 13 items passed, 1066 s
    PASS  equiv        6 of 6 items passed, 1104 s
    PASS  rtl          6 of 6 items passed, 1706 s

with lock, size, placement, structure and grid. The record check, which
compares the run's figures with ``runs/signoff.csv``, had not run. Release
1.1 rested on s9 alone until run s11.

s11: the release run, SIGNOFF PASS
----------------------------------

Run s11 is ``make release`` (``signoff run signoff/ribble_flp.toml -j 12
--release``) in the checkout of s9 and s10, moved to commit 74d0a8d. The
commits from 6c79173 to 74d0a8d add the records of s9 and s10, the figures
of s9 in ``runs/signoff.csv``, and lines of the README and the integration
notes; none changes an input of the layout or a setting of the sign-off.
The flow's stages saw the same inputs and were not redone, so s11 judged
the build of s9. It ran alone for most of its 141 minutes, beside run mu1
(``-j 3``) and the continuous integration for part of them, and ended::

    PASS  slack        84 of 84 items passed, 4040 s
    PASS  corners      17 of 17 items passed, 4040 s
    PASS  exceptions   3 of 3 items passed, 8288 s
    PASS  constrained  33 of 33 items passed, 8290 s
    PASS  clocks       26 of 26 items passed, 8291 s
    PASS  sdc          39 of 39 items passed, 8295 s
    PASS  routing      6 of 6 items passed, 8461 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ribble_flp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of s9 passed again, and the record check found each of the 15
figures equal to the one that s9 wrote to ``runs/signoff.csv``. The run's
``report.json`` marks it as a release. The worst slack of every mode and
corner is that of s9 in the table above, item for item, with setup
+29.5 ps in func and bist and +4,360.9 ps in shift and capture at SS, and
hold +11.8 ps at FF in every mode. The static drop was 1.62% on VDD and
1.93% on VSS, DRC found no violation in the windows that its deck ran, and
LVS found no short and no open among 126,266 nets. Mutants: 28 of 30 and 18
of 20 in control logic, with the survivors 12, 27, 93 and 105 of s9, since
the run judged the bench of release 1.1. The goals check passed the die of
66,331 um2 against at most 66,331.

Release 1.1 is therefore commit bd55d44 (with 74d0a8d, which changes only
records and text), signed off by s9 (``make signoff``) and s11 (``make
release``) in the modes func, shift, capture and bist.

s12: the bench of 1913492, SIGNOFF PASS
---------------------------------------

Run s12 is ``make signoff`` in the same checkout and build, moved to commit
2ac63c1. After release 1.1 only the testbench changed among the sign-off's
inputs (commit 1913492, a ring reset round and a queue phase aimed at
survivors 12 and 93), so the flow, the views and the layout were not
redone. ``make signoff`` passed every project check and ran the whole
sign-off with ``--record`` alone on the machine, in 109 minutes::

    PASS  bench        16 of 16 items passed, 132 s
    PASS  coverage     3 of 3 items passed, 234 s
    PASS  mutants      2 of 2 items passed, 618 s
            note: survivor 27 (all): rtl/flp_queue.sv:358: u_queue_2.unread_count[0] inverted (Yosys's $sub, pin Y, bit 0 of 8)
            note: survivor 105 (control): rtl/flp_descriptor_table.sv:40: u_descriptor_table_0.lookup_enable stuck at 1 in 'lookup_enable | access_grant', in the logic of u_descriptor_table_1.memory_enable
    PASS  slack        84 of 84 items passed, 3105 s
    PASS  routing      6 of 6 items passed, 6564 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ribble_flp: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The other 21 checks passed as in s9. The 84 slack items are those of s11
item for item, the 15 recorded figures left ``runs/signoff.csv`` unchanged,
and the IR drop, DRC and LVS results are those of s9. Mutants: 29 of 30
(96.7%) and 19 of 20 in control logic (95%); coverage 634 of 634 lines and
259 of 261 branches.

s13: both configurations side by side, stopped
----------------------------------------------

Run s13 is ``make signoff`` at commit b3ea781 in the build of f6 and of
the drop counter ECO's run e5, which signs off f6 and the change side by
side with six jobs each. A first attempt at commit ad4b0c3 was stopped
after 17 minutes: ``make eco_views`` called make for the change's folder,
where the order-only chain of the change's stamps reached a stamp of f6
that the folder lacked, and f6's flow began to run there from synthesis.
It overwrote the change's synthesized netlist, which was remade, and none
of its other results. Commit b3ea781 names f6's folder and stamp directly
in the change's rules.

The second attempt wrote the views of f6 and of the change and ran the
project's checks on both databases. Every check passed on both but the
floorplan and scan check of the change, which broke chain 15 at its
lockup latch (``check: FAIL  16 chains run from scan_in to scan_out
(broken: 15)``). f6's repair had resized ``scan_lockup_15`` from DLLx1 to
DLLx2, and the check had only met the placed database before, where the
latch is still DLLx1. Commit de1bde9 takes any drive strength of the latch,
and ``make eco_check_floorplan`` then passed on e5.

The two sign-off runs then started together. Memory rose to 39 of the
machine's 47 GB within minutes, and the kernel stopped the change's run
(``Out of memory: Killed process 6562 (python3) ... anon-rss:11475628kB``)
after lock, size, placement, design, structure, grid, bench and coverage
had passed. f6's run went on alone and passed 14 checks (among them equiv,
rtl, crossings, lvs, power and macros) before it was stopped after 57
minutes, to give the machine to the change's run. The two configurations
do not fit side by side on this machine, so ``make signoff`` now runs them
one after the other. f6's layout, constraints, bench and sign-off
configuration are those of run s12, which gave SIGNOFF PASS.

The project's checks in s13, on f6 and on the change (e5):

=============================== ================== ==========================
Check                           f6                 e5
=============================== ================== ==========================
equivalence with the RTL        PASS               PASS
scan shift, 16 chains           1,866 and 1,867    1,871 and 1,872 flops
                                flops, PASS        PASS
four-state reset, RTL and final PASS               PASS
memory test on the netlist      PASS               PASS
core_clk insertion, limit 350   303.3 ps           305.7 ps
core_clk skew, limit 80         54.2 ps            56.5 ps
SLVT share, limit 28%           1.5%               2.1%
gated flops, limit 92%          98.3% of 29,868    98.3% of 29,948
idle power at SS, limit 15%     12.1%              12.3% (5.44 of 44.2 mW)
quarter power at SS, limit 40%  35.0%              35.1% (15.5 mW)
floorplan and scan              PASS               PASS after de1bde9
=============================== ================== ==========================

e6: the change rebuilt from an empty build folder
-------------------------------------------------

In a clean clone of commit 7fef296 with ``build/`` linked to an empty
folder, ``make eco`` rebuilt f6 and then the change, reading only its own
extraction of f6's final database (review finding D3). f6's synthesized
netlist, final DEF and final netlist, and the change's synthesized
netlist, patch, final DEF and final netlist came out byte for byte equal to
those of f6 and e5, in 13 minutes.

s14: the change alone, SIGNOFF PASS
-----------------------------------

Run s14 is the whole sign-off of the change's configuration alone on the
machine, ``signoff run signoff/ribble_flp_drops.toml -j 12 --record``, at
commit 7fef296 on layout e5 and the views and checks of s13. It took 129
minutes::

    PASS  mutants      2 of 2 items passed, 732 s
    PASS  frozen       7 of 7 items passed, 1068 s
    PASS  equiv        6 of 6 items passed, 1234 s
    PASS  drc          3 of 3 items passed, 3004 s
    PASS  lvs          7 of 7 items passed, 3080 s
    PASS  ir           2 of 2 items passed, 3670 s
    PASS  slack        84 of 84 items passed, 3923 s
    PASS  routing      6 of 6 items passed, 7623 s
    PASS  goals        5 of 5 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS ribble_flp_drops: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The slack items at their worst corner, against f6's in s9:

================ =========================================== =========== ===========
Item             Path in s14                                 s14         f6 (s9)
================ =========================================== =========== ===========
setup, func, SS  ``u_crossbar.g_lane_register[1]``           +24.4 ps    +29.5 ps
                 ``.held_record[79]`` to
                 ``u_queue_0.record_allocate_ptr[6]``
setup, shift, SS ``ring_in_data[63]`` to                     +4,362.2 ps +4,360.9 ps
                 ``u_ring_node.buffer_word[54]``
recovery, SS     ``core_rst_n`` to ``u_core_reset.stage2``   +702.0 ps   +702.2 ps
hold, func, FF   ``u_queue_2.g_record[6].held[25]`` to       +9.3 ps     +11.8 ps
                 ``u_queue_2.g_record[86].held[25]/SI``
hold, shift, FF  ``beat_valid`` to ``u_framer.input_valid``  +8.1 ps     +11.8 ps
================ =========================================== =========== ===========

The worst setup path is f6's own, 5.1 ps worse than in f6, since the hit
registers' cones load the crossbar's record nets; no new path is the worst
of any group. IR drop: VDD 1.62%, VSS 1.93%. DRC: 0 violations of the 258
rules in the windows run. LVS: 0 shorts and 0 of 128,011 nets open.
Frozen: 1,969 cells added (at most 2,200), 281 removed, 0 resized, 0 moved,
4,432 nets rerouted. Mutants on the patched copy: 29 of 30 and 19 of 20,
the survivors 27 and 106 of release 1.1's reasons. Coverage: 650 of 650
lines and 265 of 267 branches. The ``make release`` run of the change's
configuration followed this record as run s15.

s15: the release run of release 1.2, SIGNOFF PASS
-------------------------------------------------

Run s15 is ``make release``, that is ``signoff run
signoff/ribble_flp_drops.toml -j 12 --release``, at commit fdb7159 on
layout e5, alone on the machine, after the record of s14 was committed. It
took 137 minutes and ended::

    SIGNOFF PASS ribble_flp_drops: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its record check passed 17 of 17 items: every figure that it compared with
the rows ``ribble_flp_drops`` of ``signoff.csv`` was equal to that of s14.
The goals passed 5 of 5, and the report was marked as a release run. The
checks ended at these times, in seconds from the start: design 310,
mutants 698, frozen 1,087, equiv 1,191, gatesim 1,549, rtl 2,422, lvs
2,721, drc 2,812, slack 3,583, ir 3,978, exceptions 7,546, sdc 7,554 and
routing 8,175. The run's memory peaked at 37.9 GB, about 18 minutes in.

Its figures are those of s14: setup +24.4 ps in func and bist and
recovery +702.0 ps at SS, hold +8.1 ps in shift and capture and +9.3 ps
in func and bist at FF, IR drop 1.93% (13.51 mV, VSS), 0 DRC violations in
the 138 of 690 windows run, 0 LVS errors, and in the frozen check 1,969
cells added, 281 removed, 0 resized, 0 moved and 4,432 nets rerouted. The
mutants caught were 29 of 30 and 19 of 20 (survivors 27 and 106), and the
coverage 100% of lines and 99.25% of branches. The sign-off's clock skew
was 26.5 ps.

The rtl check, the comparison of the final netlist with the patched RTL,
passed with the note that it is not a full proof: 34 of its 92,908
compare points, bits of ``u_config.g_drop_counter[*].count``, rest on
random cycles (20,000 in the note) and not on a proof. s14 gave the same
note. The equiv check, against the synthesized netlist, in which an
undecided point fails, passed. The
README lists it as an open item.

The run's log and report were in the build folder of the machine that ran
it, which was replaced before they were committed; the figures above were
read from them when the run ended. The equality with s14's committed rows
is what the record check itself compared.

e7: f6 and the change rebuilt on a new machine
----------------------------------------------

The build folder of s15 was lost when the machine was replaced. On the new
machine, with ``build/`` a link to an empty folder, ``make eco`` at commit
240ecd0 (the sources of fdb7159 with the views folder fix) rebuilt f6 in
11 minutes to the same final DEF and netlist as s8 and s9 (MD5
``f056c986...`` and ``48d53a5a...``), and then the change in 4 minutes
(final DEF MD5 ``b25e0218...``, final netlist ``bc8fe13b...``; no MD5 of
e5 was written down before, so the equality with e5 rests on the figures
of the frozen and record checks of the run that follows). Run v2 wrote the
change's views from this build (``views.rst``).

s16: the release run repeated on the rebuilt layout, SIGNOFF PASS
-----------------------------------------------------------------

Run s16 is ``make release`` at commit 4b48f38 on the layout that e7
rebuilt, alone on the machine but for the views of v2 in its first
minutes. It took 122 minutes and ended::

    PASS  mutants      2 of 2 items passed, 673 s
    PASS  frozen       7 of 7 items passed, 844 s
    PASS  equiv        6 of 6 items passed, 971 s
    PASS  lvs          7 of 7 items passed, 2436 s
    PASS  rtl          7 of 7 items passed, 2521 s
    PASS  drc          3 of 3 items passed, 2688 s
    PASS  slack        84 of 84 items passed, 3467 s
    PASS  ir           2 of 2 items passed, 4202 s
    PASS  routing      6 of 6 items passed, 7266 s
    PASS  sdc          39 of 39 items passed, 7341 s
    PASS  goals        5 of 5 items passed, 0 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS ribble_flp_drops: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its report (``build/signoff/ribble_flp_drops/report.json``, marked as a
release run) gives the figures of s14 and s15: setup +24.4 ps in func and
bist and +702.0 ps in shift and capture at SS, hold +8.1 ps in shift and
capture and +9.3 ps in func and bist at FF, IR drop 1.93% (13.51 mV), 0
DRC violations, 1,969 cells added, 281 removed, 0 resized, 0 moved and
4,432 nets rerouted, 96.7% and 95.0% of the mutants caught, 100% of lines
and 99.25% of branches, and a clock skew of 26.5 ps. The record check
found its 17 compared figures equal to s14's rows, so the layout that e7
rebuilt is e5 in every recorded figure. The rtl check gave the same note
as in s14 and s15 on 34 compare points of the drop counters. The memory
of the machine peaked at 37.9 GB, 15 minutes in.

s17: the change's configuration on layout b7 (release 1.3), SIGNOFF FAIL on its goals
-------------------------------------------------------------------------------------

Run s17 is ``signoff run signoff/ribble_flp_drops.toml -j 12 --record`` on
the change replayed on layout b7 (run e9), started at commit c622227 (the
flow, constraints and configurations of commit 9e4e3c4 are the same; only
``signoff/pending`` and documents were added during the run). It took 105
minutes, with the project's checks of e9 and the views of run v3 beside it,
and ended::

    PASS  frozen       7 of 7 items passed, 972 s
    PASS  equiv        6 of 6 items passed, 1032 s
    PASS  gatesim      24 of 24 items passed, 2042 s
    PASS  rtl          7 of 7 items passed, 2255 s
    PASS  lvs          7 of 7 items passed, 2419 s
    PASS  drc          3 of 3 items passed, 2909 s
    PASS  slack        84 of 84 items passed, 3203 s
    PASS  ir           2 of 2 items passed, 3361 s
    PASS  routing      6 of 6 items passed, 6066 s
    PASS  clocks       26 of 26 items passed, 6169 s
    PASS  sdc          39 of 39 items passed, 6173 s
    FAIL  goals        5 of 7 items passed, 0 s
            fail cell_area_um2: 20821 (at most 20800)
            fail power_mw: 67.328 (at most 64.7)
            note: nets_rerouted = 4184, with no bound
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL ribble_flp_drops (not signed off): 28 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults, record

Every check but the goals passed. Its figures, from
``build/signoff/ribble_flp_drops/report.json``: setup +22.5 ps in func and
bist and +765.9 ps in shift and capture at SS (s14: +24.4 ps), hold +3.6 ps
at FF in every mode (s14: +8.1 ps), IR drop 1.92% (13.46 mV), 0 DRC
violations, 1,931 cells added, 291 removed, 0 resized, 0 moved and 4,184
nets rerouted, 96.7% and 95.0% of the mutants caught (survivors 27 and 106,
as before), 100% of lines and 99.25% of branches, clock latency 290.0 ps
and skew 53.5 ps at SS, cell area 20,820.8 um2 (s14: 21,736.7) and power
67.33 mW (s14: 67.83), of which the SRAMs are 49.04 mW. The run wrote the
15 figures of ``ribble_flp_drops`` into ``runs/signoff.csv``.

The rtl check left 16 of 92,908 compare points on random cycles, against 34
in s14 to s16 and 39 on the change over run b1 (run drops_rtl), all of them
bits of the drop counters::

    undecided registers u_config.g_drop_counter[0].count[0]
    ...
    undecided registers u_config.g_drop_counter[3].count[3]

(``build/signoff/ribble_flp_drops/rtl/points.txt``: bits 0 to 3 and 10 to
12 of counter 0 and bits 1 to 3 of the others). On b1 the counters' cones
held 107 gates that setup repair had rebuilt; e9's hold none, and 16 bits
are left. Their cones in the final netlist mix the copied gates, buffers
and gates of the base whose nets the patch reuses; the equiv check, which
compares the final netlist with the patched synthesis, proved every point.
What keeps the 16 from a proof was not found.

The goals failed because the predictions of the specification were missed
(``recovery.rst``). ``signoff/pending`` now lists both goals of both
configurations with their best figures. s17 had read no pending file,
since the file was written after it started. With the rows, the same
figures give SIGNOFF OPEN, not PASS, and a release run, which allows
nothing open, cannot pass.

``make hold_gap`` on s17's timing tables: the sign-off's hold slack lies at
most 4.32 ps under the flow's over the 2,000 worst ends of each mode
(``u_queue_2.g_record[15].held[8]$_DFF_P_/D``, flow 11.74 ps, sign-off
7.42 ps), 0.02 ps more than the flow's aim of 4.3 ps; the worst sign-off
slack, 3.56 ps, read 6.82 ps in the flow.

s18: the base n3 (reset repair), SIGNOFF FAIL on a stale pending row and the power goal
---------------------------------------------------------------------------------------

Run s18 is ``signoff run signoff/ribble_flp.toml -j 12 --record`` on layout
n3, started at commit 53e8eaa, with the views of run v4 and the own checks'
tests beside it. It took 57 minutes and ended::

    PASS  crossings    13 of 13 items passed, 345 s
    PASS  rtl          6 of 6 items passed, 715 s
    PASS  lvs          7 of 7 items passed, 1288 s
    PASS  drc          3 of 3 items passed, 1417 s
    PASS  slack        84 of 84 items passed, 1605 s
    PASS  ir           2 of 2 items passed, 1847 s
    PASS  routing      6 of 6 items passed, 2186 s
    PASS  sdc          39 of 39 items passed, 3396 s
    FAIL  goals        4 of 6 items passed, 0 s
            fail pending/cell_area_um2: nothing fails under the pending row
              ribble_flp:goals:cell_area_um2: remove the row
            fail power_mw: 64.939 (at most 64.8) [open: ...]
    SIGNOFF FAIL ribble_flp (not signed off): 27 passed; failed: goals;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

Every other check passed. The run read the pending file of its start
commit, whose row for the cell area was removed at commit 61b0422 once the
area was known to be met; with the committed file the same figures leave
only the open power goal. Figures from
``build/signoff/ribble_flp/report.json``: setup +9.5 ps in func and bist at
SS (``q1_ready`` into queue 1's message gate; output paths +29.7 ps), hold
+2.8 ps at FF in func and bist and +3.6 ps in shift and capture, IR drop
1.58% on VDD and 1.52% on VSS at 0.63 V from the 30 bump sites, 0 DRC
violations (138 of 690 windows), LVS passed, mutants 29 of 30 and 19 of 20
(survivors 27 and 106), coverage 100% of lines and 99.23% of branches,
clock latency 276.1 ps and skew 35.9 ps at SS, cell area 20,464.4 um2 and
power 64.94 mW at SS, of which the SRAMs are 49.04 mW. The rtl check proved
all 29,869 registers and 647 outputs. The run wrote the 15 figures of
``ribble_flp`` into ``runs/signoff.csv``.

``make hold_gap`` on s18's tables: the sign-off's hold slack lies at most
4.15 ps under the flow's in every mode (aim 4.3 ps), at
``u_crossbar_control.describe_window[526]``. The worst sign-off hold end,
``u_framer.input_data[73]`` at 2.81 ps, reads 1.51 ps in the flow.

s19: the change's configuration on e11, SIGNOFF OPEN on the power goal
----------------------------------------------------------------------

Run s19 is ``signoff run signoff/ribble_flp_drops.toml -j 12 --record`` on
the change replayed on n3 (run e11), started at commit 9bfa2a3 after s18
had ended. It took 58 minutes and ended::

    PASS  frozen       7 of 7 items passed, 427 s
    PASS  equiv        6 of 6 items passed, 454 s
    PASS  lvs          7 of 7 items passed, 567 s
    PASS  rtl          7 of 7 items passed, 1200 s
    PASS  drc          3 of 3 items passed, 1270 s
    PASS  slack        84 of 84 items passed, 1397 s
    PASS  ir           2 of 2 items passed, 1528 s
    PASS  sdc          39 of 39 items passed, 2924 s
    PASS  routing      6 of 6 items passed, 2962 s
    OPEN  goals        6 of 7 items passed, 0 s
            fail power_mw: 64.898 (at most 64.7) [open: ...]
            note: nets_rerouted = 4655, with no bound
    SIGNOFF OPEN ribble_flp_drops (not signed off): 28 passed; open: goals;
      not applicable: antenna, rebuilt, levels, faults, record

Figures from ``build/signoff/ribble_flp_drops/report.json``: setup +6.8 ps
in func and bist at SS (``q1_ready`` into queue 1's message gate, as on
n3), hold +3.6 ps at FF in func and bist and +1.9 ps in shift and capture,
IR drop 1.59% on VDD and 1.52% on VSS at 0.63 V, 0 DRC violations, LVS
passed, 2,052 cells added, 309 removed, 0 resized, 0 moved and 4,655 nets
rerouted, mutants 29 of 30 and 19 of 20 (survivors 27 and 107, the same
mutations as 27 and 106 of the base), coverage 100% of lines and 99.25% of
branches, clock latency 276.7 ps and skew 36.6 ps at SS, cell area
20,667.8 um2 (within its goal of 20,800) and power 64.90 mW at SS, of which
the SRAMs are 49.04 mW. The run wrote the 15 figures of
``ribble_flp_drops`` into ``runs/signoff.csv``.

The rtl check left 30 of 92,908 compare points of the drop counters on
random cycles (s17 on e9: 16), and 64 random runs of 20,000 cycles found
no difference. The equiv check proved every point against the patched
synthesis. What keeps these bits from a proof was not found.

``make hold_gap`` on s19's tables: at most 4.14 ps in every mode, at the
same crossbar end as on n3. The worst sign-off hold end in shift and
capture, ``u_framer.input_data[73]`` at 1.87 ps, reads 0.36 ps in the flow:
the flow's hold repair leaves that beat input below its aim of 4.3 ps, and
the sign-off reads it better.

s20: the base n3 again with the committed pending file, SIGNOFF OPEN
--------------------------------------------------------------------

Run s20 repeated s18 (``signoff run signoff/ribble_flp.toml -j 12
--record``) on the same layout, started at commit 9bfa2a3, whose pending
file lists only the power goals. It took 46 minutes, gave every figure of
s18 again (``runs/signoff.csv`` unchanged) and ended::

    OPEN  goals        4 of 5 items passed, 0 s
            fail power_mw: 64.939 (at most 64.8) [open: ...]
    SIGNOFF OPEN ribble_flp (not signed off): 27 passed; open: goals;
      not applicable: frozen, antenna, rebuilt, levels, faults, record

ad1 and ad2: descriptor decode of address bit 15
------------------------------------------------

The tables run reads ``9000`` and writes ``9C01`` after its unmapped
addresses: each differs from a descriptor table's word (table 0's entry 0,
table 3's word 1) only in bit 15, so both must be answered error. Run ad1
is ``signoff run signoff/ribble_flp.toml --only bench -j 6`` and
``signoff run signoff/ribble_flp_drops.toml --only bench -j 6`` with that
bench: 16 of 16 items passed on each. Run ad2 is the same two runs in a
copy whose descriptor decode in ``rtl/flp_config.sv`` compares
``request_address[14:12]`` in place of ``[15:12]``; the tables run failed
on both configurations, and on both accesses::

    FAIL  bench        15 of 16 items passed, 30 s
            fail run/test=tables: BENCH FAIL, after: ERROR 1983370 ns core edge 1983:   read 9000 data 00000000 answered done, expected error
    ERROR 2033370 ns core edge 2033:  write 9c01 data 5a5aa5a5 answered done, expected error

The two accesses take fixed data, so the random accesses of the run that
follow are drawn as before.

``.ci/run`` then passed in 702 s on commit b2bc390 from an empty build
folder and HOME, with mutants 29 of 30 and 19 of 20 on both configurations
(survivors 27 and 106, 107 on the change, as before) and the bench's 16
items passed on each.
