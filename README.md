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

The picture shows the routed block (run `route_rtl6_stash24_bal`): key banks
in three columns on each side of the central logic column, action banks and
the path table at the ends, descriptor pins on the north edge and decision
pins on the south edge.

## Status

The design is **not signed off**. The first full pass took the landed RTL
through synthesis, scan, the clock trees, routing and fill to a GDS on
M1 to M7 (`runs/first_full_pass.rst`). Detailed routing ended with no
violation, and the whole sign-off ran on the routed block: DRC, LVS,
routing, the power grid, placement, macros, equivalence, crossings and the
constraint checks passed, as did gate simulation, power and IR drop in a
second run with the committed testbench, and the run ended SIGNOFF FAIL.
The own checks ran on the same routed database: scan shift through all nine
chains of the final netlist, the four-state simulation, SLVT and grid
shares and the GDS layer check passed, and the skew check failed. Its misses are
listed in `signoff/pending` and below. The ECO stage that answers them
(`flow/scripts/eco.tcl`) ran once (run `eco_rtl6_stash24_bal`): routed again
with no violation, by a sign-off run of its slack and electrical checks it took
hold at FF from -26.2 to -11.6 ps and fixed the `test_mode` slew, but setup
at SS fell from -52.5 to -73.7 ps and the skew rose from 89.1 to 106.2 ps,
because the SRAM clock buffers it moves now arrive last. The figures below are those of the routed block before the
ECO.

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
| Placed instances | about 47,000 | 46,402 at placement; 54,500 after the tree and hold buffers | `place_rtl6_stash24_m7`, `cts_rtl6_stash24_bal` |
| clk_core setup at SS, 0.63 V, 100 C, 5% OCV, 30 ps | 1.1 GHz (909 ps) | **WNS -52.5 ps, 616 endpoints: not met** | sign-off of `route_rtl6_stash24_bal` |
| Hold at FF, 8 ps | >= 0 | **-26.2 ps: not met** | sign-off of `route_rtl6_stash24_bal` |
| clk_reg | 200 MHz, asynchronous | met | sign-off of `route_rtl6_stash24_bal` |
| Scan shift mode | 100 MHz | **removal -122.7 ps at the core reset synchronizer, hold on the reset pins' paths: not met** | sign-off of `route_rtl6_stash24_bal` |
| Port budgets | 410 ps in, 360 ps out, 2.5 ns register port | in the SDC, accepted by sign-off | sign-off of `route_rtl6_stash24_bal` |
| Outline | 3:1, 46% starting utilization | 361.263 x 120.421 um die, 46.00% | `check_floorplan`, `place_rtl6_stash24_m7` |
| Pin sides | north, south, west as specified | pass | `check_floorplan` |
| Layers | M1 to M7 only | no GDS shape above M7 | `make gds-layers`, `route_rtl6_stash24_bal` |
| Power share of M6 and M7 tracks | <= 30% | 16.95% and 26.36% | `make power-share`, `route_rtl6_stash24_bal` |
| Static IR drop | <= 3% per rail | 2.07% (14.5 mV) at the workload's 110 mW, fed at the M7 supply pins | sign-off of `route_rtl6_stash24_bal` |
| clk_core skew | <= 80 ps | **89.1 ps at SS, 87.8 ps at FF: not met** | `scripts/clock_skew.tcl`, `route_rtl6_stash24_bal` |
| Clock-pin slew at TT | <= 60 ps | **127.3 ps, 293 of 8,783 pins over: not met** | sign-off of `route_rtl6_stash24_bal` |
| SLVT share | <= 32% of instances | 7.21% | `make slvt-share`, `route_rtl6_stash24_bal` |
| Global-route overflow, router violations | 0 | 0 and 0 | `route_rtl6_stash24_bal` |
| DRC, LVS | clean | pass (LVS traces metal to the cells' pins; the kit has no LVS deck) | sign-off of `route_rtl6_stash24_bal` |

The known weaknesses are these:

- The table refuses its first flow at about 1,300 flows when filled with random
  keys (bench `+test=full`: first TABLE_FULL at 1,303 flows, 125 on the way to
  1,500), short of the 1,500 that a slice should own. The specification records
  it as a limitation.
- The clk_core tree is balanced on estimated wires. Routed, the three
  flip-flops of the core reset synchronizer arrive 22 ps after every other
  sink, and the skew misses 80 ps. Without them it is 66.8 ps at SS.
- The flow reads the functional constraints only, so it repairs no hold or
  removal path that exists only in mode `shift` (the reset pins' paths).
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
- The hand-off views were written (`flow/scripts/views.tcl`) from the routed
  block before its ECO; they are not signed-off views.
- `make signoff` has not yet run from a clean checkout. The first pass ran
  its stages in this work tree, with the ECO stage changed between runs.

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
| `runs/` | table of runs, run records and the layout picture |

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
above M7), and writes the hand-off views. It takes about three hours on eight
cores. `make views` writes the views alone into `build/views/`: GDS, LEF,
netlist, SPEF, SDC and one Liberty file for each of SS, TT and FF, each
written in a session of its own. Other targets: `make bench`, `make model`,
`make tech`, `make synth`, `make place`, `make early`, `make own-checks`,
`make skew`, `make gds-layers`, and the stages `make cts route eco final`.

`build/` holds every output and is never committed.

Checks run at commit 7c1a71d: `make ci` passed in a fresh clone with an
empty HOME (4 passed, 0 failed, 19 minutes on four cores, coverage
included). Later commits change only documents and the ECO stage, which CI
does not run.
