==========================================
Ivy-SFT Flow Table: Integration
==========================================

.. sectnum::
   :suffix: .

The Ivy-SFT flow table (top module ``ivy_sft``) is hardened flat in ASAP7 on
a seven-layer stack (M1 to M7), and the chip carries 32 copies of it, one per
port pipe. Its function, ports and registers are specified in *Ivy-SFT Flow
Table: Specification* and *Ivy-SFT Flow Table: Interface*.

These notes describe release 1.4, the final block of run ``land24``
(*Closure, twelfth round*, section 4). The previous release, 1.3, was the
final block of run ``land20`` at commit 420ae6e. Its RTL has two defects,
which commits c272b2e and e6bfd99 mend by setting the reset stages
asynchronously with their reset pins and by keeping an idle limit beside
``IDLE_EPOCHS`` (*Ivy-SFT Flow Table: Specification*, sections 4 and 6, and
*Closure, twelfth round*, section 1). Section 3 (Resets) describes the
mended RTL.

The block of release 1.4 was built in two runs and does not come from one
uninterrupted ``make signoff``. Run ``land23`` is ``make signoff`` in a
clean clone of commit e6bfd99 at 8 threads, resumed at the ECO stage's
second round from its own saved first round (*Closure, twelfth round*,
section 3). The stages up to and including the ECO stage come from
``land23``. Run ``land24`` is ``make signoff RECORD=--record
ECO_FIRST_ROUND=2`` in a clean clone of commit 8a8fe17. It started at the
trim from a copy of ``land23``'s build folder, because the stage inputs
ahead of the trim are identical at both commits. The trim, the final stage
with its fill, the GDS and the views are ``land24``'s.

The whole sign-off of the block is run ``so24`` (*Closure, twelfth round*,
section 5), ``make signoff RECORD=--record ECO_FIRST_ROUND=2`` in a clean
clone of commit ff3b18c on ``land24``'s build folder. It had nothing to
rebuild, since ff3b18c only adds ``patience = 3`` to the sign-off
configuration. Sign-off ended SIGNOFF PASS with 28 checks passed, and the
checks frozen, antenna, rebuilt, levels, faults and record do not apply.
Every own check passed, and the views of ``land24`` were read back. The own
``clk_core`` skew check passes with a spread of 77.0 ps at SS and 77.6 ps at
FF against the 80-ps target (sections 2 and 9). The release run that follows
it is recorded in *Release 1.4 run*. It passed 29 checks, and the checks
frozen, antenna, rebuilt, levels and faults do not apply. A figure measured on a layout is given
with the name of the run that built the layout, so the figures that run
``so24`` measured on the final block of run ``land24`` are named ``land24``.

The pin and strap placement follows the grid re-placement (*Power grid
sizing for the strap-end feed*, section 4), whose power grid the flow still
builds. The final block of run ``land24`` is floorplanned on the frozen
outline below and carries the 266 supply shapes of that grid. Its LEF gives
the pin and strap positions.

The main figures for integration are listed below.

==============================  ===============================================  ==========================
Item                            Value                                            Run
==============================  ===============================================  ==========================
Die                             361.263 x 120.421 um (3:1), fixed at RTL freeze
Core                            359.100 x 117.720 um at (1.080, 1.080) um
Layers                          M1 to M7, 866,529 GDS shapes on 39 layers,       ``land24``
                                none above M7
Signal pins                     335, on M5 (north, south) and M4 (west, east)    ``land24``
Supply pins                     266 M7 shapes at the strap ends, north and       ``land24``
                                south
``clk_core``                    1.1 GHz (0.909 ns), 10 ns in mode ``shift``
``clk_reg``                     200 MHz (5.0 ns), asynchronous, 10 ns in mode
                                ``shift``
Supply                          0.70 V (TT), 0.63 V at the SS timing corner
Power                           111.3 mW at the sustained workload, TT           ``land24``
Static IR drop of the block     14.6 mV (2.09%) on VDD, 13.0 mV (1.85%) on VSS   ``land24``
Scan                            8 chains on ``clk_core``, 1 on ``clk_reg``
Hand-off views                  GDS, LEF, Liberty at SS, TT and FF, netlist,     ``land24``
                                SPEF, SDC (section 8), all read back
