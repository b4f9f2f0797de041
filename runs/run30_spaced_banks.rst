Run 30: the state banks spaced apart, signed off from a clean clone
==================================================================

Run 29's state banks abutted. The 256x64 SRAM draws NWell and Metal4 up to
its top edge and Metal2 to 0.025 um from it, and the two banks faced each
other with that edge, so their Metal2 stood 0.05 um apart across the shared
edge at y = 398.50 um. The kit's deck found it, and sign-off's drc did not
count it. Run 29's raw reports in the sign-off DRC folder list::

    back.lyrdb   M2.b   1288
    wells.lyrdb  NW.b1   258

while the drc check passed with 0. The check takes a marker that lies inside
the merged outlines of the kit's macros and touches no other shape of the
layout as the macro's own, so a marker between two abutting macros is never
counted. signoff/pending keeps that as a ``tool:`` row, and the floorplan
check stands in for it.

Fix
---

Commit 69b6b2c stands state bank 0 1.80 um (NW.b1, the widest of the kit's
spacing rules for the layers at the edge) above bank 1, rounded up to the
row grid, which gives 2.18 um (bank 0's corner moves from 569.28, 398.50 to
569.28, 400.68). ``macro_rows`` merges macros less than a side halo apart,
so the pair still counts as one obstacle for the tree stage's repeaters.

The floorplan check now fails unless every pair of macros stands at least
1.80 um apart and every macro's lower edge lies on the row grid. On run 29's
placed database it failed three items::

    FAIL  u_state_bank0/u_sram/u_macro stands on the row grid (lower edge 398.50 um)
    FAIL  state bank 0 stands above bank 1, the NW.b1 spacing apart on the row grid (0.00 um)
    FAIL  u_state_bank0/u_sram/u_macro and u_state_bank1/u_sram/u_macro stand at least 1.80 um apart (0.00 um)

and on run 30's it passed every item (2.18 um between the banks, 149.60 um
between any other pair).

Two SRAMs alone, one in R0 and one in MX above it with 2.18 um between
their top edges, went through the kit's KLayout deck flat, with every table
but density (``run_drc.py --run_mode=flat --no_density``, 27 minutes). It
gave no M2.b and no NW.b1 marker. It gave 2,048 ``metal1_pin_Offgrid``
markers, 1,024 inside each instance. One instance alone, in R0 or in MX,
gives the same 1,024, so they belong to the kit's SRAM layout (the
integration notes, Known limits).

Run
---

