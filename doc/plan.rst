Ruhr-IME implementation plan
============================

Ruhr-IME is one of the sixteen inline encryption slices of the CXL memory controller. Eight slices serve each DDR5 channel, interleaved by line address. The slice encrypts every 64-byte line with XTS-AES-128 on its way to media and decrypts it on its way back, and it is hardened as one flat ASAP7 macro, ``ruhr_ime``, closed at 900 MHz at the slow corner with one round unit per direction. This plan is the specification of the slice. The behaviour at the ports and registers is given in the Ruhr-IME interface specification, and this page explains how the slice produces it, how it is floorplanned and clocked, and where its sizes and margins come from.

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
   * - 1 GHz grade (release 1.4)
     - ``clk`` 1000 ps and ``cfg_clk`` 2000 ps, the same outline, pins and port budgets in ps (see 1 GHz grade)
   * - Two-unit derivative (release 1.5)
     - ``ROUND_UNITS = 2`` at 900 MHz in an outline of its own: one line every 16 cycles, 25 cycles of read-return latency, die at most 31,000 um2 (see Two-unit derivative)
   * - Uncertainty
     - 35 ps setup, 8 ps hold
   * - Port budgets
     - 500 ps host side, 420 ps media side, 1000 ps AXI4-Lite, against the mean clock arrival
   * - Modes
     - func, and shift at 100 MHz over 16 chains
   * - Throughput
     - one line every 16 x 2 / ROUND_UNITS cycles at two reads to one full write, which is 32 cycles at one unit
   * - Read-return latency
     - at most 25 + 20 x max(0, 2 - ROUND_UNITS) cycles, uncontended, which is 45 cycles at one unit
   * - SLVT share
     - at most 25% of cells
   * - Static IR drop
     - at most 3% per rail at SS
   * - Starting utilization
     - 53%, outline 4:3 with the long edge south
   * - Die area
     - at most 27,800 um2
   * - Placed cells
     - about 50,000, an estimate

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

ROUND_UNITS, the number of round units per direction, is the size parameter, and the slice is built with 1. The requirements accept 1 to 3 once trial synthesis gives the area, and the trial placed 50,570 cells at one unit against 61,046 at two (run record Trial size). One unit lies nearest the estimate of 50,000 placed cells, and its figures meet the scaled targets of one line every 32 cycles in the 2:1 mix and a read-return bound of 45 cycles.

The parameter still builds 2 and 3. With two units, unit 0 of each direction takes the even blocks and unit 1 the odd blocks, and each unit's datapath stays within its own half of the byte lanes. A third unit takes a block whose own unit is busy.

Data flow
---------

A read is accepted, looked up in its host's ranges, and given a media tag. Its tweak is encrypted under the slot's K2 in a free encrypt slot, and T0 is written into the tracker word of its tag together with the slot, host, host tag and kind. Only then is the media read issued, so T0 is always stored when the data returns and the return path never waits for an encrypt unit. The returned beats are decrypted under K1's last round key, xored with their tweaks and sent to the host.

A write is accepted and given a write-buffer line at once, since full or partial is known only after its second data beat. Beat 0 waits in a staging register until beat 1 arrives, and then both halves are written whole, because the SRAMs have no write mask. The line's tweak is encrypted, and once T0 is stored the line's two block pairs are encrypted under K1 and the line is issued as a media write. A partial line first takes a media tag, reads its line from media, decrypts it, merges its enabled bytes and is then encrypted as a full line. It keeps its tag and T0 until its re-encryption has started.

Both two-beat input buffers, on host write data and media read data, fill beat 0 and then beat 1 by position, and keep each beat's last flag beside its data. A line whose flags disagree with their positions is counted when the buffer releases it, in its own 16-bit saturating counter in ``ime_status``. A misframed media line runs through the return path unchanged. Its two flags reach the host read entry, the flag of beat 0 when the entry is filled from the tracker word and that of beat 1 when the line's last block is loaded, which is at least 20 cycles before host beat 1 can be formed. The output register ORs them into ``host_rdata_error``, so the check costs no cycle on the return path.

Byte lanes 0 to 15 of each beat carry the even blocks (0 and 2) and lanes 16 to 31 the odd blocks (1 and 3). The one encrypt unit serves both halves and encrypts every tweak and every block of write data. The one decrypt unit also serves both halves and decrypts the blocks of reads and the old blocks of partial writes. Because each unit takes an even block before an odd one, a line whose two beats are both in passes through in the order 0, 2, 1, 3, and a line whose beat 1 comes late in the order 0, 1, 2, 3. A line's four blocks fill the unit's two slots twice and hold it for two turns of 20 cycles.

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

A block starts only when its output has room reserved (host read data, the merge path or media write staging), so a finished block never waits in a slot. A write's blocks are offered only once its own T0 is stored, since blocks that held slots while waiting for their tweak could keep every tweak behind them from starting. In the encrypt unit a write block outranks a tweak, and a tweak never takes a slot for which a write block is waiting, because it would hold that block back by a whole turn. Tweaks take free slots one at a time in arrival order, and the tweak request queue takes reads and writes in turn.

These rules bound every wait for the encrypt unit. A write block waits at most 35 cycles, because a tweak holds a slot for at most 20 cycles and a write's own blocks 1 and 3 wait one turn. A tweak waits while write lines find the unit ready, but only lines whose T0 is already stored can offer blocks. Those are the four entries of the encrypt-ready queue, the two T0 result entries, the two entries of the partial read queue and the merge buffer. Nine lines of 40 cycles and one turn in progress give 9 x 40 + 20 = 380 cycles, and a partial line in the merge path adds its media latency. In a write-heavy mix with partial writes the one-unit design review measured at most 35 cycles for a write block and 176 cycles for a tweak.

Throughput
----------

In the sustained mix of two reads to one full write, three lines arrive every 96 cycles at the target of 32 cycles per line. In that time the encrypt unit runs three tweaks and four data blocks, which is 140 of the 192 slot-cycles that its two slots offer, and the decrypt unit runs eight blocks, 160 of 192. The decrypt unit therefore sets the limit. Each read holds it for two turns, so the two reads of three lines take 80 cycles and the slice carries one line every 26.7 cycles in steady state, 17% inside the target. The top-level testbench's workload run measures 26.62 cycles per line over 1,500 lines once the media tags are full, and the core testbench 26.66 between lines 1,500 and 2,900 of a 3,000-line run. Over the first 300 lines the figure reads 23.3, because the 64 tags and the queues absorb the difference.

Two units about halve the cycles per line. A third unit takes only the blocks whose own unit is busy, and the design review measured 11.84 cycles per line at three units, against the scaled figure of 10.67.

Read latency
------------

The budget below is for an uncontended read at ROUND_UNITS = 1 whose two media beats arrive back to back. L is the edge that accepts the line's last media beat.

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
     - Block 0 (C xor Tj xor round key 10) loaded into slot A.
   * - L+3
     - Block 2 loaded into slot B.
   * - L+22
     - Block 0's result in the output register. Block 1 loaded into slot A.
   * - L+23
     - Block 2's result in the output register. Block 3 loaded into slot B.
   * - L+42
     - Block 1's result in the output register.
   * - L+43
     - Beat 0 presented, plaintext = result xor Tj. Block 3's result in the output register.
   * - L+44
     - Beat 1 presented.

That is 44 cycles against the bound of 45. With two units the odd blocks load into the second unit in the same cycles as the even ones, and a read takes 24 cycles against 25.

An earlier line can still hold the decrypt unit when a read arrives. A line that finds the unit free loads its last two blocks 20 cycles after its first two and keeps the unit busy for 43 cycles after its last beat. A line that returns while the unit is busy takes its turns after those of the lines ahead of it, so every line returned shortly before a read can add to the read's wait. A partial write's old data takes the decrypt unit too, but presents no host read beat. The interface specification therefore calls a read uncontended only when, for every n from 1 up, fewer than n other returns ended less than n x 44 cycles before its first beat (Read latency). The one-unit design review found that a read arriving 25 cycles after a partial write's last media beat took 58 cycles, and that from a gap of 38 cycles on every read met 45.

The return path has the first claim on the tracker and key table ports. Only the key loader can refuse it the key table, in the write cycles of a command (see Key and range loading), and it then reads the tracker word again and asks for the key in the next cycle.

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

Requests are accepted in order. The front end looks up the range and slot, allocates a write-buffer line for every write at acceptance, and for a read requests its tweak and issues the media read once T0 is stored. A read or write whose line matches a line held in the write buffer, or a request already in the hazard queue, moves into the four-entry hazard queue and waits there until that line's media write request has been accepted. A write whose line matches an older read that has not yet been issued on media request waits in the same queue until that read has been accepted by the media scheduler, so a write can never overtake a read of its line. The front end goes on with other lines, so requests to one line keep their order and other lines pass them. It stops when a request must wait while the hazard queue is full, and when a write finds no free buffer line, its data queue full or the start queue full. While media or the host's write data is held back, one of these two queues fills before the 64 buffer lines run out, and it sets how many writes the slice takes (interface specification, Host request). The match uses a 12-bit hash of the line index, so a false match only delays a request.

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

``cfg_clk`` is divided from ``clk``'s source outside the slice, and its rising edges meet every second rising edge of ``clk`` at the ports. The two are timed together as one synchronous pair, so no crossing between them needs a synchronizer, but every event must survive the 2:1 ratio. A ``cfg_clk`` command is held as a level and acted on once, at its rising edge, in the ``clk`` domain, and acknowledged by a level. Counters and events stay in the ``clk`` domain, and ``cfg_clk`` reads them as levels. Release 1.1's counter clear crosses the same way: the AXI4-Lite port holds a request and a one-hot counter select as levels, the status unit clears at the first ``clk`` edge that sees the request and raises an acknowledge that follows the request, and the port answers at the next ``cfg_clk`` edge. Its paths are timed like the commands', one ``clk`` cycle in each direction, and need no timing exception.

