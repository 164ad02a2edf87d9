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

![Routed layout](runs/routed.png)

The picture shows the final block of the clean pass (run
`eco_rtl6_clean3`): key banks in three columns on each side of the
central logic column, action banks and the path table at the ends,
descriptor pins on the north edge and decision pins on the south edge.

## Status

The design is **not signed off**. `make signoff` ran from a clean checkout
(`runs/clean_pass.rst`). A fresh clone built synthesis to routing at commit
51d0ac0. At commit 3400836, whose changes since lie in the ECO stage,
`signoff/pending` and the top Makefile, it rebuilt the ECO stage and fill,
and ran the whole sign-off with `--record` (`runs/signoff.csv`), the
floorplan check, the own checks and the hand-off views. The whole sign-off
ended **SIGNOFF OPEN**: 25 checks passed, and slack, clocks and electrical
are open. DRC, LVS, routing, the power grid, IR drop, placement, macros,
equivalence, crossings, the constraint checks, gate simulation, power,
bench, coverage and mutants passed. The misses are setup at SS, a few hold
endpoints, data slew on a few scan-enable pins and clock-pin slew at TT,
each listed in `signoff/pending` with its figure and cause. Of the own
checks the skew check fails and the others pass on the final database. The
GDS layer check first ran by hand on that GDS, because the Makefile skipped
it after the failed skew check. With that corrected (commit fc8b4ea),
`make final-checks` in the same clone ran every own check with the same
results.

The RTL is frozen at commit 5907cc5, the last commit that changed `rtl/`.
Later RTL changes need a reason from a report, a review or a failing test.
The frozen outline is recorded in the specification (section 7.1).

The table gives each target against the latest measurement and the run that
produced it. Figures rest on the typical-only SRAM models, so paths through
the SRAMs are estimates.

| Target | Requirement | Measured | Source |
|---|---|---|---|
| Sustained throughput | >= 0.85 descriptors per cycle | 0.921; 0.851 across an epoch change | bench `+test=workload`, `+test=epoch_long` |
| Latency without contention | <= 10 cycles | 7 cycles | bench `+test=directed` |
| Placed instances | about 47,000 | 46,402 at placement | `place_rtl6_stash24_m7` |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | 1.1 GHz (909 ps) | **WNS -75.6 ps, 56 endpoints: not met** | sign-off of `eco_rtl6_clean3` |
| Hold, 8 ps | >= 0 | **-2.9 ps at FF (6 endpoints), -9.2 ps at SS (1 endpoint), from `scan_in[6]`: not met** | sign-off of `eco_rtl6_clean3` |
| clk_reg | 200 MHz, asynchronous | met | sign-off of `eco_rtl6_clean3` |
| Scan shift mode | 100 MHz | removal met at the reset synchronizers (31.8 ps at FF); **hold as in mode func: not met** | sign-off of `eco_rtl6_clean3` |
| Port budgets | 410 ps in, 360 ps out, 2.5 ns register port | in the SDC, accepted by sign-off | sign-off of `eco_rtl6_clean3` |
| Outline | 3:1, 46% starting utilization | 361.263 x 120.421 um die, 46.00% | `check_floorplan`, `route_rtl6_clean` |
| Pin sides | north, south, west as specified | pass | `check_floorplan`, `route_rtl6_clean` |
| Layers | M1 to M7 only | no GDS shape above M7 (829,191 shapes on 39 layers) | `make gds-layers`, `eco_rtl6_clean3` |
| Power share of M6 and M7 tracks | <= 30% | 16.95% and 26.36% | `make power-share`, `eco_rtl6_clean3` |
| Power | (recorded) | 110.7 mW at the workload, TT | sign-off of `eco_rtl6_clean3` |
| Static IR drop | <= 3% per rail | 2.08% (14.6 mV) on VDD, 1.89% (13.2 mV) on VSS, fed at the M7 supply pins | sign-off of `eco_rtl6_clean3` |
| clk_core skew | <= 80 ps | **89.2 ps at SS, 87.5 ps at FF: not met** | `scripts/clock_skew.tcl`, `eco_rtl6_clean3` |
| Clock-pin slew at TT | <= 60 ps | **116.6 ps, 264 of 8,783 pins over: not met** | sign-off of `eco_rtl6_clean3` |
| Data slew | <= 320 ps | **up to 344 ps at FF on 21 to 25 scan-enable pins: not met** | sign-off of `eco_rtl6_clean3` |
| SLVT share | <= 32% of instances | 7.14% | `make slvt-share`, `eco_rtl6_clean3` |
| Global-route overflow, router violations | 0 | 0 and 0 | `route_rtl6_clean`, `eco_rtl6_clean3` |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins, since the kit has no LVS deck; the DRC deck ran on 97 of the die's 481 windows, sign-off's sample) | sign-off of `eco_rtl6_clean3` |

