Several messages per slot
=========================

The RTL of commit f363bba lets a descriptor give up to three messages per
slot, each to its own queue. These runs took it from synthesis to the
merged GDS in the outline that the flow derives from its synthesized area.
All were made on 2026-12-21 with the slow (SS) and fast (FF) corners.

Synthesis and outline
---------------------

The first synthesis of the changed RTL (run m1) gave 99,235 cells. The
steer stage then counted each record's rank and the beat's kept total in
one chain of adders, which placement showed on the worst path (see p3
below). With each rank and the total counted on their own, synthesis gave
97,424 cells, 29,868 of them registers, 656 clock gates and 3.2% SLVT (run
f6). The flow sizes the core from the synthesized cell area of 16,730.6 um2
and the macros' 13,893.4 um2 at 48% and 1.3 to 1::

    floorplan: cell area 16730.6 um2, macro area 13893.4 um2
    floorplan: core 288.144 x 222.480 um, die 292.464 x 226.800 um, utilization 47.8%

The die is 66,331 um2, against 63,721 um2 for f5.

Placement (p3)
--------------

With ideal clocks at the slow corner, p3 (the RTL of m1) ended at -4.92 ps.
The worst path ran from a record flop of queue 2, the last flop of scan
chain 7, to ``scan_out[7]``, and the next ones through the serial rank
chain into ``record_allocate_ptr``::

    Startpoint: u_crossbar.record_valid[0]$_DFF_P_
    ...  _152739_/CON (FAx1_ASAP7_75t_L) ... _162321_/SN (FAx1_ASAP7_75t_L)
         945.51   data arrival time  (u_queue_2.record_allocate_ptr[3])

The scan path was repaired at the clock tree. The rank chain was fixed in
the RTL, and f6's placement ended at +34.47 ps with no negative slack.

Clock tree (g3, c6)
-------------------

Run g3 took p3 through the tree and global route. Its tree arrived at the
registers at 331.2 to 407.6 ps on the global routes, over the 350 ps limit
before routing, which takes off about 30 ps. It was not routed, because f6
with the final RTL came out about 45 ps earlier at the same stage (286.4 to
351.0 ps) from a different placement.

The power check on f5 showed that the large clock gates (ICGx8DC) put
5.6 to 5.9 fF each on the trunk, against 2.2 fF for ICGx4, and that the
trunk above the gates is most of the idle power. Run c6 built the tree on
f6's placement without those gates. The registers then arrived 361.6 ps
on average, 55 ps later than with them (306.8 ps), so c6 was stopped and
the large gates stay. Idle power meets its limit with them (see the power
record).

Routing (f6, f7)
----------------

============ ========== ========== ======================= =========================
Stage        Setup WNS  Hold WNS   core_clk arrival (ps)   Notes
             (SS)       (FF)
============ ========== ========== ======================= =========================
place        +34.47 ps  \-         ideal                   utilization 53.4%
cts          +17.3 ps   +9.3 ps    274.4 to 319.7          35,045 um2
groute       +14.0 ps   +10.0 ps   286.4 to 351.0          56 edges over the reserve
route        +22.3 ps   +12.0 ps   249.1 to 303.3          0 router violations
final        +21.9 ps   +12.0 ps   249.1 to 303.3          35,652 um2, 56%
============ ========== ========== ======================= =========================

Global routing left 56 gcell edges over the capacity held back for the
detailed router, none short of tracks::

    [INFO GRT-9010] 56 gcell edges exceed the adjusted capacity by 56 tracks; all have free tracks.

The final layout has 123,155 standard cells besides 7,506 taps and the
fill: 29,869 flops, 656 clock gates, 680 clock buffers and 25,809 repair
buffers and inverters. The project's clock check on the extracted routed
layout gives an insertion delay of 303.3 ps and a skew of 54.2 ps on
core_clk, and 163.5 ps and 15.9 ps on ring_clk.

Run f6 was made with four threads and f7 with eight, from the same inputs.
They gave the same figures at every stage.
