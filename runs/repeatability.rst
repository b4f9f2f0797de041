Runs 23 and 24: two clean builds that differ
============================================

Runs 23 and 24 built release 1.2 from empty build folders at eight threads
(``NUM_CORES=8``), from commits c139196 and 27e25dd. Between those commits
only ``runs/signoff.csv`` and ``signoff/pending`` changed, so every flow input
was the same. Their routed databases still differed, and sign-off gave setup
+0.209 ns in run 23 and +0.170 ns in run 24. This record finds where the two
builds part, the cause and the fix.

Where the builds part
---------------------

We compared the stage stamps, the logs and every sub-stage database of the
two builds. An ``.odb`` file can differ in bytes while holding the same
design, so each database was also dumped in ``openroad``. The dump lists
every instance (name, master, location, orientation, status), every net
(signal type, wire type, connections), the points and vias of its wire, the
special wires, the pins and the rows. It was written once sorted, which
compares content, and once in database order.

.. list-table::
   :header-rows: 1

   * - Database
     - Bytes
     - Sorted dump
     - Database order
   * - ``1_2_yosys.v`` (text)
     - equal once the checkout's path in the ``src`` attributes is replaced
     - not dumped
     - not dumped
   * - ``1_synth`` to ``3_place``, every sub-stage
     - equal
     - equal
     - equal
   * - ``4_1_cts``
     - differ
     - equal
     - differs
   * - ``5_1_grt``
     - differ
     - equal, and ``route.guide`` is equal in bytes
     - differs
   * - ``5_2_route``
     - differ
     - differs
     - differs

The tree stage is therefore the first stage whose output differs from equal
inputs, at sub-stage ``4_1_cts``. Its content is the same in both runs. Only
the order of three port-branch leaf buffers and their nets in the database
differs::

    run 23   4088: clkbuf_port_m_axis_4   7680: clkbuf_port_m_axis_3   7699: clkbuf_port_m_axis_5
    run 24   4088: clkbuf_port_m_axis_3   7680: clkbuf_port_m_axis_5   7699: clkbuf_port_m_axis_4

The tree-stage and global-routing logs of the two runs are equal apart from
paths, run times and memory figures. The first figure that differs is the detailed router's
track assignment::

    run 23  [INFO DRT-0186] Done with 38427 vertical wires in 6 frboxes and 34593 horizontal wires in 4 frboxes.
    run 24  [INFO DRT-0186] Done with 38370 vertical wires in 6 frboxes and 34447 horizontal wires in 4 frboxes.

From there the runs drift apart. Run 24's router ended its first pass at
iteration 19 against 9 and took 36 minutes against 23. In the routed
databases, 15,182 of 41,230 nets have other wires, and the antenna diodes
that the second pass added differ in 18 places (272 in run 23, 273 in
run 24).

