Galium-VDSP integration notes
=============================

Galium-VDSP is one flat hard macro on IHP SG13G2. It runs the per-band filters
between the analysis and the synthesis filterbank with six hardware threads
(``THREADS`` = 6), one per band, on a 137 MHz core clock, and it is configured
by the host through a register port on the 24.576 MHz configuration clock. The
chip places one instance of it.

The block and its views
-----------------------

We build every view with ``make views`` into ``build/views/``, from the final
routed database.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - Layout of the block, the SRAM macros included
   * - LEF
     - Abstract with the outline, the signal pins, the supply pins and the
       obstructions
   * - Liberty, slow and fast
     - Timing models at the slow corner (1.08 V, 125 C) and the fast corner
       (1.32 V, -40 C)
   * - Netlist without supply pins
     - For simulation and timing at the chip level
   * - Netlist with supply pins
     - With ``VDD`` and ``VSS`` ports, for LVS at the chip level
   * - SPEF, slow and fast
     - Parasitics of the block's own nets at both corners, for flat timing
       at the chip level
   * - SDC, functional and scan shift
     - The block's constraints in each mode

The block has one supply pair, ``VDD`` and ``VSS``. The SRAM array supply is
tied to ``VDD`` inside the block.

The Liberty views are timing models written by OpenSTA from the final
database, the sign-off SPEF of their corner and the functional SDC, one
session a corner, with the SDC's driving cells and loads taken out so that
the chip's own are not counted twice. They hold the setup and hold of every
input to ``clk_core`` or ``clk_cfg``, the clock-to-output of every output,
the pin capacitances, the clock pins' insertion delay and the block's area.
The area is the outline's (1,858.56 x 1,239.84 um, 2,304,317.03 um2), not the
cell area, and ``make check-views`` holds it to the LEF. The models leave out
the following.

* Scan shift. ``scan_en`` and ``test_mode`` are held at 0, so they have no
  arcs, and ``scan_in`` and ``scan_out`` carry only their functional timing.
  Timing in scan shift must come from the netlist, the SPEF and the shift
  SDC.
* Derates, clock uncertainty and reconvergence pessimism. The setup and hold
  values are single numbers that hide about 2 ns of the block's clock
  latency, so the chip's derate does not reach that part. On
  ``s_axis_tdata[0]`` at the slow corner this is about 0.19 ns of pessimism
  that the model lacks (one path, an estimate), so the chip needs that margin
  or flat timing with the netlist and SPEF.
* Slew dependence of the checks. Setup and hold are scalars, and
  clock-to-output is a single table of the latest arrival, which the chip's
  hold checks use as well.
* The resets. ``rst_core_n`` and ``rst_cfg_n`` have setup arcs only, since
  their hold is a false path in the SDC.
* Paths inside the block, its clock-domain crossings, power and design-rule
  limits. ``VDD`` and ``VSS`` appear as plain input pins.

``make check-views`` compares each model with flat timing of the netlist and
SPEF at the ports and passes within 20 ps (run 13c's database: setup and
hold within 0.1 ps, clock-to-output within 11.7 ps).

The same target tries the LEF as a chip router sees it. It places the LEF as
the only macro of a test die, runs a net from each signal pin to an IO pin
on the facing die edge, and routes them on Metal1 to Metal5 with the
platform's tracks. It fails on a pin without an access point, a net left
open and any router violation. On run 17's LEFs of both releases every pin
has an access point and the 284 nets route with no violation.
``make views-discard`` and ``make check-views-discard`` do the same for
release 1.1 into ``build/views_discard/``. Its pins and outline are release
1.0's, and its timing models have the same 328 setup, 326 hold and 228
clock-to-output arcs.

Outline
-------

The outline is a 3:2 rectangle of 1,858.56 x 1,239.84 um, with its origin at the
lower-left corner. The core is inset by 10.08 um on the west and east sides and
11.34 um on the south and north sides. Edges below are named for the block
placed in R0. The south edge faces the filterbank and the DMA, as the
requirements place them.

Pins
----

