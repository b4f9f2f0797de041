Release 1.1 power baseline (run 17's database)
==============================================

Release 1.2 must draw at most 24.0 mW on the ``workload`` bench run, against
release 1.1's 33.90 mW. Before any power change we measured where release
1.1's power goes, on run 17's signed-off database of release 1.1 (commit
fae965a, flow variant ``discard``, ``6_final.odb``) and its sign-off
parasitics. Nothing was rebuilt for this record.

What was run:

* sign-off's power check of run 17 (whole ``workload`` run, typical corner);
* sign-off's power check once more, from a scratch configuration that is not
  in the repository, with a ``[power]`` window over the three frame sets;
* ``scripts/power_estimate`` with sign-off's typical SPEF, for the split by
  unit and by clock-tree part, and for the idle rest;
* ``scripts/clock_tree`` with sign-off's SPEF at the slow, fast and typical
  corners, for the tree.

Power by group and kind
-----------------------

The workload run lasts 607,489 ns (83,218 ``clk_core`` cycles). The three
frame sets follow each other from 84,340.6 to 104,955.8 ns, 2,824 cycles
from the first ``s_axis`` beat of the first set to the last ``m_axis`` beat
of the last. The rest loads the op lists and banks before them and reads the
state banks back over the register port after them.

.. list-table::
   :header-rows: 1

   * - mW
     - Whole run (sign-off)
     - Frame sets (sign-off, window)
     - Idle rest (own estimate)
   * - Clock
     - 19.05
     - 25.75
     - 18.8
   * - Sequential
     - 14.24
     - 26.55
     - 13.6
   * - Combinational
     - 0.53
     - 12.78
     - 0.1
   * - Macro
     - 0.08
     - 2.93
     - 0.06
   * - Internal
     - 26.96
     - 49.54
     - 26.0
   * - Switching
     - 6.93
     - 18.45
     - 6.5
   * - Leakage
     - 0.014
     - 0.014
     - 0.014
   * - Total
     - 33.90
     - 68.01
     - 32.6

The frame sets take 3.4% of the run and 6.8% of its energy (1.40 of
20.59 uJ). Idle power, 32.6 mW, is therefore nearly the whole figure, and
it is almost all clock: the tree and the clock pins of registers that are
clocked every cycle. Combinational logic and the SRAMs draw power only in
the frame sets.

Our own estimate, with the same SPEF and the activity of its own gate-level
run of the locked bench, gives 33.71 mW for the whole run (clock 19.05,
sequential 14.05, combinational 0.53, macro 0.08) and 67.78 mW in the
window, within 0.6% of sign-off's.

Where the clock power goes
--------------------------

The tree of ``clk_core`` has 563 buffers on its free-running part, which run
every cycle, and 1,308 below the 95 existing clock gates, which are stopped
when their registers idle.

.. list-table::
   :header-rows: 1

   * - Part of ``clk_core``'s tree
     - Count
     - mW
   * - Buffers, free-running
     - 563
     - 17.62
   * - Flops, free-running
     - 2,439
     - 13.43
   * - Dummy loads, free-running
     - 135
     - 0.79
   * - Clock gates
     - 95
     - 0.20
   * - Buffers below a gate
     - 1,308
     - 0.24
   * - Flops below a gate
     - 4,016
     - 0.48
   * - SRAMs
     - 6
     - 0.08

A flop on the free tree costs about 5.5 uW at its own clock pin and about
7 uW more in the free buffers that feed it, and a flop below a closed gate
almost nothing. The kit has no enable flop, so a
register that holds does so through a multiplexer at D and still takes every
edge. By unit, with the power of its registers and its share of the free
buffers (a buffer's power split evenly over the sinks that it reaches
without passing a gate):

.. list-table::
   :header-rows: 1

   * - Unit
     - Free flops
     - Registers (mW)
     - Tree share (mW)
     - With share (mW)
   * - ``u_stream_out``
     - 447
     - 2.49
     - 2.48
     - 4.96
   * - ``u_stream_in``
     - 443
     - 2.47
     - 2.39
     - 4.86
   * - ``u_core_regs``
     - 368
     - 2.08
     - 2.27
     - 4.37
   * - ``u_load_port``
     - 245
     - 1.40
     - 1.35
     - 2.76
   * - ``u_scheduler``
     - 197
     - 1.14
     - 1.32
     - 2.48
   * - ``u_decode``
     - 202
     - 1.13
     - 1.15
     - 2.29
   * - Five 256x64 bank arbiters
     - 420
     - 2.08
     - 3.71
     - 5.90
   * - ``u_op_store``
     - 51
     - 0.29
     - 0.46
     - 0.75
   * - ``u_frame_tracker``
     - 47
     - 0.26
     - 0.27
     - 0.53
   * - Datapath (95 gates, 16 free flops)
     - 16
     - 0.56
     - 2.47
     - 3.58
   * - ``u_cfg_port`` (``clk_cfg``)
     - 142
     - 0.14
     - 0.19
     - 0.34

The datapath's share is the tree that reaches its 95 gates. In the bank arbiters 64 of each 84 free flops are the SRAM read
capture register, in the stream units the FIFO entries (256 bits of data in
each) and the write request, in ``core_regs`` the six 32-bit event counters,
the read data of the crossing and the register request copy, in decode the
per-thread pointers and in the scheduler the per-thread PC and repeat count.
Each of these loads only on an enable, which a clock gate can use.

The tree
--------

From ``scripts/clock_tree`` on the same database and SPEF:

.. list-table::
   :header-rows: 1

   * - ``clk_core``
     - Buffers
     - Levels
     - Wire (um)
   * - Free-running part
     - 563
     - 16
     - 85,292
   * - Below gates
     - 1,308
     - 13
     - 237,032

.. list-table::
   :header-rows: 1

   * - Arrival (ns)
     - Slow mean (min to max)
     - Fast mean (min to max)
   * - Flops, ``clk_core``
     - 2.341 (2.053 to 2.917)
     - 1.051 (0.888 to 1.357)
   * - Port registers, ``s_axis``
     - 2.368
     - 1.058
   * - Port registers, ``m_axis``
     - 2.374
     - 1.065
   * - Port registers, ``ld``
     - 2.308
     - 1.021
   * - Port registers, ``cfg``/``irq`` (``clk_cfg``)
     - 0.561
     - 0.238

These port-register figures are the reference of release 1.2's arrival
check (``signoff/port_clock_arrival.tsv``, written by the script from this
database).

Clock slew at every tree pin reaches 440 ps at the typical corner and 587 ps
at the slow one, at the input of the root buffer: the wire from the
``clk_core`` pin on the south edge runs 1,693 um round the state banks to the
root, driven only by the port's driver. Eleven pins are over 150 ps at
typical and ten over 230 ps at slow, among them the outputs of register-file
rows 10 and 17 (150 to 152 ps at typical, design review P1). Sign-off's own
clock check reads only register clock pins, whose worst is 110 ps at typical,
so release 1.1 passed it.

What the baseline calls for
---------------------------

* Clock gates on the register groups above that load on an enable: about
  1,800 of the 2,439 free flops, worth up to about 20 mW of flops and tree
  in the idle part.
* A coarse gate over the datapath band would stop the tree that reaches its
  95 gates, about 2.4 mW.
* The clock entry needs a buffer at the pin and a repeater, in any release.

Not done here: the scan shift mode's power, and any corner but typical.
