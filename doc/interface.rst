Galium-VDSP interface specification
===================================

Galium-VDSP is the vector DSP of a hearing-aid audio processor. It filters the
bands of an analysis filterbank, one hardware thread per band, and hands the
results to the synthesis filterbank. This note describes everything that can be
seen at its ports and registers. It is written so that the block can be verified
from it without reading the RTL.

The block has eight threads (``THREADS`` = 8), one for each of bands 0 to 7.
Sizes below are for eight threads unless a formula in ``THREADS`` is given.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - Port
     - Dir
     - Width
     - Clock
     - Function
   * - ``clk_core``
     - in
     - 1
     -
     - Core clock, 137 MHz (7.30 ns)
   * - ``rst_core_n``
     - in
     - 1
     -
     - Core reset, active low
   * - ``clk_cfg``
     - in
     - 1
     -
     - Configuration clock, 24.576 MHz, asynchronous to ``clk_core``
   * - ``rst_cfg_n``
     - in
     - 1
     -
     - Configuration reset, active low
   * - ``s_axis_tdata``
     - in
     - 64
     - clk_core
     - Input stream data, four Q1.15 samples, earliest sample in bits 15:0
   * - ``s_axis_tuser``
     - in
     - 4
     - clk_core
     - Band of the frame, 0 to 15. Bands 0 to 7 have a thread
   * - ``s_axis_tlast``
     - in
     - 1
     - clk_core
     - Last beat of a frame
   * - ``s_axis_tvalid``
     - in
     - 1
     - clk_core
     - Beat valid
   * - ``s_axis_tready``
     - out
     - 1
     - clk_core
     - Block accepts a beat
   * - ``m_axis_tdata``
     - out
     - 64
     - clk_core
     - Output stream data, four Q1.15 samples
   * - ``m_axis_tuser``
     - out
     - 4
     - clk_core
     - Band of the frame, 0 to 7, so bit 3 is always 0
   * - ``m_axis_tlast``
     - out
     - 1
     - clk_core
     - Last (fourth) beat of a frame
   * - ``m_axis_tvalid``
     - out
     - 1
     - clk_core
     - Beat valid
   * - ``m_axis_tready``
     - in
     - 1
     - clk_core
     - Synthesis filterbank accepts a beat
   * - ``ld_data``
     - in
     - 32
     - clk_core
     - Load data from the system DMA
   * - ``ld_valid``
     - in
     - 1
     - clk_core
     - Load beat valid
   * - ``ld_ready``
     - out
     - 1
     - clk_core
     - Block accepts a load beat
   * - ``cfg_req``
     - in
     - 1
     - clk_cfg
     - Register request
   * - ``cfg_we``
     - in
     - 1
     - clk_cfg
     - Write (1) or read (0)
   * - ``cfg_addr``
     - in
     - 16
     - clk_cfg
     - Register word address
   * - ``cfg_wdata``
     - in
     - 32
     - clk_cfg
     - Write data
   * - ``cfg_rdata``
     - out
     - 32
     - clk_cfg
     - Read data, valid while ``cfg_ack`` is high after a read
   * - ``cfg_ack``
     - out
     - 1
     - clk_cfg
     - Acknowledge
   * - ``irq_frame_done``
     - out
     - 1
     - clk_cfg
     - Frame-done interrupt, level, active high
   * - ``test_mode``
     - in
     - 1
     -
     - Test mode, 0 in function
   * - ``scan_en``
     - in
     - 1
     -
     - Scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 9
     -
     - Scan chain inputs, chains 0 to 7 on ``clk_core``, chain 8 on ``clk_cfg``
   * - ``scan_out``
     - out
     - 9
     -
     - Scan chain outputs

Every output is driven from a flip-flop. No path runs from an input port to an
output port without a register between them.

Timing at the ports
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
   * - Input and output streams
     - clk_core
     - 2.9 ns
     - 2.9 ns
   * - Load port
     - clk_core
     - 3.65 ns
     - 3.65 ns
   * - Register port and interrupt
     - clk_cfg
     - 20 ns
     - 20 ns

