Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked cases
through it by reading and calculation, and reported only faults that they could
show with a failing case. A second reading of the plan against the requirements
followed, with six more cases (S1 to S6). Nothing was simulated in either
review. The table keeps each finding, what the specification now says, and the
bench run or flow run that covers it. Bench runs are named by their
``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - The bank check at SEL had no operation to check. A store issued at
       cycle c and a load issued at c+1 by another thread met at one edge of
       the single-port frame buffer, because neither op word had been fetched
       yet and nothing after SEL could stall. Checking by thread instead caps
       issue near 0.5.
     - serious
     - Every thread holds its next operation in an op register, prefetched by
       one op-list read per issue and fetched anew at each wake-up, so SEL
       checks and books the real slots of every candidate.
     - Assertion in every ``bank_arbiter`` that a memory never gets two
       accesses in one slot; ``conflict`` run; ``bank_conflict`` cover hit in
       ``workload``
   * - R2
     - Stores booked one slot early. A store's data is written two edges
       after its read edge, so a load issued two cycles later met it at one
       edge.
     - serious
     - Slots are counted by the cycle in which the SRAM samples its inputs,
       and a store or copy books slot c+3.
     - ``conflict`` run with store and load two issues apart on the frame
       buffer and on a state bank
   * - R3
     - A counter of scheduler state "ready" stays near zero, because the
       threads issued in the last cycles are in flight, so the issue rate was
       unmeasurable.
     - serious
     - Ready means active, from wake-up to the EOF issue, for the requirement
       and for ``PERF_READY_CYCLES``.
     - ``workload`` prints ``issue_permille`` from the counters and checks
       ``PERF_READY_CYCLES`` against its own count
   * - R4
     - Register-port fields sampled before they settle. ``cfg_addr`` may
       arrive 19 ns after the edge while ``cfg_req`` arrives early, and a
       synchronized request let the core sample the address first.
     - serious
     - Every ``cfg_*`` input is captured at the pins on ``clk_cfg``; only the
       registered request is synchronized, and the core samples held fields.
     - ``regport`` run with early request and late fields; SDC bound on the
       held fields
   * - R5
     - A thread woke on TLAST acceptance and loaded word 0 of its frame before
       the stream input had written it.
     - serious
     - A frame counts when its TLAST word has been written into the frame
       buffer.
     - ``conflict`` run with frame-buffer traffic delaying the stream writes;
       ``thread_wake`` cover
   * - R6
     - With ``m_axis_tready`` low, a third frame of one band made its thread
       overwrite an output half that had not been sent.
     - serious
     - A thread wakes only when its next output half has been sent; each band
       holds at most two input frames and a third waits at the FIFO head,
       stopping the input stream.
     - ``backpressure`` run holding ``m_axis_tready`` low across three frames
       of one band
   * - R7
     - An asynchronous core reset cleared an SRAM address register inside the
       macro's hold window and wrote a word at a mixed address.
     - moderate
     - The core reset is synchronized on assertion as well and taken
       synchronously by every register in the SRAM fan-in (see S1).
     - ``load`` run with a core reset in the cycle of a load write, then a
       read-back of every bank region
   * - R8
     - A registered ``m_axis_tready`` drops or repeats a beat when tready
       changes.
     - moderate
     - ``m_axis_tready`` enables the output register and the FIFO pop
       directly, within its 4.18 ns.
     - ``backpressure`` run with random tready
   * - R9
     - The datapath band between the centred state pair and the coefficient
       banks was too small for the datapath cells (over 90% density).
     - serious
     - The state pair moves down, leaving a south band for the port logic and
       a larger datapath band; band heights are derived from the synthesized
       area.
     - Placed density map of the first placement run in runs/; floorplan
       check in CI
   * - R10
     - The cell-area estimate could not hold the flip-flops and register-file
       multiplexers.
     - moderate
     - The first synthesis replaces the estimate, and the floorplan is derived
       from it.
     - Synthesized area and the derived outline in runs/
   * - R11
     - The locked ceiling of 62,000 cells would pass a netlist three times the
       planned size.
     - moderate
     - No change. The ceiling allows for the spread of synthesis settings; the
       placed cell count is reported against about 31,000.
     - Placed cell count per ``THREADS`` value in runs/ and the README
   * - S1
     - A core reset asserted just before an edge clears the pointers that feed
       an SRAM at once while the SRAM's own input registers reset at the edge,
       and the reset reaches each register at a different time, so a store can
       land at a wrong address in another thread's delay line.
     - serious
     - The core reset is synchronized on assertion and release and then
       registered once more; every core register except the three handshake
       outputs takes it synchronously, so nothing in the SRAM fan-in changes
       between edges.
     - ``load`` and ``reset_core`` runs with read-back; structure of the reset
       checked by the crossing check
   * - S2
     - Frames for a disabled thread filled its slots and the third one held
       the shared input FIFO, stopping all bands. Bands without a thread
       (TUSER 8 to 15 when the plan had eight threads) did the same.
     - serious
     - Frames of a disabled band or of a band without a thread are accepted
       and discarded whole; enable changes act at frame boundaries.
     - ``discard`` run
   * - S3
     - A thread ran a stale first operation after its idle program had been
       rewritten, because word 0 was fetched at its previous EOF.
     - serious
     - The first operation is fetched at every wake-up, and the thread is
       eligible only once it has arrived.
     - ``regport`` run rewriting an idle thread's program including word 0
   * - S4
     - After a core reset in mid-frame, the remaining beats were taken as a
       whole frame and the thread filtered misplaced and stale words.
     - serious
     - A frame is valid only with TLAST on its fourth beat; any other frame is
       discarded through its TLAST and its slot reused.
     - ``discard`` and ``reset_core`` runs
   * - S5
     - A reset of one domain cleared or reloaded crossing data that the other
       domain was still sampling, giving a mixed write or a zero read with a
       valid acknowledge.
     - serious
     - The held address, write enable, write data and read data have no reset
       and load only at the start or end of a transfer; the core copies the
       request once before any wait.
     - ``reset_cfg`` run sweeping the reset over every cycle of a transfer;
       ``reset_core`` run
   * - S6
     - The register request is captured in a ``clk_cfg`` register at the pins,
       so it is still seen high in the cycle after the host lowers
       ``cfg_req``. With an acknowledge of one cycle, the port went back to
       idle, took the captured request as a new one and repeated the access.
       The same holds across the crossing, where the synchronized request
       stays high for two ``clk_core`` edges after the ``clk_cfg`` side lowers
       it.
     - serious
     - The port is four-phase at the pins and across the crossing (the
       interface specification, Register port). ``cfg_ack`` stays high until
       ``cfg_req`` has been captured low, and a new request is taken only
       while ``cfg_ack`` is low. The core holds its acknowledge until the
       synchronized request has fallen, and the ``clk_cfg`` side starts a
       crossing only while the synchronized acknowledge is low.
     - At the pins, testbench assertions on ``cfg_ack`` in every run (held
       while ``cfg_req`` is high, falling only after ``cfg_req`` has fallen,
       rising only with ``cfg_req`` high) and the ``regport`` run with
       back-to-back accesses. Across the crossing, no test yet. Only the RTL
       assertion that the core holds its acknowledge while the synchronized
       request is high guards it, because a repeated core access of a read
       or of a repeatable write leaves no trace at the ports

