# Galium-VDSP

Galium-VDSP is the multithreaded vector DSP of a hearing-aid audio processor. Eight hardware
threads, one per filterbank band, share a four-lane pipeline of 16 x 16 multiplies with 40-bit
accumulation. They run the band filters between an analysis and a synthesis filterbank, with
coefficients and delay lines in single-port SRAMs. The block is a flat hard macro on IHP SG13G2
with a 137 MHz (7.30 ns) core clock and six SRAMs.

![Placed layout](runs/layout.png)

**The design is not signed off.** Run 12 reached GDS, and the whole sign-off run on it gave
SIGNOFF FAIL. DRC, LVS, routing, antennas, equivalence, crossings, the gate-level runs, power, IR
drop and the grid pass. Setup (-1.098 ns, slow corner), hold at the port input registers
(-0.132 ns, fast corner), clock-pin slew at three pins, SRAM pin slew and capacitance, and the
RTL-to-layout comparison miss. Each miss is listed with its figure in signoff/pending, and
runs/run12_route.rst gives the causes. The design also places at about 41,600 cells, and about
47,300 after the clock tree and repair, against the requirement's 31,000 (runs/run07_synthesis.rst).

## Targets and results

| Item | Target | Result | Run |
|---|---|---|---|
| clk_core setup, slow corner | 7.30 ns, 5% OCV, 220 ps | -1.098 ns signed off after routing (-0.01 ns placed) | run 12 sign-off |
| Issue rate, six or more threads ready | at least 800 per mille | 999 | bench `workload` |
| Frame set, 8 bands x 32 taps | at most 1,400 cycles | 1,175 | bench `workload` |
| Starting utilization | 52% | 52.00% | CI flow run 12, floorplan check |
| Placed cells | about 31,000 | 41,566 after placement (39,593 synthesized); 49,520 after the tree and hold repair | CI flow run 12; run 11 |
| Hold, slow and fast | 50 ps uncertainty | -0.089 ns slow, -0.132 ns fast | run 12 sign-off |
| Hold buffers | under 8% of cell area | 4.0% (2,496 buffers) | run 12, check_targets |
| Port budgets | 2.9, 3.65 and 20 ns | in the SDC; the early check passes | CI early check |
| Static IR drop | 3% per rail | passes (ir check) | run 12 sign-off |
| Register-file read | one cycle with write-through | one cycle by design; placed setup slack 0.72 ns (estimate) | regfile report on placement |
| Operand read to writeback | at most 6 cycles | 5 cycles by design | specification |
| Line and branch coverage | 90% each | 100% and 100% | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | `signoff --only mutants` |

The bench figures come from the sign-off command's bench check on the RTL (`make function`).

## Using the repository

The test command, run by CI, is:

    make ci

It runs the model's self-test, checks that the committed test cases are what the generator
writes, runs the sign-off command's lock, design, bench, coverage and mutant checks, takes the
flow through global and detailed placement, checks the floorplan, and runs the sign-off
command's early check on the placed database. `make signoff` rebuilds every stage to GDS and runs
the whole sign-off and the project's own checks; it takes hours.

The project needs the tools installed on this machine: Yosys with read_slang, OpenROAD and
OpenSTA, OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Icarus Verilog, KLayout with its
Python module (`$PYTHON_EXE`), Python 3, the IHP SG13G2 kit in `$PDK_ROOT`, and the `signoff`
command, which is the project's sign-off. Only a SIGNOFF PASS from that command counts as signed
off.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| model/ | reference model and test-case generator |
| tests/cases/ | test cases written by the generator |
| constraints/ | SDC for the functional and scan shift modes |
| flow/ | flow settings and the project's Tcl stages |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface specification, design review |
| runs/ | run table and run records |
