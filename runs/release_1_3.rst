Release 1.3 run
===============

Release 1.3 is the final block of landing run ``land20`` (*Closure,
eleventh round*, section 1): one uninterrupted ``make signoff
RECORD=--record`` from a clean checkout at commit 420ae6e at 8 threads
pinned to cores 0 to 7 (205 minutes, rc 0), then ``signoff run --release``
once in the same clone on the same cores (16 minutes, rc 0)::

    SIGNOFF PASS ivy_sft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every own check of ``make signoff`` passed, ``clk_core`` skew included
(79.5 ps at SS, 66.3 ps at FF, limit 80 ps).

==========================  =================================================
Figure                      Release 1.3 (``land20``)
==========================  =================================================
setup at SS, TT, FF         +3.8, +132.1, +182.3 ps
hold at SS, TT, FF          +4.0, +5.0, +1.2 ps (both modes)
mode shift setup at SS      +663.8 ps
clock-pin slew at TT        53.4 ps (limit 60 ps)
port-register spread, SS    23.1 ps
IR drop                     2.11% (14.7 mV) on VDD
power at TT                 111.4 mW
placed cells                59,051
die area                    43,503.7 um2
DRC, router violations      0, 0
==========================  =================================================

Not met or not run: the margins are thin (section 3 of the closure
record), and the views' GDS holds no SRAM layout, since the kit has none.
