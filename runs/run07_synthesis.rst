Run 7: synthesis settings and tie cells
=======================================

Runs 1 to 6 placed about 66,700 cells, more than twice the 31,000 of the
requirements. Synthesis with ``SYNTH_HIERARCHICAL = 1`` and ``ABC_AREA = 1``
gave 58,016 cells (52,394 without buffers and ties), and the register file
alone 22,066. The register file holds 32 rows of 64 flops, a 2:1 write
multiplexer a bit and three 32:1 AND-OR read selections of 64 bits, which is
about 11,000 cells.

Cause
-----

The register file's statistics show what it was mapped to::

    11477 8.33E+04   sg13g2_nand2_1
     2480 2.25E+04   sg13g2_o21ai_1
     2204  1.6E+04   sg13g2_nor2_1
     2450  1.2E+05   sg13g2_dfrbpq_1
      117  5307.12   sg13g2_buf_16

``ABC_AREA = 1`` selects the flow's ``abc_area.script``, which maps with
``map -B 0.9``, a delay bias in gate selection, and then runs ``buffer -c`` and
``upsize -c``. The bias builds every AND-OR read selection from NAND2 trees
and every write multiplexer from a NAND2 and an O21AI. With ``ABC_AREA = 0``
the same register file maps to what its structure asks for::

     2865 3.11E+04   sg13g2_a22oi_1
     2048 3.72E+04   sg13g2_mux2_1
      707  7.7E+03   sg13g2_nand4_1
      177 1.93E+03   sg13g2_nor4_1

The second cause of the count was the tie cells. Every flop of the kit has a
reset pin, so each register without a reset holds RESET_B with a tie, and
``repair_tie_fanout`` gave each of those pins its own tie: 9,405 tie cells.

Fix
---

- Ties: ``SKIP_REPAIR_TIE_FANOUT = 1``. ``flow/ties.tcl`` shares them at the
  floorplan in name order, eight pins to a tie (the kit's fanout limit), and
  ``flow/ties_place.tcl`` regroups the pins by place after global placement
  and puts each tie in the middle of its pins. That gives 1,246 ties, whose
  nets have a mean half-perimeter of 65 um (155 um with the name order alone).
- Synthesis: ``ABC_AREA = 0`` with ``SYNTH_HIERARCHICAL = 1`` (see below).

Counts
------

Synthesized cells at ``THREADS = 8``. Buffers that ABC inserts are removed at
the floorplan and are not counted in the second column. Flat synthesis merges
214 registers that the RTL copies for fanout, and the floorplan and reports
find the units by their module paths, which flat netlists do not keep, so the
flat settings were synthesized only.

.. list-table::
   :header-rows: 1

   * - Setting
     - Cells
     - Without buffers and ties
     - Register file
     - Placed cells
     - Placed WNS / TNS (ns)
   * - hierarchical, ``ABC_AREA = 1``
     - 56,842
     - 51,255
     - 20,916
     - 58,291
     - -0.018 / -0.081
   * - hierarchical, ``ABC_AREA = 0``
     - 42,087
     - 35,630
     - 10,707
     - 43,034
     - -0.072 / -0.296
   * - hierarchical, Yosys's default ABC script
     - 37,594
     - 33,533
     - 11,890
     - 40,769
     - -0.103 / -3.757
   * - flat, ``ABC_AREA = 1``
     - 53,085
     - 41,116
     - not separable
     - not placed
     -
   * - flat, ``ABC_AREA = 0``
     - 48,611
     - 34,928
     - not separable
     - not placed
     -
   * - flat, Yosys's default ABC script
     - 35,267
     - 32,810
     - not separable
     - not placed
     -

Placed figures are at the slow corner with ideal clocks and placement
parasitics, at a placement density of 0.70, with the shared ties. The current
RTL (the register-port finish taken off SEL's grant) was used throughout, so
the first row stands in for run 5's setting.

Counts per ``THREADS`` value, synthesis only for 6 and 10. ``THREADS`` stays
at 8, because the throughput requirement's workload has eight bands, one a
thread.

.. list-table::
   :header-rows: 1

   * - Setting
     - ``THREADS``
     - Cells
     - Without buffers and ties
     - Flops
     - Register file
   * - ``ABC_AREA = 0``
     - 6
     - 38,754
     - 32,764
     - 6,738
     - 8,387
   * - ``ABC_AREA = 0``
     - 8
     - 42,087
     - 35,630
     - 7,887
     - 10,707
   * - ``ABC_AREA = 0``
     - 10
     - 46,606
     - 39,402
     - 9,011
     - 13,264
   * - ``ABC_AREA = 1``
     - 6
     - 49,474
     - 44,526
     - 6,738
     - 15,740
   * - ``ABC_AREA = 1``
     - 10
     - 64,198
     - 58,062
     - 9,011
     - 26,340
   * - Yosys's default ABC script
     - 6
     - 32,916
     - 29,298
     - 6,738
     - 8,655
   * - Yosys's default ABC script
     - 10
     - 40,182
     - 35,919
     - 9,011
     - 12,886

Choice
------

All three hierarchical settings placed within -0.365 ns, and Yosys's default
ABC script gave the fewest cells. We took it into the flow as run 8, which
reached -0.354 ns after the clock tree and its repair, with 166 accumulator
endpoints failing. Its accumulate adder is a chain of 24 gates from the
accumulator read to the write (a22oi, nand4, then a221oi and o21ai pairs);
ABC maps each module alone, so it does not see the accumulator read in front
of the adder and keeps the small carry chain. The ``ABC_AREA = 0`` netlist
taken through the same tree and repair closed at +0.010 ns. We therefore
settled on ``ABC_AREA = 0``: 2,450 more placed cells (6%) against a setup
slack that no repair move reached. A tighter ABC delay target for the lanes
(``-D 2500``) left the mapping unchanged.

Not done: the flat settings were not placed, and no setting reaches the
requirement's 31,000 placed cells. At ``THREADS = 8`` the design holds 7,831
flops, and the fanout limit of 8 alone asks for about 6,000 buffers.
