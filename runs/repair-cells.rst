Repair cells
============

``scripts/repair_cells.py`` classes every cell of a final layout that is
neither in the synthesized netlist nor a scan twin, clock tree cell, clock
gate, tap, tie, filler, lockup latch or port buffer: by the step that added
it, the reason and, for hold, the class of the path that it delays. The step
comes from the records that each stage of the flow writes
(``reports/added_STAGE_STEP.txt``, since commit 27d30b7) or, for layouts built before, from the saved DEF of each stage and the
names that the repair commands give their cells (``rebuffer``, ``remap``,
``hold``, ``load_slew``). A hold cell's path class follows its net
downstream through repair cells to the pins that it delays and upstream to
the cell or port that drives it. Power is each instance's at the slow
corner, from the power check's activity of the full-load (workload) and
idle runs on the extracted final layout. ``make repair_cells`` and ``make
eco_repair_cells`` write the tables after ``make check_power`` and ``make
eco_check_power``.

The runs below were made on 2026-12-22 with eight threads.

Run e8: f6 and e5 rebuilt
-------------------------

``make eco`` from an empty build folder, on a new machine, rebuilt f6 and
the change to the same final DEF and netlists as before (f6 MD5
``f056c986...`` and ``48d53a5a...``, e5 ``b25e0218...`` and
``bc8fe13b...``). Their power checks passed (idle 12.1% and 12.3% of full
load, quarter load 35.0% and 35.1%), and the breakdown was run on them.

f6
~~

::

  Cells of f6: clock tree 692, filler 189,901, lockup latch 1, port buffer 792, repair 25,677, synthesis 95,987, tap 7,506, tie 18

  ======================================= ====== ================================ ====== ======= ========== ============== ====== ========= =====
  Step                                    Reason Hold path                        Cells  Buffers Area (um2) Full load (mW) Share  Idle (mW) Share
  ======================================= ====== ================================ ====== ======= ========== ============== ====== ========= =====
  setup repair in timing-driven placement setup  -                                8,930  8,905   799.6      6.676          15.20% 0.061     1.14%
  design repair after placement           slew   -                                120    120     11.2       0.175          0.40%  0.001     0.02%
  setup repair after the tree             setup  -                                3,198  2,690   250.7      1.635          3.72%  0.039     0.73%
  hold repair after the tree              hold   SRAM input pin                   127    127     10.1       0.015          0.03%  0.000     0.01%
  hold repair after the tree              hold   port input                       1,509  1,509   132.8      0.441          1.00%  0.005     0.09%
  hold repair after the tree              hold   register to register on core_clk 1,302  1,302   110.9      0.293          0.67%  0.003     0.06%
  hold repair after the tree              hold   ring domain                      47     47      4.0        0.000          0.00%  0.000     0.00%
  hold repair after the tree              hold   scan link QN to SI               3,324  3,324   274.8      0.140          0.32%  0.006     0.12%
  design repair on global routes          slew   -                                23     23      2.0        0.015          0.03%  0.000     0.00%
  setup repair on global routes           setup  -                                606    454     55.0       0.335          0.76%  0.007     0.13%
  hold repair on global routes            hold   SRAM input pin                   30     30      2.2        0.004          0.01%  0.000     0.00%
  hold repair on global routes            hold   port input                       583    583     51.6       0.190          0.43%  0.002     0.04%
  hold repair on global routes            hold   register to register on core_clk 1,198  1,198   94.7       0.297          0.68%  0.003     0.05%
  hold repair on global routes            hold   reset                            1      1       0.1        0.000          0.00%  0.000     0.00%
  hold repair on global routes            hold   ring domain                      56     56      4.3        0.000          0.00%  0.000     0.00%
  hold repair on global routes            hold   scan link QN to SI               1,794  1,794   138.2      0.086          0.20%  0.003     0.06%
  hold repair on extracted wires          hold   SRAM input pin                   25     25      1.8        0.002          0.01%  0.000     0.00%
  hold repair on extracted wires          hold   port input                       3      3       0.2        0.001          0.00%  0.000     0.00%
  hold repair on extracted wires          hold   register to register on core_clk 260    260     19.0       0.052          0.12%  0.001     0.01%
  hold repair on extracted wires          hold   ring domain                      6      6       0.4        0.000          0.00%  0.000     0.00%
  hold repair on extracted wires          hold   scan link QN to SI               2,535  2,535   184.8      0.081          0.18%  0.004     0.08%
  all repair cells                                                                25,677 24,992  2148.4     10.437         23.76% 0.135     2.54%
  ======================================= ====== ================================ ====== ======= ========== ============== ====== ========= =====

  Standard-cell power at the slow corner: full load 43.925 mW, idle 5.322 mW.
  Hold cells on scan links: other clock net 7,652, same clock net 1

