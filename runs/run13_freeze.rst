Run 13: RTL freeze, ECO stage and two more sign-off runs
=======================================================

Run 13 is the first run at the RTL that we freeze. It took the fixes that
run 12's sign-off asked for from a clean checkout to GDS and a whole
``make signoff``. Runs 13a to 13c then added the ECO stage on run 13's
routed database. Stages up to routing were reused from run 13, since their
inputs had not changed.

RTL and synthesis
-----------------

Run 12's worst setup path ran from the register port's held address to
``cross_read_data``:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.0975 ns, u_core_regs/request_address[11]$_DFFE_PP_/Q
        to u_core_regs/cross_read_data[17]$_DFFE_PP_/D; 72 of 16197 endpoints miss

The address drove the register decode, the bank selection and the
completion enable of a read selection that spans the banks' capture
registers across the die. ``core_regs`` now decodes the copied address into
registered one-hot selects in a cycle of its own (state ``DECODE``) before
the access. A register-port access takes one ``clk_core`` cycle longer. With
that change, placement went from -0.011 to 0.00 ns.

Run 12's comparison with the RTL (``rtl``) had left 619 RTL registers and
430 netlist registers without a partner. We ran small Yosys experiments on
single modules and found three causes. None of them was the constant flops
that ``SYNTH_OPT_HIER`` removes.

- Arrays of vectors. The synthesis script merged the reset loops' writes
  into wide memory ports before it mapped them, so ``half_busy [8]`` of two
  bits came out as ``half_busy[0..1][0..7]``. The RTL reading gives
  ``half_busy[band][bit]``.
- State machines. Yosys recoded ``core_regs.state`` and ``cfg_port.state``
  to one-hot.
- One duplicate register. The scheduler's ``issued_history[0]`` was a copy
  of ``issue_select``, and synthesis kept only one of them.

``flow/synth_canonicalize.tcl`` now maps arrays element by element and keeps
every state encoding. The scheduler starts its history from
``issue_select``. The ``rtl`` check then passed, and it also passes on the
final netlist of each run below.

.. list-table::
   :header-rows: 1

   * -
     - Run 12
     - Run 13
   * - Synthesized cells
     - 39,593
     - 39,951
   * - Synthesized area, cells and macros (um2)
     - 1,257,072
     - 1,257,804
   * - Flops
     - 7,673
     - 7,685
   * - Placed cells
     - 41,566
     - 41,947
   * - Placed WNS / TNS (ns)
     - -0.011 / -0.011
     - 0.00 / 0.00

The bench, coverage (100% of lines and branches) and mutants (30 of 30, and
20 of 20 in control logic) pass on the new RTL.

Run 13: flow and sign-off
-------------------------

The run ``make signoff NUM_CORES=8`` started from a fresh clone at the
freeze commit, with an empty build folder. It took the stages as follows:

- placement: 5 minutes;
- the tree: 2 minutes, with 1,107 hold buffers at its 0.15 ns margin;
- global routing and its repairs: 22 minutes, with no overflow (Metal2 59%,
  Metal3 59%, Metal4 and Metal5 31%), +0.02 ns setup and +0.05 ns hold;
- detailed routing: 30 minutes on eight threads, with no violation and no
  antenna violation left;
- the sign-off command: 39 minutes, of which DRC took all but a few.

The final database holds 47,687 cells (1,014,001 um2) and 250 antenna
diodes. Sign-off found these misses:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.56659 ns, u_scheduler/issue_select[3]$_SDFF_PN0_/Q
        to u_frame_buffer/u_sram/u_macro/A_ADDR[0]; 67 of 16221 endpoints miss, by 9.697 ns in all
   fail hold/func/fast_1p32V_m40C: -0.013032 ns, u_datapath/store_data[2]$_DFF_P_/Q
        to u_frame_buffer/u_sram/u_macro/A_DIN[2]; 1 of 16215 endpoints miss
   fail slew/func/typ_1p20V_25C: 379.87 ps (at most 150), u_state_bank1/read_data[41]$_DFF_P_/CLK; 5 of 7685 pins over
   fail capacitance/func/slow_1p08V_125C: u_frame_buffer/u_sram/u_macro/A_DOUT[61] 64.07 fF (at most 64)

