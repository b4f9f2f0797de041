Galium-VDSP specification
=========================

Galium-VDSP is the vector DSP of a hearing-aid audio processor. It runs the
per-band filters of an analysis and synthesis filterbank. Eight hardware
threads (``THREADS`` = 8), one per band, share one four-lane pipeline of
16 x 16 multiplies with 40-bit accumulation. It is delivered as one flat hard
macro on IHP SG13G2 with a 137 MHz core clock and six single-port SRAMs. Its
measured size is given under Size.

This note describes the eight-thread derivative, top module ``galium_vdsp8``.
Releases 1.0 to 1.2 are the same RTL at ``THREADS`` = 6 under the top module
``galium_vdsp``, and they remain at their release commits.

What is seen at the ports and registers is in the interface specification. This
note gives the operation set, the pipeline, the memories, the clocking and
resets, the floorplan and the sizes that follow from them.

Threads and operations
----------------------

Each thread owns four 64-bit vector registers ``v0`` to ``v3`` (four Q1.15
lanes each), one accumulator of four 40-bit lanes, a set of pointers and a
region in each memory. Its program is a list of already decoded operations in
its op-list region. A thread wakes when a frame of its band is complete in the
frame buffer and the output half that it will write is free. It then runs its
program from word 0 until an EOF operation.

Thread state
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Name
     - Bits
     - Use
   * - ``CP``
     - 8
     - Coefficient pointer, word ``CP[7:2]`` and element ``CP[1:0]`` of the
       thread's coefficient region
   * - ``WP``
     - 4
     - Window pointer, first register ``WP[3:2]`` and sample offset
       ``WP[1:0]``
   * - ``SP``
     - 6
     - Delay-line read pointer in the state region
   * - ``HP``
     - 6
     - Delay-line write pointer in the state region
   * - ``IW``, ``OW``
     - 2, 2
     - Input and output word of the current frame, 0 at each wake-up
   * - ``PC``
     - 5
     - Op-list word, 0 at each wake-up
   * - accumulator
     - 4 x 40
     - Wraps modulo 2^40, 0 after a core reset

Lane or element ``j`` of a 64-bit word is bits ``16j+15:16j``, in vector
registers, coefficient and state words and stream words alike.

``CP``, ``WP``, ``SP`` and ``HP`` keep their values from one frame to the next
and are 0 after a core reset. The vector registers are not reset. The widths of
``SP``, ``HP`` and ``PC`` follow the regions of the interface specification's
memory maps, 64 state words and 32 op-list words a thread.

The window of a MAC is the run of four samples that starts at sample
``WP[1:0]`` of the eight samples ``v[r]`` lanes 0 to 3 followed by
``v[(r+1) mod 4]`` lanes 0 to 3, with ``r = WP[3:2]``. The coefficient word is
word ``CP[7:2]`` of the thread's coefficient region. A broadcast MAC gives every
lane element ``CP[1:0]`` of that word, a vector MAC gives lane ``j`` element
``j``.

Operation words
~~~~~~~~~~~~~~~

The opcode is in bits 31:28. Fields that an operation does not use are
ignored, and opcodes that are not listed issue as no-operations.

.. list-table::
   :header-rows: 1
   :widths: 8 8 34 50

   * - Opcode
     - Name
     - Fields
     - Effect
   * - 0x1
     - MAC
     - 27:23 count - 1, 22 ``pl``, 21 ``vec``, 20:19 ``cstep``, 18 ``wstep``
     - Issues ``count`` times. Each issue adds ``window[j] * coef[j]`` to
       accumulator lane ``j``. With ``pl`` set and ``WP[1:0] = 1`` it also
       loads state word ``SP`` into ``v[(WP[3:2] + 2) mod 4]`` and increments
       ``SP``. Then ``WP`` advances by ``wstep`` and ``CP`` by ``cstep``
       (0 none, 1 up, 2 down, 3 none), one element in broadcast mode and one
       word in vector mode
   * - 0x2
     - WB
     - 27:26 ``rd``, 25:21 shift, 20 ``clr``, 19 ``pl``, 18:17 ``pld``
     - ``v[rd]`` lane ``j`` = saturate(round(accumulator lane ``j`` >> shift)).
       ``clr`` clears the accumulator. ``pl`` loads state word ``SP`` into
       ``v[pld]`` and increments ``SP``
   * - 0x3
     - ST
     - 27:26 ``rs``, 25:24 destination, 19 ``pl``, 18:17 ``pld``
     - Stores ``v[rs]``: destination 0 to output word ``OW`` (then ``OW`` + 1),
       destination 1 to state word ``HP`` (then ``HP`` + 1), 2 and 3 nowhere.
       ``pl`` as for WB
   * - 0x4
     - LD
     - 27:26 ``rd``, 25:24 source
     - Source 0 state word ``SP`` (then ``SP`` + 1), 1 input word ``IW`` (then
       ``IW`` + 1), 2 coefficient word ``CP[7:2]``, 3 nothing (``v[rd]``
       keeps its value)
   * - 0x5
     - CPY
     - 27:23 count - 1
     - Issues ``count`` times. Each copies input word ``IW`` to state word
       ``HP`` and increments both
   * - 0x6
     - SETP
     - 27 set ``CP``, 26 set ``WP``, 25 set ``SP``, 24:17 ``CP``, 16:13 ``WP``,
       12:7 offset
     - Sets ``CP`` and ``WP`` to the values given and ``SP`` to ``HP`` +
       offset
   * - 0x7
     - EOF
     -
     - Ends the frame. The output half is queued for sending, the input slot is
       freed, ``FRAME_DONE`` is set and the thread goes idle

