SRAM clocks on the register tree
================================

The tree builder gets the core_clk tree without the twelve SRAM clock pins,
which are taken off the clock before it runs. Each pin is then hung on the
register tree through a buffer of its own, aimed 30 ps before the mean
register arrival, which gives the SRAM inputs hold time and the descriptor
read more of the cycle. The specification allows 80 ps of skew and 350 ps
of insertion delay over every register and SRAM clock pin at the slow
corner. These runs decided how the SRAM buffers are placed and how their
tree net is chosen.

Runs
----

c1
  Stopped at the SRAM clocks. The arrivals were taken over the register
  and SRAM clock pins together, and the SRAM pins, then off the clock,
  gave an arrival of minus infinity, which the mean took in. The arrivals
  now count only finite values, and the mean leaves the SRAM pins out.

c2
  Each SRAM buffer stood at its clock pin and took its input from the tree
  net whose estimate came nearest the aim, corrected once in a second
  round. The nets chosen were leaf nets, and 40 to 122 um of wire to the
  buffer loaded them, so that their registers came up to 14 ps later.
  Arrivals after repair ran from 258.8 to 341.9 ps, a spread of 83.1 ps.

c3, c4
  Stopped. A correction shared by all candidate nets oscillated between
  rounds (216 to 344 ps). Moving the buffer beside the tapped driver kept
  the leaf nets light, but the nets ranked by the estimate alone came 30 to
  60 ps late.

c5
  The buffer stands beside the driver of the tapped net, and eight nets are
  tried for each pin. The order of the tries follows the estimate with the
  mean error of the tries so far, and the timer picks the net. SRAM clocks
  came within 260.8 to 327.9 ps against an aim of 280.2 ps, and arrivals
  after repair ran from 260.4 to 336.6 ps (76.2 ps).

g1
  Global routes on c5 moved the SRAM clocks 20 to 60 ps earlier than the
  M5 wire model had put them, while the registers moved by a few ps. The
  spread grew to 117.2 ps (222.6 to 339.8 ps)::

      earliest: u_queue_1.u_bank_0.u_ram/clk 222.589325 u_descriptor_table_2.u_sram.u_ram/clk 226.157349

c6, g2
  The hookup moved into ``flow/macro_clocks.tcl``, and global routing runs
  it again for every SRAM clock more than 10 ps from the aim, with the
  changed nets routed again for each try. The SRAM clocks came within
  278.5 to 297.3 ps against an aim of 289.6 ps, and the spread after
  repair was 61.8 ps (278.9 to 340.7 ps).

Result
------

===== ============== ============= ============= =========== =========
Run   Parasitics     Earliest      Latest        Spread      Setup WNS
===== ============== ============= ============= =========== =========
c2    placement      258.8 ps      341.9 ps      83.1 ps     +67.0 ps
c5    placement      260.4 ps      336.6 ps      76.2 ps     +40.0 ps
g1    global routes  222.6 ps      339.8 ps      117.2 ps    +87.2 ps
g2    global routes  278.9 ps      340.7 ps      61.8 ps     +86.1 ps
===== ============== ============= ============= =========== =========

The spread is read at the slow corner with the late derate, from the
flow's own report. Global routing puts every clock arrival 15 to 35 ps
later than extraction does. On the routed layout of f2 the project's clock
script reads core_clk arrivals of 279.1 to 333.0 ps (54.0 ps) over the
registers and SRAM clock pins, and ring_clk arrivals of 140.5 to 169.6 ps.
On f4 it reads 265.7 to 315.3 ps (49.6 ps) and 144.3 to 173.8 ps, all
within the limits (see routing). The ring node's flops take core_clk
only while shifting, so they are measured on ring_clk.

Tree structure
--------------

The tree builder balances gated and free branches itself. On the final
layout of f1 the 597 clock gates sit 4 to 8 buffers below the southwest
pin (389 of them at 6), with one to three buffer levels between each gate
and its flops. The clock path of a metadata flop of q3, for example, runs
through four ``BUFx24`` and two ``BUFx12f`` to its gate and one
``BUFx12f`` after it. Every flop is 7 to 9 cells from the pin,
gates counted. The gates therefore do not sit directly under the taps of
a trunk, as the specification plans, and no always-enabled gate or delay
cell stands in front of the free flops. A trunk of the plan's kind was not
tried, because this tree met the insertion and skew limits with the SRAM
clocks on it.

