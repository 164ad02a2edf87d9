Closure, ninth round: a repeatable route, and the landing run of e9d6852
========================================================================

The eighth round ended with a whole sign-off that passed on a block that no
landing run had built (run ``t5``, ``runs/closure_8.rst``, section 9) and
with the route stage listed as not repeatable. Section 1 records the cause
found for the second and the change that removes it (commit e9d6852);
section 2 the landing run of that commit (``land14``), which stopped in
the trim; section 3 the trim's fix (commit 6a11588) and its sign-off on
``land14``'s ECO database (run ``p15``, a preview); section 4 the cause of
``p15``'s two misses in the tree; section 5 the ECO change that follows
from it (commit 0b2a893) and its preview on ECO round 2 (run ``p16``).

A landing run of commit 3fabed1 (``land12``) was stopped at its route
stage to take commit e9d6852, and one of e9d6852 (``land13``) was stopped
during synthesis and started again as ``land14``; neither decided anything.

1. Detailed routing in a session of its own (commit e9d6852)
------------------------------------------------------------

The eighth round left the route stage listed as not repeatable
(``runs/closure_8.rst``, section 3): from byte-identical tree databases,
``land10`` and ``land11`` wrote different ``groute.odb`` and ``route.odb``.
This round read both ``groute.odb`` files back (run ``rep``, one thread,
cores 8 to 14). Their DEF, every net's guides and every pin's preferred
access points are identical; the files first differ at byte 29,623,567 of
71 MB, in data that neither DEF nor the guides carry. The two in-session
detailed routes part in the first pass, from 30% on::

    land10  Completing 30% with 12386 violations.  ...  [INFO DRT-0199]   Number of violations = 52898.
    land11  Completing 30% with 12389 violations.  ...  [INFO DRT-0199]   Number of violations = 52891.

Three new sessions then read a ``groute.odb``, ran the stage's antenna
check and repair and ``detailed_route`` with the stage's settings
(``-droute_end_iter 1``), at 8 threads under ``setarch -R`` on cores 8 to
14: runs ``A`` and ``B`` from ``land11``'s database, side by side, and run
``C`` from ``land10``'s. Their logs are identical, apart from times and
memory, through the first pass and as far as each was run into the
second (run ``A`` to 30% of it, run ``C`` to 60%)::

    A, B, C  Completing 30% with 12477 violations.
    A, B, C  Completing 100% with 44878 violations.
    A, B, C  [INFO DRT-0199]   Number of violations = 52868.
    A, C     Completing 30% with 43311 violations.

So the detailed router repeats from a saved database, and the two
``groute.odb`` files are the same for it; what did not repeat is the
detailed route run in the session that had globally routed and repaired
the block. The cause inside that session (state that global routing,
repair or the timer's threads leave behind) was not traced further.
Commit e9d6852 therefore ends the global half of the route stage, and the
repair and incremental global route of each ECO round, by saving the
database (``groute.odb``; ``eco_<round>_guided.odb``), and
``flow/scripts/droute.tcl`` routes it in detail in a new session, checks
antennas, unrouted nets and supply pins, saves the stage's output and
times its extraction.

The landing run of e9d6852 (``land14``, section 2) and a second build of
the same commit from ``land14``'s tree database on cores 8 to 14 (run
``shadow``, started 16 minutes later) then ran the new route stage side
by side. Their ``groute.odb`` files give the same DEF and guides (which
are also those of ``land10`` and ``land11``), both detailed routes passed
through the same violation counts (52,868 after the first pass, 17,742,
16,096, 1,556, 287, 72, 21, 17, 17, 13 and 0 after the last), and the two
``route.odb`` files are byte-identical (112,834,559 bytes). The route
stage now repeats at 8 threads.

The same held for the ECO stage's first round: ``land14``'s and
``shadow``'s ``eco_1_guided.odb`` give the same DEF and guides, their
detailed routes passed through the same counts (58,041 after the first
pass, 0 after the tenth), and ``eco_1.odb`` gives the same DEF (85.6 MB,
wires included) and the same timing on extraction::

    land14  timing  eco_1       34.2 min  setup WNS   -23.0 ps TNS    -154.9 ps (slow)   156.2 ps (fast)  hold WNS   -15.2 ps (slow)   -28.1 ps TNS   -229.4 ps (fast)
    shadow  timing  eco_1       38.0 min  setup WNS   -23.0 ps TNS    -154.9 ps (slow)   156.2 ps (fast)  hold WNS   -15.2 ps (slow)   -28.1 ps TNS   -229.4 ps (fast)

