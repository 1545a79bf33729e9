Malaga-SRR interface
====================

Malaga-SRR is the state capture and replay unit of the GPU. It takes the command processor's stream on an AXI4-Stream input, keeps 32 state blocks of 256 bits, stores one copy of every distinct block version, and records for each of 256 bins the chain of draws that touch it. Six replay engines then serve tile requests from the shader cores, each sending its core only the state blocks that changed since the last draw that core saw. The block also carries the L2 read-return bus from its south edge to its north edge through two register stages.

This document specifies everything that is visible at the ports. It is written so that you can verify the block from it: every record layout, every ordering rule and every reset edge is given here once.

Conventions
-----------

Every stream carries 128-bit words. A transfer happens on a rising edge of the stream's clock at which both ``tvalid`` and ``tready`` are high. Bit 0 is the least significant bit of ``tdata``.

Every record starts on a fresh word, and so does every field of a record. The record kind is the first field. A field occupies the low bits of its word, and the bits above it are reserved: the block ignores them on input and drives them to zero on output.

All times are in cycles of ``clk`` unless a port belongs to the fabric clock. "Edge n" means the n-th rising edge of the clock after the reference edge. A registered output that rises or falls at edge n, or is high or low from edge n, takes its new value just after edge n, so a transfer at edge n still sees the old value.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 8 10 60

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1.175 GHz
   * - ``rst_n``
     - in
     - 1
     - Core reset, active low, synchronous to ``clk``
   * - ``fabric_clk``
     - in
     - 1
     - Fabric clock, 1.05 GHz, asynchronous to ``clk``; clocks the pass-through only
   * - ``fabric_rst_n``
     - in
     - 1
     - Fabric reset, active low, synchronous to ``fabric_clk``
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in functional operation
   * - ``scan_in[17:0]``, ``scan_out[17:0]``
     - in, out
     - 18
     - Scan chains 0 to 15 on ``clk``, 16 and 17 on ``fabric_clk``
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tready``, ``s_axis_tlast``
     - in, in, out, in
     - 128, 1, 1, 1
     - Command input from the command processor
   * - ``tile_req_valid[5:0]``, ``tile_req_ready[5:0]``
     - in, out
     - 6, 6
     - One tile request handshake per engine; bit e belongs to engine e
   * - ``tile_req_bin[47:0]``
     - in
     - 48
     - Requested bin, bits ``[8e+7:8e]`` for engine e
   * - ``m_status_tdata``, ``m_status_tvalid``, ``m_status_tready``, ``m_status_tlast``
     - out, out, in, out
     - 128, 1, 1, 1
     - Status records and completion responses
   * - ``m_coreN_tdata``, ``m_coreN_tvalid``, ``m_coreN_tready``, ``m_coreN_tlast``
     - out, out, in, out
     - 128, 1, 1, 1
     - Core link of engine N (N = 0 to 5)
   * - ``l2_in_data``, ``l2_in_tag``, ``l2_in_valid``
     - in
     - 512, 64, 1
     - L2 read return from the south, on ``fabric_clk``
   * - ``l2_out_data``, ``l2_out_tag``, ``l2_out_valid``
     - out
     - 512, 64, 1
     - L2 read return to the north, on ``fabric_clk``

Every input is captured in a register at the block's edge and every output is driven from a register, so no combinational path crosses the block. The ready outputs (``s_axis_tready``, ``tile_req_ready``) are registered, so a source may see ready high in a cycle in which the block is about to close. The block never accepts a transfer while the logic behind the port is in reset.

Record kinds
------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Code (word 0, bits [7:0])
     - Stream
     - Words
   * - Configuration
     - ``0x01``
     - command input
     - 5
   * - Pass header
     - ``0x02``
     - command input
     - 3
   * - State write
     - ``0x03``
     - command input
     - 5
   * - Draw
     - ``0x04``
     - command input
     - 2
   * - Status
     - ``0x10``
     - status stream
     - 8
   * - Completion
     - ``0x11``
     - status stream
     - 3
   * - Draw token
     - ``0x20``
     - core link
     - 3, then 2 for each changed block
   * - Tile end
     - ``0x21``
     - core link
     - 2

Command input
-------------

