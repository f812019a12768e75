Ruhr-IME interface specification
================================

Ruhr-IME encrypts every 64-byte line that a host writes to media and decrypts every line that it reads back, with XTS-AES-128 as IEEE 1619 defines it. The slice sits between the controller's line switch (host side) and one DDR5 channel's media scheduler (media side), and software programs its keys and address ranges over an AXI4-Lite port. This page states what you see at the ports and registers, in enough detail to verify the slice as a black box. The Ruhr-IME implementation plan explains how the slice is built.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Description
   * - ``clk``
     - in
     - Core clock, 900 MHz (1111 ps). Every port except ``axil_*`` is sampled and driven on its rising edge.
   * - ``cfg_clk``
     - in
     - Configuration clock, 450 MHz (2222 ps), divided from the same source as ``clk``. Its rising edges coincide with every second rising edge of ``clk``. The ``axil_*`` ports use it.
   * - ``rst_n``
     - in
     - Reset of the ``clk`` domain, asynchronous, active low.
   * - ``cfg_rst_n``
     - in
     - Reset of the ``cfg_clk`` domain, asynchronous, active low.
   * - ``scan_en``
     - in
     - Scan shift enable. Hold it low in functional operation.
   * - ``scan_in[15:0]``, ``scan_out[15:0]``
     - in, out
     - Sixteen scan chains. ``scan_out`` is undefined while ``scan_en`` is low.

Each reset is synchronized inside its own domain. Hold ``rst_n`` low for at least 8 ``clk`` cycles and ``cfg_rst_n`` low for at least 8 ``cfg_clk`` cycles. Either reset may be applied alone or both together, at any time.

Every port is registered inside the slice. No combinational path runs from an input to an output, and every ready is driven from a flip-flop, so you may connect the slice to any valid/ready master or slave. All six buses and the AXI4-Lite channels follow the usual valid/ready rules: once valid is high, it and the payload stay unchanged until the transfer is accepted, and a sender never waits for ready before raising valid. The slice keeps these rules on its outputs and relies on them at its inputs.

Data format
-----------

A line is one XTS data unit of 64 bytes, four AES blocks of 16 bytes. The 256-bit data buses carry a line in two beats. Beat 0 holds line bytes 0 to 31 and beat 1 holds bytes 32 to 63. Byte *b* of a beat is ``data[8b+7:8b]``, and ``strb[b]`` enables it. Block *j* is line bytes 16j to 16j+15, and line byte 16j is the first byte of the AES input block in the byte order of FIPS-197. The same rule places a 128-bit key: key byte 0 is bits ``[7:0]``.

``addr[33:0]`` on the host and media request buses is the line index, which is bits 39 to 6 of the device physical address. The tweak of a line is its line index as a 128-bit little-endian number, so tweak byte 0 is ``addr[7:0]`` and tweak bytes 5 to 15 are zero. With the slot's keys K1 and K2:

* T0 = AES-128-Encrypt(K2, tweak)
* Tj = T0 multiplied by alpha to the power j in GF(2^128), as IEEE 1619 defines the multiplication
* Cj = AES-128-Encrypt(K1, Pj xor Tj) xor Tj, and Pj = AES-128-Decrypt(K1, Cj xor Tj) xor Tj

Media always holds ciphertext. The reference model (``model/``) computes every value on this page bit for bit.

The slice counts the beats that it takes on host write data, and separately on media read data, by position. After ``rst_n`` the first beat taken is beat 0, the next beat 1, and so on alternately. A line is *misframed* when its beat 0 has ``last`` set or its beat 1 has ``last`` clear. A misframed line is still taken as the two beats that the count gives, so the slice stays in step with its own count. A line is counted once as misframed even when both of its beats are wrong.

Host request
------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``host_req_valid``, ``host_req_ready``
     - 1, 1
     - Handshake. A request is accepted on a rising edge with both high.
   * - ``host_req_write``
     - 1
     - 1 for a write, 0 for a read.
   * - ``host_req_host``
     - 4
     - Requesting host, 0 to 15. It selects the host's four address ranges.
   * - ``host_req_tag``
     - 8
     - Host tag, returned with the read data. The slice does not check it.
   * - ``host_req_addr``
     - 34
     - Line index.

