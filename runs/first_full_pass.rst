First full pass to GDS
======================

The landed RTL (``STASH_DEPTH`` = 24, commit 5907cc5 for the RTL) was taken
from synthesis to GDS in one pass of the flow (``make -C flow final``), and
the whole sign-off ran on the result. The stages ran at 8 threads, pinned to
eight cores. Synthesis, floorplan and placement repeated run
``place_rtl6_stash24_m7`` exactly: 45,894 synthesized and 46,402 placed
cells, and a setup WNS of +1.5 ps at SS with ideal clocks.

1. Track assignment
-------------------

Detailed routing had crashed at the start of track assignment on every
database (``runs/clock_tree_and_route.rst``). The cause was the Pad layer,
which the seven-layer platform had kept right above M7. The detailed router
then puts a cut layer without a via between the two, and track assignment
dereferences that missing via on the first M7 wire. Pad is now removed with
the upper layers (``runs/tech7.rst``, section 3), and routing completes.

2. Clock tree
-------------

On the placed database of run ``place_rtl5_stash24_m7`` the stock tree
spread the ``clk_core`` sinks over 136 ps at SS. Three causes showed in the
arrivals: the west branch (register block, walker, reset synchronizers) had
one more buffer stage, inserted on a 116-um wire; the subtrees below two of
the stash clock gates ran one level deeper than the others; and the SRAM
buffers differed in wire length. Builder options did not change the spread,
so ``cts.tcl`` now balances the built tree by subtree. The trials below were
run on that database with estimated wires, each measuring the spread of the
sinks' late arrival at SS.

================================================  ============
Tree                                              Spread ps
================================================  ============
stock (``-repair_clock_nets``)                    136.3
without ``-repair_clock_nets``                    141.7
``-obstruction_aware``, clusters of 16 in 40 um   136.0
buffers every 50 um, ``-balance_levels``          178.9
raise and delay together, 6 rounds                81.3
raise and delay together, 12 rounds               111.1 to 170.4
raise once, then delay, window 60 ps              72.2
raise twice, then delay, window 50 ps             66.0
raise twice, then delay, window 45 ps             58.5
================================================  ============

Raising a subtree (feeding it from the net one level up) loads the upper
net and moves its other branches, so raising in every round oscillated.
The stage now raises twice and then only delays: every subtree whose sinks
all arrive more than 45 ps before the latest sink gets a BUFx4f at its
input. On the landed netlist it raised 26 subtrees and added 229 delay
buffers, and the spread fell from 117.8 ps to 52.5 ps at SS (70.4 ps at
FF) with estimated wires::

    balance  sinks 8705  329.2 to 447.0 ps  spread 117.8 ps
    balance  17 subtrees above 399.0 ps raised one level
    balance  9 subtrees above 419.2 ps raised one level
    ...
    balance  sinks 8705  371.7 to 424.2 ps  spread 52.5 ps

Setup after the tree lost most at the clock gates' enables, because the gates
sit on a separate tree about 150 ps ahead of their registers, and repair
took the WNS from -211.4 ps to -7.6 ps (with 30 ps to spare asked). The worst
remaining paths start at ``scan_en``, which the flow bounds to one period so
that its tree is built, and which sign-off holds constant::

    timing  tree         3.2 min  setup WNS  -211.4 ps TNS -193320.0 ps (slow)   182.8 ps (fast)  hold WNS   -41.7 ps (slow)   -43.0 ps TNS -27124.4 ps (fast)
    timing  repaired    12.4 min  setup WNS    -7.6 ps TNS    -233.2 ps (slow)   206.2 ps (fast)  hold WNS     6.6 ps (slow)     1.8 ps TNS      0.0 ps (fast)
    [INFO RSZ-0032] Inserted 6111 hold buffers.

3. Routing
----------

Global routing found no overflow. With global-route parasitics setup fell
to -113.6 ps, and repair brought it to -52.3 ps with hold at +2.8 ps at FF.
Detailed routing converged to no violation in 13 iterations (32 minutes)::

    M2              812730        247658           30.47%             0 /  0 /  0
    M6              711672        244571           34.37%             0 /  0 /  0
    M7              624540         14755            2.36%             0 /  0 /  0
    Total          4774743       1155085           24.19%             0 /  0 /  0
    [INFO DRT-0199]   Number of violations = 41517.
    ...
    [INFO DRT-0199]   Number of violations = 0.