The clock tree is built for the registers alone, from LVT buffers (BUFx4, BUFx8 and BUFx12 under a BUFx16f root) with a skew bound of 25 ps, because without a bound the tree builder spends skew on timing. Clock wires are estimated on M5, which carries the trunks, and clock nets route on M4 to M7.

The ``cfg_clk`` tree is much smaller than the ``clk`` tree and ends early. BUFx2 delay buffers are put between the ``cfg_clk`` port and the tree's root, one at a time, until the mean latency of the ``cfg_clk`` registers at SS comes within 7.5 ps of ``clk``'s, with at most 12 buffers. The registers on the crossing paths then see at most 30 ps of skew between the two trees, which the clock measurement checks in every mode and corner.

The SRAMs are taken off the clock while the tree is built, so that they get no macro tree of their own, and are then hung on the register tree. Each SRAM gets a BUFx12f buffer, placed halfway along its clock wire and fed from the tree net that brings the SRAM's clock nearest 70 ps ahead of the registers' mean latency at SS, with the wire's length weighed in. Where the wire still eats more than 20 ps of that lead, the buffer takes its input one tree level earlier. The lead meets the SRAMs' 50 ps input hold with few buffers and costs setup only on the SRAM inputs, which have ample slack.

Clock gates (``ime_clock_gate``, an ICG cell behind a wrapper) gate each round unit, the port buffers and the staging registers, with their test enable on ``scan_en``. Valid and ready flip-flops run on ungated clocks.

Timing repair
-------------

Setup is repaired at SS with a margin of 10 ps, and hold at SS and FF with a margin of 5 ps, after the clock tree and again on the global routes. Because sign-off extracts every corner with the flow's extraction rules plus via resistance, the fast corner with minimum RC that the earlier margin of 15 ps was set for does not arise. On the r4 layout sign-off's hold at FF read at most 4.8 ps below the flow's wherever the flow read under 60 ps, and with sign-off's parasitics the internal endpoints agreed to within 0.54 ps (run record Cells added after placement). With the 5 ps margin, run r11 needed 3,285 hold buffers where r10 had needed 4,895, and the flow read +34.6 ps of setup at SS and +7.8 ps of hold at FF.

Leakage recovery
----------------

From release 1.2 on, the routed layout's leakage is recovered by swapping cells with slack to a higher threshold voltage (SLVT to LVT, LVT to RVT), which keeps each cell's footprint, pins and wires. The swap keeps the repair margins above: setup at SS stays at 10 ps or more and hold at FF at 5 ps or more, with no new slew, capacitance or fanout miss. It times on OpenROAD's extraction of the layout, read before the SDC, because the layout tool's own extraction read more capacitance than sign-off's and cost 17 ps of setup on release 1.1's worst path. The clock tree keeps its LVT buffers, for a short insertion delay. The SRAMs hold two thirds of the leakage at SS, so the swap can reach at most 19% of the block's leakage, and reached 14% (run record Release 1.2 leakage recovery).

Resets
------

Each domain has its own reset, ``rst_n`` and ``cfg_rst_n``, asynchronous and active low at the port. Each is synchronized in its own domain by two flip-flops and one fan-out register, and then drives synchronous resets, because no ASAP7 scan flip-flop has an asynchronous reset. The clock-gate wrapper forces its enable on while its domain is in reset, so every flip-flop behind a gate sees reset edges.

A reset takes effect three edges after the port falls: two synchronizer edges and the fan-out register. The minimum length adds one edge for the clock gates' latches and one edge in which every synchronous reset is applied, and then rounds up for margin, which gives 8 cycles of each reset's own clock.

Each synchronizer also gives the reset's next value: its last stage, inverted, which is what the fan-out register loads at the next edge. The readys of the host, media and AXI4-Lite inputs are registered, and from release 1.3 on they load that next value too: the host and media readys take it through their accept enable, with CORE_READY, and the AXI4-Lite readys directly. So each such ready is low in the cycle before the edge at which its reset acts, and no handshake completes at that edge or while the logic behind the port is in reset (interface specification, Reset behaviour). Nothing reads a synchronizer's first stage, the readys stay registered, so no input reaches an output through logic alone, and the round units and the data paths are untouched. Releases 1.0 to 1.2 load the readys from the fan-out register, one edge later, so there a handshake could complete at the acting edge and be lost.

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

Scan is full. Every flip-flop is swapped for a scan flip-flop after the floorplan, and the flops are stitched into 16 chains by location after global placement. The ``cfg_clk`` flip-flops take chains of their own in proportion to their number, so that no chain crosses between the clocks. At the built size that is one chain, chain 15. Each ``clk`` chain covers an upright strip of equal flop count and runs south through the strip's western half and back north through its eastern half, so it starts and ends near its scan pins on the north edge. No chain ends on a synchronizer's first stage.

Once the clock tree is built, every chain is linked again leaf net by leaf net. A chain keeps its flops, visits the clock leaves nearest first from its ``scan_in`` buffer and links each leaf's flops in turn. A link within one leaf shares the whole tree up to the leaf and sees almost no skew, while a link between two leaves carries their skew and was the main cause of hold buffers on the shift paths. Relinking cut the links between leaves from 7,781 of 12,086 in run r7 to 1,126, and the shift-path hold buffers from 6,261 to 1,248 in run r8 (run record Cells added after placement).

Key registers in the round units are cleared when their block leaves and the staging registers after each load, so that scan shift finds no key in flip-flops. A capture cycle can still read the key table, which is why both resets are applied around scan and the ``rst_n`` wipe clears the table.

Floorplan
---------

The outline is a 4:3 rectangle with the long edge south, fixed at RTL freeze (see Sizes). All six data buses leave on the south edge, where the slice abuts the controller's line switch. The switch is bit-sliced, so its pin order governs. The pins run by byte lane from lane 0 at the west end to lane 31, each lane holding the ``host_wdata_data``, ``host_wdata_strb``, ``host_rdata_data``, ``media_wdata_data`` and ``media_rdata_data`` bits of its byte (33 pins). The request, tag, last, error and handshake pins (123) stand at the east end. That makes 1,179 pins, spread evenly over the width of the core and alternating between M5 and M7. The north edge holds the AXI4-Lite port, clocks, resets and scan (143 pins) between the macro columns. The order is written out in ``pins/south_pin_order.txt`` and ``pins/north_pin_order.txt``.

The SRAMs stand in two columns on the west and east edges of the core, each filled from the north corner with 3 um between macros, and the key table stands on the north edge, centred between the columns. Every macro keeps a halo of 3 um free of rows and cells, which leaves its pin escapes on M4 and the hold buffers in front of them to the rows outside.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Place
     - Orientation
     - Pins face
   * - ``u_wbuf_even_ram``
     - fakeram7_64x256
     - west column, north end
     - MY
     - east
   * - ``u_tracker_ram``
     - fakeram7_64x256
     - west column, below the even half
     - MY
     - east
   * - ``u_wbuf_odd_ram``
     - fakeram7_64x256
     - east column, north end
     - R0
     - west
   * - ``u_wbuf_enable_ram``
     - fakeram7_128x64
     - east column, below the odd half
     - R0
     - west
   * - ``u_key_ram``
     - fakeram_256x128
     - north edge, centred between the columns
     - R0
     - west

The key table stands unturned, with its pins snapped to the M4 tracks. Turned with its pins south, its M4 supply stripes ran beside the signal pins. The detailed router then found no access point for 267 of them (DRT-0073 in run r1), and left 604 violations once the pins were put on the track grid. Unturned, run r2 routed with no violation (run record Key table orientation).

Because the one encrypt unit and the one decrypt unit serve both byte-lane halves, they sit on the centre line between the macro columns, each in a region of its own. The encrypt region lies directly under the key table, 3 um below it, and the decrypt region below the encrypt region. A region is 80 um wide. It holds the unit's registers and every cell whose outputs load only the unit, which brings in the S-boxes, MixColumns, key schedule and load multiplexers. Its height is the area of those cells at the placement density of 0.62, with 5% left for taps, rounded up to whole rows. In run r7 the regions spanned x = 55.62 to 135.62 um, the encrypt region y = 32.57 to 54.17 um and the decrypt region y = 12.32 to 32.57 um, which leaves the band below 12 um to the port registers under their pins. Without regions the placer had put the encrypt unit 30 um west of the centre line, and the regions raised the round-loop slack at placement from +48.1 to +73.9 ps (run record One round unit). Every bus beat lands in a port register before any lane multiplexer, so the wires from both lane halves into the units run from register to register. The rest of the logic is placed without regions.

Power grid
----------

Signals route on M1 to M7, and M8 and M9 carry only the supply. Both nets have straps on every layer below. Each layer joins the next, so every crossing of two straps of one net carries a via.

.. list-table::
   :header-rows: 1

   * - Layer
     - Direction
     - Width (um)
     - Pitch per net (um)
     - Joined to
   * - M1, M2
     - rails along the rows
     - 0.018
     - one row
     - each other, and M2 to M5
   * - M5
     - vertical
     - 0.120, 0.072 from the other net
     - 5.4
     - M6, and the SRAMs' M4 supply pins
   * - M6
     - horizontal
     - 0.288, 0.096 from the other net
     - 5.4
     - M7, with a cut pitch of 0.078 um
   * - M7
     - vertical
     - 0.544, 0.128 from the other net
     - 8.0
     - M8
   * - M8
     - horizontal
     - 1.6
     - 8.0
     - M9, with a cut pitch of 0.114 um
   * - M9
     - vertical
     - 1.6
     - 8.0
     - the bump pads

The M6 to M7 and M8 to M9 vias take a wider cut pitch than the grid generator's default, which packs V6 and V8 cuts closer than the layout rules allow. The M7 straps replace direct M6 to M9 stacks, which the other net's M8 straps blocked at most sites and whose M7 landing pads broke the M7 width rule (run record First full sign-off). The SRAMs' M4 supply stripes join the M5 straps within a halo of 1 um.

