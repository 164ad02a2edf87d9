==========================================
Ivy-SFT Flow Table: Design Review
==========================================

.. sectnum::
   :suffix: .

The architecture of the flow table, as first written for *Ivy-SFT Flow
Table: Specification*, was reviewed before any design work, from the
statement of work and that architecture alone. Each finding is a concrete
case worked through the design step by step, or a budget recomputed, and
each was checked against the kit before the architecture was fixed. The
tables give the failing case, its severity, the fix or the reason for
none, and the testbench case or run that covers it. Testbench cases are
named ``CASE`` followed by the row's name, and runs by their ``+test``
argument.

First review
============

The findings of the first review and their fixes are listed below.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The walker reads an idle entry in a free cycle and holds its
       invalidation while full load follows for 80 cycles. The flow is
       refreshed at cycle 6, four later writes push that refresh out of the
       write buffer, and the late invalidation kills the live flow, or a
       flow newly placed in that slot.
     - serious
     - An idle entry counts as free for an insert and as a miss for a
       lookup, so reclaim needs no write. The walker's invalidation is
       decided in S5 like any other write (section 3, row 2).
     - CASE review1 walker_meets_refresh, which ends a refresh one op and
       two ops ahead of the first sweep step after an advance, CASE review1
       pending_invalidation_refresh, ``+test=aging``, ``make model``
   * - 2
     - New flow N1 displaces V1 at cycle t. At t+1 new flow N2, whose
       buckets are also full, displaces V2 into the busy relocation
       register, and V1 or V2 is lost.
     - serious
     - A displacement needs an empty relocation register and a free,
       unreserved stash entry. A new flow that finds the register busy goes
       to the stash without a stall (section 2, case 1).
     - CASE review2, ``+test=collisions``, ``make model``
   * - 3
     - Victim V goes to the stash at cycle u. A lookup of V whose stash
       compare started at u-1 sees neither the stash entry nor the emptied
       relocation register, misses, and a forward inserts V a second time.
     - moderate
     - The stash and the relocation register are compared live in S4, and
       S5 applies the change to them decided in the same cycle, so the
       result includes every change decided before the op's own decision.
     - CASE review3, ``+test=collisions``, ``make model``
   * - 4
     - A workload that draws a random instance or a hop beyond H for
       forward descriptors gives 4.4 to 8.5 writes per 16 descriptors and
       0.65 to 0.78 descriptors per cycle.
     - moderate
     - The workload carries the recorded instance at a recorded hop and
       draws hops from 0 to H-1. A forward hop at or above H never writes.
     - CASE review4, ``+test=workload``
   * - 5
     - A flow with return traffic alone is never refreshed, and it is
       reclaimed after ``IDLE_EPOCHS`` while its returns still arrive.
     - moderate
     - A return hit on the same path rewrites an old stamp.
     - CASE review5, ``+test=aging``
   * - 6
     - ``rst_core_n`` falls just after an edge with ``desc_valid`` high.
       ``desc_ready`` is cleared only through the synchronizer and the reset
       tree, stays high for two or three more edges, and descriptors are
       taken in reset and lost. ``reg_ack`` behaves alike.
     - serious
     - ``desc_ready`` and ``dec_valid`` are ANDed with the raw
       ``rst_core_n`` pin, and ``reg_ack`` with the raw ``rst_reg_n`` pin.
     - CASE review6, ``+test=reset_core``, ``+test=reset_reg``
   * - 7
     - Stash, write-buffer and counter flip-flops are clock gated, and
       their enables are low in reset, so the synchronous reset never
       reaches them. From an all-ones start the stash leaves reset full.
     - moderate
     - Clock-gate enables are ORed with the synchronized reset.
     - CASE review7, ``+test=reset_core``, ``+test=reset_both``, gate-level
       simulation
   * - 8
     - Back-to-back returns keep S1 busy, so a register access waits
       without bound. A ``rst_reg_n`` pulse during the wait lets a second
       request start, and the first one's late acknowledge is taken for the
       second one's.
     - serious
     - The core captures address and data once. The register side accepts
       a request only while its synchronized core acknowledge is low, also
       after its reset. A path-table access takes the path-table port for
       one cycle (section 3, row 3).
     - CASE review8, ``+test=regs``, ``+test=reset_reg``, ``make model``
   * - 9
     - A hop count of 7 lets a return read forward hop 6, beyond the 60
       instance bits, and a forward hop 6 or 7 writes into the stamp and
       parity fields.
     - moderate
     - A hop count of 0 or 7 disables the path. A hop at or above H is out
       of range in both directions and never writes.
     - CASE review9, ``+test=directed``
   * - 10
     - With ``IDLE_EPOCHS`` = 15, a victim moved from an unswept bucket to a
       swept one reaches age 16 and reads as fresh.
     - minor
     - ``IDLE_EPOCHS`` is held at or below 14, so an age never exceeds 15.
     - CASE review10, ``+test=regs``
   * - 11
     - Changing a live path's hop count from 4 to 3 sends its return at
       hop 0 to the instance of forward hop 2, with a hit status.
     - minor
     - No logic is added, because finding the live entries of one path
       would take a sweep. The specification requires the path to be
       disabled and its flows aged out first, and states the outcome.
     - CASE review11, ``+test=directed``
   * - 12
     - At 0.85 descriptors per cycle and one new flow in 16, the 614 free
       entries are gone in about 11,600 cycles. Holding 60% needs flows
       reclaimed within about 17,400 cycles, where refresh writes and
       sweeps exceed the 2.8-slot budget, and at full load the walker gets
       no free cycle.
     - serious
     - Lazy reclaim (row 1), and the walker takes one slot in 64 once the
       epoch is due and its sweep unfinished. The figure is measured over a
       3,000-descriptor window without an epoch change that averages 60%
       fill. The specification derives the cost of aging at the default
       epoch (section 14.3).
     - CASE review12, ``+test=workload``, ``+test=epoch_long``
   * - 13
     - The hit, computed above the key bank, had to reach the action bank,
       gate 64 bits and return to the centre, about 745 ps of the 909-ps
       period.
     - moderate
     - The six action words are registered at the centre and selected in
       S5 by the registered hit vector. The key banks are flipped (R180,
       MX) so that their read-data pins face the band.
     - CASE review13, placed timing at SS recorded in runs/
   * - 14
     - A 6-um pin channel leaves short row segments that hold an M5 strap
       pair only about 31% of the time, so cells placed there have
       unconnected rails.
     - moderate
     - Each channel holds an M5 strap pair or has its rows blocked, and the
       hold buffers of the macro inputs go in the bands.
     - CASE review14, the flow's unconnected-supply check after placement,
       ``signoff`` grid
   * - 15
     - With a 60-um centre the stash and pipeline sit at 56 to 65% local
       density, and with an east band the width sum exceeds 333 um.
     - minor
     - The centre is 80 um, the east end has no band, and the width sum of
       321.2 um is derived in the specification (section 7.2).
     - CASE review15, the floorplan check script in CI
   * - 16
     - No IR feed points were named. Fed at one point per rail every 50 um,
       the drop would be 4 to 6%.
     - minor
     - The grid is fed at the block's supply pins, which are the M7 strap
       ends on the north and south edges (section 2, case 5).
     - CASE review16, ``signoff`` ir

