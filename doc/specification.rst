============================
Lagginhorn-UFD specification
============================

Design
======

Lagginhorn-UFD is one decoder tile of the quantum control chip, which carries 16 tiles, one per logical qubit. The tile decodes the Z-type detectors of a distance-11 surface-code patch with 60 detectors a round and 121 data qubits. It turns a stream of syndrome rounds into detection events, decodes a window of 22 rounds with belief propagation (BP) followed by weighted union-find, and sends one 128-bit correction mask for every committed round. A round arrives once every 1 us, and the tile decodes a window and commits its 11 oldest rounds every 11 rounds.

The tile is one flat level, ``ufd_tile``, in ASAP7 at 900 MHz with 19 SRAM macros. The plan estimated about 50,000 standard cells, which the unit table below splits up. The first synthesis gives about 62,000 cells including buffers at ``BP_LANES = 16``, which is the placed count of the trial netlist, and the exact figure goes to the run records. Because the design is flat, its own timing is its flat timing, and the whole static IR-drop limit belongs to this level. The signals at its ports and the registers are specified in the interface specification (Lagginhorn-UFD interface).

Data flows from the north edge to the south edge through the units below. SRAMs, clock gates and synchronisers are instanced only through the wrappers ``ufd_sram_256x64``, ``ufd_sram_256x32``, ``ufd_clock_gate`` and ``ufd_sync``.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 40 20

   * - Unit
     - Modules
     - Function
     - Cells (estimate)
   * - Clocks and resets
     - ``ufd_clkrst``
     - Divider, root clock gates, reset synchronisers
     - 300
   * - Ingest
     - ``ufd_ingest``
     - Syndrome stream, detection events, 22 round slots in flops, snapshot, commit-boundary flips
     - 4,500
   * - Lattice
     - ``ufd_lattice``
     - Neighbour, boundary, class, data qubit and edge slot of a direction and detector, instanced where needed
     - 4,000
   * - BP engine
     - ``ufd_bp``, ``ufd_bp_lane``
     - Normalised min-sum with ``BP_LANES`` lanes, posterior to 4-bit weight
     - 18,000
   * - Growth engine
     - ``ufd_grow``, ``ufd_grow_lane``
     - Eight lanes of half-edge growth, the probe, growth lists
     - 6,000
   * - Union-find
     - ``ufd_uf``, ``ufd_uf_xbar``
     - One engine for find with path compression, union by size with B always the root, and list stamps, crossbar from eight lanes to four bank ports
     - 7,000
   * - Peeling
     - ``ufd_peel``
     - Spanning forest, peeling, mask assembly, correction stream
     - 6,000
   * - Sequencer
     - ``ufd_ctrl``
     - Window phases, budget guard, status counters
     - 1,500
   * - Register port
     - ``ufd_axi_regs``
     - AXI4-Lite slave and register file
     - 2,500

The parameter ``BP_LANES`` is 16, and every cycle count in this document is for 16 lanes. You set the priors and the iteration count through the register port, and the tile needs no other configuration.

Detector graph
==============

Numbering
---------

Plaquette ``p = 5i + m`` lies in row ``i`` (0 to 11) at column ``j = 2m + 2 - (i mod 2)``. Even rows therefore hold columns 2 to 10 and odd rows columns 1 to 9. A plaquette ``(i, j)`` exists when ``0 <= i <= 11``, ``1 <= j <= 10`` and ``i + j`` is even. Rows 0 and 11 hold the weight-2 plaquettes of the boundary. Data qubit ``(a, b)``, with ``0 <= a, b <= 10``, has the index ``q = 11a + b``. Plaquette ``(i, j)`` checks the data qubits ``(i-1, j-1)``, ``(i-1, j)``, ``(i, j-1)`` and ``(i, j)`` that exist.

Detector ``c = 60t + p`` is plaquette ``p`` in window round ``t``, where round 0 is the oldest, so a window of 22 rounds has 1,320 detectors. The boundary vertex B has the index 1,320.

Directions
----------

Every detector has 12 edge directions in six opposite pairs. Directions 0 to 5 are the plus halves and 6 to 11 the minus halves, and ``opp(k)`` is ``k + 6`` or ``k - 6``. The hook pairs follow the CNOT order of the Z checks. The offset is the neighbour's detector index minus ``c`` and depends on the parity of the row.

.. list-table:: Edge directions
   :header-rows: 1
   :widths: 6 16 10 18 18 16 16

   * - k
     - Name
     - Round
     - Plaquette
     - Data qubit
     - Offset, even row
     - Offset, odd row
   * - 0
     - space SE
     - t
     - (i+1, j+1)
     - (i, j)
     - +6
     - +5
   * - 1
     - space SW
     - t
     - (i+1, j-1)
     - (i, j-1)
     - +5
     - +4
   * - 2
     - time up
     - t+1
     - (i, j)
     - none
     - +60
     - +60
   * - 3
     - hook SE
     - t+1
     - (i+1, j+1)
     - (i, j)
     - +66
     - +65
   * - 4
     - hook SW
     - t+1
     - (i+1, j-1)
     - (i, j-1)
     - +65
     - +64
   * - 5
     - hook NE
     - t+1
     - (i-1, j+1)
     - (i-1, j)
     - +56
     - +55
   * - 6
     - space NW
     - t
     - (i-1, j-1)
     - (i-1, j-1)
     - -5
     - -6
   * - 7
     - space NE
     - t
     - (i-1, j+1)
     - (i-1, j)
     - -4
     - -5
   * - 8
     - time down
     - t-1
     - (i, j)
     - none
     - -60
     - -60
   * - 9
     - hook back NW
     - t-1
     - (i-1, j-1)
     - (i-1, j-1)
     - -65
     - -66
   * - 10
     - hook back NE
     - t-1
     - (i-1, j+1)
     - (i-1, j)
     - -64
     - -65
   * - 11
     - hook back SW
     - t-1
     - (i+1, j-1)
     - (i, j-1)
     - -55
     - -56

Edges of a window
-----------------

A window holds ``H`` rounds (1 to 22). It is open when it does not end a shot, and an open window always holds 22 rounds. A closing window ends a shot and holds the shot's remaining rounds. Detectors of rounds ``t >= H`` do not exist, have no edges and read as event 0. For a direction ``k`` at an existing detector the lattice generator ``ufd_lattice`` decides as follows:

* Space directions (0, 1, 6, 7) have no edge when their data qubit does not exist. Otherwise the edge is a bulk edge when the target plaquette exists and a boundary edge to B when it lies off the lattice.
* Time up (2) is a bulk edge when ``t + 1 <= H - 1``. At ``t = H - 1`` it is a boundary edge to B in an open window and no edge in a closing window.
* Hooks 3 to 5 need both their data qubit and their target plaquette. With both present they follow the same rule as time up.
* Time down (8) and hooks 9 to 11 need ``t >= 1`` (and, for the hooks, the data qubit and the target plaquette). They never reach a boundary.

The boundary edges at ``t = H - 1`` form the open future boundary of an open window. A measurement fault in the window's newest round leaves one event that can only pair with a round not yet received, and this boundary lets it pair with B instead. The edge is decided again when the next window holds that round. Rounds before the window need no boundary, because the commit-boundary flips (section Peeling and masks) carry the committed corrections into the next window's round 0.

Each round has 99 bulk space edges and 22 space boundary edges. The plus slots hold 11 of those boundary edges, 6 in space SE at column 10 and 5 in space SW at column 1. The other 11 exist only as minus halves, 6 in space NW at column 1 (odd rows) and 5 in space NE at column 10 (even rows from 2).

.. list-table:: Edges of an open window
   :header-rows: 1
   :widths: 60 40

   * - Kind
     - Edges
   * - Bulk space
     - 2,178
   * - Space boundary
     - 484
   * - Bulk time
     - 1,260
   * - Open-end time
     - 60
   * - Bulk hook
     - 3,129
   * - Open-end hook
     - 149
   * - Total
     - 7,260

Edge classes
------------

Each edge has one of 16 prior classes, and both of its halves give the same class.

.. list-table:: Edge classes
   :header-rows: 1
   :widths: 15 85

   * - Class
     - Edges
   * - ``n`` (0 to 5)
     - Bulk edges of pair ``n = k mod 6`` whose end plaquettes both lie in rows 1 to 10
   * - ``6 + n``
     - Bulk edges of pair ``n`` with an end plaquette in row 0 or 11
   * - 12
     - West space boundary edges (column 1, directions 1 and 6)
   * - 13
     - East space boundary edges (column 10, directions 0 and 7)
   * - 14
     - Open-end time edges
   * - 15
     - Open-end hook edges

Edge slots
----------

Every edge keeps its weight, support, bitmap bit and data qubit in exactly one edge slot, and every slot holds at most one edge. The six plus arrays give 7,920 slots, ``s = 1320 kp + c`` for ``kp`` 0 to 5. The lattice generator gives the slot of any half:

* A plus half owns the edge, which lives in slot ``(k, c)``.
* A minus half of a bulk edge uses its partner's slot ``(opp(k), neighbour)``.
* A minus-only boundary edge owns a mapped slot of its own detector. Space NW at column 1 uses slot ``(4, c)``, because hook SW at column 1 would reach column 0 and never exists. Space NE at column 10 uses slot ``(5, c)``, because hook NE at column 10 would reach column 11 and never exists.

A window has 242 mapped slots. The data qubit of a mapped slot is the qubit of its boundary edge, not that of the hook direction.

The edge banks have 1,024 words of 8 slots, and an earlier form of this plan put the minus-only boundary edges into the 272 spare slots of words 990 to 1,023. These spare slots now stay unused. BP writes every edge word whole, eight slots of one direction and one group in a cycle that its schedule already has, so no read-modify-write is needed during BP. A spare word would gather edges of many groups and would need a read-modify-write or an extra write cycle on a bank that BP keeps busy. The hook slot of the same detector lies in a word that BP writes anyway. The mask sweep covers every slot of the committed rounds, so it covers the mapped slots too, while edges in spare slots would need a sweep of their own.

Memories
========

.. list-table:: Macros
   :header-rows: 1
   :widths: 18 18 8 40 16

   * - Group
     - Macro
     - Count
     - Contents
     - Words used
   * - Message banks
     - ``fakeram_256x64``
     - 8
     - ``M[k][c]``, eight 8-bit messages a word
     - 1,980 of 2,048
   * - Edge banks
     - ``fakeram_256x64``
     - 4
     - Weight and support, eight slots a word
     - 990 of 1,024
   * - Vertex banks
     - ``fakeram_256x64``
     - 4
     - Two vertex records a word
     - 661 of 1,024
   * - Boundary lists
     - ``fakeram7_256x32``
     - 2
     - Growth lists, two entries a word, and the peeling queue
     - 256 each
   * - Peel bitmap
     - ``fakeram7_256x32``
     - 1
     - One bit a slot
     - 248 of 256

All macros are single-port with one access a cycle and no write mask, so every partial update is a read-modify-write of its word. Read data is valid only in the cycle after the read, 218 ps after the clock, and the macros need 50 ps of setup and hold. These figures come from the kit's abstract model, which has a typical corner only, so every SRAM timing and power figure in this document is an estimate. The kit's simulation model makes read data unknown after a cycle with ``ce_in`` low and ORs writes into the array, so the testbench uses a model of each macro with plain write semantics.

Layouts
-------

Message ``M[k][c]`` is an 8-bit two's complement value in the range -127 to 127. With half ``h = k / 6`` (rounded down) and array ``kp = k mod 6``, it lies in word ``w = 165 kp + (c >> 3)``, message bank ``4h + (w mod 4)``, address ``w >> 2``, bits ``8(c mod 8) + 7`` down to ``8(c mod 8)``. The plus arrays therefore sit in banks 0 to 3 and the minus arrays in banks 4 to 7.

Edge slot ``s = 1320 kp + c`` lies in word ``W = 165 kp + (c >> 3)``, edge bank ``W mod 4``, address ``W >> 2``, byte ``c mod 8``. The byte holds the support in bits 7 to 4 and the weight in bits 3 to 0. Weight 0 marks a slot without an edge.

The record of vertex ``v`` (0 to 1,320) lies in word ``v >> 1``, vertex bank ``(v >> 1) mod 4``, address ``v >> 3``, in bits 31 to 0 for even ``v`` and 63 to 32 for odd ``v``.

.. list-table:: Vertex record
   :header-rows: 1
   :widths: 12 14 37 37

   * - Bits
     - Field
     - During growth
     - During peeling
   * - 10:0
     - parent
     - Union-find parent
     - Union-find parent
   * - 21:11
     - size
     - Set size, valid at a root
     - 0 once visited
   * - 22
     - parity
     - Cluster parity, valid at a root
     - Peeling parity, set to the event at the visit
   * - 23
     - bounded
     - Set contains B, valid at a root
     - Unused
   * - 24
     - event
     - The vertex's own event, never changed after the snapshot
     - The same
   * - 31:25
     - aux
     - List stamp (section Growth and union-find)
     - Bit 25 visited, bits 29 to 26 the direction to the forest parent, bits 31 and 30 zero

A boundary-list entry is 16 bits, the active flag in bit 15 and the vertex in bits 10 to 0, two entries a word and 512 a macro. During growth one list macro holds the current list and the other the next list. During peeling both macros form one queue of 1,024 entries. The peel bitmap holds the bit of slot ``s`` in word ``s >> 5``, bit ``s mod 32``.

Bank ownership
--------------

Each bank group belongs to one unit in each phase, and ``ufd_tile`` ORs the units' request buses. An assertion in ``ufd_tile`` flags two requests on one bank in one cycle.

.. list-table:: Bank owners by phase
   :header-rows: 1
   :widths: 16 14 20 18 14 18

   * - Phase
     - Message
     - Edge
     - Vertex
     - Lists
     - Bitmap
   * - Snapshot
     -
     -
     - ingest, writes
     -
     -
   * - BP
     - BP
     - BP, weight writes
     - BP, event reads
     -
     - peeling, clear
   * - Growth
     -
     - growth
     - growth, union-find
     - growth
     - peeling, end of clear
   * - Peeling and masks
     -
     - peeling, reads
     - peeling
     - peeling
     - peeling

Window and ingest
=================

The ingest forms each round's events as ``event(t, p) = syndrome(t, p) XOR syndrome(t-1, p)``. For the first round of a shot, and for the first round after a core reset, the previous syndrome is taken as zero. The ingest keeps 22 round slots of 60 event bits in a ring, and the previous syndrome.

A window is triggered in one of two ways. When the rounds held reach 22, an open window is pending with ``H = 22`` that commits ``C = 11`` rounds. When a round with the last-round marker is accepted, a closing window is pending with ``H`` set to the rounds held and ``C = H``. The marker takes precedence, so a shot's 22nd held round with the marker triggers a closing window. While a snapshot runs, the committed rounds of the window that it copies count among the rounds held until it frees them, so 22 rounds held make an open window pending only once the snapshot has freed its last committed round. A window becomes pending two cycles after the round that triggers it is taken, and an idle sequencer takes it in that cycle. A busy sequencer takes it in the cycle in which the previous decode ends. That cycle is the window's start cycle ``c0``. If the last mask is accepted in cycle ``c1``, the decode ends in cycle ``c1 + 2``, after the commit-boundary flips, and the window time is ``c1 - c0 + 2`` cycles. LAST_TIME shows this time, and the next window can start in cycle ``c0`` plus the window time. Open windows are triggered 9,900 cycles apart at the nominal round rate, so a stream of windows that each take 9,900 cycles starts every decode on its trigger and never falls behind.

The snapshot copies the window into the vertex banks, eight detectors a cycle (words ``4i`` to ``4i+3`` at address ``i`` of banks 0 to 3, for ``i`` from 0 to 164), then word 660 with B and the unused vertex 1,321. It takes 166 write cycles for every window size. It writes each detector's record with parent ``v``, size 1, parity and event both equal to the event, bounded 0, and aux 0 for an event and 127 otherwise. B gets parent 1,320, size 1, parity 0, bounded 1, event 0 and aux 127. Vertex 1,321 is all zero. Rewriting word 660 every window keeps the previous window's parent of B out of the new one.

The snapshot copies the rounds in order, 7.5 cycles a round, and frees the slot of a committed round only after copying it. A round that arrives during the snapshot can only take a slot that has been copied, which matters after a stall, when waiting rounds arrive in consecutive cycles. Rounds ``t >= C`` stay held and become rounds 0 to ``H - C - 1`` of the next window. A closing window frees every slot as it copies it.

The ingest holds the commit-boundary flips of an open window (section Peeling and masks) in a 60-bit register, because the round that they change stays in its ring slot as the oldest one held. The snapshot of the next window applies them when it reads round 0 and then clears the register.

After a last-round marker the ingest accepts nothing until that window's decode starts. It also accepts nothing while all 22 slots are held. In both cases ``syn_ready`` is low. Cycles with ``syn_valid`` high and ``syn_ready`` low outside a core reset are counted as stall cycles. A closing window therefore waits for the engine while the stream stalls, and no round is lost.

The ingest takes a round again from cycle ``c0 + 2`` of a closing window of fewer than 22 rounds, the cycle after ``decode_start``, and from cycle ``c0 + 10``, once the snapshot has freed round 0's slot, of a window of 22 rounds, open or closing. That window starts when the window then decoding ends. No other window can be pending, because an open window is pending only while the ingest holds 22 rounds, and the ingest takes no round then. The window then decoding started before the marker round was taken, so the stall ends within that window's BUDGET + 2 cycles of that round, plus the cycles in which ``corr_ready`` was held low. A stream of open windows never meets this stall, but a shot that follows a last-round marker can. For example, the 22nd held round of a shot triggers an open window at ``T``, the next round carries the last-round marker, and the next shot starts in the following round slot, at ``T + 1,800``. Its first round waits until the open window ends, which at three iterations run is more than 1,400 cycles, because that window's growth alone starts 3,208 cycles after its start.

Belief propagation
==================

Schedule
--------

Group ``g`` (0 to 82) holds detectors ``16g`` to ``16g + 15``, one per lane. Only groups with ``16g < 60H`` run, so a window of ``H`` rounds runs ``G = ceil(15H / 4)`` groups. A group reads the 12 directions in the order 0, 6, 1, 7, 2, 8, 3, 9, 4, 10, 5, 11, one a cycle, so group ``g`` reads position ``j`` of that order in pass cycle ``12g + j``, its read slot. The lane writes the new message of that direction exactly 14 cycles after the read slot. A pass therefore takes ``12G + 14`` cycles, 1,010 for 83 groups. BP runs ``N`` passes for ``N`` of 2 to 4 and two passes for ``N = 1`` (section Weights), and ``bp_done`` follows ``bp_start`` by the passes times ``12G + 14`` cycles plus 8.

In each cycle a group reads four consecutive words of the partner array ``opp(k)``, one from each bank of that half, and each lane picks its partner byte from them. The partners of 16 lanes in one direction span at most three words, so four words always hold them. These partner reads are issued 4 cycles ahead of the read slot, so that the read data is registered before the byte select. The writes that land in those 4 cycles never touch the partner array, so an early read returns exactly what a read at the read slot would, and the results are unchanged. A write in a cycle carries the direction read two positions earlier, which lies in the half that the current read does not use, and its two words lie in two different banks, so reads and writes never meet on a bank. The last group holds detectors 1,312 to 1,319, and its lanes 8 to 15 write nothing, because word 165 of an array is word 0 of the next. The group's 16 event bits come from the vertex banks, which hold the snapshot and have no other user during BP.

Messages are updated in place. A read in pass cycle ``n`` sees every write of cycles before ``n``, in this pass or earlier, and no write of cycle ``n`` or later. For this order and lag the rule works out as follows. The message of a partner in group ``g'`` comes from the current pass when ``g' <= g - 2`` and from the previous pass otherwise. Space partners lie in groups ``g - 1`` to ``g + 1`` and later-round partners in later groups, so reads in directions 0 to 7 see the previous pass. The partners of directions 8 to 11 lie a round earlier, at least three groups back, so those reads see the current pass. The first pass (pass 0) reads no partner and takes every partner message as 0, so the message banks need no clearing.

Message update
--------------