THREADS from 8 to 6
-------------------

The trial synthesis gave 42,087 synthesized cells at ``THREADS`` = 8 and
38,754 at 6, and no accepted value reaches the planned 31,000, so ``THREADS``
was set to 6, the accepted value nearest the planned size. The change got the
same kind of review, by one reviewer with no part in the design, who read the
requirements, the plan and the built design (specification, interface
specification, RTL, model, testbench, case generator, floorplan scripts)
against it. The RTL derives every region, select and counter from
``THREADS``, and the floorplan still fits. The faults were in the generated
cases, the testbench and the documents. Rows T1 to T8 keep them. The runs named
below are the runs at ``THREADS`` = 6.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - T1
     - The random cases could not be generated at six threads. The generator
       dealt each field's values out four a thread, so MAC counts 25 to 32,
       writeback shifts 24 to 31, copy counts 25 to 32 and two opcodes never
       appeared, its own completeness check stopped it, and the bench rejected
       the 8-thread cases. The item lists also needed 207 op words where six
       regions hold 192.
     - serious
     - The generator deals the items round robin over ``THREADS`` and scales
       the stores to the thread count, so every field value and opcode fits
       in six regions.
     - The two ``random`` runs of the bench at ``THREADS`` = 6 on the
       regenerated cases; the cases check in CI; every case-based run
       passing at six threads
   * - T2
     - The saturate case could not be generated at six threads. Its shift was
       8 x group + thread, so shift 31 and its round-half-even ties were never
       used.
     - serious
     - The 4 x ``THREADS`` writeback shifts are spread evenly over 0 to 31,
       so 0 and 31 are always in.
     - ``saturate`` run of the bench at ``THREADS`` = 6, bit-exact against the
       model with shifts 0 and 31
   * - T3
     - The port-starvation test no longer starved. With the load going to
       thread 5's region, only two threads kept state bank 1 busy. Each books
       at most two slots in five cycles, so the load port waited at most four
       cycles, never reached its reservation after eight, and the test's own
       check failed.
     - serious
     - All three odd threads keep state bank 1 busy, and the load port writes
       words 192 to 255 of that bank, which no thread owns. The model's case
       matches.
     - ``conflict`` run of the bench at ``THREADS`` = 6, whose starvation part
       fails unless the load port waits past eight cycles and reaches its
       reservation on state bank 1
   * - T4
     - Bands 6 and 7, which have no thread at six threads, were never sent in
       a test. The discard cases sent bands 8 to 15 only.
     - minor
     - The discard cases send bands ``THREADS`` to 15.
     - ``discard`` run of the bench at ``THREADS`` = 6
   * - T5
     - The documents, the ID register's reset value, the frame-buffer use
       (96 of 256 words), the workload's issue count and the README still
       stated eight threads.
     - minor
     - The specification, the interface specification, the integration notes
       and the README follow the change. ``ID`` reads 0x47560106 after reset,
       and a frame set is 882 issues.
     - A reading of the documents against ``THREADS`` = 6 at the new freeze;
       ``ID`` through every case-based run, which stops on a case written
       for a thread count other than the one ``ID`` gives
   * - T6
     - The register-file report compared the layout against the estimate of
       the freeze at eight threads.
     - minor
     - The estimate is set again from the synthesis of the new freeze.
     - The register-file report of the final run at ``THREADS`` = 6
   * - T7
     - The outline shrinks to about 1,856 x 1,237 um, after the freeze had
       fixed it at 1,930.56 x 1,288.98 um. The south span between the frame
       buffer and the op list drops to about 645 to 665 um, with about 598 um
       of pins at their present pitch.
     - minor
     - A new freeze fixes the outline in the specification's floorplan table
       and the README. The pin script sets the pitch from the span, and the
       span is checked against the pins.
     - The floorplan check in CI and the final layout run at ``THREADS`` = 6,
       with its record in runs/
   * - T8
     - Frames of bands 6 and 7 are dropped with no flag, and the design is
       still about 25% over 31,000 placed cells.
     - minor
     - The integration notes say that the filterbank must send only bands 0
       to ``THREADS`` - 1. The specification's Size section gives the size
       measured at the freeze, with its breakdown, as the corrected planned
       size.
     - The integration notes, Bands; the specification, Size, filled from the
       final run at ``THREADS`` = 6