Delays count from the mean arrival of the clock at the port registers.
``m_axis_tready`` is the one input used before a register. It enables the
output register and the pop of the output FIFO directly, which leaves it
4.18 ns.

Pin placement
~~~~~~~~~~~~~

The streams and the load port sit on the south edge, west to east: input
stream, output stream, ``clk_core`` and ``rst_core_n``, load port. Inside each
64-bit bus the pins are lane-interleaved with bit 0 westmost: ``tdata[0]``,
``tdata[16]``, ``tdata[32]``, ``tdata[48]``, ``tdata[1]``, ``tdata[17]`` and so
on up to ``tdata[63]``. TUSER, TLAST, TVALID and TREADY of a stream follow its
data bus. ``ld_data`` interleaves its two halves the same way (``ld_data[0]``,
``ld_data[16]``, ``ld_data[1]``, ...), followed by ``ld_valid`` and
``ld_ready``. The register port, the interrupt, ``clk_cfg`` and ``rst_cfg_n``
sit on the west edge, the test ports on the east edge. The pin order is
written from the interface table ``flow/interfaces.tsv``, which
``flow/pin_order.tcl`` expands into ``flow/pins.tsv``.

Input stream
------------

The input stream follows AXI4-Stream. A beat moves when ``s_axis_tvalid`` and
``s_axis_tready`` are both high at a rising edge of ``clk_core``. The source
must hold TDATA, TUSER and TLAST stable while TVALID is high and TREADY low.

A frame is the sequence of beats up to and including the beat with TLAST. Its
band is the TUSER of its first beat, and the TUSER of later beats is ignored. A
frame is valid when TLAST comes on exactly its fourth beat. Beat ``w`` of a
valid frame carries samples ``4w`` to ``4w+3`` of the band's 16-sample frame,
sample ``4w`` in bits 15:0.

The block handles each frame as follows.

* A valid frame of an enabled band below ``THREADS`` is written into one of
  the band's two input slots in the frame buffer. The band's thread becomes
  able to run it once the TLAST beat has been written into the frame buffer,
  not when it is accepted.
* A frame of bands 8 to 15 (``THREADS`` to 15), which have no thread, is
  accepted and discarded through its TLAST beat. Its beats are taken at the
  usual rate, whatever their number, and none of them is written into the
  frame buffer. No thread wakes, no output frame follows, and no status bit or
  interrupt records the frame. Release 1.1 counts it in
  ``EVENT_FRAME_DISCARDED``, and release 1.0 records it nowhere. It never
  stops the stream.
* A frame whose thread is disabled in ``THREAD_ENABLE`` when its first beat
  leaves the head of the input FIFO is handled in the same way.
* A frame whose TLAST comes on any beat other than the fourth is accepted and
  discarded through its TLAST beat. The slot that it had started to fill is
  used by the next frame of that band.
* Each band holds at most two input frames. When the first beat of a frame for
  an enabled band finds both slots full, it waits at the head of the input FIFO
  and no later beat of any band passes it. ``s_axis_tready`` then falls once
  the FIFO is full. A band stalled by the output stream therefore stops the
  input stream for all bands.

An input slot is freed when its thread ends the frame (its EOF operation
issues).

Output stream
-------------

Each frame that a thread completes is sent as four beats with TUSER equal to
the band and TLAST on the fourth beat. Frames go out in the order in which
their threads completed them. ``m_axis_tvalid``, TDATA, TUSER and TLAST come
from registers and hold while ``m_axis_tready`` is low. A band has two output
halves in the frame buffer. A thread starts a frame only when the half that it
will write has been sent completely, so an output frame is never overwritten
before it has left.

Output word ``w`` of a frame holds output samples ``4w`` to ``4w+3``. For the
filter program these are ``y[n] = sum(c[k] * x[n-k], k = 0..31)``, computed
with 40-bit accumulation, shifted right by 15, rounded half to even and
saturated to 16 bits.

Load port
---------

