Run 18: clock gating judged at the clock tree
=============================================

Release 1.2's power changes were judged at the clock-tree stage
(``4_cts.odb``), from synthesis of the changed RTL at eight threads, with
``scripts/clock_tree`` (placement estimates, compared with the same estimate
of run 17's release 1.0 tree, ``base/4_cts.odb``) and ``scripts/power_estimate``
(the locked bench's ``workload`` run on the tree's netlist, placement
parasitics, typical corner). On run 17 the estimate at this stage was 32.95 mW
against 33.54 mW at sign-off on the final database, a ratio of 1.018, and
33.71 mW against 33.90 mW with sign-off's SPEF on release 1.1's final
database (runs/run17_power_baseline.rst).

18a: a coarse gate over the datapath band
-----------------------------------------

One gate in ``datapath`` in front of its 95 gates and 16 stage flops, opened
by a registered enable while any thread is active or any operation is
between issue and writeback, and during the core reset and four cycles
after it. The bench passed with the same issue rate and frame-set time (999
per mille, 900 cycles). The tree builder built a tree of its own below the
gate and then balanced every other register against it::

    [INFO CTS-0011]  Clock net "u_datapath/band_clk" for macros has 83 sinks.
    [INFO CTS-0033] Balancing latency for clock clk_core
    [INFO CTS-0036]  inserted 164 delay buffers

.. list-table::
   :header-rows: 1

   * - Slow corner, estimate
     - Release 1.0 tree (run 17)
     - 18a
   * - Insertion delay, mean (max)
     - 2.214 (2.553) ns
     - 3.220 (4.033) ns
   * - ``s_axis`` port registers
     - 2.138 ns
     - 3.541 ns
   * - Levels on the free tree
     - 16
     - 32

The gate could save about 2.4 mW (the baseline's tree share of the 95
gates), and it cost 1.4 ns of port-register arrival, which the drop-in rule
allows 0.1 ns of, and 90 more delay buffers on the free tree. It was not
kept.

18b to 18d: gates on the register groups
----------------------------------------

The RTL puts 1,775 registers of the stream and load units, ``core_regs``, the
SRAM read captures, decode and the scheduler behind 36 new gates (the
specification's Clock gating section lists them). Synthesis gave 34,335
cells (35,227 in release 1.1) and 1,151,928 um2 with the macros, 51.5% of the frozen core. The free
``clk_core`` tree lost most of its sinks:

.. list-table::
   :header-rows: 1

   * - Free part of ``clk_core``
     - Release 1.0 tree
     - 18c
   * - Flops
     - 2,427
     - 670
   * - Clock gates
     - 96
     - 131
   * - Buffers
     - 576
     - 351

The remaining free flops are the ports' pin registers and handshakes (96 in
``stream_in``, 108 in ``stream_out``, 48 in ``load_port``), the scheduler's
thread state and wake logic (137), the frame tracker (47), the arbiters'
wait counters and flags (20 a bank) and 56 in ``core_regs``.

18b, the tree with two new post-tree steps (a buffer at the ``clk_core`` pin
with a repeater beside the state banks, and a buffer beside each gate whose
output edge is over 0.15 ns), had no slew over the limits at the old
places, but the sparse free tree now hung lone registers on long nets. One
net joined the SRAM read flags of the frame buffer and coefficient bank 0,
870 um apart::

    typical: clock slew at 11569 tree pins within 150 ps, largest 648.8 ps at
    u_coef_bank0/read_done$_DFF_P_/CLK, 8 over

18c moved each register whose clock driver stood over 150 um (then 300 um)
away to the nearest leaf of its own domain with room (92 moved), and
repeated clock wires over 300 um (51 buffers in 38 nets). No pin was then
over the limits (largest 210 ps at slow, 148 ps at typical). But the tree
builder's delay buffers, the entry buffer and the repeaters had moved the
port registers later:

.. list-table::
   :header-rows: 1

   * - Mean arrival, slow (fast), estimate
     - Release 1.0 tree
     - 18c
     - 18d
   * - ``s_axis``
     - 2.138 (0.994) ns
     - 2.553 (1.186) ns
     - 2.215 (0.995) ns
   * - ``m_axis``
     - 2.167 (1.021) ns
     - 2.376 (1.104) ns
     - 2.165 (0.943) ns
   * - ``ld``
     - 2.130 (0.988) ns
     - 2.235 (1.036) ns
     - 2.114 (0.979) ns
   * - ``cfg``/``irq`` (``clk_cfg``)
     - 0.606 (0.269) ns
     - 0.764 (0.349) ns
     - 0.628 (0.264) ns

18d gives each interface's port registers a branch of their own (leaf
buffers of eight by place behind one trunk buffer), hung on the net of the
free tree whose arrival brings their mean at the slow corner to release
1.0's at this stage, timed without derates, and timed again after the new
buffers are legalized::

    Clock: clkbuf_port_s_axis on net17328, port registers' mean arrival 2.174 ns for 2.138
    Clock: clkbuf_port_m_axis on net17328, port registers' mean arrival 2.165 ns for 2.167
    Clock: clkbuf_port_ld on clknet_2_0_1_clk_core_regs, port registers' mean arrival 2.114 ns for 2.130

Every interface is then within 0.08 ns of release 1.0's tree at both
corners, and no tree pin is over the slew limits.

Power at the tree stage
-----------------------

.. list-table::
   :header-rows: 1

   * - Estimate (mW)
     - Release 1.0 tree
     - 18c
   * - Whole run
     - 32.95
     - 16.20
   * - Clock group
     - 18.52
     - 11.05
   * - Sequential group
     - 13.86
     - 4.60
   * - Frame-set window
     - 66.54
     - 54.83
   * - Idle rest
     - 31.88
     - 14.91

With the ratio of run 17, 16.20 mW at this stage stands for about 16.5 mW at
sign-off, against the target of 24.0 mW. The free tree still takes 9.87 mW
(351 buffers) and its 670 flops 3.83 mW. 18c was routed as run 19 and 18d
as run 20.

Not checked here: timing beyond the tree stage's repair (setup missed by
0.025 ns on two endpoints before routing), and the scan shift mode.
