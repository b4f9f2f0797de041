Run 17: both releases from one commit
=====================================

Run 17 is the clean run of releases 1.0 and 1.1. It is a clone of commit
fae965a with an empty build folder, at eight threads, and its checkout was
not advanced on the way. Release 1.0's stages, its ECO and its finish ran
from synthesis, and release 1.1's patched copy, synthesis and ECO followed on
release 1.0's final database. Each release then got its whole sign-off and
the project's scripts.

How it ran
----------

The run began as ``make -j2 signoff`` at 10:19. It stopped at release 1.0's
finish step at 11:21:

.. code-block:: text

   ERROR: RuntimeError: Unable to open file: .../results/ihp-sg13g2/galium_vdsp/eco//6_final.def (errno=2) in Layout.read
   make[1]: *** [Makefile:694: do-gds] Error 2

The finish step passes ``do-finish do-gds`` to one call of the flow's make,
and ``-j2`` reaches that call through the make flags, so the GDS step ran
beside the report step that writes the DEF. The synthesis step passes three
goals the same way; there the order held. The run went on in the same build
folder at the same commit: ``make final`` (2 minutes 47 seconds), then
``make signoff-release`` at 11:29 and, a minute later, ``make discard-final``
followed by ``make signoff-discard``. The README now says not to give make
``-j``.

Every stage result from the floorplan to release 1.0's ECO has the content
stamp of run 15's, so release 1.0's database is run 15's. The synthesized
netlists differ only in the source paths that Yosys writes into them.

Results
-------

Both sign-offs passed, and every project script passed for both releases:

.. code-block:: text

   SIGNOFF PASS galium_vdsp: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SCAN SHIFT PASS: 9 chains, 6565 scan flops, .../eco/6_final.v
   XPROP PASS: 8 control outputs known after reset in 2 netlists
   TARGETS PASS
   REGFILE REPORT PASS: build/own/regfile_report.rst

   SIGNOFF PASS galium_vdsp-discard: 30 passed; not applicable: lock, rebuilt, levels, faults
   SCAN SHIFT PASS: 9 chains, 6599 scan flops, .../discard/6_final.v
   XPROP PASS: 8 control outputs known after reset in 2 netlists
   TARGETS PASS
   REGFILE REPORT PASS: build/own/discard/regfile_report.rst

.. list-table::
   :header-rows: 1

   * -
     - Release 1.0
     - Release 1.1
   * - Setup, slow corner (ns)
     - +0.214
     - +0.224
   * - Hold, fast corner (ns)
     - +0.044
     - +0.045
   * - Clock slew at the typical corner (ps, at most 150)
     - 109.9
     - 109.9
   * - Static IR drop, VDD and VSS
     - 0.110% and 0.076%
     - 0.110% and 0.076%
   * - Power, sustained workload (mW)
     - 33.54
     - 33.90
   * - Logic cells (sign-off's count) and synthesized cells
     - 29,260 and 34,982
     - 29,447 and 35,221
   * - Cell area (um2, sign-off's figure)
     - 880,859
     - 885,384
   * - Hold buffers (check_targets)
     - 4.54%
     - 4.52%
   * - Register file, worst setup and hold (ns)
     - +0.702 and +0.175
     - +0.702 and +0.177
   * - Coverage, lines and branches
     - 100% and 100%
     - 100% and 100%
   * - Mutants caught, all and control
     - 28 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - Bench issue rate and frame set
     - 999 per mille, 900 cycles
     - 999 per mille, 900 cycles
   * - ECO size (``frozen``)
     -
     - 249 cells added, none removed, resized or moved, 787 nets rerouted
   * - Scan chains
     - 803 x 7, 800, 144
     - chain 0 804, chain 3 836, the others unchanged
   * - DRC time (s)
     - 2,438
     - 2,280

Release 1.0's figures equal run 15's to the printed digit, and release 1.1's
equal run 16's, from which they had been recorded. Both record checks passed.
Afterwards both configurations were recorded again from this run (``signoff
run --only bench,size,placement,routing,power,slack,exceptions,constrained
--record``, with ``frozen`` for release 1.1), which left ``runs/signoff.csv``
as it was.

``make check-views`` and ``make check-views-discard`` then wrote and read back
both releases' views on this run's databases. On both, the LEF's 284 signal
nets routed in the test die with no violation and every pin had an access
point, each Liberty model's area equalled the outline, and setup, hold and
clock-to-output stayed within 0.1, 0.1 and 6.4 ps of flat timing.

Step times
----------

.. list-table::
   :header-rows: 1

   * - Step
     - Time
   * - Synthesis to release 1.0's routed database
     - 43.5 minutes (10:19 to 11:03)
   * - Release 1.0's ECO stage
     - 15.4 minutes
   * - Release 1.0's finish (``make final`` again after the stop)
     - 2.8 minutes
   * - Release 1.1's synthesis (beside release 1.0's)
     - 1 minute
   * - Release 1.1's ECO stage and finish
     - 20.7 minutes, 15.6 of them in two detailed routings
   * - Release 1.0's sign-off and scripts
     - 42.4 minutes (11:29 to 12:12), DRC 40.6 of them
   * - Release 1.1's sign-off and scripts
     - 40.0 minutes (11:51 to 12:31), DRC 38.0 of them
   * - The whole run
     - 132 minutes (10:19 to 12:31)

CI (``.ci/run``) ran on a clean clone of the same commit with an empty home
folder and ``NUM_CORES=4`` beside the run and passed in 17.5 minutes.

What was not run
----------------

- The clone lay outside the project's usual place, so sign-off's lock check
  had nothing to compare (N/A in both verdicts). ``signoff lock`` passes in
  the working checkout.
- The run did not go through as the one command ``make signoff``, for the
  reason above. Each target that it used is part of ``make signoff``.
- The views were written after the sign-offs from this run's databases and
  sign-off parasitics; they are not committed.
