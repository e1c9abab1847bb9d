Release history
===============

This file keeps what the README said of the releases before 1.3: the
status and figures of release 1.2, its open items and the timings of the
test command, as they stood at commit 017a7a6. The README gives the
release that stands.

Releases
--------

- Release 1.0: commit 7429274, signed off by runs s6 and s7 (``make
  signoff`` and ``make release``) on layout f6.
- Release 1.1: commit bd55d44, signed off by runs s9 and s11 on layout f6.
- Release 1.2: the drop counter change on f6 (layout e5), signed off by run
  s14 (``--record``) at commit 7fef296 and the release runs s15 (commit
  fdb7159) and s16 (commit 4b48f38, on layout e7, the same as e5). Its
  last commit before release 1.3 is 017a7a6.

To rebuild an earlier release, check out its commit into an empty folder,
link ``build/`` to an empty cache folder and run the commands that its
README gives: ``make final`` and ``make eco`` rebuild f6 and e5 (run e8
rebuilt both on 2026-12-22 with the same final DEF and netlists), and
``make signoff`` and ``make release`` sign them off.

Release 1.2: status
-------------------


Release 1.2 adds four registers, DROPS_0 to DROPS_3, which count the
messages that each queue drops for an overflow. It is a functional ECO on
the routed database of release 1.1 (layout f6): ``rtl/``, ``tb/``,
``model/``, the constraints and every script that builds f6 are those of
release 1.1, and the change is the patch set ``eco/drop_counters/``, which
make applies to a copy in ``build/ribble_flp_drops/src``. ``make eco``
rebuilds the changed layout from f6's final database (run e5,
``runs/eco.rst``): it copies the changed cones of the patched synthesis into
f6, places 1,969 new cells with every cell of f6 locked, stitches five new
flops into each scan chain and routes the changed nets incrementally. The
ports, pins, pin order, outline, placement and clock tree of f6 stay, as the
frozen check of the change's sign-off configuration
(``signoff/ribble_flp_drops.toml``) shows.

- **Sign-off.** Run s14 is the whole sign-off of the change's
  configuration, ``signoff run signoff/ribble_flp_drops.toml -j 12
  --record``, on layout e5 at commit 7fef296. It gave SIGNOFF PASS with 29
  checks passed in 129 minutes (``runs/signoff.rst``), with the frozen check
  passed: 1,969 cells added (goal at most 2,200, 1.5 times the predicted
  1,467), 0 moved and 4,432 nets rerouted. Its 15 recorded figures are the
  rows ``ribble_flp_drops`` of ``runs/signoff.csv``.
- **Both configurations.** ``make signoff`` runs the project's checks on f6
  and on the change and then both sign-off configurations. Side by side
  with six jobs each (run s13) the two runs needed more than the machine's
  47 GB and the kernel stopped the change's run, so ``make signoff`` now
  runs them one after the other. f6 and its configuration are those of run
  s12 (SIGNOFF PASS); in s13 its run passed 14 checks before it was stopped
  to give the machine to s14. The project's checks passed on both databases
  in s13, the change's floorplan and scan check after commit de1bde9.
- **From an empty build.** Run e6 rebuilt f6 and the change from an empty
  build folder with ``make eco`` at commit 7fef296, and gave the same DEF
  and netlists as f6 and e5 (review finding D3).
- **Release run.** Run s15 is ``make release`` on the change's
  configuration, ``signoff run signoff/ribble_flp_drops.toml -j 12
  --release``, at commit fdb7159 on layout e5. It gave SIGNOFF PASS with 30
  checks passed in 137 minutes, and its record check found all 17 compared
  figures equal to the committed rows of s14 (``runs/signoff.rst``). Its
  log was lost with the machine that ran it, and the release run s16 at
  commit 4b48f38, on the layout rebuilt on a new machine (run e7), gave
  SIGNOFF PASS again with 30 checks in 122 minutes and the same figures.
- **Views.** Run v2 wrote the hand-off views of release 1.2 from the
  change's final database (``make eco_views``) and compared its timing
  models with the routed block within 0.6 ps (``make eco_compare_views``,
  ``runs/views.rst``). Until commit 240ecd0, ``make eco_views`` found f6's
  views up to date and wrote none, so the views of run s13 were f6's.
- **Tests.** The patched bench checks DROPS_0 to DROPS_3 against the model
  in the overflow, core reset and ring reset runs and keeps them at 0 in
  every run within the credits. The patched collision testbench sweeps a
  clear and a read of each counter around a drop (``make
  check_collisions_drops``, in CI). On the patched copy the mutants caught
  are 29 of 30 and 19 of 20, and no mutant of the new logic survived.
- ``signoff/pending`` is empty. The repository keeps no tags.
- **Open.** The items under "Deviations and open items" below stand.

Release 1.1 was commit bd55d44, signed off by runs s9 (``make signoff``)
and s11 (``make release``) on layout f6 in the modes func, shift, bist and
capture, and release 1.0 was commit 7429274 (runs s6 and s7). Their
figures are in ``runs/signoff.rst``.