The shift takes the 40-bit accumulator lane arithmetically right by 0 to 31
places. The bits shifted out round the result half to even: the result goes up
by one when they exceed one half, or equal one half and the result is odd. The
rounded value is saturated to -32768 and 32767. Multiplies are signed
16 x 16 bits, and products are sign-extended to 40 bits. State addresses wrap
inside the thread's region. After an operation whose repeat has ended, ``PC``
moves to the next word and wraps inside the region.

Pipeline
--------

One operation issues per cycle. Each occupies the stages below for one cycle.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycle
     - Work
   * - SEL
     - c
     - Round-robin choice among eligible threads, bank-slot booking,
       registered one-hot selection
   * - DEC
     - c+1
     - Decode, pointer update, memory read addresses, one-hot register-file
       read selects
   * - RD
     - c+2
     - Register-file read with write-through, memory read data out
   * - OPA
     - c+3
     - Window alignment, coefficient broadcast, loads written into the
       register file (write port 1), stores written to their memory
   * - MUL1
     - c+4
     - Partial products and compression
   * - MUL2
     - c+5
     - Final adder
   * - ACC
     - c+6
     - Accumulate, or for WB read, shift, round and saturate
   * - WB
     - c+7
     - Register-file write (write port 0)

A thread is eligible when it is active, its next operation is in its op
register, its previous issue was at least five cycles earlier, and the memory
slots that the operation needs are free. The five-cycle spacing puts the next
operand read in or after the writeback cycle of the previous operation, so no
thread has two operations between RD and WB. Write-through in the register
file then covers every hazard inside a thread and no other bypass exists.
Operand read to accumulator writeback is five cycles (RD to the end of ACC),
against the limit of six.

With five or more threads active the issue slot can be filled every cycle.
Only memory conflicts cost slots.

Operation fetch
~~~~~~~~~~~~~~~

Each thread keeps its next operation in an op register, so SEL sees the real
operation of every candidate (design review R1). When an operation issues for
the last time of its repeat count, the op list is read for the thread's next
word in the following cycle. The word reaches the op register two cycles after
issue, before the thread can issue again. At a wake-up the word at ``PC`` = 0
is fetched in a free op-list cycle, and the thread becomes eligible when it has
arrived, so a program rewritten while the thread was idle runs from its new
first word.

Memory slots
~~~~~~~~~~~~

A slot of a memory is the cycle in which its inputs are presented. The SRAM
samples them at the end of that cycle, and its read data is captured in
registers at the SRAM's pins at the end of the next cycle.

* Reads of the pipeline use slot c+1 (DEC). The address is computed in DEC from
  the thread's pointers.
* Writes of the pipeline (ST, and the write half of CPY) use slot c+3 (OPA).
  The data was captured at the end of RD, and the write happens at the edge
  that ends OPA, two edges after the operation's read edge (design review R2).
* SEL books both slots of the operation that it chooses, and passes over a
  thread whose slots are booked already.
* Ports (streams, load port, register port) take slot c+1 of a memory in cycle
  c only when SEL has not booked it. A port that has waited eight cycles
  reserves the next slot, and SEL treats it as booked.

No memory receives two accesses in one slot, and the RTL asserts each rule of
this paragraph (release 1.0 asserted only this first one). An access is a read
or a write, never both (``A_REN`` and ``A_WEN`` are not high together), and a
memory is not enabled in a slot that neither the pipeline nor a requesting port
holds. A register-port read or write of a bank or op-list word is exactly one
access of that memory. A port reserves its memory only after it has requested
for eight cycles without a grant, so an idle port never reserves.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Contents
   * - Coefficient banks 0 and 1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Coefficients of the even and the odd threads, 64 words a thread
   * - State banks 0 and 1
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Delay lines of the even and the odd threads, 64 words a thread
   * - Frame buffer
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - Two input slots and two output halves of four words for each band
       (16 x ``THREADS`` = 128 of 256 words)
   * - Op list
     - RM_IHPSG13_1P_256x32_c2_bm_bist
     - 32 operation words a thread

The thread parity split lets consecutive issues of an even and an odd thread
read different coefficient and state banks. Each coefficient and state bank
holds four threads, and the op list eight, so every word of these five
memories belongs to a thread. The six-thread releases left words 192 to 255
unowned, and a test that needs a region that no frame uses now takes that of
a thread which gets no frame (design review D1). Frame-buffer words 128 to
255 are not used. A_DLY is tied high and the BIST inputs are tied off. The
memory maps are in the interface specification.

