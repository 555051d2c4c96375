Muriqui-CRX interface specification
===================================

This document gives what the board and the host see of Muriqui-CRX: its pins,
the byte-port and SPI protocols, the registers, and the outcome wherever two
requests meet on one address or resource. Times are at the pads.

Pins
----

.. list-table::
   :header-rows: 1

   * - Pin
     - Side
     - Direction
     - Clock
     - Function
   * - `adc_i[11:0]`
     - west
     - in
     - `adc_clk`
     - I sample, two's complement; scan inputs on bits 7:0 in test mode
   * - `adc_clk`
     - west
     - in
     - (clock)
     - ADC sample clock, 40 MHz
   * - `agc[4:3]`
     - west
     - out
     - `clk`
     - coarse gain code, upper bits
   * - `adc_q[11:0]`
     - north
     - in
     - `adc_clk`
     - Q sample, two's complement
   * - `agc[2:0]`
     - north
     - out
     - `clk`
     - coarse gain code, lower bits
   * - `bp_data[7:0]`
     - east
     - out
     - `bp_strobe`
     - frame byte; scan outputs in test mode
   * - `bp_valid`
     - east
     - out
     - `bp_strobe`
     - a byte is offered
   * - `bp_ready`
     - east
     - in
     - `bp_strobe`
     - the host takes the byte at the next strobe
   * - `bp_chan[1:0]`
     - east
     - out
     - `bp_strobe`
     - virtual channel of the byte
   * - `bp_sof`, `bp_eof`
     - east
     - out
     - `bp_strobe`
     - first and last data byte of a frame
   * - `bp_strobe`
     - east
     - out
     - (clock)
     - `clk` divided by four
   * - `clk`
     - south
     - in
     - (clock)
     - core clock, 140 MHz
   * - `rst_n`
     - south
     - in
     - async
     - chip reset, low active
   * - `spi_sclk`
     - south
     - in
     - (clock)
     - SPI clock, 10 MHz at most
   * - `spi_cs_n`, `spi_mosi`
     - south
     - in
     - `spi_sclk`
     - SPI select and data in
   * - `spi_miso`
     - south
     - out
     - `spi_sclk`
     - SPI data out
   * - `test_mode`, `scan_en`, `bist_en`
     - south
     - in
     - static
     - mode selection
   * - `stat_lock`
     - south
     - out
     - `clk`
     - carrier lock
   * - `stat_sync`
     - south
     - out
     - `clk`
     - frame synchronization
   * - `stat_irq`
     - south
     - out
     - `clk`
     - any unmasked interrupt flag
   * - `stat_ovf`
     - south
     - out
     - `clk`
     - `IRQ_FLAGS` bit 2 or 4 set, whatever `IRQ_MASK` holds
   * - `stat_bist_done`, `stat_bist_fail`
     - south
     - out
     - `clk`
     - memory BIST result

Every side also carries three core supply pads (`VDD`, `VSS`, `VDD`, or the
reverse) and two I/O supply pads. The outputs `stat_*` and `agc[4:0]` change
only on the `clk` edge one cycle after `bp_strobe` rises, and hold for four
cycles.

Byte port
---------

`bp_strobe` rises every four `clk` cycles. The chip changes `bp_data`,
`bp_valid`, `bp_chan`, `bp_sof` and `bp_eof` one `clk` cycle after a rising
strobe edge. A byte is transferred at a rising edge of `bp_strobe` at which
both `bp_valid` and `bp_ready` are high; the chip samples `bp_ready` three
`clk` cycles after the previous rising edge, so the host must drive it within
12 ns after a strobe edge for the next one. After a transfer the chip offers
the next byte, or lowers `bp_valid`. While `bp_valid` is high and no transfer
happens, every output holds.

