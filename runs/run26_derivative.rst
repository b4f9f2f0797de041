Runs 26 and 27: trial and first full passes of galium_vdsp8
===========================================================

Run 26 took the eight-thread derivative ``galium_vdsp8`` from its first
synthesis to GDS and a complete sign-off run, in the development build
folder at 8 threads. The RTL is that of the rename (commit d4dab3d) and did
not change during the run. The flow moved on underneath it. Synthesis,
floorplan and placement ran at d4dab3d. The tree stage ran three times: at
af2b450, at 09e0817, whose first fix below did not catch the case, and at
a247d3a. Routing ran at a247d3a, and the ECO and finish stages at 209017e.

Trial
-----

Synthesis gave 38,347 cells and 730,022 um2 of standard cells, with
515,391 um2 of SRAMs (release 1.0's freeze at six threads, run 15: 34,982
cells, 648,026 um2). At 52% in a 3:2 die the floorplan stage made a core of
1,903.20 x 1,258.74 um and a die of 1,923.36 x 1,281.42 um::

    Floorplan: synthesized area 1245584 um2, core 1903.20 x 1258.74 um at 52.0%
    Floorplan: 178 pins on the south edge from 848.16 at a pitch of 3.36 um

The placed database (40,115 cells) was timed at the slow corner with ideal
clocks, placement parasitics scaled as sign-off extracts, scan flops, clock
gates, 5% derates and 220 ps of uncertainty. The worst setup slack was
+0.03 ns, at ``u_stream_in/current_band`` and then
``u_load_port/request_valid`` (+0.07 ns). The register-file read and the
scheduler's issue select were not among the worst paths, so the trial asked
for no RTL change. ``signoff run --early`` passed on it.

SRAM clocks behind a delay chain
--------------------------------

The first tree stage ended at -0.29 ns on 64 endpoints, all read data of
state bank 0::

    3.919 ^ u_state_bank0/u_sram/u_macro/A_CLK
    9.386 ^ u_state_bank0/read_data[17]$_DFF_P_/D
    9.520 ^ u_state_bank0/read_data[17]$_DFF_P_/CLK (2.220 after the edge)
    -0.290   slack (VIOLATED)

The bank's clock passed seven delay buffers of the tree builder
(``delaybuf_70`` to ``delaybuf_76``, 0.7 ns) and came 1.7 ns after its
capture registers. The tree stage takes such chains out, but it only
followed a chain from a net with one SRAM clock pin. Here the two state
banks, which stand back to back, shared the chain's last net, and state
bank 1 had one delay buffer of its own in front of it, which the search met
first. The stage now starts a chain at a net whose sinks are all SRAM clock
pins and searches again until nothing is left. In a tree-builder session on
the same placement it removed 34 buffers instead of 27, and both banks then
hung on ``delaynet_77`` beside their capture gates' leaf.

.. list-table:: Tree stage before and after
   :header-rows: 1

   * - Tree stage
     - Delay buffers removed
     - Setup after repair
     - Hold buffers
   * - af2b450 and 09e0817
     - 27
     - -0.289 ns, 64 endpoints
     - 120
   * - a247d3a
     - 34
     - +0.104 ns
     - 2,728

The hold buffers are those that the tree stage's repair, at 0.15 ns of
margin, puts in once the SRAM inputs face an early clock again, as in
release 1.2 (2,410 in run 25).

Port branches and output hold
-----------------------------

The port branches were aimed at the mean clock arrival of all flip-flops of
their clock (2.497 ns for ``clk_core`` at the tree stage, slow corner, no
derates), not at an earlier release's arrival. The tree stage then put 4
hold cells on output paths, against 78 in run 25, and the ECO stage no
longer bypasses any. On the extracted wires the ECO sized the delay
buffers::

    Clock: clkbuf_port_s_axis_delay_1 from sg13g2_buf_4 sg13g2_buf_4 (2.427 ns slow, 1.070 fast)
      to sg13g2_buf_16 sg13g2_buf_1 (2.459, 1.084), for 2.457 and 1.090
    Port registers s_axis: mean clock arrival 2.531 ns slow, 1.108 fast

Sign-off's port skew is 0.251 ns against 0.5.

First full pass
---------------

Global routing ended with no overflow at +0.11 ns setup and +0.07 ns hold.
Detailed routing took 36 minutes to no violation, and the ECO stage
buffered three state-bank address pins and ended at +0.123 ns setup and
+0.062 ns hold on extracted wires.

