Closure, seventh round: a trim on the routed block, with no new route
=====================================================================

The sixth round's landing run (``land9``, commit 1902eb0;
``runs/closure_6.rst``, section 4) met every timing item and failed on two
things that its ECO stage could not see in time: data slew at FF on 14
loads of one net after the last route, and the ``clk_core`` skew own check
at SS (81.4 ps against 80 ps). Both, and most of the setup that each
reroute moved, are decided by the last detailed route, after which the
ECO stage changed nothing. Sections 1 and 2 were run on ``land9``'s
databases and decided commit 9d9153b, section 3 decided commit e72677a,
and section 4 (runs ``e12`` and ``e12b``, from ``land9``'s routed block)
decided commits bb7f941 and fa59cb7. Section 5 is the landing run of
commit 9d9153b, and section 6 the sign-off of run ``e12b``'s block.

1. Threshold-voltage swaps on the last route's extraction (run ``trim9``)
--------------------------------------------------------------------------

ASAP7's LVT, RVT and SLVT masters of a cell share footprint and pins, so a
swap between them changes no wire and needs no new route; only the GDS
changes. A new stage ``trim`` (``flow/scripts/trim.tcl``) between the ECO
stage and the final stage reads the ECO stage's database, extracts it as
sign-off does, and with swaps only:

1. clock tree: while the sinks spread over more than 72 ps at SS, every
   tree buffer whose sinks all arrive more than 72 ps after the earliest
   takes its SLVT twin, and every buffer above the leaves whose sinks all
   arrive more than 72 ps before the latest takes its RVT twin (a leaf's
   drive sets its sinks' clock-pin slew, so leaves are not slowed);
2. data slew: the driver of every net with a load over the limit at any
   corner takes its SLVT twin;
3. setup: the cells on the worst path of each endpoint under 10 ps at SS
   take their SLVT twins, in up to four passes;
4. hold: a swap of steps 1 to 3 on a hold path under 1 ps at either
   corner is undone (for a clock buffer: any swapped buffer on the clock
   paths of the path's two registers).

Each step reads the extraction again after its swaps. On ``land9``'s ECO
database (``eco.odb``), at 8 threads on cores 0 to 7, the stage's lines::

    timing  routed       2.1 min  setup WNS     4.3 ps TNS       0.0 ps (slow)   164.8 ps (fast)  hold WNS    23.4 ps (slow)     4.1 ps TNS      0.0 ps (fast)
    trim  routed: 14 pins over the slew limit
    balance  sinks 8729  434.3 to 515.8 ps  spread 81.4 ps
    trim  clock pass 1: spread 81.4 ps at SS, 10 late buffers to SLVT, 13 early buffers to RVT
    balance  sinks 8729  438.5 to 514.3 ps  spread 75.8 ps
    timing  clock        3.5 min  setup WNS    -1.6 ps TNS      -1.6 ps (slow)   164.0 ps (fast)  hold WNS    22.6 ps (slow)     4.1 ps TNS      0.0 ps (fast)
    trim  slew: place8050 to BUFx10_ASAP7_75t_SL
    trim  slew: 1 drivers to SLVT, 14 pins over the limit
    trim  setup pass 1: 3 endpoints under 10.0 ps at SS, 20 cells to SLVT
    timing  setup 1      5.8 min  setup WNS     1.0 ps TNS       0.0 ps (slow)   164.0 ps (fast)  hold WNS    16.4 ps (slow)     0.7 ps TNS      0.0 ps (fast)
    timing  setup 4      9.4 min  setup WNS     9.0 ps TNS       0.0 ps (slow)   164.0 ps (fast)  hold WNS    16.4 ps (slow)     0.7 ps TNS      0.0 ps (fast)
    trim  hold pass 1: 1 paths under 1.0 ps, 1 swaps undone
    timing  hold 1      10.7 min  setup WNS     9.0 ps TNS       0.0 ps (slow)   164.0 ps (fast)  hold WNS    22.6 ps (slow)     4.1 ps TNS      0.0 ps (fast)
    trim  swaps kept: clock_slow 13 clock_fast 10 slew 1 setup 33

The skew at SS fell from 81.4 to 75.8 ps, setup at SS rose from +4.3 to
+9.0 ps, and hold at FF stayed at +4.1 ps; the clock swaps cost 5.9 ps of
setup (the relocation stage's registers, now clocked earlier, capture the
worst paths), which the setup step took back. The earliest sinks now
arrive at 438.5 ps; a second clock pass found no buffer left to swap,
since the early sinks' remaining buffers are leaves or RVT already. The
SLVT driver left its net's 14 loads over the limit: the far loads stand
about 59 um from it, and the wire, not the driver, sets their slew. Data
slew therefore needs its margin before the last route (section 2).

2. Data slew margin in the ECO stage
------------------------------------

In ``land9`` the first ECO round mended 67 slew violations with
``repair_design -slew_margin 10`` on the routed extraction, and 8 stood
once rerouted; round 2 mended those 8, and its reroute left 14 new ones,
all on ``net8049``, whose wires had been extracted in both rounds (it
comes from placement's repair): it read under 288 ps before the last
route and 310.1 ps at SS, 330.4 ps at FF after it, so a full reroute moves
a long net's far-end slew by 15% or more. The stage now repairs slew with
a 20% margin (256 ps). The effect is judged in sections 4 and 5.

3. Hold left by the route (run ``trim9b``)
------------------------------------------

Steps 1 to 4 can only keep hold where the route left it; ``land8`` had
ended at -2.5 ps of hold at FF (``runs/closure_6.rst``, section 4), which
only a new route with buffers could mend so far. A fifth step now takes
each hold path still under the floor and moves its data cells, the
launching register included, one threshold step slower (SLVT to LVT, LVT
to RVT) where the cell's worst setup slack at SS exceeds 40 ps; clock
cells are left alone. On ``land9``'s ECO database, whose hold at FF was
+4.1 ps, the step was tried with the floor raised from 1 to 8 ps, at 4
threads on cores 11 to 14::

    trim  hold pass 2: 11 paths under 8.0 ps, 0 swaps undone
    trim  hold slowing pass 1: 11 paths under 8.0 ps, 11 cells one threshold step slower
    timing  slowed 1    11.8 min  setup WNS     9.0 ps TNS       0.0 ps (slow)   164.0 ps (fast)  hold WNS    22.6 ps (slow)     8.0 ps TNS      0.0 ps (fast)
    trim  hold slowing pass 2: 0 paths under 8.0 ps, 0 cells one threshold step slower

Eleven cells took hold at FF from +4.1 to +8.0 ps with setup unchanged at
+9.0 ps. The first try of the step stopped on a segmentation fault inside
OpenSTA's path expansion: it queried a pin's slack between two swaps,
which brought timing up to date and freed the paths still to be read. The
step now reads every path and every slack before its first swap. Steps 3
and 4 query no timing between their swaps. The step came after commit
9d9153b, so the landing run below does not have it.

4. The ECO stage and the trim on ``land9``'s routed block (run ``e12``)
-----------------------------------------------------------------------

Commit 9d9153b's ECO stage (both rounds) and trim stage, run from
``land9``'s routed database (``route.odb``) at 8 threads on cores 8 to 14,
beside the landing run of section 5. Round 1 found 128 slew violations
at the 20% margin where ``land9`` had found 67 at 10%, and added 130
buffers. Both reroutes then left no slew violation::

    timing  routed       2.7 min  setup WNS   -58.7 ps TNS   -6896.0 ps (slow)   102.0 ps (fast)  hold WNS     5.1 ps (slow)   -11.4 ps TNS   -153.5 ps (fast)   (round 1)
    [INFO RSZ-0034] Found 128 slew violations.
    timing  re-read 3   17.6 min  setup WNS    20.2 ps TNS       0.0 ps (slow)   184.4 ps (fast)  hold WNS     5.0 ps (slow)   -11.3 ps TNS    -58.7 ps (fast)
    timing  eco         70.6 min  setup WNS   -33.7 ps TNS    -437.4 ps (slow)   176.3 ps (fast)  hold WNS     8.0 ps (slow)   -10.1 ps TNS   -176.2 ps (fast)
    eco  extracted: 0 slew and 0 load violations
    [INFO RSZ-0034] Found 17 slew violations.   (round 2)
    timing  re-read 3   21.1 min  setup WNS    20.5 ps TNS       0.0 ps (slow)   184.8 ps (fast)  hold WNS     9.0 ps (slow)   -14.6 ps TNS    -74.5 ps (fast)
    timing  eco         79.6 min  setup WNS     8.4 ps TNS       0.0 ps (slow)   169.7 ps (fast)  hold WNS    21.9 ps (slow)     5.7 ps TNS      0.0 ps (fast)
    eco  extracted: 0 slew and 0 load violations

The trim then::

    balance  sinks 8729  433.6 to 515.5 ps  spread 81.9 ps
    trim  clock pass 1: spread 81.9 ps at SS, 8 late buffers to SLVT, 17 early buffers to RVT
    balance  sinks 8729  436.9 to 512.8 ps  spread 75.9 ps
    timing  clock        3.1 min  setup WNS     0.8 ps TNS       0.0 ps (slow)   169.6 ps (fast)  hold WNS    21.9 ps (slow)     5.7 ps TNS      0.0 ps (fast)
    trim  setup pass 1: 2 endpoints under 10.0 ps at SS, 10 cells to SLVT
    trim  setup pass 2: 1 endpoints under 10.0 ps at SS, 0 cells to SLVT
    timing  trimmed      4.3 min  setup WNS     4.1 ps TNS       0.0 ps (slow)   169.6 ps (fast)  hold WNS    21.9 ps (slow)     5.7 ps TNS      0.0 ps (fast)
    trim  0 pins over the slew limit (routed: 0)

On the flow's own extraction the block meets setup (+4.1 ps at SS), hold
(+5.7 ps at FF) and data slew, and the ``clk_core`` spread is 75.9 ps at
SS. The clock swaps cost 7.6 ps of setup, of which the setup step took
back 3.3 ps: the last endpoint under 10 ps has every cell of its worst
path in SLVT already. The same round-1 figures as ``land9`` up to the
first repair (-58.7 ps routed, +7.2 ps repaired) show that the two runs
share their routed block; they part at the slew repair.

The block of run ``e12`` then went through the final stage and the whole
sign-off (``signoff run signoff/ivy_sft.toml`` in a scratch checkout of
commit 9d9153b whose ``build/flow`` is run ``e12``'s folder; not a landing
run)::

    FAIL  routing      5 of 14 items passed, 1944 s
            fail rules/Min_Area/M2: 19520 in .../routing/violations.txt: _00007_ at 110.817 109.971 um, ...
            fail rules/Corner_Spacing/M4: 168 in .../routing/violations.txt: ...
            note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it
    FAIL  drc          2 of 7 items passed, 1482 s
            fail gds/wires: 7 wires, vias or pins of the database are missing from the GDS: on M2 at 152.754 12.843 um, ...
            fail rule/V1.M2.EN.2: 24679 of 'enclosure of V1 by M2 on one side : 5nm' at (184.55, 69.51) in ivy_sft, ...
    FAIL  lvs          6 of 7 items passed, 352 s
    FAIL  electrical   13 of 14 items passed, 922 s
            fail pending/*: nothing fails under the pending row ivy_sft:electrical: remove the row
    PASS  slack        39 of 39 items passed, 927 s
    SIGNOFF FAIL ivy_sft (not signed off): 25 passed; failed: routing, drc, lvs, electrical; not applicable: frozen, antenna, rebuilt, levels, faults

Timing passed at every corner in both modes: setup +4.1 ps at SS, +125.2
ps at TT, +169.6 ps at FF; hold +21.9 ps at SS, +14.3 ps at TT, +5.7 ps
at FF. Data slew passed at every corner, so electrical failed only on its
pending row, which now covers nothing. Sign-off's clock skew read 70.6 ps,
clock-pin slew at TT 56.1 ps, port skew 22.4 ps, IR drop 2.10%, power
111.4 mW; 59,710 placed cells, 8,533.6 um2 of cells.

Routing, DRC and LVS failed for one cause, which sign-off names: the trim
stage extracts the database and then writes it, and extraction drops the
router's patches (the small shapes that give a via its metal enclosure
and a short segment its minimum area). The final stage had always written
its database before extracting for that reason; the trim stage did not.
The 35 threshold swaps change no shape on M1 to M7: in the kit's LEF
views, each of the 212 LVT cells and its RVT and SLVT twins differ only in
the implant layers of their obstructions (all 424 pairs compared).

Commit bb7f941 therefore splits the trim stage: the session that extracts,
swaps and judges writes only the list of swaps that it kept, and a second
session applies that list to the ECO stage's database as the router left
it and writes ``trim.odb``. Run ``e12b`` repeated the trim on run
``e12``'s ECO database with that script (35 swaps, the same as ``e12``'s,
``trim  35 swaps applied to the routed database``), then the final stage,
then sign-off on routing, DRC and LVS alone (``--only``)::

    PASS  lvs          7 of 7 items passed, 200 s
    PASS  drc          3 of 3 items passed, 793 s
    PASS  routing      6 of 6 items passed, 515 s

and the own ``clk_core`` skew check on its final block::

    clock_skew  slow min  436.9 ps  max  512.8 ps  skew   75.9 ps  sinks 8729 of 8729  PASS, limit 80 ps
    clock_skew  fast min  272.4 ps  max  340.0 ps  skew   67.6 ps  sinks 8729 of 8729  PASS, limit 80 ps

5. Landing run ``land10`` (commit 9d9153b), stopped
---------------------------------------------------

One ``make signoff RECORD=--record`` from a clean checkout (``git clone``
into a new folder, ``build/`` a new empty folder under /var/cache) at
commit 9d9153b, at 8 threads on cores 0 to 7, started at 09:09. It is the
first landing run without ``optimize_mirroring`` in placement (commit
e45c4fe): its placement database was byte-identical to those of the two
``.ci/run`` runs at e45c4fe and 9d9153b, so placement now repeats. Its
placement therefore differs from ``land9``'s, and so does every later
stage. Stage lines::

    timing  repaired     9.5 min  setup WNS    -12.7 ps TNS      -12.7 ps (slow)  setup WNS    219.0 ps (fast)  hold WNS      9.3 ps (fast)   (placement)
    balance  sinks 8729  422.9 to 470.8 ps  spread 47.9 ps   (tree stage)
    timing  repaired    11.5 min  setup WNS    16.6 ps TNS       0.0 ps (slow)   210.8 ps (fast)  hold WNS     9.3 ps (slow)     4.2 ps TNS      0.0 ps (fast)
    timing  repaired    38.7 min  setup WNS   -87.4 ps TNS   -5272.5 ps (slow)   144.3 ps (fast)  hold WNS     9.2 ps (slow)    -7.1 ps TNS    -22.7 ps (fast)   (routing)
    timing  routed       3.2 min  setup WNS   -71.9 ps TNS  -11797.6 ps (slow)   129.8 ps (fast)  hold WNS     6.2 ps (slow)    -6.9 ps TNS    -95.8 ps (fast)   (ECO round 1)
    [INFO RSZ-0034] Found 138 slew violations.
    timing  re-read 1   10.5 min  setup WNS   -38.8 ps TNS   -1260.5 ps (slow)   184.3 ps (fast)  hold WNS   -23.2 ps (slow)   -25.5 ps TNS  -1280.4 ps (fast)
    eco  229 endpoints under the setup margin on extraction: 417 cells on their worst paths swapped to SLVT
    timing  re-read 3   18.8 min  setup WNS    10.5 ps TNS       0.0 ps (slow)   187.6 ps (fast)  hold WNS     2.0 ps (slow)   -12.3 ps TNS    -75.3 ps (fast)
    timing  eco         68.5 min  setup WNS   -23.5 ps TNS     -80.0 ps (slow)   151.5 ps (fast)  hold WNS     5.2 ps (slow)    -8.9 ps TNS    -50.1 ps (fast)
    eco  extracted: 11 slew and 0 load violations
    timing  routed       3.0 min  setup WNS   -23.5 ps TNS     -80.0 ps (slow)   151.5 ps (fast)  hold WNS     5.2 ps (slow)    -8.9 ps TNS    -50.1 ps (fast)   (ECO round 2)
    [INFO RSZ-0034] Found 17 slew violations.
    timing  re-read 1    9.8 min  setup WNS    15.3 ps TNS       0.0 ps (slow)   160.6 ps (fast)  hold WNS     4.7 ps (slow)   -11.7 ps TNS   -158.2 ps (fast)
    eco  7144 nets changed

Routing ended with no overflow and no router violation, 13 ps worse at
the routed extraction than ``land9`` (-71.9 against -58.7 ps). Round 1
ended routed at -23.5 ps of setup, -8.9 ps of hold at FF and 11 slew
violations. Round 2 reached +15.3 ps on the extracted view in its first
pass, which ends the passes (within 5 ps of the margin), and routed 7,144
changed nets. Its detailed routing then stopped converging: the
violations went 60,041, 20,904, 18,346, 2,258, 403, 100, 67, 61 and 55
over nine iterations, and the last three took 34, 12 and 20 minutes each
with their CPU time equal to their wall time, that is, on one thread
(the first took 13 minutes on eight). At about six violations and 20
minutes an iteration the route had hours left, so the run was stopped at
14:13, after 5 h 4 min, in round 2's detailed routing. Where the 55
violations lay was not read: the router writes its report only at the
end. The run gave no final block and no sign-off.

Had it gone through, its sign-off would have failed anyway: at commit
9d9153b the trim stage writes its extracted database (section 4), and
the pending list still held the row ``ivy_sft:electrical``, which fails
the check once data slew passes. Both are mended at commits bb7f941 and
fa59cb7, after the landing commit.

6. Sign-off of run ``e12b``'s block at commit fa59cb7
-----------------------------------------------------

The whole sign-off of run ``e12b``'s block (section 4) in a scratch
checkout at commit fa59cb7, whose pending list is empty (``signoff run
signoff/ivy_sft.toml -D flow=...`` with run ``e12b``'s folder, 7 cores,
26 minutes)::

    SIGNOFF PASS ivy_sft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with setup +4.1 ps and hold +5.7 ps (``setup_slack_ns=0.004132
hold_slack_ns=0.005738``), 111.42 mW, 8,533.6 um2 of cells, die 43,504
um2. Its own ``clk_core`` skew check passed (section 4). This is not the
done-when of the closure: the block was not built by one uninterrupted
``make signoff`` from a clean checkout; its routed block comes from
``land9`` (commit 1902eb0), and its ECO and trim stages from the scripts of
commits 9d9153b and bb7f941, run by hand in scratch folders. The other own
checks (four-state simulation, scan shift, SLVT and grid shares, GDS
layers) and the views were not run on it. A landing run at fa59cb7 or
later builds its own placement (section 5), so its figures will differ.