Second review
=============

A second review of the same architecture, again from the statement of
work and the architecture alone, worked the five cases below. Each held
against the architecture as it then stood. Cases 1, 2, 4 and 5 are settled
as shown, and case 3 is still open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Adjacent new flows D0 and D1 both find their six ways full while the
       stash has room. D0 displaces V, and D1 then needs a displacement
       too. If issue stalls at S3 until V has landed, V's own read and
       write slots wait behind D1 in S5, D2 in S4 and D3 at S3, and the
       block hangs until reset.
     - serious
     - Issue does not stall. A displacement needed while the relocation
       register is busy becomes a stash insert (``FWD_STASH``), or
       ``TABLE_FULL`` when no stash entry is free and unreserved, so no
       deadlock can occur.
     - CASE second1 (two adjacent displacements), ``+test=collisions``,
       ``make model``
   * - 2
     - Flow K is recorded on path 5 (H = 3) and then moves to path 9
       (H = 3). Its forward hop 0 carries the recorded instance and writes
       nothing, and a return on path 9 at hop 0 is forced to the instance
       recorded at hop 2 for path 5. Putting the path ID into the hit
       instead would insert a second entry with the same key.
     - serious
     - The hit stays on the key alone. A forward hit on another path
       rewrites the entry for the new path with only its own hop recorded
       (``FWD_PATH_CHANGE``), and a return hit on another path misses
       (``RET_MISS_HOP``) without a write. The rule applies in the banks,
       the stash, the write buffer and the relocation register.
     - CASE second2, ``+test=directed``
   * - 3
     - A victim moves only once, or takes a stash entry, and stash entries
       leave only by aging. Near 1,250 flows about half the buckets are
       full and the 16-entry stash fills. Beyond that a quarter to a half
       of new flows are refused, short of the 1,500 flows the slice must
       hold.
     - serious
     - A victim whose alternate bucket is full evicts onward, up to
       ``MAX_MOVES`` = 8 moves, before it takes its reserved stash entry.
       In free cycles the walker retries stash entries into their buckets.
       The case is still open. With both in place and ``STASH_DEPTH`` = 24,
       ``+test=full`` sees the first ``TABLE_FULL`` at 1,303 flows and 125
       ``TABLE_FULL`` decisions while filling to 1,500 flows (section 3,
       row 10).
     - CASE second3 (filling to 1,500 flows), ``+test=full``
   * - 4
     - With ``IDLE_EPOCHS`` = 1, a flow hit in the last cycle of an epoch is
       idle one cycle later, and so is every live flow at each advance. No
       refresh can save them, because an idle entry is a miss.
     - serious
     - ``IDLE_EPOCHS`` is limited to 2 to 14, and writes are clamped into
       that range. The true idle time lies between ``IDLE_EPOCHS`` - 1 and
       ``IDLE_EPOCHS`` epochs.
     - CASE second4 (a flow hit just before an advance at
       ``IDLE_EPOCHS`` = 2), ``+test=aging``
   * - 5
     - The product stack also ends at M7, so the chip grid can join the
       block's M7 straps only at their ends on the north and south edges.
       With full-length strap pins the analysis takes each strap as ideal
       along its 111 um, and the drop from the edges to the middle, which
       carries 50 mW of macro power and the logic, is counted at neither
       level.
     - moderate
     - The supply pins are short M7 shapes at the strap ends on the north
       and south edges, and the analysis feeds there. The straps are sized
       to meet 3% fed that way (specification, section 9.2).
     - ``signoff`` ir

