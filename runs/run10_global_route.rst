Runs 10 and 11: clock fanout and hold at global routing
=======================================================

Run 10 started again from synthesis with ``scan_en`` and ``test_mode`` free
in the flow (run 9). Run 11 is run 10's placement with a changed clock-tree
stage and the global routing that followed.

Clock fanout
------------

With repeaters every 200 um the tree builder leaves branch points closer
than that without a repeater, and their root buffers drove 16 or 32 sinks:

.. code-block:: text

   clkbuf_0_clk_cfg/X                        8     32    -24 (VIOLATED)
   clkbuf_0_u_coef_bank0/access_clk/X        8     16     -8 (VIOLATED)
   clkbuf_0_u_datapath/window_clk/X          8     16     -8 (VIOLATED)

``flow/post_cts.tcl`` now splits every net that a tree buffer drives into
groups of eight sinks by place, each behind a buffer of the driver's type
(18 buffers). Sign-off holds clock nets to the fanout limit of 8 as well.

Hold after global routing
-------------------------

Run 10 repaired hold after the tree with 0.05 ns of margin (836 buffers).
Global routing then found 279 hold violations, worst -0.103 ns, mostly on
port input registers and on the shift paths between chain flops. Every pass
of the stage's hold repair runs a detailed placement and an incremental
route, and after 200 passes it stalled on one endpoint:

.. code-block:: text

       200 |       0 |      33 |            0 |    +0.2% |  -0.035 |  -0.115 | u_state_bank0/read_data[24]$_DFF_P_/SCD
       270 |       0 |       8 |            0 |    +0.3% |  -0.035 |  -0.115 | u_state_bank0/read_data[24]$_DFF_P_/SCD

We stopped it after 52 minutes. Run 11 repairs hold after the tree with
0.15 ns of margin (2,753 buffers, 3% of cell area) and keeps 0.05 ns for the
later stages. Global routing then found 66 violations and fixed them with
79 buffers in 60 passes; the whole stage took 19 minutes.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   Metal2          169584         97125           57.27%             0 /  0 /  0
   Metal3          314114        182541           58.11%             0 /  0 /  0
   Metal4          414293        127022           30.66%             0 /  0 /  0
   Metal5          528215        164873           31.21%             0 /  0 /  0
   [INFO RSZ-0032] Inserted 79 hold buffers.

Setup after the repairs
-----------------------

The stage's last report still read -1.45 ns. A register-file clock-gate
enable, 460 um from its gate, had a 0.30 pF route and 4.5 ns of slew after
the hold buffers and nine antenna diodes had been placed and the routes
around them redone:

.. code-block:: text

   2    0.30    4.53    3.52    8.90 ^ u_datapath/u_regfile/_16061_/Y (sg13g2_o21ai_1)
                4.57    0.33    9.24 ^ u_datapath/u_regfile/g_row[27].u_gate/u_cell/GATE (sg13g2_slgcp_1)
                                -1.45   slack (VIOLATED)

``flow/global_route_post.tcl`` repairs slew, capacitance and setup once more
on the final global routes. Run on run 11's routes it left -0.01 ns, and four
SRAM BIST pins at 0.59 ns of slew against their 0.38 ns. Their tie served
four pins on the top edge of state bank 0 and four on the bottom edge of
state bank 1, and its route went round both macros. The tie grouping now
keeps each macro's pins apart and cuts a group at any gap of over 20 um
(mean tie route 46 um, worst 125 um, against 65 and 834 um before). Repair
now also aims at 80% of the slew and capacitance limits, since three SRAM
data outputs ended 10% over their 64 fF.

Both fixes need a new placement, so run 12 started from synthesis, with
``SYNTH_OPT_HIER = 1`` as well.
