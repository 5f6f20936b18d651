Cloudbank-NOC
=============

Cloudbank-NOC is the time-triggered network-on-chip of a four-core automotive controller, implemented as one flat
block (``cloudbank_noc``) in IHP SG13G2.

.. toctree::
   :maxdepth: 2

   plan
   interface
   design_review
   model
   verification
   flow
   integration
   release
