Malaga-SRR plan
===============

Malaga-SRR is the state capture and replay unit of a tile-based mobile GPU. During binning it takes the command processor's stream, stores one copy of every distinct version of the 32 state blocks, and records for each bin the chain of draws that touch it. During replay six engines walk those chains for the tiles that their shader cores request, and send each core only the state blocks that changed since the last draw that it saw. The block also carries the L2 read-return bus across itself in two register stages.

It is one flat block in ASAP7, closed at 851 ps (1.175 GHz) at the SS corner (0.63 V, 100 C), with 84,283 cells after synthesis of the RTL of d66a6b0 (first estimated at about 85,000, run r28) and 25 SRAM macros. This plan is the block's specification together with its floorplan and clocking. What is visible at the ports is specified in :doc:`interface`, and the protocol decisions that model checking settled are in :doc:`protocol_model`.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - Unit
     - Function
     - Macros
   * - ``capture``
     - Input port, record parser, configuration table (4 entries), pass registers, state store with merge, dirty and current-slot bits, compaction of one dirty block per cycle, draw numbering, link and draw overflow, reset and header sweeps
     - state store: 1 x fakeram7_64x256
   * - ``dictionary``
     - Bucket hash, index lookup, candidate compare, hit or allocation, write queue with forwarding, current reference vector (32 x 10 bits), pass counters
     - index: 4 x fakeram7_256x32
   * - ``block_store``
     - Four banks of 256 versions x 256 bits, one arbiter per bank, bank registers, return crossbar of two lanes to each of six engines, and the dictionary's read path
     - 8 x fakeram_256x128
   * - ``bin_writer``
     - Reference-vector store, link allocation and per-bin chains, table read ports for the engines
     - reference store: 3 x fakeram_256x128; link pool: 8 x fakeram7_256x32; heads: 1 x fakeram7_256x32
   * - ``replay_walk`` (x6)
     - Tile request port, chain walk, sent vector, changed mask, draw tokens, block fetches on two lanes
     - none
   * - ``replay_out`` (x6)
     - Prefetch buffer of ``PREFETCH_DEPTH`` x 256 bits with slot reservation and two fill lanes, output sequencer, core-link register with skid stage
     - none
   * - ``status``
     - Status record and completion response, replay open and idle tracking
     - none
   * - ``passthrough``
     - L2 read return, 577 bits, two register stages on ``fabric_clk``
     - none
   * - ``reset_ctrl``
     - Core reset pipeline and port-open register
     - none

Each SRAM type has a wrapper (``sram_64x256``, ``sram_256x32``, ``sram_256x128``), and every clock gate is a ``clock_gate`` wrapper around the ASAP7 ICG cell. The macro count is 1 + 4 + 8 + 3 + 8 + 1 = 25, at every prefetch depth.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Words x bits
     - Address
     - Entry
   * - State store
     - 64 x 256
     - {slot, block}
     - one block; the current-slot and dirty bits of each block are flops
   * - Index
     - 1,024 x 32
     - macro = bucket[1:0], word = bucket[9:2]
     - [31] valid, [9:0] version
   * - Block store
     - 1,024 x 256
     - bank = v[1:0] ^ v[3:2] ^ v[5:4] ^ v[7:6] ^ v[9:8], word = v[9:2]
     - one block, low half in ``u_low``, high half in ``u_high``
   * - Reference store
     - 256 x 320
     - draw
     - 32 versions of 10 bits, over three macros (128 + 128 + 64 bits used)
   * - Link pool
     - 2,048 x 32
     - macro = link[2:0], word = link[10:3]
     - [7:0] draw, [18:8] next, [19] last
   * - Heads
     - 256 x 32
     - bin
     - [31] valid, [10:0] head, other bits zero

The bank function is one-to-one with the word address, because v[1:0] can be recovered from the bank and v[9:2]. It spreads the power-of-two strides of ascending allocation over all four banks, which a plain v[1:0] does not (draws that change blocks 4, 8 and 12 would otherwise land in one bank).

Bin writer
----------

The bin writer takes one covered bin per cycle. Each bin's tail state (a valid bit, the tail link and the tail's draw, 20 bits) is held in registers, 256 entries in all, because a read and a write of a single-port table for every bin would cost two cycles a bin. The heads macro (``u_heads``) keeps only the heads, which replay reads as before.