The slice accepts requests in order. A request is mapped to a key slot through its host's four ranges, tried in order 0 to 3, and the first range that is valid and holds ``addr[33:22]`` between its base and limit, both inclusive, gives the slot. A host whose ranges have not been loaded since the last ``rst_n`` matches no range, whatever the key table holds.

A request that matches no range is *unmapped*. A request whose range gives a slot that is not valid is an *invalid-slot* request. Both are rejected. A rejected read is answered with two beats of zero data with ``host_rdata_error`` set. A rejected write is dropped, and its two data beats are taken and discarded. Rejected requests never reach media, and each one adds one to ``UNMAPPED_COUNT`` or ``INVALID_SLOT_COUNT``.

The slice takes writes ahead of their data and of media only as far as its queues reach. With mapped writes to different lines and every other ready high, it takes 31 to 36 writes while media write requests or media write data are held back, and 19 while host write data is held back (the 16-entry write data queue, the front end and the request buffer), before ``host_req_ready`` falls. Your line switch must hold any further writes.

Host write data
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``host_wdata_valid``, ``host_wdata_ready``
     - 1, 1
     - Handshake.
   * - ``host_wdata_data``
     - 256
     - Beat data.
   * - ``host_wdata_strb``
     - 32
     - Byte enables of the beat.
   * - ``host_wdata_last``
     - 1
     - Set on beat 1 of a line, and checked.

Every write request has exactly two data beats, beat 0 with ``last`` low and beat 1 with ``last`` high, and the beats follow the order of the write requests. Beats may be presented before or after their request, and any number of cycles apart. The slice takes a beat only once its write request has been accepted, so ``host_wdata_ready`` stays low while no accepted write is waiting for data.

A misframed write (see Data format) goes on with its data as received. It is written to media like any other write, or discarded if the write was rejected, and it adds one to ``HOST_FRAMING_COUNT``.

A write whose 64 enables are all set is a *full* write. Any other write is *partial*. The slice reads the line from media, decrypts it, replaces the enabled bytes and writes the whole line back encrypted. A partial write with no enable set writes the line back unchanged. Full or partial is decided only after beat 1.

Host read data
--------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``host_rdata_valid``, ``host_rdata_ready``
     - 1, 1
     - Handshake.
   * - ``host_rdata_data``
     - 256
     - Plaintext beat, or zero for a rejected read.
   * - ``host_rdata_host``, ``host_rdata_tag``
     - 4, 8
     - Host and tag of the read request.
   * - ``host_rdata_error``
     - 1
     - Set on both beats of a rejected read, and for a misframed media return as Media read data states.
   * - ``host_rdata_last``
     - 1
     - Set on beat 1.

Every read request gets exactly two beats, beat 0 and then beat 1, with no other line's beat between them. Lines return in any order. Writes get no response.

A line's beat 0 is presented no earlier than the cycle after its last two blocks enter a decrypt unit, which is after its last media read beat has been accepted (release 1.9 onwards). A line that still waits for a media beat therefore presents nothing and holds back no other reply, and the replies of rejected reads go out meanwhile. After a lost or extra media beat, the last line that the count forms waits so until the next media read beat is accepted, and a LOAD_KEYS or LOAD_RANGES accepted meanwhile waits for it in step 2 (Commands). Releases 1.0 to 1.8 present beat 0 as soon as the line's blocks 0 and 1 are decrypted, so there a line whose last media beat comes late holds every other host read beat, rejected reads' replies included, until that beat is accepted.

Media request
-------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``media_req_valid``, ``media_req_ready``
     - 1, 1
     - Handshake.
   * - ``media_req_write``
     - 1
     - 1 for a write of a whole line, 0 for a read.
   * - ``media_req_addr``
     - 34
     - Line index, as on the host request.
   * - ``media_req_tag``
     - 6
     - Read tag, returned with the media read data. Zero on writes.

The slice issues a media read for every accepted host read that is not rejected, and for every partial write. It issues a media write for every full write and every partial write that is not rejected. A read tag is never reused before both beats of its return have been accepted. The media scheduler must complete requests to one line in the order in which they appear on this bus, and must not make its acceptance of media requests depend on the slice taking media read data.

