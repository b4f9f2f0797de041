Bench at eight threads and on release 1.2's RTL
================================================

The testbench, the reference model and the case generator were written for
six threads. At eight threads the generator stopped on its own assertion in
the starve case, and the bench named the module ``galium_vdsp``, so nothing
could run on ``galium_vdsp8`` (design review D1 and D2).

Changes
-------

* The model's ``THREADS`` is 8, and ``model/make_cases.py --threads N``
  writes the cases for another count. Six-thread cases written that way into
  a scratch folder are byte for byte the cases of release 1.2.
* In the starve case threads 1, 3 and 5 hammer state bank 1 at any thread
  count, and the load port writes the region of thread 7 (words 192 to 255).
  Thread 7 gets no frame before the load has ended and its program has no
  state access, so the words keep what the load wrote. At six threads no
  thread owns them.
* The bench instantiates the module named by the bench define
  ``GALIUM_DUT``, which ``design.json`` sets to ``galium_vdsp8``.

At eight threads the ``conflict`` run's load into state bank 1 took 523
cycles for 64 words, and its longest gap between two beats was 10 cycles.
That is past the 8 cycles after which the load port reserves the bank, and
within the 11 cycles that the interface specification allows.

Release 1.2's RTL
-----------------

We checked out release 1.2 (5f2cc31) in a worktree under the build folder,
wrote six-thread cases with ``--threads 6 --out``, and built the bench of
this branch (after the define was added) on release 1.2's RTL with sign-off's
own Verilator command and ``-DGALIUM_DUT=galium_vdsp``. Each run read
``ID`` 0x47560206 and took the six-thread cases through ``+case_dir``.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
     - Run
     - Result
   * - ``workload``
     - pass
     - ``regport``
     - pass
   * - ``random``, ``random1``
     - pass
     - ``conflict``
     - pass
   * - ``random``, ``random2``
     - pass
     - ``reset_core``
     - pass
   * - ``backpressure``
     - pass
     - ``reset_cfg``
     - pass
   * - ``discard``
     - pass
     - ``reset_both``
     - pass
   * - ``load``
     - pass
     - ``saturate``
     - pass

The workload run gave the figures of release 1.2's own record (issue rate
999 permille, 900 frame-set cycles, ``PERF_READY_CYCLES`` 2492). No run found
a defect of release 1.2 at this stage.
