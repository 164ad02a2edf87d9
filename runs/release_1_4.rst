Release 1.4 run
===============

Release 1.4 is the final block of landing run ``land24`` (*Closure,
twelfth round*, section 4), the first block of the RTL of commits c272b2e
and e6bfd99, which mend the idle limit and the reset assertion. Its stages
up to the ECO stage come from ``land23`` (``make signoff`` in a clean
checkout of commit e6bfd99 at 8 threads, resumed at the ECO stage's
second round), and the trim, fill, GDS and views from ``land24`` (clean
checkout of commit 8a8fe17, starting at the trim from a copy of
``land23``'s build folder). Run ``so24`` (section 5 of the closure record)
is ``make signoff RECORD=--record ECO_FIRST_ROUND=2`` on that build folder
in a clean checkout of commit ff3b18c, which adds ``patience = 3`` to the
sign-off configuration. It rebuilt nothing, passed every step (52
minutes, rc 0) and renewed the recorded figures::

    SIGNOFF PASS ivy_sft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``signoff run --release`` then ran once in the same clone, on cores 1 to
14 (17:00 to 17:39 UTC on 29 December, rc 0)::

    SIGNOFF PASS ivy_sft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed, ``clk_core`` skew included
(77.0 ps at SS, 77.6 ps at FF, limit 80 ps). The figures of both releases
are listed below.

==========================  ============================  ============================
Figure                      Release 1.4 (``land24``)      Release 1.3 (``land20``)
==========================  ============================  ============================
setup at SS, TT, FF         +10.4, +127.8, +179.2 ps      +3.8, +132.1, +182.3 ps
hold at SS, TT, FF          +6.4, +8.2, +1.5 ps           +4.0, +5.0, +1.2 ps
mode shift setup at SS      +642.4 ps                     +663.8 ps
clock-pin slew at TT        48.4 ps (limit 60 ps)         53.4 ps
port-register spread, SS    18.8 ps                       23.1 ps
``clk_core`` skew, SS, FF   77.0, 77.6 ps                 79.5, 66.3 ps
IR drop                     2.09% (14.6 mV)               2.11% (14.7 mV)
power at TT                 111.3 mW                      111.4 mW
placed cells                57,144                        59,051
die area                    43,503.7 um2                  43,503.7 um2
DRC, router violations      0, 0                          0, 0
==========================  ============================  ============================

Not met or not run: no block of this RTL comes from one uninterrupted
``make signoff``, the margins are thin (3.0 ps of skew at SS, 1.5 ps of
hold at FF), and the views' GDS holds no SRAM layout, since the kit has
none.