For an existing edge in direction ``k`` of detector ``c``, the lane forms ``v2c(k) = sat(prior(class) + partner)``, where ``partner`` is ``M[opp(k)][neighbour]`` and is 0 in pass 0 and for boundary edges. ``sat`` limits a value to -127 to 127, and the priors are 8-bit two's complement values from the 16 class registers. Over the detector's existing edges in the read order the lane keeps:

* ``min1`` and its direction ``idx``, the smallest ``|v2c|``, where only a strictly smaller value replaces it, so a tie keeps the earlier direction,
* ``min2``, the second smallest ``|v2c|``, where both minima start at 127,
* the sign parity ``S``, the detector's event XOR the signs of every ``v2c`` (a sign is 1 for a negative value).

The message written to ``M[k][c]`` is ``c2v(k) = mag`` when ``S XOR sign(v2c(k))`` is 0 and ``-mag`` otherwise, with ``mag = (3 * (k == idx ? min2 : min1)) >> 2``. Directions without an edge, and detectors that do not exist, are written as 0.

Weights
-------

With ``N`` iterations (1 to 4) BP runs ``N`` passes. In the last pass each slot that owns an edge forms the posterior ``v2c(k) + c2v(k)`` as a 9-bit signed value without saturation, and quantises it to the weight ``clamp(posterior >>> 3, 1, 15)`` with an arithmetic shift. BP writes the weights, with support 0, as whole edge words in the write cycles of the plus directions, two words a cycle for detectors ``16g`` to ``16g + 7`` and ``16g + 8`` to ``16g + 15``. A lane holds the weight of a minus-only boundary edge from the write of direction 6 or 7 until the write of slot 4 or 5, which comes later in the order. Slots without an edge, and detectors that do not exist, get weight 0.

With ``N = 1`` the only pass starts from zero partners, so its posterior would carry the evidence of one endpoint only. BP therefore follows pass 0 with a posterior sweep on the same schedule. In the cycle of direction ``k`` the sweep reads the partner words from the other half and the lane's own ``M[k][c]`` words from the half of ``k``, forms ``v2c(k) + M[k][c]`` and writes weights as above. It writes no messages. One iteration thus costs two passes, the same as two iterations.

Growth and union-find
=====================

Growth steps
------------

Edge ``e`` is grown when its weight is above 0 and its support has reached its weight. Clusters are the components of vertices joined by grown edges, and a cluster with a grown boundary edge contains B and is bounded. The parity of a cluster is the XOR of its vertices' events. Growth first scans the event bits of the vertex banks into the list ``L(0)``, which holds every event vertex in ascending order. It then runs in steps ``s = 0, 1, ...`` over the list ``L(s)``, and a step has five parts:

1. Classify. For every entry ``v`` of ``L(s)`` a find gives its root. Entries of bounded clusters are dropped. Each kept entry is active when its cluster's parity is odd.
2. Probe. For every active entry and every existing edge of it whose support is 1 or 2 below its weight, the probe count ``g`` rises by 1, so an edge between two active entries counts from both ends. The count ``g1`` rises with it for an edge whose support is 1 below its weight. The probe reads edge words and writes nothing. Classify uses the vertex banks, so the probe of an active entry runs while classify goes on with later entries.
3. Guard. The sequencer checks the budget (section Budget guard) and may stop growth here.
4. Grow. For every active entry, every existing edge with support below weight gains 1. An edge whose two ends are both active entries gains 2 in the step, and support never passes the weight. Every edge that becomes grown in the step unites its two ends.
5. Build the next list. ``L(s+1)`` holds the kept entries of ``L(s)``, except active entries whose edges are now all grown, together with every end other than B of an edge grown in the step.

An even cluster keeps its entries, because a later merge can make it odd again, and then every vertex with ungrown edges must grow. Every vertex written to ``L(s+1)``, kept or new, gets the stamp ``aux = s + 1``, and a write is skipped when the stamp already equals ``s + 1``, so the list has no duplicates. A vertex whose stamp was 127 before its first write is newly clustered and increments the clustered-vertex count ``Q``, which starts at the number of events. The order of entries in a list is free.

A list holds 512 entries. Entries due beyond that would be stamped but not written, so that a repeat of one is still skipped, and the list would be marked overflowed, which makes the guard cut growth at its next check. With the constants of the cost model no list ever overflows, because a decoded window holds at most 230 events and the growth check admits no next list of more than 327 entries (section Budget guard). The logic stays as a safeguard for retuned constants, and an assertion in the sequencer fails any bench run in which a check sees an overflowed list.

Growth ends normally when a step has no active entry, and it ends cut when the guard stops it. Root identity, list order, lane assignment and union order never change the output.

Union and find
--------------

A find follows parent pointers to the root, one hop a cycle. A hop is a vertex-bank read, a 4:1 bank select by the vertex's bank bits, an 11-bit compare with the record's parent, and the next-address select. Path compression then points every visited vertex at the root. A union links the root that loses under the one that wins. B wins every union that it takes part in, whatever the sizes, so it is always the root of its set. In every other union the larger set's root wins, and on equal sizes the root with the lower index. The new root's size is the sum, its parity the XOR and its bounded flag the OR of both roots, so a union with B's set always makes the set bounded. Section Limits gives the depth of a find path that this rule allows.

Lanes and banks
---------------

Every support update is a read-modify-write of an edge word. Each edge bank alternates the read of an update with its write-back and is never read while that write is pending, so the four single-port banks carry at most two updates a cycle, and two half-edges on one word land one after the other and both count. An assertion flags an edge-bank read while its write is pending. The probe writes nothing back and can read a bank every cycle. Eight growth lanes keep the banks busy, and lanes that want the same bank get it in rotating order.

The eight lanes share one union-find engine, which serves one request at a time. Classify sends a find for each entry, growth sends a union for each edge that becomes grown and a stamp for each entry carried to the next list. A union runs both finds, links the two roots when they differ and stamps the ends of the edge into the next list. The requests reach the engine through a crossbar that sorts them by the vertex bank of their first vertex. The crossbar takes the requests straight from the lane registers, which form its input end, and registers the bank side, so its wire across the die gets a whole cycle. The engine takes the four bank ports in rotating order.

Budget guard
============

The budget guard plans every window to 9,900 cycles, which is 11 rounds at 900 MHz and the highest value that BUDGET takes (section Window deadline), as long as ``corr_ready`` stays high. The guard decides first, and it decides twice. Before BP, the overload check takes the window's event count ``E`` and chooses how many BP iterations the window runs, or skips its decode. During growth, the growth check runs at every step after the probe and may cut growth. Both work on a fixed cost model, so the reference model reproduces every decision, and together they bound the model's cost of every window for every syndrome, every set of priors and every iteration count. The window deadline (section Window deadline) is the backstop. It counts real cycles and ends a window whose growth or peeling runs longer than the cost model predicted, so the bound on the real window time rests on the deadline and not on the cost model.

Release 1.1 keeps this structure and changes three things, from the cycles measured on the RTL of release 1.0 (section Measured cycles). The constants are those of the measurements. The probe counts the edges one half-edge short of grown apart from those two short, because only the first kind can bring a new vertex. The next step's probe is no longer charged apart from its classify, because the two overlap. The files in ``rtl/`` stay those of release 1.0, from which its routed database is rebuilt, and the change is a patch in ``eco/guard/`` that the ECO applies to a copy. Release 1.0 cut about one window in six at a physical error rate of 0.3%, most of them at step 0, and release 1.1 cuts 4 of 400 and none at step 0 (section Outcomes at the target error rates).

Release 1.2 leaves the guard exactly as release 1.1 has it, so its decisions and outcomes do not move, and adds the window deadline, the register BUDGET that sets it and the counter DEADLINE. Its change is a second set of patches in ``eco/deadline/``, made against the sources as ``eco/guard/`` leaves them and applied after those, so the files and patches of releases 1.0 and 1.1 stay as they are. The guard's constants are bounds of the cycles that run r07 measured. They do not bound the structural worst cases that r07 names, a find path as deep as the union rule allows and a growth step whose edge reads meet in one bank (section Limits), so from release 1.2 on they decide only the guard's outcomes.

Cost model
----------

A window of ``H`` rounds runs ``G = ceil(15H / 4)`` BP groups, a pass takes ``P = 12G + 14`` cycles and the window commits ``C`` rounds. With ``n`` iterations the fixed cost is

``F(n) = 166 + SCAN + max(n, 2) P``

because one iteration costs two passes (section Weights). Every growth step ``s`` that runs adds its cost

``K0 + K1 n_class + K2 n_active + K3 n_grown + K4 n_append``

to the cycles used, ``used``, which start at ``F``. Here ``n_class`` counts the entries classified, ``n_active`` the active entries, ``n_grown`` the edges newly grown and ``n_append`` the list entries written. The cost of a window whose growth ends at the check of step ``S`` is

``T = used + K0 + K1 n_class + RESERVE + PEEL0 + PEEL1 Q + SWEEP1 C``

with the count of step ``S``, whose classify and probe run before its check, and the clustered vertices ``Q`` at that check. A skipped window costs ``T = 166 + PEEL0 + SWEEP1 C``.

.. list-table:: Cost model constants
   :header-rows: 1
   :widths: 18 10 12 60

   * - Constant
     - Cycles
     - Release 1.0
     - Covers
   * - ``SCAN``
     - 170
     - 170
     - Scan of the event bits into ``L(0)``
   * - ``K0``
     - 60
     - 40
     - Each step, its classify and its growth
   * - ``K1``
     - 5
     - 6
     - Each entry classified, with the probe of an active entry, which overlaps classify
   * - ``K2``
     - 5
     - 12
     - Each active entry's growth
   * - ``K3``
     - 7
     - 12
     - Each edge newly grown, with its union
   * - ``K4``
     - 2
     - 2
     - Each list entry written
   * - ``RESERVE``
     - 10
     - 100
     - Pipeline drain at the end of growth
   * - ``PEEL0``
     - 450
     - 200
     - Peeling start and finish and the sweep's fixed part, or the start of the masks of a skipped window
   * - ``PEEL1``
     - 20
     - 24
     - One clustered vertex in forest and peeling
   * - ``SWEEP1``
     - 20
     - 20
     - One committed round's share of the mask sweep and its mask
   * - ``PROBE_ALLOWANCE``
     - 49
     - 70
     - The probe charge that step 0 is expected to add, charged to each event when the overload check chooses the iterations

The constants live once in the RTL package and once in the reference model, and when you retune them you must change both. They decide the guard's outcomes and nothing else. A window whose real cycles outrun the model's cost is ended by the deadline instead of overrunning its budget. ``F`` counts the snapshot as 166 cycles and BP as its passes alone, which is 11 cycles less than the real part before growth (section Window schedule). The step terms carry the difference. The model's bound for a window is the largest estimate that the guard admitted, the overload estimate included. The bench reports each window's time beside that bound as a measure of the constants, and checks the time against the limits of section Window deadline.

Measured cycles
---------------

A cycle trace bound into the testbench (``scripts/cycle_trace.sh``) records every phase of every window. It ran on the RTL of release 1.0 (commit 0352035) over the twelve bench runs and over the 200 shots at each of the rates 0.1%, 0.3% and 0.5% (section Outcomes at the target error rates), 1,582 decoded windows with 3,165 growth steps in all. The constants above bound every step, every tail and every skipped window of these runs, with the least margin shown.

.. list-table:: Measured cycles against the constants, release 1.0 RTL
   :header-rows: 1
   :widths: 22 38 40

   * - Part
     - Least linear bound over every sample
     - Charged by the cost model
   * - Classify and probe of a step
     - 35 + 4.17 ``n_class``, least margin 14
     - Part of ``K0`` and ``K1`` per entry
   * - Growth and appends of a step
     - 24.1 + 4.83 ``n_active`` + 6.80 ``n_grown`` + 1.47 ``n_append``, least margin 3
     - Rest of ``K0``, ``K2``, ``K3`` and ``K4``
   * - Drain from the last check to peeling
     - at most 7 cycles
     - ``RESERVE``
   * - Forest and peeling
     - 176 + 20 ``Q``, least margin 0
     - ``PEEL0`` and ``PEEL1``
   * - Mask sweep and masks
     - at most 457 cycles (open window, 11 rounds) and 332 (22 rounds)
     - Rest of ``PEEL0`` and ``SWEEP1 C``
   * - Tail from the last check to the window's end
     - 403 + 20 ``Q`` + 20 ``C``
     - ``RESERVE + PEEL0 + PEEL1 Q + SWEEP1 C``, 460 + 20 ``Q`` + 20 ``C``
   * - Skipped window
     - 172 + ``C`` window time, 171 + ``C`` from the ``decode_start`` cycle, from which run r07 counted it
     - ``166 + PEEL0 + SWEEP1 C``
   * - Scan into ``L(0)``
     - 167 cycles and one for each stall of two further events in a row, at most 213
     - ``SCAN`` and the slack of ``K1``

Classify costs about four cycles an entry because the eight lanes share one union-find engine, and every step classifies every kept entry, including those of even clusters. A window that grows for many steps therefore spends most of its cycles there, and the guard cannot charge those steps less than they take.

Overload check
--------------

The ingest counts the events as the snapshot writes them, eight detectors a cycle, and the count ``E`` (0 to 1,320) is complete when the snapshot writes word 660. Detectors of rounds ``t >= H`` count as 0, and round 0 is counted after the commit-boundary flips. The check is based on the growth estimate of step 0 (section Growth check). At step 0 every event is an entry of its own odd cluster, so ``n_class``, ``n_list``, ``n_active`` and ``Q`` all equal ``E``. With no probe count the estimate is the overload estimate

``X(n) = F(n) + 2 K0 + 37 E + RESERVE + PEEL0 + SWEEP1 C``

where 37 is ``2 K1 + K2 + K4 + PEEL1``. Each probe pair one half-edge short adds 34 cycles (``K3 + K1 + K4 + PEEL1``), and each pair two short adds half of ``K3``. The likely estimate ``X(n) + PROBE_ALLOWANCE E`` charges 49 cycles an event, somewhat above the mean probe charge at step 0 under the reset priors (section Outcomes at the target error rates). With the window's copy ``N`` of ITER, the sequencer chooses as follows:

1. The window runs the largest ``n`` from ``N`` down to 1 whose likely estimate is at most 9,900.
2. When no ``n`` fits, the window runs ``min(N, 2)`` iterations if ``X(2)`` is at most 9,900.
3. Otherwise its decode is skipped.

Written as limits on the event count, with the room ``R(n) = 8,984 - max(n, 2) P - 20 C`` that the budget leaves after ``166 + SCAN + 2 K0 + RESERVE + PEEL0``, the window runs ``n`` iterations under rule 1 when ``E <= floor(R(n) / 86)``, the likely limit, and it is skipped when ``E > floor(R(2) / 37)``, the skip limit. Because ``F(1) = F(2)``, a window never drops from two or more iterations to one.

.. list-table:: Event limits, 22 rounds
   :header-rows: 1
   :widths: 22 26 26 26

   * - Iterations
     - ``F``
     - Open window (``C = 11``)
     - Closing window (``C = 22``)
   * - 1 or 2
     - 2,356
     - 78
     - 75
   * - 3
     - 3,366
     - 66
     - 64
   * - 4
     - 4,376
     - 54
     - 52
   * - Skip limit
     - 2,356
     - 182
     - 176

At the reset value of ITER (3) an open window of 22 rounds therefore runs 3 iterations with up to 66 events, 2 iterations with 67 to 182 events, and is skipped above 182. Shorter closing windows allow more events, and the skip limit is at most 238, for a window of one round, whose 60 detectors stay below it. The largest decoded window holds 230 events (a closing window of four rounds), so a decoded window never overflows ``L(0)``.

The likely estimate makes a reduced window decode. If its probe charge at step 0 is at most ``PROBE_ALLOWANCE E``, the growth estimate of step 0 is at most the likely estimate that rule 1 admitted, so step 0 grows. For example, an open window of 100 events at ITER 3 has the likely estimate 12,766 at three iterations and 11,756 at two, so rule 1 fails, and rule 2 runs two iterations with ``X(2) = 6,856``. Its step 0 then grows if its probe charge is at most 3,044 cycles, which is about 89 pairs one half-edge short. Otherwise step 0 is cut and the window sends all-zero masks, as a skipped window would, after its BP. The model's tests check on every decoded window that step 0 grows when ``E`` is within the likely limit of the iterations run and the probe charge within its allowance.

A reduced window runs fewer iterations than its copy ``N`` of ITER and is decoded exactly as if ITER had held the smaller count. It counts in REDUCED and sets STATUS bit 4. A skipped window runs no BP, growth or peeling, counts in SKIPPED alone, never in REDUCED or CUT, and sets STATUS bit 3 and clears bit 4. A window that runs ``N`` iterations clears both bits. After the snapshot of a skipped window the peeling unit sends ``C`` masks of all zeros in round order, the last with ``corr_last``, and gives no commit-boundary flips. The rounds ``t >= C`` of an open window stay held and become the first rounds of the next window as usual. The all-zero mask was chosen for three reasons:

* It needs no decode state, so the skipped window's time is short and fixed (at most 1,056 cycles in the cost model).
* A skipped window holds at least 177 events, about eight a round and more than four times the mean of a window at a physical error rate of 0.3%. No correction of such a window would be reliable, and a zero mask leaves the receiver's Pauli frame as it was, so you can treat the shot as failed when SKIPPED rises.
* Without flips, the next window starts from the events as received, so its decode is consistent with what was committed.

The STATUS register and the REDUCED and SKIPPED counters are described in the interface specification, section Register port.

Growth check
------------

At the check of step ``s`` the guard has the kept entries ``n_list``, the active entries ``n_active``, the two probe counts ``g`` and ``g1``, the clustered vertices ``Q`` and the overflow mark of ``L(s)``. ``g`` counts the pairs of an active entry and an existing edge of it that is one or two half-edges short of grown, and ``g1`` those that are one half-edge short (section Growth steps). The guard decides in this order:

1. ``n_active = 0`` ends growth normally.
2. ``s >= 126`` cuts growth, because the stamps 1 to 126 are used up.
3. An overflowed ``L(s)`` cuts growth.
4. ``n_list + g1 > 512`` cuts growth, because the next list must fit one list macro.
5. ``Q + g1 > 1024`` cuts growth, because the clustered vertices must fit the peeling queue.
6. An estimate above 9,900 cuts growth, where the estimate is

   ``used + 2 K0 + K1 n_class + K2 n_active + K3 floor((g + g1) / 2) + (K1 + K4)(n_list + g1) + RESERVE + PEEL0 + PEEL1 (Q + g1) + SWEEP1 C``

Otherwise the step grows. A cut is counted in the CUT register. The supports and unions made so far stay, peeling runs on that state, and the odd clusters that remain get the peeling fallback.

.. list-table:: Terms of the growth estimate
   :header-rows: 1
   :widths: 45 55

   * - Term
     - Covers
   * - ``used``
     - ``F`` and every step before step ``s``
   * - ``K0 + K1 n_class + K2 n_active``
     - Classify, probe and growth of step ``s``
   * - ``K3 floor((g + g1) / 2)``
     - The edges that step ``s`` grows
   * - ``K4 (n_list + g1)``
     - The entries written to ``L(s+1)``
   * - ``K0 + K1 (n_list + g1)``
     - Classify and probe of step ``s + 1``
   * - ``RESERVE``
     - Pipeline drain at the end of growth
   * - ``PEEL0 + PEEL1 (Q + g1) + SWEEP1 C``
     - Peeling of at most ``Q + g1`` clustered vertices, and the mask sweep

The probe bounds what the step can add. An edge gains one half-edge from each active end in a step, so only a counted edge can become grown. An edge one half-edge short grows from one active end, and it is counted from each of them. An edge two short grows only when both of its ends are active entries, and it is counted from both. The step therefore grows at most ``g1 + (g - g1) / 2`` edges. Only an edge with an end outside ``L(s)`` can bring a new entry or a new clustered vertex, and such an edge has one active end, so it grows only when it is one half-edge short. The step therefore writes at most ``n_list + g1`` entries and leaves at most ``Q + g1`` clustered vertices, and the next step classifies at most ``n_list + g1`` entries. An entry of ``L(s)`` that classify dropped as bounded and a growth stamp rewrites counts among those new entries too, through the edge one half-edge short that reaches it.

