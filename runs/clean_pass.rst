Full pass from a clean checkout
===============================

The flow was run from a fresh clone of the repository, with ``build/`` a new
empty folder, at 8 threads pinned to eight cores. ``make route`` ran at
commit 51d0ac0. The ECO stage was then reworked (section 1), the clone was
advanced to each new commit, and ``make signoff RECORD=--record`` rebuilt
from the ECO stage on. Between those commits only the ECO stage script,
``signoff/pending`` and the top Makefile changed, so the stamps of synthesis
to routing stood, as their hashes show.

1. Reworked ECO stage
---------------------

The first run of the ECO stage (``runs/first_full_pass.rst``, section 5)
fixed the ``test_mode`` slew and most hold misses but lost setup and skew to
its clock edits. The stage was changed in three ways and tried on the same
routed block (run ``route_rtl6_stash24_bal``):

- The SRAM leaf buffers stay where the tree builder put them, and no leaf is
  fed from one level up. Both edits had made the SRAMs and the west-edge
  leaves arrive later. Clock leaves with more than 55 ps of slew at SS are
  still made BUFx24.
- Each reset pin's sequential loads get a chain of delay cells, because the
  flow times mode ``func`` only and mode ``shift`` missed removal at the core
  reset synchronizer by 110 ps. Behind ``rst_core_n`` the chain feeds the
  core and register-side synchronizers and the gate ahead of the core clear
  register, and behind ``rst_reg_n`` the register synchronizer.
- ``repair_design`` runs with slew and load margins, because plain repair on
  global-route parasitics left 160 data pins above 320 ps once extracted.

The trial ``eco_rtl6_trial2`` (four HB4xp67 behind ``rst_core_n``, a 30%
slew margin) took 54 minutes at six threads. It inserted 144 buffers for
slew and 1,008 hold buffers for 1,256 endpoints. Sign-off was run on it for
the slack, electrical and clock checks, and the own skew check::

    fail recovery/func/SS: -0.003765 ns (at least 0), rst_core_n to u_rst_core_reg_sync.sync_q[1]$_DFF_PN0_/RESETN; 4 of 6 endpoints miss
    fail setup/func/SS: -0.044482 ns (at least 0), u_core.u_walker.retry_index[1]$_SDFF_PP0_/QN to u_core.u_issue.s3_op[112]$_DFF_P_/D; 179 of 18907 endpoints miss, by 1.67 ns in all
    fail hold/func/FF: -0.008987 ns (at least 0), scan_in[6] to u_core.u_stash.entry[2533]$_DFF_P_/SI; 21 of 18905 endpoints miss, by 0.03924 ns in all
    fail slew/func/TT: 116.64 ps (at most 60), u_core.u_stash.entry[3619]$_DFF_P_/CLK; 242 of 8783 pins over
    clock_skew  slow min  411.0 ps  max  507.5 ps  skew   96.6 ps  sinks 8705 of 8705  FAIL, limit 80 ps

The table compares the sign-off runs on this routed block.

========================================  ==============  ===============  ===============
Item                                      Routed          First ECO        ``trial2``
========================================  ==============  ===============  ===============
Setup at SS, ps (endpoints)               -52.5 (616)     -73.7 (451)      -44.5 (179)
Hold at FF, ps (endpoints)                -26.2           -11.6 (32)       -9.0 (21)
Removal in mode shift, ps                 -122.7          -108.7           met
Recovery in mode func, ps                 met             met              -3.8
Data slew above 320 ps, pins              158             160              0
Clock-pin slew at TT, ps (pins over 60)   127.3 (293)     156.0 (209)      116.6 (242)
clk_core skew at SS, ps (own check)       89.1            106.2            96.6
========================================  ==============  ===============  ===============

Four HB4xp67 behind ``rst_core_n`` met removal in mode shift with 39 ps to
spare at FF, but their 340 ps at SS used up the one-period bound of the
asynchronous assertion in mode func. The last cell of that chain became an
HB2xp67. On the same block (trial ``eco_rtl6_trial3``) that met the bound
but missed removal at FF by 5.7 ps, and it left 19 to 29 data pins up to
348 ps, so the routes of two runs of the stage differ by more than the
margins chosen.

2. First clean pass (commit 24ceb64)
------------------------------------

``make route`` took 1 h 44 min from synthesis to the routed block (run
``route_rtl6_clean``), with no overflow and no router violation. Synthesis
gave the same netlist as the work tree's (45,894 cells by sign-off's count),
and placement repeated its timing figures, although the detailed placer
mirrored 15,057 cells against 15,058. The runs then drift apart although
every stage's inputs hash the same: the tree's hold TNS differed by 0.8 ps,
and after global routing setup read -152.3 ps against -113.6 ps in the work
tree. The flow is therefore not exactly repeatable at 8 threads,
and its figures are quoted with their run.