The known weaknesses are these:

- The table refuses its first flow at about 1,300 flows when filled with random
  keys (bench `+test=full`: first TABLE_FULL at 1,303 flows, 125 on the way to
  1,500), short of the 1,500 that a slice should own. The specification records
  it as a limitation.
- The clk_core tree is balanced on estimated wires. Routed, the three
  flip-flops of the core reset synchronizer arrive after every other sink,
  and the skew misses 80 ps (see the table).
- The flow reads the functional constraints only. The reset pins' paths of
  mode `shift` are met by fixed delay chains in the ECO stage, sized from
  sign-off's reports, and two runs of the stage on different routes gave
  removal at FF from -5.7 to +31.8 ps, so the chains are not robust.
- The ECO stage repairs hold and slew on global-route parasitics with small
  margins, and the last hold and slew misses come from the difference to
  extraction. A 40% slew margin stopped its hold repair (RSZ-0064).
- The worst setup paths start at the walker's retry index, which drives 89
  loads through a buffer tree, and end in the issue stage, whose gated clock
  arrives 55 ps early.
- The flow is not exactly repeatable at a fixed thread count: two runs with
  the same stage inputs gave the same netlist, differed by one mirrored cell
  after placement and drifted apart from the clock tree on
  (`runs/clean_pass.rst`, section 2). The ECO stage repeated exactly on one
  routed block.
- The flow bounds `scan_en` to one `clk_core` period so that its tree is
  built. Those paths lead the flow's own WNS reports, though sign-off holds
  `scan_en` constant.
- Two mutants survive within the bars (30 of 30, 18 of 20): a way clear and a
  way read during reset or clear, which change only SRAM contents that no
  port can see.
- The walker against a refresh (design review row 1) is covered only
  statistically by the bench, which cannot see the walker's index.
- The locked `cells = 94000` is twice the specification's planned 47,000
  instances, so the sign-off size bar is looser than the specification's
  size (listed in `signoff/pending` as `size_limit`).
- The hand-off views are written from the final block, which is not signed
  off.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog RTL, one module per file |
| `tb/` | self-checking testbench and reference model |
| `model/` | Murphi models of the register port and the lookup pipeline (`make model`) |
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
synthesis and the flow through global placement, stitching and repair, the
early sign-off run on the placed database, and the floorplan and scan check.

`make signoff` builds everything from synthesis to GDS, runs the whole
sign-off (it passes only on SIGNOFF PASS), the floorplan check and the own
checks on the final database (four-state simulation, scan shift through every
chain, SLVT and power-grid shares, `clk_core` skew at SS and FF, no GDS shape
above M7), and writes the hand-off views. From a clean checkout it takes
about three hours on eight cores: 1 h 44 min to the routed block and
1 h 23 min from the ECO stage to the views, of which the ECO stage takes
52 min and the whole sign-off 17 min. `make signoff RECORD=--record` also renews
`runs/signoff.csv`, the figures that sign-off's record check compares
(written by `signoff run`, not by hand). `make views` writes the views alone into `build/views/`: GDS, LEF,
netlist, SPEF, SDC and one Liberty file for each of SS, TT and FF, each
written in a session of its own. Other targets: `make bench`, `make model`,
`make tech`, `make synth`, `make place`, `make early`, `make own-checks`,
`make skew`, `make gds-layers`, and the stages `make cts route eco final`.

`build/` holds every output and is never committed.

Checks run at commit 7c1a71d: `make ci` passed in a fresh clone with an
empty HOME (4 passed, 0 failed, 19 minutes on four cores, coverage
included). Later commits change documents, `signoff/pending`, the top
Makefile's sign-off target and the ECO stage, which CI does not run.