Frames
------

Each band has two input slots with a count of 0 to 2 complete frames, and two
output halves. The stream input writes the four words of a valid frame into the
band's write slot and counts the frame when its TLAST word has been written
(design review R5). A thread wakes when its band has a complete frame, the
output half that it will write next has been sent, and the thread is enabled.
EOF frees the input slot and queues the output half for the stream output,
which frees the half after its fourth beat has been accepted (design review
R6). A band's valid frames fill its input slots alternately, and its output
frames its halves alternately, from slot 0 and half 0 after a core reset.

A frame whose band is disabled or has no thread is discarded as a whole, so it
never holds the input stream. Bands 8 to 15 (``THREADS`` to 15) have no thread,
so ``m_axis_tuser[3]`` is always 0. The stream input takes such a frame's beats
at the usual rate and drops them from its FIFO up to and including the TLAST
beat, without a frame-buffer write. The choice is made when the frame's first
beat leaves the head of the input FIFO, so a change of ``THREAD_ENABLE`` takes
effect at a frame boundary. A frame whose TLAST is not on its fourth beat is
discarded, which also covers the rest of a frame cut by a core reset.

Each discarded frame is counted in ``EVENT_FRAME_DISCARDED`` (0x010C),
whatever made it invalid. Release 1.1 added the count, and release 1.0
records no discarded frame. The event is a TLAST beat that leaves the FIFO
head without ending a valid frame, so a frame that waited at the head (for a
full band, say) is counted when it finally leaves, once. The event is registered in the stream input's area, and the
counter counts the registered copy like the other event counters, so an event
at the edge of a clearing write is counted after the clear (design review E1,
E2 and E6). ``ID`` carries the revision in bits 15:8 (1 for release 1.0, 2
from release 1.1) and ``THREADS`` in bits 7:0, so the derivative reads
0x47560208.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Contents
   * - Thread scheduler
     - ``scheduler``
     - Thread state, op registers and their fetch, eligibility, slot booking,
       round-robin selection
   * - Decode
     - ``decode``
     - Operation decode, pointer file, memory addresses, datapath control
   * - Frame tracker
     - ``frame_tracker``
     - Input slot counts, output halves, wake-up condition
   * - Memory arbiters
     - ``bank_arbiter``, ``op_store``
     - One per memory: SRAM wrapper, slot arbitration, read capture registers
   * - Datapath
     - ``datapath``, ``regfile``, ``acc_file``, ``mac_lane``
     - Register file, operand alignment, four MAC lanes with accumulators and
       writeback
   * - Ports
     - ``stream_in``, ``stream_out``, ``load_port``
     - Pin registers, FIFOs, frame parsing, memory requests
   * - Register port
     - ``cfg_port``, ``core_regs``
     - ``clk_cfg`` side with local registers, ``clk_core`` side with the core
       registers and counters
   * - Wrappers
     - ``sram_256x64``, ``sram_256x32``, ``clock_gate``, ``sync_2ff``,
       ``reset_sync``
     - Kit macros, clock gates and synchronizers

Register file
~~~~~~~~~~~~~

The register file has ``THREADS`` x 4 = 32 rows of 64 bits in scan flip-flops
(2,048 in all), three read ports and two write ports. Read ports 0 and 1 give
the two window registers and port 2 the store source. Write port 0 takes the
writeback result at the end of WB, write port 1 the load data at the end of
OPA. Both write ports come straight from registers. Each row has its own clock
gate. The read selects are registered one-hot in DEC and replicated per read
port and per 16-bit lane slice, so that no select flip-flop drives more than 16
bit slices. A read of a row that is written in the same cycle returns the
written value.

Clocks and resets
-----------------

``clk_core`` runs at 137 MHz and ``clk_cfg`` at 24.576 MHz, asynchronous to
each other. Every crossing goes through ``sync_2ff`` or is held data qualified
by a synchronized signal:

* the register request, synchronized into ``clk_core``, qualifies the held
  address, write enable and write data (loaded only when a transfer starts);
* the acknowledge, synchronized into ``clk_cfg``, qualifies the held read
  data (loaded only when an access completes);
* the interrupt level and the core-in-reset flag are synchronized into
  ``clk_cfg``.

The crossing is four-phase, like the port itself (design review S6). The core
holds its acknowledge until the synchronized request has fallen, and only then
returns to idle. The acknowledge takes no reset and holds through a core
reset too, because the ``clk_cfg`` side may already have sampled it and load
the held read data two edges later. The core starts no access while it is
high, so an access completed before a core reset is not done again after it.
The ``clk_cfg`` side starts a crossing only while the
synchronized acknowledge is low, and it holds ``cfg_ack`` until it has
captured ``cfg_req`` low. A request that is still captured high after an
access has ended is therefore never taken as a new one.