Release 1.2: targets and results
--------------------------------


The figures are those of release 1.2, the layout of run e5. The sign-off
figures come from the whole run of ``signoff/ribble_flp_drops.toml`` in run
s14, which the release run s15 repeated with the same figures, and the
project's own checks from ``make signoff`` in run s13
(``build/ribble_flp_drops/checks/logs``). f6's figures, from s9, stand
beside them. ``runs/table.rst`` lists every run.

.. list-table::
   :header-rows: 1
   :widths: 30 16 27 27

   * - Target
     - Limit
     - Release 1.2 (e5)
     - Source
   * - core clock at SS with 30 ps setup uncertainty and 5% derates
     - 1.0 ns
     - setup slack +24.4 ps in func and bist, +4,362.2 ps in shift
       and capture (10 ns); recovery +702.0 ps (f6: +29.5 ps, +4,360.9 ps,
       +702.2 ps)
     - sign-off run s14, 7fef296
   * - hold at FF, 8 ps uncertainty
     - 0 ps
     - +8.1 ps in shift and capture (a port path) and +9.3 ps in func and bist (+30.4 ps at SS) (f6: +11.8 ps)
     - sign-off run s14, 7fef296
   * - throughput, workload run
     - 1 beat per cycle
     - 1.000
     - bench check of s14
   * - beat at the pins to its first message, empty queue
     - 12 cycles
     - 8 cycles
     - bench check of s14
   * - clock insertion delay, SS, registers and SRAM clock pins
     - 350 ps
     - 305.7 ps (f6: 303.3 ps)
     - ``check_clock`` in s13, b3ea781
   * - clock skew, same pins
     - 80 ps
     - 56.5 ps (f6: 54.2 ps)
     - ``check_clock`` in s13, b3ea781
   * - SLVT share of cells
     - 28%
     - 2.1% (f6: 1.5%)
     - ``check_cells`` in s13, b3ea781
   * - flops behind clock gates
     - 92%
     - 98.3% of 29,948 (f6: 98.3% of 29,868)
     - ``check_cells`` in s13, b3ea781
   * - idle standard-cell power, SS
     - 15% of full load
     - 12.3% (5.44 of 44.2 mW); 10.2% at TT (f6: 12.1%)
     - ``check_power`` in s13, b3ea781
   * - quarter-load standard-cell power, SS
     - 40% of full load
     - 35.1% (15.5 mW); 33.6% at TT (f6: 35.0%)
     - ``check_power`` in s13, b3ea781
   * - static IR drop at 1.25 times full-load power
     - 3% (2.4% at full load)
     - VDD 1.62%, VSS 1.93% (11.3 and 13.5 mV of 0.7 V) (f6: VDD 1.62%, VSS 1.93%)
     - sign-off run s14, 7fef296
   * - DRC and LVS
     - no error beyond a stock block's
     - DRC 0 violations of 258 rules in the windows run; LVS 0 shorts and 0 opens of 128,011 nets
     - sign-off run s14, 7fef296
   * - SRAM enabled only for a valid beat, a pop, memory test or a table access
     - every cycle
     - no assertion fired in 12 runs
     - RTL assertions in the bench runs of s14
   * - scan
     - 16 balanced chains
     - 16 chains of 1,871 or 1,872 flops, shifted through (f6: 1,866 or
       1,867)
     - ``check_scan_shift`` in s13, b3ea781
   * - memory test on the final netlist
     - passes
     - passes
     - ``check_bist`` in s13, b3ea781
   * - standard cells
     - about 100,000 planned
     - 97,897 after synthesis of the patched copy, 124,843 final (f6:
       97,424 and 123,155)
     - run e5 (``runs/eco.rst``)
   * - cells added by the change
     - at most 2,200 (1.5 times the predicted 1,467)
     - 1,969, with 281 removed and 0 moved
     - frozen check of s14
   * - mutants caught
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 19 of 20 in control, none in the new logic surviving
     - sign-off run s14, 7fef296
   * - coverage of lines and branches
     - 90%
     - 100% (650 of 650) and 99.3% (265 of 267)
     - sign-off run s14, 7fef296

The outline is that of f6, a core of 288.144 by 222.480 um in a die of
292.464 by 226.800 um (66,331 um2), at 47.8% utilization at the start and
56% after routing. The IR map below is f6's, from runs s6, s7 and s9.

The static drop of runs s6, s7 and s9, drawn by ``make ir_map`` from the sign-off's node
voltages, VDD on the left and VSS on the right, from no drop (blue) to the
2.4% limit (red). The supply enters at 24 points a rail on M9, 50 um apart.

.. image:: ../doc/ir_map.png
   :alt: Static IR drop of VDD and VSS in runs s6, s7 and s9
   :width: 600


Release 1.2: deviations and open items
--------------------------------------


- A ring access to a descriptor table enables that macro, a fourth cause
  beside a valid beat, a pop and the memory test, since the tables can only be
  loaded by writing them. A bank write that waits in a queue's write register
  is made in a later cycle and counts as serving the beat that brought it,
  and a write and a read can meet on one bank, where the read wins (review
  B1).
