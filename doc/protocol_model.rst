Replay protocol models
======================

The dictionary's hit and allocation rules and the engines' sent-vector rule decide what every core receives, so they are checked in Murphi models before their RTL is written. The message model follows one block's state from the command input to the cores through capture, dictionary, bin writer and engines, with versions reused across passes. The pipeline model follows the dictionary cycle by cycle, with its index, block store, write queues and bypasses, and checks that it gives the results of one lookup at a time. The fetch model follows two engines' block fetches through the bank arbiters and the two return lanes into their prefetch buffers.

The models are run with rumur 2025.02.02 (Debian package ``rumur``). The generated C is compiled with ``-O2 -mcx16`` and checked with four threads. To run them, use:

.. code-block:: sh

   model/murphi/run.sh build/murphi

The script checks each model in full and then once for every rule that the model marks as needed, with that rule removed. A run fails when the full model reports an error or when a model without one of its rules passes, because a check that cannot fail checks nothing. The logs and the counterexample traces stay in ``build/murphi``. Each model has a constant for every rule (``1`` as built), so a reader can remove one by hand and see the trace.

Message model
-------------

Contents
~~~~~~~~

``model/murphi/messages.m`` has these parts, each with its own state and the messages between them.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - State and messages
   * - Capture
     - Current and pending slot of each block, dirty bits, pass header (word 0, then taken with a configuration), state writes, draws with a rectangle, compaction sending one lookup per dirty block and then the draw marker, ``tlast`` and pass end.
   * - Dictionary
     - Index of buckets (valid, version), version ring with ``next`` and the pass's ``base_version``, block store contents, current reference vector. A lookup hits when the bucket's entry is valid and its stored content equals the block. A miss allocates while ``(next + 1) mod N != base``. The marker is held until the draw resolves, then handed to the bin writer or dropped.
   * - Bin writer
     - Reference store and one chain per bin, appended in draw order. The sweep at a pass header clears the chains.
   * - Status
     - Completion response, which the status stream may hold back, and the replay window, opened by the completion and closed by ``replay_close``.
   * - Engines and cores
     - Tile requests, the engine's request register, its sent vector (valid and version per block), tokens with changed masks, and what each core holds for each block.

A message that arrives in a state that does not expect it is an error: a lookup after the draw marker, ``draw_done`` without a draw, a hand-off to a busy bin writer, a token or tile end without a request, a request while the port register is full, and a pass end while a completion is still pending.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule in the model
   * - Data
     - Every token delivers, for every block in its mask, the content that its draw saw. After every token, the core's view of every block equals the draw's state.
   * - Order
     - The tokens of a tile are the stored draws that cover its bin, in draw order, and the tile ends after the last of them.
   * - Ownership
     - The stored content of every version named by a stored draw of the current pass equals the content that the draw saw (an invariant over all states). A valid index entry names a written version.
   * - Deadlock
     - No state is stuck, and from every state the run can still finish (a liveness property). The run finishes when both passes have completed and every request has been served, so a waiting pass header is always taken and every draw resolves.
   * - Reachability
     - Cover properties show that a draw overflows for versions, that a pass restarts on a full ring and stores a draw, that an engine holds blocks it need not resend, and that the second pass replays.

The pass header is taken only when the previous completion response has been transferred, the replay window is closed and no engine holds a request, as the interface specification requires. It then clears the chains, invalidates the sent vectors, marks every block dirty (exchanging the slots of a clean block), restarts allocation at ``base_version`` and clears the index when ``restart_versions`` is set. The interface's base-revision hazards are covered by these rules and by the driver rule that ``base_version`` moves only with a restart. Version exhaustion followed by a restart is reached (cover) and passes every check.

Size and what it leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Blocks
     - 2
     - 32
   * - Block contents
     - 3 (contents 0 and 2 share bucket 0)
     - 2\ :sup:`256`
   * - Buckets
     - 2
     - 1,024
   * - Versions in the ring
     - 3
     - 1,024
   * - Bins, engines
     - 2 (symmetric), 2 (symmetric)
     - 256, 6
   * - Draw numbers per pass
     - 2, a third draw overflows for draws
     - 256
   * - Passes
     - 2, each configured or not, any ``base_version``, with or without restart
     - unbounded
   * - State writes, tile requests
     - 3 and 2 in the whole run
     - unbounded

