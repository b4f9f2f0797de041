# Galium-VDSP

Galium-VDSP is the multithreaded vector DSP of a hearing-aid audio processor. Eight hardware
threads, one per filterbank band, share a four-lane pipeline of 16 x 16 multiplies with 40-bit
accumulation. They run the band filters between an analysis and a synthesis filterbank, with
coefficients and delay lines in single-port SRAMs. The block is a flat hard macro on IHP SG13G2
with a 137 MHz (7.30 ns) core clock and six SRAMs.

![Placed layout](runs/layout.png)

**The design is not signed off.** Run 13c (RTL freeze, routed, with the ECO stage) reached GDS,
and its whole sign-off run left one miss. One SRAM data output is at 64.34 fF against its 64 fF,
with its antenna diode counted. Setup (+0.028 ns at the slow corner), hold, clock-pin slew, the
RTL-to-layout comparison, DRC, LVS, routing, antennas, equivalence, crossings, the gate-level
runs, power, IR drop, the grid and the project's own scripts pass. The run's verdict was SIGNOFF
FAIL only because its pending list still held a setup row that nothing failed under. The miss is listed
with its figure in signoff/pending, and the run 13 record in runs/ gives its cause. The design also
places at about 41,900 cells, and about 47,700 after the clock tree and repair, against the
requirement's 31,000 (run 7's record in runs/).

## Targets and results

| Item | Target | Result | Run |
|---|---|---|---|
| clk_core setup, slow corner | 7.30 ns, 5% OCV, 220 ps | +0.028 ns signed off after routing and the ECO (0.00 ns placed) | run 13c sign-off |
| Issue rate, six or more threads ready | at least 800 per mille | 999 | bench `workload` |
| Frame set, 8 bands x 32 taps | at most 1,400 cycles | 1,175 | bench `workload` |
| Starting utilization | 52% | 52.00% | run 13, check_targets |
| Placed cells | about 31,000 | 41,947 after placement (39,951 synthesized); 47,714 after the tree, repair and the ECO | run 13, run 13c |
| Hold, slow and fast | 50 ps uncertainty | passes at every corner, worst +0.052 ns | run 13c sign-off |
| Hold buffers | under 8% of cell area | 4.09% (2,544 buffers) | run 13c, check_targets |
| Port budgets | 2.9, 3.65 and 20 ns | in the SDC; sdc and constrained pass | run 13c sign-off |
| Static IR drop | 3% per rail | 0.09% on VDD, 0.19% on VSS, fed at the TopMetal1 supply pins | run 13c sign-off |
| Register-file read | one cycle with write-through | one cycle by design; worst setup slack +0.165 ns (write port 1), worst hold +0.177 ns | run 13c regfile report |
| Operand read to writeback | at most 6 cycles | 5 cycles by design | specification |
| Line and branch coverage | 90% each | 100% and 100% | `signoff --only coverage` |
| Mutants caught | 26 of 30, 14 of 20 control | 30 of 30, 20 of 20 | `signoff --only mutants` |

The bench figures come from the sign-off command's bench check on the RTL (`make function`).

## RTL freeze

The RTL is frozen at commit d6aaeaa, at `THREADS` = 8. Its synthesized cell area is 742,583 um2
(39,951 cells) and the six SRAMs take 515,391 um2. At 52% starting utilization in a 3:2 rectangle
that gives a core of 1,910.40 x 1,266.30 um and an outline of 1,930.56 x 1,288.98 um, with the
margins given in the specification's Floorplan section. Later RTL changes need a reason from a
report, a review or a failing test.

## Using the repository

The test command, run by CI, is:

    make ci

It runs the model's self-test, checks that the committed test cases are what the generator
writes, runs the sign-off command's lock, design, bench, coverage and mutant checks, takes the
flow through global and detailed placement, checks the floorplan, and runs the sign-off
command's early check on the placed database. `make signoff` rebuilds every stage to GDS, the
ECO stage on the routed database included, and runs the whole sign-off and the project's own
checks. It takes about two and a half hours on eight threads.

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