The core reset passes a two-stage ``reset_sync`` (asynchronous assertion,
synchronized release) and then one more register. Every core register except
the three port handshake outputs, the register-port acknowledge and the held
read data takes that registered reset synchronously, so
that no SRAM input and nothing in its fan-in changes between clock edges. The
SRAM samples its address up to 0.85 ns after the clock at the slow corner, and
an asynchronous clear in that window could write a word at a mixed address
(design review R7). The handshake outputs ``s_axis_tready``, ``m_axis_tvalid``
and ``ld_ready`` are cleared asynchronously by the synchronizer's output, so
they fall as soon as the reset is asserted. The core registers are reset at the
second ``clk_core`` edge after ``rst_core_n`` falls. Four cycles are therefore
a safe minimum length with one cycle of margin on each side.

The ``clk_cfg`` logic uses its own ``reset_sync`` as an asynchronous clear.
Three ``clk_cfg`` cycles let the synchronizer and the handshake registers
clear. The data registers of the crossing have no reset, so a reset of one
domain never changes data that the other domain is still using.

Test
----

Scan replaces every flip-flop. There are nine chains, eight on ``clk_core``
and one on ``clk_cfg``, so no chain mixes clocks and no lockup latch is needed.
In scan shift mode both clocks run at 25 MHz (40 ns) and ``scan_en`` and
``test_mode`` are 1. ``test_mode`` bypasses both reset synchronizers and the
registered core reset. Clock gates (``sg13g2_slgcp_1``, behind the
``clock_gate`` wrapper) take ``scan_en`` as their test enable, so every
register takes every shift edge.

Clock gating
------------

The block is idle most of the time: between frame sets the threads wait and
only the ports, the register port and the counters watch. The kit has no
enable flip-flop, so a register that holds takes every clock edge through a
multiplexer at D, and its clock pin and the buffers that feed it draw power
whether it loads or not. Every register group of eight bits or more that
loads only on an enable therefore sits behind a clock gate whose enable is
that load condition. The gate replaces the hold multiplexer.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gated registers
     - Gate enable
   * - ``regfile``
     - Each register row, each read-select copy
     - A write of the row; a read on the port
   * - ``acc_file``, ``mac_lane``, ``datapath``
     - Each accumulator entry, each pipeline stage's operands
     - A write of the entry or the core reset; a valid operation entering the
       stage
   * - ``scheduler``
     - Each thread's op register; the PC and repeat count of all threads
     - An op word for the thread; an issue, a wake-up or the core reset
   * - ``decode``
     - The pointer arrays; the input and output word counters
     - An issue or the core reset; also a wake-up for the word counters
   * - ``port_arbiter``
     - The held access of each SRAM port
     - A new access
   * - Bank arbiters, ``op_store``
     - The SRAM read capture register
     - A read at the edge before, from a registered flag
   * - ``stream_in``
     - Each FIFO entry; the frame-buffer write request
     - A beat written to the entry; a request taken
   * - ``stream_out``
     - Each FIFO entry; the ready-half queue; the read tags
     - A word written to the entry; a half made ready; a read in flight
   * - ``load_port``
     - Each FIFO entry; the bank write request; the descriptor counters
     - A beat written to the entry; a pop; a load started, a beat, a word
       in the FIFO or a request outstanding, or the core reset
   * - ``core_regs``
     - Each event counter; the crossing's read data; the request copy and
       its selects; the load descriptor
     - Its event, the clearing write or the core reset; an access ending; a
       request taken; a descriptor write or the core reset

Each enable is true in every cycle in which a register behind the gate can
change, and a gate in front of registers that take the core reset
synchronously is open while that reset is asserted. A gate's latch takes its
enable in the low phase before the edge, so an enabled group loads at the
same edge as before, and the function at the ports is the same cycle for
cycle. In release 1.2 the bench's issue rate (999 per mille) and frame-set
time (900 cycles) were those of release 1.1 (run 25).

