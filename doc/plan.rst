Ruhr-IME implementation plan
============================

Ruhr-IME is one of the sixteen inline encryption slices of the CXL memory controller. Eight slices serve each DDR5 channel, interleaved by line address. The slice encrypts every 64-byte line with XTS-AES-128 on its way to media and decrypts it on its way back, and it is hardened as one flat ASAP7 macro, ``ruhr_ime``, closed at 900 MHz at the slow corner. This plan is the specification of the slice. The behaviour at the ports and registers is given in the Ruhr-IME interface specification, and this page explains how the slice produces it, how it is floorplanned and clocked, and where its sizes and margins come from.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Item
     - Target
   * - Core clock ``clk``
     - 900 MHz (1111 ps) at SS, 0.63 V, 100 C, 5% OCV
   * - Configuration clock ``cfg_clk``
     - 450 MHz (2222 ps), divided from the same source, synchronous
   * - Uncertainty
     - 35 ps setup, 8 ps hold
   * - Port budgets
     - 500 ps host side, 420 ps media side, 1000 ps AXI4-Lite, against the mean clock arrival
   * - Modes
     - func, and shift at 100 MHz over 16 chains
   * - Throughput
     - one line every 16 cycles at two reads to one full write
   * - Read-return latency
     - at most 25 cycles, uncontended
   * - SLVT share
     - at most 25% of cells
   * - Static IR drop
     - at most 3% per rail at SS
   * - Starting utilization
     - 53%, outline 4:3 with the long edge south

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - Host port
     - ``ime_host_port``
     - Skid buffers on host request and write data, the host read data register and beat assembly.
   * - Media port
     - ``ime_media_port``
     - Skid buffers on media read data, the media request arbiter and the media write data register.
   * - Request front end
     - ``ime_front_end``
     - Range lookup, slot check, same-line hazard check and the four-entry hazard queue, tweak requests for reads, tag and buffer-line allocation, media read issue.
   * - Encrypt round units
     - ``ime_aes_enc_unit``
     - AES-128 encryption of tweaks (K2) and write data (K1), forward key schedule. ROUND_UNITS of them.
   * - Decrypt round units
     - ``ime_aes_dec_unit``
     - AES-128 decryption of read data and of the old data of partial writes, backward key schedule from K1's last round key. ROUND_UNITS of them.
   * - Write buffer
     - ``ime_write_buffer``
     - 64 lines with byte enables, write tweak requests, partial-write read and merge, media write issue.
   * - Read tracker
     - ``ime_read_tracker``
     - 64 media tags, the tag free list and per-tag state.
   * - Key table
     - ``ime_key_table``
     - The key table SRAM, its read arbiter, the slot valid and range-loaded bits, and the key loader with its own key expansion.
   * - AXI4-Lite port
     - ``ime_axil_port``
     - Register map, key and range staging, command handshake to the ``clk`` domain.
   * - Status
     - ``ime_status``
     - Event counters and the in-flight line counters by epoch.
   * - Wrappers
     - ``ime_clock_gate``, ``ime_reset_sync``, ``ime_*_ram``
     - Clock gates, reset synchronizers and SRAM wrappers.

ROUND_UNITS, the number of round units per direction, is the size parameter. It is 2, chosen from the cell counts of the first synthesis and placement (see Sizes below). Each step of it adds or removes one encrypt and one decrypt unit.

Data flow
---------

A read is accepted, looked up in its host's ranges, and given a media tag. Its tweak is encrypted under the slot's K2 in a free encrypt slot, and T0 is written into the tracker word of its tag together with the slot, host, host tag and kind. Only then is the media read issued, so T0 is always stored when the data returns and the return path never waits for an encrypt unit. The returned beats are decrypted under K1's last round key, xored with their tweaks and sent to the host.

A write is accepted and given a write-buffer line at once, since full or partial is known only after its second data beat. Beat 0 waits in a staging register until beat 1 arrives, and then both halves are written whole, because the SRAMs have no write mask. The line's tweak is encrypted, and once T0 is stored the line's two block pairs are encrypted under K1 and the line is issued as a media write. A partial line first takes a media tag, reads its line from media, decrypts it, merges its enabled bytes and is then encrypted as a full line. It keeps its tag and T0 until its re-encryption has started.

