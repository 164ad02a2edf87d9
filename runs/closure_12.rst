Closure, twelfth round: reset assertion and the idle limit
==========================================================

Two defects of release 1.3's RTL gave wrong or lost data at the ports on
legal input. A raise of ``IDLE_EPOCHS`` made a valid idle entry live again
beside a newer entry of the same flow, and the register port acted on a
request or a completion at the first ``clk_reg`` edge after a reset pin
fell. This round mends both in the RTL, adds a bench case for each, and
lays out the changed RTL again from synthesis.

1. RTL changes
--------------

The idle test compared an entry's age with ``IDLE_EPOCHS`` as written, so
a raise turned entries that had gone idle, but were not yet swept, live
again. A flow that had come back in the meantime had a second entry, and
the hit select ORed the two records (instance 255 = 111 OR 222 on the
return). Commit c272b2e keeps an idle limit in use in the walker. A lower
write applies in the next cycle, and a raise steps the limit up by one at
each epoch advance, together with the epoch. Each op samples the limit
with the epoch as it enters S3 (``s3_idle_limit``), so the age of an
entry and the limit rise together and an idle entry never reads live
again. The aliasing argument of the specification's aging section holds
with the limit in use.

The reset-tree stage (``tree_q``) of each reset synchronizer had no
asynchronous assertion, so the block's reset reached the logic one edge
after the pin fell. The register side then accepted a request while
``rst_reg_n`` was low, or completed one while ``rst_core_n`` was low, and
the clear lost that write. Commit c272b2e sets the stage from its pin;
at the release its data input still reads 1, so the removal has no
recovery hazard. Commit e6bfd99 sets the core register block's reset
stage (``rst_q``) together with the core reset, so the core performs no
register access at an edge while ``rst_core_n`` is low. The existing
one-period bound on the reset paths (``set_max_delay 909`` from the reset
pins to every register) now also covers the assertion path through the
stages, so the constraints did not change.

Synthesis of e6bfd99 maps the ten flip-flops with an asynchronous set or
reset to ``DFFASRHQNx1`` (six synchronizer flip-flops, three tree stages
and ``rst_q``), all off the scan chains.

2. Bench and function checks
----------------------------

Three cases were added to the bench, each inside an existing run, since
sign-off allows twelve runs:

=====================  ====================  ==================================  ==========
Case                   Run                   On 9d8a04c (RTL before the mends)   On 2d9b129
=====================  ====================  ==================================  ==========
``idle_raise``         ``+test=idle_stash``  assertion in ``ivy_sft_decide.sv``  pass
                                             line 483 (one live place per flow)
``reset_core_sweep``   ``+test=reset_core``  17 of 67 writes acknowledged in     pass
                                             the core reset, 17 lost
``reset_reg_request``  ``+test=reset_reg``   46 of 80 writes raised and          pass
                                             withdrawn in the reset performed
=====================  ====================  ==================================  ==========

The failing lines on the RTL of 9d8a04c with the new bench
(``signoff run --only design,bench``)::

    BENCH FAIL reset core sweep: 17 of 67 writes acknowledged in the core reset or before INIT_DONE, 17 lost
    BENCH FAIL reset reg request: of 80 writes raised and withdrawn in the register reset, 46 performed, 0 acknowledged
    %Error: ivy_sft_decide.sv:483: Assertion failed in ivy_sft_tb.dut.u_core.u_decide: 'assert' failed.

``make start-state`` (``scripts/start_state.sh``) builds the bench as
sign-off does and runs ``+test=directed`` from 20 random start-up states
(``+verilator+rand+reset+2``) with assertions on from time 0. On 9d8a04c 4
of 20 seeds pass, the others stopping on the core's and the egress
stage's assertions in the first edges; on 2d9b129 all 20 pass. The bench
starts its reset pins released and drives them low at time 0, because
Verilator's asynchronous set fires on the falling edge while the set pin
in silicon is level-sensitive. With the pins starting low, 5 of 20 seeds
stopped at time 0, before any clock edge.

