Design review
=============

The architecture plan was reviewed before design work by reviewers who had no
part in it and were given only the requirements and the plan. They worked cases
through it by reading and calculation, and reported only faults that they could
show with a failing case. A second reading of the plan against the requirements
followed, with five more cases (S1 to S5). Nothing was simulated in either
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
       the shared input FIFO, stopping all bands. TUSER values 8 to 15 did the
       same.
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