A draw is taken with its rectangle, and the bins are walked in ascending order, one a cycle. In each step the bin's tail entry is read, and at the clock edge that ends the step it is overwritten with the new link and the draw. The next bin, also the first bin of the next draw, therefore reads the updated entry, and no forwarding is needed. The step also loads a write stage, which issues in the next cycle:

- the new link's word, ``{last = 1, next = 0, draw}``, at the new link,
- if the bin had no tail, the heads word ``{valid = 1, head = new link}``,
- if it had one, the old tail's word rewritten as ``{last = 0, next = new link, tail draw}``. The tail's draw comes from the entry, so the old word is never read.

The new link and the old tail can fall in the same link-pool macro (consecutive full-grid draws put every old tail in the new link's macro). Each macro therefore has a one-entry buffer for tail writes and takes at most one write a cycle, in this order: the new link, then the buffered write, then a tail write from the write stage. A tail write that loses goes into the buffer, which can drain and take the next write in the same cycle. New links advance through the eight macros one per step, so a buffer normally drains in the cycle after it is loaded.

A buffer stays full only while the tails of consecutive steps keep landing in its macro. If the buffer of the macro that the next new link will use would still hold a write at the next clock edge, the step waits one cycle, in which every buffer drains, because that cycle issues no new link. This is decided from the write stage and the buffers alone, never from the tail read. A wait needs the tails of at least nine consecutive steps in one macro (for example a one-bin-wide column drawn over a wider rectangle whose rows are a multiple of eight links apart), and at most one falls in every eight steps. Full-grid draws, repeated or not, never wait. A wait holds every part of the step: the tail entry, the write stage, the link counter and the hand-over of the next draw.

The next draw is taken in the cycle of the last step of the one before, so binning takes one cycle per covered bin, plus any waits, and a draw that covers no bin takes one cycle. The tail entries' valid bits are cleared at a core reset and when a pass header is taken (never at its word 0, which can arrive while the last pass is still being binned), and the header sweep still clears the heads. The writer is idle, for completion and the next header, only when no draw is held, the write stage is empty and every buffer has drained. Replay never overlaps binning, so the engines' table reads meet no binning write.

The tails move out of the heads-and-tails macro because the capture rate of one block per cycle needs binning at one bin per cycle on the workload, and a single-port table gives one access a cycle. The block keeps its 25 macros, and the 256 x 32 macro keeps the heads. The 5,120 tail flops and their read multiplexer add about 2,500 um2 of cells, which the outline fixed at RTL freeze takes at a higher starting utilization (see `Floorplan`_).

Throughput and latency
----------------------

A draw token with c changed blocks is 2c + 3 words, so an engine that sends one word per cycle needs c / (2c + 3) block reads per cycle, at most 0.48 for large c and 0.33 for c = 3, and 1 / (2c + 3) reference reads, at most 1/9. Six engines therefore need at most 2.9 of the four bank reads and 0.67 of the one reference-store read per cycle. Each bank grants one read per cycle, and one read serves every engine waiting on the same version.

Each engine presents up to two fetches at once, in any banks (see `Replay fetch`_). While all six engines have both lanes loaded with versions of random banks, a bank has no request only when none of the twelve fetches lies in it, with probability (3/4)^12, so the banks could serve up to 4 x (1 - (3/4)^12) = 3.87 reads per cycle. A lane stays loaded only until its fetch is granted, however. When an engine's older fetch waits, its younger one can be granted once, and the engine then loads nothing until the older one is granted, because the next slot belongs to the older fetch's lane. Under saturation an engine therefore falls back towards one fetch outstanding, which gave 3.29 reads per cycle in release 1.0 (1 - (3/4)^6 of each bank), too close to 2.9 when all six engines start tokens of many blocks together. The rate is held by the two lanes, the start hold of `Replay fetch`_ and the buffer's depth together, and the six-engine case of the bench measures it (see the table in `Replay fetch`_).

The request-to-first-word latency is set by registered stages: request (0), heads read (1), heads word (2), link read (3), link word (4), reference read (5), reference word (6), compare and token (7), token in the output register (8), so the first word is transferred at edge 9 with ``tready`` high. Arbiters grant in the cycle of the request, so an uncontended read adds no cycle.

Each engine holds one queued request and walks it while the current tile drains, and the walk runs at least one draw ahead of the output, so tile boundaries cost no output cycle. The prefetch buffer covers the two-cycle fetch latency and bank contention. At 1 entry every fetch waits for the previous block to be sent, and bank conflicts stall words.

Replay fetch
~~~~~~~~~~~~

The walk picks the changed blocks of a draw in ascending block order and stages their versions, in bank form, two ahead. It has two fetch ports, lane 0 and lane 1, each holding one version and its valid bit. The prefetch buffer's slots are reserved in token order by a reserve pointer, and slot i belongs to lane i mod 2. The walk loads the staged version into the port of the lane of the next slot, which reserves that slot, when all of these hold in the cycle:

- a slot is free after this cycle's free (fewer than ``PREFETCH_DEPTH`` slots reserved, or a block leaves the buffer in this cycle),
- the lane's port is empty or granted in this cycle.

Both ports of an engine can therefore wait on one bank, as consecutive blocks of a token often do (versions 7 and 8 are both in bank 2). Each bank's arbiter is a round robin over the engines, and an engine requests a bank while either of its ports waits on it. When the granted engine has both ports waiting there, its older fetch goes first. That is the fetch of the slot two before the reserve pointer, except at an odd depth with the pointer at slot 1. The last slot and slot 0 both belong to lane 0 there, so slot 0's version is loaded only once the last slot's fetch is granted, and the older fetch is lane 1's. The pointer then stays on the engine for one more grant, so that its other port is served next. A register of the arbiter records that its last grant kept the pointer, and the pointer is kept only when it is clear, so an engine takes at most two grants of a bank in a row, and a run of one bank in a token is read at two blocks per turn of the round robin. Both rules read only registers (the ports' versions, the reserve pointer and the arbiter's flag), so no grant passes through them. With an odd depth the last slot and slot 0 both belong to lane 0, so at the wrap the version for slot 0 waits until lane 0's fetch is granted, which serializes two fetches once per turn of the buffer. The depth of 6 has no such wrap. At depth 1 only lane 0 is used.

A bank's grant goes to one port, and its read serves every port of every engine that waits on the same version, the granted engine's other port included. A port holds one version, so a lane takes at most one grant in a cycle, and an engine can take two grants in one cycle, one on each lane. Each lane has its own return path: two edges after the grant, the lane's bank select picks the bank register, and the block is written into the lane's next slot. A lane's fetches are granted in the order of its slots because its port holds one fetch at a time, and their returns come back in that order after a fixed latency, so each lane's fill pointer steps through the lane's slots in turn. The two lanes can return out of order with each other, and the buffer is read in slot order, a slot being sent only once it is filled. The block store's return crossbar is thus two 256-bit paths to each engine, 12 in all.

A core reset clears both ports, both lanes' return registers, and the buffer's pointers, count and filled bits, so a fetch in flight is dropped. The walk has no version to fetch until a tile request has reached the reference read, so no fetch can be made in the first cycles after a core reset.

Six engines that start their streams together still ask for more than the banks give for the first cycles, because each loads one fetch per cycle while it sends one block every two cycles: up to six requests per cycle against four banks, and a fetch can lose up to five grants at its bank. When no block word has been sent since the link's last cycle without a word, the output therefore holds a token's mask word until the buffer holds the token's first four blocks, or all of them when the token has fewer or the buffer is shallower. The four blocks give eight words of cover before the first block word, and from then on the engine asks for 0.48 reads per cycle. The first-word latency is unchanged, since the kind and field words are not held, and a token inside a running stream is never held. With a hold of three blocks, one block word of the ECO revision's six-engine case still came a cycle late, because its bank priority lets engines with empty buffers go first at the start.

The six-engine rate depends on the buffer's depth as follows, from the bench's ``review`` and ``workload`` runs on RTL that differs only in ``PREFETCH_DEPTH`` (run r28). The late words were counted in the six-engine case file, up to 60.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``PREFETCH_DEPTH``
     - Block words late, six-engine case
     - Workload run
   * - 1
     - more than 60
     - fails, one engine alone sends 0.561 words per cycle
   * - 2
     - more than 60
     - fails, one engine alone sends 0.888 words per cycle
   * - 4
     - more than 60
     - fails, one engine of six sends 1,424 words in 1,426 cycles
   * - 6
     - 2, in segment 38
     - passes, 1.000 words per cycle
   * - 7
     - 3, in segment 36
     - passes, 1.000 words per cycle

The depth is 6, the size that comes nearest the first estimate (see `Size estimate`_).

The dictionary's reads go before the engines at every bank, as in release 1.0. Replay never overlaps a dictionary read, because a header is taken only when every engine is idle and a pass completes only after the dictionary's queues have drained.


The dictionary runs one lookup per cycle. Same-bucket and same-version hazards are forwarded from the pipeline registers and from the write queue, which holds the index and block-store writes of misses until their macro has a cycle without a read. The queue is sized so that a draw of 32 misses never stalls capture, and a pass completes only after it has drained.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Registers
   * - ``clk``
     - 851 ps
     - everything but the pass-through
   * - ``fabric_clk``
     - 952 ps
     - the 1,154 pass-through flops

The two clocks are asynchronous and no signal crosses between them. In scan shift both run at 10 ns.

Resets are synchronous and active low, because no ASAP7 scan flop has an asynchronous reset. The pass-through's two valid flops and every port handshake flop take their reset pin through one gate. Inside the core, ``rst_n`` passes two register stages before it resets the control logic, and a port-open register keeps every core port closed until the last stage has released. The exact edges are in :doc:`interface`.

Every flop is a scan flop on one of 18 chains: 16 on ``clk`` and 2 on ``fabric_clk``, so that no chain mixes clocks. Every multi-bit register with an enable sits behind a ``clock_gate`` whose test enable is ``scan_en``.

The chains of one clock hold equal numbers of flops. The wire from each scan pin to its chain's end may be at most 60 um longer than the way in from the west edge to the chain's westmost flop. Because macros fill the south-west of the core, a chain is not cut from one band of the core alone. Each chain takes about an equal share of its clock's flops near the west edge, starts and ends among them, and takes the rest of its flops from a band east of them, from south to north. The scan pins of the core chains therefore lie on the west edge in chain order, from about 90 um to 230 um above its south end, and those of the fabric chains lie at its two ends.

Port budgets
------------

Every port is registered at the block edge. The budgets below are the outside delays, counted from the mean clock arrival at the block's registers.

.. list-table::
   :header-rows: 1

   * - Interface
     - Edge
     - Outside delay
     - Left inside the block (851 or 952 ps, less 25 ps uncertainty)
   * - ``s_axis_*``
     - west
     - 425 ps
     - 401 ps
   * - ``tile_req_*``
     - west
     - 340 ps
     - 486 ps
   * - ``m_status_*``
     - west
     - 380 ps
     - 446 ps
   * - ``m_coreN_*``
     - east, core 0 at the south
     - 460 ps
     - 366 ps
   * - ``l2_in_*``, ``l2_out_*``
     - south, north
     - 430 ps
     - 497 ps
   * - resets, ``scan_en``, scan
     - west (fabric at the south)
     - 50% of the period
     - 50% less uncertainty

The core links have the tightest budget, so their output registers sit at the east edge in each engine's slice. The pass-through's stage-1 and stage-2 flops are fenced in bands beside their pins, and the 577 wires between the bands cross the macro field on M7. Because the latency is fixed at two stages, no stage can be added to absorb the wire.

Floorplan
---------

The die is a rectangle 1.25 times as tall (south to north) as wide. The core is sized at the floorplan from the synthesized area with scan flops and the macros at 56% utilization, and is fixed at RTL freeze.

At RTL freeze the netlist holds 17,263 um2 of standard cells, counted with every flop at the size of its scan twin, and the 25 macros take 21,570 um2 (RTL of 132b481, run r15). At 56% that asks for 69,345 um2 of core. Rounded up to whole sites of 0.054 um and to pairs of 0.270 um rows at an aspect of 1.25, the core is 4,362 sites by 1,092 rows.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width x height (um)
     - Area (um2)
     - Note
   * - Core
     - 235.548 x 294.840
     - 69,449
     - aspect 1.252, 55.9% at the floorplan
   * - Die
     - 239.868 x 299.160
     - 71,759
     - core margin 2.16 um on every side

The flow settings hold the outline as ``CORE_SITES`` and ``CORE_ROWS``, so a later netlist keeps it, and the floorplan check holds the netlist's starting utilization to 56% within 0.5 points. Release 1.0 kept the outline of the first RTL freeze (801f8e2, 4,217 sites by 1,056 rows, die 67,161 um2), in which the two-lane netlist starts at 59.8%. In the new outline the netlist starts at 55.9%, is 57.4% placed, and the bins of the bank arbiters stay at most 54% dense, under the 70% that the second ECO needs (run r15).

.. code-block:: text

             north: l2_out pins, stage-2 band
    +----------------------------------------------------+
    | capture   | index | BS  xbar  BS | ref store | out |
    | state     |       | lo  and   hi | links     | 5   |
    | store     | dict  | bank logic   | heads     | ... |
 W  | status    |       | BS  xbar  BS | walks x6  | out | E
    | tile req  |       | lo        hi |           | 0   |
    +----------------------------------------------------+
             south: l2_in pins, stage-1 band

Data flows west to east. The capture unit and the state store sit behind the west pins, with the index macros between them and the block store. The eight block-store macros stand in two mirrored column pairs with their pin edges facing the channels that hold the bank registers and arbiters, and the crossbar and the dictionary compare sit in the middle of that field, where the banks' outputs meet. East of it, the reference store, link pool and heads table stand beside the six walk units, and the six output slices stack along the east edge behind their core-link pins.

Macros are placed by script from queries on their instance names, on the placement grid, in R0 or MY only. Every pin edge faces a channel of at least 12 um, and no macro comes within 10 um of the south or north edge, where the pass-through bands lie. Signals route on M1 to M7. The pass-through pins sit at a uniform pitch over the middle of the south and north edges, with bit n at the same x on both.

Power grid
----------

The grid uses M1 and M2 rails, M5 and M6 straps, and a mesh on M8 and M9, and it connects each macro's M4 supply pins through a macro grid. Static drop is held to 3% per rail, with the SRAMs taken as 3.0 mW per 256x128, 2.5 mW for the 64x256 and 1.2 mW per 256x32, 32.5 mW in all. LVT is the base flavour for the flops and the clock tree, and SLVT cells are held to 28% of all cells.

ECO readiness
-------------

Two functional changes will come after netlist freeze as ECOs on the routed base, with macros, pins and the clock tree frozen and at most 1% of instances added or moved.

- Cross-pass references: a dictionary hit is refused when its candidate version is no longer live, so that the driver can reclaim versions by moving ``base_version``. A compare of the candidate with ``base_version`` alone cannot decide this, because up to 1,023 versions are live around a ring of 1,024. The rule is therefore to refuse a hit when ``(candidate - base_version) mod 1024 >= (next - base_version) mod 1024``. It adds two 10-bit subtractions, a compare and a 10-bit register into the hit decision.
- Bank arbitration: each bank arbiter grants first to an engine whose prefetch buffer is empty, which adds a priority level and six long nets in front of the grant.

The hit decision therefore keeps at least 60 ps of setup slack at the slow corner in its own path group. The bank-grant paths, also a group of their own, need more, because the urgent arbiter sits behind the two lanes' bank decode and in front of the sharing of reads and the slot reservation: on the first base of release 1.1 it cost them 101 to 184 ps (run r17). Every repair of the base, the one at global route included, therefore times these paths against a cycle 180 ps short and gives the full cycle back afterwards (``ECO_GRANT_MARGIN``, ``flow/eco_margin.tcl``), so that the written constraints and sign-off keep the clock alone, and the routed base keeps 182.9 ps on them (run r28). The arbiters in the crossbar's middle keep local placement density below 70% so that new gates fit there. They stand in the 12 um channel between link macros 4 and 5. The fill cells there would hold the second ECO's roughly 400 cells several times over, but the channel spreads the cells along it, and with them their wires (run r19, see ECO revision).

ECO revision
------------

The ECO revision is the base RTL with ``eco/cross_pass.patch`` and then ``eco/bank_priority.patch``, built on the routed base layout. Its behaviour at the ports is in :doc:`interface` (Versions, and Where requests meet). Each ECO brings its new logic as a module of its own, so that the logic can be synthesized alone against real timing and copied into the routed layout. In release 1.1 the second ECO has been rebased onto the two-lane fetch, passes its bench on the RTL, and its layout stage closes on the released base (run r21). The stage's script first let the placer take the nearest free sites however far they were: 381 of the 403 new cells went more than 12 rows, and setup failed by 529 ps (run r17). Now each cell that lands outside its window is placed again in a wider window. The timing repair may also size the base's logic on the new paths and the registers that launch into them. With these the stage fails by 52.4 ps in the flow (run r19).

Sign-off then found that layout unequal to its RTL. The stage had masked five nets that equal a base grant or request only on uniform random words. With biased words as well, the net matching shows that the grants of engine 5 at bank 2 and engine 1 at bank 3 have no net of their own in the released base, and the stage stops there. The base must keep the arbiters' grant nets through synthesis and repair before the stage can be built equal to its RTL.

From 2d1df0a the base keeps the 24 grant nets. Synthesis holds them, and the layout marks them against its repairs after the floorplan. The bank-grant margin also times the dictionary's candidate registers. On that base the second ECO closes in the flow at +18.9 ps, with 1,428 instances added or moved (run r20). Sign-off's comparison with the RTL passed, but its comparison with the synthesized netlist failed in banks 0 and 2 (run r20). The floorplan's own repair, before the mark, had remapped two of the gates below each of three grants so that they formed their outputs from the grant's terms and no longer read the grant's net, and the mask on that net missed them. The stage now builds each such gate again from the base's synthesized netlist on the grant's net, checked by simulation against the layout's value, and removes the remapped gates. With that the layout is equal to both, and the ECO revision is signed off: setup +26.8 ps at SS, hold +9.6 ps at FF, 1,423 instances added or moved, 0.466% (run r21).

The urgent round robin costs the bank-grant paths about 170 ps: they keep 182.9 ps in the base and 12.7 ps after the stage (flow, run r29). Those paths run from the two lanes' bank decode, through the arbiters in their 12 um channel, into about 400 ps of the base's read sharing and slot count. Three other kinds of change each made the stage worse or left it as it was: another form of the patch logic, another placement order, and a wider bank-grant margin in the base (runs r17 to r19).

.. list-table:: Registers that the ECOs add
   :header-rows: 1

   * - Register
     - Bits
     - Reset
     - Next value
   * - ``u_dictionary.live_span_q``
     - 10
     - 0
     - ``(next_q - pass_base_version) mod 1024``
   * - ``u_block_store.g_bank[b].u_urgent.first``
     - 6 in each bank
     - engine 0 first
     - one past the urgent grant, held without one
   * - ``u_block_store.prefetch_busy``
     - 1 for each engine
     - 0
     - the read slot's block held at the next edge, or a grant in the second return register, at the next edge, of the lane of the read slot at the next edge
   * - ``u_block_store.prefetch_lane``
     - 1 for each engine
     - 0
     - the lane of the read slot at the next edge

Cross-pass references
~~~~~~~~~~~~~~~~~~~~~

A candidate is live when it lies on the ring from ``pass_base_version`` up to, but not including, the next version to allocate. ``live_span_q`` holds the distance from the base to ``next_q`` one cycle late, so S4 compares ``(candidate - base) mod 1024`` with it and folds the result into ``s5_candidate_valid_q``. The span misses only the allocations of the two lookups ahead, and their versions are live by construction: S4 takes the one of the lookup two ahead from ``recent_allocated_q[1]`` and ``s4_version_match_q``, and S5 takes the one of the lookup ahead from ``recent_allocated_q[1]`` and ``s5_version_match_q[1]``. ``pass_base_version`` changes only when a header is taken, while no lookup is in flight, so the cycle of lag never meets a lookup. The base revision's decision paths keep their timing: S5 gains one gate in front of the candidate's valid bit, and the subtractions and the compare have a whole cycle in S4.

Bank priority
~~~~~~~~~~~~~

An engine is urgent at a bank when it requests a version of that bank and its prefetch buffer is empty for its core, which means that the block of its read slot, the block it sends next, is neither held nor on its way. Blocks of later slots do not count, because the engine cannot send them before that one. Only the read slot's lane can return the block, since each lane fills its own slots in order, so the block is on its way when that lane holds a grant in either of its two return registers. Both fetches of an urgent engine are urgent. The flag is formed beside the arbiters from registers alone. Two registers per engine are loaded with the read slot and its lane as they stand at the next edge: a busy flag, set when that slot's block is held or a grant moves into the second return register of that lane, and the lane itself. Beside the arbiters the engine is empty when the busy flag is clear and the first return register of the registered lane holds no grant. Each bank grants an urgent engine first, in a round robin of the urgent engines whose pointer moves past each urgent grant. While any engine is urgent at a bank, that bank's base arbiter is held, and otherwise it grants as in the base, with its pointer moving past its own grants only. The dictionary's read still goes before both.

The longest wait of an engine for a block word, with its core ready, follows from the pipeline and the two round robins:

- An engine whose buffer runs empty while its next fetch waits is urgent from that cycle. It stays urgent until that fetch is granted, by its own grant or by a read that another engine's grant makes of the same version. A grant of its other fetch, at another bank or by a shared read, leaves it urgent.
- At the bank of that fetch, a grant of the engine is always for it, because an engine whose two fetches wait on one bank is granted the older first, and the older one is the read slot's.
- The urgent round robin serves every other urgent engine of the bank at most once before it, because its pointer moves past each grant and never past a waiting engine. That is at most five cycles, one grant a cycle.
- Replay never overlaps a dictionary read: a header is taken only when every engine is idle, and a pass completes only after the dictionary's queues have drained. The dictionary's priority therefore costs an engine no cycle during replay.
- A fetch granted in the cycle in which the buffer runs empty comes back on its lane two edges after the grant, is written into its slot at the third edge and reaches the output register at the fourth, so the core sees 3 idle edges between the previous word and the block word.

An urgent engine therefore waits at most 3 idle edges for the block it sends next when no other engine of its bank is urgent, and at most 3 + 5 = 8 in any case. The bench holds every block word to 8 idle edges in the runs with the wait check. In ``one_bank.txt``, where every version lies in bank 0 and the engines fetch many of the same versions at different times, the longest wait is 7 edges, where an earlier flag that counted every block held or on its way let waits reach 75 edges (run r29). The ECO bench plays the same case at depths 1 to 5 and 7 too (``make VARIANT=eco bench-depths``), where the longest wait is also 7 edges. An engine that still holds the block it sends next can wait longer for later fetches while other engines are urgent, but its core is fed from its buffer meanwhile, and once the buffer runs empty the same bound holds. In the base revision the arbiter bounds every wait too, at eleven grants (two for each other engine and one for the engine's own other fetch). In the ECO revision a fetch of an engine that is not urgent can wait behind any number of urgent grants, and the pair of an urgent engine is not granted back to back, because the urgent pointer moves past every grant. The engine's core is fed from its buffer meanwhile, and once that runs empty the engine is urgent. What the ECO changes is that an empty engine no longer waits behind engines that hold blocks. The bound assumes that the engine's next fetch is waiting when its buffer runs empty, as it is inside a draw token, whose versions the walk loads ahead. In a stream that the core does not stall, the first block word follows its mask word at once, because the mask word is held until the first blocks are in the buffer (see `Replay fetch`_), so the hold adds no wait before a block word. The bench asserts both figures (tb/README.rst, Runs of the ECO revision).

Building the ECOs
~~~~~~~~~~~~~~~~~

``make eco VARIANT=eco`` builds the revision from the base layout in ``build/base`` (``ECO_BASE``), in two stages that each keep their database, DEF, scan chains, log, timing report and change count in ``build/eco/cross_pass/layout`` and ``build/eco/bank_priority/layout``:

1. The patches are applied to copies of the RTL, one stage's RTL for each ECO, and each stage's RTL is synthesized as the reference of its equivalence check.
2. The patch module of each ECO is synthesized alone against its own constraints in ``eco/``.
3. The stage's script copies the module's cells into the routed database. Its inputs connect to the layout's registers, or to buffers of them near the patch, by register name. The second ECO finds the base arbiter's grant, request and hold nets by simulating the first stage's netlist on random register values (``eco/match_nets.py``), because synthesis left them without names. Where repair has left a grant with a second root built from the first (a NAND of the grant with another net, at bank 2 of the r07 base), only the first is masked, the second follows it, and the pointer's pins below the second take a copy of its gate on the pointer's own grant. Where repair has formed a gate below a grant from the grant's own terms, the gate is built again from the base's synthesized netlist on the grant's net before any mask is set. Loads that serve only the scan chain, through hold buffers too, never move.
4. The new cells are placed near their fan-in and fan-out in the room of fill and decap cells that they replace, with every other cell locked around the detailed placement. New flops join the least loaded clock leaf within 20 um of the nearest leaf of their clock, and the scan chain in front of a flop on that leaf. In release 1.0 the nearest leaf alone took 17 new flops and went from 10 to 27 sinks, which cost its old flops 6.7 ps of hold margin (run r13).
5. The touched nets lose their wires and are routed again from an incremental global route. A repair on extracted wires then sizes and buffers the new logic and the base nets that it loads, with everything else held, and the gaps are filled again.
6. The last stage takes the flow's final report and GDS merge.

Macros, pins, the clock tree and the outline stay as in the base, and ``eco/count_changes.py`` fails a stage that adds or moves more than 1% of the base's instances.

Size estimate
-------------

The first estimate of about 85,000 cells was a plan figure. The block synthesizes to 84,283 cells with 31,761 registers at ``PREFETCH_DEPTH`` 6 and to 86,668 cells at depth 7 (RTL of d66a6b0, run r28), so the depth is 6, the nearer to the estimate, and that is its planned size from here on. ``make unit-cells`` repeats the synthesis of ``make synth`` with each unit kept as a module and writes the cells of each unit to ``build/base/synth/units.rpt``. Each macro counts as one cell, and the registers are the flops alone, without the 543 clock gates.

.. list-table::
   :header-rows: 1

   * - Unit
     - First estimate
     - Cells
     - Registers
   * - ``replay_out`` x6 (prefetch buffer, read select, start hold, skid stage)
     - 26,000 at depth 6
     - 22,796
     - 11,670
   * - ``replay_walk`` x6 (sent and reference vectors, compares, queues, two fetch ports)
     - 20,000
     - 14,109
     - 5,334
   * - ``block_store`` (bank and crossbar registers, twelve 256-bit 4:1 selects, arbiters)
     - 9,000
     - 12,661
     - 1,176
   * - ``dictionary`` (hash, compare, pipeline, forwarding, write queue)
     - 8,000
     - 18,169
     - 5,893
   * - ``capture`` (with the configuration table)
     - 5,000
     - 3,118
     - 871
   * - ``bin_writer`` (with the 256 tail entries)
     - 4,000
     - 10,803
     - 5,518
   * - ``passthrough`` (1,154 flops and buffers)
     - 2,500
     - 2,312
     - 1,154
   * - ``status``, reset and the top level
     - 2,500
     - 416
     - 141
   * - Total
     - 77,000
     - 84,384 (flat synthesis 83,979)
     - 31,757

The units add up to 0.5% more cells than the flat synthesis, with the same registers, because the flat run shares some logic across the units' boundaries. A unit's count also moves by 1 to 2% between runs on RTL that differs elsewhere.

The three largest differences from the first estimate have these causes:

- ``dictionary`` (10,169 over). The write queue holds ten 256-bit blocks and two 256-bit write registers (3,072 flops), and every slot feeds three 256-bit selects (the forwarding path and both write registers), which makes about 8,600 cells in the queue alone. The pipeline also carries the block through five 256-bit stages (1,280 flops) and compares it in full width with the three lookups ahead and with the stored or forwarded block.
- ``bin_writer`` (6,803 over). The estimate assumed the tails in the heads-and-tails macro. The bin writer of one bin per cycle keeps them in 256 register entries of 20 bits (5,120 flops), with a 20-bit read multiplexer of 256 inputs and a clock gate for each entry.
- ``replay_walk`` (5,891 under). An engine holds 889 flops, 640 of them in the sent and reference vectors (32 x 10 bits each), and its queues are one request, two staged versions and two fetch ports. The compare is one 10-bit compare per block as the reference vector arrives (320 XNOR2 cells per engine), so an engine comes to about 2,350 cells where the estimate allowed 3,300.

``block_store`` is 3,661 over because each engine has two return paths, twelve 256-bit 4:1 selects in all, and the 66 version compares that let one read serve every port on its version. ``replay_out`` is 3,204 under at depth 6, because an entry adds 259 flops and few gates in each engine. No logic is added to make up the difference from the estimate.

RTL freeze
----------

The RTL was first frozen at 801f8e2, and again at 21ec641 after the bin writer of one bin per cycle and the walk's earlier reads, for release 1.0. Release 1.1 changes the replay fetch to two lanes with the start hold, because both revisions' known-miss lists held six-engine words a cycle late, and the RTL was frozen again at 132b481, whose netlist sized the outline of `Floorplan`_. The second ECO's stage timing report then failed every engine's count of reserved slots behind the bank grants, so the count now picks between two values formed from registers, and the RTL is frozen from 223e930, whose netlist starts at 55.9% in the same outline. A later RTL change needs a reason from a report, a review or a failing test, and the ECOs change the frozen design only through their own patches and scripts.