Every signal pin sits on the block's boundary. South pins are on Metal2
(0.20 x 1.00 um), west and east pins on Metal3 (1.00 x 0.20 um). The north edge
has no pins. Pins run west to east on the south edge and south to north on the
west and east edges, in the order of the table, interface after interface.

.. list-table::
   :header-rows: 1
   :widths: 18 34 8 8 32

   * - Interface
     - Ports
     - Edge
     - Layer
     - Order
   * - Input stream
     - ``s_axis_tdata[63:0]``, ``s_axis_tuser[3:0]``, ``s_axis_tlast``,
       ``s_axis_tvalid``, ``s_axis_tready``
     - south
     - Metal2
     - Westmost. Data lane-interleaved with bit 0 westmost (``tdata[0]``,
       ``tdata[16]``, ``tdata[32]``, ``tdata[48]``, ``tdata[1]``, ...), then
       TUSER bit 0 first, TLAST, TVALID, TREADY
   * - Output stream
     - ``m_axis_tdata[63:0]``, ``m_axis_tuser[3:0]``, ``m_axis_tlast``,
       ``m_axis_tvalid``, ``m_axis_tready``
     - south
     - Metal2
     - As the input stream, east of it
   * - Core clock and reset
     - ``clk_core``, ``rst_core_n``
     - south
     - Metal2
     - Between the output stream and the load port
   * - Load port
     - ``ld_data[31:0]``, ``ld_valid``, ``ld_ready``
     - south
     - Metal2
     - Eastmost. Halves interleaved with bit 0 westmost (``ld_data[0]``,
       ``ld_data[16]``, ``ld_data[1]``, ...), then ``ld_valid``, ``ld_ready``
   * - Register port
     - ``cfg_req``, ``cfg_we``, ``cfg_addr[15:0]``, ``cfg_wdata[31:0]``,
       ``cfg_rdata[31:0]``, ``cfg_ack``
     - west
     - Metal3
     - Southmost, in the order listed, each bus bit 0 first
   * - Interrupt
     - ``irq_frame_done``
     - west
     - Metal3
     - After ``cfg_ack``
   * - Configuration clock and reset
     - ``clk_cfg``, ``rst_cfg_n``
     - west
     - Metal3
     - Northmost
   * - Test
     - ``test_mode``, ``scan_en``, ``scan_in[8:0]``, ``scan_out[8:0]``
     - east
     - Metal3
     - In the order listed, each bus bit 0 first

That is 178 pins on the south edge, 86 on the west and 20 on the east. On each
edge the pins are spread evenly over the span between the halos of the SRAMs at
its ends, at the largest multiple of the routing track pitch (0.48 um on
Metal2, 0.42 um on Metal3) that fits, up to 4.8 um. The exact positions are in
the LEF. The full pin order is given in the interface specification, Pin
placement.

The pins lie on the block's own track grid (0.48 um on Metal2, 0.42 um on
Metal3), which is not the platform's default grid. With the platform's
tracks, 245 of the 284 pins have no track through their centre, and the
router reaches them with a short jog off the track.

Supply pins and the chip's grid
-------------------------------

The block's supply pins are its TopMetal1 straps. They are 4.0 um wide, run
north to south over the full height of the block, and alternate between VSS
and VDD every 37.8 um, so each net has a pitch of 75.6 um. The first strap,
a VSS strap, is centred 18.9 um east of the core's west edge, 28.98 um from the
block's west edge. The Metal1 rails of the cells and the Metal5 straps over the
SRAMs connect to them inside the block.

The chip drops its own grid onto these straps:

* TopMetal2 straps of the chip run east to west across the block and connect
  to the block's VDD and VSS straps with TopVia2 where they cross.
* Every TopMetal1 strap of both nets is connected. The block's drop analysis
  feeds each strap as a pin, and a strap left open raises the drop under it.
* The limit on static drop, 3% per rail, is shared between the chip and the
  block, because their drops add. The block's own drop measured from its
  straps is 0.11% on VDD and 0.08% on VSS (run 15), so the chip's grid
  must keep its drop at the straps within the rest.

TopMetal2
---------

