==========================================
Ivy-SFT Flow Table: Interface
==========================================

.. sectnum::
   :suffix: .

Ports
=====

Port list
---------

The block ``ivy_sft`` has the ports below. The budgets are the external
input and output delays against the port's clock in mode ``func``.
Resets are active low.

==============  ====  =====  ==========  =====  ==============================
Port            Dir   Width  Clock       Side   Budget
==============  ====  =====  ==========  =====  ==============================
``clk_core``    in    1                  west   0.909 ns period
``rst_core_n``  in    1      async       west   max delay 0.909 ns
``clk_reg``     in    1                  west   5.0 ns period
``rst_reg_n``   in    1      async       west   max delay 0.909 ns
``desc_valid``  in    1      clk_core    north  input 410 ps
``desc_data``   in    160    clk_core    north  input 410 ps
``desc_ready``  out   1      clk_core    north  output 360 ps
``dec_valid``   out   1      clk_core    south  output 360 ps
``dec_data``    out   64     clk_core    south  output 360 ps
``dec_ready``   in    1      clk_core    south  input 410 ps
``reg_req``     in    1      clk_reg     west   input 2.5 ns
``reg_write``   in    1      clk_reg     west   input 2.5 ns
``reg_addr``    in    16     clk_reg     west   input 2.5 ns
``reg_wdata``   in    32     clk_reg     west   input 2.5 ns
``reg_ack``     out   1      clk_reg     west   output 2.5 ns
``reg_rdata``   out   32     clk_reg     west   output 2.5 ns
``test_mode``   in    1      static      east   constant in each mode
``scan_en``     in    1      shift       east   shift mode only
``scan_in``     in    9      shift       east   shift mode only
``scan_out``    out   9      shift       east   shift mode only
==============  ====  =====  ==========  =====  ==============================

Every input is timed with an LVT BUFx4 (``BUFx4_ASAP7_75t_L``) as its
driving cell, and every output with a load of 4 fF, in both modes. The
budgets above assume these drivers and loads.

``desc_ready``, ``dec_valid``, ``dec_data``, ``reg_ack`` and ``reg_rdata``
come straight from flip-flops. ``desc_ready`` and ``dec_valid`` are also
held low while ``rst_core_n`` is low, and ``reg_ack`` while ``rst_reg_n``
is low (section 4). In mode ``func``, ``test_mode`` and ``scan_en`` are
low. In mode ``shift`` both are high, both clocks run at 10 ns, and chain k
runs from ``scan_in[k]`` to ``scan_out[k]`` (chains 0 to 7 on
``clk_core``, chain 8 on ``clk_reg``). ``test_mode`` high also lets the
raw reset pins drive the internal resets.

``clk_reg`` may be stopped while no register access is in flight, also
across a core reset. ``clk_core`` may be stopped while both resets are
released and no descriptor, decision or register access is in flight.

Descriptor and decision links
-----------------------------

A descriptor is transferred at a rising edge of ``clk_core`` at which
``desc_valid``, ``desc_ready`` and ``rst_core_n`` are all high.
``desc_data`` is sampled at that edge. Between transfers the master may
change ``desc_valid`` and ``desc_data`` freely. ``desc_ready`` comes
from a flip-flop, and the two-entry skid buffer takes any descriptor
offered while it is high.

A decision is transferred at a rising edge of ``clk_core`` at which
``dec_valid`` and ``dec_ready`` are high. Once ``dec_valid`` is high, it
stays high and ``dec_data`` stays unchanged until the transfer, unless
``rst_core_n`` falls. Each accepted descriptor gets one decision, and the
decisions leave in acceptance order. The only exception is a core reset,
which loses the decisions of the descriptors in flight.