The estimate is formed without wrapping for every value that its inputs can take. The terms ``K3 floor((g + g1) / 2) + (K1 + K4)(n_list + g1)`` reach 121,835 for 13-bit probe counts and a 10-bit ``n_list`` and take 17 bits, ``PEEL1 (Q + g1)`` takes 18 bits, and the whole sum takes 19 bits. Within a decoded window the growth terms alone can exceed 100,000, so a 16-bit sum would wrap to a small value and admit the step.

Every entry of the next list is charged at least ``K1 + K4 + PEEL1 = 27`` cycles, and the smallest window pays 1,060 cycles before any entry (``F = 460`` for one round, ``2 K0``, ``RESERVE``, ``PEEL0`` and one round of sweep). No check can thus admit a next list of more than 327 entries, and ``PEEL1`` alone keeps ``Q + g1`` below 443 at every admitted check. With the constants above, rule 3 therefore never holds at a check, and rules 4 and 5 never hold unless rule 6 cuts as well. The rules stay for retuned constants, and assertions in the sequencer fail any bench run in which one of them would decide alone.

Bound for every syndrome
------------------------

The guard bounds the model's cost ``T`` of every window, and the deadline bounds its real cycles (section Window deadline). Let growth end at the check of step ``S``. The window's cost ``T`` stays within 9,900 cycles in each case:

* ``S = 0``. Here ``used = F(n)``, and ``n_class = Q = E``, so ``T = F(n) + K0 + 25 E + RESERVE + PEEL0 + SWEEP1 C``, which is less than ``X(n)``. The overload check admitted ``X(n)`` under rule 1 or rule 2.
* ``S >= 1``. The check of step ``S - 1`` admitted that step. Its cost added to ``used`` is covered by the first four terms of its estimate, because ``n_grown <= floor((g + g1) / 2)`` and ``n_append <= n_list + g1``. Step ``S`` classifies ``n_append`` entries, and ``Q`` has grown by at most ``g1``. So ``T`` is at most that admitted estimate.
* A skipped window costs at most ``166 + 450 + 20 x 22 = 1,056`` cycles.

Every syndrome is covered, up to every detector set. A closing window with every detector set holds ``E = 60H``, which is within the skip limit only for ``H <= 3``. Such a window of one round runs ``N`` iterations, and one of two or three rounds runs ``min(N, 2)``. From four rounds on, every such window is skipped at every iteration count.

The reference model's tests check these rules on three sets of windows. Closing windows with every detector set, of 1 to 22 rounds at 1 to 4 iterations, cost at most 5,732 cycles. Windows on both sides of each limit in the table above take the expected iteration count or are skipped. Of 240 seeded windows of random size, rate and priors, 143 were cut, 29 ran fewer iterations and 39 were skipped, and the largest cost was 9,170 cycles, 730 under the budget. These figures are the model's cost, from the model patch of the ECO (``eco/guard/model.patch``). The bench tests them on the RTL. Run burst sends windows on both sides of each limit in the table above, and of the limits of a closing window of 12 rounds. Run long_list sends the closing windows with every detector set of 1 to 3 rounds at ITER 1 to 4, and run shots 80 shots of random length, rate, priors and ITER. In the release 1.1 sign-off run every bench run checked each window's time at the ports against 9,900 cycles and against the model's bound for that window, and the figures are in the record of that run. These are bounds on the model's cost. The real cycles follow that cost only as far as the fitted constants do, so from release 1.2 on the real window time is bounded by the deadline alone, and the bench checks it against the limits of section Window deadline.

Outcomes at the target error rates
----------------------------------

The model's ``guard_rates.py`` decodes 200 seeded shots of 33 rounds at each rate with the circuit-level sampler, the reset priors and ITER at 3. Each shot gives an open window and a closing window of 22 rounds. A window cut at step 0 has no grown edge and sends all-zero masks. On the RTL, ``scripts/guard_outcomes.py`` runs the bench on all 200 shots at each rate and checks the targets, and run rate_0p3 of the bench sends the first 45 shots at 0.3% (90 windows), compares every mask with the model and prints the outcomes as figures, which the sign-off configuration of the ECO holds as goals. The whole bench must stay under 40 seconds, which the 200 shots alone would take. The RTL's outcomes equal the model's at every rate.

.. list-table:: Guard outcomes in 400 windows (200 open, 200 closing) at each rate
   :header-rows: 1
   :widths: 10 14 14 16 16 14 16

   * - Rate
     - Release
     - Mean events
     - Cut
     - Cut at step 0
     - Reduced
     - Skipped
   * - 0.1%
     - 1.0
     - 13.5
     - 0
     - 0
     - 0
     - 0
   * - 0.1%
     - 1.1
     - 13.5
     - 0
     - 0
     - 0
     - 0
   * - 0.3%
     - 1.0
     - 39.2
     - 72
     - 55
     - 107
     - 0
   * - 0.3%
     - 1.1
     - 39.2
     - 4
     - 0
     - 5
     - 0
   * - 0.5%
     - 1.1
     - 65.6
     - 122
     - 76
     - 187
     - 0

Release 1.2 leaves the guard as it is, so its outcomes are those of release 1.1 above, and it must still meet the same targets on the 200 shots at each rate: at 0.1% no window cut, skipped or reduced, and at 0.3% at most 4 of the 400 windows cut or skipped, none of them sending all-zero masks, and at most 20 reduced. At BUDGET 9,900 the deadline must end none of the 800 windows at 0.1% and 0.3%. ``scripts/guard_outcomes.py`` reports the deadline's count beside the guard's outcomes at every rate, 0.5% included. No figure of release 1.2 has been measured yet.

At 0.1% the guard never acts. At 0.3% the four cut windows each grow for five or more steps. Section Measured cycles gives their cause: classify costs about four cycles for each kept entry in every step, so a window whose clusters grow slowly reaches the budget in its real cycles. At 0.5% about a third of the windows are cut, most at step 0. Those windows hold more events than the likely limit of three iterations, run two, and then probe more than the allowance of 49 cycles an event, which is set near the mean probe charge at 0.3%, so their first step's estimate passes the budget. A cut at step 0 sends all-zero masks and counts only in CUT (interface specification, section Correction stream). Without any guard, the model's count of those real cycles puts 3 of the 400 windows at 0.3% above 9,900 cycles at three iterations, and 41 of 400 at 0.5%.

Limits
------

The deadline bounds the real window time within these limits:

* Backpressure. Every cycle in which ``corr_valid`` is high and ``corr_ready`` is low adds one cycle to the window time. That is a condition of the interface, which neither the guard nor the deadline covers.
* BUDGET. The bound is the window's copy of BUDGET, which takes values from 4,245 to 9,900 and is 9,900 after a register-port reset. A lower value ends more windows by the deadline, and no window runs longer than the value copied at its start (section Window deadline).

The constants no longer limit the window time, but they decide how often the guard cuts, reduces or skips, and so how often the deadline has to act. They bound the cycles that run r07 measured, with no margin beyond rounding, and these structural costs lie well above them:

* Find depth. A find costs ``2 + 3d`` cycles for a path of depth ``d`` (run r07). Only a root gains children, and in a union without B a vertex gains a level only when its root is linked under a root whose set is at least as large, so a set of ``s`` vertices without B has depth at most ``floor(log2 s)``. B is always the root of its set. A set linked under B adds one level to its own paths, and none of its vertices gains children afterwards, because only a root does. Path compression only shortens paths. Every vertex of a set other than B is a clustered vertex, because each union stamps both ends of its edge. Every admitted check has ``Q + g1 <= 442`` (section Growth check), so no set holds more than 442 vertices besides B, and ``d`` is at most 8 in a set without B and at most 9 in a set with B. A find therefore takes at most 29 cycles, where ``K1`` charges 5 an entry. Without the guard's limit on ``Q`` the 1,320 detectors would allow depths of 10 and 11.
* Bank conflicts in growth. Each edge bank carries one read-modify-write every two cycles, so a step whose lanes read their edge words from one bank runs at two cycles a word, 24 cycles for an entry with twelve edges, where ``K2`` charges 5 an active entry and ``K3`` 7 a grown edge. The twelve words of one entry never share one bank, because its plus slots in arrays 0 to 3 lie in four different banks, and at most four of its words share a bank. The case therefore needs several entries in the lanes at once whose words meet in one bank.
* The scan. The scan reads one row of eight vertex records a cycle and moves at most two events a cycle into ``L(0)``, so each further pair of events in a row holds it for a cycle. ``SCAN`` alone covers about one row of eight events in this way, and 230 events, the most that a decoded window can hold (a closing window of four rounds), packed eight to a row take ``167 + 28 x 3 + 2 = 253`` cycles. The slack of ``K1`` at step 0, about 0.8 cycles an entry, covers the excess.

A window that meets one of these costs is cut later than the model's cost says, or is ended by the deadline. The deadline, not the depth bound or the bank bound, bounds its window time, so these costs decide only how often the deadline acts. The bench must build a growth step whose edge reads meet in one bank, and a window whose clusters merge in pairs of equal size to reach as deep a find path as syndromes allow. It reports the deepest find of that window and checks both windows against the bounds of section Window deadline. Syndromes cannot force a path of depth 9. The order of the unions in a step depends on the lanes, the crossbar and the engine's rotation, and the finds of every classify compress the paths built so far. The bench record gives the depth that the syndromes reached. A unit testbench of the engine (``make uf-depth``) builds trees of 256 vertices by unions through the engine's request port and reaches depth 8 without B and 9 under B, whose finds take ``2 + 3d`` cycles from the port's handshake, 26 and 29, because each path lies in one bank.

Window deadline
===============

The deadline ends a window whose growth or peeling runs so long that its sweep and masks would no longer fit the budget. It compares the window timer with a threshold that starts at BUDGET less what the end of the window can take, and that falls as peeling sets bitmap bits, because each set bit lengthens the sweep. When it fires, the growth and peeling units are aborted and the window sends all-zero masks, as a skipped window does. The guard still decides first in every window, and the deadline acts only where the guard's fitted constants fall short, so at BUDGET 9,900 it is not expected to fire at the target error rates.

Rule
----

The window timer ``t`` reads ``k`` in cycle ``c0 + k`` of a window started in cycle ``c0``, because it loads 1 at the end of the start cycle. The sequencer copies BUDGET together with ITER and the active priors at the end of the start cycle ``c0``, in which it takes the pending window (interface specification, section Register port). At the end of the next cycle, ``c0 + 1``, in which ``decode_start`` is high, it loads the threshold

``D = BUDGET - TAIL(C)``

with the window's copy of BUDGET and its committed rounds ``C``. From then on ``D`` falls by ``SWC = 2`` for each set request of the peeling unit's bitmap engine, which is each cycle in which the engine leaves its idle state to set a bit. The fall is taken at the end of the next cycle, the engine's read cycle, so ``D`` reads lower from the second cycle after the request. A set takes four cycles and the sweep begins only with the engine idle, so every fall is in before the sweep begins. ``D`` is held at 0 rather than falling below it.

The deadline fires in the first cycle ``f`` in which all of these hold:

1. The window's skip flag is clear.
2. The sequencer is in its growth phase, or in its peeling phase while the peeling unit has not begun the window's sweep. The unit reports this to the sequencer as being in one of its phases idle, seed scan, seed, search, final or peel with ``peel_done`` low. The condition on ``peel_done`` matters, because the unit is idle again in the window's last cycle, when ``peel_done`` is high and the sequencer is still in its peeling phase. The cycle in which the sweep begins (``sweep_begin`` high) is the last in which the deadline can fire.
3. ``t >= D``.

At the end of cycle ``f`` one abort register in each affected unit is set, all from the same fire condition, and so are the sequencer's skip flag and a deadline flag of its own. The set skip flag keeps the deadline from firing again in the window. Both flags hold until the next window's overload check loads the skip flag, which also clears the deadline flag, so the counters at the window's end still see them. In the abort cycle ``f + 1`` every register that the core reset sets in these units takes its reset value at the end of the cycle:

.. list-table:: Aborted units
   :header-rows: 1
   :widths: 20 26 54

   * - Unit
     - Abort register
     - Registers that take their reset value
   * - Growth engine
     - ``grow.deadline_abort``
     - Every reset register of ``ufd_grow`` and of its eight lanes
   * - Union-find
     - ``uf.deadline_abort``
     - Every reset register of ``ufd_uf`` and of its crossbar
   * - Peeling
     - ``peel.deadline_abort``
     - Every reset register of ``ufd_peel``, the bitmap clear's included
   * - Sequencer
     - ``ctrl.deadline_abort``
     - The growth check and cost pipeline, ``cost_load``, ``cost_sum``, ``check_wait``, ``check_load``, ``check_test``, ``check_answer``, ``gs_go`` and ``gs_stop``

Each of these registers is written so that its next state is its reset value while its unit's abort register is set and its release 1.1 next state otherwise. The ECO can then put one gate at the register's data input instead of copying its input cone. In the abort cycle the sequencer also enters its peeling phase and raises ``peel_start``, and the peeling unit, back in its reset state with no clear running, takes that start in cycle ``f + 2`` as the start of a skipped window.

The abort changes nothing else. The sequencer's window parameters, iteration count, reduced flag, counters and window timer, the ingest, BP, the register port and every memory keep their state. A register without a reset in the aborted units keeps what the window left in it. Each such register is loaded in every window before it is read, behind a valid flag or a phase register that has a reset, so its value never reaches the next window. In a window in which the deadline does not fire every abort register stays clear, and the RTL does exactly what release 1.1 does. No logic is added for the bench alone.

BUDGET sits behind ``config_gate`` with the priors and ITER, and its copy on the ingest branch with the copy of ITER. The threshold, the two flags, the abort registers and the DEADLINE counter hang on the back-end branch, whose gate passes the edge at the end of the ``decode_start`` cycle.

Window ended by the deadline
----------------------------

A window that the deadline ends sends exactly what a skipped window sends, ``C`` masks of all zeros in round order, the last with ``corr_last``, and no commit-boundary flips, so the next window's round 0 is decoded as received. No mask of the window is offered before the deadline fires, because it can fire no later than the sweep's first cycle and a sweep hands over its first mask only after a round of word reads. A sweep that begins in the fire cycle is aborted before its first hand-over.

The window counts in DEADLINE, not in SKIPPED, sets STATUS bit 5 and clears bit 3. The overload check decides before growth whether it is reduced, so it counts in REDUCED and sets bit 4 exactly when the model says. It counts in CUT exactly when the guard answered a cut in cycle ``f + 1`` or earlier, because the abort clears the check pipeline at the end of that cycle. Which of those windows count depends on ``f``, which the model cannot know. The guard's decisions up to ``f + 1`` are those of the model, so a CUT increment in a window ended by the deadline is allowed only where the model cuts that window, and the window may also end without one. The interface specification describes the registers (section Register port).

Cycle bounds
------------

Every bound below follows from a rule of the RTL of release 1.1 and holds for every syndrome while ``corr_ready`` stays high.

The abort path ``Z(C)`` runs from the fire cycle ``f`` to the window's end:

.. list-table:: Abort path
   :header-rows: 1
   :widths: 18 44 38

   * - Cycle
     - What happens
     - Rule
   * - ``f``
     - The fire condition holds
     - The abort registers load at the end of the cycle
   * - ``f + 1``
     - Abort. The units take their reset values, and the sequencer enters peeling and raises ``peel_start``
     - One registered abort
   * - ``f + 2``
     - The peeling unit begins a skipped window's sweep
     - A start is taken when the unit is idle and no clear runs, which its reset values give
   * - ``f + 3`` to ``f + C + 2``
     - One mask handed over a cycle, rounds 0 to ``C - 1``
     - A skipped sweep reads no word, so it is ready to hand over every cycle, and a hand-over needs only the previous mask taken
   * - ``f + C + 3``
     - The last mask is taken (``c1``)
     -
   * - ``f + C + 4``
     - Flip cycle, with no flips
     - Flips are given only when the skip flag is clear
   * - ``f + C + 5``
     - ``peel_done``, and the window ends (``c1 + 2``)
     -

So ``Z(C) = C + 5`` exactly.

The normal sweep ``S(C, b)`` runs from the cycle ``s`` in which the sweep begins to the window's end, where ``b`` counts the window's bitmap set requests. The sweep forms the masks round by round, and in each round it reads arrays 0 to 5 in turn, up to the word that holds the round's last bit in that array. Each array keeps its own word pointer from round to round, so every word is read once for each array with committed bits in it. A word that holds the end of round ``t`` and the start of round ``t + 1`` is read in round ``t``, and its bits of round ``t + 1`` are consumed then into the next round's mask, which the sweep forms beside the current one. The read masks off the bits of the other array in a word at the seam of two arrays (words 41, 82, 123 and 206) and the bits beyond the committed rounds, so each set bit is consumed exactly once. The first bit of arrays 0 to 5 lies at bit 0, 8, 16, 24, 0 and 8 of its word, and with that offset ``o`` the reads number

``W(C) = sum over the six arrays of (floor((o + 60 C - 1) / 32) + 1)``

which is 16 for one round, 128 for 11 and 252 for 22, and at most ``12 C + 4`` for every ``C`` from 1 to 22. A seam word is counted once for each of its arrays.

.. list-table:: Terms of the sweep
   :header-rows: 1
   :widths: 30 20 50

   * - Term
     - Cycles
     - Rule
   * - Begin to the first read
     - 1
     - The sweep's phase starts in the cycle after ``sweep_begin``
   * - Word reads
     - ``W(C)``, one a cycle
     - A read is issued in every cycle in which at most one of a pending read, a held word and a word with bits left is present, so a cycle without a read consumes or retries a bit
   * - Set bits
     - 1 each
     - The lowest set bit of the current word is consumed each cycle
   * - Retries
     - 1 for each set bit of arrays 4 and 5
     - A bit whose plus edge does not exist is looked up again as direction 6 or 7, which holds the consume for a cycle
   * - Drain of a round
     - at most 4 a round
     - The last read's data cycle, then the lattice and lookup stages of the last bits and of a retry
   * - Hand-over to the next round's first read
     - 1 for each round but the last
     - A round's reads start in the cycle after the previous hand-over
   * - Last hand-over to the window's end
     - 3
     - Last mask taken, flip cycle, ``peel_done``

A set request sets one bit, and no bit is set twice, so at most ``b`` bits are consumed and at most ``b`` retried. This gives

``S(C, b) <= W(C) + 5 C + 3 + 2 b <= 17 C + 7 + 2 b``

so ``S0 = 7``, ``S1 = 17`` and ``SWC = 2``. A sweep with no set bit takes exactly ``W(C) + 2 C + 3`` cycles. The tail ``TAIL(C) = T0 + T1 C`` must cover both ``Z(C)`` and ``S0 + S1 C``, and

``TAIL(C) = 7 + 17 C``

does so. Growth starts in cycle ``c0 + t_g`` with

``t_g(H, n) = 178 + max(n, 2) P``

for ``n`` iterations run and the pass length ``P`` of ``H`` rounds (section Belief propagation). The snapshot's last bank write and ``snap_done`` fall in cycle ``c0 + 168``, and the overload check decides in that cycle, loading the skip flag and the iteration count at its end. BP starts in the next cycle and signals done ``max(n, 2) P + 8`` cycles later, and growth starts in the cycle after that. Run r07 measured this growth start in every window. In a skipped window ``peel_start`` is high in cycle ``c0 + 169`` instead of ``bp_start``, and the sweep begins in that cycle. The last mask is taken in cycle ``c0 + 170 + C`` and the window ends in cycle ``c0 + 172 + C``, so it takes ``172 + C`` cycles. Run r07 measured exactly ``171 + C`` cycles from the ``decode_start`` cycle to the window's end in every skipped window, which is this time less the start cycle.

.. list-table:: Bounds for one, 11 and 22 committed rounds
   :header-rows: 1
   :widths: 10 10 10 14 14 12 16 14

   * - ``C``
     - ``W(C)``
     - ``Z(C)``
     - ``S(C, 0)``, no set bit
     - ``S(C, 0)`` bound
     - ``TAIL(C)``
     - ``D`` at BUDGET 9,900
     - Skipped window
   * - 1
     - 16
     - 6
     - 21
     - 24
     - 24
     - 9,876
     - 173
   * - 11
     - 128
     - 16
     - 153
     - 186
     - 194
     - 9,706
     - 183
   * - 22
     - 252
     - 27
     - 299
     - 365
     - 381
     - 9,519
     - 194

Each set request adds 2 cycles to ``S`` and takes 2 from ``D``.