Both two-beat input buffers, on host write data and media read data, fill beat 0 and then beat 1 by position, and keep each beat's last flag beside its data. A line whose flags disagree with their positions is counted when the buffer releases it, in its own 16-bit saturating counter in ``ime_status``. A misframed media line runs through the return path unchanged. Its two flags reach the host read entry, the flag of beat 0 when the entry is filled from the tracker word and that of beat 1 when the line's last block is loaded, which is at least 20 cycles before host beat 1 can be formed. The output register ORs them into ``host_rdata_error``, so the check costs no cycle on the return path.

Byte lanes 0 to 15 of each beat always carry the even blocks (0 and 2) and lanes 16 to 31 the odd blocks (1 and 3). Round unit 0 of each direction serves the even pair and unit 1 the odd pair, so each unit's datapath stays within its own half of the byte lanes.

Round units
-----------

Each round unit is a two-stage loop on a 128-bit state that runs one AES round every two cycles. It has two slots, A and B, which alternate between the stages, so the loop is busy in every cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Encrypt
     - Decrypt
   * - Load path
     - block xor tweak xor round key 0
     - block xor tweak xor round key 10
   * - 1
     - SubBytes and ShiftRows, SubWord of the key schedule
     - InvShiftRows and InvSubBytes, SubWord of the backward key schedule
   * - 2
     - MixColumns (not in round 10), AddRoundKey, load mux
     - AddRoundKey, InvMixColumns (not in the last round), load mux

The key schedule runs beside the state in the same two stages, with its own register for each slot, so each slot carries its own key. A slot's key register is cleared when its block leaves. A block loaded at edge E leaves through the unit's output register at edge E+20, and its slot takes the next block at that same edge, so a unit turns over two blocks every 20 cycles. The final tweak xor sits in the consumer's register. The latency bound leaves no room for a third stage in the loop.

A block starts only when its output has room reserved (host read data, the merge path or media write staging), so a finished block never waits in a slot. Tweak blocks take single free encrypt slots in arrival order. A write pair reserves its unit only once its own T0 is stored, since a pair that held slots while waiting for its tweak could keep every tweak behind it from starting.

Throughput
----------

In the sustained mix of two reads to one full write, 48 cycles carry three lines. The encrypt units run three tweaks and four data blocks, which is 140 of the 192 slot-cycles that two units offer, and the decrypt units run eight blocks, 160 of 192. The slice therefore carries one line every 16 cycles with about 15% margin in the decrypt units, and throughput scales with ROUND_UNITS.

Read latency
------------

The budget below is for an uncontended read at ROUND_UNITS = 2. L is the edge that accepts the line's last media beat.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - L-1 or earlier
     - Beat 0 accepted, its tag held in the media port register.
   * - L
     - Tracker word read by tag.
   * - L+1
     - Key table read of K1's last round key, addressed by the slot from the tracker word.
   * - L+2
     - Blocks 0 and 1 (C xor Tj xor round key 10) loaded into slot A of both decrypt units.
   * - L+3
     - Blocks 2 and 3 loaded into slot B.
   * - L+22
     - Slot A's result in the output register.
   * - L+23
     - Beat 0 presented, plaintext = result xor Tj.
   * - L+24
     - Beat 1 presented.

That is 24 cycles against the bound of 25. With one unit per direction the odd pair waits for the even pair, which adds 20 cycles, and the bound grows by the same 20 cycles. The return path has the first claim on the tracker and key table ports. Only the key loader can refuse it the key table, in the write cycles of a command (see Key and range loading), and it then reads the tracker word again and asks for the key in the next cycle.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Word layout
   * - ``u_key_ram``
     - fakeram_256x128
     - Word 3s: K1 of slot s. Word 3s+1: K1's last round key, written by the key loader. Word 3s+2: K2 (slots 0 to 63, words 0 to 191). Word 192+h: the four ranges of host h, range r in bits 32r+31 to 32r. Words 208 to 255 unused.
   * - ``u_wbuf_even_ram``
     - fakeram7_64x256
     - Word = buffer line: blocks 0 and 2 (lanes 0 to 15 of both beats).
   * - ``u_wbuf_odd_ram``
     - fakeram7_64x256
     - Word = buffer line: blocks 1 and 3.
   * - ``u_wbuf_enable_ram``
     - fakeram7_128x64
     - Word {line, half}: the half's 32 byte enables and 32 bits of the line's descriptor.
   * - ``u_tracker_ram``
     - fakeram7_64x256
     - Word = media tag: T0, slot, host, host tag, kind and buffer line.

