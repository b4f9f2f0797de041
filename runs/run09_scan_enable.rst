Run 9: the scan enable was never buffered
=========================================

Run 9 placed the ``ABC_AREA = 0`` netlist with repeaters every 200 um in the
clock tree. Placement and the tree were clean (-0.072 ns placed, -0.025 ns
after the tree with 774 hold buffers), and global routing was started. Its
first lines showed a net that nothing had buffered:

.. code-block:: text

   [WARNING GRT-0281] Net scan_en has a large fanout of 7945 terminals.
   [INFO GRT-0002] Maximum degree: 7945
   [INFO GRT-0101] Running extra iterations to remove overflow.

Diagnosis
---------

The flow read the functional constraints, which hold ``scan_en`` and
``test_mode`` at 0 by case analysis. Repair leaves constant nets alone, so
``scan_en`` kept all 7,831 scan enables and 113 clock-gate test enables on
one net, far over the fanout limit of 8, and the shift paths from one chain
flop to the next were never timed, so hold repair did not see them either.

Fix
---

The functional constraints now apply the case analysis only when
``GALIUM_SCAN_FREE`` is not set, and ``flow/config.mk`` sets it. In the flow
both ports are free: repair builds a buffer tree under ``scan_en`` (about
1,150 buffers, 44,175 placed cells against 43,011), and hold repair covers
the shift paths. Sign-off still reads the same file without the variable, so
each mode keeps its own case analysis.

Global routing of run 9 was stopped, and run 10 started again from
synthesis.
