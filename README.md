# Galium-VDSP

Galium-VDSP is the multithreaded vector DSP of a hearing-aid audio processor. Eight hardware
threads, one per filterbank band, share a four-lane pipeline of 16 x 16 multiplies with 40-bit
accumulation. The block is a flat hard macro on IHP SG13G2 at 137 MHz (7.30 ns) with six
single-port SRAMs.

The design is not signed off yet.

## Targets and results

| Item | Target | Result | Run |
|---|---|---|---|
| clk_core setup, slow corner | 7.30 ns, 5% OCV, 220 ps uncertainty | not measured yet | |

## Using the repository

The test command, run by CI, is:

    make ci

It needs the installed tools of this machine: Yosys with read_slang, OpenROAD and OpenSTA,
OpenROAD-flow-scripts in `$FLOW_HOME`, Verilator 5, Icarus Verilog, Python 3, the IHP SG13G2
kit in `$PDK_ROOT`, and the `signoff` command, which is the project's sign-off.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module per file |
| tb/ | top-level testbench |
| model/ | reference model and test-case generator |
| tests/cases/ | generated test cases |
| constraints/ | SDC by mode |
| flow/ | flow settings and the project's Tcl stages |
| scripts/ | own checks |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface specification, design review |
| runs/ | run table and run records |
