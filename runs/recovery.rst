Recovery of the repair cells
============================

Release 1.3 lays the RTL of f363bba out again with the causes of the repair
cells removed (``repair-cells.rst`` gives the breakdown of f6 and e5 that
found them). The runs below were made on 2026-12-22 with eight threads,
each from a copy of the flow in its own build folder (``build/b1`` to
``build/b8``, and a copy of the working tree for b2, b4 and b8), and judged
after routing, since a whole layout takes about ten minutes. Cells count the
final netlist without taps and fill, area is the sum of the cells' LEF
areas (the sign-off's ``cell_area_um2``; f6's 21,539.6 um2 equals it), and
setup and hold are the flow's last figures at SS and FF, with the flow's
aims. Power is the power check's standard-cell power at full load and idle,
at the slow corner (SS) and the typical one (TT). A dash marks a run whose
power was not measured.

Settings of each run
--------------------

===== =========================================================================
Run   Change against the run before (b1 against f6)
===== =========================================================================
b1    chains follow the clock nets; hold repair may use HB1xp67 to HB4xp67 after
      the tree and on global routes; hold aim 10 ps as in f6
b2    b1 with timing-driven placement leaving the netlist alone
      (``keep_repairs_below_overflow 0``)
b3    b1 with the hold aim 4.3 ps, hold cells also on extracted wires, and
      power recovery on global routes
b4    b2 with the hold aim 4.3 ps
b5    b3 without the power recovery, which changed nothing, and hold mended on
      global routes only where it misses
b6    b5 with hold repair keeping nothing in hand beyond the aim (the router's
      padding for crosstalk and variation off), and the repair on extracted
      wires giving spare setup back
b7    b6 with setup repair ending at -30 ps after the tree and -20 ps on global
      routes (the committed settings of commit 27d30b7)
b8    b7 with timing-driven placement keeping only its second repair pass
      (``keep_repairs_below_overflow 0.2``)
===== =========================================================================

Results
-------

===== ======= ======= ========== ========= ======== ======== ======== ============
Run   Cells   Repair  Area (um2) Setup     Hold     SS full  TT full  SS idle
===== ======= ======= ========== ========= ======== ======== ======== ============
f6    123,155 25,677  21,539.6   +21.9 ps  +12.0 ps 43.93 mW 53.84 mW 5.32 (12.1%)
b1    116,419 18,849  20,910.2   +48.3 ps  +12.4 ps 43.37 mW 52.70 mW 5.64 (13.0%)
b2    112,499 13,342  20,937.1   +14.8 ps  +12.1 ps 44.08 mW 53.86 mW 5.39 (12.2%)
b3    115,552 \-      20,797.4   +26.2 ps  +8.4 ps  \-       \-       \-
b4    111,739 12,575  20,891.8   +25.6 ps  +9.2 ps  \-       \-       \-
b5    115,748 \-      20,809.1   +27.4 ps  +8.3 ps  \-       \-       \-
b6    112,687 15,149  20,623.1   +52.1 ps  +4.5 ps  42.69 mW 51.94 mW 5.54 (13.0%)
b7    112,472 \-      20,629.8   +25.1 ps  +4.6 ps  42.50 mW 51.89 mW 5.42 (12.8%)
b8    111,448 \-      20,746.4   +62.2 ps  +4.4 ps  \-       \-       \-
===== ======= ======= ========== ========= ======== ======== ======== ============

The SLVT share of the cells was 1.5% in f6, 3.5% in b1, 2.3% in b2, 2.0% in
b3 and b5, 3.4% in b6, 2.3% in b7 and 4.7% in b8.

What each run showed
--------------------

Scan order (b1)
  The serpentine over the clock nets changes clock net at 657 of its 29,860
  steps, and the scan hold cells fell from 7,653 to 312, then to 21 in b6.
  The chains stay 1,866 or 1,867 flops long. Place log of b1::

    scan: 29861 flops on 16 chains of 1866 to 1867, 2 domains, 658 clock nets, 1 lockup latches
    scan: 657 of the serpentine's 29860 steps change clock net

Hold cells (b1)
  With HB1xp67 to HB4xp67 free, hold repair put in 4,235 hold cells, 2,699
  of them HB1xp67, where f6 had 12,800 BUFx2 and BUFx4, and all hold cells
  together fell from about 1,090 to 430 um2.

Timing-driven placement (b2, b4, b8)
  With the netlist left alone the placer added no cell, but design repair
  after placement then added 5,685 buffers for slew (739 um2, many of them
  BUFx6f to BUFx16f), and setup repair after the tree sized 8,455 cells
  up. Cells fell by 3,900 but area rose by 27 um2 and full-load power by
  0.7 mW against b1: the placer's buffers drive loads that the design has
  to drive in any case, and their power moves to the cells that take their
  place. Keeping only the second pass (b8) left 10,388 cells of the placer,
  but area rose by 117 um2 against b7 and the SLVT share to 4.7%. The
  placer's repairs stay as in f6.

Hold aim and padding (b3, b5, b6)
  Lowering the aim from 10 to 4.3 ps cut little (b3 against b1: 1,957 hold
  cells on global routes against 2,040), because the router padded ends
  that meet the aim narrowly, on top of it. Its global routes also read the
  clock about 40 to 50 ps late (mean arrival 361.8 ps in b1 against 313.3
  ps extracted), so hold repair there padded skews that the routed tree does
  not have. With an aim of 0 on global routes (b5) the router still padded
  2,067 ends::

    [INFO RSZ-0033] No hold violations found.
    [INFO RSZ-9495] 2179 endpoints meet hold too narrowly for coupling and variation. They are padded for up to 0.6 % of the area (3 % under skew on purpose); ...
    [INFO RSZ-0032] Inserted 2067 hold buffers.

  With that padding off (b6), hold repair added 1,606 cells after the tree,
  0 on global routes and 19 on extracted wires, and area fell by 186 um2.