- The rule on SRAM enables is asserted inside the RTL (queues, descriptor
  table wrappers and the top), because the bench may not reach inside the
  design. Signoff drops assertions from the mutant runs, so a mutant that
  enables a descriptor macro while idle survives.
- Four mutants survive in runs fn_fix, s6, s7 and s9, within the bars: the
  last stage of the ring node's core-reset synchronizer stuck, a bit of a
  queue's unread count, the double-read condition of a queue and a
  descriptor table's enable held on (the SRAM rule above). The bench of
  commit 1913492 catches the first and the third, with a ring reset round and
  a queue phase that measures a pop every cycle, and runs mu1 and s12
  caught 29 of 30 and 19 of 20 with it (``runs/signoff.rst``). The unread-count bit changes
  no output, because only a comparison with 1 and an assertion read it, and
  the enable changes none either. A fifth, the memory test's read compare of
  one bank held off, is caught since commit 8bb8d38.
- The clock gates sit at the leaf level of the tree, below four to seven
  tree cells, not at the first level as first planned. The specification
  describes the tree as built; insertion, skew and idle power meet their
  limits.
- Power leaves out glitch power and the SRAMs (``doc/power.rst``).
- The sign-off's DRC ran on 138 of the die's 690 windows, and its LVS
  traced the GDS's metal and vias to the cells' pins, since the kit has no
  LVS deck (runs s6, s7 and s9).
- Messages dropped by a descriptor, framing or match error, or by an
  overflow, lose their credits until a core reset (``doc/interface.rst``).
  Release 1.2 counts the overflow drops of each queue in DROPS_0 to
  DROPS_3, and the error drops only in the error counters, which cannot
  name a queue.
- The drop counters of release 1.2 take their count from a queue's
  registers across the die to the configuration unit in one cycle, so the
  copied cones needed sizing and buffering on placement and on extracted
  wires (``runs/eco.rst``). The hit registers' cones load the crossbar's
  record nets, which took 3.7 to 4.9 ps from f6's own worst paths in the
  flow's report of e5.
- The sign-off's comparison of the final netlist with the patched RTL (its
  rtl check) is not a full proof: 34 of its 92,908 compare points, bits of
  the drop counters (``u_config.g_drop_counter[*].count``), rest on random
  cycles (20,000 in the check's note) and not on a proof, in runs s14,
  s15 and s16. The comparison with the synthesized netlist (the equiv check, in
  which an undecided point fails) passed in the same runs, and the patched
  bench and collision testbench check the counters against the model.
- The change's new flops are balanced five to a chain, so some new scan
  links run about 175 um across the die, and every chain's length and
  polarity at ``scan_out`` changed (``doc/integration.rst``).
- Idle power rose from 5.32 to 5.44 mW at SS with the change (leakage of
  the added cells and the eight new gates' clock pins), within its limit.
- Two mutants survive on the patched copy, as on release 1.1: a bit of a
  queue's unread count and a descriptor table's enable held on (numbers
  27 and 106 there), for the reasons above.
- The capture mode times the scan capture cycle at the tester's 100 MHz, for
  stuck-at patterns. No mode times a capture at 1 GHz, and
  ``doc/integration.rst`` lists the flops that at-speed patterns must mask.
  The switch of ``scan_en`` between shift and capture is not timed, since
  every mode holds it at a constant.
- The equivalence of the final netlist is proved with ``scan_en`` held low.


Test command timings
--------------------

``make ci`` runs the sign-off command's lock, design, bench, mutants and
coverage checks beside the flow through placement, and then the unit test
of the configuration unit's ring collisions with its test on broken copies.
Once placement is done, the floorplan and scan check, the checks' tests on
their bad inputs and the equivalence of the placed netlist with the RTL run
beside the early sign-off on the placed DEF, whose twelve timing runs (four
modes at three corners) start together. It aims at 20 minutes. A local run
of ``.ci/run`` on commit 533b281, from an empty build folder and an empty
``HOME``, passed in 1,078 s (18 minutes) while the machine also rebuilt the
layout for a sign-off run, and one on commit 8780f5d passed in 1,607 s (27
minutes) beside a whole sign-off run with twelve jobs. On commit 2ac63c1,
with the bench of 1913492, it passed in 1,026 s (17 minutes) beside the
timing audits of run s11, and its mutation check caught 29 of 30 and 19 of
20. Since release 1.2, ``make ci`` also runs the same checks of the
sign-off command on the patched copy with the drop counters
(``signoff/ribble_flp_drops.toml``) and its collision testbench with its
test on broken copies. On commit ad4b0c3 ``.ci/run`` passed in 1,168 s (19
minutes) from an empty build folder and an empty ``HOME``, beside the
views of a sign-off run, with 29 of 30 and 19 of 20 mutants caught on
both configurations and 650 of 650 lines and 265 of 267 branches covered
on the patched copy. Each stage of the flow is redone when the content of its inputs changes, so ``build/`` can be a link
to a cache folder.