Changes made while detailing the architecture
=============================================

The changes below were made to the architecture while it was detailed into
the specification and then into the RTL. Each row gives the case worked
through, the severity of the fault it avoids and the change. Row 10 records
a case that is still open, and rows 11 and 12 settle points that the first
version of the specification left open.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - No.
     - Case worked through
     - Severity
     - Change
     - Covered by
   * - 1
     - With the same-key and same-bucket flags formed in S2 against the two
       older stages, a descriptor that waits in S2 while a write or a
       relocation op issues reaches S4 behind another op than the one it
       was compared with, and its flag is stale.
     - moderate
     - S2 holds the hashes only. The flags are formed in S4 against the op
       one stage ahead, because that op's write is the one forwarded into
       the next S5. Older writes are in the write buffer or the banks.
     - ``+test=collisions``, CASE review3, CASE second1, ``make model``
   * - 2
     - The walker reads index i at c-1 and finds way 0 idle. A new flow in
       S5 at c inserts into that way, which counts as free. A held
       invalidation would have to catch this write and every later write or
       hit at its location. Decided in its own S5 at c+1, the walker sees
       the forwarded insert and leaves the way alone.
     - serious
     - The pending-invalidation register is removed. The invalidation is
       decided in S5 like any other write, on the view that includes every
       earlier write, is written in the next cycle, and takes part in the
       forwarding and the write buffer. This is what cures finding 1.
     - CASE review1 walker_meets_refresh, which ends a reinsert into an idle
       way one op ahead of the first sweep step after an advance,
       ``+test=aging``, ``make model``
   * - 3
     - A register access that waits for a free S1 slot can wait as long as
       a low ``dec_ready`` holds the pipeline full, so its completion time
       depends on traffic and ``dec_ready``.
     - serious
     - A path-table register access takes the path-table port for one cycle
       instead of an S1 slot. The descriptor in S1 waits that cycle, and
       other registers need no slot, so every access completes within the
       bound of the interface (section 3.1).
     - CASE review8, ``+test=regs``
   * - 4
     - An op in S4 at cycle c read the banks at c-1, which hold every write
       decided at c-3 or earlier. A write decided at c-2 would have taken
       slot c-1, so none exists, and only the write decided at c-1 can
       differ from the bank. The second to fourth entries of a four-entry
       write buffer therefore always match the banks.
     - minor
     - The write buffer holds one entry. Four entries would add about
       2,000 cells that never change an outcome.
     - ``make model`` (the lookup-pipeline model, whose data check fails
       when the write-buffer overlay is removed), ``+test=collisions``
   * - 5
     - With the S2 op issued straight into the bank slot, ``op_ready`` and
       ``desc_ready`` depended on the S5 decision of the same cycle, which
       decides whether a write takes the slot. That path was 1.1 ns deep
       against the 0.909-ns period.
     - serious
     - S3 has a holding register. The S2 op moves into S3 when S3 is empty
       or issuing, and an op in S3 that loses the slot to the write decided
       in the previous cycle waits that cycle there. The egress credit and
       the epoch sample are taken when an op enters S3. The per-way flags
       (hit, same path, hop recorded, instance equal, stamp current,
       mirrored hop) are formed in S4 beside the key compare, and S5
       selects them by the hit vector and applies the previous cycle's
       change. Latency without contention stays 7 cycles.
     - ``+test=collisions``, ``+test=workload``, CASE latency_isolated,
       ``make model``
   * - 6
     - ``rst_core_n`` falls while a register write completes. The write is
       acknowledged in the few edges before the reset tree reaches the
       core's state machine, the clear then undoes it, and ``reg_ack``
       still reaches the master before ``INIT_DONE``.
     - serious
     - The ``clk_reg`` side holds completion while its copy of
       ``rst_core_n``, from a third reset synchronizer
       (``u_rst_core_reg_sync``), is asserted. The tree stage of each reset
       synchronizer and the reset stage of the core register block are set
       by the reset pin, so the hold starts at the fall and the core
       performs no access while ``rst_core_n`` is low. An access performed
       just before the fall is undone by the clear, and its request, still
       held, is performed again after the clear. The core's read-data hold register and the captured address and data
       carry no reset, because a reset there would hand the master cleared
       data with an acknowledge already in the synchronizer. The wait for
       ``reg_ack`` is bounded by the 9th ``clk_reg`` edge, and the
       ``rst_reg_n`` minimum of 6 ``clk_reg`` cycles holds only with
       ``clk_core`` at its functional rate.
     - CASE review6, ``+test=reset_core``, ``make model`` (the
       register-port model, which fails with ``CORE_RDATA_RESET`` set or
       with 1 to 6 ``clk_core`` edges per ``clk_reg`` edge)
   * - 7
     - A sweep step issued before an epoch advance is still in flight when
       the advance comes, and it is credited to the next advance. That
       advance can then come before the step's bucket is swept at the new
       epoch, and a dead flow reads as live again.
     - serious
     - Only sweep steps issued after the last advance count toward the next
       one. The sweep is marked done when its last step (index 255) issues
       at S3 after the advance. A victim sees at most one advance while in
       flight, because advances are at least 256 cycles apart and a
       relocation chain lasts at most about 40 cycles.
     - ``make model`` (the lookup-pipeline model, which fails with
       ``SWEEP_AFTER_ADVANCE`` false), ``+test=aging``
   * - 8
     - The first version did not say whether the eviction by
       ``FWD_DISPLACE`` counts as a move, so the number of onward evictions
       and the count in ``CNT_DISPLACEMENTS`` could differ by one. Whether
       ``CONTROL.AGING_EN`` = 0 also stops stash retries was not stated.
     - minor
     - The move count starts at 0 at ``FWD_DISPLACE``, so one new flow
       causes at most 8 onward evictions, 9 evictions in
       ``CNT_DISPLACEMENTS``, before the reserved stash entry is used.
       ``CONTROL.AGING_EN`` = 0 stops the sweep, the forced slot, the epoch
       advance and the stash retries.
     - CASE relocation_chain, CASE aging_disable_stops_epoch,
       ``+test=collisions``, ``+test=full``, ``+test=aging``
   * - 9
     - The first estimate of 25,000 synthesized cells put the default depth
       of 16 near the 47,000 target. The trial synthesis at 16 entries gave
       36,590 cells and the placement 38,450, 1.051 placed per synthesized
       cell, far below the target.
     - moderate
     - ``STASH_DEPTH`` is 24, the top of the accepted range. A stash entry
       maps to about 630 cells, so 24 entries give 43,750 placed instances
       plus the clock trees and hold buffers. That is the count nearest
       47,000 while the trees and hold buffers number at most about 3,600.
       The total is an estimate until the next placement run
       (specification, section 11).
     - the next placement run, recorded in runs/
   * - 10
     - Filling to 1,500 flows with onward eviction and stash retry in
       place, ``+test=full`` at ``STASH_DEPTH`` = 24 sees the first
       ``TABLE_FULL`` at 1,303 flows and 125 ``TABLE_FULL`` decisions.
     - serious
     - Still open. The likely cause is that only one relocation is in
       flight at a time, so back-to-back inserts that need a displacement go
       to the stash. The specification states the limit (section 3.5).
     - CASE second3, ``+test=full``
   * - 11
     - The interface gave input and output delays but no driver or load,
       so the port paths would be timed with ideal input transitions and
       unloaded outputs.
     - minor
     - The constraints use the LVT BUFx4 as the driving cell of every input
       and 4 fF on every output (interface, section 1.1).
     - placed timing at SS recorded in runs/, ``signoff`` timing
   * - 12
     - The first version left four physical points open. They were the die
       margin, the orientation of the action banks and the path table, the
       fate of the Pad layer in the derived technology, and the corner of
       the IR analysis.
     - minor
     - The die is 3:1, and the core follows the cell area at 46% starting
       utilization with the margins the floorplan script gives (core
       348.52 x 113.40 um in a die of 350.68 x 116.89 um at 16 entries).
       Only the key banks have a prescribed orientation (R180 west, MX
       east). The action banks and the path table face the centre (MY and
       R180 on the west, R0 and MX on the east). The Pad layer stays in the
       derived technology LEF, but no via reaches it and nothing is drawn on
       it. The IR analysis runs at the typical corner.
     - the floorplan check script in CI, runs/tech7.rst, ``signoff`` ir
   * - 13
     - Fed only at the M7 strap ends, with M7 at the planned 20% of its
       tracks, the grid gave a static drop estimate of 21.4 mV on VDD on the
       first trial placement of the full RTL, and 21.9 mV (3.13%) on the
       placement of the fourth RTL revision, against a limit of 21 mV. Up
       to 10 mV of it arose in the M7 straps within 10 um of the pins, so
       wider M5 over the macros gained little.
     - moderate
     - The power grid gives M7 about 26% of its tracks instead of the
       planned 20%, within the limit of 30%, with a strap pair every 5.4 um
       in place of 7.2 um. On the same trial placement this took about
       3 mV off the estimate (18.5 mV against 21.4 mV). Global routing
       used under 2.5% of M7 for signals, so the long buses keep their
       tracks on M6 and M7. M5 and M6 are unchanged, and the supply
       pins grow from 200 to 266 shapes.
     - the flow's IR estimate (runs/grid_sizing.rst), the power-share check
       (scripts/power_share.tcl), later ``signoff`` ir

