Runs
====

Every flow run of the full design at ``THREADS = 8``, at 7.30 ns. Slack is
setup at the slow corner (1.08 V, 125 C) with 5% derates and 220 ps of
uncertainty, from the flow's own reports: ideal clocks and placement
parasitics up to placement, propagated clocks after the tree, global-route
parasitics at global routing. Hold figures before the tree are with ideal
clocks and unrepaired. Cell counts include buffers, ties and clock cells,
without fill. No run has reached detailed routing yet, so there are no DRC
counts.

.. list-table::
   :header-rows: 1
   :widths: 6 30 10 9 9 12 8 10 10

   * - Run
     - Change
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - Cell area (um2)
     - Cells
   * - 1
     - First full RTL, density 0.60, no repair in placement
     - place
     - -1.38
     - -138.0
     - -0.42
     - 
     - 978,513
     - 
   * - 2
     - Scheduler and decode in an inclusive region
     - GPL-0307
     - 
     - 
     - 
     - 
     - 
     - 
   * - 3
     - Exclusive region, 420 x 360 um
     - GPL-0307
     - 
     - 
     - 
     - 
     - 
     - 
   * - 4
     - Setup repair before legalization, no buffer moves
     - place
     - -0.50
     - -14.09
     - -0.31
     - 
     - 980,273
     - 
   * - 5
     - Placement density 0.70
     - place
     - -0.25
     - -2.97
     - -0.38
     - 
     - 979,921
     - 66,648
   * - 6
     - Clock tree on run 5
     - cts
     - -0.54
     - -10.6
     - 1,142 buffers
     - 
     - 1,143,480
     - 
   * - 7
     - Synthesis settings and shared ties (run07_synthesis.rst)
     - place
     - -0.072
     - -0.296
     - 
     - 
     - 
     - 43,034
   * - 8
     - Yosys's default ABC script, scan chains end on reset flops
       (run08_scan_ends.rst)
     - cts
     - -0.359
     - -26.7
     - 
     - 
     - 
     - 44,738
   * - 8b
     - Tree repeaters every 200 um
     - cts
     - -0.421
     - -17.9
     - 
     - 
     - 
     - 44,237
   * - 9
     - ``ABC_AREA = 0``, repeaters every 200 um (run09_scan_enable.rst)
     - grt, stopped
     - -0.025
     - 
     - 774 buffers
     - 
     - 
     - 
   * - 10
     - ``scan_en`` free in the flow, so its tree is built
       (run10_global_route.rst)
     - grt, stopped
     - -0.035
     - -0.115
     - 836 + repair
     - 0
     - 
     - 
   * - 11
     - Hold margin 0.15 ns after the tree, clock fanout split to 8
     - grt
     - -0.01
     - 
     - 2,753 + 79 buffers
     - 0
     - 
     - 
   * - CI 11
     - Run 11's settings through placement, as ``make ci`` runs them
     - place
     - -0.05
     - -1.06
     - 
     - 
     - 
     - 44,175
   * - CI 12
     - Run 12's settings (``SYNTH_OPT_HIER = 1``, ties grouped by macro,
       20% slew and capacitance margins) through placement, as ``make ci``
       runs them
     - place
     - -0.01
     - -0.01
     - 
     - 
     - 851,012
     - 41,566

Run 12 itself had finished global routing when this table was written. The
picture (``layout.png``) and the density map (``density.png``, 20 um bins)
are of the CI 12 placement.

The records of runs 7 to 11 are in this folder. Runs 1 to 6 decided the
placement density (0.70), showed that placement regions cannot be used next
to halos of this size (the placer counts the whole macro and halo area as
fixed area inside the region), and that repair must not move buffers before
legalization, because it strung over 40 ``rebuffer`` cells onto one scheduler
net, and legalization then took the slack from -0.555 ns to -1.55 ns.
