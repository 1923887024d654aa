spare-trial-01: a spare module used in metal
============================================

This run shows that a spare module can be used with metal changes alone. It
ran on a copy of a routed trial database of release 1.4's flow: the detailed
route of final-22 (``5_2_drt.odb``, commit 12e932a, built with eight threads
from an empty build folder), which holds the 56 spare modules as the scan
stitch stage placed them. The trial is never part of the build::

    flow/mlt_tracker/spare_trial.sh build/flow/5_2_drt.odb TRIAL_FOLDER

The change
----------

The trial frees both inputs of the spare NAND2 nearest the core's centre
(``spare_r4c3_nand2_a``) and gates two plain data nets near it. Its output
drives the D input of the nearest spare flop at least 300 um away
(``spare_r5c2_flop_a``, 374.9 um between the pins), which is over 250 um of
wire on a freed input. The flop's clock, scan inputs and reset stay tied, so
the clock tree is untouched::

    trial: NAND2 of module r4c3, flop of module r5c2, 374.9 um apart
    trial: spare_r4c3_nand2_a/A moves from spare_r4c3_tie1_net to _01166_
    trial: spare_r4c3_nand2_a/B moves from spare_r4c3_tie1_net to _22290_
    trial: spare_r5c2_flop_a/D moves from spare_r5c2_tie0_net to spare_trial_gated
    trial: 5 nets changed, listed in changed_nets.txt

Only these five nets were routed. In a session read from the edited DEF,
every other net was made special and its wires and vias were copied as
special shapes, so the router could not move them. The five nets were routed
globally and in detail, the detailed route ended with no violation, and
their new wiring was spliced into the edited DEF, from which the trial's
database and GDS come::

    trial: held 57003 nets as 771523 special shapes, routing 5
    [INFO DRT-0199]   Number of violations = 0.
    trial: spliced 5 routed nets into 6_final.def

What the route changed
----------------------

.. list-table::
   :header-rows: 1

   * - Net
     - Pins
     - Wire after the trial
   * - ``spare_trial_gated`` (new)
     - 2
     - 379.1 um: Metal3 190.0, Metal4 187.9, Metal2 1.3; 6 vias
   * - ``spare_r5c2_tie0_net``
     - 8 (one fewer)
     - 43.4 um: Metal3 27.4, Metal2 16.1; 17 vias
   * - ``spare_r4c3_tie1_net``
     - 7 (two fewer)
     - 15.8 um: Metal2 9.6, Metal3 6.2; 11 vias
   * - ``_01166_``
     - 4 (one more)
     - 20.5 um: Metal3 12.5, Metal2 5.0, Metal4 2.9; 9 vias
   * - ``_22290_``
     - 3 (one more)
     - 10.4 um on Metal2; 3 vias

The route used Metal2 to Metal4. The longest new net is ``spare_trial_gated``
at 379.1 um. Its largest cumulative antenna ratio is 167.70, on Metal4 at the
flop's D pin, under the 200 of a bare gate, and the NAND2's drain on the net
raises the allowed ratio there to 13,544. No changed net broke the antenna
rule, so the module's diodes stayed open::

    Net: spare_trial_gated
      Pin:   spare_r5c2_flop_a/D (sg13g2_sdfrbpq_1)
        Layer: Metal4
          Cumulative area ratio:  167.70
    trial: 0 changed nets break the antenna rule

Sign-off
--------

``signoff run signoff/mlt_tracker.spare_trial.toml --only frozen,routing,antenna``
with an ``--out`` of the trial's own, on a configuration whose ``[frozen]``
table starts from the copy and keeps ``base_layers``, ``pins`` and
``outline``::

    PASS  antenna      1 of 1 items passed, 59 s
    PASS  frozen       3 of 3 items passed, 100 s
    PASS  routing      6 of 6 items passed, 248 s
    SIGNOFF PARTIAL mlt_tracker.spare_trial (not signed off): 3 passed; ...

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - frozen
     - ``base_layers``, ``pins`` and ``outline``: 0 changes. 0 cells added,
       removed, resized or moved, 5 nets rerouted
   * - routing
     - 0 of 57,008 signal nets open, 0 shorts, 0 rule violations, none above
       Metal5
   * - antenna
     - 0 nets break an antenna rule

The held route kept every other wire where it was, so the next job, a
functional fix in metal, can use the same script's steps.

Development run and what was not checked
----------------------------------------

The script was first developed on release 1.3's routed database with the
spare modules added in a scratch session. That vehicle's own detailed route
had moved clock nets after the trunk stage, so its routing and antenna
checks failed on clock nets before and after the trial alike, and routing
its 348 new tie nets with every other net held left about 700 Metal2 markers.
The trial of record above ran on a database whose spares were placed before
routing, and passed.

A tapped net is routed again whole, because the router cannot add a branch
to a net and keep its wires, so each tapped net's old route is lost. On the
vehicle the scratch route of the tapped nets ended with two Metal2 spacing
markers against held neighbours, which the spliced layout's check did not
report. On final-22 the route ended with none.

Not checked: the timing of the change, and the kit's DRC and LVS decks on the
trial's GDS. The diode branch of the script was not triggered.
