==========================================
Ivy-SFT Flow Table: Integration
==========================================

.. sectnum::
   :suffix: .

The Ivy-SFT flow table (top module ``ivy_sft``) is hardened flat in ASAP7 on
a seven-layer stack (M1 to M7), and the chip carries 32 copies of it, one per
port pipe. Its function, ports and registers are specified in *Ivy-SFT Flow
Table: Specification* and *Ivy-SFT Flow Table: Interface*.

The block is not signed off. It was first routed to GDS in run
``route_rtl6_stash24_bal`` (*First full pass to GDS*), and then built from a
clean checkout through its ECO stage to the final block of run
``eco_rtl6_clean3`` (*Full pass from a clean checkout*), whose whole sign-off
ended SIGNOFF OPEN. Figures are cited with their run. Pin positions, strap positions and the
IR-drop estimate below still come from two placed runs, ``place_rtl5_stash24``
(*Trial placement of the full RTL*) and the grid re-placement (*Power grid
sizing for the strap-end feed*, section 4), whose power grid the flow builds.

The main figures for integration are listed below.

=============================  ==============================================  ==========================
Item                           Value                                           Run
=============================  ==============================================  ==========================
Die                            361.263 x 120.421 um (3:1), frozen              ``route_rtl6_stash24_bal``
Layers                         M1 to M7, no GDS shape above M7                 ``route_rtl6_stash24_bal``
Signal pins                    335, on M5 (north, south) and M4 (west, east)   ``route_rtl6_stash24_bal``
Supply pins                    M7 shapes at the strap ends, north and south:   ``route_rtl6_stash24_bal``
                               133 VDD and 135 VSS
``clk_core``                   1.1 GHz, 100 MHz in shift mode
``clk_reg``                    200 MHz, asynchronous, 100 MHz in shift mode
Supply                         0.70 V (TT), 0.63 V at the SS timing corner
Static IR drop, 3% per rail    21 mV, of which the chip may use 6.7 mV (VDD)   grid re-placement
Power budget                   75 mW, 107 mA per rail at 0.70 V
Scan                           8 chains on ``clk_core``, 1 on ``clk_reg``      ``route_rtl6_stash24_bal``
Hand-off views                 built by ``make views`` (section 8)
=============================  ==============================================  ==========================

Outline
=======

The die is a 3:1 rectangle, and the core follows the synthesized cell area
at a starting utilization of 46% (*Ivy-SFT Flow Table: Specification*,
section 7.1). The outline was fixed at RTL freeze. The core starts 1.08 um
from the west and south die edges.

The frozen outline is given below, with the two earlier placed runs for
comparison.

=============================  ======================  ======================  ==========================
Item                           ``place_rtl5_stash24``  grid re-placement       frozen
=============================  ======================  ======================  ==========================
Synthesized cells              45,640                  45,732                  45,894
Die                            360.882 x 120.294 um    360.939 x 120.313 um    361.263 x 120.421 um
Core                           358.722 x 117.720 um    358.776 x 117.720 um    359.100 x 117.720 um
Core origin                    1.080, 1.080 um         1.080, 1.080 um         1.080, 1.080 um
Starting utilization           46.00%                  46.00%                  46.00%
=============================  ======================  ======================  ==========================

The block uses all seven layers for its signals and its grid, so the chip
routes around the block and not over it.

Pins
====

Signal pins
-----------

Each signal pin is a rectangle of minimum layer width (0.024 um) reaching
0.24 um into the die from its edge. The ports of each side are spread evenly
over the routing tracks of one span, in the order below. The order runs from
west to east on the north and south edges and from south to north on the
west and east edges. Buses start at bit 0. Coordinates are measured from
the lower-left die corner in the grid re-placement.
``place_rtl5_stash24`` differs from them by less than 0.1 um.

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
     - x 130.24 to 245.77 um
     - 0.67 to 0.72 um
   * - South
     - M5
     - ``dec_valid``, ``dec_ready``, ``dec_data[0:63]``
     - 66
     - x 130.76 to 245.24 um
     - 1.73 to 1.78 um
   * - West
     - M4
     - ``reg_addr[0:15]``, ``reg_wdata[0:31]``, ``reg_req``, ``reg_write``,
       ``clk_core``, ``clk_reg``, ``rst_core_n``, ``rst_reg_n``,
       ``reg_ack``, ``reg_rdata[0:31]``
     - 87
     - y 2.65 to 117.66 um
     - 1.30 to 1.34 um
   * - East
     - M4
     - ``scan_in[0:8]``, ``scan_en``, ``test_mode``, ``scan_out[0:8]``
     - 20
     - y 3.80 to 73.02 um
     - 3.60 to 3.65 um

