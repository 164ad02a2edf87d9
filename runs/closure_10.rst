Closure, tenth round: the trim's hold clock step, early leaves, and landing runs
================================================================================

The ninth round left one hold miss on a stash scan hop and a ``clk_core``
spread of 91.3 ps at SS on the ECO database of the landing run ``land14``
(run ``p15``, ``runs/closure_9.rst``, sections 3 and 4). Since every stage
up to the ECO stage now repeats at 8 threads, that database is the one a
landing run of any later commit builds while the stages ahead of the trim
stay as they are, so each trim change of this round was first run on it
(runs ``p18`` and ``p19``, previews in a clean clone of the commit with
``land14``'s databases up to the ECO stage copied in, resumed at the
trim). Sections 1 to 4 record the trim and sign-off changes and their
first runs, sections 5 and 6 the previews of the trim that followed, with
a whole pass in ``p21``, section 7 the landing runs, among them ``land17``,
whose sign-off passed and whose block is release 1.2, and section 8 what
was not run or not met.

1. The hold clock step on the two clocks' own buffers (commit 9daccc7, run ``p18``)
-----------------------------------------------------------------------------------

In ``p15`` the hold path ``u_core.u_stash.entry[2482]/QN`` to
``entry[3416]/SI`` is a bare wire, so the trim could mend it only by its
clocks. Its capture branch below gate ``g_entry[18]`` (the split leaf
``clkbuf_eco_2_split_22`` and the two buffers above it) was all SLVT
after three passes, and the fourth pass took the next buffer up,
``delaybuf_1_clk_core``, which also clocks the launch register: both
arrivals moved, and the pass was undone for hold at SS (5.7 to 2.9 ps,
still above the floor).

Commit 9daccc7 takes for each hold path under the floor the lowest buffer
that only the capture clock passes through (to SLVT), or else the lowest
that only the launch clock passes through (one threshold step slower). A
pass is undone only where setup at SS ends under zero and worse, or hold
at a corner under the floor and worse, which also removes the flaw listed
in the ninth round (a swap undone for setup under zero where setup was
under zero before it). Run ``p18`` on ``land14``'s ECO database (cores 8
to 13)::

    trim  hold clock pass 4: 1 paths under 1.0 ps, 0 capture clock buffers to SLVT, 1 launch clock buffers one step slower
    timing  hold clock 4  17.2 min  setup WNS     3.9 ps ...  hold WNS     5.7 ps (slow)    -4.8 ps TNS     -4.8 ps (fast)
    timing  hold clock 5  18.0 min  setup WNS     3.9 ps ...  hold WNS     4.1 ps (slow)    -0.8 ps TNS     -0.8 ps (fast)
    trim  hold clock pass 6 undone: setup and hold 3.9 -7.2 -1.5 ps against 3.9 4.1 -0.8 ps

The launch leaf ``clkbuf_4_5_0`` and the level-2 buffer ``clkbuf_2_1_0``
of gate ``g_entry[13]`` went to RVT; the gate's first buffer, which clocks
every register of that stash entry, put hold at SS at -7.2 ps and was
undone. Its sign-off at 9daccc7::

    FAIL  slack        37 of 39 items passed, 553 s
    SIGNOFF FAIL ivy_sft (not signed off): 28 passed; failed: slack; not applicable: frozen, antenna, rebuilt, levels, faults
    hold/func/FF: -0.000802 ns (at least 0), u_core.u_stash.entry[2482]$_DFF_P_/QN to u_core.u_stash.entry[3416]$_DFF_P_/SI; 1 of 18953 endpoints miss

2. Clock gates in the hold clock step (commit 4f6c122, runs ``h1`` and ``p19``)
-------------------------------------------------------------------------------

