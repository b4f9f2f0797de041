Run 12: routed and signed off once
==================================

Run 12 took every fix of runs 7 to 11 from synthesis to GDS:
``ABC_AREA = 0`` with ``SYNTH_OPT_HIER = 1``, ties grouped by place and by
macro, scan chains ending on flops the reset clears, ``scan_en`` and
``test_mode`` free in the flow, repeaters every 200 um in the clock tree,
the clock fanout split, 0.15 ns of hold margin after the tree, and repair
margins of 20%.

Synthesis and placement
-----------------------

``SYNTH_OPT_HIER = 1`` lets constants cross module ports. It removed the
port logic of requesters that a bank does not have and 214 flops that only
ever held a constant, and left the lanes' and the register file's copies of
their control registers alone (616 and 2,417 flops as before):

.. list-table::
   :header-rows: 1

   * -
     - Run 10
     - Run 12
   * - Synthesized cells
     - 42,087
     - 39,593
   * - Flops
     - 7,831
     - 7,673
   * - Placed cells
     - 44,175
     - 41,566
   * - Placed WNS / TNS (ns)
     - -0.050 / -1.06
     - -0.011 / -0.011
   * - Ties, mean and worst route (um)
     - 1,246; 65 and 834
     - 1,125; 46 and 125

After the tree and its repair the design held 46,541 cells with 2,311 hold
buffers.

Global and detailed routing
---------------------------

Global routing ended with no overflow (Metal2 59%, Metal3 60%, Metal4 and
Metal5 32% of the derated tracks) and 68 more hold buffers. Its report then
read -0.13 ns and six slew misses; the worst was an SRAM data pin at
0.70 ns against its 0.60 ns, fed by an a21oi whose input came from an o21ai
at 1.87 ns on a 0.12 pF net. Repair had left that net alone because it was
within the kit's 2.5 ns. The stage now holds every net to 1.0 ns of slew
(``flow/global_route.tcl``), and ``flow/global_route_post.tcl`` repairs slew,
capacitance, setup and hold once more. On run 12 we applied both by hand to
the stage's database, since the stage had run before them. The routes of
the new buffers cost 0.12 ns of setup, which a second setup pass recovered,
and the hook now makes that pass too:

.. code-block:: text

   [INFO RSZ-0034] Found 595 slew violations.
   [INFO RSZ-0038] Inserted 459 buffers in 408 nets.
   [INFO RSZ-0032] Inserted 55 hold buffers.
   worst slack max -0.12
   (second setup pass)
   worst slack max 0.00
   worst slack min 0.02

One SRAM clock pin (state bank 1) stood at its 0.38 ns slew limit, fed from
above state bank 0 round both macros. ``flow/post_cts.tcl`` now gives such a
pin a buffer of its own at its pin edge; on run 12's routes that insertion
stopped on EST-0104 (parasitics out of step after a new net), so run 12 keeps
the shared driver.

Detailed routing took 47 minutes on eight threads and ended with no router
violation, after 233 and then 27 antenna diodes and two further passes:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 0.
   [INFO DRT-0198] Complete detail routing.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The router's count went from 27,680 violations after its first pass to
7,303 after its second and to none after its last, with no signal wire on
TopMetal1 or TopMetal2 (428,983 vias). The final database holds 47,335 cells
(1,016,287 um2), 2,496 of them hold buffers (40,759 um2, 4.0% of cell area),
and 505 antenna diodes.

Sign-off
--------

``signoff run signoff/galium_vdsp.toml --out build/signoff/full --record``
ran whole, with the figures in ``runs/signoff.csv``. The checks that failed:

.. code-block:: text

   FAIL  structure    fail constant_output: m_axis_tuser[3]
   FAIL  slack        fail setup/func/slow_1p08V_125C: -1.0975 ns, u_core_regs/request_address[11]$_DFFE_PP_/Q
                           to u_core_regs/cross_read_data[17]$_DFFE_PP_/D; 72 of 16197 endpoints miss, by 24.99 ns in all
                      fail hold/func/fast_1p32V_m40C: -0.13202 ns, s_axis_tdata[11] to u_stream_in/pin_data[11]$_DFF_P_/D;
                           35 of 16191 endpoints miss
                      fail setup/shift/slow_1p08V_125C: -9.2532 ns, rst_core_n to u_cfg_port/u_core_running_sync/meta$_DFF_PN0_/D
                      fail removal/shift/slow_1p08V_125C: -0.13409 ns, rst_core_n to u_core_reset_sync/stage2$_DFF_PN0_/RESET_B
   FAIL  clocks       fail slew/func/typ_1p20V_25C: 609.6 ps (at most 150), u_state_bank0/read_data[34]$_DFF_P_/CLK; 3 of 7673 pins over
   FAIL  electrical   fail slew/func/slow_1p08V_125C: u_state_bank0/u_sram/u_macro/A_DIN[32] 0.6521 ns (at most 0.5952)
                      fail capacitance/func/slow_1p08V_125C: u_coef_bank0/u_sram/u_macro/A_DOUT[48] 68.7 fF (at most 64)
   FAIL  rtl          fail registers: 1049 of 7310 registers' next states differ from the RTL
                      fail macros: 220 of 1564 macro inputs differ from the RTL

What we found and did:

- ``m_axis_tuser[3]`` is the top bit of the band, always 0 at eight threads.
  It is listed under ``[[allow]]`` with that reason.
- The shift mode timed the reset ports as tester inputs 10 ns after the
  clock, so the bypassed reset reached a clk_cfg synchronizer 9.25 ns late
  and the reset synchronizers' removal check failed. The shift constraints
  now treat the reset ports as the functional ones do (a bound of one
  period, no hold relation). A run of ``--only
  structure,sdc,constrained,exceptions,slack`` on the same layout then
  passed structure, sdc, constrained and exceptions, and every shift item
  but hold.
- Setup: the worst paths run from the held register-port address through a
  chain of five buf_1 repeaters and a nand3 whose routed net reached 0.11 pF
  (1.53 ns of slew) to ``cross_read_data``. Global routing had them at
  0.00 ns; the detailed routes and the extraction's maximum RC (1.12 times
  nominal) cost 1.1 ns. Repair after detailed routing is the next step.
- Hold: 35 port input registers at the fast corner miss by up to 0.13 ns.
  The flow repaired them to +0.02 ns on global routes.
- Clock slew: a leaf net of the register tree is driven from below the
  state banks and serves sinks above them and a leaf buffer near the
  coefficient banks, so its route runs round the macros.
- SRAM pins: four data inputs end 10% over their slew limit and three data
  outputs 7% over their capacitance, with the antenna diodes counted.
- RTL comparison: the final netlist proved equal to the synthesized one
  (``equiv`` passed) and the bench passed on both netlists (``gatesim``), but
  the comparison with the RTL left 619 RTL registers and 430 netlist
  registers without a partner. ``SYNTH_OPT_HIER`` removed 214 flops that
  only ever hold a constant; whether it accounts for every unmatched
  register was not settled.

Passed: lock, design, bench, coverage, mutants, gatesim, size, equiv,
crossings, placement, macros, grid, routing, antenna, power, ir, parasitics,
corners, constrained, exceptions, sdc and lvs.

Own checks
----------

Run on the same layout, as ``make signoff`` runs them:

.. list-table::
   :header-rows: 1

   * - Script
     - Result
   * - ``scripts/scan_shift_sim``
     - pass: 9 chains, 7,673 scan flops, every pattern out after exactly the
       chain's length
   * - ``scripts/xprop_sim``
     - pass: 8 control outputs, ``scan_out`` among them, known after reset
       in the synthesized and the final netlist
   * - ``scripts/check_targets``
     - pass: starting utilization 51.997%, hold buffers 4.01% of cell area,
       nothing on TopMetal2
   * - ``scripts/regfile_report``
     - fail: read port 1's select misses setup by 0.009 ns at the slow
       corner; layout area 270,636 um2 against the synthesized 228,564 um2

The register file's synthesized area, 228,564 um2, is the RTL-freeze
estimate that ``make signoff`` passes to its report.

Not done: no repair after detailed routing, and no second whole sign-off
run with the fixed constraints and the ``[[allow]]`` entry.