``signoff run`` on the final database (the configuration, bench and cases of
commit bd54529) passed 29 checks and failed one::

    error run: runs/signoff.csv has no row for galium_vdsp8: run once with --record, and commit it
    SIGNOFF FAIL galium_vdsp8 (not signed off): 29 passed; failed: record

.. list-table:: Sign-off figures, run 26
   :header-rows: 1

   * - Figure
     - Value
   * - Setup, slow corner
     - +0.123 ns
   * - Hold, fast corner
     - +0.062 ns
   * - Power over the whole ``workload`` run
     - 18.82 mW (limit 24.0), clock 12.86 mW
   * - Port skew
     - 0.251 ns (limit 0.5)
   * - Mean ``clk_core`` arrival
     - 2.458 ns slow, 1.090 ns fast
   * - Static IR drop
     - 0.065%
   * - DRC, LVS, antenna
     - 0 violations, pass, pass
   * - Placed cells, cell area
     - 46,890, 1,027,148 um2 (sign-off's logic cells 32,176)
   * - Wire length
     - 4,256,829 um
   * - Bench
     - issue rate 999 per mille, frame set 1,175 cycles
   * - Coverage, mutants
     - 100% lines and branches, 29 of 30 and 18 of 20

The project's scripts ran on the same database. Scan shift passed on the
nine chains (949 x 8 and 144 flops), the four-state run passed on both
netlists, the targets passed (utilization 51.99%, hold buffers 4.34% of cell
area, nothing on TopMetal2) and the register-file report passed (worst setup
+0.123 ns at write port 0, worst hold +0.218 ns at write port 0, fast; layout
271,993 um2 against the freeze estimate of 227,169 um2). The clock-tree
script failed on one pin::

    FAIL  typical: clock slew at 13957 tree pins within 150 ps, largest 150.9 ps at wire20201/A, 1 over

``wire20201`` is a repeater that ``repair_clock_nets`` put on a long clock
wire. Its input slew is 188.5 ps at the slow corner, under the 230 ps there,
but the edge is set by the wire, not by the driver, so it shrinks only to
0.80 of that at the typical corner rather than to the 0.65 that the slow
limit assumes. The ECO stage splits slow branches only below ``clkbuf``
drivers, so this net was not looked at.

Run 27: the freeze commit from an empty build folder
----------------------------------------------------

Run 27 built commit 4835a31, the RTL freeze with the outline fixed and the
repeatability fix, in a clean clone with an empty build folder (``make -j2
signoff NUM_CORES=8``, 2 h 58 min on a machine shared with other runs). Its
tree stage ended as run 26's last one did (+0.104 ns, 2,728 hold buffers).
Routing had no overflow and no violation, and the ECO stage ended at
+0.071 ns setup and +0.059 ns hold on extracted wires.

Sign-off failed only the record check, since the commit holds no recorded
figures of the derivative::

    SIGNOFF FAIL galium_vdsp8 (not signed off): 28 passed; failed: record; not applicable: lock, frozen, rebuilt, levels, faults

The lock check is not applicable in a clone outside the project's folder.
Its main figures lie close to run 26's, which are now recorded:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 26
     - Run 27
   * - Setup, slow (ns)
     - +0.123
     - +0.071
   * - Hold, fast (ns)
     - +0.062
     - +0.059
   * - Power (mW)
     - 18.82
     - 18.82
   * - Cell area (um2)
     - 1,027,148
     - 1,027,224
   * - Wire length (um)
     - 4,256,829
     - 4,257,167
   * - Port skew (ns)
     - 0.251
     - 0.255

Scan shift, four-state, targets and the register-file report passed again
(worst register-file setup +0.071 ns at write port 0), and the own power
estimate gave 18.81 mW over the whole run, 16.95 mW idle and 62.60 mW in the
frame sets. The clock-tree script failed
on the same pin as in run 26, ``wire20201/A`` at 150.9 ps at the typical
corner. Its input net ``net20202`` runs from a ``buf_16`` above the state
banks at (683.5, 563.2) to ``wire20201`` at their west end at
(537.1, 362.9): 346 um apart, but 905 um as routed round the banks. The
post-tree step that puts a repeater past the nearer end of a macro row
treats only sinks that lie across the row from their driver, not beside it.

Not checked
-----------

* The record check needs the derivative's figures in ``runs/signoff.csv``.
  They were recorded from this run with ``signoff run --record`` on the
  checks that give them, not by a whole run.
* The power by idle and frame-set window comes from the project's own
  estimate, reported separately.
