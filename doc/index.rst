===========
Autonoe-HJE
===========

Autonoe-HJE is the radix-partitioned hash join engine of the database accelerator, built in ASAP7 for 1.1 GHz.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