``make function`` at 2d9b129::

    PASS  bench        16 of 16 items passed
    PASS  coverage     lines 99.664 % (593 of 595), branches 99.225 % (256 of 258)
    PASS  mutants      30 of 30 caught; control 17 of 20 caught
    survivor 107 (control): rtl/ivy_sft_reg_port.sv:73: u_reg_port.accept stuck at 1 as the condition of 'if (accept) begin'

Survivors 97 and 102 are the two of earlier rounds. Survivor 107 loads the
held address and data at every ``clk_reg`` edge. The core captures them
once, when its synchronized request first reads high, and the master holds
them until ``reg_ack``, so no legal access was found that tells the two
apart. It stays a survivor. The throughput (0.921 at the workload, 0.851
across an epoch change) and the first ``TABLE_FULL`` at 1,303 flows are
unchanged.

``make stash-depth`` (``scripts/stash_depth.sh``, a CI step since this
round) builds the bench as sign-off does on a copy of the top whose
``STASH_DEPTH`` default is 8 and runs each of the twelve bench runs in it.
The bench reads the depth from the ``STASH_DEPTH`` register and sizes its
fills and stash checks by it. On the RTL of e6bfd99 all 12 runs pass (2 min
43 s on six cores, with the build); the first ``TABLE_FULL`` comes at 1,225
flows at that depth. On the RTL of 9d8a04c with the same bench, 9 of 12 pass
and the three runs that hold the new cases fail with the same lines as in
the default build::

    stash_depth  +test=reset_core,reset_core_sweep +phase_ps=300 FAIL  exit 0  BENCH FAIL reset core sweep: 17 of 83 writes acknowledged in the core reset or before INIT_DONE, 17 lost
    stash_depth  +test=reset_reg,reset_reg_request +phase_ps=2900 FAIL  exit 0  BENCH FAIL reset reg request: of 80 writes raised and withdrawn in the register reset, 46 performed, 0 acknowledged
    stash_depth  +test=idle_stash,idle_raise +phase_ps=3900    FAIL  exit 1  [9779000] %Error: ivy_sft_decide.sv:483: Assertion failed in ivy_sft_tb.dut.u_core.u_decide: 'assert' failed.

3. Landing run ``land23``
-------------------------

``land23`` is ``make signoff`` in a clean clone of commit e6bfd99, at 8
threads on cores 0 to 7, started at 21:50 UTC. Commit 2d9b129 changes the
bench, documents and scripts only, so every flow stage's hash is the same
at both commits. The stages so far:

==================================  ==========  ============  ============
Step                                Setup, SS   Hold, FF      Minutes
==================================  ==========  ============  ============
placement, repaired                 +2.0 ps     +11.4 ps      16
tree stage, built                   -194.8 ps   -39.9 ps
tree stage, repaired                +14.4 ps    -1.2 ps       29
global route, repaired              -18.7 ps    -16.9 ps      35
detailed route                      -45.2 ps    -20.3 ps      74
ECO round 1, routed and extracted   -19.1 ps    -8.2 ps       99
ECO round 2, repaired (estimate)    +21.6 ps    +6.3 ps       18
ECO round 2, routed and extracted   -30.4 ps    +1.5 ps       88
trim                                +10.4 ps    +1.5 ps       15
==================================  ==========  ============  ============