Power recovery (b3, b6)
  Power recovery on global routes after setup repair took nothing back
  (``RSZ-9930 The repair is taken back (WNS 13.627, TNS 0.0, area +0.0%): it
  saved no area, or it cost slack``), and the first round of the repair on
  extracted wires gave none of b6's 52 ps of spare setup back.

Setup aims (b7)
  Setup repair after the tree still sized and rebuffered the whole design
  (``RSZ-9969 Before detailed routing all cells are sized together``): it
  removed 3,813 of the placer's buffers, put in 3,259 and sized 19,075
  cells, with area -0.1%. Ending it at -30 ps moved 12,352 cells to another
  threshold voltage against 8,818 and cut the SLVT share from 3.4% to 2.3%,
  and full-load power by 0.19 mW at SS, for the same area. Setup came out
  +25.1 ps after routing.

The predicted figures
---------------------

The predictions were written into the specification after run b1's
placement and before its clock tree, and committed (e795d6c) after b1 had
been routed: ``make repair_cells``, whose target depends on the final stage,
rebuilt ``build/ribble_flp`` with the changed flow in ten minutes. They were
not changed after b1's figures had been read. The specification predicted 111,000 final cells, 20,600 um2 and 64.8 mW of
the sign-off's power for the new base, from savings of 7,000 scan hold
cells, 3,100 other hold cells and 2,000 cells of the placer's buffering.
The hold savings came out larger than predicted (all hold cells: 12,800 in
f6, 1,625 in b6), but the placer's buffering could not be cut without
spending as much area and power elsewhere (b2, b4, b8), so b7 has 112,472
cells and 20,629.8 um2, and 42.50 mW at SS (f6 43.93), 51.89 mW at TT
(f6 53.84). Power fell by 1.9 mW at TT, where 3.2 mW was predicted.

The base of release 1.3 and the change on it
--------------------------------------------

Layout b7 is the base of release 1.3. ``make eco`` from commit 27d30b7
rebuilt it with the same final DEF and netlist as run b7 (MD5
``0acbf2ca...`` and ``dbbdf882...``) and replayed the drop counter change
on it. On the first replay the change's hold repair on extracted wires left
ends at 1.5 ps against the aim of 4.3 ps (``RSZ-0064 Unable to repair all
hold checks within margin``), because the change's wires and clock gates
move nets of the base that the ECO holds. Commit c622227 frees the nets into
ends within 5 ps of the aim (63 nets) for hold buffers, with their cells
locked and unsized, and the replay, run e9, then ended with::

  [INFO RCX-0910] Routed: setup slack -61.730, total -937.855, hold slack -10.586, pins at or over limits 0.
  [INFO RCX-0911] Round 1 kept: setup slack -48.599, total -789.871, hold slack 4.514, pins at or over limits 0.
  [INFO RCX-0911] Round 2 kept: setup slack 1.245, total 0.000, hold slack 4.545, pins at or over limits 0.

The change adds 1,931 cells (goal at most 2,200; e5 1,969) and removes 291
gates (e5 281). Its setup repair no longer rebuilds the copied cones
(``-skip_pin_swap``), since on the change over run b1 the sign-off's rtl
check (``signoff run signoff/ribble_flp_drops.toml --only rtl``, run
drops_rtl) left 39 counter bits undecided by its proof::

  note: not a full proof: 39 of 92908 compare points rest on 20000 random cycles (u_config.g_drop_counter[0].count[0], ...

and the counters' cones held 107 gates that setup repair had rebuilt
(``remap``) against none in the patched synthesis. Its setup came out at
+1.3 ps in the flow, against +17.4 ps in e5.

The project's checks passed on both databases: ``make checks
check_floorplan`` on b7 and ``make eco_checks eco_check_floorplan`` on e9
(equivalence with the RTL, scan shift through all 16 chains, the four-state
reset runs, BIST on the final netlist, clock, cells, power, and the
floorplan and scan check).

================================ ============== ============== ============== ==============
Own check                        f6             b7             e5             e9
================================ ============== ============== ============== ==============
core_clk insertion, SS           303.3 ps       328.1 ps       305.7 ps       330.5 ps
core_clk skew, SS                54.2 ps        67.0 ps        56.5 ps        68.5 ps
SLVT share                       1.5%           2.3%           2.1%           2.9%
gated flops                      98.3%          98.3%          98.3%          98.3%
chains                           1,866 or 1,867 1,866 or 1,867 1,871 or 1,872 1,871 or 1,872
idle power, share of full load   12.1%          12.8%          12.3%          13.0%
quarter load, share of full load 35.0%          35.5%          35.1%          35.6%
================================ ============== ============== ============== ==============

The f6 and e5 figures are those of run s13 (``history.rst``) and of the
power checks of run e8. The sign-off's slack check on b7 (run b7_timing,
stopped after func to free the machine) gave +3.8 ps of hold at FF in func,
where the flow gave +4.6 ps; ``make hold_gap`` on it gave a largest gap of
4.10 ps over the 2,000 worst ends, under the aim of 4.3 ps.

In the sign-off (run s17) the change on b7 gave 20,821 um2 and 67.33 mW, of
which the SRAMs are 49.04 mW. The power prediction took the SRAMs as the
15.2 mW of the limits' ``macro_mw`` and the standard cells as the rest, so
its 3.2 mW of savings were 17% of the standard cells' 18.3 mW in the
sign-off's figure, not 6%. Both goals of both configurations stand in
``signoff/pending`` (``signoff.rst``, s17).
