final-22: trial build with the spare modules
============================================

final-22 is ``make signoff THREADS=8`` of commit 12e932a from an empty build
folder and an empty home, the first build with the spare modules, the shift
constraints that time ``scan_en`` and the clock stage repair of
``cts-reads-01.rst``. It was a trial, run at eight threads beside the
helpers' work, and it was stopped in the routed ECO's second round so that
the release build, final-23, had the cores. Its detailed route served the
spare cell trial (``spare-trial-01.rst``).

Spare modules
-------------

The scan stitch stage traced the eight chains as before and then added the
modules::

    scan: chain 7 on clk_pose, 231 flops
    spares: 56 modules, 37 on the lattice, 12 on the channels and control units, 7 to fill
    spares: 896 cells of 14123 um2, and 336 tie cells of 2439 um2
    spares: the farthest register from a module is plane_ny\[36\]$_DFF_PN0_ at 193.8 um, before legalisation

The repair stage shared the design's own ties as in final-21 (6,474 tied
pins on 1,163 tie cells) and left the spare ties alone. No stage log holds
ODB-0369, ODB-0370 or ODB-0383. Global routing left no overflow (Metal2
54.1% and Metal3 54.6% used), and the detailed route ended with no
violation.

Clock stage reads
-----------------

The clock stage repair now reads its timing after legalising, and repeated
its passes until the fourth, which changed nothing::

    clock repair: pass 1 legalised, worst setup -0.6430 ns, worst hold 0.0302 ns
    clock repair: pass 2 legalised, worst setup -0.1107 ns, worst hold 0.0302 ns
    clock repair: pass 3 legalised, worst setup -0.0113 ns, worst hold 0.0302 ns
    clock repair: pass 4 legalised, worst setup -0.0113 ns, worst hold 0.0302 ns

The stage report of the same ``4_cts.odb`` (``report_timing.tcl``, func mode,
slow corner, one corner loaded) read the same worst path::

    max    matcher        wns   -0.011  tns     -0.025  failing      3  worst u_greedy_matcher.round_minimum[6]$_DFFE_PP_/D

The two reads of the worst setup path agree within 0.001 ns, where in
final-21 they read 0.00 and -0.124 ns. The hold figures differ on purpose,
because the repair widens the hold window at the memory clocks by the 0.2 ns
memory margin.

.. list-table::
   :header-rows: 1

   * - Stage
     - final-21
     - final-22
   * - Clock stage, repair's last read
     - 0.00 ns (before legalising)
     - -0.0113 ns
   * - Clock stage, stage report at func/slow
     - -0.124 ns
     - -0.011 ns
   * - Global route, worst setup
     - -0.47 ns
     - -0.46 ns
   * - Routed ECO, worst setup before round 1
     - -0.09 ns (``response_data[15]``)
     - -0.14 ns (``u_greedy_matcher.tied_lines[2]``)

Not run
-------

The build was stopped in the ECO's second round, so its trunk stage, final
database and sign-off were not run. Its spare insertion, its clock repair
lines and the ECO's first read match those of final-23, built at twelve
threads.
