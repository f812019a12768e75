Core microarchitecture notes
============================

The core of Ruhr-IME is everything in the ``clk`` domain between the six data buses and the round units, apart from the key table and the status counters. A request enters through the host port, is looked up and checked by the front end, and then follows one of three paths. A read gets a media tag and its tweak, is issued on media request once T0 is in the tracker, and comes back through the read return path into the decrypt units and out on host read data. A full write lands in the write buffer, gets its tweak, and is encrypted into the media write staging registers. A partial write does the same after it has read, decrypted and merged its line. This page describes those paths as built, with their tables and the port uses of one line, so that the specification can take them over.

Modules
-------

.. list-table::
   :header-rows: 1

   * - Module
     - Job
   * - ``ime_host_port``
     - Two-entry request buffer that keeps each request's epoch and key table state from its acceptance, the accepted-line count, a two-beat write data buffer, two read line entries with their blocks and T0, the read data register and the error reply queue.
   * - ``ime_front_end``
     - Range lookup on key table port 3, slot check, write-buffer line allocation, and release of reads and writes. It holds ``ime_hazard_queue``.
   * - ``ime_hazard_queue``
     - A 12-bit hash and a valid bit for each of the 64 buffer lines, and the four-entry hazard queue.
   * - ``ime_tweak_path``
     - The tweak request queue, tag allocation, K2 reads on port 2, the tweak load register, two T0 result entries, and the tracker write that issues a media read or queues a full write for encryption.
   * - ``ime_read_tracker``
     - ``u_tracker_ram``, its port arbiter, the tag free list and the outstanding and partial bit of each tag.
   * - ``ime_read_return``
     - Tag check, tracker read, round key 10 read on port 0 and the decrypt loads of a returned line.
   * - ``ime_write_buffer``
     - ``u_wbuf_even_ram``, ``u_wbuf_odd_ram`` and ``u_wbuf_enable_ram`` with their arbiters, the line free list, the write data queue and the start queue. It holds ``ime_write_merge`` and ``ime_write_encrypt``.
   * - ``ime_write_merge``
     - The merge buffer of one partial line, reserved from the line's media read until its write back.
   * - ``ime_write_encrypt``
     - Two media write staging entries. One line is loaded into the encrypt units while the other finishes and is sent as a media write request and two beats.
   * - ``ime_media_port``
     - Two-beat read data buffer, the media read queue, the partial read queue, the request register with its arbiter and the write data register.
   * - ``ime_unit_scheduler``
     - Placement of blocks on the round units of one direction, with the lane muxes that one or three units need.
   * - ``ime_skid_buffer``, ``ime_beat_pair_buffer``, ``ime_fifo``, ``ime_free_list``, ``ime_alpha_step``
     - Common building blocks. The entries of the buffers and queues are held on gated clocks.

The SRAM macros sit at ``u_write_buffer/u_wbuf_even_ram/u_macro``, ``u_write_buffer/u_wbuf_odd_ram/u_macro``, ``u_write_buffer/u_wbuf_enable_ram/u_macro`` and ``u_read_tracker/u_tracker_ram/u_macro``. The round units are ``g_round[u].u_enc_unit`` and ``g_round[u].u_dec_unit``.

Front end
---------

A request is accepted at its handshake on the host request port. The request buffer stores with it the epoch, the 64 slot valid bits and its host's range-loaded bit of that cycle, and the host port counts the line in that epoch one edge later.

The front end takes one request at a time from the request buffer through four steps. In the first it reads the host's range word on port 3, in the second it compares the address with the four ranges and forms the 12-bit hash of the line index (bits 11 to 0, 23 to 12 and 33 to 24 folded by xor), and in the third it picks the first hit and compares the hash with every held buffer line. In the fourth it checks the slot valid bit and the range-loaded bit that the request brought along and places the request. A request therefore takes four cycles, and a new one can start in the cycle after it is placed.

Because a request is judged by the state of its acceptance cycle, a key command that lands while it waits in the request buffer or the front end leaves its outcome unchanged. SET_VALID and CLEAR_VALID apply to requests accepted after them. LOAD_KEYS and LOAD_RANGES count the request in the old epoch, so they write their words only after it has left, and its range lookup and key reads still see the old words. The key loader skips the counters in the cycle after the flip, since a line accepted at the flip edge is counted one edge later.