Every SRAM sits behind a wrapper that holds its chip enable low while ``scan_en`` is high, so shifting writes no memory. The two fakeram7 macros ship without a behavioural model, and the project's own models are in ``rtl/macros``. Their Liberty is typical-only, so timing through them carries a 10% derate, and every figure that rests on it is an estimate.

Range valid bits live in SRAM, which powers up with arbitrary contents, so each host also has a range-loaded flip-flop that ``rst_n`` clears and LOAD_RANGES sets. A host whose bit is clear matches no range. For the same reason, and because a scan capture cycle can read the key table into flip-flops, the key loader writes zero to every key table word after each ``rst_n`` before any port becomes ready.

Ordering
--------

Requests are accepted in order. The front end looks up the range and slot, allocates a write-buffer line for every write at acceptance, and for a read requests its tweak and issues the media read once T0 is stored. A read or write whose line matches a line held in the write buffer, or a request already in the hazard queue, moves into the four-entry hazard queue and waits there until that line's media write request has been accepted. A write whose line matches an older read that has not yet been issued on media request waits in the same queue until that read has been accepted by the media scheduler, so a write can never overtake a read of its line. The front end goes on with other lines, so requests to one line keep their order and other lines pass them. It stops when a request must wait while the hazard queue is full, and when a write finds no free buffer line or its data queue full. The match uses a 12-bit hash of the line index, so a false match only delays a request.

The media scheduler completes requests to one line in the order in which they appear on media request, so a read sees every earlier write. Media write data follows the order of media write requests.

The hazard rules are settled as follows.

* A hazard queue entry records, at acceptance, exactly what it waits for, and only older requests count: buffer lines of its line whose media write has not been accepted, and, for a write, reads of its line whose media read has not been accepted. A request never waits for a younger one, because a read that waited for a later write of its line would deadlock against that write.
* A wait whose media request is accepted in the same cycle in which it is recorded is not recorded, since nothing would ever clear it.
* Entries leave as soon as their own waits clear, not in queue order.
* A read takes its media tag at acceptance, even when it is queued. There are 64 tags and four queue entries, so queued reads can never hold every tag. A partial write's tag request wins over the front end's, so that reads arriving at full rate cannot keep a partial write from its tag.
* A queued write has its buffer line from acceptance and takes its data in order, but the write buffer starts no tweak, partial read or media write for it while it is queued.
* Two reads of one line may reach media in either order.
* A partial write keeps its tag until its re-encryption has started. Its line stops being a hazard when its media write request is accepted.
* A rejected request takes no tag or buffer line and blocks nothing.

Model checking
--------------

The ordering rules were model-checked in Murphi before the write buffer and tracker RTL was written. ``make model`` runs both models, each with a limit of five minutes.

.. list-table::
   :header-rows: 1

   * - Model
     - Covers
     - Size
   * - ``model/murphi/messages.m``
     - Host requests, media requests and returns, tag and buffer-line ownership. A message that a state does not expect is an error.
     - two lines, three tags, two buffer lines, two queue entries, up to four requests
   * - ``model/murphi/pipeline.m``
     - The front end, hazard queue and write buffer cycle by cycle, with their tables and only the stalls and bypasses stated above.
     - the same sizes

Both check that every read returns the data of the last write accepted before it (data), that no tag or buffer line has two owners (ownership), that requests to one line reach media in acceptance order where a write is involved (order), and that the system never deadlocks. They found four faults in earlier drafts of the rules, each now a rule above and a testbench case: a write that overtook an older read whose tweak was slow, a read that waited for a younger write and deadlocked, queued reads that held every tag while a partial write starved, and a wait recorded in the cycle its media request was accepted, which never cleared. The models leave out key commands and the epoch counters, resets, rejected requests, round-unit timing beyond "one cycle or more", key table port stalls, host read back-pressure and ROUND_UNITS. The pipeline model allows one outside event per cycle, and models hash collisions only in the message model.