e5
~~

::

  Cells of e5: clock tree 692, filler 189,452, lockup latch 1, port buffer 792, repair 26,222, synthesis 97,130, tap 7,506, tie 18

  ======================================= ====== ================================ ====== ======= ========== ============== ====== ========= =====
  Step                                    Reason Hold path                        Cells  Buffers Area (um2) Full load (mW) Share  Idle (mW) Share
  ======================================= ====== ================================ ====== ======= ========== ============== ====== ========= =====
  setup repair in timing-driven placement setup  -                                8,927  8,902   799.4      6.691          15.12% 0.061     1.12%
  design repair after placement           slew   -                                120    120     11.2       0.174          0.39%  0.001     0.02%
  setup repair after the tree             setup  -                                3,175  2,684   248.3      1.638          3.70%  0.039     0.71%
  hold repair after the tree              hold   SRAM input pin                   127    127     10.1       0.015          0.03%  0.000     0.01%
  hold repair after the tree              hold   port input                       1,509  1,509   132.8      0.441          1.00%  0.005     0.09%
  hold repair after the tree              hold   register to register on core_clk 1,303  1,303   111.0      0.293          0.66%  0.003     0.06%
  hold repair after the tree              hold   ring domain                      47     47      4.0        0.000          0.00%  0.000     0.00%
  hold repair after the tree              hold   scan link QN to SI               3,323  3,323   274.7      0.141          0.32%  0.006     0.12%
  design repair on global routes          slew   -                                23     23      2.0        0.015          0.03%  0.000     0.00%
  setup repair on global routes           setup  -                                604    453     54.8       0.335          0.76%  0.007     0.13%
  hold repair on global routes            hold   SRAM input pin                   30     30      2.2        0.004          0.01%  0.000     0.00%
  hold repair on global routes            hold   port input                       583    583     51.6       0.190          0.43%  0.002     0.03%
  hold repair on global routes            hold   register to register on core_clk 1,199  1,199   94.8       0.297          0.67%  0.003     0.05%
  hold repair on global routes            hold   reset                            1      1       0.1        0.000          0.00%  0.000     0.00%
  hold repair on global routes            hold   ring domain                      56     56      4.3        0.000          0.00%  0.000     0.00%
  hold repair on global routes            hold   scan link QN to SI               1,793  1,793   138.1      0.087          0.20%  0.003     0.06%
  hold repair on extracted wires          hold   SRAM input pin                   25     25      1.8        0.002          0.01%  0.000     0.00%
  hold repair on extracted wires          hold   port input                       3      3       0.2        0.001          0.00%  0.000     0.00%
  hold repair on extracted wires          hold   register to register on core_clk 260    260     19.0       0.052          0.12%  0.001     0.01%
  hold repair on extracted wires          hold   ring domain                      6      6       0.4        0.000          0.00%  0.000     0.00%
  hold repair on extracted wires          hold   scan link QN to SI               2,535  2,535   184.8      0.081          0.18%  0.004     0.07%
  the change's repair (design)            slew   -                                86     86      8.8        0.022          0.05%  0.004     0.07%
  the change's repair (setup)             setup  -                                449    346     40.7       0.105          0.24%  0.033     0.61%
  the change's repair (hold)              hold   scan link QN to SI               38     38      2.8        0.001          0.00%  0.000     0.00%
  all repair cells                                                                26,222 25,452  2198.1     10.584         23.92% 0.172     3.16%
  ======================================= ====== ================================ ====== ======= ========== ============== ====== ========= =====

  Standard-cell power at the slow corner: full load 44.249 mW, idle 5.438 mW.
  Hold cells on scan links: other clock net 7,688, same clock net 1

"Buffers" counts the BUF, INV and HB cells of a class; the other cells of
setup repair are gates of rebuilt cones (``remap``) and copies.

Causes
------

