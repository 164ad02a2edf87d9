# Ivy-SFT flow table

Ivy-SFT is one slice of a stateful service-chain gateway: a cuckoo-hashed,
symmetric flow table that pins both directions of a flow to the same
service-function instance at every hop. Descriptors arrive on a 160-bit
valid/ready link, one per `clk_core` cycle. Two CRC hashes of the canonical
five-tuple index two tables of three ways (six 256x128 key banks and six
256x64 action banks), a 24-entry stash in flip-flops takes the overflow, a
256x32 path table gives each service path its hop count, and an aging walker
reclaims idle flows. A 64-bit decision leaves on a second link; a register
port on its own clock (`clk_reg`) writes the path table and reads counters.
The block is hardened flat as `ivy_sft` in ASAP7 on a seven-layer stack
(M1 to M7) at 1.1 GHz.

![Routed layout](runs/landing_small.png)

The picture shows the final block of landing run `land24`
(`runs/closure_12.rst`, section 4; commit 8a8fe17, RTL of commit e6bfd99)
on the frozen outline: key banks in three columns on each side of the
central logic column, action banks and the path table at the ends,
descriptor pins on the north edge and decision pins on the south edge.
`runs/routed.png` is release 1.0's block at 2,400 pixels.

## Status

The block **is signed off as release 1.4** (`runs/release_1_4.rst`), the
first block of the RTL of commits c272b2e and e6bfd99:

- Its stages up to the ECO stage come from landing run `land23` (`make
  signoff` in a clean clone of e6bfd99 at 8 threads, resumed at the ECO
  stage's second round from its own saved first round), and its trim,
  fill, GDS and views from landing run `land24` (clean clone of 8a8fe17,
  starting at the trim from `land23`'s ECO database), `runs/closure_12.rst`,
  sections 3 and 4.
- Run `so24` (section 5) is `make signoff RECORD=--record
  ECO_FIRST_ROUND=2` on that build folder in a clean clone of commit
  ff3b18c. It rebuilt nothing and passed every step: **SIGNOFF PASS** (28
  passed), every own check (`clk_core` skew 77.0 ps at SS and 77.6 ps at
  FF), the views and their read-back. `signoff run --release` then ended
  **SIGNOFF PASS** (29 passed). `runs/signoff.csv` holds its figures.
- `land24`'s two earlier whole sign-offs, each beside another full job
  that also ran `signoff` on this design, failed on the `rtl` check alone
  with 7,581 false register differences, while the check passed on the
  same files in every partial run. The cause is not established. Commit
  ff3b18c sets `patience = 3` in the sign-off configuration, since the
  check's first phase took 39 to 43 minutes in those runs.
- The mended RTL went through a new run of the flow, not through an ECO on
  the frozen database. No earlier functional patch or metal-change script
  exists, so none stays outside the build.
- Each reset synchronizer's reset-tree stage is set asynchronously by its
  pin (commit c272b2e), and the core register block's reset stage is set
  with the core reset (commit e6bfd99). So no `clk_reg` logic accepts or
  completes a register request at an edge while its reset pin is low, and
  the core performs no register access while `rst_core_n` is low
  (*Ivy-SFT Flow Table: Specification*, section 6).
- The idle limit in use follows `IDLE_EPOCHS` as the specification's aging
  section (section 4) states: a lower write applies at once, and a raise
  steps in by one at each epoch advance, so a raise never makes an idle
  entry live again beside a newer entry of its flow (commit c272b2e).
- The bench cases `idle_raise`, `reset_core_sweep` and `reset_reg_request`
  cover these, in the bench runs `+test=idle_stash,idle_raise`,
  `+test=reset_core,reset_core_sweep` and `+test=reset_reg,reset_reg_request`,
  and `make start-state` runs `+test=directed` from 20 random start-up
  states with assertions on from time 0.
- The bench case `aged_out_count`, at the end of the run `+test=aging`,
  reads `CNT_AGED_OUT` as 0 after a core reset and as exactly 24 once 20
  lone flows and 4 stash entries have turned idle and been swept, while
  the six bank flows of the stash entries' bucket pair stay live (commit
  5c253ec). Release 1.4's sign-off ran the bench before this case; the RTL
  and the layout are unchanged, and `make function` (bench 16 of 16,
  coverage, mutants) and `make stash-depth` (12 of 12) pass at 5c253ec.

Release 1.3 (`runs/release_1_3.rst`), the previous release, is the block of landing run `land20`
(`runs/closure_11.rst`, commit 420ae6e, RTL before c272b2e): `make
signoff` ended **SIGNOFF PASS** (28 passed) with every own check passing,
setup +3.8 ps at SS, hold +1.2 ps at FF and `clk_core` skew 79.5 ps at SS
and 66.3 ps at FF (limit 80 ps), and `signoff run --release` on it ended
SIGNOFF PASS (29 passed). Its RTL has both defects that c272b2e and
e6bfd99 mend.

Release 1.2 (`runs/release_1_2.rst`) is `land17`'s block: `signoff run
--release` on it ended **SIGNOFF PASS** (29 passed), the first release
whose sign-off passed, with the own skew check failing (91.3 ps at SS).

Run `p21` (`runs/closure_10.rst`, section 6), a preview of commit 6ba1b01
on the ECO database that every landing run of this flow builds (the
stages ahead of the trim repeat exactly at 8 threads), passed **every
step** of `make signoff`: SIGNOFF PASS, and the skew check at 79.5 ps at
SS and 66.3 ps at FF. There the trim's clock step also takes early leaves
one threshold step slower (commit b8657df), and a capture clock pass is
judged on setup alone (commit 6ba1b01). Landing runs `land20` and `land21` of
commit 420ae6e, which holds that flow, rebuilt its figures.

This round's trim changes (sections 1 and 2) mend the stash scan hop
`entry[2482]/QN` to `entry[3416]/SI`, a bare wire, by its clocks: the
hold clock step takes only buffers and clock gates that one of the two
clocks passes through, the capture side to SLVT or else the launch side
one step slower (commits 9daccc7 and 4f6c122), which took hold at FF from
-9.1 ps (run `p15`) to -0.8 ps (run `p18`) and +1.2 ps (run `p19`).

Release 1.1 (`runs/release_1_1.rst`, `land6`, commit e8edb12, SIGNOFF FAIL
on setup -11.3 ps) and release 1.0 (commit 48224de,
`runs/release_1_0.rst`) came before it.

The RTL changed once after the freeze at 5907cc5: commit 8100e15 gives the
stash's retry read a registered one-hot select, because the sign-off of run
`eco_rtl6_clean3` found its worst setup path (-75.6 ps at SS) from the
walker's binary retry index. The bench, mutants, coverage and equivalence
ran again on it. The frozen outline is recorded in the specification
(section 7.1).

The table gives each target against the latest measurement and the run that
produced it. Figures rest on the typical-only SRAM models, so paths through
the SRAMs are estimates.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Sustained throughput | >= 0.85 descriptors per cycle | 0.921; 0.851 across an epoch change | bench `+test=workload`, `+test=epoch_long`, landing run |
| Latency without contention | <= 10 cycles | 7 cycles | bench `+test=directed` |
| Placed instances | about 47,000 | 42,901 at placement; sign-off counts 57,144 placed cells in the final block | `place_rtl8_land23`; sign-off, landing run |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | 1.1 GHz (909 ps) | +10.4 ps at SS; +127.8 ps at TT, +179.2 ps at FF | sign-off, landing run |
| Hold, 8 ps | >= 0 | +1.5 ps at FF, +6.4 ps at SS, +8.2 ps at TT | sign-off, landing run |
| clk_reg | 200 MHz, asynchronous | met | sign-off, landing run |
| Scan shift mode | 100 MHz, resets held released | setup met (+642.4 ps at SS); hold as in mode func (+1.5 ps at FF) | sign-off, landing run |
| Port budgets | 410 ps in, 360 ps out, 2.5 ns register port | in the SDC, accepted by sign-off | sign-off, landing run |
| Port-register skew | within 5% of the period of the mean | 18.8 ps against 45.5 ps | sign-off, landing run |
| Outline | 361.263 x 120.421 um (43,504 um2) | met | sign-off goal, landing run |
| Pin sides | north, south, west as specified | pass | `check_floorplan`, landing run |
| Layers | M1 to M7 only | no GDS shape above M7 (866,529 shapes on 39 layers) | `make gds-layers`, landing run |
| Power share of M6 and M7 tracks | <= 30% | 16.95% and 26.36% | `make power-share`, landing run |
| Power | (recorded) | 111.3 mW at the workload, TT | sign-off, landing run |
| Static IR drop | <= 3% per rail | 2.09% (14.6 mV) on the worse rail, fed at the M7 supply pins | sign-off, landing run |
| clk_core skew | <= 80 ps | 77.0 ps at SS, 77.6 ps at FF, met | `scripts/clock_skew.tcl`, landing run |
| Clock-pin slew at TT | <= 60 ps | 48.4 ps, met | sign-off, landing run |
| Data slew | <= 320 ps | met at every corner | sign-off, landing run |
| SLVT share | <= 32% of instances | 10.95% on the final block | `make slvt-share`, landing run |
| Global-route overflow, router violations | 0 | 0 and 0 | landing run |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins, since the kit has no LVS deck; the DRC deck ran on sign-off's sample of windows) | sign-off, landing run |
| Netlist against RTL | equivalent | proved but for 16 of 27,880 compare points, which passed 64 random runs of 20,000 cycles (`rtl`, 7 of 7) | sign-off, landing run |

"Landing run" is the final block of run `land24` of `runs/closure_12.rst`,
section 4 (`make signoff` from a clean checkout at commit 8a8fe17, starting
at the trim from the ECO database of `land23`, section 3, whose clean
checkout was at commit e6bfd99 with the same RTL and flow ahead of the
trim), and "sign-off" on it is run `so24` at commit ff3b18c (section 5).
Release 1.3's figures are in `runs/closure_11.rst`, section 1.

The known weaknesses are these:

- The table refuses its first flow at about 1,300 flows when filled with
  random keys (bench `+test=full`: first TABLE_FULL at 1,303 flows), short of
  the 1,500 that a slice should own. The specification's capacity section
  derives the limit with a fill model (`make -C model fill_limit`) and lists
  what would lift it; 1,500 flows lies at the threshold of the geometry.
- The ECO stage runs two rounds, each in a session of its own. A round
  extracts the routed block, takes every wire off, repairs on the
  extraction, routes the changed nets globally in incremental mode against
  the old guides and routes the whole block in detail along the guides.
  Setup is repaired with a 20-ps margin, the last round's hold with 12 ps (15 ps before commit 8411ea9)
  and data slew with a 20% margin (since commit 9d9153b), and the far
  loads of a signal net over the slew limit on extraction get a buffer
  halfway. `repair_timing` puts every net whose cells it edits on the
  placement estimate, so its own figures were 35 to 61 ps of setup and up
  to 17 ps of hold better than the routed result (`runs/closure_6.rst`,
  sections 1 and 3). Since commit 1902eb0 each round reads the extraction
  back after repair and swaps the cells of paths still under the setup
  margin to SLVT, which mends setup on the extracted view; hold repair is
  still judged on the estimate, and the extracted view after it showed -11
  to -15 ps at FF in runs `land9`, `land10` and `land11`. Routing only the changed
  nets in detail was tried and failed (track assignment took up every net,
  and DRT-1231 on a routed block), so every net is routed again in each
  round, which moves single paths by up to about 50 ps either way.
- The detailed route of an ECO round can stop converging: in `land10`'s
  second round it stood at 55 violations after nine iterations, the last
  three on one thread at 12 to 34 minutes each, and the run was stopped
  (`runs/closure_7.rst`, section 5). Below 100 markers the router works in
  "guides tiles" iterations, and no setting of the command bounds one of
  their workers; a bound with local mends was tried and failed
  (`runs/closure_8.rst`, section 1). The stage still has no bound; since
  the hold margin went to 12 ps, three ECO routes (`p11`, `land11` rounds
  1 and 2) ended with no marker in 37 to 43 minutes, which shows the
  stall was not met again, not that it cannot recur.
- The trim stage (since commit 9d9153b; `runs/closure_7.rst`, sections 1
  to 4, and `runs/closure_8.rst`, section 4) is the only step after the
  last route, and it changes threshold voltage only: it cannot mend data
  slew or clock-pin slew that comes with the route, and it mends hold only
  where the path's cells have setup to spare or by the clocks of the
  path's two registers. Its clock step slows early leaves by one step only
  (since commit b8657df), so an earliest group that a leaf swap does not
  reach stays. Its margins are thin: in run `p21`, 0.5 ps of skew at SS,
  1.2 ps of hold at FF and 3.8 ps of setup at SS.
- The clock-pin slew of the stash's registers is set by the ECO stage's
  last route: `land11` read up to 63.5 ps at TT on five pins, and `p11`'s
  block 63.6 ps at SS before any trim swap. The ECO stage strengthens
  leaves from 50 ps at SS since commit 8192253: run `p12` met the limit
  with it, at the cost of 40 leaf splits that widened the routed spread
  to 110.1 ps before the trim, and `land14`'s ECO stage (66 splits over
  its two rounds) gave 53.4 ps at TT in run `p15`.
- Hold at FF on the stash's scan hop `entry[3557]/QN` to `entry[1555]/SI`
  missed after the trim in `land11` (-1.8 ps, with four others), `t3` and
  `p12` (-0.68 ps): a direct wire with no cell that the trim can slow. The
  ECO stage's hold margin does not carry that hop through the last route.
  On `land14`'s block the worst hop is `entry[2482]/QN` to `entry[3416]/SI`
  (-9.1 ps at FF after the trim, run `p15`): the capture register hangs on
  a split leaf of an overloaded gate branch (a BUFx12f feeding 13 leaves
  over 70 um) and its clock arrives 64 ps after the launch clock at FF
  (`runs/closure_9.rst`, section 4). The trim now mends it by the two
  clocks (+1.2 ps in `land17` and `land20`, `runs/closure_10.rst`, sections 1 and 2);
  the overloaded branch itself is unchanged.
- The SRAM clock pins face the die edges, so their buffers stand 6 to 52
  um from the pins.
- The clk_core tree is balanced on placement estimates. No clock wire
  reaches a load more than 80 um from its driver, the clock gates keep
  their cells through setup repair, and the gates' branch shares the
  register trunk up to about 130 ps (`runs/closure_4.rst`, sections 1 and
  2; `runs/closure_5.rst`, section 2). The routed spread at SS was 81.8 ps
  on `land9`'s route and 86.2 ps on `land10`'s; on `p11`'s ECO block it
  was 104.5 ps, the earliest sinks the select stage's and the walker's
  registers (428.5 ps), the latest a group of stash registers below the
  leaves that the last ECO round split (533.0 ps). The trim stage narrows
  the spread after routing by threshold swaps of tree buffers (104.5 to
  79.2 ps in run `t1`); the tree itself is still built narrower than it
  routes, and the ECO stage's leaf splits widen it. The clock nets below
  the stash's gates still route up to 2.2 times their extent, in the
  congested central column (below). On `land14`'s ECO database the spread
  was 100.0 ps at SS and the trim left 91.3 ps: the latest sinks sit below
  delay buffers that the tree stage placed from placement estimates
  (`runs/closure_9.rst`, section 4). Taking those buffers out in the ECO
  stage (commit 0b2a893, withdrawn) gained nothing once routed (run `p16`,
  section 5). The trim's clock step reaches 79.5 ps on the same block once
  it may slow early leaves (run `p21`, `runs/closure_10.rst`, section 6);
  the tree as built is still about 100 ps wide after the last route.
- Routes detour in the central logic column between the SRAM columns: on
  the routed block of run `land6` the wire beyond 1.3 times each net's
  half-perimeter lies almost all between x = 90 and 240 um, and 706 nets
  route 1.8 times their half-perimeter or more (SRAM read words into the
  column, high-fanout buffer nets inside it). The slow nets that set the
  worst setup paths and the data-slew misses lie there
  (`runs/closure_5.rst`, section 3). Nothing in the placement spreads that
  column yet.
- The scan-enable distribution is not a planned tree; its slew is left to
  repair, and the `scan_in[6]` hold path has no delay planned at the chain
  head.
- Repeatability: with the tree stage walking its nodes in name order and
  openroad under `setarch -R`, runs at 8 threads from the same inputs write
  the same databases, except where `optimize_mirroring` ran. In the tree
  stage it mirrored two or three different cells from run to run
  (`runs/closure_5.rst`, section 3) and was removed in bfce85b; since then
  two runs (`land7` at bfce85b, `land9` at 1902eb0) wrote byte-identical
  tree databases (`cts.odb`) from one placement, and their routing stages
  gave the same figures to the tenth of a picosecond. In placement it
  mirrored two stacked flip-flops of the stash one way in `land7` and
  `land9` and the other way in `land8`, and `land8`'s block parted from
  there (global-route setup -94.1 against -75.4 ps). Commit e45c4fe removes
  it from placement too (`runs/closure_6.rst`, section 5); since then the
  landing run `land10` and the `.ci/run` runs at e45c4fe and 9d9153b wrote
  byte-identical placement databases (`runs/closure_7.rst`, section 5),
  and `land11` wrote the same placement and tree databases again. The
  route stage did not repeat: from those, `land10` and `land11` wrote
  global-route databases with the same DEF and guides, and their detailed
  routes, run in the session that had routed globally and repaired,
  parted in the first pass (`runs/closure_8.rst`, section 3). Three new
  sessions that read either database routed it identically, so commit
  e9d6852 runs each detailed route (route stage and ECO rounds) in a
  session of its own from the saved database; the landing run `land14`
  and a second build of its tree database (run `shadow`) then wrote
  byte-identical routed databases (`runs/closure_9.rst`, section 1). The trim stage gave the same 206 swaps
  twice from one database (runs `t1` and `t1b`).
- Three mutants survive within the bars at commit 2d9b129 (30 of 30, 17
  of 20 in control logic; `make function`, `runs/closure_12.rst`). Two only
  write or read the banks while the core reset's clear runs, which no port
  can see; the design review gives the argument. The third (survivor 107)
  loads the register port's held address and data at every `clk_reg` edge
  instead of at the request's acceptance. The core takes them once, when
  its synchronized request first reads high, and the master holds them
  until `reg_ack`, so no legal access has been found that tells the two
  apart, and no test catches it.
- `make start-state` passes 20 of 20 seeds only because the bench starts
  the reset pins released and drives them low at time 0: Verilator's
  asynchronous set fires on the falling edge, while the silicon's set pins
  are level-sensitive. A pin that is already low at time 0 leaves the reset
  stages at their random values until the first clock edge.
- Sign-off's bench builds only the default `STASH_DEPTH` = 24 (it cannot
  override parameters). `make stash-depth` (a CI step) runs the same
  twelve bench runs in the `STASH_DEPTH` = 8 build: 12 of 12 pass on
  commit e6bfd99's RTL, and on the RTL before c272b2e the three runs
  holding `idle_raise`, `reset_core_sweep` and `reset_reg_request` fail,
  as in the default build (`runs/closure_12.rst`). It has no coverage or
  mutant run of its own, and no layout is built at that depth.
- The margins are thin: on `land24`'s block 3.0 ps of skew at SS and 2.4
  ps at FF, 1.5 ps of hold at FF and 10.4 ps of setup at SS; on release
  1.3's, 0.5 ps of skew at SS, 1.2 ps of hold at FF and 3.8 ps of setup at
  SS. The earliest `clk_core` sink of `land24`'s block is one select
  register (`u_core.u_select.s5_way_record[181]`) hung on a trunk net
  (`clknet_5_25_0_clk_core_regs`), 12 ps ahead of the next; no swap of the
  trim reaches it.
- Neither block of the new RTL comes from one uninterrupted `make
  signoff`: `land23` was resumed at the ECO stage's second round from its
  own saved first round (the stages are repeatable at 8 threads, and the
  resumed round's repair gave the stopped attempt's figures), and `land24`
  started at the trim from a copy of `land23`'s build folder.
- Sign-off's `rtl` check gave a false FAIL (thousands of register
  differences) in two whole sign-offs of `land24`'s block, each beside
  another full job, and passed on the same files in every other run
  (`runs/closure_12.rst`, section 5). The cause is not established, and
  it is not shown that `patience = 3` (commit ff3b18c) prevents it; start
  whole sign-offs on an otherwise idle machine. The views' GDS holds no SRAM
  layout, because the kit has none.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the register port and the lookup pipeline (`make model`), and the fill model (`make -C model fill_limit`) |
| `doc/` | specification, interface, design review |
| `flow/` | seven-layer technology script, ORFS synthesis settings, own OpenROAD stages, constraints |
| `signoff/` | sign-off configuration, locked limits, pending items |
| `scripts/` | own checks and the CI driver |
| `runs/` | table of runs, run records, the recorded sign-off figures and the layout picture |

## Tools

The project needs the machine's `signoff` command (the project's sign-off:
only SIGNOFF PASS is signed off), OpenROAD-flow-scripts with the ASAP7 platform
(`$FLOW_HOME`, `$PDK_ROOT`), Yosys with its built-in slang reader, OpenROAD,
Verilator, Icarus Verilog and KLayout. `make model` also needs Debian's
`rumur` package.

## Use

The test command, which `.ci/run` calls, is:

    make ci

It runs `signoff run signoff/ivy_sft.toml --only lock,design,bench,mutants,coverage`,
`make start-state` (the directed bench from 20 random start-up states),
`make stash-depth` (every bench run in the `STASH_DEPTH` = 8 build),
synthesis and the flow through global placement, stitching and repair, the
early sign-off run on the placed database, and the floorplan and scan check.

`make signoff` builds everything from synthesis to GDS, runs the whole
sign-off (it passes only on SIGNOFF PASS), the floorplan check and the own
checks on the final database (four-state simulation, scan shift through every
chain, SLVT and power-grid shares, `clk_core` skew at SS and FF, no GDS shape
above M7), writes the hand-off views and reads them back (`make
views-check`). From a clean checkout release 1.0's run took 3 h 19 min on eight
cores: 1 h 28 min to the routed block, 73 min for the ECO stage and 19 min
for the whole sign-off (`runs/release_1_0.rst`). The third round's landing run
reached the routed block in 1 h 13 min, its ECO stage took 61 minutes, and
the whole sign-off ended 2 h 39 min after the start (`runs/closure_3.rst`,
section 7). The fourth round's landing run reached the routed block in 1 h 37 min
and took 41 minutes for each of its two ECO rounds (`runs/closure_4.rst`,
section 4). The fifth round's landing run reached the routed block in 1 h 27
min, took 52 and 57 minutes for its ECO rounds, and ended after 3 h 55 min
with the views read back (`runs/closure_5.rst`, section 4); `signoff run
--release` on it, release 1.1, took 22 minutes (`runs/release_1_1.rst`). The
sixth round's landing run `land9`, on seven cores beside another landing run,
reached the routed block in 1 h 42 min, took 72 and 81 minutes for its
ECO rounds, ended its whole sign-off after 4 h 46 min and read its
views back after 5 h 5 min (`runs/closure_6.rst`, section 4). The seventh
round's `land10` reached the routed block in 1 h 50 min and took 68
minutes for its first ECO round; its second was stopped after 2 h 4 min
(`runs/closure_7.rst`, section 5). The eighth round's `land11` reached
the routed block in 1 h 19 min, took 42 and 41 minutes for its ECO rounds,
6 minutes for the trim, and ended with the views read back after 3 h 19
min (`runs/closure_8.rst`, section 5). The tenth round's `land17` reached
the routed block in 1 h 10 min, took 43 and 45 minutes for its ECO
rounds, 18 minutes for the trim and 16 for the whole sign-off, and ended
with the views read back after 3 h 26 min (`runs/closure_10.rst`,
section 7). On this machine the routing stages take about twice as long:
`land23`'s detailed route took 74 minutes and each ECO round about 100,
and from the resumed second round to the views read back took 3 h 31 min,
the whole sign-off 45 minutes of it (`runs/closure_12.rst`, section 3).
The trim stage took 8 to 11
minutes (runs `trim9`, `t1`), and the whole sign-off 17 to 30 minutes. `make signoff
RECORD=--record` also renews `runs/signoff.csv`, the figures that sign-off's
record check compares (written by `signoff run`, not by hand). `make views`
writes the views alone into `build/views/`: GDS, LEF, netlist, one SPEF and
one Liberty file for each of SS, TT and FF, and the SDC of modes `func` and
`shift`, each written in a session of its own. `make -C model fill_limit`
runs the fill model of the specification's capacity section. Other targets:
`make bench`, `make function`, `make model`, `make tech`, `make synth`,
`make place`, `make early`, `make own-checks`, `make skew`, `make
gds-layers`, and the stages `make cts route eco trim final`.

`build/` holds every output and is never committed.

Checks run: `make ci` passed in a fresh clone with an empty HOME at commit
418a390 (openroad under `setarch -R`, 19 minutes on seven cores) and at
commit 268e002 (14 minutes on eight cores), building the frozen outline
through placement (die 361.263 x 120.421 um, starting utilization 45.47%).
The project's CI passed again at commit 577efb5 (652 s), and `.ci/run`
passed in a fresh clone with an empty HOME at commit d0edbcd (13 minutes on
eight cores), at commit c5375cf (891 s on seven cores) and at commit
a4c5e6a (895 s on eight cores), at commit e45c4fe (1,124 s on eight
cores, beside a landing run), and at commit 9d9153b (1,026 s on seven
cores, beside a landing run); its placement database was byte-identical
to the placement of the landing run `land10` and to that of the run at
e45c4fe. `.ci/run` passed again at commit d1a6e5d (799 s on eight cores), and at
commit 255296c (674 s on seven cores), whose code is this round's last.
`.ci/run` passed in a fresh clone with an empty HOME at commit 6ba1b01
(688 s on seven cores), whose flow is this round's last, at commit c9beddc
(680 s, with the pending row of the project's own) and at commit 8796af0
(691 s); the commit after it holds records only.
`.ci/run` passed in a fresh clone with an empty HOME at commit efc6968
(1,725 s on seven cores beside landing run `land23`, with the new
start-state step), and its placement database was byte-identical to
`land23`'s. It passed at commit 69f393b (2,132 s on seven cores beside
`land23`) and at commit 8a8fe17 (2,549 s on seven cores beside `land24`,
with the new stash-depth step); both above the 20-minute aim. It passed
at commit 50a04d6 (2,039 s on fourteen cores, release 1.4's records),
and at commit 9a95d07 (1,190 s with the machine's fifteen cores to
itself, the bench case `aged_out_count`), whose code is this round's last.
`make function` (bench, coverage, mutants) passed at commit aa65ed5, and
the landing run's sign-off passed the bench, coverage and mutants again at
2b33eee.
