================
Hexastyle-STLB
================

Hexastyle-STLB is the 4,096-entry shared second-level TLB of one application
core, built in ASAP7 at 900 MHz.

.. toctree::
   :maxdepth: 2

   spec
   interface
   integration
   design_review
