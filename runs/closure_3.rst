Closure, third round: the ECO stage's routing and estimate
==========================================================

The runs of sections 1 to 5 were made on the routed database of the second
round's landing run (``route_rtl7_land``, commit d3d07ff, frozen outline;
``runs/closure_2.rst``, section 7), or on a result of them (run ``e4``),
each in a build folder of its own, at 4 or 6 threads pinned to cores of
their own and with address-space randomization off, while the landing runs
used cores 6 to 13. They decided
commits 5197e58 and 2b33eee. The landing run of this round is recorded in
section 7.

1. Why the incremental global route left nets without guides
-------------------------------------------------------------

The second round's landing run stopped in its ECO stage on 721 nets without
guides after the incremental global route, and the stage then routed the
block globally afresh, which moved the clock nets (an SRAM clock pin 58 ps
later). The stage made its edits (leaf buffer swaps, port buffers, repair)
first, then started the incremental global route and disconnected and
reconnected one pin of each changed net, so that the router would take the
net up.

Run ``grt`` tested that order on the routed block with four nets: a buffer
added before ``global_route -start_incremental`` (net ``tn_t2``), a buffer
added after it (``tn_t1``), a net whose wires and guides were removed before
the start (``_00024_``) and a net whose wires alone were removed
(``_00074_``). Each net was reconnected as the stage did, then
``global_route -end_incremental``::

    [INFO GRT-0009] rerouting 2 nets.
    test t1new tn_t1 guides 7 wire 0
    test t1old _00124_ guides 17 wire 0
    test t2new tn_t2 guides 0 wire 0
    test t2old _00049_ guides 20 wire 0
    test t3 _00024_ guides 0 wire 0
    test t4 _00074_ guides 12 wire 0

Only the buffer added inside the incremental window and the net that it
split were routed. Reconnecting a pin did not mark a net for the router, and
a net that lost its guides before the start stayed without them; a net
that kept its old guides kept them. The landing run's repair and port
buffers had created 61 + 21 + 634 + 5 = 721 buffers (slew, setup, hold and
port buffers in its log), one new net each, before the start: the 721
nets. The ECO stage now starts the incremental global route before its
first edit, so that the router sees every edit, and it fails on a net
without guides instead of routing the block afresh (commit 5197e58).

2. The estimate of the changed nets
-----------------------------------

Repair on the extracted block times the nets that it changes on a placement
estimate. In the release block's ECO run (``ecox5``, second round) the
repaired setup of +5.6 ps read -38.2 ps once routed and extracted. Run
``cal`` compared the wire capacitance that ``report_net`` gives at SS for
every 25th signal net of the routed block, once on the placement estimate
and once on the extraction:

=======================  ======  =========================
Estimated wire cap       Nets    Extracted / estimated
=======================  ======  =========================
under 0.5 fF             1,296   0.974
0.5 to 1 fF              226     1.058
1 to 2 fF                148     1.056
2 to 5 fF                141     1.151
5 fF and more            241     1.260
all                      2,052   1.213 (4,192 to 5,085 fF)
=======================  ======  =========================

The estimate with M3 as the signal layer read 1.366 overall, so the
platform's signal wire values are the nearer of the two. The longer nets,
which setup repair buffers and resizes, extract a quarter above their
estimate. The ECO stage now measures the ratio on the block it repairs
(every 20th signal net) and scales the estimate's signal capacitance per
unit length by it before repair; the resistance stays the platform's. On
the landing run's routed block the stage measured::

    eco  estimate calibrated on 2691 nets: wire capacitance 5268.7 fF estimated, 6313.5 fF extracted, signal capacitance scaled by 1.198

3. Detailed routing with the unchanged wires kept
-------------------------------------------------

Run ``e2`` was the ECO stage with only the changed nets' wires removed
before detailed routing, so that the other nets, the clock nets among them,
would keep their wires. Detailed routing's track assignment took up every
guide of the block again::

    [INFO DRT-0184] Done with 300002 vertical wires in 13 frboxes and 231175 horizontal wires in 5 frboxes.
        Completing 40% with 1358250 violations.
        Completing 60% with 2202405 violations.

