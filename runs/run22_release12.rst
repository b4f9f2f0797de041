Runs 22 to 25: the clock entry, port-branch delays and release 1.2's clean run
==============================================================================

Run 21 left two misses on release 1.2, both in the clock tree. The port
registers stood 0.72 ns before the mean clock arrival of all registers
(sign-off allows 0.5), and the ``s_axis`` port registers' clock came 0.20 ns
before release 1.1's (the drop-in rule allows 0.1). Five clock repeaters
were also over the slew limits. This record covers the fix and the runs that
decided it.

Cause
-----

We traced the clock path of a register-file flop on run 21's routed database
at the slow corner, with sign-off's parasitics and no derates::

    clkbuf_entry_1/A       sg13g2_buf_16   0.024
    wire17362/A            sg13g2_buf_8    0.152
    clkbuf_entry_2/A       sg13g2_buf_16   0.296
    wire17355/A            sg13g2_buf_2    0.414
    wire17354/A            sg13g2_buf_8    0.670
    clkbuf_0_clk_core/A    sg13g2_buf_16   0.894

The path from the ``clk_core`` pin to the tree's root took 0.87 ns. The pin
buffer and the repeater beside the state banks were ``buf_16``, but
``repair_clock_nets`` had put a ``buf_2`` and two ``buf_8`` on the same path,
and the ``buf_2`` alone took 0.26 ns. Every register below the root carried
that delay, while the port branches and the free registers hang on the
tree builder's separate register tree, which leaves the pin buffer directly.
That is most of the 0.5 ns between the registers' mean (2.82 ns) and
release 1.1's (2.34 ns).

The slew misses were on the inputs of repeaters that ``repair_clock_nets``
had put on wires across the state banks. The placement estimate takes such a
wire straight across the banks, but the banks block Metal1 to Metal4 and the
router went round them: a delay buffer above the banks drove 1,241 um to a
repeater below them (327 ps of slew at the slow corner).

The port branches missed because their arrival moved by -0.19 to +0.09 ns
from the tree stage, where they are aimed, to the routed database (runs 20
and 21).

Fix
---

* A clock net whose driver and sinks lie on opposite sides of a macro row
  gets a repeater past the nearer end of the row, halfway up it, before the
  long-wire repair. The clock entry is one such net.
* Every repeater that ``repair_clock_nets`` adds, and any clock buffer
  smaller than ``buf_8``, becomes a ``buf_16``.
* Each ``clk_core`` port branch gets two delay buffers in front of its root,
  built as ``buf_4`` and aimed at release 1.1's routed means. The ECO stage
  then sizes them on the extracted wires (``buf_1`` to ``buf_16``, 25
  combinations a branch), choosing the pair whose slow and fast arrivals come
  closest to release 1.1's. Only masters change, so the extracted parasitics
  stay valid while they are compared. The ``cfg``/``irq`` branch hangs on the
  ``clk_cfg`` port itself and has none.

A first version of the last step inserted buffers in the ECO stage instead.
It was tried on run 21's routed database and dropped: the new buffers took
the tap net's parasitics with them, so their delay was judged with a sharp
input edge, and once routed ``s_axis`` came 0.46 ns later instead of the
predicted 0.26.

Runs
----

* Run 22: a development folder at commit 576822b's flow (c139196 differs
  only in a log line), from run 21's placement, with six threads through the
  tree, routing and ECO stages. Sign-off's timing, power and clock groups
  were run on it, and the clock-tree script.
* Run 23: a clone of commit c139196 with an empty build folder, ``make -j2
  signoff`` at eight threads. The whole sign-off ran. It failed only on the
  pending list (the port-skew row had nothing left to hold) and on the
  figures recorded for release 1.0. We recorded release 1.2's figures from
  its build (``signoff run --only
  bench,size,placement,routing,power,slack,exceptions,constrained --record``)
  and emptied the pending list.
* Run 24: a clone of commit 27e25dd with an empty build folder, ``make -j2
  signoff`` at eight threads.
* Run 25: the release run, the same at commit 5f2cc31, which adds the
  output-path change below.

Port branches in run 23's ECO stage (slow and fast mean arrival, ns)::

    Clock: clkbuf_port_s_axis_delay_1 from sg13g2_buf_4 sg13g2_buf_4 (2.312 ns slow, 1.016 fast)
      to sg13g2_buf_1 sg13g2_buf_4 (2.375, 1.041), for 2.368 and 1.058
    Clock: clkbuf_port_m_axis_delay_1 from sg13g2_buf_4 sg13g2_buf_4 (2.344 ns slow, 1.034 fast)
      to sg13g2_buf_16 sg13g2_buf_1 (2.378, 1.047), for 2.374 and 1.065
    Clock: clkbuf_port_ld_delay_1 from sg13g2_buf_4 sg13g2_buf_4 (2.324 ns slow, 1.026 fast)
      to sg13g2_buf_2 sg13g2_buf_16 (2.306, 1.020), for 2.308 and 1.021

