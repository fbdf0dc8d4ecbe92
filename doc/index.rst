Rockface-MSC
============

Rockface-MSC is the memory-side page cache of a CXL memory expander, in ASAP7
at 1.2 GHz. It keeps 64 GB of DDR5 as a direct-mapped cache of 4 KB pages in
front of 1 TB of persistent media, in eight hardened slices under one top
level. Start with the specification, and use the interface document when you
connect to the block or verify it.

.. toctree::
   :maxdepth: 2
   :glob:

   specification
   interface
   slice
   top
   budgets
   floorplan
   protocol_models
   design_review
   integration