These registers stay on the free-running clock: the pin registers of both
streams and the load port, ``m_axis`` output register, the handshake
outputs, the synchronizers and the registers that count or watch idle
cycles (the thread state and wake logic, the frame tracker, the port
arbiters' wait counters), and every
``clk_cfg`` register. Groups of fewer than eight bits stay free too, since a
gate's clock pin costs about as much as a flop's.

In release 1.1 the free-running part of the tree (563 buffers) and the 2,439
registers on it drew 31 of the 33.9 mW of the workload run, which is about
97% idle (run 17's power baseline). With these gates 670 registers and 395
buffers stay on the free tree, and run 25 drew 17.59 mW over the run at
sign-off, 16.3 mW idle and 56.6 mW in the frame sets, against 67.8 mW for
release 1.1 (own estimate on the same SPEF). Those are release 1.2's
six-thread figures. The derivative keeps the same gates and is held to the
same 24.0 mW over its own ``workload`` run, which has eight bands. Run 31
drew 18.93 mW over that run at sign-off, 17.08 mW idle and 62.31 mW in the
frame sets (own estimate on the same SPEF).

Clock tree
----------

The tree builder clusters eight sinks to a leaf (the kit's fanout limit binds
clock nets too) with repeaters every 200 um, and balances the gated trees
against the free one with delay buffers. The flow's post-tree steps then
split branch points over eight sinks, take the balancing delay off the SRAM
clock pins, give the ``clk_core`` pin a buffer, buffer each gate whose output
edge is over 0.15 ns at the slow corner, and move registers left alone on
long nets to the nearest leaf of their domain. A clock wire whose driver and
sinks lie on opposite sides of a macro row gets a repeater past the nearer
end of the row, because the router takes it round the row while the
placement estimate takes it straight across. Clock wires still over 300 um
get repeaters, and every repeater is a ``sg13g2_buf_16``. In release 1.2,
small repeaters had made the path from the ``clk_core`` pin to the tree's
root 0.87 ns long (run 21). With ``buf_16`` repeaters it took 0.57 ns in
run 25, which drew 0.69 mW more than run 21 with 19 more free-running
buffers.

Each port interface's registers (``s_axis``, ``m_axis``, ``ld`` and
``cfg``/``irq``) get a branch of their own: leaves of eight by place,
trunks of eight leaves and a root. The branch hangs on the free-tree net
whose arrival brings the registers' mean, timed at the slow corner without
derates, to the mean arrival of all flip-flops of their clock, from which
the port budgets count. A branch moved by up to 0.19 ns from the tree stage
to the routed database in release 1.2, so each ``clk_core`` branch has two
delay buffers in front of its root. They are placed as ``buf_4``, and the
ECO stage sizes them (``buf_1`` to ``buf_16``) on the extracted wires so
that the branch's mean arrival comes closest to that of all flip-flops of
the clock at the slow and fast corners. The ``cfg``/``irq`` branch hangs on
the ``clk_cfg`` port and has no delay buffers. Sign-off holds every port
register within 0.5 ns of the mean.

Port registers that stand early make hold repair put delay cells on output
paths, which then move the outputs later at the filterbank. With the
branches at the mean, every hold repair already sees the port registers'
final arrival, and both the tree stage and the ECO stage print the number of
hold cells on output paths. There is no earlier eight-thread block to drop
in for, so the derivative has no arrival target of its own beyond
sign-off's 0.5 ns. Release 1.2 instead aimed its branches at release 1.1's
arrival, to drop in at release 1.1's place (0.056 ns from it at most in
run 25), and its tree stage put 78 hold cells on output paths that the ECO
stage then bypassed (run 25).

Clock slew is held to 150 ps at the typical corner, sign-off's limit at
clock pins, at every pin of the tree, and to 230 ps at the slow corner, where
the kit's buffers are 1.54 times slower at equal load.

A coarse gate over the whole datapath band, in front of its 95 gates, was
tried at the tree stage and not kept. The tree builder gave the band its own
tree below the gate and then delayed every other register to balance it:
the insertion delay rose by 1.0 ns at the slow corner and the port registers'
arrival by 1.4 ns, against 2.4 mW that the gate could save. The register
gates above reach the power target without it.

Filter workload
---------------

The workload of the throughput requirement is one band a thread, eight bands
at ``THREADS`` = 8, each a 16-sample frame through a 32-tap filter. Group
``g`` of four outputs is computed by 32 broadcast MACs, lane ``j`` holding
output ``4g + j``. The MACs of a group run ``k`` from 31 down to 0, and each
multiplies coefficient ``c[k]`` with the window that starts at sample
``4g - k``. The window therefore walks forward one sample per MAC while the
coefficient pointer walks down one element. The vector registers form a ring
of four sample words, and every fourth MAC loads the next word of the delay
line into the ring.

.. code-block:: text

    0  CPY  count 4                      input words to the delay line
    1  SETP CP=31 WP=1 SP=HP-12          group 0
    2  LD   v0 from state
    3  LD   v1 from state
    4  MAC  count 32, pl, broadcast, CP down, WP up
    5  SETP CP=31 WP=5 SP=HP-11          group 1
    6  WB   v3, shift 15, clear, pl to v1
    7  ST   v3 to output, pl to v2
    8  MAC  count 32, pl, broadcast, CP down, WP up
    9  SETP CP=31 WP=9 SP=HP-10          group 2
   10  WB   v0, shift 15, clear, pl to v2
   11  ST   v0 to output, pl to v3
   12  MAC  count 32, pl, broadcast, CP down, WP up
   13  SETP CP=31 WP=13 SP=HP-9          group 3
   14  WB   v1, shift 15, clear, pl to v3
   15  ST   v1 to output, pl to v0
   16  MAC  count 32, pl, broadcast, CP down, WP up
   17  WB   v2, shift 15, clear
   18  ST   v2 to output
   19  EOF

The program is 20 words and 147 issues a band: 4 copies, 4 pointer set-ups,
2 loads, 128 MACs, 4 writebacks, 4 stores and the EOF. A frame set of eight
bands is 1,176 issues.

The last parallel load of each group fetches a word that no MAC uses (in group
3 the word at ``HP``), which costs nothing because it rides on a MAC.

Throughput
~~~~~~~~~~

