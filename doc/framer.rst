Framer
======

The framer group takes the decoded bits from the traceback, finds frames by
their marker, checks them and hands every good frame to the host through the
byte port. It has four units: `frame_sync` on the bit stream, `frame_buf` with
the two frame buffers (`u_fbuf0`, `u_fbuf1`), `vc_queues` with the four channel
queues (`u_vcq0` to `u_vcq3`), and `byte_port`. The macros themselves sit in
`crx_core`, so `framer` brings out their port sets. `frame_sync` and
`frame_buf` run on `clk_frm`, and `vc_queues` and `byte_port` on `clk_queue`.

The bit-accurate reference is `model/framer.py`. Its `run()` takes a decoded
bit stream and returns the delivered frames (channel and data bytes) and the
`FRAMES_OK`, `CRC_ERRORS` and `DROPS` counts. It also holds the helpers that
build test streams: `crc16(data)`, `randomizer_bits(n)` and
`build_frame_bits(channel, data, corrupt_crc=False)`.

Frame synchronization
---------------------

`frame_sync` registers `bit_valid` and `bit_value` and handles at most one bit
a cycle. Its bit registers are clocked through their own clock gate, which
opens only for a bit or a clear, because a bit comes once in 28 cycles at
5 Msym/s.

.. list-table::
   :header-rows: 1

   * - State
     - Bits taken
     - Next state
   * - search
     - every bit; the last 32 bits are compared with 0x1ACFFC1D and 0xE53003E2
     - frame on an exact match, in the polarity that matched
   * - frame
     - header, data and CRC of the first frame after search
     - check after the CRC; search on a header error
   * - check
     - the 32 bits right after the CRC
     - lock if they differ from the marker in at most `marker_tol` bits,
       otherwise search
   * - lock
     - header, data and CRC, then the next 32-bit marker window
     - stays in lock while markers pass; search on a miss or a header error

The polarity found in search holds until the unit returns to search. For the
inverted marker every later bit is inverted before use, and the markers in
check and lock are compared in the same polarity, so a marker that flips
polarity in lock is a miss. The 32-bit window shifts on every bit in every
state. When a check window fails, the search therefore starts on the next
bit with a full window, and a marker that follows some idle fill is still
found (for example 10 fill bits, then the marker).

Header, data and CRC are derandomized with the sequence of x^8 + x^7 + x^5 +
x^3 + 1, restarted from all ones at the first header bit of every frame, and
run through the CRC-16 (0x1021, initial value 0xFFFF). A frame is good when
the register is zero after the last CRC bit. The header is checked after its
16th bit. It is an error when bits 13:10 are not zero or the length field
exceeds 1,019 (bits 9:2 all ones). A header error gives a `crc_error` pulse
and a return to search. A bad CRC gives a `crc_error` pulse, and the marker
check follows as it does after a good frame. `sync_locked` is set by a good
header and cleared by a header error or a return to search.

Marker tolerance
~~~~~~~~~~~~~~~~

In check and lock the marker errors are counted bit by bit as the window
arrives, with the count held at 8, and compared with `marker_tol` after the
32nd bit. A `marker_tol` of 0 requires an exact marker, and 7 accepts up to
seven wrong bits. Search always requires an exact match.

Frame buffers
-------------

`frame_sync` packs the header and the data bytes into 32-bit words and writes
each word into the buffer being filled once it is complete. The CRC is not
stored. The layout is the one the queues use, so the copy moves words
unchanged.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 31:24
     - Bits 23:16
     - Bits 15:8
     - Bits 7:0
   * - 0 (length word)
     - 0
     - 0
     - header bits 15:8
     - header bits 7:0
   * - 1
     - data byte 0
     - data byte 1
     - data byte 2
     - data byte 3
   * - n
     - data byte 4n - 4
     - ...
     - ...
     - ...

Unused bytes of the last word are zero. A frame with L data bytes takes
1 + ceil(L / 4) words, which is 2 words for one byte and 256 words for
1,020 bytes.

When the CRC is good and no copy is running, the filled buffer is handed to
the copy and the other buffer takes the next frame. A bad frame leaves its
buffer to be filled again. A good frame that ends while the previous copy is
still running has no free buffer and is dropped with a `frame_drop` pulse. A
copy takes about 350 cycles for a 1,020-byte frame in simulation. Two frame
ends are at least 72 decoded bits apart, which at 5 Msym/s means they fall in
different 64-bit traceback blocks, 1,792 cycles apart, so this drop does not
happen at the specified rate.

Copy into the queues
--------------------

The copy first asks `vc_queues` for room. The frame is accepted only if the
words already in its channel's queue plus its own words are at most 256.
Otherwise the frame is dropped whole, with one `frame_drop` pulse, and no
word of it is written. An accepted frame is copied one word a cycle, length
word first. The edge that writes its last word makes it visible to the byte
port, and `frame_ok` pulses in the following cycle. `copy_busy` is high from
the end of the good frame to the cycle after the last write.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step of one copied word
   * - t
     - buffer read presented to the macro
   * - t + 2
     - word in the wrapper's read register
   * - t + 3
     - word in the copy register
   * - t + 4
     - queue write presented to the macro

A queue write comes four cycles after its buffer read, in the same phase.
Phase 2 is the byte port's read slot in the queues, so the copy presents no
buffer read in phase 2 and the queue macros never see a read and a write in
the same cycle. A copy of N words therefore takes about 4N / 3 cycles.

Channel queues
--------------