==============================  ===============================================  ==========================

Pins
====

Signal pins
-----------

The ports are placed by side, each side on one layer, as listed below. The
ports of a side are spread evenly over the routing tracks of one span, in
the order given. The order runs from west to east on the north and south
edges and from south to north on the west and east edges, and buses start
at bit 0. Coordinates are measured from the lower-left die corner in the
LEF of the final block of run ``land24``.

.. list-table::
   :header-rows: 1
   :widths: 8 7 45 7 18 15

   * - Side
     - Layer
     - Ports, in order
     - Pins
     - Span
     - Pitch
   * - North
     - M5
     - ``desc_valid``, ``desc_ready``, ``desc_data[0:159]``
     - 162
     - x 130.24 to 246.11 um
     - 0.67 to 0.72 um
   * - South
     - M5
     - ``dec_valid``, ``dec_ready``, ``dec_data[0:63]``
     - 66
     - x 130.76 to 245.58 um
     - 1.73 to 1.78 um
   * - West
     - M4
     - ``reg_addr[0:15]``, ``reg_wdata[0:31]``, ``reg_req``, ``reg_write``,
       ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``,
       ``reg_ack``, ``reg_rdata[0:31]``
     - 87
     - y 2.65 to 117.76 um
     - 1.30 to 1.34 um
   * - East
     - M4
     - ``scan_in[0:8]``, ``scan_en``, ``test_mode``, ``scan_out[0:8]``
     - 20
     - y 3.80 to 73.02 um
     - 3.60 to 3.65 um

Each signal pin is a rectangle of minimum layer width (0.024 um) reaching
0.24 um into the die from its edge. The descriptor and decision pins lie
over the central logic column, between the pin channels of the key banks.
The clock and reset pins sit together on the west edge at y 69.6 to
73.6 um, and the scan pins lie below the action bank at the east end. The
positions follow the placement, so the LEF of the delivered layout is the
reference for them (section 8).

Edges
-----

Every pin, signal or supply, lies on a die edge, and the block has no pin
inside its area, so the chip reaches each pin from outside the die. The
signal pins are on M4 and M5 (section 1.1), and the supply pins are M7
shapes on the north and south edges (section 6.1).

Clocks
======

The two clocks enter on the west edge. Their periods in the two modes are
listed below.

============  ======================================  ==============  ==========================
Clock         Mode ``func``                           Mode ``shift``  Domain
============  ======================================  ==============  ==========================
``clk_core``  0.909 ns, 1.1 GHz at SS, 0.63 V, 100 C  10 ns           pipeline, tables, 13 SRAMs
``clk_reg``   5.0 ns, 200 MHz                         10 ns           register side of the port
============  ======================================  ==============  ==========================

The two clocks are asynchronous. Each crossing between them passes a
two-flop synchronizer or is held stable under a synchronized level, so the
chip need not relate their phases. The register port needs ``clk_core`` at
its functional rate whenever it is used (section 3.2).

Timing uses 30 ps of setup and 8 ps of hold uncertainty on both clocks, 5%
on-chip variation on cells and wires, and 10% on the SRAM macros, whose
views are typical only. The clock pins of the 13 SRAM macros hang on the
``clk_core`` register tree, with no separate macro tree, and the skew over
flip-flop and macro clock pins must stay within 80 ps at every corner.

The insertion delay from each clock pin to its sinks is given below, as the
earliest and latest sink arrival on the routed block with extracted wires.
The ``clk_core`` rows are from the own skew check, over 8,738 sinks (8,725
flip-flops and 13 SRAM clock pins). The ``clk_reg`` rows are from the
latency report of the final stage on the same block (rising edge), over the
91 sinks of that clock.