The model's schedule at ``THREADS`` = 8 gives 1,165 to 1,173 cycles from the
last frame's TLAST to the last output beat of a frame set, against the limit of
1,400, and an issue rate of 0.9998 in cycles with six or more threads active,
against 0.8. These are the figures that the model prints when it is run on its
own (``model/galium_model.py``, 20 shuffled band orders of three paced frame
sets). The threshold of six comes from the requirement and does not follow
``THREADS``, so with eight threads a cycle counts when at most two threads are
idle. At six threads the same model gave 887 to 894 cycles. The schedule counts
the wake-up after the TLAST word is written, the first fetch, one issue a cycle
with five cycles between two issues of a thread, the memory slots of the
pipeline and the streams, pipeline drain to WB and the four beats of the last
output frame. Load-port and register traffic are left out.

The figure holds for paced frame sets, where a set starts after the previous
set has left. A set sent right behind a busy one waits for it, and the model
then gives 2,301 to 2,328 cycles for that set (the second and third sets of
its first band order). The testbench therefore paces its sets, and the
sustained run measures the same two figures on the RTL (``workload`` run,
recorded in the README).

Timing budget
-------------

The clock period is 7.30 ns at the slow corner (1.08 V, 125 C) with 220 ps of
setup uncertainty and 5% derating on cells and nets. The paths that set the
pipeline are these.

* SRAM read: the 256 x 64 macro needs 5.15 to 5.3 ns from clock to data at the
  slow corner. The read data goes straight into capture registers at the
  macro's pins, which leaves about 1.3 ns for wire and setup. Every use of the
  data (alignment, loads, port reads) comes a cycle later from the capture
  register.
* SRAM inputs: address, data and mask have negative setup at the macro (down
  to -0.9 ns at the slow corner), but the enables need up to 0.85 ns, and every
  input holds for up to 1.05 ns after the clock. The read enables of DEC are
  therefore the banks that SEL booked, registered there, and not a decode of
  the selected op word; the addresses pass one thread multiplexer and the
  bank's pin multiplexer. Decoded in DEC, the frame buffer's enable and
  address path missed setup by 0.57 ns after routing (run 13). The tree
  builder's delay buffers in front of the SRAM clock pins are taken out, so no
  SRAM is clocked later than its place in the tree, but the pins are not
  clocked early on purpose: the plan's 1 ns lead would take the enables' setup
  with it.
* Register-file read: registered one-hot selects, a 32:1 AND-OR selection
  (``THREADS`` x 4 rows) and the write-through mux fit in one cycle. The
  write data of both ports comes straight from registers. Eight threads add
  a third to the selection and to the fanout of each select against
  release 1.2, whose worst register-file read had +0.209 ns of setup slack
  after routing (run 25).
* SEL: the check of each thread's registered slot needs against the booking
  table and the round-robin pick end in the registered selection. A port's
  grant follows SEL in the same cycle and only enables a few registers. The
  held request's fields are picked by the port choice, which is known early,
  so the booking does not drive a 64-bit multiplexer.
* Accumulate: the 40-bit add of the product to the thread's accumulator entry
  is the longest datapath stage.
* Register-port reads: the selection of a core register or a bank's capture
  register spans the die. The copied address is therefore decoded into
  registered one-hot selects one cycle before the access. Decoded in the
  access cycle, it missed setup by 1.1 ns after routing (run 12).
* Register-port grants: a memory's grant to the register port comes late from
  SEL's slot check through the memory's port choice. The port registers each
  grant and acts on it one cycle later, and masks its request in that cycle so
  that it is not granted twice. The access still ends three cycles after the
  grant, when the memory's capture register holds the word.

The trial placement at eight threads (run 26) was timed at the slow corner with
ideal clocks, placement parasitics under sign-off's wire capacitance scale of
1.12, scan flip-flops, clock gates, 5% derates and 220 ps of uncertainty. Its
worst setup slack was +0.03 ns (``u_stream_in/current_band``), followed by
+0.07 ns (``u_load_port/request_valid``). Neither the register-file read nor
the issue select was among the worst paths, so the trial called for no change
of the RTL. Sign-off's early check passed on that database (its lock,
constrained, sdc and exceptions checks).

The port budgets of the interface specification leave 4.18 ns for the input
streams and ``m_axis_tready``, 4.4 ns for the stream outputs and 3.43 ns for
the load port inside the block. Every port input therefore goes straight into
a register and every output comes straight from one.

Verification
------------

