Run 8: scan chain ends and the clock tree
=========================================

Run 8 took Yosys's default ABC script into the flow (run 7) and changed how
the scan chains end and how the ties are placed. It was carried through the
clock tree.

Scan chain ends
---------------

The four-state check (``scripts/xprop_sim``) had found ``scan_out`` unknown
after reset on chains 0, 2, 7 and 8, whose last flops hold data without a
reset: ``u_op_store/read_data[31]``, ``u_scheduler/g_thread[1].op_word[18]``,
``u_coef_bank1/read_data[55]`` and ``u_cfg_port/cross_address[11]``. The
stitching only avoided a flop that feeds a single flop, which is how a
synchronizer's first stage looks.

``flow/scan_stitch.tcl`` now finds the flops that the reset clears before it
stitches. It holds both reset ports low by case analysis and reads the
simulated value of each flop's RESET_B and D pins. A flop is cleared when
RESET_B is low, or when D is constant and every clock gate in front of it is
open. The cleared flops are then held at their value and the search repeats:

.. code-block:: text

   Scan: 2368 flops that the reset clears may end a chain
   Scan: chain 0 has 961 flops, from u_stream_out/queue_band\[12\]\[0\]$_DFFE_PP_ to u_frame_tracker/half_ready_band\[2\]$_SDFFE_PN0P_
   Scan: chain 8 has 146 flops, from u_cfg_port/cross_write_data\[24\]$_DFFE_PP_ to u_cfg_port/u_acknowledge_sync/q$_DFF_PN1_

Level 0 of the search is the reset synchronizers, which never end a chain;
levels 1 and 2 (the registered core reset, the asynchronously cleared clk_cfg
flops and the synchronously reset registers) may, unless the flop feeds a
single flop's D input. A band without such a flop takes the nearest one from
another band of its clock. With every flop at one place the band of chain 3
held none, and the nearest flop of chain 0 ended it, so that branch of the
script has run once.

Clock tree
----------

The tree with repeaters every 100 um had an insertion delay of 2.71 ns, free
flops 2.46 to 3.32 ns and gated flops 2.76 to 3.06 ns at the slow corner:

.. code-block:: text

   latency free/clk_core  2560 mean 2.706 min 2.464 max 3.317
   latency gated/clk_core  5125 mean 2.886 min 2.757 max 3.061
   latency sram/clk_core     6 mean 2.897 min 2.811 max 2.963

Setup repair after the tree stopped at -0.354 ns with 154 failing endpoints,
nearly all accumulator entries:

.. code-block:: text

   [WARNING RSZ-0062] Unable to repair all setup violations.
       final |       3 |     190 |        0 |      0 |   198 |    +0.1% |   -0.354 |      -10.4 |      -22.8 |    154 | u_datapath/g_lane\[3\].u_lane/u_acc_file/g_entry\[7\].value\[34\]$_DFF_P_/D

The worst path launches at 2.86 ns and is captured at 2.59 ns: the 5% clock
derates on 2.7 ns of tree cost 0.27 ns, of which the common path gives back
0.20 ns. The rest is a 24-gate carry chain in the accumulate adder. With
repeaters every 200 um (run 8b, same placement) the insertion delay fell to
2.17 ns and the total negative slack from -26.7 to -17.9 ns, but the worst
path stayed near -0.42 ns.

Result
------

.. list-table::
   :header-rows: 1

   * - 
     - Run 8, 100 um
     - Run 8b, 200 um
     - ``ABC_AREA = 0``, 100 um
   * - Insertion delay, free flops (ns)
     - 2.71
     - 2.17
     - 2.72
   * - WNS / TNS after repair (ns)
     - -0.359 / -26.7
     - -0.421 / -17.9
     - +0.010 / 0
   * - Cells after the tree
     - 44,738
     - 44,237
     - 46,918

We went back to ``ABC_AREA = 0`` and kept the repeaters at 200 um (run 9).

Not checked here: the stitched chains were not simulated in this run, and
hold was repaired with the functional constraints only.