at 17 GB of memory, against 12,310 and 25,029 violations at the same points
of the first pass with every wire removed (run ``e1``, section 4). The run
was stopped. Together with the DRT-1231 stop of run ``ecor`` (second round,
section 2), this leaves detailed routing along the kept guides with every
wire removed, which the ECO stage keeps.

4. Where the changed nets are routed
------------------------------------

Run ``e1`` was the ECO stage of commit 5197e58 (incremental global route
started before the first edit, estimate calibrated, every wire removed
after the incremental global route) on the same block, at 6 threads::

    timing  routed       2.0 min  setup WNS   -76.6 ps ... hold WNS   -20.9 ps (slow)   -16.5 ps
    timing  repaired     5.2 min  setup WNS    -8.1 ps ... hold WNS     6.0 ps (slow)     5.0 ps
    eco  2144 nets changed
    timing  eco         44.0 min  setup WNS   -96.2 ps ... hold WNS    -2.2 ps (slow)   -29.1 ps
    eco  extracted: 134 slew and 0 load violations

Every net got guides, but setup fell by 88 ps from the repaired figure. The
worst path (``u_select.s5_way_raw_hit[4]`` to ``u_egress.g_entry[7].next[37]``)
runs through ``wire21080``, a BUFx16f that repair added on a 25-load net.
Timed on the final block with the calibrated placement estimate and with
the extraction (run ``e1cmp``):

=========================  =============  ==============
net21079 (wire21080/Y)     Estimate       Extracted
=========================  =============  ==============
wire capacitance           26.0 fF        63.3 fF
delay to ``_57289_/Y``     133.8 ps       270.9 ps
=========================  =============  ==============

The new net was routed at more than twice its estimated length. When the
incremental global route starts on a block with wires, the router counts
every wire as an obstruction, so the changed nets were routed in what the
old wires left, and then every wire was removed anyway. The ECO stage now
removes the wires right after extracting the routed block, makes the guides
the router's usage (``estimate_parasitics -global_routing`` loads them),
and starts the incremental route after that (commit 2b33eee). With no wires
left to extract after the leaf swaps and port buffers, the edits are timed
on the routed block's extraction, with the changed nets estimated.

Run ``e3`` was that stage (commit 2b33eee) on the same block, at 6
threads::

    eco  estimate calibrated on 2691 nets: ... signal capacitance scaled by 1.198
    timing  routed       2.2 min  setup WNS   -76.6 ps TNS  -10871.3 ps ... hold WNS   -20.9 ps (slow)   -16.5 ps TNS   -566.1 ps (fast)
    timing  repaired     4.9 min  setup WNS    -8.1 ps TNS      -8.1 ps ... hold WNS     6.0 ps (slow)     5.0 ps TNS      0.0 ps (fast)
    eco  2144 nets changed
    timing  eco         47.5 min  setup WNS   -50.2 ps TNS    -448.1 ps ... hold WNS     3.1 ps (slow)   -11.7 ps TNS    -12.3 ps (fast)
    eco  extracted: 4 slew and 0 load violations

Detailed routing converged in nine passes (54,327 violations after the
first, none after the ninth), as the block's own routing did in ten. Against run ``e1``
the setup TNS fell from -19,125 to -448 ps, hold at SS passes and the slew
violations fell from 134 to 4. Against the second round's landing ECO
(fresh global route) setup went from -56.3 to -50.2 ps (TNS -2,761 to
-448 ps) and hold at FF from -64.5 to -11.7 ps.

The worst setup path is one the ECO stage does not change. It starts at the
SRAM ``u_way_t0_w1.u_key_bank`` and runs through the select stage's parity
tree (six XNOR2 levels, an OR4 and an OR3, two AO221) to
``u_select.s5_parity_error``. On the routed block before the stage it read
-44.4 ps (and the same tree from the action bank -75 ps, with that SRAM's
clock at 487.4 ps); after the stage -50.2 ps::

    clock network delay (propagated)   423.1 ps routed, 425.9 ps final   SRAM clk
    rd_out[99] (fakeram_256x128)       239.8 ps                          clock to output
    clock network delay (propagated)   357.9 ps routed, 360.6 ps final   s5_parity_error/CLK