Nothing of the block is drawn on TopMetal2, and the layer belongs to the chip
over the whole outline. The block has no pins there, and the LEF leaves the
layer free, which ``make check-views`` checks.

The chip's TopMetal2 must keep the kit's TM2.bR rule over the block as
anywhere else. Where a line is wider than 5 um and runs beside another
TopMetal2 shape for over 50 um, the two need 5 um of space. This holds for the
chip's power straps and rings over the block too.

Keep-outs
---------

* No chip cell is placed inside the outline.
* The chip routes nothing over the block on Metal1 to TopMetal1. Signals of the
  block use Metal1 to Metal5, and its grid uses Metal5 and TopMetal1. The LEF
  obstructs these layers over the whole outline, pins included.
* The chip reaches the south pins on Metal2 and the west and east pins on
  Metal3 from outside the outline, so it keeps room for that routing along
  those three edges.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Functional mode
     - Scan shift
   * - ``clk_core``
     - south
     - 137 MHz (7.30 ns)
     - 25 MHz (40 ns)
   * - ``clk_cfg``
     - west
     - 24.576 MHz (40.69 ns), from the audio reference
     - 25 MHz (40 ns)

The two clocks are asynchronous, and the chip's constraints must declare them
so. Every crossing between them lies inside the block, where it passes a
two-flop synchronizer or is held data qualified by a synchronized signal. The
block's SDC bounds those paths to one ``clk_core`` period with a written
reason, and flat timing at the chip level must keep that bound. The block's
constraints use a setup uncertainty of 220 ps, a hold uncertainty of
50 ps and 5% derating on cells and nets.