The descriptor and decision pins lie over the central logic column, between
the pin channels of the key banks. The clock and reset pins sit together on
the west edge at y 69.5 to 73.6 um. The scan pins lie below the action bank
at the east end. The block's LEF will give the exact shapes (section 8).

Supply pins
-----------

The product stack ends at M7, so no chip-level strap can cross the block.
The chip grid can join the block's grid only where the block's M7 straps end
at the north and south die edges. The supply pins are therefore short M7
shapes at both ends of each M7 strap. Each shape is 0.544 um wide and
1.08 um long and is flush with the die edge. The straps alternate VSS and
VDD, 2.7 um apart, so that a pair repeats every 5.4 um.

The strap centres of the grid re-placement are listed below, measured from
the west die edge. The same positions hold on the north and south edges.

=====  ==================================  ======  ======
Net    Strap centres                       Straps  Shapes
=====  ==================================  ======  ======
VSS    3.08 + 5.4 k um, k = 0 to 66        67      134
VDD    5.78 + 5.4 k um, k = 0 to 65        66      132
Sum                                        133     266
=====  ==================================  ======  ======

``place_rtl5_stash24`` was built with the earlier grid, with a pair every
7.2 um and 200 shapes. The strap positions follow the grid and the die
width, so the LEF of the delivered layout is the reference for them.

Supply
======

IR-drop budget
--------------

The static IR-drop limit is 3% of 0.70 V at the typical corner, 21 mV on
each rail. The chip grid's drop up to the block's supply pins and the block
grid's drop from its pins to its cells add, so the limit is shared between
the two levels (*Ivy-SFT Flow Table: Specification*, section 9.2). The
block is designed for 2%, and the chip receives the limit less the block's
measured drop.

The block's drop has so far been estimated only by the flow at placement
(``make -C flow ir``), with the supply held ideal at all supply shapes. The
load is the specification's macro power plus the logic at a toggle rate of
10% on every net, 71 mW in all. The estimates are listed below.

=========================  ==================  ======  ======  =====
Run                        M7 share of tracks  VDD mV  VSS mV  VDD %
=========================  ==================  ======  ======  =====
``place_rtl5_stash24``     19.5%               17.4    16.1    2.49
grid re-placement          26.4%               14.3    13.0    2.04
=========================  ==================  ======  ======  =====

These figures are estimates without a clock tree and with a uniform toggle
rate, not sign-off figures. With the earlier grid the estimate moved by
4.5 mV between two placements (21.9 mV and 17.4 mV), and the clock tree and
the workload's real activity will both raise it. The sign-off IR check, at
the workload's power on the routed block, gives the figure that fixes the
split.

The share that remains for the chip on the present estimate is given below.

===================================================  ========  ========
Quantity                                             VDD       VSS
===================================================  ========  ========
Limit, 3% of 0.70 V                                  21.0 mV   21.0 mV
Block's drop, estimate (grid re-placement)           14.3 mV   13.0 mV
Chip share, from the supply to the block's pins      6.7 mV    8.0 mV
===================================================  ========  ========

The estimate on VDD (2.04%) is just above the block's 2% target. The chip
share shrinks if the block's drop rises at sign-off, and it is final only
when the sign-off IR check has passed on the routed block.

Connection to the chip grid
---------------------------

The chip grid must meet the requirements below at the block's supply pins.

* Each of the 266 shapes, on both edges, must be connected. The estimate
  holds all shapes at the supply, and a strap end left open would lengthen
  the current path along that strap, which has not been analysed.
