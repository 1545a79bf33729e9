Design review
=============

The plan was reviewed from the requirements and the plan alone, by working concrete cases through it. Each row gives the failing case, its severity, the fix now in the plan and :doc:`interface`, and the bench run, model or flow run that covers it. Bench runs are named by their ``+test=`` argument (see tb/README.rst).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - Pass N completes while the header of pass N+1 already waits. No engine holds a tile yet, so an "engines idle" rule alone takes the header, the sweep erases pass N's chains, and the cores' later requests are served from pass N+1 without an error.
     - high
     - A header is taken only after the previous completion response has been transferred, replay has been closed for a cycle, every engine is idle and no request is held. The command processor presents the next header only after every core has finished the previous pass.
     - Bench ``review`` (header right after a completion, with requests waiting) and ``backpressure`` (status stream held across a pass boundary); Murphi message model.
   * - DR2
     - A miss's writes wait in the write queue and lose to reads. An equal block read a few cycles later finds the stale index entry and allocates a duplicate, and with reclaimed versions a stale version can hit. A short queue also stalls capture on a draw of 32 misses.
     - high
     - Every index and block-store read checks the queue by address and takes the newest entry. The queue is sized for a 32-miss draw without a stall, and completion waits for it to drain.
     - Murphi pipeline model; bench ``review`` (equal blocks at every spacing, across a draw boundary, a 32-miss draw) and ``workload`` (``capture_blocks_per_cycle``).
   * - DR3
     - A block written once and never again keeps a reference to an old version. When the driver moves ``base_version`` past it and the ring wraps, the block's version is reused and every later draw sends another block's content.
     - high (ECO)
     - Every pass header marks all 32 blocks dirty, so the first draw of each pass looks up every block.
     - Bench ``review`` (moved ``base_version`` with blocks never rewritten); Murphi message model. The refusal itself is part of the first ECO.
   * - DR4
     - With a pipelined reset tree, ``tready`` stays high for some cycles after ``rst_n`` is sampled low, and after ``fabric_rst_n`` rises a read return is dropped while the valid flops are still in reset.
     - high
     - The pass-through valid flops and every port handshake flop take the reset pin through one gate. The exact edges are specified.
     - Bench ``reset_core`` and ``reset_fabric`` (an access on every port in the cycle of assertion and in the first cycle after release).
   * - DR5
     - A core reset in mid-binning leaves half-written chains, and a request after the index sweep walks stale links. From unknown memories the core-link ``tvalid`` can go unknown.
     - medium
     - Replay stays closed after a core reset until the next pass completes. A core reset abandons the pass, its replay and the configuration table, and the reset sweep clears the index and the state store.
     - Bench ``reset_core`` (a tile request in the first cycle after the sweep is held); four-state run (Testbench, Four-state run): a core reset while the bin writer is busy, then a new configuration, pass and replay on all six core links, with no control output unknown.
   * - DR6
     - Ascending allocation with bank = v[1:0] puts draws that change blocks 4, 8 and 12 into one bank, so six engines get 0.39 words per cycle whatever the prefetch depth.
     - high
     - Bank = XOR of the version's five 2-bit fields, one read serves every engine waiting on that version, and the demand is recomputed (2.9 of 4 reads). :doc:`interface` states the spread under which one word per cycle holds.
     - Bench ``workload`` (stride pattern in the versions) and ``samebank`` (measured rate, printed).
   * - DR7
     - An engine takes the next request only after a tile end, so a two-draw tile gives 0.56 words per cycle, while a figure counted per tile from the first block word reads 1.0.
     - medium
     - Each engine holds one queued request and walks it while the current tile drains. The figure counts from each engine's first block word to its last over back-to-back tiles.
     - Bench ``workload`` (``replay_beats_per_cycle``).
   * - DR8
     - Fields packed into shared words parse out of step with a command processor or core built to the requirement that every field starts on a fresh word.
     - medium
     - Every field, the kind included, starts on a fresh 128-bit word. A three-block draw is 9 words on a core link.
     - Bench: every run compares every word of every record.
   * - DR9
     - The second ECO adds a priority level and six long nets in front of a grant path that closure leaves near zero slack, so the ECO revision fails setup.
     - medium
     - The bank-grant and hit-decision paths keep at least 60 ps of setup slack at the slow corner, each reported as a path group.
     - Path groups ``hit_decision`` and ``bank_grant`` in the functional constraints. Every placement, clock-tree, global-route, routing and final stage prints their worst setup slack (``eco groups:`` lines of the stage logs), and so does the timing report of each ECO stage, with the paths that the ECOs add. The run records give them, those of the ECO revision in r10 and r11.
   * - DR10
     - West to east, the macro columns and their channels use 202 of the 220 um width and leave 18 um for the output slices.
     - high
     - The width is budgeted (54, 91, 37 and 38 um in the first estimate) and six of the nine 256x32 macros fill spare height in the index and block-store columns.
     - The floorplan check (``make check-floorplan``) reports the densest 10 um bin and the density of the east 40 um where the output slices stand, and fails when a bin that holds a bank arbiter register is 70% dense or more. The run records give the figures.