Run 25 (commit 5f2cc31, whose flow inputs match run 23's up to routing) had
by chance run 23's database order after the tree stage. Its ``5_2_route.odb``
is equal in bytes to run 23's, although its ``5_1_grt.odb`` differs in bytes
with an equal dump. The router therefore repeated at eight threads from equal
content in equal order, and at its input runs 23 and 24 differ only in
order.

Cause
-----

``build_port_branch`` in ``flow/clock_branches.tcl`` moves each interface's
port registers off their leaves, collects the old leaf nets and deletes the
buffers that this leaves without loads. It removed duplicates with
``lsort -unique`` on the Tcl handles. A handle's text holds the object's
address (``_0009ea7981550000_p_odb__dbNet``), and the address changes from
process to process. Four runs of one script that sorts the same twenty nets
of run 23's placement by handle gave four different orders.

The database gives the ids that a deletion frees to the next new objects in
the order of deletion. A probe on run 23's placement deleted three buffers
and created three new ones::

    deleted a b c  ->  new_x:9465  new_y:9470  new_z:12837
    deleted c a b  ->  new_z:9465  new_x:9470  new_y:12837

The ``s_axis`` branch deletes its old leaves just before the ``m_axis`` leaves
are created, so those took the freed ids in an order that differed from run
to run. Nothing else differed at the detailed router's input, and it routed
the same tree differently.

Fix
---

The old leaf nets are now kept in a dictionary keyed by net name, in the order
that the branch meets them, and deleted in that order. No setting of the
tool is involved, and the tree's content is unchanged. The change is
confined to ``build_port_branch``.

Runs
----

We ran the tree stage alone from run 23's ``3_place.odb``, with ORFS's
``do-4_1_cts`` step and the flow files of c139196, twice before the fix and
twice after it. The same two runs after the fix then went on through
``do-5_1_grt`` and ``do-5_2_route``. Each run used two threads
(``NUM_CORES=2``), two runs at a time on four cores.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 24
     - Before, A
     - Before, B
     - After, A
     - After, B
   * - Threads
     - 8
     - 8
     - 2
     - 2
     - 2
     - 2
   * - ``4_1_cts.odb`` (SHA-1, first 12 digits)
     - f3cf7f91c7e7
     - 97a5a890a1ee
     - 8b87eb6a3af9
     - 9cc909cccb5c
     - 7cba1f2ef075
     - 7cba1f2ef075
   * - ``4_1_cts`` content against run 23
     -
     - equal
     - equal
     - equal
     - equal
     - equal
   * - ``4_1_cts`` database order
     - own
     - own
     - own
     - own
     - own
     - as A
   * - Track assignment (DRT-0186), vertical and horizontal wires
     - 38,427 and 34,593
     - 38,370 and 34,447
     - not run
     - not run
     - 38,286 and 34,517
     - 38,286 and 34,517
   * - Last router iteration, first pass
     - 9
     - 19
     - not run
     - not run
     - 8
     - 8
   * - Routed wire length, vias
     - 3,480,748 um, 367,905
     - 3,480,724 um, 367,678
     - not run
     - not run
     - 3,480,789 um, 367,739
     - 3,480,789 um, 367,739
   * - ``5_2_route.odb`` (SHA-1, first 12 digits)
     - 8d40d95bded5
     - bb90efbd8228
     - not run
     - not run
     - 1f4251274d32
     - 1f4251274d32

Before the fix, each of the four tree-stage databases (runs 23 and 24 and
the two reruns) held the same tree in its own order. After it, the two
reruns gave equal tree-stage databases and equal routed databases, byte for
byte. Their ``5_1_grt.odb`` files still differ in bytes, as those of runs 23
and 25 do, although both dumps and the routing guides in database order are
equal in each pair. The tree at two threads has the same content as run 23's
at eight.

The derivative at eight threads
------------------------------

Run 27 (a clean clone of 4835a31, which holds the fix) and run 28 (a second
clean clone of the same commit, in another folder, through ``make cts``)
both ran at ``NUM_CORES=8``. Every database up to the tree stage is equal in
bytes:

.. list-table::
   :header-rows: 1

   * - Database
     - Run 27
     - Run 28
   * - ``1_synth.odb``, ``2_floorplan.odb``
     - 65159931a14a, 79e39b16dd22
     - 65159931a14a, 79e39b16dd22
   * - ``3_3_place_gp.odb``, ``3_place.odb``
     - 6cc181e56d55, d65f19a5493b
     - 6cc181e56d55, d65f19a5493b
   * - ``4_cts.odb``
     - 2a6b0caa78c3
     - 2a6b0caa78c3

Run 28 stopped after the tree stage, so its routing was not compared with
run 27's.

Not checked
-----------

* The reruns of release 1.2 after the fix used two threads. At eight
  threads the derivative was repeated through the tree stage only (runs 27
  and 28), so routing after the fix was not repeated at eight threads.
* The ECO and finish stages were not repeated. Runs 24 and 25 differ in
  ``flow/eco.tcl``, so no pair of existing builds covers them.
* What differs in the bytes of ``5_1_grt.odb`` between runs with equal
  dumps was not traced. The dump does not cover properties, parasitic
  records or the connections of hierarchical nets. The router gave equal
  results from such files in both pairs that we have.
* The synthesized netlist's ``src`` attributes carry the checkout's path, so
  the synthesis stamp, and with it the floorplan's input stamp, differ
  between checkouts at different paths while the databases are equal. This
  was left as it is.
