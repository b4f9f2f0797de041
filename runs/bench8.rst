Bench at eight threads and on release 1.2's RTL
================================================

The testbench, the reference model and the case generator were written for
six threads. At eight threads the generator stopped on its own assertion in
the starve case, and the bench named the module ``galium_vdsp``, so nothing
could run on ``galium_vdsp8`` (design review D1 and D2). Release 1.2's
locked bench also left three mutants and one hand-made fault alive, and its
clearing-write check rested on a bound that holds only with no valid beat
ahead of a discarded frame.

Changes
-------

* The model's ``THREADS`` is 8, and ``model/make_cases.py --threads N``
  writes the cases for another count. Before the checks below were added,
  six-thread cases written that way were byte for byte release 1.2's.
* In the starve case threads 1, 3 and 5 hammer state bank 1 at any thread
  count, and the load port writes the region of thread 7 (words 192 to 255).
  Thread 7 gets no frame before the load has ended and its program has no
  state access, so the words keep what the load wrote. At six threads no
  thread owns them.
* The bench instantiates the module named by the bench define
  ``GALIUM_DUT``, which ``design.json`` sets to ``galium_vdsp8``.
* The model counts write-throughs (an issue five cycles after a writeback of
  its thread that reads the written register), and the generator writes the
  model's six counter values into words 9 to 14 of the workload case and of
  the random cases. Each random case ends with one frame a band that the
  bench sends alone.

At eight threads the ``conflict`` run's load into state bank 1 took 523
cycles for 64 words, and its longest gap between two beats was 10 cycles.
That is past the 8 cycles after which the load port reserves the bank, and
within the 11 cycles that the interface specification allows.

New checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Run
   * - Every counter against the model, exactly, over one frame a band sent
       alone, where a thread issues every five cycles
       (``EVENT_WRITE_THROUGH`` 7, ``EVENT_WAKE`` 8, the others 0)
     - ``random`` (both cases)
   * - Every counter against the model's paced sets: wakes and discards
       exactly, the other four within 40 counts, because the schedule model
       times the stream input and the wake-ups more simply than the RTL
     - ``workload``
   * - A source that holds ``ld_valid`` high with new data for 12 or 20
       cycles after a load's last beat: ``ld_ready`` low from the edge that
       took the last beat, and exactly ``2 x count`` beats taken. Loads of
       1, 2 and 3 words into an idle bank, of 5 words, and of 256 words
       under thread activity
     - ``load``, ``regport``
   * - A clearing write while a short frame's first beat waits for a slot of
       its band (both output halves held on ``m_axis``), with 3 discarded
       frames taken behind it: the count reads 0 after the clear and 9 once
       they have left
     - ``discard``
   * - 230 discarded frames with a valid frame of the next band every 24th:
       all counted, then the same stream through a clearing write, judged
       with the head bound of 63 edges that the interface specification now
       derives (count 94, window 80 to 154)
     - ``discard``

With all of them the twelve runs still pass at eight threads. Sign-off's
bench check gives their simulation time under Mutants and coverage.

Release 1.2's RTL
-----------------

We checked out release 1.2 (5f2cc31) in a worktree under the build folder,
wrote six-thread cases with ``--threads 6 --out``, and built this branch's
bench on release 1.2's RTL with sign-off's own Verilator command and
``-DGALIUM_DUT=galium_vdsp``. Each run read ``ID`` 0x47560206 and took the
six-thread cases through ``+case_dir``. The first build used the bench as
it stood after the define was added (commit 367c734), the second the bench
with every check above (commit 666499a). From the repository root, with
sign-off's Verilator options::

    git worktree add --detach build/release-5f2cc31 5f2cc31
    python3 model/make_cases.py --threads 6 --out build/cases6f
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
      -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= \
      -DGALIUM_DUT=galium_vdsp --cc --main --exe --prefix Vbench --top-module galium_vdsp_tb \
      -o bench --x-initial unique --x-assign unique models.sv RTL_FILES tb/galium_vdsp_tb.sv
    bench +verilator+seed+1 +test=NAME +case_dir=CASES +period_ns=7.3

``models.sv`` holds the kit's SRAM models as sign-off writes them, and
``RTL_FILES`` are the files of release 1.2's ``design.json``. Each run
started in the release's worktree, with ``CASES`` the absolute path of
``build/cases6f``.

