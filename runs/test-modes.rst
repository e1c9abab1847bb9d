Memory test and shift timing
============================

The flow times one set of constraints, ``constraints/ribble_flp.flow.sdc``,
in place of the three sign-off modes. Until run f2 it held ``bist_mode``
low, so that the memory test paths into the SRAMs were never timed or
repaired. A sign-off timing run on the layout of f2 (``signoff run
signoff/ribble_flp.toml --only slack,clocks,electrical,parasitics``, with
its reports in ``build/flow/signoff_timing``) found them 270 ps short in the
``bist`` mode at the slow corner, while the functional and shift modes met
timing::

    Startpoint: u_bist.element[0]$_DFFE_PP_
    Endpoint: u_queue_2.u_bank_0.u_ram
         63   41.8478    0.0952    0.1010    1.0398 ^ rebuffer58/Y (BUFx8_ASAP7_75t_R)
                                            -0.2699   slack (VIOLATED)

The test data bit fans out to the write data pins of all twelve macros,
2,304 pins in all, and its buffer tree had been left as synthesis made it.
That run was stopped by its 40 minute time-out before it gave a verdict;
the reports of every mode and corner but the fast ``bist`` corner had been
written.

In run f3 the flow constraints leave ``bist_mode`` free like ``test_mode``
and ``scan_en``, so that each stage times and repairs the memory test paths
together with the functional ones. The same path then met with 286 ps to
spare. Timing f3's final database with each sign-off SDC on the flow's own
extraction (``build/flow/modes.tcl``) showed one more miss, in the shift
mode at the fast corner::

    Startpoint: ring_in_data[45] (input port clocked by core_clk)
    Endpoint: u_ring_node.stored_fields[45]$_DFF_P_
                 -4.91   slack (VIOLATED)

While shifting, the ring ports are timed on core_clk from its mean arrival,
and the ring node takes core_clk through the test clock mux, 44 ps after
that mean at the fast corner. The flow had timed the ring ports on ring_clk
alone. The flow constraints now add a minimum input delay on core_clk to
``ring_in_*``, which gives those inputs the shift mode's hold check; they
need no setup check on core_clk, because shift runs at 10 ns.

Run f4 took the design from synthesis to the GDS again with both changes.
Its final database, timed with each sign-off SDC on the flow's extraction,
meets every check:

================ ================ ================ ================
Mode, check      f2, sign-off     f3, flow         f4, flow
================ ================ ================ ================
func SS setup    +67.4 ps         +103.9 ps        +79.9 ps
func SS hold     +37.2 ps         +37.4 ps         +39.0 ps
func FF hold     +11.9 ps         +10.4 ps         +7.0 ps
bist SS setup    -269.9 ps        +103.9 ps        +79.9 ps
bist FF hold     not written      +10.4 ps         +7.0 ps
shift SS setup   +527.8 ps        +721.0 ps        +711.3 ps
shift FF hold    +10.4 ps         -4.9 ps          +7.0 ps
================ ================ ================ ================

The f2 column is the sign-off command's own extraction and timing, the
others the flow's extraction with ``build/flow/modes.tcl``. On f2 the
flow's own reading of setup at SS was 14 ps lower than the sign-off
command's.
Runs f3 and f4 also took in the ring node change of commit c16b464, which
adds a synchronizer of the core reset, so their 85,140 cells (against
84,055) do not tell what timing the memory test paths cost alone. The
flow's own hold at the fast corner ended at +12.2 ps. The
sign-off command has not been run on f4.