A packet is the sequence of words up to and including the one with ``s_axis_tlast`` high. Between passes, a packet is either a configuration packet or a pass. The kind in the first word decides which. A packet that starts with any other kind is dropped up to its ``tlast``.

Configuration packet
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Word
     - Field
     - Bits
   * - 0
     - kind ``0x01``
     - [7:0]
   * - 1
     - configuration id
     - [1:0]
   * - 2
     - grid width in bins, then grid height in bins
     - [4:0] width, [12:8] height
   * - 3
     - ``base_version``
     - [9:0]
   * - 4
     - flags: bit 0 is ``restart_versions``
     - [0]

The block holds four configurations, one for each id. A configuration packet writes the entry of its id and marks it valid. A grid width or height above 16 is taken as 16. A width or height of 0 gives an empty grid, in which every bin is out of the grid. ``tlast`` must be on word 4. A packet whose ``tlast`` comes earlier is dropped and leaves the table unchanged. A packet whose ``tlast`` comes after word 4 writes the entry, and its words after word 4 are ignored.

A configuration packet may arrive while tiles of the last pass are being replayed. It changes only the table, because each pass works on a copy of its grid taken when its header is taken (see `Pass header`_).

Pass
~~~~

A pass is one packet. It starts with a pass header and continues with state writes and draws in any order. ``tlast`` is on the last word of the last record, or on header word 2 for an empty pass.

.. list-table:: Pass header
   :header-rows: 1

   * - Word
     - Field
     - Bits
   * - 0
     - kind ``0x02``
     - [7:0]
   * - 1
     - pass id
     - [31:0]
   * - 2
     - configuration id
     - [1:0]

.. list-table:: State write
   :header-rows: 1

   * - Word
     - Field
     - Bits
   * - 0
     - kind ``0x03``
     - [7:0]
   * - 1
     - block index
     - [4:0]
   * - 2
     - word mask: bit i enables 32-bit word i of the block
     - [7:0]
   * - 3
     - data, block bits [127:0]
     - [127:0]
   * - 4
     - data, block bits [255:128]
     - [127:0]

.. list-table:: Draw
   :header-rows: 1

   * - Word
     - Field
     - Bits
   * - 0
     - kind ``0x04``
     - [7:0]
   * - 1
     - tile rectangle, inclusive: ``x_min``, ``y_min``, ``x_max``, ``y_max``
     - [3:0], [11:8], [19:16], [27:24]

Bins are numbered ``bin = 16 y + x`` on a 16 x 16 grid. A draw covers every bin with ``x_min <= x <= x_max``, ``y_min <= y <= y_max``, ``x`` below the pass's grid width and ``y`` below its grid height. A rectangle with ``x_min > x_max`` or ``y_min > y_max``, or one that lies wholly outside the grid, covers no bin. In a pass with a configuration, such a draw is still a draw: it is numbered and looked up, and it appears in no chain.

A kind other than state write or draw inside a pass, or a ``tlast`` that ends a record early, is a bad record. The record and every word after it up to ``tlast`` are dropped, and the pass completes with the bad-record flag.

Pass header
~~~~~~~~~~~

Taking a pass header starts a pass. The block accepts word 0 of a header at once and then holds ``s_axis_tready`` low until all of these hold:

1. The previous pass's completion response has been transferred on the status stream.
2. Replay is closed: accepting word 0 closes it, so every ``tile_req_ready`` is low from the second edge after word 0 is transferred, and has then been low for at least one cycle. A request transferred at word 0's edge or at either of the two edges after it is served in full from the previous pass, like every request accepted before it.
3. Every engine is idle: no tile is being walked or sent and no request is held in a port register.

You must present the next pass header only after every core has received every tile it needs from the previous pass, because the block cannot tell which tiles are still wanted.

Words 1 and 2 are then accepted. A header whose ``tlast`` comes on word 0 or word 1 is taken as a pass without a configuration: it is taken when the conditions hold, runs the sweep, marks all blocks dirty and completes with the bad-record and no-configuration flags. Its pass id is word 1, or 0 when word 1 was not sent. When word 2 has been transferred the block:

