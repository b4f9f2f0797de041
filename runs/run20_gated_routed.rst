Runs 19 to 21: release 1.2 routed and signed off in a development folder
========================================================================

Run 19 routed run 18c's tree (register gates, no port branches) to the
final database with ``make -j2 final``, the first build through the finish
steps with the flow's make run serially. It timed at +0.237 ns setup (slow)
and +0.055 ns hold (fast) after the ECO stage and was not signed off, since
run 20 followed with the port branches.

Run 20 is commit 368a063, built in a development folder from run 18d's tree
(synthesis to placement at the same content as run 18) with ``make -j2
final`` and then ``make -j2 signoff``, which also built release 1.0's
floorplan from fae965a for the ``[frozen]`` check. It is not a clean run.

Sign-off
--------

::

    SIGNOFF FAIL galium_vdsp (not signed off): 27 passed; failed: clocks, electrical, record
    figures: power_mw=16.723 setup_slack_ns=0.22308 hold_slack_ns=0.052645 synth_cells=34329

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 17)
     - Run 20
   * - Power, whole ``workload`` run (sign-off)
     - 33.90 mW
     - 16.72 mW
   * - Setup, slow corner
     - +0.224 ns
     - +0.223 ns
   * - Hold, fast corner
     - +0.045 ns
     - +0.053 ns
   * - Hold buffers (check_targets)
     - 4.52% of cell area
     - 4.68% (2,532 buffers)
   * - Synthesized cells
     - 35,221
     - 34,329
   * - Cell area at sign-off
     - 884,290 um2
     - 882,697 um2
   * - Scan chains (scan shift simulation)
     - 804 on chain 0 and 836 on chain 3 after the ECO, 144 on ``clk_cfg``
     - 808 on chains 0 to 6, 805 on chain 7, 144 on ``clk_cfg``

DRC, LVS, equivalence, crossings, ``[frozen]`` (ports, pins, pin order and
outline against release 1.0's floorplan), slack in both modes at every
corner, IR drop, gate-level simulation, coverage and mutants passed, and so
did the goal ``power_mw`` at most 24.0. The project's scan shift, four-state,
targets (starting utilization 51.993% of release 1.0's synthesis) and
register-file report passed.

What failed
-----------

* ``electrical``: the port branches' trunk buffers drove 14 leaves
  (``m_axis``) and 12 (``cfg``/``irq``), over the kit's fanout of 8. One
  fanout buffer from placement's repair (``fanout20379``, ``sg13g2_buf_1``,
  frame-buffer read data to the output FIFO and both state banks) drove
  345.6 fF at slow against 300 fF.
* ``clocks``::

      fail port_skew/func/slow_1p08V_125C/clk_core: 0.75656 ns (at most 0.5),
      u_load_port/pin_valid$_SDFF_PN0_/CLK at 2.094, mean 2.85; 189 of 204 port registers over

  Sign-off holds the port registers within 0.5 ns of the mean arrival of all
  registers. Gating put 5,791 of the 6,461 ``clk_core`` flops below gates,
  whose trees are deeper than the free one, so the mean rose from 2.34 ns
  (release 1.1) to 2.85 ns, while the branches held the port registers near
  release 1.1's 2.3 to 2.4 ns.
* ``record``: the recorded figures are release 1.0's (``power_mw`` 33.539,
  ``excepted_endpoints`` 4,260); release 1.2's are to be recorded from its
  clean run.
* ``scripts/clock_tree``: arrival at the port registers against release
  1.1's, at slow, ``s_axis`` -0.103, ``m_axis`` -0.125 and ``ld`` -0.200 ns,
  and at fast ``s_axis`` -0.109 and ``m_axis`` -0.127 ns, against 0.1 ns.
  ``cfg``/``irq`` was +0.024 ns. The branches had been aimed at release 1.0's
  figures of the tree stage, and they gained less from there to the routed
  database than the whole tree had (0.05 to 0.09 ns against about 0.2 ns).
  Clock slew: seven pins over 150 ps at typical and five over 230 ps at slow,
  all at repeaters that ``repair_clock_nets`` put on long clock wires, whose
  routes went round the state banks (267 ps at typical at
  ``u_state_bank0/u_capture_gate/wire17333/A``).

Views
-----

