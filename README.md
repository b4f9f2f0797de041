# Galium-VDSP

Galium-VDSP is the multithreaded vector DSP of a hearing-aid audio processor. Six hardware
threads (`THREADS` = 6), one per filterbank band, share a four-lane pipeline of 16 x 16
multiplies with 40-bit accumulation. They run the band filters between an analysis and a
synthesis filterbank, with coefficients and delay lines in single-port SRAMs. The block is a
flat hard macro on IHP SG13G2 with a 137 MHz (7.30 ns) core clock and six SRAMs.

![Placed layout of release 1.2, clock gates marked in black](runs/layout.png)

**Releases 1.0, 1.1 and 1.2 are signed off.** Run 17 built releases 1.0 and 1.1 from an empty
build folder at commit fae965a and gave SIGNOFF PASS at `galium_vdsp` and
`galium_vdsp-discard`. The tree holds release 1.2, a new implementation of release 1.1's
function that stops the clock of idle registers. Run 25 built it from an empty build folder at
commit 5f2cc31 with `make -j2 signoff` and gave SIGNOFF PASS, and every project script passed.
Release 1.2 draws 17.59 mW over the workload run at sign-off, against 33.90 mW for release 1.1
and the target of 24.0 mW, and 56.6 mW in the frame sets against 67.8 mW. Its port registers'
clock arrives within 0.06 ns of release 1.1's at the slow and fast corners, and it keeps release
1.1's pins and outline, so it drops in at release 1.1's place. Its port arcs differ from release
1.1's with the data paths inside the block, within the port budgets, so the chip's paths to it
must be timed again with its models (integration notes).

At `THREADS` = 6, the smallest accepted value, sign-off counts 29,260 logic cells in release
1.0 without buffers and ties, against the requirement's about 31,000 placed cells (the
specification's Size section gives the parts).

Known weaknesses that do not fail a check: three of the 30 drawn mutants survive release 1.0's
bench, and in release 1.2 three survive the locked bench (integration notes, Known limits of
the release). The register port's repeated access across its crossing is guarded by an RTL
assertion only (design review S6).

## Targets and results

Releases 1.0 and 1.1 come from run 17 (runs/run17_clean.rst), a clone of commit fae965a with an
empty build folder, and release 1.2 from run 25 (runs/run22_release12.rst), a clone of commit
5f2cc31 with an empty build folder. The bench figures come from the sign-off command's bench
check on each release's RTL.

| Item | Target | Release 1.0 | Release 1.1 | Release 1.2 |
|---|---|---|---|---|
| Power, whole workload run | at most 24.0 mW (release 1.2) | 33.54 mW | 33.90 mW | 17.59 mW |
| Power, frame-set window | no more than release 1.1 | | 67.78 mW (own estimate) | 56.61 mW (own estimate) |
| clk_core setup, slow corner | 7.30 ns, 5% OCV, 220 ps | +0.214 ns | +0.224 ns | +0.210 ns |
| Hold, slow and fast | 50 ps uncertainty | +0.044 ns (fast corner) | +0.045 ns (fast corner) | +0.048 ns (fast corner) |
| Issue rate, six or more threads ready | at least 800 per mille | 999 | 999 | 999 |
| Frame set, 6 bands x 32 taps | at most 1,400 cycles | 900 | 900 | 900 |
| Starting utilization | 52% | 51.99% (check_targets) | fixed at the freeze | fixed at the freeze; release 1.2's synthesis fills 51.5% |
| Placed cells | about 31,000 | 29,260 by sign-off's count, 41,387 placed in all; 34,982 synthesized | 249 cells added; 35,221 synthesized | 28,672 by sign-off's count, 41,255 placed in all; 34,329 synthesized |
| Hold buffers | under 8% of cell area | 4.54% | 4.52% | 4.37% |
| Port budgets | 2.9, 3.65 and 20 ns | in the SDC; sdc and constrained pass | as release 1.0 | as release 1.0 |
| Port-register clock arrival | within 0.1 ns of release 1.1's (release 1.2) | | 2.37, 2.37, 2.31 ns at slow | 2.38, 2.42, 2.33 ns at slow, 0.056 ns from release 1.1's at most |
| Static IR drop | 3% per rail | 0.11% on VDD, 0.08% on VSS | 0.11%, 0.08% | 0.05% on VDD, 0.09% on VSS |
| Register-file read | one cycle with write-through | worst setup +0.702 ns, hold +0.175 ns | +0.702 ns, +0.177 ns | +0.209 ns, +0.223 ns |
| Operand read to writeback | at most 6 cycles | 5 cycles by design | unchanged | unchanged |
| Line and branch coverage | 90% each | 100% and 100% | 100% and 100% | 100% and 100% |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 | 29 of 30, 19 of 20 | 29 of 30, 18 of 20 |