* At each shape, VDD must stay within 6.7 mV of 0.70 V and VSS within
  8.0 mV of 0 V at TT while the block draws its full current.
* About 107 mA must be carried on each rail, the specification's budget of
  50 mW for the macros and 25 mW for the logic at 0.70 V. The flow's
  estimate drew 71 mW (101 mA).

Clocks
======

The two clocks enter on the west edge (section 2.1). Their periods in the
two modes are listed below.

============  ======================================  ==============  ==========================
Clock         Mode ``func``                           Mode ``shift``  Domain
============  ======================================  ==============  ==========================
``clk_core``  0.909 ns, 1.1 GHz at SS, 0.63 V, 100 C  10 ns           pipeline, tables, 13 SRAMs
``clk_reg``   5.0 ns, 200 MHz                         10 ns           register side of the port
============  ======================================  ==============  ==========================

The two clocks are asynchronous. Each crossing between them passes a
two-flop synchronizer or is held stable under a synchronized level, so the
chip need not relate their phases. The register port needs ``clk_core`` at
its functional rate whenever it is used (section 5.3).

Timing uses 30 ps of setup and 8 ps of hold uncertainty on both clocks, 5%
on-chip variation on cells and wires, and 10% on the SRAM macros, whose
views are typical only. The clock pins of the 13 SRAM macros hang on
the ``clk_core`` register tree, with no separate macro tree, and the skew
over flip-flop and macro clock pins must stay within 80 ps at every corner.

In run ``eco_rtl6_clean3`` the ``clk_core`` tree reaches its 8,692
flip-flops and 13 SRAM clock pins between 420.8 and 510.0 ps at SS and
between 263.9 and 351.4 ps at FF, with extracted wires. The spread (89.2 and
87.5 ps) misses the 80-ps target, and the three flip-flops of the core reset
synchronizer arrive last. The
insertion delay that a chip-level tree must allow for is given by the
Liberty views.

Resets
======

Both resets are active low. Each asserts asynchronously and is released
through a two-flop synchronizer on its domain's clock inside the block, so
the chip need not align a release with a clock edge. The functional flip-flops
take the reset synchronously. The clock of each domain must therefore run
while its reset is low, and ``rst_reg_n`` also needs ``clk_core`` running
(section 5.3).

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

Both resets together
--------------------

The two resets may be asserted together, in any order and with any
overlap. Each then behaves as in section 5.1 and must meet its minimum
length. A register request held across a core reset is performed after the
clear, once or twice, and a repeated write has the same effect.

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
delay, so that the outputs fall within a cycle of their clock. In mode
``shift``, ``test_mode`` high lets each reset pin drive its domain's reset
directly, and the tester moves the reset pins with its other inputs
(section 6.2).

Each reset pin reaches its synchronizers, and ``rst_core_n`` also the core
clear register, through a chain of delay cells inside the block (four cells
behind ``rst_core_n``, two behind ``rst_reg_n``), so that removal and hold
are met in mode ``shift``. The chains delay the internal reset assertion by
about 0.3 ns at SS, inside the one-period bound, and not the direct clear of
the outputs.

Port timing
===========

The budgets are the delays outside the block. They are measured from the
clock edge as it arrives at the block's registers, the mean of their clock
latencies, so the block's insertion delay is not part of them. Each input
is timed as driven by an LVT BUFx4 (``BUFx4_ASAP7_75t_L``), the chip-level
repeater that feeds a slice over its channel, and each output with a load
of 4 fF, one buffer input and about 10 um of wire. A weaker driver or a
larger load lies outside the block's timing.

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
``reg_ack`` also pass one gate with the raw reset pin. Nothing samples
the scan ports in this mode, and they take the budgets of their chain's
clock.

Shift mode
----------

In mode ``shift`` the tester applies and strobes all pins with one timing
set at 10 ns. Each input and output, the reset pins included, has 4.0 ns
outside the block against the clock of its chain or port, which is
``clk_reg`` for the register port, ``rst_reg_n`` and chain 8, and
``clk_core`` for the rest. ``test_mode`` and ``scan_en`` are held high.

