Reset masks and the 50 um bump array
====================================

Two faults let the block show or take data in cycles that the interface
masks. After a core reset pulse between two edges, ``flp_reset_sync`` opened
its mask (stage2) at the second edge after the release, the edge at which the
logic's reset (stage4) starts, so every queue showed its old ``out_valid``
for one cycle before the logic was cleared. The ring node qualified
``ring_in_valid`` with the logic's reset alone, so it took the words of the
first two ring edges after an assertion, and after a short pulse it passed a
word for another node on at the second edge after the release. The mask is
now the AND of stage2 and stage4, and in the ring node it gates the take and
reaches only plain flops. The runs below were made on 2026-12-23 with eight
threads for layouts and four for checks.

Tests before and after the mend
-------------------------------

The core_reset run gained five core pulses of 100 to 900 ps, 40 ps after an
edge, with every queue holding messages and q1 and q3 ready from the release.
The ring_reset run gained an assertion 30 ps and 3 ns before the edge that
samples a PROFILE 6 write (at the first and the second edge), and pulses of
0.2, 3.4 and 6.6 ns with a PROFILE 5 write or a word for another node (hop 3)
at each of the first four edges after the release. Each run was made with
the RTL of commit 90739ec (before the mend) and of 33224d2, at WINDOW 32 and
48 (the top's default changed in a copy, since the bench cannot set it
below the top).

================ ======== ============== =================================
Run              WINDOW   RTL            Verdict
================ ======== ============== =================================
core_reset       32, 48   before         BENCH FAIL, 19 errors each
ring_reset       32, 48   before         BENCH FAIL, 19 errors each
core_reset       32, 48   after          BENCH PASS
ring_reset       32, 48   after          BENCH PASS
all twelve runs  32, 48   after          BENCH PASS
all twelve runs  32       after, patched BENCH PASS (release 1.2 copy)
================ ======== ============== =================================

Lines from the runs before the mend::

    core reset pulse of 100 ps: valid high with no beat taken: q0 after edge 2
      q1 after edge 2 q2 after edge 2 q3 after edge 2; transfers of messages
      from before the reset: q1 1 q3 1
    ring reset 30 ps before an edge, PROFILE 6 write at edge 1 after the
      assertion: PROFILE 6 reads 11, expected 4, so the ignored write ran
    0.2 ns ring reset pulse, PROFILE 5 write at edge 1 after the release:
      PROFILE 5 reads 13, expected 2, so the ignored write ran
    0.2 ns ring reset pulse, request for another node at edge 2 after the
      release: ring_out_valid high after ring edge 2 after the release
      (103fbeeffeed0002)

The core line repeats for every pulse width and the PROFILE lines for each
width and for the writes at the first and second edge. Edges 3 and 4 were
clean before the mend as well. The patched copy's ``tb.patch`` only needed
its hunk offsets changed.

Layout runs
-----------

Setup and hold are the flow's last figures at SS and FF. Cells count the
final netlist without taps, fill and SRAMs.

====== ============================================ ========= ======== ======== ======== =======
Run    Flow                                         Setup WNS Hold WNS Spread   Cells    Result
====== ============================================ ========= ======== ======== ======== =======
n1     b7's flow, RTL of 33224d2                    +9.8 ps   +5.0 ps  96.8 ps  \-       skew
n2     n1 with M8 and M9 every 5.4 um, 16 tries     +1.2 ps   +4.5 ps  92.8 ps  \-       skew
n3     n2 with release 1.3's outline kept and the   +1.0 ps   +4.6 ps  50.6 ps  112,714  base
       SRAM clock's second buffer (commit d62a340)
e10    drop counter change on n3, e9's flow         -199.2 ps +4.3 ps  62.7 ps  \-       setup
e11    e10 with the change's repair settings        -3.7 ps   +5.0 ps  55.0 ps  114,457  change
====== ============================================ ========= ======== ======== ======== =======

The synthesis of the new RTL has 84 um2 more cell area (16,814.4 against
16,730.6 um2), so n1's floorplan sized the outline 0.432 um wider. n1's
clock check failed on skew: u_queue_0's first bank was clocked at 223.8 ps,
76 ps before the mean, because after eight tries on global routes its best
tree net was 40 ps early. In n2 only ten tree nets lay within reach of that
bank, so more tries did not help. n3 keeps release 1.3's core of 288.144 by
222.48 um (47.9% used), which gave another placement, on which the tries
reached sixteen nets and every SRAM clock came within its tolerance. No SRAM
needed the second buffer, so that code has not yet run on a layout.

e10 ended at -199.2 ps on the drop counters' cones (queue 0's slot valids
to ``u_config.g_drop_counter[0]``, 25 cells over 180 um). Its repair on
placement estimates followed the worst end, which from the third pass lay
in a held port path of the start (``q3_action[7]``, -86.5 ps on the
estimates), and stopped at -127 ps (RSZ-9945, RSZ-9933). The routed repair
takes up no miss over 4% of the period. e11 sets the router's repair to
close every reachable end (``tools/eco_hooks.tcl``) and aims 40 ps above zero
on estimates. Its worst path, -3.7 ps, lies in the start, from the crossbar
to queue 1, and the start's own worst slack on its extracted parasitics is
-2.9 ps. The change
added 304 cells in placement repair and 248 on extracted wires, and removed
309 gates.

Power and IR at SS
------------------

The locked limits now take power at SS. ``signoff run ... --only power,ir``:

======== ====== ========= =============== ====================================
Run      Layout Sites     power_mw        Worst drop (limit 2.4%)
======== ====== ========= =============== ====================================
ir24     b7     24 (6x4)  64.768          VDD 2.47%, VSS 3.12% under queue 3
ir30     b7     30 (6x5)  64.768          VDD 2.91% at descriptor table 3
n3_ir    n3     30 (6x5)  64.939          VDD 1.58%, VSS 1.52% at table 1
======== ====== ========= =============== ====================================

On b7 the cells right beside a ground bump sat 13.6 mV down (ir24), so the
drop was mostly the crowding into M8 and M9 around each bump, not the
distance between bumps. n3 has the M8 and M9 straps every 5.4 um. The
30-site array is what the generator makes from the die (a quarter pitch
from the edges), and was chosen before n3_ir ran.

Own checks
----------

``make -k -j 2 checks check_floorplan eco_checks eco_check_floorplan`` at
commit 53e8eaa passed on n3 and e11: equivalence with the RTL, scan shift
through 16 chains, reset X on RTL and netlist, cells (SLVT 2.1% and 2.8%,
98.3% of the flops gated), clock (insertion 311.2 and 316.8 ps, skew 50.6
and 55.0 ps), power (idle 13.5% and 13.7%, quarter 36.0% and 36.2% of
42.42 and 42.74 mW at SS), memory test and reset masks. The reset mask check
found the ring pin's mask at six registers, at most 351.8 ps from the pin
(``request_toggle``), and the core pin's at the four ``qN_valid`` ports, at
most 577.9 ps. ``make test_checks_reset_mask`` saw it fail at a 50 ps bound.
