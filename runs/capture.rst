Scan capture timing
===================

Until commit 449fe10 no sign-off mode had ``test_mode`` high with ``scan_en``
low, so the capture cycle of the scan patterns was never timed. In that
cycle the ring node runs on ``core_clk`` through the test clock mux, and the
ring crossing, which func and bist bound as a crossing without a hold check,
becomes a set of paths within one clock. Hold at the fast corner was the
expected risk, since the ring node's clock passes the mux and a branch of the
tree of its own.

Run ct1
-------

Run ct1 timed layout f6, rebuilt from commit 08732b8 to the same final
database (its func, shift and bist figures equal those of s6), with the
capture mode of commit 449fe10 added to the sign-off configuration::

    signoff run signoff/ribble_flp.toml --only slack,electrical -j 12 --out build/signoff/capture

It took 47 minutes and ended::

    PASS  electrical   25 of 25 items passed, 2782 s
    PASS  slack        84 of 84 items passed, 2792 s
    SIGNOFF PARTIAL ribble_flp (not signed off): 2 passed

The slack items of the capture mode in its ``report.json``::

    setup/capture/SS   4.3609 ns, ring_in_data[63] to u_ring_node.buffer_word[54]$_DFF_P_/D
    recovery/capture/SS 0.70215 ns, core_rst_n to u_core_reset.stage2$_DFF_PN0_/RESETN
    hold/capture/SS    0.030421 ns, u_queue_3.record_head_ptr[3]$_DFF_P_/QN to u_queue_3.record_head_ptr[2]$_DFF_P_/SI
    hold/capture/TT    0.018291 ns, u_queue_2.record_head_ptr[6]$_DFF_P_/QN to u_queue_2.stage_ptr[0]$_DFF_P_/SI
    hold/capture/FF    0.011788 ns, u_queue_1.g_record[115].held[1]$_DFF_P_/QN to u_queue_1.g_record[99].held[1]$_DFF_P_/SI
    output_hold/capture/FF 0.044649 ns, u_ring_node.out_valid$_DFF_P_/QN to ring_out_valid

======= ======= ============ ============ ============
Mode    Corner  Setup        Recovery     Hold
======= ======= ============ ============ ============
capture SS      +4,360.9 ps  +702.2 ps    +30.4 ps
capture TT      +4,732.2 ps  +794.4 ps    +18.3 ps
capture FF      +4,866.2 ps  +845.0 ps    +11.8 ps
======= ======= ============ ============ ============

The worst setup and hold paths of capture are those of shift. Setup is led
by the ring input ports at their 4.5 ns budget, and hold by scan paths into
the ``SI`` pins inside the queues, which the kit's scan flop times whatever
``scan_en`` is, since its Liberty gives the ``SI`` checks no condition.

The crossing paths themselves were read in a session of their own on the
same database and the sign-off's FF parasitics, with the capture SDC and
``report_checks -path_delay min`` from the ring node to ``u_config.*`` and
from ``u_config.*`` and ``u_core_reset.*`` to the ring node::

    u_config.request_address[12]$_DFF_P_/D  197.23  225.65   28.42 (MET)
    u_ring_node.u_answer_sync.stage1$_DFF_P_/D  198.49  229.22   30.74 (MET)

The ring node's clock passes the mux (``OA222x2``, 51.5 ps on the capture
side) and arrives at the answer synchronizer 31 ps after the answer toggle's
clock, and the toggle's flop and an inverter give 66 ps, so the path holds
with 30.7 ps to spare. The flow's constraints leave ``test_mode`` free, so
every stage of the flow timed and repaired these paths on ``core_clk``
already, at 1 ns. Setup has 9.6 ns or more on both sides.

Capture met every limit at every corner, so no layout change and no ECO
followed. The whole runs s8 and s9 time the mode again (``signoff.rst``).