.. list-table::
   :header-rows: 1

   * - Run
     - Bench of 367c734
     - Bench of 666499a
   * - ``workload``
     - pass
     - pass
   * - ``random``, ``random1``
     - pass
     - pass
   * - ``random``, ``random2``
     - pass
     - pass
   * - ``backpressure``
     - pass
     - pass
   * - ``discard``
     - pass
     - pass
   * - ``load``
     - pass
     - pass
   * - ``regport``
     - pass
     - pass
   * - ``conflict``
     - pass
     - pass
   * - ``reset_core``
     - pass
     - pass
   * - ``reset_cfg``
     - pass
     - pass
   * - ``reset_both``
     - pass
     - pass
   * - ``saturate``
     - pass
     - pass

The first bench's workload run gave release 1.2's recorded figures (issue
rate 999 permille, 900 frame-set cycles, ``PERF_READY_CYCLES`` 2492).
With the second bench every new check passed on release 1.2 as well: the
lone frames gave ``EVENT_WRITE_THROUGH`` 5 and ``EVENT_WAKE`` 6 as the model
does, and the paced sets gave 2492, 2491, 10, 13, 18 and 0 against the
model's 2520, 2519, 10, 10, 18 and 0. No run found a defect of release 1.2.

Survivors and the hand-made fault
---------------------------------

Each fault was put into a scratch copy of the RTL in the build folder and
run through all twelve runs of the bench of commit 870af53, built with
sign-off's Verilator command and the C++ compiled at ``-O0``.

.. list-table::
   :header-rows: 1

   * - Fault
     - Answer
     - Runs that failed
   * - ``core_regs.sv:352``, bit 19 of the write-through counter's
       increment held at 1
     - Counter checks against the model
     - ``random1`` and ``random2``: "EVENT_WRITE_THROUGH reads 524295, the
       model gives 7"; ``workload``: "reads 524301, the model gives 13
       within 40"
   * - Load descriptor's gate enable without its beat term
     - ``ld_valid`` held after the last beat
     - ``regport``: "ld_ready high 1 cycles after the last of 10 beats";
       ``load``: the same after 512 beats
   * - ``core_regs.sv:125``, the request copy's gate enable with
       ``state == IDLE`` held true
     - Argument below
     - none
   * - ``core_regs.sv:538``, ``state1_req`` not masked in the cycle after
       its grant
     - Argument below
     - With the RTL's assertions, eight runs stop on
       ``one_access_per_request``. With them taken out, as in the mutant
       check, none fails

The request copy loads ``cross_address``, ``cross_write`` and
``cross_write_data`` while the synchronized request is high. The mutant
also loads them in the states after IDLE, but then the copy already holds
the same values. The ``clk_cfg`` side changes those fields only when it
starts a transfer, in its IDLE state with the synchronized acknowledge low.
In normal operation that is at least two ``clk_cfg`` cycles after it
lowered ``cross_request``, because it first waits for ``cfg_req`` to fall
and then for the core's acknowledge to fall. After a configuration reset
its acknowledge synchronizer comes out of reset high, so the first transfer
starts no earlier than two ``clk_cfg`` edges after the reset, which lasts at
least three ``clk_cfg`` cycles. The synchronized request falls at most
three ``clk_core`` edges (21.9 ns) after ``cross_request``, well inside one
``clk_cfg`` cycle (40.69 ns), so the fields never change while the copy
loads. A core reset holds the state in IDLE, where the copy loads in both
versions. No port or register can show the difference.

The register port's request to state bank 1 stays up one cycle after its
grant with the mutant. The bank's port arbiter is round robin with priority
for a reserving port, so the second request is granted only when the load
port does not request that slot and the pipeline has not booked it. The
register port only reads, so the second grant is a read of the same word
one slot later. ``core_regs`` takes its word from the bank's capture
register in the cycle before that second word arrives, and the pipeline
uses the capture register only in the cycle after its own reads, which did
not take that slot. Only the macro's read power changes, so no port or
register shows it. The RTL assertion ``one_access_per_request`` catches it
in the bench but not in the mutant check, which runs without assertions.

Faults for the new checks
-------------------------

Each new check was seen to fail once on a scratch RTL with a fault:

* Discarded one-beat frames of bands without a thread counted when they
  enter the FIFO instead of when they leave its head: the ``discard`` run
  fails with "frames behind the waiting first beat, counted after the clear:
  EVENT_FRAME_DISCARDED reads 6, expected 9". Every other run passes.
