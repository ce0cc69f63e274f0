Host-route table
================

The host-route and MAC binding table of an EVPN border switch, in ASAP7 at
1.1 GHz, with half of its banks on a switched supply.

.. toctree::
   :maxdepth: 2

   specification
   interface
   design_review
   model_checking
   integration
