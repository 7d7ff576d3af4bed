Ballarat-AEC interface specification
====================================

Ballarat-AEC connects to three serial buses and a host. Microphone samples arrive and leave on a TDM8
bus, the loudspeaker reference arrives on I2S, and the host reaches the registers and the two loadable
memories over SPI. This note specifies what is seen at the pins and in the registers, fully enough to
verify the chip from. The processing itself is specified in the design plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - edge
     - pad
     - clock
     - function
   * - ``clk``
     - in
     - N
     - IOPadIn
     - ``clk``
     - 87.5 MHz system clock, scan clock in shift mode
   * - ``rst_n``
     - in
     - N
     - IOPadIn
     - none
     - chip reset, active low, asserts asynchronously
   * - ``mic_bclk``
     - in
     - N
     - IOPadIn
     - ``mic_bclk``
     - TDM8 bit clock, 4.096 MHz
   * - ``mic_fsync``
     - in
     - N
     - IOPadIn
     - ``mic_bclk``
     - TDM8 frame sync, one bit clock wide
   * - ``mic_sdin``
     - in
     - N
     - IOPadIn
     - ``mic_bclk``
     - TDM8 data from the microphone hub, slots 0 to 3
   * - ``mic_sdout``
     - out
     - N
     - IOPadOut16mA
     - ``mic_bclk``
     - TDM8 data out, slots 0 to 3 cleaned, slot 4 aligned reference
   * - ``ref_bclk``
     - in
     - N
     - IOPadIn
     - ``ref_bclk``
     - I2S bit clock, 3.072 MHz
   * - ``ref_lrclk``
     - in
     - N
     - IOPadIn
     - ``ref_bclk``
     - I2S word select, left channel while low
   * - ``ref_sdin``
     - in
     - N
     - IOPadIn
     - ``ref_bclk``
     - I2S data from the amplifier
   * - ``spi_sclk``
     - in
     - N
     - IOPadIn
     - ``spi_sclk``
     - SPI clock, up to 25 MHz
   * - ``spi_cs_n``
     - in
     - N
     - IOPadIn
     - ``spi_sclk``
     - SPI chip select, active low
   * - ``spi_mosi``
     - in
     - N
     - IOPadIn
     - ``spi_sclk``
     - SPI data in
   * - ``spi_miso``
     - out
     - N
     - IOPadTriOut16mA
     - ``spi_sclk``
     - SPI data out, driven only while ``spi_cs_n`` is low
   * - ``gpio_irq``
     - out
     - S
     - IOPadOut16mA
     - ``clk``
     - interrupt, high while an unmasked flag is set
   * - ``gpio_status[3:0]``
     - out
     - S
     - IOPadOut16mA
     - ``clk``
     - status: bit 0 busy, bit 1 tracking (low through hop 63), bit 2 reference present, bit 3 hop
       toggle
   * - ``test_mode``
     - in
     - S
     - IOPadIn
     - none
     - low in functional operation, high for scan
   * - ``scan_en``
     - in
     - S
     - IOPadIn
     - none
     - scan shift enable
   * - ``scan_in[1:0]``
     - in
     - S
     - IOPadIn
     - ``scan_clk``
     - scan chain inputs
   * - ``scan_out[1:0]``
     - out
     - S
     - IOPadOut16mA
     - ``scan_clk``
     - scan chain outputs, low while ``test_mode`` is low

The supplies are ``VDD``/``VSS`` for the core and ``IOVDD``/``IOVSS`` for the pad ring, six pairs of
each, split evenly between the north and south edges. The pad order is given in the integration notes
(section Pads).

Every serial bus samples its inputs on the rising edge of its bit clock and changes its outputs on the
falling edge. Inputs must be held for 2 ns after the sampling edge and be stable 12 ns after the
sender's falling edge. ``mic_sdout`` and ``spi_miso`` are valid within 12 ns of the falling edge that
launches them, into 10 pF. ``spi_miso`` is driven within 12 ns of the fall of ``spi_cs_n``. The GPIO
outputs change on ``clk`` and are meant to be sampled asynchronously.

TDM8 microphone bus
-------------------

A frame is 256 bit clocks (62.5 us at 4.096 MHz), eight slots of 32 bits. ``mic_fsync`` is high for one
bit clock. The rising edge that samples it high is bit -1 of the frame, and the MSB of slot 0 is sampled
on the next rising edge (bit 0). Slot s occupies bits 32s to 32s+31, and its 16-bit two's complement
sample is in the first 16 bits, MSB first. The remaining 16 bits of every slot are ignored on input.