The load port writes coefficient and state banks from the system DMA. The host
first writes ``LOAD_CONTROL`` with the bank, the first word and the word count.
The block then raises ``ld_ready`` whenever it can take a beat, and a beat
moves when ``ld_valid`` and ``ld_ready`` are both high at a rising edge of
``clk_core``. Each 64-bit word takes two beats, the low half (bits 31:0) first.
Words follow from the first word upwards and wrap from word 255 to word 0 of
the same bank, ``2 x count`` beats in all. Each beat is written into the bank
with the bit mask selecting its half, so no read-modify-write takes place.
``LOAD_STATUS`` shows the load busy until the last beat has been written into
the bank. While no load is busy ``ld_ready`` is low and ``ld_valid`` is
ignored. A write of ``LOAD_CONTROL`` during a busy load is ignored.

Register port
-------------

The register port is a four-phase request and acknowledge on ``clk_cfg``.

1. The host drives ``cfg_we``, ``cfg_addr`` and, for a write, ``cfg_wdata``,
   and raises ``cfg_req``. It holds all of them until it sees ``cfg_ack``
   high.
2. The block performs the access and raises ``cfg_ack``. After a read,
   ``cfg_rdata`` is valid while ``cfg_ack`` is high.
3. The host lowers ``cfg_req``.
4. The block lowers ``cfg_ack``. The host raises ``cfg_req`` again only after
   it has seen ``cfg_ack`` low.

``cfg_ack`` is a level, never a pulse. It stays high until the block has
captured ``cfg_req`` low at a ``clk_cfg`` edge and falls at the next edge, so
it falls at the second ``clk_cfg`` edge after ``cfg_req`` falls. The block
takes a new request only when it captures ``cfg_req`` high while ``cfg_ack``
is low, and a crossing request also waits until the core's acknowledge of the
previous access has been seen low. Each handshake therefore performs its
access exactly once.

Inputs may change up to 20 ns after a ``clk_cfg`` edge. All of them are
captured in ``clk_cfg`` registers at the pins. Requests to addresses 0x0000 to
0x00FF (``ID``, ``STATUS`` and addresses that read 0) are answered in the
``clk_cfg`` domain, with ``cfg_ack`` at the first ``clk_cfg`` edge after the
edge that captured ``cfg_req``. Every other request crosses into ``clk_core``.
A crossing access raises ``cfg_ack`` at the fifth ``clk_cfg`` edge after the
edge that captured ``cfg_req``, and a read of ``BANK_READ`` or an access to
``OP_LIST`` at the sixth (one edge later for a request captured at the
earliest edge after a configuration reset). A wait for a memory slot adds the edges that it
takes, two at the longest wait that Where requests meet allows. These counts
hold at the nominal clocks (7.30 and 40.69 ns) whatever the phase between
them. A request synchronizer that resolves late adds one ``clk_core`` cycle,
which the counts already allow for. An acknowledge synchronizer that resolves
late adds one ``clk_cfg`` edge. That can happen only after a wait for a slot,
since only then can the core's acknowledge change close to a ``clk_cfg`` edge.

Register map
~~~~~~~~~~~~

Addresses are word addresses. Addresses that are not listed read 0, ignore
writes and are acknowledged normally.