Clock tree
----------

From ``scripts/clock_tree`` on the final databases with sign-off's
parasitics (slow corner unless marked, no derates):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 17)
     - Run 21
     - Run 23
   * - ``clk_core`` pin to tree root
     - not measured
     - 0.894 ns
     - 0.572 ns
   * - Mean arrival, all ``clk_core`` flops
     - 2.341 ns
     - 2.824 ns
     - 2.535 ns
   * - Same, fast corner
     - 1.051 ns
     - 1.213 ns
     - 1.125 ns
   * - Port registers' distance from the mean (sign-off)
     - within 0.5 ns
     - 0.723 ns
     - 0.226 ns
   * - ``s_axis`` port registers, slow and fast
     - 2.368, 1.058 ns
     - 2.165, 0.976 ns
     - 2.372, 1.037 ns
   * - ``m_axis`` port registers
     - 2.374, 1.065 ns
     - 2.275, 0.969 ns
     - 2.381, 1.048 ns
   * - ``ld`` port registers
     - 2.308, 1.021 ns
     - 2.359, 1.048 ns
     - 2.330, 1.035 ns
   * - ``cfg``/``irq`` port registers (``clk_cfg``)
     - 0.561, 0.238 ns
     - 0.596, 0.248 ns
     - 0.617, 0.259 ns
   * - Largest clock slew, typical and slow
     - 440 ps at the clock entry (typical)
     - 269.8 and 327.2 ps
     - 121.4 and 170.0 ps
   * - Buffers, free and gated ``clk_core`` tree
     - 563 free
     - 376 and 1,848
     - 395 and 1,848

Run 22 gave 2.530 ns for the mean, 0.228 ns of port skew, port-register
arrivals within 0.053 ns of release 1.1's and no slew over the limits.

Sign-off
--------

Run 23::

    SIGNOFF FAIL galium_vdsp (not signed off): 28 passed; failed: clocks; open: record
      fail pending/port_skew/func/slow_1p08V_125C/clk_core: nothing fails under the pending row
      fail power_mw: 17.584, recorded as 33.539 (within 0.671)
      fail excepted_endpoints: 4346, recorded as 4260 (within 0.02)
    figures: power_mw=17.584 setup_slack_ns=0.20899 hold_slack_ns=0.051925