Media write data
----------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``media_wdata_valid``, ``media_wdata_ready``
     - 1, 1
     - Handshake.
   * - ``media_wdata_data``
     - 256
     - Ciphertext beat.
   * - ``media_wdata_last``
     - 1
     - Set on beat 1.

Each media write request has two data beats, in the order of the media write requests. A line's beats may appear before, with or after its request is accepted.

Media read data
---------------

.. list-table::
   :header-rows: 1

   * - Signal
     - Width
     - Description
   * - ``media_rdata_valid``, ``media_rdata_ready``
     - 1, 1
     - Handshake.
   * - ``media_rdata_data``
     - 256
     - Ciphertext beat.
   * - ``media_rdata_tag``
     - 6
     - Tag of the media read.
   * - ``media_rdata_last``
     - 1
     - Set on beat 1, and checked.

The media scheduler returns lines in any order, each as beat 0 and then beat 1 with no other line's beat between them. A return whose tag has no media read outstanding is taken and discarded, and adds one to ``UNKNOWN_TAG_COUNT``.

A misframed return (see Data format) is decrypted as received and returned. ``host_rdata_error`` is set on its host read beat 1, and also on its beat 0 when media beat 0 was the misframed one. The data beats are the decryption of what was received. A misframed return for a partial write is merged as received, and one with an unknown tag is discarded as above. Every misframed return adds one to ``MEDIA_FRAMING_COUNT``, whatever its tag.

Read latency
------------

The read-return latency of a line counts from the rising edge that accepts its last media read beat to the edge at which its last decrypted beat is first presented on host read data (``host_rdata_valid`` and ``host_rdata_last`` high). An uncontended read has a latency of at most 25 + 20 x max(0, 2 - ROUND_UNITS) cycles, where ROUND_UNITS is the number of round units per direction that ``FEATURES`` reports. The slice is built with one unit, which gives 45 cycles.

A read is *uncontended* when, for every n from 1 up, fewer than n other returns have their last media beat accepted less than n x (24 + 20 x max(0, 2 - ROUND_UNITS)) cycles (n x 44 with one unit) before the edge that accepts its first media beat, and when, from that first beat until its last decrypted beat is presented, no other media read data beat is accepted, no other host read beat is presented, ``host_rdata_ready`` is high, and no AXI4-Lite command is in progress. The window grows with the bound, because with one unit an earlier line holds the decrypt unit for 20 cycles longer, and with every earlier line, since each line holds the decrypt units for its own turns. The testbench reports the largest latency over the uncontended reads of a run as ``read_latency_cycles``.

Throughput
----------

With a steady mix of two reads to one full write, spread over hosts, lines and slots, and media and host buses that are always ready, the slice accepts one line every 16 x 2 / ROUND_UNITS cycles or better, so every 32 cycles with one round unit. The testbench reports the measured figure as ``cycles_per_line``.

Ordering
--------

Requests to one line take effect in the order in which the slice accepted them, whatever host sent them. Requests to different lines have no order between them. The table gives the outcome wherever requests can meet on one line or one resource.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Read after a write to the same line
     - The read returns the data of the write, merged with every earlier write, and decrypted under the read's own slot.
   * - Write after a read to the same line
     - The read returns the data from before the write. The write's media request never appears before the read's media request.
   * - Write after a write to the same line, full or partial
     - The media writes appear in acceptance order, and a partial write merges into the line as the earlier writes left it.
   * - Read after a read to the same line
     - Both return the same data. Their return order is free.
   * - Requests to one line held in the write buffer or waiting behind one
     - They wait in a four-entry queue while requests to other lines go on. While the queue is full, requests to other lines are still taken. The first request that must wait while the queue is full stops the front end. The slice then takes at most two more requests into its input buffer, and ``host_req_ready`` stays low until an entry leaves.
   * - Two hosts whose ranges map one line to different slots
     - Each line is encrypted and decrypted under the slot of the request that carries it. A read under another slot returns the decryption of the stored ciphertext under its own keys.
   * - Read tag reuse
     - A tag is reused only after both beats of its return have been accepted, and for a partial write only after its merged line has been encrypted.
   * - Media return with an unknown tag
     - Taken, discarded and counted. It never reaches host read data.
   * - Unmapped request, invalid slot, host without loaded ranges
     - Read: two zero beats with ``host_rdata_error``. Write: data taken and discarded. Counted in every case.
   * - Key or range command while lines of that slot or host are in flight
     - Every line runs under the keys and ranges in force when it was accepted. See Commands.