============  ======  ==========  ==========  ========  ==============================
Clock         Corner  Earliest    Latest      Spread    Run
============  ======  ==========  ==========  ========  ==============================
``clk_core``  SS      496.3 ps    573.3 ps    77.0 ps   ``land24``
``clk_core``  FF      312.5 ps    390.0 ps    77.6 ps   ``land24``
``clk_reg``   SS      57.4 ps     75.3 ps     17.9 ps   ``land24``
``clk_reg``   FF      34.5 ps     46.3 ps     11.8 ps   ``land24``
============  ======  ==========  ==========  ========  ==============================

The ``clk_core`` spread meets the 80-ps target by 3.0 ps at SS and by
2.4 ps at FF. At both corners the latest sinks are walker, decide and
register-block registers on the leaf ``clknet_leaf_12_clk_core_regs``, and
the earliest is the select register ``u_core.u_select.s5_way_record[181]``
on the trunk net ``clknet_5_25_0_clk_core_regs``. At SS the counter
registers of ``u_reg_block.g_counter[6]`` follow 12.1 ps behind it. At FF
the issue ``s3_op`` registers below the issue clock gate and the counter
registers of ``u_reg_block.g_counter[7]`` follow 4.2 ps behind. The routed
tree spreads 102.1 ps at SS. The trim stage brings it to 77.0 ps by giving
the buffers above the late sinks their SLVT twins and those above the early
sinks their RVT twins (*Ivy-SFT Flow Table: Specification*, section 8,
item 9). The margin is discussed in section 9. The latency report
gives the earliest sink at its early arrival, with on-chip variation, so the
``clk_reg`` spread includes the derating, which the ``clk_core`` rows leave
out. The Liberty views carry the insertion delay that a chip-level tree must
allow for (section 8).

Resets
======

Both resets are active low. Each asserts asynchronously: the pin sets its
domain's reset synchronizer, two flip-flops and a reset-tree stage, at
once, with no clock edge. The release is synchronous, and the domain leaves
reset at the third edge of its clock after the pin rises, so the chip need
not align a release with a clock edge. The functional flip-flops take the
reset synchronously from the tree stage, and the ``clk_core`` pipeline
through a second tree stage, so it still acts at the first edge after the
pin falls and is reset from the second. The core register block's reset
stage is set with the core reset, so no register access is performed while
``rst_core_n`` is low (*Ivy-SFT Flow Table: Specification*, section 6).
The clock of each domain must therefore run while its reset is low, and
``rst_reg_n`` also needs ``clk_core`` running (section 3.2).

Each reset alone
----------------

The behaviour of the block at each reset is listed below, as seen at the
ports (*Ivy-SFT Flow Table: Interface*, section 4).

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - Reset
     - While low
     - After the release
   * - ``rst_core_n``
     - ``desc_ready`` and ``dec_valid`` fall at once. All ``clk_core``
       state is reset, the flow table and the stash are emptied, and the
       decisions of descriptors in flight are lost and must be resent. The
       register side holds ``reg_ack`` back.
     - The key banks and the path table are cleared. ``INIT_DONE`` and
       ``desc_ready`` rise within 280 ``clk_core`` cycles. Every path is
       disabled until it is written, and no register access is performed or
       acknowledged before ``INIT_DONE``.
   * - ``rst_reg_n``
     - ``reg_ack`` falls at once and ``reg_req`` is ignored. An access in
       flight is lost and not acknowledged, although a write may have taken
       effect. The core side is not reset.
     - A request is accepted once the synchronized core acknowledge reads
       low, at least 2 ``clk_reg`` cycles after the release. A ``reg_req``
       still high from before the reset is taken as a new request.

The two resets may be asserted together, in any order and with any
overlap. Each then behaves as above and must meet its minimum length. A
register request held across a core reset is performed after the clear,
once or twice, and a repeated write has the same effect.

Minimum lengths
---------------

The minimum low time of each reset is given below. The derivations are in
*Ivy-SFT Flow Table: Specification*, section 6.3.

