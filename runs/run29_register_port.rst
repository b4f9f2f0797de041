Run 29: the register-port repair, laid out again from the frozen outline
=======================================================================

A core reset could reload the register port's held read data while
``clk_cfg`` was about to capture it. The reset cleared the core's
acknowledge although the ``clk_cfg`` side could already hold it in its
synchronizer, and after the release the core took the request that was still
high as a new one, ran the read again and reloaded ``cross_read_data`` 36.5
to 43.8 ns after the release. Static timing cannot see this, since the
``set_max_delay`` of 7.30 ns bounds only the wire, and a two-state
simulation always sees one whole word.

Commit 65f3625 keeps a raised acknowledge through a core reset until the
synchronized request falls, and the core starts no access while it is high.
The access is then done once: a read that the core had completed returns the
value from before the reset, and one that it had not waits and returns the
value after it. Assertions on both sides check the crossing through the
reset (``acknowledge_held`` and ``read_data_held`` in ``core_regs``,
``read_data_held_to_capture`` in ``cfg_port``).

The RTL changed after its freeze, and no routed database of the freeze was
left on this machine, so the design was laid out again at the frozen outline
(the flow keeps 1,923.36 x 1,281.42 um). Run 29 went from an empty build
folder through every stage at 8 threads, from commit b2f346e for synthesis
to routing and from 31fefa4 for the ECO and finish stages, in 3 h 04 min.

Bench
-----

The ``reset_core`` run now sweeps a core reset of the minimum length over
every ``clk_core`` cycle of a ``THREAD_ENABLE`` read (35 passes at seed 1).
On the RTL before the repair, with the new assertions added, it failed in
the pass of cycle 15 at 143,427 ns (``acknowledge_held``), and at every one
of 13 seeds. Run on past that error, ``read_data_held_to_capture`` failed in
cycles 16 to 18, where the reload fell between the edge that first sampled
the acknowledge and the edge that loads ``cfg_rdata``. Every word at the
port was whole in that simulation, so only the assertions show the fault.
With the repair all twelve runs pass.

The function checks at 65f3625 with the new bench gave 100% of lines and
branches and 29 of 30 and 18 of 20 mutants. The survivors are the three of
run 26 (the request copy's gate enable, the state bank 1 request after its
grant, coefficient bank 1's reservation), now at ``core_regs.sv`` lines 125
and 544 and ``port_arbiter.sv`` line 86.

Layout
------

Synthesis gave 38,276 cells and 730,017 um2 of standard cells (the freeze:
38,347 and 730,022). The tree stage put in 2,365 hold buffers and 2 hold
cells on output paths. Global routing ended without overflow at +0.11 ns
setup and +0.06 ns hold. Detailed routing took 80 minutes to 0 violations,
and one antenna round followed.

The extracted routed database missed timing on a few endpoints::

    Routed database, extracted
      slow: setup -0.542 ns, hold 0.079 ns
      fast: setup 2.689 ns, hold -0.030 ns
      endpoints: 2 miss setup, 4 miss hold

The setup miss was at the enable of register-file row 24's clock gate
(``u_datapath/u_regfile/g_row[24].u_gate/u_cell/GATE``), which the ECO's
setup repair mended by resizing six cells (+0.064 ns). The ECO stage's new
step for slow clock nets found the same kind of wire as run 26's one
clock-slew miss, a repeater chain of the tree stage that crosses the state
banks and is routed round their east end::

    Clock repeater: net20082 at 0.249 ns over 1045 um of wire, repeater at (1220.4, 543.5)
    Slow clock nets: 0 drivers resized, 1 repeaters

``net20082`` runs from ``max_length20082`` at (1165.4, 223.0) in the south
band to ``wire20080`` at (1080.5, 567.0) above the banks. Its 0.249 ns at
slow is over the 230 ps that the project's clock-tree script allows at that
corner. The new buffer went halfway along the routed wire, off the macros' keep-outs.
The ECO then routed 1,225 nets again to 0 violations::

    ECO result, extracted
      slow: setup 0.062 ns, hold 0.083 ns
      fast: setup 2.708 ns, hold 0.002 ns
      endpoints: 0 miss setup, 0 miss hold

The worst hold path ends at state bank 0's data input ``A_DIN[10]``, which
had +0.074 ns before the ECO's nets were routed again.

Sign-off
--------

``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` ran every check on the
final database in 95 minutes, 90 of them in DRC::

    PASS  slack        39 of 39 items passed, 761 s
    PASS  drc          3 of 3 items passed, 5409 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS galium_vdsp8: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The record check compared nothing, since the run wrote its figures. They
had moved against run 26's, which the file held until then:

.. list-table:: Sign-off figures, run 26 against run 29
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 29
   * - Setup slack, slow (ns)
     - +0.123
     - +0.062
   * - Hold slack, fast (ns)
     - +0.062
     - +0.002
   * - Power, whole workload run (mW)
     - 18.82
     - 18.81
   * - Cell area (um2)
     - 1,027,148
     - 1,018,702
   * - Placed cells
     - 46,890
     - 46,390
   * - Synthesized cells (sign-off's count)
     - 38,341
     - 38,270
   * - Wire length (um)
     - 4,256,830
     - 4,211,077
   * - Port-register arrival from the mean, slow (ns)
     - 0.251
     - 0.229
   * - Static IR drop, VDD and VSS
     - 0.065% and 0.058%
     - 0.096% and 0.046%
   * - Issue rate and frame set
     - 999 and 1,175
     - 999 and 1,175

The project's scripts, run on the same final database with the commands of
``make signoff``, all passed. Scan shift flushed 9 chains (8 of 949 and one
of 144 flip-flops), no control output was unknown after reset in either
netlist, utilization at the freeze was 51.994% and hold buffers 3.80% of
cell area. The register file's worst setup was +0.062 ns at write port 0
(row 24's gate enable) and +0.101 ns at read port 0's select, and its worst
hold +0.161 ns, with 271,128 um2 of layout against the freeze estimate of
227,169. The clock-tree script found no pin over its limits: at most
157.9 ps at slow (230) and 112.7 ps at typical (150). The own power
estimate gave 18.79 mW over the whole run, 16.94 mW idle and 62.53 mW in
the frame-set window.

``make views check-views`` then wrote the hand-off views from the final
database and read them back (6 min at 4 threads). Every check passed: the
LEF against the database and the GDS, all 284 pins routed from the die edge
in a test die with 0 violations, and the Liberty models within 20 ps of flat
timing on every port arc at both corners (at most 6.5 ps, at
``scan_out[8]``'s clock-to-output).

Not done
--------

- The tree stage's repeater round macro rows did not see ``net20082``,
  whose repeaters are placed after it. The ECO stage repairs it on the
  routed database. The tree stage itself was not changed.
- Hold at the fast corner passes by +0.002 ns (sign-off and the ECO's own
  timing agree), at state bank 0's data inputs. No margin was added.
- Routing and the ECO were not repeated, so run 29's repeatability beyond
  the tree stage is not known.