.. list-table::
   :header-rows: 1
   :widths: 14 20 8 8 50

   * - Address
     - Name
     - Access
     - Reset
     - Function
   * - 0x0000
     - ``ID``
     - RO
     - 0x47560208
     - Bits 31:16 0x4756, bits 15:8 the revision (1 in release 1.0, 2 from
       release 1.1), bits 7:0 ``THREADS``. The six-thread releases read
       0x47560106 (1.0) and 0x47560206 (1.1 and 1.2)
   * - 0x0001
     - ``STATUS``
     - RO
     - 
     - Bit 0: core in reset. Bit 1: level of ``irq_frame_done``. After a
       configuration reset alone, the access acknowledged at the earliest
       edge (the fourth ``clk_cfg`` edge, the second with ``test_mode`` high)
       reads bit 0 as 1 although the core is running, because the flag's
       synchronizer leaves reset showing the core in reset. Later accesses
       read the true state
   * - 0x0100
     - ``CONTROL``
     - WO
     - 
     - Bit 0: writing 1 clears both performance counters and the event
       counters. Reads 0
   * - 0x0101
     - ``THREAD_ENABLE``
     - RW
     - 0
     - Bit ``t`` enables thread ``t``
   * - 0x0102
     - ``FRAME_DONE``
     - RW1C
     - 0
     - Bit ``t`` is set when thread ``t`` ends a frame. Writing 1 clears it.
       A frame end at the edge of a clearing write leaves its bit set
   * - 0x0103
     - ``IRQ_ENABLE``
     - RW
     - 0
     - ``irq_frame_done`` is high while any bit of
       ``FRAME_DONE & IRQ_ENABLE`` is set
   * - 0x0104
     - ``LOAD_CONTROL``
     - RW
     - 0
     - Bits 1:0 bank (0 and 1 coefficient banks, 2 and 3 state banks), bits
       15:8 first word, bits 23:16 word count minus 1. A write starts a load.
       A write with bit 2 set starts no load and leaves the register as it
       was. Bits 7:2 and 31:24 read 0
   * - 0x0105
     - ``LOAD_STATUS``
     - RO
     - 0
     - Bit 0 busy, bits 16:8 words whose high half is not yet written
   * - 0x0106
     - ``PERF_READY_CYCLES``
     - RO
     - 0
     - Cycles in which six or more of the eight threads are active
   * - 0x0107
     - ``PERF_ISSUED``
     - RO
     - 0
     - Operations issued in those cycles
   * - 0x0108
     - ``THREAD_ACTIVE``
     - RO
     - 0
     - Bit ``t``: thread ``t`` is active
   * - 0x0109
     - ``EVENT_BANK_CONFLICT``
     - RO
     - 0
     - Cycles in which the scheduler passed over a thread that could issue but
       for a booked memory slot
   * - 0x010A
     - ``EVENT_WRITE_THROUGH``
     - RO
     - 0
     - Cycles in which an operation read a register-file row in the cycle that
       row was written. A MAC reads both window registers and an ST its
       source register, whatever the window offset or store destination. No
       other operation reads a register
   * - 0x010B
     - ``EVENT_WAKE``
     - RO
     - 0
     - Thread wake-ups
   * - 0x010C
     - ``EVENT_FRAME_DISCARDED``
     - RO
     - 0
     - Input frames discarded, from release 1.1. Release 1.0 reads 0 here
   * - 0x1000 to 0x10FF
     - ``OP_LIST``
     - RW
     - kept
     - Operation word ``n`` at 0x1000 + ``n``
   * - 0x2000 to 0x29FF
     - ``BANK_READ``
     - RO
     - kept
     - Bits 31:0 or 63:32 of a bank word, at 0x2000 + bank x 0x200 +
       word x 2 + half. Banks 0 to 4: coefficient banks 0 and 1, state banks 0
       and 1, frame buffer

A thread is active from its wake-up until its EOF operation issues. The
counters (five in release 1.0, six from release 1.1) are 32 bits wide and
wrap. Each counts its event one ``clk_core`` edge after the event, and a
clearing write of ``CONTROL`` sets all of them to 0 at one ``clk_core`` edge.
An event at that edge or later is counted after the clear, and an event before
it is cleared with the rest. A crossing read loads the value that it returns
at one ``clk_core`` edge before the acknowledge rises, and ``cfg_rdata`` then
holds that value while ``cfg_ack`` is high, however the counter moves.

``EVENT_FRAME_DISCARDED`` counts every frame that the input stream discards
(band ``THREADS`` to 15, a disabled thread, TLAST on a beat other than the
fourth). A frame is counted once, at the edge at which its TLAST beat leaves
the head of the input FIFO, whatever its band and length and however long it
waited there, also when its band was enabled while it waited and disabled
before it left. A core reset that cuts a frame makes the rest of it a new
frame that ends without a fourth beat (see Resets), so the rest is counted as
one discarded frame. A valid frame is never counted.