A descriptor whose S3 slot is not taken by another op leaves 7 cycles after
its acceptance when the decision queue is empty and ``dec_ready`` is high,
and no later than 10 cycles. Seven cycles means that the decision is
transferred at the 7th ``clk_core`` edge after the edge that accepted the
descriptor. Writes, relocations, walker slots and path-table register
accesses can each delay a descriptor by one cycle. A low ``dec_ready``
stops the decisions, and once the eight-entry queue and the pipeline are
full, ``desc_ready`` falls. With ``dec_ready`` held low from an empty
pipeline, this happens after 12 descriptors (eight in the queue and four
ahead of S3). No decision is lost or reordered by a low ``dec_ready``.

Words
=====

Descriptor
----------

The descriptor (``desc_data``) has the fields below.

=========  =================================================================
Bits       Field
=========  =================================================================
31:0       source address
63:32      destination address
79:64      source port
95:80      destination port
103:96     protocol
111:104    service path ID
114:112    hop index
115        direction (0 forward, 1 return)
125:116    instance chosen by the load balancer
159:126    packet handle
=========  =================================================================

Canonical key
-------------

The 104-bit key is the same for both directions of a flow. Two 48-bit
unsigned pairs are formed, ``pair_s = {source address, source port}`` and
``pair_d = {destination address, destination port}``, each with the
address in the upper 32 bits. If ``pair_s <= pair_d`` the pairs stay in
place, otherwise they swap. The key is then built as listed below.

=========  =================================================================
Key bits   Content
=========  =================================================================
31:0       address of the lower pair
63:32      address of the higher pair
79:64      port of the lower pair
95:80      port of the higher pair
103:96     protocol
=========  =================================================================

Hashes
------

Both hashes are computed over the key bit by bit, from ``key[103]`` down
to ``key[0]``, and unrolled in hardware. For each input bit b the step is
the one below, with the width of the CRC kept.

.. code-block:: text

   feedback = crc[MSB] ^ b
   crc      = crc << 1
   if feedback: crc = crc ^ poly

The two definitions are given below. Neither is reflected, and neither has
a final XOR.

=======  ==========  ============  ============  =============================
Hash     Width       Polynomial    Initial       Bucket
=======  ==========  ============  ============  =============================
CRC-A    16          0x1021        0xFFFF        bucket A = crc_a[7:0], table 0
CRC-B    32          0x1EDC6F41    0xFFFFFFFF    bucket B = crc_b[7:0], table 1
=======  ==========  ============  ============  =============================

CRC-A equals the usual CRC-16/CCITT-FALSE over the 13 key bytes taken from
``key[103:96]`` down to ``key[7:0]``. The vectors below were computed from
these definitions. The key is written as protocol, higher port, lower port,
higher address and lower address, in hexadecimal. Each flow gives the same
values in both directions.

=======================================  ===============================  ======  ========
Flow                                     Key                              CRC-A   CRC-B
=======================================  ===============================  ======  ========
10.0.0.1:1234 to 10.0.0.2:80, proto 6    06 0050 04D2 0A000002 0A000001   C33D    7A91B693
192.168.1.100:53000 to 8.8.8.8:53, 17    11 CF08 0035 C0A80164 08080808   92D3    A8C8AA8B
all fields 0                             00 0000 0000 00000000 00000000   280C    D85A25C2
all fields all ones                      FF FFFF FFFF FFFFFFFF FFFFFFFF   FED3    E3B257CA
=======================================  ===============================  ======  ========

Decision
--------

The decision (``dec_data``) has the fields below.

=========  =================================================================
Bits       Field
=========  =================================================================
33:0       packet handle (descriptor bits 159:126)
43:34      instance, the recorded one for ``RET_FORCED`` and the
           descriptor's for every other status