Once placed, a read goes to the tweak path, a write takes a buffer line and a place in the write data queue and goes to the start queue, and a request behind a held line goes to the hazard queue. Rejected reads go to the error reply queue, and rejected writes take a place in the write data queue marked as dropped. The front end stalls when the queue that the request needs is full, when no buffer line is free for a write, or when a released hazard entry uses the same exit in that cycle. The start queue is as deep as the write data queue, so writes that wait for their data stop the front end only when the write data queue is full.

While the hazard queue is full, requests to other lines still pass. The first request that must wait stops the front end with that request held. The request buffer then takes two more, and ``host_req_ready`` stays low until an entry leaves and the held request moves into the queue.

Hazard queue
------------

Each buffer line has a hash that is valid from the write's placement until its media write request is accepted. A new request matches when its hash equals a valid line hash or the hash of a queued entry. A matching request enters the queue with a 64-bit mask of the lines that it matched, and a line's bit is cleared in every mask when its media write request is accepted. In each cycle the oldest entry whose mask is empty leaves, ahead of any new request. Masks only ever shrink, and a younger entry of the same hash matched every line that an older one still waits for, so the rule keeps one line's requests in order without comparing entries with each other.

A write never overtakes an older read of its line on media request. A read leaves the front end before any later write of its line can start, tweaks complete in the order of their requests, and T0 results reach the tracker in that order, so the read is in the media read queue before the write's T0 is stored. The media request arbiter serves that queue ahead of partial reads and writes.

Reads
-----

A read takes a media tag from the free list when it enters the tweak request queue. The tweak path reads K2, loads the tweak into any free encrypt slot, collects T0 into one of two result entries reserved at the load, and writes the tracker word. The tracker write also pushes the media read into the media read queue, so a read is issued only once T0 is stored. A tag is outstanding from the edge that accepts its media read request until its return starts.

The read return path starts a line as soon as beat 0 is in and its tag is outstanding, which reserves a read line entry in the host port. Beats may follow one another without a gap. The timeline at ROUND_UNITS = 2 is the following, with L the edge that accepts beat 1. With the single decrypt unit of the built slice, blocks 0 and 2 load at L+2 and L+3, blocks 1 and 3 at L+22 and L+23 when the first pair leaves the loop, and beat 1 reaches the host read data register at L+44.

.. list-table::
   :header-rows: 1

   * - Edge
     - Step
   * - L-1
     - Beat 0 in the read data buffer, its tag outstanding.
   * - L
     - Tracker word read by the tag.
   * - L+1
     - Round key 10 read on port 0 at 3s+1, T0 taken into the return path and the line entry.
   * - L+2
     - Blocks 0 and 1 loaded into both decrypt units, with the key straight from the key table.
   * - L+3
     - Blocks 2 and 3 loaded, with the key held from L+2.
   * - L+22
     - Blocks 0 and 1 in the units' output registers.
   * - L+23
     - Beat 0 in the host read data register, plaintext = result xor Tj.
   * - L+24
     - Beat 1 in the host read data register.

The tag is freed when the line's last block has loaded, which is after both beats were accepted. The line entry is freed when its beat 1 enters the host read data register. Blocks that arrive while the register is busy wait in the entry, so the units never wait for the host. From release 1.9 the entry counts as open from its start until the edge after the line's last load, and beat 0 may enter the register only once it is closed. With the beats back to back that changes no edge of the timeline, since the last load comes at L+3 (L+23 with one unit). A line whose beat 1 is late waits in its entry, and the error replies pass it meanwhile.

Writes
------

Beat 0 of a write waits in the write data buffer while its byte enables are written to enable word {line, 0}. When beat 1 is in, both data halves are written whole (blocks 0 and 2 to the even memory, 1 and 3 to the odd memory) together with enable word {line, 1}. The line is then complete and marked full when all 64 enables are set. A released write starts from the head of the start queue once its data is complete, takes a tag and asks for its tweak.

A full write's T0 goes into the tracker word of its tag, and the tag enters the encrypt-ready queue. The write encryption takes a free staging entry, reads the tracker word, then K1 at 3s on port 2 and both data halves, and loads the four blocks xored with their tweaks. The ciphertext is collected in the same registers that held the plaintext, the tag is freed, and the line is sent as one media write request and two beats. The next line is loaded into the other entry meanwhile, so a write's 20 cycles in the units do not hold up the next one. Entries are sent in the order in which they were loaded. The buffer line and its hash are freed when the media write request is accepted.