The next buffer of the capture branch is the clock gate
``u_core.u_stash.g_entry[18].u_clock_gate.u_icg`` (ICGx1, LVT), which the
flow keeps dont-touch so that setup repair leaves it alone. Its flavour
changes neither footprint, pins nor function. Run ``h1`` (one thread,
core 14) read ``p18``'s trimmed block with the trim's extraction, made that
gate SLVT and timed it again::

    timing  trimmed      1.1 min  setup WNS     3.9 ps ...  hold WNS     4.1 ps (slow)    -0.8 ps TNS     -0.8 ps (fast)
    timing  icg18_SL     2.2 min  setup WNS     3.9 ps ...  hold WNS     4.0 ps (slow)     1.2 ps TNS      0.0 ps (fast)

Commit 4f6c122 lets the hold clock step swap the gates on the two
branches, with the dont-touch flag lifted for the swap alone (also where
the second session applies the swaps). Run ``p19`` (cores 8 to 14) took
the gate in pass 4 and the two launch buffers in passes 5 and 6::

    timing  hold clock 4  18.2 min  setup WNS     3.9 ps ...  hold WNS     5.7 ps (slow)    -7.1 ps TNS     -7.1 ps (fast)
    timing  hold clock 6  19.8 min  setup WNS     3.9 ps ...  hold WNS     4.0 ps (slow)     1.2 ps TNS      0.0 ps (fast)
    trim  swaps kept: clock_slow 54 clock_fast 17 setup 117 skew_setup 4 hold 19 hold_clock 5 hold_launch 2
    trim  218 swaps applied to the routed database

Its whole sign-off at 4f6c122 passed::

    PASS  slack        39 of 39 items passed, 577 s
    SIGNOFF PASS ivy_sft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures, with ``p15`` before both changes:

==========================  =============  =============  =============
Figure                      ``p15``        ``p18``        ``p19``
==========================  =============  =============  =============
setup at SS                 +3.9 ps        +3.9 ps        +3.9 ps
hold at FF                  -9.1 ps        -0.8 ps        +1.2 ps
hold at SS                  +5.7 ps        +4.1 ps        +4.0 ps
clock-pin slew at TT        53.4 ps        53.4 ps        53.4 ps
``clk_core`` spread at SS   91.3 ps        91.3 ps        91.3 ps
verdict                     SIGNOFF FAIL   SIGNOFF FAIL   SIGNOFF PASS
==========================  =============  =============  =============

``p19`` also read IR drop 2.11%, 111.5 mW at TT, 59,051 placed cells and
0 DRC violations. It is a preview and not a landing run. Its own
``clk_core`` skew check failed at SS (91.3 ps).

3. The verdict match of ``make signoff`` (commit 94837bb)
---------------------------------------------------------

