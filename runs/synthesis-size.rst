Synthesized size and WINDOW
===========================

The specification sets ``WINDOW`` from the first synthesis to the legal
value whose cell count comes nearest 50,000, and corrects the planned size
to the synthesized count if no legal value comes near. Two syntheses of the
same RTL were compared, one at the default of 32 and one at 24, the smallest
legal value. Both used the flow's synthesis script with LVT, RVT and SLVT
cells and eight threads.

=================== ======== ======== =========== ============ ===========
Run                 WINDOW   Cells    Flip-flops  Clock gates  SLVT share
=================== ======== ======== =========== ============ ===========
p2 (``make synth``) 32       84,055   31,118      597          0.6%
w24                 24       83,345   30,926      597          0.8%
=================== ======== ======== =========== ============ ===========

The w24 run was made with ``make synth WINDOW=24
BUILD_DIR=build/flow/w24``. The window changes only the crossbar and the window registers of three
stages (192 flops for eight bytes), and eight bytes saved 710 cells, about 89
cells a byte against the 350 that the specification estimated. At that rate
the count at 48 would be about 1,400 higher. No legal value comes near 50,000, so ``WINDOW``
stays at 32 and the planned size is corrected to the synthesized count.
That was 84,055 cells in p2, and 85,140 in f4, whose RTL (commit c16b464)
adds a reset synchronizer to the ring node and whose flow constraints let
synthesis time the memory test paths too. The difference from the plan lies in the flops: 31,118
against the 22,000 planned, and most of them are the queues' metadata and
read-ahead buffers, which the RTL keeps in flops.

The count of the first synthesis of this session, before the queue change
that moved ``qN_ready`` onto the output message's clock gate, was 85,274
cells (run p1). Earlier runs whose logs are lost gave 84,444 at 32 and
83,758 at 24, with an older queue.

Nothing else was checked in these two runs. The sign-off size check reads
the final netlist, which holds the repair, hold and clock buffers too.

Several messages per slot
-------------------------

With several messages per slot (commit f363bba), synthesis at ``WINDOW``
32 gives 97,424 cells, 29,868 of them registers, 656 clock gates and 3.2%
SLVT (run f6). The first version of the change, whose steer stage counted
ranks in one chain, gave 99,235 (run m1). The records take fewer flops than
the per-entry arrays that they replace (3,456 a queue against 4,224), and
the record write network, output shifters and record pipeline registers
add the rest. The specification's planned size is corrected to about
100,000 cells, and the sign-off size check bounds the synthesized count at
1.5 times that.
