Runs
====

Galium-VDSP is placed and routed flat on IHP SG13G2 at 137 MHz (7.30 ns),
with six SRAMs in the floorplan of the plan. Each run below went through the
flow of ``flow/`` from synthesis, unless its record says it started from an
earlier run's database. Timing figures are at the slow corner (1.08 V,
125 C) with the specification's 220 ps setup uncertainty and 5% derates:
ideal clocks and placement parasitics up to placement, the built tree and
placement parasitics after the tree, global-route parasitics after global
routing, and sign-off's extracted parasitics for runs 12 and 13 and their
ECO runs. The SRAM figures rest on the kit's slow and fast Liberty views of
the macros, not on typical-only models.

Run table
---------

Cells are placed standard cells without fill, macros and antenna diodes,
and area is their cell area. Hold is the number of hold buffers. Overflow is
global routing's total, and DRC the detailed router's count at its end.
A dash marks a figure that the run did not reach.

.. list-table::
   :header-rows: 1

   * - Run
     - Change
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Cells
   * - 1
     - First placement, ``ABC_AREA = 1``, density 0.60
     - placement
     - -1.38
     - not recorded
     - -
     - -
     - -
     - 978,500
     - 66,723
   * - 2
     - Scheduler and decode held in a region
     - global placement, GPL-0307
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 3
     - Larger region
     - global placement, GPL-0307
     - -
     - -
     - -
     - -
     - -
     - -
     - -
   * - 4
     - Regions removed
     - placement
     - -0.50
     - not recorded
     - -
     - -
     - -
     - 980,300
     - 66,704
   * - 5
     - Density 0.70
     - placement
     - -0.25
     - -2.97
     - -
     - -
     - -
     - 979,900
     - 66,653
   * - 6
     - Clock tree on run 5
     - clock tree
     - -0.54
     - not recorded
     - 1,142
     - -
     - -
     - 1,124,700
     - 71,240
   * - 7a
     - Ties shared eight to a tie, ``ABC_AREA = 1``
     - placement
     - -0.018
     - -0.081
     - -
     - -
     - -
     - 918,527
     - 58,291
   * - 7b
     - As 7a, ``ABC_AREA = 0``
     - placement
     - -0.072
     - -0.296
     - -
     - -
     - -
     - 878,273
     - 43,034
   * - 7c
     - As 7a, Yosys's default ABC script
     - placement
     - -0.103
     - -3.757
     - -
     - -
     - -
     - 831,313
     - 40,769
   * - 8
     - Default ABC script in the flow, ties grouped by place, scan chains end on cleared flops
     - clock tree
     - -0.359
     - -26.69
     - 1,030
     - -
     - -
     - 979,789
     - 44,738
   * - 8b
     - Run 8's placement, clock repeaters every 200 um
     - clock tree
     - -0.421
     - -17.91
     - 934
     - -
     - -
     - 957,631
     - 44,237
   * - 7b-tree
     - Run 7b's placement through the clock tree
     - clock tree
     - +0.010
     - 0
     - 930
     - -
     - -
     - 1,018,764
     - 46,918
   * - 9
     - ``ABC_AREA = 0``, repeaters every 200 um
     - global routing, stopped
     - -0.025
     - -0.057
     - 774
     - -
     - -
     - 998,920
     - 46,396
   * - 10
     - ``scan_en`` and ``test_mode`` free in the flow, clock fanout split
     - global routing, stopped
     - +0.005
     - 0
     - 836
     - 0
     - -
     - 1,008,609
     - 47,603
   * - 11
     - Run 10's placement, hold margin 0.15 ns after the tree
     - global routing
     - -1.45
     - -1.83
     - 2,832
     - 0
     - -
     - 1,039,912
     - 49,520
   * - CI 12
     - Run 12's settings through placement, as ``make ci`` runs them
     - placement
     - -0.01
     - -0.01
     - -
     - -
     - -
     - 851,012
     - 41,566
   * - 12
     - ``SYNTH_OPT_HIER = 1``, ties per macro, repair margins, repair after global routing
     - GDS and sign-off
     - -1.098
     - -24.99
     - 2,496
     - 0
     - 0
     - 1,016,287
     - 47,335
   * - 13
     - RTL freeze: register-port decode a cycle early, arrays and state
       machines keep their RTL names
     - GDS and sign-off
     - -0.567
     - -9.70
     - 2,534
     - 0
     - 0
     - 1,014,001
     - 47,687
   * - 13a
     - ECO stage on run 13's routed database
     - GDS and sign-off
     - -0.046
     - -0.155
     - 2,544
     - -
     - 0
     - 1,014,997
     - 47,714
   * - 13b
     - ECO repairs setup to 0.1 ns of slack
     - GDS and sign-off
     - -0.021
     - -0.021
     - 2,544
     - -
     - 0
     - 1,015,003
     - 47,714
   * - 13c
     - ECO repairs setup to 0.2 ns of slack
     - GDS and sign-off
     - +0.028
     - 0
     - 2,544
     - -
     - 0
     - 1,015,066
     - 47,714
   * - 14
     - ``THREADS`` = 6, grants registered, booked read enables, layer RC per
       corner, capture registers at the SRAM pins, SRAM delay chains removed
     - GDS and sign-off
     - +0.174
     - 0
     - 2,090
     - 0
     - 0
     - 874,488
     - 41,236
   * - 15
     - Clean clone of the final commit, every stage rebuilt
     - GDS and sign-off
     - +0.214
     - 0
     - 2,460
     - 0
     - 0
     - 879,846
     - 41,387
   * - 16
     - Release 1.1 ECO on run 15's final database
     - GDS and sign-off
     - +0.224
     - 0
     - 2,460
     - 0
     - 0
     - 884,290
     - 41,636
   * - 17
     - Clean clone of one commit, both releases
     - GDS and sign-off, both releases
     - +0.214
     - 0
     - 2,460
     - 0
     - 0
     - 879,846
     - 41,387
   * - 18a
     - Release 1.2: coarse gate over the datapath band
     - clock tree
     - not recorded
     - not recorded
     - -
     - -
     - -
     - -
     - -
   * - 18b to 18d
     - Release 1.2: gates on 1,775 registers, clock entry, gate-output buffers, stray registers, port branches
     - clock tree
     - -0.025
     - -0.0
     - 2,342
     - -
     - -
     - -
     - -
   * - 19
     - 18c routed
     - GDS
     - +0.237
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
     - not recorded
   * - 20
     - 18d routed, development folder
     - GDS and sign-off (FAIL: clocks, electrical, record)
     - +0.223
     - 0
     - 2,532
     - 0
     - 0
     - 882,697
     - not recorded
   * - 21
     - Run 20's fixes: trunk fanout, capacitance, port targets
     - GDS, sign-off's timing and power only (FAIL: clocks)
     - +0.253
     - 0
     - not recorded
     - 0
     - 0
     - not recorded
     - not recorded
   * - 22
     - Clock entry and repeaters round macro rows, port-branch delays sized
       in the ECO stage; from run 21's placement
     - GDS, sign-off's timing, power and clock groups (clocks fail only on
       the stale pending row)
     - +0.094
     - 0
     - not recorded
     - 0
     - 0
     - 884,375
     - not recorded
   * - 23
     - Run 22's flow, clean clone of c139196
     - GDS and sign-off (FAIL: stale pending row; record open)
     - +0.209
     - 0
     - 2,417
     - 0
     - 0
     - 884,389
     - not recorded
   * - 24
     - Run 23's flow with release 1.2's figures recorded, clean clone of
       27e25dd
     - GDS and sign-off (PASS)
     - +0.170
     - 0
     - 2,417
     - 0
     - 0
     - 884,353
     - not recorded
   * - 25
     - Output paths taken round the tree stage's hold cells; release run
       of 1.2, clean clone of 5f2cc31
     - GDS and sign-off (PASS)
     - +0.210
     - 0
     - 2,363
     - 0
     - 0
     - 883,508
     - not recorded
   * - 26
     - ``galium_vdsp8``: trial and first full pass, development folder; SRAM
       clock chains shared by the state banks taken out
     - GDS and sign-off (FAIL: record)
     - +0.123
     - 0
     - 2,741
     - 0
     - 0
     - 1,027,148
     - 46,890
   * - 27
     - ``galium_vdsp8``: clean clone of the freeze commit 4835a31
     - GDS and sign-off (FAIL: record)
     - +0.071
     - 0
     - 2,741
     - 0
     - 0
     - 1,027,224
     - 46,901
   * - 28
     - ``galium_vdsp8``: second clean clone of 4835a31, for repeatability
     - clock tree
     - not recorded
     - not recorded
     - not recorded
     - -
     - -
     - not recorded
     - not recorded
   * - 29
     - ``galium_vdsp8``: register-port repair (65f3625) laid out again at
       the frozen outline from an empty build folder; ECO repeater on a
       slow clock net
     - GDS and sign-off (PASS)
     - +0.062
     - 0
     - 2,366
     - 0
     - 0
     - 1,018,702
     - 46,390
   * - 30
     - ``galium_vdsp8``: state banks 2.18 um apart; ``make signoff`` on a
       clean clone of 69b6b2c
     - GDS and sign-off (PASS; own clock-tree script FAIL)
     - +0.237
     - 0
     - 2,360
     - 0
     - 0
     - 1,019,720
     - 46,358
   * - 31
     - ``galium_vdsp8``: port-branch delay sizing under the clock slew bar;
       ``make signoff`` on a clean clone of 9e98786
     - GDS and sign-off (PASS, every own script PASS)
     - +0.237
     - 0
     - 2,360
     - 0
     - 0
     - 1,019,689
     - 46,358