- copies the configuration named by word 2 (grid width, grid height, ``base_version``, ``restart_versions``) into pass registers used by this pass's binning and replay. If the entry is not valid, the pass has no configuration. Its grid is 0 x 0, and every draw of the pass is dropped before lookup, is not numbered and meets no limit, so the pass never overflows. Its state writes are still applied, and it completes with the no-configuration flag.
- clears the heads table in a sweep of 256 cycles. ``s_axis_tready`` stays low during the sweep.
- invalidates every engine's sent vector.
- marks all 32 state blocks dirty, so the first draw of the pass looks up every block. A block that was clean has its current and pending slots exchanged as it is marked, so that its pending slot holds its latest data.
- if ``restart_versions`` is set (and the configuration is valid), clears the block-store index during the same sweep and restarts version allocation at ``base_version``.
- resets the pass figures (draws, links, versions, hits).

State writes
~~~~~~~~~~~~

Each state block has a current slot and a pending slot in the state store. A state write merges the enabled 32-bit words of its data into the pending slot of its block and marks the block dirty. The first write to a clean block starts from the block's current content, so words that no write enables keep their latest value. State writes are applied in the order they arrive. State writes are applied in every pass, also after the pass has overflowed or when it has no configuration: only draws are dropped then.

Draws and compaction
~~~~~~~~~~~~~~~~~~~~

A draw takes the current state. At a draw, every dirty block is compacted in ascending block order, one block per cycle: its pending slot becomes its current slot, the block is looked up in the dictionary (`Versions`_), and its version enters the current reference vector, which holds one 10-bit version for each of the 32 blocks. The block is then clean. A block that is not dirty keeps the version it had.

The stream stalls during compaction, so a state write that follows a draw is applied after that draw's compaction and the draw uses the state from before the write. When the last lookup of the draw has resolved, the draw gets the next draw number of the pass (0 to 255), its reference vector is stored under that number, and one link is appended to the chain of every bin that it covers, in ascending bin order. The next draw's compaction starts only after the previous draw has been handed to binning, so binning of one draw overlaps the state writes and the compaction of the next.

A draw is handed to binning when two things hold: its lookups have resolved, which is some cycles after its last dirty block is compacted because the dictionary's lookup pipeline and its queued writes must drain, and the bin writer has taken the last bin of the draw before it. The compaction of a draw starts only after the draw before it has been handed to binning. So the stream is held at a draw beyond its own dirty blocks only while the draw before it has not been handed over, either because its lookups are still in the dictionary or because the bin writer is still binning the draw before that one. With the bin writer free, a draw is handed over at most 36 cycles after the cycle in which its last dirty block is compacted. The worst case is 32 misses in one index macro (buckets with equal bits [1:0]), because their index writes wait until the draw's lookups stop reading that macro. Two draws with seven state writes or more between them are therefore always far enough apart for the first draw's lookups to resolve, and only binning can hold the stream at the second.

Binning takes one cycle per covered bin. The bin writer takes the next draw in the cycle in which it takes the last bin of the draw before it, or in the cycle after the hand-over when that draw covers no bin. One further cycle can be added in a rare pattern, at most once in eight bins, when the chains of nine or more consecutive bins of a draw end in links that lie in one link-pool macro (links k with equal k mod 8). Full-grid draws never add a cycle. For example, when a full-grid draw (256 bins) is handed to binning at cycle h and is followed by two short draws, the first of them is handed over at cycle h + 256 at the earliest, and the compaction of the second starts only after that.

Versions
~~~~~~~~

A version is a 10-bit number naming one stored block content. The block store holds 1,024 versions. Versions form a ring that continues across passes. After a core reset the next version to allocate is 0.

A lookup works as follows. The block's bucket is the XOR of its 26 ten-bit fields: ``bucket = data[9:0] ^ data[19:10] ^ ... ^ data[249:240] ^ {4'b0, data[255:250]}``. The index holds for each of the 1,024 buckets a valid bit and a version. If the bucket's entry is valid and the stored content of its version equals the block, the lookup is a hit and the block takes that version. Otherwise it is a miss: the block is given the next version, its content is stored under it, the bucket's entry is set to the new version, and the next version advances by one (modulo 1,024).

Lookups take effect in the order of compaction, across draws and passes, exactly as if each finished before the next began. In particular two equal blocks in one draw get the same version, and two blocks whose buckets collide replace each other's index entry.