Extracted, the routed block had a setup WNS of -52.5 ps at SS and a hold
WNS of -26.2 ps at FF::

    timing  extracted    3.0 min  setup WNS   -52.5 ps TNS  -13438.7 ps (slow)   138.8 ps (fast)  hold WNS   -18.2 ps (slow)   -26.2 ps TNS  -3531.3 ps (fast)

4. Sign-off of the routed block
-------------------------------

The routed database went through fill and the final stage as it was, and the
whole sign-off ran on it (``-D flow=...`` names that build). DRC, LVS, routing,
the grid, placement, macros, equivalence, crossings and the SDC checks
passed. The misses, by class, were these:

- Setup at SS, -52.5 ps (616 endpoints), and hold at all corners, -26.2 ps
  at FF.
- Removal in mode ``shift``, -122.7 ps at SS: ``rst_core_n`` reaches the
  core reset synchronizer's flip-flops directly in that mode, and their
  clock leaf is the latest of the tree.
- Hold in mode ``shift`` on the reset pins' paths, which the flow does not
  repair, because it reads the functional constraints only.
- Clock-pin slew at TT above 60 ps on 293 of 8,783 pins, worst 127.3 ps, at
  the registers of a few stash gates and at the SRAMs.
- Data slew above 320 ps on 158 pins, worst 842 ps on ``test_mode``, which
  no stage buffered because it is constant in both modes, and two scan
  inputs without a port buffer.
- ``clk_core`` skew (own check, extracted): 89.1 ps at SS and 87.8 ps at FF,
  set by the three flip-flops of the core reset synchronizer on one leaf at
  the west edge; without them 66.8 and 68.6 ps.