Each queue is a circular buffer of 256 words with a head and a tail pointer.
Both have a ninth bit that toggles on every wrap, so the words in use are tail
minus head, from 0 to 256, and a full queue differs from an empty one. A new
frame is written from the tail on, and the tail moves past the frame on the
edge that writes its last word. The byte port moves the head past a word once
the host has taken its last byte, and past the length word with the first data
byte, so a long frame frees room while it is being sent. `queue_nonempty` of a
channel is high while any of its words are in use, that is from the release of
a frame to the transfer of its last byte. A copy into a queue goes on while
the byte port sends an older frame of the same queue, because the new frame's
words lie past the ones in use.

Byte port
---------

The byte port serves the channels round-robin, one whole frame at a time.
When it is idle it looks at the channels with a frame, starting with the one
after the channel it served last, and takes the first it finds. After reset
or a clear it starts with channel 0. It reads the length word and then the
data words, and sends only the data bytes, with `bp_sof` on the first,
`bp_eof` on the last (both on a one-byte frame) and the channel on `bp_chan`.

The port follows the phase count from `clk_div4`, where phase 0 begins at
the edge on which `bp_strobe` rises. The outputs change only on the edge that
enters phase 1, `bp_ready` is sampled only on the edge that enters phase 3,
and a byte is transferred at the strobe rise when `bp_valid` and the sampled
ready are both high. Queue reads are presented in phase 2 and their data is
taken on the next edge that enters phase 1.

::

    clk edge enters   0    1    2    3    0    1    2    3    0    1
    bp_strobe         1    1    0    0    1    1    0    0    1    1
    outputs                A                   B                   B
    ready sampled                    1                   0
    transfer                              A                   -

In this example byte A is launched, the host's ready is high at the first
sample, so A is transferred at the next strobe rise and B is launched one
edge later. The second sample finds ready low, so no transfer happens at the
following strobe rise and every output holds B for another strobe period. With `bp_ready` always high
the port sends one byte every four cycles, and a frame starts three strobe
periods after the port picks it.

`bp_active` is `bp_valid` or any `queue_nonempty` bit, and tells `rx_ctrl` to
keep `clk_queue` running.

Latency
-------

Cycle b is the cycle in which `bit_valid` carries a bit from the traceback.
`frame_sync` registers it in cycle b + 1 and clocks its state on the next
edge through the bit gate, so a good header's 16th bit raises `sync_locked`
in cycle b + 2. `stat_sync` follows on the first edge after that which enters
phase 1.

For the last CRC bit of a good frame, `frame_done` is high in cycle b + 2,
the copy request in b + 3, the queue's accept in b + 4, and the first buffer
read is issued in b + 5. The N words of the frame (N = 2 + (L - 1) / 4,
rounded down, for L data bytes) are read one a cycle, skipping cycles in
phase 1. `queue_nonempty` rises 6 cycles after the last read. When the port is
idle it picks the frame on the first edge after that which enters phase 1,
and offers the first byte (`bp_valid` and `bp_sof`) 12 cycles, three strobe
periods, later. A port that is still sending picks the next frame on the
second phase-1 edge after the strobe rise that transfers the last byte, and
offers its first byte 12 cycles later, 17 cycles after that rise.

Clocks and clears
-----------------

`clk_frm` and `clk_queue` come from root clock gates on the same `clk`. The
copy's handshake and word stream pass from `clk_frm` to `clk_queue`, so
`clk_queue` must run whenever `copy_busy` is high. `frame_sync` and
`byte_port` also have one local clock gate each (the bit gate and the gate on
the phase-1 edge), with `test_enable` on their test input.

`clear_frm` returns `frame_sync` to search and stops any copy. A frame in
progress is lost without a count. `clear_queue` empties the queues and
stops the byte port, so `bp_valid` is low from the first clear edge on.
`clear_queue` must be asserted only together with `clear_frm` (soft reset
and BIST hold), because a copy cut off only on the queue side would leave
`frame_buf` waiting.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - `clk_frm`, `clk_queue`
     - in
     - gated root clocks of the two halves
   * - `rst_n`
     - in
     - asynchronous core reset, low active
   * - `clear_frm`, `clear_queue`
     - in
     - synchronous clears of the two halves
   * - `test_enable`
     - in
     - test input of the local clock gates
   * - `bit_valid`, `bit_value`
     - in
     - decoded bit, at most one a cycle
   * - `marker_tol[2:0]`
     - in
     - marker bit errors allowed in check and lock
   * - `phase[1:0]`
     - in
     - byte-port phase, 0 after the edge on which `bp_strobe` rises
   * - `frame_ok`, `crc_error`, `frame_drop`
     - out
     - one-cycle pulses for the counters and interrupt flags
   * - `sync_locked`
     - out
     - frame synchronization status
   * - `copy_busy`
     - out
     - a good frame is being moved to its queue
   * - `bp_active`
     - out
     - the byte port has work
   * - `queue_nonempty[3:0]`
     - out
     - words in use, one bit a channel
   * - `bp_data[7:0]`, `bp_valid`, `bp_chan[1:0]`, `bp_sof`, `bp_eof`
     - out
     - byte-port outputs
   * - `bp_ready`
     - in
     - byte-port ready from the pad
   * - `fbuf_*`
     - out, in
     - port sets of `u_fbuf0` and `u_fbuf1`
   * - `vcq_*`
     - out, in
     - port sets of `u_vcq0` to `u_vcq3`, with one shared write data bus