A miss may allocate only while ``(next + 1) mod 1024 != base_version``, where ``base_version`` is the pass's. A miss that cannot allocate overflows the pass for versions. In the base revision a hit is accepted on any candidate whose content matches, so you must keep ``base_version`` fixed between core resets unless you restart allocation. A pass with ``restart_versions`` set starts from an empty index with ``next = base_version``, so it can allocate 1,023 versions.

In the ECO revision a candidate is accepted only while it is live, and a lookup whose candidate is not live is a miss. The candidate is not live when ``(candidate - base_version) mod 1024 >= (next - base_version) mod 1024``, with ``next`` the next version to allocate as the lookup takes effect. A version becomes live when it is allocated and stops being live when ``base_version`` moves past it, so you can reclaim versions by moving ``base_version`` without a restart, provided that no tile still to be replayed refers to them. When ``base_version`` equals the next version, every candidate is refused.

Overflow
~~~~~~~~

A pass overflows when a draw would need:

- a draw number beyond 255 (draws),
- more links than remain of the 2,048 in the link pool, counted as the number of bins that the draw covers, before the draw is looked up (links), or
- a version that cannot be allocated (versions).

The draw that overflows is not stored and is not binned, and neither is any later draw of the pass. A draw that overflows for links or draws, and every draw after the overflow, is dropped before any of its blocks are looked up, so its blocks stay dirty. A draw that overflows for versions is compacted in full: each of its lookups behaves as specified in `Versions`_, a miss that cannot allocate changes nothing, and the draw is dropped when its compaction ends. State writes go on being applied until ``tlast``. Tiles of an overflowed pass replay what was binned.

Completion
~~~~~~~~~~

After the pass's ``tlast``, the last draw's binning and the drain of the dictionary's pending writes, the block sends the status record and then the completion response on the status stream. Replay of the pass then opens (see `Tile requests`_).

Status stream
-------------

.. list-table:: Status record (``tlast`` on word 7)
   :header-rows: 1

   * - Word
     - Field
     - Bits
   * - 0
     - kind ``0x10``
     - [7:0]
   * - 1
     - pass id
     - [31:0]
   * - 2
     - draws stored in the pass (0 to 256)
     - [8:0]
   * - 3
     - links used in the pass (0 to 2,048)
     - [11:0]
   * - 4
     - versions allocated in the pass (0 to 1,023)
     - [10:0]
   * - 5
     - lookups that hit in the pass (the hits of a draw dropped for versions included), at most 8,224 (257 draws of 32 blocks)
     - [15:0]
   * - 6
     - versions free: ``(base_version - next - 1) mod 1024``
     - [9:0]
   * - 7
     - overflow causes (bit 0 draws, bit 1 links, bit 2 versions), set for the limits that the first overflowing draw meets, both when it meets two. Later draws add none.
     - [2:0]

.. list-table:: Completion response (``tlast`` on word 2)
   :header-rows: 1

   * - Word
     - Field
     - Bits
   * - 0
     - kind ``0x11``
     - [7:0]
   * - 1
     - pass id
     - [31:0]
   * - 2
     - result flags: bit 0 overflow, bit 1 no configuration, bit 2 bad record
     - [2:0]

A pass without a valid configuration leaves the pass's ``base_version`` at the value of the last pass that had one, or at 0 after a core reset, and its versions-free word uses that value.

Replay
------

Tile requests
~~~~~~~~~~~~~

Engine e accepts a request when ``tile_req_valid[e]`` and ``tile_req_ready[e]`` are both high. ``tile_req_ready[e]`` is high while replay is open and the engine's request register is free. Each engine holds one request in its port register behind the tile that it is walking, so a core can keep one request waiting. When the completion response's last word is transferred at edge c, the ``tile_req_ready`` of every idle engine rises at edge c + 1, so the first request can be transferred at edge c + 2. Replay closes when the next pass header's word 0 is transferred or at a core reset. After a core reset replay stays closed until a pass completes.

Any engine may request any bin, any number of times, and two engines may request the same bin at once. Each engine serves its requests in the order it accepted them.

