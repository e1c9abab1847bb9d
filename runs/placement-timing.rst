Placed timing from an empty build
=================================

The first ``make place`` of this session (run p1) started from an empty
build folder with the RTL of commit 8eedbad. Synthesis gave 85,274 cells,
the core came out 282.5 by 218.2 um at a starting utilization of 47.7%, and
detailed placement ended at 53.6%. Timing at the slow corner, with ideal
clocks, the scan flops and clock gates in place and the margins of the flow
constraints, missed by 86.7 ps::

    worst slack max -86.72
    tns max -332542.03
    worst slack min -6.45

Cause
-----

Thousands of the failing paths started at ``scan_en`` and ended at the
scan enable pin of a flop. The flow constraints leave ``scan_en`` and
``test_mode`` free, so that shift paths get hold repair, and time them like
the queue ports, with 500 ps of the 1,000 ps cycle spent outside. That left
about 440 ps for a net that reaches all 31,112 scan flops::

    Startpoint: scan_en (input port clocked by core_clk)
    Endpoint: u_crossbar_control.select_source[180]$_DFF_P_
                                    -86.72   slack (VIOLATED)

``test_mode`` failed the clock gating check of the ring clock mux by 44 ps
for the same reason. Neither input switches in any mode that times at
1 GHz. The functional and memory test modes hold both low, and the shift
mode runs at 10 ns. With both ports set false in a scratch session the
design missed by 8.9 ps, and the worst path then ran from ``q1_ready``
through a buffer of 47 loads into the select of all 144 bits of the output
message register::

    Startpoint: q1_ready (input port clocked by core_clk)
    Endpoint: u_queue_1.out_message[116]$_DFFE_PP_
       47   39.90   86.17   67.98  722.47 v load_slew17217/Y (BUFx6f_ASAP7_75t_R)
                                     -8.90   slack (VIOLATED)

Fix
---

The flow constraints give paths from ``scan_en`` and ``test_mode`` ten core
periods for setup and keep their hold check on the launching edge, as the
ring node's shift paths already had. The sign-off modes are unchanged.

In ``rtl/flp_queue.sv`` the output message register now loads through its
clock gate, whose enable takes ``qN_ready``. The register loads when
``qN_ready`` is high or the output is empty, and its data no longer depend
on ``qN_ready``. The two cases of the former select agree while the output
is empty, so the function is unchanged. ``qN_ready`` now drives one gate
enable and the few select bits of the output valid, head, count and free
pointer. This saved 1,219 cells. All twelve bench runs pass after the
change, with a latency of 8 cycles and 1.000 beats per cycle in the
workload run.

Result
------

========================== ============== ==============
Figure                     p1             p2
========================== ============== ==============
Cells after synthesis      85,274         84,055
Core (um)                  282.5 x 218.2  282.1 x 218.2
Utilization, start/placed  47.7 / 53.6%   47.6 / 53.1%
Setup WNS at SS            -86.72 ps      +55.54 ps
Setup TNS at SS            -332.5 ns      0
Hold WNS, ideal clocks     -6.45 ps       -6.45 ps
========================== ============== ==============

The hold misses of p2 are ``beat_data`` inputs with a minimum input delay
of 0 and ideal clocks. Hold is repaired after the clock tree is built.
Run p2 also stitched the chains with the ring domain at the end of chain
15 behind a lockup latch and buffered each ``scan_out``, and
``make check_floorplan`` passed every check on it.