Registers
---------

The AXI4-Lite port runs on ``cfg_clk``, with 12-bit byte addresses and 32-bit data. It takes one write and one read at a time, and a write's address and data may arrive in either order.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Content
   * - 0x000
     - VERSION
     - read
     - Release number of the register map and its behaviour after reset, major in bits 31:16 and minor in bits 15:0. Release 1.8 and release 1.9 at 900 MHz read 0x0001_0004, releases 1.3 to 1.7 and release 1.9 at 1 GHz and at two units read 0x0001_0003, releases 1.1 and 1.2 read 0x0001_0001 and release 1.0 reads 0x0001_0000. Release 1.9 changes no register, so VERSION does not tell it from its base, and the hand-off views do.
   * - 0x004
     - STATUS
     - read
     - Bit 0 CORE_READY: the ``clk`` domain is out of reset and its key table wipe is done. Bit 1 CMD_BUSY: a command is in progress. Bit 2 HOST_FRAMING_ERROR: ``HOST_FRAMING_COUNT`` is not zero. Bit 3 MEDIA_FRAMING_ERROR: ``MEDIA_FRAMING_COUNT`` is not zero. Bit 4 UNKNOWN_TAG_ERROR: ``UNKNOWN_TAG_COUNT`` is not zero (release 1.8 and release 1.9 at 900 MHz; the other releases, release 1.9 at 1 GHz and at two units among them, read 0).
   * - 0x008
     - COMMAND
     - write
     - Bits 9:8 operation, bits 5:0 index (slot 0 to 63, or host 0 to 15). Reads return 0.
   * - 0x00C
     - FEATURES
     - read
     - Bits 1:0 ROUND_UNITS, the number of round units per direction that the slice was built with (1 to 3).
   * - 0x010 to 0x01C
     - K1_0 to K1_3
     - write
     - K1 staging. Word *i* holds key bytes 4i to 4i+3, byte 4i in bits 7:0. Reads return 0.
   * - 0x020 to 0x02C
     - K2_0 to K2_3
     - write
     - K2 staging, laid out as K1. Reads return 0.
   * - 0x030 to 0x03C
     - RANGE_0 to RANGE_3
     - read, write
     - Range staging. Bit 31 valid, bits 29:24 slot, bits 23:12 base, bits 11:0 limit. Bit 30 reads 0 whatever is written.
   * - 0x040
     - SLOT_VALID_LO
     - read
     - Valid bits of slots 31 to 0.
   * - 0x044
     - SLOT_VALID_HI
     - read
     - Valid bits of slots 63 to 32.
   * - 0x048
     - RANGE_LOADED
     - read
     - Bit *h*: host *h* has had its ranges loaded since the last ``rst_n``.
   * - 0x050
     - UNKNOWN_TAG_COUNT
     - read, clear
     - Bits 15:0, media returns with an unknown tag.
   * - 0x054
     - UNMAPPED_COUNT
     - read, clear
     - Bits 15:0, requests that matched no range.
   * - 0x058
     - INVALID_SLOT_COUNT
     - read, clear
     - Bits 15:0, requests whose slot was not valid.
   * - 0x05C
     - HOST_FRAMING_COUNT
     - read, clear
     - Bits 15:0, misframed host write lines.
   * - 0x060
     - MEDIA_FRAMING_COUNT
     - read, clear
     - Bits 15:0, misframed media read lines.

Bits that the table does not name read 0. The counters saturate at 0xFFFF. A write to a counter clears it (see Clearing the counters), and ``rst_n`` clears them all. STATUS bits 2, 3 and 4 follow their counters, so each stays set from the first misframed line or unknown-tag return until its counter is cleared. Registers hold their values through ``cfg_rst_n`` alone, except the staging registers, which it clears.