## RTL freeze

The RTL is frozen at commit 6a4a937, at `THREADS` = 6. Its synthesized cell area is 648,026 um2
(34,982 cells) and the six SRAMs take 515,391 um2. At 52% starting utilization in a 3:2
rectangle that gives a core of 1,838.40 x 1,217.16 um and an outline of 1,858.56 x 1,239.84 um, with the margins given
in the specification's Floorplan section. The previous freeze, at `THREADS` = 8 (commit d6aaeaa),
had 742,583 um2 of cells and an outline of 1,930.56 x 1,288.98 um. Releases 1.1 and 1.2 keep
that outline: flow/floorplan_size.tcl now sets it, and a release's own synthesis only changes
its utilization (51.5% for release 1.2).

Release 1.2's RTL froze at commit 87c7468, the last change to rtl/, once the register gates
were in: 34,329 synthesized cells, and in run 25 17.59 mW, setup +0.210 ns and hold +0.048 ns
at sign-off.

## Release 1.1

Release 1.1 adds `EVENT_FRAME_DISCARDED` at 0x010C, a count of every input frame that the block
discards (bands 6 to 15, a disabled thread, TLAST on a beat other than the fourth), so that
firmware can tell a misconfigured filterbank from a quiet one. `ID` reads 0x47560206, with the
revision in bits 15:8. The interface specification gives the register and its rules. The
change is a functional ECO on release 1.0's signed-off database. At release 1.1's commit
fae965a:

- eco/discard_counter.patch and eco/memory_access_assertions.patch change a copy of the RTL
  (the counter, its event flop, its register select, the ID and an assertion for each memory
  access rule), and the two bench patches add the checks to the existing runs. `make
  discard-source` applies them under build/discard/, and the unchanged synthesis stage
  synthesizes that copy for the equivalence checks.
- eco/discard.tcl adds 249 cells to release 1.0's final database, moves or removes none,
  reroutes only the nets that changed, and writes the database of the flow variant `discard`.
  runs/run16_discard_eco.rst records it, and runs/layout_discard.png marks the added cells.
- signoff/galium_vdsp-discard.toml signs it off with the same locked limits, a `[frozen]`
  table (release 1.0's pins, pin order, outline and placement kept) and targets for the size
  of the change.

From release 1.2 on, both patches are part of rtl/ and tb/, and the ECO stage, its patches
and its configuration are left in release 1.1's commit.

## Release 1.2

Release 1.2 has release 1.1's function and register map (`ID` stays 0x47560206) and a new
implementation that stops the clock of idle registers, so that it draws at most 24.0 mW on the
workload run. The run is about 97% idle (runs/run17_power_baseline.rst), and in release 1.1 the
free-running part of the clock tree and 2,439 registers clocked every cycle drew 31 of its
33.9 mW. Release 1.2 puts 1,775 more registers behind 36 new clock gates, each opened by the
register group's own load condition: the stream and load FIFOs and write requests, the SRAM read
captures, the event counters and request copy of `core_regs`, and the pointers of decode and
the scheduler (specification, Clock gating). The post-tree steps of the flow buffer the clock
entry, the gate outputs and the registers left alone on the sparse free tree, repeat clock
wires round the macro rows with `buf_16`, and give each port interface's registers a clock
branch of their own. The ECO stage sizes two delay buffers in front of each `clk_core` branch
on the extracted wires, so that the chip keeps its clock balance to the port registers.
Sign-off holds the design to release 1.0's ports, pins, pin order and outline (`[frozen]`,
started from release 1.0's floorplan database) and to `power_mw` at most 24.0, and the project's
scripts hold it to release 1.1's port-register arrival and frame-set power. Runs 18, 20 and 22
record the estimates at the tree stage, the routed results and the release run.

## Releases

| Release | Commit | Sign-off | Views |
|---|---|---|---|
| 1.0 | 41ee201, rebuilt unchanged at fae965a | SIGNOFF PASS `galium_vdsp` (runs 15 and 17) | `make views` at fae965a |
| 1.1 | fae965a | SIGNOFF PASS `galium_vdsp-discard` (run 17) | `make views-discard` at fae965a |
| 1.2 | 5f2cc31 | SIGNOFF PASS `galium_vdsp` (run 25) | `make views` at 5f2cc31 |

Release notes 1.2 (commit 5f2cc31): release 1.1's function and register map with 36 more
clock gates, 17.59 mW on the workload run against 33.90 mW, and the port registers' clock within
0.06 ns of release 1.1's. SIGNOFF PASS from run 25, a clean `make -j2 signoff`, and every project
script passed (scan shift, four-state, targets, register-file report, clock tree and frame-set
window power). `make check-views` passed on run 25's views (every Liberty arc within 4.2 ps of
flat timing). Their `clk_core` clock-tree latency is 1.93 to 3.09 ns at the slow corner against
release 1.1's 1.44 to 2.59 ns, since the gated registers are later. The port arcs move with the
data paths, as the integration notes give. The pending list is empty.