The requested bin is ``x = bin[3:0]``, ``y = bin[7:4]``. A bin outside the pass's grid, or one that no draw covers, returns a lone tile end.

Core link records
~~~~~~~~~~~~~~~~~

For each requested bin, the engine walks the bin's chain and sends one draw token for every draw in it, in draw order, and then a tile end. ``tlast`` is high only on the last word of the tile end.

.. list-table:: Draw token
   :header-rows: 1

   * - Word
     - Field
     - Bits
   * - 0
     - kind ``0x20``
     - [7:0]
   * - 1
     - draw number
     - [7:0]
   * - 2
     - changed mask: bit k set when block k follows
     - [31:0]
   * - 3, 4
     - block k bits [127:0], then [255:128], for the lowest set bit k
     - [127:0]
   * - ...
     - two words for each further set bit, in ascending block order
     -

.. list-table:: Tile end (``tlast`` on word 1)
   :header-rows: 1

   * - Word
     - Field
     - Bits
   * - 0
     - kind ``0x21``
     - [7:0]
   * - 1
     - bin, as requested
     - [7:0]

Each engine keeps a sent vector: for each block, whether it has been sent to its core in this pass and which version. Bit k of a token's changed mask is set when block k has not been sent in this pass, or when the version sent last differs from the draw's version of block k. The sent vector is updated as the token is formed, so it lasts across tiles. Every pass header invalidates every engine's sent vector, so the first token of an engine in a pass carries all 32 blocks. A block whose content is unchanged but which was given a new version (after a bucket collision replaced its index entry) is sent again.

Block content comes from the block store, so a token carries the block as it was when its draw was compacted.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

Without contention, the first word of a tile's response is transferred at most 9 cycles after the request: if the request is transferred at edge 0 and the core holds ``tready`` high, the first word is transferred at edge 9 or earlier.

A draw token with c changed blocks is ``2c + 3`` words. At a ``PREFETCH_DEPTH`` of 6 or 7, when every draw that an engine sends changes at least 3 blocks, the core holds ``tready`` high and a request is always waiting, each engine must send one word in every cycle from its first block word to its last, across tile boundaries, provided that the versions that its draws fetch spread over the four block-store banks. The bank of version v is ``v[1:0] ^ v[3:2] ^ v[5:4] ^ v[7:6] ^ v[9:8]``. The block misses this rate when a token carries the changed blocks of several draws, even with versions allocated in ascending order as one lookup per block gives them. Such a token can hold consecutive blocks of one bank, and while six engines replay at once an engine can then send block words 1 to 3 cycles late. This is a known miss of both revisions. When many engines fetch versions that all lie in one bank, the rate falls to what one bank gives: four engines that each need a block every other cycle share one read per cycle.

Each engine can have two block fetches waiting at once, in any banks, and each bank's round-robin arbiter grants one version per cycle. An engine whose two fetches wait on one bank takes both grants of its turn one after the other, and at most two grants of a bank in a row. In the ECO revision this holds while no engine is urgent at the bank (see `Where requests meet`_). A stream of block words starts when a token's first block word is sent and no block word has been sent since the last cycle in which the link sent no word. At such a start the token's mask word is held until the engine holds the token's first four blocks, or all of its blocks when it has fewer (or as many as the buffer takes, when ``PREFETCH_DEPTH`` is below 4). The kind and field words are not held, and a token that follows a block word without a gap is not held. In a stream that the core does not stall, the first block word follows the mask word at once. When the core holds ``tready`` low within the two words before a token's mask word, whether that mask word is held is free, and the first block word may follow it after idle cycles. Six engines that start tokens of many changed blocks at the same time, in versions spread over the banks, keep the rate above. The prefetch buffer's depth sets how much bank contention an engine rides out. At a depth of 1 an engine fetches a block only once the one before it has left the buffer, so 3 idle cycles follow each block's two words even without contention, and bank conflicts add to them. Other depths are in the plan's table (Malaga-SRR plan, Replay fetch).

