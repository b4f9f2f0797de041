Run 31: the port-branch sizing kept under the clock slew bar, signed off from a clean clone
==========================================================================================

In run 30 the ECO stage sized the s_axis port branch's two delay buffers
buf_16 behind buf_1 to aim the branch's arrival, and the net between them
reached 202.3 ps of slew at typical and 327.1 ps at slow, over the clock
slew limits of 150 and 230 ps. Commit 64700ee makes the sizing take no
choice whose delay-buffer inputs or sinks are over 0.18 ns at slow, the bar
of the slow clock nets, unless every choice is. Run 31 lays that commit's
flow out from a clean clone and signs it off.

Run
---

Run 31 cloned commit 9e98786 into an empty checkout beside the development
one, with an empty build folder, and ran ``make signoff NUM_CORES=8
SIGNOFF_ARGS=--record`` there, from synthesis to the sign-off run and the
project's scripts, with no other command in that folder until it ended.
The flow took 3 h 01 min to GDS (00:27 to 03:29). The routing stage took
92 minutes of it (64 in the first ``detailed_route``, the rest in its
antenna repair rounds), and the ECO stage 39. The sign-off command's drc
run on run 29's GDS and the kit's deck on run 30's GDS shared the machine
during the flow.

The synthesized, floorplan, placed, tree-stage and routed databases are
byte for byte those of run 30 (equal MD5 sums). The tree stage reads the
changed file too, but the port sizing acts only on the routed database, so
the run first differs in the ECO stage. Its port sizing chose::

    Clock: clkbuf_port_s_axis_delay_1 from sg13g2_buf_4 sg13g2_buf_4 (2.538 ns slow, 1.112 fast, edge 0.091) to sg13g2_buf_1 sg13g2_buf_4 (2.604, 1.138, 0.140), for 2.611 and 1.161
    Clock: clkbuf_port_m_axis_delay_1 from sg13g2_buf_4 sg13g2_buf_4 (2.652 ns slow, 1.201 fast, edge 0.090) to sg13g2_buf_8 sg13g2_buf_2 (2.599, 1.178, 0.089), for 2.611 and 1.161
    Clock: clkbuf_port_ld_delay_1 from sg13g2_buf_4 sg13g2_buf_4 (2.596 ns slow, 1.159 fast, edge 0.064) to sg13g2_buf_4 sg13g2_buf_1 (2.611, 1.159, 0.080), for 2.611 and 1.161

as the evaluation on run 30's routed database had given. The rest of the
ECO did what run 30's did: one repeater on the register-file row gate's
net of row 8 (0.316 ns over 1,120 um), seven cells sized up for the 43
setup misses (worst -0.493 ns), three pin buffers on state bank 0's data
inputs and five hold buffers. It routed 1,224 nets again (1,225 in run 30)
to 0 violations::

    ECO result, extracted
      slow: setup 0.237 ns, hold 0.237 ns
      fast: setup 2.723 ns, hold 0.058 ns
      endpoints: 0 miss setup, 0 miss hold
      pins over limits: 0 slew, 0 capacitance
      clock pins: slowest edge 0.092 ns at u_datapath/u_regfile/g_row[19].value[0]$_DFF_P_/CLK

Sign-off
--------

The sign-off command gave::

    PASS  drc          3 of 3 items passed, 5768 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galium_vdsp8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The recorded figures moved little from run 30's, since only the ECO's port
sizing and what follows from it changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 30
     - Run 31
   * - Setup, slow (ns)
     - +0.237
     - +0.237
   * - Hold, fast (ns)
     - +0.058
     - +0.058
   * - Power, typical (mW)
     - 18.96
     - 18.93
   * - Cell area (um2)
     - 1,019,720
     - 1,019,689
   * - Wire length (um)
     - 4,167,635
     - 4,167,448
   * - Port skew, slow (ns)
     - 0.194
     - 0.193
   * - Static IR drop, VDD and VSS
     - 0.084% and 0.052%
     - 0.084% and 0.052%

Placed cells (46,358), synthesized cells and the bench figures (issue rate
999, frame set 1,175 cycles) are unchanged, as are coverage (100% of lines
and branches) and the mutants (29 of 30 and 18 of 20, the same three
survivors). Sign-off's raw wells report again lists 516 NW.b1 markers
inside the state banks, which its drc does not count (run 30's record).

The project's scripts gave::

    SCAN SHIFT PASS: 9 chains, 7736 scan flops
    XPROP PASS: 8 control outputs known after reset in 2 netlists
    TARGETS PASS
    REGFILE REPORT PASS: build/own/regfile_report.rst
    CLOCK TREE PASS: build/own/clock_tree.rst

The clock slew is now largest at ``clkbuf_0_u_scheduler/g_thread[0].op_clk/A``
(149.1 ps at slow against 230) and at
``u_core_regs/u_select_gate/wire20095/A`` (115.5 ps at typical against 150).
The s_axis registers arrive at 2.618 ns at slow, 0.006 ns after the mean of
all flip-flops (0.154 ns after it in run 30). The register file's worst
setup is +0.278 ns (write port 0), its worst read setup +0.676 ns (select,
port 0) and its worst hold +0.146 ns (fast), its layout 270,848 um2
against the estimate of 227,169. Hold buffers are 3.80% of the cell area.
The power estimate, which reports and has no bar, gave 18.92 mW over the
whole run, 62.31 mW in the frame-set window and 17.08 mW idle, and
``make signoff`` exited 0 at 05:25, 4 h 58 min after it started.

``make views`` and ``make check-views`` ran on run 31's final database at
six threads after sign-off and passed (``VIEWS CHECK PASS``): 284 of 284
pins routed in the test die, 0 violations.

Kit deck on the GDS
-------------------

Sign-off keeps the kit's macros as black boxes. To see the GDS that is
handed off as the kit's deck sees it, SRAMs included, we ran it on run 31's
``6_final.gds`` in deep mode with every table but density and the extra
rules (``run_drc.py --run_mode=deep --mp=4 --no_density
--disable_extra_rules``, 2,720 s)::

    Violated rules are : {'metal1_pin_Offgrid'}
    metal1_pin_Offgrid  5120 in galium_vdsp8, 512 in RM_IHPSG13_1P_256x32_c2_bm_bist

The 5,120 at the top lie inside the five 256x64 macros, 1,024 in each. A
lone 256x64 in R0 or in MX gives the same 1,024, and a lone 256x32 in R0
gives 512, so every marker belongs to the kit's SRAM layout, whose Metal1
pin shapes are off the 5 nm grid. There is no M2.b or NW.b1 marker.
The extra rules ran on run 30's GDS, with the same macro placement, in
3 h 9 min and added no marker. The integration notes, Known limits, list
the SRAMs' markers for the chip.

Not done
--------

* Sign-off's drc still drops a marker between two kit macros (signoff
  1.6d, run again on run 29's GDS: 1,288 M2.b in its raw report, drc
  passed). signoff/pending keeps the ``tool:`` row, and the floorplan check
  stands in.
* Why sign-off's copy of the layout gives NW.b1 markers inside the state
  banks was not found. The kit's own deck finds none on the GDS itself.
* The kit's density rules were not run on the GDS, and its extra rules ran
  on run 30's GDS, not run 31's.
* The tree stage's 15 repeaters round the state pair (5 in run 29) were not
  looked into.
