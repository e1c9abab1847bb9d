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

Layout f6, own checks on f6 (``make checks``), standard cells only, in mW.

======= ========= ========= ========= ========= ========= ========= ======= =======
Corner  Run       Internal  Switching Leakage   Clock     Sequen.   Combin.  Total   Share
======= ========= ========= ========= ========= ========= ========= ======= =======
SS      idle      2.295     2.168     0.858     4.353     0.617     0.352    5.322   12.1%
SS      quarter   7.260     7.330     0.782     5.427     4.059     5.886    15.372  35.0%
SS      full      21.199    22.017    0.708     8.727     13.838    21.360   43.925  100%
TT      idle      2.513     2.824     0.104     4.734     0.639     0.068    5.441   10.1%
TT      quarter   8.605     9.389     0.094     6.054     4.973     7.060    18.087  33.6%
TT      full      25.693    28.065    0.085     10.062    17.328    26.453   53.843  100%
======= ========= ========= ========= ========= ========= ========= ======= =======

Against the limits at the slow corner, idle power is 12.1% of full load
(limit 15%) and quarter load 35.0% (limit 40%). Leakage at SS is about eight
times the typical figure, while the dynamic power at 0.63 V is about 0.8
times that at 0.7 V, so the ratios are higher at SS than at TT.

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

The sign-off IR check solves both rails of layout f6 with the
workload's standard-cell power and the macros' estimated access power, fed
from 24 bump points a rail on the M9 straps, 50 um apart. The limit is 2.4%
at full-load power, the requirements' 3% at 1.25 times it. Runs s4 and s6
(the signed-off run, from a clean checkout) gave the same figures.

===== ================== ======== =====================================
Rail  Worst drop         Share    Where (um)
===== ================== ======== =====================================
VDD   11.37 mV of 0.7 V  1.62%    x 46.4, y 69.0, west of the crossbar
VSS   13.53 mV of 0.7 V  1.93%    x 273.7, y 25.2, beside queue 3's
                                  second bank in the southeast corner
===== ================== ======== =====================================

The crossbar's lane registers lie between x = 52.6 and 84.9 um and
y = 32.1 and 126.6 um. The worst VDD drop lies just west of that region,
between it and the framer, where the crossbar's select logic and the
descriptor column meet, as the requirements expect. The worst VSS drop lies
instead at the south edge under queue 3's second bank, 25 um below the first
row of ground bumps. The VDD rows start at y = 25 um and the VSS rows at
y = 50 um, so the south strip is the farthest from a ground bump, and the
bank there is charged with its estimated 1.5 mW.
``make ir_map`` draws both rails from the run's node voltages into
``doc/ir_map.png``, VDD on the left and VSS on the right, from no drop
(blue) to the limit (red).

.. image:: ir_map.png
   :alt: Static IR drop of VDD and VSS in run s4