The ``.odb`` files of the two builds differ by 4 to 16 bytes in length
where their DEFs are equal; what those bytes hold was not read.

2. Landing run ``land14`` (commit e9d6852)
------------------------------------------

``land14`` was one ``make signoff RECORD=--record`` from a clean checkout
at commit e9d6852, started at 21:45, at 8 threads pinned to cores 0 to 7.
Placement and the tree database are byte-identical to ``land10``'s and
``land11``'s, and the route stage's global half gave the same timing to the
tenth of a picosecond; the new detailed-route session then routed to no
marker (33 min with its extraction; section 1). The stages' timing lines, on extraction from
the route on::

    timing  repaired    22.4 min  setup WNS   -87.4 ps TNS   -5272.5 ps (slow)   144.3 ps (fast)  hold WNS     9.2 ps (slow)    -7.1 ps TNS    -22.7 ps (fast)
    timing  route       33.0 min  setup WNS   -71.4 ps TNS   -9195.8 ps (slow)   109.0 ps (fast)  hold WNS     3.4 ps (slow)    -8.1 ps TNS   -230.1 ps (fast)
    timing  eco_1       34.2 min  setup WNS   -23.0 ps TNS    -154.9 ps (slow)   156.2 ps (fast)  hold WNS   -15.2 ps (slow)   -28.1 ps TNS   -229.4 ps (fast)
    timing  eco_2       36.2 min  setup WNS   -14.9 ps TNS     -14.9 ps (slow)   180.1 ps (fast)  hold WNS   -13.1 ps (slow)   -26.4 ps TNS    -93.4 ps (fast)

ECO round 1 inserted 138 and 66 hold buffers in its two repair passes and
changed 5,349 nets; round 2 made 4 leaves BUFx24 and split 28 (the 50-ps
limit of commit 8192253), inserted 53 hold buffers and changed 5,188 nets.
Both detailed routes ended with no marker (10 and 14 iterations, 30 and 32
min). Round 2's repair stood at hold -11.6 ps at FF on the extraction kept
through repair, and the route took it to -26.4 ps; setup at SS ended at
-14.9 ps on one endpoint.

The trim stage then stopped. Its clock, setup and capture steps took setup
at SS to +3.9 ps and its hold steps took hold at FF from -23.4 to -9.1 ps,
and in the fourth pass of the hold clock step (commit 7cb6ca8) it chose,
as the lowest capture clock buffer of a hold path, the stash clock gate
``u_core.u_stash.g_entry[18].u_clock_gate.u_icg``, which the flow keeps
dont-touch::

    timing  hold clock 3  16.1 min  setup WNS     3.9 ps TNS       0.0 ps (slow)   182.6 ps (fast)  hold WNS     5.7 ps (slow)    -9.1 ps TNS     -9.1 ps (fast)
    [ERROR ODB-0368] Attempt to change master of dont_touch instance u_core.u_stash.g_entry\[18\].u_clock_gate.u_icg
    Error: trim.tcl, 560 ODB-0368

``make signoff`` runs every step after a failure, and each later step
(sign-off, own checks, views) asks for the final block, so each ran the
trim again to the same stop. The run was stopped at 00:49, during the
floorplan check, 3 h 4 min in; it produced no final block, no sign-off
and no own check of the final block. The landing run of e9d6852 failed
at the trim stage.

3. Clock gates passed over in the trim (commit 6a11588, run ``p15``)
--------------------------------------------------------------------

Commit 6a11588 makes the trim refuse a dont-touch instance in a swap and
pass over it to the next buffer up when it picks a clock buffer; a run
that did not stop chooses as before. Since the route and ECO stages now
repeat and the trim is not their input, ``land14``'s ECO database is the
one that a landing run of 6a11588 would build. Run ``p15`` therefore ran
``make signoff`` at 6a11588 in ``land14``'s clone and build, which resumed
at the trim, on cores 8 to 14 (a clone advanced by one commit: a preview,
not a landing run). A landing run of 6a11588 (``land15``) was started at
00:49 and stopped ten minutes in, since its result would have come after
this round had to land and ``p15`` gives it.

