# Galium-VDSP

Galium-VDSP is the multithreaded vector DSP of a hearing-aid audio processor. The design in this
tree is `galium_vdsp8`, in which eight hardware threads (`THREADS` = 8), one per filterbank band,
share a four-lane pipeline of 16 x 16 multiplies with 40-bit accumulation. They run the band
filters between an analysis and a synthesis filterbank, with coefficients and delay lines in
single-port SRAMs. The block is a flat hard macro on IHP SG13G2 with a 137 MHz (7.30 ns) core
clock and six SRAMs. It is the eight-thread derivative of releases 1.0 to 1.2, which ran the same
RTL at six threads.

![Placed layout, clock gates marked in black](runs/layout.png)

## Targets and results

The figures come from run 26, the derivative's trial and first full pass: the trial synthesis,
the floorplan derived from it and the placed database, timed with ideal clocks. The model's
figures are those that `model/galium_model.py` prints at eight threads.

| Item | Target | `galium_vdsp8` |
|---|---|---|
| Power, whole workload run | at most 24.0 mW | |
| Power, frame-set window | reported | |
| clk_core setup, slow corner | 7.30 ns, 5% OCV, 220 ps | +0.03 ns placed, ideal clocks |
| Hold, slow and fast | 50 ps uncertainty | |
| Issue rate, six or more threads ready | at least 800 per mille | model 999 |
| Frame set, 8 bands x 32 taps | at most 1,400 cycles | model 1,165 to 1,173 |
| Starting utilization | 52% | 51.99%, die 1,923.36 x 1,281.42 um |
| Placed cells | about 31,000 | 40,115 placed; 38,347 synthesized |
| Hold buffers | under 8% of cell area | |
| Port budgets | 2.9, 3.65 and 20 ns | in the SDC; sdc and constrained pass (early check) |
| Port-register clock arrival | within 0.5 ns of the mean of all flip-flops | |
| Static IR drop | 3% per rail | |
| Register-file read | one cycle with write-through | not among the worst placed paths |
| Operand read to writeback | at most 6 cycles | 5 cycles by design |
| Line and branch coverage | 90% each | |
| Mutants caught | 26 of 30, 14 of 20 control | |

## Status

**`galium_vdsp8` is not signed off.** Run 26 synthesized it at eight threads, derived its outline
at 52% in a 3:2 rectangle and placed it. The worst placed setup slack is +0.03 ns, and neither
the register-file read nor the issue select is among the worst paths, so the trial called for no
RTL change. Sign-off's early check passed on the placed database. The routed, power and
sign-off figures of the table come from the same run's full pass to GDS. The RTL freeze then
fixes the outline, which joins the locked limits in signoff/galium_vdsp8.limits.toml, and closure
to SIGNOFF PASS follows it.

Its 40,115 placed cells are 29% over the requirement's size of about 31,000 placed cells, against
17% for the six-thread freeze (36,239 in run 15). The specification's Size section gives the
parts. Known weaknesses that do not fail a check are listed in the integration notes, Known
limits.

## Earlier releases

Releases 1.0 to 1.2 are six-thread blocks (`galium_vdsp`, outline 1,858.56 x 1,239.84 um), signed
off at their commits. They are not signed off again in this tree.

| Release | Commit | Content | Sign-off | Build at that commit |
|---|---|---|---|---|
| 1.0 | 41ee201, rebuilt unchanged at fae965a | first release, `ID` 0x47560106 | SIGNOFF PASS `galium_vdsp` (runs 15 and 17) | `make signoff`, `make views` |
| 1.1 | fae965a | `EVENT_FRAME_DISCARDED` as a functional ECO on 1.0, `ID` 0x47560206 | SIGNOFF PASS `galium_vdsp-discard` (run 17) | `make signoff`, `make views-discard` |
| 1.2 | 5f2cc31 | 1.1's function with 36 more clock gates, 17.59 mW against 33.90 mW, drops in at 1.1's place | SIGNOFF PASS `galium_vdsp` (run 25) | `make signoff`, `make views` |

A release is built in its own worktree under build/, with its own build folder:

    make release-tree RELEASE_COMMIT=5f2cc31
    make -C build/release-5f2cc31 signoff

At fae965a, `make signoff` builds and signs off both releases 1.0 and 1.1. At 5f2cc31 it also
builds release 1.0's floorplan from fae965a, which is the start of release 1.2's `[frozen]`
check. A clean `make -j2 signoff` of release 1.2 took 112 to 114 minutes, DRC 38 to 40 of them
(runs 24 and 25). The README at each commit gives that release's results.

## Using the repository

The test command, run by CI, is:

    make ci

It runs the model's self-test, checks that the committed test cases are what the generator
writes, runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL,
takes the flow through placement, checks the floorplan, and runs the sign-off command's early
check on the placed database. Its time on the derivative has not been measured yet.

`make signoff` builds the design to GDS, its ECO stage on the routed database included, and then
runs the whole sign-off and the project's own checks: the scan shift, the four-state runs, the
targets, the register-file report (build/own/regfile_report.rst), the clock tree (slew at every
tree pin, build/own/clock_tree.rst) and the frame-set window's power (build/own/power/). `make
views` writes the hand-off views into build/views/ (GDS, abstract LEF, Liberty at the slow and
fast corners, the netlist with and without supply pins, SPEF at both corners and the SDC of both
modes), and `make check-views` reads them back against the layout and flat timing and routes
every LEF pin in a test die. The integration notes give what each view holds and what the timing
models leave out.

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
| flow/ | flow settings, the project's Tcl stages and the hand-off views |
| scripts/ | the project's own checks |
| signoff/ | sign-off configuration, locked limits and pending items |
| doc/ | specification, interface specification, design review, integration notes |
| runs/ | run table and run records |