Bound for every window
----------------------

Let the window's growth start in cycle ``g``, with the timer at ``t_g``. The cycles in which the deadline can fire form one run from ``g`` to the sweep's first cycle ``s``, because the sequencer passes from growth to peeling without a gap. In each of them ``t`` rises by one, while ``D`` never rises. Four cases cover every window:

* The deadline fires at ``g``. The window ends at ``t_g + Z(C)``.
* The deadline fires in a later cycle ``f``. It did not fire in cycle ``f - 1``, so ``t(f) - 1 < D(f - 1) <= BUDGET - TAIL(C)``, and the window ends by ``t(f) + Z(C) <= BUDGET - TAIL(C) + Z(C) <= BUDGET``.
* The deadline does not fire. The bitmap engine takes no request in the seed scan and is idle when the sweep begins, so every request comes before ``s``, ``D(s) = BUDGET - TAIL(C) - 2 b`` and ``t(s) < D(s)``. The window ends by ``t(s) + S(C, b) < BUDGET - TAIL(C) + 17 C + 7 = BUDGET``.
* The window is skipped. It takes ``172 + C`` cycles, at most 194.

The first case depends only on ``H``, the iterations run and ``C``, and is largest for a closing window of 22 rounds at four iterations, ``4,218 + 27 = 4,245`` cycles. BUDGET therefore takes no value below 4,245. It takes none above 9,900 either, the budget that the guard plans to and the spacing of open windows, because a stream of open windows falls behind when its windows take longer (section Window and ingest). With any value from 4,245 to 9,900 (interface specification, section Register port) every window ends within BUDGET cycles of its start. At BUDGET 9,900 growth starts by cycle 4,218 and ``D`` starts at 9,519 or more, so the first case cannot occur. Every window, for every syndrome, every set of priors and every iteration count, then ends within 9,900 cycles of its start while ``corr_ready`` stays high. The bound uses none of the guard's constants.

Memories after an abort
-----------------------

The abort leaves every memory as it is, including the writes that the aborted units issue in the abort cycle from registers set before it. That is safe because every memory word that a later window reads is rewritten in that window before it is read:

.. list-table:: Memories that a window reads
   :header-rows: 1
   :widths: 20 80

   * - Memory
     - Rewritten before it is read
   * - Vertex banks
     - The snapshot writes words 0 to 660, every word that BP, growth and peeling read, before BP starts.
   * - Edge banks
     - BP's last pass writes whole edge words for every group that runs, which hold every slot of an existing edge, and growth and peeling read only those slots.
   * - Boundary lists in growth
     - The scan writes ``L(0)``, and each step writes ``L(s+1)`` before the next step reads it. The reader reads only as many entries as were written.
   * - Peeling queue
     - Every entry is pushed before it is popped or fetched.
   * - Peel bitmap
     - The clear restarts when BP starts, on the rise of the BP phase, writes all 256 words in 260 cycles, and peeling waits for its end. After an abort the clear's registers read finished, so a skipped sweep does not wait.
   * - Message banks
     - BP alone uses them, and it is not aborted. Pass 0 reads no partner.

A skipped window, whether the guard skipped it or the deadline ended it, reads no memory after its snapshot. Its sweep issues no bitmap read, and the search, the peel and the bitmap engine stay idle. The bits that an aborted peel set therefore stay in the bitmap until the next decoded window clears it.

Verification
------------

The bench checks these properties on the RTL, and ``make formal`` proves them where a proof is practical:

* The deadline fires at most once a window, and only in a cycle in which its three conditions hold.
* Once it fires, the window ends within ``Z(C)`` cycles, not counting cycles with ``corr_valid`` high and ``corr_ready`` low.
* No mask is offered in a window before its deadline fires.
* A window ended by the deadline sends ``C`` zero masks, the last marked, and raises no flip.
* A window whose sweep begins ends within ``S(C, b)`` cycles of that begin.
* Every window ends within its copy of BUDGET, not counting cycles with ``corr_valid`` high and ``corr_ready`` low.
* A window ended by the deadline counts in REDUCED exactly when the model reduces it, and in CUT only where the model cuts it.

The reference model cannot predict real cycles. It takes the deadline's outcome from what the RTL reports, DEADLINE and STATUS bit 5, gives such a window ``C`` zero masks and no flips, and leaves the output of every other window as release 1.1 gives it. It also gives ``W(C)``, ``Z(C)``, ``S(C, b)``, ``TAIL(C)``, ``t_g(H, n)``, the skipped window's time and the window's set requests ``b``, so that the bench can check times. A bench run with BUDGET lowered through the register port must end windows by the deadline and check each such window's time and masks, and directed cases must build the bank conflict and the deepest find path of section Limits.

Peeling and masks
=================

Peeling builds a spanning forest by breadth-first search. For each event vertex in ascending order that is not yet visited, it marks the vertex visited and starts the queue with it as the seed of a tree without a boundary link. It pops a vertex ``u`` and walks the directions 0 to 11 over the existing grown edges of ``u``. A boundary edge becomes the link when the tree has none. An edge to an unvisited vertex ``w`` marks ``w`` visited, records ``opp(k)`` as the direction from ``w`` to its parent and pushes ``w``. The guard keeps every forest within the 1,024-entry queue, and a push beyond it would be dropped.

A visit writes the vertex record with size 0, aux bit 0 (bit 25) set, the parent direction in aux and the peeling parity set to the event. A record counts as visited when aux bit 0 is set and its size is 0. A growth stamp can leave aux bit 0 set, but union-find never leaves a size of 0, so no record from growth reads as visited.

Peeling then walks the tree in reverse visit order, leaving out the seed. A vertex with parity 1 flips its parent's parity and sets the bitmap bit of its parent edge. A vertex with parity 0 leaves that bit clear. At the seed three cases remain:

* Parity 1 with a link. The link's bit is set, and the bits of the parent edges on the path from the link's vertex up to the seed toggle. Peeling does the toggle by flipping the link vertex's parity before its parent edge is decided, so every edge on that path takes the opposite decision.
* Parity 0 with a link. The link's bit stays clear.
* Parity 1 without a link, which only a cut window can leave. The tree stays as peeled and the seed's event stays unmatched. This is the fallback.

The bitmap that results is the same as if every tree edge and the link were set at the visit and then cleared or toggled as the peeling decides, which is how the reference model forms it.

The mask sweep then reads the bitmap words of the committed rounds, 128 words for 11 rounds, and forms one mask per round ``t`` from 0 to ``C - 1``. Bit ``q`` is the XOR of the bitmap bits of every slot of round ``t`` (detectors ``60t`` to ``60t + 59``, arrays 0 to 5) whose edge has data qubit ``q``. Bits 121 to 127 are 0, and the last mask of the window is marked. The masks go out in round order.

In an open window the sweep is followed by the commit-boundary flips. Every set bitmap bit of a round-10 slot in arrays 2 to 5 whose edge ends at a round-11 detector flips that detector's event, and that detector's round becomes round 0 of the next window. The 60 flip bits go to the ingest in one cycle before the window's decode ends, and the ingest holds them until the next snapshot (section Window and ingest).

The bitmap must be all zero when peeling starts. The peeling unit clears it from the start of BP, a word a cycle. It writes the 42 words of each of the six arrays, a word of each array in turn, where neighbouring arrays share a word at their seam, and then the last eight words, so all 256 words are written in 260 cycles. BP of a window of one or two rounds can end sooner (132 cycles for one round and one iteration), so the clear then runs on into growth, which does not use the bitmap, and peeling waits for the clear to finish.

Window schedule
===============

.. list-table:: Window of 22 rounds with 3 iterations
   :header-rows: 1
   :widths: 24 16 60

   * - Phase
     - Cycles
     - Rule
   * - Snapshot
     - 167
     - The 166 write cycles and one from decode start
   * - BP
     - 3,038
     - Three passes of 83 groups at 12 cycles with the 14-cycle tail, then 8 cycles to ``bp_done``
   * - Growth and union-find
     - data dependent
     - The scan into ``L(0)``, then the steps, ended normally or by the guard
   * - Peeling and masks
     - data dependent
     - Forest and peeling, then the sweep and 11 masks

With a cycle at each of the two hand-overs, the part before growth is 3,207 cycles, so growth starts in cycle ``c0 + 3,208``, which is ``t_g(22, 3)`` (section Window deadline). From then until the first cycle of the sweep the deadline is armed. A window that it ends spends two cycles in the abort and then ``C + 3`` cycles on its zero masks. The overload check (section Budget guard) is decided in cycle ``c0 + 168``, the cycle of the snapshot's last bank write and of ``snap_done``, and BP starts in the next cycle unless the decode is skipped, so BP starts in the same cycle whether or not the iteration count is lowered, and BP then runs the lowered count. The guard sets aside its fixed terms (``RESERVE``, ``PEEL0`` and ``SWEEP1 C``, 680 cycles for 11 committed rounds) from what ``F`` leaves, and the rest is shared by the growth steps and ``PEEL1`` a clustered vertex.

.. list-table:: Fixed cost and what the guard leaves, open window of 22 rounds
   :header-rows: 1
   :widths: 16 16 22 26 20

   * - Iterations
     - ``F``
     - Left after ``F``
     - Left for growth and ``PEEL1 Q``
     - Likely limit
   * - 1
     - 2,356
     - 7,544
     - 6,864
     - 78
   * - 2
     - 2,356
     - 7,544
     - 6,864
     - 78
   * - 3
     - 3,366
     - 6,534
     - 5,854
     - 66
   * - 4
     - 4,376
     - 5,524
     - 4,844
     - 54

A skipped window has only two phases. The snapshot takes its 167 cycles, ``peel_start`` is high in cycle ``c0 + 169``, and the peeling unit then sends the ``C`` zero masks, so the window takes ``172 + C`` cycles. BP, growth and the bitmap clear do not run, and the deadline is never armed.

A closing window scales with the rounds it holds. Its snapshot takes as long as any other, but BP runs only ``G`` groups and the sweep covers ``C`` rounds. Rounds arrive every 900 cycles, so the next open window is triggered 9,900 cycles after the previous one, and a window that takes its whole budget ends in the cycle in which the next one can start (section Window and ingest).

Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 34 12 38

   * - Clock
     - Source
     - Period
     - Drives
   * - ``core_clk``
     - Input port, middle of the north edge
     - 1,111 ps
     - Everything but the register port
   * - ``axi_clk``
     - ``core_clk`` through the divider's clock gate
     - 2,222 ps
     - Register port, and ``config_gate`` in front of its storage
   * - ``axi_clk_out``
     - ``axi_clk`` forwarded to an output port
     - 2,222 ps
     - The configuration spine, which times the AXI port from it
   * - ``core_clk`` in shift
     - Input port
     - 10 ns
     - Every scan flop, every clock gate forced on

The divider's phase flop toggles every cycle and enables a clock gate on ``core_clk``. The gate passes every second high phase, so ``axi_clk`` rises with ``core_clk`` every 2,222 ps and is high for half a core period. The two clocks are synchronous, and every path between them is timed as a single-cycle path at the ``core_clk`` period. Only the resets cross through synchronisers. ``axi_clk`` is forwarded on ``axi_clk_out`` so that the spine gets the clock at the boundary, and the AXI delays count from that pin.

Three root gates sit right after the clock root, and a fourth gate on ``axi_clk`` sits beside them. Each gate latches its enable while its input clock is low and passes the next rising edge, so a register enable set at one edge opens the branch from the following edge. Every enable below is ORed with the core reset, and the register-port gate's also with the register-port reset, so every gate is on while a reset of its branch is applied. The core reset opens the register-port gate too, because at power-up the register-port reset leaves its synchroniser only some cycles after the divider has started, and the gate would latch an unknown enable until then.

.. list-table:: Clock gates
   :header-rows: 1
   :widths: 14 14 36 36

   * - Gate
     - Input clock
     - Enabled by
     - Branch
   * - ``ingest_gate``
     - ``core_clk``
     - ``syn_valid``, or ``ufd_ingest`` busy (a pending window, a held-back round, a round in its input register, the snapshot and its last bank write), or ``flip_valid``, or ``core_rst``
     - ``ufd_ingest``, and the sequencer's window parameters and working priors
   * - ``bp_gate``
     - ``core_clk``
     - ``en_bp``, set with ``bp_start`` when the snapshot is done and cleared when BP is done, or ``core_rst``
     - ``ufd_bp`` and the message banks
   * - ``backend_gate``
     - ``core_clk``
     - ``en_backend``, set by the edge that raises ``decode_start``, or ``core_rst``. The edge at the end of the window's last cycle ``c1 + 2`` clears it unless the next window is taken in that cycle. That edge still passes the gate and is the last that the branch receives, and it loads the window counters, STATUS bits 3 to 5, LAST_TIME and MAX_TIME
     - Growth, union-find, peeling, the edge, vertex, list and bitmap macros, and the sequencer's guard registers, window and cut counters and window times
   * - ``config_gate``
     - ``axi_clk``
     - A register write taken with ``s_axi_wstrb[0]`` set, or ``axi_rst``, or ``core_rst``
     - Staging and active priors, ITER and BUDGET

The sequencer copies the window parameters and the active priors at the edge that also sets ``en_backend``, which the back-end gate does not pass yet. Those registers therefore hang on the ingest branch, whose gate is open in every cycle with a pending window.

The flops on each branch, counted by the gate that drives their clock pin in the synthesized netlist of commit e6ebf79:

.. list-table:: Flops per clock branch
   :header-rows: 1
   :widths: 30 14 56

   * - Branch
     - Flops
     - Units
   * - ``bp_gate``
     - 5,552
     - ``ufd_bp``
   * - ``backend_gate``
     - 4,055
     - Growth and union-find 1,990, peeling 1,532, sequencer 533
   * - ``ingest_gate``
     - 2,116
     - ``ufd_ingest`` 1,974, sequencer 142
   * - ``config_gate``
     - 259
     - Register port
   * - ``core_clk``, free
     - 65
     - Sequencer 61, divider and core reset synchroniser 4
   * - ``axi_clk``, free
     - 57
     - Register port handshake, responses and read data 55, reset synchroniser 2

The free branches hold the sequencer's phase register, start pulses and branch enables, its window timer, stall counter and pending flag, the register port's handshake, response and read-data registers, the divider and the two reset synchronisers. The window timer stays free because it restarts at the end of each window and in every idle cycle, edges that the back-end gate may no longer pass. The rack's cooling budget sets the idle power, so with the syndrome stream paused and the last window committed only these 122 free flops and the two clock roots toggle. The register-port reset opens ``config_gate`` from the cycle after it is applied, like every other gate, so the minimum reset lengths below already cover it. Each macro hangs on exactly one gate, which keeps the branches that meet at a macro few and limits the hold buffers in front of its 50 ps hold time.

Insertion delay must stay within 350 ps on ``core_clk`` and 420 ps on ``axi_clk``, SRAM clock pins included, with a skew within ``core_clk`` of at most 80 ps. The clock cells are LVT and the tree is routed on M5 to M7, because an RVT tree from the north pin to the south corners estimates at about 415 ps.

The modes are ``func`` and ``shift``. In ``shift``, ``scan_en`` and ``test_mode`` are 1, and ``core_clk`` shifts every chain at 100 MHz through every clock gate, the divider's included, so the shift constraints create no divided or forwarded clock. ``test_mode`` also bypasses the reset synchronisers, so the reset ports act directly. The 16 scan chains are stitched by location after placement and balanced, and no chain ends on a synchroniser's first stage. A flop that a functional ECO adds or turns into a scan flop is stitched between two flops of a chain, never next to a port, at the least total detour, and no chain may then be more than 1% longer than an even split of all scan flops. A chain that gains an odd number of flops also gains an inverter after its first new flop, so that every chain still passes data without inversion.

Resets
======

``rst_n`` resets the core domain and ``s_axi_aresetn`` the register port. Both are asynchronous active-low inputs, each synchronised to its own clock by two flops and applied synchronously, because the library's scan flops have no asynchronous reset. While the core reset is applied, every root gate and every SRAM clock path is on, so every synchronously reset flop sees clock edges.

The SRAM controls are known from the first ``core_clk`` edge at which the synchronised core reset is applied. From that edge on, every macro's ``ce_in`` is 0 or 1, and ``we_in`` and ``addr_in`` are known in every cycle with ``ce_in`` at 1. Before the reset is first applied the controls are undefined, like every register. The request registers behind them are cleared only by a reset edge, so an enable that comes straight from such a register must be held low while the reset is applied. The testbench on the RTL checks the rule at every core edge in the four-state simulator, and the macro models check their own controls from the first edge with a known ``ce_in``.

Each reset must stay low long enough to cover its synchroniser (2 cycles), the latency of the clock gate in front of the flops it resets (1 cycle), and the deepest pipeline that it clears. In the core that pipeline is the growth-to-union path, whose 4 stages end in a vertex-bank read that returns data a cycle later, 5 cycles in all. In the register port it is the response register behind a taken request, 1 cycle. The gate in front of the register port is the divider's, which a core reset starting at the same time can hold back by a core cycle.

.. list-table:: Minimum reset lengths
   :header-rows: 1
   :widths: 20 30 16 16 18

   * - Reset
     - Covers
     - ``core_clk`` cycles
     - ``axi_clk`` cycles
     - Time
   * - ``rst_n``
     - 2 + 1 + 5 core cycles
     - 8
     - 4
     - 8.9 ns
   * - ``s_axi_aresetn``
     - 2 + 1 + 1 AXI cycles
     - 8
     - 4
     - 8.9 ns

A core reset alone clears the ingest slots, the previous syndrome, the window and the whole decode state, and the status counters. It holds ``syn_ready`` and ``corr_valid`` low, and the window in progress is lost. It keeps the registers, and the register port goes on serving transfers. In the first cycle of the synchronised core reset the divider's phase flop is cleared for one cycle, so the ``axi_clk_out`` period that ends at the fifth ``core_clk`` rising edge after ``rst_n`` falls can stretch to three ``core_clk`` cycles, and the divider never stops.

A register-port reset alone restores the priors, the active priors, the iteration count and BUDGET to their reset values and drops any open AXI transfer. The core goes on decoding with the copies it took at its window's start, and the divider keeps running. The sequencer copies the active priors, the iteration count and BUDGET at every decode start, so neither reset nor a register write changes a window that is running. No port takes a transfer while the logic behind it is in reset.

Port timing
===========

.. list-table:: Port budgets in ``func``
   :header-rows: 1
   :widths: 20 12 20 48

   * - Interface
     - Edge
     - External delay
     - Left inside the tile, clock pin to clock pin
   * - Syndrome stream
     - North
     - 610 ps in and out
     - 1,111 - 610 - 33 = 468 ps
   * - Correction stream
     - South
     - 445 ps in and out
     - 1,111 - 445 - 33 = 633 ps
   * - Register port
     - West
     - 1,000 ps in and out, from ``axi_clk_out``
     - 2,222 - 1,000 - 33 = 1,189 ps, with no path from an input to an output
   * - Test
     - East
     - 3 ns in and out, in ``shift``
     - 10 ns period

Ports are driven by a ``BUFx2_ASAP7_75t_R`` and loaded with 5 fF. An input path gains the clock insertion delay of its capturing flop, and an output path loses that of its launching flop. The AXI delays count from ``axi_clk_out``, which shares the tree with the register port's flops, so most of their insertion delay cancels. ``syn_ready`` has the tightest output budget, so it comes straight from a flop in the north band near the clock root, where the insertion delay is smallest. It never depends on ``syn_valid`` in the same cycle, because 610 ps in and 610 ps out exceed the period. The register port's ready outputs likewise come from flops and never depend on the valid inputs, because its input and output delays together leave too little of its period for a path from a valid input to a ready output.

Inside the tile the find hop sets the tightest budget. From the vertex bank's clock it has 1,111 - 33 - 218 - 50 = 810 ps for the bank select, the compare, the address select and the wires between the four vertex banks, before the 5% OCV derate.

Floorplan
=========

