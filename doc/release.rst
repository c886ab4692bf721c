.. ===========================================================================
.. release.rst : release notes of DIKDIK-TFU
.. ===========================================================================

==========================
DIKDIK-TFU release notes
==========================

1. Release 1.1
==============

Release 1.1 of DIKDIK-TFU is the design at commit ``6402bb5``. Its figures
come from one ``make signoff`` run of that commit from a fresh checkout
(run 13 of the top, ``runs/tfu_top-13-signoff.rst``), whose build folder
held the layouts of the same keys, so every stage was found up to date
and both levels were signed off again with the project's own checks. The
commits after ``6402bb5`` that these notes travel with change documents,
run records, pictures and ``signoff/pending`` only.

Both levels are signed off: ``tfu_slice`` and ``tfu_top`` give SIGNOFF
PASS. The project's own flat timing meets setup and hold across both
levels in every mode and corner, but not the 30 ps of hold margin through
the slice pins that DR-7 asks for (section 1.2).

1.1 Verdicts
------------

The verdict of each level is listed below, from the ``make signoff`` run
and from ``signoff run --release`` on the same build. In a fresh checkout
the lock has nothing to compare against, so the lock check reads N/A
there; in the development checkout it passes.

.. table:: Sign-off verdicts of release 1.1

   =========  ===============================  ===============================
   level      make signoff                     signoff run --release
   =========  ===============================  ===============================
   tfu_slice  SIGNOFF PASS, 27 checks          SIGNOFF PASS, 28 checks
   tfu_top    SIGNOFF PASS, 28 checks          SIGNOFF PASS, 29 checks
   =========  ===============================  ===============================

The verdict lines were:

.. code-block:: text

   make signoff
   SIGNOFF PASS tfu_slice: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS tfu_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

   signoff run --release
   SIGNOFF PASS tfu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS tfu_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The steps of the ``make signoff`` run are listed below with their results.

.. code-block:: text

   PASS  slice-build           0 min  slice-build.log
   PASS  top-build             0 min  top-build.log
   PASS  signoff-slice        18 min  signoff-slice.log
   PASS  scan-shift-slice      1 min  scan-shift-slice.log
   PASS  signoff-top          40 min  signoff-top.log
   PASS  check-x               0 min  check-x.log
   PASS  check-targets         1 min  check-targets.log
   FAIL  flat-timing          23 min  flat-timing.log
   PASS  scan-shift-top       39 min  scan-shift-top.log
   8 passed, 1 failed

1.2 Open items
--------------

No sign-off check is open. The items below are open in the project's own
checks or left out of sign-off; the first stands in ``signoff/pending``
under a key of the project's own, added after the release runs.

.. table:: Open items of release 1.1

   ======================  ===================================================
   item                    figure
   ======================  ===================================================
   flat timing             hold through the slice pins 8.7 ps at FF
                           in every mode against DR-7's 30 ps (32.0 ps at SS);
                           setup and hold are met flat
   SRAM views              ``fakeram7_64x256`` has a typical timing view
                           only, carried with a 10% derate, and no layout, so
                           figures that include it are estimates
   ======================  ===================================================

The project's own checks on the same build gave the results below.