The chip's bumps lie on a 40 um lattice with VDD and VSS alternating as a checkerboard and 16 um pads on M9. The lattice's first point, a VDD pad, lies 20 um in from the die's south-west corner, and only pads that lie wholly on the die feed it. The M9 pitch of 8 um and its offset put two straps of each net under every pad, and a pad feeds each of them at three points, at the pad's centre and 6 um north and south of it. At the built size 15 pads lie on the die (see Sizes). The highest row of them is centred at y = 100 um, while the key table and the two write-buffer data SRAMs reach up to about 141 um.

Sizes
-----

The requirements estimate about 50,000 placed cells. At the trial, one unit gave 46,227 synthesized cells with 11,233 registers and 50,570 placed cells (run record Trial size). The frozen RTL places 50,967 cells and routes 55,246 in run r11, of which 3,285 are hold buffers and 1,147 belong to the clock tree (run record Cells added after placement).

The outline follows from the synthesized cell area A_c (7,355.6 um2 at freeze) and the macro area A_m (6,433.9 um2) at the starting utilization u = 0.53. With a core margin m of 2.16 um, a die of 4k by 3k um gives a core of (4k - 2m) by (3k - 2m), and k solves (4k - 2m)(3k - 2m) = (A_c + A_m) / u = 13,789.5 / 0.53 = 26,017.9 um2. That gives k = 47.824 um and a core of 186.98 x 139.15 um. The core sides then snap to whole sites (0.054 um) and rows (0.27 um), 3,463 sites by 515 rows, which gives a core of 187.002 x 139.050 um and a die of 191.322 x 143.370 um. The die's 27,429.8 um2 lie 1.3% inside the specification's 27,800 um2. About 7,530 um2 of synthesized cells, 2.4% more than at freeze, would reach that limit. These sizes were frozen with the RTL, and the floorplan builds them whatever the netlist's area.

.. list-table::
   :header-rows: 1

   * - Budget
     - Derivation
     - Figure
   * - South pins
     - 32 byte lanes of 33 pins, plus 123 request, tag and handshake pins, over the 187.002 um of the core
     - 1,179 on M5 and M7, one every 0.159 um, and one every 0.317 um on each layer
   * - North pins
     - 106 AXI4-Lite, 5 clock, reset and scan-enable, 32 scan data, over the 120.50 um between the macro columns
     - 143, one every 0.84 um
   * - Macro area
     - 3 x 33.25 x 46.8 + 16.72 x 84.0 + 16.72 x 21.6 um2
     - 6,433.9 um2
   * - Macro columns
     - 33.25 um wide, from the core's west and east edges at x = 2.16 and 189.162 um
     - 120.50 um between them, from x = 35.41 to 155.91 um
   * - Column heights
     - west 46.8 + 3 + 46.8 um, east 46.8 + 3 + 21.6 um, of the 139.05 um of the core
     - 96.6 and 71.4 um
   * - Key table
     - 16.72 x 84.0 um, centred between the columns, top on the core's north edge at y = 141.21 um
     - x = 87.30 to 104.02 um, down to about y = 57.2 um
   * - Bump pads on the die
     - columns at x = 20 + 40i up to 180 um, whose pads end at 188 um of 191.32 um, and rows at y = 20, 60 and 100 um, since a row at 140 um would reach 148 um of 143.37 um
     - 5 x 3 = 15 pads, 8 VDD and 7 VSS
   * - Encrypt slot-cycles in 96 cycles at the 2:1 mix
     - (3 tweaks + 4 data blocks) x 20 cycles, of 1 unit x 2 slots x 96 cycles
     - 140 of 192
   * - Decrypt slot-cycles in 96 cycles at the 2:1 mix
     - 8 blocks x 20 cycles, of 192
     - 160 of 192
   * - Steady-state throughput
     - 2 reads x 2 turns x 20 cycles for every 3 lines
     - 26.7 of 32 cycles per line
   * - Read latency
     - the budget above
     - 44 of 45 cycles
   * - Loop stage
     - 1111 ps less clock-to-output, setup, 35 ps uncertainty and 5% derate
     - about 900 ps for S-box, ShiftRows wiring and the load mux

1 GHz grade
-----------

Release 1.4 adds a second speed grade of the slice, ``ruhr_ime_1ghz``: release 1.3's function at ``ROUND_UNITS = 1`` (VERSION 0x0001_0003), laid out anew for a 1000 ps ``clk`` and a 2000 ps ``cfg_clk``, still divided by two with rising edges aligned. It keeps release 1.0's outline, pins and pin order, so either grade drops into the same site of the chip and meets the line switch's wiring unchanged. The port budgets stay in nanoseconds as at 900 MHz (500 ps host, 420 ps media, 1000 ps AXI4-Lite, 500 ps for the other ports, 3000 ps in shift), the uncertainty stays 35 ps setup and 8 ps hold, and scan shift stays at 100 MHz. The line switch and the media scheduler therefore keep the same time at the pins, 500 ps and 420 ps, now half and 42% of the cycle, and the 111 ps that the shorter cycle takes come out of the slice's own share. The 900 MHz grade, releases 1.0 to 1.3, is built and signed off as before.

Only the period differs between the grades' constraints. The func SDC takes ``clk``'s period in ps from the variable ``CLK_PERIOD_PS`` where it is set, and 1111 otherwise; ``cfg_clk``'s period, its waveform and the one-period bound on the reset inputs follow from it. The grade's synthesis, layout stages and sign-off configuration set it to 1000. The 900 MHz sign-off configurations set 1111, and make keeps the variable from the shell out of every build. The shift SDC serves both grades unchanged.

The grade is built in its own folder from release 1.3's patched sources with release 1.0's stage scripts, and ends with release 1.2's threshold swap (Leakage recovery). The stage scripts gained two settings for it, which leave the 900 MHz builds as they were: a settings file of the grade's own, read after the flow's, and a clock lead for each SRAM. No RTL change is planned: a path class that the layout's own means cannot close gets an RTL patch on top of release 1.3's only with a timing report for its reason and a design review row of its own, and keeps every port and register of the interface specification cycle for cycle.

Budgets at 1000 ps
~~~~~~~~~~~~~~~~~~

