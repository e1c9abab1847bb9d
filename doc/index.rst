Ribble-FLP
==========

Ribble-FLP is the receive flit parser of one x16 die-to-die module, built
flat in ASAP7 at 1.0 GHz. Its documents are:

============================ ==================================================
Document                     Contents
============================ ==================================================
specification.rst            the design, floorplan, clocking and budgets
interface.rst                ports, registers and behaviour, for verification
design_review.rst            review findings, their fixes and covering tests
checks.rst                   the project's own checks of netlists and layouts
integration.rst              pins, clocks, resets, power, test and views
power.rst                    power at idle, quarter and full load
============================ ==================================================