The outline is a rectangle 1.5 times as high as it is wide. Utilisation of 53%, counting standard cells at the floorplan stage and macros over the core, fixed it at RTL freeze from the frozen netlist. The RTL was frozen at commit 305413d. Its netlist has 7,120.4 um2 of standard cells at the floorplan stage, and with 12,289.2 um2 of macros (sixteen 256x64 macros of 16.72 by 42 um and three 256x32 macros of 8.36 by 42 um) that gives a core of ``19,409.6 / 0.53 = 36,622 um2``. Rounded to the placement grid, the die and the core are both 156.276 by 234.360 um, and ``die_area_um2`` is 36,624.8. The plan's estimate of 5,500 um2 of cells would have given 149.6 by 224.4 um. A later RTL change needs a reason from a report, a review or a failing test, and the outline stays as it is.

.. list-table:: Outline at RTL freeze
   :header-rows: 1

   * - Item
     - Value
   * - Die and core
     - 156.276 by 234.360 um
   * - die_area_um2
     - 36,624.8
   * - Standard cells at the floorplan stage
     - 7,120.4 um2
   * - Macros
     - 12,289.2 um2
   * - Utilisation at the floorplan stage
     - 53.00%

The sixteen 256x64 macros stand in four columns of four, 168 um high, with their pins on M4 at one side. The west and east columns sit at the die edges with their pins facing inward, and the two middle columns stand back to back in the centre with their pins facing out. That leaves two logic channels of about 44.7 um running north to south (the flow places the columns on the site grid), and ``234.36 - 168 = 66.4 um`` of height, which gives a band of about 32 um along each of the north and south edges once the gaps between the rows are taken out.

The data flows down the channels:

* The north band holds the ingest and the clock root.
* Macro rows 1 and 2 are the message banks, beside the BP lanes.
* Row 3 is the edge banks, beside the growth lanes.
* Row 4 is the vertex banks, beside union-find.
* The south band holds peeling and the correction pins.

The three 256x32 macros stand as islands in the channels, the boundary lists beside row 3 near the growth lanes and the peel bitmap beside row 4 near peeling. Each island keeps rows of at least 14 um on both sides, so that those rows get well taps, and ``14 + 8.36 + 14 = 36.4 um`` fits the channel. The growth-to-union crossbar crosses the centre columns between its two registers.

The macros block M1 to M4, so east-west wires cross the columns on M6, the only horizontal signal layer above them. Signals route on M1 to M7, and M8 and M9 carry only power.

.. list-table:: Pins
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Pins
     - Layer
   * - North
     - ``core_clk`` at the middle, ``rst_n``, the syndrome stream (68 pins)
     - M5 or M7
   * - South
     - The correction stream (131 pins)
     - M5 or M7
   * - West
     - The register port and ``axi_clk_out`` (106 pins), level with macro rows 1 and 2 so that the prior registers lie beside the BP lanes
     - M6
   * - East
     - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out`` (34 pins)
     - M6

Power grid
----------

The grid has M1 and M2 rails, M5 and M6 straps that reach every macro's M4 supply pins, M7 straps every 21.6 um, and an M8 and M9 mesh fed by the chip's grid. Static IR drop is taken with the feed points where the chip's grid lands, not along whole straps, with 2.0 mW per 256x64 macro and 1.2 mW per 256x32 macro (35.6 mW for the macros at full activity). It must stay within 3% per rail, 18.9 mV at 0.63 V.

Compact floorplan
=================

Release 2.0 is release 1.2's tile, with the same RTL, ports and targets, implemented again from its RTL for the tile slot of the chip's 4x4 tile array: at most 28,000 um2, with a height 1.49 to 1.51 times its width. The outline of release 1.x was fixed at RTL freeze by a starting utilisation of 53%, which would need 37,072 um2 for release 1.2's netlist. The slot therefore sets release 2.0's outline, at about 70%, and the floorplan check of release 2.0 holds that figure instead of 53%. The sections above describe release 1.x, which stays as it is. This section derives the compact outline and floorplan, and the flow settings that follow from them. Figures named "r11" come from release 1.2's release run (run r11): its synthesised netlist, its routed database and its sign-off.

Outline
-------

The standard cells of release 1.2's synthesised netlist (the release 1.0 RTL with the patches of both functional ECOs) have 7,358.7 um2 at the floorplan stage. With the macros' 12,289.2 um2 the tile holds 19,647.9 um2. On the placement grid (sites of 0.054 um, rows of 0.27 um), the largest outline within the slot is 2,530 sites by 759 rows, whose height is exactly 1.5 times its width.

.. list-table:: Compact outline
   :header-rows: 1

   * - Item
     - Value
   * - Die and core
     - 136.620 by 204.930 um (2,530 sites, 759 rows)
   * - die_area_um2
     - 27,997.5
   * - Height over width
     - 1.500
   * - Standard cells at the floorplan stage
     - 7,358.7 um2
   * - Macros
     - 12,289.2 um2
   * - Utilisation at the floorplan stage
     - 70.18%

In r11 the routed tile held 8,988.8 um2 of standard cells, taps included: 22% more than its netlist at the floorplan stage, from scan flops, repair, hold buffers, the clock tree and the taps. The same growth is planned here.

Macro stack
-----------

Each macro is 42 um high with all its signal pins on M4 along one side, so a macro's pin side must face a logic channel, and five macros stacked (210 um) exceed the height. The sixteen 256x64 macros therefore need at least four columns of four (66.88 um of the width). Three arrangements were weighed:

* Four columns, the outer two at the die edges facing inward and the middle pair back to back at the centre line, as in release 1.x. This leaves two channels of 34.87 um, each faced by eight macros over their whole height.
* Six columns of three rows. The macros then take 100.32 um of the width, and three channels of about 12 um are left beside them, with a band of 78 um away from every bank. BP, the largest unit (3,482 um2 placed in r11), would sit in the band, up to 120 um from the message banks that it reads and writes every cycle.
* Two pairs of columns facing each other across pin channels, with the logic in one central band. Each pin channel would take the pins of eight macros (1,112 pins) in a few microns, and every bank's data would cross a macro column to reach its unit.

The first keeps every bank one halo away from a channel in which its unit can sit, so it stays. What changes is the rest of the height. Four rows and three gaps of 0.54 um take 169.62 um of 204.93, so the bands along the north and south edges shrink from about 32 um each in release 1.x to 17.73 um (north) and 17.57 um (south), once the flow has put each macro row on the M4 track grid (0.048 um). The north band of release 1.x held the clock root and the first BP rows, and its south band held most of peeling. Here the bands hold what must meet the pins, and the units move into the channels beside their banks.

.. list-table:: Macro placement
   :header-rows: 1
   :widths: 18 30 52

   * - Row (south edge y)
     - Macros, west to east
     - Reason
   * - 1 (145.200 um)
     - Message banks 0 to 3
     - BP, in both channels
   * - 2 (102.672 um)
     - Message banks 4 to 7
     - BP, beside row 1, so that the plus and minus arrays face the same channels
   * - 3 (60.096 um)
     - Edge banks 0 to 3
     - Growth (read-modify-write every cycle), between BP above, which writes the weights, and union-find below
   * - 4 (17.568 um)
     - Vertex banks 0 to 3
     - Union-find and peeling. The find hop runs between the four vertex banks' pins, 103 um apart against 123 um in release 1.x

The columns stand at x = 0 (pins east), 51.59 (pins west), 68.31 (pins east) and 119.90 um (pins west), as the release 1.x formula gives them for this width. Macros need not stand on the site grid, since the rows are cut round each halo. The west channel runs from 16.72 to 51.59 um and the east channel from 85.03 to 119.90 um.

Every BP lane and every growth lane reaches all banks of its group: a BP lane's partner reads take one word from each of the four banks of a half, and the growth lanes take the edge banks in rotating order. So the lanes of both channels cross the centre pair, and no region holds the lanes of particular banks. The edge bank's read-modify-write has the find hop's budget of 810 ps. From a lane in the west channel to edge bank 3 and back is at most 2 x (119.90 - 51.59) = 137 um of wire, against 2 x (139.56 - 61.42) = 156 um in release 1.x.