Address bits 1:0 are ignored. A write must enable all four bytes. A write with any other ``wstrb`` is ignored and answered SLVERR. A write to a read-only register is ignored and answered OKAY. An access to an address outside the table is answered SLVERR, and a read then returns 0. While the ``clk`` domain is in reset or wiping its key table (CORE_READY low), a COMMAND write, a counter write and a read of any register from 0x040 onwards are answered SLVERR and change nothing (a read then returns 0). VERSION, FEATURES, STATUS, the staging registers and their writes work throughout. OKAY is 2'b00 and SLVERR is 2'b10.

A read returns each register as it stood just before the ``cfg_clk`` edge that accepts it, and CORE_READY at that point decides whether a read from 0x040 onwards is refused. A write is timed from A, the ``cfg_clk`` edge at which the later of its address and data is accepted. A COMMAND or counter write is refused when CORE_READY is low just before the first ``cfg_clk`` edge after A, so one accepted at the last edge at which STATUS still reads CORE_READY low is taken. ``axil_bvalid`` rises at the first ``cfg_clk`` edge after A for a write answered at once, and at the second for SET_VALID, CLEAR_VALID and a counter clear, unless a command is held while an abandoned one finishes (Reset behaviour). A write is answered at once when it goes to a staging register, a read-only register or an address outside the table, has a wrong ``wstrb``, is refused, or is a LOAD_RANGES with an index above 15. LOAD_KEYS and LOAD_RANGES are answered when they have finished (Commands).

Clearing the counters
---------------------

A write to UNKNOWN_TAG_COUNT, UNMAPPED_COUNT, INVALID_SLOT_COUNT, HOST_FRAMING_COUNT or MEDIA_FRAMING_COUNT clears that counter, whatever the data, and is answered OKAY. The other counters and line traffic are not affected, so you can acknowledge an error and clear its counter while traffic runs. Release 1.0 ignores such a write and answers it OKAY.

The clear is carried into the ``clk`` domain as a command is. It takes effect at the rising edge of ``clk`` three ``clk`` cycles after A (Registers), and ``axil_bvalid`` rises at the next ``cfg_clk`` edge. A clear never waits for anything else. Since a read returns the count as it stood just before the edge that accepts it, every read accepted before the edge that raises ``axil_bvalid`` returns the old count, and every read accepted at or after it returns the cleared count plus the events counted since.

Each counter counts an event at one rising edge of ``clk``. An event counted at the same edge as the clear is counted after it, so the counter then reads 1, and for the framing and unknown-tag counters the STATUS bit becomes or stays set. No event is counted twice, and none that is counted at or after the clear's edge is lost: after a clear, a counter holds exactly the events counted at or after that edge, up to 0xFFFF. With the slice otherwise idle, HOST_FRAMING_COUNT counts a misframed write at the first ``clk`` edge after the one that accepts its beat 1.

A clear wipes every event counted before its edge, including those counted after you read the counter. If you read, log and then clear, the log misses the events counted from the edge at which the read was accepted up to the clear's edge, which is at least one ``clk`` edge and, in the usual sequence, the read's latency plus three ``clk`` cycles. Use the clear to acknowledge an error. For an exact count over a period, read without clearing and take the difference, which holds until the counter saturates.

A clear and resets:

- While ``rst_n`` holds the ``clk`` domain in reset, and until CORE_READY rises after the key table wipe, a counter write is refused as Registers states, with SLVERR and no change. The counters read 0 from the reset on. This holds in the first cycle after ``rst_n`` rises too, since the wipe follows.
- If ``rst_n`` falls while a clear is in progress, the clear ends with OKAY if it had taken effect and with SLVERR otherwise. Either way the counters are 0 after the reset.
- While ``cfg_rst_n`` holds the AXI4-Lite port in reset, the port accepts no write, so no clear starts, and the counters go on counting. From release 1.3 on, no address or data handshake completes at or after the edge at which the synchronized reset acts (Reset behaviour); in releases 1.0 to 1.2 one could, and was dropped without a response. The readys rise again at the third ``cfg_clk`` edge after the first that samples ``cfg_rst_n`` high, and a counter write accepted after that clears as usual.
- If ``cfg_rst_n`` falls while a clear is in progress, the clear is abandoned as a command is, and its write response may be lost. The counter is then either cleared at the edge three ``clk`` cycles after A or untouched, never cleared later. A read cannot tell the two apart, so write the counter again once the port is back.

Commands
--------