A beat of a discarded frame leaves the head in the first cycle in which it is
there, since it waits for neither a slot nor the frame buffer. With the FIFO
empty ahead of it, a TLAST beat taken at one ``clk_core`` edge is in the pin
registers after that edge, in the FIFO after the next and leaves the head at
the second edge after the one that took it, and the counter holds it one edge
later: three ``clk_core`` edges (21.9 ns) after the beat was taken, which is
within one ``clk_cfg`` cycle. Behind beats of a valid frame that wait for a
free slot or for the frame buffer it leaves one cycle after the last of them at
the earliest, and that wait has no bound of its own (a band stalled by
``m_axis`` holds its next first beat at the head).

A first beat that waits for a free slot of its band holds every beat behind
it, so a clearing write of ``CONTROL`` in that time clears none of the
discarded frames already taken behind it, however long ago they were taken.
They are counted when they leave, after the band's thread has ended a frame.
When every first beat ahead finds a free slot, the wait is bounded by the
frame buffer's arbitration (see Where requests meet). Each beat of a valid
frame waits at most twelve cycles for its write slot (ten, and one for each
of the two other frame-buffer ports that reserve in the same cycle), and a
first beat waits up to three cycles more, until the previous frame's last
word has been written. A discarded TLAST beat has at most four valid beats
ahead of it, three in the FIFO and one waiting for its slot, so it is
counted at most 3 + 4 x (12 + 3) = 63 ``clk_core`` edges (460 ns, under
twelve ``clk_cfg`` cycles) after it was taken.

``THREAD_ENABLE``, ``FRAME_DONE``,
``IRQ_ENABLE`` and ``THREAD_ACTIVE`` have one bit a thread, bits 7:0
(``THREADS`` bits). Their bits 31:8 read 0, and writes to them are ignored.

Memory maps
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Memory
     - Contents for thread ``t``
   * - Coefficient bank ``t mod 2``
     - 64 words from ``(t div 2) x 64``
   * - State bank ``t mod 2``
     - 64 words from ``(t div 2) x 64``, addressed circularly
   * - Frame buffer
     - Band ``t`` input slot ``s`` word ``w`` at ``16t + 4s + w``, output half
       ``h`` word ``w`` at ``16t + 8 + 4h + w``
   * - Op list
     - 32 words from ``32t``

For other thread counts a bank region is the largest power of two that fits
``256 / ceil(THREADS / 2)`` words, and an op-list region the largest power of
two that fits ``256 / THREADS`` words.

The threads therefore use every word of each coefficient and state bank and
of the op list, and words 0 to 127 of the frame buffer (16 x ``THREADS``).
The block never writes frame-buffer words 128 to 255, and a read of them
through ``BANK_READ`` returns whatever the SRAM holds.

Interrupt
~~~~~~~~~

``irq_frame_done`` is a level from a ``clk_cfg`` register. It follows
``FRAME_DONE & IRQ_ENABLE`` through a ``clk_core`` register, a two-flop
synchronizer and a ``clk_cfg`` register, so it rises or falls at the third or
fourth ``clk_cfg`` edge after the ``clk_core`` edge that follows the change of
``FRAME_DONE`` or ``IRQ_ENABLE``.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it clears
   * - ``rst_core_n``
     - 4 ``clk_core`` cycles
     - Threads, pointers, accumulators, frame slots and output halves, stream
       and load FIFOs, the load descriptor, the core registers and counters,
       the core side of the register handshake except a raised acknowledge,
       which stays high until the request falls
   * - ``rst_cfg_n``
     - 3 ``clk_cfg`` cycles
     - ``cfg_ack``, ``cfg_rdata``, ``irq_frame_done`` and the
       ``clk_cfg`` side of the register handshake

Both resets may be asserted at any time, without a clock edge. Release is
synchronized inside the block. Reset values after both resets are the ones in
the register map.

Release takes a fixed number of edges, counted from the first rising edge of
the domain's clock after its reset pin rises. The ``clk_cfg`` side samples
``cfg_req`` first at the third ``clk_cfg`` edge, so a request to ``ID`` or
``STATUS`` that is high before then is acknowledged at the fourth edge and not
earlier. ``s_axis_tready`` rises at the fourth ``clk_core`` edge, so the first
beat is taken at the fifth, and ``ld_ready`` rises no earlier. With
``test_mode`` high the synchronizers and the registered core reset are
bypassed, so ``cfg_req`` is sampled from the first ``clk_cfg`` edge, with the
acknowledge at the second, and ``s_axis_tready`` rises at the first
``clk_core`` edge. A release inside the setup window of an edge may count from
the next edge.