A ring of four versions was tried first. At the budget that fits in five minutes it cannot wrap onto a version that is still referenced, so the runs without the allocation limit and without the driver rule passed. With three versions both are caught, so the model uses three.

The model leaves out these parts of the design:

- Word masks. A state write replaces the whole block, so the merge into the pending slot is not modelled. The pending slot of a clean block is forgotten, and a read of it is an error.
- The configuration table. The header picks a configuration directly.
- Overflow for links, which drops a draw before lookup exactly as overflow for draws does.
- The grid. Every bin is inside it.
- Core reset after the start state.
- Timing inside a tile. An engine walks a whole tile and delivers its tokens in one step. Nothing writes the block store or the chains during replay and the engines share no state, so interleaving their tokens adds no behaviour.
- A second request held behind a tile that is being walked. Each core has at most one request outstanding.
- The core's memory across a pass header, which is dropped, so a first token of a pass that leaves out a block is an error.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - Full model
     - 7,553,395
     - 122 s
     - no error
   * - Without marking every block dirty at the header
     - 582
     - 0 s
     - a stored draw names no version
   * - Without exchanging the slots of a clean block
     - 136
     - 0 s
     - compaction reads the stale pending slot
   * - Without the allocation limit
     - 17,319
     - 0 s
     - ownership
   * - Without the content compare on a hit
     - 439
     - 0 s
     - ownership
   * - Without invalidating the sent vectors
     - 2,267,696
     - 11 s
     - a core misses a block of its draw
   * - Without the version compare of the sent vector
     - 327,989
     - 1 s
     - core view differs from the draw
   * - Header not waiting for the completion
     - 458
     - 0 s
     - pass end while a completion is pending
   * - Header not waiting for the closed replay window
     - 6,637
     - 0 s
     - tile ends before its chain
   * - Header not waiting for idle engines
     - 46,340
     - 0 s
     - tile ends before its chain
   * - Driver moving ``base_version`` without a restart
     - 4,638,352
     - 24 s
     - ownership

Decisions
~~~~~~~~~

Writing the model forced these decisions, which the RTL follows.

- The draw marker and the lookups travel on separate signals, so the marker can arrive while the draw's last lookup is still in the dictionary. The first run of the model found this (counterexample M1). The dictionary therefore takes the marker only behind every earlier lookup, and resolves the draw only when its last lookup has updated the reference vector.
- When the completion response is transferred while ``replay_close`` is already high, the replay window stays closed. Either choice passes, because the header waits for the window to be closed and for the engines to be idle.
- A draw that overflows for versions is compacted in full. Its blocks become clean, and a block whose miss could not allocate keeps its old version. Because every later draw of the pass is dropped and the next header marks every block dirty, the stale version never reaches a stored draw.
- After a core reset, ``base_version`` may take any value at the first configured pass. Later it moves only with ``restart_versions``, as the interface requires of the driver. The run without this rule shows why.

Pipeline model
--------------

Contents
~~~~~~~~

``model/murphi/pipeline.m`` has one rule, which fires once per clock cycle and computes every register of the dictionary as the RTL does. Its input in each cycle is a lookup of any content or no lookup. A second rule starts a pass between bursts, with a restart or with ``base_version`` moved, so that the ring can wrap onto versions that the index still names.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Stage
     - Work
   * - S1
     - Lookup registered with its bucket. Index read. Bucket and data compared with the three lookups ahead (in S2, S3 and S4). The bucket's entry in the index queue or in the index write register is looked up, the register first.
   * - S2
     - Candidate from the index word, or from the queued index write found in S1, or from the index write of the allocation decided in the cycle before, the newest first.
   * - S3
     - Block store read of the candidate, which makes its bank busy. The block store queue slot that holds the candidate's version, if any, is registered. The candidate is compared with ``next``, the version that the lookup two ahead may allocate now.
   * - S4
     - 256-bit compare with the read data, or with the content of the queue slot found in S3, registered as 32 partial results. The candidate is compared with ``next`` for the lookup one ahead.
   * - S5
     - Hit decision on the AND of the 32 partial results. An allocation of the three lookups ahead in the same bucket replaces the candidate, the newest first, and the S1 data compare decides the hit. An allocation of the candidate's own version by the lookup one or two ahead replaces the stored content in the same way. A miss allocates while ``(next + 1) mod N != base`` and queues a block store write. Its index write is held in a register for one cycle and then queued.