.. list-table::
   :header-rows: 1

   * - Operation
     - Name
     - Effect
   * - 0
     - LOAD_KEYS
     - Loads slot *index* with K1 and K2 from staging.
   * - 1
     - LOAD_RANGES
     - Loads the four ranges of host *index* from RANGE_0 to RANGE_3. An index above 15 is answered SLVERR and does nothing.
   * - 2
     - SET_VALID
     - Sets the valid bit of slot *index*.
   * - 3
     - CLEAR_VALID
     - Clears the valid bit of slot *index*.

A command's write response comes when the command has finished, so software must not write COMMAND again before then. LOAD_KEYS and LOAD_RANGES first wait until the lines of any earlier, abandoned command have left, and then run in four steps:

1. The slot's valid bit (LOAD_KEYS) or the host's RANGE_LOADED bit (LOAD_RANGES) is cleared. Requests accepted on the host request port after the edge of this step are rejected if they map to that slot or host. Requests accepted at that edge or earlier are judged by the valid and RANGE_LOADED bits as they stood before this step, however long they wait inside the slice.
2. The command waits until every line accepted at or before the edge of step 1 has left the slice. A write leaves when its last media write beat is accepted, or, if it was rejected, when its last data beat is taken. A read leaves when its last host read beat is accepted.
3. The new words are written. LOAD_KEYS also derives K1's last round key. LOAD_RANGES then sets the host's RANGE_LOADED bit.
4. All staging registers are cleared, and only then is the write response OKAY given.

SET_VALID and CLEAR_VALID wait for nothing else. Unless the port holds the command while an abandoned one finishes (Reset behaviour), they change the valid bit at the ``clk`` edge three cycles after A (Registers), and step 1 of LOAD_KEYS and LOAD_RANGES comes at the edge four cycles after A, or later, once the lines of an earlier, abandoned command have left. A request accepted at the edge of either change is judged by the bits from before it.

After LOAD_KEYS, software sets the slot valid with SET_VALID. The wait in step 2 has no time-out: a write whose data never arrives holds the command until it does. A line therefore always runs under the keys that were in force when it was accepted.

In step 3 the key table's single port is shared with line traffic. A word that is ready waits at most 4 ``clk`` cycles for the port. In the next cycle the command takes the port, and every line that asked for it waits. The write response of LOAD_KEYS or LOAD_RANGES is therefore given at most B = 13 ``cfg_clk`` cycles after the last line accepted at or before the edge of its step 1 has left the slice, or after step 1 if no such line exists, whatever other line traffic does. B is 25 ``clk`` cycles rounded up to whole ``cfg_clk`` cycles: 1 because a rejected write is counted out a cycle after its last data beat, 1 to end step 2, 11 to derive K1's last round key (which covers the wait for K1), 5 for each of the last round key and K2, and 2 to reach the ``cfg_clk`` edge that raises ``axil_bvalid``.

Reset behaviour
---------------

.. list-table::
   :header-rows: 1

   * - Reset
     - Effect
   * - ``rst_n`` alone
     - Every line in flight is lost. All slot valid bits and RANGE_LOADED bits and the counters are cleared, and both beat counts start again at beat 0. After ``rst_n`` rises, the slice writes zero to every key table word, which takes 256 cycles, and only then raises any host or media ready. Keys must be loaded again. A command in progress ends with SLVERR. A counter clear in progress ends with SLVERR, or with OKAY if it had taken effect.
   * - ``cfg_rst_n`` alone
     - The AXI4-Lite port and the staging registers are cleared. A command in progress is abandoned, and no write response is given for it. If it had already cleared its slot's valid bit or its host's RANGE_LOADED bit (step 1), that bit stays clear; if it was still waiting for an earlier command's lines to leave, nothing has changed. A counter clear in progress has either taken effect or not. Line traffic goes on, and the counters go on counting. After ``cfg_rst_n`` rises, the port holds a new command, and its write response, until the abandoned one has stopped, and then runs it normally.
   * - Both
     - As both rows above.

No port accepts a transfer while the logic behind it is in reset. Each reset is sampled by two synchronizer flip-flops in its own clock and then drives a fan-out register. Let S be the first rising edge of the reset's own clock that samples the port low. The synchronized reset acts at E, the third rising edge after S: from E on, the logic behind the port is in reset. A pulse that no rising edge samples low has no effect, and a pulse shorter than the minimum length above is outside this specification.

