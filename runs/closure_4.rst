Closure, fourth round: long clock wires, clock gates and two ECO rounds
======================================================================

Sections 1 to 3 were read or run on the third round's landing run
(``runs/closure_3.rst``, section 7; commit 2b33eee, frozen outline) and
decided commit c5375cf. Each run had a build folder of its own, 6 threads
pinned to cores of its own (``x2`` on cores 0 to 5, ``e5`` on cores 6 to
11) and address-space randomization off; the diagnostics ran on cores 12
to 14. The landing run of this round is recorded in section 4.

1. Causes read from the landing run of commit 2b33eee
------------------------------------------------------

Three diagnostics ran on the landing run's databases (``runs/closure_3.rst``,
section 7), each on its own cores beside the runs below.

**Arrivals, estimate against extraction.** Each ``clk_core`` sink's late
arrival at SS was read on the tree stage's database with placement
estimates (clock wires on M5) and on the final block with the flow's
extraction. Over the 8,729 sinks the final block is 14.3 ps later on
average. The sinks that moved most are all at the west end: the registers
below leaves 0 to 17 (register block, walker counters, x 3 to 33 um) came
out 55 to 65 ps later than estimated (``u_core.u_walker.cycles[18]``: 416.4
ps estimated, 481.3 ps extracted), while no other leaf moved by more than
+25 or -16 ps. The two SRAMs that arrive last (action bank
``u_way_t0_w1``, 492.0 ps, and the path table, 485.5 ps) sit at the same
end.

**Long clock wires.** Clock nets whose loads lie more than 45 um from their
driver, on the tree stage's database: eleven reach 100 to 196 um. They are
the tree builder's own level-5 nets to the west end (``clknet_5_0_0``,
``clknet_5_24_0``, ``clknet_5_26_0``: 127 to 151 um), the SRAM buffers'
feeds from level-2 and level-3 nets (``clknet_2_2_0`` 196 um,
``clknet_3_6_0`` 162 um, ``clknet_3_2_0`` 143 um, ``clknet_3_3_0`` 129 um),
and root-side nets of the builder's delay chains (117 to 157 um). On the
extracted final block the path to the action bank ``u_way_t0_w1`` reads::

     13   65.0   40.5   36.9  283.7 ^ clkbuf_3_6_0_clk_core_regs/Y (BUFx12f_ASAP7_75t_L)
      1   28.8   37.3  183.1  466.8 ^ clkbuf_macro_10/Y (BUFx24_ASAP7_75t_L)
                 65.2   25.2  492.0 ^ u_core.u_way_t0_w1.u_action_bank.u_ram/clk (fakeram_256x64)

183 ps for one BUFx24 stage fed over 160 um of a 13-load net (its input slew
is the data-slew miss, 340 ps), and the west-end register leaf
``clkbuf_leaf_17`` took 139 ps behind ``clknet_5_0_0`` (139 um). The
placement estimate had counted these wires as short straight runs.

**A clock gate re-flavoured by repair.** The earliest sinks of the final
block (376.3 ps) are the registers below the stash entry 3 clock gate. Its
cell was ``ICGx1_ASAP7_75t_L`` on the tree stage's database and
``ICGx1_ASAP7_75t_SL`` from the tree stage's repair on: setup repair on the
gate's enable path gave it the faster flavour after the tree was balanced.
With estimates, its registers arrived at 369 ps after repair, where
balancing had left no sink before 405.9 ps.

2. The tree with no long clock wire (run ``x2``)
-----------------------------------------------

Commit c5375cf changed the tree stage in three ways (the specification's
clocking section gives the order of its steps):

- each clock net's loads farther than 80 um from their driver are grouped
  and fed through a chain of BUFx12f repeaters on free sites, each at most
  80 um from the one before and at least 40 um closer to the group, so
  that a chain goes round the SRAM columns; where no such site exists the
  last repeater stands at the group and its wire crosses the SRAMs;
- a late subtree is raised one level only onto a driver within 80 um;
- the 38 clock gates are marked dont-touch before the tree stage's repair,
  and the flag stays in the database for the later repairs.