The ECO stage (run ``eco_rtl6_clean1``) buffered ``test_mode``,
``scan_in[4]`` and ``scan_in[5]``, made 51 clock leaves BUFx24, inserted 159
buffers for slew and 1,212 hold buffers for 1,348 endpoints, and routed with
no violation in 48 minutes. The whole sign-off ran in 17 minutes and ended
SIGNOFF FAIL::

    FAIL  grid         6 of 7 items passed, 339 s
            fail pins: 12 supply pins are on no net of their kind (global_connect ties cells that were added late): reset_delay_0/VDD, reset_delay_0/VSS, ...
    ERROR ir           0 of 1 items passed, 477 s
    FAIL  electrical   7 of 13 items passed, 494 s
            fail slew/func/SS: 25 pins over; worst u_core.u_stash.entry[3124]$_DFF_P_/SE 0.3355 ns (at most 0.32)
    OPEN  slack        38 of 45 items passed, 501 s
            fail setup/func/SS: -0.075624 ns (at least 0), u_core.u_walker.retry_index[0]$_SDFF_PP0_/QN to u_core.u_issue.s3_op[86]$_DFF_P_/D; 56 of 18907 endpoints miss, by 0.8876 ns in all
            fail hold/func/SS: -0.009237 ns (at least 0), scan_in[6] to u_core.u_stash.entry[2533]$_DFF_P_/SI; 1 of 18905 endpoints miss
            fail hold/func/FF: -0.002858 ns (at least 0), scan_in[6] to u_core.u_stash.entry[2533]$_DFF_P_/SI; 6 of 18905 endpoints miss
    OPEN  clocks       14 of 16 items passed, 843 s
            fail slew/func/TT: 116.59 ps (at most 60), u_core.u_stash.entry[3639]$_DFF_P_/CLK; 264 of 8783 pins over

The grid and IR checks failed on one fault of the stage: the delay cells were
made dont_touch before ``global_connect``, which leaves such cells alone, so
their supply pins stayed on no net. Every other check passed, among them
DRC, LVS, routing, equivalence, crossings, gate simulation, power
(110.7 mW), bench, coverage and mutants. Mode shift met removal at every
corner with the HB2xp67 chain (31.8 ps to spare at FF), and mode func met
the reset assertion bound (22.7 ps at SS). The run was stopped during the
own checks, since the next commit changed the stage.

The worst setup path runs from the walker's retry index, which drives a
buffer tree of 89 loads with a 130-ps wire in it, into the issue stage's
operand register, whose gated clock arrives 55 ps before the launching
register's clock.

3. Supplies of the delay cells, and the slew margin
----------------------------------------------------

The stage now connects the chains' supplies before fixing them, and stops if
any supply pin is left on no net. That test was seen to fail on the database
of section 2, where it found the 12 pins. Commit a8f55a3 also raised the
slew margin from 30 to 40% for the 25 scan-enable pins up to 336 ps. Its
clean pass (run ``eco_rtl6_clean2``) was stopped during routing,
because its hold repair ended after 22 buffers with RSZ-0064, where the
same routed block had taken 1,212 at 30%::

    [INFO RSZ-0046] Found 1348 endpoints with hold violations.
        final |       0 |      22 |            0 |    +0.6% |  -0.269 |  -0.269 | u_reg_block.g_counter[1].value_q[26]$_SDFF_PP0_/SI
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.

A trial with a 40% slew margin and a 15-ps hold margin on the same block
(``eco_rtl6_clean_hold15``) had stopped the same way after 97 buffers, so
the stop follows the slew margin, and a larger hold margin alone was not
tried. Commit 3400836 returned the slew margin to 30%, and the pins just
over the limit are listed in ``signoff/pending``. What the stop costs once
extracted is not known: a run of commit a8f55a3's stage outside the clean
pass was stopped during detailed routing to free the cores.

4. Clean pass (commit 3400836)
------------------------------