Timing-driven placement (8,930 cells, 15.2% of full-load power)
  The placer buffers and sizes for timing twice as it spreads the cells, at
  overflows of 0.3 and 0.18, on a rough placement with ideal clocks, and
  keeps what it adds. In f6's final netlist its cells form 3,072 trees,
  most of one buffer that splits the loads of a net of about 18 sinks
  (median of 1 cell and 18 sinks), driven by flops (942), inverters and
  gates. The largest is the ``scan_en`` tree (1,291 cells, 15,768 sinks).
  They sit on data nets that switch at full load, so at 0.75 uW a cell they
  draw twice the average cell's power.

Scan links (7,653 hold cells)
  The chains followed bands of 10.8 um, so of f6's 29,845 links 21,262
  joined flops on different clock nets, and 7,039 of those got hold cells;
  of the 8,583 links on one clock net, 166 did. Every one of the 7,653 scan
  hold cells but one sits on a link between clock nets. The worst hold path
  of f6 in the sign-off's functional mode at FF is such a link, between two
  record registers under different clock gates whose clocks arrive 36 ps
  apart (sign-off run f6_slack, ``timing/func/FF/hold.rpt``)::

    27 22.2769 0.0193 0.0170 0.1672 ^ u_queue_1.g_record[115].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
              0.0197 0.0016 0.1687 ^ u_queue_1.g_record[115].held[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
     2  1.1963 0.0158 0.0378 0.2066 v u_queue_1.g_record[115].held[1]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
              0.0158 0.0001 0.2066 v u_queue_1.g_record[99].held[1]$_DFF_P_/SI (SDFHx1_ASAP7_75t_R)
    27 25.8457 0.0220 0.0253 0.2013 ^ u_queue_1.g_record[99].u_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
              0.0238 0.0035 0.2047 ^ u_queue_1.g_record[99].held[1]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
                    0.0080 0.2127   clock uncertainty
                                    0.0118   slack (MET)

Other hold paths (5,147 cells)
  Port inputs (2,095), register to register (2,760), SRAM inputs (182) and
  the ring domain (109) and one reset path: the flow pads every hold end to 10 ps above the
  8 ps uncertainty, with chains of BUFx2, because the layout's list of weak
  cells (``*xp*``) bars the kit's hold cells HB1xp67 to HB4xp67.

Setup repair after the tree and on global routes (3,804 cells), design repair (143)
  Below the bar of 1,000 cells or 2% of full-load power, except setup
  repair after the tree (3,198 cells, 3.7%), which follows from what
  placement left; it is judged again on the new base.

Hold gap between the flow and the sign-off
------------------------------------------

The sign-off's timing of f6 with ``--only slack`` (run f6_slack, ``signoff
run signoff/ribble_flp.toml --only slack -j 4 --out build/signoff/f6_slack``)
wrote each mode's hold slack by endpoint at FF. ``make hold_gap`` timed the
2,000 worst endpoints of each mode again as the flow times them (both
corners, the flow's constraints on the built tree, extraction with the
kit's rules) on the same DEF:

::

  gap: bist: 2000 endpoints, largest gap +2.29 ps at u_queue_1.g_slot[11].held[22]$_DFF_P_/SI (flow 17.03 ps, sign-off 14.74 ps)
  gap: capture: 2000 endpoints, largest gap +4.24 ps at u_queue_1.u_bank_1.u_ram/wd_in[89] (flow 19.60 ps, sign-off 15.36 ps)
  gap: func: 2000 endpoints, largest gap +4.24 ps at u_queue_1.u_bank_1.u_ram/wd_in[89] (flow 19.60 ps, sign-off 15.36 ps)
  gap: shift: 2000 endpoints, largest gap +4.24 ps at u_queue_1.u_bank_1.u_ram/wd_in[89] (flow 19.60 ps, sign-off 15.36 ps)
  gap: the sign-off's hold slack lies at most +4.24 ps under the flow's

The median gap in func was +0.68 ps, and the worst sign-off slack, 11.79 ps
on a scan link in every mode, read 12.78 ps in the flow. The flow's hold aim
is therefore 4.3 ps above the 8 ps uncertainty (``flow/settings/cts.tcl``
and ``flow/settings/route.tcl``), where it was 10 ps. The gap is measured
on f6; the sign-off runs of the new base show whether it holds there.
