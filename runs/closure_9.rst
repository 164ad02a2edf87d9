Closure, ninth round: a repeatable route, and the landing run of e9d6852
=======================================================================

The eighth round ended with a whole sign-off that passed on a block that no
landing run had built (run ``t5``, ``runs/closure_8.rst``, section 9) and
with the route stage listed as not repeatable. Section 1 records the cause
found for the second and the change that removes it (commit e9d6852);
section 2 the landing run of that commit (``land14``).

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