The trim ran as in ``land14`` up to the stop, and its fourth hold clock
pass then took another buffer, which worsened hold at SS, and was undone::

    trim  hold clock pass 4 undone: setup and hold 3.9 2.9 -9.1 ps against 3.9 5.7 -9.1 ps
    trim  swaps kept: clock_slow 54 clock_fast 17 setup 117 skew_setup 4 hold 19 hold_clock 4
    timing  trimmed     17.1 min  setup WNS     3.9 ps TNS       0.0 ps (slow)   182.6 ps (fast)  hold WNS     5.7 ps (slow)    -9.1 ps TNS     -9.1 ps (fast)

Its whole sign-off::

    FAIL  slack        37 of 39 items passed, 371 s
    SIGNOFF FAIL ivy_sft (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

    hold/func/FF: -0.009085 ns (at least 0), u_core.u_stash.entry[2482]$_DFF_P_/QN to u_core.u_stash.entry[3416]$_DFF_P_/SI; 1 of 18953 endpoints miss
    hold/shift/FF: -0.009085 ns (at least 0), the same path; 1 of 18952 endpoints miss

Setup at SS +3.9 ps, hold +5.7 ps at SS and +5.2 ps at TT, clock-pin slew
53.4 ps at TT (met), IR drop 2.11%, power 111.5 mW at TT, 59,051 placed
cells. Own checks on its final block: floorplan, four-state simulation,
scan shift (9 chains), SLVT share (9.74%), power share (M6 16.95%, M7
26.36%) and GDS layers (882,380 shapes, none above M7) pass; the
``clk_core`` skew check fails at SS::

    clock_skew  slow min  427.6 ps  max  518.9 ps  skew   91.3 ps  sinks 8729 of 8729  FAIL, limit 80 ps
    clock_skew  fast min  260.2 ps  max  330.7 ps  skew   70.5 ps  sinks 8729 of 8729  PASS, limit 80 ps

The views were written and read back (steps views and views-check
passed), and ``make signoff`` ended after 50 minutes with::

    failed steps: signoff own-checks
    signoff: 4 passed, 2 failed

4. What the ECO stage leaves in ``land14``'s tree
-------------------------------------------------

The two misses come from the tree below two stash clock gates. Read on
``land14``'s ECO database (run ``sk``, extraction at SS):

* The latest sink, ``u_core.u_stash.entry[3049]`` at 527.7 ps (earliest
  427.8 ps, ``u_core.u_select.s4_victim[4]``), is reached through
  ``clkbuf_leaf_8_clk_core``, two delay buffers of the tree stage ahead of
  the clock gate ``g_entry[16]`` (``clkbuf_cts_delay_106``, 66.0 ps with
  its input wire, and ``clkbuf_cts_delay_95``, 20.5 ps), and a third
  below it (``clkbuf_cts_delay_244``, a BUFx4f feeding four of the gate's
  leaves, 46.4 ps). The tree stage placed those buffers from placement
  estimates to delay an early subtree; routed, the subtree is the latest.
  The trim's clock step stopped at 91.3 ps with nothing left to swap.
* The hold path captures at ``u_core.u_stash.entry[3416]``, below the
  split leaf ``clkbuf_eco_2_split_22``. Its feed, the level-2 buffer of
  gate ``g_entry[18]`` (a BUFx12f), drives 4 leaves and 9 split leaves
  (six from round 1, three from round 2) over 70 um, 61.7 fF at FF; at SS
  its loads see 109 to 123 ps of slew, 35 to 38 ps after its output. The
  launch register sits below gate ``g_entry[13]``, and the capture clock
  arrives 64 ps after the launch clock at FF.

Two remedies were measured on that database with the same extraction and
the changed nets estimated: making the five tree buffers whose loads see
more than 100 ps a BUFx24 moved the spread from 100.0 to 98.9 ps only, and
was not kept; taking out the 15 delay buffers of the tree stage whose
sinks all arrive more than 72 ps after the earliest moved it to 82.8 ps
(a second pass found none). Commit 0b2a893 adds the second to each ECO
round, ahead of the leaf limit.

5. Late delay buffers taken out (commit 0b2a893, run ``p16``)
-------------------------------------------------------------

Run ``p16`` is a preview of 0b2a893 on ECO round 2 alone: a clean clone
at 0b2a893 with ``land14``'s databases up to its round-1 ECO database
(``eco_1.odb``), the tree and route stamps renamed to the new hashes
(``clock_balance.tcl`` is an input of the tree stage, which does not call
the new procedure), and ``scripts/signoff.sh`` with ``ECO_FIRST_ROUND=2``
on cores 0 to 7, started at 01:23. A landing run of 0b2a893 would also
take the buffers out in round 1, so ``p16`` is not the block that it
builds. Round 2 took out 15 delay buffers and repaired as ``land14``'s
round 2 did::

    balance  sinks 8729  428.3 to 518.1 ps  spread 89.8 ps
    balance  15 late delay buffers taken out, beyond 72.0 ps
    balance  4 leaves made BUFx24, 28 leaves split, above 50.0 ps
    timing  re-read 2    8.5 min  setup WNS    20.1 ps TNS       0.0 ps (slow)   166.5 ps (fast)  hold WNS     1.1 ps (slow)   -11.6 ps TNS    -34.5 ps (fast)
    eco  4982 nets changed

The changed nets routed slower than their estimate. On extraction after
the route, setup at SS read -36.9 ps where ``land14``'s round 2 read
-14.9 ps, hold at FF -28.7 ps (-26.4 ps), and the trim started from a
spread of 99.8 ps at SS (100.0 ps in ``land14``), the latest sink at
528.1 ps::

    timing  eco_2       33.9 min  setup WNS   -36.9 ps TNS     -57.1 ps (slow)   162.2 ps (fast)  hold WNS   -15.8 ps (slow)   -28.7 ps TNS   -119.4 ps (fast)
    trim  clock pass 1: spread 99.8 ps at SS, 5 late buffers to SLVT, 50 early buffers to RVT
    trim  clock pass 3: spread 91.0 ps at SS, 0 late buffers to SLVT, 0 early buffers to RVT
    trim  hold clock pass 1 undone: setup and hold -10.5 8.8 -16.3 ps against -10.5 8.8 -19.6 ps
    timing  trimmed     16.6 min  setup WNS   -10.5 ps TNS     -10.5 ps (slow)   164.5 ps (fast)  hold WNS     8.8 ps (slow)   -19.6 ps TNS    -27.7 ps (fast)

Its whole sign-off, at 0b2a893::

    SIGNOFF FAIL ivy_sft (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults

    setup/func/SS: -0.010453 ns (at least 0), u_core.u_way_t0_w1.u_key_bank.u_ram/rd_out[91] to u_core.u_select.s5_parity_error$_DFF_P_/D; 1 of 18955 endpoints miss
    hold/func/TT: -0.007394 ns (at least 0), u_core.u_stash.entry[2482]$_DFF_P_/QN to u_core.u_stash.entry[3416]$_DFF_P_/SI; 1 of 18953 endpoints miss
    hold/func/FF: -0.019557 ns, the same path

Clock-pin slew was met (53.0 ps at TT). The run was stopped after its
sign-off, so its own checks and views did not run.

Against ``p15`` (setup +3.9 ps, hold -9.1 ps at FF, spread 91.3 ps after
the trim) the change made setup and hold worse and left the spread where
it was: taking the buffers out gained 17 ps of spread on the estimate and
none once routed. The change is withdrawn (the commit after 0b2a893
restores the ECO stage of 6a11588). The trim's hold clock step also undid
a swap that took hold at FF from -19.6 to -16.3 ps, since it undoes any
swap after which setup is under zero, even where setup was under zero
before it; that rule is listed, not changed.

A second preview of 0b2a893 on both ECO rounds from ``land14``'s routed
database (run ``p17``, cores 8 to 14), which would have been the block of
a landing run of 0b2a893, took out 17 delay buffers in round 1 and was
stopped during that round's detailed route once the change was withdrawn.