The chip receives slots 0 to 3 (microphones 0 to 3). When bit 127 has been sampled the four samples are
handed to ``clk`` as one frame. An ``mic_fsync`` pulse restarts the bit count at any time. If no frame
sync arrives, the bit count stops at the end of the frame and nothing more is received or sent until the
next one.

On ``mic_sdout`` the chip sends slots 0 to 4 of each frame, bit b on the falling edge before the rising
edge that samples bit b. Slots 0 to 3 carry the cleaned microphones and slot 4 the aligned reference. The
low 16 bits of every slot and slots 5 to 7 are sent as zero, and ``mic_sdout`` is low while no frame is
sent. The samples for frame f+1 are fetched when frame f has been received. If they have not reached the
port by the rising edge that samples the frame sync of frame f+1 (in normal operation only when an engine
reset cuts the fetch), frame f+1 is sent as zeros and the flag ``tx_underrun`` is set. A frame that
follows one not received completely is sent as zeros and raises no ``tx_underrun``. A late set is dropped
and never sent a frame late. The first frame after a TDM port reset raises no ``tx_underrun``.

I2S reference bus
-----------------

A frame is 64 bit clocks (20.83 us at 3.072 MHz). ``ref_lrclk`` changes on a falling edge of
``ref_bclk``. The left channel is sent while it is low, with the MSB sampled on the second rising edge
after the falling edge of ``ref_lrclk`` (the standard one-clock delay), followed by 15 more bits. Only
the first 16 bits of the left channel are used, and the right channel is ignored. The left sample is handed to
``clk`` after its 16th bit.

SPI host bus
------------

The port works in mode 0: ``spi_mosi`` is sampled on rising edges of ``spi_sclk``, ``spi_miso`` changes
on falling edges, and ``spi_sclk`` is low while ``spi_cs_n`` is high. A frame starts with the fall of
``spi_cs_n`` and ends with its rise. Every field is sent MSB first.

Chip select has its own host timing, because it also reaches the ``clk`` domain through a synchronizer
whose path is bounded by one ``clk`` period. ``spi_cs_n`` must change no earlier than 2 ns after a rising
edge of ``spi_sclk`` and be stable within 8 ns of an edge of ``spi_sclk``. The host therefore lets its
fall lead the first rising edge of a frame by at least 32 ns, and raises it at least 2 ns after the last
rising edge. ``spi_mosi`` keeps the general input timing above.

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - content
   * - command
     - 8
     - 0x02 write, 0x03 read. Any other command makes the port ignore the rest of the frame.
   * - address
     - 16
     - word address of the first word
   * - dummy
     - 8
     - reads only, MISO low
   * - data
     - 32 per word
     - words at the address and the following addresses, wrapping from 0xFFFF to 0x0000, as many as the
       frame holds

A write frame writes each word when its 32nd bit has been sampled. A word cut short by the rise of
``spi_cs_n`` is discarded. A read frame fetches the first word in ``clk`` during the dummy bits and every
further word while the previous one is shifted out. ``spi_miso`` is low outside the data words.

Between frames ``spi_cs_n`` must stay high for at least 100 ns. After the chip reset, the host keeps
``spi_cs_n`` high for at least 100 ns after ``rst_n`` rises before its first frame. A frame that starts
earlier may be ignored to its end.

Address map
-----------

.. list-table::
   :header-rows: 1

   * - word addresses
     - contents
   * - 0x0000 to 0x0010
     - registers
   * - 0x1000 to 0x13FF
     - ``u_coef``, resampler coefficients (coefficient 2i in bits 15:0 and 2i+1 in bits 31:16 of word i)
   * - 0x2000 to 0x20FF
     - ``u_window``, analysis window at 0x2000 to 0x207F and synthesis window at 0x2080 to 0x20FF, in
       bits 15:0 (bits 31:16 read as zero and are not written)

Every other address reads as zero and ignores writes. The memories can be written and read only while
the engine is stopped: ``RUN`` is 0, ``busy`` is low and neither the engine reset nor the zero sweep is
in progress. At any other time a write is dropped, a read returns zero, and either sets the flag
``mem_access_dropped``. The coefficient and window memories are never cleared by the chip.

Registers
---------

