Lookup engine
=============

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   verification
   testbench
   design_review
   targets