The ECO stage (run ``eco_rtl6_clean3``) repeated the figures of
``eco_rtl6_clean1`` exactly and took 52 minutes, its supply check found
nothing, and fill and the final stage followed. The whole sign-off ran in
17 minutes and ended::

    OPEN  electrical   7 of 13 items passed, 495 s
            fail slew/func/FF: 23 pins over; worst u_core.u_stash.entry[3124]$_DFF_P_/SE 0.3444 ns (at most 0.32)
    OPEN  slack        38 of 45 items passed, 497 s
            fail setup/func/SS: -0.075624 ns (at least 0), u_core.u_walker.retry_index[0]$_SDFF_PP0_/QN to u_core.u_issue.s3_op[86]$_DFF_P_/D; 56 of 18907 endpoints miss, by 0.8876 ns in all
            fail hold/func/SS: -0.009237 ns (at least 0), scan_in[6] to u_core.u_stash.entry[2533]$_DFF_P_/SI; 1 of 18905 endpoints miss
            fail hold/func/FF: -0.002858 ns (at least 0), scan_in[6] to u_core.u_stash.entry[2533]$_DFF_P_/SI; 6 of 18905 endpoints miss
    PASS  ir           2 of 2 items passed, 775 s
    OPEN  clocks       14 of 16 items passed, 917 s
            fail slew/func/TT: 116.59 ps (at most 60), u_core.u_stash.entry[3639]$_DFF_P_/CLK; 264 of 8783 pins over
    SIGNOFF OPEN ivy_sft (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every check outside the three open ones passed: lock, size, design,
structure, equivalence, RTL, crossings, placement, macros, grid, routing,
DRC, LVS, corners, parasitics, the SDC checks, bench, coverage, mutants,
gate simulation, power (110.7 mW at the workload, TT) and IR drop (2.08%,
14.6 mV on VDD, 1.89% on VSS). The record check wrote its 17 figures to
``runs/signoff.csv``. In mode shift removal at the core reset synchronizer
met with 31.8 ps to spare at FF, and the reset assertion bound of mode func
with 22.7 ps at SS.

The table compares the first pass with the clean pass.

========================================  ===========================  ===========================
Item                                      ``route_rtl6_stash24_bal``   ``eco_rtl6_clean3``
========================================  ===========================  ===========================
Verdict                                   SIGNOFF FAIL                 SIGNOFF OPEN
Setup at SS, ps (endpoints)               -52.5 (616)                  -75.6 (56)
Setup misses at SS, summed, ns           6.76                         0.89
Hold, worst corner, ps (endpoints)        -26.2 at FF (623)            -9.2 at SS (1), -2.9 at FF (6)
Removal in mode shift, ps                 -122.7                       met
Data slew above 320 ps, pins              158, worst 842 ps            25, worst 344 ps
Clock-pin slew at TT, ps (pins over 60)   127.3 (293)                  116.6 (264)
Power, mW                                 110.2                        110.7
IR drop on VDD                            2.07%                        2.08%
========================================  ===========================  ===========================

The floorplan check passed. The own checks ran on the final database::

    xcheck  PASS desc_ready, dec_valid and reg_ack known at every sample
    scan_shift  PASS 9 chains shift their patterns with the listed length and inversion
    slvt_share  PASS SLVT 7.14% of instances, within 32%
    power_share  PASS M6 16.95%, M7 26.36% of the tracks to power, within 30%
    clock_skew  slow min  420.8 ps  max  510.0 ps  skew   89.2 ps  sinks 8705 of 8705  FAIL, limit 80 ps
    clock_skew  fast min  263.9 ps  max  351.4 ps  skew   87.5 ps  sinks 8705 of 8705  FAIL, limit 80 ps
    gds_layers  PASS 829191 shapes on 39 layers, none above M7

The skew check failed. The reset synchronizer's leaf arrives last again
(510.0 ps at SS), but only 7 ps after the next sink, and the other sinks
spread 82 ps. The GDS layer check did not run within ``make signoff``: the
Makefile ran it in one make call after the skew check, which stopped that
call. It was run by hand on the same GDS with the same command. The
Makefile now runs every own check with ``make -k``, and ``make
final-checks`` at commit fc8b4ea, in the same clone and on the same final
block, ran the GDS layer check after the failed skew check, with the same
results. The hand-off views were written from the final block.


5. Not done or not checked
--------------------------

- The whole sign-off of the clean pass is SIGNOFF OPEN, not PASS: setup,
  hold, data slew and clock-pin slew miss (``signoff/pending``), and the own
  skew check fails.
- The clean pass is one fresh clone advanced through three commits, not one
  uninterrupted ``make signoff``: stages to routing ran at 51d0ac0, and only
  the ECO stage onward ran at 3400836. The stage hashes of synthesis to
  routing are the same at both commits.
- The hold margin of 15 ps was not tried with the 30% slew margin, and the
  effect of the stopped hold repair at a 40% slew margin was not measured
  once extracted.
- No clock-tree change was tried in this pass. The SRAM leaf buffers still
  stand far from their pins, and the reset synchronizer's leaf still
  arrives last.
- ``cts.tcl`` keeps its own copy of the timing summary that the later
  stages share in ``timing.tcl``, because a change to it would have rebuilt
  the tree.
