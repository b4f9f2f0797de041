Galium-VDSP integration notes
=============================

Galium-VDSP is one flat hard macro on IHP SG13G2, ``galium_vdsp8``. It runs
the per-band filters between the analysis and the synthesis filterbank with
eight hardware threads (``THREADS`` = 8), one per band, on a 137 MHz core
clock, and it is configured by the host through a register port on the
24.576 MHz configuration clock. The chip places one instance of it.

The block is signed off (run 31). Its clock arrival, power and drop figures
come from run 31's sign-off run, and its views were written from run 31's
final database and read back by ``make check-views``. The outline below is the one that its trial
synthesis gave (run 26), fixed at its RTL freeze. Where this note gives a
figure of an earlier release, it names the release.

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
The area is the outline's, not the cell area, and ``make check-views`` holds
it to the LEF. The models leave out the following.

* Scan shift. ``scan_en`` and ``test_mode`` are held at 0, so they have no
  arcs, and ``scan_in`` and ``scan_out`` carry only their functional timing.
  Timing in scan shift must come from the netlist, the SPEF and the shift
  SDC.
* Derates, clock uncertainty and reconvergence pessimism. The setup and hold
  values are single numbers that hide about 2 ns of the block's clock
  latency, so the chip's derate does not reach that part. On
  ``s_axis_tdata[0]`` at the slow corner this was about 0.19 ns of pessimism
  that release 1.0's model lacked (run 15, one path, an estimate), so the
  chip needs that margin or flat timing with the netlist and SPEF.
* Slew dependence of the checks. Setup and hold are scalars, and
  clock-to-output is a single table of the latest arrival, which the chip's
  hold checks use as well.
* The resets. ``rst_core_n`` and ``rst_cfg_n`` have setup arcs only, since
  their hold is a false path in the SDC.
* Paths inside the block, its clock-domain crossings, power and design-rule
  limits. ``VDD`` and ``VSS`` appear as plain input pins.

``make check-views`` compares each model with flat timing of the netlist and
SPEF at the ports and passes within 20 ps. On release 1.2's views (run 25)
every arc was within 4.2 ps.

The same target tries the LEF as a chip router sees it. It places the LEF as
the only macro of a test die, runs a net from each signal pin to an IO pin
on the facing die edge, and routes them on Metal1 to Metal5 with the
platform's tracks. It fails on a pin without an access point, a net left
open and any router violation. On release 1.2's LEF (run 25) every pin had
an access point and the 284 nets routed with no violation.

Outline
-------

The outline is a 3:2 rectangle of 1,923.36 x 1,281.42 um in the trial floorplan
(run 26), with its origin at the lower-left corner. It follows the synthesized
area until the RTL freeze fixes it. The core is inset by 10.08 um on the west
and east sides and 11.34 um on the south and north sides. Edges below are named
for the block placed in R0. The south edge faces the filterbank and the DMA, as
the requirements place them.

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
Metal2, 0.42 um on Metal3) that fits, up to 4.8 um. In the trial floorplan
(run 26) the south pins stand at a pitch of 3.36 um from x = 848.16 um to
x = 1,442.88 um, and the west and east pins at 4.62 um. The exact positions
are in the LEF. The full pin order is given in the interface specification,
Pin placement.

The pins lie on the block's own track grid (0.48 um on Metal2, 0.42 um on
Metal3), which is not the platform's default grid. A pin with no platform
track through its centre is reached by the router with a short jog off the
track (245 of the 284 pins in releases 1.0 to 1.2).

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
  block, because their drops add. The chip's grid must keep its drop at the
  straps within what the block leaves. The block's own drop measured from
  its straps was 0.084% on VDD and 0.052% on VSS in run 31.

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