==============  ===============================  ================================================
Reset           Minimum low time                 Condition
==============  ===============================  ================================================
``rst_core_n``  16 ``clk_core`` cycles, 14.5 ns  ``clk_core`` running
``rst_reg_n``   6 ``clk_reg`` cycles, 30 ns      ``clk_core`` at its functional rate, 5 to 6
                                                 ``clk_core`` edges per ``clk_reg`` edge
==============  ===============================  ================================================

The ``rst_reg_n`` minimum counts ``clk_core`` cycles within ``clk_reg``
cycles. The register-port model proves it for 5 to 6 ``clk_core`` edges per
``clk_reg`` edge, the ratio of 1.1 GHz to 200 MHz, and fails when 1 to 6
edges are allowed. ``clk_core`` must therefore run at its functional rate
whenever the register port is used.

Reset pin timing
----------------

In mode ``func`` the paths from the reset pins into the block's registers
are bounded to one ``clk_core`` period (0.909 ns), without a removal or
hold check. The direct clear of ``desc_ready``, ``dec_valid`` and
``reg_ack`` by the raw pins is timed as a port path with 100 ps of input
delay, so that the outputs fall within a cycle of their clock. Mode
``shift`` times no reset path (section 4.2).

On the final block of run ``land24`` each reset pin reaches its reset
synchronizers through one input buffer, with no delay chain between.
Mode ``shift`` holds both resets released (high) by case analysis, so no
recovery or removal is timed against the tester's edge, which moves a pin
with no delay (section 4.2). In mode ``func`` recovery at the tree stage of
the core reset synchronizer met with 235.3 ps to spare at SS on that block.

Test modes
==========

Modes
-----

The block has the functional mode and two test states, set by the pins
below. Only ``func`` and ``shift`` are constrained, so no capture timing is
given.

=========  =============  ===========  ==============================  ==========================
Mode       ``test_mode``  ``scan_en``  Resets                          Clocks
=========  =============  ===========  ==============================  ==========================
func       low            low          through the synchronizers       0.909 ns and 5.0 ns
shift      high           high         held released (high)            10 ns on both
capture    high           low          may be pulsed, straight from    not constrained
                                       the pins
=========  =============  ===========  ==============================  ==========================

Shift needs ``test_mode`` and ``scan_en`` high and both clocks at 10 ns,
from separate tester channels. ``test_mode`` high hands each domain's reset
to its reset pin.

Resets in mode shift
--------------------

While ``scan_en`` is high, ``rst_core_n`` and ``rst_reg_n`` must both be held
released (high). The shift constraints hold both resets released by case
analysis, so no recovery or removal is timed in mode ``shift``. The test
program pulses a reset only in capture, with ``scan_en`` low and
``test_mode`` high.

Scan chains
-----------

Scan uses nine chains, stitched by location after placement. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 hold ``clk_core``
flip-flops, and chain 8 holds ``clk_reg`` flip-flops. Each chain holds
flip-flops of one clock and one edge, so no chain has a lockup latch. The
reset synchronizers, the core register block's reset stage and the first
stages of the two handshake synchronizers are not on a chain.

Each stage inverts, because the scan flip-flop (SDFH) shifts from SI to QN.
A pattern therefore leaves ``scan_out[k]`` inverted once for each stage,
and inverted overall when the chain length is odd. The chain lengths of the
final block of run ``land24``, as stitched at the placement of run
``land23``, are listed below.

=====  ============  ==========================
Chain  Clock         ``land24``
=====  ============  ==========================
0      ``clk_core``  1,090
1      ``clk_core``  1,090
2      ``clk_core``  1,090
3      ``clk_core``  1,090
4      ``clk_core``  1,090
5      ``clk_core``  1,090
6      ``clk_core``  1,090
7      ``clk_core``  1,090
8      ``clk_reg``   84
Sum                  8,804
=====  ============  ==========================

The lengths and the order of the stages change with each placement. Test
patterns must be built from the chain file of the delivered layout, which
the flow writes at placement (``build/flow/scan_chains.txt``, one line per
stage from ``scan_in`` to ``scan_out``). On the final block of run
``land24`` the scan-shift check shifted patterns through all nine
chains with their listed lengths and inversions, compared 2,814 output bits
and found no error.