All registers are 32 bits wide. Bits not listed read as zero and ignore writes.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - content
   * - 0x00
     - ``ID``
     - R
     - 0x42410005
     - design identifier (bits 31:8, 0x424100) and revision (bits 7:0), see below
   * - 0x01
     - ``CTRL``
     - RW
     - 0x00000006
     - bit 0 ``RUN``, bit 1 ``ADAPT`` (tap update), bit 2 ``TRACK`` (drift tracking)
   * - 0x02
     - ``SOFT_RESET``
     - W
     - 0
     - writing 1 starts a reset (bit 0 engine, bit 1 TDM port, bit 2 I2S port), and a read returns the
       bits of the resets still in progress
   * - 0x03
     - ``STATUS``
     - R
     - 0
     - bit 0 busy, bit 1 sweeping, bit 2 reference present, bit 3 tracking (the drift tracker has taken
       a measurement since the engine reset, never before hop 64, and while ``GATE`` is not 0 also since
       the last reference gap, and it is not waiting to seed after H rejected hops, see GATE 0 after
       rejected hops below), bit 4 hop toggle
   * - 0x04
     - ``FLAGS``
     - RW1C
     - 0
     - bit 0 ``mem_access_dropped``, bit 1 ``fifo_recentre``, bit 2 ``ref_missing``, bit 3
       ``hop_overrun``, bit 4 ``tx_underrun``, each cleared by writing 1 to it
   * - 0x05
     - ``IRQ_MASK``
     - RW
     - 0
     - bits 4:0 enable the flags of the same bits onto ``gpio_irq``
   * - 0x06
     - ``MU``
     - RW
     - 0x00002000
     - bits 15:0, NLMS step (0.125 at reset)
   * - 0x07
     - ``DELTA``
     - RW
     - 0x00000800
     - regularisation of the step, where a write of 0 stores 1
   * - 0x08
     - ``TRACK_GAINS``
     - RW
     - 0x00D41108
     - bits 3:0 ``ALPHA`` (0 to 15, reset 8), bits 12:8 ``BETA`` (reset 17), where a ``BETA`` below 8 is
       stored as 8 and one above 24 as 24, bits 19:16 ``GATE`` (reset 4), the innovation gate G in 1/16
       hop, where 0 turns the gate and the gap rule off, bits 23:20 ``REACQUIRE`` (reset 13), the seed after
       H = 8 x ``REACQUIRE`` rejected hops, where 0 is read as 16 (H = 128). ``GATE`` and ``REACQUIRE``
       read back as written
   * - 0x09
     - ``PEAK_MIN``
     - RW
     - 0x00001000
     - smallest lag sum peak taken as a valid delay measurement
   * - 0x0A
     - ``HOP_COUNT``
     - R
     - 0
     - hops completed since the engine reset
   * - 0x0B
     - ``HOP_CYCLES``
     - R
     - 0
     - ``clk`` cycles of the last completed hop with ``busy`` high
   * - 0x0C
     - ``RATE``
     - R
     - 0
     - tracker rate r (Q40, signed), 0 at least through hop 64
   * - 0x0D
     - ``DELAY``
     - R
     - 0
     - tracker delay d (Q16 hops, signed), 0 at least through hop 63
   * - 0x0E
     - ``FIFO``
     - R
     - 0
     - bits 15:0 reference FIFO fill F at the last hop, bits 31:16 recentre count (saturating)
   * - 0x0F
     - ``LAG``
     - R
     - 0
     - bits 5:0 peak lag l* of the last hop, bit 8 the measurement was valid, bit 9 the tracker rejected
       the measurement at its gate, bit 10 the measurement seeded the tracker's delay (the first after the
       engine reset or a reference gap, or one after H rejected hops). Bits 9 and 10 are 0 after a hop
       whose measurement the tracker did not take
   * - 0x10
     - ``LOOP``
     - R
     - 0
     - bits 3:0 the longest error loop seen at the tap macro pins since the engine reset, in ``clk``
       cycles from the read of a band's last filter tap to the write of its first updated tap

The engine copies ``ADAPT``, ``TRACK``, ``MU``, ``DELTA``, ``TRACK_GAINS`` and ``PEAK_MIN`` at the start
of every hop, so a write during a hop takes effect from the next hop. ``gpio_irq`` is high while any flag
is set whose ``IRQ_MASK`` bit is set. ``gpio_status`` carries busy, tracking, reference present and the hop
toggle as in the port table. Reference present is high when the last hop received at least 8 decimated
reference samples. The hop toggle changes at the start of every hop. ``gpio_irq`` and ``gpio_status``
follow the flags and state they show by one ``clk`` cycle, so ``gpio_status[3]`` changes at the end of
the hop-start cycle. The engine reset clears the hop toggle.