The block's port budgets count from the mean clock arrival at all flip-flops
of each clock. Each port interface (``s_axis``, ``m_axis``, ``ld`` and
``cfg``/``irq``) has a clock branch of its own, aimed at that mean, and
sign-off holds every port register within 0.5 ns of it (specification, Clock
tree). The chip's clock must be balanced to the
block's port registers, not to the Liberty models' clock-tree latency, which
covers all registers. In run 31, with sign-off's parasitics and no derates,
the port registers' mean arrival was:

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Registers
     - Slow (ns)
     - Fast (ns)
   * - All flip-flops
     - ``clk_core``
     - 7,592
     - 2.612
     - 1.161
   * - ``s_axis``
     - ``clk_core``
     - 71
     - 2.618
     - 1.143
   * - ``m_axis``
     - ``clk_core``
     - 83
     - 2.598
     - 1.179
   * - ``ld``
     - ``clk_core``
     - 34
     - 2.611
     - 1.162
   * - All flip-flops
     - ``clk_cfg``
     - 144
     - 0.665
     - 0.289
   * - ``cfg``/``irq``
     - ``clk_cfg``
     - 84
     - 0.704
     - 0.306

Power by mode of use
--------------------

Power is the sign-off command's figure on the ``workload`` bench run at the
typical corner (1.20 V, 25 C), averaged over the whole run, and the project's
own estimate for the parts of the run (the same netlist, activity and SPEF).
The block is held to 24.0 mW over the whole run.

.. list-table:: Power of run 31, typical corner
   :header-rows: 1

   * - Part of the run
     - Time (ns)
     - Power (mW)
   * - Whole run (sign-off)
     - 636,054
     - 18.93
   * - Idle part (own estimate)
     - 609,029
     - 17.08
   * - Three frame sets of eight bands (own estimate)
     - 27,025
     - 62.31

The free-running part of the ``clk_core`` tree (405 buffers) draws 11.7 mW
of the whole run's 18.9 mW (own estimate).

A hearing aid's core idles far longer between frame sets than the workload
does, so the idle figure sets the block's share of the battery. Release 1.2,
with the same clock gates at six threads, drew 16.3 mW in idle, 15.0 mW of
it in the 670 registers and 395 clock buffers that stay on the free-running
clock (run 25).

Port budgets
------------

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
     - Length (run 31)
   * - 0 to 7
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - ``clk_core``
     - 949 flip-flops each
   * - 8
     - ``scan_in[8]``, ``scan_out[8]``
     - ``clk_cfg``
     - 144 flip-flops

The 7,736 scan flip-flops are stitched at placement, and the lengths above
are those of the final netlist. No chain mixes the clocks, so no lockup
latch is needed. In scan shift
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

The block has a thread for each of bands 0 to 7 (``THREADS`` bands), so the
analysis filterbank must send only those bands, and ``m_axis_tuser[3]`` is
always 0. A frame of bands 8 to 15 is accepted and discarded. The block takes
its beats up to the TLAST beat and writes none of them, no output frame
follows, and no status bit or interrupt records it. Frames of a band whose
thread is disabled in ``THREAD_ENABLE`` are discarded in the same way. Every
discarded frame is counted in ``EVENT_FRAME_DISCARDED`` (0x010C), so firmware
can tell a misconfigured filterbank from a quiet one. The interface
specification, Input stream and Register map, gives the full rules.

Earlier releases
----------------

Releases 1.0 to 1.2 are signed-off six-thread blocks with the top module
``galium_vdsp``, ``ID`` 0x47560106 (1.0) or 0x47560206 (1.1 and 1.2), bands 0
to 5 and an outline of 1,858.56 x 1,239.84 um with the same ports and pin
order. They stay at their release commits, fae965a for 1.0 and 1.1 and
5f2cc31 for 1.2, where ``make release-tree RELEASE_COMMIT=...`` builds them
in a worktree under build/, and the integration notes at those commits
apply to them.