Port budgets
============

Drivers and loads
-----------------

The budgets are the delays outside the block. They are measured from the
clock edge as it arrives at the block's registers, the mean of their clock
latencies, so the block's insertion delay is not part of them. In both
modes each input is timed as driven by an LVT BUFx4
(``BUFx4_ASAP7_75t_L``), the chip-level repeater that feeds a slice over
its channel, and each output with a load of 4 fF, one buffer input and
about 10 um of wire. The constraints (``flow/constraints/ivy_sft_func.sdc``
and ``ivy_sft_shift.sdc``) and the sign-off configuration
(``signoff/ivy_sft.toml``) set the same drivers, loads and budgets. A
weaker driver or a larger load lies outside the block's timing.

The minimum input and output delays are 0 in both modes. An input must
therefore not change before the clock edge reaches the block's registers,
and no output changes before that edge.

Functional mode
---------------

The budgets of mode ``func`` are listed below. ``test_mode`` and
``scan_en`` are held low in this mode.

=========================================================  ==========  ========  ========
Ports                                                      Clock       Input     Output
=========================================================  ==========  ========  ========
``desc_valid``, ``desc_data``, ``dec_ready``               clk_core    410 ps
``desc_ready``, ``dec_valid``, ``dec_data``                clk_core              360 ps
``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``    clk_reg     2.5 ns
``reg_ack``, ``reg_rdata``                                 clk_reg               2.5 ns
``rst_core_n``, ``rst_reg_n``                              its clock   100 ps
``scan_in[0:7]``, ``scan_out[0:7]``                        clk_core    410 ps    360 ps
``scan_in[8]``, ``scan_out[8]``                            clk_reg     2.5 ns    2.5 ns
=========================================================  ==========  ========  ========

The outputs leave from flip-flops, and ``desc_ready``, ``dec_valid`` and
``reg_ack`` also pass one gate with the raw reset pin. Nothing samples the
scan ports in this mode, and they take the budgets of their chain's clock.

Shift mode
----------

In mode ``shift`` the tester applies and strobes all pins with one timing
set at 10 ns. Each input and output has 4.0 ns outside the block against the
clock of its chain or port, which is ``clk_reg`` for the register port,
``rst_reg_n`` and chain 8, and ``clk_core`` for the rest. ``test_mode``,
``scan_en`` and both resets are held constant, so the reset pins keep their
4.0-ns budget but time nothing.

Results on the routed block
---------------------------

In run ``so24`` sign-off accepted both constraint files and every port
budget at all three corners on the final block of run ``land24``. In mode
``func`` setup is met at every corner, with 10.4 ps to spare at SS, 127.8 ps
at TT and 179.2 ps at FF. The worst path at SS runs from the stash register
``u_core.u_stash.entry[242]`` into the select register
``u_core.u_select.s5_side_flags[12]``. At TT and FF the worst paths start
from the 410-ps input budget of the port ``dec_ready`` and end in egress
registers. Hold is met in both modes at every corner, with 6.4 ps to spare
at SS, 8.2 ps at TT and 1.5 ps at FF, and the worst hold paths are scan
shifts. At SS and TT the worst path runs from a select register into the
write buffer, and at FF it runs between two stash entries. Mode ``shift``
met setup with 642.4 ps to spare at SS and timed no reset path. The
``clk_core`` port registers spread 18.8 ps about their mean at SS, against
45.5 ps, and none of the 701 registers is over the limit at any corner.
Paths through the SRAM macros are estimates, because the macros have
typical-only models.

Supply
======

Supply pins
-----------

The product stack ends at M7, so no chip-level strap can cross the block.
The chip grid can join the block's grid only where the block's M7 straps end
at the north and south die edges. The supply pins are therefore short M7
shapes at both ends of each M7 strap. Each shape is 0.544 um wide and
1.08 um long and is flush with the die edge. The straps alternate VSS and
VDD, 2.7 um apart, so that a pair repeats every 5.4 um.