Run 30 cloned commit 69b6b2c into an empty checkout beside the development
one, with an empty build folder, and ran ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` there, from synthesis to the sign-off run and the
project's scripts, with no other command in that folder. The flow took
3 h 16 min to GDS (18:44 to 22:00), detailed routing 104 minutes of it with
two antenna rounds. A CI run at four threads shared the machine for the
first 19 minutes.

Synthesis gave 38,276 cells and 730,017 um2, equal to run 29's. The tree
stage put 15 repeaters round the state banks (5 in run 29) and 2,355 hold
buffers. Global routing had no overflow and ended at +0.10 ns setup and
+0.05 ns hold (run 29: +0.11 and +0.06). Detailed routing ended with 0
violations.

The extracted routed database missed setup at 43 endpoints::

    Routed database, extracted
      slow: setup -0.493 ns, hold 0.169 ns
      fast: setup 2.724 ns, hold 0.000 ns
      endpoints: 43 miss setup, 0 miss hold

The worst was a register-file write (``g_row[18].value[7]``), and the ECO's
setup repair mended all of them by resizing seven cells. The ECO's step for slow clock
nets put one repeater on a register-file row gate's net::

    Clock repeater: u_datapath/u_regfile/g_row\[8\].u_gate/net20011 at 0.316 ns over 1120 um of wire, repeater at (613.2, 615.7)

Three state bank 0 data inputs got pin buffers and five hold buffers went
in. The ECO routed 1,225 nets again to 0 violations::

    ECO result, extracted
      slow: setup 0.237 ns, hold 0.238 ns
      fast: setup 2.721 ns, hold 0.058 ns
      endpoints: 0 miss setup, 0 miss hold

Sign-off
--------

The sign-off command gave::

    PASS  drc          3 of 3 items passed, 5124 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galium_vdsp8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout moved the recorded figures from run 29's:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 29
     - Run 30
   * - Setup, slow (ns)
     - +0.062
     - +0.237
   * - Hold, fast (ns)
     - +0.002
     - +0.058
   * - Power, typical (mW)
     - 18.81
     - 18.96
   * - Cell area (um2)
     - 1,018,702
     - 1,019,720
   * - Placed cells
     - 46,390
     - 46,358
   * - Wire length (um)
     - 4,211,080
     - 4,167,635
   * - Port skew, slow (ns)
     - 0.229
     - 0.194
   * - Static IR drop, VDD and VSS
     - 0.096% and 0.046%
     - 0.084% and 0.052%

Sign-off's raw reports now hold no M2.b marker (``back.lyrdb`` is empty),
but ``wells.lyrdb`` lists 516 NW.b1 markers, strips 1.66 um wide and
73.34 um tall that run from the facing edge of each state bank into it
(y = 325.16 to 398.50 and 400.68 to 474.02 um). Run 29's 258 NW.b1 markers
lay along the same edge. The kit's deck with the switches of that run
(tables nwell and nbulay, deep mode) gave none on run 30's GDS itself
(``6_final.gds``, 388 s), none on run 29's GDS with the abutting banks
(392 s), and none on the SRAM pair alone, 2.18 um or 0 um apart. The markers therefore come from the copy of the layout that sign-off
checks, whose kit macros are not kept as cells, and why that copy gives
them was not looked into.

The project's scripts gave::

    SCAN SHIFT PASS: 9 chains, 7736 scan flops
    XPROP PASS: 8 control outputs known after reset in 2 netlists
    TARGETS PASS
    REGFILE REPORT PASS: build/own/regfile_report.rst
    FAIL  typical: clock slew at 14005 tree pins within 150 ps, largest 202.3 ps at clkbuf_port_s_axis_delay_1/A, 2 over
    FAIL  slow: clock slew at 14005 tree pins within 230 ps, largest 327.1 ps at clkbuf_port_s_axis_delay_1/A, 2 over

The scan chains are 8 x 949 and 144. Hold buffers are 3.80% of the cell
area. The register file's worst setup is +0.279 ns (write port 0) and its
worst read setup +0.677 ns (select, port 0), its worst hold +0.146 ns
(fast), and its layout 270,848 um2 against the estimate of 227,169. The
power estimate gave 18.94 mW over the whole run, 62.33 mW in the frame-set
window and 17.11 mW idle.

``make views`` and ``make check-views`` ran on run 30's final database at
four threads after sign-off and passed (``VIEWS CHECK PASS``): 284 of 284
pins routed in the test die, 0 violations.

Clock-tree miss
---------------

The ECO stage sizes each clk_core port branch's two delay buffers to bring
the branch's mean arrival to the registers' mean. In run 30 it chose::

    Clock: clkbuf_port_s_axis_delay_1 from sg13g2_buf_4 sg13g2_buf_4 (2.538 ns slow, 1.112 fast) to sg13g2_buf_16 sg13g2_buf_1 (2.631, 1.144), for 2.611 and 1.161

so a buf_1 drove the buf_16's input over the branch's wire, which set
327.1 ps at slow. The slow-clock-net step that follows leaves the delay
buffers alone, since their sizes aim the arrival. The s_axis registers then
arrived at 2.767 ns at slow, 0.154 ns after the mean (port skew passed at
0.194 ns against 0.5).

Commit 64700ee makes the sizing take no choice whose delay-buffer inputs or
sinks are over 0.18 ns at slow, the bar of the slow clock nets, unless every
choice is. On run 30's routed database before the ECO, with its extracted
parasitics and the ECO's own procedure, the old sizing picked the same pair
again and the new one picked::

    Clock: clkbuf_port_s_axis_delay_1 from sg13g2_buf_4 sg13g2_buf_4 (2.538 ns slow, 1.112 fast, edge 0.091) to sg13g2_buf_1 sg13g2_buf_4 (2.604, 1.138, 0.140), for 2.611 and 1.161

with m_axis and ld as before. The procedure lies in the file that the tree
stage also reads, so the change reruns the flow from the clock tree. That
run was not made: it takes about three hours, and no sign-off of it could
end within this run's time. signoff/pending lists the miss.

Not done
--------

* No layout with commit 64700ee, so the clock-tree fix is judged only on
  the pre-ECO database, without rerouting.
* Why sign-off's copy of the layout gives NW.b1 markers inside the state
  banks was not found. The kit's M2.b and other back-end rules were run on
  the block only by sign-off, on that copy.
* Commit 69b6b2c's later commits change documents, records and the ECO's
  port sizing. Run 30 built every stage at 69b6b2c.