Mutation survivors
==================

Sign-off's mutation check, in the draw of its default seed, leaves the two
control mutants below alive. Neither changes a port in any cycle, so no
test can catch them, and the RTL is left as it is. The argument for each is
given in place of a fix.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 33 18

   * - No.
     - Mutant
     - Severity
     - Reason for no fix
     - Covered by
   * - 1
     - Survivor 97. The S3 register ``way_clear`` of the issue stage resets
       to 1 instead of 0, so the six key banks are written while the core
       reset is held.
     - none
     - The word written in reset is that of the write buffer, which the
       reset clears, so it is the all-zero word that the clear writes.
       Every core reset is followed by the clear sequencer, which writes
       zero to all 256 indices of every key bank before ``INIT_DONE``. The
       clear has the S3 slot to itself until then, so no lookup, walker
       step or relocation reads a bank before its word is written again.
     - CASE reset_clears_every_way, ``+test=reset_core``
   * - 2
     - Survivor 102. The S3 register ``way_read`` is stuck at 1, so every
       bank is enabled in every cycle without a pending write, and the clear
       also writes the action banks.
     - none
     - The extra reads reach S4 in cycles whose op is none, a clear or a
       write, and S4 and S5 use way data only for lookups, relocations,
       retries and sweeps. The action word that the clear writes comes from
       the cleared write buffer and is never used, because the key word at
       the same index is zero and so invalid. Every write that makes a key
       word valid writes its action word in the same cycle, so the stray
       word is replaced before it can count.
     - CASE reset_clears_every_way, ``+test=reset_core``