The SRAM's clock arrives 65 ps after the capturing register's (late against
early arrival, 29 ps of which common-path pessimism removal gives back),
which is more than the miss. The path is bound by the clock tree (the SRAM
clock buffers stand 6 to 52 um from the pins and are fed over up to 197 um
of wire, section 7) and by the typical-only SRAM model's 240 ps clock to
output, not by the repair.

5. A second round
-----------------

With every net now guided after the incremental route, run ``e4`` ran the
same ECO stage again on run ``e3``'s final block (6 threads)::

    timing  routed       2.3 min  setup WNS   -50.2 ps TNS    -448.1 ps ... hold WNS     3.1 ps (slow)   -11.7 ps TNS    -12.3 ps (fast)
    timing  repaired     4.5 min  setup WNS   -17.1 ps TNS     -17.1 ps ... hold WNS     8.8 ps (slow)     5.0 ps TNS      0.0 ps (fast)
    eco  590 nets changed
    timing  eco         50.4 min  setup WNS   -53.5 ps TNS    -135.7 ps ... hold WNS     9.0 ps (slow)    -0.2 ps TNS     -0.2 ps (fast)
    eco  extracted: 4 slew and 0 load violations

Every net had guides after the second incremental route, where the earlier
stage's second round had left 1,426 nets without them
(``runs/closure_2.rst``, section 2). The second round took the hold at FF from -11.7
to -0.2 ps (one endpoint) and the setup TNS from -448 to -136 ps; the worst
setup path, the SRAM parity path of section 4, stayed (-53.5 ps), since
repair cannot shorten it. The round took 50 minutes at 6 threads. The
landing run of this round (section 7) was started before this result, with
one round; a second round is left for the next build.

6. Repeatability after the tree stage
-------------------------------------

Two clean runs of ``make signoff`` at 8 threads pinned to cores 6 to 13,
under ``setarch -R`` (run ``land2`` at commit 5197e58, stopped during
routing, and the landing run ``land3`` at commit 2b33eee; the two differ
only in the ECO stage), wrote byte-identical databases up to the tree
stage's repair::

    place.odb  land2 041480885874ff48  land3 041480885874ff48   (first 16 hex digits of SHA-256)
    tree.odb   land2 e1b1d4eaa6bbfcad  land3 e1b1d4eaa6bbfcad
    cts.odb    land2 dd7ffa66812bb11e  land3 dd7ffa66812bb11e

and their routing stages printed the same global-route timing lines
(setup -143.7 ps, hold -107.0 ps at FF after global routing; -82.6 ps and
-23.6 ps after repair). The routed databases were not compared, since run
``land2`` was stopped before detailed routing ended.

7. Landing run
--------------

The landing run built the block from a clean checkout at commit 2b33eee,
with ``build/`` a new empty folder, at 8 threads pinned to cores 6 to 13:
one uninterrupted ``make signoff RECORD=--record``. Its stage runs are
named ``*_rtl7_land3`` in ``runs/runs.csv``. Run ``e4`` (section 5) shared
the machine on cores 0 to 5 until 12:10.

==================  ===========  ==============================================
Stage               Finished     Notes
==================  ===========  ==============================================
start               10:27
synthesis           10:28        42,010 cells
floorplan           10:28        die 361.263 x 120.421 um, the frozen outline
placement           10:34
tree                10:44        setup +3.3 ps, hold -1.8 ps at FF
global route        11:08        setup -82.6 ps, hold -23.6 ps at FF after
                                 repair, no overflow
detailed route      11:40        no router violation, every net with wires
ECO                 12:40        61 minutes, one round
final, GDS          12:46
whole sign-off      13:06        SIGNOFF OPEN (below)
own checks          13:10        all pass but the clk_core skew
views               13:17        written, and read back by views-check
==================  ===========  ==============================================