The index write waits one cycle in a register because the 32 slots of the index queue would otherwise load from the hit decision, which must keep its timing margin. The index queue holds each bucket once: an allocation in a queued bucket replaces the queued version. A write slot chosen in the cycle before writes its macro unless S1 reads that macro, and a slot written in a cycle can take a new entry at the same edge. S1 can therefore look up the queue for S2: the queue never writes the macro that S1 reads, so the entry of the bucket in S2 is either the one found in S1 or the allocation registered in between.

The block store queue writes through two write registers that are loaded in the cycle before the write. The first holds the lowest slot that stays after this cycle's write, or the allocation of this cycle when no slot stays. The other holds the lowest remaining slot of another bank, or the allocation when it is of another bank and no slot is. In the same cycle S2's candidate gives the bank that S3 will read, and a registered select offers the other register when that bank is the first register's. A write therefore leaves whenever a queued entry's bank is not read, and the write port is driven from registers through one 2:1 multiplexer. A slot freed by a write takes a new entry in the next cycle.

The content of the queue slot found in S3 is read in S4. The slot still holds the same entry then, because a slot takes a new entry only when it was free at the start of a cycle. The model compares the content in S3, which gives the same result.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule in the model
   * - Data
     - Every decision equals the result of the same lookup applied to a sequential dictionary at the time the lookup arrived (hit and version, allocation and version, or failed allocation).
   * - Collisions
     - No index macro and no block store bank is read and written in one cycle.
   * - Write rate
     - A block store write leaves in every cycle in which a queued entry's bank is not read, which the queue depths below assume. The write registers hold the content of their slots.
   * - Overflow
     - No allocation finds its queue full. Capture cannot be stalled, so the model has no stall.
   * - Drain
     - Three cycles without a lookup in the pipeline empty both queues (invariant), and no state is stuck.
   * - Distinct versions
     - The block store queue never holds one version twice, so forwarding by version finds one entry.

