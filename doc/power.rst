Power
=====

The requirements hold idle standard-cell power (link trained, no valid
beats) to 15% of full load and quarter load (one beat in four valid) to
40%, at the slow corner (SS, 0.63 V, 100 C). The project's power check
(``make check_power``, see ``doc/checks.rst``) takes the switching activity
of three testbench runs on the final netlist, annotates it on the routed
database with its extracted parasitics and reports the power of every
standard cell at the slow corner, which it judges, and at the typical corner
(TT, 0.7 V, 25 C), which it only reports.

============= ============================================================
Run           Activity window
============= ============================================================
idle          601 cycles, no beat, the ring clock running
quarter       768 cycles, 48 flits, one beat in four valid
full load     2,497 cycles, a beat in every cycle, one message in every
              slot, every queue popping each cycle (the workload run)
============= ============================================================

Results
-------

Layout n3, the base of the reset repair, own checks (``make checks`` at
commit 53e8eaa), standard cells only, in mW.

======= ========= ========= ========= ========= ========= ========= ======= =======
Corner  Run       Internal  Switching Leakage   Clock     Sequen.   Combin.  Total   Share
======= ========= ========= ========= ========= ========= ========= ======= =======
SS      idle      2.617     2.243     0.859     4.739     0.615     0.365    5.719   13.5%
SS      quarter   7.262     7.224     0.791     5.782     4.091     5.403    15.276  36.0%
SS      full      20.255    21.446    0.718     8.982     13.975    19.462   42.419  100%
TT      idle      2.842     2.919     0.107     5.162     0.632     0.075    5.868   11.3%
TT      quarter   8.529     9.250     0.098     6.445     5.007     6.424    17.877  34.5%
TT      full      24.416    27.321    0.089     10.335    17.489    24.002   51.826  100%
======= ========= ========= ========= ========= ========= ========= ======= =======

Against the limits at the slow corner, idle power is 13.5% of full load
(limit 15%) and quarter load 36.0% (limit 40%). With the drop counter change
(layout e11) they are 13.7% and 36.2% of 42.74 mW. Leakage at SS is about
eight times the typical figure, while the dynamic power at 0.63 V is about
0.8 times that at 0.7 V, so the ratios are higher at SS than at TT.

In idle no clock gate opens. Most of the idle power is the clock trunk
above the gates, which switches every cycle, and the gates' own clock pins
(see the clock tree in the specification). The 504 ungated flops, 420 of
them in the queues (pointers, read addresses and valids), are clocked every
cycle too.

What the figures leave out
--------------------------

* Glitch power. The activity comes from a zero-delay simulation of the
  netlist, so a net toggles at most once a cycle.
* The SRAMs. Their models carry no power, and the ratios count standard
  cells alone, as the requirements ask. The report gives the macros 33.9 mW
  in every run, from their Liberty's internal power, which does not follow
  the accesses. For the IR drop the sign-off configuration counts 1.5 mW for
  each 64x256 bank and 0.8 mW for each 128x64 table, as if each were accessed
  every cycle. These are estimates.
* The ring node's own activity in idle, beyond its clock, since the idle run
  sends no ring words.

Static IR drop
--------------

The sign-off IR check solves both rails at the slow corner (0.63 V) with
the workload's standard-cell power and the macros' estimated access power.
Each rail is fed from 15 bump sites of a 50 um array of 6 columns by 5 rows
centred on the die, the rails alternating like a checkerboard, each site on
its net's nearest M9 strap, at most 2.47 um away
(``signoff/ribble_flp.sources.toml``). The limit is 2.4% at full-load power,
the requirements' 3% at 1.25 times it. Run n3_ir (``signoff run
signoff/ribble_flp.toml --only power,ir`` on layout n3 at commit 53e8eaa)
gave:

===== ================== ======== =====================================
Rail  Worst drop         Share    Where (um)
===== ================== ======== =====================================
VDD   9.97 mV of 0.63 V  1.58%    x 46.4, y 128.2, at descriptor table 1
VSS   9.59 mV of 0.63 V  1.52%    x 46.4, y 127.8, at descriptor table 1
===== ================== ======== =====================================

The worst drop on both rails lies at the column of descriptor macros along
the west side, each charged with its estimated 0.8 mW, between the bump
columns at x = 21 and 71 um. Most of the drop is where the current crowds
into the mesh around each bump: with the M8 and M9 straps every 10.8 um and
the same bumps, layout b7 gave 2.91% on VDD (run ir30), and with 24 sites
(6 by 4) 2.47% on VDD and 3.12% on VSS (run ir24). Straps every 5.4 um bring
it to the figures above. ``make ir_map`` draws both rails from the run's
node voltages into ``doc/ir_map.png``, VDD on the left and VSS on the right,
from no drop (blue) to the limit (red).

.. image:: ir_map.png
   :alt: Static IR drop of VDD and VSS in run n3_ir
