b05 and e05: shared ECO rerouting
=================================

The rerouting half of the base's post-route ECO (``flow/eco.tcl``) and of the ECO revision's repair rounds
(``eco/repair.tcl``) moved into one file, ``flow/eco_route.tcl``, at commit ``744f3fa``. The same change counts a
net as touched when its pins change by cell and pin name, not only by count, so that a pin swap is seen
(``runs/f05_eco_wires.rst``). The commands of both halves and their order stay as they were. The two runs below
rebuilt each ECO with the shared file and compared the databases with those of runs ``f05`` and ``e04``.

Base revision (b05)
-------------------

Run ``b05`` is ``make route-eco`` and then ``make finish`` at ``744f3fa`` (``FLOW_THREADS=10``) in a copy of run
``f05``'s build folder. The stage checksums of synthesis to routing matched, so only the ECO stage and finishing ran
again. The round logs the same lines as ``f05``'s but one, where the three cells with swapped pins now bring their
six nets into the count. None of them had a wire left to destroy.

.. code-block:: text

   f05: eco: 106991 cells locked during legalization, 66 nets to route again, 0 wires destroyed
   b05: eco: 106991 cells locked during legalization, 72 nets to route again, 0 wires destroyed

======================  ========================  ========================
File (SHA-256, start)   f05                       b05
======================  ========================  ========================
``5_4_eco1.odb``        ``e134a64581b121a68942``  ``e134a64581b121a68942``
``5_4_eco1.sdc``        ``71f260f4b3ce81ffc8dd``  ``71f260f4b3ce81ffc8dd``
``final.odb``           ``e134a64581b121a68942``  ``e134a64581b121a68942``
``final.v``             ``94219c0f6b9ff58e42e2``  ``94219c0f6b9ff58e42e2``
======================  ========================  ========================

The mid extraction found the round clean again, as in ``f05``, so no second round ran.

ECO revision (e05)
------------------

Run ``e05`` is ``make eco-revision`` at ``744f3fa`` (``ECO_THREADS=6``) from ``f05``'s final database into an empty
ECO folder, as run ``e04`` at ``71bd62f``. It took the same three rounds, and every measurement line of each round
equals ``e04``'s. The ECO revision makes no pin swap (``-skip_pin_swap``), so its touched nets are the same by name
as by count.

======================  ========================  ========================
File (SHA-256, start)   e04                       e05
======================  ========================  ========================
``eco_1.odb``           ``d0815fd1600d03e7e4d9``  ``d0815fd1600d03e7e4d9``
``eco_2.odb``           ``aa2a8352cee2c5ff8676``  ``aa2a8352cee2c5ff8676``
``eco_3.odb``           ``fac72b337bb7044701c6``  ``fac72b337bb7044701c6``
``final.odb``           ``fac72b337bb7044701c6``  ``fac72b337bb7044701c6``
``final.v``             ``e995d0e573a63b14500b``  ``e995d0e573a63b14500b``
======================  ========================  ========================

Run ``e04``'s sign-off and record therefore stand for the shared file. No sign-off ran on ``b05`` or ``e05``
themselves.

Views written only when stale
-----------------------------

``make`` of ``build/views/views.done`` in the same build folder wrote the base views in 3 minutes, equal to run
``f05``'s (LEF, slow Liberty model, ``func`` constraints and pin order compared by SHA-256). A second call wrote
nothing, nor did one after ``touch scripts/write_views.tcl constraints/cloudbank_noc.sdc``. With a line added to
``scripts/write_views.tcl``, ``make -n`` listed the five view sessions again. ``make eco-views`` now asks for these
files instead of the phony ``views`` target.

Base sign-off with the shared configuration
-------------------------------------------

The whole base sign-off ran again on run ``f05``'s final database at commit ``3db4ad3``, where the configuration
includes the shared settings, the generated feed points and the ``guard_saturation`` extra bench
(``signoff run signoff/cloudbank_noc.toml -j 8``, 24 minutes). Its record check compared it with ``f05``'s row of
``runs/signoff.csv``:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 1158 s
   PASS  mutants      2 of 2 items passed, 1234 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS cloudbank_noc: 31 passed; not applicable: frozen, rebuilt, levels
