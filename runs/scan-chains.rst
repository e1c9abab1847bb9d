Scan chains
===========

The flops are swapped for their scan twins after the floorplan and
stitched after a first global placement, in run p2 and every run since.
The chains follow a serpentine over bands of 10.8 um from the southwest
corner, so that each link is short, and are cut into 16 chains of 1,944 or
1,945 flops (31,112 in all up to f2, 31,113 in f3 and f4).

The 194 flops of the ring clock domain (195 in f4) (``u_ring_node`` and the ring reset
synchronizer's last two stages) take ``core_clk`` through the test clock
mux while shifting, but through their own branch of the tree. They are
ordered after all core flops, so they form the end of chain 15, and a
``DLLx1`` lockup latch sits where the chain passes from the last core flop
to the first ring flop. The latch is clocked by the core flop's clock net
and is transparent while the clock is low, so the ring flop sees the data
half a cycle after the core flop launched it. No chain passes from the ring
domain back to the core domain.

Each ``scan_out`` port is driven by a ``BUFx4`` that the last flop of its
chain drives, so the port's load and its 500 ps functional budget stay off
that flop's functional net. The tie cells that synthesis put on the ports
are removed. ``scan_en`` is buffered by the placement's design repair, like
any other net of high fanout.

Flops left off the chains
-------------------------

==================================== ==================== ==================================================
Flop                                 Cell                 Reason
==================================== ==================== ==================================================
``u_config.u_request_sync.stage1``   DFFHQNx1             first stage of a synchronizer, which samples an
                                                          asynchronous input
``u_ring_node.u_answer_sync.stage1`` DFFHQNx1             first stage of a synchronizer, which samples an
                                                          asynchronous input
``u_ring_node.u_core_reset_sync``    DFFHQNx1             first stage of a synchronizer, which samples an
``.stage1`` (from f3)                                     asynchronous input
``u_core_reset.stage1``              DFFASRHQNx1          first stage of the core reset synchronizer
``u_ring_reset.stage1``              DFFASRHQNx1          first stage of the ring reset synchronizer
``u_core_reset.stage2``              DFFASRHQNx1          asynchronously reset stage, which has no scan twin
``u_ring_reset.stage2``              DFFASRHQNx1          asynchronously reset stage, which has no scan twin
==================================== ==================== ==================================================

The flow writes the same list with its reasons to
``reports/scan_excluded.txt`` and the chains to ``reports/scan_chains.txt``.
``make check_floorplan`` on p2 and on f4 passed every check, among them the chain
walk from each ``scan_out`` to its ``scan_in``, the balance and a lockup
latch at every change of domain. ``make test_check_floorplan`` still fails
on its bad settings (15 chains, swapped queues, signals on M8 and M9).

The chains invert at every flop, because the kit's scan flop has only a
QN output, and the pattern of each chain must allow for that. No shift was
simulated here.
