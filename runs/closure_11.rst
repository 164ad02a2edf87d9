Closure, eleventh round: landing runs of the trim at commit 6ba1b01
===================================================================

The tenth round ended with a whole pass on the preview ``p21``
(*Closure, tenth round*, section 6) and no landing run of its flow. Commit
420ae6e holds that flow unchanged and takes the project's own skew row out
of ``signoff/pending``. Two landing runs were made of it, each one
``make signoff RECORD=--record`` in a clean clone with ``build/`` a new
empty folder, at 8 threads: ``land20`` on cores 0 to 7 and ``land21`` on
cores 8 to 14, started 13 minutes later.

1. Landing run ``land20``
-------------------------

``land20`` ran without a break in 205 minutes (08:32 to 11:57 UTC), with
``make signoff`` ending rc 0. Its ``route.odb`` is byte-identical to
``land14``'s, and the DEF of its ``eco.odb`` (``write_def`` in a session of
its own) to ``land14``'s. The trim kept the same swaps as ``p21``::

    trim  swaps kept: clock_slow 113 clock_fast 12 setup 66 skew_setup 4 hold 18 hold_clock 5 hold_launch 2
    timing  trimmed     19.6 min  setup WNS     3.8 ps TNS       0.0 ps (slow)   182.3 ps (fast)  hold WNS     4.0 ps (slow)     1.2 ps TNS      0.0 ps (fast)

Its whole sign-off and own checks::

    SIGNOFF PASS ivy_sft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock_skew  slow min  439.4 ps  max  518.9 ps  skew   79.5 ps  sinks 8729 of 8729  PASS, limit 80 ps
    clock_skew  fast min  264.4 ps  max  330.7 ps  skew   66.3 ps  sinks 8729 of 8729  PASS, limit 80 ps
    slvt_share  PASS SLVT 9.65% of instances, within 32%
    signoff: 6 passed, 0 failed

Floorplan, four-state simulation, scan shift, SLVT share, power share, GDS
layers, views and views check passed. The record check does not apply in a
run that writes the record. ``runs/signoff.csv`` is this run's record.

The figures against the last landing run:

==========================  =============  =============
Figure                      ``land17``     ``land20``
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

Every figure equals ``p21``'s. The block is release 1.3 (*Release 1.3
run*).

2. Repeat run ``land21``
------------------------

``land21`` (same commit, cores 8 to 14) ran in 222 minutes and ended rc 0
with ``SIGNOFF PASS ivy_sft: 28 passed`` and the same skew lines. Its
``route.odb`` is byte-identical to ``land14``'s, and the figures of its
sign-off report equal ``land20``'s, except the bench's simulation time
(4.393 s against 4.416 s). The GDS files differ in their header's time
stamp, and were not compared further.

3. Not run or not met
---------------------

- The margins are thin: 0.5 ps of skew at SS, 1.2 ps of hold at FF and
  3.8 ps of setup at SS. Any change ahead of the trim moves them.
- The layout picture in ``runs/`` is still the one of ``land17``; no
  picture was drawn from ``land20``'s block.
- The GDS files of ``land20``, ``land21`` and ``p21`` were compared only
  byte for byte, and differ in their headers.