A partial write's T0 also goes into the tracker, and its media read waits in the partial read queue. The arbiter issues it only when the merge buffer is free, and issuing it reserves the buffer until the merged line is written back, so one partial line at a time has its media read out. Its return therefore starts as soon as beat 0 is in, as a read's does. Its old blocks take their turns in the decrypt units as a read's blocks do, after those of any line ahead of them, so a read whose return comes while they are still in the units waits for them. The interface specification's rule for an uncontended read allows for this wait (Read latency). The merge buffer reads both data halves and both enable words of the line while the old blocks are in the decrypt units, merges each old block as it arrives, and writes the merged line back. The tag then goes to write encryption, which runs as for a full write, so a partial line keeps its tag and T0 until it has been encrypted.

Round unit scheduling
---------------------

A block is offered to a unit only when its output has room, which is the line entry, the merge buffer, a T0 result entry or the media write staging registers. Blocks 0 and 2 use byte lanes 0 to 15 and go to unit 0, and blocks 1 and 3 go to unit 1. With one unit, unit 0 takes the even block first. With three units, unit 2 takes a block whose own unit is not ready. Each block loads on its own, so a pair shares a unit without reserving it. Tweaks take whichever encrypt unit is ready and not used by a write block in that cycle, in arrival order, one at most per cycle.

.. list-table::
   :header-rows: 1

   * - Unit tag
     - Bits
     - Meaning
   * - encrypt
     - 4
     - Bit 3 set for a write block, bit 2 its staging entry, bits 1 to 0 its block number. Bit 3 clear for a tweak, bit 0 its T0 result entry.
   * - decrypt
     - 4
     - Bit 3 set for the merge buffer, bit 2 the line entry, bits 1 to 0 the block number.

Tables
------

.. list-table::
   :header-rows: 1

   * - Tracker word bits
     - Field
   * - 127 to 0
     - T0
   * - 161 to 128
     - Line index
   * - 167 to 162
     - Slot
   * - 171 to 168
     - Host (reads)
   * - 179 to 172
     - Host tag (reads)
   * - 185 to 180
     - Buffer line (writes)
   * - 186
     - Epoch
   * - 188 to 187
     - Kind, 00 read, 10 full write, 11 partial write

Enable word {line, beat} holds that beat's 32 byte enables in bits 31 to 0. Bits 63 to 32 are written as zero.

.. list-table::
   :header-rows: 1

   * - Queue or store
     - Entries
   * - Host request buffer
     - 2
   * - Write data queue (accepted writes waiting for beats)
     - 16
   * - Hazard queue
     - 4
   * - Start queue (released writes)
     - 16
   * - Tweak request queue
     - 4
   * - T0 result entries
     - 2
   * - Media read queue
     - 4
   * - Partial read queue
     - 2
   * - Encrypt-ready queue
     - 4
   * - Error reply queue
     - 2
   * - Host read line entries
     - 2
   * - Merge buffer
     - 1 line
   * - Media write staging entries
     - 2 lines

Port uses per line
------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Read
     - Full write
     - Partial write
     - Rejected request
   * - Key table port 3 (range word)
     - 1
     - 1
     - 1
     - 1
   * - Key table port 2 (K2, then K1)
     - 1
     - 2
     - 2
     - 0
   * - Key table port 0 (round key 10)
     - 1
     - 0
     - 1
     - 0
   * - Tracker reads and writes
     - 2
     - 2
     - 3
     - 0
   * - Data memory accesses (both halves at once)
     - 0
     - 2
     - 4
     - 0
   * - Enable memory accesses
     - 0
     - 2
     - 4
     - 0
   * - Encrypt slot loads
     - 1
     - 5
     - 5
     - 0
   * - Decrypt slot loads
     - 4
     - 0
     - 4
     - 0
   * - Media requests
     - 1
     - 1
     - 2
     - 0

In the mix of two reads to one full write, 48 cycles carry 9 key table reads, 6 tracker accesses, 2 accesses to each buffer memory and 3 media requests, so no shared port comes near its limit. The front end needs 4 cycles a request, a quarter of the 16 that the mix allows. Key table port 1 has no user, because partial lines decrypt through the read return path on port 0.

