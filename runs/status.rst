Run status
==========

Release 1.1 of ``cloudbank_noc``, the last signed-off release, is signed off by run ``r03``: the base revision and the ECO revision, each with the
reset-count change, whose databases equal those of runs ``xb1`` and ``xe1``. Their starts are the base of run
``f05`` and the ECO revision of run ``e04``, which ``r03`` rebuilt byte for byte. Each run's main figures are in
``runs/runs.csv``, and the figures of the recorded sign-off run of each revision in ``runs/signoff.csv``. The worst
paths of a sign-off run (``runs/*_paths.txt``) are written by ``scripts/worst_paths.py``.

Run records
-----------

=======================  ===================  ======================  ==============================================================
Record                   Runs                 Commits                 Subject
=======================  ===================  ======================  ==============================================================
``p01.rst``              ``p01``              ``31c8da0``             First placement of the full RTL, stopped in ``repair_design``
``p02.rst``              ``p02``              ``31c8da0``             Full RTL placed at ``PORTS = 16``, timing far from the periods
``p03.rst``              ``p03``, ``p03r``    ``5297e39``             Synthesis without the generic ABC pass, ``PORTS = 8``
``size.rst``             ``p01``, ``p03``     ``31c8da0``,            Size at the first synthesis and the choice of ``PORTS``
                                              ``5297e39``
``p04.rst``              ``p04``              ``c7a5d6e``             Shorter receive, time-base and dispatch paths, setup repair at
                                                                      placement
``c01.rst``              ``c01``              ``c7a5d6e``             First clock trees on the ``p04`` placement
``f01.rst``              ``f01``              ``0faf2a6``             First full pass, scan chains to GDS
``f02.rst``              ``f02``              ``7b92b8e``,            Clean ``make`` to GDS with the post-route ECO
                                              ``bab8346``
``f03.rst``              ``f03``              ``f3127e9`` to          Flow estimates fitted to the extraction, and a two-round ECO
                                              ``d8b03b7``
``e01.rst``              ``e01``              ``c7f8441``             ECO revision trial on ``f03``'s final database
``f04.rst``              ``f04``, ``t04``     ``1966a65``,            Closing the base revision (sign-off failed on ``clocks``,
                                              ``48ac248``,            ``electrical`` open)
                                              ``e1498a9``
``f05.rst``              ``f05``, ``t05``,    ``d58d6b8``,            Base revision signed off
                         ``t06``              ``30eaa5c``
``f05_eco_wires.rst``    ``f05``              ``d58d6b8``             Wires of the nets repaired in ``f05``'s ECO stage
``e03.rst``              ``e03``, ``e02``     ``30eaa5c``,            ECO revision signed off, the one of release 1.0
                                              ``f5bd8d2``,
                                              ``d58d6b8``
``r01.rst``              ``r01``              ``6edac7b``             Release 1.0 build
``e04.rst``              ``e04``              ``71bd62f``,            ECO revision with margins, signed off
                                              ``4c529ca``
``b05.rst``              ``b05``, ``e05``     ``744f3fa``,            Both ECOs rebuilt with the shared rerouting file
                                              ``3db4ad3``
``r02.rst``              ``r02``              ``314e079``             Release 1.0.1 build
``xb1.rst``              ``xb1``, ``g01``     ``e4e2191``,            Base with the reset-count change, signed off (start rebuilt by
                                              ``af036d0``             ``g01``)
``xe1.rst``              ``xe1``, ``g01``     ``e4e2191``,            ECO revision with the reset-count change, signed off
                                              ``af036d0``
``r03.rst``              ``r03``              ``099bd8e``             Release 1.1 build
``q00.rst``              ``q00``              ``7473d5b``             Power breakdown of release 1.1 and the saving plan
``q01.rst``              ``q01``              ``7473d5b`` to          Clock structure trials on the ungated RTL
                                              ``99879e4``
``q02.rst``              ``q02``              ``6e8d550``,            Gated RTL with the new trees, stopped in detailed routing
                                              ``99879e4``
``q03.rst``              ``q03``              ``cb73728``             First base of release 1.2: 90.4 mW, sign-off failed on
                                                                      shift timing, pins moved
``q05.rst``              ``q05``              ``24d2a7e``,            Both revisions of release 1.2 signed off (90.49 and 90.54
                                              ``171c0c0``,            mW), pins as in release 1.1, port latency window missed
                                              ``646c219``
``t06.rst``              ``t06``              ``5fbbb19`` (branch     Clock-tree trials for the port latency window, to global
                                              ``tree-trial-t06``)     routing
``s02.rst``              ``s01``, ``s02``     ``938f939``,            RTL with the function repairs: both revisions signed off
                                              ``46b9401``,            (90.68 and 90.74 mW), port latency window missed; ``s01``
                                              ``dc7fc46``             stopped at the tree on the APB slave's placement
=======================  ===================  ======================  ==============================================================

Reproduced figures
------------------

The README gives release 1.1's figures from run ``r03``, which equal those of runs ``xb1`` and ``xe1`` (the change at
``af036d0``), and the flow-stage figures of their starts. The base's start is run ``f05`` (flow from commit
``d58d6b8``, sign-off at ``30eaa5c``), which runs ``r01``, ``r02``, ``g01`` and ``r03`` reproduced. The ECO
revision's start is run ``e04`` (``make eco-revision`` at ``71bd62f`` on ``f05``'s final database, sign-off at
``4c529ca``), which runs ``r02``, ``g01`` and ``r03`` reproduced. Release 1.0's ECO revision is run ``e03``'s, whose
figures are in ``runs/e03.rst`` and ``runs/r01.rst``.

Shared ECO rerouting
--------------------

Up to release 1.0.1, the only change after run ``f05`` to a flow stage's input moved the post-route ECO's
rerouting into ``flow/eco_route.tcl`` (commit ``744f3fa``). Run ``b05`` ran the base's ECO stage and finishing again
with it and wrote a database identical to ``f05``'s. Run ``e05`` rebuilt the ECO revision with the same file and got
``e04``'s databases. The base's whole sign-off on ``f05``'s database with the shared configuration, at ``3db4ad3``,
ended SIGNOFF PASS with the record check passing (``runs/b05.rst``).

RTL changes after freeze
------------------------

The RTL is frozen at commit ``0faf2a6``, and the *Cloudbank-NOC design plan*, section RTL freeze, gives the figures
of the frozen netlist. After freeze an RTL change needs a reason from a report, a review or a failing test, named in
its commit. Since freeze the dispatcher reads the time's low bits from its own copy of the time register (commit
``971fdff``), because the shared register was placed a millimetre away and its path was the worst func path of run
``f03`` (+0.009 ns). Release 1.1 added the reset-count change, and release 1.2 the clock gates from the workload's
load rates (``6e8d550``) and the repairs of four defects, each with a bench or unit test that fails on the RTL
before it (``b20f8cf``, ``00224bf``, ``938f939``; README, "Releases and known defects").