The ECO stage::

    eco  estimate calibrated on 2691 nets: wire capacitance 5268.7 fF estimated, 6304.2 fF extracted, signal capacitance scaled by 1.197
    timing  routed       2.5 min  setup WNS   -75.7 ps TNS  -14965.7 ps ... hold WNS   -21.6 ps (slow)   -18.4 ps TNS   -555.5 ps (fast)
    timing  repaired     6.0 min  setup WNS    -8.6 ps TNS      -8.6 ps ... hold WNS     6.6 ps (slow)     5.0 ps TNS      0.0 ps (fast)
    eco  2200 nets changed
    timing  eco         61.1 min  setup WNS   -47.5 ps TNS    -651.2 ps ... hold WNS     8.1 ps (slow)   -11.9 ps TNS    -16.8 ps (fast)
    eco  extracted: 7 slew and 0 load violations

Detailed routing took 14 passes (54,134 violations after the first, 7 after
the twelfth and thirteenth, none after the fourteenth) and 50 minutes.

The whole sign-off of the final block (``make signoff``'s step, with
``--record``)::

    OPEN  electrical   7 of 13 items passed
            fail slew/func/SS: 7 pins over; worst clkbuf_macro_10/A 0.3396 ns (at most 0.32), clkbuf_macro_0/A 0.3396 ns (at most 0.32)
            fail slew/func/FF: 7 pins over; worst clkbuf_macro_10/A 0.3452 ns (at most 0.32), clkbuf_macro_0/A 0.3452 ns (at most 0.32)
    OPEN  slack        36 of 39 items passed
            fail setup/func/SS: -0.047539 ns (at least 0), u_core.u_way_t0_w1.u_key_bank.u_ram/rd_out[99] to u_core.u_select.s5_parity_error$_DFF_P_/D; 82 of 18955 endpoints miss, by 0.6512 ns in all
            fail hold/func/FF: -0.011916 ns (at least 0), u_core.u_stash.entry[26]$_DFF_P_/QN to u_reg_block.count_q[7]$_SDFF_PP0_/SI; 4 of 18953 endpoints miss, by 0.01679 ns in all
    OPEN  clocks       14 of 16 items passed
            fail slew/func/TT: 65.57 ps (at most 60), u_core.u_stash.entry[2145]$_DFF_P_/CLK; 7 of 8807 pins over
    PASS  goals        2 of 2 items passed
    SIGNOFF OPEN ivy_sft (not signed off): 25 passed; open: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, levels, faults, record

(the TT and mode shift lines repeat those shown). DRC, LVS, routing, the
power grid, IR drop (2.10%, 14.7 mV), power (111.0 mW), placement, macros,
equivalence, crossings, the constraint checks, gate simulation, bench,
coverage, mutants and the die area goal passed; the port-register skew
passes at 23.6 ps.

The seven data-slew pins are clock buffer inputs on one net, that of
``clkbuf_3_6_0_clk_core_regs``: the SRAM clock buffers ``clkbuf_macro_10``
and ``clkbuf_macro_0`` and five leaf buffers at the west end. Each SRAM's
clock buffer stands beside the macro on the row nearest its pin, because
the pins face the die edges; on the final block the buffers stand 6 to 52
um from the pins and their inputs are fed over 0.3 to 197 um of wire from
the register tree (``clkbuf_macro_10`` and ``clkbuf_macro_0`` over 161 and
160 um from ``clkbuf_3_6_0_clk_core_regs``). The SRAM clocks arrive from
389.7 to 492.0 ps at SS, the registers from 376.3 ps (mean 417.5 ps).