* A discard not counted when it leaves the head while a frame-buffer write
  waits for its grant: the ``discard`` run's partial case fails first
  (21 against 25). With the bench cut down to the clearing writes
  (``+only_clear``), the new count of the mixed stream fails with "reads
  222, expected 230".
* Every discard counted 200 cycles late: with the bench cut down to the
  mixed stream's clearing write, the window check fails with "reads 164
  after a clear among valid frames, expected 80 to 156". A delay of 80
  cycles still passed, because the window also takes in the time from
  ``cfg_req`` to the clearing edge.
* The counter and ``ld_valid`` checks failed on the faults of the table
  above.

Mutants and coverage
--------------------

We ran ``signoff run signoff/galium_vdsp8.toml --only
lock,design,bench,coverage,mutants -j 4`` on commit 666499a, pinned to four
cores. It took 1,433 s (23.9 minutes) and failed nothing: ``lock`` was not
applicable (no lock folder on this machine), ``design``, ``bench``,
``coverage`` and ``mutants`` passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Bench runs, simulation time of all twelve
     - 12.3 s (limit 40 s)
   * - Issue rate, frame-set cycles
     - 999 permille, 1,175 cycles
   * - Lines, branches
     - 1,044 of 1,044, 379 of 379 (100%)
   * - Mutants, all modules
     - 29 of 30 caught, 1 more proved equivalent
   * - Mutants, control logic
     - 18 of 20 caught, 1 more proved equivalent, 1 set aside

The draw took release 1.2's write-through mutant again (number 91), and the
``workload`` run's counter check caught it. Three survived::

    1 (all)      rtl/core_regs.sv:125: 'state == IDLE' stuck at 1, in the logic of u_core_regs.u_request_gate.enable
    109 (control) rtl/core_regs.sv:538: u_core_regs.bank_granted stuck at 0 in '!bank_granted', in the logic of u_core_regs.state1_req
    111 (control) rtl/port_arbiter.sv:86: u_coef_bank1.u_ports.starving[1] stuck at 1 as the condition of
                  'end else if (!starving[port]) begin', in the logic of u_coef_bank1.u_ports.starving

The first two are the ones argued above. Mutant 111 is new in this draw.
Port 1 of coefficient bank 1 is the register port, and with the mutant it
never reserves the bank. Only the odd threads read coefficient bank 1, each
at most once in five cycles, and nothing in the pipeline writes it, so at
least one of any five slots is free. A port alone is served within four
cycles, and with the load port competing the round robin serves the
register port at the second free slot at the latest, within ten cycles. That
is inside the specification's bound without a reservation, so no wait that
the bench can measure changes. What does change is the cycle in which a
register read of that bank is granted, by a few cycles, and the cycles that
``EVENT_BANK_CONFLICT`` counts while the reservation holds SEL off. The
register request enters ``clk_core`` through a two-flop synchronizer from an
asynchronous clock, so the cycle in which it meets the pipeline is not
fixed, and no exact value of ``EVENT_BANK_CONFLICT`` can be expected under
register-port traffic, by the model or otherwise. We found no test that
fails on it, and it stays a survivor.

Not checked
-----------

* The schedule model is not cycle exact with the RTL. Its first issue
  differs from the RTL's in the workload's first set, because it takes the
  stream input's beats and the wake-ups at other cycles. The workload's
  ``PERF_READY_CYCLES``, ``PERF_ISSUED``, ``EVENT_BANK_CONFLICT`` and
  ``EVENT_WRITE_THROUGH`` are therefore held to the model within 40 counts,
  and a counter mutant that moves one of them by less is seen only by the
  bench's own bounds on ``PERF_READY_CYCLES`` and by the exact checks over
  the lone frames.
* Mutant 111 survives, as argued above. A statistical check (many register
  reads of coefficient bank 1 against a loaded bank, expecting some
  ``EVENT_BANK_CONFLICT``) was not tried, because the load port also
  reserves in the same traffic and the two cannot be told apart by the
  count.
* The head bound of 63 edges is derived from the RTL's arbitration, not
  measured. The mixed stream's frame-buffer waits are short, because no
  thread keeps the frame buffer busy then, so the bound is exercised only
  loosely. The window also leaves out the time from ``cfg_req`` to the
  clearing edge, which makes it wider than it has to be.