``make check-views`` on run 20's database passed (LEF, netlists, SPEF and
SDC read back, the Liberty models' port arcs within 20 ps of flat timing).
The models' clock-tree latency of ``clk_core`` against release 1.1's views
(run 17):

.. list-table::
   :header-rows: 1

   * - ``clk_core`` clock-tree path (rise)
     - Release 1.1
     - Run 20
   * - Slow corner, min to max
     - 1.436 to 2.592 ns
     - 2.033 to 3.574 ns
   * - Fast corner, min to max
     - 0.710 to 1.285 ns
     - 0.906 to 1.512 ns

The whole tree is later and wider, as the registers' mean above says, while
the port registers sit near its early end. The clock pin's capacitance fell
from 266 fF to 18 fF, since the pin now drives one buffer.

Fixes for run 21
----------------

* A root buffer over the trunks of a branch, eight leaves to a trunk, so no
  clock buffer drives more than eight.
* The ECO stage resizes a ``buf`` or ``inv`` of size 1 or 2 that is over its
  capacitance limit on the routed database to four times its size.
* The branches aim 0.05 to 0.07 ns after release 1.1's routed arrival, less
  what each gained from the tree stage to routing in run 20, so that they
  also come within 0.5 ns of the registers' mean.
* Repeating clock wires at 200 um instead of 300 was tried at the tree stage
  and dropped: it took 230 buffers and the mean insertion delay from 2.79 to
  3.23 ns at slow, which widened the port skew.

The slew at the repeaters and the rise of the registers' mean are not fixed
by run 21. The next step is the tree below the gates: fewer levels there
lower the mean, and with it the delay buffers that the tree builder puts on
the free tree to balance it.

Run 21
------

Run 21 is commit 3109689: run 18's placement, the tree with the fixes above
(the branches: ``s_axis`` 2.355 ns, ``m_axis`` 2.275 ns, ``ld`` 2.365 ns and
``cfg``/``irq`` 0.550 ns at this stage against targets of 2.330, 2.335, 2.387
and 0.606 ns), routed with ``make -j2 final``. Only sign-off's timing and
power groups were run on it, for lack of time before the end of the
session; DRC, LVS, equivalence and the rest were not::

    PASS  electrical   19 of 19 items passed
    PASS  slack        39 of 39 items passed
    FAIL  clocks       15 of 16 items passed
          fail port_skew/func/slow_1p08V_125C/clk_core: 0.72333 ns (at most 0.5),
          u_stream_in/s_axis_tready$_DFF_PN0_/CLK at 2.1, mean 2.824; 155 of 204 port registers over
    PASS  power        4 of 4 items passed
    figures: power_mw=16.897 setup_slack_ns=0.25257 hold_slack_ns=0.037903

.. list-table::
   :header-rows: 1

   * - Routed, slow corner (fast)
     - Release 1.1
     - Run 20
     - Run 21
   * - ``s_axis`` port registers
     - 2.368 (1.058) ns
     - 2.265 (0.949) ns
     - 2.165 (0.976) ns
   * - ``m_axis``
     - 2.374 (1.065) ns
     - 2.250 (0.938) ns
     - 2.275 (0.969) ns
   * - ``ld``
     - 2.308 (1.021) ns
     - 2.107 (0.942) ns
     - 2.359 (1.048) ns
   * - ``cfg``/``irq``
     - 0.561 (0.238) ns
     - 0.585 (0.239) ns
     - 0.596 (0.248) ns
   * - Mean of all ``clk_core`` flops
     - 2.341 (1.051) ns
     - 2.850 (1.221) ns
     - 2.824 (1.213) ns

The trunk fanout and the capacitance miss are gone, and ``m_axis``, ``ld``
and ``cfg``/``irq`` are within 0.1 ns of release 1.1 at both corners. The
``s_axis`` branch came 0.19 ns earlier once routed than the tree stage had
timed it, where run 20's came 0.09 ns later, so aiming at the tree stage
cannot hold 0.1 ns. Both the port skew and the arrival need the branches
tuned on the routed database, in the ECO stage, and the gated trees must get
shallower so that the registers' mean comes back towards release 1.1's.
Five repeaters on long clock wires are still over 150 ps at typical (269.8
ps at worst) and six over 230 ps at slow.