Frames leave whole and in order within a channel. The channels are served
round-robin, one frame at a time, starting after the last one served. A
channel's frame becomes eligible once it is completely in its queue. The host
may hold `bp_ready` low for any time; frames then wait in the queues, and a
new frame that does not fit in its queue is dropped and counted.

`bp_valid` is low during the chip reset, the soft reset and `bist_en`, and
after any of them ends the queues are empty. `bp_valid` falls on the phase-1
edge 5 to 8 `clk` cycles after edge 24 of the write that sets `SOFT_RST`, and
4 to 7 cycles after `bist_en` rises at the pin, one cycle later where a
synchronizer resolves late.

SPI
---

The slave uses mode 0. The host changes `spi_mosi` and `spi_cs_n` only while
`spi_sclk` is low, and while the clock runs at most 45 ns after its falling
edge. The chip samples `spi_mosi` on the rising edge, and so does the host
with `spi_miso`. Each transfer starts with a falling `spi_cs_n`. The first
byte holds the read flag in bit 7 (1 for a read) and the register address in
bits 6:0.

.. list-table::
   :header-rows: 1

   * - Rising edges
     - Write
     - Read
   * - 1 to 8
     - command byte
     - command byte
   * - 9 to 24
     - data, bit 15 first; the register takes the value on the third `clk`
       edge after edge 24, the fourth where the synchronizer resolves late
     - 8 dummy edges (9 to 16), then data on edges 17 to 32
   * - later edges
     - ignored
     - ignored; `spi_miso` low

For a read the chip launches each bit of `spi_miso` on the rising edge before
the one at which the host samples it: bit 15 leaves on edge 16 and bit 0 on
edge 31. `spi_miso` is low outside the data bits. The read value is taken
from the register once the command byte has crossed into the `clk` domain and
is held until `spi_cs_n` rises. A transfer is carried out only if `spi_cs_n`
stays low to its last edge; a write cut short changes nothing. The first
rising edge of `spi_sclk` must come at least 50 ns after `spi_cs_n` falls, and
`spi_cs_n` must stay high for at least 40 ns between transfers.

Registers
---------

Addresses are 7 bits and registers 16 bits. Reserved bits read 0 and ignore
writes. Addresses not listed read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Content
   * - 0x00
     - `ID`
     - RO
     - 0xC3A1
     - chip identifier
   * - 0x01
     - `CTRL`
     - RW
     - 0x0000
     - bit 0 `SOFT_RST` (datapath soft reset while 1), bit 1 `NODE_HOLD`
       (node setting kept)
   * - 0x02
     - `STATUS`
     - RO
     - 0x0000
     - bit 0 carrier lock, bit 1 frame sync, bits 3:2 receiver state
       (0 search, 1 locked, 2 drain), bits 5:4 node setting, bit 6 BIST done,
       bit 7 BIST fail, bits 11:8 queue holds a frame (one bit a channel)
   * - 0x03
     - `IRQ_FLAGS`
     - RW1C
     - 0x0000
     - bit 0 frame released, bit 1 CRC or header error, bit 2 frame dropped,
       bit 3 lock changed, bit 4 FIFO overflow, bit 5 BIST done
   * - 0x04
     - `IRQ_MASK`
     - RW
     - 0x0000
     - bits 5:0 enable the flags; `stat_irq` is high while any flag and its
       enable are both set
   * - 0x05
     - `FRAMES_OK`
     - RO
     - 0x0000
     - frames released to a queue (a dropped frame is not counted), modulo
       65,536
   * - 0x06
     - `CRC_ERRORS`
     - RO
     - 0x0000
     - frames with a CRC or header error, modulo 65,536
   * - 0x07
     - `DROPS`
     - RO
     - 0x0000
     - good frames dropped for lack of queue room, modulo 65,536
   * - 0x08
     - `AGC_GAIN`
     - RO
     - 0x8800
     - present digital gain
   * - 0x09
     - `CARRIER_FREQ`
     - RO
     - 0x0000
     - bits 31:16 of the NCO frequency word in use, loop integrator and
       proportional term included, two's complement, 610 Hz a unit
   * - 0x0A
     - `LOCK_LEVEL`
     - RO
     - 0x0000
     - lock detector average, two's complement; the lock rule is under
       Lock detector in the demodulator description
   * - 0x0B
     - `NODE_GROWTH`
     - RO
     - 0x0000
     - metric growth of the last node window (0 to 14,434; a negative sum
       reads as 0; 0 from the entry to search, which clears the decoder,
       until a window closes after the next lock)
   * - 0x0C
     - `SEARCH_ON`
     - RW
     - 0x0020
     - bits 15:0 burst length in units of 64 symbol times, 1 or more
   * - 0x0D
     - `SEARCH_OFF`
     - RW
     - 0x00A0
     - bits 15:0 pause between bursts in units of 64 symbol times; 0 for none
   * - 0x0E
     - `SWEEP`
     - RW
     - 0x0510
     - bits 7:0 frequency step in units of 2^16 of the NCO word, bits 11:8
       number of bins (1 to 15, 0 acts as 1)
   * - 0x0F
     - `NODE_LIMIT`
     - RW
     - 0x0B00
     - bits 15:0 metric growth a 1,024-bit window may reach before the node
       setting steps
   * - 0x10
     - `MARKER_TOL`
     - RW
     - 0x0002
     - bits 2:0 marker bit errors allowed in check and lock
   * - 0x11
     - `BIST_RESULT`
     - RO
     - 0x0000
     - bits 9:0 fail flag a macro (`u_surv0` to `u_surv3`, `u_fbuf0`,
       `u_fbuf1`, `u_vcq0` to `u_vcq3`), bit 15 done