=============================  ==========================  ==========================
Class                          Second round's landing      This landing run
=============================  ==========================  ==========================
Setup at SS                    -56.3 ps, 214 endpoints     -47.5 ps, 82 endpoints
Setup TNS at SS                -2,761 ps                   -651 ps
Hold at SS and FF              -18.6 and -64.5 ps          passes and -11.9 ps
Hold endpoints at FF           627                         4
Clock-pin slew at TT           74.4 ps, 17 pins            65.6 ps, 7 pins
Data slew at SS                431 ps, 79 pins             340 ps, 7 pins
Port-register skew at SS       20.0 ps                     23.6 ps
clk_core skew, SS and FF       140.0 and 138.0 ps          115.7 and 116.3 ps
IR drop, power                 2.09%, 111.0 mW             2.10%, 111.0 mW
=============================  ==========================  ==========================

The own checks on the final block (``make final-checks``): four-state
simulation, scan shift (9 chains), SLVT share (13.33% synthesized, 9.03%
final), power share (M6 16.95%, M7 26.36%) and GDS layers (863,502 shapes
on 39 layers, none above M7) pass; the ``clk_core`` skew fails::

    clock_skew  slow min  376.3 ps  max  492.0 ps  skew  115.7 ps  sinks 8729 of 8729  FAIL, limit 80 ps
    clock_skew  fast min  233.9 ps  max  350.2 ps  skew  116.3 ps  sinks 8729 of 8729  FAIL, limit 80 ps

``make views`` wrote the GDS, LEF, netlist, SPEF and Liberty at SS, TT and
FF and the SDC of both modes from the final block, each corner in a session
of its own, and ``make views-check`` read each back::

    views_check  lef     ivy_sft: class BLOCK, 361.263 x 120.421 um
    views_check  lib slow     leakage 2.3526 mW, mean clock-to-output 396.4 ps over 108 outputs
    views_check  lib fast     leakage 1.7278 mW, mean clock-to-output 241.4 ps over 108 outputs
    views_check  sta func  sign-off report -47.5 ps, views -47.5 ps, difference +0.00 ps (tolerance 1.0)
    views_check  gds     gds_layers  PASS 863502 shapes on 39 layers, none above M7
    views_check  PASS

``make signoff`` ended after 2 h 50 min (13:17) with exit status 2, its
summary listing the sign-off and own-check steps as failed::

    failed steps: signoff own-checks
    signoff: 4 passed, 2 failed

``signoff run --release`` was not run on this block; release 1.0 stays the
last release.

8. Repeaters on long clock wires
--------------------------------

The data-slew miss of the landing run lies on the 160-um net of
``clkbuf_3_6_0_clk_core_regs``, which also carries the latest sinks (the
west-end leaves and two SRAMs). Run ``x1`` built the tree from the landing
run's placement with ``-distance_between_buffers 60`` added to
``clock_tree_synthesis``, so that the builder puts buffers along every
clock wire longer than 60 um, and ran the routing stage after it (6
threads, cores 8 to 13):

====================================  ======================  ======================
Point                                 Landing run             ``x1``
====================================  ======================  ======================
tree balanced (estimate, SS)          405.9 to 452.8 ps       483.9 to 556.2 ps
tree repaired: setup, hold FF         +3.3 ps, -1.8 ps        +2.1 ps, -49.2 ps
hold buffers at the tree stage        7,039                   22 (RSZ-0064)
global route: setup, hold FF          -143.7 ps, -107.0 ps    -88.3 ps, -58.3 ps
global route repaired: setup, hold    -82.6 ps, -23.6 ps      (stopped)
====================================  ======================  ======================

The repeaters made every clock path longer: the balanced insertion delay
rose by about 80 ps and its spread from 46.8 to 72.4 ps on the estimate,
and hold repair at the tree stage stopped after 22 buffers with RSZ-0064,
leaving hold at FF at -49.2 ps. Setup read 55 ps better after global
routing, but hold repair on the global routes was still running on 2,277
endpoints about 30 minutes in, and the run was stopped there, before detailed
routing. The setting acts on every clock wire, where the miss is on one
net; it was not committed. Buffering the west end's feed alone, or
facing the SRAM clock pins to the logic so that their buffers can stand
at the pins, are the candidates left.