Results on the routed block
---------------------------

On the final block of run ``eco_rtl6_clean3`` sign-off accepted both
constraint files and every port budget. Setup at SS missed by 75.6 ps inside
the block, and hold by 9.2 ps at SS and 2.9 ps at FF on the path from
``scan_in[6]``, in both modes. Removal and hold of the reset pins in mode
``shift`` were met. These misses are open items of the block
(``signoff/pending``). Paths through the
SRAM macros are estimates, because the macros have typical-only models.

Scan
====

Scan uses nine chains, stitched by location after placement. Chain k runs
from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 7 hold ``clk_core``
flip-flops, and chain 8 holds ``clk_reg`` flip-flops. Each chain holds
flip-flops of one clock and one edge, so no chain has a lockup latch. The
reset synchronizers and the first stages of the two handshake synchronizers
are not on a chain.

Shift needs ``test_mode`` and ``scan_en`` high and both clocks at 10 ns,
from separate tester channels. ``test_mode`` high also hands the resets to
the reset pins.

Each stage inverts, because the scan flip-flop (SDFH) shifts from SI to QN.
A pattern therefore leaves ``scan_out[k]`` inverted once for each stage,
and inverted overall when the chain length is odd. The chain lengths of the
two runs are listed below.

=====  ============  ======================  ==================  ==========================
Chain  Clock         ``place_rtl5_stash24``  grid re-placement   ``route_rtl6_stash24_bal``
=====  ============  ======================  ==================  ==========================
0      ``clk_core``  1,085                   1,086               1,086
1      ``clk_core``  1,085                   1,086               1,086
2      ``clk_core``  1,086                   1,086               1,086
3      ``clk_core``  1,085                   1,086               1,086
4      ``clk_core``  1,085                   1,086               1,086
5      ``clk_core``  1,086                   1,086               1,086
6      ``clk_core``  1,085                   1,086               1,086
7      ``clk_core``  1,086                   1,087               1,087
8      ``clk_reg``   86                      86                  86
Sum                  8,769                   8,775               8,775
=====  ============  ======================  ==================  ==========================

The lengths and the order of the stages change with each placement. Test
patterns must be built from the chain file of the delivered layout, which
the flow writes at placement (``build/flow/scan_chains.txt``, one line per
stage from ``scan_in`` to ``scan_out``). On the grid re-placement the
scan-shift check (``scripts/scan_shift.sh``) shifted patterns through all
nine chains of the placed netlist with these lengths and inversions and
found no error.

Only the modes ``func`` and ``shift`` are constrained, so no capture timing
is given yet.

Hand-off views
==============

``make views`` writes the views below into ``build/views/`` from the final
database. None of them is committed. The open sign-off items are listed with
their reasons in ``signoff/pending``.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - View
     - Content
   * - ``ivy_sft.gds``
     - layout on M1 to M7, with the SRAMs as empty cells (their views are
       abstracts)
   * - ``ivy_sft.lef``
     - abstract with the signal pins, the M7 supply shapes and the
       obstructions on M1 to M7
   * - ``ivy_sft_slow.lib``, ``ivy_sft_typical.lib``, ``ivy_sft_fast.lib``
     - timing models at SS, TT and FF, each written in a session with that
       corner alone, because with several corners loaded every view gets the
       slow clock-to-output, and from the functional constraints without
       their input drivers, because the model would count the clock port's
       driver into every arc. Arcs through the SRAMs are estimates.
   * - ``ivy_sft.v``
     - final netlist without physical-only cells
   * - ``ivy_sft.spef``
     - extracted parasitics (one set of rules serves every corner)
   * - ``ivy_sft.sdc``
     - the functional constraints as read by the timer. The sources are
       ``flow/constraints/ivy_sft_func.sdc`` and
       ``flow/constraints/ivy_sft_shift.sdc``, which source the sign-off
       tool's port-budget script (``/opt/signoff/sdc.tcl``).
   * - ``build/flow/scan_chains.txt``
     - the scan chains, written with each placement (section 7)

The views were written by ``make signoff`` from the final block of run
``eco_rtl6_clean3``, which is not signed off.