The strap centres of the final block of run ``land24`` are listed below,
measured from the west die edge. They are those of the grid re-placement.
The same positions hold on the north and south edges, and the LEF of the
delivered layout is the reference for them.

=====  ==================================  ======  ======
Net    Strap centres                       Straps  Shapes
=====  ==================================  ======  ======
VSS    3.08 + 5.4 k um, k = 0 to 66        67      134
VDD    5.78 + 5.4 k um, k = 0 to 65        66      132
Sum                                        133     266
=====  ==================================  ======  ======

The LEF of run ``land24`` carries these 266 shapes, 67 VSS and 66 VDD on
each of the north and south edges.

Joining the chip grid
---------------------

The static IR-drop limit is 3% of 0.70 V at the typical corner, 21 mV on
each rail. The chip grid's drop up to the strap ends and the block's drop
from there to its cells add, so the limit is shared between the two levels
(*Ivy-SFT Flow Table: Specification*, section 9.2). The block's share is its
own drop counted from the strap ends, where its IR analysis holds the
supply ideal at every shape, and the chip grid gets the rest. The split on
the sign-off figures is given below.

===================================================  ========  ========  ======================
Quantity                                             VDD       VSS       Run
===================================================  ========  ========  ======================
Limit, 3% of 0.70 V                                  21.0 mV   21.0 mV
Block, from the strap ends to the cells              14.6 mV   13.0 mV   ``land24``
Chip, from the supply to the strap ends              6.4 mV    8.0 mV    ``land24``
===================================================  ========  ========  ======================

The chip grid must meet the requirements below at the block's supply pins.

* Every shape, on both edges, must be connected (266 on the block). The
  block's drop was analysed with every shape held at the supply, and a
  strap end left open lengthens the current path along that strap, which
  has not been analysed.
* At each shape, VDD must stay within the chip's share of 0.70 V and VSS
  within its share of 0 V at TT while the block draws its full current.
  The shares above are those of run ``land24``.
* Each rail must carry the block's current, 159 mA at 0.70 V for the
  111.3 mW of the sustained workload (run ``land24``). The IR analysis loads
  every instance with its power from the power check, the 13 SRAMs
  included, so the drop above is for that current. The SRAMs draw 91.6 mW
  together. The power of each SRAM alone was not measured on this block.

Metal layers
============

The block uses every layer from M1 to M7, as listed below. Signals route on
M2 to M7 and clocks on M4 to M7. The power shares are those of the own
check on run ``land24``.

=====  ====================================================================
Layer  Use in the block
=====  ====================================================================
M1     cell pins, supply rails along the rows (0.018 um at 0.54 um)
M2     supply rails along the rows, signals
M3     signals
M4     signals and clocks, west and east signal pins, the macros' pins and
       their horizontal supply stripes
M5     signals and clocks, north and south signal pins, straps of 0.12 um in
       VDD and VSS pairs every 2.7 um, over logic and macros alike
M6     signals and clocks, straps of 0.288 um in pairs every 5.4 um (16.95%
       of the tracks)
M7     signals and clocks, straps of 0.544 um in pairs every 5.4 um to both
       long edges (26.36% of the tracks), supply pins at the strap ends
=====  ====================================================================

In the global routing of run ``land23`` signals used 4.14% of the M7
resources and 33.33% of the M6 resources. The abstract is written with every
occupied layer turned into an obstruction over the whole die, so M1 to M7
are all blocked above the block. The chip routes around the block, not over
it, and reaches the signal pins and the supply shapes only from outside the
die edges.

Hand-off views
==============