Release 1.1: discarded-frame counter
------------------------------------

Release 1.1 adds ``EVENT_FRAME_DISCARDED`` as a functional ECO on release
1.0's signed-off database. One reviewer with no part in the plan read the
requirements, the plan's ECO section and the built design (interface
specification, ``stream_in``, ``core_regs``, ``cfg_port``, the scan stitching
and the run records) and worked cases through them. Rows E1 to E7 keep what
was shown. The bench runs named below were those of the patched copy of the
RTL and bench that release 1.1's ``eco/`` made; release 1.2's sources hold
both patches.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The rest of a frame cut by a core reset was to be left out of the
       count. Two beats of a band's frame are taken, the core is reset, and
       the source sends beats 3 and 4. ``stream_in`` takes beat 3 as a new
       frame's first beat and the TLAST beat ends a two-beat frame, so the
       counter reads 1 where the plan said 0.
     - serious
     - The rest is counted as ``stream_in`` sees it, as one short frame. The
       interface specification says so.
     - ``reset_core`` run, which reads 1 after the cut frame's rest
   * - E2
     - A frame that waited at the FIFO head can still be discarded. Band 0's
       slots are full under back-pressure, its next frame waits at the head,
       and the host clears its ``THREAD_ENABLE`` bit, so the frame is dropped
       through TLAST. A short frame of an enabled band that waited is dropped
       too. The plan did not count a waiting frame.
     - serious
     - The event is the TLAST beat leaving the head, whatever the frame
       waited for.
     - ``discard`` run, with a frame that waits at the head and is then
       disabled and a short frame that waits, each counted once
   * - E3
     - An OR of the count at the D pin of ``cross_read_data`` corrupts the
       held word. The kit has no enable flop, so the register holds through
       a multiplexer at D, and ``request_address`` keeps 0x010C after the
       access. The held word becomes Q OR count and changes while
       ``clk_cfg`` samples it.
     - serious
     - The term joins the register read selection ahead of the load and hold
       multiplexer, with a registered select of 0x010C decoded like the
       other selects (``register_select[12]``).
     - ``regport`` and ``discard`` runs, which read the counter while frames
       are being discarded and check that ``cfg_rdata`` holds one value while
       ``cfg_ack`` is high; sign-off's crossings and equivalence on the ECO
       database
   * - E4
     - ``ID`` is answered by ``cfg_port`` on ``clk_cfg`` and never passes
       ``cross_read_data``, and 0x47560106 to 0x47560206 clears bit 8 as well
       as setting bit 9, which an added OR cannot do.
     - moderate
     - The ECO changes the ID terms at ``cfg_port``'s read data on the west
       corridor, bit 8 through an AND with the inverted ID read and bit 9
       through an OR.
     - ``regport`` run, which reads 0x47560206; sign-off's equivalence
   * - E5
     - The scan chain that ends nearest the new flops can be chain 8, which
       shifts on ``clk_cfg``. The chains are not within a few flops of each
       other either.
     - moderate
     - The new flops join a ``clk_core`` chain between two flops next to
       where they are placed, so no chain end moves.
     - The scan shift simulation on the ECO's netlist; the chain table in
       the integration notes
   * - E6
     - The other counters count a registered copy of their event, so an
       unregistered event would be lost in the clearing cycle where they
       keep it. The event also needs the FIFO pop, which depends on the
       frame-buffer grant.
     - minor
     - One event flop in the ``stream_in`` area, counted like the others.
     - ``discard`` run's clear during discarded frames; the ECO's setup at
       sign-off
   * - E7
     - The bench already has twelve runs, the most that sign-off accepts.
     - minor
     - The counter's checks go into the ``discard``, ``reset_core`` and
       ``regport`` runs.
     - Every bench run on the patched RTL