The testbench in the work tree at that time did not build, so bench,
coverage, mutants, gate simulation, power and IR were run again with the
committed testbench on the same layout. All six passed: 110.2 mW at the
workload (91.6 mW of it in the SRAMs), and a static drop of 14.5 mV (2.07%)
with the rails fed at their M7 pin shapes::

    PASS  mutants      2 of 2 items passed, 983 s
    figures: ... bench_descriptors_per_cycle=0.921 bench_epoch_descriptors_per_cycle=0.851 power_mw=110.15
    FAIL  ir           2 of 3 items passed, 836 s
            fail pending/*: nothing fails under the pending row ivy_sft:ir: remove the row
            note: static, with ideal supplies: VDD over its 264 pin shapes on M7; VSS over its 268 pin shapes on M7

The ``ir`` failure there is only the stale pending row, which is now removed.

The own checks ran on the same routed database. The scan-shift simulation
shifted patterns through all nine chains of the final netlist (8,775
stages), SLVT took 7.21% of the instances, the grid took 16.95% of the M6
and 26.36% of the M7 tracks, the four-state simulation found no unknown
control output after reset, and the GDS held no shape above M7 (808,361
shapes on 39 layers). The skew check failed as stated above::

    scan_shift  PASS 9 chains shift their patterns with the listed length and inversion
    slvt_share  PASS SLVT 7.21% of instances, within 32%
    power_share  PASS M6 16.95%, M7 26.36% of the tracks to power, within 30%
    xcheck  PASS desc_ready, dec_valid and reg_ack known at every sample
    gds_layers  PASS 808361 shapes on 39 layers, none above M7
    clock_skew  slow min  393.0 ps  max  482.2 ps  skew   89.1 ps  sinks 8705 of 8705  FAIL, limit 80 ps
    clock_skew  fast min  243.2 ps  max  331.1 ps  skew   87.8 ps  sinks 8705 of 8705  FAIL, limit 80 ps

5. ECO on the routed database
-----------------------------

``eco.tcl`` answers these classes on the routed database. It extracts the
wires, removes them, and routes globally again, because the resizer stops on
the global routes of a database read back from disk (RSZ-0074, or a crash in
``GlobalRouter::addDirtyNet`` with none). Timing keeps the extracted
parasitics of every net that the ECO leaves alone. The stage then feeds a
late clock leaf from one level up, makes each clock leaf with more than
55 ps of slew at SS a BUFx24 and moves each SRAM buffer to its clock pin,
buffers every input port that reaches logic directly, repairs slew with
``test_mode`` released from case analysis, repairs setup and hold, and
routes again.

The first run of the stage (run ``eco_rtl6_stash24_bal``) fed the reset
synchronizer's leaf from one level up, made 37 clock leaves BUFx24, moved the
13 SRAM clock buffers, buffered ``test_mode``, ``scan_in[0]`` and
``scan_in[5]``, and repaired 25 slew misses with 30 buffers. On global-route
parasitics setup then reached -18.3 ps at SS (72 endpoints, all on scan enable
paths that sign-off holds constant)::

    timing  global       3.0 min  setup WNS   -65.1 ps TNS -102738.7 ps (slow)   159.6 ps (fast)  hold WNS   -36.9 ps (slow)   -78.8 ps TNS -41051.9 ps (fast)
        final |      21 |     597 |       47 |     13 |    24 |    +0.1% |  -18.317 |      -20.3 |     -610.3 |     72 | u_core.u_egress.data\[104\]$_DFFE_PP_/SE
    [INFO RSZ-0046] Found 2143 endpoints with hold violations.

Hold at FF read -78.8 ps on global-route parasitics after the clock changes,
against -26.2 ps extracted before them. Hold repair of the 2,143 endpoints
(a first try with a 30-ps margin had found 9,320, nearly every scan input,
and was stopped after half an hour) inserted 1,335 buffers in about 45
minutes, and the design was then routed again in full.

Detailed routing ended with no violation again, and the stage's own
extraction then gave::

    timing  eco         83.0 min  setup WNS   -84.9 ps TNS  -44503.4 ps (slow)   150.9 ps (fast)  hold WNS   -12.5 ps (slow)   -11.6 ps TNS    -92.3 ps (fast)

Hold at FF improved from -26.2 to -11.6 ps (TNS from -3.5 ns to -0.09 ns),
but setup at SS fell from -52.5 to -84.9 ps. These are the flow's figures,
which also time the ``scan_en`` paths that sign-off holds constant, and the
worst paths were not read before the session ended. The likely causes are
the clock changes (37 leaves made BUFx24 arrive earlier, and the SRAM clocks
moved) and the hold buffers. The final stage then ran on the ECO database; its worst setup paths in the
flow all start at ``scan_en``. Sign-off was run on it for slack and
electrical checks only (``--only slack,clocks,electrical``), and the own
skew check ran on it::

    fail setup/func/SS: -0.073717 ns (at least 0), u_core.u_write_buffer.action_write_word[33]$_SDFF_PP0_/QN to u_core.u_decide.previous_stash_write[13]$_SDFF_PP0_/D; 451 of 18907 endpoints miss, by 8.22 ns in all
    fail hold/func/FF: -0.011622 ns (at least 0), u_core.u_decide.aged_stash[18]$_SDFF_PP0_/QN to u_core.u_stash.g_entry[4].entry_valid$_SDFF_PP0_/SI; 32 of 18905 endpoints miss, by 0.08571 ns in all
    fail removal/shift/SS: -0.10866 ns (at least 0), rst_core_n to u_rst_core_sync.sync_q[0]$_DFF_PN0_/RESETN; 4 of 6 endpoints miss, by 0.273 ns in all
    fail slew/func/SS: 160 pins over; worst _45103_/B2 0.5405 ns (at most 0.32)
    clock_skew  slow min  407.7 ps  max  514.0 ps  skew  106.2 ps  sinks 8705 of 8705  FAIL, limit 80 ps
    clock_skew  fast min  271.0 ps  max  362.0 ps  skew   90.9 ps  sinks 8705 of 8705  FAIL, limit 80 ps

The ECO fixed the ``test_mode`` slew and most hold misses (32 endpoints left
at FF, -11.6 ps), but setup at SS fell from -52.5 to -73.7 ps and the skew
rose from 89.1 to 106.2 ps at SS. The SRAM clocks now arrive last (514 ps at
``clknet_macro_1``): moving each SRAM buffer to its pin put the long wire
ahead of the buffer, on the net that also feeds other leaves. The clock
edits of the ECO are therefore to be reworked, and the sign-off figures of
the README remain those of the routed block before the ECO, whose whole run
is the one on record.

6. Not done or not checked
--------------------------

- The ECO stage repairs hold on global-route parasitics, which read hold up
  to 29 ps better than extraction, with a 5-ps margin. Repair on extracted
  parasitics did not run in this flow (RSZ-0074,
  ``GlobalRouter::addDirtyNet`` and EST-0104 on a database read back from
  disk).
- Shift-mode removal and hold on the reset pins' paths are not repaired. A
  stage that puts delay cells ahead of the synchronizers' reset pins was
  tried on the routed block, and its incremental detailed route stopped with
  DRT-1231 (a pin without access point), so it is not in the flow.
- ``cts.tcl`` keeps its own copy of the timing summary that the later
  stages share in ``timing.tcl``, because a change to it would have rebuilt
  the tree during this pass.
- ``make signoff`` has not run from a clean checkout. The stages ran once
  each in this work tree, the ECO stage several times while it was written.
