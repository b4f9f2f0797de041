# Galium-VDSP

Galium-VDSP is the multithreaded vector DSP of a hearing-aid audio processor. Six hardware
threads (`THREADS` = 6), one per filterbank band, share a four-lane pipeline of 16 x 16
multiplies with 40-bit accumulation. They run the band filters between an analysis and a
synthesis filterbank, with coefficients and delay lines in single-port SRAMs. The block is a
flat hard macro on IHP SG13G2 with a 137 MHz (7.30 ns) core clock and six SRAMs.

![Placed layout](runs/layout.png)

**Both releases are signed off.** Run 17 built everything from an empty build folder at one
commit, fae965a, with the targets of `make signoff`. Release 1.0 gave SIGNOFF PASS at the level `galium_vdsp`
again, and release 1.1, the same database with a discarded-frame counter added by an ECO, gave
SIGNOFF PASS at the level `galium_vdsp-discard`. The project's scripts passed for both: the
scan shift through all nine chains, the four-state runs, the targets and the register-file
report. The list of pending items is empty. At `THREADS` = 6, the smallest accepted value,
sign-off counts 29,260 logic cells without buffers and ties, against the requirement's about
31,000 placed cells. With the clock tree, the repair buffers and the ties, 41,387 cells are
placed in release 1.0 (the specification's Size section gives the parts), and the ECO adds 249.

Known weaknesses that do not fail a check: three of the 30 drawn mutants survive release 1.0's
bench and two survive release 1.1's, because each changes only which memory slots are used and
no value at the ports (integration notes, Known limits of the release). Release 1.1's RTL
asserts the memory access rules that they break, but the mutant check runs without assertions.
The register port's repeated access across its crossing is guarded by an RTL assertion only
(design review S6).

## Targets and results

Both columns come from run 17 (runs/run17_clean.rst): a clone of commit fae965a with an empty
build folder, not advanced on the way. It began as `make -j2 signoff`, which stopped in release
1.0's finish step (see below), and went on in the same folder with `make final`, then `make
signoff-release` beside `make discard-final signoff-discard`. Release 1.0's figures equal run
15's, whose record is in runs/run14_threads6.rst. The bench figures come from the sign-off
command's bench check on each release's RTL.

| Item | Target | Release 1.0 | Release 1.1 |
|---|---|---|---|
| clk_core setup, slow corner | 7.30 ns, 5% OCV, 220 ps | +0.214 ns worst slack (+0.132 ns on the routed database before the ECO) | +0.224 ns |
| Hold, slow and fast | 50 ps uncertainty | +0.044 ns (fast corner) | +0.045 ns (fast corner) |
| Issue rate, six or more threads ready | at least 800 per mille | 999 | 999 |
| Frame set, 6 bands x 32 taps | at most 1,400 cycles | 900 | 900 |
| Starting utilization | 52% | 51.99% (check_targets) | unchanged, fixed at the freeze |
| Placed cells | about 31,000 | 29,260 by sign-off's count (buffers and ties aside), 41,387 placed in all; 34,982 synthesized | 249 cells added, none removed, moved or resized; 35,221 synthesized |
| Hold buffers | under 8% of cell area | 4.54% (2,460 buffers, check_targets) | 4.52% (the same buffers) |
| Port budgets | 2.9, 3.65 and 20 ns | in the SDC; the sign-off checks sdc and constrained pass | as release 1.0 |
| Static IR drop | 3% per rail | 0.11% on VDD, 0.08% on VSS, fed at the TopMetal1 supply pins | 0.11% on VDD, 0.08% on VSS |
| Register-file read | one cycle with write-through | one cycle by design; worst setup slack +0.702 ns, worst hold +0.175 ns (register-file report) | worst setup slack +0.702 ns, worst hold +0.177 ns (register-file report) |
| Operand read to writeback | at most 6 cycles | 5 cycles by design (specification) | unchanged |
| Line and branch coverage | 90% each | 100% and 100% | 100% and 100% |
| Mutants caught | 26 of 30, 14 of 20 control | 28 of 30, 19 of 20 control | 29 of 30, 19 of 20 control |
| Size of the change | own targets of the ECO | | 249 cells added (at most 300), 787 nets rerouted (at most 1,000) |

## RTL freeze

The RTL is frozen at commit 6a4a937, at `THREADS` = 6. Its synthesized cell area is 648,026 um2
(34,982 cells) and the six SRAMs take 515,391 um2. At 52% starting utilization in a 3:2
rectangle that gives a core of 1,838.40 x 1,217.16 um and an outline of 1,858.56 x 1,239.84 um, with the margins given
in the specification's Floorplan section. The previous freeze, at `THREADS` = 8 (commit d6aaeaa),
had 742,583 um2 of cells and an outline of 1,930.56 x 1,288.98 um. Since release 1.0 (commit
41ee201), rtl/, tb/, the constraints and the flow's stages have not changed, only the scripts
that write the views. Release 1.1's RTL and bench changes are patches in eco/.

## Release 1.1

Release 1.1 adds `EVENT_FRAME_DISCARDED` at 0x010C, a count of every input frame that the block
discards (bands 6 to 15, a disabled thread, TLAST on a beat other than the fourth), so that
firmware can tell a misconfigured filterbank from a quiet one. `ID` reads 0x47560206, with the
revision in bits 15:8. The interface specification gives the register and its rules. The
change is a functional ECO on release 1.0's signed-off database:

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

## Releases

| Release | Commit | Sign-off | Views |
|---|---|---|---|
| 1.0 | 41ee201, rebuilt unchanged at fae965a | SIGNOFF PASS `galium_vdsp` (runs 15 and 17) | `make views`, build/views/ |
| 1.1 | fae965a | SIGNOFF PASS `galium_vdsp-discard` (run 17) | `make views-discard`, build/views_discard/ |

Release notes 1.1 (commit fae965a): the discarded-frame counter and `ID` revision 2 above;
assertions of the memory access rules in the RTL; a conflict-run check that kills one more
mutant; a pin-access trial of the LEF in `make check-views`; the Liberty area is the
outline's. Both verdicts come from run 17, and every project script passed for both
releases. `make check-views` and `make check-views-discard` passed on run 17's databases
(the LEF routed in the test die with no violation, every Liberty within 6.4 ps of flat timing
and its area equal to the outline). signoff/pending is empty. Later commits change only the README, the
documents and the run records.

Release 1.0 (commit 41ee201) is unchanged. Run 17 rebuilt it at fae965a with the same
figures, and its views passed the new read-back there.

## Using the repository

The test command, run by CI, is:

    make ci

It runs the model's self-test, checks that the committed test cases are what the generator
writes, runs the sign-off command's lock, design, bench, coverage and mutant checks on the RTL,
takes the flow through global and detailed placement, checks the floorplan, and runs the
sign-off command's early check on the placed database.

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