A read of a counter or status register returns its value in the `clk` cycle
in which the command reaches the register file. Counters are kept across the
soft reset and cleared only by the chip reset.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - SPI write of 1 to an `IRQ_FLAGS` bit in the cycle in which the core
       sets the same flag
     - the flag stays set (the new event wins)
   * - SPI read of a counter in the cycle in which the core increments it
     - the read returns the value before the increment
   * - SPI write of `CTRL` during the soft reset
     - carried out; the SPI logic is not in the soft reset
   * - soft reset set or cleared while an SPI transfer is in progress
     - the transfer completes normally
   * - chip reset released in the middle of an SPI transfer
     - the rest of that transfer is ignored, as is every transfer that
       starts before the `clk` side has seen `spi_cs_n` high
   * - frame copied into a queue while the byte port reads another frame of
       the same queue
     - both go on; the new frame is invisible to the byte port until its last
       word is written
   * - frame released while the byte port is sending a frame of another
       channel
     - the frame in progress finishes; the new one waits its round-robin turn
   * - good frame whose queue is full
     - dropped whole and counted in `DROPS`; no byte of it leaves
   * - carrier lost in the middle of a frame
     - the framer completes the frame from the bits decoded during the drain,
       so it fails its CRC and counts in `CRC_ERRORS` if it ends within the
       drain, and is discarded without a count if it does not; frames already
       in the queues are delivered
   * - carrier lost (noise only at the ADC)
     - `stat_lock` falls within 200 symbol times, and the receiver enters the
       drain
   * - carrier lost right after a frame's CRC
     - the frame is decoded during the drain and delivered
   * - SPI write of `SEARCH_ON`, `SEARCH_OFF` or `SWEEP` during a search
     - the write applies at once; the burst or pause in progress ends at the
       first unit end at which its length reaches or passes the new value,
       and a new `SWEEP` takes effect at the next burst
   * - `bist_en` raised during reception
     - the datapath is held as in the soft reset, queues are emptied, and
       frames in flight are lost; functional memory access stops while the
       BIST runs
   * - `bist_en` lowered
     - the datapath starts from search; memory contents are undefined, and no
       unit reads a word it has not written