``p19``'s step summary marked the sign-off step failed although the
verdict was SIGNOFF PASS: the Makefile matched the whole last line against
``SIGNOFF PASS``, and sign-off prints the design's name and counts after
it. Commit 94837bb matches the start of the line (``^SIGNOFF PASS`` and a
space or the line's end). Run on saved logs, the match passes on ``p19``'s
and fails on ``p18``'s (SIGNOFF FAIL) and on a line ``SIGNOFF PASSED``.

4. Early leaves one step slower (commit b8657df, runs ``h2`` and ``h3``)
------------------------------------------------------------------------

The trim's clock step left ``p19`` at 91.3 ps of spread at SS with nothing
left to swap under its rules. The latest sinks (518.9 ps) hang below gate
``g_entry[16]``, whose path from the root also feeds sinks that are not
late, so no buffer on it has every sink late. The earliest (427.6 ps) are
walker and select registers on ungated leaves, and the step had left
leaves out, since a leaf's drive sets its sinks' clock-pin slew. Run
``h2`` (one thread, core 14) read ``p19``'s trimmed block: 123 sinks lie
within 10 ps of the earliest and 19 within 10 ps of the latest, and the 45
leaves under which every sink arrives more than 72 ps before the latest
held all sinks below 446.9 ps. Those 45 leaves one threshold step slower::

    h2 after: spread 79.5 early 439.4 late 518.9
    timing  leaves_slower   2.1 min  setup WNS     3.9 ps ...  hold WNS     4.0 ps (slow)     1.2 ps TNS      0.0 ps (fast)
    h3 register clock-pin slew at SS after: 55.777973 u_core.u_stash.entry[2693]$_DFF_P_/CLK

The worst register clock-pin slew at SS was 55.8 ps before and after
(run ``h3``). Commit b8657df lets the clock step take such a leaf one
step slower (SRAM leaves excepted); the clock-pin slew step that follows
gives a leaf back where a register goes over its limit. The change was
not previewed on its own; the landing run of section 5 is its first run
through the trim.

5. Early leaves through the whole trim (run ``p20``)
----------------------------------------------------

Run ``p20`` ran the trim alone at b8657df on ``land14``'s ECO database
(one core, core 14, at low priority). The clock step now ended at 79.5 ps
(``land14``'s routed block read 100.0 ps)::

    trim  clock pass 1: spread 100.0 ps at SS, 14 late buffers to SLVT, 94 early buffers to RVT
    balance  sinks 8729  439.4 to 518.9 ps  spread 79.5 ps
    trim  clock pass 2: spread 79.5 ps at SS, 0 late buffers to SLVT, 18 early buffers to RVT

but the setup step behind it stopped short. Its third capture pass took
setup from -5.5 to -0.2 ps and hold at SS from -6.7 to -10.3 ps, and was
undone for hold::

    trim  capture pass 3 undone: setup and hold -0.2 -10.3 -23.4 ps against -5.5 -6.7 -23.4 ps
    timing  trimmed     26.3 min  setup WNS    -5.5 ps TNS      -5.5 ps (slow)   182.3 ps (fast)  hold WNS     4.0 ps (slow)     1.2 ps TNS      0.0 ps (fast)

The hold steps that follow took hold at SS from -6.7 to +5.6 ps by slowing
data cells alone. A landing run of commit 94837bb (which holds b8657df)
would have ended on -5.5 ps of setup, so it was stopped (section 6).
Commit 6ba1b01 undoes a capture pass only where setup at SS gets worse, and
leaves hold to the steps that follow.

6. A whole pass on the preview (commit 6ba1b01, run ``p21``)
------------------------------------------------------------

Run ``p21`` ran ``scripts/signoff.sh`` at 6ba1b01 on ``land14``'s ECO
database (cores 8 to 14), from the trim on. The capture step now kept its
third and fourth passes, and the hold steps mended what they cost::

    timing  capture 3    7.8 min  setup WNS    -0.2 ps ...  hold WNS   -10.3 ps (slow)   -23.4 ps TNS    -78.3 ps (fast)
    timing  capture 4    8.7 min  setup WNS     3.8 ps ...  hold WNS   -10.3 ps (slow)   -23.4 ps TNS    -78.3 ps (fast)
    trim  swaps kept: clock_slow 113 clock_fast 12 setup 66 skew_setup 4 hold 18 hold_clock 5 hold_launch 2
    timing  trimmed     18.9 min  setup WNS     3.8 ps TNS       0.0 ps (slow)   182.3 ps (fast)  hold WNS     4.0 ps (slow)     1.2 ps TNS      0.0 ps (fast)

Every step of ``make signoff`` passed, in 53 minutes::

    SIGNOFF PASS ivy_sft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    clock_skew  slow min  439.4 ps  max  518.9 ps  skew   79.5 ps  sinks 8729 of 8729  PASS, limit 80 ps
    clock_skew  fast min  264.4 ps  max  330.7 ps  skew   66.3 ps  sinks 8729 of 8729  PASS, limit 80 ps
    signoff: 6 passed, 0 failed

==========================  =============  =============
Figure                      ``p19``        ``p21``
==========================  =============  =============
setup at SS                 +3.9 ps        +3.8 ps
hold at FF, SS              +1.2, +4.0 ps  +1.2, +4.0 ps
clock-pin slew at TT        53.4 ps        53.4 ps
port-register spread, SS    33.2 ps        23.1 ps
``clk_core`` skew, SS, FF   91.3, 70.5 ps  79.5, 66.3 ps
SLVT share, final block     9.74%          9.65%
power at TT                 111.5 mW       111.4 mW
IR drop                     2.11%          2.11%
verdict                     SIGNOFF PASS   SIGNOFF PASS
own checks                  skew fails     all pass
==========================  =============  =============

The margins are thin: 0.5 ps of skew at SS, 1.2 ps of hold at FF and
3.8 ps of setup at SS. ``p21`` is a preview in a clone that was given
another build's databases, not a landing run, so it does not meet the
closure's bar. Since the stages ahead of the trim repeat exactly at 8
threads, a landing run of 6ba1b01 should rebuild this block. None was
started in this round, because it could not end before this round had to
land (section 7).

7. Landing runs
---------------

Each landing run was one ``make signoff RECORD=--record`` in a clean clone
at its commit, with ``build/`` a new empty folder, at 8 threads.

``land16`` (commit 9daccc7, cores 0 to 7) was stopped in its route stage at
03:33 to take commit 4f6c122, once ``p18`` had shown that 9daccc7 would
end on -0.8 ps of hold. ``land18`` (commit b8657df, cores 8 to 14) was
stopped after 18 minutes to take commit 94837bb, and ``land19`` (commit
94837bb, cores 8 to 14) was stopped in its route stage once ``p20`` had
shown that its trim would end on -5.5 ps of setup. None of the three
decided anything else.

``land17`` (commit 4f6c122, cores 0 to 7) ran without a break:

==================  ========  ==========================================
Step                Finished  Notes
==================  ========  ==========================================
placement           0:08
tree                0:16
routing             1:10      ``route.odb`` byte-identical to ``land14``'s
ECO round 1         1:53
ECO round 2         2:38      DEF of ``eco.odb`` byte-identical to ``land14``'s
trim                2:56      the same 218 swaps as ``p19``
final, fill, GDS    3:00
whole sign-off      3:16
own checks, views   3:26
==================  ========  ==========================================

The DEF of each ECO database was written by ``write_def`` in a session
of its own and compared byte for byte. Its whole sign-off::

    SIGNOFF PASS ivy_sft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every figure in its report equals ``p19``'s (section 2): setup +3.9 ps at
SS, hold +1.2 ps at FF, +4.0 ps at SS and +5.0 ps at TT, clock-pin slew
53.4 ps at TT, port-register spread 33.2 ps at SS, IR drop 2.11%, 111.5 mW
at TT, 59,051 placed cells, no DRC or router violation. The record check
does not apply in a run that writes the record. The own checks::

    clock_skew  slow min  427.6 ps  max  518.9 ps  skew   91.3 ps  sinks 8729 of 8729  FAIL, limit 80 ps
    clock_skew  fast min  260.2 ps  max  330.7 ps  skew   70.5 ps  sinks 8729 of 8729  PASS, limit 80 ps
    slvt_share  PASS SLVT 9.74% of instances, within 32%
    gds_layers  PASS 882585 shapes on 39 layers, none above M7

Floorplan, four-state simulation, scan shift (9 chains), SLVT share and
power share passed. The step summary lists the sign-off step as failed
although the verdict passed (section 3), with the skew check::

    failed steps: signoff own-checks
    signoff: 4 passed, 2 failed

``land17`` is the first landing run whose whole sign-off passed; the
closure's bar is not met, since its own skew check fails. Its block is
release 1.2 (*Release 1.2 run*).

8. Not run or not met
---------------------

- No landing run has built commit 6ba1b01, whose preview ``p21`` passed
  every step. A landing run takes about 3 h 40 min at 8 threads and could
  not have ended before this round had to land.
- The skew, hold and setup margins of ``p21`` are 0.5 ps, 1.2 ps and
  3.8 ps. The flow repeats exactly, so they hold for a landing run of the
  same commit, but any change ahead of the trim moves them.
- ``p18``, ``p19``, ``p20`` and ``p21`` copied ``land14``'s stage logs
  with its databases, so their route and ECO logs are ``land14``'s.
- Change b8657df was first run through the whole trim in ``p20`` and not
  alone through sign-off; its effect on sign-off is seen only together
  with 6ba1b01 in ``p21``.