46:44      hop index (the descriptor's)
47         direction (the descriptor's)
51:48      status (section 2.6)
63:52      flow location (section 2.5)
=========  =================================================================

Flow location
-------------

The 12-bit flow location gives where the entry stands right after the
decision. It is encoded as listed below.

=========================  =====================================================
Value                      Meaning
=========================  =====================================================
bit 11 = 0                 bank entry, bit 10 table, bits 9:8 way (0 to 2),
                           bits 7:0 bucket
bit 11 = 1, bits 10:5 = 0  stash entry, bits 4:0 index
12'hFE0                    relocation register
12'h000                    no entry (``TABLE_FULL``, ``RANGE_ERROR``,
                           ``PATH_DISABLED``, ``RET_MISS_FLOW``)
=========================  =====================================================

For ``FWD_DISPLACE`` the location is the new entry's place, which is the
victim's old slot. For a hit on an entry in the write buffer, it is the
bank entry that the buffered write goes to.

Status codes
------------

The status field takes the codes below. The rules that lead to each are
given in *Ivy-SFT Flow Table: Specification*, section 3. Codes 0x7, 0xB
and 0xF are never produced.

=====  ===================  ====================================================  ==================
Code   Name                 Meaning                                               Writes
=====  ===================  ====================================================  ==================
0x0    ``FWD_HIT``          forward hit, hop recorded with the same instance,     none
                            stamp current
0x1    ``FWD_RECORD``       forward hit, hop unrecorded or instance different,    entry
                            hop recorded
0x2    ``FWD_REFRESH``      forward hit, recorded and equal, old stamp            entry
                            rewritten
0x3    ``FWD_INSERT``       forward miss, new entry in a free bank way            entry
0x4    ``FWD_STASH``        forward miss, new entry in the stash                  stash
0x5    ``FWD_DISPLACE``     forward miss, new entry in a victim's slot, victim    entry, relocation
                            relocated
0x6    ``FWD_PATH_CHANGE``  forward hit on another path, entry rewritten for the  entry
                            new path
0x8    ``RET_FORCED``       return hit, mirrored hop recorded, instance forced    stamp if old
0x9    ``RET_MISS_FLOW``    return, no live entry                                 none
0xA    ``RET_MISS_HOP``     return hit, mirrored hop unrecorded or entry on       stamp if old and
                            another path                                          same path
0xC    ``TABLE_FULL``       forward miss, no room                                 none
0xD    ``RANGE_ERROR``      hop index at or above the path's hop count H          none
0xE    ``PATH_DISABLED``    hop count 0 or 7, or enable bit 0                     none
=====  ===================  ====================================================  ==================

Key bank word
-------------

Each 256x128 key bank word has the fields below.

=========  =================================================================
Bits       Field
=========  =================================================================
103:0      key
111:104    path ID
117:112    recorded-hop mask (bit h is hop h)
121:118    age stamp
122        valid
127:123    parity, bit 123 + k for group k
=========  =================================================================

Parity is even. ``parity[k]`` is the XOR of the word bits of group k, with
the groups listed below. An all-zero word is consistent and invalid, which
the clear sequencer and the walker write.

=====  ==========
Group  Bits
=====  ==========
0      24:0
1      49:25
2      74:50
3      99:75
4      122:100
=====  ==========

Action bank word
----------------

Each 256x64 action bank word holds the instance of hop h at bits
``10h+9:10h`` for h = 0 to 5, with hop 0 lowest. Unrecorded hops hold 0.
Bits 63:60 are even parity, with ``parity[k]`` (bit 60 + k) the XOR of bits
``15k+14:15k`` for k = 0 to 3.

A way is live only when its key word is valid and both its words pass
parity.

Path table word
---------------

Each 256x32 path table word, indexed by the service path ID, has the
fields below. A path is usable when enable is 1 and H lies within 1 to 6.
A return at hop h is forced to the instance recorded at forward hop
H - 1 - h.

=========  =================================================================
Bits       Field
=========  =================================================================
2:0        hop count H
3          enable
31:4       stored and read back, no function
=========  =================================================================

Registers
=========

Handshake
---------

The register port is a four-phase handshake on ``clk_reg``. The master and
the block take turns through the phases below.

=====  ===========  ========================================================
Phase  Side         Action
=====  ===========  ========================================================
1      master       raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
                    ``reg_wdata`` set, and holds all four until ``reg_ack``
                    rises
2      block        raises ``reg_ack``, with ``reg_rdata`` valid for a read
                    while ``reg_ack`` is high
3      master       drops ``reg_req``
4      block        drops ``reg_ack``
=====  ===========  ========================================================

A new request may be raised only while ``reg_ack`` is low, and a request
is never withdrawn before its acknowledge except by ``rst_reg_n``. After a
write, ``reg_rdata`` has no defined value. While no reset is asserted and
``INIT_DONE`` is high, ``reg_ack`` rises by the 9th ``clk_reg`` edge after
the edge that first samples ``reg_req`` high, and it falls at the edge that
first samples ``reg_req`` low. The rise bound is proved by the register-port
model and also covers a request raised just after the previous
acknowledge. Both bounds hold whatever the descriptor traffic or
``dec_ready``.

Register map
------------

The map below uses 16-bit word addresses and 32-bit data. Unlisted
addresses read 0, ignore writes, and are acknowledged. Writes to read-only
registers are ignored and acknowledged. Bits not named read 0. Every
register is reset by ``rst_core_n``.

=================  ======================  ======  =============  ===========================================
Address            Name                    Access  Reset          Content
=================  ======================  ======  =============  ===========================================
0x0000             ``ID``                  RO      0x5354_0001    block identifier
0x0001             ``CONTROL``             RW      0x0000_0001    bit 0 ``AGING_EN``
0x0002             ``STATUS``              RO                     bit 0 ``INIT_DONE``, bit 1 ``RELOC_BUSY``,
                                                                  bits 12:8 ``STASH_COUNT`` (valid stash
                                                                  entries), bits 19:16 ``EPOCH``,
                                                                  bit 20 ``SWEEP_DONE``
0x0003             ``IDLE_EPOCHS``         RW      4              bits 3:0, written value clamped to 2..14
0x0004             ``EPOCH_CYCLES``        RW      0x0010_0000    bits 31:0, 0 acts as 1
0x0005             ``STASH_DEPTH``         RO      parameter      bits 4:0
0x0010 to 0x001A   counters                RW      0              section 3.3
0x0100 to 0x01FF   ``PATH[n]``             RW      0              path table word n (section 2.9)
=================  ======================  ======  =============  ===========================================

``IDLE_EPOCHS`` takes ``reg_wdata[3:0]``, and a value below 2 is stored as
2 and a value of 15 as 14. It reads back the value held. The idle test
uses the idle limit in use, which follows ``IDLE_EPOCHS`` at once when the
held value is lower and by one step at each epoch advance when it is
higher (*Ivy-SFT Flow Table: Specification*, section 4). ``SWEEP_DONE`` is
high when all 256 steps of a sweep have issued since the last epoch
advance. ``INIT_DONE`` always reads 1 through the port, because no access
completes before it. ``PATH[n]`` is at address 0x0100 + n and is cleared
by the clear sequencer after a core reset, so every path is disabled until
it is written. A ``PATH[n]`` access takes the path-table port for one
cycle, and the descriptor in S1 waits that cycle.

Counters
--------

The counters are 32 bits wide, wrap, and count at the S5 decision. A read
returns the value in the cycle in which the core performs the access. A
write sets the counter to the written value. The counting rules are listed
below.

=======  ========================  ==========================================================
Address  Name                      Counts, at each
=======  ========================  ==========================================================
0x0010   ``CNT_DESCRIPTORS``       decision, whatever its status
0x0011   ``CNT_HITS``              ``FWD_HIT``, ``FWD_RECORD``, ``FWD_REFRESH``,
                                   ``FWD_PATH_CHANGE``, ``RET_FORCED``, ``RET_MISS_HOP``
0x0012   ``CNT_RECORDS``           ``FWD_RECORD``, ``FWD_PATH_CHANGE``
0x0013   ``CNT_INSERTS``           ``FWD_INSERT``, ``FWD_STASH``, ``FWD_DISPLACE``
0x0014   ``CNT_DISPLACEMENTS``     eviction, one for each ``FWD_DISPLACE`` and one for each
                                   onward eviction by a relocation op
0x0015   ``CNT_STASH_INSERTS``     ``FWD_STASH``, and each victim written into its reserved
                                   stash entry
0x0016   ``CNT_TABLE_FULL``        ``TABLE_FULL``
0x0017   ``CNT_RETURNS_FORCED``    ``RET_FORCED``
0x0018   ``CNT_RETURN_MISSES``     ``RET_MISS_FLOW``, ``RET_MISS_HOP``
0x0019   ``CNT_PARITY_ERRORS``     op that reads the banks (a descriptor lookup, a relocation
                                   op, a walker step or a stash retry) and finds at least one
                                   way whose key word has valid set and whose key word or
                                   action word fails parity, once per op
0x001A   ``CNT_AGED_OUT``          way or stash entry invalidated by a walker step, one each
=======  ========================  ==========================================================

Stash retries move entries without counting. A walker step can add up to
6 plus ``STASH_DEPTH`` to ``CNT_AGED_OUT`` in one cycle. Only walker steps
count toward ``CNT_AGED_OUT``. An idle entry that another op writes over or
drops is not counted, for example one reused by an insert or a stash retry,
or an idle stash entry reserved by ``FWD_DISPLACE``.

Resets at the ports
===================

The ports behave as listed below during and after each reset.
``rst_core_n`` must be held low for at least 16 ``clk_core`` cycles and
``rst_reg_n`` for at least 6 ``clk_reg`` cycles. Both lengths are derived
in *Ivy-SFT Flow Table: Specification*, section 6.3. The resets may be
asserted together, in any order and with any overlap.

The ``rst_reg_n`` minimum was proved for 5 to 6 ``clk_core`` edges per
``clk_reg`` edge, the ratio of 1.1 GHz to 200 MHz. It does not hold at much
lower ``clk_core`` rates, and the register-port model fails when 1 to 6
edges per ``clk_reg`` edge are allowed. ``clk_core`` must therefore run at
its functional rate whenever the register port is used.

=============================  ===============================================  ===============================================
Port                           While the reset is low                           After the release
=============================  ===============================================  ===============================================
``desc_ready``                 ``rst_core_n``: low at once                      low until ``INIT_DONE``, within 280 cycles
``dec_valid``                  ``rst_core_n``: low at once                      low until the first decision of a descriptor
                                                                                accepted after the release
``reg_ack``                    ``rst_reg_n``: low at once                       rises only for a request accepted after the
                                                                                release
=============================  ===============================================  ===============================================

A core reset has the outcomes below.

* No descriptor is accepted while ``rst_core_n`` is low, nor before
  ``INIT_DONE`` after the release. A descriptor offered in the first cycle
  after the release is not taken.
* The decisions of descriptors accepted before the reset and not yet
  transferred are lost. The master must resend those descriptors.
* Counters, ``CONTROL``, ``IDLE_EPOCHS``, ``EPOCH_CYCLES``, the epoch and
  every path table word return to their reset values, and the flow table
  and the stash are emptied.
* A register request is neither performed nor acknowledged before
  ``INIT_DONE``. The register side holds ``reg_ack`` back while its own
  ``clk_reg`` copy of ``rst_core_n`` is asserted, which is from the fall of
  the pin until the third ``clk_reg`` edge after its rise. A request held
  across the core reset, or raised in the first cycle after its release, is
  performed after the clear. It is performed once, or twice if it had
  already been performed before the reset.
  A repeated write has the same effect, and a read returns the value after
  the reset.

A register reset has the outcomes below.

* Only the register side is reset. ``reg_req`` is ignored while
  ``rst_reg_n`` is low.
* An access in flight is lost and its ``reg_ack`` does not come. The core
  finishes it if it had started, so a write may have taken effect.
* After the release, a request is accepted once the register side's
  synchronized copy of the core acknowledge reads low, which takes at least
  2 ``clk_reg`` cycles. A request raised in the first cycle after the
  release is therefore accepted late, and its ``reg_ack`` rises by the 9th
  ``clk_reg`` edge after the release. A ``reg_req`` still held high from
  before the reset is taken as a new request.

In test, ``rst_core_n`` and ``rst_reg_n`` must both be held high while
``scan_en`` is high. Mode ``shift`` is timed with both resets held released,
so no recovery or removal is timed in shift. Either reset may be pulsed in
capture, with ``scan_en`` low and ``test_mode`` high, and each reset pin
then drives its domain's reset directly.

Requests that meet
==================

Wherever two requests can meet on one flow, bucket, entry, register or
port, the outcome is listed below. Except where the order is stated to be
free, the decisions are those of the rules of *Ivy-SFT Flow Table:
Specification*, section 3, applied one descriptor at a time in acceptance
order, with the walker, relocation and retry ops taking effect at their
S5.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Same flow back to back
     - The second descriptor sees the first one's write. Two hop-0 forwards
       of a new flow give ``FWD_INSERT`` and then ``FWD_HIT``, never two
       entries.
   * - Same bucket back to back
     - The second new flow sees the first one's insert when it chooses a way,
       so it takes another free way or table, or is displaced, stashed or
       refused as it would be in turn.
   * - Register write to a path in use
     - Descriptors accepted after ``reg_ack`` rises use the new word.
       Descriptors accepted before ``reg_ack`` rises may use either word
       (order free).
   * - Hop count changed on a live path
     - The recorded returns of its flows are remapped with a hit status. From
       H = 4 to H = 3, a return at hop 0 is forced to the instance of forward
       hop 2 with ``RET_FORCED``. The path must be disabled and its flows
       aged out before its hop count changes.
   * - Counter read while it counts
     - The value of the cycle in which the core performs the read. Decisions
       in flight may or may not be included (order free). With traffic quiet
       the value is exact.
   * - Counter write with a count in the same cycle
     - The write wins, and the count of that cycle is lost.
   * - Control write while traffic flows
     - ``CONTROL`` and ``EPOCH_CYCLES`` apply to ops issued after the core
       performs the write. ``IDLE_EPOCHS`` moves the idle limit in use as
       given in section 3.2. A value below the limit applies to the ops
       issued from the cycle after the write, and a higher one is reached
       one step per epoch advance. Ops in flight may use either value
       (order free).
   * - Walker against a refresh or insert at the same entry
     - The refresh or insert wins. An invalidation is decided in S5 on the
       view that includes every earlier write, so an entry made live before
       it is kept.
   * - Lookup of a victim in relocation
     - It hits in the relocation register, with location 12'hFE0. A record,
       refresh or path change updates the register in place and moves with
       the victim.
   * - Lookup of a victim that has just landed
     - It hits at the new place, bank or stash, because the stash and
       write-buffer views include the landing.
   * - Second displacement while one is in flight
     - The new flow goes to a free, unreserved stash entry (``FWD_STASH``),
       or gets ``TABLE_FULL`` when there is none. Issue does not stall.
   * - Stash retry against a lookup of that entry
     - The lookup finds the entry in the stash or at its new bank place. An
       update made while the retry is in flight moves with it.
   * - Epoch advance between two descriptors of one flow
     - Each op uses the epoch it sampled at S3. The later one may refresh the
       stamp again.
   * - Path-table access against a descriptor in S1
     - The descriptor in S1 waits one cycle, and ``desc_ready`` may drop for
       one cycle.
   * - Core reset during a descriptor transfer
     - No transfer completes at an edge with ``rst_core_n`` low. Descriptors
       accepted before it lose their decisions.
   * - Core reset during a register handshake
     - The access is performed after the clear, once or twice (section 4).
   * - Register reset during a register handshake
     - The access is lost and not acknowledged, and the master repeats it
       (section 4).