Spare cells were dropped from the plan because every cell must serve the function. The ECOs add new cells into room reserved at their two sites instead.

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR11
     - The first ECO compares the candidate with ``base_version`` alone. With versions 0 to 699 allocated and the base moved to 700, candidate 100 is stale, yet a wrap-aware compare gives (100 - 700) mod 1024 = 424 and accepts it. After 424 more misses version 100 is overwritten and earlier draws replay another block.
     - high (ECO)
     - A hit is refused when ``(candidate - base) mod 1024 >= (next - base) mod 1024``. The second operand is part of the ECO's timing allowance and of the reference model.
     - The ECO bench's ``hand`` run with ``stale_versions.txt`` (the base moved by 700 and by 300, allocation across the wrap, the base at the next version) and the reference model's ``stale_refusal`` check. On the base RTL the run fails.
   * - DR12
     - Block 3 is written A, drawn, written B and drawn, then the next header marks it dirty with no new write. Compaction reads its pending slot, which holds A.
     - high
     - A header exchanges the slots of each clean block as it marks it dirty, so its pending slot holds its latest data. Blocks already dirty are left alone.
     - Bench ``review``; Murphi message model.
   * - DR13
     - Two differing blocks that share a bucket replace each other's index entry at every pass, so unchanging state uses two versions a pass and the base revision runs out of versions for good after about 500 passes.
     - high
     - A configuration flag, ``restart_versions``, clears the index during the header's sweep and restarts allocation at ``base_version``. The status record reports the versions still free, so the driver can set the flag in time.
     - Bench ``review`` (exhaustion and its cure) and ``overflow``.
   * - DR14
     - State writes after an overflow, or in a pass without a configuration, are dropped with the draws, so the next pass draws with stale state and completes without an error.
     - high
     - State writes are applied until ``tlast`` in every pass. Only draws are dropped.
     - Bench ``overflow`` and ``config_errors`` (the next pass's draws carry the state written after the overflow).
   * - DR15
     - A configuration packet between passes redefines the grid of the id in use while its tiles are still being replayed, so a request can fall outside the new grid.
     - medium
     - The grid is copied into pass registers when the header is taken and used for binning and replay until the next header.
     - Bench ``config_errors``.
   * - DR16
     - With a pipelined reset and a one-cycle ``rst_n`` pulse, the ports reopen before the internal reset has acted, so a beat is accepted and then discarded.
     - medium
     - A port-open register keeps every core handshake flop closed from the sampled pin until the last reset stage has released.
     - Bench ``reset_core`` (a one-cycle reset with an access in every cycle).

Bin writer review
-----------------

The bin writer of one covered bin per cycle was reviewed from the requirements, the plan and :doc:`interface` before its RTL was written, on these cases: a bin covered by two consecutive draws, two full-grid draws in a row, link-pool exhaustion in mid-draw, a core reset in mid-binning, the header sweep and a pass without a configuration, and a tile whose bin was covered only in an earlier pass. The last four worked as planned.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR17
     - Draws 0 and 1 cover the full grid and draw 2 covers bin 255 only. The old tail 255 waits in the buffer of macro 7 while link 511 is written, and in the next cycle the tail write of link 511 goes straight to macro 7 as the buffer drains. Two writes meet on one single-port macro, and bin 255 loses draw 1 or draw 2.
     - high
     - Each macro takes one write a cycle in a fixed order: new link, buffered write, tail write from the write stage. A tail write that loses goes into the buffer, which drains and refills in the same cycle.
     - Bench ``review``, case file ``tails.txt``: bin 255 alone after two full-grid draws, then draws of bins 254 and 255, and the column x = 0, y 0 to 1, drawn twice after a draw over x 0 to 7 and y 0 to 1, with every covered bin read back. The case checks words only and is not held to the binning rule.
   * - DR18
     - Draw 0 covers x 0 to 7 and y 0 to 8, so every bin of column 0 has its tail in macro 0, and draw 1 is that column. From the second step the buffer of macro 0 holds one tail a cycle, and when draw 1's ninth bin allocates link 80 in macro 0 the buffer still holds a write. Without a wait the buffer takes a second write, and with the wait the plan's one cycle per bin is not exact.
     - medium
     - A step waits one cycle when the buffer of its new link's macro would still hold a write at the next edge, decided from the write stage and the buffers. The wait holds the tail entry, the link counter and the next draw's hand-over. :doc:`interface` states when the cycle is added.
     - Bench ``review``, case file ``tails.txt``: the column x = 0, y 0 to 8, drawn twice after a draw over x 0 to 7 and y 0 to 8, runs of 16 tails in one macro, a random mix of such rectangles and columns, and column draws up to a link overflow, with every covered bin read back. The case checks words only, so the extra cycle of the wait is not timed (Testbench, Limits of the bench).
   * - DR19
     - Draw A covers one bin and draw B has two dirty blocks, and draw C follows at once. C's compaction starts only after B is handed over, which waits for B's lookups, so C is held beyond its own blocks although A's binning ended long before. The stated hold rule names binning alone.
     - medium
     - :doc:`interface` names both causes of a hold: the lookups of the draw before, and the binning of the draw before that. The bench's rate cases separate their draws by state writes, so that only binning holds the stream.
     - Bench ``review`` (``binrate.txt``) and ``workload`` (``capture_blocks_per_cycle``).
   * - DR20
     - The tails move from the heads-and-tails macro into 5,120 flops, which the size table and the outline fixed at RTL freeze do not allow for. The fixed core then starts near 60% instead of 56%.
     - medium
     - The plan gives the reason for the registers (one table port cannot bin at one bin per cycle), keeps the 25 macros and the heads in the 256 x 32 macro, remeasures the sizes and reports the starting utilization of the new netlist in the fixed outline. The outline stays as the specification's die-area limit fixes it.
     - Synthesis and placement of the new netlist (size table of the plan, floorplan check), and sign-off's die-area goal.

Two fetch lanes
---------------

The change of the replay fetch to two lanes, with slot reservation and returns out of order, was reviewed from the requirements, the plan with the change and the interface alone. The review worked through two fetches of one engine to one version and to one bank, returns out of order, a tile end between fetches in flight, a core reset with fetches in flight and a fetch right after it, the dictionary's read against replay, depths 1 and 7, the second ECO's priority and the six-engine budget, and found no fault in 14 of these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR21
     - Engine 0 fetches versions 0 to 31 and engines 1 to 5 fetch 32 versions each whose banks follow one sequence, all starting at once. Engine 0's second fetch loses bank 1 to the five others in cycles 1 to 5, so three cycles pass without a word right after its first block word, and at a depth of 7 more gaps follow inside the token.
     - high
     - A stream's first mask word is held until the token's first four blocks are in the buffer (Malaga-SRR plan, Replay fetch), and the depth is 6, which has no wrap of lane 0. The hold was first set at three blocks, which left one word of the ECO revision's six-engine case a cycle late.
     - Bench ``review``: the six segments of the second pass of ``engines.txt`` (six engines starting 32-block tokens at once in ascending versions, one seed each), with empty known-miss lists in both revisions; the depth table of the plan.
   * - DR22
     - The budget's 3.94 reads per cycle assumes both lanes of every engine loaded. An engine whose younger fetch is granted first loads nothing until its older one is granted, because the next slot belongs to the older lane, so under saturation it falls back towards one fetch.
     - medium
     - The plan states the limit and gives the measured rate of the six-engine case at each depth instead of the 3.94 figure.
     - Plan, Throughput and latency and Replay fetch; bench ``review``.
   * - DR23
     - At an odd depth the last slot and slot 0 are both on lane 0, and consecutive versions can share a bank (7 and 8 are both in bank 2), so two fetches are serialized once per turn of the buffer and at each such pair.
     - medium
     - The plan states both cases. The depth is 6, which has no wrap of lane 0; a slot number on each lane's return path was not adopted, because it would need a select of both lanes at every slot.
     - Plan, Replay fetch; bench ``review`` at depths 1, 2, 4, 6 and 7 (table in the plan).
   * - DR24
     - The second ECO's urgency was first written for a buffer empty at its head. An engine with no block held and its head's fetch in flight was then not urgent, and one holding a later block while its head waits was urgent, so the rule departed from the requirement's empty buffer both ways.
     - medium
     - An engine is urgent when the block of its read slot is neither held nor on its way (DR28). Its head's fetch in flight ends its urgency. A later block held does not, because the core cannot take that block first, so for the core the buffer is empty.
     - ECO bench, every run with the wait check; plan, Bank priority.
   * - DR25
     - The interface's rate at depths 1 and 2 is one word per cycle, but at depth 1 three cycles pass after every block and at depth 2 one in every five, even without contention.
     - medium
     - The interface says that the depth sets how much contention an engine rides out and that at depth 1 bank conflicts stall words. The plan's table gives the rate at each depth.
     - Plan, Replay fetch (depth table).
   * - DR26
     - The size, utilization and density figures predate the second lane: twelve 256-bit return selects and twice the return wires through the crossbar's middle.
     - medium
     - The design was synthesized again (86,589 cells at depth 7 and 83,979 at depth 6), the outline was sized from the new netlist at 56%, and the layout was built and routed in it.
     - Synthesis of the frozen RTL, the floorplan check and the routed base (runs r14 and r15).
   * - DR27
     - Several statements were unclear: the base arbiter's hold, a grant that serves one port against a read that serves all ports on its version, the reset of the buffer's filled bits, the interface's 8 cycles against the plan's 8 idle edges, and no row for one engine's two fetches in one bank.
     - low
     - Each statement is reworded in the plan and the interface, and the interface has a row for two fetches of one engine in one bank.
     - Plan, Replay fetch; interface, Where requests meet.

Fetch pairs in one bank
-----------------------

The change that lets both fetches of an engine wait on one bank, granted in turn with the older first, was reviewed from the requirements, the plan with the change and the interface alone. The review worked through a pair with five other engines waiting, a pair on one version, a pair whose older fetch is granted while its lane takes another version of the bank, the order of returns on each lane, a dictionary read's hold, a core reset with a pair waiting, an urgent engine with a pair in one bank, depths 1, 2, 4 and 6, the timing of the new rules and the throughput figures, and found no fault in 10 of these cases.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR28
     - In the ECO revision, engine 0 runs empty with versions 7 (older) and 8 (younger) waiting in bank 2, and another urgent engine's grant of version 8 also serves engine 0's younger fetch. Engine 0 then holds a block on its way and is no longer urgent, so version 7 waits in the base round robin while four more urgent engines hold it, and the core sees 9 idle edges before the block it sends next. The same follows when the younger fetch is granted first at another bank.
     - high
     - The empty flag follows the block of the read slot alone, so the engine stays urgent until the fetch of the block it sends next is granted, whatever its other lane holds. At that fetch's bank the engine's grant always goes to it, since the older of two fetches in one bank goes first. The bound of 8 idle edges then holds without exception inside a draw token.
     - ECO bench, ``review`` run with ``one_bank.txt``, in which every version lies in bank 0 and the engines share versions at different times (longest wait 7 edges, against up to 75 with the former flag, run r29); plan, Bank priority.
   * - DR29
     - In the ECO revision, urgent grants fall between the base arbiter's grants. The pointer then stayed after every base grant to an engine with two fetches in the bank, because that engine was never granted in the cycle before, so one engine could take all base grants of a bank for a whole token.
     - medium
     - The base arbiter keeps its pointer once at most: a register of the arbiter records that its last grant kept the pointer, and it is loaded at the arbiter's own grants only.
     - No run shows the limit needed. The fetch model cannot form the case at its size (Replay protocol models, Fetch model), and the ECO bench passes with the limit.
   * - DR30
     - At an odd depth the lane of the next slot is not the older fetch's lane at the wrap (at depth 7, slots 5 and 6 wait and the next slot is 0), so the younger fetch was granted first and the older one waited up to a further turn.
     - medium
     - The older fetch is taken as the one whose slot is two before the reserve pointer, which equals the lane of the next slot at even depths. With the pointer at slot 1 the slot two before it is the last slot, whose fetch is granted before slot 0's is loaded, so at an odd depth the older fetch is then lane 1's, the slot before the last.
     - Bench ``review`` at depths 1, 2, 4, 6 and 7 (table in the plan). ECO bench, ``one_bank.txt`` at every depth but 6, which waited up to 13 idle edges at depths 3, 5 and 7 with the pointer rule alone.
   * - DR31
     - The plan's Replay fetch still named the older of two fetches in one bank as the one on the lane of the next slot to reserve. At depth 7 with the reserve pointer at slot 0, slots 5 and 6 wait in one bank and that lane holds slot 6, so an urgent engine's grant would go to the younger fetch and its next block word could wait 9 to 14 idle edges.
     - medium
     - The plan named the rule of an earlier form. It now gives the rule that the RTL applies (DR30), so the urgent grant goes to the read slot's fetch at every depth.
     - As DR30; plan, Replay fetch.
   * - DR32
     - The plan's table of ECO registers described ``prefetch_busy`` as set by a grant in the first return register of the read slot's lane. With that flag an engine whose next block has moved on to the second return register would be urgent for a cycle, although its block is on its way.
     - medium
     - The table now gives the flag as the ECO builds it: the read slot's block held at the next edge, or a grant moving into the second return register of that slot's lane, both for the read slot as it stands at the next edge.
     - Plan, Bank priority and its register table; ECO bench, every run with the wait check.
   * - DR33
     - The interface said that an engine with two fetches in one bank takes both grants of its turn back to back, and the plan that the base arbiter bounds every wait at eleven grants. In the ECO revision the urgent pointer moves past every urgent grant, so another urgent engine can come between the two, and a fetch of an engine that is not urgent can wait behind any number of urgent grants.
     - low
     - Both statements are limited to the base revision, or to cycles in which no engine is urgent at the bank. The engine's core is fed from its buffer meanwhile, and the engine is urgent once the buffer runs empty.
     - Interface, Throughput and latency and Where requests meet; plan, Bank priority.
   * - DR34
     - Engine E holds the block of slot r + 1 while the fetch of its read slot r waits at a bank. Engine F holds no block, its read slot's grant is in flight and its next fetch waits at the same bank. E is urgent and F is not, although F's buffer holds nothing.
     - low
     - None. The plan reads the requirement's empty buffer as empty for the core: F's next block is on its way, while E's core waits on a block that is not, and E is the engine that the priority must serve.
     - Plan, Bank priority.