The reference model (``model/galium_model.py``) executes the operations bit
exactly and schedules the issue slots cycle by cycle. Its case generator
writes the test cases in ``tests/cases``, and the self-checking testbench
(``tb/galium_vdsp_tb.sv``) uses their expected outputs and memory contents as
its scoreboard. The testbench has twelve runs. It reads the thread count
from ``ID`` and stops on a case written for another count. Its design module
is named by a define, so the same testbench also runs on release 1.2's RTL
with cases written for six threads (design review D2).

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Run
     - Content
   * - ``workload``
     - Filter program on all eight bands, three paced frame sets. Prints the
       issue rate from the counters, the frame-set cycle count and the hit
       count of each cover property, and fails if a cover is not hit. Every
       counter is compared with the model's paced sets
   * - ``random`` (two cases)
     - Random programs of every operation and field value against the model,
       then one frame a band sent alone, with every event and performance
       counter exact against the model
   * - ``backpressure``
     - ``m_axis_tready`` held low across the first four frames of every band,
       then random
   * - ``discard``
     - A disabled band, frames of bands 8 to 15, which have no thread, and
       frames with TLAST on the wrong beat, with clearing writes of
       ``CONTROL`` behind a first beat that waits for its band's slot and
       among valid frames
   * - ``load``
     - Load port during thread activity, a core reset in the cycle of a load
       write, read-back of every bank region, and a source that keeps
       ``ld_valid`` high after a load's last beat
   * - ``regport``
     - Early request with late fields, op-list rewrite of an idle and of a
       running thread, write-one-to-clear and the interrupt, back-to-back
       accesses, and loads whose source keeps ``ld_valid`` high after the
       last beat
   * - ``conflict``
     - Store and load of one memory two issues apart on the frame buffer and a
       state bank, stream writes delayed by frame-buffer traffic, wake-ups that
       meet a busy op list, and the load port and an op-list read starved
       until they reserve their memory. Threads 1, 3 and 5 keep state bank 1
       busy while the load port writes its words 192 to 255, the region of
       thread 7, which gets no frame until the load has ended (design
       review D1)
   * - ``reset_core``, ``reset_cfg``, ``reset_both``
     - Each reset alone in mid-traffic at its minimum length, swept over every
       cycle of a register transfer, both together from a random state, an
       access on each port in the first cycle after release, checked at the
       exact edge, and the reset bypass with ``test_mode`` high
   * - ``saturate``
     - Rounding ties of both parities and signs, saturation in both
       directions, writeback shifts spread over 0 to 31 with both ends
       included

The RTL asserts the port protocols, the slot arbitration (no memory receives
two accesses in one slot), the issue spacing of each thread and the write
ports of the register file, and each of the other memory access rules under
Memory slots (``read_or_write``, ``enable_held``, ``one_access_per_request``,
``reserve_after_wait``). The testbench asserts the four-phase order of
``cfg_req`` and ``cfg_ack`` at every register access of every run. Cover
properties count bank conflicts (``bank_conflict``), write-through
(``write_through``) and thread wake-ups (``thread_wake``). The three event
counters of the register map count the same events, so the workload run can
print each cover's hits through the register port.

Size
----

The requirements planned about 31,000 placed cells and named the thread count
as the main lever, with 6 to 10 threads accepted after trial synthesis. No
accepted value came near that size (run 7: 42,087 synthesized cells at
``THREADS`` = 8 and 38,754 at 6), so releases 1.0 to 1.2 took six threads,
the value nearest it, and the planned size was corrected to the 36,239 placed
cells of the six-thread freeze (run 15, design review T8). The derivative
takes the planned eight threads, so that every band of the filterbank has its
thread, and it does not meet the planned size either. Its trial placement
(run 26) has 40,115 cells, 29% over 31,000. The same parts make up most of it
as at six threads: the flip-flops, the register file's read selection, and
the buffers that scan and the kit's fanout limit of 8 ask for.

Against release 1.2's RTL freeze at six threads (commit 87c7468, 34,329
synthesized cells), the derivative has 4,018 more synthesized cells. Going
from six to eight threads adds 3,365 synthesized cells and 81,996 um2 to
release 1.0's six-thread freeze (34,982 cells and 648,026 um2 in run 15),
and the
register file takes 68% of that area. Its synthesized area grows from 170,040 um2 (run 14)
to 225,843 um2 (run 26), with 512 more flip-flops and a 32:1 instead of a
24:1 selection on each of the 192 read bits.

Cells are counted as in the run table, standard cells without fill, macros and
antenna diodes.

.. list-table:: Size of the trial placement, ``THREADS`` = 8, run 26
   :header-rows: 1

   * - Part, after placement
     - Cells
     - Cell area (um2)
   * - Flip-flops, all of them scan flip-flops, the register file's 2,048
       included
     - 7,736
     - 491,323
   * - Register-file logic, the read selection of the three read ports and the
       write multiplexers
     - 6,783
     - 87,487
   * - Buffers of synthesis, scan and placement repair (fanout and long-wire
       buffers, the buffering of ``scan_en``, ``test_mode`` and the chains'
       ports)
     - 6,807
     - 53,197
   * - Tie cells, one for each eight flip-flop inputs held constant
     - 1,132
     - 8,216
   * - Other logic, clock gates included
     - 17,657
     - 197,702
   * - Placed cells
     - 40,115
     - 837,924
   * - Synthesized cells
     - 38,347
     - 730,022

After the clock tree, repair and the ECO stage, run 31's final database
holds 46,358 placed cells and 1,019,689 um2 of cell area. Sign-off's own
count, which leaves buffers and ties aside, is 32,111 logic cells.

Floorplan
---------