The WNS and TNS of runs 12 to 17 and of the ECO runs are sign-off's, at the
slow corner with extracted parasitics at maximum RC. Runs 13a to 13c start
from run 13's routed database, so they have no global routing of their own.
Run 16's global routing is the ECO's incremental one, with no overflow.
Run 17's row gives release 1.0, and release 1.1's figures are those of run
16 (run 17's record compares them).

Records
-------

- ``run07_synthesis.rst``: the cell count, the synthesis settings and the
  counts per ``THREADS`` value.
- ``run08_scan_ends.rst``: scan chains that end on flops the reset clears,
  and the clock tree's insertion delay.
- ``run09_scan_enable.rst``: the unbuffered scan enable.
- ``run10_global_route.rst``: clock fanout and hold at global routing
  (runs 10 and 11).
- ``run12_route.rst``: routing, the sign-off run and what it found.
- ``run13_freeze.rst``: the RTL-freeze run, the ECO stage and their sign-off
  runs.
- ``run14_threads6.rst``: ``THREADS`` = 6, the fixes moved from the ECO into
  the stages that cause them, and the clean run 15.
- ``run16_discard_eco.rst``: release 1.1's discarded-frame counter as an ECO
  on release 1.0's final database.
- ``run17_clean.rst``: both releases built and signed off from an empty build
  folder at one commit.
- ``run17_power_baseline.rst``: release 1.1's power by group, kind, unit and
  clock-tree part, whole run, frame sets and idle rest.
- ``run18_gating_cts.rst``: release 1.2's clock gates judged at the clock
  tree (runs 18a to 18d).
- ``run20_gated_routed.rst``: release 1.2 routed and signed off in a
  development folder (runs 19 to 21).
- ``run22_release12.rst``: the clock entry and the port branches' delays
  fixed, and release 1.2's clean runs (runs 22 to 25).
- ``repeatability.rst``: why runs 23 and 24 differ, the fix, and the
  derivative's runs 27 and 28 equal through the tree stage.
- ``bench8.rst``: the testbench at eight threads, its new checks, the
  surviving mutants, and the bench on release 1.2's RTL.
- ``run26_derivative.rst``: the derivative's trial and first full pass.
- ``run29_register_port.rst``: the register-port repair laid out again at
  the frozen outline, and the ECO's repeater on a slow clock net.
- ``run30_spaced_banks.rst``: the state banks spaced by the kit's NW.b1
  rule, the clean-clone sign-off run, and the port branch's clock-slew miss.
- ``run31_clean_signoff.rst``: the port-branch sizing fix laid out from a
  clean clone and signed off, and the kit's deck on the GDS itself.

``layout.png`` and ``density.png`` show run 31's final layout of
``galium_vdsp8`` (cells coloured by unit with the 149 clock gates marked in
black, and cell area over free area in 20 um bins), made by
``runs/layout_images.py`` with ``make run-images``.
``layout_discard.png`` shows release 1.1 with the ECO's cells marked in
black, made at release 1.1's commit fae965a.
``signoff.csv`` holds the figures written by ``signoff run --record``: the
derivative's (``galium_vdsp8``) from run 31, and those of the retired
six-thread releases, release 1.2's (``galium_vdsp``) from run 23 and release
1.1's (``galium_vdsp-discard``) from run 16.