Key and range loading
---------------------

Key and range words are written through staging registers by AXI4-Lite commands. A command clears the slot's valid bit, or the host's range-loaded bit, and flips an epoch bit in the same cycle. Every line carries the epoch in which it was accepted, and two counters, one per epoch value, count the lines in flight. The loader waits until the old epoch's counter is zero, then writes the words, derives K1's last round key by running the key expansion over ten cycles with its own four S-boxes, clears the staging registers, and only then lets the AXI4-Lite port give the write response. A line therefore always runs under the keys that were in force when it was accepted.

The key table has a single port, which the readers share by fixed priority. A loader word takes the port in any cycle in which no reader asks. A 3-bit counter counts the cycles in which a ready word finds the port busy, and after four of them the loader claims the port for the next cycle, in which every reader is refused and asks again. Each word therefore waits at most four cycles, and the expansion hides the wait of K1, which bounds a command's write response at 25 ``clk`` cycles after its last old line leaves (see Commands in the Ruhr-IME interface specification).

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Logic
   * - clk
     - ``clk``
     - 1111 ps
     - everything but the AXI4-Lite port and the staging registers
   * - cfg_clk
     - ``cfg_clk``
     - 2222 ps
     - AXI4-Lite port and staging registers

``cfg_clk`` is divided from ``clk``'s source outside the slice, and its rising edges meet every second rising edge of ``clk`` at the ports. The two are timed together as one synchronous pair, so no crossing between them needs a synchronizer, but every event must survive the 2:1 ratio. A ``cfg_clk`` command is held as a level and acted on once, at its rising edge, in the ``clk`` domain, and acknowledged by a level. Counters and events stay in the ``clk`` domain, and ``cfg_clk`` reads them as levels.

The ``cfg_clk`` tree is built to the ``clk`` tree's insertion delay, so that the registers on the crossing paths see at most 30 ps of skew between the two trees. The SRAMs are clocked from the register tree rather than from a macro tree of their own, which keeps their clock arrival near that of the registers that drive them and cuts the hold buffers on the 1,003 SRAM inputs.

Clock gates (``ime_clock_gate``, an ICG cell behind a wrapper) gate each round unit, the port buffers and the staging registers, with their test enable on ``scan_en``. Valid and ready flip-flops run on ungated clocks.

Resets
------

Each domain has its own reset, ``rst_n`` and ``cfg_rst_n``, asynchronous and active low at the port. Each is synchronized in its own domain by two flip-flops and one fan-out register, and then drives synchronous resets, because no ASAP7 scan flip-flop has an asynchronous reset. The clock-gate wrapper forces its enable on while its domain is in reset, so every flip-flop behind a gate sees reset edges.

A reset takes effect three edges after the port falls: two synchronizer edges and the fan-out register. The minimum length adds one edge for the clock gates' latches and one edge in which every synchronous reset is applied, and then rounds up for margin, which gives 8 cycles of each reset's own clock.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_n``
     - 8 ``clk`` cycles
     - Every ``clk`` flip-flop: lines in flight, tags, buffer lines, slot valid and range-loaded bits, counters, the loader. The key table is then wiped over 256 cycles before any port is ready.
   * - ``cfg_rst_n``
     - 8 ``cfg_clk`` cycles
     - The AXI4-Lite port and staging registers. The loader sees this reset as a level and abandons its command.

``rst_n`` also resets the line switch's and the media scheduler's ports that face the slice, because media tags and half-sent lines cannot be recovered from one side alone.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Case
     - Clocks
   * - func
     - ``scan_en`` = 0
     - clk 1111 ps, cfg_clk 2222 ps
   * - shift
     - ``scan_en`` = 1
     - clk and cfg_clk at 10 ns from the tester