Release 1.2 drops in at release 1.1's place. It keeps the ports, pins, pin
order and outline (sign-off's ``[frozen]`` check against release 1.0's
floorplan database), and its port registers' clock arrival stays within
0.1 ns of release 1.1's at the slow and fast corners (0.056 ns at most in
run 25), so a chip balanced to release 1.1's port registers keeps its
balance. Its port arcs moved against release 1.1's by -0.94 to +0.71 ns
(input setup), -0.71 to +0.94 ns (input hold) and -0.63 to +0.66 ns
(clock-to-output) at the slow corner, within the port budgets, so the chip's
paths to it had to be timed again. The derivative drops in for none of them.
Its outline, pin positions, clock arrival and port arcs are its own, and it
serves bands 6 and 7 as well.

Known limits
------------

* The timing models leave out scan shift, derates and uncertainty, as listed
  under the views above. Chip timing in scan shift, and any check that needs
  the block's own derates, must use the netlist, the SPEF and the SDC.
* The pin access trial of ``make check-views`` places the LEF in R0 only,
  in a test die with no other logic, so it says nothing of the chip's
  congestion along the block's edges.
* The derivative's bench answers the faults that passed release 1.2's locked
  bench (the run record Bench at eight threads and on release 1.2's RTL). Bit 19 of the write-through counter's increment
  held at 1 now fails the ``random`` and ``workload`` runs, and the load
  descriptor's gate enable without its beat term now fails the ``load`` and
  ``regport`` runs. Three mutants of the derivative's draw still pass, and no
  port or register value that the specification fixes tells them apart:

  - The request copy's gate enable with ``state == IDLE`` held true. The
    ``clk_cfg`` side changes the crossing's fields no sooner than two
    ``clk_cfg`` cycles after its request fell, or after a configuration
    reset, while the synchronized request falls within three ``clk_core``
    edges. The copy only loads again the value that it holds.
  - A register-port request to state bank 1 that is not masked after its
    grant. It is granted again only in a slot that nobody else wants, and the
    second read arrives after the access has taken its word. The RTL
    assertion ``one_access_per_request`` sees it, but the mutant check runs
    without assertions.
  - The register port never reserving coefficient bank 1. Only the odd
    threads read that bank, on at most four of any five slots, so the port is
    served within the wait bound. The mutant changes only the grant cycle and
    the cycles that ``EVENT_BANK_CONFLICT`` counts while a reservation holds,
    and the register request's cycle in ``clk_core`` comes from a
    synchronizer, so no exact count can be expected.

* The bench holds the workload's ``PERF_READY_CYCLES``, ``PERF_ISSUED``,
  ``EVENT_BANK_CONFLICT`` and ``EVENT_WRITE_THROUGH`` to the schedule model
  within 40 counts, because the model is not cycle exact. Counts over frames
  sent alone are exact.
* A discarded frame behind a first beat that waits for a free slot of its
  band is counted only when it leaves the FIFO head, so a clearing write in
  the meantime clears none of them. With free slots ahead it is counted
  within 63 ``clk_core`` edges, a bound derived from the frame buffer's
  arbitration, which the ``discard`` run exercises only with short waits.
* The kit's SRAM layouts draw Metal1 pin shapes off the 5 nm grid, and the
  kit's KLayout deck flags them as ``metal1_pin_Offgrid``: 1,024 markers in
  a lone 256x64 instance, in R0 and in MX alike, and 512 in a lone 256x32
  one in R0. On run 31's GDS the deck (deep mode, every table but density) gave
  5,632 markers, exactly those of the six macros, and no other, and so did
  its extra rules on run 30's GDS, which has the same macro placement.
  Sign-off's drc keeps the kit's macros as black boxes, so it does not count
  them. A chip-level run of the kit's deck will report them unless it treats
  the SRAMs the same way.
* A core register access repeated across the register port's crossing is
  guarded only by an RTL assertion, as the design review's case S6 records.
* Clock branches whose leaf buffers lie on both sides of the state banks are
  routed round the banks. The clock-tree stage does not see that detour in
  its estimate, so the ECO stage splits those branches on the routed
  database, and a clock net with one sink that is still over 0.18 ns at the
  slow corner gets a repeater halfway along its routed wire (one in run 31).