The same items failed in the shift mode. Run 12's shift-mode misses at the
reset ports are gone with the constraints written after run 12. The worst
setup path runs from SEL through decode and the frame buffer's address
selection to the macro, 1,500 um across the die, on buf_1 and buf_2
repeaters. Global routing had timed it with met slack. The ``rtl`` check
passed, as did DRC, LVS, antennas, routing, equivalence, crossings, the
gate-level runs, power, IR drop and the grid. Our own scripts gave:

- ``scan_shift_sim``: 9 chains and 7,685 scan flops, each pattern out after
  exactly its chain's length;
- ``xprop_sim``: the 8 control outputs known after reset in both netlists;
- ``check_targets``: starting utilization 52.001%, hold buffers 4.08% of cell
  area, nothing on TopMetal2;
- ``regfile_report``: read port 0's select at -0.118 ns, and write ports 0
  and 1 at -0.208 and -0.315 ns, at the slow corner.

Run 13a: the ECO stage
----------------------

``flow/eco.tcl`` reads the routed database. In a session of its own it
extracts parasitics with the platform's rules, and it scales them by 1.12
and 0.88 for the slow and fast corners as sign-off does. Its first report
equalled sign-off's figures for run 13 (-0.567 ns setup, -0.013 ns hold).
The stage then does the following:

- repairs setup and hold;
- gives a buffer to each far group of sinks on a clock net whose slowest
  sink edge is over 0.30 ns;
- buffers SRAM pins that are over their limits;
- moves only new and resized cells, and routes the touched nets again.

On run 13 it added 17 clock buffers. Setup repair resized 13 cells and
swapped 5 pins, and hold repair added 10 buffers. The detailed router ended
with no violation, and the stage took 22 minutes. ``make signoff`` ran from
a clean checkout at the ECO commit, with run 13's build folder. Stages
whose inputs had not changed were kept.

.. list-table::
   :header-rows: 1

   * - Sign-off item
     - Run 13
     - Run 13a
   * - Setup, slow corner (ns)
     - -0.567, 67 endpoints
     - -0.046, 11 endpoints
   * - Hold, fast corner (ns)
     - -0.013, 1 endpoint
     - passes
   * - Clock-pin slew, typical (ps)
     - 379.9, 5 pins
     - passes
   * - SRAM data output capacitance (fF)
     - 64.07, 1 pin
     - 64.32, 1 pin

Before routing, the stage's repair had reached +0.006 ns. A second round on
run 13a's result reached +0.007 ns before routing and -0.047 ns after it, so
another round does not converge. Run 13b therefore repairs setup to 0.1 ns
of slack. The SRAM pin step buffers only pins that are over their limit in
the stage's own timing. That timing leaves out the antenna diodes, which
sign-off counts, so one data output stays 0.5% over.

Run 13b: setup margin in the ECO
--------------------------------

With the 0.1 ns margin, the stage's repair reached +0.093 ns before routing
and -0.021 ns after it. ``make signoff NUM_CORES=7`` ran from a clean
checkout at that commit, again with run 13's build folder. The default of
eight threads may give slightly different routes.

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.020638 ns, u_frame_buffer/starving[1]$_SDFF_PP0_/Q
        to u_core_regs/state[1]$_SDFFE_PN0P_/D; 2 of 16221 endpoints miss, by 0.02066 ns in all
   fail capacitance/func/slow_1p08V_125C: u_state_bank0/u_sram/u_macro/A_DOUT[2] 64.32 fF (at most 64)

The last setup path runs through 22 gates in one cycle. It starts at the
frame buffer's port arbitration, goes through SEL's slot check and the frame
buffer's grant, and ends at the register port's grant input, which moves
``core_regs`` from ``BANK_REQUEST`` on. Registering that grant in
``core_regs`` would take the path apart, and the report above is the reason
for that change after the freeze. The capacitance miss needs the ECO's SRAM
pin step to count the diodes, or to buffer pins within a few percent of
their limit.