The three 256x32 macros cannot stand in a band (42 um against 17.6 um) or against a column (their backs would cover that column's pins), so they stand as islands in the channels, each with 1 um halos:

* Boundary list 0 in the west channel at row 3 (x = 28.728 um, pins east), beside edge banks 0 and 1.
* Boundary list 1 in the east channel at row 3 (x = 99.522 um, pins west), beside edge banks 2 and 3.
* The peel bitmap in the east channel at row 4 (x = 99.522 um, pins west), beside vertex banks 2 and 3 and peeling.

Each island stands off centre, with 10.0 um of rows behind it and 12.5 um on its pin side, where the pins of the island and of the facing column meet. The taps of this kit are also its end caps, so each of those row pieces ends in a tap on both sides and no point of it is more than 12.5 um from one, within the 25 um tap distance. The compact floorplan therefore holds the rows beside an island to at least 10 um, instead of the 14 um of release 1.x, which do not fit a channel of 34.87 um beside an island (14 + 1 + 8.36 + 1 + 14 = 38.36 um).

Halos and channels
------------------

A 256x64 macro has 139 signal pins on M4, 0.288 um apart (six M4 tracks at 0.048 um), along 40 um of its 42 um side, and a 256x32 macro has 75. Each pin leaves on M4 into the channel and rises to M5 (0.048 um pitch) or continues on M4. A halo of 1 um holds 20 M5 tracks along the macro's side and keeps 18 sites of each row clear of cells, room for the via of every pin. The halo of release 1.x therefore stays.

In rows 1 and 2 each channel faces four 256x64 macros, 556 pins over 84.5 um of height. Between its halos a channel is 32.87 um wide, or 684 M5 tracks, of which the M5 straps (0.12 um each 5.4 um, with spacing) take 6%. Even if every pin took an M5 track of its own, that would be 86% of what is left. The tightest place is the 12.5 um pin side of an island, which meets 139 + 75 = 214 pins over 42 um with 245 M5 tracks clear of straps (87%). In practice most pins continue on M4 into the logic beside them. Wires across the columns use M6, and north to south over the macros M5 and M7, since the macros block M1 to M4 only.

Pins
----

.. list-table:: Pins on the compact edges
   :header-rows: 1
   :widths: 12 16 18 54

   * - Edge
     - Length
     - Pins
     - Share of the pin layer's tracks
   * - North
     - 136.620 um
     - 68 on M5
     - 2,846 M5 tracks, at least 2 tracks apart and off the straps: 68 of about 1,300 places (5%), ``core_clk`` at the middle
   * - South
     - 136.620 um
     - 131 on M5
     - 131 of about 1,300 places (10%)
   * - West
     - 84.54 um beside rows 1 and 2
     - 106 on M6
     - 1,320 M6 tracks, one pin every 0.79 um, spread evenly as in release 1.x
   * - East
     - 204.930 um
     - 34 on M6
     - Under 2%

The pin map is that of release 1.x on shorter edges.

Regions and units
-----------------

The standard cells sit in six regions. Usable area is the region less 1 um halos along the macros and islands. The planned use after repair is r11's placed area of each unit that the region holds. Of the cells that r11 counts to no unit (1,539 um2), the bank merges and the repair and hold buffers (1,070 um2) sit at the macro pins and are spread over the four channel regions by area, and the clock buffers, taps and ECO cells (469 um2) over all regions by area.

.. list-table:: Regions after repair (plan)
   :header-rows: 1
   :widths: 22 12 46 10 10

   * - Region
     - Usable
     - Units (r11 placed area)
     - Planned
     - Density
   * - North band
     - 2,286 um2
     - Ingest 1,021 um2 (syndrome pins, round slots, snapshot), sequencer 418 um2
     - 1,514 um2
     - 66%
   * - West channel, rows 1 and 2
     - 2,779 um2
     - BP 1,450 um2, register port 167 um2
     - 2,013 um2
     - 72%
   * - East channel, rows 1 and 2
     - 2,779 um2
     - BP 1,550 um2
     - 1,946 um2
     - 70%
   * - West channel, rows 3 and 4, beside list 0
     - 2,323 um2
     - Growth 548 um2, the union-find engine and crossbar 281 um2, BP's weight path 241 um2
     - 1,401 um2
     - 60%
   * - East channel, rows 3 and 4, beside list 1 and the bitmap
     - 1,867 um2
     - Growth 548 um2, peeling's forest and bitmap side 183 um2, BP's weight path 241 um2
     - 1,238 um2
     - 66%
   * - South band
     - 2,264 um2
     - Peeling's mask assembly and correction stream 800 um2
     - 874 um2
     - 39%
   * - All
     - 14,297 um2
     -
     - 8,986 um2
     - 63%

The placer is not fenced, so these are the plan's figures and not bounds. The layout picture of each run shows where the units went, and the run records compare them with this table. The south band and the lower channels have room to spare, so BP and the ingest may spill into them while every region stays under 75%.

The union-find crossbar runs from the eight growth lanes, whose registers sit in both lower channels, to the four vertex banks of row 4, two of which face each channel. Its bank-side registers sit beside the vertex banks, so its whole-cycle wire crosses the centre pair (33.4 um) at most once.

Flow settings
-------------

Placement density
    At global placement the netlist, with its scan flops and port buffers, holds about 7,700 um2, 54% of the usable area. Repair and the tree then add about 17% (8,989 / 7,700). A target density of 0.64 lets each unit cluster beside its banks and still stays under 75% (0.64 x 1.17) where the units are densest after repair. Release 1.x placed at 0.62 with 36% of its free area used. At 70% utilisation the placement is also routability-driven, so that the placer spreads cells where its estimated congestion is high.

Clock tree
    The clock pin is at the middle of the north edge. The farthest sink, a vertex bank's clock pin in a south corner, is 68 + 205 = 273 um away in Manhattan distance, against 78 + 234 = 312 um in release 1.x, whose longest insertion delay was 325.6 ps (r11). The same LVT buffers, M5 wire estimate, skew bound of 50 ps and sink slew of 75 ps are kept, and the skew limit stays 80 ps. The three root gates of ``core_clk`` are placed at the centre of the flops and macro clock pins of their branch before the tree is built, legalised into the nearest free rows, instead of beside the clock pin: the ingest gate in the north band, the BP gate in the message rows and the back-end gate in the lower channels. Each gate still drives its whole branch as the first cell below the root, so gating stays at the root of the tree, and the trunk from the pin to each gate is the ungated part, as in release 1.x, where the tree builder moved each gate 60 to 175 um towards its registers. The back-end branch also holds 533 sequencer flops near the north band, so its longest path runs from the pin down to its gate and back up, about 300 to 325 um, no shorter than in release 1.x. The insertion delay is therefore expected near release 1.x's 325 ps, within the 350 ps limit and the 420 ps limit of ``axi_clk``, and the tree stage's report checks it. If it passes 350 ps, the gates go back beside the pin as in release 1.x. The divider's gate and the register storage gate stay where placement puts them, beside the register port.

Power grid
    The tile draws the same power as release 1.2 (62.5 mW at full activity in r11's IR analysis, of which the macros take 35.6 mW) on 76% of its area, and the standard cells fill 57% of the area outside the macros against 37% in r11, so the current of each rail and of each M5 and M6 strap in the logic rises by up to 1.55 times. r11's worst drop was 2.06% on VDD, at the 256x64 macros of the east column, and the same grid would reach about 2.7 to 3.2%, over the 3% limit at the upper end. The M8 and M9 mesh carries only supply, so its pitch is halved from 21.6 to 10.8 um: with the chip grid crossing every M9 strap of the tile every 43.2 um, as the feed points assume, each feed point serves half the area, and the M8 run from any point to the nearest M9 strap is halved. The integration notes state that assumption for the chip grid. The M5 and M6 straps stay at 5.4 um, three over each 256x64 macro, since they are signal layers in the channels. The M7 straps, which join M6 to the mesh, stay at 21.6 um, since M7 carries the clock tree and the long north to south signals. Sign-off's IR analysis of the first routed layout decides whether the M7 pitch must follow.

1 GHz grade
===========

Release 2.1 is release 2.0 with ``core_clk`` at 1,000 ps. A decoded window reaches the Pauli-frame tracker at the end of its cycle budget, so a shorter period shortens the chip's feed-forward. The function, outline, pins, supply straps and feed points are release 2.0's, so that integration can swap the views without new routing, and every other target of the specification holds. This section gives what changes and why. Figures named "r13" come from release 2.0's release run (run r13), and the path analysis below was made on r13's routed database and SS parasitics (run record r14).

Clocks and port timing
----------------------

.. list-table:: Clocks of the grade
   :header-rows: 1
   :widths: 22 18 60

   * - Clock
     - Period
     - Notes
   * - ``core_clk``
     - 1,000 ps
     - Uncertainty 33 ps setup and 8 ps hold
   * - ``axi_clk``
     - 2,000 ps
     - Every second ``core_clk`` pulse from the divider's gate, high for the first quarter, forwarded on ``axi_clk_out``
   * - ``core_clk`` in ``shift``
     - 10 ns
     - As in release 2.0

The port delays stay at the specification's values (section Port timing), because they are the neighbours' wire and clock-to-output, which do not scale with the clock. The syndrome ports keep 610 ps and the correction ports 445 ps, so their paths inside the tile lose the full 111 ps of the shorter period. The register port keeps 1,000 ps of a 2,000 ps period, and loses 222 ps. The scan ports are budgeted at half the core period (500 ps) in ``func``, and the resets are bounded at one period of the clock that samples them (1,000 and 2,000 ps). The grade's constraints stand in ``constraints/1ghz`` beside release 2.0's, arranged the same way.

.. list-table:: Figures that change with the period
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Release 2.0
     - Release 2.1
   * - Time inside the tile on a syndrome path (period less 33 ps and the port delay)
     - 468 ps
     - 357 ps
   * - The same on a correction path
     - 633 ps
     - 522 ps
   * - The same on a register-port path
     - 1,189 ps
     - 967 ps
   * - Find hop and edge-bank read-modify-write (period less 33 ps, the SRAM's 218 ps access and 50 ps setup)
     - 810 ps
     - 699 ps
   * - Shortest reset, 8 core or 4 register-port cycles
     - 8.9 ns
     - 8.0 ns
   * - Window time limit of 9,900 cycles
     - 11.0 us
     - 9.9 us
   * - Open-window spacing, 11 rounds of one qubit cycle (1 us)
     - 9,900 cycles
     - 11,000 cycles

Every cycle count of the specification stays. The SRAM figures rest on the macros' typical view under twice the cells' derate, so the find hop's and the edge bank's budgets are estimates. The testbench presents its rounds a fixed number of cycles apart (900, one qubit cycle at 900 MHz), so at 1,000 ps its stream runs 11% faster than the qubit cycle. That is a limit of the locked testbench, and it is listed with its reason in the testbench's pending list.

Paths short at 1,000 ps
-----------------------

r13's sign-off met setup at SS with +45.3 ps at 1,111 ps. Timed at 1,000 ps with the grade's constraints on the same database, 1,887 endpoints miss, the same 1,887 endpoints that have less than 111 ps of slack at 1,111 ps. The table sorts them by class, with the worst slack at 1,000 ps, the deepest logic (cells between the launching and the capturing register) and the longest wire (the half-perimeters of the path's nets).

.. list-table:: Endpoints of r13 that miss at 1,000 ps (SS, OCV and uncertainty in)
   :header-rows: 1
   :widths: 24 9 9 7 8 43

   * - Class
     - Endpoints
     - Worst
     - Depth
     - Wire
     - Worst path
   * - Sequencer cost and estimates
     - 58
     - -65.7 ps
     - 25
     - 125 um
     - ``ctrl.cost_list[0]`` to ``ctrl.used[16]``
   * - Edge bank read-modify-write
     - 278
     - -62.9 ps
     - 19
     - 285 um
     - Edge bank 1 read data to ``grow.probe_short_count[12]``
   * - Find hop
     - 280
     - -62.6 ps
     - 21
     - 303 um
     - ``grow.uf.size_a[0]`` to vertex bank 3 write data
   * - Peeling
     - 244
     - -62.3 ps
     - 24
     - 251 um
     - ``peel.lattice_det[7]`` to ``peel.lookup_qubit[6]``
   * - ``syn_valid`` to the ingest gate
     - 1
     - -61.9 ps
     - 4
     - 118 um
     - ``syn_valid`` to the enable of ``clkrst.ingest_gate``
   * - Ingest to the sequencer
     - 6
     - -60.0 ps
     - 20
     - 28 um
     - ``ingest.snap_events[2]`` to ``ctrl.likely_cost[16]``
   * - Growth lanes
     - 352
     - -57.5 ps
     - 25
     - 309 um
     - Lane 4 ``vertex[4]`` to ``lookup_slot_det[10]``
   * - BP lanes
     - 356
     - -57.4 ps
     - 27
     - 388 um
     - ``bp.tags[2][20]`` to lane 14 ``found_neighbour[4]``
   * - Sequencer to growth and peeling
     - 53
     - -57.0 ps
     - 23
     - 251 um
     - ``ctrl.win_h[3]`` to lane 0 ``lookup_slot_det[1]``
   * - ``corr_ready`` to peeling
     - 3
     - -55.5 ps
     - 10
     - 190 um
     - ``corr_ready`` to ``peel.phase[1]``
   * - Ingest
     - 35
     - -51.3 ps
     - 21
     - 200 um
     - ``ingest.snap_offset[1]`` to ``ingest.snap_events[9]``
   * - Crossbar
     - 142
     - -50.4 ps
     - 21
     - 201 um
     - ``grow.uf.xbar.bank_pointer[3]`` to ``grow.uf.xbar.out_data[34]``
   * - Boundary lists
     - 9
     - -46.4 ps
     - 13
     - 307 um
     - ``peel.back_state[2]`` to boundary list 0's address
   * - Syndrome inputs to ingest
     - 61
     - -41.2 ps
     - 7
     - 106 um
     - ``syn_valid`` to ``ingest.in_data[37]``
   * - Core reset
     - 9
     - -35.9 ps
     - 18
     - 547 um
     - ``clkrst.core_reset_sync.stage_q[1]`` to ``corr_valid``

Every class but the ingest gate's enable stops within 30 ps of the others, between -36 and -66 ps, with logic 10 to 27 cells deep. That is the mark of repair that was aimed at 1,111 ps and stopped once it met: r13's netlist was synthesised for 1,111 ps, and threshold recovery then moved every cell with 40 ps to spare to RVT, so 63,418 of its 66,800 cells are RVT. None of these classes is bound by a single structure that only RTL can shorten. The same analysis with every RVT cell of r13 swapped for its LVT twin, without any other change, leaves 34 endpoints below zero (worst -38.4 ps, total -344 ps): the ingest gate's enable (-38.4 ps), 21 BP lane ends (-24.9 ps), five sequencer estimates (-23.8 ps), six find-hop ends (-15.4 ps) and one peeling end (-9.1 ps).

The fix is therefore common to all classes. Synthesis runs at 1,000 ps, so that the BP tag fan-out (162 loads at synthesis) and the deep sums are built for the shorter period. Repair after the tree and at global route aims at 1,000 ps, and threshold recovery works to a leakage budget (below) that leaves LVT on every path that needs it. Two classes are inputs that must act in the cycle in which they arrive:

* ``syn_valid`` to the ingest gate. ``en_ingest`` is ``syn_valid`` or the ingest's own state, and it must open the gate in the cycle in which ``syn_valid`` arrives, because the input register and the stream's ready logic hang on the ingest branch. The gate checks its enable at its own clock pin, whose latency was 85.4 ps in r13, with a setup time of 41.1 ps, while the input's budget counts from the mean register clock (295.6 ps). The path is bound by its cells, not its wire: 165 ps in four cells (the port buffer, two inverters that it shares with the sequencer's stall logic, and a five-input OR), against 15 ps of wire delay. A gate placed nearer the clock pin would clock earlier and lose more than it gains in wire, so the gate keeps its place at the centre of its branch. Synthesis at 1,000 ps with the enable as a constraint, LVT and repair must bring the four cells to about 100 ps. If the first layout leaves this path short, the next step is a delay on the gate's clock pin only, which the enable's hold slack (+294.5 ps in r13 at SS) can pay for, within the skew limit, and then the move of the input register and the ready logic onto the free branch.
* ``corr_ready`` to ``peel.phase``. The correction pins are on the south edge, and peeling's phase register is placed with the rest of peeling. LVT and repair are planned to cover its 55.5 ps, and no other change is made unless the first layout shows this path short.

No RTL change is planned, so the function stays release 1.2's cycle for cycle and every register keeps its name. If a class still misses after the first layout, its fix is restructured logic inside the same stage, as a patch of its own applied after the window deadline's: the cost and estimate sums precomputed from the registers of the cycle before, a late-arriving select for ``corr_ready`` and for the find hop's forwarded pointer, and duplicated BP tag registers for each half of the lanes. A patch that keeps the register set is proved equal to release 1.2's patched RTL by equivalence. A patch that adds registers names each duplicate after its original, so that the equivalence check can pair them, and where registers move, every bench run must give the same cycle trace, masks and register reads as release 2.0's. Each such patch is reviewed before it is laid out.

Thresholds and the idle budget
------------------------------

Idle power must stay within 15% of full-load power at SS, from the testbench's activity at 1,000 ps. In r13 the busy window drew 5.626 mW and the idle window 0.388 mW at SS, of which 0.188 mW is standard-cell leakage and 0.200 mW is the switching and internal power of the branches that stay clocked while the stream is paused (the free branch and the register-port branch). Leakage does not scale with the clock. The free branches scale with it, and the gated branches scale with the rate of the stream. In a system with a qubit cycle of 1 us, rounds arrive every 1,000 cycles at 1 GHz, and the gated branches do the same work a round as in r13, so their power stays. The testbench presents a round every 900 cycles, so its busy window is 11% busier than that and its ratio reads lower. The budget is derived for 1 us rounds, the stricter case.

.. list-table:: Idle budget at 1,000 ps, from r13 at SS
   :header-rows: 1
   :widths: 55 20 25

   * - Term
     - Value
     - Source
   * - Idle switching and internal power, free branches
     - 0.222 mW
     - ``0.200 x 1.111``
   * - Busy switching and internal power, gated branches at 1 us rounds
     - 5.238 mW
     - ``5.626 - 0.188 - 0.200``
   * - Full-load power without leakage
     - 5.460 mW
     -
   * - Leakage ``L`` that meets 15%: ``0.222 + L <= 0.15 x (5.460 + L)``
     - 0.702 mW
     -
   * - Leakage that meets 12.75%, which holds back 15% of the idle budget for a larger tree and netlist
     - 0.543 mW
     -
   * - Leakage of r13
     - 0.188 mW
     -

In r13's idle window (with the workload's activity) an RVT logic cell leaks 0.9 nW at SS on average, an LVT one 6.7 nW and an SLVT one 50.2 nW, and an SLVT register 176 nW. The 0.355 mW between r13's leakage and the allowance therefore pays for about 7,200 SLVT logic cells (11% of the cells, inside the 35% limit) or about 61,000 LVT ones, where r13 holds 51,623 RVT logic cells. r13 with every RVT cell at LVT would leak about 0.56 mW, over the allowance. So the idle budget, not the SLVT rule, bounds the low thresholds, and LVT is affordable on most paths but not on all. Synthesis and repair may use all three thresholds. Threshold recovery then moves every cell that keeps 40 ps of setup margin to RVT (or an SLVT cell to LVT), as in release 2.0, and the stage fails if the standard-cell leakage that it computes is above its budget. Recovery computes leakage without the workload's activity, which read 143.4 uW on r13's final database against the 188 uW of the idle window, so the stage's budget is the allowance on that basis: ``543 x 143.4 / 188 = 414``, or 410 uW. The idle ratio itself is measured on the routed layout with the bench's activity (section Idle power).

Regions
-------

The grade is not fenced either. In run r12 the placer put the ingest and parts of BP outside the compact region table (in r13, 922 of BP's 3,500 um2 lie in the north band), and r13's worst path at 1,111 ps, 45.3 ps, is a sequencer sum over 21 um. Several long-wire classes above are register to register, though: the BP lanes (388 um from ``bp.tags``), the growth lanes (309 um), peeling (251 um) and the sequencer's reach into growth (251 um). Fences would not shorten those, because each of them starts at registers that feed both channels, and they would move the repair and clock buffers, which join no group, by up to the width of a channel in legalisation. The grade's region table is therefore written from its layout, by ``scripts/unit_regions.py`` from the final DEF, and states where each unit's cells lie. The run records give where the launching registers of the long classes were placed, and a duplicated BP tag register, if one is needed, gets a placement guide to its channel.

The table below is that of release 2.1's release layout, written by the script (region bounds as in section Compact floorplan: bands north of 187.2 um and south of 17.568 um, channel halves split at 102.672 um). BP fills the north band and both upper channels, the ingest sits in the lower west channel beside vertex bank 0, which its snapshot writes, growth with union-find along the east channel and in the south band, and peeling in the lower east channel and the south band. Every class of run r14 met at 1,000 ps with this placement, so no placement guide was needed.

.. list-table:: Standard-cell area by unit and region, run r16 (release 2.1) (um2)
   :header-rows: 1

   * - Unit
     - North band
     - West channel, rows 1 and 2
     - East channel, rows 1 and 2
     - West channel, rows 3 and 4
     - East channel, rows 3 and 4
     - South band
     - All
   * - bp
     - 1,358
     - 1,237
     - 750
     - 148
     - 47
     - 1
     - 3,541
   * - grow
     -
     -
     - 715
     - 8
     - 310
     - 419
     - 1,452
   * - ingest
     -
     - 3
     -
     - 884
     - 38
     - 98
     - 1,023
   * - peel
     -
     -
     -
     - 69
     - 502
     - 428
     - 1,000
   * - ctrl
     -
     - 126
     - 1
     - 153
     - 1
     - 255
     - 536
   * - repair buffers
     - 35
     - 81
     - 67
     - 62
     - 70
     - 51
     - 366
   * - top logic
     -
     - 8
     - 52
     - 23
     - 47
     - 89
     - 219
   * - axi_regs
     -
     - 200
     -
     - 5
     -
     -
     - 205
   * - g_edge_bank
     -
     -
     - 75
     - 24
     - 45
     -
     - 144
   * - g_vertex_bank
     -
     -
     -
     - 10
     - 57
     - 35
     - 101
   * - clock tree
     - 17
     - 15
     - 17
     - 19
     - 12
     - 13
     - 92
   * - hold buffers
     - 1
     - 5
     - 4
     - 16
     - 12
     - 4
     - 40
   * - g_message_bank
     - 2
     - 17
     - 21
     -
     -
     -
     - 40
   * - port buffers
     - 4
     - 5
     - 1
     -
     - 1
     - 8
     - 19
   * - g_list_bank
     -
     -
     -
     -
     - 12
     -
     - 12
   * - bitmap_bank
     -
     -
     -
     -
     - 7
     -
     - 7
   * - clkrst
     -
     - 2
     -
     - 2
     -
     -
     - 5
   * - All
     - 1,416
     - 1,698
     - 1,703
     - 1,423
     - 1,161
     - 1,401
     - 8,802

Clock tree and placement density
--------------------------------

The tree is release 2.0's: the same LVT buffers, M5 wire estimate, skew bound of 50 ps and sink slew of 75 ps, with each root gate at the centre of its branch. The period does not change the tree's length, so insertion is expected near r13's 314.4 ps on ``core_clk`` and 297.4 ps on ``axi_clk``, within 350 and 420 ps. r13's skew was 33.9 ps, under the builder's bound, so a tighter bound would buy no setup and would add delay buffers at early sinks, those of the free branch among them. The limit stays 80 ps.

The placement density stays 0.64. r13 grew from its placement to 76.1% at the end with no global-route overflow. The grade's standard cells are 0.9% larger at the floorplan stage (7,422.6 against 7,358.7 um2, 70.41% utilisation against 70.18%), and sizing for 1,000 ps is expected to add a few percent of cell area, which the rows beside the south band and the lower channels can take.

Other targets
-------------

Sign-off times setup and hold at SS, TT and FF in both modes, and measures static IR drop with the macros at the grade's full activity (2.222 mW per 256x64 and 1.334 mW per 256x32, 39.55 mW in all against 35.6 mW) and the standard cells' power at 1,000 ps. r13's worst drop was 1.30% on VDD and 1.06% on VSS. With the tile's current up by about 11%, the grade's drop is expected near 1.45% and 1.18%, well within 3%, so the grid stays. r13's hold buffers took 0.91% of the cell area. The grade's LVT cells shorten the fast corner's minimum paths, and hold repair at both corners is expected to stay within a few percent, under the 10% limit.

Attempts
--------

The first layout takes the settings above. Each try is judged at placement and global route, with the scan flops, clock gates, OCV and uncertainty in, and the next try takes every fix that the worst paths, the congestion map and the layout picture justify. If 1,000 ps is missed after three well-founded attempts, the miss is listed as pending with the best period that closes and the path that limits it, and the release goes on from the best routed database without being signed off.

Clock gating below the root gates
=================================

Release 2.2 is release 2.1 with clock gates that synthesis infers below the four root gates. Sixteen tiles share the control chip's cooling budget, and at 1,000 ps most of a tile's busy standard-cell power is clock: 12,232 flops hang on four root gates, so inside an open branch every register is clocked in every cycle and every register with an enable recirculates its value through a multiplexer. Release 2.2 takes release 2.1's RTL, constraints, outline, pins, supply straps and feed points, and its function cycle for cycle. A patch that removed the BP's unused SRAM reads was laid out and signed off, and is not applied (section SRAM accesses below). Figures named "r16" come from release 2.1's release run. The plan's measurements below were made with the workload's busy window at 1.0 ns (the target measurement's method, section Idle power) on a routed database of release 2.1's flow that an earlier build had left in the working build folder (md5 3d9edd81), whose busy and idle figures round to the same 6.34 and 0.463 mW as those of r16's database (md5 a3583ccb). The release's targets compare with r16's database.

Busy power of release 2.1
-------------------------

r16 spends 6.345 mW of standard-cell power at SS in the busy window. The registers take 3.79 mW and the clock tree 1.59 mW, so 85% of the figure is clock. The registers' share is nearly all clock-pin power, because the data of most registers changes in few cycles.

.. list-table:: r16 busy standard-cell power at SS by root branch, uW
   :header-rows: 1
   :widths: 20 12 14 16 14 12 12

   * - Branch
     - Cells
     - Registers
     - Clock tree and gates
     - Logic
     - Leakage
     - Total
   * - BP
     - 5,723
     - 2,069.6
     - 699.7
     - 0
     - 35.9
     - 2,805.2
   * - Back end
     - 4,309
     - 1,582.7
     - 741.9
     - 0
     - 33.6
     - 2,358.3
   * - Ingest
     - 2,233
     - 40.2
     - 16.5
     - 0
     - 13.0
     - 69.8
   * - Free and divider (``axi``, ``config``)
     - 454
     - 96.3
     - 127.7
     - 0
     - 3.0
     - 227.1
   * - Data logic
     - 53,534
     - 0
     - 0
     - 762.6
     - 122.2
     - 884.8
   * - All
     - 66,253
     - 3,788.9
     - 1,585.9
     - 762.6
     - 207.8
     - 6,345.2

The branch's registers and tree count in its row, and every other cell in the data logic's. The root branches are open in 30.7% (BP), 40.9% (back end) and 1.9% (ingest) of the window's 29,732 core cycles, so what a register costs scales with its branch's open share.

Enables and reach
-----------------

A trial synthesis of release 2.1's sources at 1,000 ps with clock gating inferred (at least 4 register bits behind one gate) put 5,331 of the 12,232 flops behind 471 new gates. The trial's netlist was simulated with the workload at 1.0 ns, and each new gate's enable was sampled at every core edge of the busy window. A gate saves in a cycle in which its root branch is open and its enable is low (closed). The saving of a register is its clock-pin internal power and its share of the leaf buffer that drives it, in the cycles in which its gate is closed. A gate costs what a root gate costs for its clock pin in the open cycles of its branch, 0.66 uW when always open. The estimate leaves out the tree's change above the new gates and the removed multiplexers (6.7 uW in all).

.. list-table:: Flops by root branch and the new gates' closed share (busy window)
   :header-rows: 1
   :widths: 16 10 10 14 10 10 14 16

   * - Branch
     - Flops
     - Gated
     - Enable, not gated
     - No enable
     - Gates
     - Branch open
     - Gates closed
   * - BP
     - 5,552
     - 1,104
     - 90
     - 4,358
     - 139
     - 30.7%
     - 23.9%
   * - Back end
     - 4,146
     - 2,787
     - 1,032
     - 327
     - 236
     - 40.9%
     - 40.3%
   * - Ingest
     - 2,130
     - 1,440
     - 288
     - 402
     - 96
     - 1.9%
     - 1.9%
   * - Free, divider
     - 404
     - 0
     - 390
     - 14
     - 0
     - 100%, 50%
     - None

.. list-table:: Estimated saving by unit (busy window, SS)
   :header-rows: 1
   :widths: 14 10 10 12 18 16 20

   * - Unit
     - Flops
     - Gated
     - Closed
     - Register and leaf power
     - Saving
     - Every holding cycle
   * - Growth and union-find
     - 2,018
     - 1,752
     - 40.4%
     - 1,073.7 uW
     - 814.7 uW
     - 1,009.0 uW
   * - Peeling
     - 1,533
     - 796
     - 40.1%
     - 820.3 uW
     - 370.6 uW
     - 768.1 uW
   * - BP
     - 5,552
     - 1,104
     - 23.9%
     - 2,697.4 uW
     - 288.3 uW
     - 1,754.7 uW
   * - Sequencer
     - 812
     - 239
     - 40.9%
     - 414.6 uW
     - 113.3 uW
     - 383.7 uW
   * - Ingest
     - 1,974
     - 1,440
     - 1.9%
     - 57.4 uW
     - 28.7 uW
     - 45.3 uW
   * - Register port, clocks
     - 343
     - 0
     - 0
     - 57.8 uW
     - 0
     - 49.6 uW
   * - All
     - 12,232
     - 5,331
     - 26.5%
     - 5,121.4 uW
     - 1,615.6 uW
     - 4,010.4 uW

The target needs 0.95 mW, 15% of r16's 6.344 mW. Growth, union-find and peeling alone give 1.19 mW, because their registers hold through most of the back end's open cycles (the union-find paths and probe queue, 352 flops, are closed in every open cycle of the window). The BP adds 0.29 mW and the sequencer 0.11 mW. The inferred gates reach 1.62 mW by the estimate, 1.7 times the target, so the rest covers what the estimate leaves out. The upper bound, every register gated alone in every open cycle in which its output does not change and at no cost, is 4.01 mW. The BP's delay lines (1,920 flops of ``line_v2c``, ``line_exists`` and ``line_boundary``) make most of the gap, since they shift in every open cycle and hold only where the words that they carry are equal, which no enable of the RTL shows.

SRAM accesses
-------------

The workload's busy window was simulated on the RTL with a monitor on every macro's pins, which compares each read word with a shadow copy of the macro. A read is unused when no register of the reading unit takes its data in the cycle in which it is valid, and a write is unchanged when the word equals what the macro holds.

.. list-table:: SRAM accesses in the busy window (release 2.1's RTL)
   :header-rows: 1
   :widths: 18 12 12 12 14 32

   * - Group
     - Reads
     - Unused
     - Writes
     - Unchanged
     - Wasted share, main source
   * - Message banks
     - 23,904
     - 8,154
     - 17,820
     - 1,158
     - 22.3%, BP partner words that no lane selects
   * - Edge banks
     - 921
     - 0
     - 3,277
     - 1,268
     - 30.2%, BP weight writes (1,255)
   * - Vertex banks
     - 10,267
     - 64
     - 2,073
     - 1,284
     - 10.9%, ingest snapshot writes (1,284)
   * - Boundary lists
     - 71
     - 0
     - 74
     - 6
     - 4.1%
   * - Peel bitmap
     - 400
     - 0
     - 796
     - 514
     - 43.0%, clear writes of words that hold zero

Four groups exceed 5%. A first trial patch removed the BP's unused partner reads by gating each message-bank enable with the lanes' lattice lookups in the cycle of the read, and passed every testbench run with the tile's outputs equal to release 2.1's in every cycle. Its enable path missed 1,000 ps by 64 ps in synthesis's estimate, the worst of the design, so a registered version (``eco/partner_reads``) was built instead, applied after release 1.2's patches to the same copy.

* Each BP lane looks up its edge a second time for the slot at stage 0, two stages before the read, keeping only the outputs that the partner select needs (whether the edge exists away from the boundary, and the two neighbour bits that pick the word). The results are registered, and at stage 1 they give the four window words that some lane of the slot selects.
* The read request is registered beside ``bank_ce`` with the unselected words marked, so each message-bank enable is the AND of two flops, and no lookup reaches a macro pin.
* The slot's direction and detector base shift unchanged from stage 0 to the read, and the window's ``rounds_held`` and ``open_end`` change only when no valid slot is in the pipeline, so the early lookup equals the lanes' own. A word that is not read is captured into the window but never selected by its slot, and every later read captures all four words again.
* The patch adds two assertions to the BP unit, which check this in every testbench run: each lane's early lookup equals the lane's own lookup two cycles later for every valid slot, and no lane selects a partner word whose bank was not read. Because several lanes of a slot mostly want the same word, a fault in one lane's early lookup seldom leaves a word unread that some lane selects, so the first assertion is the one that finds such faults.

The second lookup adds 3,627 cells, 56 flops and 186 cells of decoding (7% of the cells, 1.6% of synthesis's area), and synthesis's estimate misses 1,000 ps by 9 ps, against 44 ps without the patch, with no enable path among the worst. The estimate's misses close in layout. It removes all 8,154 unused partner reads, so the message banks' waste falls from 22.3% to 3.45%. The macros' Liberty views charge 1.345 pJ to every clock edge, enabled or not, and 0.013 pJ to a change on another pin, so the target measurement reads the message banks at 7.66 mW in the busy window before and after the patch. A real macro spends most of its energy on the access itself. At the full-rate figure of the IR analysis (2.222 mW a 256x64 macro at 1 GHz, 2.22 pJ an access) the saving would be about 0.6 mW, which is an estimate that no view of the kit can confirm. Every testbench run passes on the patched copy with the tile's outputs equal to the unpatched design's in every core cycle.

The registered version met every target in layout and passed every check of sign-off but one. Two of the drawn mutants fall in its early lookup (one lane's detector bit, one lane's neighbour bit). Each makes that lane ask for the wrong word or none, and since the lanes of a slot mostly ask for the same words, no word that a lane selects is left unread and no output of the locked testbench changes. Sign-off's mutant runs build the RTL without its assertions, so the assertions above, which fail on both mutants, do not count there, and the catch rate fell to 25 of 30 against the bar of 26 in both release runs with the patch. Release 2.2 therefore takes no RTL patch, and the message banks' unused reads stay with the other groups' waste. Each group is listed as open with its figures:

* Message banks (22.3%): the BP reads four window words for every partner read, and a word that no lane selects cannot be told from the lanes' lookups before the read without a second lookup, whose faults no output of the testbench shows.

* Peel bitmap (43.0%): the clear sweep writes zero into words that hold zero. Flags of clean words would be 256 flops on the back-end branch, which synthesis does not gate, about 0.1 mW of busy standard-cell power against about 23 uW of macro power at the same full-rate figure (1.334 pJ an access).
* Edge banks (30.2%): the BP writes weights without reading the edge banks, so an unchanged weight cannot be told without a copy of the words. The growth unit's 13 unchanged write-backs could be dropped, but only by a path from the read data to the enables that the RTL keeps out on purpose.
* Vertex banks (10.9%): the ingest snapshot writes could be told only by per-word flags that growth and peeling clear on the back-end clock while the ingest clock is gated.

The target measurement reports the macros' Liberty power by group beside the standard cells, and the SRAM access count (``scripts/sram_accesses.py``) their accesses.

Gates
-----

Synthesis infers the gates on register groups that share an enable. Each gate is an ``ICGx2_ASAP7_75t_L``, the root gates' cell, LVT like the tree. At least 4 register bits share a gate. A gate's clock pin loads the tree like 4.6 flop clock pins (2.13 against 0.46 fF), and its area (0.277 um2) equals about three hold multiplexers, so smaller groups keep their multiplexers. At the measured closed shares a gate pays for its own clock power from one or two flops. At most 16 bits hang on one gate, which drives its flops without a buffer below it (16 clock pins and their wire, about 10 fF, in 38 to 43 ps at SS) within the tree's sink slew of 75 ps. A larger group gets further gates on the same enable, each placed with its flops. Synthesis leaves a multiplexer on 47 bits in small groups and on 375 bits whose enable is late or untimed. A further 988 bits on the gated branches read their own output through logic that is no shared enable (per-bit holds, counters and masks that clear or set single bits), so synthesis sees no enable for them. The run record lists them by register group.

No gate is instanced in the RTL. The inferred gates reach 1.7 times the target, and a gate through ``ufd_clock_gate`` on whole units (growth and union-find apart from peeling) would stop registers that load in the cycles where they are now clocked, so it would need an RTL patch whose next-state functions differ from release 1.2's. 

The release's synthesis, with at most 16 bits behind a gate, gives 460 gates over the same 5,331 bits: 152 in growth and union-find, 136 in the BP, 96 in the ingest, 58 in peeling and 18 in the sequencer. The register port and the divider get none.

Enable timing
-------------

A gate's enable is timed to the rising edge at the gate's clock pin, with the gate's setup of 46 to 53 ps at SS. That pin is clocked earlier than the gate's flops by the gate's own delay (38 to 43 ps), so an enable has about 60 ps less than a data path that ends at the same flops, whose setup is 25 to 35 ps. At 1,000 ps, with 33 ps of uncertainty and the early derate of 5% on the gate's clock path (about 14 ps of r16's 290 ps), an enable launched at the mean clock arrival has about 855 ps less the launching flop's clock-to-output. Synthesis leaves the late enables with their multiplexers, and layout repairs the rest like any setup path. A gating check that still misses after repair at global route is mended in the next try by keeping that register group's multiplexer in synthesis, never by relaxing the check.

Placement and clock tree
------------------------

The placer puts each gate among its flops, since they share its output net. The tree builder balances the branches behind gates against the rest of the tree, counting the time behind each gate, so the flops behind a gate and the ungated flops of the same root branch are balanced at their clock pins, not at the gate's pin. Because a gate of 16 flops has about a leaf buffer's delay, the builder can drive it from one level higher than a leaf and add no stage. If it adds a stage instead, every flop of the branch comes about 40 ps later, insertion reaches about 344 ps against the limit of 350 ps, and the ports lose the same time (section Setup and hold). The SRAM clock pins keep their own buffer beside a leaf buffer that drives flops, never one that drives only gates, so they stay level with the flops.

The tree stage is judged before routing on these figures, each against its limit: insertion and skew per root branch with the SRAM pins in, the mean arrival of the gated and of the ungated flops of each branch, the mean register arrival against r16's (the port budgets count from it), and the port slacks of ``syn_valid``, ``syn_ready`` and the correction outputs. A try whose insertion exceeds 350 ps or whose skew exceeds 80 ps does not go on to routing.

Scan and test
-------------

Every new gate opens while ``scan_en`` or ``test_mode`` is high. Synthesis ties the gates' test enable low, and the scan stage of the layout drives them all from one OR of the two ports (``gate_test_enable_or``) on a net of its own. The OR reads the two ports' input buffers, so the trees of ``scan_en`` and ``test_mode`` gain one load each, and their worst slew (r16: 0.310 ns against 0.32 ns at SS) stays as it was. Case analysis makes the new net a constant in every mode, and repair leaves constant nets unbuffered unless it is told to buffer the nets of case-analysis ports. The placement's repair is told so, and it must build a tree on the new net too. Each try's placement is checked for that tree and for the net's worst slew, which must stay under 0.32 ns at SS, and the clock-tree stage holds its buffers from setup repair with the other case-analysis trees. Shift clocks every chain, since every gate is open, and chains still run through gated and ungated flops in placement order. Hold between them is repaired in ``shift`` as before. The root gates keep ``scan_en`` alone, as in release 2.1.

Resets
------

Every reset of the core is synchronous. Synthesis folds the reset into the enable of each gated register, so a gate is open in every cycle in which the reset is applied, and the root gates are open during a core reset as before. Each register that a reset clears therefore sees an edge within the shortest reset (section Resets), and the gates add no cycle of latency, since each gate's latch passes its enable in the cycle in which it is computed. The register port's registers get no new gate. The equivalence proofs start from 16 core cycles of both resets and compare every register afterwards, so a register that a gate kept from its reset fails them, and the sign-off's netlist simulations from random starts fail on it too.

Setup and hold
--------------

r16's worst setup path is ``syn_valid`` to the ingest root gate's enable (+29.4 ps at SS). The root gate stays, but the port's input delay counts from the mean register clock arrival, while the check is at the root gate's clock pin, so every picosecond by which the tree delays the registers comes off this path. A tree that adds a stage (about 40 ps) would leave it at about -14 ps, and the output ports (``syn_ready`` with 357 ps inside the tile, the corrections with 522 ps) would lose the same. The tree stage therefore reports the mean register arrival and these port slacks, and a try that moves the mean arrival by more than the path's margin does not go on. New gates in the ingest branch are clocked behind the root gate, later than its enable check, so enables from ``syn_valid`` have more time there.

Hold at FF was +5.1 ps in r16. With gated and ungated flops balanced at their pins within the builder's bound of 50 ps, the spread that hold repair meets stays at r16's, and hold buffers are expected near r16's 0.45% of cell area, under 10%. Where the builder leaves the flops behind a gate late against their launching flops or the SRAMs, hold repair pays for it in buffers, which the tree stage's report shows.

Constraints and proofs
----------------------

Release 2.2 takes the grade's constraints (``constraints/1ghz``) unchanged. Case analysis holds ``scan_en`` and ``test_mode`` low in ``func`` and high in ``shift``, so the new gates' test enable is low in ``func`` and high in ``shift`` with no new line. The timer takes each gate's enable check from the cell's Liberty. Equivalence proves the synthesised, placed and final netlists equal to release 1.2's patched RTL with both test inputs held low, because an open test enable clocks every register. The final netlist carries the test-enable OR and its buffers, the tree and the hold buffers, and its scan outputs are left out of the comparison. The sign-off's own equivalence checks prove clock gates as enables. If they cannot follow the inferred gates, the item stays open in a pending row whose reason starts with ``tool:``, and the project's equivalence proof of the final netlist stands in. The partner-read patch changed the message banks' enables on purpose, and the equivalence check of its netlist against release 1.2's RTL found exactly the eight message-bank enables different, so it was never proved.

Targets and attempts
--------------------

Release 2.2 has its own sign-off configuration (``signoff/ufd_tile_1ghz_lp.toml``, with the grade's limits), settings (``flow/settings/1ghz_lp.tcl``) and build folder (``build/1ghz_lp``). It runs the whole flow from synthesis at 1,000 ps to GDS with release 2.0's outline and pin map and no ECO stage.

.. list-table:: Targets of release 2.2 beside the grade's limits
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - Limit
     - Measured by
   * - Busy standard-cell power at SS
     - 5.39 mW, 15% below r16
     - Project script, workload at 1.0 ns
   * - Idle standard-cell power at SS
     - r16's 0.463 mW
     - Project script
   * - Idle over busy at SS
     - 15%
     - Project script
   * - Grade's limits, skew, insertion, SLVT, hold buffers, leakage
     - As release 2.1
     - Sign-off command and project script
   * - Outline, pins, straps and feed points
     - Release 2.0's abstract
     - Abstract comparison

The gates add leakage (0.03 uW each, about 14 uW), the removed multiplexers save about 12 uW at the data logic's mean leakage, and the test-enable tree adds its buffers, so the idle figure would sit at r16's without a margin. Threshold recovery therefore gets a leakage budget 10 uW below release 2.1's (400 uW on its basis), and the idle figure is read at the first placement and at every routed try. A lower busy figure raises the idle ratio, which r16 had at 7.3%. At 5.39 mW busy and 0.463 mW idle it would be 8.6%, within 15%. The baseline is r16's 6.344 mW as the target measurement prints it (6.343 mW truncated), and 5.39 mW is 85% of it.

Each try is judged at placement and at global route on the worst paths at SS with the gates, scan flops, OCV and uncertainty in, the power figure of the placed or routed design, the congestion map and the layout picture, and the next try takes every fix that these justify. If 5.39 mW is missed after three different, well-founded attempts (another gating structure or patch, not a swept setting), the miss stays listed with the best figure and what limits it, and the release goes on from the best database that meets every other target.



Results
-------

Six tries led to the release database (run records r18 to r22). The fifth carried the partner-read patch and passed every target, but its release runs failed the mutant bar (section SRAM accesses), and the sixth, the same settings without the patch, is release 2.2. The release run r22 built it again from a clean checkout. What the tries added to the plan:

* The tree builder puts a root buffer behind nearly every inferred gate. The buffers stay, moved to RVT after the tree is built, because trees built on the root nets alone were not balanced against each other (insertion 437 ps).
* Threshold recovery swaps flops too, and keeps a setup margin of 25 ps instead of 40 ps, because the idle figure stayed over release 2.1's with SLVT flops and logic leaking.
* The case-analysis trees are repaired on the global routes and their weak cells sized up, because repair leaves constant nets as placement built them and two of them broke the slew limit after routing.
* Each scan input drives its first flop through ``HB4xp67``, because the flow and sign-off count the input budget from different registers near the mean clock arrival and the scan inputs' paths missed hold at FF by up to 7 ps.

.. list-table:: Release 2.2 against release 2.1 (run r22, run r16 measured again with the same scripts)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Release 2.2
     - Release 2.1
   * - Busy standard-cell power, SS
     - 5.39 mW
     - 4.806 mW
     - 6.343 mW
   * - Idle standard-cell power, SS
     - 0.4634 mW
     - 0.430 mW
     - 0.4634 mW
   * - Idle over busy, SS
     - 15%
     - 8.94%
     - 7.31%
   * - Registers, clock tree and gates, logic, leakage (busy, SS)
     - reported
     - 2.499, 1.366, 0.747, 0.196 mW
     - 3.788, 1.587, 0.760, 0.209 mW
   * - Setup at SS, hold at FF (sign-off, ``func``)
     - met
     - +24.8, +3.8 ps
     - +29.4, +5.1 ps
   * - Skew, insertion on ``core_clk``
     - 80, 350 ps
     - 60.3, 340.8 ps
     - 26.7, 301.3 ps
   * - Hold buffers, SLVT cells
     - 10% of area, 35% of cells
     - 1.00%, 1.83%
     - 0.45%, 2.50%

The measured saving of 1.54 mW (24.2%) is less than the plan's estimate of 1.70 mW, because the buffers behind the gates still switch in every open cycle. The busy figure meets its target by 0.58 mW, the idle figure by 33 uW and insertion by 9.2 ps.

Spare cells and the metal revision
==================================

Release 2.3 is release 2.2 with spare cells and an ID register, so that a later fix to the tile can be a metal-only ECO on release 2.3's routed database. A fix that changes only the metal layers costs a few masks, and one that changes the base layers costs the whole set. The spares are placed and routed as part of the base, and the ID register's metal revision field is driven by tie cells that such an ECO can swap. Everything else is release 2.2's: outline, pins, straps, feed points, clock gating, constraints, and the function cycle for cycle apart from the new register. A metal-only ECO on this database is held by sign-off's frozen check with ``base_layers`` kept, so every cell that such a fix may need must already stand in the base. Figures named "r22" come from release 2.2's release run. The figures of this plan come from run r23, a trial layout of release 2.2's netlist and a first layout of release 2.3's with the spare stage below, made to size the plan before its review. The review's findings (design review, rows N1 to N11) changed the mix, the keep-out round the clock gates and the checks of the revision's ties, and every later try takes them.

ID register
-----------

The register port answers a read of 0x80 with the ID register (interface specification, section Register port). Bits 31 to 16 hold the design code 0x5546 and bits 15 to 8 the revision 0x23, both fixed in the RTL, bits 7 to 4 read 0, and bits 3 to 0 hold the metal revision, 0 in release 2.3. A write to 0x80 gets SLVERR, and every other address above 0x7C stays unlisted. The register is a patch of its own (``eco/id_register``), applied after release 1.2's patches to the same copy, and it adds one word to the read decode and nothing to the write decode, whose default already refuses a word that no register takes. No register, enable or response of release 2.2 changes. The bench's patch only adds checks, with one exception: the locked bench read 0x80 as an unlisted address, and that check now starts at 0x84, because 0x80 holds the ID.

Each metal revision bit comes from a pair of tie cells in the wrapper ``ufd_metal_rev``: a ``TIELOx1`` whose output the bit reads, and a ``TIEHIx1`` beside it whose output is left open. Synthesis keeps all eight cells as written, as it keeps the clock gates and SRAMs, because the synthesis script marks them not to be touched and the high cells would otherwise go as unread. Placement puts each low cell by the read multiplexer of its ``s_axi_rdata`` bit, and the spare stage puts its high cell against it in the same row. The stage marks both cells and the bit's net not to be touched before the first repair, because repair's tie handling could otherwise replace a low cell, and holds both in place after legalisation. A one-bit revision then cuts the bit's net from the low cell's output and joins it to the high cell's, 0.22 um away. Sign-off's frozen check with ``base_layers`` kept holds the cells and their places, fill included, and lets the wires change. Both outputs are M1 pins, and in release 2.3's database bit 0's net runs on M1 and M2 over 0.43 um. A trial on a copy of the routed database (run r27) moved bit 0 to its high cell with an incremental route: the router took M1, M2 and a 0.23 um jog on M3 with their vias, left no violation, and sign-off's frozen check with ``base_layers``, placement, pins and outline kept found no change but the one rerouted net.

A check of the final netlist (``scripts/metal_rev_check.py``) reads the ID through the register port in simulation, then moves each bit's net to its high cell in a copy of the netlist, as the ECO would, and reads 0x5546230F, and moves bit 0 alone and reads 0x55462301. A constant folded into the read multiplexer by synthesis or repair, which every other check would pass because the ID still reads 0, fails it. The ECO that changes the revision also patches ``ufd_metal_rev`` to read the high cell and the bench's expected ID, so that its equivalence proof and bench compare with the new value.

Spare mix
---------

A group's mix comes from the fixes that a register-port or control ECO brings, each as a count of two-input gates, complex gates, inverters or buffers and flops.

.. list-table:: Cells that a fix needs
   :header-rows: 1
   :widths: 40 15 15 15 15

   * - Fix
     - Two-input gates
     - AOI or OAI
     - Inverters or buffers
     - Flops
   * - A change to a 16-bit register (new load term, moved field)
     - 24
     - 0
     - 8
     - 4
   * - A changed word decode
     - 5
     - 0
     - 1
     - 0
   * - A changed response (SLVERR term, ready or valid)
     - 1
     - 2
     - 1
     - 0
   * - A buffer on a net that the ECO lengthens
     - 0
     - 0
     - 1
     - 0

A change to a 16-bit register takes a two-input gate a bit for the new select, eight more for the new condition and its spread to 16 bits, eight inverters or buffers to drive the select's fan-out and invert the terms, and up to four flops for a new control bit or a pipeline stage on the condition. A word decode of six address bits takes three NAND2 and two NOR2 gates and an inverter. A response takes an AOI21 or OAI21 to merge the new term and one more gate. A net that an ECO lengthens by 20 um of M2 and M3 needs one buffer (``BUFx4`` for a heavy load, ``BUFx2`` otherwise). Every group also holds a ``TIEHIx1`` and a ``TIELOx1`` for a changed constant.

.. list-table:: Mix of a group (``flow/settings/1ghz_spare_mix.tsv``), all RVT
   :header-rows: 1
   :widths: 40 15 15 30

   * - Cell
     - Base group
     - Control group
     - Serves
   * - ``NAND2xp5``, ``NOR2xp33``
     - 4, 4
     - 8, 8
     - Decodes, selects, conditions
   * - ``AOI21xp5``, ``OAI21xp5``, ``AOI22xp5``, ``OAI22xp5``
     - 1 each
     - 1, 1, 2, 1
     - Responses, two-way selects
   * - ``INVx1``, ``BUFx2``, ``BUFx4``
     - 2, 1, 1
     - 3, 1, 1
     - Inversions, fan-out, long nets
   * - ``SDFHx1`` (scan flop)
     - 1
     - 2
     - New state bits
   * - ``TIEHIx1``, ``TIELOx1``
     - 1, 1
     - 1, 1
     - Changed constants
   * - Cell area with the group's own tie cells
     - 1.68 um2
     - 2.68 um2
     -

A base group covers a changed decode, a changed response and a buffer within reach of every cell. Two control groups hold 32 two-input gates, 10 inverters or buffers and 4 flops, a 16-bit register change with its decode and a spare margin, so every register group of the register port and the sequencer gets two control groups within reach. A register group is the flops of one RTL register, named alike up to their last bit index (such as the 128 flops of ``axi_regs.priors_staging`` or the 32 of ``ctrl.st_cut``), and its place is the centroid of its flops. Distances are straight-line distances between cell centres, as the targets' "within 20 um" reads, so the Manhattan wire of an ECO can be up to 1.4 times as long. The spares are RVT, the lowest-leakage threshold, because they leak in every state, and a fix that needs more speed takes the ``x2`` or ``x4`` cells.

Placement
---------

The groups are created after global placement, in the placement stage (``flow/spares.tcl``), so that the grid can follow the placed units and clock gates. The stage first lists the free spots: a point every 1 um along every fourth row, at least 2 um from a row's end (so 3 um clear of a macro, its halo and the channel in front of its pins), and 4 um from the die edge, where the port buffers and the pin channels lie. A spot is clear of the clock gates' clusters if it lies outside the box of every inferred gate's flops grown by 0.5 um, and 1.5 um from a root gate or a gate whose flops spread wider than 10 um. Each group takes the nearest clear spot and falls back to any free spot only where no clear one lies within its radius. The stage puts base groups on a grid of 24 um (worst distance in an open square 17 um) at the spot nearest each grid point within 12 um. For each register group of ``axi_regs`` and ``ctrl``, in name order, it makes the nearest base groups within 12 um control groups, and adds control groups at the nearest free spot, until two lie within 12 um. Last, it adds base groups at the free spot nearest the farthest cell of the logic until every cell that global placement put on a row lies within 16 um of a centre. The radii stay 8 and 4 um under the targets' 20 um, because legalisation and repair move the logic round the groups.

In the trial of release 2.2's netlist (run r23) the first version of the stage made 67 groups: 44 on the grid, of which 11 became control groups, 16 added control groups, and 7 added base groups at the ends of the channels. With the review's keep-out and control mix, release 2.3's placement gets 69 groups (44 on the grid, 16 of them made control groups, 17 control groups added and 8 base groups added) with 1,674 spares and 309 tie cells of their own, and 38% of the free spots lie in the gates' clusters. The cells of a group are set out in three rows round its centre, and the first detailed placement legalises them with the logic. The stage then holds every spare, its tie cells and the revision pairs in place (``FIRM``, written as ``FIXED``), so that the later legalisations of the tree, repair and ECO stages move other cells round them.

Ties, flops and scan
--------------------

Every spare input is tied low through the group's own ``TIELOx1`` cells, at most 16 pins each, and every spare output is left open. A NAND2, NOR2, AOI, OAI or inverter with its inputs low holds its output high and a buffer holds it low, so no spare toggles. The spares other than the flops, the tie cells and their nets are marked not to be touched, so repair neither buffers nor removes them. The flops themselves are left free, because the tree builder stops at a flop that may not be touched, and the flops' ties have tie cells of their own, marked like the rest, so that repair cannot split them into a tie cell for every pin.

Each spare flop is an ``SDFHx1``, the scan flop of the chains, with D, SI, SE and CLK tied low, so it is not clocked and sits in no chain. The scan stage leaves the spares out when it stitches the chains. An ECO that uses a spare flop cuts its CLK from the tie net and joins it to the net of the nearest leaf buffer of the same root branch that drives ungated flops, or to the net behind the inferred gate of the register group that the new bit joins when it shares that group's enable. A leaf behind another group's gate would clock the new bit only when that group loads, which is a functional fault. The flop adds its clock pin of 0.46 fF and a stub of a few um (about 0.2 fF/um on M2 and M3) to a leaf that drives about 20 flops, which moves that leaf's arrival by about 1 ps at SS. The ECO times the leaf's flops again at SS and FF with the stub's parasitics, because release 2.2 left hold at FF 3.8 ps and insertion 9.2 ps from their limits. The used flop is clocked like its neighbours on that leaf, so its own paths are timed like theirs, and a hold miss on them is mended with a spare buffer. A new state bit with a load condition holds its value through a spare AOI22 or NAND pair, since an ungated leaf clocks it in every cycle.

Because the flop is a scan flop, the same ECO can stitch it into a chain in metal. It moves the next flop's SI to the new flop's QN and the new flop's SI to the previous flop's QN, and joins the new flop's SE to the nearest ``scan_en`` buffer, or the flop would load D while the chain shifts. The ``scan_en`` tree's worst slew was 0.310 ns against 0.32 ns at SS in release 2.1, so the ECO checks that net's slew and the new SI path's hold in ``shift``, and uses one of the eight chains of 764 flops, so that the chains stay balanced within one. A used spare flop that is not stitched has no scan access, and the faults of its own fan-in and fan-out cones can then be tested only through the chains' flops round it, so the ECO's record must give the cones and the coverage it loses.

Cost
----

The trial's 1,676 spare and tie cells took 128.5 um2, 1.50% of release 2.2's standard-cell area (8,564.5 um2 in r22), and with the review's larger control groups release 2.3's 1,983 take 148.9 um2, 1.71% of its own standard-cell area of 8,713.1 um2, within the targets' 1% to 3%. On the core of 27,998 um2 that is 0.53 points of utilisation. The spares leak 1.07 uW at SS in the trial's routed database, because every input is low, and they do not toggle, so they add no dynamic power. Busy power can rise only by their leakage and by what the moved logic costs. The idle figure has 33 uW of margin in r22 (0.430 against 0.4634 mW), so the spares do not endanger it. The release's leakage limit is 410 uW on recovery's basis, recovery's own budget stays at release 2.2's 400 uW, and r22's recovery ended at 171.5 uW. Each group adds about 37 short tie wires and no signal into the channels, so routing changes little, and the global route's congestion map and overflow of each try are read against r22's.

Clock tree and scan inputs
--------------------------

The spares are not sinks of the tree, so they cannot cost insertion or skew, except by moving the logic round them. r22 left insertion 9.2 ps under its limit of 350 ps and skew at 60.3 ps against release 2.1's 26.7 ps, so each try's tree stage is read per branch, for the gated and ungated flops apart, and a try whose insertion or skew is worse than r22's is not routed until the cause is known. The tree builder balances gated and free branches coarsely, and its bound of 50 ps is a limit that it meets loosely, so the plan keeps r22's tree settings and judges the spread of the gated flops' arrivals against the ungated ones in the tree report.

r22's scan inputs meet hold at FF through fixed ``HB4xp67`` cells. Run r21 put the misses down to the port reference, and a query of the flow's sessions confirms it with a different cause. Sign-off chooses the register nearest the mean clock arrival on the final parasitics, with one corner loaded, and counts an input's minimum delay from that register's early arrival. Each stage of the flow reads the constraints before its parasitics, so its reference register is chosen on other arrivals. On the routed database of a try with plain buffers at the scan inputs (run r24) the flow's reference arrived 181.7 ps at FF and sign-off's 168.3 ps, so the flow saw 16 ps of hold slack on ``scan_in[10]`` where sign-off found -0.5 ps. The flow therefore gives the scan inputs sign-off's reference by query (``flow/port_hold.tcl``): once the stage's parasitics are in, before hold repair at the tree and routing stages, it finds the register nearest the mean at the fast scene of each mode and adds a second minimum delay from its early arrival. Repair meets the tighter of the two budgets, and the constraints stay as they are. With that, a try with plain buffers met hold at sign-off (run r25), the flow's extracted view gives the scan inputs at least 8.2 ps at FF, and release 2.3 drops the fixed cells.

Measurement
-----------

The target measurement counts the spares by type in the final DEF against the mix, finds each of them at its place in the GDS and by name in the hand-off netlist, and reports the spares' area share, the worst and 95th-percentile distance from a cell of the logic to the nearest group centre, and the reach at each register group of the register port and the sequencer. It checks that every spare input is tied, every spare output is open, and no spare flop is clocked or in a chain, and it fails on release 2.2's database, which has no spares. The tree report that earlier tries ran on their own is part of the measurement.

Targets and attempts
--------------------

Release 2.3 has its own sign-off configuration (``signoff/ufd_tile_1ghz_spare.toml``, which includes the grade's limits), settings (``flow/settings/1ghz_spare.tcl``, release 2.2's with the spare stage), power targets (``flow/settings/1ghz_spare_targets.toml``) and build folder (``build/1ghz_spare``). It runs the whole flow from synthesis at 1,000 ps to GDS with release 2.0's outline and pin map and release 2.2's clock gating, and takes the grade's constraints by mode unchanged. Release 2.2's build, settings and database stay as they are.

.. list-table:: Targets of release 2.3 beside release 2.2's
   :header-rows: 1
   :widths: 44 28 28

   * - Target
     - Limit
     - Measured by
   * - Spare area
     - 1% to 3% of the standard-cell area
     - Project script
   * - Distance from a cell of the logic to a group centre
     - 20 um
     - Project script, worst and 95th percentile
   * - Reach at every register group of the register port and the sequencer, within 20 um
     - 24 two-input gates, 8 inverters or buffers, 4 flops
     - Project script
   * - Spares tied, open, unclocked, out of the chains, and in the DEF, GDS and hand-off netlist
     - Every spare
     - Project script
   * - Busy standard-cell power at SS
     - 4.95 mW, 3% above r22's 4.806 mW
     - Project script, workload at 1.0 ns
   * - Idle standard-cell power at SS, and idle over busy
     - 0.4634 mW, 15%
     - Project script
   * - Grade's limits, skew, insertion, SLVT, hold buffers, leakage, coverage, mutants, scan
     - As release 2.2
     - Sign-off command and project scripts
   * - Outline, pins, straps and feed points
     - Release 2.0's abstract
     - Abstract comparison

The equivalence proofs of the placed and final netlists compare them with the patched RTL with the spares in. The spares have no outputs in use and are no registers of the RTL, so the proofs see them as dead cells. If sign-off's own equivalence checks cannot take the open spares, the item stays open in a pending row whose reason starts with ``tool:``, and the project's proof stands in.

Each try is judged at placement and at global route on the worst paths at SS, the power figure, the spares' distances and reach, the congestion map and the layout picture, and the next try takes every fix that these justify. If a target is missed after three different, well-founded attempts, the miss stays listed with the best figure and what limits it, and the release goes on from the best database that meets every other target.

Results
-------

Five tries led to the release database (run records r23 to r26). The release runs r27 built it again from clean checkouts, and sign-off passed with the release bars. What the tries added to the plan:

* The control groups hold 8 NAND2, 8 NOR2, 2 AOI22 and 3 inverters, and the groups keep out of the inferred gates' clusters (review rows N6 and N9).
* The scan inputs take plain buffers, and the flow repairs their hold from sign-off's reference register, found once the parasitics are in (section Clock tree and scan inputs).
* The tree may take ``BUFx16f`` and ``BUFx24``, and an SRAM's clock buffer stands by its leaf when that leaf is more than 20 um from the pin. With release 2.2's tree the spares' layout built one level more, and insertion reached 355.5 ps (run r26).
* The metal revision's high tie cells lose the load-free nets that synthesis gives them, so their outputs are open.

.. list-table:: Release 2.3 against release 2.2 (run r27, run r22 measured again with the same scripts)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Target
     - Release 2.3
     - Release 2.2
   * - Spares, area share
     - 1% to 3%
     - 1,674 in 69 groups, 1.71%
     - none
   * - Distance to a group centre, worst and 95th percentile
     - 20 um
     - 16.5, 12.6 um
     - none
   * - Least reach at a register group (two-input, inverters or buffers, flops)
     - 24, 8, 4
     - register port 57, 20, 6; sequencer 32, 10, 4
     - none
   * - Busy standard-cell power, SS
     - 4.95 mW
     - 4.806 mW
     - 4.806 mW
   * - Idle standard-cell power, SS
     - 0.4634 mW
     - 0.439 mW
     - 0.430 mW
   * - Setup at SS, hold at FF (sign-off, ``func``)
     - met
     - +22.2, +0.9 ps
     - +24.8, +3.8 ps
   * - Skew, insertion on ``core_clk``
     - 80, 350 ps
     - 67.3, 339.6 ps
     - 60.3, 340.8 ps

Busy power is release 2.2's to within 1 uW by kind of cell: the larger tree buffers add 52 uW in the tree and gates, and the logic takes 49 uW less on a placement in which the register port and the sequencer moved. The logic's share was not traced further. The spares leak 1.1 uW and do not toggle. Idle power rose by 9 uW, 8 uW of it in the tree's larger buffers on the free branch. Hold at FF is the thinnest margin, +0.9 ps on a scan path from growth into the sequencer, and the ingest and BP branches now reach their flops 40 and 28 ps before the back end, which takes skew 7 ps over release 2.2's. The register port and the sequencer were placed in the north-west corner by the register storage gate, where release 2.2 had them in the west channel, so the register port's outputs reach the west pins over a longer way. The slowest, ``s_axi_arready``, reaches its pin 794 ps after the register port's clock edge at SS, within its budget at sign-off, and the hand-off models' single clock-to-output now lies up to 340 ps over its shortest path at SS (``tb/pending``, handoff_output_hold).

Pending window during a snapshot
================================

Release 2.4 is release 2.3 with one mend in the ingest. An open window that becomes pending while the previous window's snapshot still runs was hidden from STATUS bit 1 until the snapshot ended, up to 168 cycles, because the open-window trigger was masked for the whole snapshot. The mask is needed only while the snapshot has not yet freed the committed rounds of the window that it copies, since until then those rounds are still in the count of rounds held (section Window and ingest). The mend masks the trigger only then, when ``snap_active`` is set and ``snap_round`` is below ``snap_commit``. The ingest's pending signal feeds the sequencer's window take, STATUS bit 1, the ingest's busy term and the ingest gate's enable, and the mend changes it at its source, so all four see the same condition. The sequencer takes a window only when it is idle or a decode ends, never during a snapshot, and the busy term and the gate's enable also hold the snapshot itself, so the function changes at STATUS bit 1 alone. The windows, masks and counters are release 2.3's. The ID register's revision becomes 0x24, so the ID reads 0x55462400.

The mend is a patch of its own (``eco/pending_window``), applied after release 2.3's patches to the same copy. Its bench patch adds a check that sends a closing shot of 12 rounds and then 22 rounds of the next shot back to back, reads STATUS over and over, and expects bit 1 from three cycles after the 22nd round is taken, within the snapshot, until the open window is taken. It runs behind the bench's ``singles`` run, since sign-off takes at most 12 bench runs. It fails on release 2.3's RTL, where STATUS reads 0x1 through the snapshot, and passes with the mend.

Release 2.3 was built so that such a fix could be a metal-only ECO on its routed database, and one was tried first (run r28). Sixteen spare gates of two control groups beside the snapshot's registers formed the borrow chain of ``snap_round - snap_commit`` and the holding term, and the pending gate's snapshot input moved to that term, with every cell in place and no routing violation. In random simulation the result matched the patched netlist at every endpoint, but the chain put about 570 ps in front of the sequencer's window-take paths, which had 24 ps in hand, and setup missed by 341 ps at SS. The false paths through the chain, which the sequencer cannot use during a snapshot, would need exceptions with a proof, and a registered holding term would need a spare flop on a clock leaf, a new register in the RTL and a scan chain change. Neither was built. Release 2.4 is instead laid out anew from the patched RTL with release 2.3's settings, spare mix, outline and pins (``signoff/ufd_tile_1ghz_mend.toml``, ``build/1ghz_mend``), and its spares stand at new places. The trial's ECO script (``flow/eco_metal.tcl``) and edit list (``eco/pending_window/metal.txt``) stay in the repository, outside the build. They ran at commit 0613d8e with ``make metal-gds``.

Release 2.4's flow differs from release 2.3's in three places, each with its cause from the layouts of run r28.

* Placement starts from release 2.3's registers. The mend's netlist has 56,368 cells against release 2.3's 56,164, and placed from scratch it took another arrangement of the units, with the ingest by the north edge and the register port and the sequencer in the west channel. That layout had 7.7% more wire than release 2.3's and 4.986 mW of busy power at SS, over the bar of 4.95 mW, and the sequencer's register group ``ctrl.win_h`` stood by itself at the growth unit with too few spares near it. Every register found by name in release 2.3's placement (all 12,232) is held there through global placement and freed for legalisation, which gives back release 2.3's arrangement and wire at placement (390,496 against 390,597 um).
* The test-enable trees' delay cells are sized up like their buffers on the global routes (``flow/settings/1ghz_mend.tcl``), because with the held registers a one-finger delay cell drove a clock gate 53 um away at 0.333 ns, over the limit of 0.32 ns.
* A stage after threshold recovery (``flow/clock_fixes.tcl``) moves every register clock pin whose slew passes 50 ps at the slow corner on the routed wires to the nearest leaf buffer of the same root, below the same gate, and routes both leaves again, because placement can leave a register far from the other sinks of its leaf, and its clock pin then misses sign-off's clock-pin slew of 60 ps at TT. The first layout had one such flop, 40 um from its leaf's other sinks with 62.5 ps at TT, and every other register clock pin read 39 ps or less. The stage also gives the forwarded clock ``axi_clk_out`` the RVT twin of its LVT port buffer where it keeps less than 1 ps over its hold in shift mode at FF, timed as sign-off does against the register nearest the mean clock arrival with the constraints' hold uncertainty. With the held registers it kept -0.5 ps, and +2.7 ps with the RVT buffer.

Sign-off passed release 2.4 with every target met (run r28): setup +26.4 ps at SS, hold +3.1 ps at FF (``axi_clk_out`` in shift mode), skew 72.9 ps, insertion 342.0 ps, busy standard-cell power at SS 4.918 mW against release 2.3's 4.806 mW and the bar of 4.95 mW, and at least 32 two-input gates, 10 inverters or buffers and 4 flops among the spares within 20 um of every register group of the sequencer. The first layout from scratch, which sign-off also passed, is not the release.

Targets
=======

Every target holds at SS, 0.63 V, 100 C with 5% OCV, hold also at FF, in both modes. The sign-off command measures timing, IR drop and the window time against the locked limits, and the project's own scripts measure the rest. No target has been measured yet.

.. list-table:: Targets
   :header-rows: 1
   :widths: 40 30 30

   * - Target
     - Limit
     - Measured by
   * - Setup and hold
     - Met in ``func`` and ``shift``
     - Sign-off command
   * - Static IR drop
     - 3% per rail
     - Sign-off command
   * - Window time (``FIGURE window_cycles``)
     - 9,900 cycles
     - Testbench workload run, sign-off command
   * - SLVT share
     - 35% of cells
     - Project script
   * - Skew within ``core_clk``
     - 80 ps
     - Project script
   * - Insertion delay
     - 350 ps, 420 ps on ``axi_clk``
     - Project script, per macro group and gated branch
   * - Hold buffers
     - Under 10% of cell area
     - Project script
   * - Idle standard-cell power
     - 15% of full-load power
     - Project script, testbench activity
   * - Utilisation
     - 53% at the floorplan stage
     - Floorplan check

Idle power
----------

The idle power target compares two windows of the testbench's workload run (``+test=workload``) on the routed netlist, both with the design's own activity and the extracted parasitics at SS. Each term is the standard-cell power of its window, so the SRAM macros are in neither. The bench prints the window bounds as ``FIGURE`` lines, in whole nanoseconds rounded inward, and the sign-off power stage takes the same busy window.

.. list-table:: Power windows of the workload run
   :header-rows: 1
   :widths: 20 40 40

   * - Window
     - Starts
     - Ends
   * - Busy (``busy_start_ns``, ``busy_end_ns``)
     - When the round that triggers the first open window is accepted
     - When the round that triggers the last open window of the first run of open windows is accepted, so the window covers whole periods of the open-window schedule (ingest, decode and masks)
   * - Idle (``idle_start_ns``, ``idle_end_ns``)
     - 100 core cycles after the stream's final register reads, which follow the last mask by at least 200 cycles
     - 2,000 core cycles later, with the syndrome stream paused, no masks and no register-port traffic

The ratio is the idle figure over the busy figure at SS, and it must not exceed 15%. The TT figure is reported beside it for reference. The measurement script also writes the idle power of each unit, clock branch and threshold class into ``idle_power.txt`` in its output folder, so that you can see what still toggles while the stream is paused. The bench must pass on the netlist, or no ratio is given.
