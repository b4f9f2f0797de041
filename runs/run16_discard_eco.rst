Run 16: the discarded-frame counter as an ECO
==============================================

Release 1.1 adds ``EVENT_FRAME_DISCARDED`` (0x010C) and revision 2 in
``ID`` to release 1.0's signed-off database, without moving or removing any
of its cells. Run 16 developed the ECO stage, ``eco/discard.tcl``, on run
15's final database, which a rebuild of release 1.0 reproduces to the
printed digit. The RTL and bench changes are the patches in ``eco/``, which
``make discard-source`` applies to a copy under ``build/discard/``. The
unchanged synthesis stage synthesizes that copy for the equivalence checks.

What the stage adds
-------------------

No tool computes a functional patch, so the stage builds the logic from kit
cells and connects it to nets that it finds by structure, from registers
named as in the RTL.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells
     - Placed
   * - Event flop ``frame_discarded`` and its gates. The FIFO pop and the
       inverted core reset are taken where ``stream_in`` toggles
       ``read_pointer[0]``. The head's TLAST comes from a new 4:1 multiplexer
       of ``fifo_last``.
     - 1 flop, 6 gates
     - South band, next to ``stream_in``'s pop logic
   * - Two repeaters from the event flop up the east corridor
     - 2 buffers
     - East of the state banks
   * - Counter: 32 flops, XNOR and NOR per bit as the other counters have,
       carry ANDed ahead in groups of four, clear buffered from the other
       counters' clear
     - 32 flops, 102 gates, 4 buffers
     - Each bit beside the read term that it feeds
   * - ``register_select[12]``: the address decode of 0x010C, loaded in
       ``DECODE`` and held otherwise
     - 1 flop, 9 gates
     - Beside the read selection
   * - Read terms: for each bit, the pair of pins that ANDs a counter bit
       with its select (``EVENT_WAKE``'s where synthesis kept it) moves to
       (count AND select) OR (discard count AND select 12)
     - 64 gates, 5 buffers
     - Beside the existing read gates, ahead of the load and hold
       multiplexer of ``cross_read_data``
   * - ``ID`` bits 8 and 9 at ``cfg_rdata``'s inputs
     - 10 gates
     - West corridor
   * - Clock leaves where no leaf within 80 um has room under the fanout of
       8, ties for the flops' unused resets, buffers for full nets
     - 3 leaf buffers, 5 ties, 5 buffers
     - Next to the flops

The new flops join the ``clk_core`` scan chains between two neighbouring
flops, so no chain end moves: the event flop after
``u_stream_in/written_delayed`` in chain 0 and the other 33 after
``u_core_regs/perf_issued[21]`` in chain 3. New cells are placed at the
pins that they connect and legalized with release 1.0's cells locked.
Placement moved them 16 um on average and 106 um at most, where the area
round the read selection is full.

The layout picture ``layout_discard.png`` marks the added cells in black
over the other cells' paler colours: the counter by ``core_regs`` on the
east corridor, the event logic in the south band and the ID gates at the
west edge.

Faults found on the way
-----------------------

The first pass gave the stage two faults, both found by sign-off's
equivalence check on the ECO database (``signoff run
signoff/galium_vdsp-discard.toml``):

.. code-block:: text

   FAIL  equiv        5 of 6 items passed, 292 s
           fail registers: 2 of 6599 registers' next states differ from the synthesised netlist:
                u_core_regs.frame_discarded, u_core_regs.register_select[12]

- The net taken from ``read_pointer[0]``'s XNOR is the FIFO pop itself, not
  its inverse, so the event gate had the pop inverted.
- The decode of 0x010C set address bit 4, where the 1 of ``0x010`` in
  ``request_address[15:4]`` is bit 8.

With both fixed, equivalence, the comparison with the RTL (``rtl``),
structure, crossings and ``frozen`` passed. ``max_fanout_violation_count``
crashes OpenROAD's timer on this database (signal 11 in
``CheckFanouts::check``), so the stage does not report fanout; the fanout
of 8 is kept by construction and sign-off checks it.

Result
------

.. list-table::
   :header-rows: 1

   * -
     - Release 1.0 (run 15)
     - After the ECO (run 16)
   * - Setup, slow corner, extracted (ns)
     - +0.214
     - +0.224
   * - Hold, fast corner, extracted (ns)
     - +0.044
     - +0.045
   * - Worst path through the new flops (ns)
     - 
     - +2.07, event flop to count bit 30
   * - Cells added (sign-off's ``frozen``)
     - 
     - 249, none removed, resized or moved
   * - Antenna diodes added
     - 
     - 15
   * - Nets drawn again by the ECO, and nets whose routing differs
     - 
     - 377 and 787
   * - Router violations, first and last pass
     - 
     - 1,731 and 0; after the diodes 320 and 0

The repair found no setup or hold violation to fix. The stage also took out
the fill and put it back, and 1,860 filler cells came back under new names,
which ``frozen`` does not count.
Run 17 repeated the stage on its own rebuild of release 1.0 with the same
cells, slack and counts. The stage took about 20
minutes on eight threads, 16 of them in two detailed routing runs.