Every path timed within one ``clk`` cycle loses 111 ps, and paths that start and end on ``cfg_clk`` lose 222 ps. Sign-off run t11 (release 1.1 on release 1.0's cells, before any threshold swap) has the worst path to each of 26,454 setup endpoints at SS. Moved to 1000 ps with the same cells, 469 of them miss and 614 lie under the flow's 10 ps margin, in about 25 groups by start and end. The flow repairs on its own timing, which read 15 to 17 ps worse than sign-off on release 1.0's worst paths, so the gain that the flow must find is the sign-off deficit, plus about 15 ps, plus its 10 ps margin.

.. list-table::
   :header-rows: 1
   :widths: 22 10 10 10 48

   * - Class
     - t11 or r12 at 1111 ps
     - Same cells at 1000 ps
     - Flow gain needed
     - How it is to be gained
   * - Round loop (``round_loop`` group), 20 stages in 875 ps, 224 endpoints
     - +62.3 ps
     - about -49 ps
     - about 75 ps, 8.6% of the logic delay
     - Synthesis for 1000 ps, then the layout's repair with sizing and LVT or SLVT on the loop's cones. The worst path holds no SLVT cell yet. The two units keep their regions on the centre line, which put each unit's registers and cones together (+25.8 ps at placement in release 1.0).
   * - Key expansion (``u_key_table.u_loader.u_expand.round_key``)
     - +49.8 ps
     - about -61 ps
     - about 86 ps
     - The same means, with less room: its worst paths are already 40% SLVT and carry hold buffers at the shared D pins (29 to 59 ps at SS). Hold repair must pad the short fan-in, from the staging registers, rather than the D pin. If placement shows the expansion's registers spread over the die, the expansion gets a region beside the key table.
   * - ``host_rdata_ready`` to the host read data registers, 249 endpoints
     - +56.2 ps (in-flight counter)
     - -26 to -55 ps
     - about 80 ps
     - The pin stands at x = 178 um and its loads, 231 ``host_rdata_data`` registers, the in-flight counter and a clock-gate enable, run along 175 um of the south edge, within the 465 ps that the 500 ps budget leaves. The repair must build a buffer tree from the port buffer along the south band and size the counter's 14 stages. A registered ready would change the port's cycle behaviour and is not open to the grade.
   * - Clock-gate enables (``u_out_gate``, ``u_held_gate``, the hazard queue's payload gate, and the partial queue's and request buffer's gates)
     - +66.1 to +120.3 ps
     - -44.9 to +9.3 ps
     - up to about 70 ps
     - A gate's clock arrives up to 180 ps ahead of its registers, which synthesis cannot see, so the enable paths are repaired in layout after the tree like register paths.
   * - Other ``clk`` groups: release 1.1's clear cone (``read_pointer`` to ``invalid_slot_count``), the front end's held slot and hash to the free lists, the tweak queue to the key table's ``addr_in``, four queue counters, the decrypt unit's ``sub_word``
     - +39.1 to +104.6 ps
     - -71.9 to -6.4 ps
     - up to about 97 ps
     - Synthesis for 1000 ps and the layout's repair. The clear cone came from release 1.1's ECO with x1 gates; the grade synthesizes it anew.
   * - ``cfg_clk`` registers to the key table's SRAM inputs
     - +66.6 ps
     - about -44 ps
     - about 70 ps
     - The key table's clock arrived 132 ps ahead of the ``cfg_clk`` launch in r12, where the tree stage had read a lead of 64 ps: the ``cfg_clk`` tree ends later than ``clk``'s, the two trees share no path, and routing adds the rest. The grade's tree stage aims the key table's clock at the registers' mean, with no lead. Its input hold at FF (+33.5 ps on ``wd_in``, +61.4 ps on ``addr_in``) then falls by about 30 ps, so up to 128 data pins may need hold buffers, which their setup room (233 ps at SS) allows. Paths out of the key table, at +101 ps or more at 1000 ps, lose what its inputs gain.
   * - ``cfg_clk`` paths: AXI4-Lite inputs and outputs, ``cfg_clk`` register to register
     - +323.7, +914.3, +1,974.9 ps
     - +101.7, +692.3, +1,752.9 ps
     - none
     - Nothing planned. The AXI4-Lite budgets keep 1000 ps of the 2000 ps cycle.
   * - SRAM outputs (separate run) and output ports
     - +191.1, +216.2 ps
     - about +80, +105 ps
     - none
     - Nothing planned. An SRAM's 240 ps clock-to-output still fits.
   * - Crossings between ``clk`` and ``cfg_clk``
     - +244 ps and more
     - +133 ps and more
     - none
     - Setup pairs the ``cfg_clk`` edge at 0 with the ``clk`` edge at 1000 ps, and the ``clk`` edge at 1000 ps with the ``cfg_clk`` edge at 2000 ps. Hold is checked at the shared edge, as at 900 MHz, and does not depend on the period.
   * - Hold at FF and SS, func and shift
     - +8.5 ps (FF)
     - as now
     - none
     - Hold is repaired to 5 ps at SS and FF as before. The faster flavours that setup repair brings shorten paths, so hold is read again after each repair.

The reset inputs keep a bound of one ``clk`` period to their synchronizers' first stage, which is 1000 ps in the grade, on purpose for ``cfg_rst_n`` too, whose first stage runs on ``cfg_clk``. Because the 500 ps input delay starts at the reference register's clock arrival and the bound ignores the capture latency, the wire from the port to the first stage has about 137 ps for ``cfg_rst_n`` and 150 ps for ``rst_n``. Those paths take about 30 ps.

The flow leaves ``scan_en`` free in its sessions, so that shift paths get hold repair, and it therefore also times ``scan_en`` at the functional period, which sign-off does not (scan_en is 0 there). At 1000 ps the worst of those paths comes to about +28 ps. If they show among the worst paths, the flow spends repair on them for nothing, and they are read in the tree stage's report.

Thresholds, sizing and synthesis
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Synthesis reads the func SDC with the grade's period, so it maps for 1000 ps from the three flavours, as it mapped release 1.0 for 1111 ps. The layout then repairs setup at SS with sizing and flavour changes. The SLVT share is capped at 25% of the cells, and the placement stage stops above it. The two round units hold about 11,800 cells (21% of release 1.3's 55,240), and with the key table's logic about 14,350 (26%), so SLVT on every cell of the classes above would break the cap. The repair only changes cells on failing paths, and release 1.0 ended with 2.5% SLVT after its placement read -1.5 ps, so the grade, whose flow deficit is about 75 to 97 ps on a few thousand paths, is expected under 10%. The share is read by unit at placement, after the tree and at the end. The last stage swaps every cell with slack back towards RVT, one flavour step at a time, keeping setup at SS at 10 ps or more and hold at FF at 5 ps or more. It leaves many endpoints just above 10 ps on the flow's timing, so the layout before the swap is kept as well, and the number of endpoints under 15 ps is stated before and after.

Clock tree at 1 GHz
~~~~~~~~~~~~~~~~~~~

The tree keeps release 1.0's buffers, skew bound and layers. Its budgets at 1000 ps, with release 1.3's worst figures over the corners: clock-pin slew at TT at most 60 ps (sign-off read 29.3 ps; the own measurement reads 45.2 ps at TT and 51.6 ps at SS at the sinks), registers on port paths within 5% of the period, 50 ps, of their clock's mean arrival (20.0 ps at SS), and the crossing registers within 30 ps of each other (25.5 ps at SS). The delay buffers ahead of the ``cfg_clk`` tree are added while its mean latency at SS is more than 7.5 ps ahead of ``clk``'s, so it can end up to about 10 ps behind; release 1.3 read it 11.4 ps behind at SS. The crossing margin is small, and the grade's clock measurement reads it at every corner. The insertion delay (about 323 ps mean at SS in release 1.0) does not count against the port budgets, which start at the mean arrival.

IR drop, power and leakage
~~~~~~~~~~~~~~~~~~~~~~~~~~

The grid, the bumps and the feed points stay as in release 1.0. Sign-off's IR analysis takes the SRAM power scaled to 1 GHz (2.78 mW for each 64x256, 3.33 mW for the 256x128 and 1.33 mW for the 128x64, 13.0 mW in all against 11.7 mW) and the cells' power at the workload, which grows with the clock. Release 1.3 dropped 1.07% on VDD and 1.47% on VSS, so the grade is expected at about 1.19% and 1.63%, against 3% per rail. The power grid changes only if the drop map shows a cause.

Release 1.3 used 35.28 mW at SS at the workload, of which the macros hold 24.55 mW. The same work in 10% less time gives about 39.3 mW, and faster flavours add some internal power, so the grade is expected at 39 to 42 mW. Of release 1.3's 0.8406 mW of leakage at SS, the SRAMs hold 0.6445 mW, which no flavour changes, and the cells 0.196 mW. The library's state-free leakage at SS of a logic cell averages 1.9 nW in RVT, 16 nW in LVT and 89 nW in SLVT (census of release 1.3, 0.234 mW for all cells on that basis). If the grade ends near release 1.0's mix (2.5% SLVT, 9% LVT), it would leak as release 1.1 did before its swap, 0.979 mW at SS with 0.335 mW in the cells (run p11), and the swap is expected to take part of that back. The grade's leakage is stated on sign-off's basis, with the census before and after its swap.

Attempts
~~~~~~~~

An attempt is a run from the first stage that changed, with every change tied to a cause in the paths, the congestion map or the picture. It goes on to detailed routing only with no global-route overflow and the flow's setup at SS at -10 ps or better on the global routes, since release 1.0 gained 7 ps from there to the flow's final timing and 15 ps more at sign-off. If 1000 ps is still missed after three different attempts, the miss stands as a pending item with its best figure and cause, and the hand-off goes on from the best routed layout (the swapped one if it meets the flow's floors, else the one before the swap), marked as not signed off.

Two-unit derivative
-------------------

Release 1.5 adds ``ruhr_ime_two_units``: release 1.3's function (VERSION 0x0001_0003) with ``ROUND_UNITS = 2``, two encrypt and two decrypt round units, laid out anew at 900 MHz in an outline of its own. It meets the unscaled targets, one line every 16 cycles in the 2:1 mix and at most 25 cycles of uncontended read-return latency, which the one-unit releases meet only with the requirements' scaling and allowance. The one-unit releases 1.0 to 1.4 are built and signed off as before.

The derivative's RTL is release 1.3's with two patches on top, so the locked RTL stays as it is. The first sets the top's default ``ROUND_UNITS`` from 1 to 2, so FEATURES reads two units; synthesis and the equivalence check pass the same value. The second came from the derivative's first sign-off run (d5, design review row 69): in two hold branches of the AXI4-Lite port the readys kept their value, which after any reset is already low, but from a power-up state could stay high into the edge at which ``cfg_rst_n`` acts. Both branches now lower the readys, which changes nothing in a state that a reset sequence reaches. VERSION stays 0x0001_0003. Any further RTL change needs a report for its reason, a design review row of its own, and the locked testbench, the reset-edge check and the unit testbenches passing on it unchanged. The func and shift SDC are unchanged and read at the 900 MHz period. The derivative is built in its own folder by release 1.0's stage scripts with a settings file of its own, read after the flow's, and ends with release 1.2's threshold swap (Leakage recovery).

Size and outline
~~~~~~~~~~~~~~~~

Synthesis of the patched RTL for 1111 ps gives 56,447 cells, 13,629 of them sequential, with 8,842.3 um2 of cells and the same 6,433.9 um2 of macros (run record Release 1.5 two-unit derivative). Trial synthesis at ROUND_UNITS = 2 gave 8,607 um2 with the RTL of commit 9ab917d (run record Trial size); the difference is release 1.1's and 1.3's patches and the registers kept for equivalence. By the formula of Floorplan, k solves (4k - 2m)(3k - 2m) = (8,842.3 + 6,433.9) / 0.53 = 28,823.0 um2 with m = 2.16 um, so k = 50.270 um and the core is 196.76 x 146.49 um. Snapped to 3,644 sites and 543 rows, the core is 196.776 x 146.610 um and the die 201.096 x 150.930 um, 30,351.4 um2, 2.1% inside the specification's ceiling of 31,000 um2, at a starting utilization of 52.95%. The outline is fixed in the derivative's settings before placement, and the floorplan builds it whatever a later netlist's area. With the AXI4-Lite ready patch the synthesized cells are 8,856.0 um2, which the fixed outline holds at 53.0%. The floorplan check holds the starting utilization to 53% within one point, so with the outline fixed the synthesized cells may grow to about 9,145 um2 (3.4%) before that check fails, earlier than the 9,180 um2 at which a recomputed outline would pass the die ceiling. The trial placed 61,046 cells at two units from 55,828 synthesized; about 62,000 placed cells and 65,000 after the tree and hold repair are expected, inside the specification's ceiling of 100,000.

Macros
~~~~~~

The macros keep release 1.0's arrangement, since the data flow is the same. The write buffer's even half feeds the even blocks, byte lanes 0 to 15, and stands with the read tracker in the west column from the north corner, pins facing east. The odd half, lanes 16 to 31, and the enable memory stand in the east column, pins facing west. The key table stands unturned on the north edge midway between the columns, pins facing west, as in release 1.0 (Floorplan). At the new size the west column spans x = 2.16 to 35.41 um, the east column x = 165.69 to 198.94 um, and the key table x = 92.19 to 108.91 um and y = 64.77 to 148.77 um, 84 um of the 146.6 um core height. The script finds each macro by its instance pattern and places it from the core's edges, so only the outline differs from release 1.0's floorplan.

Round-unit regions
~~~~~~~~~~~~~~~~~~

Unit 0 of each direction takes the even pair, lanes 0 to 15, and unit 1 the odd pair, lanes 16 to 31 (Round units); a tweak, a single block, goes to the lowest encrypt unit that no pair block waits for. Each half therefore holds its own encrypt and decrypt unit, as the architecture's first floorplan has it:

* ``encrypt_0`` (``g_round[0].u_enc_unit``): write blocks 0 and 2 from the even write-buffer half in the west column, and tweaks; output to the media write lanes 0 to 15 and to the tweak path.
* ``decrypt_0`` (``g_round[0].u_dec_unit``): read and partial-write old-data blocks 0 and 2 from the media read lanes 0 to 15; output to the host read lanes 0 to 15 and the merge path.
* ``encrypt_1`` and ``decrypt_1``: the same for blocks 1 and 3, lanes 16 to 31, in the east half.

Each half's two regions stand midway between its macro column and the key table, 36 um wide (x = 45.80 to 81.80 um in the west and 119.30 to 155.30 um in the east). Beyond the 3 um halos that leaves 7.4 um of rows on each side, in front of the read tracker's pins facing east and the key table's read data pins on its west face, for the cells that serve those pins, their hold buffers and the SRAM clock buffers; the stage stops if a region leaves less than 7 um. Each region holds the unit's registers and the cells that load only the unit, and is sized at the placement density of 0.62 with 5% left for taps. With release 1.0's unit areas (947.2 and 1,008.9 um2) the decrypt region is about 44.8 um and the encrypt region 47.8 um tall. Each half's stack is centred in height on the key table's lower edge: the decrypt unit lies beside the key table, from about y = 111 to 66 um, and the encrypt unit below it, to about y = 19 um, which leaves the band below 19 um to the port registers under their pins. The decrypt unit goes beside the key table because the key table's read data enters both decrypt units unregistered: in a read's first load cycle the line's key is the key table's output itself, through the decrypt scheduler into the unit's first AddRoundKey and key register. The west decrypt unit faces those pins 10 um away; the east one takes them over or around the key table, 17 to 60 um of wire. Both units' other ends, the media read data and the host read data, are registered port paths to the south. The encrypt units take their blocks from the write encrypt and merge paths' held blocks, which the write-buffer halves load, and their keys from staging registers loaded in earlier cycles, and they send their results to the media write lanes and the tweak path. The registers shared by both halves (read return control, the tweak stage, the write encrypt entries) belong to no region, and the placer puts them; their paths into the far unit are read at placement. The regions are scripted: a unit's column is named in the settings, and the stage stops if a region does not fit or leaves the core.

Pins
~~~~

The south edge keeps release 1.0's 1,179 pins in release 1.0's order on M5 and M7: byte lane 0 at the west end to lane 31, 33 pins each, then the request, tag, last, error and handshake pins at the east end. Spread across the 196.776 um core, the pitch is 0.1669 um (release 1.0: 0.1586 um), a lane takes 5.51 um, the 32 lanes take 176.2 um from x = 2.16 um, and the 123 east pins the last 20.5 um. The north edge keeps its 143 pins between the macro columns, now 130.3 um wide. Each lane at the new edge's pitch means that the line switch needs a slice of its own for the derivative, since lane 31 ends at x = 178.4 um instead of 169.7 um; the derivative's pin table, written from its layout, gives the positions, and the switch owner's acceptance of them, like that of release 1.0's order, is open. Sign-off's [frozen] table holds the ports and the order on each edge against release 1.3, and the floorplan check compares each edge's order with release 1.0's files.

Power grid and bumps
~~~~~~~~~~~~~~~~~~~~

The grid keeps release 1.0's layers, widths and pitches (rails on M1 and M2, straps on M5 to M9, M9 at 8 um), laid over the larger core by the same script. The bump lattice stays at a 40 um pitch from 20 um inside the south-west corner, which puts 5 columns by 4 rows of pads wholly on the 201.1 x 150.9 um die, 20 pads against release 1.0's 15, with feed points on the M9 straps under each pad. The derivative's feed points are committed as its own power sources file and checked against the grid.

Scan
~~~~

Every flop is a scan flop, in 16 chains stitched by location after the first global placement, as in release 1.0: the 491 ``cfg_clk`` flops in one chain and the 13,039 ``clk`` flops in 15 chains of about 869, so a load takes about 8.7 us at 100 MHz. No chain may cross between the clocks or end on a synchronizer's first stage; the floorplan check reads both, and the scan shift simulation shifts through all 16 chains on the final netlist.

Clock tree
~~~~~~~~~~

The tree keeps release 1.0's buffers, skew bound of 25 ps, layers and SRAM leads (70 ps ahead of the registers' mean at SS). The key table keeps the common lead too: at 900 MHz its inputs met with it in releases 1.0 to 1.3 (the lowest, +10.1 ps at ``addr_in[0]`` after release 1.2's swap), and the early clock serves its outputs, which now drive both decrypt units' first load unregistered. The 1 GHz grade's lead of 0 was for a shorter cycle. The tree stage's lines give each SRAM's lead, and sign-off's paths at the key table's pins show what routing made of it. The 1 GHz grade's tree came out with 640 leaf buffers and fan-outs up to 44, and its clock-pin slew read 51.8 ps at TT in sign-off and 59.7 ps at SS at the sinks in the own measurement (run record Release 1.4 1 GHz grade); release 1.0's, with 838 leaf buffers and fan-outs up to 32, read 29.3 ps and 51.6 ps. Both trees met sign-off's 60 ps at TT, but the aim that the tree builder set itself (33.1 ps) was missed in both. The derivative has about 1,400 more registers. Its tree must keep every register and SRAM clock pin at or under 48 ps at SS in the own measurement, and the measurement fails above that at every corner and mode. SS is the slowest corner, so this bounds TT too; by the grade's ratio of the own figures (51.8 to 59.7) it is about 42 ps at TT in the own measurement, and sign-off's TT figure, which reads registers alone, has come out 10 to 16 ps under the own TT figure. The lever is the leaf size: release 1.0's leaves held 13.9 sinks on average and up to 32, the grade's 18.2 and up to 44. The derivative's settings bound the leaf clusters to 20 sinks within 40 um, which needs at least 680 leaf buffers for about 13,600 sinks, and about 800 are expected. More leaves mean about 10% more clock buffers than release 1.0's tree and little change in skew, so no more hold buffers are planned for. The tree's other budgets are release 1.0's: port registers within 5% of the period, 55 ps, of their clock's mean arrival, and crossing registers within 30 ps of each other.

The first layouts showed two more needs (run record Release 1.5 two-unit derivative). The SRAMs' clock pins stand at the macros' north ends, where the corner between the even write buffer and the key table holds few ``clk`` registers, so an SRAM clock buffer halfway along its wire still drove up to 49 um of it and the pin read 51.9 ps. The derivative's tree stage therefore weighs wire at 0.6 ps/um when it picks the tree net for each SRAM, and stands each SRAM buffer 85% of the way from that net to the pin. The ``clk`` tree spreads over about 50 ps at SS, and aimed at its mean the ``cfg_clk`` tree left 30.3 ps on one crossing path, so the derivative aims the ``cfg_clk`` tree at the middle of the crossing ``clk`` registers' latencies instead. Neither setting reaches the one-unit builds.

The routing stage takes the port budgets' reference register when it reads the SDC, on estimated wires. On the routed layout the SDC read after OpenROAD's parasitics takes another register, as sign-off does, and an input path into a register that the tree clocks after it can lose hold that the routing stage saw. The derivative's flow therefore repairs the routed layout once more with the SDC read after those parasitics (``flow/hold_eco.tcl``), before the threshold swap.

Budgets at 1111 ps
~~~~~~~~~~~~~~~~~~

The figures are release 1.3's worst setup at SS by class, from the 1 GHz grade's derivation (run t11 on release 1.1's cells, r12 for release 1.0), and what two units change.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - Class
     - One unit at 1111 ps
     - With two units
   * - Round loop (``round_loop``), 20 stages in 875 ps
     - +62.3 ps
     - Each unit is release 1.3's module, without the lane multiplexers that one unit needs for both halves; the trial read +64.4 ps at placement at two units against +51.2 ps at one. Four regions keep each unit's registers and cones together. Expected at +50 ps or better. The ``round_loop`` group holds all four units, so the lane-path report gives each unit's own loop figure at placement, and the run record gives them after routing.
   * - Key expansion (``u_key_table.u_loader.u_expand``)
     - +49.8 ps
     - Unchanged logic beside the key table; synthesis names it the latest path (+6 ps on its estimate). Expected as at one unit, repaired by sizing and flavours.
   * - Other ``clk`` groups: release 1.1's clear cone, the front end's held slot and hash to the free lists, the tweak queue to the key table's ``addr_in``, four queue counters, the decrypt unit's ``sub_word``
     - +39.1 to +104.6 ps
     - The lowest non-loop class at one unit. Unchanged logic; the longer die adds up to 10 um to the front end's paths. Synthesis's worst estimate (-177.7 ps, ideal clocks, before any repair) is ``u_write_buffer.line_complete``, where one INVx1 drives 32 loads; placement's repair buffers it.
   * - Shared registers into the far unit: read return control (the select of the decrypt load multiplexer), the tweak stage, the write encrypt entries
     - +131.4 ps (``u_read_return.loaded`` into the decrypt unit)
     - A shared register now feeds two units about 75 um apart, so wherever the placer puts it one path is long: about 70 to 80 ps more wire than at one unit. Read from the lane-path report at placement.
   * - Clock-gate enables
     - +66.1 to +120.3 ps
     - Four unit gates in place of two, each in its unit's region, and the port and staging gates as before; their enables are repaired after the tree like register paths.
   * - SRAM inputs (write buffer, tracker, enable memory from ``clk``; key table from ``cfg_clk``)
     - +66.6 ps (key table)
     - The same macros and leads.
   * - SRAM outputs: the key table's read data into both decrypt units' first load (unregistered), the write-buffer halves into the write encrypt and merge paths' held blocks, the tracker word
     - +191.1 ps (separate run)
     - The east decrypt unit takes the key table's data 17 to 60 um further than the one unit did; about 50 ps of that margin may go. The held-block registers belong to no region. The flow's worst path out of each SRAM goes into the run record.
   * - Input ports (host 500 ps, media 420 ps), ``host_rdata_ready`` and ``media_rdata_valid`` included
     - +56.2 ps (``host_rdata_ready``)
     - The ready pin moves from x = 178 to 187 um and its 231 host read data loads spread over 196.8 um of the south edge instead of 187 um: about 9 um more wire to the farthest load, about 10 ps at the rate of the review at one round unit (about 112 um for 115 to 130 ps). ``media_rdata_valid`` at the east end drives the 512 media beat registers across the edge and is read too.
   * - Output ports
     - +216.2 ps
     - Unchanged in kind.
   * - AXI4-Lite and ``cfg_clk`` paths
     - +323.7 ps and more
     - Unchanged.
   * - Crossings between ``clk`` and ``cfg_clk``
     - +244 ps and more
     - Unchanged.
   * - Hold at FF, TT and SS, func and shift
     - +8.5 ps (FF)
     - Repaired to 5 ps at SS and FF as before, and read again after the swap.

Throughput and latency
~~~~~~~~~~~~~~~~~~~~~~

With two units per direction each half's blocks have their own unit, so a line's four blocks take one turn of 20 cycles in both directions, and a tweak takes whichever encrypt unit is free. The locked testbench's workload run on the derivative's RTL reads 14.14 cycles per line in the 2:1 mix and 24 cycles of uncontended read-return latency, against 16 and 25 (run d1, run record Release 1.5 two-unit derivative); the ideal steady state is two reads of 20 cycles per three lines, 13.33 cycles a line. The latency bound leaves one cycle, so no register may be added on the read path.

Power, leakage and IR drop
~~~~~~~~~~~~~~~~~~~~~~~~~~

The workload moves the same lines in about 53% of release 1.3's time (14.14 against 26.62 cycles a line), so the activity a nanosecond of the units and of the SRAMs' accesses grows by up to 1.9 times. Release 1.3 used 35.28 mW at SS, 24.55 mW of it in the macros. About half of the macros' figure is the clock energy that each fakeram charges on every edge whatever it does, about 2.4 mW each, which does not grow; scaling the rest gives about 35.5 mW in the macros and 46 to 56 mW in all. Of release 1.3's 0.8406 mW of leakage at SS, 0.6445 mW is the SRAMs', and the cells' 0.196 mW grows with the cell area by about 20%, so the derivative is expected at 0.88 to 0.92 mW after its swap. Sign-off's IR analysis takes the specification's SRAM power (11.7 mW) and the cells' power at the workload: release 1.3 dropped 1.07% on VDD and 1.47% on VSS with 15 pads; twice the cell power on 20 pads gives an expected 1.3 to 1.9%, against 3% per rail. The grid changes only if the drop map shows a cause.

Attempts
~~~~~~~~

As for the 1 GHz grade: an attempt is a run from the first stage that changed, each change tied to a cause in the paths, the congestion map or the picture, and detailed routing starts only with no global-route overflow and the flow's setup at SS at -10 ps or better. If a target is still missed after three different attempts, the miss stands in the pending list with its best figure and cause, and the hand-off goes on from the best routed layout, marked as not signed off.

Power-up readys
---------------

Release 1.6 gives the one-unit grades the derivative's AXI4-Lite ready patch, so that no ready of the slice is high at the edge at which its reset acts, whatever state the slice powers up in. Release 1.3's read block holds ``axil_arready`` while a response waits, so a power-up state with a response waiting and ``axil_arvalid`` and ``axil_rready`` low keeps arready high into the edge at which the first ``cfg_rst_n`` acts. After any reset the patch changes nothing. VERSION stays 0x0001_0003.

The change is an ECO on each grade's routed layout rather than a new layout: release 1.3's at 900 MHz and release 1.4's at 1 GHz, each with release 1.3's ECO stages, the base's OpenROAD parasitics read before the SDC, new cells in RVT and no repair in the stage. Both bases keep their outline, pins, placement and clock tree, so their views, LEF and pin table stay those of release 1.0, and each ECO has its own sign-off configuration with the base's locked limits, a frozen table against the base's final layout and targets from the patch's size (run record Release 1.6 power-up readys).

Release 1.3's reset-edge check starts every case from a reset state, which is why it passed release 1.3. The reset check from random start states draws the whole slice at random before each reset and holds every ready of the six ports to the specification's window from E on, with the input valids held high and with idle, flowing and random traffic (verification page, Release 1.6). It runs on the RTL at one and two units, on release 1.3's RTL, where it must fail, and on each ECO's final netlist.

Spare cells
-----------

Release 1.7 is the production base of the 900 MHz grade: release 1.6's function laid out anew in release 1.0's outline, pins, floorplan and power grid, with spare cells for later metal-only ECOs. The slice is placed sixteen times on the controller, so a late fix on a block without spares needs a full mask set, while one on this base needs only the metal masks that the fix touches. The spares are added by a layout stage of their own between the power grid and placement, and the RTL stays release 1.6's. A wrapper in the RTL was not chosen, because the groups' number and places follow from the floorplan, which the RTL does not know, and because synthesis removes cells whose outputs drive nothing.

Group
~~~~~

Every group holds the same cells, which cover the changes that a late fix usually needs: a missing inversion, a gate added into an enable or a select, a parity or compare bit, a stronger driver for a net that has grown, and a register. All spares are RVT, which leaks least of the three flavours, and the flip-flop is the design's own register cell (11,378 of the 12,136 registers of release 1.6's final layout are ``SDFHx1_ASAP7_75t_R``).

.. list-table::
   :header-rows: 1
   :widths: 12 26 8 10 44

   * - Type
     - Cell
     - Count
     - Inputs tied
     - Serves
   * - inv
     - ``INVx1_ASAP7_75t_R``
     - 3
     - low
     - an inversion, or a polarity fix on an enable
   * - nand2
     - ``NAND2x1_ASAP7_75t_R``
     - 3
     - high
     - gating a signal, and with an inverter any two-input function
   * - nor2
     - ``NOR2x1_ASAP7_75t_R``
     - 3
     - low
     - the dual of the NAND, for active-low terms
   * - aoi21
     - ``AOI21x1_ASAP7_75t_R``
     - 1
     - low
     - an AND-OR term, such as a forced or bypassed value
   * - oai21
     - ``OAI21x1_ASAP7_75t_R``
     - 1
     - high
     - an OR-AND term, such as a qualified enable
   * - xor2
     - ``XOR2x2_ASAP7_75t_R``
     - 2
     - low
     - a parity, compare or key bit, the commonest gate of the AES datapath
   * - buf
     - ``BUFx8_ASAP7_75t_R``
     - 1
     - low
     - driving a long or heavily loaded net after a fix
   * - dff
     - ``SDFHx1_ASAP7_75t_R``
     - 2
     - low (D)
     - a register, on the clock of its group and in a scan chain

Each spare has a tie cell of its own next to it, ``TIELOx1_ASAP7_75t_R`` or ``TIEHIx1_ASAP7_75t_R`` by the level in the table, and every input of the spare (only D of a flip-flop) is tied by it, never straight to a rail. A change that takes a spare therefore touches only that spare's tie net. The router lays a tie net as one wire over the spare's pins with a via down to each, so a change that uses some inputs of a gate removes their vias, reroutes the tie net over the pins that stay tied and brings the new nets to the freed pins, all in metal. The levels are the ones that leave a useful gate when only some inputs are freed: a NAND2 with one input freed (the other high) is an inverter, as is a NOR2 (the other low), an AOI21 with A1 and A2 freed (B low) is a NAND2, an OAI21 (B high) a NOR2, and an XOR2 with one input freed is a buffer. Both tie levels are therefore in every group. The levels are not the ones of least leakage (an OAI21 with every input high leaks about five times as much as with every input low at SS), which costs a few nanowatts a group. Spare outputs are left open, apart from the flip-flops' QN, which feeds the next scan input of the chain.

A group is 16 spares and 16 tie cells, 32 cells of 10.42 um of row width (2.81 um2), dealt to three rows about 3.56 um wide, a box of 3.56 x 0.81 um (2.89 um2). A group whose row steps over a tap cell comes out wider, up to 4.5 um.

Grid and count
~~~~~~~~~~~~~~

Every logic cell must lie within 25 um (Manhattan) of a group that holds every type, and a group reaches a point only as far as its farthest type, each type counted by its nearest cell. The groups stand on a diamond lattice from the core's lower-left corner, points (i, j) x 17 um with i + j even, which reaches every point of the plane within 17 um. A lattice point that falls where no group may stand moves to the nearest legal place within 12 um, or is dropped. The lattice alone therefore guarantees nothing near the macros, and the rule rests on the stage's own measurement: it samples the rows outside the macro halos every 1 um and adds a group at the worst point until every point is within 25 um, and stops if it cannot.

On release 1.0's floorplan the lattice has 54 points in the core, 10 of them in or beside the macros with no legal place, so there are 44 groups and none is added. The farthest row point is 21.94 um from a full group. The total is 44 x 32 = 1,408 cells, 704 spares and 704 tie cells, 123.8 um2 or 0.48% of the core. The spare share counts every cell of the groups, tie cells included, against the placed standard cells without fill and taps, spares included. Release 1.6 placed 55,357 cells (sign-off u1), so the share is expected at about 2.5% with tie cells and 1.2% without them, inside the bounds of 1% and 3% by either count. The spare check measures it on the final layout. The pitch was chosen by running the stage on the same floorplan at other pitches:

.. list-table::
   :header-rows: 1
   :widths: 16 22 18 22 22

   * - Pitch
     - Groups (added)
     - Cells
     - Farthest point
     - Share of synthesized cells
   * - 15 um
     - 51 (0)
     - 1,632
     - 24.43 um
     - 3.42%
   * - 17 um
     - 44 (0)
     - 1,408
     - 21.94 um
     - 2.96%
   * - 19 um
     - 39 (5)
     - 1,248
     - 24.75 um
     - 2.63%
   * - 21 um
     - 34 (7)
     - 1,088
     - 24.91 um
     - 2.30%

The share there is against the synthesized cells, before the repair and clock buffers that placement and the tree add. At 17 um every point is reached with 3 um to spare and no group has to be added, while the wider pitches end within 0.3 um of the rule and the narrower one risks the 3% bound.

Places
~~~~~~

A group stands in no macro halo (3 um), in no band 4 um deep behind the die-edge pins (the south edge and the north pins between the macro columns, where the port buffers, the port registers and the scan enable's input buffer go), and in no band 6 um wide beyond the halo in front of an SRAM's pin face, where its hold buffers and its clock buffer go. The faces are found from the SRAMs' pins: west for the key table, the odd write-buffer half and the enable memory, east for the tracker and the even half. A group's cells step over the tap cells in their rows. The stage places the groups as fixed cells before global placement, so the placer and the router treat them as obstacles from the start, and the round units' regions are laid over them. Six groups fall inside the two regions and take about 17 um2 of their 1,700 um2, which the regions' 5% allowance absorbs.

Clocks and scan
~~~~~~~~~~~~~~~

The spare flip-flops hang on the ungated ``clk`` net before the tree is built, so they are sinks of the ``clk`` tree, on no clock gate, and the tree builder balances them with the other sinks. Where the ``cfg_clk`` registers go is known only after global placement: the AXI4-Lite port, the status registers and the key loader's staging registers spread over about 70 x 50 um west of and beside the key table. Placement therefore takes, after global placement and before the chains are stitched, the fewest groups that bring a spare flip-flop within 25 um of every ``cfg_clk`` register, and at least two, and moves one flip-flop of each to ``cfg_clk``. Each such group keeps a ``clk`` flip-flop too, so the ``clk`` reach does not change. A metal-only change can therefore take a register in either domain without a new clock sink. The flip-flops take ``scan_en`` and stand in the 16 scan chains, which the stitch fills by location with every scan flip-flop, so the chains stay balanced (the clk chains hold 781 or 782 flip-flops after placement and the cfg_clk chain 495), and after the tree they are relinked leaf by leaf with the rest.

The tree builder groups the spare flip-flops with the registers around them where there are any. Where a group stands in an empty corner its flip-flops get a leaf of their own. A later change times a spare flip-flop against its neighbours. The tree was first held to a bound of its own on the skew to the registers around each spare, which failed beside the round units, where gated and ungated registers already differ by up to 65 ps at SS. The measurement therefore requires each spare flip-flop's latency to lie within its tree's register latencies, so that the tree treats it as any other sink, and reports the largest skew to a neighbour for the change that will use it. The tree keeps release 1.0's settings, and the measurement holds every register and SRAM clock pin to sign-off's 60 ps at every mode and corner, since the laid-out tree's leaves may come out fewer than release 1.0's, as the 1 GHz grade's did.

Holding the spares
~~~~~~~~~~~~~~~~~~

No later stage may swap, resize, move or remove a spare. The groups are placed fixed. The gates, the tie cells and the tie nets are marked dont_touch by the spare stage, so repair, hold repair and the tie fan-out repair leave them (the repair's warning RSZ-9918 names the tie outputs that it would otherwise have split). The flip-flops are marked once the clock tree is built and the chains relinked: a trial with them marked from the spare stage on stopped the clock-tree stage with ODB-0370 when the relinking disconnected a spare's scan input (run record Release 1.7 spare-cell base). The threshold swap skips every spare, and fill only fills gaps. The spare check compares every spare of the final layout with the spare stage's record.

The spares stay out of the function. The gates' outputs are open and the flip-flops' outputs reach only scan inputs, which ``scan_en`` low leaves unread, so the final netlist with its spares is proved equal to release 1.6's RTL as every other layout is.

Cost
~~~~

The spares add 1,408 cells and 123.8 um2, 88 clock sinks (about 0.7% more) and their leakage, which the library puts at a few tens of nanowatts a group at SS in their tied states. The run record gives leakage, power, timing and wire length beside release 1.6's.

Release 1.8: STATUS bit 4 as a metal-only ECO
---------------------------------------------

Release 1.8 adds STATUS bit 4, UNKNOWN_TAG_ERROR, which is set while ``UNKNOWN_TAG_COUNT`` is not zero, exactly as bits 2 and 3 follow the framing counters, and reads VERSION 0x0001_0004 (interface specification, Registers). It is the first use of release 1.7's spares: the change is made only by rewiring spare cells on release 1.7's routed layout, so every cell keeps its place and size, the fill and taps stay, and only wires and vias on the lowest layers change. The RTL change is a patch in ``eco/`` on release 1.6's sources, and the gates below are mapped from it by hand (``eco/tag_status_patch.tsv``).

Logic
~~~~~

The AXI4-Lite port loads each bit of ``axil_rdata`` through an AO32 mux, ``D = load_enable & A & B | Q & ~load_enable``, where ``load_enable`` is high under ``cfg_rst`` or an AR handshake. In bits 0 to 3 the other two A inputs are the bit's read value and ``load_ok``, which is low under ``cfg_rst`` and for an unmapped word or a core-domain word while CORE_READY is low. Bit 4 takes its read value on A2 and A3, and that value is already zero under ``cfg_rst``. STATUS and VERSION are mapped and not in the core domain, so ``load_ok`` is simply ``~cfg_rst`` on those reads. The patch therefore moves five pins of four muxes and changes nothing in the clock or reset paths:

.. list-table::
   :header-rows: 1
   :widths: 14 44 42

   * - Bit
     - Release 1.8 (new mux input)
     - Gates
   * - 4
     - ``value_4 | load_ok & (word == STATUS) & (UNKNOWN_TAG_COUNT != 0)`` on A2 and A3
     - a 16-input zero detect (8 NAND2, 4 NOR2, 2 NAND2, 1 NOR2, and an inverter for bit 0), the STATUS decode (2 NOR2, 1 NAND2), 1 NOR2, 1 AOI21 and 1 INV
   * - 0 and 1
     - ``load_ok & (word != VERSION)`` in place of ``load_ok``, so both read 0 for VERSION
     - 1 INV and 1 NOR2, shared
   * - 2
     - ``value_2 | (word == VERSION)``, so it reads 1 for VERSION
     - 1 NOR2 and 1 INV

That is 26 gates: 11 NAND2, 10 NOR2, 4 INV and 1 AOI21. No spare flip-flop is needed, because bit 4 is a combinational summary of the counter, as bits 2 and 3 are. Bit 3 of VERSION is 0 in both releases. The other words of each read-data bit are untouched: the new term of bit 4 is zero outside STATUS reads, and bits 0, 1 and 2 change only for VERSION reads.

Taps
~~~~

Each tapped net is found on release 1.7's final layout by a query (a register's pin, the one inverter on such a pin's net, a pin of the mux that drives a register's D, or a net name with the master that must drive it), and the map step stops if a query finds nothing or something else. Equivalence of the final netlist with release 1.8's RTL proves that every tap is the signal that the RTL means.

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Tap
     - Net of release 1.7
     - Why this net
   * - Counter bits 1 to 15
     - QN of ``u_status.unknown_tag_count[i]``
     - the register itself, inverted
   * - Counter bit 0
     - the inverter on QN of bit 0
     - bit 0's QN net climbs to M5, and the inverter's output stays on M1 to M3
   * - ``load_ok``, ``value_4``, ``value_2``
     - A1 of bit 0's mux, A2 of bit 4's, A1 of bit 2's
     - the mux inputs that the patch extends
   * - Read word is VERSION
     - output of the inverter after the VERSION decode's OR4
     - the decode itself (``_024651_``) climbs to M6
   * - Read word is STATUS
     - rebuilt from the STATUS decode's four inputs (``araddr[11:6]`` OR, ``araddr[3] | ~araddr[2]``, ``araddr[4]``, ``araddr[5]``)
     - the decode's output (``_024641_``) runs on M7, and a branch from it took a via stack from M7 to M1 in a trial (run y2)

The three rewired mux inputs leave ``load_ok`` (A1 of bit 0 and A2 of bit 1), ``value_4`` (A2 and A3 of bit 4) and ``value_2`` (A1 of bit 2). Each keeps its driver and its other loads, and each still drives a spare of the patch, so no existing cell is left without a load.

Spares
~~~~~~

The spare map (``flow/spare_eco_map.tcl``) assigns each gate, in the patch's order, to the nearest free spare of its type by the Manhattan distance to the pins that it connects, and then moves or swaps gates of a type while that shortens the total. The committed map (``eco/tag_status_spare_map.tsv``) takes six groups around the AXI4-Lite port and the status counters: g33 10 spares, g32 6, g28 4, g41 3, g37 2 and g36 1, none of them among g19, g18, g02 and g20, the four groups under the densest wiring. The STATUS decode's gates sit in g41 beside the decode's inputs, about 33 um from g33.

The map weighs wire length alone, so it empties types of the groups nearest the port: after release 1.8, g33 has no inverter, NAND2, NOR2 or AOI21 left, g32 no NAND2 or NOR2 and g28 no NAND2. Of the free spares, 41 of the 44 groups still hold every type, and the farthest logic cell lies 37.48 um from a group that does (943 of 55,045 logic cells lie beyond 25 um, most of them around the AXI4-Lite port), against 22.19 um before. A later fix near the port therefore takes its spares from groups farther out, g29, g37 and g41 among them, with longer wires. This is accepted for release 1.8, since it is one fix and its wires meet timing with hundreds of picoseconds to spare; a map for a later release can bound the spares that it takes from one group.

A used spare's inputs leave their tie net, which then has no load. The net loses its wire and stays on its tie cell, which stays in place: a tie cell with no net at all is counted as removed by sign-off (run ts1). Every input of every used spare is freed (none of the 26 is used partially), so no tie stays on a used spare and no freed tie drives anything. The unused spares stay tied as before.

Routing, layers and masks
~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO routes 29 nets anew: the 26 spare outputs and the three nets that the rewired pins leave. The 21 tapped nets keep their wires and gain a branch. The patch's wire is about 565 um in all (the map's pin distances), and the ECO's box, x 44 to 86 um and y 84 to 140 um, holds about 65 mm of M2 track and 65 mm of M3 track. Release 1.7's signal wiring takes 1% to 18% of the M2 tracks and 1% to 33% of the M3 tracks in the tiles of the used groups (spare congestion report, which leaves out the M2 power rails), so M2 and M3 alone have many times the tracks that the ECO needs. M4 joins for another reason: the router holds a net to a layer range only by routing anew whatever of its wire lies outside the range, and ``load_ok`` (routed anew), the QN nets of counter bits 3 to 15 and the VERSION decode's inverter output (tapped) already have wire on M4. Holding them to M2 and M3 would reroute their M4 wire, which changes M4 as well. The ECO therefore routes on M2 to M4, reaches the cells' pins through M1 as every route does, and holds every layer from V4 up. Every tap lies on M1 to M4, which is why bit 0 and both decodes are taken where they are. The routed nets that have wire above M4 (8,756 of them) are routed first and give way last, so that the router moves none of their wire to make room, which it did in a trial without that (a neighbour's M5 segment was shortened, run record Release 1.8 STATUS bit 4, run y3).

The ECO's nets are held to M2 to M4, and the router used M4 for the long horizontal runs of new nets too: of the about 546 um of new wire, 47 um lie on M2, 249 um on M3 and 250 um on M4 (run record Release 1.8 STATUS bit 4). The masks that change are therefore M1, V1, M2, V2, M3, V3 and M4, and every layer below M1 and from V4 up stays. The changed-mask list compares both GDS files layer by layer.

The sign-off counts the rerouted nets against a goal of 76: 26 new nets, 3 nets that the rewired pins leave, 21 tapped nets that gain a branch and 26 tie nets that lose their wire.

Timing
~~~~~~

The counter is in the ``clk`` domain and ``axil_rdata`` in ``cfg_clk``. ``cfg_clk`` is ``clk`` divided by two with coinciding rising edges, and the SDC has no exception between them, so the path from a counter bit to bit 4 is timed as every other ``clk`` to ``cfg_clk`` path, one ``clk`` period for setup and the common edge for hold, as bits 2 and 3 already are. With the clocks synchronous and timing met, bit 4 shows the counter as it stands just before the ``cfg_clk`` edge that accepts the read, as every register read does (interface specification, Registers). The address paths run under the AXI4-Lite port budgets. ``load_ok`` mixes ``cfg_clk`` registers with the key loader's copy of CORE_READY, a ``clk`` register, so its paths into bits 0 and 1 through the new gates are timed at one ``clk`` period too, and the others at the ``cfg_clk`` period. No spare flip-flop is used, so the spare flip-flops' skew to the gated round units does not enter. The ECO's paths are reported as a class of their own (``flow/tag_status_paths.txt`` and the worst path through each used spare).

Release 1.9: beat 0 after the line's last block
-----------------------------------------------

Release 1.9 changes when a read line's host beat 0 may leave the host read data register, at 900 MHz, at 1 GHz and at two units. Up to release 1.8 the output register presents the head entry's beat 0 as soon as its blocks 0 and 1 are decrypted, and from then on lets only that entry's beat 1 follow, so that no other line's beat comes between the two. If the line's last media beat has not been accepted, beat 1 cannot form, and every other reply waits behind it: the two-entry error reply queue fills, the next rejected read stops the front end, and after one lost or extra media beat (interface specification, Data format) the last line formed waits for a beat that the media scheduler need never send, so the slice hangs until ``rst_n``. Release 1.9 presents beat 0 only once the line's last two blocks have entered a decrypt unit, and the error replies may then go whenever the head entry's beat 0 may not (interface specification, Host read data). VERSION and FEATURES stay as in each base (0x0001_0004 at 900 MHz, 0x0001_0003 at 1 GHz and at two units), because the register map and its behaviour after reset do not change.

Logic
~~~~~

The return path holds one line at a time, in its KEY and LOAD states, from the cycle after the line starts until its last load, and a read line fills the host read entry that it was given when it started. ``ime_read_return`` therefore marks the open entry (``read_entry_open``, state KEY or LOAD with a read line), and ``ime_host_port`` takes the head entry's beat 0 as ready only when the entry is allocated, not open, and its blocks 0 and 1 are in or arriving. The open mark falls at the edge after the last load, which is the edge at which a flag set by ``read_entry_close`` would rise, so the rule is the one that a flag per entry would give, with no new register. Beat 1's readiness and the register's pairing of the two beats are unchanged.

When a line's two media beats come back to back, its last two blocks load before blocks 0 and 1 are decrypted, so its beat 0 is ready at the same cycle as before, and the latency bound of Read latency holds with the same 44 cycles at one unit and 24 at two. When beat 1 comes later, beat 0 now waits until just after the last load, and beat 1 and the latency, which counts from the last media beat, are as before. A framed line whose beat 1 comes late now waits in its entry with nothing on host read data, and rejected reads are answered meanwhile. Lines still leave in return order, since the next line cannot start in the return path before the open one has its last load. After a lost or extra media beat the last line that the count forms still waits for one more media beat, as it must, since the count decides its beats. It holds its tag, its host read entry and the in-flight count of its epoch until then, so a LOAD_KEYS or LOAD_RANGES waits for it in step 2, but it no longer holds the other replies or the front end.

ECOs
~~~~

The function is the same everywhere, so one RTL patch (``eco/host_read_rtl.patch``) goes onto each base's sources. Its gates are mapped by hand onto each layout (``eco/host_read_patch.tsv``, ``eco/host_read_1ghz_patch.tsv``, ``eco/host_read_two_units_patch.tsv``):

.. list-table::
   :header-rows: 1
   :widths: 16 24 60

   * - Release 1.9
     - Base
     - Patch
   * - 900 MHz
     - release 1.8's final layout
     - metal-only, 4 spares (XOR2, NOR2, INV, AOI21) that gate the head entry's allocated term at the AND3 of beat 0's readiness
   * - 1 GHz
     - release 1.6's final layout at 1 GHz
     - 6 new cells: the same 4 gates and two inverters beside the state and head pointer registers
   * - two units
     - release 1.5's final layout
     - 4 new cells (XOR2, NOR2 and two AOI21) that gate both entries' allocated terms at the AO33 of beat 0's readiness

The patch puts ``~head_open`` on the allocated term of beat 0's readiness, whose inputs come from registers, and not on the readiness itself, whose blocks 0 and 1 come from the decrypt units late in the cycle: through that AND3 release 1.8's layout has 32 ps of setup slack at SS in the flow, against more than 100 ps through the new gates (run record Release 1.9). A functional ECO from the synthesis of the patched RTL was tried first at 1 GHz and at two units. At two units synthesis replaced the AO33 of beat 0's readiness by an OA331 on the late path and missed setup by 21 ps at SS in the flow, and at 1 GHz it met with 2.5 ps (run record Release 1.9), since its gates loaded the inverter of the state register, which starts critical paths there. The hand-mapped patches keep every released cell and take the state and head pointer where the critical paths leave them: a buffer of the state register at two units, one inverter beside each register at 1 GHz, and the registers' inverters at 900 MHz, whose QN of ``to_merge`` also climbs to M5.

At 900 MHz the ECO runs release 1.8's metal-only stage again on release 1.8's layout, with the spare map of ``flow/spare_eco_map.tcl``, which takes only spares that no earlier ECO wired: 4 spares of groups g09 and g04, which release 1.8 left free. The 4 new nets, the net that the rewired AND3 pin leaves and the 4 tapped nets are routed on M2 to M4, reaching the pins through M1, with every layer from V4 up held, and the 4 freed tie nets lose their wire as in release 1.8. Nets rerouted are therefore 13 (4 new, 1 left, which is also a tap, 4 other taps and 4 ties), which sign-off's goal holds. At 1 GHz and at two units the functional ECO stage of release 1.6 places the new cells beside their pins, locks every released cell and routes the changed nets, with no timing repair. The spare check of release 1.9 reads the spare maps of both releases 1.8 and 1.9.

Verification
~~~~~~~~~~~~

The top-level testbench's misframing test adds the hang case: four reads whose returns are held, one extra media beat with ``last`` set, the four returns back to back, then eight reads of a host with no loaded ranges and one more read. Each rejected read must get its two zero beats within 200 cycles, the last read must be accepted, and no host read beat may fail to come for 3,000 cycles while a reply is owed. Once the last read's return has gone, the test sends one more lone beat, which completes the line that the count leaves waiting, and four framed reads must then read back clean. It fails on releases 1.5, 1.6 and 1.8 and passes on release 1.9 at every size (verification page, Release 1.9). Equivalence of each final netlist with release 1.9's RTL proves the hand-mapped taps.