Run ``x2`` built the tree from the landing run's placement with the new
scripts and ran the routing stage after it. Its tree stage fed 13 groups
of far loads through 23 repeaters::

    balance  clknet_3_5_0_clk_core_regs                2 loads 162.0 um away, through repeaters at (244.0,13.0) (340.0,3.0)
    balance  clknet_5_0_0_clk_core_regs                4 loads 134.0 um away, through repeaters at (57.0,72.0) (12.0,62.0)
    balance  clknet_5_27_0_clk_core_regs               2 loads 192.0 um away, through repeaters at (85.0,88.0) (52.0,46.0) (20.0,3.0)
    balance  delaynet_3_clk_core                       1 loads 156.0 um away, through repeaters at (14.0,41.0)
    balance  13 groups of far clock loads fed through 23 repeaters, limit 80 um

(``delaynet_3`` is walled in: its one repeater stands at the load, 156 um
away across the key-bank column; the SRAM buffers of ``clknet_3_5_0`` are
reached from 244 um with one wire over the east key banks.) The figures against the landing run of
2b33eee, from the same placement; "extracted" is the flow's extraction of
the routed block, read by a diagnostic script:

======================================  ==========================  ==========================
Point                                   Landing run of 2b33eee      ``x2``
======================================  ==========================  ==========================
tree balanced (estimate, SS)            405.9 to 452.8 ps (46.8)    440.7 to 489.6 ps (48.8)
sinks after the tree's repair           369.0 to 451.6 ps           438.2 to 488.0 ps
tree repaired: setup, hold at FF        +3.3 ps, -1.8 ps            +30.5 ps, +1.6 ps
hold buffers at the tree stage          7,039                       6,902
global route: setup, hold at FF         -143.7 ps, -107.0 ps        -96.8 ps, -26.2 ps
global route repaired: setup (TNS)      -82.6 ps (-2,674 ps)        -24.8 ps (-524 ps)
global route repaired: hold at FF       -23.6 ps                    -35.3 ps
clk_core spread on global routes        137.5 ps                    94.1 ps
routed, extracted: setup (TNS)          -75.7 ps (-14,966 ps)       -52.5 ps (-4,125 ps)
routed, extracted: hold at FF (TNS)     -18.4 ps (-555.5 ps)        -35.6 ps (-164.1 ps)
clk_core spread, extracted (SS)         113.4 ps (375.2 to 488.7)   82.2 ps (463.7 to 545.9)
SRAM clock pins, extracted (SS)         389.1 to 488.7 ps           473.9 to 511.7 ps
flow's slew violations, extracted       332                         299
clock pins over 55 ps at SS, extracted  62                          102
routing stage, wall time                56 min (8 threads)          77 min (6 threads)
======================================  ==========================  ==========================

The balanced insertion delay rose by about 35 ps on the estimate and 75 ps
extracted (the repeaters, and the delay buffers that balance the other
branches against them), and the SRAMs now arrive with the registers. The
earliest sink after repair is no longer a gate's subtree. Extracted, the
latest sinks are the registers below the stash entry 23 and 15 gates
(543 to 546 ps) and the west-end leaves 12 to 17 (533 to 540 ps), the
earliest those below the stash entry 18 gate (463.7 ps).

Against the tree stage's estimate the stash gates' subtrees came out up to
88 ps later (entry 15), the most of any sinks. On ``x2``'s routed block the
flow's extraction gave the 1,389 clock nets 10% more wire capacitance than
the placement estimate, but the level-0 nets below the stash gates 2.0 to
2.4 times as much: ``clknet_0`` of the entry 15 gate, two loads within 36
um of its driver (71 um across), extracted 29.0 fF against 12.2 fF
estimated, and its next stage took 79.9 ps. Its routed wire, read from a
DEF written from the routed database, is 157.7 um long (M2 19.1, M3 17.3,
M4 28.3, M5 64.9, M6 8.6, M7 19.5 um), 2.2 times its extent, and runs partly
on M2 and M3 although clocks are given M4 to M7 in global routing; the entry
18 gate's net, whose registers arrive first, is 72.0 um long. Why the
stash's clock nets detour in that region is the next cause to find.

3. Two ECO rounds with leaf splitting (run ``e5``)
-------------------------------------------------