Release 1.2: power recovery
---------------------------

Release 1.2 is a new implementation of release 1.1's function that must draw
at most 24.0 mW over the ``workload`` run. One reviewer with no part in the
plan read the requirements, the plan's power section and the built design
(the clock gates in the RTL, the clock-tree stage and its post-tree steps,
the sign-off configurations, the kit's clock-gate Liberty and the run
records) and ran the locked bench once on RTL to count the workload's
cycles. Rows P1 to P5 keep what was shown.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A cloned gate cannot drive a leaf of eight flops. Only
       ``sg13g2_slgcp_1`` has a test enable, and eight scan flops with 80 to
       90 um of wire come to about 38 fF: 165 ps of slew at typical and
       0.25 ns at slow. The post-tree passes split only nets that clock
       buffers drive.
     - serious
     - No gate is cloned. A gate whose output edge is over 0.15 ns at the
       tree stage drives one buffer beside it, and the tree builder puts
       its own buffers below every gate.
     - ``scripts/clock_tree``'s slew check at every tree pin, 150 ps at
       typical and 230 ps at slow, in ``make signoff`` (run 18 at the tree
       stage; run 25 routed, 121.4 and 170.4 ps at most); sign-off's clocks
       and electrical checks in run 25
   * - P2
     - The workload is almost all idle: the frame sets take about 2,800 of
       its 83,218 cycles. Sign-off averages the whole run, so 33.9 mW is
       nearly idle power, and gates cloned for the active cycles would add
       always-toggling clock pins and save little.
     - serious
     - The baseline separates the idle part from the frame-set window. Gates
       stop the registers that load only on an enable, which is where idle
       power goes; the target is 24.0 mW over the whole run, and the window
       must not draw more than release 1.1's.
     - runs/run17_power_baseline.rst; sign-off's ``power_mw`` goal
       (17.59 mW in run 25); ``scripts/power_estimate``'s window check in
       ``make signoff`` (56.61 mW against 67.78 mW in run 25)
   * - P3
     - Sign-off's power check cannot run on the tree database, since its
       extraction needs routed nets, so judging ideas by sign-off would
       need a full route each.
     - moderate
     - ``scripts/power_estimate`` runs the locked bench on a database's
       netlist and reports power from placement parasitics, calibrated on
       run 17 (33.71 mW against sign-off's 33.90 with the same SPEF, a
       ratio of 1.018 from the tree stage to sign-off).
     - runs/run17_power_baseline.rst and run 18
   * - P4
     - Chip selects, held SRAM inputs, multiplier operands and op registers
       are already gated in release 1.1, so two of the four planned measures
       would save nothing.
     - moderate
     - Those measures were dropped. The registers really clocked every
       cycle, found by unit in the baseline, were gated instead.
     - The baseline's table by unit; run 18's free-tree counts
   * - P5
     - A shorter tree breaks the drop-in claim: the chip balances its clock
       to the block's port registers with the block's insertion delay, and a
       1.5 ns tree would clock them 0.83 ns early.
     - moderate
     - Each interface's port registers get a clock branch of their own,
       hung at the tree stage where their mean arrival meets release
       1.1's. The ``clk_core`` branches have two delay buffers in front,
       which the ECO stage sizes on the extracted wires to release 1.1's
       routed means, since a branch moved by up to 0.19 ns from the tree
       stage to routing.
     - ``scripts/clock_tree``'s arrival check against release 1.1's routed
       figures, within 0.1 ns at slow and fast, in ``make signoff`` (run 25:
       0.056 ns at most); the views' clock latency against release 1.1's
       (run 25's ``clk_core`` tree 1.93 to 3.09 ns at slow against 1.44 to
       2.59 ns, the port registers within 0.056 ns)