Every other check passed, DRC (1,925 s), LVS, equivalence and ``[frozen]``
among them, and so did every project script: scan shift (chains of 808 on
chains 0 to 6, 805 on chain 7 and 144 on ``clk_cfg``), four-state, targets
(hold buffers 4.47% of cell area), register-file report, clock tree and the
frame-set window (56.61 mW against release 1.1's 67.78 mW).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 22
     - Run 23
   * - Power, whole ``workload`` run (sign-off)
     - 16.90 mW
     - 17.55 mW
     - 17.58 mW
   * - Setup, slow corner
     - +0.253 ns
     - +0.094 ns
     - +0.209 ns
   * - Hold, fast corner
     - +0.038 ns
     - +0.049 ns
     - +0.052 ns
   * - Cell area at sign-off
     - not recorded
     - 884,375 um2
     - 884,389 um2

Run 23 drew 0.68 mW more than run 21, with 19 more free-running buffers
and the repeaters made larger. The free ``clk_core`` tree draws 11.19 mW of
the 17.58 in run 23 (own estimate, 395 buffers).
Run 22 started from run 21's placement and ran the later stages at six
threads, run 23 built everything at eight, and their setup slack differs by
0.11 ns.

Output hold cells
-----------------

The views of run 23, read against release 1.1's (run 17), showed the
``m_axis`` outputs' clock-to-output up to 1.86 ns later at the slow corner
(``m_axis_tdata[33]`` 2.54 ns against 4.40 ns), though their registers'
clock arrives within 0.01 ns of release 1.1's. Flat timing on run 23's
database gave the cause::

    u_stream_out/m_axis_tdata[33]$_DFFE_PP_/Q (sg13g2_sdfrbpq_1)   0.431   2.911
    hold18197/X (sg13g2_dlygate4sd3_1)                             0.729   3.640
    hold17471/X (sg13g2_dlygate4sd3_1)                             0.853   4.493
    output220/X (sg13g2_buf_1)                                     0.333   4.827

The tree stage repairs hold with 0.15 ns of margin, and there the port
registers stand before the registers' mean, from which the output budgets
count, so the repair put delay cells on 78 output paths, two on most
``m_axis_tdata`` bits. The routed database needs none of them there: the
port registers are 0.08 ns before the mean at the fast corner, and the
register's own clock-to-output covers that. The ECO stage now takes each
output path round such cells. A cell that also delays another load, most
often the next scan flop's input, stays for it. On run 22's routed database
this bypassed 78 cells, removed 54, and the hold repair that follows found no
violation. Run 24 was already running without it, so run 25 repeats the
clean run with it.

Runs 24 and 25
--------------

Run 24 (commit 27e25dd, 1 h 52 min from an empty folder) and run 25 (commit
5f2cc31, the release run, 1 h 54 min) both gave SIGNOFF PASS, and every
project script passed in both::

    SIGNOFF PASS galium_vdsp: 30 passed; not applicable: lock, rebuilt, levels, faults
    SCAN SHIFT PASS: 9 chains, 6605 scan flops
    XPROP PASS: 8 control outputs known after reset in 2 netlists
    TARGETS PASS
    REGFILE REPORT PASS: build/own/regfile_report.rst
    CLOCK TREE PASS: build/own/clock_tree.rst
    POWER WINDOW PASS: frame-set window 56.6138 mW from 84340.550 to 104955.750 ns,
      reference 67.7786 mW from 84340.550 to 104955.750 ns (signoff/window_power.txt)

Runs 23 and 24 were built from the same sources at the same thread count,
yet their routed databases differ (setup +0.209 against +0.170 ns, port skew
0.226 against 0.244 ns), so the flow does not repeat exactly here. The
record check passed in both, within its 2%.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 25 (release)
   * - Power, whole run (sign-off)
     - 17.57 mW
     - 17.59 mW
   * - Power, idle and frame sets (own estimate)
     - 16.25 and 56.60 mW
     - 16.27 and 56.61 mW
   * - Setup, slow corner
     - +0.170 ns
     - +0.210 ns
   * - Hold, fast corner
     - +0.063 ns
     - +0.048 ns
   * - Worst output setup, slow corner
     - +1.983 ns (``m_axis_tdata[36]``)
     - +2.584 ns (``ld_ready``)
   * - Hold buffers (check_targets)
     - 4.47% of cell area
     - 4.37%
   * - Placed cells, cell area
     - 41,308, 884,353 um2
     - 41,255, 883,508 um2
   * - Port skew (sign-off, slow)
     - 0.244 ns
     - 0.226 ns
   * - Port registers against release 1.1, slow
     - -0.002, +0.003, -0.005, +0.050 ns
     - +0.015, +0.043, +0.018, +0.056 ns
   * - Port registers against release 1.1, fast
     - -0.024, -0.019, -0.007, +0.018 ns
     - -0.017, -0.006, +0.007, +0.021 ns
   * - Largest clock slew, typical and slow
     - 126.4 and 167.3 ps
     - 121.4 and 170.4 ps
   * - IR drop, VDD and VSS
     - 0.047% and 0.094%
     - 0.046% and 0.095%
   * - DRC time
     - 2,277 s
     - 2,372 s

The port registers are listed as ``s_axis``, ``m_axis``, ``ld`` and
``cfg``/``irq``. Run 25's ECO stage bypassed 78 hold cells on output paths
and removed 54 of them, and its hold repair found none to put back.

Views
-----

``make views`` and ``make check-views`` on run 25 passed: the LEF's 284 pins
routed in the test die with no violation, and every Liberty arc stayed within
4.2 ps of flat timing. We compared the models with release 1.1's (run 17) by
reading both Liberty files:

.. list-table::
   :header-rows: 1

   * - ``clk_core`` in the models
     - Release 1.1
     - Release 1.2, run 25
   * - Clock-tree latency, slow, min to max
     - 1.436 to 2.592 ns
     - 1.935 to 3.089 ns
   * - Clock-tree latency, fast, min to max
     - 0.710 to 1.285 ns
     - 0.866 to 1.379 ns
   * - Input setup arcs, slow, change
     -
     - -0.94 to +0.71 ns
   * - Clock-to-output arcs, slow, change
     -
     - -0.63 to +0.66 ns (``m_axis`` -0.32 to +0.50 ns)

The models' latency spans all registers, whose mean is 0.2 ns later than
release 1.1's, while the port registers hold release 1.1's arrival. The port
arcs follow the data paths, which placement and repair changed. On run 23,
before the output-path change, the ``m_axis`` clock-to-output arcs were up
to 1.86 ns later than release 1.1's.

Not done
--------

* The free ``clk_core`` tree still draws about 11.2 mW of the 17.6, most of
  the idle power. Fewer levels below the gates (27 buffer levels at most on
  the free part) were not tried.
* The flow's hold repair at the tree stage still inserts the output-path
  cells that the ECO stage then bypasses; 24 of them stay for their other
  loads.