.. table:: Own checks of release 1.1

   ============================  ==========================================================
   check                         result
   ============================  ==========================================================
   ``make check-targets``        18 passed; IR sum 1.36% (VDD) and 1.46% (VSS) at the
                                 peak workload's power, 1.70% and 1.83% of 3% at 1.25 times
   ``make flat-timing``          6 passed, 3 failed: setup +1.7 ps at SS, hold +1.1 ps at
                                 FF, hold through the slice pins 8.7 ps at FF against 30 ps
   scan shift, slice             8 passed, 0 failed (4 chains, the slice's ECO netlist)
   scan shift, top               78 passed, 0 failed (37 chains, on the netlists of both
                                 levels' final databases)
   four-state check              7 passed, 0 failed (Icarus, no control output unknown
                                 after reset)
   ============================  ==========================================================

1.3 Hand-off views
------------------

``make handoff`` wrote 30 files into ``build/handoff`` in 183 s after the
``make signoff`` run, the same views as release 1.0 (section 2.3), with
``MANIFEST.csv``. The top's files carry the verdict SIGNOFF PASS. The
manifest marks the checkout as dirty (3 files): the sign-off's figure
record (``runs/signoff.csv``) and the two drop maps of ``make ir-maps``,
which that run had rewritten. None of the views is committed.

1.4 Rebuilding
--------------

``make signoff`` on a checkout of the release commit rebuilds both levels
from the committed files, signs them off and runs the own checks. For
this release it ran on a build folder that held both levels' layouts
of the same keys, and took 1 h 40 min on 15 cores. From an empty build
folder the layouts are built first: release 1.0's run, which rebuilt the
top from its global route with the slice's layout kept, took 4 h 31 min,
and run 13's repair stage alone took 2 h 13 min. ``make handoff`` then writes the views
of section 1.3.

2. Release 1.0
==============

Release 1.0 of DIKDIK-TFU is the design at commit ``cbfd4b7``. Its figures
come from one ``make signoff`` run of that commit (run 07 of the top,
``runs/tfu_top-07-signoff.rst``), which took both levels from the
committed files through layout, the repair stages, sign-off and the
project's own checks. The commits after ``cbfd4b7`` that these notes
travel with change documents, run records and ``signoff/pending`` only,
so ``make signoff`` on the release commit rebuilds the same layouts.

**DIKDIK-TFU is not signed off.** The slice is signed off, and the top
has open items, listed in section 2.2. The hand-off views of section 2.3 come
from the best routed database that the run made, and carry its misses.

2.1 Verdicts
------------

The verdict of each level is listed below, from the ``make signoff`` run
and from ``signoff run --release`` on the same build.

.. table:: Sign-off verdicts of release 1.0

   =========  ===============================  ===============================
   level      make signoff                     signoff run --release
   =========  ===============================  ===============================
   tfu_slice  SIGNOFF PASS, 28 checks          SIGNOFF PASS, 29 checks
   tfu_top    SIGNOFF FAIL, 24 checks passed   SIGNOFF FAIL, 25 checks passed
   =========  ===============================  ===============================

The top's release run fails on routing, DRC, slack, clocks and electrical,
the items of section 2.2, since the release bars admit no open item. Its
first attempt, run beside the top's sign-off of ``make signoff``, was ended
by the kernel's out-of-memory killer, and it was run again alone. The
verdict lines were:

.. code-block:: text

   SIGNOFF PASS tfu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF FAIL tfu_top (not signed off): 25 passed; failed: routing, drc, slack, clocks, electrical;
     not applicable: frozen, antenna, rebuilt, faults

The steps of the ``make signoff`` run are listed below with their results.

.. code-block:: text

   PASS  slice-build           0 min  slice-build.log
   PASS  signoff-slice        13 min  signoff-slice.log
   PASS  scan-shift-slice      0 min  scan-shift-slice.log
   PASS  top-build           176 min  top-build.log
   FAIL  signoff-top          34 min  signoff-top.log
   PASS  scan-shift-top       35 min  scan-shift-top.log
   PASS  check-x               0 min  check-x.log
   FAIL  flat-timing          25 min  flat-timing.log
   PASS  check-targets         1 min  check-targets.log
   7 passed, 2 failed

2.2 Open items
--------------

The items that the top still misses stand in ``signoff/pending``, each
with its figure and cause, and are listed below.

.. table:: Open items of tfu_top, run 07 after its repair stage

   ======================  ===================================================
   item                    figure
   ======================  ===================================================
   setup at SS             -77.9 ps on the block return into slices 4 and 0,
                           72 endpoints, 1.59 ns in all
   hold                    -55.2 ps at FF on ``u_address.line_base``, 15
                           endpoints; -0.2 ps at SS on ``lrb_in[478]``
   slew                    23 pins over 320 ps at SS, worst 508.5 ps
   clock pin slew at TT    3 pins over 60 ps, worst 84.3 ps
   port register skew      62.1 ps at SS against 47.2 ps, 45 of 1,937 port
                           registers
   routing                 1,437 markers of the routing check and 1,014 of
                           the DRC deck in the spine
   flat timing             hold through the slice pins 0.9 ps at FF against
                           the 30 ps margin of DR-7
   ======================  ===================================================

The project's own checks on the same build gave the results below.

.. table:: Own checks of release 1.0

   ============================  ==========================================================
   check                         result
   ============================  ==========================================================
   ``make check-targets``        18 passed; IR sum 1.88% (VDD) and 1.89% (VSS) at the
                                 peak workload's power, 2.35% and 2.37% of 3% at 1.25 times
   ``make flat-timing``          1 passed, 11 failed: setup -80.5 ps at SS, hold -55.2 ps at FF, hold
                                 through the slice pins 0.9 ps at FF against 30 ps
   scan shift, slice             8 passed, 0 failed (4 chains, the slice's ECO netlist)
   scan shift, top               78 passed, 0 failed (37 chains, on the netlists of both
                                 levels' final databases)
   four-state check              7 passed, 0 failed (Icarus, no control output unknown
                                 after reset)
   ============================  ==========================================================

2.3 Hand-off views
------------------

``make handoff`` wrote the views below into ``build/handoff`` in 151 s,
after the ``make signoff`` run, with ``MANIFEST.csv`` naming each file's
size, sha256, commit, the step that made it with its verdict, and the
database that it comes from. None of them is committed, and
*DIKDIK-TFU integration notes*, section 2, says which view serves which use.

.. table:: Hand-off views of release 1.0

   ==========================  ========================================  ========================================
   view                        tfu_slice                                 tfu_top
   ==========================  ========================================  ========================================
   GDS                         ``tfu_slice.gds``                         ``tfu_top.gds`` (slices empty) and
                                                                         ``tfu_top_full.gds``
   LEF                         ``tfu_slice.lef``                         ``tfu_top.lef``
   Liberty at SS, TT and FF    ``tfu_slice_{slow,typical,fast}.lib``     ``tfu_top_{slow,typical,fast}.lib``
   netlist with scan           ``tfu_slice.v``                           ``tfu_top.v``
   SPEF at SS, TT and FF       ``tfu_slice_{slow,typical,fast}.spef``    ``tfu_top_{slow,typical,fast}.spef``
   SDC of each mode            ``constraints/tfu_slice*.sdc``            ``constraints/tfu_top*.sdc``
   clock insertion             ``tfu_slice_insertion.txt``               ``tfu_top_insertion.txt``
   ==========================  ========================================  ========================================

The top's views come from its layout after the repair stage, which carries
the misses of section 2.2, routing and DRC markers included.

2.4 Rebuilding
--------------

``make signoff`` on a checkout of the release commit, with OpenROAD,
OpenROAD-flow-scripts with the ASAP7 platform, Yosys and ``signoff``
installed, rebuilds both levels from the committed files, signs them off
and runs the own checks. It took 4 h 31 min on 15 cores for this release,
with the slice's layout kept from an earlier build of the same keys.
``make handoff`` then writes the views of section 2.3.