Eight-thread derivative
-----------------------

The derivative ``galium_vdsp8`` is the same RTL at ``THREADS`` = 8 as a hard
macro with its own outline, and it replaces the six-thread block in the tree.
The review of the derivative read the requirements, the plan's section on
the derivative and the built design (RTL, bench, case generator,
floorplan and report scripts, sign-off configurations and the sign-off
command's help, run records) and worked cases through them at eight threads.
The outline, band and corridor heights, south pin pitch, frame-set cycles and
power estimate were computed again and hold. CI time and memory at eight
threads were not checked, since no record gives their breakdown. Rows D1 to
D5 keep what was shown.

Run 26 ran the derivative's floorplan stage on its trial netlist (D3), and
The bench runs of D1 and D2 are in the run record Bench at eight threads and on release 1.2's RTL. The lock of D4 follows
the freeze. For D5, ``make release-tree RELEASE_COMMIT=5f2cc31`` and
``make floorplan`` in that worktree built release 1.2 through its floorplan
stage. Its full build was not run.

.. list-table::
   :header-rows: 1
   :widths: 5 35 9 29 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The port-starvation case cannot be written at eight threads. Its load
       goes to the state-bank words that no thread owns, which start at
       64 x (8 / 2) = 256, so no word is left. The case generator's own
       assertion stops it, and the ``conflict`` run fails.
     - serious
     - At any thread count, threads 1, 3 and 5 keep state bank 1 busy while
       the load port writes the region of thread 7 (words 192 to 255), which
       gets no frame before the load has ended and whose program has no
       state access. At six threads no thread owns those words, and the
       six-thread case is unchanged. The model's case matches.
     - ``conflict`` run at eight threads: 64 words in 523 cycles, longest
       gap 10 cycles (reservation at 8, bound 11); the cases check in CI
   * - D2
     - The bench cannot test a wrapper. Sign-off's bench overrides no
       parameter and instantiates the design once as ``dut``, and the bench
       named ``galium_vdsp``. A wrapper ``galium_vdsp8`` would therefore be
       simulated at six threads (``ID`` 0x47560206), and every eight-thread
       case would stop on its thread count.
     - serious
     - The top module itself is renamed ``galium_vdsp8``, with ``THREADS`` = 8
       by default. The bench names its design module through a define, so
       the same bench also runs on release 1.2's RTL.
     - Every bench run on the derivative reads ``ID`` 0x47560208. The bench
       on release 1.2's RTL, with ``GALIUM_DUT`` set to ``galium_vdsp`` and
       six-thread cases, passed all twelve runs (the run record Bench at eight threads and on release 1.2's RTL)
   * - D3
     - A wrapper adds a hierarchy level. Synthesis keeps the hierarchy, and
       the floorplan stage, the floorplan check, the register-file report and
       the clock-tree and power scripts find instances by exact path
       (``u_coef_bank0/u_sram/u_macro``, ``u_datapath/u_regfile``), so the
       floorplan stage would stop on a missing instance.
     - moderate
     - No wrapper, since the top module is renamed. Scripts find objects by
       query and stop when a name matches nothing.
     - The derivative's floorplan stage and the floorplan check in CI
   * - D4
     - The derivative's outline goal stood in its own sign-off
       configuration, which the project can edit, while the requirements put
       the outline among the locked targets from the RTL freeze on.
     - moderate
     - The outline that the derivative's freeze gives joins the locked limits
       as a goal on the die area. Closure to sign-off follows that freeze.
     - ``signoff lock`` with the outline goal, from the freeze on
   * - D5
     - Keeping the six-thread block beside the derivative puts two hard
       macros in a tree that holds one design, and signs off a released
       block again only because a shared flow changed.
     - moderate
     - The derivative is the design in the tree. Releases 1.0 to 1.2 stay at
       their release commits and are built there.
     - The README's release table; ``make release-tree`` building release
       1.2 from commit 5f2cc31