Scan is full. Every flip-flop is a scan flip-flop, in 16 chains stitched by location after the first global placement. The ``cfg_clk`` flip-flops have chains of their own, so no chain crosses between the clocks, and no chain ends on a synchronizer's first stage. Key registers in the round units are cleared when their block leaves and the staging registers after each load, so that scan shift finds no key in flip-flops. A capture cycle can still read the key table, which is why both resets are applied around scan and the ``rst_n`` wipe clears the table.

Floorplan
---------

The outline is a 4:3 rectangle with the long edge south, fixed at RTL freeze from the utilization of the trial placement. All six data buses leave on the south edge, where the slice abuts the controller's line switch. The switch is bit-sliced, so its pin order governs. The pins run by byte lane from lane 0 at the west end to lane 31, each lane holding the ``host_wdata_data``, ``host_wdata_strb``, ``host_rdata_data``, ``media_wdata_data`` and ``media_rdata_data`` bits of its byte (33 pins). The request, tag, last, error and handshake pins (123) stand at the east end. That makes 1,179 pins on M5 and M7. The north edge holds the AXI4-Lite port, clocks, resets and scan (143 pins). The order is written out in ``pins/south_pin_order.txt``.

The die is split west and east by byte lane. Port registers form a band along the south edge under their pins. Decrypt unit 0 and encrypt unit 0 sit in the west half and unit 1 of each in the east half, decrypt below encrypt. The write buffer's even half and the read tracker stand in a column on the west edge from the north corner, pins facing east. The odd half and the enable memory stand on the east edge, pins facing west. The key table lies along the north edge between them, turned so that its pins face south, with the AXI4-Lite port and key loader under it. The front end and the tracker and write-buffer control sit in the south-east, by the request pins.

Signals route on M1 to M7. The power grid has M1 and M2 rails, M5 and M6 straps, and M8 and M9 straps fed from the chip's bumps, which lie on a 40 um lattice with VDD and VSS alternating as a checkerboard and 16 um pads on M9. The lattice's first point is 20 um in from the die's south-west corner, and only pads that lie wholly on the die feed it.

Sizes
-----

The plan estimated about 46,000 synthesized cells with about 11,000 flip-flops at ROUND_UNITS = 2, and about 10,000 more cells from layout (hold buffers on the SRAM inputs and scan paths, port buffers and the clock tree). The frozen RTL synthesizes to 55,918 cells with 13,480 flip-flops, and the routed layout holds 71,245 cells. The excess comes mostly from the write buffer's 64 line hashes and their compare, the per-request copy of the slot valid bits, the deeper write start queue and the registers kept apart for the equivalence checks.

The outline follows from the synthesized cell area A_c (8,814.5 um2 at freeze) and the macro area A_m (6,433.9 um2) at the starting utilization u = 0.53. With a core margin m of 2.16 um, a die of 4k by 3k um gives a core of (4k - 2m) by (3k - 2m), and k solves (4k - 2m)(3k - 2m) = (A_c + A_m) / u. The core sides then snap to whole sites (0.054 um) and rows (0.27 um), which gives a core of 196.56 x 146.34 um and a die of 200.88 x 150.66 um. These sizes were frozen with the RTL.

.. list-table::
   :header-rows: 1

   * - Budget
     - Derivation
     - Figure
   * - South pins
     - 32 byte lanes of 33 pins, plus 123 request, tag and handshake pins
     - 1,179 on M5 and M7, one every 0.17 um of the 200.88 um edge
   * - North pins
     - 106 AXI4-Lite, 5 clock, reset and scan-enable, 32 scan data
     - 143
   * - Encrypt slot-cycles in 48 cycles at the 2:1 mix
     - (3 tweaks + 4 data blocks) x 20 cycles, of 2 units x 2 slots x 48
     - 140 of 192
   * - Decrypt slot-cycles in 48 cycles at the 2:1 mix
     - 8 blocks x 20 cycles, of 192
     - 160 of 192
   * - Read latency
     - the budget above
     - 24 of 25 cycles
   * - Loop stage
     - 1111 ps less clock-to-output, setup, 35 ps uncertainty and 5% derate
     - about 900 ps for S-box, ShiftRows wiring and the load mux