The capture side compacts one dirty block per cycle.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Two or more engines read the same block-store bank in one cycle
     - A round-robin arbiter per bank grants one version per cycle. Every engine waiting on that same version is served by the one read. The order between engines is free. Each engine's words are unchanged, only their timing moves. In the ECO revision an engine whose prefetch buffer is empty for its core, with the block it sends next neither held nor on its way, is granted before the other engines, so with its core ready it waits at most 8 idle edges for a block word inside a draw token. Blocks that it holds for later slots do not count, because it cannot send them first.
   * - One engine has two fetches waiting, for versions in one bank
     - Both wait, and the engine's turn of the round robin grants them one after the other before the pointer moves on (in the ECO revision, while no engine is urgent at the bank). The order of the two is free. Two fetches of one version are served by one read. Only the timing of the engine's words depends on it.
   * - Two engines read the heads, link or reference tables in one cycle
     - Round-robin arbitration; order free, results unchanged.
   * - A bucket is read and written in one cycle (two blocks of one draw, or of consecutive draws, with one bucket)
     - The later lookup sees the earlier one's result, as if lookups ran one at a time (`Versions`_).
   * - The same version is written and read in one cycle
     - The read returns the written content.
   * - The same bin is requested twice, by one engine or by two
     - Each request is walked in full. For one engine the second response carries only the blocks changed since that engine's last token.
   * - A state write arrives during compaction
     - The stream stalls. The write applies after the draw's compaction.
   * - A pass header arrives while engines are busy
     - Word 0 is accepted and replay closes. The header is taken when every engine is idle (`Pass header`_).
   * - A tile request is transferred at the edge of a pass header's word 0 or at one of the two edges after it
     - The request is served in full from the previous pass before the header is taken (`Pass header`_, condition 2).
   * - A configuration packet arrives during replay
     - The table changes. The pass being replayed keeps its own grid.
   * - The status stream is back-pressured across a pass boundary
     - The next pass header waits (condition 1).

Resets
------

Each reset acts on its own clock domain only. While ``rst_n`` is low the pass-through keeps running, and while ``fabric_rst_n`` is low the core keeps running.

Core reset
~~~~~~~~~~

Let edge 0 be the first edge of ``clk`` at which ``rst_n`` is sampled low, and edge R the first edge after it at which ``rst_n`` is sampled high.

- From edge 0, ``s_axis_tready``, every ``tile_req_ready``, ``m_status_tvalid`` and every ``m_coreN_tvalid`` are low. No transfer takes place at edge 1 or later until the port opens again.
- The logic behind the ports is reset at edges 2 to R + 1. A reset one cycle long (R = 1) still resets all of it.
- The ports stay closed until edge R + 3 at least. ``s_axis_tready`` then stays low while the block clears its index and state store in a sweep of 256 cycles, and rises at edge R + 260 at the latest when the core is idle. Every ``tile_req_ready`` stays low until a pass completes.
- A core reset abandons the pass in flight, its binning and replay, the status and completion records not yet sent, and the configuration table. After it every state block reads zero until written, the index is empty, and the next version is 0.
- SRAM contents other than the index and the state store are not cleared, and are never read before they are written again.

Fabric reset
~~~~~~~~~~~~

Let edge 0 be the first edge of ``fabric_clk`` at which ``fabric_rst_n`` is sampled low, and edge R the first at which it is sampled high again.

- ``l2_out_valid`` is low from edge 0 until a beat is passed after the reset.
- A beat with ``l2_in_valid`` high at edges 0 to R - 1 is dropped.
- A beat presented at edge R is passed and appears on ``l2_out_*`` after edge R + 1.

Pass-through
------------

A beat presented on ``l2_in_*`` with ``l2_in_valid`` high at edge n of ``fabric_clk`` appears on ``l2_out_*`` with ``l2_out_valid`` high after edge n + 1, for one cycle, unchanged. There is no back-pressure. ``l2_out_data`` and ``l2_out_tag`` hold their last passed value while ``l2_out_valid`` is low.

Scan
----

In scan shift (``scan_en`` high, both clocks at 100 MHz or below) every flip-flop is on one of 18 chains from ``scan_in[k]`` to ``scan_out[k]``. Chains 0 to 15 hold core flops and chains 16 and 17 hold fabric flops. Chains pass data inverted at some flops; the chain description written by the layout flow gives the order and the inversions. Clock gates pass the clock while ``scan_en`` is high. In functional operation ``scan_en`` must be low.