Release notes 1.1 (commit fae965a): the discarded-frame counter and `ID` revision 2 above;
assertions of the memory access rules in the RTL; a conflict-run check that kills one more
mutant; a pin-access trial of the LEF in `make check-views`; the Liberty area is the
outline's. Both verdicts come from run 17, and every project script passed for both
releases. `make check-views` and `make check-views-discard` passed on run 17's databases
(the LEF routed in the test die with no violation, every Liberty within 6.4 ps of flat timing
and its area equal to the outline). Its pending list was empty.

Release 1.0 (commit 41ee201) is unchanged. Run 17 rebuilt it at fae965a with the same
figures, and its views passed the new read-back there.

## Using the repository

The test command, run by CI, is:

    make ci

It runs the model's self-test, checks that the committed test cases are what the generator
writes, runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL,
takes the flow through global and detailed placement, checks the floorplan, and runs the
sign-off command's early check on the placed database. `.ci/run` took 17.6 minutes on a
clean clone of cb4193a with six threads, 11.4 minutes on one of b007a0d and 14.3 minutes on
one of 5f2cc31 with eight, each with an empty HOME.

`make signoff` builds the design in the tree (release 1.2) to GDS, its ECO stage on the routed
database included, and release 1.0's floorplan database from release 1.1's commit, which is the
start of the `[frozen]` check. It then runs the whole sign-off and the project's own checks:
the scan shift, the four-state runs, the targets, the register-file report
(build/own/regfile_report.rst), the clock tree (arrival at the port registers within 0.1 ns of
release 1.1's and clock slew at every tree pin, build/own/clock_tree.rst) and the frame-set
window's power against release 1.1's (build/own/power/). Make runs the flow's steps one at a
time, so `make -j2 signoff` builds the release 1.0 floorplan beside release 1.2's flow.

Releases 1.0 and 1.1 are built from their commit, fae965a, in a worktree under build/release/
with its own build folder: `make releases` builds both final databases there, and `make
signoff-releases` signs both off as run 17 did. `make release-floorplan` builds only release
1.0's floorplan. The step times at eight threads, from the runs that measured them:

| Step | Time | Runs |
|---|---|---|
| Synthesis to the routed database | 43 to 44 minutes | 15, 17 |
| Release 1.0's ECO stage and finish | 18 to 20 minutes | 15, 17 |
| Release 1.1's synthesis, ECO stage and finish | 22 minutes, 16 of them in two detailed routings | 16, 17 |
| Sign-off of one release with the project's scripts | 40 to 45 minutes, DRC 33 to 41 of them; DRC alone took 78 minutes in a clean clone of release 1.0 | 15, 16, 17 |
| Both releases 1.0 and 1.1, sign-offs side by side | 132 minutes | 17 |
| `make signoff` of release 1.0 alone | 229 minutes | a clean clone of release 1.0 |
| `make -j2 signoff` of release 1.2, synthesis to every script | 112 to 114 minutes, DRC 38 to 40 of them | 24, 25 |

DRC takes most of a sign-off, and its time varies most with the machine's load. `make views`
then writes the hand-off views into build/views/ (GDS, abstract LEF, Liberty at the slow and
fast corners, the netlist with and without supply pins, SPEF at both corners and the SDC of
both modes), and `make check-views` reads them back against the layout and flat timing and
routes every LEF pin in a test die. Views and check took about three minutes a release. The
integration notes give what each view holds and what the timing models leave out.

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
