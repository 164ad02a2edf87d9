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
previews; section 5 the landing runs.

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