``GATE`` and ``REACQUIRE`` are new in release 1.2, and the design plan (Drift tracker) gives the
tracker's rules. A host written for release 1.1 that writes ``TRACK_GAINS`` with bits 23:16 zero turns
the gate and the gap rule off from the next hop on. Until that write the reset values apply, so the gate
is on after every chip reset.

GATE 0 after rejected hops
~~~~~~~~~~~~~~~~~~~~~~~~~~

From release 1.4 a write of ``GATE`` 0 gives release 1.1's tracker from the next hop on, also where the gate
has rejected measurements before. The tracker reads the copy of ``GATE`` and ``REACQUIRE`` that the engine
takes at the start of each hop, and it runs late in the hop. A seed after rejected hops is due or pending
while ``STATUS`` bit 3 is 0 and the tracker's count of rejected hops is not 0. The engine reset, a
reference gap and a seed all clear that count, so the state alone tells a seed after rejected hops from the
first seed after a reset or a gap, whatever ``REACQUIRE`` reads.

The hop in which the host writes ``GATE`` 0 still runs on the old copy. Its measurement can be rejected and
counted, the H-th rejection makes a seed due and ``STATUS`` bit 3 falls at the end of the tracker's run,
and a seed that was pending is taken if that hop's measurement is taken (``LAG`` bit 10 reads 1).

From the first hop whose copy of ``GATE`` is 0:

- No seed after rejected hops is taken. At the tracker's run in that hop a pending seed is dropped:
  ``STATUS`` bit 3 reads 1 again, whether or not the hop's measurement is taken, and ``DELAY`` and ``RATE``
  keep their values. A measurement taken in that hop or later updates them as release 1.1 does, so ``LAG``
  bits 9 and 10 read 0.
- The count of rejected hops is cleared in every hop, so no count survives to a later write of a nonzero
  ``GATE``. After such a write a seed follows only after H new rejected hops.
- A count of at least H no longer clears tracking, also when the same write lowers ``REACQUIRE`` below the
  count.

``STATUS`` bit 3 and ``gpio_status[1]``, one ``clk`` cycle later, therefore read 0 from the fall until the
tracker's run in the first hop with ``GATE`` 0, and 1 from then on. The tracker runs in every hop, so this
does not wait for a valid measurement.

A reference gap in a hop whose copy of ``GATE`` is not 0 clears tracking and the count and restarts the
64-hop warm-up, as before. A later write of ``GATE`` 0 does not undo that: the first measurement taken after
the warm-up seeds ``DELAY`` (``LAG`` bit 10 reads 1), as after the engine reset, where release 1.1, which
has no gap rule, would have kept tracking. The chip keeps no record of why the warm-up restarted, so this is
the rule of release 1.4. With ``GATE`` 0 from the engine reset on, the tracker is release 1.1's in every hop.

Where requests meet, the outcomes are these:

- When a flag event and a host write that clears the same flag fall in one ``clk`` cycle, the flag stays
  set.
- A status or statistics register is read in one ``clk`` cycle, so a read during a hop returns a
  consistent value, either the one from before or the one from after the update, and the choice is free.
- A register write in the same cycle as a hop start takes effect from the next hop.
- Writing 1 to a soft reset that is still in progress starts its 96 cycles again.
- A read frame fetches the word after its last one while that word is shifted out. Where that word is
  in a memory and the engine is not stopped, the frame sets ``mem_access_dropped`` although no data of
  it is returned. On the last falling edge before ``spi_cs_n`` rises, ``spi_miso`` shows the MSB of
  that word.
- A read frame clocked faster than the fetch allows returns zero, never an earlier word.

ID of each release
~~~~~~~~~~~~~~~~~~

Bits 7:0 of ``ID`` come from eight revision cells, so that a metal-only change can set the next number
without touching a base layer. Release 1.3 reads 3, release 1.4, a metal-only change, reads 4, release
1.5, a new base, reads 5, and each later release takes the next number. Releases 1.0 to 1.2 read 1, because their revision was a constant of the register file that no
release stepped. A host tells release 1.2 from 1.1 by ``TRACK_GAINS``, whose bits 19:16 read 4 after reset
in release 1.2 and 0 in release 1.1.