The block's port budgets count from the mean arrival of each clock at the
block's port registers. The chip's clock must therefore be balanced to those
registers, with the block's insertion delay taken from the final views
(2.33 ns at the slow corner in run 15, sign-off's clock latency of ``clk_core``).

Release 1.2 drops in at release 1.1's place: the same ports, pins, pin
order and outline (sign-off's ``[frozen]`` check against release 1.0's
floorplan database), and the same clock arrival at the port registers within
0.1 ns at the slow and fast corners, so that the chip's balance to them
holds. In run 25 the four interfaces' means were within 0.056 ns of release
1.1's (``scripts/clock_tree``). Its mean insertion delay over all registers
is larger (2.54 ns at the slow corner in run 25, against 2.34 ns), because
most registers now sit below clock gates, and the port registers have clock
branches of their own. The chip must therefore balance to the port
registers' arrival, not to the Liberty models' clock-tree latency, which
covers all registers: 1.93 to 3.09 ns at the slow corner and 0.87 to
1.38 ns at the fast corner in run 25, against release 1.1's 1.44 to 2.59 ns
and 0.71 to 1.28 ns.

The models' port arcs differ from release 1.1's by the data paths inside the
block. At the slow corner in run 25 the inputs' setup arcs moved by -0.94 to
+0.71 ns, their hold arcs by -0.71 to +0.94 ns, and the clock-to-output arcs
by -0.63 to +0.66 ns, all within the port budgets that sign-off holds. The
chip's own paths to and from the block must be timed again with the new
models.

Power by mode of use
--------------------

Power is the sign-off command's figure on the locked ``workload`` bench run at
the typical corner (1.20 V, 25 C), averaged over the whole run, and the
project's own estimate for the parts of the run (the same netlist, activity
and SPEF, within 0.6% of sign-off's).

.. list-table::
   :header-rows: 1

   * - Mode
     - Release 1.1 (run 17)
     - Release 1.2 (run 25)
   * - Whole ``workload`` run, 83,218 cycles
     - 33.90 mW
     - 17.59 mW
   * - Idle: threads waiting, ports and register port watching
     - 32.6 mW
     - 16.3 mW
   * - Frame sets, six bands each, 2,824 cycles
     - 67.8 mW
     - 56.6 mW

A hearing aid's core idles far longer between frame sets than the workload
does, so the idle figure sets the block's share of the battery. In idle,
release 1.2 still clocks 670 registers every cycle (port pin registers and
handshakes, thread state and wake logic, the frame tracker, the arbiters'
wait counters) and 395 free clock buffers, 15.0 mW of the 16.3.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Input delay
     - Output delay
     - Drive and load
   * - Input and output streams
     - ``clk_core``
     - 2.9 ns
     - 2.9 ns
     - ``sg13g2_buf_4``, 10 fF
   * - Load port
     - ``clk_core``
     - 3.65 ns
     - 3.65 ns
     - ``sg13g2_buf_4``, 10 fF (20 fF on ``ld_ready``)
   * - Register port and interrupt
     - ``clk_cfg``
     - 20 ns
     - 20 ns
     - ``sg13g2_buf_4``, 10 fF

The input and output delays are the chip's share of each path. The block
takes the rest of the period, with every port input going straight into a
register and every output coming straight from one, apart from
``m_axis_tready``, which has 4.18 ns inside the block. The minimum delays are
0 ns, so inputs must not change before the clock edge at the port registers.
Each input is timed as if driven by an ``sg13g2_buf_4``, and each output drives
at most the load in the table. The larger budget of the load port allows for
the DMA's source, which sits farther across the die than the filterbank.

Resets
------

.. list-table::
   :header-rows: 1

   * - Reset
     - Pin
     - Minimum length
   * - ``rst_core_n``
     - south
     - 4 ``clk_core`` cycles
   * - ``rst_cfg_n``
     - west
     - 3 ``clk_cfg`` cycles

Both resets are active low. They can be asserted at any time without a clock
edge and are released through synchronizers inside the block, so the chip
needs no reset synchronizer of its own for them. The minimum lengths count
clock cycles, so each clock must run while its reset is held.

No order between the two resets is needed. Either can be asserted or released
alone, and the interface specification, Resets, gives what each one clears
and when the ports become ready after it. A register access to a core
register or a memory waits while the core is in reset, and ``STATUS`` bit 0
shows the host when the core has left it.

Register port
-------------

The register port is a four-phase request and acknowledge on ``clk_cfg``. The
host drives the address, write enable and write data, raises ``cfg_req`` and
holds all of them until ``cfg_ack`` rises, then lowers ``cfg_req`` and waits
for ``cfg_ack`` to fall before its next request. The block captures every
input at the pins, so the fields may settle up to 20 ns after the edge. The
protocol, its timing and the register map are given in the interface
specification, Register port.

Scan
----

The block has full scan. Every flip-flop is a scan flip-flop, and the clock
gates take ``scan_en`` as their test enable.

.. list-table::
   :header-rows: 1

   * - Chains
     - Ports
     - Clock
     - Length in release 1.0
     - Length in release 1.1
     - Length in release 1.2 (run 25)
   * - 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 803 flip-flops in chains 0 to 6, 800 in chain 7
     - 804 in chain 0, 836 in chain 3, the others as in release 1.0
     - 808 in chains 0 to 6, 805 in chain 7
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_cfg``
     - 144 flip-flops
     - 144 flip-flops
     - 144 flip-flops

Release 1.1's ECO adds its event flop to chain 0 and its 33 register flops
to chain 3, each between two existing flops, so no chain's first or last flop
changes. No chain mixes the clocks, so no lockup latch is needed. In scan shift
``scan_en`` and ``test_mode`` are 1, both clocks run at 25 MHz, and the tester
drives the scan inputs and strobes the scan outputs within 10 ns of the edge.
``test_mode`` bypasses the reset synchronizers, so the tester drives both
resets straight from their pins. Each chain ends on a flip-flop that the reset
clears, so every scan output is known after reset.

The chains are stitched in placement order, so the chain contents are those of
the final netlist, and the chip's test patterns must be made from it. In the
functional mode the chip must hold ``scan_en`` and ``test_mode`` at 0. The
functional SDC still times the scan ports, ``scan_in[7:0]`` and
``scan_out[7:0]`` at 2.9 ns on ``clk_core`` and ``scan_in[8]`` and
``scan_out[8]`` at 20 ns on ``clk_cfg``.

Bands
-----

The block has a thread for each of bands 0 to 5 (``THREADS`` bands), so the
analysis filterbank must send only those bands. A frame of bands 6 to 15 is
accepted and discarded. The block takes its beats up to the TLAST beat and
writes none of them, no output frame follows, and no status bit or interrupt
records it. Frames of a band whose thread is disabled in ``THREAD_ENABLE``
are discarded in the same way. Release 1.1 counts every discarded frame in
``EVENT_FRAME_DISCARDED`` (0x010C), so firmware can tell a misconfigured
filterbank from a quiet one; release 1.0 has no such count. The interface
specification, Input stream and Register map, gives the full rules.

Known limits of the release
---------------------------

* The timing models leave out scan shift, derates and uncertainty, as listed
  under the views above. Chip timing in scan shift, and any check that needs
  the block's own derates, must use the netlist, the SPEF and the SDC.
* The pin access trial of ``make check-views`` places the LEF in R0 only,
  in a test die with no other logic, so it says nothing of the chip's
  congestion along the block's edges.
* In release 1.0, frames of bands 6 to 15 are dropped without a flag, as
  described under Bands. Release 1.1 counts them.
* Three mutants of release 1.0's RTL survive its bench. In release 1.1 the
  bench kills the third and two survive:

  - A port wait counter that counts every cycle, idle or granted. Its
    reservation flag is still cleared while the port is idle, but a waiting
    register-port read of the frame buffer then reserves after one to eight
    cycles instead of eight and holds off bookings that the pipeline may
    make. Release 1.1's ``conflict`` run reads ``EVENT_BANK_CONFLICT``
    after register-port reads that never wait eight cycles and expects 0; the
    mutant gives 4. Release 1.0's bench has no such check.
  - An op-list read enable that stays high during an op-list write. The
    macro then also drives the written word on its output, which op_store's
    read register loads but nothing reads in that cycle. Only the macro's
    read power changes, so no port or register value shows it.
  - A register-port request that is not masked in the cycle after its grant.
    The second read of state bank 1 takes a slot that nobody else wanted and
    returns a word that is not used, and the request is withdrawn a cycle
    later, before it could reserve. No port or register value shows it.

  Each of the two breaks a memory access rule of the specification, which
  release 1.1's RTL asserts, but the mutant check runs without assertions.
* Release 1.2's drawing of mutants (29 of 30 caught, 18 of 20 control)
  leaves the register-port one above and two more in ``core_regs``. The bench
  is the locked bench of release 1.1, so no check could be added for them:

  - The request copy's gate enable with its ``state == IDLE`` term held
    true. The copy then loads again while a request is high, but the
    ``clk_cfg`` side holds the crossing's address and data for the whole
    transfer (asserted in ``cfg_port``), so it loads the same value and no
    port or register shows it.
  - Bit 19 of the write-through counter's increment held at 1. The counter
    would read wrong, but the bench checks it only for 0 after a clear and
    covers it being non-zero; it never compares the count with the model.
    Release 1.1's bench did the same, where this mutant was not drawn.
* A fault tried by hand in a scratch copy also passes the bench: the load
  descriptor's gate enable without its beat term. With a source that keeps
  ``ld_valid`` high, ``ld_ready`` then stays high one beat too long and a
  fifth beat is taken for a four-beat load. The bench never offers a beat
  beyond a load's length and never checks when ``ld_ready`` falls.
* The bench's check of a clearing write of ``CONTROL`` takes a discarded
  frame's TLAST beat to leave the input FIFO's head within one ``clk_cfg``
  cycle of being taken. The RTL gives three ``clk_core`` edges (21.9 ns) only
  when no beat of a valid frame waits ahead of it in the FIFO (interface
  specification, Register map). Behind a first beat that waits for a slot
  the wait has no bound, and the bench does not send that case around a
  clearing write.
* A core register access repeated across the register port's crossing is
  guarded only by an RTL assertion, as the design review's case S6 records.
* Clock branches whose leaf buffers lie on both sides of the state banks are
  routed round the banks. The clock-tree stage does not see that detour in
  its estimate, so the ECO stage splits those branches on the routed
  database.