A core reset alone keeps the contents of all six memories (coefficients, delay
lines, frame buffer and op list). From the assertion of ``rst_core_n``
``s_axis_tready``, ``m_axis_tvalid`` and ``ld_ready`` are low, and they stay
low until the core has left reset, so no port accepts a transfer while the
logic behind it is in reset. An output frame that was being sent is cut off
and is not sent again. The first beat on ``s_axis`` after a core reset starts
a new frame, so the rest of a frame that was interrupted is discarded as an
invalid frame. A register access to a core register or memory that arrives
during a core reset, or that the core has not completed when the reset comes,
waits and is done once the core has left reset, so a read returns the value
after the reset. An access that the core has completed, with its acknowledge
raised, is not done again: the acknowledge stays high through the reset until
the request falls, a read returns the value from before the reset, and a write
took effect before the reset, which then clears it. Either way a read returns
one of the two values whole, and each access is done once. Vector registers are not reset, so a program must write a register
before it reads it. The core reset is synchronized on assertion too, so every
register of the core changes at a clock edge and no memory receives a partial
write at a wrong address.

A configuration reset alone ends the handshake on the ``clk_cfg`` side. A
crossing access that the core has already copied is either completed with its
original address and data or dropped, if it was still waiting for a memory
slot when the request fell. Its acknowledge is not delivered.
After the reset the ``clk_cfg`` side starts no crossing request until it sees
the core's acknowledge low. A write that meets a configuration reset therefore
takes effect completely or not at all.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Both register-file write ports in one cycle
     - They never write one thread in the same cycle (the loads of a thread
       write four cycles before its writeback, and a thread has at most one
       operation between operand read and writeback). Writes to two threads
       both take effect.
   * - A read of a register in the cycle in which it is written
     - The read returns the new value.
   * - Pipeline access and port access to one memory in one cycle
     - The pipeline's access was booked when its operation issued and goes
       first. A port takes the next slot that the pipeline has not booked.
       Once a port has waited eight cycles, no new slot of that memory is
       booked until the port has been served. Stores booked before then take
       at most two more slots, so a port waits at most ten cycles, and one
       more for each other port of the memory that reserved in the same
       cycle. The frame buffer has three ports (both streams and the register
       port), the op list two (thread wake-ups and the register port) and
       every other memory two (load port and register port). A busy load
       with ``ld_valid`` held high therefore takes a beat at least every
       eleven ``clk_core`` cycles while no register access reads its bank.
       No memory ever receives two accesses in one cycle.
   * - Register access during a core reset
     - Acknowledged after the core has left reset, unless the core had
       completed it before the reset (see Resets). Addresses 0x0000 to 0x00FF
       are answered in ``clk_cfg`` at once.
   * - A frame for a busy thread
     - Written into the band's other input slot if that is free, and run when
       the current frame ends. With both slots full the stream stalls.
   * - A frame for a disabled thread, or for a band of 8 or above
     - Discarded. Frames already complete in a disabled band's slots stay and
       run when the thread is enabled again. A thread that is disabled while
       active completes its frame.
   * - Host write to the op list of an idle thread
     - Takes effect for the next frame, including word 0, because the first
       operation is fetched at every wake-up.
   * - Host write to the op list of a running thread
     - The write takes a free op-list cycle. The thread runs each operation
       word either as it was before the write or as written, depending on
       whether it had already been fetched. The host should disable the
       thread and wait for it to go idle (``THREAD_ACTIVE``) before it
       rewrites its program.
   * - ``LOAD_CONTROL`` written during a busy load
     - Ignored.
   * - Load-port write to a region that a thread is using
     - Both accesses take place in their own slots, and the two halves of a
       word are written in separate slots. The thread sees each half old or
       new, depending on the order of the slots, so it can read a new low half
       with an old high half. The host should load a thread's regions while
       the thread is disabled.