Lines in flight
---------------

The host port pulses ``line_accept`` one edge after each handshake, with the epoch of the handshake cycle. Every request, rejected ones included, carries that epoch to the point where it leaves.

.. list-table::
   :header-rows: 1

   * - ``line_leave`` bit
     - Event
   * - 0
     - Host read beat 1 accepted, error replies included.
   * - 1
     - Media write beat 1 accepted.
   * - 2
     - Beat 1 of a dropped write taken.

Special cases
-------------

A return whose tag is not outstanding is taken, both beats are discarded and ``unknown_tag_event`` pulses once. While a read's return waits for a line entry, the read data buffer stays full and ``media_rdata_ready`` stays low. A partial line's return never waits, because its merge buffer was reserved when its media read was issued.

Tweaks never take a unit whose own write block is waiting, so a tweak cannot hold a write block back by a whole turn. Key registers in the core are cleared after their last load. They are the K2 in the tweak load register, round key 10 in the read return path and K1 in write encryption.

Results
-------

The unit testbench ``tests/unit/ime_core_tb.sv`` drives ``ruhr_ime`` through all its ports with its own AES model and a media model that returns lines out of order. It checks every read reply and every media write against a reference that applies requests in acceptance order, and it reads the three counters at the end. You run it with ``tests/unit/run_core.sh SEED`` (``ROUND_UNITS`` in the environment sets the size).

.. list-table::
   :header-rows: 1

   * - Run
     - Seeds
     - Uncontended read latency
     - Cycles per line, 2:1 mix
   * - ROUND_UNITS = 2, simulator
     - 1 to 3
     - 24
     - 13.5 to 13.6
   * - ROUND_UNITS = 2, Verilator
     - 1, 2
     - 24
     - 13.4 to 13.5
   * - ROUND_UNITS = 1, simulator
     - 1, 2
     - 44
     - 23.3
   * - ROUND_UNITS = 3, simulator
     - 1, 2
     - 24
     - 11.5 to 11.6

Each run has a directed sequence on one line (full and partial writes and reads of three slots, an invalid slot and two unmapped hosts), 600 random requests over 12 lines with back-pressure on every bus and injected unknown-tag returns, eight uncontended reads, 300 lines of the 2:1 mix on distinct lines, and a key reload. It then holds media requests so that a write keeps its buffer line, fills the hazard queue with four reads of that line, and checks that five reads of other lines are still taken, that a sixth read of the line stops the front end with at most two more requests taken, and that ``host_req_ready`` stays low. With the front end stopped it issues CLEAR_VALID and, in a second round, LOAD_KEYS on the slot of the waiting requests, and checks that these requests are served under the slot's state and keys from their acceptance and that LOAD_KEYS answers only after they have left. The run ends with an ``rst_n`` pulse of 8 cycles in the middle of 200 random requests followed by 200 more. It also checks that no control output is unknown once the wipe is done, which the simulator can see because it runs in four states. These checks fail on a front end that judges requests by the valid bits of the cycle in which it checks them, and on one that stops whenever the hazard queue is full.

At ROUND_UNITS = 1, as built, the single decrypt unit limits the 2:1 mix: two reads in three lines hold it about 40 cycles each, which gives about 26.7 cycles per line in steady state against the bound of 32. At ROUND_UNITS = 2 the mix is limited by the encrypt units, which carry 7 blocks for every 3 lines and are busy in about 84% of their slot-cycles at 13.4 cycles per line. The top-level testbench's sustained mix, spread over hosts, lines and slots, measured 14.1 to 14.2 cycles per line at seeds 1 to 3.

Trial synthesis of the whole slice at ROUND_UNITS = 2 gave 56,036 cells with 13,480 registers, 9,903 of the registers in the core, and met 1111 ps with no time to spare by the synthesis estimate of the layout. The latest path of that estimate lies in the key loader's key expansion, not in the core. The request state kept from acceptance, the partial read queue and the 16-entry start queue take 853 registers and 2,755 cells, and holding the entries of every queue on gated clocks saves 2,547 cells. At one unit the frozen RTL synthesizes to 46,248 cells with 12,129 registers. Its layouts and their figures are in the run records.