The outline is a 3:2 rectangle, sized from the synthesized area at 52%
starting utilization, as OpenROAD's ``initialize_floorplan`` counts it (cells
and macros over the core). ``flow/floorplan_size.tcl`` derives it from the
netlist at every run until the derivative's RTL freeze, when the outline
joins the locked limits as a goal on the die area (design review D4). The
script solves the die height from the area, the margins and the 3:2 ratio,
rounds the core height to whole rows of 3.78 um and then the core width to
whole sites of 0.48 um. For the trial netlist:

.. list-table:: Outline of the trial synthesis, ``THREADS`` = 8, run 26
   :header-rows: 1

   * - Quantity
     - Value
   * - Synthesized cell area
     - 730,022 um2
   * - Macro area (five 784.48 x 118.78 um, one 416.64 x 118.78 um)
     - 515,391 um2
   * - Cells and macros
     - 1,245,413 um2
   * - Core, width W by height H (333 rows)
     - 1,903.20 x 1,258.74 um, filled to 51.99%
   * - Die, with margins of 10.08 and 11.34 um
     - 1,923.36 x 1,281.42 um (2.46 mm2)

The estimate made before the trial, from release 1.2's RTL and the step from
six to eight threads between runs 13 and 14 (about 731,000 um2 of cells, a die
of about 1,916 x 1,287 um), came within 0.2% of the synthesized area. The
six-thread releases kept the outline of their freeze, 1,858.56 x 1,239.84 um
(run 15).

The macros keep release 1.2's arrangement, and the floorplan stage places
them by query from the core's edges. Each keeps R0 or MX, and each one's pin
edge faces open logic.

.. list-table:: Macro placement, lower-left corners in die coordinates
   :header-rows: 1

   * - Macro
     - Unit
     - Orientation
     - Corner (um)
     - Pins face
   * - Coefficient bank 0
     - ``u_coef_bank0``
     - R0
     - 10.08, 1,149.12
     - south
   * - Coefficient bank 1
     - ``u_coef_bank1``
     - R0
     - 1,128.48, 1,149.12
     - south
   * - State bank 0
     - ``u_state_bank0``
     - MX
     - 569.28, 400.68
     - north
   * - State bank 1
     - ``u_state_bank1``
     - R0
     - 569.28, 279.72
     - south
   * - Frame buffer
     - ``u_frame_buffer``
     - MX
     - 10.08, 11.34
     - north
   * - Op list
     - ``u_op_store``
     - MX
     - 1,496.64, 11.34
     - north

* Coefficient banks 0 and 1 sit in the north-west and north-east corners,
  pins facing south onto the datapath.
* State banks 0 and 1 stand one above the other, centred, with their lower
  edge 150 um above the south macros (149.60 um on the row grid). Their top
  edges face each other 2.18 um apart, as derived below. This leaves
  corridors of (W - 784.48) / 2 on either side, 559.36 um, and a datapath
  band of 629.66 um between the state pair and the coefficient banks. At six
  threads, with the state banks abutting, these were 526.96 and 592.04 um
  (design review R9).
* The frame buffer and the op list sit in the south-west and south-east
  corners with their pins facing up. The stream and load pins use the south
  edge between them, W - 1,201.12 wide, 702.08 um, of which 662.08 um lie
  between their halos.
* Halos are 40 um on a macro's pin edge and 20 um elsewhere.

The SRAMs draw NWell and Metal4 up to their top edge, and Metal2 to 0.025 um
from it. Two macros that face each other with that edge must therefore stand
apart by the widest of the kit's spacing rules for those layers, NW.b1
(1.80 um of PWell between NWell regions), since M2.b (0.21 um) and Mn.f
(0.60 um for wide metal) ask less. State bank 0 therefore stands 1.80 um above bank 1, rounded up
to the row grid, which gives 2.18 um. Every other pair of macros is at least
149.60 um apart. The floorplan check in CI holds every pair to 1.80 um,
because sign-off's DRC counts no marker that lies between two of the kit's
macros.

The pins of each edge are spread evenly between the halos of the SRAMs at its
ends, at the largest multiple of the track pitch (0.48 um on Metal2, 0.42 um
on Metal3) that fits, up to 4.8 um. The 178 south pins get 3.36 um and take
594.72 um from x = 848.16 um. The 86 west pins and the 20 east pins get
4.62 um. At six threads the south pitch was 2.88 um.

The register file and the four lanes fill the datapath band, lane 0 westmost
under coefficient bank 0. The scheduler, decode and the core side of the
register port sit in the east corridor near the op list, the ``clk_cfg`` side
of the register port in the west corridor by its pins, and the stream and load
logic in the south band. Placement runs at a target density of 0.70.

Power grid
----------

Metal1 follow-pin rails carry the cells' supplies. TopMetal1 straps, 4 um wide,
run north to south over the whole block and are its supply pins. VSS and VDD
alternate every 37.8 um, so each net has a pitch of 75.6 um. Metal5
straps, 2 um wide on a 20 um pitch, cross the SRAMs and their upright Metal4
supply pins (VDD!, VDDARRAY! and VSS!). Nothing is drawn on TopMetal2, which
belongs to the chip. The limit on static drop is 3% of the supply per rail;
Metal5 straps over the logic will be added if the drop analysis asks for them.