.. list-table::
   :header-rows: 1

   * - release
     - ``ID``
   * - 1.0, 1.1 and 1.2
     - 0x42410001
   * - 1.3
     - 0x42410003
   * - 1.4
     - 0x42410004
   * - 1.5
     - 0x42410005

Hop timing and latency
----------------------

The engine processes hops of 16 microphone frames (1 ms). After the engine reset the sequencer clears
the tap, history and frame memories (the zero sweep, ``sweeping`` high for about 2,100 cycles). Hop 0
collects the first 16 microphone frames that are received completely after the sweep has ended while
``RUN`` is 1. Hop n collects frames F0 + 16n to F0 + 16n + 15, where F0 is hop 0's first frame, and starts
when the last of them has been received.

The outputs of hop n are sent in frames F0 + 16(n+2) to F0 + 16(n+2) + 15. Frames before F0 + 32 carry
zeros in every slot. Through the filterbank's delay of 112 samples, a microphone sample received in frame
f leaves, cleaned, in frame f + 144. Slot 4 carries the resampled reference with the same delay, so it is
aligned with the cleaned microphones.

While ``RUN`` is 0 no hop starts. A hop already running completes. ``RUN`` is sampled when a hop's
collection of frames starts and again at its 16th frame. If it is low at the 16th frame, the hop is
dropped and its number is used by the next one. Received frames are not counted, and the outputs are zero
from the frame after the one whose hand-over found ``RUN`` low. Setting ``RUN`` again continues with the
next hop number from the next complete frame, and every frame sends zeros until the outputs of that hop,
32 frames after its first frame. A stopped engine keeps its taps and tracker state.

``busy`` is also high during the zero sweep. A hop that becomes due while ``busy`` is high waits, with
the reference write count taken when it became due, and starts when the running hop ends. A frame whose
samples are fetched before the hop that made them has ended carries free content. At most one hop waits.
What happens when a second one becomes due behind it is not specified, since a hop takes about 56% of its
period.

A hop normally keeps ``busy`` high for about 49,000 of its 87,500 cycles. ``HOP_CYCLES`` gives the
measured figure.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - source
     - minimum length
     - clears
   * - chip
     - ``rst_n`` low
     - 1 us
     - everything: registers to their reset values, flags, every port, the engine
   * - engine
     - ``SOFT_RESET`` bit 0
     - self-timed, 96 ``clk`` cycles
     - sequencer, every processing unit and lane, hop count and statistics, tracker and FIFO state,
       after which the zero sweep clears the tap, history and frame memories
   * - TDM port
     - ``SOFT_RESET`` bit 1
     - self-timed, 96 ``clk`` cycles
     - both halves of ``tdm_port``: the frame in progress in each direction and the bit alignment
   * - I2S port
     - ``SOFT_RESET`` bit 2
     - self-timed, 96 ``clk`` cycles
     - both halves of ``i2s_port``: the sample in progress and the bit alignment
   * - SPI frame
     - ``spi_cs_n`` high
     - 100 ns
     - the SPI shift logic: the command, address and partial word of the frame

The soft resets cover at least two periods of the slowest bit clock (651 ns) and every handshake they
touch. Registers and flags are cleared only by the chip reset. A soft reset does not disturb an SPI
frame, including the one that writes it.

No port accepts a transfer while its logic is in reset. After its reset, the TDM port waits for the next
frame sync and the I2S port for the next falling edge of ``ref_lrclk`` (a fall seen at the first edge out
of reset is not taken). A frame that was in progress is lost, and no partial frame reaches the engine. A
TDM port reset sets ``mic_sdout`` low at once, at any point of the bit clock. A port's sending half starts
no transfer until it has seen that the receiving half is out of reset, and the receiving half takes its
acknowledge from the synchronized request when it leaves reset, so a reset of one port alone neither
creates nor loses a transfer between clocks. Frames lost in a TDM reset are not counted, so later hop
boundaries move by the lost frames. Samples lost in an I2S reset are handled by the reference FIFO rules
of the plan.

An engine reset during a hop abandons that hop. The transmit buffer is cleared by the sweep, so the
outputs are zero until the new hop 2 is sent. A chip reset during an SPI frame drops the rest of the frame,
as the port then waits for ``spi_cs_n`` to go high.

Test mode
---------

With ``test_mode`` high every domain runs on ``clk`` (the scan clock, 20 MHz) and every reset is held
inactive. With ``scan_en`` also high the two scan chains shift from ``scan_in`` to ``scan_out``. With
``test_mode`` low, ``scan_out`` is low and ``scan_en`` must be low.