The whole run passed DRC, LVS, antennas, routing, the ``rtl`` comparison,
equivalence, crossings, the gate-level runs, hold at every corner, clock
slew, power, IR drop (0.09% on VDD and 0.19% on VSS) and the grid. Its
verdict was SIGNOFF FAIL. Apart from the two misses above, it failed only on
run 12's rows, which were still in its pending list. Our own scripts all
passed:

- ``scan_shift_sim``: 9 chains and 7,685 scan flops;
- ``xprop_sim``: the 8 control outputs known after reset in both netlists;
- ``check_targets``: hold buffers 4.09% of cell area (2,544), nothing on
  TopMetal2;
- ``regfile_report``: worst setup slack +0.117 ns (write port 1) and worst
  hold slack +0.176 ns (read port 0 data, fast corner). The layout area is
  269,464 um2 against the synthesized 227,116 um2.

.. list-table::
   :header-rows: 1

   * -
     - Run 13
     - Run 13a
     - Run 13b
     - Run 13c
   * - Setup, slow corner (ns)
     - -0.567
     - -0.046
     - -0.021
     - +0.028
   * - Failing setup endpoints
     - 67
     - 11
     - 2
     - 0
   * - Hold, worst corner (ns)
     - -0.013
     - +0.052
     - +0.052
     - +0.052
   * - Clock-pin slew over 150 ps
     - 5 pins
     - none
     - none
     - none
   * - SRAM pins over capacitance
     - 1
     - 1
     - 1
     - 1
   * - Cells / area (um2)
     - 47,687 / 1,014,001
     - 47,714 / 1,014,997
     - 47,714 / 1,015,003
     - 47,714 / 1,015,066

Run 13c: setup margin of 0.2 ns
--------------------------------

Run 13b's repairs lost 0.11 ns once routed, so run 13c repairs setup to
0.2 ns of slack. ``make signoff NUM_CORES=8`` ran from a clean checkout at
that commit, again with run 13's build folder. The stage resized 38 cells,
swapped 14 pins and added 10 hold buffers and 17 clock buffers. Its repair
reached +0.183 ns before routing and +0.028 ns after it. Sign-off agreed:

.. code-block:: text

   pass setup/func/slow_1p08V_125C: 0.028496 ns (at least 0), u_frame_buffer/starving[1]$_SDFF_PP0_/Q
        to u_core_regs/state[1]$_SDFFE_PN0P_/D
   pass hold/func/fast_1p32V_m40C: 0.05231 ns (at least 0), u_frame_buffer/access_data[42]$_SDFFCE_PP0P_/Q
        to u_frame_buffer/u_sram/u_macro/A_DIN[42]
   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst u_state_bank0/u_sram/u_macro/A_DOUT[2] 64.34 fF (at most 64)

The SRAM data output is the only miss left, and ``signoff/pending`` lists
it. The run's verdict was SIGNOFF FAIL because its pending list still held
run 13b's setup row, which nothing failed under. DRC, LVS, the ``rtl``
comparison and every other check passed. Our own scripts passed too: scan
shift through 9 chains, the four-state run, hold buffers at 4.09% of cell
area, and the register-file report. That report's worst setup slack is
+0.165 ns (write port 1) and its worst hold slack +0.177 ns (read port 0
data, fast corner).
``runs/signoff.csv`` was written from this layout by ``signoff run --only
bench,size,placement,routing,power,slack,exceptions --record``.

The setup path above keeps 28 ps. Registering the grant in ``core_regs``
would give it a cycle, should later changes take those picoseconds.

Not done in these runs:

- a run whose every stage was built at the ECO commits;
- the regfile estimate was set to the freeze netlist's 227,116 um2 after
  run 13b, so run 13b's report used run 12's 228,564 um2 and run 13c's the
  new figure.
