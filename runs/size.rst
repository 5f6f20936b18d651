Size at the first synthesis
===========================

The requirement estimates about 31,000 instances and lets the number of message ports per interface (``PORTS``)
range from 8 to 24. The first synthesis of the full RTL was counted at two values of ``PORTS``.

Generic synthesis (Yosys ``synth -flatten`` of the RTL of commit 31c8da0 with ``PORTS`` set, before mapping) gave:

=========  ==============  ========
``PORTS``  Generic cells   Flops
=========  ==============  ========
16         112,803         19,292
8          71,260          14,716
=========  ==============  ========

``PORTS`` is therefore 8, the value in the accepted range nearest the estimate. The flow's synthesis (ABC with the
area script after ``synth -noabc``, buffers from ABC removed) then gave these counts of standard cells, macros and
buffers apart:

======  =========  =====================  ========  ========  ======  =====  ===============
Run     ``PORTS``  Cells without macros   Buffers   Ties      Flops   Gates  Cell area (um2)
======  =========  =====================  ========  ========  ======  =====  ===============
p01     16         121,057                not kept  not kept  19,382  259    1,862,454
p03     8          88,605                 7,995     59        14,810  131    1,395,798
======  =========  =====================  ========  ========  ======  =====  ===============

At ``PORTS = 8`` the netlist has 80,551 cells without buffers and ties, 2.6 times the estimate and within the
1.5 times ``cells = 62000`` that the size check of sign-off allows (93,000). Of the flops, each interface holds about
1,950 (per-port configuration, NBW counters and ring pointers on both sides of the crossing with their
synchronizers, per-port counters), the schedule engine about 2,500 (six slot queues of four entries, the check and
the dispatcher), the crossbar with its six guardians about 2,270 and the time base about 1,320 (of them 1,024 in
the kept five-stage broadcast). The outline follows the netlist at 52% utilization, so the core grew from the
plan's estimate of 3,830 by 960 um to 4,611.84 by 1,152.90 um (run p03).

Most of the cells are per-port state in the four interfaces, the schedule engine's slot queues and check,
and the five-stage time broadcast. The frozen netlist has 87,358 cells and 1,395,392 um2 of standard cells, which
with the nine macros (1.355 mm2) sets the core at 4,611.84 x 1,152.90 um for 52% utilization and a 4:1 shape (die
4,621.44 x 1,168.02 um). The *Cloudbank-NOC design plan*, section RTL freeze, gives the frozen netlist's figures in
full.