``make views`` writes the views below into ``build/views/`` from the final
database, and none of them is committed. The set on hand was written by
the ``make signoff`` of run ``land24`` from its final block, and run
``so24`` read it back after the whole sign-off of that block had passed.

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - View
     - Content
     - Corner
   * - GDS
     - layout on M1 to M7, with the SRAMs as empty cells of their own names,
       because the kit has abstracts only
     - none
   * - LEF
     - abstract with the signal pins, the M7 supply shapes and the
       obstructions on M1 to M7
     - none
   * - Liberty
     - timing model of mode ``func``, written without the input drivers,
       because the model would count the clock port's driver into every
       arc. Each corner is written in a session with that corner alone,
       because with several corners loaded every view gets the slow
       clock-to-output. Arcs through the SRAMs are estimates.
     - SS (0.63 V, 100 C), TT (0.70 V) and FF, one file each; the SRAMs'
       typical view in every corner
   * - Netlist
     - final netlist with the scan flip-flops and chains, without
       physical-only cells (``ivy_sft.v``)
     - none
   * - SPEF
     - extracted parasitics, one file a corner (``ivy_sft_slow.spef``,
       ``ivy_sft_typical.spef``, ``ivy_sft_fast.spef``)
     - one set of extraction rules serves every corner, so the three agree
   * - SDC
     - the constraints of modes ``func`` and ``shift`` as sign-off reads
       them (``ivy_sft_func.sdc``, ``ivy_sft_shift.sdc``), resolved to plain
       numbers, with the input drivers
     - SS
   * - Scan chains
     - ``build/flow/scan_chains.txt``, written with each placement
       (section 4.3)
     - none

``make views-check`` reads each view with the tool that consumes it and
fails on any error: OpenROAD reads the LEF and the three Liberty files and
links the netlist, the netlist is timed at SS with its SPEF in both modes,
and its worst setup slack in mode ``func`` must match the sign-off report
of the same block within 1 ps, and KLayout reads the GDS. Its log is
``views_check.log`` in the views folder. In run ``so24`` every view of run
``land24`` was read back, and the worst setup slack was 10.4 ps in both the
views and the sign-off report.

The leakage of each Liberty view of run ``land24`` and its mean
clock-to-output delay are listed below. The mean is taken over the 108
outputs, from the rise delay of each output's clock arc at the first load
point of its table, which is 1.44 fF for every output but ``scan_out[8]``
(2.88 fF).

======  ==========  ========================
Corner  Leakage     Mean clock-to-output
======  ==========  ========================
SS      2.4730 mW   478.5 ps
TT      1.7840 mW   358.8 ps
FF      1.7421 mW   290.5 ps
======  ==========  ========================

The constraint sources are ``flow/constraints/ivy_sft_func.sdc`` and
``flow/constraints/ivy_sft_shift.sdc``, which source the sign-off tool's
port-budget script (``/opt/signoff/sdc.tcl``). The whole sign-off of
release 1.4's block (run ``so24``) leaves no item open, and
``signoff/pending`` is empty.

Known limits
============

The limits below hold for the views on hand.

* Sign-off and the own checks pass on the final block of run ``land24``,
  but three margins are thin. The ``clk_core`` spread is 77.0 ps at SS and
  77.6 ps at FF, 3.0 ps and 2.4 ps under the 80-ps target, and hold at FF
  has 1.5 ps to spare. The target is met by the trim's threshold swaps on
  the routed tree (section 2), not by the tree as built. The earliest sink
  hangs on the trunk net ``clknet_5_25_0_clk_core_regs``, which no trim
  swap reaches.
* The table gives its first ``TABLE_FULL`` at 1,303 flows in the testbench
  run ``+test=full``, short of the 1,500-flow shard that a slice should
  own. *Ivy-SFT Flow Table: Specification*, section 3.5, gives the cause and
  what would lift it.
* The SRAM macros have typical-only models, so every timing figure through
  them is an estimate, and the GDS holds no SRAM layout.
* The capture state is not constrained, so no capture timing is given.
* The register port needs ``clk_core`` at its functional rate whenever it
  is used, and the ``rst_reg_n`` minimum length holds only then.
* A path's hop count must change only while the path is disabled and its
  flows have aged out (*Ivy-SFT Flow Table: Interface*, section 5).
* Before commit e9d6852 the flow was not exactly repeatable at a fixed
  thread count, so the layout figures of release 1.1 hold for its run
  alone. Since that commit two builds at 8 threads wrote the same routed
  and ECO databases. Pin and strap positions follow the grid re-placement,
  and the LEF of the delivered layout is the reference.
