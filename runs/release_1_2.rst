Release 1.2 run
===============

Release 1.2 is the final block of run ``land17`` (``runs/closure_10.rst``,
section 7): one uninterrupted ``make signoff RECORD=--record`` from a clean
checkout at commit 4f6c122, with ``build/`` a new empty folder, at 8
threads pinned to cores 0 to 7, then ``signoff run --release`` once in the
same clone on the same cores. Its whole sign-off passed. The block is not
closed, because the own ``clk_core`` skew check fails at SS.

1. Wall time
------------

The release run's own steps, counted from its start at 03:33:

==================  ===========  =============================================
Step                Finished     Notes
==================  ===========  =============================================
placement           0:08
tree                0:16
routing             1:10         no overflow, no router violation
ECO round 1         1:53         43 min
ECO round 2         2:38         45 min
trim                2:56         218 swaps
final, fill, GDS    3:00
whole sign-off      3:16         16 min
own checks, views   3:26         ``make signoff`` ended, 3 h 26 min in all
release sign-off    3:44         ``signoff run --release``, 17 min
==================  ===========  =============================================

``make signoff`` ran without a break; its step summary::

    failed steps: signoff own-checks
    signoff: 4 passed, 2 failed

At commit 4f6c122 the sign-off step compared the whole last line of the
log with ``SIGNOFF PASS``, and sign-off prints the design's name and counts
after the verdict, so the step is listed as failed although the verdict
passed. Commit 94837bb, after the release commit, matches the line's start.

2. Sign-off
-----------

``make signoff`` (``--record``, so ``runs/signoff.csv`` holds its
figures)::

    SIGNOFF PASS ivy_sft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` on the same block, where the pending list does
not hold and the record check compares the figures that ``make signoff``
wrote::

    PASS  slack        39 of 39 items passed, 472 s
    PASS  electrical   13 of 13 items passed, 467 s
    PASS  clocks       16 of 16 items passed, 809 s
    PASS  goals        2 of 2 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ivy_sft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed as well (lock, size, structure, placement,
crossings, design, equiv, bench, coverage, lvs, grid, parasitics,
corners, power, macros, gatesim, ir, constrained, sdc, exceptions, drc,
mutants, rtl, routing). Release 1.2 is the first release whose sign-off
passed.

The main figures of the block:

==========================  =================================================
Figure                      Release 1.2 (``land17``)
==========================  =================================================
setup at SS, TT, FF         +3.9, +132.7, +182.5 ps
hold at SS, TT, FF          +4.0, +5.0, +1.2 ps (both modes)
mode shift setup at SS      +664.7 ps
clock-pin slew at TT        53.4 ps (limit 60 ps)
port-register spread, SS    33.2 ps (limit 45.5 ps)
data slew                   within 320 ps at every corner
IR drop                     2.11% (14.8 mV) on VDD
power at TT                 111.5 mW
placed cells                59,051
die area                    43,503.7 um2
DRC, router violations      0, 0
==========================  =================================================

Against release 1.1 (commit e8edb12, *Release 1.1 run*):

==========================  ===========================  ===========================
Class                       Release 1.1                  Release 1.2
==========================  ===========================  ===========================
verdict of make signoff     SIGNOFF FAIL                 SIGNOFF PASS
setup at SS                 -11.3 ps, 16 endpoints       +3.9 ps
hold at FF                  +3.7 ps                      +1.2 ps
port-register spread, SS    22.3 ps                      33.2 ps
clk_core skew (own check)   74.7 ps SS, 62.8 ps FF       91.3 ps SS, 70.5 ps FF
power at TT                 111.4 mW                     111.5 mW
==========================  ===========================  ===========================

3. Own checks and views
-----------------------

``make final-checks`` on the final block (``-k``, every check ran):

=====================  ==========================================  ======
Check                  Figure                                      Result
=====================  ==========================================  ======
four-state simulation  control outputs known at every sample       pass
scan shift             9 chains shifted with their lengths          pass
SLVT share             13.33% synthesized, 9.74% final             pass
power share            M6 16.95%, M7 26.36% of the tracks          pass
clk_core skew          91.3 ps at SS, 70.5 ps at FF                fail
GDS layers             882,585 shapes on 39 layers, none above M7  pass
floorplan check        outline, pins, macros, supplies             pass
=====================  ==========================================  ======

``make views`` wrote the GDS, LEF, netlist, SPEF and Liberty at SS, TT and
FF and the SDC of both modes, each timing view in a session of its own, and
``make views-check`` read each back::

    views_check  lef     ivy_sft: class BLOCK, 361.263 x 120.421 um
    views_check  lef     signal pins on west M4: 87
    views_check  lef     signal pins on south M5: 66
    views_check  lef     signal pins on north M5: 162
    views_check  lef     signal pins on east M4: 20
    views_check  lef     obstructions on LVTN LVTP RVTN RVTP SLVTN SLVTP M1 M2 M3 M4 M5 M6 M7
    views_check  lib slow     leakage 2.4409 mW, mean clock-to-output 417.9 ps over 108 outputs
    views_check  lib typical  leakage 1.7772 mW, mean clock-to-output 310.8 ps over 108 outputs
    views_check  lib fast     leakage 1.7374 mW, mean clock-to-output 249.5 ps over 108 outputs
    views_check  v func  ivy_sft linked: 59064 instances, 8799 scan flip-flops, 18 scan ports
    views_check  sta func  sign-off report 3.9 ps, views 3.9 ps, difference -0.00 ps (tolerance 1.0)
    views_check  sta shift worst slack at SS: setup 664.7 ps, hold 9.1 ps
    views_check  gds     gds_layers  PASS 882585 shapes on 39 layers, none above M7
    views_check  PASS

4. Not run or not met
---------------------

- The own ``clk_core`` skew check fails at SS (91.3 ps against 80 ps). The
  latest sinks hang below the stash gate ``g_entry[16]``, whose path from
  the root also feeds sinks that are not late, and the earliest on ungated
  walker and select leaves, which the trim's clock step of the release
  commit does not slow (*Closure, tenth round*, section 4).
- The views' GDS holds no SRAM layout, since the kit has none; the SRAMs
  stay empty cells of their own names.
- The commits after the release commit (94837bb, b8657df, 6ba1b01: the
  verdict match and two trim changes) are not in this release. Their
  preview ``p21`` passed every step, and no landing run has built them.