Size and what it leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Contents, buckets
     - 3, 2 (contents 0 and 2 collide)
     - 2\ :sup:`256`, 1,024
   * - Index macros
     - 1, so every read blocks every index write
     - 4
   * - Versions, banks
     - 3, 2 (bank = XOR of the version's bits)
     - 1,024, 4
   * - Index queue, block store queue
     - 2, 2
     - 32, 10
   * - Window of lookups ahead
     - 3
     - 3

The model leaves out these parts:

- The draw marker and its resolution. The RTL resolves a draw only when the pipeline and both queues are empty, so every draw starts with empty queues. The full-size depths below rest on that rule and not on the model, because a ring of three versions allows only two allocations between idle points.
- Gaps inside a burst. A burst of lookups starts only into an empty pipeline, so the lookups in flight are consecutive. With gaps allowed the model ran past five minutes. The RTL treats an empty stage as one that neither reads nor allocates.
- The reference vector update (S6), the pass figures and the sweep, which is one step.

Queue depths
~~~~~~~~~~~~

A draw has at most 32 lookups, and its marker resolves only when both queues are empty, so the depths are set by one draw that starts with empty queues.

The index queue takes one entry for each miss in a new bucket. When all 32 buckets of a draw lie in one index macro, every lookup of the draw reads that macro and no index write can leave until the burst ends. The depth is therefore 32.

A block store write waits only while the dictionary reads its bank. Misses allocate consecutive versions, and at most 9 of any 32 consecutive versions share a bank, because the bank is the XOR of the version's five 2-bit fields. A write to another bank leaves within a cycle, so at most 9 writes wait. An exhaustive search over every read bank and miss pattern of a 32-lookup draw and every starting version (``model/store_queue_depth.py``) gives the same 9. A freed slot is reused only in the next cycle, so the queue has 10 slots.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - Full model
     - 18,950,984
     - 205 s
     - no error
   * - Without forwarding from the index queue and its register
     - 87,776
     - 1 s
     - failed allocation differs from sequential lookup
   * - Without forwarding from the block store queue
     - 183,564
     - 1 s
     - read of a version never written
   * - Without the same-bucket window
     - 870
     - 0 s
     - allocation differs from sequential lookup
   * - Without the same-version window
     - 4,374,340
     - 36 s
     - hit differs from sequential lookup
   * - Writes ignoring the read macro or bank
     - 684
     - 0 s
     - index macro read and written in one cycle
   * - Without the write register of another bank
     - 173,796
     - 1 s
     - block store write held back with its bank free
   * - Without the allocation in the write registers
     - 263
     - 0 s
     - block store write held back with its bank free
   * - Block store queue of one slot
     - 423
     - 0 s
     - block store write queue overflows
   * - Drain bound of two cycles
     - 12,383
     - 0 s
     - queues not drained

The first version of the model let a slot of the index queue take a new entry only in the cycle after its write. With two slots it overflowed when an allocation met one slot being written and the other slot holding another bucket (counterexample P1). The queue now reuses a slot at the edge at which its write happens.

Fetch model
-----------

Contents
~~~~~~~~

``model/murphi/fetch.m`` follows the replay fetch of two engines cycle by cycle, as the plan specifies it in Replay fetch (Throughput and latency). One rule fires per clock cycle and takes, for each engine, the core's ready and a version that the walk stages or none. A second rule is a core reset, which can fire in any cycle.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Part
     - State and work
   * - Walk stage
     - The head of the stage, in token order. The walk can refill it in the cycle in which it is loaded, so the second staged version adds no behaviour and is not kept.
   * - Fetch ports
     - Lane 0 and lane 1, each with a version and a valid bit. The staged version is loaded into the port of the reserve pointer's lane when a slot is free after this cycle's free and the lane's port is empty or granted in this cycle. Both ports of an engine can wait on one bank.
   * - Bank arbiters
     - One round robin per bank over the engines, with one grant per cycle. An engine requests when either of its ports waits on the bank. When both do, the older fetch is picked, the one whose slot lies two before the reserve pointer. At an odd depth slot 0 and the last slot share lane 0, so with the pointer at slot 1 the older fetch is lane 1's. The grant serves every port of either engine that waits on the granted version. The pointer moves past the winner, except that it stays once when the winner has both ports waiting on the bank. A flag of the bank records that the last grant kept the pointer, and a kept pointer moves at the next grant (``PAIR_LIMIT``), so an engine takes at most two grants of a bank in a row.
   * - Urgent arbiters
     - With ``URGENT_PRIORITY`` set, a second round robin per bank over the urgent engines goes first, with the same pick. Its pointer moves past every urgent grant, and the base pointer and its flag change only at the base arbiter's own grants.
   * - Return
     - Per lane, ``RETURN_EDGES`` return registers with the bank select. The bank's macro output and bank register carry the granted version, and two edges after the grant the lane's select picks the bank register and writes the block into the lane's next slot.
   * - Prefetch buffer
     - ``PREFETCH_DEPTH`` slots with a filled bit and the block, the reserve pointer, the count of reserved slots and one fill pointer per lane. Slot i belongs to lane i mod 2. The output sends the head slot when it is filled and the core is ready.

A block's content is its version number. The model also keeps the versions of the reserved tokens in token order and the slot that each fetch reserved, which the checks compare against. The reset clears the walk stage, the ports, the return registers, every pointer and every filled bit, but not the bank data registers, which have no reset.

Checks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Check
     - Rule in the model
   * - Order
     - Every block that an engine sends is the one of its oldest token, and every return is written into the slot that its fetch reserved.
   * - Data
     - The bank register that a lane selects holds a read, and the block written equals the version that the slot's token asked for.
   * - Grants
     - No lane takes two grants in one cycle.
   * - Slots
     - A slot is never reserved or written while it holds a block.
   * - Progress
     - A fetch waits at most ``PORT_WAIT`` cycles (1) for its grant, and a staged version is loaded at once into an empty buffer. The head block of an engine is therefore filled at most 1 + 1 + 3 = 5 cycles after it is staged. No state is stuck.

Because the clock rule is always enabled, the stuck check alone cannot find a fetch that waits forever. The wait bound is the check that does, and the run with a fixed arbiter pointer shows it.

``PORT_WAIT`` stays 1 with the pairs. Bank 0 holds version 0 alone, so a fetch there is served by every grant of its bank and never waits. In bank 1 a fetch waits only while the grant goes to the bank's other version, which the other engine's older fetch holds. That engine's pair is then split with the older fetch first, so the waiting fetch is granted in the next cycle. The run with ``PORT_WAIT`` at 0 shows a wait of one cycle. The lanes of an engine can return out of slot order when its younger fetch shares a read that another engine's grant takes, and the order and slot checks cover it.

Size and what it leaves out
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Item
     - Model
     - Design
   * - Engines, banks
     - 2, 2
     - 6, 4
   * - Versions
     - 3 (versions 1 and 2 share bank 1)
     - 1,024
   * - Prefetch depth
     - 2 (3 in a run by hand)
     - 6
   * - Lanes per engine, return latency
     - 2, two edges
     - 2, two edges

Three versions are the fewest at which two engines can contend for one bank with different versions, and at which one engine's two fetches can fall in one bank with different versions.

The model leaves out these parts:

- The dictionary's reads, which never overlap replay.
- The walk itself, the tokens' words and the core-link register. The walk can stage any version in any cycle.
- Depth 3 and the bank priority of the ECO revision with three versions. ``make model`` runs both with two versions only (``fetch_depth_3`` with ``PREFETCH_DEPTH`` 3, ``fetch_urgent`` with ``URGENT_PRIORITY`` set), since with three versions neither finished in 15 minutes. With two versions no fetch waits, so both lanes of an engine cannot return in one cycle and two fetches of one engine cannot wait on one bank. Rumur counts these two covers as the only errors of each run. ``model/murphi/run.sh`` fails either run on any other error, on an error trace or on another cover not hit. It was seen to fail with the reset's clearing of the filled bits taken out of the bank-priority run ("slot reserved while it holds a block").
- Any run that shows the lane-port condition of the load needed. At depth 2 a lane's port is always free when a slot is, because the lane's only slot is the one being reserved. At depth 3 with two versions, the model without the condition also ran to its end with no error (1,605,297 states in 216 s, by hand), so no run of the model covers that condition, and it rests on the plan's reasoning and the bench.
- Any run that shows ``PAIR_LIMIT`` needed. At depth 2 an engine granted at a bank cannot load a new fetch while its other fetch still waits there, because both of its slots stay reserved, so the kept pointer always serves the pair's second fetch next and the flag changes nothing. ``model/murphi/run.sh`` therefore leaves it set, as it does the lane-port condition. At depth 3 the case can arise, but that run takes two versions, where no fetch waits. The limit rests on the plan's reasoning and is not checked by the model.
- The lane pick and the pointer hold in the two-version runs. With two versions each bank holds one version, so every grant serves every fetch waiting on its bank and no fetch ever waits. Both runs give the same state counts as the model had before the bank pairs, and the cover of two fetches of one engine waiting on one bank is not reached in either. The bank priority of the ECO revision is therefore checked with the new pair rules only where no pair can form, and no run reaches the pick of the older fetch at the wrap of an odd depth. The ECO bench's runs at other depths (``make VARIANT=eco bench-depths``) cover that pick.
- A liveness property. The wait bound already covers progress, and a first version of the model with a liveness property and a counter of the head block's wait ran for more than 27 minutes without finishing.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - Full model, depth 2
     - 1,001,326
     - 348 s
     - no error
   * - Load without a free slot
     - 913
     - 0 s
     - slot reserved while it holds a block
   * - Arbiter pointer fixed
     - 39,722
     - 2 s
     - fetch waits longer than ``PORT_WAIT`` cycles
   * - Reset keeping the filled bits
     - 13,752
     - 1 s
     - slot reserved while it holds a block
   * - Return after one edge
     - 913
     - 0 s
     - lane selects a bank register that holds no read
   * - Wait bound of zero cycles
     - 2,010
     - 0 s
     - fetch waits longer than ``PORT_WAIT`` cycles
   * - Depth 3, two versions (``fetch_depth_3``)
     - 1,605,297
     - 339 s
     - no invariant failed, two covers not reached
   * - Bank priority, two versions (``fetch_urgent``)
     - 509,007
     - 106 s
     - no invariant failed, two covers not reached

The rows come from one run of the fetch model alone at three threads (``MODEL_THREADS=3 model/murphi/run.sh build/murphi fetch``), beside a layout run, which took 14 minutes and ended with ``model: every check passed`` (run r28). The full model and the depth-3 run took more than five minutes there. The full model of the same size took 249 s at four threads in an earlier run on a quieter machine, and ``make model`` runs at four threads. The sizes of the counterexamples can change from run to run with the order of the threads.

The model found no error in the bank-pair rules. It cannot show the pair limit needed.

Decisions
~~~~~~~~~

Writing the model forced these decisions.

- The plan's core reset clears the buffer's pointers. The model also clears every slot's filled bit. The run without it shows that a filled bit left from before the reset is reserved again, so the RTL clears the filled bits at a core reset, and the plan now says so.
- An engine's request at a bank is either of its ports waiting there, and the arbiter rotates over engines, not ports. A pair of the engine's own fetches on one bank is split by the pick, older fetch first, and the pointer stays once for the second.
- A port whose fetch shares its version with the other engine's granted fetch is served by that grant, and the pointer moves past the winner alone.

Bench cases
-----------

Every counterexample above is a case for the testbench. The cases are given at full size. Blocks are numbered, contents are named by letters, and two contents written ``P`` and ``P'`` have the same bucket and different data.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Case
     - Input sequence
     - Expected
   * - M1
     - A draw whose last dirty block (block 31) misses, with its marker in the next cycle.
     - The stored reference vector names block 31's new version.
   * - M2
     - After a core reset, a pass whose first draw follows no state write.
     - Every block is looked up and the first token carries 32 blocks of zeros.
   * - M3
     - Pass 1 writes block 0 with ``A`` and draws. Pass 2 draws without a state write.
     - Pass 2's token carries ``A`` for block 0, not the stale pending slot.
   * - M4
     - Restart at ``base_version = b``, then misses until ``next = b - 1``, then one more miss.
     - The last draw is dropped for versions, ``versions_free`` is 0, and the earlier draws replay with their own content.
   * - M5
     - One draw with block 0 ``P`` and block 1 ``P'``, then one with block 0 ``P`` again.
     - Three versions: ``P'`` replaces ``P`` in the index, so the second ``P`` misses. Tokens carry each block's own data.
   * - M6
     - Pass 1, engine 0 requests a bin. Pass 2 with ``restart_versions`` at the same ``base_version`` writes block 1 with new data, and engine 0 requests the bin again.
     - The first token of pass 2 carries all 32 blocks.
   * - M7
     - Two draws in one bin, block 0 written between them, and one request for the bin.
     - The second token has bit 0 of its mask set and carries the new data.
   * - M8
     - ``m_status_tready`` low across a pass boundary, with the next pass header presented at once.
     - Header word 0 is accepted and ``s_axis_tready`` stays low until the completion response has been transferred.
   * - M9
     - A tile request in the cycle in which header word 0 is transferred.
     - The request is served in full from the previous pass before the header is taken, and every ``tile_req_ready`` is low from the second edge after word 0.
   * - M10
     - A pass header while an engine holds a request in its port register.
     - The header is taken only after that tile's tile end.
   * - M11
     - Pass 1 stores block 0 as ``A``. Pass 2 moves ``base_version`` without a restart, hits ``A``, then misses until the ring reaches ``A``'s version (ECO revision only).
     - The base revision lets the hit reuse a version that is then overwritten, as the interface warns. The ECO revision refuses the hit.
   * - P1
     - A draw of 32 misses whose buckets all lie in index macro 0, then a draw of the same blocks.
     - No stall, and the second draw hits all 32 versions.
   * - P2
     - Equal blocks at every spacing from 1 to 8 within a draw, and a block equal to one of the draw before.
     - Equal blocks get one version.
   * - P3
     - Blocks ``P`` and ``P'`` at every spacing from 1 to 6 within a draw, followed by ``P`` and ``P'`` again.
     - Each lookup gets the version that one lookup at a time gives.
   * - P4
     - ``base_version`` moved without restart until ``next`` reaches a version ``v`` that the index still names for ``A``. A draw then misses into ``v`` with ``B`` and looks up ``A`` one or two cycles later.
     - ``A`` misses and takes a new version.
   * - P5
     - 32 misses in one draw whose candidates all lie in one block store bank, with every bucket in one index macro.
     - No stall and no lost write. At most 9 block store writes wait.