Placement has 42,901 placed cells (7,033.6 um2, 47.37% utilization,
SLVT 8.6%). The global route ends with no overflow and the detailed route
with no violation. Against ``land20`` the routed block has less setup
miss (-45.2 against -71.4 ps) and more hold miss at FF (-20.3 against
-8.1 ps). The first ECO round left -19.1 ps of setup and -8.2 ps of
hold at FF on its extraction, against -23.0 and -28.1 ps in ``land14``'s
first round, with no router violation and no slew or load violation. The
routing stages take about twice as long on this machine as in earlier
rounds (74 minutes for the detailed route, and 72 for the first ECO
round's).

The run was in the second round's detailed route when the session that
started it ended, which stopped it. It was resumed in the same clone and
build folder at 03:34 UTC on 29 December with ``make signoff
RECORD=--record ECO_FIRST_ROUND=2``, which starts the ECO stage at its
second round from the saved ``eco_1.odb`` (the Makefile's resume point);
the stages ahead of it kept their stamps. The second round's repair gave
the same figures as in the stopped attempt (+21.6 ps and +6.3 ps), and its
detailed route ended with no violation after 77.5 minutes. On the route's
extraction setup was -30.4 ps at SS (TNS -653.2 ps) and hold +1.5 ps at
FF, with no slew or load violation. The trim kept 195 swaps (clock_slow 32,
clock_fast 4, setup 159) and left +10.4 ps of setup at SS and +1.5 ps of
hold at FF; its clock step stopped at a spread of 85.2 ps at SS::

    trim  clock pass 1: spread 102.1 ps at SS, 4 late buffers to SLVT, 28 early buffers to RVT
    trim  clock pass 2: spread 85.2 ps at SS, 0 late buffers to SLVT, 4 early buffers to RVT
    trim  clock pass 3: spread 85.2 ps at SS, 0 late buffers to SLVT, 0 early buffers to RVT

The whole sign-off passed; the own skew check failed, and every other step
passed (floorplan, four-state simulation, scan shift, SLVT and power
shares, GDS layers, views and their read-back). ``make signoff`` ended rc 2
at 07:05 UTC, 3 h 31 min after the resume::

    SIGNOFF PASS ivy_sft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock_skew  slow min  496.3 ps  max  581.4 ps  skew   85.2 ps  sinks 8738 of 8738  FAIL, limit 80 ps
    clock_skew  fast min  312.5 ps  max  392.7 ps  skew   80.3 ps  sinks 8738 of 8738  FAIL, limit 80 ps

Its bench was commit e6bfd99's, without the three new cases, since the
clone is of that commit.

4. Trim clock step (commit 8a8fe17) and landing run ``land24``
--------------------------------------------------------------

The latest sinks of ``land23``'s block are the walker's, decide's and
register block's registers on ``clknet_leaf_12_clk_core_regs`` (579.2 to
581.4 ps at SS), the earliest is one select register,
``u_core.u_select.s5_way_record[181]``, on the trunk net
``clknet_5_25_0_clk_core_regs`` (496.3 ps; the next earliest 508.4 ps).
Every sink of the leaf buffer (a BUFx24 in LVT) and of its parent
``clkbuf_cts_long_19`` lay above the earliest arrival plus the step's
72-ps goal, so both should have taken SLVT. Their grandparent
``clkbuf_cts_long_18`` had taken SLVT in the first pass and was chosen
again in each later pass; its swap did nothing, but a chosen parent holds
its children back for the pass, so the step stopped with no swap. Commit
8a8fe17 chooses only buffers whose swap changes them.

``land24`` is ``make signoff RECORD=--record ECO_FIRST_ROUND=2`` in a clean
clone of commit 8a8fe17, at 8 threads on cores 8 to 14, with a build
folder copied from ``land23``'s without its trim and final files, so that
it starts at the trim (the stage hashes ahead of the trim are the same at
both commits). The clock step now took the spread to 77.0 ps at SS; setup
and hold after the trim equal ``land23``'s::

    trim  clock pass 1: spread 102.1 ps at SS, 4 late buffers to SLVT, 28 early buffers to RVT
    trim  clock pass 2: spread 85.2 ps at SS, 1 late buffers to SLVT, 4 early buffers to RVT
    trim  clock pass 3: spread 80.9 ps at SS, 2 late buffers to SLVT, 0 early buffers to RVT
    trim  clock pass 4: spread 77.0 ps at SS, 0 late buffers to SLVT, 0 early buffers to RVT
    trim  swaps kept: clock_slow 32 clock_fast 7 setup 159
    timing  trimmed     18.6 min  setup WNS    10.4 ps TNS       0.0 ps (slow)   179.7 ps (fast)  hold WNS     6.4 ps (slow)     1.5 ps TNS      0.0 ps (fast)

Its final netlist differs from ``land23``'s in the masters of three clock
buffers. Its own checks all passed::

    clock_skew  slow min  496.3 ps  max  573.3 ps  skew   77.0 ps  sinks 8738 of 8738  PASS, limit 80 ps
    clock_skew  fast min  312.5 ps  max  390.0 ps  skew   77.6 ps  sinks 8738 of 8738  PASS, limit 80 ps
    slvt_share  PASS SLVT 10.95% of instances, within 32%
    power_share  PASS M6 16.95%, M7 26.36% of the tracks to power, within 30%
    gds_layers  PASS 866529 shapes on 39 layers, none above M7
    scan_shift  2814 output bits compared, every stage compared after 16 shifts, 0 errors, 0 of them in stages

The floorplan check, the four-state simulation, the views and their
read-back passed too. Its whole sign-off failed on one check, ``rtl``,
and passed the other 27::

    FAIL  rtl          3 of 6 items passed, 3387 s
            fail outputs: 1 of 99 outputs differ from the RTL: dec_valid
            fail registers: 7581 of 8737 registers' next states differ from the RTL: u_core.u_decide.aged_ways, u_core.s4_kind, u_core.u_walker.retry_index, u_core.retry_select, u_core.buffer_mask and 7576 more
            fail macros: 24 of 1327 macro inputs differ from the RTL: u_core.u_way_t1_w2.u_key_bank.u_ram/ce_in, ...
            note: 108 registers of the RTL have no partner: u_front.rst_q, u_core.retry_select[23], u_core.u_egress.valid[7], u_core.s3_idle_limit[2], u_core.s3_idle_limit[1] and 103 more
    SIGNOFF FAIL ivy_sft (not signed off): 27 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults, record

The RTL is the same at both commits, and ``land23``'s sign-off passed the
same check on a netlist that differs only in three buffers' threshold
flavours (7 of 7 items). ``signoff run --only rtl`` on ``land24``'s
unchanged inputs, in a folder of its own, then passed::

    PASS  rtl          7 of 7 items passed, 342 s
            note: not a full proof: 16 of 27880 compare points rest on 20000 random cycles (u_core.u_issue.s3_op[73], u_core.u_issue.s3_op[74], u_core.u_issue.s3_op[75] and 13 more)

The failing run's check listed six items where the passing ones list
seven. A second whole sign-off of the same block (``make signoff-run
RECORD=--record ECO_FIRST_ROUND=2`` in the same clone, 08:23 to 09:17 UTC)
failed ``rtl`` again with the same lines and figures, so the whole run's
verdict repeats, and differs from the verdict of the check run alone on
the same files. The RTL and the netlist are the same as in ``land23``'s
whole sign-off, which passed ``rtl``, except three buffers' threshold
flavours; what differs between the two whole runs is the clone's commit,
whose bench holds the three new cases (``design.json``'s runs). In both of
``land24``'s whole runs ``equiv`` and ``gatesim`` passed. Section 5 gives
what was found later. ``signoff run
--release`` on the same block, started beside the second whole run, ended
the same way::

    SIGNOFF FAIL ivy_sft (not signed off): 28 passed; failed: rtl; not applicable: frozen, antenna, rebuilt, levels, faults

5. The ``rtl`` verdict of the whole run and ``so24``
----------------------------------------------------

Every run below used ``land24``'s unchanged files (clean clone of commit
8a8fe17 on its build folder), each with its own ``--out``. The check
passed 7 of 7 in every partial run, whichever checks ran beside it:

=====================================  ==========  =========
``signoff run --only``                 ``rtl``     Seconds
=====================================  ==========  =========
``bench,rtl``                          pass        358
``equiv,rtl``                          pass        356
``mutants,rtl`` (cores 1 to 14)        pass        322
``design,rtl``                         pass        321
``lock,rtl``                           pass        325
``gatesim,rtl``                        pass        343
``size,structure,crossings,rtl``       pass        326
``rtl``, one core with 8 busy loops    pass        3,168
=====================================  ==========  =========

So no other check's output changes the verdict, and a slow machine alone
does not either. The check's first phase, from its reading of the RTL
(``read_slang-written``) to its second reading (``read_slang-optimised``),
took these times, as the folders' times show:

=======================================================  ===========  =======
Run                                                      First phase  ``rtl``
=======================================================  ===========  =======
``--only rtl`` (``land24``'s files)                      2 min        pass
``--only rtl`` on one shared core                        15 min       pass
``so24`` whole run                                       21 min       pass
``land23`` whole run                                     34 min       pass
``land24`` second whole run, beside the release run      39 min       fail
``land24`` first whole run, beside ``.ci/run``           43 min       fail
``--only rtl`` on one core with 35 busy loops            46 min       not ended
=======================================================  ===========  =======

Both failing runs shared the machine with another full job that also ran
``signoff`` on this design, and both gave exactly the same figures. The
last run of the table, started without ``patience``, had not ended when
this round closed, but it built the same proof problem as the passing
runs (``abc.aig`` of 59,190 bytes, against 59,231 in the failing runs).
The length of the first phase alone therefore does not explain the
failure, and its cause is not established. Commit ff3b18c sets
``patience = 3`` in the sign-off configuration, which gives every tool of
the check three times its time-outs.

``so24`` is ``make signoff RECORD=--record ECO_FIRST_ROUND=2`` in a clean
clone of commit ff3b18c on ``land24``'s build folder, at 8 threads on
cores 1 to 14, 16:14 to 17:05 UTC on 29 December. Every flow stage was up
to date, so it ran the whole sign-off, the own checks and the views::

    PASS  rtl          7 of 7 items passed, 1506 s
    SIGNOFF PASS ivy_sft: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    clock_skew  PASS clk_core skew 77.0 ps (slow), 77.6 ps (fast) within 80 ps
    signoff: 6 passed, 0 failed

Its figures equal those of ``land24``'s failing runs in every other check
(setup +10.4 ps at SS, hold +1.5 ps at FF, IR drop 2.09%, 111.3 mW).
The only job beside ``so24`` was the one-core run of the table, so
``so24`` does not show that ``patience`` and not the lighter load made the
difference.

``signoff run --release`` in the same clone (17:00 to 17:39 UTC, cores 1
to 14, first phase of ``rtl`` 19 minutes) passed, with the record check
against the figures that ``so24`` had written, and the block is release
1.4 (*Release 1.4 run*)::

    PASS  rtl          7 of 7 items passed, 1424 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS ivy_sft: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

6. Not run or not met
---------------------

- ``.ci/run`` passed in a fresh clone with an empty HOME at commit
  efc6968 (1,725 s), 69f393b (2,132 s) and 8a8fe17 (2,549 s, with the new
  stash-depth step), each on seven cores beside a landing run, above the
  20-minute aim. Its placement database at efc6968 is byte-identical to
  ``land23``'s.
- The cause of ``rtl``'s false failure in two whole runs beside another
  full job is not established. The verdict on the same files differed
  between runs, and no run since ``patience = 3`` has had such a job
  beside it. Whole sign-offs should be started on an otherwise idle
  machine.
- ``land23`` was resumed at the ECO stage's second round, and ``land24``
  started at the trim from a copy of its build folder: no block of the new
  RTL comes from one uninterrupted ``make signoff``.
- The margins are thin: 3.0 ps of skew at SS and 2.4 ps at FF, 1.5 ps of
  hold at FF. The earliest sink hangs on a trunk net that no trim swap
  reaches.
- Sign-off's bench cannot override parameters; ``make stash-depth`` runs
  the bench at ``STASH_DEPTH`` = 8 (section 2), with no coverage or mutant
  run at that depth and no layout of it.
- Survivor 107 has no catching test.
