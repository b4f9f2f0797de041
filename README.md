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

The figures come from run 31, `make signoff` on a clean clone of commit 9e98786 with an empty
build folder (run record "Run 31: the port-branch sizing kept under the clock slew bar, signed
off from a clean clone"), unless the row says otherwise.

| Item | Target | `galium_vdsp8`, run 31 |
|---|---|---|
| Power, whole workload run | at most 24.0 mW | 18.93 mW (sign-off, typical corner) |
| Power, frame-set window and idle | reported | 62.31 and 17.08 mW (own estimate) |
| clk_core setup, slow corner | 7.30 ns, 5% OCV, 220 ps | +0.237 ns |
| Hold, slow and fast | 50 ps uncertainty | +0.058 ns (fast) |
| Issue rate, six or more threads ready | at least 800 per mille | 999 |
| Frame set, 8 bands x 32 taps | at most 1,400 cycles | 1,175 |
| Starting utilization | 52% | 51.99%, die 1,923.36 x 1,281.42 um (2,464,632 um2, goal at most 2,464,700) |
| Placed cells | about 31,000 | 46,358 at sign-off; 38,276 synthesized |
| Hold buffers | under 8% of cell area | 3.80% |
| Port budgets | 2.9, 3.65 and 20 ns | met in both modes at every corner |
| Port-register clock arrival | within 0.5 ns of the mean of all flip-flops | 0.193 ns (slow) |
| Clock slew at every tree pin | 150 ps typical, 230 ps slow | 115.5 and 149.1 ps |
| Static IR drop | 3% per rail | 0.084% VDD, 0.052% VSS |
| Register-file read | one cycle with write-through | worst read setup +0.676 ns (select, port 0) |
| Operand read to writeback | at most 6 cycles | 5 cycles by design |
| Line and branch coverage | 90% each | 100% and 100% |
| Mutants caught | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 |

## Status

**`galium_vdsp8` is signed off.** Run 31 cloned commit 9e98786 into an empty checkout with an
empty build folder and ran `make signoff NUM_CORES=8 SIGNOFF_ARGS=--record` there. The flow took
3 h 01 min to GDS, and the sign-off command gave SIGNOFF PASS with 29 checks passed and frozen,
rebuilt, levels, faults and record not applicable (the run wrote its figures to runs/signoff.csv
instead of comparing them). The scan shift, four-state, targets, register-file, clock-tree and
power scripts passed, and `make signoff` exited 0. `make views` and `make check-views` ran on
run 31's final database and passed.

The state banks stand 2.18 um apart (the specification, Floorplan). Sign-off's drc counts no
marker that lies between two of the kit's macros, so a spacing fault between macros cannot fail
it. signoff/pending lists that as a `tool:` row, and the floorplan check (`make check-floorplan`,
part of `make ci`) stands in: it fails unless every pair of macros stands at least 1.80 um apart.
The kit's deck run on run 31's GDS itself, SRAM layouts included, finds only the SRAMs' own
off-grid Metal1 pin shapes (integration notes, Known limits).

### RTL freeze

The derivative's RTL froze at commit 4835a31 with `THREADS` = 8, at 38,347 synthesized cells,
730,022 um2 of standard cells and 515,391 um2 of SRAMs. At 52% in a 3:2 die that made a core of
1,903.20 x 1,258.74 um and a die of 1,923.36 x 1,281.42 um (2,464,632 um2), which the flow keeps
and the locked limits hold as a die-area goal. The specification's Floorplan section derives it.
The register-port repair (commit 65f3625) is the one RTL change since the freeze, and runs 29
to 31 laid it out again at the same outline.

Its 46,358 placed cells are 50% over the requirement's size of about 31,000 placed cells. The
specification's Size section gives the parts. Known weaknesses that do not fail a check, three
surviving mutants among them, are listed in the integration notes, Known limits.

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
check on the placed database. The function checks and the flow run side by side. It passed in
20.1 minutes at eight threads on a clean clone of commit ae695db with an empty HOME, while
`make views` shared the machine.

`make signoff` builds the design to GDS, its ECO stage on the routed database included, and then
runs the whole sign-off and the project's own checks: the scan shift, the four-state runs, the
targets, the register-file report (build/own/regfile_report.rst), the clock tree (slew at every
tree pin, build/own/clock_tree.rst) and the frame-set window's power (build/own/power/). After a
change that moves the recorded figures, `make signoff SIGNOFF_ARGS=--record` writes them to
runs/signoff.csv. `make views` writes the hand-off views into build/views/ (GDS, abstract LEF, Liberty at the slow and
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