Inputs (``host_req``, ``host_wdata``, ``media_rdata``, write address, write data, read address):

- Each ready is registered. From release 1.3 on, it takes the synchronized reset's next value, which comes from the synchronizer's last stage, so every such ready is low in the cycle before E. No handshake on these channels completes at E, nor at any later edge until the readys rise again. The last handshake that can complete is at the edge before E.
- Under ``rst_n``, the host and media readys rise at the first ``clk`` edge after the one that raises CORE_READY at the end of the key table wipe. Under ``cfg_rst_n``, let S' be the first ``cfg_clk`` edge that samples the port high: the AXI4-Lite readys rise at the third ``cfg_clk`` edge after S', so the first handshake can complete at the fourth.
- ``host_req``, ``host_wdata`` and ``media_rdata`` transfers accepted before E are lines in flight and are lost with them at E. The switch and the scheduler learn of it only by the reset, which also resets their ports that face the slice (see below).
- A write to the AXI4-Lite port whose response handshake has not completed by E gets no response. If it was a command or a counter clear, it has taken effect or not as the table above says of a command or clear in progress. Every staging register reads 0 after the reset, whether or not its write was answered.
- A read whose data handshake has not completed by E gets no data.

Outputs (``host_rdata``, ``media_req``, ``media_wdata``, write response, read data):

- Each valid comes from registers that hold their state up to E. The last handshake that can complete is at E. From the edge after E every valid is low, and it rises again only for a transfer that the slice accepts after its readys have risen.
- A beat or response whose handshake completes at or before E carries what it would have carried without the reset: a ``host_rdata`` or ``media_wdata`` beat its line's data, a ``media_req`` its request, a write response the true outcome of its write, and read data the register's value. A line whose last beat has not completed by E is cut off. Its other beats never come, and the slice does not resume it after the reset.

``cfg_rst_n`` alone leaves the six buses untouched, and ``rst_n`` alone leaves the AXI4-Lite channels untouched. With both, each port follows its own reset, with S and E counted in its own clock. Since the rising edges of ``cfg_clk`` fall on every second edge of ``clk``, the two edges E are fixed by the two resets' fall times.

In releases 1.5 and 1.6 the input rules above also hold for the first reset after power-up, whatever state the slice powers up in; the verification page gives the check that tests it. In releases 1.3 and 1.4 the read block holds ``axil_arready`` while a read response waits, so if the slice powers up with ``axil_rvalid`` and ``axil_arready`` high and ``axil_arvalid`` and ``axil_rready`` low, ``axil_arready`` is still high at E of the first ``cfg_rst_n``. Release 1.6 lowers it there, which changes nothing once a reset has acted, because arready is then already low while a response waits. Software therefore cannot observe the difference, since it runs only after the resets, and VERSION and FEATURES stay as in release 1.3 (0x0001_0003 and 1). The integration tells releases 1.3, 1.4 and 1.6 apart by their hand-off views.

Releases 1.0 to 1.2 register the readys from the reset itself, one edge later. There a ``host_req``, ``host_wdata``, ``media_rdata``, write address or write data handshake can complete at E and is then dropped (without a response on the AXI4-Lite port), and a read address handshake at E gets no data. Their outputs behave as above.

``rst_n`` must also reset the line switch's and the media scheduler's ports that face the slice. Media tags and half-sent lines cannot be recovered from one side alone, so a return that was in flight when ``rst_n`` fell must not arrive afterwards.

Scan
----

With ``scan_en`` high, the slice shifts its flip-flops through 16 chains and writes no memory. Apply both resets before entering scan and after leaving it. While ``scan_en`` is high the readys and valids carry shift data, and the synchronizers shift too, so a reset counts only at edges with ``scan_en`` low. Hold every valid into the slice low and ignore the slice's valids and readys from the edge that raises ``scan_en`` until the readys rise after the reset that follows scan. Lower ``scan_en`` with both resets still held low; their edges S then come at the first edges with ``scan_en`` low. The ``rst_n`` that follows scan wipes the key table, so no key survives a scan session. While ``scan_en`` is low it has no effect on function.
