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
ECO round 2, repaired (estimate)    +21.6 ps    +6.3 ps       15
==================================  ==========  ============  ============

Placement has 42,901 placed cells (7,033.6 um2, 47.37% utilization,
SLVT 8.6%). The global route ends with no overflow and the detailed route
with no violation. Against ``land20`` the routed block has less setup
miss (-45.2 against -71.4 ps) and more hold miss at FF (-20.3 against
-8.1 ps). The first ECO round left -19.1 ps of setup and -8.2 ps of
hold at FF on its extraction, against -23.0 and -28.1 ps in ``land14``'s
first round, with no router violation and no slew or load violation. The
second round's detailed route started at 02:24 UTC. The routing stages take about twice
as long on this machine as in earlier rounds (74 minutes for the detailed
route, and 72 for the first ECO round's).

4. Not run or not met
---------------------

- ``.ci/run`` passed in a fresh clone with an empty HOME at commit
  efc6968 in 1,725 s on seven cores beside ``land23``, above the 20-minute
  aim; ``make start-state`` is a new step of it. Its placement database
  is byte-identical to ``land23``'s.
- ``land23`` had not finished when this record was written, so the
  changed RTL has no sign-off verdict, skew, power or IR figure yet, and
  the README's table still gives release 1.3's block.
- Sign-off's bench cannot override parameters; ``make stash-depth`` runs
  the bench at ``STASH_DEPTH`` = 8 (section 2), with no coverage or mutant
  run at that depth and no layout of it.
- Survivor 107 has no catching test.