Commit c5375cf also runs the ECO stage in rounds (the Makefile's
``ECO_ROUNDS`` = 2), each round a session of its own: round 1 starts from
the routed block and writes ``eco_1.odb``, round 2 starts from it and
writes ``eco.odb``. The last round repairs hold with a 10-ps margin in
place of 5 ps, since a second round at 5 ps (run ``e4``) had still lost
about 5 ps of hold to rerouting. A leaf still above 55 ps at SS on the
extraction becomes a BUFx24 as before, and a BUFx24 leaf still over it
now hands half its sinks to a second BUFx24 (the tree stage's procedure),
since the third round's landing run kept seven stash clock pins over the
limit below BUFx24 leaves with 20 and 21 sinks.

Run ``e5`` ran both rounds with the new scripts on the landing run's routed
block of 2b33eee (old tree). Its first try of round 2 stopped at once:
round 1 had written its database under a net's name, because the port-buffer
loop reuses the variable that held the output stage's name. The variables
were renamed (``eco_input``, ``eco_output``) before commit c5375cf, the
database was given its name by hand, and round 2 ran from it::

    eco_1.log: balance  11 leaves made BUFx24, 0 leaves split, above 55.0 ps
    eco_1.log: timing  repaired     7.3 min  setup WNS    -8.6 ps TNS      -8.6 ps ... hold WNS     6.6 ps (slow)     5.0 ps TNS      0.0 ps (fast)
    eco_1.log: timing  eco         75.7 min  setup WNS   -47.5 ps TNS    -651.2 ps ... hold WNS     8.1 ps (slow)   -11.9 ps TNS    -16.8 ps (fast)
    eco_2.log: balance  1 leaves made BUFx24, 8 leaves split, above 55.0 ps
    eco_2.log: timing  repaired     5.8 min  setup WNS   -31.2 ps TNS     -31.2 ps ... hold WNS    10.5 ps (slow)    10.0 ps TNS      0.0 ps (fast)
    eco_2.log: eco  3435 nets changed
    eco_2.log: timing  eco         53.7 min  setup WNS   -50.2 ps TNS    -150.4 ps ... hold WNS    11.4 ps (slow)    -1.4 ps TNS     -2.8 ps (fast)

Round 1 at 6 threads gave exactly the landing run's ECO figures at 8
threads (-47.5 ps, -651.2 ps, -11.9 ps, -16.8 ps). After round 2, setup TNS
fell from -651 to -150 ps with the worst path unchanged (the SRAM parity
path, which this block's old tree still clocks late), hold at FF went from
-11.9 to -1.4 ps (three stash scan inputs below a leaf split in that round),
and the clock pins over 55 ps at SS fell from 62 on the routed block to 22
(worst stash pin 63.4 ps, against 68 after one round). The seven data-slew
pins of the old tree's 160-um net stay, since the ECO stage does not touch
the tree's upper levels. Detailed routing took 14 and 10 passes, and the
rounds 76 and 54 minutes at 6 threads.

Run ``e6`` started the same two rounds at 6 threads (cores 8 to 13) on
``x2``'s routed block, which the landing run's routing stage reproduced
exactly (section 4). Its round 1 gave the landing run's round-1 figures to
the tenth of a picosecond, and it was stopped in round 2 to leave the
machine to the landing run. On its round-1 block (read by the diagnostic
script) ``clk_core`` spread over 80.3 ps (461.7 to 541.9 ps), and the
worst setup endpoint (-57.8 ps, ``s5_side_flags[12]``) lay behind a
26-load net whose rerouted wire gave one load 172.7 ps.

4. Landing run
--------------

The landing run began as one ``make signoff RECORD=--record`` from a clean
checkout at commit c5375cf, with ``build/`` a new empty folder, at 8
threads pinned to cores 0 to 7. Its stage runs are named ``*_rtl7_land4``
in ``runs/runs.csv``. It did not run uninterrupted to the end:

- Synthesis, floorplan, placement, tree and routing reproduced run ``x2``
  exactly (every timing line equal), so ``x2``'s figures in section 2 are
  this run's as well.
- ECO round 1 ended at 18:15 (41 minutes); round 2 stopped at its start
  (18:20) on RSZ-3006: ``repair_design`` could not put a buffer before the
  SE pin of a clock gate, which the tree stage had made dont-touch::

      [WARNING ODB-1211] InsertBufferBeforeLoads: Load pin 'u_core.u_issue.u_clock_gate.u_icg/SE' is dont_touch. Cannot insert a buffer.
      [ERROR RSZ-3006] Failed to insert buffer before loads for net net11040

- ``make signoff``'s sign-off step then asked for the final block again,
  which started the ECO stage over from round 1; that second pass was
  stopped by hand at 18:56.
- Commit 74f16ef lifts the flag for ``repair_design`` and hold repair and
  keeps it for setup repair alone, and adds ``ECO_FIRST_ROUND``, which
  starts the stage at a later round from the database that the round
  before wrote (it is part of the stage's hash). The clone was advanced to
  74f16ef and ``ECO_FIRST_ROUND=2 make signoff RECORD=--record`` run in it
  from 18:57: ECO round 2 from round 1's database of 18:15, then the final
  stage, the whole sign-off, the own checks and the views. Round 1 itself
  had run with the flag set throughout.

The final block is therefore not the result of one uninterrupted ``make
signoff`` from a clean checkout: its stages up to ECO round 1 are from the
clean checkout at c5375cf, and the rest from the same clone at 74f16ef.

==================  ===========  ==============================================
Stage               Finished     Notes
==================  ===========  ==============================================
start               15:58
synthesis           15:59
floorplan           15:59        die 361.263 x 120.421 um, the frozen outline
placement           16:10
tree                16:22        balanced 440.7 to 489.6 ps on estimates;
                                 setup +30.5 ps, hold +1.6 ps at FF
global route        17:00        setup -24.8 ps, hold -35.3 ps at FF after
                                 repair, no overflow
detailed route      17:35        no router violation, every net with wires
ECO round 1         18:15        41 minutes
ECO round 2         18:20        stopped on RSZ-3006 (above)
resumed at 74f16ef  18:57
ECO round 2        19:38        41 minutes, 13 detailed-routing passes
final, GDS          19:42
==================  ===========  ==============================================

The ECO stage's lines (round 1 from the first pass's log, round 2 from the
resumed run)::

    eco  round 1 of 2, from route to eco_1
    timing  routed       2.3 min  setup WNS   -52.5 ps TNS   -4124.6 ps ... hold WNS   -23.7 ps (slow)   -35.6 ps TNS   -164.1 ps (fast)
    balance  16 leaves made BUFx24, 4 leaves split, above 55.0 ps
    timing  repaired     5.4 min  setup WNS     3.0 ps TNS       0.0 ps ... hold WNS    11.7 ps (slow)     5.0 ps TNS      0.0 ps (fast)
    eco  1900 nets changed
    timing  eco         40.9 min  setup WNS   -57.8 ps TNS    -301.7 ps ... hold WNS     7.1 ps (slow)    -3.3 ps TNS     -6.4 ps (fast)
    eco  round 2 of 2, from eco_1 to eco
    balance  4 leaves made BUFx24, 3 leaves split, above 55.0 ps
    timing  repaired     5.7 min  setup WNS     2.9 ps TNS       0.0 ps ... hold WNS    18.1 ps (slow)    10.0 ps TNS      0.0 ps (fast)
    eco  3038 nets changed
    timing  eco         41.2 min  setup WNS   -31.8 ps TNS    -450.8 ps ... hold WNS    15.9 ps (slow)    -5.4 ps TNS     -5.4 ps (fast)
    eco  extracted: 3 slew and 0 load violations

Read by the diagnostic script on the ECO stage's extraction, ``clk_core``
spreads over 80.4 ps at SS (registers 461.0 to 541.5 ps, SRAMs 469.1 to
505.6 ps), 14 clock pins stay above 55 ps at SS (the two key-bank SRAM
pins whose buffers stand 41 and 52 um away, 92.0 and 73.7 ps, and stash
registers up to 57.7 ps), and the worst setup endpoints are
``u_issue.s3_op[154]`` (-31.8 ps), relocation entries (-26.0 ps) and
``s5_side_flags[12]`` (-24.4 ps); hold misses at FF on one stash scan
input (-5.4 ps).

The whole sign-off of the final block (``make signoff``'s step, with
``--record``), with the pending rows' texts cut::

    FAIL  clocks       16 of 17 items passed
            fail pending/*: nothing fails under the pending row ivy_sft:clocks: remove the row
    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 3 pins over; worst place8965/A 0.4268 ns (at most 0.32), _44595_/B2 0.4205 ns (at most 0.32)
            fail slew/func/TT: 2 pins over; worst place8965/A 0.4097 ns (at most 0.32), _44595_/B2 0.4033 ns (at most 0.32)
            fail slew/func/FF: 2 pins over; worst place8965/A 0.4028 ns (at most 0.32), _44595_/B2 0.3962 ns (at most 0.32)
    OPEN  slack        36 of 39 items passed
            fail setup/func/SS: -0.031785 ns (at least 0), u_core.u_walker.retry_select[13]$_SDFF_PP0_/QN to u_core.u_issue.s3_op[154]$_DFF_P_/D; 34 of 18955 endpoints miss, by 0.4508 ns in all
            fail hold/func/FF: -0.005432 ns (at least 0), u_core.u_stash.entry[3262]$_DFF_P_/QN to u_core.u_stash.entry[2352]$_DFF_P_/SI; 1 of 18953 endpoints miss, by 0.005432 ns in all
    SIGNOFF FAIL ivy_sft (not signed off): 25 passed; failed: clocks; open: slack, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(mode ``shift`` repeats the slew and FF hold lines). The clock-pin slew at
TT now passes on every pin, so the pending row ``ivy_sft:clocks`` covered
nothing and sign-off failed the class on the stale row; the row is removed
in the commit that records this run. DRC, LVS, routing, the power grid, IR
drop (2.10%, 14.7 mV), power (111.2 mW), placement, macros, equivalence,
crossings, the constraint checks, gate simulation, bench, coverage,
mutants and the die-area goal passed; the port-register skew passes at
19.6 ps, and sign-off's own clock-skew figure reads 75.6 ps.

==============================  ==========================  ==========================
Class                           Third round's landing       This landing run
==============================  ==========================  ==========================
Setup at SS                     -47.5 ps, 82 endpoints      -31.8 ps, 34 endpoints
Setup TNS at SS                 -651 ps                     -451 ps
Hold at FF                      -11.9 ps, 4 endpoints       -5.4 ps, 1 endpoint
Clock-pin slew at TT            65.6 ps, 7 pins             passes
Data slew at SS                 340 ps, 7 pins (clock)      427 ps, 3 pins (signal)
Port-register skew at SS        23.6 ps                     19.6 ps
IR drop, power                  2.10%, 111.0 mW             2.10%, 111.2 mW
==============================  ==========================  ==========================

The own checks on the final block (``make final-checks``): four-state
simulation, scan shift (9 chains), SLVT share (8.71% final), power share
(M6 16.95%, M7 26.36%) and GDS layers (871,818 shapes on 39 layers, none
above M7) pass, and the floorplan check passes; the ``clk_core`` skew fails
at SS by 0.4 ps::

    clock_skew  slow min  461.0 ps  max  541.5 ps  skew   80.4 ps  sinks 8729 of 8729  FAIL, limit 80 ps
    clock_skew  fast min  280.4 ps  max  351.0 ps  skew   70.6 ps  sinks 8729 of 8729  PASS, limit 80 ps
    clock_skew  slow latest    541.5 ps  ( 149.84,   97.88) um  clknet_4_7_0_u_core.u_stash.g_entry[23].gated_clk u_core.u_stash.entry[4310]$_DFF_P_/CLK

Against the third round's landing run the skew fell from 115.7 to 80.4 ps
at SS and from 116.3 to 70.6 ps at FF. The latest sinks are the registers
below the stash entry 23 and 15 gates (section 2), the earliest at SS
those below the stash entry 18 gate.

``make views`` wrote the GDS, LEF, netlist, SPEF and Liberty at SS, TT and
FF and the SDC of both modes from the final block, each corner in a session
of its own, and ``make views-check`` read each back::

    views_check  lef     ivy_sft: class BLOCK, 361.263 x 120.421 um
    views_check  lib slow     leakage 2.3533 mW, mean clock-to-output 440.8 ps over 108 outputs
    views_check  lib fast     leakage 1.7284 mW, mean clock-to-output 266.7 ps over 108 outputs
    views_check  sta func  sign-off report -31.8 ps, views -31.8 ps, difference -0.00 ps (tolerance 1.0)
    views_check  gds     gds_layers  PASS 871818 shapes on 39 layers, none above M7
    views_check  PASS

The resumed ``make signoff`` ended at 20:13 after 76 minutes with exit
status 2, its summary listing the sign-off and own-check steps as failed::

    failed steps: signoff own-checks
    signoff: 4 passed, 2 failed

``signoff run --release`` was not run on this block; release 1.0 stays the
last release, and the integration notes still describe its block (the
mean clock-to-output at SS rose from 396.4 to 440.8 ps with the tree's
insertion delay).

The routing stage's ``repair_design`` and hold repair still run with the
clock gates dont-touch (74f16ef changed the ECO stage only, so as not to
rebuild the routed block). They passed on this placement; on another they
could stop on RSZ-3006 as ECO round 2 did.
