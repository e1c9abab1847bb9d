Whole sign-off runs
===================

These are runs of ``signoff run signoff/ribble_flp.toml`` with every check,
in the modes func, shift and bist at the slow, typical and fast corners, on
the routed full-size design.

s1: stopped, layout changed under it
------------------------------------

Run s1 started on the final database of f3. The flow's run f4 rewrote the
same files ten minutes later, so the checks would have judged a mix of two
layouts. It was stopped after lock, design, size, placement, structure and
grid had passed, and gave no verdict.

s2: on f4, stopped in the DRC check
-----------------------------------

Run s2 judged f4 (RTL of commit c16b464) with ``-j 4``. After 86 minutes
every check but drc, mutants and the summary checks (clocks, sdc,
constrained, exceptions, goals) had reported, and the DRC deck had finished
53 of its 134 windows. At that rate it would have needed another 100
minutes, so it was stopped to judge the two fixes below on a new layout.
Its report folder was emptied by the next run; the figures below are the
lines that it printed::

    FAIL  crossings    8 of 10 items passed, 714 s
            fail unlisted/func: 1 crossings with no [[crossing]] entry:
            u_core_reset.stage4 (core_clk) to u_ring_node.u_core_reset_sync.stage1
    FAIL  electrical   18 of 19 items passed, 3243 s
            fail port_buffers: 9 ports meet logic with no buffer or pad between:
            beat_valid, q0_ready, q3_ready, ring_in_data[26], ring_in_data[27] and 4 more
    PASS  slack        63 of 63 items passed, 3255 s
    PASS  ir           2 of 2 items passed, 4096 s
    PASS  gatesim      24 of 24 items passed, 5136 s

The other checks that reported passed: lock, size, design, structure, grid,
placement, lvs, equiv, coverage, bench, macros, parasitics, corners, power,
rtl, routing.

Causes and fixes
~~~~~~~~~~~~~~~~

The ring node's synchronizer of the core's reset, added at commit c16b464,
had no ``[[crossing]]`` entry and no bound in the crossing constraints. It
is now listed as a synchroniser crossing and bounded to one core period
without a hold check (commit 1c9862a).

The flow never buffered the ports. Most of them had a buffer from repair,
but nine met logic directly. ``flow/place.tcl`` now runs ``buffer_ports``
on every signal port after the scan chains are stitched (commit 4b6b3da),
which gave run f5.

s3: on f5
---------

S3_RESULT
